module power_meter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [15:0] in_i,
    input  wire [15:0] in_q,
    output wire [31:0] power
);

    // one squarer takes I in the cycle of in_valid and Q in the next, so in_i and in_q
    // must hold for two cycles and outputs must come at least two cycles apart
    reg         second_rail;
    reg         block_end;
    reg  [7:0]  output_count;
    reg  [30:0] square;
    reg         square_valid;
    reg         square_closes;
    reg  [39:0] energy;
    reg  [31:0] block_power;

    wire signed [15:0] level;
    wire        [30:0] level_squared;
    wire        [39:0] energy_next;

    assign level = second_rail ? in_q : in_i;
    assign level_squared = level * level;
    assign energy_next = energy + {9'd0, square};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_rail <= 1'b0;
            block_end <= 1'b0;
            output_count <= 8'd0;
            square <= 31'd0;
            square_valid <= 1'b0;
            square_closes <= 1'b0;
            energy <= 40'd0;
            block_power <= 32'd0;
        end else begin
            second_rail <= in_valid;
            if (in_valid) begin
                output_count <= output_count + 8'd1;
                block_end <= (output_count == 8'd255);
            end

            square <= level_squared;
            square_valid <= in_valid | second_rail;
            square_closes <= second_rail & block_end;

            if (square_valid) begin
                if (square_closes) begin
                    energy <= 40'd0;
                    block_power <= energy_next[39:8];
                end else begin
                    energy <= energy_next;
                end
            end
        end
    end

    assign power = block_power;

endmodule
