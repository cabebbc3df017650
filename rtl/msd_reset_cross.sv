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

    assign rst_n_out = scan_mode ? rst_n_in : synced;

endmodule
