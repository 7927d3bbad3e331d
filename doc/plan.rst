Ankaa-RDC read detector
=======================

Ankaa-RDC is the read detector of an archival optical drive. The drive reads
both sides of the disc at once, so the block holds two identical channels,
``u_chan_a`` and ``u_chan_b`` of module ``rdc_channel``, one for each optical
head. Each channel turns a stream of equalized 8-bit samples into detected bits
with an adaptive-target Viterbi detector and returns them as 16-bit words. A
ring node configures both channels from a slow daisy-chained register ring.
The block is implemented flat as one level, ``rdc``, in IHP SG13G2 at 142 MHz
(7.04 ns).

This document is the specification of the function, the memories, the clocks
and the floorplan. What is seen at the ports and registers is given in
:doc:`interface`, and the review of this plan in :doc:`design_review`.

Function
--------

Trellis
~~~~~~~

The channel uses a 16-state trellis (``STATES`` in ``rdc_pkg``). The state after
step *n* holds the last four bits, ``s = {b[n-3], b[n-2], b[n-1], b[n]}`` with
``b[n]`` in bit 0. A branch from state ``p`` with new bit ``b[n]`` leads to
``s = ((p << 1) | b[n]) & 15`` and carries the 5-bit pattern
``q = (p << 1) | b[n]``, that is ``{b[n-4] .. b[n]}``. State ``s`` has the two
predecessors ``s >> 1`` and ``8 | (s >> 1)``. Its decision bit ``dec[s]`` names
the predecessor that survives (1 for ``8 | (s >> 1)``), and the pattern of the
branch from that predecessor is ``(dec[s] << 4) | s``.

Each pattern has a level, the expected sample for that pattern. Levels are
held as 14-bit two's complement numbers with 6 fraction bits (10 bits with 2
fraction bits for the branch metrics and the tables, and 4 guard bits). The
32 levels form the level set, which adapts to the disc and is saved and loaded
for each layer and radial zone.

Branch metrics
~~~~~~~~~~~~~~

For each sample ``y`` (8-bit two's complement) and each pattern ``q`` with
level ``L[q]`` (14 bits):

.. code-block:: text

   L10   = L[q] >>> 4                       (floor to 10 bits, 2 fraction bits)
   diff  = (y << 2) - L10                   (11 bits, signed)
   mag   = min((abs(diff) + 2) >> 2, 63)    (error in sample units, rounded, 6 bits)
   bm[q] = mag * mag                        (12 bits, at most 3969)

Every branch metric of a sample that is flagged defective is 0.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Path metrics are 16-bit unsigned numbers in modulo arithmetic. For each state:

.. code-block:: text

   c0 = pm[s >> 1]     + bm[s]
   c1 = pm[8 | s >> 1] + bm[16 | s]          (both mod 2^16)
   dec[s]    = 1 if (c1 - c0) mod 2^16 >= 2^15, else 0
   pm_new[s] = dec[s] ? c1 : c0

Ties select the predecessor ``s >> 1``. With 16 states every survivor merges
within 4 steps, so two path metrics differ by at most 5 x 3969 = 19,845, which
is below 2^15. The wrapped difference therefore never misorders two metrics,
and no normalization is needed. Path metrics are 0 after a reset or a channel
clear.

Best-state search
~~~~~~~~~~~~~~~~~

The best state of a step is the state with the smallest path metric, compared
by the same wrapped difference. Of two equal metrics the lower state number
wins. The search is a tree of comparisons in two pipeline stages, four
groups of four states and then the four group winners. The wrapped comparison
is consistent over the 16 metrics because their spread is below 2^15.

Register exchange and tentative decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register exchange keeps for each state a row of 13 bits (D + 5 with
D = 8), where bit *k* of the row of state ``s`` after step *m* is ``b[m-k]`` on
the survivor path into ``s``. At each step:

.. code-block:: text

   p          = dec[s] ? (8 | s >> 1) : (s >> 1)
   row_new[s] = ((row[p] << 1) | (s & 1)) & 0x1FFF

Rows are 0 after a reset or a channel clear.

Each sample takes its tentative pattern at a fixed age in cycles, 14 cycles
after it is at the pins. At that cycle the register exchange holds the rows
after some step *m* and the best state ``bs`` of that same step. The sample of
step *n* takes ``pattern = row[bs][d+4:d]`` with ``d = m - n``, the number of
valid samples that arrived in the 8 cycles after it (so ``d`` is at most 8).
With gaps in the stream a sample is adapted from a shallower decision, and the
latency stays the same.

Level update
~~~~~~~~~~~~

A sample adapts the level of its tentative pattern when its adapt bit is set
(see below). With the level ``L`` and count ``c`` of that pattern and the step
limit ``kmax`` (register ``STEP``):

.. code-block:: text

   err = (y << 6) - L                        (15 bits, signed)
   k   = min(bitlength(c + 1), kmax)         (1 for c = 0, 7 for c = 63)
   delta = (k == 0) ? err : (err + (1 << (k - 1))) >>> k
   L_new = L + delta
   c_new = min(c + 1, 63)

The step shrinks as a level gathers updates, and ``kmax`` bounds it for
tracking. The rounding sum ``err + (1 << (k - 1))`` needs 16 bits, since it
reaches 16,384 for a sample of 127 against a level of -128. Because
``|delta| <= |err|``, ``L_new`` lies between ``L`` and the sample, so it never
overflows. Every update sees the result of every earlier
one, whatever the pattern sequence, by forwarding from each stage in flight.

Counts start at 0, and the reset level of pattern ``q = {b4 .. b0}`` is the
nominal target response 12 x (1, 2, 2, 2, 1):

.. code-block:: text

   level(q) = 12 * ( (2*b4-1) + 2*(2*b3-1) + 2*(2*b2-1) + 2*(2*b1-1) + (2*b0-1) )

in sample units (-96 to +96). ``rdc_pkg::reset_level`` gives it as a 14-bit
level.

Pipeline
~~~~~~~~

A sample at the pins in cycle *c* (captured by the clock edge that ends cycle
*c*) passes these stages. Stages carry a valid bit. The path metrics, the
register exchange and the best-state registers change only for valid samples,
behind a clock gate.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit (module)
     - work
   * - c
     - input stage (``rdc_input_stage``)
     - sample, defect, index and valid are registered next to the south pins
   * - c+1
     - branch metrics (``rdc_bmu``)
     - error against all 32 levels as they stand in this cycle, rounded and clipped
   * - c+2
     - branch metrics
     - squares, zero for a defective sample
   * - c+3
     - add-compare-select (``rdc_acs``)
     - new path metrics and the decision vector
   * - c+4, c+5
     - best-state search (``rdc_best_state``)
     - two compare stages, carrying the decision vector alongside
   * - c+5
     - register exchange (``rdc_reg_exchange``)
     - rows updated from the decision vector, aligned with the best state
   * - c+14
     - tentative decision (``rdc_tentative``)
     - pattern taken from the best state's row at depth *d*
   * - c+15
     - level update (``rdc_lms``), stage 1
     - level and count of the pattern read from the level bank
   * - c+16
     - level update, stage 2
     - new level and count, with forwarding from stages 2 and 3, and with
       ``kmax`` as ``STEP`` holds it in this cycle
   * - c+17
     - level update, stage 3
     - written into the level bank (``rdc_level_bank``) at the end of the cycle

A level written at the end of cycle c+17 is in the error stage in cycle c+18.
The adaptation latency is therefore 18 cycles: the update of a sample that is
at the pins in cycle *c* is used by the branch metrics of every sample at the
pins in cycle c+17 or later, and of none before. The requirement is 20 cycles.
Gaps in the stream do not change the figure, because the tentative decision is
taken at a fixed age in cycles.

Adapt bit
~~~~~~~~~

A sample's adapt bit is formed in the input stage, in cycle c+1, and travels
with it to the level update. It is set when all of these hold:

* the sample is valid and its adapt inhibit is clear (the inhibit is the defect
  flag in this revision),
* adaptation is enabled for the channel (``CTRL``),
* a level set is selected (``set_valid``), the sample's index equals it, and no
  swap is pending or running, and the table fill has ended.

The defect-hold revision sets the inhibit for a programmed number of cycles
after the defect flag falls. It changes only the inhibit and
``writeback_allowed``.

Survivor memory and final decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The survivor unit (``rdc_survivor``) writes each step's 16-bit decision vector
(bit *s* is ``dec[s]``) into one of four two-port banks and runs two traceback
engines, training and decode, on read port B. Steps are grouped in segments of
96 valid samples, equal to the traceback depth. Segment *k* (counted from 0
after a reset or channel clear) is written into bank ``k mod 4`` at words
``h + j``, where *j* is the step within the segment and ``h`` is 0 for even
``k div 4`` and 128 for odd, so consecutive uses of a bank alternate halves.

When the best state of the last step of segment *k* is known, the training
engine traces back through segment *k* from that state, reading words
``h+95`` down to ``h+0``:

.. code-block:: text

   s = (word[s] << 3) | (s >> 1)

and so finds the survivor's state at the end of segment *k-1*. The decode
engine then traces segment *k-1* back from that state in the same way, and
before each step it emits ``s & 1`` as the final bit of that step. The 96 bits
of a segment land in reverse order in one of two 96-bit reorder buffers, which
are used in turn. Once a segment is decoded, its buffer sends six words in six
consecutive cycles, in step order, the earliest bit of each word in bit 15.

Each engine issues one read a cycle, so a traceback takes 96 cycles plus the
read pipeline, and segment ends are at least 96 cycles apart. Training of
segment *k* uses bank ``k mod 4`` while decode of segment *k-1* uses bank
``(k-1) mod 4``, so every bank sees at most one reader and one writer. The
decode of segment *k-1* can still run when segment *k+3* begins to write
the same bank, which is why that write goes into the other half.

The bits of segment *k-1* leave after segment *k* has ended, at most 250
cycles after the last sample of segment *k* is at the pins. There is no flush:
the last bits of a burst leave as later samples arrive, so the front end keeps
the stream running.

Memories
--------

Every memory sits behind a wrapper, which ties the BIST inputs off, the bit
masks to all ones and the ``*_DLY`` inputs to 1, as the kit's datasheet asks.
Read data is captured in a register next to the macro pins with no logic in
between, because clock-to-output is 5.14 ns (2P) and 5.19 ns (1P) at the slow
corner.

.. list-table::
   :header-rows: 1

   * - memory
     - wrapper and kit macro
     - per channel
     - use
   * - survivor bank
     - ``rdc_sram_2p_256x16``, ``RM_IHPSG13_2P_256x16_c2_bm_bist`` (419.95 x 136.97 um)
     - 4
     - one decision vector a word, port A writes, port B reads
   * - reference table
     - ``rdc_sram_1p_256x32``, ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 x 118.78 um)
     - 2
     - two levels and their counts a word

That makes 12 SRAMs. A table word holds ``{L10[q+1], c[q+1], L10[q], c[q]}``
(10, 6, 10 and 6 bits). Word ``8*set + w`` of table *t* holds patterns
``q = 16t + 2w`` and ``16t + 2w + 1`` of that set. Sets 0 to 29 use words 0
to 239. A level is rounded when it is saved, ``L10 = sat((L + 8) >>> 4)``,
with saturation at 511, and takes 4 zero guard bits when it is loaded.

Table manager
~~~~~~~~~~~~~

The table manager (``rdc_table_mgr``) owns both tables. Its work, one item at a
time:

* Fill. After each core reset it writes the reset levels with zero counts into
  all 256 words of both tables, one word of each table a cycle, so no word is
  ever read before it is written, whatever the macros held at power-up.
  Swaps and ring table accesses wait for the fill.
* Ring table access. A read or write of one word, one at a time, served
  before a swap that is waiting. Ring writes do not depend on
  ``writeback_allowed``.
* Swap. A swap is pending when the latest valid index below 30 differs from
  the selected set, or no set is selected yet. It runs in four phases:

  #. Drain, 17 cycles, in which updates already in flight land. No sample
     adapts while a swap is pending or running, and 17 cycles cover the whole
     adaptation pipeline.
  #. Save, skipped when no set is selected: eight words of each table,
     ``8*old + w`` for w = 0 to 7, are written with the rounded levels and the
     counts. A word is written only in a cycle in which ``writeback_allowed``
     is high, and the sequence waits otherwise.
  #. Load: eight reads of each table at ``8*new + w``, one a cycle. Each
     word reaches the level bank two cycles after its read, four levels at a
     time.
  #. End: the loaded set becomes the selected set.

``writeback_allowed`` is the one signal that paces the save and makes the
table write enable of the save. In this revision it is low exactly while the
input stage holds a valid sample flagged defective, so a save pauses during a
defect rather than losing words. When the stream stops or the channel masks
its input, the flag no longer holds the save.

The index that a swap loads is the pending index in the last cycle before the
load. Index changes that arrive during a swap collapse to the latest one:
when the swap ends and the latest index differs from the set just loaded,
another swap follows. Indices 30 and 31 select no set, leave the selected set
and the pending index as they are, and set a sticky status bit. The first
valid index after a reset always loads its set and saves nothing, because no
set is selected then. A re-enable keeps the selected set, so the first new
index after it saves that set as usual.

Swap and fill timing
~~~~~~~~~~~~~~~~~~~~

The levels in use in each cycle set the detected bits, so the models follow
the table manager cycle by cycle. Cycle 0 is the first cycle after the core
reset synchronizer releases, and the sample at the pins in cycle 0 is the
first one taken. It is in the input stage in cycle 1.

.. list-table::
   :header-rows: 1

   * - step
     - timing
   * - fill
     - word *w* of both tables is written in cycle *w*, for w = 0 to 255; the
       table manager is idle from cycle 256
   * - pending index
     - the latest index takes the value of the input stage's index at the end
       of each cycle in which that sample is valid with an index below 30
   * - swap start
     - when the table manager is idle in cycle *y*, no table access is
       requested, a swap is pending and the channel is not disabling, the
       drain runs from cycle y+1
   * - drain
     - exactly 17 cycles
   * - save
     - in each save cycle in which ``writeback_allowed`` is high, the next of
       the eight words is written with the level bank's contents; the load
       follows the cycle that writes the eighth
   * - load
     - the set to load is the pending index in the last cycle before the load;
       reads issue in cycles L to L+7, and pair *k* is in the level bank from
       cycle L+k+3
   * - end
     - the loaded set is selected at the end of cycle L+9, and the table
       manager is idle from L+10
   * - adapt bit
     - formed in the input stage from the registers of that cycle: pending,
       running, selected set and fill state
   * - table access
     - served only while idle, one at a time; a write takes 2 cycles and a
       read 4, and neither changes the level bank

Channel disable
~~~~~~~~~~~~~~~

A channel is disabled in two steps. Its input is masked from the second
``clk`` edge after the write of ``CTRL`` takes effect, so the sample at the
first edge after it is still taken, and it waits until the table fill, a
running swap and a running ring table access have ended. A pending swap does
not start while the channel is disabling. The channel then clears every stage,
the path metrics, the register exchange, the survivor rotation, the reorder
buffers, the output valid and the pending index, and only then closes its
clock gate. The stages are cleared at the second ``clk`` edge after the table
manager becomes idle with no access requested, and no earlier than the third
edge after the write takes effect. Level updates not yet written into the level
bank are then lost, and the words of a segment that is going out stop there.
The level bank, the tables and the selected set are kept. After a core reset
the channel clock runs until the fill has ended, whatever the enable bit says.

The clear and the channel gate's enable are registered. The control state's
next value sets a clear register for each unit (input stage, branch metrics,
add-compare-select, best state, register exchange, tentative decisions, level
update, table manager, survivor memory and output stage) and one for each of
the two trellis clock gates, so that each copy leaves a flop next to its own
loads. Decoded from the control state, the clear had reached thousands of
flops and both trellis gates through one fan-out tree, and it set the worst
paths after routing. The registers carry a keep attribute, because synthesis
would merge them back into one.

When the channel is enabled again the gate opens and the clear is released
one cycle later, so the channel starts as after a reset, with its adapted
levels and its selected set. The first sample taken is the one at the third
``clk`` edge after the write takes effect. A table access to a disabled channel
ends at once as dropped, with a status bit.

Control and test
----------------

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 7.04 ns (142 MHz)
     - both channels and the register file
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - the ring node

Each reset (``rst_n`` for ``clk``, ``ring_rst_n`` for ``ring_clk``) is asserted
low asynchronously and released through a two-flop reset synchronizer
(``rdc_reset_sync``), which ``test_mode`` bypasses. The minimum lengths in
:doc:`interface` cover the reset synchronizers, the far side's flag
synchronizer and the toggle synchronizers, so that each side sees the other's
reset before any toggle that the reset changes.

Ring crossing
~~~~~~~~~~~~~

A request crosses from the ring node (``rdc_ring_node``, ``ring_clk``) to the
register file (``rdc_regs``, ``clk``) by a toggle handshake. The request
register in the ring domain holds command, address and data stable while the
request is pending, and the response register in the core domain holds the
read data stable while the acknowledge is crossing back. Only the toggles
and the reset flags pass through synchronizers (``rdc_sync``):

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - stages
   * - request toggle
     - ring node
     - register file
     - 3
   * - acknowledge toggle
     - register file
     - ring node
     - 3
   * - ring reset flag
     - ring reset synchronizer
     - register file
     - 2
   * - core reset flag
     - core reset synchronizer
     - ring node
     - 2

Each reset flag has one stage fewer than the toggles, so it always arrives
first. While a side is in reset, or sees the far side in reset, it copies the
synchronized far toggle into its own edge detector instead of detecting an
edge, so a reset of one side alone never creates or loses an edge. Toggles are
cleared by their own side's reset, and the synchronizers and edge detectors
are not reset, since they must follow the far toggle through a reset.

A request that meets a far reset ends as dropped. The ring node ends a pending
request as dropped when it sees the core reset flag. The register file
abandons a request in progress when it sees the ring reset flag and sends no
acknowledge for it, and it accepts no new request until the abandoned table
access has finished in the table manager. The ring reset does not clear the
request register.

Clock gating
~~~~~~~~~~~~

Clock gates are the kit's ``sg13g2_slgcp_1`` behind ``rdc_clock_gate``, with
``scan_en`` on the test input. They gate each channel as a whole (disable),
the trellis registers (sample valid), each level and count pair of the level
bank, the survivor read registers, the reorder buffers, the table manager's
data registers and the register file.

Scan
~~~~

Every flop is a scan flop, placed on a chain after synthesis. Chains hold at
most about 500 flops of one clock domain each, ordered by placement, with
``scan_in`` and ``scan_out`` on the west edge. In ``shift`` mode ``scan_en``
and ``test_mode`` are 1 and both clocks run at 50 ns. No chain ends on the
first stage of a synchronizer.

Floorplan
---------

The outline was fixed at RTL freeze and is now the SoC's: a die of 2182.08 x
1220.94 um (2,664,189 um2) and a core of 2162.88 x 1205.82 um (2,608,044 um2,
319 rows of 3.78 um), with the long edge south. It was derived once, from the
netlist of the frozen RTL. Its cells with scan twins and the macros took
1,356,000 um2, and 52% utilization at 1.8:1 gives a core of 1,205.8 um (rounded
up to whole rows) by 2,162.9 um (rounded up to pairs of sites), or 1.794:1. A
margin of 20 sites (9.6 um) east and west and two rows (7.56 um) north and
south carries the pins. The floorplan script takes these numbers as they
stand and reports the utilization, which was 52.0% for the registered-clear
RTL.

The planned size is about 42,000 cells, about 20,800 in each channel and
1,000 shared, as the trial synthesis gave them (run r01: 42,549 cells and
602,915 um2 of standard cells). The first estimate of 32,000 cells had the
area right and the count wrong, because the area-driven mapping builds the
datapath from small two-input gates. ``STATES`` stays at 16, since the 32
pattern references need 5-bit patterns, which a trellis of 8 states does not
have. The cell ceiling of 64,000 holds this size.

Channel A takes the west half and channel B the east half, and channel B's
floorplan is channel A's moved by half the core width. Both channels then time
alike, and the south pin order comes out as head A in, head A out, head B in,
head B out. Within each half, from the north edge down:

.. list-table::
   :header-rows: 1

   * - band
     - height (um)
     - contents
   * - survivor banks 0 and 1
     - 137
     - R0, pins facing south
   * - survivor channel
     - 80
     - write registers, read registers, traceback, bank control
   * - survivor banks 2 and 3
     - 137
     - MX, pins facing north into the survivor channel
   * - gap
     - 20
     - placement blockage
   * - reference tables 0 and 1
     - 119
     - R0, pins facing south into the table manager
   * - datapath
     - rest
     - table manager on top, level bank and branch metrics at the centre,
       add-compare-select and register exchange beside them, input stage at
       the south-west of the half and output stage at the south-east

Macros in a half sit at x = 60 and 540 um from the half's west edge, which
leaves vertical gaps of 60 um or more at both sides and in the middle for the
decision vectors and decoded bits. Positions are set by a script that finds
the macros by query, on the 0.48 um column grid and the 3.78 um row grid.
Soft blockages keep logic out of the narrow gaps.

The ring node sits in a box of 160 x 200 um against the west edge, from
y = 270 to 470 um, around its pins (y = 364 to 384 um). A fence of its own
stops the global placer, which counts the cut rows far outside a small fence
against it, so the placement script moves the ring node's cells into the box
after global placement, in the order that the placer gave them, and detailed
placement legalizes them there. The register file stays by the boundary of
the two halves, because it drives the configuration of both channels and
talks to the ring node only through the registered crossing, whose paths are
bounded by one core period.

Every SRAM signal pin has a buffer of its own placed next to it, outside the
macro's halo: an ``sg13g2_buf_4`` on each output and an ``sg13g2_buf_2`` on
each input that a gate drives. An output then drives a stub and one buffer
input, and an input sees the slew of a buffer a few microns away, whatever the
route to the logic. The buffers are kept out of resizing. At the entry to
detailed routing, every SRAM pin must stand below half of its limits (32 fF of
load on an output, 0.30 ns of slew on an input), and the route script stops
otherwise. Each stage prints its worst SRAM pin.

The power grid has Metal1 rails, Metal5 horizontal straps that also cross the
SRAM supply pins (Metal4), and TopMetal1 vertical straps that carry the
block's supply pins. TopMetal2 belongs to the SoC, which feeds the block where
its TopMetal2 straps cross the TopMetal1 straps. Signals route on Metal1 to
Metal5.

Timing budgets
--------------

At the slow corner, with a setup uncertainty of 0.21 ns, 5% derates on cells
and nets, and about 0.18 ns added to each register by its scan mux:

.. list-table::
   :header-rows: 1

   * - path
     - estimate (ns)
   * - SRAM read to capture flop: 5.19 x 1.05 + wire 0.2 + setup 0.15 + uncertainty 0.21
     - 6.0 of 7.04
   * - add-compare-select loop: flop 0.45, add 1.4, compare 1.4, select and fanout 0.9, setup 0.2, uncertainty 0.21, derate 0.2
     - 4.8
   * - input pin to input stage: 2.8 outside, buffer and wire 0.4, setup 0.2, uncertainty 0.21
     - 3.6
   * - output stage to pin: flop 0.45, wire 0.5, 3.2 outside, uncertainty 0.21
     - 4.4
   * - best-state search, each stage: two compare levels
     - 4.5
   * - level update, each stage
     - under 4

SRAM inputs need up to 0.85 ns (survivor banks) and 0.92 ns (reference tables)
of hold at the slow corner, and 0.34 and 0.37 ns at the fast corner, so hold
buffers of about 0.8 ns are expected at the SRAM inputs. SRAM clock pins are
balanced against the flops that launch to them and capture from them.

Parasitics
----------

Placement and the first pass of each ECO round time on a Steiner estimate
with one resistance and capacitance per um for signal nets and another for
clock nets (``set_wire_rc``). Global routing estimates from its guides with
values per layer and per via (``set_layer_rc``). The routed database is
extracted with the kit's OpenRCX rules, and the capacitance is scaled by 1.12
for the slow corner and 0.88 for the fast corner, with resistance left
nominal. The flow's values must carry the same corner scaling as the SPEF
that they stand in for.

On average the estimates match extraction within a few percent in
capacitance, but a single net can be off by 30% either way, and the nets of
the critical paths are mostly underestimated. You should therefore repair on
estimates with a setup margin of at least 0.3 ns and judge timing only on
extracted parasitics. You can repeat the comparison on a routed build with
``make rc-correlation``. The fitted values per layer and the settings for
the flow are given in :doc:`../runs/r12_rc_correlation`, and every stage of
the flow uses them in place of the kit's values.

Setup is repaired three times on estimates. Placement repairs to zero slack
with ideal clocks. After global routing, setup is repaired to a margin of
0.15 ns on the guides' parasitics, which read above extraction on average
(1.23 in the median) but up to 15% low on long nets before Metal5 was
corrected, so that detailed routing starts with timing nearly met. That
repair runs in up to five rounds, each repairing what the legalization of the
last one moved, until a round ends with setup met. The
routed database is then extracted, and the last stage repairs what misses
there: an SRAM output over its load limit gets a buffer, hold below zero gets
hold buffers, and setup is sized with every other cell locked. A resized cell
that legalization would move by more than 10 um goes back to its master, so
that only the resized cells' nets are rerouted. Sizing that let legalization
move neighbours made the routed database worse, because the reroute moved the
worst path by more than sizing gained (run r15: -0.127 ns routed, -0.385 ns
after 548 nets were rerouted, against -0.047 ns with the cells held in place).
The ECO rounds of ``flow/eco.tcl``, which repaired on the placement estimate
to a margin of 0.3 ns and then sized on extracted parasitics, are off for the
same reason.

Release 1.0 closed what sizing left by useful skew: the last stage delayed
the leaves of path-metric registers that captured failing paths by an
``sg13g2_buf_1`` ahead of the leaf buffer, while every sink of the leaf kept
0.05 ns on what it launched and on hold. In run r17, 8 buffers on 5 leaves of
``u_chan_a``'s trellis clock took setup from -0.047 to +0.012 ns. With the
clock tree of fanout 8 (below), every cell padded by one site in global
placement, and the global-route repair in rounds, sizing alone took setup
from -0.033 to +0.140 ns in run r25, so that step was removed
(:doc:`../runs/r27_release`).

Clock tree
----------

Each clock has its own tree, built by the flow rather than by the tool's
H-tree. The flops of ``clk`` (5,330 clock pins) and the 20 SRAM clock pins
are the sinks, and the kit's fanout limit of 8 sets the shape. A tree of
fanout 8 over 5,350 sinks has 669 leaf buffers, then 84, 11, 2 and 1 above
them, so 767 buffers in five levels. The 89 clock gates of ``clk`` take the
place of a buffer level in their branches, and each gets one buffer beside
it because its ``sg13g2_slgcp_1`` output is weak (4.8 kohm at the slow
corner). A partly filled leaf under each gate adds about 45, so the tree
needs about 900 buffers.

Every clock net is built bottom up. Its sinks are split into compact groups
of at most eight by cutting across the longer side of their bounding box,
each group gets a buffer at its centre, and the buffers are grouped again
until eight or fewer are left. A clock gate is moved to the centre of its own
top level and counts as one stage. It joins its parent's tree at the level
where its flops end up with the same number of stages as the flops beside
them, so no delay chain is needed below it. Each tree starts at an
``sg13g2_buf_16`` beside its clock pin. Each SRAM gets a leaf of its own
beside its clock pins, grouped with the leaves of the registers around it.

Leaves keep free sinks at the places that the defect-hold revision extends,
so that a new flop of a change made with new cells joins a leaf there within
the fanout limit:

.. list-table::
   :header-rows: 1

   * - place
     - registers
     - leaf size
   * - input stage of each channel
     - ``s1_*``
     - 6
   * - save sequencer of each channel
     - ``u_tables.state*``, ``u_tables.step*`` (11 registers)
     - 4
   * - register file
     - ``u_regs.*``
     - 6

A leaf counts at a place only when the nearest clock gate above it is the
channel's own gate (``u_gate``), not the table manager's data-register gate.
The clock tree script reports the free sinks at each place and stops when a
place has fewer than 8. Leaves of 6 would split the 11 save registers 6 and
5, with 5 free sinks, so those take leaves of 4.

Buffers are sized to their load. The slow-corner Liberty tables give a drive
resistance of 1.27 kohm for ``sg13g2_buf_4``, 0.61 for ``sg13g2_buf_8`` and
0.31 for ``sg13g2_buf_16``, with 0.08 to 0.11 ns of intrinsic delay. A buffer
takes the smallest size that keeps resistance times load under about 70 ps
(55 fF, 115 fF and above). A leaf drives eight flop clock pins of 2.8 fF and
about 100 um of wire at the fitted clock RC of run r12 (1.79 ohm and 0.155 fF
per um), so about 38 fF, and an ``sg13g2_buf_4`` takes 0.16 to 0.24 ns there
depending on its input slew. The trunk from the clock pin on the south edge
to the far corner of a channel is about 2,300 um, which is split over four
stages. The Elmore delay of a 600 um segment is 0.05 ns, well below a
buffer's, so the tree has no repeaters between its branch points. The
stage delays set the targets below.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - target
     - derivation
   * - insertion delay of ``clk``, latest register
     - at most 2.2 ns
     - eight stages from the root to the deepest flops at about 0.22 ns,
       plus 0.2 ns of trunk wire and 10% for routing
   * - spread of the register arrivals of ``clk``
     - at most 0.6 ns
     - a gate stage is up to 0.08 ns slower than a buffer stage and a path
       passes two gates (0.16 ns), loads within the sizing rule move a
       stage by 0.035 ns over up to seven unshared stages (0.25 ns), and
       the trunk's Elmore delay differs by 0.16 ns between near and far
       branches
   * - SRAM clock against its registers
     - within 0.2 ns
     - the SRAM read path takes 6.0 of 7.04 ns, and the inputs need hold
   * - clock network power, typical corner with the workload
     - at most 13 mW
     - about 10 uW for each of 900 buffers at 142 MHz (a leaf switches
       38 fF at 1.2 V) less the gated branches, so about 11 mW

Arrivals are taken midway between the early and the late timing of each
register, as for the port budgets, so the on-chip variation derates of the
constraints are not counted as skew. The two channels exchange no data, so
the spread that matters for setup and hold is the one inside a channel, the
register file and the ring node, which the whole-clock figure bounds.

Spare cells
-----------

From release 1.2 the base carries spare cells, so that a change made after
the base layers are fixed (the defect-hold revision first) needs Metal1 to
Metal5 and their vias only. ``flow/spares.tcl`` adds them to the netlist
after the power grid and before placement, as fixed cells in groups named
``spare_<n>``, each cell named ``spare_<n>_<cell>_<k>`` after its master
without the ``sg13g2_`` prefix. The RTL does not change.

A grid group holds the cells that a small fix is made of:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - the design's own scan flop with reset
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 3 each
     - general logic
   * - ``sg13g2_inv_2``
     - 2
     - inversion and a little drive
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``,
       ``sg13g2_mux2_1``
     - 1 each
     - counters, enables and selects
   * - ``sg13g2_buf_4``
     - 1
     - a long wire
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold repair
   * - ``sg13g2_tielo``
     - 4
     - ties

That is 20 cells and 296 um2, 16 of them usable. The kit's fanout limit of 8
binds the ties too, and the 29 spare inputs of a group need four. Every
spare output is left open.

A unit group sits beside each place that the defect-hold change touches,
and every unit group holds at least two spare flops, because a change to a
unit's control usually needs a register beside it. The mix of the input stage
and register file groups comes from the revision's new logic synthesized onto
the spare types alone, with half as many again of each type:

.. list-table::
   :header-rows: 1

   * - group
     - new logic there
     - spare mix
   * - input stage of each channel (``input_a``, ``input_b``)
     - 4 flops, 9 ``nand2``, 7 ``nor2``, 6 ``inv_2``, 5 ``o21ai``, 4
       ``a21oi``, 3 ``xor2``, with the hold selects folded in
     - 6 flops, 14 ``nand2``, 11 ``nor2``, 9 ``inv_2``, 8 ``o21ai``, 6
       ``a21oi``, 5 ``xor2``, and 6 ``mux2`` for selects kept apart, one
       ``buf_4`` and one delay cell
   * - register file (``regs``)
     - 4 flops, 4 ``mux2``, 4 ``a21oi`` and 4 ``inv_2`` for the field and its
       read-back
     - 6 of each, 3 ``nand2`` and 3 ``nor2`` for decoding, one ``buf_4`` and
       one delay cell
   * - table manager and level update of each channel (``tables_a``,
       ``tables_b``, ``lms_a``, ``lms_b``)
     - rewiring and at most one gate
     - the grid mix, 2 flops included

The mixes were derived from the release 1.2 patch. The release 1.3 patch, with
its flag, takes 5 flops and 25 to 31 gates at each input stage, 12 of the 14
``nand2`` among them, and the rest of its gates from grid groups (run r31).

Each group has a ``tielo`` for every eight of its spare inputs, so the input
stage groups hold 85 cells and 18 ties. The unit groups are placed at the
centroid of their unit's registers in a trial placement, which is the
placement script itself stopped after global placement. The table manager
groups stand instead by the gates that read ``s1_defect`` for
``writeback_allowed`` and the adapt bit, found by their connections. Global
placement pushes logic away from a fixed group, so further trials with every
group in place move each of them by half its offset from those gates, until
its flops lie within 50 um of them (at most five trials). The floorplan check
holds every flop of these groups within 60 um of the gates. Grid groups lie on a
pitch of 180 x 172 um over the datapath rows of both halves, 46 in all. No
group lies in the ring node's box, in a macro halo, in a blockage or above
the lowest macro, which keeps the survivor channels and the gaps between
SRAMs free.

A spare flop is a working scan flop in the base. Its clock pin is a sink of
an ordinary leaf of ``clk``, with no clock gate above it, its reset is the
synchronized core reset whatever its neighbours use, its scan pins are on a
chain in placement order, and only its D pin is tied. A register that it
replaces in a unit behind a clock gate therefore needs a select that holds
its value (D from Q).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - groups
     - 7 unit and 46 grid
   * - spare cells
     - 1,210, of which 118 flops and 244 ties
   * - spare area
     - 17,703 um2
   * - utilization at the start (target 52% within one point)
     - 52.58% with spares, 51.90% without
   * - expected clock power of the spare flops
     - about 1.1 mW (about 10 uW for each flop with its share of the tree)

The two power goals (13 mW for the clock network, 68 mW in all) keep that
margin over release 1.1 (11.51 and 65.64 mW).

A change made in metal alone keeps to two rules of the kit that a new cell
would otherwise settle:

* The patch adds to a base net no more loads than the fanout limit of 8
  leaves free, and takes further loads from an equal base net with room. A
  base net that has no equal net with room is split over two spare
  ``buf_4``, its own loads included, and the base paths through it are
  timed again.
* A rerouted net that breaks the antenna ratio is routed again with a
  jumper to Metal5 at each load, never higher, because a diode would be a
  new cell. The ECO writes the jumpers as route guides (see
  ``eco/README.rst``).

A register that the change adds takes a spare flop of the unit group of its
hierarchy, and a gate the free spare of its type that keeps its wires
shortest. Logic that reads a late net from the pins is split on that net, so
that it passes one spare ``mux2`` before the flop.

Defect-hold revision
--------------------

A later revision freezes adaptation and table write-back for 0 to 15 cycles
after a defect, set by ``CTRL[11:8]``. It adds the 4-bit field in ``rdc_regs``
and, in the input stage of each channel, a 4-bit down counter (``hold_count``)
and a flag flop (``freeze``) that registers the whole adapt inhibit. The flag
takes the next value of ``s1_defect`` ORed with the zero test of the counter's
next value, so it equals ``s1_defect | (hold_count != 0)`` in every cycle with
a valid sample in the input stage, and the same samples are held as with an
unregistered inhibit. The flag is reset and cleared with the counter, so a core
reset or a channel disable clears both in the same cycle. The revision then
holds 14 flops: the field, and the counter and the flag of each channel.

The adapt gate and the gate that makes ``writeback_allowed`` in the table
manager read the flag in place of ``s1_defect``, so the revision adds no gate
on the ``writeback_allowed`` path, which has 0.36 ns of slack here. Because the
hold is taken at the input stage, it covers the samples that arrive during it,
which reach the level update 17 cycles later. The base already carries the
inhibit and paces the save on ``writeback_allowed``, so the revision only
drives them from the flag.

The clock tree keeps free sinks on the leaves of the input stage registers and
the register file (see Clock tree). The 15 ``s1_*`` flops of a channel sit on
at least three leaves of at most six, which leaves at least six free sinks for
its five new flops within the kit's fanout limit of 8. The change is a scripted
ECO on the routed database.
