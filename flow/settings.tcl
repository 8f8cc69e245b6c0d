# paths
set design unzha_rake
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set views $build/views
set macro_lefs [lsort [glob $views/*.lef]]
set macro_liberty [lsort [glob $views/*.lib]]
set modes {func constraints/func.sdc shift constraints/shift.sdc}
set threads $::env(THREADS)

# cells
# The probe cells and the low-power cells with supply pins of their own serve no logic here.
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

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
set macro_start_x 300.0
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
set place_density 0.50
