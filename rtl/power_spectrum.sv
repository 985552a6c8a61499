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
  localparam int RINGS = 4;
  localparam int RING_LENGTH = BINS / RINGS;
  localparam int SQUARE_W = 2 * FFT_W - 1;
  localparam int THRESHOLD_W = 8 + MEAN_W;
  localparam int COMPARE_W = BIN_SUM_W + 4;

  function automatic logic [SQUARE_W-1:0] square(input logic signed [FFT_W-1:0] value);
    logic signed [SQUARE_W-1:0] product;
    product = value * value;
    return product;
  endfunction

  // CYCLE 1: HOLD REGISTER
  // Bin i1 of a pair waits here for one cycle, so that one squarer pair takes
  // one bin a cycle. The FFT never issues stage-4 butterflies in adjacent cycles.
  logic                    held;
  logic                    held_first;
  logic                    held_last;
  logic                    held_upper;      // bin in 24..31
  logic                    held_final;      // bin 31 of segment 7
  logic signed [FFT_W-1:0] held_real;
  logic signed [FFT_W-1:0] held_imag;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_first <= 1'b0;
      held_last <= 1'b0;
      held_upper <= 1'b0;
      held_final <= 1'b0;
    end else begin
      held <= out_pair;
      held_first <= out_first;
      held_last <= out_last;
      held_upper <= out_bin[3];
      held_final <= out_pair && out_last && out_bin == 4'(HALF - 1);
    end
  end

  always_ff @(posedge clk_core) begin
    held_real <= out_real1;
    held_imag <= out_imag1;
  end

  // SQUARES
  logic                    squared_bin;
  logic                    squared_sample;
  logic                    squared_first;
  logic                    squared_last;
  logic                    squared_final;
  logic [1:0]              squared_ring;
  logic signed [FFT_W-1:0] magnitude_real;
  logic signed [FFT_W-1:0] magnitude_imag;
  logic [SQUARE_W-1:0]     square_real;
  logic [SQUARE_W-1:0]     square_imag;

  assign magnitude_real = held ? held_real : out_real0;
  assign magnitude_imag = held ? held_imag : out_imag0;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      squared_bin <= 1'b0;
      squared_sample <= 1'b0;
      squared_first <= 1'b0;
      squared_last <= 1'b0;
      squared_final <= 1'b0;
      squared_ring <= '0;
    end else begin
      squared_bin <= out_pair || held;
      squared_sample <= out_sample;
      squared_first <= held ? held_first : out_first;
      squared_last <= held ? held_last : out_last;
      squared_final <= held_final;
      squared_ring <= held ? {1'b1, held_upper} : {1'b0, out_bin[3]};
    end
  end

  always_ff @(posedge clk_core) begin
    square_real <= square(magnitude_real);
    square_imag <= square(magnitude_imag);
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
      snapshot_power <= snapshot_power + MEAN_W'(square_real) + MEAN_W'(square_imag);
    threshold <= alarm_ratio * snapshot_power;
  end

  // BIN SUMS
  // Sub-ring r holds bins 8r to 8r + 7. The bins of a segment arrive in the
  // order 0, 16, 8, 24, 1, 17, ..., so each sub-ring sees its own bins in
  // ascending order and turns one place per bin, and its head holds the sum
  // that is due next.
  logic                             writing;
  logic [5:0]                       write_bin;
  logic [1:0]                       write_phase;
  logic [RINGS-1:0][BIN_SUM_W-1:0]  heads;
  logic [RINGS-1:0][BIN_SUM_W-1:0]  tails;
  logic [1:0]                       head_ring;
  logic [BIN_SUM_W-1:0]             head;
  logic [BIN_SUM_W-1:0]             sum_next;

  assign head_ring = writing ? write_bin[4:3] : squared_ring;
  assign head = heads[head_ring];
  assign sum_next = BIN_SUM_W'(square_real) + BIN_SUM_W'(square_imag) + (squared_first ? '0 : head);

  for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring
    logic                                   turn;
    logic [RING_LENGTH-1:0][BIN_SUM_W-1:0] sums;

    assign turn = (squared_bin && squared_ring == 2'(ring))
                  || (writing && write_phase == 2'd1 && write_bin[5:3] == 3'(ring));

    always_ff @(posedge clk_core) begin
      if (turn)
        sums <= {sum_next, sums[RING_LENGTH-1:1]};
    end

    assign heads[ring] = sums[0];
    assign tails[ring] = sums[RING_LENGTH-1];
  end

  // COMPARE AND ALARM
  // The sum just written is the tail of its sub-ring.
  logic                 summed_last;
  logic [1:0]           summed_ring;
  logic [BIN_SUM_W-1:0] tail;

  assign tail = tails[summed_ring];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      summed_last <= 1'b0;
      summed_ring <= '0;
      alarm <= 1'b0;
    end else begin
      summed_last <= squared_bin && squared_last;
      summed_ring <= squared_ring;
      alarm <= summed_last && {tail, 4'd0} > COMPARE_W'(threshold);
    end
  end

  // SPECTRUM WRITE-BACK
  // Each bin takes three port cycles: read its old average, write the new
  // average of the bin two places back, and write its own last word. The old
  // average is taken two cycles after its read, and the difference, shift and
  // sum take one cycle each, so a new average is written seven cycles after
  // its read. Bins 32 and 33 only write the averages of bins 30 and 31.
  localparam logic [5:0] LAST_BIN = 6'(BINS + 1);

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

  function automatic logic [BIN_SUM_W-1:0] head_of(input logic [RINGS-1:0][BIN_SUM_W-1:0] ring_heads,
                                                   input logic [1:0] ring);
    return ring_heads[ring];
  endfunction

  // Bin i0 is in output register 0 at cycle 0, is squared from there and added
  // to its sub-ring head in cycle 1, and is compared in cycle 2. Bin i1 takes
  // one cycle more through the hold register.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk_core) disable iff (!rst_n)
    alarm == (($past(out_pair && out_last, 3) &&
               bin_exceeds(head_of($past(heads, 2), {1'b0, $past(out_bin[3], 3)}),
                           $past(out_real0, 3), $past(out_imag0, 3), $past(threshold))) ||
              ($past(out_pair && out_last, 4) &&
               bin_exceeds(head_of($past(heads, 2), {1'b1, $past(out_bin[3], 4)}),
                           $past(out_real1, 4), $past(out_imag1, 4), $past(threshold)))))
    else $error("power_spectrum: alarm is not three cycles after its bin i0 or four after its bin i1");

  assert property (@(posedge clk_core) disable iff (!rst_n)
    !(held && (out_pair || out_sample)))
    else $error("power_spectrum: the squarers take a held bin and another value in one cycle");
  // verilator lint_on SYNCASYNCNET

endmodule
