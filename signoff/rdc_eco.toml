# Ankaa-RDC read detector, defect-hold revision, sign-off configuration

# Paths count from the working directory, so run this from the repository root
# after make eco-source. make passes its ECO_BUILD as -D eco=...

include = ["signoff/rdc.limits.toml", "$eco/frozen_except.toml"]
design = "$eco/design.json"
patience = 4

[vars]
eco = "build/rdc_hold"
base = "build/rdc"

[files]
synth = "$eco/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["$eco/src/constraints/rdc.sdc"]

[[mode]]
name = "shift"
sdc = ["$eco/src/constraints/rdc.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the test inputs are held off in functional mode"

[[goal]]
figure = "bench_adapt_latency_cycles"
max = 20

# Ring crossing
[[crossing]]
scheme = "synchroniser"
from = ["req_toggle", "ack_toggle"]
stages = 3
reason = "the request and acknowledge toggles of the ring handshake pass three stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage", "u_ring_reset.stage"]
reason = "each side sees the other's reset through two stages, one fewer than the toggles"

[[crossing]]
scheme = "qualified"
from = ["req_cmd", "req_addr", "req_data"]
reason = "the request register holds still from the update until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["rsp_data", "rsp_done", "rsp_dropped"]
reason = "the response register holds still while the acknowledge toggle crosses"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is released through its own two-flop synchronizer"

# The ECO adds the hold logic and its flops, removes the gates that it leaves
# without loads, and sizes for timing. Pins, the outline, the clock tree and
# every register of the base stay where they are. The exceptions are named one
# by one in frozen_except.toml of the ECO build, which flow/eco_hold.tcl writes
# with the database, since the names follow the base and the repair.
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch removes the gates that it leaves without loads, legalization moves gates and repair buffers that timing repair resized, and the new flops join spare sinks of existing leaves"

# New cells with the repair's hold buffers, 309 on the r09 base
[[goal]]
figure = "cells_added"
max = 350

# Moved cells, at most 2% of the placed cells
[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / placed_cells"
max = 2.0

# Power feed points, written by scripts/power_sources.py
[power]
sources.VDD = [
  ["TopMetal1", 80.16, 100.0],
  ["TopMetal1", 80.16, 300.0],
  ["TopMetal1", 80.16, 500.0],
  ["TopMetal1", 80.16, 700.0],
  ["TopMetal1", 80.16, 900.0],
  ["TopMetal1", 80.16, 1100.0],
  ["TopMetal1", 180.96, 100.0],
  ["TopMetal1", 180.96, 300.0],
  ["TopMetal1", 180.96, 500.0],
  ["TopMetal1", 180.96, 700.0],
  ["TopMetal1", 180.96, 900.0],
  ["TopMetal1", 180.96, 1100.0],
  ["TopMetal1", 281.76, 100.0],
  ["TopMetal1", 281.76, 300.0],
  ["TopMetal1", 281.76, 500.0],
  ["TopMetal1", 281.76, 700.0],
  ["TopMetal1", 281.76, 900.0],
  ["TopMetal1", 281.76, 1100.0],
  ["TopMetal1", 382.56, 100.0],
  ["TopMetal1", 382.56, 300.0],
  ["TopMetal1", 382.56, 500.0],
  ["TopMetal1", 382.56, 700.0],
  ["TopMetal1", 382.56, 900.0],
  ["TopMetal1", 382.56, 1100.0],
  ["TopMetal1", 483.36, 100.0],
  ["TopMetal1", 483.36, 300.0],
  ["TopMetal1", 483.36, 500.0],
  ["TopMetal1", 483.36, 700.0],
  ["TopMetal1", 483.36, 900.0],
  ["TopMetal1", 483.36, 1100.0],
  ["TopMetal1", 584.16, 100.0],
  ["TopMetal1", 584.16, 300.0],
  ["TopMetal1", 584.16, 500.0],
  ["TopMetal1", 584.16, 700.0],
  ["TopMetal1", 584.16, 900.0],
  ["TopMetal1", 584.16, 1100.0],
  ["TopMetal1", 684.96, 100.0],
  ["TopMetal1", 684.96, 300.0],
  ["TopMetal1", 684.96, 500.0],
  ["TopMetal1", 684.96, 700.0],
  ["TopMetal1", 684.96, 900.0],
  ["TopMetal1", 684.96, 1100.0],
  ["TopMetal1", 785.76, 100.0],
  ["TopMetal1", 785.76, 300.0],
  ["TopMetal1", 785.76, 500.0],
  ["TopMetal1", 785.76, 700.0],
  ["TopMetal1", 785.76, 900.0],
  ["TopMetal1", 785.76, 1100.0],
  ["TopMetal1", 886.56, 100.0],
  ["TopMetal1", 886.56, 300.0],
  ["TopMetal1", 886.56, 500.0],
  ["TopMetal1", 886.56, 700.0],
  ["TopMetal1", 886.56, 900.0],
  ["TopMetal1", 886.56, 1100.0],
  ["TopMetal1", 987.36, 100.0],
  ["TopMetal1", 987.36, 300.0],
  ["TopMetal1", 987.36, 500.0],
  ["TopMetal1", 987.36, 700.0],
  ["TopMetal1", 987.36, 900.0],
  ["TopMetal1", 987.36, 1100.0],
  ["TopMetal1", 1088.16, 100.0],
  ["TopMetal1", 1088.16, 300.0],
  ["TopMetal1", 1088.16, 500.0],
  ["TopMetal1", 1088.16, 700.0],
  ["TopMetal1", 1088.16, 900.0],
  ["TopMetal1", 1088.16, 1100.0],
  ["TopMetal1", 1188.96, 100.0],
  ["TopMetal1", 1188.96, 300.0],
  ["TopMetal1", 1188.96, 500.0],
  ["TopMetal1", 1188.96, 700.0],
  ["TopMetal1", 1188.96, 900.0],
  ["TopMetal1", 1188.96, 1100.0],
  ["TopMetal1", 1289.76, 100.0],
  ["TopMetal1", 1289.76, 300.0],
  ["TopMetal1", 1289.76, 500.0],
  ["TopMetal1", 1289.76, 700.0],
  ["TopMetal1", 1289.76, 900.0],
  ["TopMetal1", 1289.76, 1100.0],
  ["TopMetal1", 1390.56, 100.0],
  ["TopMetal1", 1390.56, 300.0],
  ["TopMetal1", 1390.56, 500.0],
  ["TopMetal1", 1390.56, 700.0],
  ["TopMetal1", 1390.56, 900.0],
  ["TopMetal1", 1390.56, 1100.0],
  ["TopMetal1", 1491.36, 100.0],
  ["TopMetal1", 1491.36, 300.0],
  ["TopMetal1", 1491.36, 500.0],
  ["TopMetal1", 1491.36, 700.0],
  ["TopMetal1", 1491.36, 900.0],
  ["TopMetal1", 1491.36, 1100.0],
  ["TopMetal1", 1592.16, 100.0],
  ["TopMetal1", 1592.16, 300.0],
  ["TopMetal1", 1592.16, 500.0],
  ["TopMetal1", 1592.16, 700.0],
  ["TopMetal1", 1592.16, 900.0],
  ["TopMetal1", 1592.16, 1100.0],
  ["TopMetal1", 1692.96, 100.0],
  ["TopMetal1", 1692.96, 300.0],
  ["TopMetal1", 1692.96, 500.0],
  ["TopMetal1", 1692.96, 700.0],
  ["TopMetal1", 1692.96, 900.0],
  ["TopMetal1", 1692.96, 1100.0],
  ["TopMetal1", 1793.76, 100.0],
  ["TopMetal1", 1793.76, 300.0],
  ["TopMetal1", 1793.76, 500.0],
  ["TopMetal1", 1793.76, 700.0],
  ["TopMetal1", 1793.76, 900.0],
  ["TopMetal1", 1793.76, 1100.0],
  ["TopMetal1", 1894.56, 100.0],
  ["TopMetal1", 1894.56, 300.0],
  ["TopMetal1", 1894.56, 500.0],
  ["TopMetal1", 1894.56, 700.0],
  ["TopMetal1", 1894.56, 900.0],
  ["TopMetal1", 1894.56, 1100.0],
  ["TopMetal1", 1995.36, 100.0],
  ["TopMetal1", 1995.36, 300.0],
  ["TopMetal1", 1995.36, 500.0],
  ["TopMetal1", 1995.36, 700.0],
  ["TopMetal1", 1995.36, 900.0],
  ["TopMetal1", 1995.36, 1100.0],
  ["TopMetal1", 2096.16, 100.0],
  ["TopMetal1", 2096.16, 300.0],
  ["TopMetal1", 2096.16, 500.0],
  ["TopMetal1", 2096.16, 700.0],
  ["TopMetal1", 2096.16, 900.0],
  ["TopMetal1", 2096.16, 1100.0],
]
sources.VSS = [
  ["TopMetal1", 29.76, 120.0],
  ["TopMetal1", 29.76, 320.0],
  ["TopMetal1", 29.76, 520.0],
  ["TopMetal1", 29.76, 720.0],
  ["TopMetal1", 29.76, 920.0],
  ["TopMetal1", 29.76, 1120.0],
  ["TopMetal1", 130.56, 120.0],
  ["TopMetal1", 130.56, 320.0],
  ["TopMetal1", 130.56, 520.0],
  ["TopMetal1", 130.56, 720.0],
  ["TopMetal1", 130.56, 920.0],
  ["TopMetal1", 130.56, 1120.0],
  ["TopMetal1", 231.36, 120.0],
  ["TopMetal1", 231.36, 320.0],
  ["TopMetal1", 231.36, 520.0],
  ["TopMetal1", 231.36, 720.0],
  ["TopMetal1", 231.36, 920.0],
  ["TopMetal1", 231.36, 1120.0],
  ["TopMetal1", 332.16, 120.0],
  ["TopMetal1", 332.16, 320.0],
  ["TopMetal1", 332.16, 520.0],
  ["TopMetal1", 332.16, 720.0],
  ["TopMetal1", 332.16, 920.0],
  ["TopMetal1", 332.16, 1120.0],
  ["TopMetal1", 432.96, 120.0],
  ["TopMetal1", 432.96, 320.0],
  ["TopMetal1", 432.96, 520.0],
  ["TopMetal1", 432.96, 720.0],
  ["TopMetal1", 432.96, 920.0],
  ["TopMetal1", 432.96, 1120.0],
  ["TopMetal1", 533.76, 120.0],
  ["TopMetal1", 533.76, 320.0],
  ["TopMetal1", 533.76, 520.0],
  ["TopMetal1", 533.76, 720.0],
  ["TopMetal1", 533.76, 920.0],
  ["TopMetal1", 533.76, 1120.0],
  ["TopMetal1", 634.56, 120.0],
  ["TopMetal1", 634.56, 320.0],
  ["TopMetal1", 634.56, 520.0],
  ["TopMetal1", 634.56, 720.0],
  ["TopMetal1", 634.56, 920.0],
  ["TopMetal1", 634.56, 1120.0],
  ["TopMetal1", 735.36, 120.0],
  ["TopMetal1", 735.36, 320.0],
  ["TopMetal1", 735.36, 520.0],
  ["TopMetal1", 735.36, 720.0],
  ["TopMetal1", 735.36, 920.0],
  ["TopMetal1", 735.36, 1120.0],
  ["TopMetal1", 836.16, 120.0],
  ["TopMetal1", 836.16, 320.0],
  ["TopMetal1", 836.16, 520.0],
  ["TopMetal1", 836.16, 720.0],
  ["TopMetal1", 836.16, 920.0],
  ["TopMetal1", 836.16, 1120.0],
  ["TopMetal1", 936.96, 120.0],
  ["TopMetal1", 936.96, 320.0],
  ["TopMetal1", 936.96, 520.0],
  ["TopMetal1", 936.96, 720.0],
  ["TopMetal1", 936.96, 920.0],
  ["TopMetal1", 936.96, 1120.0],
  ["TopMetal1", 1037.76, 120.0],
  ["TopMetal1", 1037.76, 320.0],
  ["TopMetal1", 1037.76, 520.0],
  ["TopMetal1", 1037.76, 720.0],
  ["TopMetal1", 1037.76, 920.0],
  ["TopMetal1", 1037.76, 1120.0],
  ["TopMetal1", 1138.56, 120.0],
  ["TopMetal1", 1138.56, 320.0],
  ["TopMetal1", 1138.56, 520.0],
  ["TopMetal1", 1138.56, 720.0],
  ["TopMetal1", 1138.56, 920.0],
  ["TopMetal1", 1138.56, 1120.0],
  ["TopMetal1", 1239.36, 120.0],
  ["TopMetal1", 1239.36, 320.0],
  ["TopMetal1", 1239.36, 520.0],
  ["TopMetal1", 1239.36, 720.0],
  ["TopMetal1", 1239.36, 920.0],
  ["TopMetal1", 1239.36, 1120.0],
  ["TopMetal1", 1340.16, 120.0],
  ["TopMetal1", 1340.16, 320.0],
  ["TopMetal1", 1340.16, 520.0],
  ["TopMetal1", 1340.16, 720.0],
  ["TopMetal1", 1340.16, 920.0],
  ["TopMetal1", 1340.16, 1120.0],
  ["TopMetal1", 1440.96, 120.0],
  ["TopMetal1", 1440.96, 320.0],
  ["TopMetal1", 1440.96, 520.0],
  ["TopMetal1", 1440.96, 720.0],
  ["TopMetal1", 1440.96, 920.0],
  ["TopMetal1", 1440.96, 1120.0],
  ["TopMetal1", 1541.76, 120.0],
  ["TopMetal1", 1541.76, 320.0],
  ["TopMetal1", 1541.76, 520.0],
  ["TopMetal1", 1541.76, 720.0],
  ["TopMetal1", 1541.76, 920.0],
  ["TopMetal1", 1541.76, 1120.0],
  ["TopMetal1", 1642.56, 120.0],
  ["TopMetal1", 1642.56, 320.0],
  ["TopMetal1", 1642.56, 520.0],
  ["TopMetal1", 1642.56, 720.0],
  ["TopMetal1", 1642.56, 920.0],
  ["TopMetal1", 1642.56, 1120.0],
  ["TopMetal1", 1743.36, 120.0],
  ["TopMetal1", 1743.36, 320.0],
  ["TopMetal1", 1743.36, 520.0],
  ["TopMetal1", 1743.36, 720.0],
  ["TopMetal1", 1743.36, 920.0],
  ["TopMetal1", 1743.36, 1120.0],
  ["TopMetal1", 1844.16, 120.0],
  ["TopMetal1", 1844.16, 320.0],
  ["TopMetal1", 1844.16, 520.0],
  ["TopMetal1", 1844.16, 720.0],
  ["TopMetal1", 1844.16, 920.0],
  ["TopMetal1", 1844.16, 1120.0],
  ["TopMetal1", 1944.96, 120.0],
  ["TopMetal1", 1944.96, 320.0],
  ["TopMetal1", 1944.96, 520.0],
  ["TopMetal1", 1944.96, 720.0],
  ["TopMetal1", 1944.96, 920.0],
  ["TopMetal1", 1944.96, 1120.0],
  ["TopMetal1", 2045.76, 120.0],
  ["TopMetal1", 2045.76, 320.0],
  ["TopMetal1", 2045.76, 520.0],
  ["TopMetal1", 2045.76, 720.0],
  ["TopMetal1", 2045.76, 920.0],
  ["TopMetal1", 2045.76, 1120.0],
  ["TopMetal1", 2146.56, 120.0],
  ["TopMetal1", 2146.56, 320.0],
  ["TopMetal1", 2146.56, 520.0],
  ["TopMetal1", 2146.56, 720.0],
  ["TopMetal1", 2146.56, 920.0],
  ["TopMetal1", 2146.56, 1120.0],
]
# End of power feed points
