// ------------------------------------------------------------------
// feu_sram.v: 256x64 SRAM bank wrapper
// ------------------------------------------------------------------

module feu_sram (
    clk,
    reset,
    enable,
    write,
    address,
    write_data,
    read_data
);

`include "feu_params.vh"

input  wire                     clk;
input  wire                     reset;
input  wire                     enable;
input  wire                     write;
input  wire [ADDRESS_WIDTH-1:0] address;
input  wire [WORD_WIDTH-1:0]    write_data;
output wire [WORD_WIDTH-1:0]    read_data;

wire [WORD_WIDTH-1:0] macro_data;
reg                   read_active;

fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
);

// Read data is forced to zero except after a read. The banks are then
// combined with an OR, and an idle macro's output never leaks.
always @(posedge clk) begin
    if (reset)
        read_active <= 1'b0;
    else
        read_active <= enable & ~write;
end

assign read_data = macro_data & {WORD_WIDTH{read_active}};

endmodule
