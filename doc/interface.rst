Interface
=========

You connect the block to the front end and the formatter of each head on the
south edge, to the register ring and the test controller on the west edge,
and to the SoC's supply straps on TopMetal2. This page gives what you see at
the ports and in the ring registers, and the outcome wherever two requests
meet on one resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 142 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, asserted low
   * - ``a_in_valid``, ``b_in_valid``
     - in
     - 1
     - ``clk``
     - a sample is presented in this cycle
   * - ``a_in_sample``, ``b_in_sample``
     - in
     - 8
     - ``clk``
     - equalized sample, two's complement
   * - ``a_in_defect``, ``b_in_defect``
     - in
     - 1
     - ``clk``
     - the sample lies in a defect
   * - ``a_in_index``, ``b_in_index``
     - in
     - 5
     - ``clk``
     - layer and zone index of the sample, 0 to 29; 30 and 31 select no set
   * - ``a_out_valid``, ``b_out_valid``
     - out
     - 1
     - ``clk``
     - a detected word is presented in this cycle
   * - ``a_out_word``, ``b_out_word``
     - out
     - 16
     - ``clk``
     - 16 detected bits, the earliest in bit 15
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, asserted low
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - serial frame from the previous node
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - copy the frame into the request register
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - serial frame to the next node
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - both
     - scan chain outputs, low until the chains are stitched

``SCAN_CHAINS`` is set in ``rdc_pkg``. In functional use tie ``scan_en``,
``test_mode`` and ``scan_in`` low.

Sample and word ports
---------------------

A sample is taken at each rising edge of ``clk`` at which ``*_in_valid`` is
high. There is no back-pressure in either direction, and the stream may have
gaps of any length. A detected word is presented for exactly one cycle with
``*_out_valid``. The words of one segment (96 samples) come in six consecutive
cycles, unless a channel disable cuts them short. The bits of the samples in
segment *k* leave after segment *k+1* has ended, at most 250 cycles after the
last sample of segment *k+1* was taken. The block has no flush, so the front
end keeps the stream running to move the last bits of a burst out.

Each output bit is the final decision of one sample, in sample order. Segments
count from the first sample after a core reset or a channel re-enable, and the
first segment's words come out like any other.

The adaptation latency is 18 cycles. A sample taken at the edge that ends
cycle *c* updates the level of its tentative pattern, and that update is used
by the branch metrics of every sample taken in cycle c+17 or later, and of no
sample before.

Ring
----

Frame
~~~~~

The block's ring segment is one 48-bit frame register. At each rising edge of
``ring_clk`` with ``ring_update`` low, the frame shifts by one bit, ``ring_in``
enters bit 0, and bit 47 is at ``ring_out``, which is the register's own
output. At an edge with ``ring_update`` high the frame does not shift: it is
copied into the request register, and the frame is loaded with the response.
Send a frame MSB first, 48 shifts, then one update. The response leaves MSB
first with the next 48 shifts, while other nodes' frames keep shifting
through.

.. list-table::
   :header-rows: 1

   * - bits
     - request frame
     - response frame
   * - 47:44
     - command: 1 write, 2 read, others no request
     - ``{done, dropped, overrun, 0}``
   * - 43:32
     - address
     - address of the previous request
   * - 31:0
     - write data
     - read data of the previous request, 0 for a write or a drop

Updates
~~~~~~~

.. list-table::
   :header-rows: 1

   * - case at the update
     - request
     - frame loaded with
   * - no request pending
     - a write or read is accepted and becomes pending
     - the result register, which is then cleared
   * - a request still pending
     - refused, the pending one goes on
     - overrun set, all other bits 0
   * - the core seen in reset
     - refused, and reported dropped at the next update
     - the result register
   * - the ring node in reset
     - none, the update is ignored
     - nothing, the frame stays 0

The result register holds ``done`` and the read data when the pending request
completes, or ``dropped`` when it meets a core reset or is a table access to a
disabled channel. A request to an address that the map does not list
completes with read data 0. A register access completes in at most 8
``ring_clk`` cycles after its update. A register access acts at the fourth
rising edge of ``clk`` after the ``ring_clk`` edge of its update, or at the
fifth when a synchronizer stage resolves late. A write takes effect at that
edge, a read returns the value that the register holds just before it, and a
table access is requested to the table manager from the cycle that follows it.
A table access completes in at most 16 when the table manager is idle, and
otherwise after the wait that the table under "Where requests meet" gives (at
most 256 core cycles, or 46 ``ring_clk`` cycles, during the fill). Updates 49
cycles apart, one full frame, therefore never overrun, except during the fill
and while a table access waits for a save held by defects. Meanwhile every
update is refused with overrun, a ring reset does not end the wait, and so a
long defect during a save holds off every ring access to the block until the
defect ends or the stream stops. An update that comes before the access has
completed is refused with overrun. Within the bounds above, the cycle in which
the access completes is free.

Register map
~~~~~~~~~~~~

Addresses are 12 bits and name 32-bit registers. Unlisted bits read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x52444301
     - identification
   * - 0x001
     - ``CTRL``
     - 0
     - RW
     - 1
     - channel A enable
   * -
     -
     - 1
     - RW
     - 1
     - channel B enable
   * -
     -
     - 4
     - RW
     - 1
     - channel A adaptation enable
   * -
     -
     - 5
     - RW
     - 1
     - channel B adaptation enable
   * -
     -
     - 11:8
     - RO
     - 0
     - reserved for the defect hold count of a later revision
   * - 0x002
     - ``STATUS``
     - 0, 1
     - RO
     -
     - channel A, B running (clock gate open)
   * -
     -
     - 4, 5
     - RO
     -
     - channel A, B table fill done
   * - 0x100, 0x200
     - ``STEP``
     - 3:0
     - RW
     - 7
     - ``kmax``, the largest step shift of the level update
   * - 0x101, 0x201
     - ``EVENTS``
     - 0
     - W1C
     - 0
     - sticky: a valid sample had index 30 or 31
   * -
     -
     - 1
     - W1C
     - 0
     - sticky: the index changed during a swap and was collapsed
   * -
     -
     - 2
     - W1C
     - 0
     - sticky: a table access was dropped because the channel was disabled
   * - 0x102, 0x202
     - ``ZONE``
     - 4:0
     - RO
     - 0
     - selected set
   * -
     -
     - 8
     - RO
     - 0
     - a set is selected
   * -
     -
     - 9
     - RO
     -
     - a swap is pending or running
   * - 0x400 to 0x7FF
     - tables
     - 31:0
     - RW
     - fill
     - table word: ``addr[9]`` channel (0 A, 1 B), ``addr[8]`` table, ``addr[7:0]`` word

Page 0x100 is channel A's and page 0x200 channel B's. A table word holds
``{L10[q+1], c[q+1], L10[q], c[q]}`` for patterns ``q = 16*table + 2*(word mod
8)`` and ``q+1`` of set ``word div 8``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table access during the fill after a core reset
     - waits until the fill ends (256 cycles), then is served
   * - table access while a swap is running
     - waits for the swap to end, and is served before the next swap starts;
       the wait is at most 48 cycles plus the cycles in which
       ``writeback_allowed`` holds the save
   * - table access and a pending swap in the same cycle
     - the table access is served first
   * - table write to the selected set
     - the table changes, the level bank does not; the next save of that set
       overwrites the word
   * - table access to a disabled channel
     - ends at once as dropped, ``EVENTS[2]`` set
   * - index change while a swap is pending or running
     - collapses to the latest valid index below 30, ``EVENTS[1]`` set when
       a swap was running, that is for a valid sample with an index below 30
       that differs from the latest index and is in the input stage in
       cycles y+1 to L+9 of :doc:`plan`, Swap and fill timing, from the first
       drain cycle to the last load cycle but not in cycle y or L+10
   * - index 30 or 31
     - no swap, no adaptation, ``EVENTS[0]`` set, levels kept
   * - ``EVENTS`` bit cleared by a write at the edge at which its event occurs
     - the bit stays set
   * - updates of one pattern in consecutive cycles
     - each sees every earlier one; the result is the same as if they were
       applied one at a time
   * - channel disable during the fill, a swap or a table access
     - the input is masked from the second ``clk`` edge after the write takes
       effect, so the sample at the first edge after it is still taken, and
       the channel clears and stops after the fill, swap or access has ended
   * - ring update while a request is pending
     - refused with overrun, the pending request goes on
   * - defect during a save
     - the save pauses while a valid defective sample is in the input stage
       and then goes on; no word is lost

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 240 ns, six ``ring_clk`` periods, with both clocks running
     - both channels, the level bank (to the reset levels), the selected set,
       the register file, and ends a pending ring request as dropped; the
       fill follows
     - the ring node's frame and request register
   * - ``ring_rst_n``
     - 240 ns, six ``ring_clk`` periods, with both clocks running
     - the frame, the pending flag, the result register; the register file
       abandons a request in progress
     - the request register, the register file and the channels

At power-up assert both resets together. Call R the first ``clk`` edge at
which ``rst_n`` is sampled high. The reset synchronizer releases at edge R+1,
and the first sample taken is the one presented for edge R+2. Samples
presented earlier are ignored. The table fill then runs for
256 cycles. At the first two ``ring_clk`` edges after ``ring_rst_n`` rises the
frame stays 0 and does not shift, and an update is ignored. While the ring
node sees the core in reset an update is refused as dropped.

In ``shift`` mode (``scan_en`` and ``test_mode`` high, both clocks at 50 ns)
the chains shift and no function is defined.

Supplies
--------

The block's supply pins are its TopMetal1 straps, 4 um wide, which run north
to south over the whole core. ``VSS`` straps lie at x = 29.76 + 100.8 k um and
``VDD`` straps 50.4 um east of them. TopMetal2 is left to the SoC. Its
east-west straps must cross every TopMetal1 strap of their net at least every
200 um, because the static drop of 3% per rail is met only with the block fed
there. The sign-off IR run feeds ``VDD`` at y = 100 + 200 j um and ``VSS``
20 um above it (j = 0 to 5), where such straps would cross.
