`timescale 1ns/1ps

// Four-state check of the control outputs after reset, for RTL and netlists.
module four_state_tb;

  localparam realtime CORE_HALF = 6.6665;
  localparam realtime LANE_HALF = 16.276;
  localparam realtime PCLK_HALF = 20.0;
  localparam realtime RESET_LENGTH = 160.0;     // minimum of both resets
  localparam int      CORE_CYCLES = 2000;
  localparam int      APB_WAIT_LIMIT = 20;

  // DUT PORTS
  logic        clk_core;
  logic        rst_n;
  logic [3:0]  lane_clk;
  logic [95:0] lane_data;
  logic [3:0]  lane_frame;
  logic        pclk;
  logic        presetn;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [23:0] gain_atten;
  wire  [3:0]  gain_strobe;
  logic        scan_en;
  logic        test_mode;
  logic [12:0] scan_in;
  wire  [12:0] scan_out;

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

  // INPUTS AT TIME 0
  initial begin
    clk_core = 1'b0;
    lane_clk = 4'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    lane_data = '0;
    lane_frame = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // CLOCKS
  // First edges are staggered so that no clock edge meets the reset release.
  initial begin
    #3.0;
    forever begin
      clk_core = 1'b1;
      #CORE_HALF clk_core = 1'b0;
      #CORE_HALF;
    end
  end

  initial begin
    #5.0;
    forever begin
      pclk = 1'b1;
      #PCLK_HALF pclk = 1'b0;
      #PCLK_HALF;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    int sample = 0;

    initial begin
      #(1.0 + 0.7 * lane);
      forever begin
        lane_clk[lane] = 1'b1;
        #LANE_HALF lane_clk[lane] = 1'b0;
        #LANE_HALF;
      end
    end

    // Center-aligned data: a new input-tap word half way to the rising edge,
    // the output-tap word half way to the falling edge.
    initial begin
      #(1.0 + 0.7 * lane + LANE_HALF / 2.0);
      forever begin
        lane_data[24*lane +: 24] = {12'(sample * 3 + lane), 12'(-sample)};
        lane_frame[lane] = (sample % 32) == 0;
        #LANE_HALF;
        lane_data[24*lane +: 24] = {12'(sample + 100), 12'(sample * 5)};
        #LANE_HALF;
        sample++;
      end
    end
  end

  // RESETS
  initial begin
    #RESET_LENGTH;
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  // CONTROL OUTPUTS
  bit    checking = 1'b0;
  int    checks = 0;
  int    core_cycles = 0;
  string failure = "";

  task automatic note_unknown(input string name, input string value);
    if (failure == "")
      $sformat(failure, "%s = %s at %0.3f ns", name, value, $realtime);
  endtask

  task automatic check_outputs();
    if (!checking)
      return;
    checks++;
    if ($isunknown(pready))
      note_unknown("pready", $sformatf("%b", pready));
    if ($isunknown(pslverr))
      note_unknown("pslverr", $sformatf("%b", pslverr));
    if ($isunknown(gain_atten))
      note_unknown("gain_atten", $sformatf("%b", gain_atten));
    if ($isunknown(gain_strobe))
      note_unknown("gain_strobe", $sformatf("%b", gain_strobe));
    if (pready === 1'b1 && $isunknown(prdata))
      note_unknown("prdata", $sformatf("%b", prdata));
  endtask

  always @(negedge clk_core) begin
    check_outputs();
    core_cycles += checking;
  end

  always @(negedge pclk)
    check_outputs();

  // APB READS
  // Inputs change at the falling pclk edge, pready is sampled there too.
  int reads = 0;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waits;

    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      @(negedge pclk);
      waits++;
    end
    data = prdata;
    error = pslverr;
    if (pready !== 1'b1 && failure == "")
      $sformat(failure, "no pready within %0d cycles for the read of 0x%03h", APB_WAIT_LIMIT, address);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    paddr = '0;
    reads++;
  endtask

  // The ID and ATTEN0 values are checked as well, so that a netlist that
  // reads back constant zeros does not pass.
  logic [31:0] id_value;
  logic [31:0] atten_value;
  logic        id_error;
  logic        atten_error;

  initial begin
    #(RESET_LENGTH + 0.5);
    checking = 1'b1;
    repeat (20) @(negedge pclk);
    apb_read(12'h000, id_value, id_error);
    $display("ID     = 0x%08h, pslverr %b", id_value, id_error);
    if (failure == "" && (id_error !== 1'b0 || id_value[31:8] !== 24'h464301))
      $sformat(failure, "ID read 0x%08h with pslverr %b", id_value, id_error);
    repeat (5) @(negedge pclk);
    apb_read(12'h030, atten_value, atten_error);
    $display("ATTEN0 = 0x%08h, pslverr %b", atten_value, atten_error);
    if (failure == "" && (atten_error !== 1'b0 || atten_value !== 32'd63))
      $sformat(failure, "ATTEN0 read 0x%08h with pslverr %b", atten_value, atten_error);
  end

  // VERDICT
  initial begin
    #(RESET_LENGTH + 0.5);
    wait (core_cycles >= CORE_CYCLES || failure != "");
    if (failure == "" && reads != 2)
      failure = "the APB reads did not finish";
    $display("%0d output checks over %0d core cycles after reset", checks, core_cycles);
    if (failure == "")
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %s", failure);
    $finish;
  end

endmodule
