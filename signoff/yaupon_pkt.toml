# Yaupon-PKT sign-off configuration

include = "signoff/yaupon_pkt.limits.toml"
design = "design.json"
# Allow the full-size layout three times the tools' default time-outs
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Port budgets in scan
# The specification budgets the functional ports only in func and mbist. In scan they are timed against every
# shift clock with the test pins' budget, 40% of the shift period.
[[timing.port]]
name = ["ts_*", "m_axis_*", "bist_done", "bist_fail"]
modes = ["scan_shift", "scan_capture"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan_en is retimed on scan_clk, so it takes the budget of scan_phase, 40% of the scan clock period.
[[timing.port]]
name = "scan_en"
modes = ["scan_shift", "scan_capture"]
input_pct = [0, 40]

# Scan insertion
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

# Result FIFO crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_result_fifo.write_gray", "u_result_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each taken by a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_result_fifo.request", "u_result_fifo.acknowledge", "u_result_fifo.need"]
reason = "flush handshake levels, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.g_entry*.stored"]
reason = "FIFO entries, read only below the synchronized write pointer"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "asserts asynchronously and releases through the two-stage core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["result_rst_n"]
modes = ["func", "mbist"]
reason = "asserts asynchronously and releases through the two-stage result reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "result_rst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes the resets only while the shift clocks are stopped"

# Power
# The grid is fed only at its block pins, the five TopMetal1 landing pads of each rail (three north, two
# south), so the drop is solved from those without further sources.
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Coverage
[[coverage.exclude]]
module = "pkt_result_fifo"
text = ["default: begin"]
reason = "no input leads to the three unused codes of core_state and of result_state, which both reset to a used code"
