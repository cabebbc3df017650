// ------------------------------------------------------------------
// msd_sram_1024x8.sv: 1024x8 SRAM with registered read data
// ------------------------------------------------------------------

module msd_sram_1024x8 (
    input  logic        wr_clk,
    input  logic        wr_en,
    input  logic [9:0]  wr_addr,
    input  logic [7:0]  wr_data,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        rd_en,
    input  logic [9:0]  rd_addr,
    output logic [7:0]  rd_data,
    input  logic        scan_mode
);

    logic [7:0]  macro_dout;
    logic        read_pending;

    // Deselected in test so that shift never disturbs the array
    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0   (wr_clk),
        .csb0   (~(wr_en & ~scan_mode)),
        .web0   (1'b0),
        .wmask0 (1'b1),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (),
        .clk1   (rd_clk),
        .csb1   (~(rd_en & ~scan_mode)),
        .addr1  (rd_addr),
        .dout1  (macro_dout)
    );

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= rd_en & ~scan_mode;
        end
    end

    // Read data registered on arrival. It feeds the output FIFO's entries,
    // which the core reset does not clear, so it is reset on the edge.
    always_ff @(posedge rd_clk) begin
        if (!rd_rst_n) begin
            rd_data <= '0;
        end else if (read_pending) begin
            rd_data <= macro_dout;
        end
    end

endmodule
