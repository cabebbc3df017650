// ------------------------------------------------------------------
// msd_decision.sv: compare tree, decisions and soft output
// ------------------------------------------------------------------

module msd_decision #(
    parameter int LANES = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic [7:0]              chan_clear,
    input  logic [LANES-1:0][25:0]  square_re,
    input  logic [LANES-1:0][25:0]  square_im,
    input  logic                    hold_first,
    input  logic                    decide_valid,
    input  logic [2:0]              decide_channel,
    output logic [7:0]              newest_decision,
    output logic                    dec_valid,
    output logic [2:0]              dec_channel,
    output logic [7:0]              dec_soft
);

    localparam int PAIRS = LANES / 2;

    // ------------------------------------------------------------------
    // Sum of squares and first compare level
    // ------------------------------------------------------------------

    logic [LANES-1:0][26:0] metric;
    logic [PAIRS-1:0][26:0] first_level;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            metric[lane] = 27'(square_re[lane]) + 27'(square_im[lane]);
        end
    end

    always_ff @(posedge clk) begin
        for (int pair = 0; pair < PAIRS; pair++) begin
            first_level[pair] <= (metric[2*pair] >= metric[2*pair + 1]) ? metric[2*pair]
                                                                        : metric[2*pair + 1];
        end
    end

    // ------------------------------------------------------------------
    // Second and third compare levels
    // ------------------------------------------------------------------

    logic [26:0] best_minus;
    logic [26:0] best_plus;

    if (LANES == 8) begin : g_single_pass
        assign best_minus = (first_level[0] >= first_level[1]) ? first_level[0] : first_level[1];
        assign best_plus  = (first_level[2] >= first_level[3]) ? first_level[2] : first_level[3];
    end else begin : g_two_passes
        // First pass covers a0 = -1, second a0 = +1
        logic [1:0][26:0] first_pass;

        always_ff @(posedge clk) begin
            if (hold_first) begin
                first_pass <= first_level;
            end
        end

        assign best_minus = (first_pass[0] >= first_level[0]) ? first_pass[0] : first_level[0];
        assign best_plus  = (first_pass[1] >= first_level[1]) ? first_pass[1] : first_level[1];
    end

    logic signed [27:0] difference;
    logic               decision;
    logic signed [11:0] scaled;
    logic [7:0]         soft_value;

    assign difference = $signed({1'b0, best_plus}) - $signed({1'b0, best_minus});
    assign decision   = ~difference[27];
    assign scaled     = difference[27:16];

    always_comb begin
        if (scaled > 12'sd127) begin
            soft_value = 8'd127;
        end else if (scaled < -12'sd128) begin
            soft_value = 8'h80;
        end else begin
            soft_value = scaled[7:0];
        end
    end

    // ------------------------------------------------------------------
    // Decision registers and output
    // ------------------------------------------------------------------

    logic decide_kept;

    assign decide_kept = decide_valid && !chan_clear[decide_channel];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newest_decision <= '1;
        end else begin
            for (int channel = 0; channel < 8; channel++) begin
                if (chan_clear[channel]) begin
                    newest_decision[channel] <= 1'b1;
                end else if (decide_kept && decide_channel == 3'(channel)) begin
                    newest_decision[channel] <= decision;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid   <= 1'b0;
            dec_channel <= '0;
            dec_soft    <= '0;
        end else begin
            dec_valid <= decide_kept;
            if (decide_kept) begin
                dec_channel <= decide_channel;
                dec_soft    <= soft_value;
            end
        end
    end

endmodule
