module fce_chan (clk_core,
    clk_d4,
    rclk,
    core_rst_n,
    d4_rst_n,
    ring_rst_n,
    test_mode,
    scan_en,
    scan_in,
    scan_out,
    fail_data,
    req_data);
 input clk_core;
 input clk_d4;
 input rclk;
 input core_rst_n;
 input d4_rst_n;
 input ring_rst_n;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [1:0] fail_data;
 output [3:0] req_data;

 wire clk_a;
 wire clk_b;
 wire clk_d;
 wire clk_r;
 wire clk_g;
 wire hold;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire q7;
 wire q8;
 wire q9;
 wire q10;
 wire n4;
 wire n5;
 wire n10;
 wire l0;
 wire l1;
 wire d0;
 wire d1;
 wire d2;
 wire fb;
 wire tie;
 wire mode;
 wire [63:0] dout;

 sg13g2_buf_1 c0 (.A(clk_core),
    .X(clk_a));
 sg13g2_buf_4 c1 (.A(clk_a),
    .X(clk_b));
 sg13g2_buf_2 c2 (.A(clk_d4),
    .X(clk_d));
 sg13g2_buf_2 c3 (.A(rclk),
    .X(clk_r));
 sg13g2_slgcp_1 cg (.GCLK(clk_g),
    .GATE(d1),
    .CLK(clk_r),
    .SCE(scan_en));
 sg13g2_tiehi t0 (.L_HI(tie));
 sg13g2_buf_1 m0 (.A(test_mode),
    .X(mode));

 sg13g2_dlygate4sd1_1 h0 (.A(scan_in[0]),
    .X(hold));
 sg13g2_sdfrbpq_1 \u_a.f0  (.Q(q0),
    .CLK(clk_a),
    .D(d0),
    .RESET_B(core_rst_n),
    .SCD(hold),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_a.f1  (.Q(q1),
    .CLK(clk_b),
    .D(d1),
    .RESET_B(core_rst_n),
    .SCD(q0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_2 \u_a.f2  (.Q(q2),
    .CLK(clk_a),
    .D(d2),
    .RESET_B(core_rst_n),
    .SCD(q1),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \u_a.f3  (.Q(q3),
    .Q_N(),
    .CLK(clk_b),
    .D(fail_data[0]),
    .RESET_B(core_rst_n),
    .SCD(q2),
    .SCE(scan_en));
 sg13g2_dllrq_1 scan_lockup_0 (.D(q3),
    .GATE_N(clk_b),
    .RESET_B(tie),
    .Q(l0));
 sg13g2_sdfrbpq_1 \u_b.f4  (.Q(q4),
    .CLK(clk_d),
    .D(fail_data[1]),
    .RESET_B(d4_rst_n),
    .SCD(l0),
    .SCE(scan_en));
 sg13g2_inv_1 i4 (.A(q4),
    .Y(n4));
 sg13g2_sdfrbpq_1 \u_b.f5  (.Q(q5),
    .CLK(clk_d),
    .D(q4),
    .RESET_B(d4_rst_n),
    .SCD(n4),
    .SCE(scan_en));
 sg13g2_inv_2 i5 (.A(q5),
    .Y(n5));
 sg13g2_dllrq_1 scan_lockup_1 (.D(n5),
    .GATE_N(clk_d),
    .RESET_B(tie),
    .Q(l1));
 sg13g2_sdfrbpq_1 \u_c.f6  (.Q(q6),
    .CLK(clk_r),
    .D(q5),
    .RESET_B(ring_rst_n),
    .SCD(l1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_c.f7  (.Q(q7),
    .CLK(clk_g),
    .D(q6),
    .RESET_B(ring_rst_n),
    .SCD(q6),
    .SCE(scan_en));
 sg13g2_buf_1 o0 (.A(q7),
    .X(scan_out[0]));

 sg13g2_sdfrbpq_1 \u_d.f8  (.Q(q8),
    .CLK(clk_a),
    .D(q7),
    .RESET_B(core_rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_d.f9  (.Q(q9),
    .CLK(clk_a),
    .D(q8),
    .RESET_B(core_rst_n),
    .SCD(q8),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_d.f10  (.Q(q10),
    .CLK(clk_b),
    .D(q9),
    .RESET_B(core_rst_n),
    .SCD(q9),
    .SCE(scan_en));
 sg13g2_nand2_1 o1 (.A(mode),
    .B(q10),
    .Y(n10));
 sg13g2_inv_1 o2 (.A(n10),
    .Y(scan_out[1]));

 sg13g2_buf_1 f0b (.A(q0),
    .X(fb));
 sg13g2_nand2_1 g0 (.A(fb),
    .B(q1),
    .Y(d1));
 sg13g2_xor2_1 g1 (.A(q2),
    .B(q3),
    .X(d0));
 sg13g2_and2_1 g2 (.A(q7),
    .B(q4),
    .X(d2));
 assign req_data[0] = q3;
 assign req_data[1] = dout[5];
 assign req_data[3:2] = 2'b10;

 RM_IHPSG13_1P_256x64_c2_bm_bist \u_bank/u_macro  (.A_CLK(clk_a),
    .A_MEN(q1),
    .A_WEN(q2),
    .A_REN(q3),
    .A_ADDR({q0,
    q1,
    q2,
    q3,
    q4,
    q5,
    q6,
    q7}),
    .A_DIN({32'h0, 16'hffff, q0, q1, q2, q3, q4, q5, q6, q7, 8'h5a}),
    .A_DLY(tie),
    .A_DOUT(dout),
    .A_BM(64'hffff_ffff_ffff_ffff),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN(64'h0),
    .A_BIST_BM(64'h0));
endmodule
