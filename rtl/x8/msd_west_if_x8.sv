// ------------------------------------------------------------------
// msd_west_if_x8.sv: west port registers, words loaded only when valid
// ------------------------------------------------------------------

module msd_west_if_x8 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_rst_n,
    input  logic        smp_valid,
    input  logic [2:0]  smp_channel,
    input  logic [11:0] smp_i,
    input  logic [11:0] smp_q,
    input  logic [7:0]  chan_enable,
    output logic        in_valid,
    output logic [2:0]  in_channel,
    output logic [11:0] in_i,
    output logic [11:0] in_q,
    input  logic        track_frq_valid,
    input  logic [2:0]  track_frq_channel,
    input  logic [17:0] track_frq_word,
    output logic        frq_valid,
    output logic [2:0]  frq_channel,
    output logic [17:0] frq_word
);

    logic sample_valid;

    // Sample input register
    // The enable is applied after the register because the pins leave
    // almost no time ahead of the early interface clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            in_channel   <= '0;
            in_i         <= '0;
            in_q         <= '0;
        end else begin
            sample_valid <= smp_valid;
            in_channel   <= smp_channel;
            in_i         <= smp_i;
            in_q         <= smp_q;
        end
    end

    assign in_valid = sample_valid & chan_enable[in_channel];

    // Frequency word output register. Channel and word load only with
    // a valid word: a clear in the cycle after the tracking unit took a
    // word of that channel cancels the word's valid flag, and the port
    // must hold the last word's values between words.
    //
    // The valid flag is cleared at once by the rst_core_n pin itself,
    // as fs_valid and cfg_ack are by their own resets. At power-up the
    // core reset synchronizer starts from any state and acts only at
    // the first or second clk_core edge, so the flag must not wait for
    // it. While the pin is low, channel and word hold, so no word leaves
    // once it has fallen. The core reset still holds the flag's D at 0
    // when the pin rises, and it clears channel and word on the edge,
    // so that these change only on edges.
    logic word_load;

    assign word_load = track_frq_valid & core_rst_n;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frq_valid <= 1'b0;
        end else if (!rst_n) begin
            frq_valid <= 1'b0;
        end else begin
            frq_valid <= track_frq_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frq_channel <= '0;
            frq_word    <= '0;
        end else if (word_load) begin
            frq_channel <= track_frq_channel;
            frq_word    <= track_frq_word;
        end
    end

endmodule
