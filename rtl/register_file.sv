// Register file in the core domain, with read windows onto the history and spectrum memories.
module register_file
  import fc_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 req_valid,
  input  logic                 req_write,
  input  logic [11:0]          req_addr,
  input  logic [31:0]          req_wdata,
  output logic                 resp_valid,
  output logic [31:0]          resp_rdata,
  output logic                 resp_error,
  output logic [15:0]          update_period,
  output logic [15:0]          capture_timeout,
  output logic [2:0]           avg_shift,
  output logic [15:0]          margin,
  output logic [7:0]           alarm_ratio,
  output logic [7:0]           release_count,
  output logic                 atten_write,
  output logic [1:0]           atten_band,
  output logic [5:0]           atten_value,
  input  logic [3:0]           skip_event,
  input  logic [3:0]           align_event,
  input  logic                 overrun,
  input  logic [3:0]           primed,
  input  logic [3:0]           last_alarm,
  input  logic [3:0]           last_violation,
  input  logic [31:0]          update_count,
  input  logic [19:0]          update_interval,
  input  logic [23:0]          gain_atten,
  input  logic [4*POWER_W-1:0] px_avg,
  input  logic [4*POWER_W-1:0] py_avg,
  output logic                 window_avg_read,
  output logic                 window_last_read,
  output logic                 window_spec_read,
  output logic [7:0]           window_addr,
  input  logic [31:0]          window_avg_rdata,   // in cycle c + 2 for a read in cycle c
  input  logic [31:0]          window_last_rdata,
  input  logic [31:0]          window_spec_rdata,
  input  logic                 hist_write,         // engine port 0, for the same-address rule
  input  logic [7:0]           hist_addr,
  input  logic                 spec_write,
  input  logic [7:0]           spec_addr
);

  // The request stays stable from req_valid until after resp_valid, so the
  // decode and the read multiplexer work on it directly in both cycles.

  // ADDRESS DECODE
  logic [11:0] offset;        // byte offset with bits 1..0 cleared
  logic [1:0]  window;        // 0 for the register page
  logic        atten_offset;
  logic        power_offset;

  assign offset = {req_addr[11:2], 2'b00};
  assign window = req_addr[11:10];
  assign window_addr = req_addr[9:2];
  assign atten_offset = offset[11:4] == ADDR_ATTEN0[11:4];
  assign power_offset = offset[11:5] == ADDR_PX_AVG0[11:5];

  // REGISTER READ AND ACCESS RIGHTS
  logic [8:0]  status;
  logic [31:0] register_data;
  logic        readable;
  logic        writable;

  always_comb begin
    register_data = '0;
    readable = 1'b1;
    writable = 1'b0;
    if (atten_offset) begin
      register_data = 32'(gain_atten[6*offset[3:2] +: 6]);
      writable = 1'b1;
    end else if (power_offset) begin
      if (offset[2])
        register_data = 32'(py_avg[POWER_W*offset[4:3] +: POWER_W]);
      else
        register_data = 32'(px_avg[POWER_W*offset[4:3] +: POWER_W]);
    end else begin
      case (offset)
        ADDR_ID:
          register_data = {ID_MAGIC, ID_VERSION, 8'(MAC_COUNT)};
        ADDR_UPDATE_PERIOD: begin
          register_data = 32'(update_period);
          writable = 1'b1;
        end
        ADDR_CAPTURE_TIMEOUT: begin
          register_data = 32'(capture_timeout);
          writable = 1'b1;
        end
        ADDR_AVG_SHIFT: begin
          register_data = 32'(avg_shift);
          writable = 1'b1;
        end
        ADDR_MARGIN: begin
          register_data = 32'(margin);
          writable = 1'b1;
        end
        ADDR_ALARM_RATIO: begin
          register_data = 32'(alarm_ratio);
          writable = 1'b1;
        end
        ADDR_RELEASE_COUNT: begin
          register_data = 32'(release_count);
          writable = 1'b1;
        end
        ADDR_STATUS: begin
          register_data = 32'(status);
          writable = 1'b1;
        end
        ADDR_BAND_STATE:
          register_data = 32'({last_violation, last_alarm, primed});
        ADDR_UPDATE_COUNT:
          register_data = update_count;
        ADDR_UPDATE_INTERVAL:
          register_data = 32'(update_interval);
        default:
          readable = 1'b0;
      endcase
    end
  end

  // Windows are read-only and every word of them is mapped.
  assign resp_error = (window == 2'd0) ? (req_write ? !writable : !readable) : req_write;

  // REGISTER WRITES
  logic register_write;
  logic [8:0] status_clear;

  assign register_write = req_valid && req_write && window == 2'd0;
  assign status_clear = (register_write && offset == ADDR_STATUS) ? req_wdata[8:0] : '0;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      update_period <= UPDATE_PERIOD_RESET;
      capture_timeout <= CAPTURE_TIMEOUT_RESET;
      avg_shift <= AVG_SHIFT_RESET;
      margin <= MARGIN_RESET;
      alarm_ratio <= ALARM_RATIO_RESET;
      release_count <= RELEASE_COUNT_RESET;
      status <= '0;
      atten_write <= 1'b0;
    end else begin
      if (register_write) begin
        case (offset)
          ADDR_UPDATE_PERIOD:   update_period <= req_wdata[15:0];
          ADDR_CAPTURE_TIMEOUT: capture_timeout <= req_wdata[15:0];
          ADDR_AVG_SHIFT:       avg_shift <= req_wdata[2:0];
          ADDR_MARGIN:          margin <= req_wdata[15:0];
          ADDR_ALARM_RATIO:     alarm_ratio <= req_wdata[7:0];
          ADDR_RELEASE_COUNT:   release_count <= req_wdata[7:0];
          default: ;
        endcase
      end

      // Engine events win over a clear in the same cycle.
      status <= (status & ~status_clear) | {overrun, align_event, skip_event};

      atten_write <= register_write && atten_offset;
    end
  end

  always_ff @(posedge clk_core) begin
    if (register_write && atten_offset) begin
      atten_band <= offset[3:2];
      atten_value <= req_wdata[5:0];
    end
  end

  // WINDOW READS
  // A window read is held while the engine writes the same word of the same
  // memory through port 0, because a read of a word being written returns
  // undefined data; the held read then returns the new value.
  logic window_read;
  logic window_request;
  logic window_conflict;
  logic window_issue;
  logic window_waiting;
  logic window_issued;        // read data reaches the wrapper's register next cycle

  assign window_read = req_valid && !req_write && window != 2'd0;
  assign window_request = window_read || window_waiting;
  assign window_conflict = (window == WINDOW_SPECTRUM) ? spec_write && spec_addr == window_addr
                                                       : hist_write && hist_addr == window_addr;
  assign window_issue = window_request && !window_conflict;
  assign window_avg_read = window_issue && window == WINDOW_HISTORY_AVG;
  assign window_last_read = window_issue && window == WINDOW_HISTORY_LAST;
  assign window_spec_read = window_issue && window == WINDOW_SPECTRUM;

  // RESPONSE
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      window_waiting <= 1'b0;
      window_issued <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      window_waiting <= window_request && window_conflict;
      window_issued <= window_issue;
      resp_valid <= (req_valid && !window_read) || window_issued;
    end
  end

  always_comb begin
    case (window)
      WINDOW_HISTORY_AVG:  resp_rdata = window_avg_rdata;
      WINDOW_HISTORY_LAST: resp_rdata = window_last_rdata;
      WINDOW_SPECTRUM:     resp_rdata = window_spec_rdata;
      default:             resp_rdata = register_data;
    endcase
  end

endmodule
