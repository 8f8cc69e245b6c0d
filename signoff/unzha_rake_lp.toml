include = "signoff/unzha_rake.limits.toml"
design = "lp/design.json"
patience = 4

[vars]
layout = "build/lp/flow"

[files]
synth = "$layout/1_synth/unzha_rake.v"
def = "$layout/9_eco/unzha_rake.def"
gds = "$layout/10_gds/unzha_rake.gds"

# power target of the low-power revision
[[goal]]
figure = "power_mw"
max = 83.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# run-time views: the LEF with antenna gate area on the inputs, the Liberty without the 0.04 ns pin slew limit
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "$layout/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

# port drivers and loads
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# the tester's budget for the scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM views set a 0.04 ns slew limit on address and mask pins that no cell of the kit meets; the SDC holds every net to 0.75 ns"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# asynchronous reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mod_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted at once in its own domain and released through two-stage synchronizers; in another domain a pin clears the sample FIFO's read side, both sides of the configuration FIFO and, on core_rst_n, s_axis_tready through a reset synchronizer and two flops on that side's clock, and the sample FIFO's write side, which nothing else in mod_clk reads, at once"

# two-stage synchronizers: Gray pointers, the publication request and acknowledge, the reply flag and the mode bit
[[crossing]]
scheme = "synchroniser"
from = ["u_config_decoder.mode_gsm", "u_config_decoder.reply_pending", "u_config_fifo.u_async_fifo.read_gray", "u_config_fifo.u_async_fifo.write_gray", "u_output_fifo.read_gray", "u_output_fifo.request", "u_output_fifo.request_seen", "u_sample_fifo.u_async_fifo.read_gray", "u_sample_fifo.u_async_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, the output FIFO's publication request and acknowledge, the reply-waiting flag and the mode bit, which changes only while mod_rst_n is low"

[[crossing]]
scheme = "reset"
from = ["u_output_fifo.fab_clear_shift"]
modes = ["func"]
reason = "the fab reset as seen in core_clk, through a reset synchronizer and two more flops, empties the output FIFO's write side"

[[crossing]]
scheme = "qualified"
from = ["u_output_fifo.published"]
to = ["u_output_fifo.committed_copy"]
reason = "the committed pointer is held while its request crosses, and fab_clk takes it only after the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.u_async_fifo.entry"]
to = ["u_channel_filter.u_fir_filter.g_line[*].sample", "u_channel_filter.u_halfband_filter.g_rail[*].even_0", "u_channel_filter.u_halfband_filter.g_rail[*].odd_0", "u_channel_filter.u_halfband_filter.g_rail[*].outer_pair"]
reason = "sample FIFO words, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_config_fifo.u_async_fifo.entry"]
reason = "configuration FIFO words, read only below the synchronized Gray write pointer"

# lockup latches at scan chain joins
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each join between clock domains in a scan chain passes a lockup latch that holds the data for half a shift cycle"

# chains that end outside the core_clk domain, whichever flops the stitch puts last
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out carries the last flop of its chain, which the tester reads only in shift; in the functional mode the output is unused"
