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

![Routed layout, run r09](runs/r09_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). The runs are recorded in
[runs/runs.rst](runs/runs.rst).

**The design is not signed off.** The whole sign-off run on the routed
layout of the frozen RTL (run r09) passed 26 checks, DRC and LVS among them.
Setup misses by 0.244 ns at one endpoint, and one SRAM output drives
64.02 fF against its 64 fF limit. Both stand in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit c3cb358. Its last change, one magnitude register
per pattern in `rdc_bmu`, was called for by signoff's rtl check ("34 of 5606
registers' next states differ from the RTL: u_chan_a.u_bmu.mag[1][0] ...",
run r05), in which synthesis and the RTL reader named the unpacked array
differently. Later RTL changes need a reason from a report, a review or a
failing test.

The outline that 52% starting utilization and about 1.8:1 give for this
RTL (run r08):

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| die | 2182.08 | 1220.94 | 2,664,189 |
| core | 2162.88 | 1205.82 | 2,608,044 |

The core's aspect ratio is 1.794, with the long edge south. The floorplan
takes the core's width from the synthesized area, so the outline follows the
RTL and holds while it stays frozen.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| setup, func, slow / typical / fast | slack >= 0 at 7.04 ns | -0.244 / +1.888 / +2.738 ns | r09 sign-off, c3cb358 RTL, c7dc6e0 flow |
| hold, func, slow / typical / fast | slack >= 0 | +0.136 / +0.070 / +0.034 ns | r09 sign-off |
| setup, shift, slow / typical / fast | slack >= 0 at 50 ns | +0.956 / +3.489 / +4.920 ns | r09 sign-off |
| hold, shift, slow / typical / fast | slack >= 0 | +0.136 / +0.070 / +0.034 ns | r09 sign-off |
| ring clock | 40 ns | met in both modes | r09 sign-off |
| DRC, LVS | clean | 0 markers of 862 rules; LVS clean | r09 sign-off |
| static IR drop | 3% per rail | 0.081% VDD, 0.080% VSS at the SoC feed points | r09 sign-off |
| power, typical, workload | | 74.4 mW (21.3 in the clock tree) | r09 sign-off |
| slew, capacitance, fanout | Liberty limits | 1 SRAM output over, A_DOUT[13] of a table at 64.02 fF against 64 | r09 sign-off |
| antennas | none | none | r09 sign-off |
| clock skew, latency, slew, clk | | 0.62 ns, 2.70 ns at slow, 135 ps at typical (limit 150) | r09 sign-off |
| throughput | 284 Mb/s | 284.09 Mb/s (bench `workload` at 7.04 ns) | r09 sign-off |
| adaptation latency | at most 20 cycles | 18 cycles (bench `latency`) | r09 sign-off |
| line and branch coverage | 90% | 99.5% of lines, 98.8% of branches | r09 sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | r09 sign-off |
| starting utilization | 52% | 52.0% (scripts/check_floorplan.tcl) | r08 |
| outline | about 1.8:1, long edge south | core 2162.88 x 1205.82 um (1.794) | r08 |
| size | about 32,000 cells | 41,953 synthesized, 52,082 placed with tree and repair buffers | r09 sign-off |
| area after routing | | 789,124 um2 of cells, 55.5% of the core | r09 sign-off |
| global-route overflow between SRAMs | none | 0 in all 17 channels and 12 rings around the SRAMs (scripts/check_route.tcl) | r09 |
| pin access at SRAM pins | no violation | 0 router markers on 3,368 SRAM pin shapes (scripts/check_route.tcl) | r09 |
| scan shift, four-state reset check | pass | all 12 chains shift; no control output unknown after reset | r08 |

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
| `scripts/check_liberty.py` | every port of each Liberty view but the clocks has its timing arcs, the test inputs setup and hold | `make views` |
| `scripts/pin_table.py` | every signal pin of the routed DEF on exactly one die edge, written as the pin order table | `make pin-table`, and `make pin-table-test` on its own cases |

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

- The two misses of run r09 in `signoff/pending`: setup -0.244 ns at the
  table manager's write data, behind an `sg13g2_o21ai_1` driving 95 fF, and
  one SRAM output at 64.02 fF against 64 (runs/r09).
- The ECO rounds do not converge on setup: each repair reads about
  +0.05 ns and the next extraction -0.25 to -0.34 ns, because the buffers
  it adds are timed by placement estimates, and sizing on extracted
  parasitics moved the last miss from -0.143 to -0.244 ns in two passes
  (runs/r07 to r09).
- `flow/route.tcl` keeps its own copy of the antenna repair procedure that
  `flow/routed.tcl` now holds.
- The channel's clear and the unit clock-gate enables are decoded from the
  control state and reach thousands of flops through a fan-out tree, and the
  clock gates' clock pins sit 1.3 ns ahead of the flops'. This held the worst
  paths in most rounds (-0.963 ns in round 1, runs/r08).
- `make signoff` has been run in pieces in one build (stages whose inputs
  had not changed were reused, runs/r08), not yet from a clean checkout.
- The ring node and register file are placed near the core centre, not against
  the west edge beside their pins, because the placer could not hold a third
  fence for the shared logic.
- The cell count is 1.31 times the planned 32,000, with the area on plan (see
  runs/r01).
- Synthesis and placement repeat byte for byte between runs of one commit
  (runs/r11). The stages after placement have not been checked for this.
- Five mutants survive in run r10 (13, 15 and 21 of all modules, 98 and
  102 of the control logic). runs/r10 gives the reason why each is invisible
  at the ports in a zero-delay simulation.
