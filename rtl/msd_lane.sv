// ------------------------------------------------------------------
// msd_lane.sv: metric lane for one pair of a2, a1 hypotheses
// ------------------------------------------------------------------

module msd_lane #(
    parameter int A2       = 0,
    parameter int A1       = 0,
    parameter int BRANCHES = 2
) (
    input  logic                        clk,
    input  logic [3:0][31:0]            hist_rdata,
    input  logic                        middle_capture,
    input  logic                        rotate_second,
    input  logic                        sum_second,
    input  logic [1:0][17:0]            decided_re,
    input  logic [1:0][17:0]            decided_im,
    input  logic                        newest_decision,
    output logic [BRANCHES-1:0][25:0]   square_re,
    output logic [BRANCHES-1:0][25:0]   square_im
);

    localparam int MIDDLE_BANK  = 2 * A2 + A1;
    localparam int MIDDLE_ANGLE = (A2 == 1) ? 13 : 7;
    localparam int NEWEST_ANGLE = (A2 != A1) ? 0 : ((A2 == 1) ? 6 : 14);

    // ------------------------------------------------------------------
    // Symbol k-1, shared by both a0 hypotheses
    // ------------------------------------------------------------------

    logic signed [16:0] middle_rotated_re;
    logic signed [16:0] middle_rotated_im;
    logic signed [16:0] middle_re;
    logic signed [16:0] middle_im;

    msd_rotate_const #(.ANGLE(MIDDLE_ANGLE)) u_rotate_middle (
        .word       (hist_rdata[MIDDLE_BANK]),
        .mirror     (1'b0),
        .rotated_re (middle_rotated_re),
        .rotated_im (middle_rotated_im)
    );

    always_ff @(posedge clk) begin
        if (middle_capture) begin
            middle_re <= middle_rotated_re;
            middle_im <= middle_rotated_im;
        end
    end

    // ------------------------------------------------------------------
    // Per a0 hypothesis
    // ------------------------------------------------------------------

    // With one branch the lane takes a0 = -1 and then a0 = +1 in
    // consecutive cycles. The second pass reads the other bank of
    // symbol k, which the history read port still holds.
    for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch

        logic signed [16:0] newest_re;
        logic signed [16:0] newest_im;

        // Symbol k
        if (NEWEST_ANGLE == 0) begin : g_plain
            logic [31:0] newest_word;

            if (BRANCHES == 2) begin : g_fixed
                assign newest_word = hist_rdata[2*A1 + branch];
            end else begin : g_shared
                assign newest_word = hist_rdata[2*A1 + int'(sum_second)];
            end

            assign newest_re = 17'($signed(newest_word[15:0]));
            assign newest_im = 17'($signed(newest_word[31:16]));
        end else begin : g_rotated
            logic [31:0]        newest_word;
            logic signed [16:0] rotated_re;
            logic signed [16:0] rotated_im;

            if (BRANCHES == 2) begin : g_fixed
                assign newest_word = hist_rdata[2*A1 + branch];
            end else begin : g_shared
                assign newest_word = hist_rdata[2*A1 + int'(rotate_second)];
            end

            msd_rotate_const #(.ANGLE(NEWEST_ANGLE)) u_rotate_newest (
                .word       (newest_word),
                .mirror     (1'b0),
                .rotated_re (rotated_re),
                .rotated_im (rotated_im)
            );

            always_ff @(posedge clk) begin
                newest_re <= rotated_re;
                newest_im <= rotated_im;
            end
        end

        // Window sums for both newest decisions
        logic signed [17:0] partial_re;
        logic signed [17:0] partial_im;
        logic signed [18:0] sum_minus_re;
        logic signed [18:0] sum_minus_im;
        logic signed [18:0] sum_plus_re;
        logic signed [18:0] sum_plus_im;

        assign partial_re   = 18'(middle_re) + 18'(newest_re);
        assign partial_im   = 18'(middle_im) + 18'(newest_im);
        assign sum_minus_re = 19'($signed(decided_re[0])) + 19'(partial_re);
        assign sum_minus_im = 19'($signed(decided_im[0])) + 19'(partial_im);
        assign sum_plus_re  = 19'($signed(decided_re[1])) + 19'(partial_re);
        assign sum_plus_im  = 19'($signed(decided_im[1])) + 19'(partial_im);

        // Any words keep S >>> 5 within +-6817, so the clamp to 15 bits
        // never acts. Only the 14 bits above the shift are kept.
        logic signed [13:0] scaled_minus_re;
        logic signed [13:0] scaled_minus_im;
        logic signed [13:0] scaled_plus_re;
        logic signed [13:0] scaled_plus_im;

        always_ff @(posedge clk) begin
            scaled_minus_re <= sum_minus_re[18:5];
            scaled_minus_im <= sum_minus_im[18:5];
            scaled_plus_re  <= sum_plus_re[18:5];
            scaled_plus_im  <= sum_plus_im[18:5];
        end

        // Select by the newest decision
        logic signed [13:0] metric_re;
        logic signed [13:0] metric_im;

        always_ff @(posedge clk) begin
            metric_re <= newest_decision ? scaled_plus_re : scaled_minus_re;
            metric_im <= newest_decision ? scaled_plus_im : scaled_minus_im;
        end

        // Squares
        logic signed [27:0] product_re;
        logic signed [27:0] product_im;

        assign product_re = metric_re * metric_re;
        assign product_im = metric_im * metric_im;

        always_ff @(posedge clk) begin
            square_re[branch] <= product_re[25:0];
            square_im[branch] <= product_im[25:0];
        end

    end

endmodule
