// Multipath and level indicator. Each equalizer frame updates two first-order
// smoothers, one of the input level and one of the modulus error, and then
// derives the mute and blend gains with one shift-and-add multiplier used twice.
// The gains change 37 cycles after the frame. That is shorter than the 89
// cycles from a frame to the MPX word it completes and longer than that less
// one frame, so the stereo decoder always works with the gains of that frame.
module fmeq_indicator (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        restart,
  input  logic [17:0] input_level,
  input  logic [15:0] multipath,
  input  logic        in_valid,
  input  logic [15:0] mute_gain,
  input  logic [15:0] blend_gain,
  output logic [15:0] level,
  output logic [15:0] multipath_level,
  output logic [15:0] blend,
  output logic [15:0] mute
);

  localparam logic [15:0] UNITY = 16'd32767;

  typedef enum logic [2:0] {
    IDLE,
    DIFFERENCE,
    SMOOTH,
    LOAD,
    MUTE_PRODUCT,
    BLEND_PRODUCT,
    UPDATE
  } state_t;

  state_t state;

  logic [17:0]        level_sample;
  logic [15:0]        error_sample;
  logic [26:0]        level_average;
  logic [24:0]        error_average;
  logic signed [27:0] level_step;
  logic signed [25:0] error_step;

  logic [3:0]         bit_index;
  logic [15:0]        multiplicand;
  logic [31:0]        product;
  logic [31:0]        mute_product;

  logic [21:0]        mute_scaled;
  logic [21:0]        blend_scaled;

  // Sequencing
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      bit_index <= '0;
    end else if (restart) begin
      state <= IDLE;
      bit_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid) begin
            state <= DIFFERENCE;
          end
        end
        DIFFERENCE: begin
          state <= SMOOTH;
        end
        SMOOTH: begin
          state <= LOAD;
        end
        LOAD: begin
          state <= MUTE_PRODUCT;
          bit_index <= '0;
        end
        MUTE_PRODUCT: begin
          bit_index <= bit_index + 4'd1;
          if (bit_index == 4'd15) begin
            state <= BLEND_PRODUCT;
          end
        end
        BLEND_PRODUCT: begin
          bit_index <= bit_index + 4'd1;
          if (bit_index == 4'd15) begin
            state <= UPDATE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Frame inputs
  logic sample_clock;

  fmeq_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (state == IDLE && in_valid),
    .test_enable (1'b0),
    .clk_out     (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    level_sample <= input_level;
    error_sample <= multipath;
  end

  // Smoothers
  logic average_clock;

  fmeq_bank_gate u_average_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (state == SMOOTH || restart),
    .clk_out (average_clock)
  );

  always_ff @(posedge average_clock or negedge reset_n) begin
    if (!reset_n) begin
      level_average <= '0;
      error_average <= '0;
    end else if (restart) begin
      level_average <= '0;
      error_average <= '0;
    end else begin
      level_average <= 27'(28'(level_average) + 28'(level_step >>> 8));
      error_average <= 25'(26'(error_average) + 26'(error_step >>> 8));
    end
  end

  logic step_clock;

  fmeq_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (state == DIFFERENCE),
    .test_enable (1'b0),
    .clk_out     (step_clock)
  );

  always_ff @(posedge step_clock) begin
    level_step <= $signed({2'b00, level_sample, 8'd0}) - $signed({1'b0, level_average});
    error_step <= $signed({2'b00, error_sample, 8'd0}) - $signed({1'b0, error_average});
  end

  assign level = level_average[25:10];
  assign multipath_level = error_average[23:8];

  // Shift-and-add multiplier, one multiplier bit per cycle
  logic [16:0] partial_sum;
  logic        mute_product_done;

  assign partial_sum = {1'b0, product[31:16]} + (product[0] ? {1'b0, multiplicand} : 17'd0);
  assign mute_product_done = state == MUTE_PRODUCT && bit_index == 4'd15;

  logic multiplicand_clock;

  fmeq_clock_gate u_multiplicand_gate (
    .clk         (clk),
    .enable      (state == LOAD || mute_product_done),
    .test_enable (1'b0),
    .clk_out     (multiplicand_clock)
  );

  always_ff @(posedge multiplicand_clock) begin
    if (state == LOAD) begin
      multiplicand <= level;
    end else begin
      multiplicand <= multipath_level;
    end
  end

  logic product_clock;

  fmeq_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (state == LOAD || state == MUTE_PRODUCT || state == BLEND_PRODUCT),
    .test_enable (1'b0),
    .clk_out     (product_clock)
  );

  always_ff @(posedge product_clock) begin
    if (state == LOAD) begin
      product <= {16'd0, mute_gain};
    end else if (mute_product_done) begin
      product <= {16'd0, blend_gain};
    end else begin
      product <= {partial_sum, product[15:1]};
    end
  end

  logic mute_product_clock;

  fmeq_clock_gate u_mute_product_gate (
    .clk         (clk),
    .enable      (mute_product_done),
    .test_enable (1'b0),
    .clk_out     (mute_product_clock)
  );

  always_ff @(posedge mute_product_clock) begin
    mute_product <= {partial_sum, product[15:1]};
  end

  // Gains
  assign mute_scaled = mute_product[31:10];
  assign blend_scaled = product[31:10];

  logic gains_clock;

  fmeq_bank_gate u_gains_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (state == UPDATE || restart),
    .clk_out (gains_clock)
  );

  always_ff @(posedge gains_clock or negedge reset_n) begin
    if (!reset_n) begin
      mute <= '0;
      blend <= UNITY;
    end else if (restart) begin
      mute <= '0;
      blend <= UNITY;
    end else begin
      mute <= mute_scaled > 22'(UNITY) ? UNITY : mute_scaled[15:0];
      blend <= blend_scaled > 22'(UNITY) ? 16'd0 : UNITY - blend_scaled[15:0];
    end
  end

endmodule
