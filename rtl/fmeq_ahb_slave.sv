// AHB-Lite slave for the fmeq registers and memories.
// The address phase is decoded at once. Bad transfers and transfers to a far
// domain that is down get the two-cycle ERROR response, and every other
// transfer waits in the data phase while its domain's bridge runs. The far
// halves of both bridges are instantiated here and run in their own clocks.
module fmeq_ahb_slave
  import fmeq_pkg::*;
(
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             hsel,
  input  logic [13:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic             hresp,
  output logic [31:0]      hrdata,

  input  logic             dsp_clk,
  input  logic             dsp_reset_n,
  input  logic             dsp_ready,
  output memory_request_t  dsp_request,
  output logic [13:0]      dsp_address,
  input  memory_response_t dsp_response,

  input  logic             aud_clk,
  input  logic             aud_reset_n,
  input  logic             aud_ready,
  output memory_request_t  aud_request,
  output logic [13:0]      aud_address,
  input  memory_response_t aud_response
);

  localparam logic [2:0] WORD_SIZE = 3'b010;

  logic        transfer_valid;
  logic        word_transfer;
  logic        dsp_page;
  logic        aud_page;
  logic        weight_region;
  logic        decimator_region;
  logic        converter_region;
  logic        to_dsp;
  logic        to_aud;
  logic        rejected;

  logic        waiting;
  logic        target_aud;
  logic        write;
  logic [11:0] address;

  logic        dsp_done;
  logic        dsp_error;
  logic [31:0] dsp_read_data;
  logic        dsp_alive_seen;
  logic        aud_done;
  logic        aud_error;
  logic [31:0] aud_read_data;
  logic        aud_alive_seen;
  logic        done;
  logic        error;

  // Address phase decode
  assign transfer_valid = hsel & hready & htrans[1];
  assign word_transfer = (hsize == WORD_SIZE) & (haddr[1:0] == 2'b00);

  assign dsp_page = haddr[13:8] == DSP_REGISTER_BASE[13:8];
  assign aud_page = haddr[13:8] == AUD_REGISTER_BASE[13:8];
  assign weight_region = (haddr[13:12] == WEIGHT_BASE[13:12]) & (int'(haddr[11:10]) < LANES);
  assign decimator_region = haddr[13:10] == DECIMATOR_COEFFICIENT_BASE[13:10];
  assign converter_region = haddr[13:10] == CONVERTER_COEFFICIENT_BASE[13:10];

  assign to_dsp = dsp_page | weight_region | decimator_region;
  assign to_aud = aud_page | converter_region;

  assign rejected = ~word_transfer
                  | ~(to_dsp | to_aud)
                  | (to_dsp & ~dsp_alive_seen)
                  | (to_aud & ~aud_alive_seen);

  // Data phase
  assign done = target_aud ? aud_done : dsp_done;
  assign error = target_aud ? aud_error : dsp_error;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      waiting <= 1'b0;
    end else if (waiting) begin
      if (done) begin
        hreadyout <= ~error;
        hresp <= error;
        waiting <= 1'b0;
      end
    end else if (hresp & ~hreadyout) begin
      hreadyout <= 1'b1;
    end else if (transfer_valid) begin
      hreadyout <= 1'b0;
      hresp <= rejected;
      waiting <= ~rejected;
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  // The address phase is captured straight from the bus, so this gate's
  // enable comes from the AHB inputs rather than from registers.
  logic address_clock;

  fmeq_bank_gate u_address_gate (
    .clk     (hclk),
    .reset_n (hresetn),
    .enable  (transfer_valid & ~waiting & hreadyout),
    .clk_out (address_clock)
  );

  always_ff @(posedge address_clock or negedge hresetn) begin
    if (!hresetn) begin
      target_aud <= 1'b0;
      write <= 1'b0;
      address <= '0;
    end else begin
      target_aud <= to_aud;
      write <= hwrite;
      address <= haddr[13:2];
    end
  end

  logic hrdata_clock;

  fmeq_bank_gate u_hrdata_gate (
    .clk     (hclk),
    .reset_n (hresetn),
    .enable  (waiting & done & ~error & ~write),
    .clk_out (hrdata_clock)
  );

  always_ff @(posedge hrdata_clock or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else begin
      hrdata <= target_aud ? aud_read_data : dsp_read_data;
    end
  end

  // clk_dsp bridge
  logic        dsp_req;
  logic        dsp_req_write;
  logic [11:0] dsp_req_address;
  logic [31:0] dsp_req_write_data;
  logic        dsp_ack;
  logic        dsp_busy;
  logic        dsp_alive;
  logic [31:0] dsp_ack_read_data;

  fmeq_bridge_host u_dsp_host (
    .clk                 (hclk),
    .reset_n             (hresetn),
    .transfer            (waiting & ~target_aud),
    .transfer_write      (write),
    .transfer_address    (address),
    .transfer_write_data (hwdata),
    .transfer_done       (dsp_done),
    .transfer_error      (dsp_error),
    .transfer_read_data  (dsp_read_data),
    .far_alive           (dsp_alive_seen),
    .req                 (dsp_req),
    .req_write           (dsp_req_write),
    .req_address         (dsp_req_address),
    .req_write_data      (dsp_req_write_data),
    .ack                 (dsp_ack),
    .busy                (dsp_busy),
    .alive               (dsp_alive),
    .ack_read_data       (dsp_ack_read_data)
  );

  fmeq_bridge_target u_dsp_target (
    .clk            (dsp_clk),
    .reset_n        (dsp_reset_n),
    .ready          (dsp_ready),
    .req            (dsp_req),
    .req_write      (dsp_req_write),
    .req_address    (dsp_req_address),
    .req_write_data (dsp_req_write_data),
    .ack            (dsp_ack),
    .busy           (dsp_busy),
    .alive          (dsp_alive),
    .ack_read_data  (dsp_ack_read_data),
    .host_request   (dsp_request),
    .host_address   (dsp_address),
    .host_response  (dsp_response)
  );

  // clk_aud bridge
  logic        aud_req;
  logic        aud_req_write;
  logic [11:0] aud_req_address;
  logic [31:0] aud_req_write_data;
  logic        aud_ack;
  logic        aud_busy;
  logic        aud_alive;
  logic [31:0] aud_ack_read_data;

  fmeq_bridge_host u_aud_host (
    .clk                 (hclk),
    .reset_n             (hresetn),
    .transfer            (waiting & target_aud),
    .transfer_write      (write),
    .transfer_address    (address),
    .transfer_write_data (hwdata),
    .transfer_done       (aud_done),
    .transfer_error      (aud_error),
    .transfer_read_data  (aud_read_data),
    .far_alive           (aud_alive_seen),
    .req                 (aud_req),
    .req_write           (aud_req_write),
    .req_address         (aud_req_address),
    .req_write_data      (aud_req_write_data),
    .ack                 (aud_ack),
    .busy                (aud_busy),
    .alive               (aud_alive),
    .ack_read_data       (aud_ack_read_data)
  );

  fmeq_bridge_target u_aud_target (
    .clk            (aud_clk),
    .reset_n        (aud_reset_n),
    .ready          (aud_ready),
    .req            (aud_req),
    .req_write      (aud_req_write),
    .req_address    (aud_req_address),
    .req_write_data (aud_req_write_data),
    .ack            (aud_ack),
    .busy           (aud_busy),
    .alive          (aud_alive),
    .ack_read_data  (aud_ack_read_data),
    .host_request   (aud_request),
    .host_address   (aud_address),
    .host_response  (aud_response)
  );

endmodule
