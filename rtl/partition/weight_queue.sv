// Weight writes from the unit, queued until the idle window and applied one per cycle
module weight_queue (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       weight_valid,
    input  logic [1:0] weight_link,
    input  logic [6:0] weight_dest,
    input  logic [3:0] weight_value,
    input  logic       idle_window,
    output logic       apply,
    output logic [1:0] apply_link,
    output logic [6:0] apply_dest,
    output logic [3:0] apply_value,
    output logic       weight_credit
);

    localparam int DEPTH = 8;

    // pins
    logic       write_valid;
    logic [1:0] write_link;
    logic [6:0] write_dest;
    logic [3:0] write_value;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= weight_valid;
        end
    end

    always_ff @(posedge clk) begin
        write_link <= weight_link;
        write_dest <= weight_dest;
        write_value <= weight_value;
    end

    // entries
    // The unit holds one credit per entry, so a write never finds the queue full. A write that
    // did would be lost rather than overwrite the oldest entry.
    logic [12:0] entries [DEPTH];
    logic [2:0]  head;
    logic [2:0]  tail;
    logic [3:0]  used;
    logic        push;

    assign push = write_valid && used != 4'(DEPTH);
    assign apply = idle_window && used != '0;

    always_ff @(posedge clk) begin
        if (push) begin
            entries[tail] <= {write_link, write_dest, write_value};
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            head <= '0;
            tail <= '0;
            used <= '0;
        end else begin
            if (push) begin
                tail <= tail + 3'd1;
            end
            if (apply) begin
                head <= head + 3'd1;
            end
            if (push && !apply) begin
                used <= used + 4'd1;
            end else if (apply && !push) begin
                used <= used - 4'd1;
            end
        end
    end

    assign {apply_link, apply_dest, apply_value} = entries[head];

    // credit return
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            weight_credit <= 1'b0;
        end else begin
            weight_credit <= apply;
        end
    end

endmodule
