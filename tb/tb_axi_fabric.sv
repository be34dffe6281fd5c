// AXI4 read fabric model

module tb_axi_fabric (
    input  logic         clk,
    input  logic         active,
    input  logic         ar_hold,
    input  logic         aresetn,
    input  int unsigned  latency,
    input  int unsigned  ar_gap_percent,
    input  int unsigned  r_gap_percent,
    input  logic         phase_reset,
    input  logic [39:0]  araddr,
    input  logic         arvalid,
    output logic         arready,
    output logic [127:0] rdata,
    output logic [1:0]   rresp,
    output logic         rlast,
    output logic         rvalid,
    input  logic         rready,
    output int unsigned  outstanding,
    output logic         error_beat,
    output int unsigned  bursts_seen,
    output logic         bursts_complete,
    output int unsigned  failures
);

    localparam int DEPTH = 256;
    localparam int ENTRIES = 16384;

    // Expected bursts in request order, with their error beats
    logic [87:0] bursts [ENTRIES];
    int unsigned burst_count;
    int unsigned pointer;
    int unsigned pointer_end;
    int unsigned phase;
    string       test;

    logic [39:0]  queue_address [DEPTH];
    logic [1:0]   queue_resp [DEPTH];
    logic [7:0]   queue_mask [DEPTH];
    longint       queue_due [DEPTH];
    int unsigned  head;
    int unsigned  tail;
    int unsigned  count;
    int unsigned  beat;
    longint       cycle;

    function automatic logic [7:0] feature_byte(input logic [39:0] address);
        logic [31:0] k;
        k = address[31:0] ^ (32'(address[39:32]) * 32'h0100_0193);
        k = k * 32'h9E37_79B1;
        k = k ^ (k >> 16);
        k = k * 32'h85EB_CA6B;
        k = k ^ (k >> 13);
        return k[31:24];
    endfunction

    function automatic logic [127:0] beat_data(input logic [39:0] address);
        logic [127:0] data;
        for (int i = 0; i < 16; i++) begin
            data[8*i +: 8] = feature_byte(address + 40'(i));
        end
        return data;
    endfunction

    function automatic int unsigned phase_start(input int unsigned wanted);
        for (int unsigned i = 1; i <= burst_count; i++) begin
            if (bursts[i][84] == wanted[0]) begin
                return i;
            end
        end
        return burst_count + 1;
    endfunction

    function automatic int unsigned phase_end(input int unsigned wanted);
        int unsigned last;
        last = phase_start(wanted);
        while (last <= burst_count && bursts[last][84] == wanted[0]) begin
            last++;
        end
        return last;
    endfunction

    initial begin
        for (int i = 0; i < ENTRIES; i++) begin
            bursts[i] = '0;
        end
        burst_count = 0;
        failures = 0;
        if (!$value$plusargs("test=%s", test)) begin
            test = "none";
        end
        $readmemh({"tests/cases/", test, "/bursts.hex"}, bursts);
        if (bursts[0][47:32] != 16'hC0DE) begin
            $display("BENCH FAIL tests/cases/%s/bursts.hex is missing or has no header", test);
            failures = 1;
        end else begin
            burst_count = bursts[0][31:0];
        end
        phase = 0;
        pointer = phase_start(0);
        pointer_end = phase_end(0);
        bursts_seen = 0;
        bursts_complete = (pointer >= pointer_end);
    end

    initial begin
        head = 0;
        tail = 0;
        count = 0;
        beat = 0;
        cycle = 0;
        arready = 1'b0;
        rvalid = 1'b0;
        rdata = '0;
        rresp = 2'd0;
        rlast = 1'b0;
        outstanding = 0;
        error_beat = 1'b0;
    end

    always @(posedge clk) begin
        logic present;
        cycle <= cycle + 1;
        error_beat <= 1'b0;

        // Later bursts belong to the regions sent after a reset
        if (phase_reset && !aresetn && phase == 0) begin
            phase = 1;
            pointer = phase_start(1);
            pointer_end = phase_end(1);
            bursts_complete <= (pointer >= pointer_end);
        end

        // Drop every response while the port is in reset
        if (!active || !aresetn) begin
            head = 0;
            tail = 0;
            count = 0;
            beat = 0;
            arready <= 1'b0;
            rvalid <= 1'b0;
            rlast <= 1'b0;
            outstanding <= 0;
        end else begin
            // Accept an address in the expected order into the in-order queue
            if (arvalid && arready) begin
                queue_address[tail] = araddr;
                queue_resp[tail] = 2'd0;
                queue_mask[tail] = 8'd0;
                if (pointer >= pointer_end) begin
                    if (failures < 10) begin
                        $display("BENCH FAIL unexpected burst at %h after the last expected one",
                                 araddr);
                    end
                    failures = failures + 1;
                end else begin
                    if (araddr !== bursts[pointer][39:0]) begin
                        if (failures < 10) begin
                            $display("BENCH FAIL burst %0d of region %0d slice %0d (tile %0d,%0d row %0d): expected address %h, got %h",
                                     pointer - 1, bursts[pointer][71:60], bursts[pointer][59:52],
                                     bursts[pointer][43:40], bursts[pointer][47:44],
                                     bursts[pointer][51:48], bursts[pointer][39:0], araddr);
                        end
                        failures = failures + 1;
                    end
                    queue_resp[tail] = bursts[pointer][81:80];
                    queue_mask[tail] = bursts[pointer][79:72];
                    pointer = pointer + 1;
                end
                queue_due[tail] = cycle + longint'(latency);
                tail = (tail + 1) % DEPTH;
                count = count + 1;
                bursts_seen <= bursts_seen + 1;
                bursts_complete <= (pointer >= pointer_end);
            end

            // Retire the beat taken at this edge
            if (rvalid && rready) begin
                if (rresp[1]) begin
                    error_beat <= 1'b1;
                end
                if (beat == 7) begin
                    beat = 0;
                    head = (head + 1) % DEPTH;
                    count = count - 1;
                end else begin
                    beat = beat + 1;
                end
            end

            // Offer the next beat once its burst is due, with optional gaps
            present = 1'b0;
            if (rvalid && !rready) begin
                present = 1'b1;
            end else if (count != 0 && queue_due[head] <= cycle + 1) begin
                present = (r_gap_percent == 0) || ($urandom_range(99) >= r_gap_percent);
            end
            rvalid <= present;
            if (present && !(rvalid && !rready)) begin
                rdata <= beat_data(queue_address[head] + 40'(16 * beat));
                rresp <= queue_mask[head][beat] ? queue_resp[head] : 2'd0;
                rlast <= (beat == 7);
            end

            arready <= (count < DEPTH - 2) && !ar_hold
                       && ((ar_gap_percent == 0) || ($urandom_range(99) >= ar_gap_percent));
            outstanding <= count;
        end
    end

endmodule
