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

// Rotation products are split at bit LOW_WIDTH of the coefficient, as in
// the mixer, and the sum stage adds the four partial products.
localparam LOW_WIDTH    = MIXER_WIDTH / 2;
localparam HIGH_WIDTH   = MIXER_WIDTH - LOW_WIDTH;
localparam LOW_PRODUCT  = SAMPLE_WIDTH + LOW_WIDTH + 1;
localparam HIGH_PRODUCT = SAMPLE_WIDTH + HIGH_WIDTH;
localparam SUM_WIDTH    = SAMPLE_WIDTH + MIXER_WIDTH + 1;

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
reg [MIXER_WIDTH-1:0]           cos_value;
reg [MIXER_WIDTH-1:0]           sin_value;
reg                             operand_valid;
reg                             operand_first;
reg                             operand_last;
reg signed [SAMPLE_WIDTH-1:0]   sample_real;
reg signed [SAMPLE_WIDTH-1:0]   sample_imag;
reg                             product_valid;
reg                             product_first;
reg                             product_last;
reg signed [LOW_PRODUCT-1:0]    rc_low;
reg signed [HIGH_PRODUCT-1:0]   rc_high;
reg signed [LOW_PRODUCT-1:0]    is_low;
reg signed [HIGH_PRODUCT-1:0]   is_high;
reg signed [LOW_PRODUCT-1:0]    ic_low;
reg signed [HIGH_PRODUCT-1:0]   ic_high;
reg signed [LOW_PRODUCT-1:0]    rs_low;
reg signed [HIGH_PRODUCT-1:0]   rs_high;
reg                             sum_valid;
reg                             sum_first;
reg                             sum_last;
reg [ROTATED_WIDTH-1:0]         plus_sum_real;
reg [ROTATED_WIDTH-1:0]         plus_sum_imag;
reg [ROTATED_WIDTH-1:0]         minus_sum_real;
reg [ROTATED_WIDTH-1:0]         minus_sum_imag;

wire [9:0]                      cos_angle;
wire [TABLE_WIDTH-1:0]          cos_entry;
wire                            cos_sign;
wire [TABLE_WIDTH-1:0]          sin_entry;
wire signed [LOW_WIDTH:0]       cos_low;
wire signed [HIGH_WIDTH-1:0]    cos_high;
wire signed [LOW_WIDTH:0]       sin_low;
wire signed [HIGH_WIDTH-1:0]    sin_high;
// Angles below pi have a positive sine, and only the bits kept after the
// shift by MIXER_WIDTH - 1 are used
// verilator lint_off UNUSEDSIGNAL
wire                            sin_sign;
wire [SUM_WIDTH-1:0]            full_plus_real;
wire [SUM_WIDTH-1:0]            full_plus_imag;
wire [SUM_WIDTH-1:0]            full_minus_real;
wire [SUM_WIDTH-1:0]            full_minus_imag;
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
        operand_valid <= 1'b0;
        operand_first <= 1'b0;
        operand_last  <= 1'b0;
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
        operand_valid <= coef_valid;
        operand_first <= coef_first;
        operand_last  <= coef_last;
        product_valid <= operand_valid;
        product_first <= operand_first;
        product_last  <= operand_last;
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
    .magnitude (cos_entry),
    .negative  (cos_sign)
);

feu_sine_table u_sin_table (
    .angle     ({1'b0, rotation_index}),
    .magnitude (sin_entry),
    .negative  (sin_sign)
);

// Coefficients
always @(posedge clk) begin
    if (index_valid) begin
        cos_magnitude <= cos_entry;
        cos_negative  <= cos_sign;
        sin_magnitude <= sin_entry;
    end
end

always @(posedge clk) begin
    if (coef_valid) begin
        cos_value <= cos_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
        sin_value <= {1'b0, sin_magnitude};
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

// Rotation operands. A local copy of the mixer output drives the eight
// partial products, and the coefficients take a cycle for the negation.
always @(posedge clk) begin
    if (coef_valid) begin
        sample_real <= mix_real;
        sample_imag <= mix_imag;
    end
end

// Rotation partial products
assign cos_low     = {1'b0, cos_value[LOW_WIDTH-1:0]};
assign cos_high    = cos_value[MIXER_WIDTH-1:LOW_WIDTH];
assign sin_low     = {1'b0, sin_value[LOW_WIDTH-1:0]};
assign sin_high    = sin_value[MIXER_WIDTH-1:LOW_WIDTH];

always @(posedge clk) begin
    if (operand_valid) begin
        rc_low  <= sample_real * cos_low;
        rc_high <= sample_real * cos_high;
        is_low  <= sample_imag * sin_low;
        is_high <= sample_imag * sin_high;
        ic_low  <= sample_imag * cos_low;
        ic_high <= sample_imag * cos_high;
        rs_low  <= sample_real * sin_low;
        rs_high <= sample_real * sin_high;
    end
end

// Partial products aligned and sign-extended for the sum
function [SUM_WIDTH-1:0] high_term;
    input [HIGH_PRODUCT-1:0] product;
    begin
        high_term = {{(SUM_WIDTH-HIGH_PRODUCT-LOW_WIDTH){product[HIGH_PRODUCT-1]}}, product, {LOW_WIDTH{1'b0}}};
    end
endfunction

function [SUM_WIDTH-1:0] low_term;
    input [LOW_PRODUCT-1:0] product;
    begin
        low_term = {{(SUM_WIDTH-LOW_PRODUCT){product[LOW_PRODUCT-1]}}, product};
    end
endfunction

// Half-bin sums
assign full_plus_real  = high_term(rc_high) + low_term(rc_low) + high_term(is_high) + low_term(is_low);
assign full_plus_imag  = high_term(ic_high) + low_term(ic_low) - high_term(rs_high) - low_term(rs_low);
assign full_minus_real = high_term(rc_high) + low_term(rc_low) - high_term(is_high) - low_term(is_low);
assign full_minus_imag = high_term(ic_high) + low_term(ic_low) + high_term(rs_high) + low_term(rs_low);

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
