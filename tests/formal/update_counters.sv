// Properties of UPDATE_COUNT and UPDATE_INTERVAL, bound into the update sequencer.
module update_counters #(
  parameter int ELAPSED_W = 17
) (
  input logic        clk_core,
  input logic        rst_n,
  input logic        update_start,
  input logic        capture_timeout_hit,
  input logic [3:0]  captured,
  input logic [3:0]  skipped,
  input logic        capturing,
  input logic [3:0]  corr_pending,
  input logic        corr_start,
  input logic        corr_busy,
  input logic        corr_done,
  input logic [3:0]  fft_pending,
  input logic        fft_start,
  input logic        fft_busy,
  input logic        fft_done,
  input logic        busy,
  input logic [ELAPSED_W-1:0] elapsed,
  input logic [31:0] update_count,
  input logic [19:0] update_interval
);

  localparam logic [19:0] INTERVAL_MAX = 20'hF_FFFF;
  localparam int CORRELATION_LIMIT = 6000;      // core cycles of one band's correlation
  localparam int FFT_LIMIT = 2000;              // core cycles of one band's FFT
  localparam logic [19:0] BUSY_LIMIT = 20'd98304;

  // HISTORY
  logic        seen = 1'b0;
  logic        reset_before;
  logic        start_before;
  logic        timeout_before;
  logic [31:0] count_before;
  logic [19:0] interval_before;
  logic [19:0] cycles_before;

  // Cycles since the last start or reset, saturating like the register.
  logic [19:0] cycles;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      cycles <= '0;
    else if (update_start)
      cycles <= '0;
    else if (cycles != INTERVAL_MAX)
      cycles <= cycles + 20'd1;

  always_ff @(posedge clk_core) begin
    seen <= 1'b1;
    reset_before <= !rst_n;
    start_before <= update_start;
    timeout_before <= capture_timeout_hit;
    count_before <= update_count;
    interval_before <= update_interval;
    cycles_before <= cycles;
  end

`ifdef COUNT
  // UPDATE_COUNT
  // No reset is assumed, so the count starts anywhere and the wrap is two steps away.
  always_comb begin
    if (!rst_n || (seen && reset_before))
      assert (update_count == '0);
    else if (seen && start_before && count_before == 32'hFFFF_FFFF)
      assert (update_count == '0);
    else if (seen && start_before)
      assert (update_count == count_before + 32'd1);
    else if (seen)
      assert (update_count == count_before);
  end

  always_comb
    cover (seen && rst_n && !reset_before && start_before && count_before == 32'hFFFF_FFFF);
`endif

`ifdef INTERVAL
  // ENGINE
  // The capture writers skip every open band in the cycle after a timeout. The
  // correlator and the FFT signal done only while busy and finish a band within
  // their limits, which lie well above the longest bands at MAC_COUNT 2 (3,661
  // and 1,140 cycles).
  logic [12:0] correlation_age;
  logic [10:0] fft_age;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      correlation_age <= '0;
      fft_age <= '0;
    end else begin
      correlation_age <= corr_start ? 13'd1 : corr_busy ? correlation_age + 13'd1 : '0;
      fft_age <= fft_start ? 11'd1 : fft_busy ? fft_age + 11'd1 : '0;
    end

  always_comb begin
    if (!seen)
      assume (!rst_n);
    if (seen && timeout_before)
      assume (&(captured | skipped));
    if (corr_done)
      assume (corr_busy);
    if (fft_done)
      assume (fft_busy);
    if (corr_busy && !corr_start && correlation_age >= 13'(CORRELATION_LIMIT))
      assume (corr_done);
    if (fft_busy && !fft_start && fft_age >= 11'(FFT_LIMIT))
      assume (fft_done);
  end

  // UPDATE_INTERVAL
  always_comb begin
    if (!rst_n || (seen && reset_before))
      assert (update_interval == '0);
    else if (seen && start_before)
      assert (update_interval == (cycles_before >= INTERVAL_MAX - 20'd1 ? INTERVAL_MAX : cycles_before + 20'd1));
    else if (seen)
      assert (update_interval == interval_before);
  end

  // The engine is idle within 2^16 + 2^15 cycles of a start, so elapsed never wraps.
  always_comb
    assert (!(busy && cycles >= BUSY_LIMIT));

  always_comb begin
    cover (seen && rst_n && !reset_before && start_before && update_count == 32'd2 && update_interval >= 20'd3);
    cover (seen && rst_n && timeout_before && capturing && captured != 4'b0 && skipped != 4'b0);
    cover (seen && rst_n && fft_done && !fft_start && fft_age >= 11'd2);
  end

  // INDUCTION HELPERS
  // An upper bound on the busy cycles left, with one cycle of wait per job, falls
  // by at least one in every busy cycle after the capture.
  localparam logic [17:0] BAND_WORK = 18'(CORRELATION_LIMIT + FFT_LIMIT + 4);
  localparam logic [17:0] FFT_WORK = 18'(FFT_LIMIT + 2);
  localparam logic [17:0] CAPTURE_END = 18'd65537;
  localparam logic [17:0] ENGINE_END = CAPTURE_END + 4 * BAND_WORK;

  logic [17:0] remaining;

  always_comb begin
    remaining = '0;
    for (int band = 0; band < 4; band++) begin
      if (corr_pending[band])
        remaining += BAND_WORK;
      if (fft_pending[band])
        remaining += FFT_WORK;
    end
    if (corr_busy)
      remaining += 18'(CORRELATION_LIMIT + FFT_LIMIT + 3) - (corr_start ? 18'd0 : 18'(correlation_age));
    if (fft_busy)
      remaining += 18'(FFT_LIMIT + 1) - (fft_start ? 18'd0 : 18'(fft_age));
  end

  always_comb begin
    assert (20'(elapsed) == cycles);
    assert (18'(cycles) <= ENGINE_END && cycles[19:18] == '0);
    assert (!corr_start || corr_busy);
    assert (!fft_start || fft_busy);
    assert (!corr_busy || corr_start || correlation_age <= 13'(CORRELATION_LIMIT));
    assert (!fft_busy || fft_start || fft_age <= 11'(FFT_LIMIT));
    if (capturing) begin
      assert (!corr_busy && !fft_busy && corr_pending == '0 && fft_pending == '0);
      assert (18'(cycles) < CAPTURE_END);
      assert (18'(cycles) < CAPTURE_END - 18'd1 || (seen && timeout_before));
    end else if (busy)
      assert (18'(cycles) + remaining <= ENGINE_END);
  end
`endif

endmodule

bind update_sequencer update_counters #(.ELAPSED_W(ELAPSED_W)) counters (.*);
