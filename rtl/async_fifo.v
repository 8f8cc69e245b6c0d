module async_fifo #(
    parameter WIDTH = 24
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_valid,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,

    input  wire             rd_clk,
    input  wire             rd_rst_n,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    // eight entries, pointers carry one wrap bit
    reg  [WIDTH-1:0] entry [0:7];

    reg  [3:0] write_binary;
    reg  [3:0] write_gray;
    reg        full;
    wire [3:0] read_gray_synced;
    wire       write;
    wire [3:0] write_binary_next;
    wire [3:0] write_gray_next;

    reg  [3:0] read_binary;
    reg  [3:0] read_gray;
    reg        not_empty;
    wire [3:0] write_gray_synced;
    wire       read;
    wire [3:0] read_binary_next;
    wire [3:0] read_gray_next;

    // write side
    assign write = wr_valid & ~full;
    assign write_binary_next = write_binary + {3'd0, write};
    assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

    sync_2ff #(
        .WIDTH (4)
    ) u_read_pointer_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    // full reads high through reset and for the first cycle after it
    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
            full <= 1'b1;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
            full <= (write_gray_next == {~read_gray_synced[3:2], read_gray_synced[1:0]});
        end
    end

    // Entries have no reset. A word that the read side takes before the other side's reset
    // reaches it then never changes under it.
    always @(posedge wr_clk) begin
        if (write)
            entry[write_binary[2:0]] <= wr_data;
    end

    assign wr_full = full;

    // read side
    assign read = not_empty & rd_ready;
    assign read_binary_next = read_binary + {3'd0, read};
    assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

    sync_2ff #(
        .WIDTH (4)
    ) u_write_pointer_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
            not_empty <= 1'b0;
        end else begin
            read_binary <= read_binary_next;
            read_gray <= read_gray_next;
            not_empty <= (read_gray_next != write_gray_synced);
        end
    end

    assign rd_valid = not_empty;
    assign rd_data = entry[read_binary[2:0]];

endmodule
