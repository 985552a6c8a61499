// Energy accumulator: exact sum of squares of the averaged correlation words.
module energy_accumulator
  import fc_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                clear,        // start of a band
  input  logic                load,         // only while ready
  input  logic                last,         // with the load of the band's last word
  input  logic [31:0]         value,        // signed
  output logic                ready,
  output logic                done,         // pulse: energy holds the band's sum
  output logic [ENERGY_W-1:0] energy
);

  // Each magnitude is split into three 11-bit digits, and the six digit
  // products of its square are added into five column sums of weight 2^(11c).
  // The column sums keep every addition within 30 bits. After the last word
  // they are folded into energy one column a cycle, low column first.
  localparam int DIGIT_W = 11;
  localparam int COLUMNS = 5;
  localparam int STEPS = 6;
  localparam int PRODUCT_W = 2 * DIGIT_W;
  localparam int COLUMN_W = 29;                     // 64 terms below 2^23
  localparam int SUM_W = COLUMN_W + 1;
  localparam int CARRY_W = SUM_W - DIGIT_W;
  localparam int TOP_W = ENERGY_W - (COLUMNS - 1) * DIGIT_W;

  // DIGITS
  logic [31:0]        magnitude;
  logic [DIGIT_W-1:0] digit [3];

  assign magnitude = value[31] ? -value : value;

  always_ff @(posedge clk_core) begin
    if (load) begin
      digit[0] <= magnitude[10:0];
      digit[1] <= magnitude[21:11];
      digit[2] <= DIGIT_W'(magnitude[31:22]);
    end
  end

  // STEPS
  logic       issuing;
  logic [2:0] step;
  logic       last_word;
  logic       issue_end;

  assign issue_end = issuing & (step == 3'(STEPS - 1));
  assign ready = ~issuing | issue_end;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      step <= '0;
      last_word <= 1'b0;
    end else if (load) begin
      issuing <= 1'b1;
      step <= '0;
      last_word <= last;
    end else if (issue_end) begin
      issuing <= 1'b0;
    end else if (issuing) begin
      step <= step + 1'b1;
    end
  end

  // OPERANDS AND PRODUCT
  logic [DIGIT_W-1:0]   operand_a;
  logic [DIGIT_W-1:0]   operand_b;
  logic [2:0]           operand_column;
  logic                 operand_double;
  logic                 operand_valid;
  logic                 operand_final;
  logic [PRODUCT_W-1:0] product;
  logic [2:0]           product_column;
  logic                 product_double;
  logic                 product_valid;
  logic                 product_final;

  always_ff @(posedge clk_core) begin
    if (issuing) begin
      case (step)
        3'd0: begin
          operand_a <= digit[0];
          operand_b <= digit[0];
          operand_column <= 3'd0;
          operand_double <= 1'b0;
        end
        3'd1: begin
          operand_a <= digit[0];
          operand_b <= digit[1];
          operand_column <= 3'd1;
          operand_double <= 1'b1;
        end
        3'd2: begin
          operand_a <= digit[1];
          operand_b <= digit[1];
          operand_column <= 3'd2;
          operand_double <= 1'b0;
        end
        3'd3: begin
          operand_a <= digit[0];
          operand_b <= digit[2];
          operand_column <= 3'd2;
          operand_double <= 1'b1;
        end
        3'd4: begin
          operand_a <= digit[1];
          operand_b <= digit[2];
          operand_column <= 3'd3;
          operand_double <= 1'b1;
        end
        default: begin
          operand_a <= digit[2];
          operand_b <= digit[2];
          operand_column <= 3'd4;
          operand_double <= 1'b0;
        end
      endcase
    end

    if (operand_valid) begin
      product <= operand_a * operand_b;
      product_column <= operand_column;
      product_double <= operand_double;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_final <= 1'b0;
      product_valid <= 1'b0;
      product_final <= 1'b0;
    end else begin
      operand_valid <= issuing;
      operand_final <= issue_end & last_word;
      product_valid <= operand_valid;
      product_final <= operand_final;
    end
  end

  // COLUMN SUMS
  logic [COLUMN_W-1:0] column [COLUMNS];
  logic                folding;
  logic [2:0]          fold_column;
  logic [CARRY_W-1:0]  carry;
  logic [2:0]          sum_column;
  logic [SUM_W-1:0]    addend;
  logic [SUM_W-1:0]    sum;

  assign sum_column = folding ? fold_column : product_column;
  assign addend = folding ? SUM_W'(carry) : product_double ? SUM_W'({product, 1'b0}) : SUM_W'(product);
  assign sum = SUM_W'(column[sum_column]) + addend;

  always_ff @(posedge clk_core) begin
    if (clear) begin
      for (int c = 0; c < COLUMNS; c++)
        column[c] <= '0;
    end else if (product_valid) begin
      column[sum_column] <= sum[COLUMN_W-1:0];
    end
  end

  // FOLD
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      folding <= 1'b0;
      fold_column <= '0;
      done <= 1'b0;
    end else begin
      done <= folding & (fold_column == 3'(COLUMNS - 1));
      if (product_final) begin
        folding <= 1'b1;
        fold_column <= '0;
      end else if (folding) begin
        fold_column <= fold_column + 1'b1;
        if (fold_column == 3'(COLUMNS - 1))
          folding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (product_final)
      carry <= '0;
    else if (folding)
      carry <= sum[SUM_W-1:DIGIT_W];

    if (folding) begin
      for (int c = 0; c < COLUMNS - 1; c++)
        if (fold_column == 3'(c))
          energy[DIGIT_W*c +: DIGIT_W] <= sum[DIGIT_W-1:0];
      if (fold_column == 3'(COLUMNS - 1))
        energy[ENERGY_W-1 -: TOP_W] <= sum[TOP_W-1:0];
    end
  end

  // ASSERTIONS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk_core) disable iff (!rst_n) !load || ready)
    else $error("square loaded while busy");
  // verilator lint_on SYNCASYNCNET

endmodule
