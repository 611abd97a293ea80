// ------------------------------------------------------------------
// feu_reset_sync.v: reset synchronizer, asynchronous assertion
// ------------------------------------------------------------------

module feu_reset_sync (
    input  wire clk,
    input  wire async_reset_n,
    output wire reset
);

    wire first_stage_n;
    wire first_stage;

    // Both cells are cleared by the raw reset, so reset (QN of the
    // second) rises at once and falls at the second clock edge after
    // release. The cells stay out of the scan chains.
    DFFASRHQNx1_ASAP7_75t_R u_first (
        .QN     (first_stage_n),
        .D      (1'b1),
        .RESETN (async_reset_n),
        .SETN   (1'b1),
        .CLK    (clk)
    );

    assign first_stage = ~first_stage_n;

    DFFASRHQNx1_ASAP7_75t_R u_second (
        .QN     (reset),
        .D      (first_stage),
        .RESETN (async_reset_n),
        .SETN   (1'b1),
        .CLK    (clk)
    );

endmodule
