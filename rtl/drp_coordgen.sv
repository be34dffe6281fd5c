// Coordinate generator

module drp_coordgen (
    input  logic             clk,
    input  logic             reset,
    input  logic             enabled,
    input  logic             test_mode_applied,

    input  logic             region_valid,
    output logic             region_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [45:0]      region_desc,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic             offset_write_valid,
    output logic             offset_write_ready,
    input  logic [7:0]       offset_write_address,
    input  logic [63:0]      offset_write_data,

    input  logic [1:0][7:0]  config_width,
    input  logic [1:0][7:0]  config_height,

    output logic             footprint_valid,
    input  logic             footprint_ready,
    output logic [44:0]      footprint_desc,
    output logic [3:0]       footprint_tx_lo,
    output logic [3:0]       footprint_ty_lo,
    output logic [4:0]       footprint_nx,
    output logic [4:0]       footprint_ny,
    output logic             footprint_empty,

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
    output logic             coordgen_busy,

    input  logic             bist_enable,
    input  logic             bist_write,
    input  logic             bist_read,
    input  logic [7:0]       bist_address,
    input  logic             bist_data,
    output logic             bist_error
);

    logic             pass_read;
    logic [7:0]       pass_address;
    logic             footprint_read;
    logic             footprint_grant;
    logic [7:0]       footprint_address;
    logic             write_take;
    logic             store_enable;
    logic             store_write;
    logic [7:0]       store_address;
    logic [63:0]      store_data;
    logic             pass_busy;
    logic             footprint_busy;

    // Arbitrate the offset store port
    // The sample pass goes first because it must never stall, then a write, then the footprint pass.
    assign offset_write_ready = enabled & ~pass_read;
    assign write_take = offset_write_valid & offset_write_ready;
    assign footprint_grant = footprint_read & ~pass_read & ~offset_write_valid;
    assign store_enable = pass_read | write_take | footprint_grant;
    assign store_write = ~pass_read & offset_write_valid;

    always_comb begin
        if (pass_read) begin
            store_address = pass_address;
        end else if (offset_write_valid) begin
            store_address = offset_write_address;
        end else begin
            store_address = footprint_address;
        end
    end

    sram_256x64 u_offset_ram (
        .clk              (clk),
        .reset            (reset),
        .test_mode_applied(test_mode_applied),
        .enable           (store_enable),
        .write            (store_write),
        .address          (store_address),
        .write_data       (offset_write_data),
        .read_data        (store_data),
        .bist_enable      (bist_enable),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_address     (bist_address),
        .bist_data        (bist_data),
        .bist_error       (bist_error)
    );

    // Run the footprint pass
    drp_coordgen_footprint u_footprint (
        .clk            (clk),
        .reset          (reset),
        .enabled        (enabled),
        .config_width   (config_width),
        .config_height  (config_height),
        .region_valid   (region_valid),
        .region_ready   (region_ready),
        .region_desc    (region_desc[44:0]),
        .read_request   (footprint_read),
        .read_grant     (footprint_grant),
        .read_address   (footprint_address),
        .read_data      (store_data),
        .footprint_valid(footprint_valid),
        .footprint_ready(footprint_ready),
        .footprint_desc (footprint_desc),
        .footprint_tx_lo(footprint_tx_lo),
        .footprint_ty_lo(footprint_ty_lo),
        .footprint_nx   (footprint_nx),
        .footprint_ny   (footprint_ny),
        .footprint_empty(footprint_empty),
        .busy           (footprint_busy)
    );

    // Run the sample passes
    drp_coordgen_pass u_pass (
        .clk               (clk),
        .reset             (reset),
        .enabled           (enabled),
        .config_width      (config_width),
        .config_height     (config_height),
        .pass_valid        (pass_valid),
        .pass_ready        (pass_ready),
        .pass_desc         (pass_desc),
        .pass_tx_lo        (pass_tx_lo),
        .pass_ty_lo        (pass_ty_lo),
        .pass_nx           (pass_nx),
        .pass_group        (pass_group),
        .pass_slot_first   (pass_slot_first),
        .pass_first_group  (pass_first_group),
        .pass_last_group   (pass_last_group),
        .pass_last_slice   (pass_last_slice),
        .pass_release      (pass_release),
        .read_request      (pass_read),
        .read_address      (pass_address),
        .read_data         (store_data),
        .sample_valid      (sample_valid),
        .sample_ready      (sample_ready),
        .sample_tap_enable (sample_tap_enable),
        .sample_tap_slot   (sample_tap_slot),
        .sample_tap_row    (sample_tap_row),
        .sample_tap_bank   (sample_tap_bank),
        .sample_tap_word   (sample_tap_word),
        .sample_weight     (sample_weight),
        .sample_tag        (sample_tag),
        .sample_pass_end   (sample_pass_end),
        .slot_release_valid(slot_release_valid),
        .slot_release_slot (slot_release_slot),
        .busy              (pass_busy)
    );

    // Register the busy flag for the clock gate
    always_ff @(posedge clk) begin
        if (reset) begin
            coordgen_busy <= 1'b0;
        end else begin
            coordgen_busy <= pass_busy | footprint_busy | offset_write_valid;
        end
    end

endmodule
