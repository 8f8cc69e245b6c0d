module config_decoder #(
    parameter NUM_FINGERS = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     parser_rst_n,
    input  wire                     in_valid,
    output wire                     in_ready,
    input  wire [31:0]              in_data,
    input  wire                     in_last,
    output wire                     gsm_mode,
    output wire [3:0]               gain_shift,
    output wire [15:1]              code_enable,
    output wire                     offset_write,
    output wire [15:0]              frame_offset,
    output wire [NUM_FINGERS-1:0]   finger_write,
    output wire                     finger_enable,
    output wire [10:0]              finger_delay,
    output wire [12:0]              finger_code,
    output wire                     coef_write,
    output wire [4:0]               coef_index,
    output wire [11:0]              coef_data,
    input  wire [31:0]              power,
    input  wire [15:0]              ref_chip,
    input  wire [15:0]              frame_count,
    input  wire [15:0]              drop_count,
    input  wire [2*NUM_FINGERS-1:0] finger_state,
    output wire                     status_valid,
    input  wire                     status_ready,
    output wire [31:0]              status_data,
    output wire                     status_last,
    output wire                     reply_waiting
);

    localparam [7:0] OPCODE_MODE         = 8'h01;
    localparam [7:0] OPCODE_FRAME_OFFSET = 8'h02;
    localparam [7:0] OPCODE_FINGER       = 8'h03;
    localparam [7:0] OPCODE_COEFFICIENTS = 8'h04;
    localparam [7:0] OPCODE_STATUS       = 8'h05;

    localparam [1:0] EXPECT_HEADER  = 2'd0;
    localparam [1:0] EXPECT_PAYLOAD = 2'd1;
    localparam [1:0] DISCARD        = 2'd2;

    localparam [3:0]  FINGER_COUNT = NUM_FINGERS;
    localparam [15:0] FINGER_LIMIT = NUM_FINGERS;

    localparam [NUM_FINGERS-1:0] FIRST_FINGER = 1;

    // packet parser
    reg        parser_enabled;
    reg [1:0]  parser_state;
    reg [7:0]  opcode;
    reg [5:0]  word_count;
    reg [2:0]  finger_select;
    reg        held_enable;
    reg [10:0] held_delay;

    // configuration
    reg                   mode_gsm;
    reg [3:0]             mode_gain;
    reg [15:1]            mode_codes;
    reg                   offset_strobe;
    reg [15:0]            offset_value;
    reg [NUM_FINGERS-1:0] finger_strobe;
    reg                   finger_enable_value;
    reg [10:0]            finger_delay_value;
    reg [12:0]            finger_code_value;
    reg                   coef_strobe;
    reg [4:0]             coef_address;
    reg [11:0]            coef_value;
    reg [15:0]            error_count;
    reg                   error_seen;

    // status reply
    reg        reply_pending;
    reg        reply_valid;
    reg [2:0]  reply_word;
    reg [31:0] reply_data;

    wire take = in_valid & in_ready;

    // header checks
    wire [7:0]  header_opcode   = in_data[31:24];
    wire [7:0]  header_length   = in_data[23:16];
    wire [15:0] header_argument = in_data[15:0];

    reg       opcode_known;
    reg [7:0] expected_length;

    always @* begin
        opcode_known = 1'b1;
        case (header_opcode)
            OPCODE_MODE:         expected_length = 8'd1;
            OPCODE_FRAME_OFFSET: expected_length = 8'd1;
            OPCODE_FINGER:       expected_length = 8'd2;
            OPCODE_COEFFICIENTS: expected_length = 8'd32;
            OPCODE_STATUS:       expected_length = 8'd0;
            default: begin
                opcode_known = 1'b0;
                expected_length = 8'd0;
            end
        endcase
    end

    wire argument_good = (header_opcode != OPCODE_FINGER) | (header_argument < FINGER_LIMIT);
    wire header_good   = opcode_known & (header_length == expected_length) & argument_good;
    wire header_alone  = (expected_length == 8'd0);

    // payload words
    reg [5:0] payload_length;

    always @* begin
        case (opcode)
            OPCODE_FINGER:       payload_length = 6'd2;
            OPCODE_COEFFICIENTS: payload_length = 6'd32;
            default:             payload_length = 6'd1;
        endcase
    end

    wire payload_final = (word_count == payload_length);

    wire at_header  = take & (parser_state == EXPECT_HEADER);
    wire at_payload = take & (parser_state == EXPECT_PAYLOAD);

    wire offset_bad = (opcode == OPCODE_FRAME_OFFSET) & (in_data[15:0] >= 16'd38400);
    wire act_status = at_header & header_good & header_alone & in_last;
    wire act_final  = at_payload & payload_final & in_last & ~offset_bad;
    wire act_coef   = at_payload & (opcode == OPCODE_COEFFICIENTS);

    wire malformed = (at_header & ~header_good) |
                     (at_header & header_good & (header_alone ^ in_last)) |
                     (at_payload & (payload_final ^ in_last)) |
                     (at_payload & payload_final & in_last & offset_bad);

    always @(posedge clk or negedge parser_rst_n) begin
        if (!parser_rst_n) begin
            parser_enabled <= 1'b0;
            parser_state <= EXPECT_HEADER;
            opcode <= 8'd0;
            word_count <= 6'd0;
            finger_select <= 3'd0;
            held_enable <= 1'b0;
            held_delay <= 11'd0;
        end else begin
            parser_enabled <= 1'b1;

            if (take) begin
                case (parser_state)
                    EXPECT_HEADER: begin
                        opcode <= header_opcode;
                        finger_select <= header_argument[2:0];
                        word_count <= 6'd1;
                        if (in_last)
                            parser_state <= EXPECT_HEADER;
                        else if (header_good & ~header_alone)
                            parser_state <= EXPECT_PAYLOAD;
                        else
                            parser_state <= DISCARD;
                    end

                    EXPECT_PAYLOAD: begin
                        word_count <= word_count + 6'd1;
                        if (word_count == 6'd1) begin
                            held_enable <= in_data[31];
                            held_delay <= in_data[10:0];
                        end
                        if (in_last)
                            parser_state <= EXPECT_HEADER;
                        else if (payload_final)
                            parser_state <= DISCARD;
                    end

                    default: begin
                        if (in_last)
                            parser_state <= EXPECT_HEADER;
                    end
                endcase
            end
        end
    end

    assign in_ready = parser_enabled & ~reply_pending;

    // configuration registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_gsm <= 1'b0;
            mode_gain <= 4'd0;
            mode_codes <= 15'd0;
            offset_strobe <= 1'b0;
            offset_value <= 16'd0;
            finger_strobe <= {NUM_FINGERS{1'b0}};
            finger_enable_value <= 1'b0;
            finger_delay_value <= 11'd0;
            finger_code_value <= 13'd0;
            coef_strobe <= 1'b0;
            coef_address <= 5'd0;
            coef_value <= 12'd0;
            error_count <= 16'd0;
            error_seen <= 1'b0;
        end else begin
            offset_strobe <= 1'b0;
            finger_strobe <= {NUM_FINGERS{1'b0}};
            coef_strobe <= act_coef;

            if (act_coef) begin
                coef_address <= word_count[4:0] - 5'd1;
                coef_value <= in_data[11:0];
            end

            if (act_final) begin
                case (opcode)
                    OPCODE_MODE: begin
                        mode_gsm <= in_data[24];
                        mode_gain <= in_data[19:16];
                        mode_codes <= in_data[15:1];
                    end
                    OPCODE_FRAME_OFFSET: begin
                        offset_strobe <= 1'b1;
                        offset_value <= in_data[15:0];
                    end
                    OPCODE_FINGER: begin
                        finger_strobe <= FIRST_FINGER << finger_select;
                        finger_enable_value <= held_enable;
                        finger_delay_value <= held_delay;
                        finger_code_value <= in_data[12:0];
                    end
                    default: begin
                    end
                endcase
            end

            // the count follows a cycle later, to keep the decode and the increment apart
            error_seen <= malformed;
            if (error_seen)
                error_count <= error_count + 16'd1;
        end
    end

    // reply words
    reg [31:0] next_reply_data;

    always @* begin
        case (reply_word)
            3'd0:    next_reply_data = {7'd0, mode_gsm, 4'd0, mode_gain, mode_codes, 1'b0};
            3'd1:    next_reply_data = {frame_count, ref_chip};
            3'd2:    next_reply_data = power;
            3'd3:    next_reply_data = {drop_count, error_count};
            default: next_reply_data = {FINGER_COUNT, {(28-2*NUM_FINGERS){1'b0}}, finger_state};
        endcase
    end

    wire reply_take = reply_valid & status_ready;
    wire reply_end  = reply_take & (reply_word == 3'd5);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_pending <= 1'b0;
            reply_valid <= 1'b0;
            reply_word <= 3'd0;
            reply_data <= 32'd0;
        end else begin
            if (act_status) begin
                reply_pending <= 1'b1;
                reply_valid <= 1'b1;
                reply_word <= 3'd0;
                reply_data <= {4'h3, 4'h0, 8'd5, header_argument};
            end else if (reply_end) begin
                reply_pending <= 1'b0;
                reply_valid <= 1'b0;
            end else if (reply_take) begin
                reply_word <= reply_word + 3'd1;
                reply_data <= next_reply_data;
            end
        end
    end

    assign gsm_mode = mode_gsm;
    assign gain_shift = mode_gain;
    assign code_enable = mode_codes;
    assign offset_write = offset_strobe;
    assign frame_offset = offset_value;
    assign finger_write = finger_strobe;
    assign finger_enable = finger_enable_value;
    assign finger_delay = finger_delay_value;
    assign finger_code = finger_code_value;
    assign coef_write = coef_strobe;
    assign coef_index = coef_address;
    assign coef_data = coef_value;
    assign status_valid = reply_valid;
    assign status_data = reply_data;
    assign status_last = reply_valid & (reply_word == 3'd5);
    assign reply_waiting = reply_pending;

endmodule
