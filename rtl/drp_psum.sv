// Partial-sum buffer

module drp_psum (
    input  logic             clk,
    input  logic             reset,
    input  logic             enabled,
    input  logic             test_mode_applied,

    input  logic             lane_valid,
    input  logic [11:0]      lane_tag,
    input  logic [7:0][18:0] lane_sum,

    input  logic             bist_enable,
    input  logic             bist_write,
    input  logic             bist_read,
    input  logic [7:0]       bist_address,
    input  logic             bist_data,
    output logic [2:0]       bist_error,

    output logic             bin_valid,
    output logic [7:0][23:0] bin_sum,
    output logic [11:0]      bin_tag,
    output logic             psum_busy,
    output logic             lanes_busy
);

    // Read the macros for sample 0 of a later group
    // The address goes to the macro pins straight from the lane tag register, so that the read
    // data can be registered in M2 and stage A adds from registers only.
    logic       read_enable;
    logic [5:0] read_address;
    logic       m2_read;

    assign read_enable = lane_valid & (lane_tag[7:6] == 2'd0) & ~lane_tag[8];
    assign read_address = lane_tag[5:0];

    always_ff @(posedge clk) begin
        if (reset) begin
            m2_read <= 1'b0;
        end else begin
            m2_read <= read_enable;
        end
    end

    // Delay the tag to meet the lane sums
    logic        m2_valid;
    logic [11:0] m2_tag;
    logic        a_valid;
    logic [11:0] a_tag;
    logic        w_valid;
    logic [11:0] w_tag;

    always_ff @(posedge clk) begin
        if (reset) begin
            m2_valid <= 1'b0;
            a_valid <= 1'b0;
            w_valid <= 1'b0;
        end else begin
            m2_valid <= lane_valid;
            a_valid <= m2_valid;
            w_valid <= a_valid;
        end
    end

    always_ff @(posedge clk) begin
        m2_tag <= lane_tag;
        a_tag <= m2_tag;
        w_tag <= a_tag;
    end

    // Partial-sum macros, one byte of every lane each
    logic [2:0][63:0] read_data;
    logic [2:0][63:0] write_data;
    logic             write_enable;
    logic [7:0][23:0] bypass;

    for (genvar k = 0; k < 3; k++) begin : g_byte
        for (genvar c = 0; c < 8; c++) begin : g_lane
            assign write_data[k][8*c +: 8] = bypass[c][8*k +: 8];
        end

        rf_64x64 u_ram (
            .clk              (clk),
            .reset            (reset),
            .test_mode_applied(test_mode_applied),
            .read_enable      (read_enable),
            .read_address     (read_address),
            .read_data        (read_data[k]),
            .write_enable     (write_enable),
            .write_address    (w_tag[5:0]),
            .write_data       (write_data[k]),
            .bist_enable      (bist_enable),
            .bist_write       (bist_write),
            .bist_read        (bist_read),
            .bist_address     (bist_address),
            .bist_data        (bist_data),
            .bist_error       (bist_error[k])
        );
    end

    // Register the macro data in M2
    logic [2:0][63:0] stored;

    always_ff @(posedge clk) begin
        if (m2_read) begin
            stored <= read_data;
        end
    end

    // Add the lane sums to their base in stage A
    logic             a_first;
    logic [7:0][23:0] base;
    logic [7:0][23:0] total;

    assign a_first = (a_tag[7:6] == 2'd0);

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            if (!a_first) begin
                base[c] = bypass[c];
            end else if (a_tag[8]) begin
                base[c] = 24'd0;
            end else begin
                base[c] = {stored[2][8*c +: 8], stored[1][8*c +: 8], stored[0][8*c +: 8]};
            end
            total[c] = base[c] + {{5{lane_sum[c][18]}}, lane_sum[c]};
        end
    end

    always_ff @(posedge clk) begin
        if (a_valid) begin
            bypass <= total;
        end
    end

    // Write or hand over the finished touch in stage W
    logic w_last_sample;

    assign w_last_sample = w_valid & (w_tag[7:6] == 2'd3);
    assign write_enable = w_last_sample & ~w_tag[9];

    assign bin_valid = w_last_sample & w_tag[9] & enabled;
    assign bin_sum = bypass;
    assign bin_tag = w_tag;

    assign psum_busy = m2_valid | a_valid | w_valid;
    assign lanes_busy = lane_valid | m2_valid;

endmodule
