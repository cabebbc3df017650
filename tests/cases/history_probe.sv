// ------------------------------------------------------------------
// history_probe.sv: largest unread history per channel
// ------------------------------------------------------------------

module history_probe (
    input logic        clk,
    input logic        rst_n,
    input logic [31:0] hist_written,
    input logic [31:0] window_next
);

    int occupancy_max [8];
    logic [3:0] occupancy [8];

    always_comb begin
        for (int channel = 0; channel < 8; channel++) begin
            occupancy[channel] = hist_written[4*channel +: 4] - window_next[4*channel +: 4];
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int channel = 0; channel < 8; channel++) begin
                // 9 to 15 stand for a next window ahead of the writes
                if (occupancy[channel] <= 4'd8 && int'(occupancy[channel]) > occupancy_max[channel]) begin
                    occupancy_max[channel] = int'(occupancy[channel]);
                end
            end
        end
    end

    final begin
        $display("PROBE history_occupancy_max %0d %0d %0d %0d %0d %0d %0d %0d",
                 occupancy_max[0], occupancy_max[1], occupancy_max[2], occupancy_max[3],
                 occupancy_max[4], occupancy_max[5], occupancy_max[6], occupancy_max[7]);
    end

endmodule

bind msd_slot_sequencer history_probe u_history_probe (
    .clk          (clk),
    .rst_n        (rst_n),
    .hist_written (hist_written),
    .window_next  (window_next)
);
