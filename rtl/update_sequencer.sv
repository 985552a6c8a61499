// Update sequencer: update period, capture timeout and the band schedule.
module update_sequencer (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [15:0] update_period,
  input  logic [15:0] capture_timeout,
  output logic        update_start,
  output logic        capture_timeout_hit,
  input  logic [3:0]  captured,
  input  logic [3:0]  skipped,
  output logic        corr_start,
  output logic [1:0]  corr_band,
  input  logic        corr_done,
  output logic        fft_start,
  output logic [1:0]  fft_band,
  input  logic        fft_done,
  output logic        overrun,          // pulse when a due start is held
  output logic [31:0] update_count,
  output logic [19:0] update_interval
);

  // An update lasts at most CAPTURE_TIMEOUT (below 2^16) plus the engine time
  // (below 2^15 at every MAC_COUNT), so 17 bits of elapsed never wrap and
  // UPDATE_INTERVAL never reaches its saturation value.
  localparam int ELAPSED_W = 17;

  logic [ELAPSED_W-1:0] elapsed;
  logic [ELAPSED_W-1:0] elapsed_next;
  logic                 due;
  logic                 busy;
  logic                 overrun_held;

  logic       capturing;
  logic       capture_end;
  logic [3:0] corr_pending;     // captured bands not yet correlated
  logic       corr_busy;
  logic       corr_free;
  logic [1:0] corr_next;
  logic [3:0] fft_pending;      // correlated bands waiting for the FFT
  logic [3:0] fft_ready;
  logic       fft_busy;
  logic       fft_free;
  logic [1:0] fft_next;

  // UPDATE START
  assign elapsed_next = elapsed + 1'b1;
  assign due = {1'b0, elapsed_next} >= (ELAPSED_W + 1)'(update_period);
  assign busy = capturing | corr_busy | fft_busy | (|corr_pending) | (|fft_pending);
  assign update_start = due & ~busy;
  assign overrun = due & busy & ~overrun_held;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= '0;
      overrun_held <= 1'b0;
      update_count <= '0;
      update_interval <= '0;
    end else if (update_start) begin
      elapsed <= '0;
      overrun_held <= 1'b0;
      update_count <= update_count + 1'b1;
      update_interval <= 20'(elapsed_next);
    end else begin
      elapsed <= elapsed_next;
      if (overrun)
        overrun_held <= 1'b1;
    end
  end

  // CAPTURE PHASE
  assign capture_end = capturing & (&(captured | skipped));
  assign capture_timeout_hit = capturing & ~capture_end & (elapsed >= ELAPSED_W'(capture_timeout));

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      capturing <= 1'b0;
    else if (update_start)
      capturing <= 1'b1;
    else if (capture_end)
      capturing <= 1'b0;
  end

  // BAND SCHEDULE
  // The correlator takes the captured bands in order. The FFT follows one band
  // behind and takes the oldest correlated band whenever it is free, so both
  // never point at the same band.
  function automatic logic [1:0] lowest(input logic [2:0] lower_bands);
    lowest = lower_bands[0] ? 2'd0 : lower_bands[1] ? 2'd1 : lower_bands[2] ? 2'd2 : 2'd3;
  endfunction

  assign corr_free = ~corr_busy | corr_done;
  assign corr_next = lowest(corr_pending[2:0]);
  assign fft_ready = fft_pending | ({3'b0, corr_done} << corr_band);
  assign fft_free = ~fft_busy | fft_done;
  assign fft_next = lowest(fft_ready[2:0]);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      corr_pending <= '0;
      corr_busy <= 1'b0;
      corr_start <= 1'b0;
      corr_band <= '0;
    end else if (capture_end) begin
      corr_pending <= captured;
    end else if (corr_free & (|corr_pending)) begin
      corr_pending[corr_next] <= 1'b0;
      corr_busy <= 1'b1;
      corr_start <= 1'b1;
      corr_band <= corr_next;
    end else begin
      corr_start <= 1'b0;
      if (corr_done)
        corr_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fft_pending <= '0;
      fft_busy <= 1'b0;
      fft_start <= 1'b0;
      fft_band <= '0;
    end else if (fft_free & (|fft_ready)) begin
      fft_pending <= fft_ready & ~(4'b1 << fft_next);
      fft_busy <= 1'b1;
      fft_start <= 1'b1;
      fft_band <= fft_next;
    end else begin
      fft_pending <= fft_ready;
      fft_start <= 1'b0;
      if (fft_done)
        fft_busy <= 1'b0;
    end
  end

  // ASSERTIONS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk_core) disable iff (!rst_n) !(corr_busy && fft_busy && (corr_band == fft_band)))
    else $error("correlator and FFT both on band %0d", corr_band);
  // verilator lint_on SYNCASYNCNET

endmodule
