// Written by hand: 4 of 10 logic cells are SLVT; the tap, filler, decap and macro are not counted
module slvt_heavy (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
 NAND2xp5_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
 BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
 NOR2xp33_ASAP7_75t_SL u4 (.A(n3), .B(a), .Y(n4));
 INVx1_ASAP7_75t_R u5 (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_R u6 (.A(n5), .Y(n6));
 BUFx2_ASAP7_75t_L u7 (.A(n6), .Y(n7));
 BUFx2_ASAP7_75t_L u8 (.A(n7), .Y(n8));
 INVx1_ASAP7_75t_R u9 (.A(n8), .Y(n9));
 DFFHQNx1_ASAP7_75t_R u10 (.CLK(clk), .D(n9), .QN(y));
 TAPCELL_ASAP7_75t_SL tap0 ();
 FILLERxp5_ASAP7_75t_SL fill0 ();
 DECAPx1_ASAP7_75t_SL decap0 ();
 fakeram_256x64 ram0 (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'h00), .wd_in(64'h0),
    .rd_out());
endmodule
