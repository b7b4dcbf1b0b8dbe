`timescale 1ns/1ps

module btree_tb;

  import btree_model::*;

  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CONTROL       = 12'h004;
  localparam bit [11:0] REG_LIMITS        = 12'h008;
  localparam bit [11:0] REG_COMMAND       = 12'h00C;
  localparam bit [11:0] REG_STATUS        = 12'h010;
  localparam bit [11:0] REG_ROOT_ADDR_LO  = 12'h020;
  localparam bit [11:0] REG_ROOT_ADDR_HI  = 12'h024;
  localparam bit [11:0] REG_ROOT_RKEY     = 12'h028;
  localparam bit [11:0] REG_ROOT_COMMIT   = 12'h02C;
  localparam bit [11:0] REG_LOOKUPS       = 12'h040;
  localparam bit [11:0] REG_COMPLETIONS   = 12'h044;
  localparam bit [11:0] REG_READS         = 12'h048;
  localparam bit [11:0] REG_CACHE_HITS    = 12'h04C;
  localparam bit [11:0] REG_RETRIES       = 12'h050;
  localparam bit [11:0] REG_SIBLING_STEPS = 12'h054;
  localparam bit [11:0] REG_RESTARTS      = 12'h058;
  localparam bit [11:0] REG_DROPPED_BEATS = 12'h05C;
  localparam bit [11:0] REG_FILLS         = 12'h060;
  localparam bit [11:0] REG_ERRORS        = 12'h064;
  localparam bit [11:0] REG_ROOT_TABLE    = 12'h100;

  localparam bit [31:0] ID_VALUE     = 32'h4254_5245;
  localparam bit [31:0] LIMITS_RESET = 32'h0000_2008;
  localparam int        RSP_CREDITS  = 8;
  localparam bit [63:0] KEY_MAX      = 64'hFFFF_FFFF_FFFF_FFFF;

  localparam int MODE_EXACT  = 0;
  localparam int MODE_SEQ    = 1;
  localparam int MODE_EITHER = 2;
  localparam int MODE_WRITER = 3;
  localparam int MODE_FIXED  = 4;
  localparam int MODE_CACHED = 5;

  // counters in register order from LOOKUPS
  localparam int C_LOOKUPS     = 0;
  localparam int C_COMPLETIONS = 1;
  localparam int C_READS       = 2;
  localparam int C_HITS        = 3;
  localparam int C_RETRIES     = 4;
  localparam int C_SIBLINGS    = 5;
  localparam int C_RESTARTS    = 6;
  localparam int C_DROPPED     = 7;
  localparam int C_FILLS       = 8;
  localparam int C_ERRORS      = 9;
  localparam int COUNTERS      = 10;

  // clocks, resets and pins

  real  core_period;
  real  fab_period;
  real  scan_period;
  wire  core_clk;
  wire  fab_clk;
  logic core_pin;
  logic fab_pin;
  logic scan_pin;
  logic test_mode;
  logic core_rst_n;
  logic fab_rst_n;

  wire  [33:0]  scan_out;
  wire          rdma_req_valid;
  logic         rdma_req_ready;
  wire  [127:0] rdma_req_data;
  logic         rdma_rsp_valid;
  logic [15:0]  rdma_rsp_tag;
  logic [1:0]   rdma_rsp_beat;
  logic         rdma_rsp_error;
  logic [511:0] rdma_rsp_data;
  wire          rdma_rsp_credit;
  wire          rdma_up;
  logic         qm_req_valid;
  wire          qm_req_ready;
  logic [127:0] qm_req_data;
  wire          qm_cpl_valid;
  logic         qm_cpl_ready;
  wire  [127:0] qm_cpl_data;
  wire          qm_up;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // inputs change a little after the edge; the dut's clocks pass a mux cell, so a change at the edge could race it
  real          drive_delay;
  logic         rdma_req_ready_next;
  logic         rdma_rsp_valid_next;
  logic [15:0]  rdma_rsp_tag_next;
  logic [1:0]   rdma_rsp_beat_next;
  logic         rdma_rsp_error_next;
  logic [511:0] rdma_rsp_data_next;
  logic         qm_req_valid_next;
  logic [127:0] qm_req_data_next;
  logic         qm_cpl_ready_next;

  always @(posedge core_clk) begin
    #(drive_delay);
    rdma_req_ready = rdma_req_ready_next;
    rdma_rsp_valid = rdma_rsp_valid_next;
    rdma_rsp_tag = rdma_rsp_tag_next;
    rdma_rsp_beat = rdma_rsp_beat_next;
    rdma_rsp_error = rdma_rsp_error_next;
    rdma_rsp_data = rdma_rsp_data_next;
    qm_req_valid = qm_req_valid_next;
    qm_req_data = qm_req_data_next;
    qm_cpl_ready = qm_cpl_ready_next;
  end

  btree_top dut (
    .core_clk        (core_pin),
    .core_rst_n      (core_rst_n),
    .fab_clk         (fab_pin),
    .fab_rst_n       (fab_rst_n),
    .scan_clk        (scan_pin),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (34'h0),
    .scan_out        (scan_out),
    .rdma_req_valid  (rdma_req_valid),
    .rdma_req_ready  (rdma_req_ready),
    .rdma_req_data   (rdma_req_data),
    .rdma_rsp_valid  (rdma_rsp_valid),
    .rdma_rsp_tag    (rdma_rsp_tag),
    .rdma_rsp_beat   (rdma_rsp_beat),
    .rdma_rsp_error  (rdma_rsp_error),
    .rdma_rsp_data   (rdma_rsp_data),
    .rdma_rsp_credit (rdma_rsp_credit),
    .rdma_up         (rdma_up),
    .qm_req_valid    (qm_req_valid),
    .qm_req_ready    (qm_req_ready),
    .qm_req_data     (qm_req_data),
    .qm_cpl_valid    (qm_cpl_valid),
    .qm_cpl_ready    (qm_cpl_ready),
    .qm_cpl_data     (qm_cpl_data),
    .qm_up           (qm_up),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata)
  );

  // run state

  string     test_name;
  int        seed;
  int        max_fails;
  bit        trace_reads;
  int        fail_count;
  longint    cycle;
  longint    fab_cycle;
  real       watchdog_ns;

  // random streams: 0 tests, 1 transport, 2 queue manager, 3 trees
  bit [63:0] rng [4];

  function automatic bit [31:0] rand32(int stream);
    bit [63:0] x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng[stream] = x;
    return x[63:32] ^ x[31:0];
  endfunction

  function automatic bit [63:0] rand64(int stream);
    return {rand32(stream), rand32(stream)};
  endfunction

  function automatic int urange(int stream, int low, int high);
    if (high <= low) return low;
    return low + int'(rand32(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return int'(rand32(stream) % 100) < percent;
  endfunction

  bit fail_stop = 1'b0;

  function automatic void fail(string message);
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    fail_count++;
    if (fail_count >= max_fails) fail_stop = 1'b1;
  endfunction

  always @(posedge fail_stop) begin
    $error("%s failed", test_name);
    $fatal(1, "stopped after %0d failures", fail_count);
  end

  function automatic string pick_word(bit condition, string when_true, string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic void note(string message);
    $display("[%s %0d] %s", test_name, cycle, message);
  endfunction

  // clocks

  // in capture both trees run on scan_clk, and the bench follows it on its own clocks
  bit func_stop = 1'b0;
  bit scan_run = 1'b0;
  bit capture = 1'b0;

  assign core_clk = capture ? scan_pin : core_pin;
  assign fab_clk = capture ? scan_pin : fab_pin;

  // a stopped clock stays low and restarts with a full low phase
  initial begin
    core_pin = 1'b0;
    #0.01;
    forever begin
      #(core_period / 2.0);
      if (!core_pin && func_stop) begin
        wait (!func_stop);
        #(core_period / 2.0);
      end
      core_pin = ~core_pin;
    end
  end

  initial begin
    fab_pin = 1'b0;
    #0.37;
    forever begin
      #(fab_period / 2.0);
      if (!fab_pin && func_stop) begin
        wait (!func_stop);
        #(fab_period / 2.0);
      end
      fab_pin = ~fab_pin;
    end
  end

  initial begin
    scan_pin = 1'b0;
    forever begin
      wait (scan_run);
      #(scan_period / 2.0);
      scan_pin = 1'b1;
      #(scan_period / 2.0);
      scan_pin = 1'b0;
    end
  end

  initial begin
    #0.001;
    #(watchdog_ns);
    fail($sformatf("watchdog expired at %0t", $realtime));
  end

  // reset monitors

  int     core_low_cycles;
  int     fab_low_cycles;
  bit     core_acted = 1'b0;
  bit     fab_acted = 1'b0;
  bit     core_live = 1'b0;
  longint core_release_cycle;
  bit     qm_up_seen;
  bit     rdma_up_seen;
  bit     rdma_up_previous;
  int     core_high_edges;
  int     core_last_low;
  bit     core_up_before;
  logic   qm_up_previous;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
    if (fab_rst_n === 1'b0) begin
      fab_low_cycles <= fab_low_cycles + 1;
      if (fab_low_cycles >= 3) fab_acted <= 1'b1;
    end else begin
      fab_low_cycles <= 0;
    end
  end

  // the transport

  typedef struct {
    bit [63:0] address;
    bit [31:0] rkey;
    longint    accept_cycle;
    longint    ready_cycle;
    longint    beat_cycle [4];
    int        next_beat;
    bit        held;
    bit        pinned;
    bit        urgent;
    bit [3:0]  error_mask;
    int        fault;
    bit        snap;
    node_t     image;
    int        gap;
  } read_t;

  typedef struct {
    bit [63:0] address;
    longint    accept_cycle;
    longint    last_cycle;
    bit        claimed;
  } error_read_t;

  typedef struct {
    bit [15:0]  tag;
    bit [1:0]   number;
    bit         error;
    bit [511:0] data;
  } stray_t;

  read_t       reads [int];
  int          engine_reads_seen [8];
  int          engine_reads_expected [8];
  int          slot_reads_seen [8][16];
  bit          order_log;
  int          pin_order [$];
  bit          tag_busy [128];
  int          tag_clear [$];
  longint      credit_usable [$];
  int          initial_grants;
  int          grant_window;
  bit          launched_1;
  bit          launched_2;
  int          reads_accepted;
  int          reads_total;
  int          beats_launched;
  int          latency_min;
  int          latency_max;
  int          turnaround_min;
  int          turnaround_max;
  int          req_ready_pct;
  int          beat_gap_pct;
  int          interleave;
  bit [7:0]    hold_mask;
  bit          snap_at_accept;
  bit          allow_unknown;
  int          torn_budget [bit [63:0]];
  bit [3:0]    error_plan [bit [63:0]][$];
  int          delay_after_error;
  error_read_t error_reads [$];
  stray_t      strays [$];
  int          script [$];
  bit          hold_address [bit [63:0]];
  bit          req_pending;
  bit [127:0]  req_pending_data;
  longint      req_first_valid;
  longint      beat3_cycle [int];
  int          loop_max;
  int          loop_count;
  int          loop_sum;
  bit          loop_measure;
  longint      window_start;
  longint      window_end;
  int          window_beats;

  function automatic int turnaround();
    return urange(1, turnaround_min, turnaround_max);
  endfunction

  function automatic void transport_drop();
    foreach (reads[t]) begin
      tag_busy[t] = 1'b0;
    end
    reads.delete();
    credit_usable.delete();
    for (int i = error_reads.size() - 1; i >= 0; i--) begin
      if (error_reads[i].last_cycle < 0) error_reads.delete(i);
    end
    strays.delete();
    script.delete();
    beat3_cycle.delete();
    initial_grants = 0;
  endfunction

  function automatic bit [511:0] beat_data(int tag, int number);
    node_t image;
    read_t r;
    r = reads[tag];
    image = r.snap ? r.image : read_node(r.address);
    if (r.fault == 1) image = set_word(image, 0, word(image, 0) | 64'h1);
    if (r.fault == 2) image = set_word(image, 31, word(image, 31) ^ 64'h2);
    if (r.error_mask[number]) return {rand64(1), rand64(1), rand64(1), rand64(1), rand64(1), rand64(1), rand64(1), rand64(1)};
    return beat(image, number);
  endfunction

  function automatic void accept_read(bit [127:0] data);
    read_t     r;
    bit [15:0] tag;
    int        key;
    tag = data[111:96];
    key = int'(tag[6:0]);
    if (tag[15:7] != 9'h0) fail($sformatf("read tag %h has bits 15:7 set", tag));
    if (data[127:112] != 16'd256) fail($sformatf("read length %0d, not 256", data[127:112]));
    if (tag_busy[key] || reads.exists(key)) fail($sformatf("tag %h already outstanding at the transport pins", tag));
    r.address = data[63:0];
    r.rkey = data[95:64];
    r.accept_cycle = cycle;
    r.ready_cycle = cycle + urange(1, latency_min, latency_max);
    for (int b = 0; b < 4; b++) r.beat_cycle[b] = -1;
    r.next_beat = 0;
    r.held = hold_mask[tag[6:4]] || hold_address.exists(data[63:0]);
    r.pinned = 1'b0;
    r.urgent = 1'b0;
    r.error_mask = 4'h0;
    r.fault = 0;
    r.snap = snap_at_accept || hold_address.exists(data[63:0]);
    r.image = read_node(r.address);
    r.gap = 0;
    if (!nodes.exists(r.address) && !allow_unknown) begin
      fail($sformatf("read of address %h, which holds no node", r.address));
    end
    if (node_rkey.exists(r.address) && node_rkey[r.address] != r.rkey) begin
      fail($sformatf("read of %h with remote key %h, expected %h", r.address, r.rkey, node_rkey[r.address]));
    end
    if (error_plan.exists(r.address) && error_plan[r.address].size() > 0) begin
      r.error_mask = error_plan[r.address].pop_front();
    end
    if (r.error_mask != 4'h0) begin
      error_reads.push_back('{address: r.address, accept_cycle: cycle, last_cycle: -1, claimed: 1'b0});
    end else if (torn_budget.exists(r.address) && torn_budget[r.address] > 0) begin
      torn_budget[r.address]--;
      r.fault = 1 + int'(rand32(1) % 2);
      expect_counter[C_RETRIES]++;
    end
    reads[key] = r;
    tag_busy[key] <= 1'b1;
    if (trace_reads) begin
      note($sformatf("read tag %h address %h level %0d fences %h %h sibling %h%s", tag, r.address, level(r.image),
                     word(r.image, 2), word(r.image, 3), word(r.image, 4), pick_word(r.fault != 0, " torn", "")));
    end
    reads_accepted++;
    reads_total++;
    engine_reads_seen[tag[6:4]]++;
    if (order_log) pin_order.push_back(key);
    slot_reads_seen[tag[6:4]][tag[3:0]]++;
    if (loop_measure && beat3_cycle.exists(key)) begin
      int loop;
      loop = int'(req_first_valid - beat3_cycle[key]);
      loop_count++;
      loop_sum += loop;
      if (loop > loop_max) loop_max = loop;
      note($sformatf("loop %0d cycles (tag %h)", loop, tag));
    end
  endfunction

  // beats of the oldest few ready reads interleave at random
  function automatic int pick_beat();
    int     candidates [$];
    longint ready [$];
    int     urgent [$];
    int     oldest;
    foreach (reads[t]) begin
      if (!reads[t].held && reads[t].next_beat < 4 && cycle >= reads[t].ready_cycle) begin
        if (reads[t].urgent) urgent.push_back(t);
        else begin
          candidates.push_back(t);
          ready.push_back(reads[t].ready_cycle);
        end
      end
    end
    if (urgent.size() > 0) return urgent[0];
    if (candidates.size() == 0) return -1;
    if (candidates.size() > interleave) begin
      for (int i = 0; i < interleave; i++) begin
        oldest = i;
        for (int j = i + 1; j < candidates.size(); j++) begin
          if (ready[j] < ready[oldest]) oldest = j;
        end
        if (oldest != i) begin
          int     tag;
          longint time_ready;
          tag = candidates[i];
          candidates[i] = candidates[oldest];
          candidates[oldest] = tag;
          time_ready = ready[i];
          ready[i] = ready[oldest];
          ready[oldest] = time_ready;
        end
      end
      return candidates[urange(1, 0, interleave - 1)];
    end
    return candidates[urange(1, 0, candidates.size() - 1)];
  endfunction

  function automatic void transport_step();
    bit     up;
    bit     credit;
    bit     launched;
    int     tag;
    int     number;

    up = (rdma_up === 1'b1) && core_live;
    credit = (rdma_rsp_credit === 1'b1) && core_live;
    launched = 1'b0;

    // eight grants, one a cycle, from the cycle after rdma_up rises
    if (grant_window > 0) begin
      if (!credit) fail($sformatf("no credit %0d cycles after rdma_up rose", 9 - grant_window));
      grant_window--;
    end
    if (core_live && up && !rdma_up_previous) grant_window = RSP_CREDITS;

    // credits are due two edges after each beat
    if (core_live) begin
      if (credit && !up) fail("rdma_rsp_credit while rdma_up is low");
      if (up && rdma_up_previous) begin
        if (launched_2 && !credit) fail("no credit returned two cycles after a beat");
        if (credit && !launched_2) begin
          initial_grants++;
          if (initial_grants > RSP_CREDITS) fail($sformatf("credit %0d granted beyond the %0d after reset", initial_grants, RSP_CREDITS));
        end
      end else if (credit && up) begin
        initial_grants++;
      end
    end
    if (up && credit) credit_usable.push_back(cycle + turnaround());
    if (!up) begin
      if (reads.size() > 0 || credit_usable.size() > 0) transport_drop();
      initial_grants = 0;
    end

    foreach (tag_clear[i]) tag_busy[tag_clear[i]] <= 1'b0;
    tag_clear.delete();

    // request side
    if (rdma_req_valid === 1'b1 && !req_pending) begin
      req_first_valid = cycle;
    end
    if (core_live && rdma_req_valid === 1'b1 && req_pending && rdma_req_data !== req_pending_data) begin
      fail($sformatf("rdma_req_data changed while valid and not ready: %h -> %h", req_pending_data, rdma_req_data));
    end
    if (core_live && rdma_req_valid !== 1'b1 && req_pending && core_rst_n === 1'b1) begin
      fail("rdma_req_valid dropped before the transfer");
    end
    req_pending = 1'b0;
    if (core_live && rdma_req_valid === 1'b1 && rdma_req_ready === 1'b1 && up) begin
      accept_read(rdma_req_data);
    end else if (rdma_req_valid === 1'b1) begin
      req_pending = 1'b1;
      req_pending_data = rdma_req_data;
    end

    // response side
    rdma_rsp_valid_next = 1'b0;
    rdma_rsp_error_next = 1'b0;
    if (up && credit_usable.size() > 0 && credit_usable[0] <= cycle) begin
      if (strays.size() > 0) begin
        stray_t s;
        s = strays.pop_front();
        rdma_rsp_valid_next = 1'b1;
        rdma_rsp_tag_next = s.tag;
        rdma_rsp_beat_next = s.number;
        rdma_rsp_error_next = s.error;
        rdma_rsp_data_next = s.data;
        void'(credit_usable.pop_front());
        launched = 1'b1;
      end else if (script.size() > 0 || !chance(1, beat_gap_pct)) begin
        tag = -1;
        if (script.size() > 0) begin
          if (reads.exists(script[0]) && reads[script[0]].next_beat < 4) tag = script.pop_front();
        end else begin
          tag = pick_beat();
        end
        if (tag >= 0) begin
          number = reads[tag].next_beat;
          rdma_rsp_valid_next = 1'b1;
          rdma_rsp_tag_next = 16'(tag);
          rdma_rsp_beat_next = 2'(number);
          rdma_rsp_error_next = reads[tag].error_mask[number];
          rdma_rsp_data_next = beat_data(tag, number);
          void'(credit_usable.pop_front());
          launched = 1'b1;
          reads[tag].beat_cycle[number] = cycle;
          reads[tag].next_beat = number + 1;
          if (number == 0 && reads[tag].error_mask != 4'h0 && delay_after_error > 0) begin
            reads[tag].ready_cycle = cycle + delay_after_error;
          end
          if (number == 3) begin
            if (reads[tag].error_mask != 4'h0) begin
              foreach (error_reads[i]) begin
                if (error_reads[i].address == reads[tag].address && error_reads[i].accept_cycle == reads[tag].accept_cycle) begin
                  error_reads[i].last_cycle = cycle;
                end
              end
            end
            beat3_cycle[tag] = cycle + 1;
            reads.delete(tag);
            tag_clear.push_back(tag);
          end
          if (cycle >= window_start && cycle < window_end) window_beats++;
        end
      end
    end
    if (launched) beats_launched++;
    launched_2 = launched_1;
    launched_1 = launched;
    rdma_up_previous = up;

    if (!up) rdma_req_ready_next = 1'b0;
    else rdma_req_ready_next = chance(1, req_ready_pct);
  endfunction

  always @(posedge core_clk) begin
    transport_step();
  end

  // lookups and the queue manager

  class lookup_c;
    bit [63:0] key;
    bit [2:0]  tree;
    bit [15:0] id;
    bit [44:0] reserved;
    int        mode;
    result_t   expect_result;
    result_t   other_result;
    int        nodes_slack;
    bit        check_reads;
    bit        allow_error;
    longint    accept_cycle;
    longint    done_cycle;
    bit        accepted;
    bit        done;
    bit [127:0] record;
    int        reads_at_accept;
    int        reads_during;
    bit [63:0] root;
    bit        root_valid;
    int        engine;
    bit        parked;
    bit        other_at_completion;
    string     label;
  endclass

  lookup_c   qm_queue [$];
  lookup_c   pending [bit [15:0]];
  bit        dropped_ids [bit [15:0]];
  bit [15:0] next_id;
  int        parked_outstanding;
  bit        qm_offering;
  int        qm_gap_pct;
  int        cpl_ready_pct;
  int        cpl_ready_every;
  bit        cpl_order_log;
  int        cpl_order [$];
  int        cpl_count;
  int        status_count [8];
  int        nodes_total;

  // software view of the registers
  bit [63:0] root_address [8];
  bit [31:0] root_rkey [8];
  bit        root_valid [8];
  int        retry_limit;
  int        step_limit;
  bit        cache_on;
  int        expect_counter [COUNTERS];
  bit        counters_exact;
  bit        steps_exact;

  // the appending writer's keys
  longint    write_start [bit [63:0]];
  longint    write_visible [bit [63:0]];
  bit [63:0] write_value [bit [63:0]];
  bit [2:0]  writer_tree;
  bit [63:0] initial_value [bit [63:0]];

  function automatic lookup_c make_lookup(bit [63:0] key, bit [2:0] tree, int mode);
    lookup_c l;
    l = new();
    l.key = key;
    l.tree = tree;
    l.mode = mode;
    l.reserved = {rand32(2), rand32(2)};
    l.nodes_slack = 0;
    l.check_reads = 1'b0;
    l.allow_error = 1'b0;
    l.accepted = 1'b0;
    l.done = 1'b0;
    l.engine = -1;
    l.parked = 1'b0;
    l.other_at_completion = 1'b0;
    l.label = "";
    return l;
  endfunction

  function automatic void accept_lookup(lookup_c l);
    l.accept_cycle = cycle;
    l.accepted = 1'b1;
    l.reads_at_accept = reads_accepted;
    l.root = root_address[l.tree];
    l.root_valid = root_valid[l.tree];
    if (l.mode == MODE_EXACT || l.mode == MODE_EITHER) begin
      if (!l.root_valid) begin
        l.expect_result.status = NO_TREE;
        l.expect_result.value = 64'h0;
        l.expect_result.count = 0;
      end else begin
        l.expect_result = lookup(l.root, l.key, retry_limit, step_limit);
      end
    end
    if (pending.exists(l.id)) fail($sformatf("bench reused request ID %h", l.id));
    pending[l.id] = l;
    if (l.parked) parked_outstanding++;
    expect_counter[C_LOOKUPS]++;
  endfunction

  function automatic void qm_step();
    if (qm_offering && qm_req_ready === 1'b1 && core_rst_n === 1'b1) begin
      lookup_c l;
      l = qm_queue.pop_front();
      accept_lookup(l);
      qm_offering = 1'b0;
    end
    if (!qm_offering && qm_queue.size() > 0 && !chance(2, qm_gap_pct)) begin
      lookup_c l;
      l = qm_queue[0];
      l.id = next_id;
      next_id++;
      qm_offering = 1'b1;
      qm_req_data_next = {l.reserved, l.tree, l.id, l.key};
    end
    qm_req_valid_next = qm_offering;
  endfunction

  function automatic bit writer_outcome_ok(lookup_c l, bit [3:0] status, bit [63:0] value);
    bit found;
    found = (status == FOUND);
    if (status != FOUND && status != NOT_FOUND) return 1'b0;
    if (initial_value.exists(l.key)) return found && value == initial_value[l.key];
    if (!write_start.exists(l.key)) return !found && value == 64'h0;
    if (found && value != write_value[l.key]) return 1'b0;
    if (!found && value != 64'h0) return 1'b0;
    if (write_visible.exists(l.key) && write_visible[l.key] + 2 <= l.accept_cycle) return found;
    if (!write_visible.exists(l.key) || write_visible[l.key] > l.done_cycle) return !found;
    return 1'b1;
  endfunction

  function automatic bit claim_error(lookup_c l);
    foreach (error_reads[i]) begin
      if (!error_reads[i].claimed && error_reads[i].last_cycle >= 0 && error_reads[i].accept_cycle >= l.accept_cycle &&
          error_reads[i].last_cycle < l.done_cycle && on_path(l.root, l.key, error_reads[i].address, step_limit)) begin
        error_reads[i].claimed = 1'b1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_completion(bit [127:0] record);
    lookup_c   l;
    bit [15:0] id;
    bit [3:0]  status;
    bit [63:0] value;
    bit [2:0]  tree;
    int        count;
    int        engine;
    string     what;

    id = record[79:64];
    status = record[83:80];
    value = record[63:0];
    tree = record[86:84];
    count = int'(record[95:88]);
    engine = int'(record[98:96]);
    if (record[87] !== 1'b0 || record[127:99] !== 29'h0) fail($sformatf("completion %h has reserved bits set", record));
    if (!pending.exists(id)) begin
      if (dropped_ids.exists(id)) fail($sformatf("completion for request ID %h dropped by a core reset", id));
      else fail($sformatf("completion for request ID %h, which is not outstanding", id));
      return;
    end
    l = pending[id];
    pending.delete(id);
    if (l.parked) parked_outstanding--;
    l.done = 1'b1;
    l.done_cycle = cycle;
    l.record = record;
    l.engine = engine;
    l.reads_during = reads_accepted - l.reads_at_accept;
    if (cpl_order_log) cpl_order.push_back(engine);
    cpl_count++;
    expect_counter[C_COMPLETIONS]++;
    if (status >= READ_ERROR && status <= STEP_LIMIT) expect_counter[C_ERRORS]++;

    // a torn read counts as a re-read when it is taken, except the one that ends a lookup at the retry limit
    if (status == RETRY_LIMIT && !(l.mode == MODE_EXACT && l.expect_result.status == RETRY_LIMIT)) expect_counter[C_RETRIES]--;
    if (l.mode == MODE_EXACT && l.root_valid && status == l.expect_result.status) begin
      expect_counter[C_RETRIES] += l.expect_result.retries;
      expect_counter[C_SIBLINGS] += l.expect_result.siblings;
      expect_counter[C_RESTARTS] += l.expect_result.restarts + l.expect_result.bypass_restarts;
    end
    if (status < 8) status_count[status]++;
    nodes_total += count;
    what = $sformatf("request %h key %h tree %0d: status %0d value %h nodes %0d engine %0d",
                     id, l.key, l.tree, status, value, count, engine);
    if (l.label != "") what = {l.label, ", ", what};
    if (trace_reads) note($sformatf("completion %s", what));
    if (tree != l.tree) fail($sformatf("%s; tree field %0d", what, tree));
    if (status != FOUND && value != 64'h0) fail($sformatf("%s; value not 0 for a status other than FOUND", what));

    if (l.mode == MODE_SEQ || l.mode == MODE_CACHED) begin
      if (!l.root_valid) begin
        l.expect_result.status = NO_TREE;
        l.expect_result.value = 64'h0;
        l.expect_result.count = 0;
        l.expect_result.reads = 0;
        l.expect_result.hits = 0;
        l.expect_result.fills = 0;
      end else begin
        l.expect_result = lookup(l.root, l.key, retry_limit, step_limit, engine, l.tree);
      end
      expect_counter[C_HITS] += l.expect_result.hits;
      expect_counter[C_FILLS] += l.expect_result.fills;
      expect_counter[C_RETRIES] += l.expect_result.retries;
      expect_counter[C_SIBLINGS] += l.expect_result.siblings;
      expect_counter[C_RESTARTS] += l.expect_result.restarts + l.expect_result.bypass_restarts;
      engine_reads_expected[engine] += l.expect_result.reads;
      if (l.mode == MODE_SEQ && l.reads_during != l.expect_result.reads) begin
        fail($sformatf("%s; %0d transport reads, expected %0d (cache hits expected %0d)", what, l.reads_during,
                       l.expect_result.reads, l.expect_result.hits));
      end
    end

    if (status == READ_ERROR && (l.allow_error || l.expect_result.status == READ_ERROR)) begin
      if (claim_error(l)) begin
        if (l.expect_result.status == READ_ERROR && count != l.expect_result.count) begin
          fail($sformatf("%s; expected nodes %0d", what, l.expect_result.count));
        end
        return;
      end
      fail($sformatf("%s; no read with an error lies on its path between its acceptance and completion", what));
      return;
    end

    if (l.mode == MODE_WRITER) begin
      if (!writer_outcome_ok(l, status, value)) begin
        fail($sformatf("%s; writer key inserted at %0d, visible at %0d, lookup accepted at %0d", what,
                       write_start.exists(l.key) ? write_start[l.key] : -1,
                       write_visible.exists(l.key) ? write_visible[l.key] : -1, l.accept_cycle));
      end
      return;
    end

    if (l.mode == MODE_EITHER) begin
      if (l.other_at_completion) l.other_result = lookup(l.root, l.key, retry_limit, step_limit);
      if (!((status == l.expect_result.status && (status > NO_TREE || value == l.expect_result.value)) ||
            (status == l.other_result.status && (status > NO_TREE || value == l.other_result.value)))) begin
        fail($sformatf("%s; expected status %0d value %h or status %0d value %h", what, l.expect_result.status,
                       l.expect_result.value, l.other_result.status, l.other_result.value));
      end
      return;
    end

    if (status != l.expect_result.status) begin
      fail($sformatf("%s; expected status %0d value %h nodes %0d", what, l.expect_result.status,
                     l.expect_result.value, l.expect_result.count));
      return;
    end
    if ((status == FOUND || status == NOT_FOUND || status == NO_TREE) && value != l.expect_result.value) begin
      fail($sformatf("%s; expected value %h", what, l.expect_result.value));
    end
    if (count < l.expect_result.count || count > l.expect_result.count + l.nodes_slack) begin
      fail($sformatf("%s; expected nodes %0d to %0d", what, l.expect_result.count, l.expect_result.count + l.nodes_slack));
    end
    if (status == NO_TREE && engine != 0) fail($sformatf("%s; NO_TREE completion names engine %0d", what, engine));
  endfunction

  bit        cpl_pending;
  bit [127:0] cpl_pending_data;

  function automatic void cpl_step();
    if (core_live && qm_cpl_valid === 1'b1 && cpl_pending && qm_cpl_data !== cpl_pending_data) begin
      fail($sformatf("qm_cpl_data changed while valid and not ready: %h -> %h", cpl_pending_data, qm_cpl_data));
    end
    if (core_live && qm_cpl_valid !== 1'b1 && cpl_pending && core_rst_n === 1'b1) begin
      fail("qm_cpl_valid dropped before the transfer");
    end
    cpl_pending = 1'b0;
    if (core_live && qm_cpl_valid === 1'b1) begin
      if ($isunknown(qm_cpl_data)) fail($sformatf("qm_cpl_data has unknown bits: %h", qm_cpl_data));
      if (qm_cpl_ready === 1'b1) begin
        check_completion(qm_cpl_data);
      end else begin
        cpl_pending = 1'b1;
        cpl_pending_data = qm_cpl_data;
      end
    end
    if (cpl_ready_every > 0) qm_cpl_ready_next = (cycle % cpl_ready_every) == 0;
    else qm_cpl_ready_next = chance(2, cpl_ready_pct);
  endfunction

  // core-side checks after reset has acted

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_cycles <= core_low_cycles + 1;
      if (core_low_cycles == 9) begin
        core_acted <= 1'b1;
        core_live <= 1'b0;
        foreach (pending[id]) dropped_ids[id] = 1'b1;
        pending.delete();
        qm_up_seen <= 1'b0;
        rdma_up_seen <= 1'b0;
      end
      if (core_low_cycles >= 6) begin
        if (rdma_up !== 1'b0) fail($sformatf("rdma_up is %b in core reset", rdma_up));
        if (qm_up !== 1'b0) fail($sformatf("qm_up is %b in core reset", qm_up));
        if (qm_req_ready !== 1'b0) fail($sformatf("qm_req_ready is %b in core reset", qm_req_ready));
        if (rdma_req_valid !== 1'b0) fail($sformatf("rdma_req_valid is %b in core reset", rdma_req_valid));
        if (qm_cpl_valid !== 1'b0) fail($sformatf("qm_cpl_valid is %b in core reset", qm_cpl_valid));
        if (rdma_rsp_credit !== 1'b0) fail($sformatf("rdma_rsp_credit is %b in core reset", rdma_rsp_credit));
      end
    end else begin
      if (core_low_cycles > 0) begin
        core_release_cycle <= cycle;
        core_last_low <= core_low_cycles;
      end
      core_low_cycles <= 0;
      if (core_acted && !core_live) core_live <= 1'b1;
    end

    // qm_up and rdma_up change at the 5th or 6th edge after the pin
    if (core_rst_n === 1'b1) core_high_edges <= core_high_edges + 1;
    else core_high_edges <= 0;
    if (core_acted && core_rst_n === 1'b1 && core_last_low >= 8 && core_low_cycles == 0) begin
      if (core_high_edges <= 4 && (qm_up !== 1'b0 || rdma_up !== 1'b0)) begin
        fail($sformatf("qm_up %b rdma_up %b at edge %0d after core_rst_n rose", qm_up, rdma_up, core_high_edges + 1));
      end
      if (core_high_edges >= 6 && core_high_edges < 40 && (qm_up !== 1'b1 || rdma_up !== 1'b1)) begin
        fail($sformatf("qm_up %b rdma_up %b at edge %0d after core_rst_n rose", qm_up, rdma_up, core_high_edges + 1));
      end
    end
    if (core_rst_n === 1'b0 && core_low_cycles <= 3 && core_up_before && (qm_up !== 1'b1 || rdma_up !== 1'b1)) begin
      fail($sformatf("qm_up %b rdma_up %b at edge %0d after core_rst_n fell", qm_up, rdma_up, core_low_cycles + 1));
    end
    if (core_rst_n === 1'b1) core_up_before <= (qm_up === 1'b1 && rdma_up === 1'b1);
    if (core_live && qm_req_ready === 1'b1 && qm_up_previous !== 1'b1) fail("qm_req_ready in the cycle that qm_up rose");
    qm_up_previous <= qm_up;

    if (core_acted) begin
      if ($isunknown({rdma_req_valid, rdma_rsp_credit, rdma_up, qm_req_ready, qm_cpl_valid, qm_up})) begin
        fail($sformatf("unknown control output: req_valid %b credit %b rdma_up %b qm_req_ready %b cpl_valid %b qm_up %b",
                       rdma_req_valid, rdma_rsp_credit, rdma_up, qm_req_ready, qm_cpl_valid, qm_up));
      end
      if (rdma_req_valid === 1'b1 && $isunknown(rdma_req_data)) fail($sformatf("rdma_req_data unknown: %h", rdma_req_data));
    end
    if (core_live && core_rst_n === 1'b1) begin
      if (qm_req_ready === 1'b1 && qm_up !== 1'b1) fail("qm_req_ready while qm_up is low");
      if (rdma_req_valid === 1'b1 && rdma_up !== 1'b1) fail("rdma_req_valid while rdma_up is low");
      if (qm_up === 1'b1) qm_up_seen <= 1'b1;
      if (rdma_up === 1'b1) rdma_up_seen <= 1'b1;
      if (qm_up_seen && qm_up !== 1'b1) fail("qm_up fell without a core reset");
      if (rdma_up_seen && rdma_up !== 1'b1) fail("rdma_up fell without a core reset");
      if (cycle - core_release_cycle > 12 && (qm_up !== 1'b1 || rdma_up !== 1'b1)) begin
        fail($sformatf("qm_up %b rdma_up %b twelve cycles after the core reset ended", qm_up, rdma_up));
      end
    end
    qm_step();
    cpl_step();
  end

  // a transfer at the pins is taken once and its tag is free
  tag_unique: assert property (@(posedge core_clk) disable iff (!core_live || core_rst_n !== 1'b1)
    (rdma_req_valid && rdma_req_ready) |-> !tag_busy[rdma_req_data[102:96]])
    else fail($sformatf("assertion: tag %h taken while outstanding", rdma_req_data[111:96]));

  req_stable: assert property (@(posedge core_clk) disable iff (!core_live || core_rst_n !== 1'b1)
    (rdma_req_valid && !rdma_req_ready) |=> (rdma_req_valid && $stable(rdma_req_data)))
    else fail("assertion: rdma_req changed while valid and not ready");

  cpl_stable: assert property (@(posedge core_clk) disable iff (!core_live || core_rst_n !== 1'b1)
    (qm_cpl_valid && !qm_cpl_ready) |=> (qm_cpl_valid && $stable(qm_cpl_data)))
    else fail("assertion: qm_cpl changed while valid and not ready");

  // AHB-Lite master on fab_clk

  int ahb_timeout;
  bit ahb_trace;
  bit ahb_aborted;

  always @(posedge fab_clk) begin
    if (fab_acted && fab_rst_n === 1'b1) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) fail($sformatf("unknown AHB response: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
    if (fab_rst_n === 1'b0 && fab_low_cycles >= 5 && ahb_hreadyout !== 1'b1) begin
      fail($sformatf("hreadyout is %b in fab reset", ahb_hreadyout));
    end
  end

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
  endtask

  // one process drives the bus; tests hand it one transfer at a time
  bit        ahb_go = 1'b0;
  bit        ahb_active = 1'b0;
  bit        ahb_cmd_write;
  bit [31:0] ahb_cmd_address;
  bit [31:0] ahb_cmd_wdata;
  bit [2:0]  ahb_cmd_size;
  bit [1:0]  ahb_cmd_trans;
  bit [2:0]  ahb_cmd_burst;
  bit        ahb_cmd_at_once = 1'b0;
  longint    ahb_address_edge;
  bit [31:0] ahb_result_data;
  bit        ahb_result_error;
  int        ahb_result_waits;

  // a second transfer whose address phase overlaps the first one's data phase
  bit        ahb_next_valid = 1'b0;
  bit        ahb_next_write;
  bit [31:0] ahb_next_address;
  bit [31:0] ahb_next_wdata;
  bit [31:0] ahb_next_data;
  bit        ahb_next_error;

  initial begin
    bit error_first;
    ahb_go = 1'b0;
    ahb_active = 1'b0;
    ahb_cmd_at_once = 1'b0;
    forever begin
      wait (ahb_go);
      ahb_go = 1'b0;
      ahb_aborted = 1'b0;
      ahb_result_error = 1'b0;
      ahb_result_data = 32'h0;
      if (!ahb_cmd_at_once) begin
        @(posedge fab_clk);
        #(drive_delay);
      end
      ahb_cmd_at_once = 1'b0;
      ahb_hsel = 1'b1;
      ahb_haddr = ahb_cmd_address;
      ahb_htrans = ahb_cmd_trans;
      ahb_hwrite = ahb_cmd_write;
      ahb_hsize = ahb_cmd_size;
      ahb_hburst = ahb_cmd_burst;
      ahb_hprot = 4'b0011;
      ahb_result_waits = 0;
      do begin
        @(posedge fab_clk);
        if (fab_rst_n !== 1'b1) begin
          ahb_aborted = 1'b1;
          break;
        end
        ahb_result_waits++;
        if (ahb_result_waits > ahb_timeout) begin
          fail($sformatf("AHB address phase at %h not taken", ahb_cmd_address));
          break;
        end
      end while (ahb_hready !== 1'b1);
      ahb_address_edge = fab_cycle;
      // an accepted address phase gets its write data even when a fab reset has begun
      for (int stage = 0; stage < 2; stage++) begin
        #(drive_delay);
        if (stage == 0 && ahb_next_valid) begin
          ahb_hsel = 1'b1;
          ahb_haddr = ahb_next_address;
          ahb_htrans = 2'b10;
          ahb_hwrite = ahb_next_write;
          ahb_hsize = 3'd2;
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'b0;
        end
        ahb_hwdata = (stage == 0) ? ahb_cmd_wdata : ahb_next_wdata;
        ahb_result_waits = 0;
        error_first = 1'b0;
        if (stage == 1) begin
          ahb_next_data = ahb_result_data;
          ahb_next_error = ahb_result_error;
          ahb_cmd_address = ahb_next_address;
          ahb_cmd_write = ahb_next_write;
          ahb_cmd_wdata = ahb_next_wdata;
        end
        if (ahb_aborted) break;
        while (!ahb_aborted) begin
          @(posedge fab_clk);
          if (fab_rst_n !== 1'b1) begin
            ahb_aborted = 1'b1;
            break;
          end
          if (ahb_hreadyout === 1'b1) begin
            if (ahb_result_waits >= 16 && core_live && core_low_cycles == 0 && core_rst_n === 1'b1 && cycle - core_release_cycle > 40) begin
              fail($sformatf("AHB access at %h took %0d fab_clk cycles", ahb_cmd_address, ahb_result_waits + 1));
            end
            ahb_result_error = (ahb_hresp === 1'b1);
            ahb_result_data = ahb_hrdata;
            if (ahb_result_error && !error_first) fail($sformatf("one-cycle AHB ERROR response at %h", ahb_cmd_address));
            if (!ahb_result_error && error_first) fail($sformatf("AHB ERROR response at %h not completed with hresp high", ahb_cmd_address));
            if (!ahb_result_error && !ahb_cmd_write && $isunknown(ahb_hrdata)) fail($sformatf("hrdata unknown at %h: %h", ahb_cmd_address, ahb_hrdata));
            break;
          end
          if ($isunknown(ahb_hreadyout)) fail("hreadyout unknown in a data phase");
          error_first = (ahb_hresp === 1'b1);
          ahb_result_waits++;
          if (ahb_result_waits > ahb_timeout) begin
            fail($sformatf("AHB data phase at %h did not end", ahb_cmd_address));
            ahb_result_error = 1'b1;
            break;
          end
        end
        if (!ahb_next_valid) break;
      end

      // the second transfer's results go back through the next fields
      if (ahb_next_valid) begin
        bit [31:0] first_data;
        bit        first_error;
        first_data = ahb_next_data;
        first_error = ahb_next_error;
        ahb_next_data = ahb_result_data;
        ahb_next_error = ahb_result_error;
        ahb_result_data = first_data;
        ahb_result_error = first_error;
        ahb_next_valid = 1'b0;
      end
      if (ahb_aborted) begin
        ahb_result_error = 1'b1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      if (ahb_trace) begin
        string kind;
        string response;
        kind = ahb_cmd_write ? "write" : "read";
        response = ahb_result_error ? "ERROR" : "OKAY";
        if (ahb_aborted) response = "cut by a fab reset";
        note($sformatf("AHB %s %h data %h: %s after %0d waits", kind, ahb_cmd_address,
                       ahb_cmd_write ? ahb_cmd_wdata : ahb_result_data, response, ahb_result_waits));
      end
      ahb_active = 1'b0;
    end
  end

  task automatic ahb_transfer(input bit write, input bit [31:0] address, input bit [31:0] wdata, input bit [2:0] size,
                              input bit [1:0] trans, input bit [2:0] burst, output bit [31:0] rdata, output bit error,
                              output int waits);
    if (ahb_active) fail("two AHB transfers at once in the bench");
    ahb_cmd_write = write;
    ahb_cmd_address = address;
    ahb_cmd_wdata = wdata;
    ahb_cmd_size = size;
    ahb_cmd_trans = trans;
    ahb_cmd_burst = burst;
    ahb_active = 1'b1;
    ahb_go = 1'b1;
    wait (!ahb_active);
    rdata = ahb_result_data;
    error = ahb_result_error;
    waits = ahb_result_waits;
  endtask

  // two accesses back to back, the second address phase held through the first data phase
  task automatic ahb_pair(input bit first_write, input bit [11:0] first_offset, input bit [31:0] first_wdata,
                          input bit second_write, input bit [11:0] second_offset, input bit [31:0] second_wdata,
                          output bit [31:0] first_data, output bit [31:0] second_data);
    int waits;
    bit first_error;
    ahb_next_write = second_write;
    ahb_next_address = {20'h0, second_offset};
    ahb_next_wdata = second_wdata;
    ahb_next_valid = 1'b1;
    ahb_transfer(first_write, {20'h0, first_offset}, first_wdata, 3'd2, 2'b10, 3'd0, first_data, first_error, waits);
    second_data = ahb_next_data;
    if (first_error || ahb_next_error) fail($sformatf("ERROR response in back-to-back accesses at %h and %h", first_offset, second_offset));
  endtask

  task automatic reg_write(input bit [11:0] offset, input bit [31:0] data);
    bit [31:0] unused;
    bit        error;
    int        waits;
    ahb_transfer(1'b1, {20'h0, offset}, data, 3'd2, 2'b10, 3'd0, unused, error, waits);
    if (error) fail($sformatf("ERROR response to a write of %h at %h", data, offset));
  endtask

  task automatic reg_read(input bit [11:0] offset, output bit [31:0] data);
    bit error;
    int waits;
    ahb_transfer(1'b0, {20'h0, offset}, 32'h0, 3'd2, 2'b10, 3'd0, data, error, waits);
    if (error) fail($sformatf("ERROR response to a read at %h", offset));
  endtask

  task automatic reg_expect(input bit [11:0] offset, input bit [31:0] value, input string name);
    bit [31:0] data;
    reg_read(offset, data);
    if (data !== value) fail($sformatf("register %s at %h reads %h, expected %h", name, offset, data, value));
  endtask

  task automatic set_limits(input int retries, input int steps);
    reg_write(REG_LIMITS, {16'h0, steps[7:0], retries[7:0]});
    retry_limit = retries;
    step_limit = steps;
  endtask

  task automatic set_cache(input bit enable);
    reg_write(REG_CONTROL, {31'h0, enable});
    cache_on = enable;
    cache_enable = enable;
  endtask

  task automatic invalidate();
    reg_write(REG_COMMAND, 32'h1);
    cache_clear();
  endtask

  task automatic set_root(input int tree, input bit [63:0] address, input bit [31:0] rkey, input bit valid);
    reg_write(REG_ROOT_ADDR_LO, address[31:0]);
    reg_write(REG_ROOT_ADDR_HI, address[63:32]);
    reg_write(REG_ROOT_RKEY, rkey);
    reg_write(REG_ROOT_COMMIT, {23'h0, valid, 5'h0, 3'(tree)});
    root_address[tree] = address;
    root_rkey[tree] = rkey;
    root_valid[tree] = valid;
    cache_clear();
  endtask

  task automatic check_counters(input string where);
    bit [31:0] data;
    string names [COUNTERS];
    names = '{"LOOKUPS", "COMPLETIONS", "READS", "CACHE_HITS", "RETRIES", "SIBLING_STEPS", "RESTARTS",
              "DROPPED_BEATS", "FILLS", "ERRORS"};
    expect_counter[C_READS] = reads_accepted;
    for (int i = 0; i < COUNTERS; i++) begin
      if ((i == C_HITS || i == C_FILLS) && !counters_exact) continue;
      if ((i == C_RETRIES || i == C_SIBLINGS || i == C_RESTARTS) && !counters_exact && !steps_exact) continue;
      reg_read(REG_LOOKUPS + 12'(4 * i), data);
      if (data != 32'(expect_counter[i])) begin
        fail($sformatf("%s: counter %s reads %0d, expected %0d", where, names[i], data, expect_counter[i]));
      end
    end
  endtask

  task automatic clear_counters();
    reg_write(REG_COMMAND, 32'h2);
    for (int i = 0; i < COUNTERS; i++) expect_counter[i] = 0;
    reads_accepted = 0;
  endtask

  // lookups from the tests

  function automatic lookup_c submit(bit [63:0] key, bit [2:0] tree, int mode = MODE_EXACT);
    lookup_c l;
    l = make_lookup(key, tree, mode);
    qm_queue.push_back(l);
    return l;
  endfunction

  task automatic wait_done(input lookup_c l, input int limit = 20000);
    int waited;
    waited = 0;
    while (!l.done && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!l.done) fail($sformatf("lookup of key %h tree %0d did not complete in %0d cycles", l.key, l.tree, limit));
  endtask

  task automatic wait_quiet(input int limit = 100000);
    int waited;
    waited = 0;
    while ((qm_queue.size() > 0 || pending.size() > parked_outstanding) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (qm_queue.size() > 0 || pending.size() > parked_outstanding) begin
      foreach (pending[id]) begin
        if (pending[id].parked) continue;
        note($sformatf("still outstanding: request %h key %h tree %0d accepted at %0d", id, pending[id].key,
                       pending[id].tree, pending[id].accept_cycle));
        break;
      end
      fail($sformatf("%0d lookups queued and %0d outstanding after %0d cycles", qm_queue.size(), pending.size(), limit));
    end
    repeat (12) @(posedge core_clk);
  endtask

  // the transport holds every credit once quiet
  task automatic check_transport_idle(input string where);
    repeat (8) @(posedge core_clk);
    if (reads.size() != 0) fail($sformatf("%s: %0d reads still outstanding", where, reads.size()));
    if (credit_usable.size() != RSP_CREDITS) begin
      fail($sformatf("%s: transport holds %0d credits, expected %0d", where, credit_usable.size(), RSP_CREDITS));
    end
    foreach (error_reads[i]) begin
      if (!error_reads[i].claimed) fail($sformatf("%s: read error at %h matched no READ_ERROR completion", where, error_reads[i].address));
    end
    error_reads.delete();
  endtask

  task automatic seq(input bit [63:0] key, input bit [2:0] tree, output lookup_c l);
    wait_quiet();
    l = submit(key, tree, MODE_SEQ);
    wait_done(l);
  endtask

  task automatic exact(input bit [63:0] key, input bit [2:0] tree, output lookup_c l);
    l = submit(key, tree, MODE_EXACT);
    wait_done(l);
  endtask

  // resets

  // a delay of 0 or more starts the reset that long after the call instead of at a random point of a core cycle
  task automatic core_reset(input int cycles, input real delay = -1.0);
    real offset;
    if (delay < 0.0) begin
      offset = core_period * real'(urange(0, 1, 9)) / 10.0;
      @(posedge core_clk);
      #(offset);
    end else begin
      #(delay);
    end
    core_rst_n = 1'b0;
    #(core_period * real'(cycles));
    core_rst_n = 1'b1;
    for (int t = 0; t < 8; t++) root_valid[t] = 1'b0;
    retry_limit = 8;
    step_limit = 32;
    cache_on = 1'b1;
    cache_enable = 1'b1;
    cache_clear();
    for (int i = 0; i < COUNTERS; i++) expect_counter[i] = 0;
    reads_accepted = 0;
  endtask

  task automatic fab_reset(input int cycles);
    @(posedge fab_clk);
    #(fab_period * 0.3);
    fab_rst_n = 1'b0;
    #(fab_period * real'(cycles));
    fab_rst_n = 1'b1;
  endtask

  task automatic wait_up();
    int waited;
    waited = 0;
    while (!(rdma_up === 1'b1 && qm_up === 1'b1 && core_live) && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 200) fail("qm_up and rdma_up did not rise after the core reset");
    repeat (12) @(posedge core_clk);
  endtask

  // trees

  typedef struct {
    bit [63:0] address;
    bit [63:0] low;
    bit [63:0] high;
  } built_t;

  bit [63:0] tree_keys [8][$];
  bit [63:0] tree_values [8][$];
  bit [63:0] tree_root [8];
  bit [31:0] tree_rkey [8];
  int        tree_depth [8];

  function automatic bit [63:0] new_version();
    return {rand32(3), rand32(3)} & ~64'h1;
  endfunction

  // keys sorted and unique
  function automatic void make_keys(int tree, int count, bit [63:0] low, bit [63:0] high, bit with_ends);
    bit [63:0] keys [$];
    bit [63:0] span;
    span = high - low;
    for (int i = 0; i < count; i++) begin
      bit [63:0] k;
      k = rand64(3);
      if (span != KEY_MAX) k = low + (k % (span + 1));
      keys.push_back(k);
    end
    if (with_ends) begin
      keys.push_back(64'h0);
      keys.push_back(KEY_MAX);
    end
    keys.sort();
    tree_keys[tree].delete();
    tree_values[tree].delete();
    foreach (keys[i]) begin
      if (i > 0 && keys[i] == keys[i - 1]) continue;
      tree_keys[tree].push_back(keys[i]);
      tree_values[tree].push_back(rand64(3));
    end
  endfunction

  // bulk load a B-link tree; unlink_percent drops separators so that lookups take sibling steps
  function automatic bit [63:0] build_tree(int tree, int leaf_keys, int fanout, bit [63:0] base, bit [63:0] stride,
                                           int unlink_percent, bit [31:0] rkey, bit [63:0] last_high);
    built_t    level_nodes [$];
    built_t    upper [$];
    bit [63:0] address;
    int        count;
    int        level;
    bit [63:0] keys [$];
    bit [63:0] children [$];

    address = base;
    count = tree_keys[tree].size();

    // leaves
    for (int first = 0; first < count; first += leaf_keys) begin
      built_t b;
      b.address = address;
      b.low = (first == 0) ? 64'h0 : tree_keys[tree][first];
      address += stride;
      level_nodes.push_back(b);
    end
    foreach (level_nodes[i]) begin
      level_nodes[i].high = (i + 1 < level_nodes.size()) ? level_nodes[i + 1].low : last_high;
    end
    foreach (level_nodes[i]) begin
      int first;
      first = i * leaf_keys;
      keys.delete();
      children.delete();
      for (int k = first; k < first + leaf_keys && k < count; k++) begin
        keys.push_back(tree_keys[tree][k]);
        children.push_back(tree_values[tree][k]);
      end
      nodes[level_nodes[i].address] = make_node(new_version(), 0, (keys.size() == 12 && chance(3, 50)) ? 200 : keys.size(),
                                                level_nodes[i].low, level_nodes[i].high,
                                                (i + 1 < level_nodes.size()) ? level_nodes[i + 1].address : 64'h0,
                                                keys, children, rand64(3));
      node_rkey[level_nodes[i].address] = rkey;
    end

    // inner levels
    level = 1;
    while (level_nodes.size() > 1) begin
      upper.delete();
      for (int first = 0; first < level_nodes.size(); first += fanout) begin
        built_t b;
        b.address = address;
        b.low = level_nodes[first].low;
        address += stride;
        upper.push_back(b);
      end
      foreach (upper[i]) begin
        upper[i].high = (i + 1 < upper.size()) ? upper[i + 1].low : last_high;
      end
      foreach (upper[i]) begin
        int first;
        first = i * fanout;
        keys.delete();
        children.delete();
        children.push_back(level_nodes[first].address);
        for (int c = first + 1; c < first + fanout && c < level_nodes.size(); c++) begin
          if (chance(3, unlink_percent)) continue;
          keys.push_back(level_nodes[c].low);
          children.push_back(level_nodes[c].address);
        end
        nodes[upper[i].address] = make_node(new_version(), level, keys.size(), upper[i].low, upper[i].high,
                                            (i + 1 < upper.size()) ? upper[i + 1].address : 64'h0, keys, children,
                                            rand64(3));
        node_rkey[upper[i].address] = rkey;
      end
      level_nodes = upper;
      level++;
    end
    tree_root[tree] = level_nodes[0].address;
    tree_rkey[tree] = rkey;
    tree_depth[tree] = level;
    return level_nodes[0].address;
  endfunction

  function automatic bit [63:0] pick_key(int tree);
    int n;
    int i;
    n = tree_keys[tree].size();
    if (n == 0) return rand64(0);
    i = urange(0, 0, n - 1);
    case (urange(0, 0, 9))
      0: return tree_keys[tree][i] + 1;
      1: return tree_keys[tree][i] - 1;
      2: return rand64(0);
      3: return chance(0, 50) ? 64'h0 : KEY_MAX;
      default: return tree_keys[tree][i];
    endcase
  endfunction

  task automatic commit_tree(input int tree);
    set_root(tree, tree_root[tree], tree_rkey[tree], 1'b1);
  endtask

  // standard trees: depths 1 to 4, one of them above 2^48; tree 2 ends every level with a high fence of 0
  int        tree_count;
  int        tree_unlink;
  int        shape_keys [5];
  int        shape_leaf [5];
  int        shape_fanout [5];
  bit [63:0] shape_base [5];
  bit [63:0] shape_stride [5];
  bit [63:0] shape_low [5];
  bit [63:0] shape_high [5];
  bit        shape_ends [5];

  task automatic standard_trees();
    shape_keys = '{10, 60, 150, 160, 120};
    shape_leaf = '{12, 6, 5, 4, 5};
    shape_fanout = '{13, 13, 6, 4, 5};
    shape_base = '{64'h0000_0000_0010_0000, 64'h0000_0000_0020_0000, 64'h0000_0000_0030_0000, 64'h0000_0012_3440_0000,
                   64'h0003_0000_0000_0000};
    shape_stride = '{64'h100, 64'h100, 64'h100, 64'h1100, 64'h100};
    shape_low = '{64'h0, 64'h0, 64'h0, 64'h0, 64'h8000_0000_0000_0000};
    shape_high = '{KEY_MAX, KEY_MAX, 64'h0, KEY_MAX, KEY_MAX};
    shape_ends = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b0};
    for (int t = 0; t < tree_count; t++) begin
      make_keys(t, shape_keys[t], shape_low[t], KEY_MAX, shape_ends[t]);
      void'(build_tree(t, shape_leaf[t], shape_fanout[t], shape_base[t], shape_stride[t], (t == 0) ? 0 : tree_unlink,
                       32'h1000_0000 + 32'(t), shape_high[t]));
    end
    for (int t = 0; t < tree_count; t++) commit_tree(t);
    note($sformatf("trees: depths %0d %0d %0d %0d %0d, %0d%% of separators left out", tree_depth[0], tree_depth[1],
                   tree_depth[2], tree_depth[3], tree_depth[4], tree_unlink));
  endtask

  // several lookups in flight over the given trees
  bit traffic_stop;

  task automatic traffic(input int count, input int trees_low, input int trees_high, input int mode = MODE_EXACT);
    for (int i = 0; i < count && !traffic_stop; i++) begin
      int t;
      lookup_c l;
      t = urange(0, trees_low, trees_high);
      l = submit(pick_key(t), 3'(t), mode);
      while (qm_queue.size() > 16) @(posedge core_clk);
    end
  endtask

  `include "btree_tests.svh"

  // run

  initial begin
    bit [63:0] seed64;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.176;
    if (!$value$plusargs("fab_ns=%f", fab_period)) fab_period = 2.5;
    if (!$value$plusargs("scan_ns=%f", scan_period)) scan_period = 10.0;
    if (!$value$plusargs("max_fails=%d", max_fails)) max_fails = 1;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 200000.0;
    ahb_trace = $test$plusargs("ahb_trace");
    trace_reads = $test$plusargs("trace_reads");
    seed64 = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 1);
    for (int s = 0; s < 4; s++) begin
      rng[s] = seed64 ^ (64'h2545_F491_4F6C_DD1D * 64'(s + 1));
      if (rng[s] == 0) rng[s] = 64'h1;
      void'(rand32(s));
    end

    fail_count = 0;
    fail_stop = 1'b0;
    cycle = 0;
    fab_cycle = 0;
    core_low_cycles = 0;
    fab_low_cycles = 0;
    core_acted = 1'b0;
    fab_acted = 1'b0;
    core_live = 1'b0;
    core_release_cycle = 0;
    core_high_edges = 0;
    core_last_low = 0;
    core_up_before = 1'b0;
    qm_up_previous = 1'b0;
    qm_up_seen = 1'b0;
    rdma_up_seen = 1'b0;
    rdma_up_previous = 1'b0;
    initial_grants = 0;
    grant_window = 0;
    launched_1 = 1'b0;
    launched_2 = 1'b0;
    reads_accepted = 0;
    reads_total = 0;
    beats_launched = 0;
    latency_min = 4;
    latency_max = 30;
    turnaround_min = 1;
    turnaround_max = 5;
    req_ready_pct = 80;
    beat_gap_pct = 10;
    interleave = 6;
    hold_mask = 8'h0;
    snap_at_accept = 1'b0;
    allow_unknown = 1'b0;
    delay_after_error = 0;
    req_pending = 1'b0;
    req_pending_data = 128'h0;
    req_first_valid = 0;
    loop_max = 0;
    loop_count = 0;
    loop_sum = 0;
    loop_measure = 1'b0;
    window_start = -1;
    window_end = -1;
    window_beats = 0;
    for (int t = 0; t < 128; t++) tag_busy[t] = 1'b0;
    next_id = 16'(urange(2, 0, 65535));
    qm_offering = 1'b0;
    qm_gap_pct = 20;
    cpl_ready_pct = 75;
    cpl_ready_every = 0;
    cpl_order_log = 1'b0;
    order_log = 1'b0;
    cpl_count = 0;
    nodes_total = 0;
    cpl_pending = 1'b0;
    cpl_pending_data = 128'h0;
    for (int i = 0; i < 8; i++) begin
      status_count[i] = 0;
      root_address[i] = 64'h0;
      root_rkey[i] = 32'h0;
      root_valid[i] = 1'b0;
    end
    retry_limit = 8;
    step_limit = 32;
    cache_on = 1'b1;
    cache_enable = 1'b1;
    cache_clear();
    counters_exact = 1'b0;
    steps_exact = 1'b1;
    for (int i = 0; i < COUNTERS; i++) expect_counter[i] = 0;
    traffic_stop = 1'b0;
    parked_outstanding = 0;
    writer_tree = 3'd5;
    ahb_timeout = 200;
    tree_count = 5;
    test_start = 1'b0;
    test_done = 1'b0;

    drive_delay = 0.1;
    rdma_req_ready_next = 1'b0;
    rdma_rsp_valid_next = 1'b0;
    rdma_rsp_tag_next = 16'h0;
    rdma_rsp_beat_next = 2'h0;
    rdma_rsp_error_next = 1'b0;
    rdma_rsp_data_next = 512'h0;
    qm_req_valid_next = 1'b0;
    qm_req_data_next = 128'h0;
    qm_cpl_ready_next = 1'b0;
    test_mode = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    rdma_req_ready = 1'b0;
    rdma_rsp_valid = 1'b0;
    rdma_rsp_tag = 16'h0;
    rdma_rsp_beat = 2'h0;
    rdma_rsp_error = 1'b0;
    rdma_rsp_data = 512'h0;
    qm_req_valid = 1'b0;
    qm_req_data = 128'h0;
    qm_cpl_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 32'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 32'h0;

    if (test_name != "workload" && test_name != "loop" && test_name != "cache" && test_name != "writer" &&
        test_name != "errors" && test_name != "regs" && test_name != "single_engine" && test_name != "core_reset" &&
        test_name != "fab_reset" && test_name != "both_reset" && test_name != "random") begin
      fail($sformatf("unknown test %s", test_name));
    end
    $display("[%s] seed %0d core_clk %0.3f ns fab_clk %0.3f ns", test_name, seed, core_period, fab_period);

    // both resets from the start state, at their minimum lengths
    #(core_period * 3.3);
    fork
      begin
        #(fab_period * 4.0);
        fab_rst_n = 1'b1;
      end
      begin
        #(core_period * 16.0);
        core_rst_n = 1'b1;
      end
    join
    wait_up();
    repeat (4) @(posedge fab_clk);

    case (test_name)
      "workload": tree_unlink = 15;
      "loop": tree_unlink = 40;
      "writer": tree_unlink = 30;
      "random": tree_unlink = urange(0, 0, 40);
      default: tree_unlink = 20;
    endcase
    standard_trees();
    run_test();

    wait_quiet();
    check_transport_idle("end of run");
    if (fail_count > 0) begin
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
      $error("%s failed", test_name);
      $fatal(1);
    end
    $display("[%s] %0d completions (found %0d, not found %0d, no tree %0d, read error %0d, retry limit %0d, step limit %0d), %0d reads, %0d beats, %0d core cycles",
             test_name, cpl_count, status_count[0], status_count[1], status_count[2], status_count[3], status_count[4],
             status_count[5], reads_total, beats_launched, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
