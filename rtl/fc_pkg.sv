// Shared sizes, register offsets and reset values of the feedback controller.
package fc_pkg;

  // SIZE
  localparam int MAC_COUNT = 2;                         // complex MACs, 2, 4 or 8
  localparam int BANDS = 4;
  localparam int LAGS = 32;
  localparam int PASSES = LAGS / MAC_COUNT;
  localparam int SAMPLES = 256;
  localparam int FIRST_PRODUCT = 31;                    // first n of every lag sum
  localparam int SEGMENTS = 8;
  localparam int BINS = 32;

  // SCAN
  localparam int SCAN_CHAINS = 13;                      // 4 lane, 1 pclk, 8 core

  // WIDTHS
  localparam int SAMPLE_W = 12;
  localparam int PAIR_W = 50;                           // {frame_in, i_in, q_in, frame_out, i_out, q_out}
  localparam int ACC_W = 40;
  localparam int POWER_W = 31;                          // Px, Py over 225 samples
  localparam int ENERGY_W = 68;
  localparam int FFT_W = 18;
  localparam int TWIDDLE_W = 16;
  localparam int BIN_SUM_W = 37;
  localparam int MEAN_W = 32;                           // output-tap power over 256 samples

  // REGISTER OFFSETS (byte address)
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_UPDATE_PERIOD   = 12'h004;
  localparam logic [11:0] ADDR_CAPTURE_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_AVG_SHIFT       = 12'h00C;
  localparam logic [11:0] ADDR_MARGIN          = 12'h010;
  localparam logic [11:0] ADDR_ALARM_RATIO     = 12'h014;
  localparam logic [11:0] ADDR_RELEASE_COUNT   = 12'h018;
  localparam logic [11:0] ADDR_STATUS          = 12'h01C;
  localparam logic [11:0] ADDR_BAND_STATE      = 12'h020;
  localparam logic [11:0] ADDR_UPDATE_COUNT    = 12'h024;
  localparam logic [11:0] ADDR_UPDATE_INTERVAL = 12'h028;
  localparam logic [11:0] ADDR_ATTEN0          = 12'h030;   // ATTEN1..3 follow at +4
  localparam logic [11:0] ADDR_PX_AVG0         = 12'h040;   // band b at +8b
  localparam logic [11:0] ADDR_PY_AVG0         = 12'h044;   // band b at +8b
  localparam logic [1:0]  WINDOW_HISTORY_AVG   = 2'd1;      // paddr[11:10]
  localparam logic [1:0]  WINDOW_HISTORY_LAST  = 2'd2;
  localparam logic [1:0]  WINDOW_SPECTRUM      = 2'd3;

  // RESET VALUES
  localparam logic [15:0] ID_MAGIC = 16'h4643;
  localparam logic [7:0]  ID_VERSION = 8'h01;
  localparam logic [15:0] UPDATE_PERIOD_RESET = 16'(28800 / MAC_COUNT + 3200);
  localparam logic [15:0] CAPTURE_TIMEOUT_RESET = 16'd2048;
  localparam logic [2:0]  AVG_SHIFT_RESET = 3'd3;
  localparam logic [15:0] MARGIN_RESET = 16'h8000;
  localparam logic [7:0]  ALARM_RATIO_RESET = 8'h80;
  localparam logic [7:0]  RELEASE_COUNT_RESET = 8'd8;
  localparam logic [5:0]  ATTEN_RESET = 6'd63;

  // CAPTURE
  localparam int GAP_LIMIT = 8;                         // empty core cycles that abort a capture

endpackage
