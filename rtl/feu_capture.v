// ------------------------------------------------------------------
// feu_capture.v: sample packing, segment tracking and bank selection
// ------------------------------------------------------------------

module feu_capture (
    clk,
    reset,
    sample_valid,
    sample_up,
    sample_data,
    processing_busy,
    write_valid,
    write_bank,
    write_address,
    write_data,
    segment_done,
    segment_up,
    segment_slot,
    pair_start,
    pair_slot,
    discard_count
);

`include "feu_params.vh"

input  wire                     clk;
input  wire                     reset;
input  wire                     sample_valid;
input  wire                     sample_up;
input  wire [23:0]              sample_data;
input  wire                     processing_busy;
output reg                      write_valid;
output reg  [1:0]               write_bank;
output reg  [ADDRESS_WIDTH-1:0] write_address;
output reg  [WORD_WIDTH-1:0]    write_data;
output wire                     segment_done;
output wire                     segment_up;
output wire                     segment_slot;
output reg                      pair_start;
output reg                      pair_slot;
output reg  [1:0]               discard_count;

reg        active;
reg        active_up;
reg [8:0]  index;
reg        slot;
reg        up_complete;
reg [31:0] even_sample;

wire       kind_change;
wire [8:0] sample_index;
wire       error_end;
wire [31:0] stored_sample;

// Segment position
assign kind_change  = active & (sample_up != active_up);
assign sample_index = (active & ~kind_change) ? index : 9'd0;
assign error_end    = sample_valid & kind_change;

// A complete segment ends with its sample 511. A sample that ends a
// segment in error starts the next one at index 0, which is never the last.
assign segment_done = sample_valid & (sample_index == 9'd511);
assign segment_up   = sample_up;
assign segment_slot = slot;

// Stored format, 4 fraction bits
assign stored_sample = {sample_data[23:12], 4'd0, sample_data[11:0], 4'd0};

always @(posedge clk) begin
    if (reset) begin
        active    <= 1'b0;
        active_up <= 1'b0;
        index     <= 9'd0;
    end else if (sample_valid) begin
        active    <= ~segment_done;
        active_up <= sample_up;
        index     <= sample_index + 9'd1;
    end
end

// Sample packing
always @(posedge clk) begin
    if (sample_valid & ~sample_index[0])
        even_sample <= stored_sample;
end

always @(posedge clk) begin
    if (sample_valid & sample_index[0]) begin
        write_bank    <= {slot, ~sample_up};
        write_address <= sample_index[8:1];
        write_data    <= {stored_sample, even_sample};
    end
end

always @(posedge clk) begin
    if (reset)
        write_valid <= 1'b0;
    else
        write_valid <= sample_valid & sample_index[0];
end

// Pairing and discards
always @(posedge clk) begin
    if (reset) begin
        slot          <= 1'b0;
        up_complete   <= 1'b0;
        pair_start    <= 1'b0;
        pair_slot     <= 1'b0;
        discard_count <= 2'd0;
    end else begin
        pair_start    <= 1'b0;
        discard_count <= 2'd0;
        if (error_end) begin
            up_complete   <= 1'b0;
            discard_count <= {1'b0, up_complete} + 2'd1;
        end else if (segment_done & sample_up) begin
            up_complete   <= 1'b1;
            discard_count <= {1'b0, up_complete};
        end else if (segment_done) begin
            up_complete <= 1'b0;
            if (~up_complete) begin
                discard_count <= 2'd1;
            end else if (processing_busy) begin
                discard_count <= 2'd2;
            end else begin
                pair_start <= 1'b1;
                pair_slot  <= slot;
                slot       <= ~slot;
            end
        end
    end
end

endmodule
