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

  localparam int PRODUCT_W = FFT_W + TWIDDLE_W;
  localparam int TWIDDLE_SHIFT = 14;
  localparam logic signed [PRODUCT_W:0] ROUND = 8192;
  localparam int WORD_W = 2 * FFT_W;
  localparam int ROWS = BINS / 2;
  localparam logic [1:0] INTERLEAVE = 2'd3;     // stages 3 and 4
  localparam logic [5:0] LAST_STEP = 6'd35;

  function automatic logic [4:0] bit_reverse(input logic [4:0] index);
    return {index[0], index[1], index[2], index[3], index[4]};
  endfunction

  function automatic logic bank_of(input logic [4:0] index);
    return ^index;
  endfunction

  // SEGMENT SEQUENCE
  logic       loading;
  logic [4:0] load_index;
  logic [2:0] segment;
  logic       transform;
  logic [1:0] stage;
  logic [5:0] step;
  logic       store_busy;
  logic       advance;
  logic       stage_end;
  logic       fourth;       // step issues a stage-4 butterfly
  logic       gap;
  logic       issue;

  // The first step of stages 0, 1, 2 and of the interleave waits until every
  // write into the store is done. Inside the interleave the slot order keeps
  // each stage-4 read at least four cycles after the stage-3 writes it needs.
  assign advance = transform && !(step == 6'd0 && store_busy);
  assign stage_end = step == ((stage == INTERLEAVE) ? LAST_STEP : 6'd15);
  assign fourth = stage == INTERLEAVE && step[0] && step >= 6'd5;
  assign gap = stage == INTERLEAVE && !step[0] && step >= 6'd28;
  assign issue = advance && !gap;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_index <= '0;
      segment <= '0;
      transform <= 1'b0;
      stage <= '0;
      step <= '0;
    end else if (start) begin
      loading <= 1'b1;
      segment <= '0;
    end else if (loading) begin
      load_index <= load_index + 5'd1;
      if (load_index == 5'd31) begin
        loading <= 1'b0;
        transform <= 1'b1;
      end
    end else if (advance) begin
      step <= stage_end ? 6'd0 : step + 6'd1;
      if (stage_end)
        stage <= stage + 2'd1;
      if (stage_end && stage == INTERLEAVE) begin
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
  // Interleave slots: stage 3 in 0 to 3 and in the even slots up to 26, stage 4
  // in the odd slots from 5, gaps in the even slots from 28. Stage-3 butterfly
  // {p, g} has i0 = 16g + p, and stage-4 count m issues t = {m[0], m[3:1]}, so
  // t runs 0, 8, 1, 9, ... 7, 15.
  logic [3:0] third;
  logic [3:0] fourth_count;
  logic [4:0] issue_index0;
  logic [4:0] issue_index1;
  logic [4:0] distance;
  logic [3:0] twiddle_index;

  assign third = (step < 6'd4) ? step[3:0] : 4'(step[5:1] + 5'd2);
  assign fourth_count = 4'(step[5:1] - 5'd2);

  always_comb begin
    case (stage)
      2'd0: begin
        issue_index0 = {step[3:0], 1'b0};
        distance = 5'd1;
        twiddle_index = 4'd0;
      end
      2'd1: begin
        issue_index0 = {step[3:1], 1'b0, step[0]};
        distance = 5'd2;
        twiddle_index = {step[0], 3'd0};
      end
      2'd2: begin
        issue_index0 = {step[3:2], 1'b0, step[1:0]};
        distance = 5'd4;
        twiddle_index = {step[1:0], 2'd0};
      end
      default: begin
        if (fourth) begin
          issue_index0 = {1'b0, fourth_count[0], fourth_count[3:1]};
          distance = 5'd16;
          twiddle_index = {fourth_count[0], fourth_count[3:1]};
        end else begin
          issue_index0 = {third[0], 1'b0, third[3:1]};
          distance = 5'd8;
          twiddle_index = {third[3:1], 1'b0};
        end
      end
    endcase
  end

  assign issue_index1 = issue_index0 | distance;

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
  // Word i lies in bank bank_of(i) at row i[4:1]. The words of a butterfly
  // differ in one bit, so they lie in different banks. Output register 0 goes
  // to the bank of its word and register 1 to the other.
  logic                         store_clk;
  logic                         write0;
  logic                         write1;
  logic                         out_swap;       // bank of out_index0
  logic [4:0]                   out_index0;
  logic [4:0]                   out_index1;
  logic [1:0]                   bank_write;
  logic [1:0][3:0]              bank_row;
  logic [1:0][WORD_W-1:0]       bank_word;
  logic [WORD_W-1:0]            bank0 [ROWS];
  logic [WORD_W-1:0]            bank1 [ROWS];
  logic                         issue_swap;
  logic [1:0][3:0]              read_row;
  logic [1:0][WORD_W-1:0]       read_data;

  // write1 never comes without write0.
  clock_gate u_store_gate (
    .clk         (clk_core),
    .enable      (write0),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  assign bank_write[0] = out_swap ? write1 : write0;
  assign bank_write[1] = out_swap ? write0 : write1;
  assign bank_row[0] = out_swap ? out_index1[4:1] : out_index0[4:1];
  assign bank_row[1] = out_swap ? out_index0[4:1] : out_index1[4:1];
  assign bank_word[0] = out_swap ? {out_real1, out_imag1} : {out_real0, out_imag0};
  assign bank_word[1] = out_swap ? {out_real0, out_imag0} : {out_real1, out_imag1};

  always_ff @(posedge store_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (bank_write[0] && bank_row[0] == 4'(row))
        bank0[row] <= bank_word[0];
      if (bank_write[1] && bank_row[1] == 4'(row))
        bank1[row] <= bank_word[1];
    end
  end

  assign issue_swap = bank_of(issue_index0);
  assign read_row[0] = issue_swap ? issue_index1[4:1] : issue_index0[4:1];
  assign read_row[1] = issue_swap ? issue_index0[4:1] : issue_index1[4:1];
  assign read_data[0] = bank0[read_row[0]];
  assign read_data[1] = bank1[read_row[1]];

  // CYCLE 0: OPERANDS
  logic                        operand_write;
  logic                        operand_pair;
  logic                        operand_first;
  logic                        operand_last;
  logic                        operand_swap;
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
      // Stage 4 is not written back. Its bins leave through the output
      // registers, and the next segment's loads take the store after its last read.
      operand_write <= issue && !fourth;
      operand_pair <= issue && fourth;
      operand_first <= segment == 3'd0;
      operand_last <= segment == 3'(SEGMENTS - 1);
    end
  end

  always_ff @(posedge clk_core) begin
    operand_swap <= issue_swap;
    operand_index0 <= issue_index0;
    operand_index1 <= issue_index1;
    {a_real, a_imag} <= read_data[issue_swap];
    {b_real, b_imag} <= read_data[!issue_swap];
    w_real <= rom_word[TWIDDLE_W +: TWIDDLE_W];
    w_imag <= rom_word[0 +: TWIDDLE_W];
  end

  // CYCLE 1: TWIDDLE PRODUCTS
  logic                        product_write;
  logic                        product_pair;
  logic                        product_first;
  logic                        product_last;
  logic                        product_swap;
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
    product_swap <= operand_swap;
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
      out_swap <= bank_of(load_arrive_index);
      out_index0 <= bit_reverse(load_arrive_index);
      out_real0 <= {{(FFT_W - SAMPLE_W){read_word[23]}}, read_word[23:12]};
      out_imag0 <= {{(FFT_W - SAMPLE_W){read_word[11]}}, read_word[11:0]};
    end else begin
      out_swap <= product_swap;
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

  assert property (@(posedge clk_core) disable iff (!rst_n)
    !(issue && bank_of(issue_index0) == bank_of(issue_index1)))
    else $error("fft32: both words of a butterfly lie in one bank");

  assert property (@(posedge clk_core) disable iff (!rst_n)
    !(write0 && (out_swap != bank_of(out_index0) || (write1 && bank_of(out_index1) == out_swap))))
    else $error("fft32: a bank takes two words or a word of the other bank");

  assert property (@(posedge clk_core) disable iff (!rst_n)
    !(issue && fourth && operand_pair))
    else $error("fft32: stage-4 butterflies in adjacent cycles");

  // Stage-4 words are reloaded before any read, so a write-back would show at
  // no output.
  assert property (@(posedge clk_core) disable iff (!rst_n)
    !(write1 && out_pair))
    else $error("fft32: a stage-4 butterfly is written back");
  // verilator lint_on SYNCASYNCNET

endmodule
