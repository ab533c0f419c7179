// Retirement map, updated by up to eight retiring micro-ops in lane order.
module ren_retire_map (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   valid,
  input  logic [7:0]   dst_valid,
  input  logic [39:0]  dst_arch,
  input  logic [7:0]   cf_write,
  input  logic [7:0]   oszap_write,
  input  logic [71:0]  tag,
  output logic [305:0] map
);

  logic [8:0]  entry_q [34];
  logic [8:0]  entry_next [34];
  logic [33:0] lane_write [8];

  // LANE DECODE
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_write[lane] = '0;
      lane_write[lane][{1'b0, dst_arch[5*lane +: 5]}] = valid[lane] & dst_valid[lane];
      lane_write[lane][32] = valid[lane] & cf_write[lane];
      lane_write[lane][33] = valid[lane] & oszap_write[lane];
    end
  end

  // A later lane overrides an earlier one on the same entry.
  always_comb begin
    for (int entry = 0; entry < 34; entry++) begin
      entry_next[entry] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_write[lane][entry]) begin
          entry_next[entry] = tag[9*lane +: 9];
        end
      end
      map[9*entry +: 9] = entry_q[entry];
    end
  end

  // MAP REGISTERS
  for (genvar entry = 0; entry < 34; entry++) begin : g_entry
    logic       entry_write;
    logic       entry_clk;
    logic [8:0] value_q;

    always_comb begin
      entry_write = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        entry_write = entry_write | lane_write[lane][entry];
      end
    end

    ren_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | entry_write),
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
