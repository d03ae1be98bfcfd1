// Unit bench of wge_lane against the reference model's pass results.
`timescale 1ns / 1ps
module wge_lane_tb;

    localparam int LATENCY = 6;
    localparam int STEP_LIMIT = 1 << 16;
    localparam int RESULT_LIMIT = 1 << 12;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic        in_first = 1'b0;
    logic        in_last = 1'b0;
    logic [7:0]  in_act = 8'd0;
    logic [7:0]  in_grad = 8'd0;
    logic        out_valid;
    logic [31:0] out_sum;

    logic [19:0] steps[STEP_LIMIT];
    logic [31:0] results[RESULT_LIMIT];
    int          due[$];
    int          step_count;
    int          result_count;
    int          checked = 0;
    int          errors = 0;

    wge_lane dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (in_valid),
        .in_first (in_first),
        .in_last  (in_last),
        .in_act   (in_act),
        .in_grad  (in_grad),
        .out_valid(out_valid),
        .out_sum  (out_sum)
    );

    always #5 clk = ~clk;

    // Output check, once a cycle before the inputs change
    task automatic check_output(input int cycle);
        logic expected;
        expected = due.size() > 0 && due[0] == cycle;
        if (out_valid !== expected) begin
            errors++;
            if (errors <= 10) $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expected);
        end
        if (expected) begin
            void'(due.pop_front());
            if (out_sum !== results[checked + 1]) begin
                errors++;
                if (errors <= 10) $display("pass %0d: out_sum %08x, expected %08x", checked, out_sum, results[checked + 1]);
            end
            checked++;
        end
    endtask

    initial begin
        $readmemh("tests/unit/vectors/lane_steps.hex", steps);
        $readmemh("tests/unit/vectors/lane_results.hex", results);
        step_count = int'(steps[0]);
        result_count = int'(results[0]);

        // Reset with passes ending at the inputs
        for (int cycle = 0; cycle < 4; cycle++) begin
            @(negedge clk);
            in_valid = 1'b1;
            in_first = 1'b1;
            in_last = 1'b1;
            in_act = 8'h38;
            in_grad = 8'h3C;
        end
        @(negedge clk);
        rst_n = 1'b1;
        in_valid = 1'b0;
        for (int cycle = 0; cycle < LATENCY + 2; cycle++) begin
            @(negedge clk);
            check_output(-1);
        end

        // Vectors, then the drain
        for (int cycle = 1; cycle <= step_count + LATENCY + 2; cycle++) begin
            logic [19:0] word;
            @(negedge clk);
            check_output(cycle);
            word = cycle <= step_count ? steps[cycle] : 20'd0;
            in_valid = word[18];
            in_first = word[17];
            in_last = word[16];
            in_act = word[15:8];
            in_grad = word[7:0];
            if (word[18] && word[16]) due.push_back(cycle + LATENCY);
        end

        if (checked != result_count) begin
            errors++;
            $display("%0d results seen, %0d expected", checked, result_count);
        end
        $display("wge_lane: %0d cycles, %0d pass results checked, %0d errors", step_count, checked, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
