// Dimity-KNN top-level testbench

`timescale 1ns/1ps

// Engines a partition, as the build of the design names them
`ifndef KNN_ENGINES
`define KNN_ENGINES 1
`endif

module knn_tb;
  import knn_tb_pkg::*;

  localparam int CASE_RECORDS = 1 << 17;
  localparam int ENGINES = `KNN_ENGINES;
  localparam int READY_WAIT_LIMIT = 40000;
  localparam int DRAIN_LIMIT = 20000;
  localparam int ERROR_LIMIT = 25;

  // Run options
  string test_name = "workload";
  real period_ns = 1.0;
  real hclk_ns = 2.507;
  real hclk_offset_ns = 0.37;
  int unsigned seed = 1;
  int unsigned random_state = 1;
  bit verbose = 1'b0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  bit clocks_running = 1'b0;
  realtime hclk_fall_time = -1.0;
  realtime core_fall_time = -1.0;

  // Functional ports
  logic pt_valid = 1'b0;
  logic [79:0] pt_data = '0;
  wire pt_ready;
  logic qry_valid = 1'b0;
  logic [95:0] qry_data = '0;
  wire qry_ready;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [47:0] res_data;
  wire res_last;

  // AHB-Lite
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  // Test ports, held inactive
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;

  knn_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_clk   (scan_clk),
    .pt_valid   (pt_valid),
    .pt_ready   (pt_ready),
    .pt_data    (pt_data),
    .qry_valid  (qry_valid),
    .qry_ready  (qry_ready),
    .qry_data   (qry_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------
  // Reporting

  int errors = 0;
  bit finished = 1'b0;
  int points_sent = 0;
  int queries_sent = 0;
  int beats_checked = 0;
  int streams_closed = 0;
  int queries_killed = 0;
  int queries_dropped = 0;
  int core_resets = 0;
  int ahb_resets = 0;
  int bist_runs = 0;
  int ahb_transfers = 0;
  int beats_named = 0;
  int order_reads = 0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%t SUMMARY test=%s points=%0d queries=%0d beats=%0d named=%0d streams=%0d killed=%0d dropped=%0d core_resets=%0d ahb_resets=%0d bist_runs=%0d ahb_transfers=%0d order_reads=%0d errors=%0d",
             $realtime, test_name, points_sent, queries_sent, beats_checked, beats_named, streams_closed,
             queries_killed, queries_dropped, core_resets, ahb_resets, bist_runs, ahb_transfers, order_reads, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void error(string text);
    if (finished)
      return;
    errors++;
    $display("%t ERROR %s", $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("%t stopping after %0d errors", $realtime, errors);
      finish_run();
    end
  endfunction

  function automatic void note(string text);
    if (!finished)
      $display("%t %s", $realtime, text);
  endfunction

  function automatic void figure(string name, string value);
    if (!finished)
      $display("FIGURE %s %s", name, value);
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  // Start hclk at an odd offset and slightly off 2.5 ns, so its phase
  // against core_clk drifts through the whole cycle during a run.
  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = 1'b1;
        #(period_ns / 2.0);
        core_fall_time = $realtime;
        core_clk = 1'b0;
      end
      begin
        #(hclk_offset_ns);
        forever begin
          hclk = 1'b1;
          #(hclk_ns / 2.0);
          hclk_fall_time = $realtime;
          hclk = 1'b0;
          #(hclk_ns / 2.0);
        end
      end
    join_none
  endtask

  longint core_edges = 0;

  // ------------------------------------------------------------------
  // Core reset window
  // The core domain is in reset from the second rising edge after
  // core_rst_n falls until the second rising edge after it rises.

  int low_edges = 0;
  int high_edges = 0;
  bit domain_reset = 1'b0;
  realtime domain_change_time = 0.0;
  longint domain_exit_edge = 0;

  always @(posedge core_clk) begin
    core_edges++;
    if (!core_rst_n) begin
      high_edges = 0;
      low_edges++;
      if (low_edges == 2) begin
        domain_reset = 1'b1;
        domain_change_time = $realtime;
        kill_outstanding();
        forget_points();
      end
    end else begin
      low_edges = 0;
      high_edges++;
      if (high_edges == 2 && domain_reset) begin
        domain_reset = 1'b0;
        domain_change_time = $realtime;
        domain_exit_edge = core_edges;
      end
    end
  end

  // ------------------------------------------------------------------
  // Case records

  logic [127:0] records [CASE_RECORDS];
  int record_count = 0;
  int query_of_record [int];
  int cursor = 0;
  longint mark_edge [int];
  int current_mark = 0;

  // ------------------------------------------------------------------
  // Accepted points
  // Each row keeps its newest 1024 points with their point numbers. The
  // owner ring's step-back count follows the points as they are accepted.
  // The points from before the last reset or BIST run are kept apart, for
  // the beats of queries that were accepted before it.

  localparam int NUMBER_SPAN = 1024;
  localparam int NUMBER_RULE_LIMIT = 768;

  typedef struct packed {
    logic [79:0] data;
    logic [9:0] number;
    logic [63:0] accept_edge;
  } accepted_point;

  accepted_point row_points [64][$];
  accepted_point earlier_points [64][$];
  int point_epoch = 0;
  int next_number [64];
  int row_last_azimuth [64];
  int order_expected = 0;

  function automatic void forget_points();
    point_epoch++;
    for (int row = 0; row < 64; row++) begin
      earlier_points[row] = row_points[row];
      row_points[row].delete();
      next_number[row] = 0;
      row_last_azimuth[row] = -1;
    end
    order_expected = 0;
  endfunction

  function automatic void record_point(logic [79:0] data, longint edge_number);
    accepted_point entry;
    int row;
    int azimuth;
    row = int'(data[69:64]);
    azimuth = int'(data[59:48]);
    if (row_last_azimuth[row] >= 0 && row_last_azimuth[row] - azimuth >= 1 && row_last_azimuth[row] - azimuth <= 2047
        && order_expected < ORDER_ERRORS_MAX)
      order_expected++;
    row_last_azimuth[row] = azimuth;
    entry.data = data;
    entry.number = 10'(next_number[row]);
    entry.accept_edge = 64'(edge_number);
    row_points[row].push_back(entry);
    if (row_points[row].size() > NUMBER_SPAN)
      void'(row_points[row].pop_front());
    next_number[row] = (next_number[row] + 1) % NUMBER_SPAN;
  endfunction

  function automatic accepted_point kept_point(int row, bit earlier, int index);
    return earlier ? earlier_points[row][index] : row_points[row][index];
  endfunction

  function automatic int kept_count(int row, bit earlier);
    return earlier ? earlier_points[row].size() : row_points[row].size();
  endfunction

  // Newest point of a row accepted before the given edge with this number,
  // or with this slot alone
  function automatic int named_point(int row, bit earlier, int number, longint before_edge, bit slot_only = 1'b0);
    accepted_point entry;
    for (int i = kept_count(row, earlier) - 1; i >= 0; i--) begin
      entry = kept_point(row, earlier, i);
      if (longint'(entry.accept_edge) < before_edge
          && (slot_only ? entry.number[7:0] == 8'(number) : entry.number == 10'(number)))
        return i;
    end
    return -1;
  endfunction

  // A BIST run empties every ring and restarts the point numbers. No point
  // or query transfers during a run, so when either port opens after a low
  // spell far longer than any write hold, the points so far are set apart.
  localparam int RUN_LOW_CYCLES = 1000;
  int ports_low_cycles = 0;

  always @(negedge core_clk) begin
    if (pt_ready === 1'b1 || qry_ready === 1'b1) begin
      if (ports_low_cycles >= RUN_LOW_CYCLES)
        forget_points();
      ports_low_cycles = 0;
    end else begin
      ports_low_cycles++;
    end
  end

  // ------------------------------------------------------------------
  // Scoreboard
  // Streams are matched to the oldest outstanding query with the same tag.

  // Checked queries may be cut short by a BIST start. Queries of an
  // unchecked section only have to return a well-formed stream.
  localparam int MODE_CHECK = 0;
  localparam int MODE_ABORT = 1;
  localparam int MODE_FREE = 2;
  localparam int MODE_NAMED = 3;

  logic [95:0] query_data [$];
  int query_first [$];
  int query_count [$];
  int query_mode [$];
  int query_window [$];
  longint query_accept_edge [$];
  int query_epoch [$];
  longint query_done_edge [$];
  int query_beats [$];
  bit query_aborted [$];
  bit query_retired [$];
  logic [39:0] query_last_key [$];
  logic [48:0] expect_beats [$];

  int tag_pending [256][$];
  int outstanding = 0;
  bit stream_open = 1'b0;
  int open_query = -1;
  int open_index = 0;
  logic [7:0] open_tag = '0;
  bit free_section = 1'b0;
  bit free_marks [int];

  function automatic int new_query(logic [95:0] data);
    query_data.push_back(data);
    query_first.push_back(expect_beats.size());
    query_count.push_back(0);
    query_mode.push_back(MODE_CHECK);
    query_window.push_back(0);
    query_accept_edge.push_back(-1);
    query_epoch.push_back(0);
    query_done_edge.push_back(-1);
    query_beats.push_back(0);
    query_aborted.push_back(1'b0);
    query_retired.push_back(1'b0);
    query_last_key.push_back('0);
    return query_data.size() - 1;
  endfunction

  function automatic void add_expect(int query, logic [47:0] data, logic last);
    expect_beats.push_back({last, data});
    query_count[query]++;
  endfunction

  function automatic string query_name(int query);
    return $sformatf("query %0d (%s)", query, query_text(query_data[query]));
  endfunction

  function automatic void retire(int query);
    logic [7:0] tag;
    tag = query_data[query][95:88];
    for (int i = 0; i < tag_pending[tag].size(); i++)
      if (tag_pending[tag][i] == query) begin
        tag_pending[tag].delete(i);
        break;
      end
    query_retired[query] = 1'b1;
    outstanding--;
  endfunction

  function automatic void accept_query(int query, longint edge_number);
    query_accept_edge[query] = edge_number;
    query_epoch[query] = point_epoch;
    query_window[query] = current_mark;
    if (verbose)
      note($sformatf("%s accepted at edge %0d", query_name(query), edge_number));
    if (free_section)
      query_mode[query] = MODE_FREE;
    tag_pending[query_data[query][95:88]].push_back(query);
    outstanding++;
    queries_sent++;
  endfunction

  // Compare one beat with the query's expected stream
  function automatic void check_beat(int query, int index, logic [47:0] data, logic last, longint edge_number);
    logic [48:0] seen;
    bit expected_match;
    bit closing;
    seen = {last, data};
    if (query_mode[query] == MODE_FREE || query_mode[query] == MODE_NAMED) begin
      check_free_beat(query, index, data, last);
      check_named_beat(query, index, data, edge_number);
      return;
    end
    expected_match = index < query_count[query] && seen == expect_beats[query_first[query] + index];
    closing = query_mode[query] == MODE_ABORT && index > 0 && last && data == no_neighbor(query_data[query][95:88]);
    if (closing && !expected_match)
      query_aborted[query] = 1'b1;
    if (expected_match || closing)
      return;
    if (index >= query_count[query])
      error($sformatf("%s beat %0d: expected no more beats, seen %s", query_name(query), index, beat_text(data, last)));
    else
      error($sformatf("%s beat %0d: expected %s, seen %s", query_name(query), index,
                      beat_text(expect_beats[query_first[query] + index][47:0], expect_beats[query_first[query] + index][48]),
                      beat_text(data, last)));
  endfunction

  // Check the form of a stream whose content is not known
  function automatic void check_free_beat(int query, int index, logic [47:0] data, logic last);
    int wanted;
    logic [39:0] key;
    wanted = int'(query_data[query][81:78]);
    if (wanted > 8)
      wanted = 8;
    key = {2'd0, data[27:0], data[39:38], data[37:30]};
    if (data == no_neighbor(query_data[query][95:88])) begin
      if (!last)
        error($sformatf("%s beat %0d: no-neighbor beat without res_last", query_name(query), index));
      if (index > 0)
        query_aborted[query] = 1'b1;
    end else if (data[39:38] == 2'd3) begin
      error($sformatf("%s beat %0d: malformed no-neighbor beat %s", query_name(query), index, beat_text(data, last)));
    end else if (index >= wanted) begin
      error($sformatf("%s beat %0d: more than min(k, 8) = %0d neighbors, seen %s", query_name(query), index, wanted, beat_text(data, last)));
    end else if (index > 0 && key < query_last_key[query]) begin
      error($sformatf("%s beat %0d: %s is out of order", query_name(query), index, beat_text(data, last)));
    end
    query_last_key[query] = key;
  endfunction

  // Find the point that a beat names by its lap and slot, and check the
  // beat's distance and the point's azimuth against the query
  int lap_resolved = 0;
  int slot_misnamed = 0;

  function automatic void check_named_beat(int query, int index, logic [47:0] data, longint edge_number);
    logic [95:0] word;
    accepted_point entry;
    bit earlier;
    int row;
    int found;
    int by_slot;
    int later;
    longint distance;
    word = query_data[query];
    if (data[39:38] == 2'd3)
      return;
    row = int'(word[87:82]) + int'(data[39:38]) - 1;
    if (row < 0 || row > 63) begin
      error($sformatf("%s beat %0d: %s names row %0d", query_name(query), index, beat_text(data, 1'b0), row));
      return;
    end
    earlier = query_epoch[query] != point_epoch;
    if (query_epoch[query] < point_epoch - 1)
      error($sformatf("%s beat %0d: the query is from before two resets or BIST runs", query_name(query), index));
    found = named_point(row, earlier, int'({data[29:28], data[37:30]}), edge_number);
    if (found < 0) begin
      error($sformatf("%s beat %0d: %s names no point of row %0d accepted before it",
                      query_name(query), index, beat_text(data, 1'b0), row));
      return;
    end
    entry = kept_point(row, earlier, found);

    // Hold the bench to the limit of the numbering rule
    later = 0;
    for (int i = 0; i < kept_count(row, earlier); i++)
      if (longint'(kept_point(row, earlier, i).accept_edge) > query_accept_edge[query]
          && longint'(kept_point(row, earlier, i).accept_edge) < edge_number)
        later++;
    if (later >= NUMBER_RULE_LIMIT)
      error($sformatf("%s beat %0d: %0d points of row %0d came between the query and the beat, beyond the numbering rule",
                      query_name(query), index, later, row));

    distance = squared_distance(entry.data, word);
    if (distance != longint'(data[27:0]))
      error($sformatf("%s beat %0d: %s names point %0d of row %0d (azimuth %0d) at distance %0d",
                      query_name(query), index, beat_text(data, 1'b0), entry.number, row, entry.data[59:48], distance));
    if (azimuth_offset(int'(entry.data[59:48]), int'(word[59:48])) > int'(word[71:60])
        || azimuth_offset(int'(entry.data[59:48]), int'(word[59:48])) < -int'(word[71:60]))
      error($sformatf("%s beat %0d: %s names point %0d of row %0d at azimuth %0d, outside the window",
                      query_name(query), index, beat_text(data, 1'b0), entry.number, row, entry.data[59:48]));
    by_slot = named_point(row, earlier, int'(data[37:30]), edge_number, 1'b1);
    if (by_slot != found) begin
      lap_resolved++;
      if (squared_distance(kept_point(row, earlier, by_slot).data, word) != longint'(data[27:0]))
        slot_misnamed++;
    end
    beats_named++;
  endfunction

  function automatic void take_beat(logic [47:0] data, logic last, longint edge_number);
    logic [7:0] tag;
    tag = data[47:40];
    if (verbose)
      note($sformatf("beat at edge %0d: %s", edge_number, beat_text(data, last)));
    if (!stream_open) begin
      if (tag_pending[tag].size() == 0) begin
        error($sformatf("beat %s matches no outstanding query", beat_text(data, last)));
        open_query = -1;
        stream_open = !last;
        open_tag = tag;
        return;
      end
      open_query = tag_pending[tag][0];
      open_index = 0;
      open_tag = tag;
      stream_open = 1'b1;
    end else if (tag != open_tag) begin
      error($sformatf("beat %s interleaves the open stream of tag %02h", beat_text(data, last), open_tag));
    end
    if (open_query < 0) begin
      if (last)
        stream_open = 1'b0;
      return;
    end
    check_beat(open_query, open_index, data, last, edge_number);
    beats_checked++;
    query_beats[open_query]++;
    open_index++;
    if (last) begin
      query_done_edge[open_query] = edge_number;
      retire(open_query);
      streams_closed++;
      stream_open = 1'b0;
      open_query = -1;
    end
  endfunction

  // Every query in flight is lost when the core domain enters reset
  function automatic void kill_outstanding();
    for (int query = 0; query < query_data.size(); query++)
      if (query_accept_edge[query] >= 0 && !query_retired[query]) begin
        retire(query);
        queries_killed++;
      end
    stream_open = 1'b0;
    open_query = -1;
  endfunction

  task automatic wait_drain();
    int waited;
    waited = 0;
    while (outstanding > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited == DRAIN_LIMIT) begin
        for (int query = 0; query < query_data.size(); query++)
          if (query_accept_edge[query] >= 0 && !query_retired[query])
            error($sformatf("%s accepted at edge %0d got %0d beats and no last within %0d cycles",
                            query_name(query), query_accept_edge[query], query_beats[query], DRAIN_LIMIT));
        error("drain timed out");
        finish_run();
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Result port

  localparam int READY_ON = 0;
  localparam int READY_STALL = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_OFF = 3;

  int ready_mode = READY_ON;
  int stall_left = 0;
  bit holding = 1'b0;
  int hold_query = -1;
  bit result_pending = 1'b0;
  logic [48:0] pending_beat = '0;
  bit monitors_on = 1'b0;

  // Check the ports while the core domain is in reset, the first reset too
  always @(negedge core_clk)
    if (domain_reset && (pt_ready || qry_ready || res_valid))
      error($sformatf("core domain in reset but pt_ready=%0b qry_ready=%0b res_valid=%0b",
                      pt_ready, qry_ready, res_valid));

  always @(negedge core_clk) begin
    if (monitors_on) begin

      // Check that an offered beat holds until it transfers
      if (result_pending && !domain_reset && !(res_valid && {res_last, res_data} == pending_beat))
        error($sformatf("result beat %s changed or withdrew before it transferred",
                        beat_text(pending_beat[47:0], pending_beat[48])));

      // Drive res_ready for the next edge
      case (ready_mode)
        READY_ON:
          res_ready = 1'b1;
        READY_OFF:
          res_ready = 1'b0;
        READY_HOLD: begin
          if (!holding && stream_open && open_query >= 0 && res_valid && !res_last) begin
            holding = 1'b1;
            hold_query = open_query;
          end
          res_ready = !holding;
        end
        default:
          if (res_valid && stall_left > 0) begin
            res_ready = 1'b0;
            stall_left--;
          end else begin
            res_ready = 1'b1;
          end
      endcase

      // Take the beat that transfers at the next edge
      if (res_valid && res_ready) begin
        take_beat(res_data, res_last, core_edges + 1);
        if (ready_mode == READY_STALL)
          stall_left = random_range(1, 10);
      end
      result_pending = res_valid && !res_ready;
      pending_beat = {res_last, res_data};
    end
  end

  // ------------------------------------------------------------------
  // Point and query ports
  // Inputs change at the falling edge, and a transfer is decided from the
  // ready seen there, since every ready comes from a flip-flop.

  // Wait for a falling core_clk edge unless at one already. A caller that
  // comes from the AHB side is on an hclk edge and must not drive from there.
  task automatic core_align();
    if ($realtime != core_fall_time)
      @(negedge core_clk);
  endtask

  int point_wait_limit = READY_WAIT_LIMIT;
  int point_wait_worst = 0;
  int point_wait_last = 0;

  task automatic send_point(logic [79:0] data);
    int waited;
    bit ready;
    core_align();
    waited = 0;
    pt_data = data;
    pt_valid = 1'b1;
    forever begin
      ready = pt_ready;
      @(negedge core_clk);
      if (ready)
        break;
      waited++;
      if (waited == point_wait_limit)
        error($sformatf("point row=%0d azimuth=%0d not accepted within %0d cycles", data[69:64], data[59:48], waited));
      if (waited == READY_WAIT_LIMIT || waited == 4 * point_wait_limit)
        finish_run();
    end
    pt_valid = 1'b0;
    if (!domain_reset)
      record_point(data, core_edges);
    point_wait_last = waited;
    if (verbose)
      note($sformatf("point row=%0d azimuth=%0d accepted after %0d waits", data[69:64], data[59:48], waited));
    if (waited > point_wait_worst)
      point_wait_worst = waited;
    points_sent++;
  endtask

  task automatic send_query(int query);
    int waited;
    bit ready;
    core_align();
    waited = 0;
    qry_data = query_data[query];
    qry_valid = 1'b1;
    forever begin
      ready = qry_ready;
      if (ready)
        accept_query(query, core_edges + 1);
      @(negedge core_clk);
      if (ready)
        break;
      waited++;
      if (waited == READY_WAIT_LIMIT) begin
        error($sformatf("%s not accepted within %0d cycles", query_name(query), waited));
        finish_run();
      end
    end
    qry_valid = 1'b0;
    if (queries_sent % 512 == 0)
      note($sformatf("progress: %0d queries sent, %0d beats checked, %0d outstanding", queries_sent, beats_checked, outstanding));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite master
  // Address and write data change at the falling hclk edge. A transfer's
  // read data is taken at the falling edge inside its data phase.

  logic [31:0] last_read = '0;

  task automatic ahb_align();
    if ($realtime != hclk_fall_time)
      @(negedge hclk);
  endtask

  task automatic ahb_bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'b010;
    hready = 1'b1;
  endtask

  task automatic ahb_transfer(logic select, logic [1:0] trans, logic write, logic ready_in,
                              logic [11:0] address, logic [2:0] size, logic [31:0] data,
                              output logic [31:0] read_data);
    ahb_align();
    hsel = select;
    htrans = trans;
    hwrite = write;
    hready = ready_in;
    haddr = address;
    hsize = size;
    @(negedge hclk);
    hwdata = data;
    read_data = hrdata;
    ahb_bus_idle();
    ahb_transfers++;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, 2'b10, 1'b1, 1'b1, address, 3'b010, data, unused);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b1, 2'b10, 1'b0, 1'b1, address, 3'b010, 32'h0, data);
    if (address[11:2] == REG_STATUS[11:2])
      check_core_reset_bit(data);
    last_read = data;
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      error($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Read ORDER_ERRORS against an expected count, which must also be the
  // count that the bench works out from the points it has sent
  task automatic check_order_errors(int expected, string what);
    logic [31:0] data;
    ahb_read(REG_ORDER_ERRORS, data);
    order_reads++;
    if (data !== 32'(expected))
      error($sformatf("%s: ORDER_ERRORS reads %0d, expected %0d", what, data, expected));
    else if (verbose)
      note($sformatf("%s: ORDER_ERRORS reads %0d", what, data));
    if (expected != order_expected)
      error($sformatf("%s: expects %0d step-backs, but the points sent give %0d", what, expected, order_expected));
  endtask

  task automatic ahb_idle(int cycles);
    ahb_align();
    repeat (cycles) @(negedge hclk);
  endtask

  // STATUS.CORE_RESET follows the synchronized core reset three to four
  // hclk cycles late. The read data is taken half an hclk cycle after the
  // edge that set it, so the bit is judged once the domain, and hresetn,
  // have been steady for four and a half hclk cycles.
  int core_reset_bit_seen = 0;
  realtime ahb_release_time = 0.0;

  function automatic void check_core_reset_bit(logic [31:0] status);
    if ($realtime - domain_change_time < 4.5 * hclk_ns || $realtime - ahb_release_time < 4.5 * hclk_ns)
      return;
    if (status[STATUS_CORE_RESET] !== domain_reset)
      error($sformatf("STATUS.CORE_RESET is %0b, core domain reset is %0b", status[STATUS_CORE_RESET], domain_reset));
    else if (domain_reset)
      core_reset_bit_seen++;
  endfunction

  // Check every hclk cycle for wait states and error responses
  bit ahb_reset_seen = 1'b0;

  always @(negedge hclk) begin
    if (!hresetn)
      ahb_reset_seen <= 1'b1;
    if (ahb_reset_seen && (hreadyout !== 1'b1 || hresp !== 1'b0))
      error($sformatf("AHB slave gave hreadyout=%b hresp=%b", hreadyout, hresp));
  end

  // ------------------------------------------------------------------
  // Resets

  // Pick a time inside the core cycle, away from the rising edge
  task automatic core_random_phase();
    real fraction;
    @(negedge core_clk);
    fraction = real'(random_range(5, 85)) / 100.0;
    if (fraction > 0.45)
      fraction += 0.1;
    #(fraction * period_ns);
  endtask

  // Hold core_rst_n low for the given number of core cycles from a random phase
  task automatic pulse_core_reset(int cycles);
    core_random_phase();
    note($sformatf("core_rst_n low for %0d cycles", cycles));
    core_rst_n = 1'b0;
    core_resets++;
    #(cycles * period_ns);
    core_rst_n = 1'b1;
  endtask

  // Hold hresetn low for the given number of hclk cycles, released at a falling hclk edge
  task automatic pulse_ahb_reset(int cycles);
    ahb_align();
    note($sformatf("hresetn low for %0d hclk cycles", cycles));
    hresetn = 1'b0;
    ahb_resets++;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
    ahb_release_time = $realtime;
  endtask

  task automatic wait_core_reset_exit();
    int waited;
    waited = 0;
    while (!core_rst_n || domain_reset || high_edges < 2) begin
      @(negedge core_clk);
      waited++;
      if (waited > 1000) begin
        error("core domain did not leave reset");
        finish_run();
      end
    end
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    ahb_release_time = $realtime;
    repeat (12) @(negedge core_clk);
    #(0.3 * period_ns);
    core_rst_n = 1'b1;
    wait_core_reset_exit();
    monitors_on = 1'b1;
    note("resets released");
    wait_cycles(4);
  endtask

  // ------------------------------------------------------------------
  // Case player

  // Load a case list, with every row moved by a rotation (a multiple of 8)
  task automatic load_case(string name, int rotation = 0);
    string path;
    int handle;
    int query;
    int first_query;
    logic [5:0] row;
    path = {"tests/cases/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      error($sformatf("cannot open %s", path));
      finish_run();
      return;
    end
    $fclose(handle);
    // Fill with an unknown opcode so that a file without END is caught
    for (int i = 0; i < CASE_RECORDS; i++)
      records[i] = '1;
    $readmemh(path, records);
    record_count = 0;
    query = -1;
    first_query = query_data.size();
    while (record_count < CASE_RECORDS && records[record_count][127:120] != OP_END) begin
      if (records[record_count][127:120] == OP_POINT) begin
        row = records[record_count][69:64];
        records[record_count][69:64] = row + 6'(rotation);
      end
      if (records[record_count][127:120] == OP_QUERY) begin
        row = records[record_count][87:82];
        records[record_count][87:82] = row + 6'(rotation);
      end
      case (records[record_count][127:120])
        OP_QUERY: begin
          query = new_query(records[record_count][95:0]);
          query_of_record[record_count] = query;
        end
        OP_EXPECT: begin
          if (query < 0)
            error($sformatf("%s record %0d: EXPECT before any QUERY", path, record_count));
          else
            add_expect(query, records[record_count][47:0], records[record_count][48]);
        end
        OP_POINT, OP_DRAIN, OP_SETTLE, OP_MARK, OP_GAP, OP_ORDER: ;
        default: begin
          error($sformatf("%s record %0d: unknown opcode %02h or no END record", path, record_count, records[record_count][127:120]));
          finish_run();
          return;
        end
      endcase
      record_count++;
    end
    if (record_count == CASE_RECORDS)
      error($sformatf("%s has no END record", path));
    if (query == -1)
      error($sformatf("%s holds no query", path));
    for (int i = first_query; i < query_data.size(); i++)
      if (query_count[i] == 0 || expect_beats[query_first[i] + query_count[i] - 1][48] !== 1'b1)
        error($sformatf("%s: %s has no expected beat with res_last", path, query_name(i)));
    note($sformatf("loaded %s with rows moved by %0d: %0d records", path, rotation, record_count));
    cursor = 0;
  endtask

  // Play records up to the given MARK, or to the end with 0, or up to the
  // given record
  task automatic play(int stop_mark, int stop_record = -1);
    logic [127:0] record;
    int argument;
    while (cursor < record_count) begin
      if (cursor == stop_record)
        return;
      record = records[cursor];
      argument = int'(record[119:96]);
      cursor++;
      case (record[127:120])
        OP_POINT:
          send_point(record[79:0]);
        OP_QUERY:
          send_query(query_of_record[cursor - 1]);
        OP_DRAIN: begin
          wait_drain();
          wait_cycles(argument);
        end
        OP_SETTLE:
          wait_cycles(argument);
        OP_GAP:
          wait_cycles(argument);
        OP_ORDER: begin
          wait_drain();
          wait_cycles(40);
          check_order_errors(argument, $sformatf("ORDER record %0d", cursor - 1));
        end
        OP_MARK: begin
          current_mark = argument;
          mark_edge[argument] = core_edges;
          free_section = free_marks.exists(argument);
          note($sformatf("MARK %0d at edge %0d", argument, core_edges));
          if (argument == stop_mark)
            return;
        end
        default: ;
      endcase
    end
    if (stop_mark != 0) begin
      error($sformatf("case list has no MARK %0d", stop_mark));
      finish_run();
    end
  endtask

  // Queries rate over the queries between MARK 1 and MARK 2 (all queries
  // without marks), from the window start until the last of them completes
  function automatic real window_rate(output int count, output longint cycles);
    longint start_edge;
    longint end_edge;
    int window;
    window = mark_edge.exists(1) ? 1 : 0;
    start_edge = -1;
    end_edge = 0;
    count = 0;
    for (int query = 0; query < query_data.size(); query++)
      if (query_window[query] == window && query_accept_edge[query] >= 0) begin
        count++;
        if (start_edge < 0 || query_accept_edge[query] < start_edge)
          start_edge = query_accept_edge[query];
        if (query_done_edge[query] > end_edge)
          end_edge = query_done_edge[query];
      end
    if (window == 1)
      start_edge = mark_edge[1];
    cycles = end_edge - start_edge;
    if (count == 0 || cycles <= 0)
      return 0.0;
    return real'(count) * 1000.0 / (real'(cycles) * period_ns);
  endfunction

  // ------------------------------------------------------------------
  // Memory BIST

  int bist_worst = 0;
  int bist_last = 0;

  task automatic read_fail_bits(output logic [79:0] fails);
    logic [31:0] word;
    ahb_read(REG_FAIL0, word);
    fails[31:0] = word;
    ahb_read(REG_FAIL1, word);
    fails[63:32] = word;
    ahb_read(REG_FAIL2, word);
    fails[79:64] = word[15:0];
    if (word[31:16] != 0)
      error($sformatf("FAIL2 bits 31:16 read 0x%04h", word[31:16]));
  endtask

  function automatic logic [79:0] expected_fails();
    logic [79:0] fails;
    fails = '0;
    for (int i = 0; i < fault_count; i++)
      fails[10 * fault_partition[i] + fault_ring[i]] = 1'b1;
    return fails;
  endfunction

  // Poll STATUS every hclk cycle until BIST_BUSY falls with BIST_DONE set
  // BUSY must stay set from the START until then. DONE may rise a few
  // cycles ahead of the fall of BUSY, but must not drop again.
  task automatic wait_bist(longint start_edge, string what, output int cycles);
    logic [31:0] status;
    logic [79:0] fails;
    longint limit_edge;
    int done_reads;
    longint done_edge;
    done_reads = 0;
    done_edge = -1;
    forever begin
      ahb_read(REG_STATUS, status);
      limit_edge = start_edge;
      if (domain_exit_edge > limit_edge)
        limit_edge = domain_exit_edge;
      if (status[STATUS_DONE] && done_edge < 0)
        done_edge = core_edges;
      if (status[STATUS_DONE] && !status[STATUS_BUSY])
        break;
      if (!status[STATUS_BUSY])
        error($sformatf("%s: STATUS 0x%08h shows neither BIST_BUSY nor BIST_DONE", what, status));
      if (status[STATUS_DONE])
        done_reads++;
      else if (done_reads > 0)
        error($sformatf("%s: BIST_DONE fell again before BIST_BUSY, STATUS 0x%08h", what, status));
      if (done_reads == 9)
        error($sformatf("%s: BIST_BUSY still set 8 hclk cycles after BIST_DONE", what));
      if (core_edges - limit_edge > BIST_CYCLE_LIMIT + 100) begin
        error($sformatf("%s: no BIST_DONE %0d cycles after the start", what, core_edges - limit_edge));
        finish_run();
      end
    end
    cycles = int'(done_edge - start_edge);
    bist_last = cycles;
    if (done_edge - limit_edge > BIST_CYCLE_LIMIT)
      error($sformatf("%s: BIST took %0d cycles", what, done_edge - limit_edge));
    read_fail_bits(fails);
    if (fails !== expected_fails())
      error($sformatf("%s: fail bits 0x%020h, expected 0x%020h", what, fails, expected_fails()));
    if (status[STATUS_FAIL] !== (expected_fails() != 0))
      error($sformatf("%s: STATUS.BIST_FAIL is %0b with fail bits 0x%020h expected", what, status[STATUS_FAIL], expected_fails()));
    note($sformatf("%s: BIST done after %0d cycles, fail bits 0x%020h", what, cycles, fails));
    bist_runs++;
  endtask

  // Write START and check the STATUS read right behind it
  task automatic start_bist(output longint start_edge);
    logic [31:0] status;
    ahb_write(REG_CTRL, 32'h1);
    start_edge = core_edges;
    ahb_read(REG_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_DONE] !== 1'b0 || status[STATUS_FAIL] !== 1'b0)
      error($sformatf("STATUS read right after START is 0x%08h, expected BIST_BUSY alone", status));
  endtask

  task automatic run_bist(string what);
    longint start_edge;
    int cycles;
    start_bist(start_edge);
    wait_bist(start_edge, what, cycles);
    if (cycles > bist_worst)
      bist_worst = cycles;
  endtask

  // ------------------------------------------------------------------
  // Bench-made queries

  function automatic logic [95:0] make_query(int row, logic [7:0] tag, int k, int azimuth);
    logic [95:0] data;
    data = '0;
    data[59:48] = 12'(azimuth);
    data[71:60] = 12'd200;
    data[77:72] = 6'd16;
    data[81:78] = 4'(k);
    data[87:82] = 6'(row);
    data[95:88] = tag;
    return data;
  endfunction

  function automatic logic [79:0] make_point(int row, int azimuth, int reach = 3000, int x_offset = 0);
    logic [79:0] data;
    data = '0;
    data[15:0] = 16'(x_offset + random_range(-reach, reach));
    data[31:16] = 16'(random_range(-reach, reach));
    data[47:32] = 16'(random_range(-reach, reach));
    data[59:48] = 12'(azimuth);
    data[69:64] = 6'(row);
    return data;
  endfunction

  function automatic void place_query(int query, int reach = 3000);
    query_data[query][15:0] = 16'(random_range(-reach, reach));
    query_data[query][31:16] = 16'(random_range(-reach, reach));
    query_data[query][47:32] = 16'(random_range(-reach, reach));
  endfunction

  // Work out a query's stream from the points sent. This holds only where
  // each searched row is one revolution of at most 240 points with no more
  // than max_points of them in the window, so every point in the window is
  // a candidate.
  function automatic void expect_from_points(int query);
    logic [95:0] word;
    logic [39:0] keys [$];
    accepted_point entry;
    int row;
    int in_window;
    int wanted;
    int offset;
    word = query_data[query];
    for (int lane = 0; lane < 3; lane++) begin
      row = int'(word[87:82]) + lane - 1;
      if (row < 0 || row > 63)
        continue;
      if (row_points[row].size() > 240)
        error($sformatf("bench: row %0d holds %0d points, too many to work out %s", row, row_points[row].size(), query_name(query)));
      in_window = 0;
      for (int i = 0; i < row_points[row].size(); i++) begin
        entry = row_points[row][i];
        if (i > 0 && entry.data[59:48] < row_points[row][i - 1].data[59:48])
          error($sformatf("bench: row %0d is not one revolution, cannot work out %s", row, query_name(query)));
        offset = azimuth_offset(int'(entry.data[59:48]), int'(word[59:48]));
        if (offset <= int'(word[71:60]) && offset >= -int'(word[71:60])) begin
          keys.push_back({28'(squared_distance(entry.data, word)), 2'(lane), entry.number[7:0], entry.number[9:8]});
          in_window++;
        end
      end
      if (in_window > int'(word[77:72]))
        error($sformatf("bench: row %0d has %0d points in the window of %s", row, in_window, query_name(query)));
    end
    keys.sort();
    wanted = int'(word[81:78]) > 8 ? 8 : int'(word[81:78]);
    if (wanted == 0 || keys.size() == 0) begin
      add_expect(query, no_neighbor(word[95:88]), 1'b1);
      return;
    end
    if (wanted > keys.size())
      wanted = keys.size();
    for (int i = 0; i < wanted; i++)
      add_expect(query, result_beat(word[95:88], int'(keys[i][11:10]), int'({keys[i][1:0], keys[i][9:2]}), longint'(keys[i][39:12])),
                 i == wanted - 1);
  endfunction

  // A query on empty rings returns the no-neighbor beat
  task automatic send_empty_query(int row, logic [7:0] tag);
    int query;
    query = new_query(make_query(row, tag, 8, random_range(0, 4095)));
    add_expect(query, no_neighbor(tag), 1'b1);
    send_query(query);
  endtask

  // Free tag for a bench-made query
  function automatic logic [7:0] free_tag(int from);
    for (int i = 0; i < 256; i++)
      if (tag_pending[(from + i) % 256].size() == 0)
        return 8'((from + i) % 256);
    return 8'(from);
  endfunction

  // A rotation by whole partitions keeps every expected beat when each lane
  // of each query sees the same row contents before and after it. Rows
  // beyond the image are empty.
  function automatic bit rotation_is_exact(int rotation);
    bit points_on [64];
    int row;
    int moved;
    bit filled_before;
    bit filled_after;
    for (int i = 0; i < 64; i++)
      points_on[i] = 1'b0;
    for (int i = 0; i < record_count; i++)
      if (records[i][127:120] == OP_POINT)
        points_on[records[i][69:64]] = 1'b1;
    for (int i = 0; i < record_count; i++)
      if (records[i][127:120] == OP_QUERY) begin
        row = int'(records[i][87:82]);
        moved = (row + rotation) % 64;
        for (int lane = -1; lane <= 1; lane++) begin
          filled_before = row + lane >= 0 && row + lane <= 63 && points_on[row + lane];
          filled_after = moved + lane >= 0 && moved + lane <= 63 && points_on[(moved + lane - rotation + 64) % 64];
          if (filled_before != filled_after)
            return 1'b0;
        end
      end
    return 1'b1;
  endfunction

  // Play a case list in every partition where it stays exact, with a core
  // reset between passes so that each one starts on empty rings
  task automatic play_in_every_partition(string name);
    bit exact [8];
    load_case(name);
    for (int pass = 0; pass < 8; pass++)
      exact[pass] = rotation_is_exact(8 * pass);
    for (int pass = 0; pass < 8; pass++) begin
      if (!exact[pass]) begin
        note($sformatf("%s moved by %0d rows would change its results, not played", name, 8 * pass));
        continue;
      end
      if (pass > 0) begin
        pulse_core_reset(8);
        wait_core_reset_exit();
        load_case(name, 8 * pass);
      end
      play(0);
      wait_drain();
    end
  endtask

  // Check by point number every query of a moved case list whose lanes see
  // a row gain or lose its points, since its expected beats no longer hold
  function automatic int name_moved_queries(int rotation);
    bit points_on [64];
    int moved;
    int row;
    int named;
    bit filled_before;
    bit filled_after;
    named = 0;
    for (int i = 0; i < 64; i++)
      points_on[i] = 1'b0;
    for (int i = 0; i < record_count; i++)
      if (records[i][127:120] == OP_POINT)
        points_on[records[i][69:64]] = 1'b1;
    for (int i = 0; i < record_count; i++)
      if (records[i][127:120] == OP_QUERY) begin
        moved = int'(records[i][87:82]);
        row = (moved - rotation + 64) % 64;
        for (int lane = -1; lane <= 1; lane++) begin
          filled_before = row + lane >= 0 && row + lane <= 63 && points_on[(row + lane + rotation) % 64];
          filled_after = moved + lane >= 0 && moved + lane <= 63 && points_on[moved + lane];
          if (filled_before != filled_after && query_mode[query_of_record[i]] != MODE_NAMED) begin
            query_mode[query_of_record[i]] = MODE_NAMED;
            named++;
          end
        end
      end
    return named;
  endfunction

  // Play a case list in every partition, with a core reset between passes.
  // Moved passes check the queries at the image edges by point number.
  task automatic play_moved_in_every_partition(string name);
    int named;
    load_case(name);
    play(0);
    wait_drain();
    for (int pass = 1; pass < 8; pass++) begin
      pulse_core_reset(8);
      wait_core_reset_exit();
      load_case(name, 8 * pass);
      named = name_moved_queries(8 * pass);
      note($sformatf("%s moved by %0d rows: %0d queries checked by point number", name, 8 * pass, named));
      play(0);
      wait_drain();
    end
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int count;
    longint cycles;
    real rate;
    load_case("workload");
    play(0);
    wait_drain();
    rate = window_rate(count, cycles);
    note($sformatf("workload: %0d queries in %0d cycles", count, cycles));
    if (count < 2048)
      error($sformatf("workload window holds %0d queries, fewer than 2048", count));
    figure("mqps", $sformatf("%0.1f", rate));
  endtask

  task automatic run_latency();
    longint worst;
    load_case("latency");
    play(0);
    wait_drain();
    worst = 0;
    for (int query = 0; query < query_data.size(); query++)
      if (query_done_edge[query] - query_accept_edge[query] > worst)
        worst = query_done_edge[query] - query_accept_edge[query];
    note($sformatf("latency: %0d queries, worst %0d cycles", query_data.size(), worst));
    figure("latency_cycles", $sformatf("%0d", worst));
  endtask

  // The partition retires one query per engine occupancy, with ENGINES
  // engines busy in turn, so the spacing of completed queries to one
  // partition times ENGINES is the occupancy. The worst spacing over any
  // 16 consecutive completions inside the window is taken.
  task automatic run_occupancy();
    longint done_edges [$];
    int partition;
    int span;
    real worst;
    real mean;
    load_case("occupancy");
    play(0);
    wait_drain();
    partition = -1;
    for (int query = 0; query < query_data.size(); query++)
      if (query_window[query] == 1) begin
        done_edges.push_back(query_done_edge[query]);
        if (partition < 0)
          partition = query_data[query][87:82] / 8;
        else if (query_data[query][87:82] / 8 != partition)
          error($sformatf("occupancy window %s is not on partition %0d", query_name(query), partition));
      end
    done_edges.sort();
    span = 16;
    if (done_edges.size() <= span) begin
      error($sformatf("occupancy window holds %0d queries, too few to measure", done_edges.size()));
      return;
    end
    worst = 0.0;
    for (int i = 0; i + span < done_edges.size(); i++)
      if (real'(done_edges[i + span] - done_edges[i]) / span > worst)
        worst = real'(done_edges[i + span] - done_edges[i]) / span;
    mean = real'(done_edges[done_edges.size() - 1] - done_edges[0]) / (done_edges.size() - 1);
    note($sformatf("occupancy: %0d queries on partition %0d, mean spacing %0.2f, worst spacing %0.2f cycles",
                   done_edges.size(), partition, mean, worst));
    figure("query_cycles", $sformatf("%0.1f", worst * ENGINES));
  endtask

  task automatic run_column();
    int count;
    longint cycles;
    real rate;
    load_case("column");
    play(0);
    wait_drain();
    rate = window_rate(count, cycles);
    note($sformatf("column: %0d queries in %0d cycles", count, cycles));
    figure("column_mqps", $sformatf("%0.1f", rate));
  endtask

  task automatic run_backpressure();
    ready_mode = READY_STALL;
    stall_left = random_range(1, 10);
    load_case("backpressure");
    play(0);
    wait_drain();
  endtask

  // A burst point may wait for the lane that holds its ring, 8 search
  // steps and at most 65 widening steps of two cycles (146), for 16 cycles
  // per write queued ahead of it (four entries, 64) and for its landing
  // (8). That is 218, so every point must transfer within 256 cycles.
  localparam int BURST_WAIT_BOUND = 256;

  // The first 16 writes during one search are not held for it. Each can
  // still wait 16 cycles for every write queued ahead (four entries) and
  // 8 cycles to land.
  localparam int FIRST_WRITES_BOUND = 72;

  // Start two long unchecked searches on the burst row ahead of the case's
  // first query, so that both engines hold the ring while the burst comes
  // and its 17th write must wait for a lane
  task automatic hold_burst_ring();
    int first_query;
    int first_burst;
    int query;
    first_query = -1;
    first_burst = -1;
    for (int i = 0; i < record_count && first_burst < 0; i++) begin
      if (records[i][127:120] == OP_QUERY && first_query < 0)
        first_query = i;
      if (records[i][127:120] == OP_POINT && first_query >= 0)
        first_burst = i;
    end
    if (first_burst < 0) begin
      error("burst case has no point after its first query");
      return;
    end
    play(0, first_query);
    for (int i = 0; i < 2; i++) begin
      query = new_query(make_query(int'(records[first_burst][69:64]), free_tag(240 + i), 8, int'(records[first_burst][59:48]) + 2048));
      query_data[query][71:60] = 12'd2047;
      query_data[query][77:72] = 6'd63;
      query_mode[query] = MODE_FREE;
      send_query(query);
    end
  endtask

  // Hold a ring under one long search and write 40 points to its row, so
  // the 17th write since the lane's snapshot must wait for the lane. With
  // preload 0 the row is that of the case's first point, otherwise the
  // bench first writes that many points. The new points continue the row's azimuth
  // order on azimuths that no point of the three rows has, and two of them
  // are then asked for from the searched row with a zero window.
  task automatic burst_under_one_search(int search_row, int burst_row, int preload);
    int on_row;
    int last_azimuth;
    int azimuth;
    int query;
    bit used [4096];
    logic [79:0] points [40];
    int numbers [40];
    logic [79:0] point;
    logic [7:0] tag;
    on_row = 0;
    last_azimuth = 0;
    for (int i = 0; i < 4096; i++)
      used[i] = 1'b0;

    // Take the row from the case, or fill it
    if (preload == 0) begin
      for (int i = 0; i < record_count; i++)
        if (records[i][127:120] == OP_POINT) begin
          if (search_row < 0) begin
            search_row = int'(records[i][69:64]);
            burst_row = search_row;
          end
          if (int'(records[i][69:64]) >= burst_row - 1 && int'(records[i][69:64]) <= burst_row + 1)
            used[records[i][59:48]] = 1'b1;
          if (int'(records[i][69:64]) == burst_row) begin
            on_row++;
            last_azimuth = int'(records[i][59:48]);
          end
        end
    end else begin
      last_azimuth = random_range(0, 4095);
      for (int i = 0; i < preload; i++) begin
        last_azimuth = (last_azimuth + 3) % 4096;
        used[last_azimuth] = 1'b1;
        point = '0;
        point[15:0] = 16'(random_range(-3000, 3000));
        point[31:16] = 16'(random_range(-3000, 3000));
        point[47:32] = 16'(random_range(-3000, 3000));
        point[59:48] = 12'(last_azimuth);
        point[69:64] = 6'(burst_row);
        send_point(point);
      end
      on_row = preload;
      wait_cycles(40);
    end
    if (on_row + 40 > 240) begin
      error($sformatf("burst row %0d already holds %0d points", burst_row, on_row));
      return;
    end
    note($sformatf("40 points to row %0d under a search from row %0d", burst_row, search_row));

    // One long search, then the burst
    query = new_query(make_query(search_row, free_tag(230), 8, last_azimuth + 2048));
    query_data[query][71:60] = 12'd2047;
    query_data[query][77:72] = 6'd63;
    query_mode[query] = MODE_FREE;
    send_query(query);
    wait_cycles(12);
    azimuth = last_azimuth;
    for (int i = 0; i < 40; i++) begin
      do
        azimuth = (azimuth + 1) % 4096;
      while (used[azimuth]);
      points[i] = '0;
      points[i][15:0] = 16'(random_range(-3000, 3000));
      points[i][31:16] = 16'(random_range(-3000, 3000));
      points[i][47:32] = 16'(random_range(-3000, 3000));
      points[i][59:48] = 12'(azimuth);
      points[i][69:64] = 6'(burst_row);
      send_point(points[i]);
      numbers[i] = int'(row_points[burst_row][row_points[burst_row].size() - 1].number);
      if (i < 16 && point_wait_last > FIRST_WRITES_BOUND)
        error($sformatf("burst point %0d to row %0d waited %0d cycles, but the first 16 writes during a search must not wait for it",
                        i, burst_row, point_wait_last));
    end
    wait_drain();
    wait_cycles(32);

    // Ask for the 17th and the last new point
    foreach (points[i]) begin
      if (i != 16 && i != 39)
        continue;
      tag = free_tag(200 + i);
      query = new_query(make_query(search_row, tag, 8, int'(points[i][59:48])));
      query_data[query][71:60] = 12'd0;
      query_data[query][77:72] = 6'd63;
      place_query(query);
      add_expect(query, result_beat(tag, burst_row - search_row + 1, numbers[i], squared_distance(points[i], query_data[query])), 1'b1);
      send_query(query);
    end
    wait_drain();
  endtask

  task automatic run_burst();
    point_wait_limit = BURST_WAIT_BOUND;
    load_case("burst");
    for (int pass = 0; pass < 8; pass++) begin
      if (!rotation_is_exact(8 * pass))
        continue;
      if (pass > 0) begin
        pulse_core_reset(8);
        wait_core_reset_exit();
        load_case("burst", 8 * pass);
      end
      hold_burst_ring();
      play(0);
      wait_drain();
      burst_under_one_search(-1, -1, 0);
    end

    // The same on every halo ring, searched from the row beside the border
    for (int partition = 0; partition < 8; partition++)
      for (int side = 0; side < 2; side++) begin
        if ((side == 0 && partition == 0) || (side == 1 && partition == 7))
          continue;
        pulse_core_reset(8);
        wait_core_reset_exit();
        if (side == 0)
          burst_under_one_search(8 * partition, 8 * partition - 1, 100);
        else
          burst_under_one_search(8 * partition + 7, 8 * partition + 8, 100);
      end
    note($sformatf("burst: longest point wait %0d cycles, bound %0d", point_wait_worst, BURST_WAIT_BOUND));
  endtask

  task automatic run_plain(string name);
    load_case(name);
    play(0);
    wait_drain();
  endtask

  // Retire the queries that a BIST start or a reset left without a last
  // beat, and return how many got no beat at all
  task automatic settle_cut_queries(output int dropped);
    wait_cycles(400);
    dropped = 0;
    for (int query = 0; query < query_data.size(); query++)
      if (query_accept_edge[query] >= 0 && !query_retired[query]) begin
        if (query_mode[query] == MODE_CHECK)
          error($sformatf("%s accepted at edge %0d has no last beat", query_name(query), query_accept_edge[query]));
        else if (query_beats[query] > 0)
          error($sformatf("%s got %0d beats and was not closed", query_name(query), query_beats[query]));
        else
          dropped++;
        retire(query);
      end
  endtask

  // Send twelve queries to every partition on the empty rings after a BIST
  task automatic flood_after_bist();
    for (int round = 0; round < 12; round++)
      for (int partition = 0; partition < 8; partition++)
        send_empty_query(8 * partition + random_range(0, 7), free_tag(8 * round + partition));
    wait_drain();
  endtask

  // Retire the queries cut by a BIST start and compare DROPPED with the
  // number that got no beat
  task automatic check_dropped(string what);
    int dropped;
    logic [31:0] word;
    settle_cut_queries(dropped);
    queries_dropped += dropped;
    ahb_read(REG_DROPPED, word);
    if (word !== 32'(dropped > 65535 ? 65535 : dropped))
      error($sformatf("%s: DROPPED reads %0d, %0d queries got no beat", what, word, dropped));
    note($sformatf("%s dropped %0d queries, DROPPED reads %0d", what, dropped, word));
  endtask

  // Start BIST while points for the border rows 7 and 8 wait behind long
  // searches on both copies of each row. The first point on each row after
  // the run must be number 0 in its owner ring and in its halo copy.
  task automatic bist_drops_border_writes();
    longint start_edge;
    int cycles;
    int query;
    int sent;
    int azimuth;
    bit start_now;
    bit started;

    // Fill both rows so that searches on them run long
    note("BIST start with points for rows 7 and 8 queued behind searches");
    for (int i = 0; i < 100; i++)
      for (int row = 7; row <= 8; row++)
        send_point(make_point(row, 39 * i + 3 * (row - 7)));
    wait_cycles(40);

    // Two long searches on each row, so both engines of partitions 0 and 1
    // hold the owner ring and the halo copy
    for (int i = 0; i < 4; i++) begin
      query = new_query(make_query(7 + i % 2, free_tag(120 + i), 8, random_range(0, 4095)));
      query_data[query][71:60] = 12'd2047;
      query_data[query][77:72] = 6'd63;
      query_mode[query] = MODE_FREE;
      send_query(query);
    end
    wait_cycles(12);

    // Burst until a point has to wait for the queued writes, then START
    start_now = 1'b0;
    started = 1'b0;
    sent = 0;
    fork
      begin
        for (int i = 0; i < 64 && !started; i++) begin
          send_point(make_point(7 + i % 2, 3970 + i / 2 + 3 * (i % 2)));
          sent++;
          if (point_wait_last >= 8 && !start_now) begin
            note($sformatf("burst point %0d waited %0d cycles, starting BIST", i, point_wait_last));
            start_now = 1'b1;
          end
        end
        if (!start_now)
          error("no burst point to rows 7 and 8 waited behind the searches, so none was queued at the BIST start");
        start_now = 1'b1;
      end
      begin
        wait (start_now);
        start_bist(start_edge);
        started = 1'b1;
        wait_bist(start_edge, "BIST with border points queued", cycles);
        if (cycles > bist_worst)
          bist_worst = cycles;
      end
    join
    check_dropped("BIST with border points queued");
    note($sformatf("%0d burst points sent, %0d accepted after the run", sent, row_points[7].size() + row_points[8].size()));

    // One point on each border row after the run, the burst's last one
    // included if it was accepted only then
    for (int row = 7; row <= 8; row++)
      if (row_points[row].size() == 0) begin
        azimuth = row_points[15 - row].size() > 0 ? int'(row_points[15 - row][0].data[59:48]) + 40 : random_range(0, 4095);
        send_point(make_point(row, azimuth));
      end
    if (row_points[7].size() != 1 || row_points[8].size() != 1)
      error($sformatf("bench: rows 7 and 8 hold %0d and %0d points after the run, not one each",
                      row_points[7].size(), row_points[8].size()));
    wait_cycles(40);

    // Search both copies of each point from rows 6 to 9
    azimuth = int'(row_points[7][0].data[59:48]);
    for (int row = 6; row <= 9; row++) begin
      query = new_query(make_query(row, free_tag(130 + row), 8, azimuth));
      query_data[query][71:60] = 12'd1000;
      query_data[query][77:72] = 6'd63;
      place_query(query);
      expect_from_points(query);
      send_query(query);
    end
    wait_drain();
  endtask

  // A fresh query with the data and expected beats of another
  function automatic int copy_query(int query);
    int copy;
    copy = new_query(query_data[query]);
    for (int i = 0; i < query_count[query]; i++)
      add_expect(copy, expect_beats[query_first[query] + i][47:0], expect_beats[query_first[query] + i][48]);
    return copy;
  endfunction

  // A query that waits at the port through the run sees only empty rings
  function automatic void expect_empty(int query);
    query_first[query] = expect_beats.size();
    query_count[query] = 0;
    query_mode[query] = MODE_CHECK;
    add_expect(query, no_neighbor(query_data[query][95:88]), 1'b1);
  endfunction

  // Lane-state section of the bist case: its first record, the query on
  // row 8p+2 (kind 0) and on row 8p+5 (kind 1) of every partition, and the
  // offsets from each query's acceptance to the fall of qry_ready
  localparam int STATE_STEP = 4;
  localparam int STATE_STRETCH = 4;
  localparam int STATE_SECOND_FROM = 16;
  localparam int STATE_EXTRA_ROUNDS = 4;
  localparam int OPENING_CYCLES = 6;

  int section_start = 0;
  int section_query [2][8];
  int section_span = 0;
  bit state_offsets [2][8][int];
  bit opening_offsets [int];

  // START is written from a planned hclk falling edge, and qry_ready falls
  // a fixed number of core edges after the first core edge that follows the
  // end of the write's data phase. The bench measures that number once and
  // then places the queries by it.
  realtime hclk_step = 0.0;
  int stop_residual = -1;

  task automatic measure_hclk_step();
    realtime first;
    @(negedge hclk);
    first = $realtime;
    @(negedge hclk);
    hclk_step = $realtime - first;
  endtask

  // Earliest hclk falling edge from which a START makes qry_ready fall at
  // edge earliest_stop or later, clear of any core edge
  function automatic void plan_start(longint earliest_stop, output realtime write_time, output longint first_edge);
    realtime data_end;
    realtime gap;
    for (int n = 1; n < 1000; n++) begin
      write_time = hclk_fall_time + n * hclk_step;
      data_end = write_time + 1.5 * hclk_step;
      first_edge = longint'($floor(data_end / period_ns + 0.5)) + 1;
      gap = (real'(first_edge) - 0.5) * period_ns - data_end;
      if (gap > 0.05 && gap < period_ns - 0.05 && first_edge + stop_residual >= earliest_stop)
        return;
    end
  endfunction

  task automatic wait_until(realtime write_time);
    while ($realtime < write_time - 0.001)
      @(negedge hclk);
  endtask

  // Find the fall of qry_ready after a START from a planned edge
  task automatic calibrate_start(string what);
    realtime write_time;
    longint first_edge;
    longint start_edge;
    int cycles;
    stop_residual = 0;
    plan_start(core_edges + 4, write_time, first_edge);
    fork
      begin
        wait_until(write_time);
        start_bist(start_edge);
        wait_bist(start_edge, what, cycles);
      end
      begin
        while (qry_ready === 1'b1)
          wait_cycles(1);
        stop_residual = int'(core_edges - first_edge);
      end
    join
    note($sformatf("%s: qry_ready fell %0d core edges after the first edge past the START data phase", what, stop_residual));
  endtask

  // Play the section again on empty rings, with fresh queries
  task automatic replay_section();
    for (int i = section_start; i < record_count; i++)
      if (records[i][127:120] == OP_QUERY)
        query_of_record[i] = copy_query(query_of_record[i]);
    cursor = section_start;
    play(5);
    wait_drain();
  endtask

  // Send the queries of one kind to partitions 0 to 7 on consecutive
  // cycles, and time START so that qry_ready falls the given number of
  // cycles after the first is accepted. Queries still waiting when
  // the ports close are taken after the run and must see empty rings. The
  // ports are then offered a point and a burst of queries in the first
  // cycles after the run.
  task automatic abort_in_lane_states(int kind, int round, int delay);
    int copies [8];
    int burst [$];
    int query;
    int target;
    int held_row;
    int opening;
    int offset;
    longint stop_edge;
    longint open_edge;
    longint start_edge;
    longint first_edge;
    longint planned_stop;
    realtime write_time;
    int cycles;
    bit sent;
    string what;

    what = $sformatf("BIST %0d cycles into the row %s queries", delay, kind == 0 ? "8p+2" : "8p+5");
    for (int partition = 0; partition < 8; partition++) begin
      copies[partition] = copy_query(section_query[kind][partition]);
      query_mode[copies[partition]] = MODE_ABORT;
    end
    target = (round + 5) % 8;
    held_row = 8 * ((round + 3) % 8);
    opening = round % OPENING_CYCLES;
    stop_edge = -1;
    open_edge = -1;
    sent = 1'b0;
    plan_start(core_edges + delay + 3, write_time, first_edge);
    planned_stop = first_edge + stop_residual;
    fork

      // Queries, then a point held at the closed port
      begin
        while (core_edges < planned_stop - delay - 1)
          wait_cycles(1);
        for (int partition = 0; partition < 8; partition++)
          send_query(copies[partition]);
        sent = 1'b1;
        while (stop_edge < 0)
          wait_cycles(1);
        send_point(make_point(held_row, random_range(0, 4095)));
      end

      // START from the planned edge
      begin
        wait_until(write_time);
        start_bist(start_edge);
        wait_bist(start_edge, what, cycles);
      end

      // Watch the query port close and open again, then send the burst
      begin
        while (qry_ready === 1'b1)
          wait_cycles(1);
        stop_edge = core_edges;
        if (stop_edge != planned_stop)
          note($sformatf("%s: qry_ready fell at edge %0d, planned for %0d", what, stop_edge, planned_stop));
        for (int partition = 0; partition < 8; partition++)
          if (query_accept_edge[copies[partition]] < 0)
            expect_empty(copies[partition]);
          else
            state_offsets[kind][partition][int'(stop_edge - query_accept_edge[copies[partition]])] = 1'b1;
        while (qry_ready !== 1'b1)
          wait_cycles(1);
        open_edge = core_edges;
        wait_cycles(opening);
        while (!sent)
          wait_cycles(1);
        for (int i = 0; i < 6; i++) begin
          query = new_query(make_query(8 * target + 2 + i % 4, free_tag(200 + 8 * i + round % 8), 8, random_range(0, 4095)));
          add_expect(query, no_neighbor(query_data[query][95:88]), 1'b1);
          burst.push_back(query);
          send_query(query);
        end
      end
    join

    // Count the dropped queries and the cycles of the burst after the opening
    check_dropped(what);
    foreach (burst[i]) begin
      offset = int'(query_accept_edge[burst[i]] - open_edge);
      if (offset >= 1 && offset <= OPENING_CYCLES)
        opening_offsets[offset] = 1'b1;
    end

    // The held point is number 0 of its row and the only point near it
    if (row_points[held_row].size() != 1) begin
      error($sformatf("%s: the point offered after the query port closed was not taken after the run", what));
      return;
    end
    query = new_query(make_query(held_row, free_tag(190 + round % 8), 8, int'(row_points[held_row][0].data[59:48])));
    place_query(query);
    expect_from_points(query);
    send_query(query);
    wait_drain();
    if (verbose)
      note($sformatf("%s: qry_ready fell at edge %0d and rose at edge %0d", what, stop_edge, open_edge));
  endtask

  // Send one query of the section alone, then again while points stream
  // into its three rows beyond its window. With only one engine busy, every
  // write finds a cycle that the engine does not use, so the writes must not
  // lengthen the search. The start may wait one cycle for a cycle of its
  // engine, which allows one cycle either way.
  task automatic writes_beside_search(int partition);
    int query;
    int alone;
    int beside;
    int row;
    query = copy_query(section_query[0][partition]);
    send_query(query);
    wait_drain();
    alone = int'(query_done_edge[query] - query_accept_edge[query]);
    row = int'(query_data[query][87:82]);
    query = copy_query(section_query[0][partition]);
    fork
      send_query(query);
      for (int i = 0; i < 11; i++)
        for (int lane = -1; lane <= 1; lane++)
          send_point(make_point(row + lane, 3975 + 10 * i));
    join
    wait_drain();
    beside = int'(query_done_edge[query] - query_accept_edge[query]);
    note($sformatf("partition %0d: a lone search takes %0d cycles, %0d with 33 writes to its rows", partition, alone, beside));
    if (beside > alone + 1 || beside < alone - 1)
      error($sformatf("partition %0d: writes to the rows of a lone search changed its latency from %0d to %0d cycles",
                      partition, alone, beside));
  endtask

  function automatic int first_offset(int kind);
    return kind == 0 ? 0 : STATE_SECOND_FROM;
  endfunction

  function automatic bit stretch_seen(int kind, int partition, int offset);
    for (int i = offset; i < offset + STATE_STRETCH; i++)
      if (state_offsets[kind][partition].exists(i))
        return 1'b1;
    return 1'b0;
  endfunction

  // Abort the searches of every partition in each state of their lanes
  task automatic bist_in_lane_states();
    int query;
    int row;
    int kind;
    int round;
    int aim;
    int missing;
    string list;

    // Empty the rings, then load the section and run its queries once
    note("lane states: BIST starts in every state of the three lanes");
    play(3);
    measure_hclk_step();
    calibrate_start("run before the lane states");
    play(4);
    section_start = cursor;
    play(5);
    wait_drain();
    for (int i = section_start; i < record_count; i++)
      if (records[i][127:120] == OP_QUERY) begin
        query = query_of_record[i];
        row = int'(query_data[query][87:82]);
        kind = row % 8 == 2 ? 0 : 1;
        section_query[kind][row / 8] = query;
        if (kind == 0 && (section_span == 0 || query_done_edge[query] - query_accept_edge[query] < section_span))
          section_span = int'(query_done_edge[query] - query_accept_edge[query]);
      end
    note($sformatf("lane states: the first stream of the section ends %0d cycles after its query was accepted", section_span));
    for (int partition = 0; partition < 8; partition++)
      writes_beside_search(partition);

    // Sweep the start across the search and the result beats, then aim
    // further rounds at the stretches that the sweep missed. The lanes of
    // the two kinds differ only once the binary search is over, so the
    // second kind starts its sweep there.
    for (kind = 0; kind < 2; kind++) begin
      round = 0;
      for (int delay = first_offset(kind); delay <= section_span + 7; delay += STATE_STEP) begin
        abort_in_lane_states(kind, round++, delay);
        replay_section();
      end
      for (int extra = 0; extra < STATE_EXTRA_ROUNDS; extra++) begin
        aim = -1;
        for (int partition = 0; partition < 8 && aim < 0; partition++)
          for (int offset = first_offset(kind); offset + STATE_STRETCH <= section_span && aim < 0; offset += STATE_STRETCH)
            if (!stretch_seen(kind, partition, offset))
              aim = offset + partition + 1;
        if (aim < 0)
          break;
        abort_in_lane_states(kind, round++, aim);
        replay_section();
      end
    end

    // Every partition must have seen the start in every stretch of its
    // search, and queries must have come in each of the first cycles after
    // the run
    for (kind = 0; kind < 2; kind++)
      for (int partition = 0; partition < 8; partition++) begin
        missing = 0;
        list = "";
        foreach (state_offsets[kind][partition][offset])
          list = {list, $sformatf(" %0d", offset)};
        for (int offset = first_offset(kind); offset + STATE_STRETCH <= section_span; offset += STATE_STRETCH)
          if (!stretch_seen(kind, partition, offset))
            missing++;
        note($sformatf("lane states: row 8p+%0d queries of partition %0d stopped at offsets%s", kind == 0 ? 2 : 5, partition, list));
        if (missing > 0)
          error($sformatf("lane states: row 8p+%0d queries of partition %0d missed %0d stretches of %0d cycles",
                          kind == 0 ? 2 : 5, partition, missing, STATE_STRETCH));
      end
    for (int offset = 1; offset <= OPENING_CYCLES; offset++)
      if (!opening_offsets.exists(offset))
        error($sformatf("no query was accepted %0d cycles after qry_ready rose at the end of a run", offset));
  endtask

  // BIST in mid-traffic, back to back and with stuck bits
  task automatic run_bist_test();
    longint start_edge;
    int cycles;

    load_case("bist");
    free_marks[1] = 1'b1;
    play(1);

    // Hold res_ready low inside a stream and start BIST
    note("holding res_ready inside a stream");
    ready_mode = READY_HOLD;
    holding = 1'b0;
    fork
      begin
        for (int waited = 0; !holding; waited++) begin
          if (waited == 5000) begin
            error("no stream of two beats or more got under way for the BIST start");
            finish_run();
          end
          wait_cycles(1);
        end
        for (int query = 0; query < query_data.size(); query++)
          if (query_accept_edge[query] >= 0 && !query_retired[query] && query_mode[query] == MODE_CHECK)
            query_mode[query] = MODE_ABORT;
        note($sformatf("BIST start with res_ready low, %0d queries in flight", outstanding));
        start_bist(start_edge);
        wait_bist(start_edge, "BIST in mid-traffic", cycles);
        if (cycles > bist_worst)
          bist_worst = cycles;
        ready_mode = READY_ON;
      end
      play(2);
    join

    // Count the queries that the start dropped
    check_dropped("BIST in mid-traffic");
    if (hold_query < 0 || !query_aborted[hold_query])
      error($sformatf("the stream under way at the BIST start (query %0d) was not closed by a no-neighbor beat", hold_query));

    // Queries and points after BIST, then BIST in every lane state
    bist_in_lane_states();

    // Two runs back to back, stuck bits only in the second
    run_bist("clean run");
    flood_after_bist();

    // One fault in every partition: stuck bits in every word, stuck bits in
    // the first or last word only, and bridges between neighboring bits
    add_fault(0, 0, 0, 1'b1);
    add_fault(1, 2, 13, 1'b0, 255);
    add_fault(2, 4, 22, 1'b0, -1, FAULT_BRIDGE);
    add_fault(3, 5, 37, 1'b0);
    add_fault(4, 7, 50, 1'b1, 0);
    add_fault(5, 8, 41, 1'b0, 255);
    add_fault(6, 9, 63, 1'b1);
    add_fault(7, 1, 9, 1'b0, -1, FAULT_BRIDGE);
    note("faults in macros 0, 12, 24, 35, 47, 58, 69 and 71");
    run_bist("run with faults");
    flood_after_bist();
    clear_faults();
    run_bist("clean run after the faults");
    bist_drops_border_writes();
    figure("bist_cycles", $sformatf("%0d", bist_worst));
  endtask

  // Send points with the given azimuths to one row
  task automatic send_sweep(int row, int azimuths [$]);
    foreach (azimuths[i])
      send_point(make_point(row, azimuths[i]));
  endtask

  // Read ORDER_ERRORS every hclk cycle from now on. Reads from the given
  // one on must show the expected count, and earlier reads either that or
  // the earlier value.
  task automatic watch_order_errors(int earlier, int expected, int from_read, int reads, string what);
    logic [31:0] data;
    for (int read = 1; read <= reads; read++) begin
      ahb_read(REG_ORDER_ERRORS, data);
      order_reads++;
      if (data !== 32'(expected) && (read >= from_read || data !== 32'(earlier)))
        error($sformatf("%s: read %0d of ORDER_ERRORS gave %0d, expected %0d", what, read, data, expected));
    end
  endtask

  // Step-back count: two sweeps interleaved on an inner and a border row,
  // steps of 2047 and 2048, and a dense row through azimuth 0
  task automatic order_errors_register();
    int first [$];
    int second [$];
    int sweep [$];
    logic [31:0] data;
    realtime entry_time;

    note("ORDER_ERRORS with two sweeps interleaved on rows 20 and 15");
    check_order_errors(0, "ORDER_ERRORS before any point");
    for (int i = 0; i < 24; i++) begin
      first.push_back(100 + 40 * i);
      first.push_back(1100 + 40 * i);
      second.push_back(3000 + 30 * i);
      second.push_back(2200 + 30 * i);
    end
    send_sweep(20, first);
    send_sweep(15, second);
    wait_cycles(40);

    // Row 20 steps back 960 before each of its last 23 first-sweep points,
    // row 15 steps back 800 before each of its 24 second-sweep points, and
    // the halo copy of row 15 adds nothing
    check_order_errors(47, "two interleaved sweeps");

    // Steps back of 2047 and 853 count, 2048, 0 and a rise to 4000 do not
    sweep = '{3000, 953, 3001, 953, 953, 100, 4000};
    send_sweep(33, sweep);
    wait_cycles(40);
    check_order_errors(49, "steps of 2047 and 2048");

    // A dense row through azimuth 0 and a sparse new revolution add nothing
    sweep.delete();
    for (int azimuth = 4070; azimuth < 4096 + 30; azimuth++)
      sweep.push_back(azimuth % 4096);
    sweep.push_back(3000);
    sweep.push_back(500);
    send_sweep(41, sweep);
    wait_cycles(40);
    check_order_errors(49, "a dense row through azimuth 0");

    // hresetn keeps the count. It must read again from the seventh read,
    // whose data phase starts six hclk cycles after the first edge with
    // hresetn high.
    note("hresetn alone with ORDER_ERRORS at 49");
    pulse_ahb_reset(2);
    watch_order_errors(0, 49, 7, 12, "ORDER_ERRORS after hresetn");

    // A core reset clears the count within 6 hclk cycles of entering reset.
    // Reads are judged from 7.5 hclk cycles after the entry, because the
    // entry falls anywhere inside an hclk cycle.
    note("core_rst_n alone with ORDER_ERRORS at 49");
    fork
      pulse_core_reset(8);
      begin
        wait (domain_reset);
        entry_time = $realtime;
        ahb_align();
        while (domain_reset || $realtime - entry_time < 14.0 * hclk_ns) begin
          ahb_read(REG_ORDER_ERRORS, data);
          order_reads++;
          if ($realtime - entry_time >= 7.5 * hclk_ns && data !== 32'h0)
            error($sformatf("ORDER_ERRORS reads %0d %0.1f ns after the core domain entered reset", data, $realtime - entry_time));
          else if (data !== 32'h0 && data !== 32'd49)
            error($sformatf("ORDER_ERRORS reads %0d during a core reset", data));
        end
      end
    join
    wait_core_reset_exit();
    wait_cycles(8);
    check_order_errors(0, "ORDER_ERRORS after a core reset");

    // A BIST run clears the count
    sweep = '{2000, 1000, 1500, 900, 3000, 2500};
    send_sweep(50, sweep);
    wait_cycles(40);
    check_order_errors(3, "three steps back after the core reset");
    run_bist("run with ORDER_ERRORS at 3");
    while (!pt_ready)
      wait_cycles(1);
    wait_cycles(2);
    check_order_errors(0, "ORDER_ERRORS after a BIST run");
  endtask

  // Register map, qualification and read-only bits
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] expected;
    longint start_edge;
    int first_cycles;
    int second_cycles;

    wait_cycles(20);
    ahb_align();

    // Read every word address at reset
    note("reading every register address");
    for (int address = 0; address < 4096; address += 4) begin
      expected = address == REG_ID ? ID_VALUE : 32'h0;
      ahb_expect(12'(address), expected, "reset value");
    end

    // Byte addresses and sizes act on the whole word
    for (int offset = 1; offset < 4; offset++) begin
      ahb_transfer(1'b1, 2'b10, 1'b0, 1'b1, 12'(REG_ID + offset), 3'(offset - 1), 32'h0, data);
      if (data !== ID_VALUE)
        error($sformatf("read of 0x%03h with hsize %0d gave 0x%08h", REG_ID + offset, offset - 1, data));
    end
    ahb_transfer(1'b1, 2'b11, 1'b0, 1'b1, REG_ID, 3'b010, 32'h0, data);
    if (data !== ID_VALUE)
      error($sformatf("SEQ read of ID gave 0x%08h", data));

    // Writes to read-only and unmapped addresses are ignored
    note("writing ones to every address but CTRL");
    for (int address = 0; address < 4096; address += 4)
      if (address != REG_CTRL)
        ahb_write(12'(address), 32'hFFFF_FFFF);
    ahb_write(REG_CTRL, 32'hFFFF_FFFE);
    for (int address = 0; address < 4096; address += 4) begin
      expected = address == REG_ID ? ID_VALUE : 32'h0;
      ahb_expect(12'(address), expected, "after writes of ones");
    end

    // Transfers that must not be taken
    // The write with hready low is withdrawn after its stalled cycle, which
    // no master does, but a slave that ignores hready takes it.
    note("START writes that are not taken");
    ahb_transfer(1'b0, 2'b10, 1'b1, 1'b1, REG_CTRL, 3'b010, 32'h1, data);
    ahb_transfer(1'b1, 2'b00, 1'b1, 1'b1, REG_CTRL, 3'b010, 32'h1, data);
    ahb_transfer(1'b1, 2'b01, 1'b1, 1'b1, REG_CTRL, 3'b010, 32'h1, data);
    ahb_transfer(1'b1, 2'b10, 1'b1, 1'b0, REG_CTRL, 3'b010, 32'h1, data);
    ahb_transfer(1'b1, 2'b10, 1'b0, 1'b1, REG_CTRL, 3'b010, 32'h1, data);
    if (data !== 32'h0)
      error($sformatf("read of CTRL gave 0x%08h", data));
    ahb_idle(8);
    repeat (10)
      ahb_expect(REG_STATUS, 32'h0, "STATUS after START writes that are not taken");

    // Start by a byte write to the last byte of CTRL
    note("START by a byte write to 0x00B");
    ahb_transfer(1'b1, 2'b10, 1'b1, 1'b1, 12'h00B, 3'b000, 32'h1, data);
    start_edge = core_edges;
    ahb_expect(REG_STATUS, 32'h1, "STATUS right after START");
    ahb_expect(REG_CTRL, 32'h0, "CTRL during BIST");
    wait_bist(start_edge, "first register run", first_cycles);

    // Read-only bits keep their value
    ahb_write(REG_STATUS, 32'h0);
    ahb_write(REG_DROPPED, 32'hFFFF);
    ahb_expect(REG_STATUS, 32'h2, "STATUS after a write of 0");
    ahb_expect(REG_DROPPED, 32'h0, "DROPPED after a write");

    // A START while busy is ignored
    note("second START while BIST_BUSY");
    start_bist(start_edge);
    wait_cycles(1000);
    ahb_write(REG_CTRL, 32'h1);
    wait_bist(start_edge, "register run with a START while busy", second_cycles);
    if (second_cycles > first_cycles + 50)
      error($sformatf("START while busy restarted BIST: %0d cycles against %0d", second_cycles, first_cycles));
    bist_worst = first_cycles > second_cycles ? first_cycles : second_cycles;
    ahb_expect(REG_ID, ID_VALUE, "ID after BIST");
    ahb_expect(REG_DROPPED, 32'h0, "DROPPED after BIST without traffic");
    order_errors_register();
  endtask

  // ------------------------------------------------------------------
  // Reset runs

  // Read STATUS throughout a core reset: core-domain status holds and
  // CORE_RESET follows the domain
  task automatic watch_status_during_core_reset(logic [31:0] status_before);
    logic [31:0] status;
    while (core_rst_n == 1'b1)
      ahb_idle(1);
    while (!core_rst_n || domain_reset) begin
      ahb_read(REG_STATUS, status);
      if (status[2:0] !== status_before[2:0])
        error($sformatf("STATUS 0x%08h during core reset, 0x%08h before it", status, status_before));
    end
    repeat (8) begin
      ahb_read(REG_STATUS, status);
      if (status[2:0] !== status_before[2:0])
        error($sformatf("STATUS 0x%08h after core reset, 0x%08h before it", status, status_before));
    end
  endtask

  // hresetn alone in mid-traffic, with a read in the first cycle after it
  task automatic ahb_reset_mid_traffic();
    ahb_idle(random_range(1, 7));
    pulse_ahb_reset(2);
    ahb_expect(REG_ID, ID_VALUE, "ID read in the first cycle after hresetn");
    ahb_expect(REG_STATUS, 32'h0, "STATUS after hresetn");
  endtask

  // Core reset alone in mid-traffic, reading STATUS throughout
  task automatic core_reset_mid_traffic();
    logic [31:0] status_before;
    wait_cycles(random_range(10, 40));
    ahb_read(REG_STATUS, status_before);
    fork
      pulse_core_reset(8);
      watch_status_during_core_reset(status_before);
    join
    wait_core_reset_exit();
  endtask

  // Both resets together, with a read in the first hclk cycle after hresetn
  task automatic both_resets();
    wait_cycles(random_range(10, 40));
    fork
      pulse_core_reset(8);
      begin
        wait (!core_rst_n);
        pulse_ahb_reset(2);
        ahb_expect(REG_ID, ID_VALUE, "ID read in the first cycle after both resets");
        ahb_read(REG_STATUS, last_read);
        if (last_read[2:0] !== 3'b000)
          error($sformatf("STATUS 0x%08h right after both resets", last_read));
      end
    join
    wait_core_reset_exit();
  endtask

  // Point and query in the first cycle after a core reset ends. The point
  // must land in slot 0 of its emptied ring and be found by a later query.
  task automatic first_cycle_after_core_reset();
    logic [79:0] point;
    int query;
    int row;
    int azimuth;
    logic [7:0] tag;
    row = 8 * random_range(0, 7) + random_range(2, 5);
    azimuth = random_range(0, 4095);
    point = make_point(row, azimuth);
    pulse_core_reset(8);
    wait_core_reset_exit();
    note("point and query in the first cycle after the core reset");
    fork
      send_point(point);
      send_empty_query((row + 32) % 64, free_tag(3));
    join
    wait_drain();
    wait_cycles(32);

    // Ask for the point, with the expected beat worked out here
    tag = free_tag(9);
    query = new_query(make_query(row, tag, 8, azimuth));
    place_query(query);
    if (row_points[row].size() != 1)
      error($sformatf("the point sent right after the core reset is not the only point of row %0d", row));
    expect_from_points(query);
    send_query(query);
    wait_drain();
  endtask

  // Wait for the end of a BIST run, seen as qry_ready rising after a long low
  task automatic wait_run_end();
    int low_cycles;
    int waited;
    low_cycles = 0;
    waited = 0;
    while (low_cycles < 100 || !qry_ready) begin
      low_cycles = qry_ready ? 0 : low_cycles + 1;
      wait_cycles(1);
      waited++;
      if (waited > 2 * BIST_CYCLE_LIMIT) begin
        error("no end of the BIST run seen at qry_ready");
        finish_run();
      end
    end
  endtask

  // Cycles from the core domain leaving reset to BIST_DONE in STATUS
  int done_delay = -1;

  // BIST with a core reset at the given core-cycle offset from the START
  // (negative: the reset comes first), and a second core reset at the
  // given offset from the expected BIST_DONE, across the completion handshake
  task automatic core_resets_in_bist(int start_offset, int end_offset);
    longint start_edge;
    longint exit_edge;
    int cycles;
    logic [31:0] status;
    string what;
    what = $sformatf("core resets at %0d after START and %0d from done", start_offset, end_offset);
    fork
      begin
        if (start_offset < 0)
          pulse_core_reset(8);
      end
      begin
        if (start_offset < 0)
          wait_cycles(-start_offset);
        ahb_align();
        ahb_write(REG_CTRL, 32'h1);
        start_edge = core_edges;
        if (start_offset >= 0) begin
          wait_cycles(start_offset);
          pulse_core_reset(8);
        end
      end
    join
    wait_core_reset_exit();
    exit_edge = core_edges;

    // Measure where BIST_DONE lands the first time
    if (done_delay < 0) begin
      wait_bist(start_edge, what, cycles);
      done_delay = int'(start_edge + cycles - exit_edge);
      note($sformatf("BIST_DONE seen %0d cycles after the core reset", done_delay));
    end else begin

      // A reset that drops the acknowledge after capture leaves the
      // result, one that comes before it starts the run again
      fork
        begin
          while (core_edges < exit_edge + done_delay + end_offset)
            wait_cycles(1);
          pulse_core_reset(8);
        end
        wait_bist(start_edge, what, cycles);
      join
      ahb_read(REG_STATUS, status);
      if (status[STATUS_BUSY]) begin
        note($sformatf("%s: the run starts again", what));
        wait_bist(start_edge, {what, ", run again"}, cycles);
      end else if (status[2:0] !== 3'b010) begin
        error($sformatf("%s: STATUS 0x%08h after the second reset", what, status));
      end
    end
    wait_core_reset_exit();
    for (int waited = 0; !qry_ready; waited++) begin
      if (waited == 1000) begin
        error($sformatf("%s: qry_ready still low 1000 cycles after BIST_DONE", what));
        finish_run();
      end
      wait_cycles(1);
    end
    send_empty_query(random_range(0, 63), free_tag(start_offset + 100));
    wait_drain();
  endtask

  // BIST handshake with hresetn at the given hclk offset from the START;
  // a START right after it starts the run again
  task automatic ahb_reset_in_bist(int offset);
    longint start_edge;
    int cycles;
    ahb_write(REG_CTRL, 32'h1);
    repeat (offset) @(negedge hclk);
    pulse_ahb_reset(2);
    ahb_expect(REG_STATUS, 32'h0, $sformatf("STATUS in the first cycle after hresetn at offset %0d", offset));
    start_bist(start_edge);
    wait_bist(start_edge, $sformatf("START after hresetn at offset %0d", offset), cycles);
    wait_cycles(4);
    send_empty_query(random_range(0, 63), free_tag(offset + 50));
    wait_drain();
  endtask

  // hresetn in a running BIST: the run ends and clears the rings, and its
  // result is never reported
  task automatic ahb_reset_left_run();
    logic [31:0] status;
    int waited;
    ahb_write(REG_CTRL, 32'h1);
    waited = 0;
    while (qry_ready) begin
      wait_cycles(1);
      waited++;
      if (waited > 200) begin
        error("qry_ready still high 200 cycles after START");
        break;
      end
    end
    wait_cycles(random_range(100, 400));
    pulse_ahb_reset(2);
    while (!qry_ready) begin
      ahb_read(REG_STATUS, status);
      if (status !== 32'h0)
        error($sformatf("STATUS 0x%08h while a run left by hresetn goes on", status));
      waited++;
      if (waited > BIST_CYCLE_LIMIT) begin
        error("run left by hresetn did not end");
        finish_run();
      end
    end
    repeat (40)
      ahb_expect(REG_STATUS, 32'h0, "STATUS after a run left by hresetn");
    send_empty_query(random_range(0, 63), free_tag(7));
    wait_drain();
  endtask

  // hresetn around the end of a run, while completion crosses to hclk:
  // the result is never reported
  task automatic ahb_reset_at_bist_end(int offset);
    logic [31:0] status;
    ahb_align();
    ahb_write(REG_CTRL, 32'h1);
    wait_run_end();
    repeat (offset) @(negedge hclk);
    pulse_ahb_reset(2);
    repeat (200) begin
      ahb_read(REG_STATUS, status);
      if (status[2:0] !== 3'b000)
        error($sformatf("STATUS 0x%08h after hresetn %0d hclk cycles after the end of a run", status, offset));
    end
    send_empty_query(random_range(0, 63), free_tag(offset + 20));
    wait_drain();
  endtask

  // Ask for each point of the given rows with a zero window
  task automatic ask_for_points(int rows [3], string what);
    int query;
    note($sformatf("asking for the points of rows %0d, %0d and %0d %s", rows[0], rows[1], rows[2], what));
    for (int r = 0; r < 3; r++)
      for (int i = 0; i < row_points[rows[r]].size(); i++) begin
        query = new_query(make_query(rows[r], free_tag(60 + 8 * r + i), 8, int'(row_points[rows[r]][i].data[59:48])));
        query_data[query][71:60] = 12'd0;
        query_data[query][77:72] = 6'd63;
        place_query(query);
        expect_from_points(query);
        send_query(query);
      end
    wait_drain();
  endtask

  // Load points after a finished run and pulse hresetn alone. No run may
  // start, so the points stay where they were.
  task automatic ahb_reset_keeps_points();
    int rows [3];
    int azimuth;
    int low_cycles;
    note("points after a finished run, then hresetn alone");
    for (int r = 0; r < 3; r++) begin
      rows[r] = 8 * random_range(0, 7) + 1 + 2 * r;
      azimuth = random_range(0, 3000);
      for (int i = 0; i < 4; i++)
        send_point(make_point(rows[r], azimuth + 300 * i));
    end
    wait_cycles(40);
    ask_for_points(rows, "before hresetn");

    // Watch the ports across the reset while STATUS is read
    low_cycles = 0;
    fork
      for (int cycle = 0; cycle < 600; cycle++) begin
        if (!qry_ready || !pt_ready)
          low_cycles++;
        wait_cycles(1);
      end
      begin
        wait_cycles(random_range(20, 60));
        pulse_ahb_reset(2);
        repeat (20)
          ahb_expect(REG_STATUS, 32'h0, "STATUS after hresetn following a finished run");
      end
    join
    if (low_cycles > 0)
      error($sformatf("qry_ready or pt_ready low for %0d cycles around an hresetn on an idle block", low_cycles));
    ask_for_points(rows, "after hresetn");
  endtask

  // Cut a run that must find one failing macro with a core reset at points
  // through the run. The run starts again after the reset and reports
  // exactly the injected fault, however far the cut run had got.
  task automatic core_reset_cuts_bist(int run_cycles);
    int fractions [4] = '{10, 40, 70, 95};
    longint start_edge;
    longint exit_edge;
    int cycles;
    int redone;
    string what;

    // A bridge shows only in the checkerboard background, late in the run
    add_fault(3, 6, 29, 1'b0, -1, FAULT_BRIDGE);
    foreach (fractions[i]) begin
      what = $sformatf("core reset %0d%% into a run with macro 36 failing", fractions[i]);
      note(what);
      start_bist(start_edge);
      fork
        begin
          while (core_edges < start_edge + longint'(run_cycles * fractions[i] / 100))
            wait_cycles(1);
          pulse_core_reset(8);
          wait_core_reset_exit();
          exit_edge = core_edges;
          wait_cycles(20);
          if (qry_ready || pt_ready)
            error($sformatf("%s: qry_ready=%0b pt_ready=%0b 20 cycles after the reset, while the run starts again",
                            what, qry_ready, pt_ready));
        end
        wait_bist(start_edge, what, cycles);
      join
      redone = int'(start_edge + cycles - exit_edge);
      note($sformatf("%s: BIST_DONE %0d cycles after the core reset ended, a whole run takes %0d", what, redone, run_cycles));
      if (redone < run_cycles - 100)
        error($sformatf("%s: BIST_DONE came %0d cycles after the core reset, too soon for a whole run of %0d cycles",
                        what, redone, run_cycles));
    end
    clear_faults();
    send_empty_query(random_range(0, 63), free_tag(11));
    wait_drain();
  endtask

  task automatic run_resets();
    load_case("resets");
    free_marks[2] = 1'b1;
    free_marks[4] = 1'b1;

    // hresetn alone while the core domain carries on
    play(1);
    note("hresetn alone in mid-traffic");
    fork
      ahb_reset_mid_traffic();
      play(2);
    join

    // Core reset alone in mid-traffic
    note("core_rst_n alone in mid-traffic");
    fork
      core_reset_mid_traffic();
      play(3);
    join

    // Both together at the longer minimum length
    play(4);
    note("core_rst_n and hresetn together in mid-traffic");
    fork
      both_resets();
      play(5);
    join
    play(0);
    wait_drain();
    run_bist("first START after both resets");
    ahb_reset_keeps_points();
    core_reset_cuts_bist(bist_last);

    // Ports in the first cycle after a core reset
    first_cycle_after_core_reset();

    // A long core reset shows in STATUS.CORE_RESET
    note("core_rst_n low for 40 cycles with STATUS reads");
    begin
      logic [31:0] status_before;
      ahb_read(REG_STATUS, status_before);
      fork
        pulse_core_reset(40);
        watch_status_during_core_reset(status_before);
      join
      ahb_idle(6);
      ahb_read(REG_STATUS, status_before);
      if (core_reset_bit_seen == 0)
        error("STATUS.CORE_RESET never read as 1 during a 40-cycle core reset");
    end

    // Sweep each reset over the BIST handshake
    for (int offset = -5; offset <= 16; offset++)
      core_resets_in_bist(offset, offset - 8);
    for (int offset = 0; offset <= 5; offset++)
      ahb_reset_in_bist(offset);
    ahb_reset_left_run();
    for (int offset = 0; offset <= 6; offset++)
      ahb_reset_at_bist_end(offset);
  endtask

  // ------------------------------------------------------------------
  // Point numbers

  int row5_azimuth = 0;

  // Send further points to row 5, continuing its sweep. Points far from
  // the origin give distances that no nearer point shares.
  task automatic extend_row5(int count, int reach);
    for (int i = 0; i < count; i++) begin
      row5_azimuth = (row5_azimuth + 13) % 4096;
      send_point(make_point(5, row5_azimuth, reach));
    end
  endtask

  // Queries on row 5 wait in the queue and their results are held with
  // res_ready low while further points come. The numbering rule holds
  // while fewer than 768 points of a row come between a query and its
  // beats, and no round here sends more than 300.
  task automatic numbers_round(int further);
    int query;
    note($sformatf("six queries on row 5 held back, then %0d further points", further));
    ready_mode = READY_OFF;
    for (int i = 0; i < 6; i++) begin
      query = new_query(make_query(5, free_tag(16 * i + further % 16), random_range(1, 15), random_range(0, 4095)));
      query_data[query][71:60] = 12'(i < 2 ? 2047 : random_range(8, 400));
      query_data[query][77:72] = 6'(i < 2 ? 63 : random_range(1, 63));
      place_query(query, i == 5 ? 32767 : 3000);
      query_mode[query] = MODE_NAMED;
      send_query(query);
    end
    extend_row5(further, 3000);
    wait_cycles(40);
    ready_mode = READY_STALL;
    stall_left = random_range(1, 10);
    wait_drain();
    ready_mode = READY_ON;
  endtask

  // One query on row 5 has its stream held after the first beat while 300
  // further points come. Every slot of a held beat has then been written
  // again, so only the lap bits name the point. Rows 4 and 6 lie far
  // away, so every beat comes from row 5.
  task automatic lap_resolves_slot();
    int query;
    int resolved_before;
    int misnamed_before;
    note("one stream held while 300 further points rewrite every slot");
    ready_mode = READY_HOLD;
    holding = 1'b0;
    query = new_query(make_query(5, free_tag(250), 8, int'(row_points[5][row_points[5].size() - 60].data[59:48])));
    query_data[query][71:60] = 12'd300;
    query_data[query][77:72] = 6'd63;
    place_query(query, 1000);
    query_mode[query] = MODE_NAMED;
    send_query(query);
    for (int waited = 0; !holding; waited++) begin
      if (waited == 1000) begin
        error("the stream of the query on row 5 did not start");
        break;
      end
      wait_cycles(1);
    end
    resolved_before = lap_resolved;
    misnamed_before = slot_misnamed;
    extend_row5(300, 32767);
    wait_cycles(40);
    holding = 1'b0;
    ready_mode = READY_ON;
    wait_drain();
    if (query_beats[query] < 4 || slot_misnamed - misnamed_before != query_beats[query] - 1)
      error($sformatf("%s got %0d beats, of which %0d named a point whose slot had been written again and %0d a point that the slot alone misses",
                      query_name(query), query_beats[query], lap_resolved - resolved_before, slot_misnamed - misnamed_before));
    else
      note($sformatf("the lap bits named the right point in all %0d held beats, the slot alone in none", query_beats[query] - 1));
  endtask

  task automatic run_numbers();
    point_wait_limit = 3000;

    // Fill rows 4 and 6 a little and row 5 with exactly 256 points, so its
    // head is back at slot 0 and the next point is number 256
    note("filling row 5 with 256 points");
    for (int i = 0; i < 24; i++) begin
      send_point(make_point(4, 170 * i + 5, 3000, 20000));
      send_point(make_point(6, 170 * i + 11, 3000, 20000));
    end
    for (int i = 0; i < 256; i++)
      send_point(make_point(5, 16 * i, i % 37 == 0 ? 32767 : 3000));
    row5_azimuth = 16 * 255;
    wait_cycles(40);

    numbers_round(17);
    numbers_round(random_range(17, 300));
    numbers_round(300);
    lap_resolves_slot();
    note($sformatf("numbers: %0d beats named their point, %0d only by the lap bits", beats_named, lap_resolved));
  endtask

  // ------------------------------------------------------------------
  // Main sequence

  longint watchdog_ns = 100000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    // Mix in $urandom so a reseeded simulator also moves the clock phase
    random_state = (seed * 32'h9E37_79B9 + 32'h7F4A_7C15) ^ $urandom();
    if (random_state == 0)
      random_state = 1;
    if (test_name == "resets")
      hclk_offset_ns = 0.05 + real'(random_range(0, 240)) / 100.0;
    $timeformat(-9, 1, " ns", 12);
    note($sformatf("test %s, core_clk %0.3f ns, hclk %0.3f ns from %0.2f ns, seed %0d",
                   test_name, period_ns, hclk_ns, hclk_offset_ns, seed));
    run_clocks();
    initial_reset();

    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "occupancy":    run_occupancy();
      "bist":         run_bist_test();
      "resets":       run_resets();
      "backpressure": run_backpressure();
      "burst":        begin
                        run_burst();
                        note("core reset to empty the rings for the point number run");
                        pulse_core_reset(8);
                        wait_core_reset_exit();
                        run_numbers();
                      end
      "rows":         run_plain("rows");
      "edge":         play_in_every_partition("edge");
      "column":       run_column();
      "registers":    run_registers();
      "sweeps":       play_moved_in_every_partition("sweeps");
      default:        error($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (stream_open)
      error("a result stream is still open at the end");
    finish_run();
  end

  // Watchdog
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "resets")
      watchdog_ns = 500000;
    if ($value$plusargs("test=%s", name) && name == "sweeps")
      watchdog_ns = 200000;
    if ($value$plusargs("test=%s", name) && name == "bist")
      watchdog_ns = 400000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    error($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
    finish_run();
  end

endmodule
