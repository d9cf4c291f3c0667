// Three-register synchronizer for a Gray-coded FIFO pointer
module fmeq_fifo_sync #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // A pointer jumps to zero when its side resets. One stage more than the
  // flag synchronizers means the running flag has already dropped when such a
  // jump reaches the output, so a torn value is never used.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= '0;
      stage2 <= '0;
      data_out <= '0;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
      data_out <= stage2;
    end
  end

endmodule
