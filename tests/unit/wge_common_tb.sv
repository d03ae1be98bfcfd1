// Unit bench of the SRAM wrappers on our macro models, the synchronizer and the clock gate.
`timescale 1ns / 1ps
module wge_common_tb;

    logic clk = 1'b0;
    int   errors = 0;

    always #5 clk = ~clk;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) $display("%s", message);
    endtask

    // SRAMs
    logic         narrow_ce = 1'b0;
    logic         narrow_we = 1'b0;
    logic [7:0]   narrow_addr = 8'd0;
    logic [63:0]  narrow_wdata = 64'd0;
    logic [63:0]  narrow_rdata;
    logic         wide_ce = 1'b0;
    logic         wide_we = 1'b0;
    logic [5:0]   wide_addr = 6'd0;
    logic [255:0] wide_wdata = 256'd0;
    logic [255:0] wide_rdata;

    wge_sram_256x64 u_narrow (
        .clk  (clk),
        .ce   (narrow_ce),
        .we   (narrow_we),
        .addr (narrow_addr),
        .wdata(narrow_wdata),
        .rdata(narrow_rdata)
    );

    wge_sram_64x256 u_wide (
        .clk  (clk),
        .ce   (wide_ce),
        .we   (wide_we),
        .addr (wide_addr),
        .wdata(wide_wdata),
        .rdata(wide_rdata)
    );

    logic [63:0]  narrow_image[256];
    logic [255:0] wide_image[64];

    function automatic logic [255:0] random_wide();
        return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    // Random reads, rewrites and idle cycles against an image. A rewrite must replace the
    // word, and rdata must hold through writes and idle cycles.
    task automatic test_srams();
        logic [63:0]  narrow_last = 64'd0;
        logic [255:0] wide_last = 256'd0;
        logic         narrow_read = 1'b0;
        logic         wide_read = 1'b0;
        logic         narrow_seen = 1'b0;
        logic         wide_seen = 1'b0;
        for (int address = 0; address < 256; address++) begin
            @(negedge clk);
            narrow_image[address] = {$urandom, $urandom};
            narrow_ce = 1'b1;
            narrow_we = 1'b1;
            narrow_addr = 8'(address);
            narrow_wdata = narrow_image[address];
            if (address < 64) begin
                wide_image[address] = random_wide();
                wide_ce = 1'b1;
                wide_we = 1'b1;
                wide_addr = 6'(address);
                wide_wdata = wide_image[address];
            end else begin
                wide_ce = 1'b0;
            end
        end
        for (int cycle = 0; cycle < 4000; cycle++) begin
            int choice;
            @(negedge clk);
            if (narrow_read) begin
                narrow_last = narrow_image[narrow_addr];
                narrow_seen = 1'b1;
            end
            if (wide_read) begin
                wide_last = wide_image[wide_addr];
                wide_seen = 1'b1;
            end
            if (narrow_seen && narrow_rdata !== narrow_last) fail($sformatf("256x64 cycle %0d: rdata %016x, expected %016x", cycle, narrow_rdata, narrow_last));
            if (wide_seen && wide_rdata !== wide_last) fail($sformatf("64x256 cycle %0d: rdata differs", cycle));
            choice = $urandom_range(3);
            narrow_ce = choice != 0;
            narrow_we = choice == 1;
            narrow_addr = 8'($urandom);
            narrow_wdata = {$urandom, $urandom};
            narrow_read = choice >= 2;
            if (choice == 1) narrow_image[narrow_addr] = narrow_wdata;
            choice = $urandom_range(3);
            wide_ce = choice != 0;
            wide_we = choice == 1;
            wide_addr = 6'($urandom);
            wide_wdata = random_wide();
            wide_read = choice >= 2;
            if (choice == 1) wide_image[wide_addr] = wide_wdata;
        end
        @(negedge clk);
        narrow_ce = 1'b0;
        wide_ce = 1'b0;
    endtask

    // Synchronizer
    logic [3:0] sync_in = 4'd0;
    logic [3:0] sync_out;
    logic [3:0] sync_history[3];

    wge_sync #(
        .WIDTH(4)
    ) u_sync (
        .clk     (clk),
        .in_async(sync_in),
        .out_sync(sync_out)
    );

    task automatic test_sync();
        for (int cycle = 0; cycle < 200; cycle++) begin
            @(negedge clk);
            if (cycle >= 2 && sync_out !== sync_history[1]) fail($sformatf("sync cycle %0d: %h, expected %h", cycle, sync_out, sync_history[1]));
            sync_history[1] = sync_history[0];
            sync_in = 4'($urandom);
            sync_history[0] = sync_in;
        end
    endtask

    // Clock gate
    logic enable = 1'b0;
    logic test_enable = 1'b0;
    logic gated_clk;
    int   gated_edges = 0;

    wge_clock_gate u_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(test_enable),
        .gated_clk  (gated_clk)
    );

    always @(posedge gated_clk) gated_edges++;

    task automatic test_clock_gate();
        int expected_edges = 0;
        for (int cycle = 0; cycle < 400; cycle++) begin
            @(negedge clk);
            enable = $urandom_range(1);
            test_enable = $urandom_range(3) == 0;
            if (enable || test_enable) expected_edges++;
            // a change while the clock is high must not reach the gated clock
            @(posedge clk);
            #2;
            enable = ~enable;
            test_enable = 1'b0;
        end
        @(negedge clk);
        if (gated_edges != expected_edges) fail($sformatf("clock gate: %0d edges, expected %0d", gated_edges, expected_edges));
    endtask

    initial begin
        void'($urandom(11));
        test_srams();
        test_sync();
        test_clock_gate();
        $display("wrappers: %0d errors", errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
