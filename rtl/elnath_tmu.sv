// ===========================================================================
// elnath_tmu.sv - texture mapping unit top level
// ===========================================================================

module elnath_tmu #(
  parameter int LANES = 1
) (
  // Shader core, west
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         sc_frag_valid,
  output logic         sc_frag_ready,
  input  logic [127:0] sc_frag_coord,
  input  logic [2:0]   sc_frag_desc,
  input  logic [9:0]   sc_frag_tag,
  output logic         sc_samp_valid,
  input  logic         sc_samp_ready,
  output logic [63:0]  sc_samp_data,
  output logic [9:0]   sc_samp_tag,

  // L2, north
  output logic         l2_req_valid,
  output logic [33:0]  l2_req_addr,
  output logic [3:0]   l2_req_id,
  input  logic         l2_req_credit,
  input  logic         l2_fill_valid,
  input  logic [3:0]   l2_fill_id,
  input  logic         l2_fill_last,
  input  logic [255:0] l2_fill_data,
  input  logic [1:0]   l2_fill_resp,

  // Register ring and scan, east
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  import tmu_pkg::*;

  // Resets
  logic core_rst_n;
  logic ring_rst_n;

  tmu_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  tmu_reset_sync u_ring_reset_sync (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .rst_out_n (ring_rst_n)
  );

  // Registers
  desc_t       desc [8];
  logic        input_stop;
  logic        sweep_start;
  logic        sweep;
  logic        idle;
  logic        lookup_handoff;
  logic        coord_busy;
  logic        footprint_busy;
  logic        cache_empty;
  logic        readout_empty;
  logic [3:0]  credits;
  logic [1:0]  event_miss;
  logic        event_fill_error;
  logic        event_dropped;
  logic        event_held;
  logic        event_sample;
  logic        ring_request;
  logic [7:0]  ring_addr;
  logic [31:0] ring_write_data;
  logic        ring_write;
  logic        core_ack;
  logic [31:0] core_read_data;
  logic        core_active;

  tmu_regs u_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .request_async    (ring_request),
    .addr             (ring_addr),
    .write_data       (ring_write_data),
    .write            (ring_write),
    .ack              (core_ack),
    .read_data        (core_read_data),
    .core_active      (core_active),
    .desc             (desc),
    .input_stop       (input_stop),
    .sweep_start      (sweep_start),
    .sweep            (sweep),
    .idle             (idle),
    .input_stopped    (!sc_frag_ready),
    .credits          (credits),
    .event_miss       (event_miss),
    .event_fill_error (event_fill_error),
    .event_dropped    (event_dropped),
    .event_held       (event_held),
    .event_sample     (event_sample)
  );

  tmu_ring u_ring (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .request        (ring_request),
    .addr           (ring_addr),
    .write_data     (ring_write_data),
    .write          (ring_write),
    .ack_async      (core_ack),
    .read_data      (core_read_data),
    .core_active_async (core_active)
  );

  // Coordinate and LOD
  logic  pass_valid;
  logic  pass_ready;
  pass_t pass;

  tmu_coord u_coord (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .frag_valid  (sc_frag_valid),
    .frag_ready  (sc_frag_ready),
    .frag_coord  (sc_frag_coord),
    .frag_desc   (sc_frag_desc),
    .frag_tag    (sc_frag_tag),
    .desc        (desc),
    .halt        (input_stop || sweep),
    .pass_valid  (pass_valid),
    .pass_ready  (pass_ready),
    .pass_out    (pass),
    .busy        (coord_busy)
  );

  // Wrap and footprint
  logic    lookup_valid;
  logic    lookup_ready;
  lookup_t lookup;

  tmu_footprint u_footprint (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pass_valid   (pass_valid),
    .pass_ready   (pass_ready),
    .pass_in      (pass),
    .lookup_valid (lookup_valid),
    .lookup_ready (lookup_ready),
    .lookup_out   (lookup),
    .busy         (footprint_busy)
  );

  // Block empty
  // The cache's empty flag is registered and lags a lookup that the
  // footprint unit has just passed on by one cycle. lookup_handoff covers
  // that cycle, so that neither IDLE nor an invalidation sees a false empty.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      lookup_handoff <= 1'b0;
    end else begin
      lookup_handoff <= lookup_valid && lookup_ready;
    end
  end

  assign idle = !coord_busy && !footprint_busy && !lookup_handoff && cache_empty && readout_empty;

  // Tags, miss queue, fill buffer and FIFO
  logic           head_valid;
  record_t        head_record;
  logic           head_take;
  logic           head_load;
  record_t        head_next;
  logic           fill_write;
  logic           fill_parity;
  logic [7:0]     fill_addr;
  logic [511:0]   fill_data;

  tmu_cache u_cache (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .lookup_valid     (lookup_valid),
    .lookup_ready     (lookup_ready),
    .lookup_in        (lookup),
    .l2_req_valid     (l2_req_valid),
    .l2_req_addr      (l2_req_addr),
    .l2_req_id        (l2_req_id),
    .l2_req_credit    (l2_req_credit),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_last     (l2_fill_last),
    .l2_fill_data     (l2_fill_data),
    .l2_fill_resp     (l2_fill_resp),
    .head_valid       (head_valid),
    .head_record      (head_record),
    .head_take        (head_take),
    .head_load        (head_load),
    .head_next        (head_next),
    .fill_write       (fill_write),
    .fill_parity      (fill_parity),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .sweep_start      (sweep_start),
    .sweep            (sweep),
    .credits          (credits),
    .empty            (cache_empty),
    .event_miss       (event_miss),
    .event_fill_error (event_fill_error),
    .event_dropped    (event_dropped),
    .event_held       (event_held)
  );

  // Data banks, crossbar, filter lanes and sample output
  tmu_readout #(
    .LANES (LANES)
  ) u_readout (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_record  (head_record),
    .head_take    (head_take),
    .head_load    (head_load),
    .head_next    (head_next),
    .fill_write   (fill_write),
    .fill_parity  (fill_parity),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .samp_valid   (sc_samp_valid),
    .samp_ready   (sc_samp_ready),
    .samp_data    (sc_samp_data),
    .samp_tag     (sc_samp_tag),
    .event_sample (event_sample),
    .empty        (readout_empty)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
