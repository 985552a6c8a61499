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
endmodule
