{
 "top": "fmeq",
 "files": [
  "rtl/fmeq_pkg.sv",
  "rtl/fmeq.sv",
  "rtl/fmeq_ahb_slave.sv",
  "rtl/fmeq_aud_registers.sv",
  "rtl/fmeq_audio_fifo.sv",
  "rtl/fmeq_bank_gate.sv",
  "rtl/fmeq_blanker.sv",
  "rtl/fmeq_bridge_host.sv",
  "rtl/fmeq_bridge_target.sv",
  "rtl/fmeq_clock_control.sv",
  "rtl/fmeq_clock_gate.sv",
  "rtl/fmeq_clock_mux.sv",
  "rtl/fmeq_combiner.sv",
  "rtl/fmeq_converter.sv",
  "rtl/fmeq_converter_loop.sv",
  "rtl/fmeq_decimator.sv",
  "rtl/fmeq_discriminator.sv",
  "rtl/fmeq_dsp_registers.sv",
  "rtl/fmeq_eq_sequencer.sv",
  "rtl/fmeq_equalizer.sv",
  "rtl/fmeq_fifo_sync.sv",
  "rtl/fmeq_indicator.sv",
  "rtl/fmeq_lane.sv",
  "rtl/fmeq_pilot_sine.sv",
  "rtl/fmeq_reset_sync.sv",
  "rtl/fmeq_sram.sv",
  "rtl/fmeq_stereo_decoder.sv",
  "rtl/fmeq_stereo_multiplier.sv",
  "rtl/fmeq_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_dsp",
   "period_ns": 13.333,
   "target_ns": 13.333
  },
  {
   "port": "clk_aud",
   "period_ns": 20.345,
   "target_ns": 20.345
  },
  {
   "port": "hclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "scan_clk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_dsp_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_aud_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fmeq_tb",
  "files": [
   "tb/fmeq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "plusargs": [
   "+test=workload",
   "+test=lanes",
   "+test=spikes",
   "+test=reset_dsp",
   "+test=reset_aud",
   "+test=reset_host",
   "+test=host",
   "+test=review",
   "+test=scan",
   "+test=revision",
   "+test=reset_read",
   "+test=gap"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/fmeq_model.py",
 "macros": [
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/fmeq_common.sdc",
   "constraints/fmeq_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pair_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Design Considerations and Implementation of a DSP-Based Car-Radio IF Processor (IEEE Journal of Solid-State Circuits, July 2004)",
   "Building an FPGA-based Digital Down Converter (Embedded.com product how-to, 2009)",
   "The Design and Implementation of a Wideband Digital Radio Receiver (MSc dissertation, University of Cape Town, 2002)"
  ]
 }
}
