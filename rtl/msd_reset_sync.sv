// ------------------------------------------------------------------
// msd_reset_sync.sv: reset synchronizer with scan bypass
// ------------------------------------------------------------------

module msd_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic first_stage;
    logic second_stage;

    // Asserted at once, released on the second rising edge
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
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
