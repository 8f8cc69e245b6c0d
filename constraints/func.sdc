# clocks
create_clock -name core_clk -period 11.837 [get_ports core_clk]
create_clock -name mod_clk -period 16.276 [get_ports mod_clk]
create_clock -name fab_clk -period 20.000 [get_ports fab_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -setup 0.50 [get_clocks mod_clk]
set_clock_uncertainty -setup 0.60 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk mod_clk fab_clk}]

# functional mode
# test_mode and scan_en low let each clock switch pass its functional clock only
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the tester holds scan_clk low outside shift, which stops the scan side of every switch
set_case_analysis 0 [get_ports scan_clk]

source constraints/ports.sdc
source constraints/derates.sdc

# crossings
# sample fifo write pointer (gray) and the words it qualifies
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks mod_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mod_clk] -to [get_clocks core_clk]
# sample fifo read pointer (gray) and the static gsm_mode, which changes only in mod reset
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks core_clk] -to [get_clocks mod_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mod_clk]
# config fifo write pointer and words, output fifo read pointer and publication acknowledge
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# config fifo read pointer, output fifo publication request and committed pointer, reply_waiting
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# resets
# asynchronous pins into the reset synchronizers and the output fifo, bounded and free of hold
set reset_pins [get_ports {core_rst_n mod_rst_n fab_rst_n}]
set_max_delay -ignore_clock_latency 5.0 -from $reset_pins
set_false_path -hold -from $reset_pins

# modulator
set modulator_data [get_ports {mod_data_i[*] mod_data_q[*]}]
set_input_delay -clock mod_clk -min 1.0 $modulator_data
set_input_delay -clock mod_clk -max 7.3 $modulator_data

# fabric streams
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fab_clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$fabric -min 0.0 $stream_inputs
set_input_delay {*}$fabric -max 8.0 $stream_inputs
set_output_delay {*}$fabric -min 0.0 $stream_outputs
set_output_delay {*}$fabric -max 9.0 $stream_outputs

# scan ports
# the chain inputs are tied low outside shift
set_case_analysis 0 [get_ports {scan_in[*]}]
# The chain outputs are observed only in shift, so they carry a nominal delay for the port checks
# and no timed path in this mode.
set_output_delay -clock core_clk 0.0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]
