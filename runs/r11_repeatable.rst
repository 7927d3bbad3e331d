Repeatable synthesis and placement
==================================

Two runs of ``make synth`` on commit d4e2be5 wrote netlists with the same
cell statistics but other cell names and order. Of the 264,610 lines of
``synth.v``, 96,733 differed:

.. code-block:: text

   46874c46874
   <     .D(\u_chan_a.cell_13625 ),
   ---
   >     .D(\u_chan_a.cell_13605 ),

Placement then differed as well, and the placed WNS of the two netlists was
-0.215 and -0.484 ns. This is the kind of variation that run r06 reported.

Cause in Yosys
--------------

The two Yosys logs were the same line for line, apart from the run time and
one note that the second run read ABC's library from the SCL file that the
first run had left in the cache:

.. code-block:: text

   ABC: using cached merged SCL: /tmp/yosys-liberty-scl-cache-0/yosys_merged_3f7f6d40.scl (1 files)

The cache is not the cause. A run with ``TMPDIR`` on an empty folder, which
converts the Liberty file afresh, wrote the same netlist as a run on the warm
cache. The ``abc`` pass of this Yosys (0.69) has no thread or process count
to pin.

To find the step, the design was written with ``write_rtlil`` after each
step of ``flow/synth.tcl`` in two runs. Both matched after ``synth -noabc``
and parted at the ``splitnets`` that comes before the flop renaming. That pass
collects the multi-bit wires in a map keyed by wire pointer and adds the new
bit wires in that order, so the order follows each run's heap layout. ABC's
input, the cell order after mapping and the ``cell_%`` names that
``rename -enumerate`` gives all follow from it.

``flow/synth.tcl`` now runs ``sort`` right after that ``splitnets``, which
puts the wires and cells of every module in name order (commit 2cb24ff). The
second ``splitnets``, after ABC, needs no sort, because every internal net is
a single bit by then. Two runs without a sort there were identical.

Synthesis result
----------------

The sort changes the order in which ABC receives the logic, so the mapping
moves. To judge the change, the sort was also placed at other points of the
script. Every order gives a different mapping. The five orders span 41,508
to 41,699 cells, and the committed one gives the fewest. The standard-cell
area is the reported area less the 12 SRAMs (658,118 um2). Cell counts
include the SRAMs.

.. list-table::
   :header-rows: 1

   * - order of the design at ABC
     - cells
     - std-cell area (um2)
   * - pointer order, d4e2be5 (both runs)
     - 41,699
     - 603,462
   * - sorted after ``splitnets`` (2cb24ff)
     - 41,508
     - 597,171
   * - sorted after ``rename -wire``
     - 41,620
     - 598,444
   * - sorted after ``setundef``
     - 41,572
     - 599,672
   * - sorted before ``synth``, pointer order after ``splitnets``
     - 41,548
     - 598,378

``make xprop`` passed on the new netlist.

Placement
---------

``flow/place.tcl`` was run four times from one ``2_5_pdn.odb`` of the new
netlist: twice at ``THREADS=4``, then at 2 and at 1 thread. All four
``3_place.odb`` files were identical byte for byte, with the same figures:

.. code-block:: text

   Removing 76 chained repair buffers
   tns max -7.169
   wns max -0.168
   Design area 1388197 um^2 53% utilization.

Global placement, repair and detailed placement thus repeat exactly on one
netlist, and the thread count does not change their result. No fix was
needed in OpenROAD, and ``flow/place.tcl`` and ``flow/setup.tcl`` are
unchanged. The variation between runs came from the netlist alone. Run r06
found -0.178 and -0.307 ns on the netlist of run r03. That netlist was not
kept, so the comparison cannot be repeated.

Two runs of one commit
----------------------

``make place`` was run at commit 2cb24ff in two empty build folders, from
synthesis to the floorplan check. ``synth.v``, every database from
``2_1_floorplan.odb`` to ``3_place.odb``, ``synth_cells.rpt`` and
``place_timing.rpt`` were identical byte for byte, and the floorplan check
passed in both. You can repeat this with ``cmp`` on two build folders.

.. list-table::
   :header-rows: 1

   * - figure
     - d4e2be5, run 1 / run 2
     - 2cb24ff, run 1 / run 2
   * - netlist lines that differ
     - 96,733 of 264,610
     - 0
   * - placed databases
     - differ
     - identical
   * - chained repair buffers removed
     - 10 / 84
     - 76 / 76
   * - placed instances
     - 49,162 / 49,291
     - 49,022 / 49,022
   * - WNS, slow, ideal clocks (ns)
     - -0.215 / -0.484
     - -0.168 / -0.168
   * - TNS, slow, ideal clocks (ns)
     - -4.865 / -5.463
     - -7.169 / -7.169

The "before" netlists were placed with the floorplan scripts of 2cb24ff, which
are the same as those of d4e2be5. The worst path of the new placement ends
at ``u_chan_a.u_tables.g_port[0].wdata_q[28]``, the table manager's write
data, as in the r09 sign-off.
Its TNS is worse than either old run, so it is one more draw from the spread
above and not a better netlist.

Not checked
-----------

The stages after placement (scan chains, clock tree, routing at 8 threads,
ECO rounds and the last repairs) were not repeated, and sign-off was not run
on the new netlist. The figures of run r09 come from a netlist synthesized
before this change. Runs on another machine or another build of Yosys or
OpenROAD were not tried.
