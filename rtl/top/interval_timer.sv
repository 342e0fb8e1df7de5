// Interval counter and interval number at the centre of the spine
module interval_timer (
    input  logic        clk,
    input  logic        rst_n,

    output logic [7:0]  interval_start,
    output logic [15:0] interval_number,
    output logic        group_boundary
);

    logic [9:0] count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count           <= 10'd0;
            interval_number <= 16'd0;
        end else begin
            count <= count + 10'd1;
            if (count == 10'd1023) begin
                interval_number <= interval_number + 16'd1;
            end
        end
    end

    // start of partition p, high in the cycle in which the counter reads 128p
    for (genvar partition = 0; partition < 8; partition++) begin : partition_start
        localparam logic [9:0] BEFORE_START = 10'(128 * partition + 1023);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                interval_start[partition] <= 1'b0;
            end else begin
                interval_start[partition] <= count == BEFORE_START;
            end
        end
    end

    // High in the cycle in which the counter reads 3 modulo 4. A clamp enable that
    // changes at the end of that cycle reaches the clamps through one more register, so
    // it acts from the first beat of a group, which is at the partition pins when the
    // counter reads 1 modulo 4.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_boundary <= 1'b0;
        end else begin
            group_boundary <= count[1:0] == 2'd2;
        end
    end

endmodule
