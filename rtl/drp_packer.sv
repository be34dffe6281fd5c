// Output packer

module drp_packer (
    input  logic             clk,
    input  logic             reset,
    input  logic             reset_ports,
    input  logic             enabled,

    input  logic             bin_valid,
    input  logic [7:0][23:0] bin_sum,
    // Only bin, last_slice and set are used here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]      bin_tag,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic [1:0][15:0] config_scale,
    input  logic [1:0][4:0]  config_shift,

    output logic [127:0]     pool_data,
    output logic             pool_valid,
    output logic             pool_last,
    input  logic             pool_ready,

    output logic             bin_credit_return,
    output logic             region_done_valid,
    output logic             region_done_set,
    output logic             packer_busy
);

    // Flags kept with each bin
    typedef struct packed {
        logic set;
        logic last;
        logic final_bin;
        logic odd;
    } bin_info_t;

    // Hold the bin while its lane pairs pass the multipliers
    // Bins arrive at least four cycles apart, one per four samples, so the four pairs of a bin
    // are done before the next bin comes. The held sums shift down one pair a cycle.
    logic             active;
    logic [1:0]       pair;
    logic             bin_final;
    logic [7:0][23:0] held_sum;
    logic [15:0]      held_scale;
    logic [4:0]       held_shift;
    bin_info_t        held_info;

    assign bin_final = (bin_tag[5:0] == 6'd48);

    always_ff @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            pair <= 2'd0;
        end else if (bin_valid) begin
            active <= 1'b1;
            pair <= 2'd0;
        end else if (active) begin
            active <= (pair != 2'd3);
            pair <= pair + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (bin_valid) begin
            held_sum <= bin_sum;
            held_scale <= config_scale[bin_tag[11]];
            held_shift <= config_shift[bin_tag[11]];
            held_info.set <= bin_tag[11];
            held_info.last <= bin_tag[10] & bin_final;
            held_info.final_bin <= bin_final;
            held_info.odd <= bin_tag[0];
        end else if (active) begin
            held_sum[5:0] <= held_sum[7:2];
        end
    end

    // Multiply with the rounding bit, ending in carry-save form
    // The shift and the bin's flags travel with the pair, because the next bin may load the
    // held registers while this one is still in the later stages.
    logic [40:0]      half;
    logic [1:0][40:0] partial_sum;
    logic [1:0][40:0] partial_carry;

    assign half = (41'd1 << held_shift) >> 1;

    for (genvar k = 0; k < 2; k++) begin : g_multiply
        drp_packer_multiply u_multiply (
            .value (held_sum[k]),
            .scale (held_scale),
            .addend(half),
            .sum   (partial_sum[k]),
            .carry (partial_carry[k])
        );
    end

    logic             product_valid;
    logic [1:0]       product_pair;
    logic [4:0]       product_shift;
    bin_info_t        product_info;
    logic [1:0][40:0] product_sum;
    logic [1:0][40:0] product_carry;

    always_ff @(posedge clk) begin
        if (reset) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= active;
        end
    end

    always_ff @(posedge clk) begin
        product_sum <= partial_sum;
        product_carry <= partial_carry;
        product_pair <= pair;
        product_shift <= held_shift;
        product_info <= held_info;
    end

    // Resolve the carries
    logic               rounded_valid;
    logic [1:0]         rounded_pair;
    logic [4:0]         rounded_shift;
    bin_info_t          rounded_info;
    logic [1:0][40:0]   rounded;

    always_ff @(posedge clk) begin
        if (reset) begin
            rounded_valid <= 1'b0;
        end else begin
            rounded_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
            rounded[k] <= product_sum[k] + product_carry[k];
        end
        rounded_pair <= product_pair;
        rounded_shift <= product_shift;
        rounded_info <= product_info;
    end

    // Shift and saturate
    // The byte is bits shift+7..shift of the rounded product. Bits from shift+7 up must all
    // match the sign, which a mask tests without a full-width shifter.
    logic [40:0]     mask;
    logic [40:0]     shifted [2];
    logic [1:0][7:0] pooled;

    assign mask = {41{1'b1}} << (6'(rounded_shift) + 6'd7);

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            shifted[k] = rounded[k] >> rounded_shift;
            if (rounded[k][40]) begin
                pooled[k] = ((~rounded[k] & mask) != 41'd0) ? 8'h80 : shifted[k][7:0];
            end else begin
                pooled[k] = ((rounded[k] & mask) != 41'd0) ? 8'h7f : shifted[k][7:0];
            end
        end
    end

    // Assemble the bin
    logic [5:0][7:0] assembled;
    logic            push;

    always_ff @(posedge clk) begin
        if (rounded_valid) begin
            case (rounded_pair)
                2'd0: assembled[1:0] <= pooled;
                2'd1: assembled[3:2] <= pooled;
                default: assembled[5:4] <= pooled;
            endcase
        end
    end

    assign push = rounded_valid & (rounded_pair == 2'd3);

    // Bin FIFO
    logic [7:0][63:0] fifo_data;
    bin_info_t [7:0]  fifo_info;
    logic [2:0]       write_pointer;
    logic [2:0]       read_pointer;
    logic [3:0]       count;
    logic             pop;

    always_ff @(posedge clk) begin
        if (push) begin
            fifo_data[write_pointer] <= {pooled, assembled};
            fifo_info[write_pointer] <= rounded_info;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            write_pointer <= write_pointer + 3'(push);
            read_pointer <= read_pointer + 3'(pop);
            count <= count + 4'(push) - 4'(pop);
        end
    end

    // Pair bins into beats
    logic        head_valid;
    logic [63:0] head_data;
    bin_info_t   head_info;
    logic        take_low;
    logic [63:0] low_data;
    logic        beat_valid;
    logic        beat_ready;
    logic [129:0] beat;

    assign head_valid = (count != 4'd0);
    assign head_data = fifo_data[read_pointer];
    assign head_info = fifo_info[read_pointer];

    assign take_low = head_valid & ~head_info.odd & ~head_info.final_bin;
    assign beat_valid = head_valid & (head_info.odd | head_info.final_bin);
    assign pop = take_low | (beat_valid & beat_ready);

    always_ff @(posedge clk) begin
        if (take_low) begin
            low_data <= head_data;
        end
    end

    // Bin 48 goes alone in the low half
    assign beat[63:0] = head_info.final_bin ? head_data : low_data;
    assign beat[127:64] = head_info.final_bin ? 64'd0 : head_data;
    assign beat[128] = head_info.last;
    assign beat[129] = head_info.set;

    // Pooled stream pin slice
    logic [129:0] pool_beat;

    drp_stream_slice #(
        .WIDTH(130)
    ) u_pool_slice (
        .clk      (clk),
        .reset    (reset),
        .clear    (reset_ports),
        .in_valid (beat_valid),
        .in_ready (beat_ready),
        .in_data  (beat),
        .out_valid(pool_valid),
        .out_ready(pool_ready),
        .out_data (pool_beat)
    );

    assign pool_data = pool_beat[127:0];
    assign pool_last = pool_beat[128];

    // Return a credit for each bin popped
    logic credit;

    always_ff @(posedge clk) begin
        if (reset) begin
            credit <= 1'b0;
        end else begin
            credit <= pop;
        end
    end

    // Report the region's last beat
    // The pulse is registered to keep the pool_ready pin off the long path to the front end.
    logic done;
    logic done_set;
    logic last_taken;

    assign last_taken = pool_valid & pool_ready & pool_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            done <= 1'b0;
            done_set <= 1'b0;
        end else begin
            done <= last_taken;
            if (last_taken) begin
                done_set <= pool_beat[129];
            end
        end
    end

    assign bin_credit_return = credit & enabled;
    assign region_done_valid = done & enabled;
    assign region_done_set = done_set;
    assign packer_busy = active | product_valid | rounded_valid | head_valid | pool_valid;

endmodule
