// clk_dsp register file and router of host requests.
// A host request to the register page is served one cycle after it is seen,
// with its done pulse and read data registered. Requests to the lane weights
// and the decimator coefficients pass straight to their units, and their done
// and read data come back through the same router.
module fmeq_dsp_registers
  import fmeq_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  memory_request_t  host_request,
  input  logic [13:0]      host_address,
  output memory_response_t host_response,

  output dsp_config_t      config_out,
  input  dsp_status_t      status,

  output memory_request_t  weight_request [LANES],
  input  memory_response_t weight_response [LANES],
  output memory_request_t  decimator_request,
  input  memory_response_t decimator_response
);

  localparam logic [31:0] ID_VALUE = 32'h464D_4551;

  // Release 1.2, metal revision 0. Synthesis makes the metal revision bits
  // constants, so a metal-only change sets its number with spare gates, as
  // release 1.2's change built the whole register.
  localparam logic [3:0] RELEASE_MAJOR = 4'd1;
  localparam logic [3:0] RELEASE_MINOR = 4'd2;
  localparam logic [3:0] METAL_REVISION = 4'd0;

  // Variant code in bits 27:24: 0 for the two-lane block, 1 for the
  // three-lane derivative. It stays 0 at two lanes, so that the two-lane
  // block reads exactly what it did before the derivative.
  localparam logic [3:0] VARIANT = (LANES == 3) ? 4'd1 : 4'd0;
  localparam logic [31:0] REVISION_VALUE = {4'h0, VARIANT, 4'h0, METAL_REVISION, RELEASE_MAJOR, RELEASE_MINOR, 8'h00};

  // 19 kHz at 234.375 ksps
  localparam logic [31:0] PILOT_FREQUENCY_RESET = 32'd348178682;

  // Word offsets in the register page
  localparam logic [5:0] ID_OFFSET = 6'h00;
  localparam logic [5:0] CONTROL_OFFSET = 6'h01;
  localparam logic [5:0] MU_OFFSET = 6'h02;
  localparam logic [5:0] R2_OFFSET = 6'h03;
  localparam logic [5:0] BLANK_THRESHOLD_OFFSET = 6'h04;
  localparam logic [5:0] PILOT_FREQUENCY_OFFSET = 6'h05;
  localparam logic [5:0] PILOT_GAIN_OFFSET = 6'h06;
  localparam logic [5:0] MUTE_GAIN_OFFSET = 6'h07;
  localparam logic [5:0] BLEND_GAIN_OFFSET = 6'h08;
  localparam logic [5:0] STATUS_OFFSET = 6'h09;
  localparam logic [5:0] DROP_COUNT_OFFSET = 6'h0A;
  localparam logic [5:0] SPIKE_COUNT_OFFSET = 6'h0B;
  localparam logic [5:0] LEVEL_OFFSET = 6'h0C;
  localparam logic [5:0] MULTIPATH_OFFSET = 6'h0D;
  localparam logic [5:0] ERROR_OFFSET = 6'h0E;
  localparam logic [5:0] GAINS_OFFSET = 6'h0F;
  localparam logic [5:0] REVISION_OFFSET = 6'h10;

  logic [1:0]  region;
  logic [1:0]  lane;
  logic [5:0]  offset;
  logic        register_region;
  logic        weight_region;
  logic        decimator_region;
  logic        register_access;
  logic        register_write;
  logic        register_done;
  logic [31:0] register_read_data;
  logic [31:0] read_value;

  // Host address decode
  assign region = host_address[13:12];
  assign lane = host_address[11:10];
  assign offset = host_address[7:2];

  assign register_region = region == DSP_REGISTER_BASE[13:12];
  assign weight_region = region == WEIGHT_BASE[13:12];
  assign decimator_region = region == DECIMATOR_COEFFICIENT_BASE[13:12];

  // Register page
  assign register_access = host_request.request & register_region & ~register_done;
  assign register_write = register_access & host_request.write;

  // Register words, one gate each
  logic control_clock;

  fmeq_bank_gate u_control_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (register_write && offset == CONTROL_OFFSET),
    .clk_out (control_clock)
  );

  always_ff @(posedge control_clock or negedge reset_n) begin
    if (!reset_n) begin
      config_out.adapt_enable <= 1'b1;
      config_out.leak_enable <= 1'b1;
      config_out.blank_enable <= 1'b1;
      config_out.stereo_enable <= 1'b1;
      config_out.spike_tap <= 8'h10;
    end else begin
      config_out.adapt_enable <= host_request.write_data[0];
      config_out.leak_enable <= host_request.write_data[1];
      config_out.blank_enable <= host_request.write_data[2];
      config_out.stereo_enable <= host_request.write_data[3];
      config_out.spike_tap <= host_request.write_data[15:8];
    end
  end

  logic mu_clock;

  fmeq_bank_gate u_mu_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (register_write && offset == MU_OFFSET),
    .clk_out (mu_clock)
  );

  always_ff @(posedge mu_clock or negedge reset_n) begin
    if (!reset_n) begin
      config_out.mu_shift <= 4'd8;
      config_out.leak_shift <= 4'd4;
    end else begin
      config_out.mu_shift <= host_request.write_data[3:0];
      config_out.leak_shift <= host_request.write_data[7:4];
    end
  end

  logic r2_clock;

  fmeq_bank_gate u_r2_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (register_write && offset == R2_OFFSET),
    .clk_out (r2_clock)
  );

  always_ff @(posedge r2_clock or negedge reset_n) begin
    if (!reset_n) begin
      config_out.r2 <= 16'h2000;
    end else begin
      config_out.r2 <= host_request.write_data[15:0];
    end
  end

  logic blank_threshold_clock;

  fmeq_bank_gate u_blank_threshold_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (register_write && offset == BLANK_THRESHOLD_OFFSET),
    .clk_out (blank_threshold_clock)
  );

  always_ff @(posedge blank_threshold_clock or negedge reset_n) begin
    if (!reset_n) begin
      config_out.blank_threshold <= 16'h2000;
    end else begin
      config_out.blank_threshold <= host_request.write_data[15:0];
    end
  end

  logic pilot_frequency_clock;

  fmeq_bank_gate u_pilot_frequency_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (register_write && offset == PILOT_FREQUENCY_OFFSET),
    .clk_out (pilot_frequency_clock)
  );

  always_ff @(posedge pilot_frequency_clock or negedge reset_n) begin
    if (!reset_n) begin
      config_out.pilot_frequency <= PILOT_FREQUENCY_RESET;
    end else begin
      config_out.pilot_frequency <= host_request.write_data;
    end
  end

  logic pilot_gain_clock;

  fmeq_bank_gate u_pilot_gain_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (register_write && offset == PILOT_GAIN_OFFSET),
    .clk_out (pilot_gain_clock)
  );

  always_ff @(posedge pilot_gain_clock or negedge reset_n) begin
    if (!reset_n) begin
      config_out.pilot_kp_shift <= 4'd9;
      config_out.pilot_ki_shift <= 4'd1;
    end else begin
      config_out.pilot_kp_shift <= host_request.write_data[3:0];
      config_out.pilot_ki_shift <= host_request.write_data[7:4];
    end
  end

  logic mute_gain_clock;

  fmeq_bank_gate u_mute_gain_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (register_write && offset == MUTE_GAIN_OFFSET),
    .clk_out (mute_gain_clock)
  );

  always_ff @(posedge mute_gain_clock or negedge reset_n) begin
    if (!reset_n) begin
      config_out.mute_gain <= 16'h7FFF;
    end else begin
      config_out.mute_gain <= host_request.write_data[15:0];
    end
  end

  logic blend_gain_clock;

  fmeq_bank_gate u_blend_gain_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (register_write && offset == BLEND_GAIN_OFFSET),
    .clk_out (blend_gain_clock)
  );

  always_ff @(posedge blend_gain_clock or negedge reset_n) begin
    if (!reset_n) begin
      config_out.blend_gain <= 16'h0400;
    end else begin
      config_out.blend_gain <= host_request.write_data[15:0];
    end
  end

  // Pulses on the write
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_out.restart <= 1'b0;
      config_out.pilot_load <= 1'b0;
    end else begin
      config_out.restart <= register_write & (offset == CONTROL_OFFSET) & host_request.write_data[4];
      config_out.pilot_load <= register_write & (offset == PILOT_FREQUENCY_OFFSET);
    end
  end

  // Read values
  always_comb begin
    case (offset)
      ID_OFFSET: read_value = ID_VALUE;
      CONTROL_OFFSET: read_value = {16'h0000, config_out.spike_tap, 4'h0,
                                    config_out.stereo_enable, config_out.blank_enable,
                                    config_out.leak_enable, config_out.adapt_enable};
      MU_OFFSET: read_value = {24'h0, config_out.leak_shift, config_out.mu_shift};
      R2_OFFSET: read_value = {16'h0000, config_out.r2};
      BLANK_THRESHOLD_OFFSET: read_value = {16'h0000, config_out.blank_threshold};
      PILOT_FREQUENCY_OFFSET: read_value = status.pilot_frequency;
      PILOT_GAIN_OFFSET: read_value = {24'h0, config_out.pilot_ki_shift, config_out.pilot_kp_shift};
      MUTE_GAIN_OFFSET: read_value = {16'h0000, config_out.mute_gain};
      BLEND_GAIN_OFFSET: read_value = {16'h0000, config_out.blend_gain};
      STATUS_OFFSET: read_value = {30'h0, status.pilot_lock, status.ready};
      DROP_COUNT_OFFSET: read_value = {16'h0000, status.drop_count};
      SPIKE_COUNT_OFFSET: read_value = {16'h0000, status.spike_count};
      LEVEL_OFFSET: read_value = {16'h0000, status.level};
      MULTIPATH_OFFSET: read_value = {16'h0000, status.multipath};
      ERROR_OFFSET: read_value = status.error;
      GAINS_OFFSET: read_value = {status.blend, status.mute};
      REVISION_OFFSET: read_value = REVISION_VALUE;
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

  // Memory ports
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      weight_request[l].request = host_request.request & weight_region & (int'(lane) == l);
      weight_request[l].write = host_request.write;
      weight_request[l].address = host_request.address;
      weight_request[l].write_data = host_request.write_data;
    end
  end

  assign decimator_request.request = host_request.request & decimator_region;
  assign decimator_request.write = host_request.write;
  assign decimator_request.address = host_request.address;
  assign decimator_request.write_data = host_request.write_data;

  // Response
  always_comb begin
    host_response.done = register_region & register_done;
    host_response.read_data = register_read_data;
    if (decimator_region) begin
      host_response.done = decimator_response.done;
      host_response.read_data = decimator_response.read_data;
    end
    for (int l = 0; l < LANES; l++) begin
      if (weight_region & (int'(lane) == l)) begin
        host_response.done = weight_response[l].done;
        host_response.read_data = weight_response[l].read_data;
      end
    end
  end

endmodule
