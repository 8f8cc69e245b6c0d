# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# sram macros
# Their Liberty is typical only, so their delays take a 10% derate each way in place of the 5% one.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# slew limit
# The flow reads a copy of the SRAM Liberty without the 0.04 ns limit on addr0, addr1 and wmask0,
# which no cell can drive. Every net, those pins included, is held here to 0.75 ns instead, half the
# cells' own limit, since the macro tables end at 0.04 ns and any larger slew is extrapolated.
set_max_transition 0.75 [current_design]
