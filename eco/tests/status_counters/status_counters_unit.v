// the configuration decoder and the stream arbiter, joined as at the top level
module status_counters_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [31:0] in_data,
    input  wire        in_last,
    input  wire        gsm_valid,
    input  wire [15:0] gsm_sample_i,
    input  wire [15:0] gsm_sample_q,
    input  wire        symbol_valid,
    output wire        symbol_ready,
    input  wire [31:0] symbol_data,
    input  wire        symbol_last,
    output wire        fifo_valid,
    output wire [31:0] fifo_data,
    output wire        fifo_last,
    input  wire [9:0]  fifo_free,
    input  wire [31:0] power,
    input  wire [15:0] ref_chip,
    input  wire [15:0] frame_count,
    input  wire [5:0]  finger_state,
    output wire        gsm_mode,
    output wire        status_valid,
    output wire        status_ready,
    output wire [31:0] status_data,
    output wire        status_last,
    output wire [15:0] drop_count,
    output wire        reply_waiting
);

    wire count_read;

    stream_arbiter u_stream_arbiter (
        .clk          (clk),
        .rst_n        (rst_n),
        .gsm_mode     (gsm_mode),
        .gsm_valid    (gsm_valid),
        .gsm_sample_i (gsm_sample_i),
        .gsm_sample_q (gsm_sample_q),
        .symbol_valid (symbol_valid),
        .symbol_ready (symbol_ready),
        .symbol_data  (symbol_data),
        .symbol_last  (symbol_last),
        .status_valid (status_valid),
        .status_ready (status_ready),
        .status_data  (status_data),
        .status_last  (status_last),
        .fifo_valid   (fifo_valid),
        .fifo_data    (fifo_data),
        .fifo_last    (fifo_last),
        .fifo_free    (fifo_free),
        .count_read   (count_read),
        .drop_count   (drop_count)
    );

    // The parser takes the core reset, since the unit has no fab reset. The configuration outputs
    // other than the mode are left open.
    config_decoder #(
        .NUM_FINGERS (3)
    ) u_config_decoder (
        .clk           (clk),
        .rst_n         (rst_n),
        .parser_rst_n  (rst_n),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .in_last       (in_last),
        .gsm_mode      (gsm_mode),
        .gain_shift    (),
        .code_enable   (),
        .offset_write  (),
        .frame_offset  (),
        .finger_write  (),
        .finger_enable (),
        .finger_delay  (),
        .finger_code   (),
        .coef_write    (),
        .coef_index    (),
        .coef_data     (),
        .power         (power),
        .ref_chip      (ref_chip),
        .frame_count   (frame_count),
        .drop_count    (drop_count),
        .finger_state  (finger_state),
        .status_valid  (status_valid),
        .status_ready  (status_ready),
        .status_data   (status_data),
        .status_last   (status_last),
        .count_read    (count_read),
        .reply_waiting (reply_waiting)
    );

endmodule
