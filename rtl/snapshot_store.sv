// Snapshot store: capture writers and the four snapshot memories with their read paths.
module snapshot_store
  import fc_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [3:0]          pair_valid,
  input  logic [4*PAIR_W-1:0] pair,
  output logic [3:0]          pop,
  input  logic                capture_start,        // update start: arm every band
  input  logic                capture_timeout_hit,  // elapsed reached CAPTURE_TIMEOUT
  output logic [3:0]          captured,             // level until the next start
  output logic [3:0]          skipped,              // level until the next start
  output logic [3:0]          skip_event,           // pulse when a band becomes skipped
  output logic [3:0]          align_event,          // pulse for a pair with unequal frame bits
  input  logic [1:0]          corr_band,
  input  logic                x_read,
  input  logic [7:0]          x_index,              // word x_index
  input  logic                y_read,
  input  logic [7:0]          y_index,              // word 256 + y_index
  output logic [31:0]         x_word,               // two cycles after x_read
  output logic [31:0]         y_word,               // two cycles after y_read
  input  logic [1:0]          fft_band,
  input  logic                fft_read,
  input  logic [7:0]          fft_index,            // word 256 + fft_index
  output logic [31:0]         fft_word              // two cycles after fft_read
);
endmodule
