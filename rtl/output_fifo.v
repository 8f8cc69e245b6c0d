module output_fifo (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        fab_clk,
    input  wire        fab_rst_n,
    input  wire        test_mode,
    input  wire        wr_valid,
    input  wire [31:0] wr_data,
    input  wire        wr_last,
    output wire [9:0]  wr_free,
    output wire        rd_valid,
    input  wire        rd_ready,
    output wire [31:0] rd_data
);

    // core side resets, synchronous at both ends
    wire core_reset_n_sync;
    wire fab_reset_n_core;
    reg  core_clear_delay;
    reg  core_clear;
    reg  fab_clear_core_delay;
    reg  fab_clear_core;

    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n_sync)
    );

    reset_sync u_fab_reset_core_sync (
        .clk       (core_clk),
        .rst_n_in  (fab_rst_n),
        .test_mode (test_mode),
        .rst_n_out (fab_reset_n_core)
    );

    always @(posedge core_clk) begin
        core_clear_delay <= ~core_reset_n_sync;
        core_clear <= core_clear_delay;
        fab_clear_core_delay <= ~fab_reset_n_core;
        fab_clear_core <= fab_clear_core_delay;
    end

    // fab side reset
    wire      fab_reset_n_sync;
    reg [2:0] fab_clear_shift;

    reset_sync u_fab_reset_sync (
        .clk       (fab_clk),
        .rst_n_in  (fab_rst_n),
        .test_mode (test_mode),
        .rst_n_out (fab_reset_n_sync)
    );

    // the clear starts with the second stage, so that it meets the reset
    // without a gap, and ends with a third, so that the core's cleared request
    // toggle has passed its synchronizer even after a short pulse
    always @(posedge fab_clk) begin
        fab_clear_shift <= {fab_clear_shift[1:0], ~fab_reset_n_sync};
    end

    wire fab_clear = fab_clear_shift[1] | fab_clear_shift[2];

    // crossings
    reg        request;
    reg [9:0]  published;
    reg        request_seen;
    reg [9:0]  read_gray;
    wire       request_fab;
    wire       acknowledge_core;
    wire [9:0] read_gray_core;
    wire       fab_clear_seen;

    sync_2ff #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (fab_clk),
        .rst_n (1'b1),
        .d     (request),
        .q     (request_fab)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (request_seen),
        .q     (acknowledge_core)
    );

    sync_2ff #(
        .WIDTH (10)
    ) u_read_pointer_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (read_gray),
        .q     (read_gray_core)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_fab_clear_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (fab_clear),
        .q     (fab_clear_seen)
    );

    // write side
    reg [9:0]  write_pointer;
    reg [9:0]  committed;
    reg        open;
    reg        discard;
    reg        fab_ready;
    reg        fab_clear_observed;
    reg [9:0]  free_words;
    reg        ram_select;
    reg [8:0]  ram_address;
    reg [31:0] ram_data;

    wire core_hold      = core_clear | fab_clear_core;
    wire write_word     = wr_valid & ~core_hold & ~discard;
    wire open_next      = wr_valid ? ~wr_last : open;
    wire handshake_idle = (acknowledge_core == request);

    reg [9:0] read_pointer_core;
    integer   bit_index;

    always @* begin
        read_pointer_core[9] = read_gray_core[9];
        for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1)
            read_pointer_core[bit_index] = read_pointer_core[bit_index + 1] ^ read_gray_core[bit_index];
    end

    wire [9:0] write_pointer_next = fab_clear_core ? 10'd0 :
                                    core_clear     ? committed :
                                    write_pointer + {9'd0, write_word};
    wire [9:0] used_words = write_pointer_next - read_pointer_core;

    always @(posedge core_clk) begin
        ram_select <= write_word;
        ram_address <= write_pointer[8:0];
        ram_data <= wr_data;

        write_pointer <= write_pointer_next;

        if (fab_clear_core) begin
            committed <= 10'd0;
            published <= 10'd0;
            request <= 1'b0;
        end else begin
            if (write_word & wr_last)
                committed <= write_pointer + 10'd1;
            if (handshake_idle & (published != committed)) begin
                published <= committed;
                request <= ~request;
            end
        end

        // packet being written when a reset struck
        if (core_clear) begin
            open <= 1'b0;
            discard <= 1'b0;
        end else begin
            open <= open_next;
            if (fab_clear_core)
                discard <= open_next;
            else if (wr_valid & wr_last)
                discard <= 1'b0;
        end

        // free space is trusted once the fab side has been seen through its clear
        if (fab_clear_core) begin
            fab_ready <= 1'b0;
            fab_clear_observed <= fab_clear_seen;
        end else if (!fab_ready) begin
            if (fab_clear_seen)
                fab_clear_observed <= 1'b1;
            else if (fab_clear_observed)
                fab_ready <= 1'b1;
        end

    end

    // The free count drops at once when a core reset starts, so that no word is offered room
    // while the clear behind it has not yet begun.
    always @(posedge core_clk or negedge core_reset_n_sync) begin
        if (!core_reset_n_sync)
            free_words <= 10'd0;
        else if (fab_ready & ~core_hold)
            free_words <= 10'd512 - used_words;
        else
            free_words <= 10'd0;
    end

    assign wr_free = free_words;

    // read side
    reg [9:0]  committed_copy;
    reg [9:0]  read_pointer;
    reg        read_select;
    reg [8:0]  read_address;
    reg        data_pending;
    reg [31:0] capture;
    reg        capture_valid;
    reg        out_valid;
    reg [31:0] out_data;
    reg        skid_valid;
    reg [31:0] skid_data;

    wire [31:0] port1_data;
    wire [31:0] unused_read_data;

    wire [2:0] words_held = {2'b00, out_valid} + {2'b00, skid_valid} + {2'b00, read_select} +
                            {2'b00, data_pending} + {2'b00, capture_valid};
    wire read_issue = ~fab_clear & (committed_copy != read_pointer) & (words_held < 3'd2);
    wire pop = rd_valid & rd_ready;

    always @(posedge fab_clk) begin
        capture <= port1_data;
    end

    always @(posedge fab_clk) begin
        if (fab_clear) begin
            request_seen <= 1'b0;
            committed_copy <= 10'd0;
            read_pointer <= 10'd0;
            read_gray <= 10'd0;
            read_select <= 1'b0;
            read_address <= 9'd0;
            data_pending <= 1'b0;
            capture_valid <= 1'b0;
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (request_fab != request_seen) begin
                request_seen <= request_fab;
                committed_copy <= published;
            end

            read_select <= read_issue;
            read_address <= read_pointer[8:0];
            read_pointer <= read_pointer + {9'd0, read_issue};
            read_gray <= read_pointer ^ {1'b0, read_pointer[9:1]};

            data_pending <= read_select;
            capture_valid <= data_pending;

            if (pop) begin
                if (skid_valid) begin
                    out_data <= skid_data;
                    skid_valid <= capture_valid;
                    skid_data <= capture;
                end else begin
                    out_valid <= capture_valid;
                    out_data <= capture;
                end
            end else if (!out_valid) begin
                out_valid <= capture_valid;
                out_data <= capture;
            end else if (!skid_valid) begin
                skid_valid <= capture_valid;
                skid_data <= capture;
            end
        end
    end

    assign rd_valid = out_valid & fab_reset_n_sync & ~fab_clear;
    assign rd_data = out_data;

    sram_512x32 #(
        .DUAL_PORT (1)
    ) u_ram (
        .clk          (core_clk),
        .select       (ram_select),
        .write        (1'b1),
        .address      (ram_address),
        .write_data   (ram_data),
        .read_data    (unused_read_data),
        .read_clk     (fab_clk),
        .read_select  (read_select),
        .read_address (read_address),
        .port1_data   (port1_data)
    );

endmodule
