// hclk half of a four-phase bridge into one far clock domain.
// A transfer from the bus side raises req with the address and data held in
// registers, and ends when the synchronized ack rises or the far side is seen
// down. A new req is raised only once the far side has seen the previous req
// fall (busy and ack low), so the held data never changes under its capture.
module fmeq_bridge_host (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        transfer,
  input  logic        transfer_write,
  input  logic [11:0] transfer_address,
  input  logic [31:0] transfer_write_data,
  output logic        transfer_done,
  output logic        transfer_error,
  output logic [31:0] transfer_read_data,
  output logic        far_alive,

  output logic        req,
  output logic        req_write,
  output logic [11:0] req_address,
  output logic [31:0] req_write_data,
  input  logic        ack,
  input  logic        busy,
  input  logic        alive,
  input  logic [31:0] ack_read_data
);

  logic ack_seen;
  logic busy_seen;
  logic alive_seen;
  logic launch;

  // These reset to 1, so that a transfer just after hresetn waits for the far
  // side's real state instead of being refused.
  fmeq_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  fmeq_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (busy),
    .data_out (busy_seen)
  );

  fmeq_sync #(.RESET_VALUE(1'b1)) u_alive_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (alive),
    .data_out (alive_seen)
  );

  assign far_alive = alive_seen;

  // Handshake
  assign launch = transfer & ~req & alive_seen & ~ack_seen & ~busy_seen;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (ack_seen | ~alive_seen) begin
      req <= 1'b0;
    end
  end

  // The held request is left out of reset on purpose. After hresetn the far
  // side may still capture it until it has seen req fall, so it must not move.
  logic request_clock;

  fmeq_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (1'b0),
    .clk_out     (request_clock)
  );

  always_ff @(posedge request_clock) begin
    req_write <= transfer_write;
    req_address <= transfer_address;
    req_write_data <= transfer_write_data;
  end

  // Completion
  assign transfer_done = transfer & ((req & ack_seen) | ~alive_seen);
  assign transfer_error = transfer & ~alive_seen & ~(req & ack_seen);
  assign transfer_read_data = ack_read_data;

endmodule
