// ============================================================================
//  cut_scan_chain.v : eight short chains, chain 5 left on its tie
// ============================================================================

module arbroath_sic (core_clk, core_rst_n, pclk, presetn, ant_valid, ant_sync,
    ant_frame, ant_i0, ant_q0, ant_i1, ant_q1, sym_valid, sym_ready, sym_data,
    sym_user, sym_first, sym_last, sym_abort, apb_paddr, apb_psel, apb_penable,
    apb_pwrite, apb_pwdata, apb_prdata, apb_pready, apb_pslverr, apb_irq,
    scan_en, scan_mode, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input pclk;
 input presetn;
 input ant_valid;
 input ant_sync;
 input ant_frame;
 input [7:0] ant_i0;
 input [7:0] ant_q0;
 input [7:0] ant_i1;
 input [7:0] ant_q1;
 output sym_valid;
 input sym_ready;
 output [31:0] sym_data;
 output [2:0] sym_user;
 output sym_first;
 output sym_last;
 output sym_abort;
 input [11:0] apb_paddr;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 output apb_irq;
 input scan_en;
 input scan_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire chain0_q0, chain0_q1, chain0_q2;
 wire chain1_q0, chain1_q1, chain1_q2;
 wire chain2_q0, chain2_q1, chain2_q2;
 wire chain3_q0, chain3_q1, chain3_q2;
 wire chain4_q0, chain4_q1, chain4_q2;
 wire chain5_q0, chain5_q1, chain5_q2;
 wire chain6_q0, chain6_q1, chain6_q2;
 wire chain7_q0, chain7_q1, chain7_q2;
 wire scan_data_tie_lo;

 sky130_fd_sc_hd__conb_1 scan_data_tie (.LO(scan_data_tie_lo));
 sky130_fd_sc_hd__sdfrtp_1 chain0_flop0 (.CLK(pclk), .D(chain0_q0), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(presetn), .Q(chain0_q0));
 sky130_fd_sc_hd__sdfrtp_1 chain0_flop1 (.CLK(pclk), .D(chain0_q1), .SCD(chain0_q0), .SCE(scan_en), .RESET_B(presetn), .Q(chain0_q1));
 sky130_fd_sc_hd__sdfrtp_1 chain0_flop2 (.CLK(pclk), .D(chain0_q2), .SCD(chain0_q1), .SCE(scan_en), .RESET_B(presetn), .Q(chain0_q2));
 sky130_fd_sc_hd__sdfrtp_1 chain1_flop0 (.CLK(core_clk), .D(chain1_q0), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain1_q0));
 sky130_fd_sc_hd__sdfrtp_1 chain1_flop1 (.CLK(core_clk), .D(chain1_q1), .SCD(chain1_q0), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain1_q1));
 sky130_fd_sc_hd__sdfrtp_1 chain1_flop2 (.CLK(core_clk), .D(chain1_q2), .SCD(chain1_q1), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain1_q2));
 sky130_fd_sc_hd__sdfrtp_1 chain2_flop0 (.CLK(core_clk), .D(chain2_q0), .SCD(scan_in[2]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain2_q0));
 sky130_fd_sc_hd__sdfrtp_1 chain2_flop1 (.CLK(core_clk), .D(chain2_q1), .SCD(chain2_q0), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain2_q1));
 sky130_fd_sc_hd__sdfrtp_1 chain2_flop2 (.CLK(core_clk), .D(chain2_q2), .SCD(chain2_q1), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain2_q2));
 sky130_fd_sc_hd__sdfrtp_1 chain3_flop0 (.CLK(core_clk), .D(chain3_q0), .SCD(scan_in[3]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain3_q0));
 sky130_fd_sc_hd__sdfrtp_1 chain3_flop1 (.CLK(core_clk), .D(chain3_q1), .SCD(chain3_q0), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain3_q1));
 sky130_fd_sc_hd__sdfrtp_1 chain3_flop2 (.CLK(core_clk), .D(chain3_q2), .SCD(chain3_q1), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain3_q2));
 sky130_fd_sc_hd__sdfrtp_1 chain4_flop0 (.CLK(core_clk), .D(chain4_q0), .SCD(scan_in[4]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain4_q0));
 sky130_fd_sc_hd__sdfrtp_1 chain4_flop1 (.CLK(core_clk), .D(chain4_q1), .SCD(chain4_q0), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain4_q1));
 sky130_fd_sc_hd__sdfrtp_1 chain4_flop2 (.CLK(core_clk), .D(chain4_q2), .SCD(chain4_q1), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain4_q2));
 sky130_fd_sc_hd__sdfrtp_1 chain5_flop0 (.CLK(core_clk), .D(chain5_q0), .SCD(scan_in[5]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain5_q0));
 sky130_fd_sc_hd__sdfrtp_1 chain5_flop1 (.CLK(core_clk), .D(chain5_q1), .SCD(scan_data_tie_lo), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain5_q1));
 sky130_fd_sc_hd__sdfrtp_1 chain5_flop2 (.CLK(core_clk), .D(chain5_q2), .SCD(chain5_q1), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain5_q2));
 sky130_fd_sc_hd__sdfrtp_1 chain6_flop0 (.CLK(core_clk), .D(chain6_q0), .SCD(scan_in[6]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain6_q0));
 sky130_fd_sc_hd__sdfrtp_1 chain6_flop1 (.CLK(core_clk), .D(chain6_q1), .SCD(chain6_q0), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain6_q1));
 sky130_fd_sc_hd__sdfrtp_1 chain6_flop2 (.CLK(core_clk), .D(chain6_q2), .SCD(chain6_q1), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain6_q2));
 sky130_fd_sc_hd__sdfrtp_1 chain7_flop0 (.CLK(core_clk), .D(chain7_q0), .SCD(scan_in[7]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain7_q0));
 sky130_fd_sc_hd__sdfrtp_1 chain7_flop1 (.CLK(core_clk), .D(chain7_q1), .SCD(chain7_q0), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain7_q1));
 sky130_fd_sc_hd__sdfrtp_1 chain7_flop2 (.CLK(core_clk), .D(chain7_q2), .SCD(chain7_q1), .SCE(scan_en), .RESET_B(core_rst_n), .Q(chain7_q2));

 assign scan_out[0] = chain0_q2;
 assign scan_out[1] = chain1_q2;
 assign scan_out[2] = chain2_q2;
 assign scan_out[3] = chain3_q2;
 assign scan_out[4] = chain4_q2;
 assign scan_out[5] = chain5_q2;
 assign scan_out[6] = chain6_q2;
 assign scan_out[7] = chain7_q2;
endmodule
