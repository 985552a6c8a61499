// Lane receiver: DDR capture at the pins and a dual-clock FIFO into the core.
module lane_receiver
  import fc_pkg::*;
(
  input  logic              lane_clk,
  input  logic              rst_n,        // pin, synchronized here into the lane domain
  input  logic              test_mode,
  input  logic [23:0]       lane_data,
  input  logic              lane_frame,
  input  logic              clk_core,
  input  logic              core_rst_n,
  input  logic              pop,          // core: take the head pair
  output logic              pair_valid,   // core: FIFO not empty
  output logic [PAIR_W-1:0] pair          // core: {frame_in, i_in, q_in, frame_out, i_out, q_out}
);

  // LANE RESET
  logic lane_rst_n;

  reset_sync u_lane_reset (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n)
  );

  // PIN CAPTURE
  logic        frame_rise;    // input tap
  logic [23:0] data_rise;
  logic        frame_fall;    // output tap
  logic [23:0] data_fall;

  always_ff @(posedge lane_clk) begin
    frame_rise <= lane_frame;
    data_rise <= lane_data;
  end

  always_ff @(negedge lane_clk) begin
    frame_fall <= lane_frame;
    data_fall <= lane_data;
  end

  // WRITE ENABLE
  logic accepting;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n)
      accepting <= 1'b0;
    else
      accepting <= 1'b1;
  end

  // PAIR FIFO
  // The FIFO's storage flops are the retiming stage: on rising edge n + 1 they
  // take the falling-edge word of sample n beside its rising-edge word.
  async_fifo #(
    .WIDTH  (PAIR_W),
    .ADDR_W (3)
  ) u_pair_fifo (
    .write_clk   (lane_clk),
    .write_rst_n (lane_rst_n),
    .write       (accepting),
    .write_data  ({frame_rise, data_rise, frame_fall, data_fall}),
    .read_clk    (clk_core),
    .read_rst_n  (core_rst_n),
    .read        (pop),
    .read_valid  (pair_valid),
    .read_data   (pair)
  );

endmodule
