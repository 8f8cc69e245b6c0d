`timescale 1ns / 1ps

// Test model of the two-stage synchronizer. Each bit samples its input at its own random time
// within skew_ns of the clock edge, drawn again at every edge, so a change near an edge reaches q
// one cycle early or late. The spread of 2 * skew_ns must stay under the source period, as the
// crossing bound keeps it on the chip, or a Gray pointer would mix values two steps apart.
module sync_2ff #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    localparam int HISTORY = 6;

    real skew_ns = 5.0;

    logic [WIDTH-1:0] current;
    logic [WIDTH-1:0] stage2;
    real              change_time [WIDTH][HISTORY];
    logic             value_before [WIDTH][HISTORY];
    real              offset [WIDTH];
    real              last_edge = -1.0;

    // captures unlike a plain synchronizer's
    int early_count = 0;
    int late_count = 0;
    int edge_count = 0;

`ifdef CROSSING_BINARY_POINTER
    // broken variant: a multi-bit bus crosses as the binary value of its Gray code
    function automatic logic [WIDTH-1:0] to_crossing(input logic [WIDTH-1:0] value);
        logic [WIDTH-1:0] binary;
        binary[WIDTH-1] = value[WIDTH-1];
        for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--)
            binary[bit_index] = binary[bit_index + 1] ^ value[bit_index];
        return (WIDTH > 1) ? binary : value;
    endfunction

    function automatic logic [WIDTH-1:0] from_crossing(input logic [WIDTH-1:0] value);
        return (WIDTH > 1) ? (value ^ (value >> 1)) : value;
    endfunction
`else
    function automatic logic [WIDTH-1:0] to_crossing(input logic [WIDTH-1:0] value);
        return value;
    endfunction

    function automatic logic [WIDTH-1:0] from_crossing(input logic [WIDTH-1:0] value);
        return value;
    endfunction
`endif

    function automatic real draw_offset();
        return (($urandom % 20001) / 10000.0 - 1.0) * skew_ns;
    endfunction

    // value of one bit at a past time, from its latest changes
    function automatic logic value_at(input int bit_index, input real sample_time);
        logic value;
        value = current[bit_index];
        for (int entry = 0; entry < HISTORY; entry++) begin
            if (change_time[bit_index][entry] < sample_time)
                break;
            value = value_before[bit_index][entry];
        end
        return value;
    endfunction

    initial begin
        if ($value$plusargs("skew_ns=%f", skew_ns))
            ;
        current = 'x;
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
            offset[bit_index] = 0.0;
            for (int entry = 0; entry < HISTORY; entry++) begin
                change_time[bit_index][entry] = -1.0e9;
                value_before[bit_index][entry] = 1'bx;
            end
        end
    end

    // change history
    always @(d) begin
        logic [WIDTH-1:0] next;
        next = to_crossing(d);
        for (int bit_index = 0; bit_index < WIDTH; bit_index++)
            if (next[bit_index] !== current[bit_index]) begin
                for (int entry = HISTORY - 1; entry > 0; entry--) begin
                    change_time[bit_index][entry] = change_time[bit_index][entry - 1];
                    value_before[bit_index][entry] = value_before[bit_index][entry - 1];
                end
                change_time[bit_index][0] = $realtime;
                value_before[bit_index][0] = current[bit_index];
            end
        current = next;
    end

    // No first stage is kept. At each edge the second stage takes the input as it was at the
    // previous edge plus that bit's offset, which lies before this edge.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2 <= '0;
            last_edge = -1.0;
        end else begin
            if (last_edge < 0.0) begin
                stage2 <= 'x;
            end else begin
                logic [WIDTH-1:0] sampled;
                for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
                    logic nominal;
                    nominal = value_at(bit_index, last_edge);
                    sampled[bit_index] = value_at(bit_index, last_edge + offset[bit_index]);
                    if (sampled[bit_index] !== nominal) begin
                        if (offset[bit_index] > 0.0)
                            early_count++;
                        else
                            late_count++;
                    end
                end
                stage2 <= sampled;
                edge_count++;
            end
            last_edge = $realtime;
            for (int bit_index = 0; bit_index < WIDTH; bit_index++)
                offset[bit_index] = draw_offset();
        end
    end

`ifdef CROSSING_NO_SYNC
    // broken variant: no synchronizer at all
    assign q = d;
`else
    assign q = from_crossing(stage2);
`endif

endmodule
