include = "signoff/fmeq_l3.limits.toml"
design = "designs/fmeq_l3.json"
patience = 3

[files]
synth = "build/fmeq_l3/synth/fmeq.v"
def = "build/fmeq_l3/final/fmeq.def"
gds = "build/fmeq_l3/final/fmeq.gds"

# The layout was made with a copy of the kit's LEF that gives each input pin
# a gate area, so that the antenna repair protects the macro pins.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/fmeq_l3/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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

# The AHB-Lite slave decodes a transfer from htrans[1] alone. htrans[0] only
# tells a sequential beat of a burst from a first one, and every beat is
# served alike.
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[0] tells SEQ from NONSEQ, which the slave does not need because it serves every beat of a burst as a single transfer"

# Test modes
# In shift mode every flop loads its scan input, and the tester holds the
# functional inputs and the resets, so nothing crosses.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["bb_data", "bb_valid", "haddr", "hready", "hresetn", "hsel", "hsize", "htrans", "hwdata", "hwrite", "rst_aud_n", "rst_dsp_n"]
reason = "in shift mode scan_en selects the scan input of every flop, so functional inputs and resets reach no register that keeps their value, and the tester holds them still for the whole shift"

# A capture pattern holds the AHB inputs and the resets, which test mode
# routes around the reset synchronizers straight to the registers.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["haddr", "hready", "hresetn", "hsel", "hsize", "htrans", "hwdata", "hwrite", "rst_aud_n", "rst_dsp_n"]
reason = "capture patterns hold the AHB inputs and the resets static from before scan_en falls until after the capture pulse; in test mode the reset synchronizers are bypassed so that the tester controls the reset directly"

# Resets
# Each asynchronous reset is released through a two-flop synchronizer of its
# own domain in functional operation.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dsp_n", "rst_aud_n"]
reason = "rst_dsp_n and rst_aud_n are asserted asynchronously and released through u_dsp_reset and u_aud_reset, two-flop synchronizers in clk_dsp and clk_aud"

# Bridges and the audio FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_aud_host.req", "u_ahb.u_aud_target.ack", "u_ahb.u_aud_target.alive", "u_ahb.u_aud_target.u_req_sync.data_out", "u_ahb.u_dsp_host.req", "u_ahb.u_dsp_target.ack", "u_ahb.u_dsp_target.alive", "u_ahb.u_dsp_target.u_req_sync.data_out", "u_fifo.flush_acknowledge", "u_fifo.flush_request", "u_fifo.read_gray", "u_fifo.write_gray", "u_fifo.write_running"]
reason = "the bridges' four-phase req and ack, the target's alive and busy flags and the FIFO's flush handshake are single levels, and the FIFO pointers are Gray-coded so that one bit moves at a time; each enters a two-flop synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_dsp_host.req_address", "u_ahb.u_dsp_host.req_write", "u_ahb.u_dsp_host.req_write_data", "u_ahb.u_aud_host.req_address", "u_ahb.u_aud_host.req_write", "u_ahb.u_aud_host.req_write_data", "u_ahb.u_dsp_target.ack_read_data", "u_ahb.u_aud_target.ack_read_data", "u_fifo.words"]
reason = "the host holds address, direction and write data from before it raises req until ack returns, and the target captures them only on its synchronized req; the target holds read data with ack until req falls, and the host takes it only on its synchronized ack; FIFO words are written before the Gray write pointer moves past them and read only behind its synchronized copy"

# Test inputs
[[crossing]]
scheme = "static"
from = ["test_occ_sel"]
reason = "test_occ_sel picks the domain that a capture pattern pulses and is set by the tester before the pattern starts, while both roots are gated; it is low in functional operation"

# The SRAM view limits address and mask slew to 0.04 ns, which no cell of the
# library drives. These pins are held to the SDC's 0.75 ns design limit.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty's 0.04 ns transition limit on address and mask pins is below what any sky130hd cell can drive; the pins are held to the 0.75 ns limit of the SDC"

# Power on the bench's workload run
[power]
workload = "test=l3_workload"

# Planted faults of the project
# The halved rounding constant moves about one audio word in four by one LSB,
# which the tone fit's 1% bound passes and the exact audio check fails.
[[fault]]
patch = "tests/faults/converter_low_bits.patch"
fails = "bench"

# The hclk mux on test_mode and scan_en lets hclk logic run on hclk through a
# capture. The pulse counts of the two roots pass it, and the count of the
# hclk capture edge on test_occ_sel 00 fails it.
[[fault]]
patch = "tests/faults/host_capture_clock.patch"
fails = "bench"
