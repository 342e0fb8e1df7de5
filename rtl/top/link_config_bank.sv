// Link configuration of one column: links 4c to 4c+3 of the north partition c and
// links 16+4c to 16+4c+3 of the south partition c+4, driven to the partitions as static wires.
module link_config_bank #(
    parameter int COLUMN = 0
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        commit_valid,
    input  logic [4:0]  commit_link,
    input  logic [16:0] commit_link_rate,
    input  logic [3:0]  commit_queue_shift,
    input  logic [16:0] commit_min_capacity,
    input  logic [2:0]  commit_ewma_shift,
    input  logic [15:0] commit_rate_floor,
    input  logic        commit_enable,
    input  logic        clear_enables,

    output logic [67:0] north_link_rate,
    output logic [15:0] north_queue_shift,
    output logic [67:0] north_min_capacity,
    output logic [11:0] north_ewma_shift,
    output logic [63:0] north_rate_floor,
    output logic [3:0]  north_enable,

    output logic [67:0] south_link_rate,
    output logic [15:0] south_queue_shift,
    output logic [67:0] south_min_capacity,
    output logic [11:0] south_ewma_shift,
    output logic [63:0] south_rate_floor,
    output logic [3:0]  south_enable
);

    // entry {row, link within partition}, with row 1 in the south
    logic [16:0] link_rate [8];
    logic [3:0]  queue_shift [8];
    logic [16:0] min_capacity [8];
    logic [2:0]  ewma_shift [8];
    logic [15:0] rate_floor [8];
    logic [7:0]  enable;

    for (genvar entry = 0; entry < 8; entry++) begin : bank_entry
        logic load;

        assign load = commit_valid && commit_link[3:2] == 2'(COLUMN) && {commit_link[4], commit_link[1:0]} == 3'(entry);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                link_rate[entry]    <= '0;
                queue_shift[entry]  <= '0;
                min_capacity[entry] <= '0;
                ewma_shift[entry]   <= '0;
                rate_floor[entry]   <= '0;
            end else if (load) begin
                link_rate[entry]    <= commit_link_rate;
                queue_shift[entry]  <= commit_queue_shift;
                min_capacity[entry] <= commit_min_capacity;
                ewma_shift[entry]   <= commit_ewma_shift;
                rate_floor[entry]   <= commit_rate_floor;
            end
        end

        // a power-down clear wins over a commit in the same cycle
        always_ff @(posedge clk) begin
            if (!rst_n || clear_enables) begin
                enable[entry] <= 1'b0;
            end else if (load) begin
                enable[entry] <= commit_enable;
            end
        end
    end

    // partition pins
    for (genvar link = 0; link < 4; link++) begin : pin_map
        assign north_link_rate[17*link +: 17]    = link_rate[link];
        assign north_queue_shift[4*link +: 4]    = queue_shift[link];
        assign north_min_capacity[17*link +: 17] = min_capacity[link];
        assign north_ewma_shift[3*link +: 3]     = ewma_shift[link];
        assign north_rate_floor[16*link +: 16]   = rate_floor[link];
        assign north_enable[link]                = enable[link];

        assign south_link_rate[17*link +: 17]    = link_rate[4+link];
        assign south_queue_shift[4*link +: 4]    = queue_shift[4+link];
        assign south_min_capacity[17*link +: 17] = min_capacity[4+link];
        assign south_ewma_shift[3*link +: 3]     = ewma_shift[4+link];
        assign south_rate_floor[16*link +: 16]   = rate_floor[4+link];
        assign south_enable[link]                = enable[4+link];
    end

endmodule
