// Radix-2 FFT over the eight 32-sample segments of a band's output tap.
module fft32
  import fc_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,        // pulse: transform the eight segments of a band
  output logic                    read,
  output logic [7:0]              read_index,   // output-tap sample
  input  logic [31:0]             read_word,    // in cycle c + 3 for a read in cycle c
  output logic                    out_sample,   // output register 0 holds a loaded sample
  output logic                    out_pair,     // output registers hold bins out_bin and out_bin + 16
  output logic                    out_first,    // pair of segment 0
  output logic                    out_last,     // pair of segment 7
  output logic [3:0]              out_bin,
  output logic signed [FFT_W-1:0] out_real0,
  output logic signed [FFT_W-1:0] out_imag0,
  output logic signed [FFT_W-1:0] out_real1,
  output logic signed [FFT_W-1:0] out_imag1
);

  localparam int LAST_STAGE = 4;
  localparam int PRODUCT_W = FFT_W + TWIDDLE_W;
  localparam int TWIDDLE_SHIFT = 14;
  localparam logic signed [PRODUCT_W:0] ROUND = 8192;

  function automatic logic [4:0] bit_reverse(input logic [4:0] index);
    return {index[0], index[1], index[2], index[3], index[4]};
  endfunction

  // SEGMENT SEQUENCE
  logic       loading;
  logic [4:0] load_index;
  logic [2:0] segment;
  logic       transform;
  logic [2:0] stage;
  logic [3:0] butterfly;
  logic       store_busy;
  logic       issue;
  logic       last_butterfly;

  // Stall rule: the first butterfly of a stage waits until every write into the
  // store is done, of the loads before stage 0 and of the previous stage after.
  assign issue = transform && !(butterfly == 4'd0 && store_busy);
  assign last_butterfly = stage == 3'(LAST_STAGE) && butterfly == 4'd15;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_index <= '0;
      segment <= '0;
      transform <= 1'b0;
      stage <= '0;
      butterfly <= '0;
    end else if (start) begin
      loading <= 1'b1;
      segment <= '0;
    end else if (loading) begin
      load_index <= load_index + 5'd1;
      if (load_index == 5'd31) begin
        loading <= 1'b0;
        transform <= 1'b1;
      end
    end else if (issue) begin
      butterfly <= butterfly + 4'd1;
      if (butterfly == 4'd15)
        stage <= (stage == 3'(LAST_STAGE)) ? 3'd0 : stage + 3'd1;
      if (last_butterfly) begin
        transform <= 1'b0;
        if (segment != 3'(SEGMENTS - 1)) begin
          segment <= segment + 3'd1;
          loading <= 1'b1;
        end
      end
    end
  end

  assign read = loading;
  assign read_index = {segment, load_index};

  // LOAD PIPELINE
  logic       load_pending;                // address in the macro
  logic       load_captured;               // word in the register beside the macro
  logic       load_arrive;                 // word on read_word
  logic [4:0] load_pending_index;
  logic [4:0] load_captured_index;
  logic [4:0] load_arrive_index;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_captured <= 1'b0;
      load_arrive <= 1'b0;
    end else begin
      load_pending <= loading;
      load_captured <= load_pending;
      load_arrive <= load_captured;
    end
  end

  always_ff @(posedge clk_core) begin
    load_pending_index <= load_index;
    load_captured_index <= load_pending_index;
    load_arrive_index <= load_captured_index;
  end

  // BUTTERFLY ADDRESSES
  logic [4:0] issue_index0;
  logic [4:0] issue_index1;
  logic [3:0] twiddle_index;

  always_comb begin
    case (stage)
      3'd0: begin
        issue_index0 = {butterfly, 1'b0};
        twiddle_index = 4'd0;
      end
      3'd1: begin
        issue_index0 = {butterfly[3:1], 1'b0, butterfly[0]};
        twiddle_index = {butterfly[0], 3'd0};
      end
      3'd2: begin
        issue_index0 = {butterfly[3:2], 1'b0, butterfly[1:0]};
        twiddle_index = {butterfly[1:0], 2'd0};
      end
      3'd3: begin
        issue_index0 = {butterfly[3], 1'b0, butterfly[2:0]};
        twiddle_index = {butterfly[2:0], 1'b0};
      end
      default: begin
        issue_index0 = {1'b0, butterfly};
        twiddle_index = butterfly;
      end
    endcase
  end

  assign issue_index1 = issue_index0 | (5'd1 << stage);

  // TWIDDLE ROM
  // {Wr, Wi} with Wr = floor(16384 cos(2 pi w / 32) + 0.5) and
  // Wi = floor(-16384 sin(2 pi w / 32) + 0.5), evaluated once in Python for w = 0..15.
  logic [2*TWIDDLE_W-1:0] rom_word;

  always_comb begin
    case (twiddle_index)
      4'd0:    rom_word = { 16'sd16384,  16'sd0};
      4'd1:    rom_word = { 16'sd16069, -16'sd3196};
      4'd2:    rom_word = { 16'sd15137, -16'sd6270};
      4'd3:    rom_word = { 16'sd13623, -16'sd9102};
      4'd4:    rom_word = { 16'sd11585, -16'sd11585};
      4'd5:    rom_word = { 16'sd9102,  -16'sd13623};
      4'd6:    rom_word = { 16'sd6270,  -16'sd15137};
      4'd7:    rom_word = { 16'sd3196,  -16'sd16069};
      4'd8:    rom_word = { 16'sd0,     -16'sd16384};
      4'd9:    rom_word = {-16'sd3196,  -16'sd16069};
      4'd10:   rom_word = {-16'sd6270,  -16'sd15137};
      4'd11:   rom_word = {-16'sd9102,  -16'sd13623};
      4'd12:   rom_word = {-16'sd11585, -16'sd11585};
      4'd13:   rom_word = {-16'sd13623, -16'sd9102};
      4'd14:   rom_word = {-16'sd15137, -16'sd6270};
      default: rom_word = {-16'sd16069, -16'sd3196};
    endcase
  end

  // WORKING STORE
  logic                    store_clk;
  logic                    write0;
  logic                    write1;
  logic [4:0]              out_index0;
  logic [4:0]              out_index1;
  logic signed [FFT_W-1:0] store_real [BINS];
  logic signed [FFT_W-1:0] store_imag [BINS];

  // write1 never comes without write0.
  clock_gate u_store_gate (
    .clk         (clk_core),
    .enable      (write0),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int word = 0; word < BINS; word++) begin
      if (write1 && out_index1 == 5'(word)) begin
        store_real[word] <= out_real1;
        store_imag[word] <= out_imag1;
      end else if (write0 && out_index0 == 5'(word)) begin
        store_real[word] <= out_real0;
        store_imag[word] <= out_imag0;
      end
    end
  end

  // CYCLE 0: OPERANDS
  logic                        operand_write;
  logic                        operand_pair;
  logic                        operand_first;
  logic                        operand_last;
  logic [4:0]                  operand_index0;
  logic [4:0]                  operand_index1;
  logic signed [FFT_W-1:0]     a_real;
  logic signed [FFT_W-1:0]     a_imag;
  logic signed [FFT_W-1:0]     b_real;
  logic signed [FFT_W-1:0]     b_imag;
  logic signed [TWIDDLE_W-1:0] w_real;
  logic signed [TWIDDLE_W-1:0] w_imag;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      operand_write <= 1'b0;
      operand_pair <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      // The last stage is not written back. Its bins leave through the output
      // register, and the next segment's loads take the store after its last read.
      operand_write <= issue && stage != 3'(LAST_STAGE);
      operand_pair <= issue && stage == 3'(LAST_STAGE);
      operand_first <= segment == 3'd0;
      operand_last <= segment == 3'(SEGMENTS - 1);
    end
  end

  always_ff @(posedge clk_core) begin
    operand_index0 <= issue_index0;
    operand_index1 <= issue_index1;
    a_real <= store_real[issue_index0];
    a_imag <= store_imag[issue_index0];
    b_real <= store_real[issue_index1];
    b_imag <= store_imag[issue_index1];
    w_real <= rom_word[TWIDDLE_W +: TWIDDLE_W];
    w_imag <= rom_word[0 +: TWIDDLE_W];
  end

  // CYCLE 1: TWIDDLE PRODUCTS
  logic                        product_write;
  logic                        product_pair;
  logic                        product_first;
  logic                        product_last;
  logic [4:0]                  product_index0;
  logic [4:0]                  product_index1;
  logic signed [FFT_W-1:0]     a_real_delayed;
  logic signed [FFT_W-1:0]     a_imag_delayed;
  logic signed [PRODUCT_W-1:0] br_wr;
  logic signed [PRODUCT_W-1:0] bi_wi;
  logic signed [PRODUCT_W-1:0] br_wi;
  logic signed [PRODUCT_W-1:0] bi_wr;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      product_write <= 1'b0;
      product_pair <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_write <= operand_write;
      product_pair <= operand_pair;
      product_first <= operand_first;
      product_last <= operand_last;
    end
  end

  always_ff @(posedge clk_core) begin
    product_index0 <= operand_index0;
    product_index1 <= operand_index1;
    a_real_delayed <= a_real;
    a_imag_delayed <= a_imag;
    br_wr <= b_real * w_real;
    bi_wi <= b_imag * w_imag;
    br_wi <= b_real * w_imag;
    bi_wr <= b_imag * w_real;
  end

  // CYCLE 2: SUM AND DIFFERENCE, OUTPUT REGISTER
  logic signed [FFT_W-1:0] t_real;
  logic signed [FFT_W-1:0] t_imag;
  logic [7:0]              read_word_unused;

  // T is cut to 18 bits. The sum and difference fit 18 bits, so their low bits
  // are exact.
  assign t_real = FFT_W'((br_wr - bi_wi + ROUND) >>> TWIDDLE_SHIFT);
  assign t_imag = FFT_W'((br_wi + bi_wr + ROUND) >>> TWIDDLE_SHIFT);

  assign read_word_unused = read_word[31:24];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write0 <= 1'b0;
      write1 <= 1'b0;
      out_sample <= 1'b0;
      out_pair <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      write0 <= load_arrive | product_write;
      write1 <= product_write;
      out_sample <= load_arrive;
      out_pair <= product_pair;
      out_first <= product_first;
      out_last <= product_last;
    end
  end

  // Loads pass through output register 0, so the store has a single write path.
  always_ff @(posedge clk_core) begin
    if (load_arrive) begin
      out_index0 <= bit_reverse(load_arrive_index);
      out_real0 <= {{(FFT_W - SAMPLE_W){read_word[23]}}, read_word[23:12]};
      out_imag0 <= {{(FFT_W - SAMPLE_W){read_word[11]}}, read_word[11:0]};
    end else begin
      out_index0 <= product_index0;
      out_real0 <= a_real_delayed + t_real;
      out_imag0 <= a_imag_delayed + t_imag;
    end
    out_index1 <= product_index1;
    out_real1 <= a_real_delayed - t_real;
    out_imag1 <= a_imag_delayed - t_imag;
  end

  assign out_bin = out_index0[3:0];

  // STALL RULE
  assign store_busy = load_pending | load_captured | load_arrive | operand_write | product_write | write0;

  // ASSERTIONS
  function automatic logic hits(input logic write, input logic [4:0] index,
                                input logic [4:0] read_index0, input logic [4:0] read_index1);
    return write && (index == read_index0 || index == read_index1);
  endfunction

  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk_core) disable iff (!rst_n)
    !(issue && (hits(load_pending, bit_reverse(load_pending_index), issue_index0, issue_index1) ||
                hits(load_captured, bit_reverse(load_captured_index), issue_index0, issue_index1) ||
                hits(load_arrive, bit_reverse(load_arrive_index), issue_index0, issue_index1) ||
                hits(operand_write, operand_index0, issue_index0, issue_index1) ||
                hits(operand_write, operand_index1, issue_index0, issue_index1) ||
                hits(product_write, product_index0, issue_index0, issue_index1) ||
                hits(product_write, product_index1, issue_index0, issue_index1) ||
                hits(write0, out_index0, issue_index0, issue_index1) ||
                hits(write1, out_index1, issue_index0, issue_index1))))
    else $error("fft32: butterfly reads a word whose write is still in the pipeline");
  // verilator lint_on SYNCASYNCNET

endmodule
