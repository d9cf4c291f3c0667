`timescale 1ns/1ps

// Top-level testbench: runs one case script from tests/cases against the model's vectors
module fmeq_tb;
  import fmeq_pkg::*;

  // Clock periods (ns)
  real dsp_period = 13.333;
  localparam real AUD_PERIOD = 20.345;
  localparam real HOST_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 50.0;

  // Inputs change this long after a rising edge, and outputs are sampled at the falling edge
  localparam real DRIVE_DELAY = 1.0;

  // Limits from the specifications
  localparam int MPX_LATENCY_LIMIT = 200;
  localparam int AUDIO_INTERVAL = AUDIO_CYCLES;
  localparam int AUDIO_RELEASE_SLACK = 6;
  localparam int AUDIO_BOUND = 84_000;
  localparam logic [31:0] NOMINAL_RATIO = 32'h0138_8000;
  localparam logic [11:0] CONVERTER_CONTROL_RESET = 12'h8C6;
  localparam int CONVERTER_PHASES = 32;
  localparam int CONVERTER_TAPS = 8;

  // A domain that took both capture pulses leads one released as test mode ends by the two
  // pulses and by the two edges that the other's reset synchronizer still needs
  localparam int CAPTURE_LEAD = 4;

  // A read whose address phase meets the first hclk edge after a capture with test_occ_sel 00
  // waits 3 cycles less the edges that the host bridge's alive synchronizer has taken
  localparam int HOST_CAPTURE_WAITS = 2;

  // Edges of a capture into running logic: the scan_clk edge between the two resampling
  // edges, and for the selected root its two pulses
  localparam int RUNNING_DSP_EDGES = 3;
  localparam int RUNNING_AUD_EDGES = 1;

  // One frame for the weight slot, in hclk cycles, and as much again for the bridge
  localparam int WEIGHT_WAIT_LIMIT = 2 * FRAME_CYCLES * 13333 / 20000;

  // Bench limits
  localparam int SCRIPT_DEPTH = 8192;
  localparam int STIMULUS_DEPTH = 16384;
  localparam int MPX_DEPTH = 4096;
  localparam int TONE_DEPTH = 1024;
  localparam int STEREO_DEPTH = 4096;
  localparam int PROBES = 8;
  localparam int TRANSFER_LIMIT = 2000;
  localparam int FAILURE_LIMIT = 40;

  // Script operations
  localparam logic [7:0] OP_HEADER = 8'h00;
  localparam logic [7:0] OP_END = 8'h01;
  localparam logic [7:0] OP_LIMIT = 8'h02;
  localparam logic [7:0] OP_SCAN_CLOCK = 8'h03;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_MASK = 8'h12;
  localparam logic [7:0] OP_TOLERANCE = 8'h13;
  localparam logic [7:0] OP_WRITE_ERROR = 8'h14;
  localparam logic [7:0] OP_READ_ERROR = 8'h15;
  localparam logic [7:0] OP_TRANSFER_IDLE = 8'h16;
  localparam logic [7:0] OP_WRITE_READ = 8'h17;
  localparam logic [7:0] OP_UNSELECTED = 8'h18;
  localparam logic [7:0] OP_POLL_DSP = 8'h19;
  localparam logic [7:0] OP_POLL_AUD = 8'h1A;
  localparam logic [7:0] OP_ISSUE_WRITE = 8'h1B;
  localparam logic [7:0] OP_WAIT_ISSUED = 8'h1C;
  localparam logic [7:0] OP_READ_KEEP = 8'h1D;
  localparam logic [7:0] OP_READ_SAME = 8'h1E;
  localparam logic [7:0] OP_READ_GROWTH = 8'h1F;
  localparam logic [7:0] OP_SEGMENT = 8'h20;
  localparam logic [7:0] OP_STREAM = 8'h21;
  localparam logic [7:0] OP_WAIT_STREAM = 8'h22;
  localparam logic [7:0] OP_EARLY = 8'h23;
  localparam logic [7:0] OP_FLOOD = 8'h24;
  localparam logic [7:0] OP_IGNORED = 8'h25;
  localparam logic [7:0] OP_SYNC_PAIR = 8'h26;
  localparam logic [7:0] OP_CAPTURE_DROPS = 8'h27;
  localparam logic [7:0] OP_ISSUE_READ = 8'h28;
  localparam logic [7:0] OP_WAIT_DSP = 8'h30;
  localparam logic [7:0] OP_WAIT_HCLK = 8'h31;
  localparam logic [7:0] OP_WAIT_AUDIO = 8'h32;
  localparam logic [7:0] OP_WAIT_NS = 8'h33;
  localparam logic [7:0] OP_TEST_MODE = 8'h34;
  localparam logic [7:0] OP_SCAN_EN = 8'h35;
  localparam logic [7:0] OP_CAPTURE_RELEASE = 8'h36;
  localparam logic [7:0] OP_CAPTURE_EXIT = 8'h37;
  localparam logic [7:0] OP_CAPTURE_RUNNING = 8'h38;
  localparam logic [7:0] OP_RESET_ASSERT = 8'h40;
  localparam logic [7:0] OP_RESET_RELEASE = 8'h41;
  localparam logic [7:0] OP_RELEASE_READ = 8'h42;
  localparam logic [7:0] OP_RELEASE_MARK = 8'h43;
  localparam logic [7:0] OP_SILENCE_BEGIN = 8'h50;
  localparam logic [7:0] OP_SILENCE_END = 8'h51;
  localparam logic [7:0] OP_AUDIO_RETURNS = 8'h52;
  localparam logic [7:0] OP_PROBE = 8'h53;
  localparam logic [7:0] OP_PROBE_EXPECT = 8'h54;
  localparam logic [7:0] OP_RESIDUAL_EXPECT = 8'h55;
  localparam logic [7:0] OP_TONE_WINDOW = 8'h56;
  localparam logic [7:0] OP_SEPARATION_EXPECT = 8'h57;
  localparam logic [7:0] OP_TRACK_BEGIN = 8'h59;
  localparam logic [7:0] OP_TRACK_END = 8'h5A;
  localparam logic [7:0] OP_FIGURES = 8'h60;

  // Transfer outcomes
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int HUNG = 3;

  // Reset domains
  localparam int DOMAIN_DSP = 0;
  localparam int DOMAIN_AUD = 1;
  localparam int DOMAIN_HOST = 2;

  // AHB encodings
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Design ports
  logic                   clk_dsp = 1'b0;
  logic                   clk_aud = 1'b0;
  logic                   hclk = 1'b0;
  logic                   scan_clk = 1'b0;
  logic                   rst_dsp_n = 1'b0;
  logic                   rst_aud_n = 1'b0;
  logic [63:0]            bb_data = '0;
  logic                   bb_valid = 1'b0;
  wire  [17:0]            mpx_data;
  wire                    mpx_valid;
  wire  [47:0]            aud_data;
  wire                    aud_valid;
  logic                   hsel = 1'b0;
  logic [13:0]            haddr = '0;
  logic [1:0]             htrans = TRANS_IDLE;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = SIZE_WORD;
  logic [31:0]            hwdata = '0;
  wire                    hready;
  logic                   hresetn = 1'b0;
  wire                    hreadyout;
  wire                    hresp;
  wire  [31:0]            hrdata;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [1:0]             test_occ_sel = 2'b00;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  // One slave on the bus, so the bus ready is its own
  assign hready = hreadyout;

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
    .hready      (hready),
    .hresetn     (hresetn),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .test_occ_sel(test_occ_sel),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Case data
  string       test_name;
  logic [63:0] script [SCRIPT_DEPTH];
  logic [63:0] stimulus [STIMULUS_DEPTH];
  logic [17:0] expected_mpx [MPX_DEPTH];
  logic [47:0] expected_stereo [STEREO_DEPTH];
  int          stereo_words = 0;

  // Failures
  int failures = 0;
  bit finished = 1'b0;

  function automatic string now();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("case %s ends at %0.0f us, longest weight access %0d hclk cycles", test_name,
               $realtime / 1000.0, longest_weight_wait);
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
      end
      $finish;
    end
  endtask

  function automatic void fail(input string message);
    failures++;
    if (failures <= FAILURE_LIMIT) begin
      $display("BENCH FAIL at %s: %s", now(), message);
    end
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", dsp_period));
    forever begin
      #(dsp_period / 2.0);
      clk_dsp = ~clk_dsp;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(AUD_PERIOD / 2.0);
      clk_aud = ~clk_aud;
    end
  end

  initial begin
    #5.3;
    forever begin
      #(HOST_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // scan_clk only matters in test mode, so it runs only where a case asks for it
  bit scan_clock_running = 1'b0;

  // Stopping it leaves scan_clk low after a whole period
  initial begin
    #7.7;
    forever begin
      wait (scan_clock_running);
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
  end

  // Cycle counts, and the last rising edge of each clock so that test mode
  // can switch clear of every edge
  longint dsp_cycle = 0;
  longint aud_cycle = 0;
  real    dsp_rise_ns = 0.0;
  real    aud_rise_ns = 0.0;
  real    host_rise_ns = 0.0;

  always @(posedge clk_dsp) begin
    dsp_cycle = dsp_cycle + 1;
    dsp_rise_ns = $realtime;
  end

  always @(posedge clk_aud) begin
    aud_cycle = aud_cycle + 1;
    aud_rise_ns = $realtime;
  end

  always @(posedge hclk) begin
    host_rise_ns = $realtime;
  end

  function automatic bit clear_of(input real rise_ns, input real period, input real margin);
    real since;
    since = $realtime - rise_ns;
    return since >= margin && (since - period / 2.0 >= margin || period / 2.0 - since >= margin)
           && period - since >= margin;
  endfunction

  function automatic bit clear_of_edges(input real host_margin);
    return clear_of(dsp_rise_ns, dsp_period, 0.5) && clear_of(aud_rise_ns, AUD_PERIOD, 0.5)
           && clear_of(host_rise_ns, HOST_PERIOD, host_margin);
  endfunction

  // Watchdog
  real limit_ns = 2.0e6;

  initial begin
    forever begin
      #1000;
      if ($realtime > limit_ns) begin
        fail($sformatf("watchdog: case still running after %0.0f us", limit_ns / 1000.0));
        finish_run();
      end
      if (failures >= FAILURE_LIMIT) begin
        finish_run();
      end
    end
  end

  // Baseband stream

  int     stimulus_pointer = 0;
  int     stream_remaining = 0;
  int     stream_spacing = FRAME_CYCLES;
  int     early_remaining = 0;
  int     early_offset = 0;
  longint early_cycle = -1;
  bit     stream_paused = 1'b0;
  int     flood_remaining = 0;
  int     ignored_remaining = 0;
  int     ignored_spacing = FRAME_CYCLES;
  longint last_pair_cycle = -1_000_000;
  longint last_ignored_cycle = -1_000_000;
  longint segment_pair_cycle [STIMULUS_DEPTH];
  int     segment_pairs = 0;
  logic [63:0] filler = 64'h5A5A_C3C3_0F0F_9696;
  event   pair_event;

  // Filler pairs offered at clk_dsp edges OFFER_FIRST to OFFER_LAST after a marked release
  localparam int OFFER_FIRST = 8;
  localparam int OFFER_LAST = 300;
  bit     offer_active = 1'b0;
  longint offer_mark = 0;

  // Words offered outside an accepted slot must never reach the datapath
  function automatic logic [63:0] filler_pair();
    filler = {filler[62:0], filler[63] ^ filler[62] ^ filler[60] ^ filler[59]};
    return filler | 64'h4000_4000_4000_4000;
  endfunction

  // Outputs are checked before the inputs of the next edge change
  initial begin : stream_driver
    longint next_edge;
    forever begin
      @(negedge clk_dsp);
      watch_mpx();
      next_edge = dsp_cycle + 1;
      bb_valid = 1'b0;
      bb_data = filler_pair();

      if ((stream_remaining > 0 || flood_remaining > 0) && !stream_paused
          && next_edge >= last_pair_cycle + stream_spacing) begin
        bb_valid = 1'b1;
        bb_data = stimulus[stimulus_pointer];
        stimulus_pointer++;
        last_pair_cycle = next_edge;
        segment_pair_cycle[segment_pairs] = next_edge;
        segment_pairs++;
        if (flood_remaining > 0) begin
          flood_remaining--;
        end else begin
          stream_remaining--;
        end
        if (early_remaining > 0) begin
          early_cycle = next_edge + early_offset;
          early_remaining--;
        end
        -> pair_event;
      end else if (flood_remaining > 0 && next_edge > last_pair_cycle) begin
        bb_valid = 1'b1;
      end else if (next_edge == early_cycle) begin
        bb_valid = 1'b1;
      end else if (ignored_remaining > 0 && next_edge >= last_ignored_cycle + ignored_spacing) begin
        bb_valid = 1'b1;
        last_ignored_cycle = next_edge;
        ignored_remaining--;
      end else if (offer_active && next_edge - offer_mark >= OFFER_FIRST) begin
        bb_valid = 1'b1;
        if (next_edge - offer_mark >= OFFER_LAST) begin
          offer_active = 1'b0;
        end
      end
    end
  end

  // MPX checker

  int     segment_base = 0;
  int     segment_words = 0;
  int     segment_received = 0;
  bit     segment_cut = 1'b0;
  longint segment_cut_cycle = 0;
  bit     mpx_checking = 1'b0;
  int     mpx_latency = -1;
  longint first_word_cycle = -1;
  longint last_word_cycle = -1;
  int     timed_words = 0;
  int     mismatches = 0;

  function automatic void check_mpx_word(input logic [17:0] word);
    int     index;
    int     pair;
    longint latency;

    if (segment_cut) begin
      fail($sformatf("MPX word %05h while clk_dsp logic is in reset or initializing", word));
      return;
    end
    if (segment_received >= segment_words) begin
      fail($sformatf("extra MPX word %05h after %0d words of the segment", word, segment_words));
      return;
    end

    index = segment_base + segment_received;
    if (word !== expected_mpx[index]) begin
      mismatches++;
      fail($sformatf("MPX word %0d of the segment is %05h, model %05h", segment_received, word,
                     expected_mpx[index]));
    end

    // Latency from the fourth pair of the word
    pair = 4 * segment_received + 3;
    if (pair >= segment_pairs) begin
      fail($sformatf("MPX word %0d came before its pair %0d was offered", segment_received, pair));
    end else begin
      latency = dsp_cycle - segment_pair_cycle[pair];
      if (latency >= MPX_LATENCY_LIMIT) begin
        fail($sformatf("MPX latency %0d cycles is over the limit", latency));
      end
      if (mpx_latency < 0) begin
        mpx_latency = int'(latency);
      end else if (latency != mpx_latency) begin
        fail($sformatf("MPX latency moved from %0d to %0d cycles", mpx_latency, latency));
      end
    end

    if (first_word_cycle < 0) begin
      first_word_cycle = dsp_cycle;
    end
    last_word_cycle = dsp_cycle;
    timed_words++;
    segment_received++;
  endfunction

  logic [17:0] held_mpx;
  bit          mpx_held = 1'b0;

  function automatic void watch_mpx();
    if (mpx_checking && !test_mode) begin
      if (!rst_dsp_n) begin
        mpx_held = 1'b0;
        if (mpx_valid !== 1'b0) begin
          fail("mpx_valid is not low during rst_dsp_n");
        end
      end else if (mpx_valid === 1'b1) begin
        check_mpx_word(mpx_data);
        held_mpx = mpx_data;
        mpx_held = 1'b1;
      end else if (mpx_valid !== 1'b0) begin
        fail("mpx_valid is unknown");
      end else if (mpx_held && mpx_data !== held_mpx) begin
        fail($sformatf("mpx_data moved from %05h to %05h between strobes", held_mpx, mpx_data));
        held_mpx = mpx_data;
      end
      if (scan_out !== '0) begin
        fail("scan_out is not 0 in functional mode");
      end
    end
  endfunction

  // A dsp reset may drop the words of pairs that were still in the pipeline
  task automatic close_segment();
    int required;
    if (segment_cut) begin
      required = 0;
      for (int pair = 3; pair < segment_pairs; pair += 4) begin
        if (segment_pair_cycle[pair] + MPX_LATENCY_LIMIT <= segment_cut_cycle) begin
          required++;
        end
      end
      if (segment_received < required || segment_received > segment_words) begin
        fail($sformatf("%0d MPX words before the reset, expected %0d to %0d", segment_received,
                       required, segment_words));
      end
    end else if (segment_received != segment_words) begin
      fail($sformatf("segment ended with %0d of %0d MPX words", segment_received, segment_words));
    end
  endtask

  task automatic open_segment(input int words);
    close_segment();
    segment_base += segment_words;
    segment_words = words;
    segment_received = 0;
    segment_pairs = 0;
    segment_cut = 1'b0;
    mpx_latency = -1;
  endtask

  // Audio checker

  localparam int AUDIO_RESET = 0;
  localparam int AUDIO_RELEASED = 1;
  localparam int AUDIO_RUNNING = 2;

  int     audio_state = AUDIO_RESET;
  longint audio_mark = 0;
  bit     audio_late = 1'b0;
  int     audio_words = 0;
  int     audio_interval_min = 1 << 30;
  int     audio_interval_max = 0;
  int     audio_intervals = 0;
  bit     silence_active = 1'b0;
  int     silent_words = 0;
  int     return_budget = -1;

  logic signed [23:0] tone_left [TONE_DEPTH];
  logic signed [23:0] tone_right [TONE_DEPTH];
  int     tone_length = 0;
  int     tone_fill = 0;

  always @(posedge rst_aud_n) begin
    audio_state = AUDIO_RELEASED;
    audio_mark = aud_cycle;
    audio_late = 1'b0;
  end

  logic [47:0] last_audio_word = '0;
  event        audio_word_event;

  function automatic void take_audio_word(input logic [47:0] word);
    audio_words++;
    last_audio_word = word;
    -> audio_word_event;
    if (silence_active) begin
      if (word != '0) begin
        fail($sformatf("audio word %012h while the converter should be silent", word));
      end
      silent_words++;
    end
    if (return_budget > 0) begin
      if (word != '0) begin
        return_budget = -1;
      end else begin
        return_budget--;
        if (return_budget == 0) begin
          fail("audio did not return after the stream resumed");
        end
      end
    end
    if (tone_fill < tone_length) begin
      if (!tracking) begin
        fail("tone window word outside a tracked window");
      end
      tone_left[tone_fill] = word[47:24];
      tone_right[tone_fill] = word[23:0];
      tone_fill++;
    end
  endfunction

  // Marked releases, each from a clk_aud edge: the functional reference (select -1) or a capture
  int capture_select = -1;
  int reference_audio = -1;
  int reference_drops = -1;
  bit first_audio_pending = 1'b0;
  bit drops_pending = 1'b0;
  int first_audio_interval = -1;

  function automatic int capture_lead(input int select, input logic [1:0] domain_select);
    return select == int'(domain_select) ? CAPTURE_LEAD : 0;
  endfunction

  function automatic void check_first_audio(input int interval);
    int lead;
    first_audio_pending = 1'b0;
    first_audio_interval = interval;
    if (capture_select < 0) begin
      reference_audio = interval;
      return;
    end
    lead = capture_lead(capture_select, 2'b10);
    if (reference_audio < 0) begin
      fail("first audio word after test mode without a reference release");
    end else if (interval != reference_audio - lead) begin
      fail({$sformatf("first aud_valid %0d clk_aud cycles after test mode, expected %0d: ", interval,
                      reference_audio - lead),
            $sformatf("clk_aud logic is %0d edges ahead of a release, not %0d (capture with test_occ_sel %02b)",
                      reference_audio - interval, lead, capture_select)});
    end
  endfunction

  function automatic void mark_release(input int select);
    if (first_audio_pending || drops_pending) begin
      fail("release marked before the counts of the last one were checked");
    end
    capture_select = select;
    offer_mark = dsp_cycle;
    offer_active = 1'b1;
    first_audio_pending = 1'b1;
    drops_pending = 1'b1;
  endfunction

  logic [47:0] held_audio;
  bit          audio_held = 1'b0;
  bit          running_capture = 1'b0;
  bit          running_audio_pending = 1'b0;

  always @(negedge clk_aud) begin
    int interval;
    if (test_mode) begin
      if (!running_capture) begin
        audio_state = AUDIO_RESET;
        audio_held = 1'b0;
      end
    end else if (!rst_aud_n) begin
      audio_state = AUDIO_RESET;
      audio_held = 1'b0;
      if (aud_valid !== 1'b0 && audio_words > 0) begin
        fail("aud_valid is not low during rst_aud_n");
      end
    end else if (audio_state != AUDIO_RESET) begin
      interval = int'(aud_cycle - audio_mark);
      if (aud_valid === 1'b1) begin
        if (audio_state == AUDIO_RELEASED) begin
          if (first_audio_pending && capture_select >= 0) begin
            check_first_audio(interval);
          end else begin
            if (interval < AUDIO_INTERVAL || interval > AUDIO_INTERVAL + AUDIO_RELEASE_SLACK) begin
              fail($sformatf("first aud_valid %0d clk_aud cycles after rst_aud_n", interval));
            end
            if (first_audio_pending) begin
              check_first_audio(interval);
            end
          end
        end else begin
          if (interval != AUDIO_INTERVAL && running_audio_pending) begin
            fail($sformatf("clk_aud logic took %0d edges in the capture into running logic, expected %0d",
                           AUDIO_INTERVAL - interval + RUNNING_AUD_EDGES, RUNNING_AUD_EDGES));
          end else if (interval != AUDIO_INTERVAL) begin
            fail($sformatf("aud_valid interval of %0d clk_aud cycles", interval));
          end
          running_audio_pending = 1'b0;
          audio_interval_min = interval < audio_interval_min ? interval : audio_interval_min;
          audio_interval_max = interval > audio_interval_max ? interval : audio_interval_max;
          audio_intervals++;
        end
        audio_state = AUDIO_RUNNING;
        audio_mark = aud_cycle;
        audio_late = 1'b0;
        take_audio_word(aud_data);
        held_audio = aud_data;
        audio_held = 1'b1;
      end else if (aud_valid !== 1'b0) begin
        fail("aud_valid is unknown");
      end else if (audio_held && aud_data !== held_audio) begin
        fail($sformatf("aud_data moved from %012h to %012h between strobes", held_audio, aud_data));
        held_audio = aud_data;
      end else if (!audio_late && interval > AUDIO_INTERVAL + AUDIO_RELEASE_SLACK) begin
        fail($sformatf("no aud_valid for %0d clk_aud cycles", interval));
        audio_late = 1'b1;
      end
    end
  end

  // Tone probes fitted over a window of audio words
  int  probe_channel [PROBES];
  real probe_frequency [PROBES];
  real probe_expected [PROBES];
  bit  probe_used [PROBES];
  real residual_expected [2];
  int  separations = 0;
  int  separation_main [PROBES];
  int  separation_cross [PROBES];
  real separation_expected [PROBES];

  task automatic check_tones();
    real cosine [PROBES];
    real sine [PROBES];
    real amplitudes [PROBES];
    real difference;
    real amplitude;
    real fitted;
    real residual;
    real worst [2];
    real angle;
    real sample;

    for (int p = 0; p < PROBES; p++) begin
      cosine[p] = 0.0;
      sine[p] = 0.0;
    end
    worst[0] = 0.0;
    worst[1] = 0.0;

    for (int n = 0; n < tone_length; n++) begin
      for (int p = 0; p < PROBES; p++) begin
        if (probe_used[p]) begin
          sample = probe_channel[p] == 0 ? real'(tone_left[n]) : real'(tone_right[n]);
          angle = 2.0 * 3.141592653589793 * probe_frequency[p] * n / 48000.0;
          cosine[p] += sample * $cos(angle);
          sine[p] += sample * $sin(angle);
        end
      end
    end

    for (int p = 0; p < PROBES; p++) begin
      if (probe_used[p]) begin
        if (probe_frequency[p] == 0.0) begin
          amplitude = cosine[p] / tone_length;
        end else begin
          amplitude = 2.0 * $sqrt(cosine[p] * cosine[p] + sine[p] * sine[p]) / tone_length;
        end
        amplitudes[p] = amplitude;
        $display("tone probe %0d: channel %s, %0.0f Hz, %0.0f LSB, model %0.0f LSB", p,
                 probe_channel[p] == 0 ? "left" : "right", probe_frequency[p], amplitude,
                 probe_expected[p]);
        if (amplitude - probe_expected[p] > AUDIO_BOUND || probe_expected[p] - amplitude > AUDIO_BOUND) begin
          fail($sformatf("tone probe %0d is %0.0f LSB, model %0.0f LSB", p, amplitude, probe_expected[p]));
        end
      end
    end

    // Left and right kept apart
    for (int s = 0; s < separations; s++) begin
      difference = amplitudes[separation_main[s]] - amplitudes[separation_cross[s]];
      $display("separation of probes %0d and %0d: %0.0f LSB, model %0.0f LSB", separation_main[s],
               separation_cross[s], difference, separation_expected[s]);
      if (difference - separation_expected[s] > AUDIO_BOUND || separation_expected[s] - difference > AUDIO_BOUND) begin
        fail($sformatf("separation of probes %0d and %0d is %0.0f LSB, model %0.0f LSB", separation_main[s],
                       separation_cross[s], difference, separation_expected[s]));
      end
    end

    // Whatever the probes do not explain
    for (int n = 0; n < tone_length; n++) begin
      for (int channel = 0; channel < 2; channel++) begin
        residual = channel == 0 ? real'(tone_left[n]) : real'(tone_right[n]);
        for (int p = 0; p < PROBES; p++) begin
          if (probe_used[p] && probe_channel[p] == channel) begin
            angle = 2.0 * 3.141592653589793 * probe_frequency[p] * n / 48000.0;
            if (probe_frequency[p] == 0.0) begin
              fitted = cosine[p] / tone_length;
            end else begin
              fitted = 2.0 * (cosine[p] * $cos(angle) + sine[p] * $sin(angle)) / tone_length;
            end
            residual -= fitted;
          end
        end
        residual = residual < 0.0 ? -residual : residual;
        worst[channel] = residual > worst[channel] ? residual : worst[channel];
      end
    end

    for (int channel = 0; channel < 2; channel++) begin
      $display("tone residual %s: %0.0f LSB, model %0.0f LSB", channel == 0 ? "left" : "right",
               worst[channel], residual_expected[channel]);
      if (worst[channel] > residual_expected[channel] + AUDIO_BOUND) begin
        fail($sformatf("audio residual %0.0f LSB beyond the model's %0.0f LSB", worst[channel],
                       residual_expected[channel]));
      end
    end
  endtask

  // Converter settings as the host wrote them
  logic [15:0] converter_coefficient [256];
  logic [11:0] converter_control = CONVERTER_CONTROL_RESET;

  always @(negedge rst_aud_n) begin
    converter_control = CONVERTER_CONTROL_RESET;
  end

  function automatic void note_write(input logic [13:0] address, input logic [31:0] data);
    if (address == AUD_REGISTER_BASE) begin
      converter_control = data[11:0];
    end else if (address[13:10] == CONVERTER_COEFFICIENT_BASE[13:10]) begin
      converter_coefficient[address[9:2]] = data[15:0];
    end
  endfunction

  // Converter output at place 32 k + p, with model stereo word k as the newest tap and phase p
  function automatic logic [47:0] resampled(input int place);
    int          position;
    int          phase;
    logic [47:0] word;
    logic [47:0] result;
    longint      sample;
    longint      sum;

    position = place / CONVERTER_PHASES;
    phase = place % CONVERTER_PHASES;
    for (int channel = 0; channel < 2; channel++) begin
      sum = 64'sd16384;
      for (int tap = 0; tap < CONVERTER_TAPS; tap++) begin
        word = expected_stereo[position - tap];
        sample = channel == 0 ? longint'($signed(word[47:24])) : longint'($signed(word[23:0]));
        sum += longint'($signed(converter_coefficient[CONVERTER_TAPS * phase + tap])) * sample;
      end
      sum = sum >>> 15;
      if (sum > 64'sd8388607) begin
        sum = 64'sd8388607;
      end else if (sum < -64'sd8388608) begin
        sum = -64'sd8388608;
      end
      if (channel == 0) begin
        result[47:24] = sum[23:0];
      end else begin
        result[23:0] = sum[23:0];
      end
    end
    return result;
  endfunction

  // Place of a word among all the model's stereo words, and how many places give it
  function automatic int find_place(input logic [47:0] word, output int hits);
    int found;
    found = -1;
    hits = 0;
    for (int place = CONVERTER_PHASES * (CONVERTER_TAPS - 1); place < CONVERTER_PHASES * stereo_words; place++) begin
      if (resampled(place) == word) begin
        found = place;
        hits++;
      end
    end
    return found;
  endfunction

  // Model place closest to a word that matches none, for the failure message
  function automatic int nearest_place(input logic [47:0] word, output longint distance);
    int     found;
    longint left;
    longint right;
    logic [47:0] model;
    found = -1;
    distance = 64'sd1 <<< 40;
    for (int place = CONVERTER_PHASES * (CONVERTER_TAPS - 1); place < CONVERTER_PHASES * stereo_words; place++) begin
      model = resampled(place);
      left = longint'($signed(word[47:24])) - longint'($signed(model[47:24]));
      right = longint'($signed(word[23:0])) - longint'($signed(model[23:0]));
      left = left < 0 ? -left : left;
      right = right < 0 ? -right : right;
      if ((left > right ? left : right) < distance) begin
        distance = left > right ? left : right;
        found = place;
      end
    end
    return found;
  endfunction

  function automatic longint saturate32(input longint value);
    if (value > 64'sd2147483647) begin
      return 64'sd2147483647;
    end else if (value < -64'sd2147483648) begin
      return -64'sd2147483648;
    end
    return value;
  endfunction

  // Each audio word must be the model's resampling at a place that the polled
  // ratios carry from word to word, and each polled ratio must follow the loop
  // from the polled lead. The read position is kept as an interval in units of
  // 2^-24 model stereo words, so a place spans 2^19 units. The word sent at one
  // strobe was computed in the period before it, from a position that the ratio
  // of the period before that one had moved on.
  bit          tracking = 1'b0;
  bit          tracker_busy = 1'b0;
  int          tracked_words = 0;
  int          tracked_total = 0;
  int          track_failures = 0;
  bit          track_step = 1'b0;
  int          track_step_word = 0;
  logic [11:0] track_step_control;
  int          track_first_word = 0;
  int          track_last_word = 0;
  int          track_lowest_lead = 255;
  int          track_highest_lead = 0;
  longint      track_low;
  longint      track_high;
  longint      polled_ratio [2];
  longint      previous_integral;

  task automatic track_word(input int n, input logic [47:0] word, input logic [11:0] control);
    logic [31:0] status;
    logic [31:0] ratio;
    int          status_outcome;
    int          ratio_outcome;
    int          place;
    int          hits;
    int          first_place;
    int          last_place;
    int          lead;
    bit          matched;
    longint      low;
    longint      high;
    longint      moved_low;
    longint      moved_high;
    longint      lead_error;
    longint      integral;
    longint      expected_integral;
    longint      advance;
    longint      distance;
    int          seen;

    // Polls after the period's ratio update, well before the next word
    advance = polled_ratio[n % 2];
    seen = audio_words;
    repeat (64) @(posedge clk_aud);
    host_read(AUD_REGISTER_BASE + 14'h04, status, status_outcome, 1'b1);
    host_read(AUD_REGISTER_BASE + 14'h08, ratio, ratio_outcome, 1'b1);
    if (track_step && n == track_step_word) begin
      host_write(AUD_REGISTER_BASE, {20'h0, track_step_control}, 1'b1);
    end
    if (audio_words != seen) begin
      fail("converter polls ran into the next audio word");
      track_failures = 4;
      return;
    end
    if (status_outcome != OKAY || ratio_outcome != OKAY) begin
      fail("converter poll not OKAY");
      track_failures = 4;
      return;
    end
    polled_ratio[n % 2] = longint'(ratio);
    lead = int'(status[15:8]);
    track_lowest_lead = lead < track_lowest_lead ? lead : track_lowest_lead;
    track_highest_lead = lead > track_highest_lead ? lead : track_highest_lead;

    // I = I + (err << (24 - KI)), rho = nominal + I + (err << (24 - KP))
    lead_error = longint'(lead) - longint'(control[11:8]);
    integral = longint'(ratio) - longint'(NOMINAL_RATIO) - (lead_error <<< (24 - int'(control[3:0])));
    if (n > 0) begin
      expected_integral = saturate32(previous_integral + (lead_error <<< (24 - int'(control[7:4]))));
      if (integral != expected_integral) begin
        fail($sformatf("RATIO %08h at lead %0d gives an integral of %0d, the loop %0d", ratio, lead, integral,
                       expected_integral));
        track_failures++;
      end
    end
    previous_integral = integral;

    // Word against the model
    if (word == '0 || status[0] !== 1'b1) begin
      fail($sformatf("tracked audio word %0d is %012h with the converter %s", n, word,
                     status[0] ? "running" : "stopped"));
      track_failures++;
      return;
    end
    if (n < 2) begin
      place = find_place(word, hits);
      if (hits == 0) begin
        place = nearest_place(word, distance);
        fail({$sformatf("tracked audio word %0d is %012h, found nowhere in the model, ", n, word),
              $sformatf("nearest %012h at stereo word %0d phase %0d, %0d LSB away", resampled(place),
                        place / CONVERTER_PHASES, place % CONVERTER_PHASES, distance)});
        track_failures = 4;
        return;
      end else if (hits != 1) begin
        fail($sformatf("tracked audio word %0d is %012h, found at %0d model positions", n, word, hits));
        track_failures = 4;
        return;
      end
      low = longint'(place) <<< 19;
      high = low + (64'sd1 <<< 19) - 1;
    end else begin
      moved_low = track_low + advance;
      moved_high = track_high + advance;
      first_place = int'(moved_low >>> 19);
      last_place = int'(moved_high >>> 19);
      matched = 1'b0;
      for (int candidate = first_place; candidate <= last_place; candidate++) begin
        if (candidate >= CONVERTER_PHASES * (CONVERTER_TAPS - 1) && candidate < CONVERTER_PHASES * stereo_words
            && resampled(candidate) == word) begin
          matched = 1'b1;
          low = (longint'(candidate) <<< 19) > moved_low ? longint'(candidate) <<< 19 : moved_low;
          high = ((longint'(candidate + 1) <<< 19) - 1) < moved_high ? (longint'(candidate + 1) <<< 19) - 1
                                                                      : moved_high;
        end
      end
      if (!matched) begin
        fail($sformatf("tracked audio word %0d is %012h, model %012h at stereo word %0d phase %0d", n, word,
                       resampled(first_place), first_place / CONVERTER_PHASES, first_place % CONVERTER_PHASES));
        track_failures++;
        place = find_place(word, hits);
        if (hits != 1) begin
          track_failures = 4;
          return;
        end
        low = longint'(place) <<< 19;
        high = low + (64'sd1 <<< 19) - 1;
      end
    end
    track_low = low;
    track_high = high;
    if (n == 0) begin
      track_first_word = int'(low >>> 24);
    end
    track_last_word = int'(high >>> 24);
  endtask

  // Tracks every audio word while a window is open. It waits on an event,
  // because a wait on a condition is evaluated in every time step.
  initial begin : audio_tracker
    logic [47:0] word;
    logic [11:0] control;
    forever begin
      @(audio_word_event);
      if (tracking && track_failures < 4) begin
        word = last_audio_word;
        control = converter_control;
        tracker_busy = 1'b1;
        track_word(tracked_words, word, control);
        tracked_words++;
        tracker_busy = 1'b0;
      end
    end
  end

  task automatic track_begin(input bit step, input int step_word, input logic [11:0] step_control);
    if (stereo_words < CONVERTER_TAPS) begin
      fail("audio tracking without model stereo words");
      return;
    end
    track_step = step;
    track_step_word = step_word;
    track_step_control = step_control;
    tracked_words = 0;
    track_failures = 0;
    track_lowest_lead = 255;
    track_highest_lead = 0;
    tracking = 1'b1;
  endtask

  task automatic track_end(input int least);
    tracking = 1'b0;
    wait (!tracker_busy);
    tracked_total += tracked_words;
    $display("audio tracked for %0d words from model stereo word %0d to %0d, lead %0d to %0d", tracked_words,
             track_first_word, track_last_word, track_lowest_lead, track_highest_lead);
    if (tracked_words < least) begin
      fail($sformatf("%0d audio words tracked in the window, expected at least %0d", tracked_words, least));
    end
  endtask

  // AHB master

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    haddr = '0;
    hsize = SIZE_WORD;
  endtask

  task automatic release_reset(input int domain);
    case (domain)
      DOMAIN_DSP: rst_dsp_n = 1'b1;
      DOMAIN_AUD: rst_aud_n = 1'b1;
      default: hresetn = 1'b1;
    endcase
  endtask

  // hrdata keeps the last read value through writes and ERROR responses
  logic [31:0] last_read;
  bit          last_read_known = 1'b0;

  // One master at a time on the bus, and a converter poll goes first
  bit bus_busy = 1'b0;
  bit poll_waiting = 1'b0;

  task automatic bus_acquire(input bit poll);
    if (poll) begin
      poll_waiting = 1'b1;
    end
    while (bus_busy || (!poll && poll_waiting)) begin
      @(bus_busy or poll_waiting);
    end
    bus_busy = 1'b1;
    if (poll) begin
      poll_waiting = 1'b0;
    end
  endtask

  task automatic transfer(input logic selected, input logic [1:0] trans, input logic write,
                          input logic [2:0] size, input logic [13:0] address, input logic [31:0] data,
                          input int release_domain, output int outcome, output logic [31:0] read_data,
                          output int wait_states, input bit poll = 1'b0, input bit immediate = 1'b0);
    bus_acquire(poll);
    bus_transfer(selected, trans, write, size, address, data, release_domain, outcome, read_data, wait_states,
                 immediate);
    bus_busy = 1'b0;
  endtask

  // One transfer from its address phase to the edge that completes it. An
  // immediate transfer drives its address phase at once, for the next hclk edge.
  task automatic bus_transfer(input logic selected, input logic [1:0] trans, input logic write,
                              input logic [2:0] size, input logic [13:0] address, input logic [31:0] data,
                              input int release_domain, output int outcome, output logic [31:0] read_data,
                              output int wait_states, input bit immediate);
    int  cycles;
    bit  error_started;

    outcome = HUNG;
    read_data = 'x;
    wait_states = 0;

    if (!immediate) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    if (release_domain >= 0) begin
      release_reset(release_domain);
    end
    hsel = selected;
    htrans = trans;
    hwrite = write;
    hsize = size;
    haddr = address;

    // Address phase
    cycles = 0;
    if (immediate && hreadyout !== 1'b1) begin
      fail("hreadyout is not high for an immediate transfer");
      drive_idle();
      return;
    end
    while (!immediate) begin
      @(negedge hclk);
      if (!hresetn) begin
        outcome = ABORTED;
        drive_idle();
        return;
      end
      if (hreadyout === 1'b1) begin
        break;
      end
      if (release_domain == DOMAIN_HOST && cycles == 0) begin
        fail("hreadyout is low in the first cycle after hresetn");
      end
      cycles++;
      if (cycles > TRANSFER_LIMIT) begin
        fail($sformatf("address phase to %04h never accepted", address));
        return;
      end
    end

    @(posedge hclk);
    #(DRIVE_DELAY);
    drive_idle();
    hwdata = write ? data : 32'h0;

    // Data phase
    error_started = 1'b0;
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        outcome = ABORTED;
        last_read_known = 1'b0;
        return;
      end
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1) begin
          outcome = ERROR;
          if (!error_started) begin
            fail($sformatf("ERROR to %04h without its first cycle", address));
          end
        end else if (hresp === 1'b0) begin
          outcome = OKAY;
          if (error_started) begin
            fail($sformatf("OKAY to %04h after the first ERROR cycle", address));
          end
        end else begin
          fail("hresp is unknown");
        end
        read_data = hrdata;
        if (outcome == OKAY && !write) begin
          last_read = hrdata;
          last_read_known = 1'b1;
        end else if (trans == TRANS_NONSEQ && last_read_known && hrdata !== last_read) begin
          fail($sformatf("hrdata is %08h after a write or ERROR, last read %08h", hrdata, last_read));
        end
        break;
      end
      if (hreadyout !== 1'b0) begin
        fail("hreadyout is unknown");
      end
      if (hresp === 1'b1) begin
        if (error_started) begin
          fail($sformatf("ERROR to %04h held for more than one wait cycle", address));
        end
        error_started = 1'b1;
      end
      wait_states++;
      if (wait_states > TRANSFER_LIMIT) begin
        fail($sformatf("transfer to %04h never completed", address));
        return;
      end
    end

    @(posedge hclk);
  endtask

  // Background write or read that a reset may catch while it waits
  bit          background_busy = 1'b0;
  bit          background_write = 1'b1;
  logic [13:0] background_address;
  logic [31:0] background_data;
  logic [31:0] background_read_data;
  int          background_outcome;

  initial begin : background_host
    int ignored_waits;
    forever begin
      wait (background_busy);
      transfer(1'b1, TRANS_NONSEQ, background_write, SIZE_WORD, background_address, background_data, -1,
               background_outcome, background_read_data, ignored_waits);
      if (background_write && background_outcome == OKAY) begin
        note_write(background_address, background_data);
      end
      background_busy = 1'b0;
    end
  end

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABORTED: return "aborted";
      default: return "hung";
    endcase
  endfunction

  int longest_weight_wait = 0;

  function automatic void check_weight_wait(input logic [13:0] address, input int waits);
    if (address >= WEIGHT_BASE && address < DECIMATOR_COEFFICIENT_BASE) begin
      longest_weight_wait = waits > longest_weight_wait ? waits : longest_weight_wait;
      if (waits > WEIGHT_WAIT_LIMIT) begin
        fail($sformatf("weight access to %04h waited %0d hclk cycles", address, waits));
      end
    end
  endfunction

  task automatic host_write(input logic [13:0] address, input logic [31:0] data, input bit poll = 1'b0);
    int          outcome;
    logic [31:0] read_data;
    int          waits;
    transfer(1'b1, TRANS_NONSEQ, 1'b1, SIZE_WORD, address, data, -1, outcome, read_data, waits, poll);
    if (outcome != OKAY) begin
      fail($sformatf("write %08h to %04h ended %s", data, address, outcome_name(outcome)));
    end else begin
      note_write(address, data);
    end
    check_weight_wait(address, waits);
  endtask

  task automatic host_read(input logic [13:0] address, output logic [31:0] data, output int outcome,
                          input bit poll = 1'b0);
    int waits;
    transfer(1'b1, TRANS_NONSEQ, 1'b0, SIZE_WORD, address, 32'h0, -1, outcome, data, waits, poll);
    check_weight_wait(address, waits);
  endtask

  task automatic poll_ready(input int domain, input int attempts);
    logic [31:0] data;
    int          outcome;
    logic [13:0] address;
    address = domain == DOMAIN_DSP ? DSP_REGISTER_BASE + 14'h24 : AUD_REGISTER_BASE + 14'h04;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      host_read(address, data, outcome);
      if (outcome == OKAY && (domain != DOMAIN_DSP || data[0] === 1'b1)) begin
        return;
      end
      if (outcome == OKAY && domain == DOMAIN_DSP) begin
        fail("STATUS read OKAY while ready is low");
        return;
      end
      if (outcome != ERROR) begin
        fail($sformatf("STATUS poll ended %s", outcome_name(outcome)));
        return;
      end
    end
    fail($sformatf("%s domain not ready after %0d polls", domain == DOMAIN_DSP ? "clk_dsp" : "clk_aud",
                   attempts));
  endtask

  task automatic write_then_read(input logic [13:0] address, input logic [31:0] data);
    bus_acquire(1'b0);
    bus_write_then_read(address, data);
    bus_busy = 1'b0;
  endtask

  // Write, then read in the next address phase while the write is in its data phase
  task automatic bus_write_then_read(input logic [13:0] address, input logic [31:0] data);
    int cycles;

    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = SIZE_WORD;
    haddr = address;
    do begin
      @(negedge hclk);
    end while (hreadyout !== 1'b1);

    @(posedge hclk);
    #(DRIVE_DELAY);
    hwrite = 1'b0;
    hwdata = data;
    cycles = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1) begin
        if (hresp !== 1'b0) begin
          fail($sformatf("back-to-back write to %04h not OKAY", address));
        end
        break;
      end
      cycles++;
      if (cycles > TRANSFER_LIMIT) begin
        fail("back-to-back write never completed");
        return;
      end
    end

    @(posedge hclk);
    #(DRIVE_DELAY);
    drive_idle();
    hwdata = 32'h0;
    cycles = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1) begin
        if (hresp !== 1'b0 || hrdata !== data) begin
          fail($sformatf("back-to-back read of %04h gave %08h (hresp %b), expected %08h", address, hrdata,
                         hresp, data));
        end else begin
          note_write(address, data);
        end
        last_read = hrdata;
        last_read_known = 1'b1;
        break;
      end
      cycles++;
      if (cycles > TRANSFER_LIMIT) begin
        fail("back-to-back read never completed");
        return;
      end
    end
    @(posedge hclk);
  endtask

  // A NONSEQ write with hsel low belongs to another slave
  task automatic unselected_write(input logic [13:0] address, input logic [31:0] data);
    bus_acquire(1'b0);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = SIZE_WORD;
    haddr = address;
    @(posedge hclk);
    #(DRIVE_DELAY);
    drive_idle();
    hwdata = data;
    repeat (3) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail("the slave answered a transfer with hsel low");
      end
    end
    hwdata = 32'h0;
    bus_busy = 1'b0;
  endtask

  // Captures

  // hclk logic takes scan_clk in test mode. The bridge's alive synchronizer
  // resets to 1 and sees the clk_dsp side down after two edges, so a clk_dsp
  // read at the first hclk edge after test mode waits 3 cycles less the
  // capture edges that hclk logic took, up to two.
  task automatic check_host_capture();
    int          outcome;
    logic [31:0] read_data;
    int          waits;
    string       edges;
    transfer(1'b1, TRANS_NONSEQ, 1'b0, SIZE_WORD, DSP_REGISTER_BASE, 32'h0, -1, outcome, read_data, waits, 1'b0,
             1'b1);
    $display("capture with test_occ_sel 00: clk_dsp read at the first hclk edge ended %s after %0d wait states",
             outcome_name(outcome), waits);
    if (outcome != ERROR) begin
      fail($sformatf("clk_dsp read at the first hclk edge after test mode ended %s, expected ERROR",
                     outcome_name(outcome)));
    end else if (waits != HOST_CAPTURE_WAITS) begin
      edges = $sformatf("%0d", 3 - waits);
      if (waits <= 1) begin
        edges = {"at least ", edges};
      end
      fail($sformatf("hclk logic took %s scan_clk edges in the capture with test_occ_sel 00, expected 1", edges));
    end
  endtask

  // Leaves test mode straight after the capture, 1 ns after a clk_aud edge. A
  // check of hclk logic also needs hclk low then and its next edge 3 ns away,
  // because the hclk mux passes a high hclk as an edge.
  task automatic capture_exit(input logic [1:0] select, input bit host_check);
    if (scan_en !== 1'b0) begin
      fail("test mode left with scan_en high");
    end
    test_occ_sel = 2'b00;
    do begin
      @(posedge clk_aud);
      #(DRIVE_DELAY);
    end while (host_check && !(hclk === 1'b0 && clear_of_edges(3.0)));
    test_mode = 1'b0;
    audio_state = AUDIO_RELEASED;
    audio_mark = aud_cycle;
    audio_late = 1'b0;
    audio_held = 1'b0;
    mark_release(int'(select));
    scan_clock_running = 1'b1;
    if (host_check) begin
      check_host_capture();
    end
  endtask

  // Capture with test_occ_sel 01 into running logic, for the equalizer
  // mid-frame. scan_clk is held high on entry and low after the capture, with
  // hclk high on entry and low on exit, so no mux passes a stray edge. scan_en
  // falls 10 ns after the falling edge that resamples it high, so the next
  // rising edge is a functional edge in the RTL and the netlists alike.
  task automatic capture_running();
    longint      dsp_entry;
    longint      aud_entry;
    int          dsp_missed;
    int          aud_missed;
    bit          clock_running;
    logic [31:0] held_read;

    if (tracking || test_mode) begin
      fail("capture into running logic while audio is tracked or in test mode");
      return;
    end
    wait (!background_busy);
    bus_acquire(1'b0);
    clock_running = scan_clock_running;
    scan_clock_running = 1'b0;
    #(SCAN_PERIOD + 1.0);
    scan_clk = 1'b1;

    do begin
      @(posedge clk_dsp);
      #(DRIVE_DELAY);
    end while (!(hclk === 1'b1 && clear_of_edges(1.0)));
    held_read = hrdata;
    stream_paused = 1'b1;
    running_capture = 1'b1;
    test_occ_sel = 2'b01;
    scan_en = 1'b1;
    test_mode = 1'b1;
    dsp_entry = dsp_cycle;
    aud_entry = aud_cycle;

    // Shift select, then the one scan_clk edge with scan_en low
    #(SCAN_PERIOD / 2.0 - 5.0);
    scan_clk = 1'b0;
    #10.0;
    scan_en = 1'b0;
    #(SCAN_PERIOD / 2.0 - 10.0);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;

    // Both pulses come within seven clk_dsp cycles of the resampling edge
    repeat (20) @(posedge clk_dsp);
    test_occ_sel = 2'b00;
    do begin
      @(posedge clk_dsp);
      #(DRIVE_DELAY);
    end while (!(hclk === 1'b0 && clear_of_edges(1.0)));
    test_mode = 1'b0;
    dsp_missed = int'(dsp_cycle - dsp_entry);
    aud_missed = int'(aud_cycle - aud_entry);
    $display("capture into running logic: %0d clk_dsp and %0d clk_aud edges in test mode", dsp_missed,
             aud_missed);
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== held_read) begin
      fail({"hclk logic moved in the capture into running logic: ",
            $sformatf("hreadyout %b, hresp %b, hrdata %08h, before %08h", hreadyout, hresp, hrdata, held_read)});
    end

    // The next pair is offered on the first edge that clk_dsp logic can take
    // it, after a filler pair one edge earlier that it must drop
    last_pair_cycle += dsp_missed - RUNNING_DSP_EDGES;
    early_cycle = last_pair_cycle + stream_spacing - 1;
    audio_mark += aud_missed - RUNNING_AUD_EDGES;
    running_audio_pending = 1'b1;
    running_capture = 1'b0;
    stream_paused = 1'b0;
    scan_clock_running = clock_running;
    bus_busy = 1'b0;
  endtask

  // Script

  function automatic bit agrees(input logic [31:0] value, input logic [31:0] expected,
                                input logic [31:0] mask, input logic [31:0] tolerance);
    longint difference;
    difference = longint'(value & mask) - longint'(expected & mask);
    if (difference < 0) begin
      difference = -difference;
    end
    return difference <= tolerance;
  endfunction

  task automatic run_script();
    int          pc;
    int          length;
    logic [7:0]  op;
    logic [23:0] arg;
    logic [31:0] data;
    logic [13:0] address;
    logic [31:0] read_data;
    logic [31:0] mask;
    logic [31:0] tolerance;
    logic [31:0] kept;
    int          outcome;
    int          waits;
    int          domain;
    int          probe;
    int          lead;

    mask = '1;
    tolerance = '0;
    kept = '0;

    if (script[0][63:56] !== OP_HEADER || $isunknown(script[0])) begin
      fail($sformatf("no case script for test '%s' in tests/cases", test_name));
      return;
    end
    length = int'(script[0][31:0]);
    if (length < 2 || length > SCRIPT_DEPTH || script[length - 1][63:56] !== OP_END) begin
      fail("case script is truncated");
      return;
    end
    stereo_words = int'(script[0][55:32]);
    if (stereo_words > STEREO_DEPTH) begin
      fail("more model stereo words than the bench holds");
      return;
    end

    for (pc = 1; pc < length; pc++) begin
      op = script[pc][63:56];
      arg = script[pc][55:32];
      data = script[pc][31:0];
      address = arg[13:0];
      domain = int'(arg[21:20]);

      // Only one transfer at a time on the bus
      if (op[7:4] == 4'h1 && op != OP_WAIT_ISSUED) begin
        wait (!background_busy);
      end

      case (op)
        OP_END: begin
          break;
        end

        OP_LIMIT: begin
          limit_ns = $realtime + real'(data) * 1000.0;
        end

        OP_SCAN_CLOCK: begin
          scan_clock_running = data[0];
        end

        OP_WRITE: begin
          host_write(address, data);
        end

        OP_READ: begin
          host_read(address, read_data, outcome);
          if (outcome != OKAY) begin
            fail($sformatf("read of %04h ended %s", address, outcome_name(outcome)));
          end else if (!agrees(read_data, data, mask, tolerance)) begin
            fail($sformatf("read of %04h gave %08h, expected %08h (mask %08h, tolerance %0d)", address,
                           read_data, data, mask, tolerance));
          end
          mask = '1;
          tolerance = '0;
        end

        OP_MASK: begin
          mask = data;
        end

        OP_TOLERANCE: begin
          tolerance = data;
        end

        OP_WRITE_ERROR, OP_READ_ERROR: begin
          transfer(1'b1, TRANS_NONSEQ, op == OP_WRITE_ERROR, arg[16:14], address, data, -1, outcome, read_data,
                   waits);
          if (outcome != ERROR) begin
            fail($sformatf("%s of size %b at %04h ended %s, expected ERROR", op == OP_WRITE_ERROR ? "write" : "read",
                           arg[16:14], address, outcome_name(outcome)));
          end
        end

        OP_TRANSFER_IDLE: begin
          transfer(1'b1, arg[18:17], arg[19], SIZE_WORD, address, data, -1, outcome, read_data, waits);
          if (outcome != OKAY || waits != 0) begin
            fail($sformatf("htrans %b to %04h ended %s after %0d wait states", arg[18:17], address,
                           outcome_name(outcome), waits));
          end
        end

        OP_WRITE_READ: begin
          write_then_read(address, data);
        end

        OP_UNSELECTED: begin
          unselected_write(address, data);
        end

        OP_POLL_DSP: begin
          poll_ready(DOMAIN_DSP, int'(data));
        end

        OP_POLL_AUD: begin
          poll_ready(DOMAIN_AUD, int'(data));
        end

        OP_ISSUE_WRITE: begin
          background_write = 1'b1;
          background_address = address;
          background_data = data;
          background_busy = 1'b1;
          #0;
        end

        // A read that a reset of its far domain may catch: it ends with ERROR,
        // or with OKAY and the value that the place held before the reset
        OP_ISSUE_READ: begin
          wait (!background_busy);
          background_write = 1'b0;
          background_address = address;
          background_data = data;
          background_busy = 1'b1;
          #0;
        end

        OP_WAIT_ISSUED: begin
          wait (!background_busy);
          if (!background_write) begin
            if (background_outcome == OKAY && background_read_data !== background_data) begin
              fail($sformatf("read of %04h that a reset caught ended OKAY with %08h, expected %08h or ERROR",
                             background_address, background_read_data, background_data));
            end else if (background_outcome != OKAY && background_outcome != ERROR) begin
              fail($sformatf("read of %04h that a reset caught ended %s", background_address,
                             outcome_name(background_outcome)));
            end
          end else if (background_outcome != int'(arg[1:0])) begin
            fail($sformatf("write to %04h that a reset caught ended %s, expected %s", background_address,
                           outcome_name(background_outcome), outcome_name(int'(arg[1:0]))));
          end
        end

        OP_READ_KEEP, OP_READ_SAME: begin
          host_read(address, read_data, outcome);
          if (outcome != OKAY) begin
            fail($sformatf("read of %04h ended %s", address, outcome_name(outcome)));
          end else if (op == OP_READ_KEEP) begin
            kept = read_data;
          end else if ((read_data & mask) !== (kept & mask)) begin
            fail($sformatf("%04h moved from %08h to %08h", address, kept, read_data));
          end
          mask = '1;
        end

        OP_READ_GROWTH: begin
          host_read(address, read_data, outcome);
          if (outcome != OKAY) begin
            fail($sformatf("read of %04h ended %s", address, outcome_name(outcome)));
          end else if (read_data - kept < data) begin
            fail($sformatf("%04h grew from %08h to %08h, expected at least %0d more", address, kept, read_data,
                           data));
          end
        end

        OP_SEGMENT: begin
          open_segment(int'(data));
          stimulus_pointer = int'(arg);
        end

        OP_STREAM: begin
          stream_spacing = arg == 0 ? FRAME_CYCLES : int'(arg);
          stream_remaining = int'(data);
        end

        OP_WAIT_STREAM: begin
          wait (stream_remaining == 0 && flood_remaining == 0);
          repeat (data) @(posedge clk_dsp);
        end

        OP_EARLY: begin
          early_offset = int'(arg);
          early_remaining = int'(data);
        end

        OP_FLOOD: begin
          stream_spacing = FRAME_CYCLES;
          flood_remaining = int'(data);
        end

        OP_IGNORED: begin
          ignored_spacing = int'(arg);
          ignored_remaining = int'(data);
        end

        OP_SYNC_PAIR: begin
          if (arg == '1) begin
            @(pair_event);
          end else begin
            wait (segment_pairs > int'(arg));
          end
          repeat (data) @(posedge clk_dsp);
        end

        OP_CAPTURE_DROPS: begin
          wait (!offer_active && !background_busy);
          host_read(DSP_REGISTER_BASE + 14'h28, read_data, outcome);
          drops_pending = 1'b0;
          lead = capture_lead(capture_select, 2'b01);
          if (capture_select < 0) begin
            $display("reference release: first aud_valid after %0d clk_aud cycles, DROP_COUNT %0d",
                     first_audio_interval, read_data);
          end else begin
            $display("capture with test_occ_sel %02b: first aud_valid after %0d clk_aud cycles, DROP_COUNT %0d",
                     capture_select, first_audio_interval, read_data);
          end
          if (first_audio_pending) begin
            fail("no audio word after the marked release");
          end
          if (outcome != OKAY) begin
            fail($sformatf("DROP_COUNT read after the marked release ended %s", outcome_name(outcome)));
          end else if (capture_select < 0) begin
            if (read_data < CAPTURE_LEAD || read_data > FRAME_CYCLES - 1 - CAPTURE_LEAD) begin
              fail($sformatf("DROP_COUNT %0d after the reference release cannot show a lead of %0d edges",
                             read_data, CAPTURE_LEAD));
            end
            reference_drops = int'(read_data);
          end else if (reference_drops < 0) begin
            fail("DROP_COUNT after test mode without a reference release");
          end else if (int'(read_data) != reference_drops + lead) begin
            fail({$sformatf("DROP_COUNT %0d after test mode, expected %0d: ", read_data, reference_drops + lead),
                  $sformatf("clk_dsp logic is %0d edges ahead of a release, not %0d (capture with test_occ_sel %02b)",
                            int'(read_data) - reference_drops, lead, capture_select)});
          end
        end

        OP_WAIT_DSP: begin
          repeat (data) @(posedge clk_dsp);
        end

        OP_WAIT_HCLK: begin
          repeat (data) @(posedge hclk);
        end

        OP_WAIT_AUDIO: begin
          repeat (data) @(posedge aud_valid);
        end

        OP_WAIT_NS: begin
          #(real'(data));
        end

        OP_RESET_ASSERT: begin
          if (tracking) begin
            fail("reset asserted while audio is tracked");
          end
          case (domain)
            DOMAIN_DSP: begin
              rst_dsp_n = 1'b0;
              stream_remaining = 0;
              early_remaining = 0;
              segment_cut = 1'b1;
              segment_cut_cycle = dsp_cycle;
            end
            DOMAIN_AUD: begin
              rst_aud_n = 1'b0;
            end
            default: begin
              @(posedge hclk);
              #(DRIVE_DELAY);
              hresetn = 1'b0;
              last_read_known = 1'b0;
            end
          endcase
        end

        OP_RESET_RELEASE: begin
          if (domain == DOMAIN_HOST) begin
            @(posedge hclk);
            #(DRIVE_DELAY);
          end
          release_reset(domain);
        end

        OP_RELEASE_MARK: begin
          @(posedge clk_aud);
          #(DRIVE_DELAY);
          rst_dsp_n = 1'b1;
          rst_aud_n = 1'b1;
          mark_release(-1);
        end

        OP_RELEASE_READ: begin
          transfer(1'b1, TRANS_NONSEQ, 1'b0, SIZE_WORD, address, 32'h0, domain, outcome, read_data, waits);
          if (arg[22]) begin
            if (outcome != ERROR) begin
              fail($sformatf("read of %04h in the first cycle after reset ended %s, expected ERROR", address,
                             outcome_name(outcome)));
            end
          end else if (outcome != OKAY || read_data !== data) begin
            fail($sformatf("read of %04h in the first cycle after reset ended %s with %08h, expected OKAY %08h",
                           address, outcome_name(outcome), read_data, data));
          end
        end

        OP_TEST_MODE: begin
          if (tracking) begin
            fail("test mode while audio is tracked");
          end
          if (data[0]) begin
            stream_remaining = 0;
            segment_cut = 1'b1;
            segment_cut_cycle = dsp_cycle;
            mpx_held = 1'b0;
            scan_en = 1'b1;
          end
          test_occ_sel = data[2:1];
          test_mode = data[0];
        end

        OP_SCAN_EN: begin
          @(posedge scan_clk);
          #20.0;
          scan_en = data[0];
        end

        // Both resets, and hresetn where asked, rise after the last shift edge
        // while scan_clk is high, so the first edge that a domain sees is a
        // capture edge. scan_clk stops after that edge, as on a tester, so hclk
        // logic takes exactly one edge with scan_en low.
        OP_CAPTURE_RELEASE: begin
          @(posedge scan_clk);
          #10.0;
          rst_dsp_n = 1'b1;
          rst_aud_n = 1'b1;
          if (data[0]) begin
            hresetn = 1'b1;
          end
          #10.0;
          scan_en = 1'b0;
          @(posedge scan_clk);
          scan_clock_running = 1'b0;
        end

        OP_CAPTURE_EXIT: begin
          capture_exit(data[1:0], data[2]);
        end

        OP_CAPTURE_RUNNING: begin
          capture_running();
        end

        OP_SILENCE_BEGIN: begin
          silence_active = 1'b1;
          silent_words = 0;
        end

        OP_SILENCE_END: begin
          silence_active = 1'b0;
          if (silent_words < int'(data)) begin
            fail($sformatf("%0d silent audio words, expected at least %0d", silent_words, data));
          end
        end

        OP_AUDIO_RETURNS: begin
          return_budget = int'(data);
        end

        OP_PROBE: begin
          probe = int'(arg[3:0]);
          probe_used[probe] = 1'b1;
          probe_channel[probe] = int'(arg[4]);
          probe_frequency[probe] = real'(data);
        end

        OP_PROBE_EXPECT: begin
          probe_expected[int'(arg[3:0])] = real'($signed(data));
        end

        OP_RESIDUAL_EXPECT: begin
          residual_expected[int'(arg[0])] = real'(data);
        end

        OP_SEPARATION_EXPECT: begin
          separation_main[separations] = int'(arg[3:0]);
          separation_cross[separations] = int'(arg[7:4]);
          separation_expected[separations] = real'($signed(data));
          separations++;
        end

        OP_TONE_WINDOW: begin
          if (!tracking) begin
            fail("tone window outside a tracked window");
          end
          tone_length = int'(data);
          tone_fill = 0;
          wait (tone_fill == tone_length);
          check_tones();
          tone_length = 0;
        end

        OP_TRACK_BEGIN: begin
          track_begin(arg[23], int'(arg[22:12]), arg[11:0]);
        end

        OP_TRACK_END: begin
          track_end(int'(data));
        end

        OP_FIGURES: begin
          if (failures == 0 && timed_words > 1) begin
            $display("FIGURE pair_cycles %0d",
                     int'(real'(last_word_cycle - first_word_cycle) / (4.0 * (timed_words - 1))));
          end
          if (audio_intervals > 0) begin
            $display("FIGURE audio_cycles_min %0d", audio_interval_min);
            $display("FIGURE audio_cycles_max %0d", audio_interval_max);
          end else begin
            fail("no audio interval was measured");
          end
        end

        default: begin
          fail($sformatf("unknown script operation %02h at line %0d", op, pc));
        end
      endcase
    end

    wait (!background_busy);
    close_segment();
    if (tracking) begin
      fail("audio tracking window left open at the end of the case");
    end
    $display("%0d audio words tracked in the case", tracked_total);
    if (tone_length != 0 || return_budget > 0 || silence_active) begin
      fail("an audio check was left open at the end of the case");
    end
    if (first_audio_pending || drops_pending) begin
      fail("a marked release was left without its counts at the end of the case");
    end
  endtask

  // Run

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("case %s, clk_dsp period %0.3f ns", test_name, dsp_period);
    $readmemh($sformatf("tests/cases/%s/script.hex", test_name), script);
    $readmemh($sformatf("tests/cases/%s/stimulus.hex", test_name), stimulus);
    $readmemh($sformatf("tests/cases/%s/mpx.hex", test_name), expected_mpx);
    $readmemh($sformatf("tests/cases/%s/stereo.hex", test_name), expected_stereo);

    for (int p = 0; p < PROBES; p++) begin
      probe_used[p] = 1'b0;
      probe_expected[p] = 0.0;
    end
    residual_expected[0] = 0.0;
    residual_expected[1] = 0.0;

    // Reset release, one domain after the other
    repeat (4) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    repeat (3) @(posedge clk_aud);
    #(DRIVE_DELAY + 2.5);
    rst_aud_n = 1'b1;
    repeat (5) @(posedge clk_dsp);
    #(DRIVE_DELAY + 1.7);
    rst_dsp_n = 1'b1;
    @(negedge clk_dsp);
    mpx_checking = 1'b1;

    run_script();
    finish_run();
  end

endmodule
