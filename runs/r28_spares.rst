Run r28: the base with spare cells
==================================

Run r28 built the base with its 53 spare groups from the netlist to GDS at
commit 8e4f62a's flow (the flow files are those of release 1.2), with 4
threads for the stages up to the clock tree and 8 for routing and the last
stage, and ran ``signoff run signoff/rdc.toml`` on it without ``--record``.

Placement
---------

The first version of ``flow/spares.tcl`` took the unit centroids from a
global placement without timing. The final placement then put the units
elsewhere, up to 791 um from their groups (level update of channel A), and
the floorplan check failed ``spare_places`` on four groups. The trial
placement is now the placement script itself, stopped after its global
placement, and every unit group lies within 105 um of its unit's registers:

.. code-block:: text

   Spare group 1 (input_a) holds 85 cells, 62 um from its unit's registers
   Spare group 4 (tables_a) holds 18 cells, 12 um from its unit's registers
   Spare group 6 (lms_a) holds 18 cells, 105 um from its unit's registers
   PASS utilization            52.56% with spares (17195 um2), 51.90% without
   PASS spare_groups           7 unit groups, grid groups 22 in half A and 24 in half B
   PASS spare_ties             244 tie nets, 0 problems:
   PASS spare_flops            110 spare flops on leaves of clk, the core reset (cell_810/Y) and the chains

All four faults of ``tests/cases/spare_faults.tcl`` failed their checks
(``make floorplan-check-faults``).

Before the full run, ``structure``, ``equiv``, ``rtl`` and ``crossings``
were run with ``--only`` on the clock tree database of the first version,
and all four passed with no setting for the spares.

Routing
-------

The route used one access point per pin for the first time. Detailed
routing took 593 s against 1,216 s in run r27 and ended with no violation.
Setup read +0.049 ns after the global-route repair, +0.040 ns after
extraction and +0.100 ns after the last stage. Six drivers of pins over the
flow's slew target took a buffer beside them in the last stage.

Sign-off
--------

Every check passed but ``record``, because cell area and excepted endpoints
moved from the figures of run r27 in ``runs/signoff.csv``, and the run did
not record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1557 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 7.9951e+05, recorded as 7.8295e+05 (within 1.57e+04)
           fail excepted_endpoints: 6126, recorded as 5894 (within 0.02)

The cost of the spares against release 1.1 is in :doc:`r30_release`.
