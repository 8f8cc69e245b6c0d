module finger (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        sample_valid,
    input  wire [1:0]  sample_phase,
    input  wire [7:0]  sample_i,
    input  wire [7:0]  sample_q,
    input  wire        chip_strobe,
    input  wire [15:0] ref_chip,
    input  wire [1:0]  frame_phase,
    input  wire        cfg_write,
    input  wire        cfg_enable,
    input  wire [10:0] cfg_delay,
    input  wire [12:0] cfg_code,
    input  wire [15:1] code_enable,
    output wire        result_valid,
    input  wire        result_ready,
    output wire [5:0]  result_index,
    output wire [3:0]  result_code,
    output wire [15:0] result_i,
    output wire [15:0] result_q,
    output wire        counted,
    output wire [6:0]  next_index,
    output wire [1:0]  state
);

    localparam STATE_OFF     = 2'd0;
    localparam STATE_WAITING = 2'd1;
    localparam STATE_RUNNING = 2'd2;

    reg  [1:0]   finger_state;
    reg  [10:0]  delay;
    reg  [10:0]  pending_delay;
    reg          pending;
    reg  [4:0]   slot;
    reg  [8:0]   chip_offset;
    reg          chip_early;
    reg  [1:0]   symbol_high;
    reg          frame_start;
    reg          pending_frame_start;
    reg          primed;
    reg  [1:0]   frame_current;
    reg  [1:0]   frame_previous;
    reg          chip_running;
    reg          chip_despread;
    reg          read_wait;
    reg  [3:0]   despread_code;
    reg  [15:1]  code_mask;
    reg  [6:0]   next_index_value;
    reg  [6:0]   loaded_symbol;
    reg          start_deferred;
    reg  [1:0]   deferred_frame;
    reg  [15:0]  active_sample;
    reg  [15:0]  pending_sample;
    reg  [15:0]  chip_value;
    reg  [31:0]  read_word;
    reg  [1:0]   state_after_chip;
    reg  [10:0]  delay_after_chip;

    wire         drop;
    wire         chip_step;
    wire [16:0]  chip_difference;
    wire         difference_high;
    wire         stop_now;
    wire         start_now;
    wire         continue_frame;
    wire         running_next;
    wire         primed_next;
    wire         despread_next;
    wire         chip_read;
    wire         chip_write;
    wire         code_i;
    wire         code_q;
    wire [15:0]  chip_sample;
    wire         swap;
    wire [7:0]   source_i;
    wire [7:0]   source_q;
    wire [7:0]   descrambled_i;
    wire [7:0]   descrambled_q;
    wire [31:0]  ram_data;
    wire [15:0]  delayed_chip;
    wire         load;
    wire [6:0]   symbol_index;
    wire [1:0]   symbol_frame;
    wire [11:0]  weight_i;
    wire [11:0]  weight_q;
    wire [359:0] sums;
    wire         result_busy;
    wire         last_accept;
    wire         active_sample_clk;
    wire         pending_sample_clk;
    wire         chip_value_clk;
    wire         read_word_clk;

    assign drop = cfg_write & ~cfg_enable;

    // chip schedule, slot 0 is the strobe cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 5'd0;
        end else if (chip_strobe) begin
            slot <= 5'd1;
        end else if (slot == 5'd19) begin
            slot <= 5'd0;
        end else if (slot != 5'd0) begin
            slot <= slot + 5'd1;
        end
    end

    assign chip_step = (slot == 5'd1);

    // finger chip index, kept as f mod 512 and two flags
    // f mod 512 needs no wrap, since 38,400 is a multiple of 512, and symbol_high is g[10:9] of g = f - 512
    assign chip_difference = {1'b0, ref_chip} - {8'd0, delay[10:2]};
    assign difference_high = |chip_difference[15:9];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_offset <= 9'd0;
            chip_early <= 1'b0;
            symbol_high <= 2'd0;
            frame_start <= 1'b0;
            pending_frame_start <= 1'b0;
        end else if (chip_strobe) begin
            chip_offset <= chip_difference[8:0];
            chip_early <= ~chip_difference[16] & ~difference_high;
            symbol_high <= (~chip_difference[16] & difference_high) ? chip_difference[10:9] - 2'd1 : {~chip_difference[10], chip_difference[9]};
            frame_start <= (ref_chip == {7'd0, delay[10:2]});
            pending_frame_start <= (ref_chip == {7'd0, pending_delay[10:2]});
        end
    end

    // start and stop at frame starts
    assign stop_now = chip_step & (finger_state == STATE_RUNNING) & frame_start & pending;
    assign start_now = chip_step & (((finger_state == STATE_WAITING) & frame_start) | (stop_now & pending_frame_start));
    assign continue_frame = chip_step & (finger_state == STATE_RUNNING) & frame_start & ~pending;
    assign running_next = ((finger_state == STATE_RUNNING) & ~stop_now) | start_now;
    assign primed_next = ~start_now & (primed | (chip_offset == 9'd0));
    assign despread_next = running_next & primed_next;

    always @(*) begin
        state_after_chip = finger_state;
        delay_after_chip = delay;
        if (stop_now) begin
            delay_after_chip = pending_delay;
            state_after_chip = STATE_WAITING;
        end
        if (start_now) begin
            state_after_chip = STATE_RUNNING;
        end
    end

    // a write to a running finger waits for its next frame start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finger_state <= STATE_OFF;
            delay <= 11'd0;
            pending_delay <= 11'd0;
            pending <= 1'b0;
        end else if (drop) begin
            finger_state <= STATE_OFF;
            delay <= cfg_delay;
            pending <= 1'b0;
        end else if (cfg_write & (state_after_chip == STATE_RUNNING)) begin
            finger_state <= STATE_RUNNING;
            delay <= delay_after_chip;
            pending_delay <= cfg_delay;
            pending <= 1'b1;
        end else if (cfg_write) begin
            finger_state <= STATE_WAITING;
            delay <= cfg_delay;
            pending <= 1'b0;
        end else begin
            finger_state <= state_after_chip;
            delay <= delay_after_chip;
            if (stop_now) begin
                pending <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            primed <= 1'b0;
            frame_current <= 2'd0;
            frame_previous <= 2'd0;
            chip_running <= 1'b0;
            chip_despread <= 1'b0;
        end else if (drop) begin
            chip_running <= 1'b0;
            chip_despread <= 1'b0;
        end else if (chip_step) begin
            chip_running <= running_next;
            chip_despread <= despread_next;
            if (running_next) begin
                primed <= primed_next;
            end
            if (start_now) begin
                frame_current <= frame_phase;
            end else if (continue_frame) begin
                frame_previous <= frame_current;
                frame_current <= frame_phase;
            end
        end
    end

    // samples of the active and the pending phase, the latter for a restart on the stopping chip
    clock_gate u_active_sample_gate (
        .clk         (clk),
        .enable      (sample_valid & (sample_phase == delay[1:0]) & (finger_state != STATE_OFF)),
        .test_enable (test_enable),
        .gated_clk   (active_sample_clk)
    );

    always @(posedge active_sample_clk) begin
        active_sample <= {sample_i, sample_q};
    end

    clock_gate u_pending_sample_gate (
        .clk         (clk),
        .enable      (sample_valid & (sample_phase == pending_delay[1:0]) & pending),
        .test_enable (test_enable),
        .gated_clk   (pending_sample_clk)
    );

    always @(posedge pending_sample_clk) begin
        pending_sample <= {sample_i, sample_q};
    end

    // descrambling
    gold_generator u_gold_generator (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .load        (cfg_write),
        .code        (cfg_code),
        .reload      (frame_start),
        .advance     (chip_step & running_next),
        .code_i      (code_i),
        .code_q      (code_q)
    );

    assign chip_sample = (stop_now & start_now) ? pending_sample : active_sample;
    assign swap = code_i ^ code_q;
    assign source_i = swap ? chip_sample[7:0] : chip_sample[15:8];
    assign source_q = swap ? chip_sample[15:8] : chip_sample[7:0];
    assign descrambled_i = code_q ? 8'd0 - source_i : source_i;
    assign descrambled_q = code_i ? 8'd0 - source_q : source_q;

    clock_gate u_chip_value_gate (
        .clk         (clk),
        .enable      (chip_step & running_next),
        .test_enable (test_enable),
        .gated_clk   (chip_value_clk)
    );

    always @(posedge chip_value_clk) begin
        chip_value <= {descrambled_i, descrambled_q};
    end

    // delay ram, read on even chips and written on odd chips in slot 1
    assign chip_read = chip_step & despread_next & ~chip_offset[0];
    assign chip_write = chip_step & running_next & chip_offset[0];

    sram_256x32 u_delay_ram (
        .clk        (clk),
        .select     (chip_read | chip_write),
        .write      (chip_write),
        .address    (chip_offset[8:1]),
        .write_data ({descrambled_i, descrambled_q, chip_value}),
        .read_data  (ram_data)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_wait <= 1'b0;
        end else begin
            read_wait <= chip_read;
        end
    end

    clock_gate u_read_word_gate (
        .clk         (clk),
        .enable      (read_wait),
        .test_enable (test_enable),
        .gated_clk   (read_word_clk)
    );

    always @(posedge read_word_clk) begin
        read_word <= ram_data;
    end

    assign delayed_chip = chip_offset[0] ? read_word[31:16] : read_word[15:0];

    // code slots 1 to 15 in slots 3 to 17
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            despread_code <= 4'd0;
        end else if (slot == 5'd2) begin
            despread_code <= {3'd0, chip_despread};
        end else if (despread_code == 4'd15) begin
            despread_code <= 4'd0;
        end else if (despread_code != 4'd0) begin
            despread_code <= despread_code + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_mask <= 15'd0;
        end else if (chip_step & despread_next & (chip_offset[3:0] == 4'd0)) begin
            code_mask <= code_enable;
        end
    end

    finger_accumulator u_accumulator (
        .clk           (clk),
        .test_enable   (test_enable),
        .code          (despread_code),
        .code_active   (code_mask & {15{chip_despread}}),
        .first_chip    (chip_offset[3:0] == 4'd0),
        .chip_position (chip_offset[3:0]),
        .chip_i        (delayed_chip[15:8]),
        .chip_q        (delayed_chip[7:0]),
        .sums          (sums)
    );

    // pilot after the buffer load, so the load sees the older three
    finger_pilot u_pilot (
        .clk         (clk),
        .test_enable (test_enable),
        .clear       (start_now),
        .update      ((slot == 5'd19) & chip_running),
        .block_first (chip_offset[7:0] == 8'd0),
        .block_last  (chip_offset[7:0] == 8'd255),
        .chip_i      (chip_value[15:8]),
        .chip_q      (chip_value[7:0]),
        .weight_i    (weight_i),
        .weight_q    (weight_q)
    );

    // result buffer and weighting
    assign load = (slot == 5'd18) & chip_despread & (chip_offset[3:0] == 4'd15);
    // k = (s + 96 (F_f mod 4)) mod 128, and 96 is -32 modulo 128
    assign symbol_frame = chip_early ? frame_previous : frame_current;
    assign symbol_index = {symbol_high - symbol_frame, chip_offset[8:4]};

    finger_weighting u_weighting (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .load          (load),
        .drop          (drop),
        .load_mask     (code_mask),
        .load_index    (symbol_index[5:0]),
        .load_weight_i (weight_i),
        .load_weight_q (weight_q),
        .load_sums     (sums),
        .busy          (result_busy),
        .last_accept   (last_accept),
        .result_valid  (result_valid),
        .result_ready  (result_ready),
        .result_index  (result_index),
        .result_code   (result_code),
        .result_i      (result_i),
        .result_q      (result_q)
    );

    // next index for the combiner
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded_symbol <= 7'd0;
        end else if (load) begin
            loaded_symbol <= symbol_index;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index_value <= 7'd0;
            start_deferred <= 1'b0;
            deferred_frame <= 2'd0;
        end else if (drop) begin
            start_deferred <= 1'b0;
        end else if (start_now & result_busy & ~last_accept) begin
            start_deferred <= 1'b1;
            deferred_frame <= frame_phase;
        end else if (start_now) begin
            next_index_value <= {2'd0 - frame_phase, 5'd0};
        end else if (last_accept & start_deferred) begin
            next_index_value <= {2'd0 - deferred_frame, 5'd0};
            start_deferred <= 1'b0;
        end else if (last_accept) begin
            next_index_value <= loaded_symbol + 7'd1;
        end else if (load & (code_mask == 15'd0)) begin
            next_index_value <= symbol_index + 7'd1;
        end
    end

    assign next_index = next_index_value;
    assign counted = (finger_state == STATE_RUNNING) | result_busy;
    assign state = finger_state;

endmodule
