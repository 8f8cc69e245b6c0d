module sram_512x32 #(
    parameter DUAL_PORT = 0
) (
    input  wire        clk,
    input  wire        select,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [31:0] write_data,
    output wire [31:0] read_data,
    input  wire        read_clk,
    input  wire        read_select,
    input  wire [8:0]  read_address,
    output wire [31:0] port1_data
);

    wire       port1_clk;
    wire       port1_csb;
    wire [8:0] port1_address;

    // single-port users tie port 1 off
    generate
        if (DUAL_PORT != 0) begin : g_dual
            assign port1_clk = read_clk;
            assign port1_csb = ~read_select;
            assign port1_address = read_address;
        end else begin : g_single
            assign port1_clk = 1'b0;
            assign port1_csb = 1'b1;
            assign port1_address = 9'h000;
        end
    endgenerate

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~select),
        .web0   (~write),
        .wmask0 (4'hf),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (read_data),
        .clk1   (port1_clk),
        .csb1   (port1_csb),
        .addr1  (port1_address),
        .dout1  (port1_data)
    );

endmodule
