// ============================================================================
// sge_tb.sv: top-level self-checking testbench
// ============================================================================

`timescale 1ns / 1ps

module sge_tb;

  import sge_tb_pkg::*;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  // The clocks start at 0, so that setting them in the first initial block
  // makes no falling edge at time 0.
  logic         clk = 1'b0;
  logic         rst_n;
  logic         cmd_valid;
  wire          cmd_ready;
  logic [95:0]  cmd_data;
  logic         idx_valid;
  wire          idx_ready;
  logic [255:0] idx_data;
  wire          gv_valid;
  logic         gv_ready;
  wire  [255:0] gv_data;
  wire  [7:0]   gv_mask;
  logic [1:0]   st_valid;
  logic [63:0]  st_addr;
  logic [63:0]  st_data;
  wire  [7:0]   bank_req_valid;
  wire  [7:0]   bank_req_ready;
  wire  [255:0] bank_req_addr;
  wire  [7:0]   bank_rsp_valid;
  wire  [255:0] bank_rsp_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [18:0]  scan_in;
  wire  [18:0]  scan_out;

  sge_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .idx_valid      (idx_valid),
    .idx_ready      (idx_ready),
    .idx_data       (idx_data),
    .gv_valid       (gv_valid),
    .gv_ready       (gv_ready),
    .gv_data        (gv_data),
    .gv_mask        (gv_mask),
    .st_valid       (st_valid),
    .st_addr        (st_addr),
    .bank_req_valid (bank_req_valid),
    .bank_req_ready (bank_req_ready),
    .bank_req_addr  (bank_req_addr),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_data  (bank_rsp_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bank models
  // ==========================================================================

  logic [29:0] salt;
  logic        armed_clk;
  int          bank_refuse_pct;
  int          hot_bank;
  int          hot_bank_refuse_pct;
  logic        bank_junk;
  int          bank_errors [8];
  logic        bank_hold_valid [8];
  logic [29:0] bank_hold_word  [8];
  int          bank_hold_refusals [8];   // refusals left before the hold ends, 0 for none
  int          bank_ready_period [8];    // ready one cycle in this many, 0 for random refusals
  int          bank_ready_phase [8];

  for (genvar k = 0; k < 8; k++) begin : g_bank
    sge_bank_model #(.BANK(k)) u_bank (
      .clk           (clk),
      .salt          (salt),
      .check_enable  (armed_clk),
      .refuse_pct    (k == hot_bank ? hot_bank_refuse_pct : bank_refuse_pct),
      .ready_period  (bank_ready_period[k]),
      .ready_phase   (bank_ready_phase[k]),
      .cycle         (cycle),
      .junk_response (bank_junk),
      .hold_valid    (bank_hold_valid[k]),
      .hold_word     (bank_hold_word[k]),
      .st_valid      (st_valid),
      .st_addr       (st_addr),
      .st_data       (st_data),
      .req_valid     (bank_req_valid[k]),
      .req_addr      (bank_req_addr[32*k +: 32]),
      .req_ready     (bank_req_ready[k]),
      .rsp_valid     (bank_rsp_valid[k]),
      .rsp_data      (bank_rsp_data[32*k +: 32]),
      .errors        (bank_errors[k])
    );
  end

  // ==========================================================================
  // Run control and failure reporting
  // ==========================================================================

  string   test_name;
  string   then_name;
  int      seed;
  real     period_ns;
  real     ring_phase_ns;
  int      errors;
  int      cycle;
  int      ring_cycle;
  bit      finished;

  function automatic int total_errors();
    int sum;
    sum = errors;
    for (int k = 0; k < 8; k++)
      sum += bank_errors[k];
    return sum;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    $display("run %s%s seed %0d ended at cycle %0d with %0d errors", test_name, then_name != "" ? {" then ", then_name} : "",
             seed, cycle, total_errors());
    if (total_errors() != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Print the first failures in full, then only count them
  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
    else if (errors == 61)
      $display("BENCH FAIL: further failures are counted, not printed");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    errors = 0;
    finished = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    void'($urandom(seed));
    salt = 30'($urandom);
    ring_phase_ns = 2.3 + 0.37 * real'(seed % 11);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #5.0 ring_clk = ~ring_clk;
      end
    join_none
  end

  // ==========================================================================
  // Knobs
  // ==========================================================================

  int   cmd_gap_pct;
  int   idx_gap_pct;
  bit   hold_cmd;
  int   gv_mode;                // 0 ready, 1 random, 2 held low, 3 one cycle in gv_period
  int   gv_period;
  int   gv_phase;
  int   gv_ready_pct;
  int   st_hit_permille;        // per store slot, aimed at an element in flight
  int   st_share_permille;      // stores aimed at elements in flight, per element taken
  bit   st_front;               // store pairs to one bucket, aimed at the oldest vectors
  int   st_random_permille;     // per store slot, anywhere
  int   st_waiting_permille;    // per store slot, aimed at an element in hot_bank not yet loaded
  int   st_bank;                // both slots aimed at this bank, or -1
  int   st_quiet_after_reset;
  bit   reset_bypass;           // test_mode high while rst_n is low
  bit   reset_cmd_quiet;        // cmd_valid low while rst_n is low
  int   clk_reset_remaining;
  int   ring_reset_remaining;

  // ==========================================================================
  // Traffic generation
  // ==========================================================================

  localparam int UNIFORM     = 0;
  localparam int PERMUTATION = 1;
  localparam int STRIDE      = 2;
  localparam int SPLAT       = 3;
  localparam int OTHER_BANKS = 4;
  localparam int LIST        = 5;

  logic [95:0]  cmd_queue [$];
  logic [255:0] idx_queue [$];
  vector_t      expected_queue [$];
  logic [29:0]  word_list [$];
  int           next_vector_id;
  int           inflight_vectors;
  longint       descriptor_vectors;

  function automatic logic [29:0] random_word();
    return 30'($urandom);
  endfunction

  function automatic logic [29:0] word_in_bank(int bank);
    logic [29:0] word;
    word = random_word();
    word[2:0] = bank[2:0];
    return word;
  endfunction

  // Index that reaches the word from base and scale, with random bits that the
  // shift discards.  Scale 3 reaches only words of one parity, so the word's
  // low bit follows the base there.
  function automatic logic [31:0] index_for(logic [31:0] base, logic [1:0] scale, inout logic [29:0] word);
    logic [31:0] target;
    logic [31:0] index;
    if (scale == 2'd3)
      word[0] = base[2];
    target = {word, base[1:0]};
    index = (target - base) >> scale;
    if (scale != 0)
      index = index | (32'($urandom) << (32 - scale));
    return index;
  endfunction

  function automatic void add_gather(int kind, logic [31:0] base, logic [1:0] scale,
                                     logic [31:0] count, int parameter_word, int max_vectors = -1);
    longint vectors;
    logic [29:0] stride_word;
    vectors = (longint'(count) + 7) / 8;
    if (max_vectors >= 0 && vectors > max_vectors)
      vectors = max_vectors;
    cmd_queue.push_back({count, 30'($urandom), scale, base});
    stride_word = 30'(parameter_word);
    for (longint v = 0; v < vectors; v++) begin
      logic [255:0] indices;
      vector_t      vector;
      int           permutation [8];
      for (int j = 0; j < 8; j++)
        permutation[j] = j;
      permutation.shuffle();
      vector.id = next_vector_id++;
      vector.mask = '0;
      vector.addr = '0;
      for (int j = 0; j < 8; j++) begin
        longint element;
        logic [29:0] word;
        logic [31:0] address;
        element = v * 8 + j;
        indices[32*j +: 32] = $urandom;
        if (element < longint'(count)) begin
          case (kind)
            PERMUTATION: word = word_in_bank(permutation[j]);
            STRIDE:      word = stride_word + 30'(8 * element);
            SPLAT:       word = 30'(parameter_word);
            OTHER_BANKS: word = word_in_bank((parameter_word + 1 + $urandom_range(6)) % 8);
            LIST:        word = word_list.pop_front();
            default:     word = random_word();
          endcase
          indices[32*j +: 32] = index_for(base, scale, word);
          address = base + (indices[32*j +: 32] << scale);
          vector.mask[j] = 1'b1;
          vector.addr[32*j +: 32] = address;
        end
      end
      idx_queue.push_back(indices);
      expected_queue.push_back(vector);
    end
  endfunction

  function automatic logic [31:0] random_base();
    return $urandom;
  endfunction

  function automatic logic [31:0] lane_address(vector_t vector, int lane);
    return vector.addr[32*lane +: 32];
  endfunction

  // Background feeder
  bit feed_enable;
  int feed_kind;
  int feed_parameter;
  int feed_scale_max;

  function automatic void feed();
    if (feed_enable && rst_n && cmd_queue.size() < 2 && idx_queue.size() < 64)
      add_gather(feed_kind, random_base(), 2'($urandom_range(feed_scale_max)),
                 32'(8 * $urandom_range(24, 64) - ($urandom_range(3) == 0 ? $urandom_range(7) : 0)),
                 feed_parameter);
  endfunction

  // ==========================================================================
  // Stores
  // ==========================================================================

  typedef struct packed {
    logic [31:0] cycle;
    logic [0:0]  slot;
    logic [31:0] addr;
  } directed_store_t;

  directed_store_t directed_stores [$];
  int          store_counter;
  int          stores_aimed;
  longint      elements_taken;
  longint      elements_drawn;
  int          aimed_pending;
  int          last_rise_cycle;

  function automatic void schedule_store(int at_cycle, int slot, logic [31:0] addr);
    if (at_cycle <= cycle)
      fail($sformatf("bench: store scheduled for past cycle %0d", at_cycle));
    foreach (directed_stores[n])
      if (directed_stores[n].cycle == at_cycle && directed_stores[n].slot == slot)
        fail($sformatf("bench: two stores scheduled for slot %0d of cycle %0d", slot, at_cycle));
    directed_stores.push_back({32'(at_cycle), 1'(slot), addr});
  endfunction

  // Random element of a vector already taken on idx
  function automatic bit pick_inflight(int bank, output logic [31:0] addr);
    for (int attempt = 0; attempt < 16; attempt++) begin
      int v;
      int lane;
      if (inflight_vectors == 0)
        return 1'b0;
      v = $urandom_range(inflight_vectors - 1);
      lane = $urandom_range(7);
      if (expected_queue[v].mask[lane]) begin
        addr = lane_address(expected_queue[v], lane);
        if (bank < 0 || addr[4:2] == bank[2:0])
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Vector taken and not yet transferred, then one of its lanes
  function automatic bit pick_uniform(output logic [31:0] addr);
    int v;
    int lane;
    if (inflight_vectors == 0)
      return 1'b0;
    v = $urandom_range(inflight_vectors - 1);
    lane = $urandom_range($countones(expected_queue[v].mask) - 1);
    for (int j = 0; j < 8; j++) begin
      if (expected_queue[v].mask[j]) begin
        if (lane == 0) begin
          addr = lane_address(expected_queue[v], j);
          return 1'b1;
        end
        lane--;
      end
    end
    return 1'b0;
  endfunction

  // Element of one of the three oldest vectors taken on idx
  function automatic bit pick_front(output logic [31:0] addr);
    int v;
    int lane;
    if (inflight_vectors == 0)
      return 1'b0;
    v = $urandom_range(inflight_vectors < 3 ? inflight_vectors - 1 : 2);
    lane = $urandom_range(7);
    for (int n = 0; n < 8; n++) begin
      if (expected_queue[v].mask[(lane + n) % 8]) begin
        addr = lane_address(expected_queue[v], (lane + n) % 8);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Element of the hot bank whose word has not been loaded yet
  function automatic bit pick_waiting(output logic [31:0] addr);
    for (int attempt = 0; attempt < 16; attempt++) begin
      int v;
      int lane;
      if (inflight_vectors == 0 || hot_bank < 0)
        return 1'b0;
      v = $urandom_range(inflight_vectors - 1);
      lane = $urandom_range(7);
      if (expected_queue[v].mask[lane]) begin
        addr = lane_address(expected_queue[v], lane);
        if (addr[4:2] == hot_bank[2:0] && word_count(word_loads, addr[31:2]) == 0)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void drive_stores();
    int next_cycle;
    logic [31:0] front_pair;
    bit          paired;
    front_pair = '0;
    paired = 1'b0;
    next_cycle = cycle + 1;

    // Elements taken at the last edge, each chosen for an aimed store
    while (elements_drawn < elements_taken) begin
      elements_drawn++;
      if (st_share_permille > 0 && $urandom_range(999) < st_share_permille)
        aimed_pending++;
    end

    st_valid = '0;
    st_addr  = {$urandom, $urandom};
    for (int i = 0; i < 2; i++) begin
      logic [31:0] addr;
      bit          drive;
      drive = 1'b0;
      foreach (directed_stores[n]) begin
        if (directed_stores[n].cycle == next_cycle && directed_stores[n].slot == i) begin
          drive = 1'b1;
          addr = directed_stores[n].addr;
        end
      end
      if (!drive && !rst_n) begin
        drive = $urandom_range(1) == 1;
        addr = $urandom;
      end else if (!drive && next_cycle > last_rise_cycle + st_quiet_after_reset) begin
        if (st_bank >= 0) begin
          drive = 1'b1;
          if (pick_inflight(st_bank, addr))
            stores_aimed++;
          else
            addr = {word_in_bank(st_bank), 2'($urandom)};
        end else if (st_front && i == 0 && $urandom_range(999) < st_hit_permille && pick_front(addr)) begin
          drive = 1'b1;
          stores_aimed++;
          front_pair = addr;
          paired = 1'b1;
        end else if (st_front && i == 1 && paired) begin
          drive = 1'b1;
          addr = {word_in_bucket(front_pair[4:2], bucket_of(front_pair)), 2'b00};
        end else if (st_share_permille > 0) begin
          if ($urandom_range(999) < st_random_permille) begin
            drive = 1'b1;
            addr = $urandom;
          end else if (aimed_pending > 0 && pick_uniform(addr)) begin
            drive = 1'b1;
            aimed_pending--;
            stores_aimed++;
          end
        end else if ($urandom_range(999) < st_hit_permille && pick_inflight(-1, addr)) begin
          drive = 1'b1;
          stores_aimed++;
        end else if (st_waiting_permille > 0 && $urandom_range(999) < st_waiting_permille && pick_waiting(addr)) begin
          drive = 1'b1;
          stores_aimed++;
        end else if ($urandom_range(999) < st_random_permille) begin
          drive = 1'b1;
          addr = $urandom;
        end
      end
      if (drive) begin
        st_valid[i] = 1'b1;
        st_addr[32*i +: 32] = addr;
        st_data[32*i +: 32] = {1'b1, 31'(store_counter)};
        store_counter++;
      end else begin
        st_data[32*i +: 32] = $urandom;
      end
    end
    while (directed_stores.size() > 0 && directed_stores[0].cycle <= next_cycle)
      void'(directed_stores.pop_front());
  endfunction

  // ==========================================================================
  // Driver, after the falling edge
  // ==========================================================================

  bit   cmd_presenting;
  bit   idx_presenting;
  logic next_rst_n;
  logic next_ring_rst_n;

  // The simulator gives all processes one $urandom stream and orders the
  // processes of one edge differently from build to build, so every draw at
  // the falling edge is made in this one process, feeder included.
  always @(negedge clk) begin
    logic rising;
    rising = !rst_n && next_rst_n;
    rst_n = next_rst_n;
    test_mode = reset_bypass && !rst_n;
    if (rising)
      last_rise_cycle = cycle + 1;

    if (!rst_n) begin
      cmd_valid = !reset_cmd_quiet;
      cmd_data = {$urandom, $urandom, $urandom};
      idx_valid = 1'b1;
      idx_data = {8{$urandom}};
      cmd_presenting = 1'b0;
      idx_presenting = 1'b0;
      gv_ready = $urandom_range(1);
    end else begin
      if (!cmd_presenting && cmd_queue.size() > 0 && !hold_cmd && $urandom_range(99) >= cmd_gap_pct)
        cmd_presenting = 1'b1;
      cmd_valid = cmd_presenting;
      cmd_data = cmd_presenting ? cmd_queue[0] : {$urandom, $urandom, $urandom};

      if (!idx_presenting && idx_queue.size() > 0 && $urandom_range(99) >= idx_gap_pct)
        idx_presenting = 1'b1;
      idx_valid = idx_presenting;
      for (int j = 0; j < 8; j++)
        idx_data[32*j +: 32] = idx_presenting ? idx_queue[0][32*j +: 32] : $urandom;

      case (gv_mode)
        0:       gv_ready = 1'b1;
        1:       gv_ready = $urandom_range(99) < gv_ready_pct;
        3:       gv_ready = (cycle + 1) % gv_period == gv_phase;
        default: gv_ready = 1'b0;
      endcase
    end

    drive_stores();

    if (rising) begin
      st_valid = 2'b11;
      st_addr = {$urandom, $urandom};
      st_data = {1'b1, 31'(store_counter), 1'b1, 31'(store_counter + 1)};
      store_counter += 2;
    end

    feed();
  end

  // ==========================================================================
  // Monitor, at the rising edge
  // ==========================================================================

  event         sampled;
  logic         rst_n_seen;
  int           reset_low_cycles;
  int           reset_ready_fall;
  store_t       store_history [$];
  logic [31:0]  lag_memory [logic [29:0]];
  int           store_cycle_of [int];
  int           last_store_cycle;
  int           accept_count [logic [29:0]];
  int           last_accept_cycle [logic [29:0]];
  int           first_accept_cycle [logic [29:0]];
  int           last_refusal_cycle [logic [29:0]];
  int           first_request_cycle [logic [29:0]];
  int           held_refusal_last [8];
  int           held_refusal_previous [8];
  int           held_refusal_count [8];
  bit           gv_fall_forbidden;
  int           clk_resets;
  logic [3:0]   reset_active_outputs;
  int           reset_active_last;
  int           reset_transfers;
  int           taken_cycle [int];
  int           transfer_cycle [int];

  // Requests to a bank that is ready one cycle in a period
  int           phase_requests [8];
  logic [15:0]  phase_residues [8];

  // Stores after the transfer
  bit           late_store_check;
  bit           stored_words [logic [29:0]];
  vector_t      late_transfers [$];

  // Counters since the last clk reset
  int           vectors_since_reset;
  int           elements_since_reset;
  int           accepts_since_reset;
  int           refusals_since_reset;
  int           stores_since_reset;
  longint       vectors_total;
  longint       elements_total;
  int           gv_falls;
  int           cmd_ready_after_reset_cycle;

  // Histories for the copies read on the ring
  sample_t      vectors_history [$];
  sample_t      refusals_history [$];
  sample_t      stores_history [$];
  sample_t      reload_low_history [$];
  sample_t      reload_high_history [$];

  // Loads served per element since the last clk reset. Elements are told
  // apart by word, so where several elements hold one word the count of
  // loads beyond each element's first is only known between two bounds.
  int           word_elements [logic [29:0]];
  int           word_transferred [logic [29:0]];
  int           word_loads [logic [29:0]];
  int           reload_low;
  int           reload_high;

  // gv tracking
  logic         previous_gv_valid;
  logic         previous_gv_fire;
  logic [255:0] previous_gv_data;
  logic [7:0]   previous_gv_mask;

  // Throughput window
  int           window_start;
  int           window_end;
  longint       window_elements;
  int           window_idx_starved;

  // ENABLE as last written on the ring
  bit           enable_model;
  longint       enable_change_ps;

  function automatic void push_sample(ref sample_t history [$], input int value);
    sample_t entry;
    entry.time_ps = 64'(now_ps());
    entry.value = 32'(value);
    if (history.size() > 0 && history[history.size() - 1].value == entry.value)
      return;
    history.push_back(entry);
    while (history.size() > 2 && longint'(history[1].time_ps) < now_ps() - 4000000)
      void'(history.pop_front());
  endfunction

  function automatic bit history_holds(ref sample_t history [$], input longint from_ps, input longint to_ps,
                                       input logic [31:0] value);
    for (int n = 0; n < history.size(); n++) begin
      bit later_starts_before;
      later_starts_before = (n + 1 < history.size()) && longint'(history[n + 1].time_ps) <= from_ps;
      if (!later_starts_before && longint'(history[n].time_ps) <= to_ps && history[n].value == value)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit history_all_zero(ref sample_t history [$], input longint from_ps, input longint to_ps);
    for (int n = 0; n < history.size(); n++) begin
      bit later_starts_before;
      later_starts_before = (n + 1 < history.size()) && longint'(history[n + 1].time_ps) <= from_ps;
      if (!later_starts_before && longint'(history[n].time_ps) <= to_ps && history[n].value != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] lag_read(logic [29:0] word);
    if (lag_memory.exists(word))
      return lag_memory[word];
    return initial_word(word, salt);
  endfunction

  function automatic int word_count(ref int counts [logic [29:0]], input logic [29:0] word);
    return counts.exists(word) ? counts[word] : 0;
  endfunction

  function automatic int reload_low_of(logic [29:0] word);
    int excess;
    excess = word_count(word_loads, word) - word_count(word_elements, word);
    return excess > 0 ? excess : 0;
  endfunction

  // Every transferred element was loaded at least once, and so was one
  // element of a word with any load.
  function automatic int reload_high_of(logic [29:0] word);
    int loads;
    int loaded;
    loads = word_count(word_loads, word);
    loaded = word_count(word_transferred, word);
    if (loaded == 0 && loads > 0)
      loaded = 1;
    return loads > loaded ? loads - loaded : 0;
  endfunction

  function automatic void count_word(ref int counts [logic [29:0]], input logic [29:0] word);
    reload_low -= reload_low_of(word);
    reload_high -= reload_high_of(word);
    counts[word] = word_count(counts, word) + 1;
    reload_low += reload_low_of(word);
    reload_high += reload_high_of(word);
  endfunction

  function automatic void history_bounds(ref sample_t history [$], input longint from_ps, input longint to_ps,
                                         output int low, output int high);
    low = -1;
    high = -1;
    for (int n = 0; n < history.size(); n++) begin
      bit later_starts_before;
      later_starts_before = (n + 1 < history.size()) && longint'(history[n + 1].time_ps) <= from_ps;
      if (!later_starts_before && longint'(history[n].time_ps) <= to_ps) begin
        if (low < 0 || int'(history[n].value) < low)
          low = int'(history[n].value);
        if (high < 0 || int'(history[n].value) > high)
          high = int'(history[n].value);
      end
    end
  endfunction

  function automatic string describe_word(logic [29:0] word, logic [31:0] value);
    if (value == initial_word(word, salt))
      return "the initial word";
    if (value[31] && store_cycle_of.exists(int'(value[30:0])))
      return $sformatf("the word of the store in cycle %0d", store_cycle_of[int'(value[30:0])]);
    return "a word never written to this address";
  endfunction

  function automatic void clear_on_reset();
    expected_queue.delete();
    cmd_queue.delete();
    idx_queue.delete();
    cmd_presenting = 1'b0;
    idx_presenting = 1'b0;
    inflight_vectors = 0;
    descriptor_vectors = 0;
    vectors_since_reset = 0;
    elements_since_reset = 0;
    accepts_since_reset = 0;
    refusals_since_reset = 0;
    stores_since_reset = 0;
    previous_gv_valid = 1'b0;
    previous_gv_fire = 1'b0;
    word_elements.delete();
    word_transferred.delete();
    word_loads.delete();
    reload_low = 0;
    reload_high = 0;
    push_sample(vectors_history, 0);
    push_sample(refusals_history, 0);
    push_sample(stores_history, 0);
    push_sample(reload_low_history, 0);
    push_sample(reload_high_history, 0);
  endfunction

  function automatic bit vector_stored(vector_t vector);
    for (int lane = 0; lane < 8; lane++)
      if (vector.mask[lane] && stored_words.exists(vector.addr[32*lane+2 +: 30]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_vector(vector_t vector);
    if (gv_mask !== vector.mask)
      fail($sformatf("vector %0d: gv_mask %02h, expected %02h", vector.id, gv_mask, vector.mask));
    for (int lane = 0; lane < 8; lane++) begin
      logic [31:0] data;
      data = gv_data[32*lane +: 32];
      if (!vector.mask[lane]) begin
        if (data !== 32'h0)
          fail($sformatf("vector %0d lane %0d: masked lane carries %08h", vector.id, lane, data));
      end else begin
        logic [29:0] word;
        logic [31:0] settled;
        bit          allowed;
        word = vector.addr[32*lane+2 +: 30];
        settled = lag_read(word);
        allowed = data === settled;
        foreach (store_history[n])
          if (store_history[n].word == word && store_history[n].data === data)
            allowed = 1'b1;
        if (!allowed)
          fail($sformatf("vector %0d lane %0d address %08h: carries %08h (%s), memory held %08h (%s) after the stores up to cycle %0d",
                         vector.id, lane, {word, 2'b00}, data, describe_word(word, data),
                         settled, describe_word(word, settled), cycle - STORE_BOUND));
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (!armed_clk && rst_n && rst_n_seen === 1'b0)
      armed_clk = 1'b1;

    // Reset behaviour
    if (armed_clk && !rst_n) begin
      if (rst_n_seen) begin
        clear_on_reset();
        reset_active_outputs = '0;
        reset_active_last = 0;
        reset_transfers = 0;
        reset_ready_fall = -1;
      end
      reset_low_cycles++;
      if (reset_ready_fall < 0 && cmd_ready !== 1'b1)
        reset_ready_fall = reset_low_cycles;

      // the reset reaches the ports through its synchronizer and pipeline
      if (reset_low_cycles > CLK_RESET_ENTRY && (cmd_ready || idx_ready || gv_valid || (|bank_req_valid))) begin
        reset_active_outputs |= {cmd_ready, idx_ready, gv_valid, |bank_req_valid};
        reset_active_last = reset_low_cycles;
        reset_transfers += (cmd_valid && cmd_ready) + (idx_valid && idx_ready) + (gv_valid && gv_ready)
                           + $countones(bank_req_valid & bank_req_ready);
      end
    end
    if (armed_clk && rst_n && !rst_n_seen) begin
      if (reset_low_cycles < CLK_RESET_CYCLES && clk_resets > 0)
        fail($sformatf("bench: rst_n was low for only %0d cycles", reset_low_cycles));
      if (reset_active_outputs != 0)
        fail($sformatf("rst_n low in cycles %0d to %0d: cmd_ready %s, idx_ready %s, gv_valid %s, bank_req_valid %s high in some of its first %0d cycles, %0d transfers taken",
                       cycle - reset_low_cycles, cycle - 1,
                       reset_active_outputs[3] ? "was" : "not", reset_active_outputs[2] ? "was" : "not",
                       reset_active_outputs[1] ? "was" : "not", reset_active_outputs[0] ? "was" : "not",
                       reset_active_last, reset_transfers));
      clk_resets++;
      if (clk_resets > 1)
        note($sformatf("rst_n low for %0d cycles, first cycle after is %0d", reset_low_cycles, cycle));
      reset_low_cycles = 0;
      cmd_ready_after_reset_cycle = -1;
    end
    if (armed_clk && rst_n && cmd_ready && cmd_ready_after_reset_cycle < 0)
      cmd_ready_after_reset_cycle = cycle;

    // Stores, in the cycle they are on the link
    for (int i = 0; i < 2; i++) begin
      if (armed_clk && st_valid[i]) begin
        store_t entry;
        entry.cycle = 32'(cycle);
        entry.word = st_addr[32*i+2 +: 30];
        entry.data = st_data[32*i +: 32];
        store_history.push_back(entry);
        store_cycle_of[int'(entry.data[30:0])] = cycle;
        if (late_store_check)
          stored_words[entry.word] = 1'b1;
        last_store_cycle = cycle;
        if (rst_n)
          stores_since_reset++;
      end
    end
    while (store_history.size() > 0 && int'(store_history[0].cycle) <= cycle - STORE_BOUND) begin
      lag_memory[store_history[0].word] = store_history[0].data;
      void'(store_history.pop_front());
    end

    // The top ties the two low address bits of every bank to 0
    if (armed_clk) begin
      for (int k = 0; k < 8; k++)
        if (bank_req_addr[32*k +: 2] !== 2'b00)
          fail($sformatf("bank_req_addr of bank %0d has bits [1:0] = %b", k, bank_req_addr[32*k +: 2]));
    end

    if (armed_clk && rst_n) begin
      // Bank requests
      for (int k = 0; k < 8; k++) begin
        if (bank_req_valid[k] && bank_req_ready[k]) begin
          logic [29:0] word;
          word = bank_req_addr[32*k+2 +: 30];
          if (!accept_count.exists(word)) begin
            accept_count[word] = 0;
            first_accept_cycle[word] = cycle;
          end
          accept_count[word]++;
          last_accept_cycle[word] = cycle;
          accepts_since_reset++;
          count_word(word_loads, word);
        end
        if (bank_req_valid[k] && !bank_req_ready[k]) begin
          refusals_since_reset++;
          last_refusal_cycle[bank_req_addr[32*k+2 +: 30]] = cycle;
        end
        if (bank_req_valid[k] && bank_ready_period[k] > 0) begin
          phase_requests[k]++;
          phase_residues[k][cycle % bank_ready_period[k]] = 1'b1;
        end
        if (bank_req_valid[k] && !first_request_cycle.exists(bank_req_addr[32*k+2 +: 30]))
          first_request_cycle[bank_req_addr[32*k+2 +: 30]] = cycle;

        // Held word refused
        if (bank_req_valid[k] && !bank_req_ready[k] && bank_hold_valid[k] && bank_req_addr[32*k+2 +: 30] == bank_hold_word[k]) begin
          held_refusal_previous[k] = held_refusal_last[k];
          held_refusal_last[k] = cycle;
          held_refusal_count[k]++;
          if (bank_hold_refusals[k] > 0) begin
            bank_hold_refusals[k]--;
            if (bank_hold_refusals[k] == 0)
              bank_hold_valid[k] = 1'b0;
          end
        end
      end

      // Descriptors and index vectors
      if (cmd_valid && cmd_ready) begin
        descriptor_vectors += (longint'(cmd_data[95:64]) + 7) / 8;
        void'(cmd_queue.pop_front());
        cmd_presenting = 1'b0;
        if (!enable_model && now_ps() >= enable_change_ps + 100000)
          fail("descriptor taken while ENABLE is clear");
      end
      if (idx_valid && idx_ready) begin
        if (descriptor_vectors == 0)
          fail("index vector taken before its descriptor");
        else
          descriptor_vectors--;
        void'(idx_queue.pop_front());
        idx_presenting = 1'b0;
        if (inflight_vectors < expected_queue.size()) begin
          taken_cycle[int'(expected_queue[inflight_vectors].id)] = cycle;
          elements_taken += $countones(expected_queue[inflight_vectors].mask);
          for (int lane = 0; lane < 8; lane++)
            if (expected_queue[inflight_vectors].mask[lane])
              count_word(word_elements, expected_queue[inflight_vectors].addr[32*lane+2 +: 30]);
        end
        inflight_vectors++;
      end
      if (!enable_model && now_ps() >= enable_change_ps + 100000 && cmd_ready)
        fail("cmd_ready high more than 100 ns after ENABLE was cleared");

      // Gathered vectors
      if (previous_gv_valid && !previous_gv_fire) begin
        if (gv_valid && (gv_data !== previous_gv_data || gv_mask !== previous_gv_mask))
          fail("gv_data or gv_mask changed while gv_valid stayed high");
        if (!gv_valid) begin
          gv_falls++;
          if (gv_fall_forbidden)
            fail("gv_valid fell without a transfer, while no store in flight could mark an element");
          if (cycle - last_store_cycle > 64)
            fail($sformatf("gv_valid fell without a transfer, and the last store was in cycle %0d", last_store_cycle));
          if (late_store_check && expected_queue.size() > 0 && !vector_stored(expected_queue[0]))
            fail($sformatf("gv_valid fell under vector %0d without a transfer, and no word of that vector was stored",
                           expected_queue[0].id));
        end
      end
      if (gv_valid && gv_ready) begin
        if (expected_queue.size() == 0 || inflight_vectors == 0) begin
          fail("gathered vector transferred with none expected");
        end else begin
          vector_t vector;
          vector = expected_queue.pop_front();
          inflight_vectors--;
          check_vector(vector);
          for (int lane = 0; lane < 8; lane++)
            if (vector.mask[lane])
              count_word(word_transferred, vector.addr[32*lane+2 +: 30]);
          transfer_cycle[int'(vector.id)] = cycle;
          if (late_store_check)
            late_transfers.push_back(vector);
          vectors_since_reset++;
          vectors_total++;
          elements_since_reset += $countones(vector.mask);
          elements_total += $countones(vector.mask);
          if (cycle > window_start && cycle <= window_end)
            window_elements += $countones(vector.mask);
        end
      end
      if (cycle > window_start && cycle <= window_end && !idx_valid)
        window_idx_starved++;
      previous_gv_valid = gv_valid;
      previous_gv_fire = gv_valid && gv_ready;
      previous_gv_data = gv_data;
      previous_gv_mask = gv_mask;

      push_sample(vectors_history, vectors_since_reset);
      push_sample(refusals_history, refusals_since_reset);
      push_sample(stores_history, stores_since_reset);
      push_sample(reload_low_history, reload_low);
      push_sample(reload_high_history, reload_high);
    end

    rst_n_seen = rst_n;

    // Reset plan for the next cycle
    next_rst_n = 1'b1;
    if (clk_reset_remaining > 0) begin
      next_rst_n = 1'b0;
      clk_reset_remaining--;
    end
    bank_junk = armed_clk && (!next_rst_n || !rst_n);

    if (total_errors() > 500) begin
      $display("too many errors, stopping");
      finish_run();
    end

    ->sampled;
  end

  // ==========================================================================
  // Register ring master
  // ==========================================================================

  typedef struct packed {
    logic        bubble;
    logic [47:0] packet;
    logic [31:0] sequence_number;
  } ring_item_t;

  typedef struct packed {
    logic        valid;
    logic        optional;
    logic [47:0] packet;
    logic [31:0] sequence_number;
    logic [63:0] time_ps;
  } ring_flight_t;

  event         ring_sampled;
  ring_item_t   ring_send_queue [$];
  ring_flight_t ring_stage [2];
  int           ring_driven_sequence;
  int           ring_next_sequence;
  logic [47:0]  ring_result [int];
  int           ring_state [int];          // 1 answered, 2 dropped
  logic         armed_ring;
  logic         ring_rst_n_seen;
  int           ring_rise_cycle;
  int           ring_low_cycles;
  int           ring_active_last;
  int           ring_valid_fall;
  int           ring_resets;
  logic [31:0]  ctrl_model;
  logic [31:0]  scratch_model;
  int           ring_packets_checked;
  longint       ring_arrival_ps [int];

  function automatic void ring_reset_model();
    ctrl_model = 32'h1;
    scratch_model = 32'h0;
    enable_model = 1'b1;
  endfunction

  function automatic void ring_drop(ring_flight_t flight);
    if (flight.valid && !ring_state.exists(int'(flight.sequence_number)))
      ring_state[int'(flight.sequence_number)] = 2;
  endfunction

  function automatic void ring_check(ring_flight_t flight, logic [47:0] out);
    logic [47:0] packet;
    logic [47:0] expected;
    logic [7:0]  addr;
    bit          data_free;
    packet = flight.packet;
    expected = packet;
    addr = packet[39:32];
    data_free = 1'b0;
    if (packet[45]) begin
      expected = packet;
    end else if (packet[43:40] != 4'd0) begin
      expected[43:40] = packet[43:40] - 4'd1;
    end else begin
      expected[45] = 1'b1;
      expected[46] = 1'b0;
      if (!register_mapped(addr) || (packet[44] && !register_writable(addr))) begin
        expected[46] = 1'b1;
        expected[31:0] = 32'h0;
      end else if (!packet[44]) begin
        case (addr)
          REG_ID:      expected[31:0] = ID_VALUE;
          REG_CTRL:    expected[31:0] = ctrl_model;
          REG_SCRATCH: expected[31:0] = scratch_model;
          default:     data_free = 1'b1;
        endcase
      end
    end

    if ((data_free ? out[47:32] : out) !== (data_free ? expected[47:32] : expected))
      fail($sformatf("ring packet %0d in %012h: out %012h, expected %012h%s", flight.sequence_number,
                     packet, out, expected, data_free ? " (data not compared)" : ""));

    // Copies from the clk domain
    if (data_free && !packet[45] && packet[43:40] == 0) begin
      longint from_ps;
      longint to_ps;
      logic [31:0] value;
      from_ps = longint'(flight.time_ps) - 200000;
      to_ps = now_ps();
      value = out[31:0];
      case (addr)
        REG_STATUS: begin
          if (value[16:8] > 9'd256)
            fail($sformatf("STATUS %08h: %0d vectors in flight", value, value[16:8]));
          if (value[0] && value[16:8] != 0)
            fail($sformatf("STATUS %08h: IDLE with vectors in flight", value));
        end
        REG_VECTORS:
          if (!history_holds(vectors_history, from_ps, to_ps, value))
            fail($sformatf("VECTORS read %0d, not a count of the last 200 ns", value));
        REG_BANK_REFUSALS:
          if (!history_holds(refusals_history, from_ps, to_ps, value))
            fail($sformatf("BANK_REFUSALS read %0d, not a count of the last 200 ns", value));
        REG_REFETCHES: begin
          int low;
          int high;
          int unused;
          history_bounds(reload_low_history, from_ps, to_ps, low, unused);
          history_bounds(reload_high_history, from_ps, to_ps, unused, high);
          if (int'(value) < low || int'(value) > high)
            fail($sformatf("REFETCHES read %0d, while the loads served beyond each element's first were %0d to %0d in the last 200 ns",
                           value, low, high));
        end
        default:
          if (history_all_zero(stores_history, from_ps, to_ps) && value != 0)
            fail($sformatf("register %02h read %0d with no store since rst_n", addr, value));
      endcase
    end

    // Writes take effect in arrival order
    if (!packet[45] && packet[43:40] == 0 && packet[44] && out[46] == 1'b0) begin
      if (addr == REG_CTRL) begin
        ctrl_model = packet[31:0];
        if (enable_model != packet[0]) begin
          enable_model = packet[0];
          enable_change_ps = now_ps();
        end
      end
      if (addr == REG_SCRATCH)
        scratch_model = packet[31:0];
    end

    ring_result[int'(flight.sequence_number)] = out;
    ring_state[int'(flight.sequence_number)] = 1;
    ring_packets_checked++;
  endfunction

  always @(posedge ring_clk) begin
    ring_flight_t arrival;
    ring_cycle++;
    if (!armed_ring && ring_rst_n && ring_rst_n_seen === 1'b0)
      armed_ring = 1'b1;

    arrival = '0;
    if (armed_ring && !ring_rst_n) begin
      if (ring_rst_n_seen) begin
        ring_active_last = 0;
        ring_valid_fall = -1;
      end
      if (ring_valid_fall < 0 && ring_out_valid !== 1'b1)
        ring_valid_fall = ring_low_cycles + 1;
      if (ring_out_valid && ring_low_cycles + 1 > RING_RESET_ENTRY)
        ring_active_last = ring_low_cycles + 1;
      ring_drop(ring_stage[0]);
      ring_drop(ring_stage[1]);
      ring_stage[0] = '0;
      ring_stage[1] = '0;
      ring_reset_model();
      ring_low_cycles++;
    end else if (armed_ring) begin
      if (!ring_rst_n_seen) begin
        if (ring_low_cycles < RING_RESET_CYCLES && ring_resets > 0)
          fail($sformatf("bench: ring_rst_n was low for only %0d cycles", ring_low_cycles));
        if (ring_active_last != 0)
          fail($sformatf("ring_rst_n low in ring cycles %0d to %0d: ring_out_valid high as late as its cycle %0d",
                         ring_cycle - ring_low_cycles, ring_cycle - 1, ring_active_last));
        ring_resets++;
        ring_low_cycles = 0;
        ring_rise_cycle = ring_cycle;
      end
      if (ring_stage[1].valid) begin
        if (ring_out_valid)
          ring_check(ring_stage[1], ring_out_data);
        else if (ring_stage[1].optional)
          ring_drop(ring_stage[1]);
        else begin
          fail($sformatf("ring packet %0d (%012h) did not leave two ring cycles after it arrived",
                         ring_stage[1].sequence_number, ring_stage[1].packet));
          ring_drop(ring_stage[1]);
        end
      end else if (ring_out_valid) begin
        fail($sformatf("ring_out_valid high with no packet two ring cycles before (%012h)", ring_out_data));
      end
      if (ring_in_valid) begin
        arrival.valid = 1'b1;
        arrival.optional = ring_cycle - ring_rise_cycle < RING_RESET_GRACE;
        arrival.packet = ring_in_data;
        arrival.sequence_number = 32'(ring_driven_sequence);
        arrival.time_ps = 64'(now_ps());
        ring_arrival_ps[ring_driven_sequence] = now_ps();

        // The node may set ENABLE as soon as the write arrives
        if (ring_in_data[45:44] == 2'b01 && ring_in_data[43:40] == 4'd0 && ring_in_data[39:32] == REG_CTRL && ring_in_data[0])
          enable_model = 1'b1;
      end
      ring_stage[1] = ring_stage[0];
      ring_stage[0] = arrival;
    end
    ring_rst_n_seen = ring_rst_n;

    next_ring_rst_n = 1'b1;
    if (ring_reset_remaining > 0) begin
      next_ring_rst_n = 1'b0;
      ring_reset_remaining--;
    end
    ->ring_sampled;
  end

  // The idle words come from a stream of their own, because a falling edge
  // of ring_clk can meet one of clk.
  logic [29:0] ring_draw_count;

  always @(negedge ring_clk) begin
    logic [63:0] noise;
    noise = private_word(salt, 4'd8, ring_draw_count);
    ring_draw_count++;
    ring_rst_n = next_ring_rst_n;
    if (!ring_rst_n)
      enable_model = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = noise[47:0];
    ring_driven_sequence = -1;
    if (!ring_rst_n) begin
      ring_in_valid = noise[48];
    end else if (ring_send_queue.size() > 0) begin
      ring_item_t item;
      item = ring_send_queue.pop_front();
      if (!item.bubble) begin
        ring_in_valid = 1'b1;
        ring_in_data = item.packet;
        ring_driven_sequence = int'(item.sequence_number);
      end
    end
  end

  function automatic logic [47:0] ring_packet(bit write, logic [7:0] addr, logic [31:0] data, logic [3:0] hop);
    return {1'b0, 1'b0, 1'b0, write, hop, addr, data};
  endfunction

  function automatic int ring_send(logic [47:0] packet);
    int sequence_number;
    sequence_number = ring_next_sequence++;
    ring_send_queue.push_back({1'b0, packet, 32'(sequence_number)});
    return sequence_number;
  endfunction

  function automatic void ring_bubble();
    ring_send_queue.push_back({1'b1, 48'h0, 32'h0});
  endfunction

  task automatic ring_wait(int sequence_number, output logic [47:0] result, output bit answered);
    int waited;
    waited = 0;
    while (!ring_state.exists(sequence_number)) begin
      @(ring_sampled);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("ring packet %0d was never sent or answered", sequence_number));
        answered = 1'b0;
        result = '0;
        return;
      end
    end
    answered = ring_state[sequence_number] == 1;
    result = answered ? ring_result[sequence_number] : 48'h0;
  endtask

  task automatic ring_read(logic [7:0] addr, output logic [31:0] value);
    logic [47:0] result;
    bit answered;
    ring_wait(ring_send(ring_packet(1'b0, addr, 32'h0, 4'd0)), result, answered);
    if (!answered)
      fail($sformatf("ring read of %02h was dropped", addr));
    value = result[31:0];
  endtask

  task automatic ring_write(logic [7:0] addr, logic [31:0] value);
    logic [47:0] result;
    bit answered;
    ring_wait(ring_send(ring_packet(1'b1, addr, value, 4'd0)), result, answered);
    if (!answered)
      fail($sformatf("ring write of %02h was dropped", addr));
  endtask

  // ==========================================================================
  // Common steps of the test programs
  // ==========================================================================

  // Register copies are at most 200 ns old, so 200 cycles (235 ns) of quiet
  // make every read-only register final.
  localparam int COPY_SETTLE_CYCLES = 200;

  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_sampled);
  endtask

  function automatic bit drained();
    return cmd_queue.size() == 0 && idx_queue.size() == 0 && expected_queue.size() == 0;
  endfunction

  task automatic wait_drain(int limit, string what);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d descriptors, %0d index vectors, %0d vectors left, %0d taken on idx)",
                       what, limit, cmd_queue.size(), idx_queue.size(), expected_queue.size(), inflight_vectors));
        finish_run();
      end
    end
  endtask

  // Wait until no bank request for a while
  task automatic wait_bank_quiet(int quiet, int limit, string what);
    int idle;
    int waited;
    idle = 0;
    waited = 0;
    while (idle < quiet) begin
      @(sampled);
      idle = (bank_req_valid == 8'h0 && !(idx_valid && idx_ready)) ? idle + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: banks still busy after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_until_taken(int vector_id, int limit, string what);
    int waited;
    waited = 0;
    while (expected_queue.size() > 0 && int'(expected_queue[0].id) <= vector_id) begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: vector %0d not transferred after %0d cycles", what, vector_id, limit));
        return;
      end
    end
  endtask

  task automatic clk_reset(int length);
    clk_reset_remaining = length;
    while (clk_reset_remaining > 0 || rst_n_seen !== 1'b0)
      @(sampled);
  endtask

  function automatic void quiet_knobs();
    cmd_gap_pct = 0;
    idx_gap_pct = 0;
    hold_cmd = 1'b0;
    gv_mode = 0;
    gv_ready_pct = 100;
    st_hit_permille = 0;
    st_share_permille = 0;
    st_front = 1'b0;
    st_random_permille = 0;
    st_waiting_permille = 0;
    st_bank = -1;
    bank_refuse_pct = 0;
    hot_bank = -1;
    hot_bank_refuse_pct = 0;
    reset_bypass = 1'b0;
    reset_cmd_quiet = 1'b0;
    feed_enable = 1'b0;
    feed_kind = UNIFORM;
    feed_parameter = 0;
    feed_scale_max = 2;
  endfunction

  function automatic int accepts_of(logic [31:0] addr);
    logic [29:0] word;
    word = addr[31:2];
    return accept_count.exists(word) ? accept_count[word] : 0;
  endfunction

  // Counters against the loads served, at quiescence. Each element takes
  // one load, so every further load of its word is a load after a store.
  task automatic check_refetch_count(string what);
    logic [31:0] refetches;
    logic [31:0] hits;
    int          short_words;
    wait_cycles(COPY_SETTLE_CYCLES);
    ring_read(REG_REFETCHES, refetches);
    ring_read(REG_STORE_HITS, hits);
    note($sformatf("%s: %0d requests accepted for %0d elements, %0d loads beyond each element's first, REFETCHES %0d, STORE_HITS %0d",
                   what, accepts_since_reset, elements_since_reset, reload_low, refetches, hits));

    short_words = 0;
    foreach (word_elements[word]) begin
      if (word_count(word_loads, word) < word_elements[word]) begin
        short_words++;
        if (short_words <= 4)
          fail($sformatf("%s: %0d elements of word %08h were transferred after %0d loads of it",
                         what, word_elements[word], {word, 2'b00}, word_count(word_loads, word)));
      end
    end
    foreach (word_loads[word])
      if (!word_elements.exists(word))
        fail($sformatf("%s: %0d loads of %08h, which no element since rst_n holds", what, word_loads[word], {word, 2'b00}));

    if (reload_low != reload_high)
      fail($sformatf("bench: %s: loads beyond the first between %0d and %0d with every vector transferred", what, reload_low, reload_high));
    if (int'(refetches) != reload_low)
      fail($sformatf("%s: REFETCHES %0d, but the banks served %0d loads beyond each element's first",
                     what, refetches, reload_low));
    if (hits < refetches)
      fail($sformatf("%s: STORE_HITS %0d, fewer than the %0d refetches", what, hits, refetches));
  endtask

  task automatic check_idle_status(string what);
    logic [31:0] status;
    wait_cycles(COPY_SETTLE_CYCLES);
    ring_read(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[16:8] !== 9'd0)
      fail($sformatf("%s: STATUS %08h with the block idle", what, status));
  endtask

  task automatic check_vectors_register(string what);
    logic [31:0] value;
    wait_cycles(COPY_SETTLE_CYCLES);
    ring_read(REG_VECTORS, value);
    if (int'(value) != vectors_since_reset)
      fail($sformatf("%s: VECTORS %0d, %0d transferred since rst_n", what, value, vectors_since_reset));
  endtask

  // ==========================================================================
  // Directed building blocks
  // ==========================================================================

  function automatic logic [29:0] word_in_bucket(int bank, int bucket);
    logic [31:0] addr;
    addr = {random_word(), 2'b00};
    addr[4:2] = bank[2:0];
    addr[10:5] = bucket[5:0] ^ addr[16:11];
    return addr[31:2];
  endfunction

  function automatic int crossing_lane_bank(int lane);
    return (lane + 3) % 8;
  endfunction

  function automatic int crossing_lane_of_bank(int bank);
    return (bank + 5) % 8;
  endfunction

  // One vector of eight elements in eight banks, none in its own lane's bank
  function automatic int add_crossing_vector(output logic [31:0] lane_addresses [8]);
    int id;
    for (int j = 0; j < 8; j++)
      word_list.push_back(word_in_bank(crossing_lane_bank(j)));
    id = next_vector_id;
    add_gather(LIST, random_base(), 2'd2, 32'd8, 0);
    for (int j = 0; j < 8; j++)
      lane_addresses[j] = lane_address(expected_queue[expected_queue.size() - 1], j);
    return id;
  endfunction

  task automatic wait_taken(int vector_id, int limit, string what);
    int waited;
    waited = 0;
    while (!taken_cycle.exists(vector_id)) begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: index vector of vector %0d not taken after %0d cycles", what, vector_id, limit));
        finish_run();
      end
    end
  endtask

  task automatic settle(string what);
    wait_drain(4000, what);
    wait_bank_quiet(8, 2000, what);
  endtask

  // ==========================================================================
  // Store at every stage of an element's life
  // ==========================================================================

  task automatic stage_sweep(bit hold_gv);
    logic [31:0] lanes [8];
    int id;
    int taken;
    int full_latency;
    int first_sweep;
    int last_sweep;

    settle("stage sweep probe");
    id = add_crossing_vector(lanes);
    wait_taken(id, 200, "stage sweep probe");
    wait_drain(400, "stage sweep probe");
    full_latency = transfer_cycle[id] - taken_cycle[id];
    note($sformatf("stage sweep: idle vector taken in cycle %0d, first load accepted %0d cycles later, transferred %0d cycles later",
                   taken_cycle[id], first_accept_cycle[lanes[0][31:2]] - taken_cycle[id], full_latency));

    first_sweep = hold_gv && full_latency > 11 ? full_latency - 10 : 1;
    last_sweep = hold_gv ? full_latency + 14 : full_latency + 2;
    for (int delay = first_sweep; delay <= last_sweep; delay++) begin
      int lane;
      settle("stage sweep");
      lane = delay % 8;
      gv_mode = hold_gv ? 2 : 0;
      id = add_crossing_vector(lanes);
      wait_taken(id, 200, "stage sweep");
      taken = taken_cycle[id];
      schedule_store(taken + delay, delay % 2, lanes[lane]);
      if (hold_gv) begin
        while (cycle < taken + delay + 12)
          @(sampled);
        gv_mode = 0;
      end
      wait_drain(600, "stage sweep");
      if (accepts_of(lanes[lane]) < 1)
        fail("stage sweep: element never loaded");
    end
    note($sformatf("stage sweep with gv_ready %s: stores %0d to %0d cycles after the index vector",
                   hold_gv ? "held low" : "high", first_sweep, last_sweep));
  endtask

  // ==========================================================================
  // Conflicting stores while gv_ready is held low
  // ==========================================================================

  task automatic held_vectors_case();
    int first_id;
    settle("held vectors");
    gv_mode = 2;
    first_id = next_vector_id;
    add_gather(UNIFORM, random_base(), 2'd1, 32'd48, 0);
    wait_bank_quiet(20, 2000, "held vectors");
    for (int v = 0; v < 6; v++) begin
      schedule_store(cycle + 1 + v, 0, lane_address(expected_queue[v], v));
      schedule_store(cycle + 1 + v, 1, lane_address(expected_queue[5 - v], 7 - v));
    end
    wait_cycles(30);
    schedule_store(cycle + 2, 0, lane_address(expected_queue[0], 3));
    wait_cycles(3);
    gv_mode = 1;
    gv_ready_pct = 50;
    wait_drain(1000, "held vectors");
    gv_mode = 0;
  endtask

  // ==========================================================================
  // Two stores of one cycle to one bank, different buckets
  // ==========================================================================

  task automatic second_store_case(int bank, bit swap, bit in_flight, bit same_bucket);
    logic [29:0] words [8];
    logic [31:0] first_addr;
    logic [31:0] second_addr;
    int id;
    int first_bucket;
    int second_bucket;

    settle("second store");
    first_bucket = $urandom_range(63);
    second_bucket = same_bucket ? first_bucket : (first_bucket + 1 + $urandom_range(61)) % 64;
    words[0] = word_in_bucket(bank, first_bucket);
    for (int j = 1; j < 4; j++)
      words[j] = word_in_bucket(bank, second_bucket);
    for (int j = 4; j < 8; j++)
      words[j] = word_in_bank((bank + j) % 8);
    gv_mode = 2;
    for (int v = 0; v < 2; v++) begin
      for (int j = 0; j < 8; j++)
        word_list.push_back(v == 0 ? words[j] : (j < 4 ? word_in_bucket(bank, second_bucket) : words[j]));
      add_gather(LIST, random_base(), 2'd2, 32'd8, 0);
    end
    id = next_vector_id - 2;
    first_addr = lane_address(expected_queue[expected_queue.size() - 2], 0);
    second_addr = lane_address(expected_queue[expected_queue.size() - 2], 1);
    wait_taken(id + 1, 200, "second store");
    if (in_flight)
      wait_cycles($urandom_range(2, 5));
    else
      wait_bank_quiet(20, 1000, "second store");
    schedule_store(cycle + 1, swap ? 1 : 0, first_addr);
    schedule_store(cycle + 1, swap ? 0 : 1, second_addr);
    wait_cycles(30);
    gv_mode = 0;
    wait_drain(1000, "second store");
  endtask

  // ==========================================================================
  // Three stores that each hit a full bucket of eight elements
  // ==========================================================================

  task automatic full_bucket_case(int bank, bit in_flight);
    logic [31:0] addresses [3];
    logic [29:0] common_words [3];
    int loads_before [3];
    int id;
    int store_cycle;
    int buckets [3];
    logic [31:0] refetches_before;
    logic [31:0] refetches_after;

    settle("full buckets");
    buckets[0] = $urandom_range(63);
    buckets[1] = (buckets[0] + 1 + $urandom_range(20)) % 64;
    buckets[2] = (buckets[1] + 1 + $urandom_range(20)) % 64;
    if (buckets[2] == buckets[0])
      buckets[2] = (buckets[2] + 1) % 64;
    for (int n = 0; n < 3; n++)
      common_words[n] = word_in_bucket(bank, buckets[n]);
    if (!in_flight)
      ring_read(REG_REFETCHES, refetches_before);
    gv_mode = 2;
    id = next_vector_id;
    for (int v = 0; v < 8; v++) begin
      for (int j = 0; j < 8; j++)
        word_list.push_back(j < 3 ? common_words[j] : word_in_bank((bank + 1 + $urandom_range(6)) % 8));
      add_gather(LIST, random_base(), 2'd2, 32'd8, 0);
    end
    for (int n = 0; n < 3; n++)
      addresses[n] = lane_address(expected_queue[expected_queue.size() - 1], n);
    if (in_flight) begin
      wait_taken(id + 7, 400, "full buckets");
      wait_cycles($urandom_range(1, 6));
    end else begin
      wait_taken(id + 7, 400, "full buckets");
      wait_bank_quiet(20, 1000, "full buckets");
    end
    for (int n = 0; n < 3; n++)
      loads_before[n] = accepts_of(addresses[n]);
    store_cycle = cycle + 1;
    for (int n = 0; n < 3; n++)
      schedule_store(store_cycle + n, 0, addresses[n]);
    wait_cycles(4);
    if (!in_flight) begin
      int waited;
      waited = 0;
      while (waited < 1500 && (accepts_of(addresses[0]) - loads_before[0] < 8 || accepts_of(addresses[1]) - loads_before[1] < 8
                               || accepts_of(addresses[2]) - loads_before[2] < 8)) begin
        @(sampled);
        waited++;
      end
      note($sformatf("full buckets: with gv_ready low, %0d, %0d and %0d elements loaded again within %0d cycles of the stores",
                     accepts_of(addresses[0]) - loads_before[0], accepts_of(addresses[1]) - loads_before[1],
                     accepts_of(addresses[2]) - loads_before[2], waited + 4));
      for (int n = 0; n < 3; n++)
        if (accepts_of(addresses[n]) - loads_before[n] < 8)
          fail($sformatf("full buckets: store to %08h hit 8 elements, %0d were loaded again",
                         addresses[n], accepts_of(addresses[n]) - loads_before[n]));
    end else begin
      wait_cycles(40);
    end
    gv_mode = 0;
    wait_drain(1000, "full buckets");
    if (!in_flight) begin
      wait_cycles(COPY_SETTLE_CYCLES);
      ring_read(REG_REFETCHES, refetches_after);
      note($sformatf("full buckets: REFETCHES rose by %0d", refetches_after - refetches_before));
      if (refetches_after - refetches_before < 24)
        fail($sformatf("full buckets: REFETCHES rose by %0d for 24 elements loaded again", refetches_after - refetches_before));
    end
  endtask

  // ==========================================================================
  // A full bucket at every bucket index
  // ==========================================================================

  // Frees trail the transfer by the notice and the free delay, so a bucket
  // is only known empty this long after the last vector left.
  localparam int FREE_SETTLE_CYCLES = 24;

  // Lane l of nine vectors holds one word, so each slice sees nine elements
  // in one bucket and the ninth must wait while gv_ready is low. One store
  // to each word then hits eight elements at once. Eight rounds cover all
  // 64 bucket indices, each in one slice.
  task automatic bucket_sweep_case();
    int rotation;
    rotation = $urandom_range(7);
    for (int round = 0; round < 8; round++) begin
      logic [29:0] words [8];
      int          loads_before [8];
      int          first_id;
      int          waited;
      bit          reloaded;

      settle("bucket sweep");
      wait_cycles(FREE_SETTLE_CYCLES);
      gv_mode = 2;
      for (int lane = 0; lane < 8; lane++) begin
        words[lane] = word_in_bucket((lane + rotation) % 8, 8 * round + lane);
        loads_before[lane] = accepts_of({words[lane], 2'b00});
      end
      for (int v = 0; v < 9; v++)
        for (int lane = 0; lane < 8; lane++)
          word_list.push_back(words[lane]);
      first_id = next_vector_id;
      add_gather(LIST, random_base(), 2'd2, 32'd72, 0);
      wait_taken(first_id + 8, 400, "bucket sweep");
      wait_bank_quiet(20, 1000, "bucket sweep");

      for (int lane = 0; lane < 8; lane++)
        if (accepts_of({words[lane], 2'b00}) - loads_before[lane] != 8)
          fail($sformatf("bucket sweep: %0d loads of nine elements in bucket %0d of bank %0d with gv_ready low, where the ninth must wait",
                         accepts_of({words[lane], 2'b00}) - loads_before[lane], 8 * round + lane, (lane + rotation) % 8));

      for (int lane = 0; lane < 8; lane++)
        schedule_store(cycle + 1 + lane / 2, lane % 2, {words[lane], 2'b00});
      waited = 0;
      reloaded = 1'b0;
      while (!reloaded && waited < 600) begin
        @(sampled);
        waited++;
        reloaded = 1'b1;
        for (int lane = 0; lane < 8; lane++)
          if (accepts_of({words[lane], 2'b00}) - loads_before[lane] < 16)
            reloaded = 1'b0;
      end
      wait_cycles(20);
      for (int lane = 0; lane < 8; lane++)
        if (accepts_of({words[lane], 2'b00}) - loads_before[lane] != 16)
          fail($sformatf("bucket sweep: a store to the word of eight waiting elements in bucket %0d of bank %0d was followed by %0d loads, not 8",
                         8 * round + lane, (lane + rotation) % 8, accepts_of({words[lane], 2'b00}) - loads_before[lane] - 8));
      gv_mode = 0;
      wait_drain(2000, "bucket sweep");
    end
  endtask

  // ==========================================================================
  // Complementary tags in one bucket, stored while held
  // ==========================================================================

  // Lanes 0 to 7 of one vector fill ways 0 to 7 of an empty bucket, with two
  // words whose tags differ in every bit on alternate lanes. Neighbouring
  // ways share a tag RAM word, so a write-mask bit that leaves one way with
  // its neighbour's tag or lane bit shows as a missed mark and a stale lane.
  // The stores come long after the inserts, so each compare reads the RAM
  // and not the insert bypass, and no two stores of a cycle meet in a bank.
  task automatic paired_tag_case();
    logic [29:0] words [8][2];
    int          loads_before [8][2];
    int          first_id;
    int          waited;
    bit          reloaded;

    settle("paired tags");
    wait_cycles(FREE_SETTLE_CYCLES);
    gv_mode = 2;
    for (int bank = 0; bank < 8; bank++) begin
      logic [31:0] addr;
      int          bucket;
      bucket = $urandom_range(63);
      words[bank][0] = word_in_bucket(bank, bucket);
      addr = {~words[bank][0], 2'b00};
      addr[4:2] = bank[2:0];
      addr[10:5] = bucket[5:0] ^ addr[16:11];
      words[bank][1] = addr[31:2];
      for (int half = 0; half < 2; half++)
        loads_before[bank][half] = accepts_of({words[bank][half], 2'b00});
      for (int lane = 0; lane < 8; lane++)
        word_list.push_back(words[bank][lane % 2]);
    end
    first_id = next_vector_id;
    add_gather(LIST, random_base(), 2'd2, 32'd64, 0);
    wait_taken(first_id + 7, 400, "paired tags");
    wait_bank_quiet(20, 1000, "paired tags");

    for (int bank = 0; bank < 8; bank++)
      for (int half = 0; half < 2; half++)
        if (accepts_of({words[bank][half], 2'b00}) - loads_before[bank][half] != 4)
          fail($sformatf("paired tags: %0d loads of the four lanes on word %08h in bank %0d with gv_ready low",
                         accepts_of({words[bank][half], 2'b00}) - loads_before[bank][half], {words[bank][half], 2'b00}, bank));

    for (int step = 0; step < 8; step++) begin
      schedule_store(cycle + 1 + step, 0, {words[step][0], 2'b00});
      schedule_store(cycle + 1 + step, 1, {words[(step + 4) % 8][1], 2'b00});
    end
    waited = 0;
    reloaded = 1'b0;
    while (!reloaded && waited < 600) begin
      @(sampled);
      waited++;
      reloaded = 1'b1;
      for (int bank = 0; bank < 8; bank++)
        for (int half = 0; half < 2; half++)
          if (accepts_of({words[bank][half], 2'b00}) - loads_before[bank][half] < 8)
            reloaded = 1'b0;
    end
    wait_cycles(20);
    for (int bank = 0; bank < 8; bank++)
      for (int half = 0; half < 2; half++)
        if (accepts_of({words[bank][half], 2'b00}) - loads_before[bank][half] != 8)
          fail($sformatf("paired tags: a store to word %08h of four held lanes in bank %0d was followed by %0d loads, not 4",
                         {words[bank][half], 2'b00}, bank, accepts_of({words[bank][half], 2'b00}) - loads_before[bank][half] - 4));
    gv_mode = 0;
    wait_drain(1000, "paired tags");
  endtask

  // ==========================================================================
  // Stores just after the transfer of their element's vector
  // ==========================================================================

  task automatic late_store_case();
    for (int delay = 1; delay <= 16; delay++) begin
      logic [31:0] lanes [8];
      int          id;
      int          lane;
      int          loads_before;
      int          waited;

      settle("late store");
      id = add_crossing_vector(lanes);
      waited = 0;
      while (!transfer_cycle.exists(id) && waited < 400) begin
        @(sampled);
        waited++;
      end
      if (!transfer_cycle.exists(id)) begin
        fail("late store: vector not transferred");
        return;
      end
      lane = delay % 8;
      loads_before = accepts_of(lanes[lane]);
      schedule_store(transfer_cycle[id] + delay, delay % 2, lanes[lane]);
      wait_cycles(delay + 40);
      if (accepts_of(lanes[lane]) != loads_before)
        fail($sformatf("late store: a store %0d cycles after the transfer of vector %0d was followed by %0d loads of its lane %0d",
                       delay, id, accepts_of(lanes[lane]) - loads_before, lane));
    end
  endtask

  // ==========================================================================
  // Store and load of one word around the cycle the bank accepts the load
  // ==========================================================================

  task automatic stale_return_case();
    logic [31:0] lanes [8];
    int id;
    int latency;
    bit covered [int];
    int tries;
    int lane;

    lane = 2;
    settle("stale return probe");
    id = add_crossing_vector(lanes);
    wait_taken(id, 200, "stale return probe");
    wait_drain(400, "stale return probe");
    latency = first_accept_cycle[lanes[lane][31:2]] - taken_cycle[id];
    note($sformatf("stale return: load of lane %0d accepted by bank %0d %0d cycles after its index vector",
                   lane, crossing_lane_bank(lane), latency));

    tries = 0;
    for (int offset = -3; offset <= 3 || (tries < 40 && covered.size() < 5); offset++) begin
      int store_cycle;
      int accepted;
      settle("stale return");
      id = add_crossing_vector(lanes);
      wait_taken(id, 200, "stale return");
      store_cycle = taken_cycle[id] + latency + (offset > 3 ? $urandom_range(7) - 3 : offset);
      if (store_cycle <= cycle)
        store_cycle = cycle + 1;
      schedule_store(store_cycle, offset & 1, lanes[lane]);
      wait_drain(600, "stale return");
      accepted = first_accept_cycle[lanes[lane][31:2]];
      if (store_cycle - accepted >= -2 && store_cycle - accepted <= 2)
        covered[store_cycle - accepted] = 1'b1;
      tries++;
    end
    for (int difference = -2; difference <= 2; difference++)
      if (!covered.exists(difference))
        fail($sformatf("stale return: no store landed %0d cycles from the load's acceptance", difference));
  endtask

  // ==========================================================================
  // Two stores of one cycle to one word
  // ==========================================================================

  task automatic same_word_case();
    logic [31:0] lanes [8];
    int id;
    int loads_before;
    settle("same word");
    gv_mode = 2;
    id = add_crossing_vector(lanes);
    wait_taken(id, 200, "same word");
    wait_bank_quiet(20, 1000, "same word");
    loads_before = accepts_of(lanes[4]);
    schedule_store(cycle + 1, 0, lanes[4]);
    schedule_store(cycle + 1, 1, lanes[4]);
    wait_cycles(60);
    if (accepts_of(lanes[4]) - loads_before != 1)
      fail($sformatf("same word: element loaded again %0d times after two stores to its word in one cycle",
                     accepts_of(lanes[4]) - loads_before));
    gv_mode = 0;
    wait_drain(400, "same word");
  endtask

  // ==========================================================================
  // Reuse of a vid whose old tags may still be valid
  // ==========================================================================

  task automatic vid_reuse_case(int bank, bit same_buckets);
    vector_t old_vector;
    int first_id;
    int waited;
    logic [29:0] base_word;

    settle("vid reuse");
    clk_reset(CLK_RESET_CYCLES);
    wait_cycles(CLK_RESET_GRACE + 2);
    gv_mode = 2;
    first_id = next_vector_id;
    base_word = word_in_bank(bank);
    add_gather(STRIDE, random_base(), 2'd2, 32'd256, int'(base_word));
    add_gather(OTHER_BANKS, random_base(), 2'($urandom_range(2)), 32'd1792, bank);
    old_vector = expected_queue[31];
    wait_bank_quiet(40, 4000, "vid reuse");
    note($sformatf("vid reuse: %0d of 256 index vectors taken with gv_ready low", inflight_vectors));

    // Vectors 256 to 295 reuse vids 0 to 39
    for (int v = 0; v < 40; v++) begin
      for (int j = 0; j < 8; j++) begin
        logic [31:0] old_addr;
        old_addr = lane_address(old_vector, j);
        word_list.push_back(same_buckets ? word_in_bucket(bank, bucket_of(old_addr)) : word_in_bank(bank));
      end
      add_gather(LIST, random_base(), 2'd2, 32'd8, 0);
    end
    gv_mode = 0;
    wait_until_taken(first_id + 31, 3000, "vid reuse");
    for (int c = 1; c <= 30; c++)
      schedule_store(cycle + c, c % 2, lane_address(old_vector, (c / 2) % 8));
    wait_taken(first_id + 256 + 28, 3000, "vid reuse");
    for (int c = 1; c <= 60; c++)
      schedule_store(cycle + c, c % 2, lane_address(old_vector, (c / 2) % 8));
    wait_drain(3000, "vid reuse");
  endtask

  // ==========================================================================
  // Counterexamples of the hazard protocol models
  // ==========================================================================

  // A mark report that reaches the emitter after its vid is freed: store
  // pairs to one bucket aimed at the oldest vectors, across vid wraps.
  task automatic late_report_case();
    settle("late report");
    feed_kind = PERMUTATION;
    feed_scale_max = 2;
    feed_enable = 1'b1;
    st_front = 1'b1;
    st_hit_permille = 80;
    gv_mode = 0;
    wait_cycles(500);
    gv_mode = 1;
    gv_ready_pct = 70;
    wait_cycles(300);
    feed_enable = 1'b0;
    st_front = 1'b0;
    st_hit_permille = 0;
    gv_mode = 0;
    wait_drain(2000, "late report");
  endtask

  // A vector taken in the cycle in which a report drops it
  task automatic transfer_drop_case();
    logic [31:0] lanes [4][8];
    int first_id;
    int offsets [4];

    settle("transfer and drop probe");
    first_id = next_vector_id;
    for (int v = 0; v < 4; v++)
      void'(add_crossing_vector(lanes[v]));
    wait_taken(first_id, 200, "transfer and drop probe");
    wait_drain(400, "transfer and drop probe");
    for (int v = 0; v < 4; v++)
      offsets[v] = transfer_cycle[first_id + v] - taken_cycle[first_id];
    note($sformatf("transfer and drop: four idle vectors transferred %0d, %0d, %0d and %0d cycles after the first index vector",
                   offsets[0], offsets[1], offsets[2], offsets[3]));

    for (int target = 0; target < 3; target++) begin
      for (int delta = -2; delta <= 2; delta++) begin
        int store_cycle;
        settle("transfer and drop");
        first_id = next_vector_id;
        for (int v = 0; v < 4; v++)
          void'(add_crossing_vector(lanes[v]));
        wait_taken(first_id, 200, "transfer and drop");
        store_cycle = taken_cycle[first_id] + offsets[target] - STORE_BOUND + 1 + delta;
        if (store_cycle <= cycle)
          store_cycle = cycle + 1;
        schedule_store(store_cycle, delta & 1, lanes[target][(delta + 2 + target) % 8]);
        wait_drain(600, "transfer and drop");
      end
    end
  endtask

  // A way freed and refilled between the tag read and the compare
  task automatic freed_way_case(int bank);
    logic [31:0] old_addresses [8];
    int bucket;
    int first_id;

    bucket = $urandom_range(63);
    for (int offset = 1; offset <= 14; offset++) begin
      int transfer;
      settle("freed way");
      gv_mode = 2;
      first_id = next_vector_id;
      for (int v = 0; v < 9; v++) begin
        word_list.push_back(word_in_bucket(bank, bucket));
        for (int j = 1; j < 8; j++)
          word_list.push_back(word_in_bank((bank + j) % 8));
        add_gather(LIST, random_base(), 2'd2, 32'd8, 0);
        if (v < 8)
          old_addresses[v] = lane_address(expected_queue[expected_queue.size() - 1], 0);
      end
      wait_taken(first_id + 8, 400, "freed way");
      wait_bank_quiet(20, 1000, "freed way");
      gv_mode = 0;
      while (!transfer_cycle.exists(first_id))
        @(sampled);
      transfer = transfer_cycle[first_id];
      for (int v = 0; v < 3; v++)
        schedule_store(transfer + v + offset, 0, old_addresses[v]);
      wait_drain(600, "freed way");
    end
  endtask

  // ==========================================================================
  // Dead refetch entry across a vid wrap
  // ==========================================================================

  // A store sent fewer than STORE_BOUND cycles before its vector's transfer
  // can mark the element and queue its refetch while the vector still
  // leaves. The entry's vid is then idle, and the entry must be dropped
  // unloaded, also once the vid has been freed and admitted again. Bank 0
  // refuses every request from the store until then, so the entry is never
  // served while its vid is live. Each round resets the block, holds the old
  // vector on gv, stores to its element in bank 0 and raises gv_ready a set
  // number of cycles later. Which offsets both mark the element and let the
  // vector go depends on the pipeline, so they are tried in turn.
  //
  // Note that the entry is dropped as idle when it reaches the head, so the
  // kill of its freed way is not what stops it. Only entries queued ahead of
  // it could keep it from the head until the wrap, and each of those belongs
  // to a vid that must be transferred before vid 0 is admitted again.
  task automatic dead_refetch_round(int offset, output bit met);
    logic [29:0] old_word;
    logic [29:0] new_word;
    logic [31:0] hits;
    int old_id;
    int store_cycle;
    int transfer;

    met = 1'b0;
    settle("dead refetch");
    clk_reset(CLK_RESET_CYCLES);
    wait_cycles(CLK_RESET_GRACE + 2);

    // Old vector, lane 0 in bank 0, presented and held
    gv_mode = 2;
    old_id = next_vector_id;
    word_list.push_back(word_in_bank(0));
    for (int j = 1; j < 8; j++)
      word_list.push_back(word_in_bank(1 + $urandom_range(6)));
    add_gather(LIST, random_base(), 2'd2, 32'd8, 0);
    old_word = lane_address(expected_queue[expected_queue.size() - 1], 0) >> 2;
    wait_taken(old_id, 200, "dead refetch");
    wait_bank_quiet(20, 1000, "dead refetch");
    if (!gv_valid)
      fail("bench: dead refetch: the old vector was not presented");

    // Store, and the transfer offset cycles later
    hot_bank = 0;
    hot_bank_refuse_pct = 100;
    store_cycle = cycle + 1;
    schedule_store(store_cycle, 0, {old_word, 2'b00});
    while (cycle < store_cycle + offset - 1)
      @(sampled);
    gv_mode = 0;
    wait_cycles(2 * STORE_BOUND);
    transfer = transfer_cycle.exists(old_id) ? transfer_cycle[old_id] : -1;

    // A vector held back waits for its refetch, which bank 0 must serve
    if (transfer != store_cycle + offset) begin
      hot_bank_refuse_pct = 0;
      hot_bank = -1;
      wait_drain(1000, "dead refetch");
    end

    // A single store hits at most its own element
    wait_cycles(COPY_SETTLE_CYCLES);
    ring_read(REG_STORE_HITS, hits);
    note($sformatf("dead refetch: store in cycle %0d, gv_ready raised for cycle %0d, old vector transferred in cycle %0d, STORE_HITS %0d",
                   store_cycle, store_cycle + offset, transfer_cycle[old_id], hits));

    if (hits > 1)
      fail($sformatf("dead refetch: STORE_HITS %0d after a single store to one element", hits));
    else if (hits == 0 && transfer != store_cycle + offset)
      fail("dead refetch: the old vector was held back by a store that marked nothing");
    met = hits == 1 && transfer == store_cycle + offset;
    if (!met) begin
      hot_bank_refuse_pct = 0;
      hot_bank = -1;
      return;
    end

    // Vids 1 to 255 outside bank 0, then vid 0 again with lane 0 in the old bucket
    add_gather(OTHER_BANKS, random_base(), 2'd2, 32'(8 * 255), 0);
    new_word = word_in_bucket(0, bucket_of({old_word, 2'b00}));
    while (new_word == old_word)
      new_word = word_in_bucket(0, bucket_of({old_word, 2'b00}));
    word_list.push_back(new_word);
    for (int j = 1; j < 8; j++)
      word_list.push_back(word_in_bank(1 + $urandom_range(6)));
    add_gather(LIST, random_base(), 2'd2, 32'd8, 0);
    new_word = lane_address(expected_queue[expected_queue.size() - 1], 0) >> 2;

    // Once bank 0 takes requests again, the old word must not be loaded
    wait_taken(old_id + 256, 2000, "dead refetch");
    wait_cycles(40);
    if (transfer_cycle.exists(old_id + 256))
      fail("bench: dead refetch: vid 0 was transferred again before bank 0 took requests");
    hot_bank_refuse_pct = 0;
    hot_bank = -1;
    wait_drain(2000, "dead refetch");
    if (accepts_of({old_word, 2'b00}) != 1)
      fail($sformatf("dead refetch: %08h loaded %0d times, with its store before the transfer and bank 0 refusing from then until vid 0 was admitted again",
                     {old_word, 2'b00}, accepts_of({old_word, 2'b00})));
    if (accepts_of({new_word, 2'b00}) != 1)
      fail($sformatf("dead refetch: %08h of the readmitted vid loaded %0d times, not once",
                     {new_word, 2'b00}, accepts_of({new_word, 2'b00})));
  endtask

  task automatic dead_refetch_case();
    bit met;
    met = 1'b0;
    for (int offset = 1; offset < STORE_BOUND && !met; offset++)
      dead_refetch_round(offset, met);
    if (!met)
      fail($sformatf("bench: dead refetch: no store 1 to %0d cycles before the transfer marked the old element with the vector still transferred",
                     STORE_BOUND - 1));
  endtask

  // ==========================================================================
  // Both resets with the synchronizers bypassed
  // ==========================================================================

  // Every clock gate is open while test_mode is high, so the block is idle
  // and rst_n is held for the whole time test_mode is raised. ring_rst_n
  // rises many ring cycles before test_mode falls, because the ring
  // synchronizer must hold the released level by then or the ring reset
  // would return for two cycles.
  localparam int BYPASS_RESET_CYCLES = 120;

  task automatic reset_pair(bit bypass, output int clk_entry, output int ring_entry);
    logic [31:0] value;
    int rise;
    settle(bypass ? "bypassed resets" : "resets for comparison");
    wait_cmd_ready(now_ps() + 1000000, "cmd_ready before the reset pair");

    // cmd_ready falls only by the reset, and ring_out_valid is high when
    // ring_rst_n falls, from back-to-back packets
    reset_cmd_quiet = 1'b1;
    for (int n = 0; n < 24; n++)
      void'(ring_send(ring_packet(1'b0, REG_ID, 32'h0, 4'd0)));
    wait_ring_cycles(4);

    reset_bypass = bypass;
    clk_reset_remaining = BYPASS_RESET_CYCLES;
    while (rst_n_seen !== 1'b0)
      @(sampled);
    if (bypass && test_mode !== 1'b1)
      fail("bench: test_mode not raised with rst_n");
    wait_cycles(2);
    ring_reset_remaining = RING_RESET_CYCLES;
    while (ring_rst_n_seen !== 1'b0)
      @(ring_sampled);
    while (ring_rst_n_seen !== 1'b1)
      @(ring_sampled);
    ring_entry = ring_valid_fall;
    if (rst_n_seen !== 1'b0 || clk_reset_remaining < 30)
      fail("bench: ring_rst_n did not end well inside rst_n");
    while (rst_n_seen !== 1'b1)
      @(sampled);
    clk_entry = reset_ready_fall;
    reset_bypass = 1'b0;
    reset_cmd_quiet = 1'b0;
    rise = cycle;

    // Released through the synchronizers, as in functional mode
    wait_cycles(CLK_RESET_GRACE + 2);
    if (test_mode !== 1'b0)
      fail("bench: test_mode still high after rst_n");
    if (cmd_ready_after_reset_cycle < 0 || cmd_ready_after_reset_cycle > rise + CLK_RESET_GRACE)
      fail($sformatf("cmd_ready not high within %0d cycles of rst_n rising in cycle %0d", CLK_RESET_GRACE, rise));
    ring_read(REG_CTRL, value);
    if (value != 32'h1)
      fail($sformatf("CTRL %08h after the reset pair", value));
    ring_read(REG_SCRATCH, value);
    if (value != 32'h0)
      fail($sformatf("SCRATCH %08h after the reset pair", value));

    // Gathers in the first cycles after the pair
    add_gather(UNIFORM, random_base(), 2'd2, 32'd100, 0);
    add_gather(PERMUTATION, random_base(), 2'd1, 32'd61, 0);
    wait_drain(2000, "after the reset pair");
    check_vectors_register(bypass ? "bypassed resets" : "resets for comparison");
  endtask

  // The bypass takes the synchronizer out of the reset's path, so each
  // domain must enter reset in fewer cycles than in functional mode.
  task automatic bypass_reset_case();
    int clk_entry [2];
    int ring_entry [2];
    reset_pair(1'b0, clk_entry[0], ring_entry[0]);
    reset_pair(1'b1, clk_entry[1], ring_entry[1]);
    note($sformatf("resets: cmd_ready low from reset cycle %0d, %0d in test_mode; ring_out_valid low from ring cycle %0d, %0d in test_mode",
                   clk_entry[0], clk_entry[1], ring_entry[0], ring_entry[1]));
    if (clk_entry[0] < 1 || clk_entry[0] > CLK_RESET_ENTRY + 1)
      fail($sformatf("cmd_ready fell in reset cycle %0d of rst_n", clk_entry[0]));
    if (ring_entry[0] < 1 || ring_entry[0] > RING_RESET_ENTRY + 1)
      fail($sformatf("ring_out_valid fell in ring cycle %0d of ring_rst_n", ring_entry[0]));
    if (clk_entry[1] < 1 || clk_entry[1] >= clk_entry[0])
      fail($sformatf("rst_n in test_mode: cmd_ready fell in reset cycle %0d, against %0d through the synchronizer",
                     clk_entry[1], clk_entry[0]));
    if (ring_entry[1] < 1 || ring_entry[1] >= ring_entry[0])
      fail($sformatf("ring_rst_n in test_mode: ring_out_valid fell in ring cycle %0d, against %0d through the synchronizer",
                     ring_entry[1], ring_entry[0]));
  endtask

  // ==========================================================================
  // Stores just after the transfer, at every vid and bank
  // ==========================================================================

  // A store to the word of a transferred element finds its tag still valid
  // until the free, and the refetch that it picks must be dropped as dead.
  // With one transfer in every fourth cycle, each store lands among cycles
  // without a transfer. Two passes of 256 vectors cover every vid, four
  // lanes per pass, stored in the two cycles after the transfer.
  localparam int SWEEP_VECTORS = 512;

  task automatic late_store_sweep();
    logic [31:0] addresses [SWEEP_VECTORS][8];
    int first_id;
    int next_id;
    int waited;

    settle("late store sweep");
    for (int v = 0; v < SWEEP_VECTORS; v++)
      for (int j = 0; j < 8; j++)
        word_list.push_back(word_in_bank(crossing_lane_bank(j)));
    first_id = next_vector_id;
    add_gather(LIST, random_base(), 2'd2, 32'(8 * SWEEP_VECTORS), 0);
    for (int v = 0; v < SWEEP_VECTORS; v++)
      for (int j = 0; j < 8; j++)
        addresses[v][j] = lane_address(expected_queue[expected_queue.size() - SWEEP_VECTORS + v], j);

    gv_period = 4;
    gv_mode = 3;
    next_id = first_id;
    waited = 0;
    while (next_id < first_id + SWEEP_VECTORS && waited < 20 * SWEEP_VECTORS) begin
      @(sampled);
      waited++;
      while (transfer_cycle.exists(next_id)) begin
        int pass;
        pass = (next_id - first_id) / 256;
        if (transfer_cycle[next_id] == cycle) begin
          for (int n = 0; n < 4; n++)
            schedule_store(cycle + 1 + n / 2, n % 2, addresses[next_id - first_id][4 * pass + n]);
        end else begin
          fail($sformatf("bench: late store sweep: transfer of vector %0d seen late", next_id));
        end
        next_id++;
      end
    end
    gv_mode = 0;
    wait_drain(2000, "late store sweep");
    wait_cycles(40);
    for (int v = 0; v < SWEEP_VECTORS; v++)
      for (int j = 0; j < 8; j++)
        if (accepts_of(addresses[v][j]) != 1)
          fail($sformatf("late store sweep: element %0d of vector %0d (%08h) loaded %0d times, with its only store after the transfer",
                         j, first_id + v, addresses[v][j], accepts_of(addresses[v][j])));
  endtask

  // ==========================================================================
  // Vectors that find the head waiting, at every vid
  // ==========================================================================

  // The landed bits of a row are rewritten when its vid is admitted. A vector
  // admitted while the head already waits for it must still wait for its own
  // words, or it leaves with those of the last vector of its vid. One pass at
  // full rate uses every row, then a paced pass reaches each vid with the
  // vector before it already released.
  localparam int PACED_GAP = 8;

  task automatic paced_vid_case();
    settle("paced vids");
    add_gather(PERMUTATION, random_base(), 2'd2, 32'd2048, 0);
    wait_drain(3000, "paced vids, full rate");
    for (int v = 0; v < 256; v++) begin
      int id;
      id = next_vector_id;
      add_gather(PERMUTATION, random_base(), 2'($urandom_range(2)), 32'd8, 0);
      wait_taken(id, 200, "paced vids");
      wait_cycles(PACED_GAP);
    end
    wait_drain(1000, "paced vids");
  endtask

  // ==========================================================================
  // Store pairs to one bank that mark nothing
  // ==========================================================================

  // The second store of a pair to one bank marks its whole bucket, so it
  // holds the release only when that bucket has an element. Here the vectors
  // use buckets 0 to 31 and each second store a bucket from 32 on, and the
  // first store a word that no element holds, so gv_valid must stay high
  // while gv_ready is held low.
  task automatic empty_bucket_pairs_case();
    logic [31:0] stored [$];
    int first_id;

    settle("empty bucket pairs");
    wait_cycles(FREE_SETTLE_CYCLES);
    gv_mode = 2;
    first_id = next_vector_id;
    for (int v = 0; v < 3; v++) begin
      for (int j = 0; j < 8; j++)
        word_list.push_back(word_in_bucket(crossing_lane_bank(j), $urandom_range(31)));
      add_gather(LIST, random_base(), 2'd2, 32'd8, 0);
    end
    wait_taken(first_id + 2, 200, "empty bucket pairs");
    wait_bank_quiet(20, 1000, "empty bucket pairs");
    if (!gv_valid)
      fail("empty bucket pairs: no vector presented with every word loaded");

    gv_fall_forbidden = 1'b1;
    for (int round = 0; round < 4; round++) begin
      for (int bank = 0; bank < 8; bank++) begin
        logic [31:0] first_addr;
        logic [31:0] second_addr;
        first_addr = {word_in_bucket(bank, $urandom_range(31)), 2'b00};
        second_addr = {word_in_bucket(bank, 32 + $urandom_range(31)), 2'b00};
        schedule_store(cycle + 1, 0, first_addr);
        schedule_store(cycle + 1, 1, second_addr);
        stored.push_back(first_addr);
        stored.push_back(second_addr);
        wait_cycles(1 + round);
      end
    end
    wait_cycles(20);
    gv_fall_forbidden = 1'b0;
    if (!gv_valid)
      fail("empty bucket pairs: gv_valid low after stores that marked nothing");
    foreach (stored[n])
      if (accepts_of(stored[n]) != 0)
        fail($sformatf("empty bucket pairs: %08h loaded after a store to it", stored[n]));
    gv_mode = 0;
    wait_drain(1000, "empty bucket pairs");
  endtask

  // ==========================================================================
  // Seven elements in a bucket, each way in turn left free
  // ==========================================================================

  // Only the ninth element of a bucket waits. An element whose bucket holds
  // seven others is inserted at once, so its load leaves as many cycles
  // after its index vector as in an empty bucket, whichever way is free.
  // Frees follow vid order, so transferring the first w + 1 of eight
  // vectors and refilling w ways leaves way w free.
  task automatic free_way_case();
    int reference [8];
    logic [31:0] lanes [8];
    int id;

    settle("free way probe");
    wait_cycles(FREE_SETTLE_CYCLES);
    id = add_crossing_vector(lanes);
    wait_drain(400, "free way probe");
    for (int j = 0; j < 8; j++)
      reference[j] = first_accept_cycle[lanes[j][31:2]] - taken_cycle[id];

    for (int way = 0; way < 8; way++) begin
      int buckets [8];
      int first_id;
      settle("free way");
      wait_cycles(FREE_SETTLE_CYCLES);
      gv_mode = 2;
      for (int j = 0; j < 8; j++)
        buckets[j] = $urandom_range(63);
      first_id = next_vector_id;
      for (int v = 0; v < 8; v++) begin
        for (int j = 0; j < 8; j++)
          word_list.push_back(word_in_bucket(crossing_lane_bank(j), buckets[j]));
        add_gather(LIST, random_base(), 2'd2, 32'd8, 0);
      end
      wait_taken(first_id + 7, 400, "free way");
      wait_bank_quiet(20, 1000, "free way");

      gv_mode = 0;
      while (!transfer_cycle.exists(first_id + way))
        @(sampled);
      gv_mode = 2;
      wait_cycles(FREE_SETTLE_CYCLES);

      for (int v = 0; v < way; v++) begin
        for (int j = 0; j < 8; j++)
          word_list.push_back(word_in_bucket(crossing_lane_bank(j), buckets[j]));
        add_gather(LIST, random_base(), 2'd2, 32'd8, 0);
      end
      if (way > 0) begin
        wait_taken(next_vector_id - 1, 400, "free way");
        wait_bank_quiet(20, 1000, "free way");
      end

      for (int j = 0; j < 8; j++)
        word_list.push_back(word_in_bucket(crossing_lane_bank(j), buckets[j]));
      id = next_vector_id;
      add_gather(LIST, random_base(), 2'd2, 32'd8, 0);
      for (int j = 0; j < 8; j++)
        lanes[j] = lane_address(expected_queue[expected_queue.size() - 1], j);
      wait_taken(id, 400, "free way");
      wait_bank_quiet(20, 1000, "free way");
      for (int j = 0; j < 8; j++)
        if (first_accept_cycle[lanes[j][31:2]] - taken_cycle[id] != reference[j])
          fail($sformatf("free way: with only way %0d of its bucket free, the element in bank %0d was loaded %0d cycles after its index vector, %0d in an empty bucket",
                         way, crossing_lane_bank(j), first_accept_cycle[lanes[j][31:2]] - taken_cycle[id], reference[j]));
      gv_mode = 0;
      wait_drain(1000, "free way");
    end
  endtask

  // ==========================================================================
  // Refused lane element and pick in one cycle, at every tail position
  // ==========================================================================

  // A lane element refused in the cycle in which a pick is written takes the
  // tail of the refetch queue, and the pick the slot after it. P holds one
  // element in every bank. Each round refuses the first request of the
  // elements of Q and stores to P's element of the same bank so that its
  // pick is written in the cycle of that refusal: the pick is made four
  // cycles after the store and written one cycle later, and the refusal
  // returns one cycle after the request. A later store to the element of Q
  // picks a third entry, so eight rounds visit every tail position, and a
  // pick written to a wrong slot leaves P without its refetch.
  localparam int PICK_LEAD = 4;

  int request_delay [8];

  task automatic refusal_pick_round(bit calibrate);
    logic [31:0] p_lanes [8];
    logic [31:0] q_addresses [8];
    int p_id;
    int q_id;

    settle("refused pick");
    gv_mode = 2;
    p_id = add_crossing_vector(p_lanes);
    wait_taken(p_id, 200, "refused pick");
    wait_bank_quiet(20, 1000, "refused pick");

    // Q_k holds lane 0 in bank 2k and lane 1 in bank 2k + 1
    q_id = next_vector_id;
    for (int k = 0; k < 4; k++) begin
      word_list.push_back(word_in_bank(2 * k));
      word_list.push_back(word_in_bank(2 * k + 1));
      add_gather(LIST, random_base(), 2'd2, 32'd2, 0);
      for (int j = 0; j < 2; j++) begin
        q_addresses[2 * k + j] = lane_address(expected_queue[expected_queue.size() - 1], j);
        bank_hold_word[2 * k + j] = q_addresses[2 * k + j][31:2];
        bank_hold_refusals[2 * k + j] = 1;
        bank_hold_valid[2 * k + j] = 1'b1;
      end
    end

    for (int k = 0; k < 4; k++) begin
      wait_taken(q_id + k, 200, "refused pick");
      if (!calibrate) begin
        for (int j = 0; j < 2; j++) begin
          int bank;
          int store_cycle;
          bank = 2 * k + j;
          store_cycle = taken_cycle[q_id + k] + request_delay[bank] - PICK_LEAD;
          schedule_store(store_cycle, j, p_lanes[crossing_lane_of_bank(bank)]);
          schedule_store(store_cycle + 8, j, q_addresses[bank]);
        end
      end
    end

    wait_bank_quiet(20, 1000, "refused pick");
    for (int bank = 0; bank < 8; bank++) begin
      int delay;
      if (bank_hold_valid[bank])
        fail($sformatf("refused pick: the element of Q in bank %0d was never requested", bank));
      bank_hold_valid[bank] = 1'b0;
      delay = first_request_cycle[q_addresses[bank][31:2]] - taken_cycle[q_id + bank / 2];
      if (calibrate)
        request_delay[bank] = delay;
      else if (delay != request_delay[bank])
        fail($sformatf("bench: refused pick: first request in bank %0d came %0d cycles after its index vector, not %0d, so the pick missed it",
                       bank, delay, request_delay[bank]));
    end
    gv_mode = 0;
    wait_drain(1000, "refused pick");
  endtask

  task automatic refusal_pick_case();
    refusal_pick_round(1'b1);
    note($sformatf("refused pick: first requests of Q %0d, %0d, %0d, %0d, %0d, %0d, %0d and %0d cycles after its index vector",
                   request_delay[0], request_delay[1], request_delay[2], request_delay[3],
                   request_delay[4], request_delay[5], request_delay[6], request_delay[7]));
    for (int round = 0; round < 8; round++)
      refusal_pick_round(1'b0);
  endtask

  // ==========================================================================
  // Dead refetch at the head when a refused refetch returns
  // ==========================================================================

  // A refused refetch goes back in front of the head, and a dead head must
  // wait in that cycle rather than be dropped. V and P cross the banks, and
  // V waits on gv with gv_ready low. R, the refetch of P's element in one
  // bank, is refused at every request, so it keeps returning to the head.
  // A store to V's element in that bank hits while V is live, and V is
  // transferred DEAD_HEAD_TRANSFER cycles after the store, so the picked
  // entry is dead when it is queued and must never be loaded. A transfer in
  // the cycle of the store leaves V unmarked, and one three cycles after it
  // leaves the entry live at the head. The entry is at the head six cycles
  // after its store, and a refusal returns to the head one cycle after the
  // bank refuses, so a store DEAD_HEAD_LEAD cycles before a refusal of R
  // lines the two up.
  //
  // Each retry of R comes a random number of cycles after the last, so an
  // attempt aims at the shortest interval seen in the case and then checks
  // when R came back. The first round watches DEAD_HEAD_REFUSALS refusals to
  // find that interval, and later rounds only two. A bank is repeated with
  // new vectors until an attempt meets R. A dead head dropped in the cycle
  // of the refusal puts the queue's pointers out of step with its count, so
  // the next refetch of that slice, one of those at the end, is lost.
  localparam int DEAD_HEAD_LEAD      = 5;
  localparam int DEAD_HEAD_TRANSFER  = 1;
  localparam int DEAD_HEAD_REFUSALS  = 8;
  localparam int DEAD_HEAD_ATTEMPTS  = 16;

  int dead_head_rounds;
  int dead_head_shortest;

  task automatic dead_head_round(int bank, output bit met);
    logic [31:0] v_lanes [8];
    logic [31:0] p_lanes [8];
    int v_id;
    int p_id;
    int lane;
    int loads;
    int needed;
    int counted;
    int refusal;
    int store_cycle;
    int waited;

    met = 1'b0;
    settle("dead head");
    gv_mode = 2;
    lane = crossing_lane_of_bank(bank);

    // V held on gv, P behind it
    v_id = add_crossing_vector(v_lanes);
    p_id = add_crossing_vector(p_lanes);
    wait_taken(p_id, 200, "dead head");
    wait_bank_quiet(20, 1000, "dead head");
    if (!gv_valid || transfer_cycle.exists(v_id))
      fail($sformatf("bench: dead head: vector %0d is not waiting on gv", v_id));

    // R refused at every request
    bank_hold_word[bank] = p_lanes[lane][31:2];
    bank_hold_refusals[bank] = 0;
    held_refusal_count[bank] = 0;
    bank_hold_valid[bank] = 1'b1;
    schedule_store(cycle + 1, 0, p_lanes[lane]);
    needed = dead_head_rounds == 0 ? DEAD_HEAD_REFUSALS : 2;
    counted = 0;
    waited = 0;
    while (held_refusal_count[bank] < needed && waited < 400) begin
      @(sampled);
      waited++;
      if (held_refusal_count[bank] != counted) begin
        counted = held_refusal_count[bank];
        if (counted > 1 && held_refusal_last[bank] - held_refusal_previous[bank] < dead_head_shortest)
          dead_head_shortest = held_refusal_last[bank] - held_refusal_previous[bank];
      end
    end
    if (held_refusal_count[bank] < needed) begin
      fail($sformatf("dead head: the refetch of an element in bank %0d was not requested", bank));
      bank_hold_valid[bank] = 1'b0;
      gv_mode = 0;
      wait_drain(1000, "dead head");
      return;
    end

    // Store to V's element aimed at the next refusal, then V leaves
    while (held_refusal_count[bank] == counted)
      @(sampled);
    counted = held_refusal_count[bank];
    store_cycle = held_refusal_last[bank] + dead_head_shortest - DEAD_HEAD_LEAD;
    loads = accepts_of(v_lanes[lane]);
    schedule_store(store_cycle, 0, v_lanes[lane]);
    while (cycle < store_cycle + DEAD_HEAD_TRANSFER - 1)
      @(sampled);
    gv_mode = 0;
    @(sampled);
    if (!transfer_cycle.exists(v_id) || transfer_cycle[v_id] != store_cycle + DEAD_HEAD_TRANSFER)
      fail($sformatf("bench: dead head: vector %0d transferred in cycle %0d, not %0d cycles after its store in cycle %0d",
                     v_id, transfer_cycle.exists(v_id) ? transfer_cycle[v_id] : -1, DEAD_HEAD_TRANSFER, store_cycle));

    waited = 0;
    while (held_refusal_count[bank] == counted && waited < 100) begin
      @(sampled);
      waited++;
    end
    refusal = held_refusal_last[bank];
    met = refusal == store_cycle + DEAD_HEAD_LEAD;
    if (refusal - held_refusal_previous[bank] < dead_head_shortest)
      dead_head_shortest = refusal - held_refusal_previous[bank];
    note($sformatf("dead head: bank %0d, store in cycle %0d aimed at a refusal in cycle %0d, R refused in cycle %0d",
                   bank, store_cycle, store_cycle + DEAD_HEAD_LEAD, refusal));
    wait_cycles(12);

    bank_hold_valid[bank] = 1'b0;
    wait_drain(1000, "dead head");
    dead_head_rounds++;
    if (accepts_of(v_lanes[lane]) != loads)
      fail($sformatf("dead head: element %08h of vector %0d loaded %0d more times after its store, though the vector was transferred %0d cycles after it",
                     v_lanes[lane], v_id, accepts_of(v_lanes[lane]) - loads, DEAD_HEAD_TRANSFER));
    if (accepts_of(p_lanes[lane]) != 2)
      fail($sformatf("dead head: element %08h of vector %0d loaded %0d times, once before its store and once after",
                     p_lanes[lane], p_id, accepts_of(p_lanes[lane])));
  endtask

  task automatic dead_head_case();
    logic [31:0] lanes [8];
    logic [31:0] hits [2];
    logic [31:0] refetches [2];
    int id;

    settle("dead head");
    wait_cycles(COPY_SETTLE_CYCLES);
    ring_read(REG_STORE_HITS, hits[0]);
    ring_read(REG_REFETCHES, refetches[0]);
    dead_head_rounds = 0;
    dead_head_shortest = 1 << 30;

    for (int bank = 0; bank < 8; bank++) begin
      bit met;
      met = 1'b0;
      for (int attempt = 0; attempt < DEAD_HEAD_ATTEMPTS && !met; attempt++)
        dead_head_round(bank, met);
      if (!met)
        fail($sformatf("bench: dead head: R in bank %0d came back later than its shortest interval in all %0d attempts, so no dead entry met it",
                       bank, DEAD_HEAD_ATTEMPTS));
    end

    // One more refetch in every slice
    settle("dead head, last refetches");
    gv_mode = 2;
    id = add_crossing_vector(lanes);
    wait_taken(id, 200, "dead head, last refetches");
    wait_bank_quiet(20, 1000, "dead head, last refetches");
    for (int j = 0; j < 8; j++)
      schedule_store(cycle + 1 + j / 2, j % 2, lanes[j]);
    wait_cycles(10);
    gv_mode = 0;
    wait_drain(1000, "dead head, last refetches");

    // Each round's store to V is a hit that leaves no refetch
    wait_cycles(COPY_SETTLE_CYCLES);
    ring_read(REG_STORE_HITS, hits[1]);
    ring_read(REG_REFETCHES, refetches[1]);
    note($sformatf("dead head: %0d rounds, STORE_HITS up %0d, REFETCHES up %0d",
                   dead_head_rounds, hits[1] - hits[0], refetches[1] - refetches[0]));
    if (hits[1] - hits[0] != 32'(2 * dead_head_rounds + 8))
      fail($sformatf("dead head: STORE_HITS up %0d over %0d rounds, not %0d, so some store to V queued no dead entry",
                     hits[1] - hits[0], dead_head_rounds, 2 * dead_head_rounds + 8));
    if (refetches[1] - refetches[0] != 32'(dead_head_rounds + 8))
      fail($sformatf("dead head: REFETCHES up %0d over %0d rounds, not %0d, so a dead entry was loaded",
                     refetches[1] - refetches[0], dead_head_rounds, dead_head_rounds + 8));
  endtask

  // ==========================================================================
  // Bank ready one cycle in a period
  // ==========================================================================

  // A refused request comes back after a fixed number of cycles unless the
  // block varies it, so a bank that is ready in one phase of a period can
  // refuse every retry. Each case loads one to three elements from such a
  // bank. The elements of one bank are loaded one at a time, so the limit
  // grows with their number.
  localparam int PHASE_BANK  = 3;
  localparam int GROUP_BANK  = 2;
  localparam int PHASE_LIMIT = 600;

  // Random gathers with every bank ready in even cycles only
  localparam int PHASE_GATHERS      = 24;
  localparam int PHASE_GATHER_LIMIT = 1200;

  int phase_longest;
  int phase_group_longest;
  int phase_group_late;
  int phase_group_cases;
  int phase_gather_longest;
  int phase_gather_late;

  function automatic string residues_text(logic [15:0] residues, int period);
    string text;
    text = "";
    for (int r = 0; r < period; r++)
      if (residues[r])
        text = {text, text.len() > 0 ? " " : "", $sformatf("%0d", r)};
    return text.len() > 0 ? text : "none";
  endfunction

  task automatic bank_phase_case(int bank, int period, int phase, int elements = 1);
    logic [31:0] addresses [8];
    int id;
    int start;
    int limit;
    int loaded;

    settle("bank phase");
    bank_ready_period[bank] = period;
    bank_ready_phase[bank] = phase;
    phase_requests[bank] = 0;
    phase_residues[bank] = '0;
    for (int j = 0; j < elements; j++)
      word_list.push_back(word_in_bank(bank));
    id = next_vector_id;
    add_gather(LIST, random_base(), 2'd2, 32'(elements), 0);
    for (int j = 0; j < elements; j++)
      addresses[j] = lane_address(expected_queue[expected_queue.size() - 1], j);

    limit = PHASE_LIMIT * elements;
    start = cycle;
    while (!transfer_cycle.exists(id) && cycle - start < limit)
      @(sampled);
    loaded = 0;
    for (int j = 0; j < elements; j++)
      loaded += accepts_of(addresses[j]) > 0;
    if (loaded < elements || !transfer_cycle.exists(id)) begin
      if (elements > 1)
        phase_group_late++;
      fail($sformatf("bank phase: bank %0d ready only in cycles %0d mod %0d: %0d of %0d elements loaded after %0d requests, in cycles %s mod %0d, vector %0d %s after %0d cycles",
                     bank, phase, period, loaded, elements, phase_requests[bank], residues_text(phase_residues[bank], period),
                     period, id, transfer_cycle.exists(id) ? "transferred" : "not transferred", limit));
    end else if (elements == 1 && transfer_cycle[id] - start > phase_longest)
      phase_longest = transfer_cycle[id] - start;
    else if (elements > 1 && transfer_cycle[id] - start > phase_group_longest)
      phase_group_longest = transfer_cycle[id] - start;

    bank_ready_period[bank] = 0;
    wait_drain(400, "bank phase");
  endtask

  // One gather of 8 to 24 elements at random addresses, every bank ready
  // in even cycles only. Each vector must leave within the limit of its
  // index vector being taken.
  task automatic bank_phase_gather_case();
    int first_id;
    int last_id;
    int start;
    bit late;

    settle("bank phase gather");
    for (int k = 0; k < 8; k++) begin
      bank_ready_period[k] = 2;
      bank_ready_phase[k] = 0;
    end
    first_id = next_vector_id;
    add_gather(UNIFORM, random_base(), 2'($urandom_range(2)), 32'($urandom_range(8, 24)), 0);
    last_id = next_vector_id - 1;

    start = cycle;
    late = 1'b0;
    while (!transfer_cycle.exists(last_id) && !late) begin
      @(sampled);
      for (int id = first_id; id <= last_id; id++)
        if (!transfer_cycle.exists(id) && cycle - (taken_cycle.exists(id) ? taken_cycle[id] : start) > PHASE_GATHER_LIMIT)
          late = 1'b1;
    end

    for (int id = first_id; id <= last_id; id++) begin
      int taken;
      taken = taken_cycle.exists(id) ? taken_cycle[id] : start;
      if (!transfer_cycle.exists(id)) begin
        vector_t vector;
        string   waiting;
        int      oldest;
        oldest = int'(expected_queue[0].id);
        vector = expected_queue[id - oldest];
        waiting = "";
        for (int j = 0; j < 8; j++) begin
          logic [31:0] addr;
          addr = lane_address(vector, j);
          if (vector.mask[j] && accepts_of(addr) == 0)
            waiting = {waiting, waiting.len() > 0 ? ", " : "",
                       $sformatf("lane %0d in bank %0d (first request in cycle %0d, last refusal in cycle %0d)", j, addr[4:2],
                                 first_request_cycle.exists(addr[31:2]) ? first_request_cycle[addr[31:2]] : -1,
                                 last_refusal_cycle.exists(addr[31:2]) ? last_refusal_cycle[addr[31:2]] : -1)};
        end
        phase_gather_late++;
        fail($sformatf("bank phase gather: banks ready in even cycles only: vector %0d not transferred %0d cycles after its index vector, %s",
                       id, cycle - taken, waiting.len() > 0 ? {"not loaded: ", waiting} : "every element loaded"));
      end else if (transfer_cycle[id] - taken > phase_gather_longest) begin
        phase_gather_longest = transfer_cycle[id] - taken;
      end
    end

    for (int k = 0; k < 8; k++)
      bank_ready_period[k] = 0;
    wait_drain(400, "bank phase gather");
  endtask

  // One element in a bank that is ready one cycle in a period, its first
  // request refused, and one store to its word one to eight cycles later
  // while it waits for the retry. The phase is set from the request latency
  // of an idle block, measured once, so that the first request falls in a
  // cycle that is not ready. A case whose first request is accepted anyway
  // tests nothing and is only counted. The element can be requested once
  // for the refusal and once more for the store, so it gets the limit twice.
  localparam int STORE_BANK        = 5;
  localparam int STORE_DELAYS      = 8;
  localparam int PHASE_STORE_LIMIT = 2 * PHASE_LIMIT;

  int phase_request_latency;
  int phase_store_cases;
  int phase_store_late;
  int phase_store_accepted;
  int phase_store_longest;

  function automatic void phase_store_gather(int bank, output logic [31:0] address);
    word_list.push_back(word_in_bank(bank));
    for (int j = 1; j < 8; j++)
      word_list.push_back(word_in_bank((bank + j) % 8));
    add_gather(LIST, random_base(), 2'd2, 32'd8, 0);
    address = lane_address(expected_queue[expected_queue.size() - 1], 0);
  endfunction

  task automatic phase_store_probe();
    logic [31:0] address;
    int start;

    settle("bank phase store probe");
    start = cycle;
    phase_store_gather(STORE_BANK, address);
    while (!first_request_cycle.exists(address[31:2]) && cycle - start < 200)
      @(sampled);
    if (!first_request_cycle.exists(address[31:2]))
      fail("bank phase store probe: no request for lane 0 within 200 cycles of the descriptor");
    else
      phase_request_latency = first_request_cycle[address[31:2]] - start;
    wait_drain(400, "bank phase store probe");
  endtask

  task automatic bank_phase_store_case(int bank, int period, int offset, int delay);
    logic [31:0] address;
    int id;
    int start;
    int refused;
    int phase;

    settle("bank phase store");
    start = cycle;
    phase = (start + phase_request_latency + offset) % period;
    bank_ready_period[bank] = period;
    bank_ready_phase[bank] = phase;
    phase_requests[bank] = 0;
    phase_residues[bank] = '0;
    id = next_vector_id;
    phase_store_gather(bank, address);

    // Store after the first refusal
    while (!first_request_cycle.exists(address[31:2]) && cycle - start < 200)
      @(sampled);
    refused = -1;
    if (!first_request_cycle.exists(address[31:2]))
      fail($sformatf("bank phase store: no request for lane 0 in bank %0d within 200 cycles of the descriptor", bank));
    else if (accepts_of(address) > 0)
      phase_store_accepted++;
    else begin
      refused = cycle;
      schedule_store(refused + delay, 0, address);
      phase_store_cases++;
    end

    while (!transfer_cycle.exists(id) && cycle - start < PHASE_STORE_LIMIT)
      @(sampled);
    if (refused >= 0 && (accepts_of(address) == 0 || !transfer_cycle.exists(id))) begin
      phase_store_late++;
      fail($sformatf("bank phase store: bank %0d ready only in cycles %0d mod %0d, lane 0 refused in cycle %0d and stored %0d cycles later: %s after %0d requests, in cycles %s mod %0d, vector %0d %s after %0d cycles",
                     bank, phase, period, refused, delay, accepts_of(address) > 0 ? "loaded" : "not loaded",
                     phase_requests[bank], residues_text(phase_residues[bank], period), period, id,
                     transfer_cycle.exists(id) ? "transferred" : "not transferred", PHASE_STORE_LIMIT));
    end else if (refused >= 0 && transfer_cycle[id] - start > phase_store_longest)
      phase_store_longest = transfer_cycle[id] - start;

    bank_ready_period[bank] = 0;
    wait_drain(400, "bank phase store");
  endtask

  // Random gathers with every bank ready in even cycles and gv_ready high
  // in odd cycles, and stores at elements in flight. Vectors may wait while
  // the stores go on, so the limit counts from the last store.
  localparam int STORE_TRAFFIC_CYCLES = 6000;
  localparam int STORE_TRAFFIC_LIMIT  = 6000;

  task automatic bank_phase_store_traffic();
    int start;
    int stopped;
    int left;
    int vectors;
    string waiting;

    // Traffic and stores
    settle("bank phase store traffic");
    for (int k = 0; k < 8; k++) begin
      bank_ready_period[k] = 2;
      bank_ready_phase[k] = 0;
    end
    gv_mode = 3;
    gv_period = 2;
    gv_phase = 1;
    feed_kind = UNIFORM;
    feed_scale_max = 2;
    feed_enable = 1'b1;
    st_hit_permille = 150;
    start = cycle;
    vectors = vectors_since_reset;
    wait_cycles(STORE_TRAFFIC_CYCLES);
    feed_enable = 1'b0;
    st_hit_permille = 0;
    stopped = cycle;

    // Drain after the last store
    while (!drained() && cycle - stopped < STORE_TRAFFIC_LIMIT)
      @(sampled);
    left = expected_queue.size();
    if (left > 0) begin
      vector_t vector;
      vector = expected_queue[0];
      waiting = "";
      for (int j = 0; j < 8; j++) begin
        logic [29:0] word;
        word = vector.addr[32*j+2 +: 30];
        if (vector.mask[j] && last_refusal_cycle.exists(word)
            && (!last_accept_cycle.exists(word) || last_accept_cycle[word] < last_refusal_cycle[word]))
          waiting = {waiting, waiting.len() > 0 ? ", " : "",
                     $sformatf("lane %0d in bank %0d, %0d loads, last refused in cycle %0d", j, word[2:0],
                               accepts_of({word, 2'b00}), last_refusal_cycle[word])};
      end
      fail($sformatf("bank phase store traffic: banks ready in even cycles, gv_ready in odd cycles, stores at elements in flight in cycles %0d to %0d: %0d vectors not transferred %0d cycles after the last store, oldest vector %0d %s",
                     start, stopped, left, STORE_TRAFFIC_LIMIT, vector.id,
                     waiting.len() > 0 ? {"waits for ", waiting} : "has no lane refused since its last load"));
    end
    note($sformatf("bank phase store traffic: %0d vectors in %0d cycles with stores at elements in flight, %0d left %0d cycles after the last store, limit %0d",
                   vectors_since_reset - vectors, STORE_TRAFFIC_CYCLES, left, cycle - stopped, STORE_TRAFFIC_LIMIT));

    // Every bank ready again
    for (int k = 0; k < 8; k++)
      bank_ready_period[k] = 0;
    gv_mode = 0;
    gv_period = 4;
    gv_phase = 0;
    wait_drain(4000, "bank phase store traffic");
  endtask

  task automatic bank_phase_store_group();
    int periods [] = '{2, 3, 4, 6, 8, 12, 16};
    phase_store_cases = 0;
    phase_store_late = 0;
    phase_store_accepted = 0;
    phase_store_longest = 0;
    phase_store_probe();
    foreach (periods[n]) begin
      int late;
      int cases;
      late = phase_store_late;
      cases = phase_store_cases;
      // Every ready cycle after the refusal, with half the store delays to
      // keep the run short. The delays alternate with the offset.
      for (int offset = 1; offset < periods[n]; offset++) begin
        for (int delay = 2 - offset % 2; delay <= STORE_DELAYS; delay += 2) begin
          watchdog_cycles += PHASE_STORE_LIMIT + 400;
          bank_phase_store_case((STORE_BANK + phase_store_cases + phase_store_accepted) % 8, periods[n], offset, delay);
        end
      end
      note($sformatf("bank phase store: ready one cycle in %0d, %0d of %0d cases late", periods[n],
                     phase_store_late - late, phase_store_cases - cases));
    end
    note($sformatf("bank phase: one store 1 to %0d cycles after the first refusal, %0d of %0d cases late, %0d first requests accepted and not counted, longest wait %0d cycles, limit %0d, request %0d cycles after the descriptor",
                   STORE_DELAYS, phase_store_late, phase_store_cases, phase_store_accepted, phase_store_longest,
                   PHASE_STORE_LIMIT, phase_request_latency));
    if (phase_store_cases == 0)
      fail("bank phase store: no first request was refused, so no case ran");
  endtask

  // ==========================================================================
  // Stores to the words of transferred vectors
  // ==========================================================================

  // The tags of a transferred vector stay valid until its vid is freed. A
  // store to one of its words in the cycles after the transfer must mark
  // nothing, so it neither counts in STORE_HITS nor drops gv_valid. Stores
  // use slot 0 only, one per cycle, so no pair marks a whole bucket.
  localparam int LATE_STORE_WINDOW = 14;
  localparam int LATE_TRAFFIC_CYCLES = 2000;

  bit late_store_cycles [int];

  function automatic bit word_in_flight(logic [29:0] word);
    foreach (expected_queue[v])
      for (int j = 0; j < 8; j++)
        if (expected_queue[v].mask[j] && expected_queue[v].addr[32*j+2 +: 30] == word)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit aim_after_transfer(vector_t vector, int transferred);
    logic [31:0] addr;
    int lane;
    int offset;
    lane = $urandom_range(7);
    while (!vector.mask[lane])
      lane = (lane + 1) % 8;
    addr = lane_address(vector, lane);
    if (word_in_flight(addr[31:2]))
      return 1'b0;
    offset = $urandom_range(LATE_STORE_WINDOW - 1);
    for (int n = 0; n < LATE_STORE_WINDOW; n++) begin
      int at;
      at = transferred + 1 + (offset + n) % LATE_STORE_WINDOW;
      if (at > cycle && !late_store_cycles.exists(at)) begin
        late_store_cycles[at] = 1'b1;
        schedule_store(at, 0, addr);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Lanes 0 and 1 of one vector lie in one bank, and a store pair hits
  // both words one to six cycles after the vector is transferred. The pair
  // goes to one slice, whose second store marks its bucket without a
  // compare, and that must not reach the ways of a vector that has left.
  localparam int PAIR_OFFSETS = 6;

  int pair_stores;

  task automatic late_pair_case(bit same_bucket, int offset);
    logic [29:0] words [2];
    logic [31:0] lanes [2];
    int bank;
    int buckets [2];
    int id;
    int start;
    int transferred;

    settle("late pair");
    bank = $urandom_range(7);
    buckets[0] = $urandom_range(63);
    buckets[1] = same_bucket ? buckets[0] : (buckets[0] + 1 + $urandom_range(62)) % 64;
    words[0] = word_in_bucket(bank, buckets[0]);
    words[1] = word_in_bucket(bank, buckets[1]);
    while (words[1] == words[0])
      words[1] = word_in_bucket(bank, buckets[1]);
    word_list.push_back(words[0]);
    word_list.push_back(words[1]);
    for (int j = 2; j < 8; j++)
      word_list.push_back(word_in_bank((bank + j) % 8));
    id = next_vector_id;
    add_gather(LIST, random_base(), 2'd2, 32'd8, 0);
    for (int j = 0; j < 2; j++)
      lanes[j] = lane_address(expected_queue[expected_queue.size() - 1], j);

    gv_fall_forbidden = 1'b1;
    start = cycle;
    while (!transfer_cycle.exists(id)) begin
      @(sampled);
      if (cycle - start > 400) begin
        fail($sformatf("late pair: vector %0d not transferred", id));
        gv_fall_forbidden = 1'b0;
        return;
      end
    end
    transferred = transfer_cycle[id];
    schedule_store(transferred + offset, 0, lanes[0]);
    schedule_store(transferred + offset, 1, lanes[1]);
    pair_stores += 2;
    wait_cycles(offset + 30);
    gv_fall_forbidden = 1'b0;
  endtask

  task automatic late_pair_sweep();
    logic [31:0] hits;
    logic [31:0] refetches;
    for (int arrangement = 0; arrangement < 2; arrangement++)
      for (int offset = 1; offset <= PAIR_OFFSETS; offset++)
        late_pair_case(arrangement == 0, offset);
    settle("late pair");
    check_refetch_count("late pair");
    ring_read(REG_STORE_HITS, hits);
    ring_read(REG_REFETCHES, refetches);
    note($sformatf("late pair: %0d stores in pairs 1 to %0d cycles after each transfer, STORE_HITS %0d, REFETCHES %0d",
                   pair_stores, PAIR_OFFSETS, hits, refetches));
    if (hits != 0 || refetches != 0)
      fail($sformatf("late pair: STORE_HITS %0d and REFETCHES %0d after %0d store pairs, each to two words of a vector already transferred",
                     hits, refetches, 2 * PAIR_OFFSETS));
  endtask

  // ==========================================================================
  // Read-only registers across ring_rst_n
  // ==========================================================================

  // Reads sent during the reset leave in every ring cycle from its rise.
  localparam logic [7:0] READ_ONLY_REGISTERS [6] = '{REG_ID, REG_STATUS, REG_VECTORS, REG_REFETCHES,
                                                    REG_STORE_HITS, REG_BANK_REFUSALS};
  localparam int RING_BURST_ROUNDS = 10;
  localparam int VECTORS_BURST     = 40;
  localparam int POWER_UP_ROUNDS   = 4;

  int power_up_reads [$];
  bit power_up_pending;

  // rst_n is held past the ring reset at power-up, so the first reads find
  // the clk domain still in reset and no copy taken. The first case of the
  // run waits for the last answer, because traffic before it would change
  // STATUS.
  initial begin
    #0.1;
    if (case_listed("ring_reset_copies")) begin
      logic [47:0] result;
      bit          answered;
      power_up_pending = 1'b1;
      clk_reset_remaining = 120;
      for (int round = 0; round < POWER_UP_ROUNDS; round++)
        foreach (READ_ONLY_REGISTERS[n])
          power_up_reads.push_back(ring_send(ring_packet(1'b0, READ_ONLY_REGISTERS[n], 32'h0, 4'd0)));
      ring_wait(power_up_reads[$], result, answered);
      power_up_pending = 1'b0;
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic report_throughput(string figure, real minimum);
    real rate;
    rate = real'(window_elements) / real'(window_end - window_start);
    $display("FIGURE %s %.3f", figure, rate);
    note($sformatf("%0d elements in cycles %0d to %0d, %0d vectors in all, %0d stores aimed at elements in flight (%.2f%% of elements), gv_valid fell %0d times",
                   window_elements, window_start, window_end, vectors_total, stores_aimed,
                   100.0 * real'(stores_aimed) / real'(elements_total > 0 ? elements_total : 1), gv_falls));
    if (window_idx_starved != 0)
      fail($sformatf("bench: idx_valid low in %0d cycles of the window, so the figure does not hold", window_idx_starved));
    if (rate < minimum)
      fail($sformatf("throughput %.3f elements per cycle, below %.1f", rate, minimum));
  endtask

  task automatic test_workload();
    int window_cycles;
    if (!$value$plusargs("window=%d", window_cycles))
      window_cycles = 20000;
    watchdog_cycles = window_cycles + 12000;
    feed_kind = UNIFORM;
    feed_scale_max = 2;
    feed_enable = 1'b1;
    if (!$value$plusargs("store_share=%d", st_share_permille))
      st_share_permille = 20;
    st_random_permille = 30;
    wait_cycles(500);
    window_start = cycle;
    window_end = cycle + window_cycles;
    wait_cycles(window_cycles);
    feed_enable = 1'b0;
    wait_drain(4000, "workload");
    report_throughput("elements_per_cycle", 7.0);
    check_refetch_count("workload");
    check_vectors_register("workload");
    check_idle_status("workload");
  endtask

  task automatic test_peak();
    watchdog_cycles = 12000;
    feed_kind = PERMUTATION;
    feed_scale_max = 2;
    feed_enable = 1'b1;
    wait_cycles(300);
    window_start = cycle;
    window_end = cycle + 2500;
    wait_cycles(2500);
    feed_enable = 1'b0;
    wait_drain(3000, "peak");
    report_throughput("peak_elements_per_cycle", 7.9);
    check_refetch_count("peak");
  endtask

  task automatic test_hazard();
    logic [31:0] hits;
    watchdog_cycles = 40000;
    stage_sweep(1'b0);
    stage_sweep(1'b1);
    held_vectors_case();
    for (int n = 0; n < 4; n++)
      second_store_case($urandom_range(7), n[0], n[1], 1'b0);
    second_store_case($urandom_range(7), 1'b0, 1'b0, 1'b1);
    full_bucket_case(6, 1'b0);
    full_bucket_case(1, 1'b1);
    bucket_sweep_case();
    stale_return_case();
    same_word_case();
    late_store_case();
    late_store_sweep();

    // Random traffic under stores with gv_ready toggling
    feed_kind = UNIFORM;
    feed_scale_max = 3;
    feed_enable = 1'b1;
    gv_mode = 1;
    gv_ready_pct = 40;
    st_hit_permille = 150;
    wait_cycles(600);
    feed_enable = 1'b0;
    st_hit_permille = 0;
    wait_drain(4000, "hazard traffic");
    gv_mode = 0;
    check_refetch_count("hazard");
    ring_read(REG_STORE_HITS, hits);
    if (hits == 0)
      fail("STORE_HITS is 0 after stores that hit elements in flight");
  endtask

  task automatic test_same_bank_stores();
    watchdog_cycles = 10000;
    feed_kind = UNIFORM;
    feed_scale_max = 2;
    feed_enable = 1'b1;
    gv_mode = 1;
    gv_ready_pct = 85;
    wait_cycles(300);
    st_bank = $urandom_range(7);
    wait_cycles(200);
    st_bank = -1;
    wait_cycles(100);
    gv_mode = 2;
    st_bank = $urandom_range(7);
    wait_cycles(100);
    gv_mode = 1;
    wait_cycles(100);
    st_bank = -1;
    feed_enable = 1'b0;
    wait_drain(4000, "same-bank stores");
    gv_mode = 0;
    empty_bucket_pairs_case();
    check_refetch_count("same-bank stores");
  endtask

  task automatic test_backpressure();
    logic [31:0] refusals;
    watchdog_cycles = 24000;
    refetch_poll = 1'b1;
    feed_kind = UNIFORM;
    feed_scale_max = 2;
    feed_enable = 1'b1;
    bank_refuse_pct = 10;
    gv_mode = 1;
    gv_ready_pct = 60;
    st_hit_permille = 73;
    cmd_gap_pct = 20;
    idx_gap_pct = 10;

    // One bank refusing more, with stores at its elements that wait for
    // their first load, so that refetches overtake first loads.
    if ($value$plusargs("hot_bank=%d", hot_bank)) begin
      hot_bank_refuse_pct = 30;
      st_waiting_permille = 40;
    end
    for (int n = 0; n < 6; n++) begin
      logic [31:0] value;
      wait_cycles(400);
      ring_read(REG_BANK_REFUSALS, value);
      ring_read(REG_VECTORS, value);
    end
    feed_enable = 1'b0;
    st_hit_permille = 0;
    st_waiting_permille = 0;
    wait_drain(4000, "backpressure");
    bank_refuse_pct = 0;
    hot_bank_refuse_pct = 0;
    cmd_gap_pct = 0;
    idx_gap_pct = 0;
    gv_mode = 0;
    refusal_pick_case();
    dead_head_case();
    wait_cycles(COPY_SETTLE_CYCLES);
    ring_read(REG_BANK_REFUSALS, refusals);
    note($sformatf("backpressure: %0d refusals, BANK_REFUSALS %0d", refusals_since_reset, refusals));
    if (int'(refusals) != refusals_since_reset)
      fail($sformatf("BANK_REFUSALS %0d, %0d requests were withdrawn", refusals, refusals_since_reset));
    check_refetch_count("backpressure");
    check_vectors_register("backpressure");
  endtask

  task automatic test_stride_splat();
    logic [31:0] status;
    logic [29:0] word;
    int taken_before;
    watchdog_cycles = 20000;

    // All lanes in one bank
    add_gather(STRIDE, random_base(), 2'd2, 32'd320, int'(word_in_bank($urandom_range(7))));
    add_gather(STRIDE, random_base(), 2'd0, 32'd75, int'(random_word()));
    wait_drain(3000, "stride");

    // All indices equal, with stores to that word
    word = random_word();
    add_gather(SPLAT, random_base(), 2'd0, 32'd245, int'(word));
    wait_cycles(10);
    schedule_store(cycle + 3, 0, {word, 2'b00});
    schedule_store(cycle + 9, 1, {word, 2'b00});
    wait_drain(2000, "splat");

    // More than 256 vectors with gv_ready low
    gv_mode = 2;
    taken_before = inflight_vectors;
    add_gather(UNIFORM, random_base(), 2'd1, 32'd2400, 0);
    wait_bank_quiet(100, 6000, "stalled gv");
    ring_read(REG_STATUS, status);
    note($sformatf("stalled gv: %0d index vectors taken, STATUS %08h", inflight_vectors, status));
    if (status[0] !== 1'b0 || status[16:8] == 0)
      fail($sformatf("stalled gv: STATUS %08h with vectors waiting", status));
    if (inflight_vectors == 300)
      fail("stalled gv: all 300 index vectors were taken with gv_ready low");
    gv_mode = 0;
    wait_drain(3000, "stalled gv");

    free_way_case();
    vid_reuse_case(5, 1'b0);

    // Tag and lane bits of every way, read back from the tag RAM by stores to held vectors
    paired_tag_case();
  endtask

  task automatic test_reset_clk();
    watchdog_cycles = 12000;
    refetch_poll = 1'b1;
    feed_kind = UNIFORM;
    feed_scale_max = 3;
    gv_mode = 1;
    gv_ready_pct = 80;
    bank_refuse_pct = 5;
    st_hit_permille = 73;
    for (int n = 0; n < 3; n++) begin
      logic [31:0] value;
      int rise;
      feed_enable = 1'b1;
      wait_cycles($urandom_range(200, 400));

      // A gather that never ends, so the reset cuts it
      if (n == 1) begin
        feed_enable = 1'b0;
        add_gather(UNIFORM, random_base(), 2'd2, 32'hFFFF_FFFF, 0, 40);
        wait_cycles(100);
      end
      feed_enable = 1'b0;
      clk_reset_remaining = CLK_RESET_CYCLES;
      while (rst_n_seen !== 1'b0)
        @(sampled);

      // Ring answers during the clk reset
      fork
        begin
          logic [31:0] id_value;
          ring_read(REG_ID, id_value);
          ring_write(REG_SCRATCH, 32'h1234_0000 + n);
          ring_read(REG_SCRATCH, id_value);
        end
      join_none

      // Traffic on every input in the first cycle after the reset
      add_gather(UNIFORM, random_base(), 2'd1, 32'd200, 0);
      while (rst_n_seen !== 1'b1)
        @(sampled);
      rise = cycle;
      if (!cmd_valid || !idx_valid || st_valid != 2'b11 || bank_rsp_valid != 8'hFF)
        fail("bench: inputs not all active in the first cycle after rst_n");
      wait_cycles(CLK_RESET_GRACE + 2);
      if (cmd_ready_after_reset_cycle < 0 || cmd_ready_after_reset_cycle > rise + CLK_RESET_GRACE)
        fail($sformatf("cmd_ready not high within %0d cycles of rst_n rising in cycle %0d", CLK_RESET_GRACE, rise));
      wait_cycles(200);
      ring_read(REG_VECTORS, value);
    end
    feed_enable = 1'b1;
    wait_cycles(300);
    feed_enable = 1'b0;
    st_hit_permille = 0;
    wait_drain(4000, "reset_clk");
    bank_refuse_pct = 0;
    check_vectors_register("reset_clk");
    check_refetch_count("reset_clk");
  endtask

  // Ring packets sent without waiting, checked by the ring monitor
  bit ring_background;
  bit refetch_poll;

  always @(ring_sampled) begin
    if (refetch_poll && ring_rst_n && ring_send_queue.size() < 2) begin
      void'(ring_send(ring_packet(1'b0, REG_REFETCHES, 32'h0, 4'd0)));
    end else if (ring_background && ring_rst_n && ring_send_queue.size() < 2) begin
      logic [7:0] addr;
      addr = 8'(4 * $urandom_range(7));
      if ($urandom_range(3) == 0)
        void'(ring_send(ring_packet(1'b1, REG_SCRATCH, $urandom, 4'd0)));
      else
        void'(ring_send(ring_packet(1'b0, addr, 32'h0, 4'($urandom_range(1) ? 0 : $urandom_range(15)))));
      if ($urandom_range(1))
        ring_bubble();
    end
  end

  task automatic wait_cmd_ready(longint limit_ps, string what);
    while (!cmd_ready) begin
      @(sampled);
      if (now_ps() > limit_ps) begin
        fail($sformatf("%s: cmd_ready still low", what));
        return;
      end
    end
  endtask

  task automatic test_reset_ring();
    watchdog_cycles = 14000;
    feed_kind = UNIFORM;
    feed_scale_max = 2;
    feed_enable = 1'b1;
    gv_mode = 0;
    st_hit_permille = 73;
    wait_cycles(200);
    for (int n = 0; n < 4; n++) begin
      longint vectors_before;
      longint rise_ps;
      logic [31:0] value;
      bit clear_enable;
      clear_enable = n[0];
      ring_background = 1'b1;
      if (clear_enable) begin
        feed_enable = 1'b0;
        ring_background = 1'b0;
        ring_write(REG_CTRL, 32'h0);
        feed_enable = 1'b1;
        wait_cycles(700);
      end
      ring_background = 1'b1;
      wait_ring_cycles($urandom_range(3, 9));
      ring_background = 1'b0;
      vectors_before = vectors_total;
      ring_reset_remaining = RING_RESET_CYCLES;
      while (ring_rst_n_seen !== 1'b0)
        @(ring_sampled);

      // Reads in the first ring cycles after the reset
      void'(ring_send(ring_packet(1'b0, REG_ID, 32'h0, 4'd0)));
      void'(ring_send(ring_packet(1'b0, REG_CTRL, 32'h0, 4'd0)));
      void'(ring_send(ring_packet(1'b0, REG_SCRATCH, 32'h0, 4'd0)));
      void'(ring_send(ring_packet(1'b0, REG_VECTORS, 32'h0, 4'd2)));
      // Counter reads right after the reset, held to the 200 ns rule
      for (int read = 0; read < 6; read++)
        void'(ring_send(ring_packet(1'b0, read % 2 ? REG_VECTORS : REG_REFETCHES, 32'h0, 4'd0)));
      while (ring_rst_n_seen !== 1'b1)
        @(ring_sampled);
      rise_ps = now_ps();
      if (!clear_enable && vectors_total == vectors_before)
        fail("no vector transferred while ring_rst_n was low");
      if (clear_enable)
        wait_cmd_ready(rise_ps + 100000, "ENABLE not back in the clk domain 100 ns after ring_rst_n");
      wait_ring_cycles(8);
      ring_read(REG_CTRL, value);
      if (value != 32'h1)
        fail($sformatf("CTRL %08h after ring_rst_n", value));
      ring_read(REG_SCRATCH, value);
      if (value != 32'h0)
        fail($sformatf("SCRATCH %08h after ring_rst_n", value));
      ring_write(REG_SCRATCH, $urandom);
      wait_cycles(200);
    end
    ring_background = 1'b0;
    feed_enable = 1'b0;
    st_hit_permille = 0;
    wait_drain(4000, "reset_ring");
    check_vectors_register("reset_ring");
  endtask

  task automatic test_reset_both();
    watchdog_cycles = 30000;
    feed_kind = UNIFORM;
    feed_scale_max = 2;
    gv_mode = 1;
    gv_ready_pct = 70;
    st_hit_permille = 73;

    // Both resets together
    for (int n = 0; n < 2; n++) begin
      int rise;
      feed_enable = 1'b1;
      ring_background = 1'b1;
      wait_cycles($urandom_range(200, 400));
      feed_enable = 1'b0;
      ring_background = 1'b0;
      clk_reset_remaining = CLK_RESET_CYCLES;
      ring_reset_remaining = RING_RESET_CYCLES;
      while (rst_n_seen !== 1'b0)
        @(sampled);
      add_gather(UNIFORM, random_base(), 2'd1, 32'd100, 0);
      while (rst_n_seen !== 1'b1)
        @(sampled);
      rise = cycle;
      wait_cycles(CLK_RESET_GRACE + 2);
      if (cmd_ready_after_reset_cycle < 0 || cmd_ready_after_reset_cycle > rise + CLK_RESET_GRACE)
        fail($sformatf("cmd_ready not high within %0d cycles of rst_n rising in cycle %0d", CLK_RESET_GRACE, rise));
      while (ring_rst_n_seen !== 1'b1)
        @(ring_sampled);
      wait_ring_cycles(6);
    end

    // rst_n in each clk cycle of an ENABLE transfer
    for (int offset = 0; offset < 24; offset++) begin
      int sequence_number;
      bit enable;
      longint written_ps;
      longint check_ps;
      enable = offset[0];
      feed_enable = 1'b1;
      wait_cycles($urandom_range(10, 30));
      feed_enable = 1'b0;
      sequence_number = ring_send(ring_packet(1'b1, REG_CTRL, {31'h0, enable}, 4'd0));
      while (!ring_arrival_ps.exists(sequence_number))
        @(sampled);
      wait_cycles(offset);
      clk_reset_remaining = CLK_RESET_CYCLES;
      while (rst_n_seen !== 1'b0)
        @(sampled);
      while (rst_n_seen !== 1'b1)
        @(sampled);
      written_ps = ring_arrival_ps[sequence_number] + 20000;
      check_ps = now_ps() + longint'(period_ns * 1000.0) * (CLK_RESET_GRACE + 1);
      if (check_ps < written_ps + 100000)
        check_ps = written_ps + 100000;
      while (now_ps() < check_ps)
        @(sampled);
      wait_cycles(1);
      if (enable && !cmd_ready)
        fail($sformatf("cmd_ready low after rst_n %0d cycles into an ENABLE set", offset));
    end
    ring_write(REG_CTRL, 32'h1);

    // ring_rst_n in each ring cycle of an ENABLE clear and of the copies
    for (int offset = 0; offset < 6; offset++) begin
      int sequence_number;
      longint rise_ps;
      feed_kind = PERMUTATION;
      feed_enable = 1'b1;
      ring_background = 1'b1;
      wait_cycles($urandom_range(30, 60));
      ring_background = 1'b0;
      sequence_number = ring_send(ring_packet(1'b1, REG_CTRL, 32'h0, 4'd0));
      while (!ring_arrival_ps.exists(sequence_number))
        @(ring_sampled);
      wait_ring_cycles(offset);
      feed_enable = 1'b0;
      ring_reset_remaining = RING_RESET_CYCLES;
      while (ring_rst_n_seen !== 1'b0)
        @(ring_sampled);
      while (ring_rst_n_seen !== 1'b1)
        @(ring_sampled);
      rise_ps = now_ps();
      add_gather(UNIFORM, random_base(), 2'd0, 32'd16, 0);
      wait_cmd_ready(rise_ps + 100000 + longint'(period_ns * 1000.0) * 40,
                     $sformatf("ENABLE not back 100 ns after ring_rst_n %0d ring cycles into a clear", offset));
      wait_ring_cycles(6);
      ring_background = 1'b1;
      wait_ring_cycles(8);
    end
    ring_background = 1'b0;
    feed_enable = 1'b0;
    st_hit_permille = 0;
    wait_drain(4000, "reset_both");
    check_vectors_register("reset_both");

    // Both resets with test_mode high
    bypass_reset_case();
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] status;
    logic [47:0] result;
    bit answered;
    int last;
    watchdog_cycles = 30000;

    // Every register after reset
    ring_read(REG_ID, value);
    ring_read(REG_CTRL, value);
    ring_read(REG_SCRATCH, value);
    ring_read(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[16:8] !== 9'd0)
      fail($sformatf("STATUS %08h after reset", status));
    ring_read(REG_VECTORS, value);
    ring_read(REG_REFETCHES, value);
    ring_read(REG_STORE_HITS, value);
    ring_read(REG_BANK_REFUSALS, value);

    // Every register and a spread of other addresses, read and write, back to back
    for (int n = 0; n < 48; n++) begin
      logic [7:0] addr;
      addr = n < 32 ? 8'(n) : 8'($urandom_range(32, 255));
      void'(ring_send(ring_packet(1'b0, addr, $urandom, 4'd0)));
      last = ring_send(ring_packet(1'b1, addr, addr == REG_CTRL ? 32'h1 : $urandom, 4'd0));
    end
    ring_wait(last, result, answered);
    ring_write(REG_SCRATCH, 32'hA5A5_5A5A);
    ring_read(REG_SCRATCH, value);

    // Hop forwarding and responses passing through
    for (int n = 0; n < 100; n++) begin
      logic [47:0] packet;
      packet = {$urandom, $urandom};
      case ($urandom_range(3))
        0: packet[45] = 1'b1;
        1: begin
          packet[45] = 1'b0;
          if (packet[43:40] == 4'd0)
            packet[43:40] = 4'd1;
        end
        default: begin
          packet[47:45] = 3'b000;
          packet[43:40] = 4'd0;
          packet[39:32] = 8'(4 * $urandom_range(9));
        end
      endcase

      // CTRL is written with 1 only, so ENABLE stays set
      if (packet[45:44] == 2'b01 && packet[43:40] == 4'd0 && packet[39:32] == REG_CTRL)
        packet[31:0] = 32'h1;
      last = ring_send(packet);
      if ($urandom_range(3) == 0)
        ring_bubble();
    end
    ring_wait(last, result, answered);

    // ENABLE cleared with descriptors accepted
    feed_kind = UNIFORM;
    feed_scale_max = 2;
    feed_enable = 1'b1;
    bank_refuse_pct = 5;
    gv_mode = 1;
    gv_ready_pct = 80;
    wait_cycles(300);
    ring_write(REG_CTRL, 32'h0);
    ring_read(REG_CTRL, value);
    begin
      int waited;
      waited = 0;
      while (descriptor_vectors != 0 || inflight_vectors != 0) begin
        @(sampled);
        waited++;
        if (waited > 6000) begin
          fail("accepted descriptors did not finish with ENABLE clear");
          break;
        end
      end
    end
    wait_cycles(200);
    ring_read(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[16:8] !== 9'd0)
      fail($sformatf("STATUS %08h with ENABLE clear and every accepted descriptor finished", status));
    ring_read(REG_BANK_REFUSALS, value);
    ring_read(REG_VECTORS, value);
    ring_write(REG_CTRL, 32'h1);
    wait_cmd_ready(now_ps() + 1000000, "cmd_ready after ENABLE was set");
    wait_cycles(200);

    // Vectors in flight while gv_ready is low
    feed_enable = 1'b0;
    wait_drain(4000, "ring");
    bank_refuse_pct = 0;
    gv_mode = 2;
    add_gather(PERMUTATION, random_base(), 2'd2, 32'd160, 0);
    wait_bank_quiet(50, 2000, "ring status");
    wait_cycles(300);
    ring_read(REG_STATUS, status);
    if (status[0] !== 1'b0 || status[16:8] !== 9'd20)
      fail($sformatf("STATUS %08h with 20 vectors waiting for gv_ready", status));
    gv_mode = 0;
    wait_drain(1000, "ring");
    check_vectors_register("ring");
    check_idle_status("ring");
  endtask

  task automatic test_partial();
    int counts [] = '{0, 1, 7, 8, 9, 15, 16, 17, 0, 0, 3, 1003, 64, 0, 2, 6, 257};
    watchdog_cycles = 20000;

    // Back to back, every length
    foreach (counts[n])
      add_gather(UNIFORM, random_base(), 2'($urandom_range(3)), 32'(counts[n]), 0);
    wait_drain(3000, "partial lengths");

    // Index vectors ahead of their descriptors, behind descriptors of count 0
    for (int n = 0; n < 4; n++) begin
      hold_cmd = 1'b1;
      add_gather(UNIFORM, random_base(), 2'($urandom_range(3)), 32'd0, 0);
      add_gather(UNIFORM, random_base(), 2'($urandom_range(3)), 32'(1 + $urandom_range(40)), 0);
      add_gather(UNIFORM, random_base(), 2'($urandom_range(3)), 32'd0, 0);
      add_gather(PERMUTATION, random_base(), 2'd2, 32'(1 + $urandom_range(30)), 0);
      wait_cycles(40);
      if (idx_ready)
        fail("idx_ready high with no descriptor taken");
      hold_cmd = 1'b0;
      wait_drain(2000, "index vectors first");
    end

    // Gaps on every link
    cmd_gap_pct = 50;
    idx_gap_pct = 40;
    gv_mode = 1;
    gv_ready_pct = 50;
    for (int n = 0; n < 30; n++)
      add_gather(UNIFORM, random_base(), 2'($urandom_range(3)), 32'($urandom_range(0, 70)), 0);
    wait_drain(6000, "partial with gaps");
    cmd_gap_pct = 0;
    idx_gap_pct = 0;
    gv_mode = 0;
    paced_vid_case();
    check_vectors_register("partial");
  endtask

  task automatic test_model_cases();
    watchdog_cycles = 12000;
    late_report_case();
    transfer_drop_case();
    freed_way_case($urandom_range(7));
    dead_refetch_case();
    vid_reuse_case(0, 1'b1);
  endtask

  task automatic test_bank_phase();
    int periods [] = '{4, 6, 8, 12, 16};
    int group_periods [] = '{3, 4, 6, 8, 12, 16};
    watchdog_cycles = 40000;
    phase_longest = 0;
    phase_group_longest = 0;
    phase_group_late = 0;
    phase_group_cases = 0;
    phase_gather_longest = 0;
    phase_gather_late = 0;

    // Ready in even cycles, then in odd cycles
    bank_phase_case(PHASE_BANK, 2, 0);
    bank_phase_case(PHASE_BANK, 2, 1);

    // Longer periods, a slice for each phase in turn
    foreach (periods[n])
      for (int phase = 0; phase < periods[n]; phase++)
        bank_phase_case((PHASE_BANK + phase) % 8, periods[n], phase);
    note($sformatf("bank phase: longest wait from descriptor to transfer %0d cycles, limit %0d", phase_longest, PHASE_LIMIT));

    // Two and three elements waiting in one slice
    for (int elements = 2; elements <= 3; elements++) begin
      foreach (group_periods[n]) begin
        for (int phase = 0; phase < group_periods[n]; phase++) begin
          watchdog_cycles += elements * PHASE_LIMIT + 400;
          phase_group_cases++;
          bank_phase_case((GROUP_BANK + phase) % 8, group_periods[n], phase, elements);
        end
      end
    end
    note($sformatf("bank phase: two and three elements in one bank at periods 3 to 16, %0d of %0d cases late, longest wait %0d cycles, limit %0d per element",
                   phase_group_late, phase_group_cases, phase_group_longest, PHASE_LIMIT));

    // One store to a refused element
    bank_phase_store_group();
    watchdog_cycles += STORE_TRAFFIC_CYCLES + STORE_TRAFFIC_LIMIT + 4400;
    bank_phase_store_traffic();

    // Every bank ready in even cycles
    watchdog_cycles += PHASE_GATHERS * (PHASE_GATHER_LIMIT + 400);
    for (int n = 0; n < PHASE_GATHERS; n++)
      bank_phase_gather_case();
    note($sformatf("bank phase: %0d gathers with every bank ready in even cycles, %0d vectors late, longest vector %0d cycles after its index vector, limit %0d",
                   PHASE_GATHERS, phase_gather_late, phase_gather_longest, PHASE_GATHER_LIMIT));
  endtask

  task automatic test_store_after_transfer();
    logic [31:0] hits;
    int transfers;
    int stores;
    watchdog_cycles = 10000;
    feed_kind = UNIFORM;
    feed_scale_max = 2;
    bank_refuse_pct = 40;
    gv_ready_pct = 50;
    late_store_check = 1'b1;
    feed_enable = 1'b1;
    transfers = 0;
    stores = 0;

    // gv_ready low in 30 cycles of every 100, at random otherwise
    for (int n = 0; n < LATE_TRAFFIC_CYCLES; n++) begin
      gv_mode = n % 100 < 30 ? 2 : 1;
      @(sampled);
      while (late_transfers.size() > 0) begin
        vector_t vector;
        vector = late_transfers.pop_front();
        transfers++;
        if (feed_enable)
          stores += aim_after_transfer(vector, transfer_cycle[int'(vector.id)]);
      end
    end
    feed_enable = 1'b0;
    gv_mode = 0;
    wait_drain(4000, "store after transfer");
    wait_cycles(LATE_STORE_WINDOW + 2);
    bank_refuse_pct = 0;

    check_refetch_count("store after transfer");
    ring_read(REG_STORE_HITS, hits);
    note($sformatf("store after transfer: %0d stores after %0d transfers, gv_valid fell %0d times, STORE_HITS %0d",
                   stores, transfers, gv_falls, hits));
    if (stores < transfers / 2)
      fail($sformatf("bench: store after transfer: only %0d stores for %0d transfers", stores, transfers));
    if (hits != 0)
      fail($sformatf("STORE_HITS %0d after %0d stores, each to a word of a vector already transferred and of no element in flight",
                     hits, stores));
    late_store_check = 1'b0;

    // Store pairs to one slice after the transfer
    pair_stores = 0;
    watchdog_cycles += 6000;
    late_pair_sweep();
  endtask

  task automatic test_ring_reset_copies();
    logic [7:0]  burst_registers [3] = '{REG_VECTORS, REG_STATUS, REG_REFETCHES};
    logic [31:0] quiet_values [3];
    logic [47:0] result;
    bit          answered;
    int          burst [$];
    int          first_id;
    int          status_zero;
    int          status_idle;
    watchdog_cycles = 20000;

    // Reset values after power-up
    status_zero = 0;
    status_idle = 0;
    foreach (power_up_reads[n]) begin
      logic [7:0]  addr;
      logic [31:0] expected;
      addr = READ_ONLY_REGISTERS[n % $size(READ_ONLY_REGISTERS)];
      expected = addr == REG_ID ? ID_VALUE : 32'h0;
      ring_wait(power_up_reads[n], result, answered);
      if (!answered)
        continue;
      if (addr == REG_STATUS && result[31:0] == 32'h1)
        status_idle++;
      else if (result[31:0] != expected)
        fail($sformatf("register %02h read %08h after power-up, reset value %08h", addr, result[31:0], expected));
      else if (addr == REG_STATUS)
        status_zero++;
    end
    note($sformatf("ring reset copies: STATUS read %0d times as its reset value and %0d times as IDLE after power-up",
                   status_zero, status_idle));
    if (status_zero == 0)
      fail("bench: ring reset copies: no STATUS read after power-up came before the first copy");

    // 40 vectors with refetches, then 5 held by gv_ready
    gv_mode = 2;
    first_id = next_vector_id;
    add_gather(PERMUTATION, random_base(), 2'd2, 32'd320, 0);
    wait_taken(first_id + 39, 1000, "ring reset copies");
    wait_bank_quiet(20, 1000, "ring reset copies");
    for (int n = 0; n < 6; n++)
      schedule_store(cycle + 1 + n, 0, lane_address(expected_queue[7 * n], n));
    wait_cycles(30);
    gv_mode = 0;
    wait_drain(1000, "ring reset copies");
    gv_mode = 2;
    add_gather(PERMUTATION, random_base(), 2'd2, 32'd40, 0);
    wait_bank_quiet(20, 1000, "ring reset copies");
    wait_cycles(COPY_SETTLE_CYCLES);
    foreach (burst_registers[n])
      ring_read(burst_registers[n], quiet_values[n]);
    if (quiet_values[0] != 32'd40 || quiet_values[1][0] !== 1'b0 || quiet_values[1][16:8] != 9'd5 || int'(quiet_values[2]) != reload_low)
      fail($sformatf("ring reset copies: VECTORS %0d, STATUS %08h, REFETCHES %0d with 40 vectors transferred, 5 held and %0d refetches",
                     quiet_values[0], quiet_values[1], quiet_values[2], reload_low));
    wait_cycles(800);

    // Reads from the first ring cycle after ring_rst_n
    ring_reset_remaining = RING_RESET_CYCLES;
    while (ring_rst_n_seen !== 1'b0)
      @(ring_sampled);
    for (int n = 0; n < 3 * RING_BURST_ROUNDS; n++)
      burst.push_back(ring_send(ring_packet(1'b0, burst_registers[n % 3], 32'h0, 4'd0)));
    foreach (burst[n]) begin
      ring_wait(burst[n], result, answered);
      if (answered && result[31:0] != quiet_values[n % 3])
        fail($sformatf("register %02h read %08h in ring cycle %0d after ring_rst_n rose, %08h before the reset",
                       burst_registers[n % 3], result[31:0], n + 1, quiet_values[n % 3]));
    end
    gv_mode = 0;
    wait_drain(1000, "ring reset copies");

    // The same reset with vectors flowing, VECTORS read in every ring cycle
    feed_kind = UNIFORM;
    feed_scale_max = 2;
    feed_enable = 1'b1;
    gv_mode = 1;
    gv_ready_pct = 30;
    wait_cycles(300);
    for (int round = 0; round < 8; round++) begin
      burst.delete();
      ring_reset_remaining = RING_RESET_CYCLES;
      while (ring_rst_n_seen !== 1'b0)
        @(ring_sampled);
      for (int n = 0; n < VECTORS_BURST; n++)
        burst.push_back(ring_send(ring_packet(1'b0, REG_VECTORS, 32'h0, 4'd0)));
      ring_wait(burst[VECTORS_BURST - 1], result, answered);
      wait_ring_cycles($urandom_range(2, 9));
    end
    feed_enable = 1'b0;
    gv_mode = 0;
    wait_drain(4000, "ring reset copies");
    check_vectors_register("ring reset copies");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // A run executes the case of +test and then the case of +then, if given.
  // A second case starts from a drained block, quiet knobs and a clk reset,
  // which clears every counter that its checks read. One initial block per
  // case keeps each program in its own coroutine, which keeps the generated
  // C++ files small enough to compile in parallel.
  localparam string CASE_NAMES [15] = '{"workload", "peak", "hazard", "same_bank_stores", "backpressure", "stride_splat",
                                        "reset_clk", "reset_ring", "reset_both", "ring", "partial", "model_cases",
                                        "bank_phase", "store_after_transfer", "ring_reset_copies"};

  bit    tests_started;
  string current_case;
  int    case_turn;
  int    cases_ended;
  int    case_start_cycle;

  function automatic int case_number(string name);
    foreach (CASE_NAMES[n])
      if (CASE_NAMES[n] == name)
        return n;
    return -1;
  endfunction

  // The generated C++ of a wait expression that holds a string literal
  // does not compile, so the turn is compared as a number.
  task automatic wait_turn(string name);
    int number;
    number = case_number(name);
    wait (case_turn == number);
  endtask

  function automatic bit case_listed(string name);
    return test_name == name || then_name == name;
  endfunction

  task automatic end_case();
    wait_cycles(20);
    if (!drained())
      fail($sformatf("case %s ended with traffic left", current_case));
    cases_ended++;
  endtask

  task automatic start_next_case(string name);
    quiet_knobs();
    refetch_poll = 1'b0;
    ring_background = 1'b0;
    settle($sformatf("before case %s", name));
    clk_reset(CLK_RESET_CYCLES);
    wait_cycles(CLK_RESET_GRACE + 2);
    note($sformatf("case %s after rst_n", name));
  endtask

  initial begin
    string names [$];
    wait (tests_started);
    names.push_back(test_name);
    if (then_name != "")
      names.push_back(then_name);
    foreach (names[n]) begin
      if (case_number(names[n]) < 0) begin
        fail($sformatf("unknown test %s", names[n]));
        finish_run();
      end
    end
    foreach (names[n]) begin
      case_start_cycle = cycle;
      if (n > 0)
        start_next_case(names[n]);
      current_case = names[n];
      case_turn = case_number(names[n]);
      wait (cases_ended == n + 1);
    end
    finish_run();
  end

  initial begin
    wait_turn("workload");
    test_workload();
    end_case();
  end

  initial begin
    wait_turn("peak");
    test_peak();
    end_case();
  end

  initial begin
    wait_turn("hazard");
    test_hazard();
    end_case();
  end

  initial begin
    wait_turn("same_bank_stores");
    test_same_bank_stores();
    end_case();
  end

  initial begin
    wait_turn("backpressure");
    test_backpressure();
    end_case();
  end

  initial begin
    wait_turn("stride_splat");
    test_stride_splat();
    end_case();
  end

  initial begin
    wait_turn("reset_clk");
    test_reset_clk();
    end_case();
  end

  initial begin
    wait_turn("reset_ring");
    test_reset_ring();
    end_case();
  end

  initial begin
    wait_turn("reset_both");
    test_reset_both();
    end_case();
  end

  initial begin
    wait_turn("ring");
    test_ring();
    end_case();
  end

  initial begin
    wait_turn("partial");
    test_partial();
    end_case();
  end

  initial begin
    wait_turn("model_cases");
    test_model_cases();
    end_case();
  end

  initial begin
    wait_turn("bank_phase");
    test_bank_phase();
    end_case();
  end

  initial begin
    wait_turn("store_after_transfer");
    test_store_after_transfer();
    end_case();
  end

  initial begin
    wait_turn("ring_reset_copies");
    test_ring_reset_copies();
    end_case();
  end

  // ==========================================================================
  // Initial state and watchdog
  // ==========================================================================

  int watchdog_cycles;

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    next_rst_n = 1'b0;
    next_ring_rst_n = 1'b0;
    rst_n_seen = 1'b0;
    ring_rst_n_seen = 1'b0;
    clk_reset_remaining = 20;
    ring_reset_remaining = 5;
    armed_clk = 1'b0;
    armed_ring = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    idx_valid = 1'b0;
    idx_data = '0;
    gv_ready = 1'b0;
    st_valid = '0;
    st_addr = '0;
    st_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bank_junk = 1'b0;
    for (int k = 0; k < 8; k++) begin
      bank_hold_valid[k] = 1'b0;
      bank_hold_word[k] = '0;
      bank_hold_refusals[k] = 0;
      held_refusal_last[k] = -1;
      held_refusal_previous[k] = -1;
      held_refusal_count[k] = 0;
      bank_ready_period[k] = 0;
      bank_ready_phase[k] = 0;
      phase_requests[k] = 0;
      phase_residues[k] = '0;
    end
    late_store_check = 1'b0;
    gv_fall_forbidden = 1'b0;
    gv_period = 4;
    gv_phase = 0;
    quiet_knobs();
    st_quiet_after_reset = CLK_RESET_GRACE;
    last_rise_cycle = 0;
    next_vector_id = 0;
    inflight_vectors = 0;
    descriptor_vectors = 0;
    store_counter = 0;
    stores_aimed = 0;
    elements_taken = 0;
    elements_drawn = 0;
    aimed_pending = 0;
    last_store_cycle = -1000;
    clk_resets = 0;
    reset_active_outputs = '0;
    reset_active_last = 0;
    reset_transfers = 0;
    reset_low_cycles = 0;
    reset_ready_fall = -1;
    vectors_since_reset = 0;
    elements_since_reset = 0;
    accepts_since_reset = 0;
    refusals_since_reset = 0;
    stores_since_reset = 0;
    vectors_total = 0;
    elements_total = 0;
    gv_falls = 0;
    cmd_ready_after_reset_cycle = -1;
    previous_gv_valid = 1'b0;
    previous_gv_fire = 1'b0;
    previous_gv_data = '0;
    previous_gv_mask = '0;
    window_start = 1 << 30;
    window_end = 1 << 30;
    window_elements = 0;
    window_idx_starved = 0;
    cmd_presenting = 1'b0;
    idx_presenting = 1'b0;
    ring_stage[0] = '0;
    ring_stage[1] = '0;
    ring_driven_sequence = -1;
    ring_next_sequence = 0;
    ring_draw_count = '0;
    ring_rise_cycle = 0;
    ring_low_cycles = 0;
    ring_active_last = 0;
    ring_valid_fall = -1;
    ring_resets = 0;
    ring_packets_checked = 0;
    ring_reset_model();
    enable_change_ps = 0;
    ring_background = 1'b0;
    refetch_poll = 1'b0;
    tests_started = 1'b0;
    current_case = "";
    case_turn = -1;
    cases_ended = 0;
    power_up_pending = 1'b0;
    case_start_cycle = 0;
    watchdog_cycles = 60000;
    reload_low = 0;
    reload_high = 0;
    push_sample(vectors_history, 0);
    push_sample(refusals_history, 0);
    push_sample(stores_history, 0);
    push_sample(reload_low_history, 0);
    push_sample(reload_high_history, 0);
  end

  always @(sampled) begin
    if (cycle - case_start_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: case %s still going after %0d cycles", current_case, watchdog_cycles));
      finish_run();
    end
  end

  initial begin
    wait (armed_clk === 1'b1 && armed_ring === 1'b1);
    wait_ring_cycles(RING_RESET_GRACE + 1);
    wait_cycles(CLK_RESET_GRACE + 1);
    wait (!power_up_pending);
    tests_started = 1'b1;
  end

endmodule
