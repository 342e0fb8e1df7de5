// Weighted max-min allocation of one link by a K-ary search of the fair share F.
// Every pass streams the 128 demand words through a five-stage pipeline (read, read data,
// weighted candidates and demand update, minimum, running total) into K candidate lanes. The
// first pass also folds the count of the previous interval into the smoothed demand and sets
// the limited flag, which the slice writes back at stage 3. All registers here run on a clock
// gate that is closed in the idle window and open while reset is asserted.
module allocator #(
    parameter int K = 6
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        allocator_enable,
    input  logic [63:0] demand_word,
    input  logic [16:0] count,
    input  logic [2:0]  ewma_shift,
    input  logic [15:0] capacity,
    input  logic        stage2_pass0,
    input  logic        stage3_pass0,
    input  logic        stage4_first,
    input  logic        stage4_search,
    input  logic        pass_init,
    input  logic        pass_end_compare,
    input  logic        pass_end_select,
    input  logic        pass_end_offset,
    input  logic        pass_end_candidate,
    output logic [23:0] updated_demand,
    output logic        updated_limited,
    output logic [16:0] stored_search_demand,
    output logic [19:0] share_product,
    output logic [15:0] previous_rate
);

    localparam logic [16:0] UNLIMITED = 17'h10000;

    // clock gate
    logic gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (allocator_enable || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // stage 1 demand word straight from the macro
    logic [23:0] word_demand;
    logic [3:0]  word_weight;
    logic [15:0] word_last;
    logic [15:0] word_previous;
    logic        word_limited;

    always_ff @(posedge gated_clk) begin
        word_demand <= demand_word[23:0];
        word_weight <= demand_word[27:24];
        word_last <= demand_word[43:28];
        word_previous <= demand_word[59:44];
        word_limited <= demand_word[60];
    end

    // stage 2 demand update
    // d + (((c << 7) - d) >>> s) is computed as d + ((c << 7) >> s) + ~(d >> s) + 1 - b, where b is 1
    // when the s bits shifted out of d are not all zero. This is exact because c << 7 has seven
    // zero low bits. The three words go through one carry-save level, and 1 - b enters as the
    // free low carry bit, so the stage holds a single 24-bit adder.
    logic [23:0] count_scaled;
    logic [23:0] demand_high;
    logic [6:0]  fraction_mask;
    logic        fraction_zero;
    logic [23:0] update_sum;
    logic [23:0] update_carry;
    logic [23:0] demand_next;

    assign count_scaled = {count, 7'b0} >> ewma_shift;
    assign demand_high = word_demand >> ewma_shift;
    assign fraction_mask = ~(7'h7F << ewma_shift);
    assign fraction_zero = (word_demand[6:0] & fraction_mask) == '0;
    assign update_sum = word_demand ^ count_scaled ^ ~demand_high;
    assign update_carry = {(word_demand[22:0] & count_scaled[22:0]) | (word_demand[22:0] & ~demand_high[22:0]) | (count_scaled[22:0] & ~demand_high[22:0]), fraction_zero};
    assign demand_next = update_sum + update_carry;

    // stage 2 limited flag
    // 4c >= 7 min(last, previous) is tested as 4c + L >= 8L for each rate L, which needs no
    // multiply and no minimum ahead of the compare.
    logic [19:0] count_times_four;
    logic        limited_next;

    assign count_times_four = {1'b0, count, 2'b00};
    assign limited_next = count != '0 && (count_times_four + 20'(word_last) >= {1'b0, word_last, 3'b000} || count_times_four + 20'(word_previous) >= {1'b0, word_previous, 3'b000});

    // stage 2 search demand of the stored word, used by the later passes and the rate pass
    logic [16:0] stored_sum;

    assign stored_sum = 17'(word_demand[23:8]) + 17'(word_demand[23:10]);

    logic [23:0] demand_stage2;
    logic        limited_stage2;
    logic [15:0] last_stage2;

    always_ff @(posedge gated_clk) begin
        if (stage2_pass0) begin
            demand_stage2 <= demand_next;
            limited_stage2 <= limited_next;
        end else begin
            demand_stage2 <= word_demand;
            limited_stage2 <= word_limited;
        end
        if (word_limited) begin
            stored_search_demand <= UNLIMITED;
        end else if (stored_sum[16]) begin
            stored_search_demand <= 17'h0FFFF;
        end else begin
            stored_search_demand <= stored_sum;
        end
        last_stage2 <= word_last;
    end

    assign updated_demand = demand_stage2;
    assign updated_limited = limited_stage2;

    // stage 3 search demand, taken from the update in the first pass
    logic [16:0] updated_sum;
    logic [16:0] updated_search_demand;
    logic [16:0] search_demand;

    assign updated_sum = 17'(demand_stage2[23:8]) + 17'(demand_stage2[23:10]);

    always_comb begin
        if (limited_stage2) begin
            updated_search_demand = UNLIMITED;
        end else if (updated_sum[16]) begin
            updated_search_demand = 17'h0FFFF;
        end else begin
            updated_search_demand = updated_sum;
        end
    end

    assign search_demand = stage3_pass0 ? updated_search_demand : stored_search_demand;

    // last rate of the word, which becomes the previous rate at the stage-4 write of the rate pass
    always_ff @(posedge gated_clk) begin
        previous_rate <= last_stage2;
    end

    // candidate lanes
    logic [15:0]     low;
    logic [13:0]     range_quotient;
    logic [4:0]      range_remainder;
    logic [16*K-1:0] candidates;
    logic [20*K-1:0] products;
    logic [24*K-1:0] totals;

    for (genvar lane = 0; lane < K; lane++) begin : g_lane
        candidate_lane #(
            .K     (K),
            .INDEX (lane + 1)
        ) u_lane (
            .clk                (gated_clk),
            .pass_init          (pass_init),
            .pass_end_offset    (pass_end_offset),
            .pass_end_candidate (pass_end_candidate),
            .range_quotient     (range_quotient),
            .range_remainder    (range_remainder),
            .low                (low),
            .weight             (word_weight),
            .search_demand      (search_demand),
            .stage4_first       (stage4_first),
            .stage4_search      (stage4_search),
            .candidate          (candidates[16 * lane +: 16]),
            .product            (products[20 * lane +: 20]),
            .total              (totals[24 * lane +: 24])
        );
    end

    // After the sixth pass the range is 1, so every candidate equals the share F and lane 1
    // serves the rate pass.
    assign share_product = products[19:0];

    // pass end
    share_select #(
        .K (K)
    ) u_share_select (
        .clk              (gated_clk),
        .pass_init        (pass_init),
        .pass_end_compare (pass_end_compare),
        .pass_end_select  (pass_end_select),
        .capacity         (capacity),
        .totals           (totals),
        .candidates       (candidates),
        .low              (low),
        .range_quotient   (range_quotient),
        .range_remainder  (range_remainder)
    );

endmodule
