# ============================================================================
# secded_tb.patch : W macro fault option and SEC-DED bench runs
# ============================================================================

diff --git a/designs/d2d_link.json b/designs/d2d_link.json
index be0e8c9..e4e12fd 100644
--- a/designs/d2d_link.json
+++ b/designs/d2d_link.json
@@ -59,8 +59,9 @@
       "+test=far_reset",
       "+test=retrain",
       "+test=link_loss",
-      "+test=ts1_data",
-      "+test=grant_cut"
+      "+test=ts1_data,grant_cut",
+      "+test=secded_single +wq_flip=16:walk,180:144,184:154.191,194:40,197:3.150,209:77",
+      "+test=secded_double +wq_flip=1:0.127,3:128.143,5:144.60,7:145.153,9:10.150,11:135.147,13:144.145,16:20.21,17:40.41,18:129.130,19:63.64,20:100,32:144.152,40:127.128,48:0.153,65:144,81:3.4,97:30.31,113:7,115:50.51,117:140,123:9"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/designs/d2d_top.json b/designs/d2d_top.json
index 4a2babb..7dd90c8 100644
--- a/designs/d2d_top.json
+++ b/designs/d2d_top.json
@@ -75,7 +75,8 @@
       "+test=sequencer",
       "+test=link_stress",
       "+test=training",
-      "+test=train_timeout"
+      "+test=train_timeout",
+      "+test=secded_counts +wq_flip=1@3:7,1@40:130.131,3@16:153,3@17:0.145,3@18:144,6@1:144.152,6@2:64,6@100:5.6"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/rtl/macros/fakeregfile_128x64.sv b/rtl/macros/fakeregfile_128x64.sv
index 70a0cda..a8edcd1 100644
--- a/rtl/macros/fakeregfile_128x64.sv
+++ b/rtl/macros/fakeregfile_128x64.sv
@@ -16,10 +16,167 @@ module fakeregfile_128x64 (
 
   logic [63:0] memory [128];
 
+  // ==========================================================================
+  // Stored-bit faults of the W queue
+  // ==========================================================================
+
+  // +wq_flip=ENTRY[,ENTRY...] flips bits of the 192-bit W-queue word as it is
+  // written, macro m holding bits 64m+63:64m. An ENTRY is [LINK@]WRITE:BIT[.BIT...]
+  // or [LINK@]WRITE:walk, and a walk flips bit k of write WRITE+k for k = 0
+  // to 153. Writes are numbered from 1 in each macro. Without the plusarg the
+  // model is the plain register file.
+  localparam int MAX_FLIPS    = 1024;
+  localparam int WALK_BITS    = 154;
+  localparam int SETTLE_EDGES = 16;
+
+  int          flip_write [MAX_FLIPS];
+  int          flip_column [MAX_FLIPS];
+  int          flip_count;
+  int          write_count;
+  int          edge_count;
+
+  initial begin : setup
+    string spec;
+    string path;
+    string word;
+    int    macro_index;
+    int    link_index;
+    int    bracket;
+    int    number;
+    int    link;
+    int    write;
+    int    bit_count;
+    int    column;
+    int    bits [WALK_BITS];
+    bit    walk;
+    bit    bad;
+    byte   character;
+
+    flip_count  = 0;
+    write_count = 0;
+    edge_count  = 0;
+
+    if ($value$plusargs("wq_flip=%s", spec)) begin
+
+      // Macro from the last index of the instance path, link from g_link[k]
+      path        = $sformatf("%m");
+      macro_index = -1;
+      link_index  = 0;
+      bracket     = -1;
+      for (int i = 0; i < path.len(); i++) begin
+        character = path[i];
+        if (character == "[") begin
+          bracket = 0;
+        end else if (character == "]" && bracket >= 0) begin
+          macro_index = bracket;
+          bracket     = -1;
+        end else if (bracket >= 0 && character >= "0" && character <= "9") begin
+          bracket = bracket * 10 + (character - "0");
+        end
+        if (i + 7 <= path.len() && path.substr(i, i + 6) == "g_link[") begin
+          link_index = 0;
+          for (int j = i + 7; j < path.len() && path[j] >= "0" && path[j] <= "9"; j++) begin
+            link_index = link_index * 10 + (path[j] - "0");
+          end
+        end
+      end
+      if (macro_index < 0 || macro_index > 2) begin
+        $display("ERROR %m: no macro index 0 to 2 in the instance path for +wq_flip");
+        $fatal(1);
+      end
+
+      // Entries
+      number    = -1;
+      link      = -1;
+      write     = -1;
+      bit_count = 0;
+      walk      = 0;
+      bad       = 0;
+      word      = "";
+      for (int i = 0; i <= spec.len(); i++) begin
+        character = (i < spec.len()) ? spec[i] : ",";
+        if (character >= "0" && character <= "9") begin
+          number = ((number < 0) ? 0 : number * 10) + (character - "0");
+        end else if (character >= "a" && character <= "z") begin
+          word = $sformatf("%s%c", word, character);
+        end else if (character == "@" && write < 0 && number >= 0) begin
+          link   = number;
+          number = -1;
+        end else if (character == ":" && write < 0 && number >= 1) begin
+          write  = number;
+          number = -1;
+        end else if ((character == "." || character == ",") && write >= 1) begin
+          if (word == "walk" && number < 0 && bit_count == 0) begin
+            walk = 1;
+          end else if (word == "" && number >= 0 && number < 192 && bit_count < WALK_BITS && !walk) begin
+            bits[bit_count] = number;
+            bit_count++;
+          end else begin
+            bad = 1;
+          end
+          number = -1;
+          word   = "";
+          if (character == ",") begin
+            if (bit_count == 0 && !walk) begin
+              bad = 1;
+            end
+            if (link < 0 || link == link_index) begin
+              for (int k = 0; k < (walk ? WALK_BITS : bit_count); k++) begin
+                column = walk ? k : bits[k];
+                if (column / 64 == macro_index && flip_count < MAX_FLIPS) begin
+                  flip_write[flip_count]  = walk ? write + k : write;
+                  flip_column[flip_count] = column % 64;
+                  flip_count++;
+                end else if (column / 64 == macro_index) begin
+                  bad = 1;
+                end
+              end
+            end
+            link      = -1;
+            write     = -1;
+            bit_count = 0;
+            walk      = 0;
+          end
+        end else begin
+          bad = 1;
+        end
+      end
+      if (bad) begin
+        $display("ERROR %m: cannot read +wq_flip=%s", spec);
+        $fatal(1);
+      end
+      $display("%m: link %0d, columns %0d to %0d, %0d flips", link_index, 64 * macro_index,
+               64 * macro_index + 63, flip_count);
+    end
+  end
+
+  // Writes in the first edges come from the random start of a gate-level run,
+  // before reset has acted, so they are not counted. No beat can be written
+  // that early, because the link trains first.
+  always @(posedge wclk) begin
+    if (edge_count < SETTLE_EDGES) begin
+      edge_count <= edge_count + 1;
+    end else if (wen_in) begin
+      write_count <= write_count + 1;
+    end
+  end
+
+  function automatic logic [63:0] flips(int write);
+    logic [63:0] mask;
+    mask = '0;
+    for (int i = 0; i < flip_count; i++) begin
+      if (flip_write[i] == write) begin
+        mask[flip_column[i]] = 1'b1;
+      end
+    end
+    return mask;
+  endfunction
+
   // Write under mask
   always_ff @(posedge wclk) begin
     if (wen_in) begin
-      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
+      memory[waddr_in] <= ((wdata_in ^ flips((edge_count < SETTLE_EDGES) ? 0 : write_count + 1)) & wmask_in)
+                        | (memory[waddr_in] & ~wmask_in);
     end
   end
 
diff --git a/tb/d2d_chiplet_model.sv b/tb/d2d_chiplet_model.sv
index 7071d34..f341d5e 100644
--- a/tb/d2d_chiplet_model.sv
+++ b/tb/d2d_chiplet_model.sv
@@ -83,6 +83,7 @@ module d2d_chiplet_model
   int unsigned id_count;
   int unsigned max_writes;
   int unsigned max_reads;
+  int          write_quota;
   bit          random_strobes;
 
   // Own R and B queues, which the partition fills under credits
@@ -146,6 +147,7 @@ module d2d_chiplet_model
     id_count        = 63;
     max_writes      = 1000;
     max_reads       = 1000;
+    write_quota     = -1;
     random_strobes  = 1;
     r_depth         = 32;
     b_depth         = 32;
@@ -205,6 +207,9 @@ module d2d_chiplet_model
   int unsigned stat_discarded;
   int unsigned stat_r_queue_max;
   int unsigned stat_b_queue_max;
+  int unsigned stat_w_writes;
+  int unsigned stat_corrected_beats;
+  int unsigned stat_uncorrectable_beats;
   int unsigned open_writes;
   int unsigned open_reads;
 
@@ -362,13 +367,184 @@ module d2d_chiplet_model
     stat_discarded             = 0;
     stat_r_queue_max           = 0;
     stat_b_queue_max           = 0;
+    stat_w_writes              = 0;
+    stat_corrected_beats       = 0;
+    stat_uncorrectable_beats   = 0;
     open_writes                = 0;
     open_reads                 = 0;
     clear_link();
     restart_training();
+    read_flips();
     link_out = '0;
   end
 
+  // ==========================================================================
+  // Stored-bit faults of the W queue
+  // ==========================================================================
+
+  // The W macro model flips these bits of W-queue write N, counted from 1,
+  // as the word is written (+wq_flip). W beats of this chiplet are written
+  // in the order sent, so beat b of a burst is write first_write + b.
+  localparam int STORED_BITS = 154;
+
+  logic [191:0] w_flips [int unsigned];
+  bit           w_flip_reached [int unsigned];
+
+  function automatic int find(string text, byte character, int from);
+    for (int i = from; i < text.len(); i++) begin
+      if (text[i] == character) begin
+        return i;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic bit is_number(string text);
+    if (text.len() == 0) begin
+      return 0;
+    end
+    for (int i = 0; i < text.len(); i++) begin
+      if (text[i] < "0" || text[i] > "9") begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  task automatic read_flips();
+    string spec;
+    int    start;
+    if (!$value$plusargs("wq_flip=%s", spec)) begin
+      return;
+    end
+    start = 0;
+    while (start <= spec.len()) begin
+      string       entry;
+      string       field;
+      string       bits;
+      int          stop;
+      int          at;
+      int          colon;
+      int          link;
+      int unsigned write;
+      stop = find(spec, ",", start);
+      stop = (stop < 0) ? spec.len() : stop;
+      entry = spec.substr(start, stop - 1);
+      start = stop + 1;
+      at    = find(entry, "@", 0);
+      colon = find(entry, ":", 0);
+      field = entry.substr(at + 1, colon - 1);
+      if (colon < 0 || !is_number(field) || field.atoi() < 1
+          || (at >= 0 && !is_number(entry.substr(0, at - 1)))) begin
+        fail(where, $sformatf("cannot read +wq_flip entry %s", entry));
+        continue;
+      end
+      link  = (at >= 0) ? entry.substr(0, at - 1).atoi() : LINK;
+      write = field.atoi();
+      bits  = entry.substr(colon + 1, entry.len() - 1);
+      if (link != LINK) begin
+        continue;
+      end
+      if (bits == "walk") begin
+        for (int k = 0; k < STORED_BITS; k++) begin
+          add_flip(write + k, k);
+        end
+        continue;
+      end
+      while (bits.len() > 0) begin
+        int dot;
+        dot   = find(bits, ".", 0);
+        dot   = (dot < 0) ? bits.len() : dot;
+        field = bits.substr(0, dot - 1);
+        if (!is_number(field) || field.atoi() > 191) begin
+          fail(where, $sformatf("cannot read +wq_flip entry %s", entry));
+          break;
+        end
+        add_flip(write, field.atoi());
+        bits = (dot + 1 < bits.len()) ? bits.substr(dot + 1, bits.len() - 1) : "";
+      end
+    end
+    foreach (w_flips[write]) begin
+      if (stored_flips(write) > 2) begin
+        fail(where, $sformatf("write %0d has more than two stored bits flipped, whose outcome is not defined", write));
+      end
+    end
+  endtask
+
+  // A read of a missing key would add it, so every read is guarded
+  task automatic add_flip(int unsigned write, int unsigned column);
+    if (!w_flips.exists(write)) begin
+      w_flips[write] = '0;
+    end
+    w_flips[write] = w_flips[write] | (192'(1) << column);
+  endtask
+
+  // Flipped bits within the code; spare columns are not part of it
+  function automatic int stored_flips(int unsigned write);
+    if (!w_flips.exists(write)) begin
+      return 0;
+    end
+    return $countones(w_flips[write][STORED_BITS-1:0]);
+  endfunction
+
+  function automatic bit flips_bit(int unsigned write, int unsigned column);
+    if (!w_flips.exists(write)) begin
+      return 0;
+    end
+    return w_flips[write][column];
+  endfunction
+
+  // Stored bits that some write flips alone
+  function automatic logic [STORED_BITS-1:0] single_columns();
+    logic [STORED_BITS-1:0] columns;
+    columns = '0;
+    foreach (w_flips[write]) begin
+      if (stored_flips(write) == 1) begin
+        columns |= w_flips[write][STORED_BITS-1:0];
+      end
+    end
+    return columns;
+  endfunction
+
+  // A write with two stored bits flipped, one or both of them in low to high
+  function automatic bit has_double(int low, int high, bit both);
+    foreach (w_flips[write]) begin
+      int inside_count;
+      inside_count = 0;
+      for (int column = low; column <= high; column++) begin
+        inside_count += w_flips[write][column];
+      end
+      if (stored_flips(write) == 2 && inside_count >= (both ? 2 : 1)) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Flipped writes beyond those sent
+  function automatic int unsigned flips_pending();
+    int unsigned count;
+    count = 0;
+    foreach (w_flips[write]) begin
+      if (write > stat_w_writes) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Flipped writes already sent whose beat has not been at the AXI port
+  function automatic int unsigned flips_unreached();
+    int unsigned count;
+    count = 0;
+    foreach (w_flips[write]) begin
+      if (write <= stat_w_writes && !w_flip_reached.exists(write)) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
   // ==========================================================================
   // Bench interface
   // ==========================================================================
@@ -983,6 +1159,9 @@ module d2d_chiplet_model
     end
     open_writes++;
     consumed[0]++;
+    if (write_quota > 0) begin
+      write_quota--;
+    end
     request = t.request;
   endtask
 
@@ -1016,7 +1195,7 @@ module d2d_chiplet_model
     found = 0;
     flit  = '0;
     can_w   = w_send.size() > 0 && credit_ok(2);
-    aw_ok   = traffic && write_percent > 0 && credit_ok(0) && open_writes < max_writes;
+    aw_ok   = traffic && write_percent > 0 && credit_ok(0) && open_writes < max_writes && write_quota != 0;
     overrun = inject_overrun && traffic && !credit_ok(1);
     ar_ok   = traffic && read_percent > 0 && (credit_ok(1) || overrun) && open_reads < max_reads;
 
@@ -1027,6 +1206,13 @@ module d2d_chiplet_model
       ref_beat = w_send.pop_front();
       t = txns[ref_beat.index];
       last = ref_beat.beat == int'(t.request.len);
+      stat_w_writes++;
+      if (ref_beat.beat == 0) begin
+        t.first_write = stat_w_writes;
+      end else if (t.first_write + ref_beat.beat != stat_w_writes) begin
+        fail(where, $sformatf("beat %0d of write %0d sent out of turn", ref_beat.beat, t.index));
+      end
+      t.sent_beats++;
       if (inject_wlast) begin
         inject_wlast = 0;
         last = ~last;
@@ -1383,24 +1569,43 @@ module d2d_chiplet_model
         int unsigned  beat;
         logic [127:0] data;
         logic [15:0]  strobe;
+        int unsigned  queue_write;
+        int           flipped;
         t      = txns[fabric_bursts[0]];
         beat   = t.fabric_beats;
         data   = write_pattern(t.index, beat);
         strobe = strobe_pattern(t.index, beat, t.random_strobes);
+        queue_write = (beat < t.sent_beats) ? t.first_write + beat : 0;
+        flipped     = (queue_write > 0) ? stored_flips(queue_write) : 0;
+        if (queue_write > 0 && w_flips.exists(queue_write)) begin
+          w_flip_reached[queue_write] = 1;
+        end
         if (t.state == TXN_ABANDONED) begin
           if (mon_wstrb == '0) begin
             stat_strobeless_beats++;
           end
           if (mon_wstrb != '0 && w_rise >= t.deadline) begin
             fail(where, $sformatf("W beat %0d of write %0d with strobes after its clear", beat, t.index));
-          end else if (mon_wstrb != '0 && (mon_wstrb != strobe || mon_wdata != data)) begin
+          end else if (mon_wstrb != '0 && (mon_wstrb != strobe || mon_wdata != data || flipped == 2)) begin
             fail(where, $sformatf("W beat %0d of abandoned write %0d differs", beat, t.index));
           end
+        end else if (flipped == 2) begin
+          // Uncorrectable: no strobes and no data, WLAST as for every beat
+          stat_uncorrectable_beats++;
+          if (mon_wstrb != '0 || mon_wdata != '0) begin
+            fail(where, $sformatf("W beat %0d of write %0d (W-queue write %0d, two bits flipped): strobe %04h data %h, zeros expected",
+                                  beat, t.index, queue_write, mon_wstrb, mon_wdata));
+          end
         end else if (!(t.lenient && int'(beat) == t.bad_beat)) begin
+          if (flipped == 1) begin
+            stat_corrected_beats++;
+          end
           if (mon_wstrb != strobe || mon_wdata != data) begin
             fail(where, $sformatf("W beat %0d of write %0d: strobe %04h data %h, sent %04h %h (%s)",
                                   beat, t.index, mon_wstrb, mon_wdata, strobe, data, whose_beat(mon_wdata)));
           end
+        end else if (flipped == 1) begin
+          stat_corrected_beats++;
         end
         t.fabric_beats++;
         if (beat == 32'(t.request.len)) begin
diff --git a/tb/d2d_flit_pkg.sv b/tb/d2d_flit_pkg.sv
index 986d847..fd41d74 100644
--- a/tb/d2d_flit_pkg.sv
+++ b/tb/d2d_flit_pkg.sv
@@ -220,6 +220,8 @@ package d2d_flit_pkg;
     int unsigned received_beats;
     bit          lenient;
     int          bad_beat;
+    int unsigned first_write;
+    int unsigned sent_beats;
 
     function new(int unsigned index, bit is_write, int unsigned generation);
       this.index          = index;
@@ -234,6 +236,8 @@ package d2d_flit_pkg;
       this.received_beats = 0;
       this.lenient        = 0;
       this.bad_beat       = -1;
+      this.first_write    = 0;
+      this.sent_beats     = 0;
     endfunction
   endclass
 
diff --git a/tb/d2d_link_tb.sv b/tb/d2d_link_tb.sv
index 2b58ecd..177324a 100644
--- a/tb/d2d_link_tb.sv
+++ b/tb/d2d_link_tb.sv
@@ -476,6 +476,107 @@ module d2d_link_tb;
     end
   end
 
+  // ==========================================================================
+  // W path at the pins
+  // ==========================================================================
+
+  // From the cycle in which a WBEAT flit is at the RX pins to the handshake
+  // of its beat at the AXI port, counted as the acknowledge loop is. Beats
+  // are matched by their data, which differs for every beat sent.
+  localparam int W_PATH_FROZEN = 9;
+
+  longint      path_clock;
+  longint      w_arrival [logic [127:0]];
+  int unsigned w_path_min;
+  int unsigned w_path_max;
+  int unsigned w_path_samples;
+
+  always @(posedge clk) begin
+    flit_t received;
+    received = phy_rx_data;
+    path_clock++;
+    if (measure_ack && crc_good(received) && received.header.kind == TYPE_WBEAT
+        && !w_arrival.exists(received.payload[127:0])) begin
+      w_arrival[received.payload[127:0]] = path_clock;
+    end
+    if (measure_ack && axi_wvalid && axi_wready && w_arrival.exists(axi_wdata)) begin
+      int unsigned path_cycles;
+      path_cycles = int'(path_clock - w_arrival[axi_wdata]);
+      w_path_min = (path_cycles < w_path_min) ? path_cycles : w_path_min;
+      w_path_max = (path_cycles > w_path_max) ? path_cycles : w_path_max;
+      w_path_samples++;
+      w_arrival.delete(axi_wdata);
+    end
+    if (!measure_ack) begin
+      w_arrival.delete();
+    end
+  end
+
+  // ==========================================================================
+  // Codes 6 and 7 against the beats at the AXI port
+  // ==========================================================================
+
+  // A beat read with one bit flipped gives one code 6 and with two one code 7,
+  // in the first cycle in which it is held in the W slice, so no later than
+  // its handshake.
+  localparam int CODE_LAG = 0;
+
+  typedef struct {
+    longint      due;
+    int          code;
+    int unsigned count;
+  } code_due_t;
+
+  code_due_t   code_dues [$];
+  int unsigned corrected_extra;
+  int unsigned uncorrectable_extra;
+  int unsigned corrected_last;
+  int unsigned uncorrectable_last;
+
+  always @(negedge clk) begin
+    if (u_chiplet.stat_corrected_beats != corrected_last) begin
+      corrected_last = u_chiplet.stat_corrected_beats;
+      code_dues.push_back('{due: cycle + CODE_LAG, code: 6, count: corrected_last + corrected_extra});
+    end
+    if (u_chiplet.stat_uncorrectable_beats != uncorrectable_last) begin
+      uncorrectable_last = u_chiplet.stat_uncorrectable_beats;
+      code_dues.push_back('{due: cycle + CODE_LAG, code: 7, count: uncorrectable_last + uncorrectable_extra});
+    end
+    while (code_dues.size() > 0 && code_dues[0].due <= cycle) begin
+      if (err_count[code_dues[0].code] < code_dues[0].count) begin
+        fail("bench", $sformatf("code %0d counted %0d times at the handshake of the beat that makes it %0d",
+                                code_dues[0].code, err_count[code_dues[0].code], code_dues[0].count));
+      end
+      void'(code_dues.pop_front());
+    end
+  end
+
+  // A beat presented after an idle cycle entered the W slice in this cycle,
+  // as the only beat in it, so the codes of this cycle are its own.
+  bit          w_idle_before;
+  bit          w_waiting_before;
+  int unsigned code_cycle_checks;
+
+  always @(negedge clk) begin
+    if (rst_n && axi_wvalid && w_idle_before && u_chiplet.fabric_bursts.size() > 0) begin
+      transaction  t;
+      int unsigned beat;
+      int          flipped;
+      t       = u_chiplet.txns[u_chiplet.fabric_bursts[0]];
+      beat    = t.fabric_beats;
+      flipped = (beat < t.sent_beats && t.state != TXN_ABANDONED) ? u_chiplet.stored_flips(t.first_write + beat) : -1;
+      if (flipped >= 0 && (err_event[6] != (flipped == 1) || err_event[7] != (flipped == 2))) begin
+        fail("bench", $sformatf("codes 6 and 7 are %b%b in the first cycle of W-queue write %0d on the port, %0d bits flipped",
+                                err_event[6], err_event[7], t.first_write + beat, flipped));
+      end
+      if (flipped > 0) begin
+        code_cycle_checks++;
+      end
+    end
+    w_idle_before    = !axi_wvalid;
+    w_waiting_before = axi_wvalid && !axi_wready;
+  end
+
   // ==========================================================================
   // Common tasks
   // ==========================================================================
@@ -561,6 +662,69 @@ module d2d_link_tb;
     end
   endtask
 
+  // Writes of 16 beats and no reads, each burst in 16 consecutive W-queue writes
+  task automatic send_writes(int unsigned count, int unsigned limit);
+    u_chiplet.write_percent = 100;
+    u_chiplet.read_percent  = 0;
+    u_chiplet.write_len_min = 15;
+    u_chiplet.write_len_max = 15;
+    u_chiplet.write_quota   = count;
+    u_chiplet.traffic       = 1;
+    `WAIT_FOR(u_chiplet.write_quota == 0 && u_chiplet.drained(), limit, $sformatf("%0d writes answered", count))
+    u_chiplet.traffic     = 0;
+    u_chiplet.write_quota = -1;
+  endtask
+
+  // One burst written into the W queue while the fabric holds W, so that
+  // beats wait in every W stage after the queue
+  task automatic send_held_burst();
+    u_fabric.w_hold         = 1;
+    u_chiplet.write_percent = 100;
+    u_chiplet.read_percent  = 0;
+    u_chiplet.write_len_min = 15;
+    u_chiplet.write_len_max = 15;
+    u_chiplet.write_quota   = 1;
+    u_chiplet.traffic       = 1;
+    `WAIT_FOR(u_chiplet.write_quota == 0 && u_chiplet.w_send.size() == 0 && u_chiplet.unacknowledged() == 0, 400,
+              "a burst written with W held")
+    u_chiplet.traffic     = 0;
+    u_chiplet.write_quota = -1;
+    wait_cycles(50);
+  endtask
+
+  // The run's W-queue write must have this many stored bits flipped
+  task automatic expect_flips(int unsigned write, int count);
+    if (u_chiplet.stored_flips(write) != count) begin
+      fail("bench", $sformatf("+wq_flip flips %0d stored bits of write %0d, the run needs %0d",
+                              u_chiplet.stored_flips(write), write, count));
+    end
+  endtask
+
+  // A flipped beat whose code the port monitor cannot count, because a reset
+  // or an INIT clear has overtaken it
+  task automatic expect_code(int unsigned write, int count);
+    expect_flips(write, count);
+    if (count == 1) begin
+      corrected_extra++;
+    end else begin
+      uncorrectable_extra++;
+    end
+  endtask
+
+  // A flipped beat lost in a core reset
+  task automatic expect_lost(int unsigned write);
+    u_chiplet.w_flip_reached[write] = 1;
+  endtask
+
+  task automatic expect_secded_counts();
+    expect_count(6, u_chiplet.stat_corrected_beats + corrected_extra, u_chiplet.stat_corrected_beats + corrected_extra);
+    expect_count(7, u_chiplet.stat_uncorrectable_beats + uncorrectable_extra,
+                 u_chiplet.stat_uncorrectable_beats + uncorrectable_extra);
+    if (u_chiplet.flips_unreached() != 0) begin
+      fail("bench", $sformatf("%0d flipped W-queue writes never reached the AXI port", u_chiplet.flips_unreached()));
+    end
+  endtask
+
   task automatic check_crc_vectors();
     logic [255:0] vectors [128];
     int unsigned  checked;
@@ -606,6 +770,15 @@ module d2d_link_tb;
     if (tests.size() <= 1) begin
       summary();
     end
+    if (u_chiplet.w_flips.size() > 0) begin
+      $display("codes 6 and 7 checked in the cycle of their beat: %0d beats", code_cycle_checks);
+      if (code_cycle_checks == 0) begin
+        fail("bench", "no flipped beat presented after an idle cycle, so no code checked in its cycle");
+      end
+    end
+    if (u_chiplet.flips_pending() != 0) begin
+      fail("bench", $sformatf("%0d flipped W-queue writes never sent", u_chiplet.flips_pending()));
+    end
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -646,6 +819,19 @@ module d2d_link_tb;
     ack_clock        = 0;
     ack_loop_max     = 0;
     ack_loop_samples = 0;
+    path_clock          = 0;
+    w_path_min          = 32'hFFFF_FFFF;
+    w_path_max          = 0;
+    w_path_samples      = 0;
+    corrected_last      = 0;
+    uncorrectable_last  = 0;
+    corrected_extra     = 0;
+    uncorrectable_extra = 0;
+    w_idle_before       = 1;
+    w_waiting_before    = 0;
+    code_cycle_checks   = 0;
+    w_arrival.delete();
+    code_dues.delete();
     reset_acted      = 0;
     reset_edges      = 0;
     tx_training      = 0;
@@ -713,6 +899,7 @@ module d2d_link_tb;
     u_chiplet.id_count          = 63;
     u_chiplet.max_writes        = 1000;
     u_chiplet.max_reads         = 1000;
+    u_chiplet.write_quota       = -1;
     u_chiplet.random_strobes    = 1;
     u_chiplet.r_depth           = 32;
     u_chiplet.b_depth           = 32;
@@ -768,6 +955,9 @@ module d2d_link_tb;
     u_chiplet.stat_discarded        = 0;
     u_chiplet.stat_r_queue_max      = 0;
     u_chiplet.stat_b_queue_max      = 0;
+    u_chiplet.stat_w_writes            = 0;
+    u_chiplet.stat_corrected_beats     = 0;
+    u_chiplet.stat_uncorrectable_beats = 0;
     u_chiplet.open_writes           = 0;
     u_chiplet.open_reads            = 0;
 
@@ -859,12 +1049,18 @@ module d2d_link_tb;
     $display("FIGURE rx_flits_per_cycle %0.4f", rx_rate);
     $display("FIGURE tx_flits_per_cycle %0.4f", tx_rate);
     $display("FIGURE ack_loop_cycles %0d", ack_loop_max);
+    $display("FIGURE w_path_cycles %0d", w_path_min);
+    $display("W path: %0d to %0d cycles over %0d beats", w_path_min, w_path_max, w_path_samples);
     if (rx_rate < 1.0 || tx_rate < 1.0) begin
       fail("bench", $sformatf("sustained rate rx %0.4f tx %0.4f, below one flit per cycle", rx_rate, tx_rate));
     end
     if (ack_loop_samples < 1000 || ack_loop_max > 12) begin
       fail("bench", $sformatf("acknowledge loop %0d cycles over %0d flits", ack_loop_max, ack_loop_samples));
     end
+    if (w_path_samples < 1000 || w_path_min > W_PATH_FROZEN + 1) begin
+      fail("bench", $sformatf("W path %0d cycles over %0d beats, the frozen design's %0d plus one allowed",
+                              w_path_min, w_path_samples, W_PATH_FROZEN));
+    end
     for (int code = 0; code < 8; code++) begin
       expect_count(code, 0, 0);
     end
@@ -1504,6 +1700,123 @@ module d2d_link_tb;
     expect_count(4, 0, 0);
   endtask
 
+  // Every stored bit of the W-queue word flipped alone, then beats held in
+  // every W stage across a core reset and an error on the first beat after it
+  task automatic run_secded_single();
+    int unsigned first;
+    set_far_depths(128, 128);
+    if (u_chiplet.single_columns() != '1) begin
+      fail("bench", "+wq_flip leaves stored bits without a single-bit error");
+    end
+    power_up();
+
+    phase("single-bit errors");
+    send_writes(12, 6000);
+    for (int code = 0; code < 6; code++) begin
+      expect_count(code, 0, 0);
+    end
+    expect_secded_counts();
+
+    // Beats 0 to 3 have passed the added stage into the W slice and beat 4
+    // waits in it, so only the error of beat 1 is counted.
+    phase("core reset with W held");
+    first = u_chiplet.stat_w_writes + 1;
+    send_held_burst();
+    expect_code(first + 1, 1);
+    expect_flips(first + 4, 2);
+    for (int beat = 0; beat < 16; beat++) begin
+      expect_lost(first + beat);
+    end
+    expect_secded_counts();
+    rst_n = 0;
+    wait_cycles(40);
+    u_fabric.w_hold = 0;
+    rst_n = 1;
+    `WAIT_FOR(link_up(), 4000, "the link coming up after the core reset")
+
+    phase("first beat after the core reset");
+    first = u_chiplet.stat_w_writes + 1;
+    expect_flips(first, 1);
+    send_writes(1, 2000);
+    wait_cycles(20);
+    expect_count(5, 0, 0);
+    expect_secded_counts();
+  endtask
+
+  // Two bits flipped in and across every field, a last bit that disagrees
+  // with the burst, the first beat after a core reset and beats held in every
+  // W stage when the chiplet's INIT request arrives
+  task automatic run_secded_double();
+    int unsigned first;
+    set_far_depths(128, 128);
+    if (!u_chiplet.has_double(0, 127, 1) || !u_chiplet.has_double(128, 143, 1) || !u_chiplet.has_double(144, 144, 0)
+        || !u_chiplet.has_double(145, 153, 1) || !u_chiplet.has_double(0, 127, 0) || !u_chiplet.has_double(128, 143, 0)) begin
+      fail("bench", "+wq_flip leaves a field without double-bit errors");
+    end
+    power_up();
+
+    phase("double-bit errors");
+    send_writes(4, 4000);
+    for (int code = 0; code < 6; code++) begin
+      expect_count(code, 0, 0);
+    end
+    expect_secded_counts();
+
+    // The corrected last bit is checked, and an uncorrectable beat's is not
+    phase("wrong last bit with stored errors");
+    first = u_chiplet.stat_w_writes + 1;
+    expect_flips(first, 1);
+    if (!u_chiplet.flips_bit(first, 144)) begin
+      fail("bench", $sformatf("+wq_flip must flip the last bit of write %0d", first));
+    end
+    u_chiplet.inject_wlast = 1;
+    send_writes(1, 2000);
+    expect_count(5, 1, 1);
+    first = u_chiplet.stat_w_writes + 1;
+    expect_flips(first, 2);
+    if (u_chiplet.flips_bit(first, 144)) begin
+      fail("bench", $sformatf("+wq_flip must leave the last bit of write %0d", first));
+    end
+    u_chiplet.inject_wlast = 1;
+    send_writes(1, 2000);
+    expect_count(5, 1, 1);
+    expect_secded_counts();
+
+    phase("first beat after a core reset");
+    rst_n = 0;
+    wait_cycles(40);
+    rst_n = 1;
+    `WAIT_FOR(link_up(), 4000, "the link coming up after the core reset")
+    first = u_chiplet.stat_w_writes + 1;
+    expect_flips(first, 2);
+    send_writes(1, 2000);
+    expect_secded_counts();
+
+    // Beat 0 is on the port and keeps its strobes, beats 2 and 4 lose theirs
+    // and still count, and beat 10 is made by the drain without a read.
+    phase("chiplet reset with W held");
+    first = u_chiplet.stat_w_writes + 1;
+    send_held_burst();
+    expect_code(first, 1);
+    expect_code(first + 2, 2);
+    expect_code(first + 4, 1);
+    expect_flips(first + 10, 1);
+    chiplet_rst_n = 0;
+    wait_cycles(10);
+    chiplet_rst_n = 1;
+    `WAIT_FOR(link_up(), 4000, "the link coming up after the chiplet reset")
+    wait_cycles(20);
+    u_fabric.w_hold = 0;
+    `WAIT_FOR(u_fabric.write_bursts.size() == 0, 200, "the held burst completed by the drain")
+    drain(4000);
+    if (u_chiplet.stat_strobeless_beats != 15) begin
+      fail("bench", $sformatf("%0d beats without strobes after the chiplet reset, 15 expected",
+                              u_chiplet.stat_strobeless_beats));
+    end
+    expect_count(5, 1, 1);
+    expect_secded_counts();
+  endtask
+
   // Lanes lock on TS1 alone, and never on a pattern with a wrong word
   task automatic lane_lock();
     localparam int LOCK_CYCLES = 4 * TRAIN_CYCLE;
@@ -1588,7 +1901,7 @@ module d2d_link_tb;
   function automatic bit known_test(string name);
     case (name)
       "workload", "crc_errors", "skew_tolerated", "skew_too_large", "credits", "core_reset", "far_reset",
-      "retrain", "link_loss", "ts1_data", "grant_cut": return 1;
+      "retrain", "link_loss", "ts1_data", "grant_cut", "secded_single", "secded_double": return 1;
       default: return 0;
     endcase
   endfunction
@@ -1606,6 +1919,8 @@ module d2d_link_tb;
       "link_loss":     run_link_loss();
       "ts1_data":      run_ts1_data();
       "grant_cut":     run_grant_cut();
+      "secded_single": run_secded_single();
+      "secded_double": run_secded_double();
     endcase
   endtask
 
@@ -1643,6 +1958,13 @@ module d2d_link_tb;
       end
     end
 
+    // The W macro model numbers its writes from power-up, and no reset
+    // restarts that count, so a run with +wq_flip holds one test only.
+    if (tests.size() > 1 && u_chiplet.w_flips.size() > 0) begin
+      fail("bench", "+wq_flip with more than one test");
+      names_known = 0;
+    end
+
     random_start = process::self().get_randstate();
     for (int index = 0; index < tests.size() && names_known; index++) begin
       if (index > 0) begin
diff --git a/tb/d2d_top_tb.sv b/tb/d2d_top_tb.sv
index 280c81c..8d46156 100644
--- a/tb/d2d_top_tb.sv
+++ b/tb/d2d_top_tb.sv
@@ -227,6 +227,11 @@ module d2d_top_tb;
   int unsigned b_queue_max [LINKS];
   int unsigned strobeless [LINKS];
   int unsigned discarded [LINKS];
+  int unsigned corrected [LINKS];
+  int unsigned uncorrectable [LINKS];
+  int unsigned flipped_writes [LINKS];
+  int unsigned flips_unreached [LINKS];
+  int unsigned flips_pending [LINKS];
 
   // Further controls of each chiplet and fabric port
   bit          drain_hold [LINKS];
@@ -395,6 +400,11 @@ module d2d_top_tb;
       b_queue_max[k]     = u_chiplet.stat_b_queue_max;
       strobeless[k]      = u_chiplet.stat_strobeless_beats;
       discarded[k]       = u_chiplet.stat_discarded;
+      corrected[k]       = u_chiplet.stat_corrected_beats;
+      uncorrectable[k]   = u_chiplet.stat_uncorrectable_beats;
+      flipped_writes[k]  = u_chiplet.w_flips.size();
+      flips_unreached[k] = u_chiplet.flips_unreached();
+      flips_pending[k]   = u_chiplet.flips_pending();
     end
   end
 
@@ -639,6 +649,11 @@ module d2d_top_tb;
     end
     $display("training order: %p, %0d cycles with two links training", train_order, train_overlap);
     $display("cycles: %0d", cycle);
+    for (int k = 0; k < LINKS; k++) begin
+      if (flips_pending[k] != 0) begin
+        fail("bench", $sformatf("link %0d: %0d flipped W-queue writes never sent", k, flips_pending[k]));
+      end
+    end
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1003,6 +1018,48 @@ module d2d_top_tb;
     end
   endtask
 
+  // Stored-bit errors in the W queues of some links, counted by the top
+  task automatic run_secded_counts();
+    int unsigned flipped_links;
+    power_up();
+    set_traffic(1);
+    wait_cycles(800);
+    drain(6000);
+
+    phase("codes 6 and 7 per link");
+    flipped_links = 0;
+    for (int k = 0; k < LINKS; k++) begin
+      $display("link %0d: %0d corrected and %0d uncorrectable beats at the port", k, corrected[k], uncorrectable[k]);
+      expect_counts(k, 5, 0, 0);
+      expect_counts(k, 6, corrected[k], corrected[k]);
+      expect_counts(k, 7, uncorrectable[k], uncorrectable[k]);
+      if (flips_unreached[k] != 0) begin
+        fail("bench", $sformatf("link %0d: %0d flipped W-queue writes never reached the AXI port", k, flips_unreached[k]));
+      end
+      flipped_links += (corrected[k] > 0 && uncorrectable[k] > 0);
+      if ((corrected[k] + uncorrectable[k] > 0) != (flipped_writes[k] > 0)) begin
+        fail("bench", $sformatf("link %0d: %0d flipped writes give %0d codes", k, flipped_writes[k],
+                                corrected[k] + uncorrectable[k]));
+      end
+    end
+    if (flipped_links < 2) begin
+      fail("bench", "+wq_flip must give codes 6 and 7 on two links or more");
+    end
+
+    // Each code cleared alone
+    phase("ERR_CLEAR of codes 6 and 7");
+    for (int k = 0; k < LINKS; k++) begin
+      if (corrected[k] > 0 && uncorrectable[k] > 0) begin
+        apb_write(link_reg(k, ERR_CLEAR), 32'h0000_0040);
+        expect_counts(k, 6, 0, 0);
+        expect_counts(k, 7, uncorrectable[k], uncorrectable[k]);
+        apb_write(link_reg(k, ERR_CLEAR), 32'h0000_0080);
+        expect_counts(k, 7, 0, 0);
+        break;
+      end
+    end
+  endtask
+
   task automatic run_sequencer();
     logic [31:0] data;
     int          first;
@@ -1465,6 +1522,7 @@ module d2d_top_tb;
       "apb_reset":      run_apb_reset();
       "core_reset":     run_core_reset();
       "error_counters": run_error_counters();
+      "secded_counts":  run_secded_counts();
       "sequencer":      run_sequencer();
       "link_stress":    run_link_stress();
       "training":       run_training();
