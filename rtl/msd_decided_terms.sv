// ------------------------------------------------------------------
// msd_decided_terms.sv: decided words per channel and their sums
// ------------------------------------------------------------------

module msd_decided_terms #(
    parameter int PASSES = 1
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic [7:0]               chan_clear,
    input  logic [3:0][31:0]         hist_rdata,
    input  logic                     fetch_valid,
    input  logic [2:0]               fetch_channel,
    input  logic                     sum_capture,
    input  logic                     update_valid,
    input  logic [2:0]               update_channel,
    input  logic [7:0]               newest_decision,
    output logic [1:0][1:0][17:0]    decided_re,
    output logic [1:0][1:0][17:0]    decided_im
);

    // ------------------------------------------------------------------
    // Words of symbol k-2, all four banks
    // ------------------------------------------------------------------

    logic [3:0][31:0] first_words;

    always_ff @(posedge clk) begin
        if (fetch_valid) begin
            first_words <= hist_rdata;
        end
    end

    // ------------------------------------------------------------------
    // Channel state for the next window
    // ------------------------------------------------------------------

    // Symbol k-4 as decided, symbol k-3 for either newest decision
    logic [7:0][31:0] older_word;
    logic [7:0][31:0] candidate_minus;
    logic [7:0][31:0] candidate_plus;
    logic [7:0]       older_decision;

    logic             update_decision;
    logic [31:0]      update_older;
    logic [31:0]      update_minus;
    logic [31:0]      update_plus;

    assign update_decision = newest_decision[update_channel];
    assign update_older    = update_decision ? candidate_plus[update_channel]
                                             : candidate_minus[update_channel];
    assign update_minus    = first_words[{update_decision, 1'b0}];
    assign update_plus     = first_words[{update_decision, 1'b1}];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older_word      <= '0;
            candidate_minus <= '0;
            candidate_plus  <= '0;
            older_decision  <= '1;
        end else begin
            for (int channel = 0; channel < 8; channel++) begin
                if (chan_clear[channel]) begin
                    older_word[channel]      <= '0;
                    candidate_minus[channel] <= '0;
                    candidate_plus[channel]  <= '0;
                    older_decision[channel]  <= 1'b1;
                end else if (update_valid && update_channel == 3'(channel)) begin
                    older_word[channel]      <= update_older;
                    candidate_minus[channel] <= update_minus;
                    candidate_plus[channel]  <= update_plus;
                    older_decision[channel]  <= update_decision;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Fetch for the window in flight
    // ------------------------------------------------------------------

    logic        bypass;
    logic [31:0] fetch_older;
    logic [31:0] fetch_minus;
    logic [31:0] fetch_plus;
    logic        fetch_decision;

    // With 4-cycle slots the previous window of the same channel updates
    // its state in the fetch cycle, so take the new values directly.
    if (PASSES == 1) begin : g_bypass
        assign bypass = update_valid && (update_channel == fetch_channel);
    end else begin : g_no_bypass
        assign bypass = 1'b0;
    end

    always_comb begin
        if (bypass) begin
            fetch_older    = update_older;
            fetch_minus    = update_minus;
            fetch_plus     = update_plus;
            fetch_decision = update_decision;
        end else begin
            fetch_older    = older_word[fetch_channel];
            fetch_minus    = candidate_minus[fetch_channel];
            fetch_plus     = candidate_plus[fetch_channel];
            fetch_decision = older_decision[fetch_channel];
        end
    end

    logic [31:0] held_older;
    logic [31:0] held_minus;
    logic [31:0] held_plus;
    logic        held_decision;

    always_ff @(posedge clk) begin
        held_older    <= fetch_older;
        held_minus    <= fetch_minus;
        held_plus     <= fetch_plus;
        held_decision <= fetch_decision;
    end

    // ------------------------------------------------------------------
    // Rotations
    // ------------------------------------------------------------------

    // Symbol k-4 turns by 14 when both decisions are +1, by 6 when both
    // are -1 and stays put otherwise. Only one rotation is needed, and
    // the older decision picks 14 or its mirror 6.
    logic signed [16:0] older_rotated_re;
    logic signed [16:0] older_rotated_im;
    logic signed [16:0] minus_rotated_re;
    logic signed [16:0] minus_rotated_im;
    logic signed [16:0] plus_rotated_re;
    logic signed [16:0] plus_rotated_im;

    msd_rotate_const #(.ANGLE(14)) u_rotate_older (
        .word       (held_older),
        .mirror     (~held_decision),
        .rotated_re (older_rotated_re),
        .rotated_im (older_rotated_im)
    );

    msd_rotate_const #(.ANGLE(13)) u_rotate_minus (
        .word       (held_minus),
        .mirror     (1'b0),
        .rotated_re (minus_rotated_re),
        .rotated_im (minus_rotated_im)
    );

    msd_rotate_const #(.ANGLE(7)) u_rotate_plus (
        .word       (held_plus),
        .mirror     (1'b0),
        .rotated_re (plus_rotated_re),
        .rotated_im (plus_rotated_im)
    );

    logic signed [16:0] turned_older_re;
    logic signed [16:0] turned_older_im;
    logic signed [15:0] plain_older_re;
    logic signed [15:0] plain_older_im;
    logic               turned_decision;
    logic signed [16:0] term_minus_re;
    logic signed [16:0] term_minus_im;
    logic signed [16:0] term_plus_re;
    logic signed [16:0] term_plus_im;

    always_ff @(posedge clk) begin
        turned_older_re <= older_rotated_re;
        turned_older_im <= older_rotated_im;
        plain_older_re  <= held_older[15:0];
        plain_older_im  <= held_older[31:16];
        turned_decision <= held_decision;
        term_minus_re   <= minus_rotated_re;
        term_minus_im   <= minus_rotated_im;
        term_plus_re    <= plus_rotated_re;
        term_plus_im    <= plus_rotated_im;
    end

    // ------------------------------------------------------------------
    // Decided sums by newest decision and hypothesis a2
    // ------------------------------------------------------------------

    logic signed [16:0] older_minus_re;
    logic signed [16:0] older_minus_im;
    logic signed [16:0] older_plus_re;
    logic signed [16:0] older_plus_im;

    always_comb begin
        if (turned_decision) begin
            older_plus_re  = turned_older_re;
            older_plus_im  = turned_older_im;
            older_minus_re = 17'(plain_older_re);
            older_minus_im = 17'(plain_older_im);
        end else begin
            older_plus_re  = 17'(plain_older_re);
            older_plus_im  = 17'(plain_older_im);
            older_minus_re = turned_older_re;
            older_minus_im = turned_older_im;
        end
    end

    always_ff @(posedge clk) begin
        if (sum_capture) begin
            for (int a2 = 0; a2 < 2; a2++) begin
                decided_re[0][a2] <= 18'(older_minus_re) + 18'(term_minus_re)
                                   + 18'($signed(first_words[a2][15:0]));
                decided_im[0][a2] <= 18'(older_minus_im) + 18'(term_minus_im)
                                   + 18'($signed(first_words[a2][31:16]));
                decided_re[1][a2] <= 18'(older_plus_re) + 18'(term_plus_re)
                                   + 18'($signed(first_words[2 + a2][15:0]));
                decided_im[1][a2] <= 18'(older_plus_im) + 18'(term_plus_im)
                                   + 18'($signed(first_words[2 + a2][31:16]));
            end
        end
    end

endmodule
