// Speculative map with the source reads, group update and restore of the rename stage.
module ren_map (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [119:0] read_arch,
  input  logic [191:0] read_slot,        // per source, one-hot earlier slot of the group
  input  logic [63:0]  cf_slot,
  input  logic [63:0]  oszap_slot,
  input  logic [71:0]  slot_tag,         // tags taken by the group, 0 for a slot that takes none
  output logic [215:0] read_tag,
  output logic [71:0]  cf_tag,
  output logic [71:0]  oszap_tag,
  input  logic         update,
  input  logic [271:0] entry_slot,
  input  logic [271:0] snapshot_entry_slot,
  output logic [305:0] snapshot_map,
  input  logic         restore,
  input  logic [305:0] restore_map,
  output logic [305:0] map
);

  localparam int CF = 32;
  localparam int OSZAP = 33;

  logic [8:0] entry_q [34];
  logic [8:0] entry_next [34];

  // SOURCE READS
  always_comb begin
    logic [8:0] forwarded;
    for (int source = 0; source < 24; source++) begin
      forwarded = '0;
      for (int writer = 0; writer < 8; writer++) begin
        forwarded = forwarded | ({9{read_slot[8*source + writer]}} & slot_tag[9*writer +: 9]);
      end
      read_tag[9*source +: 9] = (|read_slot[8*source +: 8]) ? forwarded : entry_q[{1'b0, read_arch[5*source +: 5]}];
    end
  end

  // FLAG READS
  always_comb begin
    logic [8:0] cf_forwarded;
    logic [8:0] oszap_forwarded;
    for (int slot = 0; slot < 8; slot++) begin
      cf_forwarded = '0;
      oszap_forwarded = '0;
      for (int writer = 0; writer < 8; writer++) begin
        cf_forwarded = cf_forwarded | ({9{cf_slot[8*slot + writer]}} & slot_tag[9*writer +: 9]);
        oszap_forwarded = oszap_forwarded | ({9{oszap_slot[8*slot + writer]}} & slot_tag[9*writer +: 9]);
      end
      cf_tag[9*slot +: 9] = (|cf_slot[8*slot +: 8]) ? cf_forwarded : entry_q[CF];
      oszap_tag[9*slot +: 9] = (|oszap_slot[8*slot +: 8]) ? oszap_forwarded : entry_q[OSZAP];
    end
  end

  // UPDATE AND SNAPSHOT VALUE
  always_comb begin
    logic [8:0] written;
    logic [8:0] snapshot_written;
    for (int entry = 0; entry < 34; entry++) begin
      written = '0;
      snapshot_written = '0;
      for (int writer = 0; writer < 8; writer++) begin
        written = written | ({9{entry_slot[8*entry + writer]}} & slot_tag[9*writer +: 9]);
        snapshot_written = snapshot_written | ({9{snapshot_entry_slot[8*entry + writer]}} & slot_tag[9*writer +: 9]);
      end
      entry_next[entry] = restore ? restore_map[9*entry +: 9] : written;
      snapshot_map[9*entry +: 9] = (|snapshot_entry_slot[8*entry +: 8]) ? snapshot_written : entry_q[entry];
      map[9*entry +: 9] = entry_q[entry];
    end
  end

  // MAP REGISTERS
  // Each entry's gate opens only when the renamed group writes it or a
  // restore loads the whole map, so entry_next needs no hold term.
  for (genvar entry = 0; entry < 34; entry++) begin : g_entry
    logic       entry_clk;
    logic [8:0] value_q;

    ren_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | restore | (update & (|entry_slot[8*entry +: 8]))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        value_q <= 9'(entry);
      end else begin
        value_q <= entry_next[entry];
      end
    end

    assign entry_q[entry] = value_q;
  end

endmodule
