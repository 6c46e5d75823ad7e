// ===========================================================================
// elnath_tmu_tb.sv - self-checking top-level testbench
// ===========================================================================

module elnath_tmu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 32768;
  localparam int PLAN_SIZE = 3 * MAX_BEATS + 16;

  // Filter lanes of the design's default build. The bench cannot read the parameter, so this must
  // follow LANES in elnath_tmu.sv. Each lane filters one bilinear sample a cycle.
  localparam int LANES = 1;

  localparam logic [7:0] REG_CONTROL       = 8'h10;
  localparam logic [7:0] REG_STATUS        = 8'h11;
  localparam logic [7:0] REG_COUNT_SAMPLES = 8'h12;
  localparam logic [7:0] REG_COUNT_MISSES  = 8'h13;
  localparam logic [7:0] REG_COUNT_ERRORS  = 8'h14;
  localparam logic [7:0] REG_COUNT_HELD    = 8'h15;

  // ===========================================================================
  // Design and models
  // ===========================================================================

  logic         clk_core       = 1'b0;
  logic         rst_core_n     = 1'b0;
  logic         sc_frag_valid  = 1'b0;
  logic         sc_frag_ready;
  logic [127:0] sc_frag_coord  = '0;
  logic [2:0]   sc_frag_desc   = '0;
  logic [9:0]   sc_frag_tag    = '0;
  logic         sc_samp_valid;
  logic         sc_samp_ready  = 1'b0;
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
  logic         clk_ring       = 1'b0;
  logic         rst_ring_n     = 1'b0;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en        = 1'b0;
  logic [8:0]   scan_in        = '0;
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

  tmu_l2_model u_l2 (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .req_valid  (l2_req_valid),
    .req_addr   (l2_req_addr),
    .req_id     (l2_req_id),
    .req_credit (l2_req_credit),
    .fill_valid (l2_fill_valid),
    .fill_id    (l2_fill_id),
    .fill_last  (l2_fill_last),
    .fill_data  (l2_fill_data),
    .fill_resp  (l2_fill_resp)
  );

  tmu_ring_master u_ring (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .out_valid (ring_in_valid),
    .out_data  (ring_in_data),
    .in_valid  (ring_out_valid),
    .in_data   (ring_out_data)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real period_ns = 0.9375;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9375;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The ring clock starts at an odd phase so that its edges drift against the core clock
  initial begin
    #3.3;
    forever begin
      #5.0;
      clk_ring = ~clk_ring;
    end
  end

  // ===========================================================================
  // Case data and the beat plan
  // ===========================================================================

  string test_name = "basic";
  string case_path;
  int    seed      = 0;

  logic [31:0]  case_desc  [16];
  logic [143:0] case_frag  [MAX_BEATS];
  logic [79:0]  case_samp  [MAX_BEATS];
  logic [31:0]  case_count [2];
  int           case_beats  = 0;
  int           case_window = 0;
  int           case_stream = 0;
  int           extra_beats = 0;

  // Steps of a case, each played on its own: first beat and first expected line, then the totals
  localparam int MAX_STEPS = 16;

  logic [31:0] step_bounds [2 * MAX_STEPS + 2];
  logic [33:0] step_lines  [256];
  logic [31:0] step_desc   [16];
  int          step_count  = 0;

  logic [143:0] plan_frag    [PLAN_SIZE];
  logic [79:0]  plan_samp    [PLAN_SIZE];
  int           plan_source  [PLAN_SIZE];
  int           accept_cycle [PLAN_SIZE];
  int           valid_cycle  [PLAN_SIZE];
  int           take_cycle   [PLAN_SIZE];
  int           plan_length  = 0;

  logic [31:0] desc_shadow [16];

  // ===========================================================================
  // Run state
  // ===========================================================================

  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  int cycle        = 0;
  int cycle_limit  = 200000;
  int failures     = 0;
  int progress     = 0;

  int drive_next   = 0;
  int drive_end    = 0;
  bit drive_abort  = 1'b0;
  int gap_percent  = 0;
  int quad_spacing = 0;
  int quad_due     = 0;
  bit hold_samples = 1'b0;
  int stall_percent = 0;
  bit scramble_desc = 1'b0;

  logic         frag_valid_next = 1'b0;
  logic [127:0] frag_coord_next = '0;
  logic [2:0]   frag_desc_next  = '0;
  logic [9:0]   frag_tag_next   = '0;
  logic         samp_ready_next = 1'b0;

  int          check_next = 0;
  bit          presented  = 1'b0;
  bit          stalled    = 1'b0;
  logic [63:0] stalled_data;
  logic [9:0]  stalled_tag;
  int          samples_counted = 0;

  // Lane cycles booked by accepted quads, counted as for bilinear quads. A trilinear quad books
  // more, so this count never exceeds the block's.
  int booked          = 0;
  bit second_expected = 1'b0;

  bit watching            = 1'b0;
  bit check_reset_outputs = 1'b0;
  bit check_ready_low     = 1'b0;
  bit check_ring_reset    = 1'b0;
  bit release_pending     = 1'b0;
  int edges_since_release = 0;
  int ready_rise_cycle    = 0;

  int dropped_base = 0;
  int thrash_lines = 0;

  // The last stop of the fragment input longer than 40 cycles, with the beats accepted before it
  bit ready_seen     = 1'b0;
  int ready_low_from = 0;
  int ready_low_beat = 0;
  int stop_rise      = 0;
  int stop_beat      = 0;
  int stop_requests  = 0;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic void fail(input string message);
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    failures++;
    if (failures >= 10) begin
      $display("BENCH FAIL %0d errors, run stopped", failures);
      $finish;
    end
  endfunction

  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  endfunction

  // ===========================================================================
  // scan_en
  // ===========================================================================
  // The layout stages' constraints (constraints/elnath_tmu_flow.sdc) leave
  // the setup of every path from scan_en to shift mode, whose clocks run at
  // the shift period of 10 ns (set_false_path -setup -from scan_en, inside
  // clk_core). That holds only while scan_en changes with clk_core running
  // no faster than the shift period. Every run checks each change of scan_en
  // against the last two rising edges of clk_core. The functional runs hold
  // scan_en at 0. +scan_en_pulse=N raises it for one clk_core cycle from
  // cycle N at the functional period, which must fail the run
  // (make bench-scan-en-bad).
  localparam realtime SHIFT_PERIOD_NS = 10.0;

  realtime core_rise_last   = 0.0;
  realtime core_rise_before = 0.0;
  int      scan_en_changes  = 0;
  int      scan_en_pulse    = 0;

  always @(posedge clk_core) begin
    core_rise_before = core_rise_last;
    core_rise_last   = $realtime;
  end

  always @(scan_en) begin
    scan_en_changes++;
    if (core_rise_before > 0.0 && core_rise_last - core_rise_before < SHIFT_PERIOD_NS) begin
      fail($sformatf("scan_en changed to %b with clk_core at a period of %0.4f ns, below the shift period of %0.1f ns",
                     scan_en, core_rise_last - core_rise_before, SHIFT_PERIOD_NS));
    end
  end

  initial begin
    if ($value$plusargs("scan_en_pulse=%d", scan_en_pulse)) begin
      wait (cycle >= scan_en_pulse);
      @(negedge clk_core);
      scan_en = 1'b1;
      @(negedge clk_core);
      scan_en = 1'b0;
    end
  end

  // ===========================================================================
  // Fragment driver and sample checker
  // ===========================================================================

  always @(posedge clk_core) begin
    cycle++;

    // Watchdogs
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles, %0d beats offered, %0d checked", cycle, drive_next,
                     check_next));
      finish_run();
    end
    if (drive_next > check_next && cycle - progress > 50000) begin
      fail($sformatf("no sample for 50000 cycles, beat %0d waiting", check_next));
      finish_run();
    end

    // Ports during a reset and the tag sweep
    if (check_reset_outputs && (sc_frag_ready || sc_samp_valid || l2_req_valid)) begin
      fail($sformatf("core reset: sc_frag_ready %b, sc_samp_valid %b, l2_req_valid %b", sc_frag_ready,
                     sc_samp_valid, l2_req_valid));
    end
    if (check_ready_low && sc_frag_ready) begin
      fail("sc_frag_ready high while CONTROL.HALT is set");
    end
    if (release_pending) begin
      edges_since_release++;
      if (sc_frag_ready) begin
        release_pending = 1'b0;
        ready_rise_cycle = cycle;
        $display("sc_frag_ready rose %0d cycles after the core reset was released", edges_since_release);
        if (edges_since_release <= 65) begin
          fail("sc_frag_ready high during the 64-cycle tag sweep");
        end
      end else if (edges_since_release > 1000) begin
        fail("sc_frag_ready still low 1000 cycles after the core reset");
        release_pending = 1'b0;
      end
    end

    // Long stops of the fragment input
    if (!sc_frag_ready && ready_seen) begin
      ready_low_from = cycle;
      ready_low_beat = drive_next;
    end
    if (sc_frag_ready && !ready_seen && cycle - ready_low_from > 40) begin
      stop_rise = cycle;
      stop_beat = ready_low_beat;
      stop_requests = u_l2.requests;
    end
    ready_seen = sc_frag_ready;

    // Lane pacing of first beats
    if (watching && sc_frag_ready && !second_expected && booked > 1) begin
      fail($sformatf("sc_frag_ready high for a first beat with %0d lane cycles booked", booked));
    end
    if (sc_frag_valid && sc_frag_ready && second_expected) begin
      booked = booked + 3;
    end else if (booked > 0) begin
      booked--;
    end
    if (sc_frag_valid && sc_frag_ready) begin
      second_expected = !second_expected;
    end

    // Fragment accepted
    if (sc_frag_valid && sc_frag_ready) begin
      accept_cycle[drive_next] = cycle;
      if (drive_next % 2 == 0) begin
        quad_due = cycle + quad_spacing;
      end
      drive_next++;
      progress = cycle;
    end

    // Sample beat presented or taken, once the first reset has acted
    if (watching && sc_samp_valid) begin
      if (check_next >= drive_next) begin
        fail($sformatf("sample beat with tag %h and no fragment outstanding", sc_samp_tag));
      end
      if (!presented) begin
        presented = 1'b1;
        valid_cycle[check_next] = cycle;
      end
      if (stalled && rst_core_n && (sc_samp_data != stalled_data || sc_samp_tag != stalled_tag)) begin
        fail($sformatf("beat %0d changed while sc_samp_ready was low", check_next));
      end
      if (sc_samp_ready) begin
        if ({sc_samp_tag, sc_samp_data} != plan_samp[check_next][73:0]) begin
          fail($sformatf("beat %0d (case beat %0d): tag %h data %h, expected tag %h data %h", check_next,
                         plan_source[check_next], sc_samp_tag, sc_samp_data,
                         plan_samp[check_next][73:64], plan_samp[check_next][63:0]));
        end
        take_cycle[check_next] = cycle;
        check_next++;
        samples_counted++;
        presented = 1'b0;
        stalled = 1'b0;
        progress = cycle;
      end else begin
        stalled = 1'b1;
        stalled_data = sc_samp_data;
        stalled_tag = sc_samp_tag;
      end
    end else begin
      if (stalled && rst_core_n) begin
        fail($sformatf("sc_samp_valid fell before beat %0d was taken", check_next));
      end
      stalled = 1'b0;
      presented = 1'b0;
    end

    // Next fragment offer; a beat once offered is held until it is accepted
    if (drive_abort) begin
      frag_valid_next = 1'b0;
    end else if (!(sc_frag_valid && !sc_frag_ready)) begin
      if (drive_next < drive_end && !(drive_next % 2 == 0 && cycle + 1 < quad_due) &&
          !(gap_percent > 0 && random_below(100) < gap_percent)) begin
        frag_valid_next = 1'b1;
        frag_coord_next = plan_frag[drive_next][127:0];
        frag_tag_next = plan_frag[drive_next][137:128];
        frag_desc_next = plan_frag[drive_next][140:138];
        if (scramble_desc && drive_next % 2 == 1) begin
          frag_desc_next = 3'(random_word());
        end
      end else begin
        frag_valid_next = 1'b0;
      end
    end

    // Sample back-pressure
    samp_ready_next = !hold_samples && !(stall_percent > 0 && random_below(100) < stall_percent);
  end

  // Inputs change on the falling edge, half a cycle from the registers that take them
  always @(negedge clk_core) begin
    sc_frag_valid = frag_valid_next;
    sc_frag_coord = frag_coord_next;
    sc_frag_tag = frag_tag_next;
    sc_frag_desc = frag_desc_next;
    sc_samp_ready = samp_ready_next;
  end

  always @(posedge clk_ring) begin
    if (check_ring_reset && ring_out_valid) begin
      fail("ring_out_valid high during the ring reset");
    end
  end

  // ===========================================================================
  // Common functions
  // ===========================================================================

  function automatic logic [31:0] field_mask(input int index);
    return index % 2 == 0 ? 32'hFFFF_FFFF : 32'h0001_FFFF;
  endfunction

  function automatic logic [31:0] status_word(input bit sweep, input bit idle, input int credits,
                                              input int dropped);
    return {16'd0, 8'(dropped > 255 ? 255 : dropped), 4'(credits), 1'b0, idle, sweep, 1'b0};
  endfunction

  function automatic void append_case(input int first, input int last);
    for (int i = first; i < last; i++) begin
      plan_frag[plan_length] = case_frag[i];
      plan_samp[plan_length] = case_samp[i];
      plan_source[plan_length] = i;
      plan_length++;
    end
  endfunction

  // A cleared descriptor is a 1x1 texture at base 0. Every texel of it is texel 0 of line 0, and
  // the filter returns that texel exactly for any coordinates.
  function automatic void append_probe(input logic [2:0] desc, input logic [9:0] tag0,
                                       input logic [9:0] tag1);
    logic [31:0] texel;
    texel = u_l2.texel(34'd0, 0);
    plan_frag[plan_length] = {3'd0, desc, tag0, 32'hC0600000, 32'h7FC00000, 32'h3F400000, 32'h3E800000};
    plan_samp[plan_length] = {6'd0, tag0, texel, texel};
    plan_source[plan_length] = -1;
    plan_length++;
    plan_frag[plan_length] = {3'd0, 3'd5, tag1, 32'h40400000, 32'h7F800000, 32'h00000001, 32'h7149F2CA};
    plan_samp[plan_length] = {6'd0, tag1, texel, texel};
    plan_source[plan_length] = -1;
    plan_length++;
  endfunction

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // Offers beats up to last and waits for their samples
  task automatic stream(input int last);
    drive_end = last;
    while (check_next < last) begin
      @(posedge clk_core);
    end
  endtask

  // No beat outstanding, no line or credit in flight at the L2
  task automatic wait_quiet();
    int settled;
    settled = 0;
    while (settled < 64) begin
      @(posedge clk_core);
      if (check_next == drive_next && !sc_frag_valid && u_l2.quiet()) begin
        settled++;
      end else begin
        settled = 0;
      end
    end
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    u_ring.read(addr, value);
    if (value != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
    end
  endtask

  task automatic program_descriptors();
    for (int i = 0; i < 16; i++) begin
      u_ring.write(8'(i), case_desc[i]);
      desc_shadow[i] = case_desc[i] & field_mask(i);
    end
  endtask

  task automatic check_descriptors(input string what);
    for (int i = 0; i < 16; i++) begin
      expect_register(8'(i), desc_shadow[i], what);
    end
  endtask

  function automatic int expected_credits();
    return 8 - u_l2.credits_withheld;
  endfunction

  function automatic int expected_dropped();
    return u_l2.stale_beats - dropped_base;
  endfunction

  // Counters and status once the block is idle
  task automatic check_idle_registers(input string what);
    expect_register(REG_STATUS, status_word(1'b0, 1'b1, expected_credits(), expected_dropped()), what);
    expect_register(REG_COUNT_SAMPLES, samples_counted, what);
    expect_register(REG_COUNT_MISSES, u_l2.requests, what);
    expect_register(REG_COUNT_ERRORS, u_l2.error_fills, what);
  endtask

  // ===========================================================================
  // Case steps
  // ===========================================================================

  task automatic load_steps(input string path, input int offset);
    for (int i = 0; i < 2 * MAX_STEPS + 2; i++) begin
      step_bounds[i] = '1;
    end
    $readmemh({path, "steps.hex"}, step_bounds);
    $readmemh({path, "lines.hex"}, step_lines);
    step_count = 0;
    while (step_count < MAX_STEPS && step_bounds[2 * step_count + 2] != '1) begin
      step_count++;
    end
    for (int i = 0; i <= step_count; i++) begin
      step_bounds[2 * i] = step_bounds[2 * i] + 32'(offset);
    end
  endtask

  function automatic int step_first(input int step);
    return int'(step_bounds[2 * step]);
  endfunction

  function automatic int step_line(input int step);
    return int'(step_bounds[2 * step + 1]);
  endfunction

  function automatic void append_step(input int step);
    append_case(step_first(step), step_first(step + 1));
  endfunction

  // The lines requested since the L2 log was cleared must be those of steps first to last
  function automatic void check_step_lines(input int first, input int last, input string what);
    logic [33:0] expected [$];
    logic [33:0] seen [$];
    for (int i = step_line(first); i < step_line(last + 1); i++) begin
      expected.push_back(step_lines[i]);
    end
    seen = u_l2.requested_lines;
    expected.sort();
    seen.sort();
    $display("%s: %0d L2 requests, %0d expected", what, seen.size(), expected.size());
    if (seen.size() != expected.size()) begin
      fail($sformatf("%s: %0d L2 requests, expected %0d", what, seen.size(), expected.size()));
    end else begin
      foreach (seen[i]) begin
        if (seen[i] != expected[i]) begin
          fail($sformatf("%s: line %h requested, expected %h", what, seen[i], expected[i]));
          break;
        end
      end
    end
  endfunction

  task automatic play_step(input int step, input string what);
    u_l2.clear_phase();
    append_step(step);
    stream(plan_length);
    wait_quiet();
    check_step_lines(step, step, what);
  endtask

  // Offers the beats of a step without waiting for their samples
  task automatic offer_step(input int step);
    append_step(step);
    drive_end = plan_length;
  endtask

  task automatic wait_requests(input int count);
    while (u_l2.requested_lines.size() < count) begin
      @(posedge clk_core);
    end
  endtask

  // ===========================================================================
  // Directed quads
  // ===========================================================================

  // Descriptor 7 of the directed quads is a 2048x2048 texture with one level, clamp on both axes and
  // bilinear filtering. BASE is a multiple of 32, so tile (x, y) has its set fixed by x[3:0] and
  // y[2:0], and the tiles (x + 16 i, y + 8 j) share it.
  localparam logic [2:0]  DIRECT_DESC   = 3'd7;
  localparam logic [31:0] DIRECT_BASE   = 32'h0800_0000;
  localparam logic [31:0] DIRECT_FORMAT = 32'h0000_A0BB;

  int direct_tag = 0;

  task automatic program_direct();
    u_ring.write(8'(2 * DIRECT_DESC), DIRECT_BASE);
    u_ring.write(8'(2 * DIRECT_DESC + 1), DIRECT_FORMAT);
    desc_shadow[2 * DIRECT_DESC] = DIRECT_BASE;
    desc_shadow[2 * DIRECT_DESC + 1] = DIRECT_FORMAT;
  endtask

  function automatic logic [33:0] tile_line(input int tx, input int ty);
    logic [33:0] offset;
    offset = '0;
    for (int i = 0; i < 9; i++) begin
      offset[2 * i] = tx[i];
      offset[2 * i + 1] = ty[i];
    end
    return {DIRECT_BASE, 2'b00} + offset;
  endfunction

  // Tile k of the tiles that share the set of base tile i (x = i mod 16, y = i / 16)
  function automatic logic [33:0] set_tile_line(input int i, input int k);
    return tile_line(i % 16 + 16 * k, i / 16 + 8 * k);
  endfunction

  // FP32 of (x + 0.5) / 2048, the centre of texel x
  function automatic logic [31:0] centre_coord(input int x);
    int odd;
    int lead;
    odd = 2 * x + 1;
    lead = 0;
    while ((odd >> (lead + 1)) != 0) begin
      lead++;
    end
    return {1'b0, 8'(115 + lead), 23'(odd << (23 - lead))};
  endfunction

  // Each sample sits on the centre of a random texel of its tile, with the texel to its right and
  // the one below in the same tile. Its fractions are then 0, and it returns texel 0 of the
  // footprint. A corner sample sits on the last texel of its tile instead, so that its footprint
  // reaches into the tiles to the right, below, and below right, each a slot of its own.
  function automatic void append_quad(input logic [33:0] line0, input logic [33:0] line1,
                                      input logic [33:0] line2, input logic [33:0] line3,
                                      input bit corner);
    logic [33:0] lines [4];
    logic [33:0] slots [16];
    logic [31:0] u     [4];
    logic [31:0] v     [4];
    logic [31:0] value [4];
    logic [17:0] offset;
    logic [9:0]  tag;
    int tx;
    int ty;
    int x;
    int y;

    lines[0] = line0;
    lines[1] = line1;
    lines[2] = line2;
    lines[3] = line3;
    for (int s = 0; s < 4; s++) begin
      offset = 18'(lines[s] - {DIRECT_BASE, 2'b00});
      tx = 0;
      ty = 0;
      for (int i = 0; i < 9; i++) begin
        tx = tx | (int'(offset[2 * i]) << i);
        ty = ty | (int'(offset[2 * i + 1]) << i);
      end
      x = 4 * tx + (corner ? 3 : random_below(3));
      y = 4 * ty + (corner ? 3 : random_below(3));
      u[s] = centre_coord(x);
      v[s] = centre_coord(y);
      value[s] = u_l2.texel(lines[s], 4 * (2 * ((y >> 1) & 1) + ((x >> 1) & 1)) + 2 * (y & 1) + (x & 1));
      slots[4 * s] = lines[s];
      slots[4 * s + 1] = corner ? tile_line(tx + 1, ty) : lines[s];
      slots[4 * s + 2] = corner ? tile_line(tx, ty + 1) : lines[s];
      slots[4 * s + 3] = corner ? tile_line(tx + 1, ty + 1) : lines[s];
    end
    for (int beat = 0; beat < 2; beat++) begin
      tag = 10'(direct_tag);
      direct_tag++;
      plan_frag[plan_length] = {3'd0, DIRECT_DESC, tag, v[2 * beat + 1], u[2 * beat + 1], v[2 * beat],
                                u[2 * beat]};
      plan_samp[plan_length] = {6'd0, tag, value[2 * beat + 1], value[2 * beat]};
      plan_source[plan_length] = -1;
      plan_length++;
    end
    cycle_limit += 100;
    model_pass(slots);
  endfunction

  // Quads are queued by line and built by the phase process, so that the model code exists once
  logic [33:0] quad_queue  [$];
  bit          quad_corner [$];

  function automatic void queue_lines(input logic [33:0] line0, input logic [33:0] line1,
                                      input logic [33:0] line2, input logic [33:0] line3);
    quad_queue.push_back(line0);
    quad_queue.push_back(line1);
    quad_queue.push_back(line2);
    quad_queue.push_back(line3);
    quad_corner.push_back(1'b0);
  endfunction

  function automatic void queue_corners(input logic [33:0] line0, input logic [33:0] line1,
                                        input logic [33:0] line2, input logic [33:0] line3);
    queue_lines(line0, line1, line2, line3);
    quad_corner[$] = 1'b1;
  endfunction

  function automatic void queue_line(input logic [33:0] line);
    queue_lines(line, line, line, line);
  endfunction

  // ===========================================================================
  // Victim model
  // ===========================================================================

  // Tags and pseudo-LRU bits of every set under the victim rule of the specification, for the
  // directed quads. A bit that depends on the timing of a fill is marked unknown, and a choice
  // that would read it fails the run, so every expected request count is exact.
  logic [26:0] model_tag      [128][4];
  bit   [3:0]  model_valid    [128];
  bit   [3:0]  model_pending  [128];
  bit   [2:0]  model_lru      [128];
  bit   [2:0]  model_known    [128];
  logic [33:0] model_requests [$];
  bit          model_held     = 1'b0;

  function automatic int set_of(input logic [33:0] line);
    return int'({line[6:1], line[1] ^ line[0]});
  endfunction

  function automatic void model_reset();
    for (int set = 0; set < 128; set++) begin
      model_valid[set] = '0;
      model_pending[set] = '0;
      model_known[set] = '0;
    end
    model_requests.delete();
  endfunction

  // Every fill of the phase so far has been written
  function automatic void model_settle();
    for (int set = 0; set < 128; set++) begin
      model_pending[set] = '0;
    end
  endfunction

  // A lookup of a line whose fill may not have been written can be a merge, which leaves the bits
  // alone, or a hit. Every bit that a hit would change is then unknown.
  function automatic void model_touch(input int set, input int way, input bit sure);
    bit [2:0] mask;
    bit [2:0] value;
    mask = way < 2 ? 3'b011 : 3'b101;
    value = {way == 2, way == 0, way < 2};
    if (sure) begin
      model_lru[set] = (model_lru[set] & ~mask) | (value & mask);
      model_known[set] = model_known[set] | mask;
    end else begin
      model_known[set] = model_known[set] & ~(mask & (model_lru[set] ^ value));
    end
  endfunction

  function automatic int model_choose(input int set, input bit [3:0] allowed, inout bit sure);
    int lru_way;

    // Lowest invalid way
    for (int way = 0; way < 4; way++) begin
      if (allowed[way] && !model_valid[set][way]) begin
        return way;
      end
    end

    // Pseudo-LRU way
    lru_way = model_lru[set][0] ? (model_lru[set][2] ? 3 : 2) : (model_lru[set][1] ? 1 : 0);
    if (!model_known[set][0] || !model_known[set][lru_way < 2 ? 1 : 2]) begin
      sure = 1'b0;
    end
    if (allowed[lru_way]) begin
      return lru_way;
    end

    // Lowest allowed way
    for (int way = 0; way < 4; way++) begin
      if (allowed[way]) begin
        return way;
      end
    end
    return -1;
  endfunction

  // A pass looks up its distinct lines in slot order. A way used earlier in the pass is never a
  // victim. A way of this phase's misses may still be held by its entry, so the victim must be the
  // same whether or not it is, unless the L2 holds every fill of the phase (model_held).
  function automatic void model_pass(input logic [33:0] lines [16]);
    bit [3:0] used [128];
    bit       repeated;
    bit       sure;
    int       set;
    int       way;
    int       other;

    for (int i = 0; i < 128; i++) begin
      used[i] = '0;
    end
    for (int s = 0; s < 16; s++) begin
      repeated = 1'b0;
      for (int t = 0; t < s; t++) begin
        repeated = repeated || lines[t] == lines[s];
      end
      if (!repeated) begin
        set = set_of(lines[s]);
        way = -1;
        for (int w = 0; w < 4; w++) begin
          if (model_valid[set][w] && model_tag[set][w] == lines[s][33:7]) begin
            way = w;
          end
        end
        if (way >= 0) begin
          model_touch(set, way, !model_pending[set][way]);
        end else begin
          sure = 1'b1;
          way = model_choose(set, ~used[set] & ~model_pending[set], sure);
          other = model_held ? way : model_choose(set, ~used[set], sure);
          if (!sure || way < 0 || way != other) begin
            fail($sformatf("victim model: the way for line %h in set %0d depends on timing", lines[s], set));
            way = other < 0 ? 0 : other;
          end
          model_tag[set][way] = lines[s][33:7];
          model_valid[set][way] = 1'b1;
          model_pending[set][way] = 1'b1;
          model_touch(set, way, 1'b1);
          model_requests.push_back(lines[s]);
        end
        used[set][way] = 1'b1;
      end
    end
  endfunction

  function automatic logic [33:0] model_line(input int set, input int way);
    logic [6:0] index;
    index = 7'(set);
    return {model_tag[set][way], index[6:1], index[1] ^ index[0]};
  endfunction

  // ===========================================================================
  // Phases
  // ===========================================================================

  // A phase builds the queued quads and clears the request log of the L2 model. Its check offers
  // the quads, waits until the block is idle and compares the requested lines with the model's.
  // A requestless phase also fails at the first request.
  localparam int JOB_BUILD = 0;
  localparam int JOB_CHECK = 1;

  bit    job_valid = 1'b0;
  int    job_kind  = JOB_BUILD;
  string job_name;

  initial begin
    logic [33:0] expected [$];
    logic [33:0] seen [$];
    forever begin
      wait (job_valid);
      if (job_kind == JOB_BUILD) begin
        while (quad_queue.size() >= 4) begin
          append_quad(quad_queue[0], quad_queue[1], quad_queue[2], quad_queue[3], quad_corner[0]);
          repeat (4) void'(quad_queue.pop_front());
          void'(quad_corner.pop_front());
        end
      end else begin
        stream(plan_length);
        wait_quiet();
        u_l2.forbid_requests = 1'b0;
        expected = model_requests;
        seen = u_l2.requested_lines;
        expected.sort();
        seen.sort();
        $display("%s: %0d L2 requests, %0d by the victim rule", job_name, seen.size(), expected.size());
        if (seen.size() != expected.size()) begin
          fail($sformatf("%s: %0d L2 requests, expected %0d", job_name, seen.size(), expected.size()));
        end else begin
          foreach (seen[i]) begin
            if (seen[i] != expected[i]) begin
              fail($sformatf("%s: line %h requested, expected %h", job_name, seen[i], expected[i]));
              break;
            end
          end
        end
        model_settle();
        model_requests.delete();
      end
      job_valid = 1'b0;
    end
  end

  task automatic run_job(input int kind, input string what);
    job_kind = kind;
    job_name = what;
    job_valid = 1'b1;
    wait (!job_valid);
  endtask

  task automatic phase_start();
    run_job(JOB_BUILD, "");
    u_l2.clear_phase();
    u_l2.forbid_requests = model_requests.size() == 0;
  endtask

  task automatic phase_check(input string what);
    run_job(JOB_CHECK, what);
  endtask

  task automatic direct_phase(input string what);
    phase_start();
    run_job(JOB_CHECK, what);
  endtask

  // Builds the queued quads and offers them, returning once they have all been accepted
  task automatic offer_queued();
    run_job(JOB_BUILD, "");
    drive_end = plan_length;
    while (drive_next < plan_length) begin
      @(posedge clk_core);
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic assert_core_reset();
    @(posedge clk_core);
    core_reset_low();
  endtask

  // Asserted 0.4 of a period after the rising edge at which it is called. The outputs may still
  // move at edges 1 to 3 after the pin falls, so they are checked from edge 4 on.
  task automatic core_reset_low();
    #(period_ns * 0.4);
    rst_core_n = 1'b0;
    drive_abort = 1'b1;
    wait_core(3);
    #(period_ns * 0.1);
    check_reset_outputs = 1'b1;
    booked = 0;
    second_expected = 1'b0;
    samples_counted = 0;
    u_l2.clear_statistics();
    dropped_base = u_l2.stale_beats;
  endtask

  // Released just after a ring edge, so that the ring node sees the core active two ring edges later
  task automatic release_core();
    @(posedge clk_ring);
    #1.0;
    check_reset_outputs = 1'b0;
    edges_since_release = 0;
    release_pending = 1'b1;
    rst_core_n = 1'b1;
  endtask

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    drive_abort = 1'b1;
    wait_core(3);
    #(period_ns * 0.1);
    watching = 1'b1;
    check_reset_outputs = 1'b1;
    booked = 0;
    second_expected = 1'b0;
    wait_ring(3);
    #0.1;
    check_ring_reset = 1'b1;
    wait_ring(3);
    check_ring_reset = 1'b0;
    @(posedge clk_ring);
    #1.0;
    rst_ring_n = 1'b1;
    drive_abort = 1'b0;
    release_core();
    while (release_pending) begin
      @(posedge clk_core);
    end
    wait_ring(4);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_stream();
    stream(plan_length);
    wait_quiet();
    check_idle_registers("end of run");
  endtask

  // Samples per 1,000 cycles from the delivery of beat first to that of beat last
  function automatic int delivery_rate(input int first, input int last);
    return int'(64'(2 * (last - first + 1)) * 1000 / 64'(take_cycle[last] - take_cycle[first] + 1));
  endfunction

  // The window starts once the warm-up has drained, so it holds no warm-up misses. It is offered
  // twice, first back to back for the rate and then one quad each 4 / LANES cycles for the latency.
  // At fewer than two lanes a back-to-back train queues in the FIFO, and its latency would measure
  // that queue rather than the pipeline.
  task automatic run_workload();
    int requests;
    int first;
    int middle;
    int last;
    int paced;
    int cycles;
    int latency;
    int worst;
    int queued;
    int rate;
    int first_half;
    int second_half;
    int minimum;

    stream(case_window);
    wait_quiet();
    requests = u_l2.requests;

    // The warm-up reads every line of the window, and no set holds more than three of them
    u_l2.forbid_requests = 1'b1;
    stream(plan_length);
    wait_quiet();
    first = case_window;
    last = plan_length - 1;
    middle = first + ((last - first + 1) / 4) * 2;
    cycles = take_cycle[last] - take_cycle[first] + 1;
    queued = 0;
    for (int i = first; i <= last; i++) begin
      queued = valid_cycle[i] - accept_cycle[i] > queued ? valid_cycle[i] - accept_cycle[i] : queued;
    end
    rate = delivery_rate(first, last);
    first_half = delivery_rate(first, middle - 1);
    second_half = delivery_rate(middle, last);

    // The same beats at the rate of the lanes
    paced = plan_length;
    append_case(case_window, case_beats);
    quad_spacing = 4 / LANES;
    stream(plan_length);
    quad_spacing = 0;
    u_l2.forbid_requests = 1'b0;
    worst = 0;
    for (int i = paced; i < plan_length; i++) begin
      latency = valid_cycle[i] - accept_cycle[i];
      if (latency > worst) begin
        worst = latency;
      end
    end

    $display("workload: beats %0d to %0d delivered in %0d cycles", first, last, cycles);
    $display("workload: %0d and %0d samples per 1000 cycles in the two halves", first_half, second_half);
    $display("workload: %0d cycles at most from acceptance to sample, back to back", queued);
    $display("workload: %0d cycles at most from acceptance to sample, one quad each %0d cycles", worst,
             4 / LANES);
    if (cycles < 2000) begin
      fail($sformatf("measurement window of %0d cycles is shorter than 2000", cycles));
    end
    $display("FIGURE samples_per_kcycle %0d", rate);
    $display("FIGURE hit_latency_cycles %0d", worst);

    // Targets of the specification, 95% of one bilinear sample a lane a cycle
    minimum = 950 * LANES;
    if (rate < minimum || first_half < minimum || second_half < minimum) begin
      fail($sformatf("%0d samples per 1000 cycles (halves %0d and %0d), below %0d", rate, first_half,
                     second_half, minimum));
    end
    if (worst > 22) begin
      fail($sformatf("hit latency of %0d cycles, above 22", worst));
    end

    // A rate above the peak of LANES lanes means a build with more lanes than the bench assumes
    if (rate > 1000 * LANES) begin
      fail($sformatf("%0d samples per 1000 cycles from %0d lanes, so LANES of the bench is out of date", rate,
                     LANES));
    end
    if (u_l2.requests != requests) begin
      fail($sformatf("%0d L2 requests in the window, where every line is resident", u_l2.requests - requests));
    end
    wait_quiet();
    check_idle_registers("end of run");
  endtask

  // Replacement order in every set, the lost tag way, the same-pass exclusion and back-to-back
  // lookups, on the directed texture from a clean cache, then the thrash of one set in each bank
  task automatic run_thrash();
    int set;
    int way;
    int victim;
    int fills;
    int requests;
    int group;
    int last;
    int stream_first;
    logic [33:0] line;
    logic [33:0] fresh;

    plan_length = 0;
    program_direct();
    model_reset();
    u_l2.latency_min = 20;
    u_l2.latency_max = 40;

    // Four lines in each of the 128 sets, placed in ways 0 to 3 by the invalid-way rule
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 128; i++) begin
        queue_line(set_tile_line(i, k));
      end
    end
    direct_phase("thrash: four lines in each set");

    // Each round rereads every line in the order v, v ^ 2, v ^ 1, v ^ 3, which points the
    // pseudo-LRU bits at way v = (i + round) mod 4, and then brings a fifth line into each set. A
    // tag way that never holds its line shows up as a request in the rereads.
    for (int round = 0; round < 4; round++) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 128; i++) begin
          set = set_of(set_tile_line(i, 0));
          victim = (i + round) % 4;
          way = victim ^ (j == 0 ? 0 : j == 1 ? 2 : j == 2 ? 1 : 3);
          queue_line(model_line(set, way));
        end
      end
      direct_phase($sformatf("thrash: rereads of round %0d", round));
      for (int i = 0; i < 128; i++) begin
        queue_line(set_tile_line(i, 4 + round));
      end
      direct_phase($sformatf("thrash: new lines of round %0d", round));
    end
    for (int way = 0; way < 4; way++) begin
      for (int i = 0; i < 128; i++) begin
        queue_line(model_line(set_of(set_tile_line(i, 0)), way));
      end
    end
    direct_phase("thrash: rereads after the last round");

    // Hits on ways 0, 1 and 2 leave the pseudo-LRU bits at way 0, which the pass has used, so the
    // miss of sample 3 must take way 3
    for (int i = 32; i < 48; i++) begin
      set = set_of(set_tile_line(i, 0));
      queue_lines(model_line(set, 0), model_line(set, 1), model_line(set, 2), set_tile_line(i, 8));
    end
    direct_phase("thrash: same-pass exclusion");
    for (int i = 32; i < 48; i++) begin
      set = set_of(set_tile_line(i, 0));
      if (model_line(set, 3) != set_tile_line(i, 8)) begin
        fail($sformatf("victim model: set %0d took the new line outside way 3", set));
      end
      for (int way = 0; way < 4; way++) begin
        queue_line(model_line(set, way));
      end
    end
    direct_phase("thrash: rereads after the same-pass exclusion");

    // Sample 0 hits way k (2 or 3), and hits on way k ^ 1 and way 0 then point the bits back at
    // way k. Only way 1 is left for the miss of sample 3. A victim in way k would evict the line
    // that opened the pass, which the rereads would request again.
    for (int i = 32; i < 48; i++) begin
      set = set_of(set_tile_line(i, 0));
      way = 2 + (i / 2) % 2;
      queue_lines(model_line(set, way), model_line(set, way ^ 1), model_line(set, 0), set_tile_line(i, 9));
    end
    direct_phase("thrash: same-pass exclusion of ways 2 and 3");
    for (int i = 32; i < 48; i++) begin
      set = set_of(set_tile_line(i, 0));
      if (model_line(set, 1) != set_tile_line(i, 9)) begin
        fail($sformatf("victim model: set %0d took the new line outside way 1", set));
      end
      for (int way = 0; way < 4; way++) begin
        queue_line(model_line(set, way));
      end
    end
    direct_phase("thrash: rereads after the exclusion of ways 2 and 3");

    // A hit and a miss of a cold line, and at once a second pass on that line, which must merge
    for (int i = 48; i < 64; i++) begin
      set = set_of(set_tile_line(i, 0));
      fresh = set_tile_line(i, 9);
      queue_lines(model_line(set, 1), model_line(set, 1), fresh, fresh);
      queue_line(fresh);
    end
    direct_phase("thrash: back-to-back lookups of a cold line");

    // With the bits at way 0, a new line D takes way 0 and the line of way 0, read next in the same
    // pass, sees its old tag forwarded as a miss and goes to the way the bits give
    for (int i = 64; i < 80; i++) begin
      set = set_of(set_tile_line(i, 0));
      queue_line(model_line(set, 0));
      queue_line(model_line(set, 2));
      queue_line(model_line(set, 1));
      queue_line(model_line(set, 3));
    end
    direct_phase("thrash: rereads that point the bits at way 0");
    for (int i = 64; i < 80; i++) begin
      set = set_of(set_tile_line(i, 0));
      fresh = set_tile_line(i, 10);
      queue_lines(fresh, fresh, model_line(set, 0), model_line(set, 0));
    end
    direct_phase("thrash: a line evicted earlier in its own pass");
    for (int i = 48; i < 80; i++) begin
      set = set_of(set_tile_line(i, 0));
      for (int way = 0; way < 4; way++) begin
        queue_line(model_line(set, way));
      end
    end
    direct_phase("thrash: rereads after the back-to-back lookups");

    // A new line N1 takes way 1 and stays unfilled while a later pass hits ways 0 and 3, which
    // points the bits at way 1 again. Way 1 is held, so that pass's miss N2 must take way 2. In two
    // of the four sets N2 is looked up just after a miss of another set of its bank, whose tag write
    // delays it. N1's entry is held first without a request, because eight misses of other sets
    // have taken every credit and the L2 keeps them, and then issued with its fill held.
    for (int variant = 0; variant < 2; variant++) begin
      group = variant == 0 ? 88 : 120;
      for (int i = group; i < group + 4; i++) begin
        set = set_of(set_tile_line(i, 0));
        queue_line(model_line(set, 1));
        queue_line(model_line(set, 0));
        queue_line(model_line(set, 2));
        queue_line(model_line(set, 3));
      end
      direct_phase("thrash: rereads that point the bits at way 1");
      fills = u_l2.fills;
      if (variant == 0) begin
        for (int i = 112; i < 120; i++) begin
          queue_line(set_tile_line(i, 12));
        end
        u_l2.withhold_target = 8;
      end else begin
        u_l2.hold_fills = 1'b1;
      end
      for (int i = group; i < group + 4; i++) begin
        queue_line(set_tile_line(i, 12));
      end
      model_held = 1'b1;
      phase_start();
      offer_queued();
      while (u_l2.fills < fills + (variant == 0 ? 8 : 0)) begin
        @(posedge clk_core);
      end
      wait_core(40);
      for (int i = group; i < group + 4; i++) begin
        set = set_of(set_tile_line(i, 0));
        if (i < group + 2) begin
          queue_lines(model_line(set, 0), model_line(set, 0), model_line(set, 3), set_tile_line(i, 13));
        end else begin
          queue_lines(model_line(set, 0), model_line(set, 3), set_tile_line(i - 64, 12), set_tile_line(i, 13));
        end
      end
      offer_queued();
      wait_core(100);
      u_l2.withhold_target = 0;
      u_l2.hold_fills = 1'b0;
      model_held = 1'b0;
      phase_check(variant == 0 ? "thrash: a miss beside a way held by an unissued entry" :
                                 "thrash: a miss beside a way held by an issued entry");
    end

    // The same with the fills held behind eleven misses in other sets of tag bank 0, so that N1
    // and N2 take entries that no earlier test of a held way used
    set = set_of(set_tile_line(93, 0));
    queue_line(model_line(set, 1));
    queue_line(model_line(set, 0));
    queue_line(model_line(set, 2));
    queue_line(model_line(set, 3));
    direct_phase("thrash: rereads that point the bits at way 1 behind eleven misses");
    u_l2.hold_fills = 1'b1;
    model_held = 1'b1;
    group = 0;
    for (int i = 0; group < 11; i++) begin
      if (set_of(set_tile_line(i, 0)) % 2 == 0) begin
        queue_line(set_tile_line(i, 20));
        group++;
      end
    end
    queue_line(set_tile_line(93, 20));
    phase_start();
    offer_queued();
    wait_core(40);
    queue_lines(model_line(set, 0), model_line(set, 0), model_line(set, 3), set_tile_line(93, 21));
    offer_queued();
    wait_core(100);
    u_l2.hold_fills = 1'b0;
    model_held = 1'b0;
    phase_check("thrash: a miss beside a way held behind eleven misses");

    // Four new lines fill the four ways of a set with unfilled entries while the L2 holds every
    // fill, so a fifth must wait until a fill is written. It is built once the model counts the
    // fills as done, because the block allocates it only then.
    u_l2.hold_fills = 1'b1;
    model_held = 1'b1;
    for (int k = 15; k < 19; k++) begin
      for (int i = 112; i < 115; i++) begin
        queue_line(set_tile_line(i, k));
      end
    end
    requests = u_l2.requests;
    phase_start();
    offer_queued();
    model_settle();
    for (int i = 112; i < 115; i++) begin
      queue_line(set_tile_line(i, 19));
    end
    offer_queued();
    wait_core(50);
    expect_register(REG_COUNT_MISSES, requests + 12, "entries allocated with every way of three sets held");
    u_l2.hold_fills = 1'b0;
    model_held = 1'b0;
    phase_check("thrash: a miss in a set whose four ways are held");

    // The first miss of the pass takes way 2 and points the bits at way 1, which the second must take
    for (int i = 96; i < 104; i++) begin
      set = set_of(set_tile_line(i, 0));
      queue_line(model_line(set, 1));
      queue_line(model_line(set, 2));
      queue_line(model_line(set, 3));
      queue_line(model_line(set, 0));
    end
    direct_phase("thrash: rereads that point the bits at way 2");
    for (int i = 96; i < 104; i++) begin
      queue_lines(set_tile_line(i, 12), set_tile_line(i, 12), set_tile_line(i, 13), set_tile_line(i, 13));
    end
    direct_phase("thrash: two misses of a pass beside a held way");
    for (int i = 88; i < 128; i++) begin
      set = set_of(set_tile_line(i, 0));
      for (int way = 0; way < 4; way++) begin
        queue_line(model_line(set, way));
      end
    end
    direct_phase("thrash: rereads after the held ways");

    // Line L misses in a set of bank 0, and the next pass reads L, merging into its entry, and a
    // line whose fill is held. Once L is filled and its own pass has completed, a third pass points
    // the bits back at L's way and misses there. Its entry must not be L's, which the second pass
    // still names, and its request must wait for that pass.
    for (int pair = 0; pair < 2; pair++) begin
      set = set_of(set_tile_line(104 + 4 * pair, 0));
      line = set_tile_line(104 + 4 * pair, 12);
      fresh = set_tile_line(105 + 5 * pair, 12);
      queue_line(line);
      queue_lines(line, fresh, line, fresh);
      u_l2.hold_line = fresh;
      u_l2.hold_line_valid = 1'b1;
      fills = u_l2.fills;
      phase_start();
      offer_queued();
      while (u_l2.fills == fills) begin
        @(posedge clk_core);
      end
      wait_core(20);
      model_settle();
      way = 0;
      while (model_line(set, way) != line) begin
        way++;
      end
      queue_lines(model_line(set, way ^ 1), model_line(set, way ^ 2), set_tile_line(104 + 4 * pair, 13),
                  set_tile_line(104 + 4 * pair, 13));
      offer_queued();
      wait_core(150);
      if (u_l2.requested_lines.size() != 2) begin
        fail("a miss was requested while a pass that reads its way waited for a held fill");
      end
      u_l2.hold_line_valid = 1'b0;
      phase_check("thrash: a miss in the way of a line that a waiting pass reads");
    end

    // With the bits of each set just read, a new line in each set of a batch of 15 must be requested
    // at once, without waiting for the younger misses of other sets
    u_l2.latency_min = 100;
    u_l2.latency_max = 100;
    for (int first = 0; first < 128; first += 15) begin
      last = first + 15 < 128 ? first + 15 : 128;
      for (int i = first; i < last; i++) begin
        queue_line(model_line(set_of(set_tile_line(i, 0)), 0));
      end
      direct_phase($sformatf("thrash: hits in groups %0d to %0d", first, last - 1));
      for (int i = first; i < last; i++) begin
        queue_line(set_tile_line(i, 14));
      end
      direct_phase($sformatf("thrash: new lines in groups %0d to %0d", first, last - 1));
      if (u_l2.request_cycles.size() > 0 && u_l2.request_cycles[$] >= u_l2.first_fill_cycle) begin
        fail($sformatf("the misses of groups %0d to %0d were not all requested before the first fill", first,
                       last - 1));
      end
    end
    u_l2.latency_min = 20;
    u_l2.latency_max = 40;

    // With the sample port held, the hits of X leave the bits at way 0, and a new line A in the next
    // pass takes way 0 while X's records still wait to read it. A's request must wait until X has
    // read the banks, so no request may leave while the port is held.
    for (int i = 0; i < 40; i++) begin
      queue_line(model_line(set_of(set_tile_line(i, 0)), i % 4));
    end
    for (int i = 80; i < 88; i++) begin
      set = set_of(set_tile_line(i, 0));
      queue_lines(model_line(set, 0), model_line(set, 1), model_line(set, 2), model_line(set, 0));
    end
    for (int i = 80; i < 88; i++) begin
      queue_line(set_tile_line(i, 11));
    end
    phase_start();
    hold_samples = 1'b1;
    u_l2.forbid_requests = 1'b1;
    offer_queued();
    wait_core(100);
    expect_register(REG_COUNT_MISSES, u_l2.requests + 8, "misses allocated while the sample port is held");
    wait_core(100);
    u_l2.forbid_requests = 1'b0;
    hold_samples = 1'b0;
    phase_check("thrash: misses that evict lines of older records held at the sample port");

    // Thrash of the case, with a long latency, limited to its lines
    u_l2.latency_min = 190;
    u_l2.latency_max = 210;
    u_l2.allowed_count = thrash_lines;
    stream_first = plan_length;
    append_case(0, case_beats);
    stream(plan_length);
    $display("thrash: %0d case beats in %0d cycles", case_beats,
             take_cycle[plan_length - 1] - accept_cycle[stream_first] + 1);
    wait_quiet();
    check_idle_registers("end of run");
  endtask

  // Two misses of one pass in one set, a set left unread for 128 records, and fills that land
  // around the merge of a second quad, on the directed texture, then the walk of the case
  task automatic run_missstream();
    logic [31:0] held;
    logic [33:0] line;
    int stream_first;
    int cycles;
    int gap;
    logic [33:0] merged [$];

    plan_length = 0;
    program_direct();
    model_reset();

    // Fifteen single-line misses take fifteen entries, and a pass whose four samples sit on tile
    // corners then reads their sixteen tiles: fifteen merges and, last in tag bank 1, one miss that
    // needs the last free entry
    u_l2.latency_min = 200;
    u_l2.latency_max = 200;
    for (int ty = 0; ty < 4; ty++) begin
      for (int tx = 8; tx < 12; tx++) begin
        if (!(tx == 10 && ty == 3)) begin
          queue_line(tile_line(tx, ty));
        end
      end
    end
    queue_corners(tile_line(8, 0), tile_line(10, 0), tile_line(8, 2), tile_line(10, 2));
    direct_phase("missstream: a pass of sixteen lines behind fifteen misses");
    $display("missstream: sixteenth request in cycle %0d, first fill in cycle %0d", u_l2.request_cycles[$],
             u_l2.first_fill_cycle);
    u_l2.latency_min = 100;
    u_l2.latency_max = 100;

    // Both requests of the pass must leave before the first fill, once in each tag bank
    for (int i = 0; i < 2; i++) begin
      queue_lines(set_tile_line(i, 0), set_tile_line(i, 0), set_tile_line(i, 1), set_tile_line(i, 1));
      direct_phase($sformatf("missstream: two misses in set %0d", set_of(set_tile_line(i, 0))));
      $display("missstream: requests as IDs %0d and %0d in cycles %0d and %0d, first fill in cycle %0d",
               u_l2.requested_ids[0], u_l2.requested_ids[1], u_l2.request_cycles[0], u_l2.request_cycles[1],
               u_l2.first_fill_cycle);
      if (u_l2.request_cycles.size() == 2 && u_l2.request_cycles[1] >= u_l2.first_fill_cycle) begin
        fail("the second miss of a pass was requested after the first fill");
      end
    end

    // A miss behind an older reader of its set must wait for that record's bank read, which here
    // follows the fill of the reader's own miss
    queue_line(set_tile_line(2, 0));
    queue_line(set_tile_line(2, 1));
    direct_phase("missstream: a miss behind an older reader of its set");
    $display("missstream: requests in cycles %0d and %0d, first fill in cycle %0d", u_l2.request_cycles[0],
             u_l2.request_cycles[1], u_l2.first_fill_cycle);
    if (u_l2.request_cycles.size() == 2 && u_l2.request_cycles[1] <= u_l2.first_fill_cycle) begin
      fail("a miss was requested before the older reader of its set had read the banks");
    end

    // Sixteen misses in tag bank 0 take every entry while the L2 holds their fills, and a second pass
    // on each line merges into its entry. Once the fills are released, every first pass completes
    // before the merged passes read the banks. The merge made each merged pass the last reader of its
    // entry, so no entry may be freed before it and every pass must be delivered. The same is done
    // with fifteen misses in tag bank 1, which must leave one entry free.
    u_l2.latency_min = 30;
    u_l2.latency_max = 30;
    for (int bank = 0; bank < 2; bank++) begin
      merged.delete();
      for (int i = 0; merged.size() < 16 - bank; i++) begin
        if (set_of(set_tile_line(i, 3 + bank)) % 2 == bank) begin
          merged.push_back(set_tile_line(i, 3 + bank));
        end
      end
      foreach (merged[k]) begin
        queue_line(merged[k]);
      end
      foreach (merged[k]) begin
        queue_line(merged[k]);
      end
      u_l2.hold_fills = 1'b1;
      model_held = 1'b1;
      phase_start();
      offer_queued();
      while (u_l2.requested_lines.size() < merged.size()) begin
        @(posedge clk_core);
      end
      wait_core(50);
      u_l2.hold_fills = 1'b0;
      gap = 0;
      while (check_next < plan_length && gap < 2000) begin
        @(posedge clk_core);
        gap++;
      end
      if (check_next < plan_length) begin
        fail($sformatf("tag bank %0d: beat %0d of %0d not delivered 2000 cycles after the fills of merged entries",
                       bank, check_next, plan_length));
        finish_run();
      end
      model_held = 1'b0;
      phase_check($sformatf("missstream: merges into %0d entries held by tag bank %0d", merged.size(), bank));
    end

    // 64 quads outside the set of base tile 100 complete 128 records after the reset. The reset
    // value of its set_last must still read as completed, or the head exception let the request go.
    u_l2.latency_min = 20;
    u_l2.latency_max = 20;
    for (int i = 3; i < 67; i++) begin
      queue_line(set_tile_line(i, 0));
    end
    direct_phase("missstream: 128 records outside one set");
    u_ring.write(REG_COUNT_HELD, 32'd0);
    u_l2.latency_min = 100;
    u_l2.latency_max = 100;
    queue_line(set_tile_line(100, 0));
    direct_phase("missstream: a miss in a set unread for 128 records");
    u_ring.read(REG_COUNT_HELD, held);
    $display("missstream: request %0d cycles after the quad, COUNT_HELD %0d", u_l2.request_cycles[0] -
             accept_cycle[plan_length - 2], held);

    // A second quad on a cold line, offered 20 to 59 cycles after the first, so that the fill is
    // written before, in and after the cycle of its CAM search
    u_l2.latency_min = 30;
    u_l2.latency_max = 30;
    u_l2.clear_phase();
    for (gap = 20; gap < 60; gap++) begin
      line = set_tile_line(gap, 1);
      queue_line(line);
      offer_queued();
      wait_core(gap);
      queue_line(line);
      offer_queued();
      stream(plan_length);
      wait_quiet();
    end
    phase_check("missstream: fills around the merge of a second quad");

    // Walk of the case
    u_ring.write(REG_COUNT_HELD, 32'd0);
    u_l2.latency_min = 100;
    u_l2.latency_max = 100;
    u_l2.max_in_flight = 0;
    stream_first = plan_length;
    append_case(0, case_beats);
    stream(plan_length);
    cycles = take_cycle[plan_length - 1] - accept_cycle[stream_first] + 1;
    wait_quiet();
    u_ring.read(REG_COUNT_HELD, held);
    $display("missstream: largest number of requests in flight %0d", u_l2.max_in_flight);
    $display("missstream: %0d beats in %0d cycles, %0d beats per 1000 cycles", case_beats, cycles,
             case_beats * 1000 / cycles);
    $display("missstream: COUNT_HELD %0d cycles in the walk, %0d requests in all", held, u_l2.requests);
    if (u_l2.max_in_flight < 6) begin
      fail($sformatf("at most %0d requests in flight, expected at least 6", u_l2.max_in_flight));
    end
    check_idle_registers("end of run");
  endtask

  task automatic run_credits();
    logic [31:0] held;
    int third;
    third = (plan_length / 6) * 2;

    // At most one credit after the first seven are kept back
    u_l2.withhold_target = 7;
    stream(third);
    wait_quiet();
    $display("credits: %0d requests with one credit, %0d cycles without a credit", u_l2.requests,
             u_l2.exhausted);
    expect_register(REG_STATUS, status_word(1'b0, 1'b1, expected_credits(), 0), "one credit");

    // With one credit, returned well after the fill, the head must at times wait on an unissued entry
    u_ring.read(REG_COUNT_HELD, held);
    $display("credits: COUNT_HELD %0d cycles with one credit", held);
    if (held == 0) begin
      fail("COUNT_HELD reads 0 after a stream with one credit");
    end

    // Two credits
    u_l2.withhold_target = 6;
    u_l2.max_in_flight = 0;
    stream(2 * third);
    wait_quiet();
    $display("credits: at most %0d requests in flight with two credits", u_l2.max_in_flight);
    if (u_l2.max_in_flight > 2) begin
      fail("more than two requests in flight with two credits");
    end
    expect_register(REG_STATUS, status_word(1'b0, 1'b1, expected_credits(), 0), "two credits");

    // All credits returned
    u_l2.withhold_target = 0;
    run_stream();
    $display("credits: %0d cycles in all without a credit", u_l2.exhausted);
  endtask

  task automatic run_errors();
    int half;
    half = (plan_length / 4) * 2;

    stream(half);
    wait_quiet();
    u_l2.inject_stale(u_l2.last_id);
    u_l2.inject_stale(u_l2.last_id + 4'd5);
    wait_quiet();
    expect_register(REG_STATUS, status_word(1'b0, 1'b1, 8, 4), "two stale fills");
    run_stream();
    u_l2.inject_stale(u_l2.last_id);
    wait_quiet();
    check_idle_registers("three stale fills");
    $display("errors: %0d of %0d fills with an error response, %0d stale beats", u_l2.error_fills,
             u_l2.fills, u_l2.stale_beats);
    if (u_l2.error_fills == 0) begin
      fail("no error response was sent");
    end
    invalidate_draws();
    invalidate_phases();
  endtask

  // Draw 1 reads two new lines, the second with an error response. The texture is then rewritten
  // in memory and the cache invalidated, and draw 2 must see the new texels of these lines and of
  // a line of the stream, each requested again, with no error response.
  task automatic invalidate_draws();
    logic [31:0] status;
    logic [31:0] errors;
    int polls;

    u_l2.error_percent = 0;
    u_l2.error_line = step_lines[step_line(1) + 1];
    u_l2.error_line_valid = 1'b1;
    play_step(1, "errors: draw 1");
    u_l2.error_line_valid = 1'b0;
    check_idle_registers("after draw 1");
    u_ring.read(REG_COUNT_ERRORS, errors);

    // Draw 1 again, accepted before the invalidation and held at the sample port, so it must read
    // the old texels and the drain must wait for it
    u_l2.generation = 1;
    hold_samples = 1'b1;
    append_step(1);
    drive_end = plan_length;
    while (drive_next < plan_length) begin
      @(posedge clk_core);
    end
    wait_core(50);
    u_ring.write(REG_CONTROL, 32'd2);
    u_ring.read(REG_STATUS, status);
    hold_samples = 1'b0;
    if (status != (status_word(1'b0, 1'b0, 8, expected_dropped()) | 32'h8)) begin
      fail($sformatf("STATUS reads %h with the sample port held after CONTROL.INVALIDATE, expected %h", status,
                     status_word(1'b0, 1'b0, 8, expected_dropped()) | 32'h8));
    end
    stream(plan_length);
    polls = 0;
    do begin
      u_ring.read(REG_STATUS, status);
      polls++;
    end while (status[3] && polls < 20);
    $display("errors: STATUS %h after the invalidation, %0d reads", status, polls);
    if (status != status_word(1'b0, 1'b1, 8, expected_dropped())) begin
      fail($sformatf("STATUS reads %h after the invalidation, expected %h", status,
                     status_word(1'b0, 1'b1, 8, expected_dropped())));
    end
    expect_register(REG_CONTROL, 32'd0, "after the invalidation");
    expect_register(REG_COUNT_ERRORS, errors, "after the invalidation");

    play_step(2, "errors: draw 2 after CONTROL.INVALIDATE");
    check_descriptors("after the invalidation");
    check_idle_registers("after draw 2");
  endtask

  // Invalidations written while quads on one line arrive 30 cycles apart, at ten phases of the
  // quads against the write. The drain ends only once every sample has been taken, so sc_frag_ready
  // must stay low for the 64-cycle sweep after the last sample of the beats accepted before it fell.
  // The quads that waited are then looked up in an empty cache, so the line is requested again.
  task automatic invalidate_phases();
    logic [33:0] line;
    int first;
    int taken;

    program_direct();
    gap_percent = 0;
    stall_percent = 0;
    line = set_tile_line(5, 0);
    for (int phase = 0; phase < 10; phase++) begin
      model_reset();
      first = plan_length;
      for (int q = 0; q < 12; q++) begin
        queue_line(line);
      end
      run_job(JOB_BUILD, "");
      stop_rise = 0;
      fork
        u_ring.write(REG_CONTROL, 32'd2);
        begin
          wait_core(3 * phase);
          for (int q = 0; q < 12; q++) begin
            drive_end = first + 2 * q + 2;
            wait_core(30);
          end
        end
      join
      stream(plan_length);
      wait_quiet();

      if (stop_rise == 0 || stop_beat <= first) begin
        fail($sformatf("invalidation at phase %0d: no stop of sc_frag_ready after a quad of the train", phase));
      end else begin
        taken = take_cycle[stop_beat - 1];
        $display("errors: invalidation at phase %0d after %0d beats, last drained sample %0d cycles before sc_frag_ready rose",
                 phase, stop_beat - first, stop_rise - taken);
        if (stop_rise - taken <= 64) begin
          fail($sformatf("invalidation at phase %0d: sc_frag_ready rose %0d cycles after the last sample of the drain",
                         phase, stop_rise - taken));
        end
        if (stop_beat < plan_length && u_l2.requests == stop_requests) begin
          fail($sformatf("invalidation at phase %0d: the quads accepted after the sweep made no request", phase));
        end
      end
    end
    check_idle_registers("after the invalidations at ten phases");
  endtask

  // Steps of the directed case on a clean cache, then the corner stream
  task automatic run_corner();
    logic [31:0] misses;
    logic [33:0] far_line;
    int fills;

    for (int i = 0; i < 16; i++) begin
      u_ring.write(8'(i), step_desc[i]);
    end

    // Line A in way 0, then three misses in ways 1 to 3 of its set whose fills the L2 holds. The
    // next pass hits A and misses B in that set. It has used way 0 and ways 1 to 3 are held, so
    // no way is allowed, and B must wait without an entry until a fill frees a way.
    play_step(0, "directed: line A in way 0");
    u_l2.hold_fills = 1'b1;
    u_l2.clear_phase();
    offer_step(1);
    wait_requests(1);
    offer_step(2);
    wait_core(300);
    u_ring.read(REG_COUNT_MISSES, misses);
    if (misses != 32'(step_line(2))) begin
      fail($sformatf("COUNT_MISSES reads %0d, expected %0d: B allocated with every way held or used",
                     misses, step_line(2)));
    end
    fills = u_l2.fills;
    u_l2.release_line = step_lines[step_line(1)];
    u_l2.release_line_valid = 1'b1;
    while (u_l2.fills == fills) begin
      @(posedge clk_core);
    end
    wait_core(100);
    u_ring.read(REG_COUNT_MISSES, misses);
    if (misses != 32'(step_line(3))) begin
      fail($sformatf("COUNT_MISSES reads %0d, expected %0d: B still waits after the fill of way 1",
                     misses, step_line(3)));
    end
    u_l2.release_line_valid = 1'b0;
    u_l2.hold_fills = 1'b0;
    stream(plan_length);
    wait_quiet();
    check_step_lines(1, 2, "directed: a miss beside a way hit by its own pass");

    // The same set-up in another set, then a trilinear quad whose level-0 pass hits the near line
    // in way 0 and whose level-1 pass misses the far line there. Way 0 is the only way allowed,
    // and the far line's request must wait until both level-0 records have read the near line,
    // which they do only after the held fills.
    play_step(3, "directed: near line in way 0");
    u_l2.hold_fills = 1'b1;
    u_l2.clear_phase();
    offer_step(4);
    wait_requests(1);
    offer_step(5);
    wait_core(300);
    u_ring.read(REG_COUNT_MISSES, misses);
    if (misses != 32'(step_line(6))) begin
      fail($sformatf("COUNT_MISSES reads %0d, expected %0d: the far line was not allocated in way 0", misses,
                     step_line(6)));
    end
    far_line = step_lines[step_line(5)];
    foreach (u_l2.requested_lines[i]) begin
      if (u_l2.requested_lines[i] == far_line) begin
        fail("the far line was requested before the level-0 records had read the line in its way");
      end
    end
    u_l2.hold_fills = 1'b0;
    stream(plan_length);
    wait_quiet();
    check_step_lines(4, 5, "directed: trilinear passes in one set");

    // Non-square layouts
    play_step(6, "directed: 64x16 levels");
    play_step(7, "directed: 16x64 levels");

    program_descriptors();
    append_case(0, case_beats);
    run_stream();
  endtask

  task automatic run_reset_core();
    logic [3:0] stale_id;
    int release_edge;
    int resume;
    int probe;
    logic [31:0] status;

    // Core reset with misses in flight
    drive_end = plan_length;
    while (!(drive_next >= plan_length / 3 && u_l2.flight_count >= 2 && drive_next - check_next >= 4)) begin
      @(posedge clk_core);
      if (drive_next >= (plan_length * 2) / 3) begin
        fail("no point with misses in flight was found for the core reset");
        break;
      end
    end
    $display("reset_core: reset with %0d requests in flight, beats %0d to %0d outstanding",
             u_l2.flight_count, check_next, drive_next - 1);
    stale_id = u_l2.last_id;
    assert_core_reset();
    resume = ((drive_next + 1) / 2) * 2;

    // Fill beats while in reset are ignored
    wait_core(6);
    u_l2.junk_beats = 6;

    // The probe quad is offered from the reset on, so it goes in at the first sc_frag_ready
    probe = plan_length;
    append_probe(3'd6, 10'h3A5, 10'h15A);
    append_probe(3'd3, 10'h2C3, 10'h0F0);
    append_case(resume, case_beats);
    drive_next = probe;
    check_next = probe;
    drive_end = probe + 2;
    drive_abort = 1'b0;
    wait_ring(6);
    release_core();
    release_edge = u_ring.edges;

    // A late fill of a request from before the reset, in the sweep, where the L2 may still send one
    wait_core(10);
    u_l2.inject_stale(stale_id);

    // STATUS read during the tag sweep, with its header taken on the third ring edge after the release
    while (u_ring.edges < release_edge + 2) begin
      @(posedge clk_ring);
    end
    u_ring.read(REG_STATUS, status);
    if (status != status_word(1'b1, 1'b1, 8, 2)) begin
      fail($sformatf("STATUS reads %h during the tag sweep, expected %h", status,
                     status_word(1'b1, 1'b1, 8, 2)));
    end
    stream(probe + 2);
    if (accept_cycle[probe] != ready_rise_cycle) begin
      fail("the first beat after the core reset was not accepted with the first sc_frag_ready");
    end
    wait_quiet();
    if (u_l2.requests != 1 || u_l2.last_line != 34'd0) begin
      fail($sformatf("the probe quad made %0d requests, last line %h, expected one for line 0",
                     u_l2.requests, u_l2.last_line));
    end

    // Fill beats with random data for the entry just freed, which is not issued
    u_l2.inject_stale(u_l2.last_id);
    wait_quiet();
    check_idle_registers("stale fill after the core reset");
    expect_register(REG_CONTROL, 32'd0, "after the core reset");
    expect_register(8'h00, 32'd0, "after the core reset");
    expect_register(8'h0D, 32'd0, "after the core reset");

    // Line 0 must still hold the L2 data
    stream(probe + 4);
    wait_quiet();
    if (u_l2.requests != 1) begin
      fail("the second probe quad missed");
    end

    program_descriptors();
    $display("reset_core: resuming at case beat %0d", resume);
    run_stream();
    reset_live_merges();
    reset_credits();
    reset_stale_fills();
    reset_held_records();
  endtask

  // Eight requests whose credits the L2 keeps, then a core reset, after which the block must hold
  // exactly eight credits again
  task automatic reset_credits();
    program_direct();
    model_reset();
    u_l2.latency_min = 40;
    u_l2.latency_max = 40;
    u_l2.hold_credits = 1'b1;
    for (int i = 0; i < 8; i++) begin
      queue_line(set_tile_line(i, 0));
    end
    phase_start();
    stream(plan_length);
    if (u_l2.requested_lines.size() != 8) begin
      fail($sformatf("%0d requests for eight cold lines", u_l2.requested_lines.size()));
    end
    expect_register(REG_STATUS, status_word(1'b0, 1'b1, 0, expected_dropped()), "credits kept by the L2");

    assert_core_reset();
    u_l2.hold_credits = 1'b0;
    wait_ring(6);
    release_core();
    while (release_pending) begin
      @(posedge clk_core);
    end
    drive_abort = 1'b0;
    wait_ring(4);
    expect_register(REG_STATUS, status_word(1'b0, 1'b1, 8, 0), "after a core reset with credits kept");

    // Sixteen cold lines in sixteen sets, so that all are eligible at once
    program_direct();
    model_reset();
    u_l2.latency_min = 100;
    u_l2.latency_max = 100;
    u_l2.credit_after_fill = 1'b1;
    u_l2.max_in_flight = 0;
    for (int i = 8; i < 24; i++) begin
      queue_line(set_tile_line(i, 0));
    end
    direct_phase("reset_core: sixteen misses after the reset");
    $display("reset_core: at most %0d requests in flight after the reset", u_l2.max_in_flight);
    if (u_l2.max_in_flight != 8) begin
      fail($sformatf("at most %0d requests in flight after the reset, expected 8", u_l2.max_in_flight));
    end
    u_l2.credit_after_fill = 1'b0;
    check_idle_registers("after the misses that follow the reset");
  endtask

  // Fills from before a core reset that arrive during the tag sweep, whole or as beat 1 alone. Every
  // ID gets a stale fill, so the first miss after the sweep reuses one of them.
  task automatic reset_stale_fills();
    logic [33:0] line;
    logic [3:0]  id;

    u_l2.latency_min = 20;
    u_l2.latency_max = 20;
    u_l2.hold_fills = 1'b1;
    line = set_tile_line(24, 2);
    queue_line(line);
    phase_start();
    offer_queued();
    while (u_l2.requested_lines.size() == 0) begin
      @(posedge clk_core);
    end
    id = u_l2.last_id;
    assert_core_reset();
    check_next = plan_length;
    u_l2.hold_fills = 1'b0;
    wait_ring(6);
    release_core();
    wait_core(10);
    u_l2.inject_old(id, line);
    for (int other = 0; other < 16; other++) begin
      if (other != int'(id)) begin
        u_l2.inject_stale(4'(other));
      end
    end
    while (release_pending) begin
      @(posedge clk_core);
    end
    drive_abort = 1'b0;
    wait_quiet();
    expect_register(REG_STATUS, status_word(1'b0, 1'b1, 8, 32), "stale fills of every ID in the tag sweep");
    program_direct();
    model_reset();
    queue_line(set_tile_line(24, 3));
    direct_phase("reset_core: a miss after stale fills of every ID");
    $display("reset_core: ID %0d before the reset and %0d after it", id, u_l2.last_id);
    check_idle_registers("after the stale fills of every ID");

    // Reset between beat 0 and beat 1, which the L2 sends 10 cycles after the release
    line = set_tile_line(25, 2);
    queue_line(line);
    phase_start();
    u_l2.split_request = 1'b1;
    offer_queued();
    wait (u_l2.split_held);
    core_reset_low();
    check_next = plan_length;
    wait_ring(6);
    release_core();
    while (release_pending) begin
      @(posedge clk_core);
    end
    drive_abort = 1'b0;
    wait_quiet();
    expect_register(REG_STATUS, status_word(1'b0, 1'b1, 8, 1), "beat 1 of a fill cut by the core reset");
    program_direct();
    model_reset();
    queue_line(line);
    queue_line(set_tile_line(25, 3));
    direct_phase("reset_core: misses after a fill cut by the core reset");
    check_idle_registers("after the fill cut by the core reset");
  endtask

  // A core reset while 40 quads of hits wait behind the held sample port, with no miss in flight.
  // Every beat beyond the sample buffer waits as a record in the FIFO. A probe quad is offered from
  // the reset on, and the sample port must return its beats alone, with nothing of the records
  // from before the reset.
  task automatic reset_held_records();
    logic [33:0] line;
    int probe;

    u_l2.latency_min = 20;
    u_l2.latency_max = 20;
    line = set_tile_line(26, 0);
    queue_line(line);
    direct_phase("reset_core: a line for the held records");

    hold_samples = 1'b1;
    for (int q = 0; q < 40; q++) begin
      queue_line(line);
    end
    u_l2.clear_phase();
    u_l2.forbid_requests = 1'b1;
    offer_queued();
    wait_core(40);
    if (check_next != plan_length - 80) begin
      fail($sformatf("%0d of the held beats were delivered", check_next - (plan_length - 80)));
    end
    expect_register(REG_STATUS, status_word(1'b0, 1'b0, 8, expected_dropped()), "records held at the sample port");

    // Reset with the records held, and the probe quad at the first sc_frag_ready
    assert_core_reset();
    u_l2.forbid_requests = 1'b0;
    check_next = plan_length;
    hold_samples = 1'b0;
    probe = plan_length;
    append_probe(3'd7, 10'h2E1, 10'h11E);
    drive_end = plan_length;
    drive_abort = 1'b0;
    wait_ring(6);
    release_core();
    stream(plan_length);
    if (accept_cycle[probe] != ready_rise_cycle) begin
      fail("the probe after the reset with held records was not accepted with the first sc_frag_ready");
    end
    wait_quiet();
    if (u_l2.requests != 1 || u_l2.last_line != 34'd0) begin
      fail($sformatf("the probe after the held records made %0d requests, last line %h, expected one for line 0",
                     u_l2.requests, u_l2.last_line));
    end
    check_idle_registers("after the reset with held records");

    // The directed line again, from the empty cache
    program_direct();
    model_reset();
    queue_line(line);
    queue_line(line);
    direct_phase("reset_core: the line of the held records after the reset");
    check_idle_registers("after the reset with held records and new traffic");
  endtask

  // Core resets shortly after lookups in both tag banks have merged into unfilled entries. The L2
  // holds the fills and no later lookup replaces the CAM matches, so they are still live when the
  // reset comes.
  task automatic reset_live_merges();
    logic [33:0] near;
    logic [33:0] far;
    int          delays [3];

    delays = '{2, 8, 40};
    u_l2.latency_min = 20;
    u_l2.latency_max = 20;
    for (int trial = 0; trial < 3; trial++) begin
      near = set_tile_line(28 + 2 * trial, 0);
      far = set_tile_line(29 + 2 * trial, 0);

      // One miss in each bank, then two quads that merge
      program_direct();
      model_reset();
      u_l2.hold_fills = 1'b1;
      queue_lines(near, far, near, far);
      phase_start();
      offer_queued();
      wait_requests(2);
      wait_core(20);
      queue_lines(near, far, near, far);
      queue_lines(far, near, far, near);
      offer_queued();
      wait_core(delays[trial]);

      // Reset with the fills still held
      assert_core_reset();
      check_next = plan_length;
      u_l2.hold_fills = 1'b0;
      wait_ring(6);
      release_core();
      while (release_pending) begin
        @(posedge clk_core);
      end
      drive_abort = 1'b0;
      wait_quiet();

      // Both lines again from the empty cache
      program_direct();
      model_reset();
      queue_lines(near, far, near, far);
      queue_lines(far, near, far, near);
      direct_phase($sformatf("reset_core: lines of live merges after a reset %0d cycles on", delays[trial]));
      check_idle_registers("after a reset with live merges");
    end
  endtask

  task automatic run_reset_ring();
    logic [31:0] value;
    int first;

    // The stream runs three times over so that it outlasts the ring reset
    append_case(0, case_beats);
    append_case(0, case_beats);
    drive_end = plan_length;
    while (drive_next < 8) begin
      @(posedge clk_core);
    end

    // Reset in mid-frame, with flits still arriving; the write carries the value already held
    fork
      u_ring.abandon(2'b10, 8'h05, desc_shadow[5], 10);
      begin
        wait_ring(6);
        #3.0;
        rst_ring_n = 1'b0;
        wait_ring(3);
        #0.1;
        check_ring_reset = 1'b1;
      end
    join

    // A whole frame during the reset must not be served
    u_ring.abandon(2'b10, 8'h00, ~desc_shadow[0], 16);
    wait_ring(3);
    check_ring_reset = 1'b0;
    @(posedge clk_ring);
    #1.0;
    rst_ring_n = 1'b1;
    $display("reset_ring: rst_ring_n released at %0.1f ns", $realtime);
    u_ring.forget();
    first = check_next;

    // First frame after the synchronized reset ends, its header taken on the third ring edge
    wait_ring(2);
    u_ring.read(8'h03, value);
    if (value != desc_shadow[3]) begin
      fail($sformatf("first frame after the ring reset read %h, expected %h", value, desc_shadow[3]));
    end
    if (check_next == first || check_next >= plan_length) begin
      fail("the fragment stream was not running across the ring reset");
    end
    check_descriptors("after the ring reset");
    expect_register(REG_CONTROL, 32'd0, "after the ring reset");

    // Frames for another node cut by a ring reset, released before their data slots and after
    // them, with the stream still running
    for (int swallow = 0; swallow < 2; swallow++) begin
      if (plan_length - drive_next < 64) begin
        append_case(0, case_beats);
        drive_end = plan_length;
      end
      first = check_next;
      ring_reset_passing(swallow == 1);
      if (check_next == first) begin
        fail("the fragment stream was not running across the ring reset of a passing frame");
      end
    end
    stream(plan_length);
    wait_quiet();

    // Writes of descriptors 4 to 7, which the case leaves free, with the pin falling just before
    // and just after each ring edge from 4 edges before the edge that takes the last flit to 4
    // edges after it
    for (int i = 8; i < 16; i++) begin
      desc_shadow[i] = (random_word() | 32'h0000_0100) & field_mask(i);
      u_ring.write(8'(i), desc_shadow[i]);
    end
    for (int trial = 0; trial < 18; trial++) begin
      ring_reset_write(trial, trial / 2 - 4, trial % 2 == 0);
    end
    check_idle_registers("end of run");
  endtask

  // ---------------------------------------------------------------------------
  // Ring resets in mid-frame
  // ---------------------------------------------------------------------------

  // Waits until 1 ps after ring edge number edge_number of the master's count
  task automatic wait_ring_edge(input int edge_number);
    while (u_ring.edges < edge_number) begin
      @(posedge clk_ring);
      #0.001;
    end
  endtask

  // The pin falls 1 ps before or 1 ps after ring edge edge_number
  task automatic ring_pin_fall(input int edge_number, input bit ahead);
    if (ahead) begin
      wait_ring_edge(edge_number - 1);
      #9.998;
    end else begin
      wait_ring_edge(edge_number);
    end
    rst_ring_n = 1'b0;
  endtask

  // Holds the pin low for five more ring cycles and releases it 1 ns after an edge, which it returns.
  // Flits taken from the third edge after that one are interpreted again.
  task automatic ring_pin_release(output int last_edge);
    wait_ring(3);
    #0.1;
    check_ring_reset = 1'b1;
    wait_ring(2);
    check_ring_reset = 1'b0;
    @(posedge clk_ring);
    #1.0;
    last_edge = u_ring.edges;
    rst_ring_n = 1'b1;
  endtask

  // A write frame for another node, whose header has passed, is cut by a ring reset. Every flit
  // after the header reads as a write of a descriptor with hop count 0, so a node that took one as
  // a header would return it as served and write a descriptor. The frame is released before its
  // data slots, or swallowed whole, and the next frame must be served.
  task automatic ring_reset_passing(input bit swallow);
    logic [15:0] expected;
    logic [31:0] value;
    bit          returned [16];
    int          start;
    int          header;
    int          last_edge;
    int          index;

    u_ring.raw_frame[0] = {2'b10, 6'd3, 8'h01};
    for (int i = 1; i < 16; i++) begin
      u_ring.raw_frame[i] = {2'b10, 6'd0, 8'(i)};
      returned[i] = 1'b0;
    end
    returned[0] = 1'b0;
    u_ring.captured_data.delete();
    u_ring.captured_edge.delete();
    u_ring.capture = 1'b1;
    start = u_ring.edges;
    fork
      u_ring.send_raw(16);
      begin
        wait (u_ring.header_edge > start);
        header = u_ring.header_edge;
        ring_pin_fall(header + 1, 1'b0);
        if (swallow) begin
          wait_ring_edge(header + 12);
        end
        ring_pin_release(last_edge);
      end
    join
    wait_ring_edge(header + 18);
    u_ring.capture = 1'b0;

    // Flits come back one edge after the node takes them, the header with its hop count decreased
    foreach (u_ring.captured_edge[i]) begin
      index = u_ring.captured_edge[i] - header - 1;
      if (index >= 0 && index < 16) begin
        expected = index == 0 ? {2'b10, 6'd2, 8'h01} : u_ring.raw_frame[index];
        returned[index] = 1'b1;
        if (u_ring.captured_data[i] != expected) begin
          fail($sformatf("passing frame cut by a ring reset: flit %0d returned as %h, expected %h", index,
                         u_ring.captured_data[i], expected));
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (header + i >= last_edge + 3 && !returned[i]) begin
        fail($sformatf("passing frame cut by a ring reset: flit %0d, taken after the reset, did not return", i));
      end
    end
    $display("reset_ring: passing frame cut at ring edge %0d, released after edge %0d, %0d flits returned",
             header + 1, last_edge, u_ring.captured_data.size());

    // The next frame, then every register that a taken flit could have written
    wait_ring_edge(last_edge + 2);
    u_ring.read(8'h03, value);
    if (value != desc_shadow[3]) begin
      fail($sformatf("first frame after a passing frame was cut read %h, expected %h", value, desc_shadow[3]));
    end
    check_descriptors("after a passing frame was cut by a ring reset");
    expect_register(REG_CONTROL, 32'd0, "after a passing frame was cut by a ring reset");
  endtask

  // A descriptor write with the pin falling near the edge at which the node starts its handshake.
  // The register must hold its old or its new value, and no other register may change.
  task automatic ring_reset_write(input int trial, input int offset, input bit ahead);
    logic [7:0]  target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    string       side;
    string       kept;
    int          start;
    int          last_edge;

    target = 8'(8 + trial % 8);
    old_value = desc_shadow[target[3:0]];
    new_value = ~old_value & field_mask(int'(target));
    start = u_ring.edges;
    fork
      u_ring.abandon(2'b10, target, new_value, 16);
      begin
        wait (u_ring.header_edge > start);
        ring_pin_fall(u_ring.header_edge + 15 + offset, ahead);
        ring_pin_release(last_edge);
      end
    join
    u_ring.forget();
    wait_ring_edge(last_edge + 2);
    u_ring.read(target, value);
    if (value != old_value && value != new_value) begin
      fail($sformatf("ring reset %0d edges from the last flit of a write: register %h reads %h, old %h, new %h",
                     offset, target, value, old_value, new_value));
    end
    side = "after";
    if (ahead) begin
      side = "before";
    end
    kept = "new";
    if (value == old_value) begin
      kept = "old";
    end
    $display("reset_ring: pin falls 1 ps %s edge %0d from the last flit of a write, register %h keeps its %s value",
             side, offset, target, kept);
    desc_shadow[target[3:0]] = value;
    check_descriptors("after a ring reset near a register write");
    expect_register(REG_CONTROL, 32'd0, "after a ring reset near a register write");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset after a write frame
  // ---------------------------------------------------------------------------

  // A descriptor write and a read one idle cycle later, with rst_core_n falling offset ring edges
  // after the write's header. From offset 14 on the write's handshake is still open when the read's
  // header arrives, and the read starts and completes in one cycle once the node sees the core in
  // reset.
  task automatic core_reset_after_write(input int offset);
    logic [7:0]  target;
    logic [31:0] value;
    int          start;

    target = 8'(offset - 10);
    start = u_ring.edges;
    fork
      u_ring.write_read(target, random_word() & field_mask(int'(target)), value);
      begin
        wait (u_ring.header_edge > start);
        wait_ring_edge(u_ring.header_edge + offset);
        assert_core_reset();
      end
    join
    $display("ring: core reset %0d ring edges after a write header, the read of the next frame returns %h",
             offset, value);
    if (value != 32'd0) begin
      fail($sformatf("read after a write cut by a core reset at ring edge %0d returns %h, expected 0", offset,
                     value));
    end
    expect_register(target, 32'd0, "core in reset after a cut write");
    release_core();
    while (release_pending) begin
      @(posedge clk_core);
    end
    wait_ring(4);
    expect_register(target, 32'd0, "after a core reset that cut a write");
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] expected;
    logic [7:0]  unmapped [13];
    int requests;
    int settled;
    int hop;

    check_descriptors("after programming");

    // Every register written and read back in the next frame
    for (int i = 0; i < 22; i++) begin
      for (int pass = 0; pass < 2; pass++) begin
        pattern = random_word();
        if (pass == 1) begin
          pattern = ~pattern;
        end
        if (i == 16) begin
          pattern[0] = pass == 0;
        end
        if (i < 16) begin
          expected = pattern & field_mask(i);
        end else if (i == 16) begin
          expected = pattern & 32'd1;
        end else if (i == 17) begin
          expected = status_word(1'b0, 1'b1, 8, 0);
        end else begin
          expected = 32'd0;
        end
        u_ring.write_read(8'(i), pattern, value);
        if (value != expected) begin
          fail($sformatf("register %h written with %h reads %h, expected %h", i, pattern, value, expected));
        end
      end
    end
    dropped_base = u_l2.stale_beats;
    program_descriptors();
    u_ring.write(REG_CONTROL, 32'd0);

    // Unmapped addresses
    unmapped = '{8'h16, 8'h17, 8'h1F, 8'h20, 8'h21, 8'h30, 8'h40, 8'h55, 8'h80, 8'h90, 8'h91, 8'hC0, 8'hFF};
    foreach (unmapped[i]) begin
      u_ring.write_read(unmapped[i], random_word(), value);
      if (value != 32'd0) begin
        fail($sformatf("unmapped address %h reads %h", unmapped[i], value));
      end
    end

    // Frames for other nodes, frames that are not accesses, and flits past the sixteenth
    for (int i = 0; i < 4; i++) begin
      hop = i == 3 ? 63 : i + 1;
      u_ring.access(2'b10, 6'(hop), 8'(2 * i), random_word(), 16, value);
      u_ring.access(2'b01, 6'(hop), 8'(2 * i + 1), random_word(), 16, value);
    end
    u_ring.access(2'b00, 6'd0, 8'h00, random_word(), 16, value);
    u_ring.access(2'b11, 6'd0, 8'h02, random_word(), 16, value);
    u_ring.access(2'b01, 6'd0, 8'h04, 32'd0, 32, value);
    if (value != desc_shadow[4]) begin
      fail($sformatf("32-flit frame read %h from DESC_BASE2, expected %h", value, desc_shadow[4]));
    end
    check_descriptors("after frames that must not write");
    expect_register(REG_CONTROL, 32'd0, "after frames that must not write");

    // Traffic with the L2 holding its fills and credits
    u_l2.error_percent = 50;
    u_l2.hold_fills = 1'b1;
    u_l2.hold_credits = 1'b1;
    drive_end = plan_length;
    settled = 0;
    requests = 0;
    while (settled < 300) begin
      @(posedge clk_core);
      settled = u_l2.requests == requests ? settled + 1 : 0;
      requests = u_l2.requests;
    end
    if (requests == 0) begin
      fail("the ring case made no L2 request");
    end
    expect_register(REG_STATUS, status_word(1'b0, 1'b0, 8 - requests, 0), "fills held");
    u_ring.read(REG_COUNT_MISSES, value);
    if (value < requests || value > 16) begin
      fail($sformatf("COUNT_MISSES reads %0d with %0d requests held", value, requests));
    end
    u_l2.hold_fills = 1'b0;
    u_l2.hold_credits = 1'b0;
    stream(plan_length);
    wait_quiet();
    check_idle_registers("after traffic");

    // Counter clears
    for (int i = 18; i < 22; i++) begin
      u_ring.read(8'(i), value);
      $display("ring: counter %h reads %0d before its clear", i, value);
      u_ring.write_read(8'(i), random_word(), value);
      if (value != 32'd0) begin
        fail($sformatf("counter %h reads %h after a write", i, value));
      end
    end
    samples_counted = 0;
    u_l2.clear_statistics();

    // CONTROL.HALT holds sc_frag_ready low
    u_ring.write(REG_CONTROL, 32'd1);
    wait_core(8);
    check_ready_low = 1'b1;
    append_case(0, case_beats);
    drive_end = plan_length;
    wait_core(300);
    expect_register(REG_CONTROL, 32'd1, "halted");
    check_ready_low = 1'b0;
    if (drive_next != plan_length - case_beats) begin
      fail("a beat was accepted while CONTROL.HALT was set");
    end
    u_ring.write(REG_CONTROL, 32'd0);
    stream(plan_length);
    wait_quiet();
    check_idle_registers("after the halt");

    // STATUS.DROPPED saturates and a write clears it
    for (int i = 0; i < 130; i++) begin
      u_l2.inject_stale(4'(random_word()));
    end
    wait_quiet();
    expect_register(REG_STATUS, status_word(1'b0, 1'b1, 8, 255), "260 stale beats");
    u_ring.write_read(REG_STATUS, random_word(), value);
    if (value != status_word(1'b0, 1'b1, 8, 0)) begin
      fail($sformatf("STATUS reads %h after a write", value));
    end

    // Ring accesses while the core is in reset
    assert_core_reset();
    wait_ring(6);
    expect_register(8'h02, 32'd0, "core in reset");
    u_ring.write_read(8'h02, 32'h1234_5678, value);
    if (value != 32'd0) begin
      fail($sformatf("DESC_BASE1 reads %h while the core is in reset", value));
    end
    expect_register(REG_STATUS, 32'd0, "core in reset");
    release_core();
    while (release_pending) begin
      @(posedge clk_core);
    end
    wait_ring(4);
    expect_register(8'h02, 32'd0, "after the core reset");
    expect_register(REG_STATUS, status_word(1'b0, 1'b1, 8, 0), "after the core reset");

    // Write frames cut by a core reset at flits 14 to 17
    for (int offset = 14; offset < 18; offset++) begin
      core_reset_after_write(offset);
    end
    expect_register(REG_STATUS, status_word(1'b0, 1'b1, 8, 0), "after the core resets that cut writes");
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'hC2B2AE3D27D4EB4F);
    $display("elnath_tmu_tb: test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);

    // Case files
    case_path = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < 16; i++) begin
      case_desc[i] = '0;
    end
    case_count[0] = '0;
    case_count[1] = '0;
    $readmemh({case_path, "desc.hex"}, case_desc);
    $readmemh({case_path, "count.hex"}, case_count);
    case_beats = int'(case_count[0]);
    case_window = int'(case_count[1]);
    if (case_beats <= 0 || case_beats > MAX_BEATS || case_beats % 2 != 0) begin
      fail($sformatf("case %s has %0d beats", test_name, case_beats));
      finish_run();
    end
    $readmemh({case_path, "frag.hex"}, case_frag, 0, case_beats - 1);
    $readmemh({case_path, "samp.hex"}, case_samp, 0, case_beats - 1);
    case_stream = case_beats;
    extra_beats = 0;

    // The errors case carries its own steps. The corner run plays the steps of the directed case
    // first, whose beats are placed after its own.
    if (test_name == "errors") begin
      load_steps(case_path, 0);
      case_stream = step_first(1);
    end else if (test_name == "corner") begin
      $readmemh("tests/cases/directed/count.hex", case_count);
      $readmemh("tests/cases/directed/desc.hex", step_desc);
      $readmemh("tests/cases/directed/frag.hex", case_frag, case_beats, case_beats + int'(case_count[0]) - 1);
      $readmemh("tests/cases/directed/samp.hex", case_samp, case_beats, case_beats + int'(case_count[0]) - 1);
      load_steps("tests/cases/directed/", case_beats);
      extra_beats = int'(case_count[0]);
      case_stream = 0;
    end
    append_case(0, case_stream);
    cycle_limit = 150000 + 200 * (case_beats + extra_beats);

    // Settings by run
    case (test_name)
      "basic", "trilinear": begin
        gap_percent = 10;
        stall_percent = 10;
        u_l2.latency_min = 20;
        u_l2.latency_max = 80;
      end
      "random": begin
        gap_percent = 25;
        stall_percent = 25;
        scramble_desc = 1'b1;
        u_l2.latency_min = 4;
        u_l2.latency_max = 200;
        u_l2.credit_delay_min = 0;
        u_l2.credit_delay_max = 30;
      end
      "workload": begin
        u_l2.latency_min = 40;
        u_l2.latency_max = 40;
        u_l2.random_order = 1'b0;
      end
      "missstream": begin
        u_l2.latency_min = 100;
        u_l2.latency_max = 100;
        u_l2.credit_delay_min = 2;
        u_l2.credit_delay_max = 2;
        u_l2.random_order = 1'b0;
      end
      "thrash": begin
        for (int i = 0; i < 64; i++) begin
          u_l2.allowed_lines[i] = '1;
        end
        $readmemh({case_path, "lines.hex"}, u_l2.allowed_lines);
        while (thrash_lines < 64 && u_l2.allowed_lines[thrash_lines] != '1) begin
          thrash_lines++;
        end
        $display("thrash: the case stream may request %0d lines", thrash_lines);
      end
      "credits": begin
        gap_percent = 10;
        stall_percent = 10;
        u_l2.latency_min = 30;
        u_l2.latency_max = 60;
        u_l2.credit_after_fill = 1'b1;
        u_l2.credit_delay_min = 5;
        u_l2.credit_delay_max = 20;
      end
      "reset_core": begin
        gap_percent = 10;
        stall_percent = 10;
        u_l2.latency_min = 60;
        u_l2.latency_max = 160;
      end
      "reset_ring": begin
        gap_percent = 10;
        stall_percent = 10;
        u_l2.latency_min = 80;
        u_l2.latency_max = 160;
      end
      "errors": begin
        gap_percent = 10;
        stall_percent = 10;
        u_l2.latency_min = 20;
        u_l2.latency_max = 100;
        u_l2.error_percent = 40;
      end
      "corner": begin
        u_l2.latency_min = 20;
        u_l2.latency_max = 60;
      end
      "ring": begin
        u_l2.latency_min = 30;
        u_l2.latency_max = 30;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    reset_both();
    if (test_name != "corner") begin
      program_descriptors();
    end

    case (test_name)
      "workload":   run_workload();
      "thrash":     run_thrash();
      "missstream": run_missstream();
      "credits":    run_credits();
      "errors":     run_errors();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "ring":       run_ring();
      "corner":     run_corner();
      default:      run_stream();
    endcase

    $display("%s: %0d beats checked, %0d L2 requests, %0d ring frames, %0d cycles", test_name, check_next,
             u_l2.requests, u_ring.frames, cycle);
    finish_run();
  end

endmodule
