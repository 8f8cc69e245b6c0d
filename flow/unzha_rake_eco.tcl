# unzha_rake, release 1.2
# Read after flow/settings.tcl by every stage of release 1.2's layout (flow/derivative.tcl), whose
# RTL is release 1.1's with the status counter patch in eco/. The outline was sized at the RTL freeze
# for release 1.1's synthesis, 460,101 um2 of cells, and is kept with release 1.1's pins. What is
# not set here is release 1.1's setting.
set design unzha_rake

# outline and pins
set release_name "release 1.2"
set release_cell_area 460101.3
set release_utilization_tolerance 1.0
source flow/unzha_rake_pins.tcl
source flow/release_outline.tcl
