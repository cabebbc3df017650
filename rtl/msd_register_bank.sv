// ------------------------------------------------------------------
// msd_register_bank.sv: register map and handshake, core side
// ------------------------------------------------------------------

module msd_register_bank #(
    parameter int LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,

    // Handshake from the clk_cfg side
    input  logic         port_request,
    input  logic         port_write,
    input  logic [7:0]   port_addr,
    input  logic [31:0]  port_wdata,
    output logic         core_ack,
    output logic [31:0]  core_rdata,

    // Events
    input  logic [7:0]   ring_overflow,
    input  logic [7:0]   hist_overflow,
    input  logic [7:0]   out_overflow,

    // Read-only sources
    input  logic [511:0] coef_all,
    input  logic [143:0] freq_words,

    // Controls
    output logic [7:0]   chan_enable,
    output logic [7:0]   chan_clear,
    output logic [3:0]   loop_kf,
    output logic [3:0]   loop_kp,
    output logic [3:0]   loop_ki,
    output logic         coef_write,
    output logic [3:0]   coef_index,
    output logic [31:0]  coef_wdata,
    output logic         coef_gate_open,
    output logic         clear_gate_open
);

    // ------------------------------------------------------------------
    // Map
    // ------------------------------------------------------------------

    localparam logic [7:0]  ADDR_CAPABILITY     = 8'h00;
    localparam logic [7:0]  ADDR_CHANNEL_ENABLE = 8'h01;
    localparam logic [7:0]  ADDR_STATUS         = 8'h02;
    localparam logic [7:0]  ADDR_LOOP_GAIN      = 8'h03;

    localparam logic [3:0]  DEFAULT_KF          = 4'd6;
    localparam logic [3:0]  DEFAULT_KP          = 4'd2;
    localparam logic [3:0]  DEFAULT_KI          = 4'd8;
    localparam logic [7:0]  DEFAULT_ENABLE      = 8'hff;

    localparam logic [7:0]  REVISION            = 8'd1;
    localparam logic [3:0]  CHANNELS            = 4'd8;
    localparam logic [31:0] CAPABILITY          = {16'h0000, REVISION, CHANNELS, 4'(LANES)};

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_STROBE,
        ACCESS_FINISH
    } access_state_t;

    access_state_t state;
    logic          request_sync;
    logic [24:0]   status;
    logic [3:0]    access_index;
    logic [31:0]   access_wdata;

    msd_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (port_request),
        .data_out (request_sync)
    );

    // ------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------

    logic        start;
    logic        is_coef;
    logic        is_freq_word;
    logic        coef_allowed;
    logic [7:0]  enable_rising;
    logic [31:0] read_value;
    logic [17:0] freq_word;

    // The port fields have been stable for two edges when the request is seen
    assign start         = (state == ACCESS_IDLE) && request_sync && !core_ack;
    assign is_coef       = (port_addr[7:4] == 4'h1);
    assign is_freq_word  = (port_addr[7:3] == 5'b00100);
    assign coef_allowed  = (chan_enable == 8'h00);
    assign enable_rising = port_wdata[7:0] & ~chan_enable;
    assign freq_word     = freq_words[18 * port_addr[2:0] +: 18];

    always_comb begin
        read_value = '0;
        if (is_coef) begin
            read_value = coef_all[32 * port_addr[3:0] +: 32];
        end else if (is_freq_word) begin
            read_value = {{14{freq_word[17]}}, freq_word};
        end else begin
            case (port_addr)
                ADDR_CAPABILITY:     read_value = CAPABILITY;
                ADDR_CHANNEL_ENABLE: read_value = {24'h0, chan_enable};
                ADDR_STATUS:         read_value = {7'h0, status};
                ADDR_LOOP_GAIN:      read_value = {20'h0, loop_ki, loop_kp, loop_kf};
                default:             read_value = '0;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Write classes
    // ------------------------------------------------------------------

    logic write_enable_direct;
    logic write_enable_clear;
    logic write_status;
    logic write_loop_gain;
    logic write_coef;
    logic write_illegal;

    always_comb begin
        write_enable_direct = 1'b0;
        write_enable_clear  = 1'b0;
        write_status        = 1'b0;
        write_loop_gain     = 1'b0;
        write_coef          = 1'b0;
        write_illegal       = 1'b0;

        if (start && port_write) begin
            if (is_coef) begin
                write_coef    = coef_allowed;
                write_illegal = !coef_allowed;
            end else begin
                case (port_addr)
                    ADDR_CHANNEL_ENABLE: begin
                        write_enable_clear  = (enable_rising != 8'h00);
                        write_enable_direct = (enable_rising == 8'h00);
                    end
                    ADDR_STATUS:    write_status    = 1'b1;
                    ADDR_LOOP_GAIN: write_loop_gain = 1'b1;
                    default:        write_illegal   = 1'b1;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------

    // A write into a gated region opens the gate at the first edge, strobes
    // at the second and is taken by the region at the third, the first edge
    // that the gate passes.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= ACCESS_IDLE;
            core_ack        <= 1'b0;
            chan_enable     <= DEFAULT_ENABLE;
            loop_kf         <= DEFAULT_KF;
            loop_kp         <= DEFAULT_KP;
            loop_ki         <= DEFAULT_KI;
            coef_write      <= 1'b0;
            coef_gate_open  <= 1'b0;
            clear_gate_open <= 1'b0;
            access_index    <= '0;
            access_wdata    <= '0;
        end else begin
            if (core_ack && !request_sync) begin
                core_ack <= 1'b0;
            end

            case (state)
                ACCESS_IDLE: begin
                    if (start) begin
                        access_index <= port_addr[3:0];
                        access_wdata <= port_wdata;

                        if (write_enable_direct) begin
                            chan_enable <= port_wdata[7:0];
                        end

                        if (write_loop_gain) begin
                            loop_kf <= port_wdata[3:0];
                            loop_kp <= port_wdata[7:4];
                            loop_ki <= port_wdata[11:8];
                        end

                        if (write_coef) begin
                            coef_gate_open <= 1'b1;
                            state          <= ACCESS_STROBE;
                        end else if (write_enable_clear) begin
                            clear_gate_open <= 1'b1;
                            state           <= ACCESS_STROBE;
                        end else begin
                            core_ack <= 1'b1;
                        end
                    end
                end

                ACCESS_STROBE: begin
                    if (clear_gate_open) begin
                        chan_enable <= access_wdata[7:0];
                    end else begin
                        coef_write <= 1'b1;
                    end
                    state <= ACCESS_FINISH;
                end

                ACCESS_FINISH: begin
                    coef_write      <= 1'b0;
                    coef_gate_open  <= 1'b0;
                    clear_gate_open <= 1'b0;
                    core_ack        <= 1'b1;
                    state           <= ACCESS_IDLE;
                end

                default: begin
                    state <= ACCESS_IDLE;
                end
            endcase
        end
    end

    // Channel clears
    // They reach the FIFO's write side, whose flops the core reset does
    // not clear, so they are reset on the clock edge and never change
    // between edges.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chan_clear <= '0;
        end else if (state == ACCESS_STROBE && clear_gate_open) begin
            chan_clear <= access_wdata[7:0] & ~chan_enable;
        end else if (state == ACCESS_FINISH) begin
            chan_clear <= '0;
        end
    end

    // Read data is kept through a core reset, so that an acknowledge
    // already on its way to clk_cfg carries the value that was read
    always_ff @(posedge clk) begin
        if (start && !port_write) begin
            core_rdata <= read_value;
        end
    end

    assign coef_index = access_index;
    assign coef_wdata = access_wdata;

    // ------------------------------------------------------------------
    // Status flags
    // ------------------------------------------------------------------

    logic [24:0] status_clear;
    logic [24:0] status_events;

    assign status_clear  = write_status ? port_wdata[24:0] : '0;
    assign status_events = {write_illegal, out_overflow, hist_overflow, ring_overflow};

    // An event in the cycle of a clearing write wins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= '0;
        end else begin
            status <= (status & ~status_clear) | status_events;
        end
    end

endmodule
