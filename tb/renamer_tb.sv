module renamer_tb;

  import ren_model_pkg::*;

`ifdef REN_NUM_PREGS
  localparam int NUM_PREGS = `REN_NUM_PREGS;
`else
  localparam int NUM_PREGS = 320;
`endif

  localparam int MAX_ERRORS = 20;

  // PINS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic [7:0]   dec_uop_valid = '0;
  logic [23:0]  dec_src_valid = '0;
  logic [119:0] dec_src_arch = '0;
  logic [7:0]   dec_dst_valid = '0;
  logic [39:0]  dec_dst_arch = '0;
  logic [7:0]   dec_cf_read = '0;
  logic [7:0]   dec_oszap_read = '0;
  logic [7:0]   dec_cf_write = '0;
  logic [7:0]   dec_oszap_write = '0;
  logic [7:0]   dec_snap = '0;

  logic         dsp_valid;
  logic [5:0]   dsp_snap_id;
  logic         dsp_credit = 1'b0;
  logic         dsp_credit_ready;
  logic [7:0]   dsp_uop_valid;
  logic [71:0]  dsp_dst_tag;
  logic [215:0] dsp_src_tag;
  logic [23:0]  dsp_src_ready;
  logic [71:0]  dsp_cf_tag;
  logic [71:0]  dsp_oszap_tag;

  logic [7:0]   wb_valid = '0;
  logic [71:0]  wb_tag = '0;

  logic [7:0]   ret_valid = '0;
  logic [7:0]   ret_dst_valid = '0;
  logic [39:0]  ret_dst_arch = '0;
  logic [7:0]   ret_cf_write = '0;
  logic [7:0]   ret_oszap_write = '0;
  logic [71:0]  ret_tag = '0;
  logic [7:0]   ret_snap_release = '0;
  logic [7:0]   ret_free_valid = '0;
  logic [71:0]  ret_free_tag = '0;

  logic         flush_valid = 1'b0;
  logic         flush_full = 1'b0;
  logic [5:0]   flush_snap_id = '0;

  logic         reg_req = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  // DESIGN
`ifdef REN_NUM_PREGS
  renamer #(.NUM_PREGS(`REN_NUM_PREGS)) dut (
`else
  renamer dut (
`endif
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_uop_valid    (dec_uop_valid),
    .dec_src_valid    (dec_src_valid),
    .dec_src_arch     (dec_src_arch),
    .dec_dst_valid    (dec_dst_valid),
    .dec_dst_arch     (dec_dst_arch),
    .dec_cf_read      (dec_cf_read),
    .dec_oszap_read   (dec_oszap_read),
    .dec_cf_write     (dec_cf_write),
    .dec_oszap_write  (dec_oszap_write),
    .dec_snap         (dec_snap),
    .dsp_valid        (dsp_valid),
    .dsp_snap_id      (dsp_snap_id),
    .dsp_credit       (dsp_credit),
    .dsp_credit_ready (dsp_credit_ready),
    .dsp_uop_valid    (dsp_uop_valid),
    .dsp_dst_tag      (dsp_dst_tag),
    .dsp_src_tag      (dsp_src_tag),
    .dsp_src_ready    (dsp_src_ready),
    .dsp_cf_tag       (dsp_cf_tag),
    .dsp_oszap_tag    (dsp_oszap_tag),
    .wb_valid         (wb_valid),
    .wb_tag           (wb_tag),
    .ret_valid        (ret_valid),
    .ret_dst_valid    (ret_dst_valid),
    .ret_dst_arch     (ret_dst_arch),
    .ret_cf_write     (ret_cf_write),
    .ret_oszap_write  (ret_oszap_write),
    .ret_tag          (ret_tag),
    .ret_snap_release (ret_snap_release),
    .ret_free_valid   (ret_free_valid),
    .ret_free_tag     (ret_free_tag),
    .flush_valid      (flush_valid),
    .flush_full       (flush_full),
    .flush_snap_id    (flush_snap_id),
    .reg_req          (reg_req),
    .reg_addr         (reg_addr),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // BENCH STATE
  typedef struct {
    dec_group_t group;
    longint     cycle;
    bit         probe;
  } pending_t;

  typedef struct {
    longint seq;
    bit     has_tag;
    int     tag;
    bit     dst_valid;
    int     dst_arch;
    bit     cf_write;
    bit     oszap_write;
    bit     branch;
    longint dispatch_cycle;
  } op_t;

  typedef struct {
    int     id;
    longint seq;
    longint dispatch_cycle;
  } held_t;

  typedef struct {
    int     tag;
    longint due;
    longint seq;
    longint deadline;  // last cycle allowed once squashed, else -1
  } writeback_t;

  typedef struct {
    int     tag;
    longint due;
  } free_t;

  ren_model   model;
  string      test_name = "workload";
  int         seed = 1;
  real        period_ns = 1.25;
  real        reg_period_ns = 10.0;
  real        reg_phase_ns = 0.0;
  longint unsigned rng_state = 0;

  int         errors = 0;
  bit         trace = 1'b0;
  longint     cyc = 0;
  longint     edge_count = 0;
  longint     reg_edge_count = 0;
  longint     cycle_cap = 30000;
  event       core_done;
  event       reg_done;

  pending_t   pending [$];
  op_t        rob [$];
  held_t      held [$];
  writeback_t wb_queue [$];
  free_t      free_queue [$];
  bit         wb_done [longint];
  dec_group_t directed [$];
  dec_group_t offer = '0;
  bit         offered = 1'b0;
  longint     next_seq = 0;

  // core reset tracking
  bit         core_in_reset = 1'b1;
  longint     core_release_cycle = 0;
  realtime    core_reset_time = 0.0;
  realtime    core_release_time = 0.0;
  bit         credit_ready_seen = 1'b0;
  bit         fill_done = 1'b0;
  longint     fill_done_cycle = 0;
  bit         dispatched_since_reset = 1'b0;

  // dispatch model
  int         dsp_occupied = 0;
  int         credit_owed = 0;
  int         grant_left = 0;

  // flush tracking
  longint     flush_last = -100;
  longint     probe_cycle = -100;
  bit         probe_full = 1'b0;
  bit         flush_now = 1'b0;
  bit         flush_now_full = 1'b0;
  int         flush_now_index = 0;
  int         flush_count = 0;
  int         flush_figure_max = -1;
  longint     last_free_cycle = -100;
  longint     last_release_cycle = -100;
  int         retired_now = 0;

  // statistics
  longint     last_dispatch_cycle = 0;
  longint     transfers = 0;
  longint     dispatches = 0;
  int         latency_max = -1;
  bit         window_open = 1'b0;
  longint     window_groups = 0;
  int         min_free_tags = 1000;
  int         eight_lane_cycles = 0;
  int         back_to_back_flushes = 0;
  int         late_squashed_writebacks = 0;
  int         credit_full_cycles = 0;
  bit         restored_ids [64] = '{default: 0};

  // KNOBS
  int  dsp_depth = 16;
  int  drain_pct = 100;
  bit  drain_hold = 0;
  int  offer_pct = 100;
  bit  decode_hold = 0;
  int  slot_pct = 85;
  int  arch_range = 32;
  int  snap_pct = 20;
  int  src_pct = 70;
  int  dst_pct = 80;
  int  flag_read_pct = 40;
  int  flag_write_pct = 50;
  int  suppress_pct = 20;
  int  wb_min = 1;
  int  wb_max = 8;
  int  dup_pct = 5;
  int  retire_width = 8;
  bit  retire_full_width = 1;
  int  retire_pct = 100;
  bit  retire_gaps = 0;
  bit  hold_retire = 0;
  bit  hold_branches = 0;
  int  free_width = 8;
  int  free_pct = 100;
  int  free_delay_max = 3;
  bit  hold_free = 0;
  bit  free_eight_only = 0;
  int  branch_flush_permille = 0;
  int  full_flush_permille = 0;
  int  force_flush = 0;            // 1 branch, 2 full, 3 full with a retirement in the same cycle
  int  storm_left = 0;
  bit  late_squash_wb = 0;
  bit  flush_any_branch = 0;
  bit  flush_youngest = 0;
  bit  junk = 1;
  bit  check_latency = 0;
  bit  check_flush_time = 0;
  bit  reset_flushes = 0;          // flushes of both kinds at the pins until the block leaves reset

  // register port
  bit  reg_random = 1;
  int  reg_hold_max = 2;
  int  reg_gap_max = 3;
  int  reg_script [$];
  int  script_done = 0;
  longint last_read_data = 0;

  // RANDOM NUMBERS
  function automatic int unsigned rnd32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int rnd(int n);
    if (n <= 1)
      return 0;
    return int'(rnd32() % n);
  endfunction

  function automatic bit pct(int p);
    return rnd(100) < p;
  endfunction

  function automatic logic [71:0] junk72();
    return {rnd32()[7:0], rnd32(), rnd32()};
  endfunction

  // ERRORS
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL cycle %0d (%0t): %s", cyc, $realtime, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // CLOCK EDGES
  always @(posedge clk)
    edge_count <= edge_count + 1;

  always @(posedge reg_clk)
    reg_edge_count <= reg_edge_count + 1;

  // GROUP GENERATOR
  function automatic dec_group_t make_group();
    dec_group_t group;
    bit         valid_slots [8];
    int         count;
    int         pick;
    bit         empty;

    group = '0;
    if (junk) begin
      group.src_valid   = rnd32()[23:0];
      group.src_arch    = {rnd32()[23:0], rnd32(), rnd32(), rnd32()};
      group.dst_valid   = rnd32()[7:0];
      group.dst_arch    = {rnd32()[7:0], rnd32()};
      group.cf_read     = rnd32()[7:0];
      group.oszap_read  = rnd32()[7:0];
      group.cf_write    = rnd32()[7:0];
      group.oszap_write = rnd32()[7:0];
    end

    count = 0;
    empty = pct(2);
    for (int slot = 0; slot < 8; slot++) begin
      valid_slots[slot] = !empty && pct(slot_pct);
      if (!valid_slots[slot])
        continue;
      count++;
      group.uop_valid[slot] = 1'b1;
      for (int k = 0; k < 3; k++) begin
        group.src_valid[3*slot+k] = pct(src_pct);
        if (group.src_valid[3*slot+k])
          group.src_arch[15*slot+5*k +: 5] = 5'(rnd(arch_range));
      end
      group.dst_valid[slot] = pct(dst_pct);
      if (group.dst_valid[slot])
        group.dst_arch[5*slot +: 5] = 5'(rnd(arch_range));
      group.cf_read[slot]    = pct(flag_read_pct);
      group.oszap_read[slot] = pct(flag_read_pct);
      if (pct(suppress_pct)) begin
        group.cf_write[slot]    = 1'b0;
        group.oszap_write[slot] = 1'b0;
      end else begin
        group.cf_write[slot]    = pct(flag_write_pct);
        group.oszap_write[slot] = pct(flag_write_pct);
      end
    end

    // one snapshot at most, and a stray bit on an empty slot is ignored
    if (count > 0 && pct(snap_pct)) begin
      pick = rnd(count);
      for (int slot = 0; slot < 8; slot++) begin
        if (valid_slots[slot]) begin
          if (pick == 0)
            group.snap[slot] = 1'b1;
          pick--;
        end
      end
    end else if (junk && count < 8 && pct(5)) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (!valid_slots[slot]) begin
          group.snap[slot] = 1'b1;
          break;
        end
      end
    end
    return group;
  endfunction

  // Group of writers only, one tag per valid slot
  function automatic dec_group_t writer_group(int slots, bit snap);
    dec_group_t group;
    group = '0;
    for (int slot = 0; slot < slots; slot++) begin
      group.uop_valid[slot] = 1'b1;
      group.dst_valid[slot] = 1'b1;
      group.dst_arch[5*slot +: 5] = 5'(rnd(32));
      group.src_valid[3*slot] = 1'b1;
      group.src_arch[15*slot +: 5] = 5'(rnd(32));
    end
    if (snap && slots > 0)
      group.snap[slots-1] = 1'b1;
    return group;
  endfunction

  // CORE SIDE RESET
  task automatic reset_core_side();
    model.reset();
    pending.delete();
    rob.delete();
    held.delete();
    wb_queue.delete();
    free_queue.delete();
    wb_done.delete();
    offered               = 0;
    dsp_occupied          = 0;
    credit_owed           = 0;
    grant_left            = dsp_depth;
    flush_last            = -100;
    probe_cycle           = -100;
    storm_left            = 0;
    credit_ready_seen     = 0;
    fill_done             = 0;
    dispatched_since_reset = 0;
    last_dispatch_cycle   = cyc;
    stall_reset();
  endtask

  task automatic check_reset_outputs(string when);
    if (dec_ready !== 1'b0)
      fail({"dec_ready high ", when});
    if (dsp_valid !== 1'b0)
      fail({"dsp_valid high ", when});
    if (dsp_credit_ready !== 1'b0)
      fail({"dsp_credit_ready high ", when});
  endtask

  task automatic drive_idle_inputs(bit noise);
    dec_valid        = noise ? rnd32()[0] : 1'b0;
    dec_uop_valid    = noise ? rnd32()[7:0] : '0;
    dec_snap         = '0;
    wb_valid         = noise ? rnd32()[7:0] : '0;
    wb_tag           = noise ? junk72() : '0;
    ret_valid        = noise ? rnd32()[7:0] : '0;
    ret_dst_valid    = noise ? rnd32()[7:0] : '0;
    ret_dst_arch     = noise ? junk72()[39:0] : '0;
    ret_cf_write     = noise ? rnd32()[7:0] : '0;
    ret_oszap_write  = noise ? rnd32()[7:0] : '0;
    ret_tag          = noise ? junk72() : '0;
    ret_snap_release = noise ? rnd32()[7:0] : '0;
    ret_free_valid   = noise ? rnd32()[7:0] : '0;
    ret_free_tag     = noise ? junk72() : '0;
    flush_valid      = noise ? rnd32()[0] : 1'b0;
    flush_full       = noise ? rnd32()[0] : 1'b0;
    flush_snap_id    = noise ? rnd32()[5:0] : '0;
    dsp_credit       = noise ? rnd32()[0] : 1'b0;
  endtask

  // DISPATCH CHECK
  function automatic dsp_group_t dispatch_pins();
    dsp_group_t seen;
    seen.snap_id   = dsp_snap_id;
    seen.uop_valid = dsp_uop_valid;
    seen.dst_tag   = dsp_dst_tag;
    seen.src_tag   = dsp_src_tag;
    seen.src_ready = dsp_src_ready;
    seen.cf_tag    = dsp_cf_tag;
    seen.oszap_tag = dsp_oszap_tag;
    return seen;
  endfunction

  function automatic string tag_history(int tag);
    if (tag >= MAX_TAGS)
      return "";
    return $sformatf(" (tag %0d allocated by the group dispatched in cycle %0d, first writeback in cycle %0d)",
                     tag, model.alloc_cycle[tag], model.first_wb[tag]);
  endfunction

  task automatic compare_group(dsp_group_t expected, dsp_group_t seen, pending_t entry,
                               int ready_tags [24]);
    string where;
    where = $sformatf("group transferred in cycle %0d", entry.cycle);
    if (seen.snap_id !== expected.snap_id)
      fail($sformatf("%s: dsp_snap_id expected %0d seen %0d", where, expected.snap_id, seen.snap_id));
    for (int slot = 0; slot < 8; slot++) begin
      if (seen.uop_valid[slot] !== expected.uop_valid[slot])
        fail($sformatf("%s slot %0d: uop_valid expected %0b seen %0b", where, slot,
                       expected.uop_valid[slot], seen.uop_valid[slot]));
      if (seen.dst_tag[9*slot +: 9] !== expected.dst_tag[9*slot +: 9])
        fail($sformatf("%s slot %0d: dst_tag expected %0d seen %0d", where, slot,
                       expected.dst_tag[9*slot +: 9], seen.dst_tag[9*slot +: 9]));
      for (int k = 0; k < 3; k++) begin
        if (seen.src_tag[27*slot+9*k +: 9] !== expected.src_tag[27*slot+9*k +: 9])
          fail($sformatf("%s slot %0d: src_tag %0d (r%0d) expected %0d seen %0d", where, slot, k,
                         entry.group.src_arch[15*slot+5*k +: 5],
                         expected.src_tag[27*slot+9*k +: 9], seen.src_tag[27*slot+9*k +: 9]));
        if (seen.src_ready[3*slot+k] !== expected.src_ready[3*slot+k])
          fail($sformatf("%s slot %0d: src_ready %0d (r%0d) expected %0b seen %0b%s", where, slot, k,
                         entry.group.src_arch[15*slot+5*k +: 5],
                         expected.src_ready[3*slot+k], seen.src_ready[3*slot+k],
                         tag_history(ready_tags[3*slot+k])));
      end
      if (seen.cf_tag[9*slot +: 9] !== expected.cf_tag[9*slot +: 9])
        fail($sformatf("%s slot %0d: cf_tag expected %0d seen %0d", where, slot,
                       expected.cf_tag[9*slot +: 9], seen.cf_tag[9*slot +: 9]));
      if (seen.oszap_tag[9*slot +: 9] !== expected.oszap_tag[9*slot +: 9])
        fail($sformatf("%s slot %0d: oszap_tag expected %0d seen %0d", where, slot,
                       expected.oszap_tag[9*slot +: 9], seen.oszap_tag[9*slot +: 9]));
    end
  endtask

  task automatic dispatch_group(dsp_group_t seen);
    pending_t   entry;
    dsp_group_t expected;
    int         latency;
    int         figure;
    int         ready_tags [24];
    op_t        op;

    if (pending.size() == 0) begin
      fail("group at the dispatch pins with no transferred group left to dispatch");
      return;
    end
    entry = pending[0];
    pending.delete(0);
    if (trace)
      $display("%0d dispatch %h dst %h snap %0d, transferred in %0d", cyc, seen.uop_valid, seen.dst_tag,
               seen.snap_id, entry.cycle);
    dispatches++;
    last_dispatch_cycle    = cyc;
    dispatched_since_reset = 1;

    // latency and flush recovery
    latency = int'(cyc - entry.cycle);
    if (latency < 5)
      fail($sformatf("group transferred in cycle %0d dispatched after %0d cycles", entry.cycle, latency));
    if (window_open) begin
      window_groups++;
      if (latency > latency_max)
        latency_max = latency;
      if (check_latency && latency != 5)
        fail($sformatf("group transferred in cycle %0d dispatched after %0d cycles without a stall",
                       entry.cycle, latency));
    end
    if (entry.probe) begin
      figure = int'(cyc - probe_cycle - 3);
      if (figure > flush_figure_max)
        flush_figure_max = figure;
      if (check_flush_time && figure != (probe_full ? 4 : 3))
        fail($sformatf("first group after the flush in cycle %0d (full %0b) dispatched in cycle %0d (flush_cycles %0d)",
                       probe_cycle, probe_full, cyc, figure));
    end

    // tags read by each source, before the model renames
    for (int i = 0; i < 24; i++)
      ready_tags[i] = MAX_TAGS;
    if (!model.rename(entry.group, cyc, expected)) begin
      fail({"model: ", model.error});
      return;
    end
    for (int i = 0; i < 24; i++)
      ready_tags[i] = int'(expected.src_tag[9*i +: 9]);
    if (model.free_tags() < min_free_tags)
      min_free_tags = model.free_tags();
    compare_group(expected, seen, entry, ready_tags);

    // back end takes the renamed micro-ops
    for (int slot = 0; slot < 8; slot++) begin
      if (!entry.group.uop_valid[slot])
        continue;
      op.seq            = next_seq++;
      op.dst_valid      = entry.group.dst_valid[slot];
      op.dst_arch       = int'(entry.group.dst_arch[5*slot +: 5]);
      op.cf_write       = entry.group.cf_write[slot];
      op.oszap_write    = entry.group.oszap_write[slot];
      op.has_tag        = op.dst_valid | op.cf_write | op.oszap_write;
      op.tag            = int'(expected.dst_tag[9*slot +: 9]);
      op.branch         = entry.group.snap[slot];
      op.dispatch_cycle = cyc;
      rob.push_back(op);
      if (op.branch)
        held.push_back('{id: int'(expected.snap_id), seq: op.seq, dispatch_cycle: cyc});
      if (op.has_tag)
        wb_queue.push_back('{tag: op.tag, due: cyc + wb_min + rnd(wb_max - wb_min + 1),
                             seq: op.seq, deadline: -1});
    end
    if (model.held() != held.size())
      fail($sformatf("bench: %0d snapshots held by the model, %0d by the back end", model.held(), held.size()));

    // dispatch buffer
    if (dsp_occupied + credit_owed >= dsp_depth)
      fail($sformatf("group sent without a credit (dispatch buffer of %0d full)", dsp_depth));
    else
      dsp_occupied++;
  endtask

  // RETIRE
  task automatic drive_retire();
    int  unmapped [$];
    int  freed [$];
    int  lane;
    int  limit;
    int  count;
    int  release_lane;
    op_t op;
    bit  seen_before;

    ret_valid        = '0;
    ret_dst_valid    = junk ? rnd32()[7:0] : '0;
    ret_dst_arch     = junk ? junk72()[39:0] : '0;
    ret_cf_write     = junk ? rnd32()[7:0] : '0;
    ret_oszap_write  = junk ? rnd32()[7:0] : '0;
    ret_tag          = junk ? junk72() : '0;
    ret_snap_release = '0;
    retired_now      = 0;

    if (hold_retire || !pct(retire_pct))
      return;
    limit = retire_full_width ? retire_width : 1 + rnd(retire_width);
    lane  = 0;
    count = 0;
    while (lane < 8 && rob.size() > 0 && count < limit) begin
      op = rob[0];
      if (op.has_tag && !wb_done.exists(op.seq))
        break;
      if (!op.has_tag && cyc < op.dispatch_cycle + 2)
        break;
      if (op.branch && hold_branches)
        break;
      if (retire_gaps && pct(10)) begin
        lane++;
        continue;
      end
      ret_valid[lane]        = 1'b1;
      ret_dst_valid[lane]    = op.dst_valid;
      ret_dst_arch[5*lane +: 5] = 5'(op.dst_arch);
      ret_cf_write[lane]     = op.cf_write;
      ret_oszap_write[lane]  = op.oszap_write;
      if (op.has_tag)
        ret_tag[9*lane +: 9] = 9'(op.tag);
      model.retire(op.dst_valid, op.dst_arch, op.cf_write, op.oszap_write, op.tag, unmapped);
      if (op.branch) begin
        do
          release_lane = rnd(8);
        while (ret_snap_release[release_lane]);
        ret_snap_release[release_lane] = 1'b1;
        if (!model.release_snapshot())
          fail({"model: ", model.error});
        if (held.size() == 0 || held[0].seq != op.seq)
          fail("bench: retiring branch is not the oldest snapshot holder");
        else
          void'(held.pop_front());
        last_release_cycle = cyc;
      end
      wb_done.delete(op.seq);
      void'(rob.pop_front());
      lane++;
      count++;
      retired_now++;
    end

    // a tag is free once no retirement-map entry names it
    foreach (unmapped[i]) begin
      seen_before = 0;
      foreach (freed[j])
        if (freed[j] == unmapped[i])
          seen_before = 1;
      if (!seen_before && !model.retire_names(unmapped[i])) begin
        freed.push_back(unmapped[i]);
        free_queue.push_back('{tag: unmapped[i],
                               due: cyc + 1 + rnd(free_delay_max)});
      end
    end
  endtask

  // FREE LANES
  task automatic drive_free();
    int  ready;
    int  count;
    bit  lanes [8];
    int  chosen;
    int  lane;
    free_t entry;

    ret_free_valid = '0;
    ret_free_tag   = junk ? junk72() : '0;
    if (hold_free || !pct(free_pct))
      return;
    ready = 0;
    foreach (free_queue[i])
      if (free_queue[i].due <= cyc)
        ready++;
    count = ready < free_width ? ready : free_width;
    if (free_eight_only && count < 8)
      return;
    for (int i = 0; i < 8; i++)
      lanes[i] = 0;
    chosen = 0;
    while (chosen < count) begin
      lane = rnd(8);
      if (!lanes[lane]) begin
        lanes[lane] = 1;
        chosen++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (!lanes[i])
        continue;
      for (int j = 0; j < free_queue.size(); j++) begin
        if (free_queue[j].due <= cyc) begin
          entry = free_queue[j];
          free_queue.delete(j);
          break;
        end
      end
      ret_free_valid[i]        = 1'b1;
      ret_free_tag[9*i +: 9]   = 9'(entry.tag);
      if (!model.free_tag(entry.tag))
        fail({"model: ", model.error});
      last_free_cycle = cyc;
    end
    if (ret_free_valid == 8'hff)
      eight_lane_cycles++;
  endtask

  // WRITEBACK
  task automatic drive_writeback();
    bit lanes [8];
    int used;
    int lane;
    int index;
    int copy;

    wb_valid = '0;
    wb_tag   = junk ? junk72() : '0;
    for (int i = 0; i < 8; i++)
      lanes[i] = 0;
    used  = 0;
    index = 0;
    while (index < wb_queue.size()) begin
      if (wb_queue[index].deadline >= 0 && cyc > wb_queue[index].deadline) begin
        wb_queue.delete(index);
        continue;
      end
      if (wb_queue[index].due <= cyc && used < 8) begin
        do
          lane = rnd(8);
        while (lanes[lane]);
        lanes[lane] = 1;
        used++;
        wb_valid[lane] = 1'b1;
        wb_tag[9*lane +: 9] = 9'(wb_queue[index].tag);
        model.writeback(wb_queue[index].tag, cyc);
        if (wb_queue[index].deadline < 0)
          wb_done[wb_queue[index].seq] = 1;
        else if (cyc > flush_last)
          late_squashed_writebacks++;
        wb_queue.delete(index);
        continue;
      end
      index++;
    end

    // two lanes may name one tag
    if (used > 0 && used < 8 && pct(dup_pct)) begin
      do
        copy = rnd(8);
      while (!lanes[copy]);
      do
        lane = rnd(8);
      while (lanes[lane]);
      wb_valid[lane] = 1'b1;
      wb_tag[9*lane +: 9] = wb_tag[9*copy +: 9];
    end
  endtask

  // CREDITS
  task automatic drive_credit();
    dsp_credit = 1'b0;
    if (dsp_occupied + credit_owed == dsp_depth)
      credit_full_cycles++;
    if (!drain_hold && dsp_occupied > 0 && pct(drain_pct)) begin
      dsp_occupied--;
      credit_owed++;
    end
    if (grant_left > 0) begin
      if (dsp_credit_ready) begin
        dsp_credit = 1'b1;
        grant_left--;
      end else if (junk) begin
        // lost while dsp_credit_ready is low
        dsp_credit = pct(30);
      end
    end else if (credit_owed > 0) begin
      dsp_credit = 1'b1;
      credit_owed--;
    end
  endtask

  // DECODE
  task automatic drive_decode();
    if (!offered && (directed.size() > 0 || (!decode_hold && pct(offer_pct)))) begin
      // Copy and delete rather than pop_front, which Verilator 5.046
      // miscompiles for this wide struct.
      if (directed.size() > 0) begin
        offer = directed[0];
        directed.delete(0);
      end else begin
        offer = make_group();
      end
      offered = 1;
    end
    if (offered) begin
      dec_valid       = 1'b1;
      dec_uop_valid   = offer.uop_valid;
      dec_src_valid   = offer.src_valid;
      dec_src_arch    = offer.src_arch;
      dec_dst_valid   = offer.dst_valid;
      dec_dst_arch    = offer.dst_arch;
      dec_cf_read     = offer.cf_read;
      dec_oszap_read  = offer.oszap_read;
      dec_cf_write    = offer.cf_write;
      dec_oszap_write = offer.oszap_write;
      dec_snap        = offer.snap;
    end else begin
      dec_valid       = 1'b0;
      dec_uop_valid   = junk ? rnd32()[7:0] : '0;
      dec_src_valid   = junk ? rnd32()[23:0] : '0;
      dec_src_arch    = junk ? {rnd32()[23:0], rnd32(), rnd32(), rnd32()} : '0;
      dec_dst_valid   = junk ? rnd32()[7:0] : '0;
      dec_dst_arch    = junk ? junk72()[39:0] : '0;
      dec_cf_read     = junk ? rnd32()[7:0] : '0;
      dec_oszap_read  = junk ? rnd32()[7:0] : '0;
      dec_cf_write    = junk ? rnd32()[7:0] : '0;
      dec_oszap_write = junk ? rnd32()[7:0] : '0;
      dec_snap        = '0;
    end
    if (offered && dec_ready === 1'b1) begin
      pending.push_back('{group: offer, cycle: cyc, probe: (probe_cycle == cyc - 1)});
      if (trace)
        $display("%0d transfer %h dst %h snap %h", cyc, offer.uop_valid, offer.dst_valid, offer.snap);
      offered = 0;
      transfers++;
    end
  endtask

  // FLUSH
  task automatic choose_flush();
    int  eligible [$];
    int  roll;
    bit  want_branch;
    bit  want_full;

    flush_now     = 0;
    flush_valid   = 1'b0;
    flush_full    = junk ? rnd32()[0] : 1'b0;
    flush_snap_id = junk ? rnd32()[5:0] : '0;
    if (!dispatched_since_reset) begin
      if (reset_flushes && !credit_ready_seen) begin
        flush_valid = 1'b1;
        flush_full  = 1'(cyc % 2);
      end
      return;
    end

    foreach (held[i])
      if (held[i].dispatch_cycle < cyc)
        eligible.push_back(i);

    want_branch = 0;
    want_full   = 0;
    if (storm_left > 0) begin
      storm_left--;
      if (eligible.size() > 0 && pct(70))
        want_branch = 1;
      else
        want_full = 1;
    end else if (force_flush == 1) begin
      want_branch = eligible.size() > 0;
      if (want_branch)
        force_flush = 0;
    end else if (force_flush == 2) begin
      want_full   = 1;
      force_flush = 0;
    end else if (force_flush == 3) begin
      want_full = retired_now > 0;
      if (want_full)
        force_flush = 0;
    end else begin
      roll = rnd(1000);
      if (roll < full_flush_permille)
        want_full = 1;
      else if (roll < full_flush_permille + branch_flush_permille && eligible.size() > 0)
        want_branch = 1;
    end

    if (want_full) begin
      flush_now      = 1;
      flush_now_full = 1;
      flush_valid    = 1'b1;
      flush_full     = 1'b1;
    end else if (want_branch) begin
      flush_now       = 1;
      flush_now_full  = 0;
      // favour young branches so that some work survives
      if (flush_youngest)
        flush_now_index = eligible[eligible.size() - 1];
      else if (flush_any_branch) begin
        flush_now_index = eligible[rnd(eligible.size())];
        foreach (eligible[i])
          if (!restored_ids[held[eligible[i]].id])
            flush_now_index = eligible[i];
      end else
        flush_now_index = eligible[eligible.size() - 1 - rnd(eligible.size() < 4 ? eligible.size() : 4)];
      flush_valid     = 1'b1;
      flush_full      = 1'b0;
      flush_snap_id   = 6'(held[flush_now_index].id);
    end
  endtask

  task automatic apply_flush();
    longint boundary;

    if (!flush_now)
      return;
    if (trace)
      $display("%0d flush full %0b id %0d", cyc, flush_now_full, flush_snap_id);
    if (flush_last == cyc - 1)
      back_to_back_flushes++;
    flush_last  = cyc;
    probe_cycle = cyc;
    probe_full  = flush_now_full;
    flush_count++;

    if (flush_now_full) begin
      model.full_flush();
      boundary = rob.size() > 0 ? rob[0].seq - 1 : next_seq;
      held.delete();
    end else begin
      if (!model.branch_flush(int'(flush_snap_id)))
        fail({"model: ", model.error});
      boundary = held[flush_now_index].seq;
      restored_ids[flush_snap_id] = 1;
      while (held.size() > flush_now_index + 1)
        void'(held.pop_back());
    end
    while (rob.size() > 0 && rob[rob.size()-1].seq > boundary)
      void'(rob.pop_back());

    // squashed writebacks may still come up to cycle 2 after the flush
    foreach (wb_queue[i]) begin
      if (wb_queue[i].seq > boundary && wb_queue[i].deadline < 0) begin
        wb_queue[i].deadline = cyc + 2;
        if (late_squash_wb && pct(60))
          wb_queue[i].due = cyc + 1 + rnd(2);
      end
    end

    pending.delete();
    offered = 0;
    if (model.held() != held.size())
      fail($sformatf("bench: %0d snapshots held by the model after the flush, %0d by the back end",
                     model.held(), held.size()));
  endtask

  // STALL COUNTERS
  longint stall_previous [4] = '{default: 0};
  bit     stall_previous_valid [4] = '{default: 0};

  task automatic stall_reset();
    for (int i = 0; i < 4; i++)
      stall_previous_valid[i] = 0;
  endtask

  // REGISTER READ EXPECTATION
  typedef enum int {K_SPEC, K_RETIRE, K_COUNT, K_STALL, K_FREE_TAGS, K_FREE_SNAPS, K_FLUSHES, K_CONST} kind_t;

  bit      rd_active = 1'b0;
  int      rd_addr = 0;
  longint  rd_low = 0;
  longint  rd_high = 0;
  longint  rd_values [$];
  bit      rd_inexact = 1'b0;
  bit      rd_core_reset = 1'b0;
  longint  rd_expect = -1;

  function automatic kind_t reg_kind(int address);
    if (address < ENTRIES)
      return K_SPEC;
    if (address >= 'h40 && address < 'h40 + ENTRIES)
      return K_RETIRE;
    if (address == 'h80 || address == 'h81)
      return K_COUNT;
    if (address >= 'h82 && address <= 'h85)
      return K_STALL;
    if (address == 'h86)
      return K_FREE_TAGS;
    if (address == 'h87)
      return K_FREE_SNAPS;
    if (address == 'h89 || address == 'h8a)
      return K_FLUSHES;
    return K_CONST;
  endfunction

  // The core's speculative state matches the model only when no group is
  // inside the renamer and no restore is running.
  function automatic bit spec_quiet();
    if (!rst_n)
      return 1;
    return pending.size() == 0 && cyc > flush_last + 5 && cyc > core_release_cycle + 3;
  endfunction

  function automatic bit word_exact(kind_t kind);
    case (kind)
      K_SPEC:       return spec_quiet();
      K_FREE_TAGS:  return rst_n && spec_quiet() && fill_done && cyc > fill_done_cycle + 4
                           && cyc > last_free_cycle + 4;
      K_FREE_SNAPS: return spec_quiet() && cyc > last_release_cycle + 4;
      default:      return 1;
    endcase
  endfunction

  task automatic read_sample();
    kind_t  kind;
    longint value;
    bit     known;

    if (!rd_active)
      return;
    if (!rst_n)
      rd_core_reset = 1;
    kind  = reg_kind(rd_addr);
    if (kind == K_STALL)
      return;
    value = model.word(rd_addr);
    if (kind == K_COUNT) begin
      if (value < rd_low)
        rd_low = value;
      if (value > rd_high)
        rd_high = value;
    end else if (word_exact(kind)) begin
      known = 0;
      foreach (rd_values[i])
        if (rd_values[i] == value)
          known = 1;
      if (!known)
        rd_values.push_back(value);
    end else begin
      rd_inexact = 1;
    end
  endtask

  task automatic read_start(int address);
    rd_active     = 1;
    rd_addr       = address;
    rd_low        = 64'sh7fff_ffff_ffff_ffff;
    rd_high       = -1;
    rd_values.delete();
    rd_inexact    = 0;
    rd_core_reset = !rst_n;
    read_sample();
  endtask

  task automatic read_check(logic [31:0] data);
    kind_t  kind;
    bit     good;
    int     index;
    longint bound;
    string  list;

    read_sample();
    rd_active      = 0;
    last_read_data = data;
    kind = reg_kind(rd_addr);
    if ($isunknown(data)) begin
      fail($sformatf("reg_rdata unknown for address 0x%02h", rd_addr));
      return;
    end
    case (kind)
      K_COUNT: begin
        good = data >= rd_low && data <= rd_high;
      end
      K_STALL: begin
        index = rd_addr - 'h82;
        bound = cyc - core_release_cycle + 2;
        good  = 1;
        if (!rd_core_reset) begin
          if (stall_previous_valid[index] && data < stall_previous[index])
            good = 0;
          if (rst_n && data > bound)
            good = 0;
        end
        stall_previous[index]       = data;
        stall_previous_valid[index] = !rd_core_reset;
      end
      default: begin
        good = 0;
        foreach (rd_values[i])
          if (rd_values[i] == data)
            good = 1;
        if (!good && rd_inexact) begin
          case (kind)
            K_SPEC, K_RETIRE: good = data < NUM_PREGS;
            K_FREE_TAGS:      good = data <= NUM_PREGS;
            K_FREE_SNAPS:     good = data <= SNAPSHOTS;
            default:          good = 0;
          endcase
        end
      end
    endcase
    if (rd_expect >= 0)
      good = data == rd_expect;
    if (!good) begin
      list = "";
      foreach (rd_values[i])
        list = {list, $sformatf(" %0d", rd_values[i])};
      if (rd_expect >= 0)
        list = $sformatf(" %0d", rd_expect);
      else if (kind == K_COUNT)
        list = $sformatf(" %0d to %0d", rd_low, rd_high);
      else if (kind == K_STALL)
        list = " a count that never falls and stays below the cycles since reset";
      else if (rd_inexact)
        list = {list, " or any legal value"};
      fail($sformatf("register 0x%02h read %0d, expected%s", rd_addr, data, list));
    end
    rd_expect = -1;
  endtask

  // CORE CYCLE
  task automatic core_step();
    dsp_group_t seen;

    cyc = edge_count;
    if (cyc >= cycle_cap) begin
      fail("cycle cap reached");
      finish_run();
    end

    // in reset
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        reset_core_side();
      end
      if (cyc >= 4) begin
        check_reset_outputs("during core reset");
        if (dispatch_pins() != '0)
          fail("dispatch outputs not zero during core reset");
      end
      drive_idle_inputs(junk && cyc >= 4);
      if (reset_flushes) begin
        flush_valid = 1'b1;
        flush_full  = 1'(cyc % 2);
      end
      read_sample();
      -> core_done;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      reset_core_side();
    end

    // leaving reset
    if (!credit_ready_seen) begin
      if (dsp_credit_ready === 1'b1) begin
        credit_ready_seen = 1;
        if (cyc < core_release_cycle + 2 || cyc > core_release_cycle + 3)
          fail($sformatf("dsp_credit_ready rose %0d cycles after rst_n", cyc - core_release_cycle));
      end else if (cyc > core_release_cycle + 3) begin
        credit_ready_seen = 1;
        fail("dsp_credit_ready still low three cycles after rst_n rose");
      end
    end else if (dsp_credit_ready !== 1'b1) begin
      fail("dsp_credit_ready low outside reset");
    end
    if (!fill_done) begin
      if (dec_ready === 1'b1) begin
        fill_done       = 1;
        fill_done_cycle = cyc;
        if (cyc > core_release_cycle + 40)
          fail($sformatf("dec_ready rose %0d cycles after rst_n", cyc - core_release_cycle));
      end else if (cyc == core_release_cycle + 41) begin
        fail("dec_ready still low 40 cycles after rst_n rose");
      end
    end

    // dispatch pins
    seen = dispatch_pins();
    if (dsp_valid === 1'b1)
      dispatch_group(seen);
    else if (dsp_valid !== 1'b0)
      fail("dsp_valid unknown");
    else if (seen != '0)
      fail("dispatch outputs not zero while dsp_valid is low");
    if (cyc == flush_last + 1) begin
      if (dsp_valid !== 1'b0)
        fail("dsp_valid high in the cycle after a flush");
      if (dec_ready !== 1'b1)
        fail("dec_ready low in the cycle after a flush");
    end

    // neighbours
    drive_retire();
    choose_flush();
    drive_writeback();
    drive_free();
    drive_credit();
    drive_decode();
    apply_flush();
    read_sample();

    // watchdog, counting only while a group waits
    if (pending.size() == 0 && !offered)
      last_dispatch_cycle = cyc;
    if (cyc - last_dispatch_cycle > 3000) begin
      fail("no dispatch for 3000 cycles");
      finish_run();
    end
    -> core_done;
  endtask

  always @(negedge clk)
    core_step();

  // REGISTER PORT REQUESTER
  typedef enum int {R_IDLE, R_WAIT_ACK, R_HOLD, R_WAIT_LOW, R_GAP} reg_state_t;

  reg_state_t reg_state = R_IDLE;
  bit         reg_in_reset = 1'b1;
  longint     reg_cyc = 0;
  longint     req_cyc = 0;
  realtime    req_time = 0.0;
  longint     reg_reset_edge = 0;
  int         reg_count = 0;
  bit         prev_ack = 1'b0;
  logic [31:0] prev_rdata = '0;
  bit         rd_from_script = 1'b0;
  int         reg_phase = 0;           // 1 req only, 2 req and ack, 3 ack only, 4 both low after a read
  int         reg_phase_cycles = 0;

  function automatic int random_address();
    int roll;
    roll = rnd(100);
    if (roll < 35)
      return rnd(ENTRIES);
    if (roll < 60)
      return 'h40 + rnd(ENTRIES);
    if (roll < 92)
      return 'h80 + rnd(11);
    return rnd(256);
  endfunction

  task automatic reg_step();
    logic        ack;
    logic [31:0] data;
    int          phase;
    int          address;

    reg_cyc = reg_edge_count;

    // in reset
    if (!reg_rst_n) begin
      if (!reg_in_reset) begin
        reg_in_reset = 1;
        if (reg_state == R_WAIT_ACK && rd_from_script)
          reg_script.push_front(rd_addr);
      end
      // the outputs are cleared by the first reg_clk edge of the reset
      if (reg_cyc >= 3 && reg_cyc > reg_reset_edge) begin
        if (reg_ack !== 1'b0)
          fail("reg_ack high during register-port reset");
        if (reg_rdata !== '0)
          fail("reg_rdata not zero during register-port reset");
      end
      reg_req    = 1'b0;
      reg_state  = R_IDLE;
      rd_active  = 0;
      rd_expect  = -1;
      prev_ack   = 0;
      prev_rdata = '0;
      reg_phase  = 0;
      -> reg_done;
      return;
    end
    reg_in_reset = 0;

    ack  = reg_ack;
    data = reg_rdata;
    if ($isunknown(ack)) begin
      fail("reg_ack unknown");
      ack = 1'b0;
    end

    // handshake checks
    if (ack && !prev_ack) begin
      if (reg_state != R_WAIT_ACK)
        fail("reg_ack rose with no request");
      else if (reg_cyc - req_cyc < 2)
        fail("reg_ack rose one cycle after reg_req, a stale acknowledge");
      if (!rst_n && $realtime - core_reset_time > 5.5 * reg_period_ns)
        fail("reg_ack rose while the core has been in reset for more than five reg_clk cycles");
    end
    if (!ack && prev_ack && reg_req)
      fail("reg_ack fell while reg_req is high");
    if (data !== prev_rdata && !(reg_state == R_WAIT_ACK))
      fail($sformatf("reg_rdata changed from %0d to %0d outside a read", prev_rdata, data));

    // requester
    case (reg_state)
      R_WAIT_ACK: begin
        if (ack) begin
          if (trace)
            $display("%0d reg ack 0x%02h data %0d", cyc, rd_addr, data);
          read_check(data);
          if (rd_from_script)
            script_done++;
          reg_count = rnd(reg_hold_max + 1);
          reg_state = R_HOLD;
        end else if (rst_n && $realtime - (req_time > core_release_time ? req_time : core_release_time)
                     > 40 * reg_period_ns) begin
          fail($sformatf("no reg_ack 40 reg_clk cycles after the request for 0x%02h", rd_addr));
          req_time = $realtime;
        end
      end
      R_WAIT_LOW: begin
        if (!ack) begin
          reg_count = rnd(reg_gap_max + 1);
          reg_state = R_GAP;
        end
      end
      default: ;
    endcase
    if (reg_state == R_HOLD) begin
      if (reg_count == 0) begin
        reg_req   = 1'b0;
        reg_state = R_WAIT_LOW;
      end else begin
        reg_count--;
      end
    end
    if (reg_state == R_GAP) begin
      if (reg_count == 0 || reg_script.size() > 0)
        reg_state = R_IDLE;
      else
        reg_count--;
    end
    if (reg_state == R_IDLE && !ack && (reg_script.size() > 0 || (reg_random && pct(50)))) begin
      rd_from_script = reg_script.size() > 0;
      if (rd_from_script)
        address = reg_script.pop_front();
      else
        address = random_address();
      reg_addr  = 8'(address);
      reg_req   = 1'b1;
      req_cyc   = reg_cyc;
      req_time  = $realtime;
      reg_state = R_WAIT_ACK;
      if (trace)
        $display("%0d reg request 0x%02h", cyc, address);
      read_start(address);
    end

    // phase of the transfer at the pins, for the reset runs
    phase = reg_req ? (ack ? 2 : 1) : (ack ? 3 : (reg_state == R_GAP ? 4 : 0));
    if (phase == reg_phase)
      reg_phase_cycles++;
    else
      reg_phase_cycles = 0;
    reg_phase  = phase;
    prev_ack   = ack;
    prev_rdata = data;
    -> reg_done;
  endtask

  always @(negedge reg_clk)
    reg_step();

  // SEQUENCE HELPERS
  task automatic cycles(int count);
    repeat (count) @(core_done);
  endtask

  task automatic reg_read(int address, longint expect_value = -1);
    int target;
    target = script_done + 1;
    reg_script.push_back(address);
    while (script_done < target) begin
      @(reg_done);
      if (reg_state == R_WAIT_ACK && rd_from_script && rd_addr == address)
        rd_expect = expect_value;
    end
  endtask

  task automatic wait_pending_empty(int limit);
    int count;
    count = 0;
    while ((pending.size() > 0 || offered) && count < limit) begin
      @(core_done);
      count++;
    end
    if (count >= limit)
      fail("groups still inside the renamer after the wait");
  endtask

  // Stops decode and flushes, and lets the back end finish every micro-op.
  task automatic quiesce(int limit = 4000);
    int count;
    decode_hold           = 1;
    branch_flush_permille = 0;
    full_flush_permille   = 0;
    storm_left            = 0;
    force_flush           = 0;
    hold_retire           = 0;
    hold_branches         = 0;
    hold_free             = 0;
    free_eight_only       = 0;
    drain_hold            = 0;
    free_pct              = 100;
    count = 0;
    while ((pending.size() > 0 || offered || rob.size() > 0 || free_queue.size() > 0
            || wb_queue.size() > 0 || dsp_occupied > 0 || credit_owed > 0) && count < limit) begin
      @(core_done);
      count++;
    end
    if (count >= limit)
      fail("back end did not drain");
    cycles(8);
  endtask

  // Core reset at its minimum length, asserted and released between edges
  task automatic core_reset_pulse(int length = 64);
    real offset;
    offset = (0.1 + 0.8 * rnd(1000) / 1000.0) * period_ns;
    #(offset * 1ns);
    rst_n           = 1'b0;
    core_reset_time = $realtime;
    #1ps;
    check_reset_outputs("at the assertion of rst_n");
    repeat (length) @(posedge clk);
    #((0.15 + 0.2 * rnd(1000) / 1000.0) * period_ns * 1ns);
    rst_n              = 1'b1;
    core_release_cycle = edge_count;
    core_release_time  = $realtime;
  endtask

  task automatic reg_reset_pulse(int length = 8);
    real offset;
    offset = (0.1 + 0.8 * rnd(1000) / 1000.0) * reg_period_ns;
    #(offset * 1ns);
    reg_rst_n      = 1'b0;
    reg_reset_edge = reg_edge_count;
    repeat (length) @(posedge reg_clk);
    #((0.15 + 0.2 * rnd(1000) / 1000.0) * reg_period_ns * 1ns);
    reg_rst_n = 1'b1;
  endtask

  // Waits until the register port is in a phase, a given number of reg_clk
  // cycles into it.
  task automatic wait_reg_phase(int phase, int offset);
    int count;
    count = 0;
    while (!(reg_phase == phase && reg_phase_cycles >= offset) && count < 400) begin
      @(reg_done);
      count++;
    end
    if (count >= 400)
      fail($sformatf("register port never reached phase %0d", phase));
  endtask

  // End-of-run checks with the back end drained
  task automatic final_checks();
    quiesce();
    if (model.free_tags() != NUM_PREGS - model.distinct_mapped())
      fail($sformatf("bench: %0d free tags in the model, %0d expected", model.free_tags(),
                     NUM_PREGS - model.distinct_mapped()));
    reg_read('h86);
    reg_read('h87);
    reg_read('h80);
    reg_read('h81);
    reg_read('h88, NUM_PREGS);
    reg_read('h89, model.word('h89));
    reg_read('h8a, model.word('h8a));
    for (int i = 'h82; i <= 'h85; i++)
      reg_read(i);
  endtask

  task automatic start_traffic();
    decode_hold = 0;
    wait (rst_n && fill_done);
    cycles(1);
  endtask

  // TESTS
  task automatic test_workload();
    longint start_groups;
    int     window = 2000;

    reg_random     = 0;
    check_latency  = 1;
    check_flush_time = 1;
    snap_pct       = 20;
    wb_min         = 1;
    wb_max         = 6;
    free_delay_max = 2;
    start_traffic();
    cycles(300);

    // measurement window
    start_groups  = window_groups;
    window_open   = 1;
    cycles(window);
    window_open   = 0;
    $display("FIGURE groups_per_kcycle %0d", (window_groups - start_groups) * 1000 / window);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (window_groups - start_groups < window)
      fail($sformatf("%0d groups dispatched in a window of %0d cycles", window_groups - start_groups, window));

    // flush recovery
    for (int i = 0; i < 6; i++) begin
      force_flush = (i % 2 == 0) ? 1 : 2;
      cycles(40);
    end
    if (flush_figure_max < 0)
      fail("no flush recovery was measured");
    $display("FIGURE flush_cycles %0d", flush_figure_max);

    final_checks();
    if (stall_previous[0] != 0 || stall_previous[1] != 0 || stall_previous[2] != 0)
      fail("stall counters moved in a run with ample tags, snapshots and credits");
    if (stall_previous[3] == 0 || stall_previous[3] > 5 * flush_count)
      fail($sformatf("stall_flush reads %0d after %0d flushes", stall_previous[3], flush_count));
  endtask

  task automatic test_deps();
    dec_group_t group;

    arch_range    = 4;
    slot_pct      = 95;
    src_pct       = 90;
    dst_pct       = 85;
    flag_read_pct = 60;
    suppress_pct  = 40;
    wb_min        = 1;
    wb_max        = 4;
    snap_pct      = 30;
    check_flush_time = 1;

    // a writer, a reader of it, a suppressed writer and flag readers
    group = '0;
    group.uop_valid = 8'hff;
    for (int slot = 0; slot < 8; slot++) begin
      group.src_valid[3*slot] = 1'b1;
      group.src_arch[15*slot +: 5] = 5'd1;
      group.dst_valid[slot] = slot % 2 == 0;
      group.dst_arch[5*slot +: 5] = 5'd1;
      group.cf_read[slot] = 1'b1;
      group.oszap_read[slot] = 1'b1;
      group.cf_write[slot] = slot == 0 || slot == 5;
      group.oszap_write[slot] = slot == 2;
    end
    start_traffic();
    repeat (4)
      directed.push_back(group);
    group.dst_valid = 8'h0f;
    group.cf_write  = 8'h00;
    group.oszap_write = 8'h80;
    directed.push_back(group);
    cycles(400);

    // one register for everything
    arch_range = 1;
    cycles(300);
    arch_range = 3;
    branch_flush_permille = 15;
    full_flush_permille   = 3;
    cycles(1500);

    // snapshot on every slot, with writers of one entry before and after it
    quiesce();
    flush_youngest = 1;
    for (int arch = 0; arch < 32; arch++)
      for (int slot = 0; slot < 8; slot++)
        snapshot_entry_case(arch, slot);
    flush_youngest = 0;
    final_checks();
  endtask

  // Every slot writes one register and both flag groups, and the group takes
  // its snapshot at snap_slot. A branch flush to that snapshot must give the
  // next reader the tag of snap_slot itself.
  task automatic snapshot_entry_case(int arch, int snap_slot);
    dec_group_t writers;
    dec_group_t reader;

    writers = '0;
    for (int slot = 0; slot < 8; slot++) begin
      writers.uop_valid[slot]       = 1'b1;
      writers.dst_valid[slot]       = 1'b1;
      writers.dst_arch[5*slot +: 5] = 5'(arch);
      writers.cf_write[slot]        = 1'b1;
      writers.oszap_write[slot]     = 1'b1;
    end
    writers.snap[snap_slot] = 1'b1;
    hold_branches = 1;
    directed.push_back(writers);
    cycles(1);
    wait_pending_empty(100);

    force_flush = 1;
    cycles(1);
    if (force_flush != 0)
      fail($sformatf("bench: no branch flush for the snapshot on slot %0d", snap_slot));

    reader = '0;
    reader.uop_valid[0]  = 1'b1;
    reader.src_valid[0]  = 1'b1;
    reader.src_arch[4:0] = 5'(arch);
    reader.cf_read[0]    = 1'b1;
    reader.oszap_read[0] = 1'b1;
    directed.push_back(reader);
    cycles(1);
    wait_pending_empty(100);

    // the restored snapshot stays held until its branch retires
    hold_branches = 0;
    for (int wait_cycles = 0; wait_cycles < 100 && held.size() > 0; wait_cycles++)
      cycles(1);
  endtask

  task automatic test_stall_tag();
    slot_pct       = 95;
    dst_pct        = 95;
    arch_range     = 16;
    snap_pct       = 10;
    free_width     = 2;
    free_pct       = 50;
    free_delay_max = 1;
    start_traffic();
    cycles(800);

    // bursts after a long hold, then a trickle near empty
    for (int i = 0; i < 3; i++) begin
      hold_free = 1;
      cycles(250);
      hold_free  = 0;
      free_width = 8;
      free_pct   = 100;
      cycles(60);
      free_width = 1 + rnd(2);
      free_pct   = 40;
      branch_flush_permille = 10;
      cycles(300);
      branch_flush_permille = 0;
    end
    final_checks();
    if (stall_previous[0] == 0)
      fail("stall_tag did not count in a run that starves tags");
    if (min_free_tags > 7)
      fail($sformatf("the free list never came below %0d tags", min_free_tags));
  endtask

  task automatic test_stall_snap();
    slot_pct   = 35;
    snap_pct   = 100;
    dst_pct    = 60;
    wb_max     = 10;
    start_traffic();
    cycles(300);

    for (int i = 0; i < 3; i++) begin
      hold_branches = 1;
      cycles(250);
      // all 64 held with the next branch waiting in rename
      if (i == 0) begin
        decode_hold = 1;
        cycles(30);
        reg_read('h87, 0);
        decode_hold = 0;
      end
      hold_branches = 0;
      branch_flush_permille = i == 2 ? 20 : 0;
      cycles(150);
    end
    // a branch flush to every snapshot id
    hold_branches         = 1;
    flush_any_branch      = 1;
    branch_flush_permille = 60;
    for (int i = 0; i < 30 && restored_ids.sum() with (int'(item)) < 64; i++) begin
      hold_branches = i % 3 != 2;
      cycles(100);
    end
    if (restored_ids.sum() with (int'(item)) < 64)
      fail($sformatf("branch flushes restored only %0d of the 64 snapshot ids", restored_ids.sum() with (int'(item))));
    hold_branches = 0;
    branch_flush_permille = 0;

    final_checks();
    if (stall_previous[1] == 0)
      fail("stall_snapshot did not count in a run that holds 64 snapshots");
  endtask

  task automatic test_stall_credit();
    dsp_depth  = 4;
    arch_range = 8;
    wb_min     = 1;
    wb_max     = 90;
    snap_pct   = 20;
    start_traffic();
    for (int i = 0; i < 10; i++) begin
      drain_hold = 1;
      cycles(80 + rnd(120));
      if (i % 3 == 2)
        force_flush = 1;
      drain_hold = 0;
      drain_pct  = 20 + rnd(80);
      cycles(60 + rnd(60));
    end
    final_checks();
    if (stall_previous[2] == 0)
      fail("stall_credit did not count in a run with credit stalls");
    if (credit_full_cycles < 500)
      fail($sformatf("the dispatch buffer was full for only %0d cycles", credit_full_cycles));
  endtask

  task automatic test_free_lanes();
    int mapped   [MAX_TAGS];
    int free_now;
    int group_count;
    longint groups_before;

    slot_pct       = 95;
    dst_pct        = 95;
    wb_max         = 4;
    free_delay_max = 1;
    start_traffic();
    cycles(100);

    // build a backlog, then return eight tags every cycle
    for (int i = 0; i < 3; i++) begin
      hold_free = 1;
      while (free_queue.size() < 230 && model.free_tags() > 40)
        cycles(1);
      hold_free       = 0;
      free_eight_only = 1;
      while (free_queue.size() >= 8)
        cycles(1);
      free_eight_only = 0;
      cycles(50);
    end

    if (eight_lane_cycles < 100)
      fail($sformatf("all eight free lanes were used in only %0d cycles", eight_lane_cycles));

    // every tag comes back
    quiesce();
    free_now = NUM_PREGS - model.distinct_mapped();
    reg_read('h86, free_now);
    foreach (mapped[t])
      mapped[t] = 0;
    foreach (model.spec_map[e])
      mapped[model.spec_map[e]] = 1;

    // and every free tag is handed out exactly once
    hold_retire = 1;
    hold_free   = 1;
    group_count = (free_now + 7) / 8;
    for (int i = 0; i < group_count; i++)
      directed.push_back(writer_group(i == group_count - 1 ? free_now - 8 * i : 8, 0));
    groups_before = dispatches;
    while (dispatches < groups_before + group_count && cyc < cycle_cap - 200)
      cycles(1);
    if (model.free_tags() != 0)
      fail($sformatf("bench: %0d tags left after handing out the free list", model.free_tags()));
    foreach (rob[i])
      if (rob[i].has_tag)
        mapped[rob[i].tag] += 2;
    for (int t = 0; t < NUM_PREGS; t++)
      if (mapped[t] == 0)
        fail($sformatf("tag %0d neither mapped nor handed out", t));
    directed.push_back(writer_group(1, 0));
    cycles(100);
    if (pending.size() == 0 && !offered)
      fail("a group was renamed with the free list empty");
    hold_retire = 0;
    hold_free   = 0;
    final_checks();
  endtask

  task automatic test_flush_storm();
    dsp_depth             = 2;
    drain_pct             = 70;
    arch_range            = 6;
    snap_pct              = 40;
    wb_min                = 1;
    wb_max                = 6;
    late_squash_wb        = 1;
    retire_gaps           = 1;
    branch_flush_permille = 40;
    full_flush_permille   = 10;
    start_traffic();
    for (int i = 0; i < 6; i++) begin
      cycles(100);
      storm_left = 2 + rnd(4);
    end

    // flushes while waiting for credits
    drain_hold = 1;
    cycles(40);
    storm_left = 3;
    cycles(40);
    drain_hold = 0;
    cycles(100);

    // flushes while waiting for tags
    hold_free = 1;
    while (model.free_tags() > 30)
      cycles(1);
    cycles(60);
    storm_left = 2;
    cycles(30);
    hold_free = 0;
    cycles(100);

    // flushes while waiting for snapshots
    branch_flush_permille = 0;
    full_flush_permille   = 0;
    snap_pct      = 100;
    hold_branches = 1;
    cycles(300);
    force_flush = 1;
    cycles(20);
    force_flush = 1;
    cycles(20);
    hold_branches = 0;
    snap_pct      = 40;
    branch_flush_permille = 60;
    full_flush_permille   = 15;
    cycles(600);

    // flushes at the tail of the free list in a cycle that returns a row of tags
    branch_flush_permille = 0;
    full_flush_permille   = 0;
    for (int i = 0; i < 12; i++) begin
      hold_free = 1;
      for (int wait_cycles = 0; wait_cycles < 300 && model.free_tags() > 12; wait_cycles++)
        cycles(1);
      decode_hold = 1;
      for (int wait_cycles = 0; wait_cycles < 150 && rob.size() > 4; wait_cycles++)
        cycles(1);
      // six tags in the staging row, so that the burst fills two rows
      free_width = 1;
      for (int wait_cycles = 0; wait_cycles < 20 && model.tail % 7 != 6; wait_cycles++) begin
        hold_free = 0;
        cycles(1);
        hold_free = 1;
      end
      free_width      = 8;
      free_eight_only = 1;
      hold_free       = 0;
      force_flush     = i % 3 == 0 ? 1 : 2;
      cycles(1);
      free_eight_only = 0;
      decode_hold     = 0;
      cycles(20);
    end

    // restores into the tail row in the cycle that writes it
    for (int i = 0; i < 6; i++)
      tail_row_flush(i % 2 == 1);
    force_flush           = 0;
    branch_flush_permille = 60;

    // both credits are still there
    check_credits();
    final_checks();
    if (back_to_back_flushes < 10 || late_squashed_writebacks < 20)
      fail($sformatf("%0d flushes in consecutive cycles and %0d squashed writebacks after a flush",
                     back_to_back_flushes, late_squashed_writebacks));
  endtask

  // The restored head lies in the row that staging is filling, and that row
  // goes to the macros in the restart cycle. A one-tag group taken in the
  // cycle after the flush must still keep the flush_cycles figure.
  task automatic tail_row_flush(bit full);
    dec_group_t branch;
    int         free_now;
    longint     groups_before;

    quiesce();
    hold_free = 1;

    // hand out every free tag
    free_now = model.free_tags();
    while (free_now > 0) begin
      directed.push_back(writer_group(free_now < 8 ? free_now : 8, 0));
      free_now -= 8;
    end
    for (int wait_cycles = 0; wait_cycles < 2000 && (directed.size() > 0 || pending.size() > 0 || offered
                                                      || rob.size() > 0); wait_cycles++)
      cycles(1);
    if (model.free_tags() != 0 || rob.size() != 0)
      fail($sformatf("bench: %0d free tags and %0d micro-ops left before the tail-row flush",
                     model.free_tags(), rob.size()));

    // six tags in staging, all of them after the head
    free_width = 1;
    for (int wait_cycles = 0; wait_cycles < 20 && model.tail % 7 != 6; wait_cycles++) begin
      hold_free = 0;
      cycles(1);
      hold_free = 1;
    end
    free_width = 8;

    // a branch on the head position
    hold_branches = 1;
    if (!full) begin
      branch = '0;
      branch.uop_valid[0] = 1'b1;
      branch.snap[0]      = 1'b1;
      directed.push_back(branch);
      cycles(1);
      wait_pending_empty(100);
    end
    cycles(4);

    // A branch flush restarts in cycle 1 and a full flush in cycle 2, so the
    // burst of returned tags goes one cycle earlier for a branch.
    free_eight_only = 1;
    hold_free       = 0;
    if (!full) begin
      cycles(1);
      hold_free = 1;
    end
    force_flush = full ? 2 : 1;
    cycles(1);
    hold_free       = 1;
    free_eight_only = 0;
    if (force_flush != 0 || flush_last != cyc)
      fail("bench: tail-row flush not taken");

    // one writer as the first new-path group
    groups_before    = dispatches;
    check_flush_time = 1;
    directed.push_back(writer_group(1, 0));
    cycles(1);
    wait_pending_empty(40);
    check_flush_time = 0;
    if (dispatches != groups_before + 1)
      fail($sformatf("%0d groups dispatched after the tail-row flush, one expected", dispatches - groups_before));
    hold_branches = 0;
    hold_free     = 0;
    decode_hold   = 0;
  endtask

  // With dispatch stalled, exactly dsp_depth groups may leave.
  task automatic check_credits();
    longint start_count;
    quiesce();
    drain_hold = 1;
    start_count = dispatches;
    for (int i = 0; i <= dsp_depth; i++)
      directed.push_back(writer_group(1 + rnd(8), 0));
    cycles(60);
    if (dispatches - start_count != dsp_depth)
      fail($sformatf("%0d groups left with the dispatch buffer of %0d stalled", dispatches - start_count, dsp_depth));
    drain_hold = 0;
    cycles(30);
  endtask

  task automatic test_full_flush();
    longint start_count;

    snap_pct     = 50;
    retire_width = 3;
    retire_full_width = 0;
    wb_max       = 12;
    start_traffic();
    cycles(200);
    for (int i = 0; i < 15; i++) begin
      force_flush = 3;
      cycles(50 + rnd(40));
      if (force_flush != 0)
        fail("no retirement in a cycle to pair with a full flush");
      force_flush = 0;
    end

    // after a full flush all 64 snapshots are free
    hold_branches = 1;
    decode_hold   = 1;
    cycles(20);
    force_flush = 2;
    cycles(1);
    wait_pending_empty(100);
    start_count = dispatches;
    for (int i = 0; i < 64; i++)
      directed.push_back(writer_group(1 + rnd(3), 1));
    while (dispatches < start_count + 64 && cyc < cycle_cap - 200)
      cycles(1);
    cycles(10);
    reg_read('h87, 0);
    directed.push_back(writer_group(1, 1));
    cycles(100);
    if (dispatches != start_count + 64)
      fail($sformatf("%0d branch groups dispatched after a full flush, 64 expected", dispatches - start_count));
    hold_branches = 0;
    cycles(100);
    if (dispatches != start_count + 65)
      fail("the 65th branch group was not dispatched after a release");
    retire_width = 8;
    retire_full_width = 1;
    decode_hold = 0;
    snap_pct    = 40;
    full_flush_permille = 8;
    branch_flush_permille = 8;
    cycles(600);
    final_checks();
  endtask

  task automatic test_reset_core();
    dsp_depth   = 2;
    drain_pct   = 80;
    reg_hold_max = 3;
    reg_gap_max  = 6;
    branch_flush_permille = 10;
    start_traffic();
    cycles(200);

    // stalls of every kind, then a reset that clears every counter
    snap_pct      = 100;
    slot_pct      = 30;
    hold_branches = 1;
    cycles(250);
    hold_branches = 0;
    snap_pct      = 20;
    slot_pct      = 85;
    cycles(50);
    drain_hold = 1;
    cycles(60);
    drain_hold = 0;
    hold_free  = 1;
    for (int wait_cycles = 0; wait_cycles < 400 && model.free_tags() > 10; wait_cycles++)
      cycles(1);
    cycles(30);
    hold_free   = 0;
    force_flush = 1;
    cycles(50);
    reg_random = 0;
    for (int a = 'h80; a <= 'h85; a++) begin
      reg_read(a);
      if (last_read_data == 0)
        fail($sformatf("register 0x%02h still 0 before the reset that must clear it", a));
    end
    decode_hold = 1;
    reg_random  = 0;
    core_reset_pulse();
    wait (fill_done);
    cycles(5);
    for (int a = 'h80; a <= 'h85; a++)
      reg_read(a, 0);
    decode_hold = 0;
    reg_random  = 1;
    cycles(100);

    for (int i = 0; i < 8; i++) begin
      case (i)
        0: wait_reg_phase(1, 0);
        1: wait_reg_phase(1, 3);
        2: wait_reg_phase(2, 0);
        3: wait_reg_phase(3, 0);
        4: wait_reg_phase(4, 0);
        default: cycles(rnd(200));
      endcase
      reg_random = 0;
      core_reset_pulse();
      reg_script.push_back(random_address());
      wait (fill_done);
      cycles(150 + rnd(100));
      reg_random = 1;
    end
    check_credits();
    final_checks();
  endtask

  task automatic test_reset_reg();
    reg_hold_max = 3;
    reg_gap_max  = 6;
    branch_flush_permille = 5;
    start_traffic();
    cycles(100);
    for (int i = 0; i < 10; i++) begin
      case (i % 5)
        0: wait_reg_phase(1, 0);
        1: wait_reg_phase(1, 2 + rnd(3));
        2: wait_reg_phase(2, rnd(2));
        3: wait_reg_phase(3, 0);
        default: wait_reg_phase(4, rnd(3));
      endcase
      reg_random = 0;
      reg_reset_pulse();
      reg_script.push_back(random_address());
      reg_script.push_back(random_address());
      cycles(100);
      reg_random = 1;
      cycles(100 + rnd(100));
    end
    final_checks();
  endtask

  task automatic test_reset_both();
    real core_delay;
    real reg_delay;
    dsp_depth = 2;
    reg_hold_max = 3;
    reg_gap_max  = 6;
    branch_flush_permille = 10;
    start_traffic();
    cycles(150);
    for (int i = 0; i < 8; i++) begin
      case (i % 4)
        0: begin core_delay = 0.0;  reg_delay = 0.0;  end
        1: begin core_delay = 0.0;  reg_delay = 20.0 + rnd(50); end
        2: begin core_delay = 20.0 + rnd(50); reg_delay = 0.0;  end
        default: begin core_delay = 0.0; reg_delay = 85.0 + rnd(20); end
      endcase
      wait_reg_phase(1 + rnd(4), 0);
      reg_random = 0;
      fork
        begin
          #(core_delay * 1ns);
          core_reset_pulse();
        end
        begin
          #(reg_delay * 1ns);
          reg_reset_pulse();
        end
      join
      reg_script.push_back(random_address());
      wait (fill_done);
      cycles(150 + rnd(100));
      reg_random = 1;
    end
    check_credits();
    final_checks();
  endtask

  task automatic test_regport();
    int unused [7] = '{'h22, 'h3f, 'h62, 'h7f, 'h8b, 'hc3, 'hff};
    reg_random  = 0;
    reg_gap_max = 0;
    reg_hold_max = 1;
    branch_flush_permille = 10;
    full_flush_permille   = 2;
    start_traffic();
    cycles(200);

    // retirement map and counters while traffic runs
    for (int e = 0; e < ENTRIES; e++)
      reg_read('h40 + e);
    for (int a = 'h80; a <= 'h8a; a++)
      reg_read(a);
    foreach (unused[i])
      reg_read(unused[i], 0);

    // speculative map and free counts at a quiet point
    decode_hold = 1;
    branch_flush_permille = 0;
    full_flush_permille   = 0;
    wait_pending_empty(200);
    cycles(10);
    for (int e = 0; e < ENTRIES; e++)
      reg_read(e);
    reg_read('h86);
    reg_read('h87);
    decode_hold = 0;
    cycles(300);
    flush_counter_checks();
    final_checks();
  endtask

  // FLUSH COUNTERS
  task automatic flush_counter_checks();
    dec_group_t branch;
    int         outcome;
    int         outcomes [2][2];
    int         address;
    int         other;

    // unused addresses and both counts while flushes of both kinds run
    snap_pct              = 40;
    branch_flush_permille = 40;
    full_flush_permille   = 15;
    decode_hold           = 0;
    for (int a = 'h8b; a <= 'hff; a++) begin
      reg_read(a, 0);
      if (a % 8 == 0) begin
        reg_read('h89);
        reg_read('h8a);
      end
    end
    quiesce();
    if (model.branch_flushes < 20 || model.full_flushes < 10)
      fail($sformatf("bench: only %0d branch and %0d full flushes before the count check",
                     model.branch_flushes, model.full_flushes));
    reg_read('h89, model.word('h89));
    reg_read('h8a, model.word('h8a));

    // Reads of each counter meet one flush of its kind at every offset from
    // 0 to 15 core cycles after the request, so some flush lands on the edge
    // that takes the word.
    foreach (outcomes[kind, value])
      outcomes[kind][value] = 0;
    hold_branches = 1;
    branch = writer_group(1, 1);
    directed.push_back(branch);
    cycles(1);
    wait_pending_empty(100);
    cycles(8);
    for (int offset = 0; offset < 16; offset++) begin
      read_meets_flush('h89, offset, outcome);
      if (outcome >= 0)
        outcomes[0][outcome]++;
    end
    quiesce();
    for (int offset = 0; offset < 16; offset++) begin
      read_meets_flush('h8a, offset, outcome);
      if (outcome >= 0)
        outcomes[1][outcome]++;
    end
    $display("reads across a flush: 0x89 old %0d new %0d, 0x8a old %0d new %0d",
             outcomes[0][0], outcomes[0][1], outcomes[1][0], outcomes[1][1]);
    for (int kind = 0; kind < 2; kind++)
      if (outcomes[kind][0] == 0 || outcomes[kind][1] == 0)
        fail($sformatf("register 0x%02h gave the old count %0d times and the new one %0d times across a flush",
                       'h89 + kind, outcomes[kind][0], outcomes[kind][1]));
    quiesce();

    // A register-port reset keeps both counts, and a request raised in the
    // first reg_clk cycle after it is answered with them.
    for (int i = 0; i < 2; i++) begin
      address = i == 0 ? 'h89 : 'h8a;
      other   = i == 0 ? 'h8a : 'h89;
      if (model.word(address) == 0)
        fail($sformatf("bench: register 0x%02h is 0 before the register-port reset", address));
      wait_reg_idle();
      reg_reset_pulse();
      first_read(address, model.word(address), $realtime);
      reg_read(other, model.word(other));
    end

    // core resets in mid-traffic, with flushes at the pins until the block
    // leaves reset, clear both counts
    for (int i = 0; i < 2; i++) begin
      address = i == 0 ? 'h89 : 'h8a;
      other   = i == 0 ? 'h8a : 'h89;
      decode_hold           = 0;
      branch_flush_permille = 40;
      full_flush_permille   = 15;
      cycles(300);
      flush_both_kinds();
      for (int a = 'h89; a <= 'h8a; a++) begin
        reg_read(a);
        if (last_read_data == 0)
          fail($sformatf("register 0x%02h still 0 before the reset that must clear it", a));
      end
      wait_reg_idle();
      reset_flushes = 1;
      core_reset_pulse();
      decode_hold = 1;
      first_read(address, 0, core_release_time);
      reg_read(other, 0);
      wait (fill_done);
      cycles(20);
      reset_flushes = 0;
      reg_read('h89, 0);
      reg_read('h8a, 0);
    end

    // and counting starts again
    decode_hold           = 0;
    branch_flush_permille = 40;
    full_flush_permille   = 15;
    cycles(300);
    flush_both_kinds();
    quiesce();
    if (model.branch_flushes == 0 || model.full_flushes == 0)
      fail("bench: no flush of each kind after the core reset");
    reg_read('h89, model.word('h89));
    reg_read('h8a, model.word('h8a));
    branch_flush_permille = 0;
    full_flush_permille   = 0;
    decode_hold           = 0;
  endtask

  // One flush of the counter's kind, offset core cycles after reg_req rises.
  // Outcome 0 is the old count, 1 the new one, and -1 a flush after the
  // acknowledge. A branch flush needs a held snapshot.
  task automatic read_meets_flush(int address, int offset, output int outcome);
    longint old_count;
    int     target;
    bit     in_read;

    // past the port's own four idle cycles, so that the word is taken at a
    // fixed distance from the request
    wait_reg_idle();
    repeat (6)
      @(reg_done);
    old_count = model.word(address);
    target = script_done + 1;
    reg_script.push_back(address);
    while (!(reg_state == R_WAIT_ACK && rd_from_script))
      @(reg_done);
    cycles(offset);
    force_flush = address == 'h89 ? 1 : 2;
    cycles(1);
    if (force_flush != 0 || flush_last != cyc)
      fail($sformatf("bench: no flush taken during the read of 0x%02h", address));
    force_flush = 0;
    in_read     = rd_active;
    while (script_done < target)
      @(reg_done);
    if (!in_read)
      outcome = -1;
    else if (last_read_data == old_count)
      outcome = 0;
    else if (last_read_data == ((old_count + 1) & 64'hffff_ffff))
      outcome = 1;
    else begin
      outcome = -1;
      fail($sformatf("register 0x%02h read %0d across one flush, expected %0d or %0d", address,
                     last_read_data, old_count, old_count + 1));
    end
  endtask

  task automatic flush_both_kinds();
    force_flush = 2;
    cycles(20);
    force_flush = 1;
    for (int wait_cycles = 0; wait_cycles < 100 && force_flush != 0; wait_cycles++)
      cycles(1);
    force_flush = 0;
  endtask

  // Reads with an exact expectation and checks that the request was raised
  // in the first reg_clk cycle after a reset ended.
  task automatic first_read(int address, longint expect_value, realtime released);
    reg_read(address, expect_value);
    if (req_time - released > reg_period_ns)
      fail($sformatf("bench: request for 0x%02h raised %0.1f ns after the reset ended", address, req_time - released));
  endtask

  task automatic wait_reg_idle();
    while (reg_state != R_IDLE || reg_ack !== 1'b0 || reg_script.size() > 0)
      @(reg_done);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(rnd32());
    model = new(NUM_PREGS);
    grant_left = dsp_depth;

    // reg_clk edges fall between clk edges, at a phase that varies with the seed
    reg_phase_ns = (rnd(16) + 0.37) * period_ns / 2.0;
    fork
      forever #(period_ns / 2.0 * 1ns) clk = ~clk;
      begin
        #(reg_phase_ns * 1ns);
        forever #(reg_period_ns / 2.0 * 1ns) reg_clk = ~reg_clk;
      end
    join_none

    // both resets from time zero
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    case (test_name)
      "workload":     cycle_cap = 6000;
      "regport":      cycle_cap = 40000;
      default:        cycle_cap = 12000;
    endcase
    // the test sets its knobs before the resets end
    fork
      begin
        repeat (64) @(posedge clk);
        #(0.3 * period_ns * 1ns);
        rst_n              = 1'b1;
        core_release_cycle = edge_count;
        core_release_time  = $realtime;
      end
      begin
        repeat (8) @(posedge reg_clk);
        #(0.3 * reg_period_ns * 1ns);
        reg_rst_n = 1'b1;
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "deps":         test_deps();
      "stall_tag":    test_stall_tag();
      "stall_snap":   test_stall_snap();
      "stall_credit": test_stall_credit();
      "free_lanes":   test_free_lanes();
      "flush_storm":  test_flush_storm();
      "full_flush":   test_full_flush();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "reset_both":   test_reset_both();
      "regport":      test_regport();
      default:        fail({"unknown test ", test_name});
    endcase
    $display("test %s: %0d groups transferred, %0d dispatched, %0d flushes, %0d cycles",
             test_name, transfers, dispatches, flush_count, cyc);
    $display("reached: %0d free tags at least, %0d cycles of eight free lanes, %0d back-to-back flushes, %0d late squashed writebacks, %0d cycles without credit",
             min_free_tags, eight_lane_cycles, back_to_back_flushes, late_squashed_writebacks, credit_full_cycles);
    finish_run();
  end

endmodule
