// 256x32 macro with one read-write and one read port, read data registered beside it
module fmeq_sram (
  input  logic        clk,

  input  logic        enable0,
  input  logic        write0,
  input  logic [7:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,

  input  logic        enable1,
  input  logic [7:0]  address1,
  output logic [31:0] read_data1
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_pending;
  logic        read1_pending;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~enable0),
    .web0   (~write0),
    .wmask0 (4'hF),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~enable1),
    .addr1  (address1),
    .dout1  (dout1)
  );

  // Read data arrives after the falling edge, so it is registered with no logic in front
  always_ff @(posedge clk) begin
    read0_pending <= enable0 & ~write0;
    read1_pending <= enable1;
  end

  // Port 0 read data
  logic read_data0_clock;

  fmeq_clock_gate u_read_data0_gate (
    .clk         (clk),
    .enable      (read0_pending),
    .test_enable (1'b0),
    .clk_out     (read_data0_clock)
  );

  always_ff @(posedge read_data0_clock) begin
    read_data0 <= dout0;
  end

  // Port 1 read data
  logic read_data1_clock;

  fmeq_clock_gate u_read_data1_gate (
    .clk         (clk),
    .enable      (read1_pending),
    .test_enable (1'b0),
    .clk_out     (read_data1_clock)
  );

  always_ff @(posedge read_data1_clock) begin
    read_data1 <= dout1;
  end

endmodule
