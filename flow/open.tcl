source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $cell_liberty
foreach lib $macro_liberty { read_liberty $lib }
set_dont_use $dont_use
