// ------------------------------------------------------------------
// msd_queue_x8.sv: four-entry queue, two in and one out
// ------------------------------------------------------------------

module msd_queue_x8 #(
    parameter int WIDTH = 18
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [7:0]       chan_clear,
    input  logic             enter0,
    input  logic [2:0]       enter0_channel,
    input  logic [WIDTH-1:0] enter0_data,
    input  logic             enter1,
    input  logic [2:0]       enter1_channel,
    input  logic [WIDTH-1:0] enter1_data,
    output logic             head_live,
    output logic [2:0]       head_channel,
    output logic [WIDTH-1:0] head_data,
    output logic             occupied
);

    // ==================================================================
    // Entries
    // ==================================================================

    logic [2:0]       count;
    logic [1:0]       read_slot;
    logic             live    [4];
    logic [2:0]       channel [4];
    logic [WIDTH-1:0] data    [4];

    logic             bypass;
    logic             store0;
    logic             store1;
    logic [1:0]       slot0;
    logic [1:0]       slot1;
    logic [2:0]       count_next;

    // With nothing stored, the first entry to arrive leaves at once
    assign bypass   = (count == 3'd0);
    assign occupied = ~bypass;
    assign store0   = enter0 & ~bypass;
    assign store1   = enter1 & (enter0 | ~bypass);

    // A full queue frees its head slot in the same cycle
    assign slot0      = read_slot + count[1:0];
    assign slot1      = slot0 + 2'(store0);
    assign count_next = count + 3'(store0) + 3'(store1) - 3'(occupied);

    // ==================================================================
    // Head
    // ==================================================================

    always_comb begin
        if (!bypass) begin
            head_channel = channel[read_slot];
            head_data    = data[read_slot];
        end else if (enter0) begin
            head_channel = enter0_channel;
            head_data    = enter0_data;
        end else begin
            head_channel = enter1_channel;
            head_data    = enter1_data;
        end
    end

    // A clear cancels the channel's entries, and the head of this cycle
    assign head_live = (occupied ? live[read_slot] : enter0 | enter1) & ~chan_clear[head_channel];

    // ==================================================================
    // Update
    // ==================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count     <= '0;
            read_slot <= '0;
            for (int slot = 0; slot < 4; slot++) begin
                live[slot]    <= 1'b0;
                channel[slot] <= '0;
                data[slot]    <= '0;
            end
        end else begin
            count     <= count_next;
            read_slot <= read_slot + 2'(occupied);
            for (int slot = 0; slot < 4; slot++) begin
                if (chan_clear[channel[slot]]) begin
                    live[slot] <= 1'b0;
                end
            end
            if (store0) begin
                live[slot0]    <= ~chan_clear[enter0_channel];
                channel[slot0] <= enter0_channel;
                data[slot0]    <= enter0_data;
            end
            if (store1) begin
                live[slot1]    <= ~chan_clear[enter1_channel];
                channel[slot1] <= enter1_channel;
                data[slot1]    <= enter1_data;
            end
        end
    end

    // The checks start at the first reset, because a simulator's random
    // start can break them before the reset has cleared the registers
    bit checks_armed = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end else begin
            checks_armed <= checks_armed;
        end
    end

    // Four entries cover the densest burst of symbol ends. The check starts
    // at the second edge, after the power-up values are gone.
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        1'b1 |=> (store0 && store1 |-> count < 3'd4));

endmodule
