  // APB REGISTER MAP
  localparam int RW_REGISTERS = 10;

  logic [11:0] window_offsets [6] = '{12'h400, 12'h7FC, 12'h800, 12'hBFC, 12'hC00, 12'hFFC};
  logic [11:0] unmapped_offsets [6] = '{12'h02C, 12'h060, 12'h064, 12'h100, 12'h200, 12'h3FC};

  function automatic logic [23:0] atten_vector(logic [5:0] band0, logic [5:0] band1, logic [5:0] band2,
                                               logic [5:0] band3);
    return {band3, band2, band1, band0};
  endfunction

  function automatic logic [11:0] rw_address(int index);
    logic [11:0] addresses [RW_REGISTERS];
    addresses = '{ADDR_UPDATE_PERIOD, ADDR_CAPTURE_TIMEOUT, ADDR_AVG_SHIFT, ADDR_MARGIN, ADDR_ALARM_RATIO,
                  ADDR_RELEASE_COUNT, ADDR_ATTEN0, ADDR_ATTEN0 + 12'h4, ADDR_ATTEN0 + 12'h8, ADDR_ATTEN0 + 12'hC};
    return addresses[index];
  endfunction

  function automatic logic [31:0] rw_mask(int index);
    logic [31:0] masks [RW_REGISTERS];
    masks = '{32'hFFFF, 32'hFFFF, 32'h7, 32'hFFFF, 32'hFF, 32'hFF, 32'h3F, 32'h3F, 32'h3F, 32'h3F};
    return masks[index];
  endfunction

  function automatic logic [31:0] rw_reset(int index);
    logic [31:0] values [RW_REGISTERS];
    values = '{32'(UPDATE_PERIOD_RESET), 32'(CAPTURE_TIMEOUT_RESET), 32'(AVG_SHIFT_RESET), 32'(MARGIN_RESET),
               32'(ALARM_RATIO_RESET), 32'(RELEASE_COUNT_RESET), 32'(ATTEN_RESET), 32'(ATTEN_RESET),
               32'(ATTEN_RESET), 32'(ATTEN_RESET)};
    return values[index];
  endfunction

  function automatic logic [31:0] id_reset();
    return {ID_MAGIC, ID_VERSION, 8'(MAC_COUNT)};
  endfunction

  task automatic check_reset_values(string where);
    check_register(ADDR_ID, id_reset(), where);
    for (int index = 0; index < RW_REGISTERS; index++)
      check_register(rw_address(index), rw_reset(index), where);
    check_register(ADDR_STATUS, 32'h0, where);
    check_register(ADDR_BAND_STATE, 32'h0, where);
    check_register(ADDR_UPDATE_COUNT, 32'h0, where);
    check_register(ADDR_UPDATE_INTERVAL, 32'h0, where);
    for (int band = 0; band < BANDS; band++) begin
      check_register(ADDR_PX_AVG0 + 12'(8 * band), 32'h0, where);
      check_register(ADDR_PY_AVG0 + 12'(8 * band), 32'h0, where);
    end
    if (gain_atten !== 24'hFF_FFFF)
      report_error($sformatf("%s: gain_atten 0x%06h, expected 63 in every band", where, gain_atten));
  endtask

  // APB TEST, REGISTER PART
  task automatic apb_register_checks();
    logic [31:0] value;
    logic [31:0] patterns [3];
    logic [31:0] count_before;
    logic [31:0] count_after;
    bit          error;
    string       where;

    // reset values, and the two ignored address bits
    check_reset_values("reset value");
    for (int low = 1; low < 4; low++)
      check_register(ADDR_ID | 12'(low), id_reset(), "paddr[1:0] ignored");
    check_register(ADDR_UPDATE_PERIOD | 12'h2, 32'(UPDATE_PERIOD_RESET), "paddr[1:0] ignored");
    write_register(ADDR_MARGIN | 12'h3, 32'h0000_1357);
    check_register(ADDR_MARGIN, 32'h0000_1357, "write with paddr[1:0] = 3");

    // read-write fields, unlisted bits read 0
    patterns = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5555};
    for (int index = 0; index < RW_REGISTERS; index++) begin
      where = $sformatf("access %s", register_name(rw_address(index)));
      foreach (patterns[p]) begin
        write_register(rw_address(index), patterns[p]);
        check_register(rw_address(index), patterns[p] & rw_mask(index), where);
      end
      write_register(rw_address(index), rw_reset(index));
    end
    if (gain_atten !== 24'hFF_FFFF)
      report_error($sformatf("gain_atten 0x%06h after the ATTEN registers were written back to 63", gain_atten));

    // read-only registers, windows and unlisted offsets refuse writes
    expect_pslverr(1'b1, ADDR_ID, 32'hFFFF_FFFF, "read-only");
    expect_pslverr(1'b1, ADDR_BAND_STATE, 32'hFFFF_FFFF, "read-only");
    expect_pslverr(1'b1, ADDR_UPDATE_COUNT, 32'hFFFF_FFFF, "read-only");
    expect_pslverr(1'b1, ADDR_UPDATE_INTERVAL, 32'hFFFF_FFFF, "read-only");
    for (int band = 0; band < BANDS; band++) begin
      expect_pslverr(1'b1, ADDR_PX_AVG0 + 12'(8 * band), 32'h7FFF_FFFF, "read-only");
      expect_pslverr(1'b1, ADDR_PY_AVG0 + 12'(8 * band), 32'h7FFF_FFFF, "read-only");
    end
    foreach (window_offsets[index]) begin
      expect_pslverr(1'b1, window_offsets[index], 32'h1234_5678, "window");
      apb_read(window_offsets[index], value, error);
      if (error)
        report_error($sformatf("window read of %s completed with pslverr", register_name(window_offsets[index])));
    end
    foreach (unmapped_offsets[index]) begin
      expect_pslverr(1'b0, unmapped_offsets[index], '0, "unmapped");
      expect_pslverr(1'b1, unmapped_offsets[index], 32'hFFFF_FFFF, "unmapped");
    end
    check_reset_values("after refused writes");

    // write then read, back to back
    for (int step = 0; step < 6; step++) begin
      value = random_word();
      write_register(ADDR_MARGIN, value);
      check_register(ADDR_MARGIN, value & 32'hFFFF, "write then read");
      write_register(ADDR_ALARM_RATIO, ~value);
      write_register(ADDR_RELEASE_COUNT, value >> 8);
      check_register(ADDR_ALARM_RATIO, ~value & 32'hFF, "write, write, read");
      check_register(ADDR_RELEASE_COUNT, (value >> 8) & 32'hFF, "write, write, read");
    end
    for (int index = 3; index < 6; index++)
      write_register(rw_address(index), rw_reset(index));

    // ATTEN writes and their strobes
    write_register(ADDR_ATTEN0 + 12'h8, 32'd17);
    if (gain_atten !== atten_vector(63, 63, 17, 63))
      report_error($sformatf("ATTEN2 = 17 written: gain_atten 0x%06h when pready came", gain_atten));
    check_register(ADDR_ATTEN0 + 12'h8, 32'd17, "ATTEN write");
    write_register(ADDR_ATTEN0 + 12'h8, 32'd17);
    write_register(ADDR_ATTEN0, 32'd0);
    if (gain_atten !== atten_vector(0, 63, 17, 63))
      report_error($sformatf("ATTEN0 = 0 written: gain_atten 0x%06h when pready came", gain_atten));
    write_register(ADDR_ATTEN0, 32'd63);
    write_register(ADDR_ATTEN0 + 12'h8, 32'd63);
    note($sformatf("strobes per band after the ATTEN writes: %0d %0d %0d %0d",
                   strobe_count[0], strobe_count[1], strobe_count[2], strobe_count[3]));

    // STATUS: updates with no lane window skip every band, and a period of 1 overruns
    write_register(ADDR_CAPTURE_TIMEOUT, 32'd64);
    write_register(ADDR_UPDATE_PERIOD, 32'd1);
    wait_core_cycles(400);
    read_register(ADDR_UPDATE_COUNT, count_before);
    read_register(ADDR_UPDATE_INTERVAL, value);
    if (value < 64 || value > 100)
      report_error($sformatf("period 1, timeout 64: UPDATE_INTERVAL %0d, expected 64 to 100", value));
    check_register(ADDR_STATUS, 32'h10F, "every band skipped, overrun");
    write_register(ADDR_UPDATE_PERIOD, 32'd0);
    wait_core_cycles(400);
    read_register(ADDR_UPDATE_COUNT, count_after);
    if (count_after < count_before + 3)
      report_error($sformatf("UPDATE_PERIOD 0: UPDATE_COUNT went from %0d to %0d in 400 cycles", count_before, count_after));
    write_register(ADDR_UPDATE_PERIOD, 32'hFFFF);
    wait_core_cycles(200);
    read_register(ADDR_UPDATE_COUNT, count_before);
    check_register(ADDR_BAND_STATE, 32'h0, "skipped bands stay unprimed");
    write_register(ADDR_STATUS, 32'h0);
    check_register(ADDR_STATUS, 32'h10F, "STATUS written 0");
    write_register(ADDR_STATUS, 32'h1);
    check_register(ADDR_STATUS, 32'h10E, "STATUS bit 0 written 1");
    write_register(ADDR_STATUS, 32'hF0);
    check_register(ADDR_STATUS, 32'h10E, "STATUS align bits written 1");
    write_register(ADDR_STATUS, 32'h100);
    check_register(ADDR_STATUS, 32'h00E, "STATUS overrun written 1");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    check_register(ADDR_STATUS, 32'h0, "STATUS written all ones");
    check_register(ADDR_UPDATE_COUNT, count_before, "no update start with UPDATE_PERIOD 0xFFFF");
  endtask

  // APB TEST
  int race_update = -1;
  bit race_done = 1'b0;
  bit burst_done = 1'b0;

  task automatic apb_before_case();
    apb_register_checks();
    note("rst_n pulse after the register checks");
    pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
    wait_core_ready();
    check_reset_values("after rst_n");
    if (update_total >= 2 && !reset_before(1) && !reset_inside(0) && !withheld_bands(0)[1] &&
        !withheld_bands(1)[1])
      race_update = 1;
    else
      report_error("apb case: update 1 must follow update 0 without reset and evaluate band 1 in both");
  endtask

  task automatic apb_after_case();
    if (!race_done)
      report_error("window reads during the write-back of band 1 never ran");
    note($sformatf("%0d of %0d transfers started back to back", apb_back_to_back, apb_transfers));
  endtask

  task automatic apb_case_hook(output bit acted);
    acted = 1'b0;
    if (!burst_done && current_update >= 0 && start_checked[current_update]) begin
      burst_done = 1'b1;
      acted = 1'b1;
      back_to_back_reads();
    end else if (!race_done && race_update >= 0 && current_update == race_update &&
                 eval_seen[race_update][0]) begin
      race_done = 1'b1;
      acted = 1'b1;
      write_back_race(race_update, 1);
    end
  endtask

  // Registers that stay constant during the case, read without idle cycles.
  task automatic back_to_back_reads();
    logic [11:0] addresses [7];
    logic [31:0] values [7];
    addresses = '{ADDR_ID, ADDR_UPDATE_PERIOD, ADDR_CAPTURE_TIMEOUT, ADDR_AVG_SHIFT, ADDR_MARGIN,
                  ADDR_ALARM_RATIO, ADDR_RELEASE_COUNT};
    values[0] = id_reset();
    values[1] = setup_value(SETUP_UPDATE_PERIOD) & 32'hFFFF;
    values[2] = setup_value(SETUP_CAPTURE_TIMEOUT) & 32'hFFFF;
    values[3] = setup_value(SETUP_AVG_SHIFT) & 32'h7;
    values[4] = setup_value(SETUP_MARGIN) & 32'hFFFF;
    values[5] = setup_value(SETUP_ALARM_RATIO) & 32'hFF;
    values[6] = setup_value(SETUP_RELEASE_COUNT) & 32'hFF;
    for (int step = 0; step < 14; step++)
      check_register(addresses[step % 7], values[step % 7], "back-to-back reads");
  endtask

  // Band b's words are read over and over while its correlation and spectrum
  // write-back run. Each read returns the old word (previous update) or the
  // new one, and never the old one after the new one.
  task automatic write_back_race(int update, int band);
    int          words [4];
    bit          seen_new [4];
    int          old_reads [4];
    int          new_reads [4];
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          error;
    int          reads;
    words = '{2 * LAGS - 2, 64 + 2 * LAGS - 2, 128 + BINS - 1, 128 + 2 * BINS - 1};
    foreach (words[index]) begin
      seen_new[index] = 1'b0;
      old_reads[index] = 0;
      new_reads[index] = 0;
    end
    reads = 0;
    note($sformatf("update %0d: reading band %0d's last lag and bin while the engine writes them", update, band));
    while (reads < 600 && !(eval_seen[update][band] && $realtime > eval_end_time[update][band] + 50 * core_period)) begin
      foreach (words[index]) begin
        apb_read(window_address(band, words[index]), value, error);
        reads++;
        old_value = expected_word(update - 1, band, EXPECT_HISTORY_AVG + words[index]);
        new_value = expected_word(update, band, EXPECT_HISTORY_AVG + words[index]);
        if (error)
          report_error("window read during write-back completed with pslverr");
        else if (value === new_value) begin
          seen_new[index] = 1'b1;
          new_reads[index]++;
        end else if (value === old_value && !seen_new[index])
          old_reads[index]++;
        else
          report_error($sformatf("update %0d band %0d: %s word %0d read 0x%08h during write-back, old 0x%08h, new 0x%08h%s",
                                 update, band, window_name(words[index]), 64 * band + words[index] % 64, value,
                                 old_value, new_value, pick(value === old_value, " (old after new)", "")));
      end
      if ($realtime - last_poll_end > POLL_EVERY * core_period)
        poll_update_count();
    end
    foreach (words[index]) begin
      note($sformatf("  %s word %0d: %0d reads old, %0d new%s", window_name(words[index]),
                     64 * band + words[index] % 64, old_reads[index], new_reads[index],
                     pick(expected_word(update - 1, band, EXPECT_HISTORY_AVG + words[index]) ===
                     expected_word(update, band, EXPECT_HISTORY_AVG + words[index]), " (old equals new)", "")));
      if (!seen_new[index])
        report_error($sformatf("%s word %0d never showed its new value", window_name(words[index]),
                               64 * band + words[index] % 64));
    end
  endtask
