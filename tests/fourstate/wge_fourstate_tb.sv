// Four-state bench of wge_top: no control output is unknown once the resets have taken hold
module wge_fourstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 1.111;
  localparam real APB_PERIOD = 10.0;
  localparam int RESET_CORE_CYCLES = 64;
  localparam int RESET_APB_CYCLES = 8;
  // in_ready and out_valid take their reset values by the fourth clk_core edge after rst_core_n
  // falls, and apb_pready and apb_pslverr by the third clk_apb edge after rst_apb_n falls.
  localparam int CHECK_CORE_FROM = 8;
  localparam int CHECK_APB_FROM = 4;
  localparam int IN_DEPTH = 4096;
  localparam int TILE_LIMIT = 20000;
  localparam int APB_LIMIT = 2000;
  localparam logic [31:0] ID_VALUE = 32'h5747_4531;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n;
  logic rst_apb_n;
  logic in_valid;
  logic in_ready;
  logic [255:0] in_data;
  logic in_last;
  logic out_valid;
  logic out_ready;
  logic [255:0] out_data;
  logic [8:0] out_index;
  logic out_last;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  wge_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_index(out_index),
    .out_last(out_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(APB_PERIOD / 4.0);
    forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  // Verdict
  bit failed = 1'b0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    if (!failed)
      $display("FOURSTATE FAIL %s at %0t ps", message, $time);
    failed = 1'b1;
    $finish;
  endtask

  function automatic bit unknown(input logic [255:0] value);
    return ^value === 1'bx;
  endfunction

  // Output checks, on the rising edge of each output's clock, counted from the edge where the
  // bench applies the resets
  bit resets_applied = 1'b0;
  int core_cycles_in_reset = 0;
  int apb_cycles_in_reset = 0;
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int beats_out = 0;

  always @(posedge clk_core) begin
    if (resets_applied && core_cycles_in_reset < CHECK_CORE_FROM)
      core_cycles_in_reset++;
    if (core_cycles_in_reset >= CHECK_CORE_FROM) begin
      core_checked = 1'b1;
      if (unknown(in_ready))
        fail("in_ready");
      if (unknown(out_valid))
        fail("out_valid");
      if (out_valid === 1'b1) begin
        if (unknown(out_last))
          fail("out_last with out_valid");
        if (unknown(out_index))
          fail("out_index with out_valid");
        if (unknown(out_data))
          fail("out_data with out_valid");
      end
    end
    if (out_valid === 1'b1 && out_ready === 1'b1)
      beats_out++;
  end

  always @(posedge clk_apb) begin
    if (resets_applied && apb_cycles_in_reset < CHECK_APB_FROM)
      apb_cycles_in_reset++;
    if (apb_cycles_in_reset >= CHECK_APB_FROM) begin
      apb_checked = 1'b1;
      if (unknown(apb_pready))
        fail("apb_pready");
      if (unknown(apb_pslverr))
        fail("apb_pslverr");
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b0 && unknown(apb_prdata))
        fail("apb_prdata on a read completion");
    end
  end

  // APB master, driving on the falling edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waited;
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 'x;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_apb);
      waited++;
      if (waited > APB_LIMIT)
        fail($sformatf("APB access to 0x%03h never completes", address));
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic apb_expect(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [31:0] expected, input logic expected_error);
    logic [31:0] rdata;
    logic slverr;
    apb_access(write, address, wdata, rdata, slverr);
    if (slverr !== expected_error || (!write && !unknown(expected) && rdata !== expected))
      fail($sformatf("APB %s of 0x%03h gave prdata %h pslverr %b", write ? "write" : "read", address, rdata, slverr));
  endtask

  // Inbound beats of one tile
  logic [256:0] beats [IN_DEPTH];
  logic [31:0] counts [2];
  int beat_count;

  task automatic send_tile();
    int sent;
    int waited;
    sent = 0;
    waited = 0;
    while (sent < beat_count) begin
      @(negedge clk_core);
      in_valid = 1'b1;
      {in_last, in_data} = beats[sent];
      @(posedge clk_core);
      if (in_ready === 1'b1)
        sent++;
      waited++;
      if (waited > TILE_LIMIT)
        fail("the tile's beats are not taken");
    end
    @(negedge clk_core);
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = 'x;
  endtask

  // Stimulus
  string case_folder;
  int waited;

  initial begin
    in_valid = 1'bx;
    in_data = 'x;
    in_last = 1'bx;
    out_ready = 1'bx;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    scan_en = 1'bx;
    scan_in = 'x;
    rst_core_n = 1'bx;
    rst_apb_n = 1'bx;

    if (!$value$plusargs("case=%s", case_folder))
      case_folder = "tests/cases/small";
    $readmemh({case_folder, "/count.hex"}, counts);
    beat_count = int'(counts[0]);
    if (unknown(counts[0]) || beat_count <= 0 || beat_count > IN_DEPTH || counts[1] !== 32'd1)
      fail({"no single-tile case in ", case_folder});
    $readmemh({case_folder, "/in.hex"}, beats);

    // Resets, with the controls going idle as they are applied
    #(3.0 * APB_PERIOD);
    @(negedge clk_core);
`ifndef FOURSTATE_NO_CORE_RESET
    rst_core_n = 1'b0;
`endif
    rst_apb_n = 1'b0;
    resets_applied = 1'b1;
    in_valid = 1'b0;
    out_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scan_en = 1'b0;
    repeat (RESET_APB_CYCLES) @(negedge clk_apb);
    rst_apb_n = 1'b1;
    repeat (RESET_CORE_CYCLES) @(negedge clk_core);
`ifndef FOURSTATE_NO_CORE_RESET
    rst_core_n = 1'b1;
`endif
    out_ready = 1'b1;

    // Register accesses
    apb_expect(1'b0, 12'h000, 'x, ID_VALUE, 1'b0);
    apb_expect(1'b1, 12'h004, 32'h0000_0000, 'x, 1'b0);
    apb_expect(1'b0, 12'h004, 'x, 32'h0000_0000, 1'b0);
    apb_expect(1'b1, 12'h004, 32'h0000_0001, 'x, 1'b0);
    apb_expect(1'b0, 12'h008, 'x, 32'h0000_0004, 1'b0);
    apb_expect(1'b0, 12'h0F0, 'x, 'x, 1'b1);
    apb_expect(1'b1, 12'h000, 32'h1234_5678, 'x, 1'b1);

    // One tile through, with out_ready held high
    send_tile();
    waited = 0;
    while (beats_out < 512) begin
      @(posedge clk_core);
      waited++;
      if (waited > TILE_LIMIT)
        fail($sformatf("only %0d of 512 dW beats after the tile", beats_out));
    end
    apb_expect(1'b0, 12'h00C, 'x, 32'h0000_0001, 1'b0);
    apb_expect(1'b0, 12'h010, 'x, beat_count, 1'b0);
    apb_expect(1'b0, 12'h014, 'x, 32'h0000_0200, 1'b0);
    repeat (100) @(posedge clk_core);

    if (!core_checked || !apb_checked)
      fail("the checks never started");
    finished = 1'b1;
    $display("FOURSTATE PASS: in_ready, out_valid (with out_last, out_index and out_data while valid), apb_pready, apb_pslverr and apb_prdata on reads known from clk_core cycle %0d and clk_apb cycle %0d of reset, %0d dW beats",
             CHECK_CORE_FROM, CHECK_APB_FROM, beats_out);
    $finish;
  end

endmodule
