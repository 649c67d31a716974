// Testbench package

package knn_tb_pkg;

  // Case record opcodes
  localparam logic [7:0] OP_END    = 8'h00;
  localparam logic [7:0] OP_POINT  = 8'h01;
  localparam logic [7:0] OP_QUERY  = 8'h02;
  localparam logic [7:0] OP_EXPECT = 8'h03;
  localparam logic [7:0] OP_DRAIN  = 8'h04;
  localparam logic [7:0] OP_SETTLE = 8'h05;
  localparam logic [7:0] OP_MARK   = 8'h06;
  localparam logic [7:0] OP_GAP    = 8'h07;
  localparam logic [7:0] OP_ORDER  = 8'h08;

  // Register map
  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h008;
  localparam logic [11:0] REG_STATUS  = 12'h00C;
  localparam logic [11:0] REG_DROPPED = 12'h010;
  localparam logic [11:0] REG_ORDER_ERRORS = 12'h014;
  localparam logic [11:0] REG_FAIL0   = 12'h020;
  localparam logic [11:0] REG_FAIL1   = 12'h024;
  localparam logic [11:0] REG_FAIL2   = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h4B4E_0100;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_DONE       = 1;
  localparam int STATUS_FAIL       = 2;
  localparam int STATUS_CORE_RESET = 3;

  localparam int BIST_CYCLE_LIMIT = 30000;

  localparam longint DISTANCE_MAX = (64'd1 << 28) - 1;
  localparam int ORDER_ERRORS_MAX = 65535;

  // Faults seen by the SRAM model
  // The model compares partition and ring with the numbers in its own
  // instance path, so the same list works on RTL and on netlists. A stuck
  // bit can sit in every word or in one address. A bridge reads bit b as
  // the AND of bits b and b+1, which only a checkerboard background finds.
  localparam int FAULT_SLOTS = 16;
  localparam int FAULT_STUCK = 0;
  localparam int FAULT_BRIDGE = 1;

  int fault_count = 0;
  int fault_partition [FAULT_SLOTS];
  int fault_ring      [FAULT_SLOTS];
  int fault_bit       [FAULT_SLOTS];
  bit fault_value     [FAULT_SLOTS];
  int fault_address   [FAULT_SLOTS];
  int fault_kind      [FAULT_SLOTS];

  function automatic void clear_faults();
    fault_count = 0;
  endfunction

  function automatic void add_fault(int partition, int ring, int bit_index, bit value, int address = -1,
                                    int kind = FAULT_STUCK);
    fault_partition[fault_count] = partition;
    fault_ring[fault_count] = ring;
    fault_bit[fault_count] = bit_index;
    fault_value[fault_count] = value;
    fault_address[fault_count] = address;
    fault_kind[fault_count] = kind;
    fault_count++;
  endfunction

  // Result beat fields
  function automatic logic [47:0] no_neighbor(logic [7:0] tag);
    return {tag, 2'd3, 8'd0, 2'd0, 28'd0};
  endfunction

  function automatic logic [47:0] result_beat(logic [7:0] tag, int row_offset, int number, longint distance);
    if (distance > DISTANCE_MAX)
      distance = DISTANCE_MAX;
    return {tag, 2'(row_offset), 8'(number), 2'(number >> 8), 28'(distance)};
  endfunction

  // Squared distance of a point from a query, each difference on 17 bits
  function automatic longint squared_distance(logic [79:0] point, logic [95:0] query);
    longint total;
    longint difference;
    total = 0;
    for (int axis = 0; axis < 3; axis++) begin
      difference = longint'($signed(point[16 * axis +: 16])) - longint'($signed(query[16 * axis +: 16]));
      total += difference * difference;
    end
    return total > DISTANCE_MAX ? DISTANCE_MAX : total;
  endfunction

  // Signed azimuth step from a query to a point
  function automatic int azimuth_offset(int azimuth, int query_azimuth);
    return int'($signed(12'(azimuth - query_azimuth)));
  endfunction

  function automatic string beat_text(logic [47:0] data, logic last);
    return $sformatf("tag=%02h row_offset=%0d slot=%0d lap=%0d distance=%0d last=%0b",
                     data[47:40], data[39:38], data[37:30], data[29:28], data[27:0], last);
  endfunction

  function automatic string query_text(logic [95:0] data);
    return $sformatf("tag=%02h row=%0d k=%0d max_points=%0d half_window=%0d azimuth=%0d",
                     data[95:88], data[87:82], data[81:78], data[77:72], data[71:60], data[59:48]);
  endfunction

endpackage
