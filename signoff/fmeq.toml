include = "signoff/fmeq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/fmeq.v"
def = "build/flow/final/fmeq.def"
gds = "build/flow/final/fmeq.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc = ["constraints/fmeq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmeq_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fmeq_capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and the test_mode gating of scan_out are added after synthesis"
