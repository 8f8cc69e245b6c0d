module chip_timer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        gsm_mode,
    input  wire        sample_valid,
    input  wire        offset_write,
    input  wire [15:0] frame_offset,
    output wire [1:0]  sample_phase,
    output wire        chip_strobe,
    output wire [15:0] ref_chip,
    output wire [15:0] frame_count
);

    reg  [1:0]  phase;
    reg         strobe;
    reg  [15:0] chip_index;
    reg  [15:0] frames;
    reg         no_chip_yet;
    reg         offset_pending;
    reg  [15:0] offset_value;

    wire        umts_sample;
    wire        chip_end;
    wire        use_offset;
    wire [15:0] offset_chip;
    wire [15:0] counted_chip;
    wire [15:0] next_chip;

    assign umts_sample = sample_valid & ~gsm_mode;
    assign chip_end = umts_sample & (phase == 2'd3);

    // an offset written in the cycle of a chip's last sample already applies to that chip
    assign use_offset = offset_write | offset_pending;
    assign offset_chip = offset_write ? frame_offset : offset_value;
    assign counted_chip = (no_chip_yet || chip_index == 16'd38399) ? 16'd0 : chip_index + 16'd1;
    assign next_chip = use_offset ? offset_chip : counted_chip;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
            strobe <= 1'b0;
            chip_index <= 16'd0;
            frames <= 16'd0;
            no_chip_yet <= 1'b1;
            offset_pending <= 1'b0;
            offset_value <= 16'd0;
        end else begin
            if (umts_sample) begin
                phase <= phase + 2'd1;
            end

            strobe <= chip_end;

            if (offset_write) begin
                offset_value <= frame_offset;
            end

            if (chip_end) begin
                chip_index <= next_chip;
                no_chip_yet <= 1'b0;
                offset_pending <= 1'b0;
                if (next_chip == 16'd0) begin
                    frames <= frames + 16'd1;
                end
            end else if (offset_write) begin
                offset_pending <= 1'b1;
            end
        end
    end

    assign sample_phase = phase;
    assign chip_strobe = strobe;
    assign ref_chip = chip_index;
    assign frame_count = frames;

endmodule
