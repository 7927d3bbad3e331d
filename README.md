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
and an ECO on the base's routed database. The base carries 1,210 spare cells
in 53 groups, and from release 1.3 the defect-hold revision is made on them
in Metal1 to Metal5 alone, with no cell added, moved or resized. The same
revision made by an ECO that adds cells is kept for a change that comes
before the base layers are fixed.

![Routed layout of the base revision, run r32](runs/r32_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), integration notes for the SoC
are in [doc/integration.rst](doc/integration.rst), and the closure note is
[doc/closure.rst](doc/closure.rst). The runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Status

**Release 1.3 is the signed-off release**: commit af2f61b, built by one
`make signoff` in a fresh clone with an empty build folder, run from end to
end at that commit (run r32, [runs/r32_release.rst](runs/r32_release.rst)).
All three sign-off runs gave SIGNOFF PASS with the lock compared: the base
(`rdc`), the defect-hold revision in metal alone (`rdc_eco_metal`, the
delivered one) and the same revision made by the all-layer ECO (`rdc_eco`),
and every own check passed. The defect-hold revision registers the whole
adapt inhibit in a flag (`freeze`) and is made on the base's spare cells with
no cell added, removed, moved or resized. Its setup slack is the base's,
+0.151 ns at slow, and the hand-off views, the clock trace and the
feed-point check come from its database. The base now has two spare flops
in every unit group, with the table manager's groups by the gates that read
`s1_defect`, and free clock sinks at both input stages, both save
sequencers and the register file, at a cost against release 1.2 of 8 spare
flops, 508 um2 of spare area and 0.05 mW of clock power.

Later commits change documents only, among them the documentation hunks of
`eco/defect_hold.patch`. They correct and complete the specification of the
ring, the channel disable and the table manager, so that it states what the
design of release 1.3 does, and that design stays as built.

**Release 1.2** is commit 5415a30 (run r30,
[runs/r30_release.rst](runs/r30_release.rst)), **release 1.1** is commit
747d0b5 (run r27, [runs/r27_release.rst](runs/r27_release.rst)), and
**release 1.0** is commit ca0dd70 (run r17,
[runs/r17_release.rst](runs/r17_release.rst)), each signed off under the
limits of its time. Release 1.0 misses the two power goals that the limits
have since gained, and release 1.2 delivered the all-layer revision, because
its metal-only one missed setup.

## Targets and results

The figures come from run r32: one `make signoff` at commit af2f61b in a
fresh clone with an empty build folder, with the sign-off runs that it makes
(`signoff run signoff/rdc.toml --record`, the same for
`signoff/rdc_eco_metal.toml` and `signoff/rdc_eco.toml`) and the project's
own checks ([runs/r32_release.rst](runs/r32_release.rst)).

| target | required | base | defect hold in metal alone (delivered) | defect hold, all-layer ECO |
|---|---|---|---|---|
| setup, func, slow / typical / fast | slack >= 0 at 7.04 ns | +0.151 / +2.474 / +3.059 ns | +0.151 / +1.946 / +2.738 ns | +0.124 / +1.826 / +2.712 ns |
| hold, func, slow / typical / fast | slack >= 0 | +0.088 / +0.047 / +0.033 ns | +0.093 / +0.051 / +0.032 ns | +0.087 / +0.047 / +0.033 ns |
| setup, shift, slow / typical / fast | slack >= 0 at 50 ns | +3.018 / +4.603 / +5.481 ns | +1.873 / +4.002 / +5.164 ns | +2.700 / +4.415 / +5.380 ns |
| hold, shift, slow / typical / fast | slack >= 0 | +0.088 / +0.047 / +0.033 ns | +0.093 / +0.051 / +0.032 ns | +0.087 / +0.047 / +0.033 ns |
| ring clock | 40 ns | met in both modes | met in both modes | met in both modes |
| DRC, LVS | clean | 0 markers of 862 rules, LVS clean | the same | the same |
| antennas, router violations | none | none, 0 | none, 0 (4 nets jumped to Metal5) | none, 0 |
| static IR drop | 3% per rail | 0.142% at the SoC feed points | 0.142% | 0.142% |
| power, typical, workload | at most 68 mW (goal) | 67.04 mW | 67.07 mW | 67.12 mW |
| clock network power, typical, workload | at most 13 mW (goal) | 12.20 mW | 12.21 mW | 12.22 mW |
| slew, capacitance, fanout | Liberty limits | none over, and none over the flow's 0.8 ns slew | none over, largest fanout 8 | none over |
| clock latency and skew at slow, port skew, slew at typical | port skew 0.5 ns, slew 150 ps | 1.60 ns, 0.51 ns, 0.18 ns, 87 ps | 1.60 ns, 0.50 ns, 0.18 ns, 87 ps | 1.60 ns, 0.50 ns, 0.18 ns, 87 ps |
| latest register arrival of `clk` and its spread at slow (route check, 1.12 times the capacitance) | 2.2 ns and 0.6 ns (doc/plan.rst) | 1.788 ns and 0.505 ns | 1.786 ns and 0.504 ns | 1.788 ns and 0.503 ns |
| throughput | 284 Mb/s | 284.09 Mb/s (bench `workload`) | 284.09 Mb/s | 284.09 Mb/s |
| adaptation latency | at most 20 cycles | 18 cycles (bench `latency`) | 18 cycles | 18 cycles |
| line and branch coverage | 90% | 99.5%, 98.8% | 99.5%, 98.8% | 99.5%, 98.8% |
| mutants caught, all and control | 85%, 70% | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| outline | about 1.8:1, long edge south | core 2162.88 x 1205.82 um (1.794) | the base's (frozen) | the base's (frozen) |
| size | about 42,000 cells (run r01) | 41,670 synthesized, 53,579 placed (1,210 of them spares) | 41,749 synthesized, 53,579 placed | 41,749 synthesized, 53,776 placed |
| starting utilization | 52% within one point | 52.58% with spares, 51.90% without | the base's | the base's |
| cell area after routing |  | 800,397 um2, 55.9% of the core | 800,397 um2 | 802,972 um2, 56.0% |
| ECO cells moved, added | at most 2% moved; goal of 350 added (0 for metal alone) |  | 0, 0 (146 spares used) | 6 moved (0.011%), 208 added |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged |  | unchanged, and the base layers, with no except entry | unchanged, with the except list of the ECO |
| equivalence to the RTL (equiv, rtl) | proved | pass, 2 of 18,723 rtl points by 20,000 random cycles | pass, 3 of 18,765 by random cycles | pass, 2 of 18,765 by random cycles |
| global-route overflow between SRAMs, markers at SRAM pins | none | 0 in 17 channels and 12 rings; 0 of 3,368 pin shapes | the same | the same |
| scan shift, four-state reset check | pass | all 12 chains shift; no control output unknown | all 12 chains shift | all 12 chains shift; no control output unknown |

Release 1.2 (run r30, commit 5415a30) had setup +0.100 ns, 66.91 mW and
12.15 mW in the clock network, with the all-layer revision delivered at
+0.028 ns. Release 1.1 (run r27, commit 747d0b5) had +0.140 ns, 65.64 mW and
11.51 mW, and release 1.0 (run r17, commit ca0dd70) +0.012 ns, 73.04 mW and
19.01 mW.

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
(`flow/spares.tcl`, with its trial placements), placement, scan
chains, clock tree, global and detailed routing, the extraction of the routed
database (`flow/eco.tcl`), the last repairs (`flow/fix.tcl`), the GDS and the
hand-off views, then the project's own checks, the clock trace
(`make clock-trace`) and `signoff run signoff/rdc.toml --record`. That
sign-off run goes on in the background while the defect-hold revision is
made in both methods on the base's final database: the all-layer ECO
(`make eco-hold`) with its own checks (`make eco-check`,
`make eco-power-check`, `make eco-xprop`), and the revision in metal alone
(`make eco-metal` into `build/rdc_metal`) with its ECO check, supply fault
and feed-point check. It then runs the route check of both revisions, builds
the views and the clock trace of the delivered one (the metal-only build),
and runs `signoff run signoff/rdc_eco_metal.toml --record` and
`signoff run signoff/rdc_eco.toml --record`. The sign-off runs write their
figures to `runs/signoff.csv`, which the record check of later runs compares
with. The command lists every step that failed, from a file that each failed
step leaves in `build/signoff/status`. No tool runs on a recipe line that
calls `$(MAKE)`, so `make -n signoff` prints the steps and runs none.
In run r32 the base took 48 minutes to GDS, 15 of them in the route stage,
with 8 threads for routing and the last stage and 4 for the other stages.
Its sign-off run ran beside the all-layer ECO (21 minutes) and the
metal-only one (11 minutes), and the sign-off runs of the two revisions then
ran side by side. The whole command took 2 hours 1 minute, so it runs outside
CI.

| own check | what it measures | command |
|---|---|---|
| `scripts/check_floorplan.tcl` | starting utilization with and without spares, aspect ratio and long edge, pin edges and the south pin order, and the spare plan: groups by region and place, two flops in every unit group, the table manager groups within 60 um of the gates that read `s1_defect`, the loads of every tie, each spare flop's clock leaf, reset and chain | `make place`, and `make floorplan-check-faults` on the planted faults of `tests/cases/spare_faults.tcl` |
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
`rdc.gds` and the pin order `rdc_pins.rst`. `make views BUILD=build/rdc_metal`
does the same for the delivered defect-hold revision, as `make signoff` does. How you integrate the block is
described in [doc/integration.rst](doc/integration.rst).

The project needs the installed `signoff` command, which is its sign-off, and
the tools it drives: Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD-flow-scripts platform files in `$FLOW_HOME`. The reference model
needs only Python 3.11. `python3 model/gen_cases.py` regenerates
`tests/cases/`, and `python3 scripts/power_sources.py` rewrites the feed
points in `signoff/rdc.toml` from `build/rdc/final.def`.

## Open items

Done for release 1.3:

- The defect-hold revision is signed off in metal alone and is the
  delivered one. The patch registers the whole inhibit in a flag per
  channel (`freeze`), which the table manager reads in place of
  `s1_defect`, so no gate is added on the `writeback_allowed` path. The
  flag stands at the input stage, because its data reads `in_valid` from the
  pins, and a spare `buf_4` beside it drives its wire to the table manager.
  Eight attempts are recorded in runs/r31_metal.rst, four on release 1.2's
  base (the last at +0.094 ns) and four on the new one.
- Antennas: a rerouted net over the ratio is routed again on guides that
  jump to Metal5 at each load. `repair_antennas -jumper_only` inserts
  jumpers only while no net of the block has a detailed route, so the ECO
  writes the guides. Four nets were jumped, and none is over the ratio.
- Fanout: the patch joins a base net only within the limit of 8 and splits a
  full one over two spare buffers (`cell_282`, the `CTRL` write decode).
- Every unit group holds two spare flops, the table manager's groups lie 15
  to 45 um from the gates that read `s1_defect`, and the clock tree keeps
  free sinks at both input stages, both save sequencers and the register
  file, and reports them. The floorplan check fails on a unit group without
  flops (`make floorplan-check-faults`).
- Both ECO methods share `flow/eco_open.tcl` and one set of procedures in
  `flow/patch.tcl`, with the metal-only ones in `flow/metal_patch.tcl` and
  none defined twice. The duplicates tool lists no pair among those five
  files.
- `make -n signoff` runs no tool.
- The last stage repairs hold below 0.02 ns, which took the base from
  +0.004 to +0.033 ns at fast.
- The planned size is about 42,000 cells, as the trial synthesis gave it
  (doc/plan.rst, Floorplan).

Open:

- The Liberty views carry no power data, and a capture cycle (`scan_en` low,
  `test_mode` high) is not timed at speed.
- The rtl check rests compare points on 20,000 random cycles rather than a
  proof: `u_ring_node.req_cmd[2]` and `[3]` in every build, and
  `u_chan_b.acs_dec[3]` in the metal-only revision. The check guesses the
  `req_cmd` bits constant, which it can't prove for a flop without a reset,
  and the register has none by design (doc/closure.rst).
- Five mutants survive in every revision (13, 15 and 21 of all modules, 98 or
  99 and 102 or 103 of the control logic). runs/r10 gives the reason why each
  is invisible at the ports in a zero-delay simulation.
- The duplicates tool still pairs the ECO scripts with scripts of the base
  flow (`flow/fix.tcl`, `flow/finish.tcl`, `flow/routed.tcl`,
  `flow/cts.tcl`, `scripts/check_eco.tcl`). Sharing them would change the
  base's stage inputs, and was left for a later release.
- The input stage groups' mix was derived from the release 1.2 patch. The
  release 1.3 patch takes 12 of the 14 `nand2` there, and the rest of its
  gates comes from grid groups.
- For a later RTL release: the registers draw most of the power in their
  clock pins, and the path metrics and other registers that hold their
  value are clocked every cycle. Finer clock gating would cut that share
  (doc/closure.rst).
