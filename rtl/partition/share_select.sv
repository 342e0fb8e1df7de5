// Pass-end selection of the search and the range of the next pass.
// Five cycles after the last read every running total is compared with the capacity, and one
// cycle later the largest passing candidate F_j becomes lo. The next range F_(j+1) - F_j is the
// current quotient a, or a + 1 where floor((j + 1) r / (K + 1)) steps up, so both divisions by
// K + 1 are ready before the pass ends and only a select is left for the pass end.
module share_select #(
    parameter int K = 6
) (
    input  logic            clk,
    input  logic            pass_init,
    input  logic            pass_end_compare,
    input  logic            pass_end_select,
    input  logic [15:0]     capacity,
    input  logic [24*K-1:0] totals,
    input  logic [16*K-1:0] candidates,
    output logic [15:0]     low,
    output logic [13:0]     range_quotient,
    output logic [4:0]      range_remainder
);

    localparam int DIVISOR = K + 1;
    localparam int SPAN = 65536;

    // step of floor(j r / (K + 1)) from j to j + 1, for j = 0 .. K, one row per remainder r
    function automatic logic [32*(K+1)-1:0] build_steps();
        logic [32*(K+1)-1:0] table_bits;
        table_bits = '0;
        for (int remainder = 0; remainder <= K; remainder++) begin
            for (int j = 0; j <= K; j++) begin
                table_bits[remainder * (K + 1) + j] = ((j + 1) * remainder) / DIVISOR != (j * remainder) / DIVISOR;
            end
        end
        return table_bits;
    endfunction

    localparam logic [32*(K+1)-1:0] STEPS = build_steps();

    // divisions for the next pass
    logic [13:0] next_quotient;
    logic [4:0]  next_remainder;
    logic [13:0] next_quotient_up;
    logic [4:0]  next_remainder_up;

    range_divider #(
        .K (K)
    ) u_divider (
        .clk          (clk),
        .dividend     (range_quotient),
        .quotient     (next_quotient),
        .remainder    (next_remainder),
        .quotient_up  (next_quotient_up),
        .remainder_up (next_remainder_up)
    );

    logic [K:0] steps;

    always_ff @(posedge clk) begin
        steps <= STEPS[range_remainder * (K + 1) +: K + 1];
    end

    // compare
    logic [K-1:0] passed;

    always_ff @(posedge clk) begin
        if (pass_end_compare) begin
            for (int k = 0; k < K; k++) begin
                passed[k] <= totals[24 * k +: 24] <= 24'(capacity);
            end
        end
    end

    // select the largest passing candidate, or lo itself when none passes
    logic [K-1:0] chosen;
    logic         none;
    logic [15:0]  chosen_low;
    logic         chosen_step;

    always_comb begin
        for (int k = 0; k < K; k++) begin
            chosen[k] = passed[k] && (passed >> (k + 1)) == '0;
        end
    end

    assign none = passed == '0;

    always_comb begin
        chosen_low = none ? low : '0;
        chosen_step = none && steps[0];
        for (int k = 0; k < K; k++) begin
            chosen_low = chosen_low | ({16{chosen[k]}} & candidates[16 * k +: 16]);
            chosen_step = chosen_step | (chosen[k] && steps[k + 1]);
        end
    end

    always_ff @(posedge clk) begin
        if (pass_init) begin
            low <= '0;
            range_quotient <= 14'(SPAN / DIVISOR);
            range_remainder <= 5'(SPAN % DIVISOR);
        end else if (pass_end_select) begin
            low <= chosen_low;
            range_quotient <= chosen_step ? next_quotient_up : next_quotient;
            range_remainder <= chosen_step ? next_remainder_up : next_remainder;
        end
    end

endmodule
