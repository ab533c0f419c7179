--- a/tb/ren_model.sv
+++ b/tb/ren_model.sv
@@ -67,6 +67,8 @@
     // COUNTERS
     longint groups;
     longint uops;
+    longint branch_flushes;
+    longint full_flushes;
 
     string error;
 
@@ -93,9 +95,11 @@
         alloc_cycle[t] = NEVER;
         first_wb[t]    = NEVER;
       end
-      groups = 0;
-      uops   = 0;
-      error  = "";
+      groups         = 0;
+      uops           = 0;
+      branch_flushes = 0;
+      full_flushes   = 0;
+      error          = "";
     endfunction
 
     // Ready when a writeback of the tag reached the pins no later than two
@@ -258,6 +262,7 @@
     // FLUSH
     function bit branch_flush(int id);
       longint number;
+      branch_flushes++;
       number = -1;
       for (longint n = snap_release; n < snap_alloc; n++)
         if (n % SNAPSHOTS == id)
@@ -273,14 +278,15 @@
     endfunction
 
     function void full_flush();
+      full_flushes++;
       spec_map   = retire_map;
       head       = retire_head;
       snap_alloc = snap_release;
     endfunction
 
     // REGISTER WORDS
-    // Words that the model knows at every cycle: maps, dispatch counters,
-    // free tags and snapshots, NUM_PREGS and unused addresses.
+    // Words that the model knows at every cycle: maps, dispatch and flush
+    // counters, free tags and snapshots, NUM_PREGS and unused addresses.
     function longint word(int address);
       if (address < ENTRIES)
         return spec_map[address];
@@ -292,6 +298,8 @@
         'h86: return free_tags();
         'h87: return SNAPSHOTS - held();
         'h88: return num_pregs;
+        'h89: return branch_flushes & 64'hffff_ffff;
+        'h8a: return full_flushes & 64'hffff_ffff;
         default: return 0;
       endcase
     endfunction
--- a/tb/renamer_tb.sv
+++ b/tb/renamer_tb.sv
@@ -266,6 +266,7 @@
   bit  junk = 1;
   bit  check_latency = 0;
   bit  check_flush_time = 0;
+  bit  reset_flushes = 0;          // flushes of both kinds at the pins until the block leaves reset
 
   // register port
   bit  reg_random = 1;
@@ -860,8 +861,13 @@
     flush_valid   = 1'b0;
     flush_full    = junk ? rnd32()[0] : 1'b0;
     flush_snap_id = junk ? rnd32()[5:0] : '0;
-    if (!dispatched_since_reset)
+    if (!dispatched_since_reset) begin
+      if (reset_flushes && !credit_ready_seen) begin
+        flush_valid = 1'b1;
+        flush_full  = 1'(cyc % 2);
+      end
       return;
+    end
 
     foreach (held[i])
       if (held[i].dispatch_cycle < cyc)
@@ -973,7 +979,7 @@
   endtask
 
   // REGISTER READ EXPECTATION
-  typedef enum int {K_SPEC, K_RETIRE, K_COUNT, K_STALL, K_FREE_TAGS, K_FREE_SNAPS, K_CONST} kind_t;
+  typedef enum int {K_SPEC, K_RETIRE, K_COUNT, K_STALL, K_FREE_TAGS, K_FREE_SNAPS, K_FLUSHES, K_CONST} kind_t;
 
   bit      rd_active = 1'b0;
   int      rd_addr = 0;
@@ -997,6 +1003,8 @@
       return K_FREE_TAGS;
     if (address == 'h87)
       return K_FREE_SNAPS;
+    if (address == 'h89 || address == 'h8a)
+      return K_FLUSHES;
     return K_CONST;
   endfunction
 
@@ -1147,6 +1155,10 @@
           fail("dispatch outputs not zero during core reset");
       end
       drive_idle_inputs(junk && cyc >= 4);
+      if (reset_flushes) begin
+        flush_valid = 1'b1;
+        flush_full  = 1'(cyc % 2);
+      end
       read_sample();
       -> core_done;
       return;
@@ -1242,7 +1254,7 @@
     if (roll < 60)
       return 'h40 + rnd(ENTRIES);
     if (roll < 92)
-      return 'h80 + rnd(9);
+      return 'h80 + rnd(11);
     return rnd(256);
   endfunction
 
@@ -1474,6 +1486,8 @@
     reg_read('h80);
     reg_read('h81);
     reg_read('h88, NUM_PREGS);
+    reg_read('h89, model.word('h89));
+    reg_read('h8a, model.word('h8a));
     for (int i = 'h82; i <= 'h85; i++)
       reg_read(i);
   endtask
@@ -2138,7 +2152,7 @@
   endtask
 
   task automatic test_regport();
-    int unused [7] = '{'h22, 'h3f, 'h62, 'h7f, 'h89, 'hc3, 'hff};
+    int unused [7] = '{'h22, 'h3f, 'h62, 'h7f, 'h8b, 'hc3, 'hff};
     reg_random  = 0;
     reg_gap_max = 0;
     reg_hold_max = 1;
@@ -2150,7 +2164,7 @@
     // retirement map and counters while traffic runs
     for (int e = 0; e < ENTRIES; e++)
       reg_read('h40 + e);
-    for (int a = 'h80; a <= 'h88; a++)
+    for (int a = 'h80; a <= 'h8a; a++)
       reg_read(a);
     foreach (unused[i])
       reg_read(unused[i], 0);
@@ -2167,9 +2181,186 @@
     reg_read('h87);
     decode_hold = 0;
     cycles(300);
+    flush_counter_checks();
     final_checks();
   endtask
 
+  // FLUSH COUNTERS
+  task automatic flush_counter_checks();
+    dec_group_t branch;
+    int         outcome;
+    int         outcomes [2][2];
+    int         address;
+    int         other;
+
+    // unused addresses and both counts while flushes of both kinds run
+    snap_pct              = 40;
+    branch_flush_permille = 40;
+    full_flush_permille   = 15;
+    decode_hold           = 0;
+    for (int a = 'h8b; a <= 'hff; a++) begin
+      reg_read(a, 0);
+      if (a % 8 == 0) begin
+        reg_read('h89);
+        reg_read('h8a);
+      end
+    end
+    quiesce();
+    if (model.branch_flushes < 20 || model.full_flushes < 10)
+      fail($sformatf("bench: only %0d branch and %0d full flushes before the count check",
+                     model.branch_flushes, model.full_flushes));
+    reg_read('h89, model.word('h89));
+    reg_read('h8a, model.word('h8a));
+
+    // Reads of each counter meet one flush of its kind at every offset from
+    // 0 to 15 core cycles after the request, so some flush lands on the edge
+    // that takes the word.
+    foreach (outcomes[kind, value])
+      outcomes[kind][value] = 0;
+    hold_branches = 1;
+    branch = writer_group(1, 1);
+    directed.push_back(branch);
+    cycles(1);
+    wait_pending_empty(100);
+    cycles(8);
+    for (int offset = 0; offset < 16; offset++) begin
+      read_meets_flush('h89, offset, outcome);
+      if (outcome >= 0)
+        outcomes[0][outcome]++;
+    end
+    quiesce();
+    for (int offset = 0; offset < 16; offset++) begin
+      read_meets_flush('h8a, offset, outcome);
+      if (outcome >= 0)
+        outcomes[1][outcome]++;
+    end
+    $display("reads across a flush: 0x89 old %0d new %0d, 0x8a old %0d new %0d",
+             outcomes[0][0], outcomes[0][1], outcomes[1][0], outcomes[1][1]);
+    for (int kind = 0; kind < 2; kind++)
+      if (outcomes[kind][0] == 0 || outcomes[kind][1] == 0)
+        fail($sformatf("register 0x%02h gave the old count %0d times and the new one %0d times across a flush",
+                       'h89 + kind, outcomes[kind][0], outcomes[kind][1]));
+    quiesce();
+
+    // A register-port reset keeps both counts, and a request raised in the
+    // first reg_clk cycle after it is answered with them.
+    for (int i = 0; i < 2; i++) begin
+      address = i == 0 ? 'h89 : 'h8a;
+      other   = i == 0 ? 'h8a : 'h89;
+      if (model.word(address) == 0)
+        fail($sformatf("bench: register 0x%02h is 0 before the register-port reset", address));
+      wait_reg_idle();
+      reg_reset_pulse();
+      first_read(address, model.word(address), $realtime);
+      reg_read(other, model.word(other));
+    end
+
+    // core resets in mid-traffic, with flushes at the pins until the block
+    // leaves reset, clear both counts
+    for (int i = 0; i < 2; i++) begin
+      address = i == 0 ? 'h89 : 'h8a;
+      other   = i == 0 ? 'h8a : 'h89;
+      decode_hold           = 0;
+      branch_flush_permille = 40;
+      full_flush_permille   = 15;
+      cycles(300);
+      flush_both_kinds();
+      for (int a = 'h89; a <= 'h8a; a++) begin
+        reg_read(a);
+        if (last_read_data == 0)
+          fail($sformatf("register 0x%02h still 0 before the reset that must clear it", a));
+      end
+      wait_reg_idle();
+      reset_flushes = 1;
+      core_reset_pulse();
+      decode_hold = 1;
+      first_read(address, 0, core_release_time);
+      reg_read(other, 0);
+      wait (fill_done);
+      cycles(20);
+      reset_flushes = 0;
+      reg_read('h89, 0);
+      reg_read('h8a, 0);
+    end
+
+    // and counting starts again
+    decode_hold           = 0;
+    branch_flush_permille = 40;
+    full_flush_permille   = 15;
+    cycles(300);
+    flush_both_kinds();
+    quiesce();
+    if (model.branch_flushes == 0 || model.full_flushes == 0)
+      fail("bench: no flush of each kind after the core reset");
+    reg_read('h89, model.word('h89));
+    reg_read('h8a, model.word('h8a));
+    branch_flush_permille = 0;
+    full_flush_permille   = 0;
+    decode_hold           = 0;
+  endtask
+
+  // One flush of the counter's kind, offset core cycles after reg_req rises.
+  // Outcome 0 is the old count, 1 the new one, and -1 a flush after the
+  // acknowledge. A branch flush needs a held snapshot.
+  task automatic read_meets_flush(int address, int offset, output int outcome);
+    longint old_count;
+    int     target;
+    bit     in_read;
+
+    // past the port's own four idle cycles, so that the word is taken at a
+    // fixed distance from the request
+    wait_reg_idle();
+    repeat (6)
+      @(reg_done);
+    old_count = model.word(address);
+    target = script_done + 1;
+    reg_script.push_back(address);
+    while (!(reg_state == R_WAIT_ACK && rd_from_script))
+      @(reg_done);
+    cycles(offset);
+    force_flush = address == 'h89 ? 1 : 2;
+    cycles(1);
+    if (force_flush != 0 || flush_last != cyc)
+      fail($sformatf("bench: no flush taken during the read of 0x%02h", address));
+    force_flush = 0;
+    in_read     = rd_active;
+    while (script_done < target)
+      @(reg_done);
+    if (!in_read)
+      outcome = -1;
+    else if (last_read_data == old_count)
+      outcome = 0;
+    else if (last_read_data == ((old_count + 1) & 64'hffff_ffff))
+      outcome = 1;
+    else begin
+      outcome = -1;
+      fail($sformatf("register 0x%02h read %0d across one flush, expected %0d or %0d", address,
+                     last_read_data, old_count, old_count + 1));
+    end
+  endtask
+
+  task automatic flush_both_kinds();
+    force_flush = 2;
+    cycles(20);
+    force_flush = 1;
+    for (int wait_cycles = 0; wait_cycles < 100 && force_flush != 0; wait_cycles++)
+      cycles(1);
+    force_flush = 0;
+  endtask
+
+  // Reads with an exact expectation and checks that the request was raised
+  // in the first reg_clk cycle after a reset ended.
+  task automatic first_read(int address, longint expect_value, realtime released);
+    reg_read(address, expect_value);
+    if (req_time - released > reg_period_ns)
+      fail($sformatf("bench: request for 0x%02h raised %0.1f ns after the reset ended", address, req_time - released));
+  endtask
+
+  task automatic wait_reg_idle();
+    while (reg_state != R_IDLE || reg_ack !== 1'b0 || reg_script.size() > 0)
+      @(reg_done);
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2196,7 +2387,7 @@
     reg_rst_n = 1'b0;
     case (test_name)
       "workload":     cycle_cap = 6000;
-      "regport":      cycle_cap = 16000;
+      "regport":      cycle_cap = 40000;
       default:        cycle_cap = 12000;
     endcase
     // the test sets its knobs before the resets end
--- a/tests/unit/gates_tb.sv
+++ b/tests/unit/gates_tb.sv
@@ -5,14 +5,15 @@
   localparam int NUM_PREGS = 320;
   localparam int GROUPS = NUM_PREGS / 8;
   localparam int CYCLES = 8000;
+  localparam int COUNTERS = 8;
 
   // gate numbering across the four units
   localparam int SPEC_FIRST = 0;
   localparam int RETIRE_FIRST = 34;
   localparam int BUSY_FIRST = 68;
   localparam int LOW_FIRST = BUSY_FIRST + GROUPS;
-  localparam int HIGH_FIRST = LOW_FIRST + 6;
-  localparam int GATES = HIGH_FIRST + 6;
+  localparam int HIGH_FIRST = LOW_FIRST + COUNTERS;
+  localparam int GATES = HIGH_FIRST + COUNTERS;
 
   logic clk = 1'b0;
   logic reg_clk = 1'b0;
@@ -115,6 +116,8 @@
   logic        stall_snapshot;
   logic        stall_credit;
   logic        stall_flush;
+  logic        branch_flush;
+  logic        full_flush;
   logic        reg_ack;
   logic [31:0] reg_rdata;
 
@@ -138,6 +141,8 @@
     .stall_snapshot(stall_snapshot),
     .stall_credit  (stall_credit),
     .stall_flush   (stall_flush),
+    .branch_flush  (branch_flush),
+    .full_flush    (full_flush),
     .free_tags     (10'd0),
     .free_snapshots(7'd0)
   );
@@ -154,7 +159,7 @@
     assign enable[BUSY_FIRST + group] = busy_dut.g_group[group].u_gate.enable;
   end
 
-  for (genvar counter = 0; counter < 6; counter++) begin : g_counter_probe
+  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter_probe
     assign enable[LOW_FIRST + counter] = port_dut.g_counter[counter].u_low_gate.enable;
     assign enable[HIGH_FIRST + counter] = port_dut.g_counter[counter].u_high_gate.enable;
   end
@@ -163,13 +168,13 @@
   logic [8:0]           spec_model [34];
   logic [8:0]           retire_model [34];
   logic [NUM_PREGS-1:0] busy_model;
-  logic [31:0]          count_model [6];
+  logic [31:0]          count_model [COUNTERS];
   bit                   model_valid;  // set by the first reset edge
 
   logic [8:0]           spec_next [34];
   logic [8:0]           retire_next [34];
   logic [NUM_PREGS-1:0] busy_next;
-  logic [31:0]          count_next [6];
+  logic [31:0]          count_next [COUNTERS];
   logic [GATES-1:0]     expected_enable;
 
   logic [8:0]           expected_read_tag [24];
@@ -444,13 +449,13 @@
   int count_rate;
 
   task automatic drive_counters();
-    logic [3:0] step [6];
+    logic [3:0] step [COUNTERS];
     logic [8:0] low_sum;
 
     if (cycle % 250 == 0) begin
       count_rate = $urandom_range(0, 2);
     end
-    for (int counter = 0; counter < 6; counter++) begin
+    for (int counter = 0; counter < COUNTERS; counter++) begin
       if (counter == 1) begin
         step[counter] = (count_rate == 0 && $urandom_range(0, 1) == 0) ? 4'd0 : 4'($urandom_range(0, 8));
       end else begin
@@ -463,8 +468,10 @@
     stall_snapshot = step[3][0];
     stall_credit = step[4][0];
     stall_flush = step[5][0];
+    branch_flush = step[6][0];
+    full_flush = step[7][0];
 
-    for (int counter = 0; counter < 6; counter++) begin
+    for (int counter = 0; counter < COUNTERS; counter++) begin
       low_sum = {1'b0, count_model[counter][7:0]} + {5'd0, step[counter]};
       expected_enable[LOW_FIRST + counter] = rst || step[counter] != 4'd0;
       expected_enable[HIGH_FIRST + counter] = rst || low_sum[8];
@@ -487,7 +494,7 @@
         fail($sformatf("busy bit of tag %0d is %0b, expected %0b", tag, busy_dut.busy_q[tag], busy_model[tag]));
       end
     end
-    for (int counter = 0; counter < 6; counter++) begin
+    for (int counter = 0; counter < COUNTERS; counter++) begin
       if (port_dut.count_q[counter] !== count_model[counter]) begin
         fail($sformatf("counter %0d holds %08h, expected %08h", counter, port_dut.count_q[counter], count_model[counter]));
       end
--- a/tests/unit/reg_port_tb.sv
+++ b/tests/unit/reg_port_tb.sv
@@ -20,6 +20,8 @@
   logic         stall_snapshot;
   logic         stall_credit;
   logic         stall_flush;
+  logic         branch_flush;
+  logic         full_flush;
   logic [9:0]   free_tags;
   logic [6:0]   free_snapshots;
 
@@ -43,6 +45,8 @@
     .stall_snapshot(stall_snapshot),
     .stall_credit  (stall_credit),
     .stall_flush   (stall_flush),
+    .branch_flush  (branch_flush),
+    .full_flush    (full_flush),
     .free_tags     (free_tags),
     .free_snapshots(free_snapshots)
   );
@@ -54,6 +58,8 @@
 
   int errors;
   int reads;
+  int old_reads;
+  int new_reads;
 
   task automatic fail(string text);
     errors++;
@@ -64,7 +70,9 @@
 
   // COUNTER REFERENCE
   bit          counting;
-  logic [31:0] model [6];
+  logic [31:0] model [8];
+  int          pulse_wait = -1;   // clk cycles to a single flush pulse
+  bit          pulse_full;
 
   always @(negedge clk) begin
     count_group = counting & 1'($urandom);
@@ -73,11 +81,16 @@
     stall_snapshot = counting & 1'($urandom);
     stall_credit = counting & 1'($urandom);
     stall_flush = counting & 1'($urandom);
+    branch_flush = (counting & 1'($urandom)) | (pulse_wait == 0 && !pulse_full);
+    full_flush = (counting & 1'($urandom)) | (pulse_wait == 0 && pulse_full);
+    if (pulse_wait >= 0) begin
+      pulse_wait--;
+    end
   end
 
   always @(posedge clk) begin
     if (rst) begin
-      for (int i = 0; i < 6; i++) begin
+      for (int i = 0; i < 8; i++) begin
         model[i] <= '0;
       end
     end else begin
@@ -87,6 +100,8 @@
       model[3] <= model[3] + 32'(stall_snapshot);
       model[4] <= model[4] + 32'(stall_credit);
       model[5] <= model[5] + 32'(stall_flush);
+      model[6] <= model[6] + 32'(branch_flush);
+      model[7] <= model[7] + 32'(full_flush);
     end
   end
 
@@ -103,6 +118,8 @@
       return 32'(free_snapshots);
     end else if (address == 8'h88) begin
       return NUM_PREGS;
+    end else if (address == 8'h89 || address == 8'h8a) begin
+      return model[address - 8'h83];
     end
     return '0;
   endfunction
@@ -118,6 +135,12 @@
     end
   endtask
 
+  function automatic logic [7:0] counter_address();
+    int pick;
+    pick = $urandom_range(0, 7);
+    return pick < 6 ? 8'(8'h80 + pick) : 8'(8'h83 + pick);
+  endfunction
+
   function automatic logic [7:0] map_address(int index);
     return (index % 2 == 0) ? 8'(index % 34) : 8'(8'h40 + index % 34);
   endfunction
@@ -246,6 +269,8 @@
     end
     errors = 0;
     reads = 0;
+    old_reads = 0;
+    new_reads = 0;
     cut_seen = 0;
     cut_unseen = 0;
     reset_ack_pending = 1'b0;
@@ -276,7 +301,86 @@
       repeat (2) begin
         @(negedge clk);
       end
-      check_read(8'(8'h80 + $urandom_range(0, 5)));
+      check_read(counter_address());
+    end
+
+    // the counter page again, with every count non-zero
+    for (int address = 8'h80; address < 256; address++) begin
+      check_read(8'(address));
+    end
+
+    // A flush counter read meets one count pulse, 0 to 23 clk cycles after
+    // reg_req rises. Only the old and the new count are right.
+    for (int i = 0; i < 96; i++) begin
+      logic [7:0]  address;
+      logic [31:0] old_count;
+      address = (i % 2 == 0) ? 8'h89 : 8'h8a;
+      old_count = expected_word(address);
+      pulse_full = address == 8'h8a;
+
+      // past the port's four idle cycles, so that the word is taken at a
+      // fixed distance from the request
+      repeat (6) begin
+        @(negedge reg_clk);
+      end
+      fork
+        read_word(address, data, done);
+        begin
+          wait (reg_req);
+          pulse_wait = (i / 2) % 24;
+        end
+      join
+      wait (pulse_wait < 0);
+      repeat (2) begin
+        @(negedge clk);
+      end
+      if (!done) begin
+        fail($sformatf("read of %02h across a count did not finish", address));
+      end else if (data === old_count) begin
+        old_reads++;
+      end else if (data === old_count + 32'd1) begin
+        new_reads++;
+      end else begin
+        fail($sformatf("read of %02h across a count gave %08h, expected %08h or %08h", address, data, old_count,
+                       old_count + 32'd1));
+      end
+      if (expected_word(address) !== old_count + 32'd1) begin
+        fail("count pulse was not taken");
+      end
+    end
+    if (old_reads == 0 || new_reads == 0) begin
+      fail($sformatf("reads across a count gave the old word %0d times and the new one %0d times", old_reads, new_reads));
+    end
+
+    // counts kept by reg_rst, and read in the first reg_clk cycle after it
+    counting = 1'b1;
+    repeat (300) begin
+      @(negedge clk);
+    end
+    counting = 1'b0;
+    repeat (2) begin
+      @(negedge clk);
+    end
+    register_reset(8);
+    check_read(8'h89);
+    register_reset(8);
+    check_read(8'h8a);
+    if (model[6] == 0 || model[7] == 0) begin
+      fail("flush counts were zero before the register reset");
+    end
+
+    // nothing counts in core reset, and counting starts again after it
+    counting = 1'b1;
+    core_reset(64);
+    repeat (5) begin
+      @(negedge clk);
+    end
+    counting = 1'b0;
+    repeat (2) begin
+      @(negedge clk);
+    end
+    for (int address = 8'h80; address <= 8'h8a; address++) begin
+      check_read(8'(address));
     end
 
     // register reset alone, in every cycle of a transfer
@@ -349,8 +453,11 @@
       end
       check_read(map_address(i + 1));
       check_read(8'h80);
+      check_read(8'h89);
+      check_read(8'h8a);
     end
 
+    $display("%0d reads across a count pulse gave the old word, %0d the new one", old_reads, new_reads);
     $display("%0d reads, core reset cut an acknowledge %0d times seen and %0d times unseen", reads, cut_seen, cut_unseen);
     if (cut_seen == 0 || cut_unseen == 0) begin
       fail("both cases of a core reset during an acknowledge must occur");
--- a/tests/sim/reset_x_tb.sv
+++ b/tests/sim/reset_x_tb.sv
@@ -43,6 +43,7 @@
   bit           reg_checking = 0;
   int           dispatched = 0;
   int           acknowledged = 0;
+  logic [31:0]  read_data = '0;
   bit           taken = 0;
 
   renamer dut (
@@ -142,6 +143,7 @@
     end
     if (reg_req && reg_ack === 1'b1) begin
       reg_req <= 1'b0;
+      read_data <= reg_rdata;
       acknowledged++;
     end
   end
@@ -172,13 +174,25 @@
     dec_cf_read           = 8'h02;
     repeat (150) @(posedge clk);
 
+    // both flush counters read as zeros
+    for (int address = 8'h89; address <= 8'h8a; address++) begin
+      repeat (6) @(negedge reg_clk);
+      reg_addr = 8'(address);
+      reg_req  = 1'b1;
+      repeat (40) @(negedge reg_clk);
+      if (reg_req || read_data !== 32'd0) begin
+        errors++;
+        $display("RESET_X FAIL register 0x%02h read %h, 0 expected", 8'(address), read_data);
+      end
+    end
+
     if (dispatched != 1) begin
       errors++;
       $display("RESET_X FAIL %0d groups dispatched, 1 expected", dispatched);
     end
-    if (acknowledged != 1) begin
+    if (acknowledged != 3) begin
       errors++;
-      $display("RESET_X FAIL %0d register reads acknowledged, 1 expected", acknowledged);
+      $display("RESET_X FAIL %0d register reads acknowledged, 3 expected", acknowledged);
     end
     if (errors == 0)
       $display("RESET_X PASS");
