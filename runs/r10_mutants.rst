Mutants after the per-unit clear
================================

Commit d4e2be5 registers the channel clear once per unit and gives each
trellis clock gate its own copy. On that RTL
``signoff run signoff/rdc.toml --only bench,coverage,mutants -j 2`` passed both
mutant bars, with seven survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 525 s
         note: survivor 13 (all): rtl/rdc_sram_2p_256x16.sv:16: u_chan_b.u_levels.g_entry[0].u_gate.clk
               inverted at pin A_CLK of u_chan_b.u_survivor.u_bank3.u_macro
         note: survivor 14 (all): rtl/rdc_channel.sv:121: u_chan_b.control_state is never reset
         note: survivor 93 (control): rtl/rdc_channel.sv:150: bit 0 of a constant inverted in
               'control_state == MASK', in the logic of u_chan_b.u_tables.tbl_req

.. list-table::
   :header-rows: 1

   * - survivor
     - place
     - change
   * - 13
     - ``rdc_sram_2p_256x16.sv:16``
     - write clock of survivor bank 3 of channel B inverted
   * - 14
     - ``rdc_channel.sv:121``
     - no reset on ``control_state`` of channel B
   * - 15
     - ``rdc_clock_gate.sv:10``
     - clock gate of channel A held open
   * - 21
     - ``rdc_survivor.sv:194``
     - ``capture_q[0]`` of channel A set instead of cleared by the clear
   * - 93
     - ``rdc_channel.sv:150``
     - table request of channel B passed in RUN only, not in MASK
   * - 98
     - ``rdc_survivor.sv:194``
     - ``train_update`` of channel B set instead of cleared by the clear
   * - 102
     - ``rdc_survivor.sv:183``
     - no reset on ``train_capture`` of channel A

Survivor 14 is new with this RTL, and 14 and 93 can be seen at the ports. A
channel that is disabled during the fill waits in MASK until the fill ends,
because the table manager is busy. Without its reset, ``control_state`` stays
in MASK through a core reset, since the table manager held in FILL keeps
``busy`` high, and after the release the channel masks its input for the
whole new fill. No run asserted ``rst_n`` while a channel was in MASK.
Survivor 93 needs a table access that reaches the channel in MASK, which
takes a disable, an enable and the access inside one fill. At 7.04 ns the
fill lasts about 46 ring cycles, and the third of three full frames is
updated 98 ring cycles after the first, so no run could place them.

Two steps were added to the bench (commit c2078b1). ``core_reset`` writes
CTRL to 0x30 during a fill, asserts ``rst_n`` again 12 ring cycles after that
update while both channels wait in MASK, and compares every word after the
release. ``disable`` runs two rounds, one per channel, with ``clk`` at 20 ns
so that the fill lasts about 129 ring cycles. Each round releases a core
reset 9 ring cycles before the first update and sends back to back a CTRL
write that disables the channel, a CTRL write of 0x33 and a read of table 1
word 42. The read must end done with the reset word, and both channels must
run again. A scratch build with a monitor on ``control_state`` (not
committed) showed the read reaching the channel in MASK 39 cycles of 20 ns
before the fill ended, and the second reset of ``core_reset`` landing 60
cycles after MASK began and about 145 before the fill would have ended. The
clock returns to its nominal period before the channels stream again, so the
throughput and latency figures come from unchanged runs.

Each new step was seen to fail on the mutant it targets, in the mutant runs
of the sign-off (``mutants/runs/14.log`` and ``93.log``):

.. code-block:: text

   680704.6 ns  ERROR channel B segment 0 not out 250 cycles after segment 1 ended
   682190.1 ns  ERROR channel B word 5117 is 5619, expected fb30
   1614901.0 ns  ERROR disable, read in MASK: request 272a00000000 ended with flags 0010, expected done
   1614901.0 ns  ERROR disable: read of channel B in MASK gives 00000000, expected 0000e800

``signoff run signoff/rdc.toml --only design,bench,coverage,mutants -j 2`` on
c2078b1 gave:

.. list-table::
   :header-rows: 1

   * - figure
     - d4e2be5
     - c2078b1
     - bar
   * - mutants, all
     - 26 of 30
     - 27 of 30
     - 26
   * - mutants, control
     - 17 of 20
     - 18 of 20
     - 14
   * - line and branch coverage
     - 99.5%, 98.8%
     - 99.5%, 98.8%
     - 90%
   * - throughput
     - 284.09 Mb/s
     - 284.09 Mb/s
     - 284
   * - adaptation latency
     - 18 cycles
     - 18 cycles
     - 20
   * - bench, 12 runs
     - 9.6 s
     - 8.2 s
     -

The bench times are from a shared machine. The simulated time grew by 17 us
in ``core_reset`` and by 52 us in ``disable``.

Five survivors remain, and none can be seen at the ports in a zero-delay
simulation. Survivor 13 writes the same word half a cycle earlier from the
same registered inputs, and no read meets that address within the half
cycle, because a segment is read only after its last step is written.
Survivor 15 keeps clocking channel A while every stage is held in clear,
which only costs power. Survivors 21 and 98 add one capture or one traceback
update after a clear, which is overwritten before any use. Survivor 102 drops
the reset of ``train_capture``, which the reset synchronizer's two release
edges load with the reset value of ``train_issue``. Assertions on internal
state could see most of them, but the design check does not allow the bench
to reach inside ``dut``, and the mutant runs simulate a flattened netlist of
``rdc`` in which no internal name is kept.

Gate simulation and the rest of the sign-off were not run with the new
steps. The 20 ns rounds leave about 20 ring cycles of margin against the end
of the fill, which should cover the random ring phase of the gate runs.
