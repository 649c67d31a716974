// Dimity-KNN top level
`default_nettype none

module knn_top (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        scan_clk,
  input  wire        pt_valid,
  output wire        pt_ready,
  input  wire [79:0] pt_data,
  input  wire        qry_valid,
  output wire        qry_ready,
  input  wire [95:0] qry_data,
  output wire        res_valid,
  input  wire        res_ready,
  output wire [47:0] res_data,
  output wire        res_last,
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,
  input  wire        scan_mode,
  input  wire        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [39:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [39:0] scan_out
);

  // select clock roots
  wire core_clock;
  wire bus_clock;

  knn_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clock)
  );

  knn_clock_mux u_bus_clock_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (bus_clock)
  );

  // synchronize core reset
  wire core_reset_n;

  knn_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_reset_n)
  );

  // Give each partition its own reset flop, placed near it. The keep stops synthesis from merging the eight.
  wire [7:0] part_rst_n;

  genvar part;

  generate
    for (part = 0; part < 8; part = part + 1) begin : g_part_reset
      reg retimed_rst_n;

      (* keep *)
      always @(posedge core_clock)
        retimed_rst_n <= core_reset_n;

      assign part_rst_n[part] = retimed_rst_n;
    end
  endgenerate

  // spine signals
  wire [7:0]   pw_valid;
  wire [7:0]   pw_ready;
  wire [31:0]  pw_ring;
  wire [63:0]  pw_data;
  wire [7:0]   pq_valid;
  wire [7:0]   pq_ready;
  wire [743:0] pq_data;
  wire [7:0]   pr_valid;
  wire [7:0]   pr_ready;
  wire [383:0] pr_data;
  wire [7:0]   pr_last;
  wire         mbist_start;
  wire [7:0]   mbist_done;
  wire [79:0]  mbist_fail;
  wire [79:0]  part_mbist_fail;
  wire [7:0]   order_error;
  wire [15:0]  order_gray;

  // BIST control signals
  wire        port_stop;
  wire        flush;
  wire        running;
  wire        query_accepted;
  wire        stream_open;
  wire        stream_end;
  wire        bist_req;
  wire        bist_ack;
  wire [79:0] fail_result;
  wire [15:0] dropped_result;

  // Port handshakes are held low from the edge at which the synchronized reset asserts.
  wire ingress_ready;
  wire dispatch_ready;
  wire collect_valid;

  assign pt_ready = ingress_ready & core_reset_n;
  assign qry_ready = dispatch_ready & core_reset_n;
  assign res_valid = collect_valid & core_reset_n;

  knn_ingress u_ingress (
    .clk      (core_clock),
    .rst_n    (core_reset_n),
    .scan_en  (scan_en),
    .stop     (port_stop),
    .flush    (flush),
    .pt_valid (pt_valid),
    .pt_ready (ingress_ready),
    .pt_data  (pt_data),
    .pw_valid (pw_valid),
    .pw_ready (pw_ready),
    .pw_ring  (pw_ring),
    .pw_data  (pw_data)
  );

  knn_dispatch u_dispatch (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .stop      (port_stop),
    .flush     (flush),
    .qry_valid (qry_valid),
    .qry_ready (dispatch_ready),
    .qry_data  (qry_data),
    .accepted  (query_accepted),
    .pq_valid  (pq_valid),
    .pq_ready  (pq_ready),
    .pq_data   (pq_data)
  );

  knn_collect u_collect (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .flush       (flush),
    .discard     (running),
    .pr_valid    (pr_valid),
    .pr_ready    (pr_ready),
    .pr_data     (pr_data),
    .pr_last     (pr_last),
    .res_valid   (collect_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .stream_open (stream_open),
    .stream_end  (stream_end)
  );

  // Retime each partition's BIST fail bits once in the spine, so that no
  // bit crosses from a west partition to the east strip in one cycle (run
  // record 015: -60.7 ps at SS from u_part4). A partition's fail bits
  // settle at least a cycle before its done flag rises, and u_mbist_ctrl
  // captures them two cycles after the last done flag, so the stage adds
  // no cycle to a run.
  generate
    for (part = 0; part < 8; part = part + 1) begin : g_fail_stage
      reg [9:0] fail_q;

      always @(posedge core_clock)
        fail_q <= part_mbist_fail[part*10 +: 10];

      assign mbist_fail[part*10 +: 10] = fail_q;
    end
  endgenerate

  knn_mbist_ctrl u_mbist_ctrl (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .bist_req       (bist_req),
    .bist_ack       (bist_ack),
    .fail_result    (fail_result),
    .dropped_result (dropped_result),
    .port_stop      (port_stop),
    .flush          (flush),
    .running        (running),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .query_accepted (query_accepted),
    .stream_end     (stream_end),
    .stream_open    (stream_open)
  );

  knn_order_count u_order_count (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .clear       (flush | running),
    .order_error (order_error),
    .count_gray  (order_gray)
  );

  knn_regs u_regs (
    .hclk         (bus_clock),
    .hresetn      (hresetn),
    .scan_en      (scan_en),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hwrite       (hwrite),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .bist_req     (bist_req),
    .bist_ack     (bist_ack),
    .bist_fail    (fail_result),
    .bist_dropped (dropped_result),
    .order_gray   (order_gray),
    .core_rst_n   (core_reset_n)
  );

  // partitions
  knn_part u_part0 (
    .core_clk    (core_clock),
    .rst_n       (part_rst_n[0]),
    .pw_valid    (pw_valid[0]),
    .pw_ready    (pw_ready[0]),
    .pw_ring     (pw_ring[3:0]),
    .pw_data     (pw_data),
    .pq_valid    (pq_valid[0]),
    .pq_ready    (pq_ready[0]),
    .pq_data     (pq_data[92:0]),
    .pr_valid    (pr_valid[0]),
    .pr_ready    (pr_ready[0]),
    .pr_data     (pr_data[47:0]),
    .pr_last     (pr_last[0]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[0]),
    .mbist_fail  (part_mbist_fail[9:0]),
    .order_error (order_error[0]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  knn_part u_part1 (
    .core_clk    (core_clock),
    .rst_n       (part_rst_n[1]),
    .pw_valid    (pw_valid[1]),
    .pw_ready    (pw_ready[1]),
    .pw_ring     (pw_ring[7:4]),
    .pw_data     (pw_data),
    .pq_valid    (pq_valid[1]),
    .pq_ready    (pq_ready[1]),
    .pq_data     (pq_data[185:93]),
    .pr_valid    (pr_valid[1]),
    .pr_ready    (pr_ready[1]),
    .pr_data     (pr_data[95:48]),
    .pr_last     (pr_last[1]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[1]),
    .mbist_fail  (part_mbist_fail[19:10]),
    .order_error (order_error[1]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  knn_part u_part2 (
    .core_clk    (core_clock),
    .rst_n       (part_rst_n[2]),
    .pw_valid    (pw_valid[2]),
    .pw_ready    (pw_ready[2]),
    .pw_ring     (pw_ring[11:8]),
    .pw_data     (pw_data),
    .pq_valid    (pq_valid[2]),
    .pq_ready    (pq_ready[2]),
    .pq_data     (pq_data[278:186]),
    .pr_valid    (pr_valid[2]),
    .pr_ready    (pr_ready[2]),
    .pr_data     (pr_data[143:96]),
    .pr_last     (pr_last[2]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[2]),
    .mbist_fail  (part_mbist_fail[29:20]),
    .order_error (order_error[2]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  knn_part u_part3 (
    .core_clk    (core_clock),
    .rst_n       (part_rst_n[3]),
    .pw_valid    (pw_valid[3]),
    .pw_ready    (pw_ready[3]),
    .pw_ring     (pw_ring[15:12]),
    .pw_data     (pw_data),
    .pq_valid    (pq_valid[3]),
    .pq_ready    (pq_ready[3]),
    .pq_data     (pq_data[371:279]),
    .pr_valid    (pr_valid[3]),
    .pr_ready    (pr_ready[3]),
    .pr_data     (pr_data[191:144]),
    .pr_last     (pr_last[3]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[3]),
    .mbist_fail  (part_mbist_fail[39:30]),
    .order_error (order_error[3]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  knn_part u_part4 (
    .core_clk    (core_clock),
    .rst_n       (part_rst_n[4]),
    .pw_valid    (pw_valid[4]),
    .pw_ready    (pw_ready[4]),
    .pw_ring     (pw_ring[19:16]),
    .pw_data     (pw_data),
    .pq_valid    (pq_valid[4]),
    .pq_ready    (pq_ready[4]),
    .pq_data     (pq_data[464:372]),
    .pr_valid    (pr_valid[4]),
    .pr_ready    (pr_ready[4]),
    .pr_data     (pr_data[239:192]),
    .pr_last     (pr_last[4]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[4]),
    .mbist_fail  (part_mbist_fail[49:40]),
    .order_error (order_error[4]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  knn_part u_part5 (
    .core_clk    (core_clock),
    .rst_n       (part_rst_n[5]),
    .pw_valid    (pw_valid[5]),
    .pw_ready    (pw_ready[5]),
    .pw_ring     (pw_ring[23:20]),
    .pw_data     (pw_data),
    .pq_valid    (pq_valid[5]),
    .pq_ready    (pq_ready[5]),
    .pq_data     (pq_data[557:465]),
    .pr_valid    (pr_valid[5]),
    .pr_ready    (pr_ready[5]),
    .pr_data     (pr_data[287:240]),
    .pr_last     (pr_last[5]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[5]),
    .mbist_fail  (part_mbist_fail[59:50]),
    .order_error (order_error[5]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  knn_part u_part6 (
    .core_clk    (core_clock),
    .rst_n       (part_rst_n[6]),
    .pw_valid    (pw_valid[6]),
    .pw_ready    (pw_ready[6]),
    .pw_ring     (pw_ring[27:24]),
    .pw_data     (pw_data),
    .pq_valid    (pq_valid[6]),
    .pq_ready    (pq_ready[6]),
    .pq_data     (pq_data[650:558]),
    .pr_valid    (pr_valid[6]),
    .pr_ready    (pr_ready[6]),
    .pr_data     (pr_data[335:288]),
    .pr_last     (pr_last[6]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[6]),
    .mbist_fail  (part_mbist_fail[69:60]),
    .order_error (order_error[6]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[35:32]),
    .scan_out    (scan_out[35:32])
  );

  knn_part u_part7 (
    .core_clk    (core_clock),
    .rst_n       (part_rst_n[7]),
    .pw_valid    (pw_valid[7]),
    .pw_ready    (pw_ready[7]),
    .pw_ring     (pw_ring[31:28]),
    .pw_data     (pw_data),
    .pq_valid    (pq_valid[7]),
    .pq_ready    (pq_ready[7]),
    .pq_data     (pq_data[743:651]),
    .pr_valid    (pr_valid[7]),
    .pr_ready    (pr_ready[7]),
    .pr_data     (pr_data[383:336]),
    .pr_last     (pr_last[7]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[7]),
    .mbist_fail  (part_mbist_fail[79:70]),
    .order_error (order_error[7]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:36]),
    .scan_out    (scan_out[39:36])
  );

  // Top chains are stitched by the flow.
  assign scan_out[7:0] = 8'd0;

endmodule

`default_nettype wire
