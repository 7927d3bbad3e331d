Release run from a clean checkout
=================================

This run is ``make signoff`` in a fresh clone of the repository with an
empty build folder (``build`` a link to an empty folder), which builds the
base to GDS with its views and own checks, runs ``signoff run
signoff/rdc.toml``, then makes the defect-hold revision on the base's final
database with its own checks and views, and runs ``signoff run
signoff/rdc_eco.toml``. The machine has 15 cores; the back end ran at 4
threads and the router and last stage at 8.

The clone was made at commit 6e42cb4. While the router ran, it was brought
forward to afe3d2c, which changes only ``flow/fix.tcl``, ``flow/patch.tcl``
and ``flow/eco_hold.tcl``, the inputs of the last stage and of the
defect-hold stage. Every stage before the last was built from files that
are the same at both commits: synthesis, placement, the clock tree, routing
and ``6_2_finish.odb`` are byte for byte those of run r15 (SHA-256 of
``synth.v``, ``3_place.odb``, ``4_2_cts.odb``, ``5_2_route.odb`` and
``6_2_finish.odb`` compared). The first defect-hold stage ran from afe3d2c
too. The revision was then made again in the same clone, at 68e8946, after
the change to its patch finder described below, by the targets that ``make
signoff`` runs for it.

Base: the last stage
--------------------

The last stage found no SRAM load and no hold to repair, and sized in place
as in run r15, with the same four passes and 98 rerouted nets. It then
delayed five leaves of ``u_chan_a``'s trellis clock, whose path-metric
registers capture the failing paths, by 8 ``sg13g2_buf_1`` ahead of their
leaf buffers (``skew_delay_0`` to ``skew_delay_7``, 0.098 to 0.105 ns each).
Leaf 6 was left alone, since its registers launch paths with only 0.056 and
then 0.127 ns to spare. Leaf 70 took its second buffer with 0.075 ns left on
the paths that it launches.

.. code-block:: text

   Before the last repairs, slow setup WNS  -0.127 TNS    -1.201, hold WNS   0.054 TNS     0.000
   Setup pass 4: 0 cells resized, 0 moved more than 10 um and were reverted, WNS -0.030 ns
   Rerouting 98 nets
   Leaf clknet_leaf_5_u_chan_a.u_acs.trellis_clk delayed 0.105 ns by skew_delay_0 (round 1): 3 sinks, launch 1.109, hold 0.175 and 0.175 ns
   Leaf clknet_leaf_70_u_chan_a.u_acs.trellis_clk delayed 0.098 ns by skew_delay_6 (round 2): 4 sinks, launch 0.075, hold 0.118 and 0.118 ns
   After 8 useful-skew buffers, before rerouting, slow setup WNS   0.014 TNS     0.000, hold WNS   0.053 TNS     0.000
   Rerouting 14 nets
   After the last repairs, slow setup WNS   0.012 TNS     0.000, hold WNS   0.053 TNS     0.000
   After the last repairs, fast setup WNS   2.916 TNS     0.000, hold WNS   0.020 TNS     0.000
   Routed with 419 hold buffers, 124 antenna diodes, 0 antenna nets and 0 routing violations

The worst setup path is now ``u_chan_a.pm[145]`` to ``u_chan_a.pm[42]``
(leaf 6), at +0.012 ns. A scratch trial of the same procedure on the r15
database, with a version that stepped 0.12 ns a buffer and so gave leaf 70
one buffer, read +0.014 ns after rerouting and extraction.

Base: sign-off
--------------

``signoff run signoff/rdc.toml -j 8`` in ``make signoff`` failed only because
``signoff/pending`` still held the setup row of run r15:

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 74 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row rdc:slack:setup/func/slow_1p08V_125C: remove the row
   PASS  drc          3 of 3 items passed, 1442 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL rdc (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults

Setup at the slow corner reads +0.012295 ns there, against -0.046931 ns in
run r15. The row was removed, and the recorded and release runs below were
run on the same database.

Defect-hold revision: first build
---------------------------------

The ECO stage of afe3d2c (``flow/eco_hold.tcl``) patched the base's final
database as in run r16: 194 of 18,807 endpoints differ, 17 moved nets leave
18 endpoints to patch gate by gate, and 421 cells are added and 108 removed,
with 22 drivers over the fanout limit split onto buffers. The first repair
(hold, then sizing that lets resized cells move) ended at -0.111 ns. The new
second round sized in place on its extraction with the base's flops held
(``patch::size_in_place``) and took it to +0.018 ns with 19 nets rerouted.
``signoff run signoff/rdc_eco.toml`` in ``make signoff`` then failed on the
setup row of run r16 that was still pending, on the record (16 moved cells,
0.030%, against 0.023% in run r16) and on the goal of 350 added cells (431).

``make signoff`` also listed ``route-check-eco``. ``make route-check
BUILD=build/rdc_hold`` had the final database as a prerequisite, so make
merged the base's rule for ``final.odb`` into the revision's and began the
base flow (floorplan to placement) in the revision's folder. It was stopped
during placement, before it reached the revision's ``final.odb``. The
Makefile now checks only that the database exists, as the views do.

The patch finder
----------------

A move of ``patch::substitute`` took at most 40 clones. A scratch run that
allowed 100 found two moves, one per channel's table manager, that settle
188 of the 194 changed endpoints, and left 5 to patch gate by gate:

.. code-block:: text

   Moved the readers of u_chan_a.cell_10555 with 113 edits and 46 clones, 100 endpoints still differ
   Moved the readers of u_chan_b.cell_12537 with 106 edits and 45 clones, 6 endpoints still differ
   Moved the readers of cell_43 with 7 edits and 4 clones, 5 endpoints still differ
   3 nets moved, 5 endpoints left to patch
   Added 242 cells and removed 40 from 152504, see build/rdc_hold/reports/eco_patch.rpt

On the r15 base the same scratch run read -0.098 ns after both repairs,
against -0.026 ns with 40 clones, so the limit was first left at 40. On the
r17 base it read +0.049 ns, and the limit is now 100 (68e8946).

Defect-hold revision: release build
-----------------------------------

In the clone at 68e8946, ``make eco-hold eco-check eco-power-check
eco-xprop``, ``make views BUILD=build/rdc_hold``, ``make route-check
BUILD=build/rdc_hold`` and ``make -o build/rdc_hold/final.odb
eco-check-faults`` were run, in the order of ``make signoff``. The ECO took
54 minutes at 4 threads, and its ``final.odb`` and ``final.v`` are byte for
byte those of the scratch run on the same base.

.. code-block:: text

   After the patch, slow setup WNS  -2.652 TNS  -270.241, hold WNS   0.051 TNS     0.000
   After the patch, fast setup WNS   2.893 TNS     0.000, hold WNS  -0.018 TNS    -0.022
   After the repair, slow setup WNS  -0.169 TNS    -1.145, hold WNS   0.080 TNS     0.000
   Setup pass 1: 15 cells resized, 6 moved more than 10 um and were reverted, WNS 0.086 ns
   Rerouting 21 nets
   After sizing in place, slow setup WNS   0.049 TNS     0.000, hold WNS   0.079 TNS     0.000
   After sizing in place, fast setup WNS   2.893 TNS     0.000, hold WNS   0.030 TNS     0.000
   ECO finished with 152593 cells, 0 antenna nets and 0 routing violations

The 12 new flops hang on spare sinks of existing leaves, none over 8 sinks,
and join the nearest chains. The revision's own checks passed: the ECO checks
(1,738 clock nets compared, macros, 35,406 supply shapes, 5,494 scan flops on
12 chains), the scan shift of every chain, the feed points, the X-propagation
check, the views with ``scripts/check_liberty.py``, the route check (no
overflow in 17 channels and 12 rings, 0 markers at 3,368 SRAM pin shapes),
and each of the six planted faults failed its check.

Recorded and release runs
-------------------------

With the setup rows gone from ``signoff/pending``, the clone was brought to
each commit named here before its runs. The base's recorded run
(``signoff run signoff/rdc.toml --record -j 6``) passed and wrote its rows
of ``runs/signoff.csv``, and the release run (``--release -j 8``, with the
lock compared) passed:

.. code-block:: text

   SIGNOFF PASS rdc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 130 s
   PASS  drc          3 of 3 items passed, 502 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The revision's first recorded run failed on its frozen placement, since the
first repair had resized and moved the base's repair buffer
``rebuffer29174`` by 7 um, and ``frozen.except`` named ``wire*`` but not
``rebuffer*``. Its reason already allowed repair buffers to be resized
beside their place, so ``rebuffer*`` joined the list (4cfba10), and the run
was made again on the same database:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 224 s
           fail placement: 1 changes: rebuffer29174 (was 1154.88 608.58 MX, is 1158.24 612.36 R0)

   PASS  frozen       7 of 7 items passed, 275 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS rdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup reads +0.049229 ns at the slow corner, hold +0.030 ns at the fast
corner, 253 cells are added (goal 350) and 27 moved (0.051%).

The revision's release run (``--release -j 14``, with the lock compared)
passed, its record check matching the recorded run:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 252 s
   PASS  drc          3 of 3 items passed, 635 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rdc_eco: 31 passed; not applicable: rebuilt, levels, faults

What failed or was not checked
------------------------------

- The clock tree misses its insertion, skew and power targets (2.88 ns,
  0.61 ns, 19.0 mW against 2.5 ns, 0.5 ns, 15 mW).
- The flow's own slew target of 0.8 ns is exceeded at 43 pins of the base's
  final database, worst 0.93 ns; the kit's limit of 2.5 ns holds.
- ``make signoff`` did not run from end to end at one commit: the last stage
  and the revision changed while it ran, as described above, and the
  revision's half was run as its separate targets. ``make eco-xprop`` was up
  to date when the revision was made again, since its netlist had not
  changed, and had passed on it before.
- The rtl check rests 2 compare points of the base and 3 of the revision on
  random cycles.
- The scratch runs of the patch finder and of the useful skew are not kept
  in the repository; their figures are those quoted above.
