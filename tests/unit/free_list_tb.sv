`timescale 1ns/1ps

module free_list_tb;

  parameter int NUM_PREGS = 384;

  localparam int POSITIONS = 896;
  localparam int FIRST_TAG = 34;
  localparam int LIST_TAGS = NUM_PREGS - FIRST_TAG;

  logic        clk = 1'b0;
  logic        rst;
  logic        init_done;
  logic [71:0] alloc_tags;
  logic [3:0]  alloc_avail;
  logic [3:0]  alloc_count;
  logic [9:0]  head;
  logic [3:0]  retire_count;
  logic [7:0]  free_valid;
  logic [71:0] free_tags;
  logic        flush;
  logic        flush_full;
  logic [9:0]  flush_head;
  logic [9:0]  free_count;

  ren_free_list #(
    .NUM_PREGS(NUM_PREGS)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .init_done   (init_done),
    .alloc_tags  (alloc_tags),
    .alloc_avail (alloc_avail),
    .alloc_count (alloc_count),
    .head        (head),
    .retire_count(retire_count),
    .free_valid  (free_valid),
    .free_tags   (free_tags),
    .flush       (flush),
    .flush_full  (flush_full),
    .flush_head  (flush_head),
    .free_count  (free_count)
  );

  always #0.625 clk = ~clk;

  // REFERENCE QUEUE
  // Positions count up without wrapping. The list holds pos_tag[p % 896] for
  // head_pos <= p < tail_pos.
  int pos_tag [POSITIONS];
  int head_pos;
  int retire_pos;
  int tail_pos;
  int tail_seen [2];           // tail after the returns of the last two cycles
  bit busy [512];
  int retired [$];
  int cycle;
  int blocked_until;
  bit full_pending;
  int errors;
  int full_rate_cycles;
  int rate_cycles;
  int branch_flushes;
  int full_flushes;
  int short_cycles;

  function automatic logic [9:0] encode(int position);
    int wrapped;
    wrapped = position % POSITIONS;
    return {7'(wrapped / 7), 3'(wrapped % 7)};
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic model_reset();
    for (int i = 0; i < POSITIONS; i++) begin
      pos_tag[i] = (i < LIST_TAGS) ? FIRST_TAG + i : -1;
    end
    for (int t = 0; t < 512; t++) begin
      busy[t] = 1'b0;
    end
    head_pos = 0;
    retire_pos = 0;
    tail_pos = LIST_TAGS;
    tail_seen[0] = tail_pos;
    tail_seen[1] = tail_pos;
    retired.delete();
    blocked_until = 0;
    full_pending = 1'b0;
  endtask

  task automatic idle_inputs();
    alloc_count = '0;
    retire_count = '0;
    free_valid = '0;
    free_tags = '0;
    flush = 1'b0;
    flush_full = 1'b0;
    flush_head = '0;
  endtask

  // RESET AND FILL
  int fill_limit;

  task automatic apply_reset(int length);
    rst = 1'b1;
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      alloc_count = 4'($urandom_range(0, 8));
      retire_count = 4'($urandom_range(0, 8));
      free_valid = 8'($urandom);
      free_tags = {$urandom, $urandom, $urandom};
      flush = 1'($urandom);
      flush_full = 1'($urandom);
    end
    @(negedge clk);
    rst = 1'b0;
    idle_inputs();
    model_reset();
    for (int i = 0; i < 60; i++) begin
      @(negedge clk);
      if (alloc_avail != 0 && !init_done) begin
        fail("tags offered before init_done");
      end
      if (init_done) begin
        $display("fill done %0d cycles after reset release", i + 1);
        if (i + 1 > fill_limit) begin
          fail($sformatf("fill took %0d cycles, limit %0d", i + 1, fill_limit));
        end
        break;
      end
    end
    if (!init_done) begin
      fail("init_done never rose");
    end
  endtask

  // ONE CYCLE
  // Checks the outputs of this cycle against the queue, then drives the
  // inputs and moves the queue as the next edge will.
  int mode;
  int flush_chance;

  task automatic step();
    int visible;
    int expected;
    int count;
    int retire_now;
    int lanes;
    int target;
    logic [7:0] valid_bits;
    bit do_flush;

    @(negedge clk);
    cycle++;
    visible = tail_seen[1] - head_pos;
    expected = (visible > 8) ? 8 : visible;

    if (cycle < blocked_until) begin
      if (alloc_avail != 0) begin
        fail($sformatf("alloc_avail %0d during restore", alloc_avail));
      end
    end else begin
      if (int'(alloc_avail) != expected) begin
        fail($sformatf("alloc_avail %0d, expected %0d", alloc_avail, expected));
      end
      for (int i = 0; i < int'(alloc_avail) && i < expected; i++) begin
        if (int'(alloc_tags[9*i +: 9]) != pos_tag[(head_pos + i) % POSITIONS]) begin
          fail($sformatf("tag %0d is %0d, expected %0d", i, alloc_tags[9*i +: 9], pos_tag[(head_pos + i) % POSITIONS]));
        end
      end
      if (head != encode(head_pos)) begin
        fail($sformatf("head %0d/%0d, expected %0d", head[9:3], head[2:0], head_pos));
      end
      if (int'(free_count) != visible) begin
        fail($sformatf("free_count %0d, expected %0d", free_count, visible));
      end
    end
    if (expected < 8 && expected > 0 && cycle >= blocked_until) begin
      short_cycles++;
    end
    if (expected >= 8 && cycle >= blocked_until) begin
      rate_cycles++;
      if (alloc_avail == 8) begin
        full_rate_cycles++;
      end
    end

    idle_inputs();

    do_flush = flush_chance > 0 && $urandom_range(0, flush_chance - 1) == 0;

    // allocation
    if (cycle >= blocked_until && !do_flush) begin
      case (mode)
        0: count = alloc_avail;
        1: count = $urandom_range(0, alloc_avail);
        2: count = ($urandom_range(0, 3) == 0) ? 0 : alloc_avail;
        3: count = alloc_avail;
        default: count = 0;
      endcase
    end else begin
      count = 0;
    end
    alloc_count = 4'(count);
    for (int i = 0; i < count; i++) begin
      int tag;
      tag = pos_tag[(head_pos + i) % POSITIONS];
      if (busy[tag]) begin
        fail($sformatf("tag %0d allocated twice", tag));
      end
      busy[tag] = 1'b1;
    end
    head_pos += count;

    // retirement, none in the cycles after a full flush
    retire_now = head_pos - retire_pos;
    if (retire_now > 8) begin
      retire_now = 8;
    end
    if (mode != 0 && mode != 4) begin
      retire_now = $urandom_range(0, retire_now);
    end
    if (full_pending) begin
      retire_now = 0;
    end
    retire_count = 4'(retire_now);
    for (int i = 0; i < retire_now; i++) begin
      retired.push_back(pos_tag[(retire_pos + i) % POSITIONS]);
    end
    retire_pos += retire_now;

    // returned tags, any lane pattern
    lanes = (mode == 0 || mode == 4) ? 8 : $urandom_range(0, 8);
    if (mode == 3) begin
      lanes = ($urandom_range(0, 7) == 0) ? 1 : 0;
    end
    valid_bits = (mode == 0 || mode == 4) ? 8'hff : 8'($urandom);
    for (int lane = 0; lane < 8; lane++) begin
      if (valid_bits[lane] && lanes > 0 && retired.size() > 0) begin
        int index;
        int tag;
        index = $urandom_range(0, retired.size() - 1);
        tag = retired[index];
        retired.delete(index);
        free_valid[lane] = 1'b1;
        free_tags[9*lane +: 9] = 9'(tag);
        busy[tag] = 1'b0;
        pos_tag[tail_pos % POSITIONS] = tag;
        tail_pos++;
        lanes--;
      end else begin
        free_tags[9*lane +: 9] = 9'($urandom);
      end
    end

    // full flush restart happens at this edge
    if (full_pending) begin
      full_pending = 1'b0;
      for (int p = retire_pos; p < head_pos; p++) begin
        busy[pos_tag[p % POSITIONS]] = 1'b0;
      end
      head_pos = retire_pos;
    end

    // flush
    if (do_flush) begin
      flush = 1'b1;
      if ($urandom_range(0, 3) == 0) begin
        flush_full = 1'b1;
        full_pending = 1'b1;
        full_flushes++;
        blocked_until = cycle + 3;
      end else begin
        target = $urandom_range(retire_pos, head_pos);
        flush_head = encode(target);
        for (int p = target; p < head_pos; p++) begin
          busy[pos_tag[p % POSITIONS]] = 1'b0;
        end
        head_pos = target;
        blocked_until = cycle + 2;
        branch_flushes++;
      end
    end

    tail_seen[1] = tail_seen[0];
    tail_seen[0] = tail_pos;

    if (flush) begin
      #0.1;
      if (alloc_avail != 0) begin
        fail("alloc_avail not zero with flush");
      end
    end
  endtask

  // FINAL ACCOUNT
  // Every tag from 34 up must be in the list exactly once after all are
  // returned.
  task automatic settle_and_count();
    int seen [512];
    mode = 4;
    flush_chance = 0;
    while (head_pos > retire_pos || retired.size() > 0) begin
      step();
    end
    repeat (4) begin
      step();
    end
    if (tail_pos - head_pos != LIST_TAGS) begin
      fail($sformatf("list holds %0d tags, expected %0d", tail_pos - head_pos, LIST_TAGS));
    end
    if (int'(free_count) != LIST_TAGS) begin
      fail($sformatf("free_count %0d at rest, expected %0d", free_count, LIST_TAGS));
    end
    for (int t = 0; t < 512; t++) begin
      seen[t] = 0;
    end
    for (int p = head_pos; p < tail_pos; p++) begin
      seen[pos_tag[p % POSITIONS]]++;
    end
    for (int t = 0; t < 512; t++) begin
      if (seen[t] != ((t >= FIRST_TAG && t < NUM_PREGS) ? 1 : 0)) begin
        fail($sformatf("tag %0d in the list %0d times", t, seen[t]));
      end
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    fill_limit = (LIST_TAGS - 7) / 14 + 1;
    errors = 0;
    cycle = 0;
    idle_inputs();
    apply_reset(3);

    // sustained rate, eight out and eight back every cycle
    mode = 0;
    flush_chance = 0;
    rate_cycles = 0;
    full_rate_cycles = 0;
    repeat (4000) begin
      step();
    end
    $display("sustained: %0d of %0d cycles with eight tags offered", full_rate_cycles, rate_cycles);
    if (full_rate_cycles != rate_cycles) begin
      fail("bubble in the sustained run");
    end
    settle_and_count();

    // drain to empty, then return tags one at a time
    mode = 3;
    flush_chance = 0;
    repeat (3000) begin
      step();
    end
    settle_and_count();

    // random traffic with flushes
    for (int round = 0; round < 4; round++) begin
      mode = (round % 2 == 0) ? 1 : 2;
      flush_chance = (round < 2) ? 40 : 4;
      repeat (5000) begin
        step();
      end
      settle_and_count();
    end

    // reset in mid-traffic
    mode = 1;
    flush_chance = 20;
    repeat (500) begin
      step();
    end
    apply_reset(2);
    mode = 2;
    flush_chance = 10;
    repeat (3000) begin
      step();
    end
    settle_and_count();

    $display("%0d branch flushes, %0d full flushes, %0d cycles with one to seven tags free", branch_flushes, full_flushes, short_cycles);
    if (errors == 0) begin
      $display("PASS free_list NUM_PREGS=%0d", NUM_PREGS);
    end else begin
      $display("FAIL free_list NUM_PREGS=%0d: %0d errors", NUM_PREGS, errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL free_list: watchdog");
    $finish;
  end

endmodule
