// ------------------------------------------------------------------
// feu_update.v: bin powers, Newton step and convergence test
// ------------------------------------------------------------------

module feu_update (
    clk,
    reset,
    zero_ready,
    start,
    zero_real,
    zero_imag,
    plus_real,
    plus_imag,
    minus_real,
    minus_imag,
    frequency,
    threshold,
    done,
    converged,
    frequency_next,
    amplitude_real,
    amplitude_imag,
    amplitude
);

`include "feu_params.vh"

localparam SQUARE_LOW      = BIN_WIDTH / 2;
localparam SQUARE_HIGH     = BIN_WIDTH - SQUARE_LOW;
localparam LOW_PRODUCT     = BIN_WIDTH + SQUARE_LOW + 1;
localparam HIGH_PRODUCT    = BIN_WIDTH + SQUARE_HIGH;
localparam DIFF_WIDTH      = POWER_WIDTH + 2;
localparam X_WIDTH         = POWER_WIDTH + 2;
localparam DIVISOR_WIDTH   = POWER_WIDTH + 2;
localparam REMAINDER_WIDTH = POWER_WIDTH + 4;

input  wire                   clk;
input  wire                   reset;
input  wire                   zero_ready;
input  wire                   start;
// The powers use the accumulators scaled down by 2^9
// verilator lint_off UNUSEDSIGNAL
input  wire [ACC_WIDTH-1:0]   zero_real;
input  wire [ACC_WIDTH-1:0]   zero_imag;
input  wire [ACC_WIDTH-1:0]   plus_real;
input  wire [ACC_WIDTH-1:0]   plus_imag;
input  wire [ACC_WIDTH-1:0]   minus_real;
input  wire [ACC_WIDTH-1:0]   minus_imag;
// verilator lint_on UNUSEDSIGNAL
input  wire [PHASE_WIDTH-1:0] frequency;
input  wire [15:0]            threshold;
output reg                    done;
output reg                    converged;
output reg  [PHASE_WIDTH-1:0] frequency_next;
output reg  [BIN_WIDTH-1:0]   amplitude_real;
output reg  [BIN_WIDTH-1:0]   amplitude_imag;
output reg  [AMP_WIDTH-1:0]   amplitude;

reg                          zero_operand_valid;
reg                          plus_operand_valid;
reg                          zero_square_valid;
reg                          square_valid;
reg                          power_valid;
reg                          difference_valid;
reg                          divide_busy;
reg [3:0]                    divide_count;
reg                          step_ready;
reg                          step_valid;

reg signed [LOW_PRODUCT-1:0]  shared_real_low;
reg signed [HIGH_PRODUCT-1:0] shared_real_high;
reg signed [LOW_PRODUCT-1:0]  shared_imag_low;
reg signed [HIGH_PRODUCT-1:0] shared_imag_high;
reg signed [LOW_PRODUCT-1:0]  minus_real_low;
reg signed [HIGH_PRODUCT-1:0] minus_real_high;
reg signed [LOW_PRODUCT-1:0]  minus_imag_low;
reg signed [HIGH_PRODUCT-1:0] minus_imag_high;
reg [POWER_WIDTH-1:0]        power_zero;
reg [POWER_WIDTH-1:0]        power_plus;
reg [POWER_WIDTH-1:0]        power_minus;
reg signed [DIFF_WIDTH-1:0]  curvature;
reg [X_WIDTH-1:0]            numerator;
reg                          slope_positive;
reg                          plus_larger;
reg                          zero_over_plus;
reg                          zero_over_minus;
reg                          newton;
reg                          use_divider;
reg                          step_positive;
reg [REMAINDER_WIDTH-1:0]    remainder;
reg [DIVISOR_WIDTH-1:0]      divisor;
reg [QUOTIENT_WIDTH-1:0]     quotient;
reg [QUOTIENT_WIDTH-1:0]     step_size;
reg                          step_sign;
reg signed [BIN_WIDTH-1:0]   shared_real;
reg signed [BIN_WIDTH-1:0]   shared_imag;
reg signed [BIN_WIDTH-1:0]   minus_operand_real;
reg signed [BIN_WIDTH-1:0]   minus_operand_imag;
reg [BIN_WIDTH-1:0]          abs_real;
reg [BIN_WIDTH-1:0]          abs_imag;
reg [BIN_WIDTH-1:0]          larger;
reg [BIN_WIDTH-3:0]          smaller_quarter;

wire signed [BIN_WIDTH-1:0]    bin_zero_real;
wire signed [BIN_WIDTH-1:0]    bin_zero_imag;
wire signed [BIN_WIDTH-1:0]    bin_plus_real;
wire signed [BIN_WIDTH-1:0]    bin_plus_imag;
wire signed [BIN_WIDTH-1:0]    bin_minus_real;
wire signed [BIN_WIDTH-1:0]    bin_minus_imag;
// Each sum of partial products is the power itself, so its top bit is 0
// verilator lint_off UNUSEDSIGNAL
wire [POWER_WIDTH:0]           shared_power;
wire [POWER_WIDTH:0]           minus_power;
// verilator lint_on UNUSEDSIGNAL
wire [X_WIDTH:0]               slope_forward;
wire [X_WIDTH-1:0]             slope_backward;
wire signed [DIFF_WIDTH-1:0]   curvature_next;
wire signed [DIFF_WIDTH+2:0]   numerator_excess;
wire                           newton_next;
wire                           divider_start;
wire [REMAINDER_WIDTH:0]       remainder_difference;
wire                           quotient_bit;
wire [QUOTIENT_WIDTH-1:0]      step_next;
wire [PHASE_WIDTH-1:0]         step_offset;
wire [BIN_WIDTH:0]             amplitude_sum;

// Bins at the scale of the powers
assign bin_zero_real  = zero_real[ACC_WIDTH-1:BIN_SHIFT];
assign bin_zero_imag  = zero_imag[ACC_WIDTH-1:BIN_SHIFT];
assign bin_plus_real  = plus_real[ACC_WIDTH-1:BIN_SHIFT];
assign bin_plus_imag  = plus_imag[ACC_WIDTH-1:BIN_SHIFT];
assign bin_minus_real = minus_real[ACC_WIDTH-1:BIN_SHIFT];
assign bin_minus_imag = minus_imag[ACC_WIDTH-1:BIN_SHIFT];

// Stage control
always @(posedge clk) begin
    if (reset) begin
        zero_operand_valid <= 1'b0;
        plus_operand_valid <= 1'b0;
        zero_square_valid  <= 1'b0;
        square_valid       <= 1'b0;
        power_valid        <= 1'b0;
        difference_valid   <= 1'b0;
        divide_busy        <= 1'b0;
        divide_count       <= 4'd0;
        step_ready         <= 1'b0;
        step_valid         <= 1'b0;
        done               <= 1'b0;
    end else begin
        zero_operand_valid <= zero_ready;
        plus_operand_valid <= start;
        zero_square_valid  <= zero_operand_valid;
        square_valid       <= plus_operand_valid;
        power_valid        <= square_valid;
        difference_valid   <= power_valid;
        if (difference_valid & divider_start) begin
            divide_busy  <= 1'b1;
            divide_count <= 4'd0;
        end else if (divide_busy) begin
            divide_busy  <= divide_count != 4'd15;
            divide_count <= divide_count + 4'd1;
        end
        step_ready         <= (difference_valid & ~divider_start) | (divide_busy & (divide_count == 4'd15));
        step_valid         <= step_ready;
        done               <= step_valid;
    end
end

// Squares, each as two partial products of the operand with its low half
// (unsigned) and its high half (signed). The zero bin is complete three
// cycles before the half bins, so one pair of squarers serves it first and
// the plus bin later.
always @(posedge clk) begin
    if (zero_ready | start) begin
        shared_real <= start ? bin_plus_real : bin_zero_real;
        shared_imag <= start ? bin_plus_imag : bin_zero_imag;
    end
end

always @(posedge clk) begin
    if (zero_operand_valid | plus_operand_valid) begin
        shared_real_low  <= shared_real * $signed({1'b0, shared_real[SQUARE_LOW-1:0]});
        shared_real_high <= shared_real * $signed(shared_real[BIN_WIDTH-1:SQUARE_LOW]);
        shared_imag_low  <= shared_imag * $signed({1'b0, shared_imag[SQUARE_LOW-1:0]});
        shared_imag_high <= shared_imag * $signed(shared_imag[BIN_WIDTH-1:SQUARE_LOW]);
    end
end

always @(posedge clk) begin
    if (start) begin
        minus_operand_real <= bin_minus_real;
        minus_operand_imag <= bin_minus_imag;
    end
end

always @(posedge clk) begin
    if (plus_operand_valid) begin
        minus_real_low  <= minus_operand_real * $signed({1'b0, minus_operand_real[SQUARE_LOW-1:0]});
        minus_real_high <= minus_operand_real * $signed(minus_operand_real[BIN_WIDTH-1:SQUARE_LOW]);
        minus_imag_low  <= minus_operand_imag * $signed({1'b0, minus_operand_imag[SQUARE_LOW-1:0]});
        minus_imag_high <= minus_operand_imag * $signed(minus_operand_imag[BIN_WIDTH-1:SQUARE_LOW]);
    end
end

always @(posedge clk) begin
    if (zero_ready) begin
        amplitude_real <= bin_zero_real;
        amplitude_imag <= bin_zero_imag;
    end
end

// Partial products aligned and sign-extended for the sum
function [POWER_WIDTH:0] high_term;
    input [HIGH_PRODUCT-1:0] product;
    begin
        high_term = {{(POWER_WIDTH+1-HIGH_PRODUCT-SQUARE_LOW){product[HIGH_PRODUCT-1]}}, product, {SQUARE_LOW{1'b0}}};
    end
endfunction

function [POWER_WIDTH:0] low_term;
    input [LOW_PRODUCT-1:0] product;
    begin
        low_term = {{(POWER_WIDTH+1-LOW_PRODUCT){product[LOW_PRODUCT-1]}}, product};
    end
endfunction

// Powers
assign shared_power = high_term(shared_real_high) + low_term(shared_real_low) + high_term(shared_imag_high) + low_term(shared_imag_low);
assign minus_power  = high_term(minus_real_high) + low_term(minus_real_low) + high_term(minus_imag_high) + low_term(minus_imag_low);

always @(posedge clk) begin
    if (zero_square_valid)
        power_zero <= shared_power[POWER_WIDTH-1:0];
end

always @(posedge clk) begin
    if (square_valid) begin
        power_plus  <= shared_power[POWER_WIDTH-1:0];
        power_minus <= minus_power[POWER_WIDTH-1:0];
    end
end

// Slope and curvature. X = 3 * abs(N) is selected from both signs of
// 3 * N, which keeps one carry chain in the stage.
assign slope_forward  = {3'b000, power_plus} + {2'b00, power_plus, 1'b0} - {3'b000, power_minus} - {2'b00, power_minus, 1'b0};
assign slope_backward = {2'b00, power_minus} + {1'b0, power_minus, 1'b0} - {2'b00, power_plus} - {1'b0, power_plus, 1'b0};
assign curvature_next = $signed({1'b0, power_zero, 1'b0}) - $signed({2'b00, power_plus}) - $signed({2'b00, power_minus});

always @(posedge clk) begin
    if (power_valid) begin
        curvature       <= curvature_next;
        slope_positive  <= ~slope_forward[X_WIDTH];
        numerator       <= slope_forward[X_WIDTH] ? slope_backward : slope_forward[X_WIDTH-1:0];
        plus_larger     <= power_plus > power_minus;
        zero_over_plus  <= power_zero >= power_plus;
        zero_over_minus <= power_zero >= power_minus;
    end
end

// Newton condition and divider operands
assign numerator_excess = $signed({3'b000, numerator}) - $signed({curvature, 2'b00});
assign newton_next = zero_over_plus & zero_over_minus & (curvature > $signed({5'b00000, power_zero[POWER_WIDTH-1:3]}));
assign divider_start = newton_next & numerator_excess[DIFF_WIDTH+2];

always @(posedge clk) begin
    if (difference_valid) begin
        newton        <= newton_next;
        use_divider   <= divider_start;
        step_positive <= newton_next ? slope_positive : plus_larger;
    end
end

// Radix-2 divider, floor(X * 2^14 / D) with X = 3 * abs(N)
assign remainder_difference = {1'b0, remainder} - {2'b00, divisor, 1'b0};
assign quotient_bit = ~remainder_difference[REMAINDER_WIDTH];

always @(posedge clk) begin
    if (difference_valid & divider_start) begin
        remainder <= {2'b00, numerator};
        divisor   <= curvature[DIVISOR_WIDTH-1:0];
    end else if (divide_busy) begin
        if (quotient_bit)
            remainder <= {remainder_difference[REMAINDER_WIDTH-2:0], 1'b0};
        else
            remainder <= {remainder[REMAINDER_WIDTH-2:0], 1'b0};
        quotient <= {quotient[QUOTIENT_WIDTH-2:0], quotient_bit};
    end
end

// Step and convergence
assign step_next = use_divider ? {1'b0, quotient[QUOTIENT_WIDTH-1:1]} : 16'h8000;

always @(posedge clk) begin
    if (step_ready) begin
        step_size <= step_next;
        step_sign <= step_positive;
        converged <= newton & (step_next < threshold);
    end
end

assign step_offset = {{(PHASE_WIDTH-QUOTIENT_WIDTH-7){1'b0}}, step_size, 7'd0};

always @(posedge clk) begin
    if (step_valid) begin
        if (step_sign)
            frequency_next <= frequency + step_offset;
        else
            frequency_next <= frequency - step_offset;
    end
end

// Amplitude
always @(posedge clk) begin
    if (zero_square_valid) begin
        abs_real <= amplitude_real[BIN_WIDTH-1] ? -amplitude_real : amplitude_real;
        abs_imag <= amplitude_imag[BIN_WIDTH-1] ? -amplitude_imag : amplitude_imag;
    end
end

always @(posedge clk) begin
    if (square_valid) begin
        larger          <= (abs_real > abs_imag) ? abs_real : abs_imag;
        smaller_quarter <= (abs_real > abs_imag) ? abs_imag[BIN_WIDTH-1:2] : abs_real[BIN_WIDTH-1:2];
    end
end

assign amplitude_sum = {1'b0, larger} + {3'b000, smaller_quarter};

always @(posedge clk) begin
    if (power_valid) begin
        if (amplitude_sum > 18'd65535)
            amplitude <= 16'hFFFF;
        else
            amplitude <= amplitude_sum[AMP_WIDTH-1:0];
    end
end

endmodule
