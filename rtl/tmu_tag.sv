// ===========================================================================
// tmu_tag.sv - pass lookups, tag sweep and record assembly
// ===========================================================================

module tmu_tag
  import tmu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               lookup_valid,
  output logic                               lookup_ready,
  input  lookup_t                            lookup_in,

  output logic                               record_valid,
  output record_t                            record_out,
  input  logic [RECNUM_W-1:0]                read_pointer,

  input  logic [ENTRIES-1:0]                 entry_valid,
  input  logic [ENTRIES-1:0]                 entry_filled,
  input  logic [ENTRIES-1:0]                 entry_filled_next,
  input  logic [ENTRIES-1:0][LINE_W-1:0]     entry_line,
  input  logic [ENTRIES-1:0][1:0]            entry_way,
  input  logic                               free_valid,
  input  logic                               free_two,
  input  logic [ENTRY_W-1:0]                 free_low,
  input  logic [ENTRY_W-1:0]                 free_high,

  output logic [1:0]                         claim,
  output logic [1:0]                         claim_new,
  output logic [1:0][ENTRIES-1:0]            merge_mask,
  output logic [1:0][ENTRY_W-1:0]            claim_entry,
  output logic [RECNUM_W-1:0]                claim_last,
  output logic [1:0][LINE_W-1:0]             alloc_line,
  output logic [1:0][1:0]                    alloc_way,
  output logic [1:0][RECNUM_W-1:0]           alloc_older,
  output logic [1:0]                         alloc_older_done,

  input  logic                               sweep_start,
  output logic                               sweep,
  output logic [1:0]                         event_miss,
  output logic                               busy
);

  // ---------------------------------------------------------------------------
  // Tag sweep after reset and on invalidation
  // ---------------------------------------------------------------------------

  logic [5:0] sweep_count;
  logic       sweep_write;

  assign sweep_write = sweep && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep       <= 1'b1;
      sweep_count <= '0;
    end else if (sweep) begin
      sweep_count <= sweep_count + 1'b1;
      sweep       <= (sweep_count != 6'd63);
    end else if (sweep_start) begin
      sweep <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Input skid and pass registers
  // ---------------------------------------------------------------------------

  lookup_t             skid;
  logic                skid_valid;
  lookup_t             pass;
  logic                pass_valid;
  logic [RECNUM_W-1:0] pass_first_record;
  logic [1:0]          pass_number;
  logic [SLOTS-1:0]    accepted;
  logic [RECNUM_W-1:0] alloc_pointer;

  logic                lookup_take;
  logic                room;
  logic                pass_done;
  logic                pass_free;
  logic                leave;
  logic                pass_load;
  logic                skid_load;
  logic                skid_clk;
  logic                pass_clk;
  logic [RECNUM_W-1:0] in_flight;

  // A pass needs room in the FIFO for both of its records, counting the
  // records of passes that are not yet written.
  assign in_flight   = alloc_pointer - read_pointer;
  assign room        = (in_flight <= RECNUM_W'(RECORDS - 2));
  assign lookup_take = lookup_valid && lookup_ready;
  assign pass_load   = pass_free && room && (skid_valid || lookup_take);
  assign skid_load   = lookup_take && !pass_load;

  tmu_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  // The pass register loads in every cycle in which it is free, from a
  // register, because the clock-gate copies of the flow reach 64 gates. A
  // pass that is not taken leaves pass_valid low, so its fields are unused.
  tmu_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (pass_free),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= lookup_in;
  end

  // Slots to look up, split by tag bank as the pass is loaded
  lookup_t               incoming;
  logic [1:0][SLOTS-1:0] incoming_candidate;
  logic [1:0][SLOTS-1:0] candidate;

  // Copies of skid_valid steer the wide input select, one for the slots
  // and fields of each sample. Each copy has its own clock gate, so that
  // synthesis keeps them apart and each drives a quarter of the select.
  logic [3:0] skid_select;

  for (genvar g = 0; g < 4; g++) begin : g_select
    logic select_clk;
    logic select_q;

    tmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || lookup_take || skid_valid),
      .scan_en   (scan_en),
      .gated_clk (select_clk)
    );

    always_ff @(posedge select_clk) begin
      select_q <= rst_n && (skid_valid ? !pass_load : skid_load);
    end

    assign skid_select[g] = select_q;
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      incoming.line[j]  = skid_select[j / 4] ? skid.line[j] : lookup_in.line[j];
      incoming.first[j] = skid_select[j / 4] ? skid.first[j] : lookup_in.first[j];
      incoming.rep[j]   = skid_select[j / 4] ? skid.rep[j] : lookup_in.rep[j];
      incoming.word[j]  = skid_select[j / 4] ? skid.word[j] : lookup_in.word[j];
    end
    for (int s = 0; s < 4; s++) begin
      incoming.sel[s] = skid_select[s] ? skid.sel[s] : lookup_in.sel[s];
      incoming.fx[s]  = skid_select[s] ? skid.fx[s] : lookup_in.fx[s];
      incoming.fy[s]  = skid_select[s] ? skid.fy[s] : lookup_in.fy[s];
    end
    incoming.lod_frac = skid_select[0] ? skid.lod_frac : lookup_in.lod_frac;
    incoming.kind     = skid_select[0] ? skid.kind : lookup_in.kind;
    incoming.tag      = skid_select[0] ? skid.tag : lookup_in.tag;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < SLOTS; j++) begin
        incoming_candidate[b][j] = incoming.first[j]
                                && ((incoming.line[j][1] ^ incoming.line[j][0]) == b[0]);
      end
    end
  end

  always_ff @(posedge pass_clk) begin
    pass      <= incoming;
    candidate <= incoming_candidate;
  end

  // ---------------------------------------------------------------------------
  // Slot picks, one per tag bank
  // ---------------------------------------------------------------------------

  function automatic logic [SLOTS-1:0] lowest_one(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] prefix;
    prefix = bits;
    prefix = prefix | (prefix << 1);
    prefix = prefix | (prefix << 2);
    prefix = prefix | (prefix << 4);
    prefix = prefix | (prefix << 8);
    lowest_one = bits & ~(prefix << 1);
  endfunction

  logic [1:0][SLOTS-1:0]        pending;
  logic [1:0][SLOTS-1:0]        pick_onehot;
  logic [1:0][SLOTS-1:0]        pick_onehot_next;
  logic [1:0][LINE_W-1:0]       pick_line;
  logic [1:0][3:0]              pick_slot;
  logic [1:0][SLOTS-1:0]        pick_texels;
  logic [1:0][SLOTS-1:0]        pick_same_set;
  logic [1:0][SLOTS-1:0]        behind;
  logic [1:0]                   accept;
  logic [1:0]                   take;
  logic [1:0]                   port_busy;
  logic [1:0]                   hold;
  logic [1:0]                   read_valid;
  logic [1:0][1:0]              read_pass;
  logic [1:0]                   compare_valid;
  logic [1:0][1:0]              compare_pass;
  logic [1:0]                   bank_free_valid;
  logic [1:0][ENTRY_W-1:0]      bank_free_entry;
  logic                         freeze;
  logic [3:0][SLOTS-1:0][1:0]   texel_way;

  assign freeze       = hold[0] || hold[1];

  // The slot to look up next, its line and its number are picked a cycle
  // ahead and held in registers, so the line select and the CAM start from
  // flops.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pending[b] = pass_valid ? (candidate[b] & ~accepted) : '0;
      for (int j = 0; j < SLOTS; j++) begin
        pick_texels[b][j]   = (pass.rep[j] == pick_slot[b]);
        pick_same_set[b][j] = accepted[j] && (pass.line[j][6:0] == pick_line[b][6:0]);
      end
      accept[b]           = (pick_onehot[b] != '0) && !port_busy[b] && !freeze;
      take[b]             = (pick_onehot[b] != '0) && !port_busy[b] && !hold[b];
      behind[b]           = pending[b] & ~pick_onehot[b];
    end
  end

  // Both possible next picks are selected from registers, and the late
  // load and accept signals only choose between them.
  logic [1:0][SLOTS-1:0]  incoming_first;
  logic [1:0][SLOTS-1:0]  behind_first;
  logic [1:0][LINE_W-1:0] incoming_line;
  logic [1:0][LINE_W-1:0] behind_line;
  logic [1:0][3:0]        incoming_slot;
  logic [1:0][3:0]        behind_slot;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      incoming_first[b] = lowest_one(incoming_candidate[b]);
      behind_first[b]   = lowest_one(behind[b]);
      incoming_line[b]  = '0;
      behind_line[b]    = '0;
      incoming_slot[b]  = '0;
      behind_slot[b]    = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (incoming_first[b][j]) begin
          incoming_line[b] = incoming_line[b] | incoming.line[j];
          incoming_slot[b] = incoming_slot[b] | 4'(j);
        end
        if (behind_first[b][j]) begin
          behind_line[b] = behind_line[b] | pass.line[j];
          behind_slot[b] = behind_slot[b] | 4'(j);
        end
      end
      pick_onehot_next[b] = pass_load ? incoming_first[b] : (accept[b] ? behind_first[b] : pick_onehot[b]);
    end
  end

  // A pass is loaded only when no slot is behind the picks, and the line
  // of an empty pick is never used. The data select therefore comes from
  // registers, and the late load and accept signals only enable the clock.
  for (genvar b = 0; b < 2; b++) begin : g_pick
    logic              pick_clk;
    logic [LINE_W-1:0] line_q;
    logic [3:0]        slot_q;

    tmu_clock_gate u_pick_gate (
      .clk       (clk),
      .enable    (pass_load || accept[b]),
      .scan_en   (scan_en),
      .gated_clk (pick_clk)
    );

    always_ff @(posedge pick_clk) begin
      if (behind[b] == '0) begin
        line_q <= incoming_line[b];
        slot_q <= incoming_slot[b];
      end else begin
        line_q <= behind_line[b];
        slot_q <= behind_slot[b];
      end
    end

    assign pick_line[b] = line_q;
    assign pick_slot[b] = slot_q;
  end

  // Bank 0 takes the lowest free entry and bank 1 the highest. Bank 1 waits
  // while only one entry is free, so the entry data select never depends on
  // the outcome of bank 0.
  assign bank_free_valid[0] = free_valid;
  assign bank_free_entry[0] = free_low;
  assign bank_free_valid[1] = free_two;
  assign bank_free_entry[1] = free_high;

  // ---------------------------------------------------------------------------
  // Tag banks
  // ---------------------------------------------------------------------------

  logic [1:0]                done;
  logic [1:0][1:0]           done_way;
  logic [1:0]                done_pending;
  logic [1:0][ENTRY_W-1:0]   done_entry;
  logic [1:0][SLOTS-1:0]     done_texels;
  logic [1:0][RECNUM_W-1:0]  bank_last;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tmu_tag_bank u_bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .sweep_write       (sweep_write),
      .sweep_addr        (sweep_count),
      .accept            (accept[b]),
      .take              (take[b]),
      .freeze            (freeze),
      .pick_line         (pick_line[b]),
      .pick_texels       (pick_texels[b]),
      .pick_same_set     (pick_same_set[b]),
      .pick_first_record (pass_first_record),
      .pick_pass         (pass_number),
      .read_pointer      (read_pointer),
      .alloc_pointer     (alloc_pointer),
      .entry_valid       (entry_valid),
      .entry_filled      (entry_filled),
      .entry_filled_next (entry_filled_next),
      .entry_line        (entry_line),
      .entry_way         (entry_way),
      .free_valid        (bank_free_valid[b]),
      .free_entry        (bank_free_entry[b]),
      .texel_way         (texel_way),
      .port_busy         (port_busy[b]),
      .read_valid        (read_valid[b]),
      .read_pass         (read_pass[b]),
      .compare_valid     (compare_valid[b]),
      .compare_pass      (compare_pass[b]),
      .hold              (hold[b]),
      .done              (done[b]),
      .done_way          (done_way[b]),
      .done_pending      (done_pending[b]),
      .done_entry        (done_entry[b]),
      .done_texels       (done_texels[b]),
      .claim             (claim[b]),
      .claim_new         (claim_new[b]),
      .merge_mask        (merge_mask[b]),
      .claim_entry       (claim_entry[b]),
      .claim_last        (bank_last[b]),
      .alloc_line        (alloc_line[b]),
      .alloc_way         (alloc_way[b]),
      .alloc_older       (alloc_older[b]),
      .alloc_older_done  (alloc_older_done[b])
    );
  end

  // Both compare stages hold lookups of one pass, so either one's record
  // number serves the miss queue.
  assign claim_last = compare_valid[0] ? bank_last[0] : bank_last[1];

  // ---------------------------------------------------------------------------
  // Pass hand-over
  // ---------------------------------------------------------------------------

  // The pass register is released once every slot has entered a read
  // stage. Its record fields wait in the assembly register until the last
  // compare of the pass has finished. The next pass can leave meanwhile and
  // waits behind it in the waiting register.
  logic                      assembly_valid;
  logic [1:0]                assembly_pass;
  logic [SLOTS-1:0][2:0]     assembly_bank;
  logic [SLOTS-1:0][5:0]     assembly_addr;
  logic [3:0][3:0]           assembly_sel;
  logic [3:0][7:0]           assembly_fx;
  logic [3:0][7:0]           assembly_fy;
  logic [7:0]                assembly_lod_frac;
  logic [1:0]                assembly_kind;
  logic [1:0][9:0]           assembly_tag;
  logic                      waiting_valid;
  logic [1:0]                waiting_pass;
  logic [SLOTS-1:0][2:0]     waiting_bank;
  logic [SLOTS-1:0][5:0]     waiting_addr;
  logic [3:0][3:0]           waiting_sel;
  logic [3:0][7:0]           waiting_fx;
  logic [3:0][7:0]           waiting_fy;
  logic [7:0]                waiting_lod_frac;
  logic [1:0]                waiting_kind;
  logic [1:0][9:0]           waiting_tag;
  logic                      assembly_busy;
  logic                      assemble;
  logic                      load_from_pass;
  logic                      load_from_waiting;
  logic                      assembly_load;
  logic                      waiting_load;
  logic                      waiting_clk;
  logic                      second_valid;
  record_t                   second;
  logic                      assembly_clk;
  logic                      second_clk;

  assign assembly_busy = (read_valid[0] && (read_pass[0] == assembly_pass))
                      || (read_valid[1] && (read_pass[1] == assembly_pass))
                      || (compare_valid[0] && (compare_pass[0] == assembly_pass))
                      || (compare_valid[1] && (compare_pass[1] == assembly_pass));
  assign assemble      = assembly_valid && !assembly_busy && !second_valid;

  // The pass leaves in the cycle after its last picks are accepted, when
  // the waiting register is empty. Both are known a cycle ahead, so that
  // pass_done and pass_free are registers.
  logic               pass_valid_next;
  logic               waiting_valid_next;
  logic [SLOTS-1:0]   accepted_next;
  logic               pass_done_next;

  assign leave = pass_valid && pass_done && !waiting_valid;

  // An empty waiting register implies an empty or assembling assembly
  // register, so waiting_valid alone selects the source.
  assign load_from_pass    = leave && (!assembly_valid || (assemble && !waiting_valid));
  assign load_from_waiting = assemble && waiting_valid;
  assign assembly_load     = load_from_pass || load_from_waiting;
  assign waiting_load      = leave && !load_from_pass;

  tmu_clock_gate u_waiting_gate (
    .clk       (clk),
    .enable    (waiting_load),
    .scan_en   (scan_en),
    .gated_clk (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      waiting_bank[j] <= {pass.line[j][1] ^ pass.line[j][0], pass.word[j]};
      waiting_addr[j] <= pass.line[j][6:1];
    end
    waiting_sel      <= pass.sel;
    waiting_fx       <= pass.fx;
    waiting_fy       <= pass.fy;
    waiting_lod_frac <= pass.lod_frac;
    waiting_kind     <= pass.kind;
    waiting_tag      <= pass.tag;
    waiting_pass     <= pass_number;
  end

  tmu_clock_gate u_assembly_gate (
    .clk       (clk),
    .enable    (assembly_load),
    .scan_en   (scan_en),
    .gated_clk (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (waiting_valid) begin
      assembly_bank     <= waiting_bank;
      assembly_addr     <= waiting_addr;
      assembly_sel      <= waiting_sel;
      assembly_fx       <= waiting_fx;
      assembly_fy       <= waiting_fy;
      assembly_lod_frac <= waiting_lod_frac;
      assembly_kind     <= waiting_kind;
      assembly_tag      <= waiting_tag;
      assembly_pass     <= waiting_pass;
    end else begin
      for (int j = 0; j < SLOTS; j++) begin
        assembly_bank[j] <= {pass.line[j][1] ^ pass.line[j][0], pass.word[j]};
        assembly_addr[j] <= pass.line[j][6:1];
      end
      assembly_sel      <= pass.sel;
      assembly_fx       <= pass.fx;
      assembly_fy       <= pass.fy;
      assembly_lod_frac <= pass.lod_frac;
      assembly_kind     <= pass.kind;
      assembly_tag      <= pass.tag;
      assembly_pass     <= pass_number;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup results
  // ---------------------------------------------------------------------------

  // Ways and wait masks are kept for each of four pass numbers. Up to three
  // passes have lookups or records not yet written, and lookups of a later
  // pass can finish while an earlier one waits to be assembled.
  logic [3:0][1:0][ENTRIES-1:0] wait_mask;
  logic [3:0][1:0][ENTRIES-1:0] wait_mask_next;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (done[b]) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (done_texels[b][j]) begin
            texel_way[compare_pass[b]][j] <= done_way[b];
          end
        end
      end
    end
  end

  // The masks of a pass number restart when its pass is assembled.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2; k++) begin
        wait_mask_next[p][k] = (assemble && (assembly_pass == p[1:0])) ? '0 : wait_mask[p][k];
        for (int b = 0; b < 2; b++) begin
          if (done[b] && done_pending[b] && (compare_pass[b] == p[1:0])
              && (done_texels[b][8*k +: 8] != '0)) begin
            wait_mask_next[p][k][done_entry[b]] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_mask <= '0;
    end else begin
      wait_mask <= wait_mask_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  record_t [1:0] built;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      built[k]           = '0;
      built[k].kind      = assembly_kind;
      built[k].lod_frac  = assembly_lod_frac;
      built[k].tag       = assembly_tag[k];
      built[k].wait_mask = wait_mask[assembly_pass][k];
      for (int s = 0; s < 2; s++) begin
        built[k].sel[s] = assembly_sel[2*k + s];
        built[k].fx[s]  = assembly_fx[2*k + s];
        built[k].fy[s]  = assembly_fy[2*k + s];
      end
      for (int t = 0; t < 8; t++) begin
        built[k].bank[t] = assembly_bank[8*k + t];
        built[k].addr[t] = {texel_way[assembly_pass][8*k + t], assembly_addr[8*k + t]};
      end
      for (int t = 0; t < 4; t++) begin
        for (int m = 4; m < 8; m++) begin
          if ((built[k].bank[t] == built[k].bank[m]) && (built[k].addr[t] != built[k].addr[m])) begin
            built[k].conflict = 1'b1;
          end
        end
      end
    end
  end

  tmu_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (assemble),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second <= built[1];
  end

  assign record_valid = assemble || second_valid;
  assign record_out   = second_valid ? second : built[0];

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  // Every pass has at least one lookup, so a pass just loaded is not done.
  assign pass_valid_next    = pass_load || (pass_valid && !leave);
  assign waiting_valid_next = waiting_load || (waiting_valid && !load_from_waiting);
  assign accepted_next      = pass_load ? '0
                            : accepted | (accept[0] ? pick_onehot[0] : '0) | (accept[1] ? pick_onehot[1] : '0);
  assign pass_done_next     = pass_valid_next && !pass_load && (((candidate[0] | candidate[1]) & ~accepted_next) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid        <= 1'b0;
      pass_valid        <= 1'b0;
      pass_done         <= 1'b0;
      pass_free         <= 1'b1;
      pass_first_record <= '0;
      pass_number       <= '0;
      accepted          <= '0;
      pick_onehot       <= '0;
      alloc_pointer     <= '0;
      assembly_valid    <= 1'b0;
      waiting_valid     <= 1'b0;
      second_valid      <= 1'b0;
      lookup_ready      <= 1'b0;
      event_miss        <= '0;
    end else begin
      skid_valid     <= skid_valid ? !pass_load : skid_load;
      pass_valid     <= pass_valid_next;
      pass_done      <= pass_done_next;
      pass_free      <= !pass_valid_next || (pass_done_next && !waiting_valid_next);
      assembly_valid <= assembly_load || (assembly_valid && !assemble);
      waiting_valid  <= waiting_valid_next;
      second_valid   <= assemble;
      lookup_ready   <= !(skid_valid ? !pass_load : skid_load) && !(sweep && (sweep_count != 6'd63));
      event_miss     <= 2'(claim_new[0]) + 2'(claim_new[1]);
      pick_onehot    <= pick_onehot_next;
      if (pass_load) begin
        pass_first_record <= alloc_pointer;
        pass_number       <= pass_number + 1'b1;
        alloc_pointer     <= alloc_pointer + RECNUM_W'(2);
      end
      accepted <= accepted_next;
    end
  end

  assign busy = skid_valid || pass_valid || assembly_valid || waiting_valid || second_valid
             || read_valid[0] || read_valid[1] || compare_valid[0] || compare_valid[1];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lookup_take && skid_valid));
      assert (!(sweep_start && (busy || lookup_valid || sweep || (sweep_count != '0))));
      assert (skid_select == {4{skid_valid}});
      assert (!(claim_new[0] && claim_new[1] && (claim_entry[0] == claim_entry[1])));
      assert (!(compare_valid[0] && compare_valid[1] && (bank_last[0] != bank_last[1])));
      assert (!(waiting_valid && !assembly_valid));
      assert (pass_free == (!pass_valid || leave));
      assert (!(pass_valid && pass_done && ((pick_onehot[0] | pick_onehot[1]) != '0)));
      assert (!(pass_load && ((behind[0] != '0) || (behind[1] != '0))));
      for (int b = 0; b < 2; b++) begin
        assert (!(done[b] && assembly_valid && !assembly_busy && !assemble
                  && (compare_pass[b] == assembly_pass)));
      end
    end
  end

endmodule
