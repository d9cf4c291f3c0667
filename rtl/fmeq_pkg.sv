package fmeq_pkg;

  // Sizing
  // A derivative's design file sets its lane and chain counts by define.
`ifdef FMEQ_LANES
  localparam int LANES = `FMEQ_LANES;
`else
  localparam int LANES = 2;
`endif
  localparam int TAPS_PER_ANTENNA = 32;
`ifdef FMEQ_SCAN_CHAINS
  localparam int SCAN_CHAINS = `FMEQ_SCAN_CHAINS;
`else
  localparam int SCAN_CHAINS = 40;
`endif

  // Frame
  localparam int FRAME_CYCLES = 80;
  localparam int AUDIO_CYCLES = 1024;

  // Host map, byte addresses
  localparam logic [13:0] DSP_REGISTER_BASE = 14'h0000;
  localparam logic [13:0] AUD_REGISTER_BASE = 14'h0100;
  localparam logic [13:0] WEIGHT_BASE = 14'h1000;
  localparam logic [13:0] DECIMATOR_COEFFICIENT_BASE = 14'h2000;
  localparam logic [13:0] CONVERTER_COEFFICIENT_BASE = 14'h3000;

  // Discriminator arctangent table, atan(2^-i) with 2^16 per turn
  localparam int CORDIC_STEPS = 14;
  localparam logic [15:0] CORDIC_ANGLE [CORDIC_STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  // Stereo low-pass, first half of a symmetric 64-tap filter
  localparam int STEREO_TAPS = 64;
  localparam logic signed [15:0] STEREO_COEFFICIENT [STEREO_TAPS / 2] = '{
    16'sd5, 16'sd7, 16'sd6, 16'sd1, -16'sd10, -16'sd26, -16'sd44, -16'sd58,
    -16'sd61, -16'sd47, -16'sd10, 16'sd49, 16'sd120, 16'sd190, 16'sd238, 16'sd240,
    16'sd181, 16'sd51, -16'sd140, -16'sd365, -16'sd580, -16'sd726, -16'sd743, -16'sd581,
    -16'sd208, 16'sd376, 16'sd1135, 16'sd2002, 16'sd2882, 16'sd3667, 16'sd4258, 16'sd4575
  };

  // Host access to one macro, held until done
  typedef struct packed {
    logic        request;
    logic        write;
    logic [7:0]  address;
    logic [31:0] write_data;
  } memory_request_t;

  typedef struct packed {
    logic        done;
    logic [31:0] read_data;
  } memory_response_t;

  // clk_dsp settings from the register file
  typedef struct packed {
    logic        adapt_enable;
    logic        leak_enable;
    logic        blank_enable;
    logic        stereo_enable;
    logic        restart;
    logic [7:0]  spike_tap;
    logic [3:0]  mu_shift;
    logic [3:0]  leak_shift;
    logic [15:0] r2;
    logic [15:0] blank_threshold;
    logic [3:0]  pilot_kp_shift;
    logic [3:0]  pilot_ki_shift;
    logic        pilot_load;
    logic [31:0] pilot_frequency;
    logic [15:0] mute_gain;
    logic [15:0] blend_gain;
  } dsp_config_t;

  // clk_dsp status for the register file
  typedef struct packed {
    logic        ready;
    logic        pilot_lock;
    logic [15:0] drop_count;
    logic [15:0] spike_count;
    logic [15:0] level;
    logic [15:0] multipath;
    logic [31:0] pilot_frequency;
    logic [31:0] error;
    logic [15:0] blend;
    logic [15:0] mute;
  } dsp_status_t;

  // clk_aud settings and status
  typedef struct packed {
    logic [3:0]  loop_kp_shift;
    logic [3:0]  loop_ki_shift;
    logic [3:0]  target_lead;
  } aud_config_t;

  typedef struct packed {
    logic        running;
    logic [31:0] ratio;
    logic [7:0]  lead;
    logic [15:0] underrun_count;
  } aud_status_t;

endpackage
