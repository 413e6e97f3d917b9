diff --git a/model/rap_model.py b/model/rap_model.py
index dca03a6..8b6518a 100644
--- a/model/rap_model.py
+++ b/model/rap_model.py
@@ -37,6 +37,7 @@ CODE_LENGTH = 0x0006
 SCALE = 0x0007
 WINDOW = 0x0008
 THRESHOLD = 0x0009
+BLANK = 0x000A
 WEIGHT = 0x1000
 
 ID_VALUE = 0x52415001
@@ -50,9 +51,10 @@ RW_MASKS = {
     SCALE: 0x1F,
     WINDOW: 0x7FF,
     THRESHOLD: 0xFFFF,
+    BLANK: 0xFF,
 }
 
-DWELL_SETTINGS = (DWELL, STEP, CODE, CODE_LENGTH, SCALE, WINDOW, THRESHOLD)
+DWELL_SETTINGS = (DWELL, STEP, CODE, CODE_LENGTH, SCALE, WINDOW, THRESHOLD, BLANK)
 
 STATUS_RUNNING = 0x001
 STATUS_BANK = 0x002
@@ -147,9 +149,9 @@ def floor_level(logs, window_start, window_log):
     return sum(int(logs[g]) for g in gates) >> window_log
 
 
-def leading_edge(logs, floor, threshold):
+def leading_edge(logs, floor, threshold, blank=0):
     level = floor + threshold
-    for gate in range(GATES - 2):
+    for gate in range(blank, GATES - 2):
         if all(int(logs[gate + k]) > level for k in range(3)):
             return gate
     return NO_EDGE
@@ -178,11 +180,24 @@ class Settings:
     scale: int = 0
     window: int = 0
     threshold: int = 0
+    blank: int = 0
 
     @classmethod
     def from_registers(cls, registers):
         return cls(registers[DWELL], registers[STEP], registers[CODE], registers[CODE_LENGTH],
-                   registers[SCALE], registers[WINDOW], registers[THRESHOLD])
+                   registers[SCALE], registers[WINDOW], registers[THRESHOLD], registers[BLANK])
+
+
+def dwell_edges(logs, settings, blank=None):
+    """Edges of the 16 beams, with the dwell's own BLANK unless another is given."""
+    window_start = settings.window & 0xFF
+    window_log = (settings.window >> 8) & 0x7
+    blank = settings.blank if blank is None else blank
+    edges = []
+    for beam in range(BEAMS):
+        floor = floor_level(logs[beam], window_start, window_log)
+        edges.append(leading_edge(logs[beam], floor, settings.threshold, blank))
+    return edges
 
 
 def dwell_map(pulses, weights, settings):
@@ -197,12 +212,7 @@ def dwell_map(pulses, weights, settings):
             sums[beam] += power(y_i, y_q, settings.scale)
     assert int(sums.max(initial=0)) < (1 << 32)
     logs = [[log2_power(s) for s in sums[beam]] for beam in range(BEAMS)]
-    window_start = settings.window & 0xFF
-    window_log = (settings.window >> 8) & 0x7
-    edges = []
-    for beam in range(BEAMS):
-        floor = floor_level(logs[beam], window_start, window_log)
-        edges.append(leading_edge(logs[beam], floor, settings.threshold))
+    edges = dwell_edges(logs, settings)
     return map_beats(logs, edges), logs, edges
 
 
@@ -284,6 +294,7 @@ def make_patterns():
     patterns.add("edges_b", edges_b(rng))
     patterns.add("extremes", extremes())
     patterns.add("ramp", ramp(rng))
+    patterns.add("blanking", blanking(rng))
     return patterns
 
 
@@ -376,6 +387,36 @@ def edges_b(rng):
     return profile_pattern(rng, profiles, 25)
 
 
+BLANKING_WINDOW = (4 << 8) | 160
+
+
+def blanking(rng):
+    """Runs at and across BLANK values of 0, 1, 100 and 253. Beams 3, 7, 11
+    and 15 are dumped last in their group, so they carry the runs that end at
+    gate 255."""
+    strong = 8000
+    outside_window = [(0, 159, strong), (176, 255, strong)]
+    profiles = [
+        [(0, 2, strong)],
+        [(1, 3, strong)],
+        [(0, 3, strong)],
+        [(253, 255, strong)],
+        [(100, 102, strong)],
+        [(99, 101, strong)],
+        [(98, 100, strong)],
+        [(252, 255, strong)],
+        [(99, 102, strong)],
+        [(97, 99, strong), (101, 103, strong)],
+        [(40, 60, strong), (150, 152, strong)],
+        outside_window,
+        [(251, 253, strong)],
+        [(252, 254, strong)],
+        [(254, 255, strong)],
+        [(200, 202, strong), (253, 255, strong)],
+    ]
+    return profile_pattern(rng, profiles, 20)
+
+
 # ----------------------------------------------------------------------------
 # Weights
 # ----------------------------------------------------------------------------
@@ -480,6 +521,7 @@ class Dwell:
     stream: list
     last_of_step: bool
     map_index: int = -1
+    logs: list = None
 
 
 @dataclass
@@ -680,7 +722,7 @@ class Case:
     def _describe(self, address, data):
         names = {ID: "ID", CONTROL: "CONTROL", STATUS: "STATUS", DWELL: "DWELL", STEP: "STEP",
                  CODE: "CODE", CODE_LENGTH: "CODE_LENGTH", SCALE: "SCALE", WINDOW: "WINDOW",
-                 THRESHOLD: "THRESHOLD"}
+                 THRESHOLD: "THRESHOLD", BLANK: "BLANK"}
         if WEIGHT <= address < WEIGHT + 0x200:
             return f"weight bank {(address >> 8) & 1} beam {(address >> 4) & 15} element {address & 15}"
         return f"{names.get(address, f'0x{address:04x}')} 0x{data:x}"
@@ -804,7 +846,7 @@ class Case:
 
     def settings(self, **values):
         names = dict(dwell=DWELL, step=STEP, code=CODE, code_length=CODE_LENGTH, scale=SCALE,
-                     window=WINDOW, threshold=THRESHOLD)
+                     window=WINDOW, threshold=THRESHOLD, blank=BLANK)
         for key, value in values.items():
             self.write(names[key], value)
 
@@ -1005,7 +1047,7 @@ class Case:
                     self.fail(f"dwell {dwell.map_index} uses bank {dwell.bank}, whose weights {unknown[:4]} are not known")
                 pulses.append(words)
             weights = np.where(dwell.known[:, :, None], dwell.weights, 0)
-            words, logs, edges = dwell_map(pulses, weights, dwell.settings)
+            words, dwell.logs, edges = dwell_map(pulses, weights, dwell.settings)
             out.append((dwell, words, edges))
         return out
 
@@ -1210,7 +1252,8 @@ def case_reset(patterns):
     case = Case("reset", "reset in mid-traffic and accesses right after it", patterns)
     rng = np.random.default_rng(5)
     standard_setup(case, rng)
-    case.settings(dwell=1, step=0, code=0x2, code_length=3, scale=6, window=(3 << 8) | 0, threshold=1536)
+    case.settings(dwell=1, step=0, code=0x2, code_length=3, scale=6, window=(3 << 8) | 0, threshold=1536,
+                  blank=50)
     case.write(CONTROL, 1)
     case.pulse("sparse", 3)
     case.wait_maps()
@@ -1218,7 +1261,8 @@ def case_reset(patterns):
     # reset in mid-vector of the second pulse of the second dwell
     case.wait_beat(PULSE_BEATS * 2 + 1000 + 7)
     case.reset(6)
-    case.read(ID, note="first access after the reset")
+    case.read(BLANK, expect=0, note="first access after the reset")
+    case.read(ID)
     for address in (CONTROL, STATUS, DWELL, STEP, CODE, CODE_LENGTH, SCALE, WINDOW, THRESHOLD):
         case.read(address, expect=0)
 
@@ -1238,17 +1282,18 @@ def case_reset(patterns):
     case.read(CODE, expect=0)
 
     case.settings(dwell=0, step=0, code=0xBEEF, code_length=15, scale=14, window=(6 << 8) | 30,
-                  threshold=700)
+                  threshold=700, blank=64)
     case.write(CONTROL, 1)
     case.pulse("sparse", 2)
     case.wait_map_beat(900)
     case.reset(3)
     case.read(STATUS, expect=0, note="first access after a reset in a dump")
     case.read(SCALE, expect=0)
+    case.read(BLANK, expect=0)
 
     # In test mode the pin resets both levels directly, without the
     # synchronizer: a reset in mid-pulse, then a whole dwell in test mode
-    case.settings(dwell=0, code=0x1, code_length=0, scale=5, window=(1 << 8) | 7, threshold=300)
+    case.settings(dwell=0, code=0x1, code_length=0, scale=5, window=(1 << 8) | 7, threshold=300, blank=20)
     case.write(CONTROL, 1)
     case.pulse("sparse", 2)
     case.wait_beat(PULSE_BEATS + 2000 + 5)
@@ -1256,7 +1301,7 @@ def case_reset(patterns):
     case.reset(2)
     case.read(STATUS, expect=0, note="first access after a reset in test mode")
 
-    case.settings(dwell=0, code=0x1, code_length=0, scale=5, window=(1 << 8) | 7, threshold=300)
+    case.settings(dwell=0, code=0x1, code_length=0, scale=5, window=(1 << 8) | 7, threshold=300, blank=20)
     case.write(CONTROL, 1)
     case.pulse("sparse")
     case.wait_maps()
@@ -1270,7 +1315,7 @@ def case_settings(patterns):
     rng = np.random.default_rng(6)
     standard_setup(case, rng)
     case.settings(dwell=0, step=255, code=0x00B7, code_length=7, scale=11, window=(4 << 8) | 40,
-                  threshold=2500)
+                  threshold=2500, blank=48)
     # Register accesses take an even number of cycles, so one more cycle moves
     # this run's dwell starts to the other phase of sample_ready.
     case.wait_cycles(1)
@@ -1287,11 +1332,12 @@ def case_settings(patterns):
     case.settings(code=0x0001, code_length=0, scale=4, dwell=1)
     case.release()
 
-    # window and threshold written during the first map, while the next dwell streams
+    # window, threshold and BLANK written during the first map, while the next dwell streams
     case.wait_map_beat(100)
-    case.settings(window=(7 << 8) | 129, threshold=0x0800)
+    case.settings(window=(7 << 8) | 129, threshold=0x0800, blank=112)
+    case.read(BLANK)
     case.wait_beat(3 * PULSE_BEATS + 200)
-    case.settings(dwell=0, code=0xFFFF, code_length=15, scale=2)
+    case.settings(dwell=0, code=0xFFFF, code_length=15, scale=2, blank=13)
     case.pulse("scene_b")
     case.end()
     return case
@@ -1352,32 +1398,48 @@ def case_edges(patterns):
             case.write(CONTROL, 1)
         case.pulse(name)
         case.wait_sent()
+
+    # Blanked dwells back to back, each BLANK written during the dwell before
+    # its own. The dump of one dwell then ends after the next has sampled its
+    # settings, and the changes 254 to 0 and 0 to 254 fall on such an end.
+    blanks = (100, 253, 254, 0, 254, 255, 1)
+    case.settings(window=BLANKING_WINDOW, threshold=EDGES_A_THRESHOLD, blank=blanks[0])
+    case.pulse("blanking")
+    for blank in blanks[1:]:
+        case.wait_beat(case.queued - PULSE_BEATS + 1000)
+        case.settings(blank=blank)
+        case.pulse("blanking")
     case.end()
     return case
 
 
 def case_registers(patterns):
     case = Case("registers", "reset values, read-back, read-only bits and W1C", patterns)
-    for address in (ID, CONTROL, STATUS, DWELL, STEP, CODE, CODE_LENGTH, SCALE, WINDOW, THRESHOLD):
+    for address in (ID, CONTROL, STATUS, DWELL, STEP, CODE, CODE_LENGTH, SCALE, WINDOW, THRESHOLD, BLANK):
         case.read(address, note="reset value")
-    for address in (0x000A, 0x00FF, 0x0800, 0x1000, 0x11FF, 0x1200, 0x8002, 0xFFFF):
+    for address in (0x000B, 0x00FF, 0x0800, 0x1000, 0x11FF, 0x1200, 0x8002, 0x800A, 0xFFFF):
         case.read(address, expect=0, note="reads 0")
     # Each register gets its own value, so that a write that lands in another
     # register shows. Bit 0 stays clear, which keeps CONTROL.enable off.
     for value in (0xFFFFFFFE, 0xA5A5A5A4, 0x5A5A5A5A, 0x00000000):
-        for address in (DWELL, STEP, CODE, CODE_LENGTH, SCALE, WINDOW, THRESHOLD, CONTROL):
+        for address in (DWELL, STEP, CODE, CODE_LENGTH, SCALE, WINDOW, THRESHOLD, BLANK, CONTROL):
             case.write(address, value ^ ((0x22222222 * address) & 0xFFFFFFFF))
-        for address in (DWELL, STEP, CODE, CODE_LENGTH, SCALE, WINDOW, THRESHOLD, CONTROL):
+        for address in (DWELL, STEP, CODE, CODE_LENGTH, SCALE, WINDOW, THRESHOLD, BLANK, CONTROL):
             case.read(address)
     case.write(ID, 0)
     case.write(STATUS, 0xFFFFFFFF)
-    case.write(0x000A, 0xFFFFFFFF)
+    case.write(0x000B, 0xFFFFFFFF)
+    case.write(0x800A, 0xFFFFFFFF)
     case.write(0x1200, 0xFFFFFFFF)
-    for address in (ID, STATUS, 0x000A, 0x1200, CONTROL, DWELL):
+    for address in (ID, STATUS, 0x000B, 0x800A, 0x1200, CONTROL, DWELL, BLANK):
         case.read(address)
 
+    # The patterns above leave bit 0 clear in every register.
+    case.write(BLANK, 0xFFFFFFFF)
+    case.read(BLANK, expect=0xFF)
+
     # running, refused and its clear, dump busy, bank
-    case.settings(dwell=0, step=0, code=0, code_length=0, scale=0, window=0, threshold=0)
+    case.settings(dwell=0, step=0, code=0, code_length=0, scale=0, window=0, threshold=0, blank=0)
     case.write(CONTROL, 1)
     case.read(STATUS, expect=STATUS_RUNNING)
     case.pulse("zero")
@@ -1588,8 +1650,35 @@ def share_maps(case, maps):
     return stored, summaries
 
 
+def blank_effects(maps):
+    """Maps whose edges change when BLANK is ignored, one gate off, or taken
+    from the dwell before or after, against the maps for which it can."""
+    counts = {"ignored": [0, 0], "minus one": [0, 0], "plus one": [0, 0], "a neighbour's": [0, 0]}
+
+    def tally(key, dwell, edges, blank):
+        counts[key][1] += 1
+        counts[key][0] += dwell_edges(dwell.logs, dwell.settings, blank) != edges
+
+    for index, (dwell, _, edges) in enumerate(maps):
+        blank = dwell.settings.blank
+        if blank:
+            tally("ignored", dwell, edges, 0)
+            tally("minus one", dwell, edges, blank - 1)
+        if 0 < blank < 255:
+            tally("plus one", dwell, edges, blank + 1)
+        for other in (index - 1, index + 1):
+            if 0 <= other < len(maps) and maps[other][0].settings.blank != blank:
+                tally("a neighbour's", dwell, edges, maps[other][0].settings.blank)
+    if not any(total for _, total in counts.values()):
+        return []
+    parts = [f"{key} {changed} of {total}" for key, (changed, total) in counts.items() if total]
+    return ["maps changed by BLANK " + ", ".join(parts)]
+
+
 def write_case(folder, case):
-    stored, summaries = share_maps(case, case.maps())
+    maps = case.maps()
+    stored, summaries = share_maps(case, maps)
+    summaries += blank_effects(maps)
 
     lines = [header(f"program of +test={case.name}: {case.purpose}")]
     for command in case.program:
@@ -1605,7 +1694,8 @@ def write_case(folder, case):
             lines.append(f"// stored map {slot}, for map{'s' if len(users) > 1 else ''} {describe_indices(users)}: "
                          f"first at beats {dwell.start} to {dwell.end - 1}, ")
         lines.append(f"bank {dwell.bank}, dwell {s.dwell}, code 0x{s.code:04x}/{s.code_length + 1}, "
-                     f"scale {s.scale}, window 0x{s.window:03x}, threshold {s.threshold}\n")
+                     f"scale {s.scale}, window 0x{s.window:03x}, threshold {s.threshold}"
+                     + (f", blank {s.blank}" if s.blank else "") + "\n")
         if any(users[0] == check[0] for check in case.exponent_checks):
             lines.append(f"// log values by exponent {describe_counts(exponent_counts(words))}\n")
         lines.append(f"// edges {' '.join(f'{e:04x}' for e in edges)}\n")
diff --git a/tb/rap_tb.sv b/tb/rap_tb.sv
index 0b813ea..1f2ed6d 100644
--- a/tb/rap_tb.sv
+++ b/tb/rap_tb.sv
@@ -19,7 +19,6 @@ module rap_tb;
   localparam int MAX_COMMANDS = 2048;
   localparam int MAX_MAPS = 16;
   localparam int MAX_RUN_MAPS = 256;
-  localparam string CASE_FOLDER = "tests/cases/";
 
   // Command codes, as the case generator writes them
   localparam int OP_WRITE = 'h01;
@@ -60,6 +59,18 @@ module rap_tb;
   localparam longint STORE_HOLDOFF = 48;
   localparam longint SPACING = longint'(BEAT_SPACING);
 
+  // Cases are read from the tests folder beside the bench's folder, so that
+  // a patched copy of the sources in the build folder reads its cases and
+  // not the release's.
+  string       case_folder;
+
+  function automatic string folder_of(input string path);
+    for (int i = path.len() - 1; i >= 0; i--)
+      if (path[i] == "/")
+        return path.substr(0, i);
+    return "";
+  endfunction
+
   logic [31:0] pulse_words   [MAX_PATTERNS * PULSE_WORDS];
   logic [31:0] program_words [MAX_COMMANDS * 4];
   logic [31:0] map_words     [MAX_MAPS * MAP_WORDS];
@@ -710,9 +721,11 @@ module rap_tb;
     bus_random = 32'h1656_67B1 ^ (seed * 32'h9E37_79B9);
     foreach (program_words[index])
       program_words[index] = '0;
-    $readmemh({CASE_FOLDER, "pulses.hex"}, pulse_words);
-    $readmemh({CASE_FOLDER, test_name, "_program.hex"}, program_words);
-    $readmemh({CASE_FOLDER, test_name, "_maps.hex"}, map_words);
+    case_folder = {folder_of(`__FILE__), "../tests/cases/"};
+    $display("cases from %s", case_folder);
+    $readmemh({case_folder, "pulses.hex"}, pulse_words);
+    $readmemh({case_folder, test_name, "_program.hex"}, program_words);
+    $readmemh({case_folder, test_name, "_maps.hex"}, map_words);
     map_total = count_maps();
     read_map_table();
     if (program_words[0] == 0)
