// Query dispatch
`default_nettype none

// Queue depth a partition, a power of two, unless the build names another
`ifndef KNN_QUEUE_DEPTH
`define KNN_QUEUE_DEPTH 4
`endif

module knn_dispatch #(
  parameter DEPTH = `KNN_QUEUE_DEPTH
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         stop,
  input  wire         flush,
  input  wire         qry_valid,
  output wire         qry_ready,
  input  wire [95:0]  qry_data,
  output reg          accepted,
  output wire [7:0]   pq_valid,
  input  wire [7:0]   pq_ready,
  output wire [743:0] pq_data
);

  reg        ready;
  reg        head_valid;
  reg        spare_valid;
  reg [95:0] head_query;
  reg [95:0] spare_query;
  reg [7:0]  part_ready;

  wire accept = qry_valid & ready;

  // split row into partition and local row
  wire [2:0]  target = head_query[87:85];
  wire [92:0] entry = {head_query[95:88], head_query[84:0]};

  wire [7:0] queue_full;
  wire [7:0] queue_send;
  wire       room = ~queue_full[target] | queue_send[target];

  wire take = head_valid & ~flush & room;
  wire head_free = ~head_valid | take;
  wire spare_next = ~head_free & (spare_valid | accept);

  // register partition ready
  always @(posedge clk) begin
    if (!rst_n)
      part_ready <= 8'd0;
    else
      part_ready <= pq_ready;
  end

  // update skid state
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free)
        head_valid <= spare_valid | accept;
      spare_valid <= spare_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      accepted <= 1'b0;
    end else begin
      ready <= ~spare_next & ~stop & ~flush;
      accepted <= accept;
    end
  end

  assign qry_ready = ready;

  // load skid data
  wire head_clock;
  wire spare_clock;

  knn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free & (spare_valid | qry_valid)),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  knn_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (~spare_valid & qry_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always @(posedge head_clock)
    head_query <= spare_valid ? spare_query : qry_data;

  always @(posedge spare_clock)
    spare_query <= qry_data;

  // per-partition queues
  localparam POINTER = $clog2(DEPTH);

  genvar part;
  genvar slot;

  generate
    for (part = 0; part < 8; part = part + 1) begin : g_queue
      reg  [POINTER-1:0]  write_pointer;
      reg  [POINTER-1:0]  read_pointer;
      reg  [POINTER:0]    count;
      wire [93*DEPTH-1:0] slots;

      // An empty queue passes the head query straight to the output register.
      wire queued_send = (count != 0) & part_ready[part] & ~flush;
      wire bypass = (count == 0) & part_ready[part] & take & (target == part);
      wire send = queued_send | bypass;
      wire push = take & (target == part) & ~bypass;

      assign queue_full[part] = count[POINTER];
      assign queue_send[part] = queued_send;

      // store queries
      for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
        reg  [92:0] query;
        wire        slot_clock;

        knn_clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (push & (write_pointer == slot)),
          .test_enable (scan_en),
          .gated_clk   (slot_clock)
        );

        always @(posedge slot_clock)
          query <= entry;

        assign slots[93*slot +: 93] = query;
      end

      // advance pointers
      always @(posedge clk) begin
        if (!rst_n || flush) begin
          write_pointer <= 0;
          read_pointer <= 0;
          count <= 0;
        end else begin
          if (push)
            write_pointer <= write_pointer + 1'b1;
          if (queued_send)
            read_pointer <= read_pointer + 1'b1;
          if (push && !queued_send)
            count <= count + 1'b1;
          else if (queued_send && !push)
            count <= count - 1'b1;
        end
      end

      // send the oldest query
      reg  [92:0] out_query;
      wire        out_clock;

      knn_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (out_clock)
      );

      always @(posedge out_clock)
        out_query <= (count == 0) ? entry : slots[93*read_pointer +: 93];

      reg out_valid;

      always @(posedge clk) begin
        if (!rst_n)
          out_valid <= 1'b0;
        else
          out_valid <= send;
      end

      assign pq_valid[part] = out_valid;
      assign pq_data[93*part +: 93] = out_query;
    end
  endgenerate

endmodule

`default_nettype wire
