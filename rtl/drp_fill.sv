// Tile fill engine

module drp_fill (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_ports,
    input  logic         enabled,

    input  logic         tile_valid,
    output logic         tile_ready,
    input  logic [2:0]   tile_slot,
    // Tile addresses are 128-byte aligned
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [39:0]  tile_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [4:0]   tile_rows,
    input  logic [11:0]  tile_row_stride,

    output logic         beat_valid,
    output logic [2:0]   beat_slot,
    output logic [3:0]   beat_row,
    output logic [2:0]   beat_index,
    output logic [127:0] beat_data,
    input  logic         beat_grant,

    output logic         row_landed_valid,
    output logic [2:0]   row_landed_slot,
    output logic         axi_error,
    output logic         fill_busy,

    output logic [39:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    input  logic [127:0] m_axi_rdata,
    // Bit 1 alone tells SLVERR and DECERR from OKAY and EXOKAY
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   m_axi_rresp,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         m_axi_rlast,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready
);

    // Burst generator
    logic [32:0]  burst_block;
    logic [11:0]  burst_stride;
    logic [4:0]   burst_rows_left;
    logic [6:0]   outstanding;
    logic         tile_take;
    logic         burst_valid;
    logic         burst_ready;
    logic         burst_push;
    logic         burst_done;
    logic [32:0]  araddr_block;

    // Tiles in flight, in request order
    logic [7:0][2:0] tile_slot_queue;
    logic [7:0][3:0] tile_last_row_queue;
    logic [2:0]      tile_write;
    logic [2:0]      tile_read;

    // Read data
    logic         data_valid;
    logic         data_ready;
    logic [128:0] data_word;
    logic         beat_valid_reg;
    logic         beat_load;
    logic [3:0]   fill_row;
    logic [2:0]   fill_index;
    logic         fill_row_end;
    logic         fill_tile_end;
    logic         row_landed_reg;
    logic         axi_error_reg;

    // Take a tile once the previous one has all its bursts out
    assign tile_ready = enabled & (burst_rows_left == 5'd0);
    assign tile_take = tile_valid & tile_ready;

    always_ff @(posedge clk) begin
        if (tile_take) begin
            tile_slot_queue[tile_write] <= tile_slot;
            tile_last_row_queue[tile_write] <= 4'(tile_rows - 5'd1);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            tile_write <= 3'd0;
        end else if (tile_take) begin
            tile_write <= tile_write + 3'd1;
        end
    end

    // Issue one burst per row, at most 64 outstanding
    assign burst_valid = (burst_rows_left != 5'd0) & ~outstanding[6];
    assign burst_push = burst_valid & burst_ready;
    assign burst_done = m_axi_rvalid & m_axi_rready & m_axi_rlast;

    always_ff @(posedge clk) begin
        if (reset) begin
            burst_rows_left <= 5'd0;
        end else if (tile_take) begin
            burst_rows_left <= tile_rows;
        end else if (burst_push) begin
            burst_rows_left <= burst_rows_left - 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (tile_take) begin
            burst_block <= tile_address[39:7];
            burst_stride <= tile_row_stride;
        end else if (burst_push) begin
            burst_block <= burst_block + 33'(burst_stride);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            outstanding <= 7'd0;
        end else begin
            outstanding <= outstanding + 7'(burst_push) - 7'(burst_done);
        end
    end

    drp_stream_slice #(
        .WIDTH(33)
    ) u_ar_slice (
        .clk      (clk),
        .reset    (reset),
        .clear    (reset_ports),
        .in_valid (burst_valid),
        .in_ready (burst_ready),
        .in_data  (burst_block),
        .out_valid(m_axi_arvalid),
        .out_ready(m_axi_arready),
        .out_data (araddr_block)
    );

    assign m_axi_araddr = {araddr_block, 7'd0};
    assign m_axi_arlen = 8'd7;
    assign m_axi_arsize = 3'd4;
    assign m_axi_arburst = 2'd1;

    // Register the read data at the pins, keeping only the error bit of the response
    drp_stream_slice #(
        .WIDTH(129)
    ) u_r_slice (
        .clk      (clk),
        .reset    (reset),
        .clear    (reset_ports),
        .in_valid (m_axi_rvalid),
        .in_ready (m_axi_rready),
        .in_data  ({m_axi_rresp[1], m_axi_rdata}),
        .out_valid(data_valid),
        .out_ready(data_ready),
        .out_data (data_word)
    );

    // Hold each beat until the arbiter grants it
    assign data_ready = ~beat_valid_reg | beat_grant;
    assign beat_load = data_valid & data_ready;
    assign fill_row_end = (fill_index == 3'd7);
    assign fill_tile_end = fill_row_end & (fill_row == tile_last_row_queue[tile_read]);

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid_reg <= 1'b0;
        end else if (beat_load) begin
            beat_valid_reg <= 1'b1;
        end else if (beat_grant) begin
            beat_valid_reg <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_load) begin
            beat_slot <= tile_slot_queue[tile_read];
            beat_row <= fill_row;
            beat_index <= fill_index;
            beat_data <= data_word[128] ? 128'd0 : data_word[127:0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_index <= 3'd0;
            fill_row <= 4'd0;
            tile_read <= 3'd0;
        end else if (beat_load) begin
            fill_index <= fill_index + 3'd1;
            if (fill_tile_end) begin
                fill_row <= 4'd0;
                tile_read <= tile_read + 3'd1;
            end else if (fill_row_end) begin
                fill_row <= fill_row + 4'd1;
            end
        end
    end

    assign beat_valid = beat_valid_reg & enabled;

    // Report landed rows and error beats
    always_ff @(posedge clk) begin
        if (reset) begin
            row_landed_reg <= 1'b0;
            axi_error_reg <= 1'b0;
        end else begin
            row_landed_reg <= beat_grant & (beat_index == 3'd7);
            axi_error_reg <= beat_load & data_word[128];
        end
    end

    always_ff @(posedge clk) begin
        if (beat_grant) begin
            row_landed_slot <= beat_slot;
        end
    end

    assign row_landed_valid = row_landed_reg & enabled;
    assign axi_error = axi_error_reg & enabled;

    // Report busy while bursts are due, outstanding or held
    always_ff @(posedge clk) begin
        if (reset) begin
            fill_busy <= 1'b0;
        end else begin
            fill_busy <= (burst_rows_left != 5'd0) | (outstanding != 7'd0) | data_valid | beat_valid_reg;
        end
    end

endmodule
