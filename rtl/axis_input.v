module axis_input (
    input  wire        clk,
    input  wire        rst_n,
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

    // Every signal of the handshake is a register of clk or a port, so the port, in_packet, dropping
    // and the FIFO write see each transfer as the fabric does. core_clear, the core reset on clk,
    // takes s_axis_tready low and clears the FIFO's write side from the same edge; a word taken
    // between core_rst_n's fall and that edge is emptied from the FIFO by the clear, and the rest of
    // its packet is dropped up to its tlast.
    wire accepting = enabled & ~core_clear & ~reply_waiting & ~out_full;
    wire take      = s_axis_tvalid & accepting;

    assign s_axis_tready = accepting;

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
            else if (take & s_axis_tlast)
                dropping <= 1'b0;
        end
    end

    assign out_valid = take & ~dropping;
    assign out_data = s_axis_tdata;
    assign out_last = s_axis_tlast;

endmodule
