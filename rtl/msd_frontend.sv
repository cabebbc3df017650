// ------------------------------------------------------------------
// msd_frontend.sv: sample rings and interpolator scheduling
// ------------------------------------------------------------------

module msd_frontend (
    input  logic        clk_if,
    input  logic        clk_fe,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        in_valid,
    input  logic [2:0]  in_channel,
    input  logic [11:0] in_i,
    input  logic [11:0] in_q,
    input  logic [7:0]  chan_clear,
    output logic [2:0]  step_rd_channel,
    output logic [1:0]  step_rd_slot,
    input  logic [15:0] step_rd_value,
    output logic        interp_valid,
    output logic [2:0]  interp_channel,
    output logic [1:0]  interp_phase,
    output logic [1:0]  interp_slot,
    output logic [11:0] interp_i,
    output logic [11:0] interp_q,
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

    // Backlog 64 is the only value with bit 6 set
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
    // Channel state and position update (G1)
    // ==================================================================

    logic [15:0] position   [8];
    logic        fetch_two  [8];
    logic [1:0]  phase      [8];
    logic [1:0]  symbol     [8];
    logic [15:0] step_hold  [8];
    logic [2:0]  last_channel;
    logic [1:0]  last_slot;

    logic [7:0]  request;
    logic        behind     [8];
    logic        ahead      [8];
    logic [15:0] next_position     [8];
    logic [6:0]  next_read_pointer [8];
    logic [1:0]  next_symbol       [8];
    logic [15:0] step_value        [8];
    logic [17:0] advance           [8];

    // The step of the channel served last is read again every cycle, so
    // a service in the very next cycle takes the file value directly.
    // step(s) is 0 for s < 4 because those slots are still clear from the
    // channel's enable.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            request[c] = fetch_two[c] ? (backlog[c] >= 7'd2) : pending[c];

            step_value[c] = (last_channel == 3'(c)) ? step_rd_value : step_hold[c];
            if (phase[c] == 2'd3) begin
                advance[c] = {2'b00, position[c]} + {{2{step_value[c][15]}}, step_value[c]};
            end else begin
                advance[c] = {2'b00, position[c]};
            end
            behind[c]        = advance[c][17];
            ahead[c]         = ~advance[c][17] & advance[c][16];
            next_position[c] = advance[c][15:0];

            case ({fetch_two[c], behind[c]})
                2'b00:   next_read_pointer[c] = read_pointer[c] + 7'd1;
                2'b01:   next_read_pointer[c] = read_pointer[c];
                2'b10:   next_read_pointer[c] = read_pointer[c] + 7'd2;
                default: next_read_pointer[c] = read_pointer[c] + 7'd1;
            endcase

            next_symbol[c] = (phase[c] == 2'd3) ? symbol[c] + 2'd1 : symbol[c];
        end
    end

    // ==================================================================
    // Oldest request first
    // ==================================================================

    // ahead_of[i][j] (i < j) is set while channel i wins over channel j.
    // A channel that is idle or served in a cycle goes behind every channel
    // that keeps waiting, so the channels are served in the order in which
    // their requests became ready. Plain round robin would let a channel
    // that lags by one sample wait a whole round.
    logic [7:0] ahead_of [8];
    logic [7:0] wins;
    logic [7:0] grant;
    logic [7:0] to_back;
    logic       grant_valid;
    logic [2:0] grant_channel;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            wins[i] = 1'b1;
            for (int j = 0; j < 8; j++) begin
                if (j < i) begin
                    wins[i] = wins[i] & (~request[j] | ~ahead_of[j][i]);
                end else if (j > i) begin
                    wins[i] = wins[i] & (~request[j] | ahead_of[i][j]);
                end
            end
        end
    end

    assign grant       = request & wins;
    assign grant_valid = |request;
    assign to_back     = grant | ~request;

    always_comb begin
        grant_channel = '0;
        for (int c = 0; c < 8; c++) begin
            if (grant[c]) begin
                grant_channel = 3'(c);
            end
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

    always_ff @(posedge clk_fe or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                position[c]     <= '0;
                read_pointer[c] <= '0;
                fetch_two[c]    <= 1'b0;
                phase[c]        <= '0;
                symbol[c]       <= '0;
                step_hold[c]    <= '0;
            end
            last_channel <= '0;
            last_slot    <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (chan_clear[c]) begin
                    position[c]     <= '0;
                    read_pointer[c] <= '0;
                    fetch_two[c]    <= 1'b0;
                    phase[c]        <= '0;
                    symbol[c]       <= '0;
                    step_hold[c]    <= '0;
                end else begin
                    if (grant[c]) begin
                        position[c]     <= next_position[c];
                        read_pointer[c] <= next_read_pointer[c];
                        fetch_two[c]    <= ahead[c];
                        phase[c]        <= phase[c] + 2'd1;
                        symbol[c]       <= next_symbol[c];
                    end
                    if (last_channel == 3'(c)) begin
                        step_hold[c] <= step_rd_value;
                    end
                end
            end
            if (grant_valid) begin
                last_channel <= grant_channel;
                last_slot    <= next_symbol[grant_channel] + 2'd1;
            end
        end
    end

    assign step_rd_channel = last_channel;
    assign step_rd_slot    = last_slot;

    // ==================================================================
    // Ring read side
    // ==================================================================

    logic [6:0]  fetch_pointer;
    logic        fetch_pair;
    logic        ring0_read;
    logic        ring1_read;
    logic [7:0]  ring0_address;
    logic [7:0]  ring1_address;
    logic [31:0] ring0_data;
    logic [31:0] ring1_data;

    // Sample n sits in ring n[0] at {channel, n[5:1]}
    assign fetch_pointer = read_pointer[grant_channel];
    assign fetch_pair    = fetch_two[grant_channel];
    assign ring0_read    = grant_valid & (fetch_pair | ~fetch_pointer[0]);
    assign ring1_read    = grant_valid & (fetch_pair | fetch_pointer[0]);
    assign ring0_address = {grant_channel, fetch_pointer[5:1] + {4'd0, fetch_pointer[0]}};
    assign ring1_address = {grant_channel, fetch_pointer[5:1]};

    msd_sram_256x32 u_ring0 (
        .wr_clk    (clk_if),
        .wr_en     (sample_write & ~sample_index[0]),
        .wr_addr   ({in_channel, sample_index[5:1]}),
        .wr_data   ({8'd0, in_q, in_i}),
        .rd_clk    (clk_fe),
        .rd_rst_n  (rst_n),
        .rd_en     (ring0_read),
        .rd_addr   (ring0_address),
        .rd_data   (ring0_data),
        .scan_mode (scan_mode)
    );

    msd_sram_256x32 u_ring1 (
        .wr_clk    (clk_if),
        .wr_en     (sample_write & sample_index[0]),
        .wr_addr   ({in_channel, sample_index[5:1]}),
        .wr_data   ({8'd0, in_q, in_i}),
        .rd_clk    (clk_fe),
        .rd_rst_n  (rst_n),
        .rd_en     (ring1_read),
        .rd_addr   (ring1_address),
        .rd_data   (ring1_data),
        .scan_mode (scan_mode)
    );

    // ==================================================================
    // Interpolator
    // ==================================================================

    msd_interpolator u_interpolator (
        .clk            (clk_fe),
        .rst_n          (rst_n),
        .chan_clear     (chan_clear),
        .issue_valid    (grant_valid & ~chan_clear[grant_channel]),
        .issue_channel  (grant_channel),
        .issue_pair     (fetch_pair),
        .issue_odd      (fetch_pointer[0]),
        .issue_shift    (~behind[grant_channel]),
        .issue_mu       (position[grant_channel][15:8]),
        .issue_phase    (phase[grant_channel]),
        .issue_slot     (symbol[grant_channel]),
        .ring0_data     (ring0_data[23:0]),
        .ring1_data     (ring1_data[23:0]),
        .interp_valid   (interp_valid),
        .interp_channel (interp_channel),
        .interp_phase   (interp_phase),
        .interp_slot    (interp_slot),
        .interp_i       (interp_i),
        .interp_q       (interp_q),
        .pipe_busy      (fe_pipe_busy)
    );

    // Ring read ports: each ring has one read port, and a fetch never
    // reads a sample that is not written yet
    assert property (@(posedge clk_fe) disable iff (!rst_n)
        grant_valid |-> backlog[grant_channel] >= (fetch_pair ? 7'd2 : 7'd1));

endmodule
