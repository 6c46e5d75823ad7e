// ===========================================================================
// tmu_readout.sv - data banks, crossbar, filter lanes and output
// ===========================================================================

module tmu_readout
  import tmu_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          head_valid,
  input  record_t       head_record,
  output logic          head_take,
  input  logic          head_load,
  input  record_t       head_next,

  input  logic          fill_write,
  input  logic          fill_parity,
  input  logic [7:0]    fill_addr,
  input  logic [511:0]  fill_data,

  output logic          samp_valid,
  input  logic          samp_ready,
  output logic [63:0]   samp_data,
  output logic [9:0]    samp_tag,

  output logic          event_sample,
  output logic          empty
);

  // Beats that can be in flight at one record a cycle, from the take to the
  // return of the space after the beat leaves the port
  localparam int DEPTH = 8;

  // Bank reads
  logic                     room;
  logic [7:0][127:0]        bank_data;
  logic [4*LANES-1:0]       slot_load;
  logic [4*LANES-1:0][31:0] slot_select;
  logic                     read_sample;
  logic [LANES-1:0][7:0]    read_fx;
  logic [LANES-1:0][7:0]    read_fy;
  logic                     read_done;
  logic [1:0]               read_kind;
  logic [9:0]               read_tag;
  logic [7:0]               read_lod_frac;

  tmu_banks #(
    .LANES (LANES)
  ) u_banks (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_record   (head_record),
    .head_take     (head_take),
    .head_load     (head_load),
    .head_next     (head_next),
    .fill_write    (fill_write),
    .fill_parity   (fill_parity),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .room          (room),
    .bank_data     (bank_data),
    .slot_load     (slot_load),
    .slot_select   (slot_select),
    .read_sample   (read_sample),
    .read_fx       (read_fx),
    .read_fy       (read_fy),
    .read_done     (read_done),
    .read_kind     (read_kind),
    .read_tag      (read_tag),
    .read_lod_frac (read_lod_frac)
  );

  // Texel slots
  logic [4*LANES-1:0][31:0]   texel;
  logic                       sample_valid;
  logic [1:0]                 sample_kind;
  logic [7:0]                 sample_lod_frac;
  logic [LANES-1:0][3:0][7:0] sample_fx;
  logic [LANES-1:0][7:0]      sample_fy;

  tmu_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bank_data       (bank_data),
    .slot_load       (slot_load),
    .slot_select     (slot_select),
    .read_sample     (read_sample),
    .read_kind       (read_kind),
    .read_lod_frac   (read_lod_frac),
    .read_fx         (read_fx),
    .read_fy         (read_fy),
    .texel           (texel),
    .sample_valid    (sample_valid),
    .sample_kind     (sample_kind),
    .sample_lod_frac (sample_lod_frac),
    .sample_fx       (sample_fx),
    .sample_fy       (sample_fy)
  );

  // Filter lanes
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_beat;
  logic [LANES-1:0][31:0] lane_sample;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    tmu_lane #(
      .SAMPLES (2 / LANES)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (sample_valid),
      .in_kind     (sample_kind),
      .in_texel    (texel[4 * i +: 4]),
      .in_fx       (sample_fx[i]),
      .in_fy       (sample_fy[i]),
      .in_lod_frac (sample_lod_frac),
      .out_valid   (lane_valid[i]),
      .out_beat    (lane_beat[i]),
      .out_sample  (lane_sample[i])
    );
  end

  // Sample buffer and port
  tmu_output #(
    .LANES (LANES),
    .DEPTH (DEPTH)
  ) u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .take         (head_take),
    .room         (room),
    .read_done    (read_done),
    .read_kind    (read_kind),
    .read_tag     (read_tag),
    .lane_valid   (lane_valid),
    .lane_beat    (lane_beat),
    .lane_sample  (lane_sample),
    .samp_valid   (samp_valid),
    .samp_ready   (samp_ready),
    .samp_data    (samp_data),
    .samp_tag     (samp_tag),
    .event_sample (event_sample),
    .empty        (empty)
  );

endmodule
