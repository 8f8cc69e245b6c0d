// the unit with only the outputs that leave it at the top level, for the proofs of equivalence
module status_counters_boundary (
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
    output wire        reply_waiting
);

    status_counters_unit u_unit (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .in_last       (in_last),
        .gsm_valid     (gsm_valid),
        .gsm_sample_i  (gsm_sample_i),
        .gsm_sample_q  (gsm_sample_q),
        .symbol_valid  (symbol_valid),
        .symbol_ready  (symbol_ready),
        .symbol_data   (symbol_data),
        .symbol_last   (symbol_last),
        .fifo_valid    (fifo_valid),
        .fifo_data     (fifo_data),
        .fifo_last     (fifo_last),
        .fifo_free     (fifo_free),
        .power         (power),
        .ref_chip      (ref_chip),
        .frame_count   (frame_count),
        .finger_state  (finger_state),
        .gsm_mode      (gsm_mode),
        .status_valid  (),
        .status_ready  (),
        .status_data   (),
        .status_last   (),
        .drop_count    (),
        .reply_waiting (reply_waiting)
    );

endmodule
