// ------------------------------------------------------------------
// feu_canceller.v: in-place subtraction of the converged tone
// ------------------------------------------------------------------

module feu_canceller (
    clk,
    reset,
    cancel_mode,
    mix_valid,
    mix_first,
    mix_last,
    mix_odd,
    tone_real,
    tone_imag,
    word,
    write_valid,
    write_address,
    write_data,
    saturation_count,
    saturated,
    done
);

`include "feu_params.vh"

input  wire                     clk;
input  wire                     reset;
input  wire                     cancel_mode;
input  wire                     mix_valid;
input  wire                     mix_first;
input  wire                     mix_last;
input  wire                     mix_odd;
input  wire [TONE_WIDTH-1:0]    tone_real;
input  wire [TONE_WIDTH-1:0]    tone_imag;
input  wire [WORD_WIDTH-1:0]    word;
output reg                      write_valid;
output reg  [ADDRESS_WIDTH-1:0] write_address;
output reg  [WORD_WIDTH-1:0]    write_data;
output reg  [1:0]               saturation_count;
output reg                      saturated;
output reg                      done;

localparam DIFF_WIDTH = TONE_WIDTH + 1;

reg [TONE_WIDTH-1:0]    even_real;
reg [TONE_WIDTH-1:0]    even_imag;
reg [ADDRESS_WIDTH-1:0] word_index;

wire                    tone_even;
wire                    tone_odd;
wire [SAMPLE_WIDTH-1:0] even_i;
wire [SAMPLE_WIDTH-1:0] even_q;
wire [SAMPLE_WIDTH-1:0] odd_i;
wire [SAMPLE_WIDTH-1:0] odd_q;
wire [SAMPLE_WIDTH-1:0] new_even_i;
wire [SAMPLE_WIDTH-1:0] new_even_q;
wire [SAMPLE_WIDTH-1:0] new_odd_i;
wire [SAMPLE_WIDTH-1:0] new_odd_q;
wire [DIFF_WIDTH-1:0]   diff_even_i;
wire [DIFF_WIDTH-1:0]   diff_even_q;
wire [DIFF_WIDTH-1:0]   diff_odd_i;
wire [DIFF_WIDTH-1:0]   diff_odd_q;
wire                    clip_even_i;
wire                    clip_even_q;
wire                    clip_odd_i;
wire                    clip_odd_q;
wire                    clip_even;
wire                    clip_odd;

// Outside the 16-bit range when the bits above bit 15 are not all equal
function clipped;
    input [DIFF_WIDTH-SAMPLE_WIDTH:0] upper;
    begin
        clipped = ~(&upper) & (|upper);
    end
endfunction

function [SAMPLE_WIDTH-1:0] saturate;
    input [DIFF_WIDTH-1:0] value;
    begin
        if (clipped(value[DIFF_WIDTH-1:SAMPLE_WIDTH-1]))
            saturate = {value[DIFF_WIDTH-1], {(SAMPLE_WIDTH-1){~value[DIFF_WIDTH-1]}}};
        else
            saturate = value[SAMPLE_WIDTH-1:0];
    end
endfunction

assign tone_even = mix_valid & cancel_mode & ~mix_odd;
assign tone_odd  = mix_valid & cancel_mode & mix_odd;

// Tone of the even sample
always @(posedge clk) begin
    if (tone_even) begin
        even_real <= tone_real;
        even_imag <= tone_imag;
    end
end

// Subtraction with saturation
assign even_q = word[15:0];
assign even_i = word[31:16];
assign odd_q  = word[47:32];
assign odd_i  = word[63:48];

assign diff_even_i = {{(DIFF_WIDTH-SAMPLE_WIDTH){even_i[SAMPLE_WIDTH-1]}}, even_i} - {{(DIFF_WIDTH-TONE_WIDTH){even_real[TONE_WIDTH-1]}}, even_real};
assign diff_even_q = {{(DIFF_WIDTH-SAMPLE_WIDTH){even_q[SAMPLE_WIDTH-1]}}, even_q} - {{(DIFF_WIDTH-TONE_WIDTH){even_imag[TONE_WIDTH-1]}}, even_imag};
assign diff_odd_i  = {{(DIFF_WIDTH-SAMPLE_WIDTH){odd_i[SAMPLE_WIDTH-1]}}, odd_i} - {{(DIFF_WIDTH-TONE_WIDTH){tone_real[TONE_WIDTH-1]}}, tone_real};
assign diff_odd_q  = {{(DIFF_WIDTH-SAMPLE_WIDTH){odd_q[SAMPLE_WIDTH-1]}}, odd_q} - {{(DIFF_WIDTH-TONE_WIDTH){tone_imag[TONE_WIDTH-1]}}, tone_imag};

assign clip_even_i = clipped(diff_even_i[DIFF_WIDTH-1:SAMPLE_WIDTH-1]);
assign clip_even_q = clipped(diff_even_q[DIFF_WIDTH-1:SAMPLE_WIDTH-1]);
assign clip_odd_i  = clipped(diff_odd_i[DIFF_WIDTH-1:SAMPLE_WIDTH-1]);
assign clip_odd_q  = clipped(diff_odd_q[DIFF_WIDTH-1:SAMPLE_WIDTH-1]);

assign new_even_i = saturate(diff_even_i);
assign new_even_q = saturate(diff_even_q);
assign new_odd_i  = saturate(diff_odd_i);
assign new_odd_q  = saturate(diff_odd_q);

assign clip_even = clip_even_i | clip_even_q;
assign clip_odd  = clip_odd_i | clip_odd_q;

// Write-back word
always @(posedge clk) begin
    if (tone_odd)
        write_data <= {new_odd_i, new_odd_q, new_even_i, new_even_q};
end

always @(posedge clk) begin
    if (reset) begin
        write_valid      <= 1'b0;
        write_address    <= {ADDRESS_WIDTH{1'b0}};
        word_index       <= {ADDRESS_WIDTH{1'b0}};
        saturation_count <= 2'd0;
        saturated        <= 1'b0;
        done             <= 1'b0;
    end else begin
        write_valid      <= tone_odd;
        saturation_count <= tone_odd ? {1'b0, clip_even} + {1'b0, clip_odd} : 2'd0;
        done             <= tone_odd & mix_last;
        if (tone_even & mix_first) begin
            word_index <= {ADDRESS_WIDTH{1'b0}};
            saturated  <= 1'b0;
        end else if (tone_odd) begin
            write_address <= word_index;
            word_index    <= word_index + 1'b1;
            saturated     <= saturated | clip_even | clip_odd;
        end
    end
end

endmodule
