// Unit registers at the west end: status, event counters, weight credits, the weight
// write registers and the link configuration shadows. A ring access is executed in the
// single cycle in which access_valid is high, and its answer is read in that cycle.
// A commit copies one link's shadow set into a register stage that the column banks load.
module register_file (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        access_valid,
    input  logic        access_write,
    input  logic [11:0] access_address,
    input  logic [7:0]  access_write_data,
    output logic [7:0]  access_read_data,
    output logic [7:0]  access_status,

    input  logic        running,
    input  logic        power_down_ack,
    input  logic        partitions_in_reset,
    input  logic        partitions_clearing,
    input  logic [7:0]  partition_rst_n,

    input  logic [31:0] drop_pulse,
    input  logic [7:0]  weight_credit,
    input  logic        cell_drop,

    output logic        weight_write_valid,
    output logic [4:0]  weight_link,
    output logic [6:0]  weight_dest,
    output logic [3:0]  weight_value,

    output logic        commit_valid,
    output logic [4:0]  commit_link,
    output logic [16:0] commit_link_rate,
    output logic [3:0]  commit_queue_shift,
    output logic [16:0] commit_min_capacity,
    output logic [2:0]  commit_ewma_shift,
    output logic [15:0] commit_rate_floor,
    output logic        commit_enable,
    input  logic [31:0] bank_enable
);

    localparam logic [7:0] STATUS_DONE        = 8'h01;
    localparam logic [7:0] STATUS_REFUSED     = 8'h03;
    localparam logic [7:0] STATUS_NO_REGISTER = 8'h04;

    // Saturating event counter with read-to-clear. An event in the cycle of the clearing
    // read is kept, so the counter then reads 1.
    function automatic logic [7:0] counter_next(
        input logic [7:0] count,
        input logic       clear,
        input logic       increment
    );
        if (clear) begin
            return {7'd0, increment};
        end
        if (increment && count != 8'hFF) begin
            return count + 8'd1;
        end
        return count;
    endfunction

    // event inputs, registered on their way from the partitions and the builder
    logic [31:0] drop_event;
    logic [7:0]  credit_event;
    logic        cell_drop_event;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_event      <= '0;
            credit_event    <= '0;
            cell_drop_event <= 1'b0;
        end else begin
            drop_event      <= drop_pulse;
            credit_event    <= weight_credit;
            cell_drop_event <= cell_drop;
        end
    end

    // address decode
    logic       read_access;
    logic       write_access;
    logic       select_status;
    logic       select_cell_drops;
    logic       select_weight_errors;
    logic       select_weight_link;
    logic       select_weight_dest;
    logic       select_weight_write;
    logic       select_credits;
    logic       select_link_drops;
    logic       select_shadow;
    logic       select_commit;
    logic [4:0] link_index;
    logic [2:0] partition_index;
    logic [2:0] shadow_field;

    assign read_access          = access_valid && !access_write;
    assign write_access         = access_valid && access_write;
    assign select_status        = access_address == 12'h000;
    assign select_cell_drops    = access_address == 12'h001;
    assign select_weight_errors = access_address == 12'h002;
    assign select_weight_link   = access_address == 12'h008;
    assign select_weight_dest   = access_address == 12'h009;
    assign select_weight_write  = access_address == 12'h00A;
    assign select_credits       = access_address[11:3] == 9'h002;
    assign select_link_drops    = access_address[11:5] == 7'h01;
    assign select_shadow        = access_address[11:8] == 4'h1;
    assign select_commit        = access_address[11:5] == 7'h10;
    assign link_index           = access_address[8] ? access_address[7:3] : access_address[4:0];
    assign partition_index      = access_address[2:0];
    assign shadow_field         = access_address[2:0];

    // registers
    logic [7:0]  cell_drops;
    logic [7:0]  weight_errors;
    logic [7:0]  link_drops [32];
    logic [3:0]  credits [8];
    logic [16:0] shadow_link_rate [32];
    logic [3:0]  shadow_queue_shift [32];
    logic [16:0] shadow_min_capacity [32];
    logic [2:0]  shadow_ewma_shift [32];
    logic [15:0] shadow_rate_floor [32];

    // weight write admission
    logic [2:0] weight_partition;
    logic       weight_accept;
    logic       weight_refuse;

    assign weight_partition = weight_link[4:2];
    assign weight_accept    = write_access && select_weight_write && running && credits[weight_partition] != 4'd0;
    assign weight_refuse    = write_access && select_weight_write && !weight_accept;

    // read data and status of the access in progress
    always_comb begin
        access_read_data = 8'h00;
        access_status    = STATUS_DONE;
        if (select_status) begin
            access_read_data = {4'd0, partitions_clearing, partitions_in_reset, power_down_ack, running};
        end else if (select_cell_drops) begin
            access_read_data = cell_drops;
        end else if (select_weight_errors) begin
            access_read_data = weight_errors;
        end else if (select_weight_link) begin
            access_read_data = {3'd0, weight_link};
        end else if (select_weight_dest) begin
            access_read_data = {1'b0, weight_dest};
        end else if (select_weight_write) begin
            if (weight_refuse) begin
                access_status = STATUS_REFUSED;
            end
        end else if (select_credits) begin
            access_read_data = {4'd0, credits[partition_index]};
        end else if (select_link_drops) begin
            access_read_data = link_drops[link_index];
        end else if (select_shadow) begin
            case (shadow_field)
                3'd0:    access_read_data = shadow_link_rate[link_index][7:0];
                3'd1:    access_read_data = shadow_link_rate[link_index][15:8];
                3'd2:    access_read_data = {shadow_queue_shift[link_index], 3'd0, shadow_link_rate[link_index][16]};
                3'd3:    access_read_data = shadow_min_capacity[link_index][7:0];
                3'd4:    access_read_data = shadow_min_capacity[link_index][15:8];
                3'd5:    access_read_data = {1'b0, shadow_ewma_shift[link_index], 3'd0, shadow_min_capacity[link_index][16]};
                3'd6:    access_read_data = shadow_rate_floor[link_index][7:0];
                default: access_read_data = shadow_rate_floor[link_index][15:8];
            endcase
        end else if (select_commit) begin
            access_read_data = {7'd0, bank_enable[link_index]};
        end else begin
            access_status = STATUS_NO_REGISTER;
        end
    end

    // counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cell_drops    <= 8'h00;
            weight_errors <= 8'h00;
        end else begin
            cell_drops    <= counter_next(cell_drops, read_access && select_cell_drops, cell_drop_event);
            weight_errors <= counter_next(weight_errors, read_access && select_weight_errors, weight_refuse);
        end
    end

    for (genvar link = 0; link < 32; link++) begin : link_counter
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                link_drops[link] <= 8'h00;
            end else begin
                link_drops[link] <= counter_next(link_drops[link], read_access && select_link_drops && link_index == link, drop_event[link]);
            end
        end
    end

    // Credits are held at 8 while the partition is in reset, which also covers a write
    // that was still on the bus when the reset came.
    for (genvar partition = 0; partition < 8; partition++) begin : partition_credit
        logic take;

        assign take = weight_accept && weight_partition == partition;

        always_ff @(posedge clk) begin
            if (!rst_n || !partition_rst_n[partition]) begin
                credits[partition] <= 4'd8;
            end else if (take && !credit_event[partition]) begin
                credits[partition] <= credits[partition] - 4'd1;
            end else if (credit_event[partition] && !take) begin
                credits[partition] <= credits[partition] + 4'd1;
            end
        end
    end

    // weight write registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            weight_link        <= 5'd0;
            weight_dest        <= 7'd0;
            weight_write_valid <= 1'b0;
        end else begin
            weight_write_valid <= weight_accept;
            if (write_access && select_weight_link) begin
                weight_link <= access_write_data[4:0];
            end
            if (write_access && select_weight_dest) begin
                weight_dest <= access_write_data[6:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (weight_accept) begin
            weight_value <= access_write_data[3:0];
        end
    end

    // link configuration shadows
    for (genvar link = 0; link < 32; link++) begin : link_shadow
        logic write_link;

        assign write_link = write_access && select_shadow && link_index == link;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                shadow_link_rate[link]    <= '0;
                shadow_queue_shift[link]  <= '0;
                shadow_min_capacity[link] <= '0;
                shadow_ewma_shift[link]   <= '0;
                shadow_rate_floor[link]   <= '0;
            end else if (write_link) begin
                case (shadow_field)
                    3'd0: shadow_link_rate[link][7:0] <= access_write_data;
                    3'd1: shadow_link_rate[link][15:8] <= access_write_data;
                    3'd2: begin
                        shadow_link_rate[link][16] <= access_write_data[0];
                        shadow_queue_shift[link]   <= access_write_data[7:4];
                    end
                    3'd3: shadow_min_capacity[link][7:0] <= access_write_data;
                    3'd4: shadow_min_capacity[link][15:8] <= access_write_data;
                    3'd5: begin
                        shadow_min_capacity[link][16] <= access_write_data[0];
                        shadow_ewma_shift[link]       <= access_write_data[6:4];
                    end
                    3'd6: shadow_rate_floor[link][7:0] <= access_write_data;
                    default: shadow_rate_floor[link][15:8] <= access_write_data;
                endcase
            end
        end
    end

    // commit stage towards the column banks
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit_valid <= 1'b0;
        end else begin
            commit_valid <= write_access && select_commit;
        end
    end

    always_ff @(posedge clk) begin
        if (write_access && select_commit) begin
            commit_link         <= link_index;
            commit_link_rate    <= shadow_link_rate[link_index];
            commit_queue_shift  <= shadow_queue_shift[link_index];
            commit_min_capacity <= shadow_min_capacity[link_index];
            commit_ewma_shift   <= shadow_ewma_shift[link_index];
            commit_rate_floor   <= shadow_rate_floor[link_index];
            commit_enable       <= access_write_data[0];
        end
    end

endmodule
