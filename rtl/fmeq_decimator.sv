// MPX decimating FIR. Blanked samples are written into a 128-word ring of the
// history macro, and after every fourth sample a serial MAC reads 64 taps, one
// per cycle, oldest first, so the newest sample is read long after its write.
// The history macro also holds the stereo decoder's filter histories, which
// that unit reaches through a request and grant port served in cycles the MPX
// FIR leaves free. After reset and restart the whole history macro is cleared.
module fmeq_decimator
  import fmeq_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               restart,
  input  logic signed [15:0] in_sample,
  input  logic               in_valid,
  input  memory_request_t    host_request,
  output memory_response_t   host_response,
  output logic signed [17:0] out_sample,
  output logic               out_valid,
  output logic               ready,

  input  logic               history_request,
  input  logic               history_write,
  input  logic [6:0]         history_address,
  input  logic signed [17:0] history_write_data,
  output logic               history_grant,
  output logic               history_read_valid,
  output logic signed [17:0] history_read_data
);

  localparam int TAPS = 64;

  // Sweep and sample counters
  logic [7:0] sweep_address;
  logic       sweeping;
  logic [6:0] write_pointer;
  logic [1:0] phase;
  logic       sample_write;
  logic       fir_start;

  assign sample_write = in_valid && ready;
  assign fir_start = sample_write && phase == 2'd3;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweeping <= 1'b1;
      ready <= 1'b0;
      write_pointer <= '0;
      phase <= '0;
    end else if (restart) begin
      sweeping <= 1'b1;
      ready <= 1'b0;
      write_pointer <= '0;
      phase <= '0;
    end else begin
      if (sweeping && sweep_address == 8'hFF) begin
        sweeping <= 1'b0;
        ready <= 1'b1;
      end
      if (sample_write) begin
        write_pointer <= write_pointer + 7'd1;
        phase <= phase + 2'd1;
      end
    end
  end

  // The sweep address counts only through the clear after reset and restart
  logic sweep_address_clock;

  fmeq_bank_gate u_sweep_address_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (restart || sweeping),
    .clk_out (sweep_address_clock)
  );

  always_ff @(posedge sweep_address_clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_address <= '0;
    end else if (restart) begin
      sweep_address <= '0;
    end else begin
      sweep_address <= sweep_address + 8'd1;
    end
  end

  // Tap reads
  logic       reading;
  logic [5:0] tap;
  logic [6:0] tap_address;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 1'b0;
      tap <= '0;
    end else if (restart) begin
      reading <= 1'b0;
      tap <= '0;
    end else if (fir_start) begin
      reading <= 1'b1;
      tap <= 6'(TAPS - 1);
    end else if (reading) begin
      reading <= tap != '0;
      tap <= tap - 6'd1;
    end
  end

  // Tap 63 is the oldest sample, 63 words behind the one just written. The
  // address moves only while a sum starts or runs.
  logic tap_address_clock;

  fmeq_clock_gate u_tap_address_gate (
    .clk         (clk),
    .enable      (fir_start || reading),
    .test_enable (1'b0),
    .clk_out     (tap_address_clock)
  );

  always_ff @(posedge tap_address_clock) begin
    if (fir_start) begin
      tap_address <= write_pointer - 7'(TAPS - 1);
    end else begin
      tap_address <= tap_address + 7'd1;
    end
  end

  // History macro
  logic        history_enable0;
  logic        history_write0;
  logic [7:0]  history_address0;
  logic [31:0] history_data0;
  logic        history_enable1;
  logic [7:0]  history_address1;
  logic [31:0] history_read0;
  logic [31:0] history_read1;
  logic        stereo_write_grant;
  logic        stereo_read_grant;

  assign stereo_write_grant = history_request && history_write && ready && !sample_write;
  assign stereo_read_grant = history_request && !history_write && ready && !reading;
  assign history_grant = stereo_write_grant || stereo_read_grant;

  always_comb begin
    history_enable0 = 1'b0;
    history_write0 = 1'b0;
    history_address0 = '0;
    history_data0 = '0;
    if (sweeping) begin
      history_enable0 = 1'b1;
      history_write0 = 1'b1;
      history_address0 = sweep_address;
    end else if (sample_write) begin
      history_enable0 = 1'b1;
      history_write0 = 1'b1;
      history_address0 = {1'b0, write_pointer};
      history_data0 = 32'(in_sample);
    end else if (stereo_write_grant) begin
      history_enable0 = 1'b1;
      history_write0 = 1'b1;
      history_address0 = {1'b1, history_address};
      history_data0 = 32'(history_write_data);
    end
  end

  always_comb begin
    history_enable1 = 1'b0;
    history_address1 = '0;
    if (reading) begin
      history_enable1 = 1'b1;
      history_address1 = {1'b0, tap_address};
    end else if (stereo_read_grant) begin
      history_enable1 = 1'b1;
      history_address1 = {1'b1, history_address};
    end
  end

  fmeq_sram u_history (
    .clk         (clk),
    .enable0     (history_enable0),
    .write0      (history_write0),
    .address0    (history_address0),
    .write_data0 (history_data0),
    .read_data0  (history_read0),
    .enable1     (history_enable1),
    .address1    (history_address1),
    .read_data1  (history_read1)
  );

  // Stereo read return
  logic stereo_read_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stereo_read_pending <= 1'b0;
      history_read_valid <= 1'b0;
    end else if (restart) begin
      stereo_read_pending <= 1'b0;
      history_read_valid <= 1'b0;
    end else begin
      stereo_read_pending <= stereo_read_grant;
      history_read_valid <= stereo_read_pending;
    end
  end

  assign history_read_data = history_read1[17:0];

  // Host slot on the coefficient macro
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_DONE
  } host_state_t;

  host_state_t host_state;
  logic        host_start;
  logic [31:0] coefficient_read0;
  logic [31:0] coefficient_read1;

  // The slot closes one cycle ahead of the first tap read, so a write never
  // meets a read of the same word and never lands inside a running sum.
  assign host_start = host_state == HOST_IDLE && host_request.request && !reading && !fir_start;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      host_state <= HOST_IDLE;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (host_start) begin
            host_state <= host_request.write ? HOST_DONE : HOST_READ;
          end
        end
        HOST_READ: begin
          host_state <= HOST_DONE;
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  assign host_response.done = host_state == HOST_DONE && host_request.request;
  assign host_response.read_data = coefficient_read0;

  fmeq_sram u_coefficients (
    .clk         (clk),
    .enable0     (host_start),
    .write0      (host_request.write),
    .address0    (host_request.address),
    .write_data0 (host_request.write_data),
    .read_data0  (coefficient_read0),
    .enable1     (reading),
    .address1    ({2'b00, tap}),
    .read_data1  (coefficient_read1)
  );

  // Tap pipeline tags
  logic data_pending;
  logic data_ready;
  logic product_ready;
  logic data_pending_last;
  logic data_ready_last;
  logic product_ready_last;
  logic data_pending_first;
  logic data_ready_first;
  logic product_ready_first;
  logic round_stage;
  logic saturate_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      data_pending <= 1'b0;
      data_ready <= 1'b0;
      product_ready <= 1'b0;
      round_stage <= 1'b0;
      saturate_stage <= 1'b0;
    end else if (restart) begin
      data_pending <= 1'b0;
      data_ready <= 1'b0;
      product_ready <= 1'b0;
      round_stage <= 1'b0;
      saturate_stage <= 1'b0;
    end else begin
      data_pending <= reading;
      data_ready <= data_pending;
      product_ready <= data_ready;
      round_stage <= product_ready && product_ready_last;
      saturate_stage <= round_stage;
    end
  end

  always_ff @(posedge clk) begin
    data_pending_first <= tap == 6'(TAPS - 1);
    data_pending_last <= tap == '0;
    data_ready_first <= data_pending_first;
    data_ready_last <= data_pending_last;
    product_ready_first <= data_ready_first;
    product_ready_last <= data_ready_last;
  end

  // Multiply in two halves of the coefficient
  logic signed [15:0] sample;
  logic signed [15:0] coefficient;
  logic signed [24:0] product_low;
  logic signed [23:0] product_high;
  logic signed [37:0] accumulator;
  logic signed [37:0] rounded;

  assign sample = history_read1[15:0];
  assign coefficient = coefficient_read1[15:0];

  // The products load for each tap read, 64 cycles in 320.
  logic product_clock;

  fmeq_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (data_ready),
    .test_enable (1'b0),
    .clk_out     (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_low <= sample * $signed({1'b0, coefficient[7:0]});
    product_high <= sample * $signed(coefficient[15:8]);
  end

  // Accumulate, round and saturate
  logic accumulator_clock;

  fmeq_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_ready),
    .test_enable (1'b0),
    .clk_out     (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator <= (product_ready_first ? 38'sd0 : accumulator)
                 + (38'(product_high) <<< 8)
                 + 38'(product_low);
  end

  logic rounded_clock;

  fmeq_clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (round_stage),
    .test_enable (1'b0),
    .clk_out     (rounded_clock)
  );

  always_ff @(posedge rounded_clock) begin
    rounded <= (accumulator + 38'sd4096) >>> 13;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (restart) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= saturate_stage;
    end
  end

  // The output word loads once a sum, and a restart leaves it as it is.
  logic out_sample_clock;

  fmeq_bank_gate u_out_sample_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (saturate_stage && !restart),
    .clk_out (out_sample_clock)
  );

  always_ff @(posedge out_sample_clock or negedge reset_n) begin
    if (!reset_n) begin
      out_sample <= '0;
    end else if (rounded > 38'sd131071) begin
      out_sample <= 18'sd131071;
    end else if (rounded < -38'sd131072) begin
      out_sample <= -18'sd131072;
    end else begin
      out_sample <= 18'(rounded);
    end
  end

endmodule
