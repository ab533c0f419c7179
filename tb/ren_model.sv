package ren_model_pkg;

  localparam int SLOTS     = 8;
  localparam int ENTRIES   = 34;
  localparam int CF        = 32;
  localparam int OSZAP     = 33;
  localparam int POSITIONS = 896;
  localparam int SNAPSHOTS = 64;
  localparam int MAX_TAGS  = 512;

  localparam longint NEVER   = -64'sd1000000000;
  localparam longint PENDING = 64'sd1000000000000;

  // Decode group as it stands at the pins
  typedef struct packed {
    logic [7:0]   uop_valid;
    logic [23:0]  src_valid;
    logic [119:0] src_arch;
    logic [7:0]   dst_valid;
    logic [39:0]  dst_arch;
    logic [7:0]   cf_read;
    logic [7:0]   oszap_read;
    logic [7:0]   cf_write;
    logic [7:0]   oszap_write;
    logic [7:0]   snap;
  } dec_group_t;

  // Dispatch group as it stands at the pins
  typedef struct packed {
    logic [5:0]   snap_id;
    logic [7:0]   uop_valid;
    logic [71:0]  dst_tag;
    logic [215:0] src_tag;
    logic [23:0]  src_ready;
    logic [71:0]  cf_tag;
    logic [71:0]  oszap_tag;
  } dsp_group_t;

  class ren_model;

    int num_pregs;

    // MAPS
    int spec_map   [ENTRIES];
    int retire_map [ENTRIES];

    // FREE LIST
    // Positions are counted without wrapping, and a position p lives in
    // free_pos[p % POSITIONS].
    int     free_pos [POSITIONS];
    longint head;
    longint tail;
    longint retire_head;

    // SNAPSHOTS
    // Snapshot n (counted from reset) takes id n % 64, so ids follow the
    // allocation order.
    int     snap_map  [SNAPSHOTS][ENTRIES];
    longint snap_head [SNAPSHOTS];
    longint snap_alloc;
    longint snap_release;

    // READY STATE
    longint alloc_cycle [MAX_TAGS];  // dispatch cycle of the last allocating group
    longint first_wb    [MAX_TAGS];  // first writeback at or after that cycle

    // COUNTERS
    longint groups;
    longint uops;
    longint branch_flushes;
    longint full_flushes;

    string error;

    function new(int num_pregs);
      this.num_pregs = num_pregs;
      reset();
    endfunction

    function void reset();
      for (int e = 0; e < ENTRIES; e++) begin
        spec_map[e]   = e;
        retire_map[e] = e;
      end
      head        = 0;
      tail        = 0;
      retire_head = 0;
      for (int t = ENTRIES; t < num_pregs; t++) begin
        free_pos[tail % POSITIONS] = t;
        tail++;
      end
      snap_alloc   = 0;
      snap_release = 0;
      for (int t = 0; t < MAX_TAGS; t++) begin
        alloc_cycle[t] = NEVER;
        first_wb[t]    = NEVER;
      end
      groups         = 0;
      uops           = 0;
      branch_flushes = 0;
      full_flushes   = 0;
      error          = "";
    endfunction

    // Ready when a writeback of the tag reached the pins no later than two
    // cycles before the reader's dispatch cycle, and no earlier than the
    // dispatch of the group that allocated it.
    function bit tag_ready(int tag, longint cycle);
      return first_wb[tag] <= cycle - 2;
    endfunction

    function int held();
      return int'(snap_alloc - snap_release);
    endfunction

    function int free_tags();
      return int'(tail - head);
    endfunction

    // RENAME
    // Renames one group in its dispatch cycle and returns the expected pins.
    // Returns 0 and sets error when the group could not have been renamed.
    function bit rename(dec_group_t group, longint cycle, output dsp_group_t expected);
      int     current [ENTRIES];
      bit     in_group [ENTRIES];
      int     new_tags [$];
      int     arch;
      int     tag;
      bit     writes;

      expected = '0;
      current  = spec_map;
      for (int e = 0; e < ENTRIES; e++)
        in_group[e] = 0;

      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!group.uop_valid[slot])
          continue;
        expected.uop_valid[slot] = 1'b1;

        // sources before the slot's own writes
        for (int k = 0; k < 3; k++) begin
          if (group.src_valid[3*slot+k]) begin
            arch = int'(group.src_arch[15*slot+5*k +: 5]);
            expected.src_tag[27*slot+9*k +: 9] = 9'(current[arch]);
            expected.src_ready[3*slot+k] = in_group[arch] ? 1'b0 : tag_ready(current[arch], cycle);
          end
        end
        if (group.cf_read[slot])
          expected.cf_tag[9*slot +: 9] = 9'(current[CF]);
        if (group.oszap_read[slot])
          expected.oszap_tag[9*slot +: 9] = 9'(current[OSZAP]);

        // allocation
        writes = group.dst_valid[slot] | group.cf_write[slot] | group.oszap_write[slot];
        if (writes) begin
          if (head >= tail) begin
            error = $sformatf("slot %0d needs a tag but the free list is empty (head %0d, tail %0d)",
                              slot, head, tail);
            return 0;
          end
          tag = free_pos[head % POSITIONS];
          head++;
          for (int e = 0; e < ENTRIES; e++) begin
            if (current[e] == tag) begin
              error = $sformatf("tag %0d handed out while map entry %0d names it", tag, e);
              return 0;
            end
          end
          expected.dst_tag[9*slot +: 9] = 9'(tag);
          new_tags.push_back(tag);
          if (group.dst_valid[slot]) begin
            arch = int'(group.dst_arch[5*slot +: 5]);
            current[arch]  = tag;
            in_group[arch] = 1;
          end
          if (group.cf_write[slot]) begin
            current[CF]  = tag;
            in_group[CF] = 1;
          end
          if (group.oszap_write[slot]) begin
            current[OSZAP]  = tag;
            in_group[OSZAP] = 1;
          end
        end

        // snapshot just after this slot
        if (group.snap[slot]) begin
          if (held() >= SNAPSHOTS) begin
            error = "snapshot taken while all 64 are held";
            return 0;
          end
          expected.snap_id = 6'(snap_alloc % SNAPSHOTS);
          snap_map[snap_alloc % SNAPSHOTS]  = current;
          snap_head[snap_alloc % SNAPSHOTS] = head;
          snap_alloc++;
        end
      end

      spec_map = current;
      foreach (new_tags[i]) begin
        alloc_cycle[new_tags[i]] = cycle;
        first_wb[new_tags[i]]    = PENDING;
      end
      groups++;
      uops += $countones(group.uop_valid);
      return 1;
    endfunction

    // WRITEBACK
    function void writeback(int tag, longint cycle);
      if (tag < MAX_TAGS && first_wb[tag] == PENDING && cycle >= alloc_cycle[tag])
        first_wb[tag] = cycle;
    endfunction

    // RETIRE
    // Applies one retiring lane and appends the tags that it unmaps.
    function void retire(bit dst_valid, int dst_arch, bit cf_write, bit oszap_write, int tag,
                         ref int unmapped[$]);
      if (dst_valid) begin
        unmapped.push_back(retire_map[dst_arch]);
        retire_map[dst_arch] = tag;
      end
      if (cf_write) begin
        unmapped.push_back(retire_map[CF]);
        retire_map[CF] = tag;
      end
      if (oszap_write) begin
        unmapped.push_back(retire_map[OSZAP]);
        retire_map[OSZAP] = tag;
      end
      if (dst_valid || cf_write || oszap_write)
        retire_head++;
    endfunction

    function bit retire_names(int tag);
      foreach (retire_map[e])
        if (retire_map[e] == tag)
          return 1;
      return 0;
    endfunction

    function bit release_snapshot();
      if (held() == 0) begin
        error = "snapshot released while none is held";
        return 0;
      end
      snap_release++;
      return 1;
    endfunction

    function bit free_tag(int tag);
      if (tail - retire_head >= POSITIONS) begin
        error = "free list overrun";
        return 0;
      end
      free_pos[tail % POSITIONS] = tag;
      tail++;
      return 1;
    endfunction

    // FLUSH
    function bit branch_flush(int id);
      longint number;
      branch_flushes++;
      number = -1;
      for (longint n = snap_release; n < snap_alloc; n++)
        if (n % SNAPSHOTS == id)
          number = n;
      if (number < 0) begin
        error = $sformatf("branch flush to snapshot %0d, which is not held", id);
        return 0;
      end
      spec_map   = snap_map[id];
      head       = snap_head[id];
      snap_alloc = number + 1;
      return 1;
    endfunction

    function void full_flush();
      full_flushes++;
      spec_map   = retire_map;
      head       = retire_head;
      snap_alloc = snap_release;
    endfunction

    // REGISTER WORDS
    // Words that the model knows at every cycle: maps, dispatch and flush
    // counters, free tags and snapshots, NUM_PREGS and unused addresses.
    function longint word(int address);
      if (address < ENTRIES)
        return spec_map[address];
      if (address >= 'h40 && address < 'h40 + ENTRIES)
        return retire_map[address - 'h40];
      case (address)
        'h80: return groups & 64'hffff_ffff;
        'h81: return uops & 64'hffff_ffff;
        'h86: return free_tags();
        'h87: return SNAPSHOTS - held();
        'h88: return num_pregs;
        'h89: return branch_flushes & 64'hffff_ffff;
        'h8a: return full_flushes & 64'hffff_ffff;
        default: return 0;
      endcase
    endfunction

    function int distinct_mapped();
      int count;
      bit seen [MAX_TAGS];
      count = 0;
      foreach (seen[t])
        seen[t] = 0;
      foreach (spec_map[e]) begin
        if (!seen[spec_map[e]])
          count++;
        seen[spec_map[e]] = 1;
      end
      return count;
    endfunction

  endclass

endpackage
