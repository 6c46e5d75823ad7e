// ===========================================================================
// tmu_lane.sv - bilinear and trilinear filter lane
// ===========================================================================

module tmu_lane
  import tmu_pkg::*;
#(
  parameter int SAMPLES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [1:0]       in_kind,
  input  logic [3:0][31:0] in_texel,
  input  logic [3:0][7:0]  in_fx,
  input  logic [7:0]       in_fy,
  input  logic [7:0]       in_lod_frac,

  output logic             out_valid,
  output logic             out_beat,
  output logic [31:0]      out_sample
);

  localparam int STORE   = 2 * SAMPLES;
  localparam int STORE_W = (STORE > 2) ? 2 : 1;

  // ===========================================================================
  // Control pipeline
  // ===========================================================================
  logic               h_valid;
  logic               v_valid;
  logic               t_valid;
  logic [1:0]         h_kind;
  logic [1:0]         v_kind;
  logic [1:0]         t_kind;
  logic [7:0]         h_lod_frac;
  logic               first_pass;
  logic               second_pass;
  logic [STORE_W-1:0] write_index;
  logic [STORE_W-1:0] read_index;

  assign first_pass  = t_valid && (t_kind == PASS_FIRST);
  assign second_pass = v_valid && (v_kind == PASS_SECOND);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid     <= 1'b0;
      v_valid     <= 1'b0;
      t_valid     <= 1'b0;
      write_index <= '0;
      read_index  <= '0;
    end else begin
      h_valid   <= in_valid;
      v_valid   <= h_valid;
      t_valid   <= v_valid;
      if (first_pass) begin
        write_index <= write_index + 1'b1;
      end
      if (second_pass) begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  logic control_clk;

  tmu_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (in_valid || h_valid || v_valid),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    h_kind     <= in_kind;
    h_lod_frac <= in_lod_frac;
    v_kind     <= h_kind;
    t_kind     <= v_kind;
  end

  // ===========================================================================
  // Level-d store
  // ===========================================================================
  // Level-d results wait here for the second pass. Both passes present the
  // beats, and the samples of a beat, in the same order, so one write index
  // and one read index pair them up.
  logic [STORE-1:0][31:0] level_d;
  logic [31:0]            near_word;
  logic [3:0][7:0]        t_blend;

  for (genvar e = 0; e < STORE; e++) begin : g_store
    logic        store_clk;
    logic [31:0] word;

    tmu_clock_gate u_gate (
      .clk       (clk),
      .enable    (first_pass && (write_index == STORE_W'(e))),
      .scan_en   (scan_en),
      .gated_clk (store_clk)
    );

    always_ff @(posedge store_clk) begin
      word <= t_blend;
    end

    assign level_d[e] = word;
  end

  assign near_word = level_d[read_index];

  // ===========================================================================
  // Channels
  // ===========================================================================
  // Each blend a * (256 - f) + b * f is summed as one row per bit of f, row i
  // being (f[i] ? b : a) << i, plus a. Sums stay in carry-save form across
  // the stage registers. Every channel has its own clock gates, so that its
  // copies of the fractions each drive one channel and are not merged.
  logic [3:0][7:0] result;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [7:0] t0;
    logic [7:0] t1;
    logic [7:0] t2;
    logic [7:0] t3;

    assign t0 = in_texel[0][8 * c +: 8];
    assign t1 = in_texel[1][8 * c +: 8];
    assign t2 = in_texel[2][8 * c +: 8];
    assign t3 = in_texel[3][8 * c +: 8];

    // Horizontal blend
    logic [8:0][15:0] top_rows;
    logic [8:0][15:0] bot_rows;
    logic [1:0][15:0] top_next;
    logic [1:0][15:0] bot_next;

    for (genvar i = 0; i < 8; i++) begin : g_horizontal_row
      assign top_rows[i] = {8'h00, in_fx[c][i] ? t1 : t0} << i;
      assign bot_rows[i] = {8'h00, in_fx[c][i] ? t3 : t2} << i;
    end

    assign top_rows[8] = {8'h00, t0};
    assign bot_rows[8] = {8'h00, t2};

    tmu_carry_save #(
      .ROWS  (9),
      .WIDTH (16)
    ) u_top (
      .rows    (top_rows),
      .reduced (top_next)
    );

    tmu_carry_save #(
      .ROWS  (9),
      .WIDTH (16)
    ) u_bot (
      .rows    (bot_rows),
      .reduced (bot_next)
    );

    logic             h_clk;
    logic [7:0]       h_fy;
    logic [1:0][15:0] h_top;
    logic [1:0][15:0] h_bot;

    tmu_clock_gate u_horizontal_gate (
      .clk       (clk),
      .enable    (in_valid),
      .scan_en   (scan_en),
      .gated_clk (h_clk)
    );

    always_ff @(posedge h_clk) begin
      h_fy  <= in_fy;
      h_top <= top_next;
      h_bot <= bot_next;
    end

    // Vertical blend with the rounding constant
    logic [18:0][23:0] vertical_rows;
    logic [1:0][23:0]  vertical_next;

    for (genvar j = 0; j < 8; j++) begin : g_vertical_row
      assign vertical_rows[2 * j]     = {8'h00, h_fy[j] ? h_bot[0] : h_top[0]} << j;
      assign vertical_rows[2 * j + 1] = {8'h00, h_fy[j] ? h_bot[1] : h_top[1]} << j;
    end

    assign vertical_rows[16] = {8'h00, h_top[0]};
    assign vertical_rows[17] = {8'h00, h_top[1]};
    assign vertical_rows[18] = 24'd32768;

    tmu_carry_save #(
      .ROWS  (19),
      .WIDTH (24)
    ) u_vertical (
      .rows    (vertical_rows),
      .reduced (vertical_next)
    );

    logic             v_clk;
    logic [7:0]       v_lod_frac;
    logic [1:0][23:0] v_sum;

    tmu_clock_gate u_vertical_gate (
      .clk       (clk),
      .enable    (h_valid),
      .scan_en   (scan_en),
      .gated_clk (v_clk)
    );

    always_ff @(posedge v_clk) begin
      v_lod_frac <= h_lod_frac;
      v_sum      <= vertical_next;
    end

    // Bilinear result and first trilinear levels
    // The level-d value plus the rounding constant is one row, rd + 128.
    logic [23:0]      vertical;
    logic [7:0]       blend;
    logic [7:0]       near;
    logic [8:0][15:0] trilinear_rows;
    logic [5:0][15:0] trilinear_next;

    assign vertical = v_sum[0] + v_sum[1];
    assign blend    = vertical[23:16];
    assign near     = near_word[8 * c +: 8];

    for (genvar j = 0; j < 8; j++) begin : g_trilinear_row
      assign trilinear_rows[j] = {8'h00, v_lod_frac[j] ? blend : near} << j;
    end

    assign trilinear_rows[8] = {7'h00, near[7], !near[7], near[6:0]};

    tmu_carry_save #(
      .ROWS     (9),
      .WIDTH    (16),
      .OUT_ROWS (6)
    ) u_trilinear (
      .rows    (trilinear_rows),
      .reduced (trilinear_next)
    );

    logic             t_clk;
    logic [7:0]       t_bilinear;
    logic [5:0][15:0] t_rows;

    tmu_clock_gate u_trilinear_gate (
      .clk       (clk),
      .enable    (v_valid),
      .scan_en   (scan_en),
      .gated_clk (t_clk)
    );

    always_ff @(posedge t_clk) begin
      t_bilinear <= blend;
      t_rows     <= trilinear_next;
    end

    assign t_blend[c] = t_bilinear;

    // Trilinear result
    logic [1:0][15:0] trilinear_pair;
    logic [15:0]      trilinear;

    tmu_carry_save #(
      .ROWS  (6),
      .WIDTH (16)
    ) u_trilinear_final (
      .rows    (t_rows),
      .reduced (trilinear_pair)
    );

    assign trilinear = trilinear_pair[0] + trilinear_pair[1];
    assign result[c] = (t_kind == PASS_SECOND) ? trilinear[15:8] : t_bilinear;
  end

  // ===========================================================================
  // Result
  // ===========================================================================
  // The result is registered by the sample buffer and the port register, not
  // here, which keeps the one-lane hit latency within 22 cycles.
  assign out_valid  = t_valid;
  assign out_beat   = !first_pass;
  assign out_sample = result;

endmodule
