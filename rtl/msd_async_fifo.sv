// ------------------------------------------------------------------
// msd_async_fifo.sv: eight-entry FIFO with Gray pointers
// ------------------------------------------------------------------

module msd_async_fifo #(
    parameter int WIDTH = 11
) (
    // Write side
    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    output logic [3:0]       write_level,

    // Read side
    input  logic             read_clk,
    input  logic             read_rst_n,
    input  logic             flush,
    output logic             flushed,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

    logic [WIDTH-1:0] entries [8];

    logic [3:0] write_binary;
    logic [3:0] write_gray;
    logic [3:0] write_gray_sync;
    logic [3:0] read_binary;
    logic [3:0] read_gray;
    logic [3:0] read_gray_sync;

    function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
        logic [3:0] binary;
        binary[3] = gray[3];
        for (int bit_index = 2; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
        end
        return binary;
    endfunction

    // ------------------------------------------------------------------
    // Pointer crossings
    // ------------------------------------------------------------------

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_sync
        msd_sync u_read_sync (
            .clk      (write_clk),
            .rst_n    (write_rst_n),
            .data_in  (read_gray[bit_index]),
            .data_out (read_gray_sync[bit_index])
        );

        msd_sync u_write_sync (
            .clk      (read_clk),
            .rst_n    (read_rst_n),
            .data_in  (write_gray[bit_index]),
            .data_out (write_gray_sync[bit_index])
        );
    end

    // ------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------

    logic [3:0] write_next;
    logic       write_accept;

    assign write_level  = write_binary - gray_to_binary(read_gray_sync);
    assign write_accept = push && (write_level < 4'd8);
    assign write_next   = write_binary + 4'd1;

    always_ff @(posedge write_clk) begin
        if (write_accept) begin
            entries[write_binary[2:0]] <= push_data;
        end
    end

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_accept) begin
            write_binary <= write_next;
            write_gray   <= write_next ^ (write_next >> 1);
        end
    end

    // ------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------

    logic [3:0] read_next;
    logic       read_empty;

    assign read_empty = (read_gray == write_gray_sync);
    assign read_next  = read_binary + 4'd1;

    // A flush moves the read pointer straight to the write pointer. The core
    // pushes nothing while it is held in reset, and its copy of the pointer
    // settles before the core is released.
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= '0;
            read_gray   <= '0;
            out_valid   <= 1'b0;
            out_data    <= '0;
            flushed     <= 1'b1;
        end else if (flush) begin
            read_binary <= gray_to_binary(write_gray_sync);
            read_gray   <= write_gray_sync;
            out_valid   <= 1'b0;
            flushed     <= read_empty;
        end else begin
            flushed <= 1'b0;
            if (!out_valid || out_ready) begin
                out_valid <= !read_empty;
                if (!read_empty) begin
                    out_data    <= entries[read_binary[2:0]];
                    read_binary <= read_next;
                    read_gray   <= read_next ^ (read_next >> 1);
                end
            end
        end
    end

endmodule
