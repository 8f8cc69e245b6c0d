`timescale 1ns / 1ps

module output_fifo_fab_clear_tb;

    localparam real CORE_PERIOD = 11.837;
    localparam real FAB_PERIOD = 20.0;
    localparam int  FIFO_WORDS = 512;
    localparam int  PACKET_WORDS = 16;
    localparam int  REPLY_WORDS = 6;
    localparam int  PULSES = 120;
    localparam real PULSE_GAP = 1500.0;
    localparam int  MAX_REPORTED_ERRORS = 10;
    localparam int  MIN_EARLY_RELEASES = 5;

    // The core learns of a fab reset through a reset synchronizer and two registers, and wr_free
    // falls a cycle after that, so wr_free is only checked from this many core cycles after the
    // fall. A packet that is being written then is dropped by the FIFO itself.
    localparam int CLEAR_REACH_CYCLES = 4;

    logic core_clk = 1'b0;
    logic fab_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fab_rst_n = 1'b0;

    logic        wr_valid = 1'b0;
    logic [31:0] wr_data = 32'd0;
    logic        wr_last = 1'b0;
    wire  [9:0]  wr_free;
    wire         rd_valid;
    logic        rd_ready = 1'b0;
    wire  [31:0] rd_data;

    output_fifo u_output_fifo (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .fab_clk    (fab_clk),
        .fab_rst_n  (fab_rst_n),
        .test_mode  (1'b0),
`ifdef OUTPUT_FIFO_TEST_ENABLE
        .test_enable (1'b0),
`endif
        .wr_valid   (wr_valid),
        .wr_data    (wr_data),
        .wr_last    (wr_last),
        .wr_free    (wr_free),
        .rd_valid   (rd_valid),
        .rd_ready   (rd_ready),
        .rd_data    (rd_data)
    );

    defparam u_output_fifo.u_ram.u_macro.VERBOSE = 0;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #7.3;
        forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
    end

    int error_count = 0;

    task automatic report(input string text);
        error_count++;
        if (error_count <= MAX_REPORTED_ERRORS)
            $error("%0.3f ns %s", $realtime, text);
    endtask

    // packet records by number
    typedef struct {
        real decision_time;
        bit  formed_in_clear;
        bit  formed_in_reach;
        bit  met_reset;
        bit  delivered;
    } packet_t;

    packet_t packets [$];

    function automatic logic [31:0] packet_word(input int number, input int position);
        logic [15:0] id;
        id = number[15:0];
        if (position == 0)
            return {4'h1, 4'h0, 8'(PACKET_WORDS - 1), id};
        return {id, 8'(position), id[7:0] ^ 8'(position * 37)};
    endfunction

    // The output FIFO's clear has passed when the fab side's clear ends. A packet formed before
    // the fall has reached the core may be sent or dropped, and one formed later in the clear must
    // be dropped.
    bit  clear_open = 1'b0;
    bit  reach_open = 1'b0;
    real fall_time = -1.0e9;

    always @(negedge fab_rst_n) begin
        fall_time = $realtime;
        clear_open = 1'b1;
        reach_open = 1'b1;
        #(CLEAR_REACH_CYCLES * CORE_PERIOD);
        reach_open = 1'b0;
    end

    always @(negedge fab_rst_n) begin
        foreach (packets[number])
            if (!packets[number].delivered)
                packets[number].met_reset = 1'b1;
    end

    always @(negedge u_output_fifo.fab_clear)
        clear_open = 1'b0;

    // writer, as the stream arbiter: a symbol packet only with room for itself and a reply
    bit traffic_on = 1'b0;
    int writing = -1;
    int position = 0;

    always @(posedge core_clk) begin
        if (writing >= 0) begin
            wr_valid <= 1'b1;
            wr_data <= packet_word(writing, position);
            wr_last <= (position == PACKET_WORDS - 1);
            position++;
            if (position == PACKET_WORDS)
                writing = -1;
        end else begin
            wr_valid <= 1'b0;
            wr_last <= 1'b0;
            if (traffic_on && core_rst_n && wr_free >= PACKET_WORDS + REPLY_WORDS) begin
                packet_t record;
                record.decision_time = $realtime;
                record.formed_in_clear = clear_open && !reach_open;
                record.formed_in_reach = clear_open && reach_open;
                record.met_reset = record.formed_in_reach;
                record.delivered = 1'b0;
                packets.push_back(record);
                writing = packets.size() - 1;
                position = 0;
            end
        end
    end

    // room offered during the clear
    int room_in_clear = 0;
    int room_over_size = 0;

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            if (wr_free > FIFO_WORDS) begin
                room_over_size++;
                report($sformatf("wr_free is %0d, more than the FIFO holds", wr_free));
            end
            if (clear_open && !reach_open && wr_free !== 10'd0) begin
                room_in_clear++;
                report($sformatf("wr_free is %0d %0.3f ns after fab_rst_n fell, before the output FIFO's clear has passed",
                                 wr_free, $realtime - fall_time));
            end
        end
    end

    // Pulses after which the core side's copy of the reset ends before the fab side's clear has
    // reached the core. This is the case under test, so the run must see it.
    int early_releases = 0;

    always @(posedge core_clk) begin
        if (u_output_fifo.fab_clear_core === 1'b1 && u_output_fifo.fab_clear_core_delay === 1'b0
                && u_output_fifo.fab_clear_seen === 1'b0)
            early_releases++;
    end

    // reader, with a packet cut by a fab reset ended at the fall
    int reading = -1;
    int read_position = 0;
    int last_delivered = -1;
    int delivered = 0;
    int sent_from_clear = 0;
    int sent_from_reach = 0;

    always @(negedge fab_rst_n)
        reading = -1;

    always @(posedge fab_clk) begin
        if (rd_valid === 1'b1 && rd_ready === 1'b1) begin
            if (reading < 0) begin
                int number;
                number = rd_data[15:0];
                if (number >= packets.size() || rd_data !== packet_word(number, 0)) begin
                    report($sformatf("header %08h names no packet written", rd_data));
                end else if (number <= last_delivered) begin
                    report($sformatf("packet %0d left again, or after packet %0d", number, last_delivered));
                end else begin
                    reading = number;
                    read_position = 1;
                    if (packets[number].formed_in_reach)
                        sent_from_reach++;
                    if (packets[number].formed_in_clear) begin
                        sent_from_clear++;
                        report($sformatf("packet %0d was formed %0.3f ns after fab_rst_n fell, before the output FIFO's clear had passed, and is sent",
                                         number, packets[number].decision_time - fall_time));
                    end
                end
            end else begin
                if (rd_data !== packet_word(reading, read_position))
                    report($sformatf("packet %0d word %0d is %08h, expected %08h", reading, read_position, rd_data,
                                     packet_word(reading, read_position)));
                read_position++;
                if (read_position == PACKET_WORDS) begin
                    packets[reading].delivered = 1'b1;
                    last_delivered = reading;
                    delivered++;
                    reading = -1;
                end
            end
        end
        rd_ready <= ($urandom % 4) != 0;
    end

    initial begin
        repeat (20) @(posedge core_clk);
        core_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        repeat (10) @(posedge core_clk);
        traffic_on = 1'b1;

        // short fab resets, 2 to 20 ns wide, at phases that move against both clocks
        for (int pulse = 0; pulse < PULSES; pulse++) begin
            real width;
            #(PULSE_GAP + ($urandom % 10000) / 10000.0 * FAB_PERIOD);
            width = 2.0 + (pulse % 19);
            fab_rst_n = 1'b0;
            #(width);
            fab_rst_n = 1'b1;
        end

        // drain
        #(PULSE_GAP);
        traffic_on = 1'b0;
        wait (writing < 0);
        #(PULSE_GAP * 4.0);

        foreach (packets[number])
            if (!packets[number].delivered && !packets[number].met_reset && !packets[number].formed_in_clear)
                report($sformatf("packet %0d was formed at %0.3f ns, met no reset and never left", number,
                                 packets[number].decision_time));
        if (delivered < PULSES)
            report($sformatf("only %0d packets left", delivered));
        if (early_releases < MIN_EARLY_RELEASES)
            report($sformatf("the core side's clear ended before the fab side's clear was seen after %0d pulses, at least %0d expected",
                             early_releases, MIN_EARLY_RELEASES));

        $display("%0d fab resets, %0d with the core side's clear over before the fab side's clear was seen",
                 PULSES, early_releases);
        $display("%0d packets formed, %0d left, %0d of them formed in the clear, %0d before the fall reached the core",
                 packets.size(), delivered, sent_from_clear, sent_from_reach);
        $display("%0d core cycles with room during the clear, %0d with more room than the FIFO holds, %0d errors",
                 room_in_clear, room_over_size, error_count);
        if (error_count == 0)
            $display("OUTPUT FIFO FAB CLEAR PASS");
        else
            $display("OUTPUT FIFO FAB CLEAR FAIL: %0d errors", error_count);
        $finish;
    end

endmodule
