module axis_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        core_clear,
    input  wire        reply_waiting,
    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,
    output wire        out_valid,
    output wire [31:0] out_data,
    output wire        out_last,
    input  wire        out_full
);

    reg enabled;
    reg in_packet;
    reg dropping;

    // s_axis_tready falls at once with core_rst_n and rises in step with clk after the core clear.
    // in_packet follows the port's handshake, so that it counts the words that the fabric counts,
    // while the FIFO write and the end of a dropped tail are judged in step with clk. A word written
    // between the pin and the clear is emptied by the clear.
    wire accepting = enabled & ~core_clear & ~reply_waiting & ~out_full;
    wire take      = s_axis_tvalid & accepting & core_rst_n;
    wire word      = s_axis_tvalid & accepting;

    assign s_axis_tready = accepting & core_rst_n;

    // the tail of a packet cut by a core reset is taken and dropped
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 1'b0;
            in_packet <= 1'b0;
            dropping <= 1'b0;
        end else begin
            enabled <= 1'b1;

            if (take)
                in_packet <= ~s_axis_tlast;

            if (core_clear)
                dropping <= in_packet;
            else if (word & s_axis_tlast)
                dropping <= 1'b0;
        end
    end

    assign out_valid = word & ~dropping;
    assign out_data = s_axis_tdata;
    assign out_last = s_axis_tlast;

endmodule
