// Link capacity of the interval in units of 2 bytes, valid from cycle 3
module capacity_estimator (
    input  logic        clk,
    input  logic        interval_begin,
    input  logic [16:0] link_rate,
    input  logic [3:0]  queue_shift,
    input  logic [16:0] min_capacity,
    input  logic [15:0] qdepth,
    output logic [15:0] capacity
);

    // sample at interval start
    logic [16:0] rate_held;
    logic [16:0] minimum_held;
    logic [15:0] queue_held;

    always_ff @(posedge clk) begin
        if (interval_begin) begin
            rate_held <= link_rate;
            minimum_held <= min_capacity;
            queue_held <= qdepth >> queue_shift;
        end
    end

    // headroom left by the queue
    logic [16:0] headroom;

    always_ff @(posedge clk) begin
        if (rate_held > 17'(queue_held)) begin
            headroom <= rate_held - 17'(queue_held);
        end else begin
            headroom <= '0;
        end
    end

    // floor and unit
    always_ff @(posedge clk) begin
        if (headroom > minimum_held) begin
            capacity <= headroom[16:1];
        end else begin
            capacity <= minimum_held[16:1];
        end
    end

endmodule
