module scan_chains (core_clk, core_rst_n, rx0_clk, rx0_rst_n, rx1_clk, rx1_rst_n, rx2_clk, rx2_rst_n, rx3_clk, rx3_rst_n, test_mode, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input rx0_clk;
  input rx0_rst_n;
  input rx1_clk;
  input rx1_rst_n;
  input rx2_clk;
  input rx2_rst_n;
  input rx3_clk;
  input rx3_rst_n;
  input test_mode;
  input scan_en;
  input [11:0] scan_in;
  output [11:0] scan_out;
  wire tie_low;
  wire clock_tree0, clock_tree1, clock_tree2;
  wire core_clk_buffered;
  wire core_clk_gated;
  wire chain0_q0, chain0_q1;
  wire chain1_q0, chain1_q1, chain1_q2;
  wire chain2_q0, chain2_q1, chain2_q2, chain2_q3;
  wire chain3_q0, chain3_q1;
  wire chain4_q0, chain4_q1, chain4_q2;
  wire chain5_q0, chain5_q1, chain5_q2, chain5_q3;
  wire chain6_q0, chain6_q1;
  wire chain7_q0, chain7_q1, chain7_q2;
  wire chain8_q0, chain8_q1, chain8_q2, chain8_q3;
  wire chain9_q0, chain9_q1;
  wire chain10_q0, chain10_q1, chain10_q2;
  wire chain11_q0, chain11_q1, chain11_q2, chain11_q3;

  sg13g2_tielo tie (.L_LO(tie_low));
  sg13g2_buf_1 clock_buffer0 (.A(core_clk), .X(clock_tree0));
  sg13g2_buf_1 clock_buffer1 (.A(clock_tree0), .X(clock_tree1));
  sg13g2_buf_1 clock_buffer2 (.A(clock_tree1), .X(clock_tree2));
  sg13g2_buf_1 clock_buffer3 (.A(clock_tree2), .X(core_clk_buffered));
  sg13g2_slgcp_1 clock_gate (.CLK(core_clk), .GATE(tie_low), .SCE(scan_en), .GCLK(core_clk_gated));

  sg13g2_sdfrbpq_1 chain0_stage0 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_q0));
  sg13g2_sdfrbpq_1 chain0_stage1 (.CLK(core_clk_buffered), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain0_q0), .SCE(scan_en), .Q(chain0_q1));
  sg13g2_buf_1 chain0_output (.A(chain0_q1), .X(scan_out[0]));

  sg13g2_sdfrbpq_1 chain1_stage0 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_q0));
  sg13g2_sdfrbpq_1 chain1_stage1 (.CLK(core_clk_gated), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain1_q0), .SCE(scan_en), .Q(chain1_q1));
  sg13g2_sdfrbpq_1 chain1_stage2 (.CLK(core_clk_gated), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain1_q1), .SCE(scan_en), .Q(chain1_q2));
  sg13g2_buf_1 chain1_output (.A(chain1_q2), .X(scan_out[1]));

  sg13g2_sdfrbpq_1 chain2_stage0 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_q0));
  sg13g2_sdfrbpq_1 chain2_stage1 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain2_q0), .SCE(scan_en), .Q(chain2_q1));
  sg13g2_sdfrbpq_1 chain2_stage2 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain2_q1), .SCE(scan_en), .Q(chain2_q2));
  sg13g2_sdfrbpq_1 chain2_stage3 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain2_q2), .SCE(scan_en), .Q(chain2_q3));
  sg13g2_buf_1 chain2_output (.A(chain2_q3), .X(scan_out[2]));

  sg13g2_sdfrbpq_1 chain3_stage0 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_q0));
  sg13g2_sdfrbpq_1 chain3_stage1 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain3_q0), .SCE(scan_en), .Q(chain3_q1));
  sg13g2_buf_1 chain3_output (.A(chain3_q1), .X(scan_out[3]));

  sg13g2_sdfrbpq_1 chain4_stage0 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4_q0));
  sg13g2_sdfrbpq_1 chain4_stage1 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain4_q0), .SCE(scan_en), .Q(chain4_q1));
  sg13g2_sdfrbpq_1 chain4_stage2 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain4_q1), .SCE(scan_en), .Q(chain4_q2));
  sg13g2_buf_1 chain4_output (.A(chain4_q2), .X(scan_out[4]));

  sg13g2_sdfrbpq_1 chain5_stage0 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain5_q0));
  sg13g2_sdfrbpq_1 chain5_stage1 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain5_q0), .SCE(scan_en), .Q(chain5_q1));
  sg13g2_sdfrbpq_1 chain5_stage2 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain5_q1), .SCE(scan_en), .Q(chain5_q2));
  sg13g2_sdfrbpq_1 chain5_stage3 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain5_q2), .SCE(scan_en), .Q(chain5_q3));
  sg13g2_buf_1 chain5_output (.A(chain5_q3), .X(scan_out[5]));

  sg13g2_sdfrbpq_1 chain6_stage0 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6_q0));
  sg13g2_sdfrbpq_1 chain6_stage1 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain6_q0), .SCE(scan_en), .Q(chain6_q1));
  sg13g2_buf_1 chain6_output (.A(chain6_q1), .X(scan_out[6]));

  sg13g2_sdfrbpq_1 chain7_stage0 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7_q0));
  sg13g2_sdfrbpq_1 chain7_stage1 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain7_q0), .SCE(scan_en), .Q(chain7_q1));
  sg13g2_sdfrbpq_1 chain7_stage2 (.CLK(core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(chain7_q1), .SCE(scan_en), .Q(chain7_q2));
  sg13g2_buf_1 chain7_output (.A(chain7_q2), .X(scan_out[7]));

  sg13g2_sdfrbpq_1 chain8_stage0 (.CLK(rx0_clk), .D(tie_low), .RESET_B(rx0_rst_n), .SCD(scan_in[8]), .SCE(scan_en), .Q(chain8_q0));
  sg13g2_sdfrbpq_1 chain8_stage1 (.CLK(rx0_clk), .D(tie_low), .RESET_B(rx0_rst_n), .SCD(chain8_q0), .SCE(scan_en), .Q(chain8_q1));
  sg13g2_sdfrbpq_1 chain8_stage2 (.CLK(rx0_clk), .D(tie_low), .RESET_B(rx0_rst_n), .SCD(chain8_q1), .SCE(scan_en), .Q(chain8_q2));
  sg13g2_sdfrbpq_1 chain8_stage3 (.CLK(rx0_clk), .D(tie_low), .RESET_B(rx0_rst_n), .SCD(chain8_q2), .SCE(scan_en), .Q(chain8_q3));
  sg13g2_buf_1 chain8_output (.A(chain8_q3), .X(scan_out[8]));

  sg13g2_sdfrbpq_1 chain9_stage0 (.CLK(rx1_clk), .D(tie_low), .RESET_B(rx1_rst_n), .SCD(scan_in[9]), .SCE(scan_en), .Q(chain9_q0));
  sg13g2_sdfrbpq_1 chain9_stage1 (.CLK(rx1_clk), .D(tie_low), .RESET_B(rx1_rst_n), .SCD(chain9_q0), .SCE(scan_en), .Q(chain9_q1));
  sg13g2_buf_1 chain9_output (.A(chain9_q1), .X(scan_out[9]));

  sg13g2_sdfrbpq_1 chain10_stage0 (.CLK(rx2_clk), .D(tie_low), .RESET_B(rx2_rst_n), .SCD(scan_in[10]), .SCE(scan_en), .Q(chain10_q0));
  sg13g2_sdfrbpq_1 chain10_stage1 (.CLK(rx2_clk), .D(tie_low), .RESET_B(rx2_rst_n), .SCD(chain10_q0), .SCE(scan_en), .Q(chain10_q1));
  sg13g2_sdfrbpq_1 chain10_stage2 (.CLK(rx2_clk), .D(tie_low), .RESET_B(rx2_rst_n), .SCD(chain10_q1), .SCE(scan_en), .Q(chain10_q2));
  sg13g2_buf_1 chain10_output (.A(chain10_q2), .X(scan_out[10]));

  sg13g2_sdfrbpq_1 chain11_stage0 (.CLK(rx3_clk), .D(tie_low), .RESET_B(rx3_rst_n), .SCD(scan_in[11]), .SCE(scan_en), .Q(chain11_q0));
  sg13g2_sdfrbpq_1 chain11_stage1 (.CLK(rx3_clk), .D(tie_low), .RESET_B(rx3_rst_n), .SCD(chain11_q0), .SCE(scan_en), .Q(chain11_q1));
  sg13g2_sdfrbpq_1 chain11_stage2 (.CLK(rx3_clk), .D(tie_low), .RESET_B(rx3_rst_n), .SCD(chain11_q1), .SCE(scan_en), .Q(chain11_q2));
  sg13g2_sdfrbpq_1 chain11_stage3 (.CLK(rx3_clk), .D(tie_low), .RESET_B(rx3_rst_n), .SCD(chain11_q2), .SCE(scan_en), .Q(chain11_q3));
  sg13g2_buf_1 chain11_output (.A(chain11_q3), .X(scan_out[11]));
endmodule
