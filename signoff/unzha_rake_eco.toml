include = "signoff/unzha_rake.limits.toml"
design = "eco/design.json"
patience = 4

[vars]
layout = "build/eco/flow"
start = "build/flow"

# the patched RTL's synthesis, and the layout of the ECO on release 1.1's routed database
[files]
synth = "$layout/1_synth/unzha_rake.v"
def = "$layout/9_eco/unzha_rake.def"
gds = "$layout/10_gds/unzha_rake.gds"

# release 1.1's routed database, the one its GDS comes from
[frozen]
start = "$start/9_eco/unzha_rake.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "u_config_decoder._1080_",
    "u_config_decoder._1100_",
    "u_config_decoder._1101_",
    "u_config_decoder._1103_",
    "u_config_decoder._1106_",
    "u_config_decoder._1104_",
    "u_config_decoder._1108_",
    "u_config_decoder._1109_",
    "u_config_decoder._1082_",
    "u_config_decoder._1084_",
    "u_config_decoder._1086_",
    "u_config_decoder._1088_",
    "u_config_decoder._1089_",
    "u_config_decoder._1092_",
    "u_config_decoder._1093_",
    "u_config_decoder._1096_",
    "u_config_decoder._1098_",
    "u_config_decoder._1029_",
    "u_config_decoder._1027_",
    "rebuffer8428",
    "u_config_decoder._1028_",
    "u_config_decoder._1026_",
    "u_config_decoder._1031_",
    "rebuffer1689",
    "u_config_decoder._1030_",
    "u_config_decoder._1033_",
    "rebuffer10421",
    "u_config_decoder._1032_",
    "rebuffer10420",
    "u_config_decoder._1035_",
    "rebuffer1691",
    "u_config_decoder._1034_",
    "u_stream_arbiter._1263_",
    "u_stream_arbiter._1276_",
    "u_stream_arbiter._1277_",
    "u_stream_arbiter._1279_",
    "u_stream_arbiter._1278_",
    "u_stream_arbiter._1280_",
    "u_stream_arbiter._1282_",
    "u_stream_arbiter._1260_",
    "u_stream_arbiter._1283_",
    "u_stream_arbiter._1264_",
    "u_stream_arbiter._1265_",
    "u_stream_arbiter._1266_",
    "u_stream_arbiter._1262_",
    "u_stream_arbiter._1268_",
    "u_stream_arbiter._1267_",
    "u_stream_arbiter._1270_",
    "u_stream_arbiter._1271_",
    "u_stream_arbiter._1272_",
    "u_stream_arbiter._1261_",
    "u_stream_arbiter._1273_",
    "u_stream_arbiter._1275_",
    "u_stream_arbiter._1274_",
    "u_config_decoder._1107_",
    "u_stream_arbiter._1281_",
    "u_stream_arbiter._1269_",
    "u_config_decoder._1105_",
    "u_stream_arbiter._1259_",
    "u_config_decoder._1102_",
    "u_stream_arbiter._1258_",
    "u_config_decoder._1099_",
    "u_stream_arbiter._1257_",
    "u_stream_arbiter._1256_",
    "u_stream_arbiter._1255_",
    "u_stream_arbiter._1254_",
    "u_stream_arbiter._1253_",
    "u_config_decoder._1097_",
    "u_config_decoder._1095_",
    "u_config_decoder._1094_",
    "u_config_decoder._1091_",
    "u_config_decoder._1090_",
    "u_config_decoder._1087_",
    "u_config_decoder._1085_",
    "u_config_decoder._1083_",
    "u_config_decoder._1081_",
    "rebuffer1688",
    "u_stream_arbiter._1252_",
    "u_config_decoder._1079_",
    "rebuffer15689",
    "rebuffer15688",
    "u_stream_arbiter._1251_",
    "u_stream_arbiter._1250_",
    "u_config_decoder.read_sequence[0]$_DFFE_PN0P_",
    "u_config_decoder.read_sequence[1]$_DFFE_PN0P_",
    "u_config_decoder.read_sequence[2]$_DFFE_PN0P_",
    "u_config_decoder.read_sequence[3]$_DFFE_PN0P_",
]
reason = "the cells of the status counters' old next-state cones, which the ECO leaves with no load and removes, and the read count's four registers, which it adds to a core_clk leaf"

# the ECO plan in the specification
[[goal]]
figure = "cells_added"
max = 220

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 450

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# run-time views: the LEF with antenna gate area on the inputs, the Liberty without the 0.04 ns pin slew limit
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$start/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "$start/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$start/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "$start/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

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
reason = "asynchronous reset pins, released through two-stage synchronizers in each domain"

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
