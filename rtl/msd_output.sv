// ------------------------------------------------------------------
// msd_output.sv: soft-decision rings and FIFO to clk_fs
// ------------------------------------------------------------------

module msd_output (
    input  logic       clk_g3,
    input  logic       clk_g4,
    input  logic       clk_fs,
    input  logic       rst_n,
    input  logic       fs_rst_n,
    input  logic       fifo_write_rst_n,
    input  logic       core_rst_n,
    input  logic       scan_mode,

    input  logic       dec_valid,
    input  logic [2:0] dec_channel,
    input  logic [7:0] dec_soft,
    input  logic [7:0] chan_clear,
    input  logic       fs_ready,

    output logic       fs_valid,
    output logic [2:0] fs_channel,
    output logic [7:0] fs_soft,
    output logic [7:0] out_overflow,
    output logic       out_busy,
    output logic       fifo_flushed
);

    // Ring pointers carry a wrap bit above the 7-bit index
    logic [7:0][7:0] write_pointer;
    logic [7:0][7:0] read_pointer;
    logic [7:0]      ring_full;
    logic [7:0]      ring_ready;

    always_comb begin
        for (int channel = 0; channel < 8; channel++) begin
            ring_full[channel]  = (write_pointer[channel] - read_pointer[channel]) == 8'd128;
            ring_ready[channel] = (write_pointer[channel] != read_pointer[channel]);
        end
    end

    // ------------------------------------------------------------------
    // Ring write (G3)
    // ------------------------------------------------------------------

    logic store;

    assign store = dec_valid && !chan_clear[dec_channel] && !ring_full[dec_channel];

    always_comb begin
        out_overflow = '0;
        if (dec_valid && !chan_clear[dec_channel] && ring_full[dec_channel]) begin
            out_overflow[dec_channel] = 1'b1;
        end
    end

    always_ff @(posedge clk_g3 or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else begin
            for (int channel = 0; channel < 8; channel++) begin
                if (chan_clear[channel]) begin
                    write_pointer[channel] <= '0;
                end else if (store && dec_channel == 3'(channel)) begin
                    write_pointer[channel] <= write_pointer[channel] + 8'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Ring read (G4)
    // ------------------------------------------------------------------

    logic       stage1_valid;
    logic [2:0] stage1_channel;
    logic       stage2_valid;
    logic [2:0] stage2_channel;
    logic [2:0] last_channel;
    logic [3:0] fifo_level;
    logic [3:0] fifo_committed;
    logic       pick_found;
    logic [2:0] pick_channel;
    logic       issue;

    // Round robin from the channel after the last one served
    always_comb begin
        pick_found   = 1'b0;
        pick_channel = last_channel;
        for (int offset = 1; offset <= 8; offset++) begin
            if (!pick_found && ring_ready[3'(last_channel + 3'(offset))]) begin
                pick_found   = 1'b1;
                pick_channel = 3'(last_channel + 3'(offset));
            end
        end
    end

    // Reads in flight count against the FIFO space
    assign fifo_committed = fifo_level + 4'(stage1_valid) + 4'(stage2_valid);
    assign issue          = pick_found && fifo_write_rst_n && (fifo_committed < 4'd8);

    always_ff @(posedge clk_g4 or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer   <= '0;
            last_channel   <= 3'd7;
            stage1_valid   <= 1'b0;
            stage1_channel <= '0;
        end else begin
            for (int channel = 0; channel < 8; channel++) begin
                if (chan_clear[channel]) begin
                    read_pointer[channel] <= '0;
                end else if (issue && pick_channel == 3'(channel)) begin
                    read_pointer[channel] <= read_pointer[channel] + 8'd1;
                end
            end

            if (issue) begin
                last_channel <= pick_channel;
            end

            stage1_valid   <= issue && !chan_clear[pick_channel];
            stage1_channel <= pick_channel;
        end
    end

    // The second stage drives the FIFO's write side, whose flops the core
    // reset does not clear, so it is reset on the clock edge. The reset
    // tree's clear then reaches no flop of the write side between edges.
    always_ff @(posedge clk_g4) begin
        if (!rst_n) begin
            stage2_valid   <= 1'b0;
            stage2_channel <= '0;
        end else begin
            stage2_valid   <= stage1_valid && !chan_clear[stage1_channel];
            stage2_channel <= stage1_channel;
        end
    end

    logic [7:0] ring_data;

    msd_sram_1024x8 u_soft_ring (
        .wr_clk    (clk_g3),
        .wr_en     (store),
        .wr_addr   ({dec_channel, write_pointer[dec_channel][6:0]}),
        .wr_data   (dec_soft),
        .rd_clk    (clk_g4),
        .rd_rst_n  (rst_n),
        .rd_en     (issue),
        .rd_addr   ({pick_channel, read_pointer[pick_channel][6:0]}),
        .rd_data   (ring_data),
        .scan_mode (scan_mode)
    );

    assign out_busy = (|ring_ready) | stage1_valid | stage2_valid;

    // ------------------------------------------------------------------
    // FIFO to clk_fs
    // ------------------------------------------------------------------

    logic        core_active;
    logic        push;
    logic [10:0] fifo_data;

    assign push = stage2_valid && !chan_clear[stage2_channel];

    // Starts as running, so that a word written just after an rst_fs_n
    // release is never flushed
    msd_sync #(
        .RESET_VALUE (1'b1)
    ) u_core_sync (
        .clk      (clk_fs),
        .rst_n    (fs_rst_n),
        .data_in  (core_rst_n),
        .data_out (core_active)
    );

    msd_async_fifo #(
        .WIDTH (11)
    ) u_fifo (
        .write_clk   (clk_g4),
        .write_rst_n (fifo_write_rst_n),
        .push        (push),
        .push_data   ({stage2_channel, ring_data}),
        .write_level (fifo_level),
        .read_clk    (clk_fs),
        .read_rst_n  (fs_rst_n),
        .flush       (!core_active),
        .flushed     (fifo_flushed),
        .out_valid   (fs_valid),
        .out_data    (fifo_data),
        .out_ready   (fs_ready)
    );

    assign fs_channel = fifo_data[10:8];
    assign fs_soft    = fifo_data[7:0];

endmodule
