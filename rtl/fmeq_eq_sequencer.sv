// Frame control of the equalizer. A frame counter starts at each accepted pair
// and drives the 64 pass cycles, the history write of the new pair, the host
// weight window and the spacing rule for the next pair. After reset, and after
// a restart once the frame in flight has finished, a 256-cycle sweep clears the
// memories and the error loop before the equalizer reports ready.
module fmeq_eq_sequencer
  import fmeq_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  dsp_config_t config_in,
  input  logic [63:0] bb_data,
  input  logic        bb_valid,

  output logic        ready,
  output logic [15:0] drop_count,
  output logic [17:0] input_level,

  output logic [31:0] pair_a,
  output logic [31:0] pair_b,
  output logic [6:0]  pair_index,
  output logic        pass_valid,
  output logic [5:0]  pass_cycle,
  output logic        history_write,
  output logic        history_antenna,
  output logic        host_window,

  output logic        sweep_active,
  output logic [7:0]  sweep_address,

  output logic [3:0]  mu_shift,
  output logic [4:0]  leak_shift,
  output logic        adapt_enable,
  output logic        leak_enable,
  output logic [15:0] r2
);

  // The last write-back of a frame reaches its macro in frame cycle 70, and a
  // host access reaches the macro two cycles after it starts.
  localparam logic [6:0] HOST_CYCLE = 7'd69;
  localparam logic [6:0] ACCEPT_CYCLE = 7'(FRAME_CYCLES - 1);

  // The new error is in every lane's register after frame cycle 80
  localparam logic [6:0] IDLE_CYCLE = 7'd81;

  logic [6:0] frame_cycle;
  logic       restart_pending;
  logic       sweep_start;
  logic       spacing_done;
  logic       accept;
  logic       early;

  assign spacing_done = frame_cycle >= ACCEPT_CYCLE;
  assign accept = bb_valid & ready & spacing_done;
  assign early = bb_valid & ready & ~spacing_done;

  // Frame counter
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_cycle <= IDLE_CYCLE;
    end else if (accept) begin
      frame_cycle <= '0;
    end else if (frame_cycle != IDLE_CYCLE) begin
      frame_cycle <= frame_cycle + 7'd1;
    end
  end

  assign pass_valid = ~frame_cycle[6];
  assign pass_cycle = frame_cycle[5:0];
  assign history_write = frame_cycle[6:1] == 6'd32;
  assign history_antenna = frame_cycle[0];
  assign host_window = ready & (frame_cycle >= HOST_CYCLE);

  // Pair and frame settings. The lanes form the leakage (w << s) >>> lk as
  // (w << 15) >>> (15 - s + lk), which is exact for either sign of s - lk.
  logic pair_clock;

  fmeq_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (1'b0),
    .clk_out     (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_a <= bb_data[63:32];
    pair_b <= bb_data[31:0];
    mu_shift <= config_in.mu_shift;
    leak_shift <= 5'd15 - 5'(config_in.mu_shift) + 5'(config_in.leak_shift);
    adapt_enable <= config_in.adapt_enable;
    leak_enable <= config_in.leak_enable;
    r2 <= config_in.r2;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_index <= 7'h7F;
    end else if (sweep_active) begin
      pair_index <= 7'h7F;
    end else if (accept) begin
      pair_index <= pair_index + 7'd1;
    end
  end

  // Dropped pairs
  logic drop_count_clock;

  fmeq_bank_gate u_drop_count_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (early && drop_count != 16'hFFFF),
    .clk_out (drop_count_clock)
  );

  always_ff @(posedge drop_count_clock or negedge reset_n) begin
    if (!reset_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Input level
  function automatic logic [16:0] magnitude(input logic [15:0] value);
    logic signed [16:0] wide;
    wide = {value[15], value};
    if (value[15]) begin
      return -wide;
    end
    return wide;
  endfunction

  logic input_level_clock;

  fmeq_bank_gate u_input_level_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (frame_cycle == 7'd0),
    .clk_out (input_level_clock)
  );

  always_ff @(posedge input_level_clock or negedge reset_n) begin
    if (!reset_n) begin
      input_level <= '0;
    end else begin
      input_level <= 18'(magnitude(pair_a[31:16])) + 18'(magnitude(pair_a[15:0])) +
                     18'(magnitude(pair_b[31:16])) + 18'(magnitude(pair_b[15:0]));
    end
  end

  // Restart waits for the frame in flight
  assign sweep_start = restart_pending & (frame_cycle == IDLE_CYCLE);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      restart_pending <= 1'b0;
    end else if (config_in.restart) begin
      restart_pending <= 1'b1;
    end else if (sweep_start) begin
      restart_pending <= 1'b0;
    end
  end

  // Initialization sweep
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_active <= 1'b1;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
    end else if (sweep_active) begin
      if (sweep_address == 8'hFF) begin
        sweep_active <= 1'b0;
      end
    end
  end

  logic sweep_address_clock;

  fmeq_bank_gate u_sweep_address_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (sweep_start || sweep_active),
    .clk_out (sweep_address_clock)
  );

  always_ff @(posedge sweep_address_clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_address <= '0;
    end else if (sweep_start) begin
      sweep_address <= '0;
    end else begin
      sweep_address <= sweep_address + 8'd1;
    end
  end

  assign ready = ~sweep_active & ~restart_pending;

endmodule
