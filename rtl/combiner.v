module combiner #(
    parameter NUM_FINGERS = 4
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire [NUM_FINGERS-1:0]     result_valid,
    output wire [NUM_FINGERS-1:0]     result_ready,
    input  wire [6*NUM_FINGERS-1:0]   result_index,
    input  wire [4*NUM_FINGERS-1:0]   result_code,
    input  wire [16*NUM_FINGERS-1:0]  result_i,
    input  wire [16*NUM_FINGERS-1:0]  result_q,
    input  wire [NUM_FINGERS-1:0]     finger_counted,
    input  wire [7*NUM_FINGERS-1:0]   finger_next_index,
    output wire                       packet_valid,
    input  wire                       packet_ready,
    output wire [31:0]                packet_data,
    output wire                       packet_last
);

    // port 0 alternates: a read slot, then a write slot
    reg write_slot;

    reg       clear_active;
    reg       clear_pending;
    reg [8:0] clear_address;

    reg [NUM_FINGERS-1:0]   counted;
    reg [7*NUM_FINGERS-1:0] next_index;
    reg                     any_counted;

    reg [6:0] readout_index;
    reg       readout_active;
    reg [5:0] readout_period;
    reg [3:0] readout_code;
    reg [7:0] packet_sequence;

    reg [NUM_FINGERS-1:0] last_grant;

    reg        issue_valid;
    reg        issue_access;
    reg        issue_output;
    reg        issue_odd;
    reg [8:0]  issue_address;
    reg [31:0] issue_operand;

    reg        add_valid;
    reg        add_access;
    reg        add_output;
    reg        add_odd;
    reg        add_forward;
    reg [8:0]  add_address;
    reg [31:0] add_operand;

    reg [31:0] write_data;
    reg [31:0] even_read;
    reg [31:0] odd_read;

    reg [31:0] queue_data_0;
    reg [31:0] queue_data_1;
    reg [31:0] queue_data_2;
    reg [2:0]  queue_last;
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    reg [1:0]  queue_count;

    wire [31:0] even_read_data;
    wire [31:0] odd_read_data;
    wire [31:0] unused_even_port1;
    wire [31:0] unused_odd_port1;

    // finger count events
    wire counting   = |finger_counted;
    wire count_rise = counting & ~any_counted;
    wire count_fall = ~counting & any_counted;

    reg [6:0] first_next_index;
    integer   position;

    always @* begin
        first_next_index = 7'd0;
        for (position = NUM_FINGERS - 1; position >= 0; position = position - 1) begin
            if (finger_counted[position])
                first_next_index = finger_next_index[7*position +: 7];
        end
    end

    // completion of period q
    wire [NUM_FINGERS-1:0] finger_holding;
    genvar index;

    generate
        for (index = 0; index < NUM_FINGERS; index = index + 1) begin : g_window
            wire [6:0] distance = next_index[7*index +: 7] - readout_index;
            assign finger_holding[index] = counted[index] & ((distance == 7'd0) | (distance[6:5] == 2'b11));
        end
    endgenerate

    wire period_complete = (|counted) & ~(|finger_holding);
    wire start_readout   = period_complete & ~readout_active & ~clear_active & ~count_rise;
    wire pipeline_empty  = ~issue_valid & ~add_valid;
    wire start_clear     = clear_pending & ~clear_active & ~readout_active & ~period_complete & pipeline_empty;

    // slot arbitration
    wire issue_time    = write_slot & ~clear_active;
    wire queue_room    = ({1'b0, queue_count} + {2'b00, issue_valid & issue_output}) < 3'd3;
    wire readout_issue = issue_time & readout_active & queue_room;
    wire drop_results  = clear_active | clear_pending | ~counting;
    wire update_issue  = issue_time & ~drop_results & ~readout_issue & (|result_valid);

    reg [NUM_FINGERS-1:0] above_last;
    reg                   last_seen;

    always @* begin
        above_last = {NUM_FINGERS{1'b0}};
        last_seen = 1'b0;
        for (position = 0; position < NUM_FINGERS; position = position + 1) begin
            above_last[position] = last_seen;
            if (last_grant[position])
                last_seen = 1'b1;
        end
    end

    wire [NUM_FINGERS-1:0] valid_above = result_valid & above_last;
    wire [NUM_FINGERS-1:0] grant_pool  = (|valid_above) ? valid_above : result_valid;
    wire [NUM_FINGERS-1:0] grant_mask  = grant_pool & (~grant_pool + {{(NUM_FINGERS-1){1'b0}}, 1'b1});

    assign result_ready = drop_results ? {NUM_FINGERS{1'b1}} : (update_issue ? grant_mask : {NUM_FINGERS{1'b0}});

    reg [5:0]  grant_index;
    reg [3:0]  grant_code;
    reg [31:0] grant_value;

    always @* begin
        grant_index = 6'd0;
        grant_code = 4'd0;
        grant_value = 32'd0;
        for (position = 0; position < NUM_FINGERS; position = position + 1) begin
            if (grant_mask[position]) begin
                grant_index = grant_index | result_index[6*position +: 6];
                grant_code = grant_code | result_code[4*position +: 4];
                grant_value = grant_value | {result_i[16*position +: 16], result_q[16*position +: 16]};
            end
        end
    end

    wire [31:0] header_word = {4'h1, 4'h0, 8'd15, packet_sequence, 2'b00, readout_period};

    // slot phase and issue stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
            last_grant <= {1'b1, {(NUM_FINGERS-1){1'b0}}};
            issue_valid <= 1'b0;
            issue_access <= 1'b0;
            issue_output <= 1'b0;
            issue_odd <= 1'b0;
            issue_address <= 9'd0;
            issue_operand <= 32'd0;
            add_valid <= 1'b0;
            add_access <= 1'b0;
            add_output <= 1'b0;
            add_odd <= 1'b0;
            add_forward <= 1'b0;
            add_address <= 9'd0;
            add_operand <= 32'd0;
        end else begin
            write_slot <= ~write_slot;

            if (write_slot) begin
                add_valid <= issue_valid;
                add_access <= issue_access;
                add_output <= issue_output;
                add_odd <= issue_odd;
                add_address <= issue_address;
                add_operand <= issue_operand;
                add_forward <= issue_valid & issue_access & add_valid & add_access &
                               (issue_odd == add_odd) & (issue_address == add_address);

                issue_valid <= readout_issue | update_issue;
                if (readout_issue) begin
                    issue_access <= (readout_code != 4'd0);
                    issue_output <= 1'b1;
                    issue_odd <= readout_period[0];
                    issue_address <= {readout_period[5:1], readout_code};
                    issue_operand <= header_word;
                end else begin
                    issue_access <= 1'b1;
                    issue_output <= 1'b0;
                    issue_odd <= grant_index[0];
                    issue_address <= {grant_index[5:1], grant_code};
                    issue_operand <= grant_value;
                end

                if (update_issue)
                    last_grant <= grant_mask;
            end
        end
    end

    // read capture, no logic ahead of it
    always @(posedge clk) begin
        even_read <= even_read_data;
        odd_read <= odd_read_data;
    end

    // add stage
    wire [31:0] stored_value = add_forward ? write_data : (add_odd ? odd_read : even_read);
    wire [15:0] sum_i = stored_value[31:16] + add_operand[31:16];
    wire [15:0] sum_q = stored_value[15:0] + add_operand[15:0];
    wire        add_step = ~write_slot & add_valid;
    wire        push = add_step & add_output;
    wire [31:0] push_data = add_access ? stored_value : add_operand;
    wire        push_last = add_access & (add_address[3:0] == 4'hf);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_data <= 32'd0;
        else if (start_clear)
            write_data <= 32'd0;
        else if (add_step & add_access)
            write_data <= add_output ? 32'd0 : {sum_i, sum_q};
    end

    // clearing both rams
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
            clear_address <= 9'd0;
            clear_pending <= 1'b0;
        end else begin
            if (start_clear) begin
                clear_active <= 1'b1;
                clear_address <= 9'd0;
            end else if (clear_active) begin
                clear_address <= clear_address + 9'd1;
                if (&clear_address)
                    clear_active <= 1'b0;
            end

            if (count_fall)
                clear_pending <= 1'b1;
            else if (start_clear)
                clear_pending <= 1'b0;
        end
    end

    // finger snapshot, held while none is counted
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            any_counted <= 1'b0;
            counted <= {NUM_FINGERS{1'b0}};
            next_index <= {7*NUM_FINGERS{1'b0}};
        end else begin
            any_counted <= counting;
            if (counting) begin
                counted <= finger_counted;
                next_index <= finger_next_index;
            end else if (start_clear) begin
                counted <= {NUM_FINGERS{1'b0}};
            end
        end
    end

    // readout sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_index <= 7'd0;
            readout_active <= 1'b0;
            readout_period <= 6'd0;
            readout_code <= 4'd0;
            packet_sequence <= 8'd0;
        end else begin
            if (count_rise)
                readout_index <= first_next_index;
            else if (start_readout)
                readout_index <= readout_index + 7'd1;

            if (start_readout) begin
                readout_active <= 1'b1;
                readout_period <= readout_index[5:0];
                readout_code <= 4'd0;
            end else if (readout_issue) begin
                readout_code <= readout_code + 4'd1;
                if (readout_code == 4'd15)
                    readout_active <= 1'b0;
                if (readout_code == 4'd0)
                    packet_sequence <= packet_sequence + 8'd1;
            end
        end
    end

    // output queue
    wire [2:0] tail_mask = 3'b001 << queue_tail;
    wire pop = (queue_count != 2'd0) & packet_ready;

    always @(posedge clk) begin
        if (push & (queue_tail == 2'd0))
            queue_data_0 <= push_data;
        if (push & (queue_tail == 2'd1))
            queue_data_1 <= push_data;
        if (push & (queue_tail == 2'd2))
            queue_data_2 <= push_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_last <= 3'd0;
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 2'd0;
        end else begin
            if (push) begin
                queue_last <= (queue_last & ~tail_mask) | (tail_mask & {3{push_last}});
                queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
            end
            if (pop)
                queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
            if (push & ~pop)
                queue_count <= queue_count + 2'd1;
            else if (pop & ~push)
                queue_count <= queue_count - 2'd1;
        end
    end

    assign packet_valid = (queue_count != 2'd0);
    assign packet_data = (queue_head == 2'd0) ? queue_data_0 : (queue_head == 2'd1) ? queue_data_1 : queue_data_2;
    assign packet_last = (queue_head == 2'd0) ? queue_last[0] : (queue_head == 2'd1) ? queue_last[1] : queue_last[2];

    // partial-sum rams
    wire [8:0] ram_address  = clear_active ? clear_address : (write_slot ? add_address : issue_address);
    wire       ram_write    = clear_active | write_slot;
    wire       read_even    = issue_valid & issue_access & ~issue_odd;
    wire       read_odd     = issue_valid & issue_access & issue_odd;
    wire       write_even   = add_valid & add_access & ~add_odd;
    wire       write_odd    = add_valid & add_access & add_odd;
    wire       even_select  = clear_active | (write_slot ? write_even : read_even);
    wire       odd_select   = clear_active | (write_slot ? write_odd : read_odd);

    sram_512x32 #(
        .DUAL_PORT (0)
    ) u_even_ram (
        .clk          (clk),
        .select       (even_select),
        .write        (ram_write),
        .address      (ram_address),
        .write_data   (write_data),
        .read_data    (even_read_data),
        .read_clk     (1'b0),
        .read_select  (1'b0),
        .read_address (9'd0),
        .port1_data   (unused_even_port1)
    );

    sram_512x32 #(
        .DUAL_PORT (0)
    ) u_odd_ram (
        .clk          (clk),
        .select       (odd_select),
        .write        (ram_write),
        .address      (ram_address),
        .write_data   (write_data),
        .read_data    (odd_read_data),
        .read_clk     (1'b0),
        .read_select  (1'b0),
        .read_address (9'd0),
        .port1_data   (unused_odd_port1)
    );

endmodule
