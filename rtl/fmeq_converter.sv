// Sample-rate converter from the stereo decoder rate to 48 kHz on clk_aud.
// A free-running count launches one word computation every 1,024 cycles, and
// the word is sent at the next launch. A word reads eight taps per channel of
// a 32-phase polyphase FIR from the coefficient macro and the history ring,
// multiplies each tap in two halves on one 16x13 multiplier, then steps the
// read position by the ratio that the lead loop sets. FIFO words are copied
// into the ring as they arrive, and a silent word goes out while the needed
// sample is missing or the source is stopped.
module fmeq_converter
  import fmeq_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  aud_config_t      config_in,

  input  logic [47:0]      fifo_data,
  input  logic             fifo_empty,
  output logic             fifo_read,
  input  logic             source_alive,

  input  memory_request_t  host_request,
  output memory_response_t host_response,

  output logic [47:0]      aud_data,
  output logic             aud_valid,
  output aud_status_t      status,
  output logic             ready
);

  localparam logic [5:0] STEP_SNAPSHOT = 6'd1;
  localparam logic [5:0] STEP_DECIDE = 6'd2;
  localparam logic [5:0] STEP_ISSUE_FIRST = 6'd3;
  localparam logic [5:0] STEP_ISSUE_LAST = 6'd34;
  localparam logic [5:0] STEP_ADVANCE = 6'd36;
  localparam logic [5:0] STEP_LAST = 6'd40;
  localparam logic [11:0] RING_LIMIT = 12'd120;
  localparam logic [11:0] START_POSITION = 12'd7;
  localparam logic signed [42:0] ROUNDING = 43'sd16384;

  // Output cadence
  logic [9:0] cycle_count;
  logic       word_start;

  assign word_start = cycle_count == 10'(AUDIO_CYCLES - 1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 10'd1;
    end
  end

  // Word sequence
  logic [5:0]         step;
  logic               running;
  logic               word_active;
  logic               resume;
  logic               underrun;
  logic               lead_reached;
  logic signed [11:0] lead;
  logic [11:0]        write_snapshot;
  logic               alive;
  logic [3:0]         target_lead;
  logic [3:0]         kp_shift;
  logic [3:0]         ki_shift;
  logic [11:0]        write_count;
  logic [11:0]        read_integer;
  logic [23:0]        read_fraction;
  logic [31:0]        ratio;

  assign lead_reached = ~lead[11] & (lead[10:0] >= {7'd0, target_lead});
  assign underrun = running & (lead[11] | ~alive);
  assign resume = ~running & alive & lead_reached;
  assign word_active = (running & ~underrun) | resume;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step <= '0;
    end else if (word_start) begin
      step <= STEP_SNAPSHOT;
    end else if (step == STEP_DECIDE && !word_active) begin
      step <= '0;
    end else if (step == STEP_LAST) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 6'd1;
    end
  end

  // Source loss since the last word
  // A loss is held until the next snapshot, so a short clk_dsp reset between
  // two words still restarts the stream instead of being missed.
  logic source_lost;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      source_lost <= 1'b0;
    end else if (!source_alive) begin
      source_lost <= 1'b1;
    end else if (step == STEP_SNAPSHOT) begin
      source_lost <= 1'b0;
    end
  end

  // Lead and settings snapshot
  logic snapshot_clock;

  fmeq_bank_gate u_snapshot_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (step == STEP_SNAPSHOT),
    .clk_out (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_snapshot <= '0;
      alive <= 1'b0;
      target_lead <= '0;
      kp_shift <= '0;
      ki_shift <= '0;
    end else begin
      write_snapshot <= write_count;
      alive <= source_alive & ~source_lost;
      target_lead <= config_in.target_lead;
      kp_shift <= config_in.loop_kp_shift;
      ki_shift <= config_in.loop_ki_shift;
    end
  end

  // The lead loads again when the stream resumes
  logic lead_clock;

  fmeq_bank_gate u_lead_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (step == STEP_SNAPSHOT || (step == STEP_DECIDE && resume)),
    .clk_out (lead_clock)
  );

  always_ff @(posedge lead_clock or negedge reset_n) begin
    if (!reset_n) begin
      lead <= '0;
    end else if (step == STEP_SNAPSHOT) begin
      lead <= write_count - 12'd1 - read_integer;
    end else begin
      lead <= {8'd0, target_lead};
    end
  end

  // Underrun and resume
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
    end else if (step == STEP_DECIDE) begin
      running <= word_active;
    end
  end

  // Read position
  // The position starts seven samples in, so the first word's taps all land
  // on history that has been written since reset. A lost source restarts the
  // position the same way from the next sample to be written, so neither old
  // nor unwritten history reaches the taps.
  logic [35:0] position_next;
  logic        read_integer_clock;
  logic        read_fraction_clock;

  assign position_next = {read_integer, read_fraction} + {4'd0, ratio};

  fmeq_bank_gate u_read_integer_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  ((step == STEP_DECIDE && (resume || !alive)) || step == STEP_ADVANCE),
    .clk_out (read_integer_clock)
  );

  always_ff @(posedge read_integer_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_integer <= START_POSITION;
    end else if (step == STEP_DECIDE && resume) begin
      read_integer <= write_snapshot - 12'd1 - {8'd0, target_lead};
    end else if (step == STEP_DECIDE) begin
      read_integer <= write_snapshot + START_POSITION;
    end else begin
      read_integer <= position_next[35:24];
    end
  end

  fmeq_bank_gate u_read_fraction_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (step == STEP_ADVANCE),
    .clk_out (read_fraction_clock)
  );

  always_ff @(posedge read_fraction_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_fraction <= '0;
    end else begin
      read_fraction <= position_next[23:0];
    end
  end

  fmeq_converter_loop u_loop (
    .clk         (clk),
    .reset_n     (reset_n),
    .start       (step == STEP_ISSUE_FIRST),
    .lead        (lead),
    .target_lead (target_lead),
    .kp_shift    (kp_shift),
    .ki_shift    (ki_shift),
    .ratio       (ratio)
  );

  // History ring fill
  logic [11:0] ring_used;
  logic        ring_room;
  logic        holding;
  logic        second_half;
  logic [47:0] incoming;
  logic [23:0] history_sample;

  assign ring_used = write_count - read_integer;
  assign ring_room = ring_used[11] | (ring_used < RING_LIMIT);
  assign fifo_read = ~holding & ~fifo_empty & ring_room;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      holding <= 1'b0;
      second_half <= 1'b0;
    end else if (fifo_read) begin
      holding <= 1'b1;
      second_half <= 1'b0;
    end else if (holding && !second_half) begin
      second_half <= 1'b1;
    end else if (holding) begin
      holding <= 1'b0;
      second_half <= 1'b0;
    end
  end

  // The count steps once the second half is written. fifo_read is always low
  // while holding, so the enable leaves it out.
  logic write_count_clock;

  fmeq_bank_gate u_write_count_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (holding && second_half),
    .clk_out (write_count_clock)
  );

  always_ff @(posedge write_count_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 12'd1;
    end
  end

  logic incoming_clock;

  fmeq_clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (fifo_read),
    .test_enable (1'b0),
    .clk_out     (incoming_clock)
  );

  always_ff @(posedge incoming_clock) begin
    incoming <= fifo_data;
  end

  assign history_sample = second_half ? incoming[23:0] : incoming[47:24];

  // Tap fetch, one read every other cycle
  logic       issuing;
  logic [4:0] issue_index;
  logic [2:0] tap;
  logic       channel;
  logic       half;
  logic [7:0] coefficient_address;
  logic [7:0] sample_address;
  logic       tap_read;
  logic [4:0] tap_valid;
  logic [3:0] tap_half;
  logic [3:0] tap_first;
  logic [4:0] tap_last;
  logic [4:0] tap_channel;

  assign issuing = step >= STEP_ISSUE_FIRST && step <= STEP_ISSUE_LAST;
  assign issue_index = 5'(step - STEP_ISSUE_FIRST);
  assign half = issue_index[0];
  assign tap = issue_index[3:1];
  assign channel = issue_index[4];

  logic tap_address_clock;

  fmeq_clock_gate u_tap_address_gate (
    .clk         (clk),
    .enable      (issuing && !half),
    .test_enable (1'b0),
    .clk_out     (tap_address_clock)
  );

  always_ff @(posedge tap_address_clock) begin
    coefficient_address <= {read_fraction[23:19], tap};
    sample_address <= {read_integer[6:0] - {4'd0, tap}, channel};
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tap_read <= 1'b0;
    end else begin
      tap_read <= issuing & ~half;
    end
  end

  // Tags follow each half product through fetch, multiply and accumulate
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tap_valid <= '0;
      tap_half <= '0;
      tap_first <= '0;
      tap_last <= '0;
      tap_channel <= '0;
    end else begin
      tap_valid <= {tap_valid[3:0], issuing};
      tap_half <= {tap_half[2:0], half};
      tap_first <= {tap_first[2:0], tap == 3'd0 && !half};
      tap_last <= {tap_last[3:0], tap == 3'd7 && half};
      tap_channel <= {tap_channel[3:0], channel};
    end
  end

  // Macros
  logic        host_grant;
  logic        host_access;
  logic        host_done;
  logic [31:0] coefficient_host_data;
  logic [31:0] coefficient_data;
  logic [31:0] history_unused;
  logic [31:0] history_data;

  assign host_grant = host_request.request & ~host_access & ~host_done & (step == '0);

  fmeq_sram u_coefficients (
    .clk         (clk),
    .enable0     (host_grant),
    .write0      (host_request.write),
    .address0    (host_request.address),
    .write_data0 (host_request.write_data),
    .read_data0  (coefficient_host_data),
    .enable1     (tap_read),
    .address1    (coefficient_address),
    .read_data1  (coefficient_data)
  );

  fmeq_sram u_history (
    .clk         (clk),
    .enable0     (holding),
    .write0      (1'b1),
    .address0    ({write_count[6:0], second_half}),
    .write_data0 ({{8{history_sample[23]}}, history_sample}),
    .read_data0  (history_unused),
    .enable1     (tap_read),
    .address1    (sample_address),
    .read_data1  (history_data)
  );

  // Host slot on the coefficient macro
  // A grant needs the request in the same cycle, so a request withdrawn
  // before its slot never reaches the macro.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      host_access <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_access <= host_grant;
      host_done <= host_access;
    end
  end

  assign host_response.done = host_done;
  assign host_response.read_data = coefficient_host_data;

  // Half products
  // Both halves use the same read data, which the macro wrapper holds until
  // the next tap read two cycles later.
  logic signed [15:0] coefficient;
  logic signed [12:0] sample_half;
  logic signed [28:0] partial;
  logic signed [42:0] addend;
  logic signed [42:0] accumulator;
  logic signed [27:0] scaled;
  logic [23:0]        saturated;
  logic [47:0]        result;
  logic               result_silent;

  assign coefficient = coefficient_data[15:0];
  assign sample_half = tap_half[2]
                     ? {history_data[23], history_data[23:12]}
                     : {1'b0, history_data[11:0]};

  logic partial_clock;

  fmeq_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (tap_valid[2]),
    .test_enable (1'b0),
    .clk_out     (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial <= coefficient * sample_half;
  end

  // Accumulate
  logic accumulator_clock;

  assign addend = tap_half[3] ? 43'(partial) <<< 12 : 43'(partial);

  fmeq_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (tap_valid[3]),
    .test_enable (1'b0),
    .clk_out     (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator <= (tap_first[3] ? ROUNDING : accumulator) + addend;
  end

  assign scaled = accumulator[42:15];

  always_comb begin
    if (scaled[27:23] == 5'b00000 || scaled[27:23] == 5'b11111) begin
      saturated = scaled[23:0];
    end else if (scaled[27]) begin
      saturated = 24'h80_0000;
    end else begin
      saturated = 24'h7F_FFFF;
    end
  end

  // Word result
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_silent <= 1'b1;
    end else if (step == STEP_DECIDE) begin
      result_silent <= ~word_active;
    end
  end

  // A silent word clears the result at the decision, and each channel's half
  // loads after its last tap. The halves are one register and share the gate,
  // so each half still holds while the other loads.
  logic result_clock;

  fmeq_bank_gate u_result_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  ((step == STEP_DECIDE) ? !word_active : (tap_valid[4] && tap_last[4])),
    .clk_out (result_clock)
  );

  always_ff @(posedge result_clock or negedge reset_n) begin
    if (!reset_n) begin
      result <= '0;
    end else if (step == STEP_DECIDE) begin
      result <= '0;
    end else if (!tap_channel[4]) begin
      result[47:24] <= saturated;
    end else begin
      result[23:0] <= saturated;
    end
  end

  // Output word and counters
  logic [15:0] underrun_count;
  logic        aud_data_clock;
  logic        underrun_count_clock;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      aud_valid <= 1'b0;
    end else begin
      aud_valid <= word_start;
    end
  end

  fmeq_bank_gate u_aud_data_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (word_start),
    .clk_out (aud_data_clock)
  );

  always_ff @(posedge aud_data_clock or negedge reset_n) begin
    if (!reset_n) begin
      aud_data <= '0;
    end else begin
      aud_data <= result;
    end
  end

  fmeq_bank_gate u_underrun_count_gate (
    .clk     (clk),
    .reset_n (reset_n),
    .enable  (word_start && result_silent && underrun_count != 16'hFFFF),
    .clk_out (underrun_count_clock)
  );

  always_ff @(posedge underrun_count_clock or negedge reset_n) begin
    if (!reset_n) begin
      underrun_count <= '0;
    end else begin
      underrun_count <= underrun_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // Status
  logic [7:0] lead_status;

  always_comb begin
    if (lead[11]) begin
      lead_status = '0;
    end else if (lead[10:8] != 3'd0) begin
      lead_status = '1;
    end else begin
      lead_status = lead[7:0];
    end
  end

  assign status.running = running;
  assign status.ratio = ratio;
  assign status.lead = lead_status;
  assign status.underrun_count = underrun_count;

endmodule
