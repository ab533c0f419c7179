// Branch snapshots of the map and the free-list head, allocated in order.
module ren_snapshot (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         alloc_ready,
  output logic [5:0]   alloc_id,
  input  logic         alloc,
  input  logic         write,
  input  logic [5:0]   write_id,
  input  logic [305:0] write_map,
  input  logic [9:0]   write_head,
  input  logic [3:0]   release_count,
  input  logic         flush,
  input  logic         flush_full,
  input  logic [5:0]   flush_id,
  output logic [9:0]   restore_head,
  output logic [305:0] restore_map,
  output logic [6:0]   free_count
);

  // POINTERS
  // Both pointers carry a wrap bit above the 6-bit id.
  logic [6:0] alloc_pointer;
  logic [6:0] release_pointer;
  logic [6:0] held;
  logic [6:0] release_next;
  logic [5:0] branch_distance;
  logic [6:0] branch_pointer;

  assign held = alloc_pointer - release_pointer;
  assign release_next = release_pointer + {3'd0, release_count};
  assign branch_distance = flush_id - release_next[5:0];
  assign branch_pointer = release_next + {1'b0, branch_distance} + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer <= '0;
      release_pointer <= '0;
    end else begin
      release_pointer <= release_next;
      if (flush && flush_full) begin
        alloc_pointer <= release_next;
      end else if (flush) begin
        alloc_pointer <= branch_pointer;
      end else if (alloc) begin
        alloc_pointer <= alloc_pointer + 7'd1;
      end
    end
  end

  assign alloc_ready = !held[6];
  assign alloc_id = alloc_pointer[5:0];
  assign free_count = 7'd64 - held;

  // HEAD COPIES
  // A write in the cycle of a flush belongs to a discarded group and is
  // dropped, because the map macros are busy with the restore read.
  logic             store;
  logic [63:0][9:0] head_copy;

  assign store = write && !flush;

  for (genvar i = 0; i < 64; i++) begin : g_head
    logic       entry_clk;
    logic [9:0] copy;

    ren_clock_gate u_gate (
      .clk        (clk),
      .enable     (rst || (store && write_id == 6'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      copy <= write_head;
    end

    assign head_copy[i] = copy;
  end

  assign restore_head = head_copy[flush_id];

  // MAP MACROS
  // Macro m holds map bits [28m +: 28]. The last one holds 26 bits and
  // two spare.
  logic [307:0] macro_write_data;
  logic [307:0] macro_read_data;

  assign macro_write_data = {2'b00, write_map};

  for (genvar m = 0; m < 11; m++) begin : g_macro
    ren_sram_64x28 u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (!rst && (flush || store)),
      .write     (!flush),
      .address   (flush ? flush_id : write_id),
      .write_data(macro_write_data[28*m +: 28]),
      .read_data (macro_read_data[28*m +: 28])
    );
  end

  assign restore_map = macro_read_data[305:0];

endmodule
