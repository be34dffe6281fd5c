// 256x64 single-port SRAM wrapper

module sram_256x64 (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_mode_applied,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,
    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic        bist_data,
    output logic        bist_error
);

    logic        macro_enable;
    logic        macro_write;
    logic [7:0]  macro_address;
    logic [63:0] macro_write_data;
    logic        check;
    logic        expect_bit;

    // Select the BIST port; test mode keeps the array idle
    always_comb begin
        if (bist_enable) begin
            macro_enable = (bist_write | bist_read) & ~test_mode_applied;
            macro_write = bist_write;
            macro_address = bist_address;
            macro_write_data = {64{bist_data}};
        end else begin
            macro_enable = enable & ~test_mode_applied;
            macro_write = write;
            macro_address = address;
            macro_write_data = write_data;
        end
    end

    fakeram_256x64 u_macro (
        .rd_out (read_data),
        .addr_in(macro_address),
        .we_in  (macro_write),
        .wd_in  (macro_write_data),
        .clk    (clk),
        .ce_in  (macro_enable)
    );

    // Compare a BIST read in the following cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            check <= 1'b0;
        end else begin
            check <= bist_enable & bist_read;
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
