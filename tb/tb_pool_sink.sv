// Pooled stream sink and checker

module tb_pool_sink #(
    parameter int MAX_REGIONS = 256
) (
    input  logic         clk,
    input  logic         active,
    input  logic         next_phase,
    input  logic         hold,
    input  logic [3:0]   region_slot [MAX_REGIONS],
    input  int unsigned  ready_percent,
    input  int unsigned  hold_cycles,
    input  int unsigned  hold_count,
    input  logic [127:0] pool_data,
    input  logic         pool_valid,
    input  logic         pool_last,
    output logic         pool_ready,
    output int unsigned  beats,
    output int unsigned  regions_done,
    output int unsigned  expected_beats,
    output int unsigned  mismatches,
    output logic         region_end
);

    localparam int ENTRIES = 16384;

    logic [159:0] expect_beats [ENTRIES];
    int unsigned  count;
    int unsigned  pointer;
    int unsigned  phase;
    int unsigned  holding;
    int unsigned  holds_done;
    int unsigned  held_pointer;
    logic [24:0]  words_differing;
    int unsigned  regions_differing;
    string        test;

    function automatic int unsigned phase_start(input int unsigned wanted);
        for (int unsigned i = 1; i <= count; i++) begin
            if (expect_beats[i][157] == wanted[0]) begin
                return i;
            end
        end
        return count + 1;
    endfunction

    function automatic int unsigned phase_size(input int unsigned wanted);
        int unsigned size;
        size = 0;
        for (int unsigned i = 1; i <= count; i++) begin
            if (expect_beats[i][157] == wanted[0]) begin
                size++;
            end
        end
        return size;
    endfunction

    function automatic string word_list(input logic [24:0] words);
        string text;
        text = "";
        for (int k = 0; k < 25; k++) begin
            if (words[k]) begin
                if (text.len() != 0) begin
                    text = {text, ", "};
                end
                text = {text, $sformatf("%0d", k)};
            end
        end
        return text;
    endfunction

    initial begin
        pool_ready = 1'b0;
        beats = 0;
        regions_done = 0;
        mismatches = 0;
        region_end = 1'b0;
        count = 0;
        phase = 0;
        holding = 0;
        holds_done = 0;
        held_pointer = 0;
        words_differing = '0;
        regions_differing = 0;
        for (int i = 0; i < ENTRIES; i++) begin
            expect_beats[i] = '0;
        end

        // Load the expected beats and check the header
        if (!$value$plusargs("test=%s", test)) begin
            test = "none";
        end
        $readmemh({"tests/cases/", test, "/expect.hex"}, expect_beats);
        if (expect_beats[0][47:32] != 16'hC0DE) begin
            $display("BENCH FAIL tests/cases/%s/expect.hex is missing or has no header", test);
            mismatches = 1;
        end else begin
            count = expect_beats[0][31:0];
        end
        pointer = phase_start(0);
        expected_beats = phase_size(0);
    end

    always @(posedge clk) begin
        logic [159:0] entry;
        logic         wanted_ready;
        region_end <= 1'b0;

        // Start over at the first beat of the next phase
        if (next_phase) begin
            phase = phase + 1;
            pointer = phase_start(phase);
            expected_beats <= phase_size(phase);
            beats <= 0;
            regions_done <= 0;
            words_differing = '0;
        end else if (active && pool_valid && pool_ready) begin
            entry = (pointer <= count) ? expect_beats[pointer] : '0;
            if (pointer > count || entry[157] != phase[0]) begin
                if (mismatches < 10) begin
                    $display("BENCH FAIL unexpected pooled beat %h (last %b) after the last expected one",
                             pool_data, pool_last);
                end
                mismatches <= mismatches + 1;
            end else begin
                if (pool_data !== entry[127:0] || pool_last !== entry[156]) begin
                    if (mismatches < 10) begin
                        $display("BENCH FAIL mismatch region %0d slice %0d beat %0d: expected %h last %b, got %h last %b",
                                 entry[139:128], entry[147:140], entry[155:148], entry[127:0],
                                 entry[156], pool_data, pool_last);
                    end
                    mismatches <= mismatches + 1;
                    words_differing[entry[155:148]] = 1'b1;
                end
                pointer = pointer + 1;

                // Name the offset words whose bins differ, once the region's last beat is in.
                // Beat k of a slice holds bins 2k and 2k + 1, whose offsets are word k.
                if (entry[156] && words_differing != 0) begin
                    if (regions_differing < 40) begin
                        $display("BENCH FAIL region %0d, offset slot %0d: pooled bins differ from the model in offset words %s",
                                 entry[139:128], entry[139:128] < MAX_REGIONS ? region_slot[entry[139:128]] : 4'hF,
                                 word_list(words_differing));
                    end
                    regions_differing++;
                end
                if (entry[156]) begin
                    words_differing = '0;
                end
            end
            beats <= beats + 1;
            if (pool_last) begin
                regions_done <= regions_done + 1;
                region_end <= 1'b1;
            end
        end

        // Ready is random, and held low before chosen region ends
        entry = (pointer <= count) ? expect_beats[pointer] : '0;
        wanted_ready = (ready_percent >= 100) || ($urandom_range(99) < ready_percent);
        if (holding != 0) begin
            holding = holding - 1;
            wanted_ready = (holding == 0);
        end else if (entry[156] && holds_done < hold_count && hold_cycles != 0
                     && pointer != held_pointer) begin
            holding = hold_cycles;
            held_pointer = pointer;
            $display("sink: pool_ready low for %0d cycles before the last beat of region %0d",
                     hold_cycles, entry[139:128]);
            holds_done = holds_done + 1;
            wanted_ready = 1'b0;
        end
        pool_ready <= active && wanted_ready && !hold;
    end

endmodule
