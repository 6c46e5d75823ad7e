// ===========================================================================
// tmu_cache.sv - tags, miss queue, fill buffer and FIFO
// ===========================================================================

module tmu_cache
  import tmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 lookup_valid,
  output logic                 lookup_ready,
  input  lookup_t              lookup_in,

  output logic                 l2_req_valid,
  output logic [LINE_W-1:0]    l2_req_addr,
  output logic [ENTRY_W-1:0]   l2_req_id,
  input  logic                 l2_req_credit,
  input  logic                 l2_fill_valid,
  input  logic [ENTRY_W-1:0]   l2_fill_id,
  input  logic                 l2_fill_last,
  input  logic [255:0]         l2_fill_data,
  input  logic [1:0]           l2_fill_resp,

  output logic                 head_valid,
  output record_t              head_record,
  input  logic                 head_take,
  output logic                 head_load,
  output record_t              head_next,

  output logic                 fill_write,
  output logic                 fill_parity,
  output logic [7:0]           fill_addr,
  output logic [511:0]         fill_data,

  input  logic                 sweep_start,
  output logic                 sweep,
  output logic [3:0]           credits,
  output logic                 empty,
  output logic [1:0]           event_miss,
  output logic                 event_fill_error,
  output logic                 event_dropped,
  output logic                 event_held
);

  // Miss queue state
  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0]               entry_filled;
  logic [ENTRIES-1:0]               entry_issued;
  logic [ENTRIES-1:0][LINE_W-1:0]   entry_line;
  logic [ENTRIES-1:0][1:0]          entry_way;
  logic [ENTRIES-1:0][6:0]          entry_set_line;
  logic                             free_valid;
  logic                             free_two;
  logic [ENTRY_W-1:0]               free_low;
  logic [ENTRY_W-1:0]               free_high;
  logic [ENTRIES-1:0]               filled_next;

  // Claims from the tag banks
  logic [1:0]                       claim;
  logic [1:0]                       claim_new;
  logic [1:0][ENTRIES-1:0]          merge_mask;
  logic [1:0][ENTRY_W-1:0]          claim_entry;
  logic [RECNUM_W-1:0]              claim_last;
  logic [1:0][LINE_W-1:0]           alloc_line;
  logic [1:0][1:0]                  alloc_way;
  logic [1:0][RECNUM_W-1:0]         alloc_older;
  logic [1:0]                       alloc_older_done;

  // Records and FIFO
  logic                             record_valid;
  record_t                          record;
  logic [RECNUM_W-1:0]              read_pointer;
  logic [ENTRIES-1:0]               head_wait_mask;
  logic [ENTRY_W-1:0]               fill_entry;

  logic                             tag_busy;
  logic                             missq_busy;
  logic                             fill_busy;
  logic                             fifo_empty;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_set_line[e] = entry_line[e][6:0];
    end
  end

  tmu_tag u_tag (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup_in     (lookup_in),
    .record_valid  (record_valid),
    .record_out    (record),
    .read_pointer  (read_pointer),
    .entry_valid   (entry_valid),
    .entry_filled  (entry_filled),
    .entry_filled_next (filled_next),
    .entry_line    (entry_line),
    .entry_way     (entry_way),
    .free_valid    (free_valid),
    .free_two      (free_two),
    .free_low      (free_low),
    .free_high     (free_high),
    .claim         (claim),
    .claim_new     (claim_new),
    .merge_mask    (merge_mask),
    .claim_entry   (claim_entry),
    .claim_last    (claim_last),
    .alloc_line    (alloc_line),
    .alloc_way     (alloc_way),
    .alloc_older   (alloc_older),
    .alloc_older_done (alloc_older_done),
    .sweep_start   (sweep_start),
    .sweep         (sweep),
    .event_miss    (event_miss),
    .busy          (tag_busy)
  );

  tmu_missq u_missq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .claim          (claim),
    .claim_new      (claim_new),
    .merge_mask     (merge_mask),
    .claim_entry    (claim_entry),
    .claim_last     (claim_last),
    .alloc_line     (alloc_line),
    .alloc_way      (alloc_way),
    .alloc_older    (alloc_older),
    .alloc_older_done (alloc_older_done),
    .fill_write     (fill_write),
    .fill_entry     (fill_entry),
    .read_pointer   (read_pointer),
    .head_wait_mask (head_wait_mask),
    .filled_next    (filled_next),
    .entry_valid    (entry_valid),
    .entry_filled   (entry_filled),
    .entry_issued   (entry_issued),
    .entry_line     (entry_line),
    .entry_way      (entry_way),
    .free_valid     (free_valid),
    .free_two       (free_two),
    .free_low       (free_low),
    .free_high      (free_high),
    .l2_req_valid   (l2_req_valid),
    .l2_req_addr    (l2_req_addr),
    .l2_req_id      (l2_req_id),
    .l2_req_credit  (l2_req_credit),
    .credits        (credits),
    .event_held     (event_held),
    .busy           (missq_busy)
  );

  tmu_fill u_fill (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_last     (l2_fill_last),
    .l2_fill_data     (l2_fill_data),
    .l2_fill_resp     (l2_fill_resp),
    .entry_issued     (entry_issued),
    .entry_set_line   (entry_set_line),
    .entry_way        (entry_way),
    .fill_write       (fill_write),
    .fill_parity      (fill_parity),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .fill_entry       (fill_entry),
    .event_fill_error (event_fill_error),
    .event_dropped    (event_dropped),
    .busy             (fill_busy)
  );

  tmu_fifo u_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_valid    (record_valid),
    .write_record   (record),
    .filled_next    (filled_next),
    .head_valid     (head_valid),
    .head_record    (head_record),
    .head_take      (head_take),
    .head_load      (head_load),
    .head_next      (head_next),
    .head_wait_mask (head_wait_mask),
    .read_pointer   (read_pointer),
    .empty          (fifo_empty)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= !tag_busy && !missq_busy && !fill_busy && fifo_empty;
    end
  end

endmodule
