// Far half of a host bridge, in the clock domain of the registers it serves.
// A synchronized req captures the held request and presents it to the domain
// as a memory request. The response is held with ack until req falls. A req
// that falls before service drops the request, and nothing is served after
// reset until req has been seen low, so a stale req from before is never served.
// The response word has no reset and loads only when a service completes, so
// a reset of this domain never changes it while the hclk half may still take
// it behind an ack that it has already synchronized.
module fmeq_bridge_target
  import fmeq_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             ready,

  input  logic             req,
  input  logic             req_write,
  input  logic [11:0]      req_address,
  input  logic [31:0]      req_write_data,
  output logic             ack,
  output logic             busy,
  output logic             alive,
  output logic [31:0]      ack_read_data,

  output memory_request_t  host_request,
  output logic [13:0]      host_address,
  input  memory_response_t host_response
);

  logic        req_seen;
  logic        linked;
  logic        armed;
  logic        serving;
  logic        accept;
  logic        write;
  logic [11:0] address;
  logic [31:0] write_data;

  // The synchronizer resets to 1, so only a req really seen low arms this half
  // after its reset.
  fmeq_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (req),
    .data_out (req_seen)
  );

  assign busy = req_seen;

  // Link and arming
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      linked <= 1'b0;
    end else if (!req_seen) begin
      linked <= 1'b1;
    end
  end

  assign accept = armed & req_seen & ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else if (!req_seen) begin
      armed <= 1'b1;
    end else if (accept) begin
      armed <= 1'b0;
    end
  end

  // Alive stays low after reset until req has been seen low. The hclk half
  // therefore always sees the reset and ends a waiting transfer with ERROR.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      alive <= 1'b0;
    end else begin
      alive <= ready & linked;
    end
  end

  // Request capture
  logic request_clock;

  fmeq_bank_gate u_request_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (accept),
    .clk_out (request_clock)
  );

  always_ff @(posedge request_clock or negedge reset_n) begin
    if (!reset_n) begin
      write <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else begin
      write <= req_write;
      address <= req_address;
      write_data <= req_write_data;
    end
  end

  // Service
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      serving <= 1'b0;
    end else if (accept) begin
      serving <= 1'b1;
    end else if (host_response.done | ~req_seen | ~ready) begin
      serving <= 1'b0;
    end
  end

  assign host_request.request = serving & req_seen & ready;
  assign host_request.write = write;
  assign host_request.address = address[7:0];
  assign host_request.write_data = write_data;
  assign host_address = {address, 2'b00};

  // Held response
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ack <= 1'b0;
    end else if (serving & host_response.done & req_seen) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  // serving is cleared by the reset, so the gate stays shut through it
  logic ack_read_data_clock;

  fmeq_clock_gate u_ack_read_data_gate (
    .clk         (clk),
    .enable      (serving & host_response.done),
    .test_enable (1'b0),
    .clk_out     (ack_read_data_clock)
  );

  always_ff @(posedge ack_read_data_clock) begin
    ack_read_data <= host_response.read_data;
  end

endmodule
