// AHB-Lite register file
`default_nettype none

module knn_regs (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        scan_en,
  input  wire        hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  wire        hwrite,
  input  wire        hready,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,
  output reg         bist_req,
  input  wire        bist_ack,
  input  wire [79:0] bist_fail,
  input  wire [15:0] bist_dropped,
  input  wire [15:0] order_gray,
  input  wire        core_rst_n
);

  localparam [31:0] BLOCK_ID = 32'h4B4E0100;

  wire ack_sync;
  wire core_rst_n_sync;

  knn_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (bist_ack),
    .q     (ack_sync)
  );

  knn_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n),
    .q     (core_rst_n_sync)
  );

  // The order count crosses in Gray code, one bit changing per core edge
  wire [15:0] order_sync;
  reg  [15:0] order_count;
  integer     bit_index;

  knn_sync #(
    .WIDTH       (16),
    .RESET_VALUE (0)
  ) u_order_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (order_gray),
    .q     (order_sync)
  );

  always @(*) begin
    order_count[15] = order_sync[15];
    for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1)
      order_count[bit_index] = order_count[bit_index + 1] ^ order_sync[bit_index];
  end

  // decode the address phase
  wire       transfer = hsel & hready & htrans[1];
  wire [9:0] word = haddr[11:2];

  reg read_id;
  reg write_ctrl;
  reg read_status;
  reg read_dropped;
  reg read_order;
  reg read_fail0;
  reg read_fail1;
  reg read_fail2;

  always @(posedge hclk) begin
    if (!hresetn) begin
      read_id <= 1'b0;
      write_ctrl <= 1'b0;
      read_status <= 1'b0;
      read_dropped <= 1'b0;
      read_order <= 1'b0;
      read_fail0 <= 1'b0;
      read_fail1 <= 1'b0;
      read_fail2 <= 1'b0;
    end else begin
      read_id <= transfer & ~hwrite & (word == 10'h000);
      write_ctrl <= transfer & hwrite & (word == 10'h002);
      read_status <= transfer & ~hwrite & (word == 10'h003);
      read_dropped <= transfer & ~hwrite & (word == 10'h004);
      read_order <= transfer & ~hwrite & (word == 10'h005);
      read_fail0 <= transfer & ~hwrite & (word == 10'h008);
      read_fail1 <= transfer & ~hwrite & (word == 10'h009);
      read_fail2 <= transfer & ~hwrite & (word == 10'h00A);
    end
  end

  // run the request handshake
  wire busy = bist_req | ack_sync;
  wire start = write_ctrl & hwdata[0] & ~busy;
  wire capture = bist_req & ack_sync;

  reg done;

  always @(posedge hclk) begin
    if (!hresetn) begin
      bist_req <= 1'b0;
      done <= 1'b0;
    end else begin
      bist_req <= start | (bist_req & ~capture);
      done <= capture | (done & ~start);
    end
  end

  // The core side holds its results while the acknowledge is high, so they are sampled directly.
  reg  [79:0] fail;
  reg  [15:0] dropped;
  wire        result_clock;

  knn_clock_gate u_result_gate (
    .clk         (hclk),
    .enable      (~hresetn | start | capture),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always @(posedge result_clock) begin
    if (!hresetn || !capture) begin
      fail <= 80'd0;
      dropped <= 16'd0;
    end else begin
      fail <= bist_fail;
      dropped <= bist_dropped;
    end
  end

  // drive read data
  wire [31:0] status = {28'd0, ~core_rst_n_sync, |fail, done, busy};

  assign hrdata = ({32{read_id}} & BLOCK_ID)
                | ({32{read_status}} & status)
                | ({32{read_dropped}} & {16'd0, dropped})
                | ({32{read_order}} & {16'd0, order_count})
                | ({32{read_fail0}} & fail[31:0])
                | ({32{read_fail1}} & fail[63:32])
                | ({32{read_fail2}} & {16'd0, fail[79:64]});

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

endmodule

`default_nettype wire
