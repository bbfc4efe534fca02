// Deliberately wrong: a psc stand-in with eight chains of two scan flops, in which
// the second flop of chain 5 has its SE pin tied low, so chain 5 loses its data in shift.

module psc (clk, rst_n, scan_en, scan_in, scan_out, s_axis_tdata, s_axis_tuser, s_axis_tvalid,
    s_axis_tlast, s_axis_tready, m_axis_tdata, m_axis_tuser, m_axis_tvalid, m_axis_tlast, m_axis_tready);
 input clk;
 input rst_n;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;
 input [127:0] s_axis_tdata;
 input [6:0] s_axis_tuser;
 input s_axis_tvalid;
 input s_axis_tlast;
 output s_axis_tready;
 output [127:0] m_axis_tdata;
 output [2:0] m_axis_tuser;
 output m_axis_tvalid;
 output m_axis_tlast;
 input m_axis_tready;
 wire low;
 wire [7:0] link;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 fakeram_256x64 sram (.clk(clk), .ce_in(low), .we_in(low));
 SDFHx1_ASAP7_75t_L first_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(link[0]));
 SDFHx1_ASAP7_75t_L second_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(link[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L first_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(link[1]));
 SDFHx1_ASAP7_75t_L second_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(link[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_L first_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(link[2]));
 SDFHx1_ASAP7_75t_L second_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(link[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_L first_3 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(link[3]));
 SDFHx1_ASAP7_75t_L second_3 (.CLK(clk), .D(low), .SE(scan_en), .SI(link[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_L first_4 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(link[4]));
 SDFHx1_ASAP7_75t_L second_4 (.CLK(clk), .D(low), .SE(scan_en), .SI(link[4]), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_L first_5 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(link[5]));
 SDFHx1_ASAP7_75t_L second_5 (.CLK(clk), .D(low), .SE(low), .SI(link[5]), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_L first_6 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(link[6]));
 SDFHx1_ASAP7_75t_L second_6 (.CLK(clk), .D(low), .SE(scan_en), .SI(link[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_L first_7 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(link[7]));
 SDFHx1_ASAP7_75t_L second_7 (.CLK(clk), .D(low), .SE(scan_en), .SI(link[7]), .QN(scan_out[7]));

endmodule
