// ------------------------------------------------------------------
// kolding_feu_tb.sv: self-checking testbench of the Kolding-FEU top
// ------------------------------------------------------------------

`timescale 1ns/1ps

module kolding_feu_tb;

  // ================================================================
  // Constants
  // ================================================================

  localparam int          LANES             = 8;
  localparam int          SEGMENT           = 512;
  localparam int          SAMPLE_SPACING    = 25;
  localparam int          PAIR_SPAN         = 2 * SEGMENT * SAMPLE_SPACING;
  localparam int          PAIR_CYCLES_LIMIT = 25600;
  localparam int          PASS_CYCLES_LIMIT = 560;
  localparam real         PI                = 3.141592653589793;

  localparam real         RING_PERIOD_NS    = 10.0;
  localparam real         RING_OFFSET_NS    = 3.3;
  localparam real         RESET_MIN_NS      = 40.0;
  localparam int          RESET_MIN_CYCLES  = 32;

  // Reset timing in edges counted from the reset edge (1 = first edge)
  localparam int          CORE_ACCEPT_EDGE  = 8;
  localparam int          CORE_QUIET_EDGE   = 7;
  localparam int          RING_ACCEPT_EDGE  = 5;
  localparam int          RING_BLOCK_EDGE   = 3;

  localparam logic [7:0]  WINDOW            = 8'h4B;
  localparam logic [31:0] ID_VALUE          = 32'h4B46_4555;

  localparam logic [7:0]  OFF_ID             = 8'h00;
  localparam logic [7:0]  OFF_CONTROL        = 8'h01;
  localparam logic [7:0]  OFF_STATUS         = 8'h02;
  localparam logic [7:0]  OFF_SNAP_COUNT     = 8'h03;
  localparam logic [7:0]  OFF_THRESHOLD      = 8'h10;
  localparam logic [7:0]  OFF_MAX_PASSES     = 8'h11;
  localparam logic [7:0]  OFF_DOPPLER_LIMIT  = 8'h12;
  localparam logic [7:0]  OFF_RANGE_SCALE    = 8'h13;
  localparam logic [7:0]  OFF_VELOCITY_SCALE = 8'h14;
  localparam logic [7:0]  OFF_RECORDS        = 8'h20;
  localparam logic [7:0]  OFF_UNMATCHED      = 8'h21;
  localparam logic [7:0]  OFF_BEAM           = 8'h40;

  localparam int          REG_PAIR_CYCLES   = 0;
  localparam int          REG_PASS_CYCLES   = 1;
  localparam int          REG_PAIRS         = 2;
  localparam int          REG_DISCARDS      = 3;
  localparam int          REG_SEED_MISSES   = 4;
  localparam int          REG_DROPS         = 5;
  localparam int          REG_SATURATIONS   = 6;
  localparam int          REG_UNCONVERGED   = 7;

  localparam logic [31:0] THRESHOLD_RESET      = 32'd655;
  localparam logic [31:0] MAX_PASSES_RESET     = 32'd6;
  localparam logic [31:0] DOPPLER_LIMIT_RESET  = 32'h1FFFF;
  localparam logic [31:0] SCALE_RESET          = 32'h1000;

  // Case files
  localparam int          MAX_EVENTS        = 65536;
  localparam int          MAX_SAMPLES       = 65536;
  localparam int          MAX_RECORDS       = 8192;
  localparam int          META_WORDS        = 5 + 6 * LANES;
  localparam logic [31:0] META_ANY          = 32'hFFFF_FFFF;

  localparam logic [3:0]  KIND_SAMPLE       = 4'd1;
  localparam logic [3:0]  KIND_SEED         = 4'd2;
  localparam logic [3:0]  KIND_RESET        = 4'd4;
  localparam logic [3:0]  KIND_RING_RESET   = 4'd5;
  localparam logic [3:0]  KIND_END          = 4'd15;

  // Bench-made chirp pairs: two targets per beam, a static one in
  // slot 0 and a moving one in slot 1
  localparam int          MOVING_BINS       = 40;
  localparam int          AMPLITUDE_STATIC  = 700;
  localparam int          AMPLITUDE_MOVING  = 450;
  localparam logic [31:0] DOPPLER_NARROW    = 32'd1000;
  // A load written in a pair must end within this many cycles of the
  // pair's last down sample, before the pair's first down pass can end
  localparam int          PAIR_WRITE_LIMIT  = 3000;
  localparam int          FIELD_TOLERANCE   = 16;

  // Down seeds of the solver run. Lone beams get theirs 3,000 cycles
  // after the down segment and 500 apart, and the last two beams get
  // theirs together, 10 cycles after the last lone beam.
  localparam int          SOLVER_FIRST      = 3000;
  localparam int          SOLVER_SPACING    = 500;
  localparam int          SOLVER_LONE       = 6;
  localparam int          SOLVER_GROUP      = 10;

  // Discard checks of the errors run. The burst changes the marker at
  // every sample, so it ends more segments than a 16-bit counter holds.
  localparam int          SEED_WINDOW       = 12800;
  localparam int          TOGGLE_SAMPLES    = 65600;
  localparam logic [31:0] COUNTER_FULL      = 32'hFFFF;

  // ================================================================
  // Ports and design
  // ================================================================

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [191:0] smp_data;
  logic         smp_valid;
  logic         smp_up;
  logic         seed_valid;
  logic [31:0]  seed_data;
  logic         pt_valid;
  logic [63:0]  pt_data;
  logic         pt_ready;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic [15:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [34:0]  scan_in;
  logic [34:0]  scan_out;

  kolding_feu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_up         (smp_up),
    .seed_valid     (seed_valid),
    .seed_data      (seed_data),
    .pt_valid       (pt_valid),
    .pt_data        (pt_data),
    .pt_ready       (pt_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ================================================================
  // Run state and error reporting
  // ================================================================

  string  test_name;

  // Loop bounds held in variables, so Verilator does not unroll loops
  // around inlined tasks (the C++ of the unrolled bench is too large)
  int     beam_total;
  int     register_total;
  string  case_override;
  string  case_root;
  real    clk_period_ns;
  int     core_reset_cycles;
  longint watchdog_cycles;
  int     error_count;
  string  first_error;
  int     snap_count_expected;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 40)
      $display("[%0t ps] ERROR %s", $time, message);
    if (first_error == "")
      first_error = message;
  endfunction

  task automatic finish_run();
    $display("[%0t ps] %s: %0d core cycles", $time, test_name, clk_edges);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  // ================================================================
  // Core side: stimulus player
  // ================================================================

  longint      clk_edges;

  logic [191:0] sample_store  [MAX_SAMPLES];
  int           sample_count;
  longint       play_cycle    [MAX_EVENTS];
  logic [3:0]   play_kind     [MAX_EVENTS];
  logic [31:0]  play_payload  [MAX_EVENTS];
  int           play_sample   [MAX_EVENTS];
  int           play_count;
  int           play_index;

  longint       core_fall_edge;
  bit           core_fall_pending;
  longint       core_release_edge;
  bit           core_release_pending;
  longint       ring_release_edge;
  bit           ring_release_pending;

  int           ready_mode;
  int           ready_percent;
  int           toggle_left;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;

  // Inputs change at the falling edge, half a period from either
  // sampling edge, so the bench is free of races at any period.
  always @(negedge clk) begin
    smp_valid  = 1'b0;
    seed_valid = 1'b0;

    if (core_fall_pending && clk_edges >= core_fall_edge) begin
      rst_n             = 1'b0;
      core_fall_pending = 1'b0;
    end
    if (core_release_pending && clk_edges >= core_release_edge) begin
      rst_n                = 1'b1;
      core_release_pending = 1'b0;
    end
    if (ring_release_pending && clk_edges >= ring_release_edge) begin
      ring_rst_n           = 1'b1;
      ring_release_pending = 1'b0;
      snap_count_expected  = 0;
    end

    while (play_index < play_count && play_cycle[play_index] == clk_edges) begin
      case (play_kind[play_index])
        KIND_SAMPLE: begin
          smp_valid = 1'b1;
          smp_up    = play_payload[play_index][0];
          smp_data  = sample_store[play_sample[play_index]];
        end
        KIND_SEED: begin
          seed_valid = 1'b1;
          seed_data  = play_payload[play_index];
        end
        // A reset event at cycle c takes rst_n low after edge c and
        // high after edge c+L, so edge c+L+8 is the first accepting one
        KIND_RESET: begin
          if (play_payload[play_index] != 0) begin
            core_fall_edge       = clk_edges + 1;
            core_fall_pending    = 1'b1;
            core_release_edge    = clk_edges + 1 + longint'(play_payload[play_index]);
            core_release_pending = 1'b1;
          end
        end
        // A ring reset event at cycle c holds ring_rst_n low from after
        // edge c for L cycles
        KIND_RING_RESET: begin
          if (play_payload[play_index] != 0) begin
            ring_rst_n           = 1'b0;
            ring_release_edge    = clk_edges + longint'(play_payload[play_index]);
            ring_release_pending = 1'b1;
          end
        end
        KIND_END: ;
        default:
          fail($sformatf("event %0d has unknown kind %0d", play_index, play_kind[play_index]));
      endcase
      play_index = play_index + 1;
    end
    if (play_index < play_count && play_cycle[play_index] < clk_edges) begin
      fail($sformatf("event %0d at cycle %0d was not played in time", play_index, play_cycle[play_index]));
      play_index = play_index + 1;
    end

    // Marker burst, one zero sample a cycle
    if (toggle_left > 0) begin
      smp_valid   = 1'b1;
      smp_up      = toggle_left[0];
      smp_data    = '0;
      toggle_left = toggle_left - 1;
    end

    case (ready_mode)
      READY_LOW:    pt_ready = 1'b0;
      READY_TOGGLE: pt_ready = ~pt_ready;
      READY_RANDOM: pt_ready = ($urandom_range(99, 0) < ready_percent);
      default:      pt_ready = 1'b1;
    endcase
  end

  task automatic add_event(input longint cycle, input logic [3:0] kind, input logic [31:0] payload,
                           input int sample);
    if (play_count >= MAX_EVENTS) begin
      fail("event list full");
      return;
    end
    if (play_count > play_index && play_cycle[play_count - 1] > cycle)
      fail($sformatf("event at cycle %0d added out of order", cycle));
    if (cycle <= clk_edges)
      fail($sformatf("event at cycle %0d added too late (now %0d)", cycle, clk_edges));
    play_cycle[play_count]   = cycle;
    play_kind[play_count]    = kind;
    play_payload[play_count] = payload;
    play_sample[play_count]  = sample;
    play_count               = play_count + 1;
  endtask

  // Places an event among those not yet played, after any of the
  // same cycle
  task automatic insert_event(input longint cycle, input logic [3:0] kind, input logic [31:0] payload,
                              input int sample);
    int position;
    if (play_count >= MAX_EVENTS) begin
      fail("event list full");
      return;
    end
    if (cycle <= clk_edges + 1)
      fail($sformatf("event at cycle %0d inserted too late (now %0d)", cycle, clk_edges));
    position = play_count;
    while (position > play_index && play_cycle[position - 1] > cycle) begin
      play_cycle[position]   = play_cycle[position - 1];
      play_kind[position]    = play_kind[position - 1];
      play_payload[position] = play_payload[position - 1];
      play_sample[position]  = play_sample[position - 1];
      position = position - 1;
    end
    play_cycle[position]   = cycle;
    play_kind[position]    = kind;
    play_payload[position] = payload;
    play_sample[position]  = sample;
    play_count             = play_count + 1;
  endtask

  task automatic add_sample(input longint cycle, input bit up, input logic [191:0] data);
    if (sample_count >= MAX_SAMPLES) begin
      fail("sample store full");
      return;
    end
    sample_store[sample_count] = data;
    add_event(cycle, KIND_SAMPLE, {31'd0, up}, sample_count);
    sample_count = sample_count + 1;
  endtask

  task automatic add_seed(input longint cycle, input logic [31:0] word);
    add_event(cycle, KIND_SEED, word, 0);
  endtask

  task automatic clear_player();
    play_count     = 0;
    play_index     = 0;
    sample_count   = 0;
  endtask

  task automatic core_reset_now(input int cycles);
    @(negedge clk);
    rst_n                = 1'b0;
    core_release_edge    = clk_edges + cycles;
    core_release_pending = 1'b1;
  endtask

  task automatic wait_cycles(input longint cycles);
    if (cycles > 0)
      #(clk_period_ns * cycles);
  endtask

  task automatic wait_until_cycle(input longint cycle);
    if (cycle > clk_edges)
      wait_cycles(cycle - clk_edges);
    while (clk_edges < cycle)
      @(negedge clk);
  endtask

  // ================================================================
  // Core side: point port monitor
  // ================================================================

  int          core_since_fall;
  int          core_since_release;
  bit          core_reset_seen;

  logic [63:0] received [$];
  longint      received_cycle [$];
  int          received_mark;
  bit          hold_active;
  logic [63:0] hold_data;

  int          burst_length;
  int          burst_longest;

  logic [1:0]  estimate_tag  [LANES];
  logic [2:0]  estimate_up   [LANES];
  logic [2:0]  estimate_down [LANES];
  bit          estimate_open [LANES];

  function automatic bit core_quiet();
    if (!rst_n)
      return core_since_fall >= CORE_QUIET_EDGE;
    return core_reset_seen && core_since_release <= CORE_ACCEPT_EDGE;
  endfunction

  function automatic void note_record(input logic [63:0] record);
    int         beam      = int'(record[60:58]);
    logic [1:0] tag       = record[57:56];
    int         up_slot   = int'(record[53:52]);
    int         down_slot = int'(record[55:54]);
    received.push_back(record);
    received_cycle.push_back(clk_edges);
    if (up_slot > 2 || down_slot > 2) begin
      fail($sformatf("record %h has a slot above 2", record));
      return;
    end
    if (!estimate_open[beam] || estimate_tag[beam] != tag) begin
      estimate_open[beam] = 1'b1;
      estimate_tag[beam]  = tag;
      estimate_up[beam]   = '0;
      estimate_down[beam] = '0;
    end
    if (estimate_up[beam][up_slot] || estimate_down[beam][down_slot])
      fail($sformatf("record %h reuses an estimate of beam %0d pair tag %0d", record, beam, tag));
    estimate_up[beam][up_slot]     = 1'b1;
    estimate_down[beam][down_slot] = 1'b1;
  endfunction

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;

    if (!rst_n) begin
      core_since_fall    = core_since_fall + 1;
      core_since_release = 0;
      if (core_since_fall >= CORE_QUIET_EDGE)
        core_reset_seen = 1'b1;
      for (int beam = 0; beam < beam_total; beam++)
        estimate_open[beam] = 1'b0;
    end else begin
      core_since_fall = 0;
      if (core_since_release < 1_000_000)
        core_since_release = core_since_release + 1;
      if (core_since_release == 1)
        received_mark = received.size();
    end

    if (core_reset_seen) begin
      if ($isunknown(pt_valid)) begin
        fail("pt_valid is unknown after reset");
      end else if (core_quiet()) begin
        if (pt_valid)
          fail($sformatf("pt_valid high while the core is in reset (edge %0d after the fall, %0d after release)",
                         core_since_fall, core_since_release));
      end else begin
        if (hold_active && rst_n && (!pt_valid || pt_data !== hold_data))
          fail($sformatf("pt_data changed from %h while pt_valid was high and pt_ready low", hold_data));
        if (pt_valid && $isunknown(pt_data))
          fail("pt_data is unknown while pt_valid is high");
      end

      if (pt_valid === 1'b1 && pt_ready) begin
        note_record(pt_data);
        burst_length = burst_length + 1;
        if (burst_length > burst_longest)
          burst_longest = burst_length;
      end else begin
        burst_length = 0;
      end
      hold_active = pt_valid === 1'b1 && !pt_ready && !core_quiet();
      hold_data   = pt_data;
    end
  end

  // ================================================================
  // Ring side: driver, monitor and register model
  // ================================================================

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
  } ring_word_t;

  localparam int EXPECT_NONE    = 0;
  localparam int EXPECT_FORWARD = 1;
  localparam int EXPECT_BLOCKED = 2;

  ring_word_t  ring_queue    [$];
  int          ring_queue_id [$];
  int          ring_next_id;
  int          ring_in_id;
  int          ring_sampled_id;
  int          ring_done_id;
  int          ring_traffic_percent;

  logic [31:0] ring_result_data     [int];
  bit          ring_result_accepted [int];
  int          ring_result_edge     [int];

  int          ring_since_fall;
  int          ring_since_release;
  bit          ring_reset_seen;

  ring_word_t  ring_last_word;
  int          ring_last_id;
  int          ring_last_expect;
  bit          ring_last_known;
  logic [31:0] ring_last_data;
  int          ring_last_edge;

  logic [31:0] model_threshold;
  logic [31:0] model_max_passes;
  logic [31:0] model_doppler_limit;
  logic [31:0] model_range_scale;
  logic [31:0] model_velocity_scale;

  function automatic void model_reset();
    model_threshold      = THRESHOLD_RESET;
    model_max_passes     = MAX_PASSES_RESET;
    model_doppler_limit  = DOPPLER_LIMIT_RESET;
    model_range_scale    = SCALE_RESET;
    model_velocity_scale = SCALE_RESET;
  endfunction

  function automatic void model_write(input logic [7:0] offset, input logic [31:0] data);
    case (offset)
      OFF_THRESHOLD:      model_threshold      = {16'd0, data[15:0]};
      OFF_MAX_PASSES:     model_max_passes     = {29'd0, data[2:0]};
      OFF_DOPPLER_LIMIT:  model_doppler_limit  = {15'd0, data[16:0]};
      OFF_RANGE_SCALE:    model_range_scale    = {16'd0, data[15:0]};
      OFF_VELOCITY_SCALE: model_velocity_scale = {16'd0, data[15:0]};
      default: ;
    endcase
  endfunction

  function automatic bit snapshot_offset(input logic [7:0] offset);
    if (offset == OFF_RECORDS || offset == OFF_UNMATCHED)
      return 1'b1;
    return offset >= OFF_BEAM && offset < OFF_BEAM + 8'h80 && offset[3] == 1'b0;
  endfunction

  // Known read value of an offset; status and snapshot registers are
  // left to the test that reads them.
  function automatic bit model_read(input logic [7:0] offset, output logic [31:0] data);
    data = '0;
    case (offset)
      OFF_ID:             data = ID_VALUE;
      OFF_CONTROL:        data = '0;
      OFF_STATUS:         return 1'b0;
      OFF_SNAP_COUNT:     return 1'b0;
      OFF_THRESHOLD:      data = model_threshold;
      OFF_MAX_PASSES:     data = model_max_passes;
      OFF_DOPPLER_LIMIT:  data = model_doppler_limit;
      OFF_RANGE_SCALE:    data = model_range_scale;
      OFF_VELOCITY_SCALE: data = model_velocity_scale;
      default:            if (snapshot_offset(offset)) return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic ring_word_t background_word();
    ring_word_t word;
    word.valid = ($urandom_range(99, 0) < ring_traffic_percent);
    word.write = $urandom_range(1, 0);
    word.addr  = $urandom_range(16'hFFFF, 0);
    word.data  = $urandom;
    if (word.valid && word.addr[15:8] == WINDOW)
      word.addr[15] = ~word.addr[15];
    if (!word.valid && $urandom_range(1, 0))
      word = '0;
    return word;
  endfunction

  always @(negedge ring_clk) begin
    ring_word_t word;
    if (ring_queue.size() != 0) begin
      word       = ring_queue.pop_front();
      ring_in_id = ring_queue_id.pop_front();
    end else begin
      word       = background_word();
      ring_in_id = -1;
    end
    {ring_in_valid, ring_in_write, ring_in_addr, ring_in_data} = word;
  end

  function automatic void ring_check_output();
    ring_word_t out_word;
    out_word = {ring_out_valid, ring_out_write, ring_out_addr, ring_out_data};
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown after reset");
      return;
    end
    case (ring_last_expect)
      EXPECT_BLOCKED: begin
        if (out_word !== '0)
          fail($sformatf("ring word %h at ring edge %0d after reset came out as %h, expected nothing",
                         ring_last_word, ring_last_edge, out_word));
      end
      EXPECT_FORWARD: begin
        if (!ring_last_word.valid) begin
          if (ring_out_valid !== 1'b0)
            fail($sformatf("invalid ring word %h came out valid", ring_last_word));
          else if (out_word[48:0] !== ring_last_word[48:0] && out_word !== '0)
            fail($sformatf("invalid ring word %h came out as %h, neither copied nor zero",
                           ring_last_word, out_word));
        end else if (ring_out_valid !== 1'b1 || ring_out_write !== ring_last_word.write
                     || ring_out_addr !== ring_last_word.addr) begin
          fail($sformatf("ring word %h came out as %h one ring cycle later", ring_last_word, out_word));
        end else if (ring_last_known && ring_out_data !== ring_last_data) begin
          fail($sformatf("ring word %h came out with data %h, expected %h",
                         ring_last_word, ring_out_data, ring_last_data));
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    ring_word_t  word;
    logic [31:0] read_data;
    bit          in_window;

    // Result of the word sampled at the previous edge
    if (ring_reset_seen)
      ring_check_output();
    if (ring_last_id >= 0) begin
      ring_result_data[ring_last_id]     = ring_out_data;
      ring_result_accepted[ring_last_id] = ring_last_expect == EXPECT_FORWARD;
      ring_result_edge[ring_last_id]     = ring_last_edge;
      ring_done_id                       = ring_last_id;
    end

    // Reset edge counts
    if (!ring_rst_n) begin
      ring_since_fall    = ring_since_fall + 1;
      ring_since_release = 0;
      if (ring_since_fall >= RING_BLOCK_EDGE) begin
        ring_reset_seen = 1'b1;
        model_reset();
      end
    end else begin
      ring_since_fall = 0;
      if (ring_since_release < 1_000_000)
        ring_since_release = ring_since_release + 1;
    end

    // Expectation for the word sampled now
    word           = {ring_in_valid, ring_in_write, ring_in_addr, ring_in_data};
    in_window      = word.valid && word.addr[15:8] == WINDOW;
    ring_last_word = word;
    ring_last_id   = ring_in_id;
    ring_last_edge = ring_rst_n ? ring_since_release : -ring_since_fall;
    ring_last_known = 1'b1;
    ring_last_data  = word.data;
    if (!ring_reset_seen)
      ring_last_expect = EXPECT_NONE;
    else if (!ring_rst_n)
      ring_last_expect = ring_since_fall < RING_BLOCK_EDGE ? EXPECT_FORWARD : EXPECT_BLOCKED;
    else if (ring_since_release < RING_ACCEPT_EDGE)
      ring_last_expect = EXPECT_BLOCKED;
    else
      ring_last_expect = EXPECT_FORWARD;

    if (ring_last_expect == EXPECT_FORWARD && in_window) begin
      if (word.write) begin
        model_write(word.addr[7:0], word.data);
      end else begin
        ring_last_known = model_read(word.addr[7:0], read_data);
        ring_last_data  = read_data;
      end
    end
    if (ring_in_id >= 0)
      ring_sampled_id = ring_in_id;
  end

  // ================================================================
  // Ring side: access tasks
  // ================================================================

  logic [31:0] snap_beam [LANES][8];
  logic [31:0] snap_records;
  logic [31:0] snap_unmatched;

  task automatic ring_post(input logic write, input logic [15:0] addr, input logic [31:0] data,
                           output int id);
    ring_word_t word;
    word.valid = 1'b1;
    word.write = write;
    word.addr  = addr;
    word.data  = data;
    id           = ring_next_id;
    ring_next_id = ring_next_id + 1;
    ring_queue.push_back(word);
    ring_queue_id.push_back(id);
  endtask

  task automatic ring_post_word(input ring_word_t word, output int id);
    id           = ring_next_id;
    ring_next_id = ring_next_id + 1;
    ring_queue.push_back(word);
    ring_queue_id.push_back(id);
  endtask

  task automatic ring_collect(input int id, output logic [31:0] data, output bit accepted,
                              output int edge_number);
    wait (ring_done_id >= id);
    data        = ring_result_data[id];
    accepted    = ring_result_accepted[id];
    edge_number = ring_result_edge[id];
    ring_result_data.delete(id);
    ring_result_accepted.delete(id);
    ring_result_edge.delete(id);
  endtask

  task automatic ring_read(input logic [7:0] offset, output logic [31:0] data);
    int id;
    bit accepted;
    int edge_number;
    ring_post(1'b0, {WINDOW, offset}, $urandom, id);
    ring_collect(id, data, accepted, edge_number);
    if (!accepted)
      fail($sformatf("ring read of offset %h was not accepted", offset));
  endtask

  task automatic ring_write(input logic [7:0] offset, input logic [31:0] data);
    int          id;
    bit          accepted;
    int          edge_number;
    logic [31:0] ignored;
    ring_post(1'b1, {WINDOW, offset}, data, id);
    ring_collect(id, ignored, accepted, edge_number);
    if (!accepted)
      fail($sformatf("ring write of offset %h was not accepted", offset));
  endtask

  task automatic ring_wait_ready();
    wait (ring_rst_n && ring_since_release >= RING_ACCEPT_EDGE - 1);
  endtask

  // Poll STATUS until the configuration load and snapshot are idle
  task automatic wait_status_idle(input string label, input int limit, output bit seen_load);
    logic [31:0] status;
    int          polls;
    seen_load = 1'b0;
    polls     = 0;
    do begin
      ring_read(OFF_STATUS, status);
      if (status[1])
        seen_load = 1'b1;
      polls = polls + 1;
    end while (status[1:0] != 2'b00 && polls < limit);
    if (status[1:0] != 2'b00)
      fail($sformatf("%s: STATUS stays %h", label, status));
  endtask

  task automatic write_configuration(input logic [31:0] words [8]);
    bit seen_load;
    ring_write(OFF_THRESHOLD, words[0]);
    ring_write(OFF_MAX_PASSES, words[1]);
    ring_write(OFF_DOPPLER_LIMIT, words[2]);
    ring_write(OFF_RANGE_SCALE, words[3]);
    ring_write(OFF_VELOCITY_SCALE, words[4]);
    wait_status_idle("configuration load", 200, seen_load);
    if (!seen_load)
      fail("configuration load: STATUS bit 1 never set after the writes");
    read_configuration();
  endtask

  // Reads are compared with the register model by the ring monitor
  task automatic read_configuration();
    logic [31:0] value;
    ring_read(OFF_THRESHOLD, value);
    ring_read(OFF_MAX_PASSES, value);
    ring_read(OFF_DOPPLER_LIMIT, value);
    ring_read(OFF_RANGE_SCALE, value);
    ring_read(OFF_VELOCITY_SCALE, value);
  endtask

  task automatic read_shadows();
    int          id [2 + 8 * LANES];
    logic [31:0] value;
    bit          accepted;
    int          edge_number;
    int          index;
    ring_post(1'b0, {WINDOW, OFF_RECORDS}, $urandom, id[0]);
    ring_post(1'b0, {WINDOW, OFF_UNMATCHED}, $urandom, id[1]);
    for (int beam = 0; beam < beam_total; beam++)
      for (int register = 0; register < register_total; register++)
        ring_post(1'b0, {WINDOW, OFF_BEAM + 8'(16 * beam + register)}, $urandom, id[2 + 8 * beam + register]);
    for (index = 0; index < 2 + 8 * LANES; index++) begin
      ring_collect(id[index], value, accepted, edge_number);
      if (!accepted)
        fail("snapshot register read was not accepted");
      if (value[31:16] != 16'd0)
        fail($sformatf("snapshot register %0d reads %h, above 16 bits", index, value));
      if (index == 0)
        snap_records = value;
      else if (index == 1)
        snap_unmatched = value;
      else
        snap_beam[(index - 2) / 8][(index - 2) % 8] = value;
    end
  endtask

  // Snapshots are taken by one process, so their code is not repeated
  // at every call
  bit    snapshot_pending;
  string snapshot_label;

  task automatic take_snapshot(input string label);
    snapshot_label   = label;
    snapshot_pending = 1'b1;
    wait (!snapshot_pending);
  endtask

  initial begin
    snapshot_pending = 1'b0;
    forever begin
      wait (snapshot_pending);
      snapshot_body(snapshot_label);
      snapshot_pending = 1'b0;
    end
  end

  task automatic snapshot_body(input string label);
    logic [31:0] status;
    logic [31:0] count;
    int          polls;
    ring_write(OFF_CONTROL, 32'h1);
    ring_read(OFF_STATUS, status);
    if (!status[0])
      fail($sformatf("%s: STATUS busy not set after the snapshot request", label));
    polls = 0;
    while (status[0] && polls < 100) begin
      ring_read(OFF_STATUS, status);
      polls = polls + 1;
    end
    if (status[0])
      fail($sformatf("%s: snapshot never completed", label));
    if (status[2])
      fail($sformatf("%s: snapshot reported discarded with no reset", label));
    snap_count_expected = snap_count_expected + 1;
    ring_read(OFF_SNAP_COUNT, count);
    if (count != {16'd0, 16'(snap_count_expected)})
      fail($sformatf("%s: SNAP_COUNT %0d, expected %0d", label, count, snap_count_expected));
    read_shadows();
  endtask

  // ================================================================
  // Resets
  // ================================================================

  // Both resets at their minimum length, released together at a
  // falling clk edge, which lies 0.3 ns before a ring_clk edge.
  task automatic reset_both();
    @(negedge clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (core_reset_cycles) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    snap_count_expected = 0;
    ring_wait_ready();
  endtask

  task automatic ring_reset_now();
    @(negedge clk);
    ring_rst_n = 1'b0;
    repeat (core_reset_cycles) @(negedge clk);
    ring_rst_n          = 1'b1;
    snap_count_expected = 0;
  endtask

  // ================================================================
  // Counter checks
  // ================================================================

  function automatic void check_cycle_figures(input string label);
    for (int beam = 0; beam < beam_total; beam++) begin
      if (snap_beam[beam][REG_PAIR_CYCLES] > PAIR_CYCLES_LIMIT)
        fail($sformatf("%s: PAIR_CYCLES_%0d = %0d above %0d", label, beam,
                       snap_beam[beam][REG_PAIR_CYCLES], PAIR_CYCLES_LIMIT));
      if (snap_beam[beam][REG_PASS_CYCLES] > PASS_CYCLES_LIMIT)
        fail($sformatf("%s: PASS_CYCLES_%0d = %0d above %0d", label, beam,
                       snap_beam[beam][REG_PASS_CYCLES], PASS_CYCLES_LIMIT));
      if (snap_beam[beam][REG_PAIRS] != 0 && snap_beam[beam][REG_PAIR_CYCLES] == 0)
        fail($sformatf("%s: beam %0d ended pairs but PAIR_CYCLES_%0d is 0", label, beam, beam));
    end
  endfunction

  function automatic void expect_counter(input string label, input string name, input int beam,
                                         input logic [31:0] seen, input logic [31:0] expected);
    if (expected == META_ANY)
      return;
    if (seen != expected)
      fail($sformatf("%s: %s_%0d = %0d, expected %0d", label, name, beam, seen, expected));
  endfunction

  // Counters of bench-made traffic: every pair ends, converges and
  // produces no discard, drop or saturation.
  function automatic void check_bench_counters(input string label, input int pairs, input int miss_beam,
                                               input int records, input int unmatched);
    for (int beam = 0; beam < beam_total; beam++) begin
      expect_counter(label, "PAIRS", beam, snap_beam[beam][REG_PAIRS], pairs);
      expect_counter(label, "DISCARDS", beam, snap_beam[beam][REG_DISCARDS], 0);
      expect_counter(label, "SEED_MISSES", beam, snap_beam[beam][REG_SEED_MISSES], beam == miss_beam ? 1 : 0);
      expect_counter(label, "DROPS", beam, snap_beam[beam][REG_DROPS], 0);
      expect_counter(label, "SATURATIONS", beam, snap_beam[beam][REG_SATURATIONS], 0);
      expect_counter(label, "UNCONVERGED", beam, snap_beam[beam][REG_UNCONVERGED], 0);
    end
    if (snap_records != records)
      fail($sformatf("%s: RECORDS = %0d, expected %0d", label, snap_records, records));
    if (snap_unmatched != unmatched)
      fail($sformatf("%s: UNMATCHED = %0d, expected %0d", label, snap_unmatched, unmatched));
    check_cycle_figures(label);
  endfunction

  // ================================================================
  // Reference model cases
  // ================================================================

  logic [63:0]  case_events   [MAX_EVENTS];
  logic [63:0]  case_expected [MAX_RECORDS];
  logic [31:0]  case_optional [MAX_RECORDS];
  logic [31:0]  case_meta     [META_WORDS];
  logic [31:0]  case_config   [8];
  int           case_record_count;
  int           extra_pairs;
  int           case_mark;
  int           skip_tag;
  int           case_dropped [LANES];
  int           case_pairs_with_records [LANES];
  int           case_event_count;
  int           case_sample_count;
  int           case_core_resets;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string directory;
    directory = {case_root, "/", name, "/"};
    ok        = 1'b1;
    foreach (case_meta[index])
      case_meta[index] = '0;
    foreach (case_optional[index])
      case_optional[index] = '0;
    if (!file_exists({directory, "meta.memh"}) || !file_exists({directory, "config.memh"})
        || !file_exists({directory, "events.memh"}) || !file_exists({directory, "samples.memh"})
        || !file_exists({directory, "expected.memh"})) begin
      fail($sformatf("case %s: a case file is missing in %s", name, directory));
      ok = 1'b0;
      return;
    end
    $readmemh({directory, "meta.memh"}, case_meta);
    $readmemh({directory, "config.memh"}, case_config);
    case_record_count = int'(case_meta[0]);
    case_event_count  = int'(case_meta[1]);
    case_sample_count = int'(case_meta[2]);
    if (case_record_count > MAX_RECORDS || case_event_count > MAX_EVENTS || case_sample_count > MAX_SAMPLES) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      ok = 1'b0;
      return;
    end
    $readmemh({directory, "events.memh"}, case_events);
    $readmemh({directory, "samples.memh"}, sample_store);
    if (case_record_count > 0)
      $readmemh({directory, "expected.memh"}, case_expected);
    if (case_record_count > 0 && file_exists({directory, "optional.memh"}))
      $readmemh({directory, "optional.memh"}, case_optional);
    $display("[%0t ps] case %s: %0d events, %0d samples, %0d records", $time, name,
             case_event_count, case_sample_count, case_record_count);
  endtask

  task automatic start_case(input longint origin);
    int sample = 0;
    clear_player();
    case_core_resets = 0;
    for (int index = 0; index < case_event_count; index++) begin
      logic [3:0]  kind    = case_events[index][63:60];
      longint      cycle   = origin + longint'(case_events[index][59:32]);
      logic [31:0] payload = case_events[index][31:0];
      if (kind == KIND_RESET)
        case_core_resets = case_core_resets + 1;
      if (kind == KIND_SAMPLE) begin
        add_event(cycle, kind, payload, sample);
        sample = sample + 1;
      end else begin
        add_event(cycle, kind, payload, 0);
      end
    end
    if (sample != case_sample_count)
      fail($sformatf("case has %0d sample events and %0d samples", sample, case_sample_count));
    sample_count = sample;
  endtask

  // Counters against the case's meta words. With drops, the pairs
  // that were dropped leave UNMATCHED and RECORDS short.
  function automatic bit case_counters_match(input bit drops_allowed, input bit report, input string label);
    bit          match = 1'b1;
    logic [31:0] sent  = 0;
    bit          sent_known = 1'b1;
    int          seen_records;
    seen_records = received.size() - received_mark;
    for (int beam = 0; beam < beam_total; beam++) begin
      int base = 5 + 6 * beam;
      logic [31:0] expected [5];
      logic [31:0] seen     [5];
      string       names    [5];
      names    = '{"PAIRS", "DISCARDS", "SEED_MISSES", "SATURATIONS", "UNCONVERGED"};
      seen     = '{snap_beam[beam][REG_PAIRS], snap_beam[beam][REG_DISCARDS], snap_beam[beam][REG_SEED_MISSES],
                   snap_beam[beam][REG_SATURATIONS], snap_beam[beam][REG_UNCONVERGED]};
      for (int field = 0; field < 5; field++) begin
        expected[field] = case_meta[base + field];
        if (field == 0 && expected[field] != META_ANY)
          expected[field] = expected[field] + extra_pairs;
        if (expected[field] != META_ANY && seen[field] != expected[field]) begin
          match = 1'b0;
          if (report)
            fail($sformatf("%s: %s_%0d = %0d, expected %0d", label, names[field], beam, seen[field],
                           expected[field]));
        end
      end
      if (!drops_allowed && snap_beam[beam][REG_DROPS] != 0) begin
        match = 1'b0;
        if (report)
          fail($sformatf("%s: DROPS_%0d = %0d with pt_ready high", label, beam, snap_beam[beam][REG_DROPS]));
      end
      // Results sent over a whole case do not compare with the counters
      // after a core reset inside it
      if (case_meta[base + 5] == META_ANY || case_core_resets > 0)
        sent_known = 1'b0;
      else
        sent = sent + case_meta[base + 5];
    end
    if (snap_records != seen_records) begin
      match = 1'b0;
      if (report)
        fail($sformatf("%s: RECORDS = %0d but %0d records left the port since the last core reset", label,
                       snap_records, seen_records));
    end
    if (drops_allowed) begin
      if (case_meta[3] != META_ANY && snap_unmatched > case_meta[3]) begin
        match = 1'b0;
        if (report)
          fail($sformatf("%s: UNMATCHED = %0d above %0d", label, snap_unmatched, case_meta[3]));
      end
    end else begin
      if (case_meta[3] != META_ANY && snap_unmatched != case_meta[3]) begin
        match = 1'b0;
        if (report)
          fail($sformatf("%s: UNMATCHED = %0d, expected %0d", label, snap_unmatched, case_meta[3]));
      end
      if (case_meta[4] != META_ANY && snap_records != case_meta[4]) begin
        match = 1'b0;
        if (report)
          fail($sformatf("%s: RECORDS = %0d, expected %0d", label, snap_records, case_meta[4]));
      end
      if (sent_known && 2 * snap_records + snap_unmatched != sent) begin
        match = 1'b0;
        if (report)
          fail($sformatf("%s: 2 x RECORDS + UNMATCHED = %0d, but the partitions sent %0d results", label,
                         2 * snap_records + snap_unmatched, sent));
      end
    end
    return match;
  endfunction

  // Expected records are compared as a multiset. A pair is a run of
  // records of one beam and pair tag with rising up slots.
  task automatic check_case_records(input string label, input bit drops_allowed);
    bit   matched     [];
    int   pair_of     [];
    int   pair_beam   [$];
    int   pair_total  [$];
    int   pair_found  [$];
    int   pair_needed [$];
    int   dropped     [LANES];
    int   pair;
    matched = new[case_record_count];
    pair_of = new[case_record_count];

    pair = -1;
    for (int index = 0; index < case_record_count; index++) begin
      logic [63:0] record = case_expected[index];
      if (index == 0 || record[60:58] != case_expected[index - 1][60:58]
          || record[57:56] != case_expected[index - 1][57:56]
          || record[53:52] <= case_expected[index - 1][53:52]) begin
        pair = pair + 1;
        pair_beam.push_back(int'(record[60:58]));
        pair_total.push_back(0);
        pair_found.push_back(0);
        pair_needed.push_back(0);
      end
      pair_of[index]    = pair;
      pair_total[pair]  = pair_total[pair] + 1;
      if (case_optional[index] == 0)
        pair_needed[pair] = pair_needed[pair] + 1;
    end

    // Non-optional entries are matched first
    for (int index = case_mark; index < received.size(); index++) begin
      int hit = -1;
      if (skip_tag >= 0 && int'(received[index][57:56]) == skip_tag)
        continue;
      for (int pass = 0; pass < 2 && hit < 0; pass++)
        for (int entry = 0; entry < case_record_count && hit < 0; entry++)
          if (!matched[entry] && case_expected[entry] == received[index]
              && (case_optional[entry] != 0) == (pass == 1))
            hit = entry;
      if (hit < 0) begin
        fail($sformatf("%s: record %h at cycle %0d is unexpected or repeated", label, received[index],
                       received_cycle[index]));
      end else begin
        matched[hit] = 1'b1;
        pair_found[pair_of[hit]] = pair_found[pair_of[hit]] + 1;
      end
    end

    foreach (dropped[beam])
      dropped[beam] = 0;
    foreach (case_pairs_with_records[beam])
      case_pairs_with_records[beam] = 0;
    for (int index = 0; index < pair_total.size(); index++)
      if (pair_needed[index] > 0)
        case_pairs_with_records[pair_beam[index]] = case_pairs_with_records[pair_beam[index]] + 1;
    for (int index = 0; index < pair_total.size(); index++) begin
      if (drops_allowed && pair_found[index] == 0 && pair_needed[index] > 0) begin
        dropped[pair_beam[index]] = dropped[pair_beam[index]] + 1;
        continue;
      end
      for (int entry = 0; entry < case_record_count; entry++)
        if (pair_of[entry] == index && !matched[entry] && case_optional[entry] == 0)
          fail($sformatf("%s: expected record %h is missing", label, case_expected[entry]));
    end
    case_dropped = dropped;
    if (drops_allowed && skip_tag < 0)
      for (int beam = 0; beam < beam_total; beam++) begin
        if (dropped[beam] > snap_beam[beam][REG_DROPS])
          fail($sformatf("%s: beam %0d lost %0d whole pairs but DROPS_%0d = %0d", label, beam,
                         dropped[beam], beam, snap_beam[beam][REG_DROPS]));
        if (snap_beam[beam][REG_DROPS] > snap_beam[beam][REG_PAIRS])
          fail($sformatf("%s: DROPS_%0d above PAIRS_%0d", label, beam, beam));
        if (dropped[beam] != 0)
          $display("[%0t ps] %s: beam %0d lost %0d pairs, DROPS_%0d = %0d", $time, label, beam,
                   dropped[beam], beam, snap_beam[beam][REG_DROPS]);
      end
  endtask

  function automatic int count_required();
    int count = 0;
    for (int index = 0; index < case_record_count; index++)
      if (case_optional[index] == 0)
        count = count + 1;
    return count;
  endfunction

  // A case starts from a fresh reset of both domains. Its time origin
  // lies just after the configuration from the case has loaded.
  task automatic begin_case(input string name, output bit ok);
    longint origin;
    load_case(name, ok);
    if (!ok)
      return;
    ready_mode  = READY_HIGH;
    extra_pairs = 0;
    skip_tag    = -1;
    reset_both();
    case_mark = received.size();
    write_configuration(case_config);
    @(negedge clk);
    origin = clk_edges + 16;
    start_case(origin);
    if (play_count == 0) begin
      fail($sformatf("case %s has no events", name));
      ok = 1'b0;
      return;
    end
    watchdog_cycles = play_cycle[play_count - 1] + 200_000;
  endtask

  // Waits for the end of processing, then checks records and counters
  task automatic finish_case(input string name, input bit drops_allowed);
    longint deadline;
    int     required;
    bit     done;

    wait (play_index >= play_count);
    required = count_required();
    deadline = clk_edges + 80_000;
    done     = 1'b0;
    while (!done) begin
      if (received.size() - case_mark >= required || drops_allowed || clk_edges > deadline - 20_000) begin
        take_snapshot({name, " poll"});
        done = case_counters_match(drops_allowed, 1'b0, name);
      end
      if (!done && clk_edges > deadline)
        break;
      if (!done)
        wait_cycles(3000);
    end
    wait_cycles(200);
    take_snapshot({name, " final"});
    void'(case_counters_match(drops_allowed, 1'b1, name));
    check_case_records(name, drops_allowed);
    check_cycle_figures(name);
    $display("[%0t ps] case %s: %0d records received, RECORDS %0d, UNMATCHED %0d", $time, name,
             received.size() - case_mark, snap_records, snap_unmatched);
  endtask

  task automatic run_case(input string name);
    bit ok;
    begin_case(name, ok);
    if (ok)
      finish_case(name, 1'b0);
  endtask

  // ================================================================
  // Bench-made chirp pairs
  // ================================================================

  typedef struct {
    int beam;
    int tag;
    int up_slot;
    int down_slot;
    int range;
    int velocity;
    int intensity;
    bit found;
  } bench_record_t;

  bench_record_t bench_expected [$];

  function automatic int bench_range_bins(input int beam);
    return 60 + 15 * beam;
  endfunction

  function automatic int bench_bin(input int beam, input bit up, input int slot);
    int range = bench_range_bins(beam);
    int shift = slot == 1 ? MOVING_BINS : 0;
    return up ? shift - range : shift + range;
  endfunction

  function automatic real bench_phase(input int beam, input int slot);
    return 0.37 * beam + 1.3 * slot;
  endfunction

  function automatic int bench_amplitude(input int slot);
    return slot == 0 ? AMPLITUDE_STATIC : AMPLITUDE_MOVING;
  endfunction

  function automatic logic [11:0] lane_value(input real value);
    int rounded;
    rounded = value >= 0.0 ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
    if (rounded > 2047)
      rounded = 2047;
    if (rounded < -2048)
      rounded = -2048;
    return rounded[11:0];
  endfunction

  function automatic logic [191:0] bench_sample(input bit up, input int n);
    logic [191:0] word = '0;
    for (int beam = 0; beam < beam_total; beam++) begin
      real in_phase   = 0.0;
      real quadrature = 0.0;
      for (int slot = 0; slot < 2; slot++) begin
        real angle = 2.0 * PI * real'(bench_bin(beam, up, slot)) * real'(n) / real'(SEGMENT)
                     + bench_phase(beam, slot);
        in_phase   = in_phase + real'(bench_amplitude(slot)) * $cos(angle);
        quadrature = quadrature + real'(bench_amplitude(slot)) * $sin(angle);
      end
      word[24 * beam +: 24] = {lane_value(in_phase), lane_value(quadrature)};
    end
    return word;
  endfunction

  function automatic logic [31:0] seed_word(input int beam, input bit up, input int slot, input int count,
                                            input int bin);
    logic [31:0] word = '0;
    word[8:0]   = 9'(bin);
    word[10:9]  = 2'(slot);
    word[12:11] = 2'(count);
    word[13]    = up;
    word[16:14] = 3'(beam);
    return word;
  endfunction

  task automatic add_bench_samples(input longint start, input bit up, input int first, input int last);
    for (int n = first; n <= last; n++)
      add_sample(start + longint'(SAMPLE_SPACING * n), up, bench_sample(up, n));
  endtask

  // Seeds follow the last sample of their segment at once, one word
  // a cycle, at the first cycles of the seed window.
  task automatic add_bench_seeds(input longint cycle, input bit up);
    int word = 0;
    for (int beam = 0; beam < beam_total; beam++)
      for (int slot = 0; slot < 2; slot++) begin
        add_seed(cycle + word, seed_word(beam, up, slot, 2, bench_bin(beam, up, slot)));
        word = word + 1;
      end
  endtask

  task automatic insert_bench_pair(input longint start);
    longint down_start = start + SEGMENT * SAMPLE_SPACING;
    for (int segment = 0; segment < 2; segment++) begin
      bit     up    = segment == 0;
      longint first = segment == 0 ? start : down_start;
      for (int n = 0; n < SEGMENT; n++) begin
        sample_store[sample_count] = bench_sample(up, n);
        insert_event(first + longint'(SAMPLE_SPACING * n), KIND_SAMPLE, {31'd0, up}, sample_count);
        sample_count = sample_count + 1;
      end
      for (int beam = 0; beam < beam_total; beam++)
        for (int slot = 0; slot < 2; slot++)
          insert_event(first + (SEGMENT - 1) * SAMPLE_SPACING + 1 + 2 * beam + slot, KIND_SEED,
                       seed_word(beam, up, slot, 2, bench_bin(beam, up, slot)), 0);
    end
  endtask

  task automatic add_bench_pair(input longint start);
    longint down_start = start + SEGMENT * SAMPLE_SPACING;
    add_bench_samples(start, 1'b1, 0, SEGMENT - 1);
    add_bench_seeds(start + (SEGMENT - 1) * SAMPLE_SPACING + 1, 1'b1);
    add_bench_samples(down_start, 1'b0, 0, SEGMENT - 1);
    add_bench_seeds(down_start + (SEGMENT - 1) * SAMPLE_SPACING + 1, 1'b0);
  endtask

  function automatic int bench_intensity(input int beam, input int slot);
    real phase = bench_phase(beam, slot);
    real a     = $cos(phase) < 0.0 ? -$cos(phase) : $cos(phase);
    real b     = $sin(phase) < 0.0 ? -$sin(phase) : $sin(phase);
    real larger  = a > b ? a : b;
    real smaller = a > b ? b : a;
    return $rtoi(8.0 * bench_amplitude(slot) * (larger + smaller / 4.0));
  endfunction

  // The static target always pairs; the moving one only under the
  // reset Doppler limit.
  task automatic expect_bench_pair(input int tag, input bit narrow);
    bench_expected.delete();
    for (int beam = 0; beam < beam_total; beam++)
      for (int slot = 0; slot < (narrow ? 1 : 2); slot++) begin
        bench_record_t record;
        record.beam      = beam;
        record.tag       = tag;
        record.up_slot   = slot;
        record.down_slot = slot;
        record.range     = 64 * bench_range_bins(beam);
        record.velocity  = slot == 1 ? 64 * MOVING_BINS : 0;
        record.intensity = bench_intensity(beam, slot);
        record.found     = 1'b0;
        bench_expected.push_back(record);
      end
  endtask

  task automatic check_bench_records(input string label, input int first);
    check_bench_records_tag(label, first, -1);
  endtask

  task automatic check_bench_records_tag(input string label, input int first, input int tag);
    for (int index = first; index < received.size(); index++) begin
      logic [63:0] record    = received[index];
      int          range     = int'($signed(record[17:0]));
      int          velocity  = int'($signed(record[35:18]));
      int          intensity = int'(record[51:36]);
      int          hit       = -1;
      if (tag >= 0 && int'(record[57:56]) != tag)
        continue;
      foreach (bench_expected[entry])
        if (!bench_expected[entry].found && bench_expected[entry].beam == int'(record[60:58])
            && bench_expected[entry].tag == int'(record[57:56])
            && bench_expected[entry].up_slot == int'(record[53:52])
            && bench_expected[entry].down_slot == int'(record[55:54]))
          hit = entry;
      if (hit < 0) begin
        fail($sformatf("%s: record %h is unexpected", label, record));
        continue;
      end
      bench_expected[hit].found = 1'b1;
      if (record[63:61] != 3'b000)
        fail($sformatf("%s: record %h has flags set", label, record));
      if (range < bench_expected[hit].range - FIELD_TOLERANCE || range > bench_expected[hit].range + FIELD_TOLERANCE)
        fail($sformatf("%s: record %h range %0d, expected %0d", label, record, range, bench_expected[hit].range));
      if (velocity < bench_expected[hit].velocity - FIELD_TOLERANCE
          || velocity > bench_expected[hit].velocity + FIELD_TOLERANCE)
        fail($sformatf("%s: record %h velocity %0d, expected %0d", label, record, velocity,
                       bench_expected[hit].velocity));
      if (intensity * 100 < bench_expected[hit].intensity * 92 || intensity * 100 > bench_expected[hit].intensity * 108)
        fail($sformatf("%s: record %h intensity %0d, expected %0d", label, record, intensity,
                       bench_expected[hit].intensity));
    end
    foreach (bench_expected[entry])
      if (!bench_expected[entry].found)
        fail($sformatf("%s: no record of beam %0d slots %0d/%0d", label, bench_expected[entry].beam,
                       bench_expected[entry].up_slot, bench_expected[entry].down_slot));
  endtask

  task automatic wait_records(input string label, input int count, input longint deadline);
    while (received.size() < count && clk_edges < deadline)
      wait_cycles(100);
    if (received.size() < count)
      fail($sformatf("%s: %0d records by cycle %0d, expected %0d", label, received.size(), clk_edges, count));
  endtask

  // ================================================================
  // Test: backpressure
  // ================================================================

  // The case runs with pt_ready held low, which fills the point FIFO,
  // stalls the solver and leaves each partition's last case pair in
  // its send half. One bench-made pair follows the case, so every beam
  // whose send half is still full drops it. pt_ready is then toggled,
  // random and high while the backlog drains.
  task automatic test_backpressure();
    string       name;
    bit          ok;
    longint      last_sample;
    longint      start;
    int          burst;
    int          mark;
    int          drops;
    int          bench_found [LANES];
    logic [63:0] record;

    name = case_override != "" ? case_override : "backpressure";
    begin_case(name, ok);
    if (!ok)
      return;
    ready_mode = READY_LOW;
    if (case_config[2][16:0] != DOPPLER_LIMIT_RESET[16:0] || case_config[3] != SCALE_RESET
        || case_config[4] != SCALE_RESET)
      fail("backpressure: the case does not use the reset Doppler limit and scales");
    for (int beam = 0; beam < beam_total; beam++)
      if (case_meta[5 + 6 * beam] > 3)
        fail($sformatf("backpressure: beam %0d has more than three case pairs", beam));

    last_sample = 0;
    for (int index = 0; index < play_count; index++)
      if (play_kind[index] == KIND_SAMPLE)
        last_sample = play_cycle[index];
    start = last_sample + SAMPLE_SPACING;
    insert_bench_pair(start);
    extra_pairs     = 1;
    skip_tag        = int'(case_meta[5]) % 4;
    watchdog_cycles = start + PAIR_SPAN + 200_000;

    // Low until the bench pair has ended, then one FIFO's worth leaves
    // back to back
    wait_until_cycle(start + PAIR_SPAN + 12_000);
    burst_longest = 0;
    ready_mode    = READY_HIGH;
    wait_cycles(100);
    burst = burst_longest;
    $display("[%0t ps] backpressure: %0d records left back to back after pt_ready rose", $time, burst);
    if (burst < 32)
      fail($sformatf("backpressure: %0d records left back to back from a full FIFO of 32", burst));

    mark       = received.size();
    ready_mode = READY_TOGGLE;
    while (received.size() < mark + 24 && clk_edges < start + PAIR_SPAN + 40_000)
      wait_cycles(50);
    mark          = received.size();
    ready_mode    = READY_RANDOM;
    ready_percent = 20;
    while (received.size() < mark + 24 && clk_edges < start + PAIR_SPAN + 60_000)
      wait_cycles(50);
    ready_mode = READY_HIGH;

    finish_case(name, 1'b1);

    // The bench pair of each beam is either sent whole or dropped
    expect_bench_pair(skip_tag, 1'b0);
    foreach (bench_found[beam])
      bench_found[beam] = 0;
    for (int index = case_mark; index < received.size(); index++) begin
      record = received[index];
      if (int'(record[57:56]) == skip_tag)
        bench_found[int'(record[60:58])] = bench_found[int'(record[60:58])] + 1;
    end
    for (int entry = bench_expected.size() - 1; entry >= 0; entry--)
      if (bench_found[bench_expected[entry].beam] == 0)
        bench_expected.delete(entry);
    check_bench_records_tag("backpressure bench pair", case_mark, skip_tag);

    drops = 0;
    for (int beam = 0; beam < beam_total; beam++) begin
      int lost = case_dropped[beam] + (bench_found[beam] == 0 ? 1 : 0);
      drops = drops + int'(snap_beam[beam][REG_DROPS]);
      if (case_pairs_with_records[beam] == int'(case_meta[5 + 6 * beam])
          ? snap_beam[beam][REG_DROPS] != lost : snap_beam[beam][REG_DROPS] < lost)
        fail($sformatf("backpressure: beam %0d lost %0d whole pairs but DROPS_%0d = %0d", beam, lost, beam,
                       snap_beam[beam][REG_DROPS]));
      $display("[%0t ps] backpressure: beam %0d lost %0d pairs, DROPS_%0d = %0d", $time, beam, lost, beam,
               snap_beam[beam][REG_DROPS]);
    end
    if (drops == 0)
      fail("backpressure: no pair was dropped");
  endtask

  // ================================================================
  // Test: resets
  // ================================================================

  task automatic check_ring_edge(input int id, input bit accepted_expected, input int edge_expected,
                                 input string label, output logic [31:0] data);
    bit accepted;
    int edge_number;
    ring_collect(id, data, accepted, edge_number);
    if (edge_number != edge_expected)
      fail($sformatf("%s: word landed at ring edge %0d, not %0d", label, edge_number, edge_expected));
    if (accepted != accepted_expected)
      fail($sformatf("%s: word at ring edge %0d %s", label, edge_number,
                     accepted ? "was taken" : "was not taken"));
  endtask

  task automatic read_all_shadows_against(input string label, input bit zero);
    logic [31:0] records   = snap_records;
    logic [31:0] unmatched = snap_unmatched;
    logic [31:0] beams [LANES][8];
    beams = snap_beam;
    read_shadows();
    for (int beam = 0; beam < beam_total; beam++)
      for (int register = 0; register < register_total; register++)
        if (snap_beam[beam][register] != (zero ? 32'd0 : beams[beam][register]))
          fail($sformatf("%s: shadow %0d of beam %0d reads %0d, expected %0d", label, register, beam,
                         snap_beam[beam][register], zero ? 32'd0 : beams[beam][register]));
    if (snap_records != (zero ? 32'd0 : records) || snap_unmatched != (zero ? 32'd0 : unmatched))
      fail($sformatf("%s: RECORDS/UNMATCHED shadows read %0d/%0d", label, snap_records, snap_unmatched));
  endtask

  // Core reset (kind 0), ring reset (1) or both (2), at the minimum length
  task automatic apply_reset(input int kind);
    if (kind != 1) begin
      rst_n                = 1'b0;
      core_release_edge    = clk_edges + core_reset_cycles;
      core_release_pending = 1'b1;
    end
    if (kind != 0) begin
      ring_rst_n = 1'b0;
      repeat (core_reset_cycles) @(negedge clk);
      ring_rst_n          = 1'b1;
      snap_count_expected = 0;
      ring_wait_ready();
    end
  endtask

  // One reset during a configuration transfer: 0 core, 1 ring, 2 both
  task automatic sweep_trial(input int kind, input int delay);
    int          id;
    logic [31:0] value;

    value = 32'($urandom_range(65535, 1));
    ring_post(1'b1, {WINDOW, OFF_THRESHOLD}, value, id);
    wait (ring_sampled_id >= id);
    @(negedge clk);
    repeat (delay) @(negedge clk);

    apply_reset(kind);

    // The ring end must show a load after either reset
    await_reload($sformatf("reset %0d at %0d cycles into a transfer", kind, delay));
  endtask

  // Polls STATUS after a reset until a load has followed it and the
  // ring end is idle with the core out of reset
  task automatic await_reload(input string label);
    logic [31:0] status;
    bit          seen_load;
    int          polls;
    seen_load = 1'b0;
    polls     = 0;
    do begin
      ring_read(OFF_STATUS, status);
      if (status[1])
        seen_load = 1'b1;
      polls = polls + 1;
    end while ((status[1:0] != 2'b00 || !rst_n || core_since_release < CORE_ACCEPT_EDGE) && polls < 200);
    if (status[1:0] != 2'b00)
      fail($sformatf("%s: STATUS stays %h", label, status));
    if (!seen_load)
      fail($sformatf("%s: no configuration load followed", label));
    ring_read(OFF_THRESHOLD, status);
  endtask

  int snapshots_completed;
  int snapshots_discarded;

  // One reset during a status snapshot: 0 core, 1 ring, 2 both. After a
  // core reset alone the snapshot has either completed or been discarded,
  // never both; a ring reset clears SNAP_COUNT and STATUS.
  task automatic snapshot_trial(input int kind, input int delay);
    int          id;
    logic [31:0] count_before;
    logic [31:0] count;
    logic [31:0] status;
    string       label;

    label = $sformatf("reset %0d at %0d cycles into a snapshot", kind, delay);
    ring_read(OFF_SNAP_COUNT, count_before);
    ring_post(1'b1, {WINDOW, OFF_CONTROL}, 32'h1, id);
    wait (ring_sampled_id >= id);
    @(negedge clk);
    repeat (delay) @(negedge clk);
    apply_reset(kind);
    wait (rst_n && core_since_release > CORE_ACCEPT_EDGE);
    do
      ring_read(OFF_STATUS, status);
    while (status[0]);
    await_reload(label);
    ring_read(OFF_STATUS, status);
    ring_read(OFF_SNAP_COUNT, count);
    if (kind == 0) begin
      if (count != count_before && count != count_before + 1)
        fail($sformatf("%s: SNAP_COUNT went from %0d to %0d", label, count_before, count));
      if (status[2] != (count == count_before))
        fail($sformatf("%s: SNAP_COUNT %0d to %0d with STATUS %h", label, count_before, count, status));
      if (count == count_before)
        snapshots_discarded = snapshots_discarded + 1;
      else
        snapshots_completed = snapshots_completed + 1;
    end else if (count != 32'd0 || status != 32'd0) begin
      fail($sformatf("%s: SNAP_COUNT %0d and STATUS %h after a ring reset", label, count, status));
    end
    snap_count_expected = int'(count);
  endtask

  // Time of clk edge number index after the given time: rising edges for
  // mode 1, falling edges for mode 0
  function automatic real clk_edge_after(input real time_ns, input int index, input int mode);
    real first;
    first = (real'($rtoi((time_ns - 0.5 * clk_period_ns) / clk_period_ns)) + 1.0 + 0.5) * clk_period_ns;
    return first + real'(index) * clk_period_ns - (mode == 0 ? 0.5 * clk_period_ns : 0.0);
  endfunction

  // One reset at its minimum length whose release is placed against the
  // ring edge at which a configuration write is sampled: mode 0 at the
  // falling clk edge of cycle index, mode 1 within 60 ps of the rising clk
  // edge of cycle index, mode 2 within 60 ps of ring edge index / 2.
  // Kind 0 is the core reset, 1 the ring reset, 2 both.
  task automatic release_trial(input int kind, input int mode, input int index);
    int  id;
    real sample_ns;
    real release_ns;
    real low_ns;
    real side_ns;

    low_ns  = real'(core_reset_cycles) * clk_period_ns;
    side_ns = index % 2 == 1 ? 0.06 : -0.06;
    @(posedge ring_clk);
    sample_ns = $realtime + 5.0 * RING_PERIOD_NS;
    case (mode)
      0:       release_ns = clk_edge_after(sample_ns, index, 0);
      1:       release_ns = clk_edge_after(sample_ns, index, 1) + side_ns;
      default: release_ns = sample_ns + real'(index / 2) * RING_PERIOD_NS + side_ns;
    endcase

    fork
      begin
        repeat (4) @(posedge ring_clk);
        ring_post(1'b1, {WINDOW, OFF_THRESHOLD}, 32'($urandom_range(65535, 1)), id);
      end
      begin
        #(release_ns - low_ns - $realtime);
        if (kind != 1)
          rst_n = 1'b0;
        if (kind != 0)
          ring_rst_n = 1'b0;
        #(low_ns);
        if (kind != 1)
          rst_n = 1'b1;
        if (kind != 0) begin
          ring_rst_n          = 1'b1;
          snap_count_expected = 0;
        end
      end
    join
    if (kind != 0)
      ring_wait_ready();
    await_reload($sformatf("reset %0d released in mode %0d at %0d", kind, mode, index));
  endtask

  // ================================================================
  // Signature pair of the core configuration copy
  // ================================================================

  // Three targets a beam: slot 0 static and 0.1 bin off its seeds, slot 1
  // moving at 40 bins on its seeds, slot 2 static and 0.45 bin off. With
  // the reset values every return converges. With THRESHOLD 0xFFFF and
  // MAX_PASSES 1, slot 0 converges in its one pass and slot 2 does not,
  // and with the narrow Doppler limit slot 1 finds no partner. THRESHOLD
  // 0 leaves every return unconverged.
  localparam real SIGNATURE_NEAR = 0.1;
  localparam real SIGNATURE_FAR  = 60.45;
  localparam real SIGNATURE_MOVE = 40.0;

  function automatic real signature_range(input int beam, input int slot);
    real base = real'(bench_range_bins(beam));
    case (slot)
      0:       return base + SIGNATURE_NEAR;
      1:       return base;
      default: return base + SIGNATURE_FAR;
    endcase
  endfunction

  function automatic real signature_tone(input int beam, input bit up, input int slot);
    real velocity = slot == 1 ? SIGNATURE_MOVE : 0.0;
    return up ? velocity - signature_range(beam, slot) : velocity + signature_range(beam, slot);
  endfunction

  function automatic int signature_amplitude(input int slot);
    case (slot)
      0:       return 600;
      1:       return 450;
      default: return 500;
    endcase
  endfunction

  function automatic int nearest_bin(input real value);
    return value >= 0.0 ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
  endfunction

  function automatic logic [191:0] signature_sample(input bit up, input int n);
    logic [191:0] word = '0;
    for (int beam = 0; beam < beam_total; beam++) begin
      real in_phase   = 0.0;
      real quadrature = 0.0;
      for (int slot = 0; slot < 3; slot++) begin
        real angle = 2.0 * PI * signature_tone(beam, up, slot) * real'(n) / real'(SEGMENT)
                     + bench_phase(beam, slot);
        in_phase   = in_phase + real'(signature_amplitude(slot)) * $cos(angle);
        quadrature = quadrature + real'(signature_amplitude(slot)) * $sin(angle);
      end
      word[24 * beam +: 24] = {lane_value(in_phase), lane_value(quadrature)};
    end
    return word;
  endfunction

  task automatic add_signature_pair(input longint start);
    longint first;
    int     word;
    for (int segment = 0; segment < 2; segment++) begin
      bit up = segment == 0;
      first = start + (up ? 0 : SEGMENT * SAMPLE_SPACING);
      for (int n = 0; n < SEGMENT; n++)
        add_sample(first + longint'(SAMPLE_SPACING * n), up, signature_sample(up, n));
      word = 0;
      for (int beam = 0; beam < beam_total; beam++)
        for (int slot = 0; slot < 3; slot++) begin
          add_seed(first + (SEGMENT - 1) * SAMPLE_SPACING + 1 + word,
                   seed_word(beam, up, slot, 3, nearest_bin(signature_tone(beam, up, slot))));
          word = word + 1;
        end
    end
  endtask

  // Zero-bin estimate of one segment when the last pass ran offset bins
  // from the tone, as alpha-max beta-min of 8 times the amplitude
  function automatic real signature_zero_bin(input int beam, input int slot, input real offset);
    real gain  = offset == 0.0 ? 1.0 : $sin(PI * offset) / (real'(SEGMENT) * $sin(PI * offset / real'(SEGMENT)));
    real angle = bench_phase(beam, slot) + PI * offset * real'(SEGMENT - 1) / real'(SEGMENT);
    real a     = $cos(angle) < 0.0 ? -$cos(angle) : $cos(angle);
    real b     = $sin(angle) < 0.0 ? -$sin(angle) : $sin(angle);
    real larger  = a > b ? a : b;
    real smaller = a > b ? b : a;
    return 8.0 * real'(signature_amplitude(slot)) * gain * (larger + smaller / 4.0);
  endfunction

  // Expected records: all three slots with the reset values, or only
  // slot 0, estimated in one pass at its seeds
  task automatic expect_signature_pair(input int tag, input bit all_slots);
    bench_expected.delete();
    for (int beam = 0; beam < beam_total; beam++)
      for (int slot = 0; slot < (all_slots ? 3 : 1); slot++) begin
        bench_record_t record;
        real           up_offset;
        real           down_offset;
        up_offset   = all_slots ? 0.0 : signature_tone(beam, 1'b1, slot) - real'(nearest_bin(signature_tone(beam, 1'b1, slot)));
        down_offset = all_slots ? 0.0 : signature_tone(beam, 1'b0, slot) - real'(nearest_bin(signature_tone(beam, 1'b0, slot)));
        record.beam      = beam;
        record.tag       = tag;
        record.up_slot   = slot;
        record.down_slot = slot;
        record.range     = $rtoi(64.0 * signature_range(beam, slot) + 0.5);
        record.velocity  = slot == 1 ? $rtoi(64.0 * SIGNATURE_MOVE) : 0;
        record.intensity = $rtoi((signature_zero_bin(beam, slot, up_offset)
                                  + signature_zero_bin(beam, slot, down_offset)) / 2.0);
        record.found     = 1'b0;
        bench_expected.push_back(record);
      end
  endtask

  // State of the signature pair in progress: the counters before it, its
  // pair tag, its first cycle and the records received before it
  logic [31:0] signature_previous [LANES][8];
  logic [31:0] signature_records;
  logic [31:0] signature_unmatched;
  int          signature_tag;
  longint      signature_start;
  int          signature_mark;

  // Writes a configuration, interrupts its transfer with a reset of the
  // given kind, then checks the core copy through the records and counters
  // of one signature pair: the written set after a core reset alone, the
  // reset values after a ring reset.
  task automatic signature_trial(input int kind, input logic [31:0] threshold, input int delay,
                                 input string label);
    int          id;
    bit          written;

    written = kind == 0;
    ring_write(OFF_RANGE_SCALE, SCALE_RESET);
    ring_write(OFF_VELOCITY_SCALE, SCALE_RESET);
    ring_write(OFF_THRESHOLD, threshold);
    ring_write(OFF_MAX_PASSES, 32'd1);
    ring_post(1'b1, {WINDOW, OFF_DOPPLER_LIMIT}, DOPPLER_NARROW, id);
    wait (ring_sampled_id >= id);
    repeat (delay) @(negedge clk);
    apply_reset(kind);
    wait (rst_n && core_since_release > CORE_ACCEPT_EDGE);
    await_reload(label);
    read_configuration();

    begin_signature_pair(label);
    end_signature_pair(label, written);
  endtask

  // Takes a snapshot and presents a signature pair 20 cycles later. The
  // counters are compared as increments, since a ring reset leaves them.
  task automatic begin_signature_pair(input string label);
    take_snapshot({label, " before"});
    signature_previous  = snap_beam;
    signature_records   = snap_records;
    signature_unmatched = snap_unmatched;
    signature_tag       = int'(signature_previous[0][REG_PAIRS]) % 4;
    @(negedge clk);
    signature_start = clk_edges + 20;
    clear_player();
    add_signature_pair(signature_start);
    signature_mark = received.size();
  endtask

  // Records and counters of the signature pair in progress under the
  // written set (THRESHOLD 0xFFFF, MAX_PASSES 1, the narrow DOPPLER_LIMIT)
  // or the reset values
  task automatic end_signature_pair(input string label, input bit written);
    wait_records(label, signature_mark + (written ? 1 : 3) * LANES, signature_start + PAIR_SPAN + 15_000);
    wait_cycles(2000);
    expect_signature_pair(signature_tag, !written);
    check_bench_records(label, signature_mark);
    take_snapshot({label, " after"});
    check_signature_counters(label, written ? 1 : 3, written ? 2 : 0, written ? 4 : 0);
  endtask

  // Counters after the signature pair in progress: each beam ends one pair
  // with no discard, seed miss or drop and the given UNCONVERGED, and
  // RECORDS and UNMATCHED rise by the given numbers a beam
  function automatic void check_signature_counters(input string label, input int records, input int unconverged,
                                                    input int unmatched);
    for (int beam = 0; beam < beam_total; beam++) begin
      expect_counter(label, "PAIRS", beam, snap_beam[beam][REG_PAIRS] - signature_previous[beam][REG_PAIRS], 1);
      expect_counter(label, "DISCARDS", beam,
                     snap_beam[beam][REG_DISCARDS] - signature_previous[beam][REG_DISCARDS], 0);
      expect_counter(label, "SEED_MISSES", beam,
                     snap_beam[beam][REG_SEED_MISSES] - signature_previous[beam][REG_SEED_MISSES], 0);
      expect_counter(label, "DROPS", beam, snap_beam[beam][REG_DROPS] - signature_previous[beam][REG_DROPS], 0);
      expect_counter(label, "UNCONVERGED", beam,
                     snap_beam[beam][REG_UNCONVERGED] - signature_previous[beam][REG_UNCONVERGED], unconverged);
    end
    if (snap_records - signature_records != records * LANES)
      fail($sformatf("%s: RECORDS rose by %0d, expected %0d", label, snap_records - signature_records,
                     records * LANES));
    if (snap_unmatched - signature_unmatched != unmatched * LANES)
      fail($sformatf("%s: UNMATCHED rose by %0d, expected %0d", label, snap_unmatched - signature_unmatched,
                     unmatched * LANES));
    check_cycle_figures(label);
  endfunction

  // A configuration written while a signature pair is in processing. The
  // pair starts on THRESHOLD 0xFFFF and MAX_PASSES 1, and THRESHOLD 0 and
  // MAX_PASSES 2 are written once its last down sample and seed have been
  // presented. The partitions latch THRESHOLD and MAX_PASSES at the start
  // of a pair (specification, section 4.3), so the pair ends as the
  // written signature set of the reset trials: slot 0 paired, slot 2
  // unconverged. A THRESHOLD taken in mid-pair leaves slot 0 unconverged
  // and its record missing, and a MAX_PASSES of 2 lets slot 2 converge and
  // pair. The next pair runs on the new set, under which no return
  // converges, so it shows that the load reached the partitions.
  task automatic pair_write_trial();
    string  label;
    longint last_sample;
    longint load_end;
    bit     seen_load;

    ring_write(OFF_RANGE_SCALE, SCALE_RESET);
    ring_write(OFF_VELOCITY_SCALE, SCALE_RESET);
    ring_write(OFF_THRESHOLD, 32'hFFFF);
    ring_write(OFF_MAX_PASSES, 32'd1);
    ring_write(OFF_DOPPLER_LIMIT, DOPPLER_NARROW);
    wait_status_idle("load before the pair", 200, seen_load);

    label = "configuration written in a pair";
    begin_signature_pair(label);
    last_sample = signature_start + PAIR_SPAN - SAMPLE_SPACING;
    wait_until_cycle(last_sample + 3 * beam_total + 20);
    ring_write(OFF_THRESHOLD, 32'd0);
    ring_write(OFF_MAX_PASSES, 32'd2);
    wait_status_idle({label, ": load"}, 200, seen_load);
    load_end = clk_edges;
    if (!seen_load)
      fail($sformatf("%s: STATUS bit 1 never set by the writes", label));
    $display("[%0t ps] %s: load ended %0d cycles after the last down sample", $time, label,
             load_end - last_sample);
    // The three up returns take at least one pass of 512 cycles and one
    // cancellation of 516 cycles each before the first down pass starts
    if (load_end > last_sample + PAIR_WRITE_LIMIT)
      fail($sformatf("%s: load ended at cycle %0d, %0d cycles after the last down sample, above %0d",
                     label, load_end, load_end - last_sample, PAIR_WRITE_LIMIT));
    end_signature_pair(label, 1'b1);

    label = "pair after the write";
    begin_signature_pair(label);
    wait_until_cycle(signature_start + PAIR_SPAN + 15_000);
    if (received.size() != signature_mark)
      fail($sformatf("%s: %0d records, expected none", label, received.size() - signature_mark));
    take_snapshot({label, " after"});
    check_signature_counters(label, 0, 6, 6);
  endtask

  task automatic test_resets();
    longint      release_edge;
    longint      start;
    longint      reset_edge;
    int          id_early;
    int          id_first;
    int          id_snapshot;
    logic [31:0] data;
    logic [31:0] status;
    bit          seen_load;
    bit          seen_discard;
    int          mark;
    int          next_sample;
    int          sweep_end;
    int          transfer_cycles;
    int          status_ids [20];
    int          edge_number;
    bit          accepted;

    // Random start: random samples, markers, seeds and pt_ready before any
    // reset, then both resets together at minimum length
    ring_traffic_percent = 40;
    ready_mode           = READY_RANDOM;
    ready_percent        = 50;
    clear_player();
    start = 2 + $urandom_range(400, 40);
    for (longint cycle = 2; cycle < start; cycle++) begin
      if ($urandom_range(99, 0) < 60)
        add_sample(cycle, 1'($urandom), {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      if ($urandom_range(99, 0) < 15)
        add_seed(cycle, $urandom);
    end
    wait_until_cycle(start + 1);
    ready_mode = READY_HIGH;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (core_reset_cycles) @(negedge clk);
    rst_n        = 1'b1;
    ring_rst_n   = 1'b1;
    release_edge = clk_edges;
    $display("[%0t ps] resets: both released from a random start", $time);

    // Core edge 7 ignores a seed, edge 8 takes a seed and the first
    // sample of the first pair
    start = release_edge + CORE_ACCEPT_EDGE - 1;
    add_seed(start - 1, seed_word(3, 1'b1, 0, 1, 10));
    add_seed(start, seed_word(5, 1'b1, 0, 1, 10));
    add_bench_pair(start);
    add_bench_samples(start + PAIR_SPAN, 1'b1, 0, 299);

    // Ring edge 4 ignores a write, edge 5 takes one
    repeat (RING_ACCEPT_EDGE - 2) @(posedge ring_clk);
    ring_post(1'b1, {WINDOW, OFF_VELOCITY_SCALE}, 32'h0800, id_early);
    ring_post(1'b1, {WINDOW, OFF_DOPPLER_LIMIT}, DOPPLER_NARROW, id_first);
    check_ring_edge(id_early, 1'b0, RING_ACCEPT_EDGE - 1, "ring release", data);
    check_ring_edge(id_first, 1'b1, RING_ACCEPT_EDGE, "ring release", data);
    wait_status_idle("load after both resets", 200, seen_load);
    read_configuration();

    mark = received.size();
    wait_records("first pair", mark + LANES, start + PAIR_SPAN + 15_000);
    expect_bench_pair(0, 1'b1);
    check_bench_records("first pair", mark);
    take_snapshot("first pair");
    check_bench_counters("first pair", 1, 5, LANES, 2 * LANES);

    // Core reset alone at up sample 300 of the next pair, one clk
    // cycle after a snapshot request, so the snapshot is discarded
    wait_until_cycle(start + PAIR_SPAN + 299 * SAMPLE_SPACING + 1);
    ring_post(1'b1, {WINDOW, OFF_CONTROL}, 32'h1, id_snapshot);
    wait (ring_sampled_id >= id_snapshot);
    core_reset_now(core_reset_cycles);
    reset_edge = core_release_edge;
    next_sample = 300;
    while (start + PAIR_SPAN + SAMPLE_SPACING * next_sample < reset_edge + CORE_ACCEPT_EDGE - 2) begin
      if (start + PAIR_SPAN + SAMPLE_SPACING * next_sample > clk_edges + 1)
        add_sample(start + PAIR_SPAN + SAMPLE_SPACING * next_sample, 1'b1, bench_sample(1'b1, next_sample));
      next_sample = next_sample + 1;
    end
    add_sample(reset_edge + CORE_ACCEPT_EDGE - 2, 1'b1, bench_sample(1'b1, 0));
    add_seed(reset_edge + CORE_ACCEPT_EDGE - 2, seed_word(3, 1'b1, 0, 1, 10));
    add_seed(reset_edge + CORE_ACCEPT_EDGE - 1, seed_word(5, 1'b1, 0, 1, 10));
    start = reset_edge + CORE_ACCEPT_EDGE - 2 + SAMPLE_SPACING;
    add_bench_pair(start);
    add_bench_pair(start + PAIR_SPAN);

    seen_load    = 1'b0;
    seen_discard = 1'b0;
    do begin
      ring_read(OFF_STATUS, status);
      seen_load    = seen_load | status[1];
      seen_discard = seen_discard | status[2];
    end while (clk_edges < reset_edge + 1000 && !(rst_n && status[1:0] == 2'b00 && seen_discard
               && core_since_release > CORE_ACCEPT_EDGE));
    if (!seen_discard)
      fail("core reset: the interrupted snapshot was not reported discarded (STATUS bit 2)");
    if (!seen_load)
      fail("core reset: no configuration reload was seen");
    if (status[1:0] != 2'b00)
      fail($sformatf("core reset: STATUS stays %h", status));
    ring_read(OFF_SNAP_COUNT, data);
    if (data != 32'(snap_count_expected))
      fail($sformatf("core reset: SNAP_COUNT %0d after a discarded snapshot, expected %0d", data,
                     snap_count_expected));
    read_all_shadows_against("core reset", 1'b0);
    read_configuration();

    mark = received.size();
    wait_records("pair after core reset", mark + LANES, start + PAIR_SPAN + 15_000);
    expect_bench_pair(0, 1'b1);
    check_bench_records("pair after core reset", mark);
    take_snapshot("pair after core reset");
    check_bench_counters("pair after core reset", 1, 5, LANES, 2 * LANES);

    // Ring reset alone at down sample 100 of the next pair, during a
    // snapshot; the core copy returns to the reset values
    start = start + PAIR_SPAN;
    wait_until_cycle(start + (SEGMENT + 100) * SAMPLE_SPACING);
    ring_post(1'b1, {WINDOW, OFF_CONTROL}, 32'h1, id_snapshot);
    wait (ring_sampled_id >= id_snapshot);
    ring_reset_now();
    repeat (RING_ACCEPT_EDGE - 2) @(posedge ring_clk);
    ring_post(1'b1, {WINDOW, OFF_DOPPLER_LIMIT}, DOPPLER_NARROW, id_early);
    ring_post(1'b0, {WINDOW, OFF_ID}, 32'h0, id_first);
    check_ring_edge(id_early, 1'b0, RING_ACCEPT_EDGE - 1, "ring reset", data);
    check_ring_edge(id_first, 1'b1, RING_ACCEPT_EDGE, "ring reset", data);
    if (data != ID_VALUE)
      fail($sformatf("ring reset: ID read at the first accepting edge returned %h", data));
    wait_status_idle("load after ring reset", 200, seen_load);
    if (!seen_load)
      fail("ring reset: no configuration load followed");
    ring_read(OFF_STATUS, status);
    if (status != 32'd0)
      fail($sformatf("ring reset: STATUS %h after the discarded snapshot, expected 0", status));
    ring_read(OFF_SNAP_COUNT, data);
    if (data != 32'd0)
      fail($sformatf("ring reset: SNAP_COUNT %0d, expected 0", data));
    read_all_shadows_against("ring reset", 1'b1);
    read_configuration();

    mark = received.size();
    wait_records("pair across ring reset", mark + 2 * LANES, start + PAIR_SPAN + 15_000);
    expect_bench_pair(1, 1'b0);
    check_bench_records("pair across ring reset", mark);
    take_snapshot("pair across ring reset");
    check_bench_counters("pair across ring reset", 2, 5, 3 * LANES, 2 * LANES);

    // Each reset in each cycle of a configuration transfer, over a
    // window longer than one measured transfer
    wait_cycles(6000);
    sweep_end = 10 * int'(RING_PERIOD_NS / clk_period_ns);
    ring_post(1'b1, {WINDOW, OFF_THRESHOLD}, 32'd777, id_first);
    for (int poll = 0; poll < 20; poll++)
      ring_post(1'b0, {WINDOW, OFF_STATUS}, 32'h0, status_ids[poll]);
    transfer_cycles = 0;
    for (int poll = 0; poll < 20; poll++) begin
      ring_collect(status_ids[poll], status, accepted, edge_number);
      if (status[1])
        transfer_cycles = (poll + 2) * int'(RING_PERIOD_NS / clk_period_ns);
    end
    $display("[%0t ps] resets: a configuration transfer lasts %0d clk cycles", $time, transfer_cycles);
    if (transfer_cycles == 0 || transfer_cycles >= sweep_end)
      fail($sformatf("resets: a transfer of %0d cycles is not inside the sweep of %0d", transfer_cycles,
                     sweep_end));
    $display("[%0t ps] resets: sweep over %0d cycles of a configuration transfer", $time, sweep_end);
    for (int delay = 0; delay < sweep_end; delay++)
      for (int kind = 0; kind < 3; kind++)
        sweep_trial(kind, delay);

    // Releases in each cycle of a transfer: the ring reset alone and both
    // together within 60 ps of each clk edge, the core reset alone and both
    // within 60 ps of each ring edge, and the core reset alone at the
    // falling clk edge of the cycles that the sweep above leaves out
    $display("[%0t ps] resets: releases in each cycle of a configuration transfer", $time);
    for (int index = 0; index < sweep_end; index++) begin
      release_trial(1, 1, index);
      release_trial(2, 1, index);
    end
    for (int index = 0; index < 2 * sweep_end / int'(RING_PERIOD_NS / clk_period_ns); index++) begin
      release_trial(0, 2, index);
      release_trial(2, 2, index);
    end
    for (int index = 0; index < core_reset_cycles; index++)
      release_trial(0, 0, index);

    // Each reset in each cycle of a status snapshot, the ring reset alone
    // and both together at every fourth cycle
    $display("[%0t ps] resets: sweep over %0d cycles of a status snapshot", $time, sweep_end);
    snapshots_completed = 0;
    snapshots_discarded = 0;
    for (int delay = 0; delay < sweep_end; delay++)
      for (int kind = 0; kind < 3; kind++)
        if (kind == 0 || delay % 4 == 0)
          snapshot_trial(kind, delay);
    $display("[%0t ps] resets: core resets in a snapshot: %0d completed, %0d discarded", $time,
             snapshots_completed, snapshots_discarded);
    if (snapshots_completed == 0 || snapshots_discarded == 0)
      fail("resets: the snapshot sweep did not reach both outcomes of a core reset");
    take_snapshot("snapshot after the sweep");

    // Core copy of THRESHOLD, MAX_PASSES and DOPPLER_LIMIT after a reset in
    // mid-transfer: the written set after a core reset, the reset values
    // after a ring reset alone or both
    signature_trial(0, 32'hFFFF, 15, "core reset in a transfer");
    signature_trial(1, 32'd0, 35, "ring reset in a transfer");
    signature_trial(2, 32'd0, 50, "both resets in a transfer");
  endtask

  // ================================================================
  // Test: register ring
  // ================================================================

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] status;
    bit          seen_load;
    int          id;
    int          ids [$];
    bit          accepted;
    int          edge_number;
    logic [7:0]  writable [5];
    logic [7:0]  read_only [$];
    ring_word_t  word;

    writable = '{OFF_THRESHOLD, OFF_MAX_PASSES, OFF_DOPPLER_LIMIT, OFF_RANGE_SCALE, OFF_VELOCITY_SCALE};
    ring_traffic_percent = 50;
    reset_both();
    wait_status_idle("load after reset", 200, seen_load);

    // Every offset once after reset
    for (int offset = 0; offset < 256; offset++) begin
      ring_read(8'(offset), data);
      if (offset == OFF_STATUS || offset == OFF_SNAP_COUNT || snapshot_offset(8'(offset)))
        if (data != 32'd0)
          fail($sformatf("offset %h reads %h after reset, expected 0", offset, data));
    end

    // Writable registers, back to back and masked to their width
    repeat (60) begin
      logic [7:0] offset = writable[$urandom_range(4, 0)];
      ring_post(1'b1, {WINDOW, offset}, $urandom, id);
      ring_post(1'b0, {WINDOW, offset}, $urandom, id);
      ids.push_back(id);
    end
    foreach (ids[index])
      ring_collect(ids[index], data, accepted, edge_number);
    ids.delete();
    wait_status_idle("load after register writes", 200, seen_load);
    if (!seen_load)
      fail("STATUS bit 1 never set by the register writes");

    // Read-only and unmapped offsets ignore writes
    read_only = '{OFF_ID, OFF_STATUS, OFF_SNAP_COUNT, OFF_RECORDS, OFF_UNMATCHED, 8'h04, 8'h0F, 8'h15, 8'h1F,
                  8'h22, 8'h3F, 8'h40, 8'h47, 8'h48, 8'h4F, 8'h75, 8'hB7, 8'hB8, 8'hC0, 8'hFF};
    foreach (read_only[index]) begin
      ring_write(read_only[index], $urandom | 32'h1);
      ring_read(read_only[index], data);
      if (read_only[index] != OFF_ID && read_only[index] != OFF_STATUS && data != 32'd0)
        fail($sformatf("offset %h reads %h after a write, expected 0", read_only[index], data));
      if (read_only[index] == OFF_STATUS && data[0])
        fail("a write to STATUS started a snapshot");
    end
    ring_read(OFF_SNAP_COUNT, data);
    if (data != 32'd0)
      fail($sformatf("SNAP_COUNT %0d after writes to read-only offsets", data));

    // Invalid words inside the window write nothing
    repeat (20) begin
      word       = '0;
      word.write = 1'b1;
      word.addr  = {WINDOW, writable[$urandom_range(4, 0)]};
      word.data  = $urandom;
      ring_post_word(word, id);
    end
    foreach (writable[index])
      ring_read(writable[index], data);

    // Words outside the window, at full rate
    foreach (writable[index]) begin
      ring_post(1'b1, {8'h4A, writable[index]}, $urandom, id);
      ring_post(1'b0, {8'h4C, writable[index]}, $urandom, id);
      ring_post(1'b1, {8'hCB, writable[index]}, $urandom, id);
      ring_post(1'b0, {8'h0B, writable[index]}, $urandom, id);
    end
    ring_post(1'b0, 16'h4AFF, $urandom, id);
    ring_post(1'b1, 16'h4C00, $urandom, id);
    ring_post(1'b0, 16'h0000, $urandom, id);
    ring_post(1'b1, 16'hFFFF, $urandom, id);
    repeat (400) begin
      word       = '0;
      word.valid = 1'b1;
      word.write = $urandom_range(1, 0);
      word.addr  = $urandom_range(16'hFFFF, 0);
      word.data  = $urandom;
      if (word.addr[15:8] == WINDOW)
        word.addr[8] = ~word.addr[8];
      ring_post_word(word, id);
    end
    wait (ring_done_id >= id);
    foreach (writable[index])
      ring_read(writable[index], data);

    // A write during a load starts a second one
    ring_write(OFF_THRESHOLD, 32'd1234);
    ring_read(OFF_STATUS, status);
    if (!status[1])
      fail("STATUS bit 1 not set the cycle after a configuration write");
    ring_write(OFF_MAX_PASSES, 32'd3);
    wait_status_idle("second load", 200, seen_load);

    // Snapshot requests: a second one while busy is ignored, and a
    // CONTROL write of 0 requests nothing
    ring_post(1'b1, {WINDOW, OFF_CONTROL}, 32'h1, id);
    ring_post(1'b1, {WINDOW, OFF_CONTROL}, 32'h1, id);
    ring_post(1'b0, {WINDOW, OFF_STATUS}, 32'h0, id);
    ring_collect(id, status, accepted, edge_number);
    if (!status[0])
      fail("STATUS busy not set after a snapshot request");
    wait_status_idle("snapshot", 100, seen_load);
    ring_read(OFF_SNAP_COUNT, data);
    if (data != 32'd1)
      fail($sformatf("SNAP_COUNT %0d after a request made while busy, expected 1", data));
    ring_write(OFF_CONTROL, 32'h0);
    wait_cycles(400);
    ring_read(OFF_STATUS, status);
    ring_read(OFF_SNAP_COUNT, data);
    if (data != 32'd1 || status != 32'd0)
      fail($sformatf("a CONTROL write of 0 left SNAP_COUNT %0d and STATUS %h", data, status));
    ring_read(OFF_CONTROL, data);
    snap_count_expected = 1;
    take_snapshot("idle snapshot");
    check_bench_counters("idle snapshot", 0, -1, 0, 0);
    ring_read(OFF_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("ID reads %h", data));

    pair_write_trial();
  endtask

  // ================================================================
  // Test: workload
  // ================================================================

  task automatic test_workload();
    int    pair_cycles = 0;
    int    pass_cycles = 0;
    string name;
    bit    ok;
    name = case_override != "" ? case_override : "workload";
    begin_case(name, ok);
    if (!ok)
      return;
    finish_case(name, 1'b0);
    for (int beam = 0; beam < beam_total; beam++) begin
      if (int'(snap_beam[beam][REG_PAIR_CYCLES]) > pair_cycles)
        pair_cycles = int'(snap_beam[beam][REG_PAIR_CYCLES]);
      if (int'(snap_beam[beam][REG_PASS_CYCLES]) > pass_cycles)
        pass_cycles = int'(snap_beam[beam][REG_PASS_CYCLES]);
    end
    $display("FIGURE pair_cycles %0d", pair_cycles);
    $display("FIGURE pass_cycles %0d", pass_cycles);
    if (pair_cycles == 0 || pass_cycles == 0)
      fail("workload: no pair or pass time was measured");

    // Pass time is fixed by the pipeline, and every beam runs both kinds of
    // pass here, so every beam must report the same longest pass
    for (int beam = 0; beam < beam_total; beam++) begin
      if (int'(snap_beam[beam][REG_PASS_CYCLES]) != pass_cycles)
        fail($sformatf("workload: PASS_CYCLES_%0d = %0d, other beams %0d", beam,
                       snap_beam[beam][REG_PASS_CYCLES], pass_cycles));
      if (int'(snap_beam[beam][REG_PASS_CYCLES]) <= 512)
        fail($sformatf("workload: PASS_CYCLES_%0d = %0d, not above the 512 streaming cycles", beam,
                       snap_beam[beam][REG_PASS_CYCLES]));
    end
  endtask

  // ================================================================
  // Test: discards
  // ================================================================

  function automatic void expect_discard_counters(input string label, input logic [31:0] discards);
    for (int beam = 0; beam < beam_total; beam++) begin
      expect_counter(label, "PAIRS", beam, snap_beam[beam][REG_PAIRS], 1);
      expect_counter(label, "DISCARDS", beam, snap_beam[beam][REG_DISCARDS], discards);
      expect_counter(label, "SEED_MISSES", beam, snap_beam[beam][REG_SEED_MISSES], 0);
      expect_counter(label, "DROPS", beam, snap_beam[beam][REG_DROPS], 0);
      expect_counter(label, "SATURATIONS", beam, snap_beam[beam][REG_SATURATIONS], 0);
      expect_counter(label, "UNCONVERGED", beam, snap_beam[beam][REG_UNCONVERGED], 0);
    end
    if (snap_records != 2 * LANES || snap_unmatched != 0)
      fail($sformatf("%s: RECORDS = %0d, UNMATCHED = %0d, expected %0d and 0", label, snap_records,
                     snap_unmatched, 2 * LANES));
  endfunction

  // A second pair sampled every cycle completes while the first is
  // still processing, so capture discards both of its segments. Its
  // halves are closed by count-0 words, so no seed miss follows. A
  // marker burst then ends a segment in error at every sample and
  // takes DISCARDS past 0xFFFF, where it must saturate.
  task automatic test_discards();
    longint start;
    longint fast_start;
    int     mark;
    bit     seen_load;

    reset_both();
    wait_status_idle("load after reset", 200, seen_load);
    @(negedge clk);
    start           = clk_edges + 20;
    fast_start      = start + PAIR_SPAN;
    watchdog_cycles = fast_start + 2 * SEGMENT + SEED_WINDOW + TOGGLE_SAMPLES + 40_000;
    mark            = received.size();

    clear_player();
    add_bench_pair(start);
    for (int n = 0; n < 2 * SEGMENT; n++)
      add_sample(fast_start + n, n < SEGMENT, '0);
    for (int beam = 0; beam < beam_total; beam++) begin
      insert_event(fast_start + SEGMENT + 7 + beam, KIND_SEED, seed_word(beam, 1'b1, 0, 0, 0), 0);
      insert_event(fast_start + 2 * SEGMENT + 7 + beam, KIND_SEED, seed_word(beam, 1'b0, 0, 0, 0), 0);
    end

    // Counters once the second pair's windows have ended
    wait_records("pair before the busy discard", mark + 2 * LANES, start + PAIR_SPAN + 15_000);
    expect_bench_pair(0, 1'b0);
    check_bench_records("pair before the busy discard", mark);
    wait_until_cycle(fast_start + 2 * SEGMENT + SEED_WINDOW + 100);
    take_snapshot("busy discard");
    expect_discard_counters("busy discard", 32'd2);

    toggle_left = TOGGLE_SAMPLES;
    wait (toggle_left == 0);
    wait_cycles(100);
    take_snapshot("marker burst");
    expect_discard_counters("marker burst", COUNTER_FULL);

    // A pair at one sample every two cycles, so one idle cycle lies
    // between samples where the 25-cycle spacing leaves an even number
    reset_both();
    wait_status_idle("load after reset", 200, seen_load);
    @(negedge clk);
    start           = clk_edges + 20;
    watchdog_cycles = start + 4 * SEGMENT + 40_000;
    mark            = received.size();
    clear_player();
    for (int segment = 0; segment < 2; segment++) begin
      bit up = segment == 0;
      for (int n = 0; n < SEGMENT; n++)
        add_sample(start + 2 * (SEGMENT * segment + n), up, bench_sample(up, n));
    end
    for (int segment = 0; segment < 2; segment++)
      for (int beam = 0; beam < beam_total; beam++)
        for (int slot = 0; slot < 2; slot++)
          insert_event(start + 2 * (SEGMENT * segment + SEGMENT - 1) + 1 + 2 * beam + slot, KIND_SEED,
                       seed_word(beam, segment == 0, slot, 2, bench_bin(beam, segment == 0, slot)), 0);
    wait_records("pair at two cycles a sample", mark + 2 * LANES, start + 4 * SEGMENT + 20_000);
    expect_bench_pair(0, 1'b0);
    check_bench_records("pair at two cycles a sample", mark);
    take_snapshot("pair at two cycles a sample");
    check_bench_counters("pair at two cycles a sample", 1, -1, 2 * LANES, 0);
  endtask

  // ================================================================
  // Test: solver arbitration
  // ================================================================

  // Beams in the order of their down seeds, and in the order in which
  // their records must leave
  function automatic int solver_seed_beam(input int index);
    int order [8] = '{1, 4, 0, 5, 3, 2, 7, 6};
    return order[index];
  endfunction

  function automatic int solver_record_beam(input int index);
    int order [8] = '{1, 4, 0, 5, 3, 2, 6, 7};
    return order[index];
  endfunction

  // A pair reaches the solver once its down returns are processed, so
  // staggered down seeds set the order in which the pairs complete. With
  // one pass a return and every step taken as converged, each return
  // takes the same time in every partition. Beams 1, 4, 0, 5, 3 and 2
  // complete alone, 2 to 7 beams after the last one served. Beams 7 and
  // 6 complete while beam 2 is served, so round robin from beam 2 must
  // take beam 6 first although beam 7 arrived earlier.
  task automatic test_solver();
    logic [31:0] words [8];
    longint      start;
    longint      down_end;
    longint      seed_cycle;
    int          mark;
    int          beam;
    bit          seen_load;
    logic [63:0] record;

    reset_both();
    wait_status_idle("load after reset", 200, seen_load);
    words = '{32'hFFFF, 32'd1, DOPPLER_LIMIT_RESET, SCALE_RESET, SCALE_RESET, 32'd0, 32'd0, 32'd0};
    write_configuration(words);

    @(negedge clk);
    start           = clk_edges + 20;
    down_end        = start + PAIR_SPAN - SAMPLE_SPACING;
    watchdog_cycles = down_end + SEED_WINDOW + 40_000;
    mark            = received.size();

    clear_player();
    add_bench_samples(start, 1'b1, 0, SEGMENT - 1);
    add_bench_seeds(start + (SEGMENT - 1) * SAMPLE_SPACING + 1, 1'b1);
    add_bench_samples(start + SEGMENT * SAMPLE_SPACING, 1'b0, 0, SEGMENT - 1);
    for (int index = 0; index < beam_total; index++) begin
      if (index < SOLVER_LONE)
        seed_cycle = down_end + SOLVER_FIRST + SOLVER_SPACING * index;
      else
        seed_cycle = down_end + SOLVER_FIRST + SOLVER_SPACING * (SOLVER_LONE - 1) + SOLVER_GROUP
                     + 2 * (index - SOLVER_LONE);
      beam = solver_seed_beam(index);
      for (int slot = 0; slot < 2; slot++)
        add_seed(seed_cycle + slot, seed_word(beam, 1'b0, slot, 2, bench_bin(beam, 1'b0, slot)));
    end

    wait_records("solver order", mark + 2 * LANES, down_end + SEED_WINDOW + 20_000);
    expect_bench_pair(0, 1'b0);
    check_bench_records("solver order", mark);

    // Both records of a beam leave together, up slot 0 first
    for (int index = 0; index < 2 * LANES && mark + index < received.size(); index++) begin
      record = received[mark + index];
      if (int'(record[60:58]) != solver_record_beam(index / 2) || int'(record[53:52]) != index % 2)
        fail($sformatf("solver order: record %0d is %h of beam %0d up slot %0d, expected beam %0d up slot %0d",
                       index, record, record[60:58], record[53:52], solver_record_beam(index / 2), index % 2));
    end

    take_snapshot("solver order");
    check_bench_counters("solver order", 1, -1, 2 * LANES, 0);
  endtask

  // ================================================================
  // Start
  // ================================================================

  // Each test runs in a process of its own, which keeps every
  // generated coroutine small enough to compile quickly
  localparam int TEST_WORKLOAD     = 1;
  localparam int TEST_RESETS       = 2;
  localparam int TEST_BACKPRESSURE = 3;
  localparam int TEST_RING         = 4;
  localparam int TEST_DISCARDS     = 5;
  localparam int TEST_SOLVER       = 6;

  int active_test;
  bit test_done;

  initial begin
    wait (active_test == TEST_WORKLOAD);
    test_workload();
    test_done = 1'b1;
  end

  initial begin
    wait (active_test == TEST_RESETS);
    watchdog_cycles = 600_000;
    test_resets();
    test_done = 1'b1;
  end

  initial begin
    wait (active_test == TEST_BACKPRESSURE);
    test_backpressure();
    test_done = 1'b1;
  end

  initial begin
    wait (active_test == TEST_RING);
    test_ring();
    test_done = 1'b1;
  end

  initial begin
    wait (active_test == TEST_DISCARDS);
    test_discards();
    test_done = 1'b1;
  end

  initial begin
    wait (active_test == TEST_SOLVER);
    test_solver();
    test_done = 1'b1;
  end

  initial begin
    int    seed;
    string case_list [$];

    // Every bench variable is set here: a gate-level run fills the
    // uninitialised ones with random values or ones
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_override))
      case_override = "";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    beam_total        = LANES;
    register_total    = 8;
    core_reset_cycles = RESET_MIN_CYCLES;
    while (core_reset_cycles * clk_period_ns < RESET_MIN_NS)
      core_reset_cycles = core_reset_cycles + 1;

    active_test          = 0;
    test_done            = 1'b0;
    error_count          = 0;
    first_error          = "";
    watchdog_cycles      = 400_000;
    clk_edges            = 0;
    core_fall_edge       = 0;
    core_fall_pending    = 1'b0;
    core_release_edge    = 0;
    core_release_pending = 1'b0;
    ring_release_edge    = 0;
    ring_release_pending = 1'b0;
    core_since_fall      = 0;
    core_since_release   = 0;
    core_reset_seen      = 1'b0;
    received_mark        = 0;
    hold_active          = 1'b0;
    hold_data            = '0;
    burst_length         = 0;
    burst_longest        = 0;
    ready_mode           = READY_HIGH;
    ready_percent        = 50;
    toggle_left          = 0;
    extra_pairs          = 0;
    skip_tag             = -1;
    case_mark            = 0;
    foreach (estimate_open[beam]) begin
      estimate_open[beam] = 1'b0;
      estimate_tag[beam]  = '0;
      estimate_up[beam]   = '0;
      estimate_down[beam] = '0;
    end
    clear_player();

    ring_next_id         = 0;
    ring_in_id           = -1;
    ring_sampled_id      = -1;
    ring_done_id         = -1;
    ring_traffic_percent = 25;
    ring_since_fall      = 0;
    ring_since_release   = 0;
    ring_reset_seen      = 1'b0;
    ring_last_word       = '0;
    ring_last_id         = -1;
    ring_last_expect     = EXPECT_NONE;
    ring_last_known      = 1'b0;
    ring_last_data       = '0;
    ring_last_edge       = 0;
    snap_count_expected  = 0;
    snap_records         = '0;
    snap_unmatched       = '0;
    foreach (snap_beam[beam, register])
      snap_beam[beam][register] = '0;
    model_reset();

    clk        = 1'b0;
    ring_clk   = 1'b0;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    smp_data   = '0;
    smp_valid  = 1'b0;
    smp_up     = 1'b0;
    seed_valid = 1'b0;
    seed_data  = '0;
    pt_ready   = 1'b1;
    {ring_in_valid, ring_in_write, ring_in_addr, ring_in_data} = '0;
    scan_en    = 1'b0;
    scan_in    = '0;

    $display("[%0t ps] test %s, clk period %0.3f ns, minimum reset %0d cycles", $time, test_name,
             clk_period_ns, core_reset_cycles);

    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(RING_OFFSET_NS);
        ring_clk = 1'b1;
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      forever begin
        wait_cycles(5000);
        if (clk_edges > watchdog_cycles) begin
          fail($sformatf("watchdog: still running at cycle %0d", clk_edges));
          finish_run();
        end
      end
    join_none

    // Both resets fall at the first falling clk edge rather than at
    // time 0, where a level held from the start gives the
    // synchronizers no edge and they assert a clock edge late
    if (test_name != "resets") begin
      @(negedge clk);
      rst_n      = 1'b0;
      ring_rst_n = 1'b0;
    end

    case (test_name)
      "workload":     active_test = TEST_WORKLOAD;
      "resets":       active_test = TEST_RESETS;
      "backpressure": active_test = TEST_BACKPRESSURE;
      "ring":         active_test = TEST_RING;
      "solver":       begin
                        active_test = TEST_SOLVER;
                        case_list   = '{"pairing"};
                      end
      "reset_core":   case_list = '{"reset_core"};
      "errors":       case_list = '{"r6_errors", "r3_window", "saturation"};
      "r1":           case_list = '{"r1_offsets"};
      "r2":           case_list = '{"r2_signs"};
      "r5":           case_list = '{"r5_two_tones"};
      "case":         case_list = '{case_override};
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (active_test != 0)
      wait (test_done);
    foreach (case_list[index])
      run_case(case_list[index]);
    if (test_name == "errors") begin
      active_test = TEST_DISCARDS;
      wait (test_done);
    end
    finish_run();
  end

endmodule
