// Region stream front end

module drp_frontend (
    input  logic             clk,
    input  logic             reset,
    input  logic             reset_ports,
    input  logic             test_mode_applied,

    input  logic [63:0]      rgn_data,
    input  logic             rgn_valid,
    input  logic             rgn_last,
    output logic             rgn_ready,

    output logic             region_valid,
    input  logic             region_ready,
    output logic [45:0]      region_desc,

    output logic             offset_write_valid,
    input  logic             offset_write_ready,
    output logic [7:0]       offset_write_address,
    output logic [63:0]      offset_write_data,

    output logic [1:0][32:0] config_base,
    output logic [1:0][11:0] config_row_stride,
    output logic [1:0][19:0] config_slice_stride,
    output logic [1:0][4:0]  config_slices,
    output logic [1:0][7:0]  config_width,
    output logic [1:0][7:0]  config_height,
    output logic [1:0][15:0] config_scale,
    output logic [1:0][4:0]  config_shift,

    input  logic             slot_release_valid,
    input  logic [3:0]       slot_release_slot,
    input  logic             region_done_valid,
    input  logic             region_done_set,
    input  logic             axi_error,

    output logic             work,
    output logic             frontend_busy,
    output logic             stat_error,

    input  logic             bist_enable,
    input  logic             bist_write,
    input  logic             bist_read,
    input  logic [7:0]       bist_address,
    input  logic             bist_data,
    output logic             bist_error
);

    localparam logic [3:0] TYPE_REGION = 4'd1;
    localparam logic [3:0] TYPE_OFFSETS = 4'd2;
    localparam logic [3:0] TYPE_CONFIG = 4'd3;
    localparam int QUEUE_DEPTH = 32;
    localparam int SLOTS = 10;

    typedef enum logic [2:0] {
        HEADER,
        OFFSETS,
        CONFIG_BEAT1,
        CONFIG_BEAT2,
        CONFIG_CHECK,
        CONFIG_COMMIT,
        DISCARD
    } state_t;

    // Pin slice
    logic        beat_valid;
    logic        beat_ready;
    logic [64:0] beat;

    drp_stream_slice #(
        .WIDTH(65)
    ) u_pin_slice (
        .clk      (clk),
        .reset    (reset),
        .clear    (reset_ports),
        .in_valid (rgn_valid),
        .in_ready (rgn_ready),
        .in_data  ({rgn_last, rgn_data}),
        .out_valid(beat_valid),
        .out_ready(beat_ready),
        .out_data (beat)
    );

    // Beat fields
    logic [63:0] beat_data;
    logic        beat_last;
    logic [3:0]  beat_type;
    logic [3:0]  region_slot;
    logic        region_set;
    logic [3:0]  offset_slot;
    logic        config_set;

    assign beat_data = beat[63:0];
    assign beat_last = beat[64];
    assign beat_type = beat_data[63:60];
    assign region_slot = beat_data[43:40];
    assign region_set = beat_data[44];
    assign offset_slot = beat_data[3:0];
    assign config_set = beat_data[0];

    // Use counts of sets and offset slots
    logic [1:0][6:0]       set_count;
    logic [1:0][6:0]       set_count_next;
    logic [SLOTS-1:0][6:0] slot_count;
    logic [1:0]            set_in_use;
    logic [15:0]           slot_in_use;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            set_in_use[s] = (set_count[s] != 7'd0);
        end
        slot_in_use = '0;
        for (int s = 0; s < SLOTS; s++) begin
            slot_in_use[s] = (slot_count[s] != 7'd0);
        end
    end

    // Region queue pointers and head
    logic        enqueue_valid;
    logic [45:0] enqueue_desc;
    logic [5:0]  queue_count;
    logic [4:0]  write_pointer;
    logic [4:0]  read_pointer;
    logic        read_pending;
    logic        head_valid;
    logic [45:0] head_desc;
    logic        queue_read;
    logic        queue_write;
    logic        queue_space;
    logic [45:0] queue_read_data;

    assign queue_read = (queue_count != 6'd0) && !head_valid && !read_pending;
    assign queue_write = enqueue_valid && !queue_read;
    assign queue_space = (!enqueue_valid || queue_write) && ((7'(queue_count) + 7'(enqueue_valid)) < 7'(QUEUE_DEPTH));

    // Decoder
    state_t     state;
    state_t     state_next;
    logic       offset_clear;
    logic       beat_take;
    logic       packet_error;
    logic       region_accept;
    logic       offset_start;
    logic       offset_accept;
    logic       config_start;
    logic       config_first_beat;
    logic [4:0] beat_count;
    logic       config_target;
    logic       strides_ok;

    // Hold new beats while an offset word waits, so a region never overtakes its offsets
    assign offset_clear = !offset_write_valid || offset_write_ready;

    always_comb begin
        case (state)
            HEADER: begin
                case (beat_type)
                    TYPE_REGION: beat_ready = offset_clear && (!beat_last || region_slot >= 4'(SLOTS) || queue_space);
                    TYPE_OFFSETS: beat_ready = offset_clear && (beat_last || !slot_in_use[offset_slot]);
                    TYPE_CONFIG: beat_ready = offset_clear && (beat_last || !set_in_use[config_set]);
                    default: beat_ready = offset_clear;
                endcase
            end
            OFFSETS: beat_ready = offset_clear;
            CONFIG_BEAT2: beat_ready = !beat_last;
            CONFIG_CHECK: beat_ready = 1'b0;
            default: beat_ready = 1'b1;
        endcase
    end

    assign beat_take = beat_valid && beat_ready;

    always_comb begin
        state_next = state;
        packet_error = 1'b0;
        region_accept = 1'b0;
        offset_start = 1'b0;
        offset_accept = 1'b0;
        config_start = 1'b0;
        config_first_beat = 1'b0;
        case (state)
            HEADER: begin
                if (beat_take) begin
                    case (beat_type)
                        TYPE_REGION: begin
                            if (!beat_last) begin
                                packet_error = 1'b1;
                                state_next = DISCARD;
                            end else if (region_slot >= 4'(SLOTS)) begin
                                packet_error = 1'b1;
                            end else begin
                                region_accept = 1'b1;
                            end
                        end
                        TYPE_OFFSETS: begin
                            if (beat_last) begin
                                packet_error = 1'b1;
                            end else if (offset_slot >= 4'(SLOTS)) begin
                                packet_error = 1'b1;
                                state_next = DISCARD;
                            end else begin
                                offset_start = 1'b1;
                                state_next = OFFSETS;
                            end
                        end
                        TYPE_CONFIG: begin
                            if (beat_last) begin
                                packet_error = 1'b1;
                            end else begin
                                config_start = 1'b1;
                                state_next = CONFIG_BEAT1;
                            end
                        end
                        default: begin
                            packet_error = 1'b1;
                            if (!beat_last) begin
                                state_next = DISCARD;
                            end
                        end
                    endcase
                end
            end

            OFFSETS: begin
                if (beat_take) begin
                    offset_accept = 1'b1;
                    if (beat_count == 5'd24) begin
                        packet_error = !beat_last;
                        state_next = beat_last ? HEADER : DISCARD;
                    end else if (beat_last) begin
                        packet_error = 1'b1;
                        state_next = HEADER;
                    end
                end
            end

            CONFIG_BEAT1: begin
                if (beat_take) begin
                    config_first_beat = 1'b1;
                    if (beat_last) begin
                        packet_error = 1'b1;
                        state_next = HEADER;
                    end else begin
                        state_next = CONFIG_BEAT2;
                    end
                end
            end

            // Leave a good second beat in the slice until the strides are checked
            CONFIG_BEAT2: begin
                if (beat_take) begin
                    packet_error = 1'b1;
                    state_next = DISCARD;
                end else if (beat_valid) begin
                    state_next = CONFIG_CHECK;
                end
            end

            CONFIG_CHECK: begin
                state_next = CONFIG_COMMIT;
            end

            CONFIG_COMMIT: begin
                packet_error = !strides_ok;
                state_next = HEADER;
            end

            default: begin
                if (beat_take && beat_last) begin
                    state_next = HEADER;
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= HEADER;
        end else begin
            state <= state_next;
        end
    end

    // Offset words, slot x 25 + k
    logic [7:0] offset_address;

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_count <= 5'd0;
        end else if (offset_start) begin
            beat_count <= 5'd0;
        end else if (offset_accept) begin
            beat_count <= beat_count + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (offset_start) begin
            offset_address <= 8'(offset_slot) * 8'd25;
        end else if (offset_accept) begin
            offset_address <= offset_address + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            offset_write_valid <= 1'b0;
        end else if (offset_accept) begin
            offset_write_valid <= 1'b1;
        end else if (offset_write_ready) begin
            offset_write_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (offset_accept) begin
            offset_write_address <= offset_address;
            offset_write_data <= beat_data;
        end
    end

    // Configuration staging and stride check
    logic [32:0] staged_base;
    logic [11:0] staged_row_stride;
    logic [4:0]  staged_slices;
    logic [4:0]  staged_shift;
    logic [8:0]  map_height;
    logic [20:0] slice_minimum;

    always_ff @(posedge clk) begin
        if (config_start) begin
            config_target <= config_set;
        end
    end

    always_ff @(posedge clk) begin
        if (config_first_beat) begin
            staged_base <= beat_data[32:0];
            staged_row_stride <= beat_data[44:33];
            staged_slices <= beat_data[49:45];
            staged_shift <= beat_data[54:50];
        end
    end

    assign map_height = 9'(beat_data[35:28]) + 9'd1;
    assign slice_minimum = 21'(map_height) * 21'(staged_row_stride);

    always_ff @(posedge clk) begin
        if (state == CONFIG_CHECK) begin
            strides_ok <= (staged_row_stride > 12'(beat_data[27:24])) && (21'(beat_data[19:0]) >= slice_minimum);
        end
    end

    // Write a set from the staged first beat and the second beat still in the slice
    always_ff @(posedge clk) begin
        if (reset) begin
            config_base <= '0;
            config_row_stride <= '0;
            config_slice_stride <= '0;
            config_slices <= '0;
            config_width <= '0;
            config_height <= '0;
            config_scale <= '0;
            config_shift <= '0;
        end else if (state == CONFIG_COMMIT && strides_ok) begin
            config_base[config_target] <= staged_base;
            config_row_stride[config_target] <= staged_row_stride;
            config_slices[config_target] <= staged_slices;
            config_shift[config_target] <= staged_shift;
            config_slice_stride[config_target] <= beat_data[19:0];
            config_width[config_target] <= beat_data[27:20];
            config_height[config_target] <= beat_data[35:28];
            config_scale[config_target] <= beat_data[51:36];
        end
    end

    // Count the uses of sets and slots
    always_comb begin
        for (int s = 0; s < 2; s++) begin
            set_count_next[s] = set_count[s];
            if (region_accept && region_set == 1'(s)) begin
                set_count_next[s] = set_count_next[s] + 7'd1;
            end
            if (region_done_valid && region_done_set == 1'(s)) begin
                set_count_next[s] = set_count_next[s] - 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            set_count <= '0;
            work <= 1'b0;
        end else begin
            set_count <= set_count_next;
            work <= (set_count_next[0] != 7'd0) || (set_count_next[1] != 7'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_count <= '0;
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                if (region_accept && region_slot == 4'(s)) begin
                    if (!(slot_release_valid && slot_release_slot == 4'(s))) begin
                        slot_count[s] <= slot_count[s] + 7'd1;
                    end
                end else if (slot_release_valid && slot_release_slot == 4'(s)) begin
                    slot_count[s] <= slot_count[s] - 7'd1;
                end
            end
        end
    end

    // Enqueue register, written into the macro in a cycle without a read
    always_ff @(posedge clk) begin
        if (reset) begin
            enqueue_valid <= 1'b0;
        end else if (region_accept) begin
            enqueue_valid <= 1'b1;
        end else if (queue_write) begin
            enqueue_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (region_accept) begin
            enqueue_desc <= beat_data[45:0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_count <= 6'd0;
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            read_pending <= 1'b0;
        end else begin
            queue_count <= queue_count + 6'(queue_write) - 6'(queue_read);
            write_pointer <= write_pointer + 5'(queue_write);
            read_pointer <= read_pointer + 5'(queue_read);
            read_pending <= queue_read;
        end
    end

    // Queue macro
    sram_32x46 u_queue_ram (
        .clk              (clk),
        .reset            (reset),
        .test_mode_applied(test_mode_applied),
        .enable           (queue_read || queue_write),
        .write            (queue_write),
        .address          (queue_read ? read_pointer : write_pointer),
        .write_data       (enqueue_desc),
        .read_data        (queue_read_data),
        .bist_enable      (bist_enable),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_address     (bist_address),
        .bist_data        (bist_data),
        .bist_error       (bist_error)
    );

    // Head register
    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
        end else if (read_pending) begin
            head_valid <= 1'b1;
        end else if (region_ready) begin
            head_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            head_desc <= queue_read_data;
        end
    end

    assign region_valid = head_valid;
    assign region_desc = head_desc;

    // Status
    always_ff @(posedge clk) begin
        if (reset) begin
            frontend_busy <= 1'b0;
            stat_error <= 1'b0;
        end else begin
            frontend_busy <= (rgn_valid && rgn_ready) || beat_valid || (state != HEADER) || offset_write_valid || enqueue_valid;
            stat_error <= stat_error || packet_error || axi_error;
        end
    end

endmodule
