// ------------------------------------------------------------------
// msd_reset_cross.sv: foreign reset synchronized on both edges
// ------------------------------------------------------------------

module msd_reset_cross (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic synced;

    // Assertion also waits for this clock, so no flop here changes between edges
    msd_sync u_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (rst_n_in),
        .data_out (synced)
    );

    // Test drives the reset straight from its pin. The bypass is a kit
    // mux, so that the timer's case analysis on scan_mode closes the
    // pin's path into the reset tree in functional mode.
    sky130_fd_sc_hd__mux2_1 u_bypass (
        .A0 (synced),
        .A1 (rst_n_in),
        .S  (scan_mode),
        .X  (rst_n_out)
    );

endmodule
