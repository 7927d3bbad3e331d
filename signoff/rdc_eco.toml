# Ankaa-RDC read detector, defect-hold revision, sign-off configuration

# Paths count from the working directory, so run this from the repository root
# after make eco-source. make passes its ECO_BUILD as -D eco=...

include = "signoff/rdc.limits.toml"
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
# every register of the base stay where they are.
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["cell_*", "u_chan_a.cell_*", "u_chan_b.cell_*", "fanout*", "rebuffer*", "cfg_hold*",
  "u_chan_a.u_input.hold_count*", "u_chan_b.u_input.hold_count*"]
reason = "the patch removes the gates that it leaves without loads, timing repair resizes gates and repair buffers in place or beside it, and the new flops join spare sinks of existing leaves"

# New cells with the repair's hold buffers, 309 on the r09 base
[[goal]]
figure = "cells_added"
max = 350

# Moved cells, at most 2% of the placed cells
[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / placed_cells"
max = 2.0
