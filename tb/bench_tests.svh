  // TEST SELECTION
  // Every test plays its case once, with its own steps before and after.
  task automatic run_test();
    initial_reset();
    if (test_name != "collisions")
      load_case();
    case (test_name)
      "workload", "lanes", "feedback", "noise_tone", "level_step", "full_scale", "lane_faults":
        ;
      "apb":       apb_before_case();
      "apb_reset": apb_reset_before_case();
      "resets":    resets_before_case();
      "overrun":   overrun_before_case();
      "collisions": begin
        collisions_requested = 1'b1;
        wait (collisions_finished);
      end
      default: begin
        report_error($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
    if (test_name != "collisions")
      play_case();
    case (test_name)
      "workload":    workload_after_case();
      "lanes":       lanes_after_case();
      "lane_faults": lane_faults_after_case();
      "apb":         apb_after_case();
      "apb_reset":   apb_reset_after_case();
      "resets":      resets_after_case();
      "overrun":     overrun_after_case();
      default: ;
    endcase
  endtask

  // Gate-level runs fill uninitialised variables at random, so every array starts here.
  function automatic void clear_bench_state();
    for (int band = 0; band < BANDS; band++) begin
      atten_write_open[band] = 1'b0;
      atten_write_value[band] = '0;
      atten_write_strobes[band] = 0;
      eval_open[band] = 1'b0;
      atten_seen[band] = 6'd63;
      strobe_count[band] = 0;
      lane_phase[band] = 0.0;
      lane_random[band] = 1;
      request_pending[band] = 1'b0;
      request_update[band] = 0;
      request_time[band] = 0.0;
      windows_played[band] = 0;
      lane_step[band] = LANE_FILLER;
      lane_sample[band] = 0;
      active_update[band] = 0;
      clear_request(band);
      take_request(band);
      lane_step[band] = LANE_FILLER;
    end
    for (int update = 0; update < MAX_UPDATES; update++) begin
      start_lower[update] = 0.0;
      start_seen[update] = 0.0;
      started[update] = 1'b0;
      dropped[update] = 1'b0;
      first_after_reset[update] = 1'b0;
      reset_done[update] = 1'b0;
      inside_reset_time[update] = 0.0;
      start_checked[update] = 1'b0;
      status_checked[update] = 1'b0;
      align_expected[update] = '0;
      interval_seen[update] = 0;
      for (int band = 0; band < BANDS; band++) begin
        eval_seen[update][band] = 1'b0;
        eval_strobe_time[update][band] = 0.0;
        eval_end_time[update][band] = 0.0;
        band_checked[update][band] = 1'b0;
      end
    end
    foreach (window_read_values[word])
      window_read_values[word] = '0;
    window_jobs_update.delete();
    window_jobs_band.delete();
    request_write = 1'b0;
    request_address = '0;
    request_data = '0;
    result_data = '0;
    result_error = 1'b0;
    result_aborted = 1'b0;
  endfunction

  // Both resets start low at time 0 and are held past their minimum length.
  task automatic initial_reset();
    #(RESET_MINIMUM + real'(random_range(40, 400)));
    release_resets(1'b1, 1'b1);
  endtask

  // WORKLOAD
  task automatic workload_after_case();
    logic [31:0] id_value;
    int          interval;
    if (period_cycles() != int'(UPDATE_PERIOD_RESET))
      report_error($sformatf("workload case programs UPDATE_PERIOD %0d, the throughput figure needs the reset value %0d",
                             period_cycles(), UPDATE_PERIOD_RESET));
    read_register(ADDR_ID, id_value);
    if (id_value[7:0] != 8'(MAC_COUNT))
      report_error($sformatf("ID reports %0d MACs, the package has %0d", id_value[7:0], MAC_COUNT));
    interval = update_total >= 2 ? interval_seen[update_total - 1] : 0;
    if (update_total < 3)
      report_error("workload case has fewer than 3 updates, no steady-state interval");
    $display("FIGURE update_cycles %0d", interval);
    $display("FIGURE mac_count %0d", id_value[7:0]);
  endtask

  // LANES
  // Update 1 carries an alignment error on lane 2 and update 2 one on sample 0
  // of lane 3. Update 2 also puts output-tap frame bits on lane 1's filler just
  // before and after its window, which are not captured and must not count.
  task automatic lanes_after_case();
    for (int lane = 0; lane < BANDS; lane++)
      if (windows_played[lane] == 0)
        report_error($sformatf("lane %0d never played a window", lane));
  endtask

  // FEEDBACK
  // The lag of the largest |R[k]| in the last snapshot, from words 64b..64b+63.
  function automatic int peak_lag(int update, int band, bit from_model);
    longint best;
    longint power;
    longint real_part;
    longint imaginary_part;
    int     lag;
    best = -1;
    lag = -1;
    for (int k = 0; k < LAGS; k++) begin
      if (from_model) begin
        real_part = longint'(signed'(expected_word(update, band, EXPECT_HISTORY_LAST + 2 * k)));
        imaginary_part = longint'(signed'(expected_word(update, band, EXPECT_HISTORY_LAST + 2 * k + 1)));
      end else begin
        real_part = longint'(signed'(window_read_values[64 + 2 * k]));
        imaginary_part = longint'(signed'(window_read_values[64 + 2 * k + 1]));
      end
      power = (real_part >>> 1) * (real_part >>> 1) + (imaginary_part >>> 1) * (imaginary_part >>> 1);
      if (power > best) begin
        best = power;
        lag = k;
      end
    end
    return lag;
  endfunction

  function automatic void window_check_done(int update, int band);
    if (test_name == "feedback" || test_name == "lanes")
      note($sformatf("update %0d band %0d: windows checked, last correlation peaks at lag %0d (model %0d), attenuation %0d",
                     update, band, peak_lag(update, band, 1'b0), peak_lag(update, band, 1'b1),
                     expected_atten(update, band)));
  endfunction

  // LANE FAULTS
  int withheld_count = 0;

  // Withheld bands rotate through three faults: a window without frame marks,
  // a lane clock stopped from the update start, and one stopped mid-window.
  // Either stop lasts past the capture timeout.
  function automatic bit configure_withheld(int update, int lane);
    int method;
    if (test_name != "lane_faults")
      return 1'b0;
    method = withheld_count % 3;
    withheld_count++;
    request_stop[lane] = (timeout_cycles() + 300) * core_period;
    case (method)
      0: request_mark[lane] = 1'b0;
      1: request_stop_sample[lane] = 0;
      default: request_stop_sample[lane] = 100;
    endcase
    note($sformatf("update %0d lane %0d withheld: %s", update, lane,
                   pick(method == 0, "no frame marks", pick(method == 1, "lane clock stopped", "lane clock stops mid-window"))));
    return 1'b1;
  endfunction

  int late_update = -1;
  int late_cycles = 0;

  function automatic void configure_window(int update, int lane);
    int room;
    case (test_name)
      "workload", "lanes", "full_scale":
        request_marks_every_32[lane] = 1'b1;
      default: ;
    endcase

    if (test_name == "lanes") begin
      if (update == 1 && lane == 2)
        request_align_sample[lane] = 77;
      if (update == 2 && lane == 3)
        request_align_sample[lane] = 0;
      if (update == 2 && lane == 1) begin
        request_stray_output_mark[lane] = 1'b1;
        request_trailing_mismatch[lane] = 1'b1;
      end
    end

    // A first window with a mark, a pause past GAP_LIMIT, then the real window.
    if (test_name == "lane_faults" && lane == update % BANDS) begin
      room = int'((timeout_cycles() - 100 - 700 - 2 * POLL_EVERY) / 2.45);
      if (room >= 20) begin
        request_partial[lane] = room > 120 ? 120 : room;
        request_pause[lane] = 100 * core_period;
        note($sformatf("update %0d lane %0d: %0d samples with a mark, clock paused 100 cycles, then the window",
                       update, lane, request_partial[lane]));
      end
    end

    // One late window makes the engine, and so the interval, longer.
    if (test_name == "overrun" && update == late_update && lane == 1) begin
      request_delay[lane] = late_cycles * core_period;
      note($sformatf("update %0d lane 1: window held back %0d cycles", update, late_cycles));
    end
  endfunction

  task automatic lane_faults_after_case();
    if (withheld_count == 0)
      report_error("lane_faults case withholds no band");
  endtask

  // OVERRUN
  task automatic overrun_before_case();
    late_cycles = timeout_cycles() - 700 - 2 * POLL_EVERY - 150;
    late_cycles = late_cycles > 1000 ? 1000 : late_cycles;
    if (update_total >= 4 && late_cycles >= 300)
      late_update = update_total / 2;
  endtask

  task automatic overrun_after_case();
    int overruns;
    overruns = 0;
    for (int update = 1; update < update_total; update++)
      if (!first_after_reset[update] && !dropped[update - 1] && interval_seen[update] > period_cycles())
        overruns++;
    if (overruns == 0)
      report_error($sformatf("overrun case: no UPDATE_INTERVAL above UPDATE_PERIOD %0d", period_cycles()));
    if (late_update > 0 && late_update + 1 < update_total) begin
      int gain;
      gain = interval_seen[late_update + 1] - interval_seen[late_update];
      note($sformatf("late window: interval %0d after it, %0d before it", interval_seen[late_update + 1],
                     interval_seen[late_update]));
      if (gain < late_cycles - 300 || gain > late_cycles + 300)
        report_error($sformatf("window held back %0d cycles lengthened the interval by %0d cycles", late_cycles, gain));
    end
  endtask

  // PER-TEST HOOKS
  function automatic bit window_plan_override(int update, int band, bit planned);
    if (test_name == "apb" && update == race_update)
      return 1'b0;
    return planned;
  endfunction

  task automatic test_hook(output bit acted);
    acted = 1'b0;
    case (test_name)
      "apb":    apb_case_hook(acted);
      "resets": resets_case_hook(acted);
      default: ;
    endcase
  endtask

  task automatic reset_between_updates(int update);
    case (test_name)
      "apb_reset": begin
        note($sformatf("before update %0d: rst_n in each cycle of a read, then of a write", update));
        core_reset_transfer_sweep(1'b0);
        core_reset_transfer_sweep(1'b1);
      end
      "resets": begin
        note($sformatf("before update %0d: rst_n in each cycle of a lane-to-core transfer", update));
        lane_transfer_reset_sweep();
      end
      default: begin
        note($sformatf("before update %0d: rst_n pulse", update));
        pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
      end
    endcase
  endtask

  // rst_n inside an update cuts an APB read at a random cycle of it.
  task automatic reset_inside_update(int update);
    note($sformatf("update %0d: rst_n at %0.0f cycles after its start", update,
                   cycles_of($realtime - start_seen[update])));
    if (test_name == "apb_reset" || test_name == "resets")
      core_reset_during_read();
    else
      pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
  endtask
