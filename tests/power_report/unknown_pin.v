module power_sample (clk,
    d_in,
    en,
    rst_n,
    q_out,
    scan_out);
 input clk;
 input d_in;
 input en;
 input rst_n;
 output q_out;
 output scan_out;

 wire clk_root;
 wire gclk;
 wire d_held;
 wire held_buffered;
 wire nand_out;
 wire \u_ctrl.gclk_raw ;
 wire \u_ctrl.gated_q ;
 wire \u_ctrl.free_q ;
 wire \u_ctrl.enable_q ;
 wire \u_ctrl.mux_out ;
 wire \u_ctrl.mux_q ;
 wire [1:0] \u_mem.dout ;

 sky130_fd_sc_hd__clkbuf_4 clkbuf_0_clk (.A(clk),
    .X(clk_root));
 sky130_sram_1kbyte_1rw1r_32x256_8 \u_mem.u_macro  (.csb0(en),
    .clk0(clk_root),
    .clk1(clk_root),
    .dout0({\u_mem.dout [1],
    \u_mem.dout [0]}));
 sky130_fd_sc_hd__sdlclkp_1 \u_ctrl.u_gate  (.GATE(en),
    .GCLK(\u_ctrl.gclk_raw ),
    .SCE(1'b0),
    .CLK(clk_root));
 sky130_fd_sc_hd__clkbuf_1 clkbuf_1_gated (.A(\u_ctrl.gclk_raw ),
    .X(gclk));
 sky130_fd_sc_hd__dfxtp_1 \u_ctrl.gated_reg  (.D(d_held),
    .Q(\u_ctrl.gated_q ),
    .CLK(gclk));
 sky130_fd_sc_hd__dfrtp_1 \u_ctrl.free_reg  (.D(\u_ctrl.gated_q ),
    .Q(\u_ctrl.free_q ),
    .RESET_B(rst_n),
    .CLK(clk_root));
 sky130_fd_sc_hd__edfxtp_1 \u_ctrl.enable_reg  (.D(\u_ctrl.free_q ),
    .DE(en),
    .Q(\u_ctrl.enable_q ),
    .CLK(clk_root));
 sky130_fd_sc_hd__mux2_1 \u_ctrl.hold_mux  (.A0(held_buffered),
    .A1(\u_ctrl.enable_q ),
    .S(en),
    .X(\u_ctrl.mux_out ));
 sky130_fd_sc_hd__dfxtp_1 \u_ctrl.mux_reg  (.D(\u_ctrl.mux_out ),
    .Q(\u_ctrl.mux_q ),
    .CLK(clk_root));
 sky130_fd_sc_hd__buf_2 rebuffer7 (.A(\u_ctrl.mux_q ),
    .X(held_buffered));
 sky130_fd_sc_hd__dlygate4sd3_1 hold3 (.A(d_in),
    .X(d_held));
 sky130_fd_sc_hd__nand2_1 \u_ctrl.logic_nand  (.A(\u_ctrl.mux_q ),
    .BB(\u_ctrl.enable_q ),
    .Y(nand_out));
 sky130_fd_sc_hd__inv_1 _07_ (.A(nand_out),
    .Y(q_out));
 sky130_fd_sc_hd__dlxtn_1 scan_lockup_1 (.D(\u_ctrl.free_q ),
    .GATE_N(clk_root),
    .Q(scan_out));
 sky130_fd_sc_hd__diode_2 ANTENNA_1 (.DIODE(d_in));
endmodule
