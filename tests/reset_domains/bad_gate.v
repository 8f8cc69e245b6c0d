module bad_gate (
    input  wire core_clk,
    input  wire mod_clk,
    input  wire fab_clk,
    input  wire core_rst_n,
    input  wire mod_rst_n,
    input  wire fab_rst_n,
    input  wire test_mode,
    input  wire scan_en,
    input  wire scan_clk,
    input  wire data_in,
    output wire data_out
);

    wire core_stage1, core_stage2, core_rst_n_sync, mod_stage1, mod_stage2, mod_rst_n_sync;
    wire core_state, mod_state, fab_state, fab_stage1, fab_stage2, fab_rst_n_sync;
    wire side_reset_pin, side_stage1, side_stage2, side_rst_n, core_clk_func_enable, core_clk_shift_select;
    wire core_clk_func_gated, core_clk_scan_gated, core_clk_low, core_clk_root, parser_state, at_header;
    wire reply_clk, reply_0, reply_1;

    // core clock root
    sky130_fd_sc_hd__nand2_1 \u_core_clk_switch.u_func_enable  (.A(test_mode), .B(scan_en), .Y(core_clk_func_enable));
    sky130_fd_sc_hd__and2_1 \u_core_clk_switch.u_shift_select  (.A(test_mode), .B(scan_en), .X(core_clk_shift_select));
    sky130_fd_sc_hd__sdlclkp_1 \u_core_clk_switch.u_func_gate  (.CLK(core_clk), .GATE(core_clk_func_enable), .SCE(1'b0), .GCLK(core_clk_func_gated));
    sky130_fd_sc_hd__sdlclkp_1 \u_core_clk_switch.u_scan_gate  (.CLK(scan_clk), .GATE(core_clk_shift_select), .SCE(1'b0), .GCLK(core_clk_scan_gated));
    sky130_fd_sc_hd__nor2_1 \u_core_clk_switch.u_clock_nor  (.A(core_clk_func_gated), .B(core_clk_scan_gated), .Y(core_clk_low));
    sky130_fd_sc_hd__clkinv_1 \u_core_clk_switch.u_clock_out  (.A(core_clk_low), .Y(core_clk_root));

    // reset synchronizers
    sky130_fd_sc_hd__dfrtp_1 \u_core_reset_sync.stage1  (.CLK(core_clk_root), .D(1'b1), .RESET_B(core_rst_n), .Q(core_stage1));
    sky130_fd_sc_hd__dfrtp_1 \u_core_reset_sync.stage2  (.CLK(core_clk_root), .D(core_stage1), .RESET_B(core_rst_n), .Q(core_stage2));
    sky130_fd_sc_hd__mux2_1 \u_core_reset_sync.u_bypass  (.A0(core_stage2), .A1(core_rst_n), .S(test_mode), .X(core_rst_n_sync));
    sky130_fd_sc_hd__dfrtp_1 \u_mod_reset_sync.stage1  (.CLK(mod_clk), .D(1'b1), .RESET_B(mod_rst_n), .Q(mod_stage1));
    sky130_fd_sc_hd__dfrtp_1 \u_mod_reset_sync.stage2  (.CLK(mod_clk), .D(mod_stage1), .RESET_B(mod_rst_n), .Q(mod_stage2));
    sky130_fd_sc_hd__mux2_1 \u_mod_reset_sync.u_bypass  (.A0(mod_stage2), .A1(mod_rst_n), .S(test_mode), .X(mod_rst_n_sync));
    sky130_fd_sc_hd__dfrtp_1 \u_fab_reset_sync.stage1  (.CLK(fab_clk), .D(1'b1), .RESET_B(fab_rst_n), .Q(fab_stage1));
    sky130_fd_sc_hd__dfrtp_1 \u_fab_reset_sync.stage2  (.CLK(fab_clk), .D(fab_stage1), .RESET_B(fab_rst_n), .Q(fab_stage2));
    sky130_fd_sc_hd__mux2_1 \u_fab_reset_sync.u_bypass  (.A0(fab_stage2), .A1(fab_rst_n), .S(test_mode), .X(fab_rst_n_sync));

    // each domain's own registers
    sky130_fd_sc_hd__dfrtp_1 \u_mod.state  (.CLK(mod_clk), .D(data_in), .RESET_B(mod_rst_n_sync), .Q(mod_state));
    sky130_fd_sc_hd__dfrtp_1 \u_core.state  (.CLK(core_clk_root), .D(mod_state), .RESET_B(core_rst_n_sync), .Q(core_state));
    sky130_fd_sc_hd__dfrtp_1 \u_fab.state  (.CLK(fab_clk), .D(core_state), .RESET_B(fab_rst_n_sync), .Q(fab_state));
    sky130_fd_sc_hd__buf_1 u_output (.A(fab_state), .X(data_out));

    // parser, cleared at once by fab_rst_n
    sky130_fd_sc_hd__and2_1 u_parser_reset_pin (.A(fab_rst_n), .B(core_rst_n), .X(side_reset_pin));
    sky130_fd_sc_hd__dfrtp_1 \u_parser_reset_sync.stage1  (.CLK(core_clk_root), .D(1'b1), .RESET_B(side_reset_pin), .Q(side_stage1));
    sky130_fd_sc_hd__dfrtp_1 \u_parser_reset_sync.stage2  (.CLK(core_clk_root), .D(side_stage1), .RESET_B(side_reset_pin), .Q(side_stage2));
    sky130_fd_sc_hd__mux2_1 \u_parser_reset_sync.u_bypass  (.A0(side_stage2), .A1(side_reset_pin), .S(test_mode), .X(side_rst_n));
    sky130_fd_sc_hd__dfrtp_1 \u_decoder.parser_state  (.CLK(core_clk_root), .D(data_in), .RESET_B(side_rst_n), .Q(parser_state));
    sky130_fd_sc_hd__and2_1 \u_decoder.u_at_header  (.A(parser_state), .B(core_state), .X(at_header));

    // reply gate and the registers behind it, reset by core_rst_n only
    sky130_fd_sc_hd__sdlclkp_1 \u_decoder.u_reply_gate.u_cell  (.CLK(core_clk_root), .GATE(at_header), .SCE(scan_en), .GCLK(reply_clk));
    sky130_fd_sc_hd__dfrtp_1 \u_decoder.reply_data[0]  (.CLK(reply_clk), .D(data_in), .RESET_B(core_rst_n_sync), .Q(reply_0));
    sky130_fd_sc_hd__dfrtp_1 \u_decoder.reply_data[1]  (.CLK(reply_clk), .D(reply_0), .RESET_B(core_rst_n_sync), .Q(reply_1));

endmodule

// expected: violation: fab_rst_n clears u_decoder.parser_state at once (1 register), read by gate u_decoder.u_reply_gate.u_cell (clock gate of 2 registers not cleared by fab_rst_n: u_decoder.reply_data[0-1])
