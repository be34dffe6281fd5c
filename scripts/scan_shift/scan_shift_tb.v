// Scan shift check of the netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    reg          clk;
    reg          rst_n;
    reg  [63:0]  rgn_data;
    reg          rgn_valid;
    reg          rgn_last;
    wire         rgn_ready;
    wire [127:0] pool_data;
    wire         pool_valid;
    wire         pool_last;
    reg          pool_ready;
    wire [39:0]  m_axi_araddr;
    wire [7:0]   m_axi_arlen;
    wire [2:0]   m_axi_arsize;
    wire [1:0]   m_axi_arburst;
    wire         m_axi_arvalid;
    reg          m_axi_arready;
    reg  [127:0] m_axi_rdata;
    reg  [1:0]   m_axi_rresp;
    reg          m_axi_rlast;
    reg          m_axi_rvalid;
    wire         m_axi_rready;
    wire         m_axi_aresetn;
    wire         stat_idle;
    wire         stat_error;
    reg          scan_en;
    reg          test_mode;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;
    reg          mbist_mode;
    reg          mbist_start;
    wire         mbist_done;
    wire         mbist_fail;

    sennar_drp dut (.*);

    integer cycle;
    integer errors;
    integer flops_checked;
    integer bits_checked;

    `include "scan_chains.vh"

    // Three patterns of LONGEST bits each: pairs of ones and zeros, pseudo-random, pairs again inverted
    // The first pattern shifts in pairs, not single alternating bits, because every flop inverts and an
    // alternating input would leave all flops of a chain equal.
    localparam integer CYCLES = 3 * LONGEST;
    reg [15:0] stream [0:CYCLES - 1];

    // Shift clock at 100 MHz
    always #5 clk = ~clk;

    // Compare one flop with the bit shifted in position cycles ago
    task check_flop(input integer chain, input integer position, input offset, input qn, input [8 * 160 - 1:0] name);
        reg expected;
        begin
            expected = ~(stream[cycle - position][chain] ^ offset);
            flops_checked = flops_checked + 1;
            if (qn !== expected) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("scan_shift: chain %0d position %0d (%0s) has QN %b after cycle %0d, expected %b",
                             chain, position, name, qn, cycle, expected);
                end
            end
        end
    endtask

    // Compare every scan output once its chain is full
    task check_outputs;
        integer chain;
        integer first;
        reg expected;
        begin
            for (chain = 0; chain < 16; chain = chain + 1) begin
                first = cycle - chain_length[chain] + 1;
                if (first >= 0) begin
                    expected = stream[first][chain] ^ chain_parity[chain];
                    bits_checked = bits_checked + 1;
                    if (scan_out[chain] !== expected) begin
                        errors = errors + 1;
                        if (errors <= 10) begin
                            $display("scan_shift: scan_out[%0d] is %b after cycle %0d, expected %b from cycle %0d",
                                     chain, scan_out[chain], cycle, expected, first);
                        end
                    end
                end
            end
        end
    endtask

    // Build the patterns
    initial begin : patterns
        integer index;
        integer chain;
        reg [31:0] state [0:15];
        for (chain = 0; chain < 16; chain = chain + 1) begin
            state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
        end
        for (index = 0; index < CYCLES; index = index + 1) begin
            for (chain = 0; chain < 16; chain = chain + 1) begin
                state[chain] = state[chain] ^ (state[chain] << 13);
                state[chain] = state[chain] ^ (state[chain] >> 17);
                state[chain] = state[chain] ^ (state[chain] << 5);
                if (index < LONGEST) begin
                    stream[index][chain] = ((index + chain) >> 1) & 1;
                end else if (index < 2 * LONGEST) begin
                    stream[index][chain] = state[chain][31];
                end else begin
                    stream[index][chain] = ~(((index + chain) >> 1) & 1);
                end
            end
        end
    end

    initial begin
        clk = 1'b0;
        errors = 0;
        flops_checked = 0;
        bits_checked = 0;

        // Hold shift mode, with the other inputs quiet
        rst_n = 1'b1;
        rgn_data = 64'd0;
        rgn_valid = 1'b0;
        rgn_last = 1'b0;
        pool_ready = 1'b1;
        m_axi_arready = 1'b0;
        m_axi_rdata = 128'd0;
        m_axi_rresp = 2'd0;
        m_axi_rlast = 1'b0;
        m_axi_rvalid = 1'b0;
        scan_en = 1'b1;
        test_mode = 1'b1;
        mbist_mode = 1'b0;
        mbist_start = 1'b0;
        #1;
        scan_in = stream[0];
        $display("scan_shift: %0d flops on 16 chains, longest %0d, shifting %0d cycles", FLOP_COUNT, LONGEST, CYCLES);
        $fflush;

        // Shift, checking the outputs in the middle of every cycle and every flop once a pattern is in
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            check_outputs;
            if ((cycle + 1) % LONGEST == 0) begin
                check_flops;
                $display("scan_shift: pattern %0d loaded after cycle %0d, %0d errors so far", (cycle + 1) / LONGEST,
                         cycle, errors);
                $fflush;
            end
            if (cycle + 1 < CYCLES) begin
                scan_in = stream[cycle + 1];
            end
        end

        $display("scan_shift: %0d output bits and %0d flop states checked", bits_checked, flops_checked);
        if (errors == 0 && bits_checked > 0 && flops_checked == 3 * FLOP_COUNT) begin
            $display("SCAN_SHIFT PASS");
        end else begin
            $display("SCAN_SHIFT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
