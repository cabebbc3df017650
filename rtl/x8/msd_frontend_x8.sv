// ------------------------------------------------------------------
// msd_frontend_x8.sv: sample rings, prefetch and two issue pipes
// ------------------------------------------------------------------

module msd_frontend_x8 (
    input  logic        clk_if,
    input  logic        clk_fe,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        in_valid,
    input  logic [2:0]  in_channel,
    input  logic [11:0] in_i,
    input  logic [11:0] in_q,
    input  logic [7:0]  chan_clear,
    output logic [2:0]  step_rd_channel0,
    output logic [2:0]  step_rd_channel1,
    output logic [1:0]  step_rd_slot0,
    output logic [1:0]  step_rd_slot1,
    input  logic [15:0] step_rd_value0,
    input  logic [15:0] step_rd_value1,
    output logic        interp0_valid,
    output logic [2:0]  interp0_channel,
    output logic [1:0]  interp0_phase,
    output logic [1:0]  interp0_slot,
    output logic [11:0] interp0_i,
    output logic [11:0] interp0_q,
    output logic        interp1_valid,
    output logic [2:0]  interp1_channel,
    output logic [1:0]  interp1_phase,
    output logic [1:0]  interp1_slot,
    output logic [11:0] interp1_i,
    output logic [11:0] interp1_q,
    output logic [7:0]  ring_overflow,
    output logic        fe_work,
    output logic        fe_pipe_busy
);

    // ==================================================================
    // Per-channel pointers
    // ==================================================================

    logic [6:0] write_pointer [8];
    logic [6:0] read_pointer  [8];
    logic [6:0] backlog       [8];
    logic [7:0] pending;

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            backlog[c] = write_pointer[c] - read_pointer[c];
            pending[c] = (backlog[c] != 7'd0);
        end
    end

    assign fe_work = in_valid | (|pending);

    // ==================================================================
    // Ring write side (interface region)
    // ==================================================================

    logic       ring_full;
    logic       sample_write;
    logic [6:0] sample_index;

    // A full ring is the only backlog with bit 6 set
    assign ring_full    = backlog[in_channel][6];
    assign sample_write = in_valid & ~chan_clear[in_channel] & ~ring_full;
    assign sample_index = write_pointer[in_channel];

    always_ff @(posedge clk_if or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                write_pointer[c] <= '0;
            end
            ring_overflow <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (chan_clear[c]) begin
                    write_pointer[c] <= '0;
                end else if (sample_write && in_channel == 3'(c)) begin
                    write_pointer[c] <= write_pointer[c] + 7'd1;
                end
            end
            ring_overflow <= '0;
            if (in_valid && ring_full && !chan_clear[in_channel]) begin
                ring_overflow[in_channel] <= 1'b1;
            end
        end
    end

    // ==================================================================
    // Fetch arbitration
    // ==================================================================

    // Next index to fetch per ring, bit 0 being the ring
    logic [5:1] fetch_pointer [2][8];

    logic [2:0] distance      [2][8];
    logic [7:0] asking        [2];
    logic [7:0] at_distance   [2][4];
    logic [7:0] nearest       [2];
    logic [7:0] fetch_grant   [2];
    logic       fetch_valid   [2];
    logic [2:0] fetch_channel [2];
    logic [5:1] fetch_row     [2];

    // Three bits of distance are enough, because no sample behind the
    // read pointer is left unfetched and the distance stays within 0 to 5
    always_comb begin
        for (int ring = 0; ring < 2; ring++) begin
            for (int c = 0; c < 8; c++) begin
                distance[ring][c] = {fetch_pointer[ring][c][2:1], 1'(ring)} - read_pointer[c][2:0];
                asking[ring][c]   = ~distance[ring][c][2] & (backlog[c] > {4'd0, distance[ring][c]});
            end
        end
    end

    // Nearest sample first, ties to the lower channel
    always_comb begin
        for (int ring = 0; ring < 2; ring++) begin
            for (int ahead = 0; ahead < 4; ahead++) begin
                for (int c = 0; c < 8; c++) begin
                    at_distance[ring][ahead][c] = asking[ring][c] & (distance[ring][c][1:0] == 2'(ahead));
                end
            end

            if (|at_distance[ring][0]) begin
                nearest[ring] = at_distance[ring][0];
            end else if (|at_distance[ring][1]) begin
                nearest[ring] = at_distance[ring][1];
            end else if (|at_distance[ring][2]) begin
                nearest[ring] = at_distance[ring][2];
            end else begin
                nearest[ring] = at_distance[ring][3];
            end

            for (int c = 0; c < 8; c++) begin
                fetch_grant[ring][c] = nearest[ring][c] & ~|(nearest[ring] & 8'((1 << c) - 1));
            end

            fetch_valid[ring]   = |asking[ring];
            fetch_channel[ring] = '0;
            for (int c = 0; c < 8; c++) begin
                if (fetch_grant[ring][c]) begin
                    fetch_channel[ring] = 3'(c);
                end
            end
            fetch_row[ring] = fetch_pointer[ring][fetch_channel[ring]];
        end
    end

    // ==================================================================
    // Ring read side
    // ==================================================================

    logic [31:0] ring_data [2];

    msd_sram_256x32 u_ring0 (
        .wr_clk    (clk_if),
        .wr_en     (sample_write & ~sample_index[0]),
        .wr_addr   ({in_channel, sample_index[5:1]}),
        .wr_data   ({8'd0, in_q, in_i}),
        .rd_clk    (clk_fe),
        .rd_rst_n  (rst_n),
        .rd_en     (fetch_valid[0]),
        .rd_addr   ({fetch_channel[0], fetch_row[0]}),
        .rd_data   (ring_data[0]),
        .scan_mode (scan_mode)
    );

    msd_sram_256x32 u_ring1 (
        .wr_clk    (clk_if),
        .wr_en     (sample_write & sample_index[0]),
        .wr_addr   ({in_channel, sample_index[5:1]}),
        .wr_data   ({8'd0, in_q, in_i}),
        .rd_clk    (clk_fe),
        .rd_rst_n  (rst_n),
        .rd_en     (fetch_valid[1]),
        .rd_addr   ({fetch_channel[1], fetch_row[1]}),
        .rd_data   (ring_data[1]),
        .scan_mode (scan_mode)
    );

    // Fetch tags in the macro, then in the read register
    logic       fetched_valid   [2];
    logic [2:0] fetched_channel [2];
    logic       fetched_upper   [2];
    logic       arrival_valid   [2];
    logic [2:0] arrival_channel [2];
    logic       arrival_upper   [2];

    always_ff @(posedge clk_fe or negedge rst_n) begin
        if (!rst_n) begin
            for (int ring = 0; ring < 2; ring++) begin
                fetched_valid[ring]   <= 1'b0;
                fetched_channel[ring] <= '0;
                fetched_upper[ring]   <= 1'b0;
                arrival_valid[ring]   <= 1'b0;
                arrival_channel[ring] <= '0;
                arrival_upper[ring]   <= 1'b0;
            end
        end else begin
            for (int ring = 0; ring < 2; ring++) begin
                fetched_valid[ring]   <= fetch_valid[ring] & ~chan_clear[fetch_channel[ring]];
                fetched_channel[ring] <= fetch_channel[ring];
                fetched_upper[ring]   <= fetch_row[ring][1];
                arrival_valid[ring]   <= fetched_valid[ring] & ~chan_clear[fetched_channel[ring]];
                arrival_channel[ring] <= fetched_channel[ring];
                arrival_upper[ring]   <= fetched_upper[ring];
            end
        end
    end

    // ==================================================================
    // Prefetch registers
    // ==================================================================

    // Entry n[1:0] holds sample n
    logic [23:0] prefetch_data  [8][4];
    logic [3:0]  prefetch_valid [8];

    logic [3:0]  arrived [8];

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            arrived[c] = '0;
            for (int ring = 0; ring < 2; ring++) begin
                if (arrival_valid[ring] && arrival_channel[ring] == 3'(c)) begin
                    arrived[c][{arrival_upper[ring], 1'(ring)}] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk_fe or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                for (int entry = 0; entry < 4; entry++) begin
                    prefetch_data[c][entry] <= '0;
                end
            end
        end else begin
            for (int ring = 0; ring < 2; ring++) begin
                if (arrival_valid[ring]) begin
                    prefetch_data[arrival_channel[ring]][{arrival_upper[ring], 1'(ring)}] <= ring_data[ring][23:0];
                end
            end
        end
    end

    // In its arrival cycle a sample is taken straight from the ring's
    // read register, one cycle before its entry holds it
    logic [1:0]  usable_entry [8][2];
    logic        bypass       [8][2];
    logic        usable       [8][2];
    logic [23:0] sample       [8][2];
    logic [7:0]  request;

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            for (int offset = 0; offset < 2; offset++) begin
                usable_entry[c][offset] = read_pointer[c][1:0] + 2'(offset);
                bypass[c][offset]       = arrival_valid[usable_entry[c][offset][0]]
                                        & (arrival_channel[usable_entry[c][offset][0]] == 3'(c))
                                        & (arrival_upper[usable_entry[c][offset][0]] == usable_entry[c][offset][1]);
                usable[c][offset]       = prefetch_valid[c][usable_entry[c][offset]] | bypass[c][offset];
                if (bypass[c][offset]) begin
                    sample[c][offset] = ring_data[usable_entry[c][offset][0]][23:0];
                end else begin
                    sample[c][offset] = prefetch_data[c][usable_entry[c][offset]];
                end
            end
        end
    end

    // ==================================================================
    // Channel state and position update (G1)
    // ==================================================================

    logic [15:0] position          [8];
    logic        fetch_two         [8];
    logic [1:0]  phase             [8];
    logic [1:0]  symbol            [8];
    logic [15:0] step_hold         [8];
    logic [2:0]  last_channel      [2];
    logic [1:0]  last_slot         [2];
    logic        last_issued       [2];

    logic        behind            [8];
    logic        ahead             [8];
    logic [15:0] next_position     [8];
    logic [6:0]  next_read_pointer [8];
    logic [1:0]  next_symbol       [8];
    logic [15:0] step_value        [8];
    logic [17:0] advance           [8];
    logic [3:0]  consumed          [8];

    // A channel issued in the last cycle reads the file live through the
    // port of that pipe, any other one uses the value held since. step(s)
    // is 0 for s < 4 because those slots are still clear from the enable.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            request[c] = usable[c][0] & (~fetch_two[c] | usable[c][1]);

            if (last_issued[0] && last_channel[0] == 3'(c)) begin
                step_value[c] = step_rd_value0;
            end else if (last_issued[1] && last_channel[1] == 3'(c)) begin
                step_value[c] = step_rd_value1;
            end else begin
                step_value[c] = step_hold[c];
            end

            if (phase[c] == 2'd3) begin
                advance[c] = {2'b00, position[c]} + {{2{step_value[c][15]}}, step_value[c]};
            end else begin
                advance[c] = {2'b00, position[c]};
            end
            behind[c]        = advance[c][17];
            ahead[c]         = ~advance[c][17] & advance[c][16];
            next_position[c] = advance[c][15:0];

            next_read_pointer[c] = read_pointer[c] + {6'd0, fetch_two[c]} + {6'd0, ~behind[c]};

            next_symbol[c] = (phase[c] == 2'd3) ? symbol[c] + 2'd1 : symbol[c];
        end
    end

    // ==================================================================
    // Waiting order
    // ==================================================================

    // ahead_of[i][j] (i < j) is set while channel i stands ahead of j
    logic [7:0] ahead_of       [8];
    logic [7:0] waiting_ahead  [8];
    logic [7:0] none_ahead;
    logic [7:0] several_ahead;
    logic [7:0] grant          [2];
    logic [7:0] served;
    logic [7:0] to_back;
    logic       grant_valid    [2];
    logic [2:0] grant_channel  [2];
    logic       issue_valid    [2];

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < 8; j++) begin
                if (j < i) begin
                    waiting_ahead[i][j] = request[j] & ahead_of[j][i];
                end else if (j > i) begin
                    waiting_ahead[i][j] = request[j] & ~ahead_of[i][j];
                end else begin
                    waiting_ahead[i][j] = 1'b0;
                end
            end
            none_ahead[i]    = ~|waiting_ahead[i];
            several_ahead[i] = 1'b0;
            for (int j = 0; j < 8; j++) begin
                for (int k = j + 1; k < 8; k++) begin
                    several_ahead[i] = several_ahead[i] | (waiting_ahead[i][j] & waiting_ahead[i][k]);
                end
            end
        end
    end

    // First and second in the order
    assign grant[0] = request & none_ahead;
    assign grant[1] = request & ~none_ahead & ~several_ahead;
    assign served   = grant[0] | grant[1];

    // Served and idle channels go behind the waiting ones
    assign to_back  = served | ~request;

    always_comb begin
        for (int pipe = 0; pipe < 2; pipe++) begin
            grant_valid[pipe]   = |grant[pipe];
            grant_channel[pipe] = '0;
            for (int c = 0; c < 8; c++) begin
                if (grant[pipe][c]) begin
                    grant_channel[pipe] = 3'(c);
                end
            end
            issue_valid[pipe] = grant_valid[pipe] & ~chan_clear[grant_channel[pipe]];
        end
    end

    always_ff @(posedge clk_fe or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 8; i++) begin
                ahead_of[i] <= 8'hff << (i + 1);
            end
        end else begin
            for (int i = 0; i < 8; i++) begin
                for (int j = i + 1; j < 8; j++) begin
                    if (to_back[i] && !to_back[j]) begin
                        ahead_of[i][j] <= 1'b0;
                    end else if (to_back[j] && !to_back[i]) begin
                        ahead_of[i][j] <= 1'b1;
                    end
                end
            end
        end
    end

    // ==================================================================
    // Channel registers
    // ==================================================================

    // Entries used up by an issue
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            consumed[c] = '0;
            if (served[c]) begin
                consumed[c][usable_entry[c][0]] = fetch_two[c] | ~behind[c];
                consumed[c][usable_entry[c][1]] = fetch_two[c] & ~behind[c];
            end
        end
    end

    always_ff @(posedge clk_fe or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                position[c]         <= '0;
                read_pointer[c]     <= '0;
                fetch_two[c]        <= 1'b0;
                phase[c]            <= '0;
                symbol[c]           <= '0;
                step_hold[c]        <= '0;
                fetch_pointer[0][c] <= '0;
                fetch_pointer[1][c] <= '0;
                prefetch_valid[c]   <= '0;
            end
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (chan_clear[c]) begin
                    position[c]         <= '0;
                    read_pointer[c]     <= '0;
                    fetch_two[c]        <= 1'b0;
                    phase[c]            <= '0;
                    symbol[c]           <= '0;
                    step_hold[c]        <= '0;
                    fetch_pointer[0][c] <= '0;
                    fetch_pointer[1][c] <= '0;
                    prefetch_valid[c]   <= '0;
                end else begin
                    if (served[c]) begin
                        position[c]     <= next_position[c];
                        read_pointer[c] <= next_read_pointer[c];
                        fetch_two[c]    <= ahead[c];
                        phase[c]        <= phase[c] + 2'd1;
                        symbol[c]       <= next_symbol[c];
                    end
                    step_hold[c] <= step_value[c];
                    for (int ring = 0; ring < 2; ring++) begin
                        if (fetch_grant[ring][c]) begin
                            fetch_pointer[ring][c] <= fetch_pointer[ring][c] + 5'd1;
                        end
                    end
                    prefetch_valid[c] <= (prefetch_valid[c] | arrived[c]) & ~consumed[c];
                end
            end
        end
    end

    // Step read ports
    always_ff @(posedge clk_fe or negedge rst_n) begin
        if (!rst_n) begin
            for (int pipe = 0; pipe < 2; pipe++) begin
                last_channel[pipe] <= '0;
                last_slot[pipe]    <= '0;
                last_issued[pipe]  <= 1'b0;
            end
        end else begin
            for (int pipe = 0; pipe < 2; pipe++) begin
                if (grant_valid[pipe]) begin
                    last_channel[pipe] <= grant_channel[pipe];
                    last_slot[pipe]    <= next_symbol[grant_channel[pipe]] + 2'd1;
                end
                last_issued[pipe] <= issue_valid[pipe];
            end
        end
    end

    assign step_rd_channel0 = last_channel[0];
    assign step_rd_channel1 = last_channel[1];
    assign step_rd_slot0    = last_slot[0];
    assign step_rd_slot1    = last_slot[1];

    // ==================================================================
    // Interpolator
    // ==================================================================

    logic interp_busy;

    msd_interpolator_x8 u_interpolator (
        .clk             (clk_fe),
        .rst_n           (rst_n),
        .chan_clear      (chan_clear),
        .issue0_valid    (issue_valid[0]),
        .issue0_channel  (grant_channel[0]),
        .issue0_pair     (fetch_two[grant_channel[0]]),
        .issue0_shift    (~behind[grant_channel[0]]),
        .issue0_mu       (position[grant_channel[0]][15:8]),
        .issue0_phase    (phase[grant_channel[0]]),
        .issue0_slot     (symbol[grant_channel[0]]),
        .issue0_first    (sample[grant_channel[0]][0]),
        .issue0_second   (sample[grant_channel[0]][1]),
        .issue1_valid    (issue_valid[1]),
        .issue1_channel  (grant_channel[1]),
        .issue1_pair     (fetch_two[grant_channel[1]]),
        .issue1_shift    (~behind[grant_channel[1]]),
        .issue1_mu       (position[grant_channel[1]][15:8]),
        .issue1_phase    (phase[grant_channel[1]]),
        .issue1_slot     (symbol[grant_channel[1]]),
        .issue1_first    (sample[grant_channel[1]][0]),
        .issue1_second   (sample[grant_channel[1]][1]),
        .interp0_valid   (interp0_valid),
        .interp0_channel (interp0_channel),
        .interp0_phase   (interp0_phase),
        .interp0_slot    (interp0_slot),
        .interp0_i       (interp0_i),
        .interp0_q       (interp0_q),
        .interp1_valid   (interp1_valid),
        .interp1_channel (interp1_channel),
        .interp1_phase   (interp1_phase),
        .interp1_slot    (interp1_slot),
        .interp1_i       (interp1_i),
        .interp1_q       (interp1_q),
        .pipe_busy       (interp_busy)
    );

    // Activity for the gate enables
    assign fe_pipe_busy = interp_busy | fetched_valid[0] | fetched_valid[1] | arrival_valid[0] | arrival_valid[1];

    // ==================================================================
    // Checks
    // ==================================================================

    // Issued samples written, fetched and out of the macro
    logic [2:0] checked_channel [2];
    logic [1:0] checked_entry   [2][2];
    logic       sample_ready    [2][2];
    logic       issue_ready     [2];

    always_comb begin
        for (int pipe = 0; pipe < 2; pipe++) begin
            checked_channel[pipe] = grant_channel[pipe];
            for (int offset = 0; offset < 2; offset++) begin
                checked_entry[pipe][offset] = usable_entry[checked_channel[pipe]][offset];
                sample_ready[pipe][offset]  = backlog[checked_channel[pipe]] > 7'(offset)
                    && distance[checked_entry[pipe][offset][0]][checked_channel[pipe]] > 3'(offset)
                    && !(fetched_valid[checked_entry[pipe][offset][0]]
                         && fetched_channel[checked_entry[pipe][offset][0]] == checked_channel[pipe]
                         && fetched_upper[checked_entry[pipe][offset][0]] == checked_entry[pipe][offset][1]);
            end
            issue_ready[pipe] = sample_ready[pipe][0] && (!fetch_two[checked_channel[pipe]] || sample_ready[pipe][1]);
        end
    end

    // The checks start at the first reset, because a simulator's random
    // start can break them before the reset has cleared the registers
    bit checks_armed = 1'b0;

    always @(posedge clk_fe or negedge rst_n) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end else begin
            checks_armed <= checks_armed;
        end
    end

    assert property (@(posedge clk_fe) disable iff (!rst_n || !checks_armed)
        grant_valid[0] |-> issue_ready[0]);

    assert property (@(posedge clk_fe) disable iff (!rst_n || !checks_armed)
        grant_valid[1] |-> issue_ready[1]);

    assert property (@(posedge clk_fe) disable iff (!rst_n || !checks_armed)
        grant_valid[0] && grant_valid[1] |-> grant_channel[0] != grant_channel[1]);

    // One read per ring
    assert property (@(posedge clk_fe) disable iff (!rst_n || !checks_armed)
        $onehot0(fetch_grant[0]) && $onehot0(fetch_grant[1]));

    // No prefetch entry overwritten
    for (genvar c = 0; c < 8; c++) begin : g_prefetch_check
        assert property (@(posedge clk_fe) disable iff (!rst_n || !checks_armed)
            (arrived[c] & prefetch_valid[c]) == 4'd0);
    end

endmodule
