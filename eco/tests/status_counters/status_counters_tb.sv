`timescale 1ns / 1ps

module status_counters_tb;

    localparam real CORE_PERIOD = 11.837;
    localparam int  COUNT_TOP = 65535;
    localparam int  MAX_REPORTED_ERRORS = 20;
    localparam int  WATCHDOG_CYCLES = 6000000;

    // free words that each packet needs at its decision
    localparam int SYMBOL_ROOM = 22;
    localparam int GSM_ROOM = 23;
    localparam int STATUS_ROOM = 6;

    localparam [7:0] OPCODE_MODE         = 8'h01;
    localparam [7:0] OPCODE_FRAME_OFFSET = 8'h02;
    localparam [7:0] OPCODE_FINGER       = 8'h03;
    localparam [7:0] OPCODE_COEFFICIENTS = 8'h04;
    localparam [7:0] OPCODE_STATUS       = 8'h05;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;

    logic        in_valid = 1'b0;
    wire         in_ready;
    logic [31:0] in_data = 32'd0;
    logic        in_last = 1'b0;
    logic        gsm_valid = 1'b0;
    logic [15:0] gsm_sample_i = 16'd0;
    logic [15:0] gsm_sample_q = 16'd0;
    logic        symbol_valid = 1'b0;
    wire         symbol_ready;
    logic [31:0] symbol_data = 32'd0;
    logic        symbol_last = 1'b0;
    wire         fifo_valid;
    wire  [31:0] fifo_data;
    wire         fifo_last;
    logic [9:0]  fifo_free = 10'd512;
    wire         gsm_mode;
    wire         status_valid;
    wire         status_ready;
    wire  [31:0] status_data;
    wire         status_last;
    wire  [15:0] drop_count;
    wire         reply_waiting;

    status_counters_unit dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .in_last       (in_last),
        .gsm_valid     (gsm_valid),
        .gsm_sample_i  (gsm_sample_i),
        .gsm_sample_q  (gsm_sample_q),
        .symbol_valid  (symbol_valid),
        .symbol_ready  (symbol_ready),
        .symbol_data   (symbol_data),
        .symbol_last   (symbol_last),
        .fifo_valid    (fifo_valid),
        .fifo_data     (fifo_data),
        .fifo_last     (fifo_last),
        .fifo_free     (fifo_free),
        .power         (32'h0001_2345),
        .ref_chip      (16'd1234),
        .frame_count   (16'd56),
        .finger_state  (6'b10_01_00),
        .gsm_mode      (gsm_mode),
        .status_valid  (status_valid),
        .status_ready  (status_ready),
        .status_data   (status_data),
        .status_last   (status_last),
        .drop_count    (drop_count),
        .reply_waiting (reply_waiting)
    );

    always #(CORE_PERIOD / 2.0) clk = ~clk;

    // A cycle is the clock period that ends at an edge, so what a process samples at that edge
    // belongs to the cycle that the counter still holds.
    always @(posedge clk)
        cycle <= cycle + 1;

    string scenario = "traffic";
    int    error_count = 0;

    function automatic void report_error(input string text);
        error_count++;
        if (error_count <= MAX_REPORTED_ERRORS)
            $error("cycle %0d: %s", cycle, text);
    endfunction

    // events and reads, by cycle
    int drop_events [$];
    int malformed_events [$];
    int read_cycles [$];
    bit read_at [int];
    int reset_starts [$];
    int reset_ends [$];
    int symbol_drops = 0;
    int gsm_drops = 0;

    typedef struct {
        int tag;
        int read;
        int drops;
        int malformed;
    } reply_t;

    reply_t replies [$];
    int     requested_tags [$];
    int     cut_replies = 0;

    // configuration words
    typedef struct {
        logic [31:0] data;
        logic        last;
        bit          bad;
        bit          request;
    } config_word_t;

    config_word_t config_words [$];
    int config_gap = 0;
    int configs_taken = 0;

    always @(posedge clk) begin
        config_word_t word;
        if (in_valid && in_ready) begin
            word = config_words.pop_front();
            // the decoder counts a malformed packet in the cycle after its deciding word
            if (word.bad)
                malformed_events.push_back(cycle + 1);
            if (word.request)
                requested_tags.push_back(word.data[15:0]);
            configs_taken++;
        end
        if (!in_valid || in_ready) begin
            if (config_words.size() != 0 && $urandom_range(0, 99) >= config_gap) begin
                in_valid <= 1'b1;
                in_data <= config_words[0].data;
                in_last <= config_words[0].last;
            end else begin
                in_valid <= 1'b0;
            end
        end
    end

    function automatic void push_word(input logic [31:0] data, input bit last, input bit bad = 1'b0,
                                      input bit request = 1'b0);
        config_word_t word;
        word.data = data;
        word.last = last;
        word.bad = bad;
        word.request = request;
        config_words.push_back(word);
    endfunction

    // words that a discarded packet carries up to its tlast
    function automatic void push_rest(input int words);
        for (int index = 1; index <= words; index++)
            push_word($urandom, index == words);
    endfunction

    int next_tag = 1;

    function automatic void send_status();
        push_word({OPCODE_STATUS, 8'd0, 16'(next_tag)}, 1'b1, 1'b0, 1'b1);
        next_tag++;
    endfunction

    function automatic void send_mode(input bit gsm);
        push_word({OPCODE_MODE, 8'd1, 16'd0}, 1'b0);
        push_word({7'd0, gsm, 4'd0, 4'($urandom_range(0, 15)), 15'($urandom), 1'b0}, 1'b1);
    endfunction

    function automatic void send_good();
        case ($urandom_range(0, 3))
            0: begin
                push_word({OPCODE_FRAME_OFFSET, 8'd1, 16'($urandom)}, 1'b0);
                push_word({16'($urandom), 16'($urandom_range(0, 38399))}, 1'b1);
            end
            1: begin
                push_word({OPCODE_FINGER, 8'd2, 16'($urandom_range(0, 2))}, 1'b0);
                push_word($urandom, 1'b0);
                push_word($urandom, 1'b1);
            end
            2: begin
                push_word({OPCODE_COEFFICIENTS, 8'd32, 16'd0}, 1'b0);
                for (int index = 1; index <= 32; index++)
                    push_word($urandom, index == 32);
            end
            default: begin
                push_word({OPCODE_FINGER, 8'd2, 16'($urandom_range(0, 2))}, 1'b0);
                push_word($urandom, 1'b0);
                push_word($urandom, 1'b1);
            end
        endcase
    endfunction

    // each kind of malformed packet, marked on the word that makes it malformed
    function automatic void send_malformed();
        int extra;
        logic [7:0] opcode;
        extra = $urandom_range(0, 2);
        case ($urandom_range(0, 7))
            0: begin
                opcode = 8'($urandom_range(6, 255));
                push_word({opcode, 8'($urandom), 16'($urandom)}, extra == 0, 1'b1);
                push_rest(extra);
            end
            1: begin
                push_word({OPCODE_MODE, 8'($urandom_range(2, 255)), 16'd0}, extra == 0, 1'b1);
                push_rest(extra);
            end
            2: begin
                push_word({OPCODE_FINGER, 8'd2, 16'($urandom_range(0, 2))}, 1'b0);
                push_word($urandom, 1'b1, 1'b1);
            end
            3: begin
                push_word({OPCODE_COEFFICIENTS, 8'd32, 16'd0}, 1'b0);
                extra = $urandom_range(1, 31);
                for (int index = 1; index <= extra; index++)
                    push_word($urandom, index == extra, index == extra);
            end
            4: begin
                push_word({OPCODE_MODE, 8'd1, 16'd0}, 1'b0);
                push_word($urandom, 1'b0, 1'b1);
                push_rest(extra + 1);
            end
            5: begin
                push_word({OPCODE_FINGER, 8'd2, 16'($urandom_range(3, 65535))}, extra == 0, 1'b1);
                push_rest(extra);
            end
            6: begin
                push_word({OPCODE_FRAME_OFFSET, 8'd1, 16'd0}, 1'b0);
                push_word({16'd0, 16'($urandom_range(38400, 65535))}, 1'b1, 1'b1);
            end
            default: begin
                push_word({OPCODE_STATUS, 8'd0, 16'($urandom)}, 1'b0, 1'b1);
                push_rest(extra + 1);
            end
        endcase
    endfunction

    // a malformed packet of one word, the fastest kind
    function automatic void send_unknown();
        push_word({8'hff, 8'd0, 16'd0}, 1'b1, 1'b1);
    endfunction

    // fifo_free, drawn from bands around each packet's room
    int  free_ring [64];
    bit  free_random = 1'b0;
    int  free_hold = 0;

    always @(posedge clk) begin
        free_ring[cycle % 64] = fifo_free;
        if (free_random) begin
            if (free_hold == 0) begin
                case ($urandom_range(0, 9))
                    0, 1, 2, 3: fifo_free <= 10'($urandom_range(GSM_ROOM, 512));
                    4:          fifo_free <= 10'(SYMBOL_ROOM);
                    5:          fifo_free <= 10'(GSM_ROOM);
                    6, 7, 8:    fifo_free <= 10'($urandom_range(STATUS_ROOM, SYMBOL_ROOM - 1));
                    default:    fifo_free <= 10'($urandom_range(0, STATUS_ROOM - 1));
                endcase
                free_hold = $urandom_range(5, 150);
            end else begin
                free_hold--;
            end
        end
    end

    // symbol packets: a header and 15 words, each packet numbered in its payload
    int symbol_budget = 0;
    int symbol_gap = 0;
    int symbol_word = 0;
    int symbol_number = 0;
    int symbol_expected [$];

    always @(posedge clk) begin
        int decision;
        if (!rst_n) begin
            symbol_valid <= 1'b0;
            if (symbol_word != 0)
                symbol_number++;
            symbol_word = 0;
        end else begin
            if (symbol_valid && symbol_ready) begin
                // the arbiter takes a header in the cycle after its decision
                if (symbol_word == 0) begin
                    decision = cycle - 1;
                    if (free_ring[decision % 64] >= SYMBOL_ROOM) begin
                        symbol_expected.push_back(symbol_number);
                    end else begin
                        drop_events.push_back(decision);
                        symbol_drops++;
                    end
                end
                if (symbol_word == 15) begin
                    symbol_word = 0;
                    symbol_number++;
                end else begin
                    symbol_word++;
                end
            end
            if (!symbol_valid || symbol_ready) begin
                if ((symbol_word != 0 || symbol_budget != 0) && $urandom_range(0, 99) >= symbol_gap) begin
                    if (symbol_word == 0 && symbol_budget > 0)
                        symbol_budget--;
                    symbol_valid <= 1'b1;
                    symbol_data <= (symbol_word == 0) ? {4'h1, 4'h0, 8'd15, 8'(symbol_number), 8'd0}
                                                      : {16'(symbol_number), 16'(symbol_word)};
                    symbol_last <= (symbol_word == 15);
                end else begin
                    symbol_valid <= 1'b0;
                end
            end
        end
    end

    // GSM samples, counted as the arbiter counts them
    bit gsm_on = 1'b0;
    int gsm_wait = 0;
    bit gsm_mode_before = 1'b0;
    int gsm_count = 0;
    bit gsm_pending = 1'b0;
    int gsm_sequence = 0;
    int gsm_expected [$];

    always @(posedge clk) begin
        bit change;
        int slot;
        if (!rst_n) begin
            gsm_valid <= 1'b0;
            gsm_mode_before = 1'b0;
            gsm_count = 0;
            gsm_pending = 1'b0;
            gsm_sequence = 0;
        end else begin
            change = (gsm_mode != gsm_mode_before);
            slot = change ? 0 : gsm_count;

            // the decision cycle is taken from the arbiter, since it leaves no mark on a port
            if (dut.u_stream_arbiter.decide && gsm_pending) begin
                if (fifo_free >= GSM_ROOM) begin
                    gsm_expected.push_back(gsm_sequence % 256);
                end else begin
                    drop_events.push_back(cycle);
                    gsm_drops++;
                end
                gsm_sequence++;
                gsm_pending = 1'b0;
            end

            if (gsm_valid && gsm_mode) begin
                gsm_count = (slot + 1) % 16;
                if (slot == 15) begin
                    if (gsm_pending)
                        report_error("a sample packet was full before the one before it was decided");
                    gsm_pending = 1'b1;
                end
            end else if (change) begin
                gsm_count = 0;
            end
            gsm_mode_before = gsm_mode;

            if (gsm_on && gsm_wait == 0) begin
                gsm_valid <= 1'b1;
                gsm_sample_i <= 16'($urandom);
                gsm_sample_q <= 16'($urandom);
                gsm_wait = $urandom_range(2, 8);
            end else begin
                gsm_valid <= 1'b0;
                if (gsm_wait > 0)
                    gsm_wait--;
            end
        end
    end

    // packets that reach the FIFO, each against the decision that let it through
    int          fifo_words = 0;
    logic [31:0] fifo_header = 32'd0;
    int          replies_written = 0;

    always @(posedge clk) begin
        int number;
        if (!rst_n) begin
            fifo_words = 0;
        end else if (fifo_valid) begin
            if (fifo_words == 0)
                fifo_header = fifo_data;
            if (fifo_words == 1 && fifo_header[31:28] == 4'h1) begin
                if (symbol_expected.size() == 0) begin
                    report_error($sformatf("symbol packet %0d was written, where the bench expected none",
                                           fifo_data[31:16]));
                end else begin
                    number = symbol_expected.pop_front();
                    if (fifo_data[31:16] != 16'(number))
                        report_error($sformatf("symbol packet %0d was written, where the bench expected %0d",
                                               fifo_data[31:16], number));
                end
            end
            fifo_words++;
            if (fifo_last) begin
                case (fifo_header[31:28])
                    4'h1: if (fifo_words != 16) report_error("a symbol packet of the wrong length");
                    4'h2: begin
                        if (fifo_words != 17)
                            report_error("a sample packet of the wrong length");
                        if (gsm_expected.size() == 0)
                            report_error($sformatf("sample packet %0d was written, where the bench expected none",
                                                   fifo_header[15:8]));
                        else if (fifo_header[15:8] != 8'(gsm_expected.pop_front()))
                            report_error($sformatf("sample packet %0d was written out of turn", fifo_header[15:8]));
                    end
                    4'h3: begin
                        if (fifo_words != 6)
                            report_error("a status reply of the wrong length");
                        replies_written++;
                    end
                    default: report_error($sformatf("a packet of type %0d", fifo_header[31:28]));
                endcase
                fifo_words = 0;
            end
        end
    end

    // status replies: the read is the cycle in which the arbiter takes word 3
    int     reply_index = 0;
    int     reads_since_reset = 0;
    reply_t reply;
    int     cut_at_word = -1;
    bit     cut_now = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reply_index = 0;
            reads_since_reset = 0;
        end else if (status_valid && status_ready) begin
            case (reply_index)
                0: begin
                    reply.tag = status_data[15:0];
                    reply.read = -1;
                    if (status_data[31:16] != {4'h3, 4'(reads_since_reset), 8'd5})
                        report_error($sformatf("reply header %h, where %0d reads came before it since the core reset",
                                               status_data, reads_since_reset));
                    if (requested_tags.size() == 0)
                        report_error("a reply with no request");
                    else if (status_data[15:0] != 16'(requested_tags.pop_front()))
                        report_error($sformatf("reply with tag %0d out of turn", status_data[15:0]));
                end
                3: begin
                    reply.read = cycle;
                    reads_since_reset++;
                    read_cycles.push_back(cycle);
                    read_at[cycle] = 1'b1;
                end
                4: begin
                    reply.drops = status_data[31:16];
                    reply.malformed = status_data[15:0];
                end
                5: begin
                    replies.push_back(reply);
                end
                default: begin
                end
            endcase
            if (status_last != (reply_index == 5))
                report_error($sformatf("status_last on word %0d", reply_index));
            if (reply_index == cut_at_word) begin
                cut_now = 1'b1;
                cut_at_word = -1;
            end
            reply_index = (reply_index == 5) ? 0 : reply_index + 1;
        end
    end

    // A core reset clears what every process has in flight. It falls and rises between edges, so
    // the cycle in which it falls has no events and the cycle in which it rises has.
    task automatic core_reset(input int length);
        @(negedge clk);
        rst_n = 1'b0;
        reset_starts.push_back(cycle);
        if (reply_index != 0)
            cut_replies++;
        config_words.delete();
        requested_tags.delete();
        symbol_expected.delete();
        gsm_expected.delete();
        in_valid = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
        reset_ends.push_back(cycle);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_config_idle();
        while (config_words.size() != 0 || in_valid)
            @(posedge clk);
    endtask

    task automatic wait_symbol_idle();
        while (symbol_budget != 0 || symbol_word != 0 || symbol_valid)
            @(posedge clk);
    endtask

    // a request and its whole reply
    task automatic request_reply();
        int count;
        count = replies.size();
        send_status();
        while (replies.size() == count)
            @(posedge clk);
        wait_cycles(3);
    endtask

    function automatic int count_between(ref int events [$], input int first, input int last);
        int count = 0;
        foreach (events[index])
            if (events[index] >= first && events[index] < last)
                count++;
        return count;
    endfunction

    function automatic int held(input int count);
        return (count > COUNT_TOP) ? COUNT_TOP : count;
    endfunction

    // Every reply must carry the events from the read before it, or the end of the last core reset,
    // up to its own read, each held at the top.
    int expected_drops [$];
    int expected_malformed [$];

    function automatic void judge_replies();
        int start;
        int previous_read;
        int drops;
        int malformed;
        previous_read = 0;
        foreach (replies[number]) begin
            start = 0;
            foreach (read_cycles[index])
                if (read_cycles[index] < replies[number].read)
                    start = read_cycles[index];
            foreach (reset_ends[index])
                if (reset_ends[index] <= replies[number].read && reset_ends[index] > start)
                    start = reset_ends[index];
            drops = count_between(drop_events, start, replies[number].read);
            malformed = count_between(malformed_events, start, replies[number].read);
            expected_drops.push_back(drops);
            expected_malformed.push_back(malformed);
            if (replies[number].drops != held(drops) || replies[number].malformed != held(malformed))
                report_error($sformatf("reply %0d (read in cycle %0d) counts %0d drops and %0d malformed packets, the bench made %0d and %0d since cycle %0d",
                                       replies[number].tag, replies[number].read, replies[number].drops,
                                       replies[number].malformed, drops, malformed, start));
        end
    endfunction

    // no event may fall in the cycle of a read, nor while the core reset is low
    function automatic void judge_event_cycles(ref int events [$], input string kind);
        int ahead = 1 << 30;
        int after = 1 << 30;
        int in_read = 0;
        foreach (events[index]) begin
            if (read_at.exists(events[index])) begin
                in_read++;
                report_error($sformatf("a %s in cycle %0d, the cycle of a read", kind, events[index]));
            end
            foreach (reset_starts[reset])
                if (events[index] >= reset_starts[reset] && events[index] < reset_ends[reset])
                    report_error($sformatf("a %s in cycle %0d, during a core reset", kind, events[index]));
            foreach (read_cycles[read]) begin
                if (read_cycles[read] > events[index] && read_cycles[read] - events[index] < ahead)
                    ahead = read_cycles[read] - events[index];
                if (read_cycles[read] < events[index] && events[index] - read_cycles[read] < after)
                    after = events[index] - read_cycles[read];
            end
        end
        if (events.size() != 0 && read_cycles.size() != 0)
            $display("%0d %s events against %0d reads: %0d in the cycle of a read, the nearest %0d cycles before one and %0d after",
                     events.size(), kind, read_cycles.size(), in_read, ahead, after);
    endfunction

    function automatic void judge_sums();
        int drops = 0;
        int malformed = 0;
        foreach (replies[index]) begin
            drops += replies[index].drops;
            malformed += replies[index].malformed;
        end
        $display("%0d replies carried %0d drops and %0d malformed packets; the bench made %0d drops (%0d symbol, %0d sample) and %0d malformed packets",
                 replies.size(), drops, malformed, drop_events.size(), symbol_drops, gsm_drops,
                 malformed_events.size());
        if (drops != drop_events.size() || malformed != malformed_events.size())
            report_error("the replies do not add up to the events that the bench made");
    endfunction

    // the last reply must carry nothing, so that the one before it took the last counts
    function automatic void judge_last_reply();
        reply_t last;
        if (replies.size() == 0) begin
            report_error("no reply arrived");
            return;
        end
        last = replies[replies.size() - 1];
        if (last.drops != 0 || last.malformed != 0 || drop_count != 16'd0)
            report_error("counts remain after the closing reply");
    endfunction

    task automatic finish_run();
        wait_cycles(20);
        if (config_words.size() != 0 || requested_tags.size() != 0)
            report_error("configuration words or requests remain");
        if (symbol_expected.size() != 0 || gsm_expected.size() != 0)
            report_error($sformatf("%0d symbol and %0d sample packets never reached the FIFO",
                                   symbol_expected.size(), gsm_expected.size()));
        judge_replies();
        judge_event_cycles(drop_events, "drop");
        judge_event_cycles(malformed_events, "malformed packet");
        $display("%0d cycles, %0d sample packets decided", cycle, gsm_sequence);
        $display("%0d configuration words taken, %0d replies complete, %0d written to the FIFO, %0d cut by a core reset",
                 configs_taken, replies.size(), replies_written, cut_replies);
        if (error_count == 0)
            $display("STATUS COUNTERS PASS %s", scenario);
        else
            $display("STATUS COUNTERS FAIL %s: %0d errors", scenario, error_count);
        $finish;
    endtask

    // one round of the saturation scenario, with the reply that it expects
    task automatic saturate(input int drops, input int malformed);
        int number;
        number = replies.size();
        symbol_budget = drops;
        for (int index = 0; index < malformed; index++)
            send_unknown();
        wait_config_idle();
        wait_symbol_idle();
        wait_cycles(5);
        request_reply();
        $display("after %0d drops and %0d malformed packets the reply counts %0d and %0d",
                 drops, malformed, replies[number].drops, replies[number].malformed);
        if (replies[number].drops != held(drops) || replies[number].malformed != held(malformed))
            report_error($sformatf("%0d drops and %0d malformed packets gave %0d and %0d", drops, malformed,
                                   replies[number].drops, replies[number].malformed));
    endtask

    task automatic run_saturation();
        fifo_free <= 10'd10;
        saturate(65534, 65535);
        saturate(65535, 65536);
        saturate(65600, 65534);
        saturate(3, 2);
        fifo_free <= 10'd512;
        request_reply();
        judge_last_reply();
    endtask

    // events, then a core reset at a chosen point, then events again
    task automatic counts_then(input int drops, input int malformed);
        symbol_budget = drops;
        for (int index = 0; index < malformed; index++)
            send_malformed();
        wait_config_idle();
        wait_symbol_idle();
        wait_cycles(5);
    endtask

    task automatic cut_reply(input int word);
        int reads;
        reads = read_cycles.size();
        cut_at_word = word;
        send_status();
        wait (cut_now);
        cut_now = 1'b0;
        core_reset(3);
        if (word >= 3 && read_cycles.size() != reads + 1)
            report_error("the cut reply was not read");
        wait_cycles(5);
    endtask

    task automatic run_core_reset();
        int number;
        fifo_free <= 10'd10;

        // counts pending, no request
        counts_then(5, 4);
        core_reset(2);
        wait_cycles(3);
        counts_then(3, 2);
        request_reply();

        // cut after word 1, 2, 3 (the read) and 4
        for (int word = 1; word <= 4; word++) begin
            counts_then(7, 6);
            number = replies.size();
            cut_reply(word);
            if (replies.size() != number)
                report_error("a reply cut by the core reset arrived");
            counts_then(2, 1);
            request_reply();
            $display("after a reset that cut a reply after word %0d, the next reply counts %0d and %0d",
                     word, replies[number].drops, replies[number].malformed);
            if (replies[number].drops != 2 || replies[number].malformed != 1)
                report_error($sformatf("the reply after the cut counts %0d and %0d, not 2 and 1",
                                       replies[number].drops, replies[number].malformed));
        end

        fifo_free <= 10'd512;
        request_reply();
        request_reply();
        judge_last_reply();
    endtask

    task automatic run_traffic();
        int packets = 3000;
        void'($value$plusargs("packets=%d", packets));
        config_gap = $urandom_range(0, 40);
        symbol_gap = $urandom_range(0, 20);
        free_random = 1'b1;
        symbol_budget = -1;
        gsm_on = 1'b1;
        for (int index = 0; index < packets; index++) begin
            case ($urandom_range(0, 19))
                0, 1, 2, 3:          send_status();
                4:                   begin send_status(); send_status(); end
                5, 6, 7, 8, 9, 10:   send_malformed();
                11:                  send_mode($urandom_range(0, 3) != 0);
                default:             send_good();
            endcase
            while (config_words.size() > 40)
                @(posedge clk);
            if ($urandom_range(0, 3) == 0)
                wait_cycles($urandom_range(1, 60));
        end
        wait_config_idle();

        // quiet, then two closing replies: the first takes the last counts, the second must be empty
        symbol_budget = 0;
        gsm_on = 1'b0;
        wait_symbol_idle();
        wait_cycles(200);
        free_random = 1'b0;
        fifo_free <= 10'd512;
        wait_cycles(5);
        request_reply();
        request_reply();
        judge_sums();
        judge_last_reply();
    endtask

    initial begin
        void'($value$plusargs("scenario=%s", scenario));
        wait_cycles(3);
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(3);
        case (scenario)
            "saturation": run_saturation();
            "core_reset": run_core_reset();
            "traffic":    run_traffic();
            default:      $fatal(1, "no scenario %s", scenario);
        endcase
        finish_run();
    end

    initial begin
        wait_cycles(WATCHDOG_CYCLES);
        $fatal(1, "watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES);
    end

endmodule
