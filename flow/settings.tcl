# paths
set design unzha_rake
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_liberty [dict create \
    ss $cell_liberty \
    tt $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set views $build/views
set macro_lefs [lsort [glob $views/*.lef]]
set macro_liberty [lsort [glob $views/*.lib]]
set modes {func constraints/func.sdc shift constraints/shift.sdc}
set threads $::env(THREADS)

# cells
# The probe cells and the low-power cells with supply pins of their own serve no logic here. and2_0
# abutting o21ai_1 breaks npc.2 in the kit's deck, so it is not used.
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

# floorplan
set site unithd
set utilization 0.45
set aspect 1.6
set core_margin_x 10.12
set core_margin_rows 4
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set signal_layers met1-met4

# macro rows
# The west end is left to the modulator domain and the channel filter.
set macro_start_x 700.0
set macro_gap 60.0
set macro_halo 10.0
set macro_grid 6.9
set macro_top_offset 0.8
set macro_top_tolerance 0.5

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set core_clk_from_corner 40.0
set modulator_pin_reach 40.0
set scan_pin_spacing 5.0

# power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2
set supply_pin_length 4.0

# scan
set scan_chains 8
set lockup_latch sky130_fd_sc_hd__dlxtn_1
# Every join of two domains in a chain passes a lockup latch. In this order each join pairs core_clk
# with another clock, whose crossings the functional constraints already bound.
set scan_domain_order {fab core mod}

# placement
set place_density 0.35
# regions, sized for each unit's cells after scan, repair and hold buffers at about half density
set modulator_region_width 200.0
set modulator_region_height 700.0
set finger_region_depth 260.0
set configuration_region_width 200.0

# clock trees
set clock_roots {core_clk u_core_clock_switch mod_clk u_mod_clock_switch fab_clk u_fab_clock_switch}
set switch_inset 12.0
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_16}
set switch_cells {u_func_gate.u_cell sky130_fd_sc_hd__sdlclkp_4 u_scan_gate.u_cell sky130_fd_sc_hd__sdlclkp_4
                  u_clock_nor sky130_fd_sc_hd__nor2_8 u_clock_out sky130_fd_sc_hd__clkinv_16}
set clock_trunk_layers met3-met4
set own_tree_clocks {core_clk mod_clk}
# A leaf buffer drives up to 24 sinks within 150 um (width plus height), which keeps the edge at
# every register clock pin within 150 ps at tt.
set leaf_sinks 24
set leaf_span 150.0
set clock_tree_buffer sky130_fd_sc_hd__clkbuf_16
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
# a free leaf's driver, close to the gate's delay into one leaf buffer
set matched_driver sky130_fd_sc_hd__clkbuf_2
# The trunk and the H-tree are clock inverters, which drive long wires at about half the delay of
# clkbuf_16. The switch's own clock inverter drives the first stretch of the trunk.
set clock_node_cell sky130_fd_sc_hd__clkinv_16
# the first cell of a branch that leaves the switch beside the trunk
set branch_first_cell sky130_fd_sc_hd__clkbuf_16
set trunk_reach 1100.0
# the H-tree splits its box until a tap's box is no wider or taller than this, in um
set tap_span 300.0
# core_clk's few sinks east of this line, in um, take an H-tree of their own on a branch
set far_x 1700.0
# Early branches take weaker cells of the same kind, each step below, while the output edge of a
# tree cell stays within the slew given at ss. The matched drivers start fast and slow down to the
# gates' delay.
set clock_weaker {
    sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1
}
set clock_node_slew 0.35
# A register clock pin's edge at tt is about 0.63 of that at ss, and must stay within 150 ps.
set clock_leaf_slew 0.19
# the full size of each kind, which the ECO stage restores before it balances again
set clock_strongest {
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2
}
# Nets still more than the skew aim ahead of the latest sink are padded, the longer delay first.
set skew_aim 0.2
set pad_cells {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_1}
# insertion delay and skew at ss over every sink, registers and SRAM clock pins alike
set clock_limits {core_clk {4.0 0.6} mod_clk {3.0 0.5} fab_clk {3.5 0.6}}
set scan_clock_buffer sky130_fd_sc_hd__clkbuf_8
set scan_clock_spacing 350.0
set scan_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_2}
set shift_balance_tolerance 0.1

# repair after the tree
set hold_margin 0.12
# Routing moves the scan_clk branches and the tree roots apart, which took up to 0.14 ns of shift
# hold at tt and ff, so shift keeps a wider margin.
set shift_hold_margin 0.25
# Sign-off extracts the routed nets with the kit's maximum RC, which the estimates fall short of, so
# repairs keep a share of the slew and load limits in hand.
set slew_margin 30
set cap_margin 20

# global route
# Less capacity on the lower layers leaves room for the pin access of the dense cell rows.
set layer_adjustments {met1 0.40 met2 0.35 met3 0.10 met4 0.10}
set congestion_iterations 100
set port_buffer sky130_fd_sc_hd__buf_2
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30

# eco on the routed layout
# The routed wires are extracted with the kit's rules from its Calibre decks, as sign-off takes
# them: maximum RC for setup, slew and load at ss, minimum RC for hold. Hold keeps a small margin
# for the difference in extraction.
set rc_rules_slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules_fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set eco_hold_margin 0.05
set eco_setup_margin 0.1

# detailed route
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
