// Reset tree and coarse clock gates

module drp_clkctrl (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic test_mode,
    input  logic mbist_mode,

    input  logic work,
    input  logic offset_write_valid,
    input  logic coordgen_busy,
    input  logic sequencer_busy,
    input  logic fill_busy,
    input  logic tilebuf_busy,
    input  logic lanes_busy,
    input  logic psum_busy,
    input  logic packer_busy,

    output logic clk_coordgen,
    output logic clk_seqfill,
    output logic clk_tilebuf,
    output logic clk_lanes,
    output logic clk_psum,

    output logic enabled_coordgen,
    output logic enabled_seqfill,
    output logic enabled_tilebuf,
    output logic enabled_psum,

    output logic reset_frontend,
    output logic reset_coordgen,
    output logic reset_seqfill,
    output logic reset_tilebuf,
    output logic reset_psum,
    output logic reset_mbist,
    output logic reset_ports,
    output logic test_mode_applied,
    output logic m_axi_aresetn
);

    // Register the reset at the pin and at the root.
    // The minimum reset is 5 cycles of rst_n low, one for each of the pin, root and unit
    // registers, one for the gate enable register and one for the gated edge that applies it.
    logic reset_pin;
    logic reset_root;

    always_ff @(posedge clk) begin
        reset_pin <= !rst_n;
    end

    always_ff @(posedge clk) begin
        reset_root <= reset_pin;
    end

    // Keep one reset register per unit.
    // Synthesis would otherwise merge these equal flops, and each one is placed at its own
    // unit to split the reset fan-out.
    (* keep *)
    always_ff @(posedge clk) begin
        reset_frontend <= reset_root;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        reset_coordgen <= reset_root;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        reset_seqfill <= reset_root;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        reset_tilebuf <= reset_root;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        reset_psum <= reset_root;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        reset_mbist <= reset_root;
    end

    // Clear the pin slices from the root register.
    // Their valid and ready outputs are then low from the first cycle of the unit reset, because
    // the slice registers update one edge before the unit registers see their reset.
    assign reset_ports = reset_root;

    // Drive the fabric reset from the fill engine's reset register.
    // The AR slice is already clear when it falls, so m_axi_arvalid is never high while
    // m_axi_aresetn is low, and it is low exactly while the fill engine holds its reset state.
    always_ff @(posedge clk) begin
        m_axi_aresetn <= !reset_seqfill;
    end

    // Count the edges that sample rst_n low outside scan shift.
    // reset_held[2] is set from the third such edge in a row, when the pin, root and unit reset
    // registers all hold the reset. These registers and test_mode_applied are kept out of the scan
    // chains, so a scan load cannot set them.
    logic [2:0] reset_held;

    always_ff @(posedge clk) begin
        if (rst_n || scan_en) begin
            reset_held <= 3'b000;
        end else begin
            reset_held <= {reset_held[1:0], 1'b1};
        end
    end

    // Apply test_mode to the macros only while the units are in reset.
    // Writes of offset beats taken just before rst_n fell are still on their way to the macros in
    // the first cycles of reset. After scan test the reset registers hold pattern data for three
    // edges, so the change waits for the edge count rather than for a unit's reset register.
    always_ff @(posedge clk) begin
        if (reset_held[2]) begin
            test_mode_applied <= test_mode;
        end
    end

    // Compute the gate enables one cycle ahead of the work they clock.
    // The pin register forces them open one cycle before the unit reset registers assert, so that
    // the pin slices behind the gates get the edge that clears them, and every gated unit gets an
    // edge with its reset high.
    logic seqfill_busy;
    logic force_open;
    logic enabled_lanes;

    assign seqfill_busy = sequencer_busy | fill_busy;
    assign force_open = reset_pin | reset_root | mbist_mode;

    always_ff @(posedge clk) begin
        enabled_coordgen <= force_open | work | coordgen_busy | offset_write_valid;
        enabled_seqfill <= force_open | work | seqfill_busy;
        enabled_tilebuf <= force_open | work | seqfill_busy | tilebuf_busy;
        enabled_lanes <= force_open | work | lanes_busy;
        enabled_psum <= force_open | work | psum_busy | packer_busy;
    end

    // Coarse gates
    clock_gate u_gate_coordgen (
        .clk        (clk),
        .enable     (enabled_coordgen),
        .test_enable(scan_en),
        .gated_clk  (clk_coordgen)
    );

    clock_gate u_gate_seqfill (
        .clk        (clk),
        .enable     (enabled_seqfill),
        .test_enable(scan_en),
        .gated_clk  (clk_seqfill)
    );

    clock_gate u_gate_tilebuf (
        .clk        (clk),
        .enable     (enabled_tilebuf),
        .test_enable(scan_en),
        .gated_clk  (clk_tilebuf)
    );

    clock_gate u_gate_lanes (
        .clk        (clk),
        .enable     (enabled_lanes),
        .test_enable(scan_en),
        .gated_clk  (clk_lanes)
    );

    clock_gate u_gate_psum (
        .clk        (clk),
        .enable     (enabled_psum),
        .test_enable(scan_en),
        .gated_clk  (clk_psum)
    );

endmodule
