// Sample pass generator

module drp_coordgen_pass (
    input  logic             clk,
    input  logic             reset,
    input  logic             enabled,
    input  logic [1:0][7:0]  config_width,
    input  logic [1:0][7:0]  config_height,

    input  logic             pass_valid,
    output logic             pass_ready,
    input  logic [44:0]      pass_desc,
    input  logic [3:0]       pass_tx_lo,
    input  logic [3:0]       pass_ty_lo,
    input  logic [4:0]       pass_nx,
    input  logic [5:0]       pass_group,
    input  logic [2:0]       pass_slot_first,
    input  logic             pass_first_group,
    input  logic             pass_last_group,
    input  logic             pass_last_slice,
    input  logic             pass_release,

    output logic             read_request,
    output logic [7:0]       read_address,
    input  logic [63:0]      read_data,

    output logic             sample_valid,
    input  logic             sample_ready,
    output logic [3:0]       sample_tap_enable,
    output logic [3:0][2:0]  sample_tap_slot,
    output logic [3:0][3:0]  sample_tap_row,
    output logic [3:0][2:0]  sample_tap_bank,
    output logic [3:0][7:0]  sample_tap_word,
    output logic [3:0][8:0]  sample_weight,
    output logic [11:0]      sample_tag,
    output logic             sample_pass_end,

    output logic             slot_release_valid,
    output logic [3:0]       slot_release_slot,
    output logic             busy
);

    // Hold the waiting pass
    logic             next_valid;
    logic [14:0]      next_start_x;
    logic [14:0]      next_start_y;
    logic [7:0]       next_bin_w;
    logic [7:0]       next_bin_h;
    logic [10:0]      next_scale_x;
    logic [10:0]      next_scale_y;
    logic             next_set;
    logic [3:0]       next_slot;
    logic [7:0]       next_base;
    logic [3:0]       next_tx_lo;
    logic [3:0]       next_ty_lo;
    logic [4:0]       next_nx;
    logic [5:0]       next_group;
    logic [2:0]       next_slot_first;
    logic [2:0]       next_flags;
    logic             next_release;

    // Hold the running pass
    logic             run_valid;
    logic [14:0]      run_start_x;
    logic [7:0]       run_bin_w;
    logic [7:0]       run_bin_h;
    logic [10:0]      run_scale_x;
    logic [10:0]      run_scale_y;
    logic             run_set;
    logic [3:0]       run_slot;
    logic [7:0]       run_base;
    logic [3:0]       run_tx_lo;
    logic [3:0]       run_ty_lo;
    logic [4:0]       run_nx;
    logic [5:0]       run_group;
    logic [2:0]       run_slot_first;
    logic [2:0]       run_flags;
    logic             run_release;

    logic             take_pass;
    logic             promote;
    logic             advance;
    logic             issue;
    logic             last_sample;
    logic             finish;
    logic             bin_done;

    assign pass_ready = enabled & ~next_valid;
    assign take_pass = pass_valid & pass_ready;
    assign promote = next_valid & (~run_valid | finish);

    // Accept a pass request
    always_ff @(posedge clk) begin
        if (reset) begin
            next_valid <= 1'b0;
        end else begin
            next_valid <= take_pass | (next_valid & ~promote);
        end
    end

    always_ff @(posedge clk) begin
        if (take_pass) begin
            next_start_x <= {1'b0, pass_desc[11:0], 2'b00} + {7'd0, pass_desc[31:24]};
            next_start_y <= {1'b0, pass_desc[23:12], 2'b00} + {7'd0, pass_desc[39:32]};
            next_bin_w <= pass_desc[31:24];
            next_bin_h <= pass_desc[39:32];
            next_scale_x <= {pass_desc[31:24], 3'b000} - {3'b000, pass_desc[31:24]};
            next_scale_y <= {pass_desc[39:32], 3'b000} - {3'b000, pass_desc[39:32]};
            next_slot <= pass_desc[43:40];
            next_base <= {pass_desc[43:40], 4'b0000} + {1'b0, pass_desc[43:40], 3'b000} + {4'b0000, pass_desc[43:40]};
            next_set <= pass_desc[44];
            next_tx_lo <= pass_tx_lo;
            next_ty_lo <= pass_ty_lo;
            next_nx <= pass_nx;
            next_group <= pass_group;
            next_slot_first <= pass_slot_first;
            next_flags <= {pass_last_slice, pass_last_group, pass_first_group};
            next_release <= pass_release;
        end
    end

    // Promote the waiting pass when the running one issues its last sample
    always_ff @(posedge clk) begin
        if (reset) begin
            run_valid <= 1'b0;
        end else if (promote) begin
            run_valid <= 1'b1;
        end else if (finish) begin
            run_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (promote) begin
            run_start_x <= next_start_x;
            run_bin_w <= next_bin_w;
            run_bin_h <= next_bin_h;
            run_scale_x <= next_scale_x;
            run_scale_y <= next_scale_y;
            run_slot <= next_slot;
            run_base <= next_base;
            run_set <= next_set;
            run_tx_lo <= next_tx_lo;
            run_ty_lo <= next_ty_lo;
            run_nx <= next_nx;
            run_group <= next_group;
            run_slot_first <= next_slot_first;
            run_flags <= next_flags;
            run_release <= next_release;
        end
    end

    // Prefetch offset words
    // Once every word of the running pass is read, the fetcher moves on to the waiting
    // pass (fetch_ahead), so its first bins are queued before the running pass ends.
    logic             fetch_ahead;
    logic [4:0]       fetch_word;
    logic             fetch_last;
    logic             target_valid;
    logic [7:0]       target_base;
    logic             target_release;
    logic [3:0]       target_slot;
    logic             read_pending;
    logic             read_last;
    logic [1:0]       bin_count;
    logic             room;

    assign target_valid = fetch_ahead ? next_valid : run_valid;
    assign target_base = fetch_ahead ? next_base : run_base;
    assign target_release = fetch_ahead ? next_release : run_release;
    assign target_slot = fetch_ahead ? next_slot : run_slot;
    assign room = ~read_pending & ~bin_count[1];
    assign read_request = target_valid & room;
    assign read_address = target_base + {3'b000, fetch_word};
    assign fetch_last = read_request & (fetch_word == 5'd24);

    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_ahead <= 1'b1;
            fetch_word <= 5'd0;
            read_pending <= 1'b0;
            read_last <= 1'b0;
        end else begin
            read_pending <= read_request;
            read_last <= fetch_last;
            if (promote) begin
                fetch_ahead <= 1'b0;
            end else if (fetch_last) begin
                fetch_ahead <= 1'b1;
            end
            if (fetch_last) begin
                fetch_word <= 5'd0;
            end else if (read_request) begin
                fetch_word <= fetch_word + 5'd1;
            end
        end
    end

    // Release the offset slot after the last read of the region
    logic             release_pulse;

    always_ff @(posedge clk) begin
        if (reset) begin
            release_pulse <= 1'b0;
            slot_release_slot <= 4'd0;
        end else begin
            release_pulse <= fetch_last & target_release;
            if (fetch_last) begin
                slot_release_slot <= target_slot;
            end
        end
    end

    assign slot_release_valid = release_pulse & enabled;

    // Queue bins for the multipliers
    // A word fills two entries, and word 24 only one because there is no bin 49.
    // Both outcomes of a pop are formed from registers and bin_done selects last,
    // because bin_done carries the late ready of the output slice.
    logic [2:0][31:0] bin_queue;
    logic [1:0]       added;
    logic [1:0]       popped_count;

    assign added = read_pending ? (read_last ? 2'd1 : 2'd2) : 2'd0;
    assign popped_count = bin_count - 2'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            bin_count <= 2'd0;
        end else if (bin_done) begin
            bin_count <= popped_count + added;
        end else begin
            bin_count <= bin_count + added;
        end
    end

    for (genvar e = 0; e < 3; e++) begin : g_bin
        logic [31:0] shifted;
        logic        low_kept;
        logic        high_kept;
        logic        low_popped;
        logic        high_popped;
        logic [31:0] kept_value;
        logic [31:0] popped_value;

        if (e < 2) begin : g_shift
            assign shifted = bin_queue[e + 1];
        end else begin : g_top
            assign shifted = bin_queue[e];
        end

        assign low_kept = read_pending & (bin_count == 2'(e));
        assign high_kept = read_pending & (bin_count + 2'd1 == 2'(e));
        assign low_popped = read_pending & (popped_count == 2'(e));
        assign high_popped = read_pending & (bin_count == 2'(e));
        assign kept_value = low_kept ? read_data[31:0] : (high_kept ? read_data[63:32] : bin_queue[e]);
        assign popped_value = low_popped ? read_data[31:0] : (high_popped ? read_data[63:32] : shifted);

        always_ff @(posedge clk) begin
            bin_queue[e] <= bin_done ? popped_value : kept_value;
        end
    end

    // Count samples and bins
    logic [5:0]       bin;
    logic [1:0]       index;
    logic [2:0]       column;
    logic [2:0]       row;
    logic [1:0][14:0] origin_x;
    logic [1:0][14:0] origin_y;
    logic             issue_ready;
    logic             wrap;

    assign issue_ready = run_valid & (bin_count != 2'd0);
    assign issue = advance & issue_ready;
    assign bin_done = issue & (index == 2'd3);
    assign last_sample = (bin == 6'd48) & (index == 2'd3);
    assign finish = issue & last_sample;
    assign wrap = (column == 3'd6);

    always_ff @(posedge clk) begin
        if (reset) begin
            bin <= 6'd0;
            index <= 2'd0;
            column <= 3'd0;
            row <= 3'd0;
        end else if (issue) begin
            index <= index + 2'd1;
            if (index == 2'd3) begin
                bin <= last_sample ? 6'd0 : bin + 6'd1;
                column <= wrap ? 3'd0 : column + 3'd1;
                if (wrap) begin
                    row <= last_sample ? 3'd0 : row + 3'd1;
                end
            end
        end
    end

    // Step the bin origins of sample column 0 and row 0
    // The origins load from the waiting pass while no pass runs, so they are ready at promotion.
    always_ff @(posedge clk) begin
        if (!run_valid) begin
            origin_x[0] <= next_start_x;
            origin_y[0] <= next_start_y;
        end else if (bin_done) begin
            if (last_sample) begin
                origin_x[0] <= next_start_x;
                origin_y[0] <= next_start_y;
            end else if (wrap) begin
                origin_x[0] <= run_start_x;
                origin_y[0] <= origin_y[0] + {5'd0, run_bin_h, 2'b00};
            end else begin
                origin_x[0] <= origin_x[0] + {5'd0, run_bin_w, 2'b00};
            end
        end
    end

    // Follow with the origins of sample column 1 and row 1
    // These lag column 0 and row 0 by a cycle, which is safe because sample 0 of every bin
    // uses column 0 and row 0 and comes at least a cycle before any sample that uses the others.
    always_ff @(posedge clk) begin
        origin_x[1] <= origin_x[0] + {6'd0, run_bin_w, 1'b0};
        origin_y[1] <= origin_y[0] + {6'd0, run_bin_h, 1'b0};
    end

    // Stage 1: form the sample position in carry-save form
    logic [28:0]      product_sum_x;
    logic [28:0]      product_carry_x;
    logic [28:0]      product_sum_y;
    logic [28:0]      product_carry_y;

    drp_coordgen_product u_product_x (
        .offset(bin_queue[0][15:0]),
        .scale (run_scale_x),
        .origin(origin_x[index[0]]),
        .sum   (product_sum_x),
        .carry (product_carry_x)
    );

    drp_coordgen_product u_product_y (
        .offset(bin_queue[0][31:16]),
        .scale (run_scale_y),
        .origin(origin_y[index[1]]),
        .sum   (product_sum_y),
        .carry (product_carry_y)
    );

    logic             s1_valid;
    logic [28:0]      s1_sum_x;
    logic [28:0]      s1_carry_x;
    logic [28:0]      s1_sum_y;
    logic [28:0]      s1_carry_y;
    logic [3:0]       s1_tx_lo;
    logic [3:0]       s1_ty_lo;
    logic [4:0]       s1_nx;
    logic [5:0]       s1_group;
    logic [2:0]       s1_slot_first;
    logic [11:0]      s1_tag;
    logic             s1_end;

    always_ff @(posedge clk) begin
        if (reset) begin
            s1_valid <= 1'b0;
        end else if (advance) begin
            s1_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            s1_sum_x <= product_sum_x;
            s1_carry_x <= product_carry_x;
            s1_sum_y <= product_sum_y;
            s1_carry_y <= product_carry_y;
            s1_tx_lo <= run_tx_lo;
            s1_ty_lo <= run_ty_lo;
            s1_nx <= run_nx;
            s1_group <= run_group;
            s1_slot_first <= run_slot_first;
            s1_tag <= {run_set, run_flags, index, bin};
            s1_end <= last_sample;
        end
    end

    // Stage 2: resolve the position in 1/16 pixel in two halves
    logic             low_carry_x;
    logic             low_carry_y;
    logic [13:0]      upper_x;
    logic [13:0]      upper_y;
    logic [13:0]      upper_plus_one_x;
    logic [13:0]      upper_plus_one_y;

    drp_coordgen_resolve #(
        .LOW(15)
    ) u_resolve_x (
        .sum           (s1_sum_x),
        .carry         (s1_carry_x),
        .low_carry     (low_carry_x),
        .upper         (upper_x),
        .upper_plus_one(upper_plus_one_x)
    );

    drp_coordgen_resolve #(
        .LOW(15)
    ) u_resolve_y (
        .sum           (s1_sum_y),
        .carry         (s1_carry_y),
        .low_carry     (low_carry_y),
        .upper         (upper_y),
        .upper_plus_one(upper_plus_one_y)
    );

    logic             s2_valid;
    logic             s2_low_carry_x;
    logic             s2_low_carry_y;
    logic [1:0][13:0] s2_upper_x;
    logic [1:0][13:0] s2_upper_y;
    logic [3:0]       s2_tx_lo;
    logic [3:0]       s2_ty_lo;
    logic [4:0]       s2_nx;
    logic [5:0]       s2_group;
    logic [2:0]       s2_slot_first;
    logic [11:0]      s2_tag;
    logic             s2_end;

    always_ff @(posedge clk) begin
        if (reset) begin
            s2_valid <= 1'b0;
        end else if (advance) begin
            s2_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            s2_low_carry_x <= low_carry_x;
            s2_low_carry_y <= low_carry_y;
            s2_upper_x <= {upper_plus_one_x, upper_x};
            s2_upper_y <= {upper_plus_one_y, upper_y};
            s2_tx_lo <= s1_tx_lo;
            s2_ty_lo <= s1_ty_lo;
            s2_nx <= s1_nx;
            s2_group <= s1_group;
            s2_slot_first <= s1_slot_first;
            s2_tag <= s1_tag;
            s2_end <= s1_end;
        end
    end

    // Stage 3: check the taps against the map and find their tile offsets
    // The second tap column and row come from the first without a full increment.
    logic [13:0]      position_x;
    logic [13:0]      position_y;
    logic [9:0]       tap_x;
    logic [9:0]       tap_y;
    logic [3:0]       fraction_x;
    logic [3:0]       fraction_y;
    logic [7:0]       width;
    logic [7:0]       height;
    logic             x_carry;
    logic             y_carry;

    assign position_x = s2_low_carry_x ? s2_upper_x[1] : s2_upper_x[0];
    assign position_y = s2_low_carry_y ? s2_upper_y[1] : s2_upper_y[0];
    assign tap_x = position_x[13:4];
    assign tap_y = position_y[13:4];
    assign fraction_x = position_x[3:0];
    assign fraction_y = position_y[3:0];
    assign x_carry = (tap_x[3:0] == 4'hf);
    assign y_carry = (tap_y[3:0] == 4'hf);
    assign width = config_width[s2_tag[11]];
    assign height = config_height[s2_tag[11]];

    logic             s3_valid;
    logic [1:0][3:0]  s3_x_low;
    logic [1:0][3:0]  s3_y_low;
    logic [1:0]       s3_x_inside;
    logic [1:0]       s3_y_inside;
    logic [1:0][3:0]  s3_tile_x;
    logic [1:0][3:0]  s3_tile_y;
    logic [3:0]       s3_fraction_x;
    logic [3:0]       s3_fraction_y;
    logic [7:0]       s3_fraction_product;
    logic [4:0]       s3_fraction_rest;
    logic [4:0]       s3_nx;
    logic [5:0]       s3_group;
    logic [2:0]       s3_slot_first;
    logic [11:0]      s3_tag;
    logic             s3_end;

    always_ff @(posedge clk) begin
        if (reset) begin
            s3_valid <= 1'b0;
        end else if (advance) begin
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            s3_x_low <= {tap_x[3:0] + 4'd1, tap_x[3:0]};
            s3_y_low <= {tap_y[3:0] + 4'd1, tap_y[3:0]};
            s3_x_inside[0] <= ~tap_x[9] & (tap_x[8:0] <= {1'b0, width});
            s3_x_inside[1] <= (tap_x == 10'h3ff) | (~tap_x[9] & (tap_x[8:0] < {1'b0, width}));
            s3_y_inside[0] <= ~tap_y[9] & (tap_y[8:0] <= {1'b0, height});
            s3_y_inside[1] <= (tap_y == 10'h3ff) | (~tap_y[9] & (tap_y[8:0] < {1'b0, height}));
            s3_tile_x[0] <= tap_x[7:4] - s2_tx_lo;
            s3_tile_x[1] <= tap_x[7:4] - s2_tx_lo + {3'd0, x_carry};
            s3_tile_y[0] <= tap_y[7:4] - s2_ty_lo;
            s3_tile_y[1] <= tap_y[7:4] - s2_ty_lo + {3'd0, y_carry};
            s3_fraction_x <= fraction_x;
            s3_fraction_y <= fraction_y;
            s3_fraction_product <= fraction_x * fraction_y;
            s3_fraction_rest <= 5'd16 - {1'b0, fraction_x} - {1'b0, fraction_y};
            s3_nx <= s2_nx;
            s3_group <= s2_group;
            s3_slot_first <= s2_slot_first;
            s3_tag <= s2_tag;
            s3_end <= s2_end;
        end
    end

    // Stage 4: find the first tile index of each tap row and the weights
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0][8:0]  row_start;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [8:0]       fraction_x16;
    logic [8:0]       fraction_y16;
    logic [3:0][8:0]  tap_weight;

    assign row_start[0] = s3_tile_y[0] * s3_nx;
    assign row_start[1] = s3_tile_y[1] * s3_nx;

    // Share one 4x4 product across the four weights
    // Weight 0 is 256 - 16 fx - 16 fy + fx fy, with the first three terms formed in stage 3.
    assign fraction_x16 = {1'b0, s3_fraction_x, 4'b0000};
    assign fraction_y16 = {1'b0, s3_fraction_y, 4'b0000};
    assign tap_weight[0] = {s3_fraction_rest, 4'b0000} + {1'b0, s3_fraction_product};
    assign tap_weight[1] = fraction_x16 - {1'b0, s3_fraction_product};
    assign tap_weight[2] = fraction_y16 - {1'b0, s3_fraction_product};
    assign tap_weight[3] = {1'b0, s3_fraction_product};

    logic             s4_valid;
    logic [1:0][3:0]  s4_x_low;
    logic [1:0][3:0]  s4_y_low;
    logic [1:0]       s4_x_inside;
    logic [1:0]       s4_y_inside;
    logic [1:0][3:0]  s4_tile_x;
    logic [1:0][7:0]  s4_row_start;
    logic [3:0][8:0]  s4_weight;
    logic [5:0]       s4_group;
    logic [2:0]       s4_slot_first;
    logic [11:0]      s4_tag;
    logic             s4_end;

    always_ff @(posedge clk) begin
        if (reset) begin
            s4_valid <= 1'b0;
        end else if (advance) begin
            s4_valid <= s3_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            s4_x_low <= s3_x_low;
            s4_y_low <= s3_y_low;
            s4_x_inside <= s3_x_inside;
            s4_y_inside <= s3_y_inside;
            s4_tile_x <= s3_tile_x;
            s4_row_start <= {row_start[1][7:0], row_start[0][7:0]};
            s4_weight <= tap_weight;
            s4_group <= s3_group;
            s4_slot_first <= s3_slot_first;
            s4_tag <= s3_tag;
            s4_end <= s3_end;
        end
    end

    // Match each tap's tile against the pass group
    logic [3:0][7:0]  tile_index;
    logic [3:0]       tap_enable;
    logic [3:0][2:0]  tap_slot;
    logic [3:0][8:0]  weight_out;

    for (genvar t = 0; t < 4; t++) begin : g_tap
        assign tile_index[t] = s4_row_start[t / 2] + {4'b0000, s4_tile_x[t % 2]};
        assign tap_enable[t] = s4_x_inside[t % 2] & s4_y_inside[t / 2] & (tile_index[t][7:2] == s4_group);
        assign tap_slot[t] = s4_slot_first + {1'b0, tile_index[t][1:0]};
        assign weight_out[t] = tap_enable[t] ? s4_weight[t] : 9'd0;
    end

    // Register the sample in the output slice
    // Bank and word are rewirings of slot, row and column, so only those are held.
    localparam int SAMPLE_WIDTH = 81;

    logic [SAMPLE_WIDTH-1:0] sample_in;
    logic [SAMPLE_WIDTH-1:0] sample_out;
    logic                    sample_out_valid;
    logic [1:0][3:0]         out_x_low;
    logic [1:0][3:0]         out_y_low;

    assign sample_in = {s4_end, s4_tag, weight_out, tap_slot, tap_enable, s4_y_low, s4_x_low};

    drp_stream_slice #(
        .WIDTH(SAMPLE_WIDTH)
    ) u_sample_slice (
        .clk      (clk),
        .reset    (reset),
        .clear    (1'b0),
        .in_valid (s4_valid),
        .in_ready (advance),
        .in_data  (sample_in),
        .out_valid(sample_out_valid),
        .out_ready(sample_ready),
        .out_data (sample_out)
    );

    assign out_x_low = sample_out[7:0];
    assign out_y_low = sample_out[15:8];
    assign sample_tap_enable = sample_out[19:16];
    assign sample_tap_slot = sample_out[31:20];
    assign sample_weight = sample_out[67:32];
    assign sample_tag = sample_out[79:68];
    assign sample_pass_end = sample_out[80];
    assign sample_valid = sample_out_valid & enabled;

    for (genvar t = 0; t < 4; t++) begin : g_address
        assign sample_tap_row[t] = out_y_low[t / 2];
        assign sample_tap_bank[t] = {out_y_low[t / 2][0], out_x_low[t % 2][0], sample_tap_slot[t][2]};
        assign sample_tap_word[t] = {sample_tap_slot[t][1:0], out_y_low[t / 2][3:1], out_x_low[t % 2][3:1]};
    end

    assign busy = next_valid | run_valid | s1_valid | s2_valid | s3_valid | s4_valid | sample_out_valid;

endmodule
