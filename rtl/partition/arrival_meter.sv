// Arrival meter of one link, with byte counts per destination in two banks (meter A and meter B).
// An accepted descriptor reads its word in the counting bank, and the sum is written back three
// cycles later, so the four-cycle rule keeps two read-modify-writes of one link apart. Each
// descriptor carries the bank that it read, and one in flight at the swap finishes there. In the
// first pass the allocator reads the other bank and clears every word in the cycle after its
// read, because the two port clocks of a register file do not fix the order of a read and a
// write in one cycle.
module arrival_meter (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        accept,
    input  logic [6:0]  dest,
    input  logic [8:0]  length,
    input  logic        count_bank,
    input  logic        read_bank,
    input  logic        drain,
    input  logic [6:0]  drain_flow,
    input  logic        clearing,
    input  logic [6:0]  clear_address,
    input  logic [63:0] meter_a_read_data,
    input  logic [63:0] meter_b_read_data,
    output logic        meter_a_read_enable,
    output logic [6:0]  meter_a_read_address,
    output logic        meter_a_write_enable,
    output logic [6:0]  meter_a_write_address,
    output logic [63:0] meter_a_write_data,
    output logic        meter_b_read_enable,
    output logic [6:0]  meter_b_read_address,
    output logic        meter_b_write_enable,
    output logic [6:0]  meter_b_write_address,
    output logic [63:0] meter_b_write_data,
    output logic [16:0] count
);

    // descriptor pipeline
    logic        read_pending;
    logic        read_pending_bank;
    logic [6:0]  read_pending_dest;
    logic [8:0]  read_pending_length;
    logic        add_pending;
    logic        add_bank;
    logic [6:0]  add_dest;
    logic [8:0]  add_length;
    logic        write_pending;
    logic        write_bank;
    logic [6:0]  write_dest;
    logic [16:0] write_count;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
            add_pending <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            read_pending <= accept;
            add_pending <= read_pending;
            write_pending <= add_pending;
        end
    end

    // read data straight from the macros
    logic [16:0] word_a;
    logic [16:0] word_b;

    always_ff @(posedge clk) begin
        word_a <= meter_a_read_data[16:0];
        word_b <= meter_b_read_data[16:0];
    end

    always_ff @(posedge clk) begin
        read_pending_bank <= count_bank;
        read_pending_dest <= dest;
        read_pending_length <= length;
        add_bank <= read_pending_bank;
        add_dest <= read_pending_dest;
        add_length <= read_pending_length;
        write_bank <= add_bank;
        write_dest <= add_dest;
        write_count <= (add_bank ? word_b : word_a) + 17'(add_length);
    end

    // zero for each drained word, written one cycle after its read
    logic       drained;
    logic       drained_bank;
    logic [6:0] drained_flow;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            drained <= 1'b0;
        end else begin
            drained <= drain;
        end
    end

    always_ff @(posedge clk) begin
        drained_bank <= read_bank;
        drained_flow <= drain_flow;
    end

    // meter A
    logic counting_a;
    logic draining_a;
    logic writing_a;
    logic zeroing_a;

    assign counting_a = !count_bank;
    assign draining_a = drain && !read_bank;
    assign writing_a = write_pending && !write_bank;
    assign zeroing_a = drained && !drained_bank;

    assign meter_a_read_enable = (accept && counting_a) || draining_a;
    assign meter_a_read_address = counting_a ? dest : drain_flow;
    assign meter_a_write_enable = clearing || writing_a || zeroing_a;
    assign meter_a_write_address = clearing ? clear_address : (writing_a ? write_dest : drained_flow);
    assign meter_a_write_data = (writing_a && !clearing) ? {47'b0, write_count} : '0;

    // meter B
    logic counting_b;
    logic draining_b;
    logic writing_b;
    logic zeroing_b;

    assign counting_b = count_bank;
    assign draining_b = drain && read_bank;
    assign writing_b = write_pending && write_bank;
    assign zeroing_b = drained && drained_bank;

    assign meter_b_read_enable = (accept && counting_b) || draining_b;
    assign meter_b_read_address = counting_b ? dest : drain_flow;
    assign meter_b_write_enable = clearing || writing_b || zeroing_b;
    assign meter_b_write_address = clearing ? clear_address : (writing_b ? write_dest : drained_flow);
    assign meter_b_write_data = (writing_b && !clearing) ? {47'b0, write_count} : '0;

    // count of the previous interval for the first pass
    assign count = read_bank ? word_b : word_a;

endmodule
