// Sennar-DRP top-level testbench

module sennar_drp_tb;


    localparam int REGION_CYCLES = 6272;
    localparam int MARCH_CYCLES = 10 * 256;
    localparam int MBIST_LIMIT = 3000;
    localparam int MAX_REGIONS = 256;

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

    sennar_drp dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .rgn_data     (rgn_data),
        .rgn_valid    (rgn_valid),
        .rgn_last     (rgn_last),
        .rgn_ready    (rgn_ready),
        .pool_data    (pool_data),
        .pool_valid   (pool_valid),
        .pool_last    (pool_last),
        .pool_ready   (pool_ready),
        .m_axi_araddr (m_axi_araddr),
        .m_axi_arlen  (m_axi_arlen),
        .m_axi_arsize (m_axi_arsize),
        .m_axi_arburst(m_axi_arburst),
        .m_axi_arvalid(m_axi_arvalid),
        .m_axi_arready(m_axi_arready),
        .m_axi_rdata  (m_axi_rdata),
        .m_axi_rresp  (m_axi_rresp),
        .m_axi_rlast  (m_axi_rlast),
        .m_axi_rvalid (m_axi_rvalid),
        .m_axi_rready (m_axi_rready),
        .m_axi_aresetn(m_axi_aresetn),
        .stat_idle    (stat_idle),
        .stat_error   (stat_error),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .mbist_mode   (mbist_mode),
        .mbist_start  (mbist_start),
        .mbist_done   (mbist_done),
        .mbist_fail   (mbist_fail)
    );

    // Run settings
    string       test;
    real         period_ns;
    int unsigned latency;
    int unsigned ar_gap_percent;
    int unsigned r_gap_percent;
    int unsigned rgn_gap_percent;
    int unsigned ready_percent;
    int unsigned hold_cycles;
    int unsigned hold_count;
    longint      watchdog_cycles;

    // Bench state
    logic        active;
    logic        start;
    logic        rst_n_main;
    logic        test_mode_main;
    logic        mbist_mode_main;
    logic        phase_reset;
    logic        next_phase;
    longint      cycle;
    longint      total_cycles;
    int unsigned failures;

    // Clock from the period that the run gives
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.938;
        end
        clk = 1'b0;
        forever begin
            #(period_ns * 0.5ns) clk = ~clk;
        end
    end

    // Fabric, source, sink and checks
    int unsigned fabric_outstanding;
    logic        error_beat;
    int unsigned bursts_seen;
    logic        bursts_complete;
    int unsigned fabric_failures;

    tb_axi_fabric u_fabric (
        .clk             (clk),
        .active          (active),
        .ar_hold         (ar_hold),
        .aresetn         (m_axi_aresetn),
        .latency         (latency),
        .ar_gap_percent  (ar_gap_percent),
        .r_gap_percent   (r_gap_percent),
        .phase_reset     (phase_reset),
        .araddr          (m_axi_araddr),
        .arvalid         (m_axi_arvalid),
        .arready         (m_axi_arready),
        .rdata           (m_axi_rdata),
        .rresp           (m_axi_rresp),
        .rlast           (m_axi_rlast),
        .rvalid          (m_axi_rvalid),
        .rready          (m_axi_rready),
        .outstanding     (fabric_outstanding),
        .error_beat      (error_beat),
        .bursts_seen     (bursts_seen),
        .bursts_complete (bursts_complete),
        .failures        (fabric_failures)
    );

    int unsigned regions_done;
    int unsigned pool_beats;
    int unsigned expected_beats;
    int unsigned mismatches;
    logic        region_end;
    logic        stream_reset;
    int unsigned regions_sent;
    int unsigned errors_sent;
    logic        source_done;
    int unsigned source_failures;
    logic        final_error;
    logic        quiet_reset;
    logic        stream_test_mode;
    logic        stream_mbist_mode;
    logic        ar_hold;
    logic        pool_hold;
    logic [4:0]  entry_expect;
    logic [3:0]  region_slot [MAX_REGIONS];

    tb_region_source #(.MAX_REGIONS(MAX_REGIONS)) u_source (
        .clk          (clk),
        .start        (start),
        .cycle        (cycle),
        .gap_percent  (rgn_gap_percent),
        .regions_done (regions_done),
        .pool_beats   (pool_beats),
        .stat_error   (stat_error),
        .stream_reset (stream_reset),
        .rgn_data     (rgn_data),
        .rgn_valid    (rgn_valid),
        .rgn_last     (rgn_last),
        .rgn_ready    (rgn_ready),
        .pool_valid   (pool_valid),
        .pool_ready   (pool_ready),
        .arvalid      (m_axi_arvalid),
        .arready      (m_axi_arready),
        .quiet_reset  (quiet_reset),
        .stream_test_mode (stream_test_mode),
        .stream_mbist_mode(stream_mbist_mode),
        .ar_hold      (ar_hold),
        .pool_hold    (pool_hold),
        .entry_expect (entry_expect),
        .region_slot  (region_slot),
        .regions_sent (regions_sent),
        .errors_sent  (errors_sent),
        .final_error  (final_error),
        .done         (source_done),
        .failures     (source_failures)
    );

    tb_pool_sink #(.MAX_REGIONS(MAX_REGIONS)) u_sink (
        .clk           (clk),
        .active        (active),
        .next_phase    (next_phase),
        .hold          (pool_hold),
        .region_slot   (region_slot),
        .ready_percent (ready_percent),
        .hold_cycles   (hold_cycles),
        .hold_count    (hold_count),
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

    int unsigned outstanding;
    int unsigned violations;

    tb_stream_checks u_checks (
        .clk        (clk),
        .active     (active),
        .rst_n      (rst_n),
        .rgn_data   (rgn_data),
        .rgn_valid  (rgn_valid),
        .rgn_last   (rgn_last),
        .rgn_ready  (rgn_ready),
        .pool_data  (pool_data),
        .pool_valid (pool_valid),
        .pool_last  (pool_last),
        .pool_ready (pool_ready),
        .araddr     (m_axi_araddr),
        .arlen      (m_axi_arlen),
        .arsize     (m_axi_arsize),
        .arburst    (m_axi_arburst),
        .arvalid    (m_axi_arvalid),
        .arready    (m_axi_arready),
        .rdata      (m_axi_rdata),
        .rresp      (m_axi_rresp),
        .rlast      (m_axi_rlast),
        .rvalid     (m_axi_rvalid),
        .rready     (m_axi_rready),
        .aresetn    (m_axi_aresetn),
        .stat_idle  (stat_idle),
        .entry_expect(entry_expect),
        .outstanding(outstanding),
        .violations (violations)
    );

    task automatic fail(input string message);
        if (failures < 20) begin
            $display("BENCH FAIL %s (cycle %0d)", message, total_cycles);
        end
        failures = failures + 1;
    endtask

    // Cycle counts, region times and status checks
    longint      region_sent_cycle [MAX_REGIONS];
    longint      region_end_cycle [MAX_REGIONS];
    int unsigned regions_sent_base;
    int unsigned sent_seen;
    logic        packet_open;
    logic [2:0]  busy_history;
    logic        error_allowed;
    logic        quiet_expected;
    logic [7:0]  settle;
    int unsigned errors_seen;
    int unsigned func_starts;
    longint      func_start_first;
    longint      func_start_last;

    initial begin
        cycle = 0;
        total_cycles = 0;
        regions_sent_base = 0;
        sent_seen = 0;
        packet_open = 1'b0;
        busy_history = '0;
        error_allowed = 1'b0;
        quiet_expected = 1'b0;
        settle = '0;
        errors_seen = 0;
        func_starts = 0;
        func_start_first = 0;
        func_start_last = 0;
    end

    always @(posedge clk) begin
        int unsigned pending;
        total_cycles <= total_cycles + 1;
        if (start) begin
            cycle <= cycle + 1;
        end

        // Region times for the throughput and latency figures
        if (regions_sent != sent_seen) begin
            if (sent_seen - regions_sent_base < MAX_REGIONS) begin
                region_sent_cycle[sent_seen - regions_sent_base] = cycle;
            end
            sent_seen = regions_sent;
        end
        if (region_end && regions_done - 1 < MAX_REGIONS) begin
            region_end_cycle[regions_done - 1] = cycle;
        end

        // Reset settles eight edges after rst_n rises
        settle = {settle[6:0], rst_n};
        if (rgn_valid && rgn_ready) begin
            packet_open = !rgn_last;
        end
        if (settle != 8'hFF) begin
            packet_open = 1'b0;
            busy_history = '0;
        end
        if (!rst_n) begin
            error_allowed = 1'b0;
        end
        if (errors_seen != errors_sent) begin
            error_allowed = 1'b1;
        end
        errors_seen = errors_sent;
        if (error_beat) begin
            error_allowed = 1'b1;
        end

        if (active && settle == 8'hFF) begin
            // Status outputs follow the traffic seen at the pins
            pending = regions_sent - regions_sent_base - regions_done;
            busy_history = {busy_history[1:0],
                            pool_valid || outstanding != 0 || packet_open || pending != 0};
            if (busy_history == 3'b111 && stat_idle) begin
                fail($sformatf("stat_idle high with %0d regions pending, %0d bursts outstanding, packet open %b, pool_valid %b",
                               pending, outstanding, packet_open, pool_valid));
            end
            if (stat_error && !error_allowed) begin
                fail("stat_error high with no error sent");
            end
            if (!mbist_mode && (mbist_done || mbist_fail)) begin
                if (func_starts != 0) begin
                    fail($sformatf("mbist_done %b, mbist_fail %b in func mode, %0d cycles after mbist_start first rose at cycle %0d: a BIST ran outside BIST mode",
                                   mbist_done, mbist_fail, total_cycles - func_start_first,
                                   func_start_first));
                end else begin
                    fail("mbist_done or mbist_fail high outside the memory BIST");
                end
            end
            if (quiet_expected && (pool_valid || m_axi_arvalid)) begin
                fail("pooled beat or burst request with no region");
            end
        end
    end

    // Reset and modes from the main sequence or from the stream
    assign rst_n = rst_n_main && !stream_reset && !quiet_reset;
    assign test_mode = test_mode_main || stream_test_mode;
    assign mbist_mode = mbist_mode_main || stream_mbist_mode;

    task automatic apply_reset(input int cycles);
        rst_n_main = 1'b0;
        repeat (cycles) @(negedge clk);
        rst_n_main = 1'b1;
    endtask

    // Regions sent after a stream reset form the next phase
    logic stream_reset_seen;

    initial begin
        next_phase = 1'b0;
        phase_reset = 1'b0;
        stream_reset_seen = 1'b0;
    end

    always @(posedge clk) begin
        next_phase <= 1'b0;
        if (stream_reset && !stream_reset_seen) begin
            if (fabric_outstanding == 0) begin
                fail("no burst outstanding when the reset starts");
            end
            $display("reset: 5 cycles from cycle %0d, %0d pooled beats received, %0d bursts outstanding",
                     cycle, pool_beats, fabric_outstanding);
            phase_reset <= 1'b1;
            regions_sent_base = sent_seen;
        end
        if (!stream_reset && stream_reset_seen) begin
            next_phase <= 1'b1;
            if (!rgn_valid) begin
                fail("no descriptor offered in the first cycle after rst_n rises");
            end
        end
        stream_reset_seen = stream_reset;
    end

    // Settings of each run
    task automatic configure();
        latency = 600;
        ar_gap_percent = 0;
        r_gap_percent = 0;
        rgn_gap_percent = 0;
        ready_percent = 100;
        hold_cycles = 0;
        hold_count = 0;
        watchdog_cycles = 20000;
        case (test)
            "workload": watchdog_cycles = 70000;
            "idle": watchdog_cycles = 5000;
            "quarter": watchdog_cycles = 4 * 4 * REGION_CYCLES;
            "reset": begin
                latency = 1000;
                watchdog_cycles = 40000;
            end
            "axi_error": begin
                latency = 120;
                ar_gap_percent = 10;
                r_gap_percent = 10;
                watchdog_cycles = 40000;
            end
            "slow": begin
                latency = 1000;
                watchdog_cycles = 60000;
            end
            "backpressure": begin
                latency = 150;
                ar_gap_percent = 30;
                r_gap_percent = 25;
                rgn_gap_percent = 40;
                ready_percent = 60;
                hold_cycles = 500;
                hold_count = 2;
                watchdog_cycles = 60000;
            end
            "regions": begin
                latency = 40;
                rgn_gap_percent = 10;
                ready_percent = 95;
                watchdog_cycles = 80000;
            end
            "mbist", "mbist_stuck": watchdog_cycles = 7000;
            "mbist_reset": begin
                latency = 50;
                watchdog_cycles = 40000;
            end
            "mix": begin
                latency = 80;
                ar_gap_percent = 20;
                r_gap_percent = 20;
                rgn_gap_percent = 20;
                ready_percent = 80;
                hold_cycles = 300;
                hold_count = 1;
                watchdog_cycles = 80000;
            end
            default: begin
                fail($sformatf("unknown run %s", test));
            end
        endcase

        // Let a run override the fabric latency
        void'($value$plusargs("latency=%d", latency));
    endtask

    // Watchdog
    initial begin
        wait (test.len() != 0);
        forever begin
            @(negedge clk);
            if (total_cycles > watchdog_cycles) begin
                fail($sformatf("watchdog after %0d cycles: %0d of %0d pooled beats, %0d bursts, source %s",
                               total_cycles, pool_beats, expected_beats, bursts_seen,
                               source_done ? "done" : "busy"));
                finish_run();
            end
        end
    end

    longint mbist_done_cycle;

    // Memory BIST from start to done
    task automatic run_mbist(input logic expect_fail);
        longint started;
        longint took;
        repeat (8) @(negedge clk);
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
            fail("mbist_done or mbist_fail high before the BIST starts");
        end
        mbist_start = 1'b1;
        @(negedge clk);
        started = total_cycles;
        repeat (3) @(negedge clk);
        mbist_start = 1'b0;
        while (mbist_done !== 1'b1 && total_cycles - started <= longint'(MBIST_LIMIT)) begin
            @(negedge clk);
        end
        took = total_cycles - started;
        mbist_done_cycle = total_cycles;
        $display("mbist: done after %0d cycles, fail %b", took, mbist_fail);
        if (mbist_done !== 1'b1) begin
            fail($sformatf("mbist_done not high within %0d cycles", MBIST_LIMIT));
        end else if (took < longint'(MARCH_CYCLES)) begin
            fail($sformatf("mbist_done after %0d cycles, fewer than the %0d March C- operations",
                           took, MARCH_CYCLES));
        end
        if (mbist_fail !== expect_fail) begin
            fail($sformatf("mbist_fail is %b, expected %b", mbist_fail, expect_fail));
        end
        repeat (100) begin
            @(negedge clk);
            if (mbist_done !== 1'b1 || mbist_fail !== expect_fail) begin
                fail("mbist_done or mbist_fail did not hold");
                break;
            end
        end
    endtask

    // Raise mbist_start again after a BIST, which needs a reset to run again
    task automatic restart_mbist(input logic expect_fail);
        $display("mbist: mbist_start rises again at cycle %0d, %0d cycles after the BIST ended",
                 total_cycles, total_cycles - mbist_done_cycle);
        mbist_start = 1'b1;
        repeat (4) @(negedge clk);
        mbist_start = 1'b0;

        // Watch the outputs for longer than a whole BIST
        repeat (MBIST_LIMIT) begin
            @(negedge clk);
            if (mbist_done !== 1'b1 || mbist_fail !== expect_fail) begin
                fail($sformatf("mbist_done %b, mbist_fail %b after mbist_start rose again with no reset, expected 1 and %b",
                               mbist_done, mbist_fail, expect_fail));
                break;
            end
        end
        $display("mbist: mbist_done %b, mbist_fail %b after the second start", mbist_done, mbist_fail);
    endtask

    // Cut a BIST short with a minimum-length reset, then run it whole
    task automatic run_mbist_reset();
        repeat (8) @(negedge clk);
        mbist_start = 1'b1;
        repeat (4) @(negedge clk);
        mbist_start = 1'b0;
        repeat (1300) @(negedge clk);
        if (mbist_done !== 1'b0) begin
            fail("mbist_done high halfway through the BIST");
        end
        $display("mbist_reset: 5-cycle reset at cycle %0d of the BIST", 1300 + 4);
        apply_reset(5);
        repeat (6) @(negedge clk);
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
            fail("mbist_done or mbist_fail survived the reset");
        end
        run_mbist(1'b0);

        // Leave BIST mode inside a reset and run regions
        rst_n_main = 1'b0;
        @(negedge clk);
        mbist_mode_main = 1'b0;
        repeat (10) @(negedge clk);
        rst_n_main = 1'b1;
        repeat (8) @(negedge clk);
    endtask

    // Raise mbist_start in func mode, where it must start no BIST
    task automatic pulse_start_func(input int cycles);
        if (mbist_mode !== 1'b0 || mbist_start !== 1'b0) begin
            fail("mbist_start pulse asked for outside func mode or with mbist_start high");
        end
        if (func_starts == 0) begin
            func_start_first = total_cycles;
        end
        func_start_last = total_cycles;
        func_starts++;
        $display("func start: mbist_start high for %0d cycles from cycle %0d, stat_idle %b, %0d bursts outstanding, %0d pooled beats",
                 cycles, total_cycles, stat_idle, outstanding, pool_beats);
        mbist_start = 1'b1;
        repeat (cycles) @(negedge clk);
        mbist_start = 1'b0;
    endtask

    // Confirm the pulses were given and a BIST started by them would have ended in the run
    task automatic check_func_starts(input int unsigned count);
        longint after;
        after = total_cycles - func_start_last;
        $display("func start: %0d pulses, the last %0d cycles before the end, mbist_done %b, mbist_fail %b",
                 func_starts, after, mbist_done, mbist_fail);
        if (func_starts != count) begin
            fail($sformatf("%0d mbist_start pulses in func mode, expected %0d", func_starts, count));
        end
        if (after < longint'(MBIST_LIMIT)) begin
            fail($sformatf("run ended %0d cycles after an mbist_start pulse, too soon to see a BIST end",
                           after));
        end
    endtask

    task automatic watch_idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            if (stat_idle !== 1'b1) begin
                fail("stat_idle low with no region");
                break;
            end
            if (stat_error !== 1'b0) begin
                fail("stat_error high with no traffic");
                break;
            end
        end
    endtask

    task automatic run_idle();
        quiet_expected = 1'b1;
        repeat (10) @(negedge clk);
        watch_idle(100);
        pulse_start_func(1);
        watch_idle(100);
        pulse_start_func(6);
        watch_idle(MBIST_LIMIT);
        check_func_starts(2);
    endtask

    // Pulse mbist_start while bursts are outstanding and again while pooled beats leave
    task automatic pulse_start_traffic();
        wait (outstanding != 0);
        @(negedge clk);
        pulse_start_func(1);
        if (stat_idle) begin
            fail("block idle at the one-cycle mbist_start pulse");
        end
        wait (pool_valid);
        @(negedge clk);
        pulse_start_func(8);
        if (stat_idle) begin
            fail("block idle at the end of the held mbist_start pulse");
        end
    endtask

    // Play the stream until every beat and burst is seen
    task automatic run_stream();
        start = 1'b1;
        forever begin
            @(negedge clk);
            if (source_done && pool_beats >= expected_beats && bursts_complete) begin
                break;
            end
        end
        repeat (300) @(negedge clk);
        if (stat_idle !== 1'b1) begin
            fail("stat_idle low after the last region");
        end
        if (stat_error !== final_error) begin
            fail($sformatf("stat_error is %b at the end, expected %b", stat_error, final_error));
        end
        if (outstanding != 0) begin
            fail($sformatf("%0d bursts outstanding at the end", outstanding));
        end
    endtask

    task automatic report_regions();
        int unsigned count;
        longint mean;
        count = regions_done;
        case (test)
            "workload", "slow": begin
                if (count < 3) begin
                    fail("too few regions to measure");
                    return;
                end
                mean = (region_end_cycle[count - 1] - region_end_cycle[0]) / (longint'(count) - 1);
                if (test == "workload") begin
                    $display("FIGURE region_cycles %0d", mean);
                    $display("FIGURE lanes 8");
                    if (mean > longint'(REGION_CYCLES)) begin
                        fail($sformatf("%0d cycles per region, more than %0d", mean, REGION_CYCLES));
                    end
                end else begin
                    real predicted;
                    predicted = 8.0 * latency;
                    if (predicted < REGION_CYCLES) begin
                        predicted = REGION_CYCLES;
                    end
                    $display("slow: %0d cycles per region at a fabric latency of %0d, slowdown %.3f; predicted by 64 outstanding bursts, 8 x L = %.0f cycles",
                             mean, latency, real'(mean) / REGION_CYCLES, predicted);
                    if (real'(mean) > 1.1 * predicted || real'(mean) < 0.9 * predicted) begin
                        fail("cycles per region not within 10% of the prediction");
                    end
                end
            end
            "quarter": begin
                // Allow one region time, two fabric latencies for the first fill of each half,
                // and a margin for the pipeline and the packer
                longint bound;
                bound = longint'(REGION_CYCLES) + 2 * longint'(latency) + 512;
                for (int unsigned r = 0; r < count; r++) begin
                    longint took;
                    took = region_end_cycle[r] - region_sent_cycle[r];
                    $display("quarter: region %0d last beat %0d cycles after its descriptor (bound %0d)",
                             r, took, bound);
                    if (took > bound) begin
                        fail($sformatf("region %0d took %0d cycles, more than %0d", r, took, bound));
                    end
                end
            end
            default: ;
        endcase
    endtask

    task automatic finish_run();
        int unsigned total;
        total = failures + source_failures + fabric_failures + mismatches + violations;
        $display("run %s: %0d cycles, %0d pooled beats (%0d expected), %0d regions, %0d bursts",
                 test, total_cycles, pool_beats, expected_beats, regions_done, bursts_seen);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", total);
        end
        $finish;
    endtask

    // Main sequence
    initial begin
        // Start the first reset in test mode and leave it before rst_n rises
        rst_n_main = 1'b0;
        scan_en = 1'b0;
        test_mode_main = 1'b1;
        scan_in = '0;
        mbist_mode_main = 1'b0;
        mbist_start = 1'b0;
        active = 1'b0;
        start = 1'b0;
        failures = 0;
        if (!$value$plusargs("test=%s", test)) begin
            test = "none";
        end
        configure();
        $display("run %s: clock %.3f ns, fabric latency %0d", test, period_ns, latency);

        // Reset, with the modes chosen inside it
        @(negedge clk);
        mbist_mode_main = (test == "mbist" || test == "mbist_stuck" || test == "mbist_reset");
        repeat (6) @(negedge clk);
        active = 1'b1;
        test_mode_main = 1'b0;
        repeat (6) @(negedge clk);
        rst_n_main = 1'b1;

        case (test)
            "idle": run_idle();
            "quarter": begin
                fork
                    pulse_start_traffic();
                join_none
                run_stream();
                check_func_starts(2);
            end
            "mbist": begin
                quiet_expected = 1'b1;
                run_mbist(1'b0);
                restart_mbist(1'b0);
            end
            "mbist_stuck": begin
                quiet_expected = 1'b1;
                run_mbist(1'b1);
                restart_mbist(1'b1);
            end
            "mbist_reset": begin
                quiet_expected = 1'b1;
                run_mbist_reset();
                quiet_expected = 1'b0;
                run_stream();
            end
            default: run_stream();
        endcase
        report_regions();
        finish_run();
    end

endmodule
