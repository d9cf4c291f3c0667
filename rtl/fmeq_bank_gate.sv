// Clock gate of a register bank with an asynchronous reset. The gate is held
// open while the domain is in reset, so that the bank sees clock edges in
// reset as it would ungated; a simulation that starts in reset then gives
// the bank its reset values. Banks without a reset use fmeq_clock_gate.
module fmeq_bank_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  output logic clk_out
);

  fmeq_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | ~reset_n),
    .test_enable (1'b0),
    .clk_out     (clk_out)
  );

endmodule
