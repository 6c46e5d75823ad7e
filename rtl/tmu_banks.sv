// ===========================================================================
// tmu_banks.sv - texel data banks and read scheduling
// ===========================================================================

module tmu_banks
  import tmu_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Head record, and the record that the head register loads
  input  logic                           head_valid,
  input  record_t                        head_record,
  output logic                           head_take,
  input  logic                           head_load,
  input  record_t                        head_next,

  // Fill write
  input  logic                           fill_write,
  input  logic                           fill_parity,
  input  logic [7:0]                     fill_addr,
  input  logic [511:0]                   fill_data,

  // Output buffer space
  input  logic                           room,

  // Bank words, valid in the cycle after a read
  output logic [7:0][127:0]              bank_data,

  // Crossbar control for the words read in the last cycle
  output logic [4*LANES-1:0]             slot_load,
  output logic [4*LANES-1:0][31:0]       slot_select,

  // Samples whose slots are complete after the words of the last read
  output logic                           read_sample,
  output logic [LANES-1:0][7:0]          read_fx,
  output logic [LANES-1:0][7:0]          read_fy,

  // Record whose last read was made in the last cycle
  output logic                           read_done,
  output logic [1:0]                     read_kind,
  output logic [9:0]                     read_tag,
  output logic [7:0]                     read_lod_frac
);

  // Bank plan of a record
  // The words and bank addresses of both read cycles are decoded from the
  // record that the FIFO loads into its head register, and registered with
  // it. The bank ports then start from these registers, and the fan-out of
  // the head record to the eight banks is taken in the cycle before.
  typedef struct packed {
    logic            beat;
    logic [7:0]      first_read;
    logic [7:0]      second_read;
    logic [7:0][7:0] first_addr;
    logic [7:0][7:0] second_addr;
  } plan_t;

  // Banks read by one sample, and the word of each. The texels of one
  // sample that share a bank share its word, so an OR of their addresses
  // gives that word.
  typedef struct packed {
    logic [7:0]      read;
    logic [7:0][7:0] addr;
  } words_t;

  function automatic words_t words_of(input logic [7:0][2:0] bank, input logic [7:0][7:0] addr, input int sample);
    words_t words;
    words = '0;
    for (int b = 0; b < 8; b++) begin
      for (int t = 4 * sample; t < 4 * sample + 4; t++) begin
        words.read[b] = words.read[b] | (bank[t] == 3'(b));
        words.addr[b] = words.addr[b] | ({8{bank[t] == 3'(b)}} & addr[t]);
      end
    end
    return words;
  endfunction

  // Banks where the two samples need different words
  function automatic logic [7:0] clash_of(input words_t words0, input words_t words1);
    for (int b = 0; b < 8; b++) begin
      clash_of[b] = words0.read[b] && words1.read[b] && (words0.addr[b] != words1.addr[b]);
    end
  endfunction

  // With one lane every record is read in two cycles, sample 0's words and
  // then sample 1's, which is the rate of the lane. With two lanes both
  // samples are read together, and only a record whose samples need
  // different words of one bank (conflict, found as the record is built)
  // takes a second cycle for sample 1's clashing words.
  function automatic plan_t plan_of(input record_t record);
    words_t words0;
    words_t words1;
    plan_t  plan;
    words0           = words_of(record.bank, record.addr, 0);
    words1           = words_of(record.bank, record.addr, 1);
    plan.beat        = record.kind != PASS_FIRST;
    plan.second_addr = words1.addr;
    if (LANES == 1) begin
      plan.first_read  = words0.read;
      plan.second_read = words1.read;
      plan.first_addr  = words0.addr;
    end else begin
      plan.first_read  = words0.read | words1.read;
      plan.second_read = clash_of(words0, words1);
      for (int b = 0; b < 8; b++) begin
        plan.first_addr[b] = words0.read[b] ? words0.addr[b] : words1.addr[b];
      end
    end
    return plan;
  endfunction

  plan_t plan;
  logic  plan_clk;

  tmu_clock_gate u_plan_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    plan <= plan_of(head_next);
  end

  // Read start
  logic second;
  logic reading;
  logic last;

  assign reading   = head_valid && !fill_write && (room || !plan.beat);
  assign last      = second || ((LANES == 2) && !head_record.conflict);
  assign head_take = reading && last;

  // Bank ports
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       fill_bank;
    logic       read_bank;
    logic [7:0] read_addr;

    assign fill_bank = fill_write && (fill_parity == b[2]);
    assign read_bank = second ? plan.second_read[b] : plan.first_read[b];
    assign read_addr = second ? plan.second_addr[b] : plan.first_addr[b];

    tmu_sram_data u_sram (
      .clk        (clk),
      .enable     (fill_bank || (reading && read_bank)),
      .write      (fill_bank),
      .addr       (fill_write ? fill_addr : read_addr),
      .write_data (fill_data[128 * (b % 4) +: 128]),
      .read_data  (bank_data[b])
    );
  end

  // Texel of each slot in the bank words, one-hot over bank and position
  // The select is decoded here, so that every select flop of the crossbar
  // drives only the 32 bits of one slot and one bank. Texel t = 4s + k
  // takes x from sel[s][k % 2] and y from sel[s][2 + k / 2]. With one lane
  // the four slots take sample 0 and then sample 1.
  logic [7:0][7:0]          texel_in_bank;
  logic [4*LANES-1:0][31:0] select_next;
  logic [4*LANES-1:0]       load_next;

  for (genvar t = 0; t < 8; t++) begin : g_texel
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign texel_in_bank[t][b] = head_record.bank[t] == 3'(b);
    end
  end

  for (genvar t = 0; t < 4 * LANES; t++) begin : g_slot
    logic [7:0] in_bank;
    logic [1:0] position;

    if (LANES == 1) begin : g_one
      assign in_bank  = second ? texel_in_bank[t + 4] : texel_in_bank[t];
      assign position = second ? {head_record.sel[1][2 + t / 2], head_record.sel[1][t % 2]}
                               : {head_record.sel[0][2 + t / 2], head_record.sel[0][t % 2]};
    end else begin : g_two
      assign in_bank  = texel_in_bank[t];
      assign position = {head_record.sel[t / 4][2 + (t % 4) / 2], head_record.sel[t / 4][t % 2]};
    end

    for (genvar b = 0; b < 8; b++) begin : g_bank
      for (genvar k = 0; k < 4; k++) begin : g_position
        assign select_next[t][4 * b + k] = in_bank[b] && (position == 2'(k));
      end
    end

    // Slots loaded by this read
    if (LANES == 1) begin : g_every
      assign load_next[t] = reading;
    end else if (t < 4) begin : g_first
      assign load_next[t] = reading && !second;
    end else begin : g_second
      logic late;

      assign late         = |(in_bank & plan.second_read);
      assign load_next[t] = reading && (second ? late : !late);
    end
  end

  // Read state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second      <= 1'b0;
      slot_load   <= '0;
      read_sample <= 1'b0;
      read_done   <= 1'b0;
    end else begin
      if (reading) begin
        second <= !last;
      end
      slot_load   <= load_next;
      read_sample <= (LANES == 1) ? reading : head_take;
      read_done   <= head_take;
    end
  end

  // Record fields, loaded at every read
  logic read_clk;

  tmu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (reading),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_kind     <= head_record.kind;
    read_tag      <= head_record.tag;
    read_lod_frac <= head_record.lod_frac;
    slot_select   <= select_next;
  end

  if (LANES == 1) begin : g_one_sample
    always_ff @(posedge read_clk) begin
      read_fx[0] <= second ? head_record.fx[1] : head_record.fx[0];
      read_fy[0] <= second ? head_record.fy[1] : head_record.fy[0];
    end
  end else begin : g_two_samples
    always_ff @(posedge read_clk) begin
      read_fx <= head_record.fx;
      read_fy <= head_record.fy;
    end
  end

  // Checks
  logic [7:0] head_clash;

  assign head_clash = clash_of(words_of(head_record.bank, head_record.addr, 0),
                               words_of(head_record.bank, head_record.addr, 1));

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!head_valid || (plan == plan_of(head_record)));
      assert (!head_valid || (head_record.conflict == (head_clash != '0)));
    end
  end

endmodule
