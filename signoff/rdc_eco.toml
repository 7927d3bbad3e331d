# Ankaa-RDC read detector, defect-hold revision, sign-off configuration

# Paths count from the working directory, so run this from the repository root
# after make eco-source. make passes its ECO_BUILD as -D eco=...

include = "signoff/rdc.limits.toml"
design = "$eco/design.json"
patience = 4

[vars]
eco = "build/rdc_hold"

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
