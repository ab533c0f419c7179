// Register port with its crossing between reg_clk and the core clock.
module ren_reg_port #(
  parameter int NUM_PREGS = 320
) (
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         reg_req,
  input  logic [7:0]   reg_addr,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic [305:0] spec_map,
  input  logic [305:0] retire_map,
  input  logic         count_group,
  input  logic [3:0]   count_uops,
  input  logic         stall_tag,
  input  logic         stall_snapshot,
  input  logic         stall_credit,
  input  logic         stall_flush,
  input  logic         branch_flush,
  input  logic         full_flush,
  input  logic [9:0]   free_tags,
  input  logic [6:0]   free_snapshots
);

  localparam logic [1:0] SETTLE = 2'd0;
  localparam logic [1:0] IDLE = 2'd1;
  localparam logic [1:0] REQUEST = 2'd2;
  localparam logic [1:0] ACKNOWLEDGE = 2'd3;

  logic        cross_request;   // reg_clk level, synchronized into clk
  logic [7:0]  cross_address;   // held while cross_request is high
  logic        core_request;
  logic        core_ack;        // clk level, synchronized into reg_clk
  logic        ack_seen;
  logic [31:0] hold_word;       // read by reg_clk only while ack_seen is high

  // REGISTER CLOCK SIDE
  // After every transfer and after reg_rst the request stays low until the
  // returned acknowledge has been low for four cycles in a row. An
  // acknowledge that the core raises again after its own reset is then
  // gone before the next request can see it.
  logic [1:0] reg_state;
  logic [1:0] low_count;

  ren_sync u_ack_sync (
    .clk(reg_clk),
    .rst(reg_rst),
    .d  (core_ack),
    .q  (ack_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_state <= SETTLE;
      low_count <= '0;
      cross_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (reg_state)
        SETTLE: begin
          if (ack_seen) begin
            low_count <= '0;
          end else if (low_count == 2'd3) begin
            low_count <= '0;
            reg_state <= IDLE;
          end else begin
            low_count <= low_count + 2'd1;
          end
        end
        IDLE: begin
          if (reg_req) begin
            cross_request <= 1'b1;
            reg_state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            reg_rdata <= hold_word;
            reg_ack <= 1'b1;
            reg_state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            cross_request <= 1'b0;
            reg_state <= SETTLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_state == IDLE) begin
      cross_address <= reg_addr;
    end
  end

  // CORE SIDE
  ren_sync u_request_sync (
    .clk(clk),
    .rst(rst),
    .d  (cross_request),
    .q  (core_request)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_request;
    end
  end

  // The holding register has no reset, so a word already acknowledged
  // survives a core reset that cuts the acknowledge short. Its load enable
  // comes from two registers alone and never from the asynchronously
  // asserted reset: a capture at the reset's first edge is whole, and
  // core_request is low for the rest of the reset.
  logic [31:0] word;
  (* keep *) logic [31:0] flush_word;
  (* keep *) logic        hold_load;

  assign hold_load = core_request && !core_ack;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_word <= word | flush_word;
    end
  end

  // COUNTERS
  // A counter's low byte is clocked only when it counts, and its upper bits
  // only on a carry out of the low byte.
  logic [7:0][31:0] count_q;
  logic [7:0][3:0]  count_step;

  assign count_step[0] = {3'd0, count_group};
  assign count_step[1] = count_uops;
  assign count_step[2] = {3'd0, stall_tag};
  assign count_step[3] = {3'd0, stall_snapshot};
  assign count_step[4] = {3'd0, stall_credit};
  assign count_step[5] = {3'd0, stall_flush};
  assign count_step[6] = {3'd0, branch_flush};
  assign count_step[7] = {3'd0, full_flush};

  for (genvar counter = 0; counter < 8; counter++) begin : g_counter
    logic [8:0]  low_sum;
    logic        low_clk;
    logic        high_clk;
    logic [7:0]  low_q;
    logic [23:0] high_q;

    assign low_sum = {1'b0, low_q} + {5'd0, count_step[counter]};

    ren_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (rst | (|count_step[counter])),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    ren_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (rst | low_sum[8]),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (rst) begin
        low_q <= '0;
      end else begin
        low_q <= low_sum[7:0];
      end
    end

    always_ff @(posedge high_clk) begin
      if (rst) begin
        high_q <= '0;
      end else begin
        high_q <= high_q + 24'd1;
      end
    end

    assign count_q[counter] = {high_q, low_q};
  end

  // READ SELECT
  always_comb begin
    word = '0;
    for (int e = 0; e < 34; e++) begin
      if (cross_address == 8'(e)) begin
        word = {23'd0, spec_map[9*e +: 9]};
      end
      if (cross_address == 8'(64 + e)) begin
        word = {23'd0, retire_map[9*e +: 9]};
      end
    end
    case (cross_address)
      8'h80: word = count_q[0];
      8'h81: word = count_q[1];
      8'h82: word = count_q[2];
      8'h83: word = count_q[3];
      8'h84: word = count_q[4];
      8'h85: word = count_q[5];
      8'h86: word = {22'd0, free_tags};
      8'h87: word = {25'd0, free_snapshots};
      8'h88: word = 32'(NUM_PREGS);
      default: ;
    endcase
  end

  // The flush counters have a select of their own, joined at the holding
  // register, so that the select above keeps its depth on the crossing path.
  always_comb begin
    flush_word = '0;
    case (cross_address)
      8'h89: flush_word = count_q[6];
      8'h8A: flush_word = count_q[7];
      default: ;
    endcase
  end

endmodule
