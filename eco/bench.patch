diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -70,17 +70,17 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=sizes",
+      "+test=sizes +first_word_gap=24 +return_stall=40",
       "+test=tools",
       "+test=wavefront",
       "+test=dense",
       "+test=isp",
       "+test=malformed",
-      "+test=backpressure",
+      "+test=backpressure +tail_words=1",
       "+test=core_reset +release_edges=4",
       "+test=axi_reset",
       "+test=registers",
-      "+test=backpressure +seed=2"
+      "+test=core_reset +release_edges=4 +first_word_gap=24 +reset_case=quiet_start"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -10,7 +10,9 @@
 
 # One entry for each run, with commas between the plusargs of an entry.
 BENCH_RUNS ?= test=workload test=sizes test=tools test=wavefront test=dense test=isp test=malformed \
-              test=backpressure test=core_reset,release_edges=4 test=axi_reset test=registers test=backpressure,seed=2
+              test=backpressure test=core_reset,release_edges=4 test=axi_reset test=registers test=backpressure,seed=2 \
+              test=sizes,first_word_gap=24 test=sizes,tail_words=1 test=sizes,first_word_gap=24,return_stall=40 \
+              test=core_reset,release_edges=4,first_word_gap=24,reset_case=quiet_start
 
 BENCH_BINARY := $(BENCH_DIR)/obj/Vrdec_tb
 
diff --git a/tb/rdec_tb.sv b/tb/rdec_tb.sv
--- a/tb/rdec_tb.sv
+++ b/tb/rdec_tb.sv
@@ -14,6 +14,10 @@
   int watchdog_us = 200;
   int reset_edges = 2;        // edges after a mid-cycle reset before every port is closed
   int release_edges = 3;      // edges from a reset release to the first transfer it allows
+  int first_word_gap = 0;     // cycles from each prs_ad transfer to the offer of the unit's first word
+  int return_stall = 0;       // cycles each return waits with prs_ret_ready low
+  int tail_words = 0;         // 1 offers a tail word with each prs_ad
+  string reset_case = "small";  // case offered as the core_reset run releases the reset
   string cases_dir = "tests/cases/";
 
   // CLOCKS AND RESETS
@@ -310,6 +314,10 @@
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
     void'($value$plusargs("reset_edges=%d", reset_edges));
     void'($value$plusargs("release_edges=%d", release_edges));
+    void'($value$plusargs("first_word_gap=%d", first_word_gap));
+    void'($value$plusargs("return_stall=%d", return_stall));
+    void'($value$plusargs("tail_words=%d", tail_words));
+    void'($value$plusargs("reset_case=%s", reset_case));
     void'($value$plusargs("cases=%s", cases_dir));
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.111;
@@ -537,6 +545,48 @@
     parser.start();
     wait_case(limit_cycles);
     $display("case %s: done at cycle %0d, %0d words past the units taken, %0d stale words discarded", name, cycle, parser.filler_taken, parser.stale_discarded);
+    check_unit_starts();
+  endtask
+
+  // UNIT STARTS
+  // A well-formed unit whose expected return position is its start position reads no bit. With a gap
+  // before the first word each such unit must return before that word is taken, or the run no longer
+  // reaches the return of a unit that ends before its first chunk.
+  task automatic check_unit_starts();
+    int quiet;
+    int quiet_early;
+    int soonest;
+    int latest;
+    int quiet_soonest;
+    int quiet_latest;
+    quiet = 0;
+    quiet_early = 0;
+    soonest = 0;
+    latest = 0;
+    quiet_soonest = 0;
+    quiet_latest = 0;
+    for (int i = 0; i < parser.returned; i++) begin
+      if (!ret_board.expected[i][45] && ret_board.expected[i][37:18] == 20'(parser.state_bitpos(i))) begin
+        quiet++;
+        if (quiet_soonest == 0 || parser.return_edges[i] < quiet_soonest)
+          quiet_soonest = parser.return_edges[i];
+        if (parser.return_edges[i] > quiet_latest)
+          quiet_latest = parser.return_edges[i];
+        if (parser.words_before_return[i] == 0)
+          quiet_early++;
+        else if (first_word_gap > 0)
+          fail($sformatf("case %s: unit %0d reads no bit but took %0d words before its return, so the gap ended before the unit",
+                         case_name, i, parser.words_before_return[i]));
+      end
+      if (parser.first_word_edges[i] > 0 && (soonest == 0 || parser.first_word_edges[i] < soonest))
+        soonest = parser.first_word_edges[i];
+      if (parser.first_word_edges[i] > latest)
+        latest = parser.first_word_edges[i];
+    end
+    $display("case %s: %0d units read no bit, returned %0d to %0d edges after the decoder state, %0d of them before their first word was taken",
+             case_name, quiet, quiet_soonest, quiet_latest, quiet_early);
+    $display("case %s: first words taken %0d to %0d edges after the decoder state, %0d tail words taken, %0d of them with a decoder state",
+             case_name, soonest, latest, parser.tail_taken, parser.tail_with_state);
   endtask
 
   // Words pass through the FIFO macros under back-pressure and wrap them, after two halves' worth of groups.
@@ -548,6 +598,18 @@
     check_registers_after_case(case_units);
   endtask
 
+  // RETURN FIELDS
+  // The scoreboard gives a return mismatch as one hex word, so name the fields here. The transfer is
+  // read at the falling edge, before the scoreboard moves to the next return.
+  always @(negedge clk) begin
+    if (core_check && prs_ret_valid && prs_ret_ready && ret_board.index < ret_board.count
+        && {prs_ret_flags, prs_ret_bitpos, prs_ret_offset, prs_ret_range} !== ret_board.expected[ret_board.index][45:0])
+      $display("%0.3f ns return %0d of case %s: range %0d offset %0d bit position %0d flags %h, the model gives %0d %0d %0d %h",
+               $realtime, ret_board.index, case_name, prs_ret_range, prs_ret_offset, prs_ret_bitpos, prs_ret_flags,
+               ret_board.expected[ret_board.index][8:0], ret_board.expected[ret_board.index][17:9],
+               ret_board.expected[ret_board.index][37:18], ret_board.expected[ret_board.index][45:38]);
+  end
+
   // EXPECTED ERROR
   // Reserved commands and the reserved initialization type set ERROR.opcode. The cases hold no decode error,
   // so return flag 7 marks a malformed unit.
@@ -776,11 +838,31 @@
     end
   end
 
+  // FIRST DECODER STATE AFTER THE RELEASE
+  bit release_watch = 1'b0;
+  int release_edge = 0;
+  int state_ready_edge = 0;
+  int state_taken_edge = 0;
+
+  always @(posedge clk) begin
+    if (release_watch) begin
+      release_edge++;
+      if (prs_ad_ready && state_ready_edge == 0)
+        state_ready_edge = release_edge;
+      if (prs_ad_valid && prs_ad_ready) begin
+        state_taken_edge = release_edge;
+        release_watch = 1'b0;
+      end
+    end
+  end
+
   task automatic run_core_reset();
     int returned_before;
     int edges;
     bit tu_seen;
     bit bs_seen;
+    int cut_unit;
+    int cut_words;
 
     sink_mode = SINK_RANDOM;
     parser.offer_in_reset = 1'b1;
@@ -791,12 +873,16 @@
     parser.start();
 
     // wait for mid-traffic, with units returned and words on both transform ports
-    while (!(parser.returned >= 2 && xfm_coef_valid && xfm_res_valid))
+    // With a first-word gap the reset also waits for a unit inside its gap, far enough from its
+    // first word that no word of it is taken before the ports close.
+    while (!(parser.returned >= 2 && xfm_coef_valid && xfm_res_valid && (first_word_gap == 0 || parser.gap_left > reset_edges + 2)))
       @(posedge clk);
     returned_before = parser.returned;
     @(posedge clk);
     #(0.6);
     rst_n = 1'b0;
+    cut_unit = parser.started - 1;
+    cut_words = parser.started > parser.returned ? parser.next_word - parser.first_word[cut_unit] : -1;
     reset_window = 1'b1;
     reset_edge_count = 0;
     parser.stop();
@@ -822,12 +908,16 @@
     axi.expect_read(REC_STALL, 32'd0, 32'hffff_ffff, "REC_STALL during the core reset");
 
     // release mid-cycle with the next case's first descriptor and a stale word already offered
-    load_case("small");
+    load_case(reset_case);
     parser.start();
     @(posedge clk);
     #(0.6);
     rst_n = 1'b1;
     reset_window = 1'b0;
+    release_watch = 1'b1;
+    release_edge = 0;
+    state_ready_edge = 0;
+    state_taken_edge = 0;
     coef_stalls = 0;
     rec_stalls = 0;
     edges = 0;
@@ -850,8 +940,24 @@
     if (!tu_seen || !bs_seen)
       fail("no descriptor or stale word taken after the core reset");
     $display("returns before the reset %0d, stale words discarded after it %0d", returned_before, parser.stale_discarded);
+    if (cut_words < 0)
+      $display("core reset between units");
+    else
+      $display("core reset in unit %0d, %0d of its words taken", cut_unit, cut_words);
 
     wait_case(100000);
+    check_unit_starts();
+
+    // The state is offered from the edge after the descriptor transfer, so it goes on the first edge that allows it.
+    $display("first decoder state after the core reset taken %0d edges after the release, prs_ad_ready first high at edge %0d",
+             state_taken_edge, state_ready_edge);
+    if (state_taken_edge == 0)
+      fail("no decoder state taken after the core reset");
+    else if (state_ready_edge < release_edges)
+      fail($sformatf("prs_ad_ready high %0d edges after the core reset release, expected %0d or later", state_ready_edge, release_edges));
+    if (state_taken_edge != state_ready_edge)
+      fail($sformatf("first decoder state after the core reset taken at edge %0d, not on the first edge with prs_ad_ready high (%0d)",
+                     state_taken_edge, state_ready_edge));
     axi.expect_read(STATUS, 32'd0, 32'h0000_0001, "STATUS after the core reset");
     axi.expect_read(SCRATCH, 32'ha5a5_1234, 32'hffff_ffff, "SCRATCH after the core reset");
     axi.expect_read(CONTROL, 32'h0000_0002, 32'hffff_ffff, "CONTROL after the core reset");
@@ -1164,7 +1270,13 @@
     parser.skew_ns = skew_ns;
     transform.skew_ns = skew_ns;
     axi.skew_ns = skew_ns;
+    parser.first_word_gap = first_word_gap;
+    parser.return_stall = return_stall;
+    parser.tail_words = tail_words != 0;
     $display("run %s, seed %0d", test, seed);
+    if (first_word_gap != 0 || return_stall != 0 || tail_words != 0)
+      $display("parser: first word %0d cycles after the decoder state, returns stalled %0d cycles, tail words %0d",
+               first_word_gap, return_stall, tail_words);
 
     // Both resets are held from time 0, and checks start once they have acted on the AXI side too, four axi_clk edges in.
     repeat (12) @(posedge clk);
diff --git a/tb/rdec_tb_parser.sv b/tb/rdec_tb_parser.sv
--- a/tb/rdec_tb_parser.sv
+++ b/tb/rdec_tb_parser.sv
@@ -33,12 +33,18 @@
   int unit_count = 0;
   int word_count = 0;
   int group_end [COMMANDS];   // last unit of each unit's group
+  int words_before_return [COMMANDS];  // unit words taken before its return was offered, -1 if never offered
+  int first_word_edges [COMMANDS];     // edges from the prs_ad transfer to the unit's first word taken, 0 for none
+  int return_edges [COMMANDS];         // edges from the prs_ad transfer to the return offered
 
   // SETTINGS
   real skew_ns = 0.2;
   bit random_mode = 1'b0;     // valid gaps and random prs_ret_ready
   int hold_cycles = 256;      // wait before a held word
   bit offer_in_reset = 1'b0;  // keep every input channel offered while the core is in reset
+  int first_word_gap = 0;     // cycles from a prs_ad transfer to the offer of the unit's first word
+  int return_stall = 0;       // cycles each return waits with prs_ret_ready low
+  bit tail_words = 1'b0;      // offer a tail word with every prs_ad, one a cycle until the transfer
   int unsigned random_state = 3;
 
   // PROGRESS
@@ -51,9 +57,17 @@
   int last_word = 0;          // end of the current unit's words
   int hold_word = -1;         // word of the current unit held back, -1 for none
   int hold_left = 0;
+  int gap_left = 0;
+  int return_waited = 0;
+  longint edge_count = 0;
+  longint state_edge = 0;     // edge of the current unit's prs_ad transfer
+  bit return_seen = 1'b0;     // the current unit's return has been offered
   bit streaming = 1'b0;
   bit stale = 1'b0;           // the word on prs_bs belongs to a finished unit
   int stale_discarded = 0;
+  bit tail = 1'b0;            // the word on prs_bs is a tail word, offered with a prs_ad
+  int tail_taken = 0;
+  int tail_with_state = 0;    // tail words taken on the edge of a prs_ad transfer
   int filler_taken = 0;       // words past the unit's own, as a parser streaming on would send
   int unsigned filler_state = 5;
   bit junk = 1'b0;
@@ -159,9 +173,14 @@
     returned = 0;
     next_word = 0;
     hold_word = -1;
+    gap_left = 0;
+    return_waited = 0;
     streaming = 1'b0;
     stale = prs_bs_valid;
     stale_discarded = 0;
+    tail = 1'b0;
+    tail_taken = 0;
+    tail_with_state = 0;
     filler_taken = 0;
     running = 1'b1;
   endtask
@@ -189,8 +208,17 @@
     bs_taken = prs_bs_valid && prs_bs_ready;
     ad_taken = prs_ad_valid && prs_ad_ready;
     ret_taken = prs_ret_valid && prs_ret_ready;
+    edge_count++;
 
     if (running && !core_reset) begin
+      // words of the unit taken before its return is offered, counted before this edge's word
+      if (streaming && prs_ret_valid && !return_seen) begin
+        return_seen = 1'b1;
+        words_before_return[started - 1] = next_word - first_word[started - 1];
+        return_edges[started - 1] = int'(edge_count - state_edge);
+      end
+      return_waited = ret_taken || !prs_ret_valid ? 0 : return_waited + 1;
+
       if (ret_taken) begin
         if (returned < started) begin
           return_time[returned] = $realtime;
@@ -208,16 +236,35 @@
         command_index++;
       end
       if (bs_taken) begin
-        if (stale)
+        if (stale) begin
           stale_discarded++;
-        else if (next_word < last_word)
+        end else if (tail) begin
+          tail_taken++;
+          if (ad_taken)
+            tail_with_state++;
+        end else if (next_word < last_word) begin
+          if (started > 0 && next_word == first_word[started - 1])
+            first_word_edges[started - 1] = int'(edge_count - state_edge);
           next_word++;
-        else
+        end else begin
           filler_taken++;
+        end
         stale = 1'b0;
+        tail = 1'b0;
       end
       if (ad_taken) begin
+        // The block takes every word until the prs_ad transfer, so a tail word left over would pass as the unit's first.
+        if (prs_bs_valid && tail && !bs_taken) begin
+          fail("parser: tail word offered with the decoder state still waiting after its transfer");
+          stale = 1'b1;
+          tail = 1'b0;
+        end
         start_time[started] = $realtime;
+        state_edge = edge_count;
+        words_before_return[started] = -1;
+        first_word_edges[started] = 0;
+        return_seen = 1'b0;
+        gap_left = first_word_gap;
         next_word = first_word[started];
         last_word = first_word[started + 1];
         hold_word = state_hold(started) == 0 ? -1 : first_word[started] + state_hold(started);
@@ -273,16 +320,22 @@
       // vectors aim at. The wait counts from the transfer of the word before.
       if (!prs_bs_valid || bs_taken) begin
         prs_bs_valid = 1'b0;
-        if (streaming && next_word == hold_word && hold_left > 0) begin
+        if (streaming && gap_left > 0) begin
+          gap_left--;
+        end else if (streaming && next_word == hold_word && hold_left > 0) begin
           hold_left--;
         end else if (streaming && !gap(20)) begin
           prs_bs_valid = 1'b1;
           prs_bs_data = next_word < last_word ? words[next_word][127:0] : {4{random_next(filler_state)}};
+        end else if (!streaming && tail_words && prs_ad_valid) begin
+          prs_bs_valid = 1'b1;
+          prs_bs_data = {4{random_next(filler_state)}};
+          tail = 1'b1;
         end
       end
 
       // returned state
-      prs_ret_ready = random_mode ? random_next(random_state) % 3 != 0 : 1'b1;
+      prs_ret_ready = random_mode ? random_next(random_state) % 3 != 0 : return_waited >= return_stall;
     end
   end
 
