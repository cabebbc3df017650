// ------------------------------------------------------------------
// msd_tracking.sv: timing and frequency loops with step file
// ------------------------------------------------------------------

module msd_tracking (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         sym_valid,
    input  logic [2:0]   sym_channel,
    input  logic [1:0]   sym_slot,
    input  logic [14:0]  sym_bnd,
    input  logic [14:0]  sym_mid,
    input  logic [15:0]  sym_sumf,
    input  logic [7:0]   chan_clear,
    input  logic [3:0]   loop_kf,
    input  logic [3:0]   loop_kp,
    input  logic [3:0]   loop_ki,
    input  logic [2:0]   step_rd_channel,
    input  logic [1:0]   step_rd_slot,
    output logic [15:0]  step_rd_value,
    output logic         track_frq_valid,
    output logic [2:0]   track_frq_channel,
    output logic [17:0]  track_frq_word,
    output logic [143:0] freq_words,
    output logic         track_busy
);

    // ==================================================================
    // Loop signs
    // ==================================================================

    // With every flag at 0 the updates read e = bnd * (mid - mid_prev),
    // integ + rsh(e, KI), integ + rsh(e, KP) and facc + rsh(sumf, KF).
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
    // Frequency loop and mid difference
    // ==================================================================

    logic signed [14:0] mid_prev [8];
    logic signed [17:0] facc     [8];

    logic signed [14:0] mid;
    logic signed [15:0] mid_step;
    logic signed [15:0] sumf;
    logic signed [15:0] sumf_shifted;
    logic signed [1:0]  sumf_round;
    logic signed [18:0] facc_sum;
    logic signed [17:0] facc_next;
    logic               take;
    logic               word_ready;

    assign mid          = sym_mid;
    assign sumf         = sym_sumf;
    assign take         = sym_valid & ~chan_clear[sym_channel];
    assign mid_step     = MID_NEGATE ? mid_prev[sym_channel] - mid : mid - mid_prev[sym_channel];
    assign sumf_shifted = sumf >>> loop_kf;
    assign sumf_round   = round_up(sumf, loop_kf);
    assign facc_sum     = FREQUENCY_NEGATE ? facc[sym_channel] - sumf_shifted - sumf_round
                                           : facc[sym_channel] + sumf_shifted + sumf_round;

    always_comb begin
        if (facc_sum > 19'sd131071) begin
            facc_next = 18'sd131071;
        end else if (facc_sum < -19'sd131072) begin
            facc_next = -18'sd131072;
        end else begin
            facc_next = facc_sum[17:0];
        end
    end

    logic               error_valid;
    logic [2:0]         error_channel;
    logic [1:0]         error_slot;
    logic signed [14:0] error_bnd;
    logic signed [15:0] error_mid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                mid_prev[c] <= '0;
                facc[c]     <= '0;
            end
            word_ready        <= 1'b0;
            track_frq_channel <= '0;
            track_frq_word    <= '0;
            error_valid       <= 1'b0;
            error_channel     <= '0;
            error_slot        <= '0;
            error_bnd         <= '0;
            error_mid         <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (chan_clear[c]) begin
                    mid_prev[c] <= '0;
                    facc[c]     <= '0;
                end else if (take && sym_channel == 3'(c)) begin
                    mid_prev[c] <= mid;
                    facc[c]     <= facc_next;
                end
            end
            word_ready        <= take;
            if (take) begin
                track_frq_channel <= sym_channel;
                track_frq_word    <= facc_next;
            end
            error_valid       <= take;
            error_channel     <= sym_channel;
            error_slot        <= sym_slot;
            error_bnd         <= sym_bnd;
            error_mid         <= mid_step;
        end
    end

    // The west port register has no clear of its own
    assign track_frq_valid = word_ready & ~chan_clear[track_frq_channel];

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            freq_words[18*c +: 18] = facc[c];
        end
    end

    // ==================================================================
    // Timing error product
    // ==================================================================

    logic               product_valid;
    logic [2:0]         product_channel;
    logic [1:0]         product_slot;
    logic signed [30:0] product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid   <= 1'b0;
            product_channel <= '0;
            product_slot    <= '0;
            product         <= '0;
        end else begin
            product_valid   <= error_valid & ~chan_clear[error_channel];
            product_channel <= error_channel;
            product_slot    <= error_slot;
            product         <= error_bnd * error_mid;
        end
    end

    // ==================================================================
    // Integrator
    // ==================================================================

    logic signed [14:0] integ [8];

    logic signed [20:0] error_shifted;
    logic signed [15:0] error;
    logic signed [15:0] error_ki;
    logic signed [1:0]  error_ki_round;
    logic signed [15:0] error_kp;
    logic signed [1:0]  error_kp_round;
    logic signed [16:0] integ_sum;
    logic signed [14:0] integ_next;

    assign error_shifted = product >>> 10;

    always_comb begin
        if (error_shifted > 21'sd32767) begin
            error = 16'sh7fff;
        end else if (error_shifted < -21'sd32768) begin
            error = -16'sd32768;
        end else begin
            error = error_shifted[15:0];
        end
    end

    assign error_ki       = error >>> loop_ki;
    assign error_ki_round = round_up(error, loop_ki);
    assign error_kp       = error >>> loop_kp;
    assign error_kp_round = round_up(error, loop_kp);
    assign integ_sum      = INTEGRAL_NEGATE ? integ[product_channel] - error_ki - error_ki_round
                                            : integ[product_channel] + error_ki + error_ki_round;

    always_comb begin
        if (integ_sum > 17'sd16383) begin
            integ_next = 15'sd16383;
        end else if (integ_sum < -17'sd16384) begin
            integ_next = -15'sd16384;
        end else begin
            integ_next = integ_sum[14:0];
        end
    end

    logic               step_valid;
    logic [2:0]         step_channel;
    logic [1:0]         step_slot;
    logic signed [14:0] step_integ;
    logic signed [15:0] step_error;
    logic               step_round;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                integ[c] <= '0;
            end
            step_valid   <= 1'b0;
            step_channel <= '0;
            step_slot    <= '0;
            step_integ   <= '0;
            step_error   <= '0;
            step_round   <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (chan_clear[c]) begin
                    integ[c] <= '0;
                end else if (product_valid && product_channel == 3'(c)) begin
                    integ[c] <= integ_next;
                end
            end
            step_valid   <= product_valid & ~chan_clear[product_channel];
            step_channel <= product_channel;
            step_slot    <= product_slot;
            step_integ   <= integ_next;
            step_error   <= error_kp;
            step_round   <= error_kp_round[0];
        end
    end

    // ==================================================================
    // Step file
    // ==================================================================

    logic signed [15:0] step_file [8][4];
    logic signed [16:0] step_sum;
    logic signed [15:0] step_next;

    assign step_sum = PROPORTIONAL_NEGATE ? step_integ - step_error - $signed({1'b0, step_round})
                                          : step_integ + step_error + $signed({1'b0, step_round});

    always_comb begin
        if (step_sum > 17'sd16383) begin
            step_next = 16'sd16383;
        end else if (step_sum < -17'sd16384) begin
            step_next = -16'sd16384;
        end else begin
            step_next = step_sum[15:0];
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
                end else if (step_valid && step_channel == 3'(c)) begin
                    step_file[c][step_slot] <= step_next;
                end
            end
        end
    end

    assign step_rd_value = step_file[step_rd_channel][step_rd_slot];

    assign track_busy = sym_valid | error_valid | product_valid;

endmodule
