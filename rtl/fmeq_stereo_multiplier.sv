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
  always_ff @(posedge clk) begin
    if (issue) begin
      a_reg <= a;
      b_reg <= b;
    end
  end

  // Partial products on the two bytes of b
  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_low <= a_reg * $signed({1'b0, b_reg[7:0]});
      partial_high <= a_reg * $signed(b_reg[15:8]);
    end
  end

  // Sum
  always_ff @(posedge clk) begin
    if (partial_valid) begin
      product <= (41'(partial_high) <<< 8) + 41'(partial_low);
    end
  end

endmodule
