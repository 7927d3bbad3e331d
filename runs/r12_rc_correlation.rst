Parasitic estimates against extraction
=====================================

The ECO rounds of run r08 and r09 closed setup to +0.05 ns on placement
estimates, and the next extraction read -0.25 to -0.34 ns. This record
measures the flow's two estimates against extraction on the database of run
r09 (RTL c3cb358, flow c7dc6e0). The figures come from ``make
rc-correlation`` at commit c561855, which runs ``scripts/rc_correlation.tcl``
on ``final.odb``, ``final_slow.spef`` and ``final_fast.spef`` of that run with
two threads in 309 s.

Method
------

Every routed net with two or more pins is compared, which is 50,327 signal
nets and 1,872 clock nets (the nets that the clock tree marked ``CLOCK``).
Each net gets three sets of parasitics:

* the placement estimate (``estimate_parasitics -placement``) with the kit's
  ``setRC.tcl``, as the ECO rounds' first pass uses it,
* the global-route estimate (``estimate_parasitics -global_routing``) after a
  new ``global_route`` with the layer adjustments of ``flow/route.tcl``. The
  detailed wires are removed first, because the router otherwise takes them
  as its guides,
* the extracted SPEF at both corners.

Total capacitance is ground plus coupling, and total resistance is the sum of
the net's resistors. The routed length per layer and the vias per cut layer
are read from the detailed wires. Capacitance per um of each layer is fitted
by least squares without an intercept on the per-layer routed length, and
resistance on the per-layer length and the via counts. The placement
estimate's Steiner length is its capacitance over the wire capacitance it
used, and the ``set_wire_rc`` values are a fit through zero on that length.

Corner scaling
--------------

The slow SPEF carries the extracted capacitance times 1.12, and resistance is
nominal in both files. Every capacitance figure below is at this slow
scaling, so you divide by 1.12 for nominal. The kit's values are the same for
every corner, which makes the slow corner the one they are compared with.

The fast SPEF does not carry 0.88. Its total capacitance is 0.7015 of the
slow file's, where 0.88 / 1.12 = 0.7857 was intended. That is what
``extract_saved`` in ``flow/routed.tcl`` and the extraction in
``flow/fix.tcl`` produce if ``adjust_rc`` scales the extracted values each
time instead of the values left by the previous call. The fast file then holds
0.786 times nominal capacitance.

.. code-block:: text

   Extracted C fast over slow 0.7015 (0.88 / 1.12 = 0.7857), coupling 37.0% of the slow total

Layers
------

Signal nets run 26.3% of their 2,292 mm on Metal2, 37.0% on Metal3, 22.1% on
Metal4 and 14.6% on Metal5. No signal or clock net has wire on Metal1 beyond
its via stacks, or on TopMetal1, so those layers are not fitted. R is in
ohm/um and C in fF/um (``set_layer_rc`` takes kohm/um and pF/um).

.. list-table::
   :header-rows: 1

   * - layer
     - R kit
     - R fitted
     - ratio
     - C kit
     - C fitted, slow (x1.12)
     - ratio
   * - Metal2
     - 2.535
     - 0.438
     - 0.17
     - 0.169
     - 0.162
     - 0.96
   * - Metal3
     - 1.543
     - 0.442
     - 0.29
     - 0.183
     - 0.180
     - 0.98
   * - Metal4
     - 0.631
     - 0.435
     - 0.69
     - 0.166
     - 0.163
     - 0.98
   * - Metal5
     - 0.684
     - 0.439
     - 0.64
     - 0.086
     - 0.168
     - 1.96
   * - Via1 to Via4 (ohm per via)
     - 2.0
     - 20.1
     - 10.0
     -
     -
     -
   * - placement, signal
     - 2.073
     - 1.743
     - 0.84
     - 0.173
     - 0.174
     - 1.00
   * - placement, clock
     - 2.486
     - 1.794
     - 0.72
     - 0.145
     - 0.155
     - 1.07

The kit's capacitance on Metal2 to Metal4 is within 4% of the slow
extraction, but Metal5 carries twice the kit's value. The extraction gives
about 0.44 ohm/um on every thin metal and 20 ohm per via (the tech LEF's
``RESISTANCE 20``), where the kit puts lumped values per layer and 2 ohm per
via. Fitted to clock nets alone, Metal3 comes out at 0.160 and Metal4 at
0.186 fF/um, and resistance is the same as for signal nets.

Ratios
------

Median of estimate over slow extraction per net, with the 10th and 90th
percentile, by routed length:

.. code-block:: text

   class   length (um)    nets  C place med (p10-p90)  C groute med (p10-p90) R place med (p10-p90)  R groute med (p10-p90)
   signal  all           50327  0.96 (0.71-1.38)       1.23 (0.78-2.50)       0.34 (0.19-0.94)       0.68 (0.43-1.17)
   signal  0-20          32725  0.97 (0.69-1.44)       1.44 (0.76-2.92)       0.28 (0.17-0.49)       0.62 (0.39-1.17)
   signal  20-100        10922  0.94 (0.75-1.23)       1.12 (0.86-1.50)       0.50 (0.31-0.94)       0.72 (0.50-1.13)
   signal  100-500        6343  0.98 (0.81-1.26)       1.01 (0.68-1.28)       0.95 (0.55-1.95)       0.78 (0.58-1.21)
   signal  500+            337  1.00 (0.75-1.32)       0.85 (0.62-1.11)       1.94 (1.37-2.89)       0.93 (0.72-1.44)
   clock   all            1872  1.00 (0.81-1.24)       1.18 (0.88-1.60)       0.73 (0.40-1.36)       0.81 (0.59-1.14)
   clock   0-20            170  1.04 (0.84-1.40)       1.57 (1.10-2.46)       0.36 (0.29-0.52)       0.62 (0.42-0.92)
   clock   20-100          901  1.03 (0.83-1.28)       1.24 (0.98-1.61)       0.55 (0.41-1.01)       0.79 (0.62-1.06)
   clock   100-500         782  0.96 (0.78-1.12)       1.04 (0.79-1.32)       1.06 (0.74-1.55)       0.88 (0.62-1.25)
   clock   500+             19  0.60 (0.45-1.19)       0.91 (0.61-1.40)       2.07 (1.39-3.19)       1.22 (0.88-2.93)

Summed over all signal nets, the placement estimate has 0.973 of the
extracted capacitance and the global-route estimate 1.035, and the routed
length is 1.025 times the Steiner length. The global-route estimate is high
on short nets and 15% low on nets over 500 um, which run 72% of their length
on Metal4 and Metal5 (from the script's ``nets.csv``). Placement resistance is high on long nets, because the kit's 2.07
ohm/um holds vias that a long net spreads thin.

Where the estimates are optimistic
----------------------------------

The estimates are close to extraction on average, so the slack gap comes
from the nets of the critical paths. On nine of the ten worst extracted
paths the nets carry 2% to 17% more capacitance than the placement estimate
gives them, with no detour (routed over Steiner length 1.01 on the worst
path). The worst path runs its wires at 0.20 fF/um against 0.17 on average,
which points at coupling in dense routing. Repair on the estimate leaves
such paths near zero slack, and they miss after extraction.

.. code-block:: text

   extract  groute f place f  groute k place k  nets  Steiner   routed  C place C groute   C slow  endpoint
    -0.244   -0.076    0.191   -0.076    0.196   31     3171     3216    548.8    535.4    640.5  u_chan_a.u_tables.g_port[0].wdata_q[13]$_DFFE_PN1P_/D
     0.014   -0.089    0.140   -0.045    0.146   38     2949     2963    510.3    484.9    575.6  u_chan_a.u_tables.g_port[0].wdata_q[6]$_DFFE_PN0P_/D
     0.085   -0.091    0.067    0.438    0.072   16     3843     3910    665.2    567.5    677.3  u_chan_a.u_lms.read_count[5]$_DFF_P_/D

      Steiner   routed  C place C groute   C slow  net
        491.6    499.4     85.1     66.3    109.3  net8810
        152.8    153.1     26.4     27.8     44.2  u_chan_a.cell_874

Setup at the slow corner in ``func`` mode on each set of parasitics, with the
kit's values and with the recommended ones:

.. list-table::
   :header-rows: 1

   * - parasitics
     - WNS (ns)
     - TNS (ns)
   * - extracted
     - -0.244
     - -0.244
   * - placement, kit values
     - +0.067
     - 0.000
   * - placement, fitted values
     - +0.062
     - 0.000
   * - global route, kit values
     - -0.513
     - -94.847
   * - global route, fitted values
     - -0.458
     - -99.146

New wire values alone do not close the gap. The placement estimate stays
0.31 ns above extraction, and the global-route estimate stays below it
because of its high capacitance on short nets.

Recommendation
--------------

The flow should replace ``source $platform_dir/setRC.tcl`` with these
settings. The slow values are the fit to the slow SPEF as it stands (x1.12).
The fast values are the slow ones times 0.88 / 1.12, which is what a fast
SPEF scaled as intended would give. A fit to the present fast file would be
0.70 of the slow values instead.

.. code-block:: tcl

   foreach {corner scale} {slow 1.0 fast 0.7857} {
     set_layer_rc -corner $corner -layer Metal2 -resistance 4.379E-04 -capacitance [expr {1.622E-04 * $scale}]
     set_layer_rc -corner $corner -layer Metal3 -resistance 4.417E-04 -capacitance [expr {1.799E-04 * $scale}]
     set_layer_rc -corner $corner -layer Metal4 -resistance 4.346E-04 -capacitance [expr {1.631E-04 * $scale}]
     set_layer_rc -corner $corner -layer Metal5 -resistance 4.393E-04 -capacitance [expr {1.683E-04 * $scale}]
     foreach via {Via1 Via2 Via3 Via4} {
       set_layer_rc -corner $corner -via $via -resistance 2.0E-02
     }
     set_wire_rc -corner $corner -signal -resistance 1.743E-03 -capacitance [expr {1.738E-04 * $scale}]
     set_wire_rc -corner $corner -clock -resistance 1.794E-03 -capacitance [expr {1.552E-04 * $scale}]
   }

The first pass of each ECO round should take a setup margin of at least
0.3 ns on placement estimates instead of 0.05 ns, because that is the
measured gap in WNS (the worst path alone differs by 0.44 ns). The second
pass on extracted parasitics still decides. Once a nominal extraction
confirms how ``adjust_rc`` scales, the second ``adjust_rc`` of each
extraction should take 0.88, so that the fast corner carries the scaling
that sign-off assumes.

What was not checked
--------------------

The settings were not tried in a flow run. The fitted rows above re-estimate
the same r09 database, so they are an in-sample check and not a new placement
or route. A nominal extraction was not run, so the fast SPEF's scaling is
inferred from the ratio of the two files. ``5_1_grt.odb`` and
``route.guide`` were not used, because the netlist changed in the ECO rounds
and ``read_guides`` warns that it gives no estimate from guides (GRT-0008).
The 258 nets with a non-default rule are fitted with the others.

The script stops with an error on a bad input, which was shown four times:
a missing ``SPEF_SLOW`` (``cannot read build/rdc/missing.spef``), the net
lists ``tests/cases/rc_correlation/nets_bad.txt`` (``expected one net name``)
and ``nets_unknown.txt`` (``no net u_chan_c.no_such_net``), and
``damaged.spef`` as ``SPEF_FAST`` (``damaged.spef:20: cannot parse '1 *1:1
*2:A'``). Each run exited with status 1, and ``make rc-correlation`` with a
build folder that holds no ``final.odb`` stops before OpenROAD starts.
