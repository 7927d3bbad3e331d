diff --git a/doc/interface.rst b/doc/interface.rst
index 52fcb3d..fb7d245 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -128,6 +128,20 @@ cycle *c* updates the level of its tentative pattern, and that update is used
 by the branch metrics of every sample taken in cycle c+17 or later, and of no
 sample before.
 
+Defect hold
+~~~~~~~~~~~
+
+A sample taken with ``*_in_defect`` high adapts no level. With ``CTRL[11:8]``
+set to N, the N cycles that follow the last defective sample of a burst are a
+hold. When that sample is taken in cycle *c*, the samples taken in cycles c+1
+to c+N adapt no level, and the sample of cycle c+N+1 adapts as usual. Cycles
+without a sample count, and a defective sample inside a hold starts the N
+cycles again. The detected bits of held samples come out as usual.
+
+A save of a level set writes no word in the cycle after a defective or held
+sample is taken, and goes on in the next cycle that has no such sample, so it
+loses no word. With N = 0 the block behaves exactly as without the hold.
+
 Ring
 ----
 
@@ -249,9 +263,9 @@ ignore writes.
    * -
      -
      - 11:8
-     - RO
+     - RW
      - 0
-     - reserved for the defect hold count of a later revision
+     - defect hold N, in cycles (see "Defect hold")
    * - 0x002
      - ``STATUS``
      - 0, 1
@@ -313,6 +327,10 @@ ignore writes.
      - fill
      - table word: ``addr[9]`` channel (0 A, 1 B), ``addr[8]`` table, ``addr[7:0]`` word
 
+``CTRL`` holds the enables, the adaptation enables and the hold in one word,
+so change one field by reading ``CTRL`` and writing it back with that field
+changed. A write of the hold alone (0x00000F00) also disables both channels.
+
 Page 0x100 is channel A's and page 0x200 channel B's. A table word holds
 ``{L10[q+1], c[q+1], L10[q], c[q]}`` for patterns ``q = 16*table + 2*(word mod
 8)`` and ``q+1`` of set ``word div 8``.
@@ -357,9 +375,17 @@ Where requests meet
        the channel clears and stops after the fill, swap or access has ended
    * - ring update while a request is pending
      - refused with overrun, the pending request goes on
-   * - defect during a save
-     - the save pauses while a valid defective sample is in the input stage
-       and then goes on; no word is lost
+   * - defect or defect hold during a save
+     - the save pauses in each cycle after a defective or held sample is
+       taken, and then goes on; no word is lost
+   * - ``CTRL[11:8]`` written during a hold
+     - the running hold keeps its length; the new N applies from the next
+       defective sample
+   * - ``CTRL[11:8]`` written during a defect
+     - the hold after the defect takes the N that ``CTRL`` holds in the cycle
+       after the last defective sample is taken
+   * - channel disabled during a hold
+     - the hold ends with the clear; the channel starts again with no hold
 
 Resets
 ------
@@ -373,15 +399,16 @@ Resets
      - keeps
    * - ``rst_n``
      - 240 ns, six ``ring_clk`` periods, with both clocks running
-     - both channels, the level bank (to the reset levels), the selected set,
-       the register file, and ends a pending ring request as dropped; the
-       fill follows
+     - both channels and their defect holds, the level bank (to the reset
+       levels), the selected set, the register file (``CTRL[11:8]`` to 0),
+       and ends a pending ring request as dropped; the fill follows
      - the ring node's frame and request register
    * - ``ring_rst_n``
      - 240 ns, six ``ring_clk`` periods, with both clocks running
      - the frame, the pending flag, the result register; the register file
        abandons a request in progress
-     - the request register, the register file and the channels
+     - the request register, the register file and the channels, whose
+       defect holds run on
 
 At power-up assert both resets together. Call R the first ``clk`` edge at
 which ``rst_n`` is sampled high. The reset synchronizer releases at edge R+1,
diff --git a/doc/plan.rst b/doc/plan.rst
index f09420d..cd04f91 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -10,6 +10,11 @@ ring node configures both channels from a slow daisy-chained register ring.
 The block is implemented flat as one level, ``rdc``, in IHP SG13G2 at 142 MHz
 (7.04 ns).
 
+This is the defect-hold revision of the block. After a defect it keeps
+adaptation and table write-back frozen for a programmed number of cycles
+(``CTRL[11:8]``). With that field at its reset value 0 it behaves exactly as
+the base revision.
+
 This document is the specification of the function, the memories, the clocks
 and the floorplan. What is seen at the ports and registers is given in
 :doc:`interface`, and the review of this plan in :doc:`design_review`.
@@ -190,15 +195,14 @@ Adapt bit
 A sample's adapt bit is formed in the input stage, in cycle c+1, and travels
 with it to the level update. It is set when all of these hold:
 
-* the sample is valid and its adapt inhibit is clear (the inhibit is the defect
-  flag in this revision),
+* the sample is valid and its adapt inhibit is clear (the inhibit is set for a
+  sample flagged defective and for a sample inside a defect hold),
 * adaptation is enabled for the channel (``CTRL``),
 * a level set is selected (``set_valid``), the sample's index equals it, and no
   swap is pending or running, and the table fill has ended.
 
-The defect-hold revision sets the inhibit for a programmed number of cycles
-after the defect flag falls. It changes only the inhibit and
-``writeback_allowed``.
+The defect hold sets the inhibit for a programmed number of cycles after a
+defect, as given under "Defect-hold revision" below.
 
 Survivor memory and final decisions
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -298,10 +302,11 @@ time:
   #. End: the loaded set becomes the selected set.
 
 ``writeback_allowed`` is the one signal that paces the save and makes the
-table write enable of the save. In this revision it is low exactly while the
-input stage holds a valid sample flagged defective, so a save pauses during a
-defect rather than losing words. When the stream stops or the channel masks
-its input, the flag no longer holds the save.
+table write enable of the save. It is low exactly while the input stage holds a
+valid sample whose adapt inhibit is set, that is, a sample flagged defective or
+one inside a defect hold. A save therefore pauses during a defect and its hold
+rather than losing words. When the stream stops or the channel masks its
+input, no held sample is in the input stage and the save goes on.
 
 The index that a swap loads is the pending index in the last cycle before the
 load. Index changes that arrive during a swap collapse to the latest one:
@@ -876,27 +881,64 @@ that it passes one spare ``mux2`` before the flop.
 Defect-hold revision
 --------------------
 
-A later revision freezes adaptation and table write-back for 0 to 15 cycles
-after a defect, set by ``CTRL[11:8]``. It adds the 4-bit field in ``rdc_regs``
-and, in the input stage of each channel, a 4-bit down counter (``hold_count``)
-and a flag flop (``freeze``) that registers the whole adapt inhibit. The flag
-takes the next value of ``s1_defect`` ORed with the zero test of the counter's
-next value, so it equals ``s1_defect | (hold_count != 0)`` in every cycle with
-a valid sample in the input stage, and the same samples are held as with an
-unregistered inhibit. The flag is reset and cleared with the counter, so a core
-reset or a channel disable clears both in the same cycle. The revision then
-holds 14 flops: the field, and the counter and the flag of each channel.
-
-The adapt gate and the gate that makes ``writeback_allowed`` in the table
-manager read the flag in place of ``s1_defect``, so the revision adds no gate
-on the ``writeback_allowed`` path, which has 0.36 ns of slack here. Because the
-hold is taken at the input stage, it covers the samples that arrive during it,
-which reach the level update 17 cycles later. The base already carries the
-inhibit and paces the save on ``writeback_allowed``, so the revision only
-drives them from the flag.
-
-The clock tree keeps free sinks on the leaves of the input stage registers and
-the register file (see Clock tree). The 15 ``s1_*`` flops of a channel sit on
-at least three leaves of at most six, which leaves at least six free sinks for
-its five new flops within the kit's fanout limit of 8. The change is a scripted
-ECO on the routed database.
+This revision keeps adaptation and table write-back frozen for N cycles after a
+defect, where N is ``CTRL[11:8]`` (0 to 15, reset value 0). The field is
+shared by both channels. Each input stage holds a 4-bit down counter,
+``hold_count``, and the hold lasts while it is not 0. The adapt inhibit is a
+flop of its own, ``freeze``, which takes the next values of ``s1_defect`` and
+the counter:
+
+.. code-block:: text
+
+   hold_next = 0                        channel clear
+             = CTRL[11:8]               valid defective sample in the input stage
+             = hold_count - 1           otherwise, while hold_count is not 0
+
+   hold_count <= hold_next              0 at core reset
+   freeze     <= !clear & (next s1_defect | (hold_next != 0))
+                                        0 at core reset
+
+   inhibit           = freeze
+   writeback_allowed = !(s1_valid & inhibit)
+
+The inhibit goes into the adapt bit, which travels with the sample to
+``rdc_lms``, and into ``writeback_allowed`` beside the tables, so both freezes
+cover the same samples. When the last defective sample of a burst is at the
+pins in cycle *c*, the samples at the pins in cycles c+1 to c+N do not adapt,
+and the sample of cycle c+N+1 is the first that can. The count runs in cycles,
+so gap cycles inside the hold count, and a save goes on in a gap because no
+held sample is in the input stage. A defective sample inside a hold loads the
+counter again, so the hold ends N cycles after the last defective sample.
+Because the hold is taken at the input stage, the held samples reach the level
+update 17 cycles later, and the adaptation latency stays 18 cycles.
+
+The field is read only when a defective sample loads the counter:
+
+* A write during a hold leaves that hold running with its old count. The new
+  value applies from the next defective sample.
+* A write during a defect applies to the hold that follows it when the write
+  lands before the last defective sample has left the input stage.
+* The ring reset changes neither the field nor the counters, so a hold runs on
+  through it.
+* A core reset sets the field, both counters and both flags to 0.
+* A channel disable clears the counter and the flag with the other stages, so
+  a re-enabled channel starts with no hold.
+
+The flag differs from ``s1_defect | (hold_count != 0)`` only while the core
+reset holds it (from the assertion to the first clock edge after the release)
+and in the cycle after an edge at which clear is high. The flag and the
+counter are 0 there, while ``s1_defect``, which is neither reset nor cleared,
+can still be 1. ``s1_valid`` is 0 in those cycles too, and both readers AND
+the flag with ``s1_valid``, so the flag is exact wherever it is used. An
+assertion in ``rdc_input_stage`` checks the equality in every cycle with a
+valid sample.
+
+The revision adds the field (``ctrl_hold`` in ``rdc_regs``), and the counter
+and the flag of each input stage, 14 flops in all. The adapt gate and the gate
+that makes ``writeback_allowed`` read the flag where the base reads
+``s1_defect``, so the revision adds no gate on the ``writeback_allowed`` path,
+which has 0.36 ns of slack in the base. Placement keeps spare room near the
+input stage and the table manager, and the clock tree keeps leaves of at most 6
+sinks near ``rdc_lms``, ``rdc_table_mgr`` and ``rdc_regs``, so that the new
+flops join existing leaves within the kit's fanout limit of 8. The change is a
+scripted ECO on the routed database.
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 533ab02..cc29356 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -345,6 +345,88 @@ def check_swap_timing():
           f"{pause}-{resume - 1}, words 3-7 written in {resume}-{resume + 4}, set 3 reloaded")
 
 
+# Check the defect hold
+
+def adapt_flags(stimulus, hold_cycles, changes=()):
+    channel = model.Channel()
+    channel.hold_cycles = hold_cycles
+    flags = {}
+    for cycle, pins in enumerate(stimulus):
+        for when, value in changes:
+            if when == cycle:
+                channel.hold_cycles = value
+        channel.cycle(*pins)
+        if channel.tentative:
+            pin_cycle, _, _, adapt = channel.tentative[-1]
+            flags[pin_cycle] = adapt
+    return flags
+
+
+def check_hold_window(flags, last_defect, held, label):
+    for cycle in range(last_defect + 1, last_defect + held + 1):
+        if cycle in flags:
+            expect(not flags[cycle], f"{label}: sample of pin cycle {cycle} adapted inside the hold")
+    free = last_defect + held + 1
+    expect(flags.get(free), f"{label}: sample of pin cycle {free} did not adapt after the hold")
+    expect(flags.get(last_defect - 1) is not None, f"{label}: no sample before the defect")
+
+
+def check_defect_hold():
+    for length in (1, 40):
+        for hold in (0, 1, 15):
+            stimulus, _ = steady_stimulus(1400)
+            for cycle in range(1000, 1000 + length):
+                stimulus[cycle] = stimulus[cycle][:2] + (True,) + stimulus[cycle][3:]
+            flags = adapt_flags(stimulus, hold)
+            last = 1000 + length - 1
+            expect(flags[999] and not any(flags[cycle] for cycle in range(1000, last + 1)),
+                   f"hold {hold}: defective samples adapted or the sample before them did not")
+            check_hold_window(flags, last, hold, f"hold {hold} after {length} defective samples")
+    print("check hold: 0, 1 and 15 cycles after 1 and 40 defective samples, the next sample adapts")
+
+    # Restart the hold inside a hold, count gap cycles, keep a hold over a field change
+    stimulus, _ = steady_stimulus(1400, gaps=set(range(1201, 1206)))
+    for cycle in (1000, 1006, 1007, 1008, 1200, 1300):
+        stimulus[cycle] = stimulus[cycle][:2] + (True,) + stimulus[cycle][3:]
+    flags = adapt_flags(stimulus, 15, changes=((1302, 2),))
+    check_hold_window(flags, 1008, 15, "defect inside a hold")
+    check_hold_window(flags, 1200, 15, "hold over a gap")
+    check_hold_window(flags, 1300, 15, "field written during a hold")
+    print("check hold: a defect inside a hold restarts it, gap cycles count, a field written "
+          "during a hold applies from the next defect")
+
+
+def save_cycles(stimulus, hold_cycles):
+    channel = model.Channel()
+    channel.hold_cycles = hold_cycles
+    written = []
+    for cycle, pins in enumerate(stimulus):
+        phase, word = channel.phase, channel.phase_cycle
+        channel.cycle(*pins)
+        if phase == "save" and (channel.phase != "save" or channel.phase_cycle != word):
+            written.append(cycle)
+    return written, [list(table) for table in channel.tables]
+
+
+def check_hold_save():
+    stimulus, _ = steady_stimulus(1600, index=3)
+    change = 1000
+    for cycle in range(change, 1600):
+        stimulus[cycle] = stimulus[cycle][:3] + (7,)
+    for cycle in range(change + 22, change + 25):
+        stimulus[cycle] = stimulus[cycle][:2] + (True,) + stimulus[cycle][3:]
+    base, base_tables = save_cycles(stimulus, 0)
+    held, held_tables = save_cycles(stimulus, 15)
+    start = change + SAVE_OFFSET
+    expect(base == [start, start + 1, start + 2] + [start + 6 + word for word in range(5)],
+           f"save without hold in cycles {base}")
+    expect(held == base[:3] + [cycle + 15 for cycle in base[3:]], f"save with hold 15 in cycles {held}")
+    saved = [table[8 * 3:8 * 3 + 8] for table in held_tables]
+    expect(saved == [table[8 * 3:8 * 3 + 8] for table in base_tables], "hold changed the saved words")
+    print(f"check hold: save words 3-7 in cycles {base[3]}-{base[-1]} without hold, "
+          f"{held[3]}-{held[-1]} with hold 15, same words saved")
+
+
 # Run the workload
 
 def workload_plans():
@@ -421,6 +503,8 @@ def main():
             check_noiseless()
             check_latency()
             check_swap_timing()
+            check_defect_hold()
+            check_hold_save()
 
         print("workload: building the stimulus")
         stimulus_a, stimulus_b, head_a, head_b = build_workload()
diff --git a/model/rdc_model.py b/model/rdc_model.py
index 93f4acb..bc64b74 100644
--- a/model/rdc_model.py
+++ b/model/rdc_model.py
@@ -196,6 +196,7 @@ class Channel:
     def reset(self):
         self.adapt_enable = True
         self.kmax = 7
+        self.hold_cycles = 0
         self.enabled = True
         self.levels = [reset_level(pattern) for pattern in range(PATTERNS)]
         self.counts = [0] * PATTERNS
@@ -224,6 +225,7 @@ class Channel:
     def _clear_pipeline(self):
         self.cycle_count = 0
         self.input_stage = InputStage()
+        self.hold_left = 0
         self.zone_request = 0
         self.zone_valid = False
         self.path_metrics = [0] * STATES
@@ -311,10 +313,11 @@ class Channel:
         # Sample the control state of this cycle
         pending = self.pending
         running = self.running_swap
-        adapt = (stage.valid and not stage.defect and self.adapt_enable and self.set_valid
+        inhibit = stage.defect or self.hold_left > 0
+        adapt = (stage.valid and not inhibit and self.adapt_enable and self.set_valid
                  and stage.index == self.selected_set and not pending and not running
                  and self.fill_done)
-        writeback_allowed = not (stage.valid and stage.defect)
+        writeback_allowed = not (stage.valid and inhibit)
 
         # Flag events
         if stage.valid and stage.index >= SETS:
@@ -360,6 +363,12 @@ class Channel:
             self.zone_request = stage.index
             self.zone_valid = True
 
+        # Restart the defect hold at each defective sample
+        if stage.valid and stage.defect:
+            self.hold_left = self.hold_cycles
+        elif self.hold_left:
+            self.hold_left -= 1
+
         # Register the input stage
         if valid:
             self.input_stage = InputStage(True, to_signed(sample, SAMPLE_BITS), bool(defect),
@@ -491,6 +500,7 @@ class RingRegisters:
             for position, channel in enumerate(self.channels):
                 data |= int(channel.enabled) << position
                 data |= int(channel.adapt_enable) << (4 + position)
+            data |= self.channels[0].hold_cycles << 8
             return Response(data=data)
         if address == 0x002:
             data = 0
@@ -523,6 +533,7 @@ class RingRegisters:
             for position, channel in enumerate(self.channels):
                 channel.enabled = bool((data >> position) & 1)
                 channel.adapt_enable = bool((data >> (4 + position)) & 1)
+                channel.hold_cycles = (data >> 8) & 0xF
             return Response()
         channel = self._page(address)
         offset = address & 0xFF
diff --git a/rtl/rdc.sv b/rtl/rdc.sv
index 7301ecb..13b01b4 100644
--- a/rtl/rdc.sv
+++ b/rtl/rdc.sv
@@ -48,6 +48,7 @@ module rdc
   logic [1:0]              cfg_enable;
   logic [1:0]              cfg_adapt;
   logic [7:0]              cfg_kmax;
+  logic [3:0]              cfg_hold;
   logic [1:0]              sts_running;
   logic [1:0]              sts_fill_done;
   logic [2*INDEX_BITS-1:0] sts_set;
@@ -118,6 +119,7 @@ module rdc
     .cfg_enable        (cfg_enable),
     .cfg_adapt         (cfg_adapt),
     .cfg_kmax          (cfg_kmax),
+    .cfg_hold          (cfg_hold),
     .sts_running       (sts_running),
     .sts_fill_done     (sts_fill_done),
     .sts_set           (sts_set),
@@ -148,6 +150,7 @@ module rdc
     .cfg_enable        (cfg_enable[0]),
     .cfg_adapt         (cfg_adapt[0]),
     .cfg_kmax          (cfg_kmax[3:0]),
+    .cfg_hold          (cfg_hold),
     .sts_running       (sts_running[0]),
     .sts_fill_done     (sts_fill_done[0]),
     .sts_set           (sts_set[0 +: INDEX_BITS]),
@@ -178,6 +181,7 @@ module rdc
     .cfg_enable        (cfg_enable[1]),
     .cfg_adapt         (cfg_adapt[1]),
     .cfg_kmax          (cfg_kmax[7:4]),
+    .cfg_hold          (cfg_hold),
     .sts_running       (sts_running[1]),
     .sts_fill_done     (sts_fill_done[1]),
     .sts_set           (sts_set[INDEX_BITS +: INDEX_BITS]),
diff --git a/rtl/rdc_channel.sv b/rtl/rdc_channel.sv
index ed3a1af..0f2ffab 100644
--- a/rtl/rdc_channel.sv
+++ b/rtl/rdc_channel.sv
@@ -15,6 +15,7 @@ module rdc_channel
   input  logic                   cfg_enable,
   input  logic                   cfg_adapt,
   input  logic [3:0]             cfg_kmax,
+  input  logic [3:0]             cfg_hold,
   output logic                   sts_running,
   output logic                   sts_fill_done,
   output logic [INDEX_BITS-1:0]  sts_set,
@@ -169,6 +170,7 @@ module rdc_channel
     .in_sample  (in_sample),
     .in_defect  (in_defect),
     .in_index   (in_index),
+    .cfg_hold   (cfg_hold),
     .s1_valid   (s1_valid),
     .s1_sample  (s1_sample),
     .s1_defect  (s1_defect),
@@ -285,7 +287,6 @@ module rdc_channel
     .clear             (clear[TABLE_UNIT]),
     .s1_valid          (s1_valid),
     .s1_index          (s1_index),
-    .s1_defect         (s1_defect),
     .s1_inhibit        (s1_inhibit),
     .cfg_adapt         (cfg_adapt),
     .hold_swaps        (hold_swaps),
diff --git a/rtl/rdc_input_stage.sv b/rtl/rdc_input_stage.sv
index c2a8d8b..2217cd1 100644
--- a/rtl/rdc_input_stage.sv
+++ b/rtl/rdc_input_stage.sv
@@ -11,6 +11,7 @@ module rdc_input_stage
   input  logic [SAMPLE_BITS-1:0] in_sample,
   input  logic                   in_defect,
   input  logic [INDEX_BITS-1:0]  in_index,
+  input  logic [3:0]             cfg_hold,
   output logic                   s1_valid,
   output logic [SAMPLE_BITS-1:0] s1_sample,
   output logic                   s1_defect,
@@ -35,7 +36,58 @@ module rdc_input_stage
     end
   end
 
-  // Adapt inhibit
-  assign s1_inhibit = s1_defect;
+  logic [3:0] hold_count;
+  logic [3:0] hold_next;
+  logic       freeze;
+
+  // Count the defect hold
+  // Every valid defective sample reloads the count, so the hold ends N cycles
+  // after the last one. A field written during a hold applies from the next
+  // defect.
+  always_comb begin
+    if (clear) begin
+      hold_next = '0;
+    end else if (s1_valid && s1_defect) begin
+      hold_next = cfg_hold;
+    end else if (hold_count != '0) begin
+      hold_next = hold_count - 1'b1;
+    end else begin
+      hold_next = '0;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hold_count <= '0;
+    end else begin
+      hold_count <= hold_next;
+    end
+  end
+
+  // Register the adapt inhibit
+  // The flag takes the next values of s1_defect and the count, so the table
+  // manager reads a flop and the writeback_allowed path gains no gate. The
+  // clear term is explicit because s1_defect is never cleared, and without it
+  // a stale defect flag would set the flag in the cycle after a clear.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      freeze <= 1'b0;
+    end else begin
+      freeze <= !clear && ((in_valid ? in_defect : s1_defect) || hold_next != '0);
+    end
+  end
+
+  assign s1_inhibit = freeze;
+
+  // Check the flag in every cycle with a valid sample, the only cycles that its
+  // readers use. After a clear or a reset it is 0 while s1_defect may be 1.
+`ifndef SYNTHESIS
+  always_ff @(posedge clk) begin
+    if (s1_valid) begin
+      assert (freeze == (s1_defect || hold_count != '0))
+        else $error("freeze %0b against s1_defect %0b and hold_count %0d", freeze, s1_defect, hold_count);
+    end
+  end
+`endif
 
 endmodule
diff --git a/rtl/rdc_regs.sv b/rtl/rdc_regs.sv
index 4c60999..9b6fc22 100644
--- a/rtl/rdc_regs.sv
+++ b/rtl/rdc_regs.sv
@@ -18,6 +18,7 @@ module rdc_regs
   output logic [1:0]             cfg_enable,
   output logic [1:0]             cfg_adapt,
   output logic [7:0]             cfg_kmax,
+  output logic [3:0]             cfg_hold,
   input  logic [1:0]             sts_running,
   input  logic [1:0]             sts_fill_done,
   input  logic [2*INDEX_BITS-1:0] sts_set,
@@ -67,6 +68,7 @@ module rdc_regs
   logic [DATA_BITS-1:0] read_data;
   logic [1:0]           ctrl_enable;
   logic [1:0]           ctrl_adapt;
+  logic [3:0]           ctrl_hold;
   logic [3:0]           step_a;
   logic [3:0]           step_b;
   logic [2:0]           events_a;
@@ -156,7 +158,7 @@ module rdc_regs
     read_data = '0;
     case (req_addr)
       ADDR_ID: read_data = BLOCK_ID;
-      ADDR_CTRL: read_data[5:0] = {ctrl_adapt, 2'b00, ctrl_enable};
+      ADDR_CTRL: read_data[11:0] = {ctrl_hold, 2'b00, ctrl_adapt, 2'b00, ctrl_enable};
       ADDR_STATUS: read_data[5:0] = {sts_fill_done, 2'b00, sts_running};
       ADDR_STEP_A: read_data[3:0] = step_a;
       ADDR_EVENTS_A: read_data[2:0] = events_a;
@@ -190,12 +192,14 @@ module rdc_regs
     if (!rst_n) begin
       ctrl_enable <= 2'b11;
       ctrl_adapt <= 2'b11;
+      ctrl_hold <= 4'd0;
       step_a <= 4'd7;
       step_b <= 4'd7;
     end else if (register_access && is_write) begin
       if (req_addr == ADDR_CTRL) begin
         ctrl_enable <= req_data[1:0];
         ctrl_adapt <= req_data[5:4];
+        ctrl_hold <= req_data[11:8];
       end
       if (req_addr == ADDR_STEP_A) begin
         step_a <= req_data[3:0];
@@ -209,6 +213,7 @@ module rdc_regs
   assign cfg_enable = ctrl_enable;
   assign cfg_adapt = ctrl_adapt;
   assign cfg_kmax = {step_b, step_a};
+  assign cfg_hold = ctrl_hold;
 
   // EVENTS, sticky and write 1 to clear
   // A new event wins over a clear in the same cycle.
diff --git a/rtl/rdc_table_mgr.sv b/rtl/rdc_table_mgr.sv
index 565d40d..44e00f7 100644
--- a/rtl/rdc_table_mgr.sv
+++ b/rtl/rdc_table_mgr.sv
@@ -9,7 +9,6 @@ module rdc_table_mgr
   input  logic                           clear,
   input  logic                           s1_valid,
   input  logic [INDEX_BITS-1:0]          s1_index,
-  input  logic                           s1_defect,
   input  logic                           s1_inhibit,
   input  logic                           cfg_adapt,
   input  logic                           hold_swaps,
@@ -114,7 +113,7 @@ module rdc_table_mgr
   logic                              access_start;
 
   // Paces the save and gates its table writes
-  assign writeback_allowed = !(s1_valid && s1_defect);
+  assign writeback_allowed = !(s1_valid && s1_inhibit);
 
   // Swap condition
   assign pending = zone_req_valid && (!set_valid || zone_req != cur_set);
diff --git a/tb/rdc_tb.sv b/tb/rdc_tb.sv
index db37ba4..addda2c 100644
--- a/tb/rdc_tb.sv
+++ b/tb/rdc_tb.sv
@@ -120,6 +120,7 @@ module rdc_tb;
   logic [4:0] history [2];
 
   // Case replay
+  string case_dir = "tests/cases";
   bit replay_on = 1'b0;
   int case_cycles = 0;
   logic [31:0] case_stimulus [CASE_CYCLES_MAX];
@@ -994,11 +995,18 @@ module rdc_tb;
     foreach (models[ch][m]) models[ch][m].kmax = kmax;
   endtask
 
-  task automatic write_ctrl(logic [DATA_BITS-1:0] value);
-    ring_write(ADDR_CTRL, value);
+  function automatic void set_model_ctrl(logic [DATA_BITS-1:0] value);
     for (int ch = 0; ch < 2; ch++) begin
-      foreach (models[ch][m]) models[ch][m].adapt_enable = value[4 + ch];
+      foreach (models[ch][m]) begin
+        models[ch][m].adapt_enable = value[4 + ch];
+        models[ch][m].hold_cycles = value[11:8];
+      end
     end
+  endfunction
+
+  task automatic write_ctrl(logic [DATA_BITS-1:0] value);
+    ring_write(ADDR_CTRL, value);
+    set_model_ctrl(value);
   endtask
 
   task automatic run_wait_status(logic [DATA_BITS-1:0] mask, logic [DATA_BITS-1:0] value, string label);
@@ -1646,6 +1654,271 @@ module rdc_tb;
     drain("defects");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Defect hold
+
+  logic [4:0] base_zone [2];
+
+  task automatic defect_burst(int ch, int cycles);
+    defect_on[ch] = 1'b1;
+    wait_cycles(cycles);
+    defect_on[ch] = 1'b0;
+  endtask
+
+  // Bursts of different lengths on both heads that end in the same cycle
+  task automatic defect_bursts(int cycles_a, int cycles_b);
+    fork
+      begin
+        if (cycles_b > cycles_a) wait_cycles(cycles_b - cycles_a);
+        defect_burst(0, cycles_a);
+      end
+      begin
+        if (cycles_a > cycles_b) wait_cycles(cycles_a - cycles_b);
+        defect_burst(1, cycles_b);
+      end
+    join
+  endtask
+
+  // Select sets with target levels and zero counts. The counts saved later give the number of
+  // samples that adapted, so one sample held too long or too short shows in the set.
+  task automatic select_fresh_sets(int set_a, int set_b);
+    for (int ch = 0; ch < 2; ch++) begin
+      offset_levels(ch, 0, 0, 0);
+      write_set(ch, ch ? set_b : set_a);
+    end
+    zone[0] = 5'(set_a);
+    zone[1] = 5'(set_b);
+    wait_idle(0, "defects, hold");
+    wait_idle(1, "defects, hold");
+    wait_cycles(40);
+  endtask
+
+  // Swap back to the base sets and read the fresh ones, whose counts must still be short of 63
+  task automatic check_fresh_sets(int set_a, int set_b, string label);
+    int most;
+    zone[0] = base_zone[0];
+    zone[1] = base_zone[1];
+    wait_idle(0, label);
+    wait_idle(1, label);
+    wait_cycles(100);
+    for (int ch = 0; ch < 2; ch++) begin
+      most = 0;
+      for (int i = 0; i < 16; i++) begin
+        logic [31:0] word;
+        word = models[ch][0].table_read(i / 8, 8 * (ch ? set_b : set_a) + i % 8);
+        if (int'(word[5:0]) > most) most = int'(word[5:0]);
+        if (int'(word[21:16]) > most) most = int'(word[21:16]);
+      end
+      if (most >= 63) error($sformatf("%s: a count of channel %s saturated, so the set no longer counts updates",
+                                      label, channel_name(ch)));
+      else note($sformatf("%s: largest count of channel %s is %0d", label, channel_name(ch), most));
+    end
+    check_set(0, set_a, label);
+    check_set(1, set_b, label);
+  endtask
+
+  // Write CTRL and end the defects at the ring edge of the update. The register takes the write
+  // four clk edges later, inside the hold that the last defective samples have started, and the
+  // models take it after three, once they have loaded their holds. The streams pause while the
+  // result is collected, to keep the counts of fresh sets short of 63.
+  task automatic write_ctrl_in_hold(logic [DATA_BITS-1:0] value, string label);
+    frame_t request;
+    frame_t response;
+    request = request_frame(COMMAND_WRITE, ADDR_CTRL, value);
+    fork
+      ring_frame(request, response);
+      begin
+        @(posedge ring_clk iff ring_update_drive);
+        defect_on[0] = 1'b0;
+        defect_on[1] = 1'b0;
+        wait_cycles(3);
+        set_model_ctrl(value);
+        wait_cycles(40);
+        set_streams(1'b0);
+      end
+    join
+    check_single_result(request, '0, label);
+    set_streams(1'b1);
+  endtask
+
+  task automatic test_defect_hold();
+    int holds [3] = '{0, 1, 15};
+    int start;
+    frame_t request;
+    frame_t response;
+
+    base_zone = zone;
+    set_streams(1'b1);
+    wait_cycles(300);
+
+    // Hold after one defective sample on A and a long defect on B
+    foreach (holds[i]) begin
+      note($sformatf("defects: hold of %0d cycles after 1 defective sample on A and 40 on B", holds[i]));
+      write_ctrl(32'h33 | 32'(holds[i]) << 8);
+      select_fresh_sets(10, 11);
+      for (int round = 0; round < 3; round++) begin
+        defect_bursts(1, 40);
+        wait_cycles(50 + 7 * round);
+      end
+      if (holds[i] == 15) begin
+        note("defects: defect inside a hold on A, a gap inside a hold on B");
+        defect_burst(0, 1);
+        wait_cycles(5);
+        defect_burst(0, 3);
+        defect_burst(1, 1);
+        stream_on[1] = 1'b0;
+        wait_cycles(6);
+        stream_on[1] = 1'b1;
+        wait_cycles(60);
+      end
+      check_fresh_sets(10, 11, $sformatf("defects, hold %0d", holds[i]));
+    end
+
+    // Pause a save on A. On B, hold the start of a save and stop the stream inside the hold, which
+    // lets the save go on.
+    note("defects: saves paused and resumed by holds of 15 cycles");
+    offset_levels(0, 0, 0, 0);
+    write_set(0, 12);
+    offset_levels(1, 0, 0, 0);
+    write_set(1, 13);
+    zone[0] = 5'd12;
+    zone[1] = 5'd13;
+    fork
+      begin
+        wait_cycles(22);
+        defect_burst(0, 3);
+        if (models[0][0].state != MANAGER_SAVE) error("defects: the burst on A ended outside the save");
+      end
+      begin
+        wait_cycles(6);
+        defect_burst(1, 6);
+        if (models[1][0].state != MANAGER_DRAIN) error("defects: the burst on B ended outside the drain");
+        wait_cycles(4);
+        stream_on[1] = 1'b0;
+        wait_cycles(8);
+        if (models[1][0].state != MANAGER_SAVE) error("defects: the gap on B ended outside the save");
+        stream_on[1] = 1'b1;
+      end
+    join
+    wait_idle(0, "defects, hold over a save");
+    wait_idle(1, "defects, hold over a save");
+    wait_cycles(300);
+    check_fresh_sets(12, 13, "defects, set selected after a held save");
+    check_set(0, base_zone[0], "defects, save paused by a hold");
+    check_set(1, base_zone[1], "defects, save started after a hold");
+
+    // Write the field while holds run and while defects run
+    note("defects: field written in mid-hold and during a defect");
+    select_fresh_sets(14, 15);
+    defect_on[0] = 1'b1;
+    defect_on[1] = 1'b1;
+    write_ctrl_in_hold(32'h233, "defects, CTRL written in a hold");
+    wait_cycles(60);
+    for (int round = 0; round < 2; round++) begin
+      defect_bursts(1, 10);
+      wait_cycles(60);
+    end
+    defect_on[0] = 1'b1;
+    defect_on[1] = 1'b1;
+    write_ctrl(32'h733);
+    wait_cycles(5);
+    defect_on[0] = 1'b0;
+    defect_on[1] = 1'b0;
+    wait_cycles(60);
+    check_fresh_sets(14, 15, "defects, field writes");
+    expect_register(ADDR_CTRL, 32'h733, "defects, CTRL after writes in a hold");
+
+    // Disable A in mid-hold, and start its stream again as soon as it runs
+    note("defects: channel A disabled in mid-hold and enabled again");
+    write_ctrl(32'hF33);
+    select_fresh_sets(16, 17);
+    stream_on[1] = 1'b0;
+    defect_on[0] = 1'b1;
+    request = request_frame(COMMAND_WRITE, ADDR_CTRL, 32'hF32);
+    fork
+      ring_frame(request, response);
+      begin
+        @(posedge ring_clk iff ring_update_drive);
+        defect_on[0] = 1'b0;
+        stream_on[0] = 1'b0;
+        deadline_on[0] = 1'b0;
+      end
+    join
+    check_single_result(request, '0, "defects, A disabled in a hold");
+    wait_status(32'h1, 32'h0, "defects, A disabled in a hold");
+    quiet[0] = 1'b1;
+    feed[0] = 1'b0;
+    request = request_frame(COMMAND_WRITE, ADDR_CTRL, 32'hF33);
+    fork
+      ring_frame(request, response);
+      begin
+        @(posedge ring_clk iff ring_update_drive);
+        wait_cycles(8);
+        clear_models(0);
+        quiet[0] = 1'b0;
+        feed[0] = 1'b1;
+        deadline_on[0] = 1'b1;
+        stream_on[0] = 1'b1;
+        wait_cycles(40);
+        stream_on[0] = 1'b0;
+      end
+    join
+    check_single_result(request, '0, "defects, A enabled after a hold");
+    stream_on[0] = 1'b1;
+    wait_cycles(100);
+    check_fresh_sets(16, 17, "defects, disable in a hold");
+    stream_on[1] = 1'b1;
+
+    // Ring reset in mid-hold, which leaves the field and the holds running
+    note("defects: ring reset in mid-hold");
+    select_fresh_sets(18, 19);
+    defect_bursts(1, 20);
+    wait_cycles(3);
+    ring_reset();
+    wait_cycles(60);
+    defect_bursts(1, 20);
+    wait_cycles(60);
+    check_fresh_sets(18, 19, "defects, ring reset in a hold");
+    expect_register(ADDR_CTRL, 32'hF33, "defects, CTRL after a ring reset");
+
+    // Core reset in mid-hold on A. A write that disables B lands in the fill that follows, and a
+    // second core reset comes while B waits for the fill to end. After it the field reads 0, no
+    // hold follows a defect, and B takes samples from the first cycle as A does.
+    note("defects: core reset in mid-hold, and again while B waits to be disabled");
+    zone[0] = 5'd20;
+    zone[1] = 5'd21;
+    wait_idle(0, "defects, hold");
+    wait_idle(1, "defects, hold");
+    wait_cycles(100);
+    defect_burst(0, 20);
+    wait_cycles(3);
+    core_reset_assert();
+    start = ring_bits;
+    fork
+      write_ctrl(32'hF31);
+      begin
+        wait (ring_bits >= start + 40);
+        core_reset_release();
+      end
+      begin
+        @(posedge ring_clk iff ring_update_drive);
+        wait_cycles(60);
+        if (models[1][0].state != MANAGER_FILL) error("defects: the second core reset missed the fill");
+        core_reset();
+      end
+    join
+    set_model_ctrl(CTRL_RESET);
+    wait_idle(0, "defects, hold");
+    wait_idle(1, "defects, hold");
+    for (int round = 0; round < 2; round++) begin
+      defect_bursts(1, 40);
+      wait_cycles(40);
+    end
+    check_fresh_sets(20, 21, "defects, core reset in a hold");
+    expect_register(ADDR_CTRL, CTRL_RESET, "defects, CTRL after a core reset in a hold");
+    drain("defects, hold");
+  endtask
+
   // ---------------------------------------------------------------------------
   // clip
 
@@ -2047,9 +2320,11 @@ module rdc_tb;
     // Write and read each field
     note("ring: CTRL and STEP fields");
     begin
-      logic [DATA_BITS-1:0] written [8] = '{32'h0, 32'h1, 32'h2, 32'h10, 32'h20, 32'hFFFF_FFFF, 32'h0000_0F00, 32'h33};
-      logic [DATA_BITS-1:0] readback [8] = '{32'h0, 32'h1, 32'h2, 32'h10, 32'h20, 32'h33, 32'h0, 32'h33};
-      for (int i = 0; i < 8; i++) begin
+      logic [DATA_BITS-1:0] written [10] = '{32'h0, 32'h1, 32'h2, 32'h10, 32'h20, 32'hFFFF_FFFF, 32'h0000_0F00,
+                                             32'h0000_0A21, 32'hFFFF_F0CC, 32'h33};
+      logic [DATA_BITS-1:0] readback [10] = '{32'h0, 32'h1, 32'h2, 32'h10, 32'h20, 32'hF33, 32'hF00, 32'hA21, 32'h0,
+                                              32'h33};
+      for (int i = 0; i < 10; i++) begin
         write_ctrl(written[i]);
         expect_register(ADDR_CTRL, readback[i], "ring, CTRL");
       end
@@ -2591,10 +2866,11 @@ module rdc_tb;
       case_words_b[i] = 17'h1FFFF;
     end
     for (int i = 0; i < 4; i++) case_counts[i] = 32'hFFFF_FFFF;
-    $readmemh("tests/cases/workload.hex", case_stimulus);
-    $readmemh("tests/cases/workload_a.exp", case_words_a);
-    $readmemh("tests/cases/workload_b.exp", case_words_b);
-    $readmemh("tests/cases/workload.count", case_counts);
+    note($sformatf("case: reading the workload from %s", case_dir));
+    $readmemh({case_dir, "/workload.hex"}, case_stimulus);
+    $readmemh({case_dir, "/workload_a.exp"}, case_words_a);
+    $readmemh({case_dir, "/workload_b.exp"}, case_words_b);
+    $readmemh({case_dir, "/workload.count"}, case_counts);
 
     case_cycles = 0;
     while (case_cycles < CASE_CYCLES_MAX && case_stimulus[case_cycles][31:30] == 2'b00) case_cycles++;
@@ -2606,7 +2882,7 @@ module rdc_tb;
     expected_b = decimal_count(case_counts[1]);
     note($sformatf("case: %0d cycles, %0d and %0d expected words", case_cycles, count_a, count_b));
     if (case_cycles == 0 || count_a == 0 || count_b == 0 || case_counts[0] === 32'hFFFF_FFFF) begin
-      error("case: tests/cases/workload files are missing or empty");
+      error($sformatf("case: the workload files in %s are missing or empty", case_dir));
       return;
     end
     if (expected_a != count_a || expected_b != count_b) begin
@@ -2653,6 +2929,7 @@ module rdc_tb;
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     void'($value$plusargs("period_ns=%f", clk_period_ns));
+    void'($value$plusargs("cases=%s", case_dir));
     ring_phase_ns = $urandom_range(1, 39000) / 1000.0;
     for (int ch = 0; ch < 2; ch++) begin
       rdc_channel_model main_model;
@@ -2712,6 +2989,7 @@ module rdc_tb;
     wait (test_started);
     if (test_name == "defects") begin
       test_defects();
+      test_defect_hold();
       finish_run();
     end
   end
diff --git a/tb/rdc_tb_model.sv b/tb/rdc_tb_model.sv
index 394c22b..6332acd 100644
--- a/tb/rdc_tb_model.sv
+++ b/tb/rdc_tb_model.sv
@@ -27,6 +27,7 @@ package rdc_tb_model_pkg;
 
     bit          adapt_enable;
     bit [3:0]    kmax;
+    bit [3:0]    hold_cycles;
     int          latency;
     logic [15:0] words[$];
     bit          event_invalid_index;
@@ -55,6 +56,7 @@ package rdc_tb_model_pkg;
     logic [7:0]  s1_sample;
     bit          s1_defect;
     logic [4:0]  s1_index;
+    int          hold_left;
 
     // Table manager
     manager_state_t state;
@@ -86,6 +88,7 @@ package rdc_tb_model_pkg;
     function void reset();
       adapt_enable = 1'b1;
       kmax = 4'd7;
+      hold_cycles = 4'd0;
       event_invalid_index = 1'b0;
       event_collapse = 1'b0;
 
@@ -131,6 +134,7 @@ package rdc_tb_model_pkg;
       bit pending;
       bit running;
       bit adapt;
+      bit inhibit;
       bit writeback_allowed;
       int slot;
 
@@ -138,9 +142,10 @@ package rdc_tb_model_pkg;
       running = state == MANAGER_DRAIN || state == MANAGER_SAVE || state == MANAGER_LOAD;
 
       // Form the adapt bit and step the trellis
-      adapt = s1_valid && !s1_defect && adapt_enable && current_set_valid &&
+      inhibit = s1_defect || hold_left > 0;
+      adapt = s1_valid && !inhibit && adapt_enable && current_set_valid &&
               s1_index == current_set && !pending && !running && fill_done;
-      writeback_allowed = !(s1_valid && s1_defect);
+      writeback_allowed = !(s1_valid && inhibit);
 
       if (s1_valid) begin
         slot = (now - 1) % HISTORY;
@@ -167,6 +172,12 @@ package rdc_tb_model_pkg;
         zone_req_valid = 1'b1;
       end
 
+      // Restart the hold at each defective sample, count it down otherwise
+      if (s1_valid && s1_defect)
+        hold_left = hold_cycles;
+      else if (hold_left > 0)
+        hold_left--;
+
       // Capture the pins
       slot = now % HISTORY;
       pin_valid[slot] = valid;
@@ -233,6 +244,7 @@ package rdc_tb_model_pkg;
       s1_sample = '0;
       s1_defect = 1'b0;
       s1_index = '0;
+      hold_left = 0;
       zone_req = '0;
       zone_req_valid = 1'b0;
       save_word = 0;
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 482a7e8..abc0db3 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -17,7 +17,9 @@ word has left the block by the end of the file. ``workload_a.exp`` and
 ``workload.count`` holds their numbers in decimal on one line, and
 ``workload_levels.hex`` holds the 32 levels and then the 32 counts of channel
 A at the end. Every ``.hex`` and ``.exp`` file can be read with ``$readmemh``
-and begins with one comment line.
+and begins with one comment line. The bench's ``case`` run reads them from
+``tests/cases`` under the working directory, or from the folder that
+``+cases=DIR`` names.
 
 Pin table
 ---------
