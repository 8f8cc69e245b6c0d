module gold_generator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        load,
    input  wire [12:0] code,
    input  wire        reload,
    input  wire        advance,
    output wire        code_i,
    output wire        code_q
);

    reg  [17:0] start_x;
    reg  [12:0] steps_left;
    reg  [17:0] run_x;
    reg  [17:0] run_y;
    wire        start_clk;
    wire        run_clk;
    wire        preparing;
    wire [17:0] current_x;
    wire [17:0] current_y;

    // start state of x, stepped once a cycle after a write
    assign preparing = (steps_left != 13'd0);

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (load | preparing),
        .test_enable (test_enable),
        .gated_clk   (start_clk)
    );

    always @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_x <= 18'd1;
        end else if (load) begin
            start_x <= 18'd1;
        end else begin
            start_x <= {start_x[0] ^ start_x[7], start_x[17:1]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steps_left <= 13'd0;
        end else if (load) begin
            steps_left <= code;
        end else if (preparing) begin
            steps_left <= steps_left - 13'd1;
        end
    end

    // running registers, reloaded at every frame start
    assign current_x = reload ? start_x : run_x;
    assign current_y = reload ? 18'h3ffff : run_y;

    clock_gate u_run_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_enable),
        .gated_clk   (run_clk)
    );

    always @(posedge run_clk) begin
        run_x <= {current_x[0] ^ current_x[7], current_x[17:1]};
        run_y <= {current_y[0] ^ current_y[5] ^ current_y[7] ^ current_y[10], current_y[17:1]};
    end

    assign code_i = current_x[0] ^ current_y[0];
    assign code_q = current_x[4] ^ current_x[6] ^ current_x[15]
                  ^ current_y[5] ^ current_y[6] ^ current_y[8] ^ current_y[9]
                  ^ current_y[10] ^ current_y[11] ^ current_y[12] ^ current_y[13]
                  ^ current_y[14] ^ current_y[15];

endmodule
