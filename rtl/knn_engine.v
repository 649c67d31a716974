// Search engine
`default_nettype none

module knn_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         active,
    input  wire         start,
    input  wire [92:0]  query,
    input  wire [79:0]  ring_head,
    input  wire [19:0]  ring_lap,
    input  wire [79:0]  ring_entries,
    input  wire [79:0]  ring_first,
    input  wire [119:0] ring_newest,
    input  wire [179:0] lane_data,
    output wire [23:0]  azimuth_select,
    input  wire [2:0]   lane_preempt,
    output wire [2:0]   lane_decision,
    output wire [23:0]  lane_address_hit,
    output wire [23:0]  lane_address_miss,
    output wire [2:0]   lane_present_hit,
    output wire [2:0]   lane_present_miss,
    output wire [2:0]   lane_busy,
    output wire [2:0]   row,
    output wire [7:0]   row_select,
    output wire         ready,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [39:0]  out_beat,
    output wire         out_last,
    output wire [7:0]   tag
);

    // Query fields
    wire [47:0] query_position;
    wire [11:0] query_azimuth;
    wire [11:0] query_half_window;
    wire [5:0]  query_max_points;
    wire [3:0]  query_k;
    wire [2:0]  query_row;
    wire [7:0]  query_tag;

    assign query_position = query[47:0];
    assign query_azimuth = query[59:48];
    assign query_half_window = query[71:60];
    assign query_max_points = query[77:72];
    assign query_k = query[81:78];
    assign query_row = query[84:82];
    assign query_tag = query[92:85];

    // Window bounds: entries inside the window lie in [q-w, q+w] modulo 4096.
    // Each lane works out its own search bounds from its ring's newest azimuth.
    wire [11:0] window_low;
    wire [11:0] window_high;

    assign window_low = query_azimuth - query_half_window;
    assign window_high = query_azimuth + query_half_window;

    reg [47:0] position_q;
    reg [5:0]  max_points_q;
    reg [2:0]  row_q;
    reg [7:0]  row_select_q;
    reg [7:0]  tag_q;
    reg [11:0] window_low_q;
    reg [11:0] window_high_q;
    reg        window_wrap_q;
    reg        window_full_q;
    reg [11:0] azimuth_q;
    reg [11:0] half_window_q;

    // Follow the queue head while ready, so the start only switches the state
    always @(posedge clk) begin
        if (ready) begin
            position_q <= query_position;
            max_points_q <= query_max_points;
            row_q <= query_row;
            tag_q <= query_tag;
            window_low_q <= window_low;
            window_high_q <= window_high;
            window_wrap_q <= (window_low > window_high);
            window_full_q <= query_half_window[11];
            azimuth_q <= query_azimuth;
            half_window_q <= query_half_window;
        end
    end

    // Row select for the crossbar
    wire [7:0] query_row_select;

    assign query_row_select = 8'd1 << query_row;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            row_select_q <= 8'd0;
        end else if (ready) begin
            row_select_q <= query_row_select;
        end
    end

    assign row = row_q;
    assign row_select = row_select_q;
    assign tag = tag_q;

    // Skip every lane when no neighbor can be returned
    wire skip;

    assign skip = (query_k == 4'd0) || (query_max_points == 6'd0);

    // Lanes on rings row, row+1 and row+2
    wire [2:0]  cand_valid;
    wire [83:0] cand_distance;
    wire [29:0] cand_slot;
    wire [2:0]  pipe_busy;

    genvar lane;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : g_lane
            localparam [3:0] OFFSET = lane;

            wire [3:0] ring;

            assign ring = {1'b0, query_row} + OFFSET;

            knn_lane u_lane (
                .clk            (clk),
                .rst_n          (rst_n),
                .flush          (flush),
                .active         (active),
                .track          (ready),
                .start          (start),
                .skip           (skip),
                .ring_head      (ring_head[ring*8 +: 8]),
                .ring_lap       (ring_lap[ring*2 +: 2]),
                .ring_entries   (ring_entries[ring*8 +: 8]),
                .ring_first     (ring_first[ring*8 +: 8]),
                .ring_newest    (ring_newest[ring*12 +: 12]),
                .max_points     (max_points_q),
                .query_position (position_q),
                .query_azimuth  (azimuth_q),
                .query_half_window (half_window_q),
                .window_low     (window_low_q),
                .window_high    (window_high_q),
                .window_wrap    (window_wrap_q),
                .window_full    (window_full_q),
                .row_select     (query_row_select),
                .read_data      (lane_data[lane*60 +: 60]),
                .preempt        (lane_preempt[lane]),
                .decision       (lane_decision[lane]),
                .address_hit    (lane_address_hit[lane*8 +: 8]),
                .address_miss   (lane_address_miss[lane*8 +: 8]),
                .present_hit    (lane_present_hit[lane]),
                .present_miss   (lane_present_miss[lane]),
                .busy           (lane_busy[lane]),
                .azimuth_select (azimuth_select[lane*8 +: 8]),
                .cand_valid     (cand_valid[lane]),
                .cand_distance  (cand_distance[lane*28 +: 28]),
                .cand_slot      (cand_slot[lane*10 +: 10]),
                .pipe_busy      (pipe_busy[lane])
            );
        end
    endgenerate

    // Query state: searching, then emptying the sorter
    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] RUN = 2'd1;
    localparam [1:0] DRAIN = 2'd2;

    reg [1:0] state_q;
    wire      finish;
    wire      sorter_idle;

    assign finish = (state_q == RUN) && (lane_busy == 3'd0) && (pipe_busy == 3'd0);

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            state_q <= IDLE;
        end else if (start) begin
            state_q <= RUN;
        end else if (finish) begin
            state_q <= DRAIN;
        end else if ((state_q == DRAIN) && sorter_idle) begin
            state_q <= IDLE;
        end
    end

    assign ready = (state_q != RUN) && sorter_idle;

    knn_sorter u_sorter (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (flush),
        .start         (start),
        .k             (query_k),
        .cand_valid    (cand_valid),
        .cand_distance (cand_distance),
        .cand_slot     (cand_slot),
        .finish        (finish),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_beat      (out_beat),
        .out_last      (out_last),
        .idle          (sorter_idle)
    );

endmodule

`default_nettype wire
