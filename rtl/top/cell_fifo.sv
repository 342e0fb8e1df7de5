// Output FIFO of four cells (twelve beats) with registered output ports.
// A cell is written whole into the next of four cell slots when at most nine beats are
// held at the start of that cycle, else it is dropped and counted. The output register
// holds the oldest beat. It is loaded from the slots when a beat is accepted and from
// the incoming cell when the FIFO runs empty.
module cell_fifo (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         cell_write,
    input  logic [383:0] cell_beats,

    output logic [127:0] cell_data,
    output logic         cell_valid,
    input  logic         cell_ready,
    output logic         cell_first,
    output logic         cell_last,

    output logic         cell_drop
);

    logic [383:0] slot [4];
    logic [1:0]   write_slot;
    logic [1:0]   read_slot;
    logic [1:0]   read_beat;
    logic [3:0]   count;

    // admission
    logic store;
    logic accept;
    logic drains;

    assign store  = cell_write && count <= 4'd9;
    assign accept = cell_valid && cell_ready;
    assign drains = count == 4'd0 || (count == 4'd1 && accept);

    // beat after the one at the output
    logic [1:0]   next_slot;
    logic [1:0]   next_beat;
    logic [383:0] next_cell;
    logic [127:0] next_data;

    assign next_slot = (read_beat == 2'd2) ? read_slot + 2'd1 : read_slot;
    assign next_beat = (read_beat == 2'd2) ? 2'd0 : read_beat + 2'd1;
    assign next_cell = slot[next_slot];
    assign next_data = next_cell[383-128*next_beat -: 128];

    // slots
    always_ff @(posedge clk) begin
        if (store) begin
            slot[write_slot] <= cell_beats;
        end
    end

    // pointers and fill
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 2'd0;
            read_slot  <= 2'd0;
            read_beat  <= 2'd0;
            count      <= 4'd0;
            cell_valid <= 1'b0;
            cell_drop  <= 1'b0;
        end else begin
            cell_drop  <= cell_write && !store;
            count      <= count + (store ? 4'd3 : 4'd0) - (accept ? 4'd1 : 4'd0);
            cell_valid <= !drains || store;
            if (store) begin
                write_slot <= write_slot + 2'd1;
            end
            if (accept) begin
                read_slot <= next_slot;
                read_beat <= next_beat;
            end
        end
    end

    // output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cell_first <= 1'b0;
            cell_last  <= 1'b0;
        end else if (accept && !drains) begin
            cell_first <= next_beat == 2'd0;
            cell_last  <= next_beat == 2'd2;
        end else if (drains && store) begin
            cell_first <= 1'b1;
            cell_last  <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (accept && !drains) begin
            cell_data <= next_data;
        end else if (drains && store) begin
            cell_data <= cell_beats[383 -: 128];
        end
    end

endmodule
