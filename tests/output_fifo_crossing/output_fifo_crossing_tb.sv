`timescale 1ns / 1ps

module output_fifo_crossing_tb;

    localparam int FIFO_WORDS = 512;
    localparam int MAX_PACKETS = 65536;
    localparam int MAX_REPORTED_ERRORS = 20;
    localparam int SETTLE_CYCLES = 40;
    localparam real CROSSING_BOUND = 10.0;   // max delay of every crossing in functional mode
    localparam int DRAIN_CYCLES = 5000;
    localparam int DRAIN_QUIET_CYCLES = 100;

    // A fab reset reaches the FIFO's write side through a reset synchronizer and two registers,
    // and wr_free falls to 0 a cycle later, so a packet that the writer starts up to this many
    // core cycles after fab_rst_n fell can still be dropped.
    localparam int CLEAR_REACH_CYCLES = 4;

    // run settings, drawn from the seed unless given
    real core_period;
    real fab_period;
    real skew_ns = 5.0;
    real run_us = 5000.0;
    real reset_gap_us = 12.0;

    logic core_clk = 1'b0;
    logic fab_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fab_rst_n = 1'b0;

    logic        wr_valid = 1'b0;
    logic [31:0] wr_data = 32'd0;
    logic        wr_last = 1'b0;
    wire  [9:0]  wr_free;
    wire         fifo_valid;
    wire         fifo_ready;
    wire  [31:0] fifo_data;
    wire         writer_rst_n;
    wire         fab_rst_n_sync;
    wire  [31:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    logic        m_axis_tready = 1'b0;

    // the output FIFO and the stream port behind it, wired as at the top level
    output_fifo u_output_fifo (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .fab_clk    (fab_clk),
        .fab_rst_n  (fab_rst_n),
        .test_mode  (1'b0),
        .wr_valid   (wr_valid),
        .wr_data    (wr_data),
        .wr_last    (wr_last),
        .wr_free    (wr_free),
        .rd_valid   (fifo_valid),
        .rd_ready   (fifo_ready),
        .rd_data    (fifo_data)
    );

    reset_sync u_fab_reset_sync (
        .clk       (fab_clk),
        .rst_n_in  (fab_rst_n),
        .test_mode (1'b0),
        .rst_n_out (fab_rst_n_sync)
    );

    axis_output u_axis_output (
        .clk           (fab_clk),
        .rst_n         (fab_rst_n_sync),
        .in_valid      (fifo_valid),
        .in_ready      (fifo_ready),
        .in_data       (fifo_data),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready)
    );

    // the writer is reset as the stream arbiter is
    reset_sync u_writer_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (1'b0),
        .rst_n_out (writer_rst_n)
    );

    // The RAM model would print every read. Verilator takes no defparam this deep, so it prints.
`ifndef VERILATOR
    defparam u_output_fifo.u_ram.u_macro.VERBOSE = 0;
`endif

    // packet records by packet number
    typedef struct {
        int  length;
        real start_time;
        real commit_time;
        bit  abandoned;
    } packet_t;

    packet_t packets [$];
    real     fab_fall [$];
    real     fab_rise [$];

    bit settings_ready = 1'b0;
    bit checking = 1'b0;
    bit traffic_on = 1'b0;
    int error_count = 0;

    task automatic report_error(input string text);
        error_count++;
        if (error_count <= MAX_REPORTED_ERRORS)
            $error("%0.3f ns %s", $realtime, text);
    endtask

    // clocks
    initial begin
        wait (settings_ready);
        #(($urandom % 10000) / 10000.0 * core_period);
        forever begin
            core_clk = 1'b1;
            #(core_period / 2.0);
            core_clk = 1'b0;
            #(core_period / 2.0);
        end
    end

    initial begin
        wait (settings_ready);
        #(($urandom % 10000) / 10000.0 * fab_period);
        forever begin
            fab_clk = 1'b1;
            #(fab_period / 2.0);
            fab_clk = 1'b0;
            #(fab_period / 2.0);
        end
    end

    // packet contents
    function automatic int packet_type(input int length);
        case (length)
            15: return 1;
            16: return 2;
            default: return 3;
        endcase
    endfunction

    function automatic logic [31:0] packet_word(input int index, input int position);
        logic [15:0] id;
        id = index[15:0];
        if (position == 0)
            return {4'(packet_type(packets[index].length)), 4'h0, 8'(packets[index].length), id};
        return {id, 8'(position), id[7:0] ^ 8'(position * 37)};
    endfunction

    // a lost packet needs a reset of its writer, or a fab reset not over when it started
    function automatic bit loss_allowed(input int index);
        if (packets[index].abandoned)
            return 1'b1;
        foreach (fab_fall[reset]) begin
            real reach;
            if (fab_rise[reset] < 0.0)
                return 1'b1;
            reach = fab_fall[reset] + CLEAR_REACH_CYCLES * core_period;
            if (fab_rise[reset] > reach)
                reach = fab_rise[reset];
            if (packets[index].start_time < reach)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // Writer, in the core domain. It decides on wr_free and its first word reaches the FIFO
    // write_latency cycles later, two for the stream arbiter, whose state and output registers
    // lie between the decision and the FIFO.
    int   writing = -1;
    int   words_taken = 0;
    int   latency_left = 0;
    int   write_latency = 2;
    int   start_chance = 50;
    int   gap_chance = 0;
    bit   eager = 1'b0;
    int   next_length = 15;
    int   min_free_seen = FIFO_WORDS;
    int   full_events = 0;
    real  core_fall = 0.0;
    real  core_rise = 0.0;

    always @(posedge core_clk or negedge writer_rst_n) begin
        if (!writer_rst_n) begin
            if (writing >= 0) begin
                packets[writing].abandoned = 1'b1;
                writing = -1;
            end
            wr_valid <= 1'b0;
            wr_last <= 1'b0;
            eager = 1'b1;
        end else begin
            bit word_now;
            word_now = (wr_valid === 1'b1);

            // the word on the bus is taken at this edge
            if (word_now && writing >= 0) begin
                if (checking && u_output_fifo.write_word !== 1'b1 && !loss_allowed(writing))
                    report_error($sformatf("packet %0d word %0d was not written, though wr_free had room and no reset may drop it (last core reset %0.3f ns wide, ended %0.3f ns before)",
                                           writing, words_taken, core_rise - core_fall, $realtime - core_rise));
                words_taken++;
                if (wr_last) begin
                    packets[writing].commit_time = $realtime;
                    writing = -1;
                end
            end

            // wr_free counts the words up to the last edge, so a start waits for an edge with no word
            if (checking && !word_now && wr_free > 0 && wr_free < min_free_seen)
                min_free_seen = wr_free;
            if (checking && !word_now && wr_free > 0 && wr_free < next_length + 1)
                full_events++;

            if (writing < 0 && traffic_on && !word_now && wr_free >= next_length + 1
                && (eager || $urandom_range(0, 99) < start_chance)) begin
                packet_t record;
                record.length = next_length;
                record.start_time = $realtime;
                record.commit_time = -1.0;
                record.abandoned = 1'b0;
                packets.push_back(record);
                if (packets.size() >= MAX_PACKETS)
                    $fatal(1, "more than %0d packets, the 16-bit packet number would wrap", MAX_PACKETS);
                writing = packets.size() - 1;
                words_taken = 0;
                latency_left = write_latency;
                eager = 1'b0;
                case ($urandom_range(0, 2))
                    0: next_length = 15;
                    1: next_length = 16;
                    default: next_length = 5;
                endcase
            end

            if (writing >= 0 && latency_left > 1) begin
                latency_left--;
                wr_valid <= 1'b0;
                wr_last <= 1'b0;
            end else if (writing >= 0 && (words_taken == 0 || $urandom_range(0, 99) >= gap_chance)) begin
                latency_left = 0;
                wr_valid <= 1'b1;
                wr_data <= packet_word(writing, words_taken);
                wr_last <= (words_taken == packets[writing].length);
            end else begin
                wr_valid <= 1'b0;
                wr_last <= 1'b0;
            end
        end
    end

    // reader and scoreboard, in the fab domain
    int  ready_chance = 50;
    int  reading = -1;
    int  read_position = 0;
    int  last_delivered = -1;
    int  delivered = 0;
    int  cut_count = 0;
    int  lost_count = 0;
    int  words_read = 0;
    int  ready_cycles = 0;
    bit  fab_reset_since_edge = 1'b0;
    bit  stall_pending = 1'b0;
    logic [31:0] stall_data;
    logic        stall_last;

    task automatic skip_packets(input int upto);
        for (int index = last_delivered + 1; index < upto; index++) begin
            if (!loss_allowed(index)) begin
                report_error($sformatf("packet %0d was committed at %0.3f ns and never left, with no reset to drop it",
                                       index, packets[index].commit_time));
            end
            lost_count++;
        end
    endtask

    task automatic take_header(input logic [31:0] data, input logic last);
        int index;
        index = data[15:0];
        if (index >= packets.size()) begin
            report_error($sformatf("header %08h names no packet written", data));
            return;
        end
        if (index <= last_delivered) begin
            report_error($sformatf("packet %0d left again, or out of order after packet %0d", index, last_delivered));
            return;
        end
        if (data !== packet_word(index, 0))
            report_error($sformatf("packet %0d header %08h, expected %08h", index, data, packet_word(index, 0)));
        if (packets[index].abandoned || packets[index].commit_time < 0.0)
            report_error($sformatf("packet %0d left before it was committed%s", index,
                                   packets[index].abandoned ? ", and its writer was reset" : ""));
        foreach (fab_fall[reset])
            if (fab_fall[reset] > packets[index].start_time)
                report_error($sformatf("packet %0d started at %0.3f ns and left after the fab reset at %0.3f ns",
                                       index, packets[index].start_time, fab_fall[reset]));
        if (last)
            report_error($sformatf("packet %0d has tlast on its header", index));
        skip_packets(index);
        last_delivered = index;
        reading = index;
        read_position = 1;
    endtask

    task automatic take_word(input logic [31:0] data, input logic last);
        words_read++;
        if (reading < 0) begin
            take_header(data, last);
            return;
        end
        if (data !== packet_word(reading, read_position))
            report_error($sformatf("packet %0d word %0d is %08h, expected %08h", reading, read_position, data,
                                   packet_word(reading, read_position)));
        if (last !== (read_position == packets[reading].length))
            report_error($sformatf("packet %0d word %0d has tlast %b", reading, read_position, last));
        if (read_position == packets[reading].length) begin
            delivered++;
            reading = -1;
        end else begin
            read_position++;
        end
    endtask

    always @(negedge fab_rst_n) begin
        fab_reset_since_edge = 1'b1;
        if (traffic_on || checking) begin
            fab_fall.push_back($realtime);
            fab_rise.push_back(-1.0);
        end
        if (reading >= 0) begin
            cut_count++;
            reading = -1;
        end
    end

    always @(posedge fab_rst_n)
        if (fab_rise.size() > 0 && fab_rise[fab_rise.size() - 1] < 0.0)
            fab_rise[fab_rise.size() - 1] = $realtime;

    always @(posedge fab_clk) begin
        // tvalid holds until taken
        if (checking && stall_pending && !fab_reset_since_edge && fab_rst_n) begin
            if (m_axis_tvalid !== 1'b1)
                report_error("m_axis_tvalid fell before its handshake");
            else if (m_axis_tdata !== stall_data || m_axis_tlast !== stall_last)
                report_error($sformatf("m_axis word changed from %08h to %08h before its handshake", stall_data,
                                       m_axis_tdata));
        end
        stall_pending = (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);
        stall_data = m_axis_tdata;
        stall_last = m_axis_tlast;
        fab_reset_since_edge = 1'b0;

        // the FIFO offers no word while the fab side is in reset, and its RAM is never written
        // and read at one address in the same cycle
        if (checking && !fab_rst_n_sync && fifo_valid !== 1'b0)
            report_error("the FIFO offers a word while the fab side is in reset");
        if (checking && u_output_fifo.ram_select === 1'b1 && u_output_fifo.read_select === 1'b1
            && u_output_fifo.ram_address === u_output_fifo.read_address)
            report_error($sformatf("RAM address %0d is written and read at once", u_output_fifo.ram_address));

        if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
            take_word(m_axis_tdata, m_axis_tlast);
        else if (checking && $isunknown(m_axis_tvalid) && fab_rst_n_sync)
            report_error("m_axis_tvalid is unknown");

        // ready from the first cycle after a fab reset
        if (!fab_rst_n_sync)
            ready_cycles = 0;
        else
            ready_cycles++;
        m_axis_tready <= (ready_cycles <= 3) || ($urandom_range(0, 99) < ready_chance);
    end

    // Handshake of the committed pointer, core side. A new value is published only once the
    // fab side has taken the last one, which the design knows from the acknowledge and the
    // testbench from the fab side's own register, unless a fab reset is clearing both sides.
    logic       core_last_request;
    logic       core_last_idle;
    logic       core_last_taken;
    logic       core_last_clear;
    logic [9:0] core_last_published;
    bit         core_history = 1'b0;
    int         publications = 0;

    always @(posedge core_clk) begin
        if (core_history && !core_last_clear) begin
            if (u_output_fifo.request !== core_last_request) begin
                publications++;
                if (!core_last_idle)
                    report_error("request toggled while the previous publication was not acknowledged");
                else if (!core_last_taken)
                    report_error("request toggled before the fab side had taken the previous publication");
            end else if (u_output_fifo.published !== core_last_published) begin
                report_error($sformatf("published changed from %0d to %0d without a request",
                                       core_last_published, u_output_fifo.published));
            end
        end
        core_last_request = u_output_fifo.request;
        core_last_idle = (u_output_fifo.acknowledge_core === u_output_fifo.request);
        core_last_taken = (u_output_fifo.request_seen === u_output_fifo.request) || !fab_rst_n_sync
                          || u_output_fifo.fab_clear;
        core_last_published = u_output_fifo.published;
        core_last_clear = u_output_fifo.fab_clear_core;
        core_history = checking;
    end

    // Handshake of the committed pointer, fab side. The copy is taken only on a request, from a
    // published value that has settled across the crossing bound and does not move right after.
    logic       fab_last_clear;
    logic       fab_last_load;
    logic [9:0] fab_last_copy;
    logic [9:0] load_value;
    logic [9:0] fab_last_gray;
    real        load_time = -1.0e9;
    real        published_change = -1.0e9;
    real        closest_change = 1.0e9;
    bit         fab_history = 1'b0;
    int         copies = 0;

    always @(u_output_fifo.published) begin
        if (checking && !u_output_fifo.fab_clear_core && $realtime - load_time < skew_ns)
            report_error($sformatf("published changed %0.3f ns after the fab side took it", $realtime - load_time));
        published_change = $realtime;
    end

    always @(posedge fab_clk) begin
        if (fab_history && !fab_last_clear) begin
            if (u_output_fifo.committed_copy !== fab_last_copy) begin
                if (!fab_last_load)
                    report_error("committed copy changed without a request");
                else if (u_output_fifo.committed_copy !== load_value)
                    report_error($sformatf("committed copy is %0d, published was %0d", u_output_fifo.committed_copy,
                                           load_value));
            end
            if (u_output_fifo.read_gray !== fab_last_gray && $countones(u_output_fifo.read_gray ^ fab_last_gray) != 1)
                report_error($sformatf("Gray read pointer moved from %03h to %03h", fab_last_gray,
                                       u_output_fifo.read_gray));
        end
        // A copy taken in the two cycles between the fab reset and its clear is cleared unused,
        // so it may see published change.
        fab_last_load = (u_output_fifo.request_fab !== u_output_fifo.request_seen);
        load_value = u_output_fifo.published;
        if (checking && fab_last_load && !u_output_fifo.fab_clear && fab_rst_n_sync) begin
            copies++;
            load_time = $realtime;
            if ($realtime - published_change < closest_change)
                closest_change = $realtime - published_change;
            if ($realtime - published_change < CROSSING_BOUND + skew_ns)
                report_error($sformatf("the fab side took published %0.3f ns after it changed",
                                       $realtime - published_change));
        end
        fab_last_clear = u_output_fifo.fab_clear;
        fab_last_copy = u_output_fifo.committed_copy;
        fab_last_gray = u_output_fifo.read_gray;
        fab_history = checking;
    end

    // wr_free around resets

    // The core side stays in its clear for two core cycles after its reset synchronizer releases,
    // and wr_free must read 0 from the start of a core reset until that clear has ended.
    localparam int CORE_CLEAR_CYCLES = 2;

    int  core_release_cycles = 0;
    real fab_fall_last = -1.0e9;

    always @(negedge fab_rst_n)
        fab_fall_last = $realtime;

    always @(posedge core_clk) begin
        if (!writer_rst_n)
            core_release_cycles = 0;
        else if (core_release_cycles <= CORE_CLEAR_CYCLES)
            core_release_cycles++;

        if (checking && wr_free > FIFO_WORDS)
            report_error($sformatf("wr_free is %0d, more than the FIFO holds", wr_free));
        if (checking && core_release_cycles <= CORE_CLEAR_CYCLES && wr_free !== 10'd0)
            report_error($sformatf("wr_free is %0d before the core clear has ended, %s", wr_free,
                                   (core_release_cycles == 0) ? "in a core reset"
                                   : $sformatf("%0d core cycles after the release", core_release_cycles)));
        if (checking && (!fab_rst_n || !fab_rst_n_sync) && $realtime - fab_fall_last > CLEAR_REACH_CYCLES * core_period
            && wr_free !== 10'd0)
            report_error($sformatf("wr_free is %0d %0.3f ns after fab_rst_n fell, with the fab side still in reset",
                                   wr_free, $realtime - fab_fall_last));
    end

    // resets aimed at packets and publications
    int core_resets = 0;
    int core_resets_in_packet = 0;
    int core_resets_in_publication = 0;
    int fab_resets = 0;
    int fab_resets_in_packet = 0;
    int fab_resets_in_publication = 0;
    int fab_resets_in_read = 0;
    int short_resets = 0;
    int core_resets_with_room = 0;

    function automatic bit publishing();
        return (u_output_fifo.request !== u_output_fifo.acknowledge_core);
    endfunction

    task automatic reset_pulse(input bit fab);
        real period;
        real width;
        period = fab ? fab_period : core_period;
        case ($urandom_range(0, 3))
            0: begin
                width = period * (0.1 + ($urandom % 1000) / 1000.0);
                short_resets++;
            end
            1, 2: width = period * ($urandom_range(2, 12) + ($urandom % 1000) / 1000.0);
            default: width = period * ($urandom_range(12, 80) + ($urandom % 1000) / 1000.0);
        endcase
        pulse(fab, width);
    endtask

    task automatic pulse(input bit fab, input real width);
        if (fab) begin
            fab_resets++;
            if (writing >= 0)
                fab_resets_in_packet++;
            if (publishing())
                fab_resets_in_publication++;
            if (reading >= 0)
                fab_resets_in_read++;
            fab_rst_n = 1'b0;
            #(width);
            fab_rst_n = 1'b1;
        end else begin
            core_resets++;
            if (wr_free > 0)
                core_resets_with_room++;
            if (writing >= 0)
                core_resets_in_packet++;
            if (publishing())
                core_resets_in_publication++;
            core_rst_n = 1'b0;
            core_fall = $realtime;
            #(width);
            core_rst_n = 1'b1;
            core_rise = $realtime;
        end
    endtask

    task automatic reset_source(input bit fab);
        while (traffic_on) begin
            int target;
            int waited;
            #(($urandom % 10000) / 10000.0 * 2.0 * reset_gap_us * 1000.0);
            if (!traffic_on)
                break;
            target = $urandom_range(0, 3);
            waited = 0;
            while (waited < 2000) begin
                if (target == 0 || (target == 1 && writing >= 0) || (target == 2 && publishing())
                    || (target == 3 && (fab ? reading >= 0 : (writing >= 0 && publishing()))))
                    break;
                @(posedge core_clk);
                waited++;
            end
            #(($urandom % 10000) / 10000.0 * core_period);
            reset_pulse(fab);
        end
    endtask

    // traffic phases
    task automatic traffic_phases();
        int ready_levels [5] = '{2, 20, 60, 95, 100};
        int start_levels [4] = '{5, 30, 80, 100};
        while (traffic_on) begin
            ready_chance = ready_levels[$urandom_range(0, 4)];
            start_chance = start_levels[$urandom_range(0, 3)];
            gap_chance = ($urandom_range(0, 3) == 0) ? 20 : 0;
            #(1000.0 + ($urandom % 10000) / 10000.0 * 15000.0);
        end
    endtask

    // directed scenarios

    localparam real PHASE_TOLERANCE = 0.1;
    localparam int PHASE_SEARCH_CYCLES = 20000;

    string scenario = "";
    real   core_step = 0.0;
    real   fab_step = 0.0;
    real   last_core_edge = -1.0;
    real   last_fab_edge = -1.0;
    int    placed_resets = 0;

    // periods as the clocks run, in whole picoseconds
    always @(posedge core_clk) begin
        if (last_core_edge >= 0.0)
            core_step = $realtime - last_core_edge;
        last_core_edge = $realtime;
    end

    always @(posedge fab_clk) begin
        if (last_fab_edge >= 0.0)
            fab_step = $realtime - last_fab_edge;
        last_fab_edge = $realtime;
    end

    task automatic write_packets(input int count);
        int target;
        target = packets.size() + count;
        start_chance = 100;
        traffic_on = 1'b1;
        wait (packets.size() >= target);
        traffic_on = 1'b0;
        wait (writing < 0);
    endtask

    // until the FIFO and the port have been empty for DRAIN_QUIET_CYCLES
    task automatic drain();
        int quiet;
        int drained;
        quiet = 0;
        drained = 0;
        while (quiet < DRAIN_QUIET_CYCLES && drained < DRAIN_CYCLES) begin
            @(posedge fab_clk);
            drained++;
            if (wr_free === FIFO_WORDS && m_axis_tvalid === 1'b0)
                quiet++;
            else
                quiet = 0;
        end
    endtask

    // Returns at a time core_gap before a core edge and fab_gap before a fab edge, within
    // PHASE_TOLERANCE, which the drift between the clocks brings round.
    task automatic place_fall(input real core_gap, input real fab_gap);
        for (int cycle = 0; cycle < PHASE_SEARCH_CYCLES; cycle++) begin
            real fall_time;
            real next_fab;
            @(posedge core_clk);
            fall_time = $realtime + core_step - core_gap;
            next_fab = last_fab_edge + fab_step;
            while (next_fab <= fall_time)
                next_fab += fab_step;
            if (next_fab - fall_time > fab_gap - PHASE_TOLERANCE && next_fab - fall_time < fab_gap + PHASE_TOLERANCE) begin
                #(fall_time - $realtime);
                placed_resets++;
                return;
            end
        end
        $fatal(1, "found no time %0.3f ns before a core edge and %0.3f ns before a fab edge", core_gap, fab_gap);
    endtask

    // one packet through, so that request is high, published is not 0 and the read pointer has
    // moved, then a fab reset pulse that ends before the next edge of either clock, and the
    // clear behind it
    task automatic short_fab_reset(input real core_gap, input real fab_gap);
        int sent;
        sent = delivered;
        write_packets(1);
        drain();
        if (delivered != sent + 1)
            report_error("the packet before a placed fab reset did not leave");
        place_fall(core_gap, fab_gap);
        pulse(1'b1, 0.2);
        drain();
    endtask

    // A fab reset that falls 0.2 ns after a core edge and up to 2 ns before a fab edge has the
    // core clear published and request about 35 ns later. With fab_clk at 12 ns, the fastest
    // that the random runs draw, the first fab edge after the fab side's clear still sees
    // request_fab high from before the reset, and it must not take published within the
    // crossing bound of that change.
    task automatic scenario_fab_fast();
        real fab_gaps [7] = '{0.4, 1.2, 2.0, 3.0, 5.0, 8.0, 11.0};
        foreach (fab_gaps[step])
            short_fab_reset(core_step - 0.2, fab_gaps[step]);
        write_packets(3);
    endtask

    // With fab_clk at 40 ns the core side ends its part of a short fab reset's clear before the
    // fab side has begun its own. It must still show no room, and the read pointer it holds is
    // not yet cleared, so room counted from it would exceed 512.
    task automatic scenario_fab_slow();
        real core_gaps [4] = '{0.3, 3.0, 6.0, 11.5};
        real fab_gaps [4] = '{35.0, 39.5, 20.0, 2.0};
        foreach (core_gaps[step])
            short_fab_reset(core_gaps[step], fab_gaps[step]);

        // a long one, and one that cuts a packet being read under back-pressure
        write_packets(1);
        drain();
        place_fall(0.3, 30.0);
        pulse(1'b1, 3.5 * fab_period);
        ready_chance = 10;
        write_packets(2);
        wait (reading >= 0);
        pulse(1'b1, 0.2);
        ready_chance = 100;
        write_packets(3);
    endtask

    task automatic scenario_core_resets();
        real widths [5];
        widths = '{0.2, 5.0, 0.6 * core_period, 3.0 * core_period, 20.0 * core_period};

        // with room in the FIFO and no packet open
        foreach (widths[step]) begin
            write_packets(1);
            drain();
            place_fall((0.1 + 0.2 * step) * core_step, (0.5 + 0.1 * step) * fab_step);
            pulse(1'b0, widths[step]);
        end

        // in a packet, which is dropped
        fork
            write_packets(1);
            begin
                wait (writing >= 0);
                repeat (4) @(posedge core_clk);
                #(0.3 * core_step);
                pulse(1'b0, 0.2);
            end
        join
        drain();

        // committed packets held by back-pressure, which are kept and sent
        ready_chance = 0;
        write_packets(2);
        #(0.4 * core_step);
        pulse(1'b0, 2.0 * core_period);
        ready_chance = 100;
        drain();

        // overlapping with a fab reset, in either order
        ready_chance = 0;
        write_packets(1);
        fork
            pulse(1'b0, 10.0 * core_period);
            begin
                #(3.0 * core_period);
                pulse(1'b1, 12.0 * core_period);
            end
        join
        ready_chance = 100;
        write_packets(1);
        fork
            pulse(1'b1, 10.0 * fab_period);
            begin
                #(2.0 * fab_period);
                pulse(1'b0, 10.0 * fab_period);
            end
        join
        write_packets(3);
    endtask

    // a release sets the writer eager, so it starts at the first cycle that wr_free allows
    always @(posedge fab_rst_n)
        eager = 1'b1;

    function automatic string sync_counts(input string name, input int early, input int late, input int edges);
        return $sformatf("%s synchronizer: %0d early, %0d late, %0d edges", name, early, late, edges);
    endfunction

    initial begin
        real drawn;
        drawn = ($urandom % 10000) / 10000.0;
        core_period = 11.837 + drawn * 1.0;
        drawn = ($urandom % 10000) / 10000.0;
        fab_period = 12.0 + drawn * 28.0;
        if ($value$plusargs("scenario=%s", scenario))
            ;
        if (scenario == "fab_fast") begin
            core_period = 11.837;
            fab_period = 12.0;
        end else if (scenario == "fab_slow") begin
            core_period = 11.837;
            fab_period = 40.0;
        end else if (scenario == "core_resets") begin
            core_period = 11.837;
            fab_period = 20.0;
        end else if (scenario != "") begin
            $fatal(1, "no scenario %s", scenario);
        end
        if ($value$plusargs("core_period_ns=%f", core_period))
            ;
        if ($value$plusargs("fab_period_ns=%f", fab_period))
            ;
        if ($value$plusargs("skew_ns=%f", skew_ns))
            ;
        if ($value$plusargs("run_us=%f", run_us))
            ;
        if ($value$plusargs("reset_gap_us=%f", reset_gap_us))
            ;
        if ($value$plusargs("write_latency=%d", write_latency))
            ;
        if (2.0 * skew_ns >= core_period || 2.0 * skew_ns >= fab_period)
            $fatal(1, "skew %0.3f ns is too wide for the clock periods", skew_ns);
        settings_ready = 1'b1;
        $display("core_clk %0.3f ns, fab_clk %0.3f ns, synchronizer sampling within %0.3f ns of the edge",
                 core_period, fab_period, skew_ns);
        $display("the writer decides in the first core cycle after a reset ends, its first word follows %0d cycles later",
                 write_latency);
        if (scenario != "")
            $display("scenario %s", scenario);

        repeat (SETTLE_CYCLES) @(posedge fab_clk);
        repeat (3) @(posedge core_clk);
        #(0.3 * core_period);
        core_rst_n = 1'b1;
        #(0.4 * fab_period);
        fab_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge fab_clk);
        checking = 1'b1;

        if (scenario == "") begin
            traffic_on = 1'b1;
            fork
                traffic_phases();
                reset_source(1'b0);
                reset_source(1'b1);
                #(run_us * 1000.0) traffic_on = 1'b0;
            join
        end else begin
            ready_chance = 100;
            if (scenario == "fab_fast")
                scenario_fab_fast();
            else if (scenario == "fab_slow")
                scenario_fab_slow();
            else
                scenario_core_resets();
        end

        ready_chance = 100;
        wait (writing < 0);
        drain();
        if (wr_free !== FIFO_WORDS)
            report_error($sformatf("wr_free is %0d after draining, expected %0d", wr_free, FIFO_WORDS));
        if (m_axis_tvalid !== 1'b0 || reading >= 0)
            report_error("the port still holds a packet after draining");
        skip_packets(packets.size());

        $display("%0d packets started, %0d whole packets out, %0d cut by a fab reset, %0d dropped, %0d words out",
                 packets.size(), delivered, cut_count, lost_count, words_read);
        $display("%0d core resets: %0d in a packet, %0d in a publication", core_resets, core_resets_in_packet,
                 core_resets_in_publication);
        $display("%0d fab resets: %0d in a packet written, %0d in a publication, %0d in a packet read",
                 fab_resets, fab_resets_in_packet, fab_resets_in_publication, fab_resets_in_read);
        $display("%0d resets shorter than about a cycle", short_resets);
        $display("%0d publications, %0d copies taken, closest %0.3f ns after a change of published",
                 publications, copies, closest_change);
        $display("least wr_free %0d, %0d cycles with room for no packet", min_free_seen, full_events);
        $display("%s", sync_counts("request", u_output_fifo.u_request_sync.early_count,
                                   u_output_fifo.u_request_sync.late_count, u_output_fifo.u_request_sync.edge_count));
        $display("%s", sync_counts("acknowledge", u_output_fifo.u_acknowledge_sync.early_count,
                                   u_output_fifo.u_acknowledge_sync.late_count,
                                   u_output_fifo.u_acknowledge_sync.edge_count));
        $display("%s", sync_counts("read pointer", u_output_fifo.u_read_pointer_sync.early_count,
                                   u_output_fifo.u_read_pointer_sync.late_count,
                                   u_output_fifo.u_read_pointer_sync.edge_count));
        $display("%s", sync_counts("fab clear", u_output_fifo.u_fab_clear_sync.early_count,
                                   u_output_fifo.u_fab_clear_sync.late_count,
                                   u_output_fifo.u_fab_clear_sync.edge_count));

        // coverage of the run
        if (scenario == "") begin
            if (delivered < 100)
                report_error($sformatf("only %0d packets left", delivered));
            if (core_resets_in_packet == 0 || core_resets_in_publication == 0)
                report_error("no core reset in a packet or in a publication");
            if (fab_resets_in_packet == 0 || fab_resets_in_publication == 0 || fab_resets_in_read == 0)
                report_error("no fab reset in a packet written, in a publication or in a packet read");
            if (full_events == 0)
                report_error("the FIFO never filled");
            if (u_output_fifo.u_request_sync.early_count == 0 || u_output_fifo.u_request_sync.late_count == 0
                || u_output_fifo.u_acknowledge_sync.early_count == 0 || u_output_fifo.u_acknowledge_sync.late_count == 0
                || u_output_fifo.u_read_pointer_sync.early_count == 0
                || u_output_fifo.u_read_pointer_sync.late_count == 0)
                report_error("a synchronizer never took a change early and late");
        end else begin
            $display("%0d resets placed at a chosen phase, %0d core resets with room in wr_free", placed_resets,
                     core_resets_with_room);
            if (scenario == "fab_fast" && (placed_resets != 7 || fab_resets != 7 || delivered < 10))
                report_error("fab_fast did not place its 7 fab resets or send its 10 packets");
            if (scenario == "fab_slow" && (placed_resets != 5 || fab_resets != 6 || delivered < 7))
                report_error("fab_slow did not place its 6 fab resets or send its 7 packets");
            if (scenario == "core_resets" && (placed_resets != 5 || core_resets != 9 || core_resets_with_room < 5
                                              || fab_resets != 2))
                report_error("core_resets did not place its 9 core resets, 5 with room, and 2 fab resets");
        end

        if (error_count == 0)
            $display("OUTPUT FIFO CROSSING PASS");
        else
            $display("OUTPUT FIFO CROSSING FAIL: %0d errors", error_count);
        $finish;
    end

    initial begin
        wait (settings_ready);
        #((run_us + 4.0 * reset_gap_us + 100.0) * 1000.0 + DRAIN_CYCLES * fab_period);
        $fatal(1, "watchdog: the run did not end");
    end

endmodule
