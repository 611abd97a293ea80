// ------------------------------------------------------------------
// kolding_feu.v: top level with eight channel partitions
// ------------------------------------------------------------------

module kolding_feu (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire [191:0] smp_data,
    input  wire         smp_valid,
    input  wire         smp_up,
    input  wire         seed_valid,
    input  wire [31:0]  seed_data,

    output wire         pt_valid,
    output wire [63:0]  pt_data,
    input  wire         pt_ready,

    input  wire         ring_in_valid,
    input  wire         ring_in_write,
    input  wire [15:0]  ring_in_addr,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire         ring_out_write,
    output wire [15:0]  ring_out_addr,
    output wire [31:0]  ring_out_data,

    input  wire         scan_en,
    // The top's own chains (32 to 34) are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [34:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [34:0]  scan_out
);

    // North: partition reset, max passes, threshold, seed word, up marker, lane
    localparam NORTH_WIDTH = 77;

    // South: status counters, result word
    localparam SOUTH_WIDTH = 170;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    wire core_reset_sync;
    wire ring_reset_sync;

    reg  core_retime_first;
    reg  core_retime_second;
    reg  core_reset_fanout;
    reg  core_reset_delay;
    reg  core_reset;

    reg  ring_retime_first;
    reg  ring_reset;

    feu_reset_sync u_core_reset (
        .clk           (clk),
        .async_reset_n (rst_n),
        .reset         (core_reset_sync)
    );

    feu_reset_sync u_ring_reset (
        .clk           (ring_clk),
        .async_reset_n (ring_rst_n),
        .reset         (ring_reset_sync)
    );

    // The retiming flops align the assertion to the clock. The core
    // reset then takes three more stages both to the partitions (fanout
    // flop, north station, partition input flop) and to the central
    // logic, so the whole block leaves reset at one edge.
    always @(posedge clk) begin
        core_retime_first  <= core_reset_sync;
        core_retime_second <= core_retime_first;
        core_reset_fanout  <= core_retime_second;
        core_reset_delay   <= core_reset_fanout;
        core_reset         <= core_reset_delay;
    end

    always @(posedge ring_clk) begin
        ring_retime_first <= ring_reset_sync;
        ring_reset        <= ring_retime_first;
    end

    // ------------------------------------------------------------------
    // Central section
    // ------------------------------------------------------------------

    wire [7:0]                beam_seed_valid;
    wire [31:0]               beam_seed_data;
    wire                      sample_valid;
    wire                      sample_up;

    wire [15:0]               cfg_threshold;
    wire [2:0]                cfg_max_passes;
    wire [16:0]               cfg_doppler_limit;
    wire [15:0]               cfg_range_scale;
    wire [15:0]               cfg_velocity_scale;

    wire [7:0]                solver_credit;
    wire [15:0]               records;
    wire [15:0]               unmatched;
    wire                      record_valid;
    wire [63:0]               record_data;
    wire                      record_ready;

    wire [15:0]               north_valid;
    wire [8*NORTH_WIDTH-1:0]  north_data;
    wire [7:0]                credit_valid;

    wire [7:0]                res_valid;
    wire [383:0]              res_data;
    wire [975:0]              channel_status;
    wire [7:0]                station_result_valid;
    wire [383:0]              station_result_data;
    wire [975:0]              station_status;

    feu_seed_router u_seed_router (
        .clk             (clk),
        .reset           (core_reset),
        .seed_valid      (seed_valid),
        .seed_data       (seed_data),
        .smp_valid       (smp_valid),
        .smp_up          (smp_up),
        .beam_seed_valid (beam_seed_valid),
        .beam_seed_data  (beam_seed_data),
        .sample_valid    (sample_valid),
        .sample_up       (sample_up)
    );

    feu_ring_node u_ring_node (
        .ring_clk           (ring_clk),
        .ring_reset         (ring_reset),
        .ring_in_valid      (ring_in_valid),
        .ring_in_write      (ring_in_write),
        .ring_in_addr       (ring_in_addr),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_write     (ring_out_write),
        .ring_out_addr      (ring_out_addr),
        .ring_out_data      (ring_out_data),
        .clk                (clk),
        .core_reset         (core_reset),
        .scan_en            (scan_en),
        .cfg_threshold      (cfg_threshold),
        .cfg_max_passes     (cfg_max_passes),
        .cfg_doppler_limit  (cfg_doppler_limit),
        .cfg_range_scale    (cfg_range_scale),
        .cfg_velocity_scale (cfg_velocity_scale),
        .channel_status     (station_status),
        .records            (records),
        .unmatched          (unmatched)
    );

    feu_pair_solver u_pair_solver (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .result_valid   (station_result_valid),
        .result_data    (station_result_data),
        .result_credit  (solver_credit),
        .doppler_limit  (cfg_doppler_limit),
        .range_scale    (cfg_range_scale),
        .velocity_scale (cfg_velocity_scale),
        .record_valid   (record_valid),
        .record_data    (record_data),
        .record_ready   (record_ready),
        .records        (records),
        .unmatched      (unmatched)
    );

    feu_point_fifo u_point_fifo (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .push_valid (record_valid),
        .push_data  (record_data),
        .push_ready (record_ready),
        .pt_valid   (pt_valid),
        .pt_data    (pt_data),
        .pt_ready   (pt_ready)
    );

    assign scan_out[34:32] = 3'd0;

    // ------------------------------------------------------------------
    // Beam 0
    // ------------------------------------------------------------------

    feu_station #(
        .VALID_WIDTH (2),
        .DATA_WIDTH  (NORTH_WIDTH),
        .EARLY_WIDTH (24)
    ) u_north_0 (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  ({beam_seed_valid[0], sample_valid}),
        .data_in   ({~core_reset_fanout, cfg_max_passes, cfg_threshold, beam_seed_data, sample_up, smp_data[23:0]}),
        .valid_out (north_valid[1:0]),
        .data_out  (north_data[76:0])
    );

    feu_channel u_channel_0 (
        .clk             (clk),
        .rst_n           (north_data[76]),
        .smp_valid       (north_valid[0]),
        .smp_up          (north_data[24]),
        .smp_data        (north_data[23:0]),
        .seed_valid      (north_valid[1]),
        .seed_data       (north_data[56:25]),
        .cfg_threshold   (north_data[72:57]),
        .cfg_max_passes  (north_data[75:73]),
        .res_valid       (res_valid[0]),
        .res_data        (res_data[47:0]),
        .res_credit      (credit_valid[0]),
        .sts_pair_cycles (channel_status[15:0]),
        .sts_pass_cycles (channel_status[25:16]),
        .sts_pairs       (channel_status[41:26]),
        .sts_discards    (channel_status[57:42]),
        .sts_seed_misses (channel_status[73:58]),
        .sts_drops       (channel_status[89:74]),
        .sts_saturations (channel_status[105:90]),
        .sts_unconverged (channel_status[121:106]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0])
    );

    feu_station #(
        .VALID_WIDTH (2),
        .DATA_WIDTH  (SOUTH_WIDTH),
        .EARLY_WIDTH (0)
    ) u_south_0 (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  ({solver_credit[0], res_valid[0]}),
        .data_in   ({channel_status[121:0], res_data[47:0]}),
        .valid_out ({credit_valid[0], station_result_valid[0]}),
        .data_out  ({station_status[121:0], station_result_data[47:0]})
    );

    // ------------------------------------------------------------------
    // Beam 1
    // ------------------------------------------------------------------

    feu_station #(
        .VALID_WIDTH (2),
        .DATA_WIDTH  (NORTH_WIDTH),
        .EARLY_WIDTH (24)
    ) u_north_1 (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  ({beam_seed_valid[1], sample_valid}),
        .data_in   ({~core_reset_fanout, cfg_max_passes, cfg_threshold, beam_seed_data, sample_up, smp_data[47:24]}),
        .valid_out (north_valid[3:2]),
        .data_out  (north_data[153:77])
    );

    feu_channel u_channel_1 (
        .clk             (clk),
        .rst_n           (north_data[153]),
        .smp_valid       (north_valid[2]),
        .smp_up          (north_data[101]),
        .smp_data        (north_data[100:77]),
        .seed_valid      (north_valid[3]),
        .seed_data       (north_data[133:102]),
        .cfg_threshold   (north_data[149:134]),
        .cfg_max_passes  (north_data[152:150]),
        .res_valid       (res_valid[1]),
        .res_data        (res_data[95:48]),
        .res_credit      (credit_valid[1]),
        .sts_pair_cycles (channel_status[137:122]),
        .sts_pass_cycles (channel_status[147:138]),
        .sts_pairs       (channel_status[163:148]),
        .sts_discards    (channel_status[179:164]),
        .sts_seed_misses (channel_status[195:180]),
        .sts_drops       (channel_status[211:196]),
        .sts_saturations (channel_status[227:212]),
        .sts_unconverged (channel_status[243:228]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4])
    );

    feu_station #(
        .VALID_WIDTH (2),
        .DATA_WIDTH  (SOUTH_WIDTH),
        .EARLY_WIDTH (0)
    ) u_south_1 (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  ({solver_credit[1], res_valid[1]}),
        .data_in   ({channel_status[243:122], res_data[95:48]}),
        .valid_out ({credit_valid[1], station_result_valid[1]}),
        .data_out  ({station_status[243:122], station_result_data[95:48]})
    );

    // ------------------------------------------------------------------
    // Beam 2
    // ------------------------------------------------------------------

    feu_station #(
        .VALID_WIDTH (2),
        .DATA_WIDTH  (NORTH_WIDTH),
        .EARLY_WIDTH (24)
    ) u_north_2 (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  ({beam_seed_valid[2], sample_valid}),
        .data_in   ({~core_reset_fanout, cfg_max_passes, cfg_threshold, beam_seed_data, sample_up, smp_data[71:48]}),
        .valid_out (north_valid[5:4]),
        .data_out  (north_data[230:154])
    );

    feu_channel u_channel_2 (
        .clk             (clk),
        .rst_n           (north_data[230]),
        .smp_valid       (north_valid[4]),
        .smp_up          (north_data[178]),
        .smp_data        (north_data[177:154]),
        .seed_valid      (north_valid[5]),
        .seed_data       (north_data[210:179]),
        .cfg_threshold   (north_data[226:211]),
        .cfg_max_passes  (north_data[229:227]),
        .res_valid       (res_valid[2]),
        .res_data        (res_data[143:96]),
        .res_credit      (credit_valid[2]),
        .sts_pair_cycles (channel_status[259:244]),
        .sts_pass_cycles (channel_status[269:260]),
        .sts_pairs       (channel_status[285:270]),
        .sts_discards    (channel_status[301:286]),
        .sts_seed_misses (channel_status[317:302]),
        .sts_drops       (channel_status[333:318]),
        .sts_saturations (channel_status[349:334]),
        .sts_unconverged (channel_status[365:350]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8])
    );

    feu_station #(
        .VALID_WIDTH (2),
        .DATA_WIDTH  (SOUTH_WIDTH),
        .EARLY_WIDTH (0)
    ) u_south_2 (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  ({solver_credit[2], res_valid[2]}),
        .data_in   ({channel_status[365:244], res_data[143:96]}),
        .valid_out ({credit_valid[2], station_result_valid[2]}),
        .data_out  ({station_status[365:244], station_result_data[143:96]})
    );

    // ------------------------------------------------------------------
    // Beam 3
    // ------------------------------------------------------------------

    feu_station #(
        .VALID_WIDTH (2),
        .DATA_WIDTH  (NORTH_WIDTH),
        .EARLY_WIDTH (24)
    ) u_north_3 (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  ({beam_seed_valid[3], sample_valid}),
        .data_in   ({~core_reset_fanout, cfg_max_passes, cfg_threshold, beam_seed_data, sample_up, smp_data[95:72]}),
        .valid_out (north_valid[7:6]),
        .data_out  (north_data[307:231])
    );

    feu_channel u_channel_3 (
        .clk             (clk),
        .rst_n           (north_data[307]),
        .smp_valid       (north_valid[6]),
        .smp_up          (north_data[255]),
        .smp_data        (north_data[254:231]),
        .seed_valid      (north_valid[7]),
        .seed_data       (north_data[287:256]),
        .cfg_threshold   (north_data[303:288]),
        .cfg_max_passes  (north_data[306:304]),
        .res_valid       (res_valid[3]),
        .res_data        (res_data[191:144]),
        .res_credit      (credit_valid[3]),
        .sts_pair_cycles (channel_status[381:366]),
        .sts_pass_cycles (channel_status[391:382]),
        .sts_pairs       (channel_status[407:392]),
        .sts_discards    (channel_status[423:408]),
        .sts_seed_misses (channel_status[439:424]),
        .sts_drops       (channel_status[455:440]),
        .sts_saturations (channel_status[471:456]),
        .sts_unconverged (channel_status[487:472]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12])
    );

    feu_station #(
        .VALID_WIDTH (2),
        .DATA_WIDTH  (SOUTH_WIDTH),
        .EARLY_WIDTH (0)
    ) u_south_3 (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  ({solver_credit[3], res_valid[3]}),
        .data_in   ({channel_status[487:366], res_data[191:144]}),
        .valid_out ({credit_valid[3], station_result_valid[3]}),
        .data_out  ({station_status[487:366], station_result_data[191:144]})
    );

    // ------------------------------------------------------------------
    // Beam 4
    // ------------------------------------------------------------------

    feu_station #(
        .VALID_WIDTH (2),
        .DATA_WIDTH  (NORTH_WIDTH),
        .EARLY_WIDTH (24)
    ) u_north_4 (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  ({beam_seed_valid[4], sample_valid}),
        .data_in   ({~core_reset_fanout, cfg_max_passes, cfg_threshold, beam_seed_data, sample_up, smp_data[119:96]}),
        .valid_out (north_valid[9:8]),
        .data_out  (north_data[384:308])
    );

    feu_channel u_channel_4 (
        .clk             (clk),
        .rst_n           (north_data[384]),
        .smp_valid       (north_valid[8]),
        .smp_up          (north_data[332]),
        .smp_data        (north_data[331:308]),
        .seed_valid      (north_valid[9]),
        .seed_data       (north_data[364:333]),
        .cfg_threshold   (north_data[380:365]),
        .cfg_max_passes  (north_data[383:381]),
        .res_valid       (res_valid[4]),
        .res_data        (res_data[239:192]),
        .res_credit      (credit_valid[4]),
        .sts_pair_cycles (channel_status[503:488]),
        .sts_pass_cycles (channel_status[513:504]),
        .sts_pairs       (channel_status[529:514]),
        .sts_discards    (channel_status[545:530]),
        .sts_seed_misses (channel_status[561:546]),
        .sts_drops       (channel_status[577:562]),
        .sts_saturations (channel_status[593:578]),
        .sts_unconverged (channel_status[609:594]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[19:16]),
        .scan_out        (scan_out[19:16])
    );

    feu_station #(
        .VALID_WIDTH (2),
        .DATA_WIDTH  (SOUTH_WIDTH),
        .EARLY_WIDTH (0)
    ) u_south_4 (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  ({solver_credit[4], res_valid[4]}),
        .data_in   ({channel_status[609:488], res_data[239:192]}),
        .valid_out ({credit_valid[4], station_result_valid[4]}),
        .data_out  ({station_status[609:488], station_result_data[239:192]})
    );

    // ------------------------------------------------------------------
    // Beam 5
    // ------------------------------------------------------------------

    feu_station #(
        .VALID_WIDTH (2),
        .DATA_WIDTH  (NORTH_WIDTH),
        .EARLY_WIDTH (24)
    ) u_north_5 (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  ({beam_seed_valid[5], sample_valid}),
        .data_in   ({~core_reset_fanout, cfg_max_passes, cfg_threshold, beam_seed_data, sample_up, smp_data[143:120]}),
        .valid_out (north_valid[11:10]),
        .data_out  (north_data[461:385])
    );

    feu_channel u_channel_5 (
        .clk             (clk),
        .rst_n           (north_data[461]),
        .smp_valid       (north_valid[10]),
        .smp_up          (north_data[409]),
        .smp_data        (north_data[408:385]),
        .seed_valid      (north_valid[11]),
        .seed_data       (north_data[441:410]),
        .cfg_threshold   (north_data[457:442]),
        .cfg_max_passes  (north_data[460:458]),
        .res_valid       (res_valid[5]),
        .res_data        (res_data[287:240]),
        .res_credit      (credit_valid[5]),
        .sts_pair_cycles (channel_status[625:610]),
        .sts_pass_cycles (channel_status[635:626]),
        .sts_pairs       (channel_status[651:636]),
        .sts_discards    (channel_status[667:652]),
        .sts_seed_misses (channel_status[683:668]),
        .sts_drops       (channel_status[699:684]),
        .sts_saturations (channel_status[715:700]),
        .sts_unconverged (channel_status[731:716]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[23:20]),
        .scan_out        (scan_out[23:20])
    );

    feu_station #(
        .VALID_WIDTH (2),
        .DATA_WIDTH  (SOUTH_WIDTH),
        .EARLY_WIDTH (0)
    ) u_south_5 (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  ({solver_credit[5], res_valid[5]}),
        .data_in   ({channel_status[731:610], res_data[287:240]}),
        .valid_out ({credit_valid[5], station_result_valid[5]}),
        .data_out  ({station_status[731:610], station_result_data[287:240]})
    );

    // ------------------------------------------------------------------
    // Beam 6
    // ------------------------------------------------------------------

    feu_station #(
        .VALID_WIDTH (2),
        .DATA_WIDTH  (NORTH_WIDTH),
        .EARLY_WIDTH (24)
    ) u_north_6 (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  ({beam_seed_valid[6], sample_valid}),
        .data_in   ({~core_reset_fanout, cfg_max_passes, cfg_threshold, beam_seed_data, sample_up, smp_data[167:144]}),
        .valid_out (north_valid[13:12]),
        .data_out  (north_data[538:462])
    );

    feu_channel u_channel_6 (
        .clk             (clk),
        .rst_n           (north_data[538]),
        .smp_valid       (north_valid[12]),
        .smp_up          (north_data[486]),
        .smp_data        (north_data[485:462]),
        .seed_valid      (north_valid[13]),
        .seed_data       (north_data[518:487]),
        .cfg_threshold   (north_data[534:519]),
        .cfg_max_passes  (north_data[537:535]),
        .res_valid       (res_valid[6]),
        .res_data        (res_data[335:288]),
        .res_credit      (credit_valid[6]),
        .sts_pair_cycles (channel_status[747:732]),
        .sts_pass_cycles (channel_status[757:748]),
        .sts_pairs       (channel_status[773:758]),
        .sts_discards    (channel_status[789:774]),
        .sts_seed_misses (channel_status[805:790]),
        .sts_drops       (channel_status[821:806]),
        .sts_saturations (channel_status[837:822]),
        .sts_unconverged (channel_status[853:838]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[27:24]),
        .scan_out        (scan_out[27:24])
    );

    feu_station #(
        .VALID_WIDTH (2),
        .DATA_WIDTH  (SOUTH_WIDTH),
        .EARLY_WIDTH (0)
    ) u_south_6 (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  ({solver_credit[6], res_valid[6]}),
        .data_in   ({channel_status[853:732], res_data[335:288]}),
        .valid_out ({credit_valid[6], station_result_valid[6]}),
        .data_out  ({station_status[853:732], station_result_data[335:288]})
    );

    // ------------------------------------------------------------------
    // Beam 7
    // ------------------------------------------------------------------

    feu_station #(
        .VALID_WIDTH (2),
        .DATA_WIDTH  (NORTH_WIDTH),
        .EARLY_WIDTH (24)
    ) u_north_7 (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  ({beam_seed_valid[7], sample_valid}),
        .data_in   ({~core_reset_fanout, cfg_max_passes, cfg_threshold, beam_seed_data, sample_up, smp_data[191:168]}),
        .valid_out (north_valid[15:14]),
        .data_out  (north_data[615:539])
    );

    feu_channel u_channel_7 (
        .clk             (clk),
        .rst_n           (north_data[615]),
        .smp_valid       (north_valid[14]),
        .smp_up          (north_data[563]),
        .smp_data        (north_data[562:539]),
        .seed_valid      (north_valid[15]),
        .seed_data       (north_data[595:564]),
        .cfg_threshold   (north_data[611:596]),
        .cfg_max_passes  (north_data[614:612]),
        .res_valid       (res_valid[7]),
        .res_data        (res_data[383:336]),
        .res_credit      (credit_valid[7]),
        .sts_pair_cycles (channel_status[869:854]),
        .sts_pass_cycles (channel_status[879:870]),
        .sts_pairs       (channel_status[895:880]),
        .sts_discards    (channel_status[911:896]),
        .sts_seed_misses (channel_status[927:912]),
        .sts_drops       (channel_status[943:928]),
        .sts_saturations (channel_status[959:944]),
        .sts_unconverged (channel_status[975:960]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[31:28]),
        .scan_out        (scan_out[31:28])
    );

    feu_station #(
        .VALID_WIDTH (2),
        .DATA_WIDTH  (SOUTH_WIDTH),
        .EARLY_WIDTH (0)
    ) u_south_7 (
        .clk       (clk),
        .reset     (core_reset),
        .valid_in  ({solver_credit[7], res_valid[7]}),
        .data_in   ({channel_status[975:854], res_data[383:336]}),
        .valid_out ({credit_valid[7], station_result_valid[7]}),
        .data_out  ({station_status[975:854], station_result_data[383:336]})
    );

endmodule
