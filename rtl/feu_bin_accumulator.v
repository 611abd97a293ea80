// ------------------------------------------------------------------
// feu_bin_accumulator.v: half-bin rotation and three bin accumulators
// ------------------------------------------------------------------

module feu_bin_accumulator (
    clk,
    reset,
    cancel_mode,
    table_valid,
    table_first,
    table_last,
    mix_real,
    mix_imag,
    zero_real,
    zero_imag,
    plus_real,
    plus_imag,
    minus_real,
    minus_imag,
    zero_done,
    done
);

`include "feu_params.vh"

localparam PRODUCT_WIDTH = SAMPLE_WIDTH + MIXER_WIDTH;

input  wire                    clk;
input  wire                    reset;
input  wire                    cancel_mode;
input  wire                    table_valid;
input  wire                    table_first;
input  wire                    table_last;
input  wire [SAMPLE_WIDTH-1:0] mix_real;
input  wire [SAMPLE_WIDTH-1:0] mix_imag;
output reg  [ACC_WIDTH-1:0]    zero_real;
output reg  [ACC_WIDTH-1:0]    zero_imag;
output reg  [ACC_WIDTH-1:0]    plus_real;
output reg  [ACC_WIDTH-1:0]    plus_imag;
output reg  [ACC_WIDTH-1:0]    minus_real;
output reg  [ACC_WIDTH-1:0]    minus_imag;
output reg                     zero_done;
output reg                     done;

reg                             index_valid;
reg                             index_first;
reg                             index_last;
reg [8:0]                       rotation_index;
reg                             coef_valid;
reg                             coef_first;
reg                             coef_last;
reg [TABLE_WIDTH-1:0]           cos_magnitude;
reg                             cos_negative;
reg [TABLE_WIDTH-1:0]           sin_magnitude;
reg                             product_valid;
reg                             product_first;
reg                             product_last;
reg                             product_cos_negative;
reg signed [PRODUCT_WIDTH-1:0]  product_rc;
reg signed [PRODUCT_WIDTH-1:0]  product_is;
reg signed [PRODUCT_WIDTH-1:0]  product_ic;
reg signed [PRODUCT_WIDTH-1:0]  product_rs;
reg                             sum_valid;
reg                             sum_first;
reg                             sum_last;
reg [ROTATED_WIDTH-1:0]         plus_sum_real;
reg [ROTATED_WIDTH-1:0]         plus_sum_imag;
reg [ROTATED_WIDTH-1:0]         minus_sum_real;
reg [ROTATED_WIDTH-1:0]         minus_sum_imag;

wire [9:0]                      cos_angle;
wire [TABLE_WIDTH-1:0]          cos_value;
wire                            cos_sign;
wire [TABLE_WIDTH-1:0]          sin_value;
wire [PRODUCT_WIDTH:0]          term_rc;
wire [PRODUCT_WIDTH:0]          term_ic;
wire [PRODUCT_WIDTH:0]          add_is;
wire [PRODUCT_WIDTH:0]          add_rs;
wire [1:0]                      carry_add;
wire [1:0]                      carry_subtract;
// Angles below pi have a positive sine, and only the bits kept after the
// shift by MIXER_WIDTH - 1 are used
// verilator lint_off UNUSEDSIGNAL
wire                            sin_sign;
wire [PRODUCT_WIDTH:0]          full_plus_real;
wire [PRODUCT_WIDTH:0]          full_plus_imag;
wire [PRODUCT_WIDTH:0]          full_minus_real;
wire [PRODUCT_WIDTH:0]          full_minus_imag;
// verilator lint_on UNUSEDSIGNAL

// Tokens
always @(posedge clk) begin
    if (reset) begin
        index_valid   <= 1'b0;
        index_first   <= 1'b0;
        index_last    <= 1'b0;
        coef_valid    <= 1'b0;
        coef_first    <= 1'b0;
        coef_last     <= 1'b0;
        product_valid <= 1'b0;
        product_first <= 1'b0;
        product_last  <= 1'b0;
        sum_valid     <= 1'b0;
        sum_first     <= 1'b0;
        sum_last      <= 1'b0;
        zero_done     <= 1'b0;
        done          <= 1'b0;
    end else begin
        index_valid   <= table_valid & ~cancel_mode;
        index_first   <= table_first & ~cancel_mode;
        index_last    <= table_last & ~cancel_mode;
        coef_valid    <= index_valid;
        coef_first    <= index_first;
        coef_last     <= index_last;
        product_valid <= coef_valid;
        product_first <= coef_first;
        product_last  <= coef_last;
        sum_valid     <= product_valid;
        sum_first     <= product_first;
        sum_last      <= product_last;
        zero_done     <= coef_last;
        done          <= sum_last;
    end
end

// Rotation angle pi * n / 512
always @(posedge clk) begin
    if (table_valid & ~cancel_mode) begin
        if (table_first)
            rotation_index <= 9'd0;
        else
            rotation_index <= rotation_index + 9'd1;
    end
end

assign cos_angle = {1'b0, rotation_index} + 10'd256;

feu_sine_table u_cos_table (
    .angle     (cos_angle),
    .magnitude (cos_value),
    .negative  (cos_sign)
);

feu_sine_table u_sin_table (
    .angle     ({1'b0, rotation_index}),
    .magnitude (sin_value),
    .negative  (sin_sign)
);

always @(posedge clk) begin
    if (index_valid) begin
        cos_magnitude <= cos_value;
        cos_negative  <= cos_sign;
        sin_magnitude <= sin_value;
    end
end

// Zero bin
always @(posedge clk) begin
    if (coef_valid) begin
        if (coef_first) begin
            zero_real <= {{(ACC_WIDTH-SAMPLE_WIDTH){mix_real[SAMPLE_WIDTH-1]}}, mix_real};
            zero_imag <= {{(ACC_WIDTH-SAMPLE_WIDTH){mix_imag[SAMPLE_WIDTH-1]}}, mix_imag};
        end else begin
            zero_real <= zero_real + {{(ACC_WIDTH-SAMPLE_WIDTH){mix_real[SAMPLE_WIDTH-1]}}, mix_real};
            zero_imag <= zero_imag + {{(ACC_WIDTH-SAMPLE_WIDTH){mix_imag[SAMPLE_WIDTH-1]}}, mix_imag};
        end
    end
end

// Rotation products
always @(posedge clk) begin
    if (coef_valid) begin
        product_rc           <= $signed(mix_real) * $signed({1'b0, cos_magnitude});
        product_is           <= $signed(mix_imag) * $signed({1'b0, sin_magnitude});
        product_ic           <= $signed(mix_imag) * $signed({1'b0, cos_magnitude});
        product_rs           <= $signed(mix_real) * $signed({1'b0, sin_magnitude});
        product_cos_negative <= cos_negative;
    end
end

// Half-bin sums, with negated terms as ones' complement plus a carry
assign term_rc        = {product_rc[PRODUCT_WIDTH-1], product_rc} ^ {(PRODUCT_WIDTH+1){product_cos_negative}};
assign term_ic        = {product_ic[PRODUCT_WIDTH-1], product_ic} ^ {(PRODUCT_WIDTH+1){product_cos_negative}};
assign add_is         = {product_is[PRODUCT_WIDTH-1], product_is};
assign add_rs         = {product_rs[PRODUCT_WIDTH-1], product_rs};
assign carry_add      = {1'b0, product_cos_negative};
assign carry_subtract = {product_cos_negative, ~product_cos_negative};

assign full_plus_real  = term_rc + add_is + {{(PRODUCT_WIDTH-1){1'b0}}, carry_add};
assign full_plus_imag  = term_ic + ~add_rs + {{(PRODUCT_WIDTH-1){1'b0}}, carry_subtract};
assign full_minus_real = term_rc + ~add_is + {{(PRODUCT_WIDTH-1){1'b0}}, carry_subtract};
assign full_minus_imag = term_ic + add_rs + {{(PRODUCT_WIDTH-1){1'b0}}, carry_add};

always @(posedge clk) begin
    if (product_valid) begin
        plus_sum_real  <= full_plus_real[MIXER_WIDTH+15:MIXER_WIDTH-1];
        plus_sum_imag  <= full_plus_imag[MIXER_WIDTH+15:MIXER_WIDTH-1];
        minus_sum_real <= full_minus_real[MIXER_WIDTH+15:MIXER_WIDTH-1];
        minus_sum_imag <= full_minus_imag[MIXER_WIDTH+15:MIXER_WIDTH-1];
    end
end

// Half-bin accumulators
always @(posedge clk) begin
    if (sum_valid) begin
        if (sum_first) begin
            plus_real  <= {{(ACC_WIDTH-ROTATED_WIDTH){plus_sum_real[ROTATED_WIDTH-1]}}, plus_sum_real};
            plus_imag  <= {{(ACC_WIDTH-ROTATED_WIDTH){plus_sum_imag[ROTATED_WIDTH-1]}}, plus_sum_imag};
            minus_real <= {{(ACC_WIDTH-ROTATED_WIDTH){minus_sum_real[ROTATED_WIDTH-1]}}, minus_sum_real};
            minus_imag <= {{(ACC_WIDTH-ROTATED_WIDTH){minus_sum_imag[ROTATED_WIDTH-1]}}, minus_sum_imag};
        end else begin
            plus_real  <= plus_real + {{(ACC_WIDTH-ROTATED_WIDTH){plus_sum_real[ROTATED_WIDTH-1]}}, plus_sum_real};
            plus_imag  <= plus_imag + {{(ACC_WIDTH-ROTATED_WIDTH){plus_sum_imag[ROTATED_WIDTH-1]}}, plus_sum_imag};
            minus_real <= minus_real + {{(ACC_WIDTH-ROTATED_WIDTH){minus_sum_real[ROTATED_WIDTH-1]}}, minus_sum_real};
            minus_imag <= minus_imag + {{(ACC_WIDTH-ROTATED_WIDTH){minus_sum_imag[ROTATED_WIDTH-1]}}, minus_sum_imag};
        end
    end
end

endmodule
