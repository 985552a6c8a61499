// Self-checking top-level testbench of the feedback controller.
module feedback_controller_tb;
  import fc_pkg::*;

  // DUT PORTS
  logic                   clk_core = 1'b0;
  logic                   rst_n = 1'b0;
  logic [3:0]             lane_clk = '0;
  logic [95:0]            lane_data = '0;
  logic [3:0]             lane_frame = '0;
  logic                   pclk = 1'b0;
  logic                   presetn = 1'b0;
  logic                   psel = 1'b0;
  logic                   penable = 1'b0;
  logic                   pwrite = 1'b0;
  logic [11:0]            paddr = '0;
  logic [31:0]            pwdata = '0;
  logic [31:0]            prdata;
  logic                   pready;
  logic                   pslverr;
  logic [23:0]            gain_atten;
  logic [3:0]             gain_strobe;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  feedback_controller dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .lane_clk    (lane_clk),
    .lane_data   (lane_data),
    .lane_frame  (lane_frame),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .gain_atten  (gain_atten),
    .gain_strobe (gain_strobe),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "bench_common.svh"
  `include "case_data.svh"
  `include "lane_driver.svh"
  `include "apb_master.svh"
  `include "gain_monitor.svh"
  `include "update_player.svh"
  `include "directed_apb.svh"
  `include "directed_resets.svh"
  `include "directed_collisions.svh"
  `include "bench_tests.svh"

  // MAIN
  initial begin
    clear_bench_state();
    read_options();
    start_clocks();
    start_lanes();
    start_watchdog();
    run_test();
    finish_bench();
  end

endmodule
