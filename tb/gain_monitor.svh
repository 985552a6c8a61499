  // GAIN MONITOR
  // Strobes other than those of ATTEN writes are judged by mode: none are
  // allowed, they follow the case, or they are ignored (an update cut by rst_n).
  typedef enum int {STROBES_NONE, STROBES_CASE, STROBES_IGNORED} strobe_mode_t;

  localparam int VIOLATION_TO_END = 2000;       // core cycles from a margin back-off to the evaluation end
  localparam int ALARM_TO_END = 400;            // core cycles from an alarm back-off to the evaluation end

  strobe_mode_t strobe_mode = STROBES_NONE;
  int           monitor_update = -1;            // case update whose strobes are expected
  bit           eval_open [BANDS];
  bit           eval_seen [MAX_UPDATES][BANDS];
  realtime      eval_strobe_time [MAX_UPDATES][BANDS];
  realtime      eval_end_time [MAX_UPDATES][BANDS];
  logic [5:0]   atten_seen [BANDS];
  int           strobe_count [BANDS];
  int           core_edges_since_reset = 0;
  bit           core_reset_seen = 1'b0;
  realtime      last_core_rise = 0.0;
  realtime      last_rst_edge = 0.0;

  // Gate-level runs start from random flops, so the port is judged only once
  // the first reset has had three clock edges to act.
  int core_edges_in_reset = 0;

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_edges_since_reset = 0;
      if (clk_core && core_edges_in_reset < 3)
        core_edges_in_reset++;
      if (core_edges_in_reset >= 3)
        core_reset_seen = 1'b1;
    end else begin
      last_core_rise = $realtime;
      if (core_edges_since_reset < 1000000)
        core_edges_since_reset++;
    end
  end

  always @(negedge rst_n or posedge rst_n)
    last_rst_edge = $realtime;

  // Close the strobe window of the last update and open the next one.
  function automatic void monitor_open_update(int update, logic [3:0] skipped);
    monitor_update = update;
    for (int band = 0; band < BANDS; band++) begin
      eval_open[band] = !skipped[band];
      eval_seen[update][band] = 1'b0;
    end
  endfunction

  function automatic realtime expected_eval_end(int update, int band, realtime strobe_time);
    if (expected_violation(update, band))
      return strobe_time + VIOLATION_TO_END * core_period;
    if (expected_alarm(update, band))
      return strobe_time + ALARM_TO_END * core_period;
    return strobe_time;
  endfunction

  always @(negedge clk_core) begin
    logic [5:0] atten;
    bit         reset_window;

    reset_window = !rst_n || core_edges_since_reset <= 2;
    if (core_reset_seen && ($isunknown(gain_atten) || $isunknown(gain_strobe)))
      report_error($sformatf("gain port unknown: atten 0x%06h strobe %b", gain_atten, gain_strobe));

    if (reset_window) begin
      if (core_reset_seen && (gain_atten !== 24'hFF_FFFF || gain_strobe !== 4'b0))
        report_error($sformatf("core reset: gain_atten 0x%06h strobe %b, expected 63 in every band and no strobe",
                               gain_atten, gain_strobe));
      for (int band = 0; band < BANDS; band++)
        atten_seen[band] = 6'd63;
    end else begin
      for (int band = 0; band < BANDS; band++) begin
        atten = gain_atten[6 * band +: 6];
        if (gain_strobe[band]) begin
          strobe_count[band]++;
          if (atten_write_open[band] && atten_write_strobes[band] == 0) begin
            atten_write_strobes[band]++;
            if (atten !== atten_write_value[band])
              report_error($sformatf("ATTEN%0d write of %0d: gain_atten shows %0d at its strobe",
                                     band, atten_write_value[band], atten));
          end else begin
            if (atten > atten_seen[band] + 1 || atten + 1 < atten_seen[band])
              report_error($sformatf("band %0d attenuation stepped from %0d to %0d at one strobe",
                                     band, atten_seen[band], atten));
            case (strobe_mode)
              STROBES_NONE:
                report_error($sformatf("band %0d strobe with no evaluation or ATTEN write (attenuation %0d)",
                                       band, atten));
              STROBES_CASE:
                judge_eval_strobe(band, atten);
              default: ;
            endcase
          end
        end else if (atten !== atten_seen[band]) begin
          report_error($sformatf("band %0d attenuation changed from %0d to %0d without a strobe",
                                 band, atten_seen[band], atten));
        end
        atten_seen[band] = atten;
      end
    end
  end

  function automatic void judge_eval_strobe(int band, logic [5:0] atten);
    int update;
    update = monitor_update;
    if (update < 0 || !eval_open[band]) begin
      report_error($sformatf("band %0d strobe in update %0d, in which it is skipped or not evaluated",
                             band, update));
      return;
    end
    if (eval_seen[update][band]) begin
      report_error($sformatf("band %0d second strobe in update %0d", band, update));
      return;
    end
    eval_seen[update][band] = 1'b1;
    eval_strobe_time[update][band] = $realtime;
    eval_end_time[update][band] = expected_eval_end(update, band, $realtime);
    if (atten !== expected_atten(update, band))
      report_error($sformatf("update %0d band %0d: attenuation %0d after evaluation, expected %0d (flags 0x%03h)",
                             update, band, atten, expected_atten(update, band),
                             expected_word(update, band, EXPECT_FLAGS)));
  endfunction

  // gain_atten moves only on clk_core rising edges, or at an asynchronous reset.
  always @(gain_atten)
    if (core_reset_seen && rst_n && $realtime != last_core_rise && $realtime != last_rst_edge)
      report_error($sformatf("gain_atten changed to 0x%06h away from a clk_core rising edge", gain_atten));
