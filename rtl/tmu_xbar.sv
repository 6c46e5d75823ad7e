// ===========================================================================
// tmu_xbar.sv - bank words to the texel slots of the lanes
// ===========================================================================

module tmu_xbar #(
  parameter int LANES = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Bank words and their destinations
  input  logic [7:0][127:0]              bank_data,
  input  logic [4*LANES-1:0]             slot_load,
  input  logic [4*LANES-1:0][31:0]       slot_select,

  // Samples whose slots are complete at the end of this cycle
  input  logic                           read_sample,
  input  logic [1:0]                     read_kind,
  input  logic [7:0]                     read_lod_frac,
  input  logic [LANES-1:0][7:0]          read_fx,
  input  logic [LANES-1:0][7:0]          read_fy,

  // Texel slots and filter parameters
  output logic [4*LANES-1:0][31:0]       texel,
  output logic                           sample_valid,
  output logic [1:0]                     sample_kind,
  output logic [7:0]                     sample_lod_frac,
  output logic [LANES-1:0][3:0][7:0]     sample_fx,
  output logic [LANES-1:0][7:0]          sample_fy
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= read_sample;
    end
  end

  // Texel slots
  // Each slot first takes the texel of every bank apart and then ORs the
  // eight results. The bank results are kept as nets, so that synthesis
  // does not pair texels of distant banks in one gate and every select flop
  // drives gates beside its own bank only.
  for (genvar t = 0; t < 4 * LANES; t++) begin : g_slot
    logic [31:0][7:0] bank_bit;
    logic [31:0]      picked;
    logic             slot_clk;
    logic [31:0]      slot;

    for (genvar b = 0; b < 8; b++) begin : g_bank
      (* keep *) logic [31:0] bank_texel;

      assign bank_texel = ({32{slot_select[t][4 * b]}} & bank_data[b][31:0])
                        | ({32{slot_select[t][4 * b + 1]}} & bank_data[b][63:32])
                        | ({32{slot_select[t][4 * b + 2]}} & bank_data[b][95:64])
                        | ({32{slot_select[t][4 * b + 3]}} & bank_data[b][127:96]);

      for (genvar i = 0; i < 32; i++) begin : g_bit
        assign bank_bit[i][b] = bank_texel[i];
      end
    end

    for (genvar i = 0; i < 32; i++) begin : g_picked
      assign picked[i] = |bank_bit[i];
    end

    tmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load[t]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= picked;
    end

    assign texel[t] = slot;
  end

  // Filter parameters
  logic parameter_clk;

  tmu_clock_gate u_parameter_gate (
    .clk       (clk),
    .enable    (read_sample),
    .scan_en   (scan_en),
    .gated_clk (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    sample_kind     <= read_kind;
    sample_lod_frac <= read_lod_frac;
    sample_fy       <= read_fy;
  end

  // Horizontal fractions, one copy for each lane and channel
  // Each copy has its own clock gate, so that it drives the rows of one
  // channel only and synthesis does not merge the copies.
  for (genvar i = 0; i < LANES; i++) begin : g_fraction
    for (genvar c = 0; c < 4; c++) begin : g_channel
      logic       fraction_clk;
      logic [7:0] fraction;

      tmu_clock_gate u_gate (
        .clk       (clk),
        .enable    (read_sample),
        .scan_en   (scan_en),
        .gated_clk (fraction_clk)
      );

      always_ff @(posedge fraction_clk) begin
        fraction <= read_fx[i];
      end

      assign sample_fx[i][c] = fraction;
    end
  end

endmodule
