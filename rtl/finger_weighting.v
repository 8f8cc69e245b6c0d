module finger_weighting (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         load,
    input  wire         drop,
    input  wire [15:1]  load_mask,
    input  wire [5:0]   load_index,
    input  wire [11:0]  load_weight_i,
    input  wire [11:0]  load_weight_q,
    input  wire [359:0] load_sums,
    output wire         busy,
    output wire         last_accept,
    output reg          result_valid,
    input  wire         result_ready,
    output reg  [5:0]   result_index,
    output reg  [3:0]   result_code,
    output reg  [15:0]  result_i,
    output reg  [15:0]  result_q
);

    reg         [359:0] buffer_sums;
    reg  signed [11:0]  weight_i;
    reg  signed [11:0]  weight_q;
    reg         [5:0]   buffer_index;
    reg         [15:1]  remaining;
    reg         [2:0]   step;
    reg         [3:0]   current_code;
    reg  signed [11:0]  operand_i;
    reg  signed [11:0]  operand_q;
    reg  signed [11:0]  factor_a;
    reg  signed [11:0]  factor_b;
    reg  signed [23:0]  product;
    reg  signed [23:0]  partial;
    reg         [15:0]  weighted_i;
    wire                buffer_clk;
    wire                operand_clk;
    wire                factor_clk;
    wire                product_clk;
    wire                partial_clk;
    wire                weighted_clk;
    wire                output_clk;
    wire                output_free;
    wire                select;
    wire                present;
    wire        [3:0]   next_code;
    wire        [383:0] table_by_code;
    wire        [23:0]  selected;
    wire signed [23:0]  product_next;
    wire signed [13:0]  sum_i;
    wire signed [13:0]  sum_q;
    wire        [9:0]   unused_fraction_i;
    wire        [9:0]   unused_fraction_q;

    function [3:0] lowest_code;
        input [15:1] mask;
        integer k;
        begin
            lowest_code = 4'd0;
            for (k = 15; k >= 1; k = k - 1) begin
                if (mask[k]) begin
                    lowest_code = k[3:0];
                end
            end
        end
    endfunction

    // result buffer, loaded on the last chip of a symbol
    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        buffer_sums <= load_sums;
        weight_i <= load_weight_i;
        weight_q <= load_weight_q;
    end

    // code sequencer
    assign output_free = ~result_valid | result_ready;
    assign present = (step == 3'd5) & output_free;
    assign select = (remaining != 15'd0) & ((step == 3'd0) | present);
    assign next_code = lowest_code(remaining);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= 15'd0;
            buffer_index <= 6'd0;
            step <= 3'd0;
            current_code <= 4'd0;
        end else if (drop) begin
            remaining <= 15'd0;
            step <= 3'd0;
        end else begin
            if (load) begin
                remaining <= load_mask;
                buffer_index <= load_index;
            end else if (select) begin
                remaining[next_code] <= 1'b0;
            end

            // a load abandons a code still in the multiplier, which only an overrun leaves there
            if (load) begin
                step <= 3'd0;
            end else if (select) begin
                step <= 3'd1;
                current_code <= next_code;
            end else if (present) begin
                step <= 3'd0;
            end else if ((step != 3'd0) & (step != 3'd5)) begin
                step <= step + 3'd1;
            end
        end
    end

    assign table_by_code = {buffer_sums, 24'd0};
    assign selected = table_by_code[24*next_code +: 24];

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (select),
        .test_enable (test_enable),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        operand_i <= selected[23:12];
        operand_q <= selected[11:0];
    end

    // one multiplier, four products a code, its factors straight from registers
    clock_gate u_factor_gate (
        .clk         (clk),
        .enable      (select | (step == 3'd1) | (step == 3'd2) | (step == 3'd3)),
        .test_enable (test_enable),
        .gated_clk   (factor_clk)
    );

    always @(posedge factor_clk) begin
        if (select) begin
            factor_a <= selected[23:12];
            factor_b <= weight_i;
        end else if (step == 3'd1) begin
            factor_a <= operand_q;
            factor_b <= weight_q;
        end else if (step == 3'd2) begin
            factor_b <= weight_i;
        end else begin
            factor_a <= operand_i;
            factor_b <= weight_q;
        end
    end

    assign product_next = factor_a * factor_b;

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      ((step != 3'd0) & (step != 3'd5)),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk) begin
        product <= product_next;
    end

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      ((step == 3'd2) | (step == 3'd4)),
        .test_enable (test_enable),
        .gated_clk   (partial_clk)
    );

    always @(posedge partial_clk) begin
        partial <= product;
    end

    assign {sum_i, unused_fraction_i} = partial + product;
    assign {sum_q, unused_fraction_q} = partial - product;

    clock_gate u_weighted_gate (
        .clk         (clk),
        .enable      (step == 3'd3),
        .test_enable (test_enable),
        .gated_clk   (weighted_clk)
    );

    always @(posedge weighted_clk) begin
        weighted_i <= {{2{sum_i[13]}}, sum_i};
    end

    // result handshake
    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (present),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_index <= 6'd0;
            result_code <= 4'd0;
            result_i <= 16'd0;
            result_q <= 16'd0;
        end else begin
            result_index <= buffer_index;
            result_code <= current_code;
            result_i <= weighted_i;
            result_q <= {{2{sum_q[13]}}, sum_q};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else if (drop) begin
            result_valid <= 1'b0;
        end else if (present) begin
            result_valid <= 1'b1;
        end else if (result_ready) begin
            result_valid <= 1'b0;
        end
    end

    assign busy = result_valid | (step != 3'd0) | (remaining != 15'd0);
    assign last_accept = result_valid & result_ready & (step == 3'd0) & (remaining == 15'd0) & ~load;

endmodule
