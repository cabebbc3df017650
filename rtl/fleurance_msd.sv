// ------------------------------------------------------------------
// fleurance_msd.sv: multi-symbol PCM/FM detector, top level
// ------------------------------------------------------------------

module fleurance_msd #(
    parameter int LANES = 4
) (
    // West edge
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        smp_valid,
    input  logic [2:0]  smp_channel,
    input  logic [11:0] smp_i,
    input  logic [11:0] smp_q,
    output logic        frq_valid,
    output logic [2:0]  frq_channel,
    output logic [17:0] frq_word,

    // East edge
    input  logic        clk_fs,
    input  logic        rst_fs_n,
    output logic        fs_valid,
    output logic [2:0]  fs_channel,
    output logic [7:0]  fs_soft,
    input  logic        fs_ready,

    // South edge
    input  logic        clk_cfg,
    input  logic        rst_cfg_n,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    input  logic        scan_clk,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------
    // Parameter check
    // ------------------------------------------------------------------

    if (LANES != 4 && LANES != 8) begin : g_lanes_check
        $error("fleurance_msd: LANES must be 4 or 8, got %0d", LANES);
    end

    // Chains are stitched after placement
    assign scan_out = '0;

    // ------------------------------------------------------------------
    // Clock roots
    // ------------------------------------------------------------------

    logic clk_if;
    logic clk_fs_root;
    logic clk_cfg_root;

    msd_clock_mux u_core_mux (
        .func_clk  (clk_core),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .root_clk  (clk_if)
    );

    msd_clock_mux u_fs_mux (
        .func_clk  (clk_fs),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .root_clk  (clk_fs_root)
    );

    msd_clock_mux u_cfg_mux (
        .func_clk  (clk_cfg),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .root_clk  (clk_cfg_root)
    );

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    logic rst_n;
    logic fs_rst_n;
    logic cfg_rst_n;
    logic fifo_write_rst_n;
    logic fifo_flushed;

    // Core leaves reset only after the clk_fs side has emptied the FIFO
    msd_core_reset u_core_reset (
        .clk          (clk_if),
        .rst_n_in     (rst_core_n),
        .fifo_flushed (fifo_flushed),
        .scan_mode    (scan_mode),
        .rst_n_out    (rst_n)
    );

    msd_reset_sync u_fs_reset (
        .clk       (clk_fs_root),
        .rst_n_in  (rst_fs_n),
        .scan_mode (scan_mode),
        .rst_n_out (fs_rst_n)
    );

    msd_reset_sync u_cfg_reset (
        .clk       (clk_cfg_root),
        .rst_n_in  (rst_cfg_n),
        .scan_mode (scan_mode),
        .rst_n_out (cfg_rst_n)
    );

    // FIFO write side follows rst_fs_n on clk_core edges
    msd_reset_cross u_fifo_reset (
        .clk       (clk_if),
        .rst_n_in  (rst_fs_n),
        .scan_mode (scan_mode),
        .rst_n_out (fifo_write_rst_n)
    );

    // ------------------------------------------------------------------
    // Regional clock gates
    // ------------------------------------------------------------------

    logic [3:0] gate_enable;
    logic       clk_g1;
    logic       clk_g2;
    logic       clk_g3;
    logic       clk_g4;

    msd_clock_gate u_gate1 (
        .clk       (clk_if),
        .enable    (gate_enable[0]),
        .scan_en   (scan_en),
        .gated_clk (clk_g1)
    );

    msd_clock_gate u_gate2 (
        .clk       (clk_if),
        .enable    (gate_enable[1]),
        .scan_en   (scan_en),
        .gated_clk (clk_g2)
    );

    msd_clock_gate u_gate3 (
        .clk       (clk_if),
        .enable    (gate_enable[2]),
        .scan_en   (scan_en),
        .gated_clk (clk_g3)
    );

    msd_clock_gate u_gate4 (
        .clk       (clk_if),
        .enable    (gate_enable[3]),
        .scan_en   (scan_en),
        .gated_clk (clk_g4)
    );

    // ------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------

    // Register bank
    logic [7:0]   chan_enable;
    logic [7:0]   chan_clear;
    logic [3:0]   loop_kf;
    logic [3:0]   loop_kp;
    logic [3:0]   loop_ki;
    logic         coef_write;
    logic [3:0]   coef_index;
    logic [31:0]  coef_wdata;
    logic [511:0] coef_all;
    logic         coef_gate_open;
    logic         clear_gate_open;

    // West interface to front end
    logic         in_valid;
    logic [2:0]   in_channel;
    logic [11:0]  in_i;
    logic [11:0]  in_q;

    // Front end to correlators
    logic         interp_valid;
    logic [2:0]   interp_channel;
    logic [1:0]   interp_phase;
    logic [1:0]   interp_slot;
    logic [11:0]  interp_i;
    logic [11:0]  interp_q;

    // Step file
    logic [2:0]   step_rd_channel;
    logic [1:0]   step_rd_slot;
    logic [15:0]  step_rd_value;

    // History banks
    logic         hist_we;
    logic [7:0]   hist_waddr;
    logic [31:0]  hist_wdata0;
    logic [31:0]  hist_wdata1;
    logic [31:0]  hist_wdata2;
    logic [31:0]  hist_wdata3;
    logic [31:0]  hist_written;
    logic [31:0]  window_next;
    logic         hist_re;
    logic [7:0]   hist_raddr;
    logic [31:0]  hist_rdata0;
    logic [31:0]  hist_rdata1;
    logic [31:0]  hist_rdata2;
    logic [31:0]  hist_rdata3;

    // Correlators to tracking
    logic         sym_valid;
    logic [2:0]   sym_channel;
    logic [1:0]   sym_slot;
    logic [14:0]  sym_bnd;
    logic [14:0]  sym_mid;
    logic [15:0]  sym_sumf;

    // Tracking to west interface
    logic         track_frq_valid;
    logic [2:0]   track_frq_channel;
    logic [17:0]  track_frq_word;
    logic [143:0] freq_words;

    // Lanes to output
    logic         dec_valid;
    logic [2:0]   dec_channel;
    logic [7:0]   dec_soft;

    // Events
    logic [7:0]   ring_overflow;
    logic [7:0]   hist_overflow;
    logic [7:0]   out_overflow;

    // Activity for the gate enables
    logic         fe_work;
    logic         fe_pipe_busy;
    logic         corr_busy;
    logic         lanes_work;
    logic         lanes_busy;
    logic         track_busy;
    logic         out_busy;

    // ------------------------------------------------------------------
    // West interface (IF)
    // ------------------------------------------------------------------

    msd_west_if u_west_if (
        .clk               (clk_if),
        .rst_n             (rst_n),
        .core_rst_n        (rst_core_n),
        .smp_valid         (smp_valid),
        .smp_channel       (smp_channel),
        .smp_i             (smp_i),
        .smp_q             (smp_q),
        .chan_enable       (chan_enable),
        .in_valid          (in_valid),
        .in_channel        (in_channel),
        .in_i              (in_i),
        .in_q              (in_q),
        .track_frq_valid   (track_frq_valid),
        .track_frq_channel (track_frq_channel),
        .track_frq_word    (track_frq_word),
        .frq_valid         (frq_valid),
        .frq_channel       (frq_channel),
        .frq_word          (frq_word)
    );

    // ------------------------------------------------------------------
    // Front end (IF write side, G1)
    // ------------------------------------------------------------------

    msd_frontend u_frontend (
        .clk_if          (clk_if),
        .clk_fe          (clk_g1),
        .rst_n           (rst_n),
        .scan_mode       (scan_mode),
        .in_valid        (in_valid),
        .in_channel      (in_channel),
        .in_i            (in_i),
        .in_q            (in_q),
        .chan_clear      (chan_clear),
        .step_rd_channel (step_rd_channel),
        .step_rd_slot    (step_rd_slot),
        .step_rd_value   (step_rd_value),
        .interp_valid    (interp_valid),
        .interp_channel  (interp_channel),
        .interp_phase    (interp_phase),
        .interp_slot     (interp_slot),
        .interp_i        (interp_i),
        .interp_q        (interp_q),
        .ring_overflow   (ring_overflow),
        .fe_work         (fe_work),
        .fe_pipe_busy    (fe_pipe_busy)
    );

    // ------------------------------------------------------------------
    // Correlators (G2)
    // ------------------------------------------------------------------

    msd_correlator u_correlator (
        .clk            (clk_g2),
        .rst_n          (rst_n),
        .interp_valid   (interp_valid),
        .interp_channel (interp_channel),
        .interp_phase   (interp_phase),
        .interp_slot    (interp_slot),
        .interp_i       (interp_i),
        .interp_q       (interp_q),
        .chan_clear     (chan_clear),
        .coef_write     (coef_write),
        .coef_index     (coef_index),
        .coef_wdata     (coef_wdata),
        .coef_all       (coef_all),
        .hist_we        (hist_we),
        .hist_waddr     (hist_waddr),
        .hist_wdata0    (hist_wdata0),
        .hist_wdata1    (hist_wdata1),
        .hist_wdata2    (hist_wdata2),
        .hist_wdata3    (hist_wdata3),
        .hist_written   (hist_written),
        .window_next    (window_next),
        .hist_overflow  (hist_overflow),
        .sym_valid      (sym_valid),
        .sym_channel    (sym_channel),
        .sym_slot       (sym_slot),
        .sym_bnd        (sym_bnd),
        .sym_mid        (sym_mid),
        .sym_sumf       (sym_sumf),
        .corr_busy      (corr_busy)
    );

    // ------------------------------------------------------------------
    // History banks (write G2, read G3)
    // ------------------------------------------------------------------

    msd_sram_256x32 u_history0 (
        .wr_clk    (clk_g2),
        .wr_en     (hist_we),
        .wr_addr   (hist_waddr),
        .wr_data   (hist_wdata0),
        .rd_clk    (clk_g3),
        .rd_rst_n  (rst_n),
        .rd_en     (hist_re),
        .rd_addr   (hist_raddr),
        .rd_data   (hist_rdata0),
        .scan_mode (scan_mode)
    );

    msd_sram_256x32 u_history1 (
        .wr_clk    (clk_g2),
        .wr_en     (hist_we),
        .wr_addr   (hist_waddr),
        .wr_data   (hist_wdata1),
        .rd_clk    (clk_g3),
        .rd_rst_n  (rst_n),
        .rd_en     (hist_re),
        .rd_addr   (hist_raddr),
        .rd_data   (hist_rdata1),
        .scan_mode (scan_mode)
    );

    msd_sram_256x32 u_history2 (
        .wr_clk    (clk_g2),
        .wr_en     (hist_we),
        .wr_addr   (hist_waddr),
        .wr_data   (hist_wdata2),
        .rd_clk    (clk_g3),
        .rd_rst_n  (rst_n),
        .rd_en     (hist_re),
        .rd_addr   (hist_raddr),
        .rd_data   (hist_rdata2),
        .scan_mode (scan_mode)
    );

    msd_sram_256x32 u_history3 (
        .wr_clk    (clk_g2),
        .wr_en     (hist_we),
        .wr_addr   (hist_waddr),
        .wr_data   (hist_wdata3),
        .rd_clk    (clk_g3),
        .rd_rst_n  (rst_n),
        .rd_en     (hist_re),
        .rd_addr   (hist_raddr),
        .rd_data   (hist_rdata3),
        .scan_mode (scan_mode)
    );

    // ------------------------------------------------------------------
    // Tracking (G4)
    // ------------------------------------------------------------------

    msd_tracking u_tracking (
        .clk               (clk_g4),
        .rst_n             (rst_n),
        .sym_valid         (sym_valid),
        .sym_channel       (sym_channel),
        .sym_slot          (sym_slot),
        .sym_bnd           (sym_bnd),
        .sym_mid           (sym_mid),
        .sym_sumf          (sym_sumf),
        .chan_clear        (chan_clear),
        .loop_kf           (loop_kf),
        .loop_kp           (loop_kp),
        .loop_ki           (loop_ki),
        .step_rd_channel   (step_rd_channel),
        .step_rd_slot      (step_rd_slot),
        .step_rd_value     (step_rd_value),
        .track_frq_valid   (track_frq_valid),
        .track_frq_channel (track_frq_channel),
        .track_frq_word    (track_frq_word),
        .freq_words        (freq_words),
        .track_busy        (track_busy)
    );

    // ------------------------------------------------------------------
    // Metric lanes (G3)
    // ------------------------------------------------------------------

    msd_lanes #(
        .LANES (LANES)
    ) u_lanes (
        .clk          (clk_g3),
        .rst_n        (rst_n),
        .hist_written (hist_written),
        .window_next  (window_next),
        .chan_clear   (chan_clear),
        .hist_re      (hist_re),
        .hist_raddr   (hist_raddr),
        .hist_rdata0  (hist_rdata0),
        .hist_rdata1  (hist_rdata1),
        .hist_rdata2  (hist_rdata2),
        .hist_rdata3  (hist_rdata3),
        .dec_valid    (dec_valid),
        .dec_channel  (dec_channel),
        .dec_soft     (dec_soft),
        .lanes_work   (lanes_work),
        .lanes_busy   (lanes_busy)
    );

    // ------------------------------------------------------------------
    // Output (G3, G4, clk_fs)
    // ------------------------------------------------------------------

    msd_output u_output (
        .clk_g3           (clk_g3),
        .clk_g4           (clk_g4),
        .clk_fs           (clk_fs_root),
        .rst_n            (rst_n),
        .fs_rst_n         (fs_rst_n),
        .fifo_write_rst_n (fifo_write_rst_n),
        .core_rst_n       (rst_core_n),
        .scan_mode        (scan_mode),
        .dec_valid        (dec_valid),
        .dec_channel      (dec_channel),
        .dec_soft         (dec_soft),
        .chan_clear       (chan_clear),
        .fs_ready         (fs_ready),
        .fs_valid         (fs_valid),
        .fs_channel       (fs_channel),
        .fs_soft          (fs_soft),
        .out_overflow     (out_overflow),
        .out_busy         (out_busy),
        .fifo_flushed     (fifo_flushed)
    );

    // ------------------------------------------------------------------
    // Register port and bank (clk_cfg, IF)
    // ------------------------------------------------------------------

    msd_control #(
        .LANES (LANES)
    ) u_control (
        .clk_cfg         (clk_cfg_root),
        .cfg_rst_n       (cfg_rst_n),
        .clk             (clk_if),
        .rst_n           (rst_n),
        .cfg_req         (cfg_req),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .ring_overflow   (ring_overflow),
        .hist_overflow   (hist_overflow),
        .out_overflow    (out_overflow),
        .coef_all        (coef_all),
        .freq_words      (freq_words),
        .chan_enable     (chan_enable),
        .chan_clear      (chan_clear),
        .loop_kf         (loop_kf),
        .loop_kp         (loop_kp),
        .loop_ki         (loop_ki),
        .coef_write      (coef_write),
        .coef_index      (coef_index),
        .coef_wdata      (coef_wdata),
        .coef_gate_open  (coef_gate_open),
        .clear_gate_open (clear_gate_open)
    );

    // ------------------------------------------------------------------
    // Gate enables (IF)
    // ------------------------------------------------------------------

    msd_gate_control u_gate_control (
        .clk             (clk_if),
        .rst_n           (rst_n),
        .fe_work         (fe_work),
        .fe_pipe_busy    (fe_pipe_busy),
        .corr_busy       (corr_busy),
        .hist_we         (hist_we),
        .lanes_work      (lanes_work),
        .lanes_busy      (lanes_busy),
        .track_busy      (track_busy),
        .out_busy        (out_busy),
        .coef_gate_open  (coef_gate_open),
        .clear_gate_open (clear_gate_open),
        .gate_enable     (gate_enable)
    );

endmodule
