// ------------------------------------------------------------------
// sky130_sram_1kbyte_1rw1r_8x1024_8.v: behavioural model of the 8x1024_8 SRAM macro
// ------------------------------------------------------------------

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
`ifdef USE_POWER_PINS
    inout             vccd1,
    inout             vssd1,
`endif
    input             clk0,
    input             csb0,
    input             web0,
    input      [0:0]  wmask0,
    input      [9:0]  addr0,
    input      [7:0]  din0,
    output reg [7:0]  dout0,
    input             clk1,
    input             csb1,
    input      [9:0]  addr1,
    output reg [7:0]  dout1
);

    reg [7:0] memory [0:1023];

    // Port 0 inputs latched at the rising edge
    reg               csb0_reg;
    reg               web0_reg;
    reg        [0:0]  wmask0_reg;
    reg        [9:0]  addr0_reg;
    reg        [7:0]  din0_reg;

    // Port 1 inputs latched at the rising edge
    reg               csb1_reg;
    reg        [9:0]  addr1_reg;

    integer byte_index;

    always @(posedge clk0) begin
        csb0_reg   <= csb0;
        web0_reg   <= web0;
        wmask0_reg <= wmask0;
        addr0_reg  <= addr0;
        din0_reg   <= din0;
    end

    always @(posedge clk1) begin
        csb1_reg  <= csb1;
        addr1_reg <= addr1;
    end

    // Write done and read data given after the falling edge
    always @(negedge clk0) begin
        if (csb0_reg == 1'b0) begin
            if (web0_reg == 1'b0) begin
                for (byte_index = 0; byte_index < 1; byte_index = byte_index + 1) begin
                    if (wmask0_reg[byte_index]) begin
                        memory[addr0_reg][byte_index * 8 +: 8] <= din0_reg[byte_index * 8 +: 8];
                    end
                end
            end else begin
                dout0 <= memory[addr0_reg];
            end
        end
    end

    always @(negedge clk1) begin
        if (csb1_reg == 1'b0) begin
            dout1 <= memory[addr1_reg];
        end
    end

endmodule
