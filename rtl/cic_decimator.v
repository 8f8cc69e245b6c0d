module cic_decimator (
    input  wire        clk,
    input  wire        free_clk,
    input  wire        clk_enable,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        in_valid,
    input  wire [7:0]  in_data,
    output wire        out_valid,
    output wire [23:0] out_data
);

    // decimation phase
    reg  [3:0] sample_count;
    reg  [4:0] decimate_delay;
    reg  [2:0] comb_steps;
    reg        result_valid;

    wire decimate;
    wire comb_load;
    wire comb_step;

    assign decimate = in_valid & (sample_count == 4'd11);
    assign comb_load = decimate_delay[4];
    assign comb_step = (comb_steps != 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 4'd0;
            decimate_delay <= 5'd0;
            comb_steps <= 3'd0;
            result_valid <= 1'b0;
        end else begin
            if (in_valid) begin
                sample_count <= decimate ? 4'd0 : sample_count + 4'd1;
            end

            // the fifth integrator holds sample 12k+11 five cycles after it arrives
            decimate_delay <= {decimate_delay[3:0], decimate};

            if (comb_load) begin
                comb_steps <= 3'd5;
            end else if (comb_step) begin
                comb_steps <= comb_steps - 3'd1;
            end

            result_valid <= (comb_steps == 3'd1);
        end
    end

    assign out_valid = result_valid;

    // comb history changes only at the output rate, and the gate opens in reset
    // it sits on the free clock with the enable of clk folded in, so that each gated register passes
    // a single gate and the clock tree balances gated and free registers alike
    wire comb_clk;

    clock_gate u_comb_clock_gate (
        .clk         (free_clk),
        .enable      (clk_enable & (comb_load | comb_step | ~rst_n)),
        .test_enable (test_enable),
        .gated_clk   (comb_clk)
    );

    genvar rail;
    generate
        for (rail = 0; rail < 2; rail = rail + 1) begin : g_rail
            wire [21:0] sample;
            assign sample = {{18{in_data[4*rail+3]}}, in_data[4*rail +: 4]};

            // integrators, each one cycle behind the one before
            reg [21:0] integrator_1;
            reg [21:0] integrator_2;
            reg [21:0] integrator_3;
            reg [21:0] integrator_4;
            reg [21:0] integrator_5;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    integrator_1 <= 22'd0;
                    integrator_2 <= 22'd0;
                    integrator_3 <= 22'd0;
                    integrator_4 <= 22'd0;
                    integrator_5 <= 22'd0;
                end else begin
                    if (in_valid) begin
                        integrator_1 <= integrator_1 + sample;
                    end
                    integrator_2 <= integrator_2 + integrator_1;
                    integrator_3 <= integrator_3 + integrator_2;
                    integrator_4 <= integrator_4 + integrator_3;
                    integrator_5 <= integrator_5 + integrator_4;
                end
            end

            // five combs on one subtractor, history kept in rotation
            reg [21:0] comb_value;
            reg [21:0] history_0;
            reg [21:0] history_1;
            reg [21:0] history_2;
            reg [21:0] history_3;
            reg [21:0] history_4;

            always @(posedge comb_clk or negedge rst_n) begin
                if (!rst_n) begin
                    comb_value <= 22'd0;
                    history_0 <= 22'd0;
                    history_1 <= 22'd0;
                    history_2 <= 22'd0;
                    history_3 <= 22'd0;
                    history_4 <= 22'd0;
                end else if (comb_load) begin
                    comb_value <= integrator_5;
                end else begin
                    comb_value <= comb_value - history_0;
                    history_0 <= history_1;
                    history_1 <= history_2;
                    history_2 <= history_3;
                    history_3 <= history_4;
                    history_4 <= comb_value;
                end
            end

            // c >> 10
            assign out_data[12*rail +: 12] = comb_value[21:10];
        end
    endgenerate

endmodule
