module finger_pilot (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        clear,
    input  wire        update,
    input  wire        block_first,
    input  wire        block_last,
    input  wire [7:0]  chip_i,
    input  wire [7:0]  chip_q,
    output wire [11:0] weight_i,
    output wire [11:0] weight_q
);

    reg  [15:0] pilot_i;
    reg  [15:0] pilot_q;
    reg  [15:0] newest_i;
    reg  [15:0] newest_q;
    reg  [15:0] middle_i;
    reg  [15:0] middle_q;
    reg  [15:0] oldest_i;
    reg  [15:0] oldest_q;
    wire [15:0] next_i;
    wire [15:0] next_q;
    wire [5:0]  unused_fraction_i;
    wire [5:0]  unused_fraction_q;
    wire        pilot_clk;
    wire        history_clk;

    // running pilot sum over 256 chips
    assign next_i = (block_first ? 16'd0 : pilot_i) + {{8{chip_i[7]}}, chip_i};
    assign next_q = (block_first ? 16'd0 : pilot_q) + {{8{chip_q[7]}}, chip_q};

    clock_gate u_pilot_gate (
        .clk         (clk),
        .enable      (update),
        .test_enable (test_enable),
        .gated_clk   (pilot_clk)
    );

    always @(posedge pilot_clk) begin
        pilot_i <= next_i;
        pilot_q <= next_q;
    end

    // last three complete pilots
    clock_gate u_history_gate (
        .clk         (clk),
        .enable      (clear | (update & block_last)),
        .test_enable (test_enable),
        .gated_clk   (history_clk)
    );

    always @(posedge history_clk) begin
        if (clear) begin
            newest_i <= 16'd0;
            newest_q <= 16'd0;
            middle_i <= 16'd0;
            middle_q <= 16'd0;
            oldest_i <= 16'd0;
            oldest_q <= 16'd0;
        end else begin
            newest_i <= next_i;
            newest_q <= next_q;
            middle_i <= newest_i;
            middle_q <= newest_q;
            oldest_i <= middle_i;
            oldest_q <= middle_q;
        end
    end

    // channel estimate and weight
    assign {weight_i, unused_fraction_i} = {{2{newest_i[15]}}, newest_i} + {{2{middle_i[15]}}, middle_i} + {{2{oldest_i[15]}}, oldest_i};
    assign {weight_q, unused_fraction_q} = {{2{newest_q[15]}}, newest_q} + {{2{middle_q[15]}}, middle_q} + {{2{oldest_q[15]}}, oldest_q};

endmodule
