// Capture writer: frame alignment, gap detection and snapshot writes of one band.
module capture_writer
  import fc_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              capture_start,
  input  logic              capture_timeout_hit,
  input  logic              pair_valid,
  input  logic [PAIR_W-1:0] pair,
  output logic              pop,
  output logic              write,          // snapshot port 0
  output logic [8:0]        write_addr,
  output logic [23:0]       write_data,     // {I, Q}
  output logic              captured,
  output logic              skipped,
  output logic              skip_event,
  output logic              align_event
);

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    CAPTURING,
    CAPTURED,
    SKIPPED
  } state_t;

  localparam int GAP_W = $clog2(GAP_LIMIT + 1);

  state_t             state;
  logic               write_input;    // input tap of the held pair is written
  logic               write_output;   // output tap of the held pair is written
  logic [7:0]         sample;         // sample number of the held pair
  logic [GAP_W-1:0]   gap;            // consecutive empty cycles while capturing
  logic [23:0]        input_tap;
  logic [23:0]        output_tap;

  logic frame_in;
  logic frame_out;
  logic mark;
  logic take;
  logic gap_abort;
  logic timeout;

  // POP
  assign frame_in = pair[49];
  assign frame_out = pair[24];

  assign mark = (state == ARMED) & pair_valid & frame_in;
  assign take = mark | ((state == CAPTURING) & pair_valid & ~write_input & (sample != 8'd255));

  // Every state but capturing drains the FIFO, an armed band included.
  assign pop = pair_valid & ((state != CAPTURING) | take);

  assign gap_abort = (state == CAPTURING) & ~pair_valid & (gap == GAP_W'(GAP_LIMIT));
  assign timeout = capture_timeout_hit & ((state == ARMED) | (state == CAPTURING));

  // STATE
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (capture_start) begin
      state <= ARMED;
    end else if (timeout) begin
      state <= SKIPPED;
    end else begin
      case (state)
        ARMED: begin
          if (mark)
            state <= CAPTURING;
        end
        CAPTURING: begin
          if (gap_abort)
            state <= ARMED;
          else if (write_output & (sample == 8'd255))
            state <= CAPTURED;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_input <= 1'b0;
      write_output <= 1'b0;
      sample <= '0;
      gap <= '0;
      skip_event <= 1'b0;
      align_event <= 1'b0;
    end else begin
      write_input <= take;
      write_output <= write_input;

      if (mark)
        sample <= '0;
      else if (take)
        sample <= sample + 1'b1;

      if ((state != CAPTURING) | pair_valid)
        gap <= '0;
      else
        gap <= gap + 1'b1;

      skip_event <= timeout;
      align_event <= take & (frame_in ^ frame_out);
    end
  end

  // HELD PAIR
  always_ff @(posedge clk_core) begin
    if (take) begin
      input_tap <= pair[48:25];
      output_tap <= pair[23:0];
    end
  end

  // SNAPSHOT WRITE
  assign write = write_input | write_output;
  assign write_addr = {write_output, sample};
  assign write_data = write_output ? output_tap : input_tap;

  assign captured = state == CAPTURED;
  assign skipped = state == SKIPPED;

endmodule
