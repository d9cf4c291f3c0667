`timescale 1ns/1ps

// Scan shift through every chain of the stitched netlist
module scan_shift_tb;

  import fmeq_pkg::*;

  localparam int CHAINS = SCAN_CHAINS;
  localparam int LIMIT = 512;
  localparam int CYCLES = 4 * LIMIT;
  localparam int FUNCTIONAL_CYCLES = 200;
  localparam real BALANCE = 0.9;
  localparam real DSP_PERIOD = 13.333;
  localparam real AUD_PERIOD = 20.345;
  localparam real HOST_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 50.0;
  localparam real INPUT_DELAY = 20.0;
  localparam real STROBE_DELAY = 40.0;
  localparam int REPORTED = 20;

  logic                clk_dsp = 1'b0;
  logic                clk_aud = 1'b0;
  logic                hclk = 1'b0;
  logic                scan_clk = 1'b0;
  logic                test_mode = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  wire  [17:0]         mpx_data;
  wire                 mpx_valid;
  wire  [47:0]         aud_data;
  wire                 aud_valid;
  wire                 hreadyout;
  wire                 hresp;
  wire  [31:0]         hrdata;

  fmeq dut (
    .clk_dsp     (clk_dsp),
    .clk_aud     (clk_aud),
    .hclk        (hclk),
    .scan_clk    (scan_clk),
    .rst_dsp_n   (1'b1),
    .rst_aud_n   (1'b1),
    .bb_data     (64'd0),
    .bb_valid    (1'b0),
    .mpx_data    (mpx_data),
    .mpx_valid   (mpx_valid),
    .aud_data    (aud_data),
    .aud_valid   (aud_valid),
    .hsel        (1'b0),
    .haddr       (14'd0),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hresetn     (1'b1),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .test_occ_sel(2'b00),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // The functional clocks keep running through shift, as on the tester, so a
  // root gate that opened during shift would disturb the chains.
  initial begin
    #3.1;
    forever #(DSP_PERIOD / 2) clk_dsp = ~clk_dsp;
  end

  initial begin
    #7.7;
    forever #(AUD_PERIOD / 2) clk_aud = ~clk_aud;
  end

  initial begin
    #1.3;
    forever #(HOST_PERIOD / 2) hclk = ~hclk;
  end

  initial begin
    #(SCAN_PERIOD);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
    end
  end

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORTED) begin
      $display("FAIL at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // Patterns
  // Zeros first, so every stage of every chain, the reset synchronizers
  // included, holds 0 before the marker walks through.
  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      case (cycle / LIMIT)
        0: stimulus[cycle] = '0;
        1: stimulus[cycle] = (cycle == LIMIT) ? '1 : '0;
        2: stimulus[cycle] = {$urandom, $urandom};
        default: stimulus[cycle] = '1;
      endcase
    end
  end

  // Functional mode with scan_en held high
  task automatic check_gated_outputs(input int cycles);
    repeat (cycles) begin
      @(posedge scan_clk or posedge clk_dsp or posedge clk_aud or posedge hclk);
      #2;
      scan_in = {$urandom, $urandom};
      if (scan_out !== '0) begin
        fail($sformatf("scan_out is %h with test_mode low", scan_out));
      end
    end
  endtask

  int length [CHAINS];

  initial begin
    int longest;
    int shortest;
    string lengths;

    if ($bits(dut.scan_in) != CHAINS) begin
      $display("SCAN SHIFT FAIL: the netlist has %0d scan inputs, the package %0d chains",
        $bits(dut.scan_in), CHAINS);
      $error("scan port width");
      $finish;
    end

    // Power-up in functional mode
    check_gated_outputs(FUNCTIONAL_CYCLES);

    // Shift mode
    @(posedge scan_clk);
    #(INPUT_DELAY);
    scan_in = '0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(posedge scan_clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge scan_clk);
      #(INPUT_DELAY) scan_in = stimulus[cycle];
      #(STROBE_DELAY - INPUT_DELAY) observed[cycle] = scan_out;
    end

    // Chain lengths from the marker
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      for (int cycle = LIMIT + 1; cycle < 2 * LIMIT && length[chain] == 0; cycle++) begin
        if (observed[cycle][chain] === 1'b1) begin
          length[chain] = cycle - LIMIT;
        end
      end
      if (length[chain] == 0) begin
        fail($sformatf("chain %0d: no marker within %0d cycles", chain, LIMIT));
      end
    end

    // Every bit out unchanged after the chain length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      if (length[chain] == 0) continue;
      for (int cycle = length[chain]; cycle < CYCLES; cycle++) begin
        if (observed[cycle][chain] !== stimulus[cycle - length[chain]][chain]) begin
          mismatches++;
          if (mismatches == 1) begin
            fail($sformatf("chain %0d: bit %0d came out as %b, shifted in as %b", chain,
              cycle - length[chain], observed[cycle][chain], stimulus[cycle - length[chain]][chain]));
          end
        end
      end
      if (mismatches > 1) begin
        fail($sformatf("chain %0d: %0d bits changed in all", chain, mismatches));
      end
    end

    // Balance
    longest = 0;
    shortest = LIMIT;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %0d", chain, length[chain]);
      longest = (length[chain] > longest) ? length[chain] : longest;
      shortest = (length[chain] < shortest) ? length[chain] : shortest;
      lengths = {lengths, $sformatf(" %0d", length[chain])};
    end
    if (shortest < BALANCE * longest) begin
      fail($sformatf("shortest chain %0d is below %0.0f%% of the longest %0d", shortest,
        100 * BALANCE, longest));
    end

    // Back to functional mode with the chain ends at 1
    @(posedge scan_clk);
    #(INPUT_DELAY) test_mode = 1'b0;
    check_gated_outputs(FUNCTIONAL_CYCLES);

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains of %0d to %0d flops (shortest %0.1f%% of longest), lengths%s",
        CHAINS, shortest, longest, 100.0 * shortest / longest, lengths);
    end else begin
      $display("SCAN SHIFT FAIL: %0d failures, lengths%s", failures, lengths);
      $error("scan shift");
    end
    $finish;
  end

endmodule
