// ------------------------------------------------------------------
// feu_seed_router.v: port stage and beam decode of seeds
// ------------------------------------------------------------------

module feu_seed_router (
    input  wire        clk,
    input  wire        reset,
    input  wire        seed_valid,
    input  wire [31:0] seed_data,
    input  wire        smp_valid,
    input  wire        smp_up,
    output reg  [7:0]  beam_seed_valid,
    output reg  [31:0] beam_seed_data,
    output reg         sample_valid,
    output reg         sample_up
);

    wire [2:0] beam = seed_data[16:14];

    // Valid bits
    always @(posedge clk) begin
        if (reset) begin
            beam_seed_valid <= 8'd0;
            sample_valid    <= 1'b0;
        end else begin
            beam_seed_valid <= {7'd0, seed_valid} << beam;
            sample_valid    <= smp_valid;
        end
    end

    // Data
    always @(posedge clk) begin
        beam_seed_data <= seed_data;
        sample_up      <= smp_up;
    end

endmodule
