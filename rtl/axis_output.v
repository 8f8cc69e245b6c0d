module axis_output (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [31:0] in_data,
    output wire [31:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tlast,
    input  wire        m_axis_tready
);

    reg        enabled;
    reg        out_valid;
    reg [31:0] out_data;
    reg        out_last;
    reg [7:0]  remaining;

    assign in_ready = enabled & (~out_valid | m_axis_tready);

    wire load = in_valid & in_ready;

    // remaining is zero while a header is expected
    wire [7:0] header_length = in_data[23:16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 1'b0;
            out_valid <= 1'b0;
            out_data <= 32'd0;
            out_last <= 1'b0;
            remaining <= 8'd0;
        end else begin
            enabled <= 1'b1;

            if (load) begin
                out_valid <= 1'b1;
                out_data <= in_data;
                if (remaining == 8'd0) begin
                    out_last <= (header_length == 8'd0);
                    remaining <= header_length;
                end else begin
                    out_last <= (remaining == 8'd1);
                    remaining <= remaining - 8'd1;
                end
            end else if (m_axis_tready) begin
                out_valid <= 1'b0;
            end
        end
    end

    assign m_axis_tdata = out_data;
    assign m_axis_tvalid = out_valid;
    assign m_axis_tlast = out_last;

endmodule
