diff --git a/tb/chest_model_pkg.sv b/tb/chest_model_pkg.sv
index af790f8..d766e55 100644
--- a/tb/chest_model_pkg.sv
+++ b/tb/chest_model_pkg.sv
@@ -15,6 +15,7 @@ package chest_model_pkg;
   localparam logic [7:0] REG_OCC = 8'h00;
   localparam logic [7:0] REG_PORT_MAP = 8'h01;
   localparam logic [7:0] REG_REF_OFFSET = 8'h02;
+  localparam logic [7:0] REG_CFG_TAG = 8'h03;
   localparam logic [7:0] REG_CINIT = 8'h04;
   localparam logic [7:0] REG_ZC_QSTEP = 8'h08;
   localparam logic [7:0] REG_ZC_ASTEP = 8'h0A;
@@ -61,7 +62,7 @@ package chest_model_pkg;
   endfunction
 
   function automatic bit register_listed(logic [7:0] address);
-    if (address <= 8'h02) return 1;
+    if (address <= 8'h03) return 1;
     if (address >= 8'h04 && address <= 8'h0B) return 1;
     if (address >= 8'h10 && address <= 8'h2F) return 1;
     return 0;
@@ -71,22 +72,25 @@ package chest_model_pkg;
     return {opcode, address, data};
   endfunction
 
-  function automatic det_beat_t trailer_beat(int dropped_stream0, int dropped_others, bit abort);
+  function automatic det_beat_t trailer_beat(int dropped_stream0, int dropped_others, bit abort, logic [16:0] set_tag);
     det_beat_t beat;
     beat.data = '0;
     beat.data[15:0] = dropped_stream0 > 65535 ? 16'hFFFF : 16'(dropped_stream0);
     beat.data[31:16] = dropped_others > 65535 ? 16'hFFFF : 16'(dropped_others);
+    beat.data[48:32] = set_tag;
     beat.user = {10'(TRAILER_BIN), 5'd0, abort};
     beat.last = 1'b1;
     return beat;
   endfunction
 
   class chest_set;
+    int index;
     logic [31:0] regs [64];
     logic [59:0] coef [ROWS];
     bit coef_known [ROWS];
 
-    function new();
+    function new(int set_index = 0);
+      index = set_index;
       reset_registers();
       foreach (coef[row]) begin
         coef[row] = '0;
@@ -103,7 +107,7 @@ package chest_model_pkg;
     endfunction
 
     function chest_set copy();
-      chest_set other = new();
+      chest_set other = new(index);
       foreach (regs[address]) other.regs[address] = regs[address];
       foreach (coef[row]) begin
         other.coef[row] = coef[row];
@@ -116,6 +120,11 @@ package chest_model_pkg;
       if (register_listed(address)) regs[address[5:0]] = data;
     endfunction
 
+    // set index and tag as the trailer carries them
+    function logic [16:0] set_tag();
+      return {1'(index), regs[REG_CFG_TAG][15:0]};
+    endfunction
+
     function int prb();
       return int'(regs[REG_OCC][8:0]);
     endfunction
@@ -192,8 +201,8 @@ package chest_model_pkg;
     bit coef_hold_known;
 
     function new();
-      sets[0] = new();
-      sets[1] = new();
+      sets[0] = new(0);
+      sets[1] = new(1);
       core_reset();
     endfunction
 
@@ -240,7 +249,8 @@ package chest_model_pkg;
       return BEAT_EXECUTED;
     endfunction
 
-    // called at an occasion's first sample beat; returns the set it runs on
+    // called at an occasion's first sample beat; returns a copy of the set it runs on, so that later
+    // writes to that set, once it is the shadow set again, leave the occasion's tag as it was
     function chest_set bind_occasion();
       if (pending) begin
         active = shadow();
diff --git a/tb/chest_tb.sv b/tb/chest_tb.sv
index d807796..a4aa440 100644
--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -20,6 +20,10 @@ module chest_tb;
   localparam real FFT_PERIOD = 2.0 * FFT_HALF_PERIOD;
   // 18 cycles of the specified 1.3563 ns period
   localparam real RESET_MIN_NS = 24.414;
+  // The input FIFOs hold 8 beats, so once this many beats of an occasion have entered every stream
+  // the core has taken its first sample beat and the occasion is in flight.
+  localparam int START_MARGIN = 24;
+  localparam int NO_OCCASION = 16'hFFFF;
 
   string test_name;
   int seed;
@@ -152,6 +156,18 @@ module chest_tb;
   int window_first_seq;
   int window_last_seq;
   longint window_cycles;
+  logic [16:0] trailer_set_tag [int];
+  bit unspecified [int];
+  bit allow_unspecified;
+  longint hold_after_beats;
+  int occasion_beats [int];
+  bit occasion_started [int];
+  bit occasion_closed [int];
+  int forgotten_below;
+  int in_flight_peak;
+  longint stream0_at_trailer [int];
+  logic [15:0] recent_tags [$];
+  bit stalls_on;
 
   // the verdict is printed once, and nothing follows it
   function automatic void verdict();
@@ -187,6 +203,12 @@ module chest_tb;
                want.user[5:0], want.user[15:6], want.last, got.user[5:0], got.user[15:6], got.last);
       return text;
     end
+    if (want.last) begin
+      $sformat(text, "trailer expected dropped %0d and %0d, set %0d tag %04x, got dropped %0d and %0d, set %0d tag %04x",
+               want.data[15:0], want.data[31:16], want.data[48], want.data[47:32], got.data[15:0], got.data[31:16],
+               got.data[48], got.data[47:32]);
+      return text;
+    end
     text = "";
     for (int layer = 0; layer < LAYERS_MAX; layer++) begin
       if (want.data[32 * layer +: 32] != got.data[32 * layer +: 32]) begin
@@ -222,6 +244,31 @@ module chest_tb;
     source_transfers[stream]++;
     source_transfer_time[stream] = $realtime;
     if (beat.first && !first_cycle.exists(int'(beat.tag))) first_cycle[int'(beat.tag)] = core_cycle;
+    if (!beat.user && beat.tag != 16'(NO_OCCASION)) count_sample(stream, int'(beat.tag));
+  endfunction
+
+  function automatic bit occasion_ended(int seq);
+    return seq < forgotten_below || occasion_closed.exists(seq);
+  endfunction
+
+  // an occasion counts as in flight once START_MARGIN of its beats have entered every stream
+  function automatic void count_sample(int stream, int seq);
+    int key = STREAMS * seq + stream;
+    occasion_beats[key] = (occasion_beats.exists(key) ? occasion_beats[key] : 0) + 1;
+    if (occasion_beats[key] != START_MARGIN || occasion_ended(seq)) return;
+    for (int other = 0; other < STREAMS; other++) begin
+      int other_key = STREAMS * seq + other;
+      if (!occasion_beats.exists(other_key) || occasion_beats[other_key] < START_MARGIN) return;
+    end
+    occasion_started[seq] = 1;
+    if (occasion_started.num() > in_flight_peak) in_flight_peak = occasion_started.num();
+    if (occasion_started.num() > 3) fail($sformatf("%0d occasions in flight", occasion_started.num()));
+  endfunction
+
+  function automatic void close_occasion(int seq);
+    occasion_closed[seq] = 1;
+    if (occasion_started.exists(seq)) occasion_started.delete(seq);
+    stream0_at_trailer[seq] = source_transfers[0];
   endfunction
 
   always @(posedge fft_clk) begin
@@ -271,21 +318,25 @@ module chest_tb;
         return;
       end
       want = trailer_beat(drops_stream0.exists(seq) ? drops_stream0[seq] : 0,
-                          drops_others.exists(seq) ? drops_others[seq] : 0, 1);
-      if (beat != want) fail({"abort trailer: expected ", beat_text(want), ", got ", beat_text(beat)});
+                          drops_others.exists(seq) ? drops_others[seq] : 0, 1, trailer_set_tag[seq]);
+      if (beat != want)
+        fail($sformatf("occasion %0d abort trailer: expected %s, got %s", seq, beat_text(want), beat_text(beat)));
       while (expected.size() > 0 && expected_seq[0] == seq) begin
         void'(expected.pop_front());
         void'(expected_seq.pop_front());
       end
       trailers_seen++;
       trailer_cycle[seq] = core_cycle;
-      $display("occasion %0d aborted at cycle %0d, dropped %0d and %0d", seq, core_cycle, beat.data[15:0], beat.data[31:16]);
+      close_occasion(seq);
+      $display("occasion %0d aborted at cycle %0d, dropped %0d and %0d, set %0d tag %04x", seq, core_cycle,
+               beat.data[15:0], beat.data[31:16], beat.data[48], beat.data[47:32]);
       return;
     end
 
     want = expected[0];
     if (want.last) want = trailer_beat(drops_stream0.exists(seq) ? drops_stream0[seq] : 0,
-                                       drops_others.exists(seq) ? drops_others[seq] : 0, 0);
+                                       drops_others.exists(seq) ? drops_others[seq] : 0, 0, trailer_set_tag[seq]);
+    else if (unspecified.exists(seq)) want.data = beat.data;
     if (beat != want) begin
       fail($sformatf("occasion %0d beat %0d: %s (expected %s, got %s)", seq, beats_seen,
                      beat_difference(want, beat), beat_text(want), beat_text(beat)));
@@ -300,8 +351,10 @@ module chest_tb;
     if (beat.last) begin
       trailers_seen++;
       trailer_cycle[seq] = core_cycle;
-      $display("occasion %0d trailer at cycle %0d after %0d cycles, dropped %0d and %0d", seq, core_cycle,
-               first_cycle.exists(seq) ? core_cycle - first_cycle[seq] : -1, beat.data[15:0], beat.data[31:16]);
+      close_occasion(seq);
+      $display("occasion %0d trailer at cycle %0d after %0d cycles, dropped %0d and %0d, set %0d tag %04x", seq,
+               core_cycle, first_cycle.exists(seq) ? core_cycle - first_cycle[seq] : -1, beat.data[15:0],
+               beat.data[31:16], beat.data[48], beat.data[47:32]);
       if (first_cycle.exists(seq) && cycle_limit.exists(seq) && core_cycle - first_cycle[seq] > cycle_limit[seq])
         fail($sformatf("occasion %0d took %0d cycles, more than %0d", seq, core_cycle - first_cycle[seq], cycle_limit[seq]));
     end
@@ -331,7 +384,7 @@ module chest_tb;
     previous_valid = det_tvalid;
     previous_transfer = transfer;
     chest_probe_pkg::window_open = first_cycle.exists(window_first_seq) && !trailer_cycle.exists(window_last_seq);
-    if (core_cycle < ready_low_until) det_tready <= 1'b0;
+    if (core_cycle < ready_low_until || beats_seen >= hold_after_beats) det_tready <= 1'b0;
     else det_tready <= ($urandom_range(99) < ready_percent);
   end
 
@@ -450,12 +503,14 @@ module chest_tb;
     chest_set on;
     int seq;
     real cycles_per_bin;
-    if (!model.committed) fail("bench: an occasion starts before the first commit after a core reset");
-    on = model.bind_occasion();
-    occasion.compute(on);
-    if (occasion.problem != "") fail({"bench: ", occasion.problem});
     seq = next_seq;
     next_seq++;
+    if (!model.committed && !allow_unspecified) fail("bench: an occasion starts before the first commit after a core reset");
+    if (!model.committed) unspecified[seq] = 1;
+    on = model.bind_occasion();
+    occasion.compute(on);
+    if (occasion.problem != "" && !unspecified.exists(seq)) fail({"bench: ", occasion.problem});
+    trailer_set_tag[seq] = on.set_tag();
     occasion.trailer_number = seq;
     open_seq = seq;
     open_streams_left = STREAMS;
@@ -463,7 +518,7 @@ module chest_tb;
       expected.push_back(occasion.beats[index]);
       expected_seq.push_back(seq);
     end
-    expected.push_back(trailer_beat(0, 0, 0));
+    expected.push_back(trailer_beat(0, 0, 0, on.set_tag()));
     expected_seq.push_back(seq);
     cycles_per_bin = 1.5 * occasion.layers;
     if (cycles_per_bin < 8.0) cycles_per_bin = 8.0;
@@ -565,6 +620,7 @@ module chest_tb;
       settings.regs[REG_ZC_ASTEP + symbol] = $urandom;
     end
     random_classes(settings, class_count);
+    settings.regs[REG_CFG_TAG] = $urandom;
     foreach (settings.coef[row]) begin
       settings.coef[row] = random_row();
       settings.coef_known[row] = 1;
@@ -702,17 +758,24 @@ module chest_tb;
     expected.delete();
     expected_seq.delete();
     trailers_seen = next_seq;
+    forgotten_below = next_seq;
+    occasion_started.delete();
     open_seq = -1;
     if (config_backlog.size() > 0) fail("bench: configuration backlog at a core reset");
   endtask
 
-  // every occasion queued is in flight and ends with an abort trailer
+  // every occasion queued is in flight and ends with an abort trailer, but a normal trailer that is
+  // already on offer stays there until it is transferred, so its occasion ends normally
   function automatic void mark_abort();
+    bit trailer_offered;
     if (expected.size() == 0) begin
       fail("bench: FFT reset with no occasion in flight");
       return;
     end
-    foreach (expected_seq[index]) abortable[expected_seq[index]] = 1;
+    trailer_offered = det_tvalid && det_tlast && expected[0].last;
+    foreach (expected_seq[index]) begin
+      if (!trailer_offered || expected_seq[index] != expected_seq[0]) abortable[expected_seq[index]] = 1;
+    end
     abort_deadline = core_cycle + 24;
   endfunction
 
@@ -1166,7 +1229,7 @@ module chest_tb;
       for (int stream = 0; stream < STREAMS; stream++) begin
         if (stream != 3) begin
           push_stream_samples(hit, stream, last_beat, last_beat + 1);
-          for (int beat = 0; beat < 20; beat++) push_beat(stream, {$urandom, $urandom}, 0, beat == 11, 0, 0, 0);
+          for (int beat = 0; beat < 20; beat++) push_beat(stream, {$urandom, $urandom}, 0, beat == 11, 0, 0, NO_OCCASION);
         end
       end
       wait_output_beats(beats_seen + 8, 5000, "occasion before the reset");
@@ -1294,7 +1357,7 @@ module chest_tb;
     push_config(0, 8'h05, REG_PORT_MAP, $urandom);
     push_config(0, 8'h7F, 8'h10, $urandom);
     push_config(0, 8'hFF, 8'h00, $urandom);
-    push_config(0, OP_REG_WRITE, 8'h03, $urandom);
+    push_config(0, OP_REG_WRITE, 8'h0D, $urandom);
     push_config(0, OP_REG_WRITE, 8'h0C, $urandom);
     push_config(0, OP_REG_WRITE, 8'h0F, $urandom);
     push_config(0, OP_REG_WRITE, 8'h30, $urandom);
@@ -1375,6 +1438,337 @@ module chest_tb;
     finish_test();
   endtask
 
+  // nonzero and unlike the last few, so that a trailer with a neighbour's tag or a cleared tag shows
+  function automatic logic [31:0] fresh_tag();
+    logic [31:0] word;
+    bit seen;
+    do begin
+      word = $urandom;
+      seen = (word[15:0] == 16'h0);
+      foreach (recent_tags[index]) begin
+        if (recent_tags[index] == word[15:0]) seen = 1;
+      end
+    end while (seen);
+    recent_tags.push_back(word[15:0]);
+    if (recent_tags.size() > 8) void'(recent_tags.pop_front());
+    return word;
+  endfunction
+
+  function automatic void push_tagged(chest_occasion occasion);
+    push_config(0, OP_REG_WRITE, REG_CFG_TAG, fresh_tag());
+    push_config(0, OP_COMMIT, 8'h00, 32'h0);
+    push_occasion(occasion);
+  endfunction
+
+  // the same registers and rows in both sets, so that later occasions need only a tag and a commit
+  function automatic void settings_in_both(chest_set settings, chest_occasion first);
+    settings.regs[REG_CFG_TAG] = fresh_tag();
+    queue_settings(settings, 0, 1);
+    queue_commit();
+    drain_backlog();
+    push_samples(first, 0, 1);
+    settings.regs[REG_CFG_TAG] = fresh_tag();
+    queue_settings(settings, 0, 1);
+    drain_backlog();
+    push_samples(first, 1, PASSES * first.subcarriers);
+  endfunction
+
+  // stretches of tready low and of random tready
+  task automatic vary_output();
+    while (stalls_on) begin
+      if ($urandom_range(0, 2) == 0) stall_output($urandom_range(50, 800));
+      else ready_percent = $urandom_range(20, 100);
+      wait_cycles($urandom_range(100, 700));
+    end
+    ready_percent = 100;
+  endtask
+
+  function automatic void stall_output(int cycles);
+    if (ready_low_until < core_cycle + cycles) ready_low_until = core_cycle + cycles;
+  endfunction
+
+  // configuration tags in both sets, a dropped tag write, a tag written while the occasion that used
+  // the set still owes its trailer, and a core reset
+  task automatic test_tag(bit stalls);
+    chest_set narrow = random_settings(1, 1, 0, 0, 1);
+    chest_set wide = random_settings(8, 1, 0, 0, 2);
+    chest_set other = random_settings(2, 6, 0, 1, 3);
+    chest_set again = random_settings(1, 1, 0, 0, 1);
+    chest_occasion wide_first = new_occasion(8, 2048);
+    chest_occasion other_first = new_occasion(2, 2048);
+    chest_occasion wide_second = new_occasion(8, 2048);
+    chest_occasion before_commit = new_occasion(1, 2048);
+    chest_occasion reset_values = new_occasion(1, 2048);
+    chest_occasion commit_behind;
+    longint tag_write;
+    power_on();
+    limit_scale = 0.0;
+    if (stalls) begin
+      stalls_on = 1;
+      fork
+        vary_output();
+      join_none
+    end
+
+    // back to back with a tag each; tready of the inputs falls, so no occasion waits for its samples
+    settings_in_both(narrow, new_occasion(1, 2048));
+    for (int count = 0; count < 12; count++) push_tagged(new_occasion(1, 2048));
+    wait_trailers(trailers_seen + 3, 10000, "back-to-back occasions");
+    input_stall_longest[1] = 0;
+
+    // hold the output 24 data beats before the end of the next occasion until three are in flight
+    if (stalls) begin
+      longint start = core_cycle;
+      int left = 0;
+      foreach (expected_seq[index]) left += (expected_seq[index] == expected_seq[0]);
+      hold_after_beats = beats_seen + left + 168;
+      while (in_flight_peak < 3 && core_cycle - start < 5000) @(posedge core_clk);
+      hold_after_beats = 64'h7FFF_FFFF_FFFF_FFFF;
+    end
+    wait_done(40000, "back-to-back occasions");
+    $display("at most %0d occasions in flight, stream 1 held for up to %0d cycles", in_flight_peak,
+             input_stall_longest[1]);
+    if (input_stall_longest[1] < 8) fail("bench: the back-to-back occasions did not hold up the inputs");
+    if (stalls && in_flight_peak < 3) fail($sformatf("bench: only %0d occasions were in flight at once", in_flight_peak));
+
+    // while the set is pending: tag writes and a second commit dropped and counted
+    push_config(0, OP_REG_WRITE, REG_CFG_TAG, fresh_tag());
+    push_config(0, OP_COMMIT, 8'h00, 32'h0);
+    push_config(0, OP_REG_WRITE, REG_CFG_TAG, fresh_tag());
+    push_config(5, OP_REG_WRITE, REG_CFG_TAG, fresh_tag());
+    push_config(0, OP_COMMIT, 8'h00, 32'h0);
+    push_config(0, OP_REG_WRITE, REG_CFG_TAG, fresh_tag());
+    push_occasion(new_occasion(1, 2048));
+    push_occasion(new_occasion(1, 2048));
+
+    // The tag write right after the second occasion's first sample beat goes to the wide occasion's
+    // set, and is held until that occasion's last task. At one layer the output is the bottleneck,
+    // so the estimate memories are full then and the wide trailer is still some 256 beats away.
+    wide.regs[REG_CFG_TAG] = fresh_tag();
+    queue_settings(wide, 0, 1);
+    queue_commit();
+    drain_backlog();
+    push_samples(wide_first, 0, 1);
+    other.regs[REG_CFG_TAG] = fresh_tag();
+    queue_settings(other, 0, 1);
+    queue_commit();
+    drain_backlog();
+    push_samples(wide_first, 1, PASSES * wide_first.subcarriers);
+    push_samples(other_first, 0, 1);
+    tag_write = source_transfers[0] + source_queue[0].size() + 1;
+    push_config(0, OP_REG_WRITE, REG_CFG_TAG, fresh_tag());
+    push_samples(other_first, 1, PASSES * other_first.subcarriers);
+    push_config(0, OP_COMMIT, 8'h00, 32'h0);
+    push_occasion(wide_second);
+    wait_done(40000, "tag write before a trailer");
+
+    // 16 beats behind the write on stream 0 cannot all pass the fifo while the write waits
+    $display("%0d stream 0 beats after the tag write entered before the wide trailer",
+             stream0_at_trailer[wide_first.trailer_number] - tag_write);
+    if (stream0_at_trailer[wide_first.trailer_number] < tag_write + 16)
+      fail("bench: the tag write may not have been executed before the wide trailer");
+
+    // core reset in mid-occasion with tags in both sets
+    settings_in_both(narrow, new_occasion(1, 2048));
+    push_tagged(new_occasion(1, 2048));
+    wait_sources(1, 48, 20000, "occasion before the core reset");
+    if (model.sets[0].set_tag() == 17'h0 || model.sets[1].set_tag() == 17'h1_0000)
+      fail("bench: a set has no tag before the core reset");
+    set_resets(0, 1);
+    forget_after_core_reset();
+    restart_sources(6, 1, 1);
+
+    // set 0 before any commit, then set 1 on its reset registers and retained bank, neither tagged
+    allow_unspecified = 1;
+    push_occasion(before_commit);
+    allow_unspecified = 0;
+    push_config(0, OP_COMMIT, 8'h00, 32'h0);
+    push_occasion(reset_values);
+    if (trailer_set_tag[before_commit.trailer_number] != 17'h0
+        || trailer_set_tag[reset_values.trailer_number] != 17'h1_0000)
+      fail("bench: the model keeps a tag over the core reset");
+    #(RESET_MIN_NS + 4.0);
+    set_resets(1, 1);
+    wait_done(20000, "occasions after the core reset");
+
+    settings_in_both(again, new_occasion(1, 2048));
+    push_tagged(new_occasion(1, 2048));
+    wait_done(20000, "occasions after the core reset");
+
+    // A commit right behind an occasion's first sample beat marks the other set pending in the next
+    // cycles. Stream 7 starts late, so stream 0 is backed up and the parser meets the commit as soon
+    // as the sample beat is taken.
+    push_config(0, OP_REG_WRITE, REG_CFG_TAG, fresh_tag());
+    push_config(0, OP_COMMIT, 8'h00, 32'h0);
+    source_resume[7] = $realtime + 40.0;
+    commit_behind = new_occasion(1, 2048);
+    push_samples(commit_behind, 0, 1);
+    push_config(0, OP_COMMIT, 8'h00, 32'h0);
+    push_samples(commit_behind, 1, PASSES * commit_behind.subcarriers);
+    push_occasion(new_occasion(1, 2048));
+    stalls_on = 0;
+    finish_test();
+  endtask
+
+  // three occasions in flight for an FFT reset, the output held so that the given beat of the oldest
+  // is on offer: a data beat, its last data beat (its trailer built behind it) or its trailer
+  task automatic hold_three(int held);
+    chest_occasion occasions [3];
+    int oldest;
+    int owed = 0;
+    int left = 0;
+    longint start;
+    foreach (occasions[index]) occasions[index] = new_occasion(1, 2048);
+    if (expected.size() != 0) fail("bench: output beats still expected before an abort round");
+    hold_after_beats = beats_seen + held;
+    foreach (occasions[index]) push_tagged(occasions[index]);
+    oldest = occasions[0].trailer_number;
+
+    start = core_cycle;
+    while (!occasion_started.exists(occasions[2].trailer_number) || beats_seen < hold_after_beats || !det_tvalid) begin
+      @(posedge core_clk);
+      if (core_cycle - start > 5000)
+        fail_now($sformatf("bench: three occasions and the held beat %0d not reached", held));
+    end
+
+    // time for a trailer behind the held beat to be built
+    wait_cycles(64);
+    foreach (occasions[index]) owed += !occasion_ended(occasions[index].trailer_number);
+    foreach (expected_seq[index]) left += (expected_seq[index] == oldest);
+    if (owed != 3 || expected_seq[0] != oldest || left != 193 - held || det_tlast != (held == 192) || !det_tvalid)
+      fail($sformatf("bench: at the FFT reset %0d trailers owed, %0d beats of occasion %0d left, tvalid %0d tlast %0d",
+                     owed, left, oldest, det_tvalid, det_tlast));
+    $display("FFT reset at cycle %0d: occasions %0d to %0d in flight, %0d beats of occasion %0d left", core_cycle,
+             oldest, occasions[2].trailer_number, left, oldest);
+  endtask
+
+  task automatic start_fft_reset();
+    set_resets(1, 0);
+    mark_abort();
+    repeat (4) @(posedge fft_clk);
+    restart_sources(6, 0, 1);
+  endtask
+
+  task automatic abort_round(int held);
+    chest_occasion after = new_occasion(1, 2048);
+    hold_three(held);
+    start_fft_reset();
+
+    // no commit: the next occasion runs on the youngest aborted occasion's set and tag
+    push_occasion(after);
+    #(RESET_MIN_NS + 2.0);
+    set_resets(1, 1);
+    while (core_cycle <= abort_deadline + 16) @(posedge core_clk);
+    hold_after_beats = 64'h7FFF_FFFF_FFFF_FFFF;
+    wait_done(10000, "occasions after the FFT reset");
+  endtask
+
+  // an occasion that a reset discards before its first sample beat is taken ends with no trailer
+  function automatic void withdraw_occasion(int seq);
+    if (occasion_started.exists(seq)) fail($sformatf("occasion %0d started while abort trailers were owed", seq));
+    for (int index = expected.size() - 1; index >= 0; index--) begin
+      if (expected_seq[index] == seq) begin
+        expected.delete(index);
+        expected_seq.delete(index);
+      end
+    end
+    close_occasion(seq);
+  endfunction
+
+  // Two occasions are offered after an FFT reset while its three abort trailers are owed behind the
+  // stalled output. They must not start, so a second FFT reset discards them and still owes three.
+  task automatic abort_while_owed();
+    chest_occasion waiting [2];
+    chest_occasion after [2];
+    int trailers;
+    int first_waiting;
+    hold_three(168);
+    trailers = trailers_seen;
+    start_fft_reset();
+    first_waiting = next_seq;
+    foreach (waiting[index]) begin
+      waiting[index] = new_occasion(1, 2048);
+      push_occasion(waiting[index]);
+    end
+    #(RESET_MIN_NS + 2.0);
+    set_resets(1, 1);
+
+    // long enough for both to start and pass the bench's count if they were taken
+    wait_cycles(600);
+    for (int stream = 0; stream < STREAMS; stream++) begin
+      if (!occasion_beats.exists(STREAMS * first_waiting + stream))
+        fail($sformatf("bench: stream %0d took no beat of occasion %0d before the second FFT reset", stream,
+                       first_waiting));
+    end
+    if (trailers_seen != trailers || !stall_valid || det_tlast)
+      fail("bench: the output moved before the second FFT reset");
+    $display("second FFT reset at cycle %0d: occasions %0d and %0d offered, %0d in flight", core_cycle,
+             first_waiting, first_waiting + 1, occasion_started.num());
+    foreach (waiting[index]) withdraw_occasion(waiting[index].trailer_number);
+    start_fft_reset();
+    foreach (after[index]) begin
+      after[index] = new_occasion(1, 2048);
+      push_tagged(after[index]);
+    end
+    #(RESET_MIN_NS + 2.0);
+    set_resets(1, 1);
+    wait_cycles(200);
+    hold_after_beats = 64'h7FFF_FFFF_FFFF_FFFF;
+    wait_done(10000, "occasions after the second FFT reset");
+    if (trailers_seen != trailers + 5) fail($sformatf("bench: %0d trailers after the two FFT resets, expected 5",
+                                                      trailers_seen - trailers));
+  endtask
+
+  // FFT resets at successive core_clk offsets from the sixteenth data beat before the end, one 1-PRB
+  // occasion each, with the output held on the last data beat. The earliest offsets cut the occasion
+  // short of that beat. The trailer follows the last data beat by one cycle, so the offset after the
+  // first one that sends that beat meets the trailer as it enters the skid register, and the next
+  // finds it there.
+  task automatic abort_sweep();
+    int sent [$];
+    int first_full = -1;
+    for (int offset = 0; offset < 8; offset++) begin
+      chest_occasion occasion = new_occasion(1, 2048);
+      int data_beats = PASSES * STREAMS * occasion.bin_count;
+      longint start = beats_seen;
+      longint start_cycle = core_cycle;
+      if (expected.size() != 0) fail("bench: output beats still expected before a sweep step");
+      hold_after_beats = start + data_beats - 1;
+      push_tagged(occasion);
+      while (beats_seen < start + data_beats - STREAMS * 2 + 1) begin
+        @(negedge core_clk);
+        if (core_cycle - start_cycle > 5000) fail_now($sformatf("bench: sweep step %0d not reached", offset));
+      end
+      repeat (offset + 6) @(negedge core_clk);
+      start_fft_reset();
+      #(RESET_MIN_NS + 2.0);
+      set_resets(1, 1);
+      while (core_cycle <= abort_deadline + 16) @(posedge core_clk);
+      hold_after_beats = 64'h7FFF_FFFF_FFFF_FFFF;
+      wait_done(10000, "occasion after a sweep step");
+      sent.push_back(beats_seen - start - 1);
+      $display("sweep offset %0d: %0d of %0d data beats of occasion %0d sent", offset, sent[offset], data_beats,
+               occasion.trailer_number);
+      if (sent[offset] == data_beats && first_full < 0) first_full = offset;
+    end
+    if (first_full < 1 || first_full > sent.size() - 3)
+      fail("bench: the sweep does not reach from a cut occasion to a trailer in the skid register");
+  endtask
+
+  task automatic test_tag_abort();
+    chest_set narrow = random_settings(1, 1, 0, 0, 1);
+    power_on();
+    limit_scale = 0.0;
+    settings_in_both(narrow, new_occasion(1, 2048));
+    wait_done(5000, "first occasion");
+    abort_round(168);
+    abort_round(191);
+    abort_round(192);
+    abort_while_owed();
+    abort_sweep();
+    finish_test();
+  endtask
+
   initial begin
     core_clk = 0;
     fft_clk = 0;
@@ -1417,6 +1811,11 @@ module chest_tb;
     window_first_seq = -1;
     window_last_seq = -1;
     window_cycles = 0;
+    allow_unspecified = 0;
+    hold_after_beats = 64'h7FFF_FFFF_FFFF_FFFF;
+    forgotten_below = 0;
+    in_flight_peak = 0;
+    stalls_on = 0;
     for (int stream = 0; stream < STREAMS; stream++) begin
       source_rate[stream] = 100;
       source_resume[stream] = 0;
@@ -1463,6 +1862,9 @@ module chest_tb;
       "reset_sweep": test_reset_sweep();
       "backpressure": test_backpressure();
       "config": test_config();
+      "tag": test_tag(0);
+      "tag_stall": test_tag(1);
+      "tag_abort": test_tag_abort();
       default: begin
         fail_now({"unknown test ", test_name});
       end
