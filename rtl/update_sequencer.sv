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
endmodule
