// Ratio loop of the sample-rate converter after a step of TARGET_LEAD
//
// The specification (Audio sample-rate converter) has the ratio loop drive
// the lead w - 1 - r to TARGET_LEAD. The top-level bench polls the lead
// from STATUS and checks the loop's arithmetic against it, but it never
// checks the lead against a count of its own, so a lead register that shows
// TARGET_LEAD in place of the measured lead passes it. This bench runs the
// converter alone on a FIFO model that delivers stereo words at the nominal
// rate, 1.220703125 words per 1,024 clk_aud cycles. It reads the lead that
// the converter measures at each word (the lead register in the DECIDE step,
// one cycle after the snapshot) and the read position, and requires that:
// - with TARGET_LEAD 8 the lead settles within one word of 8;
// - after TARGET_LEAD steps to 12, the lead settles within one word of 12,
//   and the distance from the newest written word to the read position
//   agrees with it;
// - once the stream has started, no word is silent and the FIFO model never
//   overflows.
// The last line is CONVERTER LEAD PASS or CONVERTER LEAD FAIL.
`timescale 1ns / 1ps

module converter_lead_tb;
  import fmeq_pkg::*;

  localparam real AUD_PERIOD_NS = 20.345;
  localparam longint NOMINAL_RATIO = 64'h0138_8000;
  localparam int SETTLE_WORDS = 300;
  localparam int CHECK_WORDS = 100;
  localparam int FIFO_DEPTH = 64;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  aud_config_t config_in;
  logic [47:0] fifo_data;
  logic fifo_empty;
  logic fifo_read;
  logic source_alive = 1'b0;
  memory_request_t host_request;
  memory_response_t host_response;
  logic [47:0] aud_data;
  logic aud_valid;
  aud_status_t status;
  logic ready;

  always #(AUD_PERIOD_NS / 2.0) clk = ~clk;

  fmeq_converter dut (
    .clk           (clk),
    .reset_n       (reset_n),
    .config_in     (config_in),
    .fifo_data     (fifo_data),
    .fifo_empty    (fifo_empty),
    .fifo_read     (fifo_read),
    .source_alive  (source_alive),
    .host_request  (host_request),
    .host_response (host_response),
    .aud_data      (aud_data),
    .aud_valid     (aud_valid),
    .status        (status),
    .ready         (ready)
  );

  // FIFO model
  // Show-ahead, as the audio FIFO: fifo_data holds the oldest word while
  // fifo_empty is low, and fifo_read takes it at the next edge. One word
  // arrives each time the phase, which gains NOMINAL_RATIO every cycle,
  // passes 1,024 << 24.
  int fifo_count = 0;
  logic [47:0] oldest_word = '0;
  longint phase = 0;
  int written = 0;
  int overflows = 0;

  assign fifo_empty = fifo_count == 0;
  assign fifo_data = oldest_word;

  always @(posedge clk) begin
    if (reset_n && source_alive) begin
      if (fifo_read) begin
        fifo_count <= fifo_count - 1 + int'(phase + NOMINAL_RATIO >= (64'd1024 << 24));
        oldest_word <= oldest_word + 48'd1;
      end else if (phase + NOMINAL_RATIO >= (64'd1024 << 24)) begin
        if (fifo_count == FIFO_DEPTH) begin
          overflows <= overflows + 1;
        end else begin
          fifo_count <= fifo_count + 1;
        end
      end
      if (phase + NOMINAL_RATIO >= (64'd1024 << 24)) begin
        phase <= phase + NOMINAL_RATIO - (64'd1024 << 24);
        written <= written + 1;
      end else begin
        phase <= phase + NOMINAL_RATIO;
      end
    end
  end

  // The lead that the converter measured for each word
  localparam logic [5:0] STEP_DECIDE = 6'd2;
  int words = 0;
  int lead_now = 0;
  int distance_now = 0;
  int failures = 0;
  int start_silent = 0;

  always @(posedge clk) begin
    if (reset_n && dut.step == STEP_DECIDE && dut.running) begin
      words <= words + 1;
      lead_now <= int'(dut.lead);
      distance_now <= int'(dut.write_count) - 1 - int'(dut.read_integer);
    end
  end

  task automatic wait_words(input int count);
    int start;
    start = words;
    while (words < start + count) begin
      @(posedge clk);
    end
  endtask

  // Every word of a window must have its lead within one of the target
  task automatic check_window(input int target, input string name);
    int low;
    int high;
    int start;
    low = 1000;
    high = -1000;
    start = words;
    while (words < start + CHECK_WORDS) begin
      @(posedge clk);
      if (words > start) begin
        low = (lead_now < low) ? lead_now : low;
        high = (lead_now > high) ? lead_now : high;
      end
    end
    $display("%s: lead %0d to %0d over %0d words, TARGET_LEAD %0d, ratio %08h",
             name, low, high, CHECK_WORDS, target, status.ratio);
    if (low < target - 1 || high > target + 1) begin
      $display("FAIL %s: the lead stays %0d to %0d, not within one word of TARGET_LEAD %0d",
               name, low, high, target);
      failures++;
    end
  endtask

  initial begin
    host_request = '0;
    config_in = '0;
    config_in.loop_kp_shift = 4'd6;
    config_in.loop_ki_shift = 4'd12;
    config_in.target_lead = 4'd8;
    repeat (10) @(posedge clk);
    #1 reset_n = 1'b1;
    repeat (10) @(posedge clk);
    #1 source_alive = 1'b1;

    wait_words(SETTLE_WORDS);
    start_silent = status.underrun_count;
    check_window(8, "TARGET_LEAD 8");

    @(posedge clk);
    #1 config_in.target_lead = 4'd12;
    wait_words(SETTLE_WORDS);
    check_window(12, "TARGET_LEAD 12");
    if (distance_now < 11 || distance_now > 13) begin
      $display("FAIL the read position lies %0d words behind the newest word, where the lead says %0d",
               distance_now, lead_now);
      failures++;
    end
    // Silent words come only while the stream starts
    if (overflows != 0 || status.underrun_count != start_silent) begin
      $display("FAIL %0d FIFO overflows and %0d silent words in a steady stream", overflows,
               status.underrun_count - start_silent);
      failures++;
    end

    $display("%0d words, %0d stereo words written", words, written);
    if (failures == 0) begin
      $display("CONVERTER LEAD PASS");
    end else begin
      $display("CONVERTER LEAD FAIL");
      $error("converter lead: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(4 * (SETTLE_WORDS + CHECK_WORDS) * 1024 * AUD_PERIOD_NS);
    $display("FAIL time-out");
    $display("CONVERTER LEAD FAIL");
    $error("converter lead: time-out");
    $finish;
  end
endmodule
