// Ring write queue and head pointers
`default_nettype none

module knn_ring_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        block,
    input  wire        clear,
    input  wire        pw_valid,
    output wire        pw_ready,
    input  wire [3:0]  pw_ring,
    input  wire [63:0] pw_data,
    input  wire        write_done,
    output wire        write_valid,
    output wire [3:0]  write_ring,
    output wire [63:0] write_data,
    output wire [79:0] ring_head,
    output wire [19:0] ring_lap,
    output wire [79:0] ring_entries,
    output wire [79:0] ring_first,
    output wire [119:0] ring_newest,
    output wire        order_error
);

    // Port registers
    reg        in_valid_q;
    reg [3:0]  in_ring_q;
    reg [63:0] in_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= pw_valid;
        end
    end

    always @(posedge clk) begin
        in_ring_q <= pw_ring;
        in_data_q <= pw_data;
    end

    // Write queue, four entries. Points for rings 10 to 15 are dropped.
    reg [67:0] entry_q [0:3];
    reg [1:0]  write_pointer_q;
    reg [1:0]  read_pointer_q;
    reg [2:0]  fill_q;

    wire       push;
    wire       pop;
    wire [2:0] fill_next;

    assign push = in_valid_q && !block && (in_ring_q <= 4'd9);
    assign pop = write_done;
    assign fill_next = fill_q + {2'd0, push} - {2'd0, pop};

    always @(posedge clk) begin
        if (!rst_n || block) begin
            write_pointer_q <= 2'd0;
            read_pointer_q <= 2'd0;
            fill_q <= 3'd0;
        end else begin
            if (push) begin
                write_pointer_q <= write_pointer_q + 2'd1;
            end
            if (pop) begin
                read_pointer_q <= read_pointer_q + 2'd1;
            end
            fill_q <= fill_next;
        end
    end

    always @(posedge clk) begin
        if (push) begin
            entry_q[write_pointer_q] <= {in_ring_q, in_data_q};
        end
    end

    // Offer the entry behind a write in flight, so writes can follow back to back.
    // Both rings are read from the queue before write_done selects one, which
    // keeps write_done off the pointer increment and the entry mux.
    wire [1:0] following_pointer;
    wire [3:0] landing_ring;
    wire [3:0] following_ring;

    assign following_pointer = read_pointer_q + 2'd1;
    assign landing_ring = entry_q[read_pointer_q][67:64];
    assign following_ring = entry_q[following_pointer][67:64];
    assign write_valid = write_done ? (fill_q >= 3'd2) : (fill_q != 3'd0);
    assign write_ring = write_done ? following_ring : landing_ring;
    assign write_data = entry_q[read_pointer_q][63:0];

    // Ready leaves room for every beat the sender may still send:
    // the one in the port register and one per cycle of the two-cycle loop
    reg        ready_q;
    reg [1:0]  ready_history_q;
    wire [3:0] committed;

    assign committed = {1'b0, fill_next} + {3'd0, ready_q} + {3'd0, ready_history_q[0]} + {3'd0, ready_history_q[1]};

    always @(posedge clk) begin
        if (!rst_n || block) begin
            ready_q <= 1'b0;
            ready_history_q <= 2'd0;
        end else begin
            ready_q <= (committed <= 4'd3);
            ready_history_q <= {ready_history_q[0], ready_q};
        end
    end

    assign pw_ready = ready_q;

    // Ring state. A write whose azimuth is below its predecessor's starts a
    // new revolution. The searched entries reach back at most to the start of
    // the previous revolution, so they never hold a point twice in azimuth.
    // Run and span count the points of the current revolution and those since
    // the previous one started. Both saturate at 255, since only values up to
    // 240 matter, and span is 0 only for an empty ring.
    wire [79:0]  run_all;
    wire [79:0]  span_all;
    wire [119:0] newest_all;

    // Work out the landing ring's next state once, since one write lands a cycle
    wire [7:0]  landing_run;
    wire [7:0]  landing_span;
    wire [11:0] landing_newest;
    wire [11:0] landing_azimuth;
    wire        empty;
    wire        turn;
    wire [7:0]  run_after;
    wire [7:0]  span_after;
    wire [7:0]  run_next;
    wire [7:0]  span_next;
    wire [7:0]  entries_next;
    wire [7:0]  first_next;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] drop;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        step_back;

    assign landing_run = run_all[landing_ring*8 +: 8];
    assign landing_span = span_all[landing_ring*8 +: 8];
    assign landing_newest = newest_all[landing_ring*12 +: 12];
    assign landing_azimuth = write_data[59:48];
    assign empty = (landing_span == 8'd0);
    assign turn = !empty && (landing_azimuth < landing_newest);
    assign run_after = (landing_run == 8'd255) ? landing_run : landing_run + 8'd1;
    assign span_after = (landing_span == 8'd255) ? landing_span : landing_span + 8'd1;
    assign run_next = (empty || turn) ? 8'd1 : run_after;
    assign span_next = empty ? 8'd1 : (turn ? run_after : span_after);
    assign entries_next = (span_next > 8'd240) ? 8'd240 : span_next;
    assign first_next = (run_next < entries_next) ? entries_next - run_next : 8'd0;

    // Flag a step back shorter than half a turn on an own row
    assign drop = landing_newest - landing_azimuth;
    assign step_back = write_done && turn && !drop[11] && (landing_ring >= 4'd1) && (landing_ring <= 4'd8);

    genvar ring;
    generate
        for (ring = 0; ring < 10; ring = ring + 1) begin : g_ring
            reg [9:0]  head_q;
            reg [7:0]  run_q;
            reg [7:0]  span_q;
            reg [11:0] newest_q;
            reg [7:0]  entries_q;
            reg [7:0]  first_q;

            always @(posedge clk) begin
                if (!rst_n || clear) begin
                    head_q <= 10'd0;
                    run_q <= 8'd0;
                    span_q <= 8'd0;
                    newest_q <= 12'd0;
                    entries_q <= 8'd0;
                    first_q <= 8'd0;
                end else if (write_done && (landing_ring == ring)) begin
                    head_q <= head_q + 10'd1;
                    run_q <= run_next;
                    span_q <= span_next;
                    newest_q <= landing_azimuth;
                    entries_q <= entries_next;
                    first_q <= first_next;
                end
            end

            assign run_all[ring*8 +: 8] = run_q;
            assign span_all[ring*8 +: 8] = span_q;
            assign newest_all[ring*12 +: 12] = newest_q;
            assign ring_head[ring*8 +: 8] = head_q[7:0];
            assign ring_lap[ring*2 +: 2] = head_q[9:8];
            assign ring_entries[ring*8 +: 8] = entries_q;
            assign ring_first[ring*8 +: 8] = first_q;
            assign ring_newest[ring*12 +: 12] = newest_q;
        end
    endgenerate

    // One write lands a cycle, so one flag at most is set
    reg order_error_q;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            order_error_q <= 1'b0;
        end else begin
            order_error_q <= step_back;
        end
    end

    assign order_error = order_error_q;

endmodule

`default_nettype wire
