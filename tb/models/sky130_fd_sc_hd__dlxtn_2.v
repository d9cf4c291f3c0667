// Simulation model of the kit's latch: open while GATE_N is low
module sky130_fd_sc_hd__dlxtn_2 (
  input  wire D,
  input  wire GATE_N,
  output wire Q
);

  reg state;

  always_latch begin
    if (!GATE_N) begin
      state = D;
    end
  end

  assign Q = state;

endmodule
