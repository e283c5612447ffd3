module arbroath_sic (core_clk);
 input core_clk;

 wire _000301_;
 wire _033294_;
 wire clknet_leaf_3_core_clk;

 sky130_fd_sc_hd__clkbuf_16 clkbuf_leaf_3_core_clk (.A(core_clk),
    .X(clknet_leaf_3_core_clk));
 sky130_fd_sc_hd__sdlclkp_1 \u_covariance.u_datapath_gate.u_cell  (.CLK(clknet_leaf_3_core_clk),
    .GATE(_128940_),
    .SCE(1'b0),
    .GCLK(_000301_));
 sky130_fd_sc_hd__sdfrtp_2 \u_covariance.acc[0]$_DFFE_PP0P_  (.CLK(_000301_),
    .D(_033294_),
    .RESET_B(1'b1),
    .SCD(1'b0),
    .SCE(1'b0),
    .Q(\u_covariance.acc[0] ));
 sky130_fd_sc_hd__a22o_1 _128946_ (.A1(_128940_),
    .A2(core_clk),
    .B1(_128941_),
    .B2(\u_covariance.acc[0] ),
    .X(_033294_));
endmodule
