// Single-port 64x28 SRAM behind the kit macro, clocked only when enabled.
module ren_sram_64x28 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic macro_clk;

  // The macro's Liberty charges every clock edge, enabled or not.
  ren_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  fakeram7_64x28 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
