`timescale 1ns / 1ps

module channel_filter_mode_tb;

    localparam real CORE_PERIOD = 11.837;
    // the modulator 3% fast, the most that the core must keep up with
    localparam real UMTS_PERIOD = 16.276 / 1.03;
    localparam real GSM_PERIOD = 38.462 / 1.03;
    localparam int  GSM_SPACING = 24;
    localparam int  MAX_REPORTED_ERRORS = 10;
    localparam int  DRAIN_CYCLES = 400;

    // Stream lengths in sample FIFO entries, one stream between mode changes. The odd GSM streams
    // leave the count of all entries and that of the UMTS entries with unlike parity, and the
    // UMTS streams then start at an even and at an odd half-band phase.
    localparam int STREAMS = 5;
    localparam bit STREAM_GSM [STREAMS] = '{0, 1, 0, 1, 0};
    localparam int STREAM_LENGTH [STREAMS] = '{600, 25, 1201, 26, 1200};

    logic core_clk = 1'b0;
    logic mod_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic mod_rst_n = 1'b0;
    logic gsm_mode = 1'b0;
    real  mod_period = UMTS_PERIOD;

    logic        entry_valid = 1'b0;
    logic [23:0] entry_data = 24'd0;

    wire         fifo_rst_n_pin = mod_rst_n & core_rst_n;
    wire         core_rst_n_sync;
    wire         fifo_wr_rst_n;
    wire         fifo_rd_rst_n;
    wire         mod_rst_n_core;
    wire         mod_clear_core;
    wire         fifo_full;
    wire         sample_valid;
    wire         sample_ready;
    wire  [23:0] sample_data;
    wire         out_valid;
    wire  [7:0]  out_chip_i;
    wire  [7:0]  out_chip_q;
    wire  [15:0] out_sample_i;
    wire  [15:0] out_sample_q;
    wire  [31:0] power;

    // resets as at the top level
    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n_sync)
    );

    reset_sync u_fifo_wr_reset_sync (
        .clk       (mod_clk),
        .rst_n_in  (fifo_rst_n_pin),
        .test_mode (1'b0),
        .rst_n_out (fifo_wr_rst_n)
    );

    reset_sync u_mod_reset_core_sync (
        .clk       (core_clk),
        .rst_n_in  (mod_rst_n),
        .test_mode (1'b0),
        .rst_n_out (mod_rst_n_core)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_mod_clear_core_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (~mod_rst_n_core),
        .q     (mod_clear_core)
    );

    assign fifo_rd_rst_n = core_rst_n_sync & ~mod_clear_core;

    // the sample FIFO's full flag is open at the top level, so a write that finds it high is lost
    async_fifo #(
        .WIDTH (24)
    ) u_sample_fifo (
        .wr_clk   (mod_clk),
        .wr_rst_n (fifo_wr_rst_n),
        .wr_valid (entry_valid),
        .wr_data  (entry_data),
        .wr_full  (fifo_full),
        .rd_clk   (core_clk),
        .rd_rst_n (fifo_rd_rst_n),
        .rd_valid (sample_valid),
        .rd_ready (sample_ready),
        .rd_data  (sample_data)
    );

    channel_filter u_channel_filter (
        .clk          (core_clk),
        .rst_n        (core_rst_n_sync),
        .test_enable  (1'b0),
        .in_valid     (sample_valid),
        .in_ready     (sample_ready),
        .in_data      (sample_data),
        .gsm_mode     (gsm_mode),
        .gain_shift   (4'd0),
        .coef_write   (1'b0),
        .coef_index   (5'd0),
        .coef_data    (12'd0),
        .out_valid    (out_valid),
        .out_chip_i   (out_chip_i),
        .out_chip_q   (out_chip_q),
        .out_sample_i (out_sample_i),
        .out_sample_q (out_sample_q),
        .power        (power)
    );

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    // the modulator clock at a phase of its own in each run
    initial begin
        #(($urandom % 1000) / 1000.0 * UMTS_PERIOD);
        forever #(mod_period / 2.0) mod_clk = ~mod_clk;
    end

    int error_count = 0;

    task automatic report(input string text);
        error_count++;
        if (error_count <= MAX_REPORTED_ERRORS)
            $error("%0.3f ns %s", $realtime, text);
    endtask

    // lost entries
    int entries_written = 0;
    int entries_lost = 0;

    always @(posedge mod_clk) begin
        if (fifo_wr_rst_n && entry_valid) begin
            entries_written++;
            if (fifo_full !== 1'b0) begin
                entries_lost++;
                report($sformatf("sample FIFO entry %0d is lost, the FIFO is full", entries_written));
            end
        end
    end

    // FIR inputs against FIR outputs, and the output pacing
    int fir_inputs = 0;
    int fir_outputs = 0;
    int outputs = 0;
    int core_cycle = 0;
    int release_cycle [$];

    always @(posedge core_clk) begin
        core_cycle++;
        if (core_rst_n_sync) begin
            if (u_channel_filter.fir_in_valid === 1'b1)
                fir_inputs++;
            if (u_channel_filter.fir_valid === 1'b1)
                fir_outputs++;
            if (out_valid === 1'b1) begin
                outputs++;
                if (release_cycle.size() >= 1 && core_cycle - release_cycle[$] < 5)
                    report($sformatf("output %0d leaves %0d cycles after the one before", outputs,
                                     core_cycle - release_cycle[$]));
                if (release_cycle.size() >= 3 && core_cycle - release_cycle[$ - 2] < 16)
                    report($sformatf("output %0d leaves %0d cycles after the third before", outputs,
                                     core_cycle - release_cycle[$ - 2]));
                release_cycle.push_back(core_cycle);
                if (release_cycle.size() > 3)
                    void'(release_cycle.pop_front());
            end
            if (out_valid !== 1'b0 && out_valid !== 1'b1)
                report("out_valid is unknown");
        end
    end

    // one stream of entries, every second modulator cycle in UMTS
    task automatic send_stream(input bit gsm, input int length);
        int spacing;
        spacing = gsm ? GSM_SPACING : 2;
        for (int entry = 0; entry < length; entry++) begin
            repeat (spacing - 1) @(posedge mod_clk);
            #0.5;
            entry_valid = 1'b1;
            entry_data = $urandom;
            @(posedge mod_clk);
            #0.5;
            entry_valid = 1'b0;
        end
    endtask

    // a mode change with mod_rst_n low, the modulator clock changed with it
    task automatic change_mode(input bit gsm);
        repeat (4) @(posedge mod_clk);
        mod_rst_n = 1'b0;
        repeat (40) @(posedge core_clk);
        gsm_mode = gsm;
        mod_period = gsm ? GSM_PERIOD : UMTS_PERIOD;
        repeat (40) @(posedge core_clk);
        mod_rst_n = 1'b1;
        repeat (6) @(posedge mod_clk);
    endtask

    int entries_sent = 0;

    initial begin
        repeat (20) @(posedge core_clk);
        core_rst_n = 1'b1;
        mod_rst_n = 1'b1;
        repeat (6) @(posedge mod_clk);

        for (int stream = 0; stream < STREAMS; stream++) begin
            if (stream > 0)
                change_mode(STREAM_GSM[stream]);
            send_stream(STREAM_GSM[stream], STREAM_LENGTH[stream]);
            entries_sent += STREAM_LENGTH[stream];
            $display("stream %0d: %0d %s entries, %0d lost so far, %0d FIR inputs and %0d outputs", stream,
                     STREAM_LENGTH[stream], STREAM_GSM[stream] ? "GSM" : "UMTS", entries_lost, fir_inputs,
                     fir_outputs);
        end

        repeat (DRAIN_CYCLES) @(posedge core_clk);

        if (entries_written != entries_sent)
            report($sformatf("%0d entries written, %0d sent", entries_written, entries_sent));
        if (fir_outputs != fir_inputs)
            report($sformatf("%0d FIR outputs for %0d FIR inputs", fir_outputs, fir_inputs));
        if (outputs != fir_outputs)
            report($sformatf("%0d paced outputs for %0d FIR outputs", outputs, fir_outputs));

        $display("%0d entries, %0d lost, %0d FIR inputs, %0d FIR outputs, %0d paced outputs, %0d errors",
                 entries_sent, entries_lost, fir_inputs, fir_outputs, outputs, error_count);
        if (error_count == 0)
            $display("CHANNEL FILTER MODE PASS");
        else
            $display("CHANNEL FILTER MODE FAIL: %0d errors", error_count);
        $finish;
    end

endmodule
