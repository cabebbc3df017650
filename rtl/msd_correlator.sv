// ------------------------------------------------------------------
// msd_correlator.sv: waveform correlation, discriminator, history write
// ------------------------------------------------------------------

module msd_correlator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         interp_valid,
    input  logic [2:0]   interp_channel,
    input  logic [1:0]   interp_phase,
    input  logic [1:0]   interp_slot,
    input  logic [11:0]  interp_i,
    input  logic [11:0]  interp_q,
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
    output logic         sym_valid,
    output logic [2:0]   sym_channel,
    output logic [1:0]   sym_slot,
    output logic [14:0]  sym_bnd,
    output logic [14:0]  sym_mid,
    output logic [15:0]  sym_sumf,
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
    // Products
    // ==================================================================

    logic signed [11:0] y_i;
    logic signed [11:0] y_q;
    logic signed [15:0] w_re [4];
    logic signed [15:0] w_im [4];
    logic signed [28:0] real_sum [4];
    logic signed [28:0] imag_sum [4];

    assign y_i = interp_i;
    assign y_q = interp_q;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            w_re[j]     = coef[4*j + interp_phase][15:0];
            w_im[j]     = coef[4*j + interp_phase][31:16];
            real_sum[j] = y_i * w_re[j] + y_q * w_im[j];
            imag_sum[j] = y_q * w_re[j] - y_i * w_im[j];
        end
    end

    // Previous output of each channel for the discriminator
    logic [23:0]        previous [8];
    logic signed [11:0] v_i;
    logic signed [11:0] v_q;
    logic signed [24:0] turn;

    assign v_i  = previous[interp_channel][11:0];
    assign v_q  = previous[interp_channel][23:12];
    assign turn = y_q * v_i - y_i * v_q;

    logic               product_valid;
    logic [2:0]         product_channel;
    logic [1:0]         product_phase;
    logic [1:0]         product_slot;
    logic signed [15:0] product_re [4];
    logic signed [15:0] product_im [4];
    logic signed [13:0] product_f;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 8; c++) begin
                previous[c] <= '0;
            end
            product_valid   <= 1'b0;
            product_channel <= '0;
            product_phase   <= '0;
            product_slot    <= '0;
            for (int j = 0; j < 4; j++) begin
                product_re[j] <= '0;
                product_im[j] <= '0;
            end
            product_f <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (chan_clear[c]) begin
                    previous[c] <= '0;
                end else if (interp_valid && interp_channel == 3'(c)) begin
                    previous[c] <= {interp_q, interp_i};
                end
            end
            product_valid   <= interp_valid & ~chan_clear[interp_channel];
            product_channel <= interp_channel;
            product_phase   <= interp_phase;
            product_slot    <= interp_slot;
            for (int j = 0; j < 4; j++) begin
                product_re[j] <= real_sum[j][28:13];
                product_im[j] <= imag_sum[j][28:13];
            end
            product_f <= turn[24:11];
        end
    end

    // ==================================================================
    // Symbol sums
    // ==================================================================

    logic signed [16:0] sum_re [8][4];
    logic signed [16:0] sum_im [8][4];
    logic signed [14:0] f_sum  [8];
    logic signed [14:0] f_bnd  [8];

    logic               symbol_end;
    logic               symbol_start;
    logic signed [17:0] total_re [4];
    logic signed [17:0] total_im [4];
    logic [15:0]        word_re  [4];
    logic [15:0]        word_im  [4];
    logic signed [14:0] f_total;
    logic signed [15:0] f_all;

    assign symbol_end   = (product_phase == 2'd3);
    assign symbol_start = (product_phase == 2'd0);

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
        for (int j = 0; j < 4; j++) begin
            if (symbol_start) begin
                total_re[j] = 18'(product_re[j]);
                total_im[j] = 18'(product_im[j]);
            end else begin
                total_re[j] = sum_re[product_channel][j] + product_re[j];
                total_im[j] = sum_im[product_channel][j] + product_im[j];
            end
            word_re[j] = clamp16(total_re[j]);
            word_im[j] = clamp16(total_im[j]);
        end
    end

    // f0 and f2 start a half-symbol sum
    assign f_total = product_phase[0] ? f_sum[product_channel] + product_f : 15'(product_f);
    assign f_all   = f_bnd[product_channel] + f_total;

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
                end else if (product_valid && product_channel == 3'(c)) begin
                    for (int j = 0; j < 4; j++) begin
                        sum_re[c][j] <= total_re[j][16:0];
                        sum_im[c][j] <= total_im[j][16:0];
                    end
                    f_sum[c] <= f_total;
                    if (product_phase == 2'd1) begin
                        f_bnd[c] <= f_total;
                    end
                end
            end
        end
    end

    // ==================================================================
    // History write
    // ==================================================================

    logic [3:0] written [8];
    logic [3:0] held;
    logic       history_full;
    logic       symbol_done;
    logic [2:0] write_channel;
    logic       write_pending;

    // Symbols k_next - 2 onward are still needed by the lanes
    assign held         = written[product_channel] - window_next[4*product_channel +: 4] + 4'd2;
    assign history_full = (held == 4'd8);
    assign symbol_done  = product_valid & symbol_end & ~chan_clear[product_channel];

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            hist_written[4*c +: 4] = written[c];
        end
    end

    // The count advances at the edge that writes the bank. Symbols of one
    // channel are at least four cycles apart, so a pending write never
    // belongs to the channel being checked.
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
            write_pending <= symbol_done & ~history_full;
            write_channel <= product_channel;
            hist_waddr    <= {2'b00, product_channel, written[product_channel][2:0]};
            hist_wdata0   <= {word_im[0], word_re[0]};
            hist_wdata1   <= {word_im[1], word_re[1]};
            hist_wdata2   <= {word_im[2], word_re[2]};
            hist_wdata3   <= {word_im[3], word_re[3]};
            hist_overflow <= '0;
            if (symbol_done && history_full) begin
                hist_overflow[product_channel] <= 1'b1;
            end
        end
    end

    // A clear in the write cycle drops the write
    assign hist_we = write_pending & ~chan_clear[write_channel];

    // ==================================================================
    // Symbol to tracking
    // ==================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid   <= 1'b0;
            sym_channel <= '0;
            sym_slot    <= '0;
            sym_bnd     <= '0;
            sym_mid     <= '0;
            sym_sumf    <= '0;
        end else begin
            sym_valid   <= symbol_done;
            sym_channel <= product_channel;
            sym_slot    <= product_slot;
            sym_bnd     <= f_bnd[product_channel];
            sym_mid     <= f_total;
            sym_sumf    <= f_all;
        end
    end

    assign corr_busy = interp_valid | product_valid;

endmodule
