// One candidate share F_k of the search and its running total over the flows of a pass.
// The candidate is lo + floor(k N / (K + 1)), built as k a + floor(k r / (K + 1)) + lo from the
// range quotient a and remainder r of the next pass. The offset is loaded seven cycles after the
// last read, and lo is added one cycle later. Each flow adds min(D, w F_k) to the running total.
module candidate_lane #(
    parameter int K = 6,
    parameter int INDEX = 1
) (
    input  logic        clk,
    input  logic        pass_init,
    input  logic        pass_end_offset,
    input  logic        pass_end_candidate,
    input  logic [13:0] range_quotient,
    input  logic [4:0]  range_remainder,
    input  logic [15:0] low,
    input  logic [3:0]  weight,
    input  logic [16:0] search_demand,
    input  logic        stage4_first,
    input  logic        stage4_search,
    output logic [15:0] candidate,
    output logic [19:0] product,
    output logic [23:0] total
);

    localparam int DIVISOR = K + 1;
    localparam logic [15:0] FIRST_CANDIDATE = 16'((INDEX * 65536) / DIVISOR);

    // floor(INDEX r / (K + 1)) for r = 0 .. K, five bits per entry
    function automatic logic [159:0] build_fractions();
        logic [159:0] table_bits;
        table_bits = '0;
        for (int remainder = 0; remainder <= K; remainder++) begin
            table_bits[remainder * 5 +: 5] = 5'((INDEX * remainder) / DIVISOR);
        end
        return table_bits;
    endfunction

    localparam logic [159:0] FRACTIONS = build_fractions();

    // candidate
    logic [4:0]  fraction;
    logic [15:0] offset;

    // the offset is below the range width, so 16 bits hold it
    assign fraction = FRACTIONS[range_remainder * 5 +: 5];
    assign offset = 16'(range_quotient * 14'(INDEX)) + 16'(fraction);

    always_ff @(posedge clk) begin
        if (pass_init) begin
            candidate <= FIRST_CANDIDATE;
        end else if (pass_end_offset) begin
            candidate <= offset;
        end else if (pass_end_candidate) begin
            candidate <= candidate + low;
        end
    end

    // stage 2 weighted candidate
    // (w + 1) F is summed from F or 2F, 2F, 4F and 8F, selected by the bits of w - 1, through two
    // carry-save levels and one adder. The product is not clipped at 65,536 here, because the
    // search demand that it meets at stage 3 never exceeds that value.
    function automatic logic [39:0] carry_save(logic [19:0] first, logic [19:0] second, logic [19:0] third);
        logic [19:0] sum_bits;
        logic [18:0] carry_bits;
        sum_bits = first ^ second ^ third;
        carry_bits = (first[18:0] & second[18:0]) | (first[18:0] & third[18:0]) | (second[18:0] & third[18:0]);
        return {carry_bits, 1'b0, sum_bits};
    endfunction

    logic [19:0] base_term;
    logic [19:0] double_term;
    logic [19:0] quad_term;
    logic [19:0] octal_term;
    logic [39:0] first_level;
    logic [39:0] second_level;

    assign base_term = weight[0] ? 20'(candidate) << 1 : 20'(candidate);
    assign double_term = weight[1] ? 20'(candidate) << 1 : '0;
    assign quad_term = weight[2] ? 20'(candidate) << 2 : '0;
    assign octal_term = weight[3] ? 20'(candidate) << 3 : '0;
    assign first_level = carry_save(base_term, double_term, quad_term);
    assign second_level = carry_save(first_level[19:0], first_level[39:20], octal_term);

    always_ff @(posedge clk) begin
        product <= second_level[19:0] + second_level[39:20];
    end

    // stage 3 flow term
    logic [16:0] flow_term;

    always_ff @(posedge clk) begin
        if (20'(search_demand) < product) begin
            flow_term <= search_demand;
        end else begin
            flow_term <= product[16:0];
        end
    end

    // stage 4 running total
    always_ff @(posedge clk) begin
        if (stage4_first) begin
            total <= 24'(flow_term);
        end else if (stage4_search) begin
            total <= total + 24'(flow_term);
        end
    end

endmodule
