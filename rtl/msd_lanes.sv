// ------------------------------------------------------------------
// msd_lanes.sv: metric lanes, decision feedback and slot sequencer
// ------------------------------------------------------------------

module msd_lanes #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] hist_written,
    output logic [31:0] window_next,
    input  logic [7:0]  chan_clear,
    output logic        hist_re,
    output logic [7:0]  hist_raddr,
    input  logic [31:0] hist_rdata0,
    input  logic [31:0] hist_rdata1,
    input  logic [31:0] hist_rdata2,
    input  logic [31:0] hist_rdata3,
    output logic        dec_valid,
    output logic [2:0]  dec_channel,
    output logic [7:0]  dec_soft,
    output logic        lanes_work,
    output logic        lanes_busy
);

    if (LANES != 4 && LANES != 8) begin : g_lanes_check
        $error("msd_lanes: LANES must be 4 or 8, not %0d", LANES);
    end

    // ------------------------------------------------------------------
    // Stage numbers, counted from the read of symbol k-2
    // ------------------------------------------------------------------

    localparam int PASSES        = (LANES == 4) ? 2 : 1;
    localparam int BRANCHES      = 2 / PASSES;
    localparam int SLOT_CYCLES   = 4 * PASSES;
    localparam int FETCH_STAGE   = 2;
    localparam int MIDDLE_STAGE  = 3;
    localparam int DECIDED_STAGE = 4;
    localparam int SECOND_STAGE  = 5;
    localparam int SELECT_STAGE  = 6;
    localparam int HOLD_STAGE    = 9;
    localparam int DECIDE_STAGE  = 8 + PASSES;

    // ------------------------------------------------------------------
    // Slot sequencer
    // ------------------------------------------------------------------

    logic [DECIDE_STAGE:0]      stage_valid;
    logic [DECIDE_STAGE:0][2:0] stage_channel;

    msd_slot_sequencer #(
        .SLOT_CYCLES (SLOT_CYCLES),
        .LAST_STAGE  (DECIDE_STAGE)
    ) u_sequencer (
        .clk           (clk),
        .rst_n         (rst_n),
        .hist_written  (hist_written),
        .chan_clear    (chan_clear),
        .window_next   (window_next),
        .hist_re       (hist_re),
        .hist_raddr    (hist_raddr),
        .stage_valid   (stage_valid),
        .stage_channel (stage_channel),
        .lanes_work    (lanes_work)
    );

    assign lanes_busy = (|stage_valid) | dec_valid;

    // ------------------------------------------------------------------
    // Decided terms
    // ------------------------------------------------------------------

    logic [3:0][31:0]      hist_rdata;
    logic [7:0]            newest_decision;
    logic                  select_decision;
    logic [1:0][1:0][17:0] decided_re;
    logic [1:0][1:0][17:0] decided_im;

    assign hist_rdata      = {hist_rdata3, hist_rdata2, hist_rdata1, hist_rdata0};
    assign select_decision = newest_decision[stage_channel[SELECT_STAGE]];

    msd_decided_terms #(
        .PASSES (PASSES)
    ) u_decided (
        .clk             (clk),
        .rst_n           (rst_n),
        .chan_clear      (chan_clear),
        .hist_rdata      (hist_rdata),
        .fetch_valid     (stage_valid[FETCH_STAGE]),
        .fetch_channel   (stage_channel[FETCH_STAGE]),
        .sum_capture     (stage_valid[DECIDED_STAGE]),
        .update_valid    (stage_valid[SELECT_STAGE]),
        .update_channel  (stage_channel[SELECT_STAGE]),
        .newest_decision (newest_decision),
        .decided_re      (decided_re),
        .decided_im      (decided_im)
    );

    // ------------------------------------------------------------------
    // Lanes, one per a2, a1 pair
    // ------------------------------------------------------------------

    logic [LANES-1:0][25:0] square_re;
    logic [LANES-1:0][25:0] square_im;

    for (genvar pair = 0; pair < 4; pair++) begin : g_lane
        localparam int A2 = pair / 2;
        localparam int A1 = pair % 2;

        msd_lane #(
            .A2       (A2),
            .A1       (A1),
            .BRANCHES (BRANCHES)
        ) u_lane (
            .clk             (clk),
            .hist_rdata      (hist_rdata),
            .middle_capture  (stage_valid[MIDDLE_STAGE]),
            .rotate_second   (stage_valid[SECOND_STAGE]),
            .sum_second      (stage_valid[SELECT_STAGE]),
            .decided_re      ({decided_re[1][A2], decided_re[0][A2]}),
            .decided_im      ({decided_im[1][A2], decided_im[0][A2]}),
            .newest_decision (select_decision),
            .square_re       (square_re[BRANCHES*pair +: BRANCHES]),
            .square_im       (square_im[BRANCHES*pair +: BRANCHES])
        );
    end

    // ------------------------------------------------------------------
    // Compare tree and decision
    // ------------------------------------------------------------------

    msd_decision #(
        .LANES (LANES)
    ) u_decision (
        .clk             (clk),
        .rst_n           (rst_n),
        .chan_clear      (chan_clear),
        .square_re       (square_re),
        .square_im       (square_im),
        .hold_first      (stage_valid[HOLD_STAGE]),
        .decide_valid    (stage_valid[DECIDE_STAGE]),
        .decide_channel  (stage_channel[DECIDE_STAGE]),
        .newest_decision (newest_decision),
        .dec_valid       (dec_valid),
        .dec_channel     (dec_channel),
        .dec_soft        (dec_soft)
    );

endmodule
