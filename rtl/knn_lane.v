// Search lane
`default_nettype none

module knn_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,
    input  wire        active,
    input  wire        track,
    input  wire        start,
    input  wire        skip,
    input  wire [7:0]  ring_head,
    input  wire [1:0]  ring_lap,
    input  wire [7:0]  ring_entries,
    input  wire [7:0]  ring_first,
    input  wire [11:0] ring_newest,
    input  wire [5:0]  max_points,
    input  wire [47:0] query_position,
    input  wire [11:0] query_azimuth,
    input  wire [11:0] query_half_window,
    input  wire [11:0] window_low,
    input  wire [11:0] window_high,
    input  wire        window_wrap,
    input  wire        window_full,
    input  wire [7:0]  row_select,
    input  wire [59:0] read_data,
    input  wire        preempt,
    output wire        decision,
    output wire [7:0]  address_hit,
    output wire [7:0]  address_miss,
    output wire        present_hit,
    output wire        present_miss,
    output wire        busy,
    output wire [7:0]  azimuth_select,
    output wire        cand_valid,
    output wire [27:0] cand_distance,
    output wire [9:0]  cand_slot,
    output wire        pipe_busy
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] SEARCH = 2'd1;
    localparam [1:0] WIDEN = 2'd2;
    localparam [1:0] DONE = 2'd3;

    // Lane state, describing the step in flight
    reg [1:0]  phase_q;
    reg [3:0]  bit_q;
    reg [7:0]  position_q;
    reg [7:0]  right_q;
    reg [7:0]  left_q;
    reg        right_open_q;
    reg        left_open_q;
    reg        side_q;
    reg [5:0]  found_q;
    reg [7:0]  address_q;
    reg        present_q;
    reg        replay_q;
    reg        busy_q;

    // Ring snapshot
    reg [7:0]  head_q;
    reg [1:0]  lap_q;
    reg [7:0]  entries_q;
    reg [7:0]  first_q;
    reg [11:0] newest_q;
    reg        seam_q;

    // The entry being read lies before the newest revolution
    reg        below_q;

    // Next step for either decision, registered in the off cycle
    reg [7:0]  address_hit_q;
    reg [7:0]  address_miss_q;
    reg        present_hit_q;
    reg        present_miss_q;
    reg        below_hit_q;
    reg        below_miss_q;

    // Searched entries and their oldest slot
    wire [7:0] entries;
    wire [7:0] base;

    assign entries = entries_q;
    assign base = head_q - entries;

    // Hold while idle, done or repeating a pre-empted read
    wire hold;

    assign hold = replay_q | (phase_q == IDLE) | (phase_q == DONE);

    // Probe of the next search step
    wire [3:0] next_bit;
    wire [7:0] next_span;
    wire [7:0] probe_span;

    assign next_bit = bit_q - 4'd1;
    assign next_span = 8'd1 << next_bit[2:0];
    assign probe_span = 8'd1 << bit_q;

    // Candidate next states, index 1 for a hit and 0 for a miss
    wire [15:0] next_address;
    wire [1:0]  next_present;
    wire [1:0]  next_below;
    wire [3:0]  next_phase;
    wire [7:0]  next_bit_field;
    wire [15:0] next_position;
    wire [15:0] next_right;
    wire [15:0] next_left;
    wire [1:0]  next_right_open;
    wire [1:0]  next_left_open;
    wire [1:0]  next_side;
    wire [11:0] next_found;
    wire [1:0]  next_busy;

    genvar outcome;
    generate
        for (outcome = 0; outcome < 2; outcome = outcome + 1) begin : g_outcome
            wire       hit;
            wire [7:0] position;

            assign hit = (outcome == 1);

            // Advance the lower bound on a hit that was read
            assign position = (hit && present_q) ? position_q + probe_span : position_q;

            // Next probe of the binary search
            wire [8:0] probe_end;
            wire [7:0] probe_index;
            wire       probe_present;
            wire [7:0] probe_address;

            assign probe_end = {1'b0, position} + {1'b0, next_span};
            assign probe_index = probe_end[7:0] - 8'd1;
            assign probe_present = (probe_end <= {1'b0, entries});
            assign probe_address = base + probe_index;

            // Widening after a read on either side
            wire [7:0] step_right;
            wire [7:0] step_left;
            wire       step_right_open;
            wire       step_left_open;
            wire [5:0] step_found;
            wire [8:0] right_after;

            // With the seam covered the sides close in on each other, and
            // both stop once the entry just read was the last one between them
            wire more;

            assign right_after = {1'b0, right_q} + 9'd1;
            assign more = !seam_q || (right_q != left_q);
            assign step_right = !side_q ? right_after[7:0] : right_q;
            assign step_left = side_q ? left_q - 8'd1 : left_q;
            assign step_right_open = more && (side_q ? right_open_q : (hit && (seam_q || (right_after < {1'b0, entries}))));
            assign step_left_open = more && (side_q ? (hit && (seam_q || (left_q != 8'd0))) : left_open_q);
            assign step_found = hit ? found_q + 6'd1 : found_q;

            // Widening starts at the search result, or at both sides of the seam
            wire [7:0] start_left;
            wire       start_right_open;
            wire       start_left_open;

            assign start_left = seam_q ? entries - 8'd1 : position - 8'd1;
            assign start_right_open = (position < entries);
            assign start_left_open = seam_q ? (position < entries) : (position != 8'd0);

            // Pick the side of the next read, alternating while both are open
            wire       widening;
            wire [7:0] right;
            wire [7:0] left;
            wire       right_open;
            wire       left_open;
            wire [5:0] found;
            wire       prefer_left;
            wire       side;
            wire       finished;
            wire [7:0] side_index;

            assign widening = (phase_q == WIDEN);
            assign right = widening ? step_right : position;
            assign left = widening ? step_left : start_left;
            assign right_open = widening ? step_right_open : start_right_open;
            assign left_open = widening ? step_left_open : start_left_open;
            assign found = widening ? step_found : 6'd0;
            assign prefer_left = widening && !side_q;
            assign side = prefer_left ? left_open : !right_open;
            assign finished = (found == max_points) || (!right_open && !left_open);
            assign side_index = side ? left : right;

            // Collect the outcome
            wire searching;

            assign searching = (phase_q == SEARCH) && (bit_q != 4'd0);

            assign next_address[outcome*8 +: 8] = hold ? address_q : (searching ? probe_address : base + side_index);
            assign next_present[outcome] = hold ? present_q : (searching ? probe_present : !finished);
            assign next_below[outcome] = hold ? below_q : ((searching ? probe_index : side_index) < first_q);
            assign next_phase[outcome*2 +: 2] = hold ? phase_q : (searching ? SEARCH : (finished ? DONE : WIDEN));
            assign next_bit_field[outcome*4 +: 4] = (hold || !searching) ? bit_q : next_bit;
            assign next_position[outcome*8 +: 8] = hold ? position_q : position;
            assign next_right[outcome*8 +: 8] = (hold || searching) ? right_q : right;
            assign next_left[outcome*8 +: 8] = (hold || searching) ? left_q : left;
            assign next_right_open[outcome] = (hold || searching) ? right_open_q : right_open;
            assign next_left_open[outcome] = (hold || searching) ? left_open_q : left_open;
            assign next_side[outcome] = (hold || searching) ? side_q : side;
            assign next_found[outcome*6 +: 6] = (hold || searching) ? found_q : found;
            assign next_busy[outcome] = (next_phase[outcome*2 +: 2] == SEARCH) || (next_phase[outcome*2 +: 2] == WIDEN);
        end
    endgenerate

    // The window covers the seam when it reaches the newest azimuth N or
    // N + 1, that is when (N - q) mod 4096 is at most w or at least 4095 - w
    wire [11:0] behind;
    wire        seam;

    assign behind = newest_q - query_azimuth;
    assign seam = query_half_window[11] || (behind <= query_half_window) || (behind >= ~query_half_window);

    // Search bounds for the newest revolution: azimuths from N + 1 round to
    // q - 1, or none with the seam covered. An empty range is low 1, high 0
    // without wrap.
    wire [11:0] search_low;
    wire [11:0] search_high;
    wire        search_wrap;

    assign search_low = seam ? 12'd1 : newest_q + 12'd1;
    assign search_high = seam ? 12'd0 : query_azimuth - 12'd1;
    assign search_wrap = !seam && (newest_q != 12'hFFF) && (newest_q >= query_azimuth - 12'd1);

    // Search bounds for the revolution before: its stale entries (azimuth at
    // most N) count as before the query as well, which leaves [0, N] with the
    // seam covered, and otherwise [0, q - 1] or every azimuth
    wire [11:0] older_search_high;
    wire        older_search_full;

    assign older_search_high = seam ? newest_q : query_azimuth - 12'd1;
    assign older_search_full = !seam && (search_wrap || (newest_q == 12'hFFF));

    // Window bounds for the revolution before: the window above N, which is
    // one range without the seam covered. With the seam covered the widening
    // reads no stale entry, so the plain window applies.
    wire [11:0] newest_next;
    wire [11:0] older_window_low;
    wire [11:0] older_window_high;

    assign newest_next = newest_q + 12'd1;
    assign older_window_low = (window_low > newest_next) ? window_low : newest_next;
    assign older_window_high = (newest_q == 12'hFFF) ? 12'd0 : (window_wrap ? 12'hFFF : window_high);

    // Bounds of the current phase, loaded off the loop: from the snapshot
    // before the first read for the search, and in the last search step for
    // the window. The first step reads nothing, so its decision is unused.
    // Each phase has one set for the newest revolution and one for the
    // revolution before, and the step's entry picks one ahead of the compare.
    reg [11:0] low_q;
    reg [11:0] high_q;
    reg        wrap_q;
    reg        full_q;
    reg [11:0] older_low_q;
    reg [11:0] older_high_q;
    reg        older_wrap_q;
    reg        older_full_q;

    always @(posedge clk) begin
        if ((phase_q == SEARCH) && (bit_q == 4'd8)) begin
            low_q <= search_low;
            high_q <= search_high;
            wrap_q <= search_wrap;
            full_q <= 1'b0;
            older_low_q <= 12'd0;
            older_high_q <= older_search_high;
            older_wrap_q <= 1'b0;
            older_full_q <= older_search_full;
            seam_q <= seam;
        end else if (active && !hold && (phase_q == SEARCH) && (bit_q == 4'd0)) begin
            low_q <= window_low;
            high_q <= window_high;
            wrap_q <= window_wrap;
            full_q <= window_full;
            older_low_q <= seam_q ? window_low : ((newest_q == 12'hFFF) ? 12'd1 : older_window_low);
            older_high_q <= seam_q ? window_high : older_window_high;
            older_wrap_q <= seam_q && window_wrap;
            older_full_q <= seam_q && window_full;
        end
    end

    // Magnitude compare as a prefix tree over bits, so the decision stays a few levels deep
    function at_least;
        input [11:0] value;
        input [11:0] bound;
        reg   [11:0] greater;
        reg   [11:0] equal;
        integer      span;
        integer      index;
        begin
            greater = value & ~bound;
            equal = ~(value ^ bound);
            for (span = 1; span < 12; span = span * 2) begin
                for (index = 11; index >= span; index = index - 1) begin
                    greater[index] = greater[index] | (equal[index] & greater[index-span]);
                    equal[index] = equal[index] & equal[index-span];
                end
            end
            at_least = greater[11] | equal[11];
        end
    endfunction

    // Pick the bounds of the entry in flight, ahead of the read data
    wire [11:0] bound_low;
    wire [11:0] bound_high;
    wire        bound_wrap;
    wire        bound_full;

    assign bound_low = below_q ? older_low_q : low_q;
    assign bound_high = below_q ? older_high_q : high_q;
    assign bound_wrap = below_q ? older_wrap_q : wrap_q;
    assign bound_full = below_q ? older_full_q : full_q;

    wire [11:0] azimuth;
    wire        above_low;
    wire        below_high;

    assign azimuth = read_data[59:48];
    assign above_low = at_least(azimuth, bound_low);
    assign below_high = at_least(bound_high, azimuth);
    assign decision = bound_full || (bound_wrap ? (above_low || below_high) : (above_low && below_high));

    // Own copy of the row select for the azimuth bits, cleared once the lane ends
    reg [7:0] azimuth_select_q;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            azimuth_select_q <= 8'd0;
        end else if (track) begin
            azimuth_select_q <= row_select;
        end else if ((phase_q == IDLE) || (phase_q == DONE)) begin
            azimuth_select_q <= 8'd0;
        end
    end

    assign azimuth_select = azimuth_select_q;

    // Both candidates go to the bank arbiter, which selects them per ring
    wire [7:0] address;
    wire       present;

    assign address = decision ? address_hit_q : address_miss_q;
    assign present = decision ? present_hit_q : present_miss_q;
    assign address_hit = address_hit_q;
    assign address_miss = address_miss_q;
    assign present_hit = present_hit_q;
    assign present_miss = present_miss_q;
    assign busy = busy_q;

    // Update the state at the end of each owned cycle.
    // busy_q repeats the SEARCH and WIDEN phases in a separate flop, because
    // phase_q fans out across the lane and busy feeds the start decision.
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            phase_q <= IDLE;
            busy_q <= 1'b0;
            present_q <= 1'b0;
            replay_q <= 1'b0;
        end else if (start) begin
            phase_q <= (skip || (ring_entries == 8'd0)) ? DONE : SEARCH;
            busy_q <= !(skip || (ring_entries == 8'd0));
            present_q <= 1'b0;
            replay_q <= 1'b0;
        end else if (active) begin
            phase_q <= decision ? next_phase[3:2] : next_phase[1:0];
            busy_q <= decision ? next_busy[1] : next_busy[0];
            present_q <= present;
            replay_q <= preempt && present;
        end
    end

    // Follow the ring and the query head while the engine waits, so the
    // start itself only switches the phase
    always @(posedge clk) begin
        if (track) begin
            head_q <= ring_head;
            lap_q <= ring_lap;
            entries_q <= ring_entries;
            first_q <= ring_first;
            newest_q <= ring_newest;
            bit_q <= 4'd8;
            position_q <= 8'd0;
        end else if (active) begin
            bit_q <= decision ? next_bit_field[7:4] : next_bit_field[3:0];
            position_q <= decision ? next_position[15:8] : next_position[7:0];
            right_q <= decision ? next_right[15:8] : next_right[7:0];
            left_q <= decision ? next_left[15:8] : next_left[7:0];
            right_open_q <= decision ? next_right_open[1] : next_right_open[0];
            left_open_q <= decision ? next_left_open[1] : next_left_open[0];
            side_q <= decision ? next_side[1] : next_side[0];
            found_q <= decision ? next_found[11:6] : next_found[5:0];
            address_q <= address;
            below_q <= decision ? below_hit_q : below_miss_q;
        end
    end

    // Precompute both next addresses in the off cycle
    always @(posedge clk) begin
        if (!active) begin
            address_hit_q <= next_address[15:8];
            address_miss_q <= next_address[7:0];
            present_hit_q <= next_present[1];
            present_miss_q <= next_present[0];
            below_hit_q <= next_below[1];
            below_miss_q <= next_below[0];
        end
    end

    // Distance pipeline. Every checked read is captured and only the valid
    // bit waits for the decision, which keeps the decision net light.
    wire check;
    wire capture;
    wire emit;

    assign check = (phase_q == WIDEN) && present_q && !replay_q;
    assign capture = active && check;
    assign emit = capture && decision;

    reg        valid1_q;
    reg        valid2_q;
    reg        valid3_q;
    reg        valid4_q;
    reg [9:0]  slot1_q;
    reg [9:0]  slot2_q;
    reg [9:0]  slot3_q;
    reg [9:0]  slot4_q;
    reg [27:0] distance_q;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            valid1_q <= 1'b0;
            valid2_q <= 1'b0;
            valid3_q <= 1'b0;
            valid4_q <= 1'b0;
        end else begin
            valid1_q <= emit;
            valid2_q <= valid1_q;
            valid3_q <= valid2_q;
            valid4_q <= valid3_q;
        end
    end

    // Square of a byte from its partial products, each cross product once at twice its weight
    function [15:0] square_byte;
        input [7:0] value;
        integer i;
        integer j;
        begin
            square_byte = 16'd0;
            for (i = 0; i < 8; i = i + 1) begin
                square_byte = square_byte + ({15'd0, value[i]} << (2 * i));
                for (j = i + 1; j < 8; j = j + 1) begin
                    square_byte = square_byte + ({15'd0, value[i] & value[j]} << (i + j + 1));
                end
            end
        end
    endfunction

    // Squares per axis. A difference of 2^15 or more saturates the distance,
    // so the magnitude keeps 15 bits and an overflow flag.
    wire [89:0] square;
    wire [2:0]  overflow;

    genvar axis;
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : g_axis
            wire [15:0] point;
            wire [15:0] origin;
            wire [16:0] difference;
            wire [15:0] magnitude;

            assign point = read_data[axis*16 +: 16];
            assign origin = query_position[axis*16 +: 16];
            assign difference = {point[15], point} - {origin[15], origin};
            assign magnitude = difference[16] ? ~difference[15:0] + 16'd1 : difference[15:0];

            reg [14:0] magnitude_q;
            reg        overflow1_q;
            reg        overflow2_q;
            reg        overflow3_q;
            reg [13:0] high_high_q;
            reg [14:0] high_low_q;
            reg [15:0] low_low_q;
            reg [29:0] square_q;

            // The square of a 7-bit value fits 14 bits
            /* verilator lint_off UNUSEDSIGNAL */
            wire [15:0] high_square;
            /* verilator lint_on UNUSEDSIGNAL */

            assign high_square = square_byte({1'b0, magnitude_q[14:8]});

            always @(posedge clk) begin
                if (capture) begin
                    magnitude_q <= magnitude[14:0];
                    overflow1_q <= magnitude[15];
                end
                if (valid1_q) begin
                    high_high_q <= high_square[13:0];
                    high_low_q <= magnitude_q[14:8] * magnitude_q[7:0];
                    low_low_q <= square_byte(magnitude_q[7:0]);
                    overflow2_q <= overflow1_q;
                end
                if (valid2_q) begin
                    square_q <= {high_high_q, 16'd0} + {6'd0, high_low_q, 9'd0} + {14'd0, low_low_q};
                    overflow3_q <= overflow2_q;
                end
            end

            assign square[axis*30 +: 30] = square_q;
            assign overflow[axis] = overflow3_q;
        end
    endgenerate

    // Sum and saturate to 28 bits
    wire [31:0] sum;

    assign sum = {2'd0, square[29:0]} + {2'd0, square[59:30]} + {2'd0, square[89:60]};

    // Point number of the entry: the slot, and the lap of the snapshot head
    // less one when the slot lies at or past the head
    wire [1:0] lap;

    assign lap = (address_q >= head_q) ? lap_q - 2'd1 : lap_q;

    always @(posedge clk) begin
        if (capture) begin
            slot1_q <= {address_q, lap};
        end
        if (valid1_q) begin
            slot2_q <= slot1_q;
        end
        if (valid2_q) begin
            slot3_q <= slot2_q;
        end
        if (valid3_q) begin
            slot4_q <= slot3_q;
            distance_q <= ((overflow != 3'd0) || (sum[31:28] != 4'd0)) ? 28'hFFF_FFFF : sum[27:0];
        end
    end

    assign cand_valid = valid4_q;
    assign cand_distance = distance_q;
    assign cand_slot = slot4_q;
    assign pipe_busy = valid1_q || valid2_q || valid3_q || valid4_q;

endmodule

`default_nettype wire
