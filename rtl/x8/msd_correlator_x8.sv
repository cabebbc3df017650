// ------------------------------------------------------------------
// msd_correlator_x8.sv: two-pipe correlation and history write queue
// ------------------------------------------------------------------

module msd_correlator_x8 (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         interp0_valid,
    input  logic [2:0]   interp0_channel,
    input  logic [1:0]   interp0_phase,
    input  logic [1:0]   interp0_slot,
    input  logic [11:0]  interp0_i,
    input  logic [11:0]  interp0_q,
    input  logic         interp1_valid,
    input  logic [2:0]   interp1_channel,
    input  logic [1:0]   interp1_phase,
    input  logic [1:0]   interp1_slot,
    input  logic [11:0]  interp1_i,
    input  logic [11:0]  interp1_q,
    input  logic [7:0]   chan_clear,
    input  logic         coef_write,
    input  logic [3:0]   coef_index,
    input  logic [31:0]  coef_wdata,
    output logic [511:0] coef_all,
    output logic         hist_we,
    output logic [7:0]   hist_waddr,
    output logic [31:0]  hist_wdata0,
    output logic [31:0]  hist_wdata1,
    output logic [31:0]  hist_wdata2,
    output logic [31:0]  hist_wdata3,
    output logic [31:0]  hist_written,
    input  logic [31:0]  window_next,
    output logic [7:0]   hist_overflow,
    output logic         sym0_valid,
    output logic [2:0]   sym0_channel,
    output logic [1:0]   sym0_slot,
    output logic [14:0]  sym0_bnd,
    output logic [14:0]  sym0_mid,
    output logic [15:0]  sym0_sumf,
    output logic         sym1_valid,
    output logic [2:0]   sym1_channel,
    output logic [1:0]   sym1_slot,
    output logic [14:0]  sym1_bnd,
    output logic [14:0]  sym1_mid,
    output logic [15:0]  sym1_sumf,
    output logic         corr_busy
);

    // ==================================================================
    // Reference waveforms
    // ==================================================================

    localparam logic [511:0] COEF_RESET = {
        32'h74d4_f6ce, 32'h686a_3534, 32'h3d3b_63eb, 32'h0000_7530,
        32'h8ad9_02e0, 32'ha9f2_4f8c, 32'he416_71d0, 32'h0000_7530,
        32'h7527_02e0, 32'h560e_4f8c, 32'h1bea_71d0, 32'h0000_7530,
        32'h8b2c_f6ce, 32'h9796_3534, 32'hc2c5_63eb, 32'h0000_7530
    };

    logic [31:0] coef [16];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 16; index++) begin
                coef[index] <= COEF_RESET[32*index +: 32];
            end
        end else if (coef_write) begin
            coef[coef_index] <= coef_wdata;
        end
    end

    always_comb begin
        for (int index = 0; index < 16; index++) begin
            coef_all[32*index +: 32] = coef[index];
        end
    end

    // ==================================================================
    // Pipe inputs
    // ==================================================================

    logic               interp_valid   [2];
    logic [2:0]         interp_channel [2];
    logic [1:0]         interp_phase   [2];
    logic [1:0]         interp_slot    [2];
    logic signed [11:0] y_i            [2];
    logic signed [11:0] y_q            [2];

    assign interp_valid[0]   = interp0_valid;
    assign interp_channel[0] = interp0_channel;
    assign interp_phase[0]   = interp0_phase;
    assign interp_slot[0]    = interp0_slot;
    assign y_i[0]            = interp0_i;
    assign y_q[0]            = interp0_q;

    assign interp_valid[1]   = interp1_valid;
    assign interp_channel[1] = interp1_channel;
    assign interp_phase[1]   = interp1_phase;
    assign interp_slot[1]    = interp1_slot;
    assign y_i[1]            = interp1_i;
    assign y_q[1]            = interp1_q;

    // ==================================================================
    // Products
    // ==================================================================

    logic signed [15:0] w_re     [2][4];
    logic signed [15:0] w_im     [2][4];
    logic signed [28:0] real_sum [2][4];
    logic signed [28:0] imag_sum [2][4];

    always_comb begin
        for (int pipe = 0; pipe < 2; pipe++) begin
            for (int j = 0; j < 4; j++) begin
                w_re[pipe][j]     = coef[4*j + interp_phase[pipe]][15:0];
                w_im[pipe][j]     = coef[4*j + interp_phase[pipe]][31:16];
                real_sum[pipe][j] = y_i[pipe] * w_re[pipe][j] + y_q[pipe] * w_im[pipe][j];
                imag_sum[pipe][j] = y_q[pipe] * w_re[pipe][j] - y_i[pipe] * w_im[pipe][j];
            end
        end
    end

    // Previous output of each channel for the discriminators
    logic [23:0]        previous [8];
    logic signed [11:0] v_i      [2];
    logic signed [11:0] v_q      [2];
    logic signed [24:0] turn     [2];

    always_comb begin
        for (int pipe = 0; pipe < 2; pipe++) begin
            v_i[pipe]  = previous[interp_channel[pipe]][11:0];
            v_q[pipe]  = previous[interp_channel[pipe]][23:12];
            turn[pipe] = y_q[pipe] * v_i[pipe] - y_i[pipe] * v_q[pipe];
        end
    end

    logic               product_valid   [2];
    logic [2:0]         product_channel [2];
    logic [1:0]         product_phase   [2];
    logic [1:0]         product_slot    [2];
    logic signed [15:0] product_re      [2][4];
    logic signed [15:0] product_im      [2][4];
    logic signed [13:0] product_f       [2];

    // A channel is in at most one pipe per stage, so the ports never collide
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                previous[c] <= '0;
            end
            for (int pipe = 0; pipe < 2; pipe++) begin
                product_valid[pipe]   <= 1'b0;
                product_channel[pipe] <= '0;
                product_phase[pipe]   <= '0;
                product_slot[pipe]    <= '0;
                for (int j = 0; j < 4; j++) begin
                    product_re[pipe][j] <= '0;
                    product_im[pipe][j] <= '0;
                end
                product_f[pipe] <= '0;
            end
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (chan_clear[c]) begin
                    previous[c] <= '0;
                end else begin
                    for (int pipe = 0; pipe < 2; pipe++) begin
                        if (interp_valid[pipe] && interp_channel[pipe] == 3'(c)) begin
                            previous[c] <= {y_q[pipe], y_i[pipe]};
                        end
                    end
                end
            end
            for (int pipe = 0; pipe < 2; pipe++) begin
                product_valid[pipe]   <= interp_valid[pipe] & ~chan_clear[interp_channel[pipe]];
                product_channel[pipe] <= interp_channel[pipe];
                product_phase[pipe]   <= interp_phase[pipe];
                product_slot[pipe]    <= interp_slot[pipe];
                for (int j = 0; j < 4; j++) begin
                    product_re[pipe][j] <= real_sum[pipe][j][28:13];
                    product_im[pipe][j] <= imag_sum[pipe][j][28:13];
                end
                product_f[pipe] <= turn[pipe][24:11];
            end
        end
    end

    // ==================================================================
    // Symbol sums
    // ==================================================================

    logic signed [16:0] sum_re [8][4];
    logic signed [16:0] sum_im [8][4];
    logic signed [14:0] f_sum  [8];
    logic signed [14:0] f_bnd  [8];

    logic               symbol_start [2];
    logic               symbol_done  [2];
    logic signed [17:0] total_re     [2][4];
    logic signed [17:0] total_im     [2][4];
    logic [127:0]       words        [2];
    logic signed [14:0] f_total      [2];
    logic signed [15:0] f_all        [2];

    function automatic logic [15:0] clamp16(input logic signed [17:0] value);
        if (value > 18'sd32767) begin
            return 16'h7fff;
        end else if (value < -18'sd32768) begin
            return 16'h8000;
        end else begin
            return value[15:0];
        end
    endfunction

    always_comb begin
        for (int pipe = 0; pipe < 2; pipe++) begin
            symbol_start[pipe] = (product_phase[pipe] == 2'd0);
            symbol_done[pipe]  = product_valid[pipe] & (product_phase[pipe] == 2'd3)
                                 & ~chan_clear[product_channel[pipe]];
            for (int j = 0; j < 4; j++) begin
                if (symbol_start[pipe]) begin
                    total_re[pipe][j] = 18'(product_re[pipe][j]);
                    total_im[pipe][j] = 18'(product_im[pipe][j]);
                end else begin
                    total_re[pipe][j] = sum_re[product_channel[pipe]][j] + product_re[pipe][j];
                    total_im[pipe][j] = sum_im[product_channel[pipe]][j] + product_im[pipe][j];
                end
                words[pipe][32*j +: 32] = {clamp16(total_im[pipe][j]), clamp16(total_re[pipe][j])};
            end

            // A half-symbol sum restarts at f0 and f2
            if (product_phase[pipe][0]) begin
                f_total[pipe] = f_sum[product_channel[pipe]] + product_f[pipe];
            end else begin
                f_total[pipe] = 15'(product_f[pipe]);
            end
            f_all[pipe] = f_bnd[product_channel[pipe]] + f_total[pipe];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                for (int j = 0; j < 4; j++) begin
                    sum_re[c][j] <= '0;
                    sum_im[c][j] <= '0;
                end
                f_sum[c] <= '0;
                f_bnd[c] <= '0;
            end
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (chan_clear[c]) begin
                    for (int j = 0; j < 4; j++) begin
                        sum_re[c][j] <= '0;
                        sum_im[c][j] <= '0;
                    end
                    f_sum[c] <= '0;
                    f_bnd[c] <= '0;
                end else begin
                    for (int pipe = 0; pipe < 2; pipe++) begin
                        if (product_valid[pipe] && product_channel[pipe] == 3'(c)) begin
                            for (int j = 0; j < 4; j++) begin
                                sum_re[c][j] <= total_re[pipe][j][16:0];
                                sum_im[c][j] <= total_im[pipe][j][16:0];
                            end
                            f_sum[c] <= f_total[pipe];
                            if (product_phase[pipe] == 2'd1) begin
                                f_bnd[c] <= f_total[pipe];
                            end
                        end
                    end
                end
            end
        end
    end

    // ==================================================================
    // History write queue
    // ==================================================================

    logic         head_live;
    logic [2:0]   head_channel;
    logic [127:0] head_words;
    logic         history_queued;

    msd_queue_x8 #(
        .WIDTH (128)
    ) u_history_queue (
        .clk            (clk),
        .rst_n          (rst_n),
        .chan_clear     (chan_clear),
        .enter0         (symbol_done[0]),
        .enter0_channel (product_channel[0]),
        .enter0_data    (words[0]),
        .enter1         (symbol_done[1]),
        .enter1_channel (product_channel[1]),
        .enter1_data    (words[1]),
        .head_live      (head_live),
        .head_channel   (head_channel),
        .head_data      (head_words),
        .occupied       (history_queued)
    );

    // ==================================================================
    // History write
    // ==================================================================

    logic [3:0] written [8];
    logic       write_pending;
    logic [2:0] write_channel;
    logic       forward;
    logic [3:0] held;
    logic       history_full;

    // An entry that waited in the queue can leave right behind one of its
    // own channel whose write is still pending, so that write is counted
    // here before the count register has taken it.
    assign forward      = write_pending & (write_channel == head_channel);

    // The lanes still read symbols from k_next - 2 on
    assign held         = written[head_channel] + 4'(forward) - window_next[4*head_channel +: 4] + 4'd2;
    assign history_full = (held == 4'd8);

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            hist_written[4*c +: 4] = written[c];
        end
    end

    // The count steps at the edge that writes the banks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                written[c] <= '0;
            end
            write_pending <= 1'b0;
            write_channel <= '0;
            hist_waddr    <= '0;
            hist_wdata0   <= '0;
            hist_wdata1   <= '0;
            hist_wdata2   <= '0;
            hist_wdata3   <= '0;
            hist_overflow <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (chan_clear[c]) begin
                    written[c] <= '0;
                end else if (hist_we && write_channel == 3'(c)) begin
                    written[c] <= written[c] + 4'd1;
                end
            end
            write_pending <= head_live & ~history_full;
            write_channel <= head_channel;
            hist_waddr    <= {2'b00, head_channel, written[head_channel][2:0] + 3'(forward)};
            hist_wdata0   <= head_words[31:0];
            hist_wdata1   <= head_words[63:32];
            hist_wdata2   <= head_words[95:64];
            hist_wdata3   <= head_words[127:96];
            hist_overflow <= '0;
            if (head_live && history_full) begin
                hist_overflow[head_channel] <= 1'b1;
            end
        end
    end

    // A clear that lands in the write cycle cancels the write
    assign hist_we = write_pending & ~chan_clear[write_channel];

    // ==================================================================
    // Symbols to tracking
    // ==================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym0_valid   <= 1'b0;
            sym0_channel <= '0;
            sym0_slot    <= '0;
            sym0_bnd     <= '0;
            sym0_mid     <= '0;
            sym0_sumf    <= '0;
            sym1_valid   <= 1'b0;
            sym1_channel <= '0;
            sym1_slot    <= '0;
            sym1_bnd     <= '0;
            sym1_mid     <= '0;
            sym1_sumf    <= '0;
        end else begin
            sym0_valid   <= symbol_done[0];
            sym0_channel <= product_channel[0];
            sym0_slot    <= product_slot[0];
            sym0_bnd     <= f_bnd[product_channel[0]];
            sym0_mid     <= f_total[0];
            sym0_sumf    <= f_all[0];
            sym1_valid   <= symbol_done[1];
            sym1_channel <= product_channel[1];
            sym1_slot    <= product_slot[1];
            sym1_bnd     <= f_bnd[product_channel[1]];
            sym1_mid     <= f_total[1];
            sym1_sumf    <= f_all[1];
        end
    end

    assign corr_busy = interp_valid[0] | interp_valid[1] | product_valid[0] | product_valid[1]
                       | history_queued;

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
        1'b1 |=> (interp_valid[0] && interp_valid[1] |-> interp_channel[0] != interp_channel[1]));

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        1'b1 |=> (product_valid[0] && product_valid[1] |-> product_channel[0] != product_channel[1]));

endmodule
