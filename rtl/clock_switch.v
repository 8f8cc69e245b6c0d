module clock_switch (
    input  wire func_clk,
    input  wire scan_clk,
    input  wire scan_en,
    input  wire test_mode,
    output wire clk_out
);

    wire shift_select;
    wire func_enable;
    wire func_gated;
    wire scan_gated;

    // scan_en is not retimed, so one capture pulse gives one capture. The enables are cells of
    // their own so that each root keeps its gates beside it and synthesis cannot share them
    // between the three roots.
    sky130_fd_sc_hd__and2_2 u_shift_select (
        .A (test_mode),
        .B (scan_en),
        .X (shift_select)
    );

    sky130_fd_sc_hd__nand2_2 u_func_enable (
        .A (test_mode),
        .B (scan_en),
        .Y (func_enable)
    );

    // each gate latches its enable while its own clock is low
    clock_gate u_func_gate (
        .clk         (func_clk),
        .enable      (func_enable),
        .test_enable (1'b0),
        .gated_clk   (func_gated)
    );

    clock_gate u_scan_gate (
        .clk         (scan_clk),
        .enable      (shift_select),
        .test_enable (1'b0),
        .gated_clk   (scan_gated)
    );

    // The two gated clocks meet in a NOR gate and a clock inverter, which drives the tree's trunk.
    // An OR gate's own output stage took 0.5 ns of the insertion delay at the slow corner.
    wire clock_low;

    sky130_fd_sc_hd__nor2_8 u_clock_nor (
        .A (func_gated),
        .B (scan_gated),
        .Y (clock_low)
    );

    sky130_fd_sc_hd__clkinv_16 u_clock_out (
        .A (clock_low),
        .Y (clk_out)
    );

endmodule
