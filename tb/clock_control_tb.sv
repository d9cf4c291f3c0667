`timescale 1ns/1ps

// Capture pulses and mode switches of the two root clock controllers
module clock_control_tb;

  localparam real DSP_PERIOD = 13.333;
  localparam real AUD_PERIOD = 20.345;
  localparam real SCAN_PERIOD = 50.0;
  localparam real SCAN_EN_DELAY = 20.0;
  localparam real TOLERANCE = 0.01;
  localparam int STEPS = 16;
  localparam int DSP = 0;
  localparam int AUD = 1;

  logic       clk_dsp = 1'b0;
  logic       clk_aud = 1'b0;
  logic       scan_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b1;
  logic [1:0] test_occ_sel = 2'b00;
  wire        dsp_clock;
  wire        aud_clock;

  fmeq_clock_control u_dsp_clock (
    .clk      (clk_dsp),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .selected (test_occ_sel == 2'b01),
    .clk_out  (dsp_clock)
  );

  fmeq_clock_control u_aud_clock (
    .clk      (clk_aud),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .selected (test_occ_sel == 2'b10),
    .clk_out  (aud_clock)
  );

  int  failures = 0;
  bit  resample_on_rise = 1'b0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 30) begin
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Root clocks, whose next rising edge can be pushed later to set their phase against scan_clk
  real root_period [2];
  real scheduled_rise [2];
  real phase_request [2];

  initial begin
    root_period[DSP] = DSP_PERIOD;
    root_period[AUD] = AUD_PERIOD;
    scheduled_rise[DSP] = 3.0;
    scheduled_rise[AUD] = 4.1;
    phase_request[DSP] = 0.0;
    phase_request[AUD] = 0.0;
  end

  // A later request only stretches a low phase, so the root itself never glitches
  task automatic wait_for_rise(input int domain);
    real target;
    forever begin
      target = scheduled_rise[domain] > phase_request[domain] ? scheduled_rise[domain] : phase_request[domain];
      if ($realtime >= target - 0.0005) begin
        break;
      end
      #(target - $realtime);
    end
  endtask

  initial begin
    #0.1;
    forever begin
      wait_for_rise(DSP);
      clk_dsp = 1'b1;
      scheduled_rise[DSP] = $realtime + DSP_PERIOD;
      #(DSP_PERIOD / 2.0);
      clk_dsp = 1'b0;
    end
  end

  initial begin
    #0.1;
    forever begin
      wait_for_rise(AUD);
      clk_aud = 1'b1;
      scheduled_rise[AUD] = $realtime + AUD_PERIOD;
      #(AUD_PERIOD / 2.0);
      clk_aud = 1'b0;
    end
  end

  initial begin
    #10.0;
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // The mux select that the controllers should hold, modelled from scan_en
  logic expected_select = 1'b0;

  always @(negedge scan_clk) begin
    if (!resample_on_rise) begin
      expected_select <= test_mode & scan_en;
    end
  end

  always @(posedge scan_clk) begin
    if (resample_on_rise) begin
      expected_select = test_mode & scan_en;
    end
  end

  // Scan pulses that the select lets through
  int expected_scan_pulses = 0;

  always @(posedge scan_clk) begin
    #(TOLERANCE);
    if (expected_select) begin
      expected_scan_pulses++;
    end
  end

  // Pulse monitors at both controller outputs
  int  scan_pulses [2];
  int  root_pulses [2];
  real root_pulse_rise [2][4];
  real last_rise [2];
  real last_fall [2];

  task automatic classify_pulse(input int domain, input real rise, input real fall);
    real high;
    real low;
    real half;
    high = fall - rise;
    half = root_period[domain] / 2.0;
    low = rise - last_fall[domain];
    if (last_fall[domain] > 0.0 && low < half - TOLERANCE) begin
      fail($sformatf("%s output low for only %0.3f ns", domain == DSP ? "clk_dsp" : "clk_aud", low));
    end
    if (high > SCAN_PERIOD / 2.0 - TOLERANCE && high < SCAN_PERIOD / 2.0 + TOLERANCE) begin
      scan_pulses[domain]++;
    end else if (high > half - TOLERANCE && high < half + TOLERANCE) begin
      if (root_pulses[domain] < 4) begin
        root_pulse_rise[domain][root_pulses[domain]] = rise;
      end
      root_pulses[domain]++;
    end else begin
      fail($sformatf("%s output pulse of %0.3f ns", domain == DSP ? "clk_dsp" : "clk_aud", high));
    end
    last_fall[domain] = fall;
  endtask

  always @(posedge dsp_clock) begin
    last_rise[DSP] = $realtime;
  end

  always @(negedge dsp_clock) begin
    classify_pulse(DSP, last_rise[DSP], $realtime);
  end

  always @(posedge aud_clock) begin
    last_rise[AUD] = $realtime;
  end

  always @(negedge aud_clock) begin
    classify_pulse(AUD, last_rise[AUD], $realtime);
  end

  function automatic void clear_counts(input bit roots_too);
    expected_scan_pulses = 0;
    for (int domain = 0; domain < 2; domain++) begin
      scan_pulses[domain] = 0;
      if (roots_too) begin
        root_pulses[domain] = 0;
      end
    end
  endfunction

  // Called while scan_clk is low, so that no shift pulse is half counted
  function automatic void check_shift(input string name, input string phase);
    for (int d = 0; d < 2; d++) begin
      if (scan_pulses[d] != expected_scan_pulses) begin
        fail($sformatf("%s: %0d shift pulses %s at the %s output, expected %0d", name, scan_pulses[d], phase,
                       d == DSP ? "clk_dsp" : "clk_aud", expected_scan_pulses));
      end
    end
    clear_counts(1'b0);
  endfunction

  // Move scan_en a fixed time after a scan_clk edge of the given direction
  task automatic switch_scan_en(input logic value, input bit after_rise);
    if (after_rise) begin
      @(posedge scan_clk);
    end else begin
      @(negedge scan_clk);
    end
    #(SCAN_EN_DELAY);
    scan_en = value;
  endtask

  // Put a root rising edge at offset after a scan_clk rising edge
  task automatic set_phase(input int domain, input real offset);
    real edge_time;
    @(posedge scan_clk);
    edge_time = $realtime + offset;
    while (edge_time < scheduled_rise[domain] + root_period[domain]) begin
      edge_time += SCAN_PERIOD;
    end
    phase_request[domain] = edge_time;
  endtask

  task automatic capture(input int domain, input int step, input bit after_rise);
    string name;
    int    other;
    real   spacing;

    name = $sformatf("%s step %0d, scan_en %0.0f ns after a %s edge", domain == DSP ? "clk_dsp" : "clk_aud",
                     step, SCAN_EN_DELAY, after_rise ? "rising" : "falling");
    other = 1 - domain;
    set_phase(domain, step * root_period[domain] / STEPS);
    repeat (2) @(posedge scan_clk);
    @(negedge scan_clk);
    #1.0;
    clear_counts(1'b1);

    // Shift, capture, shift
    repeat (2) @(posedge scan_clk);
    switch_scan_en(1'b0, after_rise);
    repeat (3) @(posedge scan_clk);
    @(negedge scan_clk);
    #1.0;
    check_shift(name, "before capture");
    repeat (2) @(posedge scan_clk);
    switch_scan_en(1'b1, after_rise);
    repeat (3) @(posedge scan_clk);
    @(negedge scan_clk);
    #1.0;
    check_shift(name, "after capture");

    if (root_pulses[domain] != 2) begin
      fail($sformatf("%s: %0d capture pulses", name, root_pulses[domain]));
    end else begin
      spacing = root_pulse_rise[domain][1] - root_pulse_rise[domain][0];
      if (spacing < root_period[domain] - TOLERANCE || spacing > root_period[domain] + TOLERANCE) begin
        fail($sformatf("%s: capture pulses %0.3f ns apart", name, spacing));
      end
    end
    if (root_pulses[other] != 0) begin
      fail($sformatf("%s: %0d pulses from the controller that is not selected", name, root_pulses[other]));
    end
  endtask

  initial begin
    string edge_name;
    if ($value$plusargs("resample_edge=%s", edge_name)) begin
      resample_on_rise = edge_name == "rising";
    end
    for (int domain = 0; domain < 2; domain++) begin
      last_fall[domain] = 0.0;
      last_rise[domain] = 0.0;
    end
    clear_counts(1'b1);

    // Functional mode: each output is its root clock
    repeat (20) @(posedge clk_aud);
    if (root_pulses[DSP] < 28 || root_pulses[AUD] < 19 || scan_pulses[DSP] + scan_pulses[AUD] != 0) begin
      fail($sformatf("functional mode passed %0d clk_dsp and %0d clk_aud pulses", root_pulses[DSP],
                     root_pulses[AUD]));
    end

    // Shift mode
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4) @(posedge scan_clk);

    for (int domain = 0; domain < 2; domain++) begin
      test_occ_sel = domain == DSP ? 2'b01 : 2'b10;
      repeat (2) @(posedge scan_clk);
      for (int step = 0; step < STEPS; step++) begin
        capture(domain, step, 1'b1);
        capture(domain, step, 1'b0);
      end
    end

    if (failures == 0) begin
      $display("CLOCK CONTROL PASS: %0d captures per controller, two pulses one period apart, no glitch",
               2 * STEPS);
      $finish;
    end else begin
      $display("CLOCK CONTROL FAIL: %0d checks failed", failures);
      $fatal(1, "clock controller simulation failed");
    end
  end

  initial begin
    #200_000;
    $display("CLOCK CONTROL FAIL: no verdict after 200 us");
    $fatal(1, "clock controller simulation hung");
  end

endmodule
