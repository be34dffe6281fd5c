// Scan test exit check of the RTL

module scan_exit_tb;

    localparam int ENTRIES = 256;
    localparam int WORDS = 250;
    localparam int MAX_REGIONS = 16;
    localparam int SLOT = 6;
    localparam int WATCHDOG_CYCLES = 20000;
    localparam int SHIFT_CYCLES = 8;
    localparam int EXIT_RESET_CYCLES = 6;
    localparam logic [3:0] SCAN_TEST = 4'hD;

    // Ports of the design
    logic         clk;
    logic         rst_n;
    logic [63:0]  rgn_data;
    logic         rgn_valid;
    logic         rgn_last;
    logic         rgn_ready;
    logic [127:0] pool_data;
    logic         pool_valid;
    logic         pool_last;
    logic         pool_ready;
    logic [39:0]  m_axi_araddr;
    logic [7:0]   m_axi_arlen;
    logic [2:0]   m_axi_arsize;
    logic [1:0]   m_axi_arburst;
    logic         m_axi_arvalid;
    logic         m_axi_arready;
    logic [127:0] m_axi_rdata;
    logic [1:0]   m_axi_rresp;
    logic         m_axi_rlast;
    logic         m_axi_rvalid;
    logic         m_axi_rready;
    logic         m_axi_aresetn;
    logic         stat_idle;
    logic         stat_error;
    logic         scan_en;
    logic         test_mode;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;
    logic         mbist_mode;
    logic         mbist_start;
    logic         mbist_done;
    logic         mbist_fail;

    sennar_drp dut (.*);

    // Case settings
    int          case_number;
    logic        frontend_reset;
    logic        low_in_shift;
    string       test;
    int unsigned failures;

    // Clock at the func period, or the shift period while scan_en is in use
    real half_period;

    initial begin
        half_period = 0.469;
        clk = 1'b0;
        forever begin
            #(half_period * 1ns) clk = ~clk;
        end
    end

    // Fabric, sink and protocol checks of the bench
    logic        active;
    logic        checks_active;
    logic [3:0]  region_slot [MAX_REGIONS];
    int unsigned fabric_outstanding;
    logic        error_beat;
    int unsigned bursts_seen;
    logic        bursts_complete;
    int unsigned fabric_failures;
    int unsigned pool_beats;
    int unsigned regions_done;
    int unsigned expected_beats;
    int unsigned mismatches;
    logic        region_end;
    int unsigned outstanding;
    int unsigned violations;

    tb_axi_fabric u_fabric (
        .clk            (clk),
        .active         (active),
        .ar_hold        (1'b0),
        .aresetn        (m_axi_aresetn),
        .latency        (50),
        .ar_gap_percent (0),
        .r_gap_percent  (0),
        .phase_reset    (1'b0),
        .araddr         (m_axi_araddr),
        .arvalid        (m_axi_arvalid),
        .arready        (m_axi_arready),
        .rdata          (m_axi_rdata),
        .rresp          (m_axi_rresp),
        .rlast          (m_axi_rlast),
        .rvalid         (m_axi_rvalid),
        .rready         (m_axi_rready),
        .outstanding    (fabric_outstanding),
        .error_beat     (error_beat),
        .bursts_seen    (bursts_seen),
        .bursts_complete(bursts_complete),
        .failures       (fabric_failures)
    );

    tb_pool_sink #(.MAX_REGIONS(MAX_REGIONS)) u_sink (
        .clk           (clk),
        .active        (active),
        .next_phase    (1'b0),
        .hold          (1'b0),
        .region_slot   (region_slot),
        .ready_percent (100),
        .hold_cycles   (0),
        .hold_count    (0),
        .pool_data     (pool_data),
        .pool_valid    (pool_valid),
        .pool_last     (pool_last),
        .pool_ready    (pool_ready),
        .beats         (pool_beats),
        .regions_done  (regions_done),
        .expected_beats(expected_beats),
        .mismatches    (mismatches),
        .region_end    (region_end)
    );

    tb_stream_checks u_checks (
        .clk         (clk),
        .active      (checks_active),
        .rst_n       (rst_n),
        .rgn_data    (rgn_data),
        .rgn_valid   (rgn_valid),
        .rgn_last    (rgn_last),
        .rgn_ready   (rgn_ready),
        .pool_data   (pool_data),
        .pool_valid  (pool_valid),
        .pool_last   (pool_last),
        .pool_ready  (pool_ready),
        .araddr      (m_axi_araddr),
        .arlen       (m_axi_arlen),
        .arsize      (m_axi_arsize),
        .arburst     (m_axi_arburst),
        .arvalid     (m_axi_arvalid),
        .arready     (m_axi_arready),
        .rdata       (m_axi_rdata),
        .rresp       (m_axi_rresp),
        .rlast       (m_axi_rlast),
        .rvalid      (m_axi_rvalid),
        .rready      (m_axi_rready),
        .aresetn     (m_axi_aresetn),
        .stat_idle   (stat_idle),
        .entry_expect(5'd0),
        .outstanding (outstanding),
        .violations  (violations)
    );

    task automatic fail(input string message);
        if (failures < 20) begin
            $display("scan_exit: case %0d FAIL: %s", case_number, message);
        end
        failures++;
    endtask

    // Cycles from the first cycle of the exit reset, cycle R
    int exit_cycle;
    logic exit_started;

    initial begin
        exit_cycle = 0;
        exit_started = 1'b0;
    end

    always @(posedge clk) begin
        if (exit_started) begin
            exit_cycle <= exit_cycle + 1;
        end
    end

    // Macro pins, and the clock edge that each macro samples them on
    // A macro behind a closed gate sees no edge, so each group is checked at its own gated clock.
    logic watch_macros;
    int unsigned macro_enables;

    task automatic check_macro(input string name, input logic enable, input logic write,
                               input logic [7:0] address);
        if (watch_macros && enable !== 1'b0) begin
            if (macro_enables < 10) begin
                fail($sformatf("%s enabled (%s, address %0d) at the edge that ends %s", name,
                               write ? string'("write") : string'("read"), address,
                               exit_started ? $sformatf("cycle R+%0d", exit_cycle)
                                            : string'("a cycle before R")));
            end else begin
                failures++;
            end
            macro_enables++;
        end
    endtask

    always @(posedge clk) begin
        check_macro("u_frontend.u_queue_ram", dut.u_frontend.u_queue_ram.u_macro.ce_in,
                    dut.u_frontend.u_queue_ram.u_macro.we_in,
                    8'(dut.u_frontend.u_queue_ram.u_macro.addr_in));
    end

    always @(posedge dut.clk_coordgen) begin
        check_macro("u_coordgen.u_offset_ram", dut.u_coordgen.u_offset_ram.u_macro.ce_in,
                    dut.u_coordgen.u_offset_ram.u_macro.we_in,
                    dut.u_coordgen.u_offset_ram.u_macro.addr_in);
    end

    for (genvar b = 0; b < 8; b++) begin : g_bank_watch
        always @(posedge dut.clk_tilebuf) begin
            check_macro($sformatf("u_tilebuf.g_bank[%0d].u_bank", b), dut.u_tilebuf.g_bank[b].u_bank.u_macro.ce_in,
                        dut.u_tilebuf.g_bank[b].u_bank.u_macro.we_in, dut.u_tilebuf.g_bank[b].u_bank.u_macro.addr_in);
        end
    end

    for (genvar k = 0; k < 3; k++) begin : g_psum_watch
        logic       read;
        logic       write;
        logic [5:0] address;

        assign read = dut.u_psum.g_byte[k].u_ram.u_macro.ren_in;
        assign write = dut.u_psum.g_byte[k].u_ram.u_macro.wen_in;
        assign address = write ? dut.u_psum.g_byte[k].u_ram.u_macro.waddr_in
                               : dut.u_psum.g_byte[k].u_ram.u_macro.raddr_in;

        always @(posedge dut.clk_psum) begin
            check_macro($sformatf("u_psum.g_byte[%0d].u_ram", k), read | write, write, 8'(address));
        end
    end

    // Case stream and the offset words that it writes
    logic [67:0] stream [ENTRIES];
    int unsigned count;
    int unsigned position;
    logic [63:0] sent_words [WORDS];
    logic [WORDS-1:0] sent_valid;
    logic        packet_start;
    int          packet_slot;
    int          packet_word;
    int unsigned regions_sent;

    task automatic send_beat(input logic [3:0] kind, input logic [63:0] data);
        if (packet_start) begin
            packet_slot = (data[63:60] == 4'h2 && data[3:0] < 10) ? int'(data[3:0]) : -1;
            packet_word = 0;
        end else if (packet_slot >= 0 && packet_word < 25) begin
            sent_words[packet_slot * 25 + packet_word] = data;
            sent_valid[packet_slot * 25 + packet_word] = 1'b1;
            packet_word++;
        end
        packet_start = kind[0];
        if (kind[1] && regions_sent < MAX_REGIONS) begin
            region_slot[regions_sent] = data[43:40];
            regions_sent++;
        end

        rgn_data = data;
        rgn_last = kind[0];
        rgn_valid = 1'b1;
        while (!rgn_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        rgn_valid = 1'b0;
    endtask

    // Play beats up to the next command, which is returned
    task automatic play_stream(output logic [3:0] command);
        command = 4'h0;
        while (position <= count) begin
            logic [3:0] kind;
            kind = stream[position][67:64];
            position++;
            if (kind[3]) begin
                command = kind;
                return;
            end
            send_beat(kind, stream[position - 1][63:0]);
        end
    endtask

    // Compare the slot's words in the offset store with those sent
    task automatic check_store(input string when);
        int differing;
        differing = 0;
        for (int k = 0; k < 25; k++) begin
            int word;
            logic [63:0] stored;
            word = SLOT * 25 + k;
            stored = dut.u_coordgen.u_offset_ram.u_macro.mem[word];
            if (!sent_valid[word]) begin
                fail($sformatf("the case stream writes no word %0d (slot %0d, word %0d)", word, SLOT, k));
                differing++;
            end else if (stored !== sent_words[word]) begin
                fail($sformatf("offset store word %0d (slot %0d, word %0d) holds %h %s, but the offset packet wrote %h",
                               word, SLOT, k, stored, when, sent_words[word]));
                differing++;
            end
        end
        if (differing == 0) begin
            $display("scan_exit: case %0d: offset store words %0d to %0d (slot %0d) hold the words sent, %s",
                     case_number, SLOT * 25, SLOT * 25 + 24, SLOT, when);
        end
    endtask

    // Load a post-scan state into scan flops, as the last shift could leave it
    // Only scan flops are loaded. The test mode register and any other register kept out of the
    // chains holds its value through a scan test, so it keeps the value that the RTL gave it.
    task automatic deposit_scan_state();
        dut.u_clkctrl.reset_pin = 1'b1;
        dut.u_clkctrl.reset_root = 1'b0;
        dut.u_clkctrl.reset_frontend = frontend_reset;
        dut.u_clkctrl.reset_coordgen = 1'b0;
        dut.u_clkctrl.reset_seqfill = 1'b0;
        dut.u_clkctrl.reset_tilebuf = 1'b0;
        dut.u_clkctrl.reset_psum = 1'b0;
        dut.u_clkctrl.reset_mbist = 1'b0;
        dut.u_mbist.mode_applied = 1'b1;
        dut.u_mbist.state = dut.u_mbist.RUN;
        dut.u_mbist.element = 3'd1;
        dut.u_mbist.phase = 1'b1;
        dut.u_mbist.address = 8'd150;
        #0.01;

        // Confirm that the deposit took
        if (dut.u_clkctrl.reset_pin !== 1'b1 || dut.u_clkctrl.reset_root !== 1'b0
            || dut.u_clkctrl.reset_frontend !== frontend_reset || dut.u_clkctrl.reset_coordgen !== 1'b0
            || dut.u_clkctrl.reset_seqfill !== 1'b0 || dut.u_clkctrl.reset_tilebuf !== 1'b0
            || dut.u_clkctrl.reset_psum !== 1'b0 || dut.u_clkctrl.reset_mbist !== 1'b0
            || dut.u_mbist.mode_applied !== 1'b1 || dut.u_mbist.state !== dut.u_mbist.RUN
            || dut.u_mbist.element !== 3'd1 || dut.u_mbist.phase !== 1'b1
            || dut.u_mbist.address !== 8'd150) begin
            fail("the post-scan state did not take in the registers");
        end
        $display("scan_exit: case %0d: post-scan state loaded, reset_pin 1, reset_root 0, reset_frontend %b, other unit resets 0, BIST controller running element 1 phase 1 at address 150",
                 case_number, frontend_reset);
    endtask

    // Shift with scan_en high, the RTL having no chains, and rst_n low for the last low_cycles
    task automatic shift(input int cycles, input int low_cycles);
        for (int n = 0; n < cycles; n++) begin
            if (low_cycles != 0 && n == cycles - low_cycles) begin
                rst_n = 1'b0;
                $display("scan_exit: case %0d: rst_n low from shift cycle %0d of %0d", case_number, n + 1, cycles);
            end
            scan_in = 16'($urandom);
            @(negedge clk);
        end
    endtask

    // Watchdog
    longint total_cycles;

    initial begin
        total_cycles = 0;
        forever begin
            @(posedge clk);
            total_cycles++;
            if (total_cycles > WATCHDOG_CYCLES) begin
                fail($sformatf("watchdog after %0d cycles: %0d of %0d pooled beats, %0d bursts",
                               total_cycles, pool_beats, expected_beats, bursts_seen));
                finish_case();
            end
        end
    end

    task automatic finish_case();
        int unsigned total;
        total = failures + mismatches + fabric_failures + violations;
        $display("scan_exit: case %0d: %0d cycles, %0d pooled beats (%0d expected), %0d bursts",
                 case_number, total_cycles, pool_beats, expected_beats, bursts_seen);
        if (total == 0) begin
            $display("scan_exit: case %0d PASS", case_number);
        end else begin
            $display("scan_exit: case %0d FAIL, %0d errors", case_number, total);
        end
        $finish;
    endtask

    // Main sequence
    initial begin
        logic [3:0] command;
        rst_n = 1'b0;
        rgn_data = '0;
        rgn_valid = 1'b0;
        rgn_last = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        mbist_mode = 1'b0;
        mbist_start = 1'b0;
        active = 1'b0;
        checks_active = 1'b0;
        failures = 0;
        watch_macros = 1'b0;
        macro_enables = 0;
        position = 1;
        count = 0;
        sent_valid = '0;
        packet_start = 1'b1;
        packet_slot = -1;
        packet_word = 0;
        regions_sent = 0;
        for (int i = 0; i < MAX_REGIONS; i++) begin
            region_slot[i] = '0;
        end

        // Pick the case
        if (!$value$plusargs("case=%d", case_number)) begin
            case_number = 0;
        end
        frontend_reset = (case_number != 2);
        low_in_shift = (case_number == 3);
        if (case_number < 1 || case_number > 3) begin
            fail("no case 1 to 3 given (+case=N)");
            finish_case();
        end
        $display("scan_exit: case %0d: reset_frontend %b in the last shift, rst_n %s in the last shift cycles",
                 case_number, frontend_reset, low_in_shift ? string'("low") : string'("high"));

        // Load the stream and check its header
        if (!$value$plusargs("test=%s", test)) begin
            test = "scan_exit";
        end
        for (int i = 0; i < ENTRIES; i++) begin
            stream[i] = '0;
        end
        $readmemh({"tests/cases/", test, "/stream.hex"}, stream);
        if (stream[0][47:32] != 16'hC0DE) begin
            fail($sformatf("tests/cases/%s/stream.hex is missing or has no header", test));
            finish_case();
        end
        count = stream[0][31:0];

        // Reset in func mode
        repeat (2) @(negedge clk);
        active = 1'b1;
        checks_active = 1'b1;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        repeat (8) @(negedge clk);
        $display("scan_exit: case %0d: func reset done at cycle %0d", case_number, total_cycles);

        // Write the offsets and let them land
        play_stream(command);
        if (command != SCAN_TEST) begin
            fail($sformatf("the stream has no scan test command (found %h)", command));
            finish_case();
        end
        repeat (40) @(negedge clk);
        if (!stat_idle) begin
            fail("stat_idle low 40 cycles after the offset packet");
        end
        check_store("before the scan test");

        // Enter scan test: rst_n low, test_mode high, a reset longer than the minimum
        $display("scan_exit: case %0d: entering scan test at cycle %0d", case_number, total_cycles);
        rst_n = 1'b0;
        @(negedge clk);
        test_mode = 1'b1;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        watch_macros = 1'b1;
        repeat (8) @(negedge clk);

        // Shift, capture and shift again at the shift period
        // The protocol checks pause from here to cycle R + 3. The pin slices and the fill engine's
        // reset hold scan data until the reset has passed the root register, so with rst_n already
        // low in shift the handshake outputs and m_axi_aresetn can be high in R + 1 and R + 2.
        half_period = 5.0;
        checks_active = 1'b0;
        @(negedge clk);
        scan_en = 1'b1;
        shift(SHIFT_CYCLES, 0);
        scan_en = 1'b0;
        @(negedge clk);
        scan_en = 1'b1;
        shift(SHIFT_CYCLES, low_in_shift ? 6 : 0);
        $display("scan_exit: case %0d: %0d shift cycles, one capture and %0d shift cycles done at cycle %0d",
                 case_number, SHIFT_CYCLES, SHIFT_CYCLES, total_cycles);

        // Leave scan test in cycle R, after the last shift edge
        deposit_scan_state();
        half_period = 0.469;
        scan_en = 1'b0;
        rst_n = 1'b0;
        test_mode = 1'b0;
        exit_started = 1'b1;
        repeat (3) @(negedge clk);
        checks_active = 1'b1;
        repeat (EXIT_RESET_CYCLES - 3) @(negedge clk);
        rst_n = 1'b1;
        watch_macros = 1'b0;
        $display("scan_exit: case %0d: exit reset of %0d cycles released, %0d macro enables from the scan test entry to here",
                 case_number, EXIT_RESET_CYCLES, macro_enables);
        repeat (8) @(negedge clk);
        check_store("after the scan test");
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
            fail($sformatf("mbist_done %b, mbist_fail %b after the exit reset", mbist_done, mbist_fail));
        end

        // Pool the region of the slot and compare it with the model
        play_stream(command);
        if (command != 4'h0) begin
            fail($sformatf("unexpected stream command %h after the scan test", command));
        end
        while (!(pool_beats >= expected_beats && bursts_complete)) begin
            @(negedge clk);
        end
        repeat (100) @(negedge clk);
        $display("scan_exit: case %0d: region of slot %0d pooled, %0d beats, %0d differing from the model",
                 case_number, SLOT, pool_beats, mismatches);
        if (regions_done != 1 || regions_sent != 1) begin
            fail($sformatf("%0d regions sent and %0d pooled, expected one", regions_sent, regions_done));
        end
        if (stat_idle !== 1'b1 || stat_error !== 1'b0) begin
            fail($sformatf("stat_idle %b, stat_error %b after the region, expected 1 and 0", stat_idle, stat_error));
        end
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
            fail($sformatf("mbist_done %b, mbist_fail %b in func mode", mbist_done, mbist_fail));
        end
        finish_case();
    end

endmodule
