// ===========================================================================
// tmu_missq.sv - miss queue entries, credits and request issue
// ===========================================================================

module tmu_missq
  import tmu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // One claim port per tag bank (merge or allocation)
  input  logic [1:0]                         claim,
  input  logic [1:0]                         claim_new,
  input  logic [1:0][ENTRIES-1:0]            merge_mask,
  input  logic [1:0][ENTRY_W-1:0]            claim_entry,
  input  logic [RECNUM_W-1:0]                claim_last,
  input  logic [1:0][LINE_W-1:0]             alloc_line,
  input  logic [1:0][1:0]                    alloc_way,
  input  logic [1:0][RECNUM_W-1:0]           alloc_older,
  input  logic [1:0]                         alloc_older_done,

  input  logic                               fill_write,
  input  logic [ENTRY_W-1:0]                 fill_entry,

  input  logic [RECNUM_W-1:0]                read_pointer,
  input  logic [ENTRIES-1:0]                 head_wait_mask,
  output logic [ENTRIES-1:0]                 filled_next,

  output logic [ENTRIES-1:0]                 entry_valid,
  output logic [ENTRIES-1:0]                 entry_filled,
  output logic [ENTRIES-1:0]                 entry_issued,
  output logic [ENTRIES-1:0][LINE_W-1:0]     entry_line,
  output logic [ENTRIES-1:0][1:0]            entry_way,

  output logic                               free_valid,
  output logic                               free_two,
  output logic [ENTRY_W-1:0]                 free_low,
  output logic [ENTRY_W-1:0]                 free_high,

  output logic                               l2_req_valid,
  output logic [LINE_W-1:0]                  l2_req_addr,
  output logic [ENTRY_W-1:0]                 l2_req_id,
  input  logic                               l2_req_credit,

  output logic [3:0]                         credits,
  output logic                               event_held,
  output logic                               busy
);

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]                valid;
  logic [ENTRIES-1:0]                issued;
  logic [ENTRIES-1:0]                filled;
  logic [ENTRIES-1:0][LINE_W-1:0]    line;
  logic [ENTRIES-1:0][1:0]           way;
  logic [ENTRIES-1:0][RECNUM_W-1:0]  older;
  logic [ENTRIES-1:0][RECNUM_W-1:0]  last;
  logic [ENTRIES-1:0]                older_done;
  logic [ENTRIES-1:0]                last_done;

  logic                              credit_return;

  // Registers that the metal-only issue rule reads
  // They must reach the netlist binary-coded, so FSM extraction is turned
  // off for them. Yosys recoded head_wait_entry one-hot without it.
  logic                              issue_valid;
  (* fsm_encoding = "none" *)
  logic [ENTRY_W-1:0]                issue_index;
  (* fsm_encoding = "none" *)
  logic [ENTRY_W-1:0]                head_wait_entry;
  logic                              head_wait_unissued;

  // ---------------------------------------------------------------------------
  // Next state of each entry
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]  allocate;
  logic [ENTRIES-1:0]  from_second;
  logic [ENTRIES-1:0]  relast;
  logic [ENTRIES-1:0]  free_now;
  logic [ENTRIES-1:0]  issue_now;
  logic [ENTRIES-1:0]  fill_now;
  logic [ENTRIES-1:0]  issued_next;
  logic [RECNUM_W-1:0] last_completed;

  // A number completes when the read pointer moves past it, so after the
  // check at allocation an equality test on the newest completed record is
  // enough. The flags then stay set, as a completed record does.
  assign last_completed = read_pointer - 1'b1;

  // A free entry loads its fields, last and last_done in every cycle as if
  // it were allocated, so that only valid waits for the outcome of the tag
  // compare. A valid entry is claimed again only by a merge.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      from_second[e] = free_two && (free_high == ENTRY_W'(e));
      allocate[e]    = (claim[0] && claim_new[0] && (claim_entry[0] == ENTRY_W'(e)))
                    || (claim[1] && claim_new[1] && (claim_entry[1] == ENTRY_W'(e)));
      relast[e]      = !valid[e] || merge_mask[0][e] || merge_mask[1][e];
      free_now[e]    = valid[e] && filled[e] && last_done[e];
      issue_now[e]   = issue_valid && (issue_index == ENTRY_W'(e));
      fill_now[e]    = fill_write && (fill_entry == ENTRY_W'(e));
      issued_next[e] = issued[e] || issue_now[e];
      filled_next[e] = (filled[e] || fill_now[e]) && !free_now[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= '0;
      issued     <= '0;
      filled     <= '0;
      older_done <= '0;
      last_done  <= '0;
    end else begin
      // A free entry is never issued or filled.
      for (int e = 0; e < ENTRIES; e++) begin
        valid[e] <= allocate[e] || (valid[e] && !free_now[e]);
        if (free_now[e]) begin
          issued[e] <= 1'b0;
          filled[e] <= 1'b0;
        end else begin
          issued[e] <= issued_next[e];
          filled[e] <= filled[e] || fill_now[e];
        end
        if (!valid[e]) begin
          older_done[e] <= alloc_older_done[from_second[e]];
        end else begin
          older_done[e] <= older_done[e] || (older[e] == last_completed);
        end
        if (relast[e]) begin
          last_done[e] <= 1'b0;
        end else begin
          last_done[e] <= last_done[e] || (last[e] == last_completed);
        end
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic alloc_clk;
    logic last_clk;

    tmu_clock_gate u_alloc_gate (
      .clk       (clk),
      .enable    (!valid[e]),
      .scan_en   (scan_en),
      .gated_clk (alloc_clk)
    );

    tmu_clock_gate u_last_gate (
      .clk       (clk),
      .enable    (relast[e]),
      .scan_en   (scan_en),
      .gated_clk (last_clk)
    );

    logic [LINE_W-1:0]   line_q;
    logic [1:0]          way_q;
    logic [RECNUM_W-1:0] older_q;
    logic [RECNUM_W-1:0] last_q;

    always_ff @(posedge alloc_clk) begin
      line_q  <= alloc_line[from_second[e]];
      way_q   <= alloc_way[from_second[e]];
      older_q <= alloc_older[from_second[e]];
    end

    always_ff @(posedge last_clk) begin
      last_q <= claim_last;
    end

    assign line[e]  = line_q;
    assign way[e]   = way_q;
    assign older[e] = older_q;
    assign last[e]  = last_q;
  end

  assign entry_valid  = valid;
  assign entry_filled = filled;
  assign entry_issued = issued & ~filled;
  assign entry_line   = line;
  assign entry_way    = way;

  // ---------------------------------------------------------------------------
  // Free entries
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] free;

  assign free = ~valid;

  always_comb begin
    free_low  = '0;
    free_high = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        free_low = ENTRY_W'(e);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (free[e]) begin
        free_high = ENTRY_W'(e);
      end
    end
  end

  // The free count is registered, so the wait decision of the tag banks
  // starts from flops. The entries freed in a cycle are counted ahead and
  // the allocations of the cycle are taken off after the register.
  logic [3:0] free_at_least;
  logic [1:0] claimed_new;
  logic [3:0] free_at_least_next;

  always_comb begin
    int count;
    count = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      count = count + int'(free[e] || free_now[e]);
    end
    for (int k = 0; k < 4; k++) begin
      free_at_least_next[k] = (count > k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_at_least <= '1;
      claimed_new   <= '0;
    end else begin
      free_at_least <= free_at_least_next;
      claimed_new   <= claim & claim_new;
    end
  end

  always_comb begin
    case (claimed_new)
      2'b00: begin
        free_valid = free_at_least[0];
        free_two   = free_at_least[1];
      end
      2'b11: begin
        free_valid = free_at_least[2];
        free_two   = free_at_least[3];
      end
      default: begin
        free_valid = free_at_least[1];
        free_two   = free_at_least[2];
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Request issue
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] eligible;
  logic [3:0]         credits_next;
  logic               credit_ok;
  logic               issue_valid_next;
  logic [ENTRY_W-1:0] issue_index_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      eligible[e] = valid[e] && !issued_next[e] && !filled[e]
                 && (older_done[e] || (head_wait_unissued && (head_wait_entry == ENTRY_W'(e))));
    end
  end

  always_comb begin
    issue_index_next = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (eligible[e]) begin
        issue_index_next = ENTRY_W'(e);
      end
    end
  end

  assign credits_next     = credits - 4'(issue_valid) + 4'(credit_return);
  assign credit_ok        = (credits_next != 4'd0);
  assign issue_valid_next = (eligible != '0) && credit_ok;

  // ---------------------------------------------------------------------------
  // Head record's entry
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] head_unfilled;
  logic [ENTRY_W-1:0] head_wait_entry_next;
  logic               head_wait_unissued_next;

  assign head_unfilled = head_wait_mask & ~filled_next;

  always_comb begin
    head_wait_entry_next = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (head_unfilled[e]) begin
        head_wait_entry_next = ENTRY_W'(e);
      end
    end
  end

  // The entry picked for issue in this cycle counts as issued.
  assign head_wait_unissued_next = (head_unfilled != '0)
                                && !issued_next[head_wait_entry_next]
                                && !(issue_valid_next && (issue_index_next == head_wait_entry_next));

  // ---------------------------------------------------------------------------
  // Issue, credit and L2 port registers
  // ---------------------------------------------------------------------------

  logic addr_clk;

  tmu_clock_gate u_addr_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    l2_req_addr <= line[issue_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid        <= 1'b0;
      issue_index        <= '0;
      credit_return      <= 1'b0;
      credits            <= 4'(CREDITS_MAX);
      head_wait_entry    <= '0;
      head_wait_unissued <= 1'b0;
      l2_req_valid       <= 1'b0;
      l2_req_id          <= '0;
    end else begin
      issue_valid        <= issue_valid_next;
      issue_index        <= issue_index_next;
      credit_return      <= l2_req_credit;
      credits            <= credits_next;
      head_wait_entry    <= head_wait_entry_next;
      head_wait_unissued <= head_wait_unissued_next;
      l2_req_valid       <= issue_valid;
      l2_req_id          <= issue_index;
    end
  end

  assign event_held = head_wait_unissued;
  assign busy       = (valid != '0);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (credits <= 4'(CREDITS_MAX));
      assert (!(claim[0] && claim_new[0] && valid[claim_entry[0]]));
      assert (!(claim[1] && claim_new[1] && valid[claim_entry[1]]));
      assert ((claim[0] && !claim_new[0]) == (merge_mask[0] != '0));
      assert ((claim[1] && !claim_new[1]) == (merge_mask[1] != '0));
      assert ((merge_mask[0] & ~valid) == '0);
      assert ((merge_mask[1] & ~valid) == '0);
      assert (!(claim[0] && claim[1] && (claim_entry[0] == claim_entry[1])));
      assert (!(issue_valid && (!valid[issue_index] || issued[issue_index] || filled[issue_index])));
      for (int e = 0; e < ENTRIES; e++) begin
        assert (valid[e] || (!issued[e] && !filled[e]));
      end
      assert (free_valid == (free != '0));
      assert (free_two == ((free & (free - 1'b1)) != '0));
    end
  end

endmodule
