// ------------------------------------------------------------------
// feu_sequencer.v: seed table, pass control, results and status
// ------------------------------------------------------------------

module feu_sequencer (
    clk,
    reset,
    seed_valid,
    seed_data,
    segment_done,
    segment_up,
    segment_slot,
    pair_start,
    pair_slot,
    discard_count,
    cfg_threshold,
    cfg_max_passes,
    update_done,
    converged,
    frequency_next,
    amplitude,
    cancel_done,
    saturation_count,
    saturated,
    credit,
    processing_busy,
    engine_on,
    frequency_load,
    seed_bin,
    frequency_advance,
    cancel_mode,
    threshold,
    token_valid,
    token_first,
    token_last,
    token_odd,
    read_valid,
    read_address,
    bank,
    res_valid,
    res_data,
    sts_pair_cycles,
    sts_pass_cycles,
    sts_pairs,
    sts_discards,
    sts_seed_misses,
    sts_drops,
    sts_saturations,
    sts_unconverged
);

`include "feu_params.vh"

localparam STATE_IDLE   = 2'd0;
localparam STATE_SELECT = 2'd1;
localparam STATE_PASS   = 2'd2;
localparam STATE_CANCEL = 2'd3;

input  wire                     clk;
input  wire                     reset;
input  wire                     seed_valid;
input  wire [13:0]              seed_data;
input  wire                     segment_done;
input  wire                     segment_up;
input  wire                     segment_slot;
input  wire                     pair_start;
input  wire                     pair_slot;
input  wire [1:0]               discard_count;
input  wire [15:0]              cfg_threshold;
input  wire [2:0]               cfg_max_passes;
input  wire                     update_done;
input  wire                     converged;
input  wire [FREQ_WIDTH-1:0]    frequency_next;
input  wire [AMP_WIDTH-1:0]     amplitude;
input  wire                     cancel_done;
input  wire [1:0]               saturation_count;
input  wire                     saturated;
input  wire                     credit;
output reg                      processing_busy;
output reg                      engine_on;
output reg                      frequency_load;
output reg  [8:0]               seed_bin;
output reg                      frequency_advance;
output reg                      cancel_mode;
output reg  [15:0]              threshold;
output wire                     token_valid;
output wire                     token_first;
output wire                     token_last;
output wire                     token_odd;
output wire                     read_valid;
output wire [ADDRESS_WIDTH-1:0] read_address;
output wire [1:0]               bank;
output reg                      res_valid;
output reg  [RESULT_WIDTH-1:0]  res_data;
output reg  [15:0]              sts_pair_cycles;
output reg  [9:0]               sts_pass_cycles;
output reg  [15:0]              sts_pairs;
output reg  [15:0]              sts_discards;
output reg  [15:0]              sts_seed_misses;
output reg  [15:0]              sts_drops;
output reg  [15:0]              sts_saturations;
output reg  [15:0]              sts_unconverged;

// ------------------------------------------------------------------
// Seed table
// ------------------------------------------------------------------

// Sets are numbered {bank slot, down}, entries {set, return slot}
reg [1:0]   window_open;
reg [1:0]   window_slot;
reg [27:0]  window_age;
reg [11:0]  set_valid;
reg [107:0] set_bin;
reg [3:0]   set_known;
reg [7:0]   set_declared;
reg [7:0]   set_stored;
reg [3:0]   set_closed;

wire       seed_down;
wire [1:0] seed_count;
wire [1:0] seed_slot;
wire [1:0] seed_set;
wire [2:0] seed_entries;
wire [3:0] seed_entry;
wire       seed_first_word;
wire [1:0] seed_limit;
wire       seed_taken;
wire       seed_accepted;
wire       seed_zero;
wire       seed_surplus;
wire       seed_store;
wire       seed_miss;
wire [1:0] seed_stored_next;
wire       seed_close;
wire [1:0] window_end;
wire [1:0] short_close;
wire [1:0] miss_count;
wire [1:0] segment_set;
wire       segment_down;

integer kind;
integer set;
integer slot;
integer entry;

assign seed_down  = ~seed_data[13];
assign seed_count = seed_data[12:11];
assign seed_slot  = seed_data[10:9];
assign seed_set   = {window_slot[seed_down], seed_down};

assign seed_entries     = set_valid[seed_set*3 +: 3];
assign seed_entry       = {seed_set, 1'b0} + {2'b00, seed_set} + {2'b00, seed_slot};
assign seed_first_word  = ~set_known[seed_set];
assign seed_limit       = seed_first_word ? seed_count : set_declared[seed_set*2 +: 2];
assign seed_stored_next = set_stored[seed_set*2 +: 2] + 2'd1;
assign seed_taken       = (seed_slot == 2'd0) ? seed_entries[0] :
                          (seed_slot == 2'd1) ? seed_entries[1] :
                          (seed_slot == 2'd2) ? seed_entries[2] : 1'b1;

// A first word with count 0 declares a segment without peaks
assign seed_accepted = seed_valid & window_open[seed_down] & ~set_closed[seed_set];
assign seed_zero     = seed_first_word & (seed_count == 2'd0);
assign seed_surplus  = (seed_slot >= seed_limit) | seed_taken;
assign seed_store    = seed_accepted & ~seed_zero & ~seed_surplus;
assign seed_miss     = seed_valid & ~seed_store & ~(seed_accepted & seed_zero);
assign seed_close    = seed_accepted & (seed_zero | (seed_store & (seed_stored_next == seed_limit)));

// A window ends after 12,800 cycles or when a newer segment of its kind
// completes; a set still open at that point closes short.
assign segment_down = ~segment_up;
assign segment_set  = {segment_slot, segment_down};

genvar k;
generate
    for (k = 0; k < 2; k = k + 1) begin : g_window
        wire [1:0] window_set;
        assign window_set = {window_slot[k], (k == 1)};
        assign window_end[k] = window_open[k] & ((window_age[k*14 +: 14] == SEED_WINDOW - 1) | (segment_done & (segment_down == (k == 1))));
        assign short_close[k] = window_end[k] & ~set_closed[window_set] & ~(seed_close & (seed_set == window_set));
    end
endgenerate

assign miss_count = {1'b0, seed_miss} + {1'b0, short_close[0]} + {1'b0, short_close[1]};

// Table writes use decoded enables and constant indices. Yosys writes a
// variable part-select on the left as a select starting below bit 0,
// which Verilator reads unshifted.
always @(posedge clk) begin
    if (reset) begin
        window_open  <= 2'b00;
        window_slot  <= 2'b00;
        window_age   <= 28'd0;
        set_valid    <= 12'd0;
        set_known    <= 4'd0;
        set_declared <= 8'd0;
        set_stored   <= 8'd0;
        set_closed   <= 4'd0;
    end else begin
        for (set = 0; set < 4; set = set + 1) begin
            // Seed word
            if (seed_accepted & (seed_set == set[1:0])) begin
                set_known[set] <= 1'b1;
                if (seed_first_word)
                    set_declared[set*2 +: 2] <= seed_count;
                if (seed_store)
                    set_stored[set*2 +: 2] <= seed_stored_next;
                if (seed_close)
                    set_closed[set] <= 1'b1;
                for (slot = 0; slot < 3; slot = slot + 1) begin
                    if (seed_store & (seed_slot == slot[1:0]))
                        set_valid[set*3 + slot] <= 1'b1;
                end
            end

            // Window end
            if (window_end[set[0]] & (window_slot[set[0]] == set[1]))
                set_closed[set] <= 1'b1;

            // New complete segment
            if (segment_done & (segment_set == set[1:0])) begin
                set_valid[set*3 +: 3]    <= 3'b000;
                set_known[set]           <= 1'b0;
                set_stored[set*2 +: 2]   <= 2'd0;
                set_closed[set]          <= 1'b0;
            end
        end

        // Window age
        for (kind = 0; kind < 2; kind = kind + 1) begin
            if (segment_done & (segment_down == kind[0])) begin
                window_open[kind]          <= 1'b1;
                window_slot[kind]          <= segment_slot;
                window_age[kind*14 +: 14]  <= 14'd0;
            end else begin
                if (window_end[kind])
                    window_open[kind] <= 1'b0;
                if (window_open[kind])
                    window_age[kind*14 +: 14] <= window_age[kind*14 +: 14] + 14'd1;
            end
        end
    end
end

always @(posedge clk) begin
    for (entry = 0; entry < 12; entry = entry + 1) begin
        if (seed_store & (seed_entry == entry[3:0]))
            set_bin[entry*9 +: 9] <= seed_data[8:0];
    end
end

// ------------------------------------------------------------------
// Pair, return and pass control
// ------------------------------------------------------------------

reg [1:0] state;
reg       work_slot;
reg       work_down;
reg [1:0] work_index;
reg [2:0] pass_count;
reg [2:0] max_passes;
reg [1:0] pair_tag;
reg [1:0] next_tag;
reg       streaming;
reg [9:0] stream_count;

wire [1:0] work_set;
wire [2:0] work_entries;
wire       work_valid;
wire       work_closed;
wire [3:0] work_entry;
wire       last_pass;
wire       pair_end;
wire [9:0] read_index;

assign work_set     = {work_slot, work_down};
assign work_entries = set_valid[work_set*3 +: 3];
assign work_valid   = (work_index == 2'd0) ? work_entries[0] :
                      (work_index == 2'd1) ? work_entries[1] : work_entries[2];
assign work_closed  = set_closed[work_set];
assign work_entry   = {work_set, 1'b0} + {2'b00, work_set} + {2'b00, work_index};
assign last_pass    = converged | (pass_count == max_passes);
assign pair_end     = (state == STATE_SELECT) & (work_index == 2'd3) & work_down;

always @(posedge clk) begin
    if (reset) begin
        state             <= STATE_IDLE;
        processing_busy   <= 1'b0;
        engine_on         <= 1'b0;
        frequency_load    <= 1'b0;
        frequency_advance <= 1'b0;
        cancel_mode       <= 1'b0;
        streaming         <= 1'b0;
        stream_count      <= 10'd0;
        work_slot         <= 1'b0;
        work_down         <= 1'b0;
        work_index        <= 2'd0;
        pass_count        <= 3'd0;
        max_passes        <= 3'd1;
        pair_tag          <= 2'd0;
        next_tag          <= 2'd0;
    end else begin
        frequency_load    <= 1'b0;
        frequency_advance <= 1'b0;

        if (streaming) begin
            stream_count <= stream_count + 10'd1;
            if (stream_count == (cancel_mode ? 10'd515 : 10'd511))
                streaming <= 1'b0;
        end

        case (state)
            STATE_IDLE: begin
                if (pair_start) begin
                    state           <= STATE_SELECT;
                    processing_busy <= 1'b1;
                    work_slot       <= pair_slot;
                    work_down       <= 1'b0;
                    work_index      <= 2'd0;
                    pair_tag        <= next_tag;
                    next_tag        <= next_tag + 2'd1;
                    if (cfg_max_passes == 3'd0)
                        max_passes <= 3'd1;
                    else if (cfg_max_passes == 3'd7)
                        max_passes <= 3'd6;
                    else
                        max_passes <= cfg_max_passes;
                end
            end

            // Slots in order, waiting for a seed until its set closes
            STATE_SELECT: begin
                if (work_index == 2'd3) begin
                    if (work_down) begin
                        state           <= STATE_IDLE;
                        processing_busy <= 1'b0;
                    end else begin
                        work_down  <= 1'b1;
                        work_index <= 2'd0;
                    end
                end else if (work_valid) begin
                    state          <= STATE_PASS;
                    engine_on      <= 1'b1;
                    frequency_load <= 1'b1;
                    pass_count     <= 3'd1;
                    cancel_mode    <= 1'b0;
                    streaming      <= 1'b1;
                    stream_count   <= 10'd0;
                end else if (work_closed) begin
                    work_index <= work_index + 2'd1;
                end
            end

            STATE_PASS: begin
                if (update_done) begin
                    streaming    <= 1'b1;
                    stream_count <= 10'd0;
                    if (last_pass) begin
                        state       <= STATE_CANCEL;
                        cancel_mode <= 1'b1;
                    end else begin
                        frequency_advance <= 1'b1;
                        pass_count        <= pass_count + 3'd1;
                    end
                end
            end

            STATE_CANCEL: begin
                if (cancel_done) begin
                    state      <= STATE_SELECT;
                    engine_on  <= 1'b0;
                    work_index <= work_index + 2'd1;
                end
            end

            default: begin
                state <= STATE_IDLE;
            end
        endcase
    end
end

always @(posedge clk) begin
    if (state == STATE_IDLE)
        threshold <= cfg_threshold;
end

always @(posedge clk) begin
    if ((state == STATE_SELECT) & work_valid)
        seed_bin <= set_bin[work_entry*9 +: 9];
end

// Sample tokens, one per cycle
assign token_valid = streaming & ~stream_count[9];
assign token_first = token_valid & (stream_count[8:0] == 9'd0);
assign token_last  = token_valid & (stream_count[8:0] == 9'd511);
assign token_odd   = stream_count[0];

// A pass reads word k with token 2k. The cancellation reads it with token
// 2k + 4, when the word meets the tone of sample 2k + 1 in the canceller
// and the write-back falls between two reads.
assign read_index   = cancel_mode ? stream_count - 10'd4 : stream_count;
assign read_valid   = streaming & ~read_index[9] & ~read_index[0];
assign read_address = read_index[8:1];
assign bank         = {work_slot, work_down};

// ------------------------------------------------------------------
// Result buffer
// ------------------------------------------------------------------

// Two halves of six entries, filled and sent alternately
reg [2*RESULT_DEPTH*ENTRY_WIDTH-1:0] results;
reg                                  fill_half;
reg [2:0]                            fill_count;
reg [2:0]                            send_count;
reg [2:0]                            send_index;
reg [1:0]                            send_tag;
reg [2:0]                            credits;

integer result_entry;

wire                   result_write;
wire [3:0]             fill_entry;
wire [3:0]             send_entry;
wire                   send_pending;
wire                   send_now;
wire [ENTRY_WIDTH-1:0] send_word;
wire [ENTRY_WIDTH-1:0] result_word;

assign result_write = (state == STATE_CANCEL) & cancel_done;
assign fill_entry   = {1'b0, fill_count} + (fill_half ? 4'd6 : 4'd0);
assign send_entry   = {1'b0, send_index} + (fill_half ? 4'd0 : 4'd6);
assign send_pending = send_index != send_count;
assign send_now     = send_pending & (credits != 3'd0);
assign send_word    = results[send_entry*ENTRY_WIDTH +: ENTRY_WIDTH];
assign result_word  = {saturated, converged, ~work_down, work_index, amplitude, frequency_next};

always @(posedge clk) begin
    for (result_entry = 0; result_entry < 2*RESULT_DEPTH; result_entry = result_entry + 1) begin
        if (result_write & (fill_entry == result_entry[3:0]))
            results[result_entry*ENTRY_WIDTH +: ENTRY_WIDTH] <= result_word;
    end
end

always @(posedge clk) begin
    if (reset) begin
        fill_half  <= 1'b0;
        fill_count <= 3'd0;
        send_count <= 3'd0;
        send_index <= 3'd0;
        send_tag   <= 2'd0;
        credits    <= RESULT_CREDITS[2:0];
        res_valid  <= 1'b0;
        res_data   <= {RESULT_WIDTH{1'b0}};
    end else begin
        credits <= credits - {2'b00, send_now} + {2'b00, credit};

        res_valid <= send_now;
        if (send_now) begin
            res_data   <= {send_word[44:43], send_index + 3'd1 == send_count, send_tag, send_word[42:0]};
            send_index <= send_index + 3'd1;
        end

        if (result_write)
            fill_count <= fill_count + 3'd1;

        // A finished pair is sent when the older one is out, else dropped
        if (pair_end) begin
            fill_count <= 3'd0;
            if (~send_pending) begin
                fill_half  <= ~fill_half;
                send_count <= fill_count;
                send_index <= 3'd0;
                send_tag   <= pair_tag;
            end
        end
    end
end

// ------------------------------------------------------------------
// Status
// ------------------------------------------------------------------

reg        pass_timing;
reg [9:0]  pass_timer;
reg [15:0] pair_timer;

wire first_read;
wire pass_measured;
wire pair_measured;

function [15:0] saturating_add;
    input [15:0] count;
    input [1:0]  increment;
    reg   [16:0] sum;
    begin
        sum = {1'b0, count} + {15'd0, increment};
        saturating_add = sum[16] ? 16'hFFFF : sum[15:0];
    end
endfunction

assign first_read    = read_valid & (read_address == {ADDRESS_WIDTH{1'b0}});
assign pass_measured = first_read & pass_timing & (pass_timer > sts_pass_cycles);
assign pair_measured = pair_end & (pair_timer > sts_pair_cycles);

always @(posedge clk) begin
    if (reset) begin
        pass_timing     <= 1'b0;
        pass_timer      <= 10'd0;
        pair_timer      <= 16'd0;
        sts_pair_cycles <= 16'd0;
        sts_pass_cycles <= 10'd0;
        sts_pairs       <= 16'd0;
        sts_discards    <= 16'd0;
        sts_seed_misses <= 16'd0;
        sts_drops       <= 16'd0;
        sts_saturations <= 16'd0;
        sts_unconverged <= 16'd0;
    end else begin
        // Pass time, first read to next first read
        if (first_read) begin
            pass_timing <= ~cancel_mode;
            pass_timer  <= 10'd1;
        end else if (pass_timing & (pass_timer != 10'd1023)) begin
            pass_timer <= pass_timer + 10'd1;
        end
        if (pass_measured)
            sts_pass_cycles <= pass_timer;

        // Pair time, hand-over to end of processing
        if ((state == STATE_IDLE) & pair_start)
            pair_timer <= 16'd1;
        else if (processing_busy & (pair_timer != 16'hFFFF))
            pair_timer <= pair_timer + 16'd1;
        if (pair_measured)
            sts_pair_cycles <= pair_timer;

        // Event counters
        if (pair_end)
            sts_pairs <= saturating_add(sts_pairs, 2'd1);
        if (pair_end & send_pending & (fill_count != 3'd0))
            sts_drops <= saturating_add(sts_drops, 2'd1);
        if ((state == STATE_PASS) & update_done & last_pass & ~converged)
            sts_unconverged <= saturating_add(sts_unconverged, 2'd1);
        sts_discards    <= saturating_add(sts_discards, discard_count);
        sts_seed_misses <= saturating_add(sts_seed_misses, miss_count);
        sts_saturations <= saturating_add(sts_saturations, saturation_count);
    end
end

endmodule
