Defect-hold revision
====================

The block is delivered in two revisions. The base revision is the RTL of this
checkout, which stays frozen so that make rebuilds its routed database. The
defect-hold revision keeps adaptation and table write-back frozen for 0 to 15
cycles after a defect, set by ``CTRL[11:8]``, and is made from the base by
``defect_hold.patch`` in this folder. With the field at its reset value 0 the
revision behaves exactly as the base.

The patch is a ``git diff`` against the base and changes these files:

.. list-table::
   :header-rows: 1

   * - files
     - change
   * - ``rtl/rdc_regs.sv``, ``rtl/rdc.sv``
     - the hold field ``ctrl_hold`` (4 flops), read and written in ``CTRL``,
       and its wiring to both channels
   * - ``rtl/rdc_input_stage.sv``, ``rtl/rdc_channel.sv``,
       ``rtl/rdc_table_mgr.sv``
     - the counter ``hold_count`` of each input stage (4 flops), ORed into
       the adapt inhibit, which now also makes ``writeback_allowed``
   * - ``model/rdc_model.py``, ``model/gen_cases.py``
     - the hold in the reference model, and checks of the hold window and of a
       save paused by a hold; the cases in ``tests/cases`` come out unchanged
   * - ``tb/rdc_tb_model.sv``, ``tb/rdc_tb.sv``
     - the hold in the bench's model, the ``CTRL`` field in the ``ring`` run,
       the directed hold cases at the end of the ``defects`` run, and
       ``+cases=DIR`` for the ``case`` run
   * - ``doc/plan.rst``, ``doc/interface.rst``, ``tests/cases/README.rst``
     - the revision's specification and register map

Building the revision's sources
-------------------------------

Run this from the repository root:

.. code-block:: text

   make eco-source

It copies every file that git tracks, as it stands in the working tree, to
``build/rdc_hold/src`` (``ECO_BUILD`` moves ``build/rdc_hold``), applies the
patch there with ``git apply`` and stops if any hunk fails. A failed apply
leaves no design description, so sign-off never runs on an unpatched copy.
When the patch applies, make writes
``build/rdc_hold/design.json``, which names the copy's files, because
sign-off reads every path from the working directory. A content-hash stamp in
``build/rdc_hold/stamps`` redoes the copy only when a tracked file or the patch
changes.

.. code-block:: text

   make eco-function

runs the function checks of ``signoff/rdc_eco.toml`` (lock, design, bench,
coverage, mutants and goals) on the copy, with the base's locked limits, and
``make eco-bench`` runs lock, design and bench alone, as CI does. Both pass
``ECO_BUILD`` to sign-off as ``-D eco=``, and a plain ``signoff run
signoff/rdc_eco.toml`` from the root reads ``build/rdc_hold``.

Changing the patch
------------------

The copy in ``build/rdc_hold/src`` is a git repository of its own, in which
the base files are staged, so ``git diff`` there shows the revision. Edit the
copy, mark any new file with ``git add -N``, and write the patch back before
the next ``make eco-source`` replaces the copy:

.. code-block:: text

   git -C build/rdc_hold/src diff > eco/defect_hold.patch

Frozen placement list
---------------------

Sign-off compares the revision's database with the base's (``[frozen]`` in
``signoff/rdc_eco.toml``). The pins, the outline, the clock tree and the place
of every base cell must be unchanged, except for the cells that the except
list of that table names. The list is given cell by cell, because a wildcard
such as ``cell_*`` would hide a moved gate from the ``placement`` item and
leave only the ``cells_moved_pct`` goal to notice it. It holds three groups:

.. list-table::
   :header-rows: 1

   * - group
     - item that sees the change
     - release 1.0
   * - base gates that the patch removes
     - ``placement``
     - 37
   * - base gates that the repair resizes and legalization then moves
     - ``placement``
     - 27
   * - new flops on spare sinks of the clock leaves
     - ``clock_tree``
     - 12

Cells that the repair resizes where they stand are not listed. A new size
changes no place, and sign-off fails an except entry that matches no change
(the ``listed`` item). For the same reason the list leaves out fillers and
antenna diodes, which sign-off does not compare.

The names depend on the base, and only the ECO knows which gates the repair
resizes, so the list can't be written before the ECO runs. At its end,
``flow/eco_hold.tcl`` writes it to ``frozen_except.toml`` beside the ECO's
final database, and ``signoff/rdc_eco.toml`` includes that file from the ECO
build (``$eco/frozen_except.toml``). The list thus always belongs to the
database under sign-off. ``make eco-source`` writes a list with no entries
until the ECO has run, so that a sign-off of the bench alone can read its
configuration. An empty list lets no base cell change, so it can only make
the frozen checks fail.

A wrong list never passes. A stale entry fails ``listed``, and a change that
no entry names fails ``placement`` or ``clock_tree``. On the release-1.0
databases, a gate moved by 2.88 um in a copy of the revision failed
``placement`` with the list, and passed with the former wildcards. In run
r22 the ECO listed 37 removed gates, 34 moved gates and 12 new flops, and
the frozen check passed with them. In run r27 (release 1.1) it listed 36
removed gates, 18 moved gates and 12 new flops, and the frozen check passed
again (unchanged_LINE).
