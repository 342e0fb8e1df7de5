// Control cell builder at the east end of the spine.
// Four consecutive beats of one partition, destinations 4g to 4g+3, make one cell. The
// CRC-32 is folded in a beat at a time: the first beat also takes the twelve header
// bytes, and in the cycle after the fourth beat the cell goes to the FIFO with the
// inverted CRC appended. A gap or a beat out of order abandons the cell.
module cell_builder (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         bus_valid,
    input  logic [2:0]   bus_partition,
    input  logic [6:0]   bus_dest,
    input  logic [63:0]  bus_value,
    input  logic [3:0]   bus_enable,

    input  logic [7:0]   interval_start,
    input  logic [15:0]  interval_number,

    output logic         cell_write,
    output logic [383:0] cell_beats
);

    localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

    // Reflected CRC-32 of IEEE 802.3 over the first count bytes of data, most significant
    // byte first. It is only evaluated at elaboration, to build the XOR matrices below.
    function automatic logic [31:0] crc_bytes(input logic [31:0] crc, input logic [159:0] data, input int count);
        logic [31:0] next;
        next = crc;
        for (int byte_index = 0; byte_index < count; byte_index++) begin
            next = next ^ {24'd0, data[159-8*byte_index -: 8]};
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                next = next[0] ? ((next >> 1) ^ POLYNOMIAL) : (next >> 1);
            end
        end
        return next;
    endfunction

    // inputs {crc, eight bytes} that one bit of the updated CRC depends on
    function automatic logic [95:0] beat_mask(input logic [4:0] out_bit);
        logic [95:0] mask;
        logic [95:0] unit;
        logic [31:0] result;
        mask = '0;
        for (int in_bit = 0; in_bit < 96; in_bit++) begin
            unit          = 96'd1 << in_bit;
            result        = crc_bytes(unit[95:64], {unit[63:0], 96'd0}, 8);
            mask[in_bit]  = result[out_bit];
        end
        return mask;
    endfunction

    // inputs {twelve header bytes, eight bytes} that one bit of the CRC after the first beat depends on
    function automatic logic [159:0] first_mask(input logic [4:0] out_bit);
        logic [159:0] mask;
        logic [31:0]  result;
        mask = '0;
        for (int in_bit = 0; in_bit < 160; in_bit++) begin
            result       = crc_bytes(32'd0, 160'd1 << in_bit, 20);
            mask[in_bit] = result[out_bit];
        end
        return mask;
    endfunction

    localparam logic [31:0] FIRST_BASE = crc_bytes(32'hFFFFFFFF, 160'd0, 20);

    // interval number of each partition's current interval
    logic [15:0] partition_interval [8];

    for (genvar partition = 0; partition < 8; partition++) begin : interval_capture
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                partition_interval[partition] <= 16'd0;
            end else if (interval_start[partition]) begin
                partition_interval[partition] <= interval_number;
            end
        end
    end

    // beat in cell byte order: rate of link j high byte first, links 0 to 3
    logic [1:0]  position;
    logic [63:0] rate_bytes;
    logic [95:0] header_bytes;
    logic [95:0] header;
    logic [63:0] rates [4];
    logic [31:0] crc;

    assign position     = bus_dest[1:0];
    assign rate_bytes   = {bus_value[15:0], bus_value[31:16], bus_value[47:32], bus_value[63:48]};
    assign header_bytes = {5'd0, bus_partition, 3'd0, bus_dest[6:2], partition_interval[bus_partition], 4'd0, bus_enable, 56'd0};

    // The CRC is folded as one XOR matrix per beat, so each bit is a balanced tree of at
    // most 160 inputs instead of a chain of 160 byte steps.
    logic [31:0] first_crc;
    logic [31:0] beat_crc;

    for (genvar out_bit = 0; out_bit < 32; out_bit++) begin : crc_matrix
        localparam logic [95:0]  BEAT_MASK  = beat_mask(5'(out_bit));
        localparam logic [159:0] FIRST_MASK = first_mask(5'(out_bit));

        assign first_crc[out_bit] = FIRST_BASE[out_bit] ^ (^({header_bytes, rate_bytes} & FIRST_MASK));
        assign beat_crc[out_bit]  = ^({crc, rate_bytes} & BEAT_MASK);
    end

    // framing
    logic [1:0] beats_collected;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beats_collected <= 2'd0;
            cell_write      <= 1'b0;
        end else begin
            cell_write <= bus_valid && position == 2'd3 && beats_collected == 2'd3;
            if (bus_valid && position == 2'd0) begin
                beats_collected <= 2'd1;
            end else if (bus_valid && position == beats_collected) begin
                beats_collected <= position + 2'd1;
            end else begin
                beats_collected <= 2'd0;
            end
        end
    end

    // cell contents and running CRC
    always_ff @(posedge clk) begin
        if (bus_valid) begin
            rates[position] <= rate_bytes;
            if (position == 2'd0) begin
                header <= header_bytes;
                crc    <= first_crc;
            end else begin
                crc <= beat_crc;
            end
        end
    end

    // CRC sent least significant byte first
    logic [31:0] check;

    assign check      = ~crc;
    assign cell_beats = {header, rates[0], rates[1], rates[2], rates[3], check[7:0], check[15:8], check[23:16], check[31:24]};

endmodule
