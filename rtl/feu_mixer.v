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
    cos_magnitude,
    cos_negative,
    sin_magnitude,
    sin_negative,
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

localparam PRODUCT_WIDTH = OPERAND_WIDTH + MIXER_WIDTH;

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
input  wire [TABLE_WIDTH-1:0]   cos_magnitude;
input  wire                     cos_negative;
input  wire [TABLE_WIDTH-1:0]   sin_magnitude;
input  wire                     sin_negative;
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
reg                             product_cos_negative;
reg                             product_sin_negative;
reg signed [PRODUCT_WIDTH-1:0]  product_ic;
reg signed [PRODUCT_WIDTH-1:0]  product_qs;
reg signed [PRODUCT_WIDTH-1:0]  product_qc;
reg signed [PRODUCT_WIDTH-1:0]  product_is;
reg        [TONE_WIDTH-1:0]     sum_a;
reg        [TONE_WIDTH-1:0]     sum_b;

wire [SAMPLE_WIDTH-1:0]         word_i;
wire [SAMPLE_WIDTH-1:0]         word_q;
wire [PRODUCT_WIDTH:0]          term_ic;
wire [PRODUCT_WIDTH:0]          term_qs;
wire [PRODUCT_WIDTH:0]          term_qc;
wire [PRODUCT_WIDTH:0]          term_is;
wire [1:0]                      carry_a;
wire [1:0]                      carry_b;
// Only the bits kept after the shift by MIXER_WIDTH - 2 are used
// verilator lint_off UNUSEDSIGNAL
wire [PRODUCT_WIDTH:0]          full_a;
wire [PRODUCT_WIDTH:0]          full_b;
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

// Products
always @(posedge clk) begin
    if (table_valid) begin
        product_ic           <= sample_i * $signed({1'b0, cos_magnitude});
        product_qs           <= sample_q * $signed({1'b0, sin_magnitude});
        product_qc           <= sample_q * $signed({1'b0, cos_magnitude});
        product_is           <= sample_i * $signed({1'b0, sin_magnitude});
        product_cos_negative <= cos_negative;
        product_sin_negative <= sin_negative;
    end
end

// Sums. A negated term is taken as its ones' complement plus a carry.
// Each sum is then one three-operand addition, and the sign adds no carry chain.
assign term_ic = {product_ic[PRODUCT_WIDTH-1], product_ic} ^ {(PRODUCT_WIDTH+1){product_cos_negative}};
assign term_qs = {product_qs[PRODUCT_WIDTH-1], product_qs} ^ {(PRODUCT_WIDTH+1){product_sin_negative}};
assign term_qc = {product_qc[PRODUCT_WIDTH-1], product_qc} ^ {(PRODUCT_WIDTH+1){product_cos_negative}};
assign term_is = {product_is[PRODUCT_WIDTH-1], product_is} ^ {(PRODUCT_WIDTH+1){~product_sin_negative}};
assign carry_a = {1'b0, product_cos_negative} + {1'b0, product_sin_negative};
assign carry_b = {1'b0, product_cos_negative} + {1'b0, ~product_sin_negative};
assign full_a  = term_ic + term_qs + {{(PRODUCT_WIDTH-1){1'b0}}, carry_a};
assign full_b  = term_qc + term_is + {{(PRODUCT_WIDTH-1){1'b0}}, carry_b};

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
