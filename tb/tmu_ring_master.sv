// ===========================================================================
// tmu_ring_master.sv - register ring master and frame checker
// ===========================================================================

module tmu_ring_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        in_valid,
  input  logic [15:0] in_data
);

  localparam logic [1:0] OP_NONE   = 2'b00;
  localparam logic [1:0] OP_READ   = 2'b01;
  localparam logic [1:0] OP_WRITE  = 2'b10;
  localparam logic [1:0] OP_SERVED = 2'b11;

  localparam int MAX_FLITS  = 32;
  localparam int MAX_FRAMES = 8;

  longint unsigned random_state = 64'h2545F4914F6CDD1D;
  int              frames       = 0;

  // Frames sent and frames returned
  logic [15:0] sent        [MAX_FRAMES][MAX_FLITS];
  logic [31:0] sent_data   [MAX_FRAMES];
  int          sent_length [MAX_FRAMES];
  int          sent_edge   [MAX_FRAMES];
  int          sent_count = 0;

  logic [15:0] received        [MAX_FRAMES][MAX_FLITS];
  int          received_length [MAX_FRAMES];
  int          received_edge   [MAX_FRAMES];
  int          received_count  = 0;
  logic [15:0] collect         [MAX_FLITS];
  int          collect_length  = 0;
  int          collect_edge    = 0;
  int          edges           = 0;

  // Every flit seen on the ring output while capture is set, with its edge, also in reset
  bit          capture         = 1'b0;
  logic [15:0] captured_data   [$];
  int          captured_edge   [$];

  // Flits of a frame sent as given, and the edge at which the node takes its first flit
  logic [15:0] raw_frame       [MAX_FLITS];
  bit          raw_mode        = 1'b0;
  int          header_edge     = 0;

  initial begin
    longint unsigned seed_value;
    seed_value = 0;
    if ($value$plusargs("seed=%d", seed_value)) begin
      random_state = random_state ^ (seed_value * 64'hBF58476D1CE4E5B9);
    end
    out_valid = 1'b0;
    out_data = '0;
  end

  function automatic logic [15:0] random_flit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[15:0];
  endfunction

  function automatic void fail(input string message);
    $display("BENCH FAIL ring: %s (at %0.1f ns)", message, $realtime);
    $finish;
  endfunction

  // ===========================================================================
  // Returned frames, delimited by idle cycles
  // ===========================================================================

  always @(posedge clk) begin
    edges++;
    if (capture && in_valid) begin
      captured_data.push_back(in_data);
      captured_edge.push_back(edges);
    end
    if (!rst_n) begin
      collect_length = 0;
    end else if (in_valid) begin
      if (collect_length == 0) begin
        collect_edge = edges;
      end
      if (collect_length < MAX_FLITS) begin
        collect[collect_length] = in_data;
      end
      collect_length++;
    end else if (collect_length > 0) begin
      if (received_count >= MAX_FRAMES) begin
        fail("too many frames returned");
      end
      for (int i = 0; i < MAX_FLITS; i++) begin
        received[received_count][i] = collect[i];
      end
      received_length[received_count] = collect_length;
      received_edge[received_count] = collect_edge;
      received_count++;
      collect_length = 0;
    end
  end

  // ===========================================================================
  // Sending
  // ===========================================================================

  // Header and data slots of a frame; the padding is drawn as it is sent
  task automatic build(input logic [1:0] op, input logic [5:0] hop, input logic [7:0] addr,
                       input logic [31:0] data, input int length);
    if (sent_count >= MAX_FRAMES) begin
      fail("too many frames outstanding");
    end
    sent[sent_count][0] = {op, hop, addr};
    sent_data[sent_count] = data;
    sent_length[sent_count] = length;
    sent_count++;
  endtask

  // Drives flits of a frame and then one idle cycle. Flits change on the falling edge, because a
  // value that a task drives on the rising edge can reach the design's registers in the same edge.
  task automatic transmit(input int index, input int flits);
    logic [15:0] flit;
    for (int i = 0; i < flits; i++) begin
      flit = random_flit();
      if (i == 0) begin
        flit = sent[index][0];
      end else if (sent[index][0][15:14] == OP_WRITE && i == 14) begin
        flit = sent_data[index][15:0];
      end else if (sent[index][0][15:14] == OP_WRITE && i == 15) begin
        flit = sent_data[index][31:16];
      end else if (i == 16) begin

        // Looks like a write header, which must pass unchanged
        flit = {OP_WRITE, 6'd0, sent[index][0][7:0]};
      end
      if (raw_mode) begin
        flit = raw_frame[i];
      end
      sent[index][i] = flit;
      @(negedge clk);
      out_valid = 1'b1;
      out_data = flit;
      if (i == 0) begin
        sent_edge[index] = edges;
        header_edge = edges + 1;
      end
    end
    @(negedge clk);
    out_valid = 1'b0;
    out_data = '0;
  endtask

  task automatic wait_returned(input int count);
    int waited;
    waited = 0;
    while (received_count < count) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("%0d of %0d frames returned", received_count, count));
      end
    end
  endtask

  function automatic void forget();
    sent_count = 0;
    received_count = 0;
  endfunction

  // ===========================================================================
  // Checking
  // ===========================================================================

  // Returns the data slots of returned frame index
  function automatic logic [31:0] check(input int index);
    logic [15:0] header;
    logic [15:0] expected;
    logic [1:0]  op;
    logic [5:0]  hop;
    bit          served;

    header = sent[index][0];
    op = header[15:14];
    hop = header[13:8];
    served = (op == OP_READ || op == OP_WRITE) && hop == 6'd0;
    if (received_length[index] != sent_length[index]) begin
      fail($sformatf("header %h: %0d flits sent, %0d returned", header, sent_length[index],
                     received_length[index]));
    end

    // A flit driven after rising edge n is taken on edge n + 1 and seen back on edge n + 2
    if (received_edge[index] != sent_edge[index] + 2) begin
      fail($sformatf("header %h returned after %0d ring cycles, expected 1", header,
                     received_edge[index] - sent_edge[index] - 1));
    end

    // Header
    expected = header;
    if (served) begin
      expected[15:14] = OP_SERVED;
    end else if (op == OP_READ || op == OP_WRITE) begin
      expected[13:8] = hop - 6'd1;
    end
    if (received[index][0] != expected) begin
      fail($sformatf("header %h returned as %h, expected %h", header, received[index][0], expected));
    end

    // Padding, extra flits and data slots
    for (int i = 1; i < sent_length[index] && i < MAX_FLITS; i++) begin
      if (!(served && op == OP_READ && (i == 14 || i == 15))) begin
        if (received[index][i] != sent[index][i]) begin
          fail($sformatf("header %h: flit %0d sent %h, returned %h", header, i, sent[index][i],
                         received[index][i]));
        end
      end
    end
    frames++;
    return {received[index][15], received[index][14]};
  endfunction

  // ===========================================================================
  // Accesses
  // ===========================================================================

  // One process sends every frame, so that the frame code exists once
  localparam int JOB_ACCESS     = 0;
  localparam int JOB_WRITE_READ = 1;
  localparam int JOB_ABANDON    = 2;
  localparam int JOB_RAW        = 3;

  bit          job_valid  = 1'b0;
  int          job_kind   = JOB_ACCESS;
  logic [1:0]  job_op     = OP_NONE;
  logic [5:0]  job_hop    = '0;
  logic [7:0]  job_addr   = '0;
  logic [31:0] job_data   = '0;
  int          job_length = 16;
  logic [31:0] job_result = '0;

  initial begin
    logic [31:0] ignored;
    forever begin
      wait (job_valid);
      forget();
      case (job_kind)
        JOB_WRITE_READ: begin
          build(OP_WRITE, 6'd0, job_addr, job_data, 16);
          build(OP_READ, 6'd0, job_addr, 32'd0, 16);
          transmit(0, 16);
          transmit(1, 16);
          wait_returned(2);
          ignored = check(0);
          job_result = check(1);
        end
        JOB_ABANDON: begin
          build(job_op, 6'd0, job_addr, job_data, 16);
          transmit(0, job_length);
        end
        JOB_RAW: begin
          build(raw_frame[0][15:14], raw_frame[0][13:8], raw_frame[0][7:0], 32'd0, job_length);
          raw_mode = 1'b1;
          transmit(0, job_length);
          raw_mode = 1'b0;
        end
        default: begin
          build(job_op, job_hop, job_addr, job_data, job_length);
          transmit(0, job_length);
          wait_returned(1);
          job_result = check(0);
        end
      endcase
      if (job_kind != JOB_ABANDON && job_kind != JOB_RAW) begin
        forget();
      end
      job_valid = 1'b0;
    end
  end

  task automatic run_job(input int kind, input logic [1:0] op, input logic [5:0] hop,
                         input logic [7:0] addr, input logic [31:0] data, input int length,
                         output logic [31:0] result);
    job_kind = kind;
    job_op = op;
    job_hop = hop;
    job_addr = addr;
    job_data = data;
    job_length = length;
    job_valid = 1'b1;
    while (job_valid) begin
      @(posedge clk);
    end
    result = job_result;
  endtask

  task automatic access(input logic [1:0] op, input logic [5:0] hop, input logic [7:0] addr,
                        input logic [31:0] data, input int length, output logic [31:0] read_data);
    run_job(JOB_ACCESS, op, hop, addr, data, length, read_data);
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] read_data);
    run_job(JOB_ACCESS, OP_READ, 6'd0, addr, 32'd0, 16, read_data);
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    run_job(JOB_ACCESS, OP_WRITE, 6'd0, addr, data, 16, ignored);
  endtask

  // Write and read of one address in consecutive frames, one idle cycle apart
  task automatic write_read(input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data);
    run_job(JOB_WRITE_READ, OP_WRITE, 6'd0, addr, data, 16, read_data);
  endtask

  // The flits of raw_frame as they stand; nothing is expected back
  task automatic send_raw(input int flits);
    logic [31:0] ignored;
    run_job(JOB_RAW, OP_NONE, 6'd0, 8'd0, 32'd0, flits, ignored);
  endtask

  // The first flits of a frame; nothing is expected back
  task automatic abandon(input logic [1:0] op, input logic [7:0] addr, input logic [31:0] data,
                         input int flits);
    logic [31:0] ignored;
    run_job(JOB_ABANDON, op, 6'd0, addr, data, flits, ignored);
  endtask

endmodule
