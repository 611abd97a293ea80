// ------------------------------------------------------------------
// feu_mixer.v: complex mixer of samples and NCO output
// ------------------------------------------------------------------

module feu_mixer (
    clk,
    reset,
    cancel_mode,
    read_valid,
    read_data,
    amplitude_real,
    amplitude_imag,
    phase_valid,
    phase_odd,
    table_valid,
    table_first,
    table_last,
    table_odd,
    cos_value,
    sin_value,
    word,
    mix_valid,
    mix_first,
    mix_last,
    mix_odd,
    mix_real,
    mix_imag,
    tone_real,
    tone_imag
);

`include "feu_params.vh"

// Each product is split at bit LOW_WIDTH of the table value. The halves
// are registered, and the sum stage adds all four partial products.
localparam LOW_WIDTH    = MIXER_WIDTH / 2;
localparam HIGH_WIDTH   = MIXER_WIDTH - LOW_WIDTH;
localparam LOW_PRODUCT  = OPERAND_WIDTH + LOW_WIDTH + 1;
localparam HIGH_PRODUCT = OPERAND_WIDTH + HIGH_WIDTH;
localparam SUM_WIDTH    = OPERAND_WIDTH + MIXER_WIDTH + 1;

input  wire                     clk;
input  wire                     reset;
input  wire                     cancel_mode;
input  wire                     read_valid;
input  wire [WORD_WIDTH-1:0]    read_data;
input  wire [BIN_WIDTH-1:0]     amplitude_real;
input  wire [BIN_WIDTH-1:0]     amplitude_imag;
input  wire                     phase_valid;
input  wire                     phase_odd;
input  wire                     table_valid;
input  wire                     table_first;
input  wire                     table_last;
input  wire                     table_odd;
input  wire [MIXER_WIDTH-1:0]   cos_value;
input  wire [MIXER_WIDTH-1:0]   sin_value;
output reg  [WORD_WIDTH-1:0]    word;
output reg                      mix_valid;
output reg                      mix_first;
output reg                      mix_last;
output reg                      mix_odd;
output wire [SAMPLE_WIDTH-1:0]  mix_real;
output wire [SAMPLE_WIDTH-1:0]  mix_imag;
output wire [TONE_WIDTH-1:0]    tone_real;
output wire [TONE_WIDTH-1:0]    tone_imag;

reg                             read_pending;
reg signed [OPERAND_WIDTH-1:0]  sample_i;
reg signed [OPERAND_WIDTH-1:0]  sample_q;
reg                             product_valid;
reg                             product_first;
reg                             product_last;
reg                             product_odd;
reg signed [LOW_PRODUCT-1:0]    ic_low;
reg signed [HIGH_PRODUCT-1:0]   ic_high;
reg signed [LOW_PRODUCT-1:0]    qs_low;
reg signed [HIGH_PRODUCT-1:0]   qs_high;
reg signed [LOW_PRODUCT-1:0]    qc_low;
reg signed [HIGH_PRODUCT-1:0]   qc_high;
reg signed [LOW_PRODUCT-1:0]    is_low;
reg signed [HIGH_PRODUCT-1:0]   is_high;
reg        [TONE_WIDTH-1:0]     sum_a;
reg        [TONE_WIDTH-1:0]     sum_b;

wire [SAMPLE_WIDTH-1:0]         word_i;
wire [SAMPLE_WIDTH-1:0]         word_q;
wire signed [LOW_WIDTH:0]       cos_low;
wire signed [HIGH_WIDTH-1:0]    cos_high;
wire signed [LOW_WIDTH:0]       sin_low;
wire signed [HIGH_WIDTH-1:0]    sin_high;
// Only the bits kept after the shift by MIXER_WIDTH - 2 are used
// verilator lint_off UNUSEDSIGNAL
wire [SUM_WIDTH-1:0]            full_a;
wire [SUM_WIDTH-1:0]            full_b;
// verilator lint_on UNUSEDSIGNAL

// SRAM read data
always @(posedge clk) begin
    if (reset)
        read_pending <= 1'b0;
    else
        read_pending <= read_valid;
end

always @(posedge clk) begin
    if (read_pending)
        word <= read_data;
end

// Operands
assign word_i = phase_odd ? word[63:48] : word[31:16];
assign word_q = phase_odd ? word[47:32] : word[15:0];

// The cancellation feeds the amplitude with I and Q swapped. The two sums
// then hold the imaginary and real parts of the rebuilt tone.
always @(posedge clk) begin
    if (phase_valid) begin
        if (cancel_mode) begin
            sample_i <= amplitude_imag;
            sample_q <= amplitude_real;
        end else begin
            sample_i <= {word_i[SAMPLE_WIDTH-1], word_i};
            sample_q <= {word_q[SAMPLE_WIDTH-1], word_q};
        end
    end
end

// Tokens
always @(posedge clk) begin
    if (reset) begin
        product_valid <= 1'b0;
        product_first <= 1'b0;
        product_last  <= 1'b0;
        product_odd   <= 1'b0;
        mix_valid     <= 1'b0;
        mix_first     <= 1'b0;
        mix_last      <= 1'b0;
        mix_odd       <= 1'b0;
    end else begin
        product_valid <= table_valid;
        product_first <= table_first;
        product_last  <= table_last;
        product_odd   <= table_odd;
        mix_valid     <= product_valid;
        mix_first     <= product_first;
        mix_last      <= product_last;
        mix_odd       <= product_odd;
    end
end

// Partial products, low half unsigned and high half signed
assign cos_low  = {1'b0, cos_value[LOW_WIDTH-1:0]};
assign cos_high = cos_value[MIXER_WIDTH-1:LOW_WIDTH];
assign sin_low  = {1'b0, sin_value[LOW_WIDTH-1:0]};
assign sin_high = sin_value[MIXER_WIDTH-1:LOW_WIDTH];

always @(posedge clk) begin
    if (table_valid) begin
        ic_low  <= sample_i * cos_low;
        ic_high <= sample_i * cos_high;
        qs_low  <= sample_q * sin_low;
        qs_high <= sample_q * sin_high;
        qc_low  <= sample_q * cos_low;
        qc_high <= sample_q * cos_high;
        is_low  <= sample_i * sin_low;
        is_high <= sample_i * sin_high;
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

// Sums
assign full_a = high_term(ic_high) + low_term(ic_low) + high_term(qs_high) + low_term(qs_low);
assign full_b = high_term(qc_high) + low_term(qc_low) - high_term(is_high) - low_term(is_low);

always @(posedge clk) begin
    if (product_valid) begin
        sum_a <= full_a[MIXER_WIDTH+16:MIXER_WIDTH-2];
        sum_b <= full_b[MIXER_WIDTH+16:MIXER_WIDTH-2];
    end
end

// Outputs
assign mix_real  = sum_a[SAMPLE_WIDTH+1:2];
assign mix_imag  = sum_b[SAMPLE_WIDTH+1:2];
assign tone_real = sum_b;
assign tone_imag = sum_a;

endmodule
