// ------------------------------------------------------------------
// msd_cfg_port.sv: register port handshake, clk_cfg side
// ------------------------------------------------------------------

module msd_cfg_port (
    input  logic        clk,
    input  logic        rst_n,

    // Host
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    // Core side
    output logic        port_request,
    output logic        port_write,
    output logic [7:0]  port_addr,
    output logic [31:0] port_wdata,
    input  logic        core_ack,
    input  logic [31:0] core_rdata
);

    typedef enum logic [1:0] {
        PORT_IDLE,
        PORT_WAIT_ACK,
        PORT_WAIT_DROP
    } port_state_t;

    port_state_t state;
    logic        ack_sync;

    msd_sync u_ack_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (core_ack),
        .data_out (ack_sync)
    );

    // Request fields
    // These hold through a reset of this domain so that the core side
    // never sees a write change under it.
    always_ff @(posedge clk) begin
        if (state == PORT_IDLE && cfg_req && !ack_sync) begin
            port_write <= cfg_write;
            port_addr  <= cfg_addr;
            port_wdata <= cfg_wdata;
        end
    end

    // Four-phase handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= PORT_IDLE;
            port_request <= 1'b0;
            cfg_ack      <= 1'b0;
            cfg_rdata    <= '0;
        end else begin
            case (state)
                PORT_IDLE: begin
                    if (cfg_req && !ack_sync) begin
                        port_request <= 1'b1;
                        state        <= PORT_WAIT_ACK;
                    end
                end

                PORT_WAIT_ACK: begin
                    if (ack_sync) begin
                        port_request <= 1'b0;
                        cfg_ack      <= 1'b1;
                        cfg_rdata    <= port_write ? '0 : core_rdata;
                        state        <= PORT_WAIT_DROP;
                    end
                end

                PORT_WAIT_DROP: begin
                    if (!cfg_req && !ack_sync) begin
                        cfg_ack   <= 1'b0;
                        cfg_rdata <= '0;
                        state     <= PORT_IDLE;
                    end
                end

                default: begin
                    state <= PORT_IDLE;
                end
            endcase
        end
    end

endmodule
