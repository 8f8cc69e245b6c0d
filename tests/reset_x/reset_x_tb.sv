`timescale 1ns / 1ps

module reset_x_tb;

    localparam int RESET_CYCLES = 20;
    localparam int SETTLE_CYCLES = 200;
    localparam int WATCH_CYCLES = 600;
    localparam int MAX_REPORTED_ERRORS = 10;
    localparam int CORE = 0;
    localparam int MOD = 1;
    localparam int FAB = 2;

    // clocks and resets of the core, mod and fab domains
    real   period [3] = '{11.837, 16.276, 20.000};
    string reset_name [3] = '{"core_rst_n", "mod_rst_n", "fab_rst_n"};
    logic [2:0] clk = 3'b000;
    logic [2:0] rst_n = 3'b000;

    logic [3:0]  mod_data_i = 4'h0;
    logic [3:0]  mod_data_q = 4'h0;
    wire         s_axis_tready;
    wire  [31:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    wire  [7:0]  scan_out;

    unzha_rake dut (
        .mod_clk       (clk[MOD]),
        .mod_data_i    (mod_data_i),
        .mod_data_q    (mod_data_q),
        .fab_clk       (clk[FAB]),
        .s_axis_tdata  (32'h0000_0000),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (1'b1),
        .core_clk      (clk[CORE]),
        .core_rst_n    (rst_n[CORE]),
        .mod_rst_n     (rst_n[MOD]),
        .fab_rst_n     (rst_n[FAB]),
        .scan_clk      (1'b0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    always #(period[CORE] / 2.0) clk[CORE] = ~clk[CORE];
    always #(period[MOD] / 2.0) clk[MOD] = ~clk[MOD];
    always #(period[FAB] / 2.0) clk[FAB] = ~clk[FAB];

    // modulator input keeps toggling, with known values
    always @(posedge clk[MOD]) begin
        mod_data_i <= #1 $urandom_range(0, 15);
        mod_data_q <= #1 $urandom_range(0, 15);
    end

    // output checks
    bit    watching = 1'b0;
    string stage = "";
    int    error_count = 0;
    int    stage_errors = 0;
    int    samples = 0;

    wire [10:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out};

    task automatic check_outputs();
        string problem;
        problem = "";
        if ($isunknown(control))
            problem = "a control output is X or Z";
        if (m_axis_tvalid === 1'b1)
            problem = {problem, (problem == "") ? "" : ", ", "m_axis_tvalid is high"};
        samples++;
        if (problem != "") begin
            error_count++;
            stage_errors++;
            if (stage_errors <= MAX_REPORTED_ERRORS)
                $error("%0.3f ns, %s: %s (s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, scan_out %b)",
                       $realtime, stage, problem, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out);
        end
    endtask

    always @(control)
        if (watching)
            check_outputs();

    always @(negedge clk[FAB])
        if (watching)
            check_outputs();

    task automatic release_reset(input int domain);
        repeat (RESET_CYCLES) @(posedge clk[domain]);
        @(negedge clk[domain]);
        rst_n[domain] = 1'b1;
    endtask

    // a reset pin alone is asserted at a random point of its clock
    task automatic pulse_reset(input int domain);
        #($urandom_range(1, 9999) / 1000.0);
        rst_n[domain] = 1'b0;
        release_reset(domain);
    endtask

    task automatic settle_and_watch(input string name);
        stage = name;
        stage_errors = 0;
        samples = 0;
        repeat (SETTLE_CYCLES) @(posedge clk[CORE]);
        watching = 1'b1;
        check_outputs();
        repeat (WATCH_CYCLES - SETTLE_CYCLES) @(posedge clk[CORE]);
        watching = 1'b0;
        $display("%s: %0d samples from %0d to %0d core cycles after release, %0d errors",
                 name, samples, SETTLE_CYCLES, WATCH_CYCLES, stage_errors);
    endtask

    initial begin
        // all three resets from time 0, each released after 20 cycles of its clock
        fork
            release_reset(CORE);
            release_reset(MOD);
            release_reset(FAB);
        join
        settle_and_watch("power-on reset");

        for (int domain = CORE; domain <= FAB; domain++) begin
            pulse_reset(domain);
            settle_and_watch({reset_name[domain], " alone"});
        end

        if (error_count == 0)
            $display("RESET X PASS");
        else
            $display("RESET X FAIL: %0d errors", error_count);
        $finish;
    end

endmodule
