// Sennar-DRP deformable ROI pooling engine

module sennar_drp #(
    parameter int LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [63:0]  rgn_data,
    input  logic         rgn_valid,
    input  logic         rgn_last,
    output logic         rgn_ready,

    output logic [127:0] pool_data,
    output logic         pool_valid,
    output logic         pool_last,
    input  logic         pool_ready,

    output logic [39:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    input  logic [127:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,
    output logic         m_axi_aresetn,

    output logic         stat_idle,
    output logic         stat_error,

    input  logic         scan_en,
    input  logic         test_mode,
    // Scan chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out,
    input  logic         mbist_mode,
    input  logic         mbist_start,
    output logic         mbist_done,
    output logic         mbist_fail
);

    // Reject lane counts that the fill mapping does not cover
    if (LANES != 8) begin : g_lanes_check
        $error("sennar_drp: LANES must be 8");
    end

    assign scan_out = 16'd0;

    // Register the BIST pins.
    // scan_en stays unregistered, because a scan flop on it would shift with the chains and open the
    // gates during capture. test_mode reaches the macros through the clock controller's register,
    // which is kept out of the chains.
    logic mbist_mode_pin;
    logic mbist_start_pin;

    always_ff @(posedge clk) begin
        mbist_mode_pin <= mbist_mode;
        mbist_start_pin <= mbist_start;
    end

    // Clocks, resets and gate enables
    logic clk_coordgen;
    logic clk_seqfill;
    logic clk_tilebuf;
    logic clk_lanes;
    logic clk_psum;
    logic enabled_coordgen;
    logic enabled_seqfill;
    logic enabled_tilebuf;
    logic enabled_psum;
    logic reset_frontend;
    logic reset_coordgen;
    logic reset_seqfill;
    logic reset_tilebuf;
    logic reset_psum;
    logic reset_mbist;
    logic reset_ports;
    logic test_mode_applied;

    logic work;
    logic frontend_busy;
    logic coordgen_busy;
    logic sequencer_busy;
    logic fill_busy;
    logic tilebuf_busy;
    logic lanes_busy;
    logic psum_busy;
    logic packer_busy;

    logic offset_write_valid;

    drp_clkctrl u_clkctrl (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .mbist_mode        (mbist_mode_pin),
        .work              (work),
        .offset_write_valid(offset_write_valid),
        .coordgen_busy     (coordgen_busy),
        .sequencer_busy    (sequencer_busy),
        .fill_busy         (fill_busy),
        .tilebuf_busy      (tilebuf_busy),
        .lanes_busy        (lanes_busy),
        .psum_busy         (psum_busy),
        .packer_busy       (packer_busy),
        .clk_coordgen      (clk_coordgen),
        .clk_seqfill       (clk_seqfill),
        .clk_tilebuf       (clk_tilebuf),
        .clk_lanes         (clk_lanes),
        .clk_psum          (clk_psum),
        .enabled_coordgen  (enabled_coordgen),
        .enabled_seqfill   (enabled_seqfill),
        .enabled_tilebuf   (enabled_tilebuf),
        .enabled_psum      (enabled_psum),
        .reset_frontend    (reset_frontend),
        .reset_coordgen    (reset_coordgen),
        .reset_seqfill     (reset_seqfill),
        .reset_tilebuf     (reset_tilebuf),
        .reset_psum        (reset_psum),
        .reset_mbist       (reset_mbist),
        .reset_ports       (reset_ports),
        .test_mode_applied (test_mode_applied),
        .m_axi_aresetn     (m_axi_aresetn)
    );

    // Shared BIST bus, one error flag per macro
    logic        bist_enable;
    logic        bist_write;
    logic        bist_read;
    logic [7:0]  bist_address;
    logic        bist_data;
    logic        queue_bist_error;
    logic        offset_bist_error;
    logic [7:0]  bank_bist_error;
    logic [2:0]  psum_bist_error;

    drp_mbist #(
        .MACROS(13)
    ) u_mbist (
        .clk         (clk),
        .reset       (reset_mbist),
        .mbist_mode  (mbist_mode_pin),
        .mbist_start (mbist_start_pin),
        .bist_enable (bist_enable),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_address(bist_address),
        .bist_data   (bist_data),
        .bist_error  ({psum_bist_error, bank_bist_error, offset_bist_error, queue_bist_error}),
        .mbist_done  (mbist_done),
        .mbist_fail  (mbist_fail)
    );

    // Front end
    logic             region_valid;
    logic             region_ready;
    logic [45:0]      region_desc;
    logic             offset_write_ready;
    logic [7:0]       offset_write_address;
    logic [63:0]      offset_write_data;
    logic [1:0][32:0] config_base;
    logic [1:0][11:0] config_row_stride;
    logic [1:0][19:0] config_slice_stride;
    logic [1:0][4:0]  config_slices;
    logic [1:0][7:0]  config_width;
    logic [1:0][7:0]  config_height;
    logic [1:0][15:0] config_scale;
    logic [1:0][4:0]  config_shift;
    logic             slot_release_valid;
    logic [3:0]       slot_release_slot;
    logic             region_done_valid;
    logic             region_done_set;
    logic             axi_error;

    drp_frontend u_frontend (
        .clk                 (clk),
        .reset               (reset_frontend),
        .reset_ports         (reset_ports),
        .test_mode_applied   (test_mode_applied),
        .rgn_data            (rgn_data),
        .rgn_valid           (rgn_valid),
        .rgn_last            (rgn_last),
        .rgn_ready           (rgn_ready),
        .region_valid        (region_valid),
        .region_ready        (region_ready),
        .region_desc         (region_desc),
        .offset_write_valid  (offset_write_valid),
        .offset_write_ready  (offset_write_ready),
        .offset_write_address(offset_write_address),
        .offset_write_data   (offset_write_data),
        .config_base         (config_base),
        .config_row_stride   (config_row_stride),
        .config_slice_stride (config_slice_stride),
        .config_slices       (config_slices),
        .config_width        (config_width),
        .config_height       (config_height),
        .config_scale        (config_scale),
        .config_shift        (config_shift),
        .slot_release_valid  (slot_release_valid),
        .slot_release_slot   (slot_release_slot),
        .region_done_valid   (region_done_valid),
        .region_done_set     (region_done_set),
        .axi_error           (axi_error),
        .work                (work),
        .frontend_busy       (frontend_busy),
        .stat_error          (stat_error),
        .bist_enable         (bist_enable),
        .bist_write          (bist_write),
        .bist_read           (bist_read),
        .bist_address        (bist_address),
        .bist_data           (bist_data),
        .bist_error          (queue_bist_error)
    );

    // Coordinate generator
    logic            footprint_valid;
    logic            footprint_ready;
    logic [44:0]     footprint_desc;
    logic [3:0]      footprint_tx_lo;
    logic [3:0]      footprint_ty_lo;
    logic [4:0]      footprint_nx;
    logic [4:0]      footprint_ny;
    logic            footprint_empty;
    logic            pass_valid;
    logic            pass_ready;
    logic [44:0]     pass_desc;
    logic [3:0]      pass_tx_lo;
    logic [3:0]      pass_ty_lo;
    logic [4:0]      pass_nx;
    logic [5:0]      pass_group;
    logic [2:0]      pass_slot_first;
    logic            pass_first_group;
    logic            pass_last_group;
    logic            pass_last_slice;
    logic            pass_release;
    logic            sample_valid;
    logic            sample_ready;
    logic [3:0]      sample_tap_enable;
    logic [3:0][2:0] sample_tap_slot;
    logic [3:0][3:0] sample_tap_row;
    logic [3:0][2:0] sample_tap_bank;
    logic [3:0][7:0] sample_tap_word;
    logic [3:0][8:0] sample_weight;
    logic [11:0]     sample_tag;
    logic            sample_pass_end;

    drp_coordgen u_coordgen (
        .clk                 (clk_coordgen),
        .reset               (reset_coordgen),
        .enabled             (enabled_coordgen),
        .test_mode_applied   (test_mode_applied),
        .region_valid        (region_valid),
        .region_ready        (region_ready),
        .region_desc         (region_desc),
        .offset_write_valid  (offset_write_valid),
        .offset_write_ready  (offset_write_ready),
        .offset_write_address(offset_write_address),
        .offset_write_data   (offset_write_data),
        .config_width        (config_width),
        .config_height       (config_height),
        .footprint_valid     (footprint_valid),
        .footprint_ready     (footprint_ready),
        .footprint_desc      (footprint_desc),
        .footprint_tx_lo     (footprint_tx_lo),
        .footprint_ty_lo     (footprint_ty_lo),
        .footprint_nx        (footprint_nx),
        .footprint_ny        (footprint_ny),
        .footprint_empty     (footprint_empty),
        .pass_valid          (pass_valid),
        .pass_ready          (pass_ready),
        .pass_desc           (pass_desc),
        .pass_tx_lo          (pass_tx_lo),
        .pass_ty_lo          (pass_ty_lo),
        .pass_nx             (pass_nx),
        .pass_group          (pass_group),
        .pass_slot_first     (pass_slot_first),
        .pass_first_group    (pass_first_group),
        .pass_last_group     (pass_last_group),
        .pass_last_slice     (pass_last_slice),
        .pass_release        (pass_release),
        .sample_valid        (sample_valid),
        .sample_ready        (sample_ready),
        .sample_tap_enable   (sample_tap_enable),
        .sample_tap_slot     (sample_tap_slot),
        .sample_tap_row      (sample_tap_row),
        .sample_tap_bank     (sample_tap_bank),
        .sample_tap_word     (sample_tap_word),
        .sample_weight       (sample_weight),
        .sample_tag          (sample_tag),
        .sample_pass_end     (sample_pass_end),
        .slot_release_valid  (slot_release_valid),
        .slot_release_slot   (slot_release_slot),
        .coordgen_busy       (coordgen_busy),
        .bist_enable         (bist_enable),
        .bist_write          (bist_write),
        .bist_read           (bist_read),
        .bist_address        (bist_address),
        .bist_data           (bist_data),
        .bist_error          (offset_bist_error)
    );

    // Tile sequencer
    logic             tile_valid;
    logic             tile_ready;
    logic [2:0]       tile_slot;
    logic [39:0]      tile_address;
    logic [4:0]       tile_rows;
    logic [11:0]      tile_row_stride;
    logic             row_landed_valid;
    logic [2:0]       row_landed_slot;
    logic             issue_valid;
    logic [3:0]       issue_tap_enable;
    logic [3:0][2:0]  issue_tap_bank;
    logic [3:0][7:0]  issue_tap_word;
    logic [3:0][8:0]  issue_weight;
    logic [11:0]      issue_tag;
    logic             bin_credit_return;

    drp_sequencer u_sequencer (
        .clk                (clk_seqfill),
        .reset              (reset_seqfill),
        .enabled            (enabled_seqfill),
        .footprint_valid    (footprint_valid),
        .footprint_ready    (footprint_ready),
        .footprint_desc     (footprint_desc),
        .footprint_tx_lo    (footprint_tx_lo),
        .footprint_ty_lo    (footprint_ty_lo),
        .footprint_nx       (footprint_nx),
        .footprint_ny       (footprint_ny),
        .footprint_empty    (footprint_empty),
        .config_base        (config_base),
        .config_row_stride  (config_row_stride),
        .config_slice_stride(config_slice_stride),
        .config_slices      (config_slices),
        .config_height      (config_height),
        .pass_valid         (pass_valid),
        .pass_ready         (pass_ready),
        .pass_desc          (pass_desc),
        .pass_tx_lo         (pass_tx_lo),
        .pass_ty_lo         (pass_ty_lo),
        .pass_nx            (pass_nx),
        .pass_group         (pass_group),
        .pass_slot_first    (pass_slot_first),
        .pass_first_group   (pass_first_group),
        .pass_last_group    (pass_last_group),
        .pass_last_slice    (pass_last_slice),
        .pass_release       (pass_release),
        .sample_valid       (sample_valid),
        .sample_ready       (sample_ready),
        .sample_tap_enable  (sample_tap_enable),
        .sample_tap_slot    (sample_tap_slot),
        .sample_tap_row     (sample_tap_row),
        .sample_tap_bank    (sample_tap_bank),
        .sample_tap_word    (sample_tap_word),
        .sample_weight      (sample_weight),
        .sample_tag         (sample_tag),
        .sample_pass_end    (sample_pass_end),
        .tile_valid         (tile_valid),
        .tile_ready         (tile_ready),
        .tile_slot          (tile_slot),
        .tile_address       (tile_address),
        .tile_rows          (tile_rows),
        .tile_row_stride    (tile_row_stride),
        .row_landed_valid   (row_landed_valid),
        .row_landed_slot    (row_landed_slot),
        .issue_valid        (issue_valid),
        .issue_tap_enable   (issue_tap_enable),
        .issue_tap_bank     (issue_tap_bank),
        .issue_tap_word     (issue_tap_word),
        .issue_weight       (issue_weight),
        .issue_tag          (issue_tag),
        .bin_credit_return  (bin_credit_return),
        .seqfill_busy       (sequencer_busy)
    );

    // Fill engine and bank arbiter
    logic             beat_valid;
    logic [2:0]       beat_slot;
    logic [3:0]       beat_row;
    logic [2:0]       beat_index;
    logic [127:0]     beat_data;
    logic             beat_grant;
    logic [7:0]       bank_enable;
    logic [7:0]       bank_write;
    logic [7:0][7:0]  bank_address;
    logic [7:0][63:0] bank_write_data;

    drp_fill u_fill (
        .clk             (clk_seqfill),
        .reset           (reset_seqfill),
        .reset_ports     (reset_ports),
        .enabled         (enabled_seqfill),
        .tile_valid      (tile_valid),
        .tile_ready      (tile_ready),
        .tile_slot       (tile_slot),
        .tile_address    (tile_address),
        .tile_rows       (tile_rows),
        .tile_row_stride (tile_row_stride),
        .beat_valid      (beat_valid),
        .beat_slot       (beat_slot),
        .beat_row        (beat_row),
        .beat_index      (beat_index),
        .beat_data       (beat_data),
        .beat_grant      (beat_grant),
        .row_landed_valid(row_landed_valid),
        .row_landed_slot (row_landed_slot),
        .axi_error       (axi_error),
        .fill_busy       (fill_busy),
        .m_axi_araddr    (m_axi_araddr),
        .m_axi_arlen     (m_axi_arlen),
        .m_axi_arsize    (m_axi_arsize),
        .m_axi_arburst   (m_axi_arburst),
        .m_axi_arvalid   (m_axi_arvalid),
        .m_axi_arready   (m_axi_arready),
        .m_axi_rdata     (m_axi_rdata),
        .m_axi_rresp     (m_axi_rresp),
        .m_axi_rlast     (m_axi_rlast),
        .m_axi_rvalid    (m_axi_rvalid),
        .m_axi_rready    (m_axi_rready)
    );

    drp_arbiter u_arbiter (
        .issue_tap_enable(issue_tap_enable),
        .issue_tap_bank  (issue_tap_bank),
        .issue_tap_word  (issue_tap_word),
        .beat_valid      (beat_valid),
        .beat_slot       (beat_slot),
        .beat_row        (beat_row),
        .beat_index      (beat_index),
        .beat_data       (beat_data),
        .tilebuf_enabled (enabled_tilebuf),
        .beat_grant      (beat_grant),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_address    (bank_address),
        .bank_write_data (bank_write_data)
    );

    // Tile buffer
    logic             lane_valid;
    logic [3:0][63:0] lane_pixel;
    logic [3:0][8:0]  lane_weight;
    logic [11:0]      lane_tag;

    drp_tilebuf u_tilebuf (
        .clk              (clk_tilebuf),
        .reset            (reset_tilebuf),
        .enabled          (enabled_tilebuf),
        .test_mode_applied(test_mode_applied),
        .bank_enable      (bank_enable),
        .bank_write       (bank_write),
        .bank_address     (bank_address),
        .bank_write_data  (bank_write_data),
        .issue_valid      (issue_valid),
        .issue_tap_enable (issue_tap_enable),
        .issue_tap_bank   (issue_tap_bank),
        .issue_weight     (issue_weight),
        .issue_tag        (issue_tag),
        .bist_enable      (bist_enable),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_address     (bist_address),
        .bist_data        (bist_data),
        .bist_error       (bank_bist_error),
        .lane_valid       (lane_valid),
        .lane_pixel       (lane_pixel),
        .lane_weight      (lane_weight),
        .lane_tag         (lane_tag),
        .tilebuf_busy     (tilebuf_busy)
    );

    // Channel lanes, lane k on byte k of every tap
    logic [LANES-1:0][18:0] lane_sum;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        logic [3:0][7:0] pixel;

        for (genvar t = 0; t < 4; t++) begin : g_tap
            assign pixel[t] = lane_pixel[t][8*k +: 8];
        end

        drp_lane u_lane (
            .clk   (clk_lanes),
            .pixel (pixel),
            .weight(lane_weight),
            .sum   (lane_sum[k])
        );
    end

    // Partial sums and packer
    logic             bin_valid;
    logic [7:0][23:0] bin_sum;
    logic [11:0]      bin_tag;

    drp_psum u_psum (
        .clk              (clk_psum),
        .reset            (reset_psum),
        .enabled          (enabled_psum),
        .test_mode_applied(test_mode_applied),
        .lane_valid       (lane_valid),
        .lane_tag         (lane_tag),
        .lane_sum         (lane_sum),
        .bist_enable      (bist_enable),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_address     (bist_address),
        .bist_data        (bist_data),
        .bist_error       (psum_bist_error),
        .bin_valid        (bin_valid),
        .bin_sum          (bin_sum),
        .bin_tag          (bin_tag),
        .psum_busy        (psum_busy),
        .lanes_busy       (lanes_busy)
    );

    drp_packer u_packer (
        .clk              (clk_psum),
        .reset            (reset_psum),
        .reset_ports      (reset_ports),
        .enabled          (enabled_psum),
        .bin_valid        (bin_valid),
        .bin_sum          (bin_sum),
        .bin_tag          (bin_tag),
        .config_scale     (config_scale),
        .config_shift     (config_shift),
        .pool_data        (pool_data),
        .pool_valid       (pool_valid),
        .pool_last        (pool_last),
        .pool_ready       (pool_ready),
        .bin_credit_return(bin_credit_return),
        .region_done_valid(region_done_valid),
        .region_done_set  (region_done_set),
        .packer_busy      (packer_busy)
    );

    // Idle status
    always_ff @(posedge clk) begin
        if (reset_frontend) begin
            stat_idle <= 1'b0;
        end else begin
            stat_idle <= !(work || frontend_busy || sequencer_busy || fill_busy);
        end
    end

endmodule
