// k-best sorter
`default_nettype none

module knn_sorter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        flush,
  input  wire        start,
  input  wire [3:0]  k,
  input  wire [2:0]  cand_valid,
  input  wire [83:0] cand_distance,
  input  wire [29:0] cand_slot,
  input  wire        finish,
  output wire        out_valid,
  input  wire        out_ready,
  output wire [39:0] out_beat,
  output wire        out_last,
  output wire        idle
);

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_OPEN = 2'd1;
  localparam [1:0] STATE_EMIT = 2'd2;

  localparam [39:0] NO_NEIGHBOR = {2'b11, 8'd0, 2'd0, 28'd0};

  genvar entry;
  genvar lane;
  genvar position;
  genvar step;

  reg  [1:0]   state;
  reg  [3:0]   beats_left;
  reg  [2:0]   read_index;

  reg  [2:0]   group_valid;
  reg  [83:0]  group_distance;
  reg  [29:0]  group_slot;
  reg          compare_pending;
  reg  [2:0]   merge_lanes;
  reg          merge_pending;

  reg  [7:0]   entry_valid;
  reg  [319:0] entry_key;

  reg  [23:0]  new_ahead;
  reg  [2:0]   lane_ahead;

  reg          beat_valid;
  reg  [39:0]  beat_data;
  reg          beat_last;

  wire         query_start;
  wire         take_group;
  wire [2:0]   compare_lanes;
  wire         beat_taken;
  wire         load_beat;
  wire         has_entry;
  wire         load_entry;

  wire [119:0] group_key;
  wire [23:0]  compare_ahead;
  wire [15:0]  ahead_count;
  wire [8:0]   lane_rank;
  wire [23:0]  list_place;
  wire [23:0]  lane_place;
  wire [7:0]   merged_valid;
  wire [319:0] merged_key;
  wire [39:0]  read_key;
  wire [1:0]   read_valid;

  // track the query
  assign query_start = start & (state == STATE_IDLE);
  assign take_group = (|cand_valid) & ((state == STATE_OPEN) | query_start) & ~flush;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else if (flush) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= finish ? STATE_EMIT : STATE_OPEN;
          end
        end
        STATE_OPEN: begin
          if (finish) begin
            state <= STATE_EMIT;
          end
        end
        STATE_EMIT: begin
          if (beat_taken & beat_last) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // count the beats still allowed
  // k of 9 to 15 needs no clamp, because the list runs out after eight beats.
  always @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 4'd0;
    end else if (query_start) begin
      beats_left <= k;
    end else if (load_entry) begin
      beats_left <= beats_left - 4'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 3'd0;
    end else if (query_start) begin
      read_index <= 3'd0;
    end else if (load_entry) begin
      read_index <= read_index + 3'd1;
    end
  end

  // capture a candidate group
  // The group registers hold until the next group, which comes two cycles
  // later at the earliest, so the merge cycle can still read them.
  always @(posedge clk) begin
    if (take_group) begin
      group_distance <= cand_distance;
      group_slot <= cand_slot;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 3'd0;
      compare_pending <= 1'b0;
    end else begin
      if (take_group) begin
        group_valid <= cand_valid;
      end
      compare_pending <= take_group;
    end
  end

  // build the sort keys of the group
  generate
    for (lane = 0; lane < 3; lane = lane + 1) begin : g_group_key
      localparam [1:0] ROW_OFFSET = lane;
      assign group_key[40*lane +: 40] = {group_distance[28*lane +: 28], ROW_OFFSET, group_slot[10*lane +: 10]};
    end
  endgenerate

  // compare the group against the list
  // Outside the compare cycle every lane reads as empty, so the merge stage
  // returns the list unchanged and the list needs no hold path.
  // An empty entry counts as larger than every key.
  assign compare_lanes = group_valid & {3{compare_pending}};

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_compare
      for (lane = 0; lane < 3; lane = lane + 1) begin : g_lane
        assign compare_ahead[3*entry + lane] = compare_lanes[lane] & (~entry_valid[entry] | (group_key[40*lane +: 40] < entry_key[40*entry +: 40]));
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      merge_lanes <= 3'd0;
      merge_pending <= 1'b0;
    end else begin
      merge_lanes <= compare_lanes;
      merge_pending <= compare_pending;
    end
  end

  // Keys of one group differ in row_offset, so the distances alone order
  // them and the lower lane wins a tie.
  always @(posedge clk) begin
    new_ahead <= compare_ahead;
    lane_ahead[0] <= (group_distance[27:0] <= group_distance[55:28]);
    lane_ahead[1] <= (group_distance[27:0] <= group_distance[83:56]);
    lane_ahead[2] <= (group_distance[55:28] <= group_distance[83:56]);
  end

  // count the new keys ahead of each entry
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_count
      assign ahead_count[2*entry +: 2] = {1'b0, new_ahead[3*entry]} + {1'b0, new_ahead[3*entry + 1]} + {1'b0, new_ahead[3*entry + 2]};
    end
  endgenerate

  // rank each lane within its group
  assign lane_rank[2:0] = 3'b001 << ({1'b0, merge_lanes[1] & ~lane_ahead[0]} + {1'b0, merge_lanes[2] & ~lane_ahead[1]});
  assign lane_rank[5:3] = 3'b001 << ({1'b0, merge_lanes[0] & lane_ahead[0]} + {1'b0, merge_lanes[2] & ~lane_ahead[2]});
  assign lane_rank[8:6] = 3'b001 << ({1'b0, merge_lanes[0] & lane_ahead[1]} + {1'b0, merge_lanes[1] & lane_ahead[2]});

  // place each new key
  // The entries ahead of a new key form a prefix of the list, so its place
  // among the old entries is where that prefix ends.
  generate
    for (lane = 0; lane < 3; lane = lane + 1) begin : g_place
      wire [7:0] entry_ahead;
      for (entry = 0; entry < 8; entry = entry + 1) begin : g_ahead
        assign entry_ahead[entry] = entry_valid[entry] & ~new_ahead[3*entry + lane];
      end
      assign list_place[8*lane] = ~entry_ahead[0];
      for (position = 1; position < 8; position = position + 1) begin : g_list
        assign list_place[8*lane + position] = entry_ahead[position - 1] & ~entry_ahead[position];
      end
      for (position = 0; position < 8; position = position + 1) begin : g_position
        if (position == 0) begin : g_first
          assign lane_place[8*lane + position] = merge_lanes[lane] & lane_rank[3*lane] & list_place[8*lane + position];
        end else if (position == 1) begin : g_second
          assign lane_place[8*lane + position] = merge_lanes[lane] & ((lane_rank[3*lane] & list_place[8*lane + position]) | (lane_rank[3*lane + 1] & list_place[8*lane + position - 1]));
        end else begin : g_later
          assign lane_place[8*lane + position] = merge_lanes[lane] & ((lane_rank[3*lane] & list_place[8*lane + position]) | (lane_rank[3*lane + 1] & list_place[8*lane + position - 1]) | (lane_rank[3*lane + 2] & list_place[8*lane + position - 2]));
        end
      end
    end
  endgenerate

  // merge list and group
  // Each position takes one old entry moved down by 0 to 3 places or one
  // new key, and keys that land past position 7 drop out.
  generate
    for (position = 0; position < 8; position = position + 1) begin : g_merge
      wire [6:0]   choose;
      wire [286:0] source;
      wire [40:0]  merged_word;
      for (step = 0; step < 4; step = step + 1) begin : g_old
        if (step <= position) begin : g_take
          assign choose[step] = (ahead_count[2*(position - step) +: 2] == step);
          assign source[41*step +: 41] = {entry_valid[position - step], entry_key[40*(position - step) +: 40]};
        end else begin : g_none
          assign choose[step] = 1'b0;
          assign source[41*step +: 41] = 41'd0;
        end
      end
      for (lane = 0; lane < 3; lane = lane + 1) begin : g_new
        assign choose[4 + lane] = lane_place[8*lane + position];
        assign source[41*(4 + lane) +: 41] = {1'b1, group_key[40*lane +: 40]};
      end
      assign merged_word = ({41{choose[0]}} & source[40:0]) | ({41{choose[1]}} & source[81:41]) | ({41{choose[2]}} & source[122:82]) | ({41{choose[3]}} & source[163:123]) | ({41{choose[4]}} & source[204:164]) | ({41{choose[5]}} & source[245:205]) | ({41{choose[6]}} & source[286:246]);
      assign merged_valid[position] = merged_word[40];
      assign merged_key[40*position +: 40] = merged_word[39:0];
    end
  endgenerate

  // update the list
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 8'd0;
    end else if (query_start) begin
      entry_valid <= 8'd0;
    end else begin
      entry_valid <= merged_valid;
    end
  end

  always @(posedge clk) begin
    entry_key <= merged_key;
  end

  // send the beats
  // The list stays in place while it is sent and an index selects the next
  // entry, so the send handshake drives no list flop.
  // The first load waits for the last merge, and a query that ends with no
  // entry to send gets the no-neighbor beat instead.
  assign read_key = entry_key[40*read_index +: 40];
  assign read_valid[0] = entry_valid[read_index];
  assign read_valid[1] = (read_index != 3'd7) & entry_valid[read_index + 3'd1];
  assign beat_taken = beat_valid & out_ready;
  assign load_beat = (state == STATE_EMIT) & ~merge_pending & (~beat_valid | (out_ready & ~beat_last)) & ~flush;
  assign has_entry = read_valid[0] & (beats_left != 4'd0);
  assign load_entry = load_beat & has_entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else if (flush) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else if (load_beat) begin
      beat_valid <= 1'b1;
      beat_last <= ~has_entry | (beats_left == 4'd1) | ~read_valid[1];
    end else if (beat_taken) begin
      beat_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load_beat) begin
      beat_data <= has_entry ? {read_key[11:0], read_key[39:12]} : NO_NEIGHBOR;
    end
  end

  assign out_valid = beat_valid;
  assign out_beat = beat_data;
  assign out_last = beat_last;
  assign idle = (state == STATE_IDLE);

endmodule

`default_nettype wire
