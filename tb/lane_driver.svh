  // LANES
  real         lane_phase [BANDS];
  int unsigned lane_random [BANDS];             // filler data

  // WINDOW REQUESTS
  // One request per lane may wait while the lane plays filler or an earlier window.
  bit  request_pending [BANDS];
  int  request_update [BANDS];
  real request_time [BANDS];
  real request_delay [BANDS];                   // window starts this long after the request
  bit  request_mark [BANDS];                    // frame mark on sample 0
  bit  request_marks_every_32 [BANDS];
  int  request_align_sample [BANDS];            // sample whose output-tap frame bit is inverted, -1 none
  bit  request_stray_output_mark [BANDS];       // filler just before the window with only the output-tap bit
  bit  request_trailing_mismatch [BANDS];       // filler just after the window with only the output-tap bit
  int  request_partial [BANDS];                 // samples of an aborted first window, 0 none
  real request_pause [BANDS];                   // clock pause after the partial window
  int  request_stop_sample [BANDS];             // sample before which the clock stops, -1 none
  real request_stop [BANDS];

  int      windows_played [BANDS];
  bit      filler_marks [BANDS];                // filler with a frame mark on every 32nd pair
  int      filler_count [BANDS];

  function automatic void clear_request(int lane);
    request_delay[lane] = 0.0;
    request_mark[lane] = 1'b1;
    request_marks_every_32[lane] = 1'b0;
    request_align_sample[lane] = -1;
    request_stray_output_mark[lane] = 1'b0;
    request_trailing_mismatch[lane] = 1'b0;
    request_partial[lane] = 0;
    request_pause[lane] = 0.0;
    request_stop_sample[lane] = -1;
    request_stop[lane] = 0.0;
  endfunction

  // The caller sets the request fields after clear_request and before this.
  function automatic void post_request(int lane, int update);
    if (request_pending[lane])
      report_error($sformatf("lane %0d: window of update %0d requested while update %0d still waits",
                             lane, update, request_update[lane]));
    request_update[lane] = update;
    request_time[lane] = $realtime;
    request_pending[lane] = 1'b1;
  endfunction

  // LANE DRIVER
  // One process per lane makes both the clock and the data from delays alone.
  // Center-aligned DDR: the input-tap word changes a quarter period before
  // each rising edge, the output-tap word a quarter period before each
  // falling edge. Pair layout {frame_in, I_in, Q_in, frame_out, I_out, Q_out}.
  typedef enum int {LANE_FILLER, LANE_STRAY, LANE_PARTIAL, LANE_WINDOW, LANE_TRAILING} lane_step_t;

  lane_step_t lane_step [BANDS];
  int         lane_sample [BANDS];
  int         active_update [BANDS];
  bit         active_mark [BANDS];
  bit         active_every_32 [BANDS];
  int         active_align_sample [BANDS];
  bit         active_trailing [BANDS];
  int         active_partial [BANDS];
  real        active_pause [BANDS];
  int         active_stop_sample [BANDS];
  real        active_stop [BANDS];

  function automatic logic [23:0] filler_word(int lane);
    lane_random[lane] ^= lane_random[lane] << 13;
    lane_random[lane] ^= lane_random[lane] >> 17;
    lane_random[lane] ^= lane_random[lane] << 5;
    return lane_random[lane][23:0];
  endfunction

  function automatic logic [49:0] filler_pair(int lane, bit frame_in, bit frame_out);
    logic [23:0] input_word;
    logic [23:0] output_word;
    input_word = filler_word(lane);
    output_word = filler_word(lane);
    return {frame_in, input_word, frame_out, output_word};
  endfunction

  function automatic void take_request(int lane);
    active_update[lane] = request_update[lane];
    active_mark[lane] = request_mark[lane];
    active_every_32[lane] = request_marks_every_32[lane];
    active_align_sample[lane] = request_align_sample[lane];
    active_trailing[lane] = request_trailing_mismatch[lane];
    active_partial[lane] = request_partial[lane];
    active_pause[lane] = request_pause[lane];
    active_stop_sample[lane] = request_stop_sample[lane];
    active_stop[lane] = request_stop[lane];
    request_pending[lane] = 1'b0;
    lane_sample[lane] = 0;
    if (request_stray_output_mark[lane])
      lane_step[lane] = LANE_STRAY;
    else if (active_partial[lane] > 0)
      lane_step[lane] = LANE_PARTIAL;
    else
      lane_step[lane] = LANE_WINDOW;
  endfunction

  // The next pair of a lane, and how long its clock stays low before the pair's rising edge.
  function automatic logic [49:0] next_pair(int lane, output real hold);
    logic [47:0] sample;
    bit          frame_in;
    int          n;
    hold = 0.0;
    if (lane_step[lane] == LANE_FILLER) begin
      if (!(request_pending[lane] && $realtime >= request_time[lane] + request_delay[lane])) begin
        frame_in = filler_marks[lane] && filler_count[lane] % 32 == 0;
        filler_count[lane]++;
        return filler_pair(lane, frame_in, frame_in);
      end
      take_request(lane);
    end
    n = lane_sample[lane];
    lane_sample[lane]++;
    case (lane_step[lane])
      LANE_STRAY: begin
        if (n == 1) begin
          lane_sample[lane] = 0;
          lane_step[lane] = active_partial[lane] > 0 ? LANE_PARTIAL : LANE_WINDOW;
        end
        return filler_pair(lane, 1'b0, n == 0);
      end
      LANE_PARTIAL: begin
        if (n == active_partial[lane] - 1) begin
          lane_sample[lane] = 0;
          lane_step[lane] = LANE_WINDOW;
        end
        return filler_pair(lane, n == 0, n == 0);
      end
      LANE_WINDOW: begin
        if (n == 0 && active_partial[lane] > 0)
          hold = active_pause[lane];
        if (n == active_stop_sample[lane])
          hold = active_stop[lane];
        if (n == SAMPLES - 1) begin
          lane_sample[lane] = 0;
          windows_played[lane]++;
          lane_step[lane] = active_trailing[lane] ? LANE_TRAILING : LANE_FILLER;
        end
        sample = window_sample(active_update[lane], lane, n);
        frame_in = active_mark[lane] && (n == 0 || (active_every_32[lane] && n % 32 == 0));
        return {frame_in, sample[47:24], frame_in ^ (n == active_align_sample[lane]), sample[23:0]};
      end
      default: begin
        lane_step[lane] = LANE_FILLER;
        return filler_pair(lane, 1'b0, 1'b1);
      end
    endcase
  endfunction

  task automatic lane_process(int lane);
    logic [49:0] pair;
    real         hold;
    pair = next_pair(lane, hold);
    lane_frame[lane] = pair[49];
    lane_data[24 * lane +: 24] = pair[48:25];
    #(lane_phase[lane] + hold);
    forever begin
      lane_clk[lane] = 1'b1;
      #(LANE_PERIOD / 4.0);
      lane_frame[lane] = pair[24];
      lane_data[24 * lane +: 24] = pair[23:0];
      #(LANE_PERIOD / 4.0);
      lane_clk[lane] = 1'b0;
      #(LANE_PERIOD / 4.0);
      pair = next_pair(lane, hold);
      lane_frame[lane] = pair[49];
      lane_data[24 * lane +: 24] = pair[48:25];
      #(LANE_PERIOD / 4.0 + hold);
    end
  endtask

  task automatic start_lanes();
    for (int lane = 0; lane < BANDS; lane++) begin
      lane_phase[lane] = LANE_PERIOD * real'(random_word() % 10000) / 10000.0;
      lane_random[lane] = random_word() | 1;
      lane_step[lane] = LANE_FILLER;
      request_pending[lane] = 1'b0;
      windows_played[lane] = 0;
      filler_marks[lane] = 1'b0;
      filler_count[lane] = 0;
      clear_request(lane);
    end
    note($sformatf("lane clock phases %.3f %.3f %.3f %.3f ns",
                   lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3]));
    fork
      lane_process(0);
      lane_process(1);
      lane_process(2);
      lane_process(3);
    join_none
  endtask
