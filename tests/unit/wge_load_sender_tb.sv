// Unit bench of wge_load_sender: random chunks of mask, gradient and activation beats,
// offered with random gaps, against the words and chunk ends that each chunk must produce.
`timescale 1ns / 1ps
module wge_load_sender_tb;

    localparam logic [1:0] KIND_MASK = 2'd0;
    localparam logic [1:0] KIND_GRADIENT = 2'd1;
    localparam logic [1:0] KIND_ACTIVATION = 2'd2;
    localparam int CHUNKS = 40;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         head_valid = 1'b0;
    logic [255:0] head_data = '0;
    logic [1:0]   head_kind = 2'd0;
    logic [3:0]   head_chunk = 4'd0;
    logic         head_pop;
    logic [7:0]   word_valid;
    logic [7:0]   word_end;
    logic [1:0]   word_kind;
    logic [3:0]   word_chunk;
    logic [7:0]   word_address;
    logic [63:0]  word_data;

    wge_load_sender dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .head_valid  (head_valid),
        .head_data   (head_data),
        .head_kind   (head_kind),
        .head_chunk  (head_chunk),
        .head_pop    (head_pop),
        .word_valid  (word_valid),
        .word_end    (word_end),
        .word_kind   (word_kind),
        .word_chunk  (word_chunk),
        .word_address(word_address),
        .word_data   (word_data)
    );

    always #5 clk = ~clk;

    // Beat taken at the last edge
    logic popped = 1'b0;

    always @(posedge clk) popped <= head_valid & head_pop;

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) $display("%s", message);
    endtask

    // Beats and expected events
    typedef struct {
        logic [255:0] data;
        logic [1:0]   kind;
        logic [3:0]   chunk;
    } beat_t;

    typedef struct {
        logic [7:0]  to;
        logic [1:0]  kind;
        logic [3:0]  chunk;
        logic [7:0]  address;
        logic [63:0] data;
    } word_t;

    typedef struct {
        logic [7:0] to;
        logic [3:0] chunk;
    } end_t;

    beat_t beats[$];
    word_t words[$];
    end_t  ends[$];

    function automatic logic [63:0] random_word();
        return {$urandom, $urandom};
    endfunction

    // A mask with about one set bit in SPARSITY, or none
    function automatic logic [255:0] random_mask(input int sparsity);
        logic [255:0] mask = '0;
        if (sparsity == 0) return mask;
        for (int i = 0; i < 256; i++) begin
            mask[i] = $urandom_range(sparsity - 1) == 0;
        end
        return mask;
    endfunction

    task automatic add_chunk(input logic [3:0] chunk, input int sparsity);
        logic [255:0] mask;
        logic [7:0]   addresses[$];
        logic [63:0]  row_words[$];
        logic [255:0] beat;
        int           fill;

        // Mask words to every partition
        mask = random_mask(sparsity);
        beats.push_back('{mask, KIND_MASK, chunk});
        for (int q = 0; q < 4; q++) begin
            words.push_back('{8'hff, KIND_MASK, chunk, 8'(q), mask[64 * q +: 64]});
        end
        if (mask == '0) begin
            ends.push_back('{8'hff, chunk});
            return;
        end

        // Gradient words in order of position, then block
        for (int s = 0; s < 32; s++) begin
            for (int k = 0; k < 8; k++) begin
                if (mask[8 * s + k]) addresses.push_back({5'(s), 3'(k)});
            end
        end
        for (int i = 0; i < addresses.size(); i += 4) begin
            beat = {random_word(), random_word(), random_word(), random_word()};
            beats.push_back('{beat, KIND_GRADIENT, chunk});
            for (int j = 0; j < 4 && i + j < addresses.size(); j++) begin
                words.push_back('{8'hff, KIND_GRADIENT, chunk, addresses[i + j], beat[64 * j +: 64]});
            end
        end

        // Column words, each row closed by a word with a column end, four to a beat
        fill = 0;
        beat = '0;
        for (int row = 0; row < 64; row++) begin
            int count = $urandom_range(1, 8);
            for (int w = 0; w < count; w++) begin
                logic [63:0] word = random_word();
                word[14] = 1'b0;
                word[30] = 1'b0;
                word[46] = 1'b0;
                word[62] = 1'b0;
                if (w == count - 1) word[14 + 16 * $urandom_range(3)] = 1'b1;
                words.push_back('{8'(1) << (row / 8), KIND_ACTIVATION, chunk, {2'd0, 3'(row % 8), 3'(w)}, word});
                if (w == count - 1 && row % 8 == 7) ends.push_back('{8'(1) << (row / 8), chunk});
                beat[64 * fill +: 64] = word;
                fill++;
                if (fill == 4 || (row == 63 && w == count - 1)) begin
                    beats.push_back('{beat, KIND_ACTIVATION, chunk});
                    fill = 0;
                    beat = {random_word(), random_word(), random_word(), random_word()};
                end
            end
        end
    endtask

    // Output check, once a cycle before the inputs change
    logic       end_seen = 1'b0;
    logic [3:0] end_chunk_seen = 4'd0;
    int         words_seen = 0;
    int         ends_seen = 0;

    task automatic check_outputs(input int cycle);
        if (word_valid != 8'd0) begin
            if (words.size() == 0) begin
                fail($sformatf("cycle %0d: word to %h with none expected", cycle, word_valid));
            end else begin
                word_t expected = words.pop_front();
                if (word_valid !== expected.to || word_kind !== expected.kind || word_chunk !== expected.chunk
                        || word_address !== expected.address || word_data !== expected.data)
                    fail($sformatf("cycle %0d: word to %h kind %0d chunk %0d address %h data %h, expected to %h kind %0d chunk %0d address %h data %h",
                                   cycle, word_valid, word_kind, word_chunk, word_address, word_data,
                                   expected.to, expected.kind, expected.chunk, expected.address, expected.data));
            end
            words_seen++;
        end
        if (word_end != 8'd0) begin
            if (ends.size() == 0) begin
                fail($sformatf("cycle %0d: chunk end to %h with none expected", cycle, word_end));
            end else begin
                end_t expected = ends.pop_front();
                if (word_end !== expected.to || word_chunk !== expected.chunk)
                    fail($sformatf("cycle %0d: chunk end to %h chunk %0d, expected to %h chunk %0d",
                                   cycle, word_end, word_chunk, expected.to, expected.chunk));
                end_seen = 1'b1;
                end_chunk_seen = expected.chunk;
            end
            ends_seen++;
        end

        // Between words, word_chunk holds the chunk of the latest end. The partitions read it only
        // with a word or an end, but a wrong enable on end_chunk shows only here. end_chunk has no
        // reset, so this starts at the first end.
        if (end_seen && word_valid == 8'd0 && word_end == 8'd0 && word_chunk !== end_chunk_seen)
            fail($sformatf("cycle %0d: word_chunk %0d with no word or end, expected %0d from the latest end",
                           cycle, word_chunk, end_chunk_seen));
    endtask

    initial begin
        int cycle = 0;
        int gap = 0;
        void'($urandom(23));

        // Chunks with all-zero masks, few gradients or many
        for (int c = 0; c < CHUNKS; c++) begin
            int choice = $urandom_range(3);
            add_chunk(4'(c), choice == 0 ? 0 : choice == 1 ? 64 : 6);
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Beats with random gaps; head_chunk and head_kind wander while no beat waits
        while (beats.size() > 0 || words.size() > 0 || ends.size() > 0) begin
            @(negedge clk);
            check_outputs(cycle);
            if (popped) begin
                void'(beats.pop_front());
                gap = $urandom_range(3) == 0 ? $urandom_range(1, 6) : 0;
            end
            if (gap > 0) begin
                gap--;
                head_valid = 1'b0;
                head_data = {random_word(), random_word(), random_word(), random_word()};
                head_kind = 2'($urandom);
                head_chunk = 4'($urandom);
            end else if (beats.size() > 0) begin
                head_valid = 1'b1;
                head_data = beats[0].data;
                head_kind = beats[0].kind;
                head_chunk = beats[0].chunk;
            end else begin
                head_valid = 1'b0;
                head_chunk = 4'($urandom);
            end
            @(posedge clk);
            cycle++;
            if (cycle > 200000) begin
                fail($sformatf("watchdog: %0d beats, %0d words and %0d ends left", beats.size(), words.size(), ends.size()));
                break;
            end
        end

        // Idle tail
        for (int c = 0; c < 20; c++) begin
            @(negedge clk);
            check_outputs(cycle);
            head_chunk = 4'($urandom);
            cycle++;
        end

        $display("wge_load_sender: %0d chunks, %0d words and %0d chunk ends checked in %0d cycles, %0d errors",
                 CHUNKS, words_seen, ends_seen, cycle, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
