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
  input  logic [31:0]          window_avg_rdata,   // one cycle after the read
  input  logic [31:0]          window_last_rdata,
  input  logic [31:0]          window_spec_rdata,
  input  logic                 hist_write,         // engine port 0, for the same-address rule
  input  logic [7:0]           hist_addr,
  input  logic                 spec_write,
  input  logic [7:0]           spec_addr
);
endmodule
