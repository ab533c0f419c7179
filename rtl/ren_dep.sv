// Comparator matrix over one decode group, taken from its S1 entry.
module ren_dep (
  input  logic [7:0]   uop_valid,
  input  logic [119:0] src_arch,
  input  logic [7:0]   dst_valid,
  input  logic [39:0]  dst_arch,
  input  logic [7:0]   cf_write,
  input  logic [7:0]   oszap_write,
  input  logic [7:0]   snap,
  output logic [191:0] src_slot,             // per source, one-hot nearest earlier writer
  output logic [63:0]  cf_slot,
  output logic [63:0]  oszap_slot,
  output logic [271:0] entry_slot,           // per map entry, one-hot last writer
  output logic [271:0] snapshot_entry_slot,  // same, up to the snapshot slot
  output logic [63:0]  tag_index,            // per slot, one-hot position in the allocated tags
  output logic [3:0]   tag_count,
  output logic [3:0]   snapshot_tag_count,
  output logic         snapshot_any
);

  // Highest set bit as a one-hot, each output from its own reduction so that
  // no chain runs across the eight slots.
  function automatic logic [7:0] last_one(input logic [7:0] bits);
    logic [7:0] result;
    for (int slot = 0; slot < 8; slot++) begin
      result[slot] = bits[slot] & ~|(bits >> (slot + 1));
    end
    return result;
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int index = 0; index < 4; index++) begin
      pair[index] = {1'b0, bits[2*index]} + {1'b0, bits[2*index + 1]};
    end
    for (int index = 0; index < 2; index++) begin
      quad[index] = {1'b0, pair[2*index]} + {1'b0, pair[2*index + 1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  logic [7:0]  dst_write;
  logic [7:0]  cf_writer;
  logic [7:0]  oszap_writer;
  logic [7:0]  tag_writer;
  logic [7:0]  snapshot_slot;
  logic [7:0]  snapshot_range;  // slots at or before the snapshot slot
  logic [33:0] entry_write [8];

  // QUALIFIED WRITES
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      dst_write[slot] = uop_valid[slot] & dst_valid[slot];
      cf_writer[slot] = uop_valid[slot] & cf_write[slot];
      oszap_writer[slot] = uop_valid[slot] & oszap_write[slot];
      tag_writer[slot] = dst_write[slot] | cf_writer[slot] | oszap_writer[slot];
      snapshot_slot[slot] = uop_valid[slot] & snap[slot];
      entry_write[slot] = '0;
      entry_write[slot][{1'b0, dst_arch[5*slot +: 5]}] = dst_write[slot];
      entry_write[slot][32] = cf_writer[slot];
      entry_write[slot][33] = oszap_writer[slot];
    end
  end

  // SNAPSHOT RANGE
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      snapshot_range[slot] = |(snapshot_slot >> slot);
    end
  end

  assign snapshot_any = |snapshot_slot;

  // REGISTER SOURCES
  always_comb begin
    logic [7:0] match;
    for (int slot = 0; slot < 8; slot++) begin
      for (int source = 0; source < 3; source++) begin
        for (int writer = 0; writer < 8; writer++) begin
          match[writer] = (writer < slot) && dst_write[writer] && (dst_arch[5*writer +: 5] == src_arch[15*slot + 5*source +: 5]);
        end
        src_slot[24*slot + 8*source +: 8] = last_one(match);
      end
    end
  end

  // FLAG SOURCES
  always_comb begin
    logic [7:0] earlier;
    for (int slot = 0; slot < 8; slot++) begin
      earlier = 8'hff >> (8 - slot);
      cf_slot[8*slot +: 8] = last_one(cf_writer & earlier);
      oszap_slot[8*slot +: 8] = last_one(oszap_writer & earlier);
    end
  end

  // LAST WRITER PER ENTRY
  always_comb begin
    logic [7:0] writers;
    for (int entry = 0; entry < 34; entry++) begin
      for (int writer = 0; writer < 8; writer++) begin
        writers[writer] = entry_write[writer][entry];
      end
      entry_slot[8*entry +: 8] = last_one(writers);
      snapshot_entry_slot[8*entry +: 8] = last_one(writers & snapshot_range);
    end
  end

  // TAG POSITIONS
  // The snapshot count is selected by the one-hot snapshot slot, not counted
  // through snapshot_range, to keep the prefix OR out of this path.
  always_comb begin
    logic [3:0] position;
    snapshot_tag_count = 4'd0;
    for (int slot = 0; slot < 8; slot++) begin
      position = count_ones(tag_writer & (8'hff >> (8 - slot)));
      tag_index[8*slot +: 8] = 8'(tag_writer[slot]) << position;
      snapshot_tag_count = snapshot_tag_count | ({4{snapshot_slot[slot]}} & (position + {3'd0, tag_writer[slot]}));
    end
  end

  assign tag_count = count_ones(tag_writer);

endmodule
