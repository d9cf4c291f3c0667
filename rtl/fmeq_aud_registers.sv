// Converter registers and router of clk_aud host requests.
// Register accesses are served one cycle after they are seen. Requests to the
// converter coefficients pass straight to the converter, whose done and read
// data come back through the router.
module fmeq_aud_registers
  import fmeq_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  memory_request_t  host_request,
  input  logic [13:0]      host_address,
  output memory_response_t host_response,

  output aud_config_t      config_out,
  input  aud_status_t      status,

  output memory_request_t  converter_request,
  input  memory_response_t converter_response
);

  // Word offsets in the register page
  localparam logic [5:0] CONTROL_OFFSET = 6'h00;
  localparam logic [5:0] STATUS_OFFSET = 6'h01;
  localparam logic [5:0] RATIO_OFFSET = 6'h02;
  localparam logic [5:0] UNDERRUN_COUNT_OFFSET = 6'h03;

  logic [5:0]  offset;
  logic        register_region;
  logic        converter_region;
  logic        register_access;
  logic        register_done;
  logic [31:0] register_read_data;
  logic [31:0] read_value;

  // Host address decode
  assign offset = host_address[7:2];
  assign register_region = host_address[13:12] == AUD_REGISTER_BASE[13:12];
  assign converter_region = host_address[13:12] == CONVERTER_COEFFICIENT_BASE[13:12];

  // Register page
  assign register_access = host_request.request & register_region & ~register_done;

  logic config_out_clock;

  fmeq_bank_gate u_config_out_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (register_access & host_request.write & (offset == CONTROL_OFFSET)),
    .clk_out (config_out_clock)
  );

  always_ff @(posedge config_out_clock or negedge reset_n) begin
    if (!reset_n) begin
      config_out.loop_kp_shift <= 4'd6;
      config_out.loop_ki_shift <= 4'd12;
      config_out.target_lead <= 4'd8;
    end else begin
      config_out.loop_kp_shift <= host_request.write_data[3:0];
      config_out.loop_ki_shift <= host_request.write_data[7:4];
      config_out.target_lead <= host_request.write_data[11:8];
    end
  end

  always_comb begin
    case (offset)
      CONTROL_OFFSET: read_value = {20'h0, config_out.target_lead, config_out.loop_ki_shift,
                                    config_out.loop_kp_shift};
      STATUS_OFFSET: read_value = {16'h0000, status.lead, 7'h0, status.running};
      RATIO_OFFSET: read_value = status.ratio;
      UNDERRUN_COUNT_OFFSET: read_value = {16'h0000, status.underrun_count};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      register_done <= 1'b0;
    end else begin
      register_done <= register_access;
    end
  end

  logic register_read_data_clock;

  fmeq_bank_gate u_register_read_data_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (register_access),
    .clk_out (register_read_data_clock)
  );

  always_ff @(posedge register_read_data_clock or negedge reset_n) begin
    if (!reset_n) begin
      register_read_data <= '0;
    end else begin
      register_read_data <= read_value;
    end
  end

  // Coefficient port
  assign converter_request.request = host_request.request & converter_region;
  assign converter_request.write = host_request.write;
  assign converter_request.address = host_request.address;
  assign converter_request.write_data = host_request.write_data;

  // Response
  assign host_response.done = converter_region ? converter_response.done : register_done;
  assign host_response.read_data = converter_region ? converter_response.read_data
                                                    : register_read_data;

endmodule
