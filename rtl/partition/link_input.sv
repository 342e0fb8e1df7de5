// Link pins and the four-cycle rule of one link
module link_input (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        active,
    input  logic        link_valid,
    input  logic [6:0]  link_dest,
    input  logic [8:0]  link_length,
    input  logic [15:0] link_qdepth,
    output logic        accept,
    output logic [6:0]  dest,
    output logic [8:0]  length,
    output logic [15:0] qdepth,
    output logic        drop_pulse
);

    // pins
    logic valid;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid <= 1'b0;
        end else begin
            valid <= link_valid;
        end
    end

    always_ff @(posedge clk) begin
        dest <= link_dest;
        length <= link_length;
        qdepth <= link_qdepth;
    end

    // spacing from the last accepted descriptor
    // The hold-off counts the three cycles after an accepted descriptor. Dropped descriptors leave
    // it alone, so the next one is judged against the same accepted descriptor.
    logic [1:0] holdoff;

    assign accept = valid && active && holdoff == '0;

    always_ff @(posedge clk) begin
        if (!reset_n || !active) begin
            holdoff <= '0;
        end else if (accept) begin
            holdoff <= 2'd3;
        end else if (holdoff != '0) begin
            holdoff <= holdoff - 2'd1;
        end
    end

    // drop pulse
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            drop_pulse <= 1'b0;
        end else begin
            drop_pulse <= valid && active && holdoff != '0;
        end
    end

endmodule
