// ===========================================================================
// netlist.v - reset structure that check_resets.py must reject
// ===========================================================================

module elnath_tmu (clk_core, rst_core_n, clk_ring, rst_ring_n, d, q, p);
  input clk_core;
  input rst_core_n;
  input clk_ring;
  input rst_ring_n;
  input d;
  output q;
  output p;
  wire stage1_core;
  wire reset_core;
  wire stage1_ring;
  wire reset_ring;
  wire one;
  wire ring_buffered;

  // Core synchronizer with an asynchronous clear
  TIEHIx1_ASAP7_75t_R tie (
    .H(one)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.stage1$_DFF_PN0_  (
    .CLK(clk_core),
    .D(one),
    .QN(stage1_core),
    .RESETN(rst_core_n),
    .SETN(one)
  );
  DFFHQNx1_ASAP7_75t_R \u_core_reset_sync.stage2$_DFF_P_  (
    .CLK(clk_core),
    .D(stage1_core),
    .QN(reset_core)
  );

  // Ring synchronizer sampled as data, with one extra load behind a buffer
  DFFHQNx1_ASAP7_75t_R \u_ring_reset_sync.stage1$_DFF_P_  (
    .CLK(clk_ring),
    .D(rst_ring_n),
    .QN(stage1_ring)
  );
  DFFHQNx1_ASAP7_75t_R \u_ring_reset_sync.stage2$_DFF_P_  (
    .CLK(clk_ring),
    .D(stage1_ring),
    .QN(reset_ring)
  );
  BUFx2_ASAP7_75t_R buffer (
    .A(rst_ring_n),
    .Y(ring_buffered)
  );
  AND2x2_ASAP7_75t_R gate (
    .A(ring_buffered),
    .B(d),
    .Y(p)
  );
  DFFHQNx1_ASAP7_75t_R \u_ring.out_valid$_DFF_P_  (
    .CLK(clk_ring),
    .D(reset_ring),
    .QN(q)
  );
endmodule
