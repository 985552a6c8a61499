// Bin sums of the segment spectra, ringing alarm and spectrum write-back.
module power_spectrum
  import fc_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    start,        // pulse: new band
  input  logic [1:0]              band,         // held from start to done
  input  logic                    primed,       // held from start to done
  input  logic [2:0]              avg_shift,
  input  logic [7:0]              alarm_ratio,
  input  logic                    out_sample,   // FFT output register 0 holds a loaded sample
  input  logic                    out_pair,     // FFT output registers hold bins out_bin and out_bin + 16
  input  logic                    out_first,
  input  logic                    out_last,
  input  logic [3:0]              out_bin,
  input  logic signed [FFT_W-1:0] out_real0,
  input  logic signed [FFT_W-1:0] out_imag0,
  input  logic signed [FFT_W-1:0] out_real1,
  input  logic signed [FFT_W-1:0] out_imag1,
  output logic                    done,         // pulse: last spectrum word written
  output logic                    spec_read,
  output logic                    spec_write,
  output logic [7:0]              spec_addr,
  output logic [31:0]             spec_wdata,
  input  logic [31:0]             spec_rdata,   // in cycle c + 2 for a read in cycle c
  output logic                    alarm
);

  localparam int HALF = BINS / 2;
  localparam int SQUARE_W = 2 * FFT_W - 1;
  localparam int THRESHOLD_W = 8 + MEAN_W;
  localparam int COMPARE_W = BIN_SUM_W + 4;

  function automatic logic [SQUARE_W-1:0] square(input logic signed [FFT_W-1:0] value);
    logic signed [SQUARE_W-1:0] product;
    product = value * value;
    return product;
  endfunction

  // CYCLE 1: SQUARES
  logic                squared_pair;
  logic                squared_sample;
  logic                squared_first;
  logic                squared_last;
  logic                squared_final;
  logic [SQUARE_W-1:0] square_real0;
  logic [SQUARE_W-1:0] square_imag0;
  logic [SQUARE_W-1:0] square_real1;
  logic [SQUARE_W-1:0] square_imag1;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      squared_pair <= 1'b0;
      squared_sample <= 1'b0;
      squared_first <= 1'b0;
      squared_last <= 1'b0;
      squared_final <= 1'b0;
    end else begin
      squared_pair <= out_pair;
      squared_sample <= out_sample;
      squared_first <= out_first;
      squared_last <= out_last;
      squared_final <= out_pair && out_last && out_bin == 4'(HALF - 1);
    end
  end

  always_ff @(posedge clk_core) begin
    square_real0 <= square(out_real0);
    square_imag0 <= square(out_imag0);
    square_real1 <= square(out_real1);
    square_imag1 <= square(out_imag1);
  end

  // SNAPSHOT POWER AND THRESHOLD
  // The loaded samples pass through the FFT output register, so the bin
  // squarers also form Q.
  logic [MEAN_W-1:0]      snapshot_power;
  logic [THRESHOLD_W-1:0] threshold;

  always_ff @(posedge clk_core) begin
    if (start)
      snapshot_power <= '0;
    else if (squared_sample)
      snapshot_power <= snapshot_power + MEAN_W'(square_real0) + MEAN_W'(square_imag0);
    threshold <= alarm_ratio * snapshot_power;
  end

  // CYCLE 2: BIN SUMS
  // Each half of the bins is a ring of 16 registers. Bins k and k + 16 leave the
  // FFT in order of k, so the rings turn one place per pair and their heads hold
  // the sums that are due.
  logic                           writing;
  logic [5:0]                     write_bin;
  logic [1:0]                     write_phase;
  logic                           shift_low;
  logic                           shift_high;
  logic [HALF-1:0][BIN_SUM_W-1:0] sum_low;
  logic [HALF-1:0][BIN_SUM_W-1:0] sum_high;
  logic [BIN_SUM_W-1:0]           sum_low_next;
  logic [BIN_SUM_W-1:0]           sum_high_next;

  assign sum_low_next = BIN_SUM_W'(square_real0) + BIN_SUM_W'(square_imag0) + (squared_first ? '0 : sum_low[0]);
  assign sum_high_next = BIN_SUM_W'(square_real1) + BIN_SUM_W'(square_imag1) + (squared_first ? '0 : sum_high[0]);

  assign shift_low = squared_pair || (writing && write_phase == 2'd1 && write_bin < 6'(HALF));
  assign shift_high = squared_pair || (writing && write_phase == 2'd1 && write_bin >= 6'(HALF));

  always_ff @(posedge clk_core) begin
    if (shift_low)
      sum_low <= {sum_low_next, sum_low[HALF-1:1]};
    if (shift_high)
      sum_high <= {sum_high_next, sum_high[HALF-1:1]};
  end

  // CYCLES 3 AND 4: COMPARE AND ALARM
  logic summed_last;
  logic exceed_low;
  logic exceed_high;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      summed_last <= 1'b0;
      exceed_low <= 1'b0;
      exceed_high <= 1'b0;
      alarm <= 1'b0;
    end else begin
      summed_last <= squared_pair && squared_last;
      exceed_low <= summed_last && {sum_low[HALF-1], 4'd0} > COMPARE_W'(threshold);
      exceed_high <= summed_last && {sum_high[HALF-1], 4'd0} > COMPARE_W'(threshold);
      alarm <= exceed_low || exceed_high;
    end
  end

  // SPECTRUM WRITE-BACK
  // Each bin takes three port cycles: read its old average, write the new
  // average of the bin two places back, and write its own last word. The old
  // average is taken two cycles after its read, and the difference, shift and
  // sum take one cycle each, so a new average is written seven cycles after
  // its read. Bins 32 and 33 only write the averages of bins 30 and 31.
  localparam logic [5:0] LAST_BIN = 6'(BINS + 1);

  logic [BIN_SUM_W-1:0] head;
  logic [31:0]          last_word;
  logic [31:0]          average_old;
  logic [31:0]          average_base;
  logic signed [32:0]   difference;
  logic [31:0]          average_step;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_bin <= '0;
      write_phase <= '0;
      done <= 1'b0;
    end else begin
      done <= writing && write_phase == 2'd1 && write_bin == LAST_BIN;
      if (squared_final) begin
        writing <= 1'b1;
      end else if (writing) begin
        write_phase <= (write_phase == 2'd2) ? 2'd0 : write_phase + 2'd1;
        if (write_phase == 2'd2)
          write_bin <= write_bin + 6'd1;
        if (write_phase == 2'd1 && write_bin == LAST_BIN) begin
          writing <= 1'b0;
          write_bin <= '0;
          write_phase <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      spec_read <= 1'b0;
      spec_write <= 1'b0;
    end else begin
      spec_read <= writing && write_phase == 2'd0 && write_bin < 6'(BINS);
      spec_write <= writing && ((write_phase == 2'd1 && write_bin >= 6'd2)
                                || (write_phase == 2'd2 && write_bin < 6'(BINS)));
    end
  end

  assign head = (write_bin < 6'(HALF)) ? sum_low[0] : sum_high[0];

  // An unprimed band takes last[k] with no term of the old average, which is
  // undefined after reset. In phase 1 the difference is formed for the
  // previous bin, whose last word last_word still holds as it loads this bin's.
  always_ff @(posedge clk_core) begin
    case (write_phase)
      2'd0: begin
        spec_addr <= {band, 1'b1, write_bin[4:0]};
        average_old <= spec_rdata;
      end
      2'd1: begin
        spec_addr <= {band, 1'b1, 5'(write_bin - 6'd2)};
        spec_wdata <= average_base + average_step;
        last_word <= head[BIN_SUM_W-1] ? '1 : head[4 +: 32];
        average_base <= primed ? average_old : '0;
        difference <= $signed({1'b0, last_word}) - $signed({1'b0, primed ? average_old : 32'd0});
      end
      default: begin
        spec_addr <= {band, 1'b0, write_bin[4:0]};
        spec_wdata <= last_word;
        average_step <= 32'(primed ? difference >>> avg_shift : difference);
      end
    endcase
  end

  // ASSERTIONS
  function automatic logic bin_exceeds(input logic [BIN_SUM_W-1:0] sum_old,
                                       input logic signed [FFT_W-1:0] real_part,
                                       input logic signed [FFT_W-1:0] imag_part,
                                       input logic [THRESHOLD_W-1:0] limit);
    logic signed [2*FFT_W-1:0] power_real;
    logic signed [2*FFT_W-1:0] power_imag;
    logic [COMPARE_W-1:0]      scaled;
    power_real = real_part * real_part;
    power_imag = imag_part * imag_part;
    scaled = 16 * (COMPARE_W'(sum_old) + COMPARE_W'(power_real) + COMPARE_W'(power_imag));
    return scaled > COMPARE_W'(limit);
  endfunction

  // The pair sits in the output register at cycle 0, the ring heads feed the
  // sum in cycle 1 and the threshold the compare in cycle 2.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk_core) disable iff (!rst_n)
    alarm == ($past(out_pair && out_last, 4) &&
              (bin_exceeds($past(sum_low[0], 3), $past(out_real0, 4), $past(out_imag0, 4), $past(threshold, 2)) ||
               bin_exceeds($past(sum_high[0], 3), $past(out_real1, 4), $past(out_imag1, 4), $past(threshold, 2)))))
    else $error("power_spectrum: alarm is not four cycles after its bin");
  // verilator lint_on SYNCASYNCNET

endmodule
