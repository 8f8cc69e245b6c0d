module good_allowed (
    input  wire core_clk,
    input  wire mod_clk,
    input  wire fab_clk,
    input  wire core_rst_n,
    input  wire mod_rst_n,
    input  wire fab_rst_n,
    input  wire test_mode,
    input  wire scan_en,
    input  wire data_in,
    output wire data_out,
    output wire s_axis_tready
);

    wire core_stage1, core_stage2, core_rst_n_sync, mod_stage1, mod_stage2, mod_rst_n_sync;
    wire core_state, mod_state, fab_state, fab_stage1, fab_stage2, fab_rst_n_sync;
    wire side_reset_pin, side_stage1, side_stage2, side_rst_n, full;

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

    // configuration FIFO write side, cleared at once by core_rst_n
    sky130_fd_sc_hd__and2_1 u_write_reset_pin (.A(fab_rst_n), .B(core_rst_n), .X(side_reset_pin));
    sky130_fd_sc_hd__dfrtp_1 \u_write_reset_sync.stage1  (.CLK(fab_clk), .D(1'b1), .RESET_B(side_reset_pin), .Q(side_stage1));
    sky130_fd_sc_hd__dfrtp_1 \u_write_reset_sync.stage2  (.CLK(fab_clk), .D(side_stage1), .RESET_B(side_reset_pin), .Q(side_stage2));
    sky130_fd_sc_hd__mux2_1 \u_write_reset_sync.u_bypass  (.A0(side_stage2), .A1(side_reset_pin), .S(test_mode), .X(side_rst_n));
    sky130_fd_sc_hd__dfrtp_1 \u_fifo.full  (.CLK(fab_clk), .D(data_in), .RESET_B(side_rst_n), .Q(full));
    sky130_fd_sc_hd__inv_1 \u_input.u_ready  (.A(full), .Y(s_axis_tready));

endmodule

// expected: allowed: core_rst_n clears u_fifo.full at once, read by port s_axis_tready
