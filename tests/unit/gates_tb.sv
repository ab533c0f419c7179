`timescale 1ns/1ps

module gates_tb;

  localparam int NUM_PREGS = 320;
  localparam int GROUPS = NUM_PREGS / 8;
  localparam int CYCLES = 8000;
  localparam int COUNTERS = 8;

  // gate numbering across the four units
  localparam int SPEC_FIRST = 0;
  localparam int RETIRE_FIRST = 34;
  localparam int BUSY_FIRST = 68;
  localparam int LOW_FIRST = BUSY_FIRST + GROUPS;
  localparam int HIGH_FIRST = LOW_FIRST + COUNTERS;
  localparam int GATES = HIGH_FIRST + COUNTERS;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst;
  logic reg_rst;

  always #0.625 clk = ~clk;
  always #5.0 reg_clk = ~reg_clk;

  // SPECULATIVE MAP
  logic [119:0] spec_read_arch;
  logic [191:0] spec_read_slot;
  logic [63:0]  spec_cf_slot;
  logic [63:0]  spec_oszap_slot;
  logic [71:0]  spec_slot_tag;
  logic [215:0] spec_read_tag;
  logic [71:0]  spec_cf_tag;
  logic [71:0]  spec_oszap_tag;
  logic         spec_update;
  logic [271:0] spec_entry_slot;
  logic [271:0] spec_snapshot_entry_slot;
  logic [305:0] spec_snapshot_map;
  logic         spec_restore;
  logic [305:0] spec_restore_map;
  logic [305:0] spec_map;

  ren_map spec_dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .read_arch          (spec_read_arch),
    .read_slot          (spec_read_slot),
    .cf_slot            (spec_cf_slot),
    .oszap_slot         (spec_oszap_slot),
    .slot_tag           (spec_slot_tag),
    .read_tag           (spec_read_tag),
    .cf_tag             (spec_cf_tag),
    .oszap_tag          (spec_oszap_tag),
    .update             (spec_update),
    .entry_slot         (spec_entry_slot),
    .snapshot_entry_slot(spec_snapshot_entry_slot),
    .snapshot_map       (spec_snapshot_map),
    .restore            (spec_restore),
    .restore_map        (spec_restore_map),
    .map                (spec_map)
  );

  // RETIREMENT MAP
  logic [7:0]   retire_valid;
  logic [7:0]   retire_dst_valid;
  logic [39:0]  retire_dst_arch;
  logic [7:0]   retire_cf_write;
  logic [7:0]   retire_oszap_write;
  logic [71:0]  retire_tag;
  logic [305:0] retire_map;

  ren_retire_map retire_dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .valid      (retire_valid),
    .dst_valid  (retire_dst_valid),
    .dst_arch   (retire_dst_arch),
    .cf_write   (retire_cf_write),
    .oszap_write(retire_oszap_write),
    .tag        (retire_tag),
    .map        (retire_map)
  );

  // BUSY TABLE
  logic [7:0]   busy_set_valid;
  logic [71:0]  busy_set_tag;
  logic [7:0]   busy_clear_valid;
  logic [71:0]  busy_clear_tag;
  logic [215:0] busy_read_tag;
  logic [23:0]  busy_read_busy;
  logic [215:0] busy_hold_tag;
  logic [23:0]  busy_hold_written;

  ren_busy #(
    .NUM_PREGS(NUM_PREGS)
  ) busy_dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .set_valid   (busy_set_valid),
    .set_tag     (busy_set_tag),
    .clear_valid (busy_clear_valid),
    .clear_tag   (busy_clear_tag),
    .read_tag    (busy_read_tag),
    .read_busy   (busy_read_busy),
    .hold_tag    (busy_hold_tag),
    .hold_written(busy_hold_written)
  );

  // REGISTER PORT COUNTERS
  logic        count_group;
  logic [3:0]  count_uops;
  logic        stall_tag;
  logic        stall_snapshot;
  logic        stall_credit;
  logic        stall_flush;
  logic        branch_flush;
  logic        full_flush;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  ren_reg_port #(
    .NUM_PREGS(NUM_PREGS)
  ) port_dut (
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .reg_req       (1'b0),
    .reg_addr      (8'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .spec_map      (spec_map),
    .retire_map    (retire_map),
    .count_group   (count_group),
    .count_uops    (count_uops),
    .stall_tag     (stall_tag),
    .stall_snapshot(stall_snapshot),
    .stall_credit  (stall_credit),
    .stall_flush   (stall_flush),
    .branch_flush  (branch_flush),
    .full_flush    (full_flush),
    .free_tags     (10'd0),
    .free_snapshots(7'd0)
  );

  // GATE ENABLES
  logic [GATES-1:0] enable;

  for (genvar entry = 0; entry < 34; entry++) begin : g_map_probe
    assign enable[SPEC_FIRST + entry] = spec_dut.g_entry[entry].u_gate.enable;
    assign enable[RETIRE_FIRST + entry] = retire_dut.g_entry[entry].u_gate.enable;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_busy_probe
    assign enable[BUSY_FIRST + group] = busy_dut.g_group[group].u_gate.enable;
  end

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter_probe
    assign enable[LOW_FIRST + counter] = port_dut.g_counter[counter].u_low_gate.enable;
    assign enable[HIGH_FIRST + counter] = port_dut.g_counter[counter].u_high_gate.enable;
  end

  // REFERENCE STATE
  logic [8:0]           spec_model [34];
  logic [8:0]           retire_model [34];
  logic [NUM_PREGS-1:0] busy_model;
  logic [31:0]          count_model [COUNTERS];
  bit                   model_valid;  // set by the first reset edge

  logic [8:0]           spec_next [34];
  logic [8:0]           retire_next [34];
  logic [NUM_PREGS-1:0] busy_next;
  logic [31:0]          count_next [COUNTERS];
  logic [GATES-1:0]     expected_enable;

  logic [8:0]           expected_read_tag [24];
  logic [8:0]           expected_cf_tag [8];
  logic [8:0]           expected_oszap_tag [8];
  logic [8:0]           expected_snapshot [34];
  logic [23:0]          expected_read_busy;
  logic [23:0]          expected_hold_written;

  int cycle;
  int open_count [GATES];
  int closed_count [GATES];

  function automatic string gate_name(int gate);
    if (gate < RETIRE_FIRST) begin
      return $sformatf("map entry %0d", gate - SPEC_FIRST);
    end else if (gate < BUSY_FIRST) begin
      return $sformatf("retirement-map entry %0d", gate - RETIRE_FIRST);
    end else if (gate < LOW_FIRST) begin
      return $sformatf("busy group %0d (tags %0d to %0d)", gate - BUSY_FIRST, 8 * (gate - BUSY_FIRST), 8 * (gate - BUSY_FIRST) + 7);
    end else if (gate < HIGH_FIRST) begin
      return $sformatf("counter %0d low byte", gate - LOW_FIRST);
    end
    return $sformatf("counter %0d upper bits", gate - HIGH_FIRST);
  endfunction

  // Only the first mismatch is printed, because $finish ends the run at the
  // end of the time step and the checks after it would repeat the cause.
  bit failed;

  task automatic fail(string text);
    if (!failed) begin
      $display("FAIL gates: cycle %0d: %s", cycle, text);
    end
    failed = 1'b1;
    $finish;
  endtask

  // SPECULATIVE MAP STIMULUS
  // A random group of eight slots, with the slot vectors that the rename
  // stage derives from it.
  task automatic drive_spec_map();
    bit         writes_dst [8];
    logic [4:0] dst_arch [8];
    bit         writes_cf [8];
    bit         writes_oszap [8];
    logic [8:0] tag [8];
    int         last_writer [34];
    int         snapshot_slot;
    int         mode;
    int         arch;
    int         found;

    for (int slot = 0; slot < 8; slot++) begin
      bit present;
      present = $urandom_range(0, 7) != 0;
      writes_dst[slot] = present && $urandom_range(0, 3) != 0;
      dst_arch[slot] = 5'($urandom);
      writes_cf[slot] = present && $urandom_range(0, 2) == 0;
      writes_oszap[slot] = present && $urandom_range(0, 1) == 0;
      tag[slot] = (writes_dst[slot] || writes_cf[slot] || writes_oszap[slot]) ? 9'($urandom_range(1, NUM_PREGS - 1)) : 9'd0;
      spec_slot_tag[9*slot +: 9] = tag[slot];
    end

    // entry writers, the last slot wins
    snapshot_slot = $urandom_range(0, 7);
    spec_entry_slot = '0;
    spec_snapshot_entry_slot = '0;
    for (int entry = 0; entry < 34; entry++) begin
      last_writer[entry] = -1;
      expected_snapshot[entry] = spec_model[entry];
    end
    for (int slot = 0; slot < 8; slot++) begin
      if (writes_dst[slot]) begin
        last_writer[dst_arch[slot]] = slot;
      end
      if (writes_cf[slot]) begin
        last_writer[32] = slot;
      end
      if (writes_oszap[slot]) begin
        last_writer[33] = slot;
      end
      if (slot == snapshot_slot) begin
        for (int entry = 0; entry < 34; entry++) begin
          if (last_writer[entry] >= 0) begin
            spec_snapshot_entry_slot[8*entry + last_writer[entry]] = 1'b1;
            expected_snapshot[entry] = tag[last_writer[entry]];
          end
        end
      end
    end
    for (int entry = 0; entry < 34; entry++) begin
      if (last_writer[entry] >= 0) begin
        spec_entry_slot[8*entry + last_writer[entry]] = 1'b1;
      end
    end

    // sources, half of them naming an earlier destination
    spec_read_slot = '0;
    for (int source = 0; source < 24; source++) begin
      int slot;
      slot = source / 3;
      arch = $urandom_range(0, 31);
      if (slot > 0 && $urandom_range(0, 1) == 0) begin
        arch = dst_arch[$urandom_range(0, slot - 1)];
      end
      spec_read_arch[5*source +: 5] = 5'(arch);
      found = -1;
      for (int writer = 0; writer < slot; writer++) begin
        if (writes_dst[writer] && dst_arch[writer] == 5'(arch)) begin
          found = writer;
        end
      end
      if (found >= 0) begin
        spec_read_slot[8*source + found] = 1'b1;
        expected_read_tag[source] = tag[found];
      end else begin
        expected_read_tag[source] = spec_model[arch];
      end
    end

    // flag readers
    spec_cf_slot = '0;
    spec_oszap_slot = '0;
    for (int slot = 0; slot < 8; slot++) begin
      expected_cf_tag[slot] = spec_model[32];
      expected_oszap_tag[slot] = spec_model[33];
      for (int writer = 0; writer < slot; writer++) begin
        if (writes_cf[writer]) begin
          spec_cf_slot[8*slot +: 8] = 8'(1 << writer);
          expected_cf_tag[slot] = tag[writer];
        end
        if (writes_oszap[writer]) begin
          spec_oszap_slot[8*slot +: 8] = 8'(1 << writer);
          expected_oszap_tag[slot] = tag[writer];
        end
      end
    end

    // A stalled group keeps its slot vectors with the update low, which is
    // the case where every gate of the map must stay closed.
    mode = $urandom_range(0, 99);
    spec_restore = mode < 5;
    spec_update = mode >= 30;
    for (int entry = 0; entry < 34; entry++) begin
      spec_restore_map[9*entry +: 9] = 9'($urandom_range(0, NUM_PREGS - 1));
    end

    for (int entry = 0; entry < 34; entry++) begin
      expected_enable[SPEC_FIRST + entry] = rst || spec_restore || (spec_update && last_writer[entry] >= 0);
      if (rst) begin
        spec_next[entry] = 9'(entry);
      end else if (spec_restore) begin
        spec_next[entry] = spec_restore_map[9*entry +: 9];
      end else if (spec_update && last_writer[entry] >= 0) begin
        spec_next[entry] = tag[last_writer[entry]];
      end else begin
        spec_next[entry] = spec_model[entry];
      end
    end
  endtask

  // RETIREMENT MAP STIMULUS
  task automatic drive_retire_map();
    bit          active;
    logic [33:0] written;

    active = $urandom_range(0, 4) != 0;
    written = '0;
    for (int entry = 0; entry < 34; entry++) begin
      retire_next[entry] = retire_model[entry];
    end

    // the fields of an idle lane are random and must be ignored
    for (int lane = 0; lane < 8; lane++) begin
      retire_valid[lane] = active && $urandom_range(0, 2) != 0;
      retire_dst_valid[lane] = $urandom_range(0, 3) != 0;
      retire_dst_arch[5*lane +: 5] = 5'($urandom);
      retire_cf_write[lane] = $urandom_range(0, 2) == 0;
      retire_oszap_write[lane] = $urandom_range(0, 1) == 0;
      retire_tag[9*lane +: 9] = 9'($urandom_range(1, NUM_PREGS - 1));
      if (retire_valid[lane]) begin
        if (retire_dst_valid[lane]) begin
          written[retire_dst_arch[5*lane +: 5]] = 1'b1;
          retire_next[retire_dst_arch[5*lane +: 5]] = retire_tag[9*lane +: 9];
        end
        if (retire_cf_write[lane]) begin
          written[32] = 1'b1;
          retire_next[32] = retire_tag[9*lane +: 9];
        end
        if (retire_oszap_write[lane]) begin
          written[33] = 1'b1;
          retire_next[33] = retire_tag[9*lane +: 9];
        end
      end
    end

    for (int entry = 0; entry < 34; entry++) begin
      expected_enable[RETIRE_FIRST + entry] = rst || written[entry];
      if (rst) begin
        retire_next[entry] = 9'(entry);
      end
    end
  endtask

  // BUSY TABLE STIMULUS
  // Half the tags fall in a band of four groups, so that sets and clears
  // meet in one group and on one tag.
  function automatic int pick_tag(int band);
    if ($urandom_range(0, 1) == 0) begin
      return $urandom_range(0, NUM_PREGS - 1);
    end
    return 8 * band + $urandom_range(0, 31);
  endfunction

  task automatic drive_busy();
    bit                   active;
    int                   band;
    logic [NUM_PREGS-1:0] set_hit;
    logic [NUM_PREGS-1:0] clear_hit;
    logic [GROUPS-1:0]    group_hit;
    int                   tag;

    active = $urandom_range(0, 9) < 7;
    band = $urandom_range(0, GROUPS - 4);
    set_hit = '0;
    clear_hit = '0;
    group_hit = '0;
    for (int port = 0; port < 8; port++) begin
      busy_set_valid[port] = active && $urandom_range(0, 1) == 0;
      busy_clear_valid[port] = active && $urandom_range(0, 1) == 0;
      busy_set_tag[9*port +: 9] = busy_set_valid[port] ? 9'(pick_tag(band)) : 9'($urandom);
      busy_clear_tag[9*port +: 9] = busy_clear_valid[port] ? 9'(pick_tag(band)) : 9'($urandom);
      if (busy_set_valid[port]) begin
        tag = int'(busy_set_tag[9*port +: 9]);
        set_hit[tag] = 1'b1;
        group_hit[tag / 8] = 1'b1;
      end
      if (busy_clear_valid[port]) begin
        tag = int'(busy_clear_tag[9*port +: 9]);
        clear_hit[tag] = 1'b1;
        group_hit[tag / 8] = 1'b1;
      end
    end

    // reads see this edge's clears but not its sets
    for (int port = 0; port < 24; port++) begin
      tag = pick_tag(band);
      busy_read_tag[9*port +: 9] = 9'(tag);
      expected_read_busy[port] = busy_model[tag] & ~clear_hit[tag];
      tag = ($urandom_range(0, 1) == 0) ? int'(busy_clear_tag[9*$urandom_range(0, 7) +: 9]) : pick_tag(band);
      busy_hold_tag[9*port +: 9] = 9'(tag);
      expected_hold_written[port] = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        if (busy_clear_valid[lane] && int'(busy_clear_tag[9*lane +: 9]) == tag) begin
          expected_hold_written[port] = 1'b1;
        end
      end
    end

    for (int group = 0; group < GROUPS; group++) begin
      expected_enable[BUSY_FIRST + group] = rst || group_hit[group];
    end

    // a set and a clear of one tag at one edge leave it busy
    busy_next = rst ? '0 : set_hit | (busy_model & ~clear_hit);
  endtask

  // COUNTER STIMULUS
  // The counting rate changes every 250 cycles, so that each counter both
  // idles and carries out of its low byte between resets.
  int count_rate;

  task automatic drive_counters();
    logic [3:0] step [COUNTERS];
    logic [8:0] low_sum;

    if (cycle % 250 == 0) begin
      count_rate = $urandom_range(0, 2);
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (counter == 1) begin
        step[counter] = (count_rate == 0 && $urandom_range(0, 1) == 0) ? 4'd0 : 4'($urandom_range(0, 8));
      end else begin
        step[counter] = 4'($urandom_range(0, 9) < 1 + 4 * count_rate);
      end
    end
    count_group = step[0][0];
    count_uops = step[1];
    stall_tag = step[2][0];
    stall_snapshot = step[3][0];
    stall_credit = step[4][0];
    stall_flush = step[5][0];
    branch_flush = step[6][0];
    full_flush = step[7][0];

    for (int counter = 0; counter < COUNTERS; counter++) begin
      low_sum = {1'b0, count_model[counter][7:0]} + {5'd0, step[counter]};
      expected_enable[LOW_FIRST + counter] = rst || step[counter] != 4'd0;
      expected_enable[HIGH_FIRST + counter] = rst || low_sum[8];
      count_next[counter] = rst ? 32'd0 : count_model[counter] + 32'(step[counter]);
    end
  endtask

  // CHECKS
  task automatic check_registers();
    for (int entry = 0; entry < 34; entry++) begin
      if (spec_map[9*entry +: 9] !== spec_model[entry]) begin
        fail($sformatf("map entry %0d holds %0d, expected %0d", entry, spec_map[9*entry +: 9], spec_model[entry]));
      end
      if (retire_map[9*entry +: 9] !== retire_model[entry]) begin
        fail($sformatf("retirement-map entry %0d holds %0d, expected %0d", entry, retire_map[9*entry +: 9], retire_model[entry]));
      end
    end
    for (int tag = 0; tag < NUM_PREGS; tag++) begin
      if (busy_dut.busy_q[tag] !== busy_model[tag]) begin
        fail($sformatf("busy bit of tag %0d is %0b, expected %0b", tag, busy_dut.busy_q[tag], busy_model[tag]));
      end
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (port_dut.count_q[counter] !== count_model[counter]) begin
        fail($sformatf("counter %0d holds %08h, expected %08h", counter, port_dut.count_q[counter], count_model[counter]));
      end
    end
  endtask

  task automatic check_enables();
    for (int gate = 0; gate < GATES; gate++) begin
      if (enable[gate] !== expected_enable[gate]) begin
        fail($sformatf("%s gate enable %b, expected %b (rst %b)", gate_name(gate), enable[gate], expected_enable[gate], rst));
      end
      if (!rst) begin
        if (enable[gate]) begin
          open_count[gate]++;
        end else begin
          closed_count[gate]++;
        end
      end
    end
  endtask

  task automatic check_reads();
    for (int source = 0; source < 24; source++) begin
      if (spec_read_tag[9*source +: 9] !== expected_read_tag[source]) begin
        fail($sformatf("map source %0d read %0d, expected %0d", source, spec_read_tag[9*source +: 9], expected_read_tag[source]));
      end
      if (busy_read_busy[source] !== expected_read_busy[source]) begin
        fail($sformatf("busy read %0d of tag %0d gave %b, expected %b", source, busy_read_tag[9*source +: 9], busy_read_busy[source], expected_read_busy[source]));
      end
      if (busy_hold_written[source] !== expected_hold_written[source]) begin
        fail($sformatf("writeback match %0d of tag %0d gave %b, expected %b", source, busy_hold_tag[9*source +: 9], busy_hold_written[source], expected_hold_written[source]));
      end
    end
    for (int slot = 0; slot < 8; slot++) begin
      if (spec_cf_tag[9*slot +: 9] !== expected_cf_tag[slot]) begin
        fail($sformatf("map cf tag of slot %0d is %0d, expected %0d", slot, spec_cf_tag[9*slot +: 9], expected_cf_tag[slot]));
      end
      if (spec_oszap_tag[9*slot +: 9] !== expected_oszap_tag[slot]) begin
        fail($sformatf("map oszap tag of slot %0d is %0d, expected %0d", slot, spec_oszap_tag[9*slot +: 9], expected_oszap_tag[slot]));
      end
    end
    for (int entry = 0; entry < 34; entry++) begin
      if (spec_snapshot_map[9*entry +: 9] !== expected_snapshot[entry]) begin
        fail($sformatf("snapshot value of entry %0d is %0d, expected %0d", entry, spec_snapshot_map[9*entry +: 9], expected_snapshot[entry]));
      end
    end
  endtask

  // RUN
  initial begin
    int seed;
    int reset_left;
    int mid_reset;
    int resets;
    int open_total;
    int checked;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    failed = 1'b0;
    model_valid = 1'b0;
    rst = 1'b1;
    reg_rst = 1'b1;
    reset_left = 4;
    resets = 1;
    mid_reset = $urandom_range(CYCLES / 4, 3 * CYCLES / 4);
    for (int gate = 0; gate < GATES; gate++) begin
      open_count[gate] = 0;
      closed_count[gate] = 0;
    end

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (model_valid) begin
        check_registers();
      end

      // resets of one to four cycles, one of them always mid-run
      if (reset_left == 0 && (cycle == mid_reset || $urandom_range(0, 1999) == 0)) begin
        reset_left = $urandom_range(1, 4);
        resets++;
      end
      rst = reset_left > 0;
      if (reset_left > 0) begin
        reset_left--;
      end
      if (cycle == 8) begin
        reg_rst = 1'b0;
      end

      drive_counters();
      drive_spec_map();
      drive_retire_map();
      drive_busy();
      #0.2;
      check_enables();
      if (model_valid) begin
        check_reads();
      end

      spec_model = spec_next;
      retire_model = retire_next;
      busy_model = busy_next;
      count_model = count_next;
      model_valid = model_valid || rst;
    end
    @(negedge clk);
    check_registers();

    // every gate must have been seen both open and closed outside reset
    open_total = 0;
    checked = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (open_count[gate] == 0 || closed_count[gate] == 0) begin
        fail($sformatf("%s gate was open in %0d and closed in %0d cycles outside reset", gate_name(gate), open_count[gate], closed_count[gate]));
      end
      open_total += open_count[gate];
      checked += open_count[gate] + closed_count[gate];
    end
    if (!failed) begin
      $display("%0d cycles, %0d resets, %0d gates, open in %0d of %0d gate cycles outside reset", CYCLES, resets, GATES, open_total, checked);
      $display("PASS gates");
    end
    $finish;
  end

endmodule
