Run r30: release 1.2
====================

Run r30 is one ``make signoff`` at commit 5415a30 in a fresh clone with an
empty build folder, run from end to end at that commit. It took 1 hour 35
minutes, from 05:25 to 07:01 (UTC), and ended so:

.. code-block:: text

   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN rdc_eco_metal (not signed off): 27 passed; open: antenna, slack, electrical; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rdc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff: every step passed

The base and the all-layer defect-hold revision are signed off, with the
lock compared. The revision in metal alone is open on the three checks that
``tb/pending`` lists.

Spare cells in the base
-----------------------

The base carries 46 grid groups and 7 unit groups of spare cells
(:doc:`../doc/plan`, Spare cells), placed as fixed cells before placement.
The unit groups stand at their units' centroids in a trial placement, which
is the placement script itself stopped after global placement. A global
placement without timing put the units up to 791 um away from where the
timing-driven one did (:doc:`r28_spares`). Sign-off took the spares as logic
with tied inputs and open outputs, with no setting of its own, and
``structure``, ``equiv``, ``rtl`` and ``crossings`` passed on the clock tree
database of the first trial before any full run.

The cost of the spares, against release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r27)
     - release 1.2 (r30)
   * - spare cells, of which flops
     - none
     - 1,202, 110
   * - placed cells
     - 52,314
     - 53,507
   * - cell area after routing
     - 782,954 um2
     - 799,508 um2
   * - starting utilization (floorplan check)
     - 51.90%
     - 52.56% (51.90% without spares)
   * - sinks of the ``clk`` tree, tree buffers
     - 5,350, 904
     - 5,464, 919
   * - clock network power, typical with the workload
     - 11.51 mW
     - 12.15 mW
   * - total power
     - 65.64 mW
     - 66.91 mW
   * - setup at slow, hold at fast
     - +0.140, +0.022 ns
     - +0.100, +0.033 ns
   * - detailed routing
     - 1,216 s
     - 600 s

The clock network draws 0.63 mW more than in release 1.1, about 6 uW for
each of the 110 spare flops with its share of the tree, against the 10 uW
that the plan expected.

Findings of the review of release 1.1
-------------------------------------

The Metal2 jogs came from pin access. With the router's default of three
access points per pin, the narrow pins of the kit gave off-grid points, such
as the centre of ``sg13g2_nand2_1``'s pin A at x = 1.435 um in the cell, and
each point became a Metal2 grid line for every net near the cell. In run
r27's routed database 605 nets had vertical Metal2 5 to 30 nm off the track,
most often by 5 nm at exactly such a pin centre, and run r25's marker net ran
at x = 275.035 um, the centre of a neighbour's pin, between vias at 275.040.
With one access point per pin a route of run r27's database had no jog, and
sign-off's metal deck found no Metal2 marker on it, where it found run r25's
marker. Pin access went from 4,006 points to 1,047. Every stage now asks for
one point, the patch step and ``flow/drc_patch.txt`` are gone, and detailed
routing took 600 s against 1,216 s.

The last stage buffers the nets of drivers that no larger size brings under
the flow's slew target, 6 of them in this run, and no pin is over
0.8 ns. The route check now extracts at 1.12 and 0.88 times the capacitance,
and reads 1.371 to 1.835 ns (spread 0.464 ns) at slow against the targets of 2.2 and 0.6 ns. The
clock-tree-stage power of run r27 came from a script outside the project and
was removed from :doc:`r27_release`.

The defect-hold revision
------------------------

The revision in metal alone (:doc:`r29_metal`) missed setup in all four
attempts, by 0.554 ns at best, so the delivered revision is the all-layer
ECO on the new base. Its register match leaves the spare flops out. In this
run:

.. list-table::
   :header-rows: 1

   * - figure
     - all-layer ECO (delivered)
     - metal alone
   * - setup at slow, hold at fast
     - +0.028, +0.033 ns
     - -0.586, +0.033 ns
   * - cells added, moved
     - 246, 15
     - 0, 0
   * - spare cells used
     - none
     - 12 flops and 93 gates
   * - longest added net
     - not reported
     - ``eco_hold_net_73``, 716 um between its pins
   * - frozen check
     - pass, with its except list
     - pass, with no except list
   * - antenna, fanout
     - pass
     - 7 nets over, one net at 16
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN

The metal-only revision took its spares from these groups
(``build/rdc_metal/reports/eco_patch.rpt``):

.. code-block:: text

   105 spare cells used, no cell added, removed, moved or resized
     group  kind       cells
     3      regs       6 inv_2, 3 nand2_1, 3 nor2_1, 6 mux2_1, 1 a21oi_1, 4 sdfrbpq_1
     4      tables_a   2 inv_2, 1 o21ai_1
     5      tables_b   1 o21ai_1, 1 inv_2
     6      lms_a      1 o21ai_1, 2 inv_2, 3 nor2_1, 1 mux2_1, 1 xor2_1, 1 nand2_1, 1 a21oi_1
     34     grid       2 inv_2, 3 nand2_1, 3 nor2_1, 1 o21ai_1, 1 mux2_1, 1 xor2_1, 1 a21oi_1, 2 sdfrbpq_1
     35     grid       1 o21ai_1, 3 nand2_1, 2 inv_2, 1 xor2_1, 2 nor2_1, 1 mux2_1, 1 sdfrbpq_1
     ...
     47     grid       2 inv_2, 3 nand2_1, 1 o21ai_1, 1 mux2_1, 2 sdfrbpq_1
     48     grid       2 inv_2, 1 o21ai_1, 1 mux2_1, 2 sdfrbpq_1

The input stage groups (1 and 2) went unused. The ECO puts each hold
counter by the table manager's readers that its output reaches, since that
path binds, and not by the input stage whose registers feed it, so channel
A's counter took grid flops 150 to 185 um from those readers and channel
B's the register file's group. The worst patch nets:

.. code-block:: text

   Patch nets: half perimeter of the pins (um), worst setup and hold slack (ns) of both modes
     eco_hold_net_0                                        182.9   -0.586    0.506
     eco_hold_net_1                                         26.3   -0.329    0.474
     eco_hold_net_2                                          5.8   -0.586    0.474

On run r28's databases the ECO check failed both revisions until it
stopped counting antenna diodes as clock loads, because the routed base has
two on one leaf of ``clk``. In this run it passed both, and
``make eco-metal-faults`` failed it on a Metal5 strap of VSS shortened by a
micron in a copy of the metal-only database:

.. code-block:: text

   FAIL power_grid       35406 supply shapes in the base (756 Metal1, 5310 Metal5, 29288 vias), 35406 in the revision,
                         1 of the base missing, 1 new, first missing VSS Metal5 1640560 979280 2047760 981280

Not checked
-----------

- The metal-only revision's setup, antenna and fanout misses are open
  (``tb/pending``, :doc:`r29_metal`).
- The slew target of 0.8 ns is read from the last stage's report, whose list
  of violators is empty.
- The power by mode and corner in :doc:`../doc/integration` was measured on
  this run's database by ``scripts/power_modes.tcl`` after the run, and the
  test ports' arcs read from its views by ``scripts/view_arcs.py``.
- A capture cycle of scan is not timed at speed.
- After the run, ``flow/metal_patch.tcl`` was cut to the 24 procedures that
  replace those of ``flow/patch.tcl``. A rerun of ``make eco-metal`` on run
  r28's base, which run r30 reproduced stage by stage, gave the same patch
  report. No full ``make signoff`` has run at that commit.
