// Eight-wide integer renamer of the x86 core, five stages from decode to dispatch.
module renamer #(
  parameter int NUM_PREGS = 320
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // DECODE
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [7:0]   dec_uop_valid,
  input  logic [23:0]  dec_src_valid,
  input  logic [119:0] dec_src_arch,
  input  logic [7:0]   dec_dst_valid,
  input  logic [39:0]  dec_dst_arch,
  input  logic [7:0]   dec_cf_read,
  input  logic [7:0]   dec_oszap_read,
  input  logic [7:0]   dec_cf_write,
  input  logic [7:0]   dec_oszap_write,
  input  logic [7:0]   dec_snap,

  // DISPATCH
  output logic         dsp_valid,
  output logic [5:0]   dsp_snap_id,
  input  logic         dsp_credit,
  output logic         dsp_credit_ready,
  output logic [7:0]   dsp_uop_valid,
  output logic [71:0]  dsp_dst_tag,
  output logic [215:0] dsp_src_tag,
  output logic [23:0]  dsp_src_ready,
  output logic [71:0]  dsp_cf_tag,
  output logic [71:0]  dsp_oszap_tag,

  // WRITEBACK
  input  logic [7:0]   wb_valid,
  input  logic [71:0]  wb_tag,

  // RETIRE
  input  logic [7:0]   ret_valid,
  input  logic [7:0]   ret_dst_valid,
  input  logic [39:0]  ret_dst_arch,
  input  logic [7:0]   ret_cf_write,
  input  logic [7:0]   ret_oszap_write,
  input  logic [71:0]  ret_tag,
  input  logic [7:0]   ret_snap_release,
  input  logic [7:0]   ret_free_valid,
  input  logic [71:0]  ret_free_tag,

  // FLUSH
  input  logic         flush_valid,
  input  logic         flush_full,
  input  logic [5:0]   flush_snap_id,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic [7:0]   reg_addr,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,  // chains are stitched in the netlist
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  typedef struct packed {
    logic [7:0]   snap;
    logic [7:0]   oszap_write;
    logic [7:0]   cf_write;
    logic [7:0]   oszap_read;
    logic [7:0]   cf_read;
    logic [39:0]  dst_arch;
    logic [7:0]   dst_valid;
    logic [119:0] src_arch;
    logic [23:0]  src_valid;
    logic [7:0]   uop_valid;
  } decode_group_t;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      total = total + {3'd0, bits[lane]};
    end
    return total;
  endfunction

  // RESETS
  logic core_rst_n;
  logic rst;
  logic reg_rst_n_sync;
  logic reg_rst;

  ren_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  ren_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_rst_n_sync)
  );

  assign rst = ~core_rst_n;
  assign reg_rst = ~reg_rst_n_sync;

  // PORT REGISTERS
  logic [7:0]  wb_valid_q;
  logic [71:0] wb_tag_q;
  logic [7:0]  ret_valid_q;
  logic [7:0]  ret_dst_valid_q;
  logic [39:0] ret_dst_arch_q;
  logic [7:0]  ret_cf_write_q;
  logic [7:0]  ret_oszap_write_q;
  logic [71:0] ret_tag_q;
  logic [7:0]  ret_snap_release_q;
  logic [7:0]  ret_free_valid_q;
  logic [71:0] ret_free_tag_q;
  logic        flush_q;
  logic        flush_full_q;
  logic [5:0]  flush_snap_id_q;
  logic        credit_pulse_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid_q <= '0;
      ret_valid_q <= '0;
      ret_snap_release_q <= '0;
      ret_free_valid_q <= '0;
      flush_q <= 1'b0;
      credit_pulse_q <= 1'b0;
    end else begin
      wb_valid_q <= wb_valid;
      ret_valid_q <= ret_valid;
      ret_snap_release_q <= ret_snap_release;
      ret_free_valid_q <= ret_free_valid;
      flush_q <= flush_valid;
      credit_pulse_q <= dsp_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (wb_valid[lane]) begin
        wb_tag_q[9*lane +: 9] <= wb_tag[9*lane +: 9];
      end
      if (ret_valid[lane]) begin
        ret_dst_valid_q[lane] <= ret_dst_valid[lane];
        ret_dst_arch_q[5*lane +: 5] <= ret_dst_arch[5*lane +: 5];
        ret_cf_write_q[lane] <= ret_cf_write[lane];
        ret_oszap_write_q[lane] <= ret_oszap_write[lane];
        ret_tag_q[9*lane +: 9] <= ret_tag[9*lane +: 9];
      end
      if (ret_free_valid[lane]) begin
        ret_free_tag_q[9*lane +: 9] <= ret_free_tag[9*lane +: 9];
      end
    end
    if (flush_valid) begin
      flush_full_q <= flush_full;
      flush_snap_id_q <= flush_snap_id;
    end
  end

  // FLUSH SEQUENCE
  // Cycle 1 is flush_q, cycle 2 loads the map, and a full flush waits one more cycle for its free list.
  logic restore_second_q;
  logic restore_second_full_q;
  logic restore_third_q;
  logic restoring;

  always_ff @(posedge clk) begin
    if (rst) begin
      restore_second_q <= 1'b0;
      restore_third_q <= 1'b0;
    end else begin
      restore_second_q <= flush_q;
      restore_third_q <= restore_second_q & restore_second_full_q;
    end
  end

  always_ff @(posedge clk) begin
    restore_second_full_q <= flush_full_q;
  end

  assign restoring = flush_q | restore_second_q | restore_third_q;

  // S1 SKID BUFFER
  decode_group_t dec_group;
  decode_group_t s1_head_q;
  decode_group_t s1_skid_q;
  logic          s1_head_valid_q;
  logic          s1_skid_valid_q;
  logic          s1_keep;  // an entry stays at the head after this cycle's pop
  logic          s1_keep_skid;
  logic          s1_head_valid_next;
  logic          s1_skid_valid_next;
  logic          s1_pop;
  logic          dec_ready_q;
  logic          dec_take;
  logic          init_done;

  assign dec_group.uop_valid = dec_uop_valid;
  assign dec_group.src_valid = dec_src_valid;
  assign dec_group.src_arch = dec_src_arch;
  assign dec_group.dst_valid = dec_dst_valid;
  assign dec_group.dst_arch = dec_dst_arch;
  assign dec_group.cf_read = dec_cf_read;
  assign dec_group.oszap_read = dec_oszap_read;
  assign dec_group.cf_write = dec_cf_write;
  assign dec_group.oszap_write = dec_oszap_write;
  assign dec_group.snap = dec_snap;

  assign dec_take = dec_valid & dec_ready_q;
  assign s1_keep = ~flush_q & (s1_pop ? s1_skid_valid_q : s1_head_valid_q);
  assign s1_keep_skid = ~flush_q & ~s1_pop & s1_skid_valid_q;
  assign s1_head_valid_next = s1_keep | dec_take;
  assign s1_skid_valid_next = s1_keep_skid | (s1_keep & dec_take);

  // The raw flush pin opens decode for cycle 1, because the buffer is emptied at edge 2
  // and the group taken in cycle 1 is the first of the new path.
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_head_valid_q <= 1'b0;
      s1_skid_valid_q <= 1'b0;
      dec_ready_q <= 1'b0;
    end else begin
      s1_head_valid_q <= s1_head_valid_next;
      s1_skid_valid_q <= s1_skid_valid_next;
      dec_ready_q <= init_done & (flush_valid | ~s1_skid_valid_next);
    end
  end

  // An empty entry loads the pins whether or not a transfer is made, so that
  // dec_valid, which arrives late, drives only the valid bits.
  always_ff @(posedge clk) begin
    if (s1_pop & s1_skid_valid_q) begin
      s1_head_q <= s1_skid_q;
    end else if (~s1_keep) begin
      s1_head_q <= dec_group;
    end
    if (s1_keep & ~s1_keep_skid) begin
      s1_skid_q <= dec_group;
    end
  end

  assign dec_ready = dec_ready_q & core_rst_n;

  // S2 DEPENDENCIES
  logic [23:0]  dep_src_valid;
  logic [7:0]   dep_cf_read;
  logic [7:0]   dep_oszap_read;
  logic [191:0] dep_src_slot;
  logic [63:0]  dep_cf_slot;
  logic [63:0]  dep_oszap_slot;
  logic [271:0] dep_entry_slot;
  logic [271:0] dep_snapshot_entry_slot;
  logic [63:0]  dep_tag_index;
  logic [3:0]   dep_tag_count;
  logic [3:0]   dep_snapshot_tag_count;
  logic         dep_snapshot_any;

  ren_dep u_dep (
    .uop_valid           (s1_head_q.uop_valid),
    .src_arch            (s1_head_q.src_arch),
    .dst_valid           (s1_head_q.dst_valid),
    .dst_arch            (s1_head_q.dst_arch),
    .cf_write            (s1_head_q.cf_write),
    .oszap_write         (s1_head_q.oszap_write),
    .snap                (s1_head_q.snap),
    .src_slot            (dep_src_slot),
    .cf_slot             (dep_cf_slot),
    .oszap_slot          (dep_oszap_slot),
    .entry_slot          (dep_entry_slot),
    .snapshot_entry_slot (dep_snapshot_entry_slot),
    .tag_index           (dep_tag_index),
    .tag_count           (dep_tag_count),
    .snapshot_tag_count  (dep_snapshot_tag_count),
    .snapshot_any        (dep_snapshot_any)
  );

  logic [7:0]   head_uop_valid;
  logic [23:0]  head_src_valid;
  logic [119:0] head_src_arch;

  assign head_uop_valid = s1_head_q.uop_valid;
  assign head_src_valid = s1_head_q.src_valid;
  assign head_src_arch = s1_head_q.src_arch;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      dep_src_valid[3*slot +: 3] = head_src_valid[3*slot +: 3] & {3{head_uop_valid[slot]}};
    end
  end

  assign dep_cf_read = s1_head_q.cf_read & head_uop_valid;
  assign dep_oszap_read = s1_head_q.oszap_read & head_uop_valid;

  logic         s2_clk;
  logic         s2_valid_q;
  logic         s2_fire;
  logic         s2_ready;
  logic [7:0]   s2_uop_valid_q;
  logic [23:0]  s2_src_valid_q;
  logic [119:0] s2_src_arch_q;
  logic [7:0]   s2_cf_read_q;
  logic [7:0]   s2_oszap_read_q;
  logic [191:0] s2_src_slot_q;
  logic [63:0]  s2_cf_slot_q;
  logic [63:0]  s2_oszap_slot_q;
  logic [271:0] s2_entry_slot_q;
  logic [271:0] s2_snapshot_entry_slot_q;
  logic [63:0]  s2_tag_index_q;
  logic [3:0]   s2_tag_count_q;
  logic [3:0]   s2_snapshot_tag_count_q;
  logic         s2_snapshot_any_q;

  assign s2_ready = ~s2_valid_q | s2_fire;
  assign s1_pop = s1_head_valid_q & s2_ready & ~flush_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= ~flush_q & (s1_pop | (s2_valid_q & ~s2_fire));
    end
  end

  ren_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_pop | rst),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  // An invalid source keeps its last name and takes no earlier slot, so the
  // map read and the busy read behind it stay still.
  logic [119:0] s2_src_arch_next;
  logic [191:0] s2_src_slot_next;

  always_comb begin
    for (int source = 0; source < 24; source++) begin
      s2_src_arch_next[5*source +: 5] = dep_src_valid[source] ? head_src_arch[5*source +: 5] : s2_src_arch_q[5*source +: 5];
      s2_src_slot_next[8*source +: 8] = dep_src_slot[8*source +: 8] & {8{dep_src_valid[source]}};
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_uop_valid_q <= s1_head_q.uop_valid;
    s2_src_valid_q <= dep_src_valid;
    s2_src_arch_q <= s2_src_arch_next;
    s2_cf_read_q <= dep_cf_read;
    s2_oszap_read_q <= dep_oszap_read;
    s2_src_slot_q <= s2_src_slot_next;
    s2_cf_slot_q <= dep_cf_slot;
    s2_oszap_slot_q <= dep_oszap_slot;
    s2_entry_slot_q <= dep_entry_slot;
    s2_tag_index_q <= dep_tag_index;
    s2_tag_count_q <= dep_tag_count;
    s2_snapshot_tag_count_q <= dep_snapshot_tag_count;
    s2_snapshot_any_q <= dep_snapshot_any;
  end

  // Only a group that takes a snapshot uses its snapshot slots, so they have
  // a gate of their own.
  logic s2_snapshot_clk;

  ren_clock_gate u_s2_snapshot_gate (
    .clk         (clk),
    .enable      ((s1_pop & dep_snapshot_any) | rst),
    .test_enable (scan_en),
    .gated_clk   (s2_snapshot_clk)
  );

  always_ff @(posedge s2_snapshot_clk) begin
    s2_snapshot_entry_slot_q <= dep_snapshot_entry_slot;
  end

  // MAP STAGE
  logic [71:0]  alloc_tags;
  logic [3:0]   alloc_avail;
  logic [3:0]   alloc_count;
  logic [9:0]   free_head;
  logic         snapshot_alloc_ready;
  logic [5:0]   snapshot_alloc_id;
  logic         snapshot_alloc;
  logic [305:0] restore_map;
  logic [305:0] retire_map;
  logic [305:0] spec_map;
  logic         tags_ready;
  logic         snapshot_ready;
  logic         s3_ready;
  logic [71:0]  slot_tag;
  logic [215:0] map_src_tag;
  logic [71:0]  map_cf_tag;
  logic [71:0]  map_oszap_tag;
  logic [305:0] snapshot_map;
  logic [3:0]   head_offset_sum;
  logic [9:0]   snapshot_head;

  // Every input of the stall is a register, because s2_fire reaches the whole stage.
  assign tags_ready = alloc_avail >= s2_tag_count_q;
  assign snapshot_ready = ~s2_snapshot_any_q | snapshot_alloc_ready;
  assign s2_fire = s2_valid_q & tags_ready & snapshot_ready & ~restoring & s3_ready;
  assign alloc_count = s2_fire ? s2_tag_count_q : 4'd0;
  assign snapshot_alloc = s2_fire & s2_snapshot_any_q;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_tag[9*slot +: 9] = '0;
      for (int position = 0; position < 8; position++) begin
        slot_tag[9*slot +: 9] = slot_tag[9*slot +: 9] | ({9{s2_tag_index_q[8*slot + position]}} & alloc_tags[9*position +: 9]);
      end
    end
  end

  ren_map u_map (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .read_arch           (s2_src_arch_q),
    .read_slot           (s2_src_slot_q),
    .cf_slot             (s2_cf_slot_q),
    .oszap_slot          (s2_oszap_slot_q),
    .slot_tag            (slot_tag),
    .read_tag            (map_src_tag),
    .cf_tag              (map_cf_tag),
    .oszap_tag           (map_oszap_tag),
    .update              (s2_fire),
    .entry_slot          (s2_entry_slot_q),
    .snapshot_entry_slot (s2_snapshot_entry_slot_q),
    .snapshot_map        (snapshot_map),
    .restore             (restore_second_q),
    .restore_map         (restore_second_full_q ? retire_map : restore_map),
    .map                 (spec_map)
  );

  // Head after the snapshot slot, with seven positions to a row.
  always_comb begin
    head_offset_sum = {1'b0, free_head[2:0]} + s2_snapshot_tag_count_q;
    if (head_offset_sum >= 4'd14) begin
      snapshot_head = {free_head[9:3] + 7'd2, 3'(head_offset_sum - 4'd14)};
    end else if (head_offset_sum >= 4'd7) begin
      snapshot_head = {free_head[9:3] + 7'd1, 3'(head_offset_sum - 4'd7)};
    end else begin
      snapshot_head = {free_head[9:3], head_offset_sum[2:0]};
    end
  end

  // S3 RENAMED GROUP
  logic         s3_clk;
  logic         s3_valid_q;
  logic         s3_advance;
  logic [7:0]   s3_tag_writer;
  logic [215:0] s3_src_tag;
  logic [23:0]  s3_src_check;
  logic [71:0]  s3_cf_tag;
  logic [71:0]  s3_oszap_tag;
  logic [7:0]   s3_uop_valid_q;
  logic [7:0]   s3_tag_writer_q;
  logic [71:0]  s3_dst_tag_q;
  logic [215:0] s3_src_tag_q;
  logic [23:0]  s3_src_check_q;  // source valid and not from its own group
  logic [71:0]  s3_cf_tag_q;
  logic [71:0]  s3_oszap_tag_q;
  logic         s3_snapshot_q;
  logic [5:0]   s3_snap_id_q;
  logic [305:0] s3_snapshot_map_q;
  logic [9:0]   s3_snapshot_head_q;
  logic         s4_ready;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      s3_tag_writer[slot] = |s2_tag_index_q[8*slot +: 8];
      s3_cf_tag[9*slot +: 9] = map_cf_tag[9*slot +: 9] & {9{s2_cf_read_q[slot]}};
      s3_oszap_tag[9*slot +: 9] = map_oszap_tag[9*slot +: 9] & {9{s2_oszap_read_q[slot]}};
    end
    for (int source = 0; source < 24; source++) begin
      s3_src_tag[9*source +: 9] = map_src_tag[9*source +: 9] & {9{s2_src_valid_q[source]}};
      s3_src_check[source] = s2_src_valid_q[source] & ~|s2_src_slot_q[8*source +: 8];
    end
  end

  assign s3_ready = ~s3_valid_q | s4_ready;
  assign s3_advance = s3_valid_q & s4_ready & ~flush_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= ~flush_q & (s2_fire | (s3_valid_q & ~s3_advance));
    end
  end

  ren_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_fire | rst),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_uop_valid_q <= s2_uop_valid_q;
    s3_tag_writer_q <= s3_tag_writer;
    s3_dst_tag_q <= slot_tag;
    s3_src_tag_q <= s3_src_tag;
    s3_src_check_q <= s3_src_check;
    s3_cf_tag_q <= s3_cf_tag;
    s3_oszap_tag_q <= s3_oszap_tag;
    s3_snapshot_q <= s2_snapshot_any_q;
    s3_snap_id_q <= snapshot_alloc_id & {6{s2_snapshot_any_q}};
  end

  logic s3_snapshot_clk;

  ren_clock_gate u_s3_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_alloc | rst),
    .test_enable (scan_en),
    .gated_clk   (s3_snapshot_clk)
  );

  always_ff @(posedge s3_snapshot_clk) begin
    s3_snapshot_map_q <= snapshot_map;
    s3_snapshot_head_q <= snapshot_head;
  end

  // S4 BUSY READ
  logic         s4_clk;
  logic         s4_valid_q;
  logic         s4_advance;
  logic [7:0]   s4_uop_valid_q;
  logic [71:0]  s4_dst_tag_q;
  logic [215:0] s4_src_tag_q;
  logic [23:0]  s4_src_check_q;
  logic [71:0]  s4_cf_tag_q;
  logic [71:0]  s4_oszap_tag_q;
  logic [5:0]   s4_snap_id_q;
  logic [23:0]  s3_busy;
  logic [23:0]  s4_written;
  logic [23:0]  s4_busy_q;     // source busy, kept current while the group waits
  logic [23:0]  s4_busy_next;
  logic [23:0]  src_ready;
  logic         credit_nonzero;

  assign s4_advance = s4_valid_q & credit_nonzero & ~flush_q;
  assign s4_ready = ~s4_valid_q | s4_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= ~flush_q & (s3_advance | (s4_valid_q & ~s4_advance));
    end
  end

  ren_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_advance | rst),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_uop_valid_q <= s3_uop_valid_q;
    s4_dst_tag_q <= s3_dst_tag_q;
    s4_src_tag_q <= s3_src_tag_q;
    s4_src_check_q <= s3_src_check_q;
    s4_cf_tag_q <= s3_cf_tag_q;
    s4_oszap_tag_q <= s3_oszap_tag_q;
    s4_snap_id_q <= s3_snap_id_q;
  end

  // Tags are set busy as their group enters S4. The source bits are read in S3
  // and then cleared by every registered writeback while the group waits in S4,
  // which gives the same ready bits as a full read in the last S4 cycle.
  ren_busy #(
    .NUM_PREGS (NUM_PREGS)
  ) u_busy (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .set_valid    (s3_tag_writer_q & {8{s3_advance}}),
    .set_tag      (s3_dst_tag_q),
    .clear_valid  (wb_valid_q),
    .clear_tag    (wb_tag_q),
    .read_tag     (s3_src_tag_q),
    .read_busy    (s3_busy),
    .hold_tag     (s4_src_tag_q),
    .hold_written (s4_written)
  );

  assign s4_busy_next = s4_busy_q & ~s4_written;
  assign src_ready = s4_src_check_q & ~s4_busy_next;

  always_ff @(posedge clk) begin
    if (s3_advance) begin
      s4_busy_q <= s3_busy;
    end else begin
      s4_busy_q <= s4_busy_next;
    end
  end

  // S5 DISPATCH
  logic         s5_valid_q;
  logic [7:0]   s5_uop_valid_q;
  logic [71:0]  s5_dst_tag_q;
  logic [215:0] s5_src_tag_q;
  logic [23:0]  s5_src_ready_q;
  logic [71:0]  s5_cf_tag_q;
  logic [71:0]  s5_oszap_tag_q;
  logic [5:0]   s5_snap_id_q;
  logic [3:0]   s5_uop_count_q;
  logic         dispatch_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid_q <= 1'b0;
    end else begin
      s5_valid_q <= s4_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_advance) begin
      s5_uop_valid_q <= s4_uop_valid_q;
      s5_dst_tag_q <= s4_dst_tag_q;
      s5_src_tag_q <= s4_src_tag_q;
      s5_src_ready_q <= src_ready;
      s5_cf_tag_q <= s4_cf_tag_q;
      s5_oszap_tag_q <= s4_oszap_tag_q;
      s5_snap_id_q <= s4_snap_id_q;
      s5_uop_count_q <= count_ones(s4_uop_valid_q);
    end
  end

  // The group loaded in the flush cycle is old path and is dropped here.
  assign dispatch_valid = s5_valid_q & ~flush_q;
  assign dsp_valid = dispatch_valid & core_rst_n;
  assign dsp_snap_id = s5_snap_id_q & {6{dsp_valid}};
  assign dsp_uop_valid = s5_uop_valid_q & {8{dsp_valid}};
  assign dsp_dst_tag = s5_dst_tag_q & {72{dsp_valid}};
  assign dsp_src_tag = s5_src_tag_q & {216{dsp_valid}};
  assign dsp_src_ready = s5_src_ready_q & {24{dsp_valid}};
  assign dsp_cf_tag = s5_cf_tag_q & {72{dsp_valid}};
  assign dsp_oszap_tag = s5_oszap_tag_q & {72{dsp_valid}};

  // CREDITS
  // A group dropped by a flush never reaches dispatch, so its credit is given back here.
  logic [4:0] credit_q;
  logic       credit_refund;

  assign credit_refund = flush_q & s5_valid_q;
  assign credit_nonzero = |credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 5'd0;
    end else begin
      credit_q <= credit_q + {4'd0, credit_pulse_q} + {4'd0, credit_refund} - {4'd0, s4_advance};
    end
  end

  assign dsp_credit_ready = core_rst_n;

  // FREE LIST
  logic [7:0] tag_retire;
  logic [3:0] retire_count;
  logic [9:0] restore_head;
  logic [9:0] free_count;

  assign tag_retire = ret_valid_q & (ret_dst_valid_q | ret_cf_write_q | ret_oszap_write_q);
  assign retire_count = count_ones(tag_retire);

  ren_free_list #(
    .NUM_PREGS (NUM_PREGS)
  ) u_free_list (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .init_done    (init_done),
    .alloc_tags   (alloc_tags),
    .alloc_avail  (alloc_avail),
    .alloc_count  (alloc_count),
    .head         (free_head),
    .retire_count (retire_count),
    .free_valid   (ret_free_valid_q),
    .free_tags    (ret_free_tag_q),
    .flush        (flush_q),
    .flush_full   (flush_full_q),
    .flush_head   (restore_head),
    .free_count   (free_count)
  );

  // SNAPSHOTS
  logic [6:0] snapshot_free_count;

  ren_snapshot u_snapshot (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .alloc_ready   (snapshot_alloc_ready),
    .alloc_id      (snapshot_alloc_id),
    .alloc         (snapshot_alloc),
    .write         (s3_advance & s3_snapshot_q),
    .write_id      (s3_snap_id_q),
    .write_map     (s3_snapshot_map_q),
    .write_head    (s3_snapshot_head_q),
    .release_count (count_ones(ret_snap_release_q)),
    .flush         (flush_q),
    .flush_full    (flush_full_q),
    .flush_id      (flush_snap_id_q),
    .restore_head  (restore_head),
    .restore_map   (restore_map),
    .free_count    (snapshot_free_count)
  );

  // RETIREMENT MAP
  ren_retire_map u_retire_map (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .valid       (ret_valid_q),
    .dst_valid   (ret_dst_valid_q),
    .dst_arch    (ret_dst_arch_q),
    .cf_write    (ret_cf_write_q),
    .oszap_write (ret_oszap_write_q),
    .tag         (ret_tag_q),
    .map         (retire_map)
  );

  // REGISTER PORT
  // The stall conditions are registered because each feeds a 32-bit counter.
  logic stall_tag_q;
  logic stall_snapshot_q;
  logic stall_credit_q;
  logic stall_flush_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_tag_q <= 1'b0;
      stall_snapshot_q <= 1'b0;
      stall_credit_q <= 1'b0;
      stall_flush_q <= 1'b0;
    end else begin
      stall_tag_q <= s2_valid_q & ~restoring & ~tags_ready;
      stall_snapshot_q <= s2_valid_q & ~restoring & ~snapshot_ready;
      stall_credit_q <= s4_valid_q & ~credit_nonzero;
      stall_flush_q <= restoring;
    end
  end

  ren_reg_port #(
    .NUM_PREGS (NUM_PREGS)
  ) u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_addr       (reg_addr),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .spec_map       (spec_map),
    .retire_map     (retire_map),
    .count_group    (dispatch_valid),
    .count_uops     (s5_uop_count_q & {4{dispatch_valid}}),
    .stall_tag      (stall_tag_q),
    .stall_snapshot (stall_snapshot_q),
    .stall_credit   (stall_credit_q),
    .stall_flush    (stall_flush_q),
    .branch_flush   (flush_q & ~flush_full_q),
    .full_flush     (flush_q & flush_full_q),
    .free_tags      (free_count),
    .free_snapshots (snapshot_free_count)
  );

  // SCAN
  assign scan_out = '0;

endmodule
