// ------------------------------------------------------------------
// msd_rotate_const.sv: complex word rotation by a fixed angle
// ------------------------------------------------------------------

module msd_rotate_const #(
    parameter int ANGLE = 7
) (
    input  logic [31:0]        word,
    input  logic               mirror,
    output logic signed [16:0] rotated_re,
    output logic signed [16:0] rotated_im
);

    // ------------------------------------------------------------------
    // Constants, round(16384 * cos) and round(16384 * sin)
    // ------------------------------------------------------------------

    function automatic logic signed [15:0] cosine(int angle);
        case (angle)
            6, 14:   return -16'sd5063;
            7, 13:   return -16'sd9630;
            default: return 16'sd16384;
        endcase
    endfunction

    function automatic logic signed [15:0] sine(int angle);
        case (angle)
            6:       return 16'sd15582;
            7:       return 16'sd13255;
            13:      return -16'sd13255;
            14:      return -16'sd15582;
            default: return 16'sd0;
        endcase
    endfunction

    if (ANGLE != 6 && ANGLE != 7 && ANGLE != 13 && ANGLE != 14) begin : g_angle_check
        $error("msd_rotate_const: no constants for angle %0d", ANGLE);
    end

    localparam logic signed [15:0] COSINE = cosine(ANGLE);
    localparam logic signed [15:0] SINE   = sine(ANGLE);

    // ------------------------------------------------------------------
    // Products and sums
    // ------------------------------------------------------------------

    logic signed [15:0] word_re;
    logic signed [15:0] word_im;
    logic signed [31:0] re_cosine;
    logic signed [31:0] im_cosine;
    logic signed [31:0] re_sine;
    logic signed [31:0] im_sine;
    logic signed [31:0] sum_re;
    logic signed [31:0] sum_im;

    assign word_re = word[15:0];
    assign word_im = word[31:16];

    assign re_cosine = word_re * COSINE;
    assign im_cosine = word_im * COSINE;
    assign re_sine   = word_re * SINE;
    assign im_sine   = word_im * SINE;

    // Mirror turns the angle into 20 - ANGLE, the conjugate constant
    always_comb begin
        if (mirror) begin
            sum_re = re_cosine + im_sine;
            sum_im = im_cosine - re_sine;
        end else begin
            sum_re = re_cosine - im_sine;
            sum_im = im_cosine + re_sine;
        end
    end

    // Magnitude is kept, so the shifted result fits 17 bits
    assign rotated_re = sum_re[30:14];
    assign rotated_im = sum_im[30:14];

endmodule
