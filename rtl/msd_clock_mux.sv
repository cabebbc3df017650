// ------------------------------------------------------------------
// msd_clock_mux.sv: clock root select between function and scan
// ------------------------------------------------------------------

module msd_clock_mux (
    input  logic func_clk,
    input  logic scan_clk,
    input  logic scan_mode,
    output logic root_clk
);

    sky130_fd_sc_hd__mux2_4 u_mux (
        .A0 (func_clk),
        .A1 (scan_clk),
        .S  (scan_mode),
        .X  (root_clk)
    );

endmodule
