// Self-checking top-level bench of wge_top
module wge_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int IN_DEPTH = 16384;
  localparam int EXP_DEPTH = 8192;
  localparam int MAX_TILES = 16;
  localparam int MAX_SLOTS = 64;
  localparam int MAX_ERRORS = 10;
  localparam int APB_TIMEOUT = 4000;
  localparam int COPY_WAITS = 3;
  // Partition 7 starts the full chunk of the dense case about 800 cycles after its first beat.
  localparam int HALF_RESET_CYCLES = 1200;
  // In the vacant case partition 7 takes its chunk end about 720 cycles after the first beat,
  // and at 6 lanes the other partitions keep queued rows until about 3,400 cycles.
  localparam int VACANT_STEAL_CYCLES = 1200;
  // In the leftover case partition 0 claims its row 1 about 300 cycles after the first beat
  // and, at 6 lanes, runs row 0 until about 800 cycles.
  localparam int LEFTOVER_STEAL_CYCLES = 500;
  localparam logic [255:0] EXP_EMPTY = {8{32'hDEAD_BEEF}};

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TILES = 12'h00C;
  localparam logic [11:0] ADDR_BEATS_IN = 12'h010;
  localparam logic [11:0] ADDR_BEATS_OUT = 12'h014;
  localparam logic [11:0] ADDR_STEALS = 12'h018;
  localparam logic [11:0] ADDR_REFUSALS = 12'h01C;
  localparam logic [11:0] ADDR_TILE_CYCLES = 12'h020;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h5747_4531;

  localparam int COUNT_IN = 0;
  localparam int COUNT_OUT = 1;
  localparam int COUNT_TILES = 2;
  localparam int NO_LAST = -2;

  // run settings
  string test_name = "";
  int seed = 1;
  real core_period_ns = 1.111;
  real core_low_ns = 0.556;
  real core_high_ns = 0.555;
  real apb_period_ns = 10.0;
  real apb_phase_ns = 0.0;
  longint watchdog_cycles = 100000;

  // Below eight lanes a block takes two passes, so the bound and the waits double.
  int lanes = 8;
  int pace = 1;
  int tile_bound = 10000;
  int error_count = 0;
  bit verbose = 1'b0;
  bit clocks_on = 1'b0;
  bit checks_on = 1'b0;

  // clocks, resets and ports
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  longint cycle = 0;
  longint apb_cycle = 0;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [255:0] in_data = '0;
  logic in_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [255:0] out_data;
  logic [8:0] out_index;
  logic out_last;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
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

  // failure reporting
  task automatic error(input string message);
    error_count++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $realtime);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endtask

  task automatic fatal(input string message);
    error_count++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $realtime);
    $finish;
  endtask

  // $finish ends the run only after the current time step, so the verdict is printed at the end.
  bit run_complete = 1'b0;

  final begin
    if (run_complete && error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors%s", test_name, error_count, run_complete ? "" : ", run cut short");
  end

  // clocks
  // The bench drives every input on the falling edge of its clock and samples on the rising
  // edge. Verilator lets an always block see a value that a timed process assigned at the
  // same rising edge, so driving on that edge would race with the design.
  realtime core_fall_time = -1.0;
  realtime apb_fall_time = -1.0;

  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns);
      core_fall_time = $realtime;
      clk_core = 1'b0;
    end
  end

  initial begin : apb_clock
    wait (clocks_on);
    #(apb_phase_ns);
    forever begin
      #(apb_period_ns / 2.0) clk_apb = 1'b1;
      #(apb_period_ns / 2.0);
      apb_fall_time = $realtime;
      clk_apb = 1'b0;
    end
  end

  task automatic core_drive_point();
    if ($realtime != core_fall_time)
      @(negedge clk_core);
  endtask

  task automatic apb_drive_point();
    if ($realtime != apb_fall_time)
      @(negedge clk_apb);
  endtask

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_apb) apb_cycle <= apb_cycle + 1;

  always @(posedge clk_apb) begin
    if (verbose && apb_psel)
      $display("bench: APB cycle %0d %s 0x%03h penable %b pready %b pslverr %b prdata 0x%08h",
               apb_cycle, apb_pwrite ? "write" : "read", apb_paddr, apb_penable, apb_pready, apb_pslverr, apb_prdata);
  end

  initial begin : watchdog
    wait (clocks_on);
    while (cycle < watchdog_cycles * pace) @(posedge clk_core);
    fatal($sformatf("watchdog after %0d clk_core cycles", watchdog_cycles * pace));
  end

  // The design's assertions are checked from the end of the first core reset. Before it, a
  // netlist run starts from random flop values, and the partitions see their reset only after
  // the top's synchronizer and reset stages have filled.
  initial begin : assertion_gate
    $assertoff;
    @(posedge rst_core_n);
    $asserton;
  end

  // test cases
  logic [256:0] in_mem [0:IN_DEPTH-1];
  logic [255:0] exp_mem [0:EXP_DEPTH-1];
  logic [31:0] count_mem [0:1];
  int in_used = 0;
  int exp_used = 0;
  int tiles_loaded = 0;
  int tile_in_first [0:MAX_TILES-1];
  int tile_in_end [0:MAX_TILES-1];
  int tile_exp_base [0:MAX_TILES-1];

  task automatic load_case(input string name, output int first_tile);
    string dir;
    int beats;
    int tiles;
    int lasts;
    int start;
    dir = {"tests/cases/", name, "/"};
    count_mem[0] = 0;
    count_mem[1] = 0;
    $readmemh({dir, "count.hex"}, count_mem);
    beats = int'(count_mem[0]);
    tiles = int'(count_mem[1]);
    if (beats <= 0 || tiles <= 0)
      fatal({"no beat or tile count in ", dir, "count.hex"});
    if (in_used + beats >= IN_DEPTH || exp_used + tiles * 512 >= EXP_DEPTH || tiles_loaded + tiles > MAX_TILES)
      fatal({"case ", name, " does not fit the bench memories"});

    for (int i = in_used; i <= in_used + beats; i++)
      in_mem[i] = '1;
    for (int i = exp_used; i <= exp_used + tiles * 512; i++)
      exp_mem[i] = EXP_EMPTY;
    $readmemh({dir, "in.hex"}, in_mem, in_used);
    $readmemh({dir, "exp.hex"}, exp_mem, exp_used);
    if (in_mem[in_used + beats - 1] === '1 || in_mem[in_used + beats] !== '1)
      fatal({dir, "in.hex does not hold the counted beats"});
    if (exp_mem[exp_used + tiles * 512 - 1] === EXP_EMPTY || exp_mem[exp_used + tiles * 512] !== EXP_EMPTY)
      fatal({dir, "exp.hex does not hold 512 lines a tile"});

    // tile boundaries from in_last
    first_tile = tiles_loaded;
    lasts = 0;
    start = in_used;
    for (int i = in_used; i < in_used + beats; i++) begin
      if (in_mem[i][256]) begin
        if (lasts < tiles) begin
          tile_in_first[tiles_loaded + lasts] = start;
          tile_in_end[tiles_loaded + lasts] = i + 1;
          tile_exp_base[tiles_loaded + lasts] = exp_used + lasts * 512;
        end
        lasts++;
        start = i + 1;
      end
    end
    if (lasts != tiles || !in_mem[in_used + beats - 1][256])
      fatal({dir, "in.hex in_last marks disagree with count.hex"});

    in_used += beats;
    exp_used += tiles * 512;
    tiles_loaded += tiles;
    $display("bench: case %s, %0d beats, %0d tiles", name, beats, tiles);
  endtask

  // bench counts, cleared with the core's counters
  longint beats_in_count = 0;
  longint beats_out_count = 0;
  longint tiles_out_count = 0;
  longint count_history [0:2][0:15];

  function automatic longint bench_count(input int which);
    case (which)
      COUNT_IN: return beats_in_count;
      COUNT_OUT: return beats_out_count;
      default: return tiles_out_count;
    endcase
  endfunction

  // The oldest entry of the history, about 15 clk_core cycles back, bounds a snapshot from
  // below. A hardware counter may trail the handshake by a few pipeline stages.
  function automatic longint bench_count_before(input int which);
    return count_history[which][4'(cycle + 1)];
  endfunction

  always @(posedge clk_core) begin
    if (in_valid && in_ready === 1'b1)
      beats_in_count++;
    count_history[COUNT_IN][4'(cycle)] = beats_in_count;
    count_history[COUNT_OUT][4'(cycle)] = beats_out_count;
    count_history[COUNT_TILES][4'(cycle)] = tiles_out_count;
  end

  task automatic clear_bench_counts();
    beats_in_count = 0;
    beats_out_count = 0;
    tiles_out_count = 0;
    for (int w = 0; w < 3; w++)
      for (int i = 0; i < 16; i++)
        count_history[w][i] = 0;
  endtask

  // dW stream checker
  int seen [0:511];
  int slots = 0;
  int slot_tile [0:MAX_SLOTS-1];
  int slot_beats [0:MAX_SLOTS-1];
  bit slot_values [0:MAX_SLOTS-1];
  longint slot_first_cycle [0:MAX_SLOTS-1];
  longint slot_end_cycle [0:MAX_SLOTS-1];
  realtime slot_first_time [0:MAX_SLOTS-1];
  realtime slot_end_time [0:MAX_SLOTS-1];
  int slots_done = 0;
  bit hold_check_off = 1'b0;
  logic held_valid = 1'b0;
  logic [255:0] held_data;
  logic [8:0] held_index;
  logic held_last;

  task automatic sink_clear();
    for (int i = 0; i < 512; i++)
      seen[i] = 0;
    slots = 0;
    slots_done = 0;
  endtask

  function automatic int expect_tile(input int tile, input bit values);
    if (slots >= MAX_SLOTS) begin
      $display("BENCH FAIL %s: more than %0d expected tiles", test_name, MAX_SLOTS);
      $finish;
    end
    slot_tile[slots] = tile;
    slot_beats[slots] = 0;
    slot_values[slots] = values;
    slot_first_cycle[slots] = -1;
    slot_end_cycle[slots] = -1;
    slots++;
    return slots - 1;
  endfunction

  task automatic sink_beat();
    int index;
    int slot;
    int line;
    bit last_expected;
    index = int'(out_index);
    slot = seen[index];
    if (verbose)
      $display("bench: dW beat row %0d block %0d last %0b at cycle %0d", index / 8, index % 8, out_last, cycle);
    seen[index]++;
    beats_out_count++;
    if (out_last)
      tiles_out_count++;

    if (slot >= slots) begin
      error($sformatf("unexpected dW beat row %0d block %0d (sent %0d times, %0d tiles expected)",
                      index / 8, index % 8, slot + 1, slots));
      return;
    end
    if (index % 8 != 0 && seen[index - 1] < slot + 1)
      error($sformatf("row %0d block %0d of tile slot %0d left before block %0d", index / 8, index % 8, slot, index % 8 - 1));
    line = tile_exp_base[slot_tile[slot]] + index;
    if (slot_values[slot] && out_data !== exp_mem[line])
      error($sformatf("dW row %0d block %0d tile slot %0d: got %h expected %h",
                      index / 8, index % 8, slot, out_data, exp_mem[line]));
    slot_beats[slot]++;
    last_expected = slot_beats[slot] == 512;
    if (out_last !== last_expected)
      error($sformatf("out_last %0b on beat %0d of tile slot %0d", out_last, slot_beats[slot], slot));
    if (slot > slots_done)
      error($sformatf("row %0d block %0d of tile slot %0d left after %0d beats of tile slot %0d",
                      index / 8, index % 8, slot, slot_beats[slots_done], slots_done));
    if (last_expected) begin
      slots_done++;
      slot_end_cycle[slot] = cycle;
      slot_end_time[slot] = $realtime;
      $display("bench: tile slot %0d out at cycle %0d", slot, cycle);
    end
  endtask

  always @(posedge clk_core) begin
    if (checks_on && !hold_check_off && held_valid) begin
      if (out_valid !== 1'b1 || out_data !== held_data || out_index !== held_index || out_last !== held_last)
        error("dW beat changed or withdrawn before it moved");
    end
    if (checks_on && out_valid === 1'b1 && out_ready)
      sink_beat();
    held_valid = out_valid === 1'b1 && !out_ready;
    held_data = out_data;
    held_index = out_index;
    held_last = out_last;
  end

  // out_ready pattern
  int out_ready_pct = 100;
  bit out_stall = 1'b0;

  always @(negedge clk_core) begin
    if (out_stall)
      out_ready = 1'b0;
    else if (out_ready_pct >= 100)
      out_ready = 1'b1;
    else
      out_ready = $urandom_range(99) < out_ready_pct;
  end

  // ports while a reset is held
  int core_low_edges = 0;
  int apb_low_edges = 0;
  bit ready_forbidden = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      core_low_edges++;
    else
      core_low_edges = 0;
    if (core_low_edges >= 8 && (in_ready !== 1'b0 || out_valid !== 1'b0))
      error($sformatf("in_ready %b out_valid %b while rst_core_n is held", in_ready, out_valid));
    if (ready_forbidden && in_ready !== 1'b0)
      error("in_ready rose after rst_core_n while rst_apb_n still held back the CTRL copy");
  end

  always @(posedge clk_apb) begin
    if (!rst_apb_n)
      apb_low_edges++;
    else
      apb_low_edges = 0;
    if (apb_low_edges >= 4 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      error($sformatf("apb_pready %b apb_pslverr %b while rst_apb_n is held", apb_pready, apb_pslverr));
  end

  // inbound source
  bit src_abort = 1'b0;
  bit src_in_tile = 1'b0;
  int src_tile_number = 0;

  // Sends one tile of a loaded case. last_at moves in_last to that beat of the tile, and
  // NO_LAST leaves it out. With values 0 the tile's beats are checked but not their data.
  task automatic send_tile(input int tile, input int gap_pct, input int last_at = -1, input bit values = 1'b1);
    int beat;
    int slot;
    bit pending;
    logic [256:0] word;
    core_drive_point();
    slot = expect_tile(tile, values);
    beat = tile_in_first[tile];
    pending = 1'b1;
    while (beat < tile_in_end[tile] && !src_abort) begin
      if (!pending && gap_pct > 0 && $urandom_range(99) < gap_pct) begin
        in_valid = 1'b0;
      end
      else begin
        word = in_mem[beat];
        if (last_at != -1)
          word[256] = beat - tile_in_first[tile] == last_at;
        in_valid = 1'b1;
        in_last = word[256];
        in_data = word[255:0];
      end
      @(posedge clk_core);
      if (src_abort)
        break;
      if (in_valid && in_ready === 1'b1) begin
        if (beat == tile_in_first[tile]) begin
          slot_first_cycle[slot] = cycle;
          slot_first_time[slot] = $realtime;
          src_in_tile = 1'b1;
        end
        if (beat == tile_in_end[tile] - 1) begin
          src_in_tile = 1'b0;
          src_tile_number++;
        end
        beat++;
        pending = 1'b0;
      end
      else begin
        pending = in_valid;
      end
      @(negedge clk_core);
    end
    core_drive_point();
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  task automatic wait_beats_in(input int count);
    while (beats_in_count < longint'(count))
      @(posedge clk_core);
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_apb(input int count);
    repeat (count) @(posedge clk_apb);
  endtask

  // Waits until every expected tile is out, then for a quiet stream.
  task automatic wait_drain(input int timeout, input int quiet = 300);
    int waited;
    waited = 0;
    while (slots_done < slots) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout * pace)
        fatal($sformatf("%0d of %0d tiles out after %0d cycles, %0d beats of tile slot %0d, %0d beats in, %0d out",
                        slots_done, slots, timeout, slot_beats[slots_done], slots_done, beats_in_count, beats_out_count));
    end
    repeat (quiet) begin
      @(posedge clk_core);
      if (out_valid === 1'b1)
        error("out_valid after every expected dW beat");
    end
  endtask

  function automatic longint slot_cycles(input int slot);
    return slot_end_cycle[slot] - slot_first_cycle[slot];
  endfunction

  // APB master
  int apb_waits = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted);
    int waited;
    rdata = '0;
    slverr = 1'b0;
    aborted = 1'b0;
    apb_drive_point();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom();
    @(posedge clk_apb);
    if (!rst_apb_n) begin
      aborted = 1'b1;
    end
    else begin
      @(negedge clk_apb);
      apb_penable = 1'b1;
      waited = 0;
      apb_waits = 0;
      forever begin
        @(posedge clk_apb);
        if (!rst_apb_n) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          slverr = apb_pslverr;
          break;
        end
        waited++;
        apb_waits = waited;
        if (waited > APB_TIMEOUT)
          fatal($sformatf("APB %s of 0x%03h waits over %0d clk_apb cycles", write ? "write" : "read", address, APB_TIMEOUT));
      end
    end
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit slverr);
    bit aborted;
    apb_access(1'b0, address, '0, data, slverr, aborted);
    if (aborted)
      error($sformatf("APB read of 0x%03h cut by a register reset", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit slverr);
    logic [31:0] unused;
    bit aborted;
    apb_access(1'b1, address, data, unused, slverr, aborted);
    if (aborted)
      error($sformatf("APB write of 0x%03h cut by a register reset", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bit slverr;
    apb_read(address, data, slverr);
    if (slverr || data !== expected)
      error($sformatf("%s read 0x%08h pslverr %0b, expected 0x%08h pslverr 0", name, data, slverr, expected));
  endtask

  task automatic read_value(input logic [11:0] address, input string name, output logic [31:0] data);
    bit slverr;
    apb_read(address, data, slverr);
    if (slverr)
      error($sformatf("%s read ends with pslverr", name));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input bit expected_slverr,
                              input string name);
    bit slverr;
    apb_write(address, data, slverr);
    if (slverr !== expected_slverr)
      error($sformatf("%s write of 0x%08h ends with pslverr %0b, expected %0b", name, data, slverr, expected_slverr));
  endtask

  // A CTRL write with the core running ends only once the core has taken the value, so it
  // waits in its access phase and STATUS.ctrl_synced reads 1 right after it. The acknowledge
  // crosses a two-flop synchronizer after the request has been raised, so the access phase
  // takes at least COPY_WAITS clk_apb cycles, against one for a register in clk_apb.
  task automatic ctrl_write_taken(input logic [31:0] value, input string name);
    logic [31:0] data;
    bit slverr;
    write_expect(ADDR_CTRL, value, 1'b0, name);
    if (apb_waits < COPY_WAITS)
      error($sformatf("%s write of 0x%08h ends after %0d waits while the core runs", name, value, apb_waits));
    apb_read(ADDR_STATUS, data, slverr);
    if (slverr || !data[2])
      error($sformatf("STATUS 0x%08h pslverr %0b right after the %s write, expected ctrl_synced 1", data, slverr, name));
  endtask

  // Polls STATUS until the core's copy of CTRL equals the register.
  task automatic wait_ctrl_synced();
    logic [31:0] data;
    bit slverr;
    for (int i = 0; i < 50; i++) begin
      apb_read(ADDR_STATUS, data, slverr);
      if (!slverr && data[2])
        return;
      wait_apb(4);
    end
    error($sformatf("STATUS.ctrl_synced still 0 (STATUS 0x%08h pslverr %0b)", data, slverr));
  endtask

  // Checks a counter snapshot against the bench's count over the read.
  task automatic read_counter_window(input logic [11:0] address, input int which, input string name);
    longint low;
    longint high;
    logic [31:0] data;
    bit slverr;
    low = bench_count_before(which);
    apb_read(address, data, slverr);
    high = bench_count(which);
    if (slverr || longint'(data) < low || longint'(data) > high)
      error($sformatf("%s read %0d pslverr %0b, bench counted %0d to %0d over the read", name, data, slverr, low, high));
  endtask

  task automatic check_counters_exact();
    read_expect(ADDR_BEATS_IN, 32'(beats_in_count), "BEATS_IN");
    read_expect(ADDR_BEATS_OUT, 32'(beats_out_count), "BEATS_OUT");
    read_expect(ADDR_TILES, 32'(tiles_out_count), "TILES");
  endtask

  // resets
  // Random points fall on half picoseconds and clock edges on whole ones, so a raw reset
  // never changes in the same time step as a clock edge.
  task automatic random_point_wait(input real span_ns);
    #((real'($urandom_range(int'(span_ns * 1000.0) - 20, 10)) + 0.5) / 1000.0);
  endtask

  task automatic core_reset_assert(input bit random_point, input bit now, output longint apb_start);
    if (random_point)
      random_point_wait(core_period_ns);
    else if (!now)
      core_drive_point();
    src_abort = 1'b1;
    hold_check_off = 1'b1;
    rst_core_n = 1'b0;
    #0.0001;
    apb_start = apb_cycle;
  endtask

  // The core reset is held for 32 clk_core and 3 clk_apb rising edges. A tile to send starts
  // on the releasing edge, so its first beat is offered in the first cycle after the reset.
  task automatic core_reset_release(input longint apb_start, input int hold_cycles, input int tile, input int gap_pct);
    int edges;
    longint release_cycle;
    edges = 0;
    do begin
      @(posedge clk_core);
      edges++;
    end while (edges < hold_cycles || apb_cycle - apb_start < 3);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    in_valid = 1'b0;
    sink_clear();
    clear_bench_counts();
    src_abort = 1'b0;
    hold_check_off = 1'b0;
    if (tile >= 0) begin
      release_cycle = cycle;
      send_tile(tile, gap_pct);
      $display("bench: first beat after rst_core_n taken %0d clk_core cycles after its release",
               slot_first_cycle[0] - release_cycle);
    end
  endtask

  task automatic core_reset(input bit random_point, input int tile, input int hold_cycles = 32, input int gap_pct = 0);
    longint apb_start;
    core_reset_assert(random_point, 1'b0, apb_start);
    core_reset_release(apb_start, hold_cycles, tile, gap_pct);
  endtask

  task automatic apb_reset_assert(input bit random_point);
    if (random_point)
      random_point_wait(apb_period_ns);
    else
      apb_drive_point();
    rst_apb_n = 1'b0;
  endtask

  // Releases rst_apb_n after 4 clk_apb edges and reads CTRL in the first clk_apb cycle after.
  task automatic apb_reset_release(input bit read_first);
    repeat (4) @(posedge clk_apb);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    if (read_first)
      read_expect(ADDR_CTRL, 32'h1, "CTRL in the first cycle after rst_apb_n");
  endtask

  // Both resets at one random point, each released at its own minimum length.
  task automatic both_resets(input bit random_point, input int tile, input bit read_first);
    longint apb_start;
    if (random_point)
      random_point_wait(core_period_ns);
    rst_apb_n = 1'b0;
    core_reset_assert(1'b0, 1'b1, apb_start);
    fork
      core_reset_release(apb_start, 32, tile, 0);
      apb_reset_release(read_first);
    join
  endtask

  // Run start: both resets held, then released at their minimum, with the first beat and
  // the first APB access in the first cycle after.
  task automatic start_run(input int tile = -1);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    clocks_on = 1'b1;
    wait_core(40);
    checks_on = 1'b1;
    fork
      core_reset_release(apb_cycle, 1, tile, 0);
      apb_reset_release(1'b1);
    join
  endtask

  task automatic report_tile(input string label, input int slot);
    $display("bench: %s tile_cycles %0d", label, slot_cycles(slot));
  endtask

  // one tile at full rate
  task automatic run_workload();
    int tile;
    longint cycles;
    logic [31:0] data;
    watchdog_cycles = 30000;
    load_case("workload", tile);
    start_run(tile);
    wait_drain(20000);
    cycles = slot_cycles(0);
    $display("FIGURE tile_start_ns %0.3f", slot_first_time[0]);
    $display("FIGURE tile_end_ns %0.3f", slot_end_time[0]);
    $display("FIGURE tile_cycles %0d", cycles);
    if (cycles > longint'(tile_bound))
      error($sformatf("tile_cycles %0d over the bound of %0d at %0d lanes", cycles, tile_bound, lanes));
    read_value(ADDR_TILE_CYCLES, "TILE_CYCLES", data);
    $display("bench: TILE_CYCLES reads %0d", data);
    if (longint'(data) < cycles - 2 || longint'(data) > cycles + 2)
      error($sformatf("TILE_CYCLES reads %0d, bench measured %0d", data, cycles));
    check_counters_exact();
  endtask

  // skewed work over two tiles
  task automatic run_steal();
    int tile;
    logic [31:0] data;
    logic [31:0] steals;
    logic [31:0] refusals;
    watchdog_cycles = 90000;
    load_case("skewed", tile);
    start_run(tile);
    send_tile(tile + 1, 0);
    wait_drain(30000);
    report_tile("skewed tile 0", 0);
    report_tile("skewed tile 1", 1);
    read_value(ADDR_STEALS, "STEALS", steals);
    read_value(ADDR_REFUSALS, "REFUSALS", refusals);
    $display("bench: STEALS %0d REFUSALS %0d", steals, refusals);
    if (steals == 0)
      error("no steal granted on the skewed case");
    if (refusals == 0)
      error("no steal request refused on the skewed case");
    check_counters_exact();

    // a sparse tile with steal_en 0
    load_case("small", tile);
    ctrl_write_taken(32'h0, "CTRL");
    read_value(ADDR_STEALS, "STEALS", steals);
    read_value(ADDR_REFUSALS, "REFUSALS", refusals);
    send_tile(tile, 0);
    wait_drain(30000);
    report_tile("small with steal_en 0", 2);
    read_expect(ADDR_STEALS, steals, "STEALS after a tile with steal_en 0");
    read_expect(ADDR_REFUSALS, refusals, "REFUSALS after a tile with steal_en 0");
    check_counters_exact();

    // one dense partition robbed by seven idle ones, two tiles with no gap
    load_case("lopsided", tile);
    ctrl_write_taken(32'h1, "CTRL");
    send_tile(tile, 0);
    send_tile(tile + 1, 0);
    wait_drain(30000);
    report_tile("lopsided tile 0", 3);
    report_tile("lopsided tile 1", 4);
    expect_steals("lopsided", steals);

    // the dense partition moves each chunk, so every partition lends to several thieves at once
    load_case("rotating", tile);
    send_tile(tile, 0);
    send_tile(tile + 1, 0);
    wait_drain(30000);
    report_tile("rotating tile 0", 5);
    report_tile("rotating tile 1", 6);
    expect_steals("rotating", steals);

    // partition 1 lends rows of two chunks in one burst of requests
    load_case("overlapping", tile);
    send_tile(tile, 0);
    wait_drain(30000);
    report_tile("overlapping", 7);
    expect_steals("overlapping", steals);

    // partition 0 the only thief
    // steal_en rises once partitions 1 to 7 hold their full rows. At 6 lanes the last of their
    // rows is claimed about 120 cycles before the first of them goes idle, so only partition 0
    // is idle while rows are queued, and it must steal.
    load_case("vacant", tile);
    ctrl_write_taken(32'h0, "CTRL");
    send_then_enable_steals(tile, VACANT_STEAL_CYCLES);
    wait_drain(30000);
    report_tile("vacant", 8);
    expect_steals("vacant", steals);

    // a short row as the only queued work
    // steal_en rises while partition 0 runs row 0 and holds row 1, so its row 2 of two values
    // is all that sc_work reports. The scheduler must forward a request to partition 0, which
    // lends row 2, and no other row can be lent in this tile.
    load_case("leftover", tile);
    ctrl_write_taken(32'h0, "CTRL");
    read_value(ADDR_STEALS, "STEALS", steals);
    send_then_enable_steals(tile, LEFTOVER_STEAL_CYCLES);
    wait_drain(30000);
    report_tile("leftover", 9);
    read_value(ADDR_STEALS, "STEALS", data);
    $display("bench: STEALS %0d after the leftover case", data);
    if (data != steals + 32'd1)
      error($sformatf("%0d steals granted on the leftover case, expected the one of row 2", data - steals));
    check_counters_exact();
  endtask

  // A tile sent with steal_en low, set the given number of cycles after its first beat
  task automatic send_then_enable_steals(input int tile, input int delay);
    int target;
    target = slots;
    fork
      send_tile(tile, 0);
      begin
        wait (slots > target && slot_first_cycle[target] >= 0);
        while (cycle < slot_first_cycle[target] + delay)
          @(posedge clk_core);
        ctrl_write_taken(32'h1, "CTRL");
      end
    join
  endtask

  // STEALS grown over a case, then the counters
  task automatic expect_steals(input string name, inout logic [31:0] steals);
    logic [31:0] data;
    read_value(ADDR_STEALS, "STEALS", data);
    $display("bench: STEALS %0d after the %s case", data, name);
    if (data == steals)
      error($sformatf("no steal granted on the %s case", name));
    steals = data;
    check_counters_exact();
  endtask

  // three tiles with no gap
  task automatic run_backtoback();
    int tile;
    watchdog_cycles = 50000;
    load_case("backtoback", tile);
    start_run(tile);
    for (int t = 1; t < 3; t++)
      send_tile(tile + t, 0);
    wait_drain(30000);
    for (int t = 0; t < 3; t++)
      report_tile($sformatf("backtoback tile %0d", t), t);
    check_counters_exact();
  endtask

  task automatic run_specials();
    int tile;
    watchdog_cycles = 30000;
    load_case("specials", tile);
    out_ready_pct = 80;
    start_run(tile);
    wait_drain(20000);
    report_tile("specials", 0);
  endtask

  task automatic run_clustered();
    int tile;
    watchdog_cycles = 30000;
    load_case("clustered", tile);
    start_run(tile);
    wait_drain(20000);
    report_tile("clustered", 0);
  endtask

  // gaps on both streams and a long stall
  task automatic run_backpressure();
    int tile;
    int stall_at;
    longint stall_start;
    longint beats_before;
    int blocked;
    bit sending;
    watchdog_cycles = 120000;
    load_case("backtoback", tile);
    start_run();
    out_ready_pct = 70;
    stall_at = $urandom_range(448, 64);
    sending = 1'b1;
    fork
      begin
        for (int t = 0; t < 3; t++)
          send_tile(tile + t, 25);
        sending = 1'b0;
      end
      begin
        wait (slots > 0 && slot_beats[0] >= stall_at);
        out_stall = 1'b1;
        stall_start = cycle;
        beats_before = beats_in_count;
        blocked = 0;
        while (cycle - stall_start < 2 * tile_bound + 2000 || (blocked < 2000 && sending && cycle - stall_start < 50000 * pace)) begin
          @(posedge clk_core);
          if (in_valid && in_ready !== 1'b1)
            blocked++;
          else
            blocked = 0;
        end
        $display("bench: out_ready low for %0d cycles after %0d beats of tile 0, %0d beats taken meanwhile, inbound blocked %0d cycles at the end",
                 cycle - stall_start, stall_at, beats_in_count - beats_before, blocked);
        if (blocked < 2000)
          error("in_ready still takes beats after out_ready was low for more than two tiles");
        out_stall = 1'b0;
        out_ready_pct = 40;
      end
    join
    wait_drain(60000);
    check_counters_exact();
  endtask

  // registers, errors and counters
  task automatic run_apb();
    int tile;
    logic [31:0] data;
    logic [31:0] tile_cycles;
    logic [31:0] last_steals;
    logic [31:0] last_refusals;
    longint clear_low;
    longint clear_high;
    longint total;
    bit slverr;
    bit traffic;
    bit mid_start;
    int tile_number_start;
    int snapshots;
    watchdog_cycles = 60000;
    load_case("small", tile);
    start_run();

    // map and reset values
    read_expect(ADDR_ID, ID_VALUE, "ID");
    read_expect(ADDR_CTRL, 32'h1, "CTRL");
    wait_ctrl_synced();
    read_expect(ADDR_STATUS, 32'h4, "STATUS");
    read_expect(ADDR_TILES, 32'h0, "TILES");
    read_expect(ADDR_BEATS_IN, 32'h0, "BEATS_IN");
    read_expect(ADDR_BEATS_OUT, 32'h0, "BEATS_OUT");
    read_expect(ADDR_STEALS, 32'h0, "STEALS");
    read_expect(ADDR_TILE_CYCLES, 32'h0, "TILE_CYCLES");

    // CTRL
    ctrl_write_taken(32'h0, "CTRL");
    read_expect(ADDR_CTRL, 32'h0, "CTRL");
    ctrl_write_taken(32'hFFFF_FFFE, "CTRL");
    read_expect(ADDR_CTRL, 32'h0, "CTRL");
    ctrl_write_taken(32'hFFFF_FFFF, "CTRL");
    read_expect(ADDR_CTRL, 32'h1, "CTRL");

    // back-to-back CTRL transfers with no idle cycle between them
    ctrl_write_taken(32'h0, "CTRL back-to-back");
    read_expect(ADDR_CTRL, 32'h0, "CTRL back-to-back");
    ctrl_write_taken(32'h1, "CTRL back-to-back");
    read_expect(ADDR_CTRL, 32'h1, "CTRL back-to-back");
    write_expect(ADDR_CTRL, 32'h0, 1'b0, "CTRL back-to-back");
    write_expect(ADDR_CTRL, 32'h1, 1'b0, "CTRL back-to-back");
    read_expect(ADDR_CTRL, 32'h1, "CTRL back-to-back");
    read_expect(ADDR_CTRL, 32'h1, "CTRL back-to-back");
    ctrl_write_taken(32'h0, "CTRL back-to-back");

    // CTRL read and written while the copy after a core reset is in flight
    // The register side sees the end of a core reset up to three clk_apb cycles late, and
    // a CTRL write still completes at once until then.
    core_reset(1'b1, -1);
    read_expect(ADDR_CTRL, 32'h0, "CTRL during the copy after a core reset");
    wait_apb(2);
    ctrl_write_taken(32'h1, "CTRL after a core reset");
    read_expect(ADDR_CTRL, 32'h1, "CTRL after a core reset");
    core_reset(1'b1, -1);
    wait_apb(4);
    ctrl_write_taken(32'h0, "CTRL during the copy after a core reset");
    read_expect(ADDR_CTRL, 32'h0, "CTRL after a core reset");
    ctrl_write_taken(32'h1, "CTRL after a core reset");
    read_expect(ADDR_CTRL, 32'h1, "CTRL after a core reset");

    // the same after a register reset
    apb_reset_assert(1'b1);
    apb_reset_release(1'b1);
    ctrl_write_taken(32'h0, "CTRL after a register reset");
    read_expect(ADDR_CTRL, 32'h0, "CTRL after a register reset");
    ctrl_write_taken(32'h1, "CTRL after a register reset");
    wait_ctrl_synced();

    // errors change nothing
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h028 : i == 1 ? 12'h02C : i == 2 ? 12'h0FC : i == 3 ? 12'h104 : i == 4 ? 12'h404 : 12'hFFC;
      apb_read(address, data, slverr);
      if (!slverr)
        error($sformatf("read of unmapped 0x%03h ends without pslverr", address));
      write_expect(address, 32'h0, 1'b1, $sformatf("unmapped 0x%03h", address));
    end
    read_expect(ADDR_CTRL, 32'h1, "CTRL after unmapped writes");
    apb_read(ADDR_COUNTER_CLEAR, data, slverr);
    if (!slverr)
      error("read of COUNTER_CLEAR ends without pslverr");
    write_expect(ADDR_ID, 32'h0, 1'b1, "ID");
    read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, "STATUS");
    write_expect(ADDR_TILES, 32'h5, 1'b1, "TILES");
    write_expect(ADDR_BEATS_IN, 32'h5, 1'b1, "BEATS_IN");
    write_expect(ADDR_BEATS_OUT, 32'h5, 1'b1, "BEATS_OUT");
    write_expect(ADDR_STEALS, 32'h5, 1'b1, "STEALS");
    write_expect(ADDR_REFUSALS, 32'h5, 1'b1, "REFUSALS");
    write_expect(ADDR_TILE_CYCLES, 32'h5, 1'b1, "TILE_CYCLES");
    read_expect(ADDR_STATUS, 32'h4, "STATUS after a write");
    check_counters_exact();

    // counters during traffic
    out_ready_pct = 60;
    traffic = 1'b1;
    snapshots = 0;
    last_steals = 0;
    last_refusals = 0;
    fork
      begin
        send_tile(tile, 20);
        send_tile(tile, 20);
        wait_drain(20000, 0);
        traffic = 1'b0;
      end
      while (traffic) begin
        snapshots += 3;
        read_counter_window(ADDR_BEATS_IN, COUNT_IN, "BEATS_IN");
        read_counter_window(ADDR_BEATS_OUT, COUNT_OUT, "BEATS_OUT");
        read_counter_window(ADDR_TILES, COUNT_TILES, "TILES");
        read_value(ADDR_STEALS, "STEALS", data);
        if (data < last_steals)
          error($sformatf("STEALS went back from %0d to %0d", last_steals, data));
        last_steals = data;
        read_value(ADDR_REFUSALS, "REFUSALS", data);
        if (data < last_refusals)
          error($sformatf("REFUSALS went back from %0d to %0d", last_refusals, data));
        last_refusals = data;
        mid_start = src_in_tile;
        tile_number_start = src_tile_number;
        read_value(ADDR_STATUS, "STATUS", data);
        if (mid_start && src_in_tile && src_tile_number == tile_number_start && !data[0])
          error("STATUS.busy is 0 in the middle of a tile");
        if (data[1])
          error("STATUS.format_error set by a well-formed stream");
      end
    join
    $display("bench: %0d counter snapshots checked during traffic", snapshots);
    check_counters_exact();
    read_expect(ADDR_STATUS, 32'h4, "STATUS after traffic");
    read_value(ADDR_TILE_CYCLES, "TILE_CYCLES", tile_cycles);
    if (longint'(tile_cycles) < slot_cycles(1) - 2 || longint'(tile_cycles) > slot_cycles(1) + 2)
      error($sformatf("TILE_CYCLES reads %0d, bench measured %0d", tile_cycles, slot_cycles(1)));
    write_expect(ADDR_BEATS_IN, 32'h0, 1'b1, "BEATS_IN");
    check_counters_exact();

    // COUNTER_CLEAR while idle keeps TILE_CYCLES
    // Idle partitions keep asking to steal while steal_en is 1, so REFUSALS is checked with
    // steal_en 0.
    write_expect(ADDR_CTRL, 32'h0, 1'b0, "CTRL");
    wait_ctrl_synced();
    write_expect(ADDR_COUNTER_CLEAR, 32'h0, 1'b0, "COUNTER_CLEAR");
    clear_bench_counts();
    sink_clear();
    check_counters_exact();
    read_expect(ADDR_STEALS, 32'h0, "STEALS after COUNTER_CLEAR");
    read_expect(ADDR_REFUSALS, 32'h0, "REFUSALS after COUNTER_CLEAR with steal_en 0");
    read_expect(ADDR_TILE_CYCLES, tile_cycles, "TILE_CYCLES after COUNTER_CLEAR");
    write_expect(ADDR_CTRL, 32'h1, 1'b0, "CTRL");

    // COUNTER_CLEAR during a tile
    out_ready_pct = 100;
    fork
      send_tile(tile, 0);
      begin
        wait_beats_in(100 + $urandom_range(200));
        clear_low = bench_count(COUNT_IN);
        write_expect(ADDR_COUNTER_CLEAR, 32'h0, 1'b0, "COUNTER_CLEAR");
        clear_high = bench_count(COUNT_IN);
      end
    join
    wait_drain(20000);
    total = beats_in_count;
    apb_read(ADDR_BEATS_IN, data, slverr);
    if (slverr || longint'(data) < total - clear_high || longint'(data) > total - clear_low + 16)
      error($sformatf("BEATS_IN reads %0d after a clear during traffic, bench expects %0d to %0d",
                      data, total - clear_high, total - clear_low));
    read_expect(ADDR_BEATS_OUT, 32'd512, "BEATS_OUT after a clear during traffic");
    read_expect(ADDR_TILES, 32'd1, "TILES after a clear during traffic");

    // moved and missing in_last
    write_expect(ADDR_COUNTER_CLEAR, 32'h0, 1'b0, "COUNTER_CLEAR");
    clear_bench_counts();
    sink_clear();
    send_tile(tile, 0, $urandom_range(tile_in_end[tile] - tile_in_first[tile] - 2));
    send_tile(tile, 0);
    wait_drain(20000);
    read_expect(ADDR_STATUS, 32'h6, "STATUS after a moved in_last");
    check_counters_exact();
    write_expect(ADDR_COUNTER_CLEAR, 32'h0, 1'b0, "COUNTER_CLEAR");
    read_expect(ADDR_STATUS, 32'h4, "STATUS after COUNTER_CLEAR");
    clear_bench_counts();
    sink_clear();
    send_tile(tile, 0, NO_LAST);
    send_tile(tile, 0);
    wait_drain(20000);
    read_expect(ADDR_STATUS, 32'h6, "STATUS after a missing in_last");
    check_counters_exact();

    // core reset clears format_error
    core_reset(1'b1, -1);
    wait_ctrl_synced();
    read_expect(ADDR_STATUS, 32'h4, "STATUS after a core reset");
    check_counters_exact();

    // malformed columns, then a well-formed tile
    // A column of ten words and positions past 255 give undefined results, so only the beats
    // of that tile are checked. The engine must not hang and must go on with the next tile.
    load_case("malformed", tile);
    send_tile(tile, 0, -1, 1'b0);
    send_tile(tile + 1, 0);
    wait_drain(20000);
    check_counters_exact();
  endtask

  // resets in traffic and across a CTRL write
  task automatic run_resets();
    int small_tile;
    int dense_tile;
    int dense_beats;
    int full_tile;
    int target;
    int steal_tile;
    int beats;
    int length;
    longint start;
    longint apb_start;
    logic [31:0] data;
    bit slverr;
    bit aborted;
    watchdog_cycles = 250000;
    load_case("small", small_tile);
    load_case("lopsided", dense_tile);
    load_case("dense", full_tile);
    steal_tile = small_tile;
    beats = tile_in_end[small_tile] - tile_in_first[small_tile];
    dense_beats = tile_in_end[dense_tile] - tile_in_first[dense_tile];
    start_run();

    // core reset alone in a tile, steal_en 0
    write_expect(ADDR_CTRL, 32'h0, 1'b0, "CTRL");
    fork
      send_tile(steal_tile, 10);
      begin
        wait_beats_in($urandom_range(beats - 2, 1));
        core_reset(1'b1, steal_tile);
      end
    join
    wait_drain(20000);
    read_expect(ADDR_STEALS, 32'h0, "STEALS with steal_en 0 after a core reset");
    read_expect(ADDR_CTRL, 32'h0, "CTRL after a core reset");
    wait_ctrl_synced();
    check_counters_exact();

    // register reset alone in traffic
    // It cuts a core register read. CTRL reads 1 in the first cycle after, and steals resume.
    fork
      send_tile(steal_tile, 0);
      begin
        wait_beats_in($urandom_range(beats / 5, 2));
        fork
          begin
            apb_access(1'b0, ADDR_BEATS_IN, '0, data, slverr, aborted);
            if (!aborted)
              $display("bench: the read before rst_apb_n ended before the reset");
          end
          begin
            wait_apb(2);
            apb_reset_assert(1'b1);
            apb_reset_release(1'b1);
          end
        join
      end
    join
    wait_drain(20000);
    read_expect(ADDR_CTRL, 32'h1, "CTRL after rst_apb_n");
    wait_ctrl_synced();
    read_value(ADDR_STEALS, "STEALS", data);
    $display("bench: STEALS %0d on the tile after rst_apb_n", data);
    if (data == 0)
      error("no steal after rst_apb_n brought steal_en back to 1");
    check_counters_exact();

    // both resets together in a tile
    fork
      send_tile(small_tile, 10);
      begin
        wait_beats_in($urandom_range(beats - 2, 1));
        both_resets(1'b1, small_tile, 1'b1);
      end
    join
    wait_drain(20000);
    check_counters_exact();

    // core reset ends while rst_apb_n is still held
    // The CTRL copy cannot take place before both resets have ended, so in_ready stays low.
    wait_core(50);
    random_point_wait(core_period_ns);
    rst_apb_n = 1'b0;
    core_reset_assert(1'b0, 1'b1, apb_start);
    fork
      begin
        core_reset_release(apb_start, 32, -1, 0);
        ready_forbidden = 1'b1;
        send_tile(small_tile, 0);
      end
      begin
        repeat (40) @(posedge clk_apb);
        @(negedge clk_apb);
        ready_forbidden = 1'b0;
        rst_apb_n = 1'b1;
        read_expect(ADDR_CTRL, 32'h1, "CTRL in the first cycle after rst_apb_n");
      end
    join
    wait_drain(20000);
    check_counters_exact();

    // core register read in core reset
    fork
      core_reset(1'b1, -1, 400);
      begin
        wait_apb(8);
        apb_read(ADDR_TILES, data, slverr);
        if (!slverr || data !== 32'h0 || rst_core_n)
          error($sformatf("TILES read in core reset gives 0x%08h pslverr %0b, ending %s the reset",
                          data, slverr, rst_core_n ? "after" : "in"));
        read_expect(ADDR_CTRL, 32'h1, "CTRL in core reset");
      end
    join
    wait_ctrl_synced();

    // core reset at each offset of a CTRL write
    apb_drive_point();
    start = cycle;
    write_expect(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
    length = int'(cycle - start) + 10;
    $display("bench: CTRL write takes %0d clk_core cycles, sweeping %0d offsets", length - 10, length + 1);
    for (int offset = length; offset >= 0; offset--) begin
      logic [31:0] value;
      value = offset % 2 == 0 ? 32'h0 : 32'h1;
      apb_drive_point();
      fork
        write_expect(ADDR_CTRL, value, 1'b0, "CTRL in the reset sweep");
        begin
          wait_core(offset);
          core_reset(1'b0, -1);
        end
      join
      wait_ctrl_synced();
      read_expect(ADDR_CTRL, value, $sformatf("CTRL after a core reset at offset %0d", offset));
    end
    send_tile(small_tile, 0);
    wait_drain(20000);
    read_expect(ADDR_STEALS, 32'h0, "STEALS with steal_en 0 after the sweep");
    check_counters_exact();

    // core reset with the lanes idle after a dense tile, then the tile again
    write_expect(ADDR_CTRL, 32'h1, 1'b0, "CTRL");
    wait_ctrl_synced();
    send_tile(dense_tile, 0);
    wait_drain(30000, 100);
    core_reset(1'b1, dense_tile);
    wait_drain(30000);
    check_counters_exact();

    // core reset in the middle of a dense tile, then the tile again
    fork
      send_tile(dense_tile, 0);
      begin
        wait_beats_in($urandom_range(dense_beats - 2, dense_beats / 4));
        core_reset(1'b1, dense_tile);
      end
    join
    wait_drain(30000);
    check_counters_exact();

    // core resets half a block apart while every partition runs full blocks
    // Every pass of the full chunk has 32 steps, and with steal_en 0 the schedule after the
    // first beat is fixed, so each partition is in the second half of a block at one of the
    // two resets. The small tile after each reset must start its first block on the first half.
    ctrl_write_taken(32'h0, "CTRL");
    for (int attempt = 0; attempt < 2; attempt++) begin
      target = slots;
      fork
        send_tile(full_tile, 0);
        begin
          wait (slots > target && slot_first_cycle[target] >= 0);
          start = slot_first_cycle[target];
          while (cycle < start + HALF_RESET_CYCLES + 32 * attempt)
            @(posedge clk_core);
          core_reset(1'b0, small_tile);
        end
      join
      wait_drain(20000);
      check_counters_exact();
    end
  endtask

  // run selection
  initial begin : main
    real value;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    else
      void'($urandom(1));
    if ($value$plusargs("lanes=%d", lanes) && lanes < 8) begin
      pace = 2;
      tile_bound = 20000;
    end
    if ($value$plusargs("period_ns=%f", value))
      core_period_ns = value;
    if (core_period_ns < 0.1 || core_period_ns > 100.0)
      fatal($sformatf("clk_core period %f ns out of range", core_period_ns));
    core_low_ns = real'(int'(core_period_ns * 500.0)) / 1000.0;
    core_high_ns = real'(int'(core_period_ns * 1000.0)) / 1000.0 - core_low_ns;
    apb_period_ns = 10.0 + real'(2 * $urandom_range(20)) / 1000.0;
    apb_phase_ns = real'($urandom_range(9999)) / 1000.0;
    $display("bench: test %s seed %0d clk_core %0.3f ns clk_apb %0.3f ns phase %0.3f ns",
             test_name, seed, core_period_ns, apb_period_ns, apb_phase_ns);

    case (test_name)
      "workload": run_workload();
      "steal": run_steal();
      "backtoback": run_backtoback();
      "specials": run_specials();
      "backpressure": run_backpressure();
      "clustered": run_clustered();
      "apb": run_apb();
      "resets": run_resets();
      default: fatal({"unknown test ", test_name});
    endcase

    $display("bench: %s ends at clk_core cycle %0d", test_name, cycle);
    run_complete = 1'b1;
    $finish;
  end

endmodule
