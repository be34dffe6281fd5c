// 64x64 register file wrapper, one read and one write port

module rf_64x64 (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_mode_applied,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic        bist_data,
    output logic        bist_error
);

    logic        in_range;
    logic        macro_read;
    logic        macro_write;
    logic [5:0]  macro_read_address;
    logic [5:0]  macro_write_address;
    logic [63:0] macro_write_data;
    logic        check;
    logic        expect_bit;

    assign in_range = (bist_address[7:6] == 2'd0);

    // Select the BIST port; test mode keeps the array idle
    always_comb begin
        if (bist_enable) begin
            macro_read = bist_read & in_range & ~test_mode_applied;
            macro_write = bist_write & in_range & ~test_mode_applied;
            macro_read_address = bist_address[5:0];
            macro_write_address = bist_address[5:0];
            macro_write_data = {64{bist_data}};
        end else begin
            macro_read = read_enable & ~test_mode_applied;
            macro_write = write_enable & ~test_mode_applied;
            macro_read_address = read_address;
            macro_write_address = write_address;
            macro_write_data = write_data;
        end
    end

    fakeregfile_64x64 u_macro (
        .rclk     (clk),
        .wclk     (clk),
        .rdata_out(read_data),
        .wen_in   (macro_write),
        .ren_in   (macro_read),
        .raddr_in (macro_read_address),
        .waddr_in (macro_write_address),
        .wdata_in (macro_write_data),
        .wmask_in ({64{1'b1}})
    );

    // Compare a BIST read in the following cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            check <= 1'b0;
        end else begin
            check <= bist_enable & bist_read & in_range;
        end
    end

    always_ff @(posedge clk) begin
        expect_bit <= bist_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            bist_error <= 1'b0;
        end else if (check && read_data != {64{expect_bit}}) begin
            bist_error <= 1'b1;
        end
    end

endmodule
