module stream_arbiter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        gsm_mode,
    input  wire        gsm_valid,
    input  wire [15:0] gsm_sample_i,
    input  wire [15:0] gsm_sample_q,
    input  wire        symbol_valid,
    output wire        symbol_ready,
    input  wire [31:0] symbol_data,
    input  wire        symbol_last,
    input  wire        status_valid,
    output wire        status_ready,
    input  wire [31:0] status_data,
    input  wire        status_last,
    output wire        fifo_valid,
    output wire [31:0] fifo_data,
    output wire        fifo_last,
    input  wire [9:0]  fifo_free,
    output wire [15:0] drop_count
);

    localparam IDLE         = 3'd0;
    localparam SYMBOL_WRITE = 3'd1;
    localparam SYMBOL_DROP  = 3'd2;
    localparam STATUS       = 3'd3;
    localparam GSM_WRITE    = 3'd4;

    reg [2:0]  state;
    reg        out_valid;
    reg [31:0] out_data;
    reg        out_last;
    reg [15:0] dropped;

    reg        gsm_mode_previous;
    reg [3:0]  gsm_count;
    reg        gsm_full;
    reg [7:0]  gsm_sequence;
    reg [4:0]  gsm_word;
    reg [31:0] gsm_buffer [0:15];

    // space checks at a header
    wire gsm_room    = fifo_free >= 10'd23;
    wire symbol_room = fifo_free >= 10'd22;
    wire status_room = fifo_free >= 10'd6;

    // fifo_free is current only once the output register is empty
    wire decide = (state == IDLE) & ~out_valid;

    wire symbol_take = symbol_valid & symbol_ready;
    wire status_take = status_valid & status_ready;

    wire [31:0] gsm_header = {4'h2, 4'h0, 8'd16, gsm_sequence, 8'h00};

    assign symbol_ready = (state == SYMBOL_WRITE) | (state == SYMBOL_DROP);
    assign status_ready = (state == STATUS);

    // packet sequencing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            out_valid <= 1'b0;
            out_data <= 32'd0;
            out_last <= 1'b0;
            dropped <= 16'd0;
            gsm_sequence <= 8'd0;
            gsm_word <= 5'd0;
        end else begin
            out_valid <= 1'b0;

            case (state)
                IDLE: begin
                    if (decide) begin
                        if (gsm_full) begin
                            gsm_word <= 5'd0;
                            if (gsm_room) begin
                                state <= GSM_WRITE;
                            end else begin
                                dropped <= dropped + 16'd1;
                                gsm_sequence <= gsm_sequence + 8'd1;
                            end
                        end else if (status_valid & status_room) begin
                            state <= STATUS;
                        end else if (symbol_valid) begin
                            if (symbol_room) begin
                                state <= SYMBOL_WRITE;
                            end else begin
                                state <= SYMBOL_DROP;
                                dropped <= dropped + 16'd1;
                            end
                        end
                    end
                end

                SYMBOL_WRITE: begin
                    if (symbol_take) begin
                        out_valid <= 1'b1;
                        out_data <= symbol_data;
                        out_last <= symbol_last;
                        if (symbol_last)
                            state <= IDLE;
                    end
                end

                SYMBOL_DROP: begin
                    if (symbol_take & symbol_last)
                        state <= IDLE;
                end

                STATUS: begin
                    if (status_take) begin
                        out_valid <= 1'b1;
                        out_data <= status_data;
                        out_last <= status_last;
                        if (status_last)
                            state <= IDLE;
                    end
                end

                GSM_WRITE: begin
                    out_valid <= 1'b1;
                    out_data <= (gsm_word == 5'd0) ? gsm_header : gsm_buffer[gsm_word[3:0] - 4'd1];
                    out_last <= (gsm_word == 5'd16);
                    gsm_word <= gsm_word + 5'd1;
                    if (gsm_word == 5'd16) begin
                        state <= IDLE;
                        gsm_sequence <= gsm_sequence + 8'd1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // gsm sample collection
    wire       mode_change = gsm_mode ^ gsm_mode_previous;
    wire       gsm_take    = gsm_valid & gsm_mode;
    wire [3:0] gsm_slot    = mode_change ? 4'd0 : gsm_count;
    wire       gsm_taken   = decide & gsm_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gsm_mode_previous <= 1'b0;
            gsm_count <= 4'd0;
            gsm_full <= 1'b0;
        end else begin
            gsm_mode_previous <= gsm_mode;

            if (gsm_take)
                gsm_count <= gsm_slot + 4'd1;
            else if (mode_change)
                gsm_count <= 4'd0;

            if (gsm_take & (gsm_slot == 4'd15))
                gsm_full <= 1'b1;
            else if (gsm_taken)
                gsm_full <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (gsm_take)
            gsm_buffer[gsm_slot] <= {gsm_sample_i, gsm_sample_q};
    end

    assign fifo_valid = out_valid;
    assign fifo_data = out_data;
    assign fifo_last = out_last;
    assign drop_count = dropped;

endmodule
