// Simulation model of the kit's two-input NAND gate
module sky130_fd_sc_hd__nand2_4 (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = ~(A & B);

endmodule
