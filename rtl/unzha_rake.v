module unzha_rake #(
    parameter NUM_FINGERS = 3
) (
    input  wire        mod_clk,
    input  wire [3:0]  mod_data_i,
    input  wire [3:0]  mod_data_q,

    input  wire        fab_clk,
    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,
    output wire [31:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tlast,
    input  wire        m_axis_tready,

    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        mod_rst_n,
    input  wire        fab_rst_n,

    input  wire        scan_clk,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // clock roots
    wire core_clk_root;
    wire mod_clk_root;
    wire fab_clk_root;

    clock_switch u_core_clock_switch (
        .func_clk  (core_clk),
        .scan_clk  (scan_clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .clk_out   (core_clk_root)
    );

    clock_switch u_mod_clock_switch (
        .func_clk  (mod_clk),
        .scan_clk  (scan_clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .clk_out   (mod_clk_root)
    );

    clock_switch u_fab_clock_switch (
        .func_clk  (fab_clk),
        .scan_clk  (scan_clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .clk_out   (fab_clk_root)
    );

    // resets
    wire core_rst_n_sync;
    wire mod_rst_n_sync;
    wire fab_rst_n_sync;
    wire sample_fifo_rst_n_pin;
    wire sample_fifo_wr_rst_n;
    wire sample_fifo_rd_rst_n;
    wire config_fifo_wr_rst_n;
    wire config_fifo_rd_rst_n;

    reset_sync u_core_reset_sync (
        .clk       (core_clk_root),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_sync)
    );

    reset_sync u_mod_reset_sync (
        .clk       (mod_clk_root),
        .rst_n_in  (mod_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mod_rst_n_sync)
    );

    reset_sync u_fab_reset_sync (
        .clk       (fab_clk_root),
        .rst_n_in  (fab_rst_n),
        .test_mode (test_mode),
        .rst_n_out (fab_rst_n_sync)
    );

    // The sample FIFO's write side is cleared at once by either pin. Nothing in mod_clk outside it
    // reads it, and so it is emptied even while mod_clk is stopped.
    assign sample_fifo_rst_n_pin = mod_rst_n & core_rst_n;

    reset_sync u_sample_fifo_wr_reset_sync (
        .clk       (mod_clk_root),
        .rst_n_in  (sample_fifo_rst_n_pin),
        .test_mode (test_mode),
        .rst_n_out (sample_fifo_wr_rst_n)
    );

    // another domain's reset on this side's clock
    // A reset synchronizer holds even a short pulse, and two flops behind it clear the FIFO side on
    // an edge of that side's clock, so that logic which reads the side and is not reset with it
    // sees one value at each edge. The core clear on fab_clk also holds s_axis_tready low.
    wire mod_rst_n_core;
    wire fab_rst_n_core;
    wire core_rst_n_fab;
    wire mod_clear_core;
    wire fab_clear_core;
    wire core_clear_fab;

    reset_sync u_mod_reset_core_sync (
        .clk       (core_clk_root),
        .rst_n_in  (mod_rst_n),
        .test_mode (test_mode),
        .rst_n_out (mod_rst_n_core)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_mod_clear_core_sync (
        .clk   (core_clk_root),
        .rst_n (1'b1),
        .d     (~mod_rst_n_core),
        .q     (mod_clear_core)
    );

    reset_sync u_fab_reset_core_sync (
        .clk       (core_clk_root),
        .rst_n_in  (fab_rst_n),
        .test_mode (test_mode),
        .rst_n_out (fab_rst_n_core)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_fab_clear_core_sync (
        .clk   (core_clk_root),
        .rst_n (1'b1),
        .d     (~fab_rst_n_core),
        .q     (fab_clear_core)
    );

    reset_sync u_core_reset_fab_sync (
        .clk       (fab_clk_root),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_fab)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_core_clear_fab_sync (
        .clk   (fab_clk_root),
        .rst_n (1'b1),
        .d     (~core_rst_n_fab),
        .q     (core_clear_fab)
    );

    // in test_mode the pins alone reset the FIFO sides
    assign sample_fifo_rd_rst_n = core_rst_n_sync & (test_mode | ~mod_clear_core);
    assign config_fifo_wr_rst_n = fab_rst_n_sync & (test_mode | ~core_clear_fab);
    assign config_fifo_rd_rst_n = core_rst_n_sync & (test_mode | ~fab_clear_core);

    // configuration
    wire                       gsm_mode;
    wire                       gsm_mode_mod;
    wire [3:0]                 gain_shift;
    wire [15:1]                code_enable;
    wire                       offset_write;
    wire [15:0]                frame_offset;
    wire [NUM_FINGERS-1:0]     finger_write;
    wire                       finger_enable;
    wire [10:0]                finger_delay;
    wire [12:0]                finger_code;
    wire                       coef_write;
    wire [4:0]                 coef_index;
    wire [11:0]                coef_data;

    // the mode changes only while mod_rst_n is low
    sync_2ff #(
        .WIDTH (1)
    ) u_gsm_mode_sync (
        .clk   (mod_clk_root),
        .rst_n (1'b1),
        .d     (gsm_mode),
        .q     (gsm_mode_mod)
    );

    // front end
    wire        decimated_valid;
    wire [23:0] decimated_data;

    front_decimator u_front_decimator (
        .clk         (mod_clk_root),
        .rst_n       (mod_rst_n_sync),
        .test_enable (scan_en),
        .gsm_mode    (gsm_mode_mod),
        .data_i      (mod_data_i),
        .data_q      (mod_data_q),
        .out_valid   (decimated_valid),
        .out_data    (decimated_data)
    );

    wire        sample_valid;
    wire        sample_ready;
    wire [23:0] sample_data;

    sample_fifo u_sample_fifo (
        .wr_clk   (mod_clk_root),
        .wr_rst_n (sample_fifo_wr_rst_n),
        .wr_valid (decimated_valid),
        .wr_data  (decimated_data),
        .rd_clk   (core_clk_root),
        .rd_rst_n (sample_fifo_rd_rst_n),
        .rd_valid (sample_valid),
        .rd_ready (sample_ready),
        .rd_data  (sample_data)
    );

    wire        fir_valid;
    wire [7:0]  fir_chip_i;
    wire [7:0]  fir_chip_q;
    wire [15:0] fir_sample_i;
    wire [15:0] fir_sample_q;
    wire [31:0] fir_power;

    channel_filter u_channel_filter (
        .clk          (core_clk_root),
        .rst_n        (core_rst_n_sync),
        .test_enable  (scan_en),
        .in_valid     (sample_valid),
        .in_ready     (sample_ready),
        .in_data      (sample_data),
        .gsm_mode     (gsm_mode),
        .gain_shift   (gain_shift),
        .coef_write   (coef_write),
        .coef_index   (coef_index),
        .coef_data    (coef_data),
        .out_valid    (fir_valid),
        .out_chip_i   (fir_chip_i),
        .out_chip_q   (fir_chip_q),
        .out_sample_i (fir_sample_i),
        .out_sample_q (fir_sample_q),
        .power        (fir_power)
    );

    wire [1:0]  sample_phase;
    wire        chip_strobe;
    wire [15:0] ref_chip;
    wire [15:0] frame_count;

    chip_timer u_chip_timer (
        .clk          (core_clk_root),
        .rst_n        (core_rst_n_sync),
        .gsm_mode     (gsm_mode),
        .sample_valid (fir_valid),
        .offset_write (offset_write),
        .frame_offset (frame_offset),
        .sample_phase (sample_phase),
        .chip_strobe  (chip_strobe),
        .ref_chip     (ref_chip),
        .frame_count  (frame_count)
    );

    // fingers
    wire [NUM_FINGERS-1:0]    result_valid;
    wire [NUM_FINGERS-1:0]    result_ready;
    wire [6*NUM_FINGERS-1:0]  result_index;
    wire [4*NUM_FINGERS-1:0]  result_code;
    wire [16*NUM_FINGERS-1:0] result_i;
    wire [16*NUM_FINGERS-1:0] result_q;
    wire [NUM_FINGERS-1:0]    finger_counted;
    wire [7*NUM_FINGERS-1:0]  finger_next_index;
    wire [2*NUM_FINGERS-1:0]  finger_state;

    genvar finger_index;
    generate
        for (finger_index = 0; finger_index < NUM_FINGERS; finger_index = finger_index + 1) begin : g_finger
            finger u_finger (
                .clk          (core_clk_root),
                .rst_n        (core_rst_n_sync),
                .test_enable  (scan_en),
                .sample_valid (fir_valid),
                .sample_phase (sample_phase),
                .sample_i     (fir_chip_i),
                .sample_q     (fir_chip_q),
                .chip_strobe  (chip_strobe),
                .ref_chip     (ref_chip),
                .frame_phase  (frame_count[1:0]),
                .cfg_write    (finger_write[finger_index]),
                .cfg_enable   (finger_enable),
                .cfg_delay    (finger_delay),
                .cfg_code     (finger_code),
                .code_enable  (code_enable),
                .result_valid (result_valid[finger_index]),
                .result_ready (result_ready[finger_index]),
                .result_index (result_index[6*finger_index +: 6]),
                .result_code  (result_code[4*finger_index +: 4]),
                .result_i     (result_i[16*finger_index +: 16]),
                .result_q     (result_q[16*finger_index +: 16]),
                .counted      (finger_counted[finger_index]),
                .next_index   (finger_next_index[7*finger_index +: 7]),
                .state        (finger_state[2*finger_index +: 2])
            );
        end
    endgenerate

    // combining and output packets
    wire        symbol_valid;
    wire        symbol_ready;
    wire [31:0] symbol_data;
    wire        symbol_last;

    combiner #(
        .NUM_FINGERS (NUM_FINGERS)
    ) u_combiner (
        .clk               (core_clk_root),
        .rst_n             (core_rst_n_sync),
        .result_valid      (result_valid),
        .result_ready      (result_ready),
        .result_index      (result_index),
        .result_code       (result_code),
        .result_i          (result_i),
        .result_q          (result_q),
        .finger_counted    (finger_counted),
        .finger_next_index (finger_next_index),
        .packet_valid      (symbol_valid),
        .packet_ready      (symbol_ready),
        .packet_data       (symbol_data),
        .packet_last       (symbol_last)
    );

    wire        status_valid;
    wire        status_ready;
    wire [31:0] status_data;
    wire        status_last;
    wire        fifo_write_valid;
    wire [31:0] fifo_write_data;
    wire        fifo_write_last;
    wire [9:0]  fifo_free_words;
    wire [15:0] drop_count;

    stream_arbiter u_stream_arbiter (
        .clk           (core_clk_root),
        .rst_n         (core_rst_n_sync),
        .gsm_mode      (gsm_mode),
        .gsm_valid     (fir_valid),
        .gsm_sample_i  (fir_sample_i),
        .gsm_sample_q  (fir_sample_q),
        .symbol_valid  (symbol_valid),
        .symbol_ready  (symbol_ready),
        .symbol_data   (symbol_data),
        .symbol_last   (symbol_last),
        .status_valid  (status_valid),
        .status_ready  (status_ready),
        .status_data   (status_data),
        .status_last   (status_last),
        .fifo_valid    (fifo_write_valid),
        .fifo_data     (fifo_write_data),
        .fifo_last     (fifo_write_last),
        .fifo_free     (fifo_free_words),
        .drop_count    (drop_count)
    );

    wire        output_valid;
    wire        output_ready;
    wire [31:0] output_data;

    output_fifo u_output_fifo (
        .core_clk   (core_clk_root),
        .core_rst_n (core_rst_n),
        .fab_clk    (fab_clk_root),
        .fab_rst_n  (fab_rst_n),
        .test_mode  (test_mode),
        .wr_valid   (fifo_write_valid),
        .wr_data    (fifo_write_data),
        .wr_last    (fifo_write_last),
        .wr_free    (fifo_free_words),
        .rd_valid   (output_valid),
        .rd_ready   (output_ready),
        .rd_data    (output_data)
    );

    axis_output u_axis_output (
        .clk           (fab_clk_root),
        .rst_n         (fab_rst_n_sync),
        .in_valid      (output_valid),
        .in_ready      (output_ready),
        .in_data       (output_data),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready)
    );

    // configuration path
    wire        config_write_valid;
    wire [31:0] config_write_data;
    wire        config_write_last;
    wire        config_write_full;
    wire        config_read_valid;
    wire        config_read_ready;
    wire [31:0] config_read_data;
    wire        config_read_last;
    wire        reply_waiting;
    wire        reply_waiting_fab;

    sync_2ff #(
        .WIDTH (1)
    ) u_reply_waiting_sync (
        .clk   (fab_clk_root),
        .rst_n (config_fifo_wr_rst_n),
        .d     (reply_waiting),
        .q     (reply_waiting_fab)
    );

    axis_input u_axis_input (
        .clk           (fab_clk_root),
        .rst_n         (fab_rst_n_sync),
        .core_clear    (core_clear_fab),
        .reply_waiting (reply_waiting_fab),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .out_valid     (config_write_valid),
        .out_data      (config_write_data),
        .out_last      (config_write_last),
        .out_full      (config_write_full)
    );

    config_fifo u_config_fifo (
        .wr_clk   (fab_clk_root),
        .wr_rst_n (config_fifo_wr_rst_n),
        .wr_valid (config_write_valid),
        .wr_data  ({config_write_last, config_write_data}),
        .wr_full  (config_write_full),
        .rd_clk   (core_clk_root),
        .rd_rst_n (config_fifo_rd_rst_n),
        .rd_valid (config_read_valid),
        .rd_ready (config_read_ready),
        .rd_data  ({config_read_last, config_read_data})
    );

    config_decoder #(
        .NUM_FINGERS (NUM_FINGERS)
    ) u_config_decoder (
        .clk           (core_clk_root),
        .rst_n         (core_rst_n_sync),
        .parser_rst_n  (config_fifo_rd_rst_n),
        .in_valid      (config_read_valid),
        .in_ready      (config_read_ready),
        .in_data       (config_read_data),
        .in_last       (config_read_last),
        .gsm_mode      (gsm_mode),
        .gain_shift    (gain_shift),
        .code_enable   (code_enable),
        .offset_write  (offset_write),
        .frame_offset  (frame_offset),
        .finger_write  (finger_write),
        .finger_enable (finger_enable),
        .finger_delay  (finger_delay),
        .finger_code   (finger_code),
        .coef_write    (coef_write),
        .coef_index    (coef_index),
        .coef_data     (coef_data),
        .power         (fir_power),
        .ref_chip      (ref_chip),
        .frame_count   (frame_count),
        .drop_count    (drop_count),
        .finger_state  (finger_state),
        .status_valid  (status_valid),
        .status_ready  (status_ready),
        .status_data   (status_data),
        .status_last   (status_last),
        .reply_waiting (reply_waiting)
    );

    // chains are stitched after placement
    assign scan_out = 8'h00;

endmodule
