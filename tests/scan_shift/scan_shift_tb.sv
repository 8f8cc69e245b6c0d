`timescale 1ns / 1ps

module scan_shift_tb;

    localparam real SCAN_PERIOD = 40.0;
    localparam int MARGIN = 64;
    localparam int TAP_CHECKS = 16;
    localparam int MAX_REPORTED_ERRORS = 10;

    logic       scan_clk = 1'b0;
    logic [7:0] scan_in = 8'h00;
    wire  [7:0] scan_out;
    wire        s_axis_tready;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;

    // shift mode, functional clocks held low, resets released
    unzha_rake dut (
        .mod_clk       (1'b0),
        .mod_data_i    (4'h0),
        .mod_data_q    (4'h0),
        .fab_clk       (1'b0),
        .s_axis_tdata  (32'h0000_0000),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (1'b0),
        .core_clk      (1'b0),
        .core_rst_n    (1'b1),
        .mod_rst_n     (1'b1),
        .fab_rst_n     (1'b1),
        .scan_clk      (scan_clk),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    `include "scan_taps.svh"

    localparam int FILL_CYCLES = MAX_FLOPS + MARGIN;
    localparam int SHIFT_CYCLES = 2 * FILL_CYCLES;

    bit sent [CHAIN_COUNT][SHIFT_CYCLES];
    int driven [CHAIN_COUNT];
    int observed [CHAIN_COUNT];
    int compared [CHAIN_COUNT];
    int mismatches [CHAIN_COUNT];
    int error_count = 0;

    // pattern
    initial begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++)
                sent[chain][cycle] = $urandom_range(0, 1);
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            scan_in[chain] = sent[chain][0];
    end

    // Each chain's input moves just after the edge reaches its first flop, and its output is read
    // as the edge reaches its last flop. The unit-delay trees are far deeper than the 1 ns steps of
    // the cells, so timing both from the scan_clk port would race at the first flop.
    for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
        always @(posedge first_clock[chain]) begin
            driven[chain]++;
            if (driven[chain] < SHIFT_CYCLES)
                scan_in[chain] <= #2 sent[chain][driven[chain]];
        end

        always @(posedge last_clock[chain]) begin
            if (observed[chain] >= CHAIN_FLOPS[chain]) begin
                compared[chain]++;
                if (scan_out[chain] !== sent[chain][observed[chain] - CHAIN_FLOPS[chain]]) begin
                    mismatches[chain]++;
                    error_count++;
                    if (mismatches[chain] <= MAX_REPORTED_ERRORS)
                        $error("chain %0d, shift cycle %0d: scan_out is %b, %b was sent %0d cycles before",
                               chain, observed[chain], scan_out[chain],
                               sent[chain][observed[chain] - CHAIN_FLOPS[chain]], CHAIN_FLOPS[chain]);
                end
            end
            observed[chain]++;
        end
    end

    task automatic shift(input int cycles);
        repeat (cycles) begin
            #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
        end
    endtask

    // Flop p of a chain holds the bit sent p + 1 cycles before the last edge.
    int tap_readings [CHAIN_COUNT];
    int tap_errors [CHAIN_COUNT];

    task automatic check_taps(input int cycles);
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            for (int position = 0; position < CHAIN_FLOPS[chain]; position++) begin
                tap_readings[chain]++;
                if (tap[chain][position] !== sent[chain][cycles - 1 - position]) begin
                    tap_errors[chain]++;
                    error_count++;
                    if (tap_errors[chain] <= MAX_REPORTED_ERRORS)
                        $error("chain %0d, flop %0d holds %b after %0d cycles, %b was sent there",
                               chain, position, tap[chain][position], cycles,
                               sent[chain][cycles - 1 - position]);
                end
            end
    endtask

    int balance_limit = 2;
    int shortest;
    int longest;

    initial begin
        void'($value$plusargs("balance=%d", balance_limit));
        if (CHAIN_COUNT != $bits(scan_out)) begin
            $error("%0d chains in the chain file for %0d scan outputs", CHAIN_COUNT, $bits(scan_out));
            error_count++;
        end

        // balance
        shortest = CHAIN_FLOPS[0];
        longest = CHAIN_FLOPS[0];
        for (int chain = 1; chain < CHAIN_COUNT; chain++) begin
            shortest = (CHAIN_FLOPS[chain] < shortest) ? CHAIN_FLOPS[chain] : shortest;
            longest = (CHAIN_FLOPS[chain] > longest) ? CHAIN_FLOPS[chain] : longest;
        end
        $display("chain lengths from %0d to %0d flops, %0d apart, limit %0d", shortest, longest,
                 longest - shortest, balance_limit);
        if (longest - shortest > balance_limit) begin
            $error("chains differ by %0d flops, more than %0d", longest - shortest, balance_limit);
            error_count++;
        end

        // fill
        // The last cycles of the fill stop the clock after each edge and compare every flop. Two
        // swapped flops show only where their bits differ, so one reading would miss half of them.
        #(SCAN_PERIOD);
        shift(FILL_CYCLES - TAP_CHECKS);
        for (int cycles = FILL_CYCLES - TAP_CHECKS + 1; cycles <= FILL_CYCLES; cycles++) begin
            shift(1);
            #(5 * SCAN_PERIOD);
            check_taps(cycles);
        end
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            $display("chain %0d: %0d of %0d flop readings right over the last %0d fill cycles", chain,
                     tap_readings[chain] - tap_errors[chain], tap_readings[chain], TAP_CHECKS);

        // flush
        shift(FILL_CYCLES);
        #(5 * SCAN_PERIOD);

        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $display("chain %0d: %0d flops, %0d lockup latches, %0d and %0d edges at its ends, %0d bits compared, %0d wrong",
                     chain, CHAIN_FLOPS[chain], CHAIN_LOCKUPS[chain], driven[chain], observed[chain],
                     compared[chain], mismatches[chain]);
            if (driven[chain] != SHIFT_CYCLES || observed[chain] != SHIFT_CYCLES
                    || compared[chain] != SHIFT_CYCLES - CHAIN_FLOPS[chain]
                    || tap_readings[chain] != TAP_CHECKS * CHAIN_FLOPS[chain]) begin
                $error("chain %0d: the clock reached its ends %0d and %0d times in %0d cycles", chain,
                       driven[chain], observed[chain], SHIFT_CYCLES);
                error_count++;
            end
        end

        if (error_count == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL: %0d errors", error_count);
        $finish;
    end

endmodule
