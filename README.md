# Ankaa-RDC

Ankaa-RDC is the read detector of an archival optical drive SoC. The drive
reads both sides of the disc at once, so the block holds two identical
channels, one per optical head. Each channel turns equalized 8-bit samples
into detected bits with a 16-state adaptive-target Viterbi detector: 32
branch metrics against adapted pattern levels, add-compare-select, a
best-state search, a register exchange for tentative decisions, an LMS update
of the levels, survivor memory with traceback, and level tables for 30 layer
and zone sets. A daisy-chained register ring on its own 25 MHz clock
configures it. The block is implemented flat in IHP SG13G2 at 142 MHz
(7.04 ns), with 12 SRAMs, in an outline of 2182.08 x 1220.94 um.

The block is delivered in two revisions with the same ports, pins, outline,
macros, clock tree and power grid. The base revision is this checkout's RTL.
The defect-hold revision freezes adaptation and table write-back for 0 to 15
cycles after a defect, set by `CTRL[11:8]`, and is made by a patch in `eco/`
and an ECO on the base's routed database.

![Routed layout of the base revision, run r17](runs/r17_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), integration notes for the SoC
are in [doc/integration.rst](doc/integration.rst), and the closure note is
[doc/closure.rst](doc/closure.rst). The runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Status of release 1.0

**Both revisions are signed off.** For the base, `signoff run signoff/rdc.toml --release`
gives SIGNOFF PASS on the database that `make signoff` built in a fresh clone
(run r17), with setup at the slow corner met by +0.012 ns. The defect-hold
revision, made by the ECO on that database, gives SIGNOFF PASS in its
recorded run, with setup met by +0.049 ns, 253 cells added and 27 moved
(0.051%), and its release run gives SIGNOFF PASS as well. Both were built by
`make signoff` from an empty build folder. The last stage was brought to
commit afe3d2c while that run went on, and the revision was made again at
68e8946 by the targets that `make signoff` runs for it, as
[runs/r17_release.rst](runs/r17_release.rst) records. `signoff/pending` is
empty.

## Targets and results

The figures come from run r17: `make signoff` in a fresh clone with an empty
build folder, whose last stage is that of commit afe3d2c and whose revision
was made again with the ECO stage of 68e8946 (see
[runs/r17_release.rst](runs/r17_release.rst)), and the recorded runs
`signoff run signoff/rdc.toml --record` and
`signoff run signoff/rdc_eco.toml -D eco=build/rdc_hold -D base=build/rdc --record`
on the same databases, with the project's own checks.

| target | required | base, run r17 | defect hold, run r17 |
|---|---|---|---|
| setup, func, slow / typical / fast | slack >= 0 at 7.04 ns | +0.012 / +2.284 / +2.934 ns | +0.049 / +2.233 / +2.899 ns |
| hold, func, slow / typical / fast | slack >= 0 | +0.053 / +0.026 / +0.020 ns | +0.079 / +0.042 / +0.030 ns |
| setup, shift, slow / typical / fast | slack >= 0 at 50 ns | +1.904 / +4.015 / +5.202 ns | +1.756 / +3.921 / +5.139 ns |
| hold, shift, slow / typical / fast | slack >= 0 | +0.053 / +0.026 / +0.020 ns | +0.079 / +0.042 / +0.030 ns |
| ring clock | 40 ns | met in both modes | met in both modes |
| DRC, LVS | clean | 0 markers of 862 rules, LVS clean | 0 markers of 862 rules, LVS clean |
| antennas, router violations | none | none, 0 | none, 0 |
| static IR drop | 3% per rail | 0.106% at the SoC feed points | 0.106% |
| power, typical, workload |  | 73.0 mW (19.0 in the clock tree) | 73.1 mW (19.0) |
| slew, capacitance, fanout | Liberty limits | none over; worst SRAM load 6.691 fF | none over |
| clock latency and skew at slow, port skew, slew at typical | port skew 0.5 ns, slew 150 ps | 2.88 ns, 0.61 ns, 0.18 ns, 130 ps | 2.89 ns, 0.64 ns, 0.17 ns, 130 ps |
| throughput | 284 Mb/s | 284.09 Mb/s (bench `workload`) | 284.09 Mb/s |
| adaptation latency | at most 20 cycles | 18 cycles (bench `latency`) | 18 cycles |
| line and branch coverage | 90% | 99.5%, 98.8% | 99.5%, 98.8% |
| mutants caught, all and control | 85%, 70% | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| outline | about 1.8:1, long edge south | core 2162.88 x 1205.82 um (1.794) | the base's (frozen) |
| size | about 32,000 cells | 41,670 synthesized, 52,890 placed | 41,549 synthesized, 53,108 placed |
| cell area after routing |  | 805,260 um2, 56.1% of the core | 808,205 um2, 56.2% |
| ECO cells moved, added | at most 2% moved; goal of 350 added |  | 27 moved (0.051%), 253 added |
| frozen pins, outline, placement, clock tree | unchanged |  | unchanged |
| equivalence to the RTL (equiv, rtl) | proved | pass, 2 of 18,723 rtl points by 20,000 random cycles | pass, 3 of 18,759 by random cycles |
| global-route overflow between SRAMs, markers at SRAM pins | none | 0 in 17 channels and 12 rings; 0 of 3,368 pin shapes | the same |
| scan shift, four-state reset check | pass | all 12 chains shift; no control output unknown | all 12 chains shift; no control output unknown |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/rdc.toml --only lock,design,bench,coverage,mutants`,
the bench of the defect-hold revision (`make eco-bench`), the flow through
detailed placement with its floorplan check (`scripts/check_floorplan.tcl`),
`signoff run --early` on the placed database, and the pin table script on its
test cases. The goals are judged by the whole run, because the outline's area
comes from the layout. Each stage of the flow saves a database under
`build/rdc/`, and a stage is redone when the content of its inputs changes.

The defect-hold revision is the base RTL with `eco/defect_hold.patch` applied
to a copy. `make eco-source` makes the copy in `build/rdc_hold/src`, and
`make eco-function` runs the function checks of `signoff/rdc_eco.toml` on it
([eco/README.rst](eco/README.rst)).

    make signoff

rebuilds both revisions from a clean checkout. For the base it runs
synthesis, floorplan, pins, macros, scan flops, power grid, placement, scan
chains, clock tree, global and detailed routing, the extraction of the routed
database (`flow/eco.tcl`), the last repairs (`flow/fix.tcl`), the GDS and the
hand-off views, then the project's own checks and the whole
`signoff run signoff/rdc.toml`. For the defect-hold revision it runs the
ECO on the base's final database (`make eco-hold`), its own checks
(`make eco-check`, `make eco-power-check`, `make eco-xprop`), its views and
route check, and `signoff run signoff/rdc_eco.toml`. It lists every step that
failed. In run r17 the base took 69 minutes to GDS on 8 threads for routing
and the last stage and 4 for the other stages, the ECO 43 minutes, and each
sign-off run 25 to 30 minutes on 8 cores; the whole command took 2 hours 51
minutes, so it runs outside CI.

| own check | what it measures | command |
|---|---|---|
| `scripts/check_floorplan.tcl` | starting utilization, aspect ratio and long edge, pin edges and the south pin order | `make place` |
| `scripts/xprop_check.sh` | four-state Icarus simulation of the synthesized netlist: no control output unknown after reset | `make xprop`, and `make eco-xprop` for the revision |
| `scripts/scan_shift_check.sh` | a pattern shifted through every stitched chain | `make scan-check` |
| `scripts/check_route.tcl` | global-route overflow in the channels between SRAMs, router markers at SRAM pins, clock skew and insertion delay | `make route-check` |
| `scripts/power_sources.py --check` | the IR run's feed points against the routed TopMetal1 straps | `make power-check` |
| `scripts/check_liberty.py` | every port of each Liberty view but the clocks has its timing arcs, the test inputs setup and hold | `make views` |
| `scripts/pin_table.py` | every signal pin of the routed DEF on exactly one die edge, written as the pin order table | `make pin-table`, and `make pin-table-test` on its own cases |
| `scripts/check_eco.tcl` | the revision against the base: clock tree cells and places, the new flops on existing leaves within the fanout of 8, macros, supply shapes, every flop on a scan chain | `make eco-check`, and `make eco-check-faults` on the planted faults of `tests/cases/eco_faults.tcl` |

The SDC sets no clock-path slew limit, so there is no own check of it. The
adaptation latency is a goal of the sign-off run.

`make rc-correlation` compares the flow's placement and global-route
estimates with the extracted parasitics of `final.odb`, and writes wire RC
fitted to the extraction to `build/rdc/reports/rc_settings.tcl`. It is a
measurement rather than a check, so `make signoff` does not run it.

`make views` writes the hand-off views to `build/rdc/views/`: the abstract
`rdc.lef`, the netlists `rdc.v` and `rdc_power.v`, `rdc_func.sdc` and
`rdc_shift.sdc`, a Liberty model for each corner (`rdc_slow.lib`,
`rdc_typ.lib`, `rdc_fast.lib`, each written in a session with only that
corner loaded, with arcs that cover both modes), SPEF for each corner,
`rdc.gds` and the pin order `rdc_pins.rst`. `make views BUILD=build/rdc_hold`
does the same for the defect-hold revision. How you integrate the block is
described in [doc/integration.rst](doc/integration.rst).

The project needs the installed `signoff` command, which is its sign-off, and
the tools it drives: Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD-flow-scripts platform files in `$FLOW_HOME`. The reference model
needs only Python 3.11. `python3 model/gen_cases.py` regenerates
`tests/cases/`, and `python3 scripts/power_sources.py` rewrites the feed
points in `signoff/rdc.toml` from `build/rdc/final.def`.

## Open items

Closed in this release:

- Setup of the base is met (+0.012 ns, run r17). Sizing in place on the
  extracted routes took it from -0.127 to -0.047 ns, and useful skew closed
  the rest: the last stage delays five leaves of `u_chan_a`'s trellis clock
  by 8 buffers, only where every register on the leaf keeps 0.05 ns on what
  it launches and on hold in both modes (runs/r17, doc/plan.rst).
- The defect-hold ECO meets setup (+0.049 ns) and adds 253 cells against the
  goal of 350, since the patch finder now takes the two moves that settle
  each channel's table manager (runs/r17).
- `make signoff` was run in a fresh clone with an empty build folder
  (runs/r17), with the two changes of commit named there made while it ran.
- The outline is the locked one (die 2182.08 x 1220.94 um), and utilization
  is measured, 51.9% at the start (runs/r15).
- The flow times with wire RC fitted to extraction (runs/r12), places timing
  driven and repairs setup at global route (runs/r15).
- The channel clear is registered once per unit and each trellis gate takes
  its enable from its own register (runs/r15).
- Every SRAM pin stays under half of its load and slew limits from detailed
  routing on (worst 10% and 17% at the end, runs/r17).
- The ring node is placed against the west edge by its pins.
- Synthesis, placement, the clock tree and routing repeat byte for byte
  between runs r15 and r17, and two runs of the ECO stage on one base wrote
  the same database.
- The defect-hold ECO keeps the clock tree, macros, grid and pins, puts the
  new flops on spare leaf sinks and on the chains, and is proved equivalent
  to the patched RTL.
- Both revisions have their hand-off views from `make views`, the pin order
  and the notes in doc/integration.rst and doc/closure.rst.
- `make route-check BUILD=build/rdc_hold` no longer starts the base flow in
  the revision's folder, and `make eco-xprop` runs the four-state check on
  the revision.

Open:

- The clock tree misses the plan's targets: insertion of `clk` 2.88 ns
  against 2.5, skew 0.61 ns against 0.5, and 19.0 mW against 15. Hold
  buffers fell from 571 to 419, and port skew passes at 0.18 ns.
- The flow's own slew target of 0.8 ns (the kit allows 2.5 ns) is exceeded
  at 43 pins of the base's final database, worst 0.93 ns; sign-off judges
  the Liberty limits, and none is over them.
- Setup of the base has +0.012 ns to spare, at `u_chan_a.pm[42]`, whose
  leaf could not be delayed because its registers launch paths with 0.127
  ns to spare.
- The Liberty views carry no power data, and a capture cycle (`scan_en` low,
  `test_mode` high) is not timed at speed.
- The cell count is 1.30 times the planned 32,000, with the area on plan
  (runs/r01).
- The rtl check rests 2 of 18,723 compare points of the base
  (`u_ring_node.req_cmd[2]` and `[3]`) and 3 of 18,759 of the revision on
  20,000 random cycles rather than a proof.
- Five mutants survive in both revisions (13, 15 and 21 of all modules, 98 or
  99 and 102 or 103 of the control logic). runs/r10 gives the reason why each
  is invisible at the ports in a zero-delay simulation.
