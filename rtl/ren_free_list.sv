// Free list of physical tags, with the allocation window for the MAP stage.
module ren_free_list #(
  parameter int NUM_PREGS = 320
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        init_done,
  output logic [71:0] alloc_tags,
  output logic [3:0]  alloc_avail,
  input  logic [3:0]  alloc_count,
  output logic [9:0]  head,
  input  logic [3:0]  retire_count,
  input  logic [7:0]  free_valid,
  input  logic [71:0] free_tags,
  input  logic        flush,
  input  logic        flush_full,
  input  logic [9:0]  flush_head,
  output logic [9:0]  free_count
);

  localparam int SLOTS = 5;
  localparam int FIRST_TAG = 34;
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;

  // STATE
  logic [6:0]      head_row;
  logic [2:0]      head_offset;
  logic [6:0]      retire_row;
  logic [2:0]      retire_offset;
  logic [6:0]      tail_row;
  logic [5:0][8:0] staging;                // tail row, positions below staging_count
  logic [2:0]      staging_count;
  logic [7:0][8:0] incoming;               // returned tags, packed in lane order
  logic [3:0]      incoming_count;
  logic [6:0][8:0] slot_data [SLOTS];      // slot i holds row head_row + i
  logic [1:0]      slot_state [SLOTS];
  logic [7:0][8:0] window;
  logic [3:0]      window_count;
  logic            filling;
  logic [9:0]      fill_base;              // first tag of this cycle's fill rows
  logic            full_pending;           // full flush, restart in the next cycle

  // MACRO PORTS
  logic [1:0]       read_enable;
  logic [1:0]       read_gate;
  logic [1:0][5:0]  read_address;
  logic [1:0][63:0] read_data;
  logic [1:0]       write_enable;
  logic [1:0][5:0]  write_address;
  logic [1:0][63:0] write_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    ren_rf_64x64 u_rf (
      .clk          (clk),
      .scan_en      (scan_en),
      .read         (read_enable[m]),
      .read_clock   (read_gate[m]),
      .read_address (read_address[m]),
      .read_data    (read_data[m]),
      .write        (write_enable[m]),
      .write_address(write_address[m]),
      .write_data   (write_data[m])
    );
  end

  // RETURNED TAGS
  logic [7:0][3:0] lane_rank;
  logic [7:0][8:0] packed_tags;
  logic [3:0]      packed_count;

  always_comb begin
    logic [3:0] rank;
    rank = '0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_rank[lane] = rank;
      rank = rank + {3'd0, free_valid[lane]};
    end
  end

  always_comb begin
    packed_tags = '0;
    for (int position = 0; position < 8; position++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lane >= position && free_valid[lane] && lane_rank[lane] == position[3:0]) begin
          packed_tags[position] = packed_tags[position] | free_tags[9*lane +: 9];
        end
      end
    end
  end

  assign packed_count = lane_rank[7] + {3'd0, free_valid[7]};

  // MERGE WITH STAGING
  logic [13:0][8:0] merged;

  always_comb begin
    merged = '0;
    for (int count = 0; count < 7; count++) begin
      if (staging_count == count[2:0]) begin
        for (int position = 0; position < 6; position++) begin
          if (position < count) begin
            merged[position] = staging[position];
          end
        end
        for (int position = 0; position < 8; position++) begin
          merged[position+count] = incoming[position];
        end
      end
    end
  end

  // RESET FILL
  logic [9:0]       fill_remaining;
  logic             fill_last;
  logic [19:0][8:0] fill_tags;

  assign fill_remaining = 10'(NUM_PREGS) - fill_base;
  assign fill_last = fill_remaining <= 10'd20;

  always_comb begin
    for (int position = 0; position < 20; position++) begin
      fill_tags[position] = fill_base[8:0] + 9'(position);
    end
  end

  // ROWS WRITTEN
  // The fill uses the same write path as returned tags, so rows written
  // during the fill also load the prefetch slots.
  logic [19:0][8:0] source;
  logic [4:0]       source_total;
  logic [1:0]       rows_written;
  logic [6:0][8:0]  write_row [2];
  logic [6:0][8:0]  staging_row_next;
  logic [2:0]       staging_count_next;
  logic [6:0]       tail_row_plus;

  always_comb begin
    if (filling) begin
      source = fill_tags;
      source_total = fill_last ? fill_remaining[4:0] : 5'd14;
    end else begin
      source = {54'd0, merged};
      source_total = {2'd0, staging_count} + {1'd0, incoming_count};
    end
  end

  always_comb begin
    if (source_total >= 5'd14) begin
      rows_written = 2'd2;
    end else if (source_total >= 5'd7) begin
      rows_written = 2'd1;
    end else begin
      rows_written = 2'd0;
    end
  end

  assign write_row[0] = source[6:0];
  assign write_row[1] = source[13:7];

  always_comb begin
    case (rows_written)
      2'd0: staging_row_next = {9'd0, source[5:0]};
      2'd1: staging_row_next = {9'd0, source[12:7]};
      default: staging_row_next = {9'd0, source[19:14]};
    endcase
  end

  assign staging_count_next = 3'(source_total - 5'd7 * {3'd0, rows_written});
  assign tail_row_plus = tail_row + 7'd1;

  // Row r lives in macro r % 2 at address r / 2, so the two rows of a cycle
  // always go to different macros.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (tail_row[0] == m[0]) begin
        write_enable[m] = !rst && rows_written != 2'd0;
        write_address[m] = tail_row[6:1];
        write_data[m] = {1'b0, write_row[0]};
      end else begin
        write_enable[m] = !rst && rows_written == 2'd2;
        write_address[m] = tail_row_plus[6:1];
        write_data[m] = {1'b0, write_row[1]};
      end
    end
  end

  // PREFETCH READS
  // A slot below row_gap holds a row that the macros already hold. The slot
  // at row_gap is the tail row and copies the staging row.
  logic [6:0]        row_gap;
  logic [SLOTS-1:0]  fetchable;
  logic [SLOTS-1:0]  fetch_first;
  logic [SLOTS-1:0]  fetch;
  logic [6:0]        slot_row [SLOTS];

  assign row_gap = tail_row - head_row;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_row[i] = head_row + 7'(i);
      fetchable[i] = slot_state[i] == EMPTY && 7'(i) < row_gap;
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      fetch_first[i] = fetchable[i] && !seen;
      seen = seen | fetchable[i];
    end
    fetch[0] = fetch_first[0];
    for (int i = 1; i < SLOTS; i++) begin
      fetch[i] = fetch_first[i] || (fetch_first[i-1] && fetchable[i]);
    end
  end

  // RESTART AFTER A FLUSH
  logic       restart;
  logic [6:0] restart_row;
  logic [2:0] restart_offset;
  logic [6:0] restart_gap;
  logic [6:0] restart_row_plus;

  assign restart = (flush && !flush_full) || (full_pending && !flush);
  assign restart_row = flush ? flush_head[9:3] : retire_row;
  assign restart_offset = flush ? flush_head[2:0] : retire_offset;
  assign restart_gap = tail_row - restart_row;
  assign restart_row_plus = restart_row + 7'd1;

  always_comb begin
    read_enable = '0;
    read_address = '0;
    if (restart) begin
      for (int i = 0; i < 2; i++) begin
        if (7'(i) < restart_gap) begin
          read_enable[restart_row[0] ^ i[0]] = !rst;
          read_address[restart_row[0] ^ i[0]] = (i == 0) ? restart_row[6:1] : restart_row_plus[6:1];
        end
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (fetch[i]) begin
          read_enable[slot_row[i][0]] = !rst;
          read_address[slot_row[i][0]] = slot_row[i][6:1];
        end
      end
    end
  end

  // A restart opens both read gates whatever the restored head, which keeps
  // the gates' enables off the flush refill path.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_gate[m] = restart ? !rst : read_enable[m];
    end
  end

  // SLOTS AFTER THIS CYCLE
  // Indexed from the current head row, two past the last slot so that the
  // shift by the allocated rows can fill every slot.
  logic [6:0][8:0] update_data [SLOTS+2];
  logic [1:0]      update_state [SLOTS+2];
  logic [7:0]      live_index;

  assign live_index = {1'b0, row_gap} + {6'd0, rows_written};

  always_comb begin
    for (int j = 0; j < SLOTS + 2; j++) begin
      update_data[j] = '0;
      update_state[j] = EMPTY;
      if (j < SLOTS) begin
        update_data[j] = slot_data[j];
        update_state[j] = slot_state[j];
        if (slot_state[j] == PENDING) begin
          update_data[j] = slot_row[j][0] ? read_data[1][62:0] : read_data[0][62:0];
          update_state[j] = FULL;
        end
        if (fetch[j]) begin
          update_state[j] = PENDING;
        end
      end
      if (live_index == 8'(j)) begin
        update_data[j] = staging_row_next;
        update_state[j] = EMPTY;
      end
      if (rows_written == 2'd2 && {1'b0, row_gap} + 8'd1 == 8'(j)) begin
        update_data[j] = write_row[1];
        update_state[j] = FULL;
      end
      if (rows_written != 2'd0 && {1'b0, row_gap} == 8'(j)) begin
        update_data[j] = write_row[0];
        update_state[j] = FULL;
      end
    end
  end

  // TAGS AHEAD OF THE HEAD
  logic [15:0][8:0] ahead;
  logic [5:0]       known_raw;
  logic [4:0]       known;
  logic             known_open;

  always_comb begin
    ahead = '0;
    for (int position = 0; position < 16; position++) begin
      for (int offset = 0; offset < 7; offset++) begin
        if (head_offset == offset[2:0]) begin
          ahead[position] = update_data[(offset+position)/7][(offset+position)%7];
        end
      end
    end
  end

  always_comb begin
    known_raw = '0;
    known_open = 1'b1;
    for (int j = 0; j < 4; j++) begin
      if (known_open && update_state[j] == FULL) begin
        known_raw = known_raw + 6'd7;
      end else if (known_open && live_index == 8'(j)) begin
        known_raw = known_raw + {3'd0, staging_count_next};
        known_open = 1'b0;
      end else begin
        known_open = 1'b0;
      end
    end
  end

  always_comb begin
    if (known_raw <= {3'd0, head_offset}) begin
      known = '0;
    end else if (known_raw - {3'd0, head_offset} >= 6'd16) begin
      known = 5'd16;
    end else begin
      known = 5'(known_raw - {3'd0, head_offset});
    end
  end

  // CANDIDATES FOR EACH ALLOCATION COUNT
  // Everything above depends on flops alone. alloc_count arrives late and
  // only picks one of these nine candidates.
  logic [1:0] step_rows [9];
  logic [2:0] step_offset [9];
  logic [6:0] step_row [9];
  logic [3:0] step_avail [9];

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      if ({1'b0, head_offset} + 4'(k) >= 4'd14) begin
        step_rows[k] = 2'd2;
        step_offset[k] = 3'({1'b0, head_offset} + 4'(k) - 4'd14);
      end else if ({1'b0, head_offset} + 4'(k) >= 4'd7) begin
        step_rows[k] = 2'd1;
        step_offset[k] = 3'({1'b0, head_offset} + 4'(k) - 4'd7);
      end else begin
        step_rows[k] = 2'd0;
        step_offset[k] = 3'({1'b0, head_offset} + 4'(k));
      end
      step_row[k] = head_row + {5'd0, step_rows[k]};
      if (known < 5'(k)) begin
        step_avail[k] = '0;
      end else if (known - 5'(k) >= 5'd8) begin
        step_avail[k] = 4'd8;
      end else begin
        step_avail[k] = 4'(known - 5'(k));
      end
    end
  end

  // LATE SELECT
  logic [1:0]      shift;
  logic [6:0]      head_row_next;
  logic [2:0]      head_offset_next;
  logic [3:0]      window_count_next;
  logic [7:0][8:0] window_next;

  always_comb begin
    shift = '0;
    head_row_next = head_row;
    head_offset_next = head_offset;
    window_count_next = '0;
    window_next = '0;
    for (int k = 0; k < 9; k++) begin
      if (alloc_count == 4'(k)) begin
        shift = step_rows[k];
        head_row_next = step_row[k];
        head_offset_next = step_offset[k];
        window_count_next = step_avail[k];
        for (int position = 0; position < 8; position++) begin
          window_next[position] = ahead[position+k];
        end
      end
    end
  end

  // RETIRE HEAD
  logic [3:0] retire_sum;
  logic [6:0] retire_row_next;
  logic [2:0] retire_offset_next;

  assign retire_sum = {1'b0, retire_offset} + retire_count;

  always_comb begin
    if (retire_sum >= 4'd14) begin
      retire_row_next = retire_row + 7'd2;
      retire_offset_next = 3'(retire_sum - 4'd14);
    end else if (retire_sum >= 4'd7) begin
      retire_row_next = retire_row + 7'd1;
      retire_offset_next = 3'(retire_sum - 4'd7);
    end else begin
      retire_row_next = retire_row;
      retire_offset_next = retire_sum[2:0];
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      incoming_count <= '0;
      staging_count <= '0;
      tail_row <= '0;
      retire_row <= '0;
      retire_offset <= '0;
      filling <= 1'b1;
      fill_base <= 10'(FIRST_TAG);
      init_done <= 1'b0;
    end else begin
      incoming_count <= packed_count;
      staging_count <= staging_count_next;
      tail_row <= tail_row + {5'd0, rows_written};
      retire_row <= retire_row_next;
      retire_offset <= retire_offset_next;
      if (filling) begin
        fill_base <= fill_base + 10'd14;
      end
      if (filling && fill_last) begin
        filling <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    incoming <= packed_tags;
    staging <= staging_row_next[5:0];
    window <= window_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_row <= '0;
      head_offset <= '0;
      window_count <= '0;
      full_pending <= 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_state[i] <= EMPTY;
      end
    end else if (restart) begin
      head_row <= restart_row;
      head_offset <= restart_offset;
      window_count <= '0;
      full_pending <= 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_state[i] <= EMPTY;
        if (7'(i) < restart_gap && i < 2) begin
          slot_state[i] <= PENDING;
        end
        if ({1'b0, restart_gap} + {6'd0, rows_written} == 8'(i)) begin
          slot_data[i] <= staging_row_next;
        end
        if (rows_written == 2'd2 && 7'(i) == restart_gap + 7'd1) begin
          slot_data[i] <= write_row[1];
          slot_state[i] <= FULL;
        end
        if (rows_written != 2'd0 && 7'(i) == restart_gap) begin
          slot_data[i] <= write_row[0];
          slot_state[i] <= FULL;
        end
      end
    end else begin
      head_row <= head_row_next;
      head_offset <= head_offset_next;
      window_count <= (flush || (filling && !fill_last)) ? 4'd0 : window_count_next;
      full_pending <= flush && flush_full;
      for (int i = 0; i < SLOTS; i++) begin
        slot_data[i] <= update_data[i+int'(shift)];
        slot_state[i] <= update_state[i+int'(shift)];
      end
    end
  end

  // OUTPUTS
  assign alloc_tags = window;
  assign alloc_avail = flush ? 4'd0 : window_count;
  assign head = {head_row, head_offset};
  assign free_count = 10'({row_gap, 3'd0} - {3'd0, row_gap}) + {7'd0, staging_count} - {7'd0, head_offset};

endmodule
