// Protocol checks on the three streams

module tb_stream_checks (
    input  logic         clk,
    input  logic         active,
    input  logic         rst_n,
    input  logic [63:0]  rgn_data,
    input  logic         rgn_valid,
    input  logic         rgn_last,
    input  logic         rgn_ready,
    input  logic [127:0] pool_data,
    input  logic         pool_valid,
    input  logic         pool_last,
    input  logic         pool_ready,
    input  logic [39:0]  araddr,
    input  logic [7:0]   arlen,
    input  logic [2:0]   arsize,
    input  logic [1:0]   arburst,
    input  logic         arvalid,
    input  logic         arready,
    input  logic [127:0] rdata,
    input  logic [1:0]   rresp,
    input  logic         rlast,
    input  logic         rvalid,
    input  logic         rready,
    input  logic         aresetn,
    input  logic         stat_idle,
    input  logic [4:0]   entry_expect,
    output int unsigned  outstanding,
    output int unsigned  violations
);

    localparam int MAX_OUTSTANDING = 64;

    logic [7:0]   reset_history;
    logic         rgn_stall;
    logic [64:0]  rgn_held;
    logic         pool_stall;
    logic [128:0] pool_held;
    logic         ar_stall;
    logic [52:0]  ar_held;
    logic         r_stall;
    logic [130:0] r_held;
    logic         aresetn_seen_low;
    int unsigned  count;
    int unsigned  reset_cycle;

    initial begin
        reset_history = '1;
        rgn_stall = 1'b0;
        pool_stall = 1'b0;
        ar_stall = 1'b0;
        r_stall = 1'b0;
        rgn_held = '0;
        pool_held = '0;
        ar_held = '0;
        r_held = '0;
        aresetn_seen_low = 1'b0;
        outstanding = 0;
        violations = 0;
        count = 0;
        reset_cycle = 0;
    end

    task automatic flag(input string message);
        if (violations < 50) begin
            $display("BENCH FAIL protocol: %s at %0t", message, $realtime);
        end
        violations = violations + 1;
    endtask

    // Names of the outputs in a mask, with the transfers that they complete
    function automatic string output_names(input logic [4:0] outputs, input logic [4:0] taken);
        string names [5];
        string text;
        names = '{"rgn_ready", "pool_valid", "m_axi_arvalid", "m_axi_rready", "stat_idle"};
        text = "";
        for (int i = 0; i < 5; i++) begin
            if (outputs[i]) begin
                if (text.len() != 0) begin
                    text = {text, ", "};
                end
                text = {text, names[i]};
                if (taken[i]) begin
                    text = {text, " (transfer taken)"};
                end
            end
        end
        return text;
    endfunction

    always @(posedge clk) begin
        logic recent_reset;
        logic unit_reset;
        logic [4:0] levels;
        logic [4:0] taken;
        reset_history = {reset_history[6:0], rst_n};

        // Count the cycles from the first with rst_n low, cycle R
        if (reset_history[1:0] == 2'b10) begin
            reset_cycle = 0;
        end else if (reset_cycle < 1000) begin
            reset_cycle++;
        end

        // Units see reset three edges after the pin and hold it until three edges after rst_n
        // rises. The first cycle after it is checked too, as the outputs are registered.
        unit_reset = !reset_history[3] || !reset_history[4];
        recent_reset = (reset_history != 8'hFF);
        levels = {stat_idle, rready, arvalid, pool_valid, rgn_ready};
        taken = {1'b0, rvalid, arready, pool_ready, rgn_valid} & levels;

        if (active) begin
            // Valid held and payload stable until ready
            if (rgn_stall && !recent_reset && (!rgn_valid || {rgn_last, rgn_data} !== rgn_held)) begin
                flag("region stream beat changed before it was taken");
            end
            if (pool_stall && !recent_reset
                && (!pool_valid || {pool_last, pool_data} !== pool_held)) begin
                flag("pooled beat changed or dropped before it was taken");
            end
            if (ar_stall && aresetn && !recent_reset
                && (!arvalid || {arlen, arsize, arburst, araddr} !== ar_held)) begin
                flag("AR request changed or dropped before it was accepted");
            end
            if (r_stall && aresetn && (!rvalid || {rresp, rlast, rdata} !== r_held)) begin
                flag("R beat changed before it was taken");
            end

            // Burst shape
            if (arvalid && (arlen !== 8'd7 || arsize !== 3'd4 || arburst !== 2'd1
                            || araddr[6:0] !== 7'd0)) begin
                flag($sformatf("AR with len %0d size %0d burst %0d address %h", arlen, arsize,
                               arburst, araddr));
            end

            // Port reset and the fabric reset
            if (!aresetn && arvalid) begin
                flag("m_axi_arvalid high while m_axi_aresetn is low");
            end
            if (unit_reset && levels[3:0] != 0) begin
                flag($sformatf("%s high in cycle R+%0d of a reset",
                               output_names({1'b0, levels[3:0]}, taken), reset_cycle));
            end

            // A reset that must start with outputs high finds them high in its last cycle
            // before the units see it
            if (reset_history[2:0] == 3'b000 && reset_cycle == 2 && entry_expect != 0) begin
                if ((levels & entry_expect) != entry_expect) begin
                    flag($sformatf("%s low in cycle R+2 of a reset that must find it high",
                                   output_names(entry_expect & ~levels, '0)));
                end else begin
                    $display("checks: %s high in cycle R+2 of a reset", output_names(entry_expect, '0));
                end
            end
            if (!aresetn) begin
                aresetn_seen_low = 1'b1;
            end
            if (reset_history[5:0] == 6'b000001) begin
                if (!aresetn_seen_low) begin
                    flag("m_axi_aresetn stayed high through a reset");
                end
            end
            if (reset_history == 8'hFF) begin
                aresetn_seen_low = 1'b0;
                if (!aresetn) begin
                    flag("m_axi_aresetn low with rst_n high for eight cycles");
                end
            end

            // Bursts outstanding at the pins
            if (!aresetn) begin
                count = 0;
            end else begin
                if (arvalid && arready) begin
                    count = count + 1;
                end
                if (rvalid && rready && rlast) begin
                    if (count == 0) begin
                        flag("R burst completed with no burst outstanding");
                    end else begin
                        count = count - 1;
                    end
                end
            end
            if (count > MAX_OUTSTANDING) begin
                flag($sformatf("%0d bursts outstanding", count));
            end
            outstanding <= count;
        end

        rgn_stall = rgn_valid && !rgn_ready;
        rgn_held = {rgn_last, rgn_data};
        pool_stall = pool_valid && !pool_ready;
        pool_held = {pool_last, pool_data};
        ar_stall = arvalid && !arready;
        ar_held = {arlen, arsize, arburst, araddr};
        r_stall = rvalid && !rready;
        r_held = {rresp, rlast, rdata};
    end

endmodule
