// ------------------------------------------------------------------
// msd_slot_sequencer.sv: window choice, history reads, stage tracking
// ------------------------------------------------------------------

module msd_slot_sequencer #(
    parameter int SLOT_CYCLES = 4,
    parameter int LAST_STAGE  = 9
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic [31:0]              hist_written,
    input  logic [7:0]               chan_clear,
    output logic [31:0]              window_next,
    output logic                     hist_re,
    output logic [7:0]               hist_raddr,
    output logic [LAST_STAGE:0]      stage_valid,
    output logic [LAST_STAGE:0][2:0] stage_channel,
    output logic                     lanes_work
);

    localparam int WAIT_BITS = $clog2(SLOT_CYCLES);

    // ------------------------------------------------------------------
    // Ready windows
    // ------------------------------------------------------------------

    logic [7:0] ready;
    logic [7:0] eligible;

    always_comb begin
        for (int channel = 0; channel < 8; channel++) begin
            logic [3:0] pending;
            pending = hist_written[4*channel +: 4] - window_next[4*channel +: 4];
            ready[channel] = (pending != 4'd0) && (pending <= 4'd8);
        end
    end

    assign eligible   = ready & ~chan_clear;
    assign lanes_work = |ready;

    // ------------------------------------------------------------------
    // Round-robin choice and slot spacing
    // ------------------------------------------------------------------

    logic [2:0]           last_served;
    logic [2:0]           grant_channel;
    logic                 grant_found;
    logic [WAIT_BITS-1:0] slot_wait;
    logic                 slot_start;

    always_comb begin
        grant_channel = last_served;
        grant_found   = 1'b0;
        for (int step = 1; step <= 8; step++) begin
            logic [2:0] candidate;
            candidate = last_served + 3'(step);
            if (!grant_found && eligible[candidate]) begin
                grant_channel = candidate;
                grant_found   = 1'b1;
            end
        end
    end

    assign slot_start = grant_found && (slot_wait == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_served <= 3'd7;
            slot_wait   <= '0;
        end else if (slot_start) begin
            last_served <= grant_channel;
            slot_wait   <= WAIT_BITS'(SLOT_CYCLES - 1);
        end else if (slot_wait != '0) begin
            slot_wait <= slot_wait - 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Stage tracking
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid   <= '0;
            stage_channel <= '0;
        end else begin
            stage_valid[0] <= slot_start;
            if (slot_start) begin
                stage_channel[0] <= grant_channel;
            end
            for (int stage = 1; stage <= LAST_STAGE; stage++) begin
                stage_valid[stage] <= stage_valid[stage-1] & ~chan_clear[stage_channel[stage-1]];
                if (stage_valid[stage-1]) begin
                    stage_channel[stage] <= stage_channel[stage-1];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Window index per channel
    // ------------------------------------------------------------------

    // Advanced at the edge that takes the read of symbol k-2, no earlier,
    // because the correlator frees that history word on the new value.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_next <= {8{4'd2}};
        end else begin
            for (int channel = 0; channel < 8; channel++) begin
                if (chan_clear[channel]) begin
                    window_next[4*channel +: 4] <= 4'd2;
                end else if (stage_valid[0] && stage_channel[0] == 3'(channel)) begin
                    window_next[4*channel +: 4] <= window_next[4*channel +: 4] + 4'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // History reads, symbols k-2, k-1 and k
    // ------------------------------------------------------------------

    logic [3:0] first_symbol;
    logic       read_more;

    assign first_symbol = window_next[4*grant_channel +: 4] - 4'd2;
    assign read_more    = (stage_valid[0] && !chan_clear[stage_channel[0]])
                       || (stage_valid[1] && !chan_clear[stage_channel[1]]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_re    <= 1'b0;
            hist_raddr <= '0;
        end else begin
            hist_re <= slot_start || read_more;
            if (slot_start) begin
                hist_raddr <= {2'b00, grant_channel, first_symbol[2:0]};
            end else if (read_more) begin
                hist_raddr[2:0] <= hist_raddr[2:0] + 3'd1;
            end
        end
    end

    // Bank read port: slots at least a slot apart, and reads only in the
    // first three cycles of a slot, so no bank sees more than three
    for (genvar lag = 1; lag < SLOT_CYCLES; lag++) begin : g_slot_spacing
        assert property (@(posedge clk) disable iff (!rst_n) slot_start |-> !$past(slot_start, lag));
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        hist_re |-> $past(slot_start) || $past(slot_start, 2) || $past(slot_start, 3));

endmodule
