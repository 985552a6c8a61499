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

  localparam int MARGIN_W = 16;
  localparam int SCALED_W = MARGIN_W + POWER_W;         // MARGIN x PXavg
  localparam int LIMIT_W = SCALED_W + POWER_W - 16;     // MARGIN x PXavg x PYavg / 2^16
  localparam int SPLIT = 34;                            // comparator halves
  localparam logic [5:0] ATTEN_MAX = 6'd63;

  typedef enum logic [3:0] {
    IDLE,
    X_DELTA,
    X_AVERAGE,
    Y_DELTA,
    Y_AVERAGE,
    SCALE,
    REPACK,
    PRODUCT,
    COMPARE,
    DECIDE
  } margin_state_t;

  margin_state_t state;

  logic [1:0]                    band;             // band under the margin check
  logic                          band_primed;
  logic [ENERGY_W-1:0]           energy_held;
  logic signed [POWER_W:0]       x_delta;          // P, then P - Pavg
  logic signed [POWER_W:0]       y_delta;
  logic [BANDS-1:0][POWER_W-1:0] x_average;
  logic [BANDS-1:0][POWER_W-1:0] y_average;
  logic [5:0]                    steps_left;

  // AVERAGING
  // The two taps share one subtractor and one adder, x first. Pavg + (P - Pavg)
  // equals P, so an unprimed band takes the whole difference.
  logic                    on_x;
  logic [POWER_W-1:0]      average;
  logic signed [POWER_W:0] delta;
  logic signed [POWER_W:0] difference;
  logic signed [POWER_W:0] step;
  logic [POWER_W-1:0]      average_next;

  assign on_x = state inside {X_DELTA, X_AVERAGE, SCALE};
  assign average = on_x ? x_average[band] : y_average[band];
  assign delta = on_x ? x_delta : y_delta;
  assign difference = delta - $signed({1'b0, average});
  assign step = band_primed ? delta >>> avg_shift : delta;
  assign average_next = POWER_W'($signed({1'b0, average}) + step);

  // SHIFT-ADD MULTIPLIER
  // Right-shifting product register {upper, lower} with a 32-bit adder:
  // MARGIN x PXavg in 16 steps, then that 47-bit product x PYavg in 47 steps.
  logic [POWER_W-1:0]  upper;
  logic [SCALED_W-1:0] lower;
  logic [POWER_W:0]    partial_sum;
  logic [LIMIT_W-1:0]  limit;

  assign partial_sum = {1'b0, upper} + (lower[0] ? {1'b0, average} : '0);
  assign limit = {upper, lower[SCALED_W-1:16]};

  // COMPARISON
  // E x 2^16 > bound holds exactly when E > bound >> 16, compared in two halves.
  logic energy_above_high;
  logic energy_level_high;
  logic energy_above_low;
  logic violation;

  assign violation = state == DECIDE && band_primed
                     && (energy_above_high || (energy_level_high && energy_above_low));

  // MARGIN STATE MACHINE
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      band <= '0;
      band_primed <= 1'b0;
      steps_left <= '0;
      x_average <= '0;
      y_average <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (margin_valid) begin
            band <= margin_band;
            band_primed <= primed[margin_band];
            state <= X_DELTA;
          end
        end
        X_DELTA:
          state <= X_AVERAGE;
        X_AVERAGE: begin
          x_average[band] <= average_next;
          state <= Y_DELTA;
        end
        Y_DELTA:
          state <= Y_AVERAGE;
        Y_AVERAGE: begin
          y_average[band] <= average_next;
          steps_left <= 6'(MARGIN_W - 1);
          state <= SCALE;
        end
        SCALE: begin
          steps_left <= steps_left - 6'd1;
          if (steps_left == '0)
            state <= REPACK;
        end
        REPACK: begin
          steps_left <= 6'(SCALED_W - 1);
          state <= PRODUCT;
        end
        PRODUCT: begin
          steps_left <= steps_left - 6'd1;
          if (steps_left == '0)
            state <= COMPARE;
        end
        COMPARE:
          state <= DECIDE;
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    case (state)
      IDLE: begin
        energy_held <= energy;
        x_delta <= {1'b0, px};
        y_delta <= {1'b0, py};
      end
      X_DELTA:
        x_delta <= difference;
      Y_DELTA:
        y_delta <= difference;
      Y_AVERAGE: begin
        upper <= '0;
        lower <= SCALED_W'(margin);
      end
      SCALE, PRODUCT: begin
        upper <= partial_sum[POWER_W:1];
        lower <= {partial_sum[0], lower[SCALED_W-1:1]};
      end
      REPACK: begin
        upper <= '0;
        lower <= {upper, lower[SCALED_W-1 -: MARGIN_W]};
      end
      COMPARE: begin
        energy_above_high <= energy_held[ENERGY_W-1:SPLIT] > (ENERGY_W-SPLIT)'(limit[LIMIT_W-1:SPLIT]);
        energy_level_high <= energy_held[ENERGY_W-1:SPLIT] == (ENERGY_W-SPLIT)'(limit[LIMIT_W-1:SPLIT]);
        energy_above_low <= energy_held[SPLIT-1:0] > limit[SPLIT-1:0];
      end
      default: ;
    endcase
  end

  assign px_avg = x_average;
  assign py_avg = y_average;

  // BAND EVENTS
  logic [BANDS-1:0][5:0] atten;
  logic [BANDS-1:0][7:0] clean_count;
  logic [BANDS-1:0]      stepped;
  logic [BANDS-1:0]      alarm_seen;
  logic [BANDS-1:0]      violation_seen;
  logic [BANDS-1:0]      written;
  logic [BANDS-1:0]      violated;
  logic [BANDS-1:0]      alarmed;
  logic [BANDS-1:0]      evaluated;
  logic [BANDS-1:0]      backoff;
  logic [BANDS-1:0]      clean;
  logic [BANDS-1:0]      release_due;
  logic [7:0]            eval_count_next;
  logic                  release_reached;

  // Only eval_band ends its evaluation, so one incrementer serves every band.
  // A count only stays when it is below RELEASE_COUNT, so count + 1 fits 8 bits,
  // and a RELEASE_COUNT of 0 acts as 1 without a special case.
  assign eval_count_next = clean_count[eval_band] + 8'd1;
  assign release_reached = eval_count_next >= release_count;

  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      written[b] = atten_write && atten_band == 2'(b);
      violated[b] = violation && band == 2'(b);
      alarmed[b] = alarm && alarm_band == 2'(b);
      evaluated[b] = eval_done && eval_band == 2'(b);
    end
  end

  assign backoff = (violated | alarmed) & ~stepped;
  assign clean = evaluated & ~stepped;
  assign release_due = clean & {BANDS{release_reached}};

  // ATTENUATION AND RELEASE
  // An APB write wins over an engine decision in the same cycle; the band
  // still counts as stepped, so its evaluation end gives no second strobe.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      atten <= {BANDS{ATTEN_RESET}};
      clean_count <= '0;
      stepped <= '0;
      alarm_seen <= '0;
      violation_seen <= '0;
      primed <= '0;
      last_alarm <= '0;
      last_violation <= '0;
      gain_strobe <= '0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        if (written[b])
          atten[b] <= atten_value;
        else if (backoff[b])
          atten[b] <= atten[b] + 6'(atten[b] != ATTEN_MAX);
        else if (release_due[b])
          atten[b] <= atten[b] - 6'(atten[b] != 6'd0);

        if (written[b] || backoff[b] || release_due[b])
          clean_count[b] <= '0;
        else if (clean[b])
          clean_count[b] <= eval_count_next;

        if (update_start) begin
          stepped[b] <= 1'b0;
          alarm_seen[b] <= 1'b0;
          violation_seen[b] <= 1'b0;
        end else begin
          if (backoff[b])
            stepped[b] <= 1'b1;
          if (alarmed[b])
            alarm_seen[b] <= 1'b1;
          if (violated[b])
            violation_seen[b] <= 1'b1;
        end

        if (evaluated[b]) begin
          primed[b] <= 1'b1;
          last_alarm[b] <= alarm_seen[b];
          last_violation[b] <= violation_seen[b];
        end
      end

      gain_strobe <= written | backoff | clean;
    end
  end

  assign gain_atten = atten;

  // ASSERTIONS
  logic [5:0] alarm_band_atten;

  assign alarm_band_atten = atten[alarm_band];

  assert property (@(posedge clk_core) disable iff (!rst_n)
    $past(alarm) |-> atten[$past(alarm_band)] == $past(alarm_band_atten) + 6'd1
                     || ($past(alarm_band_atten) == ATTEN_MAX && atten[$past(alarm_band)] == ATTEN_MAX)
                     || $past(stepped[alarm_band])
                     || $past(atten_write && atten_band == alarm_band))
    else $error("alarm of band %0d did not reach its attenuation", $past(alarm_band));

  assert property (@(posedge clk_core) disable iff (!rst_n)
    margin_valid |-> state == IDLE)
    else $error("margin check of band %0d started while the previous one runs", margin_band);

endmodule
