`timescale 1ns / 1ps

// Unit testbench: replays the cases of model/gen_eru_cases.py and checks every cell against the model
module eru_tb;

    // run files
    localparam int DESC_MAX   = 32768;
    localparam int QDEPTH_MAX = 8192;
    localparam int RING_MAX   = 4096;
    localparam int WINDOW_MAX = 16;
    localparam int BLOCK_MAX  = 2048;
    localparam int VECTOR_MAX = 8192;
    localparam int ALT_MAX    = 512;
    localparam int REF_MAX    = 32;
    localparam int PARAM_MAX  = 17;

    localparam logic [31:0] PARAMS_MAGIC = 32'h45525554;

    // ring program operations
    localparam int OP_END        = 0;
    localparam int OP_WRITE      = 1;
    localparam int OP_READ       = 2;
    localparam int OP_POLL       = 3;
    localparam int OP_WAIT       = 4;
    localparam int OP_BEFORE     = 5;
    localparam int OP_WRITE_LATE = 6;
    localparam int OP_WRITE_AIM  = 7;
    localparam int OP_HOOK       = 8;
    localparam int OP_START      = 9;
    localparam int OP_READ_ADD   = 10;
    localparam int OP_CHECK_SUM  = 11;

    localparam int HOOK_READY         = 1;
    localparam int HOOK_CELL_DROPS    = 2;
    localparam int HOOK_POWER_DOWN    = 3;
    localparam int HOOK_POWER_UP      = 4;
    localparam int HOOK_RESET_CORE    = 5;
    localparam int HOOK_RESET_RING    = 6;
    localparam int HOOK_RESET_BOTH    = 7;
    localparam int HOOK_RING_PROTOCOL = 8;
    localparam int HOOK_CORE_PULSE    = 9;

    localparam int EXACT  = 0;
    localparam int PREFIX = 1;
    localparam int DROPS  = 2;

    localparam int FIRST_GOOD_PARAM = 6;
    localparam int FIGURE_PARAM = 7;

    // ring status and registers
    localparam logic [7:0] ST_DONE    = 8'h01;
    localparam logic [7:0] ST_BUSY    = 8'h02;
    localparam logic [7:0] ST_REFUSED = 8'h03;
    localparam logic [7:0] ST_NO_REG  = 8'h04;

    localparam logic [11:0] REG_STATUS        = 12'h000;
    localparam logic [11:0] REG_CELL_DROPS    = 12'h001;
    localparam logic [11:0] REG_WEIGHT_ERRORS = 12'h002;
    localparam logic [11:0] REG_WEIGHT_LINK   = 12'h008;
    localparam logic [11:0] REG_WEIGHT_DEST   = 12'h009;
    localparam logic [11:0] REG_WEIGHT_WRITE  = 12'h00A;
    localparam logic [11:0] REG_CREDITS       = 12'h010;
    localparam logic [11:0] REG_LINK_DROPS    = 12'h020;
    localparam logic [11:0] REG_SHADOW        = 12'h100;
    localparam logic [11:0] REG_COMMIT        = 12'h200;

    localparam int RING_TIMEOUT = 400;

    // clocks
    real period_ns = 1.2047;
    real ring_ns = 10.0;
    real clk_half;
    real ring_half;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        // even half periods in ps keep every clk edge off the odd-ps ring edges
        clk_half = 2.0 * $floor(period_ns * 250.0 + 0.5) / 1000.0;
        forever #(clk_half) clk = ~clk;
    end

    // the ring clock starts on an odd picosecond, so no edge of it meets a clk edge
    initial begin
        string name;
        // nine weight writes must fit between two idle windows of a partition, which one
        // frame in flight at 10 ns cannot do, so that run takes a faster ring clock; so does
        // the allocation run, which reads every register back several times
        if ($value$plusargs("test=%s", name) && (name == "weight_credits" || name == "allocation"))
            ring_ns = 4.1;
        void'($value$plusargs("ring_ns=%f", ring_ns));
        ring_half = 2.0 * $floor(ring_ns * 250.0 + 0.5) / 1000.0;
        #0.371;
        forever begin
            ring_clk = 1'b1;
            #(ring_half);
            ring_clk = 1'b0;
            #(ring_half);
        end
    end

    // unit ports
    logic          rst_n = 1'b0;
    logic [31:0]   link_valid = '0;
    logic [223:0]  link_dest = '0;
    logic [287:0]  link_length = '0;
    logic [511:0]  link_qdepth = '0;
    logic [127:0]  cell_data;
    logic          cell_valid;
    logic          cell_ready = 1'b1;
    logic          cell_first;
    logic          cell_last;
    logic          ring_rst_n = 1'b0;
    logic [7:0]    ring_in_data = '0;
    logic          ring_in_frame = 1'b0;
    logic [7:0]    ring_out_data;
    logic          ring_out_frame;
    logic          power_down_req = 1'b0;
    logic          power_down_ack;
    logic          power_good = 1'b1;
    logic          test_mode = 1'b0;
    logic          scan_en = 1'b0;
    logic [36:0]   scan_in = '0;
    logic [36:0]   scan_out;

    eru dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .link_valid     (link_valid),
        .link_dest      (link_dest),
        .link_length    (link_length),
        .link_qdepth    (link_qdepth),
        .cell_data      (cell_data),
        .cell_valid     (cell_valid),
        .cell_ready     (cell_ready),
        .cell_first     (cell_first),
        .cell_last      (cell_last),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .power_down_req (power_down_req),
        .power_down_ack (power_down_ack),
        .power_good     (power_good),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // run data
    string test_name = "workload";
    string case_prefix;
    int unsigned seed = 1;

    logic [43:0]   desc_mem   [0:DESC_MAX-1];
    logic [43:0]   qdepth_mem [0:QDEPTH_MAX-1];
    logic [63:0]   ring_mem   [0:RING_MAX-1];
    logic [63:0]   window_mem [0:WINDOW_MAX-1];
    logic [67:0]   block_mem  [0:BLOCK_MAX-1];
    logic [2047:0] vector_mem [0:VECTOR_MAX-1];
    logic [103:0]  alt_mem    [0:ALT_MAX-1];
    logic [383:0]  ref_mem    [0:REF_MAX-1];
    logic [31:0]   param_mem  [0:PARAM_MAX-1];

    int window_count = 0;
    int window_mode  [WINDOW_MAX];
    int window_first [WINDOW_MAX];
    int window_last  [WINDOW_MAX];
    int window_base  [WINDOW_MAX];
    int window_seen  [WINDOW_MAX];
    int window_next  [WINDOW_MAX];
    int block_count = 0;

    int          alt_event [BLOCK_MAX];
    logic [67:0] alt_block [BLOCK_MAX];
    bit          maybe_main [ALT_MAX];
    bit          maybe_alt  [ALT_MAX];
    int          alt_events = 0;

    // bench state
    bit   failed = 1'b0;
    int   edge_count = 0;
    int   e0 = 0;
    bit   e0_valid = 1'b0;
    bit   rst_seen_high = 1'b0;
    int   cycle_next = 0;
    int   reset_edges = 0;
    bit   core_reset_done = 1'b0;
    event tick;

    bit   replay_on = 1'b0;
    bit   checker_on = 1'b0;
    int   desc_ptr = 0;
    int   qdepth_ptr = 0;

    int   beat_index = 0;
    logic [383:0] cell_buffer = '0;
    longint last_key = -1;
    bit   first_after_reset = 1'b0;
    bit   cells_forbidden = 1'b0;
    int   cells_total = 0;
    int   cells_checked = 0;
    int   figure_start = 0;
    int   figure_cells = 0;
    longint last_cell_key = -1;

    // first cell of each partition after a timed power-up
    bit     power_up_watch = 1'b0;
    int     power_up_ready = 0;
    int     power_ups = 0;
    longint power_up_first [8];

    // cell_ready control
    bit   ready_random = 1'b0;
    int   ready_random_from = 0;
    int   ready_random_to = 0;
    int   ready_low_from = -1;
    int   ready_low_cycles = 0;
    int   ready_percent = 75;
    int   ready_rise_edge = -1;
    int   valid_run = 0;
    int   longest_run_after_rise = 0;

    // descriptors made by the bench itself
    bit          background_on = 1'b0;
    logic [31:0] background_links = '0;
    int          background_min = 4;
    int          background_max = 4;
    int          background_wait [32];
    logic [31:0] manual_valid = '0;
    logic [6:0]  manual_dest [32];
    logic [8:0]  manual_length [32];

    logic [31:0] rng = 32'h1234_5678;

    // ring side
    logic [63:0] rx_queue [$];
    logic [7:0]  rx_bytes [0:15];
    int          rx_length = 0;
    int          ring_reset_edges = 0;
    int          ring_high_edges = 0;
    bit          ring_reset_done = 1'b0;
    int          rtt_max = 0;
    int          ring_accesses = 0;

    // messages

    task automatic fail(input string message);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL: %s (test %s, unit cycle %0d, time %0t)", message, test_name,
                     cycle_next, $realtime);
        end
        $finish;
    endtask

    function automatic logic [31:0] random_next();
        rng ^= rng << 13;
        rng ^= rng >> 17;
        rng ^= rng << 5;
        return rng;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_next() % (high - low + 1));
    endfunction

    // cells

    function automatic logic [31:0] crc32_of(input logic [383:0] word, input int count);
        logic [31:0] crc;
        crc = 32'hFFFF_FFFF;
        for (int k = 0; k < count; k++) begin
            crc ^= {24'h0, word[383 - 8 * k -: 8]};
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
        end
        return ~crc;
    endfunction

    function automatic logic [383:0] build_cell(input int interval, input int partition,
                                                 input int group, input logic [67:0] block);
        logic [383:0] word;
        logic [15:0]  rate;
        logic [31:0]  crc;
        int           vector;
        word = '0;
        word[383 -: 8] = 8'(partition);
        word[375 -: 8] = 8'(group);
        word[367 -: 16] = 16'(interval);
        word[351 -: 8] = {4'h0, block[67:64]};
        for (int j = 0; j < 4; j++) begin
            vector = int'(block[63 - 16 * j -: 16]);
            for (int d = 0; d < 4; d++) begin
                rate = vector_mem[vector][2047 - 16 * (4 * group + d) -: 16];
                word[383 - 8 * (12 + 8 * d + 2 * j) -: 16] = rate;
            end
        end
        crc = crc32_of(word, 44);
        word[31:0] = {crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
        return word;
    endfunction

    function automatic string cell_text(input logic [383:0] word);
        return $sformatf("%096h", word);
    endfunction

    function automatic int window_of(input longint cell_key);
        for (int w = 0; w < window_count; w++)
            if (cell_key >= window_first[w] && cell_key <= window_last[w]) return w;
        return -1;
    endfunction

    function automatic int block_index(input int w, input longint cell_key);
        return window_base[w] + int'(cell_key / 32) - window_first[w] / 32;
    endfunction

    // The first interval of a partition is the first that starts in a cycle with part_ready high.
    function automatic longint first_cell_after_power_up(input int partition);
        int interval = (power_up_ready - 128 * partition + 1023) / 1024;
        return longint'(interval) * 256 + partition * 32;
    endfunction

    task automatic check_cell(input logic [383:0] word);
        logic [31:0]  crc;
        longint       cell_key;
        int           interval, partition, group, w, index, event_id;
        logic [383:0] expected, other;
        bit           same_main, same_alt;

        crc = crc32_of(word, 44);
        if (word[31:0] !== {crc[7:0], crc[15:8], crc[23:16], crc[31:24]})
            fail($sformatf("cell CRC wrong: %s", cell_text(word)));
        if (word[383:379] != 0 || word[375:373] != 0 || word[351:348] != 0 || word[343:288] != 0)
            fail($sformatf("cell reserved bits not zero: %s", cell_text(word)));
        partition = int'(word[378:376]);
        group = int'(word[372:368]);
        interval = int'(word[367:352]);
        cell_key = longint'(interval) * 256 + partition * 32 + group;
        cells_total++;
        last_cell_key = cell_key;

        if (first_after_reset) begin
            first_after_reset = 1'b0;
            if (interval > 3)
                fail($sformatf("first cell after the reset carries interval %0d", interval));
        end
        if (cell_key <= last_key)
            fail($sformatf("cell (interval %0d, partition %0d, group %0d) out of order after key %0d",
                           interval, partition, group, last_key));
        last_key = cell_key;
        if (power_up_watch && power_up_first[partition] < 0) begin
            power_up_first[partition] = cell_key;
            if (cell_key != first_cell_after_power_up(partition))
                fail({$sformatf("first cell of partition %0d after power-up %0d carries interval %0d group %0d, ",
                                partition, power_ups, interval, group),
                      $sformatf("expected interval %0d group 0 (part_ready from cycle %0d)",
                                first_cell_after_power_up(partition) / 256, power_up_ready)});
        end
        if (cells_forbidden)
            fail($sformatf("cell (interval %0d, partition %0d, group %0d) while the partitions are down",
                           interval, partition, group));
        if (figure_start > 0 && cycle_next - 1 >= figure_start && cycle_next - 1 < figure_start + 1024)
            figure_cells++;
        if (!checker_on) return;

        w = window_of(cell_key);
        if (w < 0) return;
        if (window_mode[w] != DROPS && cell_key != window_next[w])
            fail($sformatf("cell (interval %0d, partition %0d, group %0d) arrived, expected key %0d first",
                           interval, partition, group, window_next[w]));
        window_next[w] = int'(cell_key) + 1;
        window_seen[w]++;
        index = block_index(w, cell_key);
        expected = build_cell(interval, partition, group, block_mem[index]);
        event_id = alt_event[index];
        if (event_id < 0) begin
            if (word !== expected)
                fail($sformatf("cell (interval %0d, partition %0d, group %0d)\n  expected %s\n  seen     %s",
                               interval, partition, group, cell_text(expected), cell_text(word)));
        end else begin
            other = build_cell(interval, partition, group, alt_block[index]);
            same_main = (word === expected);
            same_alt = (word === other);
            maybe_main[event_id] &= same_main;
            maybe_alt[event_id] &= same_alt;
            if (!maybe_main[event_id] && !maybe_alt[event_id])
                fail($sformatf({"cell (interval %0d, partition %0d, group %0d) matches neither the whole old ",
                                "nor the whole new configuration of commit %0d\n  old %s\n  new %s\n  seen %s"},
                               interval, partition, group, event_id, cell_text(expected),
                               cell_text(other), cell_text(word)));
        end
        cells_checked++;
    endtask

    // core clock: unit cycle, stimulus and the cell monitor

    always @(posedge clk) begin
        logic [31:0]  valid_bits;
        logic [223:0] dest_bits;
        logic [287:0] length_bits;
        logic [43:0]  entry;
        int           link, cycle;

        edge_count++;

        // unit cycle from the release of the core reset
        if (rst_n !== 1'b1) begin
            rst_seen_high = 1'b0;
            e0_valid = 1'b0;
            reset_edges++;
            if (reset_edges >= 2) core_reset_done = 1'b1;
        end else begin
            reset_edges = 0;
            if (!rst_seen_high) begin
                rst_seen_high = 1'b1;
                e0 = edge_count;
                e0_valid = 1'b1;
                first_after_reset = 1'b1;
                last_key = -1;
            end
        end
        cycle_next = e0_valid ? edge_count - e0 - 1 : -1000;

        // cells
        if (core_reset_done) begin
            if (reset_edges >= 4 && cell_valid === 1'b1)
                fail($sformatf("cell_valid high at the %0d-th clk edge of the core reset", reset_edges));
            // the reset clears the framing outputs too, even where a cell ended just before it
            if (reset_edges >= 4 && (cell_first !== 1'b0 || cell_last !== 1'b0))
                fail($sformatf("cell_first %b and cell_last %b at the %0d-th clk edge of the core reset",
                               cell_first, cell_last, reset_edges));
            if (rst_n !== 1'b1) begin
                beat_index = 0;
            end else if (cell_valid === 1'b1 && cell_ready) begin
                if (cell_first !== (beat_index == 0) || cell_last !== (beat_index == 2))
                    fail($sformatf("cell framing: beat %0d with cell_first %b and cell_last %b",
                                   beat_index, cell_first, cell_last));
                cell_buffer[383 - 128 * beat_index -: 128] = cell_data;
                beat_index++;
                if (beat_index == 3) begin
                    beat_index = 0;
                    check_cell(cell_buffer);
                end
            end
            if (ready_rise_edge >= 0) begin
                if (cell_valid === 1'b1 && cell_ready) valid_run++;
                else begin
                    if (valid_run > longest_run_after_rise) longest_run_after_rise = valid_run;
                    ready_rise_edge = -1;
                end
            end
        end

        // descriptors for the next cycle
        valid_bits = '0;
        for (int l = 0; l < 32; l++) begin
            dest_bits[7 * l +: 7] = 7'(random_next());
            length_bits[9 * l +: 9] = 9'(random_next());
        end
        cycle = cycle_next;
        if (replay_on && e0_valid) begin
            while (desc_ptr < DESC_MAX && desc_mem[desc_ptr] != '1
                   && int'(desc_mem[desc_ptr][43:24]) <= cycle) begin
                entry = desc_mem[desc_ptr];
                if (int'(entry[43:24]) < cycle)
                    fail($sformatf("descriptor %0d for cycle %0d missed", desc_ptr, entry[43:24]));
                link = int'(entry[23:16]);
                valid_bits[link] = 1'b1;
                dest_bits[7 * link +: 7] = entry[15:9];
                length_bits[9 * link +: 9] = entry[8:0];
                desc_ptr++;
            end
            while (qdepth_ptr < QDEPTH_MAX && qdepth_mem[qdepth_ptr] != '1
                   && int'(qdepth_mem[qdepth_ptr][43:24]) <= cycle) begin
                entry = qdepth_mem[qdepth_ptr];
                link_qdepth[16 * int'(entry[23:16]) +: 16] <= entry[15:0];
                qdepth_ptr++;
            end
        end
        if (background_on) begin
            for (int l = 0; l < 32; l++) begin
                if (background_links[l]) begin
                    if (background_wait[l] <= 1) begin
                        valid_bits[l] = 1'b1;
                        background_wait[l] = random_range(background_min, background_max);
                    end else begin
                        background_wait[l]--;
                    end
                end
            end
        end
        for (int l = 0; l < 32; l++) begin
            if (manual_valid[l]) begin
                valid_bits[l] = 1'b1;
                dest_bits[7 * l +: 7] = manual_dest[l];
                length_bits[9 * l +: 9] = manual_length[l];
            end
        end
        manual_valid = '0;
        link_valid <= valid_bits;
        link_dest <= dest_bits;
        link_length <= length_bits;

        // cell_ready for the next cycle
        if (ready_random && cycle >= ready_random_from && cycle < ready_random_to)
            cell_ready <= random_range(0, 99) < ready_percent;
        else if (ready_low_from >= 0 && cycle >= ready_low_from && cycle < ready_low_from + ready_low_cycles)
            cell_ready <= 1'b0;
        else begin
            if (!cell_ready && ready_low_from >= 0 && cycle == ready_low_from + ready_low_cycles) begin
                ready_rise_edge = edge_count;
                valid_run = 0;
            end
            cell_ready <= 1'b1;
        end

        -> tick;
    end

    task automatic wait_cycles(input int count);
        repeat (count) @(tick);
    endtask

    task automatic wait_until(input int cycle);
        while (!e0_valid || cycle_next < cycle) @(tick);
    endtask

    // ring monitor

    bit ring_trace = 1'b0;
    initial ring_trace = $test$plusargs("ring_trace");

    always @(posedge ring_clk) begin
        if (ring_trace)
            $display("%t ring in %b %02h out %b %02h rst %b core rst %b", $realtime, ring_in_frame,
                     ring_in_data, ring_out_frame, ring_out_data, ring_rst_n, rst_n);
        if (ring_rst_n !== 1'b1) begin
            ring_reset_edges++;
            ring_high_edges = 0;
            if (ring_reset_edges >= 3) ring_reset_done = 1'b1;
            rx_length = 0;
        end else begin
            ring_reset_edges = 0;
            ring_high_edges++;
            if (ring_out_frame === 1'b1) begin
                if (rx_length < 16) rx_bytes[rx_length] = ring_out_data;
                rx_length++;
            end else begin
                if (rx_length > 0) begin
                    rx_queue.push_back({8'(rx_length), 16'h0, rx_bytes[0], rx_bytes[1], rx_bytes[2],
                                        rx_bytes[3], rx_bytes[4]});
                    rx_length = 0;
                end
                if (ring_reset_done && ring_high_edges > 3 && ring_out_data !== 8'h00)
                    fail($sformatf("ring_out_data %02h between frames", ring_out_data));
            end
        end
    end

    // ring master

    // Each byte is driven 1 ns after a ring edge and sampled at the next one. Verilator runs a
    // nonblocking assignment in a task as a blocking one, so a change at the sampling edge would
    // race the node's input registers in netlists.
    task automatic ring_send(input logic [7:0] frame [0:7], input int count);
        for (int i = 0; i < count; i++) begin
            @(posedge ring_clk);
            #1.0;
            ring_in_frame = 1'b1;
            ring_in_data = frame[i];
        end
        @(posedge ring_clk);
        #1.0;
        ring_in_frame = 1'b0;
        ring_in_data = 8'h00;
    endtask

    task automatic ring_receive(input int timeout, output bit got, output logic [63:0] frame);
        got = 1'b0;
        frame = '0;
        for (int i = 0; i < timeout; i++) begin
            if (rx_queue.size() > 0) break;
            @(posedge ring_clk);
        end
        if (rx_queue.size() > 0) begin
            frame = rx_queue.pop_front();
            got = 1'b1;
        end
    endtask

    function automatic logic [7:0] frame_byte(input logic [63:0] frame, input int index);
        return frame[39 - 8 * index -: 8];
    endfunction

    // one access with hop count 0; lost frames are returned as status 0
    task automatic ring_access_raw(input bit write, input logic [11:0] address, input logic [7:0] data,
                                   input int timeout, output bit got, output logic [7:0] status,
                                   output logic [7:0] read_data);
        logic [7:0]  frame [0:7];
        logic [63:0] response;
        int          sent_edge;
        if (rx_queue.size() != 0)
            fail($sformatf("ring frame %h arrived with no request outstanding", rx_queue[0]));
        // the node's ring side leaves its reset two ring edges after the pin
        while (ring_high_edges < 4) @(posedge ring_clk);
        frame[0] = 8'h00;
        frame[1] = {write, 3'b000, address[11:8]};
        frame[2] = address[7:0];
        frame[3] = data;
        frame[4] = 8'h00;
        sent_edge = edge_count;
        ring_send(frame, 5);
        ring_receive(timeout, got, response);
        status = 8'h00;
        read_data = 8'h00;
        if (got) begin
            if (response[63:56] != 5)
                fail($sformatf("ring answer of %0d bytes to an access of %03h", response[63:56], address));
            if (frame_byte(response, 0) != 8'h00 || frame_byte(response, 1) != frame[1]
                || frame_byte(response, 2) != frame[2])
                fail($sformatf("ring answer %h does not echo the request to %03h", response[39:0], address));
            status = frame_byte(response, 4);
            read_data = frame_byte(response, 3);
            if (write && status == ST_DONE && read_data != data)
                fail($sformatf("write of %02h to %03h answered with data %02h", data, address, read_data));
            if (edge_count - sent_edge > rtt_max) rtt_max = edge_count - sent_edge;
            ring_accesses++;
        end
    endtask

    task automatic ring_access(input bit write, input logic [11:0] address, input logic [7:0] data,
                               output logic [7:0] status, output logic [7:0] read_data);
        bit got;
        ring_access_raw(write, address, data, RING_TIMEOUT, got, status, read_data);
        if (!got) fail($sformatf("ring access to %03h lost", address));
    endtask

    task automatic ring_expect(input bit write, input logic [11:0] address, input logic [7:0] data,
                               input logic [7:0] want_status, input logic [7:0] want_data,
                               input logic [7:0] mask, input string label);
        logic [7:0] status, read_data;
        ring_access(write, address, data, status, read_data);
        if (status != want_status)
            fail($sformatf("%s: %s of %03h answered status %02h, expected %02h", label,
                           write ? "write" : "read", address, status, want_status));
        if (!write && ((read_data ^ want_data) & mask) != 0)
            fail($sformatf("%s: read of %03h gave %02h, expected %02h (mask %02h)", label, address,
                           read_data, want_data, mask));
    endtask

    task automatic ring_read(input logic [11:0] address, output logic [7:0] value);
        logic [7:0] status;
        ring_access(1'b0, address, 8'h00, status, value);
        if (status != ST_DONE) fail($sformatf("read of %03h answered status %02h", address, status));
    endtask

    task automatic ring_write(input logic [11:0] address, input logic [7:0] value);
        logic [7:0] status, echo;
        ring_access(1'b1, address, value, status, echo);
        if (status != ST_DONE) fail($sformatf("write of %03h answered status %02h", address, status));
    endtask

    // reads until the masked value matches; busy answers while the core leaves reset are retried
    task automatic ring_poll(input logic [11:0] address, input logic [7:0] value, input logic [7:0] mask,
                             output logic [7:0] first_value);
        logic [7:0] status, read_data;
        bit         first = 1'b1;
        for (int tries = 0; tries < 400; tries++) begin
            ring_access(1'b0, address, 8'h00, status, read_data);
            if (status == ST_DONE) begin
                if (first) first_value = read_data;
                first = 1'b0;
                if (((read_data ^ value) & mask) == 0) return;
            end else if (status != ST_BUSY) begin
                fail($sformatf("poll of %03h answered status %02h", address, status));
            end
        end
        fail($sformatf("register %03h never reached %02h (mask %02h)", address, value, mask));
    endtask

    // resets, changed on odd picoseconds away from every clk edge

    task automatic pulse_core_reset(input int ring_cycles);
        @(posedge ring_clk);
        #1.0;
        rst_n = 1'b0;
        repeat (ring_cycles) @(posedge ring_clk);
        #1.0;
        rst_n = 1'b1;
    endtask

    task automatic wait_running();
        logic [7:0] first_status;
        ring_poll(REG_STATUS, 8'h01, 8'h01, first_status);
    endtask

    // hooks

    task automatic hook_ready();
        ready_random_from = int'(param_mem[1]);
        ready_random_to = int'(param_mem[2]);
        ready_low_from = int'(param_mem[3]);
        ready_low_cycles = int'(param_mem[4]);
        ready_random = 1'b1;
    endtask

    task automatic hook_cell_drops();
        int         missing = 0;
        logic [7:0] counted;
        for (int w = 0; w < window_count; w++)
            if (window_mode[w] == DROPS)
                missing += window_last[w] - window_first[w] + 1 - window_seen[w];
        ring_read(REG_CELL_DROPS, counted);
        $display("backpressure: %0d cells missing, CELL_DROPS %0d, %0d beats back to back after cell_ready rose",
                 missing, counted, longest_run_after_rise);
        if (missing == 0) fail("backpressure dropped no cell");
        if (counted != (missing > 255 ? 255 : missing))
            fail($sformatf("CELL_DROPS reads %0d, but %0d cells are missing", counted, missing));
        ring_expect(1'b0, REG_CELL_DROPS, 8'h00, ST_DONE, 8'h00, 8'hFF, "CELL_DROPS after its read");
        if (longest_run_after_rise < 12)
            fail($sformatf("only %0d beats left back to back when cell_ready rose, a full FIFO holds 12",
                           longest_run_after_rise));
    endtask

    task automatic check_power_up_seen();
        if (!power_up_watch) return;
        for (int p = 0; p < 8; p++)
            if (power_up_first[p] < 0)
                fail($sformatf("no cell of partition %0d after power-up %0d", p, power_ups));
        power_up_watch = 1'b0;
    endtask

    // A group key below 0 leaves out the check of where the cell stream stopped.
    task automatic hook_power_down(input int request, input int group_key);
        int waited = 0;
        if (power_down_ack !== 1'b0) fail("power_down_ack high while running");
        wait_until(request);
        check_power_up_seen();
        power_down_req <= 1'b1;
        while (power_down_ack !== 1'b1) begin
            @(tick);
            if (++waited > 4000) fail("no power_down_ack");
        end
        wait_cycles(32);
        cells_forbidden = 1'b1;
        $display("power-down: request in cycle %0d, acknowledge %0d cycles later, last cell key %0d (group key %0d)",
                 request, waited, last_cell_key, group_key);
        if (group_key >= 0 && (last_cell_key < group_key - 1 || last_cell_key > group_key + 3))
            fail($sformatf("the cell stream stopped at key %0d, not at the group of the request (key %0d)",
                           last_cell_key, group_key));
        if (beat_index != 0) fail("a partial cell was left at the power-down");
    endtask

    // Leaving reset takes one cycle as leaving off does, so part_ready is high from cycle k + 163.
    task automatic power_good_after_reset(input int aim);
        wait_until(aim);
        power_good <= 1'b1;
        power_up_ready = aim + 163;
        arm_power_up_watch("power_good high after the core reset", aim);
    endtask

    task automatic arm_power_up_watch(input string how, input int aim);
        power_ups++;
        for (int p = 0; p < 8; p++) power_up_first[p] = -1;
        power_up_watch = 1'b1;
        $display("power-up %0d: %s in cycle %0d, part_ready expected from cycle %0d", power_ups, how,
                 aim, power_up_ready);
    endtask

    // part_ready is high from cycle k + 163 when power_down_req is sampled low in cycle k, and from
    // k + 162 when power_good comes back in cycle k after a drop in settle, because the count then
    // restarts without a change of state.
    task automatic hook_power_up(input int aim, input bit restart);
        string how;
        power_good <= 1'b0;
        wait_cycles(400);
        if (power_down_ack !== 1'b1) fail("power_down_ack fell while VDD_RE is off");
        power_good <= 1'b1;
        wait_cycles(100);
        if (power_down_ack !== 1'b1) fail("power_down_ack fell before power_down_req");
        if (cycle_next > aim - 48)
            fail($sformatf("power-up aimed at cycle %0d cannot be made", aim));
        if (restart) begin
            wait_until(aim - 40);
            power_down_req <= 1'b0;
            wait_until(aim - 20);
            power_good <= 1'b0;
            wait_until(aim);
            power_good <= 1'b1;
            power_up_ready = aim + 162;
            how = "power_good back after a drop in settle";
        end else begin
            wait_until(aim);
            power_down_req <= 1'b0;
            power_up_ready = aim + 163;
            how = "power_down_req low";
        end
        arm_power_up_watch(how, aim);
        for (int i = 0; power_down_ack !== 1'b0; i++) begin
            @(tick);
            if (i > 200) fail("power_down_ack stays high after power_down_req fell");
        end
        cells_forbidden = 1'b0;
    endtask

    // a write of a shadow register with rst_n pulsed at a given delay from the end of the frame
    task automatic reset_core_sweep();
        logic [7:0] frame [0:7];
        logic [63:0] response;
        logic [7:0] status, value, again;
        bit got;
        int busy_count = 0, done_count = 0, late_count = 0;
        // from the last byte of the request to the first byte of the answer, plus two ring cycles
        int ring_cycle = int'(ring_ns / (2.0 * clk_half));
        int steps = (rtt_max - 8 * ring_cycle) / 2;
        for (int step = 0; step < steps; step++) begin
            frame[0] = 8'h00;
            frame[1] = 8'h81;
            frame[2] = 8'h14;
            frame[3] = 8'(step + 1);
            frame[4] = 8'h00;
            fork
                ring_send(frame, 5);
                begin
                    // from the edge that drives byte 4, in steps of two clk periods
                    repeat (5) @(posedge ring_clk);
                    #(4.0 * clk_half * step + 1.0);
                    rst_n = 1'b0;
                    repeat (4) @(posedge ring_clk);
                    #1.0;
                    rst_n = 1'b1;
                end
            join
            ring_receive(RING_TIMEOUT, got, response);
            if (!got) fail($sformatf("reset sweep step %0d: the frame was lost in a core reset", step));
            status = frame_byte(response, 4);
            if (response[63:56] != 5 || (status != ST_DONE && status != ST_BUSY))
                fail($sformatf("reset sweep step %0d: answer %h", step, response));
            repeat (2) @(posedge ring_clk);
            ring_poll(REG_SHADOW + 12'h014, 8'h00, 8'h00, value);
            repeat (8) @(posedge ring_clk);
            ring_read(REG_SHADOW + 12'h014, again);
            if (again != value)
                fail($sformatf("reset sweep step %0d: register changed from %02h to %02h after the reset",
                               step, value, again));
            if (status == ST_BUSY) begin
                busy_count++;
                if (value != 8'h00)
                    fail($sformatf("reset sweep step %0d: answered busy but the write was made", step));
            end else begin
                done_count++;
                if (value == 8'(step + 1)) late_count++;
                else if (value != 8'h00)
                    fail($sformatf("reset sweep step %0d: done but the register reads %02h", step, value));
            end
        end
        $display("core reset sweep: %0d steps, %0d busy, %0d done (%0d made after the reset)",
                 steps, busy_count, done_count, late_count);
        if (busy_count == 0 || done_count == 0)
            fail("the core reset sweep did not cross the ring-to-core transfer");
    endtask

    task automatic hook_reset_core();
        logic [7:0] frame [0:7];
        logic [63:0] response;
        logic [7:0] status, value, first_status;
        bit got;

        wait_running();
        // every shadow field of link 2, each with its own value, and its bank must read 0
        // after the resets; the run never commits link 2 again
        for (int field = 7; field >= 0; field--)
            ring_write(REG_SHADOW + 12'h010 + 12'(field), 8'(8'h11 * (field + 1)));
        ring_write(REG_COMMIT + 12'd2, 8'h01);
        background_links = 32'h0000_00FF;
        background_min = 4;
        background_max = 9;
        background_on = 1'b1;
        wait_cycles(300);

        // rst_n alone, two ring cycles after a frame, in traffic
        frame[0] = 8'h00;
        frame[1] = 8'h81;
        frame[2] = 8'h12;
        frame[3] = 8'h33;
        frame[4] = 8'h00;
        fork
            ring_send(frame, 5);
            begin
                repeat (7) @(posedge ring_clk);
                #1.0;
                rst_n = 1'b0;
            end
        join
        ring_receive(RING_TIMEOUT, got, response);
        status = frame_byte(response, 4);
        if (!got || (status != ST_BUSY && status != ST_DONE))
            fail($sformatf("frame in flight at a core reset answered %h", response));

        // a frame that falls wholly inside a long reset is answered busy
        repeat (2) @(posedge ring_clk);
        ring_expect(1'b0, REG_STATUS, 8'h00, ST_BUSY, 8'h00, 8'h00, "access during the core reset");
        @(posedge ring_clk);
        #1.0;
        rst_n = 1'b1;
        ring_poll(REG_STATUS, 8'h01, 8'h01, first_status);
        if (first_status[1:0] != 2'b00 || first_status[3:2] == 2'b00)
            fail($sformatf("STATUS read %02h right after the core reset", first_status));
        for (int field = 0; field < 8; field++)
            ring_expect(1'b0, REG_SHADOW + 12'h010 + 12'(field), 8'h00, ST_DONE, 8'h00, 8'hFF,
                        field == 2 ? "write in flight at the reset" : "shadow after the reset");
        ring_expect(1'b0, REG_COMMIT + 12'd2, 8'h00, ST_DONE, 8'h00, 8'hFF, "bank enable after the reset");

        // a minimum reset, then a ring write and two close descriptors in the first cycles after it
        frame[2] = 8'h13;
        frame[3] = 8'h44;
        @(posedge ring_clk);
        #1.0;
        rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        #1.0;
        ring_in_frame = 1'b1;
        ring_in_data = frame[0];
        rst_n = 1'b1;
        fork
            begin
                for (int i = 1; i < 5; i++) begin
                    @(posedge ring_clk);
                    #1.0;
                    ring_in_data = frame[i];
                end
                @(posedge ring_clk);
                #1.0;
                ring_in_frame = 1'b0;
                ring_in_data = 8'h00;
            end
            begin
                @(tick);
                manual_valid[8] = 1'b1;
                manual_dest[8] = 7'd3;
                manual_length[8] = 9'd100;
                @(tick);
                @(tick);
                manual_valid[8] = 1'b1;
                manual_dest[8] = 7'd4;
                manual_length[8] = 9'd100;
            end
        join
        ring_receive(RING_TIMEOUT, got, response);
        status = frame_byte(response, 4);
        if (!got || (status != ST_BUSY && status != ST_DONE))
            fail($sformatf("write right after the reset answered %h", response));
        ring_poll(REG_SHADOW + 12'h013, 8'h00, 8'h00, value);
        if (value != (status == ST_DONE ? 8'h44 : 8'h00))
            fail($sformatf("write right after the reset answered %02h, register reads %02h", status, value));
        $display("core reset: write in the first ring cycle after the release answered %02h", status);

        reset_core_sweep();

        wait_running();
        wait_cycles(2200);
        ring_expect(1'b0, REG_LINK_DROPS + 12'd2, 8'h00, ST_DONE, 8'h00, 8'hFF, "LINK_DROPS after resets");
        ring_expect(1'b0, REG_LINK_DROPS + 12'd8, 8'h00, ST_DONE, 8'h00, 8'hFF, "LINK_DROPS of ignored descriptors");
        ring_expect(1'b0, REG_CELL_DROPS, 8'h00, ST_DONE, 8'h00, 8'hFF, "CELL_DROPS after resets");
        if (cells_total == 0) fail("no cell came out after the core resets");
        background_on = 1'b0;

        // after a core reset with power_down_req high the partitions stay off
        power_down_req <= 1'b1;
        wait_cycles(20);
        pulse_core_reset(4);
        for (int i = 0; power_down_ack !== 1'b1; i++) begin
            @(tick);
            if (i > 2000) fail("no power_down_ack after a core reset with power_down_req high");
        end
        ring_expect(1'b0, REG_STATUS, 8'h00, ST_DONE, 8'h06, 8'h0F, "STATUS while off");
        ring_expect(1'b1, REG_WEIGHT_WRITE, 8'h02, ST_REFUSED, 8'h00, 8'h00, "weight write while off");
        ring_expect(1'b0, REG_WEIGHT_ERRORS, 8'h00, ST_DONE, 8'h01, 8'hFF, "WEIGHT_ERRORS while off");
        ring_expect(1'b0, REG_WEIGHT_ERRORS, 8'h00, ST_DONE, 8'h00, 8'hFF, "WEIGHT_ERRORS after its read");

        // power_down_req falls while VDD_RE is still off: the sequence waits for power_good
        power_good <= 1'b0;
        wait_cycles(10);
        power_down_req <= 1'b0;
        wait_cycles(300);
        if (power_down_ack !== 1'b1) fail("power_down_ack fell before power_good rose");
        ring_expect(1'b0, REG_STATUS, 8'h00, ST_DONE, 8'h06, 8'h0F, "STATUS before power_good");
        power_good <= 1'b1;
        wait_running();
        if (power_down_ack !== 1'b0) fail("power_down_ack still high while running");

        wait_cycles(20);
        pulse_core_reset(4);
    endtask

    // ring_rst_n alone while the core runs; the cells stay checked all along
    task automatic pulse_ring_reset_after(input int ring_edges);
        repeat (ring_edges) @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
    endtask

    task automatic drain_ring(input int ring_cycles);
        repeat (ring_cycles) @(posedge ring_clk);
        while (rx_queue.size() > 0) void'(rx_queue.pop_front());
    endtask

    task automatic hook_reset_ring();
        logic [7:0]  frame [0:7];
        logic [63:0] response;
        logic [7:0]  status, value, again, previous;
        bit got, complete;
        int lost = 0, done = 0, made_lost = 0;
        int steps = int'(real'(rtt_max) * 2.0 * clk_half / ring_ns) + 3;
        logic [11:0] scratch = REG_WEIGHT_DEST;

        ring_write(scratch, 8'h11);

        // reset in the middle of a frame: nothing may be made or answered
        frame[0] = 8'h00;
        frame[1] = 8'h80;
        frame[2] = scratch[7:0];
        frame[3] = 8'h22;
        frame[4] = 8'h00;
        fork
            ring_send(frame, 5);
            pulse_ring_reset_after(3);
        join
        ring_receive(40, got, response);
        if (got) fail($sformatf("a frame cut by ring_rst_n was answered: %h", response));
        ring_expect(1'b0, scratch, 8'h00, ST_DONE, 8'h11, 8'hFF, "write cut by ring_rst_n");

        // ring_rst_n in each ring cycle of the transfer and of the answer
        previous = 8'h11;
        for (int step = 0; step < steps; step++) begin
            frame[3] = 8'(8'h30 + step);
            fork
                ring_send(frame, 5);
                pulse_ring_reset_after(5 + step);
            join
            ring_receive(30, got, response);
            complete = got && response[63:56] == 5;
            drain_ring(8);
            ring_read(scratch, value);
            if (!complete) begin
                drain_ring(8);
                ring_read(scratch, again);
                if (again != value) fail($sformatf("ring reset step %0d: register changed late", step));
            end
            if (complete) begin
                done++;
                if (frame_byte(response, 4) != ST_DONE || value != frame[3])
                    fail($sformatf("ring reset step %0d: answer %h but register %02h", step, response, value));
            end else begin
                lost++;
                if (value == frame[3]) made_lost++;
                else if (value != previous)
                    fail($sformatf("ring reset step %0d: register reads %02h, neither %02h nor %02h",
                                   step, value, previous, frame[3]));
            end
            previous = value;
        end
        $display("ring reset sweep: %0d steps, %0d answered, %0d lost (%0d of them made)",
                 steps, done, lost, made_lost);
        if (lost == 0) fail("the ring reset sweep never met a frame");

        // Writes around the release of a minimum ring reset. The reset ends two edges after the
        // first edge that samples ring_rst_n high, so a run whose first byte is sampled before
        // that is discarded with nothing written: five-byte writes starting 0 or 1 edges after
        // that first edge, and runs of six to nine bytes that started earlier and whose last
        // five bytes, a whole write, are sampled from the edge at which the reset ends. Writes
        // starting 2 or 3 edges after it are made and answered.
        ring_write(scratch, 8'h11);
        for (int index = 0; index < 8; index++) begin
            // the run's length, and the edge that samples its first byte, counted from the first
            // edge that samples ring_rst_n high
            int length = index < 2 ? 5 : index < 6 ? index + 4 : 5;
            int first = index < 2 ? index : index < 6 ? 3 - index : index - 4;
            logic [7:0] run [0:8];
            logic [7:0] data = 8'(8'h50 + 8'h10 * (length - 5) + (first + 2));
            for (int i = 0; i < length - 5; i++) run[i] = 8'(random_next());
            run[length - 5] = 8'h00;
            run[length - 4] = 8'h80;
            run[length - 3] = scratch[7:0];
            run[length - 2] = data;
            run[length - 1] = 8'h00;
            @(posedge ring_clk);
            #1.0;
            ring_rst_n = 1'b0;
            // the pin is sampled low at ring edges 1 to 4 from here and high from edge 5, and a
            // byte driven 1 ns after edge k is sampled at edge k + 1
            for (int k = 1; k <= 4 + first + length; k++) begin
                @(posedge ring_clk);
                #1.0;
                if (k == 4) ring_rst_n = 1'b1;
                if (k >= 4 + first && k < 4 + first + length) begin
                    ring_in_frame = 1'b1;
                    ring_in_data = run[k - 4 - first];
                end else begin
                    ring_in_frame = 1'b0;
                    ring_in_data = 8'h00;
                end
            end
            ring_receive(25, got, response);
            $display("ring reset release: run of %0d bytes from edge %0d %s", length, first,
                     got ? "answered" : "discarded");
            if (first < 2 || length != 5) begin
                if (got)
                    fail($sformatf("run of %0d bytes starting %0d ring edges after the release of ring_rst_n: answered %h",
                                   length, first, response));
                // the discarded runs come first and none may have written the register
                if (index == 5) begin
                    ring_read(scratch, value);
                    if (value != 8'h11)
                        fail($sformatf("runs that started before the ring reset ended left the register at %02h", value));
                end
            end else begin
                ring_read(scratch, value);
                if (!got || response[63:56] != 5 || frame_byte(response, 4) != ST_DONE || value != data)
                    fail($sformatf("write starting %0d ring edges after the release of ring_rst_n: answer %h, register %02h",
                                   first, response, value));
            end
        end
    endtask

    task automatic send_raw(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2,
                            input logic [7:0] b3, input logic [7:0] b4, input int count,
                            output bit got, output logic [63:0] response);
        logic [7:0] frame [0:7];
        frame[0] = b0;
        frame[1] = b1;
        frame[2] = b2;
        frame[3] = b3;
        frame[4] = b4;
        for (int i = 5; i < 8; i++) frame[i] = 8'(8'hA0 + i);
        if (rx_queue.size() != 0) fail("ring frame arrived with no request outstanding");
        ring_send(frame, count);
        ring_receive(count == 5 ? RING_TIMEOUT : 60, got, response);
    endtask

    task automatic hook_ring_protocol();
        logic [63:0] response;
        logic [7:0]  value;
        bit          got;
        int          spare = int'(param_mem[1]);
        logic [11:0] base = REG_SHADOW + 12'(8 * spare);
        logic [7:0]  frame_a [0:7];
        logic [7:0]  frame_b [0:7];

        ring_write(REG_WEIGHT_DEST, 8'h21);

        // frames for other nodes pass with the hop count decremented
        send_raw(8'h03, 8'h80, 8'h09, 8'h7E, 8'h00, 5, got, response);
        if (!got || response != {8'd5, 16'h0, 40'h02_80_09_7E_00})
            fail($sformatf("frame with hop count 3 came back as %h", response));

        // frames with a status pass unchanged
        send_raw(8'h00, 8'h80, 8'h09, 8'h7D, 8'h01, 5, got, response);
        if (!got || response != {8'd5, 16'h0, 40'h00_80_09_7D_01})
            fail($sformatf("frame with status 01 came back as %h", response));
        send_raw(8'h04, 8'h80, 8'h09, 8'h7C, 8'h03, 5, got, response);
        if (!got || response != {8'd5, 16'h0, 40'h04_80_09_7C_03})
            fail($sformatf("frame with hop count 4 and status 03 came back as %h", response));
        ring_expect(1'b0, REG_WEIGHT_DEST, 8'h00, ST_DONE, 8'h21, 8'hFF, "frames that pass");

        // runs of the wrong length are discarded
        send_raw(8'h00, 8'h80, 8'h09, 8'h01, 8'h00, 3, got, response);
        if (got) fail($sformatf("a three-byte run was answered: %h", response));
        send_raw(8'h00, 8'h80, 8'h09, 8'h02, 8'h00, 7, got, response);
        if (got) fail($sformatf("a seven-byte run was answered: %h", response));
        ring_expect(1'b0, REG_WEIGHT_DEST, 8'h00, ST_DONE, 8'h21, 8'hFF, "runs of the wrong length");

        // addresses with no register
        ring_expect(1'b0, 12'h003, 8'h00, ST_NO_REG, 8'h00, 8'h00, "read of 003");
        ring_expect(1'b1, 12'h00B, 8'h5A, ST_NO_REG, 8'h00, 8'h00, "write of 00B");
        ring_expect(1'b0, 12'h018, 8'h00, ST_NO_REG, 8'h00, 8'h00, "read of 018");
        ring_expect(1'b0, 12'h040, 8'h00, ST_NO_REG, 8'h00, 8'h00, "read of 040");
        ring_expect(1'b0, 12'h0FF, 8'h00, ST_NO_REG, 8'h00, 8'h00, "read of 0FF");
        ring_expect(1'b0, 12'h220, 8'h00, ST_NO_REG, 8'h00, 8'h00, "read of 220");
        ring_expect(1'b1, 12'h800, 8'h00, ST_NO_REG, 8'h00, 8'h00, "write of 800");

        // write-only and unused bits
        ring_expect(1'b0, REG_WEIGHT_WRITE, 8'h00, ST_DONE, 8'h00, 8'hFF, "read of WEIGHT_WRITE");
        ring_write(REG_WEIGHT_LINK, 8'hFF);
        ring_expect(1'b0, REG_WEIGHT_LINK, 8'h00, ST_DONE, 8'h1F, 8'hFF, "unused bits of WEIGHT_LINK");
        ring_write(REG_WEIGHT_DEST, 8'hFF);
        ring_expect(1'b0, REG_WEIGHT_DEST, 8'h00, ST_DONE, 8'h7F, 8'hFF, "unused bits of WEIGHT_DEST");
        ring_write(base + 12'd2, 8'hFF);
        ring_expect(1'b0, base + 12'd2, 8'h00, ST_DONE, 8'hF1, 8'hFF, "unused bits of LINK_RATE_2");
        ring_write(base + 12'd5, 8'hFF);
        ring_expect(1'b0, base + 12'd5, 8'h00, ST_DONE, 8'h71, 8'hFF, "unused bits of MIN_CAP_2");
        ring_write(base + 12'd7, 8'hA5);
        ring_expect(1'b0, base + 12'd7, 8'h00, ST_DONE, 8'hA5, 8'hFF, "RATE_FLOOR_1");
        ring_expect(1'b0, 12'h200 + 12'(spare), 8'h00, ST_DONE, 8'h00, 8'hFF, "COMMIT of an idle link");

        // a frame that arrives while the node holds another one is discarded
        ring_write(REG_WEIGHT_DEST, 8'h01);
        frame_a[0] = 8'h00; frame_a[1] = 8'h80; frame_a[2] = 8'h09; frame_a[3] = 8'h02; frame_a[4] = 8'h00;
        frame_b[0] = 8'h00; frame_b[1] = 8'h80; frame_b[2] = 8'h09; frame_b[3] = 8'h03; frame_b[4] = 8'h00;
        ring_send(frame_a, 5);
        ring_send(frame_b, 5);
        drain_ring(60);
        ring_read(REG_WEIGHT_DEST, value);
        if (value != 8'h02 && value != 8'h03)
            fail($sformatf("two close frames left WEIGHT_DEST at %02h", value));
        if (value == 8'h02) $display("ring protocol: of two close frames the first took effect");
        else $display("ring protocol: of two close frames the second took effect");
    endtask

    task automatic random_ring_access();
        logic [11:0] address;
        logic [7:0]  status, read_data;
        bit          got;
        case (random_range(0, 7))
            0: address = REG_SHADOW + 12'(random_range(0, 255));
            1: address = 12'h200 + 12'(random_range(0, 31));
            2: address = REG_WEIGHT_WRITE;
            3: address = REG_WEIGHT_LINK + 12'(random_range(0, 1));
            4: address = REG_LINK_DROPS + 12'(random_range(0, 31));
            5: address = REG_CREDITS + 12'(random_range(0, 7));
            6: address = 12'(random_range(0, 3));
            default: address = 12'(random_range(0, 4095));
        endcase
        ring_access_raw(random_range(0, 1) == 1, address, 8'(random_next()), 200, got, status, read_data);
        if (got && (status == 8'h00 || status > ST_NO_REG))
            fail($sformatf("random access to %03h answered status %02h", address, status));
    endtask

    task automatic hook_reset_both();
        int duration;
        bit stop = 1'b0;
        // a short request and a power_good glitch, each while the partitions settle or clear;
        // the unit must still come up
        wait_cycles(random_range(4, 120));
        power_down_req <= 1'b1;
        wait_cycles(random_range(1, 300));
        power_down_req <= 1'b0;
        wait_cycles(random_range(4, 120));
        power_good <= 1'b0;
        wait_cycles(random_range(1, 50));
        power_good <= 1'b1;
        wait_running();
        duration = random_range(2000, 6000);
        background_links = random_next();
        background_min = 1;
        background_max = 8;
        background_on = 1'b1;
        ready_random_from = cycle_next;
        ready_random_to = cycle_next + duration + 100000;
        ready_percent = random_range(30, 90);
        ready_random = 1'b1;
        $display("reset_both: seed %0d, %0d cycles of random stimulus before the resets", seed, duration);
        fork
            begin
                while (!stop) random_ring_access();
            end
            begin
                wait_cycles(duration / 2);
                if (random_range(0, 1) == 1) power_down_req <= 1'b1;
                wait_cycles(duration / 2);
                // both resets at the minimum length, wherever the ring master is
                @(posedge ring_clk);
                #(2.0 * clk_half * random_range(0, 7) + 1.0);
                rst_n = 1'b0;
                ring_rst_n = 1'b0;
                stop = 1'b1;
                background_on = 1'b0;
                ready_random = 1'b0;
                power_down_req <= 1'b0;
                ring_in_frame <= 1'b0;
                repeat (4) @(posedge ring_clk);
                #1.0;
                rst_n = 1'b1;
                ring_rst_n = 1'b1;
            end
        join
        ring_in_frame <= 1'b0;
        ring_in_data <= 8'h00;
        drain_ring(40);
    endtask

    task automatic run_hook(input int code, input int value, input int variant);
        int from = cycle_next;
        int from_edge = edge_count;
        case (code)
            HOOK_READY:         hook_ready();
            HOOK_CELL_DROPS:    hook_cell_drops();
            HOOK_POWER_DOWN:    hook_power_down(value, variant == 0 ? int'(param_mem[2]) : -1);
            HOOK_POWER_UP:      hook_power_up(value, variant != 0);
            HOOK_RESET_CORE:    hook_reset_core();
            HOOK_RESET_RING:    hook_reset_ring();
            HOOK_RESET_BOTH:    hook_reset_both();
            HOOK_RING_PROTOCOL: hook_ring_protocol();
            HOOK_CORE_PULSE:    pulse_core_reset(4);
            default:            fail($sformatf("unknown hook %0d", code));
        endcase
        $display("hook %0d ran from unit cycle %0d for %0d clk cycles", code, from, edge_count - from_edge);
    endtask

    // ring program

    int read_sum = 0;
    bit program_trace = 1'b0;
    initial program_trace = $test$plusargs("program_trace");

    task automatic run_program();
        logic [63:0] op;
        int          code, cycle, late, aim;
        logic [11:0] address;
        logic [7:0]  status, data, mask, read_data, first_value;
        string       label;
        for (int pc = 0; pc < RING_MAX; pc++) begin
            op = ring_mem[pc];
            code = int'(op[63:60]);
            status = op[59:52];
            cycle = int'(op[51:28]);
            address = op[27:16];
            data = op[15:8];
            mask = op[7:0];
            label = $sformatf("ring program line %0d", pc);
            if (program_trace) $display("unit cycle %0d: %s %h", cycle_next, label, op);
            case (code)
                OP_END: return;
                OP_WRITE: begin
                    if (cycle != 0) wait_until(cycle);
                    ring_expect(1'b1, address, data, status, 8'h00, 8'h00, label);
                end
                OP_READ: begin
                    if (cycle != 0) wait_until(cycle);
                    ring_expect(1'b0, address, 8'h00, status, data, mask, label);
                end
                OP_POLL: ring_poll(address, data, mask, first_value);
                OP_WAIT: wait_until(cycle);
                OP_BEFORE: begin
                    if (cycle_next > cycle)
                        fail($sformatf("%s: schedule overrun, cycle %0d is past %0d", label, cycle_next, cycle));
                end
                OP_WRITE_LATE: begin
                    late = cycle - rtt_max - 8;
                    if (cycle_next > late)
                        fail($sformatf("%s: late write cannot be sent before cycle %0d", label, late));
                    wait_until(late);
                    ring_expect(1'b1, address, data, status, 8'h00, 8'h00, label);
                end
                OP_WRITE_AIM: begin
                    // aimed at the cycle in which the node has the whole frame; the core
                    // domain sees it a little later, so the aims of a run sweep across the start
                    aim = cycle - int'(5.5 * ring_ns / (2.0 * clk_half)) - 3;
                    if (cycle_next > aim)
                        fail($sformatf("%s: aimed write cannot be sent before cycle %0d", label, aim));
                    wait_until(aim);
                    ring_expect(1'b1, address, data, status, 8'h00, 8'h00, label);
                end
                OP_HOOK: run_hook(int'(data), cycle, int'(address));
                OP_READ_ADD: begin
                    ring_access(1'b0, address, 8'h00, status, read_data);
                    if (status != ST_DONE) fail($sformatf("%s: read answered status %02h", label, status));
                    read_sum += int'(read_data);
                end
                OP_CHECK_SUM: begin
                    if (read_sum != cycle)
                        fail($sformatf("%s: reads of %03h add up to %0d, expected %0d", label, address,
                                       read_sum, cycle));
                    read_sum = 0;
                end
                OP_START: begin
                    desc_ptr = 0;
                    qdepth_ptr = 0;
                    replay_on = 1'b1;
                    checker_on = 1'b1;
                end
                default: fail($sformatf("%s: unknown operation %h", label, op));
            endcase
        end
        fail("ring program has no end");
    endtask

    // loading

    task automatic load_files();
        int   count;
        int   block;
        logic [67:0] alt_entry;
        longint alt_key;
        logic [383:0] built;

        for (int i = 0; i < PARAM_MAX; i++) param_mem[i] = '0;
        for (int i = 0; i < DESC_MAX; i++) desc_mem[i] = '0;
        for (int i = 0; i < QDEPTH_MAX; i++) qdepth_mem[i] = '0;
        for (int i = 0; i < RING_MAX; i++) ring_mem[i] = '1;
        for (int i = 0; i < WINDOW_MAX; i++) window_mem[i] = '1;
        for (int i = 0; i < BLOCK_MAX; i++) block_mem[i] = '0;
        for (int i = 0; i < ALT_MAX; i++) alt_mem[i] = '0;
        for (int i = 0; i < REF_MAX; i++) ref_mem[i] = '0;

        $readmemh({case_prefix, "_params.hex"}, param_mem);
        if (param_mem[0] != PARAMS_MAGIC) fail({"cannot read ", case_prefix, "_params.hex"});
        $readmemh({case_prefix, "_desc.hex"}, desc_mem);
        $readmemh({case_prefix, "_qdepth.hex"}, qdepth_mem);
        $readmemh({case_prefix, "_ring.hex"}, ring_mem);
        $readmemh({case_prefix, "_windows.hex"}, window_mem);
        $readmemh({case_prefix, "_blocks.hex"}, block_mem);
        $readmemh({case_prefix, "_vectors.hex"}, vector_mem);
        $readmemh({case_prefix, "_alt.hex"}, alt_mem);
        $readmemh({case_prefix, "_reference.hex"}, ref_mem);
        if (int'(param_mem[8]) >= DESC_MAX || desc_mem[param_mem[8]] != '1) fail("descriptor file incomplete");
        if (int'(param_mem[9]) >= QDEPTH_MAX || qdepth_mem[param_mem[9]] != '1) fail("queue depth file incomplete");
        if (int'(param_mem[10]) >= RING_MAX || ring_mem[param_mem[10]] != '0) fail("ring program incomplete");
        if (int'(param_mem[11]) >= WINDOW_MAX || window_mem[param_mem[11]] != '0) fail("window file incomplete");
        if (int'(param_mem[12]) >= BLOCK_MAX || block_mem[param_mem[12]] != '1) fail("block file incomplete");
        if (int'(param_mem[13]) >= VECTOR_MAX || vector_mem[param_mem[13]] != '1) fail("vector file incomplete");
        if (int'(param_mem[14]) >= ALT_MAX || alt_mem[param_mem[14]] != '1) fail("alternative file incomplete");
        if (int'(param_mem[15]) >= REF_MAX || ref_mem[param_mem[15]] != '1) fail("reference file incomplete");

        // windows of whole partition intervals, blocks in output order
        block = 0;
        window_count = int'(param_mem[11]);
        for (int w = 0; w < window_count; w++) begin
            window_mode[w] = int'(window_mem[w][63:56]);
            window_first[w] = int'(window_mem[w][55:28]);
            window_last[w] = int'(window_mem[w][27:0]);
            window_base[w] = block;
            window_seen[w] = 0;
            window_next[w] = window_first[w];
            block += (window_last[w] - window_first[w] + 1) / 32;
        end
        block_count = block;
        if (block_count != int'(param_mem[12])) fail("windows and blocks disagree");

        for (int i = 0; i < BLOCK_MAX; i++) alt_event[i] = -1;
        count = int'(param_mem[14]);
        for (int i = 0; i < count; i++) begin
            alt_key = longint'(alt_mem[i][95:68]);
            alt_entry = alt_mem[i][67:0];
            block = window_of(alt_key);
            if (block < 0) fail("alternative block outside the windows");
            block = block_index(block, alt_key);
            alt_event[block] = int'(alt_mem[i][103:96]);
            alt_block[block] = alt_entry;
            if (alt_event[block] + 1 > alt_events) alt_events = alt_event[block] + 1;
        end
        for (int e = 0; e < ALT_MAX; e++) begin
            maybe_main[e] = 1'b1;
            maybe_alt[e] = 1'b1;
        end

        // the bench builds its expected cells the way the model does
        count = int'(param_mem[15]);
        for (int i = 0; i < count; i++) begin
            alt_key = longint'(ref_mem[i][367:352]) * 256 + ref_mem[i][378:376] * 32 + ref_mem[i][372:368];
            block = block_index(window_of(alt_key), alt_key);
            built = build_cell(int'(ref_mem[i][367:352]), int'(ref_mem[i][378:376]),
                               int'(ref_mem[i][372:368]), block_mem[block]);
            if (built !== ref_mem[i])
                fail($sformatf("bench cell builder disagrees with the model:\n  model %s\n  bench %s",
                               cell_text(ref_mem[i]), cell_text(built)));
        end
        figure_start = int'(param_mem[FIGURE_PARAM]);
    endtask

    // final checks

    task automatic finish_run();
        check_power_up_seen();
        for (int w = 0; w < window_count; w++) begin
            if (window_mode[w] == EXACT && window_seen[w] != window_last[w] - window_first[w] + 1)
                fail($sformatf("window %0d: %0d of %0d cells arrived, next expected key %0d", w,
                               window_seen[w], window_last[w] - window_first[w] + 1, window_next[w]));
            if (window_mode[w] == PREFIX && window_seen[w] == 0)
                fail($sformatf("window %0d: no cell arrived", w));
        end
        for (int e = 0; e < alt_events; e++) begin
            if (maybe_alt[e] && maybe_main[e]) fail($sformatf("commit %0d made no difference", e));
            else if (maybe_alt[e]) $display("commit %0d took effect at the interval start", e);
            else $display("commit %0d took effect one interval later", e);
        end
        if (figure_start > 0) $display("FIGURE rates_per_interval %0d", 16 * figure_cells);
        $display("%0d cells seen, %0d checked against the model, %0d ring accesses, longest round trip %0d cycles",
                 cells_total, cells_checked, ring_accesses, rtt_max);
    endtask

    // watchdog
    initial begin
        int unsigned limit_us;
        #1;
        limit_us = param_mem[16] > 0 ? param_mem[16] : 200;
        #(limit_us * 1000.0);
        fail($sformatf("watchdog after %0d us", limit_us));
    end

    initial begin
        for (int l = 0; l < 32; l++) begin
            background_wait[l] = 0;
            manual_dest[l] = '0;
            manual_length[l] = '0;
        end
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h1;
        case_prefix = {"tests/cases/eru/", test_name};
        load_files();

        // power-on reset of both domains, with power_good held low until a given cycle in some runs
        if (param_mem[FIRST_GOOD_PARAM] != 0) begin
            power_good = 1'b0;
            fork
                power_good_after_reset(int'(param_mem[FIRST_GOOD_PARAM]));
            join_none
        end
        repeat (6) @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
        rst_n = 1'b1;

        run_program();
        finish_run();
        if (!failed) $display("BENCH PASS");
        $finish;
    end

endmodule
