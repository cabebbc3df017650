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

    // Release on the second rising edge once the flush is seen
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            if (first_stage && flushed_sync) begin
                second_stage <= 1'b1;
            end
        end
    end

    assign rst_n_out = scan_mode ? rst_n_in : second_stage;

endmodule
