// Simulation model of fakeregfile_64x64

module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        wclk,
    output logic [63:0] rdata_out,
    input  logic        wen_in,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] mem [0:63];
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
            $display("fakeregfile_64x64 %s: bit 5 of word 3 stuck at 1", path);
        end
        no_enable = $test$plusargs("no_macro_enable");
    end

    // Count clock edges for the idle check
    // The check starts at the ninth edge. From a random start the enables are random until the bench's
    // reset, which holds rst_n low from time 0, has reached the units and their test mode register.
    int edges = 0;

    always @(posedge wclk) begin
        if (edges < 8) begin
            edges <= edges + 1;
        end
    end

    // Write port with bit mask
    always @(posedge wclk) begin
        if (wen_in) begin
            if (no_enable && edges >= 8) begin
                $error("fakeregfile_64x64 %m write enabled while the engine must be idle");
            end
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read port, old data on a same-address write
    always @(posedge rclk) begin
        if (ren_in) begin
            if (no_enable && edges >= 8) begin
                $error("fakeregfile_64x64 %m read enabled while the engine must be idle");
            end
            rdata_out <= mem[raddr_in];
            if (stuck && raddr_in == 6'd3) begin
                rdata_out[5] <= 1'b1;
            end
        end
    end

endmodule
