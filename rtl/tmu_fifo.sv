// ===========================================================================
// tmu_fifo.sv - pending-fragment FIFO with head readiness
// ===========================================================================

module tmu_fifo
  import tmu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                write_valid,
  input  record_t             write_record,

  input  logic [ENTRIES-1:0]  filled_next,

  output logic                head_valid,
  output record_t             head_record,
  input  logic                head_take,

  // Record that the head register loads at the end of this cycle
  output logic                head_load,
  output record_t             head_next,

  output logic [ENTRIES-1:0]  head_wait_mask,
  output logic [RECNUM_W-1:0] read_pointer,
  output logic                empty
);

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  // Records read_pointer .. write_pointer - 1 are in the FIFO. The head and
  // next registers hold the oldest ones, a read of fetch_pointer is in
  // flight when fetched is set, and the rest are only in the register files.
  logic [RECNUM_W-1:0] write_pointer;
  logic [RECNUM_W-1:0] fetch_pointer;
  logic [1:0]          buffer_count;
  logic                fetched;

  logic [RECORD_W-1:0] read_data;
  logic [RECORD_W-1:0] write_data;

  assign write_data = write_record;

  // ---------------------------------------------------------------------------
  // Register files
  // ---------------------------------------------------------------------------

  logic       read_enable;
  logic [6:0] read_addr;

  assign read_addr = fetch_pointer[6:0];

  for (genvar part = 0; part < 3; part++) begin : g_file
    tmu_sram_fifo u_file (
      .clk        (clk),
      .read       (read_enable),
      .read_addr  (read_addr),
      .read_data  (read_data[64*part +: 64]),
      .write      (write_valid),
      .write_addr (write_pointer[6:0]),
      .write_data (write_data[64*part +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Output buffer control
  // ---------------------------------------------------------------------------

  logic [1:0]          count_after_take;
  logic                room;
  logic                enter_fetched;
  logic                bypass;
  logic                enter;
  logic [1:0]          buffer_count_next;
  logic                backlog;
  record_t             enter_record;
  record_t             next_record;
  logic                next_load;
  logic                take;

  assign take             = head_take && head_valid;
  assign count_after_take = buffer_count - {1'b0, take};
  assign room             = !count_after_take[1];

  // A record enters from the register file read or, when nothing is queued
  // behind the buffer, straight from the write port.
  assign enter_fetched = fetched && room;
  assign backlog       = (fetch_pointer != write_pointer);
  assign bypass        = !fetched && !backlog && write_valid && room;
  assign enter         = enter_fetched || bypass;
  assign enter_record  = fetched ? record_t'(read_data) : write_record;

  assign buffer_count_next = count_after_take + {1'b0, enter};

  // Read only when the word can enter the buffer in the next cycle, because
  // the register file output is not held.
  assign read_enable = (!fetched || enter_fetched) && backlog && !buffer_count_next[1];

  assign head_load = take || ((buffer_count == 2'd0) && enter);
  assign next_load = enter && (count_after_take == 2'd1);
  assign head_next = (take && buffer_count[1]) ? next_record : enter_record;

  // ---------------------------------------------------------------------------
  // Head and next registers
  // ---------------------------------------------------------------------------

  logic head_clk;
  logic next_clk;

  tmu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  tmu_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head_record <= head_next;
  end

  always_ff @(posedge next_clk) begin
    next_record <= enter_record;
  end

  // ---------------------------------------------------------------------------
  // Pointer and readiness registers
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] wait_mask_next;
  logic               present_next;

  assign present_next   = (buffer_count_next != 2'd0);
  assign wait_mask_next = head_load ? head_next.wait_mask : head_record.wait_mask;
  assign head_wait_mask = present_next ? wait_mask_next : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
      fetched       <= 1'b0;
      head_valid    <= 1'b0;
      empty         <= 1'b1;
    end else begin
      write_pointer <= write_pointer + RECNUM_W'(write_valid);
      fetch_pointer <= fetch_pointer + RECNUM_W'(bypass) + RECNUM_W'(read_enable);
      read_pointer  <= read_pointer + RECNUM_W'(take);
      buffer_count  <= buffer_count_next;
      fetched       <= read_enable || (fetched && !enter_fetched);
      head_valid    <= present_next && ((wait_mask_next & ~filled_next) == '0);
      empty         <= (write_pointer + RECNUM_W'(write_valid)) == (read_pointer + RECNUM_W'(take));
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(head_take && !head_valid));
      assert ((write_pointer - read_pointer) <= RECNUM_W'(RECORDS));
      assert (!(write_valid && ((write_pointer - read_pointer) == RECNUM_W'(RECORDS))));
    end
  end

endmodule
