module finger_accumulator (
    input  wire         clk,
    input  wire         test_enable,
    input  wire [3:0]   code,
    input  wire [15:1]  code_active,
    input  wire         first_chip,
    input  wire [3:0]   chip_position,
    input  wire [7:0]   chip_i,
    input  wire [7:0]   chip_q,
    output wire [359:0] sums
);

    wire [383:0] table_by_code;
    wire [23:0]  selected;
    wire [11:0]  base_i;
    wire [11:0]  base_q;
    wire [11:0]  addend_i;
    wire [11:0]  addend_q;
    wire         subtract;
    wire [11:0]  next_i;
    wire [11:0]  next_q;

    // entry c sits at bits 24c-1 down to 24c-24, I above Q
    assign table_by_code = {sums, 24'd0};
    assign selected = table_by_code[24*code +: 24];

    // ovsf chip of code c is (-1)^popcount(bitrev4(c) & (g mod 16))
    assign subtract = ^({code[0], code[1], code[2], code[3]} & chip_position);

    assign base_i = first_chip ? 12'd0 : selected[23:12];
    assign base_q = first_chip ? 12'd0 : selected[11:0];
    assign addend_i = {{4{chip_i[7]}}, chip_i};
    assign addend_q = {{4{chip_q[7]}}, chip_q};
    assign next_i = subtract ? base_i - addend_i : base_i + addend_i;
    assign next_q = subtract ? base_q - addend_q : base_q + addend_q;

    // one gated entry per code, clocked only in its own slot
    genvar index;
    generate
        for (index = 1; index <= 15; index = index + 1) begin : g_entry
            wire       entry_clk;
            reg [11:0] entry_i;
            reg [11:0] entry_q;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((code == index) & code_active[index]),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_i <= next_i;
                entry_q <= next_q;
            end

            assign sums[24*index-1 -: 24] = {entry_i, entry_q};
        end
    endgenerate

endmodule
