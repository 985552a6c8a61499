  // COLLISIONS TEST
  // Lanes 0 and 1 play marked noise and lanes 2 and 3 no marks, so every
  // capture phase ends at the capture timeout and the whole engine schedule
  // keeps one offset from the update start. The strobes of one update then
  // give the engine cycles of the next, and a stretched pclk cycle puts an
  // APB launch edge in the middle of any core cycle.
  localparam int COLLIDE_UPDATES = 18;
  localparam int COLLIDE_PERIOD = 9700;
  localparam int COLLIDE_LONG_PERIOD = 10700;   // leaves idle cycles after the engine
  localparam int COLLIDE_SHORT_PERIOD = 4000;   // below the elapsed cycles of every write of it
  localparam int COLLIDE_TIMEOUT = 900;
  localparam int STATUS_SEARCH_LAST = 10;       // last update of the STATUS search and its collision
  localparam logic [31:0] SKIPPED_BITS = 32'h0000_000C;
  localparam logic [31:0] OVERRUN_BIT = 32'h0000_0100;
  localparam int LAST_SPECTRUM_WORD = 128 + 2 * BINS - 1;   // average of bin 31, written last

  typedef enum int {RELEASE, HOLD, BACKOFF, WRITTEN} band_step_t;

  bit         collisions_on = 1'b0;
  longint     core_count = 0;                   // rising clk_core edges since time 0
  longint     strobe_cycle_log [BANDS][$];
  logic [5:0] strobe_value_log [BANDS][$];

  always @(posedge clk_core)
    core_count++;

  always @(negedge clk_core)
    if (collisions_on)
      for (int band = 0; band < BANDS; band++)
        if (gain_strobe[band] === 1'b1) begin
          strobe_cycle_log[band].push_back(core_count);
          strobe_value_log[band].push_back(gain_atten[6 * band +: 6]);
        end

  // CALIBRATION
  int write_latency = -1;                       // an ATTEN write launched before cycle N strobes in N + this
  int read_latency = -1;                        // a read launched before cycle N sees the state of N + this
  int read_latency_low = 0;
  int read_latency_high = 6;

  // The first rising clk_core edge after a moment; edge n lies at (n - 0.5) periods.
  function automatic longint cycle_after(realtime moment);
    return longint'($floor(moment / core_period + 0.5)) + 1;
  endfunction

  task automatic wait_for_cycle(longint cycle);
    while (core_count < cycle)
      @(negedge clk_core);
  endtask

  // A transfer whose setup phase is taken by a pclk edge half a core cycle
  // before rising edge `launch`.
  task automatic aimed_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input longint launch, output logic [31:0] value, output bit error);
    realtime target;
    bit      aborted;
    target = real'(launch - 1) * core_period;
    if (target - $realtime < 125.0) begin
      report_error($sformatf("aim at cycle %0d: only %0.1f ns left to place the launch edge", launch,
                             target - $realtime));
      value = '0;
      error = 1'b1;
      return;
    end
    do
      @(posedge pclk);
    while (target - $realtime >= 120.0);
    pclk_stretch = target - $realtime - 80.0;
    apb_idle_since = -1.0;
    apb_transfer(write, address, data, value, error, aborted);
    if (aborted)
      error = 1'b1;
    if (apb_launch_time < target - 0.01 || apb_launch_time > target + 0.01)
      report_error($sformatf("aim at cycle %0d: setup phase taken at %0.3f ns, planned %0.3f ns", launch,
                             apb_launch_time, target));
  endtask

  task automatic aimed_write(input logic [11:0] address, input logic [31:0] data, input longint launch);
    logic [31:0] unused;
    bit          error;
    aimed_transfer(1'b1, address, data, launch, unused, error);
    if (error)
      report_error($sformatf("aimed write of 0x%08h to %s completed with pslverr", data, register_name(address)));
  endtask

  // STROBE LOG
  // The first strobe of a band after a cycle, or -1 when none comes before the limit.
  task automatic strobe_after(input int band, input longint after, input longint limit,
                              output longint cycle, output logic [5:0] value);
    cycle = -1;
    value = '0;
    forever begin
      foreach (strobe_cycle_log[band][index])
        if (strobe_cycle_log[band][index] > after) begin
          cycle = strobe_cycle_log[band][index];
          value = strobe_value_log[band][index];
          return;
        end
      if (core_count > limit)
        return;
      @(negedge clk_core);
    end
  endtask

  function automatic int strobes_between(int band, longint after, longint last);
    int count;
    count = 0;
    foreach (strobe_cycle_log[band][index])
      if (strobe_cycle_log[band][index] > after && strobe_cycle_log[band][index] <= last)
        count++;
    return count;
  endfunction

  // UPDATE BOOKKEEPING
  longint     checked_until [BANDS];            // strobes up to here are judged
  logic [5:0] atten_expected [BANDS];
  longint     band_gap = 0;                     // band 1's evaluation end after band 0's
  longint     locked_base = 0;                  // band 0's evaluation end in a locked update
  logic [31:0] spectrum_word [BANDS];           // last spectrum word after the latest evaluation
  logic [31:0] spectrum_word_before [BANDS];

  task automatic wait_update_count(int count);
    logic [31:0] value;
    for (int poll = 0; poll < 4000; poll++) begin
      read_register(ADDR_UPDATE_COUNT, value);
      if (value == count)
        return;
      if (value > count) begin
        report_error($sformatf("UPDATE_COUNT %0d, expected update %0d next", value, count));
        return;
      end
    end
    report_error($sformatf("update %0d never started", count));
  endtask

  // The band's one strobe since the last judgement, with its kind, cycle and value.
  task automatic judge_band(input int update, input int band, input band_step_t kind, input longint cycle,
                            input logic [5:0] value, input longint last_cycle, output longint seen);
    logic [5:0] atten;
    string      where;
    seen = -1;
    where = $sformatf("update %0d band %0d", update, band);
    wait_for_cycle(last_cycle + 1);
    if (strobes_between(band, checked_until[band], last_cycle) != 1) begin
      report_error($sformatf("%s: %0d strobes, expected one (%s)", where,
                             strobes_between(band, checked_until[band], last_cycle), kind.name()));
      checked_until[band] = last_cycle;
      return;
    end
    strobe_after(band, checked_until[band], last_cycle, seen, atten);
    checked_until[band] = last_cycle;
    case (kind)
      RELEASE: atten_expected[band] = atten_expected[band] == 0 ? 6'd0 : atten_expected[band] - 6'd1;
      BACKOFF: atten_expected[band] = atten_expected[band] == 63 ? 6'd63 : atten_expected[band] + 6'd1;
      WRITTEN: atten_expected[band] = value;
      default: ;
    endcase
    if (atten !== atten_expected[band])
      report_error($sformatf("%s: attenuation %0d at its strobe, expected %0d (%s)", where, atten,
                             atten_expected[band], kind.name()));
    if (cycle >= 0 && seen != cycle)
      report_error($sformatf("%s: %s strobe in cycle %0d, expected cycle %0d", where, kind.name(), seen, cycle));
  endtask

  // STATUS SEARCH
  // The skip bits are set at the capture timeout, at a fixed distance from
  // band 0's evaluation end. The search narrows the first read that sees them,
  // then a clear is aimed at that cycle and, in the next update, one cycle later.
  longint status_seen_low = 0;                  // a read launched here sees the bits clear
  longint status_seen_high = 0;                 // and one launched here sees them set
  int     status_step = 0;                      // 0 search, 1 collision, 2 one cycle later, 3 and 4 done

  // AVERAGES WITH AVG_SHIFT 0
  // A weight of 1 makes an average equal the value stored with it.
  task automatic compare_average(int band, int word, bit equal, string where);
    logic [31:0] average;
    logic [31:0] latest;
    read_register(window_address(band, word < 64 ? word : word + BINS), average);
    read_register(window_address(band, word < 64 ? 64 + word : word), latest);
    if (equal && average !== latest)
      report_error($sformatf("%s: band %0d %s average 0x%08h, latest 0x%08h, expected equal", where, band,
                             window_word_meaning(word), average, latest));
    if (!equal && average === latest)
      report_error($sformatf("%s: band %0d %s average equals the latest value 0x%08h", where, band,
                             window_word_meaning(word), latest));
  endtask

  // SNAPSHOT KEPT IN TEST MODE
  logic [31:0] history_kept [BANDS][8];         // HISTORY_LAST words of lags 0 to 3

  task automatic compare_history(int band, bit same, string where);
    logic [31:0] value;
    int          equal;
    equal = 0;
    for (int word = 0; word < 8; word++) begin
      read_register(window_address(band, 64 + word), value);
      if (value === history_kept[band][word])
        equal++;
      history_kept[band][word] = value;
    end
    if (same && equal != 8)
      report_error($sformatf("%s: band %0d HISTORY_LAST changed in %0d of 8 words, the snapshot must be the one before test_mode",
                             where, band, 8 - equal));
    if (!same && equal == 8)
      report_error($sformatf("%s: band %0d HISTORY_LAST unchanged, the capture did not land", where, band));
  endtask

  // MAIN SEQUENCE
  // Update plan, bands 0 and 1:
  //   0      first evaluation, STATUS reads around the timeout, band spacing
  //   1, 2   read latency from ATTEN reads before a release, STATUS search
  //   3      ATTEN0 write on band 0's release, window read on band 1's last spectrum write
  //   4      window read one cycle early on band 0, MARGIN 0 after band 0
  //   5      both back off, ATTEN1 write on band 1's back-off, MARGIN back
  //   6      window read one cycle late on band 1, RELEASE_COUNT 2
  //   7      ATTEN1 write on band 1's hold, AVG_SHIFT 0 after band 0
  //   8      band 1 holds once more, its count was cleared
  //   9      RELEASE_COUNT 3 after band 0
  //   10     ALARM_RATIO 0 during band 1's FFT
  //   11     CAPTURE_TIMEOUT 1 in the capture phase
  //   12..15 UPDATE_PERIOD below the elapsed cycles, busy and idle
  //   15..17 test_mode over update 16's capture phase
  // The STATUS search, its collision and the write one cycle later take
  // updates 1 to 10 as far as they need.
  // The simulator compiles a copy of a task for every call of it, so each
  // step below calls the transfer and judging tasks once, with planned
  // arguments, to keep the build short.
  task automatic collisions_test();
    logic [31:0] value;
    logic [31:0] early_value;
    logic [5:0]  atten;
    longint      cycle;
    longint      base;
    longint      eval_end;
    longint      launch;
    longint      aimed_launch;
    longint      seen;
    longint      backoff_offset;
    longint      poll_seen;
    longint      first_set;
    longint      last_clear;
    longint      step_shift;
    longint      middle;
    int          interval [COLLIDE_UPDATES];
    int          distance;
    int          first_read [2];
    logic [31:0] status_expected;
    bit          aim;
    bit          aim_write;
    logic [11:0] aim_address;
    logic [31:0] aim_data;
    bit          error;
    bit          measure;
    band_step_t  kind;
    longint      expected_cycle;
    logic [5:0]  written;
    bit          register_change;
    logic [11:0] register_address;
    logic [31:0] register_data;

    watchdog_limit = $realtime + (COLLIDE_UPDATES + 4) * COLLIDE_LONG_PERIOD * core_period + 200_000.0;
    collisions_on = 1'b1;
    strobe_mode = STROBES_IGNORED;
    for (int band = 0; band < BANDS; band++) begin
      checked_until[band] = 0;
      atten_expected[band] = ATTEN_RESET;
      spectrum_word[band] = '0;
      spectrum_word_before[band] = '0;
      for (int word = 0; word < 8; word++)
        history_kept[band][word] = '0;
    end
    foreach (interval[update])
      interval[update] = 0;
    backoff_offset = 0;
    step_shift = 0;
    early_value = '0;
    aimed_launch = 0;
    first_set = -1;
    last_clear = -1;
    filler_marks[0] = 1'b1;
    filler_marks[1] = 1'b1;

    // SETUP
    wait_core_ready();
    write_register(ADDR_UPDATE_PERIOD, COLLIDE_PERIOD);
    write_register(ADDR_CAPTURE_TIMEOUT, COLLIDE_TIMEOUT);
    write_register(ADDR_RELEASE_COUNT, 32'd1);
    check_register(ADDR_UPDATE_PERIOD, COLLIDE_PERIOD, "setup");
    check_register(ADDR_CAPTURE_TIMEOUT, COLLIDE_TIMEOUT, "setup");

    // ATTEN write latency, on band 3, which is never evaluated here
    for (int trial = 0; trial < 2; trial++) begin
      launch = core_count + 40;
      aimed_write(ADDR_ATTEN0 + 12'hC, trial == 0 ? 32'd50 : 32'd63, launch);
      strobe_after(3, launch - 1, launch + 40, cycle, atten);
      if (cycle < 0)
        report_error("aimed ATTEN3 write gave no strobe");
      else if (trial == 0)
        write_latency = int'(cycle - launch);
      else if (cycle - launch != write_latency)
        report_error($sformatf("ATTEN3 write strobed %0d cycles after its launch, the first one %0d", cycle - launch,
                               write_latency));
    end
    note($sformatf("CALIBRATION ATTEN write launched before cycle N strobes in cycle N + %0d", write_latency));
    wait_for_cycle(cycle_after(core_reset_end) + COLLIDE_PERIOD - 300);

    for (int update = 0; update < COLLIDE_UPDATES; update++) begin
      status_expected = SKIPPED_BITS;

      // UPDATE START
      wait_update_count(update + 1);
      poll_seen = cycle_after(apb_launch_time);
      if (update > 0) begin
        read_register(ADDR_UPDATE_INTERVAL, value);
        interval[update] = int'(value);
        if ((update < 13 || update > 15) && interval[update] != COLLIDE_PERIOD)
          report_error($sformatf("update %0d: UPDATE_INTERVAL %0d, expected %0d", update, interval[update],
                                 COLLIDE_PERIOD));
        locked_base += interval[update];
      end
      base = locked_base;
      if (update >= 13 && update <= 15)
        write_register(ADDR_UPDATE_PERIOD, update == 15 ? COLLIDE_PERIOD : COLLIDE_LONG_PERIOD);

      // CAPTURE PHASE
      aim = 1'b1;
      aim_write = 1'b0;
      aim_address = ADDR_STATUS;
      aim_data = SKIPPED_BITS;
      launch = 0;
      middle = (status_seen_low + status_seen_high) / 2;
      case (update)
        0:  launch = poll_seen + COLLIDE_TIMEOUT - 30;
        11: begin
          // CAPTURE_TIMEOUT below the elapsed cycles skips the waiting bands at once.
          aim_write = 1'b1;
          aim_address = ADDR_CAPTURE_TIMEOUT;
          aim_data = 32'd1;
          launch = base + status_seen_high - 120;
        end
        default: begin
          aim = update <= STATUS_SEARCH_LAST && status_step < 3;
          aim_write = status_step != 0;
          launch = base + (status_step == 0 ? middle : status_seen_high + status_step - 1);
        end
      endcase
      if (update == 16) begin
        wait_for_cycle(base + status_seen_high - 60);
        test_mode = 1'b0;
        note("update 16: test_mode low after the captures, before the capture timeout");
      end
      if (aim) begin
        aimed_transfer(aim_write, aim_address, aim_data, launch, value, error);
        if (error)
          report_error($sformatf("update %0d: aimed %s of %s completed with pslverr", update,
                                 pick(aim_write, "write", "read"), register_name(aim_address)));
        aimed_launch = cycle_after(apb_launch_time);
      end
      if (update == 0) begin
        // Back-to-back STATUS reads across the capture timeout bracket the skip bits.
        for (int reading = 0; reading < 30; reading++) begin
          if ((value & SKIPPED_BITS) != 0) begin
            first_set = cycle_after(apb_launch_time);
            break;
          end
          last_clear = cycle_after(apb_launch_time);
          read_register(ADDR_STATUS, value);
        end
        if (last_clear < 0 || first_set < 0)
          report_error($sformatf("update 0: the STATUS reads did not bracket the skip bits (clear %0d, set %0d)",
                                 last_clear, first_set));
      end else if (aim && update <= STATUS_SEARCH_LAST) begin
        if (aim_write)
          read_register(ADDR_STATUS, value);
        case (status_step)
          0: begin
            if ((value & SKIPPED_BITS) == SKIPPED_BITS)
              status_seen_high = middle;
            else if ((value & SKIPPED_BITS) == 0)
              status_seen_low = middle;
            else
              report_error($sformatf("update %0d: STATUS 0x%03h, the two skip bits apart", update, value));
            if (status_seen_high - status_seen_low == 1)
              note($sformatf("STATUS skip bits first seen by a read launched %0d cycles before band 0's evaluation end",
                             -status_seen_high));
          end
          1: begin
            $display("COLLISION status_clear cycle=%0d engine_set=%0d", aimed_launch + read_latency,
                     base + status_seen_high + read_latency);
            if (value !== SKIPPED_BITS)
              report_error($sformatf("update %0d: write of 1 to the skip bits in the cycle in which the engine sets them: STATUS 0x%03h, expected 0x%03h",
                                     update, value, SKIPPED_BITS));
          end
          default: begin
            note($sformatf("STATUS clear one cycle after the engine set the skip bits: STATUS 0x%03h", value));
            if (value !== 32'h0)
              report_error($sformatf("update %0d: write of 1 to the skip bits one cycle after the engine set them: STATUS 0x%03h, expected 0",
                                     update, value));
          end
        endcase
        if (status_step > 0 || status_seen_high - status_seen_low == 1)
          status_step++;
      end
      if (status_step == 3 && update <= STATUS_SEARCH_LAST) begin
        status_step = 4;
        status_expected = 32'h0;
      end

      // BANDS
      for (int band = 0; band < 2; band++) begin
        eval_end = base + band * band_gap;

        // an aimed transfer before the band's step
        aim = 1'b1;
        aim_write = 1'b0;
        aim_address = window_address(band, LAST_SPECTRUM_WORD);
        aim_data = '0;
        distance = (read_latency_low + read_latency_high + 1) / 2;
        case ({update[7:0], band[0]})
          {8'd1, 1'b0}, {8'd2, 1'b0}, {8'd1, 1'b1}, {8'd2, 1'b1}: begin
            aim = read_latency < 0;
            aim_address = ADDR_ATTEN0 + 12'(4 * band);
            launch = eval_end - distance;
          end
          {8'd3, 1'b0}: begin
            aim_write = 1'b1;
            aim_address = ADDR_ATTEN0;
            aim_data = 32'd20;
            launch = eval_end - write_latency;
          end
          {8'd3, 1'b1}: launch = eval_end - read_latency;
          {8'd4, 1'b0}: launch = eval_end - 1 - read_latency;
          {8'd5, 1'b1}: begin
            aim_write = 1'b1;
            aim_address = ADDR_ATTEN0 + 12'h4;
            aim_data = 32'd30;
            launch = eval_end + backoff_offset - write_latency;
          end
          {8'd6, 1'b1}: launch = eval_end + 1 - read_latency;
          {8'd7, 1'b1}: begin
            aim_write = 1'b1;
            aim_address = ADDR_ATTEN0 + 12'h4;
            aim_data = 32'd25;
            launch = eval_end - write_latency;
          end
          {8'd10, 1'b1}: begin
            aim_write = 1'b1;
            aim_address = ADDR_ALARM_RATIO;
            aim_data = 32'h0;
            launch = eval_end - 400;
          end
          default: aim = 1'b0;
        endcase
        if (aim) begin
          aimed_transfer(aim_write, aim_address, aim_data, launch, early_value, error);
          if (error)
            report_error($sformatf("update %0d band %0d: aimed %s of %s completed with pslverr", update, band,
                                   pick(aim_write, "write", "read"), register_name(aim_address)));
          aimed_launch = cycle_after(apb_launch_time);
        end

        // read latency from an ATTENb read before a release
        if (aim && update <= 2) begin
          if (early_value == 32'(atten_expected[band]))
            read_latency_high = distance - 1;
          else if (early_value == 32'(atten_expected[band] - 6'd1))
            read_latency_low = distance;
          else
            report_error($sformatf("ATTEN%0d read %0d cycles before its release: %0d, neither %0d nor %0d", band,
                                   distance, early_value, atten_expected[band], atten_expected[band] - 6'd1));
          if (read_latency_low == read_latency_high) begin
            read_latency = read_latency_low;
            note($sformatf("CALIBRATION read launched before cycle N sees the state of cycle N + %0d", read_latency));
          end
        end

        // strobes whose cycle the run learns
        measure = update == 0 || (update == 4 && band == 1) || (update == 10 && band == 1) || (update == 11 && band == 0);
        if (measure) begin
          strobe_after(band, checked_until[band], update == 0 ? core_count + 3 * COLLIDE_LONG_PERIOD : eval_end + 5,
                       cycle, atten);
          if (update == 0 && band == 0) begin
            base = cycle;
            locked_base = cycle;
            eval_end = cycle;
            status_seen_low = last_clear - base;
            status_seen_high = first_set - base;
          end
          if (update == 0 && band == 1) begin
            band_gap = cycle - base;
            eval_end = cycle;
            note($sformatf("update 0: band 1's evaluation ends %0d cycles after band 0's", band_gap));
          end
          if (update == 4) begin
            backoff_offset = cycle - eval_end;
            note($sformatf("update 4: MARGIN 0 written after band 0's evaluation, band 1 backs off %0d cycles before its evaluation end",
                           -backoff_offset));
          end
          if (update == 10)
            note($sformatf("update 10: ALARM_RATIO 0 written during band 1's FFT, 400 cycles before its evaluation end, band 1 backs off %0d cycles before it",
                           eval_end - cycle));
          if (update == 11) begin
            step_shift = eval_end - cycle;
            note($sformatf("update 11: CAPTURE_TIMEOUT 1 written 120 cycles before the timeout, the evaluations end %0d cycles early",
                           step_shift));
            if (step_shift < 112 || step_shift > 120)
              report_error($sformatf("CAPTURE_TIMEOUT written 120 cycles before the timeout: evaluation end %0d cycles early, expected 112 to 120",
                                     step_shift));
          end
        end

        // the band's one strobe of the update
        kind = RELEASE;
        expected_cycle = update == 0 ? -1 : eval_end - step_shift * (update == 11);
        written = aim_data[5:0];
        case ({update[7:0], band[0]})
          {8'd3, 1'b0}, {8'd7, 1'b1}:
            kind = WRITTEN;
          {8'd5, 1'b1}: begin
            kind = WRITTEN;
            expected_cycle = eval_end + backoff_offset;
          end
          {8'd4, 1'b1}, {8'd10, 1'b1}: begin
            kind = BACKOFF;
            expected_cycle = cycle;
          end
          {8'd5, 1'b0}: begin
            kind = BACKOFF;
            expected_cycle = eval_end + backoff_offset;
          end
          {8'd7, 1'b0}, {8'd8, 1'b1}, {8'd9, 1'b0}, {8'd9, 1'b1}:
            kind = HOLD;
          default: ;
        endcase
        judge_band(update, band, kind, expected_cycle, written, eval_end + 5, seen);
        if (kind == WRITTEN)
          $display("COLLISION atten%0d_write cycle=%0d engine_step=%0d (%s, written %0d)", band, seen, expected_cycle,
                   pick(update == 3, "release", pick(update == 5, "margin back-off", "hold")), written);

        // the last spectrum word around its write
        if ((band == 0 && (update == 3 || update == 4)) || (band == 1 && update >= 2 && update <= 6)) begin
          spectrum_word_before[band] = spectrum_word[band];
          read_register(window_address(band, LAST_SPECTRUM_WORD), spectrum_word[band]);
        end
        if (update == 3 && band == 1)
          $display("COLLISION window_read cycle=%0d engine_write=%0d (SPECTRUM word %0d, written with band 1's evaluation end)",
                   aimed_launch + read_latency, seen, 64 + LAST_SPECTRUM_WORD - 128);
        if ((update == 3 && band == 1) || (update == 4 && band == 0) || (update == 6 && band == 1)) begin
          note($sformatf("update %0d: band %0d last spectrum word read %s its write: 0x%08h, old 0x%08h, new 0x%08h",
                         update, band, pick(update == 3, "in the cycle of", pick(update == 4, "one cycle before", "one cycle after")),
                         early_value, spectrum_word_before[band], spectrum_word[band]));
          if (early_value !== (update == 4 ? spectrum_word_before[band] : spectrum_word[band]))
            report_error($sformatf("update %0d: band %0d last spectrum word read %s its write gave 0x%08h, new 0x%08h, old 0x%08h",
                                   update, band, pick(update == 3, "in the cycle of", pick(update == 4, "one cycle before", "one cycle after")),
                                   early_value, spectrum_word[band], spectrum_word_before[band]));
          if (spectrum_word[band] === spectrum_word_before[band])
            report_error($sformatf("update %0d: band %0d last spectrum word did not change", update, band));
        end

        // snapshots kept in test_mode
        if ((band == 0 && update >= 15) || (band == 1 && (update == 15 || update == 16)))
          compare_history(band, update == 16, $sformatf("update %0d", update));

        // thresholds written after the band's evaluation
        register_change = 1'b1;
        register_address = ADDR_MARGIN;
        register_data = 32'h0;
        case ({update[7:0], band[0]})
          {8'd4, 1'b0}: ;
          {8'd5, 1'b1}: register_data = 32'(MARGIN_RESET);
          {8'd7, 1'b0}: register_address = ADDR_AVG_SHIFT;
          {8'd9, 1'b0}: begin
            register_address = ADDR_RELEASE_COUNT;
            register_data = 32'd3;
          end
          {8'd10, 1'b1}: begin
            register_address = ADDR_ALARM_RATIO;
            register_data = 32'(ALARM_RATIO_RESET);
          end
          {8'd12, 1'b0}: begin
            register_address = ADDR_UPDATE_PERIOD;
            register_data = COLLIDE_SHORT_PERIOD;
          end
          {8'd6, 1'b1}: begin
            register_address = ADDR_RELEASE_COUNT;
            register_data = 32'd2;
          end
          {8'd9, 1'b1}: begin
            register_address = ADDR_RELEASE_COUNT;
            register_data = 32'd1;
          end
          {8'd11, 1'b1}: begin
            register_address = ADDR_CAPTURE_TIMEOUT;
            register_data = COLLIDE_TIMEOUT;
          end
          default: register_change = 1'b0;
        endcase
        if (update == 7 && band == 1) begin
          compare_average(1, 0, 1'b0, "update 7, lag 0 before AVG_SHIFT 0");
          compare_average(1, 1, 1'b0, "update 7, lag 0 before AVG_SHIFT 0");
          compare_average(1, 2 * LAGS - 2, 1'b1, "update 7, lag 31 after AVG_SHIFT 0");
          compare_average(1, 2 * LAGS - 1, 1'b1, "update 7, lag 31 after AVG_SHIFT 0");
          for (int bin = BINS - 4; bin < BINS; bin++) begin
            compare_average(1, 128 + bin, 1'b1, "update 7, spectrum after AVG_SHIFT 0");
            compare_average(0, 128 + bin, 1'b0, "update 7, spectrum before AVG_SHIFT 0");
          end
          register_change = 1'b1;
          register_address = ADDR_AVG_SHIFT;
          register_data = 32'(AVG_SHIFT_RESET);
        end
        if (register_change)
          write_register(register_address, register_data);
      end

      // AFTER THE ENGINE
      if (update == 12)
        status_expected = SKIPPED_BITS | OVERRUN_BIT;
      if (update == 13 || update == 14)
        aimed_write(ADDR_UPDATE_PERIOD, COLLIDE_SHORT_PERIOD, base + band_gap + (update == 13 ? 100 : 400));
      read_register(ADDR_STATUS, value);
      if (value !== status_expected)
        report_error($sformatf("update %0d: STATUS 0x%03h after the engine, expected 0x%03h", update, value,
                               status_expected));
      write_register(ADDR_STATUS, 32'h1FF);
      if (update == 15) begin
        test_mode = 1'b1;
        note("update 15: test_mode high from the engine end to the end of update 16's captures");
      end
    end

    // RESET BYPASS IN TEST MODE
    // rst_n rises a quarter of a core cycle after edge M - 1, away from every
    // clock edge, and one read of ID is launched before each cycle M + distance
    // in turn. The first one that the core carries out shows when the core side
    // left reset.
    for (int bypass = 0; bypass < 2; bypass++) begin
      first_read[bypass] = -1;
      test_mode = bypass[0];
      for (distance = 0; distance <= 16 && first_read[bypass] < 0; distance++) begin
        rst_n = 1'b0;
        launch = cycle_after($realtime + RESET_MINIMUM + 10.0);
        fork
          begin
            #((real'(launch) - 1.25) * core_period - $realtime);
            rst_n = 1'b1;
          end
          aimed_transfer(1'b0, ADDR_ID, '0, launch + distance, value, error);
        join
        if (!error && value !== id_reset())
          report_error($sformatf("read of ID %0d cycles after rst_n%s: 0x%08h", distance,
                                 pick(bypass == 1, " in test_mode", ""), value));
        if (!error)
          first_read[bypass] = distance;
        wait_core_ready();
      end
    end
    test_mode = 1'b0;
    note($sformatf("first read carried out %0d cycles after the rst_n release, %0d in test_mode", first_read[0],
                   first_read[1]));
    if (first_read[0] < 0 || first_read[1] < 0 || first_read[0] - first_read[1] != 2)
      report_error($sformatf("test_mode must bypass the core's two-flop reset synchronizer: first read %0d cycles after rst_n, %0d in test_mode",
                             first_read[0], first_read[1]));

    // PERIOD CHECKS
    note($sformatf("UPDATE_INTERVAL %0d after a period below the elapsed cycles written while busy, %0d and %0d after one written 100 and 400 cycles after the engine end",
                   interval[13], interval[14], interval[15]));
    if (interval[15] - interval[14] != 300)
      report_error($sformatf("UPDATE_PERIOD written 300 cycles later moved the next start by %0d cycles",
                             interval[15] - interval[14]));
    if (interval[14] - interval[13] < 100 || interval[14] - interval[13] > 108)
      report_error($sformatf("UPDATE_PERIOD written 100 cycles after the engine end started the update %0d cycles after one made at the engine end",
                             interval[14] - interval[13]));
    if (interval[13] >= COLLIDE_PERIOD)
      report_error($sformatf("UPDATE_PERIOD below the elapsed cycles while busy: interval %0d, not below the period",
                             interval[13]));
    if (status_step < 4)
      report_error($sformatf("STATUS collision not reached by update %0d (step %0d, reads %0d..%0d)", STATUS_SEARCH_LAST,
                             status_step, status_seen_low, status_seen_high));
    if (read_latency < 0)
      report_error("read latency never calibrated");
    collisions_on = 1'b0;
  endtask

  // The test runs in a process of its own, which the simulator compiles apart
  // from the main sequence, so that the two build in parallel.
  bit collisions_requested = 1'b0;
  bit collisions_finished = 1'b0;

  initial begin
    wait (collisions_requested);
    collisions_test();
    collisions_finished = 1'b1;
  end
