Release 1.1: the fanout-8 tree closed, runs r23 to r27
======================================================

Release 1.1 puts the flow's clock tree of fanout 8 (:doc:`r22_clock_tree`,
and :doc:`../doc/plan`, Clock tree) into a signed-off database. Run r22 had
met both power goals with it but missed setup by 0.603 ns. These runs find
where the setup went, fix it at its cause, and close both revisions. Each
was ``make signoff`` in a fresh clone with an empty build folder (``build``
a link to an empty folder), on 15 cores, with 4 threads for most stages and
8 for routing, the last stage and each sign-off run. Run r27, at commit
747d0b5, ran from end to end at that one commit and is the release run.

Where the setup went
--------------------

Run r22's global-route repair (``flow/route.tcl``) had reached +0.142 ns
before the legalization that follows it, and -0.336 ns after. A scratch
session from run r22's clock tree database listed the cells that this
legalization moved: 1,382 cells, 214 of them by more than 5 um and up to
47 um, and every cell of the 50 worst paths by more than 2 um. The trellis
logic of ``u_chan_a`` lay at 70 to 82% density in 50 um windows after
placement, against the placer's target of 60%, so each cell that repair
sized up pushed its neighbours, and the neighbours were the cells of the
paths being repaired.

.. code-block:: text

   Round 1 repaired, unlegalized, slow setup WNS   0.142 TNS     0.000
   Round 1 legalized, slow setup WNS  -0.336 TNS    -2.499
   Round 1: 1382 cells moved, 214 by more than 5 um, 50 cells of the 50 worst paths by more than 2 um

Two fixes followed, each judged at global route before any detailed route:

- Repair in rounds. Each round repairs what the last legalization moved,
  and moves fewer cells. In the same scratch session rounds 2 and 3 ended
  at -0.120 and -0.022 ns (406 and 291 cells moved). A margin of 0.35 ns in
  place of 0.15 moved more cells and ended at -0.195 ns after three rounds,
  so the margin stays. ``flow/route.tcl`` repairs in up to five rounds and
  stops at the first that ends with setup met (commit 2488e56).
- Padding in global placement. Each cell is padded by one site on either
  side in global placement only, so that detailed placement leaves gaps
  beside the cells (commit 1830072). The same windows then held 60 to 82%,
  placement ended at -0.104 ns against -0.576, the clock tree stage at
  -0.025 against -0.108, and the first round of global-route repair at
  +0.014 ns, with 48 cells moved by more than 5 um and nothing lost in
  legalization.

Runs
----

- r23 (commit 2488e56, repair in rounds alone) read -0.336, -0.120, -0.022,
  -0.085 and -0.042 ns after its five rounds: the rounds came near zero but
  did not reach it. It was stopped in detailed routing once the padding was tried.
- r24 (commit 1830072, with the padding) was stopped in placement:
  ``tb/pending`` still held rows for the two power goals, and sign-off fails
  a row under which nothing fails, so that run could not have passed.
  Commit 41b4d6a removes those rows and keeps a useful-skew delay within
  the plan's 0.6 ns spread of ``clk``.
- r25 (commit 41b4d6a) met setup without useful skew, +0.140 ns at the last
  stage. The sign-off runs of both revisions failed on one DRC marker alone,
  the same in both (below). The revision had +0.112 ns of setup, 243 cells
  added and 18 moved (0.034%).
- r26 (commit a15d36c, the useful-skew step removed, since it was no longer
  used) was stopped in routing: its database would be run r25's, marker
  included.
- r27 (commit 747d0b5, with the patch below) is the release run.

The DRC marker of run r25
-------------------------

Run r25's sign-off read one marker, which the router had not reported:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1595 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (275.04, 348.43) in rdc

A wire of ``u_chan_a.cell_7641`` ran 5 nm off the track of its own vias
(x = 275.035 against 275.04 um), so its merged Metal2 stepped between 0.2
and 0.21 um wide, and the steps face each other 0.205 um apart. The jog is
already in the detailed router's database (``5_2_route.odb``). Rerouting
that net alone, in a scratch session on the final database, gave the same
jog at another height. The last stage now adds a Metal2 patch from
``flow/drc_patch.txt`` that fills the strip to one width of 0.21 um
(274.935 to 275.145 um), 0.27 um from the nearest Metal2 of other nets,
which the merged shape of a GDS streamed from the patched database showed.
A row whose net is gone, or whose box lies outside its pins' box, stops the
stage (both seen on bad rows). The same jog pattern, a wire a few nm off
its via's track, is common: a scratch count of nets whose vertical Metal2
wires and vias lie 1 to 60 nm apart in x found 737 in run r25 and 841 in
release 1.0, and only this one broke a rule.

Base: run r27
-------------

The base came out of the last stage as in run r25, with the Metal2 patch
added (``1 metal patches at DRC markers``) and setup +0.140 ns at slow. Its
own checks passed: the floorplan check, the four-state check, the scan shift
of all 12 chains, the route check, the feed points and the Liberty views.

.. code-block:: text

   PASS arrival_clk_slow       5330 registers, arrival 1.283 to 1.799 ns, spread 0.517 ns, targets 2.2 ns latest and 0.6 ns spread
   PASS tree_clk               propagated, 904 tree buffers, 5350 sinks, the deepest 8 cells below the port

Its sign-off run (``signoff run signoff/rdc.toml --record``, run by
``make signoff``) passed, with the lock compared:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 91 s
   PASS  drc          3 of 3 items passed, 1500 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at slow is +0.140 ns, hold at fast +0.022 ns, the clock network draws
11.51 mW and the block 65.64 mW at the typical corner with the workload,
the port skew of ``clk`` is 0.21 ns at slow and its slew 97 ps at typical,
and the static drop is 0.177%. The power by group, as in
:doc:`r18_clock_trace`, from the run's ``power/instances.tsv``:

.. code-block:: text

   registers                        5482   31.36
   other logic                     40738   17.69
   clock, sg13g2_buf_4               509    5.21
   SRAMs                              12    4.90
   clock, sg13g2_buf_8               348    3.20
   clock, sg13g2_buf_16               71    2.83
   clock, sg13g2_slgcp_1              90    0.27
   hold delay cells                  499    0.17
   clock total 11.51  total 65.64

The clock groups include the 24 buffers of ``ring_clk``.

Defect-hold revision: run r27
-----------------------------

The ECO stage (``flow/eco_hold.tcl``, by ``make eco-hold``) patched the
base's final database, repaired hold and setup, and sized in place. It took
30 minutes at 4 threads:

.. code-block:: text

   After the repair, slow setup WNS  -0.052 TNS    -0.053, hold WNS   0.134 TNS     0.000
   Setup pass 1: 9 cells resized, 1 moved more than 10 um and were reverted, WNS 0.101 ns
   After sizing in place, slow setup WNS   0.112 TNS     0.000, hold WNS   0.134 TNS     0.000
   ECO finished with 156903 cells, 0 antenna nets and 0 routing violations
   Listed 36 removed gates, 18 moved gates and 12 new flops in build/rdc_hold/frozen_except.toml

The 12 new flops hang on spare sinks of existing leaves, none over 8 sinks,
and all flops are on the 12 chains. The revision's own checks passed: the
ECO checks (1,020 clock nets compared, 12 macros, 35,406 supply shapes,
5,494 scan flops on 12 chains), the scan shift of every chain, the
four-state check, the views, and the route check (arrival 1.278 to
1.773 ns at slow, spread 0.495 ns; no overflow in 17 channels and 12 rings;
0 markers at 3,368 SRAM pin shapes). The Metal2 patch of the base is in the
revision, since the ECO did not reroute that net. Its sign-off run
(``signoff run signoff/rdc_eco.toml -D eco=build/rdc_hold -D base=build/rdc
--record``) passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 203 s
   PASS  drc          3 of 3 items passed, 1611 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS rdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff: every step passed

Setup at slow is +0.112 ns, hold at fast +0.026 ns, 243 cells are added
(goal 350) and 18 moved (0.034%, limit 2%), the clock network draws
11.53 mW and the block 65.72 mW. The frozen check found no change in ports,
pins, pin order, outline, placement or clock tree beyond the 54 placement
and 12 clock tree changes that the ECO's list names, and no listed name
without its change. ``make signoff`` took 1 hour 54 minutes, from 23:21 to
01:15 (UTC).

Before and after
----------------

At the clock tree stage the figures are those of the stage's reports. After
routing they are those of the final database and its sign-off run. Power is
given for the final databases only, as sign-off measures it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r17)
     - flow's tree, r22
     - release 1.1 (r27)
   * - tree buffers of ``clk``, ``buf_4`` / ``buf_8`` / ``buf_16``
     - 556 / 603 / 440
     - 523 / 321 / 58
     - 490 / 344 / 70
   * - depth from the port, clock tree stage
     - 14 to 28 cells
     - 8 cells for every sink
     - 8 cells for every sink
   * - arrival at slow, clock tree stage
     - 2.641 to 3.163 ns (0.522)
     - 1.481 to 1.989 ns (0.508)
     - 1.466 to 2.069 ns (0.603)
   * - arrival at fast, clock tree stage
     - 1.119 to 1.348 ns (0.229)
     - 0.670 to 0.959 ns (0.289)
     - 0.663 to 1.016 ns (0.353)
   * - arrival at slow / fast, final
     - 2.542 to 3.154 / 1.060 to 1.328 ns
     - 1.330 to 2.002 / 0.565 to 0.841 ns
     - 1.316 to 1.878 / 0.559 to 0.835 ns
   * - SRAM clock against its registers, final, worst at slow
     - 0.196 ns
     - 0.060 ns
     - 0.117 ns
   * - hold buffers, clock tree stage / final
     - 393 / 419
     - 450 / 459
     - 476 / 499
   * - clock network power, final
     - 19.01 mW
     - 10.97 mW
     - 11.51 mW
   * - total power, final
     - 73.04 mW
     - 64.73 mW
     - 65.64 mW
   * - setup at slow: clock tree, global route, routed, final
     - -0.183, -0.161, -0.127, +0.012 ns
     - -0.108, -0.336, -0.429, -0.603 ns
     - -0.025, +0.014, -0.033, +0.140 ns
   * - useful-skew buffers of the last stage
     - 8
     - 4
     - none (step removed)

The final arrivals are those of the flow's report after the last stage
(``reports/route_clocks.rpt``), with the slow corner's parasitics at 1.12
times nominal. The route check extracts both corners at nominal and reads
1.283 to 1.799 ns at slow (spread 0.517 ns) against the targets of 2.2 and
0.6 ns. The tree buffers by size are those of ``make clock-trace``;
of the 904, 186 form the trunk above the clock gates and leaves, 706 are
leaves, and 12 drive SRAM clock pins.

Setup margin
------------

The last stage no longer adds useful skew. Release 1.0 closed its last
0.14 ns with 8 delay buffers on five leaves of the trellis clock. With the
shorter tree, the padding and the repair rounds, the routed database of run
r27 (as of run r25) read -0.033 ns of setup and -0.022 ns of hold before the
last stage, which added 6 hold buffers, sized 9 of the 12 drivers over the
slew target and 3 cells on failing paths in place, and ended at +0.140 ns
with no delay buffer.
No margin was given up for power: setup at slow has +0.140 ns against
+0.012 ns in release 1.0.

.. code-block:: text

   Before the last repairs, slow setup WNS  -0.033 TNS    -0.055, hold WNS   0.070 TNS     0.000
   Before the last repairs, fast setup WNS   2.960 TNS     0.000, hold WNS  -0.022 TNS    -0.022
   Slew pass 1: 9 drivers of 12 slow pins' nets resized, 0 reverted, 3 drivers left
   Setup pass 2: 1 cells resized, 0 moved more than 10 um and were reverted, WNS 0.118 ns
   After the last repairs, slow setup WNS   0.140 TNS     0.000, hold WNS   0.136 TNS     0.000
   After the last repairs, fast setup WNS   2.960 TNS     0.000, hold WNS   0.031 TNS     0.000

Not done
--------

- The revision's equivalence to the patched RTL rests 2 of 18,759 compare
  points on 20,000 random cycles, as the base's does (doc/closure.rst).
- Runs r23, r24 and r26 were stopped; their reasons are above.
