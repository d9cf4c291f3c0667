// The CMA equalizer joins the frame sequencer, LANES tap lanes and the lane
// combiner. Each accepted pair starts one frame, in which every lane runs its
// 64 taps in lockstep and the combiner turns the lane sums into y and into the
// error that the lanes use in the next frame.
module fmeq_equalizer
  import fmeq_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  dsp_config_t        config_in,
  input  logic [63:0]        bb_data,
  input  logic               bb_valid,
  input  memory_request_t    weight_request [LANES],
  output memory_response_t   weight_response [LANES],
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_valid,
  output logic [15:0]        multipath,
  output logic [17:0]        input_level,
  output logic [15:0]        drop_count,
  output logic [31:0]        error,
  output logic               ready
);

  logic [31:0] pair_a;
  logic [31:0] pair_b;
  logic [6:0]  pair_index;
  logic        pass_valid;
  logic [5:0]  pass_cycle;
  logic        history_write;
  logic        history_antenna;
  logic        host_window;
  logic        sweep_active;
  logic [7:0]  sweep_address;
  logic [3:0]  mu_shift;
  logic [4:0]  leak_shift;
  logic        adapt_enable;
  logic        leak_enable;
  logic [15:0] r2;

  fmeq_eq_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (reset_n),
    .config_in       (config_in),
    .bb_data         (bb_data),
    .bb_valid        (bb_valid),
    .ready           (ready),
    .drop_count      (drop_count),
    .input_level     (input_level),
    .pair_a          (pair_a),
    .pair_b          (pair_b),
    .pair_index      (pair_index),
    .pass_valid      (pass_valid),
    .pass_cycle      (pass_cycle),
    .history_write   (history_write),
    .history_antenna (history_antenna),
    .host_window     (host_window),
    .sweep_active    (sweep_active),
    .sweep_address   (sweep_address),
    .mu_shift        (mu_shift),
    .leak_shift      (leak_shift),
    .adapt_enable    (adapt_enable),
    .leak_enable     (leak_enable),
    .r2              (r2)
  );

  // Lanes
  logic signed [37:0] sum_i [LANES];
  logic signed [37:0] sum_q [LANES];
  logic               sum_valid [LANES];
  logic [31:0]        lane_error [LANES];
  logic               lane_error_valid [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fmeq_lane #(
      .LANE (l)
    ) u_lane (
      .clk             (clk),
      .reset_n         (reset_n),
      .sweep_active    (sweep_active),
      .sweep_address   (sweep_address),
      .spike_tap       (config_in.spike_tap),
      .pass_valid      (pass_valid),
      .pass_cycle      (pass_cycle),
      .pair_index      (pair_index),
      .pair_a          (pair_a),
      .pair_b          (pair_b),
      .history_write   (history_write),
      .history_antenna (history_antenna),
      .mu_shift        (mu_shift),
      .leak_shift      (leak_shift),
      .adapt_enable    (adapt_enable),
      .leak_enable     (leak_enable),
      .error_in        (lane_error[l]),
      .error_valid     (lane_error_valid[l]),
      .host_window     (host_window),
      .host_request    (weight_request[l]),
      .host_response   (weight_response[l]),
      .sum_i           (sum_i[l]),
      .sum_q           (sum_q[l]),
      .sum_valid       (sum_valid[l])
    );
  end

  // A frame still in flight when a restart arrives is dropped here, so that
  // the restarted units downstream never see it
  logic frame_done;

  assign out_valid = frame_done & ready;

  // Lanes run in lockstep, so lane 0 marks the end of every pass
  fmeq_combiner u_combiner (
    .clk          (clk),
    .reset_n      (reset_n),
    .sweep_active (sweep_active),
    .r2           (r2),
    .sum_i        (sum_i),
    .sum_q        (sum_q),
    .sum_valid    (sum_valid[0]),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_valid    (frame_done),
    .multipath    (multipath),
    .error        (error),
    .error_out    (lane_error),
    .error_valid  (lane_error_valid)
  );

endmodule
