// Pilot loop and stereo decoder. A short microsequence per MPX word runs the
// 19 kHz pilot loop, forms the sum and difference samples and stores them in
// the decimator's history macro. After every fourth word the sequence goes on
// to the 64-tap low-pass of both paths, then blend, mute and de-emphasis, and
// hands one stereo word to the audio FIFO. One pipelined multiplier and one
// sine table serve every step.
module fmeq_stereo_decoder
  import fmeq_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  dsp_config_t        config_in,
  input  logic [15:0]        blend,
  input  logic [15:0]        mute,
  input  logic signed [17:0] mpx,
  input  logic               mpx_valid,
  output logic signed [23:0] left,
  output logic signed [23:0] right,
  output logic               out_valid,
  output logic               pilot_lock,
  output logic [31:0]        pilot_frequency,

  output logic               history_request,
  output logic               history_write,
  output logic [6:0]         history_address,
  output logic signed [17:0] history_write_data,
  input  logic               history_grant,
  input  logic               history_read_valid,
  input  logic signed [17:0] history_read_data
);

  // 19 kHz at 234.375 kHz with 2^32 per turn
  localparam logic [31:0] NOMINAL_FREQUENCY = 32'd348178682;
  // 50 us de-emphasis at 58.594 kHz, Q1.15
  localparam logic signed [15:0] DEEMPHASIS = 16'sd9476;
  localparam logic signed [19:0] LOCK_LEVEL = 20'sd256;

  typedef enum logic [2:0] {
    IDLE,
    PILOT,
    WRITE_SUM,
    WRITE_DIFF,
    FILTER,
    MATRIX
  } state_t;

  state_t state;
  logic [3:0] step;
  logic [5:0] sample_index;
  logic [1:0] phase;
  logic       restart;
  logic       frequency_load_pending;

  assign restart = config_in.restart;

  // Gains and settings are taken with every MPX word, and the audio word uses
  // the ones taken with the fourth.
  logic signed [17:0] sample;
  logic [15:0]        blend_gain;
  logic [15:0]        mute_gain;
  logic               stereo_enable;
  logic [3:0]         kp_shift;
  logic [3:0]         ki_shift;

  logic sample_clock;

  fmeq_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (state == IDLE && mpx_valid),
    .test_enable (1'b0),
    .clk_out     (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample <= mpx;
    blend_gain <= blend;
    mute_gain <= mute;
    stereo_enable <= config_in.stereo_enable;
    kp_shift <= config_in.pilot_kp_shift;
    ki_shift <= config_in.pilot_ki_shift;
  end

  // Shared sine table and multiplier
  logic [8:0]         sine_phase;
  logic signed [15:0] sine;
  logic               multiply;
  logic signed [24:0] multiply_a;
  logic signed [15:0] multiply_b;
  logic signed [40:0] product;

  fmeq_pilot_sine u_sine (
    .clk   (clk),
    .phase (sine_phase),
    .sine  (sine)
  );

  fmeq_stereo_multiplier u_multiplier (
    .clk     (clk),
    .reset_n (reset_n),
    .issue   (multiply),
    .a       (multiply_a),
    .b       (multiply_b),
    .product (product)
  );

  // Pilot loop state
  logic [31:0]        frequency;
  logic [31:0]        pilot_phase;
  logic signed [23:0] lock_average;
  logic signed [24:0] lock_step;
  logic signed [15:0] sine_pilot;
  logic signed [18:0] phase_error;
  logic signed [18:0] in_phase;
  logic signed [17:0] sum_sample;
  logic signed [17:0] diff_sample;
  logic signed [19:0] lock_level;

  assign lock_level = lock_average[23:4];

  // Filter and matrix state
  logic [7:0]         issue_count;
  logic [6:0]         return_count;
  logic [2:0]         tap_valid;
  logic [2:0]         tap_first;
  logic [2:0]         tap_last;
  logic [2:0]         tap_path;
  logic               path_done;
  logic               path_done_diff;
  logic signed [37:0] accumulator;
  logic signed [23:0] sum_filtered;
  logic signed [23:0] diff_filtered;
  logic signed [23:0] left_mix;
  logic signed [23:0] right_mix;
  logic signed [23:0] left_emphasis;
  logic signed [23:0] right_emphasis;
  logic signed [15:0] tap_coefficient;
  logic [4:0]         coefficient_index;

  // Product views
  logic signed [25:0] product_q15;
  logic signed [26:0] product_q14;
  logic signed [24:0] mix_sum;
  logic signed [24:0] mix_difference;
  logic signed [22:0] pilot_removed;
  logic signed [30:0] rounded;

  assign product_q15 = 26'(product >>> 15);
  assign product_q14 = 27'(product >>> 14);
  assign mix_sum = 25'(sum_filtered) + 25'(diff_filtered);
  assign mix_difference = 25'(sum_filtered) - 25'(diff_filtered);
  assign pilot_removed = 23'(sample) - 23'(product_q15);
  assign rounded = 31'((accumulator + 38'sd64) >>> 7);

  function automatic logic signed [17:0] saturate18(input logic signed [26:0] value);
    if (value > 27'sd131071) begin
      return 18'sd131071;
    end else if (value < -27'sd131072) begin
      return -18'sd131072;
    end
    return 18'(value);
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [30:0] value);
    if (value > 31'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -31'sd8388608) begin
      return -24'sd8388608;
    end
    return 24'(value);
  endfunction

  // Sequencing
  logic filter_done;

  assign filter_done = path_done && path_done_diff;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      step <= '0;
      sample_index <= '0;
      phase <= '0;
      out_valid <= 1'b0;
    end else if (restart) begin
      state <= IDLE;
      step <= '0;
      sample_index <= '0;
      phase <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (mpx_valid) begin
            state <= PILOT;
            step <= '0;
          end
        end
        PILOT: begin
          step <= step + 4'd1;
          if (step == 4'd13) begin
            state <= WRITE_SUM;
          end
        end
        WRITE_SUM: begin
          if (history_grant) begin
            state <= WRITE_DIFF;
          end
        end
        WRITE_DIFF: begin
          if (history_grant) begin
            if (phase == 2'd3) begin
              state <= FILTER;
            end else begin
              state <= IDLE;
              sample_index <= sample_index + 6'd1;
              phase <= phase + 2'd1;
            end
          end
        end
        FILTER: begin
          step <= '0;
          if (filter_done) begin
            state <= MATRIX;
          end
        end
        default: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= IDLE;
            sample_index <= sample_index + 6'd1;
            phase <= phase + 2'd1;
            out_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  // Sine arguments: S and C at the carrier phase, S2 at twice the phase
  always_comb begin
    case (step)
      4'd0: sine_phase = pilot_phase[31:23];
      4'd1: sine_phase = pilot_phase[31:23] + 9'd128;
      default: sine_phase = pilot_phase[30:22];
    endcase
  end

  // Multiplier operands
  always_comb begin
    multiply = 1'b0;
    multiply_a = 25'(sample);
    multiply_b = sine;
    if (state == PILOT) begin
      case (step)
        4'd2: begin
          multiply = 1'b1;
        end
        4'd3: begin
          multiply = 1'b1;
        end
        4'd4: begin
          multiply = 1'b1;
          multiply_b = sine_pilot;
        end
        4'd10: begin
          multiply = 1'b1;
          multiply_a = 25'($signed({lock_level, 1'b0}));
          multiply_b = sine_pilot;
        end
        default: begin
        end
      endcase
    end else if (state == FILTER) begin
      multiply = history_read_valid;
      multiply_a = 25'(history_read_data);
      multiply_b = tap_coefficient;
    end else if (state == MATRIX) begin
      case (step)
        4'd1: begin
          multiply = 1'b1;
          multiply_a = 25'(diff_filtered);
          multiply_b = blend_gain;
        end
        4'd6: begin
          multiply = 1'b1;
          multiply_a = 25'(left_mix);
          multiply_b = mute_gain;
        end
        4'd7: begin
          multiply = 1'b1;
          multiply_a = 25'(right_mix);
          multiply_b = mute_gain;
        end
        4'd10: begin
          multiply = 1'b1;
          multiply_a = 25'(left_mix) - 25'(left_emphasis);
          multiply_b = DEEMPHASIS;
        end
        4'd11: begin
          multiply = 1'b1;
          multiply_a = 25'(right_mix) - 25'(right_emphasis);
          multiply_b = DEEMPHASIS;
        end
        default: begin
        end
      endcase
    end
  end

  // Pilot loop
  logic sine_pilot_clock;

  fmeq_clock_gate u_sine_pilot_gate (
    .clk         (clk),
    .enable      (state == PILOT && step == 4'd1),
    .test_enable (1'b0),
    .clk_out     (sine_pilot_clock)
  );

  always_ff @(posedge sine_pilot_clock) begin
    sine_pilot <= sine;
  end

  logic phase_error_clock;

  fmeq_clock_gate u_phase_error_gate (
    .clk         (clk),
    .enable      (state == PILOT && step == 4'd5),
    .test_enable (1'b0),
    .clk_out     (phase_error_clock)
  );

  always_ff @(posedge phase_error_clock) begin
    phase_error <= 19'(product_q15);
  end

  logic diff_sample_clock;

  fmeq_clock_gate u_diff_sample_gate (
    .clk         (clk),
    .enable      (state == PILOT && step == 4'd6),
    .test_enable (1'b0),
    .clk_out     (diff_sample_clock)
  );

  always_ff @(posedge diff_sample_clock) begin
    diff_sample <= saturate18(product_q14);
  end

  logic in_phase_clock;

  fmeq_clock_gate u_in_phase_gate (
    .clk         (clk),
    .enable      (state == PILOT && step == 4'd7),
    .test_enable (1'b0),
    .clk_out     (in_phase_clock)
  );

  always_ff @(posedge in_phase_clock) begin
    in_phase <= 19'(product_q15);
  end

  logic lock_step_clock;

  fmeq_clock_gate u_lock_step_gate (
    .clk         (clk),
    .enable      (state == PILOT && step == 4'd8),
    .test_enable (1'b0),
    .clk_out     (lock_step_clock)
  );

  always_ff @(posedge lock_step_clock) begin
    lock_step <= (25'(in_phase) <<< 4) - 25'(lock_average);
  end

  logic sum_sample_clock;

  fmeq_clock_gate u_sum_sample_gate (
    .clk         (clk),
    .enable      (state == PILOT && step == 4'd13),
    .test_enable (1'b0),
    .clk_out     (sum_sample_clock)
  );

  always_ff @(posedge sum_sample_clock) begin
    sum_sample <= saturate18(27'(pilot_removed));
  end

  // Frequency load and lock flag
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pilot_lock <= 1'b0;
      frequency_load_pending <= 1'b0;
    end else if (restart) begin
      pilot_lock <= 1'b0;
      frequency_load_pending <= 1'b0;
    end else begin
      if (config_in.pilot_load) begin
        frequency_load_pending <= 1'b1;
      end else if (state == IDLE) begin
        frequency_load_pending <= 1'b0;
      end

      if (state == PILOT && step == 4'd10) begin
        pilot_lock <= lock_level > LOCK_LEVEL;
      end
    end
  end

  // Frequency F takes its own update first, and phi then adds the updated F.
  // A pending host load lands only in IDLE, so inside the gate the state alone
  // tells the load from the update.
  logic frequency_clock;

  fmeq_bank_gate u_frequency_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (restart || (state == IDLE && frequency_load_pending)
              || (state == PILOT && step == 4'd6)),
    .clk_out (frequency_clock)
  );

  always_ff @(posedge frequency_clock or negedge reset_n) begin
    if (!reset_n) begin
      frequency <= NOMINAL_FREQUENCY;
    end else if (restart) begin
      frequency <= NOMINAL_FREQUENCY;
    end else if (state == IDLE) begin
      frequency <= config_in.pilot_frequency;
    end else begin
      frequency <= frequency + 32'(phase_error >>> ki_shift);
    end
  end

  logic pilot_phase_clock;

  fmeq_bank_gate u_pilot_phase_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (restart || (state == PILOT && (step == 4'd6 || step == 4'd7))),
    .clk_out (pilot_phase_clock)
  );

  always_ff @(posedge pilot_phase_clock or negedge reset_n) begin
    if (!reset_n) begin
      pilot_phase <= '0;
    end else if (restart) begin
      pilot_phase <= '0;
    end else if (step == 4'd6) begin
      pilot_phase <= pilot_phase + (32'(phase_error) << kp_shift);
    end else begin
      pilot_phase <= pilot_phase + frequency;
    end
  end

  logic lock_average_clock;

  fmeq_bank_gate u_lock_average_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (restart || (state == PILOT && step == 4'd9)),
    .clk_out (lock_average_clock)
  );

  always_ff @(posedge lock_average_clock or negedge reset_n) begin
    if (!reset_n) begin
      lock_average <= '0;
    end else if (restart) begin
      lock_average <= '0;
    end else begin
      lock_average <= lock_average + 24'(lock_step >>> 8);
    end
  end

  assign pilot_frequency = frequency;

  // History port
  logic [5:0] tap_index;

  assign tap_index = sample_index - issue_count[5:0];

  always_comb begin
    history_request = 1'b0;
    history_write = 1'b0;
    history_address = {1'b0, sample_index};
    history_write_data = sum_sample;
    case (state)
      WRITE_SUM: begin
        history_request = 1'b1;
        history_write = 1'b1;
      end
      WRITE_DIFF: begin
        history_request = 1'b1;
        history_write = 1'b1;
        history_address = {1'b1, sample_index};
        history_write_data = diff_sample;
      end
      FILTER: begin
        history_request = !issue_count[7];
        history_address = {issue_count[6], tap_index};
      end
      default: begin
      end
    endcase
  end

  // Filter taps, the second half mirrored onto the first
  assign coefficient_index = return_count[5] ? ~return_count[4:0] : return_count[4:0];
  assign tap_coefficient = STEREO_COEFFICIENT[coefficient_index];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      return_count <= '0;
      tap_valid <= '0;
      path_done <= 1'b0;
    end else if (restart) begin
      return_count <= '0;
      tap_valid <= '0;
      path_done <= 1'b0;
    end else begin
      if (state != FILTER) begin
        return_count <= '0;
      end else if (history_read_valid) begin
        return_count <= return_count + 7'd1;
      end
      tap_valid <= {tap_valid[1:0], state == FILTER && history_read_valid};
      path_done <= tap_valid[2] && tap_last[2];
    end
  end

  // The gate must stay open outside FILTER, where the count is cleared. Its
  // enable reads the decimator's grant, which is combinational.
  logic issue_count_clock;

  fmeq_bank_gate u_issue_count_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (restart || state != FILTER || (history_request && history_grant)),
    .clk_out (issue_count_clock)
  );

  always_ff @(posedge issue_count_clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_count <= '0;
    end else if (restart) begin
      issue_count <= '0;
    end else if (state != FILTER) begin
      issue_count <= '0;
    end else begin
      issue_count <= issue_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    tap_first <= {tap_first[1:0], return_count[5:0] == 6'd0};
    tap_last <= {tap_last[1:0], return_count[5:0] == 6'd63};
    tap_path <= {tap_path[1:0], return_count[6]};
    path_done_diff <= tap_path[2];
  end

  // Accumulate both paths in turn
  logic accumulator_clock;

  fmeq_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (tap_valid[2]),
    .test_enable (1'b0),
    .clk_out     (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator <= (tap_first[2] ? 38'sd0 : accumulator) + 38'(product);
  end

  logic sum_filtered_clock;

  fmeq_clock_gate u_sum_filtered_gate (
    .clk         (clk),
    .enable      (path_done && !path_done_diff),
    .test_enable (1'b0),
    .clk_out     (sum_filtered_clock)
  );

  always_ff @(posedge sum_filtered_clock) begin
    sum_filtered <= saturate24(rounded);
  end

  // Difference path and blend
  logic diff_filtered_clock;

  fmeq_clock_gate u_diff_filtered_gate (
    .clk         (clk),
    .enable      (state == MATRIX && (step == 4'd0 || step == 4'd4)),
    .test_enable (1'b0),
    .clk_out     (diff_filtered_clock)
  );

  always_ff @(posedge diff_filtered_clock) begin
    if (step == 4'd0) begin
      diff_filtered <= saturate24(rounded);
    end else begin
      diff_filtered <= stereo_enable && pilot_lock ? 24'(product_q15) : 24'sd0;
    end
  end

  // Matrix and mute
  logic left_mix_clock;

  fmeq_clock_gate u_left_mix_gate (
    .clk         (clk),
    .enable      (state == MATRIX && (step == 4'd5 || step == 4'd9)),
    .test_enable (1'b0),
    .clk_out     (left_mix_clock)
  );

  always_ff @(posedge left_mix_clock) begin
    if (step == 4'd5) begin
      left_mix <= saturate24(31'(mix_sum));
    end else begin
      left_mix <= 24'(product_q15);
    end
  end

  logic right_mix_clock;

  fmeq_clock_gate u_right_mix_gate (
    .clk         (clk),
    .enable      (state == MATRIX && (step == 4'd5 || step == 4'd10)),
    .test_enable (1'b0),
    .clk_out     (right_mix_clock)
  );

  always_ff @(posedge right_mix_clock) begin
    if (step == 4'd5) begin
      right_mix <= saturate24(31'(mix_difference));
    end else begin
      right_mix <= 24'(product_q15);
    end
  end

  // De-emphasis
  logic left_emphasis_clock;

  fmeq_bank_gate u_left_emphasis_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (restart || (state == MATRIX && step == 4'd13)),
    .clk_out (left_emphasis_clock)
  );

  always_ff @(posedge left_emphasis_clock or negedge reset_n) begin
    if (!reset_n) begin
      left_emphasis <= '0;
    end else if (restart) begin
      left_emphasis <= '0;
    end else begin
      left_emphasis <= left_emphasis + 24'(product_q15);
    end
  end

  logic right_emphasis_clock;

  fmeq_bank_gate u_right_emphasis_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (restart || (state == MATRIX && step == 4'd14)),
    .clk_out (right_emphasis_clock)
  );

  always_ff @(posedge right_emphasis_clock or negedge reset_n) begin
    if (!reset_n) begin
      right_emphasis <= '0;
    end else if (restart) begin
      right_emphasis <= '0;
    end else begin
      right_emphasis <= right_emphasis + 24'(product_q15);
    end
  end

  assign left = left_emphasis;
  assign right = right_emphasis;

endmodule
