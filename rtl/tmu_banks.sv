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

  // Head record
  input  logic                           head_valid,
  input  record_t                        head_record,
  output logic                           head_take,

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

  // Record fields
  logic [7:0][2:0] texel_bank;
  logic [7:0][7:0] texel_addr;
  logic [1:0][3:0] texel_sel;

  assign texel_bank = head_record.bank;
  assign texel_addr = head_record.addr;
  assign texel_sel  = head_record.sel;

  // Texel to bank decode, and its transpose
  logic [7:0][7:0] texel_in_bank;
  logic [7:0][7:0] bank_texels;

  for (genvar t = 0; t < 8; t++) begin : g_texel
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign texel_in_bank[t][b] = texel_bank[t] == 3'(b);
      assign bank_texels[b][t]   = texel_in_bank[t][b];
    end
  end

  // Words wanted by each sample
  // The texels of one sample that share a bank share its word, so an OR of
  // their addresses gives that word.
  logic [7:0]      sample0_read;
  logic [7:0]      sample1_read;
  logic [7:0][7:0] sample0_addr;
  logic [7:0][7:0] sample1_addr;
  logic [7:0]      clash;

  for (genvar b = 0; b < 8; b++) begin : g_word
    assign sample0_read[b] = |bank_texels[b][3:0];
    assign sample1_read[b] = |bank_texels[b][7:4];
    assign sample0_addr[b] = ({8{bank_texels[b][0]}} & texel_addr[0]) | ({8{bank_texels[b][1]}} & texel_addr[1])
                           | ({8{bank_texels[b][2]}} & texel_addr[2]) | ({8{bank_texels[b][3]}} & texel_addr[3]);
    assign sample1_addr[b] = ({8{bank_texels[b][4]}} & texel_addr[4]) | ({8{bank_texels[b][5]}} & texel_addr[5])
                           | ({8{bank_texels[b][6]}} & texel_addr[6]) | ({8{bank_texels[b][7]}} & texel_addr[7]);
    assign clash[b]        = sample0_read[b] && sample1_read[b] && (sample0_addr[b] != sample1_addr[b]);
  end

  // Read start
  // A record is read in one or two cycles. With one lane every record takes
  // two, sample 0's words and then sample 1's, which is the rate of the
  // lane. With two lanes both samples are read together, and only a record
  // whose samples need different words of one bank (conflict, found as the
  // record is built) takes a second cycle for sample 1's clashing words.
  logic       second;
  logic       beat;
  logic       reading;
  logic       last;
  logic [7:0] first_read;
  logic [7:0] second_read;
  logic [7:0] second_held;

  if (LANES == 1) begin : g_one_read
    assign first_read  = sample0_read;
    assign second_read = sample1_read;
  end else begin : g_two_reads
    assign first_read  = sample0_read | sample1_read;
    assign second_read = clash;
  end

  assign beat      = head_record.kind != PASS_FIRST;
  assign reading   = head_valid && !fill_write && (room || !beat);
  assign last      = second || ((LANES == 2) && !head_record.conflict);
  assign head_take = reading && last;

  // Bank ports
  logic [7:0]      read_bank;
  logic [7:0][7:0] read_addr;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic fill_bank;

    assign read_bank[b] = second ? second_held[b] : first_read[b];
    assign read_addr[b] = (second || !sample0_read[b]) ? sample1_addr[b] : sample0_addr[b];
    assign fill_bank    = fill_write && (fill_parity == b[2]);

    tmu_sram_data u_sram (
      .clk        (clk),
      .enable     (fill_bank || (reading && read_bank[b])),
      .write      (fill_bank),
      .addr       (fill_write ? fill_addr : read_addr[b]),
      .write_data (fill_data[128 * (b % 4) +: 128]),
      .read_data  (bank_data[b])
    );
  end

  // Texel of each slot in the bank words, one-hot over bank and position
  // The select is decoded here, so that every select flop of the crossbar
  // drives only the 32 bits of one slot and one bank. Texel t = 4s + k
  // takes x from sel[s][k % 2] and y from sel[s][2 + k / 2]. With one lane
  // the four slots take sample 0 and then sample 1.
  logic [4*LANES-1:0][31:0] select_next;
  logic [4*LANES-1:0]       load_next;

  for (genvar t = 0; t < 4 * LANES; t++) begin : g_slot
    logic [7:0] in_bank;
    logic [1:0] position;

    if (LANES == 1) begin : g_one
      assign in_bank  = second ? texel_in_bank[t + 4] : texel_in_bank[t];
      assign position = second ? {texel_sel[1][2 + t / 2], texel_sel[1][t % 2]}
                               : {texel_sel[0][2 + t / 2], texel_sel[0][t % 2]};
    end else begin : g_two
      assign in_bank  = texel_in_bank[t];
      assign position = {texel_sel[t / 4][2 + (t % 4) / 2], texel_sel[t / 4][t % 2]};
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
      assign load_next[t] = reading && (second ? |(in_bank & second_held) : !(|(in_bank & clash)));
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
    second_held   <= second_read;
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
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!head_valid || (head_record.conflict == (clash != '0)));
    end
  end

endmodule
