// Correlator: MAC array over the snapshot taps, averaging and history write-back.
module correlator
  import fc_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,            // pulse: correlate band
  input  logic [1:0]          band,             // held from start to done
  input  logic                primed,           // of band, held from start to done
  input  logic [2:0]          avg_shift,
  output logic                done,             // pulse: write-back complete, energy, px, py valid
  output logic                x_read,
  output logic [7:0]          x_index,
  output logic                y_read,
  output logic [7:0]          y_index,
  // The top 8 bits of a snapshot word are 0 and are not used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]         x_word,           // in cycle c + 3 for a read in cycle c
  input  logic [31:0]         y_word,           // in cycle c + 3 for a read in cycle c
  // verilator lint_on UNUSEDSIGNAL
  output logic                hist_read,        // history average, port 0
  output logic                hist_write,       // both history memories, port 0
  output logic [7:0]          hist_addr,
  output logic [31:0]         hist_avg_wdata,
  output logic [31:0]         hist_last_wdata,
  input  logic [31:0]         hist_avg_rdata,   // in cycle c + 2 for a read in cycle c
  output logic [ENERGY_W-1:0] energy,           // held from done to the next start
  output logic [POWER_W-1:0]  px,
  output logic [POWER_W-1:0]  py
);

  localparam int FIRST_READ = LAGS - MAC_COUNT;   // first x word of a pass
  localparam int LAST_READ = SAMPLES - 1;
  localparam int MAC_SHIFT = $clog2(MAC_COUNT);
  localparam int PASS_W = $clog2(PASSES);
  localparam int WORDS = 2 * MAC_COUNT;           // history words of a pass
  localparam int WORD_W = $clog2(WORDS);
  localparam int TAP_W = 2 * SAMPLE_W;

  // READ SEQUENCE
  // Pass p reads x[m] and y[m - p MAC_COUNT] for m = FIRST_READ .. 255, and
  // the next pass follows without a gap.
  logic              reading;
  logic [PASS_W-1:0] pass;
  logic [PASS_W-1:0] pass_next;
  logic              pass_end;

  assign pass_end = x_index == 8'(LAST_READ);
  assign pass_next = pass + 1'b1;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      pass <= '0;
      x_index <= 8'(FIRST_READ);
      y_index <= 8'(FIRST_READ);
    end else if (start) begin
      reading <= 1'b1;
    end else if (reading) begin
      if (pass_end) begin
        reading <= pass != PASS_W'(PASSES - 1);
        pass <= pass_next;
        x_index <= 8'(FIRST_READ);
        y_index <= 8'(FIRST_READ) - (8'(pass_next) << MAC_SHIFT);
      end else begin
        x_index <= x_index + 1'b1;
        y_index <= y_index + 1'b1;
      end
    end
  end

  assign x_read = reading;
  assign y_read = reading;

  // CONTROL PIPELINE
  // Stage k holds the read issued k cycles earlier. The data reaches the
  // cycle 0 register in stage 4 and the sums register in stage 6, where the
  // accumulators take it, and stage 7 sees the finished pass.
  logic [6:1] valid_pipe;
  logic [6:1] first_pipe;         // first read of a pass clears the accumulators
  logic [6:1] product_pipe;       // m >= FIRST_PRODUCT
  logic [6:1] band_first_pipe;    // first read of pass 0 clears the tap powers
  logic [6:1] power_pipe;         // m >= FIRST_PRODUCT in pass 0
  logic [7:1] last_pipe;

  logic issue_first;
  logic issue_product;

  assign issue_first = reading & (x_index == 8'(FIRST_READ));
  assign issue_product = reading & (x_index >= 8'(FIRST_PRODUCT));

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      product_pipe <= '0;
      band_first_pipe <= '0;
      power_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[5:1], reading};
      first_pipe <= {first_pipe[5:1], issue_first};
      product_pipe <= {product_pipe[5:1], issue_product};
      band_first_pipe <= {band_first_pipe[5:1], issue_first & (pass == '0)};
      power_pipe <= {power_pipe[5:1], issue_product & (pass == '0)};
      last_pipe <= {last_pipe[6:1], reading & pass_end};
    end
  end

  // MAC ARRAY CLOCK
  // The gate opens for every cycle in which a read is between the band mux
  // register and the accumulators.
  logic mac_enable;
  logic mac_clk;

  assign mac_enable = |valid_pipe[6:3];

  clock_gate u_mac_gate (
    .clk         (clk_core),
    .enable      (mac_enable),
    .test_enable (scan_en),
    .gated_clk   (mac_clk)
  );

  // CYCLE 0: X AND THE Y DELAY LINE
  logic [TAP_W-1:0] x_sample;
  logic [TAP_W-1:0] y_delay [MAC_COUNT];

  always_ff @(posedge mac_clk) begin
    x_sample <= x_word[TAP_W-1:0];
    y_delay[0] <= y_word[TAP_W-1:0];
    for (int j = 1; j < MAC_COUNT; j++)
      y_delay[j] <= y_delay[j-1];
  end

  // MACS
  logic [31:0] lag_re [MAC_COUNT];
  logic [31:0] lag_im [MAC_COUNT];

  for (genvar j = 0; j < MAC_COUNT; j++) begin : g_mac
    complex_mac u_mac (
      .clk        (mac_clk),
      .clear      (first_pipe[6]),
      .accumulate (product_pipe[6]),
      .x          (x_sample),
      .y          (y_delay[j]),
      .re         (lag_re[j]),
      .im         (lag_im[j])
    );
  end

  // TAP POWERS
  // Lag 0 of pass 0 pairs x[m] with y[m], which sits in the first delay stage.
  // Each square sums the folded partial products of the magnitude, about half
  // the adder cells of a general 12 x 12 multiplier.
  localparam int SQUARE_W = 2 * SAMPLE_W - 1;

  function automatic logic [SQUARE_W-1:0] square(input logic [SAMPLE_W-1:0] sample);
    logic [SAMPLE_W-1:0] magnitude;
    logic [SQUARE_W-1:0] result;
    magnitude = sample[SAMPLE_W-1] ? -sample : sample;
    result = '0;
    for (int i = 0; i < SAMPLE_W; i++) begin
      result = result + (SQUARE_W'(magnitude[i]) << (2 * i));
      for (int j = i + 1; j < SAMPLE_W; j++)
        result = result + (SQUARE_W'(magnitude[i] & magnitude[j]) << (i + j + 1));
    end
    return result;
  endfunction

  logic [SQUARE_W-1:0] x_i_square;
  logic [SQUARE_W-1:0] x_q_square;
  logic [SQUARE_W-1:0] y_i_square;
  logic [SQUARE_W-1:0] y_q_square;
  logic [TAP_W-1:0]    x_power;
  logic [TAP_W-1:0]    y_power;

  always_ff @(posedge mac_clk) begin
    x_i_square <= square(x_sample[TAP_W-1:SAMPLE_W]);
    x_q_square <= square(x_sample[SAMPLE_W-1:0]);
    y_i_square <= square(y_delay[0][TAP_W-1:SAMPLE_W]);
    y_q_square <= square(y_delay[0][SAMPLE_W-1:0]);

    x_power <= TAP_W'(x_i_square) + TAP_W'(x_q_square);
    y_power <= TAP_W'(y_i_square) + TAP_W'(y_q_square);

    if (band_first_pipe[6]) begin
      px <= '0;
      py <= '0;
    end else if (power_pipe[6]) begin
      px <= px + POWER_W'(x_power);
      py <= py + POWER_W'(y_power);
    end
  end

  // HOLDING REGISTERS
  // A finished pass is copied here, so that the next pass can start at once,
  // and shifts down by one word as each word is written back.
  logic [31:0] hold [WORDS];
  logic        word_done;

  always_ff @(posedge clk_core) begin
    if (last_pipe[7]) begin
      for (int j = 0; j < MAC_COUNT; j++) begin
        hold[2*j] <= lag_re[j];
        hold[2*j+1] <= lag_im[j];
      end
    end else if (word_done) begin
      for (int w = 0; w < WORDS - 1; w++)
        hold[w] <= hold[w+1];
    end
  end

  // WRITE-BACK
  typedef enum logic [2:0] {
    WB_IDLE,
    WB_READ,
    WB_WAIT,
    WB_DIFFERENCE,
    WB_AVERAGE,
    WB_WRITE,
    WB_SQUARE
  } wb_state_t;

  wb_state_t         wb_state;
  logic [PASS_W-1:0] wb_pass;
  logic [WORD_W-1:0] wb_word;
  logic              wb_last;
  logic              square_ready;

  assign word_done = ((wb_state == WB_WRITE) | (wb_state == WB_SQUARE)) & square_ready;
  assign wb_last = wb_word == WORD_W'(WORDS - 1);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      wb_state <= WB_IDLE;
      wb_pass <= '0;
      wb_word <= '0;
    end else begin
      case (wb_state)
        WB_IDLE: begin
          if (last_pipe[7])
            wb_state <= WB_READ;
        end
        WB_READ: begin
          wb_state <= WB_WAIT;
        end
        WB_WAIT: begin
          wb_state <= WB_DIFFERENCE;
        end
        WB_DIFFERENCE: begin
          wb_state <= WB_AVERAGE;
        end
        WB_AVERAGE: begin
          wb_state <= WB_WRITE;
        end
        WB_WRITE, WB_SQUARE: begin
          if (word_done) begin
            wb_word <= wb_word + 1'b1;
            if (wb_last) begin
              wb_state <= WB_IDLE;
              wb_pass <= wb_pass + 1'b1;
            end else begin
              wb_state <= WB_READ;
            end
          end else begin
            wb_state <= WB_SQUARE;
          end
        end
        default: ;
      endcase
    end
  end

  assign hist_read = wb_state == WB_READ;
  assign hist_write = wb_state == WB_WRITE;
  assign hist_addr = {band, wb_pass, wb_word};

  // AVERAGE
  // a_new = a + ((v - a) >>> AVG_SHIFT) in 33 bits, or v for a band that is
  // not primed: the base then takes v and the difference 0.
  logic signed [32:0] base;
  logic signed [32:0] difference;
  logic [31:0]        average_next;
  logic [31:0]        average;

  assign average_next = 32'(base + (difference >>> avg_shift));

  always_ff @(posedge clk_core) begin
    if (wb_state == WB_DIFFERENCE) begin
      if (primed) begin
        base <= 33'(signed'(hist_avg_rdata));
        difference <= 33'(signed'(hold[0])) - 33'(signed'(hist_avg_rdata));
      end else begin
        base <= 33'(signed'(hold[0]));
        difference <= '0;
      end
    end
    if (wb_state == WB_AVERAGE)
      average <= average_next;
  end

  assign hist_avg_wdata = average;
  assign hist_last_wdata = hold[0];

  // CORRELATION ENERGY
  energy_accumulator u_energy (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .clear    (start),
    .load     (word_done),
    .last     (wb_last & (wb_pass == PASS_W'(PASSES - 1))),
    .value    (average),
    .ready    (square_ready),
    .done     (done),
    .energy   (energy)
  );

  // ASSERTIONS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk_core) disable iff (!rst_n) !last_pipe[7] || (wb_state == WB_IDLE))
    else $error("pass finished before the write-back of the previous pass");

  assert property (@(posedge clk_core) disable iff (!rst_n)
                   !start || (!reading && (valid_pipe == '0) && (wb_state == WB_IDLE)))
    else $error("correlator started while busy");
  // verilator lint_on SYNCASYNCNET

endmodule
