// One link of the partition with its pins, meters, demand memory, capacity, allocator and rate pass.
// The demand memory has one write port for four users that the schedule keeps apart: the clear
// after reset, the demand update of the first pass, the last-rate write of the rate pass and the
// weight writes of the idle window. Each writes only its own fields through the bit mask.
module link_slice #(
    parameter int K = 6
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        link_valid,
    input  logic [6:0]  link_dest,
    input  logic [8:0]  link_length,
    input  logic [15:0] link_qdepth,
    input  logic [16:0] cfg_link_rate,
    input  logic [3:0]  cfg_queue_shift,
    input  logic [16:0] cfg_min_capacity,
    input  logic [2:0]  cfg_ewma_shift,
    input  logic [15:0] cfg_rate_floor,
    input  logic        cfg_enable,
    input  logic        clearing,
    input  logic [6:0]  clear_address,
    input  logic        active,
    input  logic        interval_begin,
    input  logic        count_bank,
    input  logic        read_bank,
    input  logic        read_valid,
    input  logic        read_pass0,
    input  logic [6:0]  read_flow,
    input  logic        stage2_pass0,
    input  logic        stage3_pass0,
    input  logic        stage3_rate,
    input  logic [6:0]  stage3_flow,
    input  logic        stage4_first,
    input  logic        stage4_search,
    input  logic        stage4_rate,
    input  logic [6:0]  stage4_flow,
    input  logic        pass_init,
    input  logic        pass_end_compare,
    input  logic        pass_end_select,
    input  logic        pass_end_offset,
    input  logic        pass_end_candidate,
    input  logic        allocator_enable,
    input  logic        weight_write,
    input  logic [6:0]  weight_dest,
    input  logic [3:0]  weight_value,
    output logic        drop_pulse,
    output logic [15:0] rate_value,
    output logic        rate_enable
);

    // link pins
    logic        accept;
    logic [6:0]  dest;
    logic [8:0]  length;
    logic [15:0] qdepth;

    link_input u_link_input (
        .clk         (clk),
        .reset_n     (reset_n),
        .active      (active),
        .link_valid  (link_valid),
        .link_dest   (link_dest),
        .link_length (link_length),
        .link_qdepth (link_qdepth),
        .accept      (accept),
        .dest        (dest),
        .length      (length),
        .qdepth      (qdepth),
        .drop_pulse  (drop_pulse)
    );

    // configuration pins
    logic [16:0] link_rate_q;
    logic [3:0]  queue_shift_q;
    logic [16:0] min_capacity_q;
    logic [2:0]  ewma_shift_q;
    logic [15:0] rate_floor_q;
    logic        enable_q;

    always_ff @(posedge clk) begin
        link_rate_q <= cfg_link_rate;
        queue_shift_q <= cfg_queue_shift;
        min_capacity_q <= cfg_min_capacity;
        ewma_shift_q <= cfg_ewma_shift;
        rate_floor_q <= cfg_rate_floor;
        enable_q <= cfg_enable;
    end

    // configuration of the interval
    logic [2:0]  ewma_shift;
    logic [15:0] rate_floor;
    logic        link_enable;

    always_ff @(posedge clk) begin
        if (interval_begin) begin
            ewma_shift <= ewma_shift_q;
            rate_floor <= rate_floor_q;
            link_enable <= enable_q;
        end
    end

    // capacity
    logic [15:0] capacity;

    capacity_estimator u_capacity (
        .clk            (clk),
        .interval_begin (interval_begin),
        .link_rate      (link_rate_q),
        .queue_shift    (queue_shift_q),
        .min_capacity   (min_capacity_q),
        .qdepth         (qdepth),
        .capacity       (capacity)
    );

    // arrival meter
    logic        meter_a_read_enable;
    logic [6:0]  meter_a_read_address;
    logic [63:0] meter_a_read_data;
    logic        meter_a_write_enable;
    logic [6:0]  meter_a_write_address;
    logic [63:0] meter_a_write_data;
    logic        meter_b_read_enable;
    logic [6:0]  meter_b_read_address;
    logic [63:0] meter_b_read_data;
    logic        meter_b_write_enable;
    logic [6:0]  meter_b_write_address;
    logic [63:0] meter_b_write_data;
    logic [16:0] count;

    arrival_meter u_arrival_meter (
        .clk                   (clk),
        .reset_n               (reset_n),
        .accept                (accept),
        .dest                  (dest),
        .length                (length),
        .count_bank            (count_bank),
        .read_bank             (read_bank),
        .drain                 (read_valid && read_pass0),
        .drain_flow            (read_flow),
        .clearing              (clearing),
        .clear_address         (clear_address),
        .meter_a_read_data     (meter_a_read_data),
        .meter_b_read_data     (meter_b_read_data),
        .meter_a_read_enable   (meter_a_read_enable),
        .meter_a_read_address  (meter_a_read_address),
        .meter_a_write_enable  (meter_a_write_enable),
        .meter_a_write_address (meter_a_write_address),
        .meter_a_write_data    (meter_a_write_data),
        .meter_b_read_enable   (meter_b_read_enable),
        .meter_b_read_address  (meter_b_read_address),
        .meter_b_write_enable  (meter_b_write_enable),
        .meter_b_write_address (meter_b_write_address),
        .meter_b_write_data    (meter_b_write_data),
        .count                 (count)
    );

    memory_128x64 u_meter_a (
        .clk           (clk),
        .reset_n       (reset_n),
        .test_enable   (scan_en),
        .read_enable   (meter_a_read_enable),
        .read_address  (meter_a_read_address),
        .read_data     (meter_a_read_data),
        .write_enable  (meter_a_write_enable),
        .write_address (meter_a_write_address),
        .write_data    (meter_a_write_data),
        .write_mask    ({64{1'b1}})
    );

    memory_128x64 u_meter_b (
        .clk           (clk),
        .reset_n       (reset_n),
        .test_enable   (scan_en),
        .read_enable   (meter_b_read_enable),
        .read_address  (meter_b_read_address),
        .read_data     (meter_b_read_data),
        .write_enable  (meter_b_write_enable),
        .write_address (meter_b_write_address),
        .write_data    (meter_b_write_data),
        .write_mask    ({64{1'b1}})
    );

    // allocator
    logic [63:0] demand_read_data;
    logic [23:0] updated_demand;
    logic        updated_limited;
    logic [16:0] stored_search_demand;
    logic [19:0] share_product;
    logic [15:0] previous_rate;

    allocator #(
        .K (K)
    ) u_allocator (
        .clk                  (clk),
        .reset_n              (reset_n),
        .scan_en              (scan_en),
        .allocator_enable     (allocator_enable),
        .demand_word          (demand_read_data),
        .count                (count),
        .ewma_shift           (ewma_shift),
        .capacity             (capacity),
        .stage2_pass0         (stage2_pass0),
        .stage3_pass0         (stage3_pass0),
        .stage4_first         (stage4_first),
        .stage4_search        (stage4_search),
        .pass_init            (pass_init),
        .pass_end_compare     (pass_end_compare),
        .pass_end_select      (pass_end_select),
        .pass_end_offset      (pass_end_offset),
        .pass_end_candidate   (pass_end_candidate),
        .updated_demand       (updated_demand),
        .updated_limited      (updated_limited),
        .stored_search_demand (stored_search_demand),
        .share_product        (share_product),
        .previous_rate        (previous_rate)
    );

    // rate pass
    rate_pass u_rate_pass (
        .clk           (clk),
        .reset_n       (reset_n),
        .stage3_rate   (stage3_rate),
        .search_demand (stored_search_demand),
        .share_product (share_product),
        .rate_floor    (rate_floor),
        .link_enable   (link_enable),
        .rate_value    (rate_value),
        .rate_enable   (rate_enable)
    );

    // demand memory write port
    localparam logic [63:0] DEMAND_FIELDS = 64'h1000_0000_00FF_FFFF;
    localparam logic [63:0] WEIGHT_FIELD = 64'h0000_0000_0F00_0000;
    localparam logic [63:0] RATE_FIELDS = 64'h0FFF_FFFF_F000_0000;

    logic        demand_update;
    logic        demand_write_enable;
    logic [6:0]  demand_write_address;
    logic [63:0] demand_write_data;
    logic [63:0] demand_write_mask;

    assign demand_update = stage3_pass0;
    assign demand_write_enable = clearing || demand_update || stage4_rate || weight_write;

    always_comb begin
        if (clearing) begin
            demand_write_address = clear_address;
            demand_write_data = '0;
            demand_write_mask = {64{1'b1}};
        end else begin
            if (demand_update) begin
                demand_write_address = stage3_flow;
            end else if (stage4_rate) begin
                demand_write_address = stage4_flow;
            end else begin
                demand_write_address = weight_dest;
            end
            demand_write_data = {3'b000, updated_limited, previous_rate, rate_value, weight_value, updated_demand};
            demand_write_mask = (demand_update ? DEMAND_FIELDS : '0) | (stage4_rate ? RATE_FIELDS : '0) | (weight_write ? WEIGHT_FIELD : '0);
        end
    end

    memory_128x64 u_demand (
        .clk           (clk),
        .reset_n       (reset_n),
        .test_enable   (scan_en),
        .read_enable   (read_valid),
        .read_address  (read_flow),
        .read_data     (demand_read_data),
        .write_enable  (demand_write_enable),
        .write_address (demand_write_address),
        .write_data    (demand_write_data),
        .write_mask    (demand_write_mask)
    );

endmodule
