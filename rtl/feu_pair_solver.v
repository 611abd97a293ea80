// ------------------------------------------------------------------
// feu_pair_solver.v: up and down result matching into point records
// ------------------------------------------------------------------

module feu_pair_solver (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [7:0]   result_valid,
    input  wire [383:0] result_data,
    output reg  [7:0]   result_credit,
    input  wire [16:0]  doppler_limit,
    input  wire [15:0]  range_scale,
    input  wire [15:0]  velocity_scale,
    output reg          record_valid,
    output reg  [63:0]  record_data,
    input  wire         record_ready,
    output reg  [15:0]  records,
    output reg  [15:0]  unmatched
);

    localparam DEPTH = 6;
    localparam WIDTH = 48;

    localparam S_IDLE     = 4'd0;
    localparam S_PAIR     = 4'd1;
    localparam S_FIND     = 4'd2;
    localparam S_UP       = 4'd3;
    localparam S_SCAN     = 4'd4;
    localparam S_DOWN     = 4'd5;
    localparam S_SUM      = 4'd6;
    localparam S_MULTIPLY = 4'd7;
    localparam S_CLAMP    = 4'd8;
    localparam S_ABS      = 4'd9;
    localparam S_GATE     = 4'd10;
    localparam S_PICK     = 4'd11;
    localparam S_EMIT     = 4'd12;
    localparam S_NEXT     = 4'd13;
    localparam S_COUNT    = 4'd14;
    localparam S_FREE     = 4'd15;

    // Result fields
    localparam AMPLITUDE_LSB = 24;
    localparam SLOT_LSB      = 40;
    localparam UP_BIT        = 42;
    localparam TAG_LSB       = 43;
    localparam LAST_BIT      = 45;
    localparam CONVERGED_BIT = 46;
    localparam SATURATED_BIT = 47;

    reg  [3:0]              state;
    reg  [2:0]              beam;
    reg  [2:0]              last_beam;
    reg  [2:0]              free_left;

    reg  [7:0]              input_valid;
    reg  [383:0]            input_data;

    wire [DEPTH*WIDTH*8-1:0] entry_flat;
    wire [23:0]             head_flat;
    wire [7:0]              pair_ready;
    wire [DEPTH*8-1:0]      last_flat;
    wire [DEPTH*8-1:0]      up_flat;
    wire [DEPTH*8-1:0]      converged_flat;
    wire [DEPTH*16-1:0]     slot_flat;

    // ------------------------------------------------------------------
    // Input buffers
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            input_valid <= 8'd0;
        end else begin
            input_valid <= result_valid;
        end
    end

    always @(posedge clk) begin
        input_data <= result_data;
    end

    genvar b;
    genvar k;
    generate
        for (b = 0; b < 8; b = b + 1) begin : gen_beam
            reg  [2:0] head;
            reg  [2:0] tail;
            reg  [2:0] complete;

            wire       write         = input_valid[b];
            wire       write_last    = input_valid[b] & input_data[WIDTH*b+LAST_BIT];
            wire       release_entry = (state == S_FREE) & (beam == b);
            wire       release_pair  = release_entry & (free_left == 3'd1);

            always @(posedge clk) begin
                if (reset) begin
                    head     <= 3'd0;
                    tail     <= 3'd0;
                    complete <= 3'd0;
                end else begin
                    if (write) begin
                        tail <= (tail == DEPTH - 1) ? 3'd0 : tail + 3'd1;
                    end

                    if (release_entry) begin
                        head <= (head == DEPTH - 1) ? 3'd0 : head + 3'd1;
                    end

                    if (write_last & ~release_pair) begin
                        complete <= complete + 3'd1;
                    end else if (release_pair & ~write_last) begin
                        complete <= complete - 3'd1;
                    end
                end
            end

            assign head_flat[3*b+2:3*b] = head;
            assign pair_ready[b]        = (complete != 3'd0);

            // Credits keep the partition from sending into an occupied
            // entry, and the entries hold no reset, so the enable is not
            // forced in reset.
            for (k = 0; k < DEPTH; k = k + 1) begin : gen_entry
                wire             entry_clk;
                reg  [WIDTH-1:0] payload;

                feu_clock_gate u_gate (
                    .clk       (clk),
                    .enable    (write & (tail == k)),
                    .scan_en   (scan_en),
                    .gated_clk (entry_clk)
                );

                always @(posedge entry_clk) begin
                    payload <= input_data[WIDTH*b+:WIDTH];
                end

                assign entry_flat[WIDTH*(DEPTH*b+k)+:WIDTH] = payload;
                assign last_flat[DEPTH*b+k]                 = payload[LAST_BIT];
                assign up_flat[DEPTH*b+k]                   = payload[UP_BIT];
                assign converged_flat[DEPTH*b+k]            = payload[CONVERGED_BIT];
                assign slot_flat[2*(DEPTH*b+k)+:2]          = payload[SLOT_LSB+1:SLOT_LSB];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Pair selection
    // ------------------------------------------------------------------

    reg  [2:0]  next_beam;
    reg         next_found;
    reg  [2:0]  candidate_beam;
    integer     step_index;

    // Round robin, starting after the last beam served
    always @(*) begin
        next_beam  = last_beam;
        next_found = 1'b0;
        for (step_index = 1; step_index <= 8; step_index = step_index + 1) begin
            candidate_beam = last_beam + step_index[2:0];
            if (~next_found & pair_ready[candidate_beam]) begin
                next_beam  = candidate_beam;
                next_found = 1'b1;
            end
        end
    end

    // Flags of the selected beam
    reg  [5:0]  beam_last;
    reg  [5:0]  beam_up;
    reg  [5:0]  beam_converged;
    reg  [11:0] beam_slot;
    reg  [2:0]  beam_head;
    reg         beam_hit;
    integer     flag_beam;

    always @(*) begin
        beam_last      = 6'd0;
        beam_up        = 6'd0;
        beam_converged = 6'd0;
        beam_slot      = 12'd0;
        beam_head      = 3'd0;
        for (flag_beam = 0; flag_beam < 8; flag_beam = flag_beam + 1) begin
            beam_hit       = (beam == flag_beam[2:0]);
            beam_last      = beam_last | ({6{beam_hit}} & last_flat[DEPTH*flag_beam+:DEPTH]);
            beam_up        = beam_up | ({6{beam_hit}} & up_flat[DEPTH*flag_beam+:DEPTH]);
            beam_converged = beam_converged | ({6{beam_hit}} & converged_flat[DEPTH*flag_beam+:DEPTH]);
            beam_slot      = beam_slot | ({12{beam_hit}} & slot_flat[2*DEPTH*flag_beam+:2*DEPTH]);
            beam_head      = beam_head | ({3{beam_hit}} & head_flat[3*flag_beam+:3]);
        end
    end

    // Entries from the head up to the first with last set
    reg  [5:0]  pair_walk;
    reg         walk_open;
    reg  [3:0]  walk_position;
    integer     walk_step;

    always @(*) begin
        pair_walk = 6'd0;
        walk_open = 1'b1;
        for (walk_step = 0; walk_step < DEPTH; walk_step = walk_step + 1) begin
            walk_position = {1'b0, beam_head} + walk_step[3:0];
            if (walk_position >= DEPTH) begin
                walk_position = walk_position - DEPTH;
            end
            if (walk_open) begin
                pair_walk[walk_position[2:0]] = 1'b1;
            end
            if (beam_last[walk_position[2:0]]) begin
                walk_open = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Entry read
    // ------------------------------------------------------------------

    reg  [2:0]  read_index;
    reg  [23:0] read_frequency;
    reg  [15:0] read_amplitude;
    reg  [1:0]  read_tag;
    reg         read_saturated;
    reg         read_hit;
    integer     read_beam;
    integer     read_slot;
    integer     read_base;

    // One-hot AND-OR over all 48 entries
    always @(*) begin
        read_frequency = 24'd0;
        read_amplitude = 16'd0;
        read_tag       = 2'd0;
        read_saturated = 1'b0;
        for (read_beam = 0; read_beam < 8; read_beam = read_beam + 1) begin
            for (read_slot = 0; read_slot < DEPTH; read_slot = read_slot + 1) begin
                read_base      = WIDTH * (DEPTH * read_beam + read_slot);
                read_hit       = (beam == read_beam[2:0]) & (read_index == read_slot[2:0]);
                read_frequency = read_frequency | ({24{read_hit}} & entry_flat[read_base+:24]);
                read_amplitude = read_amplitude | ({16{read_hit}} & entry_flat[read_base+AMPLITUDE_LSB+:16]);
                read_tag       = read_tag | ({2{read_hit}} & entry_flat[read_base+TAG_LSB+:2]);
                read_saturated = read_saturated | (read_hit & entry_flat[read_base+SATURATED_BIT]);
            end
        end
    end

    // ------------------------------------------------------------------
    // Matching
    // ------------------------------------------------------------------

    reg  [16:0] limit;
    reg  [15:0] range_factor;
    reg  [15:0] velocity_factor;

    reg  [5:0]  member;
    reg  [5:0]  entry_up;
    reg  [5:0]  entry_converged;
    reg  [11:0] entry_slot;
    reg  [5:0]  used;
    reg  [1:0]  up_slot;
    reg  [2:0]  scan_index;
    reg  [1:0]  pair_records;

    reg  [23:0] up_frequency;
    reg  [15:0] up_amplitude;
    reg  [1:0]  up_tag;
    reg         up_saturated;
    reg  [23:0] down_frequency;
    reg  [15:0] down_amplitude;
    reg         down_saturated;

    reg         range_mode;
    reg  [24:0] multiplicand;
    reg  [25:0] product_high;
    reg  [15:0] product_low;
    reg  [3:0]  multiply_step;

    reg  [17:0] value;
    reg         value_clamped;
    reg  [17:0] magnitude;
    reg  [15:0] intensity;

    reg         best_found;
    reg  [2:0]  best_index;
    reg  [1:0]  best_slot;
    reg  [17:0] best_magnitude;
    reg  [17:0] best_velocity;
    reg         best_clamped;

    // Up result of the current slot
    reg  [5:0]  up_hit;
    reg  [2:0]  up_index;
    integer     up_entry;

    always @(*) begin
        up_index = 3'd0;
        for (up_entry = DEPTH - 1; up_entry >= 0; up_entry = up_entry - 1) begin
            up_hit[up_entry] = member[up_entry] & entry_up[up_entry] & entry_converged[up_entry] & (entry_slot[2*up_entry+:2] == up_slot);
            if (up_hit[up_entry]) begin
                up_index = up_entry[2:0];
            end
        end
    end

    wire        scan_candidate = member[scan_index] & ~entry_up[scan_index] & entry_converged[scan_index] & ~used[scan_index];

    wire [24:0] frequency_sum        = {up_frequency[23], up_frequency} + {down_frequency[23], down_frequency};
    wire [24:0] frequency_difference = {down_frequency[23], down_frequency} - {up_frequency[23], up_frequency};

    // Serial multiply, one multiplier bit a step
    wire [25:0] partial    = product_low[0] ? {multiplicand[24], multiplicand} : 26'd0;
    wire [25:0] accumulate = product_high + partial;

    // Product bits 40 to 22, clamped to 18 bits
    wire        overflow    = product_high[24] ^ product_high[23];
    wire [17:0] clamp_value = product_high[24] ? 18'h20000 : 18'h1FFFF;

    wire [1:0]  candidate_slot = entry_slot[2*read_index+:2];
    wire        within_limit   = (magnitude <= {1'b0, limit});
    wire        better         = ~best_found | (magnitude < best_magnitude) | ((magnitude == best_magnitude) & (candidate_slot < best_slot));

    wire [15:0] amplitude_mean = {1'b0, up_amplitude[15:1]} + {1'b0, down_amplitude[15:1]} + {15'd0, up_amplitude[0] & down_amplitude[0]};
    wire [2:0]  pair_size      = {2'd0, member[0]} + {2'd0, member[1]} + {2'd0, member[2]} + {2'd0, member[3]} + {2'd0, member[4]} + {2'd0, member[5]};
    wire [2:0]  unused_count   = pair_size - {pair_records, 1'b0};
    wire [16:0] unmatched_sum  = {1'b0, unmatched} + {14'd0, unused_count};

    always @(posedge clk) begin
        if (reset) begin
            state         <= S_IDLE;
            last_beam     <= 3'd7;
            record_valid  <= 1'b0;
            records       <= 16'd0;
            unmatched     <= 16'd0;
            result_credit <= 8'd0;
        end else begin
            result_credit <= 8'd0;

            case (state)
                S_IDLE: begin
                    if (next_found) begin
                        state           <= S_PAIR;
                        beam            <= next_beam;
                        limit           <= doppler_limit;
                        range_factor    <= range_scale;
                        velocity_factor <= velocity_scale;
                    end
                end

                S_PAIR: begin
                    state           <= S_FIND;
                    member          <= pair_walk;
                    entry_up        <= beam_up;
                    entry_converged <= beam_converged;
                    entry_slot      <= beam_slot;
                    used            <= 6'd0;
                    up_slot         <= 2'd0;
                    pair_records    <= 2'd0;
                end

                S_FIND: begin
                    if (up_hit != 6'd0) begin
                        state      <= S_UP;
                        read_index <= up_index;
                    end else if (up_slot == 2'd2) begin
                        state <= S_COUNT;
                    end else begin
                        up_slot <= up_slot + 2'd1;
                    end
                end

                S_UP: begin
                    state        <= S_SCAN;
                    up_frequency <= read_frequency;
                    up_amplitude <= read_amplitude;
                    up_tag       <= read_tag;
                    up_saturated <= read_saturated;
                    scan_index   <= 3'd0;
                    best_found   <= 1'b0;
                end

                S_SCAN: begin
                    if (scan_index == DEPTH) begin
                        state      <= best_found ? S_PICK : S_NEXT;
                        read_index <= best_index;
                    end else begin
                        scan_index <= scan_index + 3'd1;
                        if (scan_candidate) begin
                            state      <= S_DOWN;
                            read_index <= scan_index;
                        end
                    end
                end

                S_DOWN: begin
                    state          <= S_SUM;
                    range_mode     <= 1'b0;
                    down_frequency <= read_frequency;
                end

                S_SUM: begin
                    state         <= S_MULTIPLY;
                    multiplicand  <= range_mode ? frequency_difference : frequency_sum;
                    product_high  <= 26'd0;
                    product_low   <= range_mode ? range_factor : velocity_factor;
                    multiply_step <= 4'd0;
                    intensity     <= amplitude_mean;
                end

                S_MULTIPLY: begin
                    product_high  <= {accumulate[25], accumulate[25:1]};
                    product_low   <= {accumulate[0], product_low[15:1]};
                    multiply_step <= multiply_step + 4'd1;
                    if (multiply_step == 4'd15) begin
                        state <= S_CLAMP;
                    end
                end

                S_CLAMP: begin
                    state         <= range_mode ? S_EMIT : S_ABS;
                    value         <= overflow ? clamp_value : product_high[23:6];
                    value_clamped <= overflow;
                end

                S_ABS: begin
                    state     <= S_GATE;
                    magnitude <= value[17] ? ~value + 18'd1 : value;
                end

                S_GATE: begin
                    state <= S_SCAN;
                    if (within_limit & better) begin
                        best_found     <= 1'b1;
                        best_index     <= read_index;
                        best_slot      <= candidate_slot;
                        best_magnitude <= magnitude;
                        best_velocity  <= value;
                        best_clamped   <= value_clamped;
                    end
                end

                S_PICK: begin
                    state          <= S_SUM;
                    range_mode     <= 1'b1;
                    down_frequency <= read_frequency;
                    down_amplitude <= read_amplitude;
                    down_saturated <= read_saturated;
                end

                S_EMIT: begin
                    if (~record_valid) begin
                        record_valid <= 1'b1;
                        record_data  <= {best_clamped, value_clamped, up_saturated | down_saturated, beam, up_tag, best_slot, up_slot, intensity, best_velocity, value};
                    end else if (record_ready) begin
                        state        <= S_NEXT;
                        record_valid <= 1'b0;
                        used         <= used | (6'd1 << best_index);
                        pair_records <= pair_records + 2'd1;
                        records      <= (records == 16'hFFFF) ? records : records + 16'd1;
                    end
                end

                S_NEXT: begin
                    if (up_slot == 2'd2) begin
                        state <= S_COUNT;
                    end else begin
                        state   <= S_FIND;
                        up_slot <= up_slot + 2'd1;
                    end
                end

                S_COUNT: begin
                    state     <= S_FREE;
                    free_left <= pair_size;
                    unmatched <= unmatched_sum[16] ? 16'hFFFF : unmatched_sum[15:0];
                end

                S_FREE: begin
                    result_credit <= 8'd1 << beam;
                    free_left     <= free_left - 3'd1;
                    if (free_left == 3'd1) begin
                        state     <= S_IDLE;
                        last_beam <= beam;
                    end
                end
            endcase
        end
    end

endmodule
