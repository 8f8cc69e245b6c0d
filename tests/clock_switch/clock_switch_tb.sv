`timescale 1ns / 1ps

module clock_switch_tb;

    localparam int ROOTS = 3;
    localparam real SCAN_HALF = 20.0;
    localparam real EDGE_SKEW = 0.5;
    localparam real WIDTH_TOLERANCE = 0.002;
    localparam real GATE_WINDOW = 0.1;
    localparam real CONTROL_SETTLE = 10.0;
    localparam real RANDOM_NS = 40000.0;
    localparam int MAX_REPORTED_ERRORS = 10;

    typedef enum {IDLE, FUNCTIONAL, SHIFT, CAPTURE} phase_t;

    // core_clk, mod_clk and fab_clk
    real func_period [ROOTS] = '{11.837, 16.276, 20.000};
    string root_name [ROOTS] = '{"core", "mod", "fab"};
    real func_high [ROOTS];
    real func_low [ROOTS];

    logic [ROOTS-1:0] func_clk = '0;
    logic             scan_clk = 1'b0;
    logic             scan_en = 1'b0;
    logic             test_mode = 1'b0;
    wire  [ROOTS-1:0] clk_out;

    genvar root;
    generate
        for (root = 0; root < ROOTS; root = root + 1) begin : g_root
            clock_switch u_switch (
                .func_clk  (func_clk[root]),
                .scan_clk  (scan_clk),
                .scan_en   (scan_en),
                .test_mode (test_mode),
                .clk_out   (clk_out[root])
            );
        end
    endgenerate

    // run state
    phase_t phase = IDLE;
    bit     checking = 1'b0;
    int     error_count = 0;
    int     phase_errors [phase_t];
    bit     [ROOTS-1:0] free_run = '0;
    bit     [ROOTS-1:0] clock_busy = '0;
    real    next_func_rise [ROOTS];
    real    last_func_rise [ROOTS];
    real    last_func_fall [ROOTS];
    real    last_scan_rise = -1.0e9;
    real    last_scan_fall = -1.0e9;
    real    last_out_edge [ROOTS];
    int     out_rises [ROOTS];
    int     func_rises [ROOTS];
    int     control_toggles = 0;

    task automatic report_error(input string text);
        error_count++;
        if (!phase_errors.exists(phase))
            phase_errors[phase] = 0;
        phase_errors[phase]++;
        if (phase_errors[phase] <= MAX_REPORTED_ERRORS)
            $error("%0.3f ns %s", $realtime, text);
    endtask

    function automatic real min_width(input int index);
        if (phase == SHIFT)
            return SCAN_HALF;
        return (func_high[index] < func_low[index]) ? func_high[index] : func_low[index];
    endfunction

    // clock sources
    task automatic run_func_clock(input int index);
        forever begin
            wait (free_run[index]);
            clock_busy[index] = 1'b1;
            while (free_run[index]) begin
                func_clk[index] = 1'b1;
                next_func_rise[index] = $realtime + func_high[index] + func_low[index];
                #(func_high[index]);
                func_clk[index] = 1'b0;
                #(func_low[index]);
            end
            clock_busy[index] = 1'b0;
        end
    endtask

    task automatic pulse_func(input int index);
        func_clk[index] = 1'b1;
        #(func_high[index]);
        func_clk[index] = 1'b0;
        #(func_low[index]);
    endtask

    task automatic pulse_scan();
        scan_clk = 1'b1;
        #(SCAN_HALF);
        scan_clk = 1'b0;
        #(SCAN_HALF);
    endtask

    task automatic stop_func_clocks();
        free_run = '0;
        wait (clock_busy == '0);
    endtask

    always @(scan_clk)
        if (scan_clk)
            last_scan_rise = $realtime;
        else
            last_scan_fall = $realtime;

    // output pulses
    generate
        for (root = 0; root < ROOTS; root = root + 1) begin : g_watch
            always @(func_clk[root])
                if (func_clk[root])
                    last_func_rise[root] = $realtime;
                else
                    last_func_fall[root] = $realtime;

            always @(clk_out[root]) begin
                real width;
                real source_edge;
                logic source_level;
                width = $realtime - last_out_edge[root];
                last_out_edge[root] = $realtime;
                if (checking) begin
                    if (phase == SHIFT) begin
                        source_level = scan_clk;
                        source_edge = clk_out[root] ? last_scan_rise : last_scan_fall;
                    end else begin
                        source_level = func_clk[root];
                        source_edge = clk_out[root] ? last_func_rise[root] : last_func_fall[root];
                    end
                    if ($isunknown(clk_out[root]))
                        report_error($sformatf("%s output is %b", root_name[root], clk_out[root]));
                    else begin
                        if (width < min_width(root) - WIDTH_TOLERANCE)
                            report_error($sformatf("%s output %s pulse of %0.3f ns, shorter than %0.3f ns",
                                                   root_name[root], clk_out[root] ? "low" : "high", width,
                                                   min_width(root)));
                        if (source_level !== clk_out[root] || $realtime - source_edge > EDGE_SKEW)
                            report_error($sformatf("%s output went %b in phase %s with no matching source edge",
                                                   root_name[root], clk_out[root], phase.name()));
                    end
                    if (clk_out[root] === 1'b1)
                        out_rises[root]++;
                end
            end

            // in functional phases each rising edge passes exactly when the switch selects the functional clock
            always @(posedge func_clk[root]) begin
                logic expected;
                if (checking && phase == FUNCTIONAL) begin
                    func_rises[root]++;
                    expected = !(test_mode && scan_en);
                    #(GATE_WINDOW / 2.0);
                    if (clk_out[root] !== expected)
                        report_error($sformatf("%s output is %b at a functional rising edge, expected %b",
                                               root_name[root], clk_out[root], expected));
                end
            end
        end
    endgenerate

    // Controls change at least 0.1 ns from a rising edge, outside the gate latch's setup and hold
    // window, where the zero-delay cell models would race.
    function automatic bit near_rising_edge();
        for (int index = 0; index < ROOTS; index++) begin
            if (!clock_busy[index])
                continue;
            if ($realtime - last_func_rise[index] < GATE_WINDOW || next_func_rise[index] - $realtime < GATE_WINDOW)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    task automatic toggle_controls(input bit test_mode_too, input real duration);
        real stop_time;
        stop_time = $realtime + duration;
        while ($realtime < stop_time) begin
            #($urandom_range(1, 60000) / 1000.0);
            while (near_rising_edge())
                #(GATE_WINDOW * 2.0);
            case (test_mode_too ? $urandom_range(0, 2) : 1)
                0: test_mode = ~test_mode;
                1: scan_en = ~scan_en;
                default: begin
                    test_mode = ~test_mode;
                    scan_en = ~scan_en;
                end
            endcase
            control_toggles++;
        end
    endtask

    task automatic clear_counts();
        for (int index = 0; index < ROOTS; index++) begin
            out_rises[index] = 0;
            func_rises[index] = 0;
        end
    endtask

    task automatic expect_pulses(input string window, input int expected [ROOTS]);
        for (int index = 0; index < ROOTS; index++) begin
            if (out_rises[index] != expected[index])
                report_error($sformatf("%s: %s output gave %0d pulses, expected %0d",
                                       window, root_name[index], out_rises[index], expected[index]));
        end
    endtask

    // functional mode with random controls
    task automatic functional_run(input bit scan_running, input string label);
        phase = FUNCTIONAL;
        clear_counts();
        for (int index = 0; index < ROOTS; index++)
            fork
                automatic int start_index = index;
                begin
                    #($urandom_range(0, 20000) / 1000.0);
                    free_run[start_index] = 1'b1;
                end
            join_none
        #(25.0);
        if (scan_running)
            fork
                while (phase == FUNCTIONAL)
                    pulse_scan();
            join_none
        toggle_controls(!scan_running, RANDOM_NS);
        stop_func_clocks();
        wait (scan_clk == 1'b0);
        test_mode = 1'b0;
        scan_en = 1'b0;
        #(CONTROL_SETTLE);
        phase = IDLE;
        wait (scan_clk == 1'b0);
        #(SCAN_HALF * 2.0);
        for (int index = 0; index < ROOTS; index++)
            $display("%s: %s passed %0d of %0d functional rising edges",
                     label, root_name[index], out_rises[index], func_rises[index]);
    endtask

    // scan shift and capture under the tester's rule
    task automatic shift_window(input int pulses);
        int expected [ROOTS];
        phase = SHIFT;
        clear_counts();
        free_run = '1;
        repeat (pulses)
            pulse_scan();
        stop_func_clocks();
        #(CONTROL_SETTLE);
        expected = '{default: pulses};
        expect_pulses($sformatf("shift of %0d", pulses), expected);
    endtask

    task automatic capture_window(input int pulses, input bit together);
        int expected [ROOTS];
        phase = CAPTURE;
        clear_counts();
        if (together) begin
            repeat (pulses)
                fork
                    pulse_func(0);
                    pulse_func(1);
                    pulse_func(2);
                join
        end else begin
            for (int index = 0; index < ROOTS; index++)
                repeat (pulses)
                    pulse_func(index);
        end

        // the scan gate is closed here and passes nothing
        pulse_scan();
        #(CONTROL_SETTLE);
        expected = '{default: pulses};
        expect_pulses($sformatf("capture of %0d%s", pulses, together ? " on all roots" : ""), expected);
    endtask

    task automatic test_run();
        int shift_pulses [4] = '{6, 9, 4, 7};
        int capture_pulses [3] = '{1, 1, 2};
        bit capture_together [3] = '{1'b0, 1'b1, 1'b0};
        phase = IDLE;
        test_mode = 1'b1;
        #(CONTROL_SETTLE);
        scan_en = 1'b1;
        #(CONTROL_SETTLE);
        for (int round = 0; round < 3; round++) begin
            shift_window(shift_pulses[round]);
            scan_en = 1'b0;
            #(CONTROL_SETTLE);
            capture_window(capture_pulses[round], capture_together[round]);
            scan_en = 1'b1;
            #(CONTROL_SETTLE);
        end
        shift_window(shift_pulses[3]);
        phase = IDLE;
        scan_en = 1'b0;
        #(CONTROL_SETTLE);
        test_mode = 1'b0;
        #(CONTROL_SETTLE);
        $display("test mode: 4 shift and 3 capture windows on each root");
    endtask

    initial begin
        fork
            run_func_clock(0);
            run_func_clock(1);
            run_func_clock(2);
        join_none
        for (int index = 0; index < ROOTS; index++) begin
            func_high[index] = $floor(func_period[index] * 500.0 + 0.5) / 1000.0;
            func_low[index] = func_period[index] - func_high[index];
            last_func_rise[index] = -1.0e9;
            last_func_fall[index] = -1.0e9;
            next_func_rise[index] = -1.0e9;
            last_out_edge[index] = 0.0;
        end

        #(CONTROL_SETTLE);
        checking = 1'b1;

        functional_run(1'b0, "test_mode and scan_en random");
        functional_run(1'b1, "scan_en random under scan_clk");
        test_run();

        $display("%0d control changes", control_toggles);
        foreach (phase_errors[name])
            $display("%0d errors in phase %s", phase_errors[name], name.name());
        if (error_count == 0)
            $display("CLOCK SWITCH PASS");
        else
            $display("CLOCK SWITCH FAIL: %0d errors", error_count);
        $finish;
    end

    initial begin
        #(4.0 * RANDOM_NS + 20000.0);
        $fatal(1, "watchdog: the run did not end");
    end

endmodule
