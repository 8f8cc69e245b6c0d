module error_allowed_stale (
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
    output wire data_out,
    output wire s_axis_tready
);

    wire core_stage1, core_stage2, core_rst_n_sync, mod_stage1, mod_stage2, mod_rst_n_sync;
    wire core_state, mod_state, fab_state, fab_stage1, fab_stage2, fab_rst_n_sync;
    wire core_clk_func_enable, core_clk_shift_select, core_clk_func_gated, core_clk_scan_gated, core_clk_low, core_clk_root;
    wire mod_core_stage1, mod_core_stage2, mod_rst_n_core, mod_reset_core, mod_core_clear_stage1, mod_clear_core;
    wire fab_core_stage1, fab_core_stage2, fab_rst_n_core, fab_reset_core, fab_core_clear_stage1, fab_clear_core;
    wire core_fab_stage1, core_fab_stage2, core_rst_n_fab, core_reset_fab, core_fab_clear_stage1, core_clear_fab;
    wire sample_read_enable, sample_read_rst_n, config_read_enable, config_read_rst_n, config_write_enable, config_write_rst_n;
    wire not_empty, accept, promised, parser_state, at_header, reply_clk;
    wire reply_0, full, dropping;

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

    // mod_rst_n and fab_rst_n seen on the core clock, core_rst_n on the fab clock
    sky130_fd_sc_hd__dfrtp_1 \u_mod_reset_core_sync.stage1  (.CLK(core_clk_root), .D(1'b1), .RESET_B(mod_rst_n), .Q(mod_core_stage1));
    sky130_fd_sc_hd__dfrtp_1 \u_mod_reset_core_sync.stage2  (.CLK(core_clk_root), .D(mod_core_stage1), .RESET_B(mod_rst_n), .Q(mod_core_stage2));
    sky130_fd_sc_hd__mux2_1 \u_mod_reset_core_sync.u_bypass  (.A0(mod_core_stage2), .A1(mod_rst_n), .S(test_mode), .X(mod_rst_n_core));
    sky130_fd_sc_hd__inv_1 u_mod_clear_core_invert (.A(mod_rst_n_core), .Y(mod_reset_core));
    sky130_fd_sc_hd__dfxtp_1 \u_mod_clear_core_sync.stage1  (.CLK(core_clk_root), .D(mod_reset_core), .Q(mod_core_clear_stage1));
    sky130_fd_sc_hd__dfxtp_1 \u_mod_clear_core_sync.stage2  (.CLK(core_clk_root), .D(mod_core_clear_stage1), .Q(mod_clear_core));
    sky130_fd_sc_hd__dfrtp_1 \u_fab_reset_core_sync.stage1  (.CLK(core_clk_root), .D(1'b1), .RESET_B(fab_rst_n), .Q(fab_core_stage1));
    sky130_fd_sc_hd__dfrtp_1 \u_fab_reset_core_sync.stage2  (.CLK(core_clk_root), .D(fab_core_stage1), .RESET_B(fab_rst_n), .Q(fab_core_stage2));
    sky130_fd_sc_hd__mux2_1 \u_fab_reset_core_sync.u_bypass  (.A0(fab_core_stage2), .A1(fab_rst_n), .S(test_mode), .X(fab_rst_n_core));
    sky130_fd_sc_hd__inv_1 u_fab_clear_core_invert (.A(fab_rst_n_core), .Y(fab_reset_core));
    sky130_fd_sc_hd__dfxtp_1 \u_fab_clear_core_sync.stage1  (.CLK(core_clk_root), .D(fab_reset_core), .Q(fab_core_clear_stage1));
    sky130_fd_sc_hd__dfxtp_1 \u_fab_clear_core_sync.stage2  (.CLK(core_clk_root), .D(fab_core_clear_stage1), .Q(fab_clear_core));
    sky130_fd_sc_hd__dfrtp_1 \u_core_reset_fab_sync.stage1  (.CLK(fab_clk), .D(1'b1), .RESET_B(core_rst_n), .Q(core_fab_stage1));
    sky130_fd_sc_hd__dfrtp_1 \u_core_reset_fab_sync.stage2  (.CLK(fab_clk), .D(core_fab_stage1), .RESET_B(core_rst_n), .Q(core_fab_stage2));
    sky130_fd_sc_hd__mux2_1 \u_core_reset_fab_sync.u_bypass  (.A0(core_fab_stage2), .A1(core_rst_n), .S(test_mode), .X(core_rst_n_fab));
    sky130_fd_sc_hd__inv_1 u_core_clear_fab_invert (.A(core_rst_n_fab), .Y(core_reset_fab));
    sky130_fd_sc_hd__dfxtp_1 \u_core_clear_fab_sync.stage1  (.CLK(fab_clk), .D(core_reset_fab), .Q(core_fab_clear_stage1));
    sky130_fd_sc_hd__dfxtp_1 \u_core_clear_fab_sync.stage2  (.CLK(fab_clk), .D(core_fab_clear_stage1), .Q(core_clear_fab));
    sky130_fd_sc_hd__or2b_1 u_sample_read_hold (.A(test_mode), .B_N(mod_clear_core), .X(sample_read_enable));
    sky130_fd_sc_hd__and2_1 u_sample_read_reset (.A(core_rst_n_sync), .B(sample_read_enable), .X(sample_read_rst_n));
    sky130_fd_sc_hd__or2b_1 u_config_read_hold (.A(test_mode), .B_N(fab_clear_core), .X(config_read_enable));
    sky130_fd_sc_hd__and2_1 u_config_read_reset (.A(core_rst_n_sync), .B(config_read_enable), .X(config_read_rst_n));
    sky130_fd_sc_hd__or2b_1 u_config_write_hold (.A(test_mode), .B_N(core_clear_fab), .X(config_write_enable));
    sky130_fd_sc_hd__and2_1 u_config_write_reset (.A(fab_rst_n_sync), .B(config_write_enable), .X(config_write_rst_n));

    // sample FIFO read side and the channel filter
    sky130_fd_sc_hd__dfrtp_1 \u_sample_fifo.not_empty  (.CLK(core_clk_root), .D(data_in), .RESET_B(sample_read_rst_n), .Q(not_empty));
    sky130_fd_sc_hd__and2_1 \u_filter.u_accept  (.A(not_empty), .B(core_state), .X(accept));
    sky130_fd_sc_hd__dfrtp_1 \u_filter.promised  (.CLK(core_clk_root), .D(accept), .RESET_B(core_rst_n_sync), .Q(promised));

    // parser, its reply gate and the registers behind it
    sky130_fd_sc_hd__dfrtp_1 \u_decoder.parser_state  (.CLK(core_clk_root), .D(data_in), .RESET_B(config_read_rst_n), .Q(parser_state));
    sky130_fd_sc_hd__and2_1 \u_decoder.u_at_header  (.A(parser_state), .B(core_state), .X(at_header));
    sky130_fd_sc_hd__sdlclkp_1 \u_decoder.u_reply_gate.u_cell  (.CLK(core_clk_root), .GATE(at_header), .SCE(scan_en), .GCLK(reply_clk));
    sky130_fd_sc_hd__dfrtp_1 \u_decoder.reply_data[0]  (.CLK(reply_clk), .D(data_in), .RESET_B(core_rst_n_sync), .Q(reply_0));

    // configuration FIFO write side and the input port
    sky130_fd_sc_hd__dfrtp_1 \u_config_fifo.full  (.CLK(fab_clk), .D(data_in), .RESET_B(config_write_rst_n), .Q(full));
    sky130_fd_sc_hd__inv_1 \u_input.u_ready  (.A(full), .Y(s_axis_tready));
    sky130_fd_sc_hd__dfrtp_1 \u_input.dropping  (.CLK(fab_clk), .D(full), .RESET_B(fab_rst_n_sync), .Q(dropping));

endmodule

// expected: RESET DOMAINS ERROR: allowed read core_rst_n u_fifo.empty port s_axis_tready is not in the netlist
