// ------------------------------------------------------------------
// feu_point_fifo.v: point record queue with registered head
// ------------------------------------------------------------------

module feu_point_fifo (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        push_valid,
    input  wire [63:0] push_data,
    output wire        push_ready,
    output reg         pt_valid,
    output reg  [63:0] pt_data,
    input  wire        pt_ready
);

    // The head register holds one record, the store the other 31
    localparam STORE_DEPTH = 31;

    reg  [4:0]  write_pointer;
    reg  [4:0]  read_pointer;
    reg  [4:0]  stored;
    wire [63:0] store_word [0:STORE_DEPTH-1];

    // A record pushed while the head is occupied goes to the store, even when
    // the head leaves in the same cycle. This keeps pt_ready out of the gate
    // enables at the cost of one idle cycle on the stream.
    wire push       = push_valid & push_ready;
    wire pop        = pt_valid & pt_ready;
    wire head_load  = ~pt_valid | pop;
    wire store_push = push & pt_valid;
    wire store_pop  = head_load & (stored != 5'd0);
    wire bypass     = push & ~pt_valid & (stored == 5'd0);

    assign push_ready = (stored != STORE_DEPTH);

    // Store
    genvar entry;
    generate
        for (entry = 0; entry < STORE_DEPTH; entry = entry + 1) begin : gen_entry
            wire       entry_clk;
            reg [63:0] entry_data;

            // The entries hold no reset, so the enable is not forced in reset
            feu_clock_gate u_gate (
                .clk       (clk),
                .enable    (store_push & (write_pointer == entry)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_data <= push_data;
            end

            assign store_word[entry] = entry_data;
        end
    endgenerate

    // Pointers and fill count
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 5'd0;
            read_pointer  <= 5'd0;
            stored        <= 5'd0;
        end else begin
            if (store_push) begin
                write_pointer <= (write_pointer == STORE_DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
            end

            if (store_pop) begin
                read_pointer <= (read_pointer == STORE_DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;
            end

            if (store_push & ~store_pop) begin
                stored <= stored + 5'd1;
            end else if (store_pop & ~store_push) begin
                stored <= stored - 5'd1;
            end
        end
    end

    // Head register
    always @(posedge clk) begin
        if (reset) begin
            pt_valid <= 1'b0;
        end else if (head_load) begin
            pt_valid <= (stored != 5'd0) | bypass;
        end
    end

    always @(posedge clk) begin
        if (head_load) begin
            pt_data <= bypass ? push_data : store_word[read_pointer];
        end
    end

endmodule
