module channel_filter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [23:0] in_data,
    input  wire        gsm_mode,
    input  wire [3:0]  gain_shift,
    input  wire        coef_write,
    input  wire [4:0]  coef_index,
    input  wire [11:0] coef_data,
    output wire        out_valid,
    output wire [7:0]  out_chip_i,
    output wire [7:0]  out_chip_q,
    output wire [15:0] out_sample_i,
    output wire [15:0] out_sample_q,
    output wire [31:0] power
);

    // fir inputs promised by accepted entries and not yet taken by a frame. The fir holds
    // three, so the sample fifo is read only while fewer are promised.
    reg  [1:0] promised;
    reg        odd_entry;

    wire       accept;
    wire       promise;
    wire [1:0] taken;

    assign in_ready = (promised != 2'd3);
    assign accept = in_valid & in_ready;
    assign promise = accept & (gsm_mode | odd_entry);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            promised <= 2'd0;
            odd_entry <= 1'b0;
        end else begin
            promised <= promised + {1'b0, promise} - taken;
            if (accept & ~gsm_mode) begin
                odd_entry <= ~odd_entry;
            end
        end
    end

    // second half-band, bypassed in gsm
    wire        halfband_valid;
    wire [23:0] halfband_data;

    halfband_filter u_halfband_filter (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .in_valid    (accept & ~gsm_mode),
        .in_data     (in_data),
        .out_valid   (halfband_valid),
        .out_data    (halfband_data)
    );

    wire        fir_in_valid;
    wire [23:0] fir_in_data;

    assign fir_in_valid = gsm_mode ? accept : halfband_valid;
    assign fir_in_data = gsm_mode ? in_data : halfband_data;

    // 63-tap fir
    wire        fir_valid;
    wire [29:0] fir_i;
    wire [29:0] fir_q;

    fir_filter u_fir_filter (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .in_valid    (fir_in_valid),
        .in_data     (fir_in_data),
        .taken       (taken),
        .coef_write  (coef_write),
        .coef_index  (coef_index),
        .coef_data   (coef_data),
        .out_valid   (fir_valid),
        .out_i       (fir_i),
        .out_q       (fir_q)
    );

    // gain cut, (y + 2^(s-1)) >> s taken as (y >> (s-1)) >> 1 plus the last bit shifted out
    reg        cut_valid;
    reg        result_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            cut_valid <= fir_valid;
            result_valid <= cut_valid;
        end
    end


    wire [4:0] cut_shift;
    wire [7:0]  cut_chip_i;
    wire [7:0]  cut_chip_q;
    wire [15:0] cut_sample_i;
    wire [15:0] cut_sample_q;

    assign cut_shift = {1'b0, gain_shift} + 5'd3;

    genvar rail;
    generate
        for (rail = 0; rail < 2; rail = rail + 1) begin : g_rail
            wire signed [29:0] filtered;
            assign filtered = (rail == 1) ? fir_i : fir_q;

            reg signed [29:0] truncated;
            reg        [7:0]  chip;
            reg        [15:0] sample;

            wire signed [29:0] shifted;
            wire signed [28:0] rounded;
            wire               chip_high;
            wire               chip_low;
            wire               sample_high;
            wire               sample_low;

            assign shifted = filtered >>> cut_shift;
            assign rounded = truncated[29:1] + {28'd0, truncated[0]};
            assign chip_high = (rounded > 29'sd127);
            assign chip_low = (rounded < -29'sd127);
            assign sample_high = (rounded > 29'sd32767);
            assign sample_low = (rounded < -29'sd32768);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    truncated <= 30'sd0;
                    chip <= 8'd0;
                    sample <= 16'd0;
                end else begin
                    truncated <= shifted;
                    if (chip_high) begin
                        chip <= 8'h7f;
                    end else if (chip_low) begin
                        chip <= 8'h81;
                    end else begin
                        chip <= rounded[7:0];
                    end
                    if (sample_high) begin
                        sample <= 16'h7fff;
                    end else if (sample_low) begin
                        sample <= 16'h8000;
                    end else begin
                        sample <= rounded[15:0];
                    end
                end
            end

            if (rail == 1) begin : g_i
                assign cut_chip_i = chip;
                assign cut_sample_i = sample;
            end else begin : g_q
                assign cut_chip_q = chip;
                assign cut_sample_q = sample;
            end
        end
    endgenerate

    // output pacing. The fir leaves the outputs of a frame two cycles apart, but the fingers'
    // chip schedule needs 21 cycles, so an output leaves at least 5 cycles after the one before
    // and 16 cycles after the third before it. Any chip strobe is then 21 or more cycles after
    // the previous one. At most three outputs wait.
    reg  [47:0] queue_data [0:3];
    reg  [1:0]  queue_head;
    reg  [1:0]  queue_tail;
    reg  [2:0]  queue_count;
    reg  [14:0] release_history;
    reg         paced_valid;
    reg  [47:0] paced_data;

    wire        release_output;
    wire [1:0]  recent_releases;

    assign recent_releases = {1'b0, release_history[4]} + {1'b0, release_history[5]} + {1'b0, release_history[6]}
                           + {1'b0, release_history[7]} + {1'b0, release_history[8]} + {1'b0, release_history[9]}
                           + {1'b0, release_history[10]} + {1'b0, release_history[11]} + {1'b0, release_history[12]}
                           + {1'b0, release_history[13]} + {1'b0, release_history[14]};
    assign release_output = (queue_count != 3'd0) & (release_history[3:0] == 4'd0) & (recent_releases != 2'd3);

    always @(posedge clk) begin
        if (result_valid) begin
            queue_data[queue_tail] <= {cut_chip_i, cut_chip_q, cut_sample_i, cut_sample_q};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
            release_history <= 15'd0;
            paced_valid <= 1'b0;
            paced_data <= 48'd0;
        end else begin
            if (result_valid) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (release_output) begin
                queue_head <= queue_head + 2'd1;
                paced_data <= queue_data[queue_head];
            end
            queue_count <= queue_count + {2'd0, result_valid} - {2'd0, release_output};
            release_history <= {release_history[13:0], release_output};
            paced_valid <= release_output;
        end
    end

    assign out_valid = paced_valid;
    assign out_chip_i = paced_data[47:40];
    assign out_chip_q = paced_data[39:32];
    assign out_sample_i = paced_data[31:16];
    assign out_sample_q = paced_data[15:0];

    // power of blocks of 256 outputs
    power_meter u_power_meter (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (fir_valid),
        .in_i     (fir_i[29:14]),
        .in_q     (fir_q[29:14]),
        .power    (power)
    );

endmodule
