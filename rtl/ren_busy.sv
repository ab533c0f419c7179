// Busy bit of every physical register, read with a bypass of the registered writebacks.
module ren_busy #(
  parameter int NUM_PREGS = 320
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   set_valid,
  input  logic [71:0]  set_tag,
  input  logic [7:0]   clear_valid,
  input  logic [71:0]  clear_tag,
  input  logic [215:0] read_tag,     // S3 sources
  output logic [23:0]  read_busy,    // busy after this edge
  input  logic [215:0] hold_tag,     // S4 sources
  output logic [23:0]  hold_written  // named by a registered writeback this cycle
);

  logic [NUM_PREGS-1:0] busy_q;
  logic [NUM_PREGS-1:0] set_hit;
  logic [NUM_PREGS-1:0] clear_hit;
  logic [NUM_PREGS-1:0] busy_cleared;
  logic [NUM_PREGS-1:0] busy_next;
  logic [511:0]         busy_padded;
  logic [23:0]          set_decode [8];    // three one-hot groups of three tag bits
  logic [23:0]          clear_decode [8];

  // TAG PREDECODE
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      set_decode[port] = '0;
      clear_decode[port] = '0;
      for (int group = 0; group < 3; group++) begin
        set_decode[port][8*group + 32'(set_tag[9*port + 3*group +: 3])] = set_valid[port];
        clear_decode[port][8*group + 32'(clear_tag[9*port + 3*group +: 3])] = clear_valid[port];
      end
    end
  end

  // SET AND CLEAR PER TAG
  always_comb begin
    for (int tag = 0; tag < NUM_PREGS; tag++) begin
      set_hit[tag] = 1'b0;
      clear_hit[tag] = 1'b0;
      for (int port = 0; port < 8; port++) begin
        set_hit[tag] = set_hit[tag] | (set_decode[port][tag % 8] & set_decode[port][8 + (tag / 8) % 8] & set_decode[port][16 + tag / 64]);
        clear_hit[tag] = clear_hit[tag] | (clear_decode[port][tag % 8] & clear_decode[port][8 + (tag / 8) % 8] & clear_decode[port][16 + tag / 64]);
      end
    end
  end

  // Set wins over clear, because a writeback can only name a tag's previous life.
  assign busy_cleared = busy_q & ~clear_hit;
  assign busy_next = set_hit | busy_cleared;

  // BUSY REGISTERS
  // A gate serves eight tags. Its enable needs only the two upper predecode
  // groups of each port, so it is no deeper than the bits' own update.
  for (genvar group = 0; group < (NUM_PREGS + 7) / 8; group++) begin : g_group
    localparam int FIRST = 8 * group;
    localparam int LAST = FIRST + 7 < NUM_PREGS ? FIRST + 7 : NUM_PREGS - 1;

    logic                group_hit;
    logic                group_clk;
    logic [LAST:FIRST]   bits_q;

    always_comb begin
      group_hit = 1'b0;
      for (int port = 0; port < 8; port++) begin
        group_hit = group_hit
          | (set_decode[port][8 + group % 8] & set_decode[port][16 + group / 8])
          | (clear_decode[port][8 + group % 8] & clear_decode[port][16 + group / 8]);
      end
    end

    ren_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | group_hit),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst) begin
        bits_q <= '0;
      end else begin
        bits_q <= busy_next[LAST:FIRST];
      end
    end

    assign busy_q[LAST:FIRST] = bits_q;
  end

  // S3 READS
  // The read includes the writebacks that clear at this edge, so the S4 copy
  // only follows those registered after it. It leaves out the sets of this
  // edge, which belong to the reading group itself and keep the slow stall
  // logic off the read path.
  assign busy_padded = 512'(busy_cleared);

  always_comb begin
    for (int port = 0; port < 24; port++) begin
      read_busy[port] = busy_padded[read_tag[9*port +: 9]];
    end
  end

  // S4 WRITEBACK MATCH
  always_comb begin
    for (int port = 0; port < 24; port++) begin
      hold_written[port] = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        hold_written[port] = hold_written[port] | (clear_valid[lane] & (clear_tag[9*lane +: 9] == hold_tag[9*port +: 9]));
      end
    end
  end

endmodule
