// Point order error count
`default_nettype none

module knn_order_count (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire [7:0]  order_error,
  output wire [15:0] count_gray
);

  // register the flags from the spine
  reg [7:0] flag_q;

  always @(posedge clk) begin
    if (!rst_n || clear)
      flag_q <= 8'd0;
    else
      flag_q <= order_error;
  end

  // Several partitions can flag in one cycle, so the flags wait in a pending
  // count and the count below moves by one a cycle, which keeps its Gray code
  // to one changing bit per edge.
  wire [3:0] flags = {3'd0, flag_q[0]} + {3'd0, flag_q[1]} + {3'd0, flag_q[2]} + {3'd0, flag_q[3]}
                   + {3'd0, flag_q[4]} + {3'd0, flag_q[5]} + {3'd0, flag_q[6]} + {3'd0, flag_q[7]};

  reg  [5:0]  pending_q;
  reg  [15:0] count_q;
  reg  [15:0] gray_q;
  wire        take = (pending_q != 6'd0);
  wire [6:0]  pending_sum = {1'b0, pending_q} + {3'd0, flags} - {6'd0, take};

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_q <= 6'd0;
      count_q <= 16'd0;
    end else begin
      pending_q <= pending_sum[6] ? 6'd63 : pending_sum[5:0];
      if (take && (count_q != 16'hFFFF))
        count_q <= count_q + 16'd1;
    end
  end

  // convert for the hclk side
  always @(posedge clk) begin
    if (!rst_n || clear)
      gray_q <= 16'd0;
    else
      gray_q <= count_q ^ (count_q >> 1);
  end

  assign count_gray = gray_q;

endmodule

`default_nettype wire
