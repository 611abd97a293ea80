// ------------------------------------------------------------------
// feu_station.v: band register station beside a partition
// ------------------------------------------------------------------

module feu_station #(
    parameter VALID_WIDTH = 1,
    parameter DATA_WIDTH  = 1,
    parameter EARLY_WIDTH = 0
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire [VALID_WIDTH-1:0] valid_in,
    input  wire [DATA_WIDTH-1:0]  data_in,
    output reg  [VALID_WIDTH-1:0] valid_out,
    output reg  [DATA_WIDTH-1:0]  data_out
);

    wire [DATA_WIDTH-1:0] staged_data;

    // Extra stage for the low data bits
    generate
        if (EARLY_WIDTH > 0) begin : gen_early
            reg [EARLY_WIDTH-1:0] early_data;

            always @(posedge clk) begin
                early_data <= data_in[EARLY_WIDTH-1:0];
            end

            if (EARLY_WIDTH < DATA_WIDTH) begin : gen_mixed
                assign staged_data = {data_in[DATA_WIDTH-1:EARLY_WIDTH], early_data};
            end else begin : gen_all
                assign staged_data = early_data;
            end
        end else begin : gen_direct
            assign staged_data = data_in;
        end
    endgenerate

    // Output stage
    always @(posedge clk) begin
        if (reset) begin
            valid_out <= {VALID_WIDTH{1'b0}};
        end else begin
            valid_out <= valid_in;
        end
    end

    always @(posedge clk) begin
        data_out <= staged_data;
    end

endmodule
