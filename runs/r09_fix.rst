Last repairs on the routed database
===================================

Run r08 left four misses: setup -0.251 ns, hold -0.041 ns at the fast
corner, two table SRAM outputs at 74 fF against 64, and one antenna ratio of
205.95. ``flow/fix.tcl`` (commit c7dc6e0) now runs after ``flow/finish.tcl``
on the routed database. It puts an ``sg13g2_buf_8`` at each SRAM output over
its load limit, repairs hold in both modes and setup by sizing on the
extracted parasitics, reroutes the changed nets and repairs antennas, then
sizes again while setup misses, at most twice. The same build as r08 was
used, with the stages before ``finish`` reused. The ECO stage's script only
lost its procedures to ``flow/routed.tcl``, so its database was kept.

.. code-block:: text

   Before the last repairs, slow setup WNS  -0.251 TNS    -0.328, hold WNS   0.089
   Before the last repairs, fast setup WNS   2.832 TNS     0.000, hold WNS  -0.063
   Buffered 2 SRAM outputs over their capacitance limit
   After the last repairs, slow setup WNS  -0.143 TNS    -0.186, hold WNS   0.136
   After the last repairs, fast setup WNS   2.831 TNS     0.000, hold WNS   0.031
   Sizing pass 1, slow setup WNS  -0.188 TNS    -0.188
   Sizing pass 2, slow setup WNS  -0.244 TNS    -0.244
   Routed with 571 hold buffers, 189 antenna diodes, 0 antenna nets and 0 routing violations

``signoff run signoff/rdc.toml --record`` judged the result in full:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
         fail pending/nets: nothing fails under the pending row rdc:antenna:nets: remove the row
   FAIL  slack        38 of 40 items passed
         fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row
         fail setup/func/slow_1p08V_125C: -0.24392 ns, u_chan_a.u_tables.state[1]$_DFF_PN0_/Q
              to u_chan_a.u_tables.g_port[0].wdata_q[13]$_DFFE_PN1P_/D; 1 of 11399 endpoints miss
   OPEN  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst
              u_chan_b.u_tables.u_table1.u_macro/A_DOUT[13] 64.02 fF (at most 64)
   SIGNOFF FAIL rdc (not signed off): 26 passed; failed: antenna, slack; open: electrical

The antenna and hold misses are gone, and their rows have left
``signoff/pending``. The setup and capacitance rows now give the r09
figures.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - setup WNS, func, slow / typical / fast (ns)
     - -0.251 / +1.884 / +2.736
     - -0.244 / +1.888 / +2.738
   * - hold WNS, func and shift, slow / typical / fast (ns)
     - +0.089 / +0.004 / -0.041
     - +0.136 / +0.070 / +0.034
   * - setup WNS, shift, slow (ns)
     - +0.937
     - +0.956
   * - failing setup endpoints, TNS (ns)
     - 4, -0.328
     - 1, -0.244
   * - SRAM pins over their load limit
     - 2, at 74.16 fF
     - 1, at 64.02 fF
   * - antenna nets
     - 1
     - 0
   * - DRC markers, LVS
     - 0, clean
     - 0, clean (153,288 instances, 52,329 nets)
   * - IR drop VDD / VSS, power
     - 0.081% / 0.080%, 74.3 mW
     - 0.081% / 0.080%, 74.4 mW
   * - cells placed, cell area
     - 52,010, 787,749 um2
     - 52,082, 789,124 um2

The own checks passed again on this build (route check, IR feed points,
views).

What failed
-----------

The sizing passes made setup worse, from -0.143 to -0.244 ns. The endpoint
is reached through an ``sg13g2_o21ai_1`` that drives 95 fF of routed wire at
1.4 ns of slew, which calls for a buffer rather than a larger gate, and each
resize moved neighbours whose nets were then rerouted. The passes stay in
the script as run, and the next change is to buffer such nets on placement
estimates in the first pass of ``flow/fix.tcl``.

A trial on a scratch copy registered the channel's clear once per unit and
the trellis clock-gate enables from their own copies, with the bench
unchanged (284.09 Mb/s, 18 cycles). At global route no path from the control
state or the clear failed, against seven from -0.26 to -0.07 ns before, but
the worst slack of the block moved by no more than the run-to-run spread of
about 0.3 ns. It was not routed, and the RTL stays frozen.
