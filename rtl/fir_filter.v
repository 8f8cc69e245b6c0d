module fir_filter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        in_valid,
    input  wire [23:0] in_data,
    output wire [1:0]  taken,
    input  wire        coef_write,
    input  wire [4:0]  coef_index,
    input  wire [11:0] coef_data,
    output wire        out_valid,
    output wire [29:0] out_i,
    output wire [29:0] out_q
);

    // the history shifts as each sample arrives. A frame of 16 cycles computes the outputs of
    // the up to three samples that arrived before it, and every multiplier input is read
    // through a window that follows the samples that arrive during the frame.
    reg  [1:0] pending_count;
    reg  [1:0] arrivals;
    reg        active;
    reg  [3:0] frame_time;
    reg  [2:1] frame_lanes;

    wire start;

    assign start = (pending_count != 2'd0) & (~active | (frame_time == 4'd15));
    assign taken = start ? pending_count : 2'd0;

    // frame timing, parked at step 15 between frames
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_count <= 2'd0;
            arrivals <= 2'd0;
            active <= 1'b0;
            frame_time <= 4'd15;
            frame_lanes <= 2'd0;
        end else begin
            if (start) begin
                pending_count <= {1'b0, in_valid};
                arrivals <= {1'b0, in_valid};
                active <= 1'b1;
                frame_time <= 4'd0;
                frame_lanes <= {pending_count == 2'd3, pending_count != 2'd1};
            end else begin
                pending_count <= pending_count + {1'b0, in_valid};
                arrivals <= arrivals + {1'b0, in_valid};
                if (active & (frame_time != 4'd15)) begin
                    frame_time <= frame_time + 4'd1;
                end else begin
                    active <= 1'b0;
                end
            end
        end
    end

    // delay line, newest first, with three places more for the arrivals during a frame. Its
    // gate and those of the coefficients open during reset, so that simulations without a
    // reset edge still clear the flops behind them.
    wire [23:0] tap [0:67];
    wire        line_clk;

    clock_gate u_line_clock_gate (
        .clk         (clk),
        .enable      (in_valid | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (line_clk)
    );

    genvar position;
    generate
        for (position = 0; position < 68; position = position + 1) begin : g_line
            wire [23:0] previous;
            reg  [23:0] sample;

            if (position == 0) begin : g_first
                assign previous = in_data;
            end else begin : g_next
                assign previous = tap[position - 1];
            end

            always @(posedge line_clk or negedge rst_n) begin
                if (!rst_n) begin
                    sample <= 24'd0;
                end else begin
                    sample <= previous;
                end
            end

            assign tap[position] = sample;
        end
    endgenerate

    // coefficients, one clock gate each
    wire [11:0] coefficient [0:31];

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : g_coefficient
            wire coefficient_clk;
            reg  [11:0] value;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      ((coef_write & (coef_index == index)) | ~rst_n),
                .test_enable (test_enable),
                .gated_clk   (coefficient_clk)
            );

            always @(posedge coefficient_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 12'd0;
                end else begin
                    value <= coef_data;
                end
            end

            assign coefficient[index] = value;
        end
    endgenerate

    // read place of each stream, as an offset in its window before any arrival
    function [4:0] stream_offset;
        input integer stream;
        input [3:0] step;
        reg [4:0] wide;
        begin
            wide = {1'b0, step};
            case (stream)
                0:       stream_offset = wide;
                1:       stream_offset = wide;
                3:       stream_offset = 5'd15 - wide;
                4:       stream_offset = 5'd14 - wide;
                5:       stream_offset = (step == 4'd0) ? 5'd0 : 5'd16 - wide;
                6:       stream_offset = 5'd15 - wide;
                7:       stream_offset = (step < 4'd2) ? 5'd1 - wide : 5'd17 - wide;
                default: stream_offset = (step == 4'd0) ? 5'd0 : 5'd16 - wide;
            endcase
        end
    endfunction

    // first place of each window
    function integer stream_base;
        input integer stream;
        begin
            case (stream)
                0:       stream_base = 0;
                1:       stream_base = 16;
                2:       stream_base = 32;
                3:       stream_base = 47;
                4:       stream_base = 32;
                5:       stream_base = 48;
                6:       stream_base = 33;
                7:       stream_base = 49;
                default: stream_base = 34;
            endcase
        end
    endfunction

    wire [23:0] stream_sample [0:8];

    genvar stream;
    genvar place;
    generate
        for (stream = 0; stream < 9; stream = stream + 1) begin : g_stream
            localparam BASE = stream_base(stream);
            localparam SIZE = (stream == 2) ? 5 : 19;
            localparam BITS = (stream == 2) ? 3 : 5;

            wire [23:0] window [0:(1<<BITS)-1];

            // places past the window are never read in a frame
            for (place = 0; place < (1 << BITS); place = place + 1) begin : g_place
                if (place < SIZE) begin : g_tap
                    assign window[place] = tap[BASE + place];
                end else begin : g_unused
                    assign window[place] = 24'd0;
                end
            end

            // the third stream serves only the first two steps of the later lanes
            if (stream == 2) begin : g_short
                assign stream_sample[stream] = window[{2'd0, frame_time[0]} + {1'b0, arrivals}];
            end else begin : g_long
                assign stream_sample[stream] = window[stream_offset(stream, frame_time) + {3'd0, arrivals}];
            end
        end
    endgenerate

    wire        step_0;
    wire        step_1;
    wire        step_15;
    wire [23:0] zero;

    assign step_0 = (frame_time == 4'd0);
    assign step_1 = (frame_time == 4'd1);
    assign step_15 = (frame_time == 4'd15);
    assign zero = 24'd0;

    // lane j computes the output of the j-th newest sample of the frame. Its pair k runs at
    // step (k + j) mod 16, so that all lanes read the newer half from the same two streams.
    // Pairs 0 to 15 go to multiplier a and pairs 16 to 31 to multiplier b, where the centre
    // tap takes a zero partner.
    wire [23:0] newer_a [0:2];
    wire [23:0] older_a [0:2];
    wire [23:0] newer_b [0:2];
    wire [23:0] older_b [0:2];

    assign newer_a[0] = stream_sample[0];
    assign older_a[0] = stream_sample[3];
    assign newer_b[0] = stream_sample[1];
    assign older_b[0] = step_15 ? zero : stream_sample[4];

    assign newer_a[1] = step_0 ? stream_sample[1] : stream_sample[0];
    assign older_a[1] = stream_sample[5];
    assign newer_b[1] = step_0 ? stream_sample[2] : stream_sample[1];
    assign older_b[1] = step_0 ? zero : stream_sample[6];

    assign newer_a[2] = (step_0 | step_1) ? stream_sample[1] : stream_sample[0];
    assign older_a[2] = stream_sample[7];
    assign newer_b[2] = (step_0 | step_1) ? stream_sample[2] : stream_sample[1];
    assign older_b[2] = step_1 ? zero : stream_sample[8];

    // pipeline control
    reg       pair_valid;
    reg       pair_first;
    reg       pair_last;
    reg       product_valid;
    reg       product_first;
    reg       product_last;
    reg       sum_done;
    reg [2:1] pair_lanes;
    reg [2:1] product_lanes;
    reg [2:1] sum_lanes;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_first <= 1'b0;
            pair_last <= 1'b0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            sum_done <= 1'b0;
            pair_lanes <= 2'd0;
            product_lanes <= 2'd0;
            sum_lanes <= 2'd0;
        end else begin
            pair_valid <= active;
            pair_first <= active & step_0;
            pair_last <= active & step_15;
            pair_lanes <= frame_lanes;
            product_valid <= pair_valid;
            product_first <= pair_first;
            product_last <= pair_last;
            product_lanes <= pair_lanes;
            sum_done <= product_valid & product_last;
            sum_lanes <= product_lanes;
        end
    end

    // six multiply-accumulates per rail
    wire [59:0] lane_sum [0:2];

    genvar lane;
    genvar rail;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : g_lane
            wire [3:0] pair_index;
            assign pair_index = frame_time - lane;

            reg signed [11:0] coef_a;
            reg signed [11:0] coef_b;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    coef_a <= 12'sd0;
                    coef_b <= 12'sd0;
                end else begin
                    coef_a <= coefficient[{1'b0, pair_index}];
                    coef_b <= coefficient[{1'b1, pair_index}];
                end
            end

            for (rail = 0; rail < 2; rail = rail + 1) begin : g_rail
                wire signed [11:0] newer_a_sample;
                wire signed [11:0] older_a_sample;
                wire signed [11:0] newer_b_sample;
                wire signed [11:0] older_b_sample;

                assign newer_a_sample = newer_a[lane][12*rail +: 12];
                assign older_a_sample = older_a[lane][12*rail +: 12];
                assign newer_b_sample = newer_b[lane][12*rail +: 12];
                assign older_b_sample = older_b[lane][12*rail +: 12];

                reg signed [12:0] pair_a;
                reg signed [12:0] pair_b;
                reg signed [24:0] product_a;
                reg signed [24:0] product_b;
                reg signed [29:0] sum;

                wire signed [29:0] product_a_wide;
                wire signed [29:0] product_b_wide;
                wire signed [29:0] sum_base;

                assign product_a_wide = {{5{product_a[24]}}, product_a};
                assign product_b_wide = {{5{product_b[24]}}, product_b};
                assign sum_base = product_first ? 30'sd0 : sum;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        pair_a <= 13'sd0;
                        pair_b <= 13'sd0;
                        product_a <= 25'sd0;
                        product_b <= 25'sd0;
                        sum <= 30'sd0;
                    end else begin
                        pair_a <= newer_a_sample + older_a_sample;
                        pair_b <= newer_b_sample + older_b_sample;
                        product_a <= pair_a * coef_a;
                        product_b <= pair_b * coef_b;
                        if (product_valid) begin
                            sum <= sum_base + product_a_wide + product_b_wide;
                        end
                    end
                end

                assign lane_sum[lane][30*rail +: 30] = sum;
            end
        end
    endgenerate

    // results leave two cycles apart, oldest first, and lane 0 always has one
    reg [59:0] result_0;
    reg [59:0] result_1;
    reg [59:0] result_2;
    reg        result_1_valid;
    reg        emit_valid;
    reg [2:0]  emit_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_0 <= 60'd0;
            result_1 <= 60'd0;
            result_2 <= 60'd0;
            result_1_valid <= 1'b0;
            emit_valid <= 1'b0;
            emit_phase <= 3'd0;
        end else if (sum_done) begin
            result_0 <= lane_sum[2];
            result_1 <= lane_sum[1];
            result_2 <= lane_sum[0];
            result_1_valid <= sum_lanes[1];
            emit_valid <= sum_lanes[2];
            emit_phase <= 3'd1;
        end else if (emit_phase == 3'd2) begin
            result_0 <= result_1;
            result_1 <= result_2;
            emit_valid <= result_1_valid;
            emit_phase <= 3'd3;
        end else if (emit_phase == 3'd4) begin
            result_0 <= result_1;
            emit_valid <= 1'b1;
            emit_phase <= 3'd0;
        end else begin
            emit_valid <= 1'b0;
            if (emit_phase != 3'd0) begin
                emit_phase <= emit_phase + 3'd1;
            end
        end
    end

    assign out_valid = emit_valid;
    assign out_i = result_0[59:30];
    assign out_q = result_0[29:0];

endmodule
