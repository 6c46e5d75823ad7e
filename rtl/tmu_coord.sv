// ===========================================================================
// tmu_coord.sv - fragment input, coordinate conversion and LOD
// ===========================================================================

module tmu_coord
  import tmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [127:0] frag_coord,
  input  logic [2:0]   frag_desc,
  input  logic [9:0]   frag_tag,
  input  desc_t        desc [8],
  input  logic         halt,
  output logic         pass_valid,
  input  logic         pass_ready,
  output pass_t        pass_out,
  output logic         busy
);

  // ===========================================================================
  // Layouts
  // ===========================================================================

  typedef struct packed {
    logic [127:0] coord;
    logic [2:0]   desc;
    logic [9:0]   tag;
  } beat_t;

  typedef struct packed {
    logic [31:0] base;
    logic [3:0]  log2_width;
    logic [3:0]  log2_height;
    logic [3:0]  last_level;
    logic [1:0]  wrap_u;
    logic [1:0]  wrap_v;
    logic        trilinear;
  } format_t;

  // Converted coordinate as ones' complement value plus carry: U = value + carry
  typedef struct packed {
    logic [COORD_W-1:0] value;
    logic               carry;
  } fixed_t;

  // Sample order u0, v0, u1, v1
  typedef struct packed {
    fixed_t [3:0] coord;
    logic [9:0]   tag;
  } fixed_beat_t;

  // Difference in three-way carry-select form, low 8 bits resolved
  typedef struct packed {
    logic [7:0] low;
    logic       low_carry;
    logic [9:0] middle;
    logic [9:0] middle_plus;
    logic       middle_carry;
    logic [9:0] high;
    logic [9:0] high_plus;
  } split_t;

  // Derivative as both differences, which gives its magnitude without a
  // negation. The sign is kept in both polarities to avoid an inverter on the
  // wide select.
  typedef struct packed {
    split_t forward;
    split_t backward;
    logic   sign;
    logic   sign_n;
  } spread_t;

  // Coordinate with the low half of U = value + carry resolved
  typedef struct packed {
    logic [13:0] high;
    logic [13:0] low;
    logic        carry;
  } partial_t;

  // ===========================================================================
  // Arithmetic
  // ===========================================================================

  // FP32 to s8.20, rounded toward minus infinity
  function automatic fixed_t to_fixed(input logic [31:0] value, input logic saturate);
    logic               sign;
    logic [7:0]         exponent;
    logic [23:0]        mantissa;
    logic [86:0]        shifted;
    logic [COORD_W-1:0] high_window;
    logic [COORD_W-1:0] low_window;
    logic [COORD_W-1:0] magnitude;
    logic               inexact;
    logic               special;
    logic               over;

    sign = value[31];
    exponent = value[30:23];
    mantissa = {1'b1, value[22:0]};

    // T = M * 2^(e - 130). After a shift by e[5:0], exponents 128 to 191 find
    // T in bits 29:2 and exponents 64 to 127 in bits 93:66. Others give 0.
    shifted = {63'b0, mantissa} << exponent[5:0];
    high_window = exponent[6] ? '0 : shifted[29:2];
    low_window = exponent[6] ? {7'b0, shifted[86:66]} : '0;
    magnitude = exponent[7] ? high_window : low_window;

    inexact = (exponent < 8'd107);
    for (int j = 0; j < 23; j++) begin
      if (value[j] && exponent < 8'(130 - j)) begin
        inexact = 1'b1;
      end
    end

    special = (exponent == 8'd0) || (exponent == 8'd255);
    if (sign) begin
      over = saturate && !special && (exponent > 8'd134 || (exponent == 8'd134 && value[22:0] != 23'b0));
    end else begin
      over = saturate && !special && (exponent >= 8'd134);
    end
    if (over) begin
      magnitude = 28'h7FFFFFF;
    end

    // A negative zero, infinity or NaN becomes ~0 + 1, which is 0
    to_fixed.value = sign ? ~magnitude : magnitude;
    to_fixed.carry = sign && (special || (!inexact && !over));
  endfunction

  // minuend - subtrahend = a + ~b + carry_a + !carry_b. The first carry is
  // folded in by a carry-save row, which keeps each block carry at most 1.
  function automatic split_t subtract(input fixed_t minuend, input fixed_t subtrahend);
    logic [COORD_W-1:0] value;
    logic [COORD_W-1:0] inverted;
    logic [COORD_W-1:0] partial;
    logic [COORD_W-1:0] shifted;
    logic [8:0]         low_sum;
    logic [10:0]        middle_sum;
    logic [10:0]        middle_plus_sum;

    value = minuend.value;
    inverted = ~subtrahend.value;
    partial = value ^ inverted ^ {27'b0, minuend.carry};
    shifted = {(value[26:0] & inverted[26:0]) | {26'b0, minuend.carry && (value[0] || inverted[0])}, 1'b0};
    low_sum = {1'b0, partial[7:0]} + {1'b0, shifted[7:0]} + {8'b0, !subtrahend.carry};
    middle_sum = {1'b0, partial[17:8]} + {1'b0, shifted[17:8]};
    middle_plus_sum = {1'b0, partial[17:8]} + {1'b0, shifted[17:8]} + 11'd1;
    subtract.low = low_sum[7:0];
    subtract.low_carry = low_sum[8];
    subtract.middle = middle_sum[9:0];
    subtract.middle_plus = middle_plus_sum[9:0];
    subtract.middle_carry = low_sum[8] ? middle_plus_sum[10] : middle_sum[10];
    subtract.high = partial[27:18] + shifted[27:18];
    subtract.high_plus = partial[27:18] + shifted[27:18] + 10'd1;
  endfunction

  function automatic logic [COORD_W-1:0] join_split(input split_t value);
    join_split = {value.middle_carry ? value.high_plus : value.high,
                  value.low_carry ? value.middle_plus : value.middle, value.low};
  endfunction

  function automatic partial_t resolve_low(input fixed_t coordinate);
    logic [14:0] low_sum;

    low_sum = {1'b0, coordinate.value[13:0]} + {14'b0, coordinate.carry};
    resolve_low.high = coordinate.value[27:14];
    resolve_low.low = low_sum[13:0];
    resolve_low.carry = low_sum[14];
  endfunction

  function automatic logic [COORD_W-1:0] resolve_high(input partial_t coordinate);
    resolve_high = {coordinate.high + {13'b0, coordinate.carry}, coordinate.low};
  endfunction

  // Left shift by log2 size, selected one-hot in two 4-way steps
  function automatic logic [39:0] scale(input logic [COORD_W-1:0] value, input logic [7:0] select);
    logic [39:0] fine;

    fine = 40'b0;
    scale = 40'b0;
    for (int n = 0; n < 4; n++) begin
      fine = fine | ({40{select[n]}} & ({12'b0, value} << n));
    end
    for (int n = 0; n < 4; n++) begin
      scale = scale | ({40{select[4 + n]}} & (fine << (4 * n)));
    end
  endfunction

  // ===========================================================================
  // Input register
  // ===========================================================================

  logic  ready_q;
  logic  accept;
  logic  in_valid;
  logic  in_take;
  beat_t in_beat;
  logic  in_clk;

  assign frag_ready = ready_q;
  assign accept = frag_valid && ready_q;

  tmu_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  // Wrap modes of every descriptor, copied next to the input register
  // The descriptor registers sit at the ring edge, and the copy keeps that
  // wire out of the conversion. It lags a write by one cycle, which the rule
  // that descriptors change only while the unit is idle allows.
  logic [7:0][1:0] copy_wrap_u;
  logic [7:0][1:0] copy_wrap_v;
  logic [7:0]      copy_trilinear;
  logic [1:0]      in_wrap_u;
  logic [1:0]      in_wrap_v;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      copy_wrap_u[n] <= desc[n].wrap_u;
      copy_wrap_v[n] <= desc[n].wrap_v;
      copy_trilinear[n] <= desc[n].trilinear;
    end
  end

  always_ff @(posedge in_clk) begin
    in_beat.coord <= frag_coord;
    in_beat.desc <= frag_desc;
    in_beat.tag <= frag_tag;
    in_wrap_u <= copy_wrap_u[frag_desc];
    in_wrap_v <= copy_wrap_v[frag_desc];
  end

  // ===========================================================================
  // FP32 conversion and quad pairing
  // ===========================================================================

  logic        second_q;
  logic        first_valid;
  logic        second_valid;
  logic        first_load;
  logic        second_load;
  logic        quad_take;
  logic        spread_valid;
  logic [1:0]  wrap_u;
  logic [1:0]  wrap_v;
  logic [1:0]  first_wrap_u;
  logic [1:0]  first_wrap_v;
  logic [7:0]  first_select;
  fixed_beat_t converted;
  fixed_beat_t first_beat;
  fixed_beat_t second_beat;
  logic        first_clk;
  logic        second_clk;

  assign quad_take = second_valid && !spread_valid;
  assign in_take = in_valid && (second_q || !first_valid || quad_take);
  assign first_load = in_take && !second_q;
  assign second_load = in_take && second_q;

  // Wrap modes of the first beat's descriptor, kept for the second beat
  assign wrap_u = second_q ? first_wrap_u : in_wrap_u;
  assign wrap_v = second_q ? first_wrap_v : in_wrap_v;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      converted.coord[i] = to_fixed(in_beat.coord[32*i +: 32], (i % 2 == 0) ? wrap_u[1] : wrap_v[1]);
    end
    converted.tag = in_beat.tag;
  end

  tmu_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_load),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  tmu_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat <= converted;
    first_wrap_u <= wrap_u;
    first_wrap_v <= wrap_v;
    first_select <= 8'b1 << in_beat.desc;
  end

  always_ff @(posedge second_clk) begin
    second_beat <= converted;
  end

  // ===========================================================================
  // Derivatives
  // ===========================================================================

  desc_t           quad_desc;
  format_t         quad_format;
  fixed_t [3:0]    pixel_u;
  fixed_t [3:0]    pixel_v;
  spread_t [3:0]   spread_next;
  spread_t [3:0]   spread;
  partial_t [3:0]  partial_u;
  partial_t [3:0]  partial_v;
  format_t         spread_format;
  logic [1:0][9:0] spread_tag;
  logic            spread_clk;
  logic [19:0]     last_mask;
  logic [7:0]      shift_u;
  logic [7:0]      shift_v;
  logic            bilinear;
  logic            pass_load;
  logic            fraction_load;

  // The rest of the descriptor is read with the derivatives, off the
  // conversion path. Software changes a descriptor only when the unit is idle.
  always_comb begin
    quad_desc = '0;
    for (int n = 0; n < 8; n++) begin
      quad_desc = quad_desc | (first_select[n] ? desc[n] : '0);
    end
  end
  assign quad_format.base = quad_desc.base;
  assign quad_format.log2_width = (quad_desc.log2_width > 4'd12) ? 4'd12 : quad_desc.log2_width;
  assign quad_format.log2_height = (quad_desc.log2_height > 4'd12) ? 4'd12 : quad_desc.log2_height;
  assign quad_format.last_level = quad_desc.last_level;
  assign quad_format.wrap_u = first_wrap_u;
  assign quad_format.wrap_v = first_wrap_v;
  assign quad_format.trilinear = quad_desc.trilinear;

  // Pixels (0, 0), (1, 0), (0, 1), (1, 1)
  assign pixel_u = {second_beat.coord[2], second_beat.coord[0], first_beat.coord[2], first_beat.coord[0]};
  assign pixel_v = {second_beat.coord[3], second_beat.coord[1], first_beat.coord[3], first_beat.coord[1]};

  // Derivative i: dux, duy, dvx, dvy
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fixed_t             minuend;
      fixed_t             subtrahend;
      logic [COORD_W-1:0] difference;

      minuend = (i < 2) ? pixel_u[1 + i] : pixel_v[i - 1];
      subtrahend = (i < 2) ? pixel_u[0] : pixel_v[0];
      spread_next[i].forward = subtract(minuend, subtrahend);
      spread_next[i].backward = subtract(subtrahend, minuend);
      difference = join_split(spread_next[i].forward);
      spread_next[i].sign = difference[27];
      spread_next[i].sign_n = !difference[27];
    end
  end

  tmu_clock_gate u_spread_gate (
    .clk       (clk),
    .enable    (quad_take),
    .scan_en   (scan_en),
    .gated_clk (spread_clk)
  );

  always_ff @(posedge spread_clk) begin
    spread <= spread_next;
    for (int p = 0; p < 4; p++) begin
      partial_u[p] <= resolve_low(pixel_u[p]);
      partial_v[p] <= resolve_low(pixel_v[p]);
    end
    spread_format <= quad_format;
    spread_tag <= {second_beat.tag, first_beat.tag};
    for (int k = 0; k < 20; k++) begin
      last_mask[k] <= (5'(k) >= {1'b0, quad_format.last_level});
    end
    shift_u <= {4'b1 << quad_format.log2_width[3:2], 4'b1 << quad_format.log2_width[1:0]};
    shift_v <= {4'b1 << quad_format.log2_height[3:2], 4'b1 << quad_format.log2_height[1:0]};
    bilinear <= !quad_format.trilinear;
  end

  // ===========================================================================
  // LOD and level selection
  // ===========================================================================

  // Only positions from 2^20 up decide the level, so the maximum of the four
  // scaled magnitudes is found as the leading one of their OR. For bilinear
  // rounding, a pair of ones two places lower also reaches a position.
  logic [3:0][COORD_W-1:0] magnitude;
  logic [39:0]             reach_u;
  logic [39:0]             reach_v;
  logic [39:0]             scaled_u;
  logic [39:0]             scaled_v;
  logic [19:0]             search;
  logic [20:0]             search_next;
  logic [3:0]              position;
  logic [3:0]              position_next;
  logic [15:0]             leading;
  logic                    reached;
  logic                    at_last;
  logic                    next_at_last;
  logic [3:0]              level_next;
  logic [3:0]              next_level;
  logic                    fraction_zero;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      magnitude[i] = ({28{spread[i].sign}} & join_split(spread[i].backward))
                     | ({28{spread[i].sign_n}} & join_split(spread[i].forward));
    end
  end

  always_comb begin
    logic [39:0] pair_u;
    logic [39:0] pair_v;

    pair_u = {12'b0, (magnitude[0] & (magnitude[0] >> 1)) | (magnitude[1] & (magnitude[1] >> 1))};
    pair_v = {12'b0, (magnitude[2] & (magnitude[2] >> 1)) | (magnitude[3] & (magnitude[3] >> 1))};
    reach_u = {12'b0, magnitude[0] | magnitude[1]};
    reach_v = {12'b0, magnitude[2] | magnitude[3]};
    reach_u = reach_u | ({40{bilinear}} & (pair_u << 2));
    reach_v = reach_v | ({40{bilinear}} & (pair_v << 2));
  end

  // Position k of the search is reached when some M >= 2^(20 + k)
  assign scaled_u = scale({reach_u[27:8], 8'b0}, shift_u);
  assign scaled_v = scale({reach_v[27:8], 8'b0}, shift_v);
  assign search = scaled_u[39:20] | scaled_v[39:20];
  assign search_next = {search[19:1], 2'b11};

  // Levels stop at 15, so positions from 16 up only count as reaching the
  // last level, and the search for the leading one covers 16 positions.
  always_comb begin
    position = 4'd0;
    position_next = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (search[k]) begin
        position = 4'(k);
      end
      if (search_next[k]) begin
        position_next = 4'(k);
      end
      leading[k] = search[k] && (search[15:0] >> (k + 1)) == 16'b0;
    end
    reached = (search != 20'b0);
    at_last = (search & last_mask) != 20'b0;
    next_at_last = (search_next[19:0] & last_mask) != 20'b0 || search_next[20];
  end

  assign level_next = at_last ? spread_format.last_level : position;
  assign next_level = next_at_last ? spread_format.last_level : position_next;
  assign fraction_zero = !reached || at_last;

  // ===========================================================================
  // Trilinear fraction
  // ===========================================================================

  // The fraction is the eight bits below the leading one of the largest
  // scaled magnitude, found a cycle after the level. Trilinear quads spend
  // that cycle here while the derivatives stay held.
  logic             fraction_valid;
  logic [3:0][23:0] window_next;
  logic [3:0][23:0] window;
  logic [15:0]      window_leading;
  logic             window_zero;
  logic             fraction_clk;
  logic [3:0][8:0]  candidate;
  logic [5:0]       greater;
  logic [3:0]       pick;
  logic [7:0]       fraction;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [39:0] scaled;

      scaled = scale(magnitude[i], (i < 2) ? shift_u : shift_v);
      window_next[i] = scaled[35:12];
    end
  end

  tmu_clock_gate u_fraction_gate (
    .clk       (clk),
    .enable    (fraction_load),
    .scan_en   (scan_en),
    .gated_clk (fraction_clk)
  );

  always_ff @(posedge fraction_clk) begin
    window <= window_next;
    window_leading <= leading;
    window_zero <= fraction_zero;
  end

  // Nine bits from the leading position down, one-hot selected
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = 9'b0;
      for (int k = 0; k < 16; k++) begin
        candidate[i] = candidate[i] | (window_leading[k] ? window[i][k +: 9] : 9'b0);
      end
    end
  end

  assign greater[0] = candidate[0] >= candidate[1];
  assign greater[1] = candidate[0] >= candidate[2];
  assign greater[2] = candidate[0] >= candidate[3];
  assign greater[3] = candidate[1] >= candidate[2];
  assign greater[4] = candidate[1] >= candidate[3];
  assign greater[5] = candidate[2] >= candidate[3];

  assign pick[0] = greater[0] && greater[1] && greater[2];
  assign pick[1] = !greater[0] && greater[3] && greater[4];
  assign pick[2] = !greater[1] && !greater[3] && greater[5];
  assign pick[3] = !greater[2] && !greater[4] && !greater[5];

  always_comb begin
    fraction = 8'd0;
    for (int i = 0; i < 4; i++) begin
      fraction = fraction | (pick[i] ? candidate[i][7:0] : 8'd0);
    end
    if (window_zero) begin
      fraction = 8'd0;
    end
  end

  // ===========================================================================
  // Pass register
  // ===========================================================================

  logic                    pass_valid_q;
  logic                    pass_clk;
  logic [3:0][COORD_W-1:0] pass_u;
  logic [3:0][COORD_W-1:0] pass_v;
  format_t                 pass_format;
  logic [1:0][9:0]         pass_tag;
  logic [7:0]              pass_lod_frac;
  logic [3:0]              pass_next_level;
  logic [3:0]              level_q;
  logic [1:0]              kind_q;
  logic                    pass_advance;
  logic                    pass_done;

  assign pass_load = spread_valid && !pass_valid_q && (!spread_format.trilinear || fraction_valid);
  assign fraction_load = spread_valid && spread_format.trilinear && !fraction_valid;

  tmu_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (pass_load),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    for (int p = 0; p < 4; p++) begin
      pass_u[p] <= resolve_high(partial_u[p]);
      pass_v[p] <= resolve_high(partial_v[p]);
    end
    pass_format <= spread_format;
    pass_tag <= spread_tag;
    pass_lod_frac <= spread_format.trilinear ? fraction : 8'd0;
    pass_next_level <= next_level;
  end

  assign pass_advance = pass_valid_q && pass_ready && (kind_q == PASS_FIRST);
  assign pass_done = pass_valid_q && pass_ready && (kind_q != PASS_FIRST);

  assign pass_valid = pass_valid_q;
  assign pass_out.u = pass_u;
  assign pass_out.v = pass_v;
  assign pass_out.base = pass_format.base;
  assign pass_out.log2_width = pass_format.log2_width;
  assign pass_out.log2_height = pass_format.log2_height;
  assign pass_out.wrap_u = pass_format.wrap_u;
  assign pass_out.wrap_v = pass_format.wrap_v;
  assign pass_out.level = level_q;
  assign pass_out.lod_frac = pass_lod_frac;
  assign pass_out.kind = kind_q;
  assign pass_out.tag = pass_tag;

  // ===========================================================================
  // Lane pacing
  // ===========================================================================

  // owed counts the lane cycles booked beyond the hit schedule of a quad
  // whose second beat is accepted now. It falls by one every cycle rather
  // than on bank reads, so that records waiting on a miss do not stop the
  // input and lookups still run ahead. A first beat is taken only while it
  // is at most 1, which keeps a hit within 22 cycles of its acceptance.
  logic       port_second;
  logic       quad_trilinear;
  logic       quad_close;
  logic [3:0] owed;
  logic [3:0] owed_next;
  logic       owed_low_next;

  assign port_second = second_q ^ in_valid;
  assign quad_close = accept && port_second;

  // Bilinear quad 4 lane cycles, trilinear 8 plus the fraction cycle
  always_comb begin
    if (quad_close) begin
      owed_next = owed + (quad_trilinear ? 4'd8 : 4'd3);
    end else if (owed != 4'd0) begin
      owed_next = owed - 4'd1;
    end else begin
      owed_next = 4'd0;
    end
  end

  assign owed_low_next = (owed_next <= 4'd1);

  always_ff @(posedge clk) begin
    if (accept && !port_second) begin
      quad_trilinear <= copy_trilinear[frag_desc];
    end
  end

  // ===========================================================================
  // Control
  // ===========================================================================

  logic in_valid_next;
  logic second_q_next;
  logic first_valid_next;
  logic second_valid_next;
  logic spread_valid_next;
  logic fraction_valid_next;
  logic pass_valid_next;
  logic in_take_next;
  logic quad_open_next;

  assign in_valid_next = accept || (in_valid && !in_take);
  assign second_q_next = second_q ^ in_take;
  assign first_valid_next = first_load || (first_valid && !quad_take);
  assign second_valid_next = second_load || (second_valid && !quad_take);
  assign spread_valid_next = spread_valid ? !pass_load : quad_take;
  assign fraction_valid_next = fraction_valid ? !pass_load : fraction_load;
  assign pass_valid_next = pass_valid_q ? !pass_done : pass_load;

  // Ready is set only when the beat it admits can leave the input register
  // in the next cycle, so no skid buffer is needed. A halt therefore drops
  // ready one cycle after it rises.
  assign in_take_next = in_valid_next && (second_q_next || !first_valid_next
                        || (second_valid_next && !spread_valid_next));

  // A halt waits for the second beat of a quad whose first beat is in,
  // because a lone first beat would keep the block busy until the halt ends.
  assign quad_open_next = second_q_next ^ in_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_valid <= 1'b0;
      second_q <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      spread_valid <= 1'b0;
      fraction_valid <= 1'b0;
      pass_valid_q <= 1'b0;
      owed <= 4'd0;
      level_q <= 4'd0;
      kind_q <= PASS_BILINEAR;
      busy <= 1'b0;
    end else begin
      ready_q <= (!in_valid_next || in_take_next) && !(halt && !quad_open_next)
                 && (quad_open_next || owed_low_next);
      in_valid <= in_valid_next;
      second_q <= second_q_next;
      first_valid <= first_valid_next;
      second_valid <= second_valid_next;
      spread_valid <= spread_valid_next;
      fraction_valid <= fraction_valid_next;
      pass_valid_q <= pass_valid_next;
      owed <= owed_next;
      if (pass_load) begin
        level_q <= level_next;
        kind_q <= spread_format.trilinear ? PASS_FIRST : PASS_BILINEAR;
      end else if (pass_advance) begin
        level_q <= pass_next_level;
        kind_q <= PASS_SECOND;
      end
      busy <= in_valid_next || first_valid_next || second_valid_next || spread_valid_next
              || pass_valid_next;
    end
  end

endmodule
