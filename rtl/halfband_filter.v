module halfband_filter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        in_valid,
    input  wire [23:0] in_data,
    output wire        out_valid,
    output wire [23:0] out_data
);

    // phase of the next input and pipeline valids
    reg odd_input;
    reg pair_valid;
    reg term_valid;
    reg result_valid;

    wire even_write;
    wire odd_write;

    assign even_write = in_valid & ~odd_input;
    assign odd_write = in_valid & odd_input;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_input <= 1'b0;
            pair_valid <= 1'b0;
            term_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            if (in_valid) begin
                odd_input <= ~odd_input;
            end
            pair_valid <= odd_write;
            term_valid <= pair_valid;
            result_valid <= term_valid;
        end
    end

    assign out_valid = result_valid;

    // history banks, whose gates open during reset so that simulations without a reset edge
    // still clear them
    wire even_clk;
    wire odd_clk;

    clock_gate u_even_clock_gate (
        .clk         (clk),
        .enable      (even_write | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (even_clk)
    );

    clock_gate u_odd_clock_gate (
        .clk         (clk),
        .enable      (odd_write | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (odd_clk)
    );

    genvar rail;
    generate
        for (rail = 0; rail < 2; rail = rail + 1) begin : g_rail
            wire signed [11:0] sample;
            assign sample = in_data[12*rail +: 12];

            // x[2m], x[2m-2], x[2m-4] and x[2m-1] .. x[2m-9]
            reg signed [11:0] even_0;
            reg signed [11:0] even_1;
            reg signed [11:0] even_2;
            reg signed [11:0] odd_0;
            reg signed [11:0] odd_1;
            reg signed [11:0] odd_2;
            reg signed [11:0] odd_3;
            reg signed [11:0] odd_4;

            always @(posedge even_clk or negedge rst_n) begin
                if (!rst_n) begin
                    even_0 <= 12'sd0;
                    even_1 <= 12'sd0;
                    even_2 <= 12'sd0;
                end else begin
                    even_0 <= sample;
                    even_1 <= even_0;
                    even_2 <= even_1;
                end
            end

            always @(posedge odd_clk or negedge rst_n) begin
                if (!rst_n) begin
                    odd_0 <= 12'sd0;
                    odd_1 <= 12'sd0;
                    odd_2 <= 12'sd0;
                    odd_3 <= 12'sd0;
                    odd_4 <= 12'sd0;
                end else begin
                    odd_0 <= sample;
                    odd_1 <= odd_0;
                    odd_2 <= odd_1;
                    odd_3 <= odd_2;
                    odd_4 <= odd_3;
                end
            end

            // symmetric pairs at the arrival of x[2m+1]
            reg signed [12:0] outer_pair;
            reg signed [12:0] middle_pair;
            reg signed [12:0] inner_pair;
            reg signed [11:0] centre;

            always @(posedge odd_clk or negedge rst_n) begin
                if (!rst_n) begin
                    outer_pair <= 13'sd0;
                    middle_pair <= 13'sd0;
                    inner_pair <= 13'sd0;
                    centre <= 12'sd0;
                end else begin
                    outer_pair <= sample + odd_4;
                    middle_pair <= odd_0 + odd_3;
                    inner_pair <= odd_1 + odd_2;
                    centre <= even_2;
                end
            end

            // 3 a - 25 b and 150 c + 256 d
            wire signed [17:0] outer_wide;
            wire signed [17:0] middle_wide;
            wire signed [21:0] inner_wide;
            wire signed [21:0] centre_wide;

            assign outer_wide = {{5{outer_pair[12]}}, outer_pair};
            assign middle_wide = {{5{middle_pair[12]}}, middle_pair};
            assign inner_wide = {{9{inner_pair[12]}}, inner_pair};
            assign centre_wide = {{10{centre[11]}}, centre};

            reg signed [17:0] outer_term;
            reg signed [21:0] inner_term;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    outer_term <= 18'sd0;
                    inner_term <= 22'sd0;
                end else begin
                    outer_term <= (outer_wide <<< 1) + outer_wide
                                  - (middle_wide <<< 4) - (middle_wide <<< 3) - middle_wide;
                    inner_term <= (inner_wide <<< 7) + (inner_wide <<< 4) + (inner_wide <<< 2)
                                  + (inner_wide <<< 1) + (centre_wide <<< 8);
                end
            end

            // round, scale by 1/512 and saturate
            wire signed [21:0] outer_term_wide;
            wire signed [21:0] accumulated;
            wire signed [12:0] scaled;
            wire [11:0] saturated;

            assign outer_term_wide = {{4{outer_term[17]}}, outer_term};
            assign accumulated = inner_term + outer_term_wide + 22'sd256;
            assign scaled = accumulated[21:9];
            assign saturated = (scaled[12] == scaled[11]) ? scaled[11:0] : {scaled[12], {11{~scaled[12]}}};

            reg [11:0] result;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    result <= 12'd0;
                end else begin
                    result <= saturated;
                end
            end

            assign out_data[12*rail +: 12] = result;
        end
    endgenerate

endmodule
