module scan_case_block (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q1_inv;
 wire q2;
 wire q3;
 wire q4;
 wire si0_buf;
 wire enable;
 wire gated_clk;

 BUFx2_ASAP7_75t_R buf_si0 (.A(scan_in[0]),
    .Y(si0_buf));
 SDFHx1_ASAP7_75t_R \block_reg[0]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .QN(q0),
    .SE(scan_en),
    .SI(si0_buf));
 SDFHx1_ASAP7_75t_R \block_reg[1]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .QN(q1),
    .SE(scan_en_1),
    .SI(q0));
 INVx1_ASAP7_75t_R inv_q1 (.A(q1),
    .Y(q1_inv));
 SDFHx1_ASAP7_75t_R \block_reg[2]$_DFF_P_  (.CLK(clk),
    .D(q0),
    .QN(q2),
    .SE(scan_en),
    .SI(q1_inv));
 BUFx2_ASAP7_75t_R buf_so0 (.A(q2),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R buf_se (.A(scan_en),
    .Y(scan_en_1));
 AND2x2_ASAP7_75t_R enable_gate (.A(q0),
    .B(data_in),
    .Y(enable));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \gated_reg[0]$_DFFE_PP_  (.CLK(gated_clk),
    .D(q1),
    .QN(q3),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \gated_reg[1]$_DFFE_PP_  (.CLK(gated_clk),
    .D(q0),
    .QN(q4),
    .SE(scan_en),
    .SI(q3));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 assign scan_out[1] = q4;
 assign data_out = q4;
endmodule

module scan_case_top (clk,
    cfg_clk,
    rst_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    ready,
    scan_in,
    scan_out);
 input clk;
 input cfg_clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 output ready;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire one;
 wire rst_stage1_n;
 wire rst_stage1;
 wire rst_stage2_n;
 wire top_q;
 wire sync1_q;
 wire sync2_q;
 wire cfg_q0;
 wire cfg_q1;
 wire block_data;

 TIEHIx1_ASAP7_75t_R tie_high (.H(one));
 DFFASRHQNx1_ASAP7_75t_R \u_rst_sync.stage1$_DFF_PN0_  (.CLK(clk),
    .D(one),
    .QN(rst_stage1_n),
    .RESETN(rst_n),
    .SETN(one));
 INVx1_ASAP7_75t_R inv_rst (.A(rst_stage1_n),
    .Y(rst_stage1));
 DFFASRHQNx1_ASAP7_75t_R \u_rst_sync.stage2$_DFF_PN0_  (.CLK(clk),
    .D(rst_stage1),
    .QN(rst_stage2_n),
    .RESETN(rst_n),
    .SETN(one));
 OR2x2_ASAP7_75t_R ready_gate (.A(rst_stage2_n),
    .B(test_mode),
    .Y(ready));
 SDFHx1_ASAP7_75t_R \top_reg$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .QN(top_q),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_registers.u_sync.stage1[0]$_DFF_P_  (.CLK(clk),
    .D(cfg_q1),
    .QN(sync1_q),
    .SE(scan_en),
    .SI(top_q));
 SDFHx1_ASAP7_75t_R \u_registers.u_sync.sync_out[0]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .QN(sync2_q),
    .SE(scan_en),
    .SI(sync1_q));
 HB1xp67_ASAP7_75t_R hold_so0 (.A(sync2_q),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \cfg_reg[0]$_DFF_P_  (.CLK(cfg_clk),
    .D(data_in),
    .QN(cfg_q0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \cfg_reg[1]$_DFF_P_  (.CLK(cfg_clk),
    .D(data_in),
    .QN(cfg_q1),
    .SE(scan_en),
    .SI(cfg_q1));
 scan_case_block u_block (.clk(clk),
    .scan_en(scan_en),
    .data_in(top_q),
    .data_out(block_data),
    .scan_in({scan_in[3],
    scan_in[2]}),
    .scan_out({scan_out[3],
    scan_out[2]}));
 assign scan_out[1] = cfg_q1;
 assign data_out = block_data;
endmodule
