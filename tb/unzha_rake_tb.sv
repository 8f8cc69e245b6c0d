`timescale 1ns / 1ps

module unzha_rake_tb;

    localparam real CORE_HALF_HIGH = 5.918;
    localparam real CORE_HALF_LOW = 5.919;
    localparam real CORE_PERIOD = 11.837;
    localparam real FAB_HALF = 10.0;
    localparam real DRIVE_DELAY = 4.0;
    localparam real RESET_SETTLE = 5.0;
    // s_axis_tready follows core_rst_n on fab_clk, low from this edge after the pin falls
    localparam int CORE_RESET_EDGES = 4;
    localparam int MAX_REPORTED_ERRORS = 3;

    // clocks and pins
    logic       core_clk = 1'b0;
    logic       fab_clk = 1'b0;
    logic       mod_clk = 1'b0;
    logic       core_rst_n = 1'b0;
    logic       mod_rst_n = 1'b0;
    logic       fab_rst_n = 1'b0;
    logic [3:0] mod_data_i = 4'h0;
    logic [3:0] mod_data_q = 4'h0;
    logic [31:0] s_axis_tdata = 32'h0;
    logic       s_axis_tvalid = 1'b0;
    logic       s_axis_tlast = 1'b0;
    wire        s_axis_tready;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    logic       m_axis_tready = 1'b1;
    logic       test_mode = 1'b0;
    wire [7:0]  scan_out;

    unzha_rake dut (
        .mod_clk       (mod_clk),
        .mod_data_i    (mod_data_i),
        .mod_data_q    (mod_data_q),
        .fab_clk       (fab_clk),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .mod_rst_n     (mod_rst_n),
        .fab_rst_n     (fab_rst_n),
        .scan_clk      (1'b0),
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // run state
    int    symbols_received = 0;
    int    samples_received = 0;
    int    replies_received = 0;
    string case_name = "";
    string case_dir = "";
    int    error_count = 0;
    bit    run_over = 1'b0;
    int    script_line = 0;
    string script_text = "";

    task automatic finish_run();
        if (run_over)
            return;
        run_over = 1'b1;
        $display("case %s ended at %0.3f ns: %0d symbol, %0d sample and %0d status packets received",
                 case_name, $realtime, symbols_received, samples_received, replies_received);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;

        // nothing more may run in this time step
        #1;
    endtask

    task automatic report_error(input string text);
        error_count++;
        $display("ERROR case %s at %0.3f ns: %s", case_name, $realtime, text);
        if (error_count >= MAX_REPORTED_ERRORS)
            finish_run();
    endtask

    task automatic script_error(input string text);
        report_error($sformatf("script line %0d \"%s\": %s", script_line, script_text, text));
        finish_run();
    endtask

    // text parsing
    function automatic bit is_space(input byte c);
        return c == 8'h20 || c == 8'h09 || c == 8'h0a || c == 8'h0d;
    endfunction

    function automatic string strip_comment(input string line, input string marker);
        int cut;
        cut = line.len();
        for (int i = 0; i + marker.len() <= line.len(); i++) begin
            if (line.substr(i, i + marker.len() - 1) == marker) begin
                cut = i;
                break;
            end
        end
        if (cut == 0)
            return "";
        return line.substr(0, cut - 1);
    endfunction

    function automatic int split_words(input string line, output string words[$]);
        int start;
        words = {};
        start = -1;
        for (int i = 0; i <= line.len(); i++) begin
            if (i == line.len() || is_space(line.getc(i))) begin
                if (start >= 0)
                    words.push_back(line.substr(start, i - 1));
                start = -1;
            end else if (start < 0) begin
                start = i;
            end
        end
        return words.size();
    endfunction

    // a name with a slash is taken from the project root, a bare name from the case folder
    function automatic string case_file(input string name);
        for (int i = 0; i < name.len(); i++)
            if (name.getc(i) == 8'h2f)
                return name;
        return {case_dir, "/", name};
    endfunction

    function automatic bit parse_hex(input string text, input int digits, output logic [31:0] value);
        byte c;
        value = 32'h0;
        if (text.len() == 0 || text.len() > 8 || (digits > 0 && text.len() != digits))
            return 1'b0;
        for (int i = 0; i < text.len(); i++) begin
            c = text.getc(i);
            if (c >= 8'h30 && c <= 8'h39)
                value = {value[27:0], 4'(c - 8'h30)};
            else if (c >= 8'h61 && c <= 8'h66)
                value = {value[27:0], 4'(c - 8'h57)};
            else if (c >= 8'h41 && c <= 8'h46)
                value = {value[27:0], 4'(c - 8'h37)};
            else
                return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic bit parse_decimal(input string text, output longint value);
        byte c;
        value = 0;
        if (text.len() == 0 || text.len() > 15)
            return 1'b0;
        for (int i = 0; i < text.len(); i++) begin
            c = text.getc(i);
            if (c < 8'h30 || c > 8'h39)
                return 1'b0;
            value = value * 10 + longint'(c - 8'h30);
        end
        return 1'b1;
    endfunction

    // clock generators
    real core_last_edge = 0.0;
    real core_next_edge = 0.0;
    real fab_last_edge = 0.0;
    real fab_next_edge = 0.0;
    real mod_last_edge = 0.0;
    real mod_next_edge = 0.0;
    real mod_high = 8.138;
    real mod_low = 8.138;
    real fab_posedge_time = -1.0;
    bit  mod_clock_on = 1'b1;

    initial begin
        core_next_edge = 3.1;
        #3.1;
        forever begin
            core_clk = 1'b1;
            core_last_edge = $realtime;
            core_next_edge = $realtime + CORE_HALF_HIGH;
            #(CORE_HALF_HIGH);
            core_clk = 1'b0;
            core_last_edge = $realtime;
            core_next_edge = $realtime + CORE_HALF_LOW;
            #(CORE_HALF_LOW);
        end
    end

    initial begin
        fab_next_edge = 7.3;
        #7.3;
        forever begin
            fab_clk = 1'b1;
            fab_posedge_time = $realtime;
            fab_last_edge = $realtime;
            fab_next_edge = $realtime + FAB_HALF;
            #(FAB_HALF);
            fab_clk = 1'b0;
            fab_last_edge = $realtime;
            fab_next_edge = $realtime + FAB_HALF;
            #(FAB_HALF);
        end
    end

    // mod_clk stops low after a stream and restarts with a low phase
    initial begin
        mod_next_edge = 1.7;
        #1.7;
        forever begin
            if (!mod_clock_on) begin
                mod_next_edge = 1.0e30;
                wait (mod_clock_on);
                mod_next_edge = $realtime + mod_low;
                #(mod_low);
            end
            mod_clk = 1'b1;
            mod_last_edge = $realtime;
            mod_next_edge = $realtime + mod_high;
            #(mod_high);
            mod_clk = 1'b0;
            mod_last_edge = $realtime;
            mod_next_edge = $realtime + mod_low;
            #(mod_low);
        end
    end

    function automatic bit near_edge(input real now);
        real edges[6];
        edges = '{core_last_edge, core_next_edge, fab_last_edge, fab_next_edge, mod_last_edge, mod_next_edge};
        foreach (edges[i])
            if (now - edges[i] < 0.2 && edges[i] - now < 0.2)
                return 1'b1;
        return 1'b0;
    endfunction

    // pin changes that must not meet a clock edge
    task automatic step_off_edges();
        while (near_edge($realtime))
            #0.25;
    endtask

    // reset pin history
    int  fab_reset_falls = 0;
    real fab_reset_fall_time = 100.0;
    real core_reset_rise_time = 1.0e30;
    real fab_reset_rise_time = 1.0e30;

    always @(negedge fab_rst_n) begin
        fab_reset_falls++;
        fab_reset_fall_time = $realtime;
    end

    always @(posedge fab_rst_n)
        fab_reset_rise_time = $realtime;

    int core_reset_edges = 0;

    always @(posedge core_rst_n)
        core_reset_rise_time = $realtime;

    // m_axis_tready pattern
    typedef enum int { READY_ON, READY_OFF, READY_RANDOM } ready_mode_t;
    ready_mode_t ready_mode = READY_ON;
    int          ready_percent = 100;
    logic [31:0] ready_lfsr = 32'h1d872b41;

    // own generator, so that both simulators and every seed see one pattern
    always @(posedge fab_clk) begin
        #(DRIVE_DELAY);
        ready_lfsr = ready_lfsr ^ (ready_lfsr << 13);
        ready_lfsr = ready_lfsr ^ (ready_lfsr >> 17);
        ready_lfsr = ready_lfsr ^ (ready_lfsr << 5);
        case (ready_mode)
            READY_ON: m_axis_tready = 1'b1;
            READY_OFF: m_axis_tready = 1'b0;
            default: m_axis_tready = (ready_lfsr % 100) < ready_percent;
        endcase
    end

    // expectations
    logic [31:0]  symbol_expected[$];
    logic [31:0]  sample_expected[$];
    bit           symbols_checked = 1'b0;
    bit           symbols_zero = 1'b0;
    bit           samples_checked = 1'b0;
    string        symbol_file = "";
    string        sample_file = "";
    int           symbol_epoch = 0;
    int           sample_epoch = 0;
    int           symbol_matches[$];
    int           sample_matches[$];
    int           require_kind[$];
    int           require_epoch[$];
    longint       require_count[$];
    int           require_line[$];

    logic [15:0]  status_tag[$];
    logic [159:0] status_value[$];
    logic [159:0] status_mask[$];
    bit           status_seen[$];
    int           status_line[$];

    // compared symbol packets
    int  symbols_compared = 0;
    real first_compared_time = 0.0;
    real last_compared_time = 0.0;

    task automatic load_words(input string path, input int packet_words, output logic [31:0] words[$]);
        int    fd;
        int    line_number;
        string line;
        string tokens[$];
        logic [31:0] value;
        words = {};
        fd = $fopen(path, "r");
        if (fd == 0) begin
            script_error($sformatf("cannot open %s", path));
            return;
        end
        line_number = 0;
        while (!$feof(fd)) begin
            line = "";
            if ($fgets(line, fd) == 0)
                break;
            line_number++;
            void'(split_words(strip_comment(line, "//"), tokens));
            foreach (tokens[i]) begin
                if (!parse_hex(tokens[i], 8, value)) begin
                    $fclose(fd);
                    script_error($sformatf("%s line %0d: bad word \"%s\"", path, line_number, tokens[i]));
                    return;
                end
                words.push_back(value);
            end
        end
        $fclose(fd);
        if (words.size() % packet_words != 0)
            script_error($sformatf("%s holds %0d words, not whole packets of %0d", path, words.size(), packet_words));
    endtask

    // output monitor
    logic [31:0] packet_word[17];
    int          packet_position = 0;
    int          packet_length = 0;
    real         packet_header_time = 0.0;
    bit          stalled = 1'b0;
    logic [31:0] stalled_data = 32'h0;
    logic        stalled_last = 1'b0;
    int          fab_reset_falls_seen = 0;

    task automatic check_symbols(input int seq);
        int first;
        int bad;
        if (symbols_zero) begin
            for (int k = 1; k < 16; k++)
                if (packet_word[k] !== 32'h0)
                    report_error($sformatf("symbol packet %0d word %0d: expected 0 received %08h", seq, k, packet_word[k]));
            symbol_matches[symbol_epoch]++;
            return;
        end
        if (!symbols_checked || seq >= symbol_expected.size() / 16)
            return;
        first = seq * 16;
        bad = 0;
        for (int k = 0; k < 16; k++) begin
            if (packet_word[k] !== symbol_expected[first + k]) begin
                $display("ERROR case %s at %0.3f ns: symbol packet %0d word %0d: expected %08h received %08h",
                         case_name, $realtime, seq, k, symbol_expected[first + k], packet_word[k]);
                bad++;
            end
        end
        if (bad != 0) begin
            report_error($sformatf("symbol packet %0d differs from %s in %0d words", seq, symbol_file, bad));
            return;
        end
        symbol_matches[symbol_epoch]++;
        if (symbols_compared == 0)
            first_compared_time = packet_header_time;
        last_compared_time = packet_header_time;
        symbols_compared++;
    endtask

    task automatic check_samples(input int seq);
        int first;
        int bad;
        if (!samples_checked || seq >= sample_expected.size() / 17)
            return;
        first = seq * 17;
        bad = 0;
        for (int k = 0; k < 17; k++) begin
            if (packet_word[k] !== sample_expected[first + k]) begin
                $display("ERROR case %s at %0.3f ns: sample packet %0d word %0d: expected %08h received %08h",
                         case_name, $realtime, seq, k, sample_expected[first + k], packet_word[k]);
                bad++;
            end
        end
        if (bad != 0) begin
            report_error($sformatf("sample packet %0d differs from %s in %0d words", seq, sample_file, bad));
            return;
        end
        sample_matches[sample_epoch]++;
    endtask

    task automatic check_reply();
        logic [15:0]  tag;
        logic [159:0] value;
        int           found;
        tag = packet_word[0][15:0];
        value = {packet_word[1], packet_word[2], packet_word[3], packet_word[4], packet_word[5]};
        found = -1;
        foreach (status_tag[i]) begin
            if (!status_seen[i] && status_tag[i] == tag) begin
                found = i;
                break;
            end
        end
        if (found < 0) begin
            report_error($sformatf("status reply with tag %04h has no expectation: %08h %08h %08h %08h %08h",
                                   tag, packet_word[1], packet_word[2], packet_word[3], packet_word[4], packet_word[5]));
            return;
        end
        status_seen[found] = 1'b1;
        for (int k = 1; k <= 5; k++) begin
            logic [31:0] expected;
            logic [31:0] mask;
            expected = status_value[found][160 - 32 * k +: 32];
            mask = status_mask[found][160 - 32 * k +: 32];
            if ((packet_word[k] & mask) !== (expected & mask))
                report_error($sformatf("status reply %04h (script line %0d) word %0d: expected %08h mask %08h received %08h",
                                       tag, status_line[found], k, expected, mask, packet_word[k]));
        end
    endtask

    task automatic end_of_packet();
        int seq;
        seq = packet_word[0][15:8];
        case (packet_word[0][31:28])
            4'd1: begin
                symbols_received++;
                check_symbols(seq);
            end
            4'd2: begin
                samples_received++;
                check_samples(seq);
            end
            default: begin
                replies_received++;
                check_reply();
            end
        endcase
    endtask

    function automatic string header_fault(input logic [31:0] header);
        int length;
        length = header[23:16];
        if (header[27:24] != 4'h0)
            return "bits 27:24 are not 0";
        case (header[31:28])
            4'd1: begin
                if (length != 15)
                    return "symbol packet length is not 15";
                if (header[7:6] != 2'b00)
                    return "symbol index bits 7:6 are not 0";
            end
            4'd2: begin
                if (length != 16)
                    return "sample packet length is not 16";
                if (header[7:0] != 8'h00)
                    return "sample header bits 7:0 are not 0";
            end
            4'd3: begin
                if (length != 5)
                    return "status reply length is not 5";
            end
            default: return "unknown packet type";
        endcase
        return "";
    endfunction

    always @(posedge fab_clk) begin
        bit    reset_hit;
        bit    pins_up;
        string fault;
        reset_hit = (fab_reset_falls != fab_reset_falls_seen) || !fab_rst_n;
        fab_reset_falls_seen = fab_reset_falls;
        pins_up = fab_rst_n && core_rst_n && $realtime - fab_reset_rise_time > 8 * FAB_HALF
                  && $realtime - core_reset_rise_time > 8 * FAB_HALF;

        // ports in reset
        if (!fab_rst_n && $realtime - fab_reset_fall_time > RESET_SETTLE) begin
            if (m_axis_tvalid !== 1'b0)
                report_error($sformatf("m_axis_tvalid is %b while fab_rst_n is low", m_axis_tvalid));
            if (s_axis_tready !== 1'b0)
                report_error($sformatf("s_axis_tready is %b while fab_rst_n is low", s_axis_tready));
        end
        core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
        if (!core_rst_n && core_reset_edges >= CORE_RESET_EDGES && s_axis_tready !== 1'b0)
            report_error($sformatf("s_axis_tready is %b at fab_clk edge %0d after core_rst_n fell",
                                   s_axis_tready, core_reset_edges));
        if (pins_up && $isunknown({m_axis_tvalid, s_axis_tready}))
            report_error($sformatf("m_axis_tvalid %b or s_axis_tready %b unknown", m_axis_tvalid, s_axis_tready));

        // held words
        if (stalled && !reset_hit) begin
            if (m_axis_tvalid !== 1'b1)
                report_error($sformatf("m_axis_tvalid fell before its handshake (word %0d of the packet)", packet_position));
            else if (m_axis_tdata !== stalled_data || m_axis_tlast !== stalled_last)
                report_error($sformatf("m_axis word changed while stalled: %08h tlast %b became %08h tlast %b",
                                       stalled_data, stalled_last, m_axis_tdata, m_axis_tlast));
        end
        stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
        stalled_data = m_axis_tdata;
        stalled_last = m_axis_tlast;

        // a fab reset empties the output FIFO
        if (reset_hit)
            packet_position = 0;

        // packet framing
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && !reset_hit) begin
            if ($isunknown({m_axis_tdata, m_axis_tlast}))
                report_error($sformatf("unknown m_axis word %08h tlast %b, word %0d of the packet after header %08h",
                                       m_axis_tdata, m_axis_tlast, packet_position,
                                       packet_position == 0 ? m_axis_tdata : packet_word[0]));
            if (packet_position == 0) begin
                fault = header_fault(m_axis_tdata);
                if (fault != "") begin
                    report_error($sformatf("bad header %08h: %s", m_axis_tdata, fault));
                    finish_run();
                end
                packet_length = m_axis_tdata[23:16];
                packet_header_time = $realtime;
            end
            packet_word[packet_position] = m_axis_tdata;
            if (m_axis_tlast !== (packet_position == packet_length))
                report_error($sformatf("m_axis_tlast is %b on word %0d of a packet of length %0d (header %08h)",
                                       m_axis_tlast, packet_position, packet_length, packet_word[0]));
            if (packet_position == packet_length) begin
                end_of_packet();
                packet_position = 0;
            end else begin
                packet_position++;
            end
        end
    end

    // modulator stream
    string stream_path = "";
    bit    stream_pending = 1'b0;
    bit    stream_busy = 1'b0;
    bit    stream_active = 1'b0;
    int    stream_id = 0;
    int    samples_driven = 0;

    function automatic bit read_sample(input int fd, inout int line_number, output logic [7:0] value, output bit bad);
        string line;
        string tokens[$];
        logic [31:0] word;
        bad = 1'b0;
        value = 8'h00;
        while (!$feof(fd)) begin
            line = "";
            if ($fgets(line, fd) == 0)
                return 1'b0;
            line_number++;
            if (split_words(strip_comment(line, "//"), tokens) == 0)
                continue;
            if (tokens.size() != 1 || !parse_hex(tokens[0], 2, word)) begin
                bad = 1'b1;
                return 1'b0;
            end
            value = word[7:0];
            return 1'b1;
        end
        return 1'b0;
    endfunction

    initial begin
        int          fd;
        int          id;
        int          line_number;
        logic [7:0]  value;
        bit          bad;
        forever begin
            wait (stream_pending);
            stream_pending = 1'b0;
            stream_busy = 1'b1;
            id = stream_id;
            line_number = 0;
            fd = $fopen(stream_path, "r");
            if (fd == 0) begin
                report_error($sformatf("cannot open modulator file %s", stream_path));
                finish_run();
            end

            // sample 0 is taken at the third edge after release
            @(posedge mod_clk);
            @(posedge mod_clk);
            while (id == stream_id) begin
                if (!read_sample(fd, line_number, value, bad)) begin
                    if (bad) begin
                        report_error($sformatf("%s line %0d is not one sample", stream_path, line_number));
                        finish_run();
                    end
                    break;
                end
                #(DRIVE_DELAY);
                if (id != stream_id)
                    break;
                {mod_data_i, mod_data_q} = value;
                samples_driven++;
                @(posedge mod_clk);
            end
            if (id == stream_id) begin
                #(DRIVE_DELAY);
                {mod_data_i, mod_data_q} = 8'h00;
                mod_clock_on = 1'b0;
                stream_active = 1'b0;
            end
            $fclose(fd);
            stream_busy = 1'b0;
        end
    end

    // script commands
    task automatic set_mod_period(input longint period_ps);
        mod_high = real'(period_ps / 2) / 1000.0;
        mod_low = real'(period_ps - period_ps / 2) / 1000.0;
    endtask

    // the handshake as the design saw it at the edge, since s_axis_tready may change just after it
    logic s_axis_taken = 1'b0;

    always @(posedge fab_clk)
        s_axis_taken <= s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;

    task automatic send_config(input logic [31:0] data, input logic last);
        static int config_number = 0;
        int        number;
        config_number++;
        number = config_number;
        if (s_axis_tvalid && $realtime - fab_posedge_time < DRIVE_DELAY) begin
            #(DRIVE_DELAY - ($realtime - fab_posedge_time));
        end else begin
            @(posedge fab_clk);
            #(DRIVE_DELAY);
        end
        s_axis_tdata = data;
        s_axis_tlast = last;
        s_axis_tvalid = 1'b1;
        do begin
            @(posedge fab_clk);
            #(DRIVE_DELAY / 4);
        end while (s_axis_taken !== 1'b1);

        // drop tvalid unless the next word follows at once
        fork
            begin
                #(DRIVE_DELAY - DRIVE_DELAY / 4);
                if (config_number == number)
                    s_axis_tvalid = 1'b0;
            end
        join_none
    endtask

    task automatic stop_stream();
        stream_id++;
        stream_active = 1'b0;
        {mod_data_i, mod_data_q} = 8'h00;
    endtask

    task automatic start_stream(input string path);
        stop_stream();
        wait (!stream_busy);
        if (!mod_clock_on || mod_rst_n) begin
            $display("case %s at %0.3f ns: mod_rst_n held low for 3 cycles before the stream", case_name, $realtime);
            step_off_edges();
            mod_rst_n = 1'b0;
            mod_clock_on = 1'b1;
            repeat (3) @(posedge mod_clk);
        end
        @(posedge mod_clk);
        #((mod_high + mod_low) * 0.4);
        mod_rst_n = 1'b1;
        samples_driven = 0;
        stream_path = path;
        stream_active = 1'b1;
        stream_pending = 1'b1;
    endtask

    task automatic pulse_reset(input string domain, input longint length_ns);
        step_off_edges();
        $display("case %s at %0.3f ns: %s reset for %0d ns, %0d samples driven",
                 case_name, $realtime, domain, length_ns, samples_driven);
        case (domain)
            "core": core_rst_n = 1'b0;
            "mod": mod_rst_n = 1'b0;
            default: fab_rst_n = 1'b0;
        endcase
        #(real'(length_ns));
        step_off_edges();
        case (domain)
            "core": core_rst_n = 1'b1;
            "mod": mod_rst_n = 1'b1;
            default: fab_rst_n = 1'b1;
        endcase
    endtask

    task automatic print_figure();
        real cycles;
        if (symbols_compared < 2) begin
            report_error($sformatf("figure needs two compared symbol packets, %0d were compared", symbols_compared));
            return;
        end
        cycles = (last_compared_time - first_compared_time) / CORE_PERIOD;
        $display("FIGURE core_cycles_per_chip %0.3f", cycles / (16.0 * (symbols_compared - 1)));
    endtask

    task automatic final_checks();
        foreach (status_tag[i])
            if (!status_seen[i])
                report_error($sformatf("no status reply with tag %04h (script line %0d)", status_tag[i], status_line[i]));
        foreach (require_kind[i]) begin
            int matched;
            matched = require_kind[i] == 1 ? symbol_matches[require_epoch[i]] : sample_matches[require_epoch[i]];
            if (matched < require_count[i])
                report_error($sformatf("script line %0d requires %0d %s packets compared, %0d were", require_line[i],
                                       require_count[i], require_kind[i] == 1 ? "symbol" : "sample", matched));
        end
        if (stream_active)
            $display("case %s: modulator stream still running at the end, %0d samples driven", case_name, samples_driven);
    endtask

    // every line is checked before the first command runs, so a bad line fails at time 0
    string script_lines[$];
    int    script_numbers[$];
    real   watchdog_ns = 0.0;

    function automatic string check_command(input string words[$], inout real estimate, inout real period_ns);
        logic [31:0] value;
        longint      number;
        int          count;
        count = words.size();
        case (words[0])
            "mod_period_ps": begin
                if (count != 2 || !parse_decimal(words[1], number) || number < 2000)
                    return "expects a period in ps";
                period_ns = real'(number) / 1000.0;
            end
            "config": begin
                if (count != 3 || !parse_hex(words[1], 8, value) || !(words[2] == "0" || words[2] == "1"))
                    return "expects 8 hex digits and 0 or 1";
                estimate += 200.0;
            end
            "expect_status": begin
                if (count != 12 || !parse_hex(words[1], 4, value))
                    return "expects a tag and five words with masks";
                for (int i = 2; i < 12; i++)
                    if (!parse_hex(words[i], 8, value))
                        return "expects 8 hex digits a word and mask";
            end
            "start_mod": begin
                int fd;
                int bytes;
                if (count != 2)
                    return "expects a file";
                fd = $fopen(case_file(words[1]), "r");
                if (fd == 0)
                    return "cannot open the file";
                void'($fseek(fd, 0, 2));
                bytes = $ftell(fd);
                $fclose(fd);
                estimate += (bytes / 3 + 8) * period_ns;
            end
            "hold_mod", "wait_stream", "expect_none", "expect_zero_symbols", "end", "figure": begin
                if (count != 1)
                    return "takes no argument";
            end
            "wait_samples", "wait_symbols", "require_symbols", "require_samples": begin
                if (count != 2 || !parse_decimal(words[1], number))
                    return "expects a count";
                if (words[0] == "wait_symbols")
                    estimate += real'(number) * 16.0 * 22.0 * CORE_PERIOD;
            end
            "test_mode": begin
                if (count != 2 || !(words[1] == "0" || words[1] == "1"))
                    return "expects 0 or 1";
            end
            "wait_ns": begin
                if (count != 2 || !parse_decimal(words[1], number))
                    return "expects a time in ns";
                estimate += real'(number);
            end
            "reset": begin
                if (count != 3 || !(words[1] == "core" || words[1] == "mod" || words[1] == "fab")
                    || !parse_decimal(words[2], number))
                    return "expects core, mod or fab and a time in ns";
                estimate += real'(number);
            end
            "ready": begin
                if (!((count == 2 && (words[1] == "on" || words[1] == "off"))
                      || (count == 3 && words[1] == "random" && parse_decimal(words[2], number) && number <= 100)))
                    return "expects on, off or random and a percentage";
            end
            "expect_symbols", "expect_samples": begin
                int fd;
                if (count != 2)
                    return "expects a file";
                fd = $fopen(case_file(words[1]), "r");
                if (fd == 0)
                    return "cannot open the file";
                $fclose(fd);
            end
            default: return "unknown command";
        endcase
        return "";
    endfunction

    task automatic load_script();
        int    fd;
        int    number;
        string line;
        string words[$];
        string fault;
        real   estimate;
        real   period_ns;
        bit    ended;
        fd = $fopen({case_dir, "/script.txt"}, "r");
        if (fd == 0) begin
            report_error($sformatf("cannot open %s/script.txt", case_dir));
            finish_run();
        end
        number = 0;
        estimate = 0.0;
        period_ns = 16.276;
        ended = 1'b0;
        while (!$feof(fd)) begin
            line = "";
            if ($fgets(line, fd) == 0)
                break;
            number++;
            if (split_words(line, words) == 0 || words[0].getc(0) == 8'h23)
                continue;
            script_line = number;
            script_text = strip_comment(line, "\n");
            fault = check_command(words, estimate, period_ns);
            if (fault != "")
                script_error(fault);
            if (ended)
                script_error("command after end");
            if (words[0] == "end")
                ended = 1'b1;
            script_lines.push_back(line);
            script_numbers.push_back(number);
        end
        $fclose(fd);
        if (!ended) begin
            script_line = number;
            script_text = "";
            script_error("the script has no end command");
        end
        watchdog_ns = 2.0 * (estimate + 2000.0 * CORE_PERIOD) + 50000.0;
    endtask

    task automatic run_command(input string words[$]);
        logic [31:0] value;
        logic [31:0] last;
        longint      number;
        case (words[0])
            "mod_period_ps": begin
                void'(parse_decimal(words[1], number));
                set_mod_period(number);
            end
            "config": begin
                void'(parse_hex(words[1], 8, value));
                send_config(value, words[2] == "1");
            end
            "expect_status": begin
                logic [159:0] expected;
                logic [159:0] mask;
                void'(parse_hex(words[1], 4, value));
                for (int k = 0; k < 5; k++) begin
                    void'(parse_hex(words[2 + 2 * k], 8, expected[128 - 32 * k +: 32]));
                    void'(parse_hex(words[3 + 2 * k], 8, mask[128 - 32 * k +: 32]));
                end
                status_tag.push_back(value[15:0]);
                status_value.push_back(expected);
                status_mask.push_back(mask);
                status_seen.push_back(1'b0);
                status_line.push_back(script_line);
            end
            "start_mod": start_stream(case_file(words[1]));
            "hold_mod": begin
                stop_stream();
                step_off_edges();
                mod_rst_n = 1'b0;
                mod_clock_on = 1'b1;
            end
            "wait_samples": begin
                void'(parse_decimal(words[1], number));
                wait (samples_driven >= number || !stream_active);
                if (samples_driven < number)
                    script_error($sformatf("the stream ended after %0d samples", samples_driven));
            end
            "wait_stream": wait (!stream_active);
            "wait_ns": begin
                void'(parse_decimal(words[1], number));
                #(real'(number));
            end
            "wait_symbols": begin
                void'(parse_decimal(words[1], number));
                wait (symbols_received >= number);
            end
            "reset": begin
                void'(parse_decimal(words[2], number));
                pulse_reset(words[1], number);
            end
            "ready": begin
                if (words[1] == "on") begin
                    ready_mode = READY_ON;
                end else if (words[1] == "off") begin
                    ready_mode = READY_OFF;
                end else begin
                    void'(parse_decimal(words[2], number));
                    ready_mode = READY_RANDOM;
                    ready_percent = number;
                end
            end
            "expect_symbols": begin
                symbol_file = case_file(words[1]);
                load_words(symbol_file, 16, symbol_expected);
                symbols_zero = 1'b0;
                symbols_checked = 1'b1;
                symbol_epoch++;
                symbol_matches.push_back(0);
            end
            "expect_samples": begin
                sample_file = case_file(words[1]);
                load_words(sample_file, 17, sample_expected);
                samples_checked = 1'b1;
                sample_epoch++;
                sample_matches.push_back(0);
            end
            "test_mode": test_mode = (words[1] == "1");
            "expect_zero_symbols": begin
                symbols_checked = 1'b0;
                symbols_zero = 1'b1;
                symbol_epoch++;
                symbol_matches.push_back(0);
            end
            "expect_none": begin
                symbols_zero = 1'b0;
                symbols_checked = 1'b0;
                samples_checked = 1'b0;
                symbol_epoch++;
                symbol_matches.push_back(0);
                sample_epoch++;
                sample_matches.push_back(0);
            end
            "require_symbols", "require_samples": begin
                void'(parse_decimal(words[1], number));
                require_kind.push_back(words[0] == "require_symbols" ? 1 : 2);
                require_epoch.push_back(words[0] == "require_symbols" ? symbol_epoch : sample_epoch);
                require_count.push_back(number);
                require_line.push_back(script_line);
            end
            "figure": print_figure();
            "end": begin
                repeat (2000) @(posedge core_clk);
                final_checks();
                finish_run();
            end
            default: script_error("unknown command");
        endcase
    endtask

    // main sequence
    initial begin
        string words[$];
        symbol_matches.push_back(0);
        sample_matches.push_back(0);
        if (!$value$plusargs("case=%s", case_name)) begin
            report_error("no +case=NAME given");
            finish_run();
        end
        case_dir = {"tests/cases/", case_name};
        load_script();
        $display("case %s: %0d commands, watchdog at %0.0f ns", case_name, script_lines.size(), watchdog_ns);

        fork
            begin
                #(watchdog_ns);
                report_error($sformatf("watchdog: still at script line %0d \"%s\"", script_line, script_text));
                finish_run();
            end
        join_none

        // reset release off the clock edges
        fork
            begin
                repeat (20) @(posedge core_clk);
                #3.3;
                step_off_edges();
                core_rst_n = 1'b1;
            end
            begin
                repeat (20) @(posedge fab_clk);
                #6.1;
                step_off_edges();
                fab_rst_n = 1'b1;
            end
        join

        foreach (script_lines[i]) begin
            script_line = script_numbers[i];
            script_text = strip_comment(script_lines[i], "\n");
            void'(split_words(script_lines[i], words));
            run_command(words);
        end
    end

endmodule
