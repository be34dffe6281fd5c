// Two-entry register slice

module drp_stream_slice #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             clear,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic [WIDTH-1:0] spare_data;
    logic             spare_valid;
    logic             take;
    logic             give;

    assign take = in_valid & in_ready;
    assign give = out_valid & out_ready;

    // Output register, refilled from the spare entry first
    // clear empties both entries and lowers ready one cycle ahead of the unit's reset, so that no
    // transfer completes at the pins in the first cycle of that reset.
    always_ff @(posedge clk) begin
        if (reset || clear) begin
            out_valid <= 1'b0;
        end else if (!out_valid || give) begin
            out_valid <= spare_valid | take;
        end
    end

    // Clear the output data in reset, because it drives pins that must be known after reset
    always_ff @(posedge clk) begin
        if (reset) begin
            out_data <= '0;
        end else if (!out_valid || give) begin
            out_data <= spare_valid ? spare_data : in_data;
        end
    end

    // Spare entry catches the beat accepted while the output stalls
    logic spare_next;

    assign spare_next = (out_valid && !give) && (spare_valid || take);

    always_ff @(posedge clk) begin
        if (reset || clear) begin
            spare_valid <= 1'b0;
        end else begin
            spare_valid <= spare_next;
        end
    end

    always_ff @(posedge clk) begin
        if (take && out_valid && !give) begin
            spare_data <= in_data;
        end
    end

    // Ready is registered: high while the spare entry is free
    always_ff @(posedge clk) begin
        if (reset || clear) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= !spare_next;
        end
    end

endmodule
