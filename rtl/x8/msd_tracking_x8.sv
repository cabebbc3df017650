// ------------------------------------------------------------------
// msd_tracking_x8.sv: two-pipe timing and frequency loops
// ------------------------------------------------------------------

module msd_tracking_x8 (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         sym0_valid,
    input  logic [2:0]   sym0_channel,
    input  logic [1:0]   sym0_slot,
    input  logic [14:0]  sym0_bnd,
    input  logic [14:0]  sym0_mid,
    input  logic [15:0]  sym0_sumf,
    input  logic         sym1_valid,
    input  logic [2:0]   sym1_channel,
    input  logic [1:0]   sym1_slot,
    input  logic [14:0]  sym1_bnd,
    input  logic [14:0]  sym1_mid,
    input  logic [15:0]  sym1_sumf,
    input  logic [7:0]   chan_clear,
    input  logic [3:0]   loop_kf,
    input  logic [3:0]   loop_kp,
    input  logic [3:0]   loop_ki,
    input  logic [2:0]   step_rd_channel0,
    input  logic [1:0]   step_rd_slot0,
    output logic [15:0]  step_rd_value0,
    input  logic [2:0]   step_rd_channel1,
    input  logic [1:0]   step_rd_slot1,
    output logic [15:0]  step_rd_value1,
    output logic         track_frq_valid,
    output logic [2:0]   track_frq_channel,
    output logic [17:0]  track_frq_word,
    output logic [143:0] freq_words,
    output logic         track_busy
);

    // ==================================================================
    // Loop signs
    // ==================================================================

    // All flags at 0 give e = bnd * (mid - mid_prev), integ + rsh(e, KI),
    // integ + rsh(e, KP) and facc + rsh(sumf, KF)
    localparam logic MID_NEGATE          = 1'b0;
    localparam logic INTEGRAL_NEGATE     = 1'b1;
    localparam logic PROPORTIONAL_NEGATE = 1'b1;
    localparam logic FREQUENCY_NEGATE    = 1'b0;

    // ==================================================================
    // Rounding shift
    // ==================================================================

    // rsh(value, shift) is (value >>> shift) plus this bit, which rounds
    // to nearest with halves away from zero. Every update takes the bit
    // as a carry into its own adder, beside the shifter, so the rounding
    // adds no carry chain.
    function automatic logic signed [1:0] round_up(logic signed [15:0] value, logic [3:0] shift);
        logic [3:0]  half;
        logic [15:0] below;
        half  = shift - 4'd1;
        below = value & ((16'd1 << half) - 16'd1);
        return {1'b0, (shift != 4'd0) & value[half] & (~value[15] | (below != 16'd0))};
    endfunction

    // ==================================================================
    // Pipe inputs
    // ==================================================================

    logic               sym_valid   [2];
    logic [2:0]         sym_channel [2];
    logic [1:0]         sym_slot    [2];
    logic signed [14:0] sym_bnd     [2];
    logic signed [14:0] mid         [2];
    logic signed [15:0] sumf        [2];

    assign sym_valid[0]   = sym0_valid;
    assign sym_channel[0] = sym0_channel;
    assign sym_slot[0]    = sym0_slot;
    assign sym_bnd[0]     = sym0_bnd;
    assign mid[0]         = sym0_mid;
    assign sumf[0]        = sym0_sumf;

    assign sym_valid[1]   = sym1_valid;
    assign sym_channel[1] = sym1_channel;
    assign sym_slot[1]    = sym1_slot;
    assign sym_bnd[1]     = sym1_bnd;
    assign mid[1]         = sym1_mid;
    assign sumf[1]        = sym1_sumf;

    // ==================================================================
    // Frequency loop and mid difference
    // ==================================================================

    logic signed [14:0] mid_prev [8];
    logic signed [17:0] facc     [8];

    logic               take         [2];
    logic signed [15:0] mid_step     [2];
    logic signed [15:0] sumf_shifted [2];
    logic signed [1:0]  sumf_round   [2];
    logic signed [18:0] facc_sum     [2];
    logic signed [17:0] facc_next    [2];

    always_comb begin
        for (int pipe = 0; pipe < 2; pipe++) begin
            take[pipe]         = sym_valid[pipe] & ~chan_clear[sym_channel[pipe]];
            mid_step[pipe]     = MID_NEGATE ? mid_prev[sym_channel[pipe]] - mid[pipe]
                                            : mid[pipe] - mid_prev[sym_channel[pipe]];
            sumf_shifted[pipe] = sumf[pipe] >>> loop_kf;
            sumf_round[pipe]   = round_up(sumf[pipe], loop_kf);
            facc_sum[pipe]     = FREQUENCY_NEGATE ? facc[sym_channel[pipe]] - sumf_shifted[pipe] - sumf_round[pipe]
                                                  : facc[sym_channel[pipe]] + sumf_shifted[pipe] + sumf_round[pipe];

            if (facc_sum[pipe] > 19'sd131071) begin
                facc_next[pipe] = 18'sd131071;
            end else if (facc_sum[pipe] < -19'sd131072) begin
                facc_next[pipe] = -18'sd131072;
            end else begin
                facc_next[pipe] = facc_sum[pipe][17:0];
            end
        end
    end

    logic               error_valid   [2];
    logic [2:0]         error_channel [2];
    logic [1:0]         error_slot    [2];
    logic signed [14:0] error_bnd     [2];
    logic signed [15:0] error_mid     [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                mid_prev[c] <= '0;
                facc[c]     <= '0;
            end
            for (int pipe = 0; pipe < 2; pipe++) begin
                error_valid[pipe]   <= 1'b0;
                error_channel[pipe] <= '0;
                error_slot[pipe]    <= '0;
                error_bnd[pipe]     <= '0;
                error_mid[pipe]     <= '0;
            end
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (chan_clear[c]) begin
                    mid_prev[c] <= '0;
                    facc[c]     <= '0;
                end else begin
                    for (int pipe = 0; pipe < 2; pipe++) begin
                        if (take[pipe] && sym_channel[pipe] == 3'(c)) begin
                            mid_prev[c] <= mid[pipe];
                            facc[c]     <= facc_next[pipe];
                        end
                    end
                end
            end
            for (int pipe = 0; pipe < 2; pipe++) begin
                error_valid[pipe]   <= take[pipe];
                error_channel[pipe] <= sym_channel[pipe];
                error_slot[pipe]    <= sym_slot[pipe];
                error_bnd[pipe]     <= sym_bnd[pipe];
                error_mid[pipe]     <= mid_step[pipe];
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            freq_words[18*c +: 18] = facc[c];
        end
    end

    // ==================================================================
    // Frequency-word queue
    // ==================================================================

    logic        word_live;
    logic [2:0]  word_channel;
    logic [17:0] word_value;
    logic        words_queued;
    logic        word_ready;

    // Every symbol enters, a cleared one as a cancelled entry, so the
    // waits here equal those of the history write queue a cycle earlier
    msd_queue_x8 #(
        .WIDTH (18)
    ) u_word_queue (
        .clk            (clk),
        .rst_n          (rst_n),
        .chan_clear     (chan_clear),
        .enter0         (sym_valid[0]),
        .enter0_channel (sym_channel[0]),
        .enter0_data    (facc_next[0]),
        .enter1         (sym_valid[1]),
        .enter1_channel (sym_channel[1]),
        .enter1_data    (facc_next[1]),
        .head_live      (word_live),
        .head_channel   (word_channel),
        .head_data      (word_value),
        .occupied       (words_queued)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_ready        <= 1'b0;
            track_frq_channel <= '0;
            track_frq_word    <= '0;
        end else begin
            word_ready <= word_live;
            if (word_live) begin
                track_frq_channel <= word_channel;
                track_frq_word    <= word_value;
            end
        end
    end

    // The west output register is never cleared, so a clear masks the word here
    assign track_frq_valid = word_ready & ~chan_clear[track_frq_channel];

    // ==================================================================
    // Timing error product
    // ==================================================================

    logic               product_valid   [2];
    logic [2:0]         product_channel [2];
    logic [1:0]         product_slot    [2];
    logic signed [30:0] product         [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int pipe = 0; pipe < 2; pipe++) begin
                product_valid[pipe]   <= 1'b0;
                product_channel[pipe] <= '0;
                product_slot[pipe]    <= '0;
                product[pipe]         <= '0;
            end
        end else begin
            for (int pipe = 0; pipe < 2; pipe++) begin
                product_valid[pipe]   <= error_valid[pipe] & ~chan_clear[error_channel[pipe]];
                product_channel[pipe] <= error_channel[pipe];
                product_slot[pipe]    <= error_slot[pipe];
                product[pipe]         <= error_bnd[pipe] * error_mid[pipe];
            end
        end
    end

    // ==================================================================
    // Integrator
    // ==================================================================

    logic signed [14:0] integ [8];

    logic signed [20:0] error_shifted  [2];
    logic signed [15:0] error          [2];
    logic signed [15:0] error_ki       [2];
    logic signed [1:0]  error_ki_round [2];
    logic signed [15:0] error_kp       [2];
    logic signed [1:0]  error_kp_round [2];
    logic signed [16:0] integ_sum      [2];
    logic signed [14:0] integ_next     [2];

    always_comb begin
        for (int pipe = 0; pipe < 2; pipe++) begin
            error_shifted[pipe] = product[pipe] >>> 10;

            if (error_shifted[pipe] > 21'sd32767) begin
                error[pipe] = 16'sh7fff;
            end else if (error_shifted[pipe] < -21'sd32768) begin
                error[pipe] = -16'sd32768;
            end else begin
                error[pipe] = error_shifted[pipe][15:0];
            end

            error_ki[pipe]       = error[pipe] >>> loop_ki;
            error_ki_round[pipe] = round_up(error[pipe], loop_ki);
            error_kp[pipe]       = error[pipe] >>> loop_kp;
            error_kp_round[pipe] = round_up(error[pipe], loop_kp);
            integ_sum[pipe]      = INTEGRAL_NEGATE ? integ[product_channel[pipe]] - error_ki[pipe] - error_ki_round[pipe]
                                                   : integ[product_channel[pipe]] + error_ki[pipe] + error_ki_round[pipe];

            if (integ_sum[pipe] > 17'sd16383) begin
                integ_next[pipe] = 15'sd16383;
            end else if (integ_sum[pipe] < -17'sd16384) begin
                integ_next[pipe] = -15'sd16384;
            end else begin
                integ_next[pipe] = integ_sum[pipe][14:0];
            end
        end
    end

    logic               step_valid   [2];
    logic [2:0]         step_channel [2];
    logic [1:0]         step_slot    [2];
    logic signed [14:0] step_integ   [2];
    logic signed [15:0] step_error   [2];
    logic               step_round   [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                integ[c] <= '0;
            end
            for (int pipe = 0; pipe < 2; pipe++) begin
                step_valid[pipe]   <= 1'b0;
                step_channel[pipe] <= '0;
                step_slot[pipe]    <= '0;
                step_integ[pipe]   <= '0;
                step_error[pipe]   <= '0;
                step_round[pipe]   <= '0;
            end
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (chan_clear[c]) begin
                    integ[c] <= '0;
                end else begin
                    for (int pipe = 0; pipe < 2; pipe++) begin
                        if (product_valid[pipe] && product_channel[pipe] == 3'(c)) begin
                            integ[c] <= integ_next[pipe];
                        end
                    end
                end
            end
            for (int pipe = 0; pipe < 2; pipe++) begin
                step_valid[pipe]   <= product_valid[pipe] & ~chan_clear[product_channel[pipe]];
                step_channel[pipe] <= product_channel[pipe];
                step_slot[pipe]    <= product_slot[pipe];
                step_integ[pipe]   <= integ_next[pipe];
                step_error[pipe]   <= error_kp[pipe];
                step_round[pipe]   <= error_kp_round[pipe][0];
            end
        end
    end

    // ==================================================================
    // Step file
    // ==================================================================

    logic signed [15:0] step_file [8][4];
    logic signed [16:0] step_sum  [2];
    logic signed [15:0] step_next [2];

    always_comb begin
        for (int pipe = 0; pipe < 2; pipe++) begin
            step_sum[pipe] = PROPORTIONAL_NEGATE ? step_integ[pipe] - step_error[pipe] - $signed({1'b0, step_round[pipe]})
                                                 : step_integ[pipe] + step_error[pipe] + $signed({1'b0, step_round[pipe]});

            if (step_sum[pipe] > 17'sd16383) begin
                step_next[pipe] = 16'sd16383;
            end else if (step_sum[pipe] < -17'sd16384) begin
                step_next[pipe] = -16'sd16384;
            end else begin
                step_next[pipe] = step_sum[pipe][15:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                for (int slot = 0; slot < 4; slot++) begin
                    step_file[c][slot] <= '0;
                end
            end
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (chan_clear[c]) begin
                    for (int slot = 0; slot < 4; slot++) begin
                        step_file[c][slot] <= '0;
                    end
                end else begin
                    for (int pipe = 0; pipe < 2; pipe++) begin
                        if (step_valid[pipe] && step_channel[pipe] == 3'(c)) begin
                            step_file[c][step_slot[pipe]] <= step_next[pipe];
                        end
                    end
                end
            end
        end
    end

    assign step_rd_value0 = step_file[step_rd_channel0][step_rd_slot0];
    assign step_rd_value1 = step_file[step_rd_channel1][step_rd_slot1];

    assign track_busy = sym_valid[0] | sym_valid[1] | error_valid[0] | error_valid[1]
                        | product_valid[0] | product_valid[1] | words_queued;

    // ==================================================================
    // Checks
    // ==================================================================

    // The checks start at the first reset, because a simulator's random
    // start can break them before the reset has cleared the registers
    bit checks_armed = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end else begin
            checks_armed <= checks_armed;
        end
    end

    // The two pipes never carry one channel in the same stage. Each check
    // starts at the second edge, because the flops keep their power-up
    // values until the first edge that sees the reset.
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        1'b1 |=> (sym_valid[0] && sym_valid[1] |-> sym_channel[0] != sym_channel[1]));

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        1'b1 |=> (error_valid[0] && error_valid[1] |-> error_channel[0] != error_channel[1]));

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        1'b1 |=> (product_valid[0] && product_valid[1] |-> product_channel[0] != product_channel[1]));

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        1'b1 |=> (step_valid[0] && step_valid[1] |-> step_channel[0] != step_channel[1]));

endmodule
