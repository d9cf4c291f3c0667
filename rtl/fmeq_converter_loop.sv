// Ratio loop of the sample-rate converter, one update per output word.
// The ratio is held between an eighth of the nominal ratio and the largest
// Q8.24 word, so the read position always advances and the lead of a
// stopped stream runs out into the underrun path at every KP, KI and
// TARGET_LEAD. While the ratio sits on the floor, a negative lead error
// leaves the integral alone, so a gap does not wind it up.
module fmeq_converter_loop (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               start,
  input  logic signed [11:0] lead,
  input  logic [3:0]         target_lead,
  input  logic [3:0]         kp_shift,
  input  logic [3:0]         ki_shift,
  output logic [31:0]        ratio
);

  localparam logic [31:0] NOMINAL_RATIO = 32'h0138_8000;
  localparam logic signed [34:0] NOMINAL_WIDE = 35'sh0_0138_8000;
  localparam logic [31:0] RATIO_FLOOR = 32'h0027_1000;

  logic [2:0]         stage;
  logic [12:0]        difference;
  logic signed [8:0]  error;
  logic signed [8:0]  error_clamped;
  logic [4:0]         shift;
  logic signed [32:0] scaled;
  logic signed [31:0] integral;
  logic signed [33:0] integral_sum;
  logic signed [31:0] integral_clamped;
  logic signed [34:0] ratio_sum;
  logic [31:0]        ratio_clamped;
  logic               below_floor;
  logic               floored;

  // Lead error
  assign difference = {lead[11], lead} - {9'd0, target_lead};

  always_comb begin
    if (difference[12:8] == 5'b00000 || difference[12:8] == 5'b11111) begin
      error_clamped = difference[8:0];
    end else if (difference[12]) begin
      error_clamped = -9'sd256;
    end else begin
      error_clamped = 9'sd255;
    end
  end

  // Shared shifter, integral term first
  assign shift = stage[0] ? 5'd24 - {1'b0, ki_shift} : 5'd24 - {1'b0, kp_shift};

  // Integral with saturation
  assign integral_sum = 34'(integral) + 34'(scaled);

  always_comb begin
    if (integral_sum[33:31] == 3'b000 || integral_sum[33:31] == 3'b111) begin
      integral_clamped = integral_sum[31:0];
    end else if (integral_sum[33]) begin
      integral_clamped = 32'sh8000_0000;
    end else begin
      integral_clamped = 32'sh7FFF_FFFF;
    end
  end

  // Ratio held between the floor and the largest unsigned Q8.24 word
  assign ratio_sum = NOMINAL_WIDE + 35'(integral) + 35'(scaled);

  assign below_floor = ratio_sum[34] || ratio_sum[33:0] < 34'(RATIO_FLOOR);

  always_comb begin
    if (below_floor) begin
      ratio_clamped = RATIO_FLOOR;
    end else if (ratio_sum[33:32] != 2'd0) begin
      ratio_clamped = '1;
    end else begin
      ratio_clamped = ratio_sum[31:0];
    end
  end

  // Update sequence
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[1:0], start};
    end
  end

  logic error_clock;

  fmeq_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (1'b0),
    .clk_out     (error_clock)
  );

  always_ff @(posedge error_clock) begin
    error <= error_clamped;
  end

  logic scaled_clock;

  fmeq_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (stage[0] | stage[1]),
    .test_enable (1'b0),
    .clk_out     (scaled_clock)
  );

  always_ff @(posedge scaled_clock) begin
    scaled <= 33'(error) <<< shift;
  end

  logic integral_clock;

  fmeq_bank_gate u_integral_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (stage[1] & ~(floored & error[8])),
    .clk_out (integral_clock)
  );

  always_ff @(posedge integral_clock or negedge reset_n) begin
    if (!reset_n) begin
      integral <= '0;
    end else begin
      integral <= integral_clamped;
    end
  end

  logic ratio_clock;

  fmeq_bank_gate u_ratio_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (stage[2]),
    .clk_out (ratio_clock)
  );

  always_ff @(posedge ratio_clock or negedge reset_n) begin
    if (!reset_n) begin
      ratio <= NOMINAL_RATIO;
      floored <= 1'b0;
    end else begin
      ratio <= ratio_clamped;
      floored <= below_floor;
    end
  end

endmodule
