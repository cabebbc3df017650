// ------------------------------------------------------------------
// reset_x_tb.sv: known outputs after power-up and reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb #(
    parameter int LANES = 4
);

    localparam real CORE_PERIOD  = 11.111;
    localparam real FS_PERIOD    = 20.0;
    localparam real CFG_PERIOD   = 40.0;
    localparam real POWER_UP     = 25.0;
    localparam int  RESET_CYCLES = 6;
    localparam int  RUN_CYCLES   = 400;
    localparam int  ACK_LIMIT    = 200;
    localparam int  REPORT_LIMIT = 10;

    localparam logic [31:0] CAPABILITY_VALUE = {16'h0000, 8'h01, 4'h8, 4'(LANES)};
    localparam logic [31:0] ENABLE_VALUE     = 32'h0000_00ff;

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
    // Clocks
    // ------------------------------------------------------------------

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    always #(FS_PERIOD / 2.0)   clk_fs   = ~clk_fs;
    always #(CFG_PERIOD / 2.0)  clk_cfg  = ~clk_cfg;

    // ------------------------------------------------------------------
    // Unknown outputs
    // ------------------------------------------------------------------

    bit checking = 0;
    int samples  = 0;
    int failures = 0;

    task automatic judge(input string name, input logic unknown);
        samples++;
        if (unknown) begin
            failures++;
            if (failures <= REPORT_LIMIT) begin
                $display("reset_x: %s is X or Z at %0.3f ns", name, $realtime);
            end
        end
    endtask

    // Each output is sampled away from the edges of its own clock
    always @(negedge clk_core) begin
        if (checking) begin
            judge("frq_valid", $isunknown(frq_valid));
            judge("frq_channel", $isunknown(frq_channel));
            judge("frq_word", $isunknown(frq_word));
            judge("scan_out", $isunknown(scan_out));
            judge("core reset", $isunknown(dut.rst_n));
            judge("gate enables", $isunknown(dut.gate_enable));
            judge("gated clocks", $isunknown({dut.clk_g1, dut.clk_g2, dut.clk_g3, dut.clk_g4}));
        end
    end

    always @(negedge clk_fs) begin
        if (checking) begin
            judge("fs_valid", $isunknown(fs_valid));
            judge("fs_channel", $isunknown(fs_channel));
            judge("fs_soft", $isunknown(fs_soft));
        end
    end

    always @(negedge clk_cfg) begin
        if (checking) begin
            judge("cfg_ack", $isunknown(cfg_ack));
            judge("cfg_rdata", $isunknown(cfg_rdata));
        end
    end

    // ------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------

    task automatic read_register(input logic [7:0] address, input logic [31:0] expected);
        int waited;

        @(posedge clk_cfg);
        cfg_addr  <= address;
        cfg_write <= 1'b0;
        cfg_req   <= 1'b1;
        waited = 0;
        while (cfg_ack !== 1'b1 && waited < ACK_LIMIT) begin
            @(posedge clk_cfg);
            waited++;
        end
        if (cfg_ack !== 1'b1) begin
            failures++;
            $display("reset_x: no acknowledge for a read of 0x%02h", address);
        end else if (cfg_rdata !== expected) begin
            failures++;
            $display("reset_x: read of 0x%02h gave %h, expected %h", address, cfg_rdata, expected);
        end
        cfg_req <= 1'b0;
        waited = 0;
        while (cfg_ack !== 1'b0 && waited < ACK_LIMIT) begin
            @(posedge clk_cfg);
            waited++;
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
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
        rst_core_n  = 1'b1;
        rst_fs_n    = 1'b1;
        rst_cfg_n   = 1'b1;

        // Power-up with the resets released, so that the flops are seen to
        // start unknown. Otherwise a simulator that starts from 0 would
        // pass the test without checking it.
        #(POWER_UP);
        if (!$isunknown(frq_valid) || !$isunknown(cfg_ack)) begin
            failures++;
            $display("reset_x: flops do not start unknown, so the test proves nothing");
        end

        // Resets asserted apart from every clock edge
        rst_core_n = 1'b0;
        #(1.3);
        rst_fs_n = 1'b0;
        #(2.9);
        rst_cfg_n = 1'b0;

        // Outputs are judged once every clock has seen four edges in reset
        #(4 * CFG_PERIOD);
        checking = 1;
        #((RESET_CYCLES - 4) * CFG_PERIOD);

        rst_cfg_n = 1'b1;
        #(3.7);
        rst_fs_n = 1'b1;
        #(5.1);
        rst_core_n = 1'b1;

        repeat (RUN_CYCLES / 2) @(posedge clk_core);
        read_register(8'h00, CAPABILITY_VALUE);
        read_register(8'h01, ENABLE_VALUE);
        repeat (RUN_CYCLES / 2) @(posedge clk_core);

        checking = 0;
        $display("reset_x: %0d samples, %0d failures", samples, failures);
        if (failures) begin
            $error("reset_x: outputs unknown after reset");
        end else begin
            $display("reset_x: pass");
        end
        $finish;
    end

endmodule
