// Region stream source

module tb_region_source #(
    parameter int MAX_REGIONS = 256
) (
    input  logic        clk,
    input  logic        start,
    input  longint      cycle,
    input  int unsigned gap_percent,
    input  int unsigned regions_done,
    input  int unsigned pool_beats,
    input  logic        stat_error,
    output logic        stream_reset,
    output logic [63:0] rgn_data,
    output logic        rgn_valid,
    output logic        rgn_last,
    input  logic        rgn_ready,
    input  logic        pool_valid,
    input  logic        pool_ready,
    input  logic        arvalid,
    input  logic        arready,
    output logic        quiet_reset,
    output logic        stream_test_mode,
    output logic        stream_mbist_mode,
    output logic        ar_hold,
    output logic        pool_hold,
    output logic [4:0]  entry_expect,
    output logic [3:0]  region_slot [MAX_REGIONS],
    output int unsigned regions_sent,
    output int unsigned errors_sent,
    output logic        final_error,
    output logic        done,
    output int unsigned failures
);

    localparam int ENTRIES = 8192;

    logic [67:0] stream [ENTRIES];
    int unsigned count;
    logic [15:0] flags;
    string       test;

    initial begin
        stream_reset = 1'b0;
        rgn_data = '0;
        rgn_valid = 1'b0;
        rgn_last = 1'b0;
        regions_sent = 0;
        errors_sent = 0;
        done = 1'b0;
        final_error = 1'b0;
        failures = 0;
        count = 0;
        flags = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            stream[i] = '0;
        end

        // Load the run's stream and check its header
        if (!$value$plusargs("test=%s", test)) begin
            test = "none";
        end
        $readmemh({"tests/cases/", test, "/stream.hex"}, stream);
        if (stream[0][47:32] != 16'hC0DE) begin
            $display("BENCH FAIL tests/cases/%s/stream.hex is missing or has no header", test);
            failures = failures + 1;
        end else begin
            count = stream[0][31:0];
            flags = stream[0][63:48];
        end
        final_error = flags[0];

        // Wait a cycle first, so a start flag left set at time zero is never seen
        @(negedge clk);
        wait (start);
        for (int i = 1; i <= int'(count); i++) begin
            play(stream[i][67:64], stream[i][63:0]);
        end
        done = 1'b1;
    end

    // Reset armed for the next beat
    logic        armed;
    logic [63:0] armed_data;

    initial begin
        quiet_reset = 1'b0;
        stream_test_mode = 1'b0;
        stream_mbist_mode = 1'b0;
        ar_hold = 1'b0;
        pool_hold = 1'b0;
        entry_expect = '0;
        armed = 1'b0;
        armed_data = '0;
        for (int i = 0; i < MAX_REGIONS; i++) begin
            region_slot[i] = '0;
        end
    end

    // Pins of a quiet reset in cycle step, counted from the first cycle with rst_n low.
    // A mode reset stays in its mode for a while and returns to func mode with a second reset.
    function automatic void quiet_step(input logic [63:0] data, input int step);
        int low;
        int mode_end;
        low = int'(data[3:0]);
        mode_end = low + int'(data[20:11]);
        if (step == 0) begin
            quiet_reset = 1'b1;
            entry_expect = data[52:48];
            $display("source: reset at cycle %0d for %0d cycles%s", cycle, low,
                     data[4] ? $sformatf(", %0d cycles after the last beat of a packet", data[6:5])
                             : string'(""));
        end
        if (data[8:7] != 0 && step == int'(data[10:9])) begin
            stream_test_mode = data[7];
            stream_mbist_mode = data[8];
            $display("source: %s high in cycle R+%0d", data[7] ? string'("test_mode") : string'("mbist_mode"),
                     step);
        end
        if (step == 3) begin
            entry_expect = '0;
        end
        if (step == low) begin
            quiet_reset = 1'b0;
        end
        if (data[8:7] != 0 && step == mode_end) begin
            quiet_reset = 1'b1;
            stream_test_mode = 1'b0;
            stream_mbist_mode = 1'b0;
            $display("source: back to func mode with a reset at cycle %0d", cycle);
        end
        if (data[8:7] != 0 && step == mode_end + int'(data[24:21])) begin
            quiet_reset = 1'b0;
        end
    endfunction

    // Play a quiet reset from cycle first on. A mode reset offers the next beat as rst_n rises
    // for the last time. Any other offers it in the fourth cycle of the reset, where the front
    // end must not take it, and the rest of the reset plays on.
    task automatic quiet_sequence(input logic [63:0] data, input int first);
        int release_step;
        int last_step;
        release_step = 3;
        last_step = int'(data[3:0]);
        if (data[8:7] != 0) begin
            last_step = last_step + int'(data[20:11]) + int'(data[24:21]);
            release_step = last_step;
        end
        for (int step = first; step < release_step; step++) begin
            quiet_step(data, step);
            @(negedge clk);
        end
        fork
            begin
                for (int step = release_step; step <= last_step; step++) begin
                    quiet_step(data, step);
                    @(negedge clk);
                end
            end
        join_none
    endtask

    // Hold the AR channel until a request waits at the pins, then the pooled stream until a
    // beat waits, each for at most the given cycles. Both go free in the third cycle of the
    // reset, so that a request or beat left at the pins completes in the fourth.
    task automatic hold_entry(input logic [63:0] data);
        int unsigned waited;
        if (data[47:32] != 0) begin
            ar_hold = 1'b1;
            for (waited = 0; !(arvalid && !arready) && waited < data[47:32]; waited++) begin
                @(negedge clk);
            end
            pool_hold = 1'b1;
            for (waited = 0; !(pool_valid && !pool_ready) && waited < data[47:32]; waited++) begin
                @(negedge clk);
            end
        end
        entry_expect = data[52:48];
        fork
            begin
                repeat (2) @(negedge clk);
                ar_hold = 1'b0;
                pool_hold = 1'b0;
                @(negedge clk);
                entry_expect = '0;
            end
        join_none
    endtask

    task automatic play(input logic [3:0] kind, input logic [63:0] data);
        case (kind)
            4'h8: begin
                while (cycle < longint'(data)) begin
                    @(negedge clk);
                end
            end
            4'h9: begin
                while (regions_done < data[31:0]) begin
                    @(negedge clk);
                end
            end
            4'hA: begin
                // Wait for the regions sent so far, so no packet can still be waiting
                while (regions_done < data[47:16]) begin
                    @(negedge clk);
                end
                repeat (32) @(negedge clk);
                if (stat_error !== data[0]) begin
                    $display("BENCH FAIL stat_error is %b, expected %b after %0d regions (cycle %0d)",
                             stat_error, data[0], data[47:16], cycle);
                    failures = failures + 1;
                end else begin
                    $display("source: stat_error %b as expected at cycle %0d", stat_error, cycle);
                end
            end
            4'hB: begin
                if (data[63:60] == 4'h1) begin
                    // A quiet reset starts now or waits for the next beat
                    if (data[4]) begin
                        armed = 1'b1;
                        armed_data = data;
                    end else begin
                        quiet_sequence(data, 0);
                    end
                end else begin
                    while (pool_beats < data[31:0]) begin
                        @(negedge clk);
                    end
                    hold_entry(data);

                    // Hold rst_n low for exactly five edges; the next beat is offered as it rises
                    stream_reset = 1'b1;
                    repeat (5) @(negedge clk);
                    stream_reset = 1'b0;
                end
            end
            4'hC: begin
                repeat (data[31:0]) @(negedge clk);
            end
            default: begin
                if (kind[3]) begin
                    $display("BENCH FAIL unknown stream command %h", kind);
                    failures = failures + 1;
                end else begin
                    send(data, kind[0], kind[1], kind[2]);
                end
            end
        endcase
    endtask

    task automatic send(input logic [63:0] data, input logic last, input logic region,
                        input logic error);
        while (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
            @(negedge clk);
        end
        rgn_data = data;
        rgn_last = last;
        rgn_valid = 1'b1;

        // Drop rst_n in the cycle that takes the beat, when the armed reset asks for it
        if (armed && armed_data[6:5] == 0) begin
            if (!rgn_ready) begin
                $display("BENCH FAIL rgn_ready low for the last beat before a reset (cycle %0d)", cycle);
                failures = failures + 1;
            end
            quiet_step(armed_data, 0);
        end
        while (!rgn_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        rgn_valid = 1'b0;
        regions_sent = regions_sent + int'(region);
        errors_sent = errors_sent + int'(error);
        if (region && regions_sent <= MAX_REGIONS) begin
            region_slot[regions_sent - 1] = data[43:40];
        end

        // The beat was taken in the cycle before, which the armed reset counts from
        if (armed) begin
            armed = 1'b0;
            quiet_sequence(armed_data, 1 - int'(armed_data[6:5]));
        end
    endtask

endmodule
