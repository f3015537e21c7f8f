diff -ru a/rtl/rbf_trunc.sv b/rtl/rbf_trunc.sv
--- a/rtl/rbf_trunc.sv
+++ b/rtl/rbf_trunc.sv
@@ -9,8 +9,9 @@
     logic [17:0] older;
 
     // the products of both lines pass one clock apart, so after the second both are held
+    // each product is rounded to the nearest, halves upward, before it is held
     always_ff @(posedge clk) begin
-        newer <= product[21:4];
+        newer <= product[21:4] + {17'd0, product[3]};
         older <= newer;
     end
 
diff -ru a/rtl/rbf_regfile.sv b/rtl/rbf_regfile.sv
--- a/rtl/rbf_regfile.sv
+++ b/rtl/rbf_regfile.sv
@@ -26,7 +26,7 @@
 );
 
     localparam logic [15:0] IDENT = 16'h5242;
-    localparam logic [7:0]  REVISION = 8'h01;
+    localparam logic [7:0]  REVISION = 8'h02;
 
     logic        global_write;
     logic        delay_clk;
diff -ru a/tb/rbf_slice_tb.sv b/tb/rbf_slice_tb.sv
--- a/tb/rbf_slice_tb.sv
+++ b/tb/rbf_slice_tb.sv
@@ -8,6 +8,7 @@
     localparam int COMMAND_WORDS = 32768;
     localparam int EXPECTED_WORDS = 16384;
     localparam int TABLE_WORDS = 2048;
+    localparam int SAMPLE_WORDS = 4096 * CHANNELS;
 
     // command operations
     localparam logic [7:0] OP_END = 8'h00;
@@ -22,9 +23,13 @@
     localparam logic [7:0] OP_PORT_RESET = 8'h09;
 
     // register map
+    localparam logic [7:0] CONFIG = 8'h01;
     localparam logic [7:0] CONTROL = 8'h02;
     localparam logic [7:0] UNUSED = 8'h0F;
 
+    // revision value in CONFIG bits 15:8
+    localparam logic [15:0] CONFIG_VALUE = {8'h02, 8'(CHANNELS)};
+
     logic                   core_clk = 1'b0;
     logic                   core_rst_n = 1'b0;
     logic                   adc_valid = 1'b0;
@@ -166,6 +171,8 @@
     int unsigned stream_period;
     int unsigned stream_shift;
     int unsigned stream_index;
+    logic        stream_table = 1'b0;
+    logic [11:0] sample_table[SAMPLE_WORDS];
     bit          start_at[int unsigned];
     logic [47:0] upstream_at[int unsigned];
 
@@ -182,7 +189,8 @@
         if (sample_edge(tick)) begin
             key = stream_period != 0 ? stream_index % stream_period : stream_index;
             for (int c = 0; c < CHANNELS; c++)
-                adc_data[12*c +: 12] = sample_value(stream_seed, key, c, stream_shift);
+                adc_data[12*c +: 12] = stream_table ? sample_table[key * CHANNELS + c]
+                                                    : sample_value(stream_seed, key, c, stream_shift);
             adc_valid = 1'b1;
             adc_start = start_at.exists(tick);
             stream_index++;
@@ -409,7 +417,10 @@
                 stream_seed = argument[31:0];
                 stream_period = argument[43:32];
                 stream_shift = argument[47:44];
+                stream_table = argument[48];
                 stream_index = 0;
+                if (stream_table)
+                    $readmemh({folder, "/samples.hex"}, sample_table);
             end
             OP_STREAM_OFF: stream_on = 1'b0;
             OP_START: start_at[command[87:56]] = 1'b1;
@@ -766,6 +777,7 @@
 
     task automatic handshake_reset_test();
         int trials;
+        access(1'b0, CONFIG, CONFIG_VALUE, 16'hFFFF);
         access(1'b1, OTHER, OTHER_VALUE);
         trials = 0;
         for (int clocks = -12; clocks <= 50; clocks++) begin
@@ -795,6 +807,14 @@
         end
         $display("%0d handshakes with a reset or moved pins", trials);
 
+        // the revision value after a core reset alone, read in the first port clock after it ends
+        trial_name = "(CONFIG after a core reset)";
+        #7 core_rst_n = 1'b0;
+        #200 core_rst_n = 1'b1;
+        @(negedge port_clk);
+        access(1'b0, CONFIG, CONFIG_VALUE, 16'hFFFF);
+        trial_name = "";
+
         // with scan_mode high the reset synchronizers are bypassed, and the port works after each reset
         trial_name = "(scan_mode high)";
         scan_mode = 1'b1;
@@ -825,7 +845,9 @@
             port_phase = 88997;
         else
             port_phase = 12347 + 10000 * (seed % 7);
-        folder = seed != 0 ? $sformatf("tests/cases/%s_%0d", test, seed) : {"tests/cases/", test};
+        // the revision's cases are generated in its own tree
+        folder = seed != 0 ? $sformatf("build/eco1/tree/tests/cases/%s_%0d", test, seed)
+                           : {"build/eco1/tree/tests/cases/", test};
         run_clocks();
         load_case();
 
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,7 +11,7 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from rbf_model import (  # noqa: E402
-    CHAIN_HEAD, CHANNELS, COMMIT, CONFIG, CONTROL, EARLY, EMPTY, FULL, IDENT,
+    COEFFICIENTS, CHAIN_HEAD, CHANNELS, COMMIT, CONFIG, CONTROL, EARLY, EMPTY, FULL, IDENT,
     LINE_COUNT, LINE_DELAY, LINE_LENGTH, ONE, RANGE, STATUS, CHANNEL_REGISTERS,
     MASK24, READ, Stimulus, release_edge, channel_address, channel_fields, channel_words,
     check_chain, expected_lines, focus_track, minimum_delay, signed, simulate, term_limits)
@@ -665,9 +665,95 @@
     finish(case)
 
 
+# rounding: products on exact halves, just under and over them, negative, and at full scale
+
+ROUNDING_PERIOD = 4095
+ROUNDING_BASE = 2
+
+# weight, phase and the FIR outputs aimed at, each product being y times the weight
+ROUNDING_SETS = (
+    (255, 4, (8, -8, 7, -7, 9, -9, 24, -24, 0, 5117, -5120, 5112, -5112, 5113, -5111)),
+    (1, 3, (8, -8, 7, -7, 9, -9, 24, -24, 23, -25, 1, -1, 0, 5053, -5056)),
+    (8, 5, (1, -1, 3, -3, 2, -2, 0, 7, -9, 5053, -5055)),
+)
+
+
+def filtered_window(y, phase, rng):
+    """Samples x(p-1) to x(p+2) whose FIR output at phase is exactly y."""
+    c0, c1, c2, c3 = COEFFICIENTS[phase]
+    low, high = 128 * y, 128 * y + 127
+    edge = -2048 if y >= 0 else 2047
+    pairs = [(edge, edge)] + [(rng.randrange(-600, 600), rng.randrange(-600, 600)) for _ in range(50)]
+    for a, d in pairs:
+        rest_low = low - c0 * a - c3 * d
+        rest_high = high - c0 * a - c3 * d
+        centre = round(rest_low / (c1 + c2))
+        for b in sorted(range(centre - 40, centre + 41), key=lambda b: abs(b - centre)):
+            if not -2048 <= b <= 2047:
+                continue
+            c = -((c1 * b - rest_low) // c2)
+            if c * c2 + c1 * b <= rest_high and -2048 <= c <= 2047:
+                assert (c0 * a + c1 * b + c2 * c + c3 * d) >> 7 == y
+                return [a, b, c, d]
+    raise ValueError("no window gives %d at phase %d" % (y, phase))
+
+
+def rounding():
+    case = Case("rounding")
+    st = case.stimulus
+    rng = random.Random(11)
+    table = [[rng.randrange(-2048, 2048) for _ in range(CHANNELS)] for _ in range(ROUNDING_PERIOD)]
+    st.stream_on(seed=0x5EED0009, period=ROUNDING_PERIOD, table=table)
+    case.idle_until(st.stream + 4 * 8)
+    taken = set()
+
+    # Output 8m of both lines reads four samples of its own, line 1 four samples later than line 0.
+    # A slot aims one channel at one value and holds the other channels at zero, so the output is
+    # that channel's rounded product. The last pass aims every channel at once.
+    for weight, phase, values in ROUNDING_SETS:
+        for together in (False, True):
+            slots = []
+            for index in range(len(values)):
+                aims = {c: (values[(index + c) % len(values)], values[-1 - (index + 2 * c) % len(values)])
+                        for c in range(CHANNELS)}
+                if together:
+                    slots.append(aims)
+                else:
+                    slots += [{c: aims[c]} for c in range(CHANNELS)]
+            channels = {c: focus(pos=ROUNDING_BASE + phase / 8, rate=1.0, steer=(0.0, 4.0), apod=weight)
+                        for c in range(CHANNELS)}
+            delay = minimum_delay(channels.values())
+            case.configure(delay=delay, length=8 * len(slots) - 7, channels=channels, head=True)
+            start, last = case.line()
+            first = (start - st.stream) // 4 + ROUNDING_BASE - 1
+            for k in range(8 * len(slots)):
+                key = (first + k) % ROUNDING_PERIOD
+                assert key not in taken
+                taken.add(key)
+                table[key] = [0] * CHANNELS
+            for slot, aims in enumerate(slots):
+                for c, (line0, line1) in aims.items():
+                    samples = filtered_window(line0, phase, rng) + filtered_window(line1, phase, rng)
+                    for k, sample in enumerate(samples):
+                        table[(first + 8 * slot + k) % ROUNDING_PERIOD][c] = sample
+            st.read(STATUS, edge=last + 8)
+            st.sync()
+    samples = ["%03x" % (sample & 0xFFF) for row in table for sample in row]
+    model = finish(case, extra={"samples.hex": samples})
+
+    # every channel and line saw exact halves and their neighbours of both signs, and full scale
+    for c in range(CHANNELS):
+        for side in (0, 1):
+            products = set(p for channel, line, p in model.products if (channel, line) == (c, side))
+            for residue in (7, 8, 9):
+                assert any(p > 0 and p % 16 == residue for p in products), (c, side, residue)
+                assert any(p < 0 and p % 16 == residue for p in products), (c, side, residue)
+            assert {8, -8, 5117 * 255, -5120 * 255} <= products, (c, side)
+
+
 def main():
     generators = [workload, registers, priming, spacing, chain, limits, commit, handshake_reset,
-                  lambda: resets(1), lambda: resets(2), lambda: random_lines(1)]
+                  lambda: resets(1), lambda: resets(2), lambda: random_lines(1), rounding]
     for generator in generators:
         generator()
     total = 0
diff -ru a/model/rbf_model.py b/model/rbf_model.py
--- a/model/rbf_model.py
+++ b/model/rbf_model.py
@@ -80,8 +80,8 @@
 
 
 def term(product):
-    """Apodized product as it enters the adder tree."""
-    return product >> 4
+    """Apodized product as it enters the adder tree, rounded to the nearest with halves upward."""
+    return (product + 8) >> 4
 
 
 def term_limits():
@@ -199,6 +199,7 @@
         self.generation = 0
         self.changes = 0
         self.outputs = []
+        self.products = []
         self.reset()
 
     # reset values
@@ -227,7 +228,7 @@
         if address == IDENT:
             return 0x5242
         if address == CONFIG:
-            return 0x0100 | self.channels
+            return 0x0200 | self.channels
         if address == CONTROL:
             return self.control
         if address == LINE_DELAY:
@@ -399,6 +400,8 @@
                 y = acc >> 7
                 weight = fields["apod"] if n >= fields["aperture"] else 0
                 owns[side] += term(y * weight)
+                if weight:
+                    self.products.append((channel, side, y * weight))
             if 0 <= n < length:
                 focus["pos"] = (focus["pos"] + focus["rate"]) % (1 << 41)
                 focus["rate"] = min(max(focus["rate"] + fields["accel"], 0), ONE)
@@ -444,6 +447,7 @@
         self.channels = channels
         self.accesses = 0
         self.last_sync = 0
+        self.table = None
 
     def add(self, op, edge, argument=0):
         self.commands.append((op, edge, argument))
@@ -453,9 +457,14 @@
 
     # sample stream
 
-    def stream_on(self, seed, period=0, shift=0, edge=None):
+    def stream_on(self, seed, period=0, shift=0, edge=None, table=None):
+        """A table, one list of channel samples for each key, replaces the seeded samples."""
         edge = self.edge if edge is None else edge
-        self.add(STREAM_ON, edge, seed | period << 32 | shift << 44)
+        if table is not None:
+            if self.table is not None and self.table != table or len(table) != period:
+                raise ScenarioError("one sample table a case, as long as the period")
+            self.table = table
+        self.add(STREAM_ON, edge, seed | period << 32 | shift << 44 | (table is not None) << 48)
         self.stream = edge
         self.edge = edge
 
@@ -569,11 +578,15 @@
         commands = by_edge.get(edge, [])
         for op, argument in commands:
             if op == STREAM_ON:
-                stream = (edge, argument & MASK32, argument >> 32 & 0xFFF, argument >> 44 & 0xF)
+                stream = (edge, argument & MASK32, argument >> 32 & 0xFFF, argument >> 44 & 0xF,
+                          argument >> 48 & 1)
         if stream is not None and (edge - stream[0]) % 4 == 0 and edge >= stream[0]:
             index = (edge - stream[0]) // 4
             key = index % stream[2] if stream[2] else index
-            data = [sample_value(stream[1], key, channel, stream[3]) for channel in range(channels)]
+            if stream[4]:
+                data = list(stimulus.table[key])
+            else:
+                data = [sample_value(stream[1], key, channel, stream[3]) for channel in range(channels)]
             if edge > blocked:
                 if edge in starts and quiet:
                     raise ScenarioError("line start at edge %d during a write" % edge)
