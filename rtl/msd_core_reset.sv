// ------------------------------------------------------------------
// msd_core_reset.sv: core reset held until the FIFO is flushed
// ------------------------------------------------------------------

module msd_core_reset (
    input  logic clk,
    input  logic rst_n_in,
    input  logic fifo_flushed,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic flushed_sync;
    logic first_stage;
    logic second_stage;

    // Not reset by rst_n_in, because it must see the flush while the core is held
    msd_sync u_flushed_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (fifo_flushed),
        .data_out (flushed_sync)
    );

    // Both edges of the reset are taken on clk_core. An asynchronous
    // assertion would change the D inputs of the FIFO's write pointer and
    // of the register port between their clock edges, and neither is
    // reset with the core. The release also waits for the flush.
    always_ff @(posedge clk) begin
        first_stage  <= rst_n_in;
        second_stage <= first_stage && (second_stage || flushed_sync);
    end

    // Test drives the reset straight from its pin. The bypass is a kit
    // mux, so that the timer's case analysis on scan_mode closes the
    // pin's path into the reset tree in functional mode.
    sky130_fd_sc_hd__mux2_1 u_bypass (
        .A0 (second_stage),
        .A1 (rst_n_in),
        .S  (scan_mode),
        .X  (rst_n_out)
    );

endmodule
