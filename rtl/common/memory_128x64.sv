// 128 x 64 two-port register file, one read and one masked write port, each on a clock gated by its enable
module memory_128x64 (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    // port clocks
    logic read_clock;
    logic write_clock;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clock)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_clock)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (read_clock),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clock),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

    // The two gates do not fix the order of a read and a write in one cycle, so no word may
    // see both. The enables start from any state at power-up, so the check begins with the
    // first reset. reset_seen drives nothing but the check and synthesizes to no cell.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    one_word_one_port : assert property (@(posedge clk) disable iff (!reset_seen || !reset_n)
        !(read_enable && write_enable && read_address == write_address));

endmodule
