Run r29: the defect-hold revision in metal alone
================================================

Run r29 made the defect-hold revision on the spare cells of run r28's base
(:doc:`r28_spares`) with Metal1 to Metal5 and their vias alone, in four
attempts. Each attempt ran the ECO stage on the same base database and read
the setup slack of the extracted result. The frozen check passed in every
attempt that reached sign-off, with no cell added, removed, moved or
resized, and ``equiv`` proved the revision against the patched RTL.

The patch
---------

The patch finder guards the changed readers of a signal pin by pin instead
of moving every reader of a net. The table manager's two readers of
``s1_defect`` in each channel (the nand2 that makes ``writeback_allowed`` and
a nor4 of the adapt bit) take ``s1_defect`` ORed with ``hold_count != 0``,
and the branch metric unit's 194 readers keep ``s1_defect``. The read-back
of ``CTRL[11:8]`` selects ``ctrl_hold`` into ``rsp_data[8..11]``. The
patch maps onto 93 to 103 spare gates and 12 spare flops, against 190 gates
and 12 flops of the all-layer ECO, and all 18,831 endpoints are proved equal
to the revised netlist.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - setup at slow
   * - 1
     - guards mapped with the registers' data, onto the nearest spares
     - -2.10 ns
   * - 2
     - guards mapped apart for delay, each by the table manager's readers
     - -0.554 ns with the router's default pin access, -0.586 ns with one
       access point per pin as the base (4 and 8 threads alike)
   * - 3
     - each guard folded into the gate that it feeds (the readers of the
       ``writeback_allowed`` nand2 move to the new gate), registers placed
       by their guards
     - -0.990 ns
   * - 4
     - as 3, with the mapping chosen for the fewest logic levels
     - -0.984 ns

Attempt 2 is the one in ``flow/eco_metal.tcl``. Attempts 3 and 4 lost
because the folded gate, a ``sg13g2_nand2_1``, drives the four loads of the
base's ``sg13g2_nand2_2`` 115 um away (0.58 ns), and ABC shared the zero test
between both guards of a channel, which put one net across both.

Cause
-----

``writeback_allowed`` has 0.36 ns of slack in the base, and the guard lies
on its path. In the base ``s1_defect`` reaches the table manager's nand2 at
2.39 ns. The hold counter's bits must reach it as early, but the spare flops
nearest the table manager's save logic (``u_chan_a.cell_20506`` at
899.5, 555.7 um) are two in grid group 46 and two in group 47, 134 and 154 um
away, and the next two 185 um away. A far flop's clock-to-output alone takes
0.80 ns into 0.12 pF. Attempt 2's worst path:

.. code-block:: text

   spare_35_sdfrbpq_1_1/Q (sg13g2_sdfrbpq_1)   0.801   2.279
   spare_4_inv_2_1/Y (sg13g2_inv_2)            0.333   2.612
   spare_34_nand2_1_2/Y (sg13g2_nand2_1)       0.152   2.764
   spare_34_nor2_1_2/Y (sg13g2_nor2_1)         0.134   2.898
   spare_34_nand2_1_1/Y (sg13g2_nand2_1)       0.481   3.380
   u_chan_a.cell_20506/Y (sg13g2_nand2_2)      0.237   3.616
   ...
   u_chan_a.u_tables.g_port[0].wdata_q[23]$_DFFE_PN0P_/D     8.617
   slack (VIOLATED)                                         -0.554

A spare group with flops beside the table manager's save logic would close
it, which changes the base. The revision in metal alone also breaks the
antenna ratio on about 7 rerouted nets (no diode may be added) and leaves one
base net (``cell_663/Y``) at a fanout of 16, where the all-layer ECO splits
its loads onto buffers. These three stay open in ``tb/pending``.

Release 1.2 therefore delivers the all-layer ECO on the new base, which
``make signoff`` builds as before, and builds the metal-only revision beside
it (``make eco-metal``, ``signoff/rdc_eco_metal.toml``).
