// Top around the partitions with too many SLVT cells
module knn_top (core_clk, done);
  input core_clk;
  output done;
  wire [7:0] part_done;
  wire low_done;
  wire high_done;
  knn_part u_part0 (.core_clk(core_clk), .mbist_done(part_done[0]));
  knn_part u_part1 (.core_clk(core_clk), .mbist_done(part_done[1]));
  knn_part u_part2 (.core_clk(core_clk), .mbist_done(part_done[2]));
  knn_part u_part3 (.core_clk(core_clk), .mbist_done(part_done[3]));
  knn_part u_part4 (.core_clk(core_clk), .mbist_done(part_done[4]));
  knn_part u_part5 (.core_clk(core_clk), .mbist_done(part_done[5]));
  knn_part u_part6 (.core_clk(core_clk), .mbist_done(part_done[6]));
  knn_part u_part7 (.core_clk(core_clk), .mbist_done(part_done[7]));
  AND4x1_ASAP7_75t_R u_low (.A(part_done[0]), .B(part_done[1]), .C(part_done[2]), .D(part_done[3]), .Y(low_done));
  AND4x1_ASAP7_75t_R u_high (.A(part_done[4]), .B(part_done[5]), .C(part_done[6]), .D(part_done[7]), .Y(high_done));
  AND2x2_ASAP7_75t_R u_done (.A(low_done), .B(high_done), .Y(done));
endmodule
