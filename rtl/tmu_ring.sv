// ===========================================================================
// tmu_ring.sv - register ring node and request side of handshake
// ===========================================================================

module tmu_ring (
  input  logic        clk,
  input  logic        rst_n,

  // Ring flits
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,

  // Core-domain handshake
  output logic        request,
  output logic [7:0]  addr,
  output logic [31:0] write_data,
  output logic        write,
  input  logic        ack_async,
  input  logic [31:0] read_data,
  input  logic        core_active_async
);

  localparam logic [1:0] OP_READ   = 2'b01;
  localparam logic [1:0] OP_WRITE  = 2'b10;
  localparam logic [1:0] OP_SERVED = 2'b11;

  // ===========================================================================
  // Frame position
  // ===========================================================================
  // previous_valid follows the ring also during a reset, so that the first
  // flit after the reset is a header only if an idle cycle came before it.
  logic       previous_valid;
  logic       framing;
  logic [3:0] flit;
  logic       header;
  logic       data_low;
  logic       data_high;

  assign header    = in_valid && !previous_valid;
  assign data_low  = in_valid && framing && (flit == 4'd14);
  assign data_high = in_valid && framing && (flit == 4'd15);

  always_ff @(posedge clk) begin
    previous_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing <= 1'b0;
      flit    <= '0;
    end else begin
      if (header) begin
        framing <= 1'b1;
        flit    <= 4'd1;
      end else if (!in_valid || data_high) begin
        framing <= 1'b0;
      end else begin
        flit <= flit + 1'b1;
      end
    end
  end

  // ===========================================================================
  // Header decode
  // ===========================================================================
  logic       access_header;
  logic       serve_header;
  logic       serving;
  logic       serving_write;
  logic       substitute;

  assign access_header = header && ((in_data[15:14] == OP_READ) || (in_data[15:14] == OP_WRITE));
  assign serve_header  = access_header && (in_data[13:8] == 6'd0);

  // ===========================================================================
  // Access of the served frame
  // ===========================================================================
  logic        pending;
  logic        frame_write;
  logic [7:0]  frame_addr;
  logic [31:0] frame_data;

  always_ff @(posedge clk) begin
    if (serve_header) begin
      frame_write <= in_data[15:14] == OP_WRITE;
      frame_addr  <= in_data[7:0];
    end
    if (data_low) begin
      frame_data[15:0] <= in_data;
    end
    if (data_high) begin
      frame_data[31:16] <= in_data;
    end
  end

  // ===========================================================================
  // Handshake
  // ===========================================================================
  logic        ack;
  logic        core_active;
  logic        start;
  logic        complete;
  logic        stale;
  logic        read_ready;
  logic [31:0] read_value;

  tmu_sync u_ack_sync (
    .clk (clk),
    .d   (ack_async),
    .q   (ack)
  );

  tmu_sync u_active_sync (
    .clk (clk),
    .d   (core_active_async),
    .q   (core_active)
  );

  assign start    = pending && !request && !ack;
  assign complete = (request && (ack || !core_active)) || (start && !core_active);

  // addr, write_data and write change only at a start, which waits until
  // both request and the synchronized acknowledge are low.
  always_ff @(posedge clk) begin
    if (start) begin
      addr       <= frame_addr;
      write_data <= frame_data;
      write      <= frame_write;
    end
    if (complete) begin
      read_value <= (request && core_active) ? read_data : '0;
    end
  end

  // A ring reset clears request only once the synchronized acknowledge is
  // low. A handshake that the core has answered then ends in order after the
  // reset, and stale keeps its result out of the next frame. An access that
  // starts in a cycle takes its own result, even when it completes at once
  // (core in reset) while stale, cleared at the end of that cycle, is set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!ack) begin
        request <= 1'b0;
      end
      pending       <= 1'b0;
      serving       <= 1'b0;
      serving_write <= 1'b0;
      stale         <= 1'b1;
      read_ready    <= 1'b0;
      substitute    <= 1'b0;
    end else begin
      if (start) begin
        request <= core_active;
      end else if (complete) begin
        request <= 1'b0;
      end

      if (serve_header) begin
        pending <= in_data[15:14] == OP_READ;
      end else if (data_high && serving && serving_write) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end

      if (header) begin
        serving       <= serve_header;
        serving_write <= in_data[15:14] == OP_WRITE;
      end

      if (serve_header) begin
        stale <= request || start;
      end else if (start) begin
        stale <= 1'b0;
      end

      if (serve_header) begin
        read_ready <= 1'b0;
      end else if (complete && (start || !stale)) begin
        read_ready <= !(start ? frame_write : write);
      end

      if (data_low) begin
        substitute <= serving && !serving_write && read_ready;
      end
    end
  end

  // ===========================================================================
  // Flit output
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= in_valid;
      if (serve_header) begin
        out_data <= {OP_SERVED, in_data[13:0]};
      end else if (access_header) begin
        out_data <= {in_data[15:14], in_data[13:8] - 6'd1, in_data[7:0]};
      end else if (data_low && serving && !serving_write && read_ready) begin
        out_data <= read_value[15:0];
      end else if (data_high && substitute) begin
        out_data <= read_value[31:16];
      end else begin
        out_data <= in_data;
      end
    end
  end

endmodule
