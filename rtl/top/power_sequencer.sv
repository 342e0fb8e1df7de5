// Power sequencer of the switched partition supply VDD_RE.
// After the core reset the partitions are held in reset until power_good is high and
// power_down_req low, then held 32 more cycles, released, and left to clear their memories.
// The data clamps open and close only on a four-cycle group boundary of the rate stream,
// so the cell builder never sees part of a group. Partition resets are asserted only after
// the data clamps have closed, and that is also when the link enables are cleared.
module power_sequencer (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       power_down_req,
    input  logic       power_good,
    input  logic       group_boundary,
    input  logic [7:0] part_ready,

    output logic [7:0] partition_rst_n,
    output logic       ready_clamp_open,
    output logic [7:0] data_clamp_open,
    output logic       power_down_ack,
    output logic       running,
    output logic       partitions_in_reset,
    output logic       partitions_clearing,
    output logic       clear_enables
);

    typedef enum logic [2:0] {
        RESET,
        SETTLE,
        CLEARING,
        RUNNING,
        CLOSING,
        OFF
    } power_state_t;

    // system inputs, registered at the pin
    logic request;
    logic good;

    always_ff @(posedge clk) begin
        request <= power_down_req;
        good    <= power_good;
    end

    logic [7:0] ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready <= '0;
        end else begin
            ready <= part_ready;
        end
    end

    // sequence
    power_state_t state;
    logic [4:0]   settle_count;
    logic         data_open;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state            <= RESET;
            settle_count     <= 5'd0;
            partition_rst_n  <= '0;
            ready_clamp_open <= 1'b0;
            data_open        <= 1'b0;
            power_down_ack   <= 1'b0;
            clear_enables    <= 1'b0;
        end else begin
            clear_enables <= 1'b0;
            case (state)
                RESET: begin
                    if (request) begin
                        state          <= OFF;
                        power_down_ack <= 1'b1;
                    end else if (good) begin
                        state        <= SETTLE;
                        settle_count <= 5'd0;
                    end
                end
                SETTLE: begin
                    if (request) begin
                        state          <= OFF;
                        power_down_ack <= 1'b1;
                    end else if (!good) begin
                        settle_count <= 5'd0;
                    end else if (settle_count == 5'd31) begin
                        state            <= CLEARING;
                        partition_rst_n  <= '1;
                        ready_clamp_open <= 1'b1;
                    end else begin
                        settle_count <= settle_count + 5'd1;
                    end
                end
                CLEARING: begin
                    if (request) begin
                        state            <= OFF;
                        partition_rst_n  <= '0;
                        ready_clamp_open <= 1'b0;
                        power_down_ack   <= 1'b1;
                        clear_enables    <= 1'b1;
                    end else if (&ready && group_boundary) begin
                        state     <= RUNNING;
                        data_open <= 1'b1;
                    end
                end
                RUNNING: begin
                    if (request && group_boundary) begin
                        state     <= CLOSING;
                        data_open <= 1'b0;
                    end
                end
                CLOSING: begin
                    state            <= OFF;
                    partition_rst_n  <= '0;
                    ready_clamp_open <= 1'b0;
                    power_down_ack   <= 1'b1;
                    clear_enables    <= 1'b1;
                end
                default: begin
                    if (!request && good) begin
                        state          <= SETTLE;
                        settle_count   <= 5'd0;
                        power_down_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // One enable register per partition, placed beside its clamps, carries the data
    // clamp enable along the spine. It lags data_open by one cycle, which the boundary
    // strobe of the interval timer allows for.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_clamp_open <= '0;
        end else begin
            data_clamp_open <= {8{data_open}};
        end
    end

    assign running             = data_open;
    assign partitions_in_reset = !partition_rst_n[0];
    assign partitions_clearing = state == CLEARING;

endmodule
