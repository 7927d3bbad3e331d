Defect-hold ECO on the r15 base
===============================

This run made the defect-hold revision from the final routed database of run
r15 with ``flow/eco_hold.tcl`` of commit 7bf105e, on 8 threads, in the
build folder ``build/rdc_hold``. The revision's sources are the base's tracked
files with ``eco/defect_hold.patch`` applied (``make eco-source``), and its
netlist was synthesized with the base's settings (``make eco-synth``, 41 s).

Patch
-----

The revised netlist has 12 new registers, and 194 of 18,807 shared
endpoints differ from the base. Moving the readers of 17 base nets to
revised nets left 18 endpoints to patch gate by gate, against 3 on the r09
base of run r14, because this base's synthesis shares less logic with the
revision around the table manager's select.

.. code-block:: text

   12 new registers, 0 matched by a hierarchy suffix
   194 of 18807 endpoints changed
   17 nets moved, 18 endpoints left to patch
   Simulated the patched base: every endpoint agrees with the revised netlist
   Split 10 of 16 loads of net29605 onto buffers
   Added 421 cells and removed 108 from 152500, see build/rdc_hold/reports/eco_patch.rpt
   Rerouting 1046 nets

The first run of this base left 16 drivers over the fanout limit of 8,
because moved readers join nets that already had loads, and legalization of
the setup repair moved one base flop by a site (``u_chan_b.u_tables.step[2]``),
which the frozen placement does not allow. The stage now splits such nets
onto buffers at the centroid of their farthest loads (22 nets in this run),
and holds the base's flops while it sizes for setup. A first version held
them during the hold repair too, which then stopped with RSZ-3009 (no loads to
buffer on ``u_chan_a.u_input.hold_count[3]``), so they are held only while
sizing. The 12 new flops hang on spare sinks of 6 leaves of the register file
and the input stages, none over 8 sinks, and each joins the chain of the
nearest scan flop of its clock, 4 to 23 um away.

Timing
------

Hold was repaired with 13 buffers to a margin of 0.03 ns, and setup by
resizing 22 cells. The stage took 29 minutes (``eco_hold`` 1,738 s).

.. list-table::
   :header-rows: 1

   * - figure, flow's extraction
     - r15 base
     - after the patch
     - after the repair
   * - setup WNS, func, slow (ns)
     - -0.047
     - -1.348
     - -0.061
   * - setup TNS, func, slow (ns)
     - -0.159
     - -77.576
     - -0.254
   * - hold WNS, fast (ns)
     - +0.020
     - -0.017
     - +0.030

The worst paths after the repair run from the new hold counter
``u_chan_a.u_input.hold_count[0]`` to the table manager's save word
(``u_chan_a.u_tables.g_port[0].wdata_q[9]``), where the patch put its copied
gates between the counter and the select logic.

Results
-------

``signoff run signoff/rdc_eco.toml -D eco=build/rdc_hold -D base=build/rdc
-j 6 --record``, with the pending rows of the revision's setup and of its
cells-added goal:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 282 s
   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.061445 ns (at least 0), u_chan_a.u_input.hold_count[0]$_DFFE_PN0P_/Q
              to u_chan_a.u_tables.g_port[0].wdata_q[9]$_DFFE_PN0P_/D; 9 of 11475 endpoints miss, by 0.2538 ns in all
   OPEN  goals        5 of 6 items passed, 0 s
         fail cells_added: 431 (at most 350)
   SIGNOFF OPEN rdc_eco (not signed off): 28 passed; open: slack, goals; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r14 trial on r09
     - r16
   * - setup WNS, func, slow (ns)
     - -0.199
     - -0.061
   * - hold WNS, fast (ns)
     - +0.035
     - +0.030
   * - cells added, removed, resized, moved
     - 309, 28, 32, 25
     - 431, 105, 15, 12
   * - cells moved of placed cells
     - 0.048%
     - 0.023%
   * - nets rerouted
     - 1,235
     - 1,570
   * - placed cells, cell area (um2)
     - 52,364, 792,440
     - 53,213, 808,722
   * - DRC, LVS, antennas
     - not run
     - 0 markers, clean, none
   * - IR drop, power
     - not run
     - 0.106%, 73.1 mW

The own checks of the revision passed on this database:
``scripts/check_eco.tcl`` (1,730 clock nets unchanged, 12 new flops on
existing leaves with at most 8 sinks, 12 macros and 35,406 supply shapes
unchanged, 5,494 scan flops on the 12 chains with all 12 new ones), each of
the six planted faults of ``tests/cases/eco_faults.tcl`` failed its check,
the scan shift passed on all chains, the feed points matched the straps, and
the route check found no global-route overflow and no marker at an SRAM pin.
``make views BUILD=build/rdc_hold`` wrote the revision's views, and
``scripts/check_liberty.py`` passed each corner. The mutants of the patched
RTL left the same five survivors as the base (13, 15, 21, 99 and 103 here),
which runs/r10 answers.

What failed or was not run
--------------------------

- Setup misses by 0.061 ns at 9 endpoints, and the cells-added goal by 81
  cells. Both stand in ``signoff/pending``.
- The ECO stage and the revision's own checks were started with the
  scripts' own commands rather than through make, because make would have
  rebuilt the revision's sources after the documents were committed; the
  inputs were the same files.
- The four-state reset check (``make xprop``) was not run on the revision's
  netlist.
- ``signoff run signoff/rdc_eco.toml -D eco=build/rdc_hold -D base=build/rdc
  -j 12 --release`` applies the release bars, so both open items fail there:
  ``SIGNOFF FAIL rdc_eco (not signed off): 29 passed; failed: slack, goals``,
  with the record check at 18 of 18 items.
