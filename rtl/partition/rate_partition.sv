// Hardened rate partition with four link slices in lockstep, their sequencer and the weight queue.
// Every output leaves a flip-flop and every input enters one, scan aside. The chains are stitched
// after synthesis, so scan_out is tied low here.
module rate_partition #(
    parameter int K = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  link_valid,
    input  logic [27:0] link_dest,
    input  logic [35:0] link_length,
    input  logic [63:0] link_qdepth,
    input  logic        interval_start,
    input  logic [67:0] cfg_link_rate,
    input  logic [15:0] cfg_queue_shift,
    input  logic [67:0] cfg_min_capacity,
    input  logic [11:0] cfg_ewma_shift,
    input  logic [63:0] cfg_rate_floor,
    input  logic [3:0]  cfg_enable,
    input  logic        weight_valid,
    input  logic [1:0]  weight_link,
    input  logic [6:0]  weight_dest,
    input  logic [3:0]  weight_value,
    output logic        weight_credit,
    output logic        rate_valid,
    output logic [6:0]  rate_dest,
    output logic [63:0] rate_value,
    output logic [3:0]  rate_enable,
    output logic [3:0]  drop_pulse,
    output logic        part_ready,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // reset at the pin
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // sequencer
    logic       clearing;
    logic [6:0] clear_address;
    logic       active;
    logic       interval_begin;
    logic       count_bank;
    logic       read_bank;
    logic       read_valid;
    logic       read_pass0;
    logic [6:0] read_flow;
    logic       stage2_pass0;
    logic       stage3_pass0;
    logic       stage3_rate;
    logic [6:0] stage3_flow;
    logic       stage4_first;
    logic       stage4_search;
    logic       stage4_rate;
    logic [6:0] stage4_flow;
    logic       pass_init;
    logic       pass_end_compare;
    logic       pass_end_select;
    logic       pass_end_offset;
    logic       pass_end_candidate;
    logic       allocator_enable;
    logic       idle_window;

    partition_sequencer u_sequencer (
        .clk                (clk),
        .reset_n            (reset_n),
        .interval_start     (interval_start),
        .part_ready         (part_ready),
        .clearing           (clearing),
        .clear_address      (clear_address),
        .active             (active),
        .interval_begin     (interval_begin),
        .count_bank         (count_bank),
        .read_bank          (read_bank),
        .read_valid         (read_valid),
        .read_pass0         (read_pass0),
        .read_flow          (read_flow),
        .stage2_pass0       (stage2_pass0),
        .stage3_pass0       (stage3_pass0),
        .stage3_rate        (stage3_rate),
        .stage3_flow        (stage3_flow),
        .stage4_first       (stage4_first),
        .stage4_search      (stage4_search),
        .stage4_rate        (stage4_rate),
        .stage4_flow        (stage4_flow),
        .pass_init          (pass_init),
        .pass_end_compare   (pass_end_compare),
        .pass_end_select    (pass_end_select),
        .pass_end_offset    (pass_end_offset),
        .pass_end_candidate (pass_end_candidate),
        .allocator_enable   (allocator_enable),
        .idle_window        (idle_window),
        .rate_dest          (rate_dest)
    );

    assign rate_valid = stage4_rate;

    // weight queue
    logic       weight_apply;
    logic [1:0] apply_link;
    logic [6:0] apply_dest;
    logic [3:0] apply_value;

    weight_queue u_weight_queue (
        .clk           (clk),
        .reset_n       (reset_n),
        .weight_valid  (weight_valid),
        .weight_link   (weight_link),
        .weight_dest   (weight_dest),
        .weight_value  (weight_value),
        .idle_window   (idle_window),
        .apply         (weight_apply),
        .apply_link    (apply_link),
        .apply_dest    (apply_dest),
        .apply_value   (apply_value),
        .weight_credit (weight_credit)
    );

    // link 0
    link_slice #(
        .K (K)
    ) u_slice_0 (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .link_valid         (link_valid[0]),
        .link_dest          (link_dest[6:0]),
        .link_length        (link_length[8:0]),
        .link_qdepth        (link_qdepth[15:0]),
        .cfg_link_rate      (cfg_link_rate[16:0]),
        .cfg_queue_shift    (cfg_queue_shift[3:0]),
        .cfg_min_capacity   (cfg_min_capacity[16:0]),
        .cfg_ewma_shift     (cfg_ewma_shift[2:0]),
        .cfg_rate_floor     (cfg_rate_floor[15:0]),
        .cfg_enable         (cfg_enable[0]),
        .clearing           (clearing),
        .clear_address      (clear_address),
        .active             (active),
        .interval_begin     (interval_begin),
        .count_bank         (count_bank),
        .read_bank          (read_bank),
        .read_valid         (read_valid),
        .read_pass0         (read_pass0),
        .read_flow          (read_flow),
        .stage2_pass0       (stage2_pass0),
        .stage3_pass0       (stage3_pass0),
        .stage3_rate        (stage3_rate),
        .stage3_flow        (stage3_flow),
        .stage4_first       (stage4_first),
        .stage4_search      (stage4_search),
        .stage4_rate        (stage4_rate),
        .stage4_flow        (stage4_flow),
        .pass_init          (pass_init),
        .pass_end_compare   (pass_end_compare),
        .pass_end_select    (pass_end_select),
        .pass_end_offset    (pass_end_offset),
        .pass_end_candidate (pass_end_candidate),
        .allocator_enable   (allocator_enable),
        .weight_write       (weight_apply && apply_link == 2'd0),
        .weight_dest        (apply_dest),
        .weight_value       (apply_value),
        .drop_pulse         (drop_pulse[0]),
        .rate_value         (rate_value[15:0]),
        .rate_enable        (rate_enable[0])
    );

    // link 1
    link_slice #(
        .K (K)
    ) u_slice_1 (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .link_valid         (link_valid[1]),
        .link_dest          (link_dest[13:7]),
        .link_length        (link_length[17:9]),
        .link_qdepth        (link_qdepth[31:16]),
        .cfg_link_rate      (cfg_link_rate[33:17]),
        .cfg_queue_shift    (cfg_queue_shift[7:4]),
        .cfg_min_capacity   (cfg_min_capacity[33:17]),
        .cfg_ewma_shift     (cfg_ewma_shift[5:3]),
        .cfg_rate_floor     (cfg_rate_floor[31:16]),
        .cfg_enable         (cfg_enable[1]),
        .clearing           (clearing),
        .clear_address      (clear_address),
        .active             (active),
        .interval_begin     (interval_begin),
        .count_bank         (count_bank),
        .read_bank          (read_bank),
        .read_valid         (read_valid),
        .read_pass0         (read_pass0),
        .read_flow          (read_flow),
        .stage2_pass0       (stage2_pass0),
        .stage3_pass0       (stage3_pass0),
        .stage3_rate        (stage3_rate),
        .stage3_flow        (stage3_flow),
        .stage4_first       (stage4_first),
        .stage4_search      (stage4_search),
        .stage4_rate        (stage4_rate),
        .stage4_flow        (stage4_flow),
        .pass_init          (pass_init),
        .pass_end_compare   (pass_end_compare),
        .pass_end_select    (pass_end_select),
        .pass_end_offset    (pass_end_offset),
        .pass_end_candidate (pass_end_candidate),
        .allocator_enable   (allocator_enable),
        .weight_write       (weight_apply && apply_link == 2'd1),
        .weight_dest        (apply_dest),
        .weight_value       (apply_value),
        .drop_pulse         (drop_pulse[1]),
        .rate_value         (rate_value[31:16]),
        .rate_enable        (rate_enable[1])
    );

    // link 2
    link_slice #(
        .K (K)
    ) u_slice_2 (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .link_valid         (link_valid[2]),
        .link_dest          (link_dest[20:14]),
        .link_length        (link_length[26:18]),
        .link_qdepth        (link_qdepth[47:32]),
        .cfg_link_rate      (cfg_link_rate[50:34]),
        .cfg_queue_shift    (cfg_queue_shift[11:8]),
        .cfg_min_capacity   (cfg_min_capacity[50:34]),
        .cfg_ewma_shift     (cfg_ewma_shift[8:6]),
        .cfg_rate_floor     (cfg_rate_floor[47:32]),
        .cfg_enable         (cfg_enable[2]),
        .clearing           (clearing),
        .clear_address      (clear_address),
        .active             (active),
        .interval_begin     (interval_begin),
        .count_bank         (count_bank),
        .read_bank          (read_bank),
        .read_valid         (read_valid),
        .read_pass0         (read_pass0),
        .read_flow          (read_flow),
        .stage2_pass0       (stage2_pass0),
        .stage3_pass0       (stage3_pass0),
        .stage3_rate        (stage3_rate),
        .stage3_flow        (stage3_flow),
        .stage4_first       (stage4_first),
        .stage4_search      (stage4_search),
        .stage4_rate        (stage4_rate),
        .stage4_flow        (stage4_flow),
        .pass_init          (pass_init),
        .pass_end_compare   (pass_end_compare),
        .pass_end_select    (pass_end_select),
        .pass_end_offset    (pass_end_offset),
        .pass_end_candidate (pass_end_candidate),
        .allocator_enable   (allocator_enable),
        .weight_write       (weight_apply && apply_link == 2'd2),
        .weight_dest        (apply_dest),
        .weight_value       (apply_value),
        .drop_pulse         (drop_pulse[2]),
        .rate_value         (rate_value[47:32]),
        .rate_enable        (rate_enable[2])
    );

    // link 3
    link_slice #(
        .K (K)
    ) u_slice_3 (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .link_valid         (link_valid[3]),
        .link_dest          (link_dest[27:21]),
        .link_length        (link_length[35:27]),
        .link_qdepth        (link_qdepth[63:48]),
        .cfg_link_rate      (cfg_link_rate[67:51]),
        .cfg_queue_shift    (cfg_queue_shift[15:12]),
        .cfg_min_capacity   (cfg_min_capacity[67:51]),
        .cfg_ewma_shift     (cfg_ewma_shift[11:9]),
        .cfg_rate_floor     (cfg_rate_floor[63:48]),
        .cfg_enable         (cfg_enable[3]),
        .clearing           (clearing),
        .clear_address      (clear_address),
        .active             (active),
        .interval_begin     (interval_begin),
        .count_bank         (count_bank),
        .read_bank          (read_bank),
        .read_valid         (read_valid),
        .read_pass0         (read_pass0),
        .read_flow          (read_flow),
        .stage2_pass0       (stage2_pass0),
        .stage3_pass0       (stage3_pass0),
        .stage3_rate        (stage3_rate),
        .stage3_flow        (stage3_flow),
        .stage4_first       (stage4_first),
        .stage4_search      (stage4_search),
        .stage4_rate        (stage4_rate),
        .stage4_flow        (stage4_flow),
        .pass_init          (pass_init),
        .pass_end_compare   (pass_end_compare),
        .pass_end_select    (pass_end_select),
        .pass_end_offset    (pass_end_offset),
        .pass_end_candidate (pass_end_candidate),
        .allocator_enable   (allocator_enable),
        .weight_write       (weight_apply && apply_link == 2'd3),
        .weight_dest        (apply_dest),
        .weight_value       (apply_value),
        .drop_pulse         (drop_pulse[3]),
        .rate_value         (rate_value[63:48]),
        .rate_enable        (rate_enable[3])
    );

    // scan chains are stitched by the flow
    assign scan_out = '0;

endmodule
