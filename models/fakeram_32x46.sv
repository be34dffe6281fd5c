// Simulation model of fakeram_32x46

module fakeram_32x46 (
    output logic [45:0] rd_out,
    input  logic [4:0]  addr_in,
    input  logic        we_in,
    input  logic [45:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [45:0] mem [0:31];
    logic        stuck;
    logic        no_enable;

    // Inject a stuck bit where the plusarg names this instance
    initial begin
        string target;
        string path;
        stuck = 1'b0;
        path = $sformatf("%m");
        if ($value$plusargs("mbist_stuck=%s", target)) begin
            for (int i = 0; i + target.len() <= path.len(); i++) begin
                if (path.substr(i, i + target.len() - 1) == target) begin
                    stuck = 1'b1;
                end
            end
        end
        if (stuck) begin
            $display("fakeram_32x46 %s: bit 5 of word 3 stuck at 1", path);
        end
        no_enable = $test$plusargs("no_macro_enable");
    end

    // Count clock edges for the idle check
    // The check starts at the ninth edge. From a random start the enables are random until the bench's
    // reset, which holds rst_n low from time 0, has reached the units and their test mode register.
    int edges = 0;

    always @(posedge clk) begin
        if (edges < 8) begin
            edges <= edges + 1;
        end
    end

    // Write, then read the old word
    always @(posedge clk) begin
        if (ce_in) begin
            if (no_enable && edges >= 8) begin
                $error("fakeram_32x46 %m enabled while the engine must be idle");
            end
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
            if (stuck && addr_in == 5'd3) begin
                rd_out[5] <= 1'b1;
            end
        end
    end

endmodule
