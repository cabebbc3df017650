// ------------------------------------------------------------------
// power_up_tb.sv: west port's valid flag from the first edge of power-up
// ------------------------------------------------------------------

// Every reset is low from time 0 and every flop starts unknown, which
// stands for any start value. The interface, section 8: frq_valid is
// low while rst_core_n is low, whatever the core reset synchronizer
// starts from. The flag is judged half a nanosecond after each clk_core
// edge, as a receiver on clk_core would take it, from the first edge on,
// and after the release until the block has run idle for a while.

`timescale 1ns/1ps

module power_up_tb #(
    parameter int LANES = 4
);

    localparam real CORE_PERIOD  = 11.111;
    localparam real FS_PERIOD    = 20.0;
    localparam real CFG_PERIOD   = 40.0;
    localparam real SAMPLE_DELAY = 0.5;
    localparam int  RESET_CYCLES = 6;
    localparam int  RUN_CYCLES   = 200;
    localparam int  REPORT_LIMIT = 10;

    // ------------------------------------------------------------------
    // Ports and device
    // ------------------------------------------------------------------

    logic        clk_core = 1'b0;
    logic        rst_core_n;
    logic        smp_valid;
    logic [2:0]  smp_channel;
    logic [11:0] smp_i;
    logic [11:0] smp_q;
    logic        frq_valid;
    logic [2:0]  frq_channel;
    logic [17:0] frq_word;
    logic        clk_fs = 1'b0;
    logic        rst_fs_n;
    logic        fs_valid;
    logic [2:0]  fs_channel;
    logic [7:0]  fs_soft;
    logic        fs_ready;
    logic        clk_cfg = 1'b0;
    logic        rst_cfg_n;
    logic        cfg_req;
    logic        cfg_write;
    logic [7:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        scan_clk;
    logic        scan_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    fleurance_msd #(
        .LANES (LANES)
    ) dut (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .smp_valid   (smp_valid),
        .smp_channel (smp_channel),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .frq_valid   (frq_valid),
        .frq_channel (frq_channel),
        .frq_word    (frq_word),
        .clk_fs      (clk_fs),
        .rst_fs_n    (rst_fs_n),
        .fs_valid    (fs_valid),
        .fs_channel  (fs_channel),
        .fs_soft     (fs_soft),
        .fs_ready    (fs_ready),
        .clk_cfg     (clk_cfg),
        .rst_cfg_n   (rst_cfg_n),
        .cfg_req     (cfg_req),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack),
        .cfg_rdata   (cfg_rdata),
        .scan_clk    (scan_clk),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------
    // Clocks, first rising edges half a period after time 0
    // ------------------------------------------------------------------

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    always #(FS_PERIOD / 2.0)   clk_fs   = ~clk_fs;
    always #(CFG_PERIOD / 2.0)  clk_cfg  = ~clk_cfg;

    // ------------------------------------------------------------------
    // Valid flag after each clk_core edge
    // ------------------------------------------------------------------

    bit checking = 0;
    int edges    = 0;
    int samples  = 0;
    int failures = 0;

    always @(posedge clk_core) begin
        edges++;
        if (checking) begin
            #(SAMPLE_DELAY);
            samples++;
            if (frq_valid !== 1'b0) begin
                failures++;
                if (failures <= REPORT_LIMIT) begin
                    $display("power_up: frq_valid is %b at %0.3f ns, clk_core edge %0d, rst_core_n %b",
                             frq_valid, $realtime, edges, rst_core_n);
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        rst_core_n  = 1'b0;
        rst_fs_n    = 1'b0;
        rst_cfg_n   = 1'b0;
        smp_valid   = 1'b0;
        smp_channel = '0;
        smp_i       = '0;
        smp_q       = '0;
        fs_ready    = 1'b1;
        cfg_req     = 1'b0;
        cfg_write   = 1'b0;
        cfg_addr    = '0;
        cfg_wdata   = '0;
        scan_clk    = 1'b0;
        scan_mode   = 1'b0;
        scan_en     = 1'b0;
        scan_in     = '0;
        checking    = 1;

        // The core reset synchronizer must start unknown, or the test
        // proves nothing
        #(1.0);
        if (!$isunknown(dut.rst_n)) begin
            failures++;
            $display("power_up: the core reset starts known, so the test proves nothing");
        end

        #(RESET_CYCLES * CFG_PERIOD);
        rst_cfg_n = 1'b1;
        #(3.7);
        rst_fs_n = 1'b1;
        #(5.1);
        rst_core_n = 1'b1;
        repeat (RUN_CYCLES) @(posedge clk_core);
        #(1.0);

        checking = 0;
        $display("power_up: %0d samples, %0d failures", samples, failures);
        if (failures) begin
            $error("power_up: frq_valid not low from the first clk_core edge");
        end else begin
            $display("power_up: pass");
        end
        $finish;
    end

endmodule
