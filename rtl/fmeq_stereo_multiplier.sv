// Shared 25x16 signed multiplier of the stereo decoder, three register stages
module fmeq_stereo_multiplier (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               issue,
  input  logic signed [24:0] a,
  input  logic signed [15:0] b,
  output logic signed [40:0] product
);

  logic               operand_valid;
  logic               partial_valid;
  logic signed [24:0] a_reg;
  logic signed [15:0] b_reg;
  logic signed [33:0] partial_low;
  logic signed [32:0] partial_high;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      partial_valid <= operand_valid;
    end
  end

  // Operands
  logic operand_clock;

  fmeq_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (1'b0),
    .clk_out     (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    a_reg <= a;
    b_reg <= b;
  end

  // Partial products on the two bytes of b
  logic partial_clock;

  fmeq_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (1'b0),
    .clk_out     (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_low <= a_reg * $signed({1'b0, b_reg[7:0]});
    partial_high <= a_reg * $signed(b_reg[15:8]);
  end

  // Sum
  logic product_clock;

  fmeq_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (1'b0),
    .clk_out     (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product <= (41'(partial_high) <<< 8) + 41'(partial_low);
  end

endmodule
