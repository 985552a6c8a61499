// Gain controller: averaged tap powers, margin check, attenuation and release per band.
module gain_controller
  import fc_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 update_start,
  input  logic                 margin_valid,     // correlator done for margin_band
  input  logic [1:0]           margin_band,
  input  logic [ENERGY_W-1:0]  energy,
  input  logic [POWER_W-1:0]   px,
  input  logic [POWER_W-1:0]   py,
  input  logic [2:0]           avg_shift,
  input  logic [15:0]          margin,
  input  logic [7:0]           release_count,
  input  logic                 alarm,
  input  logic [1:0]           alarm_band,
  input  logic                 eval_done,        // evaluation end of eval_band
  input  logic [1:0]           eval_band,
  input  logic                 atten_write,
  input  logic [1:0]           atten_band,
  input  logic [5:0]           atten_value,
  output logic [23:0]          gain_atten,
  output logic [3:0]           gain_strobe,
  output logic [3:0]           primed,
  output logic [3:0]           last_alarm,
  output logic [3:0]           last_violation,
  output logic [4*POWER_W-1:0] px_avg,
  output logic [4*POWER_W-1:0] py_avg
);
endmodule
