// ------------------------------------------------------------------
// fifo_core_reset_tb.sv: core reset across FIFO pushes
// ------------------------------------------------------------------

`timescale 1ns/1ps

module fifo_core_reset_tb;

    localparam realtime CORE_HIGH   = 5.555;
    localparam realtime CORE_LOW    = 5.556;
    localparam realtime CORE_PERIOD = CORE_HIGH + CORE_LOW;
    localparam realtime FS_PERIOD   = 20.0;
    localparam realtime FS_PHASE    = 3.3;

    // Window of the clk_core-side FIFO flops around their edge
    localparam realtime SETUP = 0.25;
    localparam realtime HOLD  = 0.10;

    localparam realtime RESET_MIN     = 160.0;
    localparam realtime RESET_MAX     = 200.0;
    localparam int      FLUSH_EDGES   = 3;
    localparam int      FLUSH_LIMIT   = 6;
    localparam int      SESSION_WORDS = 24;
    localparam int      WAIT_LIMIT    = 4000;
    localparam int      REPORT_LIMIT  = 12;

    // Fall of rst_core_n against the push edge, in ns
    localparam int      OFFSETS = 7;
    localparam realtime OFFSET [OFFSETS] = '{-3.0, -0.22, -0.12, -0.03, 0.02, 0.08, 1.5};

    // Reset tree delay to the output unit, in ns. The steps cover two
    // clk_core periods, with extra points in the window of each edge.
    localparam int      DELAYS = 12;
    localparam realtime DELAY [DELAYS] = '{0.0, 0.06, 2.9, 5.8, 8.7, 10.95, 11.06, 11.17,
                                          14.6, 18.5, 22.0, 22.27};

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    logic clk_core = 1'b0;
    logic clk_fs   = 1'b0;
    logic rst_core_n;
    logic rst_fs_n;

    initial begin
        forever begin
            #(CORE_LOW);
            clk_core = 1'b1;
            #(CORE_HIGH);
            clk_core = 1'b0;
        end
    end

    initial begin
        #(FS_PHASE);
        forever begin
            #(FS_PERIOD / 2.0);
            clk_fs = ~clk_fs;
        end
    end

    // ------------------------------------------------------------------
    // Reset and output path, wired as in the top level
    // ------------------------------------------------------------------

    logic       rst_n;
    logic       tree_rst_n;
    logic       fs_rst_n;
    logic       fifo_write_rst_n;
    logic       fifo_flushed;
    logic       dec_valid;
    logic [2:0] dec_channel;
    logic [7:0] dec_soft;
    logic       fs_ready;
    logic       fs_valid;
    logic [2:0] fs_channel;
    logic [7:0] fs_soft;
    logic [7:0] out_overflow;
    logic       out_busy;

    msd_core_reset u_core_reset (
        .clk          (clk_core),
        .rst_n_in     (rst_core_n),
        .fifo_flushed (fifo_flushed),
        .scan_mode    (1'b0),
        .rst_n_out    (rst_n)
    );

    msd_reset_sync u_fs_reset (
        .clk       (clk_fs),
        .rst_n_in  (rst_fs_n),
        .scan_mode (1'b0),
        .rst_n_out (fs_rst_n)
    );

    msd_reset_cross u_fifo_reset (
        .clk       (clk_core),
        .rst_n_in  (rst_fs_n),
        .scan_mode (1'b0),
        .rst_n_out (fifo_write_rst_n)
    );

    // Reset tree
    // The clear pins and the timed reset selects of the core hang on one
    // net, so both see the same delay after the synchronizer's edge.
    realtime tree_delay = 0.0;

    always @(rst_n) begin
        tree_rst_n <= #(tree_delay) rst_n;
    end

    // The gates of G3 and G4 are open through a core reset
    msd_output u_output (
        .clk_g3           (clk_core),
        .clk_g4           (clk_core),
        .clk_fs           (clk_fs),
        .rst_n            (tree_rst_n),
        .fs_rst_n         (fs_rst_n),
        .fifo_write_rst_n (fifo_write_rst_n),
        .core_rst_n       (rst_core_n),
        .scan_mode        (1'b0),
        .dec_valid        (dec_valid),
        .dec_channel      (dec_channel),
        .dec_soft         (dec_soft),
        .chan_clear       (8'h00),
        .fs_ready         (fs_ready),
        .fs_valid         (fs_valid),
        .fs_channel       (fs_channel),
        .fs_soft          (fs_soft),
        .out_overflow     (out_overflow),
        .out_busy         (out_busy),
        .fifo_flushed     (fifo_flushed)
    );

    // ------------------------------------------------------------------
    // Failures
    // ------------------------------------------------------------------

    int failures = 0;
    int attempt_failures = 0;

    function automatic void fail(string message);
        failures++;
        attempt_failures++;
        if (failures <= REPORT_LIMIT) begin
            $display("fifo_core_reset: FAIL at %0.3f ns: %s", $realtime, message);
        end
    endfunction

    // ------------------------------------------------------------------
    // Decision source
    // ------------------------------------------------------------------

    // Stands for the lanes' output register, which the core reset clears
    bit          emitting = 0;
    int          session = 0;
    int unsigned sequence_number = 0;

    always_ff @(posedge clk_core or negedge tree_rst_n) begin
        if (!tree_rst_n) begin
            dec_valid   <= 1'b0;
            dec_channel <= '0;
            dec_soft    <= '0;
        end else begin
            dec_valid   <= emitting && ($urandom % 3 == 0);
            dec_channel <= 3'($urandom);
            dec_soft    <= 8'(sequence_number);
            sequence_number <= sequence_number + 1;
        end
    end

    // Each decision the rings take, in order per channel
    typedef struct {
        int         session;
        logic [7:0] value;
    } decision_t;

    decision_t expected [8][$];

    always @(posedge clk_core) begin
        if (dec_valid === 1'b1) begin
            if (out_overflow[dec_channel] !== 1'b0) begin
                fail($sformatf("decision %0d of channel %0d dropped at a full ring", dec_soft, dec_channel));
            end else begin
                expected[dec_channel].push_back('{session, dec_soft});
            end
        end
    end

    // A new session starts with each core reset
    always @(negedge tree_rst_n) begin
        session++;
    end

    // ------------------------------------------------------------------
    // East port
    // ------------------------------------------------------------------

    realtime cutoff = 0.0;
    int      delivered = 0;

    always @(posedge clk_fs) begin
        decision_t head;
        if (fs_valid === 1'b1 && fs_ready === 1'b1) begin
            delivered++;
            if (expected[fs_channel].size() == 0) begin
                fail($sformatf("channel %0d soft %0d delivered, but no decision is due", fs_channel, fs_soft));
            end else begin
                head = expected[fs_channel].pop_front();
                if (head.value !== fs_soft) begin
                    fail($sformatf("channel %0d soft %0d delivered, decision %0d of session %0d due",
                                   fs_channel, fs_soft, head.value, head.session));
                end else if (head.session != session && $realtime > cutoff) begin
                    fail($sformatf("channel %0d soft %0d of session %0d delivered after the flush",
                                   fs_channel, fs_soft, head.session));
                end
            end
        end
        fs_ready <= ($urandom % 4 != 0);
    end

    // The old session's decisions still due are dropped at the cutoff
    function automatic void drop_old();
        decision_t kept [$];
        for (int channel = 0; channel < 8; channel++) begin
            kept = {};
            for (int index = 0; index < expected[channel].size(); index++) begin
                if (expected[channel][index].session == session) begin
                    kept.push_back(expected[channel][index]);
                end
            end
            expected[channel] = kept;
        end
    endfunction

    function automatic int due_count();
        int count;
        count = 0;
        for (int channel = 0; channel < 8; channel++) begin
            count += expected[channel].size();
        end
        return count;
    endfunction

    // ------------------------------------------------------------------
    // Setup and hold window of the FIFO's write side
    // ------------------------------------------------------------------

    // The write side's next state is modelled from its inputs and
    // checked against the RTL at every edge. When an input changes inside
    // the window, each flop takes the value of either input per bit.
    typedef struct packed {
        logic [3:0]       binary;
        logic [3:0]       gray;
        logic [7:0][10:0] entries;
    } write_state_t;

    typedef struct packed {
        logic        push;
        logic [10:0] data;
    } write_input_t;

    function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
        logic [3:0] binary;
        binary[3] = gray[3];
        for (int bit_index = 2; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
        end
        return binary;
    endfunction

    function automatic write_state_t write_next(write_state_t state, write_input_t in, logic [3:0] read_sync);
        write_state_t next;
        logic [3:0]   level;
        logic [3:0]   binary;
        next = state;
        level = state.binary - gray_to_binary(read_sync);
        if (in.push && level < 4'd8) begin
            binary = state.binary + 4'd1;
            next.entries[state.binary[2:0]] = in.data;
            next.binary = binary;
            next.gray = binary ^ (binary >> 1);
        end
        return next;
    endfunction

    function automatic write_state_t mix(write_state_t taken, write_state_t other);
        write_state_t pick;
        pick = {$urandom, $urandom, $urandom};
        return (taken & ~pick) | (other & pick);
    endfunction

    write_state_t rtl_state;
    write_input_t input_now;

    always_comb begin
        rtl_state.binary = u_output.u_fifo.write_binary;
        rtl_state.gray = u_output.u_fifo.write_gray;
        for (int index = 0; index < 8; index++) begin
            rtl_state.entries[index] = u_output.u_fifo.entries[index];
        end
    end

    assign input_now = {u_output.u_fifo.push, u_output.u_fifo.push_data};

    // The mixed value takes the place of the one the flop took
    write_state_t deposit_state;
    event         deposit_now;

    always @(deposit_now) begin
        force u_output.u_fifo.write_binary = deposit_state.binary;
        force u_output.u_fifo.write_gray = deposit_state.gray;
        #0;
        release u_output.u_fifo.write_binary;
        release u_output.u_fifo.write_gray;
    end

    for (genvar index = 0; index < 8; index++) begin : g_entry
        always @(deposit_now) begin
            force u_output.u_fifo.entries[index] = deposit_state.entries[index];
            #0;
            release u_output.u_fifo.entries[index];
        end
    end

    realtime      edge_time = -1.0;
    write_state_t edge_state;
    write_input_t edge_input;
    logic [3:0]   edge_read_sync;
    write_input_t window_input;
    bit           window_open = 0;
    int           edges_checked = 0;
    int           window_changes = 0;
    int           other_changes = 0;

    // Hold side: a change that is not the edge's own
    always @(input_now) begin
        if (edge_time >= 0.0 && $realtime != edge_time && rst_fs_n === 1'b1) begin
            if ($realtime - edge_time <= HOLD) begin
                window_changes++;
                deposit_state = mix(rtl_state, write_next(edge_state, input_now, edge_read_sync));
                ->deposit_now;
            end else if (!window_open) begin
                other_changes++;
            end
        end
    end

    // Setup side, and the model against the RTL
    always @(posedge clk_core) begin
        write_state_t taken;
        bit           late;
        late = window_open && (window_input !== input_now);
        window_open = 0;
        edge_time = $realtime;
        edge_state = rtl_state;
        edge_input = input_now;
        edge_read_sync = u_output.u_fifo.read_gray_sync;
        #0.001;
        taken = write_next(edge_state, edge_input, edge_read_sync);
        if (fifo_write_rst_n === 1'b1 && rst_fs_n === 1'b1) begin
            edges_checked++;
            if (rtl_state !== taken) begin
                fail("the write side differs from its model");
            end
            if (late) begin
                window_changes++;
                deposit_state = mix(taken, write_next(edge_state, window_input, edge_read_sync));
                ->deposit_now;
            end
        end

        // Inputs as they stand when the next setup window opens
        #(CORE_PERIOD - SETUP - 0.002);
        window_input = input_now;
        window_open = 1;
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    int      resets = 0;
    int      broken = 0;
    int      longest_flush = 0;
    realtime fall_time = 0.0;

    // The push edge at which the write pointer leaves the given value
    task automatic wait_push(input logic [3:0] pointer, output realtime push_edge, output bit found);
        found = 0;
        for (int waited = 0; waited < WAIT_LIMIT && !found; waited++) begin
            @(posedge clk_core);
            #0.5;
            if (u_output.push === 1'b1 && u_output.u_fifo.write_level < 4'd8
                && u_output.u_fifo.write_binary === pointer && tree_rst_n === 1'b1) begin
                push_edge = edge_time + CORE_PERIOD;
                found = 1;
            end
        end
    endtask

    // The core leaves reset at the second clk_core edge after the release
    task automatic release_core();
        if ($realtime - edge_time < 0.3 || $realtime - edge_time > CORE_PERIOD - 0.3) begin
            #0.7;
        end
        rst_core_n = 1'b1;
        @(posedge clk_core);
        #0.5;
        if (rst_n !== 1'b0) begin
            fail("core out of reset at the first clk_core edge after the release");
        end
        @(posedge clk_core);
        #0.5;
        if (rst_n !== 1'b1) begin
            fail("core still in reset at the second clk_core edge after the release");
        end
    endtask

    // A tree delay of more than one clk_core period lets the second read
    // stage push at later edges, and the flush waits for those pushes
    function automatic int flush_limit();
        int late_edges;
        int extra;
        late_edges = 0;
        while ((late_edges + 1) * CORE_PERIOD < tree_delay) begin
            late_edges++;
        end
        extra = 0;
        while (extra * FS_PERIOD < late_edges * CORE_PERIOD) begin
            extra++;
        end
        return FLUSH_LIMIT + extra;
    endfunction

    // The core enters reset at the second clk_core edge after the fall
    task automatic core_reset(input realtime fall, input realtime width);
        int fs_edges;
        #(fall - $realtime);
        rst_core_n = 1'b0;
        fall_time = $realtime;
        cutoff = fall_time + FLUSH_EDGES * FS_PERIOD + 0.1;
        resets++;
        fork
            begin
                if (rst_n !== 1'b1) begin
                    fail("core in reset before the first clk_core edge after the fall");
                end
                @(posedge clk_core);
                #0.5;
                if (rst_n !== 1'b1) begin
                    fail("core in reset at the first clk_core edge after the fall");
                end
                @(posedge clk_core);
                #0.5;
                if (rst_n !== 1'b0) begin
                    fail("core not in reset at the second clk_core edge after the fall");
                end
            end
            begin
                #(cutoff - $realtime);
                drop_old();
            end
            begin
                fs_edges = 0;
                while (fs_edges < 12 && fifo_flushed !== 1'b1) begin
                    @(posedge clk_fs);
                    #0.1;
                    fs_edges++;
                end
                longest_flush = (fs_edges > longest_flush) ? fs_edges : longest_flush;
                if (fifo_flushed !== 1'b1 || fs_edges > flush_limit()) begin
                    fail($sformatf("FIFO not flushed by clk_fs edge %0d after the fall, tree delay %0.2f ns",
                                   flush_limit(), tree_delay));
                end
            end
        join_none
        #(width);
        release_core();
    endtask

    // Resets both sides and starts again after a broken attempt
    task automatic recover();
        emitting = 0;
        rst_core_n = 1'b0;
        rst_fs_n = 1'b0;
        #(RESET_MAX);
        for (int channel = 0; channel < 8; channel++) begin
            expected[channel].delete();
        end
        rst_fs_n = 1'b1;
        #(RESET_MIN / 2.0);
        rst_core_n = 1'b1;
        repeat (4) @(posedge clk_core);
    endtask

    initial begin
        logic [3:0] pointer;
        realtime    push_edge;
        realtime    width;
        bit         found;
        int         waited;

        fs_ready = 1'b1;
        rst_core_n = 1'b0;
        rst_fs_n = 1'b0;
        #(RESET_MAX);
        rst_fs_n = 1'b1;
        #(RESET_MIN / 2.0 + 0.37);
        rst_core_n = 1'b1;
        repeat (4) @(posedge clk_core);

        for (int step = 0; step < 16; step++) begin
            for (int place = 0; place < OFFSETS; place++) begin
                for (int delay = 0; delay < DELAYS; delay++) begin
                    attempt_failures = 0;
                    pointer = 4'(step);
                    emitting = 1;
                    wait_push(pointer, push_edge, found);
                    if (!found) begin
                        fail($sformatf("no push from write pointer %0d", pointer));
                        recover();
                        continue;
                    end

                    // Old session cut at the push edge, new one after the release
                    tree_delay = DELAY[delay];
                    width = RESET_MIN + ($urandom % 41) + 0.013 * ($urandom % 100);
                    core_reset(push_edge + OFFSET[place], width);
                    repeat (SESSION_WORDS * 3) @(posedge clk_core);
                    emitting = 0;
                    waited = 0;
                    while ((due_count() > 0 || out_busy !== 1'b0 || fs_valid !== 1'b0) && waited < WAIT_LIMIT) begin
                        @(posedge clk_core);
                        waited++;
                    end
                    if (due_count() > 0) begin
                        fail($sformatf("after a fall %0.2f ns from the push edge of pointer %0d, tree delay %0.2f ns: %0d decisions of the new session never delivered",
                                       OFFSET[place], pointer, tree_delay, due_count()));
                    end
                    if (attempt_failures > 0) begin
                        broken++;
                        recover();
                    end
                end
            end
        end

        $display("fifo_core_reset: %0d core resets swept across push edges of every write pointer and tree delays of %0.2f to %0.2f ns, %0d failed",
                 resets, DELAY[0], DELAY[DELAYS - 1], broken);
        $display("fifo_core_reset: %0d decisions delivered, %0d write-side edges checked against the model",
                 delivered, edges_checked);
        $display("fifo_core_reset: %0d FIFO input changes between edges inside the %0.2f ns setup and %0.2f ns hold window, %0d outside it",
                 window_changes, SETUP, HOLD, other_changes);
        $display("fifo_core_reset: flush seen at most %0d clk_fs edges after the fall", longest_flush);
        if (failures > 0) begin
            $display("fifo_core_reset: FAIL, %0d failures", failures);
            $error("fifo_core_reset failed");
        end else begin
            $display("fifo_core_reset: PASS");
        end
        $finish;
    end

endmodule
