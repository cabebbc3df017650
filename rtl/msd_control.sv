// ------------------------------------------------------------------
// msd_control.sv: register port and register bank
// ------------------------------------------------------------------

module msd_control #(
    parameter int LANES = 8
) (
    input  logic         clk_cfg,
    input  logic         cfg_rst_n,
    input  logic         clk,
    input  logic         rst_n,

    // Register port
    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,

    // Events and read-only sources
    input  logic [7:0]   ring_overflow,
    input  logic [7:0]   hist_overflow,
    input  logic [7:0]   out_overflow,
    input  logic [511:0] coef_all,
    input  logic [143:0] freq_words,

    // Controls
    output logic [7:0]   chan_enable,
    output logic [7:0]   chan_clear,
    output logic [3:0]   loop_kf,
    output logic [3:0]   loop_kp,
    output logic [3:0]   loop_ki,
    output logic         coef_write,
    output logic [3:0]   coef_index,
    output logic [31:0]  coef_wdata,
    output logic         coef_gate_open,
    output logic         clear_gate_open
);

    logic        port_request;
    logic        port_write;
    logic [7:0]  port_addr;
    logic [31:0] port_wdata;
    logic        core_ack;
    logic [31:0] core_rdata;

    msd_cfg_port u_cfg_port (
        .clk          (clk_cfg),
        .rst_n        (cfg_rst_n),
        .cfg_req      (cfg_req),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack),
        .cfg_rdata    (cfg_rdata),
        .port_request (port_request),
        .port_write   (port_write),
        .port_addr    (port_addr),
        .port_wdata   (port_wdata),
        .core_ack     (core_ack),
        .core_rdata   (core_rdata)
    );

    msd_register_bank #(
        .LANES (LANES)
    ) u_register_bank (
        .clk             (clk),
        .rst_n           (rst_n),
        .port_request    (port_request),
        .port_write      (port_write),
        .port_addr       (port_addr),
        .port_wdata      (port_wdata),
        .core_ack        (core_ack),
        .core_rdata      (core_rdata),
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

endmodule
