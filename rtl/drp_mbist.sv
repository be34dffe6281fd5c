// March C- memory BIST controller

module drp_mbist #(
    parameter int MACROS = 13
) (
    input  logic              clk,
    input  logic              reset,
    input  logic              mbist_mode,
    input  logic              mbist_start,

    output logic              bist_enable,
    output logic              bist_write,
    output logic              bist_read,
    output logic [7:0]        bist_address,
    output logic              bist_data,
    input  logic [MACROS-1:0] bist_error,

    output logic              mbist_done,
    output logic              mbist_fail
);

    typedef enum logic [1:0] {
        IDLE,
        RUN,
        DRAIN,
        DONE
    } state_t;

    state_t     state;
    logic [2:0] element;
    logic       phase;
    logic [7:0] address;
    logic [1:0] drain_count;
    logic       start_previous;
    logic       mode_applied;

    // Take mbist_mode only while the controller is in reset.
    // The wrappers switch to the BIST port on bist_enable, which would block functional writes still
    // on their way to the macros in the first cycles of reset.
    always_ff @(posedge clk) begin
        if (reset) begin
            mode_applied <= mbist_mode;
        end
    end

    // Detect a rising start
    logic start_rise;

    assign start_rise = mbist_start & !start_previous;

    always_ff @(posedge clk) begin
        if (reset) begin
            start_previous <= 1'b1;
        end else begin
            start_previous <= mbist_start;
        end
    end

    // Decode the March C- element, up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    logic two_operations;
    logic descending;
    logic read_value;
    logic element_end;
    logic next_descending;

    assign two_operations = (element != 3'd0) && (element != 3'd5);
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign next_descending = (element == 3'd2) || (element == 3'd3);
    assign read_value = (element == 3'd2) || (element == 3'd4);
    assign element_end = (descending ? (address == 8'd0) : (address == 8'd255)) && (phase || !two_operations);

    // Step through elements, addresses and operations
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            element <= 3'd0;
            phase <= 1'b0;
            address <= 8'd0;
            drain_count <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start_rise && mode_applied) begin
                        state <= RUN;
                    end
                end

                RUN: begin
                    if (two_operations && !phase) begin
                        phase <= 1'b1;
                    end else begin
                        phase <= 1'b0;
                        if (!element_end) begin
                            address <= descending ? address - 8'd1 : address + 8'd1;
                        end else if (element == 3'd5) begin
                            state <= DRAIN;
                        end else begin
                            element <= element + 3'd1;
                            address <= next_descending ? 8'd255 : 8'd0;
                        end
                    end
                end

                DRAIN: begin
                    drain_count <= drain_count + 2'd1;
                    if (drain_count == 2'd3) begin
                        state <= DONE;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // Register the shared bus.
    // A read carries its expected background on bist_data, because the wrappers compare
    // the macro output against it one cycle later.
    always_ff @(posedge clk) begin
        if (reset) begin
            bist_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
        end else begin
            bist_enable <= mode_applied;
            bist_write <= (state == RUN) && (phase || (element == 3'd0));
            bist_read <= (state == RUN) && !phase && (element != 3'd0);
        end
    end

    always_ff @(posedge clk) begin
        bist_address <= address;
        bist_data <= read_value ^ phase;
    end

    // Collect the wrapper flags
    always_ff @(posedge clk) begin
        if (reset) begin
            mbist_fail <= 1'b0;
        end else if (|bist_error) begin
            mbist_fail <= 1'b1;
        end
    end

    // Raise done once the last compare has reached mbist_fail
    always_ff @(posedge clk) begin
        if (reset) begin
            mbist_done <= 1'b0;
        end else if (state == DRAIN && drain_count == 2'd3) begin
            mbist_done <= 1'b1;
        end
    end

endmodule
