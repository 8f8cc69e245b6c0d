# inputs
set platform $::env(FLOW_HOME)/platforms/sky130hd
set routed_def $::env(EXTRACT_DEF)
set spef $::env(EXTRACT_SPEF)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(EXTRACT_VIEWS)/*.lef]] { read_lef $lef }
read_def $routed_def

# extraction
# The platform's rules have one process corner, so the same SPEF stands at every timing corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "EXTRACT DONE [file size $spef] bytes"
