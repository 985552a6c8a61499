// Four-band feedback and oscillation gain controller of the repeater.
module feedback_controller
  import fc_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic [3:0]             lane_clk,
  input  logic [95:0]            lane_data,
  input  logic [3:0]             lane_frame,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [11:0]            paddr,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,
  output logic [23:0]            gain_atten,
  output logic [3:0]             gain_strobe,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // CORE RESET
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // LANES
  logic [3:0]          pair_valid;
  logic [4*PAIR_W-1:0] pair;
  logic [3:0]          pop;

  for (genvar lane = 0; lane < BANDS; lane++) begin : g_lane
    lane_receiver u_lane_receiver (
      .lane_clk   (lane_clk[lane]),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .lane_data  (lane_data[24*lane +: 24]),
      .lane_frame (lane_frame[lane]),
      .clk_core   (clk_core),
      .core_rst_n (core_rst_n),
      .pop        (pop[lane]),
      .pair_valid (pair_valid[lane]),
      .pair       (pair[PAIR_W*lane +: PAIR_W])
    );
  end

  // SEQUENCER
  logic [15:0] update_period;
  logic [15:0] capture_timeout;
  logic        update_start;
  logic        capture_timeout_hit;
  logic [3:0]  captured;
  logic [3:0]  skipped;
  logic        corr_start;
  logic [1:0]  corr_band;
  logic        corr_done;
  logic        fft_start;
  logic [1:0]  fft_band;
  logic        fft_done;
  logic        overrun;
  logic [31:0] update_count;
  logic [19:0] update_interval;

  update_sequencer u_update_sequencer (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .update_period       (update_period),
    .capture_timeout     (capture_timeout),
    .update_start        (update_start),
    .capture_timeout_hit (capture_timeout_hit),
    .captured            (captured),
    .skipped             (skipped),
    .corr_start          (corr_start),
    .corr_band           (corr_band),
    .corr_done           (corr_done),
    .fft_start           (fft_start),
    .fft_band            (fft_band),
    .fft_done            (fft_done),
    .overrun             (overrun),
    .update_count        (update_count),
    .update_interval     (update_interval)
  );

  // SNAPSHOTS
  logic [3:0]  skip_event;
  logic [3:0]  align_event;
  logic        x_read;
  logic [7:0]  x_index;
  logic        y_read;
  logic [7:0]  y_index;
  logic [31:0] x_word;
  logic [31:0] y_word;
  logic        fft_read;
  logic [7:0]  fft_index;
  logic [31:0] fft_word;

  snapshot_store u_snapshot_store (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .pair_valid          (pair_valid),
    .pair                (pair),
    .pop                 (pop),
    .capture_start       (update_start),
    .capture_timeout_hit (capture_timeout_hit),
    .captured            (captured),
    .skipped             (skipped),
    .skip_event          (skip_event),
    .align_event         (align_event),
    .corr_band           (corr_band),
    .x_read              (x_read),
    .x_index             (x_index),
    .y_read              (y_read),
    .y_index             (y_index),
    .x_word              (x_word),
    .y_word              (y_word),
    .fft_band            (fft_band),
    .fft_read            (fft_read),
    .fft_index           (fft_index),
    .fft_word            (fft_word)
  );

  // CORRELATOR
  logic [3:0]          primed;
  logic [2:0]          avg_shift;
  logic                hist_read;
  logic                hist_write;
  logic [7:0]          hist_addr;
  logic [31:0]         hist_avg_wdata;
  logic [31:0]         hist_last_wdata;
  logic [31:0]         hist_avg_rdata;
  logic [ENERGY_W-1:0] energy;
  logic [POWER_W-1:0]  px;
  logic [POWER_W-1:0]  py;

  correlator u_correlator (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (corr_start),
    .band            (corr_band),
    .primed          (primed[corr_band]),
    .avg_shift       (avg_shift),
    .done            (corr_done),
    .x_read          (x_read),
    .x_index         (x_index),
    .y_read          (y_read),
    .y_index         (y_index),
    .x_word          (x_word),
    .y_word          (y_word),
    .hist_read       (hist_read),
    .hist_write      (hist_write),
    .hist_addr       (hist_addr),
    .hist_avg_wdata  (hist_avg_wdata),
    .hist_last_wdata (hist_last_wdata),
    .hist_avg_rdata  (hist_avg_rdata),
    .energy          (energy),
    .px              (px),
    .py              (py)
  );

  // RINGING DETECTOR
  logic [7:0]  alarm_ratio;
  logic        spec_read;
  logic        spec_write;
  logic [7:0]  spec_addr;
  logic [31:0] spec_wdata;
  logic [31:0] spec_rdata;
  logic        alarm;

  ringing_detector u_ringing_detector (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (fft_start),
    .band        (fft_band),
    .primed      (primed[fft_band]),
    .avg_shift   (avg_shift),
    .alarm_ratio (alarm_ratio),
    .done        (fft_done),
    .read        (fft_read),
    .read_index  (fft_index),
    .read_word   (fft_word),
    .spec_read   (spec_read),
    .spec_write  (spec_write),
    .spec_addr   (spec_addr),
    .spec_wdata  (spec_wdata),
    .spec_rdata  (spec_rdata),
    .alarm       (alarm)
  );

  // GAIN CONTROLLER
  logic [15:0]          margin;
  logic [7:0]           release_count;
  logic                 atten_write;
  logic [1:0]           atten_band;
  logic [5:0]           atten_value;
  logic [3:0]           last_alarm;
  logic [3:0]           last_violation;
  logic [4*POWER_W-1:0] px_avg;
  logic [4*POWER_W-1:0] py_avg;

  gain_controller u_gain_controller (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .update_start   (update_start),
    .margin_valid   (corr_done),
    .margin_band    (corr_band),
    .energy         (energy),
    .px             (px),
    .py             (py),
    .avg_shift      (avg_shift),
    .margin         (margin),
    .release_count  (release_count),
    .alarm          (alarm),
    .alarm_band     (fft_band),
    .eval_done      (fft_done),
    .eval_band      (fft_band),
    .atten_write    (atten_write),
    .atten_band     (atten_band),
    .atten_value    (atten_value),
    .gain_atten     (gain_atten),
    .gain_strobe    (gain_strobe),
    .primed         (primed),
    .last_alarm     (last_alarm),
    .last_violation (last_violation),
    .px_avg         (px_avg),
    .py_avg         (py_avg)
  );

  // HISTORY AND SPECTRUM MEMORIES
  logic        window_avg_read;
  logic        window_last_read;
  logic        window_spec_read;
  logic [7:0]  window_addr;
  logic [31:0] window_avg_rdata;
  logic [31:0] window_last_rdata;
  logic [31:0] window_spec_rdata;
  logic [31:0] hist_last_rdata_unused;

  sram_256x32 u_history_avg (
    .clk       (clk_core),
    .test_mode (test_mode),
    .en0       (hist_read | hist_write),
    .we0       (hist_write),
    .addr0     (hist_addr),
    .wdata0    (hist_avg_wdata),
    .rdata0    (hist_avg_rdata),
    .en1       (window_avg_read),
    .addr1     (window_addr),
    .rdata1    (window_avg_rdata)
  );

  sram_256x32 u_history_last (
    .clk       (clk_core),
    .test_mode (test_mode),
    .en0       (hist_write),
    .we0       (hist_write),
    .addr0     (hist_addr),
    .wdata0    (hist_last_wdata),
    .rdata0    (hist_last_rdata_unused),
    .en1       (window_last_read),
    .addr1     (window_addr),
    .rdata1    (window_last_rdata)
  );

  sram_256x32 u_spectrum (
    .clk       (clk_core),
    .test_mode (test_mode),
    .en0       (spec_read | spec_write),
    .we0       (spec_write),
    .addr0     (spec_addr),
    .wdata0    (spec_wdata),
    .rdata0    (spec_rdata),
    .en1       (window_spec_read),
    .addr1     (window_addr),
    .rdata1    (window_spec_rdata)
  );

  // APB
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic [31:0] resp_rdata;
  logic        resp_error;

  apb_bridge u_apb_bridge (
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .resp_valid (resp_valid),
    .resp_rdata (resp_rdata),
    .resp_error (resp_error)
  );

  register_file u_register_file (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .resp_valid        (resp_valid),
    .resp_rdata        (resp_rdata),
    .resp_error        (resp_error),
    .update_period     (update_period),
    .capture_timeout   (capture_timeout),
    .avg_shift         (avg_shift),
    .margin            (margin),
    .alarm_ratio       (alarm_ratio),
    .release_count     (release_count),
    .atten_write       (atten_write),
    .atten_band        (atten_band),
    .atten_value       (atten_value),
    .skip_event        (skip_event),
    .align_event       (align_event),
    .overrun           (overrun),
    .primed            (primed),
    .last_alarm        (last_alarm),
    .last_violation    (last_violation),
    .update_count      (update_count),
    .update_interval   (update_interval),
    .gain_atten        (gain_atten),
    .px_avg            (px_avg),
    .py_avg            (py_avg),
    .window_avg_read   (window_avg_read),
    .window_last_read  (window_last_read),
    .window_spec_read  (window_spec_read),
    .window_addr       (window_addr),
    .window_avg_rdata  (window_avg_rdata),
    .window_last_rdata (window_last_rdata),
    .window_spec_rdata (window_spec_rdata),
    .hist_write        (hist_write),
    .hist_addr         (hist_addr),
    .spec_write        (spec_write),
    .spec_addr         (spec_addr)
  );

  // SCAN
  // The chains are stitched after placement; until then the outputs are held low.
  assign scan_out = '0;

endmodule
