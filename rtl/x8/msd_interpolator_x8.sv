// ------------------------------------------------------------------
// msd_interpolator_x8.sv: two-pipe cubic Farrow interpolator
// ------------------------------------------------------------------

module msd_interpolator_x8 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  chan_clear,
    input  logic        issue0_valid,
    input  logic [2:0]  issue0_channel,
    input  logic        issue0_pair,
    input  logic        issue0_shift,
    input  logic [7:0]  issue0_mu,
    input  logic [1:0]  issue0_phase,
    input  logic [1:0]  issue0_slot,
    input  logic [23:0] issue0_first,
    input  logic [23:0] issue0_second,
    input  logic        issue1_valid,
    input  logic [2:0]  issue1_channel,
    input  logic        issue1_pair,
    input  logic        issue1_shift,
    input  logic [7:0]  issue1_mu,
    input  logic [1:0]  issue1_phase,
    input  logic [1:0]  issue1_slot,
    input  logic [23:0] issue1_first,
    input  logic [23:0] issue1_second,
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
    output logic        pipe_busy
);

    // ==================================================================
    // Item tags through the pipeline
    // ==================================================================

    typedef struct packed {
        logic [2:0] channel;
        logic       pair;
        logic       shift;
        logic [7:0] mu;
        logic [1:0] phase;
        logic [1:0] slot;
    } item_t;

    item_t issue_item   [2];
    logic  issue_valid  [2];
    logic  taps_valid   [2];
    logic  cubic_valid  [2];
    logic  middle_valid [2];
    logic  last_valid   [2];
    item_t taps_item    [2];
    item_t cubic_item   [2];
    item_t middle_item  [2];
    item_t last_item    [2];

    assign issue_valid[0] = issue0_valid;
    assign issue_valid[1] = issue1_valid;
    assign issue_item[0]  = '{channel: issue0_channel, pair: issue0_pair, shift: issue0_shift,
                              mu: issue0_mu, phase: issue0_phase, slot: issue0_slot};
    assign issue_item[1]  = '{channel: issue1_channel, pair: issue1_pair, shift: issue1_shift,
                              mu: issue1_mu, phase: issue1_phase, slot: issue1_slot};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int pipe = 0; pipe < 2; pipe++) begin
                taps_valid[pipe]   <= 1'b0;
                cubic_valid[pipe]  <= 1'b0;
                middle_valid[pipe] <= 1'b0;
                last_valid[pipe]   <= 1'b0;
                taps_item[pipe]    <= '0;
                cubic_item[pipe]   <= '0;
                middle_item[pipe]  <= '0;
                last_item[pipe]    <= '0;
            end
        end else begin
            for (int pipe = 0; pipe < 2; pipe++) begin
                taps_valid[pipe]   <= issue_valid[pipe];
                cubic_valid[pipe]  <= taps_valid[pipe] & ~chan_clear[taps_item[pipe].channel];
                middle_valid[pipe] <= cubic_valid[pipe] & ~chan_clear[cubic_item[pipe].channel];
                last_valid[pipe]   <= middle_valid[pipe] & ~chan_clear[middle_item[pipe].channel];
                taps_item[pipe]    <= issue_item[pipe];
                cubic_item[pipe]   <= taps_item[pipe];
                middle_item[pipe]  <= cubic_item[pipe];
                last_item[pipe]    <= middle_item[pipe];
            end
        end
    end

    assign pipe_busy = taps_valid[0] | cubic_valid[0] | middle_valid[0] | last_valid[0]
                     | taps_valid[1] | cubic_valid[1] | middle_valid[1] | last_valid[1];

    // ==================================================================
    // Issue register samples
    // ==================================================================

    // x[rp] and, for a pair, x[rp+1]
    logic [23:0] taps_first  [2];
    logic [23:0] taps_second [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int pipe = 0; pipe < 2; pipe++) begin
                taps_first[pipe]  <= '0;
                taps_second[pipe] <= '0;
            end
        end else begin
            taps_first[0]  <= issue0_first;
            taps_second[0] <= issue0_second;
            taps_first[1]  <= issue1_first;
            taps_second[1] <= issue1_second;
        end
    end

    // ==================================================================
    // Taps and polynomial coefficients
    // ==================================================================

    logic [23:0] tap0 [8];
    logic [23:0] tap1 [8];
    logic [23:0] tap2 [8];

    logic [23:0] xm1 [2];
    logic [23:0] x0  [2];
    logic [23:0] x1  [2];
    logic [23:0] x2  [2];

    always_comb begin
        for (int pipe = 0; pipe < 2; pipe++) begin
            if (taps_item[pipe].pair) begin
                xm1[pipe] = tap1[taps_item[pipe].channel];
                x0[pipe]  = tap2[taps_item[pipe].channel];
                x1[pipe]  = taps_first[pipe];
                x2[pipe]  = taps_second[pipe];
            end else begin
                xm1[pipe] = tap0[taps_item[pipe].channel];
                x0[pipe]  = tap1[taps_item[pipe].channel];
                x1[pipe]  = tap2[taps_item[pipe].channel];
                x2[pipe]  = taps_first[pipe];
            end
        end
    end

    // One write port per pipe, never both on one channel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                tap0[c] <= '0;
                tap1[c] <= '0;
                tap2[c] <= '0;
            end
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (chan_clear[c]) begin
                    tap0[c] <= '0;
                    tap1[c] <= '0;
                    tap2[c] <= '0;
                end else begin
                    for (int pipe = 0; pipe < 2; pipe++) begin
                        if (taps_valid[pipe] && taps_item[pipe].channel == 3'(c)) begin
                            if (taps_item[pipe].shift) begin
                                tap0[c] <= x0[pipe];
                                tap1[c] <= x1[pipe];
                                tap2[c] <= x2[pipe];
                            end else begin
                                tap0[c] <= xm1[pipe];
                                tap1[c] <= x0[pipe];
                                tap2[c] <= x1[pipe];
                            end
                        end
                    end
                end
            end
        end
    end

    logic signed [11:0] tap_m1  [2][2];
    logic signed [11:0] tap_0   [2][2];
    logic signed [11:0] tap_1   [2][2];
    logic signed [11:0] tap_2   [2][2];
    logic signed [16:0] k0_next [2][2];
    logic signed [16:0] k1_next [2][2];
    logic signed [16:0] k2_next [2][2];
    logic signed [16:0] k3_next [2][2];

    always_comb begin
        for (int pipe = 0; pipe < 2; pipe++) begin
            for (int part = 0; part < 2; part++) begin
                tap_m1[pipe][part]  = xm1[pipe][12*part +: 12];
                tap_0[pipe][part]   = x0[pipe][12*part +: 12];
                tap_1[pipe][part]   = x1[pipe][12*part +: 12];
                tap_2[pipe][part]   = x2[pipe][12*part +: 12];
                k0_next[pipe][part] = 17'sd2 * tap_0[pipe][part];
                k1_next[pipe][part] = tap_1[pipe][part] - tap_m1[pipe][part];
                k2_next[pipe][part] = 17'sd2 * tap_m1[pipe][part] - 17'sd5 * tap_0[pipe][part]
                                    + 17'sd4 * tap_1[pipe][part] - tap_2[pipe][part];
                k3_next[pipe][part] = tap_2[pipe][part] - tap_m1[pipe][part]
                                    + 17'sd3 * (tap_0[pipe][part] - tap_1[pipe][part]);
            end
        end
    end

    // ==================================================================
    // Horner stages
    // ==================================================================

    logic signed [16:0] cubic_k0  [2][2];
    logic signed [16:0] cubic_k1  [2][2];
    logic signed [16:0] cubic_k2  [2][2];
    logic signed [16:0] cubic_k3  [2][2];
    logic signed [17:0] middle_k0 [2][2];
    logic signed [17:0] middle_k1 [2][2];
    logic signed [17:0] middle_h2 [2][2];
    logic signed [17:0] last_k0   [2][2];
    logic signed [17:0] last_h1   [2][2];

    logic signed [8:0]  cubic_mu   [2];
    logic signed [8:0]  middle_mu  [2];
    logic signed [8:0]  last_mu    [2];
    logic signed [26:0] h2_product [2][2];
    logic signed [26:0] h1_product [2][2];
    logic signed [26:0] h0_product [2][2];
    logic signed [17:0] h2         [2][2];
    logic signed [17:0] h1         [2][2];
    logic signed [17:0] h0         [2][2];
    logic signed [16:0] half       [2][2];
    logic [11:0]        sample_out [2][2];

    always_comb begin
        for (int pipe = 0; pipe < 2; pipe++) begin
            cubic_mu[pipe]  = signed'({1'b0, cubic_item[pipe].mu});
            middle_mu[pipe] = signed'({1'b0, middle_item[pipe].mu});
            last_mu[pipe]   = signed'({1'b0, last_item[pipe].mu});
            for (int part = 0; part < 2; part++) begin
                h2_product[pipe][part] = cubic_k3[pipe][part] * cubic_mu[pipe];
                h2[pipe][part]         = cubic_k2[pipe][part] + 18'(h2_product[pipe][part] >>> 8);
                h1_product[pipe][part] = middle_h2[pipe][part] * middle_mu[pipe];
                h1[pipe][part]         = middle_k1[pipe][part] + 18'(h1_product[pipe][part] >>> 8);
                h0_product[pipe][part] = last_h1[pipe][part] * last_mu[pipe];
                h0[pipe][part]         = last_k0[pipe][part] + 18'(h0_product[pipe][part] >>> 8);
                half[pipe][part]       = 17'(h0[pipe][part] >>> 1);
                if (half[pipe][part] > 17'sd2047) begin
                    sample_out[pipe][part] = 12'h7ff;
                end else if (half[pipe][part] < -17'sd2048) begin
                    sample_out[pipe][part] = 12'h800;
                end else begin
                    sample_out[pipe][part] = half[pipe][part][11:0];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int pipe = 0; pipe < 2; pipe++) begin
                for (int part = 0; part < 2; part++) begin
                    cubic_k0[pipe][part]  <= '0;
                    cubic_k1[pipe][part]  <= '0;
                    cubic_k2[pipe][part]  <= '0;
                    cubic_k3[pipe][part]  <= '0;
                    middle_k0[pipe][part] <= '0;
                    middle_k1[pipe][part] <= '0;
                    middle_h2[pipe][part] <= '0;
                    last_k0[pipe][part]   <= '0;
                    last_h1[pipe][part]   <= '0;
                end
            end
        end else begin
            for (int pipe = 0; pipe < 2; pipe++) begin
                for (int part = 0; part < 2; part++) begin
                    cubic_k0[pipe][part]  <= k0_next[pipe][part];
                    cubic_k1[pipe][part]  <= k1_next[pipe][part];
                    cubic_k2[pipe][part]  <= k2_next[pipe][part];
                    cubic_k3[pipe][part]  <= k3_next[pipe][part];
                    middle_k0[pipe][part] <= 18'(cubic_k0[pipe][part]);
                    middle_k1[pipe][part] <= 18'(cubic_k1[pipe][part]);
                    middle_h2[pipe][part] <= h2[pipe][part];
                    last_k0[pipe][part]   <= middle_k0[pipe][part];
                    last_h1[pipe][part]   <= h1[pipe][part];
                end
            end
        end
    end

    // ==================================================================
    // Output registers
    // ==================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interp0_valid   <= 1'b0;
            interp0_channel <= '0;
            interp0_phase   <= '0;
            interp0_slot    <= '0;
            interp0_i       <= '0;
            interp0_q       <= '0;
            interp1_valid   <= 1'b0;
            interp1_channel <= '0;
            interp1_phase   <= '0;
            interp1_slot    <= '0;
            interp1_i       <= '0;
            interp1_q       <= '0;
        end else begin
            interp0_valid   <= last_valid[0] & ~chan_clear[last_item[0].channel];
            interp0_channel <= last_item[0].channel;
            interp0_phase   <= last_item[0].phase;
            interp0_slot    <= last_item[0].slot;
            interp0_i       <= sample_out[0][0];
            interp0_q       <= sample_out[0][1];
            interp1_valid   <= last_valid[1] & ~chan_clear[last_item[1].channel];
            interp1_channel <= last_item[1].channel;
            interp1_phase   <= last_item[1].phase;
            interp1_slot    <= last_item[1].slot;
            interp1_i       <= sample_out[1][0];
            interp1_q       <= sample_out[1][1];
        end
    end

    // ==================================================================
    // Checks
    // ==================================================================

    // The checks start at the first reset, because from a simulator's
    // random start one channel can sit in both pipes until the reset
    // clears them
    bit checks_armed = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end else begin
            checks_armed <= checks_armed;
        end
    end

    // No channel in both pipes of a stage
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        taps_valid[0] && taps_valid[1] |-> taps_item[0].channel != taps_item[1].channel);

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        cubic_valid[0] && cubic_valid[1] |-> cubic_item[0].channel != cubic_item[1].channel);

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        middle_valid[0] && middle_valid[1] |-> middle_item[0].channel != middle_item[1].channel);

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        last_valid[0] && last_valid[1] |-> last_item[0].channel != last_item[1].channel);

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        interp0_valid && interp1_valid |-> interp0_channel != interp1_channel);

endmodule
