module sram_256x32 (
    input  wire        clk,
    input  wire        select,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output wire [31:0] read_data
);

    wire [31:0] unused_read;

    // port 1 is deselected and tied
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~select),
        .web0   (~write),
        .wmask0 (4'hf),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (read_data),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (8'h00),
        .dout1  (unused_read)
    );

endmodule
