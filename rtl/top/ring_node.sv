// Register ring node at the west end of the unit.
// The ring side collects five-byte frames on ring_clk, forwards frames that are meant
// for a later node and executes those with hop count 0. An access crosses to clk by a
// toggle handshake. The ring side holds the frame and flips request, and the core side
// copies the frame, makes the access, keeps the reply and returns the request level as
// acknowledge.
module ring_node (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        test_mode,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,

    output logic        access_valid,
    output logic        access_write,
    output logic [11:0] access_address,
    output logic [7:0]  access_write_data,
    input  logic [7:0]  access_read_data,
    input  logic [7:0]  access_status
);

    localparam logic [7:0] STATUS_DONE = 8'h01;
    localparam logic [7:0] STATUS_BUSY = 8'h02;

    typedef enum logic [1:0] {
        IDLE,
        START,
        WAIT,
        SEND
    } ring_state_t;

    // resets of both domains, each also carried into the other one
    logic ring_side_rst_n;
    logic core_seen_on_ring_n;
    logic ring_seen_on_core_n;

    reset_synchronizer u_ring_reset (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (ring_side_rst_n)
    );

    reset_synchronizer u_core_reset_on_ring (
        .clk         (ring_clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_seen_on_ring_n)
    );

    reset_synchronizer u_ring_reset_on_core (
        .clk         (clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (ring_seen_on_core_n)
    );

    // handshake lines and reply
    logic       request;
    logic       request_sync;
    logic       acknowledge;
    logic       acknowledge_sync;
    logic [7:0] reply_data;
    logic [7:0] reply_status;

    // The handshake synchronizers have no reset. A reset of either side makes the core
    // side copy the synchronized request, and a reset value on these stages would show
    // up as a false request two cycles after the release.
    synchronizer #(.WIDTH(1)) u_request_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (request),
        .sync_out (request_sync)
    );

    synchronizer #(.WIDTH(1)) u_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (1'b1),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    // ring input registers
    logic [7:0] in_data;
    logic       in_frame;

    always_ff @(posedge ring_clk) begin
        in_data  <= ring_in_data;
        in_frame <= ring_in_frame;
    end

    // frame store
    ring_state_t state;
    logic [2:0]  run_length;
    logic        run_discard;
    logic [7:0]  frame_hop;
    logic [7:0]  frame_command;
    logic [7:0]  frame_address;
    logic [7:0]  frame_data;
    logic [7:0]  frame_status;
    logic [2:0]  send_index;
    logic        holding;
    logic        store_byte;
    logic        frame_end;
    logic        core_in_reset;

    assign holding       = state != IDLE;
    assign store_byte    = in_frame && run_length < 3'd5 && ((run_length == 3'd0) ? !holding : !run_discard);
    assign frame_end     = !in_frame && run_length == 3'd5 && !run_discard;
    assign core_in_reset = !core_seen_on_ring_n;

    // A run that starts while a frame is held is discarded whole, so the store is
    // never written while it is being executed or sent. The reset leaves run_length at
    // its overlong value, so a run still under way when the reset ends is discarded too.
    always_ff @(posedge ring_clk) begin
        if (!ring_side_rst_n) begin
            run_length  <= 3'd6;
            run_discard <= 1'b0;
        end else if (in_frame) begin
            if (run_length == 3'd0) begin
                run_discard <= holding;
            end
            if (run_length != 3'd6) begin
                run_length <= run_length + 3'd1;
            end
        end else begin
            run_length <= 3'd0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (store_byte) begin
            case (run_length)
                3'd0:    frame_hop     <= in_data;
                3'd1:    frame_command <= in_data;
                3'd2:    frame_address <= in_data;
                3'd3:    frame_data    <= in_data;
                default: frame_status  <= in_data;
            endcase
        end else if (state == IDLE && frame_end) begin
            if (frame_status == 8'h00 && frame_hop != 8'h00) begin
                frame_hop <= frame_hop - 8'd1;
            end else if (frame_status == 8'h00 && core_in_reset) begin
                frame_status <= STATUS_BUSY;
            end
        end else if (state == START && core_in_reset) begin
            frame_status <= STATUS_BUSY;
        end else if (state == WAIT && acknowledge_sync == request) begin
            if (core_in_reset) begin
                frame_status <= STATUS_BUSY;
            end else begin
                frame_data   <= reply_data;
                frame_status <= reply_status;
            end
        end
    end

    // ring side sequence
    always_ff @(posedge ring_clk) begin
        if (!ring_side_rst_n) begin
            state      <= IDLE;
            request    <= 1'b0;
            send_index <= 3'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (frame_end) begin
                        if (frame_status != 8'h00 || frame_hop != 8'h00 || core_in_reset) begin
                            state <= SEND;
                        end else begin
                            state <= START;
                        end
                    end
                end
                START: begin
                    if (core_in_reset) begin
                        state <= SEND;
                    end else if (acknowledge_sync == request) begin
                        request <= !request;
                        state   <= WAIT;
                    end
                end
                WAIT: begin
                    if (acknowledge_sync == request) begin
                        state <= SEND;
                    end
                end
                default: begin
                    if (send_index == 3'd4) begin
                        send_index <= 3'd0;
                        state      <= IDLE;
                    end else begin
                        send_index <= send_index + 3'd1;
                    end
                end
            endcase
        end
    end

    // ring output registers
    always_ff @(posedge ring_clk) begin
        if (!ring_side_rst_n) begin
            ring_out_data  <= 8'h00;
            ring_out_frame <= 1'b0;
        end else if (state == SEND) begin
            ring_out_frame <= 1'b1;
            case (send_index)
                3'd0:    ring_out_data <= frame_hop;
                3'd1:    ring_out_data <= frame_command;
                3'd2:    ring_out_data <= frame_address;
                3'd3:    ring_out_data <= frame_data;
                default: ring_out_data <= frame_status;
            endcase
        end else begin
            ring_out_data  <= 8'h00;
            ring_out_frame <= 1'b0;
        end
    end

    // While either side is in reset the core side copies the request level, so an access
    // that has not started is dropped and nothing is made from cleared ring data.
    always_ff @(posedge clk) begin
        if (!core_rst_n || !ring_seen_on_core_n) begin
            acknowledge  <= request_sync;
            access_valid <= 1'b0;
        end else if (access_valid) begin
            acknowledge  <= !acknowledge;
            access_valid <= 1'b0;
        end else if (request_sync != acknowledge) begin
            access_valid <= 1'b1;
        end
    end

    // frame copy, taken while the ring side holds it
    always_ff @(posedge clk) begin
        if (request_sync != acknowledge && !access_valid) begin
            access_write      <= frame_command[7];
            access_address    <= {frame_command[3:0], frame_address};
            access_write_data <= frame_data;
        end
    end

    // The reply has no reset because the ring side reads it after the acknowledge, and a
    // core reset at that moment must not change it under the ring side's sampling edge.
    // Only a read that was made returns data, and every other frame keeps its own byte 3.
    always_ff @(posedge clk) begin
        if (access_valid) begin
            reply_data   <= (!access_write && access_status == STATUS_DONE) ? access_read_data : access_write_data;
            reply_status <= access_status;
        end
    end

endmodule
