// ===========================================================================
// tmu_tag_bank.sv - one tag bank, compare and allocation
// ===========================================================================

module tmu_tag_bank
  import tmu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               sweep_write,
  input  logic [5:0]                         sweep_addr,

  // Lookup picked in this cycle
  input  logic                               accept,
  input  logic                               take,
  input  logic                               freeze,
  input  logic [LINE_W-1:0]                  pick_line,
  input  logic [SLOTS-1:0]                   pick_texels,
  input  logic [SLOTS-1:0]                   pick_same_set,
  input  logic [RECNUM_W-1:0]                pick_first_record,
  input  logic [1:0]                         pick_pass,

  // Record numbers in flight
  input  logic [RECNUM_W-1:0]                read_pointer,
  input  logic [RECNUM_W-1:0]                alloc_pointer,

  // Miss queue state
  input  logic [ENTRIES-1:0]                 entry_valid,
  input  logic [ENTRIES-1:0]                 entry_filled,
  input  logic [ENTRIES-1:0]                 entry_filled_next,
  input  logic [ENTRIES-1:0][LINE_W-1:0]     entry_line,
  input  logic [ENTRIES-1:0][1:0]            entry_way,
  input  logic                               free_valid,
  input  logic [ENTRY_W-1:0]                 free_entry,

  input  logic [3:0][SLOTS-1:0][1:0]         texel_way,

  output logic                               port_busy,
  output logic                               read_valid,
  output logic [1:0]                         read_pass,
  output logic                               compare_valid,
  output logic [1:0]                         compare_pass,
  output logic                               hold,

  // Outcome of the lookup in the compare stage
  output logic                               done,
  output logic [1:0]                         done_way,
  output logic                               done_pending,
  output logic [ENTRY_W-1:0]                 done_entry,
  output logic [SLOTS-1:0]                   done_texels,

  // Miss queue claim
  output logic                               claim,
  output logic                               claim_new,
  output logic [ENTRIES-1:0]                 merge_mask,
  output logic [ENTRY_W-1:0]                 claim_entry,
  output logic [RECNUM_W-1:0]                claim_last,
  output logic [LINE_W-1:0]                  alloc_line,
  output logic [1:0]                         alloc_way,
  output logic [RECNUM_W-1:0]                alloc_older,
  output logic                               alloc_older_done
);

  // ---------------------------------------------------------------------------
  // Read stage registers
  // ---------------------------------------------------------------------------

  // Lookup after its tag read
  logic                read_clk;
  logic                read_new;
  logic                advance;
  logic [LINE_W-1:0]   read_line;
  logic [SLOTS-1:0]    read_texels;
  logic [SLOTS-1:0]    read_same_set;
  logic [RECNUM_W-1:0] read_first_record;

  tmu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_line         <= pick_line;
    read_texels       <= pick_texels;
    read_same_set     <= pick_same_set;
    read_first_record <= pick_first_record;
    read_pass         <= pick_pass;
  end

  assign advance = read_valid && !freeze;

  // ---------------------------------------------------------------------------
  // Compare stage registers
  // ---------------------------------------------------------------------------

  logic                retry;
  logic                shift;
  logic                compare_clk;
  logic                match_any;
  logic [ENTRIES-1:0]  match_live_next;
  logic [LINE_W-1:0]   compare_line;
  logic [SLOTS-1:0]    compare_same_set;
  logic [RECNUM_W-1:0] compare_first_record;
  logic [ENTRIES-1:0]  match_live;
  logic [ENTRIES-1:0]  compare_held;
  logic [ENTRIES-1:0]  forward_held;
  logic [3:0]          compare_blocked;
  logic                forward_line_equal;
  logic [RECNUM_W-1:0] compare_older;

  // Ways of the compare stage's set taken in the previous cycle, by an
  // allocation or by an earlier lookup of the same pass. They are decoded a
  // cycle ahead, so that the compare starts from flops.
  logic [3:0]          alloc_block;
  logic [3:0]          done_block;
  logic                next_same_set;
  logic                next_same_pass;

  // Allocation of the previous cycle, which also owns this cycle's tag write
  logic                last_alloc;
  logic [1:0]          last_alloc_way;
  logic [ENTRY_W-1:0]  last_alloc_entry;
  logic [5:0]          write_index;
  logic [TAG_W-1:0]    write_tag;

  // The CAM and the entries that hold a way of the read stage's set
  logic [ENTRIES-1:0]  read_held;
  logic [ENTRIES-1:0]  read_match;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      read_held[e]  = entry_valid[e] && !entry_filled[e] && (entry_line[e][6:0] == read_line[6:0]);
      read_match[e] = read_held[e] && (entry_line[e][33:7] == read_line[33:7]);
    end
  end

  // Ways of the read stage's set that cannot be a victim, as far as known
  // there. The compare stage adds the lookup of this cycle.
  logic [3:0] read_blocked;

  always_comb begin
    read_blocked = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_held[e]) begin
        read_blocked[entry_way[e]] = 1'b1;
      end
    end
    for (int j = 0; j < SLOTS; j++) begin
      if (read_same_set[j]) begin
        read_blocked[texel_way[read_pass][j]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tag macros
  // ---------------------------------------------------------------------------

  logic [3:0][27:0] tag_data;
  logic [5:0]       macro_addr;
  logic [27:0]      macro_write_data;

  assign port_busy        = last_alloc;
  assign macro_addr       = sweep_write ? sweep_addr : (last_alloc ? write_index : pick_line[6:1]);
  assign macro_write_data = sweep_write ? 28'd0 : {1'b1, write_tag};

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic way_write;

    assign way_write = sweep_write || (last_alloc && (last_alloc_way == 2'(w)));

    tmu_sram_tag u_way (
      .clk        (clk),
      .enable     (take || way_write),
      .write      (way_write),
      .addr       (macro_addr),
      .write_data (macro_write_data),
      .read_data  (tag_data[w])
    );
  end

  // ---------------------------------------------------------------------------
  // Way match of the read stage
  // ---------------------------------------------------------------------------

  // The read data is compared in the cycle it arrives and only the match
  // and valid bits are kept. The tag write of this cycle comes from the
  // allocation of the previous cycle and is missing from the read, so it is
  // merged here. The lookup in the compare stage then misses only the
  // write of the next cycle.
  logic [3:0] read_way_hit;
  logic [3:0] read_way_valid;
  logic [3:0] way_hit_next;
  logic [3:0] way_valid_next;
  logic       write_same_set;
  logic       write_same_tag;

  assign write_same_set = last_alloc && (write_index == read_line[6:1]);
  assign write_same_tag = (write_tag == read_line[33:7]);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (write_same_set && (last_alloc_way == 2'(w))) begin
        way_hit_next[w]   = write_same_tag;
        way_valid_next[w] = 1'b1;
      end else if (read_new) begin
        way_hit_next[w]   = tag_data[w][27] && (tag_data[w][26:0] == read_line[33:7]);
        way_valid_next[w] = tag_data[w][27];
      end else begin
        way_hit_next[w]   = read_way_hit[w];
        way_valid_next[w] = read_way_valid[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_way_hit   <= way_hit_next;
    read_way_valid <= way_valid_next;
  end

  // ---------------------------------------------------------------------------
  // Replacement state and last readers per set
  // ---------------------------------------------------------------------------

  logic [63:0][2:0]          plru;
  logic [63:0][RECNUM_W-1:0] set_last;
  logic [5:0]                set_index;
  logic [2:0]                plru_now;
  logic [RECNUM_W-1:0]       set_last_now;

  // Set update of the last compare, written to its set one cycle later
  logic                      update_valid;
  logic [5:0]                update_set;
  logic                      update_touch;
  logic [1:0]                update_way;
  logic [2:0]                update_old;
  logic [2:0]                update_plru;
  logic [RECNUM_W-1:0]       update_last;

  assign set_index    = compare_line[6:1];
  assign plru_now     = (update_valid && (update_set == set_index)) ? update_plru : plru[set_index];
  assign set_last_now = (update_valid && (update_set == read_line[6:1])) ? update_last : set_last[read_line[6:1]];

  function automatic logic [1:0] lowest_way(input logic [3:0] ways);
    lowest_way = ways[0] ? 2'd0 : (ways[1] ? 2'd1 : (ways[2] ? 2'd2 : 2'd3));
  endfunction

  // Lowest-numbered invalid way, else the pseudo-LRU way, else the
  // lowest-numbered allowed way
  function automatic logic [1:0] victim_pick(input logic [2:0] bits,
                                             input logic [3:0] allowed,
                                             input logic [3:0] way_valid);
    logic [3:0] invalid;
    logic [1:0] plru_way;
    invalid  = allowed & ~way_valid;
    plru_way = {bits[0], bits[0] ? bits[2] : bits[1]};
    if (invalid != '0) begin
      victim_pick = lowest_way(invalid);
    end else if (allowed[plru_way]) begin
      victim_pick = plru_way;
    end else begin
      victim_pick = lowest_way(allowed);
    end
  endfunction

  function automatic logic [2:0] plru_touch(input logic [2:0] bits,
                                            input logic [1:0] way);
    plru_touch    = bits;
    plru_touch[0] = !way[1];
    if (way[1]) begin
      plru_touch[2] = !way[0];
    end else begin
      plru_touch[1] = !way[0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Merge, hit or allocate
  // ---------------------------------------------------------------------------

  logic                first_try;
  logic [ENTRIES-1:0]  merge_vector;
  logic                merge;
  logic [ENTRY_W-1:0]  merge_entry;
  logic [3:0]          compare_way_hit;
  logic [3:0]          compare_way_valid;
  logic [3:0]          hit_vector;
  logic                hit;
  logic [1:0]          hit_way;
  logic [3:0]          held;
  logic [3:0]          used;
  logic [3:0]          allowed;
  logic [1:0]          victim;
  logic [3:0]          way_valid;
  logic [3:0]          saved_valid;
  logic                can_allocate;
  logic                miss;
  logic                allocate;
  logic [RECNUM_W-1:0] second_record;

  assign first_try = compare_valid && !retry;

  // The CAM ran in the read stage, so its matches are masked by the entries
  // filled since, one cycle ahead in match_live, and the entry allocated in
  // the previous cycle is found by the line compare. A matching entry is
  // unfilled, so it cannot be freed while it stays in match_live.
  logic               merge_forward;
  logic [ENTRY_W-1:0] match_entry;

  assign merge_vector  = match_live;
  assign merge_forward = last_alloc && forward_line_equal;
  assign merge         = first_try && (match_any || merge_forward);

  always_comb begin
    match_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (merge_vector[e]) begin
        match_entry = match_entry | ENTRY_W'(e);
      end
    end
  end

  assign merge_entry = merge_forward ? last_alloc_entry : match_entry;

  // The merged entry, one-hot and from registers only, so that the clock
  // gates of the entries' last fields see a short enable.
  always_comb begin
    merge_mask = '0;
    if (first_try) begin
      if (merge_forward) begin
        merge_mask[last_alloc_entry] = 1'b1;
      end else begin
        merge_mask = match_live;
      end
    end
  end

  // A hit on the way taken by the previous allocation in this set comes
  // from a tag before that write, so it counts as a miss.
  assign hit_vector = compare_way_hit & ~alloc_block;

  assign hit     = first_try && !merge && (hit_vector != '0);
  assign hit_way = {hit_vector[3] || hit_vector[2], hit_vector[3] || hit_vector[1]};

  // Victim exclusion. The entries holding a way of the set were found at
  // the pick. An entry filled since then no longer holds its way, and the
  // lookup of the previous cycle is added here.
  always_comb begin
    forward_held = '0;
    if (alloc_block != '0) begin
      forward_held[last_alloc_entry] = 1'b1;
    end
  end

  always_comb begin
    held = '0;
    used = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (compare_held[e] && !entry_filled[e]) begin
        held[entry_way[e]] = 1'b1;
      end
    end
    held = held | alloc_block;
    for (int j = 0; j < SLOTS; j++) begin
      if (compare_same_set[j]) begin
        used[texel_way[compare_pass][j]] = 1'b1;
      end
    end
  end

  // The wait decision uses the ways blocked at the pick, which may still
  // count an entry filled since. It only ever waits a cycle too long, and
  // keeps the entry compares off the path that freezes the tag stage.
  logic [3:0] blocked;

  always_comb begin
    blocked = compare_blocked | alloc_block | done_block;
  end

  // No tag of the set of a retried lookup has been written since its first
  // try, so the saved valid bits still hold. The way written in the
  // previous cycle is valid although the read stage missed it.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = retry ? saved_valid[w]
                   : compare_way_valid[w] || alloc_block[w];
    end
  end

  assign allowed      = ~held & ~used;
  assign victim       = victim_pick(plru_now, allowed, way_valid);
  assign can_allocate = (blocked != 4'hf) && free_valid;

  assign hold         = compare_valid && !merge && !can_allocate;
  assign miss         = compare_valid && !merge && !hit;
  assign allocate     = miss && can_allocate;
  assign done         = compare_valid && (merge || can_allocate || (first_try && (hit_vector != '0)));

  assign second_record = compare_first_record + 1'b1;

  // The older reader of the set is found in the read stage. The lookup in
  // the compare stage writes set_last at the end of this cycle, so its
  // number is forwarded when it reads the same set.
  logic [RECNUM_W-1:0] read_set_last;
  logic [RECNUM_W-1:0] read_older;

  assign read_set_last = (compare_valid && (read_line[6:0] == compare_line[6:0])) ? second_record
                       : set_last_now;

  // A set last read by this same pass has lost its older reader, so the
  // record just before the pass stands in for it.
  assign read_older = (read_set_last == read_first_record + 1'b1) ? read_first_record - 1'b1
                    : read_set_last;

  assign done_way     = merge ? entry_way[merge_entry] : (hit ? hit_way : victim);
  assign done_pending = merge || allocate;
  assign done_entry   = merge ? merge_entry : free_entry;

  assign claim        = merge || allocate;
  assign claim_new    = allocate;
  assign claim_entry  = done_entry;
  assign claim_last   = second_record;
  assign alloc_line   = compare_line;
  assign alloc_way    = victim;
  assign alloc_older  = compare_older;

  // Every record that has not completed is numbered from read_pointer up to
  // alloc_pointer. A number outside that range is an old value of set_last
  // whose record has completed, although the wrap of the numbers makes it
  // look recent.
  assign alloc_older_done = ((compare_older - read_pointer) >= (alloc_pointer - read_pointer));

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // Only a lookup that advances in this cycle is in the compare stage next,
  // so the blocks of every other cycle are cleared.
  assign next_same_set  = advance && (read_line[6:0] == compare_line[6:0]);
  assign next_same_pass = advance && compare_valid && (read_pass == compare_pass);

  // The compare registers follow shift, which ignores a hold of the other
  // bank, so that freeze stays off their enables. A lookup shifted but not
  // advanced leaves the compare stage empty, so its fields are never used.
  assign shift = read_valid && !hold;

  tmu_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_line         <= read_line;
    done_texels          <= read_texels;
    compare_same_set     <= read_same_set;
    compare_first_record <= read_first_record;
    compare_pass         <= read_pass;
    compare_older        <= read_older;
    compare_way_hit      <= way_hit_next;
    compare_way_valid    <= way_valid_next;
    forward_line_equal   <= (read_line == compare_line);
  end

  // Merge takes the OR of the live matches from a register, which keeps the
  // 16-input OR off the hold path.
  assign match_live_next = (shift ? read_match : match_live) & ~entry_filled_next;

  always_ff @(posedge clk) begin
    if (shift) begin
      compare_held    <= read_held;
      compare_blocked <= read_blocked;
    end
    // Read only in the cycle after an allocation, so loaded in every cycle
    last_alloc_way   <= victim;
    last_alloc_entry <= free_entry;
    write_index      <= compare_line[6:1];
    write_tag        <= compare_line[33:7];
    if (first_try) begin
      saved_valid <= way_valid;
    end
    // Cleared in reset with the miss queue, which the checks below hold to
    match_live <= rst_n ? match_live_next : '0;
    match_any  <= rst_n && (match_live_next != '0);
    if (!shift) begin
      compare_held    <= (compare_held & ~entry_filled) | forward_held;
      compare_blocked <= held | used;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_new      <= 1'b0;
      compare_valid <= 1'b0;
      retry         <= 1'b0;
      last_alloc    <= 1'b0;
      alloc_block   <= '0;
      done_block    <= '0;
    end else begin
      read_valid    <= accept || (read_valid && freeze);
      read_new      <= accept;
      compare_valid <= advance || (hold && miss);
      retry         <= hold && miss;
      last_alloc    <= allocate;
      for (int w = 0; w < 4; w++) begin
        alloc_block[w] <= allocate && next_same_set && (victim == 2'(w));
        done_block[w]  <= done && next_same_pass && next_same_set && (done_way == 2'(w));
      end
    end
  end

  // A lookup rewrites its set after every compare cycle, which leaves
  // set_last unchanged on a retry and keeps the replacement bits unless it
  // hits or allocates. The write is registered and made a cycle later,
  // because the new replacement bits come at the end of the compare and
  // drive all 64 sets, and both readers take the pending update when it
  // names their set. The update registers reset to the reset values of the
  // sets, which every set takes from the second reset cycle on, so the
  // shared data bus does not wait for the reset net.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_last  <= '1;
      update_touch <= 1'b0;
      update_old   <= 3'd0;
    end else begin
      update_valid <= compare_valid;
      if (compare_valid) begin
        update_last  <= second_record;
        update_touch <= hit || allocate;
        update_old   <= plru_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      update_set <= set_index;
      update_way <= done_way;
    end
  end

  assign update_plru = update_touch ? plru_touch(update_old, update_way) : update_old;

  // Every set shares one data bus and has its own clock gate.
  for (genvar s = 0; s < 64; s++) begin : g_set
    logic set_clk;

    tmu_clock_gate u_set_gate (
      .clk       (clk),
      .enable    (!rst_n || (update_valid && (update_set == 6'(s)))),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    logic [RECNUM_W-1:0] set_last_q;
    logic [2:0]          plru_q;

    always_ff @(posedge set_clk) begin
      set_last_q <= update_last;
      plru_q     <= update_plru;
    end

    assign set_last[s] = set_last_q;
    assign plru[s]     = plru_q;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && (last_alloc || sweep_write)));
      assert (merge_mask == (merge ? ENTRIES'(1) << merge_entry : '0));
      assert ((match_live & ~(entry_valid & ~entry_filled)) == '0);
      assert (match_any == (match_live != '0));
      assert (!accept || take);
      for (int e = 0; e < ENTRIES; e++) begin
        assert (!(allocate && entry_valid[e] && !entry_filled[e]
                  && (entry_line[e][6:0] == compare_line[6:0]) && (entry_way[e] == victim)));
      end
      assert (!(allocate && used[victim]));
      assert (!compare_valid || ((held | used) & ~blocked) == 4'd0);
      assert (!(allocate && first_try && (hit_vector != '0)));
      if (read_valid && read_new) begin
        for (int a = 0; a < 4; a++) begin
          for (int b = a + 1; b < 4; b++) begin
            assert (!(tag_data[a][27] && tag_data[b][27] && (tag_data[a][26:0] == tag_data[b][26:0])));
          end
        end
      end
    end
  end

endmodule
