// ===========================================================================
// tmu_scan_tb.sv - scan shift through every chain of the netlist
// ===========================================================================

module tmu_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_PERIOD = 5.0;
  localparam real RING_OFFSET = 2.5;
  localparam int  EXTRA       = 64;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         clk_core;
  logic         rst_core_n;
  logic         sc_frag_valid;
  logic         sc_frag_ready;
  logic [127:0] sc_frag_coord;
  logic [2:0]   sc_frag_desc;
  logic [9:0]   sc_frag_tag;
  logic         sc_samp_valid;
  logic         sc_samp_ready;
  logic [63:0]  sc_samp_data;
  logic [9:0]   sc_samp_tag;
  logic         l2_req_valid;
  logic [33:0]  l2_req_addr;
  logic [3:0]   l2_req_id;
  logic         l2_req_credit;
  logic         l2_fill_valid;
  logic [3:0]   l2_fill_id;
  logic         l2_fill_last;
  logic [255:0] l2_fill_data;
  logic [1:0]   l2_fill_resp;
  logic         clk_ring;
  logic         rst_ring_n;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  elnath_tmu dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .sc_frag_valid  (sc_frag_valid),
    .sc_frag_ready  (sc_frag_ready),
    .sc_frag_coord  (sc_frag_coord),
    .sc_frag_desc   (sc_frag_desc),
    .sc_frag_tag    (sc_frag_tag),
    .sc_samp_valid  (sc_samp_valid),
    .sc_samp_ready  (sc_samp_ready),
    .sc_samp_data   (sc_samp_data),
    .sc_samp_tag    (sc_samp_tag),
    .l2_req_valid   (l2_req_valid),
    .l2_req_addr    (l2_req_addr),
    .l2_req_id      (l2_req_id),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_last   (l2_fill_last),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_resp   (l2_fill_resp),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain lengths, inversions and the QN of every chain position
  `include "scan_chains.svh"

  localparam int SHIFTS = MAX_LENGTH + EXTRA;

  // ===========================================================================
  // Shift state
  // ===========================================================================

  // history[chain][j] is the scan_in bit taken by rising edge j
  logic [SHIFTS:0] history [CHAINS];
  logic [31:0]     pattern [CHAINS];
  int              out_checks [CHAINS];
  int              state_checks [CHAINS];
  int              errors [CHAINS];
  string           first_error [CHAINS];
  int              core_edges = 0;
  int              ring_edges = 0;
  bit              core_done  = 1'b0;
  bit              ring_done  = 1'b0;

  // One 32-bit Galois LFSR a chain, each from its own seed
  function automatic logic next_bit(int chain);
    logic out;
    out = pattern[chain][0];
    pattern[chain] = pattern[chain] >> 1;
    if (out) begin
      pattern[chain] = pattern[chain] ^ 32'hA300_0001;
    end
    return out;
  endfunction

  function automatic void record(int chain, int shift, string message);
    if (errors[chain] == 0) begin
      first_error[chain] = $sformatf("%s at shift %0d", message, shift);
    end
    errors[chain]++;
  endfunction

  // Called after rising edge j of the chain's clock. Flop k then holds the
  // bit taken by edge j - k, and its QN shows it inverted once for each hop
  // up to and including itself.
  function automatic void check_and_drive(int chain, int j);
    int               length;
    logic             expected;
    logic [MAX_LENGTH-1:0] state;
    length = chain_length(chain);
    if (j >= length - 1) begin
      expected = history[chain][j - length + 1] ^ (chain_inverted(chain) != 0);
      out_checks[chain]++;
      if (scan_out[chain] !== expected) begin
        record(chain, j, $sformatf("scan_out %b, expected %b", scan_out[chain], expected));
      end
      state = chain_state(chain);
      for (int k = 0; k < length; k++) begin
        expected = history[chain][j - k] ^ !k[0];
        state_checks[chain]++;
        if (state[k] !== expected) begin
          record(chain, j, $sformatf("QN at position %0d %b, expected %b", k, state[k], expected));
        end
      end
    end
    history[chain][j + 1] = next_bit(chain);
    scan_in[chain] = history[chain][j + 1];
  endfunction

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Both resets stay inactive and every functional input is held at 0
  initial begin
    clk_core      = 1'b0;
    clk_ring      = 1'b0;
    rst_core_n    = 1'b1;
    rst_ring_n    = 1'b1;
    scan_en       = 1'b1;
    sc_frag_valid = 1'b0;
    sc_frag_coord = '0;
    sc_frag_desc  = '0;
    sc_frag_tag   = '0;
    sc_samp_ready = 1'b0;
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id    = '0;
    l2_fill_last  = 1'b0;
    l2_fill_data  = '0;
    l2_fill_resp  = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain]      = 32'h1D87_2B41 + 32'h0101_0101 * chain;
      out_checks[chain]   = 0;
      state_checks[chain] = 0;
      errors[chain]       = 0;
      history[chain][0]   = next_bit(chain);
      scan_in[chain]      = history[chain][0];
    end
  end

  // Clocks at 100 MHz, the ring clock a quarter period behind
  initial begin
    #HALF_PERIOD;
    forever begin
      clk_core = 1'b1;
      #HALF_PERIOD;
      clk_core = 1'b0;
      #HALF_PERIOD;
    end
  end

  initial begin
    #(HALF_PERIOD + RING_OFFSET);
    forever begin
      clk_ring = 1'b1;
      #HALF_PERIOD;
      clk_ring = 1'b0;
      #HALF_PERIOD;
    end
  end

  // Checks and new scan_in bits at the falling edges
  always @(negedge clk_core) begin
    if (!core_done) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!chain_on_ring(chain)) begin
          check_and_drive(chain, core_edges);
        end
      end
      core_edges++;
      core_done = core_edges == SHIFTS;
    end
  end

  always @(negedge clk_ring) begin
    if (!ring_done) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_on_ring(chain)) begin
          check_and_drive(chain, ring_edges);
        end
      end
      ring_edges++;
      ring_done = ring_edges == SHIFTS;
    end
  end

  // ===========================================================================
  // Result
  // ===========================================================================

  initial begin
    int failed;
    wait (core_done && ring_done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && out_checks[chain] > EXTRA) begin
        $display("chain %0d %s length %0d inversions %0s: PASS, %0d scan_out bits and %0d flop states checked",
                 chain, chain_on_ring(chain) ? "clk_ring" : "clk_core", chain_length(chain),
                 chain_inverted(chain) ? "odd" : "even", out_checks[chain], state_checks[chain]);
      end else begin
        failed++;
        if (errors[chain] == 0) begin
          first_error[chain] = "none, too few shifts";
        end
        $display("chain %0d %s length %0d inversions %0s: FAIL, %0d errors, first %s",
                 chain, chain_on_ring(chain) ? "clk_ring" : "clk_core", chain_length(chain),
                 chain_inverted(chain) ? "odd" : "even", errors[chain], first_error[chain]);
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
