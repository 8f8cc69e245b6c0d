`timescale 1ns / 1ps

module cic_gate_enable_tb;

    localparam real PERIOD = 16.276;
    localparam int UNITS = 2;
    localparam int RESET_CYCLES = 5;
    localparam int SHARED_CYCLES = 16;
    localparam int WATCH_CYCLES = 720;
    localparam int MIN_OUTPUTS = 25;
    localparam int MAX_REPORTED_ERRORS = 10;
    // The two switches lie an even number of cycles apart, so that the half-band takes its
    // inputs in the same phase, and not a multiple of 12 apart, so that a CIC that ran in UMTS
    // decimates in another phase.
    localparam int SWITCH_CYCLE [UNITS] = '{40, 58};

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic [UNITS-1:0] gsm_mode = '0;
    logic [3:0]       data_i [UNITS];
    logic [3:0]       data_q [UNITS];
    wire  [UNITS-1:0] out_valid;
    wire  [23:0]      out_data [UNITS];

    for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
        front_decimator dut (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_enable (1'b0),
            .gsm_mode    (gsm_mode[unit]),
            .data_i      (data_i[unit]),
            .data_q      (data_q[unit]),
            .out_valid   (out_valid[unit]),
            .out_data    (out_data[unit])
        );
    end

    always #(PERIOD / 2.0) clk = ~clk;

    // samples from SHARED_CYCLES before each switch on, the same for both units
    logic [7:0]  shared [SHARED_CYCLES + WATCH_CYCLES];
    logic        trace_valid [UNITS][WATCH_CYCLES];
    logic [23:0] trace_data [UNITS][WATCH_CYCLES];
    int          error_count = 0;

    task automatic report(input string text);
        error_count++;
        if (error_count <= MAX_REPORTED_ERRORS)
            $error("%s", text);
    endtask

    int last_cycle;
    int relative;
    int outputs = 0;
    int nonzero = 0;

    initial begin
        foreach (shared[index])
            shared[index] = $urandom;
        foreach (data_i[unit]) begin
            data_i[unit] = 4'h0;
            data_q[unit] = 4'h0;
        end
        last_cycle = 0;
        foreach (SWITCH_CYCLE[unit])
            last_cycle = (SWITCH_CYCLE[unit] > last_cycle) ? SWITCH_CYCLE[unit] : last_cycle;
        last_cycle += WATCH_CYCLES;

        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // UMTS with samples of its own, then GSM with the shared samples
        for (int cycle = 0; cycle < last_cycle; cycle++) begin
            @(posedge clk);
            #1;
            for (int unit = 0; unit < UNITS; unit++) begin
                relative = cycle - SWITCH_CYCLE[unit];
                gsm_mode[unit] = (relative >= 0);
                if (relative >= -SHARED_CYCLES && relative < WATCH_CYCLES)
                    {data_i[unit], data_q[unit]} = shared[relative + SHARED_CYCLES];
                else
                    {data_i[unit], data_q[unit]} = $urandom;
            end
            @(negedge clk);
            for (int unit = 0; unit < UNITS; unit++) begin
                relative = cycle - SWITCH_CYCLE[unit];
                if (relative >= 0 && relative < WATCH_CYCLES) begin
                    trace_valid[unit][relative] = out_valid[unit];
                    trace_data[unit][relative] = out_data[unit];
                end
            end
        end

        // both units hold the same state at their switch, so they must agree on every cycle after it
        for (relative = 0; relative < WATCH_CYCLES; relative++) begin
            if (trace_valid[0][relative] !== 1'b0 && trace_valid[0][relative] !== 1'b1)
                report($sformatf("cycle %0d after the switch: out_valid is %b", relative, trace_valid[0][relative]));
            if (trace_valid[0][relative] === 1'b1) begin
                outputs++;
                if (trace_data[0][relative] != 24'd0)
                    nonzero++;
            end
            for (int unit = 1; unit < UNITS; unit++)
                if (trace_valid[unit][relative] !== trace_valid[0][relative]
                        || trace_data[unit][relative] !== trace_data[0][relative])
                    report($sformatf("cycle %0d after the switch: switched at cycle %0d gives %b %h, at cycle %0d %b %h",
                                     relative, SWITCH_CYCLE[0], trace_valid[0][relative], trace_data[0][relative],
                                     SWITCH_CYCLE[unit], trace_valid[unit][relative], trace_data[unit][relative]));
        end

        // a CIC that never runs would also agree
        if (outputs < MIN_OUTPUTS)
            report($sformatf("%0d outputs in %0d GSM cycles, at least %0d expected", outputs, WATCH_CYCLES, MIN_OUTPUTS));
        if (nonzero == 0)
            report("every GSM output is zero");

        $display("switches at cycles %0d and %0d, %0d GSM cycles compared, %0d outputs of which %0d nonzero, %0d errors",
                 SWITCH_CYCLE[0], SWITCH_CYCLE[1], WATCH_CYCLES, outputs, nonzero, error_count);
        if (error_count == 0)
            $display("CIC GATE ENABLE PASS");
        else
            $display("CIC GATE ENABLE FAIL: %0d errors", error_count);
        $finish;
    end

endmodule
