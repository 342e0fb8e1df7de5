// Rate of one flow, r = max(min(D, 65535, w F), rate floor), at the partition pins
module rate_pass (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        stage3_rate,
    input  logic [16:0] search_demand,
    input  logic [19:0] share_product,
    input  logic [15:0] rate_floor,
    input  logic        link_enable,
    output logic [15:0] rate_value,
    output logic        rate_enable
);

    // minimum of demand, share and the 16-bit limit
    logic [16:0] bounded;
    logic [15:0] clipped;

    assign bounded = 20'(search_demand) < share_product ? search_demand : share_product[16:0];
    assign clipped = bounded[16] ? 16'hFFFF : bounded[15:0];

    // output register, zero between beats
    always_ff @(posedge clk) begin
        if (!reset_n || !stage3_rate) begin
            rate_value <= '0;
            rate_enable <= 1'b0;
        end else begin
            rate_value <= clipped > rate_floor ? clipped : rate_floor;
            rate_enable <= link_enable;
        end
    end

endmodule
