`timescale 1ns/1ps

module reg_port_tb;

  localparam int NUM_PREGS = 384;

  logic         reg_clk = 1'b0;
  logic         clk = 1'b0;
  logic         reg_rst;
  logic         rst;
  logic         reg_req;
  logic [7:0]   reg_addr;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [305:0] spec_map;
  logic [305:0] retire_map;
  logic         count_group;
  logic [3:0]   count_uops;
  logic         stall_tag;
  logic         stall_snapshot;
  logic         stall_credit;
  logic         stall_flush;
  logic         branch_flush;
  logic         full_flush;
  logic [9:0]   free_tags;
  logic [6:0]   free_snapshots;

  ren_reg_port #(
    .NUM_PREGS(NUM_PREGS)
  ) dut (
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .spec_map      (spec_map),
    .retire_map    (retire_map),
    .count_group   (count_group),
    .count_uops    (count_uops),
    .stall_tag     (stall_tag),
    .stall_snapshot(stall_snapshot),
    .stall_credit  (stall_credit),
    .stall_flush   (stall_flush),
    .branch_flush  (branch_flush),
    .full_flush    (full_flush),
    .free_tags     (free_tags),
    .free_snapshots(free_snapshots)
  );

  // The register clock is a little slower than 10 ns, so that the phase
  // between the clocks sweeps through every value during the run.
  always #0.625 clk = ~clk;
  always #5.0071 reg_clk = ~reg_clk;

  int errors;
  int reads;
  int old_reads;
  int new_reads;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  // COUNTER REFERENCE
  bit          counting;
  logic [31:0] model [8];
  int          pulse_wait = -1;   // clk cycles to a single flush pulse
  bit          pulse_full;

  always @(negedge clk) begin
    count_group = counting & 1'($urandom);
    count_uops = counting ? 4'($urandom_range(0, 8)) : 4'd0;
    stall_tag = counting & 1'($urandom);
    stall_snapshot = counting & 1'($urandom);
    stall_credit = counting & 1'($urandom);
    stall_flush = counting & 1'($urandom);
    branch_flush = (counting & 1'($urandom)) | (pulse_wait == 0 && !pulse_full);
    full_flush = (counting & 1'($urandom)) | (pulse_wait == 0 && pulse_full);
    if (pulse_wait >= 0) begin
      pulse_wait--;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 8; i++) begin
        model[i] <= '0;
      end
    end else begin
      model[0] <= model[0] + 32'(count_group);
      model[1] <= model[1] + 32'(count_uops);
      model[2] <= model[2] + 32'(stall_tag);
      model[3] <= model[3] + 32'(stall_snapshot);
      model[4] <= model[4] + 32'(stall_credit);
      model[5] <= model[5] + 32'(stall_flush);
      model[6] <= model[6] + 32'(branch_flush);
      model[7] <= model[7] + 32'(full_flush);
    end
  end

  function automatic logic [31:0] expected_word(logic [7:0] address);
    if (address < 8'd34) begin
      return 32'(spec_map[9*address +: 9]);
    end else if (address >= 8'h40 && address < 8'h62) begin
      return 32'(retire_map[9*(address - 8'h40) +: 9]);
    end else if (address >= 8'h80 && address <= 8'h85) begin
      return model[address - 8'h80];
    end else if (address == 8'h86) begin
      return 32'(free_tags);
    end else if (address == 8'h87) begin
      return 32'(free_snapshots);
    end else if (address == 8'h88) begin
      return NUM_PREGS;
    end else if (address == 8'h89 || address == 8'h8a) begin
      return model[address - 8'h83];
    end
    return '0;
  endfunction

  // Map entries are all different and never zero, so a stale or cleared
  // word always shows.
  task automatic new_maps();
    int base;
    base = $urandom_range(1, 400);
    for (int e = 0; e < 34; e++) begin
      spec_map[9*e +: 9] = 9'((base + e) % 511 + 1);
      retire_map[9*e +: 9] = 9'((base + 40 + e) % 511 + 1);
    end
  endtask

  function automatic logic [7:0] counter_address();
    int pick;
    pick = $urandom_range(0, 7);
    return pick < 6 ? 8'(8'h80 + pick) : 8'(8'h83 + pick);
  endfunction

  function automatic logic [7:0] map_address(int index);
    return (index % 2 == 0) ? 8'(index % 34) : 8'(8'h40 + index % 34);
  endfunction

  // REQUESTER
  // Follows the four-phase rule from the reg_clk side and gives up with
  // reg_req low when reg_rst is asserted.
  task automatic read_word(input logic [7:0] address, output logic [31:0] data, output bit done);
    int waited;
    done = 1'b0;
    data = '0;
    @(negedge reg_clk);
    while (reg_ack) begin
      @(negedge reg_clk);
    end
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (reg_rst) begin
        reg_req = 1'b0;
        return;
      end
      if (waited > 60) begin
        fail($sformatf("no acknowledge for address %02h", address));
        reg_req = 1'b0;
        return;
      end
    end
    data = reg_rdata;
    done = 1'b1;
    reads++;

    // a slow requester keeps reg_req high for a while after reg_ack
    repeat (($urandom_range(0, 1) == 0) ? 0 : $urandom_range(1, 10)) begin
      @(negedge reg_clk);
      if (reg_rst) begin
        break;
      end
    end
    reg_req = 1'b0;
    reg_addr = 8'($urandom);
  endtask

  task automatic check_read(logic [7:0] address);
    logic [31:0] data;
    bit done;
    logic [31:0] expected;
    read_word(address, data, done);
    expected = expected_word(address);
    if (!done) begin
      fail($sformatf("read of %02h did not finish", address));
    end else if (data !== expected) begin
      fail($sformatf("read of %02h gave %08h, expected %08h", address, data, expected));
    end
  endtask

  // RESETS
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
    end
    rst = 1'b0;
  endtask

  task automatic register_reset(int cycles);
    @(negedge reg_clk);
    reg_rst = 1'b1;
    reg_req = 1'b0;
    repeat (cycles) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0 || reg_rdata !== '0) begin
        fail("reg_ack or reg_rdata not cleared by reg_rst");
      end
    end
    reg_rst = 1'b0;
  endtask

  // No acknowledge may reach reg_clk while the core is in reset, except one
  // that the core raised before the reset began.
  int  cut_seen;
  int  cut_unseen;
  bit  ack_at_reset;
  bit  reset_ack_pending;

  always @(posedge clk) begin
    if (rst && !reset_ack_pending && dut.core_ack && !ack_at_reset && !reg_ack) begin
      ack_at_reset <= 1'b1;
      reset_ack_pending <= 1'b1;
    end
    if (!rst) begin
      ack_at_reset <= 1'b0;
    end
  end

  always @(posedge reg_ack) begin
    if (reset_ack_pending) begin
      if (rst) begin
        cut_seen++;
      end else begin
        cut_unseen++;
      end
      reset_ack_pending <= 1'b0;
    end
  end

  logic core_ack_in_reset;
  always @(posedge clk) begin
    core_ack_in_reset <= rst;
    if (core_ack_in_reset && rst && dut.core_ack) begin
      fail("core_ack high during core reset");
    end
  end

  // CASES
  initial begin
    logic [31:0] data;
    bit done;
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    errors = 0;
    reads = 0;
    old_reads = 0;
    new_reads = 0;
    cut_seen = 0;
    cut_unseen = 0;
    reset_ack_pending = 1'b0;
    counting = 1'b0;
    reg_req = 1'b0;
    reg_addr = '0;
    free_tags = 10'd321;
    free_snapshots = 7'd55;
    new_maps();
    rst = 1'b1;
    reg_rst = 1'b1;
    repeat (80) begin
      @(negedge clk);
    end
    rst = 1'b0;
    reg_rst = 1'b0;

    // every address, counters still and then running
    for (int address = 0; address < 256; address++) begin
      check_read(8'(address));
    end
    for (int i = 0; i < 40; i++) begin
      counting = 1'b1;
      repeat ($urandom_range(1, 200)) begin
        @(negedge clk);
      end
      counting = 1'b0;
      repeat (2) begin
        @(negedge clk);
      end
      check_read(counter_address());
    end

    // the counter page again, with every count non-zero
    for (int address = 8'h80; address < 256; address++) begin
      check_read(8'(address));
    end

    // A flush counter read meets one count pulse, 0 to 23 clk cycles after
    // reg_req rises. Only the old and the new count are right.
    for (int i = 0; i < 96; i++) begin
      logic [7:0]  address;
      logic [31:0] old_count;
      address = (i % 2 == 0) ? 8'h89 : 8'h8a;
      old_count = expected_word(address);
      pulse_full = address == 8'h8a;

      // past the port's four idle cycles, so that the word is taken at a
      // fixed distance from the request
      repeat (6) begin
        @(negedge reg_clk);
      end
      fork
        read_word(address, data, done);
        begin
          wait (reg_req);
          pulse_wait = (i / 2) % 24;
        end
      join
      wait (pulse_wait < 0);
      repeat (2) begin
        @(negedge clk);
      end
      if (!done) begin
        fail($sformatf("read of %02h across a count did not finish", address));
      end else if (data === old_count) begin
        old_reads++;
      end else if (data === old_count + 32'd1) begin
        new_reads++;
      end else begin
        fail($sformatf("read of %02h across a count gave %08h, expected %08h or %08h", address, data, old_count,
                       old_count + 32'd1));
      end
      if (expected_word(address) !== old_count + 32'd1) begin
        fail("count pulse was not taken");
      end
    end
    if (old_reads == 0 || new_reads == 0) begin
      fail($sformatf("reads across a count gave the old word %0d times and the new one %0d times", old_reads, new_reads));
    end

    // counts kept by reg_rst, and read in the first reg_clk cycle after it
    counting = 1'b1;
    repeat (300) begin
      @(negedge clk);
    end
    counting = 1'b0;
    repeat (2) begin
      @(negedge clk);
    end
    register_reset(8);
    check_read(8'h89);
    register_reset(8);
    check_read(8'h8a);
    if (model[6] == 0 || model[7] == 0) begin
      fail("flush counts were zero before the register reset");
    end

    // nothing counts in core reset, and counting starts again after it
    counting = 1'b1;
    core_reset(64);
    repeat (5) begin
      @(negedge clk);
    end
    counting = 1'b0;
    repeat (2) begin
      @(negedge clk);
    end
    for (int address = 8'h80; address <= 8'h8a; address++) begin
      check_read(8'(address));
    end

    // register reset alone, in every cycle of a transfer
    for (int offset = 0; offset < 16; offset++) begin
      for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
        new_maps();
        fork
          begin
            read_word(map_address(offset + repeat_index), data, done);
            if (done && data !== expected_word(map_address(offset + repeat_index))) begin
              fail("read cut by reg_rst returned a wrong word");
            end
          end
          begin
            repeat (offset) begin
              @(negedge reg_clk);
            end
            register_reset(8);
          end
        join
        check_read(map_address(offset + repeat_index + 1));
      end
    end

    // core reset alone, in every clk cycle of a transfer
    for (int offset = 0; offset < 90; offset++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        new_maps();
        fork
          check_read(map_address(offset + repeat_index));
          begin
            repeat (offset) begin
              @(negedge clk);
            end
            core_reset(64);
          end
        join
        check_read(map_address(offset + repeat_index + 1));
      end
    end

    // both resets together, and a request in the first cycle after each
    for (int i = 0; i < 60; i++) begin
      new_maps();
      fork
        begin
          read_word(map_address(i), data, done);
          if (done && data !== expected_word(map_address(i))) begin
            fail("read cut by both resets returned a wrong word");
          end
        end
        begin
          repeat ($urandom_range(0, 80)) begin
            @(negedge clk);
          end
          core_reset(64 + $urandom_range(0, 40));
        end
      join_none
      repeat ($urandom_range(0, 60)) begin
        @(negedge clk);
      end
      fork
        register_reset(8 + $urandom_range(0, 4));
      join
      wait fork;
      if (i % 2 == 0) begin
        core_reset(64);
      end else begin
        register_reset(8);
      end
      check_read(map_address(i + 1));
      check_read(8'h80);
      check_read(8'h89);
      check_read(8'h8a);
    end

    $display("%0d reads across a count pulse gave the old word, %0d the new one", old_reads, new_reads);
    $display("%0d reads, core reset cut an acknowledge %0d times seen and %0d times unseen", reads, cut_seen, cut_unseen);
    if (cut_seen == 0 || cut_unseen == 0) begin
      fail("both cases of a core reset during an acknowledge must occur");
    end
    if (errors == 0) begin
      $display("PASS reg_port");
    end else begin
      $display("FAIL reg_port: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL reg_port: watchdog");
    $finish;
  end

endmodule
