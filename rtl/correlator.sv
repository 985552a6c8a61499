// Correlator: MAC array over the snapshot taps, averaging and history write-back.
module correlator
  import fc_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,            // pulse: correlate band
  input  logic [1:0]          band,             // held from start to done
  input  logic                primed,           // of band, held from start to done
  input  logic [2:0]          avg_shift,
  output logic                done,             // pulse: write-back complete, energy, px, py valid
  output logic                x_read,
  output logic [7:0]          x_index,
  output logic                y_read,
  output logic [7:0]          y_index,
  input  logic [31:0]         x_word,           // two cycles after x_read
  input  logic [31:0]         y_word,           // two cycles after y_read
  output logic                hist_read,        // history average, port 0
  output logic                hist_write,       // both history memories, port 0
  output logic [7:0]          hist_addr,
  output logic [31:0]         hist_avg_wdata,
  output logic [31:0]         hist_last_wdata,
  input  logic [31:0]         hist_avg_rdata,   // one cycle after hist_read
  output logic [ENERGY_W-1:0] energy,           // held from done to the next start
  output logic [POWER_W-1:0]  px,
  output logic [POWER_W-1:0]  py
);
endmodule
