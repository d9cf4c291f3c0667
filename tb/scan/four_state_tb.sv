`timescale 1ns/1ps

// Control outputs known after reset, in four states
module four_state_tb;

  import fmeq_pkg::*;

  localparam real DSP_PERIOD = 13.333;
  localparam real AUD_PERIOD = 20.345;
  localparam real HOST_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 50.0;
  localparam int PAIR_CYCLES = 80;
  localparam int RUN_CYCLES = 32000;
  localparam int RESET_CYCLES = 20;
  localparam int TRANSFER_LIMIT = 2000;
  localparam int MPX_COEFFICIENTS = 64;
  localparam int CONVERTER_COEFFICIENTS = 256;
  localparam int MIN_MPX_WORDS = 10;
  localparam int MIN_AUD_WORDS = 3;
  localparam int REPORTED = 20;

  localparam logic [2:0] WORD = 3'b010;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  logic                   clk_dsp = 1'b0;
  logic                   clk_aud = 1'b0;
  logic                   hclk = 1'b0;
  logic                   scan_clk = 1'b0;
  logic                   rst_dsp_n = 1'b1;
  logic                   rst_aud_n = 1'b1;
  logic                   hresetn = 1'b1;
  logic [63:0]            bb_data = '0;
  logic                   bb_valid = 1'b0;
  logic                   hsel = 1'b0;
  logic [13:0]            haddr = '0;
  logic [1:0]             htrans = IDLE;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = WORD;
  logic [31:0]            hwdata = '0;
  wire  [17:0]            mpx_data;
  wire                    mpx_valid;
  wire  [47:0]            aud_data;
  wire                    aud_valid;
  wire                    hreadyout;
  wire                    hresp;
  wire  [31:0]            hrdata;
  wire  [SCAN_CHAINS-1:0] scan_out;

  // hready stays high because the host below waits for each transfer to end
  // before it starts the next, and a copy of hreadyout would feed an unknown
  // back into the slave.
  fmeq dut (
    .clk_dsp     (clk_dsp),
    .clk_aud     (clk_aud),
    .hclk        (hclk),
    .scan_clk    (scan_clk),
    .rst_dsp_n   (rst_dsp_n),
    .rst_aud_n   (rst_aud_n),
    .bb_data     (bb_data),
    .bb_valid    (bb_valid),
    .mpx_data    (mpx_data),
    .mpx_valid   (mpx_valid),
    .aud_data    (aud_data),
    .aud_valid   (aud_valid),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (1'b1),
    .hresetn     (hresetn),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .test_occ_sel(2'b00),
    .scan_in     ({SCAN_CHAINS{1'b0}}),
    .scan_out    (scan_out)
  );

  // Clocks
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
    #11.9;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  int  failures = 0;
  bit  checking = 1'b0;
  int  mpx_words = 0;
  int  aud_words = 0;
  int  audible_words = 0;
  int  host_reads = 0;
  int  host_errors = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORTED) begin
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Output checks at both edges of each output's clock
  always @(posedge clk_dsp or negedge clk_dsp) begin
    if (checking) begin
      if ($isunknown(mpx_valid)) fail("mpx_valid unknown");
      else if (mpx_valid && $isunknown(mpx_data)) fail($sformatf("mpx_data %h with mpx_valid", mpx_data));
    end
  end

  always @(posedge clk_aud or negedge clk_aud) begin
    if (checking) begin
      if ($isunknown(aud_valid)) fail("aud_valid unknown");
      else if (aud_valid && $isunknown(aud_data)) fail($sformatf("aud_data %h with aud_valid", aud_data));
    end
  end

  always @(posedge hclk or negedge hclk) begin
    if (checking) begin
      if ($isunknown(hreadyout)) fail("hreadyout unknown");
      if ($isunknown(hresp)) fail("hresp unknown");
    end
  end

  always @(posedge clk_dsp or negedge clk_dsp or posedge clk_aud or negedge clk_aud
           or posedge hclk or negedge hclk or posedge scan_clk or negedge scan_clk) begin
    if (checking && scan_out !== '0) fail($sformatf("scan_out %h in functional mode", scan_out));
  end

  // Word counts, sampled between edges
  always @(negedge clk_dsp) begin
    if (checking && mpx_valid === 1'b1) mpx_words++;
  end

  always @(negedge clk_aud) begin
    if (checking && aud_valid === 1'b1) begin
      aud_words++;
      if (aud_data !== '0) audible_words++;
    end
  end

  // Baseband pairs, changed at the falling edge of clk_dsp
  bit streaming = 1'b0;
  int dsp_cycles = 0;

  always @(negedge clk_dsp) begin
    bb_data = {$urandom, $urandom} & 64'h3FFF_3FFF_3FFF_3FFF;
    bb_valid = streaming && (dsp_cycles % PAIR_CYCLES == 0);
    dsp_cycles++;
  end

  // Host transfers
  // Inputs change 1 ns after a rising hclk edge and hreadyout is read at the
  // falling edge, where it holds the value the next rising edge will see.
  task automatic host_transfer(input logic write, input logic [13:0] address,
                               input logic [31:0] data, input logic [2:0] size = WORD);
    int waited = 0;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = data;
    do begin
      @(negedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < TRANSFER_LIMIT);
    if (hreadyout !== 1'b1) begin
      fail($sformatf("transfer to %h never ended", address));
    end else if (hresp === 1'b1) begin
      host_errors++;
    end else if (!write) begin
      host_reads++;
      if (checking && $isunknown(hrdata)) fail($sformatf("hrdata %h from %h", hrdata, address));
    end
  endtask

  task automatic host_traffic();
    host_transfer(1'b0, 14'h0000, '0);
    host_transfer(1'b0, 14'h0024, '0);
    host_transfer(1'b1, 14'h0008, 32'h48);
    host_transfer(1'b0, 14'h0008, '0);
    host_transfer(1'b0, 14'h0104, '0);
    host_transfer(1'b0, 14'h1004, '0);
    host_transfer(1'b0, 14'h0030, '0);
    host_transfer(1'b0, 14'h0002, '0);
    host_transfer(1'b0, 14'h0000, '0, 3'b001);
    host_transfer(1'b0, 14'h0800, '0);
  endtask

  initial begin
    int stream_start;

    if ($bits(dut.scan_out) != SCAN_CHAINS) begin
      $display("FOUR STATE FAIL: the design has %0d scan outputs, the package %0d chains",
        $bits(dut.scan_out), SCAN_CHAINS);
      $error("scan port width");
      $finish;
    end

    // Resets asserted before the first clock edge, so that they see a falling
    // edge, then released one after another
    #0.5;
    rst_dsp_n = 1'b0;
    rst_aud_n = 1'b0;
    hresetn = 1'b0;
    repeat (10) @(posedge hclk);
    #1 hresetn = 1'b1;
    repeat (7) @(posedge clk_aud);
    #2 rst_aud_n = 1'b1;
    repeat (9) @(posedge clk_dsp);
    #2 rst_dsp_n = 1'b1;
    repeat (4) @(posedge clk_dsp);
    checking = 1'b1;

    // Coefficients at unity gain, because the macros start unknown
    repeat (300) @(posedge clk_dsp);
    for (int word = 0; word < MPX_COEFFICIENTS; word++) begin
      host_transfer(1'b1, DECIMATOR_COEFFICIENT_BASE + 14'(4 * word), 32'd512);
    end
    streaming = 1'b1;
    for (int word = 0; word < CONVERTER_COEFFICIENTS; word++) begin
      host_transfer(1'b1, CONVERTER_COEFFICIENT_BASE + 14'(4 * word), 32'd4096);
    end

    // Stream with host traffic
    stream_start = dsp_cycles;
    while (dsp_cycles - stream_start < RUN_CYCLES) begin
      host_traffic();
    end

    // Each reset alone, with the checks still on
    @(posedge clk_dsp);
    #2 rst_dsp_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_dsp);
    #2 rst_dsp_n = 1'b1;
    repeat (400) @(posedge clk_dsp);
    @(posedge clk_aud);
    #2 rst_aud_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_aud);
    #2 rst_aud_n = 1'b1;
    repeat (400) @(posedge clk_aud);
    @(posedge hclk);
    #1 hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    #1 hresetn = 1'b1;
    repeat (4) host_traffic();
    repeat (1100) @(posedge clk_aud);

    if (mpx_words < MIN_MPX_WORDS) fail($sformatf("only %0d MPX words", mpx_words));
    if (audible_words < MIN_AUD_WORDS) fail($sformatf("only %0d audio words not silent", audible_words));

    $display("%0d MPX words, %0d audio words (%0d not silent), %0d host reads, %0d ERROR responses",
      mpx_words, aud_words, audible_words, host_reads, host_errors);
    if (failures == 0) begin
      $display("FOUR STATE PASS: no unknown control output in %0.1f us after reset", $realtime / 1000.0);
    end else begin
      $display("FOUR STATE FAIL: %0d unknown outputs or failed checks", failures);
      $error("four-state");
    end
    $finish;
  end

endmodule
