module good_sides (
    input  wire core_clk,
    input  wire mod_clk,
    input  wire fab_clk,
    input  wire core_rst_n,
    input  wire mod_rst_n,
    input  wire fab_rst_n,
    input  wire test_mode,
    input  wire scan_en,
    input  wire data_in,
    output wire data_out
);

    wire core_stage1, core_stage2, core_rst_n_sync;
    wire mod_stage1, mod_stage2, mod_rst_n_sync;
    wire fab_stage1, fab_stage2, fab_rst_n_sync;
    wire write_reset_pin, write_stage1, write_stage2, write_rst_n;
    wire write_pointer, write_next, entry, pointer_stage1, pointer_stage2;
    wire core_state, mod_state, fab_state, pointer_seen;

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

    // write side, cleared at once by either pin and read only by itself, the entry and other clocks
    sky130_fd_sc_hd__and2_1 u_write_reset_pin (.A(mod_rst_n), .B(core_rst_n), .X(write_reset_pin));
    sky130_fd_sc_hd__dfrtp_1 \u_write_reset_sync.stage1  (.CLK(mod_clk), .D(1'b1), .RESET_B(write_reset_pin), .Q(write_stage1));
    sky130_fd_sc_hd__dfrtp_1 \u_write_reset_sync.stage2  (.CLK(mod_clk), .D(write_stage1), .RESET_B(write_reset_pin), .Q(write_stage2));
    sky130_fd_sc_hd__mux2_1 \u_write_reset_sync.u_bypass  (.A0(write_stage2), .A1(write_reset_pin), .S(test_mode), .X(write_rst_n));
    sky130_fd_sc_hd__dfrtp_1 \u_fifo.write_pointer  (.CLK(mod_clk), .D(write_next), .RESET_B(write_rst_n), .Q(write_pointer));
    sky130_fd_sc_hd__inv_1 \u_fifo.u_increment  (.A(write_pointer), .Y(write_next));
    sky130_fd_sc_hd__edfxtp_1 \u_fifo.entry  (.CLK(mod_clk), .D(mod_state), .DE(write_pointer), .Q(entry));
    sky130_fd_sc_hd__dfxtp_1 \u_fifo.u_pointer_sync.stage1  (.CLK(core_clk), .D(write_pointer), .Q(pointer_stage1));
    sky130_fd_sc_hd__dfxtp_1 \u_fifo.u_pointer_sync.stage2  (.CLK(core_clk), .D(pointer_stage1), .Q(pointer_stage2));

    // each domain's own registers
    sky130_fd_sc_hd__dfrtp_1 \u_mod.state  (.CLK(mod_clk), .D(data_in), .RESET_B(mod_rst_n_sync), .Q(mod_state));
    sky130_fd_sc_hd__dfrtp_1 \u_core.state  (.CLK(core_clk), .D(pointer_stage2), .RESET_B(core_rst_n_sync), .Q(core_state));
    sky130_fd_sc_hd__dfrtp_1 \u_fab.state  (.CLK(fab_clk), .D(core_state), .RESET_B(fab_rst_n_sync), .Q(fab_state));
    sky130_fd_sc_hd__and2_1 u_output (.A(fab_state), .B(entry), .X(data_out));

    // another domain's register with a clear of its own, which reads the write side as a crossing
    sky130_fd_sc_hd__dfrtp_1 \u_fab.pointer_seen  (.CLK(fab_clk), .D(write_pointer), .RESET_B(fab_rst_n_sync), .Q(pointer_seen));

endmodule

// expected: foreign: core_rst_n clears 3 mod_clk registers at once: u_fifo.write_pointer, u_write_reset_sync.{stage1, stage2}
