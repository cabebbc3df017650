// ------------------------------------------------------------------
// msd_gate_control.sv: enable flops of the four regional gates
// ------------------------------------------------------------------

module msd_gate_control (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       fe_work,
    input  logic       fe_pipe_busy,
    input  logic       corr_busy,
    input  logic       hist_we,
    input  logic       lanes_work,
    input  logic       lanes_busy,
    input  logic       track_busy,
    input  logic       out_busy,
    input  logic       coef_gate_open,
    input  logic       clear_gate_open,
    output logic [3:0] gate_enable
);

    logic [3:0] enable_next;

    // Region requests
    always_comb begin
        enable_next[0] = fe_work | fe_pipe_busy;
        enable_next[1] = fe_pipe_busy | corr_busy | coef_gate_open;
        enable_next[2] = lanes_work | lanes_busy | hist_we;
        enable_next[3] = corr_busy | track_busy | out_busy | lanes_busy;

        if (clear_gate_open) begin
            enable_next = 4'b1111;
        end
    end

    // An enable set at edge t lets its gate pass edge t+1. The gates stay
    // open during reset, so that every region sees clock edges while its
    // reset is asserted, also in a simulator that starts from zero. The
    // reset is taken on the clock edge, so that the gates' latches never
    // see an enable change while they are closed.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gate_enable <= 4'b1111;
        end else begin
            gate_enable <= enable_next;
        end
    end

endmodule
