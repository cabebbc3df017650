// ------------------------------------------------------------------
// queue_probe.sv: pipe 1 use and queue depth of the derivative
// ------------------------------------------------------------------

module queue_probe (
    input logic       clk,
    input logic       rst_n,
    input logic [7:0] chan_clear,
    input logic       enter0,
    input logic [2:0] enter0_channel,
    input logic       enter1,
    input logic [2:0] enter1_channel,
    input logic [2:0] count
);

    int both_entered    = 0;
    int depth_max       = 0;
    int cleared_entered = 0;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            if (enter0 && enter1) begin
                both_entered = both_entered + 1;
            end
            if (int'(count) > depth_max) begin
                depth_max = int'(count);
            end
            if ((enter0 && chan_clear[enter0_channel]) || (enter1 && chan_clear[enter1_channel])) begin
                cleared_entered = cleared_entered + 1;
            end
        end
    end

    final begin
        $display("PROBE queue %m two_entered %0d depth_max %0d cleared_entering %0d",
                 both_entered, depth_max, cleared_entered);
    end

endmodule

module pipe_probe (
    input logic clk,
    input logic rst_n,
    input logic valid0,
    input logic valid1
);

    int pipe0_outputs = 0;
    int pipe1_outputs = 0;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            pipe0_outputs = pipe0_outputs + int'(valid0);
            pipe1_outputs = pipe1_outputs + int'(valid1);
        end
    end

    final begin
        $display("PROBE pipes pipe0 %0d pipe1 %0d", pipe0_outputs, pipe1_outputs);
    end

endmodule

bind msd_queue_x8 queue_probe u_queue_probe (
    .clk            (clk),
    .rst_n          (rst_n),
    .chan_clear     (chan_clear),
    .enter0         (enter0),
    .enter0_channel (enter0_channel),
    .enter1         (enter1),
    .enter1_channel (enter1_channel),
    .count          (count)
);

bind msd_interpolator_x8 pipe_probe u_pipe_probe (
    .clk    (clk),
    .rst_n  (rst_n),
    .valid0 (interp0_valid),
    .valid1 (interp1_valid)
);
