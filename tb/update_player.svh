  // UPDATE PLAYER
  // One loop owns the APB bus and picks the most urgent read each time:
  // resets the case asks for, polls of UPDATE_COUNT (they start the lane
  // windows), register checks after each evaluation, STATUS once per update,
  // the test's own transfers, then window words.
  localparam int POLL_EVERY = 200;              // core cycles between polls while other reads wait
  localparam int CAPTURE_MIN = 600;             // core cycles, 256 lane samples at the shortest
  localparam int PASS_MIN = 225;                // core cycles of one correlation pass at the shortest
  localparam int FFT_MIN = 640;                 // core cycles of one band's FFT at the shortest
  localparam int BAND_CORRELATION_MIN = PASS_MIN * PASSES;
  localparam logic [31:0] FIRST_ACCESS_VALUE = 32'h0000_00A5;

  int          next_update = 0;                 // case update whose start is awaited
  int          current_update = -1;
  int unsigned count_seen = 0;
  realtime     last_poll_issue = 0.0;
  realtime     last_poll_end = 0.0;
  realtime     core_reset_end = 0.0;
  realtime     start_lower [MAX_UPDATES];       // the start lies after this time
  realtime     start_seen [MAX_UPDATES];        // and before this one
  bit          started [MAX_UPDATES];
  bit          dropped [MAX_UPDATES];           // cut by rst_n inside it, not checked
  bit          first_after_reset [MAX_UPDATES];
  bit          reset_done [MAX_UPDATES];
  realtime     inside_reset_time [MAX_UPDATES];
  bit          start_checked [MAX_UPDATES];
  bit          band_checked [MAX_UPDATES][BANDS];
  bit          status_checked [MAX_UPDATES];
  logic [3:0]  align_expected [MAX_UPDATES];
  int          window_jobs_update [$];
  int          window_jobs_band [$];
  int          window_word = 0;
  int          window_mismatches = 0;
  int          window_checks_done = 0;
  int          band_checks_done = 0;
  logic [31:0] window_read_values [192];
  int          interval_seen [MAX_UPDATES];
  bit          case_finished = 1'b0;
  int          extra_starts = 0;

  // CASE ACCESS HELPERS
  function automatic int period_cycles();
    int period;
    period = int'(setup_value(SETUP_UPDATE_PERIOD)[15:0]);
    return period < 1 ? 1 : period;
  endfunction

  function automatic int timeout_cycles();
    return int'(setup_value(SETUP_CAPTURE_TIMEOUT)[15:0]);
  endfunction

  function automatic int last_evaluated_band(int update);
    for (int band = BANDS - 1; band >= 0; band--)
      if (!withheld_bands(update)[band])
        return band;
    return -1;
  endfunction

  // Alarm and violation flags of a band's latest evaluation up to an update, since the last reset.
  function automatic logic [1:0] latest_flags(int last_update, int band);
    for (int earlier = last_update; earlier >= 0; earlier--) begin
      if (reset_inside(earlier))
        break;
      if (!withheld_bands(earlier)[band])
        return {expected_violation(earlier, band), expected_alarm(earlier, band)};
      if (reset_before(earlier))
        break;
    end
    return 2'b00;
  endfunction

  // Primed bit before an update. The model's flags of an update cut by rst_n
  // already show the reset, so that update takes its bits from the one before.
  function automatic bit primed_before(int update, int band);
    if (update <= 0 || reset_before(update) || reset_inside(update - 1))
      return 1'b0;
    if (!reset_inside(update))
      return expected_primed_before(update, band);
    return expected_primed_before(update - 1, band) | !withheld_bands(update - 1)[band];
  endfunction

  // BAND_STATE before the evaluations of an update.
  function automatic logic [31:0] band_state_before(int update);
    logic [31:0] state;
    logic [1:0]  flags;
    state = '0;
    for (int band = 0; band < BANDS; band++) begin
      state[band] = primed_before(update, band);
      flags = reset_before(update) ? 2'b00 : latest_flags(update - 1, band);
      state[4 + band] = flags[0];
      state[8 + band] = flags[1];
    end
    return state;
  endfunction

  // SETUP
  task automatic wait_core_ready();
    logic [31:0] value;
    bit          error;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_read(ADDR_ID, value, error);
      if (!error)
        return;
    end
    report_error("core side never became ready after reset: ID reads give pslverr");
  endtask

  task automatic program_setup(bit with_atten);
    logic [11:0] addresses [6];
    logic [31:0] masks [6];
    addresses = '{ADDR_UPDATE_PERIOD, ADDR_CAPTURE_TIMEOUT, ADDR_AVG_SHIFT, ADDR_MARGIN,
                  ADDR_ALARM_RATIO, ADDR_RELEASE_COUNT};
    masks = '{32'hFFFF, 32'hFFFF, 32'h7, 32'hFFFF, 32'hFF, 32'hFF};
    wait_core_ready();
    for (int index = 0; index < 6; index++)
      write_register(addresses[index], setup_value(SETUP_UPDATE_PERIOD + index));
    if (with_atten)
      for (int band = 0; band < BANDS; band++)
        if (setup_value(SETUP_ATTEN0 + band) != 32'hFFFF_FFFF)
          write_register(ADDR_ATTEN0 + 12'(4 * band), setup_value(SETUP_ATTEN0 + band));
    for (int index = 0; index < 6; index++)
      check_register(addresses[index], setup_value(SETUP_UPDATE_PERIOD + index) & masks[index], "setup");
  endtask

  // RESETS
  // The bench releases resets 1 ns after a pclk rising edge, so that a transfer
  // can start in the first pclk cycle after the release.
  task automatic release_resets(bit core, bit apb);
    @(posedge pclk);
    #1;
    if (core) begin
      rst_n = 1'b1;
      core_reset_end = $realtime;
    end
    if (apb)
      presetn = 1'b1;
    apb_idle_since = $realtime;
  endtask

  // First access after a release. After presetn alone it is carried out
  // normally. After rst_n it is a write that the core may still refuse, and a
  // refused write must leave no trace once the core is ready.
  task automatic first_access_after_reset(bit core);
    logic [31:0] value;
    bit          error;
    if (!core) begin
      apb_read(ADDR_ID, value, error);
      if (error || value !== id_reset())
        report_error($sformatf("first read after presetn: ID 0x%08h%s, expected 0x%08h", value,
                               pick(error, " with pslverr", ""), id_reset()));
      return;
    end
    apb_write(ADDR_RELEASE_COUNT, FIRST_ACCESS_VALUE, error);
    wait_core_ready();
    check_register(ADDR_RELEASE_COUNT, error ? 32'(RELEASE_COUNT_RESET) : FIRST_ACCESS_VALUE,
                   $sformatf("write in the first pclk cycle after rst_n, %s", pick(error, "refused", "accepted")));
    write_register(ADDR_RELEASE_COUNT, 32'(RELEASE_COUNT_RESET));
  endtask

  task automatic pulse_resets(bit core, bit apb, real length);
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    #(length);
    release_resets(core, apb);
    first_access_after_reset(core);
  endtask

  // After a core reset the model starts again: state cleared, registers from the setup.
  task automatic after_core_reset();
    count_seen = 0;
    strobe_mode = STROBES_NONE;
    program_setup(1'b0);
    last_poll_issue = $realtime;
  endtask

  // POLLING
  task automatic poll_update_count();
    logic [31:0] count;
    bit          error;
    realtime     issued;
    issued = $realtime;
    apb_read(ADDR_UPDATE_COUNT, count, error);
    last_poll_end = $realtime;
    if (error) begin
      report_error("poll: UPDATE_COUNT read completed with pslverr");
      return;
    end
    if (count != count_seen) begin
      if (count != count_seen + 1)
        report_error($sformatf("UPDATE_COUNT went from %0d to %0d between two polls %0.0f ns apart",
                               count_seen, count, $realtime - last_poll_issue));
      count_seen = count;
      update_started(last_poll_issue, $realtime);
    end
    last_poll_issue = issued;
  endtask

  task automatic update_started(realtime lower, realtime seen);
    int update;
    update = next_update;
    if (current_update >= 0 && !dropped[current_update])
      check_eval_strobes(current_update);
    if (update >= update_total) begin
      extra_starts++;
      strobe_mode = STROBES_NONE;
      current_update = update;
      return;
    end
    if (reset_before(update) && !reset_done[update])
      report_error($sformatf("update %0d started before the bench could reset the core ahead of it", update));
    next_update++;
    current_update = update;
    started[update] = 1'b1;
    start_lower[update] = lower;
    start_seen[update] = seen;
    monitor_open_update(update, withheld_bands(update));
    strobe_mode = reset_inside(update) ? STROBES_IGNORED : STROBES_CASE;
    request_windows(update);
    for (int band = 0; band < BANDS; band++)
      if (window_planned(update, band) && !withheld_bands(update)[band] && !reset_inside(update)) begin
        window_jobs_update.push_back(update);
        window_jobs_band.push_back(band);
      end
    if (reset_inside(update))
      inside_reset_time[update] = seen + random_range(100, period_cycles() > 1000 ? period_cycles() - 500 : 500) * core_period;
  endtask

  // A band without its strobe is reported once, and its checks are dropped so that the case goes on.
  function automatic void check_eval_strobes(int update);
    if (update >= update_total || reset_inside(update))
      return;
    for (int band = 0; band < BANDS; band++)
      if (!withheld_bands(update)[band] && !eval_seen[update][band] && !band_checked[update][band]) begin
        report_error($sformatf("update %0d band %0d: no gain_strobe for its evaluation", update, band));
        band_checked[update][band] = 1'b1;
        drop_window_job(update, band);
      end
  endfunction

  task automatic request_windows(int update);
    for (int lane = 0; lane < BANDS; lane++) begin
      clear_request(lane);
      if (withheld_bands(update)[lane]) begin
        if (configure_withheld(update, lane))
          post_request(lane, update);
      end else begin
        configure_window(update, lane);
        if (request_align_sample[lane] >= 0)
          align_expected[update][lane] = 1'b1;
        post_request(lane, update);
      end
    end
  endtask

  // START CHECK
  task automatic check_start(int update);
    logic [31:0] value;
    int          lower;
    int          upper;
    int          busy_upper;
    int          previous;
    string       where;
    where = $sformatf("update %0d start", update);
    check_register(ADDR_BAND_STATE, band_state_before(update), where);
    previous = update - 1;
    if (first_after_reset[update] || previous < 0 || dropped[previous])
      return;

    // UPDATE_INTERVAL lies between the bench's bounds on the two starts, and
    // equals the period when the engine was done well before the period.
    read_register(ADDR_UPDATE_INTERVAL, value);
    lower = int'(cycles_of(start_lower[update] - start_seen[previous])) - 3;
    upper = int'(cycles_of(start_seen[update] - start_lower[previous])) + 3;
    if (int'(value) < lower || int'(value) > upper)
      report_error($sformatf("%s: UPDATE_INTERVAL %0d outside the observed %0d..%0d", where, value, lower, upper));
    if (int'(value) < period_cycles())
      report_error($sformatf("%s: UPDATE_INTERVAL %0d below UPDATE_PERIOD %0d", where, value, period_cycles()));
    busy_upper = busy_cycles_upper(previous);
    if (busy_upper + 50 < period_cycles() && value != period_cycles())
      report_error($sformatf("%s: UPDATE_INTERVAL %0d, expected the period %0d (engine busy at most %0d cycles)",
                             where, value, period_cycles(), busy_upper));
    interval_seen[update] = int'(value);
  endtask

  function automatic int busy_cycles_upper(int update);
    int band;
    band = last_evaluated_band(update);
    if (band < 0 || !eval_seen[update][band])
      return timeout_cycles() + 100;
    return int'(cycles_of(eval_end_time[update][band] - start_lower[update])) + 50;
  endfunction

  function automatic int busy_cycles_lower(int update);
    int band;
    band = last_evaluated_band(update);
    if (band < 0 || !eval_seen[update][band])
      return timeout_cycles();
    return int'(cycles_of(eval_strobe_time[update][band] - start_seen[update]));
  endfunction

  // BAND CHECK
  task automatic check_band_registers(int update, int band);
    logic [31:0] value;
    logic [1:0]  flags;
    bit          primed;
    string       where;
    where = $sformatf("update %0d band %0d", update, band);
    check_register(ADDR_ATTEN0 + 12'(4 * band), 32'(expected_atten(update, band)), where);
    check_register(ADDR_PX_AVG0 + 12'(8 * band), expected_word(update, band, EXPECT_PX_AVG), where);
    check_register(ADDR_PY_AVG0 + 12'(8 * band), expected_word(update, band, EXPECT_PY_AVG), where);
    read_register(ADDR_BAND_STATE, value);
    flags = latest_flags(update, band);
    primed = expected_skip(update, band) ? expected_primed_before(update, band) : 1'b1;
    if (value[band] !== primed || value[4 + band] !== flags[0] || value[8 + band] !== flags[1])
      report_error($sformatf("%s: BAND_STATE 0x%03h, band bits primed %b alarm %b violation %b, expected %b %b %b",
                             where, value, value[band], value[4 + band], value[8 + band], primed, flags[0], flags[1]));
    band_checks_done++;
  endtask

  // STATUS CHECK
  // STATUS is read once the capture phase of an update is over. Its skipped
  // and align bits belong to this update, its overrun bit to the previous
  // update, whose engine has finished by then. The final read after the case
  // takes the overrun bit of the last update.
  task automatic check_status(int update, bit final_read);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] care;
    int          previous;
    int          busy_lower;
    int          busy_upper;
    string       where;
    where = final_read ? "after the last update" : $sformatf("update %0d", update);
    previous = final_read ? update : update - 1;
    expected = final_read ? 32'h0 : {24'b0, align_expected[update], withheld_bands(update)};
    care = final_read && extra_starts > 0 ? 32'h0 : 32'h0000_00FF;
    busy_lower = 0;
    busy_upper = 0;
    if (previous < 0 || dropped[previous] || (!final_read && first_after_reset[update])) begin
      if (period_cycles() > timeout_cycles() + 300)
        care[8] = 1'b1;
    end else begin
      busy_lower = busy_cycles_lower(previous);
      busy_upper = busy_cycles_upper(previous);
      if (busy_lower > period_cycles() + 50) begin
        expected[8] = 1'b1;
        care[8] = 1'b1;
      end else if (busy_upper + 50 < period_cycles()) begin
        care[8] = 1'b1;
      end
    end
    read_register(ADDR_STATUS, value);
    if ((value & care) !== expected || value[31:9] != 0)
      report_error($sformatf("%s: STATUS 0x%03h, expected 0x%03h on bits 0x%03h (update %0d busy %0d..%0d cycles, period %0d)",
                             where, value, expected, care, previous, busy_lower, busy_upper, period_cycles()));
    if (value != 0)
      write_register(ADDR_STATUS, value);
    if (!final_read)
      for (int band = 0; band < BANDS; band++)
        if (withheld_bands(update)[band])
          check_band_registers(update, band);
  endtask

  // WINDOW CHECK
  // The bench can't read four bands' 192 words in every update. At MAC_COUNT 2
  // the first two updates after each reset check all four bands, later ones two
  // in turn. The update is shorter at larger MAC_COUNT values, so there one band
  // is checked per update, in turn. At MAC_COUNT 8 the reads of band 3 go on
  // past the point where those of band 0 in the next update must start, so
  // every fifth update checks no band.
  function automatic int updates_since_reset(int update);
    for (int earlier = update; earlier > 0; earlier--)
      if (reset_before(earlier) || reset_inside(earlier - 1))
        return update - earlier;
    return update;
  endfunction

  function automatic bit window_planned(int update, int band);
    if (MAC_COUNT > 2)
      return window_plan_override(update, band, band == update % window_round());
    return window_plan_override(update, band, updates_since_reset(update) < 2 || band % 2 == update % 2);
  endfunction

  function automatic int window_round();
    return MAC_COUNT < 8 ? BANDS : BANDS + 1;
  endfunction

  // At MAC_COUNT 8 the band's next FFT write-back comes before all 192 words
  // can be read. Every history word is read, but only half of the bins of
  // SPECTRUM, in both its last and averaged words (bins 0 to 15 or 16 to 31).
  // The half alternates between bands and from one round of bands to the next.
  // Words that are not read are not checked.
  function automatic bit window_word_planned(int update, int band, int word);
    if (MAC_COUNT < 8 || word < 128)
      return 1'b1;
    return (word % 32) / 16 == (update / window_round() + band) % 2;
  endfunction

  // A window word is valid until the band's next correlation or spectrum write-back.
  function automatic realtime window_deadline(int update, int band, int word);
    realtime base;
    int      ahead;
    for (int later = update + 1; later < update_total; later++) begin
      if (!started[later])
        return 1.0e12;
      if (!withheld_bands(later)[band]) begin
        ahead = 0;
        for (int other = 0; other < band; other++)
          if (!withheld_bands(later)[other])
            ahead++;
        base = start_lower[later] + (CAPTURE_MIN + ahead * BAND_CORRELATION_MIN) * core_period;
        if (word < 128)
          return base + ((word % 64) / (2 * MAC_COUNT) + 1) * PASS_MIN * core_period;
        return base + (BAND_CORRELATION_MIN + FFT_MIN) * core_period;
      end
    end
    return 1.0e12;
  endfunction

  // Lag by lag, so that the words that the next correlation overwrites first are read first.
  function automatic int window_order(int step);
    if (step < 128)
      return ((step / 2) % 2) * 64 + (step / 4) * 2 + step % 2;
    return step;
  endfunction

  task automatic read_window_word(int update, int band);
    logic [31:0] value;
    logic [31:0] expected;
    bit          error;
    int          word;
    word = window_order(window_word);
    apb_read(window_address(band, word), value, error);
    expected = expected_word(update, band, EXPECT_HISTORY_AVG + word);
    if ($realtime > window_deadline(update, band, word))
      report_error($sformatf("update %0d band %0d: %s word %0d read after the next write-back could start, the bench fell behind",
                             update, band, window_name(word), word % 64));
    else if (error)
      report_error($sformatf("update %0d band %0d: read of %s word %0d completed with pslverr",
                             update, band, window_name(word), word % 64));
    else if (value !== expected) begin
      window_mismatches++;
      report_error($sformatf("update %0d band %0d: %s word %0d (%s) is 0x%08h, expected 0x%08h",
                             update, band, window_name(word), 64 * band + word % 64,
                             window_word_meaning(word), value, expected));
    end
    window_read_values[word] = value;
    window_word++;
    while (window_word < 192 && !window_word_planned(update, band, window_order(window_word)))
      window_word++;
    if (window_word == 192) begin
      window_word = 0;
      window_checks_done++;
      window_jobs_update.pop_front();
      window_jobs_band.pop_front();
      window_check_done(update, band);
    end
  endtask

  function automatic string window_word_meaning(int word);
    int index;
    index = word % 64;
    if (word < 128)
      return $sformatf("R[%0d] %s", index / 2, pick(index % 2 == 1, "imaginary", "real"));
    return $sformatf("bin %0d %s", index % 32, pick(index < 32, "last", "averaged"));
  endfunction

  // JOB SELECTION
  task automatic service_once();
    bit acted;
    int update;
    int band;

    // a reset before the next update, once the previous one is checked
    if (next_update < update_total && reset_before(next_update) && !reset_done[next_update] &&
        (next_update == 0 || updates_settled(next_update - 1))) begin
      reset_done[next_update] = 1'b1;
      if (next_update > 0) begin
        reset_between_updates(next_update);
        after_core_reset();
      end
      first_after_reset[next_update] = 1'b1;
      return;
    end

    // a reset inside the running update
    if (current_update >= 0 && current_update < update_total && reset_inside(current_update) &&
        !dropped[current_update] && $realtime >= inside_reset_time[current_update]) begin
      update = current_update;
      dropped[update] = 1'b1;
      strobe_mode = STROBES_IGNORED;
      drop_window_jobs(update);
      reset_inside_update(update);
      after_core_reset();
      if (update + 1 < update_total) begin
        first_after_reset[update + 1] = 1'b1;
        reset_done[update + 1] = 1'b1;
      end
      return;
    end

    if ($realtime - last_poll_end > POLL_EVERY * core_period) begin
      poll_update_count();
      return;
    end

    for (update = 0; update < next_update; update++) begin
      if (dropped[update])
        continue;
      if (!start_checked[update]) begin
        start_checked[update] = 1'b1;
        check_start(update);
        return;
      end
      if (reset_inside(update))
        continue;
      for (band = 0; band < BANDS; band++)
        if (!band_checked[update][band] && !withheld_bands(update)[band] && eval_seen[update][band] &&
            $realtime >= eval_end_time[update][band]) begin
          band_checked[update][band] = 1'b1;
          check_band_registers(update, band);
          return;
        end
      if (!status_checked[update] && $realtime >= start_seen[update] + (timeout_cycles() + 100) * core_period) begin
        status_checked[update] = 1'b1;
        check_status(update, 1'b0);
        return;
      end
    end

    test_hook(acted);
    if (acted)
      return;

    if (window_jobs_update.size() > 0) begin
      update = window_jobs_update[0];
      band = window_jobs_band[0];
      if (eval_seen[update][band] && $realtime >= eval_end_time[update][band]) begin
        read_window_word(update, band);
        return;
      end
    end

    poll_update_count();
  endtask

  function automatic bit bands_checked(int update);
    for (int band = 0; band < BANDS; band++)
      if (!withheld_bands(update)[band] && !band_checked[update][band])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit updates_settled(int update);
    return dropped[update] || (started[update] && start_checked[update] && bands_checked(update) &&
                               status_checked[update]);
  endfunction

  function automatic void drop_window_job(int update, int band);
    for (int index = window_jobs_update.size() - 1; index >= 0; index--)
      if (window_jobs_update[index] == update && window_jobs_band[index] == band) begin
        if (index == 0)
          window_word = 0;
        window_jobs_update.delete(index);
        window_jobs_band.delete(index);
      end
  endfunction

  function automatic void drop_window_jobs(int update);
    for (int index = window_jobs_update.size() - 1; index >= 0; index--)
      if (window_jobs_update[index] == update) begin
        if (index == 0)
          window_word = 0;
        window_jobs_update.delete(index);
        window_jobs_band.delete(index);
      end
  endfunction

  // PLAY
  task automatic play_case();
    realtime progress;
    watchdog_limit = $realtime + (update_total + 3) * 3.0 * (period_cycles() < 10000 ? 10000 : period_cycles())
                     * core_period + 200_000.0;
    strobe_mode = STROBES_NONE;
    if (!rst_n)
      release_resets(1'b1, !presetn);
    program_setup(1'b1);
    reset_done[0] = 1'b1;
    first_after_reset[0] = 1'b1;
    last_poll_issue = $realtime;
    progress = $realtime;
    while (!case_finished) begin
      service_once();
      if (next_update >= update_total && updates_settled(update_total - 1) && window_jobs_update.size() == 0)
        case_finished = 1'b1;
      if (current_update >= 0 && current_update < update_total && started[current_update] &&
          start_seen[current_update] > progress)
        progress = start_seen[current_update];
      if (core_reset_end > progress)
        progress = core_reset_end;
      if (next_update < update_total &&
          $realtime - progress > (3 * (period_cycles() < 10000 ? 10000 : period_cycles()) + 5000) * core_period) begin
        report_error($sformatf("update %0d never started (UPDATE_COUNT stays %0d)", next_update, count_seen));
        finish_bench();
      end
    end
    check_eval_strobes(update_total - 1);
    if (!dropped[update_total - 1])
      check_status(update_total - 1, 1'b1);
    note($sformatf("case done: %0d updates, %0d band register checks, %0d window checks (%0d word mismatches), %0d reads of %.0f ns on average, at most %0d wait cycles",
                   update_total, band_checks_done, window_checks_done, window_mismatches, apb_reads,
                   apb_reads > 0 ? apb_read_time / apb_reads : 0.0, apb_waits_max));
  endtask
