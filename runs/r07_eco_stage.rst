Timing ECO stage on the routed database
=======================================

Run r05's sign-off showed three causes that the SDC and the flow could
remove without touching the RTL. The last scan chain holds the ring node's
flops but its ports were timed on ``clk``, so ``crossings`` listed
``u_ring_node.frame[23]`` to ``scan_out[11]``, and ``output_hold`` missed on
that port in shift mode. Shift mode had no crossing bounds, so the paths
between ``ring_clk`` and ``clk`` missed hold by up to 1.19 ns, although every
flop takes its scan input there and no chain crosses a clock. The SDC now
times the ring chain's ports on ``ring_clk`` and bounds the crossings in both
modes, and hold repair runs in both modes.

The route stage also closed timing in three rounds in its own session, and
when its last antenna check failed, make deleted the routed database. The
rounds now run in ``flow/eco.tcl``, a stage of its own that reads
``5_2_route.odb``, extracts each saved database in a separate session,
repairs, reroutes only the changed nets and writes ``final.odb``. It stops on
an unrouted net only and leaves antennas and router markers to sign-off.

First try of the stage
----------------------

On the r05 netlist's second layout the stage started from the routed
database of a route stage that had reached -0.087 ns, and met setup and hold
in two rounds:

.. code-block:: text

   Detailed route, round 1, slow setup WNS  -0.087 TNS    -0.099, hold WNS   0.114
   Detailed route, round 2, slow setup WNS   0.042 TNS     0.000, hold WNS   0.110
   Detailed route, round 3, slow setup WNS   0.038 TNS     0.000, hold WNS   0.110
   Hold for both modes 0.047 ns, 1 slew and capacitance violations

On the full flow of commit 25da7eb, round 1 started at -0.963 ns behind the
channel's clear, which the control state drives through a fan-out tree of
``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells at slews of 0.7 to 1.4 ns. The
repair reached -0.005 ns, but the next extraction read -2.097 ns:

.. code-block:: text

   Detailed route, round 2, slow setup WNS  -2.097 TNS  -417.397, hold WNS   0.151
     5    0.212    0.681    0.813    5.312 ^ fanout5839/X (sg13g2_buf_2)
     8    0.284    1.785    1.516    6.828 ^ fanout9602/X (sg13g2_buf_1)
                   0.375    0.004   11.070 ^ u_chan_a.pm[255]$_DFF_PN0_/RESET_B

A session that reads a routed database has no global routes, so the resizer
timed the nets that it added by wire load models (EST-0027) and sized the
core reset's new fan-out buffers for almost no wire. On the same database
the placement estimate read -1.976 ns against -2.097 ns extracted, so the
stage now estimates every net from placement before it repairs. With that,
round 1 repaired to -0.005 ns with 49 resized cells and 24 buffers.

Sign-off of the first try
-------------------------

The first try's database (netlist of commit eb552ce, three ECO rounds) was
streamed with ``flow/gds.py`` and judged by ``signoff run --only`` with every
check of the logic, layout, decks and timing groups but size, rtl and
frozen, and gatesim. Its
configuration differed from ``signoff/rdc.toml`` only in the paths of
``[files]``. 20 checks passed, DRC and LVS among them, and electrical failed
on one SRAM output:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 545 s
   PASS  gatesim      24 of 24 items passed, 592 s
   PASS  ir           2 of 2 items passed, 716 s
   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
              u_chan_b.u_tables.u_table1.u_macro/A_DOUT[26] 67.93 fF (at most 64)
   SIGNOFF FAIL rdc (not signed off): 20 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - first try of the ECO stage
   * - setup WNS, func, slow / typical / fast (ns)
     - -1.927 / +1.771 / +2.870
     - +0.038 / +1.917 / +2.757
   * - hold WNS, func, slow / typical / fast (ns)
     - -0.030 / -0.054 / -0.069
     - +0.110 / +0.072 / +0.048
   * - setup and hold WNS, shift, slow (ns)
     - +1.099 and -1.193
     - +1.066 and +0.110
   * - DRC markers (862 rules), LVS
     - not run
     - 0, clean (153,877 instances, 52,909 nets)
   * - static IR drop at the SoC feed points, VDD / VSS
     - 0.098% over every TopMetal1 pin
     - 0.103% / 0.104%
   * - power, typical, workload (mW)
     - 74.3
     - 74.6
   * - clock skew, latency, clock slew
     - 0.84 ns, 2.66 ns
     - 0.62 ns, 2.69 ns, 118 ps
   * - cell area, utilization
     - 787,892 um2, 55.4%
     - 792,412 um2, 55.5%

The ring clock in that database still carried 15 delay buffers, which an
earlier version of ``flow/cts.tcl`` added to meet shift-mode hold before the
SDC bounded the crossings in shift mode; the committed flow has no such
buffers. ``rtl`` and the function checks other than gatesim were not run on
it, since its netlist predates commit c3cb358, and ``equiv`` compared it with
its own synthesized netlist.
