`timescale 1ns / 1ps

module finger_delay_change_tb;

    localparam real CORE_PERIOD = 11.837;
    localparam int  FRAME_CHIPS = 38400;
    localparam int  RAM_CHIPS = 512;
    localparam int  MAX_DELAY = 2047;
    localparam int  DECISION_CYCLE = 1;
    localparam int  LOAD_CYCLE = 18;
    localparam int  FIRST_RESULT_CYCLE = 25;
    localparam int  RESULT_SPACING = 5;
    localparam int  WAIT_LIMIT = 3000;
    localparam int  MAX_REPORTED_ERRORS = 10;

    typedef enum logic [1:0] {
        OFF     = 2'd0,
        WAITING = 2'd1,
        RUNNING = 2'd2
    } finger_state_t;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        sample_valid = 1'b0;
    logic [1:0]  sample_phase = 2'd0;
    logic [7:0]  sample_i = 8'd0;
    logic [7:0]  sample_q = 8'd0;
    logic        chip_strobe = 1'b0;
    logic [15:0] ref_chip = 16'd0;
    logic [1:0]  frame_phase = 2'd0;
    logic        cfg_write = 1'b0;
    logic        cfg_enable = 1'b0;
    logic [10:0] cfg_delay = 11'd0;
    logic [12:0] cfg_code = 13'd0;
    logic [15:1] code_enable = 15'd0;
    wire         result_valid;
    wire  [5:0]  result_index;
    wire  [3:0]  result_code;
    wire  [15:0] result_i;
    wire  [15:0] result_q;
    wire         counted;
    wire  [6:0]  next_index;
    wire  [1:0]  state;

    finger u_finger (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (1'b0),
        .sample_valid (sample_valid),
        .sample_phase (sample_phase),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .chip_strobe  (chip_strobe),
        .ref_chip     (ref_chip),
        .frame_phase  (frame_phase),
        .cfg_write    (cfg_write),
        .cfg_enable   (cfg_enable),
        .cfg_delay    (cfg_delay),
        .cfg_code     (cfg_code),
        .code_enable  (code_enable),
        .result_valid (result_valid),
        .result_ready (1'b1),
        .result_index (result_index),
        .result_code  (result_code),
        .result_i     (result_i),
        .result_q     (result_q),
        .counted      (counted),
        .next_index   (next_index),
        .state        (state)
    );

    defparam u_finger.u_delay_ram.u_macro.VERBOSE = 0;

    always #(CORE_PERIOD / 2.0) clk = ~clk;

    int error_count = 0;

    task automatic report(input string text);
        error_count++;
        if (error_count <= MAX_REPORTED_ERRORS)
            $error("%0.3f ns chip r=%0d %s", $realtime, ref_chip, text);
    endtask

    function automatic int wrap(input int value, input int size);
        return ((value % size) + size) % size;
    endfunction

    function automatic string state_name(input logic [1:0] value);
        case (value)
            OFF:     return "off";
            WAITING: return "waiting";
            RUNNING: return "running";
            default: return $sformatf("%b", value);
        endcase
    endfunction

    // reference model of the finger ports
    typedef struct {
        longint cycle;
        int     code;
        int     index;
        int     symbol;
        bit     last;
    } result_t;

    finger_state_t model_state = OFF;
    int            model_delay = 0;
    int            held_delay = 0;
    bit            held = 1'b0;
    int            chips_run = 0;
    int            frame_now = 0;
    int            frame_before = 0;
    int            chip_reference = 0;
    int            chip_frame = 0;
    int            since_strobe = 1000;
    longint        strobe_cycle = 0;
    longint        cycle_count = 0;
    bit            load_due = 1'b0;
    int            load_symbol = 0;
    logic [15:1]   symbol_mask = 15'd0;
    bit            index_known = 1'b0;
    int            index_expected = 0;
    bit            start_behind_results = 1'b0;
    int            deferred_frame = 0;
    longint        run_start_cycle = -1;
    bit            index_after_deferred = 1'b0;
    bit            deferred_check_due = 1'b0;
    bit            index_after_coincident = 1'b0;
    bit            coincident_check_due = 1'b0;
    int            coincident_other = 0;
    result_t       due [$];

    int starts = 0;
    int stops = 0;
    int stops_behind_results = 0;
    int restarts = 0;
    int continued_frames = 0;
    int restarts_behind_results = 0;
    int held_writes = 0;
    int drops = 0;
    int drops_with_results = 0;
    int results_dropped = 0;
    int loads = 0;
    int empty_loads = 0;
    int results_taken = 0;
    int state_checks = 0;
    int index_checks = 0;
    int deferred_starts = 0;
    int deferred_checked = 0;
    int coincident_starts = 0;
    int coincident_checked = 0;

    function automatic void frame_start(input bit new_run);
        frame_before = frame_now;
        frame_now = chip_frame;
        if (new_run) begin
            chips_run = 0;
            run_start_cycle = cycle_count;
            index_after_deferred = 1'b0;
            index_after_coincident = 1'b0;
            // a start while results after this cycle are due keeps the index up to the last one's accept
            if (due.size() != 0 && due[$].cycle > cycle_count) begin
                deferred_starts++;
                start_behind_results = 1'b1;
                deferred_frame = chip_frame;
            end else begin
                index_known = 1'b1;
                index_expected = wrap(96 * chip_frame, 128);
                // a start in the cycle of the last accept, whose own index wins over the result's
                if (due.size() != 0 && due[$].cycle == cycle_count) begin
                    coincident_starts++;
                    index_after_coincident = 1'b1;
                    coincident_check_due = 1'b1;
                end
            end
        end
    endfunction

    // cycle 1: start, stop or restart, and the code enables on a symbol's first chip
    function automatic void decide();
        int f;
        int g;

        if (model_state == RUNNING)
            chips_run++;

        if (wrap(chip_reference - model_delay, FRAME_CHIPS) == 0) begin
            if (model_state == RUNNING && held) begin
                model_delay = held_delay;
                held = 1'b0;
                if (wrap(chip_reference - model_delay, FRAME_CHIPS) == 0) begin
                    restarts++;
                    if (due.size() != 0)
                        restarts_behind_results++;
                    frame_start(1'b1);
                end else begin
                    stops++;
                    if (due.size() != 0)
                        stops_behind_results++;
                    model_state = WAITING;
                end
            end else if (model_state == RUNNING) begin
                continued_frames++;
                frame_start(1'b0);
            end else if (model_state == WAITING) begin
                starts++;
                model_state = RUNNING;
                frame_start(1'b1);
            end
        end

        load_due = 1'b0;
        if (model_state == RUNNING) begin
            f = wrap(chip_reference - model_delay, FRAME_CHIPS);
            if (chips_run >= RAM_CHIPS) begin
                g = wrap(f - RAM_CHIPS, FRAME_CHIPS);
                if (f % 16 == 0)
                    symbol_mask = code_enable;
                if (f % 16 == 15) begin
                    load_due = 1'b1;
                    load_symbol = wrap(g / 16 + 96 * (f >= RAM_CHIPS ? frame_now : frame_before), 128);
                end
            end
        end
    endfunction

    // cycle 18 of a symbol's last chip
    function automatic void load();
        result_t result;
        int count;

        if (due.size() != 0)
            report("the result buffer is loaded before its last result has left");
        loads++;
        count = 0;
        for (int code = 1; code <= 15; code++) begin
            if (symbol_mask[code]) begin
                result.cycle = strobe_cycle + FIRST_RESULT_CYCLE + RESULT_SPACING * count;
                result.code = code;
                result.index = load_symbol % 64;
                result.symbol = load_symbol;
                result.last = 1'b0;
                due.push_back(result);
                count++;
            end
        end
        if (count == 0) begin
            empty_loads++;
            index_known = 1'b1;
            index_after_deferred = 1'b0;
            index_after_coincident = 1'b0;
            index_expected = wrap(load_symbol + 1, 128);
        end else begin
            due[$].last = 1'b1;
        end
    endfunction

    // a result due in the cycle that ends is taken, since result_ready is high
    function automatic void retire(input longint cycle);
        result_t result;

        while (due.size() != 0 && due[0].cycle <= cycle) begin
            result = due.pop_front();
            results_taken++;
            // a start in the cycle of the last accept keeps its own index
            if (result.last) begin
                if (start_behind_results) begin
                    start_behind_results = 1'b0;
                    index_known = 1'b1;
                    index_expected = wrap(96 * deferred_frame, 128);
                    index_after_deferred = 1'b1;
                    deferred_check_due = deferred_frame != 0;
                end else if (run_start_cycle != cycle) begin
                    index_known = 1'b1;
                    index_expected = wrap(result.symbol + 1, 128);
                    index_after_deferred = 1'b0;
                    index_after_coincident = 1'b0;
                end else begin
                    coincident_other = wrap(result.symbol + 1, 128);
                end
            end
        end
    endfunction

    function automatic void configure(input bit enable, input int delay);
        int kept;

        if (!enable) begin
            drops++;
            kept = 0;
            while (kept < due.size()) begin
                if (due[kept].cycle > cycle_count) begin
                    due.delete(kept);
                    results_dropped++;
                end else begin
                    kept++;
                end
            end
            model_state = OFF;
            held = 1'b0;
            load_due = 1'b0;
            index_known = 1'b0;
            start_behind_results = 1'b0;
            deferred_check_due = 1'b0;
            coincident_check_due = 1'b0;
        end else if (model_state == RUNNING) begin
            held_writes++;
            held = 1'b1;
            held_delay = delay >> 2;
        end else begin
            model_state = WAITING;
            model_delay = delay >> 2;
            held = 1'b0;
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            model_state = OFF;
            model_delay = 0;
            held = 1'b0;
            since_strobe = 1000;
            load_due = 1'b0;
            index_known = 1'b0;
            start_behind_results = 1'b0;
            deferred_check_due = 1'b0;
            coincident_check_due = 1'b0;
            due.delete();
        end else begin
            if (chip_strobe) begin
                since_strobe = 0;
                strobe_cycle = cycle_count;
                chip_reference = ref_chip;
                chip_frame = frame_phase;
            end else if (since_strobe < 1000) begin
                since_strobe++;
            end

            if (since_strobe == DECISION_CYCLE)
                decide();
            if (since_strobe == LOAD_CYCLE && load_due)
                load();
            retire(cycle_count);
            if (cfg_write) begin
                int dropped_before;
                dropped_before = results_dropped;
                configure(cfg_enable, cfg_delay);
                if (results_dropped != dropped_before)
                    drops_with_results++;
            end
        end
        cycle_count++;
    end

    // port checks in the middle of each cycle
    always @(negedge clk) begin
        if (rst_n) begin
            bit valid_due;
            valid_due = due.size() != 0 && due[0].cycle == cycle_count;

            state_checks++;
            if (state !== model_state)
                report($sformatf("finger state is %s where %s is expected", state_name(state), state_name(model_state)));

            if (result_valid !== valid_due) begin
                if (result_valid === 1'b1 && model_state == OFF)
                    report($sformatf("result code %0d index %0d is offered by a disabled finger", result_code, result_index));
                else if (result_valid === 1'b1)
                    report($sformatf("result code %0d index %0d is offered where none is due", result_code, result_index));
                else
                    report($sformatf("result_valid is %b where result code %0d index %0d is due", result_valid,
                                     due[0].code, due[0].index));
            end else if (valid_due && (result_code !== due[0].code || result_index !== due[0].index)) begin
                report($sformatf("result code %0d index %0d where code %0d index %0d is expected", result_code,
                                 result_index, due[0].code, due[0].index));
            end

            if (model_state == RUNNING && counted !== 1'b1)
                report($sformatf("counted is %b while the finger runs", counted));

            if (index_known) begin
                index_checks++;
                if (deferred_check_due)
                    deferred_checked++;
                deferred_check_due = 1'b0;
                // counted only where the last result's index would differ from the start's
                if (coincident_check_due && coincident_other != index_expected)
                    coincident_checked++;
                coincident_check_due = 1'b0;
                if (next_index !== index_expected)
                    report($sformatf("next index %0d where %0d is expected%s", next_index, index_expected,
                                     index_after_deferred ? " after a deferred start"
                                     : index_after_coincident ? " after a start on the cycle of the last accept" : ""));
            end
        end
    end

    // chip timer and sample stream
    int  reference_chip = -1;
    int  frame_count = 0;
    bit  offset_due = 1'b0;
    int  offset_value = 0;
    bit  full_masks = 1'b0;
    int  chips = 0;
    int  fixed_period = 0;
    bit  fixed_mask_on = 1'b0;
    logic [15:1] fixed_mask = 15'd0;

    function automatic logic [15:1] random_mask();
        int choice;
        choice = $urandom % 8;
        if (full_masks || choice < 3)
            return 15'h7fff;
        if (choice == 3)
            return 15'd0;
        return 15'($urandom);
    endfunction

    // One chip period of 21 to 23 cycles, the strobe in its first cycle and the four samples of the
    // next chip after it, the last one in the cycle before the next strobe. A configuration write
    // falls in cycles 3 to 15, away from the start and load cycles.
    task automatic run_chip(input bit write = 1'b0, input bit enable = 1'b0, input int delay = 0,
                            input int code = 0);
        int period;
        int write_cycle;

        period = 21 + $urandom % 3;
        if (fixed_period != 0)
            period = fixed_period;
        write_cycle = 3 + $urandom % 13;
        if (offset_due) begin
            reference_chip = offset_value;
            offset_due = 1'b0;
        end else begin
            reference_chip = wrap(reference_chip + 1, FRAME_CHIPS);
        end
        if (reference_chip == 0)
            frame_count++;
        chips++;

        for (int cycle = 0; cycle < period; cycle++) begin
            int phase;

            @(posedge clk);
            chip_strobe <= (cycle == 0);
            if (cycle == 0) begin
                ref_chip <= 16'(reference_chip);
                frame_phase <= 2'(frame_count);
            end

            phase = (cycle - (period - 16)) / 5;
            sample_valid <= (cycle >= period - 16) && ((cycle - (period - 16)) % 5 == 0);
            sample_phase <= 2'(phase);
            sample_i <= 8'($urandom);
            sample_q <= 8'($urandom);

            if (write && cycle == write_cycle) begin
                cfg_write <= 1'b1;
                cfg_enable <= enable;
                cfg_delay <= 11'(delay);
                cfg_code <= 13'(code);
            end else begin
                cfg_write <= 1'b0;
                cfg_enable <= 1'($urandom);
                cfg_delay <= 11'($urandom);
                cfg_code <= 13'($urandom);
            end

            if ($urandom % 16 == 0)
                code_enable <= random_mask();
            if (fixed_mask_on)
                code_enable <= fixed_mask;
        end
    endtask

    task automatic run_chips(input int count);
        repeat (count) run_chip();
    endtask

    task automatic write_finger(input bit enable, input int delay, input int code);
        run_chip(1'b1, enable, delay, code);
    endtask

    bit stuck = 1'b0;

    task automatic run_until(ref int counter, input int target, input string what);
        int waited;
        waited = 0;
        while (counter < target && !stuck) begin
            run_chip();
            waited++;
            if (waited == WAIT_LIMIT) begin
                report($sformatf("%s did not come within %0d chips", what, WAIT_LIMIT));
                stuck = 1'b1;
            end
        end
    endtask

    // The next chip takes a reference index a whole number of delay RAM spans (512 chips) ahead, as a
    // frame offset write would give, so that a running finger nears its next frame start without a
    // whole frame of chips. The landing keeps f mod 512 and lies far enough ahead of the frame start
    // that the reference passes 0 before it.
    task automatic jump_near_frame_start(input int margin = 20);
        int next_f;
        int distance;

        next_f = wrap(reference_chip + 1 - model_delay, FRAME_CHIPS);
        distance = model_delay + margin + wrap(-next_f - model_delay - margin, RAM_CHIPS);
        if (model_state != RUNNING || chips_run < RAM_CHIPS + 16 || FRAME_CHIPS - distance <= next_f)
            report($sformatf("bench: no jump from f=%0d with %0d chips run", next_f, chips_run));
        offset_due = 1'b1;
        offset_value = model_delay + FRAME_CHIPS - distance;
    endtask

    // With the finger off, a frame offset puts the reference a few chips ahead of a frame start.
    // Given a frame phase, offsets to the last chip of a frame first count frames up to it.
    task automatic place_reference(input int chip_delay, input int phase = -1);
        int offset;
        offset = wrap(chip_delay - 8 - $urandom % 32, FRAME_CHIPS);
        while (phase >= 0 && wrap(frame_count + (offset > chip_delay ? 1 : 0), 4) != phase) begin
            offset_due = 1'b1;
            offset_value = FRAME_CHIPS - 1;
            run_chips(2);
        end
        offset_due = 1'b1;
        offset_value = offset;
        run_chips(2);
    endtask

    function automatic int random_delay(input int chip_delay);
        return 4 * chip_delay + $urandom % 4;
    endfunction

    initial begin
        int first_delay;
        int second_delay;
        int third_delay;
        int fourth_delay;
        int fifth_delay;
        int held_target;

        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
        run_chips(20);

        // first start from waiting, three frames before the restart, whose deferred index needs a
        // nonzero frame phase
        first_delay = random_delay($urandom % 430);
        place_reference(first_delay >> 2, wrap(2 + $urandom % 3, 4));
        write_finger(1'b1, first_delay, $urandom % 8192);
        run_until(starts, 1, "the first start");
        run_until(chips_run, RAM_CHIPS + 48 + $urandom % 500, "the first symbols");

        // a held write with a later chip delay: stop, wait, start
        second_delay = random_delay((first_delay >> 2) + 1 + $urandom % 40);
        write_finger(1'b1, second_delay, $urandom % 8192);
        run_chips(20 + $urandom % 200);
        jump_near_frame_start();
        full_masks = 1'b1;
        run_until(stops, 1, "the stop at the old frame start");
        full_masks = 1'b0;
        run_until(starts, 2, "the start at the new frame start");
        run_until(chips_run, RAM_CHIPS + 48 + $urandom % 500, "the symbols after the start");

        // a frame start with nothing held, then a held write of phase and code only: restart at once
        jump_near_frame_start();
        run_until(continued_frames, 1, "the next frame start");
        run_chips(RAM_CHIPS + 48 + $urandom % 300);
        third_delay = 4 * (second_delay >> 2) + (second_delay + 1 + $urandom % 3) % 4;
        write_finger(1'b1, third_delay, $urandom % 8192);
        run_chips(20 + $urandom % 200);
        jump_near_frame_start();
        full_masks = 1'b1;
        run_until(restarts, 1, "the restart at the old frame start");
        full_masks = 1'b0;
        run_until(chips_run, RAM_CHIPS + 48 + $urandom % 500, "the symbols after the restart");

        // a held write, then a drop just after a load of all codes and ahead of both frame starts
        held_target = (third_delay >> 2) + 1 + $urandom % 40;
        write_finger(1'b1, random_delay(held_target), $urandom % 8192);
        jump_near_frame_start(100);
        full_masks = 1'b1;
        for (int chip = 0; chip == 0 || !(due.size() >= 8 && due[0].cycle == strobe_cycle + FIRST_RESULT_CYCLE); chip++) begin
            if (chip == 80) begin
                report("bench: no load of all codes before the held frame start");
                break;
            end
            run_chip();
        end
        full_masks = 1'b0;
        write_finger(1'b0, $urandom % (MAX_DELAY + 1), $urandom % 8192);
        if (drops_with_results == 0)
            report("bench: the drop found no result left to send");
        held_target = wrap(held_target - reference_chip, FRAME_CHIPS);
        if (held_target < 2000)
            run_chips(held_target + 40);
        else
            report("bench: the frame start of the held write is not near");

        // enabled again after the drop
        fourth_delay = random_delay($urandom % 512);
        place_reference(fourth_delay >> 2);
        write_finger(1'b1, fourth_delay, $urandom % 8192);
        run_until(starts, 3, "the start after the drop");
        run_until(chips_run, RAM_CHIPS + 48 + $urandom % 200, "the symbols after the drop");
        run_chips(8);

        // A held write one chip later stops the finger at its old frame start and starts it on the
        // next chip. With chips of 22 cycles and five codes, the last result of the frame's last
        // symbol is taken 45 cycles after that symbol's load strobe, in the start's own cycle.
        fifth_delay = random_delay((fourth_delay >> 2) + 1);
        write_finger(1'b1, fifth_delay, $urandom % 8192);
        run_chips(20 + $urandom % 100);
        jump_near_frame_start();
        fixed_period = 22;
        fixed_mask = 15'h001f << ($urandom % 11);
        fixed_mask_on = 1'b1;
        run_until(stops, 2, "the stop ahead of the start on the last accept's cycle");
        run_until(starts, 4, "the start on the last accept's cycle");
        fixed_period = 0;
        fixed_mask_on = 1'b0;
        run_until(chips_run, RAM_CHIPS + 48, "the symbols after the start on the last accept's cycle");
        run_chips(8);

        if (starts < 4 || stops_behind_results < 2 || restarts_behind_results < 1 || continued_frames < 1 || drops_with_results < 1
            || deferred_checked < 1 || coincident_checked < 1)
            report($sformatf("bench: %0d starts, %0d stops and %0d restarts behind results, %0d frames continued, %0d drops with results, %0d deferred starts checked at a nonzero frame phase, %0d starts on the last accept's cycle checked",
                             starts, stops_behind_results, restarts_behind_results, continued_frames, drops_with_results,
                             deferred_checked, coincident_checked));

        $display("%0d chips, %0d starts from waiting, %0d stops and %0d restarts at once, %0d and %0d of them behind results, %0d frames continued",
                 chips, starts, stops, restarts, stops_behind_results, restarts_behind_results, continued_frames);
        $display("%0d held writes, %0d drops, %0d of them with %0d results still to send", held_writes, drops,
                 drops_with_results, results_dropped);
        $display("%0d loads, %0d with no code, %0d results taken, %0d cycles checked, %0d next index checks, %0d deferred starts, %0d of them checked at a nonzero frame phase, %0d starts on the last accept's cycle, %0d of them checked, %0d errors",
                 loads, empty_loads, results_taken, state_checks, index_checks, deferred_starts, deferred_checked,
                 coincident_starts, coincident_checked, error_count);
        if (error_count == 0)
            $display("FINGER DELAY CHANGE PASS");
        else
            $display("FINGER DELAY CHANGE FAIL: %0d errors", error_count);
        $finish;
    end

endmodule
