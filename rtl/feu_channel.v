// ------------------------------------------------------------------
// feu_channel.v: channel partition of one receive beam
// ------------------------------------------------------------------

module feu_channel (
    clk,
    rst_n,
    smp_valid,
    smp_up,
    smp_data,
    seed_valid,
    seed_data,
    cfg_threshold,
    cfg_max_passes,
    res_valid,
    res_data,
    res_credit,
    sts_pair_cycles,
    sts_pass_cycles,
    sts_pairs,
    sts_discards,
    sts_seed_misses,
    sts_drops,
    sts_saturations,
    sts_unconverged,
    scan_en,
    scan_in,
    scan_out
);

`include "feu_params.vh"

input  wire                    clk;
input  wire                    rst_n;
input  wire                    smp_valid;
input  wire                    smp_up;
input  wire [23:0]             smp_data;
input  wire                    seed_valid;
// Beam and reserved fields of the seed word are not used
// verilator lint_off UNUSEDSIGNAL
input  wire [31:0]             seed_data;
// verilator lint_on UNUSEDSIGNAL
input  wire [15:0]             cfg_threshold;
input  wire [2:0]              cfg_max_passes;
output wire                    res_valid;
output wire [RESULT_WIDTH-1:0] res_data;
input  wire                    res_credit;
output wire [15:0]             sts_pair_cycles;
output wire [9:0]              sts_pass_cycles;
output wire [15:0]             sts_pairs;
output wire [15:0]             sts_discards;
output wire [15:0]             sts_seed_misses;
output wire [15:0]             sts_drops;
output wire [15:0]             sts_saturations;
output wire [15:0]             sts_unconverged;
input  wire                    scan_en;
// Scan chains are stitched by the flow
// verilator lint_off UNUSEDSIGNAL
input  wire [3:0]              scan_in;
// verilator lint_on UNUSEDSIGNAL
output wire [3:0]              scan_out;

// ------------------------------------------------------------------
// Port registers
// ------------------------------------------------------------------

reg        reset;
reg        sample_valid;
reg        sample_up;
reg [23:0] sample_data;
reg        seed_word_valid;
reg [13:0] seed_word;
reg [15:0] threshold_port;
reg [2:0]  max_passes_port;
reg        credit;

// The partition reset is this single register, which every register of
// the partition follows at the same edge.
always @(posedge clk) begin
    reset <= ~rst_n;
end

always @(posedge clk) begin
    if (reset) begin
        sample_valid    <= 1'b0;
        seed_word_valid <= 1'b0;
        credit          <= 1'b0;
    end else begin
        sample_valid    <= smp_valid;
        seed_word_valid <= seed_valid;
        credit          <= res_credit;
    end
end

always @(posedge clk) begin
    sample_up       <= smp_up;
    sample_data     <= smp_data;
    seed_word       <= seed_data[13:0];
    threshold_port  <= cfg_threshold;
    max_passes_port <= cfg_max_passes;
end

assign scan_out = 4'b0000;

// ------------------------------------------------------------------
// Capture and sequencer
// ------------------------------------------------------------------

wire                     capture_write;
wire [1:0]               capture_bank;
wire [ADDRESS_WIDTH-1:0] capture_address;
wire [WORD_WIDTH-1:0]    capture_data;
wire                     segment_done;
wire                     segment_up;
wire                     segment_slot;
wire                     pair_start;
wire                     pair_slot;
wire [1:0]               discard_count;
wire                     processing_busy;

wire                     engine_on;
wire                     frequency_load;
wire [8:0]               seed_bin;
wire                     frequency_advance;
wire                     cancel_mode;
wire [15:0]              threshold;
wire                     token_valid;
wire                     token_first;
wire                     token_last;
wire                     token_odd;
wire                     read_valid;
wire [ADDRESS_WIDTH-1:0] read_address;
wire [1:0]               processing_bank;

wire                     update_done;
wire                     converged;
wire [PHASE_WIDTH-1:0]   frequency_next;
wire [AMP_WIDTH-1:0]     amplitude;
wire [BIN_WIDTH-1:0]     amplitude_real;
wire [BIN_WIDTH-1:0]     amplitude_imag;
wire                     cancel_write;
wire [ADDRESS_WIDTH-1:0] cancel_address;
wire [WORD_WIDTH-1:0]    cancel_data;
wire [1:0]               saturation_count;
wire                     saturated;
wire                     cancel_done;

feu_capture u_capture (
    .clk             (clk),
    .reset           (reset),
    .sample_valid    (sample_valid),
    .sample_up       (sample_up),
    .sample_data     (sample_data),
    .processing_busy (processing_busy),
    .write_valid     (capture_write),
    .write_bank      (capture_bank),
    .write_address   (capture_address),
    .write_data      (capture_data),
    .segment_done    (segment_done),
    .segment_up      (segment_up),
    .segment_slot    (segment_slot),
    .pair_start      (pair_start),
    .pair_slot       (pair_slot),
    .discard_count   (discard_count)
);

feu_sequencer u_sequencer (
    .clk               (clk),
    .reset             (reset),
    .seed_valid        (seed_word_valid),
    .seed_data         (seed_word),
    .segment_done      (segment_done),
    .segment_up        (segment_up),
    .segment_slot      (segment_slot),
    .pair_start        (pair_start),
    .pair_slot         (pair_slot),
    .discard_count     (discard_count),
    .cfg_threshold     (threshold_port),
    .cfg_max_passes    (max_passes_port),
    .update_done       (update_done),
    .converged         (converged),
    .frequency_next    (frequency_next[PHASE_WIDTH-1:PHASE_WIDTH-FREQ_WIDTH]),
    .amplitude         (amplitude),
    .cancel_done       (cancel_done),
    .saturation_count  (saturation_count),
    .saturated         (saturated),
    .credit            (credit),
    .processing_busy   (processing_busy),
    .engine_on         (engine_on),
    .frequency_load    (frequency_load),
    .seed_bin          (seed_bin),
    .frequency_advance (frequency_advance),
    .cancel_mode       (cancel_mode),
    .threshold         (threshold),
    .token_valid       (token_valid),
    .token_first       (token_first),
    .token_last        (token_last),
    .token_odd         (token_odd),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .bank              (processing_bank),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .sts_pair_cycles   (sts_pair_cycles),
    .sts_pass_cycles   (sts_pass_cycles),
    .sts_pairs         (sts_pairs),
    .sts_discards      (sts_discards),
    .sts_seed_misses   (sts_seed_misses),
    .sts_drops         (sts_drops),
    .sts_saturations   (sts_saturations),
    .sts_unconverged   (sts_unconverged)
);

// ------------------------------------------------------------------
// Sample banks
// ------------------------------------------------------------------

// Capture and processing never address the same bank in one cycle,
// because capture owns the slot that processing does not.
wire [3:0]               bank_enable;
wire [3:0]               bank_write;
wire [ADDRESS_WIDTH-1:0] bank_address [0:3];
wire [WORD_WIDTH-1:0]    bank_write_data [0:3];
wire [WORD_WIDTH-1:0]    bank_read_data [0:3];
wire [WORD_WIDTH-1:0]    read_data;

genvar b;
generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
        wire capture_hit;
        wire processing_hit;

        assign capture_hit        = capture_write & (capture_bank == b);
        assign processing_hit     = (read_valid | cancel_write) & (processing_bank == b);
        assign bank_enable[b]     = capture_hit | processing_hit;
        assign bank_write[b]      = capture_hit | (processing_hit & cancel_write);
        assign bank_address[b]    = capture_hit ? capture_address : (cancel_write ? cancel_address : read_address);
        assign bank_write_data[b] = capture_hit ? capture_data : cancel_data;
    end
endgenerate

feu_sram u_bank_0 (
    .clk        (clk),
    .reset      (reset),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
);

feu_sram u_bank_1 (
    .clk        (clk),
    .reset      (reset),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
);

feu_sram u_bank_2 (
    .clk        (clk),
    .reset      (reset),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
);

feu_sram u_bank_3 (
    .clk        (clk),
    .reset      (reset),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
);

assign read_data = bank_read_data[0] | bank_read_data[1] | bank_read_data[2] | bank_read_data[3];

// ------------------------------------------------------------------
// Estimator, clock gated between returns
// ------------------------------------------------------------------

wire engine_clk;

// The gate is held open during reset to let every gated register reset
feu_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_on | reset),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
);

wire [PHASE_WIDTH-1:0]  frequency;
wire                    phase_valid;
wire                    phase_odd;
wire                    table_valid;
wire                    table_first;
wire                    table_last;
wire                    table_odd;
wire [MIXER_WIDTH-1:0]  cos_value;
wire [MIXER_WIDTH-1:0]  sin_value;
wire [WORD_WIDTH-1:0]   word;
wire                    mix_valid;
wire                    mix_first;
wire                    mix_last;
wire                    mix_odd;
wire [SAMPLE_WIDTH-1:0] mix_real;
wire [SAMPLE_WIDTH-1:0] mix_imag;
wire [TONE_WIDTH-1:0]   tone_real;
wire [TONE_WIDTH-1:0]   tone_imag;
wire [ACC_WIDTH-1:0]    zero_real;
wire [ACC_WIDTH-1:0]    zero_imag;
wire [ACC_WIDTH-1:0]    plus_real;
wire [ACC_WIDTH-1:0]    plus_imag;
wire [ACC_WIDTH-1:0]    minus_real;
wire [ACC_WIDTH-1:0]    minus_imag;
wire                    zero_done;
wire                    bins_done;

feu_nco u_nco (
    .clk               (engine_clk),
    .reset             (reset),
    .frequency_load    (frequency_load),
    .seed_bin          (seed_bin),
    .frequency_advance (frequency_advance),
    .frequency_next    (frequency_next),
    .token_valid       (token_valid),
    .token_first       (token_first),
    .token_last        (token_last),
    .token_odd         (token_odd),
    .frequency         (frequency),
    .phase_valid       (phase_valid),
    .phase_odd         (phase_odd),
    .table_valid       (table_valid),
    .table_first       (table_first),
    .table_last        (table_last),
    .table_odd         (table_odd),
    .cos_value         (cos_value),
    .sin_value         (sin_value)
);

feu_mixer u_mixer (
    .clk            (engine_clk),
    .reset          (reset),
    .cancel_mode    (cancel_mode),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .amplitude_real (amplitude_real),
    .amplitude_imag (amplitude_imag),
    .phase_valid    (phase_valid),
    .phase_odd      (phase_odd),
    .table_valid    (table_valid),
    .table_first    (table_first),
    .table_last     (table_last),
    .table_odd      (table_odd),
    .cos_value      (cos_value),
    .sin_value      (sin_value),
    .word           (word),
    .mix_valid      (mix_valid),
    .mix_first      (mix_first),
    .mix_last       (mix_last),
    .mix_odd        (mix_odd),
    .mix_real       (mix_real),
    .mix_imag       (mix_imag),
    .tone_real      (tone_real),
    .tone_imag      (tone_imag)
);

feu_bin_accumulator u_bins (
    .clk         (engine_clk),
    .reset       (reset),
    .cancel_mode (cancel_mode),
    .table_valid (table_valid),
    .table_first (table_first),
    .table_last  (table_last),
    .mix_real    (mix_real),
    .mix_imag    (mix_imag),
    .zero_real   (zero_real),
    .zero_imag   (zero_imag),
    .plus_real   (plus_real),
    .plus_imag   (plus_imag),
    .minus_real  (minus_real),
    .minus_imag  (minus_imag),
    .zero_done   (zero_done),
    .done        (bins_done)
);

feu_update u_update (
    .clk            (engine_clk),
    .reset          (reset),
    .zero_ready     (zero_done),
    .start          (bins_done),
    .zero_real      (zero_real),
    .zero_imag      (zero_imag),
    .plus_real      (plus_real),
    .plus_imag      (plus_imag),
    .minus_real     (minus_real),
    .minus_imag     (minus_imag),
    .frequency      (frequency),
    .threshold      (threshold),
    .done           (update_done),
    .converged      (converged),
    .frequency_next (frequency_next),
    .amplitude_real (amplitude_real),
    .amplitude_imag (amplitude_imag),
    .amplitude      (amplitude)
);

feu_canceller u_canceller (
    .clk              (engine_clk),
    .reset            (reset),
    .cancel_mode      (cancel_mode),
    .mix_valid        (mix_valid),
    .mix_first        (mix_first),
    .mix_last         (mix_last),
    .mix_odd          (mix_odd),
    .tone_real        (tone_real),
    .tone_imag        (tone_imag),
    .word             (word),
    .write_valid      (cancel_write),
    .write_address    (cancel_address),
    .write_data       (cancel_data),
    .saturation_count (saturation_count),
    .saturated        (saturated),
    .done             (cancel_done)
);

endmodule
