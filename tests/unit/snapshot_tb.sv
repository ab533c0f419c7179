`timescale 1ns/1ps

module snapshot_tb;

  logic         clk = 1'b0;
  logic         rst;
  logic         alloc_ready;
  logic [5:0]   alloc_id;
  logic         alloc;
  logic         write;
  logic [5:0]   write_id;
  logic [305:0] write_map;
  logic [9:0]   write_head;
  logic [3:0]   release_count;
  logic         flush;
  logic         flush_full;
  logic [5:0]   flush_id;
  logic [9:0]   restore_head;
  logic [305:0] restore_map;
  logic [6:0]   free_count;

  ren_snapshot dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .alloc_ready  (alloc_ready),
    .alloc_id     (alloc_id),
    .alloc        (alloc),
    .write        (write),
    .write_id     (write_id),
    .write_map    (write_map),
    .write_head   (write_head),
    .release_count(release_count),
    .flush        (flush),
    .flush_full   (flush_full),
    .flush_id     (flush_id),
    .restore_head (restore_head),
    .restore_map  (restore_map),
    .free_count   (free_count)
  );

  always #0.625 clk = ~clk;

  // REFERENCE
  int           alloc_pos;
  int           release_pos;
  logic [305:0] stored_map [64];
  logic [9:0]   stored_head [64];
  bit           pending_write;
  int           pending_id;
  bit           check_map;
  logic [305:0] expected_map;
  int           cycle;
  int           errors;
  int           branch_flushes;
  int           full_flushes;
  int           dropped_writes;
  int           full_cycles;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic logic [305:0] random_map();
    logic [305:0] value;
    for (int i = 0; i < 10; i++) begin
      value[32*i +: 32] = $urandom;
    end
    value[305:288] = 18'($urandom);
    return value;
  endfunction

  task automatic idle_inputs();
    alloc = 1'b0;
    write = 1'b0;
    write_id = '0;
    write_map = '0;
    write_head = '0;
    release_count = '0;
    flush = 1'b0;
    flush_full = 1'b0;
    flush_id = '0;
  endtask

  task automatic apply_reset();
    rst = 1'b1;
    repeat (3) begin
      @(negedge clk);
      alloc = 1'($urandom);
      write = 1'($urandom);
      write_id = 6'($urandom);
      release_count = 4'($urandom_range(0, 8));
      flush = 1'($urandom);
    end
    @(negedge clk);
    rst = 1'b0;
    idle_inputs();
    alloc_pos = 0;
    release_pos = 0;
    pending_write = 1'b0;
    check_map = 1'b0;
  endtask

  // ONE CYCLE
  int alloc_chance;
  int flush_chance;
  int release_chance;

  task automatic step();
    int held;
    int releases;
    int target;
    bit do_flush;

    @(negedge clk);
    cycle++;
    held = alloc_pos - release_pos;
    if (alloc_ready != (held < 64)) begin
      fail($sformatf("alloc_ready %0d with %0d held", alloc_ready, held));
    end
    if (int'(alloc_id) != alloc_pos % 64) begin
      fail($sformatf("alloc_id %0d, expected %0d", alloc_id, alloc_pos % 64));
    end
    if (int'(free_count) != 64 - held) begin
      fail($sformatf("free_count %0d, expected %0d", free_count, 64 - held));
    end
    if (held == 64) begin
      full_cycles++;
    end
    if (check_map && restore_map !== expected_map) begin
      fail("restore_map differs from the stored map");
    end
    check_map = 1'b0;
    idle_inputs();

    // the S3 write of last cycle's allocation
    if (pending_write) begin
      write = 1'b1;
      write_id = 6'(pending_id);
      write_map = random_map();
      write_head = 10'($urandom);
    end

    // releases of the oldest, never the one still to be written
    releases = held - (pending_write ? 1 : 0);
    if (releases > 8) begin
      releases = 8;
    end
    releases = ($urandom_range(0, release_chance - 1) == 0) ? $urandom_range(0, releases) : 0;
    release_count = 4'(releases);
    release_pos += releases;
    held -= releases;

    do_flush = $urandom_range(0, flush_chance - 1) == 0;
    if (do_flush) begin
      flush = 1'b1;
      if (held > (pending_write ? 1 : 0) && $urandom_range(0, 3) != 0) begin
        target = release_pos + $urandom_range(0, held - 1 - (pending_write ? 1 : 0));
        flush_id = 6'(target % 64);
        if ($urandom_range(0, 1) == 0) begin
          write = 1'b1;
          write_id = flush_id;
          write_map = random_map();
          write_head = 10'($urandom);
          dropped_writes++;
        end
        alloc_pos = target + 1;
        branch_flushes++;
        check_map = 1'b1;
        expected_map = stored_map[target % 64];
      end else begin
        flush_full = 1'b1;
        flush_id = 6'($urandom);
        alloc_pos = release_pos;
        full_flushes++;
      end
      pending_write = 1'b0;
    end else begin
      if (write) begin
        stored_map[write_id] = write_map;
        stored_head[write_id] = write_head;
      end
      pending_write = 1'b0;
      if (alloc_ready && $urandom_range(0, alloc_chance - 1) == 0) begin
        alloc = 1'b1;
        pending_write = 1'b1;
        pending_id = alloc_pos % 64;
        alloc_pos++;
      end
    end

    #0.1;
    if (check_map && restore_head !== stored_head[flush_id]) begin
      fail($sformatf("restore_head %0d, expected %0d", restore_head, stored_head[flush_id]));
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    errors = 0;
    cycle = 0;
    idle_inputs();
    apply_reset();
    for (int round = 0; round < 6; round++) begin
      alloc_chance = (round % 3 == 2) ? 3 : 1;
      release_chance = (round % 3 == 0) ? 6 : 2;
      flush_chance = (round < 3) ? 50 : 5;
      repeat (4000) begin
        step();
      end
      if (round == 3) begin
        apply_reset();
      end
    end
    $display("%0d branch flushes, %0d full flushes, %0d dropped writes, %0d cycles with every snapshot held", branch_flushes, full_flushes, dropped_writes, full_cycles);
    if (errors == 0) begin
      $display("PASS snapshot");
    end else begin
      $display("FAIL snapshot: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL snapshot: watchdog");
    $finish;
  end

endmodule
