`timescale 1ns / 1ps

module scan_capture_tb;

    localparam real SCAN_PERIOD = 40.0;
    localparam real CAPTURE_WIDTH = 20.0;
    localparam int MARGIN = 16;
    localparam int DOMAINS = 3;
    localparam int CASES = 4;
    localparam int MAX_REPORTED_ERRORS = 10;
    localparam string DOMAIN_NAME [DOMAINS] = '{"core_clk", "mod_clk", "fab_clk"};
    // each domain alone, then all three
    localparam bit [DOMAINS-1:0] CASE_CLOCKS [CASES] = '{3'b001, 3'b010, 3'b100, 3'b111};

    logic               scan_clk = 1'b0;
    logic [DOMAINS-1:0] func_clk = '0;
    logic               scan_en = 1'b1;
    logic [7:0]         scan_in = 8'h00;
    logic [3:0]         mod_data_i = 4'h0;
    logic [3:0]         mod_data_q = 4'h0;
    logic [31:0]        s_axis_tdata = 32'h0000_0000;
    logic               s_axis_tvalid = 1'b0;
    logic               s_axis_tlast = 1'b0;
    logic               m_axis_tready = 1'b0;
    wire  [7:0]         scan_out;
    wire                s_axis_tready;
    wire  [31:0]        m_axis_tdata;
    wire                m_axis_tvalid;
    wire                m_axis_tlast;

    // test mode, resets released at the pins
    unzha_rake dut (
        .mod_clk       (func_clk[1]),
        .mod_data_i    (mod_data_i),
        .mod_data_q    (mod_data_q),
        .fab_clk       (func_clk[2]),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .core_clk      (func_clk[0]),
        .core_rst_n    (1'b1),
        .mod_rst_n     (1'b1),
        .fab_rst_n     (1'b1),
        .scan_clk      (scan_clk),
        .scan_en       (scan_en),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    bit capturing = 1'b0;

    `include "scan_capture_taps.svh"

    localparam int LOAD_CYCLES = MAX_FLOPS + MARGIN;

    bit    sent [CHAIN_COUNT][LOAD_CYCLES];
    logic  loaded [CHAIN_COUNT][MAX_FLOPS];
    logic  expected [CHAIN_COUNT][MAX_FLOPS];
    logic  opened [CHAIN_COUNT][MAX_FLOPS];
    string case_name [CASES];
    int    clocked [CASES];
    int    closed [CASES];
    int    changed [CASES];
    int    unknown [CASES];
    int    unloaded [CASES][CHAIN_COUNT];
    int    unloaded_wrong [CASES][CHAIN_COUNT];
    int    captured_wrong [CASES];
    int    edges_wrong [CASES];
    int    case_errors [CASES];
    int    load_errors = 0;
    int    error_count = 0;

    task automatic report(input int index, input string text);
        error_count++;
        case_errors[index]++;
        if (case_errors[index] <= MAX_REPORTED_ERRORS)
            $error("%s: %s", case_name[index], text);
    endtask

    // one shift cycle, with scan_in set and scan_out read in the low phase
    task automatic shift_cycle(input logic [7:0] bits, output logic [7:0] seen);
        #(SCAN_PERIOD / 4.0) scan_in = bits;
        seen = scan_out;
        #(SCAN_PERIOD / 4.0) scan_clk = 1'b1;
        #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    endtask

    // Shifts a new pattern in while the last capture, if any, comes out at scan_out. The last
    // flop of a chain comes out first.
    task automatic load(input int unload_case);
        logic [7:0] bits;
        logic [7:0] seen;

        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            for (int cycle = 0; cycle < LOAD_CYCLES; cycle++)
                sent[chain][cycle] = $urandom_range(0, 1);
        for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAIN_COUNT; chain++)
                bits[chain] = sent[chain][cycle];
            shift_cycle(bits, seen);
            if (unload_case >= 0)
                for (int chain = 0; chain < CHAIN_COUNT; chain++)
                    if (cycle < CHAIN_FLOPS[chain]) begin
                        int position = CHAIN_FLOPS[chain] - 1 - cycle;
                        unloaded[unload_case][chain]++;
                        if (seen[chain] !== expected[chain][position]) begin
                            unloaded_wrong[unload_case][chain]++;
                            report(unload_case, $sformatf("chain %0d, flop %0d %s unloaded as %b, %b expected",
                                                          chain, position, FLOP_NAME[chain][position], seen[chain],
                                                          expected[chain][position]));
                        end
                    end
        end

        #(SCAN_PERIOD);
        read_flops();
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            for (int position = 0; position < CHAIN_FLOPS[chain]; position++) begin
                loaded[chain][position] = flop_state[chain][position];
                if (loaded[chain][position] !== sent[chain][LOAD_CYCLES - 1 - position]) begin
                    error_count++;
                    load_errors++;
                    if (load_errors <= MAX_REPORTED_ERRORS)
                        $error("chain %0d, flop %0d loaded %b where %b was sent", chain, position,
                               loaded[chain][position], sent[chain][LOAD_CYCLES - 1 - position]);
                end
            end
    endtask

    task automatic capture(input int index, input int pulses, input int flip_chain, input int flip_position);
        bit [DOMAINS-1:0] pulsed = CASE_CLOCKS[index];

        // functional inputs held through the capture
        mod_data_i = $urandom;
        mod_data_q = $urandom;
        s_axis_tdata = $urandom;
        s_axis_tvalid = $urandom;
        s_axis_tlast = $urandom;
        m_axis_tready = $urandom;

        // Drop scan_en with every clock low, then take the next state from the flops' own inputs
        // and clock gates before any clock moves.
        scan_en = 1'b0;
        #(SCAN_PERIOD);
        read_flops();
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            for (int position = 0; position < CHAIN_FLOPS[chain]; position++) begin
                int domain = FLOP_DOMAIN[chain][position];
                if (flop_state[chain][position] !== loaded[chain][position])
                    report(index, $sformatf("chain %0d, flop %0d changed to %b when scan_en fell", chain, position,
                                            flop_state[chain][position]));
                if (flop_released[chain][position] !== 1'b1)
                    report(index, $sformatf("chain %0d, flop %0d is held by its reset or set (%b)", chain, position,
                                            flop_released[chain][position]));
                opened[chain][position] = pulsed[domain] ? flop_enable[chain][position] : 1'b0;
                if (!pulsed[domain]) begin
                    expected[chain][position] = loaded[chain][position];
                end else if (opened[chain][position] === 1'b1) begin
                    clocked[index]++;
                    expected[chain][position] = flop_data[chain][position];
                end else if (opened[chain][position] === 1'b0) begin
                    closed[index]++;
                    expected[chain][position] = loaded[chain][position];
                end else begin
                    expected[chain][position] = 1'bx;
                end
                // An SRAM output is unknown after the load unless its last shift cycle read it.
                if (expected[chain][position] === 1'bx && FLOP_READS_MEMORY[chain][position])
                    unknown[index]++;
                else if (expected[chain][position] === 1'bx)
                    report(index, $sformatf("chain %0d, flop %0d %s has no known next state, data %b, clock gate %b",
                                            chain, position, FLOP_NAME[chain][position],
                                            flop_data[chain][position], opened[chain][position]));
                else if (expected[chain][position] !== loaded[chain][position])
                    changed[index]++;
                flop_edges[chain][position] = 0;
            end
        if (flip_chain >= 0) begin
            expected[flip_chain][flip_position] = (expected[flip_chain][flip_position] === 1'b0);
            $display("%s: expected bit of chain %0d, flop %0d flipped to %b", case_name[index], flip_chain,
                     flip_position, expected[flip_chain][flip_position]);
        end

        // pulse
        capturing = 1'b1;
        repeat (pulses) begin
            #(SCAN_PERIOD / 2.0) func_clk = pulsed;
            #(CAPTURE_WIDTH) func_clk = '0;
        end
        #(SCAN_PERIOD);
        capturing = 1'b0;
        read_flops();
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            for (int position = 0; position < CHAIN_FLOPS[chain]; position++) begin
                if (flop_edges[chain][position] != (opened[chain][position] === 1'b1)) begin
                    edges_wrong[index]++;
                    report(index, $sformatf("chain %0d, flop %0d saw %0d clock edges, its clock gate enable was %b",
                                            chain, position, flop_edges[chain][position], opened[chain][position]));
                end
                if (flop_state[chain][position] !== expected[chain][position]) begin
                    captured_wrong[index]++;
                    report(index, $sformatf("chain %0d, flop %0d holds %b after capture, %b expected", chain,
                                            position, flop_state[chain][position], expected[chain][position]));
                end
            end

        scan_en = 1'b1;
        #(SCAN_PERIOD);
    endtask

    int patterns = 4;
    int pulses = 1;
    int flip_chain = -1;
    int flip_position = 0;
    int last_case = -1;

    initial begin
        void'($value$plusargs("patterns=%d", patterns));
        void'($value$plusargs("pulses=%d", pulses));
        if ($value$plusargs("flip_chain=%d", flip_chain))
            void'($value$plusargs("flip_position=%d", flip_position));
        if (CHAIN_COUNT != $bits(scan_out)) begin
            $error("%0d chains in the chain file for %0d scan outputs", CHAIN_COUNT, $bits(scan_out));
            error_count++;
        end
        if (flip_chain >= CHAIN_COUNT || flip_position < 0
                || (flip_chain >= 0 && flip_position >= CHAIN_FLOPS[flip_chain])) begin
            $error("no flop %0d in chain %0d to flip", flip_position, flip_chain);
            error_count++;
            flip_chain = -1;
        end
        if (patterns < 1) begin
            $error("%0d patterns a case", patterns);
            error_count++;
        end
        if (pulses != 1)
            $display("%0d capture pulses in every capture", pulses);
        for (int index = 0; index < CASES; index++)
            for (int domain = 0; domain < DOMAINS; domain++)
                if (CASE_CLOCKS[index][domain])
                    case_name[index] = (case_name[index] == "") ? DOMAIN_NAME[domain]
                                                                : {case_name[index], "+", DOMAIN_NAME[domain]};

        fill_memories();
        #(SCAN_PERIOD);
        for (int index = 0; index < CASES; index++)
            repeat (patterns) begin
                load(last_case);
                capture(index, pulses, flip_chain, flip_position);
                last_case = index;
            end
        load(last_case);

        for (int index = 0; index < CASES; index++) begin
            $display("case %s: %0d patterns, flops clocked %0d times and held by a closed clock gate %0d times, %0d bits to change, %0d unknown behind SRAM outputs",
                     case_name[index], patterns, clocked[index], closed[index], changed[index], unknown[index]);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                $display("case %s: chain %0d, %0d bits unloaded, %0d wrong", case_name[index], chain,
                         unloaded[index][chain], unloaded_wrong[index][chain]);
                if (unloaded[index][chain] != patterns * CHAIN_FLOPS[chain]) begin
                    $error("case %s: chain %0d unloaded %0d bits of %0d", case_name[index], chain,
                           unloaded[index][chain], patterns * CHAIN_FLOPS[chain]);
                    error_count++;
                end
            end
            $display("case %s: %0d flops wrong after capture, %0d with a wrong edge count, %0d errors",
                     case_name[index], captured_wrong[index], edges_wrong[index], case_errors[index]);
        end
        $display("%0d loads, %0d flops loaded wrong", CASES * patterns + 1, load_errors);
        if (error_count == 0)
            $display("SCAN CAPTURE PASS");
        else
            $display("SCAN CAPTURE FAIL: %0d errors", error_count);
        $finish;
    end

endmodule
