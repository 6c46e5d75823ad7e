// ===========================================================================
// tmu_l2_model.sv - L2 port model with credits and fills
// ===========================================================================

module tmu_l2_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [33:0]  req_addr,
  input  logic [3:0]   req_id,
  output logic         req_credit,
  output logic         fill_valid,
  output logic [3:0]   fill_id,
  output logic         fill_last,
  output logic [255:0] fill_data,
  output logic [1:0]   fill_resp
);

  // ===========================================================================
  // Settings, written by the testbench
  // ===========================================================================

  int latency_min       = 20;
  int latency_max       = 60;
  int credit_delay_min  = 2;
  int credit_delay_max  = 8;
  bit credit_after_fill = 1'b0;
  int withhold_target   = 0;
  bit hold_fills        = 1'b0;
  bit hold_credits      = 1'b0;
  bit random_order      = 1'b1;
  int error_percent     = 0;
  int junk_beats        = 0;
  bit forbid_requests   = 1'b0;
  bit split_request     = 1'b0;

  // A line whose fill is held while the others return
  bit          hold_line_valid = 1'b0;
  logic [33:0] hold_line       = '0;

  // A line whose fill returns while hold_fills holds the others
  bit          release_line_valid = 1'b0;
  logic [33:0] release_line       = '0;

  // A line whose fills return with an error response on beat 0
  bit          error_line_valid = 1'b0;
  logic [33:0] error_line       = '0;

  // Texture data of the lines returned from now on
  int          generation = 0;

  // Lines that a directed case may request; none means any
  logic [33:0] allowed_lines [64];
  int          allowed_count = 0;

  // ===========================================================================
  // State and statistics
  // ===========================================================================

  longint unsigned random_state = 64'h5DEECE66D1234567;
  longint          cycle        = 0;

  bit          in_flight      [16];
  logic [33:0] in_flight_line [16];
  longint      fill_due       [16];
  logic [1:0]  resp_beat0     [16];
  logic [1:0]  resp_beat1     [16];
  bit          credit_kept    [16];

  longint credit_due [64];
  int     credit_pending   = 0;
  int     credits_held     = 8;
  int     credits_withheld = 0;

  bit           second_beat      = 1'b0;
  bit           second_is_stale  = 1'b0;
  logic [3:0]   second_id        = '0;
  logic [255:0] second_data      = '0;
  logic [1:0]   second_resp      = '0;
  bit           completing       = 1'b0;
  logic [3:0]   completing_id    = '0;

  // Stale fills: both beats or beat 1 alone, with random data or a line's own data
  logic [3:0]  stale_ids   [256];
  bit          stale_lone  [256];
  bit          stale_old   [256];
  logic [33:0] stale_lines [256];
  int          stale_pending = 0;

  // Beat 1 of a line, held across a core reset and sent 10 cycles after its release
  bit          split_held     = 1'b0;
  bit          split_reset    = 1'b0;
  logic [3:0]  split_id       = '0;
  logic [33:0] split_line     = '0;
  bit          in_reset       = 1'b0;
  longint      release_cycle  = 0;
  longint      sweep_end      = 0;

  int          requests        = 0;
  int          fills           = 0;
  int          error_fills     = 0;
  int          stale_beats     = 0;
  int          flight_count    = 0;
  int          max_in_flight   = 0;
  int          exhausted       = 0;
  logic [3:0]  last_id         = '0;
  logic [33:0] last_line       = '0;
  logic [33:0] requested_lines [$];
  logic [3:0]  requested_ids   [$];
  longint      request_cycles  [$];
  longint      first_fill_cycle = -1;

  // Outputs are loaded on the falling edge from these
  logic         next_credit     = 1'b0;
  logic         next_fill_valid = 1'b0;
  logic [3:0]   next_fill_id    = '0;
  logic         next_fill_last  = 1'b0;
  logic [255:0] next_fill_data  = '0;
  logic [1:0]   next_fill_resp  = '0;

  initial begin
    longint unsigned seed_value;
    seed_value = 0;
    if ($value$plusargs("seed=%d", seed_value)) begin
      random_state = random_state ^ (seed_value * 64'h9E3779B97F4A7C15);
    end
    for (int i = 0; i < 16; i++) begin
      in_flight[i] = 1'b0;
      in_flight_line[i] = '0;
      fill_due[i] = 0;
      resp_beat0[i] = '0;
      resp_beat1[i] = '0;
      credit_kept[i] = 1'b0;
    end
    req_credit = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_last = 1'b0;
    fill_data = '0;
    fill_resp = '0;
  end

  // ===========================================================================
  // Common functions
  // ===========================================================================

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Texel n = 4 * word + texel select of line
  function automatic logic [31:0] texel(input logic [33:0] line, input int n);
    logic [63:0] h;
    h = {30'b0, line} * 64'h9E3779B97F4A7C15 + 64'(n) * 64'hC2B2AE3D27D4EB4F
      + 64'(generation) * 64'h94D049BB133111EB;
    h = h ^ (h >> 29);
    h = h * 64'hBF58476D1CE4E5B9;
    h = h ^ (h >> 32);
    return h[31:0];
  endfunction

  function automatic logic [511:0] line_data(input logic [33:0] line);
    logic [511:0] data;
    for (int n = 0; n < 16; n++) begin
      data[32*n +: 32] = texel(line, n);
    end
    return data;
  endfunction

  function automatic bit line_allowed(input logic [33:0] line);
    for (int i = 0; i < allowed_count; i++) begin
      if (allowed_lines[i] == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void fail(input string message);
    $display("BENCH FAIL l2: %s (cycle %0d)", message, cycle);
    $finish;
  endfunction

  function automatic void schedule_credit(input int delay);
    if (credit_pending >= 64) begin
      fail("credit queue overflow");
    end
    credit_due[credit_pending] = cycle + 64'(delay);
    credit_pending++;
  endfunction

  function automatic void queue_stale(input logic [3:0] id, input bit lone, input bit old,
                                     input logic [33:0] line);
    if (stale_pending >= 256) begin
      fail("too many stale fills queued");
    end
    stale_ids[stale_pending] = id;
    stale_lone[stale_pending] = lone;
    stale_old[stale_pending] = old;
    stale_lines[stale_pending] = line;
    stale_pending++;
  endfunction

  // The sequence sends stale fills only while the block holds no issued entry, or during the tag
  // sweep after a core reset, so that no ID can become issued under them
  function automatic void inject_stale(input logic [3:0] id);
    queue_stale(id, 1'b0, 1'b0, '0);
  endfunction

  // The fill of a request from before the last core reset, with the line's own data
  function automatic void inject_old(input logic [3:0] id, input logic [33:0] line);
    queue_stale(id, 1'b0, 1'b1, line);
  endfunction

  function automatic bit quiet();
    return flight_count == 0 && credit_pending == 0 && !second_beat && stale_pending == 0 &&
           !split_held;
  endfunction

  function automatic void clear_statistics();
    requests = 0;
    fills = 0;
    error_fills = 0;
    stale_beats = 0;
    max_in_flight = flight_count;
    exhausted = 0;
  endfunction

  function automatic void clear_phase();
    requested_lines.delete();
    requested_ids.delete();
    request_cycles.delete();
    first_fill_cycle = -1;
  endfunction

  // ===========================================================================
  // Port
  // ===========================================================================

  always @(posedge clk) begin
    int pick;
    int offset;
    longint oldest;
    logic [511:0] data;

    cycle++;
    next_fill_valid = 1'b0;
    next_fill_last = 1'b0;
    next_fill_resp = 2'b00;
    next_credit = 1'b0;

    // Reset discards requests, fills and credits in flight
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        in_flight[i] = 1'b0;
      end
      split_reset = split_held;
      in_reset = 1'b1;
      flight_count = 0;
      credit_pending = 0;
      credits_held = 8;
      credits_withheld = 0;
      second_beat = 1'b0;
      completing = 1'b0;
      stale_pending = 0;
      if (junk_beats > 0) begin
        next_fill_valid = 1'b1;
        next_fill_id = 4'(random_word());
        next_fill_last = random_word() % 2 == 1;
        next_fill_data = {8{random_word()}};
        next_fill_resp = 2'(random_word());
        junk_beats--;
      end
    end else begin
      // The synchronized reset ends two cycles after the pin and the tag sweep 64 cycles later, so a
      // beat taken within 64 cycles of the release is always inside the sweep
      if (in_reset) begin
        in_reset = 1'b0;
        release_cycle = cycle;
        sweep_end = cycle + 64;
      end

      // Request of the previous cycle, checked before its credit returns
      if (req_valid) begin
        if (credits_held <= 0) begin
          fail($sformatf("request for line %h with no credit held", req_addr));
        end
        if (forbid_requests) begin
          fail($sformatf("request for line %h as ID %0d where every line must hit", req_addr, req_id));
        end
        credits_held--;
        if (in_flight[req_id]) begin
          fail($sformatf("ID %0d requested again while in flight", req_id));
        end
        for (int i = 0; i < 16; i++) begin
          if (in_flight[i] && in_flight_line[i] == req_addr) begin
            fail($sformatf("line %h requested as ID %0d while in flight as ID %0d", req_addr, req_id, i));
          end
        end
        if (allowed_count > 0 && !line_allowed(req_addr)) begin
          fail($sformatf("line %h is not one of the case's %0d lines", req_addr, allowed_count));
        end
        in_flight[req_id] = 1'b1;
        in_flight_line[req_id] = req_addr;
        fill_due[req_id] = cycle + 64'(random_range(latency_min, latency_max));
        resp_beat0[req_id] = 2'b00;
        resp_beat1[req_id] = 2'b00;
        if (error_line_valid && req_addr == error_line) begin
          resp_beat0[req_id] = 2'b10;
        end else if (error_percent > 0 && random_range(0, 99) < error_percent) begin
          case (random_range(0, 2))
            0: resp_beat0[req_id] = 2'(random_range(1, 3));
            1: resp_beat1[req_id] = 2'(random_range(1, 3));
            default: begin
              resp_beat0[req_id] = 2'(random_range(1, 3));
              resp_beat1[req_id] = 2'(random_range(1, 3));
            end
          endcase
        end
        flight_count++;
        if (flight_count > max_in_flight) begin
          max_in_flight = flight_count;
        end
        requests++;
        last_id = req_id;
        last_line = req_addr;
        requested_lines.push_back(req_addr);
        requested_ids.push_back(req_id);
        request_cycles.push_back(cycle);
        credit_kept[req_id] = credits_withheld < withhold_target;
        if (credit_kept[req_id]) begin
          credits_withheld++;
        end else if (!credit_after_fill) begin
          schedule_credit(random_range(credit_delay_min, credit_delay_max));
        end
      end

      // Credit driven in the previous cycle
      if (req_credit) begin
        credits_held++;
      end
      if (credits_held == 0) begin
        exhausted++;
      end

      // The line whose second beat went out last cycle is no longer in flight
      if (completing) begin
        in_flight[completing_id] = 1'b0;
        flight_count--;
        completing = 1'b0;
        if (credit_after_fill && !credit_kept[completing_id]) begin
          schedule_credit(random_range(credit_delay_min, credit_delay_max));
        end
      end

      // Withheld credits
      if (credits_withheld > withhold_target) begin
        credits_withheld--;
        schedule_credit(random_range(credit_delay_min, credit_delay_max));
      end

      // Credit return, one a cycle
      if (!hold_credits) begin
        for (int i = 0; i < credit_pending; i++) begin
          if (credit_due[i] <= cycle) begin
            next_credit = 1'b1;
            credit_due[i] = credit_due[credit_pending - 1];
            credit_pending--;
            break;
          end
        end
      end

      // Fill beats: second beat, held second beat, stale fill, or the first beat of a due line
      if (second_beat && split_request && !second_is_stale) begin
        split_held = 1'b1;
        split_id = second_id;
        split_line = in_flight_line[second_id];
        split_request = 1'b0;
        second_beat = 1'b0;
      end else if (second_beat) begin
        next_fill_valid = 1'b1;
        next_fill_id = second_id;
        next_fill_last = 1'b1;
        next_fill_data = second_data;
        next_fill_resp = second_resp;
        second_beat = 1'b0;
        if (second_is_stale) begin
          stale_beats++;
        end else begin
          completing = 1'b1;
          completing_id = second_id;
          fills++;
          if (resp_beat0[second_id] != 2'b00 || resp_beat1[second_id] != 2'b00) begin
            error_fills++;
          end
        end
      end else if (split_held && split_reset && cycle >= release_cycle + 10) begin
        if (cycle + 1 > sweep_end) begin
          fail("beat 1 of a line from before the core reset is due after the tag sweep");
        end
        data = line_data(split_line);
        next_fill_valid = 1'b1;
        next_fill_id = split_id;
        next_fill_last = 1'b1;
        next_fill_data = data[511:256];
        next_fill_resp = 2'b00;
        stale_beats++;
        split_held = 1'b0;
        split_reset = 1'b0;
      end else if (stale_pending > 0) begin
        if (stale_old[0] && cycle + 2 > sweep_end) begin
          fail("a fill from before the core reset is due after the tag sweep");
        end
        data = stale_old[0] ? line_data(stale_lines[0]) : {16{random_word()}};
        next_fill_valid = 1'b1;
        next_fill_id = stale_ids[0];
        next_fill_last = stale_lone[0];
        next_fill_data = stale_lone[0] ? data[511:256] : data[255:0];
        next_fill_resp = 2'b00;
        stale_beats++;
        if (!stale_lone[0]) begin
          second_beat = 1'b1;
          second_is_stale = 1'b1;
          second_id = stale_ids[0];
          second_data = data[511:256];
          second_resp = 2'b00;
        end
        for (int i = 1; i < stale_pending; i++) begin
          stale_ids[i - 1] = stale_ids[i];
          stale_lone[i - 1] = stale_lone[i];
          stale_old[i - 1] = stale_old[i];
          stale_lines[i - 1] = stale_lines[i];
        end
        stale_pending--;
      end else begin
        pick = -1;
        oldest = 0;
        offset = random_order ? random_range(0, 15) : 0;
        for (int k = 0; k < 16; k++) begin
          int i;
          i = (k + offset) % 16;
          if (in_flight[i] && fill_due[i] <= cycle &&
              !(hold_line_valid && in_flight_line[i] == hold_line) &&
              (!hold_fills || (release_line_valid && in_flight_line[i] == release_line))) begin
            if (pick < 0 || (!random_order && fill_due[i] < oldest)) begin
              pick = i;
              oldest = fill_due[i];
            end
          end
        end
        if (pick >= 0) begin
          data = line_data(in_flight_line[pick]);
          next_fill_valid = 1'b1;
          next_fill_id = 4'(pick);
          next_fill_last = 1'b0;
          next_fill_data = data[255:0];
          next_fill_resp = resp_beat0[pick];
          fill_due[pick] = 64'h7FFF_FFFF_FFFF_FFFF;
          second_beat = 1'b1;
          second_is_stale = 1'b0;
          second_id = 4'(pick);
          second_data = data[511:256];
          second_resp = resp_beat1[pick];
          if (first_fill_cycle < 0) begin
            first_fill_cycle = cycle;
          end
        end
      end
    end
  end

  // Inputs of the block change on the falling edge, half a cycle from its registers
  always @(negedge clk) begin
    req_credit = next_credit;
    fill_valid = next_fill_valid;
    fill_id = next_fill_id;
    fill_last = next_fill_last;
    fill_data = next_fill_data;
    fill_resp = next_fill_resp;
  end

endmodule
