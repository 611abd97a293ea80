// ------------------------------------------------------------------
// feu_params.vh: channel partition constants
// ------------------------------------------------------------------

// Included inside each module body, so not every module uses every value
// verilator lint_off UNUSEDPARAM

// Sizing
localparam MIXER_WIDTH    = 14;
localparam TABLE_WIDTH    = MIXER_WIDTH - 1;

// Sample and bin formats
localparam SAMPLE_WIDTH   = 16;
localparam OPERAND_WIDTH  = 17;
localparam TONE_WIDTH     = 19;
localparam ROTATED_WIDTH  = 17;
localparam ACC_WIDTH      = 26;
localparam BIN_WIDTH      = 17;
localparam BIN_SHIFT      = 9;
localparam POWER_WIDTH    = 34;
localparam PHASE_WIDTH    = 32;
localparam QUOTIENT_WIDTH = 16;
localparam AMP_WIDTH      = 16;
localparam FREQ_WIDTH     = 24;

// Segment and memory
localparam SAMPLE_COUNT   = 512;
localparam WORD_COUNT     = 256;
localparam WORD_WIDTH     = 64;
localparam ADDRESS_WIDTH  = 8;

// Seeds, returns and results
localparam SEED_WINDOW    = 12800;
localparam MAX_PASSES     = 6;
localparam RESULT_DEPTH   = 6;
localparam RESULT_CREDITS = 6;
localparam ENTRY_WIDTH    = 45;
localparam RESULT_WIDTH   = 48;

// verilator lint_on UNUSEDPARAM
