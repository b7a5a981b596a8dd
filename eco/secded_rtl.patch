# ============================================================================
# secded_rtl.patch : RTL and reference model of the W-queue SEC-DED
# ============================================================================

diff --git a/designs/d2d_link.json b/designs/d2d_link.json
index 40c4f68..be0e8c9 100644
--- a/designs/d2d_link.json
+++ b/designs/d2d_link.json
@@ -2,6 +2,7 @@
   "top": "d2d_link",
   "files": [
     "rtl/d2d_pkg.sv",
+    "rtl/d2d_secded_pkg.sv",
     "rtl/d2d_clock_gate.sv",
     "rtl/d2d_sram_replay.sv",
     "rtl/d2d_sram_wqueue.sv",
diff --git a/designs/d2d_top.json b/designs/d2d_top.json
index cee0ac9..4a2babb 100644
--- a/designs/d2d_top.json
+++ b/designs/d2d_top.json
@@ -2,6 +2,7 @@
   "top": "d2d_top",
   "files": [
     "rtl/d2d_pkg.sv",
+    "rtl/d2d_secded_pkg.sv",
     "rtl/d2d_clock_gate.sv",
     "rtl/d2d_sram_replay.sv",
     "rtl/d2d_sram_wqueue.sv",
diff --git a/model/Makefile b/model/Makefile
index 5003704..8e7361d 100644
--- a/model/Makefile
+++ b/model/Makefile
@@ -1,5 +1,5 @@
 # ============================================================================
-# Makefile : Murphi models of the link protocol
+# Makefile : Murphi models and the generated SEC-DED package
 # ============================================================================
 
 RUMUR   ?= rumur
@@ -11,7 +11,7 @@ BUILD   ?= ../build/model
 RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck --value-type int16_t
 CHECKS      = d2d_link_msg d2d_link_msg_progress d2d_link_pipe
 
-.PHONY: all clean
+.PHONY: all clean secded-package
 .NOTPARALLEL:
 .SECONDARY:
 
@@ -49,5 +49,14 @@ $(BUILD)/%.log: $(BUILD)/%.verifier
 	grep -q 'No error found' $@.part
 	mv $@.part $@
 
+# ----------------------------------------------------------------------------
+# SEC-DED package of the RTL
+# ----------------------------------------------------------------------------
+
+# The W queue's Hsiao matrix is written from the reference model, its one
+# source.
+secded-package:
+	python3 d2d_ref.py --secded-package ../rtl/d2d_secded_pkg.sv
+
 clean:
 	rm -rf $(BUILD)
diff --git a/model/d2d_ref.py b/model/d2d_ref.py
index 415c517..f800e99 100644
--- a/model/d2d_ref.py
+++ b/model/d2d_ref.py
@@ -87,6 +87,151 @@ def flit_crc(flit):
     return crc16_bytes((flit & ((1 << 240) - 1)).to_bytes(30, "big"))
 
 
+# ----------------------------------------------------------------------------
+# W-queue SEC-DED
+# ----------------------------------------------------------------------------
+
+SECDED_DATA_BITS = 145
+SECDED_CHECK_BITS = 9
+SECDED_ROW_LIMIT = 62
+SECDED_PACKAGE = ROOT / "rtl" / "d2d_secded_pkg.sv"
+
+
+def hsiao_columns():
+    """Return the 145 data columns of the Hsiao code, bit r of a column set if
+    check bit r covers that data bit.
+
+    Every weight-3 column is used, then weight-5 columns are added one at a time,
+    each the lowest that keeps the row weights most even."""
+    values = range(1 << SECDED_CHECK_BITS)
+    columns = [value for value in values if value.bit_count() == 3]
+    rows = [sum((column >> row) & 1 for column in columns) for row in range(SECDED_CHECK_BITS)]
+    candidates = [value for value in values if value.bit_count() == 5]
+    while len(columns) < SECDED_DATA_BITS:
+        def spread(value):
+            weights = [rows[row] + ((value >> row) & 1) for row in range(SECDED_CHECK_BITS)]
+            return max(weights), sum(weight * weight for weight in weights), value
+        best = min(candidates, key=spread)
+        candidates.remove(best)
+        columns.append(best)
+        for row in range(SECDED_CHECK_BITS):
+            rows[row] += (best >> row) & 1
+    return columns
+
+
+SECDED_COLUMNS = hsiao_columns()
+SECDED_ROWS = [sum(((column >> row) & 1) << index for index, column in enumerate(SECDED_COLUMNS))
+               for row in range(SECDED_CHECK_BITS)]
+SECDED_BIT_OF_COLUMN = {column: index for index, column in enumerate(SECDED_COLUMNS)}
+CODE_CORRECTED = 6
+CODE_UNCORRECTABLE = 7
+
+
+def secded_check(beat):
+    """Check bits of a 145-bit W beat (data, strobes, last)."""
+    return sum(((beat & row).bit_count() & 1) << index for index, row in enumerate(SECDED_ROWS))
+
+
+def secded_encode(beat):
+    """The 154-bit W-queue word of a beat, check bits in 153:145."""
+    return beat | (secded_check(beat) << SECDED_DATA_BITS)
+
+
+def secded_decode(word):
+    """Return the beat sent from a 154-bit W-queue word and its error code.
+
+    A correctable word gives code 6, with a data column's bit flipped back or,
+    for a check-bit error, the beat as read. Any other nonzero syndrome gives
+    code 7 and a beat with strobes and data 0 and the stored last bit kept."""
+    beat = word & ((1 << SECDED_DATA_BITS) - 1)
+    syndrome = secded_check(beat) ^ (word >> SECDED_DATA_BITS)
+    if syndrome == 0:
+        return beat, None
+    if syndrome in SECDED_BIT_OF_COLUMN:
+        return beat ^ (1 << SECDED_BIT_OF_COLUMN[syndrome]), CODE_CORRECTED
+    if syndrome.bit_count() == 1:
+        return beat, CODE_CORRECTED
+    return beat & (1 << 144), CODE_UNCORRECTABLE
+
+
+def secded_package_text():
+    """The SystemVerilog package of the matrix, as the RTL reads it."""
+    width = SECDED_DATA_BITS
+    digits = (width + 3) // 4
+    lines = [
+        "// " + "=" * 76,
+        "// d2d_secded_pkg.sv : Hsiao SEC-DED matrix of the W queue",
+        "// " + "=" * 76,
+        "//",
+        "// Generated from the reference model's matrix by make -C model secded-package",
+        "// (model/d2d_ref.py --secded-package). Changes go into the model.",
+        "",
+        "package d2d_secded_pkg;",
+        "",
+        f"  localparam int SECDED_DATA_BITS  = {SECDED_DATA_BITS};",
+        f"  localparam int SECDED_CHECK_BITS = {SECDED_CHECK_BITS};",
+        "",
+        "  // Row r, bits r*145 up, selects the data bits of check bit r",
+        f"  localparam logic [SECDED_CHECK_BITS*SECDED_DATA_BITS-1:0] SECDED_ROWS = {{",
+    ]
+    for row in range(SECDED_CHECK_BITS - 1, -1, -1):
+        tail = "," if row else ""
+        lines.append(f"    {width}'h{SECDED_ROWS[row]:0{digits}x}{tail}  // row {row}, "
+                     f"{SECDED_ROWS[row].bit_count()} bits")
+    lines += [
+        "  };",
+        "",
+        "  // Column i, bits i*9 up, is the syndrome of an error in data bit i",
+        f"  localparam logic [SECDED_DATA_BITS*SECDED_CHECK_BITS-1:0] SECDED_COLUMNS = {{",
+    ]
+    for first in range(SECDED_DATA_BITS - 1, -1, -8):
+        group = range(first, max(first - 8, -1), -1)
+        tail = "," if group[-1] else ""
+        entries = ", ".join(f"9'b{SECDED_COLUMNS[index]:09b}" for index in group)
+        span = f"bits {first} to {group[-1]}" if len(group) > 1 else f"bit {first}"
+        lines.append(f"    {entries}{tail}  // {span}")
+    lines += ["  };", "", "endpackage", ""]
+    return "\n".join(lines)
+
+
+def secded_selftest(rng):
+    """Return the failures of the matrix and of encoding and decoding."""
+    failures = []
+    columns = SECDED_COLUMNS
+    if len(columns) != SECDED_DATA_BITS or len(set(columns)) != SECDED_DATA_BITS:
+        failures.append("SEC-DED columns are not 145 distinct values")
+    if any(column.bit_count() % 2 == 0 or column.bit_count() == 1 for column in columns):
+        failures.append("SEC-DED column of even weight or of weight 1")
+    if sum(1 for column in columns if column.bit_count() == 3) != 84:
+        failures.append("SEC-DED matrix leaves out a weight-3 column")
+    heaviest = max(row.bit_count() for row in SECDED_ROWS)
+    if heaviest > SECDED_ROW_LIMIT:
+        failures.append(f"SEC-DED row of {heaviest} data bits, more than {SECDED_ROW_LIMIT}")
+
+    stored = SECDED_DATA_BITS + SECDED_CHECK_BITS
+    beats = [0, (1 << SECDED_DATA_BITS) - 1] + [rng.getrandbits(SECDED_DATA_BITS) for _ in range(6)]
+    for beat in beats:
+        word = secded_encode(beat)
+        if secded_decode(word) != (beat, None):
+            failures.append(f"SEC-DED clean word {word:039x} not passed")
+            break
+        for first in range(stored):
+            if secded_decode(word ^ (1 << first)) != (beat, CODE_CORRECTED):
+                failures.append(f"SEC-DED single error in bit {first} not corrected")
+                break
+        for first in range(stored):
+            for second in range(first + 1, stored):
+                sent, code = secded_decode(word ^ (1 << first) ^ (1 << second))
+                if code != CODE_UNCORRECTABLE or sent & ((1 << 144) - 1):
+                    failures.append(f"SEC-DED double error in bits {first} and {second} gives code {code}")
+                    break
+    if SECDED_PACKAGE.exists() and SECDED_PACKAGE.read_text() != secded_package_text():
+        failures.append(f"{SECDED_PACKAGE.name} differs from the model's matrix")
+    print(f"{'ok  ' if not failures else 'FAIL'} {'SEC-DED matrix':26s} row weights "
+          f"{' '.join(str(row.bit_count()) for row in SECDED_ROWS)}")
+    return failures
+
+
 # ----------------------------------------------------------------------------
 # Flit packing
 # ----------------------------------------------------------------------------
@@ -694,6 +839,9 @@ def selftest():
             failures.append(f"packing round trip of type {flit.type} fails")
             break
 
+    # W-queue SEC-DED
+    failures.extend(secded_selftest(random.Random(2)))
+
     # Two-ended runs
     scenarios = [
         Scenario("clean", 4000),
@@ -781,16 +929,21 @@ def write_vectors(path, count, seed):
 
 def main():
     parser = argparse.ArgumentParser(description="Borba-D2D link reference model")
-    parser.add_argument("--selftest", action="store_true", help="check the CRC and run two-ended simulations")
+    parser.add_argument("--selftest", action="store_true",
+                        help="check the CRC and the SEC-DED matrix and run two-ended simulations")
     parser.add_argument("--vectors", type=pathlib.Path, help="write random flits with their CRC for $readmemh")
+    parser.add_argument("--secded-package", type=pathlib.Path,
+                        help="write the SEC-DED matrix as the RTL's SystemVerilog package")
     parser.add_argument("--count", type=int, default=96)
     parser.add_argument("--seed", type=int, default=1)
     args = parser.parse_args()
     if args.vectors:
         write_vectors(args.vectors, args.count, args.seed)
+    if args.secded_package:
+        args.secded_package.write_text(secded_package_text())
     if args.selftest:
         return selftest()
-    if not args.vectors:
+    if not args.vectors and not args.secded_package:
         parser.print_help()
         return 2
     return 0
diff --git a/rtl/d2d_axi_manager.sv b/rtl/d2d_axi_manager.sv
index ccc7aa5..93dbd91 100644
--- a/rtl/d2d_axi_manager.sv
+++ b/rtl/d2d_axi_manager.sv
@@ -17,6 +17,8 @@ module d2d_axi_manager
   input  logic [REQUEST_BITS-1:0] aw_data,
   input  logic [REQUEST_BITS-1:0] ar_data,
   input  logic [WBEAT_BITS-1:0]   w_data,
+  input  logic                    w_correctable,
+  input  logic                    w_uncorrectable,
   output logic                    aw_read,
   output logic                    ar_read,
   output logic                    w_read,
@@ -30,6 +32,8 @@ module d2d_axi_manager
   output logic [BRESP_BITS-1:0]   b_second,
   input  logic [1:0]              b_pop_count,
   output logic                    wlast_error,
+  output logic                    corrected_error,
+  output logic                    uncorrected_error,
 
   // AXI4 manager port
   output logic                    axi_awvalid,
@@ -243,18 +247,20 @@ module d2d_axi_manager
   // the drain the beat is made here with no strobes and the queue is not
   // read.
   //
-  // A beat reaches the slice two cycles after it is claimed, and the claim
-  // count sees a handshake a cycle late, so a full rate needs four claims.
-  // The slice therefore holds four beats.
-  localparam int W_CLAIMS = 4;
+  // A beat reaches the slice three cycles after it is claimed, and the claim
+  // count sees a handshake a cycle late, so a full rate needs five claims.
+  // The slice holds four beats and the check stage the fifth.
+  localparam int W_CLAIMS = 5;
 
   logic [2:0] w_claims_q;
   logic       w_stage1_valid_q;
   logic       w_stage1_zero_q;
   logic       w_stage1_last_q;
+  logic       w_stage1_read_q;
   logic       w_stage2_valid_q;
   logic       w_stage2_zero_q;
   logic       w_stage2_last_q;
+  logic       w_stage2_read_q;
 
   assign w_go   = (burst_count_q != 3'd0) && (bursts_accepted_q != 3'd0) &&
                   (w_claims_q != 3'(W_CLAIMS)) && (drain_q || w_available);
@@ -275,16 +281,85 @@ module d2d_axi_manager
   always_ff @(posedge clk) begin
     w_stage1_zero_q <= drain_q || link_clear;
     w_stage1_last_q <= beat_last;
+    w_stage1_read_q <= w_read;
     w_stage2_zero_q <= w_stage1_zero_q || link_clear;
     w_stage2_last_q <= w_stage1_last_q;
+    w_stage2_read_q <= w_stage1_read_q;
   end
 
+  // ==========================================================================
+  // W check stage
+  // ==========================================================================
+
+  // The stage takes the corrected beat and holds it while the slice is
+  // full. Every claimed beat is in a stage or in the slice, so the slice is
+  // full when all five claims are taken and the two stages before this one
+  // are empty. That test uses registers alone, which keeps the port's ready
+  // off this stage's valid and clock gate.
+  logic                  w_slice_full;
+  logic                  w_stage3_push;
+  logic                  w_stage3_valid_q;
+  logic                  w_stage3_zero_q;
+  logic                  w_stage3_read_q;
+  logic                  w_stage3_corrected_q;
+  logic                  w_stage3_uncorrectable_q;
+  logic                  w_stage3_clk;
+  logic                  w_stage3_last_q;
+  logic [WBEAT_BITS-1:0] w_stage3_data_q;
+
+  assign w_slice_full  = (w_claims_q == 3'(W_CLAIMS)) && !w_stage1_valid_q && !w_stage2_valid_q;
+  assign w_stage3_push = w_stage3_valid_q && !w_slice_full;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      w_stage3_valid_q <= 1'b0;
+      w_stage3_zero_q  <= 1'b0;
+      w_stage3_read_q  <= 1'b0;
+    end else begin
+      w_stage3_valid_q <= w_stage2_valid_q || (w_stage3_valid_q && w_slice_full);
+      if (w_stage2_valid_q) begin
+        w_stage3_zero_q <= w_stage2_zero_q || link_clear;
+        w_stage3_read_q <= w_stage2_read_q;
+      end else if (link_clear) begin
+        w_stage3_zero_q <= 1'b1;
+      end
+    end
+  end
+
+  d2d_clock_gate u_w_stage3_gate (
+    .clk          (clk),
+    .enable       (w_stage2_valid_q),
+    .test_enable  (scan_en),
+    .reset_active (!rst_n),
+    .gated_clk    (w_stage3_clk)
+  );
+
+  // The error flags take no reset, because they are read only while the
+  // stage is valid. rst_n then does not reach them, which keeps them out of
+  // the port registers and takes the enable off the decoder's paths.
+  always_ff @(posedge w_stage3_clk) begin
+    w_stage3_last_q          <= w_stage2_last_q;
+    w_stage3_corrected_q     <= w_correctable;
+    w_stage3_uncorrectable_q <= w_uncorrectable;
+    w_stage3_data_q          <= w_data;
+  end
+
+  // Codes 6 and 7 count beats read from the queue, also those that a clear
+  // zeroes. Code 5 compares the corrected last bit and skips a beat that
+  // cannot be corrected.
+  assign corrected_error   = w_stage3_push && w_stage3_read_q && w_stage3_corrected_q;
+  assign uncorrected_error = w_stage3_push && w_stage3_read_q && w_stage3_uncorrectable_q;
+  assign wlast_error       = w_stage3_push && !w_stage3_zero_q && !w_stage3_uncorrectable_q &&
+                             (w_stage3_data_q[144] != w_stage3_last_q);
+
+  // A beat that cannot be corrected goes out with no strobes and no data.
+  logic                  w_beat_zero;
   logic [WBEAT_BITS-1:0] w_beat;
   logic [WBEAT_BITS-1:0] w_slice_data;
 
-  assign w_beat      = w_stage2_zero_q ? {w_stage2_last_q, 144'd0}
-                                       : {w_stage2_last_q, w_data[143:0]};
-  assign wlast_error = w_stage2_valid_q && !w_stage2_zero_q && (w_data[144] != w_stage2_last_q);
+  assign w_beat_zero = w_stage3_zero_q || w_stage3_uncorrectable_q;
+  assign w_beat      = w_beat_zero ? {w_stage3_last_q, 144'd0}
+                                   : {w_stage3_last_q, w_stage3_data_q[143:0]};
 
   // Beats not yet on the port when the link is cleared lose their strobes.
   localparam logic [WBEAT_BITS-1:0] STROBE_MASK = {1'b0, 16'hFFFF, 128'd0};
@@ -294,7 +369,7 @@ module d2d_axi_manager
 
   d2d_axi_out_slice #(
     .WIDTH      (WBEAT_BITS),
-    .SPARES     (W_CLAIMS - 1),
+    .SPARES     (W_CLAIMS - 2),
     .CLEAR_MASK (STROBE_MASK),
     .RESET_MASK (LAST_MASK)
   ) u_w_slice (
@@ -302,7 +377,7 @@ module d2d_axi_manager
     .rst_n     (rst_n),
     .scan_en   (scan_en),
     .clear     (link_clear),
-    .push      (w_stage2_valid_q),
+    .push      (w_stage3_push),
     .push_data (w_beat),
     .valid     (axi_wvalid),
     .data      (w_slice_data),
diff --git a/rtl/d2d_link.sv b/rtl/d2d_link.sv
index 541be19..8e1f06e 100644
--- a/rtl/d2d_link.sv
+++ b/rtl/d2d_link.sv
@@ -280,33 +280,37 @@ module d2d_link
   logic [REQUEST_BITS-1:0] aw_data;
   logic [REQUEST_BITS-1:0] ar_data;
   logic [WBEAT_BITS-1:0]   w_data;
+  logic                    w_correctable;
+  logic                    w_uncorrectable;
   logic [7:0]              aw_freed;
   logic [7:0]              ar_freed;
   logic [7:0]              w_freed;
   logic                    queue_overflow;
 
   d2d_req_queues u_req_queues (
-    .clk           (clk),
-    .rst_n         (rst_n),
-    .scan_en       (scan_en),
-    .link_clear    (link_clear),
-    .aw_write      (aw_write),
-    .ar_write      (ar_write),
-    .w_write       (w_write),
-    .write_payload (checked_payload),
-    .aw_read       (aw_read),
-    .ar_read       (ar_read),
-    .w_read        (w_read),
-    .aw_available  (aw_available),
-    .ar_available  (ar_available),
-    .w_available   (w_available),
-    .aw_data       (aw_data),
-    .ar_data       (ar_data),
-    .w_data        (w_data),
-    .aw_freed      (aw_freed),
-    .ar_freed      (ar_freed),
-    .w_freed       (w_freed),
-    .overflow      (queue_overflow)
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_en         (scan_en),
+    .link_clear      (link_clear),
+    .aw_write        (aw_write),
+    .ar_write        (ar_write),
+    .w_write         (w_write),
+    .write_payload   (checked_payload),
+    .aw_read         (aw_read),
+    .ar_read         (ar_read),
+    .w_read          (w_read),
+    .aw_available    (aw_available),
+    .ar_available    (ar_available),
+    .w_available     (w_available),
+    .aw_data         (aw_data),
+    .ar_data         (ar_data),
+    .w_data          (w_data),
+    .w_correctable   (w_correctable),
+    .w_uncorrectable (w_uncorrectable),
+    .aw_freed        (aw_freed),
+    .ar_freed        (ar_freed),
+    .w_freed         (w_freed),
+    .overflow        (queue_overflow)
   );
 
   // ==========================================================================
@@ -321,68 +325,74 @@ module d2d_link
   logic [BRESP_BITS-1:0] b_second;
   logic [1:0]            b_pop_count;
   logic                  wlast_error;
+  logic                  corrected_error;
+  logic                  uncorrected_error;
 
   d2d_axi_manager u_axi_manager (
-    .clk          (clk),
-    .rst_n        (rst_n),
-    .scan_en      (scan_en),
-    .link_clear   (link_clear),
-    .aw_available (aw_available),
-    .ar_available (ar_available),
-    .w_available  (w_available),
-    .aw_data      (aw_data),
-    .ar_data      (ar_data),
-    .w_data       (w_data),
-    .aw_read      (aw_read),
-    .ar_read      (ar_read),
-    .w_read       (w_read),
-    .r_valid      (r_valid),
-    .r_beat       (r_beat),
-    .r_pop        (r_pop),
-    .b_count      (b_count),
-    .b_head       (b_head),
-    .b_second     (b_second),
-    .b_pop_count  (b_pop_count),
-    .wlast_error  (wlast_error),
-    .axi_awvalid  (axi_awvalid),
-    .axi_awready  (axi_awready),
-    .axi_awid     (axi_awid),
-    .axi_awaddr   (axi_awaddr),
-    .axi_awlen    (axi_awlen),
-    .axi_awsize   (axi_awsize),
-    .axi_awburst  (axi_awburst),
-    .axi_awlock   (axi_awlock),
-    .axi_awcache  (axi_awcache),
-    .axi_awprot   (axi_awprot),
-    .axi_awqos    (axi_awqos),
-    .axi_awregion (axi_awregion),
-    .axi_wvalid   (axi_wvalid),
-    .axi_wready   (axi_wready),
-    .axi_wdata    (axi_wdata),
-    .axi_wstrb    (axi_wstrb),
-    .axi_wlast    (axi_wlast),
-    .axi_bvalid   (axi_bvalid),
-    .axi_bready   (axi_bready),
-    .axi_bid      (axi_bid),
-    .axi_bresp    (axi_bresp),
-    .axi_arvalid  (axi_arvalid),
-    .axi_arready  (axi_arready),
-    .axi_arid     (axi_arid),
-    .axi_araddr   (axi_araddr),
-    .axi_arlen    (axi_arlen),
-    .axi_arsize   (axi_arsize),
-    .axi_arburst  (axi_arburst),
-    .axi_arlock   (axi_arlock),
-    .axi_arcache  (axi_arcache),
-    .axi_arprot   (axi_arprot),
-    .axi_arqos    (axi_arqos),
-    .axi_arregion (axi_arregion),
-    .axi_rvalid   (axi_rvalid),
-    .axi_rready   (axi_rready),
-    .axi_rid      (axi_rid),
-    .axi_rdata    (axi_rdata),
-    .axi_rresp    (axi_rresp),
-    .axi_rlast    (axi_rlast)
+    .clk               (clk),
+    .rst_n             (rst_n),
+    .scan_en           (scan_en),
+    .link_clear        (link_clear),
+    .aw_available      (aw_available),
+    .ar_available      (ar_available),
+    .w_available       (w_available),
+    .aw_data           (aw_data),
+    .ar_data           (ar_data),
+    .w_data            (w_data),
+    .w_correctable     (w_correctable),
+    .w_uncorrectable   (w_uncorrectable),
+    .aw_read           (aw_read),
+    .ar_read           (ar_read),
+    .w_read            (w_read),
+    .r_valid           (r_valid),
+    .r_beat            (r_beat),
+    .r_pop             (r_pop),
+    .b_count           (b_count),
+    .b_head            (b_head),
+    .b_second          (b_second),
+    .b_pop_count       (b_pop_count),
+    .wlast_error       (wlast_error),
+    .corrected_error   (corrected_error),
+    .uncorrected_error (uncorrected_error),
+    .axi_awvalid       (axi_awvalid),
+    .axi_awready       (axi_awready),
+    .axi_awid          (axi_awid),
+    .axi_awaddr        (axi_awaddr),
+    .axi_awlen         (axi_awlen),
+    .axi_awsize        (axi_awsize),
+    .axi_awburst       (axi_awburst),
+    .axi_awlock        (axi_awlock),
+    .axi_awcache       (axi_awcache),
+    .axi_awprot        (axi_awprot),
+    .axi_awqos         (axi_awqos),
+    .axi_awregion      (axi_awregion),
+    .axi_wvalid        (axi_wvalid),
+    .axi_wready        (axi_wready),
+    .axi_wdata         (axi_wdata),
+    .axi_wstrb         (axi_wstrb),
+    .axi_wlast         (axi_wlast),
+    .axi_bvalid        (axi_bvalid),
+    .axi_bready        (axi_bready),
+    .axi_bid           (axi_bid),
+    .axi_bresp         (axi_bresp),
+    .axi_arvalid       (axi_arvalid),
+    .axi_arready       (axi_arready),
+    .axi_arid          (axi_arid),
+    .axi_araddr        (axi_araddr),
+    .axi_arlen         (axi_arlen),
+    .axi_arsize        (axi_arsize),
+    .axi_arburst       (axi_arburst),
+    .axi_arlock        (axi_arlock),
+    .axi_arcache       (axi_arcache),
+    .axi_arprot        (axi_arprot),
+    .axi_arqos         (axi_arqos),
+    .axi_arregion      (axi_arregion),
+    .axi_rvalid        (axi_rvalid),
+    .axi_rready        (axi_rready),
+    .axi_rid           (axi_rid),
+    .axi_rdata         (axi_rdata),
+    .axi_rresp         (axi_rresp),
+    .axi_rlast         (axi_rlast)
   );
 
   // ==========================================================================
@@ -540,6 +550,8 @@ module d2d_link
     .type_error        (type_error),
     .queue_overflow    (queue_overflow),
     .wlast_error       (wlast_error),
+    .corrected_error   (corrected_error),
+    .uncorrected_error (uncorrected_error),
     .link_state        (link_state),
     .link_active       (link_active),
     .link_clear        (link_clear),
diff --git a/rtl/d2d_link_ctrl.sv b/rtl/d2d_link_ctrl.sv
index 8b4b082..48a444a 100644
--- a/rtl/d2d_link_ctrl.sv
+++ b/rtl/d2d_link_ctrl.sv
@@ -35,6 +35,8 @@ module d2d_link_ctrl
   input  logic        type_error,
   input  logic        queue_overflow,
   input  logic        wlast_error,
+  input  logic        corrected_error,
+  input  logic        uncorrected_error,
 
   // Link control
   output logic [2:0]  link_state,
@@ -242,11 +244,11 @@ module d2d_link_ctrl
   // Error events
   // ==========================================================================
 
-  logic [5:0] err_event_q;
+  logic [7:0] err_event_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      err_event_q <= 6'd0;
+      err_event_q <= 8'd0;
     end else begin
       err_event_q[ERR_CRC]          <= crc_error;
       err_event_q[ERR_AHEAD]        <= ahead_error;
@@ -254,10 +256,11 @@ module d2d_link_ctrl
       err_event_q[ERR_TIMER_REWIND] <= timer_rewind;
       err_event_q[ERR_LANE]         <= skew_error || link_loss;
       err_event_q[ERR_PROTOCOL]     <= type_error || queue_overflow || wlast_error;
+      err_event_q[ERR_CORRECTED]    <= corrected_error;
+      err_event_q[ERR_UNCORRECTED]  <= uncorrected_error;
     end
   end
 
-  // Codes 6 and 7 are held for the W queue check bits.
-  assign err_event = {2'b00, err_event_q};
+  assign err_event = err_event_q;
 
 endmodule
diff --git a/rtl/d2d_pkg.sv b/rtl/d2d_pkg.sv
index d1b2f8e..595279e 100644
--- a/rtl/d2d_pkg.sv
+++ b/rtl/d2d_pkg.sv
@@ -57,6 +57,8 @@ package d2d_pkg;
   localparam int ERR_TIMER_REWIND = 3;
   localparam int ERR_LANE         = 4;
   localparam int ERR_PROTOCOL     = 5;
+  localparam int ERR_CORRECTED    = 6;
+  localparam int ERR_UNCORRECTED  = 7;
 
   // CRC-16
   localparam logic [15:0] CRC_POLY     = 16'h1021;
diff --git a/rtl/d2d_req_queues.sv b/rtl/d2d_req_queues.sv
index c2cf470..face47a 100644
--- a/rtl/d2d_req_queues.sv
+++ b/rtl/d2d_req_queues.sv
@@ -4,6 +4,7 @@
 
 module d2d_req_queues
   import d2d_pkg::*;
+  import d2d_secded_pkg::*;
 (
   input  logic                    clk,
   input  logic                    rst_n,
@@ -22,6 +23,8 @@ module d2d_req_queues
   output logic [REQUEST_BITS-1:0] aw_data,
   output logic [REQUEST_BITS-1:0] ar_data,
   output logic [WBEAT_BITS-1:0]   w_data,
+  output logic                    w_correctable,
+  output logic                    w_uncorrectable,
   output logic [7:0]              aw_freed,
   output logic [7:0]              ar_freed,
   output logic [7:0]              w_freed,
@@ -122,6 +125,8 @@ module d2d_req_queues
   // W queue
   // ==========================================================================
 
+  localparam int W_WORD_BITS = WBEAT_BITS + SECDED_CHECK_BITS;
+
   logic [7:0]   w_write_pointer_q;
   logic [7:0]   w_read_pointer_q;
   logic [7:0]   w_freed_q;
@@ -150,12 +155,22 @@ module d2d_req_queues
     end
   end
 
-  // The 47 spare columns are written low.
+  // Check bits
+  logic [SECDED_CHECK_BITS-1:0] w_write_check;
+
+  for (genvar r = 0; r < SECDED_CHECK_BITS; r++) begin : g_encode
+    localparam logic [WBEAT_BITS-1:0] ROW = SECDED_ROWS[r*SECDED_DATA_BITS +: SECDED_DATA_BITS];
+
+    assign w_write_check[r] = ^(write_payload[WBEAT_BITS-1:0] & ROW);
+  end
+
+  // The check bits take nine of the spare columns, and the other 38 are
+  // written low.
   d2d_sram_wqueue u_w_sram (
     .clk           (clk),
     .write_enable  (w_accept),
     .write_address (w_write_pointer_q[6:0]),
-    .write_data    ({47'd0, write_payload[WBEAT_BITS-1:0]}),
+    .write_data    ({38'd0, w_write_check, write_payload[WBEAT_BITS-1:0]}),
     .read_enable   (w_read),
     .read_address  (w_read_pointer_q[6:0]),
     .read_data     (w_read_data)
@@ -169,9 +184,9 @@ module d2d_req_queues
 
   // The read data is registered beside the macros, ahead of the long route
   // to the AXI port.
-  logic                  w_read_pending_q;
-  logic                  w_read_clk;
-  logic [WBEAT_BITS-1:0] w_data_q;
+  logic                   w_read_pending_q;
+  logic                   w_read_clk;
+  logic [W_WORD_BITS-1:0] w_word_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -190,10 +205,33 @@ module d2d_req_queues
   );
 
   always_ff @(posedge w_read_clk) begin
-    w_data_q <= w_read_data[WBEAT_BITS-1:0];
+    w_word_q <= w_read_data[W_WORD_BITS-1:0];
+  end
+
+  // ==========================================================================
+  // W check
+  // ==========================================================================
+
+  // The flags follow the read register and are qualified by the manager,
+  // which knows whether the beat came from the queue.
+  logic [SECDED_CHECK_BITS-1:0] w_syndrome;
+  logic [WBEAT_BITS-1:0]        w_flip;
+  logic [SECDED_CHECK_BITS-1:0] w_check_flip;
+
+  for (genvar r = 0; r < SECDED_CHECK_BITS; r++) begin : g_syndrome
+    localparam logic [WBEAT_BITS-1:0] ROW = SECDED_ROWS[r*SECDED_DATA_BITS +: SECDED_DATA_BITS];
+
+    assign w_syndrome[r]   = ^(w_word_q[WBEAT_BITS-1:0] & ROW) ^ w_word_q[WBEAT_BITS+r];
+    assign w_check_flip[r] = w_syndrome == (SECDED_CHECK_BITS'(1) << r);
+  end
+
+  for (genvar i = 0; i < WBEAT_BITS; i++) begin : g_correct
+    assign w_flip[i] = w_syndrome == SECDED_COLUMNS[i*SECDED_CHECK_BITS +: SECDED_CHECK_BITS];
   end
 
-  assign w_data = w_data_q;
+  assign w_data          = w_word_q[WBEAT_BITS-1:0] ^ w_flip;
+  assign w_correctable   = (w_flip != '0) || (w_check_flip != '0);
+  assign w_uncorrectable = (w_syndrome != '0) && !w_correctable;
 
   // ==========================================================================
   // Writes beyond the credits
diff --git a/rtl/d2d_secded_pkg.sv b/rtl/d2d_secded_pkg.sv
new file mode 100644
index 0000000..aba8e11
--- /dev/null
+++ b/rtl/d2d_secded_pkg.sv
@@ -0,0 +1,49 @@
+// ============================================================================
+// d2d_secded_pkg.sv : Hsiao SEC-DED matrix of the W queue
+// ============================================================================
+//
+// Generated from the reference model's matrix by make -C model secded-package
+// (model/d2d_ref.py --secded-package). Changes go into the model.
+
+package d2d_secded_pkg;
+
+  localparam int SECDED_DATA_BITS  = 145;
+  localparam int SECDED_CHECK_BITS = 9;
+
+  // Row r, bits r*145 up, selects the data bits of check bit r
+  localparam logic [SECDED_CHECK_BITS*SECDED_DATA_BITS-1:0] SECDED_ROWS = {
+    145'h1acd66b356acd5aafffffff00000000000000,  // row 8, 62 bits
+    145'h16b35aaad5ab356afe00000fffff800000000,  // row 7, 62 bits
+    145'h05acd5acb56acd5a81f8000fc0007fff00000,  // row 6, 61 bits
+    145'h196b356b2d5ab3564107c0083e007c00ffc00,  // row 5, 62 bits
+    145'h165acd5acb56ad5520843c0421e043c0f03f0,  // row 4, 62 bits
+    145'h0d96b356b4d5aad510422382111c22388e38e,  // row 3, 62 bits
+    145'h1369aab5ab356ab5082112610893112649a6d,  // row 2, 62 bits
+    145'h0cd66ccd6acd5aad04108950844a88952555b,  // row 1, 62 bits
+    145'h0b359b555ab356ab020844b04225844b12cb7  // row 0, 62 bits
+  };
+
+  // Column i, bits i*9 up, is the syndrome of an error in data bit i
+  localparam logic [SECDED_DATA_BITS*SECDED_CHECK_BITS-1:0] SECDED_COLUMNS = {
+    9'b110110100, 9'b100101011, 9'b011011010, 9'b110010101, 9'b001101101, 9'b111001010, 9'b100110110, 9'b011100101,  // bits 144 to 137
+    9'b010011011, 9'b101110100, 9'b101001011, 9'b010111010, 9'b110100101, 9'b001011101, 9'b111010010, 9'b100101110,  // bits 136 to 129
+    9'b011101001, 9'b010010111, 9'b101110010, 9'b110001101, 9'b001111001, 9'b111000110, 9'b000111011, 9'b111100100,  // bits 128 to 121
+    9'b100011101, 9'b011110010, 9'b001001111, 9'b110111000, 9'b100100111, 9'b011011100, 9'b110010011, 9'b001101110,  // bits 120 to 113
+    9'b111001001, 9'b000110111, 9'b111101000, 9'b100010111, 9'b011110100, 9'b110001011, 9'b001111010, 9'b111000101,  // bits 112 to 105
+    9'b000111101, 9'b111100010, 9'b100011110, 9'b011110001, 9'b010001111, 9'b101111000, 9'b101000111, 9'b010111100,  // bits 104 to 97
+    9'b110100011, 9'b001011110, 9'b111010001, 9'b000101111, 9'b111110000, 9'b100001111, 9'b011111000, 9'b110000111,  // bits 96 to 89
+    9'b001111100, 9'b111000011, 9'b000111110, 9'b111100001, 9'b000011111, 9'b111000000, 9'b110100000, 9'b110010000,  // bits 88 to 81
+    9'b110001000, 9'b110000100, 9'b110000010, 9'b110000001, 9'b101100000, 9'b101010000, 9'b101001000, 9'b101000100,  // bits 80 to 73
+    9'b101000010, 9'b101000001, 9'b100110000, 9'b100101000, 9'b100100100, 9'b100100010, 9'b100100001, 9'b100011000,  // bits 72 to 65
+    9'b100010100, 9'b100010010, 9'b100010001, 9'b100001100, 9'b100001010, 9'b100001001, 9'b100000110, 9'b100000101,  // bits 64 to 57
+    9'b100000011, 9'b011100000, 9'b011010000, 9'b011001000, 9'b011000100, 9'b011000010, 9'b011000001, 9'b010110000,  // bits 56 to 49
+    9'b010101000, 9'b010100100, 9'b010100010, 9'b010100001, 9'b010011000, 9'b010010100, 9'b010010010, 9'b010010001,  // bits 48 to 41
+    9'b010001100, 9'b010001010, 9'b010001001, 9'b010000110, 9'b010000101, 9'b010000011, 9'b001110000, 9'b001101000,  // bits 40 to 33
+    9'b001100100, 9'b001100010, 9'b001100001, 9'b001011000, 9'b001010100, 9'b001010010, 9'b001010001, 9'b001001100,  // bits 32 to 25
+    9'b001001010, 9'b001001001, 9'b001000110, 9'b001000101, 9'b001000011, 9'b000111000, 9'b000110100, 9'b000110010,  // bits 24 to 17
+    9'b000110001, 9'b000101100, 9'b000101010, 9'b000101001, 9'b000100110, 9'b000100101, 9'b000100011, 9'b000011100,  // bits 16 to 9
+    9'b000011010, 9'b000011001, 9'b000010110, 9'b000010101, 9'b000010011, 9'b000001110, 9'b000001101, 9'b000001011,  // bits 8 to 1
+    9'b000000111  // bit 0
+  };
+
+endpackage
