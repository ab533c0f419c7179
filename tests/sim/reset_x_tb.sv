`timescale 1ns/1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic [7:0]   dec_uop_valid = '0;
  logic [23:0]  dec_src_valid = '0;
  logic [119:0] dec_src_arch = '0;
  logic [7:0]   dec_dst_valid = '0;
  logic [39:0]  dec_dst_arch = '0;
  logic [7:0]   dec_cf_read = '0;
  logic [7:0]   dec_oszap_read = '0;
  logic [7:0]   dec_cf_write = '0;
  logic [7:0]   dec_oszap_write = '0;
  logic [7:0]   dec_snap = '0;

  logic         dsp_valid;
  logic [5:0]   dsp_snap_id;
  logic         dsp_credit = 1'b0;
  logic         dsp_credit_ready;
  logic [7:0]   dsp_uop_valid;
  logic [71:0]  dsp_dst_tag;
  logic [215:0] dsp_src_tag;
  logic [23:0]  dsp_src_ready;
  logic [71:0]  dsp_cf_tag;
  logic [71:0]  dsp_oszap_tag;

  logic         reg_req = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [23:0]  scan_out;

  int           errors = 0;
  int           cycle = 0;
  bit           checking = 0;
  bit           reg_checking = 0;
  int           dispatched = 0;
  int           acknowledged = 0;
  logic [31:0]  read_data = '0;
  bit           taken = 0;

  renamer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_uop_valid    (dec_uop_valid),
    .dec_src_valid    (dec_src_valid),
    .dec_src_arch     (dec_src_arch),
    .dec_dst_valid    (dec_dst_valid),
    .dec_dst_arch     (dec_dst_arch),
    .dec_cf_read      (dec_cf_read),
    .dec_oszap_read   (dec_oszap_read),
    .dec_cf_write     (dec_cf_write),
    .dec_oszap_write  (dec_oszap_write),
    .dec_snap         (dec_snap),
    .dsp_valid        (dsp_valid),
    .dsp_snap_id      (dsp_snap_id),
    .dsp_credit       (dsp_credit),
    .dsp_credit_ready (dsp_credit_ready),
    .dsp_uop_valid    (dsp_uop_valid),
    .dsp_dst_tag      (dsp_dst_tag),
    .dsp_src_tag      (dsp_src_tag),
    .dsp_src_ready    (dsp_src_ready),
    .dsp_cf_tag       (dsp_cf_tag),
    .dsp_oszap_tag    (dsp_oszap_tag),
    .wb_valid         (8'h00),
    .wb_tag           (72'h0),
    .ret_valid        (8'h00),
    .ret_dst_valid    (8'h00),
    .ret_dst_arch     (40'h0),
    .ret_cf_write     (8'h00),
    .ret_oszap_write  (8'h00),
    .ret_tag          (72'h0),
    .ret_snap_release (8'h00),
    .ret_free_valid   (8'h00),
    .ret_free_tag     (72'h0),
    .flush_valid      (1'b0),
    .flush_full       (1'b0),
    .flush_snap_id    (6'h00),
    .reg_req          (reg_req),
    .reg_addr         (reg_addr),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (1'b0),
    .scan_in          (24'h0),
    .scan_out         (scan_out)
  );

  always #0.625 clk = ~clk;

  initial begin
    #3.1;
    forever #5 reg_clk = ~reg_clk;
  end

  task automatic unknown(string name);
    errors++;
    if (errors <= 20)
      $display("RESET_X FAIL cycle %0d: %s unknown", cycle, name);
  endtask

  // CORE SIDE
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown(dec_ready))        unknown("dec_ready");
      if ($isunknown(dsp_valid))        unknown("dsp_valid");
      if ($isunknown(dsp_credit_ready)) unknown("dsp_credit_ready");
      if ($isunknown(dsp_snap_id))      unknown("dsp_snap_id");
      if ($isunknown(dsp_uop_valid))    unknown("dsp_uop_valid");
      if ($isunknown(dsp_dst_tag))      unknown("dsp_dst_tag");
      if ($isunknown(dsp_src_tag))      unknown("dsp_src_tag");
      if ($isunknown(dsp_src_ready))    unknown("dsp_src_ready");
      if ($isunknown(dsp_cf_tag))       unknown("dsp_cf_tag");
      if ($isunknown(dsp_oszap_tag))    unknown("dsp_oszap_tag");
    end
    if (dsp_valid === 1'b1)
      dispatched++;

    // one credit and one group once the block is out of reset
    dsp_credit <= rst_n && dsp_credit_ready === 1'b1 && cycle % 4 == 0;
    // the group is taken at the next edge, so the offer ends a cycle later
    if (taken)
      dec_valid <= 1'b0;
    taken <= dec_valid && dec_ready === 1'b1;
  end

  // REGISTER SIDE
  always @(negedge reg_clk) begin
    if (reg_checking) begin
      if ($isunknown(reg_ack))   unknown("reg_ack");
      if ($isunknown(reg_rdata)) unknown("reg_rdata");
    end
    if (reg_req && reg_ack === 1'b1) begin
      reg_req <= 1'b0;
      read_data <= reg_rdata;
      acknowledged++;
    end
  end

  initial begin
    // both resets from time zero, then a flush of every clock gate and pipeline
    repeat (8) @(posedge clk);
    checking = 1;
    repeat (2) @(posedge reg_clk);
    reg_checking = 1;
    repeat (70) @(posedge clk);
    #0.3 rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // a group and a register read through the block
    repeat (2) @(negedge reg_clk);
    reg_addr = 8'h88;
    reg_req  = 1'b1;
    @(negedge clk);
    dec_valid             = 1'b1;
    dec_uop_valid         = 8'h03;
    dec_dst_valid         = 8'h03;
    dec_dst_arch[4:0]     = 5'd3;
    dec_dst_arch[9:5]     = 5'd4;
    dec_src_valid[3]      = 1'b1;
    dec_src_arch[19:15]   = 5'd3;
    dec_cf_write          = 8'h01;
    dec_cf_read           = 8'h02;
    repeat (150) @(posedge clk);

    // both flush counters read as zeros
    for (int address = 8'h89; address <= 8'h8a; address++) begin
      repeat (6) @(negedge reg_clk);
      reg_addr = 8'(address);
      reg_req  = 1'b1;
      repeat (40) @(negedge reg_clk);
      if (reg_req || read_data !== 32'd0) begin
        errors++;
        $display("RESET_X FAIL register 0x%02h read %h, 0 expected", 8'(address), read_data);
      end
    end

    if (dispatched != 1) begin
      errors++;
      $display("RESET_X FAIL %0d groups dispatched, 1 expected", dispatched);
    end
    if (acknowledged != 3) begin
      errors++;
      $display("RESET_X FAIL %0d register reads acknowledged, 3 expected", acknowledged);
    end
    if (errors == 0)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL %0d errors", errors);
    $finish;
  end

endmodule
