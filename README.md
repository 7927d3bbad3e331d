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

![Routed layout of the base revision, run r27](runs/r27_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), integration notes for the SoC
are in [doc/integration.rst](doc/integration.rst), and the closure note is
[doc/closure.rst](doc/closure.rst). The runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Status

**Release 1.1 is the signed-off release**: commit 747d0b5, built by one
`make signoff` in a fresh clone with an empty build folder, run from end to
end at that commit (run r27, [runs/r27_release.rst](runs/r27_release.rst)).
Both revisions gave SIGNOFF PASS (`rdc`: 29 checks passed, `rdc_eco`:
30), with the lock compared, and every own check passed. It replaces the
tool's H-tree with the flow's own clock tree of fanout 8
([doc/plan.rst](doc/plan.rst), Clock tree): 904 buffers in place of 1,599,
8 stages to every register in place of up to 28, and no useful-skew
buffers. The clock network draws 11.51 mW against the goal of 13 mW and
release 1.0's 19.01, and the block 65.64 mW against 68 and 73.04, at the
typical corner with the workload. `tb/pending` holds no open item.

**Release 1.0** is commit ca0dd70 (run r17,
[runs/r17_release.rst](runs/r17_release.rst)), signed off under the limits of
its time. It misses the two power goals that the limits have since gained.

## Targets and results

The figures come from run r27: one `make signoff` at commit 747d0b5 in a
fresh clone with an empty build folder, with the sign-off runs
`signoff run signoff/rdc.toml --record` and
`signoff run signoff/rdc_eco.toml -D eco=build/rdc_hold -D base=build/rdc --record`
that it makes, and the project's own checks
([runs/r27_release.rst](runs/r27_release.rst)).

| target | required | base, run r27 | defect hold, run r27 |
|---|---|---|---|
| setup, func, slow / typical / fast | slack >= 0 at 7.04 ns | +0.140 / +2.330 / +2.969 ns | +0.112 / +2.321 / +2.966 ns |
| hold, func, slow / typical / fast | slack >= 0 | +0.136 / +0.074 / +0.022 ns | +0.134 / +0.073 / +0.026 ns |
| setup, shift, slow / typical / fast | slack >= 0 at 50 ns | +2.132 / +4.137 / +5.269 ns | +2.079 / +4.107 / +5.253 ns |
| hold, shift, slow / typical / fast | slack >= 0 | +0.136 / +0.074 / +0.022 ns | +0.134 / +0.073 / +0.026 ns |
| ring clock | 40 ns | met in both modes | met in both modes |
| DRC, LVS | clean | 0 markers of 862 rules, LVS clean | 0 markers of 862 rules, LVS clean |
| antennas, router violations | none | none, 0 | none, 0 |
| static IR drop | 3% per rail | 0.177% at the SoC feed points | 0.177% |
| power, typical, workload | at most 68 mW (goal) | 65.64 mW | 65.72 mW |
| clock network power, typical, workload | at most 13 mW (goal) | 11.51 mW | 11.53 mW |
| slew, capacitance, fanout | Liberty limits | none over; worst SRAM load 6.906 fF | none over |
| clock latency and skew at slow, port skew, slew at typical | port skew 0.5 ns, slew 150 ps | 1.63 ns, 0.56 ns, 0.21 ns, 97 ps | 1.61 ns, 0.54 ns, 0.21 ns, 95 ps |
| latest register arrival of `clk` and its spread at slow (route check) | 2.2 ns and 0.6 ns (doc/plan.rst) | 1.799 ns and 0.517 ns | 1.773 ns and 0.495 ns |
| throughput | 284 Mb/s | 284.09 Mb/s (bench `workload`) | 284.09 Mb/s |
| adaptation latency | at most 20 cycles | 18 cycles (bench `latency`) | 18 cycles |
| line and branch coverage | 90% | 99.5%, 98.8% | 99.5%, 98.8% |
| mutants caught, all and control | 85%, 70% | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| outline | about 1.8:1, long edge south | core 2162.88 x 1205.82 um (1.794) | the base's (frozen) |
| size | about 32,000 cells | 41,670 synthesized, 52,314 placed | 41,549 synthesized, 52,528 placed |
| cell area after routing |  | 782,954 um2, 55.3% of the core | 785,784 um2, 55.4% |
| ECO cells moved, added | at most 2% moved; goal of 350 added |  | 18 moved (0.034%), 243 added |
| frozen pins, outline, placement, clock tree | unchanged |  | unchanged |
| equivalence to the RTL (equiv, rtl) | proved | pass, 2 of 18,723 rtl points by 20,000 random cycles | pass, 2 of 18,759 by random cycles |
| global-route overflow between SRAMs, markers at SRAM pins | none | 0 in 17 channels and 12 rings; 0 of 3,368 pin shapes | the same |
| scan shift, four-state reset check | pass | all 12 chains shift; no control output unknown | all 12 chains shift; no control output unknown |

Release 1.0 (run r17, commit ca0dd70) had setup +0.012 ns, 73.04 mW and
19.01 mW in the clock network, and a latest arrival of `clk` of 3.075 ns;
its figures are in [runs/r17_release.rst](runs/r17_release.rst).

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
hand-off views, then the project's own checks, the clock trace
(`make clock-trace`) and `signoff run signoff/rdc.toml --record`. That
sign-off run goes on in the background while the defect-hold revision is
made: the ECO on the base's final database (`make eco-hold`), its own checks
(`make eco-check`, `make eco-power-check`, `make eco-xprop`), its views,
route check and clock trace, and then
`signoff run signoff/rdc_eco.toml --record`. Both sign-off runs write their
figures to `runs/signoff.csv`, which the record check of later runs compares
with. The command lists every step that failed.
In run r27 the base took 48 minutes to GDS, with 8 threads for routing and
the last stage and 4 for the other stages, its views and own checks about
3 minutes. Its sign-off run, whose DRC took 25 minutes, ran beside the
ECO, which took 30.
The whole command took 1 hour 54 minutes, so it runs outside CI.

| own check | what it measures | command |
|---|---|---|
| `scripts/check_floorplan.tcl` | starting utilization, aspect ratio and long edge, pin edges and the south pin order | `make place` |
| `scripts/xprop_check.sh` | four-state Icarus simulation of the synthesized netlist: no control output unknown after reset | `make xprop`, and `make eco-xprop` for the revision |
| `scripts/scan_shift_check.sh` | a pattern shifted through every stitched chain | `make scan-check` |
| `scripts/check_route.tcl` | global-route overflow in the channels between SRAMs, router markers at SRAM pins, the latest register arrival of `clk` and its spread at slow against the targets of doc/plan.rst | `make route-check` |
| `scripts/power_sources.py --check` | the IR run's feed points against the routed TopMetal1 straps | `make power-check` |
| `scripts/check_liberty.py` | every port of each Liberty view but the clocks has its timing arcs, the test inputs setup and hold | `make views` |
| `scripts/pin_table.py` | every signal pin of the routed DEF on exactly one die edge, written as the pin order table | `make pin-table`, and `make pin-table-test` on its own cases |
| `scripts/check_eco.tcl` | the revision against the base: clock tree cells and places, the new flops on existing leaves within the fanout of 8, macros, supply shapes, every flop on a scan chain | `make eco-check`, and `make eco-check-faults` on the planted faults of `tests/cases/eco_faults.tcl` |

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

Done for release 1.1:

- The clock tree of release 1.0 is traced from the port to every sink, with
  the power by group (runs/r18_clock_trace.rst, `make clock-trace`). About
  half of it balanced delay: 103 delay buffers, 28 cells to the deepest
  sink, and a buffer every 100 um of each H-tree branch.
- doc/plan.rst derives the tree from the sink count at fanout 8, with its
  targets: latest register arrival of `clk` at most 2.2 ns at slow, spread
  at most 0.6 ns, SRAMs within 0.2 ns of their registers, and about 11 mW.
- The flow builds that tree (`flow/cts.tcl`), and release 1.1 meets every
  target of it (runs/r27_release.rst).
- Setup, which no run of the new tree had met, is met at the cause of its
  loss: cells padded in global placement, and repair on the global routes
  in rounds. The last stage's useful skew is no longer needed and was
  removed.
- The route check holds the arrivals of `clk` to the plan's targets and
  fails release 1.0, whose latest arrival is 3.075 ns. Its timer latency
  lines, which count the derates, are printed as measurements.
- The revision's frozen placement names each cell that the ECO removes or
  moves, in a list that `flow/eco_hold.tcl` writes beside the revision's
  database (eco/README.rst). A gate moved by 2.88 um failed it, and passed
  the former wildcards.
- The last stage sizes up the drivers of pins over the flow's slew target.
- doc/integration.rst gives the block's power by mode and corner
  (`scripts/power_modes.tcl`), since the Liberty views carry none.
- The README's picture is a few hundred KB (`make picture`).
- `make signoff` records both sign-off runs, which the record check needs
  after a change of layout, and runs the base's beside the ECO.

Open:

- The flow's own slew target of 0.8 ns (the kit allows 2.5 ns) is exceeded
  at 3 pins of release 1.1, 0.80 to 0.83 ns, driven by an `sg13g2_a22oi_1`
  (two) and an `sg13g2_nand3_1`, which the kit has in no larger size. A
  buffer on their loads would clear them and change the netlist, so it was
  not added.
- The route check extracts the slow corner at nominal RC, where the flow
  and sign-off take 1.12 times the capacitance, so its slow arrivals read
  about 0.03 to 0.08 ns early. The flow's own report at 1.12 times
  (1.316 to 1.878 ns, spread 0.562 ns) meets the targets as well.
- The full route takes on-grid pin access wherever a pin has it
  (`flow/route.tcl`), which removed the Metal2 jogs behind run r25's M2.b
  marker. The later stages reroute their few nets with the router's default
  access, so a jog can still appear in those nets, and no sign-off run has
  used the setting yet.
- The Liberty views carry no power data, and a capture cycle (`scan_en` low,
  `test_mode` high) is not timed at speed.
- The cell count is 1.30 times the planned 32,000, with the area on plan
  (runs/r01).
- The rtl check rests 2 of 18,723 compare points of the base
  (`u_ring_node.req_cmd[2]` and `[3]`) and 2 of 18,759 of the revision on
  20,000 random cycles rather than a proof. The check guesses those bits
  constant, which it can't prove for a flop without a reset, and the
  register has none by design (doc/closure.rst).
- Five mutants survive in both revisions (13, 15 and 21 of all modules, 98 or
  99 and 102 or 103 of the control logic). runs/r10 gives the reason why each
  is invisible at the ports in a zero-delay simulation.
- For a later RTL release: the registers draw 31.36 mW of the 65.64, most of
  it in their clock pins, and the path metrics and other registers that
  hold their value are clocked every cycle. Finer clock gating would cut
  that share (doc/closure.rst).
