--- a/model/rap_model.py
+++ b/model/rap_model.py
@@ -43,7 +43,7 @@
 ID_VALUE = 0x52415001
 
 RW_MASKS = {
-    CONTROL: 0x1,
+    CONTROL: 0x3,
     DWELL: 0xFF,
     STEP: 0xFF,
     CODE: 0xFFFF,
@@ -56,6 +56,9 @@
 
 DWELL_SETTINGS = (DWELL, STEP, CODE, CODE_LENGTH, SCALE, WINDOW, THRESHOLD, BLANK)
 
+CONTROL_ENABLE = 0x1
+CONTROL_SINGLE = 0x2
+
 STATUS_RUNNING = 0x001
 STATUS_BANK = 0x002
 STATUS_DUMP_BUSY = 0x004
@@ -478,6 +481,7 @@
 OP_TEST_MODE = 0x18
 OP_MAP_AS = 0x19
 OP_EXPONENTS = 0x1A
+OP_RACE_WRITE = 0x1B
 
 NO_HOLD = 0xFFFFFFFF
 
@@ -504,6 +508,10 @@
 # partition's input register before the weight memory, so it is still being
 # stored on the edge after its access.
 STORE_EDGES = 1
+# The bench times a racing CONTROL write from the acceptance of the beat this
+# many beats before the dwell's first beat, so the case must reach the race
+# with some beats to spare.
+RACE_LEAD_BEATS = 40
 
 
 class Ambiguous(Exception):
@@ -586,10 +594,11 @@
         limit = self.queued
         if self.hold_at is not None:
             limit = min(limit, self.hold_at)
+        stop = self._stop_position()
         if not self.running:
             limit = min(limit, self.lo)
-        elif self.stop_at is not None:
-            limit = min(limit, self.stop_at)
+        elif stop is not None:
+            limit = min(limit, stop)
         if self.pending and self.pending["swap"] is not None and self.pending["cycles"] < ACCESS_EDGE + STORE_EDGES:
             limit = min(limit, self.pending["swap"])
         return max(limit, self.lo)
@@ -598,7 +607,19 @@
         """Whether the source keeps offering beats without a gap from position on."""
         return (self.gaps == 0 and self.running and self.queued >= position + DUMP_LEAD_BEATS
                 and (self.hold_at is None or self.hold_at >= position + DUMP_LEAD_BEATS)
-                and (self.stop_at is None or self.stop_at >= position + DUMP_LEAD_BEATS))
+                and (self._stop_position() is None or self._stop_position() >= position + DUMP_LEAD_BEATS))
+
+    def _stop_position(self):
+        """Where the running sequencer stops before the host acts again, if it does.
+        With enable and single both set, the next dwell's first beat clears enable,
+        so the sequencer stops at the end of that dwell."""
+        if not self.running:
+            return None
+        if self.stop_at is not None:
+            return self.stop_at
+        if self.registers[CONTROL] == CONTROL_ENABLE | CONTROL_SINGLE and self.next_start is not None:
+            return self.next_start + (self.registers[DWELL] + 1) * PULSE_BEATS
+        return None
 
     def bank_at(self, position):
         """STATUS.bank once `position` beats have been accepted."""
@@ -632,6 +653,11 @@
         self.open.append(dwell)
         self.dwells.append(dwell)
 
+        # single-dwell mode: the first beat clears enable
+        if self.registers[CONTROL] & CONTROL_SINGLE:
+            self.registers[CONTROL] &= ~CONTROL_ENABLE
+            self.stop_at = end
+
     def _complete(self, position):
         """Give a map to every started dwell whose last beat lies before `position`."""
         for dwell in list(self.open):
@@ -642,9 +668,10 @@
     def _running_during(self, lo, hi):
         if not self.running:
             return False
-        if self.stop_at is None or hi < self.stop_at:
+        stop = self._stop_position()
+        if stop is None or hi < stop:
             return True
-        if lo >= self.stop_at:
+        if lo >= stop:
             return False
         return None
 
@@ -653,21 +680,7 @@
     def _apply_write(self, address, data, lo, access_hi, ack_hi):
         self.advance(lo)
         if address == CONTROL:
-            enable = data & 1
-            if enable and not self.registers[CONTROL]:
-                if self.running:
-                    self.fail("enable while the sequencer still runs out a dwell")
-                if lo != ack_hi:
-                    self.fail("enable at an uncertain position")
-                self.running = True
-                self.next_start = lo
-                self.stop_at = None
-                self.dwell_in_step = 0
-            elif not enable and self.registers[CONTROL] and self.running:
-                if lo <= self.next_start < ack_hi:
-                    self.fail("disable near a dwell boundary")
-                self.stop_at = self.next_start
-            self.registers[CONTROL] = enable
+            self._control_write(data & RW_MASKS[CONTROL], lo, ack_hi)
         elif address == STATUS:
             if data & STATUS_REFUSED:
                 self.refused = False
@@ -678,6 +691,35 @@
         elif WEIGHT <= address < WEIGHT + 0x200:
             self._weight_write(address, data, lo, access_hi, "write")
 
+    def _control_write(self, value, lo, ack_hi):
+        """A write to CONTROL made while lo to ack_hi beats are accepted. The
+        sequencer decides to stop on the edge that accepts a dwell's last beat,
+        and the mode clears enable on the edge that accepts a dwell's first
+        beat, so a write that may fall on either side of such an edge is refused."""
+        old = self.registers[CONTROL]
+        enable = value & CONTROL_ENABLE
+        if self.running:
+            boundary = self.next_start
+            if self.stop_at is not None:
+                if enable and ack_hi > boundary - 1:
+                    self.fail("enable near the end of a dwell that runs out")
+                if enable:
+                    self.stop_at = None
+            elif not enable:
+                if lo <= boundary < ack_hi:
+                    self.fail("disable near a dwell boundary")
+                self.stop_at = boundary
+            elif (old | value) & CONTROL_SINGLE and lo <= boundary < ack_hi:
+                self.fail("CONTROL written near the first beat of a dwell in the single-dwell mode")
+        elif enable:
+            if lo != ack_hi:
+                self.fail("enable at an uncertain position")
+            self.running = True
+            self.next_start = lo
+            self.stop_at = None
+            self.dwell_in_step = 0
+        self.registers[CONTROL] = value
+
     def _weight_refused(self, bank, lo, access_hi):
         """Whether a weight write whose access falls while lo to access_hi beats are accepted is refused."""
         running = self._running_during(lo, access_hi)
@@ -719,6 +761,30 @@
         self.cycles += 40
         self.emit(OP_WRITE, address, data, 0, note or self._describe(address, data))
 
+    def race_write(self, position, data, offset, note=""):
+        """A CONTROL write whose access edge falls `offset` edges after the edge
+        that accepts beat `position`, a dwell's first beat, in a stream that keeps
+        the beat spacing. On that edge itself the write wins over the clear, so
+        from offset 0 on the write follows the clear."""
+        if self.pending:
+            self.fail("a racing write while another request is held")
+        if offset not in (-1, 0, 1):
+            self.fail("a racing write more than one edge from the first beat")
+        self.advance(self.lo)
+        if not (self.running and self.next_start == position and self._stop_position() != position):
+            self.fail(f"no dwell starts at beat {position} for the racing write")
+        if (self.gaps or self.map_stall or self.hold_at is not None
+                or self.queued < position + DUMP_LEAD_BEATS or self.hi > position - RACE_LEAD_BEATS):
+            self.fail(f"the stream may pause, or has passed beat {position - RACE_LEAD_BEATS}, before the race")
+        value = data & RW_MASKS[CONTROL]
+        self.lo = position if offset < 0 else position + 1
+        self.advance(self.lo)
+        self._control_write(value, self.lo, self.lo)
+        self.hi = min(position + ACCESS_BEATS, self.cap())
+        self.cycles += 40
+        self.emit(OP_RACE_WRITE, position, data, offset,
+                  note or f"CONTROL 0x{data:x} {offset:+d} edges from the edge that accepts beat {position}")
+
     def _describe(self, address, data):
         names = {ID: "ID", CONTROL: "CONTROL", STATUS: "STATUS", DWELL: "DWELL", STEP: "STEP",
                  CODE: "CODE", CODE_LENGTH: "CODE_LENGTH", SCALE: "SCALE", WINDOW: "WINDOW",
@@ -745,10 +811,17 @@
             return ID_VALUE, 0xFFFFFFFF
         if address == STATUS:
             return self.expected_status(lo, hi)
+        if address == CONTROL and self._control_clear_during(lo, hi):
+            return self.registers[CONTROL], 0xFFFFFFFF & ~CONTROL_ENABLE
         if address in RW_MASKS:
             return self.registers[address], 0xFFFFFFFF
         return 0, 0xFFFFFFFF
 
+    def _control_clear_during(self, lo, hi):
+        """Whether a dwell's first beat may clear enable while lo to hi beats are accepted."""
+        return (self.running and self.stop_at is None and self.registers[CONTROL] == CONTROL_ENABLE | CONTROL_SINGLE
+                and lo <= self.next_start < hi)
+
     def read(self, address, expect=None, mask=None, note="", dump_busy=None):
         if self.pending:
             self.fail("a read while another request is held")
@@ -795,7 +868,7 @@
     def _harmless_write(self, address, data):
         """Whether making this write or dropping it leaves the same state."""
         if address == CONTROL:
-            return (data & 1) == self.registers[CONTROL]
+            return (data & RW_MASKS[CONTROL]) == self.registers[CONTROL] and not self._control_clear_during(self.lo, self.cap())
         if address == STATUS:
             return not (data & STATUS_REFUSED and self.refused)
         if address in RW_MASKS:
@@ -1344,7 +1417,7 @@
 
 
 def case_disable(patterns):
-    case = Case("disable", "disable takes effect at a dwell's end; enable starts a step", patterns)
+    case = Case("disable", "disable takes effect at a dwell's end; enable starts a step; single dwells", patterns)
     rng = np.random.default_rng(7)
     banks = standard_setup(case, rng, banks=(0, 1))
     case.settings(dwell=1, step=1, code=0x6, code_length=2, scale=9, window=(3 << 8) | 60, threshold=1800)
@@ -1377,10 +1450,159 @@
     case.check_beats(4 * PULSE_BEATS)
     case.read(STATUS, note="stopped in bank 1")
     case.write(CONTROL, 1)
+
+    case.wait_sent()
+    case.write(CONTROL, 0, note="disable between dwells")
+    single_dwells(case)
     case.end()
     return case
 
 
+def run_single(case, note=""):
+    """Start one dwell in the single-dwell mode, with the sequencer stopped, and
+    give the position of its first beat."""
+    start = case.lo
+    case.write(CONTROL, CONTROL_ENABLE | CONTROL_SINGLE, note=note or "CONTROL 0x3: one dwell")
+    return start
+
+
+def expect_stop(case, position, note=""):
+    """Check that the sequencer stops once `position` beats are accepted, with
+    the next beat offered for 600 cycles, and read STATUS."""
+    case.wait_beat(position)
+    case.wait_cycles(600)
+    case.check_beats(position)
+    case.read(STATUS, note=note or "stopped")
+
+
+def single_dwells(case):
+    """Single-dwell mode (CONTROL bit 1). Every dwell has one pulse, and with
+    STEP 0 each ends its frequency step, so the bank changes with every dwell
+    that runs and every map shows which bank its dwell used."""
+    dwell = PULSE_BEATS
+    case.shared_maps = True
+    case.wait_maps()
+    case.settings(step=0)
+
+    # one dwell with its read-back
+    case.hold(case.queued)
+    case.pulse("scene_a")
+    case.pulse("scene_b")
+    start = run_single(case)
+    case.read(CONTROL, expect=0x3, note="enable and single before the first beat")
+    case.read(STATUS, note="running before the first beat")
+    case.stall_map(100)
+    case.release()
+    case.wait_beat(start + 1000)
+    case.read(CONTROL, expect=0x2, note="enable cleared by the dwell's first beat")
+    case.read(STATUS, note="running")
+    expect_stop(case, start + dwell, note="stopped, no beat of the next pulse")
+    case.read(STATUS, dump_busy=True, note="stopped while the held map is dumped")
+    case.read(CONTROL, expect=0x2)
+    case.stall_map(0)
+    case.wait_maps()
+    case.read(STATUS, dump_busy=False, note="stopped and mapped")
+    case.read(CONTROL, expect=0x2)
+    bank = case.bank_at(case.lo)
+    case.write(weight_address(bank, 9, 4), weight_word(-1500, 700), note="active bank while stopped: accepted")
+    case.read(STATUS, note="not refused")
+
+    # enable again for one more dwell
+    run_single(case, note="CONTROL 0x3: one more dwell")
+    case.wait_beat(start + dwell + 1000)
+    case.read(CONTROL, expect=0x2)
+    expect_stop(case, start + 2 * dwell)
+    case.wait_maps()
+    case.read(STATUS, dump_busy=False, note="bank back where it started")
+
+    # single cleared in a single dwell
+    case.pulse("scene_c")
+    case.pulse("scene_d")
+    start = run_single(case)
+    case.wait_beat(start + 1500)
+    case.write(CONTROL, 0x0, note="single cleared during the dwell")
+    case.read(CONTROL, expect=0x0)
+    expect_stop(case, start + dwell)
+
+    # Six dwells back to back follow. A racing write needs the sequencer
+    # running into the dwell whose first beat it meets, so each case sets up
+    # the next one.
+    for name in ("scene_d", "scene_a", "scene_b", "scene_c", "scene_a"):
+        case.pulse(name)
+
+    # single cleared, enable set again
+    start = run_single(case)
+    case.wait_beat(start + 1500)
+    case.write(CONTROL, 0x1, note="single cleared, enable set again")
+    case.read(CONTROL, expect=0x1)
+    start += dwell
+    case.wait_beat(start + 1500)
+    case.read(CONTROL, expect=0x1, note="no clear at the dwell's first beat")
+
+    # single set in a running dwell
+    case.write(CONTROL, 0x3, note="single set in a dwell already started")
+    case.read(CONTROL, expect=0x3)
+
+    # 0x3 on the first beat's edge. The write wins over the clear, so the
+    # dwell after it runs as well.
+    start += dwell
+    case.race_write(start, 0x3, 0)
+    case.wait_beat(start + 1500)
+    case.read(CONTROL, expect=0x3, note="the write on the first beat's edge won over the clear")
+
+    # 0x3 one edge after the first beat
+    start += dwell
+    case.race_write(start, 0x3, 1)
+    case.wait_beat(start + 1500)
+    case.read(CONTROL, expect=0x3, note="enable set again after the clear")
+
+    # 0x1 on the first beat's edge
+    start += dwell
+    case.race_write(start, 0x1, 0)
+    case.wait_beat(start + 1500)
+    case.read(CONTROL, expect=0x1, note="mode left on the first beat's edge")
+
+    # 0x3 one edge before the first beat
+    start += dwell
+    case.race_write(start, 0x3, -1)
+    case.wait_beat(start + 1500)
+    case.read(CONTROL, expect=0x2, note="cleared by the first beat after the write")
+    expect_stop(case, start + dwell, note="stopped after the dwell that the write preceded")
+    case.wait_maps()
+
+    # 0x2 on the first beat's edge
+    case.pulse("scene_b")
+    case.pulse("scene_d")
+    start = run_single(case)
+    case.wait_beat(start + 1500)
+    case.write(CONTROL, 0x3, note="enable set again in a single dwell")
+    case.read(CONTROL, expect=0x3)
+    start += dwell
+    case.race_write(start, 0x2, 0)
+    case.wait_beat(start + 1500)
+    case.read(CONTROL, expect=0x2)
+    expect_stop(case, start + dwell, note="stopped after the dwell that the write met")
+    case.wait_maps()
+
+    # Reset in a single dwell with both bits set, and CONTROL read in the
+    # first cycle after it. The source restarts at element 0 of gate 0.
+    case.pulse("scene_c")
+    start = run_single(case)
+    case.wait_beat(start + 1500)
+    case.write(CONTROL, 0x3, note="enable set again in a single dwell")
+    case.read(CONTROL, expect=0x3)
+    case.wait_beat(start + 2000 + 7)
+    case.reset(6)
+    case.read(CONTROL, expect=0x0, note="first access after the reset: both bits clear")
+    case.read(STATUS, expect=0, note="stopped in bank 0")
+    case.pulse("scene_a")
+    run_single(case, note="CONTROL 0x3 again after the reset")
+    case.wait_beat(1000)
+    case.read(CONTROL, expect=0x2)
+    expect_stop(case, dwell, note="stopped in bank 1")
+    case.read(CONTROL, expect=0x2)
+
+
 def case_edges(patterns):
     case = Case("edges", "floor windows and edges at the ends of the gate range", patterns)
     case.write_bank(0, identity_weights())
--- a/tb/rap_tb.sv
+++ b/tb/rap_tb.sv
@@ -47,6 +47,7 @@
   localparam int OP_TEST_MODE = 'h18;
   localparam int OP_MAP_AS = 'h19;
   localparam int OP_EXPONENTS = 'h1A;
+  localparam int OP_RACE_WRITE = 'h1B;
 
   localparam logic [31:0] NO_HOLD = 32'hFFFF_FFFF;
   localparam logic [15:0] CONTROL_ADDRESS = 16'h0001;
@@ -58,6 +59,8 @@
   // A vector start may wait this long after register traffic (swap against a store).
   localparam longint STORE_HOLDOFF = 48;
   localparam longint SPACING = longint'(BEAT_SPACING);
+  // Rising edge of a request's access, counted from the host's raise
+  localparam longint ACCESS_EDGE = 6;
 
   // Cases are read from the tests folder beside the bench's folder, so that
   // a patched copy of the sources in the build folder reads its cases and
@@ -150,6 +153,8 @@
   longint      measure_last = -1;
   longint      measure_first_cycle = -1;
   longint      measure_last_cycle = -1;
+  longint      race_beat = -1;
+  longint      race_beat_cycle = -1;
 
   // map sink
   int          map_store [MAX_RUN_MAPS];
@@ -179,6 +184,7 @@
   logic        finished = 1'b0;
   longint      reset_released = -1;
   logic        ack_before = 1'b0;
+  longint      ack_rose = -1;
   logic [31:0] rdata_before = '0;
 
   logic [31:0] source_random = 32'h1;
@@ -324,6 +330,8 @@
         measure_first_cycle = cycle;
       if (beats_accepted == measure_last)
         measure_last_cycle = cycle;
+      if (beats_accepted == race_beat)
+        race_beat_cycle = cycle;
       beats_accepted++;
       last_accept = cycle;
       offer_valid = 1'b0;
@@ -443,6 +451,7 @@
 
   task automatic observe_register_port();
     if (reg_ack === 1'b1 && !ack_before) begin
+      ack_rose = cycle;
       if (!reg_req)
         fail("reg_ack rose without a request");
       if (!reg_write && reg_rdata !== rdata_before)
@@ -526,6 +535,37 @@
     reg_wdata = 32'h1;
   endtask
 
+  // A CONTROL write whose access edge falls `offset` edges after the edge that
+  // accepts beat `position`. The stream keeps the beat spacing, so the host
+  // counts from the acceptance of beat position - 4. Both edges are checked
+  // afterwards, so that a race that misses its edge fails.
+  task automatic race_write(input longint position, input logic [31:0] data, input int offset);
+    logic [31:0] ignored;
+    longint raised;
+    if (beats_accepted > position - 4)
+      fail($sformatf("%0d beats accepted before the race for beat %0d", beats_accepted, position));
+    race_beat = position;
+    race_beat_cycle = -1;
+    wait_until_beats(position - 3);
+    if (last_accept != cycle)
+      fail($sformatf("the race did not start on the acceptance of beat %0d", position - 4));
+    repeat (SPACING * 4 - ACCESS_EDGE + 1 + offset) host_cycle();
+    raised = cycle;
+    raise_request(1'b1, CONTROL_ADDRESS, data);
+    if (cycle != raised)
+      fail("the racing write was raised late");
+    await_ack(ignored);
+    drop_request();
+    if (race_beat_cycle < 0)
+      fail($sformatf("beat %0d was not accepted by the racing write's acknowledge", position));
+    if (race_beat_cycle != raised + ACCESS_EDGE - 1 - longint'(offset))
+      fail($sformatf("beat %0d was accepted %0d edges after the racing write's access instead of %0d",
+                     position, race_beat_cycle - (raised + ACCESS_EDGE - 1), -offset));
+    if (ack_rose != raised + ACCESS_EDGE + 1)
+      fail($sformatf("reg_ack rose %0d edges after the racing write's access, not 1", ack_rose - raised - ACCESS_EDGE));
+    $display("cycle %0d: CONTROL 0x%0h written %0d edges after the edge that accepted beat %0d", cycle, data, offset, position);
+  endtask
+
   // --------------------------------------------------------------------------
   // Reset
   // --------------------------------------------------------------------------
@@ -670,6 +710,7 @@
         OP_WATCHDOG:      watchdog_limit = longint'(a);
         OP_END:           finish_run(a);
         OP_TEST_MODE:     test_mode = a[0];
+        OP_RACE_WRITE:    race_write(longint'(a), b, int'($signed(c)));
         OP_MAP_AS,
         OP_EXPONENTS:     ;
         default:          fail($sformatf("unknown command 0x%08x", op));
--- a/tb/test_plan.rst
+++ b/tb/test_plan.rst
@@ -823,3 +823,135 @@
 316 overtaken weights that had a word left lost. Seeds 2 to 8 passed on the
 RTL with 443 to 462 weight writes overtaken, 324 to 346 of them with a word
 left.
+
+10. Release 1.4: single-dwell mode
+==================================
+
+Release 1.4 adds CONTROL.single (bit 1) as a metal-only change on the
+released top. With it set, the sequencer clears CONTROL.enable on the edge
+that accepts a dwell's first beat, and a host write to CONTROL on that edge
+wins over the clear. As for BLANK, the release's bench, model and case files
+stay as they are. The change to the model and the bench is a patch in
+``eco/single/``, applied after the RTL patches to the copy of the sources in
+``build/eco/src``, where the patched model writes the case files again.
+
+A bench takes twelve runs at most, and the top's bench has twelve, so the
+cases are added to ``+test=disable``, whose enable and disable cases they
+extend. ``+test=registers`` writes 0x87878786 and 0x22222222 to CONTROL,
+which set single with enable clear, and now expects the reads after them to
+give 0x2. The next pattern's write clears the bit again, and no dwell runs
+with single set. The other ten runs never write bit 1, and their programs
+and maps are those of release 1.3.
+
+10.1 Model
+----------
+
+The model holds CONTROL as two bits. A dwell that starts with single set
+clears enable and stops the sequencer at its end. A write that sets enable
+during a dwell that runs out cancels the stop, so the next dwell follows in
+the same frequency step. The generator refuses a CONTROL write that may fall
+on either side of a dwell's first beat while single is set before or after
+it, and a write of enable that may fall on either side of the last beat of
+a dwell that runs out. Where a first beat may clear enable during a read of
+CONTROL, bit 0 of that read is left unchecked.
+
+10.2 Racing write
+-----------------
+
+A write that meets the clear needs its access on an exact edge, which the
+bench's command ``0x1B`` gives. It is made while the sequencer runs into the
+next dwell, the source sends without a gap and ``map_ready`` is high, so
+beats are accepted every 2 cycles (4/LANES) across the dwell boundary. The
+host counts from the acceptance of the beat four before the dwell's first
+beat and raises the request so that its access edge, the sixth rising edge
+after the raise (section 1), falls -1, 0 or +1 edges from the edge that
+accepts the first beat. After the acknowledge the bench checks that the
+first beat was accepted on the intended edge and that ``reg_ack`` rose on
+the edge after the access, and it fails otherwise, so a race that misses
+its edge cannot pass. Each racing write prints its cycle and offset.
+
+10.3 Cases
+----------
+
+The cases added to ``+test=disable`` are listed below. Every dwell has one
+pulse and STEP is 0, so each dwell ends its frequency step, the bank changes
+with every dwell that runs, and each map shows the bank of its dwell. A stop
+is checked by the count of accepted beats 600 cycles after the dwell's last
+beat, while the next pulse is offered, and by STATUS.
+
+====  ============================================  ================================================
+Case  Stimulus                                      Checks
+====  ============================================  ================================================
+1     Source held, 0x3 written, source released,    CONTROL 0x3 and running before the first beat,
+      ``map_ready`` low until the stop              0x2 during the dwell; one dwell; running 0 and
+                                                    dump busy 1 after the last beat, dump busy 0
+                                                    after the map; a weight write to the shown bank
+                                                    accepted while stopped
+2     0x3 written again                             one more dwell, CONTROL 0x2, bank as at case 1
+3     0x0 written during a single dwell             CONTROL 0, one dwell
+4     0x1 written during a single dwell             CONTROL 0x1, the next dwell follows with no
+                                                    clear
+5     0x3 written during that dwell                 CONTROL 0x3, the next dwell follows
+6     0x3 on the edge that accepts a first beat     CONTROL 0x3 during that dwell, the next follows
+7     0x3 one edge after a first beat               CONTROL 0x3 during that dwell, the next follows
+8     0x1 on the edge that accepts a first beat     CONTROL 0x1, the next dwell follows
+9     0x3 one edge before a first beat              CONTROL 0x2, stop after that dwell
+10    0x3 in a single dwell, then 0x2 on the edge   CONTROL 0x2, stop after the dwell that the
+      that accepts the next first beat              write met
+11    0x3 in a single dwell, then a reset of 6      CONTROL 0 and STATUS 0 in the first cycle after
+      cycles in mid-vector                          the reset; 0x3 with the source restarted gives
+                                                    one dwell in bank 0, then bank 1
+====  ============================================  ================================================
+
+Cases 4 to 9 are six dwells back to back, since each racing write needs the
+sequencer running into the dwell whose first beat it meets. The dwell cut by
+the reset is not mapped. The run ends with 16 maps, of which 11 are
+distinct, and takes 190,380 cycles against 65,930 before.
+
+10.4 Results
+------------
+
+The patched bench was run by sign-off's bench check (``signoff run ...
+--only bench``) on copies of the sources with the RTL patches of both
+changes, and with the BLANK patches alone, which hold no single-dwell mode.
+Its results are listed below.
+
+=========================  ==============  =====================================================
+Run                        Patched RTL     RTL without the mode
+=========================  ==============  =====================================================
+``+test=disable``          pass            fails at case 1, CONTROL reads 0x1, not 0x3
+``+test=registers``        pass            fails at the read after 0x87878786, 0, not 0x2
+the other ten runs         pass            pass
+=========================  ==============  =====================================================
+
+The release's bench fails ``+test=registers`` on the patched RTL at that
+read (0x2, not 0), so the patched copy needs the bench patch. Every run also
+passed in the four-state simulator on the patched RTL, where
+``+test=disable`` took 7.3 s. On a loaded machine ``+test=disable`` took
+2.6 s in sign-off's check against 0.8 s before, and the twelve runs took
+43 s to 52 s in the check, with or without the patch, nearly all in
+``+test=limits``.
+
+10.5 Hand-made mutants
+----------------------
+
+Changes to the new logic were made by hand in copies of the patched RTL.
+The bench failed on each, as listed below, in ``+test=disable`` only unless
+stated.
+
+==========================================  ==========================================================
+Change                                      First failure
+==========================================  ==========================================================
+The clear wins over a CONTROL write on the  case 6, CONTROL reads 0x2, not 0x3
+same edge
+The clear made one edge after the first     case 6, CONTROL reads 0x2, not 0x3
+beat
+single not cleared by reset                 case 11, CONTROL reads 0x2, not 0, after the reset
+A write sets single but cannot clear it     case 3, CONTROL reads 0x2, not 0; also
+                                            ``+test=registers``
+==========================================  ==========================================================
+
+With the CONTROL reads of the added cases left unchecked, the first two
+still failed at case 7, because the sequencer had stopped after case 6's
+dwell and the first beat came 3 edges after the racing write's access
+instead of 1 edge before it.
