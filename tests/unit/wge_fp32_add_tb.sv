// Unit bench of wge_fp32_add against the reference model, with random gaps between operations.
`timescale 1ns / 1ps
module wge_fp32_add_tb;

    localparam int LATENCY = 4;
    localparam int CASE_LIMIT = 1 << 15;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic [31:0] in_a = 32'd0;
    logic [31:0] in_b = 32'd0;
    logic        out_valid;
    logic [31:0] out_sum;

    logic [95:0] cases[CASE_LIMIT];
    int          due[$];
    int          expected_index[$];
    int          case_count;
    int          issued = 0;
    int          checked = 0;
    int          errors = 0;

    wge_fp32_add dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (in_valid),
        .in_a     (in_a),
        .in_b     (in_b),
        .out_valid(out_valid),
        .out_sum  (out_sum)
    );

    always #5 clk = ~clk;

    // Output check, once a cycle before the inputs change
    task automatic check_output(input int cycle);
        logic expected;
        int   index;
        expected = due.size() > 0 && due[0] == cycle;
        if (out_valid !== expected) begin
            errors++;
            if (errors <= 10) $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expected);
        end
        if (expected) begin
            void'(due.pop_front());
            index = expected_index.pop_front();
            if (out_sum !== cases[index][31:0]) begin
                errors++;
                if (errors <= 10) begin
                    $display("%08x + %08x: out_sum %08x, expected %08x", cases[index][95:64], cases[index][63:32], out_sum,
                             cases[index][31:0]);
                end
            end
            checked++;
        end
    endtask

    initial begin
        void'($urandom(7));
        $readmemh("tests/unit/vectors/adder_cases.hex", cases);
        case_count = int'(cases[0]);

        // Reset with operations at the inputs
        for (int cycle = 0; cycle < 4; cycle++) begin
            @(negedge clk);
            in_valid = 1'b1;
            in_a = 32'h3F800000;
            in_b = 32'h3F800000;
        end
        @(negedge clk);
        rst_n = 1'b1;
        in_valid = 1'b0;
        for (int cycle = 0; cycle < LATENCY + 2; cycle++) begin
            @(negedge clk);
            check_output(-1);
        end

        // Cases in runs of back-to-back operations and gaps with random operands
        for (int cycle = 1; issued < case_count || due.size() > 0; cycle++) begin
            @(negedge clk);
            check_output(cycle);
            in_valid = issued < case_count && $urandom_range(3) != 0;
            if (in_valid) begin
                issued++;
                in_a = cases[issued][95:64];
                in_b = cases[issued][63:32];
                due.push_back(cycle + LATENCY);
                expected_index.push_back(issued);
            end else begin
                in_a = $urandom;
                in_b = $urandom;
            end
        end

        $display("wge_fp32_add: %0d cases checked, %0d errors", checked, errors);
        if (errors == 0 && checked == case_count) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
