// ------------------------------------------------------------------
// feu_ring_node.v: register ring node and its clock crossings
// ------------------------------------------------------------------

module feu_ring_node (
    input  wire          ring_clk,
    input  wire          ring_reset,
    input  wire          ring_in_valid,
    input  wire          ring_in_write,
    input  wire [15:0]   ring_in_addr,
    input  wire [31:0]   ring_in_data,
    output reg           ring_out_valid,
    output reg           ring_out_write,
    output reg  [15:0]   ring_out_addr,
    output reg  [31:0]   ring_out_data,

    input  wire          clk,
    input  wire          core_reset,
    input  wire          scan_en,
    output reg  [15:0]   cfg_threshold,
    output reg  [2:0]    cfg_max_passes,
    output reg  [16:0]   cfg_doppler_limit,
    output reg  [15:0]   cfg_range_scale,
    output reg  [15:0]   cfg_velocity_scale,
    input  wire [975:0]  channel_status,
    input  wire [15:0]   records,
    input  wire [15:0]   unmatched
);

    localparam [7:0]  WINDOW            = 8'h4B;
    localparam [31:0] ID_VALUE          = 32'h4B46_4555;

    localparam [7:0]  OFFSET_ID         = 8'h00;
    localparam [7:0]  OFFSET_CONTROL    = 8'h01;
    localparam [7:0]  OFFSET_STATUS     = 8'h02;
    localparam [7:0]  OFFSET_SNAP_COUNT = 8'h03;
    localparam [7:0]  OFFSET_THRESHOLD  = 8'h10;
    localparam [7:0]  OFFSET_MAX_PASSES = 8'h11;
    localparam [7:0]  OFFSET_DOPPLER    = 8'h12;
    localparam [7:0]  OFFSET_RANGE      = 8'h13;
    localparam [7:0]  OFFSET_VELOCITY   = 8'h14;
    localparam [7:0]  OFFSET_RECORDS    = 8'h20;
    localparam [7:0]  OFFSET_UNMATCHED  = 8'h21;

    localparam [15:0] THRESHOLD_RESET   = 16'd655;
    localparam [2:0]  MAX_PASSES_RESET  = 3'd6;
    localparam [16:0] DOPPLER_RESET     = 17'h1FFFF;
    localparam [15:0] RANGE_RESET       = 16'h1000;
    localparam [15:0] VELOCITY_RESET    = 16'h1000;

    localparam CONFIG_WIDTH             = 68;
    localparam STATUS_WIDTH             = 1008;
    localparam CHANNEL_FIELDS           = 122;

    wire                    core_reset_ring;
    wire                    config_ack_ring;
    wire                    snapshot_ack_ring;
    wire                    config_request_core;
    wire                    snapshot_request_core;

    reg                     config_ack;
    reg                     snapshot_ack;
    reg  [STATUS_WIDTH-1:0] capture;

    reg  [15:0]             threshold;
    reg  [2:0]              max_passes;
    reg  [16:0]             doppler_limit;
    reg  [15:0]             range_scale;
    reg  [15:0]             velocity_scale;

    reg                     config_pending;
    reg                     config_request;
    reg  [CONFIG_WIDTH-1:0] config_hold;

    reg                     snapshot_busy;
    reg                     snapshot_discarded;
    reg  [15:0]             snapshot_count;
    reg                     shadow_loaded;
    reg  [STATUS_WIDTH-1:0] shadow;

    reg  [31:0]             read_value;

    // ------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------

    // Crossings into the ring domain
    feu_sync u_core_reset_sync (
        .clk      (ring_clk),
        .data_in  (core_reset),
        .data_out (core_reset_ring)
    );

    feu_sync u_config_ack_sync (
        .clk      (ring_clk),
        .data_in  (config_ack),
        .data_out (config_ack_ring)
    );

    feu_sync u_snapshot_ack_sync (
        .clk      (ring_clk),
        .data_in  (snapshot_ack),
        .data_out (snapshot_ack_ring)
    );

    // Access decode
    wire [7:0] offset       = ring_in_addr[7:0];
    wire       window_hit   = ring_in_valid & (ring_in_addr[15:8] == WINDOW);
    wire       write_hit    = window_hit & ring_in_write;
    wire       read_hit     = window_hit & ~ring_in_write;
    wire       config_write = write_hit & (offset >= OFFSET_THRESHOLD) & (offset <= OFFSET_VELOCITY);

    wire       snapshot_idle     = ~snapshot_busy & ~snapshot_ack_ring;
    wire       snapshot_start    = write_hit & (offset == OFFSET_CONTROL) & ring_in_data[0] & snapshot_idle;
    wire       snapshot_complete = snapshot_busy & snapshot_ack_ring & ~core_reset_ring;
    wire       load_start        = config_pending & ~config_request & ~config_ack_ring & ~core_reset_ring;

    // Configuration registers
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            threshold      <= THRESHOLD_RESET;
            max_passes     <= MAX_PASSES_RESET;
            doppler_limit  <= DOPPLER_RESET;
            range_scale    <= RANGE_RESET;
            velocity_scale <= VELOCITY_RESET;
        end else if (write_hit) begin
            case (offset)
                OFFSET_THRESHOLD:  threshold      <= ring_in_data[15:0];
                OFFSET_MAX_PASSES: max_passes     <= ring_in_data[2:0];
                OFFSET_DOPPLER:    doppler_limit  <= ring_in_data[16:0];
                OFFSET_RANGE:      range_scale    <= ring_in_data[15:0];
                OFFSET_VELOCITY:   velocity_scale <= ring_in_data[15:0];
                default:           ;
            endcase
        end
    end

    // Configuration load request
    always @(posedge ring_clk) begin
        if (ring_reset | core_reset_ring) begin
            config_pending <= 1'b1;
            config_request <= 1'b0;
        end else begin
            if (load_start) begin
                config_request <= 1'b1;
            end else if (config_ack_ring) begin
                config_request <= 1'b0;
            end

            // A write in the cycle of a load start keeps the load pending
            if (config_write) begin
                config_pending <= 1'b1;
            end else if (load_start) begin
                config_pending <= 1'b0;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (load_start & ~ring_reset) begin
            config_hold <= {velocity_scale, range_scale, doppler_limit, max_passes, threshold};
        end
    end

    // Snapshot control
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            snapshot_busy      <= 1'b0;
            snapshot_discarded <= 1'b0;
            snapshot_count     <= 16'd0;
            shadow_loaded      <= 1'b0;
        end else if (snapshot_busy & core_reset_ring) begin
            snapshot_busy      <= 1'b0;
            snapshot_discarded <= 1'b1;
        end else if (snapshot_complete) begin
            snapshot_busy  <= 1'b0;
            snapshot_count <= snapshot_count + 16'd1;
            shadow_loaded  <= 1'b1;
        end else if (snapshot_start) begin
            snapshot_busy      <= 1'b1;
            snapshot_discarded <= 1'b0;
        end
    end

    // The shadow has no reset. Reads are masked until the first snapshot
    // after a ring reset, which saves a reset on its 1008 flops, and its
    // gate enable is not forced in reset.
    wire shadow_clk;

    feu_clock_gate u_shadow_gate (
        .clk       (ring_clk),
        .enable    (snapshot_complete),
        .scan_en   (scan_en),
        .gated_clk (shadow_clk)
    );

    always @(posedge shadow_clk) begin
        shadow <= capture;
    end

    // Snapshot words, beam-major
    wire [15:0] snapshot_word [0:63];

    genvar beam;
    generate
        for (beam = 0; beam < 8; beam = beam + 1) begin : gen_beam_word
            localparam BASE = CHANNEL_FIELDS * beam;

            assign snapshot_word[8*beam+0] = shadow[BASE+15:BASE];
            assign snapshot_word[8*beam+1] = {6'd0, shadow[BASE+25:BASE+16]};
            assign snapshot_word[8*beam+2] = shadow[BASE+41:BASE+26];
            assign snapshot_word[8*beam+3] = shadow[BASE+57:BASE+42];
            assign snapshot_word[8*beam+4] = shadow[BASE+73:BASE+58];
            assign snapshot_word[8*beam+5] = shadow[BASE+89:BASE+74];
            assign snapshot_word[8*beam+6] = shadow[BASE+105:BASE+90];
            assign snapshot_word[8*beam+7] = shadow[BASE+121:BASE+106];
        end
    endgenerate

    // Offsets 0x40 to 0xBF, eight words for each beam
    wire       beam_range  = (offset[7] ^ offset[6]) & ~offset[3];
    wire [5:0] beam_select = {~offset[6], offset[5:4], offset[2:0]};

    // Both busy bits stay set until the acknowledge has returned to 0, so a
    // request made once they read 0 is always taken.
    wire       snapshot_active = snapshot_busy | snapshot_ack_ring;
    wire       config_active   = config_pending | config_request | config_ack_ring;
    wire [2:0] status_bits     = {snapshot_discarded, config_active, snapshot_active};

    // Read data
    always @(*) begin
        case (offset)
            OFFSET_ID:         read_value = ID_VALUE;
            OFFSET_STATUS:     read_value = {29'd0, status_bits};
            OFFSET_SNAP_COUNT: read_value = {16'd0, snapshot_count};
            OFFSET_THRESHOLD:  read_value = {16'd0, threshold};
            OFFSET_MAX_PASSES: read_value = {29'd0, max_passes};
            OFFSET_DOPPLER:    read_value = {15'd0, doppler_limit};
            OFFSET_RANGE:      read_value = {16'd0, range_scale};
            OFFSET_VELOCITY:   read_value = {16'd0, velocity_scale};
            OFFSET_RECORDS:    read_value = {16'd0, shadow[991:976] & {16{shadow_loaded}}};
            OFFSET_UNMATCHED:  read_value = {16'd0, shadow[1007:992] & {16{shadow_loaded}}};
            default:           read_value = {16'd0, snapshot_word[beam_select] & {16{shadow_loaded & beam_range}}};
        endcase
    end

    // Ring output register
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
            ring_out_write <= 1'b0;
            ring_out_addr  <= 16'd0;
            ring_out_data  <= 32'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_write <= ring_in_write;
            ring_out_addr  <= ring_in_addr;
            ring_out_data  <= read_hit ? read_value : ring_in_data;
        end
    end

    // ------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------

    feu_sync u_config_request_sync (
        .clk      (clk),
        .data_in  (config_request),
        .data_out (config_request_core)
    );

    feu_sync u_snapshot_request_sync (
        .clk      (clk),
        .data_in  (snapshot_busy),
        .data_out (snapshot_request_core)
    );

    // Configuration copy
    always @(posedge clk) begin
        if (core_reset) begin
            cfg_threshold      <= THRESHOLD_RESET;
            cfg_max_passes     <= MAX_PASSES_RESET;
            cfg_doppler_limit  <= DOPPLER_RESET;
            cfg_range_scale    <= RANGE_RESET;
            cfg_velocity_scale <= VELOCITY_RESET;
            config_ack         <= 1'b0;
        end else if (config_request_core & ~config_ack) begin
            cfg_threshold      <= config_hold[15:0];
            cfg_max_passes     <= config_hold[18:16];
            cfg_doppler_limit  <= config_hold[35:19];
            cfg_range_scale    <= config_hold[51:36];
            cfg_velocity_scale <= config_hold[67:52];
            config_ack         <= 1'b1;
        end else if (~config_request_core) begin
            config_ack <= 1'b0;
        end
    end

    // Status capture, held from sack until sreq falls
    wire capture_take = snapshot_request_core & ~snapshot_ack & ~core_reset;
    wire capture_clk;

    always @(posedge clk) begin
        if (core_reset) begin
            snapshot_ack <= 1'b0;
        end else if (capture_take) begin
            snapshot_ack <= 1'b1;
        end else if (~snapshot_request_core) begin
            snapshot_ack <= 1'b0;
        end
    end

    feu_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture_take),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture <= {unmatched, records, channel_status};
    end

endmodule
