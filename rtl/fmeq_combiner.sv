// The combiner adds the lane sums at the end of a pass, rounds the total to y,
// forms dm = |y|^2 - R2 and the CMA error e = y dm, and sends e back to every
// lane through a register of its own. Its multipliers are split on the bytes
// of y, so each stage holds a 16x8 or 18x8 array.
module fmeq_combiner
  import fmeq_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               sweep_active,
  input  logic [15:0]        r2,

  input  logic signed [37:0] sum_i [LANES],
  input  logic signed [37:0] sum_q [LANES],
  input  logic               sum_valid,

  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_valid,
  output logic [15:0]        multipath,
  output logic [31:0]        error,

  output logic [31:0]        error_out [LANES],
  output logic               error_valid [LANES]
);

  function automatic logic signed [15:0] saturate(input logic signed [25:0] value);
    if (value[25:15] == '0 || value[25:15] == '1) begin
      return value[15:0];
    end
    return value[25] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  logic [7:1] stage_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], sum_valid};
    end
  end

  // Combiner end of the lane sums
  (* keep *) logic signed [37:0] lane_i [LANES];
  (* keep *) logic signed [37:0] lane_q [LANES];

  logic lane_clock;

  fmeq_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (1'b0),
    .clk_out     (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    lane_i <= sum_i;
    lane_q <= sum_q;
  end

  // Cross-lane sum with the rounding constant
  logic signed [39:0] total_i_next;
  logic signed [39:0] total_q_next;
  logic signed [25:0] total_i;
  logic signed [25:0] total_q;

  always_comb begin
    total_i_next = 40'sd8192;
    total_q_next = 40'sd8192;
    for (int l = 0; l < LANES; l++) begin
      total_i_next = total_i_next + 40'(lane_i[l]);
      total_q_next = total_q_next + 40'(lane_q[l]);
    end
  end

  logic total_clock;

  fmeq_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (1'b0),
    .clk_out     (total_clock)
  );

  always_ff @(posedge total_clock) begin
    total_i <= total_i_next[39:14];
    total_q <= total_q_next[39:14];
  end

  // y = sat_16(rnd(sum, 14))
  logic out_clock;

  fmeq_bank_gate u_out_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (stage_valid[2]),
    .clk_out (out_clock)
  );

  always_ff @(posedge out_clock or negedge reset_n) begin
    if (!reset_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= saturate(total_i);
      out_q <= saturate(total_q);
    end
  end

  // |y|^2, partial products
  logic signed [7:0]  yi_high;
  logic signed [8:0]  yi_low;
  logic signed [7:0]  yq_high;
  logic signed [8:0]  yq_low;
  logic signed [23:0] yi_yi_high;
  logic signed [23:0] yi_yi_low;
  logic signed [23:0] yq_yq_high;
  logic signed [23:0] yq_yq_low;

  assign yi_high = out_i[15:8];
  assign yi_low = {1'b0, out_i[7:0]};
  assign yq_high = out_q[15:8];
  assign yq_low = {1'b0, out_q[7:0]};

  logic square_clock;

  fmeq_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (1'b0),
    .clk_out     (square_clock)
  );

  always_ff @(posedge square_clock) begin
    yi_yi_high <= out_i * yi_high;
    yi_yi_low <= out_i * yi_low;
    yq_yq_high <= out_q * yq_high;
    yq_yq_low <= out_q * yq_low;
  end

  // dm = ((yI^2 + yQ^2) >>> 15) - R2, with R2 moved in front of the shift
  logic signed [16:0] target;
  logic signed [33:0] modulus_next;
  logic signed [17:0] modulus_error;

  assign target = {1'b0, r2};
  assign modulus_next = (yi_yi_high <<< 8) + yi_yi_low + (yq_yq_high <<< 8) + yq_yq_low -
                        (target <<< 15);

  logic modulus_error_clock;

  fmeq_clock_gate u_modulus_error_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (1'b0),
    .clk_out     (modulus_error_clock)
  );

  always_ff @(posedge modulus_error_clock) begin
    modulus_error <= modulus_next[32:15];
  end

  // y dm, partial products, and the indicator outputs
  logic signed [25:0] ei_high;
  logic signed [25:0] ei_low;
  logic signed [25:0] eq_high;
  logic signed [25:0] eq_low;
  logic [17:0]        modulus_magnitude;

  logic error_product_clock;

  fmeq_clock_gate u_error_product_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (1'b0),
    .clk_out     (error_product_clock)
  );

  always_ff @(posedge error_product_clock) begin
    ei_high <= modulus_error * yi_high;
    ei_low <= modulus_error * yi_low;
    eq_high <= modulus_error * yq_high;
    eq_low <= modulus_error * yq_low;
  end

  assign modulus_magnitude = modulus_error[17] ? 18'(-modulus_error) : modulus_error;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[5];
    end
  end

  // The indicator word has a reset, so it takes a gate held open in reset
  // instead of sharing the products' gate.
  logic multipath_clock;

  fmeq_bank_gate u_multipath_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (stage_valid[5]),
    .clk_out (multipath_clock)
  );

  always_ff @(posedge multipath_clock or negedge reset_n) begin
    if (!reset_n) begin
      multipath <= '0;
    end else begin
      multipath <= modulus_magnitude[17:16] != 2'b00 ? 16'hFFFF : modulus_magnitude[15:0];
    end
  end

  // rnd(y dm, 15)
  logic signed [33:0] rounded_i_next;
  logic signed [33:0] rounded_q_next;
  logic signed [18:0] scaled_i;
  logic signed [18:0] scaled_q;

  assign rounded_i_next = (ei_high <<< 8) + ei_low + 34'sd16384;
  assign rounded_q_next = (eq_high <<< 8) + eq_low + 34'sd16384;

  logic scaled_clock;

  fmeq_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (1'b0),
    .clk_out     (scaled_clock)
  );

  always_ff @(posedge scaled_clock) begin
    scaled_i <= rounded_i_next[33:15];
    scaled_q <= rounded_q_next[33:15];
  end

  // Saturated error, one register per lane at the combiner end
  logic [31:0] error_next;
  logic        error_clock;

  assign error_next = {saturate(scaled_i), saturate(scaled_q)};

  fmeq_bank_gate u_error_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (sweep_active || stage_valid[7]),
    .clk_out (error_clock)
  );

  always_ff @(posedge error_clock or negedge reset_n) begin
    if (!reset_n) begin
      error <= '0;
    end else if (sweep_active) begin
      error <= '0;
    end else begin
      error <= error_next;
    end
  end

  // The copies skip the sweep's clear, so they take a gate apart from error
  logic error_copy_clock;

  fmeq_clock_gate u_error_copy_gate (
    .clk         (clk),
    .enable      (stage_valid[7]),
    .test_enable (1'b0),
    .clk_out     (error_copy_clock)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_fanout
    (* keep *) logic [31:0] error_copy;
    (* keep *) logic        valid_copy;

    always_ff @(posedge error_copy_clock) begin
      error_copy <= error_next;
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        valid_copy <= 1'b0;
      end else begin
        valid_copy <= stage_valid[7];
      end
    end

    assign error_out[l] = error_copy;
    assign error_valid[l] = valid_copy;
  end

endmodule
