// Register file of 64 words of 64 bits, one read and one write port, each clocked only when used.
module ren_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic        read_clock,      // at least every cycle of read
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  ren_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_clock),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  ren_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (read),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (write_clk),
    .wen_in   (write),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

endmodule
