// Rate bus along the spine, from the partition clamps east to the cell builder.
// Column c merges its north and south partition, only one of which sends at a time, and
// passes c registers before it joins the bus stage of its column. Every partition is then
// four registers from the builder, and the eight streams arrive back to back as they
// leave the partitions.
module rate_bus (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [7:0]   rate_valid,
    input  logic [55:0]  rate_dest,
    input  logic [511:0] rate_value,
    input  logic [31:0]  rate_enable,

    output logic         bus_valid,
    output logic [2:0]   bus_partition,
    output logic [6:0]   bus_dest,
    output logic [63:0]  bus_value,
    output logic [3:0]   bus_enable
);

    // beat: {partition, destination, rates, enables}
    localparam int BEAT_WIDTH = 78;

    logic                  stage_valid [4];
    logic [BEAT_WIDTH-1:0] stage_beat [4];

    for (genvar column = 0; column < 4; column++) begin : column_entry
        localparam int NORTH = column;
        localparam int SOUTH = column + 4;

        logic                  merged_valid;
        logic [BEAT_WIDTH-1:0] merged_beat;
        logic                  entry_valid;
        logic [BEAT_WIDTH-1:0] entry_beat;

        assign merged_valid = rate_valid[NORTH] || rate_valid[SOUTH];
        assign merged_beat  = rate_valid[SOUTH] ?
            {3'(SOUTH), rate_dest[7*SOUTH +: 7], rate_value[64*SOUTH +: 64], rate_enable[4*SOUTH +: 4]} :
            {3'(NORTH), rate_dest[7*NORTH +: 7], rate_value[64*NORTH +: 64], rate_enable[4*NORTH +: 4]};

        // delay ahead of the bus
        if (column == 0) begin : direct
            assign entry_valid = merged_valid;
            assign entry_beat  = merged_beat;
        end else begin : delayed
            logic                  delay_valid [column];
            logic [BEAT_WIDTH-1:0] delay_beat [column];

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    delay_valid[0] <= 1'b0;
                end else begin
                    delay_valid[0] <= merged_valid;
                end
                delay_beat[0] <= merged_beat;
            end

            for (genvar step = 1; step < column; step++) begin : delay_step
                always_ff @(posedge clk) begin
                    if (!rst_n) begin
                        delay_valid[step] <= 1'b0;
                    end else begin
                        delay_valid[step] <= delay_valid[step-1];
                    end
                    delay_beat[step] <= delay_beat[step-1];
                end
            end

            assign entry_valid = delay_valid[column-1];
            assign entry_beat  = delay_beat[column-1];
        end

        // bus stage of the column
        if (column == 0) begin : first_stage
            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    stage_valid[0] <= 1'b0;
                end else begin
                    stage_valid[0] <= entry_valid;
                end
                stage_beat[0] <= entry_beat;
            end
        end else begin : next_stage
            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    stage_valid[column] <= 1'b0;
                end else begin
                    stage_valid[column] <= entry_valid || stage_valid[column-1];
                end
                stage_beat[column] <= entry_valid ? entry_beat : stage_beat[column-1];
            end
        end
    end

    assign bus_valid                                        = stage_valid[3];
    assign {bus_partition, bus_dest, bus_value, bus_enable} = stage_beat[3];

endmodule
