// Search partition
`default_nettype none

// One engine a partition unless the build names another count
`ifndef KNN_ENGINES
`define KNN_ENGINES 1
`endif

module knn_part #(
    parameter ENGINES = `KNN_ENGINES
) (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        pw_valid,
    output wire        pw_ready,
    input  wire [3:0]  pw_ring,
    input  wire [63:0] pw_data,
    input  wire        pq_valid,
    output wire        pq_ready,
    input  wire [92:0] pq_data,
    output wire        pr_valid,
    input  wire        pr_ready,
    output wire [47:0] pr_data,
    output wire        pr_last,
    input  wire        mbist_start,
    output wire        mbist_done,
    output wire [9:0]  mbist_fail,
    output wire        order_error,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]  scan_out
);

    // Chains are stitched by the flow
    assign scan_out = 4'd0;

    // Register the reset at the port, so the spine drives one flop and the
    // partition's own fanout has a whole cycle
    reg reset_n;

    always @(posedge core_clk) begin
        reset_n <= rst_n;
    end

    // Engine 0 owns even cycles and engine 1 odd cycles
    reg cycle_odd_q;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            cycle_odd_q <= 1'b0;
        end else begin
            cycle_odd_q <= !cycle_odd_q;
        end
    end

    // BIST start aborts everything and blocks both receivers for the run
    wire abort;
    wire bist_running;
    wire bist_clear;
    wire block;

    assign block = abort || bist_running;

    // Query port registers
    reg        query_valid_q;
    reg [92:0] query_data_q;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            query_valid_q <= 1'b0;
        end else begin
            query_valid_q <= pq_valid;
        end
    end

    always @(posedge core_clk) begin
        query_data_q <= pq_data;
    end

    // Query queue, four entries
    reg [92:0] query_entry_q [0:3];
    reg [1:0]  query_write_q;
    reg [1:0]  query_read_q;
    reg [2:0]  query_fill_q;

    wire [ENGINES-1:0] engine_start;
    wire       query_empty;
    wire       query_started;
    wire       query_push;
    wire       query_pop;
    wire [2:0] query_fill_next;

    // An empty queue hands the port register straight to an engine
    assign query_empty = (query_fill_q == 3'd0);
    assign query_started = (engine_start != {ENGINES{1'b0}});
    assign query_push = query_valid_q && !block && !(query_empty && query_started);
    assign query_pop = query_started && !query_empty;
    assign query_fill_next = query_fill_q + {2'd0, query_push} - {2'd0, query_pop};

    always @(posedge core_clk) begin
        if (!reset_n || block) begin
            query_write_q <= 2'd0;
            query_read_q <= 2'd0;
            query_fill_q <= 3'd0;
        end else begin
            if (query_push) begin
                query_write_q <= query_write_q + 2'd1;
            end
            if (query_pop) begin
                query_read_q <= query_read_q + 2'd1;
            end
            query_fill_q <= query_fill_next;
        end
    end

    always @(posedge core_clk) begin
        if (query_push) begin
            query_entry_q[query_write_q] <= query_data_q;
        end
    end

    // Query ready, counted as for the point receiver
    reg        query_ready_q;
    reg [1:0]  query_ready_history_q;
    wire [3:0] query_committed;

    assign query_committed = {1'b0, query_fill_next} + {3'd0, query_ready_q} + {3'd0, query_ready_history_q[0]} + {3'd0, query_ready_history_q[1]};

    always @(posedge core_clk) begin
        if (!reset_n || block) begin
            query_ready_q <= 1'b0;
            query_ready_history_q <= 2'd0;
        end else begin
            query_ready_q <= (query_committed <= 4'd3);
            query_ready_history_q <= {query_ready_history_q[0], query_ready_q};
        end
    end

    assign pq_ready = query_ready_q;

    // Ring writes and pointers
    wire        write_valid;
    wire [3:0]  write_ring;
    wire [63:0] write_data;
    wire        write_done;
    wire [79:0]  ring_head;
    wire [19:0]  ring_lap;
    wire [79:0]  ring_entries;
    wire [79:0]  ring_first;
    wire [119:0] ring_newest;

    knn_ring_ctrl u_ring_ctrl (
        .clk         (core_clk),
        .rst_n       (reset_n),
        .block       (block),
        .clear       (bist_clear),
        .pw_valid    (pw_valid),
        .pw_ready    (pw_ready),
        .pw_ring     (pw_ring),
        .pw_data     (pw_data),
        .write_done  (write_done),
        .write_valid (write_valid),
        .write_ring  (write_ring),
        .write_data  (write_data),
        .ring_head   (ring_head),
        .ring_lap    (ring_lap),
        .ring_entries (ring_entries),
        .ring_first  (ring_first),
        .ring_newest (ring_newest),
        .order_error (order_error)
    );

    // Start the engine that owns this cycle when its rings have no held write
    wire [92:0] query_head;
    wire        query_waiting;
    wire [2:0]  query_row;
    wire [9:0]  query_rings;
    wire [9:0]  ring_held;
    wire        query_held;
    wire [ENGINES-1:0] engine_ready;

    assign query_head = query_empty ? query_data_q : query_entry_q[query_read_q];
    assign query_waiting = (!query_empty || query_valid_q) && !block;
    assign query_row = query_head[84:82];

    // Mask the query's three rings before ring_held arrives, so the late
    // held flags only pass an AND-OR instead of three index muxes
    assign query_rings = 10'b111 << query_row;
    assign query_held = ((ring_held & query_rings) != 10'd0);

    // Crossbar, engines and arbiter
    wire [639:0]           ram_data;
    wire [639:0]           read_register;
    wire [ENGINES*8-1:0]   row_select;
    wire [ENGINES*24-1:0]  azimuth_select;
    wire [ENGINES*180-1:0] lane_data;
    wire [ENGINES*3-1:0]   engine_row;
    wire [ENGINES*3-1:0]   lane_busy;
    wire [ENGINES*3-1:0]   lane_decision;
    wire [ENGINES*24-1:0]  lane_address_hit;
    wire [ENGINES*24-1:0]  lane_address_miss;
    wire [ENGINES*3-1:0]   lane_present_hit;
    wire [ENGINES*3-1:0]   lane_present_miss;
    wire [ENGINES*3-1:0]   lane_preempt;
    wire [ENGINES-1:0]     result_valid;
    wire [ENGINES-1:0]     result_ready;
    wire [ENGINES*40-1:0]  result_beat;
    wire [ENGINES-1:0]     result_last;
    wire [ENGINES*8-1:0]   result_tag;

    knn_xbar #(
        .ENGINES (ENGINES)
    ) u_xbar (
        .clk           (core_clk),
        .ram_data      (ram_data),
        .row_select     (row_select),
        .azimuth_select (azimuth_select),
        .read_register  (read_register),
        .lane_data     (lane_data)
    );

    genvar engine;
    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : g_engine
            wire active;

            assign active = (cycle_odd_q == engine);
            assign engine_start[engine] = active && query_waiting && engine_ready[engine] && !query_held;

            knn_engine u_engine (
                .clk          (core_clk),
                .rst_n        (reset_n),
                .flush        (abort),
                .active       (active),
                .start        (engine_start[engine]),
                .query        (query_head),
                .ring_head    (ring_head),
                .ring_lap     (ring_lap),
                .ring_entries (ring_entries),
                .ring_first   (ring_first),
                .ring_newest  (ring_newest),
                .lane_data    (lane_data[engine*180 +: 180]),
                .azimuth_select (azimuth_select[engine*24 +: 24]),
                .lane_preempt (lane_preempt[engine*3 +: 3]),
                .lane_decision     (lane_decision[engine*3 +: 3]),
                .lane_address_hit  (lane_address_hit[engine*24 +: 24]),
                .lane_address_miss (lane_address_miss[engine*24 +: 24]),
                .lane_present_hit  (lane_present_hit[engine*3 +: 3]),
                .lane_present_miss (lane_present_miss[engine*3 +: 3]),
                .lane_busy    (lane_busy[engine*3 +: 3]),
                .row          (engine_row[engine*3 +: 3]),
                .row_select   (row_select[engine*8 +: 8]),
                .ready        (engine_ready[engine]),
                .out_valid    (result_valid[engine]),
                .out_ready    (result_ready[engine]),
                .out_beat     (result_beat[engine*40 +: 40]),
                .out_last     (result_last[engine]),
                .tag          (result_tag[engine*8 +: 8])
            );
        end
    endgenerate

    wire [9:0]  func_enable;
    wire [9:0]  func_write;
    wire [79:0] func_address;

    knn_bank_arb #(
        .ENGINES (ENGINES)
    ) u_bank_arb (
        .clk          (core_clk),
        .rst_n        (reset_n),
        .flush        (abort),
        .cycle_odd    (cycle_odd_q),
        .write_valid  (write_valid),
        .write_ring   (write_ring),
        .ring_head    (ring_head),
        .engine_start (engine_start),
        .start_row    (query_row),
        .engine_row   (engine_row),
        .lane_busy    (lane_busy),
        .lane_decision     (lane_decision),
        .lane_address_hit  (lane_address_hit),
        .lane_address_miss (lane_address_miss),
        .lane_present_hit  (lane_present_hit),
        .lane_present_miss (lane_present_miss),
        .lane_preempt (lane_preempt),
        .ring_held    (ring_held),
        .write_done   (write_done),
        .ram_enable   (func_enable),
        .ram_write    (func_write),
        .ram_address  (func_address)
    );

    // Results
    knn_res_merge #(
        .ENGINES (ENGINES)
    ) u_res_merge (
        .clk      (core_clk),
        .rst_n    (reset_n),
        .flush    (abort),
        .in_valid (result_valid),
        .in_ready (result_ready),
        .in_beat  (result_beat),
        .in_last  (result_last),
        .in_tag   (result_tag),
        .pr_valid (pr_valid),
        .pr_ready (pr_ready),
        .pr_data  (pr_data),
        .pr_last  (pr_last)
    );

    // Memory BIST
    wire        bist_select;
    wire        bist_enable;
    wire        bist_write;
    wire [7:0]  bist_address;
    wire [63:0] bist_data;

    knn_mbist_engine u_mbist_engine (
        .clk           (core_clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .mbist_start   (mbist_start),
        .read_register (read_register),
        .abort         (abort),
        .running       (bist_running),
        .clear         (bist_clear),
        .ram_select    (bist_select),
        .ram_enable    (bist_enable),
        .ram_write     (bist_write),
        .ram_address   (bist_address),
        .ram_data      (bist_data),
        .mbist_done    (mbist_done),
        .mbist_fail    (mbist_fail)
    );

    // Rings
    genvar ring;
    generate
        for (ring = 0; ring < 10; ring = ring + 1) begin : g_ring
            knn_ring_ram u_ring_ram (
                .clk          (core_clk),
                .bist_select  (bist_select),
                .func_enable  (func_enable[ring]),
                .func_write   (func_write[ring]),
                .func_address (func_address[ring*8 +: 8]),
                .func_data    (write_data),
                .bist_enable  (bist_enable),
                .bist_write   (bist_write),
                .bist_address (bist_address),
                .bist_data    (bist_data),
                .read_data    (ram_data[ring*64 +: 64])
            );
        end
    endgenerate

endmodule

`default_nettype wire
