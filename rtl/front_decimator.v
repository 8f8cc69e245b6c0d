module front_decimator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        gsm_mode,
    input  wire [3:0]  data_i,
    input  wire [3:0]  data_q,
    output wire        out_valid,
    output wire [23:0] out_data
);

    // input registers, sample 0 is taken at the first edge out of reset
    reg [3:0] sample_i;
    reg [3:0] sample_q;
    reg       sample_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_i <= 4'd0;
            sample_q <= 4'd0;
            sample_valid <= 1'b0;
        end else begin
            sample_i <= data_i;
            sample_q <= data_q;
            sample_valid <= 1'b1;
        end
    end

    // cic, stopped in umts, with its gate open during reset so that simulations without a
    // reset edge still clear it
    wire        cic_enable;
    wire        cic_clk;
    wire        cic_valid;
    wire [23:0] cic_data;

    assign cic_enable = gsm_mode | ~rst_n;

    clock_gate u_cic_clock_gate (
        .clk         (clk),
        .enable      (cic_enable),
        .test_enable (test_enable),
        .gated_clk   (cic_clk)
    );

    cic_decimator u_cic_decimator (
        .clk         (cic_clk),
        .free_clk    (clk),
        .clk_enable  (cic_enable),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .in_valid    (sample_valid),
        .in_data     ({sample_i, sample_q}),
        .out_valid   (cic_valid),
        .out_data    (cic_data)
    );

    // first half-band
    wire        halfband_valid;
    wire [23:0] halfband_data;

    assign halfband_valid = gsm_mode ? cic_valid : sample_valid;
    assign halfband_data = gsm_mode ? cic_data : {sample_i, 8'd0, sample_q, 8'd0};

    halfband_filter u_halfband_filter (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .in_valid    (halfband_valid),
        .in_data     (halfband_data),
        .out_valid   (out_valid),
        .out_data    (out_data)
    );

endmodule
