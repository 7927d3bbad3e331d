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

**The design is not signed off.** It has been routed once (run r05), and the
sign-off run on that layout, without DRC and LVS, fails setup, hold,
electrical, crossings and rtl.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| core clock setup, slow corner, OCV | 7.04 ns, slack >= 0 | -1.927 ns routed, extracted (clock gate enables and the channel clear); -0.174 to -0.307 ns after placement | r05 sign-off; r06 |
| setup, typical and fast corners | slack >= 0 | +1.771 and +2.870 ns | r05 sign-off |
| ring clock | 40 ns | met, about 16 ns of slack | r05 sign-off |
| hold, func, slow / typical / fast | slack >= 0 | -0.030 / -0.054 / -0.069 ns at survivor bank addresses | r05 sign-off |
| hold, shift, slow | slack >= 0 | -1.193 ns on the ring crossing | r05 sign-off |
| setup, shift, slow | slack >= 0 | +1.099 ns | r05 sign-off |
| throughput | 284 Mb/s | 284.09 Mb/s (bench `workload` at 7.04 ns) | signoff bench and goals, ceeba4e |
| adaptation latency | at most 20 cycles | 18 cycles (bench `latency`) | signoff bench and goals, ceeba4e |
| starting utilization | 52% | 52.0% | r03, 116c7b9 |
| outline | about 1.8:1, long edge south | core 2165.76 x 1205.82 um (1.796), die 2184.96 x 1220.94 um | r03, 116c7b9 |
| size | about 32,000 cells | 42,293 cells, 604,833 um2 of standard cells | r03, 116c7b9 |
| line and branch coverage | 90% | passed | signoff coverage, ceeba4e |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | signoff mutants, ceeba4e |
| static IR drop | 3% per rail | 0.098%, fed over every TopMetal1 pin shape rather than the SoC's feed points | r05 sign-off |
| power, typical, workload | | 74.3 mW | r05 sign-off |
| clock skew, clk | | 0.84 ns, latency 2.66 ns (sign-off); insertion 2.06 to 3.13 ns at slow (scripts/check_route.tcl) | r05 |
| router violations, antennas | none | 0 and 0, with 151 diodes | r05 |
| global-route overflow between SRAMs | none | 0 in all 17 channels and 12 rings around the SRAMs (scripts/check_route.tcl) | r05 |
| pin access at SRAM pins | no violation | 0 router markers on 3,368 SRAM pin shapes (scripts/check_route.tcl) | r05 |
| DRC, LVS | clean | not run yet | |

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

- Setup misses by 1.93 ns after routing. The channel's control state drives
  the clear of thousands of flops and the unit clock-gate enables through weak
  buffers, and the flops on the free clock carry 2.7 ns of delay buffers that
  balance them against the gated branches (runs/r05).
- Hold misses in shift mode on the ring crossing, and by up to 0.07 ns at
  survivor bank addresses in func mode.
- The rtl check reports 34 branch-metric magnitude registers as different from
  the RTL; gatesim, which would tell a real difference from a naming one, has
  not been run. DRC, LVS, the GDS, the hand-off views and `make signoff` are
  not done, and RTL freeze is not declared.
- Two slews and three capacitances over their limits at SRAM pins, and the
  last ring-clock chain flop to `scan_out[11]` is an unlisted crossing.
- The ring node and register file are placed near the core centre, not against
  the west edge beside their pins, because the placer could not hold a third
  fence for the shared logic.
- The cell count is 1.32 times the planned 32,000, with the area on plan (see
  runs/r01).
- Synthesis is not reproducible name for name. Two runs of the same commit
  give the same cell statistics with other cell names and order, and the
  placed slack moves between runs (-0.174 to -0.307 ns in r06). Placement
  and repair at 4 threads also vary on one netlist.
- Five mutants survive, each argued in runs/r04 as invisible at the ports in
  a zero-delay simulation.
