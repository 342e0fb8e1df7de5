// Weight write stage on the spine, one valid per partition and common data
module weight_write_bus (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       write_valid,
    input  logic [4:0] write_link,
    input  logic [6:0] write_dest,
    input  logic [3:0] write_value,
    input  logic [7:0] partition_rst_n,

    output logic [7:0] weight_valid,
    output logic [1:0] weight_link,
    output logic [6:0] weight_dest,
    output logic [3:0] weight_value
);

    // a write for a partition whose reset is asserted is discarded here
    for (genvar partition = 0; partition < 8; partition++) begin : partition_valid
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                weight_valid[partition] <= 1'b0;
            end else begin
                weight_valid[partition] <= write_valid && write_link[4:2] == partition && partition_rst_n[partition];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid) begin
            weight_link  <= write_link[1:0];
            weight_dest  <= write_dest;
            weight_value <= write_value;
        end
    end

endmodule
