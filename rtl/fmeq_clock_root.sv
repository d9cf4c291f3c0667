// Clock gate and scan_clk mux as one latch and two levels of NAND gates
// The output is (clk & latched enable) | (scan_clk & select), which equals the
// mux only while the enable is low whenever the select is high. The
// controller keeps it so, because the enable opens only in functional mode or
// in the capture window, where the select is low.
module fmeq_clock_root (
  input  logic clk,
  input  logic enable,
  input  logic scan_clk,
  input  logic select,
  output logic clk_out
);

  logic enable_latched;
  logic clock_gated_n;
  logic scan_gated_n;

  sky130_fd_sc_hd__dlxtn_2 u_latch (
    .D      (enable),
    .GATE_N (clk),
    .Q      (enable_latched)
  );

  sky130_fd_sc_hd__nand2_4 u_clock_nand (
    .A (clk),
    .B (enable_latched),
    .Y (clock_gated_n)
  );

  sky130_fd_sc_hd__nand2_2 u_scan_nand (
    .A (scan_clk),
    .B (select),
    .Y (scan_gated_n)
  );

  // Strong enough for the clock tree's first net
  sky130_fd_sc_hd__nand2_8 u_out_nand (
    .A (clock_gated_n),
    .B (scan_gated_n),
    .Y (clk_out)
  );

endmodule
