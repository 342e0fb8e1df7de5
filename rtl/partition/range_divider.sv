// Division of the range quotient by K + 1, for the two widths that the next pass can have.
// The quotient comes from a multiply by a reciprocal of K + 1 rounded up, with a shift of 18
// bits, which is exact for every dividend below 2^14 and every K from 6 to 16. The case of the
// dividend plus one follows from the remainder. Results settle three cycles after the dividend
// changes, long before the pass end that uses them.
module range_divider #(
    parameter int K = 6
) (
    input  logic        clk,
    input  logic [13:0] dividend,
    output logic [13:0] quotient,
    output logic [4:0]  remainder,
    output logic [13:0] quotient_up,
    output logic [4:0]  remainder_up
);

    localparam int DIVISOR = K + 1;
    localparam int SHIFT = 18;

    function automatic int reciprocal(int divisor);
        return ((1 << SHIFT) + divisor - 1) / divisor;
    endfunction

    localparam logic [15:0] RECIPROCAL = 16'(reciprocal(DIVISOR));

    // reciprocal product
    logic [29:0] product;
    logic [4:0]  dividend_low;
    logic [13:0] estimate;

    assign product = 30'(dividend) * 30'(RECIPROCAL);

    always_ff @(posedge clk) begin
        dividend_low <= dividend[4:0];
        estimate <= 14'(product >> SHIFT);
    end

    // remainder, which is below 32, so five bits of the difference are enough
    logic [4:0] estimate_times_divisor;

    assign estimate_times_divisor = 5'(estimate * 14'(DIVISOR));

    always_ff @(posedge clk) begin
        quotient <= estimate;
        remainder <= dividend_low - estimate_times_divisor;
    end

    // dividend plus one
    always_ff @(posedge clk) begin
        if (remainder == 5'(DIVISOR - 1)) begin
            quotient_up <= quotient + 14'd1;
            remainder_up <= '0;
        end else begin
            quotient_up <= quotient;
            remainder_up <= remainder + 5'd1;
        end
    end

endmodule
