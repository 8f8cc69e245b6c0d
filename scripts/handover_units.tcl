# crossings by unit: name, launch tree, capture tree, launching registers, capturing registers
# A tree name in the last place stands for every register of that tree.
set crossings {
    {{sample FIFO write pointer} mod_clk core_clk
        u_sample_fifo.u_async_fifo.write_gray* u_sample_fifo.u_async_fifo.u_write_pointer_sync.stage1*}
    {{sample FIFO words} mod_clk core_clk
        u_sample_fifo.u_async_fifo.entry* core_clk}
    {{sample FIFO read pointer} core_clk mod_clk
        u_sample_fifo.u_async_fifo.read_gray* u_sample_fifo.u_async_fifo.u_read_pointer_sync.stage1*}
    {{configuration FIFO write pointer} fab_clk core_clk
        u_config_fifo.u_async_fifo.write_gray* u_config_fifo.u_async_fifo.u_write_pointer_sync.stage1*}
    {{configuration FIFO words} fab_clk core_clk
        u_config_fifo.u_async_fifo.entry* core_clk}
    {{configuration FIFO read pointer} core_clk fab_clk
        u_config_fifo.u_async_fifo.read_gray* u_config_fifo.u_async_fifo.u_read_pointer_sync.stage1*}
    {{output FIFO publication request} core_clk fab_clk
        u_output_fifo.request$* u_output_fifo.u_request_sync.stage1*}
    {{output FIFO published pointer} core_clk fab_clk
        u_output_fifo.published* u_output_fifo.committed_copy*}
    {{output FIFO publication acknowledge} fab_clk core_clk
        u_output_fifo.request_seen* u_output_fifo.u_acknowledge_sync.stage1*}
    {{output FIFO read pointer} fab_clk core_clk
        u_output_fifo.read_gray* u_output_fifo.u_read_pointer_sync.stage1*}
    {{output FIFO fab clear} fab_clk core_clk
        u_output_fifo.fab_clear_shift* u_output_fifo.u_fab_clear_sync.stage1*}
    {{GSM mode bit} core_clk mod_clk
        u_config_decoder.mode_gsm* u_gsm_mode_sync.stage1*}
    {{reply waiting flag} core_clk fab_clk
        u_config_decoder.reply_pending* u_reply_waiting_sync.stage1*}
}

# reset synchronizers: name, instance, tree, reset pins behind it
set reset_syncs {
    {{core} u_core_reset_sync core_clk {core_rst_n}}
    {{mod} u_mod_reset_sync mod_clk {mod_rst_n}}
    {{fab} u_fab_reset_sync fab_clk {fab_rst_n}}
    {{sample FIFO write side} u_sample_fifo_wr_reset_sync mod_clk {mod_rst_n core_rst_n}}
    {{mod reset in core_clk} u_mod_reset_core_sync core_clk {mod_rst_n}}
    {{fab reset in core_clk} u_fab_reset_core_sync core_clk {fab_rst_n}}
    {{core reset in fab_clk} u_core_reset_fab_sync fab_clk {core_rst_n}}
    {{output FIFO core side} u_output_fifo.u_core_reset_sync core_clk {core_rst_n}}
    {{output FIFO fab reset in core_clk} u_output_fifo.u_fab_reset_core_sync core_clk {fab_rst_n}}
    {{output FIFO fab side} u_output_fifo.u_fab_reset_sync fab_clk {fab_rst_n}}
}

# the three paths of each reset synchronizer
set reset_paths {
    pin {pin to both stages}
    release {second stage through the bypass mux}
    bypass {pin through the bypass mux}
}

# the three paths of each chain join
set join_paths {
    in {flop before into the latch}
    out {latch into the flop after it}
    next {flop after it into the next flop}
}

set trees {core_clk mod_clk fab_clk}
set clock_switches {core_clk u_core_clock_switch mod_clk u_mod_clock_switch fab_clk u_fab_clock_switch}
