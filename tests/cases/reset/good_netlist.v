module reset_case (clk,
    rst_n,
    cfg_clk,
    cfg_rst_n,
    req_valid,
    req_ready,
    rsp_valid,
    cfg_req,
    cfg_ack);
 input clk;
 input rst_n;
 input cfg_clk;
 input cfg_rst_n;
 input req_valid;
 output req_ready;
 output rsp_valid;
 input cfg_req;
 output cfg_ack;

 wire one;
 wire stage0_n;
 wire stage0;
 wire reset;
 wire no_take;
 wire rsp_next_n;
 wire cfg_stage0_n;
 wire cfg_stage0;
 wire cfg_reset;
 wire cfg_ack_n;
 wire no_ack;
 wire ack_next_n;

 TIEHIx1_ASAP7_75t_R tie_high (.H(one));
 DFFASRHQNx1_ASAP7_75t_R \rst_stages[0]$_DFF_PN0_  (.CLK(clk),
    .D(one),
    .QN(stage0_n),
    .RESETN(rst_n),
    .SETN(one));
 INVx1_ASAP7_75t_R stage0_inv (.A(stage0_n),
    .Y(stage0));
 DFFASRHQNx1_ASAP7_75t_R \rst_stages[1]$_DFF_PN0_  (.CLK(clk),
    .D(stage0),
    .QN(reset),
    .RESETN(rst_n),
    .SETN(one));
 DFFHQNx1_ASAP7_75t_R \req_ready$_DFF_P_  (.CLK(clk),
    .D(reset),
    .QN(req_ready));
 NAND2x1_ASAP7_75t_R take_gate (.A(req_valid),
    .B(req_ready),
    .Y(no_take));
 OR2x2_ASAP7_75t_R rsp_reset_gate (.A(reset),
    .B(no_take),
    .Y(rsp_next_n));
 DFFHQNx1_ASAP7_75t_R \rsp_valid$_DFF_P_  (.CLK(clk),
    .D(rsp_next_n),
    .QN(rsp_valid));
 DFFASRHQNx1_ASAP7_75t_R \cfg_rst_stages[0]$_DFF_PN0_  (.CLK(cfg_clk),
    .D(one),
    .QN(cfg_stage0_n),
    .RESETN(cfg_rst_n),
    .SETN(one));
 INVx1_ASAP7_75t_R cfg_stage0_inv (.A(cfg_stage0_n),
    .Y(cfg_stage0));
 DFFASRHQNx1_ASAP7_75t_R \cfg_rst_stages[1]$_DFF_PN0_  (.CLK(cfg_clk),
    .D(cfg_stage0),
    .QN(cfg_reset),
    .RESETN(cfg_rst_n),
    .SETN(one));
 INVx1_ASAP7_75t_R ack_inv (.A(cfg_ack),
    .Y(cfg_ack_n));
 NAND2x1_ASAP7_75t_R ack_gate (.A(cfg_req),
    .B(cfg_ack_n),
    .Y(no_ack));
 OR2x2_ASAP7_75t_R ack_reset_gate (.A(cfg_reset),
    .B(no_ack),
    .Y(ack_next_n));
 DFFHQNx1_ASAP7_75t_R \cfg_ack$_DFF_P_  (.CLK(cfg_clk),
    .D(ack_next_n),
    .QN(cfg_ack));
endmodule
