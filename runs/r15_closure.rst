Closure flow, full run of the base revision
===========================================

This record follows the four causes that run r09 left (setup estimates that
disagreed with extraction, the control state's fan-out, SRAM pin loads, the
clock tree) through one full run of the closure flow, and gives the figures
before (run r09) and after for each.

Run r13 was the first run of the closure flow, at commit ece9ec1, on 8
threads for routing and 4 for the other stages. The machine stopped while its
last stage ran. Run r15 is ``make gds`` from an empty build folder on a new
machine, at commit 790e922, whose flow files through ``flow/eco.tcl`` are the
same as r13's. Every figure that both runs printed is equal, from synthesis
through detailed routing and extraction (-0.127 ns, TNS -1.201 ns), so the
stages after placement repeat as well at a fixed thread count. The last stage
(``flow/fix.tcl``) of r15 took setup to -0.385 ns (see Setup below). It was
rewritten and run again on the same routed database, and the figures below
are from that final database unless a stage is named.

Run log lines, in order:

.. code-block:: text

   Core 2162.88 x 1205.82 um (319 rows), aspect 1.794, utilization 51.9%
   Moved 844 SRAM pin buffers to their pins
   Moved 533 ring node cells against the west edge
   Clock tree repaired, slow setup WNS  -0.183 TNS    -1.350, hold WNS   0.169 TNS     0.000
   Clock tree repaired, fast setup WNS   2.913 TNS     0.000, hold WNS   0.050 TNS     0.000
   Global route, slow setup WNS  -1.319 TNS  -209.807, hold WNS   0.076 TNS     0.000
   Global route repaired, slow setup WNS  -0.161 TNS    -1.278, hold WNS   0.113 TNS     0.000
   Global route repaired, fast setup WNS   2.837 TNS     0.000, hold WNS   0.032 TNS     0.000
   Detailed route, round 1, slow setup WNS  -0.127 TNS    -1.201, hold WNS   0.054 TNS     0.000
   Detailed route, round 1, fast setup WNS   2.914 TNS     0.000, hold WNS   0.020 TNS     0.000
   Before the last repairs: 0 SRAM outputs over their load limit, hold 0.020 ns
   After the last repairs, slow setup WNS  -0.047 TNS    -0.159, hold WNS   0.053 TNS     0.000

Outline
-------

The floorplan takes the locked outline as fixed numbers (die 2182.08 x
1220.94 um, core 2162.88 x 1205.82 um). Utilization is measured: 51.9% of
the core after scan insertion (``scripts/check_floorplan.tcl``), 54% after
placement and 56% after the clock tree and its repair.

Setup
-----

Run r12 measured the flow's estimates against the r09 extraction and gave
per-layer and clock wire RC fitted to it; every stage now uses those values
(``set_wire_parasitics`` in ``flow/setup.tcl``). Global placement is timing
driven, and setup is repaired at global route to a margin of 0.15 ns before
detailed routing. RSZ-2008, which had kept timing-driven placement off, was
not seen on this netlist or on b81fbb9's; it was seen once, on a netlist whose
channel hierarchy a synthesis slip had lost.

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - r09 (c7dc6e0)
     - r15
   * - global route, before its repair
     - not repaired there
     - -1.319 ns, TNS -209.8
   * - global route, after its repair (margin 0.15)
     - not repaired there
     - -0.161 ns, TNS -1.28
   * - extracted after detailed routing
     - -1.927 (r05) to -0.251 (r08, after the ECO rounds)
     - -0.127 ns, TNS -1.20, 31 endpoints
   * - final
     - -0.244 ns, 1 endpoint
     - -0.047 ns, TNS -0.16 (flow's extraction)

The global-route estimate read worse than extraction on the worst path
(-0.161 against -0.127), so the margin of 0.15 ns was enough for the
estimate's error on this run, but the repair did not reach zero: 31
endpoints miss after routing. They are the path-metric registers of
``u_chan_a`` (``sg13g2_sdfrbpq_1``) feeding the best-state search and the
add-compare-select through placement fan-out buffers, such as an
``sg13g2_buf_1`` that drives 8 loads spread over 200 um, with the capture
clock 0.07 to 0.11 ns earlier than the launch after reconvergence.

The first version of the last stage sized for setup on the extracted
parasitics (8 cells resized, 11 pin swaps) and added 13 hold buffers to a
margin of 0.03 ns, and legalization then moved neighbours (863 um in all, up
to 29 um). The reroute of 548 nets started the detailed router's passes over
the whole block, and the next extraction read -0.385 ns, led by
``u_chan_a.pm[36]``, whose net (unchanged in its connections) now carried
117 fF at 0.74 ns of slew. Run r09 had shown the same, -0.143 to -0.244 ns in
two sizing passes.

The last stage now repairs SRAM loads and hold only where they miss, and
sizes for setup with every other cell locked. A first trial that let the
resized cells move freely (up to 60.8 um) read -0.112 ns after the reroute.
A second that allowed no move at all reverted 30 of 34 resized cells and
stalled at -0.124 ns. The stage kept allows a move of up to 10 um; a cell
that would move further goes back to its master and is left alone by the
next pass. Four passes resized 68 cells (25 reverted), 98 nets were rerouted,
and the extraction agreed with the estimate within 17 ps:

.. code-block:: text

   Setup pass 1: 34 cells resized, 15 moved more than 10 um and were reverted, WNS -0.045 ns
   Setup pass 2: 24 cells resized, 8 moved more than 10 um and were reverted, WNS -0.035 ns
   Setup pass 3: 10 cells resized, 2 moved more than 10 um and were reverted, WNS -0.030 ns
   Setup pass 4: 0 cells resized, 0 moved more than 10 um and were reverted, WNS -0.030 ns
   Rerouting 98 nets
   After the last repairs, slow setup WNS  -0.047 TNS    -0.159, hold WNS   0.053 TNS     0.000
   After the last repairs, fast setup WNS   2.916 TNS     0.000, hold WNS   0.020 TNS     0.000

The remaining paths need buffering of the placement fan-out trees rather
than larger gates, and buffering on the routed database was not tried. The
attempts on setup are thus: the ECO rounds and sizing of r08 and r09
(-0.244 ns), the closure flow with fitted RC, timing-driven placement,
repair at global route and the registered clear (-0.127 ns routed), and
sizing on the routed database (-0.385 ns with moves, -0.047 ns in place).
The miss stays in ``signoff/pending``.

Control state and clock-gate enables
------------------------------------

The channel clear is registered once per unit, and each trellis clock gate
takes its enable from its own register (commit d4e2be5, bench and model
unchanged). In r08 the worst round-1 path was -0.963 ns from the control
state, and seven global-route paths from -0.26 to -0.07 ns ended at clear or
enable pins. In r13 and r15 no such path is in the 31 that miss after routing;
at global route the worst of them had +0.01 ns, and every clock-gate enable
has at least +2.79 ns.

SRAM pins
---------

Every SRAM output's first load and the drivers of its inputs are placed by
its pins (844 buffers). The flow reports the worst SRAM pin at each stage,
against the plan's limits of 50% of the load limit and 50% of the slew limit
at the entry to detailed routing:

.. list-table::
   :header-rows: 1

   * - stage
     - worst load (of 64 fF)
     - worst input slew (of 0.595 ns)
   * - clock tree repaired
     - 10%, u_chan_a.u_survivor.u_bank2 B_DOUT[10]
     - 26%, u_chan_b.u_survivor.u_bank3 A_CLK
   * - detailed route entry
     - 14%, u_chan_b.u_survivor.u_bank0 A_DOUT[3]
     - 18%, u_chan_b.u_survivor.u_bank1 B_ADDR[7]
   * - final
     - 10%, u_chan_b.u_survivor.u_bank3 B_DOUT[6]
     - 17%, u_chan_b.u_survivor.u_bank1 B_ADDR[6]

In r09 one table output drove 64.02 fF against 64.

Clock tree
----------

Leaves hold at most 8 sinks, with ``sg13g2_buf_16`` at the root, ``buf_8`` in
the trunk and ``buf_4`` at the leaves, and the leaves of the input stage
registers and the register file keep free sinks for the defect-hold revision.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - target (doc/plan.rst)
     - r09
     - r15
   * - insertion of clk, min / mean / max (ns)
     - at most 2.5
     - 2.15 to 3.0
     - 2.540 / 2.877 / 3.152 (routed), 2.641 / 2.953 / 3.163 (tree)
   * - skew across clk registers (ns)
     - at most 0.5
     - 0.62 (sign-off)
     - 0.613 routed, 0.522 at the tree
   * - SRAM clock against its registers (ns)
     - within 0.2
     -
     - -0.200 to +0.083 at the tree (u_chan_a.u_tables.u_table0 at the limit)
   * - hold buffers
     - fewer than 571
     - 571
     - 419 (393 after the tree, 26 at global route, none at the end)

The insertion delay and the skew miss the plan's targets: the tree balances
the gated trellis branches against the free ones, and with leaves of 8 sinks
it has one level more than r09's. The clock tree draws 19.0 of
73.0 mW in the sign-off power run (r09: 21.3 of 74.4 mW), above the
plan's 15 mW.

Ring node
---------

The placer could not hold a third fence, so the ring node's 533 cells are
moved after global placement into a box at the west edge (160 x 200 um, y 270
to 470 um) beside their pins, in the order that placement gave them, and
legalized there. The register file stays with the logic of both channels
(doc/plan.rst, Floorplan).

Repeatability
-------------

Synthesis and placement repeat byte for byte (run r11). r13 and r15 ran the
same flow on two machines from empty build folders, with 4 threads up to the
clock tree and 8 for routing, and printed the same figures at every stage
through extraction of the routed database. The databases of r13 were lost
with its machine, so they were not compared file by file.

Sign-off
--------

``signoff run signoff/rdc.toml -j 6 --record`` on the final database, with
the setup row of ``signoff/pending`` at -0.047 ns:

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 191 s
         fail setup/func/slow_1p08V_125C: -0.046931 ns (at least 0), u_chan_a.pm[145]$_DFF_PN0_/Q
              to u_chan_a.pm[40]$_DFF_PN0_/D; 6 of 11451 endpoints miss, by 0.1589 ns in all
   PASS  drc          3 of 3 items passed, 1674 s
   SIGNOFF OPEN rdc (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r15
   * - setup WNS, func, slow / typical / fast (ns)
     - -0.244 / +1.888 / +2.738
     - -0.047 / +2.284 / +2.934
   * - hold WNS, func, slow / typical / fast (ns)
     - +0.136 / +0.070 / +0.034
     - +0.053 / +0.026 / +0.020
   * - setup WNS, shift, slow (ns)
     - +0.956
     - +1.904
   * - failing setup endpoints
     - 1
     - 6
   * - SRAM pins over a limit
     - 1, at 64.02 fF
     - 0, worst load 6.7 fF
   * - power, clock tree (mW)
     - 74.4, 21.3
     - 73.0, 19.0
   * - IR drop, worst rail
     - 0.081%
     - 0.106%
   * - clock latency, skew at slow (ns)
     - 2.70, 0.62
     - 2.88, 0.61
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - placed cells, cell area (um2)
     - 52,082, 789,124
     - 52,882, 805,202

The worst IR drop rose from 0.081% to 0.106% of the supply, at a clock buffer
of ``u_chan_a``. Its cause was not looked into, since both lie far under the
3% limit.

The own checks passed on the final database: ``make place``, ``xprop``,
``scan-check``, ``route-check`` (no global-route overflow, 0 router markers
at SRAM pins), ``power-check`` and ``views`` with ``scripts/check_liberty.py``
on each corner. ``signoff run signoff/rdc.toml -j 6 --release`` on the same database
applies the release bars, so the open setup item fails there, and the record
check compares the run with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL rdc (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

What failed or was not checked
------------------------------

- Setup misses by 0.047 ns at 6 endpoints and stays in ``signoff/pending``.
- The clock tree misses its insertion, skew and power targets (above).
- ``make signoff`` was not run as one command. Its steps were run one by one
  in the same build: ``make gds`` from an empty folder, the last stage again
  after its change, then ``views``, the own checks and the sign-off run.
- Buffering of the placement fan-out trees on the routed database was not
  tried.
