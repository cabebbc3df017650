// ------------------------------------------------------------------
// msd_interpolator.sv: cubic Farrow interpolator with per-channel taps
// ------------------------------------------------------------------

module msd_interpolator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  chan_clear,
    input  logic        issue_valid,
    input  logic [2:0]  issue_channel,
    input  logic        issue_pair,
    input  logic        issue_odd,
    input  logic        issue_shift,
    input  logic [7:0]  issue_mu,
    input  logic [1:0]  issue_phase,
    input  logic [1:0]  issue_slot,
    input  logic [23:0] ring0_data,
    input  logic [23:0] ring1_data,
    output logic        interp_valid,
    output logic [2:0]  interp_channel,
    output logic [1:0]  interp_phase,
    output logic [1:0]  interp_slot,
    output logic [11:0] interp_i,
    output logic [11:0] interp_q,
    output logic        pipe_busy
);

    // ==================================================================
    // Item tags through the pipeline
    // ==================================================================

    typedef struct packed {
        logic [2:0] channel;
        logic       pair;
        logic       odd;
        logic       shift;
        logic [7:0] mu;
        logic [1:0] phase;
        logic [1:0] slot;
    } item_t;

    logic  read_valid;
    logic  taps_valid;
    logic  cubic_valid;
    logic  middle_valid;
    logic  last_valid;
    item_t read_item;
    item_t taps_item;
    item_t cubic_item;
    item_t middle_item;
    item_t last_item;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid   <= 1'b0;
            taps_valid   <= 1'b0;
            cubic_valid  <= 1'b0;
            middle_valid <= 1'b0;
            last_valid   <= 1'b0;
            read_item    <= '0;
            taps_item    <= '0;
            cubic_item   <= '0;
            middle_item  <= '0;
            last_item    <= '0;
        end else begin
            read_valid   <= issue_valid;
            taps_valid   <= read_valid & ~chan_clear[read_item.channel];
            cubic_valid  <= taps_valid & ~chan_clear[taps_item.channel];
            middle_valid <= cubic_valid & ~chan_clear[cubic_item.channel];
            last_valid   <= middle_valid & ~chan_clear[middle_item.channel];
            read_item    <= '{channel: issue_channel, pair: issue_pair, odd: issue_odd,
                              shift: issue_shift, mu: issue_mu, phase: issue_phase,
                              slot: issue_slot};
            taps_item    <= read_item;
            cubic_item   <= taps_item;
            middle_item  <= cubic_item;
            last_item    <= middle_item;
        end
    end

    assign pipe_busy = read_valid | taps_valid | cubic_valid | middle_valid | last_valid;

    // ==================================================================
    // Taps and polynomial coefficients
    // ==================================================================

    logic [23:0] tap0 [8];
    logic [23:0] tap1 [8];
    logic [23:0] tap2 [8];

    logic [23:0] newest;
    logic [23:0] second;
    logic [23:0] xm1;
    logic [23:0] x0;
    logic [23:0] x1;
    logic [23:0] x2;

    // x[rp] is in the ring given by rp[0], x[rp+1] in the other one
    assign newest = taps_item.odd ? ring1_data : ring0_data;
    assign second = taps_item.odd ? ring0_data : ring1_data;

    always_comb begin
        if (taps_item.pair) begin
            xm1 = tap1[taps_item.channel];
            x0  = tap2[taps_item.channel];
            x1  = newest;
            x2  = second;
        end else begin
            xm1 = tap0[taps_item.channel];
            x0  = tap1[taps_item.channel];
            x1  = tap2[taps_item.channel];
            x2  = newest;
        end
    end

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
                end else if (taps_valid && taps_item.channel == 3'(c)) begin
                    if (taps_item.shift) begin
                        tap0[c] <= x0;
                        tap1[c] <= x1;
                        tap2[c] <= x2;
                    end else begin
                        tap0[c] <= xm1;
                        tap1[c] <= x0;
                        tap2[c] <= x1;
                    end
                end
            end
        end
    end

    logic signed [11:0] tap_m1 [2];
    logic signed [11:0] tap_0  [2];
    logic signed [11:0] tap_1  [2];
    logic signed [11:0] tap_2  [2];
    logic signed [16:0] k0_next [2];
    logic signed [16:0] k1_next [2];
    logic signed [16:0] k2_next [2];
    logic signed [16:0] k3_next [2];

    always_comb begin
        for (int part = 0; part < 2; part++) begin
            tap_m1[part]  = xm1[12*part +: 12];
            tap_0[part]   = x0[12*part +: 12];
            tap_1[part]   = x1[12*part +: 12];
            tap_2[part]   = x2[12*part +: 12];
            k0_next[part] = 17'sd2 * tap_0[part];
            k1_next[part] = tap_1[part] - tap_m1[part];
            k2_next[part] = 17'sd2 * tap_m1[part] - 17'sd5 * tap_0[part] + 17'sd4 * tap_1[part] - tap_2[part];
            k3_next[part] = tap_2[part] - tap_m1[part] + 17'sd3 * (tap_0[part] - tap_1[part]);
        end
    end

    // ==================================================================
    // Horner stages
    // ==================================================================

    logic signed [16:0] cubic_k0 [2];
    logic signed [16:0] cubic_k1 [2];
    logic signed [16:0] cubic_k2 [2];
    logic signed [16:0] cubic_k3 [2];
    logic signed [17:0] middle_k0 [2];
    logic signed [17:0] middle_k1 [2];
    logic signed [17:0] middle_h2 [2];
    logic signed [17:0] last_k0 [2];
    logic signed [17:0] last_h1 [2];

    logic signed [8:0]  cubic_mu;
    logic signed [8:0]  middle_mu;
    logic signed [8:0]  last_mu;
    logic signed [26:0] h2_product [2];
    logic signed [26:0] h1_product [2];
    logic signed [26:0] h0_product [2];
    logic signed [17:0] h2 [2];
    logic signed [17:0] h1 [2];
    logic signed [17:0] h0 [2];
    logic signed [16:0] half [2];
    logic [11:0]        sample_out [2];

    assign cubic_mu  = signed'({1'b0, cubic_item.mu});
    assign middle_mu = signed'({1'b0, middle_item.mu});
    assign last_mu   = signed'({1'b0, last_item.mu});

    always_comb begin
        for (int part = 0; part < 2; part++) begin
            h2_product[part] = cubic_k3[part] * cubic_mu;
            h2[part]         = cubic_k2[part] + 18'(h2_product[part] >>> 8);
            h1_product[part] = middle_h2[part] * middle_mu;
            h1[part]         = middle_k1[part] + 18'(h1_product[part] >>> 8);
            h0_product[part] = last_h1[part] * last_mu;
            h0[part]         = last_k0[part] + 18'(h0_product[part] >>> 8);
            half[part]       = 17'(h0[part] >>> 1);
            if (half[part] > 17'sd2047) begin
                sample_out[part] = 12'h7ff;
            end else if (half[part] < -17'sd2048) begin
                sample_out[part] = 12'h800;
            end else begin
                sample_out[part] = half[part][11:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int part = 0; part < 2; part++) begin
                cubic_k0[part]  <= '0;
                cubic_k1[part]  <= '0;
                cubic_k2[part]  <= '0;
                cubic_k3[part]  <= '0;
                middle_k0[part] <= '0;
                middle_k1[part] <= '0;
                middle_h2[part] <= '0;
                last_k0[part]   <= '0;
                last_h1[part]   <= '0;
            end
        end else begin
            for (int part = 0; part < 2; part++) begin
                cubic_k0[part]  <= k0_next[part];
                cubic_k1[part]  <= k1_next[part];
                cubic_k2[part]  <= k2_next[part];
                cubic_k3[part]  <= k3_next[part];
                middle_k0[part] <= 18'(cubic_k0[part]);
                middle_k1[part] <= 18'(cubic_k1[part]);
                middle_h2[part] <= h2[part];
                last_k0[part]   <= middle_k0[part];
                last_h1[part]   <= h1[part];
            end
        end
    end

    // ==================================================================
    // Output register
    // ==================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interp_valid   <= 1'b0;
            interp_channel <= '0;
            interp_phase   <= '0;
            interp_slot    <= '0;
            interp_i       <= '0;
            interp_q       <= '0;
        end else begin
            interp_valid   <= last_valid & ~chan_clear[last_item.channel];
            interp_channel <= last_item.channel;
            interp_phase   <= last_item.phase;
            interp_slot    <= last_item.slot;
            interp_i       <= sample_out[0];
            interp_q       <= sample_out[1];
        end
    end

endmodule
