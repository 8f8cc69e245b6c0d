module bad_bypass (
    input  wire core_clk,
    input  wire mod_clk,
    input  wire fab_clk,
    input  wire core_rst_n,
    input  wire mod_rst_n,
    input  wire fab_rst_n,
    input  wire test_mode,
    input  wire scan_en,
    input  wire mode_select,
    input  wire data_in,
    output wire data_out
);

    wire core_stage1, core_stage2, core_rst_n_sync, mod_stage1, mod_stage2, mod_rst_n_sync;
    wire core_state, mod_state, fab_state, fab_stage1, fab_stage2, fab_rst_n_sync;
    wire fab_core_stage1, fab_core_stage2, fab_rst_n_core, fab_reset_core, fab_core_clear_stage1, fab_clear_core;
    wire read_enable, read_rst_n, not_empty, accept, promised;

    // reset synchronizers
    sky130_fd_sc_hd__dfrtp_1 \u_core_reset_sync.stage1  (.CLK(core_clk), .D(1'b1), .RESET_B(core_rst_n), .Q(core_stage1));
    sky130_fd_sc_hd__dfrtp_1 \u_core_reset_sync.stage2  (.CLK(core_clk), .D(core_stage1), .RESET_B(core_rst_n), .Q(core_stage2));
    sky130_fd_sc_hd__mux2_1 \u_core_reset_sync.u_bypass  (.A0(core_stage2), .A1(core_rst_n), .S(test_mode), .X(core_rst_n_sync));
    sky130_fd_sc_hd__dfrtp_1 \u_mod_reset_sync.stage1  (.CLK(mod_clk), .D(1'b1), .RESET_B(mod_rst_n), .Q(mod_stage1));
    sky130_fd_sc_hd__dfrtp_1 \u_mod_reset_sync.stage2  (.CLK(mod_clk), .D(mod_stage1), .RESET_B(mod_rst_n), .Q(mod_stage2));
    sky130_fd_sc_hd__mux2_1 \u_mod_reset_sync.u_bypass  (.A0(mod_stage2), .A1(mod_rst_n), .S(test_mode), .X(mod_rst_n_sync));
    sky130_fd_sc_hd__dfrtp_1 \u_fab_reset_sync.stage1  (.CLK(fab_clk), .D(1'b1), .RESET_B(fab_rst_n), .Q(fab_stage1));
    sky130_fd_sc_hd__dfrtp_1 \u_fab_reset_sync.stage2  (.CLK(fab_clk), .D(fab_stage1), .RESET_B(fab_rst_n), .Q(fab_stage2));
    sky130_fd_sc_hd__mux2_1 \u_fab_reset_sync.u_bypass  (.A0(fab_stage2), .A1(fab_rst_n), .S(test_mode), .X(fab_rst_n_sync));

    // each domain's own registers
    sky130_fd_sc_hd__dfrtp_1 \u_mod.state  (.CLK(mod_clk), .D(data_in), .RESET_B(mod_rst_n_sync), .Q(mod_state));
    sky130_fd_sc_hd__dfrtp_1 \u_core.state  (.CLK(core_clk), .D(mod_state), .RESET_B(core_rst_n_sync), .Q(core_state));
    sky130_fd_sc_hd__dfrtp_1 \u_fab.state  (.CLK(fab_clk), .D(core_state), .RESET_B(fab_rst_n_sync), .Q(fab_state));
    sky130_fd_sc_hd__buf_1 u_output (.A(fab_state), .X(data_out));

    // fab_rst_n seen on the core clock
    sky130_fd_sc_hd__dfrtp_1 \u_fab_reset_core_sync.stage1  (.CLK(core_clk), .D(1'b1), .RESET_B(fab_rst_n), .Q(fab_core_stage1));
    sky130_fd_sc_hd__dfrtp_1 \u_fab_reset_core_sync.stage2  (.CLK(core_clk), .D(fab_core_stage1), .RESET_B(fab_rst_n), .Q(fab_core_stage2));
    sky130_fd_sc_hd__mux2_1 \u_fab_reset_core_sync.u_bypass  (.A0(fab_core_stage2), .A1(fab_rst_n), .S(test_mode), .X(fab_rst_n_core));
    sky130_fd_sc_hd__inv_1 u_fab_clear_core_invert (.A(fab_rst_n_core), .Y(fab_reset_core));
    sky130_fd_sc_hd__dfxtp_1 \u_fab_clear_core_sync.stage1  (.CLK(core_clk), .D(fab_reset_core), .Q(fab_core_clear_stage1));
    sky130_fd_sc_hd__dfxtp_1 \u_fab_clear_core_sync.stage2  (.CLK(core_clk), .D(fab_core_clear_stage1), .Q(fab_clear_core));
    sky130_fd_sc_hd__inv_1 u_read_hold (.A(fab_clear_core), .Y(read_enable));

    // read side cleared by the pin itself only while the select is high
    sky130_fd_sc_hd__mux2_1 u_read_reset_select (.A0(read_enable), .A1(fab_rst_n), .S(mode_select), .X(read_rst_n));
    sky130_fd_sc_hd__dfrtp_1 \u_fifo.not_empty  (.CLK(core_clk), .D(data_in), .RESET_B(read_rst_n), .Q(not_empty));
    sky130_fd_sc_hd__and2_1 \u_filter.u_accept  (.A(not_empty), .B(core_state), .X(accept));
    sky130_fd_sc_hd__dfrtp_1 \u_filter.promised  (.CLK(core_clk), .D(accept), .RESET_B(core_rst_n_sync), .Q(promised));

endmodule

// expected: violation: fab_rst_n clears u_fifo.not_empty at once (1 register), read by u_filter.promised (1 register cleared at once by core_rst_n only)
