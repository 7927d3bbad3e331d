Sign-off of the frozen RTL
==========================

The frozen RTL (commit c3cb358) went through the whole flow in one build:
synthesis, floorplan, pins, macros, scan flops, power grid, placement,
chains, clock tree and routing with the scripts of commit 25da7eb, then the
ECO rounds and the final stage of commit 521993c, and the GDS. The build
reused stages whose inputs had not changed. The database of the ECO stage
was kept when its final checks moved into ``flow/finish.tcl``, since the
rounds themselves did not change. ``signoff run signoff/rdc.toml --record``
then judged it in full, both modes at every corner:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net9540 on Metal4 at wire7081/A
              (ratio 205.95, at most 200.00)
   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
              u_chan_b.u_tables.u_table1.u_macro/A_DOUT[23] 74.16 fF (at most 64)
   FAIL  slack        36 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.25058 ns, u_chan_a.u_tables.step[0]$_DFF_PN0_/Q
              to u_chan_a.u_tables.g_port[0].wdata_q[13]$_DFFE_PN1P_/D; 4 of 11399 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.040729 ns, u_chan_b.u_tables.g_port[1].wdata_q[12]
              to u_chan_b.u_tables.u_table1.u_macro/A_DIN[12]; 9 of 11392 endpoints miss
   SIGNOFF FAIL rdc (not signed off): 26 passed; failed: antenna, slack, electrical;
         not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them rtl (the magnitude registers now
match), gatesim, equiv, crossings, DRC (862 rules, 1,503 s), LVS, IR drop,
power, clocks, coverage and mutants. The four misses stand in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup WNS, slow / typical / fast (ns)
     - -0.251 / +1.884 / +2.736
     - +0.937 / +3.479 / +4.915
   * - hold WNS, slow / typical / fast (ns)
     - +0.089 / +0.004 / -0.041
     - +0.089 / +0.004 / -0.041

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - DRC markers, LVS
     - 0 of 862 rules, clean
   * - static IR drop at the SoC feed points, VDD / VSS
     - 0.081% / 0.080%
   * - power, typical, workload
     - 74.3 mW, 21.3 mW of it in the clock tree
   * - clock skew, latency, slew
     - 0.62 ns, 2.70 ns at slow, 135 ps at typical (limit 150)
   * - cells
     - 41,953 synthesized, 52,010 placed
   * - cell area, utilization
     - 787,749 um2, 55.4%
   * - die and core
     - 2182.08 x 1220.94 um and 2162.88 x 1205.82 um
   * - wire, vias
     - 2,516,778 um, 352,232
   * - coverage, mutants
     - 99.5% of lines and 98.8% of branches, 27 of 30 and 17 of 20

The project's own checks passed on the same build: the floorplan check, the
four-state check of the synthesized netlist, the scan shift through all 12
chains, the route check (no overflow in the 17 channels and 12 rings of the
SRAMs, no marker at any of 3,368 SRAM pin shapes, clk insertion 2.145 to
3.013 ns at slow) and the IR feed points against the routed straps.

Causes
------

The ECO rounds did not converge on setup. Round by round the extracted
slack read -0.963, -0.344, -0.303 and -0.251 ns, while each repair's own
view read about +0.05 ns. The worst paths moved from the channel's clear
fan-out to the clock-gate enable of the register exchange
(``u_chan_b.control_state[2]`` to ``u_chan_b.u_rex.u_gate.u_cell/GATE``,
-0.344 ns in round 2, with the gate's clock pin 1.3 ns ahead of the flops')
and last to the table manager's write data. Each round's buffers are timed
by placement estimates, which miss the detours of the routed wires.

Hold at the fast corner was repaired on placement estimates only, which
showed no violation, so the -0.068 ns that extraction showed stayed.

After the fourth round, 15 nets beside hold buffers had no guide and no
wire, and the router reported no violation. ``flow/finish.tcl`` moved their
pins to new nets, which the incremental global route then took, and routed
them. It did not repair antennas afterwards, and one of those nets is the
antenna miss.

Next
----

A stage after ``flow/finish.tcl`` repairs the last misses on the routed
database: a buffer at each SRAM output over its load limit, hold in both
modes and setup by sizing, both on extracted parasitics, then antenna
repair. The clock-gate enable and clear paths come from a decode of the
channel's control state, and registering them is the RTL change that these
reports call for.
