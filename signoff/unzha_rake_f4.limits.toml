# unzha_rake_f4: limits from the block implementation specification, for the derivative with four fingers and seven SRAM macros

kind = "block"
kit = "sky130hd"

# twice the planned 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# functional mode, UMTS rates
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.837
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "mod_clk"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.50]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# scan shift drives all three trees, so it takes their largest setup uncertainty
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.60]

# modulator data counts from mod_clk at the pin
[[timing.port]]
name = "mod_data_*"
modes = ["func"]
input_ns = [1.0, 7.3]
against = "pin"

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# every finger despreads all 15 codes in each chip's 22 core cycles
[[goal]]
figure = "bench_core_cycles_per_chip"
max = 22.0

# outline of the four-finger derivative: 1.6:1, 45% starting utilization of its synthesized cells (about 0.50 mm2) and seven macros (1.616 mm2)
[[goal]]
figure = "die_area_um2"
max = 4840000
