// COUNTER
module ren_activity_counter #(
  parameter string NAME = "",
  parameter int    INDEX = -1,       // printed as NAME[INDEX] when not negative
  parameter int    ORDER = 0,        // table order
  parameter int    PARTS = 1,        // parts counted apart and summed
  parameter int    WIDTH = 1,        // bits of one part
  parameter bit    HAS_VALUE = 1'b1, // clear for a macro port
  parameter bit    HAS_ENABLE = 1'b1,
  parameter bit    STRICT = 1'b0,    // the whole part sits behind the enable
  parameter string ENABLE = "-"
) (
  input logic                   clk,
  input logic                   rst,
  input logic [PARTS*WIDTH-1:0] value,
  input logic [PARTS-1:0]       enable
);

  logic [PARTS*WIDTH-1:0] value_q;
  logic [PARTS-1:0]       enable_q;
  logic                   counted_q = 1'b0;
  longint                 cycles = 0;
  longint                 changed = 0;
  longint                 enabled = 0;
  longint                 stray = 0;  // changes with the enable low

  // Each edge closes the cycle before it. That cycle counts when rst was low in
  // it, and a part changed in it when its value now differs from the one held
  // then. Values and enables are sampled at the rising edge because the bench
  // drives its inputs at the falling edge.
  always @(posedge clk) begin
    if (counted_q) begin
      for (int part = 0; part < PARTS; part++) begin
        cycles++;
        if (enable_q[part]) begin
          enabled++;
        end
        if (value[part*WIDTH +: WIDTH] != value_q[part*WIDTH +: WIDTH]) begin
          changed++;
          if (!enable_q[part]) begin
            stray++;
          end
        end
      end
    end
    value_q <= value;
    enable_q <= enable;
    counted_q <= !rst;
  end

  final begin
    string bank;
    string flops;
    string changes;
    string enables;

    bank = (INDEX < 0) ? NAME : $sformatf("%s[%0d]", NAME, INDEX);
    flops = HAS_VALUE ? $sformatf("%0d", PARTS * WIDTH) : "-";
    changes = HAS_VALUE ? $sformatf("%0d", changed) : "-";
    enables = HAS_ENABLE ? $sformatf("%0d", enabled) : "-";
    $display("PROBE %0d %0d %s %s %0d %0d %s %s %s", ORDER, INDEX, bank, flops, PARTS, cycles, changes, enables, ENABLE);
    if (STRICT && stray != 0) begin
      $display("PROBE ERROR %s changed in %0d cycles with its enable low", bank, stray);
    end
  end

endmodule

// SPECULATIVE MAP
module ren_map_probe (
  input logic        clk,
  input logic        rst,
  input logic [8:0]  entry_q [34],
  input logic [33:0] gate_enable   // gate of each entry
);

  logic [305:0] entries;

  for (genvar entry = 0; entry < 34; entry++) begin : g_entry
    assign entries[9*entry +: 9] = entry_q[entry];

    ren_activity_counter #(
      .NAME("ren_map.entry_q"), .INDEX(entry), .ORDER(101), .WIDTH(9), .STRICT(1'b1), .ENABLE("g_entry[*].u_gate")
    ) u_count (
      .clk(clk), .rst(rst), .value(entry_q[entry]), .enable(gate_enable[entry])
    );
  end

  ren_activity_counter #(
    .NAME("ren_map.entry_q"), .ORDER(100), .WIDTH(306), .STRICT(1'b1), .ENABLE("g_entry[*].u_gate")
  ) u_count (
    .clk(clk), .rst(rst), .value(entries), .enable(|gate_enable)
  );

endmodule

// RETIREMENT MAP
module ren_retire_map_probe (
  input logic        clk,
  input logic        rst,
  input logic [8:0]  entry_q [34],
  input logic [33:0] gate_enable   // gate of each entry
);

  logic [305:0] entries;

  for (genvar entry = 0; entry < 34; entry++) begin : g_entry
    assign entries[9*entry +: 9] = entry_q[entry];

    ren_activity_counter #(
      .NAME("ren_retire_map.entry_q"), .INDEX(entry), .ORDER(201), .WIDTH(9), .STRICT(1'b1), .ENABLE("g_entry[*].u_gate")
    ) u_count (
      .clk(clk), .rst(rst), .value(entry_q[entry]), .enable(gate_enable[entry])
    );
  end

  ren_activity_counter #(
    .NAME("ren_retire_map.entry_q"), .ORDER(200), .WIDTH(306), .STRICT(1'b1), .ENABLE("g_entry[*].u_gate")
  ) u_count (
    .clk(clk), .rst(rst), .value(entries), .enable(|gate_enable)
  );

endmodule

// BUSY TABLE
// The busy bits have no enable. A tag or a group of eight counts as enabled
// in the cycles in which one of its bits is set or cleared.
module ren_busy_probe #(
  parameter int NUM_PREGS = 320
) (
  input logic                 clk,
  input logic                 rst,
  input logic [NUM_PREGS-1:0] busy_q,
  input logic [NUM_PREGS-1:0] set_hit,
  input logic [NUM_PREGS-1:0] clear_hit
);

  logic [NUM_PREGS-1:0] written;

  assign written = set_hit | clear_hit;

  ren_activity_counter #(
    .NAME("ren_busy.busy_q.tag"), .ORDER(300), .PARTS(NUM_PREGS), .STRICT(1'b1), .ENABLE("set_hit|clear_hit")
  ) u_count (
    .clk(clk), .rst(rst), .value(busy_q), .enable(written)
  );

  for (genvar group = 0; group < NUM_PREGS / 8; group++) begin : g_group
    ren_activity_counter #(
      .NAME("ren_busy.busy_q.group"), .INDEX(group), .ORDER(301), .WIDTH(8), .STRICT(1'b1), .ENABLE("set_hit|clear_hit")
    ) u_count (
      .clk(clk), .rst(rst), .value(busy_q[8*group +: 8]), .enable(|written[8*group +: 8])
    );
  end

endmodule

// FREE LIST
module ren_free_list_probe (
  input logic            clk,
  input logic            rst,
  input logic [6:0][8:0] slot_data [5],
  input logic [1:0]      slot_state [5],
  input logic [5:0][8:0] staging,
  input logic [7:0][8:0] incoming,
  input logic [7:0][8:0] window,
  input logic [9:0]      head,
  input logic [9:0]      retire,
  input logic [6:0]      tail_row,
  input logic [23:0]     counts,
  input logic [1:0]      read_enable,
  input logic [1:0]      write_enable
);

  logic [9:0] states;

  for (genvar slot = 0; slot < 5; slot++) begin : g_slot
    assign states[2*slot +: 2] = slot_state[slot];

    ren_activity_counter #(
      .NAME("ren_free_list.slot_data"), .INDEX(slot), .ORDER(400), .WIDTH(63), .HAS_ENABLE(1'b0)
    ) u_count (
      .clk(clk), .rst(rst), .value(slot_data[slot]), .enable(1'b0)
    );
  end

  ren_activity_counter #(.NAME("ren_free_list.slot_state"), .ORDER(401), .WIDTH(10), .HAS_ENABLE(1'b0))
    u_state (.clk(clk), .rst(rst), .value(states), .enable(1'b0));
  ren_activity_counter #(.NAME("ren_free_list.staging"), .ORDER(402), .WIDTH(54), .HAS_ENABLE(1'b0))
    u_staging (.clk(clk), .rst(rst), .value(staging), .enable(1'b0));
  ren_activity_counter #(.NAME("ren_free_list.incoming"), .ORDER(403), .WIDTH(72), .HAS_ENABLE(1'b0))
    u_incoming (.clk(clk), .rst(rst), .value(incoming), .enable(1'b0));
  ren_activity_counter #(.NAME("ren_free_list.window"), .ORDER(404), .WIDTH(72), .HAS_ENABLE(1'b0))
    u_window (.clk(clk), .rst(rst), .value(window), .enable(1'b0));
  ren_activity_counter #(.NAME("ren_free_list.head"), .ORDER(405), .WIDTH(10), .HAS_ENABLE(1'b0))
    u_head (.clk(clk), .rst(rst), .value(head), .enable(1'b0));
  ren_activity_counter #(.NAME("ren_free_list.retire"), .ORDER(406), .WIDTH(10), .HAS_ENABLE(1'b0))
    u_retire (.clk(clk), .rst(rst), .value(retire), .enable(1'b0));
  ren_activity_counter #(.NAME("ren_free_list.tail_row"), .ORDER(407), .WIDTH(7), .HAS_ENABLE(1'b0))
    u_tail (.clk(clk), .rst(rst), .value(tail_row), .enable(1'b0));
  ren_activity_counter #(.NAME("ren_free_list.counts"), .ORDER(408), .WIDTH(24), .HAS_ENABLE(1'b0))
    u_counts (.clk(clk), .rst(rst), .value(counts), .enable(1'b0));

  // Macro m holds the rows of one parity.
  for (genvar m = 0; m < 2; m++) begin : g_macro
    ren_activity_counter #(.NAME("ren_free_list.rf.read"), .INDEX(m), .ORDER(410), .HAS_VALUE(1'b0), .ENABLE("read port"))
      u_read (.clk(clk), .rst(rst), .value(1'b0), .enable(read_enable[m]));
    ren_activity_counter #(.NAME("ren_free_list.rf.write"), .INDEX(m), .ORDER(411), .HAS_VALUE(1'b0), .ENABLE("write port"))
      u_write (.clk(clk), .rst(rst), .value(1'b0), .enable(write_enable[m]));
  end

endmodule

// SNAPSHOTS
// The head copy gates are rebuilt here from store and write_id, because a bind
// cannot reach into the generate loop that holds them.
module ren_snapshot_probe (
  input logic             clk,
  input logic             rst,
  input logic [63:0][9:0] head_copy,
  input logic             store,
  input logic [5:0]       write_id,
  input logic [13:0]      pointers,
  input logic             sram_enable,
  input logic             sram_write
);

  logic [63:0] copy_enable;

  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      copy_enable[entry] = rst || (store && write_id == 6'(entry));
    end
  end

  ren_activity_counter #(
    .NAME("ren_snapshot.head_copy.entry"), .ORDER(500), .PARTS(64), .WIDTH(10), .STRICT(1'b1), .ENABLE("g_head[*].u_gate")
  ) u_copy (
    .clk(clk), .rst(rst), .value(head_copy), .enable(copy_enable)
  );

  ren_activity_counter #(.NAME("ren_snapshot.pointers"), .ORDER(501), .WIDTH(14), .HAS_ENABLE(1'b0))
    u_pointers (.clk(clk), .rst(rst), .value(pointers), .enable(1'b0));

  // The eleven macros share one enable, so one row stands for all of them.
  ren_activity_counter #(.NAME("ren_snapshot.sram.enable"), .ORDER(502), .HAS_VALUE(1'b0), .ENABLE("11 macros"))
    u_enable (.clk(clk), .rst(rst), .value(1'b0), .enable(sram_enable));
  ren_activity_counter #(.NAME("ren_snapshot.sram.read"), .ORDER(503), .HAS_VALUE(1'b0), .ENABLE("flush"))
    u_read (.clk(clk), .rst(rst), .value(1'b0), .enable(sram_enable && !sram_write));
  ren_activity_counter #(.NAME("ren_snapshot.sram.write"), .ORDER(504), .HAS_VALUE(1'b0), .ENABLE("store"))
    u_write (.clk(clk), .rst(rst), .value(1'b0), .enable(sram_enable && sram_write));

endmodule

// RENAMER STAGES
module renamer_probe (
  input logic         clk,
  input logic         rst,

  input logic [239:0] s1_head_q,
  input logic [239:0] s1_skid_q,
  input logic         s1_head_valid_q,
  input logic         s1_skid_valid_q,

  input logic         s2_valid_q,
  input logic [7:0]   s2_uop_valid_q,
  input logic [23:0]  s2_src_valid_q,
  input logic [119:0] s2_src_arch_q,
  input logic [7:0]   s2_cf_read_q,
  input logic [7:0]   s2_oszap_read_q,
  input logic [191:0] s2_src_slot_q,
  input logic [63:0]  s2_cf_slot_q,
  input logic [63:0]  s2_oszap_slot_q,
  input logic [271:0] s2_entry_slot_q,
  input logic [271:0] s2_snapshot_entry_slot_q,
  input logic [63:0]  s2_tag_index_q,
  input logic [3:0]   s2_tag_count_q,
  input logic [3:0]   s2_snapshot_tag_count_q,
  input logic         s2_snapshot_any_q,
  input logic         s2_gate_enable,

  input logic         s3_valid_q,
  input logic [7:0]   s3_uop_valid_q,
  input logic [7:0]   s3_tag_writer_q,
  input logic [71:0]  s3_dst_tag_q,
  input logic [215:0] s3_src_tag_q,
  input logic [23:0]  s3_src_check_q,
  input logic [71:0]  s3_cf_tag_q,
  input logic [71:0]  s3_oszap_tag_q,
  input logic         s3_snapshot_q,
  input logic [5:0]   s3_snap_id_q,
  input logic [305:0] s3_snapshot_map_q,
  input logic [9:0]   s3_snapshot_head_q,
  input logic         s3_gate_enable,

  input logic         s4_valid_q,
  input logic [7:0]   s4_uop_valid_q,
  input logic [71:0]  s4_dst_tag_q,
  input logic [215:0] s4_src_tag_q,
  input logic [23:0]  s4_src_check_q,
  input logic [71:0]  s4_cf_tag_q,
  input logic [71:0]  s4_oszap_tag_q,
  input logic [5:0]   s4_snap_id_q,
  input logic [23:0]  s4_busy_q,
  input logic         s4_gate_enable,

  input logic         s5_valid_q,
  input logic [7:0]   s5_uop_valid_q,
  input logic [71:0]  s5_dst_tag_q,
  input logic [215:0] s5_src_tag_q,
  input logic [23:0]  s5_src_ready_q,
  input logic [71:0]  s5_cf_tag_q,
  input logic [71:0]  s5_oszap_tag_q,
  input logic [5:0]   s5_snap_id_q,
  input logic [3:0]   s5_uop_count_q,
  input logic         s5_load,

  input logic [7:0]   wb_valid_q,
  input logic [71:0]  wb_tag_q,

  input logic [7:0]   ret_valid_q,
  input logic [7:0]   ret_dst_valid_q,
  input logic [39:0]  ret_dst_arch_q,
  input logic [7:0]   ret_cf_write_q,
  input logic [7:0]   ret_oszap_write_q,
  input logic [71:0]  ret_tag_q,
  input logic [7:0]   ret_snap_release_q,
  input logic [7:0]   ret_free_valid_q,
  input logic [71:0]  ret_free_tag_q,

  input logic         dec_ready_q,
  input logic         flush_q,
  input logic         flush_full_q,
  input logic [5:0]   flush_snap_id_q,
  input logic         credit_pulse_q,
  input logic         restore_second_q,
  input logic         restore_second_full_q,
  input logic         restore_third_q,
  input logic [4:0]   credit_q,
  input logic         stall_tag_q,
  input logic         stall_snapshot_q,
  input logic         stall_credit_q,
  input logic         stall_flush_q
);

  // STAGE GROUPS
  localparam int S1_BITS = 2 * 240 + 2;
  localparam int S2_BITS = 1 + 8 + 24 + 120 + 8 + 8 + 192 + 64 + 64 + 272 + 272 + 64 + 4 + 4 + 1;
  localparam int S3_BITS = 1 + 8 + 8 + 72 + 216 + 24 + 72 + 72 + 1 + 6 + 306 + 10;
  localparam int S4_BITS = 1 + 8 + 72 + 216 + 24 + 72 + 72 + 6 + 24;
  localparam int S5_BITS = 1 + 8 + 72 + 216 + 24 + 72 + 72 + 6 + 4;

  ren_activity_counter #(.NAME("renamer.s1_*"), .ORDER(600), .WIDTH(S1_BITS), .HAS_ENABLE(1'b0)) u_s1 (
    .clk(clk), .rst(rst), .enable(1'b0),
    .value({s1_head_q, s1_skid_q, s1_head_valid_q, s1_skid_valid_q})
  );

  ren_activity_counter #(.NAME("renamer.s2_*"), .ORDER(610), .WIDTH(S2_BITS), .ENABLE("u_s2_gate, not s2_valid_q")) u_s2 (
    .clk(clk), .rst(rst), .enable(s2_gate_enable),
    .value({s2_valid_q, s2_uop_valid_q, s2_src_valid_q, s2_src_arch_q, s2_cf_read_q, s2_oszap_read_q,
            s2_src_slot_q, s2_cf_slot_q, s2_oszap_slot_q, s2_entry_slot_q, s2_snapshot_entry_slot_q,
            s2_tag_index_q, s2_tag_count_q, s2_snapshot_tag_count_q, s2_snapshot_any_q})
  );

  ren_activity_counter #(.NAME("renamer.s3_*"), .ORDER(620), .WIDTH(S3_BITS), .ENABLE("u_s3_gate, not s3_valid_q")) u_s3 (
    .clk(clk), .rst(rst), .enable(s3_gate_enable),
    .value({s3_valid_q, s3_uop_valid_q, s3_tag_writer_q, s3_dst_tag_q, s3_src_tag_q, s3_src_check_q,
            s3_cf_tag_q, s3_oszap_tag_q, s3_snapshot_q, s3_snap_id_q, s3_snapshot_map_q, s3_snapshot_head_q})
  );

  ren_activity_counter #(.NAME("renamer.s4_*"), .ORDER(630), .WIDTH(S4_BITS), .ENABLE("u_s4_gate, not s4_valid_q or s4_busy_q")) u_s4 (
    .clk(clk), .rst(rst), .enable(s4_gate_enable),
    .value({s4_valid_q, s4_uop_valid_q, s4_dst_tag_q, s4_src_tag_q, s4_src_check_q,
            s4_cf_tag_q, s4_oszap_tag_q, s4_snap_id_q, s4_busy_q})
  );

  ren_activity_counter #(.NAME("renamer.s5_*"), .ORDER(640), .WIDTH(S5_BITS), .ENABLE("load s4_advance, not s5_valid_q")) u_s5 (
    .clk(clk), .rst(rst), .enable(s5_load),
    .value({s5_valid_q, s5_uop_valid_q, s5_dst_tag_q, s5_src_tag_q, s5_src_ready_q,
            s5_cf_tag_q, s5_oszap_tag_q, s5_snap_id_q, s5_uop_count_q})
  );

  ren_activity_counter #(.NAME("renamer.wb_*"), .ORDER(650), .WIDTH(80), .HAS_ENABLE(1'b0)) u_wb (
    .clk(clk), .rst(rst), .enable(1'b0), .value({wb_valid_q, wb_tag_q})
  );

  ren_activity_counter #(.NAME("renamer.ret_*"), .ORDER(660), .WIDTH(232), .HAS_ENABLE(1'b0)) u_ret (
    .clk(clk), .rst(rst), .enable(1'b0),
    .value({ret_valid_q, ret_dst_valid_q, ret_dst_arch_q, ret_cf_write_q, ret_oszap_write_q, ret_tag_q,
            ret_snap_release_q, ret_free_valid_q, ret_free_tag_q})
  );

  // LANES
  // Decode group fields from the LSB: uop_valid, src_valid, src_arch, dst_valid,
  // dst_arch, cf_read, oszap_read, cf_write, oszap_write, snap.
  function automatic logic [29:0] decode_lane(input logic [239:0] group, input int lane);
    return {group[lane], group[8 + 3*lane +: 3], group[32 + 15*lane +: 15], group[152 + lane],
            group[160 + 5*lane +: 5], group[200 + lane], group[208 + lane], group[216 + lane],
            group[224 + lane], group[232 + lane]};
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [33:0] entry_writes;
    logic [33:0] snapshot_entry_writes;

    for (genvar entry = 0; entry < 34; entry++) begin : g_entry
      assign entry_writes[entry] = s2_entry_slot_q[8*entry + lane];
      assign snapshot_entry_writes[entry] = s2_snapshot_entry_slot_q[8*entry + lane];
    end

    ren_activity_counter #(.NAME("renamer.s1_*.lane"), .INDEX(lane), .ORDER(601), .WIDTH(60), .HAS_ENABLE(1'b0)) u_s1 (
      .clk(clk), .rst(rst), .enable(1'b0),
      .value({decode_lane(s1_head_q, lane), decode_lane(s1_skid_q, lane)})
    );

    ren_activity_counter #(.NAME("renamer.s2_*.lane"), .INDEX(lane), .ORDER(611), .WIDTH(137), .STRICT(1'b1), .ENABLE("u_s2_gate")) u_s2 (
      .clk(clk), .rst(rst), .enable(s2_gate_enable),
      .value({s2_uop_valid_q[lane], s2_src_valid_q[3*lane +: 3], s2_src_arch_q[15*lane +: 15],
              s2_cf_read_q[lane], s2_oszap_read_q[lane], s2_src_slot_q[24*lane +: 24],
              s2_cf_slot_q[8*lane +: 8], s2_oszap_slot_q[8*lane +: 8], entry_writes,
              snapshot_entry_writes, s2_tag_index_q[8*lane +: 8]})
    );

    ren_activity_counter #(.NAME("renamer.s3_*.lane"), .INDEX(lane), .ORDER(621), .WIDTH(59), .STRICT(1'b1), .ENABLE("u_s3_gate")) u_s3 (
      .clk(clk), .rst(rst), .enable(s3_gate_enable),
      .value({s3_uop_valid_q[lane], s3_tag_writer_q[lane], s3_dst_tag_q[9*lane +: 9], s3_src_tag_q[27*lane +: 27],
              s3_src_check_q[3*lane +: 3], s3_cf_tag_q[9*lane +: 9], s3_oszap_tag_q[9*lane +: 9]})
    );

    ren_activity_counter #(.NAME("renamer.s4_*.lane"), .INDEX(lane), .ORDER(631), .WIDTH(61), .ENABLE("u_s4_gate, not s4_busy_q")) u_s4 (
      .clk(clk), .rst(rst), .enable(s4_gate_enable),
      .value({s4_uop_valid_q[lane], s4_dst_tag_q[9*lane +: 9], s4_src_tag_q[27*lane +: 27], s4_src_check_q[3*lane +: 3],
              s4_cf_tag_q[9*lane +: 9], s4_oszap_tag_q[9*lane +: 9], s4_busy_q[3*lane +: 3]})
    );

    ren_activity_counter #(.NAME("renamer.s5_*.lane"), .INDEX(lane), .ORDER(641), .WIDTH(58), .STRICT(1'b1), .ENABLE("load s4_advance")) u_s5 (
      .clk(clk), .rst(rst), .enable(s5_load),
      .value({s5_uop_valid_q[lane], s5_dst_tag_q[9*lane +: 9], s5_src_tag_q[27*lane +: 27], s5_src_ready_q[3*lane +: 3],
              s5_cf_tag_q[9*lane +: 9], s5_oszap_tag_q[9*lane +: 9]})
    );

    ren_activity_counter #(.NAME("renamer.wb_*.lane"), .INDEX(lane), .ORDER(651), .WIDTH(10), .HAS_ENABLE(1'b0)) u_wb (
      .clk(clk), .rst(rst), .enable(1'b0), .value({wb_valid_q[lane], wb_tag_q[9*lane +: 9]})
    );

    ren_activity_counter #(.NAME("renamer.ret_*.lane"), .INDEX(lane), .ORDER(661), .WIDTH(29), .HAS_ENABLE(1'b0)) u_ret (
      .clk(clk), .rst(rst), .enable(1'b0),
      .value({ret_valid_q[lane], ret_dst_valid_q[lane], ret_dst_arch_q[5*lane +: 5], ret_cf_write_q[lane],
              ret_oszap_write_q[lane], ret_tag_q[9*lane +: 9], ret_snap_release_q[lane], ret_free_valid_q[lane],
              ret_free_tag_q[9*lane +: 9]})
    );
  end

  // REGISTERS BY NAME
  ren_activity_counter #(.NAME("renamer.dec_ready_q"), .ORDER(670), .HAS_ENABLE(1'b0))
    u_dec_ready (.clk(clk), .rst(rst), .enable(1'b0), .value(dec_ready_q));
  ren_activity_counter #(.NAME("renamer.flush_q"), .ORDER(671), .HAS_ENABLE(1'b0))
    u_flush (.clk(clk), .rst(rst), .enable(1'b0), .value(flush_q));
  ren_activity_counter #(.NAME("renamer.flush_full_q"), .ORDER(672), .HAS_ENABLE(1'b0))
    u_flush_full (.clk(clk), .rst(rst), .enable(1'b0), .value(flush_full_q));
  ren_activity_counter #(.NAME("renamer.flush_snap_id_q"), .ORDER(673), .WIDTH(6), .HAS_ENABLE(1'b0))
    u_flush_snap_id (.clk(clk), .rst(rst), .enable(1'b0), .value(flush_snap_id_q));
  ren_activity_counter #(.NAME("renamer.credit_pulse_q"), .ORDER(674), .HAS_ENABLE(1'b0))
    u_credit_pulse (.clk(clk), .rst(rst), .enable(1'b0), .value(credit_pulse_q));
  ren_activity_counter #(.NAME("renamer.credit_q"), .ORDER(675), .WIDTH(5), .HAS_ENABLE(1'b0))
    u_credit (.clk(clk), .rst(rst), .enable(1'b0), .value(credit_q));
  ren_activity_counter #(.NAME("renamer.restore_second_q"), .ORDER(676), .HAS_ENABLE(1'b0))
    u_restore_second (.clk(clk), .rst(rst), .enable(1'b0), .value(restore_second_q));
  ren_activity_counter #(.NAME("renamer.restore_second_full_q"), .ORDER(677), .HAS_ENABLE(1'b0))
    u_restore_second_full (.clk(clk), .rst(rst), .enable(1'b0), .value(restore_second_full_q));
  ren_activity_counter #(.NAME("renamer.restore_third_q"), .ORDER(678), .HAS_ENABLE(1'b0))
    u_restore_third (.clk(clk), .rst(rst), .enable(1'b0), .value(restore_third_q));
  ren_activity_counter #(.NAME("renamer.stall_tag_q"), .ORDER(679), .HAS_ENABLE(1'b0))
    u_stall_tag (.clk(clk), .rst(rst), .enable(1'b0), .value(stall_tag_q));
  ren_activity_counter #(.NAME("renamer.stall_snapshot_q"), .ORDER(680), .HAS_ENABLE(1'b0))
    u_stall_snapshot (.clk(clk), .rst(rst), .enable(1'b0), .value(stall_snapshot_q));
  ren_activity_counter #(.NAME("renamer.stall_credit_q"), .ORDER(681), .HAS_ENABLE(1'b0))
    u_stall_credit (.clk(clk), .rst(rst), .enable(1'b0), .value(stall_credit_q));
  ren_activity_counter #(.NAME("renamer.stall_flush_q"), .ORDER(682), .HAS_ENABLE(1'b0))
    u_stall_flush (.clk(clk), .rst(rst), .enable(1'b0), .value(stall_flush_q));

endmodule

// BINDS
bind ren_map ren_map_probe u_enable_probe (
  .clk(clk), .rst(rst), .entry_q(entry_q), .gate_enable({
    g_entry[33].u_gate.enable, g_entry[32].u_gate.enable, g_entry[31].u_gate.enable,
    g_entry[30].u_gate.enable, g_entry[29].u_gate.enable, g_entry[28].u_gate.enable,
    g_entry[27].u_gate.enable, g_entry[26].u_gate.enable, g_entry[25].u_gate.enable,
    g_entry[24].u_gate.enable, g_entry[23].u_gate.enable, g_entry[22].u_gate.enable,
    g_entry[21].u_gate.enable, g_entry[20].u_gate.enable, g_entry[19].u_gate.enable,
    g_entry[18].u_gate.enable, g_entry[17].u_gate.enable, g_entry[16].u_gate.enable,
    g_entry[15].u_gate.enable, g_entry[14].u_gate.enable, g_entry[13].u_gate.enable,
    g_entry[12].u_gate.enable, g_entry[11].u_gate.enable, g_entry[10].u_gate.enable,
    g_entry[9].u_gate.enable, g_entry[8].u_gate.enable, g_entry[7].u_gate.enable, g_entry[6].u_gate.enable,
    g_entry[5].u_gate.enable, g_entry[4].u_gate.enable, g_entry[3].u_gate.enable, g_entry[2].u_gate.enable,
    g_entry[1].u_gate.enable, g_entry[0].u_gate.enable
  })
);

bind ren_retire_map ren_retire_map_probe u_enable_probe (
  .clk(clk), .rst(rst), .entry_q(entry_q), .gate_enable({
    g_entry[33].u_gate.enable, g_entry[32].u_gate.enable, g_entry[31].u_gate.enable,
    g_entry[30].u_gate.enable, g_entry[29].u_gate.enable, g_entry[28].u_gate.enable,
    g_entry[27].u_gate.enable, g_entry[26].u_gate.enable, g_entry[25].u_gate.enable,
    g_entry[24].u_gate.enable, g_entry[23].u_gate.enable, g_entry[22].u_gate.enable,
    g_entry[21].u_gate.enable, g_entry[20].u_gate.enable, g_entry[19].u_gate.enable,
    g_entry[18].u_gate.enable, g_entry[17].u_gate.enable, g_entry[16].u_gate.enable,
    g_entry[15].u_gate.enable, g_entry[14].u_gate.enable, g_entry[13].u_gate.enable,
    g_entry[12].u_gate.enable, g_entry[11].u_gate.enable, g_entry[10].u_gate.enable,
    g_entry[9].u_gate.enable, g_entry[8].u_gate.enable, g_entry[7].u_gate.enable, g_entry[6].u_gate.enable,
    g_entry[5].u_gate.enable, g_entry[4].u_gate.enable, g_entry[3].u_gate.enable, g_entry[2].u_gate.enable,
    g_entry[1].u_gate.enable, g_entry[0].u_gate.enable
  })
);

bind ren_busy ren_busy_probe #(.NUM_PREGS(NUM_PREGS)) u_enable_probe (
  .clk(clk), .rst(rst), .busy_q(busy_q), .set_hit(set_hit), .clear_hit(clear_hit)
);

bind ren_free_list ren_free_list_probe u_enable_probe (
  .clk(clk), .rst(rst), .slot_data(slot_data), .slot_state(slot_state), .staging(staging),
  .incoming(incoming), .window(window), .head({head_row, head_offset}), .retire({retire_row, retire_offset}),
  .tail_row(tail_row),
  .counts({staging_count, incoming_count, window_count, filling, fill_base, init_done, full_pending}),
  .read_enable(read_enable), .write_enable(write_enable)
);

bind ren_snapshot ren_snapshot_probe u_enable_probe (
  .clk(clk), .rst(rst), .head_copy(head_copy), .store(store), .write_id(write_id),
  .pointers({alloc_pointer, release_pointer}),
  .sram_enable(g_macro[0].u_sram.enable), .sram_write(g_macro[0].u_sram.write)
);

bind renamer renamer_probe u_enable_probe (
  .clk(clk), .rst(rst),
  .s1_head_q(s1_head_q), .s1_skid_q(s1_skid_q), .s1_head_valid_q(s1_head_valid_q), .s1_skid_valid_q(s1_skid_valid_q),
  .s2_valid_q(s2_valid_q), .s2_uop_valid_q(s2_uop_valid_q), .s2_src_valid_q(s2_src_valid_q),
  .s2_src_arch_q(s2_src_arch_q), .s2_cf_read_q(s2_cf_read_q), .s2_oszap_read_q(s2_oszap_read_q),
  .s2_src_slot_q(s2_src_slot_q), .s2_cf_slot_q(s2_cf_slot_q), .s2_oszap_slot_q(s2_oszap_slot_q),
  .s2_entry_slot_q(s2_entry_slot_q), .s2_snapshot_entry_slot_q(s2_snapshot_entry_slot_q),
  .s2_tag_index_q(s2_tag_index_q), .s2_tag_count_q(s2_tag_count_q),
  .s2_snapshot_tag_count_q(s2_snapshot_tag_count_q), .s2_snapshot_any_q(s2_snapshot_any_q),
  .s2_gate_enable(u_s2_gate.enable),
  .s3_valid_q(s3_valid_q), .s3_uop_valid_q(s3_uop_valid_q), .s3_tag_writer_q(s3_tag_writer_q),
  .s3_dst_tag_q(s3_dst_tag_q), .s3_src_tag_q(s3_src_tag_q), .s3_src_check_q(s3_src_check_q),
  .s3_cf_tag_q(s3_cf_tag_q), .s3_oszap_tag_q(s3_oszap_tag_q), .s3_snapshot_q(s3_snapshot_q),
  .s3_snap_id_q(s3_snap_id_q), .s3_snapshot_map_q(s3_snapshot_map_q), .s3_snapshot_head_q(s3_snapshot_head_q),
  .s3_gate_enable(u_s3_gate.enable),
  .s4_valid_q(s4_valid_q), .s4_uop_valid_q(s4_uop_valid_q), .s4_dst_tag_q(s4_dst_tag_q),
  .s4_src_tag_q(s4_src_tag_q), .s4_src_check_q(s4_src_check_q), .s4_cf_tag_q(s4_cf_tag_q),
  .s4_oszap_tag_q(s4_oszap_tag_q), .s4_snap_id_q(s4_snap_id_q), .s4_busy_q(s4_busy_q),
  .s4_gate_enable(u_s4_gate.enable),
  .s5_valid_q(s5_valid_q), .s5_uop_valid_q(s5_uop_valid_q), .s5_dst_tag_q(s5_dst_tag_q),
  .s5_src_tag_q(s5_src_tag_q), .s5_src_ready_q(s5_src_ready_q), .s5_cf_tag_q(s5_cf_tag_q),
  .s5_oszap_tag_q(s5_oszap_tag_q), .s5_snap_id_q(s5_snap_id_q), .s5_uop_count_q(s5_uop_count_q),
  .s5_load(s4_advance),
  .wb_valid_q(wb_valid_q), .wb_tag_q(wb_tag_q),
  .ret_valid_q(ret_valid_q), .ret_dst_valid_q(ret_dst_valid_q), .ret_dst_arch_q(ret_dst_arch_q),
  .ret_cf_write_q(ret_cf_write_q), .ret_oszap_write_q(ret_oszap_write_q), .ret_tag_q(ret_tag_q),
  .ret_snap_release_q(ret_snap_release_q), .ret_free_valid_q(ret_free_valid_q), .ret_free_tag_q(ret_free_tag_q),
  .dec_ready_q(dec_ready_q), .flush_q(flush_q), .flush_full_q(flush_full_q), .flush_snap_id_q(flush_snap_id_q),
  .credit_pulse_q(credit_pulse_q), .restore_second_q(restore_second_q),
  .restore_second_full_q(restore_second_full_q), .restore_third_q(restore_third_q), .credit_q(credit_q),
  .stall_tag_q(stall_tag_q), .stall_snapshot_q(stall_snapshot_q), .stall_credit_q(stall_credit_q),
  .stall_flush_q(stall_flush_q)
);
