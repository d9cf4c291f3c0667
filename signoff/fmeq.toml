include = "signoff/fmeq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/fmeq.v"
def = "build/flow/final/fmeq.def"
gds = "build/flow/final/fmeq.gds"

# The layout was made with a copy of the kit's LEF that gives each input pin
# a gate area, so that the antenna repair protects the macro pins.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
reason = "the host holds address, direction and write data, which have no reset, from before it raises req until ack returns, and the target captures them only on its synchronized req; the target's read data has no reset and loads only when a service completes, so it holds from the ack until the next service through a reset of either side, and the host takes it only on its synchronized ack; FIFO words have no reset, are written before the Gray write pointer moves past them and are read only behind its synchronized copy"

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

# Power on the bench's workload run, fed at both ends of every met5 strap,
# where the chip grid meets the block
[power]
workload = "test=workload"
sources.VDD = [
  ["met5", 10.12, 1806.08], ["met5", 2378.66, 1806.08], ["met5", 10.12, 1778.88], ["met5", 2378.66, 1778.88],
  ["met5", 10.12, 1751.68], ["met5", 2378.66, 1751.68], ["met5", 10.12, 1724.48], ["met5", 2378.66, 1724.48],
  ["met5", 10.12, 1697.28], ["met5", 2378.66, 1697.28], ["met5", 10.12, 1670.08], ["met5", 2378.66, 1670.08],
  ["met5", 10.12, 1642.88], ["met5", 2378.66, 1642.88], ["met5", 10.12, 1615.68], ["met5", 2378.66, 1615.68],
  ["met5", 10.12, 1588.48], ["met5", 2378.66, 1588.48], ["met5", 10.12, 1561.28], ["met5", 2378.66, 1561.28],
  ["met5", 10.12, 1534.08], ["met5", 2378.66, 1534.08], ["met5", 10.12, 1506.88], ["met5", 2378.66, 1506.88],
  ["met5", 10.12, 1479.68], ["met5", 2378.66, 1479.68], ["met5", 10.12, 1452.48], ["met5", 2378.66, 1452.48],
  ["met5", 10.12, 1425.28], ["met5", 2378.66, 1425.28], ["met5", 10.12, 1398.08], ["met5", 2378.66, 1398.08],
  ["met5", 10.12, 1370.88], ["met5", 2378.66, 1370.88], ["met5", 10.12, 1343.68], ["met5", 2378.66, 1343.68],
  ["met5", 10.12, 1316.48], ["met5", 2378.66, 1316.48], ["met5", 10.12, 1289.28], ["met5", 2378.66, 1289.28],
  ["met5", 10.12, 1262.08], ["met5", 2378.66, 1262.08], ["met5", 10.12, 1234.88], ["met5", 2378.66, 1234.88],
  ["met5", 10.12, 1207.68], ["met5", 2378.66, 1207.68], ["met5", 10.12, 1180.48], ["met5", 2378.66, 1180.48],
  ["met5", 10.12, 1153.28], ["met5", 2378.66, 1153.28], ["met5", 10.12, 1126.08], ["met5", 2378.66, 1126.08],
  ["met5", 10.12, 1098.88], ["met5", 2378.66, 1098.88], ["met5", 10.12, 1071.68], ["met5", 2378.66, 1071.68],
  ["met5", 10.12, 1044.48], ["met5", 2378.66, 1044.48], ["met5", 10.12, 1017.28], ["met5", 2378.66, 1017.28],
  ["met5", 10.12, 990.08], ["met5", 2378.66, 990.08], ["met5", 10.12, 962.88], ["met5", 2378.66, 962.88],
  ["met5", 10.12, 935.68], ["met5", 2378.66, 935.68], ["met5", 10.12, 908.48], ["met5", 2378.66, 908.48],
  ["met5", 10.12, 881.28], ["met5", 2378.66, 881.28], ["met5", 10.12, 854.08], ["met5", 2378.66, 854.08],
  ["met5", 10.12, 826.88], ["met5", 2378.66, 826.88], ["met5", 10.12, 799.68], ["met5", 2378.66, 799.68],
  ["met5", 10.12, 772.48], ["met5", 2378.66, 772.48], ["met5", 10.12, 745.28], ["met5", 2378.66, 745.28],
  ["met5", 10.12, 718.08], ["met5", 2378.66, 718.08], ["met5", 10.12, 690.88], ["met5", 2378.66, 690.88],
  ["met5", 10.12, 663.68], ["met5", 2378.66, 663.68], ["met5", 10.12, 636.48], ["met5", 2378.66, 636.48],
  ["met5", 10.12, 609.28], ["met5", 2378.66, 609.28], ["met5", 10.12, 582.08], ["met5", 2378.66, 582.08],
  ["met5", 10.12, 554.88], ["met5", 2378.66, 554.88], ["met5", 10.12, 527.68], ["met5", 2378.66, 527.68],
  ["met5", 10.12, 500.48], ["met5", 2378.66, 500.48], ["met5", 10.12, 473.28], ["met5", 2378.66, 473.28],
  ["met5", 10.12, 446.08], ["met5", 2378.66, 446.08], ["met5", 10.12, 418.88], ["met5", 2378.66, 418.88],
  ["met5", 10.12, 391.68], ["met5", 2378.66, 391.68], ["met5", 10.12, 364.48], ["met5", 2378.66, 364.48],
  ["met5", 10.12, 337.28], ["met5", 2378.66, 337.28], ["met5", 10.12, 310.08], ["met5", 2378.66, 310.08],
  ["met5", 10.12, 282.88], ["met5", 2378.66, 282.88], ["met5", 10.12, 255.68], ["met5", 2378.66, 255.68],
  ["met5", 10.12, 228.48], ["met5", 2378.66, 228.48], ["met5", 10.12, 201.28], ["met5", 2378.66, 201.28],
  ["met5", 10.12, 174.08], ["met5", 2378.66, 174.08], ["met5", 10.12, 146.88], ["met5", 2378.66, 146.88],
  ["met5", 10.12, 119.68], ["met5", 2378.66, 119.68], ["met5", 10.12, 92.48], ["met5", 2378.66, 92.48],
  ["met5", 10.12, 65.28], ["met5", 2378.66, 65.28], ["met5", 10.12, 38.08], ["met5", 2378.66, 38.08],
]
sources.VSS = [
  ["met5", 10.12, 1819.68], ["met5", 2378.66, 1819.68], ["met5", 10.12, 1792.48], ["met5", 2378.66, 1792.48],
  ["met5", 10.12, 1765.28], ["met5", 2378.66, 1765.28], ["met5", 10.12, 1738.08], ["met5", 2378.66, 1738.08],
  ["met5", 10.12, 1710.88], ["met5", 2378.66, 1710.88], ["met5", 10.12, 1683.68], ["met5", 2378.66, 1683.68],
  ["met5", 10.12, 1656.48], ["met5", 2378.66, 1656.48], ["met5", 10.12, 1629.28], ["met5", 2378.66, 1629.28],
  ["met5", 10.12, 1602.08], ["met5", 2378.66, 1602.08], ["met5", 10.12, 1574.88], ["met5", 2378.66, 1574.88],
  ["met5", 10.12, 1547.68], ["met5", 2378.66, 1547.68], ["met5", 10.12, 1520.48], ["met5", 2378.66, 1520.48],
  ["met5", 10.12, 1493.28], ["met5", 2378.66, 1493.28], ["met5", 10.12, 1466.08], ["met5", 2378.66, 1466.08],
  ["met5", 10.12, 1438.88], ["met5", 2378.66, 1438.88], ["met5", 10.12, 1411.68], ["met5", 2378.66, 1411.68],
  ["met5", 10.12, 1384.48], ["met5", 2378.66, 1384.48], ["met5", 10.12, 1357.28], ["met5", 2378.66, 1357.28],
  ["met5", 10.12, 1330.08], ["met5", 2378.66, 1330.08], ["met5", 10.12, 1302.88], ["met5", 2378.66, 1302.88],
  ["met5", 10.12, 1275.68], ["met5", 2378.66, 1275.68], ["met5", 10.12, 1248.48], ["met5", 2378.66, 1248.48],
  ["met5", 10.12, 1221.28], ["met5", 2378.66, 1221.28], ["met5", 10.12, 1194.08], ["met5", 2378.66, 1194.08],
  ["met5", 10.12, 1166.88], ["met5", 2378.66, 1166.88], ["met5", 10.12, 1139.68], ["met5", 2378.66, 1139.68],
  ["met5", 10.12, 1112.48], ["met5", 2378.66, 1112.48], ["met5", 10.12, 1085.28], ["met5", 2378.66, 1085.28],
  ["met5", 10.12, 1058.08], ["met5", 2378.66, 1058.08], ["met5", 10.12, 1030.88], ["met5", 2378.66, 1030.88],
  ["met5", 10.12, 1003.68], ["met5", 2378.66, 1003.68], ["met5", 10.12, 976.48], ["met5", 2378.66, 976.48],
  ["met5", 10.12, 949.28], ["met5", 2378.66, 949.28], ["met5", 10.12, 922.08], ["met5", 2378.66, 922.08],
  ["met5", 10.12, 894.88], ["met5", 2378.66, 894.88], ["met5", 10.12, 867.68], ["met5", 2378.66, 867.68],
  ["met5", 10.12, 840.48], ["met5", 2378.66, 840.48], ["met5", 10.12, 813.28], ["met5", 2378.66, 813.28],
  ["met5", 10.12, 786.08], ["met5", 2378.66, 786.08], ["met5", 10.12, 758.88], ["met5", 2378.66, 758.88],
  ["met5", 10.12, 731.68], ["met5", 2378.66, 731.68], ["met5", 10.12, 704.48], ["met5", 2378.66, 704.48],
  ["met5", 10.12, 677.28], ["met5", 2378.66, 677.28], ["met5", 10.12, 650.08], ["met5", 2378.66, 650.08],
  ["met5", 10.12, 622.88], ["met5", 2378.66, 622.88], ["met5", 10.12, 595.68], ["met5", 2378.66, 595.68],
  ["met5", 10.12, 568.48], ["met5", 2378.66, 568.48], ["met5", 10.12, 541.28], ["met5", 2378.66, 541.28],
  ["met5", 10.12, 514.08], ["met5", 2378.66, 514.08], ["met5", 10.12, 486.88], ["met5", 2378.66, 486.88],
  ["met5", 10.12, 459.68], ["met5", 2378.66, 459.68], ["met5", 10.12, 432.48], ["met5", 2378.66, 432.48],
  ["met5", 10.12, 405.28], ["met5", 2378.66, 405.28], ["met5", 10.12, 378.08], ["met5", 2378.66, 378.08],
  ["met5", 10.12, 350.88], ["met5", 2378.66, 350.88], ["met5", 10.12, 323.68], ["met5", 2378.66, 323.68],
  ["met5", 10.12, 296.48], ["met5", 2378.66, 296.48], ["met5", 10.12, 269.28], ["met5", 2378.66, 269.28],
  ["met5", 10.12, 242.08], ["met5", 2378.66, 242.08], ["met5", 10.12, 214.88], ["met5", 2378.66, 214.88],
  ["met5", 10.12, 187.68], ["met5", 2378.66, 187.68], ["met5", 10.12, 160.48], ["met5", 2378.66, 160.48],
  ["met5", 10.12, 133.28], ["met5", 2378.66, 133.28], ["met5", 10.12, 106.08], ["met5", 2378.66, 106.08],
  ["met5", 10.12, 78.88], ["met5", 2378.66, 78.88], ["met5", 10.12, 51.68], ["met5", 2378.66, 51.68],
  ["met5", 10.12, 24.48], ["met5", 2378.66, 24.48],
]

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
