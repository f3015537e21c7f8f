diff -ru a/rtl/rbf_psum.sv b/rtl/rbf_psum.sv
--- a/rtl/rbf_psum.sv
+++ b/rtl/rbf_psum.sv
@@ -8,10 +8,12 @@
     input  logic [20:0] own1,
     input  logic        push,
     input  logic        clear,
+    input  logic [1:0]  overflow_clear,
     output logic        psum_out_valid,
     output logic [47:0] psum_out,
     output logic        empty_event,
-    output logic        full_event
+    output logic        full_event,
+    output logic [1:0]  overflow
 );
 
     logic        input_valid;
@@ -29,6 +31,11 @@
     logic [1:0]  remaining;
     logic        accept;
     logic [41:0] entry;
+    logic [23:0] own_sum0;
+    logic [23:0] own_sum1;
+    logic [23:0] chain_sum0;
+    logic [23:0] chain_sum1;
+    logic [1:0]  wrapped;
 
     // input and relay stages
     always_ff @(posedge clk or negedge rst_n) begin
@@ -87,15 +94,32 @@
         end
     end
 
+    assign own_sum0 = {{3{entry[20]}}, entry[20:0]};
+    assign own_sum1 = {{3{entry[41]}}, entry[41:21]};
+    assign chain_sum0 = relay_sum[23:0] + own_sum0;
+    assign chain_sum1 = relay_sum[47:24] + own_sum1;
+
     always_ff @(posedge clk) begin
         if (chain_head) begin
             add_sum[23:0] <= {{3{own0[20]}}, own0};
             add_sum[47:24] <= {{3{own1[20]}}, own1};
         end else begin
-            add_sum[23:0] <= relay_sum[23:0] + {{3{entry[20]}}, entry[20:0]};
-            add_sum[47:24] <= relay_sum[47:24] + {{3{entry[41]}}, entry[41:21]};
+            add_sum[23:0] <= chain_sum0;
+            add_sum[47:24] <= chain_sum1;
         end
         psum_out <= add_sum;
     end
 
+    // sticky overflow per line, when two sums of one sign give the other sign
+    assign wrapped[0] = relay_sum[23] == own_sum0[23] && chain_sum0[23] != relay_sum[23];
+    assign wrapped[1] = relay_sum[47] == own_sum1[23] && chain_sum1[23] != relay_sum[47];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            overflow <= '0;
+        end else begin
+            overflow <= (overflow & ~overflow_clear) | ({2{pop}} & wrapped);
+        end
+    end
+
 endmodule
diff -ru a/rtl/rbf_regfile.sv b/rtl/rbf_regfile.sv
--- a/rtl/rbf_regfile.sv
+++ b/rtl/rbf_regfile.sv
@@ -14,6 +14,7 @@
     input  logic                   empty_event,
     input  logic                   full_event,
     input  logic [15:0]            line_count,
+    input  logic [1:0]             overflow,
     input  logic [16*CHANNELS-1:0] channel_read_data,
     output logic                   commit,
     output logic                   chain_head,
@@ -22,11 +23,12 @@
     output logic [CHANNELS-1:0]    bus_write,
     output logic [3:0]             bus_address,
     output logic [15:0]            bus_data,
-    output logic [15:0]            read_data
+    output logic [15:0]            read_data,
+    output logic [1:0]             overflow_clear
 );
 
     localparam logic [15:0] IDENT = 16'h5242;
-    localparam logic [7:0]  REVISION = 8'h01;
+    localparam logic [7:0]  REVISION = 8'h03;
 
     logic        global_write;
     logic        delay_clk;
@@ -100,6 +102,9 @@
         end
     end
 
+    // the overflow flags stay at the add stage and are cleared from here
+    assign overflow_clear = (global_write && offset == 4'h5) ? access_data[5:4] : 2'd0;
+
     // channel bus, taken into a register at each channel
     always_comb begin
         for (int c = 0; c < CHANNELS; c++) begin
@@ -120,7 +125,7 @@
                 4'h2: read_data = {14'd0, chain_head, commit};
                 4'h3: read_data = {3'd0, shadow_delay};
                 4'h4: read_data = {2'd0, shadow_length};
-                4'h5: read_data = {12'd0, status};
+                4'h5: read_data = {10'd0, overflow, status};
                 4'h6: read_data = line_count;
                 default: read_data = 16'd0;
             endcase
diff -ru a/rtl/rbf_slice.sv b/rtl/rbf_slice.sv
--- a/rtl/rbf_slice.sv
+++ b/rtl/rbf_slice.sv
@@ -103,6 +103,8 @@
     logic                   empty_event;
     logic                   full_event;
     logic [15:0]            line_count;
+    logic [1:0]             overflow;
+    logic [1:0]             overflow_clear;
 
     rbf_regfile #(
         .CHANNELS(CHANNELS)
@@ -120,6 +122,7 @@
         .empty_event(empty_event),
         .full_event(full_event),
         .line_count(line_count),
+        .overflow(overflow),
         .channel_read_data(channel_read_data),
         .commit(commit),
         .chain_head(chain_head),
@@ -128,7 +131,8 @@
         .bus_write(bus_write),
         .bus_address(bus_address),
         .bus_data(bus_data),
-        .read_data(read_data)
+        .read_data(read_data),
+        .overflow_clear(overflow_clear)
     );
 
     // line control
@@ -224,10 +228,12 @@
         .own1(own1),
         .push(push),
         .clear(take),
+        .overflow_clear(overflow_clear),
         .psum_out_valid(psum_out_valid),
         .psum_out(psum_out),
         .empty_event(empty_event),
-        .full_event(full_event)
+        .full_event(full_event),
+        .overflow(overflow)
     );
 
 endmodule
diff -ru a/tb/rbf_slice_tb.sv b/tb/rbf_slice_tb.sv
--- a/tb/rbf_slice_tb.sv
+++ b/tb/rbf_slice_tb.sv
@@ -22,9 +22,14 @@
     localparam logic [7:0] OP_PORT_RESET = 8'h09;
 
     // register map
+    localparam logic [7:0] CONFIG = 8'h01;
     localparam logic [7:0] CONTROL = 8'h02;
+    localparam logic [7:0] STATUS = 8'h05;
     localparam logic [7:0] UNUSED = 8'h0F;
 
+    // revision value in CONFIG bits 15:8
+    localparam logic [15:0] CONFIG_VALUE = {8'h03, 8'(CHANNELS)};
+
     logic                   core_clk = 1'b0;
     logic                   core_rst_n = 1'b0;
     logic                   adc_valid = 1'b0;
@@ -766,6 +771,7 @@
 
     task automatic handshake_reset_test();
         int trials;
+        access(1'b0, CONFIG, CONFIG_VALUE, 16'hFFFF);
         access(1'b1, OTHER, OTHER_VALUE);
         trials = 0;
         for (int clocks = -12; clocks <= 50; clocks++) begin
@@ -795,6 +801,14 @@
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
@@ -814,6 +828,62 @@
         trial_name = "";
     endtask
 
+    // a wrap on both lines in each clock around a write that clears the overflow flags
+    logic [47:0] overflow_parameters[3];
+
+    task automatic overflow_test();
+        int unsigned delay, line_free, start, add_clock;
+        logic [15:0] clears[4] = '{16'h0030, 16'h0010, 16'h0020, 16'h0000};
+        logic [15:0] read_data;
+        longint port_edge;
+        bit found;
+        int trials = 0;
+        $readmemh({folder, "/parameters.hex"}, overflow_parameters);
+        delay = overflow_parameters[0];
+        line_free = cycle + 8;
+        for (int after = -2; after <= 2; after++) begin
+            foreach (clears[kind]) begin
+                trial_name = $sformatf("(overflow trial: add %0d clocks after A+1, write %h)",
+                                       after, clears[kind]);
+                access(1'b1, STATUS, 16'h003F);
+                access(1'b0, STATUS, 16'h0000, 16'hFFFF);
+
+                // the line's only output reaches the add register at A + 1 + after
+                wait_idle();
+                found = 1'b0;
+                for (longint j = port_edges + 2; j < port_edges + 40 && !found; j++) begin
+                    add_clock = access_clock(j) + 1 + after;
+                    for (int wait_clocks = 1; wait_clocks <= 4 && !found; wait_clocks++) begin
+                        start = add_clock - 4 * delay - 21 - wait_clocks;
+                        if (sample_edge(start) && start >= cycle + 16 && start >= line_free) begin
+                            found = 1'b1;
+                            port_edge = j;
+                        end
+                    end
+                end
+                if (!found)
+                    fail("no port edge for the trial");
+                start_at[start] = 1'b1;
+                upstream_at[add_clock - 2] = overflow_parameters[1];
+                expected.push_back('{add_clock + 1, overflow_parameters[2]});
+                line_free = start + 4 * (delay + 7);
+
+                while (port_edges != port_edge - 1)
+                    @(negedge port_clk);
+                handshake(1'b1, STATUS, clears[kind], read_data);
+                if (ack_edge != port_edge + 3)
+                    fail("status write not taken at the expected port_clk edge");
+                wait_outputs();
+
+                // a flag set at A+1 or later stays, one set earlier is cleared by a 1
+                access(1'b0, STATUS, after >= 0 ? 16'h0030 : 16'h0030 & ~clears[kind], 16'hFFFF);
+                trials++;
+            end
+        end
+        trial_name = "";
+        $display("%0d overflow trials", trials);
+    endtask
+
     initial begin
         void'($value$plusargs("test=%s", test));
         void'($value$plusargs("seed=%d", seed));
@@ -825,7 +895,9 @@
             port_phase = 88997;
         else
             port_phase = 12347 + 10000 * (seed % 7);
-        folder = seed != 0 ? $sformatf("tests/cases/%s_%0d", test, seed) : {"tests/cases/", test};
+        // the revision's cases are generated in its own tree
+        folder = seed != 0 ? $sformatf("build/eco2/tree/tests/cases/%s_%0d", test, seed)
+                           : {"build/eco2/tree/tests/cases/", test};
         run_clocks();
         load_case();
 
@@ -842,6 +914,8 @@
             commit_test();
         else if (test == "handshake_reset")
             handshake_reset_test();
+        else if (test == "overflow")
+            overflow_test();
 
         if (test == "workload")
             $display("FIGURE clocks_per_sample %0.3f", real'(last_output - first_output) / (outputs_seen - 1));
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,8 +13,8 @@
 from rbf_model import (  # noqa: E402
     CHAIN_HEAD, CHANNELS, COMMIT, CONFIG, CONTROL, EARLY, EMPTY, FULL, IDENT,
     LINE_COUNT, LINE_DELAY, LINE_LENGTH, ONE, RANGE, STATUS, CHANNEL_REGISTERS,
-    MASK24, READ, Stimulus, release_edge, channel_address, channel_fields, channel_words,
-    check_chain, expected_lines, focus_track, minimum_delay, signed, simulate, term_limits)
+    END, MASK24, OVERFLOW0, READ, UPSTREAM, Stimulus, release_edge, channel_address, channel_fields,
+    channel_words, check_chain, expected_lines, focus_track, minimum_delay, signed, simulate, term_limits)
 
 ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 HEADER = "// generated by model/gen_cases.py from the reference model, do not edit"
@@ -665,9 +665,142 @@
     finish(case)
 
 
+# overflow: partial sums that wrap on either line, the flags sticky, cleared by writing 1 and by
+# core reset, never in the head
+
+LIMIT = 1 << 23
+
+
+def over(own, beyond):
+    """Upstream sum that puts the line's total at its 24-bit limit on the side of own, plus beyond."""
+    assert own != 0
+    if own > 0:
+        return LIMIT - 1 - own + beyond
+    return -LIMIT - own - beyond
+
+
+def against(own):
+    """Upstream sum at the limit of the other sign, which own moves back inside the range."""
+    return -LIMIT if own > 0 else LIMIT - 1
+
+
+def overflow():
+    case = Case("overflow")
+    st = case.stimulus
+    st.stream_on(seed=0x5EED0008)
+    case.idle_until(st.stream + 4 * 40)
+    channels = {c: focus(pos=1.0 + 0.25 * c, rate=0.9 + 0.01 * c, steer=(0.375, -1.5),
+                         apod=255 - 20 * c) for c in range(CHANNELS)}
+    delay = minimum_delay(channels.values()) + 1
+
+    def run_ahead(end):
+        trial = Stimulus()
+        trial.commands = list(st.commands)
+        trial.add(END, end)
+        model, _ = simulate(trial)
+        return model
+
+    def chained(sums):
+        """A line whose upstream sum n is sums(n, own sums of output n), each waiting four clocks."""
+        start, last = case.line()
+        model = run_ahead(case.line_end + 40)
+        owns = [own for edge, own in model.pushes if edge > start]
+        assert len(owns) == case.length
+        for n, own in enumerate(owns):
+            line0, line1 = sums(n, own, owns)
+            st.upstream(start + 4 * (case.delay + n) + 23, line0 & MASK24 | (line1 & MASK24) << 24)
+        return start, last + 12
+
+    def read_status(last):
+        st.read(STATUS, edge=last + 8)
+        st.sync()
+
+    # the head ignores upstream sums, even those that would wrap
+    case.configure(delay=delay, length=12, channels=channels, head=True)
+    start, last = chained(lambda n, own, owns: (over(own[0], 1), over(own[1], 1)))
+    read_status(last)
+
+    # one wrap of one line, the other line at its limit, then a line at the limits of the other sign
+    # and writes of 0 and of the other bits, which all leave the flag set
+    case.configure(head=False, commit=False)
+    for line, sign in ((0, 1), (1, -1), (0, -1), (1, 1)):
+        def sums(n, own, owns, line=line, sign=sign):
+            chosen = next(k for k, pair in enumerate(owns) if pair[line] * sign > 0)
+            words = [over(own[0], 0), over(own[1], 0)]
+            if n == chosen:
+                words[line] = over(own[line], 1)
+            return words
+        start, last = chained(sums)
+        read_status(last)
+        start, last = chained(lambda n, own, owns: (against(own[0]), against(own[1])))
+        read_status(last)
+        st.write(STATUS, 0)
+        st.read(STATUS)
+        st.write(STATUS, 0x3F & ~(OVERFLOW0 << line))
+        st.read(STATUS)
+        st.write(STATUS, OVERFLOW0 << line)
+        st.read(STATUS)
+        st.sync()
+
+    # both lines in one output
+    def both(n, own, owns):
+        return over(own[0], 1 if n == 5 else 0), over(own[1], 1 if n == 5 else 0)
+
+    start, last = chained(both)
+    read_status(last)
+
+    # a port reset keeps the flags, a core reset clears them
+    st.port_reset(edge=st.edge + 8)
+    st.edge += 200
+    st.read(STATUS)
+    st.sync()
+    edge = st.edge + 8
+    st.core_reset(edge=edge)
+    st.edge = release_edge(edge, 200000) + 4
+    st.read(STATUS)
+    st.read(LINE_COUNT)
+    st.sync()
+    case.channels = [cleared() for _ in range(CHANNELS)]
+    case.delay, case.length, case.control = 2, 0, 0
+    case.line_end = 0
+    case.idle_until(st.edge + 4 * 40)
+
+    # upstream sums at the limit that find no own sum pass unchanged, then wraps after the reset
+    case.configure(delay=delay, length=12, channels=channels, head=False)
+    for n in range(2):
+        st.upstream(st.edge + 8 * n + 4, (LIMIT - 1) | LIMIT << 24)
+    st.edge += 40
+    read_status(st.edge)
+    st.write(STATUS, EMPTY)
+    st.sync()
+    def apart(n, own, owns):
+        return over(own[0], 1 if n == 0 else 0), over(own[1], 1 if n == 11 else 0)
+
+    start, last = chained(apart)
+    read_status(last)
+    st.write(STATUS, 0x3F)
+    st.sync()
+
+    # A steady stream gives the same own sums in every output. The testbench takes the upstream
+    # sum and output of this line to time wraps against writes that clear the flags.
+    st.stream_on(seed=0x5EED000A, period=1)
+    case.idle_until(st.stream + 4 * 16)
+    case.configure(length=1)
+    start, last = chained(lambda n, own, owns: (over(own[0], 1), over(own[1], 1)))
+    read_status(last)
+    st.write(STATUS, 0x3F)
+    st.read(STATUS)
+    st.sync()
+    model = run_ahead(max(st.edge, case.line_end) + 40)
+    upstream = next(argument for op, edge, argument in st.commands if op == UPSTREAM and edge > start)
+    output = next(value for edge, value in model.outputs if edge > start)
+    parameters = ["%012x" % value for value in (case.delay, upstream, output)]
+    finish(case, extra={"parameters.hex": parameters})
+
+
 def main():
     generators = [workload, registers, priming, spacing, chain, limits, commit, handshake_reset,
-                  lambda: resets(1), lambda: resets(2), lambda: random_lines(1)]
+                  lambda: resets(1), lambda: resets(2), lambda: random_lines(1), overflow]
     for generator in generators:
         generator()
     total = 0
diff -ru a/model/rbf_model.py b/model/rbf_model.py
--- a/model/rbf_model.py
+++ b/model/rbf_model.py
@@ -39,6 +39,8 @@
 EARLY = 1 << 1
 EMPTY = 1 << 2
 FULL = 1 << 3
+OVERFLOW0 = 1 << 4
+OVERFLOW1 = 1 << 5
 
 # channel page, offset to (name, mask)
 CHANNEL_REGISTERS = {
@@ -199,6 +201,7 @@
         self.generation = 0
         self.changes = 0
         self.outputs = []
+        self.pushes = []
         self.reset()
 
     # reset values
@@ -227,7 +230,7 @@
         if address == IDENT:
             return 0x5242
         if address == CONFIG:
-            return 0x0100 | self.channels
+            return 0x0300 | self.channels
         if address == CONTROL:
             return self.control
         if address == LINE_DELAY:
@@ -283,6 +286,7 @@
             return
         if self.line is None or self.line.generation != line_generation:
             return
+        self.pushes.append((edge, own))
         if self.control & CHAIN_HEAD:
             value = (own[0] & MASK24) | (own[1] & MASK24) << 24
             self.outputs.append((edge + 1, value))
@@ -303,6 +307,15 @@
             low = (upstream + own[0]) & MASK24
             high = ((upstream >> 24) + own[1]) & MASK24
             value = low | high << 24
+
+            # the overflow flags are set in the clock of the add, before the output register
+            wrapped = 0
+            for line, bit in ((0, OVERFLOW0), (1, OVERFLOW1)):
+                total = signed(upstream >> 24 * line, 24) + own[line]
+                if not -(1 << 23) <= total < 1 << 23:
+                    wrapped |= bit
+            if wrapped:
+                self.event_status(edge, wrapped, generation)
         else:
             value = upstream
             self.schedule(edge + 1, "status", EMPTY, self.generation)
