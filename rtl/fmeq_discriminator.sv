// FM discriminator. A serial CORDIC in vectoring mode turns each equalizer
// output into its phase, one micro-rotation per cycle over 14 cycles, after a
// half-turn pre-rotation that brings the vector into the right half-plane. The
// phase step to the previous sample is the instantaneous frequency.
module fmeq_discriminator
  import fmeq_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               restart,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               in_valid,
  output logic signed [15:0] frequency,
  output logic               out_valid
);

  logic signed [19:0] x;
  logic signed [19:0] q;
  logic [15:0]        z;
  logic [15:0]        previous_phase;
  logic [3:0]         step;
  logic               busy;
  logic               finish;

  logic signed [19:0] in_x;
  logic signed [19:0] in_q_wide;
  logic signed [19:0] x_shifted;
  logic signed [19:0] q_shifted;

  assign in_x = 20'(in_i);
  assign in_q_wide = 20'(in_q);
  assign x_shifted = x >>> step;
  assign q_shifted = q >>> step;

  // Sequencing
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      finish <= 1'b0;
      step <= '0;
    end else if (restart) begin
      busy <= 1'b0;
      finish <= 1'b0;
      step <= '0;
    end else begin
      finish <= busy && step == 4'(CORDIC_STEPS - 1);
      if (in_valid) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        if (step == 4'(CORDIC_STEPS - 1)) begin
          busy <= 1'b0;
        end
        step <= step + 4'd1;
      end
    end
  end

  // Rotation. Without a new sample the gate opens only while busy, when step
  // is within the angle table, and the read needs no guard of its own.
  logic rotation_clock;

  fmeq_clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (in_valid || busy),
    .test_enable (1'b0),
    .clk_out     (rotation_clock)
  );

  always_ff @(posedge rotation_clock) begin
    if (in_valid) begin
      if (in_i < 0) begin
        x <= -in_x;
        q <= -in_q_wide;
        z <= 16'h8000;
      end else begin
        x <= in_x;
        q <= in_q_wide;
        z <= 16'h0000;
      end
    end else if (q >= 0) begin
      x <= x + q_shifted;
      q <= q - x_shifted;
      z <= z + CORDIC_ANGLE[step];
    end else begin
      x <= x - q_shifted;
      q <= q + x_shifted;
      z <= z - CORDIC_ANGLE[step];
    end
  end

  // Phase step
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (restart) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= finish;
    end
  end

  logic phase_step_clock;

  fmeq_bank_gate u_phase_step_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (finish || restart),
    .clk_out (phase_step_clock)
  );

  always_ff @(posedge phase_step_clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_phase <= '0;
      frequency <= '0;
    end else if (restart) begin
      previous_phase <= '0;
      frequency <= '0;
    end else begin
      frequency <= z - previous_phase;
      previous_phase <= z;
    end
  end

endmodule
