// One equalizer lane, holding the taps at delays 32 LANE + k of both antennas
// in its own weight and history macros. In each pass cycle it reads a weight
// and the two regressors, updates the weight with the previous error (dithered
// and optionally leaky CMA step), writes it back and accumulates its product
// with the current sample. The host reaches the weight macro through port 0
// in the window that the sequencer opens between frames.
module fmeq_lane
  import fmeq_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               sweep_active,
  input  logic [7:0]         sweep_address,
  input  logic [7:0]         spike_tap,

  input  logic               pass_valid,
  input  logic [5:0]         pass_cycle,
  input  logic [6:0]         pair_index,
  input  logic [31:0]        pair_a,
  input  logic [31:0]        pair_b,
  input  logic               history_write,
  input  logic               history_antenna,

  input  logic [3:0]         mu_shift,
  input  logic [4:0]         leak_shift,
  input  logic               adapt_enable,
  input  logic               leak_enable,

  input  logic [31:0]        error_in,
  input  logic               error_valid,

  input  logic               host_window,
  input  memory_request_t    host_request,
  output memory_response_t   host_response,

  output logic signed [37:0] sum_i,
  output logic signed [37:0] sum_q,
  output logic               sum_valid
);

  localparam logic [31:0] DITHER_SEED = 32'h9E37_79B9 ^ 32'(LANE);
  localparam logic [31:0] DITHER_FEEDBACK = 32'h8020_0003;
  localparam logic [31:0] SPIKE_WEIGHT = 32'h4000_0000;
  localparam logic [6:0] LANE_OFFSET = 7'(TAPS_PER_ANTENNA * LANE);

  // Byte-split products keep each multiplier stage to a 16x8 array
  function automatic logic signed [23:0] times_high(input logic signed [15:0] a,
                                                    input logic [15:0] b);
    logic signed [7:0] b_high;
    b_high = b[15:8];
    return a * b_high;
  endfunction

  function automatic logic signed [23:0] times_low(input logic signed [15:0] a,
                                                   input logic [15:0] b);
    logic signed [8:0] b_low;
    b_low = {1'b0, b[7:0]};
    return a * b_low;
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end
    return value[18] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  // Weight macro
  logic        weight_enable0;
  logic        weight_write0;
  logic [7:0]  weight_address0;
  logic [31:0] weight_data0;
  logic [31:0] weight_read0;
  logic        weight_enable1;
  logic [7:0]  weight_address1;
  logic [31:0] weight_read1;

  fmeq_sram u_weights (
    .clk         (clk),
    .enable0     (weight_enable0),
    .write0      (weight_write0),
    .address0    (weight_address0),
    .write_data0 (weight_data0),
    .read_data0  (weight_read0),
    .enable1     (weight_enable1),
    .address1    (weight_address1),
    .read_data1  (weight_read1)
  );

  // History macro
  logic        history_enable0;
  logic        history_write0;
  logic [7:0]  history_address0;
  logic [31:0] history_data0;
  logic [31:0] history_read0;
  logic        history_enable1;
  logic [7:0]  history_address1;
  logic [31:0] history_read1;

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

  // Tap pipeline control, stage s holds the tap issued s cycles earlier.
  // The pass keeps every stage loading on 64 of 80 cycles, so the pipeline
  // banks stay on the root clock. Gated, they saved little and put every
  // lane register past the insertion window.
  logic [8:1] tap_valid;
  logic [5:0] tap_cycle [1:5];
  logic [8:6] first_tap;
  logic [8:6] last_tap;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tap_valid <= '0;
    end else begin
      tap_valid <= {tap_valid[7:1], pass_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      tap_cycle[1] <= pass_cycle;
    end
    for (int s = 2; s <= 5; s++) begin
      if (tap_valid[s-1]) begin
        tap_cycle[s] <= tap_cycle[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid[5]) begin
      first_tap[6] <= tap_cycle[5] == 6'd0;
      last_tap[6] <= tap_cycle[5] == 6'd63;
    end
    for (int s = 7; s <= 8; s++) begin
      if (tap_valid[s-1]) begin
        first_tap[s] <= first_tap[s-1];
        last_tap[s] <= last_tap[s-1];
      end
    end
  end

  // Host slot
  logic [3:1] host_stage;
  logic       host_start;

  assign host_start = host_request.request & host_window & ~(|host_stage);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      host_stage <= '0;
    end else begin
      host_stage <= {host_stage[2:1], host_start};
    end
  end

  assign host_response.done = host_stage[3];
  assign host_response.read_data = weight_read0;

  // Weight reads
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      weight_enable1 <= 1'b0;
    end else begin
      weight_enable1 <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      weight_address1 <= {2'b00, pass_cycle};
    end
  end

  // History reads, sweep and pair write
  logic       sample_read;
  logic [5:0] sample_cycle;
  logic [6:0] old_position;
  logic [6:0] new_position;

  // Lane 0 reads x(n-d) one cycle early to register its delay 0 substitution
  if (LANE == 0) begin : g_early_read
    assign sample_read = tap_valid[2];
    assign sample_cycle = tap_cycle[2];
  end else begin : g_late_read
    assign sample_read = tap_valid[3];
    assign sample_cycle = tap_cycle[3];
  end

  assign old_position = pair_index - LANE_OFFSET - 7'd1 - {2'b00, pass_cycle[4:0]};
  assign new_position = pair_index - LANE_OFFSET - {2'b00, sample_cycle[4:0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      history_enable0 <= 1'b0;
      history_write0 <= 1'b0;
      history_enable1 <= 1'b0;
    end else begin
      history_enable0 <= sweep_active | pass_valid | history_write;
      history_write0 <= sweep_active | history_write;
      history_enable1 <= sample_read;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      history_address0 <= sweep_address;
    end else if (pass_valid) begin
      history_address0 <= {pass_cycle[5], old_position};
    end else if (history_write) begin
      history_address0 <= {history_antenna, pair_index};
    end
  end

  // The write word loads once a sample and in the sweep
  logic history_data0_clock;

  fmeq_clock_gate u_history_data0_gate (
    .clk         (clk),
    .enable      (sweep_active || history_write),
    .test_enable (1'b0),
    .clk_out     (history_data0_clock)
  );

  always_ff @(posedge history_data0_clock) begin
    if (sweep_active) begin
      history_data0 <= '0;
    end else begin
      history_data0 <= history_antenna ? pair_b : pair_a;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_read) begin
      history_address1 <= {sample_cycle[5], new_position};
    end
  end

  // Error at the update multipliers. Each lane keeps its own copy because the
  // error crosses the macro field, so synthesis must not merge it across lanes.
  (* keep *) logic signed [15:0] error_i;
  (* keep *) logic signed [15:0] error_q;

  logic error_clock;

  fmeq_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (sweep_active || error_valid),
    .test_enable (1'b0),
    .clk_out     (error_clock)
  );

  always_ff @(posedge error_clock) begin
    if (sweep_active) begin
      error_i <= '0;
      error_q <= '0;
    end else begin
      error_i <= error_in[31:16];
      error_q <= error_in[15:0];
    end
  end

  // Dither generator
  logic [31:0] dither_state;
  logic [30:0] dither_mask;
  logic [31:0] dither_rotated;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dither_state <= DITHER_SEED;
    end else if (sweep_active) begin
      dither_state <= DITHER_SEED;
    end else if (tap_valid[3]) begin
      dither_state <= (dither_state >> 1) ^ (dither_state[0] ? DITHER_FEEDBACK : 32'h0);
    end
  end

  assign dither_mask = ~(31'h7FFF_FFFF << (5'd16 + 5'(mu_shift)));
  assign dither_rotated = {dither_state[15:0], dither_state[31:16]};

  // Update, first stage: e times conj(x) partial products, leakage plus dither
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic [15:0]        old_i;
  logic [15:0]        old_q;
  logic signed [30:0] raised_i;
  logic signed [30:0] raised_q;
  logic signed [30:0] leak_i;
  logic signed [30:0] leak_q;
  logic signed [32:0] dither_i;
  logic signed [32:0] dither_q;
  logic signed [32:0] offset_i_next;
  logic signed [32:0] offset_q_next;

  assign weight_i = weight_read1[31:16];
  assign weight_q = weight_read1[15:0];
  assign old_i = history_read0[31:16];
  assign old_q = history_read0[15:0];

  assign raised_i = {weight_i, 15'd0};
  assign raised_q = {weight_q, 15'd0};
  assign leak_i = leak_enable ? raised_i >>> leak_shift : 31'sd0;
  assign leak_q = leak_enable ? raised_q >>> leak_shift : 31'sd0;
  assign dither_i = {2'b00, dither_state[30:0] & dither_mask};
  assign dither_q = {2'b00, dither_rotated[30:0] & dither_mask};
  assign offset_i_next = leak_i + dither_i;
  assign offset_q_next = leak_q + dither_q;

  logic signed [23:0] ei_xi_high;
  logic signed [23:0] ei_xi_low;
  logic signed [23:0] eq_xq_high;
  logic signed [23:0] eq_xq_low;
  logic signed [23:0] eq_xi_high;
  logic signed [23:0] eq_xi_low;
  logic signed [23:0] ei_xq_high;
  logic signed [23:0] ei_xq_low;
  logic signed [32:0] offset_i;
  logic signed [32:0] offset_q;
  logic [31:0]        weight_update2;

  always_ff @(posedge clk) begin
    if (tap_valid[3]) begin
      ei_xi_high <= times_high(error_i, old_i);
      ei_xi_low <= times_low(error_i, old_i);
      eq_xq_high <= times_high(error_q, old_q);
      eq_xq_low <= times_low(error_q, old_q);
      eq_xi_high <= times_high(error_q, old_i);
      eq_xi_low <= times_low(error_q, old_i);
      ei_xq_high <= times_high(error_i, old_q);
      ei_xq_low <= times_low(error_i, old_q);
      offset_i <= offset_i_next;
      offset_q <= offset_q_next;
      weight_update2 <= weight_read1;
    end
  end

  // Update, second stage: q = p + leakage + dither
  logic signed [33:0] step_i_next;
  logic signed [33:0] step_q_next;
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;
  logic [31:0]        weight_update3;

  assign step_i_next = (ei_xi_high <<< 8) + ei_xi_low + (eq_xq_high <<< 8) + eq_xq_low + offset_i;
  assign step_q_next = (eq_xi_high <<< 8) + eq_xi_low - (ei_xq_high <<< 8) - ei_xq_low + offset_q;

  always_ff @(posedge clk) begin
    if (tap_valid[4]) begin
      scaled_i <= step_i_next[33:16];
      scaled_q <= step_q_next[33:16];
      weight_update3 <= weight_update2;
    end
  end

  // Update, third stage: w' = sat_16(w - (q >>> (16 + s)))
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic signed [18:0] stepped_i;
  logic signed [18:0] stepped_q;
  logic [31:0]        updated_weight;

  assign previous_i = weight_update3[31:16];
  assign previous_q = weight_update3[15:0];
  assign stepped_i = previous_i - (scaled_i >>> mu_shift);
  assign stepped_q = previous_q - (scaled_q >>> mu_shift);
  assign updated_weight = adapt_enable ? {saturate(stepped_i), saturate(stepped_q)} : weight_update3;

  // Weight port 0: sweep, write-back or host slot. The write data register also
  // holds w' for the product stage.
  logic spike_here;

  assign spike_here = spike_tap[7:6] == 2'(LANE) && sweep_address == {2'b00, spike_tap[5:0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      weight_enable0 <= 1'b0;
      weight_write0 <= 1'b0;
    end else begin
      weight_enable0 <= sweep_active | tap_valid[5] | host_start;
      weight_write0 <= sweep_active | tap_valid[5] | host_request.write;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      weight_address0 <= sweep_address;
      weight_data0 <= spike_here ? SPIKE_WEIGHT : 32'h0;
    end else if (tap_valid[5]) begin
      weight_address0 <= {2'b00, tap_cycle[5]};
      weight_data0 <= updated_weight;
    end else if (host_start) begin
      weight_address0 <= host_request.address;
      weight_data0 <= host_request.write_data;
    end
  end

  // Current sample, delay 0 from the pair register
  logic [31:0] sample;

  if (LANE == 0) begin : g_pair_sample
    logic [31:0] sample_register;

    always_ff @(posedge clk) begin
      if (tap_valid[5]) begin
        if (tap_cycle[5][4:0] == 5'd0) begin
          sample_register <= tap_cycle[5][5] ? pair_b : pair_a;
        end else begin
          sample_register <= history_read1;
        end
      end
    end

    assign sample = sample_register;
  end else begin : g_history_sample
    assign sample = history_read1;
  end

  // Product, first stage: w' times x(n-d)
  logic signed [15:0] fresh_i;
  logic signed [15:0] fresh_q;
  logic [15:0]        sample_i;
  logic [15:0]        sample_q;

  assign fresh_i = weight_data0[31:16];
  assign fresh_q = weight_data0[15:0];
  assign sample_i = sample[31:16];
  assign sample_q = sample[15:0];

  logic signed [23:0] wi_xi_high;
  logic signed [23:0] wi_xi_low;
  logic signed [23:0] wq_xq_high;
  logic signed [23:0] wq_xq_low;
  logic signed [23:0] wi_xq_high;
  logic signed [23:0] wi_xq_low;
  logic signed [23:0] wq_xi_high;
  logic signed [23:0] wq_xi_low;

  always_ff @(posedge clk) begin
    if (tap_valid[6]) begin
      wi_xi_high <= times_high(fresh_i, sample_i);
      wi_xi_low <= times_low(fresh_i, sample_i);
      wq_xq_high <= times_high(fresh_q, sample_q);
      wq_xq_low <= times_low(fresh_q, sample_q);
      wi_xq_high <= times_high(fresh_i, sample_q);
      wi_xq_low <= times_low(fresh_i, sample_q);
      wq_xi_high <= times_high(fresh_q, sample_i);
      wq_xi_low <= times_low(fresh_q, sample_i);
    end
  end

  // Product, second stage: complex product in Q3.29
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;

  always_ff @(posedge clk) begin
    if (tap_valid[7]) begin
      product_i <= (wi_xi_high <<< 8) + wi_xi_low - (wq_xq_high <<< 8) - wq_xq_low;
      product_q <= (wi_xq_high <<< 8) + wi_xq_low + (wq_xi_high <<< 8) + wq_xi_low;
    end
  end

  // Lane accumulator, also the lane end of the sum path to the combiner
  always_ff @(posedge clk) begin
    if (tap_valid[8]) begin
      if (first_tap[8]) begin
        sum_i <= 38'(product_i);
        sum_q <= 38'(product_q);
      end else begin
        sum_i <= sum_i + 38'(product_i);
        sum_q <= sum_q + 38'(product_q);
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= tap_valid[8] & last_tap[8];
    end
  end

  // Port 0 carries one access a cycle
  assert property (@(posedge clk) disable iff (!reset_n) !(host_start && (sweep_active || tap_valid[5])));

endmodule
