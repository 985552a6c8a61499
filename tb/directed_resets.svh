  // RESET SWEEPS
  localparam int          SWEEP_CYCLES = 13;    // pclk cycles covered, a transfer and two more
  localparam logic [31:0] SWEEP_VALUE = 32'h0000_0ABC;
  localparam logic [31:0] APB_CUT_OLD = 32'h0000_5A5A;
  localparam logic [31:0] APB_CUT_NEW = 32'h0000_A5A5;
  localparam logic [11:0] ADDR_HISTORY_WORD0 = 12'h400;

  realtime reset_fall_time = 0.0;

  // Starts a transfer in a fresh pclk cycle and asserts a reset in cycle
  // `offset` of it, at a random point within that cycle.
  task automatic transfer_cut_by_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                       input int offset, input bit core, input bit apb,
                                       output logic [31:0] value, output bit error, output bit aborted);
    @(posedge pclk);
    #1;
    apb_idle_since = $realtime;
    fork
      apb_transfer(write, address, data, value, error, aborted);
      begin
        #(offset * PCLK_PERIOD + real'(random_range(1, 37)));
        if (core)
          rst_n = 1'b0;
        if (apb)
          presetn = 1'b0;
        reset_fall_time = $realtime;
      end
    join
    if ($realtime < reset_fall_time + RESET_MINIMUM)
      #(reset_fall_time + RESET_MINIMUM - $realtime);
  endtask

  // rst_n in each pclk cycle of a read or write of CAPTURE_TIMEOUT. A read
  // completes with pslverr or the value from before the reset, and a cut
  // write never lands after the reset.
  task automatic core_reset_transfer_sweep(bit write);
    logic [31:0] value;
    logic [31:0] first_value;
    bit          error;
    bit          first_error;
    bit          aborted;
    int          refused;
    string       kind;
    refused = 0;
    kind = pick(write, "write", "read");
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      if (!write)
        write_register(ADDR_CAPTURE_TIMEOUT, SWEEP_VALUE);
      transfer_cut_by_reset(write, ADDR_CAPTURE_TIMEOUT, SWEEP_VALUE, offset, 1'b1, 1'b0, value, error, aborted);
      release_resets(1'b1, 1'b0);
      apb_read(ADDR_CAPTURE_TIMEOUT, first_value, first_error);
      if (aborted)
        report_error($sformatf("rst_n in cycle %0d of a %s: the transfer never completed", offset, kind));
      if (error)
        refused++;
      if (!write && !error && value !== SWEEP_VALUE)
        report_error($sformatf("rst_n in cycle %0d of a read: completed normally with 0x%08h, expected 0x%08h from before the reset",
                               offset, value, SWEEP_VALUE));
      if (offset == 0 && !error)
        report_error($sformatf("rst_n in the setup cycle of a %s: completed without pslverr", kind));
      if (!first_error && first_value !== 32'(CAPTURE_TIMEOUT_RESET))
        report_error($sformatf("rst_n in cycle %0d of a %s: first read after the reset gives 0x%08h, expected the reset value",
                               offset, kind, first_value));
      wait_core_ready();
      check_register(ADDR_CAPTURE_TIMEOUT, 32'(CAPTURE_TIMEOUT_RESET), $sformatf("rst_n in cycle %0d of a %s", offset, kind));
    end
    note($sformatf("rst_n sweep over a %s: %0d of %0d transfers refused with pslverr", kind, refused, SWEEP_CYCLES));
  endtask

  // presetn in each pclk cycle of a write or read of CAPTURE_TIMEOUT. The
  // first transfer after the release is carried out normally, a cut write
  // lands whole or not at all, and no stale response reaches the next read.
  task automatic apb_reset_transfer_sweep(bit write);
    logic [31:0] value;
    logic [31:0] first_value;
    logic [31:0] second_value;
    bit          error;
    bit          aborted;
    int          landed;
    string       kind;
    landed = 0;
    kind = pick(write, "write", "read");
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      write_register(ADDR_CAPTURE_TIMEOUT, APB_CUT_OLD);
      transfer_cut_by_reset(write, ADDR_CAPTURE_TIMEOUT, APB_CUT_NEW, offset, 1'b0, 1'b1, value, error, aborted);
      release_resets(1'b0, 1'b1);
      if (!aborted && error)
        report_error($sformatf("presetn in cycle %0d of a %s: completed with pslverr", offset, kind));
      if (write) begin
        apb_read(ADDR_CAPTURE_TIMEOUT, first_value, error);
        if (error)
          report_error($sformatf("presetn in cycle %0d of a write: the first read after it completed with pslverr", offset));
        else if (first_value !== APB_CUT_OLD && first_value !== APB_CUT_NEW)
          report_error($sformatf("presetn in cycle %0d of a write: CAPTURE_TIMEOUT 0x%08h, neither old 0x%08h nor new 0x%08h",
                                 offset, first_value, APB_CUT_OLD, APB_CUT_NEW));
        else if (!aborted && first_value !== APB_CUT_NEW)
          report_error($sformatf("presetn after a completed write (cycle %0d): the write did not land", offset));
        if (first_value === APB_CUT_NEW)
          landed++;
        check_register(ADDR_ID, id_reset(), $sformatf("presetn in cycle %0d of a write, next read", offset));
        check_register(ADDR_CAPTURE_TIMEOUT, first_value, $sformatf("presetn in cycle %0d of a write, read again", offset));
      end else begin
        if (!aborted && !error && value !== APB_CUT_OLD)
          report_error($sformatf("presetn after a completed read (cycle %0d): read 0x%08h", offset, value));
        apb_read(ADDR_ID, first_value, error);
        if (error || first_value !== id_reset())
          report_error($sformatf("presetn in cycle %0d of a read: the first read after it gives 0x%08h%s, expected ID",
                                 offset, first_value, pick(error, " with pslverr", "")));
        check_register(ADDR_CAPTURE_TIMEOUT, APB_CUT_OLD, $sformatf("presetn in cycle %0d of a read", offset));
      end
    end
    if (write)
      note($sformatf("presetn sweep over a write: the write landed in %0d of %0d cycles", landed, SWEEP_CYCLES));
    else
      note($sformatf("presetn sweep over a read: %0d cycles", SWEEP_CYCLES));
  endtask

  // Transfers that start while the core is held in reset are refused and have no effect.
  task automatic apb_during_core_reset();
    logic [31:0] value;
    bit          error;
    note("transfers during a long rst_n");
    rst_n = 1'b0;
    wait_pclk_cycles(5);
    expect_pslverr(1'b0, ADDR_ID, '0, "core in reset");
    expect_pslverr(1'b1, ADDR_MARGIN, 32'h0000_1234, "core in reset");
    expect_pslverr(1'b1, ADDR_ATTEN0 + 12'h4, 32'd5, "core in reset");
    expect_pslverr(1'b0, ADDR_MARGIN, '0, "core in reset");
    expect_pslverr(1'b0, ADDR_HISTORY_WORD0, '0, "core in reset");
    #(real'(random_range(0, 100)));
    release_resets(1'b1, 1'b0);
    first_access_after_reset(1'b1);
    wait_core_ready();
    check_register(ADDR_MARGIN, 32'(MARGIN_RESET), "write during rst_n");
    check_register(ADDR_ATTEN0 + 12'h4, 32'(ATTEN_RESET), "write during rst_n");
    if (gain_atten !== 24'hFF_FFFF)
      report_error($sformatf("gain_atten 0x%06h after ATTEN1 was written during rst_n", gain_atten));
  endtask

  // A read of MARGIN cut by rst_n at a random cycle, as the reset inside an update.
  task automatic core_reset_during_read();
    logic [31:0] value;
    logic [31:0] first_value;
    bit          error;
    bit          aborted;
    int          offset;
    offset = random_range(0, 10);
    transfer_cut_by_reset(1'b0, ADDR_MARGIN, '0, offset, 1'b1, 1'b0, value, error, aborted);
    if (!error && value !== (setup_value(SETUP_MARGIN) & 32'hFFFF))
      report_error($sformatf("rst_n in cycle %0d of a read of MARGIN: 0x%08h without pslverr", offset, value));
    release_resets(1'b1, 1'b0);
    first_access_after_reset(1'b1);
  endtask

  // rst_n asserted at steps of half a core cycle after a lane's rising edge,
  // which covers every core cycle of a pair's way from the lane into the core.
  // The last step asserts presetn with it.
  task automatic lane_transfer_reset_sweep();
    bit both;
    for (int step = 0; step < 10; step++) begin
      both = step == 9;
      @(posedge lane_clk[step % BANDS]);
      #(step * core_period / 2.0);
      rst_n = 1'b0;
      if (both)
        presetn = 1'b0;
      #(RESET_MINIMUM);
      release_resets(1'b1, both);
      first_access_after_reset(1'b1);
      #(real'(random_range(100, 700)));
    end
  endtask

  // APB RESET TEST
  task automatic apb_reset_before_case();
    logic [31:0] count;
    apb_during_core_reset();
    apb_reset_transfer_sweep(1'b1);
    apb_reset_transfer_sweep(1'b0);
    read_register(ADDR_UPDATE_COUNT, count);
    if (count != 0)
      report_error("apb_reset: an update started during the presetn sweeps, the sweeps took too long");
  endtask

  task automatic apb_reset_after_case();
    if (!case_has_reset())
      report_error("apb_reset case has no core reset between updates");
  endtask

  function automatic bit case_has_reset();
    for (int update = 1; update < update_total; update++)
      if (reset_before(update) || reset_inside(update))
        return 1'b1;
    return 1'b0;
  endfunction

  // RESETS TEST
  // presetn alone is pulsed once during a transfer in an update without core reset.
  int      presetn_update = -1;
  bit      presetn_done = 1'b0;
  realtime presetn_time = 0.0;

  task automatic resets_before_case();
    for (int update = 1; update < update_total && presetn_update < 0; update++)
      if (!reset_inside(update) && !reset_before(update))
        presetn_update = update;
    if (presetn_update < 0)
      report_error("resets case has no update without a reset for the presetn pulse");
    if (!case_has_reset())
      report_error("resets case has no core reset");
  endtask

  task automatic resets_after_case();
    if (presetn_update >= 0 && !presetn_done)
      report_error("the presetn pulse never ran");
  endtask

  task automatic resets_case_hook(output bit acted);
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          offset;
    acted = 1'b0;
    if (presetn_done || current_update != presetn_update || presetn_update < 0)
      return;
    if (presetn_time == 0.0)
      presetn_time = start_seen[presetn_update] + random_range(300, 8000) * core_period;
    if ($realtime < presetn_time)
      return;
    presetn_done = 1'b1;
    acted = 1'b1;
    offset = random_range(0, 8);
    note($sformatf("update %0d: presetn alone in cycle %0d of a read, %0.0f cycles after the start",
                   presetn_update, offset, cycles_of($realtime - start_seen[presetn_update])));
    transfer_cut_by_reset(1'b0, ADDR_ALARM_RATIO, '0, offset, 1'b0, 1'b1, value, error, aborted);
    if (!aborted && (error || value !== (setup_value(SETUP_ALARM_RATIO) & 32'hFF)))
      report_error($sformatf("read of ALARM_RATIO completed before presetn: 0x%08h, pslverr %b", value, error));
    release_resets(1'b0, 1'b1);
    first_access_after_reset(1'b0);
  endtask
