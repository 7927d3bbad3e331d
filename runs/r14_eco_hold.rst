Defect-hold ECO, trial on the r09 base
======================================

This run is a trial of the ECO stage (``make eco-hold``, commit 336b76a, with
the sign-off configuration of b285df6) on the routed database of run r09. It
is not the revision's sign-off: the r09 database comes from the frozen RTL at
c3cb358 and an older flow, while the patch ``eco/defect_hold.patch`` is
written against the current RTL. For the trial the patch was applied with
``patch -p1`` to the RTL of r09 (one hunk of ``rdc_channel.sv`` with fuzz), and
that copy was synthesized by the current ``flow/synth.tcl``. The r09
``final.odb`` was copied into a build folder of its own and given as
``ECO_BASE``.

How the patch is found
----------------------

The stage links the revised netlist beside the base and simulates both on the
same register, port and SRAM output values. Every endpoint they share (flop
inputs, SRAM and clock gate inputs, output ports) is then proved with ABC's
SAT sweeping. 194 of 18,729 endpoints changed, and 12 flops are new. The
current synthesis keeps ``u_ring_node`` as a module until mapping, so 50
registers of the ring node carry a ``u_ring_node.`` prefix that r09 lacks; they
are matched by that suffix.

A first version copied the revised fan-in cone of each changed endpoint down
to nets that were proved equal in the base. That took about 300 gates,
because the revised logic between ``writeback_allowed`` and the table
manager's registers has no equal in the base. The stage now first moves
readers of base nets to revised nets: a base net qualifies when it equals a
revised net once the new registers are 0. Gates after the move that feed only
changed endpoints are rewired, those that also feed unchanged ones are
cloned, and a move is kept only when the proof finds fewer changed endpoints.
19 moves (258 edits, 106 clones) left 3 endpoints, the hold field's read-back
bits of ``rsp_data``, which are built from copied gates.

.. code-block:: text

   12 new registers, 50 matched by a hierarchy suffix
   194 of 18729 endpoints changed
   Tried 135 moves on 527 candidate nets
   19 nets moved, 3 endpoints left to patch
   Patch plan, round 2: 174 gates to copy, 685 reuses, 0 not proved
   Simulated the patched base: every endpoint agrees with the revised netlist
   Added 309 cells and removed 28 from 153288

The 309 cells are 12 scan flops and 297 gates: 174 copied from the revised
netlist, 106 clones of base gates, and 17 inverters and tie cells. This is
well above the 79 cells that the patch's trial mapping gives, and finding
better places for the moves is the next work on the stage.

Placement, clock and scan
-------------------------

The new cells are placed at the mean of the cells that they connect to and
legalized with every other cell locked. Each new flop hangs on the nearest
leaf of its clock with a spare sink, and is stitched into its chain after the
nearest scan flop of the same clock.

.. code-block:: text

   u_chan_a.u_input.hold_count\[0\]$_DFFE_PN0P_ on clknet_leaf_90_u_chan_a.gclk_regs (8 sinks), after u_chan_a.u_tables.load_set\[3\]$_DFF_PN0_ (5.7 um)
   cfg_hold\[0\]$_DFFE_PN0P_ on clknet_4_12__leaf_u_regs.gclk (8 sinks), after rsp_data\[9\]$_DFFE_PP_ (10.4 um)

The counters were placed beside the table manager, which reads them, rather
than beside the input stage. Three leaves reached the fanout limit of 8.

Timing
------

The patch puts the hold counters and the moved readers on the save-word path
into ``wdata_q``. After the first reroute the slow corner missed by 1.884 ns,
through twelve patch gates between ``s1_defect`` and the table manager's
select logic. Hold buffers and sizing on the extracted parasitics (53 cells
resized) brought it to -0.199 ns. The base misses by -0.244 ns on one endpoint
of the same path group, which stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - r09 base
     - after the patch
     - after the repair
   * - setup WNS, func, slow (ns)
     - -0.244
     - -1.884
     - -0.199
   * - setup TNS, func, slow (ns)
     - -0.244
     - -92.370
     - -1.178
   * - failing setup endpoints
     - 1
     - 109
     - 12
   * - hold WNS, fast (ns)
     - +0.034
     - +0.035
     - +0.035

Results
-------

``signoff run signoff/rdc_eco.toml -D base=build/base --only
equiv,placement,routing,frozen,goals,slack -j 4 --out build/signoff/eco_trial``
gave these results.

.. list-table::
   :header-rows: 1

   * - check or figure
     - result
   * - equiv
     - pass, 6 of 6 items
   * - placement
     - pass
   * - routing
     - pass, 0 router violations
   * - frozen
     - pass, 7 of 7 items
   * - slack
     - fail, setup -0.199 ns at the slow corner, 12 of 11,423 endpoints
   * - cells_added
     - 309 (goal at most 350)
   * - cells_removed, cells_resized, cells_moved
     - 28, 32, 25
   * - cells_moved_pct
     - 0.048 (goal at most 2)
   * - nets_rerouted
     - 1,235
   * - cell area (um2)
     - 792,440 (r09: 789,124)
   * - placed cells
     - 52,364

``make eco-check`` passed all five checks of ``scripts/check_eco.tcl``: 1,872
clock nets unchanged, 12 new flops on existing leaves within the fanout of 8,
12 macros and 35,406 supply shapes unchanged, and all 5,468 scan flops on the
12 chains. The scan shift passed on every chain. ``make eco-check-faults``
planted the six faults of ``tests/cases/eco_faults.tcl``, and each failed its
check. The scan shift failed chain 7 on the database with a new flop taken off
its chain.

The stage took 42 minutes on 4 threads (``eco_hold`` 2,513 s). The patch takes
5 minutes of that, and the incremental routes and extractions take the rest.
Synthesis took 40 s and the GDS 9 s.

What failed or was not run
--------------------------

- Setup misses by 0.199 ns on 12 endpoints. A pending row is needed unless the
  patch gets shallower.
- The goals check reported errors for the bench figures, because the run was
  limited to the physical checks.
- DRC, LVS, antenna, the grid, IR drop, power, the function checks and the
  other timing checks were not run on the trial.
- ``make eco-hold`` was not run from eco-source's copy on a base built from the
  current main, so the figures apply to the r09 base alone.
- The frozen table's exceptions name the cells that this trial removed or
  moved (``cell_*``, ``fanout*``, ``rebuffer*`` and the new flops). Sign-off
  fails a name that matches no change, so another base may need the list
  changed.
