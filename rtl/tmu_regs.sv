// ===========================================================================
// tmu_regs.sv - core-domain registers, counters and handshake
// ===========================================================================

module tmu_regs
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Ring handshake
  input  logic        request_async,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  input  logic        write,
  output logic        ack,
  output logic [31:0] read_data,
  output logic        core_active,

  // Configuration
  output desc_t       desc [8],
  output logic        input_stop,
  output logic        sweep_start,

  // Status and events
  input  logic        sweep,
  input  logic        idle,
  input  logic        input_stopped,
  input  logic [3:0]  credits,
  input  logic [1:0]  event_miss,
  input  logic        event_fill_error,
  input  logic        event_dropped,
  input  logic        event_held,
  input  logic        event_sample
);

  // Register word addresses
  // The four counters follow STATUS in the order samples, misses, errors,
  // held.
  localparam logic [7:0] ADDR_CONTROL = 8'h10;
  localparam logic [7:0] ADDR_STATUS  = 8'h11;
  localparam logic [7:0] ADDR_COUNT   = 8'h12;

  // ===========================================================================
  // Handshake
  // ===========================================================================
  // The rising request is decoded into select and strobe flops, the access
  // is done in the next cycle, and ack rises one cycle after read_data is
  // loaded.
  logic request;
  logic request_seen;
  logic access;
  logic perform;
  logic performed;

  tmu_sync u_request_sync (
    .clk (clk),
    .d   (request_async),
    .q   (request)
  );

  assign access = request && !request_seen;

  // request_seen resets to 1 so that a request still high from before a core
  // reset is not taken as a new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
      perform      <= 1'b0;
      performed    <= 1'b0;
      ack          <= 1'b0;
      core_active  <= 1'b0;
    end else begin
      request_seen <= request;
      perform      <= access;
      performed    <= perform;
      ack          <= request && (ack || performed);
      core_active  <= 1'b1;
    end
  end

  // ===========================================================================
  // Address decode
  // ===========================================================================
  // Read selects hold until the next access. Write strobes are one-cycle
  // pulses in the perform cycle, so that each drives its register directly.
  // A core reset holds every strobe high with a write value of zero, which
  // clears the registers through their write path without a reset term.
  logic [7:0]  select_base;
  logic [7:0]  select_format;
  logic        select_control;
  logic        select_status;
  logic [3:0]  select_count;
  logic [7:0]  write_base;
  logic [7:0]  write_format;
  logic        write_control;
  logic        write_status;
  logic [3:0]  write_count;
  logic        clearing;
  logic [31:0] write_value;

  for (genvar n = 0; n < 8; n++) begin : g_select_desc
    always_ff @(posedge clk) begin
      if (access) begin
        select_base[n]   <= addr == 8'(2 * n);
        select_format[n] <= addr == 8'(2 * n + 1);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_base[n]   <= 1'b1;
        write_format[n] <= 1'b1;
      end else begin
        write_base[n]   <= access && write && (addr == 8'(2 * n));
        write_format[n] <= access && write && (addr == 8'(2 * n + 1));
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_select_count
    always_ff @(posedge clk) begin
      if (access) begin
        select_count[n] <= addr == ADDR_COUNT + 8'(n);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_count[n] <= 1'b1;
      end else begin
        write_count[n] <= access && write && (addr == ADDR_COUNT + 8'(n));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      select_control <= addr == ADDR_CONTROL;
      select_status  <= addr == ADDR_STATUS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_control <= 1'b1;
      write_status  <= 1'b1;
      clearing      <= 1'b1;
    end else begin
      write_control <= access && write && (addr == ADDR_CONTROL);
      write_status  <= access && write && (addr == ADDR_STATUS);
      clearing      <= 1'b0;
    end
  end

  assign write_value = clearing ? '0 : write_data;

  // ===========================================================================
  // Descriptors and control
  // ===========================================================================
  // The format word is held as written (bits 16:0), which is also the
  // low part of desc_t.
  logic [7:0][31:0] base;
  logic [7:0][16:0] format;
  logic             halt;

  for (genvar n = 0; n < 8; n++) begin : g_descriptor
    always_ff @(posedge clk) begin
      if (write_base[n]) begin
        base[n] <= write_value;
      end
      if (write_format[n]) begin
        format[n] <= write_value[16:0];
      end
    end

    assign desc[n] = {base[n], format[n]};
  end

  always_ff @(posedge clk) begin
    if (write_control) begin
      halt <= write_value[0];
    end
  end

  // ===========================================================================
  // Invalidation
  // ===========================================================================
  // The sweep starts once the input is stopped and the block is empty.
  // sweeping marks the sweep as this invalidation's own, so that a sweep
  // after a core reset does not read as one.
  logic invalidate_pending;
  logic sweeping;
  logic invalidating;

  assign invalidating = invalidate_pending || sweep_start || (sweeping && sweep);
  assign input_stop   = halt || invalidate_pending || sweep_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_pending <= 1'b0;
      sweep_start        <= 1'b0;
      sweeping           <= 1'b0;
    end else begin
      if (write_control && write_value[1] && !invalidating) begin
        invalidate_pending <= 1'b1;
      end else if (input_stopped && idle) begin
        invalidate_pending <= 1'b0;
      end
      sweep_start <= invalidate_pending && input_stopped && idle;
      sweeping    <= sweep_start || (sweeping && sweep);
    end
  end

  // ===========================================================================
  // Status and counters
  // ===========================================================================
  // write_status is the registered status write strobe. It clears DROPPED
  // in place of the event of its cycle.
  logic [7:0]       dropped;
  logic [3:0][31:0] count;
  logic [3:0][1:0]  increment;

  assign increment[0] = {1'b0, event_sample};
  assign increment[1] = event_miss;
  assign increment[2] = {1'b0, event_fill_error};
  assign increment[3] = {1'b0, event_held};

  always_ff @(posedge clk) begin
    if (write_status) begin
      dropped <= '0;
    end else if (event_dropped && (dropped != 8'hff)) begin
      dropped <= dropped + 1'b1;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_count
    always_ff @(posedge clk) begin
      if (write_count[n]) begin
        count[n] <= '0;
      end else begin
        count[n] <= count[n] + {30'd0, increment[n]};
      end
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================
  logic [31:0]       read_value;
  logic [21:0][31:0] source;
  logic [21:0]       source_select;
  logic [31:0][21:0] source_bit;

  for (genvar n = 0; n < 8; n++) begin : g_source_desc
    assign source[2 * n]            = base[n];
    assign source[2 * n + 1]        = {15'd0, format[n]};
    assign source_select[2 * n]     = select_base[n];
    assign source_select[2 * n + 1] = select_format[n];
  end

  assign source[16]        = {31'd0, halt};
  assign source[17]        = {16'd0, dropped, credits, invalidating, idle, sweep, 1'b0};
  assign source_select[16] = select_control;
  assign source_select[17] = select_status;

  for (genvar n = 0; n < 4; n++) begin : g_source_count
    assign source[18 + n]        = count[n];
    assign source_select[18 + n] = select_count[n];
  end

  for (genvar j = 0; j < 22; j++) begin : g_source
    for (genvar i = 0; i < 32; i++) begin : g_bit
      assign source_bit[i][j] = source_select[j] && source[j][i];
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_read
    assign read_value[i] = |source_bit[i];
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      read_data <= read_value;
    end
  end

endmodule
