Release 1.2.1 ECO: packet type 5 (mode) with the run-to-limit bit, in the RTL, the model and the case generator
diff -u a/model/decoder.py b/model/decoder.py
--- a/model/decoder.py
+++ b/model/decoder.py
@@ -107,8 +107,12 @@
         return changed, odd_parity, False
 
 
-def decode(rows, channel_llrs, iteration_limit):
-    """Decode with rows given in edge order; the columns are len(channel_llrs)."""
+def decode(rows, channel_llrs, iteration_limit, run_to_limit=False):
+    """Decode with rows given in edge order; the columns are len(channel_llrs).
+
+    With run_to_limit, every iteration up to the limit runs, and converged tells whether the last one met the
+    stopping condition.
+    """
     decoder = LayeredDecoder(rows, channel_llrs)
     iteration = 0
     converged = False
@@ -117,9 +121,10 @@
         iteration += 1
         changed, odd_parity, repeated_column = decoder.iteration()
         if repeated_column:
+            converged = False
             break
-        if not changed and not odd_parity:
-            converged = True
+        converged = not changed and not odd_parity
+        if converged and not run_to_limit:
             break
 
     posteriors = decoder.posteriors
diff -u a/model/device.py b/model/device.py
--- a/model/device.py
+++ b/model/device.py
@@ -111,6 +111,7 @@
         self.rows = 0
         self.map_words = 0
         self.iteration_limit = 10
+        self.run_to_limit = False
         self.valid = False
         self.table_rows = None
         self.error = 0
@@ -141,7 +142,8 @@
         """Code registers and the waiting error after every complete packet."""
         self.take_complete()
         return {"columns": self.columns, "rows": self.rows, "map_words": self.map_words,
-                "iteration_limit": self.iteration_limit, "tables_valid": self.valid, "error": self.error}
+                "iteration_limit": self.iteration_limit, "run_to_limit": self.run_to_limit,
+                "tables_valid": self.valid, "error": self.error}
 
     def outputs(self):
         """Codewords so far, each dict(beats, converged, iterations, error)."""
@@ -214,7 +216,7 @@
             return
         if self.packet is None:
             self.header(data, last)
-        elif self.packet[0] == "code":
+        elif self.packet[0] in ("code", "mode"):
             self.fail([PACKET], last)
         elif self.packet[0] == "map":
             self.map_beat(data, last)
@@ -241,6 +243,9 @@
             else:
                 self.record([CODE_RANGE])
             self.packet = None if last else ("code",)
+        elif packet_type == packets.MODE:
+            self.run_to_limit = bool(data >> 16 & 1)
+            self.packet = None if last else ("mode",)
         elif packet_type == packets.MAP:
             self.valid = False
             self.packet = ("map", MapCheck(self))
@@ -300,7 +305,7 @@
         llrs = llrs[:self.columns]
 
         if self.valid:
-            result = decode(self.table_rows, llrs, self.iteration_limit)
+            result = decode(self.table_rows, llrs, self.iteration_limit, self.run_to_limit)
             if result["repeated_column"]:
                 self.record([REPEATED_COLUMN])
                 self.valid = False
diff -u a/model/packets.py b/model/packets.py
--- a/model/packets.py
+++ b/model/packets.py
@@ -5,6 +5,7 @@
 CODE = 1
 MAP = 2
 LLR = 3
+MODE = 5
 BEAT_BITS = 128
 
 
@@ -18,6 +19,8 @@
     field_bits = 0xF
     if packet_type == CODE:
         field_bits |= 0x1FFF << 16 | 0x3FF << 32 | 0x1FFF << 48 | 0x3F << 64
+    elif packet_type == MODE:
+        field_bits |= 1 << 16
     return data | (ignored & ~field_bits & ((1 << BEAT_BITS) - 1))
 
 
@@ -31,6 +34,10 @@
     return frame([header(CODE, columns, rows, words, iteration_limit, ignored)])
 
 
+def mode_packet(run_to_limit, ignored=0):
+    return frame([header(MODE, ignored=ignored) | int(bool(run_to_limit)) << 16])
+
+
 def map_packet(words, ignored=0):
     filler = (ignored << 117) & ((1 << BEAT_BITS) - 1)
     return frame([header(MAP, ignored=ignored)] + [word | filler for word in words])
diff -u a/rtl/corsica_ldpc.v b/rtl/corsica_ldpc.v
--- a/rtl/corsica_ldpc.v
+++ b/rtl/corsica_ldpc.v
@@ -84,6 +84,7 @@
   wire [12:0]  code_words;
   wire [5:0]   code_iteration_limit;
   wire         tables_valid;
+  wire         run_to_limit;
 
   wire         map_write_enable;
   wire [10:0]  map_write_address;
@@ -138,6 +139,7 @@
     .code_words             (code_words),
     .code_iteration_limit   (code_iteration_limit),
     .tables_valid           (tables_valid),
+    .run_to_limit           (run_to_limit),
     .map_write_enable       (map_write_enable),
     .map_write_address      (map_write_address),
     .map_write_data         (map_write_data),
@@ -173,6 +175,7 @@
     .code_words             (code_words),
     .code_iteration_limit   (code_iteration_limit),
     .tables_valid           (tables_valid),
+    .run_to_limit           (run_to_limit),
     .map_write_enable       (map_write_enable),
     .map_write_address      (map_write_address),
     .map_write_data         (map_write_data),
diff -u a/rtl/ldpc_core.v b/rtl/ldpc_core.v
--- a/rtl/ldpc_core.v
+++ b/rtl/ldpc_core.v
@@ -17,6 +17,7 @@
   input  wire [12:0]  code_words,
   input  wire [5:0]   code_iteration_limit,
   input  wire         tables_valid,
+  input  wire         run_to_limit,
 
   // map and LLR loads
   input  wire         map_write_enable,
@@ -115,6 +116,7 @@
     .code_words             (code_words),
     .code_iteration_limit   (code_iteration_limit),
     .tables_valid           (tables_valid),
+    .run_to_limit           (run_to_limit),
     .decode_start           (decode_start),
     .map_read_enable        (map_read_enable),
     .map_read_address       (map_read_address),
diff -u a/rtl/ldpc_loader.v b/rtl/ldpc_loader.v
--- a/rtl/ldpc_loader.v
+++ b/rtl/ldpc_loader.v
@@ -23,6 +23,7 @@
   output reg  [12:0]  code_words,
   output reg  [5:0]   code_iteration_limit,
   output reg          tables_valid,
+  output reg          run_to_limit,
 
   output reg          map_write_enable,
   output reg  [10:0]  map_write_address,
@@ -55,6 +56,7 @@
   localparam [3:0] TYPE_CODE = 4'd1;
   localparam [3:0] TYPE_MAP = 4'd2;
   localparam [3:0] TYPE_LLR = 4'd3;
+  localparam [3:0] TYPE_MODE = 4'd5;
 
   localparam [3:0] ERROR_CODE_RANGE = 4'd1;
   localparam [3:0] ERROR_MAP_LENGTH = 4'd3;
@@ -111,6 +113,7 @@
   (* dont_touch *) wire is_code = header_type == TYPE_CODE;
   wire is_map = header_type == TYPE_MAP;
   wire is_llr = header_type == TYPE_LLR;
+  wire is_mode = header_type == TYPE_MODE;
 
   // Code and map packets wait for the read-out, because it uses the column count.
   wire header_waits = (is_code || is_map) && readout_busy;
@@ -118,7 +121,7 @@
   // synthesis, so that a metal stepping can add a packet type of that kind from spare cells. The type
   // term is held apart from is_code, with gates of its own, so that it can be cut alone.
   (* keep *) wire header_go = (state == S_HEADER) && !header_waits;
-  (* dont_touch *) wire header_applies = header_type == TYPE_CODE;
+  (* dont_touch *) wire header_applies = (header_type == TYPE_CODE) || is_mode;
   wire code_update = header_go && is_code && code_legal;
   wire map_open = header_go && is_map;
   wire llr_header_short = beat_last && (code_llr_beats != 9'd0);
@@ -220,6 +223,15 @@
     end
   end
 
+  // Mode register
+  always @(posedge clk) begin
+    if (rst) begin
+      run_to_limit <= 1'b0;
+    end else if (header_go && is_mode) begin
+      run_to_limit <= beat_data[16];
+    end
+  end
+
   // Map writes and word counts
   always @(posedge datapath_clk) begin
     if (rst) begin
diff -u a/rtl/ldpc_row_seq.v b/rtl/ldpc_row_seq.v
--- a/rtl/ldpc_row_seq.v
+++ b/rtl/ldpc_row_seq.v
@@ -13,6 +13,7 @@
   input  wire [12:0]  code_words,
   input  wire [5:0]   code_iteration_limit,
   input  wire         tables_valid,
+  input  wire         run_to_limit,
   input  wire         decode_start,
 
   // map memory
@@ -444,7 +445,7 @@
   // The end-of-decoding decision and its iteration term stay as named nets through synthesis, so that a
   // metal stepping can change the decision from spare cells.
   (* keep *) wire last_iteration = iterations_run >= {1'b0, code_iteration_limit};
-  (* keep *) wire decode_stop = converged || last_iteration;
+  (* keep *) wire decode_stop = (converged && !run_to_limit) || last_iteration;
   wire drained = slots_empty & message_writes_done;
 
   // cycle count from the first issue, and its value at the latest write
diff -u a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -91,6 +91,10 @@
     def code(self, columns, rows, words, limit, ignored=0):
         self.beats(packets.code_packet(columns, rows, words, limit, ignored=ignored))
 
+    def mode(self, run_to_limit, ignored=0, extra=0):
+        """A mode packet, with extra beats after its header when extra is given."""
+        self.beats(packets.extended(packets.mode_packet(run_to_limit, ignored=ignored), extra))
+
     def table(self, rows, columns, limit, lane_order="bank", share_words=True, words=None, ignored=0):
         """Code and map packets for a code given by its rows; returns the map words."""
         if words is None:
@@ -1250,6 +1254,98 @@
     return case
 
 
+# run to limit: the mode packet of release 1.2.1. This generator writes tests/cases/run_to_limit.*.hex, and
+# regenerates the other cases unchanged.
+def run_to_limit_case():
+    case = Case("run_to_limit", "the run-to-limit mode set and cleared, with extra beats, during decoding, "
+                "through a core reset, and unknown types beside it", backpressure=20, gaps=10)
+    generator = random.Random(14)
+    rows = codes.random_code([17] * 12, 64, seed=31)
+    words = packing.pack_rows(rows, 64)
+    clean = codes.noisy_llrs(64, 0, seed=1001)
+    late = codes.noisy_llrs(64, 2, seed=1033)
+    stuck = codes.noisy_llrs(64, 3, seed=1007)
+
+    def garbage(run):
+        return generator.getrandbits(128) & ~(1 << 16) | int(run) << 16
+
+    def expect(llrs, iterations, converged, error=0):
+        result = case.codeword(llrs, error=error)
+        if (result["iterations"], result["converged"]) != (iterations, converged):
+            raise ValueError(f"run_to_limit: codeword {len(case.expected)} ends after {result['iterations']} "
+                             f"iterations, converged {result['converged']}, not {iterations}, {converged}")
+        return result
+
+    def decoding_ns(iterations):
+        return iterations * len(words) * CORE_NS
+
+    # at reset the mode is 0: decoding ends at convergence
+    case.table(rows, 64, limit=10, words=words)
+    expect(clean, 1, True)
+    expect(late, 10, True)
+    expect(stuck, 10, False)
+
+    # unknown types with bit 16 set give error 13 and leave the mode at 0
+    for packet_type in (4, 6, 7, 13):
+        case.beats(packets.frame([garbage(1) & ~0xF | packet_type]))
+        expect(clean, 1, True, error=13)
+
+    # run to limit 10, with every ignored bit of the mode header set at random; the code and the tables stay
+    case.mode(1, ignored=garbage(1))
+    expect(clean, 10, True)
+    expect(late, 10, True)
+    expect(stuck, 10, False)
+
+    # unknown types with bit 16 clear leave the mode at 1
+    for packet_type in (4, 6):
+        case.beats(packets.frame([garbage(0) & ~0xF | packet_type]))
+        expect(clean, 10, True, error=13)
+
+    # the mode outlasts code and map packets: limits 1 and 63
+    case.table(rows, 64, limit=1, words=words)
+    expect(clean, 1, True)
+    case.table(rows, 64, limit=63, words=words)
+    expect(clean, 63, True)
+
+    # A mode packet that arrives during decoding waits in the input FIFO, so it applies only to the next codeword.
+    # It is sent well inside the shortest decoding time of the codeword before it.
+    for run, llrs, iterations, wait in ((0, clean, 63, 500), (1, late, 10, 100)):
+        case.wait_output()
+        expect(llrs, iterations, True)
+        if decoding_ns(iterations) < 2 * wait:
+            raise ValueError("run_to_limit: the mode packet may arrive after decoding")
+        case.wait_ns(wait)
+        case.mode(run, ignored=garbage(run))
+        expect(clean, 63 if run else 1, True)
+
+    # extra beats: error 13 at the first one, and the mode still applies
+    case.mode(0, ignored=garbage(0), extra=2)
+    expect(clean, 1, True, error=13)
+    case.mode(1, ignored=garbage(1), extra=1)
+    expect(clean, 63, True, error=13)
+
+    # a core reset between packets clears the mode
+    case.wait_output()
+    case.core_reset(1093, 4500)
+    case.table(rows, 64, limit=10, words=words)
+    expect(late, 10, True)
+    expect(clean, 1, True)
+
+    # and so does one while a codeword runs to its limit
+    case.mode(1, ignored=garbage(1))
+    case.table(rows, 64, limit=63, words=words)
+    delivered = case.wait_output()
+    expect(clean, 63, True)
+    wait = 600
+    if decoding_ns(63) < 2 * (wait + 300):
+        raise ValueError("run_to_limit: the codeword ends too soon to be reset in decoding")
+    case.core_reset(571, 5100, delivered=delivered, wait_ns=wait)
+    case.table(rows, 64, limit=63, words=words)
+    expect(clean, 1, True)
+    expect(late, 10, True)
+    return case
+
+
 RUNS = {
     "workload": workload,
     "irregular": irregular,
@@ -1261,17 +1357,19 @@
     "reset_core": reset_core,
     "mixed": mixed,
     "dense": dense,
+    "run_to_limit": run_to_limit_case,
 }
 
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
+    parser.add_argument("--folder", default=CASES, help="folder to write the case files in (default: tests/cases)")
     arguments = parser.parse_args()
-    os.makedirs(CASES, exist_ok=True)
+    os.makedirs(arguments.folder, exist_ok=True)
     for name in arguments.runs or RUNS:
         case = RUNS[name]()
-        case.write()
+        case.write(folder=arguments.folder)
         print(case.summary())
 
 
diff -u a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -541,6 +541,74 @@
     assert [codeword["error"] for codeword in device.outputs()] == [0, 0]
 
 
+# run-to-limit mode
+
+def test_run_to_limit_decoding():
+    # A clean codeword meets the stopping condition in every iteration, and runs on to the limit.
+    rows = unpack_rows(SMALL_WORDS)[0]
+    early = decode(rows, small_llrs(), 10)
+    full = decode(rows, small_llrs(), 10, run_to_limit=True)
+    assert (early["iterations"], early["converged"]) == (1, True)
+    assert (full["iterations"], full["converged"]) == (10, True)
+    assert full["hard"] == early["hard"]
+
+    # one that never settles ends as before
+    stuck = decode(rows, small_llrs(1, 2), 10)
+    assert not stuck["converged"] and decode(rows, small_llrs(1, 2), 10, run_to_limit=True) == stuck
+
+
+def test_mode_packet():
+    device = Device()
+    load(device)
+    send(device, packets.mode_packet(1, ignored=(1 << 128) - 1))
+    assert device.registers() == {"columns": 64, "rows": 3, "map_words": len(SMALL_WORDS), "iteration_limit": 10,
+                                  "run_to_limit": True, "tables_valid": True, "error": 0}
+    send(device, packets.llr_packet(small_llrs()))
+    send(device, packets.mode_packet(0, ignored=(1 << 128) - 1))
+    send(device, packets.llr_packet(small_llrs()))
+    assert [(codeword["iterations"], codeword["converged"], codeword["error"]) for codeword in device.outputs()] == \
+        [(10, True, 0), (1, True, 0)]
+
+
+def test_mode_outlasts_code_packets():
+    device = Device()
+    send(device, packets.mode_packet(1))
+    load(device, limit=3)
+    send(device, packets.llr_packet(small_llrs()))
+    assert device.outputs()[0]["iterations"] == 3
+
+
+def test_mode_extra_beats():
+    for count in (1, 2):
+        device = Device()
+        load(device)
+        send(device, packets.extended(packets.mode_packet(1), count, data=1))
+        send(device, packets.llr_packet(small_llrs()))
+        codeword = device.outputs()[0]
+        assert (codeword["iterations"], codeword["error"]) == (10, 13)
+
+
+def test_unknown_types_beside_mode():
+    # Only type 5 sets the mode. Unknown types, those one bit away from it among them, give error 13 and change nothing.
+    for packet_type in (0, 4, 6, 7, 13, 15):
+        device = Device()
+        load(device)
+        send(device, packets.retyped(packets.mode_packet(1), packet_type))
+        send(device, packets.llr_packet(small_llrs()))
+        codeword = device.outputs()[0]
+        assert (codeword["iterations"], codeword["error"]) == (1, 13), packet_type
+
+
+def test_core_reset_clears_mode():
+    device = Device()
+    send(device, packets.mode_packet(1))
+    device.core_reset()
+    assert not device.registers()["run_to_limit"]
+    load(device)
+    send(device, packets.llr_packet(small_llrs()))
+    assert device.outputs()[0]["iterations"] == 1
+
+
 def test_wide_readout():
     device = Device()
     send(device, packets.code_packet(100, 3, 9, 5))
