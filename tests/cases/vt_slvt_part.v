// Partition with too many SLVT cells
module knn_part (core_clk, mbist_done);
  input core_clk;
  output mbist_done;
  wire first;
  wire second;
  INVx1_ASAP7_75t_SL u_first (.A(core_clk), .Y(first));
  INVx1_ASAP7_75t_SL u_second (.A(first), .Y(second));
  BUFx2_ASAP7_75t_R u_out (.A(second), .Y(mbist_done));
endmodule
