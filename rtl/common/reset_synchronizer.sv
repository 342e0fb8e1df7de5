// Reset synchronizer: asserts with the pin, which may be asynchronous, and releases two edges later.
// The stages have no asynchronous reset because the kit's scan flop has none, so the
// reset takes effect at the second clock edge after the pin falls.
module reset_synchronizer (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    output logic sync_rst_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= async_rst_n;
        stage2 <= stage1;
    end

    // test mode takes the reset straight from the pin so that capture can control it
    assign sync_rst_n = test_mode ? async_rst_n : stage2;

endmodule
