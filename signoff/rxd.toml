# Sign-off of the rxd level: the detector block, flat, with its 19 SRAMs

include = ["signoff/rxd.limits.toml", "signoff/rxd_corners.toml"]
design = "design.json"

# About 105,000 cells and 19 macros at three modes and three corners
patience = 3

# The flow's build folder; -D layout=FOLDER reads another build of the same flow
[vars]
layout = "build/rxd"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The kit's extra DRC rules are left out, as a release run of a block over
# 10,000 cells leaves them out: on this 6.4 mm2 core each extra deck ran for
# over 90 minutes on one core, and the run of 00400c8 was stopped before the
# main deck had started. The main deck runs in full.
[decks]
extra_rules = false

# The layout is made with the kit's own technology and cell LEFs, whose via
# rules (viaTop1Array) the grid uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[timing]
max_fanout = 8
max_slew_ns = 2.5

# Scan pins in func: nothing outside samples them, but the last flop of each
# chain still drives its scan output, so they keep the test modes' 40% share
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Modes, func first

[[mode]]
name = "func"
sdc = ["constraints/rxd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxd_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rxd_capture.sdc"]

# Kit SRAMs

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Clock-domain crossings and asynchronous inputs

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mem_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through the two-stage synchronizer of its own domain, and reaches no other domain. The FIFO entries, the only registers without reset that the other domain reads, load through clock gates enabled straight from one-hot flops that rst_core_n clears, so an assertion can only lower an enable and never writes an entry that clk_mem may read"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_mem_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester moves the reset pins only between scan clock edges, 16 ns from the edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray_q"]
stages = 3
reason = "Gray write pointer into the clk_mem side of the output FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray_q"]
stages = 3
reason = "Gray read pointer into the clk_core side of the output FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write_flush.request_q", "u_fifo.u_write_flush.acknowledge_q", "u_fifo.u_read_flush.request_q", "u_fifo.u_read_flush.acknowledge_q"]
stages = 2
reason = "flush request and acknowledge levels of the FIFO's two sides, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage_q"]
reason = "FIFO words, read by clk_mem only at an entry that the synchronized write pointer has passed"

# Scan, added by the layout flow

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "sg13g2_dllrq_1 lockup latch where chain 7 passes from the clk_mem flops to the clk_core flops"

[[allow]]
what = "unread_input"
names = ["pix_data[61]", "pix_data[62]"]
reason = "reserved in both pixel and configuration words, and ignored by the block as the interface specification states"

[power]
workload = "test=workload"

# Coverage

[[coverage.exclude]]
module = "rxd_reset_sync"
text = ["test_mode ? rst_in_n : second_q"]
reason = "test_mode is held at 0 in function mode (interface specification, section Modes); the scan shift simulation drives the bypass"

[[coverage.exclude]]
module = "rxd_output"
text = ["2'b10: above = 1'b0;", "default: above = magnitude_below;"]
reason = "the score s is a sum of y[j] * z[j] = z[j] * z[j] * r[j] with every r[j] the reciprocal of a positive pivot, so its sign bit is never set"
