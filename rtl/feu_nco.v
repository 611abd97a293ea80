// ------------------------------------------------------------------
// feu_nco.v: phase accumulator and sine and cosine table
// ------------------------------------------------------------------

module feu_nco (
    clk,
    reset,
    frequency_load,
    seed_bin,
    frequency_advance,
    frequency_next,
    token_valid,
    token_first,
    token_last,
    token_odd,
    frequency,
    phase_valid,
    phase_odd,
    table_valid,
    table_first,
    table_last,
    table_odd,
    cos_value,
    sin_value
);

`include "feu_params.vh"

input  wire                   clk;
input  wire                   reset;
input  wire                   frequency_load;
input  wire [8:0]             seed_bin;
input  wire                   frequency_advance;
input  wire [PHASE_WIDTH-1:0] frequency_next;
input  wire                   token_valid;
input  wire                   token_first;
input  wire                   token_last;
input  wire                   token_odd;
output reg  [PHASE_WIDTH-1:0] frequency;
output reg                    phase_valid;
output reg                    phase_odd;
output reg                    table_valid;
output reg                    table_first;
output reg                    table_last;
output reg                    table_odd;
output reg  [MIXER_WIDTH-1:0] cos_value;
output reg  [MIXER_WIDTH-1:0] sin_value;

reg                   step_valid;
reg                   step_first;
reg                   step_last;
reg                   step_odd;
reg                   phase_first;
reg                   phase_last;
reg [PHASE_WIDTH-1:0] phase;

wire [9:0]             angle;
wire [9:0]             cos_angle;
wire [TABLE_WIDTH-1:0] cos_magnitude;
wire                   cos_negative;
wire [TABLE_WIDTH-1:0] sin_magnitude;
wire                   sin_negative;

// Frequency word
always @(posedge clk) begin
    if (frequency_load)
        frequency <= {seed_bin, 23'd0};
    else if (frequency_advance)
        frequency <= frequency_next;
end

// Token pipeline
always @(posedge clk) begin
    if (reset) begin
        step_valid  <= 1'b0;
        step_first  <= 1'b0;
        step_last   <= 1'b0;
        step_odd    <= 1'b0;
        phase_valid <= 1'b0;
        phase_first <= 1'b0;
        phase_last  <= 1'b0;
        phase_odd   <= 1'b0;
        table_valid <= 1'b0;
        table_first <= 1'b0;
        table_last  <= 1'b0;
        table_odd   <= 1'b0;
    end else begin
        step_valid  <= token_valid;
        step_first  <= token_first;
        step_last   <= token_last;
        step_odd    <= token_odd;
        phase_valid <= step_valid;
        phase_first <= step_first;
        phase_last  <= step_last;
        phase_odd   <= step_odd;
        table_valid <= phase_valid;
        table_first <= phase_first;
        table_last  <= phase_last;
        table_odd   <= phase_odd;
    end
end

// Phase accumulator
always @(posedge clk) begin
    if (step_valid) begin
        if (step_first)
            phase <= {PHASE_WIDTH{1'b0}};
        else
            phase <= phase + frequency;
    end
end

// Table lookup
assign angle = phase[PHASE_WIDTH-1:PHASE_WIDTH-10];
assign cos_angle = angle + 10'd256;

feu_sine_table u_cos_table (
    .angle     (cos_angle),
    .magnitude (cos_magnitude),
    .negative  (cos_negative)
);

feu_sine_table u_sin_table (
    .angle     (angle),
    .magnitude (sin_magnitude),
    .negative  (sin_negative)
);

// Two's complement values for the mixer's split products
always @(posedge clk) begin
    if (phase_valid) begin
        cos_value <= cos_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
        sin_value <= sin_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
    end
end

endmodule
