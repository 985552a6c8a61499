// Complex MAC: accumulates x times the conjugate of y over one pass.
module complex_mac
  import fc_pkg::*;
(
  input  logic                  clk,
  input  logic                  clear,        // with the sums register of the first read of a pass
  input  logic                  accumulate,   // with the sums register of a product that counts
  input  logic [2*SAMPLE_W-1:0] x,            // {I, Q}
  input  logic [2*SAMPLE_W-1:0] y,            // {I, Q}
  output logic [31:0]           re,
  output logic [31:0]           im
);

  localparam int PRODUCT_W = 2 * SAMPLE_W;
  localparam int SUM_W = PRODUCT_W + 1;

  logic signed [SAMPLE_W-1:0]  x_i;
  logic signed [SAMPLE_W-1:0]  x_q;
  logic signed [SAMPLE_W-1:0]  y_i;
  logic signed [SAMPLE_W-1:0]  y_q;
  logic signed [PRODUCT_W-1:0] ii;
  logic signed [PRODUCT_W-1:0] qq;
  logic signed [PRODUCT_W-1:0] qi;
  logic signed [PRODUCT_W-1:0] iq;
  logic signed [SUM_W-1:0]     sum_re;
  logic signed [SUM_W-1:0]     sum_im;
  logic signed [ACC_W-1:0]     acc_re;
  logic signed [ACC_W-1:0]     acc_im;

  assign x_i = x[2*SAMPLE_W-1:SAMPLE_W];
  assign x_q = x[SAMPLE_W-1:0];
  assign y_i = y[2*SAMPLE_W-1:SAMPLE_W];
  assign y_q = y[SAMPLE_W-1:0];

  // PRODUCTS
  always_ff @(posedge clk) begin
    ii <= x_i * y_i;
    qq <= x_q * y_q;
    qi <= x_q * y_i;
    iq <= x_i * y_q;
  end

  // SUMS
  always_ff @(posedge clk) begin
    sum_re <= SUM_W'(ii) + SUM_W'(qq);
    sum_im <= SUM_W'(qi) - SUM_W'(iq);
  end

  // ACCUMULATORS
  always_ff @(posedge clk) begin
    if (clear) begin
      acc_re <= '0;
      acc_im <= '0;
    end else if (accumulate) begin
      acc_re <= acc_re + ACC_W'(sum_re);
      acc_im <= acc_im + ACC_W'(sum_im);
    end
  end

  // R is exact in the low 32 bits.
  assign re = acc_re[31:0];
  assign im = acc_im[31:0];

endmodule
