// Spike blanker. Every frequency sample enters a nine-sample register delay
// line and leaves it eight samples later. A large step between neighbouring
// samples opens a window, and five samples later the seven samples around the
// step are replaced on their way out by a line between the untouched samples on
// either side. Detection, ramp and output each take one cycle after the shift.
module fmeq_blanker (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               restart,
  input  logic               enable,
  input  logic [15:0]        threshold,
  input  logic signed [15:0] in_sample,
  input  logic               in_valid,
  output logic signed [15:0] out_sample,
  output logic               out_valid,
  output logic [15:0]        spike_count
);

  localparam int DELAY = 8;
  localparam int GUARD = 8;
  localparam int RIGHT_EDGE = 5;
  localparam int RAMP_LENGTH = 7;

  logic signed [15:0] line [DELAY + 1];
  logic signed [16:0] difference;
  logic [16:0]        magnitude;
  logic               detect_stage;
  logic               output_stage;

  logic [3:0]         window_age;
  logic [2:0]         ramp_index;
  logic               ramp_active;
  logic signed [15:0] left;
  logic signed [16:0] slope;
  logic signed [19:0] ramp;
  logic [3:0]         warmup;
  logic               spike;

  logic signed [19:0] ramp_offset;
  logic signed [15:0] ramp_sample;

  // Delay line
  logic line_clock;

  fmeq_bank_gate u_line_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (in_valid || restart),
    .clk_out (line_clock)
  );

  always_ff @(posedge line_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i <= DELAY; i++) begin
        line[i] <= '0;
      end
    end else if (restart) begin
      for (int i = 0; i <= DELAY; i++) begin
        line[i] <= '0;
      end
    end else begin
      line[0] <= in_sample;
      for (int i = 1; i <= DELAY; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  // Step size
  logic difference_clock;

  fmeq_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (1'b0),
    .clk_out     (difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    difference <= 17'(in_sample) - 17'(line[0]);
  end

  // Detect stage, shared with the ramp
  logic detect_clock;

  fmeq_clock_gate u_detect_gate (
    .clk         (clk),
    .enable      (detect_stage),
    .test_enable (1'b0),
    .clk_out     (detect_clock)
  );

  always_ff @(posedge detect_clock) begin
    magnitude <= difference < 0 ? 17'(-difference) : 17'(difference);
  end

  // Window state
  assign spike = enable && magnitude > 17'(threshold) && window_age >= 4'(GUARD);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      detect_stage <= 1'b0;
      output_stage <= 1'b0;
      window_age <= 4'(GUARD);
      ramp_index <= '0;
      ramp_active <= 1'b0;
      warmup <= '0;
    end else if (restart) begin
      detect_stage <= 1'b0;
      output_stage <= 1'b0;
      window_age <= 4'(GUARD);
      ramp_index <= '0;
      ramp_active <= 1'b0;
      warmup <= '0;
    end else begin
      detect_stage <= in_valid;
      output_stage <= detect_stage;

      if (output_stage) begin
        if (spike) begin
          window_age <= '0;
        end else if (window_age < 4'(GUARD)) begin
          window_age <= window_age + 4'd1;
        end

        if (window_age == 4'(RIGHT_EDGE - 1)) begin
          ramp_active <= 1'b1;
          ramp_index <= 3'd1;
        end else if (ramp_active) begin
          ramp_active <= ramp_index != 3'(RAMP_LENGTH);
          ramp_index <= ramp_index + 3'd1;
        end

        if (warmup != 4'(DELAY)) begin
          warmup <= warmup + 4'd1;
        end
      end
    end
  end

  // The spike counter saturates and keeps its count through a restart.
  logic spike_count_clock;

  fmeq_bank_gate u_spike_count_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (output_stage && spike && spike_count != 16'hFFFF && !restart),
    .clk_out (spike_count_clock)
  );

  always_ff @(posedge spike_count_clock or negedge reset_n) begin
    if (!reset_n) begin
      spike_count <= '0;
    end else begin
      spike_count <= spike_count + 16'd1;
    end
  end

  // Ramp between the window edges
  logic edge_clock;

  fmeq_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (output_stage && window_age == 4'(RIGHT_EDGE - 1)),
    .test_enable (1'b0),
    .clk_out     (edge_clock)
  );

  always_ff @(posedge edge_clock) begin
    left <= line[DELAY];
    slope <= 17'(line[0]) - 17'(line[DELAY]);
  end

  always_ff @(posedge detect_clock) begin
    ramp <= ramp_active ? ramp + 20'(slope) : '0;
  end

  assign ramp_offset = ramp >>> 3;
  assign ramp_sample = left + 16'(ramp_offset);

  // Output
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (restart) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= output_stage;
    end
  end

  logic out_sample_clock;

  fmeq_bank_gate u_out_sample_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (output_stage || restart),
    .clk_out (out_sample_clock)
  );

  always_ff @(posedge out_sample_clock or negedge reset_n) begin
    if (!reset_n) begin
      out_sample <= '0;
    end else if (restart) begin
      out_sample <= '0;
    end else if (warmup != 4'(DELAY)) begin
      out_sample <= '0;
    end else if (ramp_active) begin
      out_sample <= ramp_sample;
    end else begin
      out_sample <= line[DELAY];
    end
  end

endmodule
