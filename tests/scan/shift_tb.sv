`timescale 1ns / 1ps

module shift_tb;

  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 400;
  localparam int EXTRA_CYCLES = 128;  // compared bits per chain, at least
  localparam int MAX_CYCLES = MAX_LENGTH + EXTRA_CYCLES;
  localparam real PERIOD = 10.0;  // 100 MHz shift on both clocks

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  // DESIGN
  renamer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .dec_valid        ('0),
    .dec_ready        (),
    .dec_uop_valid    ('0),
    .dec_src_valid    ('0),
    .dec_src_arch     ('0),
    .dec_dst_valid    ('0),
    .dec_dst_arch     ('0),
    .dec_cf_read      ('0),
    .dec_oszap_read   ('0),
    .dec_cf_write     ('0),
    .dec_oszap_write  ('0),
    .dec_snap         ('0),
    .dsp_valid        (),
    .dsp_snap_id      (),
    .dsp_credit       ('0),
    .dsp_credit_ready (),
    .dsp_uop_valid    (),
    .dsp_dst_tag      (),
    .dsp_src_tag      (),
    .dsp_src_ready    (),
    .dsp_cf_tag       (),
    .dsp_oszap_tag    (),
    .wb_valid         ('0),
    .wb_tag           ('0),
    .ret_valid        ('0),
    .ret_dst_valid    ('0),
    .ret_dst_arch     ('0),
    .ret_cf_write     ('0),
    .ret_oszap_write  ('0),
    .ret_tag          ('0),
    .ret_snap_release ('0),
    .ret_free_valid   ('0),
    .ret_free_tag     ('0),
    .flush_valid      ('0),
    .flush_full       ('0),
    .flush_snap_id    ('0),
    .reg_req          ('0),
    .reg_addr         ('0),
    .reg_ack          (),
    .reg_rdata        (),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CLOCKS
  // reg_clk runs a quarter period behind clk so that the two domains never
  // share an edge.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) reg_clk = ~reg_clk;
  end

  // CHAIN TABLE
  int length [CHAINS];
  int inverters [CHAINS];
  bit on_reg_clk [CHAINS];
  bit invert [CHAINS];
  bit loaded [CHAINS];

  task automatic read_chains();
    string path;
    string clock_name;
    int file;
    int fields;
    int chain;
    int chain_length;
    int chain_inverters;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SHIFT ERROR no +chains= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SHIFT ERROR cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %s %d %d\n", chain, clock_name, chain_length, chain_inverters);
      if (fields != 4 || chain < 0 || chain >= CHAINS || loaded[chain]
          || chain_length < 1 || chain_length > MAX_LENGTH
          || !(clock_name inside {"clk", "reg_clk"})) begin
        $fatal(1, "SHIFT ERROR bad line in %s near chain %0d", path, chain);
      end
      length[chain] = chain_length;
      inverters[chain] = chain_inverters;
      on_reg_clk[chain] = clock_name == "reg_clk";
      invert[chain] = ((chain_length + chain_inverters) % 2) == 1;
      loaded[chain] = 1'b1;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (!loaded[index]) begin
        $fatal(1, "SHIFT ERROR chain %0d is missing from %s", index, path);
      end
    end
  endtask

  // SHIFT
  // Each domain drives scan_in and samples scan_out on its own falling edge.
  // The bit driven at falling edge n is expected at scan_out at falling edge
  // n + length, inverted once per flop and inverter on the chain.
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int cycles [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];

  task automatic shift(input bit reg_domain);
    int longest = 0;
    int total;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_reg_clk[chain] == reg_domain) begin
        longest = longest > length[chain] ? longest : length[chain];
      end
    end
    total = longest + EXTRA_CYCLES;
    for (int cycle = 0; cycle < total; cycle++) begin
      if (reg_domain) begin
        @(negedge reg_clk);
      end else begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_reg_clk[chain] != reg_domain) begin
          continue;
        end
        seen[chain][cycle] = scan_out[chain];
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] != (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
            mismatches[chain]++;
          end
        end
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
        cycles[chain] = cycle + 1;
      end
    end
  endtask

  // Delay at which a failing chain does shift, with one inversion per stage
  // plus its inverters, or -1 where no delay fits.
  function automatic int observed_delay(int chain);
    for (int delay = 1; delay < cycles[chain] - 32; delay++) begin
      bit flip = ((delay + inverters[chain]) % 2) == 1;
      bit fits = 1'b1;
      for (int cycle = delay; cycle < cycles[chain]; cycle++) begin
        if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ flip)) begin
          fits = 1'b0;
          break;
        end
      end
      if (fits) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // SEQUENCE
  // scan_en holds every SDFH on SI and every clock gate open. The reset
  // synchronizers are not scanned and are released first, as in test.
  initial begin
    int failed = 0;
    int delay;
    read_chains();

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);

    fork
      shift(1'b0);
      shift(1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d %s length %3d inverters %0d compared %3d mismatches %0d",
               chain, on_reg_clk[chain] ? "reg_clk" : "clk", length[chain], inverters[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < 64) begin
        delay = observed_delay(chain);
        failed++;
        if (delay < 0) begin
          $display("SHIFT ERROR chain %0d: scan_out[%0d] follows scan_in[%0d] at no delay", chain, chain, chain);
        end else begin
          $display("SHIFT ERROR chain %0d: scan_out[%0d] follows scan_in[%0d] after %0d cycles, the netlist traversal gives %0d",
                   chain, chain, chain, delay, length[chain]);
        end
      end
    end
    if (failed != 0) begin
      $display("SHIFT FAIL");
      $fatal(1, "%0d chains failed", failed);
    end
    $display("SHIFT PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * (2 * MAX_CYCLES + 100));
    $display("SHIFT ERROR time-out");
    $display("SHIFT FAIL");
    $fatal(1, "time-out");
  end

endmodule
