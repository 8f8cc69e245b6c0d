# clocks
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 0.60 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode
# test_mode and scan_en high let scan_clk through every clock switch and open every clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# the tester holds the functional clocks low while the chains shift
set_case_analysis 0 [get_ports {core_clk mod_clk fab_clk}]

source constraints/ports.sdc
source constraints/derates.sdc

# resets
# in test mode the pins reach the register resets directly, and are held inactive during shift
set reset_pins [get_ports {core_rst_n mod_rst_n fab_rst_n}]
set_max_delay -ignore_clock_latency 20.0 -from $reset_pins
set_false_path -hold -from $reset_pins

# scan ports
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -max 10.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -max 10.0 [get_ports {scan_out[*]}]

# functional ports
# Data ports are held or ignored while the chains shift, so they carry a nominal delay for the
# port checks and no timed path in this mode.
set functional_inputs [get_ports {mod_data_i[*] mod_data_q[*] s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set functional_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$scan 0.0 $functional_inputs
set_output_delay {*}$scan 0.0 $functional_outputs
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs
