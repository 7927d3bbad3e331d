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
(7.04 ns), with 12 SRAMs.

![Routed layout, run r05](runs/r05_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). The runs are recorded in
[runs/runs.rst](runs/runs.rst).

**The design is not signed off.** A full-size layout (run r07) passed DRC,
LVS, setup and hold in both modes at every corner, IR drop and power, and
missed one capacitance limit at an SRAM output. That layout came from the
netlist of commit eb552ce, before the last RTL change, so the sign-off run
of the frozen RTL through `make signoff` is the open item that decides.

## RTL freeze

The RTL is frozen at commit c3cb358. Its last change, one magnitude register
per pattern in `rdc_bmu`, was called for by signoff's rtl check ("34 of 5606
registers' next states differ from the RTL: u_chan_a.u_bmu.mag[1][0] ...",
run r05), in which synthesis and the RTL reader named the unpacked array
differently. Later RTL changes need a reason from a report, a review or a
failing test.

The outline that 52% starting utilization and about 1.8:1 give:

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| die | 2184.96 | 1220.94 | 2,667,705 |
| core | 2165.76 | 1205.82 | 2,611,517 |

The core's aspect ratio is 1.796, with the long edge south.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| setup, func, slow / typical / fast | slack >= 0 at 7.04 ns | +0.038 / +1.917 / +2.757 ns | r07 sign-off, eb552ce netlist |
| hold, func, slow / typical / fast | slack >= 0 | +0.110 / +0.072 / +0.048 ns | r07 sign-off |
| setup and hold, shift, slow / typical / fast | slack >= 0 at 50 ns | setup +1.066 / +3.539 / +4.949, hold +0.110 / +0.072 / +0.048 ns | r07 sign-off |
| ring clock | 40 ns | met in both modes | r07 sign-off |
| DRC, LVS | clean | 0 markers of 862 rules; LVS clean | r07 sign-off |
| static IR drop | 3% per rail | 0.103% VDD, 0.104% VSS at the SoC feed points | r07 sign-off |
| power, typical, workload | | 74.6 mW (21.5 in the clock tree) | r07 sign-off |
| slew, capacitance, fanout | Liberty limits | 1 SRAM output over, A_DOUT[26] of a table at 67.93 fF against 64 | r07 sign-off |
| clock skew, latency, slew, clk | | 0.62 ns, 2.69 ns at slow, 118 ps at typical (limit 150) | r07 sign-off |
| throughput | 284 Mb/s | 284.09 Mb/s (bench `workload` at 7.04 ns) | signoff bench and goals, c3cb358 |
| adaptation latency | at most 20 cycles | 18 cycles (bench `latency`) | signoff bench and goals, c3cb358 |
| line and branch coverage | 90% | 99.5% of lines, 98.8% of branches | signoff coverage, c3cb358 |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | signoff mutants, ceeba4e |
| starting utilization | 52% | 52.0% | r03, 116c7b9 |
| outline | about 1.8:1, long edge south | core 2165.76 x 1205.82 um (1.796) | r03, 116c7b9 |
| size | about 32,000 cells | 42,281 synthesized, 52,617 placed with tree and repair buffers | r05, r07 |
| area after routing | | 792,412 um2 of cells, 55.5% of the core | r07 sign-off |
| global-route overflow between SRAMs | none | 0 in all 17 channels and 12 rings around the SRAMs (scripts/check_route.tcl) | r05 |
| pin access at SRAM pins | no violation | 0 router markers on 3,368 SRAM pin shapes (scripts/check_route.tcl) | r05 |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/rdc.toml --only lock,design,bench,coverage,mutants,goals`,
the flow through detailed placement with its floorplan check
(`scripts/check_floorplan.tcl`), and `signoff run --early` on the placed
database. Each stage of the flow saves a database under `build/rdc/`, and a
stage is redone when the content of its inputs changes.

    make signoff

rebuilds everything from a clean checkout: synthesis, floorplan, pins,
macros, scan flops, power grid, placement, scan chains, clock tree, routing,
the timing ECO rounds on the routed database (`flow/eco.tcl`), the GDS and
the hand-off views. It then runs the project's own checks and the whole
`signoff run signoff/rdc.toml`, and lists every step that failed. It takes
about three hours on 8 threads and runs outside CI.

| own check | what it measures | command |
|---|---|---|
| `scripts/check_floorplan.tcl` | starting utilization, aspect ratio and long edge, pin edges and the south pin order | `make place` |
| `scripts/xprop_check.sh` | four-state Icarus simulation of the synthesized netlist: no control output unknown after reset | `make xprop` |
| `scripts/scan_shift_check.sh` | a pattern shifted through every stitched chain | `make scan-check` |
| `scripts/check_route.tcl` | global-route overflow in the channels between SRAMs, router markers at SRAM pins, clock skew and insertion delay | `make route-check` |
| `scripts/power_sources.py --check` | the IR run's feed points against the routed TopMetal1 straps | `make power-check` |

The SDC sets no clock-path slew limit, so there is no own check of it. The
adaptation latency is a goal of the sign-off run.

`make views` writes the hand-off views to `build/rdc/views/`: the abstract
`rdc.lef`, the netlists `rdc.v` and `rdc_power.v`, `rdc_func.sdc` and
`rdc_shift.sdc`, a Liberty model for each corner (`rdc_slow.lib`,
`rdc_typ.lib`, `rdc_fast.lib`, each written in a session with only that
corner loaded), SPEF for each corner and `rdc.gds`.

The project needs the installed `signoff` command, which is its sign-off, and
the tools it drives: Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD-flow-scripts platform files in `$FLOW_HOME`. The reference model
needs only Python 3.11. `python3 model/gen_cases.py` regenerates
`tests/cases/`, and `python3 scripts/power_sources.py` rewrites the feed
points in `signoff/rdc.toml` from `build/rdc/final.def`.

## Open items

- The sign-off run of the frozen RTL, through `make signoff`, is not yet
  complete. Its ECO rounds did not converge at first: on the full flow of
  commit 25da7eb the extracted setup slack went from -0.963 ns to -2.097 ns
  and back, because buffers added in a session without global routes were
  timed by wire load models (runs/r07).
- The channel's clear and the unit clock-gate enables are decoded from the
  control state and reach thousands of flops through a fan-out tree. After
  routing this tree held the worst path (-0.963 ns, runs/r07) until the ECO
  rounds resized it.
- One SRAM output (a table's A_DOUT[26]) drives 67.93 fF against its 64 fF
  limit in run r07.
- The ring node and register file are placed near the core centre, not against
  the west edge beside their pins, because the placer could not hold a third
  fence for the shared logic.
- The cell count is 1.32 times the planned 32,000, with the area on plan (see
  runs/r01).
- Synthesis is not reproducible name for name. Two runs of the same commit
  give the same cell statistics with other cell names and order, and the
  placed slack moves between runs (-0.174 to -0.307 ns in r06). Placement
  and repair at 4 threads also vary on one netlist.
- The Liberty views are for functional mode only: `scan_en` and
  `test_mode` have no arcs, and the reset pins have a setup arc only.
- Five mutants survive, each argued in runs/r04 as invisible at the ports in
  a zero-delay simulation.
