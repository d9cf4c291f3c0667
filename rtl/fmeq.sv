// FM multipath equalizer and stereo decoder
module fmeq
  import fmeq_pkg::*;
(
  input  logic                   clk_dsp,
  input  logic                   clk_aud,
  input  logic                   hclk,
  input  logic                   scan_clk,
  input  logic                   rst_dsp_n,
  input  logic                   rst_aud_n,

  input  logic [63:0]            bb_data,
  input  logic                   bb_valid,

  output logic [17:0]            mpx_data,
  output logic                   mpx_valid,

  output logic [47:0]            aud_data,
  output logic                   aud_valid,

  input  logic                   hsel,
  input  logic [13:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  input  logic                   hresetn,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [1:0]             test_occ_sel,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic dsp_clock;
  logic aud_clock;
  logic host_clock;
  logic dsp_reset_n;
  logic aud_reset_n;

  // Root clock controllers
  // The derivative's clk_dsp root is the fast one (FMEQ_FAST_DSP_ROOT).
`ifdef FMEQ_FAST_DSP_ROOT
  fmeq_clock_control #(.FAST_ROOT(1'b1)) u_dsp_clock (
`else
  fmeq_clock_control u_dsp_clock (
`endif
    .clk         (clk_dsp),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .selected    (test_occ_sel == 2'b01),
    .clk_out     (dsp_clock)
  );

  fmeq_clock_control u_aud_clock (
    .clk         (clk_aud),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .selected    (test_occ_sel == 2'b10),
    .clk_out     (aud_clock)
  );

  // hclk logic shifts and captures on scan_clk
  fmeq_clock_mux u_host_clock (
    .clk0   (hclk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(host_clock)
  );

  // Reset synchronizers, bypassed in test mode
  fmeq_reset_sync u_dsp_reset (
    .clk        (dsp_clock),
    .reset_in_n (rst_dsp_n),
    .test_mode  (test_mode),
    .reset_out_n(dsp_reset_n)
  );

  fmeq_reset_sync u_aud_reset (
    .clk        (aud_clock),
    .reset_in_n (rst_aud_n),
    .test_mode  (test_mode),
    .reset_out_n(aud_reset_n)
  );

  // Host interface
  memory_request_t  dsp_host_request;
  memory_response_t dsp_host_response;
  logic [13:0]      dsp_host_address;
  memory_request_t  aud_host_request;
  memory_response_t aud_host_response;
  logic [13:0]      aud_host_address;
  logic             dsp_ready;
  logic             aud_ready;

  fmeq_ahb_slave u_ahb (
    .hclk             (host_clock),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .dsp_clk          (dsp_clock),
    .dsp_reset_n      (dsp_reset_n),
    .dsp_ready        (dsp_ready),
    .dsp_request      (dsp_host_request),
    .dsp_address      (dsp_host_address),
    .dsp_response     (dsp_host_response),
    .aud_clk          (aud_clock),
    .aud_reset_n      (aud_reset_n),
    .aud_ready        (aud_ready),
    .aud_request      (aud_host_request),
    .aud_address      (aud_host_address),
    .aud_response     (aud_host_response)
  );

  // clk_dsp register file and memory ports
  dsp_config_t      dsp_config;
  dsp_status_t      dsp_status;
  memory_request_t  weight_request [LANES];
  memory_response_t weight_response [LANES];
  memory_request_t  decimator_request;
  memory_response_t decimator_response;

  fmeq_dsp_registers u_dsp_registers (
    .clk               (dsp_clock),
    .reset_n           (dsp_reset_n),
    .host_request      (dsp_host_request),
    .host_address      (dsp_host_address),
    .host_response     (dsp_host_response),
    .config_out        (dsp_config),
    .status            (dsp_status),
    .weight_request    (weight_request),
    .weight_response   (weight_response),
    .decimator_request (decimator_request),
    .decimator_response(decimator_response)
  );

  // Equalizer, combiner and error loop
  logic signed [15:0] eq_i;
  logic signed [15:0] eq_q;
  logic               eq_valid;
  logic [15:0]        eq_multipath;
  logic [17:0]        input_level;
  logic               eq_ready;
  logic [15:0]        drop_count;
  logic [31:0]        eq_error;

  fmeq_equalizer u_equalizer (
    .clk            (dsp_clock),
    .reset_n        (dsp_reset_n),
    .config_in      (dsp_config),
    .bb_data        (bb_data),
    .bb_valid       (bb_valid),
    .weight_request (weight_request),
    .weight_response(weight_response),
    .out_i          (eq_i),
    .out_q          (eq_q),
    .out_valid      (eq_valid),
    .multipath      (eq_multipath),
    .input_level    (input_level),
    .drop_count     (drop_count),
    .error          (eq_error),
    .ready          (eq_ready)
  );

  // FM discriminator
  logic signed [15:0] frequency;
  logic               frequency_valid;

  fmeq_discriminator u_discriminator (
    .clk            (dsp_clock),
    .reset_n        (dsp_reset_n),
    .restart        (dsp_config.restart),
    .in_i           (eq_i),
    .in_q           (eq_q),
    .in_valid       (eq_valid),
    .frequency      (frequency),
    .out_valid      (frequency_valid)
  );

  // Spike blanker
  logic signed [15:0] blanked;
  logic               blanked_valid;
  logic [15:0]        spike_count;

  fmeq_blanker u_blanker (
    .clk            (dsp_clock),
    .reset_n        (dsp_reset_n),
    .restart        (dsp_config.restart),
    .enable         (dsp_config.blank_enable),
    .threshold      (dsp_config.blank_threshold),
    .in_sample      (frequency),
    .in_valid       (frequency_valid),
    .out_sample     (blanked),
    .out_valid      (blanked_valid),
    .spike_count    (spike_count)
  );

  // MPX decimator
  logic signed [17:0] mpx;
  logic               mpx_strobe;
  logic               decimator_ready;
  logic               stereo_history_request;
  logic               stereo_history_write;
  logic [6:0]         stereo_history_address;
  logic signed [17:0] stereo_history_write_data;
  logic               stereo_history_grant;
  logic               stereo_history_read_valid;
  logic signed [17:0] stereo_history_read_data;

  fmeq_decimator u_decimator (
    .clk                (dsp_clock),
    .reset_n            (dsp_reset_n),
    .restart            (dsp_config.restart),
    .in_sample          (blanked),
    .in_valid           (blanked_valid),
    .host_request       (decimator_request),
    .host_response      (decimator_response),
    .out_sample         (mpx),
    .out_valid          (mpx_strobe),
    .ready              (decimator_ready),
    .history_request    (stereo_history_request),
    .history_write      (stereo_history_write),
    .history_address    (stereo_history_address),
    .history_write_data (stereo_history_write_data),
    .history_grant      (stereo_history_grant),
    .history_read_valid (stereo_history_read_valid),
    .history_read_data  (stereo_history_read_data)
  );

  assign mpx_data = mpx;
  assign mpx_valid = mpx_strobe;

  // Multipath and level indicator
  logic [15:0] blend;
  logic [15:0] mute;
  logic [15:0] level;
  logic [15:0] multipath_level;

  fmeq_indicator u_indicator (
    .clk             (dsp_clock),
    .reset_n         (dsp_reset_n),
    .restart         (dsp_config.restart),
    .input_level     (input_level),
    .multipath       (eq_multipath),
    .in_valid        (eq_valid),
    .mute_gain       (dsp_config.mute_gain),
    .blend_gain      (dsp_config.blend_gain),
    .level           (level),
    .multipath_level (multipath_level),
    .blend           (blend),
    .mute            (mute)
  );


  // Pilot loop and stereo decoder
  logic signed [23:0] left;
  logic signed [23:0] right;
  logic               stereo_valid;
  logic               pilot_lock;
  logic [31:0]        pilot_frequency;

  fmeq_stereo_decoder u_stereo (
    .clk                (dsp_clock),
    .reset_n            (dsp_reset_n),
    .config_in          (dsp_config),
    .blend              (blend),
    .mute               (mute),
    .mpx                (mpx),
    .mpx_valid          (mpx_strobe),
    .left               (left),
    .right              (right),
    .out_valid          (stereo_valid),
    .pilot_lock         (pilot_lock),
    .pilot_frequency    (pilot_frequency),
    .history_request    (stereo_history_request),
    .history_write      (stereo_history_write),
    .history_address    (stereo_history_address),
    .history_write_data (stereo_history_write_data),
    .history_grant      (stereo_history_grant),
    .history_read_valid (stereo_history_read_valid),
    .history_read_data  (stereo_history_read_data)
  );

  // Status
  assign dsp_ready = eq_ready & decimator_ready;

  assign dsp_status = '{
    ready:           dsp_ready,
    pilot_lock:      pilot_lock,
    drop_count:      drop_count,
    spike_count:     spike_count,
    level:           level,
    multipath:       multipath_level,
    pilot_frequency: pilot_frequency,
    error:           eq_error,
    blend:           blend,
    mute:            mute
  };

  // Audio crossing
  logic [47:0] fifo_data;
  logic        fifo_empty;
  logic        fifo_read;
  logic        fifo_source_alive;

  fmeq_audio_fifo u_fifo (
    .write_clk     (dsp_clock),
    .write_reset_n (dsp_reset_n),
    .write_data    ({left, right}),
    .write_valid   (stereo_valid),
    .read_clk      (aud_clock),
    .read_reset_n  (aud_reset_n),
    .read_data     (fifo_data),
    .read_empty    (fifo_empty),
    .read_enable   (fifo_read),
    .source_alive  (fifo_source_alive)
  );

  // Sample-rate converter and its registers
  aud_config_t      aud_config;
  aud_status_t      aud_status;
  memory_request_t  converter_request;
  memory_response_t converter_response;

  fmeq_aud_registers u_aud_registers (
    .clk                (aud_clock),
    .reset_n            (aud_reset_n),
    .host_request       (aud_host_request),
    .host_address       (aud_host_address),
    .host_response      (aud_host_response),
    .config_out         (aud_config),
    .status             (aud_status),
    .converter_request  (converter_request),
    .converter_response (converter_response)
  );

  fmeq_converter u_converter (
    .clk            (aud_clock),
    .reset_n        (aud_reset_n),
    .config_in      (aud_config),
    .fifo_data      (fifo_data),
    .fifo_empty     (fifo_empty),
    .fifo_read      (fifo_read),
    .source_alive   (fifo_source_alive),
    .host_request   (converter_request),
    .host_response  (converter_response),
    .aud_data       (aud_data),
    .aud_valid      (aud_valid),
    .status         (aud_status),
    .ready          (aud_ready)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
