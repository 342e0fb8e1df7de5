// Partition schedule, from the memory clear after reset to the controls of the pass pipeline.
// The phase counter holds at 0 until the first interval begins and then reads the partition cycle
// number, so cycle 0 of the first interval decodes like every later one. Each pass reads one flow per
// cycle at stage 0, and its control bits travel with it to the running-total add at stage 4. The
// pass-end steps of the allocator follow the last read of a search pass by five to eight cycles.
module partition_sequencer (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       interval_start,
    output logic       part_ready,
    output logic       clearing,
    output logic [6:0] clear_address,
    output logic       active,
    output logic       interval_begin,
    output logic       count_bank,
    output logic       read_bank,
    output logic       read_valid,
    output logic       read_pass0,
    output logic [6:0] read_flow,
    output logic       stage2_pass0,
    output logic       stage3_pass0,
    output logic       stage3_rate,
    output logic [6:0] stage3_flow,
    output logic       stage4_first,
    output logic       stage4_search,
    output logic       stage4_rate,
    output logic [6:0] stage4_flow,
    output logic       pass_init,
    output logic       pass_end_compare,
    output logic       pass_end_select,
    output logic       pass_end_offset,
    output logic       pass_end_candidate,
    output logic       allocator_enable,
    output logic       idle_window,
    output logic [6:0] rate_dest
);

    localparam int FLOWS = 128;
    localparam int FIRST_READ = 8;
    localparam int PASS_PERIOD = 135;
    localparam int SEARCH_PASSES = 6;
    localparam int RATE_READ = 832;
    localparam int RATE_LAST_WRITE = RATE_READ + FLOWS - 1 + 4;
    localparam int IDLE_FIRST = RATE_LAST_WRITE + 1;

    // interval start at the pin
    logic start_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            start_q <= 1'b0;
        end else begin
            start_q <= interval_start;
        end
    end

    // memory clear after reset
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            clearing <= 1'b1;
            clear_address <= '0;
            part_ready <= 1'b0;
        end else if (clearing) begin
            clear_address <= clear_address + 7'd1;
            if (clear_address == 7'(FLOWS - 1)) begin
                clearing <= 1'b0;
                part_ready <= 1'b1;
            end
        end
    end

    // first interval and phase
    // A start counts only when part_ready was already high in the cycle in which the start was
    // sampled at the pin, so the first interval follows the rise of part_ready as seen outside.
    logic       start_allowed;
    logic       running;
    logic [9:0] phase;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            start_allowed <= 1'b0;
            running <= 1'b0;
            phase <= '0;
        end else begin
            start_allowed <= part_ready;
            if (interval_begin) begin
                running <= 1'b1;
                phase <= 10'd1;
            end else if (running) begin
                phase <= phase + 10'd1;
            end
        end
    end

    assign interval_begin = start_q && start_allowed;
    assign active = running || interval_begin;

    // meter banks
    // A descriptor read in cycle 0 already belongs to the new interval, so the counting bank flips
    // combinationally with the start and the register follows.
    logic count_bank_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count_bank_q <= 1'b0;
        end else if (interval_begin) begin
            count_bank_q <= !count_bank_q;
        end
    end

    assign count_bank = count_bank_q ^ interval_begin;
    assign read_bank = !count_bank_q;

    // pass starts, decoded one cycle ahead
    logic search_next;
    logic rate_next;

    always_comb begin
        search_next = 1'b0;
        for (int pass = 0; pass < SEARCH_PASSES; pass++) begin
            if (phase == 10'(FIRST_READ - 1 + pass * PASS_PERIOD)) begin
                search_next = 1'b1;
            end
        end
    end

    assign rate_next = phase == 10'(RATE_READ - 1);

    // stage 0 reads
    logic read_rate;
    logic read_last;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_pass0 <= 1'b0;
            read_rate <= 1'b0;
            read_flow <= '0;
        end else if (running && (search_next || rate_next)) begin
            read_valid <= 1'b1;
            read_pass0 <= phase == 10'(FIRST_READ - 1);
            read_rate <= rate_next;
            read_flow <= '0;
        end else if (read_valid) begin
            read_flow <= read_flow + 7'd1;
            if (read_flow == 7'(FLOWS - 1)) begin
                read_valid <= 1'b0;
                read_pass0 <= 1'b0;
                read_rate <= 1'b0;
            end
        end
    end

    assign read_last = read_valid && !read_rate && read_flow == 7'(FLOWS - 1);

    // stages 1 to 4
    logic       stage1_search;
    logic       stage1_pass0;
    logic       stage1_rate;
    logic       stage1_first;
    logic [6:0] stage1_flow;
    logic       stage2_search;
    logic       stage2_rate;
    logic       stage2_first;
    logic [6:0] stage2_flow;
    logic       stage3_search;
    logic       stage3_first;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stage1_search <= 1'b0;
            stage1_pass0 <= 1'b0;
            stage1_rate <= 1'b0;
            stage1_first <= 1'b0;
            stage2_search <= 1'b0;
            stage2_pass0 <= 1'b0;
            stage2_rate <= 1'b0;
            stage2_first <= 1'b0;
            stage3_search <= 1'b0;
            stage3_pass0 <= 1'b0;
            stage3_rate <= 1'b0;
            stage3_first <= 1'b0;
            stage4_search <= 1'b0;
            stage4_rate <= 1'b0;
            stage4_first <= 1'b0;
        end else begin
            stage1_search <= read_valid && !read_rate;
            stage1_pass0 <= read_pass0;
            stage1_rate <= read_rate;
            stage1_first <= read_valid && !read_rate && read_flow == '0;
            stage2_search <= stage1_search;
            stage2_pass0 <= stage1_pass0;
            stage2_rate <= stage1_rate;
            stage2_first <= stage1_first;
            stage3_search <= stage2_search;
            stage3_pass0 <= stage2_pass0;
            stage3_rate <= stage2_rate;
            stage3_first <= stage2_first;
            stage4_search <= stage3_search;
            stage4_rate <= stage3_rate;
            stage4_first <= stage3_first;
        end
    end

    always_ff @(posedge clk) begin
        stage1_flow <= read_flow;
        stage2_flow <= stage1_flow;
        stage3_flow <= stage2_flow;
        stage4_flow <= stage3_flow;
    end

    // rate beat destination
    always_ff @(posedge clk) begin
        if (!reset_n || !stage3_rate) begin
            rate_dest <= '0;
        end else begin
            rate_dest <= stage3_flow;
        end
    end

    // pass end, five to eight cycles after the last read
    logic [8:1] last_delay;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            last_delay <= '0;
        end else begin
            last_delay <= {last_delay[7:1], read_last};
        end
    end

    assign pass_end_compare = last_delay[5];
    assign pass_end_select = last_delay[6];
    assign pass_end_offset = last_delay[7];
    assign pass_end_candidate = last_delay[8];

    // first candidates and allocator clock
    // The allocator clock runs from the first read at cycle 8 to the last last-rate write at cycle 963.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pass_init <= 1'b0;
            allocator_enable <= 1'b0;
        end else begin
            pass_init <= running && phase == 10'(FIRST_READ - 1);
            if (running && phase == 10'(FIRST_READ - 1)) begin
                allocator_enable <= 1'b1;
            end else if (phase == 10'(RATE_LAST_WRITE)) begin
                allocator_enable <= 1'b0;
            end
        end
    end

    // weight window
    assign idle_window = active && (phase >= 10'(IDLE_FIRST) || phase < 10'(FIRST_READ));

endmodule
