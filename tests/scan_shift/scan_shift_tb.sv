`timescale 1ns/1ps

// Scan shift through all 13 chains of a stitched netlist at once.
module scan_shift_tb;

  localparam int      CHAINS = 13;
  localparam int      EXTRA_BITS = 16;
  localparam realtime PERIOD = 40.0;             // every clock at 25 MHz in shift mode

  // DUT PORTS
  logic              clk_core = 1'b0;
  logic              rst_n = 1'b1;
  logic [3:0]        lane_clk = 4'h0;
  logic [95:0]       lane_data = '0;
  logic [3:0]        lane_frame = '0;
  logic              pclk = 1'b0;
  logic              presetn = 1'b1;
  logic              psel = 1'b0;
  logic              penable = 1'b0;
  logic              pwrite = 1'b0;
  logic [11:0]       paddr = '0;
  logic [31:0]       pwdata = '0;
  wire  [31:0]       prdata;
  wire               pready;
  wire               pslverr;
  wire  [23:0]       gain_atten;
  wire  [3:0]        gain_strobe;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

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

  // PATTERN
  // Bit k of chain i comes from a hash of (i, k), so that nothing is stored.
  function automatic bit pattern_bit(input int chain, input int index);
    logic [31:0] state;
    state = 32'(index) * 32'h9e3779b1 ^ 32'(chain + 1) * 32'h85ebca6b;
    state = state ^ (state >> 15);
    state = state * 32'hc2b2ae35;
    state = state ^ (state >> 13);
    return state[7];
  endfunction

  // CHAIN LENGTHS
  int length [CHAINS];
  int cycles = 0;

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN-SHIFT FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (2 * length[chain] + EXTRA_BITS > cycles)
        cycles = 2 * length[chain] + EXTRA_BITS;
    end
  end

  // SHIFT
  // Every clock is low at the start of a cycle, rises at 10 ns and falls at
  // 30 ns. In a lane chain the rising-edge flops thus take the last
  // falling-edge flop's bit of the cycle before, and the falling-edge flops
  // at its head shift after them, which gives one bit per flop.
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failures = 0;

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < length[chain] + EXTRA_BITS ? pattern_bit(chain, cycle) : 1'b0;
      #10;
      clk_core = 1'b1;
      pclk = 1'b1;
      lane_clk = 4'hf;
      #20;
      clk_core = 1'b0;
      pclk = 1'b0;
      lane_clk = 4'h0;
      #8;

      // Bit k leaves the chain in the cycle that completes its length-th shift.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain] + 1;
        if (index >= 0 && index < length[chain] + EXTRA_BITS) begin
          if (scan_out[chain] !== pattern_bit(chain, index)) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = index;
            mismatches[chain]++;
          end
        end
      end
      #2;
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      failures += mismatches[chain] != 0;
      if (mismatches[chain] == 0)
        $display("chain %0d: %0d flops, %0d bits out unchanged, PASS", chain, length[chain],
                 length[chain] + EXTRA_BITS);
      else
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d, FAIL", chain,
                 length[chain], mismatches[chain], length[chain] + EXTRA_BITS, first_mismatch[chain]);
    end
    if (failures == 0)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL");
    $finish;
  end

endmodule
