// ------------------------------------------------------------------
// scan_shift_tb.sv: shift through every chain of the netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real SCAN_PERIOD  = 40.0;
    localparam int  CHAINS       = 8;
    localparam int  CHECKED_BITS = 128;
    localparam int  REPORT_LIMIT = 4;

    // ------------------------------------------------------------------
    // Ports and device
    // ------------------------------------------------------------------

    logic        clk_core;
    logic        rst_core_n;
    logic        smp_valid;
    logic [2:0]  smp_channel;
    logic [11:0] smp_i;
    logic [11:0] smp_q;
    logic        frq_valid;
    logic [2:0]  frq_channel;
    logic [17:0] frq_word;
    logic        clk_fs;
    logic        rst_fs_n;
    logic        fs_valid;
    logic [2:0]  fs_channel;
    logic [7:0]  fs_soft;
    logic        fs_ready;
    logic        clk_cfg;
    logic        rst_cfg_n;
    logic        cfg_req;
    logic        cfg_write;
    logic [7:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        scan_clk = 1'b0;
    logic        scan_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    fleurance_msd dut (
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
    // Stimulus
    // ------------------------------------------------------------------

    // Bit shifted in at step index of every chain. A marker 1 at step 0
    // follows a fill of zeros and leads the pattern 0011 repeated, so
    // the first 1 at a chain's output gives its length.
    function automatic logic shift_bit(input int index);
        if (index < 0) begin
            return 1'b0;
        end
        if (index == 0) begin
            return 1'b1;
        end
        return ((index - 1) % 4) >= 2;
    endfunction

    always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

    // ------------------------------------------------------------------
    // Shift and check
    // ------------------------------------------------------------------

    int scan_flops;
    int bound;
    int length        [CHAINS];
    int unknown_count [CHAINS];
    int first_unknown [CHAINS];
    int data_errors   [CHAINS];
    int total_length;
    int failures;

    initial begin
        if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
            $fatal(1, "scan_shift: +scan_flops=N is needed");
        end

        // Chains far longer than an even share are found as missing a marker
        bound = 2 * ((scan_flops + CHAINS - 1) / CHAINS) + 16;

        clk_core    = 1'b0;
        clk_fs      = 1'b0;
        clk_cfg     = 1'b0;
        rst_core_n  = 1'b1;
        rst_fs_n    = 1'b1;
        rst_cfg_n   = 1'b1;
        smp_valid   = 1'b0;
        smp_channel = '0;
        smp_i       = '0;
        smp_q       = '0;
        fs_ready    = 1'b0;
        cfg_req     = 1'b0;
        cfg_write   = 1'b0;
        cfg_addr    = '0;
        cfg_wdata   = '0;
        scan_mode   = 1'b1;
        scan_en     = 1'b1;
        scan_in     = '0;

        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain]        = 0;
            unknown_count[chain] = 0;
            first_unknown[chain] = -1;
            data_errors[chain]   = 0;
        end

        // The output is read before each rising edge and the next bit is
        // applied at once, so out[step] = in[step - length]
        for (int step = -bound; step < bound + CHECKED_BITS; step++) begin
            @(negedge scan_clk);
            if (step >= 0) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    if (length[chain] == 0) begin
                        if (scan_out[chain] === 1'b1) begin
                            length[chain] = step;
                        end else if (scan_out[chain] !== 1'b0) begin
                            if (first_unknown[chain] < 0) begin
                                first_unknown[chain] = step;
                            end
                            unknown_count[chain]++;
                        end
                    end else if (step - length[chain] < CHECKED_BITS) begin
                        if (scan_out[chain] !== shift_bit(step - length[chain])) begin
                            if (data_errors[chain] < REPORT_LIMIT) begin
                                $display("scan_shift: chain %0d bit %0d after the marker is %b, expected %b",
                                         chain, step - length[chain], scan_out[chain],
                                         shift_bit(step - length[chain]));
                            end
                            data_errors[chain]++;
                        end
                    end
                end
            end
            scan_in = {CHAINS{shift_bit(step)}};
        end

        // ------------------------------------------------------------------
        // Verdict
        // ------------------------------------------------------------------

        failures     = 0;
        total_length = 0;
        $display("scan_shift: chain  length  unknown  data errors");
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_shift: %5d  %6d  %7d  %11d", chain, length[chain],
                     unknown_count[chain], data_errors[chain]);
            total_length += length[chain];
            if (length[chain] == 0) begin
                failures++;
                if (first_unknown[chain] >= 0) begin
                    $display("scan_shift: chain %0d broken, no marker within %0d shifts, unknown from shift %0d on",
                             chain, bound, first_unknown[chain]);
                end else begin
                    $display("scan_shift: chain %0d broken, no marker within %0d shifts", chain, bound);
                end
            end else if (unknown_count[chain] || data_errors[chain]) begin
                failures++;
                $display("scan_shift: chain %0d corrupts the data", chain);
            end
        end
        if (total_length != scan_flops) begin
            failures++;
            $display("scan_shift: chains hold %0d flops, the netlist %0d", total_length, scan_flops);
        end

        if (failures) begin
            $error("scan_shift: %0d chains or counts wrong", failures);
        end else begin
            $display("scan_shift: pass, %0d chains, %0d flops", CHAINS, total_length);
        end
        $finish;
    end

endmodule
