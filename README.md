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
and an ECO on the base's routed database. From release 1.2 the base carries
1,202 spare cells in 53 groups, so that a later change can be made in Metal1
to Metal5 alone. The defect-hold revision is built that way too, beside the
delivered one, and still misses setup (see Open items).

![Routed layout of the base revision, run r30](runs/r30_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), integration notes for the SoC
are in [doc/integration.rst](doc/integration.rst), and the closure note is
[doc/closure.rst](doc/closure.rst). The runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Status

**Release 1.2 is the signed-off release**: commit 5415a30, built by one
`make signoff` in a fresh clone with an empty build folder, run from end to
end at that commit (run r30, [runs/r30_release.rst](runs/r30_release.rst)).
Both delivered revisions gave SIGNOFF PASS (`rdc`: 29 checks
passed, `rdc_eco`: 30), with the lock compared, and every own check
passed. The base carries the spare cells of doc/plan.rst (Spare cells) at a
cost of 1,193 placed cells, 16,554 um2 of cell area, 0.66 points of starting
utilization (52.56% against 51.90%) and 0.63 mW of clock power, and keeps
every target of release 1.1: setup +0.100 ns, clock network
12.15 mW against the goal of 13, and 66.91 mW against 68.
The defect-hold revision is the all-layer ECO on that base. Its build in metal
alone on the spares is proved equal to the revised RTL and passes the frozen
check with no cell added, moved or resized, but misses setup by
0.586 ns and breaks the antenna ratio and one fanout limit, so its
sign-off run is SIGNOFF OPEN with those three rows in
`tb/pending` (runs/r29_metal.rst).

**Release 1.1** is commit 747d0b5 (run r27,
[runs/r27_release.rst](runs/r27_release.rst)), and **release 1.0** is commit
ca0dd70 (run r17, [runs/r17_release.rst](runs/r17_release.rst)), signed off
under the limits of its time. Release 1.0 misses the two power goals that
the limits have since gained.

## Targets and results

The figures come from run r30: one `make signoff` at commit 5415a30 in a
fresh clone with an empty build folder, with the sign-off runs
`signoff run signoff/rdc.toml --record` and
`signoff run signoff/rdc_eco.toml -D eco=build/rdc_hold -D base=build/rdc --record`
that it makes, and the project's own checks
([runs/r30_release.rst](runs/r30_release.rst)).

| target | required | base, run r30 | defect hold, run r30 |
|---|---|---|---|
| setup, func, slow / typical / fast | slack >= 0 at 7.04 ns | +0.100 / +2.292 / +2.953 ns | +0.028 / +2.301 / +2.957 ns |
| hold, func, slow / typical / fast | slack >= 0 | +0.123 / +0.068 / +0.033 ns | +0.121 / +0.067 / +0.033 ns |
| setup, shift, slow / typical / fast | slack >= 0 at 50 ns | +1.828 / +3.903 / +5.097 ns | +1.805 / +3.889 / +5.089 ns |
| hold, shift, slow / typical / fast | slack >= 0 | +0.123 / +0.068 / +0.033 ns | +0.121 / +0.067 / +0.033 ns |
| ring clock | 40 ns | met in both modes | met in both modes |
| DRC, LVS | clean | 0 markers of 862 rules, LVS clean | 0 markers of 862 rules, LVS clean |
| antennas, router violations | none | none, 0 | none, 0 |
| static IR drop | 3% per rail | 0.152% at the SoC feed points | 0.152% |
| power, typical, workload | at most 68 mW (goal) | 66.91 mW | 66.99 mW |
| clock network power, typical, workload | at most 13 mW (goal) | 12.15 mW | 12.17 mW |
| slew, capacitance, fanout | Liberty limits | none over, and none over the flow's 0.8 ns slew | none over |
| clock latency and skew at slow, port skew, slew at typical | port skew 0.5 ns, slew 150 ps | 1.63 ns, 0.46 ns, 0.10 ns, 92 ps | 1.61 ns, 0.43 ns, 0.11 ns, 92 ps |
| latest register arrival of `clk` and its spread at slow (route check, 1.12 times the capacitance) | 2.2 ns and 0.6 ns (doc/plan.rst) | 1.835 ns and 0.464 ns | 1.797 ns and 0.433 ns |
| throughput | 284 Mb/s | 284.09 Mb/s (bench `workload`) | 284.09 Mb/s |
| adaptation latency | at most 20 cycles | 18 cycles (bench `latency`) | 18 cycles |
| line and branch coverage | 90% | 99.5%, 98.8% | 99.5%, 98.8% |
| mutants caught, all and control | 85%, 70% | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| outline | about 1.8:1, long edge south | core 2162.88 x 1205.82 um (1.794) | the base's (frozen) |
| size | about 32,000 cells | 41,670 synthesized, 53,507 placed (1,202 of them spares) | 41,549 synthesized, 53,717 placed |
| starting utilization | 52% within one point | 52.56% with spares, 51.90% without | the base's |
| cell area after routing |  | 799,508 um2, 55.9% of the core | 802,172 um2, 56.0% |
| ECO cells moved, added | at most 2% moved; goal of 350 added |  | 15 moved (0.028%), 246 added |
| frozen pins, outline, placement, clock tree | unchanged |  | unchanged |
| equivalence to the RTL (equiv, rtl) | proved | pass, 2 of 18,723 rtl points by 20,000 random cycles | pass, 2 of 18,759 by random cycles |
| global-route overflow between SRAMs, markers at SRAM pins | none | 0 in 17 channels and 12 rings; 0 of 3,368 pin shapes | the same |
| scan shift, four-state reset check | pass | all 12 chains shift; no control output unknown | all 12 chains shift; no control output unknown |

The revision in metal alone (`signoff/rdc_eco_metal.toml`, run r30) gave
SIGNOFF OPEN: setup -0.586 ns at slow, 7 antenna nets and one net at a
fanout of 16, with every other check passed, among them equiv, frozen
(0 cells added, removed, moved or resized), DRC and LVS. It used 12 spare
flops and 93 spare gates, and its longest new net spans 716 um.

Release 1.1 (run r27, commit 747d0b5) had setup +0.140 ns, 65.64 mW and
11.51 mW in the clock network, and release 1.0 (run r17, commit ca0dd70)
+0.012 ns, 73.04 mW and 19.01 mW. Their figures are in
[runs/r27_release.rst](runs/r27_release.rst) and
[runs/r17_release.rst](runs/r17_release.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/rdc.toml --only lock,design,bench,coverage,mutants`,
the bench of the defect-hold revision (`make eco-bench`), the flow through
the clock tree with its floorplan check (`scripts/check_floorplan.tcl`) and
that check's planted faults (`make floorplan-check-faults`),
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
synthesis, floorplan, pins, macros, scan flops, power grid, spare cells
(`flow/spares.tcl`, with its trial placement), placement, scan
chains, clock tree, global and detailed routing, the extraction of the routed
database (`flow/eco.tcl`), the last repairs (`flow/fix.tcl`), the GDS and the
hand-off views, then the project's own checks, the clock trace
(`make clock-trace`) and `signoff run signoff/rdc.toml --record`. That
sign-off run goes on in the background while the defect-hold revision is
made: the ECO on the base's final database (`make eco-hold`), its own checks
(`make eco-check`, `make eco-power-check`, `make eco-xprop`), its views,
route check and clock trace, and then
`signoff run signoff/rdc_eco.toml --record`. After the all-layer revision it
builds the revision in metal alone (`make eco-metal` into `build/rdc_metal`),
its ECO check, supply fault and route check, and runs
`signoff run signoff/rdc_eco_metal.toml --record` beside the revision's
sign-off. The sign-off runs write their figures to `runs/signoff.csv`,
which the record check of later runs compares with. The command lists every
step that failed. In run r30 the base took 40 minutes to GDS, 10 of them in detailed routing, with 8 threads for routing and the last stage and 4 for the other stages. Its sign-off run, whose DRC took 27 minutes, ran beside the all-layer ECO (11 minutes) and the metal-only one (7 minutes). The whole command took 1 hour 35 minutes, so it runs outside CI.

| own check | what it measures | command |
|---|---|---|
| `scripts/check_floorplan.tcl` | starting utilization with and without spares, aspect ratio and long edge, pin edges and the south pin order, and the spare plan: groups by region and place, the loads of every tie, each spare flop's clock leaf, reset and chain | `make place`, and `make floorplan-check-faults` on the planted faults of `tests/cases/spare_faults.tcl` |
| `scripts/xprop_check.sh` | four-state Icarus simulation of the synthesized netlist: no control output unknown after reset | `make xprop`, and `make eco-xprop` for the revision |
| `scripts/scan_shift_check.sh` | a pattern shifted through every stitched chain | `make scan-check` |
| `scripts/check_route.tcl` | global-route overflow in the channels between SRAMs, router markers at SRAM pins, the latest register arrival of `clk` and its spread at slow against the targets of doc/plan.rst | `make route-check` |
| `scripts/power_sources.py --check` | the IR run's feed points against the routed TopMetal1 straps | `make power-check` |
| `scripts/check_liberty.py` | every port of each Liberty view but the clocks has its timing arcs, the test inputs setup and hold | `make views` |
| `scripts/pin_table.py` | every signal pin of the routed DEF on exactly one die edge, written as the pin order table | `make pin-table`, and `make pin-table-test` on its own cases |
| `scripts/check_eco.tcl` | the revision against the base: clock tree cells and places, the new flops (used spare flops included) on existing leaves within the fanout of 8, macros, the supply wiring shape by shape on every layer, every flop on a scan chain | `make eco-check` and `make eco-metal-check`, and `make eco-check-faults` and `make eco-metal-faults` on the planted faults of `tests/cases/eco_faults.tcl` |

The SDC sets no clock-path slew limit, so there is no own check of it. The
adaptation latency is a goal of the sign-off run.

`make clock-trace` writes `reports/clock_trace.rpt`: the tree of `clk` from
its port to every sink, by level, cell and clock gate, with the chains of
single-fanout buffers and the arrivals at both corners (`scripts/trace_clock.tcl`).
`scripts/power_modes.tcl` measures the block's power by mode and corner
(doc/integration.rst, Power), and `scripts/view_arcs.py` writes the table of
the test ports' arcs in doc/integration.rst from the Liberty views. Neither
judges anything.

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

Done for release 1.2:

- The base carries 46 grid groups and 7 unit groups of spare cells
  (`flow/spares.tcl`, doc/plan.rst), with a `tielo` for every eight spare
  inputs, every spare flop on a leaf of `clk`, the core reset and a chain,
  and no group in the ring node's box, a macro halo, a blockage or the
  survivor channels. The floorplan check holds the groups, ties and spare
  flops, and fails on each fault of `tests/cases/spare_faults.tcl`
  (`make floorplan-check-faults`, part of `make ci`). Sign-off took the
  spares with no setting of its own.
- The Metal2 jogs behind run r25's M2.b marker came from off-grid pin
  access points. The router now takes one access point per pin in every
  stage. A route of run r27's database with that setting had no jog, and
  release 1.2 is DRC clean without the hand-drawn patch, so the patch and
  `flow/drc_patch.txt` are gone. The jogs of release 1.2's own routes were
  not counted.
- The last stage buffers drivers of pins over the flow's slew target of
  0.8 ns that no larger size can clear, and release 1.2 has no such pin.
- The route check extracts the slow corner at 1.12 times the capacitance
  and the fast one at 0.88, as the flow and sign-off do.
- The clock-tree-stage power figures of runs/r27_release.rst came from a
  script outside the project and were removed.
- The ECO check compares the supply wiring shape by shape, Metal1 to Metal5
  and their vias included, and fails on a shortened Metal5 strap
  (`make eco-metal-faults`). It counts a used spare flop as a new flop.

Open:

- The defect-hold revision in metal alone (`make eco-metal`,
  `signoff/rdc_eco_metal.toml`) misses setup by 0.586 ns, because its
  hold counter's spare flops lie 150 to 185 um from the table manager's save
  logic, whose path has 0.36 ns of slack in the base. It also breaks the
  antenna ratio on 7 rerouted nets, where a metal-only change may add
  no diode, and leaves one base net at a fanout of 16. The three stand in
  `tb/pending`. Four attempts are recorded in runs/r29_metal.rst. A spare
  group with flops beside that logic would close the first, and changes the
  base. The delivered revision is therefore the all-layer ECO.
- `flow/eco_metal.tcl` repeats the opening steps of `flow/eco_hold.tcl`
  (reading both netlists and matching their registers), and
  `flow/metal_patch.tcl` replaces 24 procedures of `flow/patch.tcl` that
  the all-layer ECO still uses in their former form.
- The Liberty views carry no power data, and a capture cycle (`scan_en` low,
  `test_mode` high) is not timed at speed.
- The cell count is 1.30 times the planned 32,000, with the area on plan
  (runs/r01).
- The rtl check rests 2 compare points of each revision
  (`u_ring_node.req_cmd[2]` and `[3]`) on 20,000 random cycles rather than
  a proof. The check guesses those bits constant, which it can't prove for
  a flop without a reset, and the register has none by design
  (doc/closure.rst).
- Five mutants survive in both revisions (13, 15 and 21 of all modules, 98 or
  99 and 102 or 103 of the control logic). runs/r10 gives the reason why each
  is invisible at the ports in a zero-delay simulation.
- For a later RTL release: the registers draw most of the power in their
  clock pins, and the path metrics and other registers that hold their
  value are clocked every cycle. Finer clock gating would cut that share
  (doc/closure.rst).
