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
  input  logic [31:0] read_word,      // in cycle c + 3 for a read in cycle c
  output logic        spec_read,
  output logic        spec_write,
  output logic [7:0]  spec_addr,
  output logic [31:0] spec_wdata,
  input  logic [31:0] spec_rdata,     // in cycle c + 2 for a read in cycle c
  output logic        alarm           // alarm register, cycle 3 or 4 after the FFT output register
);

  // FFT
  logic                    out_sample;
  logic                    out_pair;
  logic                    out_first;
  logic                    out_last;
  logic [3:0]              out_bin;
  logic signed [FFT_W-1:0] out_real0;
  logic signed [FFT_W-1:0] out_imag0;
  logic signed [FFT_W-1:0] out_real1;
  logic signed [FFT_W-1:0] out_imag1;

  fft32 u_fft32 (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .read       (read),
    .read_index (read_index),
    .read_word  (read_word),
    .out_sample (out_sample),
    .out_pair   (out_pair),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_bin    (out_bin),
    .out_real0  (out_real0),
    .out_imag0  (out_imag0),
    .out_real1  (out_real1),
    .out_imag1  (out_imag1)
  );

  // BIN SUMS, ALARM AND WRITE-BACK
  power_spectrum u_power_spectrum (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .start       (start),
    .band        (band),
    .primed      (primed),
    .avg_shift   (avg_shift),
    .alarm_ratio (alarm_ratio),
    .out_sample  (out_sample),
    .out_pair    (out_pair),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_bin     (out_bin),
    .out_real0   (out_real0),
    .out_imag0   (out_imag0),
    .out_real1   (out_real1),
    .out_imag1   (out_imag1),
    .done        (done),
    .spec_read   (spec_read),
    .spec_write  (spec_write),
    .spec_addr   (spec_addr),
    .spec_wdata  (spec_wdata),
    .spec_rdata  (spec_rdata),
    .alarm       (alarm)
  );

endmodule
