// Ringing detector: segment FFTs of the output tap, bin sums, alarm and spectrum write-back.
module ringing_detector
  import fc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,          // pulse: analyse band
  input  logic [1:0]  band,           // held from start to done
  input  logic        primed,         // of band, held from start to done
  input  logic [2:0]  avg_shift,
  input  logic [7:0]  alarm_ratio,
  output logic        done,           // pulse: spectrum write-back complete
  output logic        read,
  output logic [7:0]  read_index,     // output-tap sample, word 256 + read_index
  input  logic [31:0] read_word,      // two cycles after read
  output logic        spec_read,
  output logic        spec_write,
  output logic [7:0]  spec_addr,
  output logic [31:0] spec_wdata,
  input  logic [31:0] spec_rdata,     // one cycle after spec_read
  output logic        alarm           // alarm register, cycle 4 after the FFT output register
);
endmodule
