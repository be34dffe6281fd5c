// Tile buffer

module drp_tilebuf (
    input  logic             clk,
    input  logic             reset,
    input  logic             enabled,
    input  logic             test_mode_applied,

    input  logic [7:0]       bank_enable,
    input  logic [7:0]       bank_write,
    input  logic [7:0][7:0]  bank_address,
    input  logic [7:0][63:0] bank_write_data,

    input  logic             issue_valid,
    input  logic [3:0]       issue_tap_enable,
    input  logic [3:0][2:0]  issue_tap_bank,
    input  logic [3:0][8:0]  issue_weight,
    input  logic [11:0]      issue_tag,

    input  logic             bist_enable,
    input  logic             bist_write,
    input  logic             bist_read,
    input  logic [7:0]       bist_address,
    input  logic             bist_data,
    output logic [7:0]       bist_error,

    output logic             lane_valid,
    output logic [3:0][63:0] lane_pixel,
    output logic [3:0][8:0]  lane_weight,
    output logic [11:0]      lane_tag,
    output logic             tilebuf_busy
);

    logic [7:0][63:0] read_data;
    logic [7:0]       read_pending;
    logic [7:0][63:0] bank_data;

    // Bank macros, driven straight from the arbiter in stage G
    for (genvar b = 0; b < 8; b++) begin : g_bank
        sram_256x64 u_bank (
            .clk              (clk),
            .reset            (reset),
            .test_mode_applied(test_mode_applied),
            .enable           (bank_enable[b]),
            .write            (bank_write[b]),
            .address          (bank_address[b]),
            .write_data       (bank_write_data[b]),
            .read_data        (read_data[b]),
            .bist_enable      (bist_enable),
            .bist_write       (bist_write),
            .bist_read        (bist_read),
            .bist_address     (bist_address),
            .bist_data        (bist_data),
            .bist_error       (bist_error[b])
        );
    end

    // Mark the banks read in stage G
    // Test mode keeps the output registers closed, because the macros are held idle and
    // their outputs are unknown to scan capture.
    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= '0;
        end else begin
            read_pending <= bank_enable & ~bank_write & {8{~test_mode_applied}};
        end
    end

    // Capture bank outputs in stage R
    always_ff @(posedge clk) begin
        for (int b = 0; b < 8; b++) begin
            if (read_pending[b]) begin
                bank_data[b] <= read_data[b];
            end
        end
    end

    // Carry the sample through stage R
    logic            r_valid;
    logic [3:0]      r_tap_enable;
    logic [3:0][2:0] r_tap_bank;
    logic [3:0][8:0] r_weight;
    logic [11:0]     r_tag;

    always_ff @(posedge clk) begin
        if (reset) begin
            r_valid <= 1'b0;
        end else begin
            r_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        r_tap_enable <= issue_tap_enable;
        r_tap_bank <= issue_tap_bank;
        r_weight <= issue_weight;
        r_tag <= issue_tag;
    end

    // Carry the sample through stage X
    logic            x_valid;
    logic [3:0]      x_tap_enable;
    logic [3:0][2:0] x_tap_bank;
    logic [3:0][8:0] x_weight;
    logic [11:0]     x_tag;

    always_ff @(posedge clk) begin
        if (reset) begin
            x_valid <= 1'b0;
        end else begin
            x_valid <= r_valid;
        end
    end

    always_ff @(posedge clk) begin
        x_tap_enable <= r_tap_enable;
        x_tap_bank <= r_tap_bank;
        x_weight <= r_weight;
        x_tag <= r_tag;
    end

    // Select each tap's bank and zero the disabled taps
    logic [3:0][63:0] tap_pixel;

    always_comb begin
        for (int t = 0; t < 4; t++) begin
            tap_pixel[t] = x_tap_enable[t] ? bank_data[x_tap_bank[t]] : 64'd0;
        end
    end

    // Register the lane inputs
    logic lane_valid_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            lane_valid_q <= 1'b0;
        end else begin
            lane_valid_q <= x_valid;
        end
    end

    always_ff @(posedge clk) begin
        lane_pixel <= tap_pixel;
        lane_weight <= x_weight;
        lane_tag <= x_tag;
    end

    assign lane_valid = lane_valid_q & enabled;
    assign tilebuf_busy = r_valid | x_valid | lane_valid_q;

endmodule
