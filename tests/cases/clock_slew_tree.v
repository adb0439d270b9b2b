// ------------------------------------------------------------------------------
// clock_slew_tree.v
// Clock gate and one weak buffer driving sixteen flops
// ------------------------------------------------------------------------------

module clock_slew_tree (clk, scan_en, enable, data_in, data_out);
  input  clk;
  input  scan_en;
  input  enable;
  input  data_in;
  output data_out;

  wire        clk_root;
  wire        clk_gated;
  wire        clk_leaf;
  wire [15:0] q;

  BUFx4_ASAP7_75t_R    root (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_R    gate (.CLK(clk_root), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  BUFx2_ASAP7_75t_R    weak (.A(clk_gated), .Y(clk_leaf));

  DFFHQNx1_ASAP7_75t_R flop0  (.CLK(clk_leaf), .D(data_in), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R flop1  (.CLK(clk_leaf), .D(q[0]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R flop2  (.CLK(clk_leaf), .D(q[1]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R flop3  (.CLK(clk_leaf), .D(q[2]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R flop4  (.CLK(clk_leaf), .D(q[3]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R flop5  (.CLK(clk_leaf), .D(q[4]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R flop6  (.CLK(clk_leaf), .D(q[5]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R flop7  (.CLK(clk_leaf), .D(q[6]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R flop8  (.CLK(clk_leaf), .D(q[7]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R flop9  (.CLK(clk_leaf), .D(q[8]), .QN(q[9]));
  DFFHQNx1_ASAP7_75t_R flop10 (.CLK(clk_leaf), .D(q[9]), .QN(q[10]));
  DFFHQNx1_ASAP7_75t_R flop11 (.CLK(clk_leaf), .D(q[10]), .QN(q[11]));
  DFFHQNx1_ASAP7_75t_R flop12 (.CLK(clk_leaf), .D(q[11]), .QN(q[12]));
  DFFHQNx1_ASAP7_75t_R flop13 (.CLK(clk_leaf), .D(q[12]), .QN(q[13]));
  DFFHQNx1_ASAP7_75t_R flop14 (.CLK(clk_leaf), .D(q[13]), .QN(q[14]));
  DFFHQNx1_ASAP7_75t_R flop15 (.CLK(clk_leaf), .D(q[14]), .QN(q[15]));

  BUFx2_ASAP7_75t_R    out_buffer (.A(q[15]), .Y(data_out));
endmodule
