  // directed-case tasks

  function automatic int find_read(bit [63:0] address);
    foreach (reads[t]) begin
      if (reads[t].address == address) return t;
    end
    return -1;
  endfunction

  function automatic int engine_reads(int engine);
    int count;
    count = 0;
    foreach (reads[t]) begin
      if ((t >> 4) == engine) count++;
    end
    return count;
  endfunction

  function automatic void release_engine(int engine);
    hold_mask[engine] = 1'b0;
    foreach (reads[t]) begin
      if ((t >> 4) == engine && !reads[t].pinned) reads[t].held = 1'b0;
    end
  endfunction

  function automatic void release_all();
    hold_mask = 8'h0;
    hold_address.delete();
    foreach (reads[t]) begin
      reads[t].held = 1'b0;
      reads[t].pinned = 1'b0;
    end
  endfunction

  function automatic void put_node(bit [63:0] address, int node_level, bit [63:0] low, bit [63:0] high,
                                   bit [63:0] sibling, bit [63:0] keys [$], bit [63:0] children [$], bit [31:0] rkey);
    nodes[address] = make_node(new_version(), node_level, keys.size(), low, high, sibling, keys, children, rand64(3));
    node_rkey[address] = rkey;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_reads(input int engine, input int count, input int limit = 2000);
    int waited;
    waited = 0;
    while (engine_reads(engine) < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (engine_reads(engine) < count) fail($sformatf("engine %0d shows %0d reads, expected %0d", engine, engine_reads(engine), count));
  endtask

  task automatic wait_accepted(input lookup_c l, input int limit = 2000);
    int waited;
    waited = 0;
    while (!l.accepted && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!l.accepted) fail("lookup not accepted");
  endtask

  // every engine but one fills its 64 contexts with lookups whose reads the transport holds
  localparam int KEEP = 0;
  localparam int SLOTS = 12;

  task automatic park();
    bit [63:0] keys [$];
    bit [63:0] children [$];
    int        total;
    keys = '{64'd10, 64'd20, 64'd30};
    children = '{64'hA10, 64'hA20, 64'hA30};
    put_node(64'h0000_0000_0077_0000, 0, 64'h0, KEY_MAX, 64'h0, keys, children, 32'h7777_0007);
    tree_keys[7] = keys;
    tree_root[7] = 64'h0000_0000_0077_0000;
    tree_rkey[7] = 32'h7777_0007;
    commit_tree(7);
    hold_mask = ~(8'h1 << KEEP);
    total = 8 * 64 + 24;
    for (int i = 0; i < total; i++) begin
      lookup_c l;
      l = submit(keys[i % 3], 3'd7, MODE_EXACT);
      l.parked = 1'b1;
      while (qm_queue.size() > 8) @(posedge core_clk);
    end
    while (qm_queue.size() > 0) @(posedge core_clk);
    wait_cycles(300);
    if (parked_outstanding != 7 * 64) begin
      fail($sformatf("%0d lookups held by seven blocked engines, expected %0d (64 contexts each)", parked_outstanding, 7 * 64));
    end
    note($sformatf("seven engines hold 64 lookups each; engine %0d alone takes lookups", KEEP));
  endtask

  task automatic unpark();
    release_all();
    foreach (pending[id]) pending[id].parked = 1'b0;
    parked_outstanding = 0;
    wait_quiet();
  endtask

  // workload: sustained lookups with every node step fed by the transport

  task automatic test_workload();
    int     lookups;
    int     figure;
    longint first;
    if (!$value$plusargs("lookups=%d", lookups)) lookups = 700;
    set_cache(1'b0);
    counters_exact = 1'b1;
    latency_min = 20;
    latency_max = 40;
    turnaround_min = 5;
    turnaround_max = 5;
    req_ready_pct = 100;
    beat_gap_pct = 0;
    qm_gap_pct = 0;
    cpl_ready_pct = 100;
    first = cycle;
    fork
      traffic(lookups, 1, 4);
      begin
        while (cpl_count < 60) @(posedge core_clk);
        window_start = cycle;
        window_end = 64'h7FFF_FFFF_FFFF_FFFF;
      end
    join

    // the window ends while every slot can still be busy
    while (pending.size() > 128) @(posedge core_clk);
    window_end = cycle;
    wait_quiet();
    if (window_end - window_start < 1000) fail($sformatf("measurement window of %0d cycles is too short", window_end - window_start));
    figure = int'((100 * (window_end - window_start) * 4) / ((window_beats > 0) ? window_beats : 1));
    note($sformatf("window %0d cycles, %0d beats, %0d node steps; whole run %0d cycles for %0d node images",
                   window_end - window_start, window_beats, window_beats / 4, cycle - first, nodes_total));
    $display("FIGURE cycles_per_step_x100 %0d", figure);
    if (figure > 400) note("cycles_per_step_x100 is above the goal of 400");
    check_counters("workload");
    note($sformatf("checked: %0d lookups on trees of depth 2 to 4 with the cache off, credit turnaround 5, values, status and node counts",
                   lookups));
  endtask

  // loop: one lookup at a time, from beat 3 at the pins to the next request

  task automatic test_loop();
    lookup_c l;
    set_cache(1'b0);
    latency_min = 6;
    latency_max = 6;
    turnaround_min = 1;
    turnaround_max = 1;
    req_ready_pct = 100;
    beat_gap_pct = 0;
    qm_gap_pct = 0;
    cpl_ready_pct = 100;
    loop_measure = 1'b1;
    for (int i = 0; i < 12; i++) begin
      int t;
      t = 1 + (i % 4);
      wait_quiet();
      beat3_cycle.delete();
      l = submit(pick_key(t), 3'(t), MODE_EXACT);
      if (i == 5) begin
        torn_budget[tree_root[t]] = 2;
        l.nodes_slack = 2;
      end
      wait_done(l);
      if (i == 5 && int'(l.record[95:88]) != l.expect_result.count + 2) fail("two torn reads of the root were not counted as node images");
    end
    wait_quiet();
    loop_measure = 1'b0;
    if (loop_count == 0) fail("no loop was measured");
    $display("FIGURE loop_cycles %0d", loop_max);
    note($sformatf("loops measured %0d, mean %0d.%02d, max %0d (descend, sibling step and re-read)", loop_count,
                   loop_sum / loop_count, (100 * loop_sum / loop_count) % 100, loop_max));
    if (loop_max > 9) fail($sformatf("loop of %0d cycles exceeds 9", loop_max));
    note("checked: loop_cycles at the pins over descends, sibling steps and a re-read, without contention");

    request_order();
    completion_order();
  endtask

  // with every requester waiting, round robin grants the next one above the last grant that still has something
  // left, checked from index first on while at least min_active requesters remain
  function automatic int rotation_error(int order [$], int first, int min_active);
    int remaining [16];
    int active;
    int expected;
    foreach (order[i]) remaining[order[i]]++;
    for (int i = 0; i < order.size(); i++) begin
      if (i >= first && i > 0) begin
        active = 0;
        expected = -1;
        for (int id = 0; id < 16; id++) if (remaining[id] > 0) active++;
        for (int id = order[i - 1] + 1; id < 16 && expected < 0; id++) if (remaining[id] > 0) expected = id;
        for (int id = 0; id < 16 && expected < 0; id++) if (remaining[id] > 0) expected = id;
        if (active >= min_active && order[i] != expected) return i;
      end
      remaining[order[i]]--;
    end
    return -1;
  endfunction

  function automatic string sequence_text(int order [$]);
    string text;
    text = "";
    foreach (order[i]) text = {text, $sformatf(" %0d", order[i])};
    return text;
  endfunction

  // slots in each engine, as the tags of the first wave show them
  int slots_found = 0;

  // the reads of one wave at the pins, with every slot's read waiting at the release, or with the slots in fresh
  // getting their nodes back while the others leave
  task automatic release_reads(input int wave, input int direct_slot, input bit [15:0] fresh);
    int engines [$];
    int slots [8][$];
    int early [2];
    int waited;
    int idle;
    int bad;

    pin_order.delete();
    order_log = 1'b1;
    req_ready_pct = 100;

    // each engine's fresh nodes come back in a row, so some of their misses meet the cycle its register frees
    if (fresh != 16'h0) begin
      wait_cycles(wave % 8);
      for (int e = 0; e < 8; e++) begin
        for (int n = 0; n < 16; n++) begin
          if (fresh[n] && reads.exists(16 * ((e + wave) % 8) + n)) script.push_back(16 * ((e + wave) % 8) + n);
        end
      end
    end

    // the first wave ends when the pins have been idle a while, the others at one read for each slot
    waited = 0;
    idle = 0;
    while (waited < 3000 && ((slots_found == 0) ? idle < 100 : pin_order.size() < 8 * slots_found)) begin
      @(posedge core_clk);
      waited++;
      if (rdma_req_valid === 1'b1) idle = 0;
      else idle++;
    end
    order_log = 1'b0;
    foreach (pin_order[i]) begin
      engines.push_back(pin_order[i] >> 4);
      slots[pin_order[i] >> 4].push_back(pin_order[i] & 15);
    end
    if (slots_found == 0) begin
      foreach (pin_order[i]) if ((pin_order[i] & 15) + 1 > slots_found) slots_found = (pin_order[i] & 15) + 1;
      note($sformatf("%0d slots in each engine", slots_found));
      if (slots_found < 4 || slots_found > 12) fail($sformatf("%0d slots seen in an engine, outside 4 to 12", slots_found));
    end
    if (pin_order.size() != 8 * slots_found) begin
      fail($sformatf("wave %0d: %0d reads at the pins, expected %0d", wave, pin_order.size(), 8 * slots_found));
      return;
    end

    // the first two had entered the arbiter's skid before the release
    if (fresh == 16'h0) begin
      bad = rotation_error(engines, 2, 4);
      if (bad >= 0) fail($sformatf("wave %0d: read %0d came from engine %0d, out of round robin; engines%s", wave, bad,
                                   engines[bad], sequence_text(engines)));
    end
    early[0] = engines[0];
    early[1] = engines[1];
    for (int e = 0; e < 8; e++) begin
      int waiting [$];
      int seen [16];
      int direct;
      if (slots[e].size() != slots_found) begin
        fail($sformatf("wave %0d: engine %0d issued %0d reads, expected %0d", wave, e, slots[e].size(), slots_found));
        continue;
      end
      foreach (slots[e][i]) seen[slots[e][i]]++;
      for (int n = 0; n < slots_found; n++) begin
        if (seen[n] != 1) fail($sformatf("wave %0d: engine %0d issued %0d reads from slot %0d; slots%s", wave, e, seen[n], n,
                                         sequence_text(slots[e])));
      end
      if (direct_slot >= 0 && slots[e][0] != direct_slot) begin
        fail($sformatf("wave %0d: engine %0d issued slot %0d first, not slot %0d whose node came back first", wave, e,
                       slots[e][0], direct_slot));
      end

      // the first read was loaded on its miss, and so was the second where the skid took the first early. The slots
      // waiting at the release leave in round robin, whatever fresh misses come between them.
      direct = (e == early[0] || e == early[1]) ? 2 : 1;
      for (int i = direct; i < slots_found; i++) begin
        if (!fresh[slots[e][i]]) waiting.push_back(slots[e][i]);
      end
      bad = rotation_error(waiting, 1, 1);
      if (bad >= 0) fail($sformatf("wave %0d: engine %0d issued slot %0d out of round robin; slots%s", wave, e, waiting[bad],
                                   sequence_text(slots[e])));
    end
  endtask

  // a chain of twelve leaves under one root gives every lookup thirteen reads
  task automatic chain_tree();
    bit [63:0] keys [$];
    bit [63:0] children [$];
    bit [63:0] leaf;
    for (int i = 0; i < 12; i++) begin
      leaf = 64'h0000_0068_0000_1000 + 64'h100 * 64'(i);
      keys = '{64'd100 * 64'(i) + 64'd10, 64'd100 * 64'(i) + 64'd50};
      children = '{64'hC0DE_0000 + 64'(2 * i), 64'hC0DE_0001 + 64'(2 * i)};
      put_node(leaf, 0, 64'd100 * 64'(i), (i == 11) ? KEY_MAX : 64'd100 * 64'(i + 1), (i == 11) ? 64'h0 : leaf + 64'h100,
               keys, children, 32'h6868_0006);
    end
    keys.delete();
    children = '{64'h0000_0068_0000_1000};
    put_node(64'h0000_0068_0000_0F00, 1, 64'h0, KEY_MAX, 64'h0, keys, children, 32'h6868_0006);
    tree_root[6] = 64'h0000_0068_0000_0F00;
    tree_rkey[6] = 32'h6868_0006;
    commit_tree(6);
  endtask

  // the transport returns the held reads while it takes no request, slot 3 of each engine first and only beats 0 to 2
  // of the slots in fresh
  task automatic return_reads(input int first_engine, input bit [15:0] fresh);
    req_ready_pct = 0;
    wait_cycles(4);
    for (int n = 0; n < 8; n++) begin
      int tag;
      tag = 16 * ((first_engine + n) % 8) + 3;
      if (reads.exists(tag)) repeat (4) script.push_back(tag);
    end
    foreach (reads[t]) begin
      if ((t & 15) != 3) repeat (fresh[t & 15] ? 3 : 4) script.push_back(t);
    end
    while (script.size() > 0) @(posedge core_clk);
    wait_cycles(60);
  endtask

  // twelve lookups for each engine fill every slot, and the transport holds every read and keeps its ready low while
  // the next ones form
  task automatic request_order();
    chain_tree();
    set_cache(1'b0);
    latency_min = 4;
    latency_max = 8;
    qm_gap_pct = 0;
    cpl_ready_pct = 100;
    req_ready_pct = 0;
    hold_mask = 8'hFF;
    slots_found = 0;
    wait_cycles(4);
    for (int i = 0; i < 96; i++) void'(submit(64'd1100 + 64'(urange(0, 0, 99)), 3'd6, MODE_EXACT));
    while (qm_queue.size() > 0) @(posedge core_clk);
    wait_cycles(150);
    release_reads(1, -1, 16'h0);

    // every slot waiting at the release
    for (int wave = 2; wave <= 4; wave++) begin
      return_reads((wave == 2) ? 0 : ((wave == 3) ? 4 : 2), 16'h0);
      release_reads(wave, 3, 16'h0);
    end

    // a third of the slots of each engine miss while the others leave
    for (int wave = 5; wave <= 11; wave++) begin
      bit [15:0] fresh;
      fresh = 16'h0;
      for (int n = 0; n < slots_found; n++) if (n != 3 && n % 3 == wave % 3) fresh[n] = 1'b1;
      return_reads((2 * wave) % 8, fresh);
      release_reads(wave, 3, fresh);
    end
    release_all();
    req_ready_pct = 100;
    wait_quiet();
    latency_min = 6;
    latency_max = 6;
    note("checked: read arbiter round robin over eight engines, and each engine's pending reads in round robin over its slots");
  endtask

  // every engine holds a completion in each of up to eight slots while the queue manager is not ready, then takes
  // one every sixth cycle
  task automatic completion_order();
    int columns [$];
    int column [4][$];
    int preloaded [4];
    int bad;
    int quiet;
    int held;

    cpl_ready_pct = 0;
    req_ready_pct = 100;
    latency_min = 4;
    latency_max = 12;
    wait_cycles(4);
    held = 8 * ((slots_found < 8) ? slots_found : 8);
    for (int i = 0; i < held; i++) void'(submit(pick_key(1), 3'd1, MODE_EXACT));
    while (qm_queue.size() > 0) @(posedge core_clk);
    quiet = 0;
    while (quiet < 100) begin
      @(posedge core_clk);
      if (reads.size() == 0 && rdma_req_valid !== 1'b1) quiet++;
      else quiet = 0;
    end
    cpl_order.delete();
    cpl_order_log = 1'b1;
    cpl_ready_every = 6;
    wait_quiet();
    cpl_order_log = 1'b0;
    cpl_ready_every = 0;
    cpl_ready_pct = 100;
    if (cpl_order.size() != held) begin
      fail($sformatf("%0d completions in the drain, expected %0d", cpl_order.size(), held));
      return;
    end

    // pins, skid and the four column registers were loaded before the drain
    foreach (cpl_order[i]) columns.push_back(cpl_order[i] % 4);
    bad = rotation_error(columns, 2, 4);
    if (bad >= 0) fail($sformatf("completion %0d came from column %0d, out of round robin; columns%s", bad, columns[bad],
                                 sequence_text(columns)));
    for (int c = 0; c < 4; c++) preloaded[c] = 0;
    for (int i = 0; i < 6; i++) preloaded[columns[i]]++;
    foreach (cpl_order[i]) column[cpl_order[i] % 4].push_back(cpl_order[i] / 4);
    for (int c = 0; c < 4; c++) begin
      int sides [$];
      for (int i = preloaded[c] - 1; i < column[c].size(); i++) sides.push_back(column[c][i]);
      bad = rotation_error(sides, 1, 2);
      if (bad >= 0) fail($sformatf("column %0d took engine %0d twice while engine %0d waited; engines (0 north, 1 south)%s", c,
                                   4 * sides[bad] + c, 4 * (1 - sides[bad]) + c, sequence_text(sides)));
    end
    note("checked: completion merge round robin over the two engines of each column and over the four columns");
  endtask

  // cache

  bit [63:0] x_root;
  bit [63:0] y_root;

  task automatic line5_trees();
    bit [63:0] keys [$];
    bit [63:0] children [$];
    bit [63:0] leaves [3];

    // tree 5: root X in line 5
    x_root = 64'h0000_0042_0000_0500;
    leaves = '{64'h0000_0042_0000_1000, 64'h0000_0042_0000_1100, 64'h0000_0042_0000_1200};
    tree_keys[5].delete();
    for (int leaf = 0; leaf < 3; leaf++) begin
      keys.delete();
      children.delete();
      for (int k = 0; k < 4; k++) begin
        keys.push_back(64'h1000 * (leaf + 1) + 64'(16 * k));
        children.push_back(64'h5000_0000 + 64'h1000 * (leaf + 1) + 64'(k));
        tree_keys[5].push_back(64'h1000 * (leaf + 1) + 64'(16 * k));
      end
      put_node(leaves[leaf], 0, (leaf == 0) ? 64'h0 : 64'h1000 * (leaf + 1), (leaf == 2) ? KEY_MAX : 64'h1000 * (leaf + 2),
               (leaf == 2) ? 64'h0 : leaves[leaf + 1], keys, children, 32'h5555_0005);
    end
    keys = '{64'h2000, 64'h3000};
    children = '{leaves[0], leaves[1], leaves[2]};
    put_node(x_root, 1, 64'h0, KEY_MAX, 64'h0, keys, children, 32'h5555_0005);
    tree_root[5] = x_root;
    tree_rkey[5] = 32'h5555_0005;

    // tree 6: root Y in line 5 with other keys, fences and children
    y_root = 64'h0000_0043_0000_0500;
    leaves = '{64'h0000_0043_0000_2000, 64'h0000_0043_0000_2100, 64'h0000_0043_0000_2200};
    tree_keys[6].delete();
    for (int leaf = 0; leaf < 3; leaf++) begin
      keys.delete();
      children.delete();
      for (int k = 0; k < 4; k++) begin
        keys.push_back(64'h1800 * (leaf + 1) + 64'(16 * k + 8));
        children.push_back(64'h6000_0000 + 64'h1000 * (leaf + 1) + 64'(k));
        tree_keys[6].push_back(64'h1800 * (leaf + 1) + 64'(16 * k + 8));
      end
      put_node(leaves[leaf], 0, (leaf == 0) ? 64'h0 : 64'h1800 * (leaf + 1), (leaf == 2) ? KEY_MAX : 64'h1800 * (leaf + 2),
               (leaf == 2) ? 64'h0 : leaves[leaf + 1], keys, children, 32'h6666_0006);
    end
    keys = '{64'h3000, 64'h4800};
    children = '{leaves[0], leaves[1], leaves[2]};
    put_node(y_root, 1, 64'h0, KEY_MAX, 64'h0, keys, children, 32'h6666_0006);
    tree_root[6] = y_root;
    tree_rkey[6] = 32'h6666_0006;
    commit_tree(5);
    commit_tree(6);
  endtask

  function automatic void model_line5(bit [63:0] address, int tree);
    cache[KEEP][5].valid = 1'b1;
    cache[KEEP][5].tree = 3'(tree);
    cache[KEEP][5].tag = address[47:14];
    cache[KEEP][5].image = nodes[address];
  endfunction

  task automatic test_cache();
    lookup_c   l;
    lookup_c   a;
    lookup_c   b;
    int        root_hits;
    int        hits;
    int        tag_a;
    int        tag_b;
    bit [31:0] fills_before;
    bit [31:0] fills_after;
    bit [31:0] hits_before;
    bit [31:0] hits_after;
    int        refused;

    line5_trees();
    latency_min = 4;
    latency_max = 20;
    counters_exact = 1'b1;
    clear_counters();
    cache_clear();

    // hits on inner nodes and the root, one lookup at a time
    root_hits = 0;
    hits = 0;
    for (int i = 0; i < 40; i++) begin
      int t;
      t = 1 + (i % 4);
      seq(pick_key(t), 3'(t), l);
      root_hits += l.expect_result.root_hits;
      hits += l.expect_result.hits;
    end
    if (root_hits == 0) fail("no root hit was expected in the sequence");
    note($sformatf("%0d hits, %0d on roots, tree 4 above 2^48 never cached", hits, root_hits));
    wait_quiet();
    check_counters("cache hits");

    // cache off, then on again with the lines kept
    set_cache(1'b0);
    for (int i = 0; i < 8; i++) seq(pick_key(2), 3'd2, l);
    set_cache(1'b1);
    for (int i = 0; i < 8; i++) seq(pick_key(2), 3'd2, l);

    // invalidate
    invalidate();
    for (int i = 0; i < 16; i++) seq(pick_key(1 + (i % 3)), 3'(1 + (i % 3)), l);
    wait_quiet();
    check_counters("cache invalidate");
    counters_exact = 1'b0;

    // two fills of line 5 in one engine, beats A0 B0 A1 B1 A2 B2 B3 A3
    park();
    invalidate();
    hold_mask[KEEP] = 1'b1;
    a = submit(64'h2010, 3'd5, MODE_EXACT);
    b = submit(64'h3018, 3'd6, MODE_EXACT);
    wait_reads(KEEP, 2);
    tag_a = find_read(x_root);
    tag_b = find_read(y_root);
    if (tag_a < 0 || tag_b < 0) fail("roots X and Y were not both read by the kept engine");
    reads[tag_a].pinned = 1'b1;
    reads[tag_b].pinned = 1'b1;
    script = '{tag_a, tag_b, tag_a, tag_b, tag_a, tag_b, tag_b, tag_a};
    release_engine(KEEP);
    while (script.size() > 0) @(posedge core_clk);
    wait_done(a);
    wait_done(b);
    if (a.engine != KEEP || b.engine != KEEP) fail("lookups A and B did not run on the kept engine");
    cache_clear();
    model_line5(x_root, 5);
    counters_exact = 1'b1;
    clear_counters();
    seq(64'h1020, 3'd5, l);
    if (l.reads_during != 1) fail("X was not kept valid by its own fill after the interleaved arrival");
    seq(64'h4838, 3'd6, l);
    seq(64'h3030, 3'd5, l);
    seq(64'h1800, 3'd5, l);
    wait_quiet();
    check_counters("interleaved fills");
    counters_exact = 1'b0;
    note("checked: line 5 filled by A alone under A0 B0 A1 B1 A2 B2 B3 A3, later hits and misses as the model predicts");

    // a hit waiting behind transport beats while another slot's read of the same line arrives
    latency_min = 1;
    latency_max = 1;
    turnaround_min = 1;
    turnaround_max = 1;
    beat_gap_pct = 0;
    req_ready_pct = 100;
    refused = 0;
    for (int offset = 2; offset <= 22; offset += 4) begin
      lookup_c fillers [$];
      seq(64'h2030, 3'd5, l);
      wait_quiet();
      reg_read(REG_FILLS, fills_before);
      reg_read(REG_CACHE_HITS, hits_before);
      hold_mask[KEEP] = 1'b1;
      for (int i = 0; i < 6; i++) fillers.push_back(submit(pick_key(4), 3'd4, MODE_EXACT));
      b = submit(64'h1818 + 64'(16 * (offset % 4)), 3'd6, MODE_EXACT);
      wait_reads(KEEP, 7);
      tag_b = find_read(y_root);
      if (tag_b < 0) begin
        fail("root Y was not read");
        break;
      end
      reads[tag_b].pinned = 1'b1;
      release_engine(KEEP);
      wait_cycles(3);
      a = submit(64'h3020, 3'd5, MODE_EXACT);
      wait_accepted(a);
      wait_cycles(offset);
      reads[tag_b].held = 1'b0;
      reads[tag_b].urgent = 1'b1;
      wait_quiet();
      reg_read(REG_FILLS, fills_after);
      reg_read(REG_CACHE_HITS, hits_after);
      if (fills_after == fills_before) refused++;
      cache_clear();
      if (fills_after != fills_before) model_line5(y_root, 6);
      else model_line5(x_root, 5);
      note($sformatf("offset %0d: fill of Y %s, %0d hits", offset, pick_word(fills_after == fills_before, "refused", "taken"),
                     hits_after - hits_before));
    end
    note($sformatf("fill of Y refused in %0d of 6 trials while A read line 5", refused));
    latency_min = 4;
    latency_max = 20;
    turnaround_min = 1;
    turnaround_max = 5;
    beat_gap_pct = 10;
    req_ready_pct = 80;
    unpark();
    note("checked: hits (root hits included), no caching above 2^48, cache disable and invalidate, interleaved fills of one line, a hit waiting while another fill of its line arrives");

    cache_bursts();
    reused_memory(1'b0);
    reused_memory(1'b1);
  endtask

  // memory reused after an invalidate

  localparam bit [63:0] REUSE_KEY   = 64'h0000_0000_0000_1234;
  localparam bit [63:0] REUSE_STALE = 64'h0000_DEAD_0000_DEAD;

  // root R over inner node X over leaf L, one lookup of a key in L on each engine, in a slot or in the context queue
  // at the invalidate. Software unlinks X before the invalidate and reuses X and L once those lookups are done.
  task automatic reused_memory(input bit queued);
    bit [63:0] base;
    bit [63:0] root;
    bit [63:0] inner;
    bit [63:0] copy;
    bit [63:0] leaf;
    bit [63:0] new_leaf;
    bit [63:0] filler;
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit [63:0] keys [$];
    bit [63:0] children [$];
    bit [31:0] rkey;
    bit [31:0] fills_event;
    bit [31:0] fills_done;
    bit [7:0]  engines_earlier;
    bit [7:0]  engines_later;
    longint    first;
    node_t     image;
    lookup_c   earlier [$];
    lookup_c   later [$];
    string     where;

    where = queued ? "waiting in the context queue" : "in a slot";
    base = queued ? 64'h0000_0073_0000_0000 : 64'h0000_0072_0000_0000;
    rkey = queued ? 32'h7373_0006 : 32'h7272_0006;
    root = base + 64'h200;
    inner = base + 64'h300;
    copy = base + 64'h400;
    leaf = base + 64'h1000;
    new_leaf = base + 64'h1100;
    old_value = rand64(3);
    new_value = rand64(3);
    keys = '{REUSE_KEY - 64'd16, REUSE_KEY, REUSE_KEY + 64'd16};
    children = '{rand64(3), old_value, rand64(3)};
    put_node(leaf, 0, 64'h0, KEY_MAX, 64'h0, keys, children, rkey);
    keys.delete();
    children = '{leaf};
    put_node(inner, 1, 64'h0, KEY_MAX, 64'h0, keys, children, rkey);
    children = '{inner};
    put_node(root, 2, 64'h0, KEY_MAX, 64'h0, keys, children, rkey);
    tree_root[6] = root;
    tree_rkey[6] = rkey;
    commit_tree(6);
    latency_min = 4;
    latency_max = 20;
    req_ready_pct = 100;

    // every slot busy with a lookup of a leaf root whose read is held, so that the lookups of R wait behind them
    if (queued) begin
      filler = 64'h0000_0074_0000_0000;
      keys = '{64'd10, 64'd20, 64'd30};
      children = '{64'hF10, 64'hF20, 64'hF30};
      put_node(filler, 0, 64'h0, KEY_MAX, 64'h0, keys, children, 32'h7474_0007);
      tree_root[7] = filler;
      tree_rkey[7] = 32'h7474_0007;
      commit_tree(7);
      hold_address[filler] = 1'b1;
      for (int i = 0; i < 8 * SLOTS; i++) void'(submit(keys[i % 3], 3'd7, MODE_EXACT));
    end else begin
      hold_address[root] = 1'b1;
    end
    for (int e = 0; e < 8; e++) begin
      lookup_c l;
      l = submit(REUSE_KEY, 3'd6, MODE_FIXED);
      l.expect_result.status = FOUND;
      l.expect_result.value = old_value;
      l.expect_result.count = 3;
      earlier.push_back(l);
    end
    while (qm_queue.size() > 0) @(posedge core_clk);
    wait_held(queued ? 8 * SLOTS : 8);
    wait_cycles(20);
    if (queued && find_read(root) >= 0) fail("a lookup of R left the context queue while every slot was busy");

    // X unlinked, a copy in its place under R
    nodes[copy] = nodes[inner];
    node_rkey[copy] = rkey;
    writer_update(root, set_word(nodes[root], 17, copy), 4);
    invalidate();
    reg_read(REG_FILLS, fills_event);

    // old image of R, 600 cycles after the transport took the read
    if (!queued) begin
      first = cycle;
      foreach (reads[t]) if (reads[t].address == root && reads[t].accept_cycle < first) first = reads[t].accept_cycle;
      while (cycle < first + 600) @(posedge core_clk);
    end
    release_all();
    foreach (earlier[i]) wait_done(earlier[i]);
    wait_quiet();
    wait_cycles(8);
    reg_read(REG_FILLS, fills_done);
    if (fills_done != fills_event) begin
      fail($sformatf("FILLS rose from %0d to %0d after an invalidate, with only lookups running that were %s at the event",
                     fills_event, fills_done, where));
    end

    // X over a new leaf, R over X again, other data in L
    keys = '{REUSE_KEY - 64'd16, REUSE_KEY, REUSE_KEY + 64'd16};
    children = '{rand64(3), new_value, rand64(3)};
    put_node(new_leaf, 0, 64'h0, KEY_MAX, 64'h0, keys, children, rkey);
    writer_update(inner, set_word(nodes[inner], 17, new_leaf), 4);
    writer_update(root, set_word(nodes[root], 17, inner), 4);
    image = nodes[leaf];
    for (int v = 0; v < 3; v++) image = set_word(image, 17 + v, REUSE_STALE);
    writer_update(leaf, image, 4);

    for (int e = 0; e < 8; e++) begin
      lookup_c l;
      l = submit(REUSE_KEY, 3'd6, MODE_EXACT);
      l.label = $sformatf("lookup after the reuse of X and L, their readers %s at the invalidate", where);
      later.push_back(l);
    end
    foreach (later[i]) wait_done(later[i]);
    engines_earlier = 8'h0;
    engines_later = 8'h0;
    foreach (earlier[i]) engines_earlier[earlier[i].engine] = 1'b1;
    foreach (later[i]) engines_later[later[i].engine] = 1'b1;
    if ((engines_earlier & ~engines_later) != 8'h0) begin
      fail($sformatf("lookups after the reuse ran on engines %b, not on every engine of the earlier ones (%b)", engines_later,
                     engines_earlier));
    end
    wait_quiet();
    req_ready_pct = 80;
    note($sformatf("checked: lookups %s at an invalidate on engines %b filled no line, and after X and L were reused every engine found the new value",
                   where, engines_earlier));
  endtask

  // eight trees for bursts of twelve lookups in every engine, whose cached lines never meet and pair up 4 apart across
  // trees with other tag bits. The roots of trees 4 to 7 lie above 2^48 and are never cached, so that two lookups of
  // one of them under different inner nodes share no line.
  bit [63:0] burst_root [8];
  bit [63:0] burst_inner [8][3];
  bit [63:0] burst_leaf [8][3][4];
  bit [63:0] burst_values [8][3][8];

  // odd trees take keys with the top bits set
  function automatic bit [63:0] burst_key_base(int j, int i);
    return ((j % 2) ? 64'hC000_0000_0000_0000 : 64'h0) + 64'h0001_0000 * 64'(j + 1) + 64'h4000 * 64'(i);
  endfunction

  // leaves 1 and 2 under each inner node hold keys base + 1000 to base + 2FFF, split at 2000 or at 2800
  task automatic burst_leaves(input int j, input int i, input bit moved);
    bit [63:0] keys [$];
    bit [63:0] children [$];
    bit [63:0] base;
    bit [63:0] boundary;
    base = burst_key_base(j, i);
    boundary = base + (moved ? 64'h2800 : 64'h2000);
    keys = '{base + 64'h1200, base + 64'h1600, base + 64'h1A00, base + 64'h1E00};
    children = '{burst_values[j][i][0], burst_values[j][i][1], burst_values[j][i][2], burst_values[j][i][3]};
    if (moved) begin
      keys.push_back(base + 64'h2200);
      keys.push_back(base + 64'h2600);
      children.push_back(burst_values[j][i][4]);
      children.push_back(burst_values[j][i][5]);
    end
    put_node(burst_leaf[j][i][1], 0, base + 64'h1000, boundary, burst_leaf[j][i][2], keys, children, tree_rkey[j]);
    keys.delete();
    children.delete();
    for (int k = 0; k < 4; k++) begin
      if (!moved || k >= 2) begin
        keys.push_back(base + 64'h2200 + 64'h400 * 64'(k));
        children.push_back(burst_values[j][i][4 + k]);
      end
    end
    put_node(burst_leaf[j][i][2], 0, boundary, base + 64'h3000, burst_leaf[j][i][3], keys, children, tree_rkey[j]);
  endtask

  task automatic burst_inner_node(input int j, input int i, input bit moved);
    bit [63:0] keys [$];
    bit [63:0] children [$];
    bit [63:0] base;
    base = burst_key_base(j, i);
    keys = '{base + 64'h1000, base + (moved ? 64'h2800 : 64'h2000), base + 64'h3000};
    children = '{burst_leaf[j][i][0], burst_leaf[j][i][1], burst_leaf[j][i][2], burst_leaf[j][i][3]};
    put_node(burst_inner[j][i], 1, (i == 0) ? 64'h0 : base, (i == 2) ? KEY_MAX : base + 64'h4000, (i == 2) ? 64'h0 : burst_inner[j][i + 1],
             keys, children, tree_rkey[j]);
  endtask

  // leaf 3 under each inner node lies above 2^62, so a lost high bit of a child address reads a node that does not exist
  task automatic burst_trees();
    bit [63:0] keys [$];
    bit [63:0] children [$];
    bit [63:0] base;
    int        root_line;
    int        inner_line;
    for (int j = 0; j < 8; j++) begin
      root_line = 4 * (j % 4) + 32 * (j / 4);
      inner_line = 16 + root_line;
      tree_rkey[j] = 32'h5A5A_0000 + 32'(j);
      burst_root[j] = ((j >= 4) ? 64'h0001_0000_0000_0000 : 64'h0) | (64'(16'h0051 + 16'h0111 * 16'(j)) << 32) |
                      (64'(9 * (j + 1)) << 14) | (64'(root_line) << 8);
      for (int i = 0; i < 3; i++) begin
        burst_inner[j][i] = (64'(16'h0052 + 16'h0111 * 16'(j)) << 32) | (64'(5 * (j + 1)) << 14) | (64'(inner_line + i) << 8);
        for (int k = 0; k < 4; k++) begin
          burst_leaf[j][i][k] = ((k == 3) ? 64'h4000_0000_0000_0000 : 64'h0) | 64'h0000_0053_0000_0000 | (64'(j) << 20) |
                                (64'(4 * i + k) << 8);
        end
        for (int v = 0; v < 8; v++) burst_values[j][i][v] = rand64(3);
      end
      for (int i = 0; i < 3; i++) begin
        base = burst_key_base(j, i);
        for (int k = 0; k < 4; k += 3) begin
          keys = '{base + 64'h1000 * 64'(k) + 64'h200, base + 64'h1000 * 64'(k) + 64'hA00};
          children = '{rand64(3), rand64(3)};
          put_node(burst_leaf[j][i][k], 0, (i == 0 && k == 0) ? 64'h0 : base + 64'h1000 * 64'(k),
                   (i == 2 && k == 3) ? KEY_MAX : base + 64'h1000 * 64'(k + 1),
                   (i == 2 && k == 3) ? 64'h0 : ((k == 3) ? burst_leaf[j][i + 1][0] : burst_leaf[j][i][1]), keys, children,
                   tree_rkey[j]);
        end
        burst_leaves(j, i, 1'b0);
        burst_inner_node(j, i, 1'b0);
      end
      keys = '{burst_key_base(j, 1), burst_key_base(j, 2)};
      children = '{burst_inner[j][0], burst_inner[j][1], burst_inner[j][2]};
      put_node(burst_root[j], 2, 64'h0, KEY_MAX, 64'h0, keys, children, tree_rkey[j]);
      tree_root[j] = burst_root[j];
      commit_tree(j);
    end
  endtask

  // mostly keys that change leaves when the boundary moves, under inner nodes low to high
  function automatic bit [63:0] burst_pick(int j, int low, int high);
    bit [63:0] base;
    base = burst_key_base(j, urange(0, low, high));
    if (chance(0, 60)) return base + 64'h2000 + 64'(urange(0, 0, 15)) * 64'h80;
    return base + 64'(urange(0, 0, 16'h3FFF));
  endfunction

  // each engine takes one lookup of trees 0 to 3 and two of trees 4 to 7 per burst, in slots 0 to 11, and the order of
  // the groups rotates. Between bursts the leaf boundaries move, so stale cached parents send lookups to sibling steps
  // or to restarts.
  task automatic cache_bursts();
    lookup_c burst [$];
    int      group_of [$];
    int      per_engine [8][12];
    int      rounds;
    int      used;

    if (!$value$plusargs("bursts=%d", rounds)) rounds = 6;
    burst_trees();
    set_cache(1'b1);
    set_limits(8, 32);
    latency_min = 24;
    latency_max = 40;
    qm_gap_pct = 0;
    cpl_ready_pct = 100;
    req_ready_pct = 100;
    counters_exact = 1'b1;
    clear_counters();
    for (int e = 0; e < 8; e++) begin
      engine_reads_seen[e] = 0;
      engine_reads_expected[e] = 0;
      for (int s = 0; s < 16; s++) slot_reads_seen[e][s] = 0;
    end

    for (int round = 0; round < rounds; round++) begin
      if (round > 0) begin
        for (int j = 0; j < 8; j++) begin
          for (int i = 0; i < 3; i++) begin
            burst_leaves(j, i, round % 2);
            burst_inner_node(j, i, round % 2);
          end
        end
      end

      // groups 0 to 3 are trees 0 to 3, groups 4 to 11 trees 4 to 7 under inner nodes 0 and 1, then 2
      burst.delete();
      group_of.delete();
      for (int n = 0; n < 12; n++) begin
        int g;
        int j;
        g = (round + n) % 12;
        j = (g < 4) ? g : 4 + (g - 4) / 2;
        for (int i = 0; i < 8; i++) begin
          if (g < 4) burst.push_back(submit(burst_pick(j, 0, 2), 3'(j), MODE_CACHED));
          else if (g % 2 == 0) burst.push_back(submit(burst_pick(j, 0, 1), 3'(j), MODE_CACHED));
          else burst.push_back(submit(burst_pick(j, 2, 2), 3'(j), MODE_CACHED));
          group_of.push_back(g);
        end
      end
      wait_quiet();

      // dispatch rotates over the engines, so eight lookups in a row reach eight engines
      for (int e = 0; e < 8; e++) for (int g = 0; g < 12; g++) per_engine[e][g] = 0;
      foreach (burst[i]) per_engine[burst[i].engine][group_of[i]]++;
      for (int e = 0; e < 8; e++) begin
        for (int g = 0; g < 12; g++) begin
          if (per_engine[e][g] != 1) fail($sformatf("burst %0d: engine %0d took %0d lookups of group %0d", round, e, per_engine[e][g], g));
        end
        if (engine_reads_seen[e] != engine_reads_expected[e]) begin
          fail($sformatf("burst %0d: engine %0d made %0d transport reads, the model expects %0d", round, e, engine_reads_seen[e],
                         engine_reads_expected[e]));
        end
      end
    end

    // every engine used every slot that any engine used
    used = 0;
    for (int e = 0; e < 8; e++) for (int s = 0; s < 16; s++) if (slot_reads_seen[e][s] > 0 && s + 1 > used) used = s + 1;
    note($sformatf("bursts kept slots 0 to %0d busy", used - 1));
    if (used < 4) fail($sformatf("bursts used %0d slots", used));
    for (int e = 0; e < 8; e++) begin
      for (int s = 0; s < used; s++) begin
        if (slot_reads_seen[e][s] == 0) fail($sformatf("engine %0d never read from slot %0d in the bursts", e, s));
      end
    end
    check_counters("cache bursts");
    if (expect_counter[C_SIBLINGS] == 0 || expect_counter[C_RESTARTS] == 0 || expect_counter[C_HITS] == 0) begin
      fail("bursts without sibling steps, restarts or hits");
    end
    note($sformatf("bursts: %0d lookups, %0d reads, %0d hits, %0d fills, %0d sibling steps, %0d restarts", expect_counter[C_LOOKUPS],
                   expect_counter[C_READS], expect_counter[C_HITS], expect_counter[C_FILLS], expect_counter[C_SIBLINGS],
                   expect_counter[C_RESTARTS]));
    counters_exact = 1'b0;
    latency_min = 4;
    latency_max = 20;
    qm_gap_pct = 20;
    cpl_ready_pct = 75;
    req_ready_pct = 80;
    note("checked: stale parents after sibling steps and restarts from every slot of every engine, lines 4 apart with other tag bits, exact reads per engine");
  endtask

  // concurrent appending writer

  localparam int LEAF_CAPACITY = 2;
  localparam int INNER_CAPACITY = 6;

  bit [63:0] writer_leaf;
  bit [63:0] writer_parent;
  bit [63:0] writer_root;
  bit [63:0] writer_next;
  bit [63:0] writer_free;
  bit [63:0] writer_keys [$];
  bit        writer_done;

  task automatic writer_update(input bit [63:0] address, input node_t image, input int lock_cycles);
    bit [63:0] version;
    node_t     staged;
    version = word(nodes[address], 0) & ~64'h1;
    nodes[address] = set_word(nodes[address], 0, version | 64'h1);
    wait_cycles(lock_cycles / 2);
    staged = set_word(set_word(image, 0, version | 64'h1), 31, version + 64'h2);
    nodes[address] = staged;
    wait_cycles(lock_cycles - lock_cycles / 2);
    nodes[address] = set_word(staged, 0, version + 64'h2);
  endtask

  function automatic node_t with_entry(node_t image, bit [63:0] key, bit [63:0] child, bit leaf);
    int n;
    n = key_count(image);
    image = set_word(image, 5 + n, key);
    image = set_word(image, leaf ? 17 + n : 18 + n, child);
    image = set_word(image, 1, {word(image, 1)[63:8], 8'(n + 1)});
    return image;
  endfunction

  function automatic bit [63:0] writer_alloc();
    bit [63:0] address;
    address = writer_free;
    writer_free += 64'h100;
    return address;
  endfunction

  task automatic writer_append(input bit [63:0] key, input bit [63:0] value);
    node_t     image;
    bit [63:0] fresh;
    bit [63:0] keys [$];
    bit [63:0] children [$];
    int        lock;
    lock = urange(0, 2, 10);
    write_start[key] = cycle;
    write_value[key] = value;
    image = nodes[writer_leaf];
    if (key_count(image) < LEAF_CAPACITY) begin
      writer_update(writer_leaf, with_entry(image, key, value, 1'b1), lock);
      write_visible[key] = cycle;
      return;
    end

    // split: the new right leaf holds the key and the old leaf points to it
    fresh = writer_alloc();
    keys = '{key};
    children = '{value};
    put_node(fresh, 0, key, KEY_MAX, 64'h0, keys, children, tree_rkey[writer_tree]);
    image = set_word(set_word(image, 3, key), 4, fresh);
    writer_update(writer_leaf, image, lock);
    write_visible[key] = cycle;
    writer_leaf = fresh;
    wait_cycles(urange(0, 0, 20));

    image = nodes[writer_parent];
    if (key_count(image) + 1 < INNER_CAPACITY) begin
      writer_update(writer_parent, with_entry(image, key, fresh, 1'b0), urange(0, 2, 10));
      return;
    end
    begin
      bit [63:0] parent;
      parent = writer_alloc();
      keys.delete();
      children = '{fresh};
      put_node(parent, 1, key, KEY_MAX, 64'h0, keys, children, tree_rkey[writer_tree]);
      image = set_word(set_word(image, 3, key), 4, parent);
      writer_update(writer_parent, image, urange(0, 2, 10));
      writer_parent = parent;
      wait_cycles(urange(0, 0, 20));
      image = nodes[writer_root];
      if (key_count(image) >= 12) fail("writer root is full");
      writer_update(writer_root, with_entry(image, key, parent, 1'b0), urange(0, 2, 10));
    end
  endtask

  task automatic writer_tree_build();
    bit [63:0] last;
    int        leaves;
    make_keys(writer_tree, 20, 64'h1000_0000, 64'h1FFF_FFFF, 1'b0);
    writer_root = build_tree(writer_tree, LEAF_CAPACITY, 4, 64'h0000_0005_5000_0000, 64'h100, 0, 32'h5151_0005, KEY_MAX);
    writer_free = 64'h0000_0005_5000_0000 + 64'h100 * 64'(tree_keys[writer_tree].size() + 8);

    // rightmost leaf and level-1 node
    leaves = (tree_keys[writer_tree].size() + LEAF_CAPACITY - 1) / LEAF_CAPACITY;
    writer_leaf = 64'h0000_0005_5000_0000 + 64'h100 * 64'(leaves - 1);
    writer_parent = 64'h0000_0005_5000_0000 + 64'h100 * 64'(leaves + (leaves + 3) / 4 - 1);
    if (level(nodes[writer_parent]) != 1 || word(nodes[writer_parent], 4) != 64'h0) fail("writer tree layout");
    if (word(nodes[writer_leaf], 4) != 64'h0) fail("writer tree leaf layout");
    last = tree_keys[writer_tree][tree_keys[writer_tree].size() - 1];
    writer_next = (last & ~64'hFFFF) + 64'h1_0000;
    initial_value.delete();
    for (int i = 0; i < tree_keys[writer_tree].size(); i++) initial_value[tree_keys[writer_tree][i]] = tree_values[writer_tree][i];
    commit_tree(writer_tree);
  endtask

  function automatic bit [63:0] writer_pick();
    int n;
    case (urange(0, 0, 9))
      0, 1: return pick_key(writer_tree);
      2: return writer_next + 64'h1_0000 * 64'(urange(0, 0, 3));
      3: return writer_next + 64'h8000;
      default: begin
        n = writer_keys.size();
        if (n == 0) return writer_next;
        return writer_keys[urange(0, (n > 8) ? n - 8 : 0, n - 1)];
      end
    endcase
  endfunction

  task automatic test_writer();
    lookup_c   l;
    bit [31:0] data;
    int        appends;
    int        step_limits_before;
    bit [63:0] r_addr;
    bit [63:0] leaf_a;
    bit [63:0] leaf_b;
    bit [63:0] keys [$];
    bit [63:0] children [$];

    if (!$value$plusargs("appends=%d", appends)) appends = 60;
    steps_exact = 1'b0;
    writer_tree_build();
    set_limits(8, 10);
    latency_min = 4;
    latency_max = 24;
    cpl_ready_pct = 80;

    // appending writer against lookups of old, new and coming keys
    writer_done = 1'b0;
    fork
      begin
        for (int i = 0; i < appends; i++) begin
          bit [63:0] key;
          key = writer_next;
          writer_next += 64'h1_0000;
          writer_append(key, rand64(3));
          writer_keys.push_back(key);
          wait_cycles(urange(0, 40, 100));
        end
        writer_done = 1'b1;
      end
      begin
        while (!writer_done) begin
          l = submit(writer_pick(), writer_tree, MODE_WRITER);
          if (chance(0, 30)) begin
            lookup_c other;
            int t;
            t = urange(0, 1, 3);
            other = submit(pick_key(t), 3'(t), MODE_EXACT);
          end
          while (qm_queue.size() > 4 || pending.size() > 24) @(posedge core_clk);
        end
      end
    join
    wait_quiet();
    for (int i = 0; i < 40; i++) begin
      l = submit(writer_keys[urange(0, 0, writer_keys.size() - 1)], writer_tree, MODE_WRITER);
    end
    wait_quiet();
    if (status_count[STEP_LIMIT] != 0) fail($sformatf("%0d STEP_LIMIT completions with the appending writer", status_count[STEP_LIMIT]));
    reg_read(REG_RETRIES, data);
    note($sformatf("writer appended %0d keys; RETRIES %0d", appends, data));
    reg_read(REG_SIBLING_STEPS, data);
    note($sformatf("SIBLING_STEPS %0d", data));
    if (data == 0) fail("no sibling step was taken");
    reg_read(REG_RESTARTS, data);
    note($sformatf("RESTARTS %0d, CACHE_HITS follows", data));
    reg_read(REG_CACHE_HITS, data);
    note($sformatf("CACHE_HITS %0d", data));

    // torn reads and locks on a static tree
    for (int i = 0; i < 12; i++) begin
      int t;
      bit [63:0] path [$];
      t = 1 + (i % 3);
      l = submit(pick_key(t), 3'(t), MODE_EXACT);
      path_of(t, l.key, path);
      torn_budget[path[path.size() - 1]] = 1;
      l.nodes_slack = 1;
      wait_done(l);
    end
    torn_budget.delete();
    reg_read(REG_RETRIES, data);
    if (data == 0) fail("neither the writer nor the torn reads caused a re-read");

    // a stale cached root sends lookups below a low fence; they restart from the root
    set_limits(8, 32);
    invalidate();
    r_addr = 64'h0000_0006_0000_0300;
    leaf_a = 64'h0000_0006_0000_1000;
    leaf_b = 64'h0000_0006_0000_1100;
    keys = '{64'd100, 64'd110, 64'd120, 64'd130};
    children = '{64'hB100, 64'hB110, 64'hB120, 64'hB130};
    put_node(leaf_b, 0, 64'd100, KEY_MAX, 64'h0, keys, children, 32'h6060_0006);
    keys = '{64'd10, 64'd20, 64'd30};
    children = '{64'hA010, 64'hA020, 64'hA030};
    put_node(leaf_a, 0, 64'd0, 64'd100, leaf_b, keys, children, 32'h6060_0006);
    keys = '{64'd100};
    children = '{leaf_a, leaf_b};
    put_node(r_addr, 1, 64'd0, KEY_MAX, 64'h0, keys, children, 32'h6060_0006);
    tree_root[6] = r_addr;
    tree_rkey[6] = 32'h6060_0006;
    commit_tree(6);
    counters_exact = 1'b1;
    clear_counters();
    for (int i = 0; i < 16; i++) seq((i % 2) ? 64'd20 : 64'd120, 3'd6, l);

    // keys 100 to 139 move into leaf A, leaf B starts at 140
    keys = '{64'd10, 64'd20, 64'd30, 64'd100, 64'd110, 64'd120, 64'd130};
    children = '{64'hA010, 64'hA020, 64'hA030, 64'hB100, 64'hB110, 64'hB120, 64'hB130};
    put_node(leaf_a, 0, 64'd0, 64'd140, leaf_b, keys, children, 32'h6060_0006);
    keys = '{64'd140, 64'd150};
    children = '{64'hB140, 64'hB150};
    put_node(leaf_b, 0, 64'd140, KEY_MAX, 64'h0, keys, children, 32'h6060_0006);
    keys = '{64'd140};
    children = '{leaf_a, leaf_b};
    put_node(r_addr, 1, 64'd0, KEY_MAX, 64'h0, keys, children, 32'h6060_0006);
    for (int i = 0; i < 16; i++) begin
      seq((i % 3 == 0) ? 64'd150 : 64'd120 + 64'(i % 2) * 64'd10, 3'd6, l);
    end
    wait_quiet();
    check_counters("restart below the low fence");
    if (expect_counter[C_RESTARTS] == 0) fail("no restart below a low fence happened");
    note($sformatf("%0d restarts below the low fence, as the model predicts", expect_counter[C_RESTARTS]));

    // a stale cached parent and a chain past the step limit: one restart with the cache bypassed
    step_limits_before = status_count[STEP_LIMIT];
    set_limits(8, 4);
    invalidate();
    clear_counters();
    for (int i = 0; i < 8; i++) seq(64'd20, 3'd6, l);

    // leaf A now ends at 100 and a chain of five leaves follows; the root in memory points at each
    begin
      bit [63:0] chain [6];
      for (int i = 0; i < 6; i++) chain[i] = 64'h0000_0006_0000_2000 + 64'h100 * 64'(i);
      for (int i = 0; i < 6; i++) begin
        keys = '{64'd100 + 64'd10 * 64'(i), 64'd105 + 64'd10 * 64'(i)};
        children = '{64'hC000 + 64'(i), 64'hC100 + 64'(i)};
        put_node(chain[i], 0, 64'd100 + 64'd10 * 64'(i), (i == 5) ? KEY_MAX : 64'd110 + 64'd10 * 64'(i),
                 (i == 5) ? 64'h0 : chain[i + 1], keys, children, 32'h6060_0006);
      end
      keys = '{64'd10, 64'd20, 64'd30};
      children = '{64'hA010, 64'hA020, 64'hA030};
      put_node(leaf_a, 0, 64'd0, 64'd100, chain[0], keys, children, 32'h6060_0006);
      keys = '{64'd100, 64'd110, 64'd120, 64'd130, 64'd140, 64'd150};
      children = '{leaf_a, chain[0], chain[1], chain[2], chain[3], chain[4], chain[5]};
      put_node(r_addr, 1, 64'd0, KEY_MAX, 64'h0, keys, children, 32'h6060_0006);
      for (int i = 0; i < 10; i++) seq((i % 2) ? 64'd125 : 64'd135, 3'd6, l);
      for (int i = 0; i < 8; i++) seq(64'd135, 3'd6, l);
    end
    wait_quiet();
    check_counters("step limit on a cached path");
    counters_exact = 1'b0;
    if (status_count[STEP_LIMIT] != step_limits_before) fail("a lookup on a cached path ended at the step limit");
    set_limits(8, 32);
    note("checked: appending writer with locks and torn reads (R3, no STEP_LIMIT), sibling steps, restarts below the low fence, bypass restart at the step limit");
  endtask

  // errors

  task automatic expect_fixed(input bit [63:0] key, input int tree, input bit [3:0] status, input int count, output lookup_c l);
    l = submit(key, 3'(tree), MODE_FIXED);
    l.expect_result.status = status;
    l.expect_result.value = 64'h0;
    l.expect_result.count = count;
    wait_done(l);
  endtask

  // addresses of the nodes a clean lookup visits
  function automatic void path_of(int tree, bit [63:0] key, output bit [63:0] path [$]);
    bit [63:0] current;
    node_t     node;
    path.delete();
    current = tree_root[tree];
    for (int i = 0; i < 64; i++) begin
      path.push_back(current);
      node = read_node(current);
      if (key < word(node, 2)) current = tree_root[tree];
      else if (key >= word(node, 3) && word(node, 4) != 64'h0) current = word(node, 4);
      else if (level(node) == 0) break;
      else current = word(node, 17 + rank(node, key));
    end
  endfunction

  // sibling steps, re-reads of torn images and restarts on many engines at once, all counted exactly
  task automatic concurrent_steps();
    bit [63:0] keys [$];
    bit [63:0] children [$];
    bit [63:0] path [$];
    bit [63:0] key;
    bit [63:0] node;
    lookup_c   l;

    // the root of tree 6 sends keys from 4000 to a leaf whose low fence is 5000, so keys below 5000 restart there
    keys = '{64'd1000, 64'd2000, 64'd3000};
    children = '{64'hF100, 64'hF200, 64'hF300};
    put_node(64'h0000_0067_0000_1100, 0, 64'd0, 64'd4000, 64'h0000_0067_0000_1200, keys, children, 32'h6767_0006);
    keys = '{64'd5000, 64'd6000};
    children = '{64'hF500, 64'hF600};
    put_node(64'h0000_0067_0000_1200, 0, 64'd5000, KEY_MAX, 64'h0, keys, children, 32'h6767_0006);
    keys = '{64'd4000};
    children = '{64'h0000_0067_0000_1100, 64'h0000_0067_0000_1200};
    put_node(64'h0000_0067_0000_1300, 1, 64'd0, KEY_MAX, 64'h0, keys, children, 32'h6767_0006);
    tree_root[6] = 64'h0000_0067_0000_1300;
    tree_rkey[6] = 32'h6767_0006;
    commit_tree(6);

    set_limits(8, 6);
    counters_exact = 1'b1;
    clear_counters();
    for (int i = 0; i < 240; i++) begin
      int t;
      t = (i % 8 == 7) ? 6 : 1 + (i % 3);
      key = (t == 6) ? 64'(urange(0, 0, 6500)) : pick_key(t);

      // each node gets at most two torn reads, so no lookup reaches the retry limit
      path_of(t, key, path);
      if (t != 6 && chance(0, 15)) begin
        node = path[urange(0, 0, path.size() - 1)];
        if (!torn_budget.exists(node)) torn_budget[node] = urange(0, 1, 2);
      end
      l = submit(key, 3'(t), MODE_EXACT);
      l.nodes_slack = (t == 6) ? 0 : 2 * path.size();
      while (qm_queue.size() > 12) @(posedge core_clk);
    end
    wait_quiet();
    check_counters("many engines at once");
    note($sformatf("%0d re-reads, %0d sibling steps, %0d restarts, %0d errors over %0d lookups on all engines",
                   expect_counter[C_RETRIES], expect_counter[C_SIBLINGS], expect_counter[C_RESTARTS], expect_counter[C_ERRORS],
                   expect_counter[C_LOOKUPS]));
    if (expect_counter[C_RETRIES] == 0 || expect_counter[C_SIBLINGS] == 0 || expect_counter[C_RESTARTS] == 0) begin
      fail("the mix lacks re-reads, sibling steps or restarts");
    end
    torn_budget.delete();
    counters_exact = 1'b0;
    set_limits(8, 32);
  endtask

  // every slot of every engine counts sixteen re-reads: each lookup has a leaf of its own that is torn seventeen times
  task automatic retries_in_every_slot();
    bit [63:0] keys [$];
    bit [63:0] children [$];
    bit [63:0] leaf;

    for (int i = 0; i < 8; i++) begin
      keys.delete();
      children.delete();
      for (int k = 0; k < 12; k++) begin
        leaf = 64'h0000_0069_0001_0000 + 64'h100 * 64'(12 * i + k);
        keys = '{64'd1000 * 64'(12 * i + k) + 64'd500};
        children = '{64'hD00D_0000 + 64'(12 * i + k)};
        put_node(leaf, 0, 64'd1000 * 64'(12 * i + k), (12 * i + k == 95) ? KEY_MAX : 64'd1000 * 64'(12 * i + k + 1),
                 (12 * i + k == 95) ? 64'h0 : leaf + 64'h100, keys, children, 32'h6969_0006);
        torn_budget[leaf] = 17;
      end
      keys.delete();
      children.delete();
      for (int k = 1; k < 12; k++) keys.push_back(64'd1000 * 64'(12 * i + k));
      for (int k = 0; k < 12; k++) children.push_back(64'h0000_0069_0001_0000 + 64'h100 * 64'(12 * i + k));
      put_node(64'h0000_0069_0000_0000 + 64'h100 * 64'(i + 1), 1, 64'd12000 * 64'(i), (i == 7) ? KEY_MAX : 64'd12000 * 64'(i + 1),
               (i == 7) ? 64'h0 : 64'h0000_0069_0000_0000 + 64'h100 * 64'(i + 2), keys, children, 32'h6969_0006);
    end
    keys.delete();
    children.delete();
    for (int i = 0; i < 8; i++) begin
      if (i > 0) keys.push_back(64'd12000 * 64'(i));
      children.push_back(64'h0000_0069_0000_0000 + 64'h100 * 64'(i + 1));
    end
    put_node(64'h0000_0069_0000_0000, 2, 64'h0, KEY_MAX, 64'h0, keys, children, 32'h6969_0006);
    tree_root[6] = 64'h0000_0069_0000_0000;
    tree_rkey[6] = 32'h6969_0006;
    commit_tree(6);

    // the transport holds the root reads until twelve lookups sit in each engine
    set_limits(16, 32);
    hold_mask = 8'hFF;
    for (int n = 0; n < 96; n++) begin
      lookup_c l;
      l = submit(64'd1000 * 64'(n) + 64'd500, 3'd6, MODE_FIXED);
      l.expect_result.status = RETRY_LIMIT;
      l.expect_result.value = 64'h0;
      l.expect_result.count = 19;
    end
    while (qm_queue.size() > 0) @(posedge core_clk);
    wait_cycles(150);
    release_all();
    wait_quiet();
    foreach (torn_budget[a]) if (torn_budget[a] != 0) fail($sformatf("%0d torn reads of %h left", torn_budget[a], a));
    torn_budget.delete();
  endtask

  task automatic test_errors();
    lookup_c   l;
    lookup_c   others [$];
    bit [63:0] path [$];
    bit [63:0] key;
    bit [31:0] data;
    int        dropped;
    int        tag;

    set_cache(1'b0);
    latency_min = 4;
    latency_max = 16;
    concurrent_steps();
    steps_exact = 1'b0;

    // a read error on each beat, at each depth
    for (int b = 0; b < 4; b++) begin
      for (int depth = 0; depth < 4; depth++) begin
        key = tree_keys[3][urange(0, 0, tree_keys[3].size() - 1)];
        path_of(3, key, path);
        if (depth >= path.size()) continue;
        wait_quiet();
        error_plan[path[depth]].push_back(4'b0001 << b);
        expect_fixed(key, 3, READ_ERROR, depth + 1, l);
      end
    end
    key = tree_keys[2][3];
    path_of(2, key, path);
    error_plan[path[1]].push_back(4'b1111);
    expect_fixed(key, 2, READ_ERROR, 2, l);

    // the slot stays with the failed read until beat 3, while other lookups pass
    delay_after_error = 80;
    key = tree_keys[1][5];
    path_of(1, key, path);
    error_plan[path[0]].push_back(4'b0001);
    l = submit(key, 3'd1, MODE_FIXED);
    l.expect_result.status = READ_ERROR;
    l.expect_result.value = 64'h0;
    l.expect_result.count = 1;
    for (int i = 0; i < 24; i++) others.push_back(submit(pick_key(2 + (i % 3)), 3'(2 + (i % 3)), MODE_EXACT));
    wait_done(l);
    wait_quiet();
    delay_after_error = 0;
    note("checked: READ_ERROR on each beat and depth, completion only after beat 3, delayed beats kept from other lookups");

    // retry limit, torn reads within it, and the step limit
    set_limits(2, 32);
    key = tree_keys[2][10];
    path_of(2, key, path);
    torn_budget[path[path.size() - 1]] = 3;
    expect_fixed(key, 2, RETRY_LIMIT, path.size() + 2, l);
    torn_budget[path[1]] = 2;
    l = submit(key, 3'd2, MODE_EXACT);
    l.nodes_slack = 2;
    wait_done(l);
    if (int'(l.record[95:88]) != path.size() + 2) fail($sformatf("two torn reads gave %0d nodes, expected %0d", l.record[95:88], path.size() + 2));
    set_limits(0, 32);
    torn_budget[path[0]] = 1;
    expect_fixed(key, 2, RETRY_LIMIT, 1, l);
    retries_in_every_slot();
    set_limits(8, 32);

    begin
      bit [63:0] chain [6];
      bit [63:0] keys [$];
      bit [63:0] children [$];
      for (int i = 0; i < 6; i++) chain[i] = 64'h0000_0066_0000_0000 + 64'h100 * 64'(i);
      for (int i = 0; i < 6; i++) begin
        keys = '{64'd1000 + 64'd100 * 64'(i), 64'd1050 + 64'd100 * 64'(i)};
        children = '{64'hD000 + 64'(i), 64'hD100 + 64'(i)};
        put_node(chain[i], 0, (i == 0) ? 64'd0 : 64'd1000 + 64'd100 * 64'(i), (i == 5) ? KEY_MAX : 64'd1100 + 64'd100 * 64'(i),
                 (i == 5) ? 64'h0 : chain[i + 1], keys, children, 32'h6161_0006);
      end
      keys.delete();
      children = '{chain[0]};
      put_node(64'h0000_0066_0000_1000, 1, 64'd0, KEY_MAX, 64'h0, keys, children, 32'h6161_0006);

      // a leaf whose low fence lies above the keys its parent sends it
      keys = '{64'd5000};
      children = '{64'hE000};
      put_node(64'h0000_0066_0000_1100, 0, 64'd5000, KEY_MAX, 64'h0, keys, children, 32'h6161_0006);
      keys = '{64'd4000};
      children = '{64'h0000_0066_0000_1000, 64'h0000_0066_0000_1100};
      put_node(64'h0000_0066_0000_1200, 2, 64'd0, KEY_MAX, 64'h0, keys, children, 32'h6161_0006);
      tree_root[6] = 64'h0000_0066_0000_1200;
      tree_rkey[6] = 32'h6161_0006;
      commit_tree(6);
    end
    set_cache(1'b0);
    set_limits(8, 4);
    for (int i = 0; i < 6; i++) begin
      exact(64'd1050 + 64'd100 * 64'(i), 3'd6, l);
    end
    exact(64'd4500, 3'd6, l);
    if (l.record[83:80] != STEP_LIMIT) fail("a restart loop did not end at the step limit");
    set_cache(1'b1);
    invalidate();
    for (int i = 0; i < 6; i++) seq(64'd1050 + 64'd100 * 64'(i), 3'd6, l);
    for (int i = 0; i < 6; i++) seq(64'd1050 + 64'd100 * 64'(i), 3'd6, l);
    set_limits(8, 32);
    note("checked: RETRY_LIMIT at limits 2 and 0, torn reads within the limit, STEP_LIMIT along a sibling chain and a restart loop, the bypass restart on a cached path");

    // NO_TREE
    set_root(6, 64'h0000_0066_0000_1200, 32'h6161_0006, 1'b0);
    for (int i = 0; i < 4; i++) seq(rand64(0), 3'd6, l);
    reg_expect(REG_ROOT_TABLE + 12'h6C, 32'h0, "ROOT[6] valid");
    seq(rand64(0), 3'd7, l);

    // smallest and largest keys, rightmost nodes with null siblings
    for (int t = 0; t < 5; t++) begin
      exact(64'h0, 3'(t), l);
      exact(KEY_MAX, 3'(t), l);
      exact(KEY_MAX - 1, 3'(t), l);
      exact(64'h1, 3'(t), l);
    end
    note("checked: NO_TREE with no read issued, keys 0 and 2^64-1 at nodes with null siblings (R10)");

    // beats no slot expects are dropped, and their credits come back
    wait_quiet();
    counters_exact = 1'b0;
    reg_read(REG_DROPPED_BEATS, data);
    dropped = int'(data);
    strays.push_back('{tag: 16'h0080, number: 2'd0, error: 1'b0, data: 512'h0});
    strays.push_back('{tag: 16'h0100 | 16'h0023, number: 2'd0, error: 1'b0, data: 512'h0});
    strays.push_back('{tag: 16'h000F, number: 2'd0, error: 1'b0, data: 512'h0});
    strays.push_back('{tag: 16'h003F, number: 2'd1, error: 1'b1, data: 512'h0});
    strays.push_back('{tag: 16'h0072, number: 2'd0, error: 1'b0, data: 512'h0});
    strays.push_back('{tag: 16'h0045, number: 2'd3, error: 1'b0, data: 512'h0});
    wait_cycles(40);
    expect_counter[C_DROPPED] += 6;

    // a beat out of order for a read in flight is dropped, the read then completes
    hold_mask = 8'hFF;
    l = submit(tree_keys[1][7], 3'd1, MODE_EXACT);
    while (reads.size() == 0) @(posedge core_clk);
    foreach (reads[t]) tag = t;
    reads[tag].pinned = 1'b1;
    script = '{tag};
    while (script.size() > 0) @(posedge core_clk);
    strays.push_back('{tag: 16'(tag), number: 2'd2, error: 1'b0, data: 512'h0});
    strays.push_back('{tag: 16'(tag), number: 2'd0, error: 1'b0, data: 512'h0});
    wait_cycles(20);
    expect_counter[C_DROPPED] += 2;
    release_all();
    wait_done(l);
    wait_quiet();
    reg_read(REG_DROPPED_BEATS, data);
    if (int'(data) != dropped + 8) fail($sformatf("DROPPED_BEATS moved from %0d to %0d, expected +8", dropped, data));
    check_counters("errors");
    note("checked: beats with tag bits 15:7 set, slot 15, idle slots and out of order dropped and counted, their credits returned");

    // a lookup in the first cycle after a core reset finds no tree
    wait_quiet();
    fork
      core_reset(16);
      begin
        wait_cycles(11);
        l = submit(tree_keys[2][1], 3'd2, MODE_EXACT);
      end
    join
    wait_done(l);
    if (l.record[83:80] != NO_TREE) fail("the first lookup after a core reset did not complete with NO_TREE");
    if (l.reads_during != 0) fail("the first lookup after a core reset issued a read");
    note($sformatf("lookup accepted %0d cycles after core_rst_n rose: NO_TREE, no read (R6)", l.accept_cycle - core_release_cycle));
  endtask

  // registers

  task automatic test_regs();
    bit [31:0] data;
    bit [31:0] fills_event;
    bit [31:0] fills_done;
    bit        error;
    int        waits;
    lookup_c   l;
    lookup_c   old_lookups [$];
    bit [63:0] inner [$];

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, 32'h1, "CONTROL");
    reg_expect(REG_LIMITS, LIMITS_RESET, "LIMITS");
    reg_expect(REG_COMMAND, 32'h0, "COMMAND");
    reg_expect(REG_STATUS, 32'h3, "STATUS");
    reg_expect(REG_ROOT_ADDR_LO, tree_root[4][31:0], "ROOT_ADDR_LO");
    reg_expect(REG_ROOT_ADDR_HI, tree_root[4][63:32], "ROOT_ADDR_HI");
    reg_expect(REG_ROOT_RKEY, tree_rkey[4], "ROOT_RKEY");
    reg_expect(REG_ROOT_COMMIT, 32'h0, "ROOT_COMMIT");
    for (int i = 0; i < COUNTERS; i++) reg_expect(REG_LOOKUPS + 12'(4 * i), 32'h0, "counter");
    for (int t = 0; t < 8; t++) begin
      reg_expect(REG_ROOT_TABLE + 12'(16 * t), (t < 5) ? tree_root[t][31:0] : 32'h0, "ROOT address low");
      reg_expect(REG_ROOT_TABLE + 12'(16 * t + 4), (t < 5) ? tree_root[t][63:32] : 32'h0, "ROOT address high");
      reg_expect(REG_ROOT_TABLE + 12'(16 * t + 8), (t < 5) ? tree_rkey[t] : 32'h0, "ROOT remote key");
      reg_expect(REG_ROOT_TABLE + 12'(16 * t + 12), (t < 5) ? 32'h1 : 32'h0, "ROOT valid");
    end

    // read and write
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h1, "CONTROL");
    reg_write(REG_LIMITS, 32'hFFFF_A5C3);
    reg_expect(REG_LIMITS, 32'h0000_A5C3, "LIMITS");
    reg_write(REG_LIMITS, LIMITS_RESET);
    reg_write(REG_ROOT_ADDR_LO, 32'hDEAD_BE00);
    reg_write(REG_ROOT_ADDR_HI, 32'h0123_4567);
    reg_write(REG_ROOT_RKEY, 32'h89AB_CDEF);
    reg_expect(REG_ROOT_ADDR_LO, 32'hDEAD_BE00, "ROOT_ADDR_LO");
    reg_expect(REG_ROOT_ADDR_HI, 32'h0123_4567, "ROOT_ADDR_HI");
    reg_expect(REG_ROOT_RKEY, 32'h89AB_CDEF, "ROOT_RKEY");
    reg_write(REG_ROOT_COMMIT, 32'hFFFF_FF06);
    reg_expect(REG_ROOT_TABLE + 12'h60, 32'hDEAD_BE00, "ROOT[6] address low");
    reg_expect(REG_ROOT_TABLE + 12'h64, 32'h0123_4567, "ROOT[6] address high");
    reg_expect(REG_ROOT_TABLE + 12'h68, 32'h89AB_CDEF, "ROOT[6] remote key");
    reg_expect(REG_ROOT_TABLE + 12'h6C, 32'h1, "ROOT[6] valid");
    reg_expect(REG_ROOT_TABLE + 12'h5C, 32'h0, "ROOT[5] valid");
    reg_expect(REG_ROOT_TABLE + 12'h7C, 32'h0, "ROOT[7] valid");
    reg_expect(REG_ROOT_TABLE + 12'h3C, 32'h1, "ROOT[3] valid");
    reg_write(REG_ROOT_COMMIT, 32'h0000_0006);
    reg_expect(REG_ROOT_TABLE + 12'h6C, 32'h0, "ROOT[6] valid");
    reg_expect(REG_ROOT_TABLE + 12'h60, 32'hDEAD_BE00, "ROOT[6] address low");
    root_valid[6] = 1'b0;
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h3, "STATUS");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_write(REG_COMMAND, 32'h0);
    reg_expect(REG_COMMAND, 32'h0, "COMMAND");

    // unused offsets
    begin
      bit [11:0] offsets [9];
      offsets = '{12'h014, 12'h018, 12'h030, 12'h03C, 12'h068, 12'h0FC, 12'h180, 12'h800, 12'hFFC};
      foreach (offsets[i]) begin
        reg_write(offsets[i], 32'hFFFF_FFFF);
        reg_expect(offsets[i], 32'h0, "unused offset");
      end
    end
    reg_expect(REG_CONTROL, 32'h1, "CONTROL");
    reg_expect(REG_LIMITS, LIMITS_RESET, "LIMITS");

    // sizes and alignment other than aligned words are refused
    ahb_transfer(1'b1, 32'h0000_0008, 32'h0000_0101, 3'd0, 2'b10, 3'd0, data, error, waits);
    if (!error) fail("a byte write was not refused");
    ahb_transfer(1'b1, 32'h0000_0008, 32'h0000_0101, 3'd1, 2'b10, 3'd0, data, error, waits);
    if (!error) fail("a halfword write was not refused");
    ahb_transfer(1'b1, 32'h0000_000A, 32'h0000_0101, 3'd2, 2'b10, 3'd0, data, error, waits);
    if (!error) fail("a misaligned write was not refused");
    ahb_transfer(1'b1, 32'h0000_0008, 32'h0000_0101, 3'd3, 2'b10, 3'd0, data, error, waits);
    if (!error) fail("a doubleword write was not refused");
    ahb_transfer(1'b0, 32'h0000_0001, 32'h0, 3'd2, 2'b10, 3'd0, data, error, waits);
    if (!error) fail("a misaligned read was not refused");
    ahb_transfer(1'b0, 32'h0000_0000, 32'h0, 3'd0, 2'b10, 3'd0, data, error, waits);
    if (!error) fail("a byte read was not refused");
    reg_expect(REG_LIMITS, LIMITS_RESET, "LIMITS after refused writes");

    // IDLE and BUSY take no wait states; bursts are single transfers
    ahb_transfer(1'b1, 32'h0000_0008, 32'h0000_0000, 3'd2, 2'b00, 3'd0, data, error, waits);
    if (error || waits != 0) fail($sformatf("IDLE transfer: error %b, %0d wait states", error, waits));
    ahb_transfer(1'b1, 32'h0000_0008, 32'h0000_0000, 3'd2, 2'b01, 3'd1, data, error, waits);
    if (error || waits != 0) fail($sformatf("BUSY transfer: error %b, %0d wait states", error, waits));
    reg_expect(REG_LIMITS, LIMITS_RESET, "LIMITS after IDLE and BUSY");
    ahb_transfer(1'b1, 32'h0000_0008, 32'h0000_1005, 3'd2, 2'b10, 3'd3, data, error, waits);
    if (error) fail("an INCR4 write was refused");
    ahb_transfer(1'b0, 32'h0000_0008, 32'h0, 3'd2, 2'b11, 3'd3, data, error, waits);
    if (error || data != 32'h0000_1005) fail($sformatf("a SEQ read of LIMITS gave %h, error %b", data, error));
    reg_write(REG_LIMITS, LIMITS_RESET);

    // back-to-back accesses, the second waiting in its address phase
    begin
      bit [31:0] first;
      bit [31:0] second;
      ahb_pair(1'b1, REG_LIMITS, 32'h0000_1A05, 1'b0, REG_LIMITS, 32'h0, first, second);
      if (second != 32'h0000_1A05) fail($sformatf("read after a back-to-back write of LIMITS gave %h", second));
      ahb_pair(1'b0, REG_ID, 32'h0, 1'b0, REG_CONTROL, 32'h0, first, second);
      if (first != ID_VALUE || second != 32'h1) fail($sformatf("back-to-back reads of ID and CONTROL gave %h and %h", first, second));
      ahb_pair(1'b1, REG_ROOT_ADDR_LO, 32'h1234_5600, 1'b1, REG_ROOT_ADDR_HI, 32'h0000_0007, first, second);
      ahb_pair(1'b0, REG_ROOT_ADDR_LO, 32'h0, 1'b0, REG_ROOT_ADDR_HI, 32'h0, first, second);
      if (first != 32'h1234_5600 || second != 32'h0000_0007) fail($sformatf("back-to-back staging writes read back %h %h", first, second));
      ahb_pair(1'b1, REG_LIMITS, LIMITS_RESET, 1'b1, REG_ROOT_ADDR_HI, tree_root[4][63:32], first, second);
      reg_write(REG_ROOT_ADDR_LO, tree_root[4][31:0]);
    end
    note("checked: register map, reset values, read-only and unused offsets, refused sizes, IDLE, BUSY, bursts and back-to-back accesses");

    // counters after traffic, and their clear
    traffic(200, 0, 4);
    wait_quiet();
    check_counters("traffic");
    reg_read(REG_READS, data);
    note($sformatf("READS %0d after 200 lookups", data));
    clear_counters();
    check_counters("counter clear");

    // an invalidate while reads of inner nodes are outstanding in every slot and one lookup of each engine waits in
    // its context queue (R8)
    steps_exact = 1'b0;
    invalidate();
    path_inner(2, inner);
    foreach (inner[i]) hold_address[inner[i]] = 1'b1;
    for (int i = 0; i < 8 * (SLOTS + 1); i++) begin
      l = submit(pick_key(2), 3'd2, MODE_EITHER);
      l.other_at_completion = 1'b1;
      old_lookups.push_back(l);
    end
    while (qm_queue.size() > 0) @(posedge core_clk);
    wait_held(8 * SLOTS);
    send_first_beats();
    rebuild_leaves(2, 64'h0000_0000_0038_0000);
    reg_write(REG_COMMAND, 32'h1);
    reg_read(REG_FILLS, fills_event);
    release_all();
    wait_quiet();
    wait_cycles(8);
    reg_read(REG_FILLS, fills_done);
    if (fills_done != fills_event) begin
      fail($sformatf("FILLS rose from %0d to %0d after an invalidate, with only lookups running that were in the engines at the event",
                     fills_event, fills_done));
    end
    for (int i = 0; i < 96; i++) l = submit(pick_key(2), 3'd2, MODE_EXACT);
    wait_quiet();
    note("checked: no lookup in the engines at an invalidate, in a slot or in the context queue, set a line valid, and no later lookup found an image read before it (R8)");

    // root write with lookups waiting and in flight on a tree rebuilt in place
    old_lookups.delete();
    path_inner(2, inner);
    foreach (inner[i]) hold_address[inner[i]] = 1'b1;
    for (int i = 0; i < 200; i++) begin
      l = submit(pick_key(2), 3'd2, MODE_EITHER);
      l.other_at_completion = 1'b1;
      old_lookups.push_back(l);
    end
    while (qm_queue.size() > 0) @(posedge core_clk);
    wait_held(8);
    send_first_beats();
    rebuild_leaves(2, 64'h0000_0000_003C_0000);
    set_root(2, tree_root[2], tree_rkey[2], 1'b1);
    wait_cycles(10);
    for (int i = 0; i < 64; i++) l = submit(pick_key(2), 3'd2, MODE_EXACT);
    wait_cycles(200);
    release_all();
    wait_quiet();
    for (int i = 0; i < 64; i++) l = submit(pick_key(2), 3'd2, MODE_EXACT);
    wait_quiet();
    check_counters("root write");
    note("checked: after a root write, lookups dispatched before it fill no line that later lookups of the new tree hit");

    capture_phase();
  endtask

  // registers and lookups in capture, with the functional clocks stopped and both trees on scan_clk
  task automatic capture_phase();
    bit [31:0] data;
    lookup_c   l;
    longint    start;
    longint    scan_edges;

    wait_quiet();
    func_stop = 1'b1;
    wait (core_pin === 1'b0 && fab_pin === 1'b0);
    #(core_period + fab_period);
    test_mode = 1'b1;
    #(scan_period);
    capture = 1'b1;
    scan_run = 1'b1;
    start = cycle;
    repeat (4) @(posedge core_clk);
    note($sformatf("capture: core_clk and fab_clk stopped, test_mode 1, scan_en 0, scan_clk %0.1f ns", scan_period));

    reg_expect(REG_ID, ID_VALUE, "ID in capture");
    reg_expect(REG_STATUS, 32'h3, "STATUS in capture");
    set_limits(6, 24);
    reg_expect(REG_LIMITS, 32'h0000_1806, "LIMITS in capture");
    set_cache(1'b0);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL in capture");
    counters_exact = 1'b1;
    reg_write(REG_ROOT_ADDR_LO, 32'h0BAD_C000);
    reg_expect(REG_ROOT_ADDR_LO, 32'h0BAD_C000, "ROOT_ADDR_LO in capture");
    clear_counters();
    for (int i = 0; i < 2; i++) exact(pick_key(1 + i), 3'(1 + i), l);
    wait_quiet();
    check_counters("capture");
    reg_read(REG_READS, data);
    if (data == 0) fail("no read counted in capture");
    counters_exact = 1'b0;
    set_limits(8, 32);
    set_cache(1'b1);
    scan_edges = cycle - start;

    // stop scan_clk low before test_mode falls, then restart the functional clocks
    scan_run = 1'b0;
    wait (scan_pin === 1'b0);
    #(2.0 * scan_period);
    capture = 1'b0;
    test_mode = 1'b0;
    #(scan_period);
    func_stop = 1'b0;
    repeat (8) @(posedge core_clk);
    reg_expect(REG_LIMITS, LIMITS_RESET, "LIMITS after capture");
    exact(pick_key(3), 3'd3, l);
    wait_quiet();
    note($sformatf("checked: %0d scan_clk cycles in capture with AHB writes and reads, counters and lookups on scan_clk, then func again",
                   scan_edges));
  endtask

  // level-1 and level-2 nodes of a tree
  function automatic void path_inner(int tree, output bit [63:0] inner [$]);
    inner.delete();
    foreach (nodes[address]) begin
      if (node_rkey.exists(address) && node_rkey[address] == tree_rkey[tree] && level(nodes[address]) >= 1 &&
          address != tree_root[tree]) begin
        inner.push_back(address);
      end
    end
  endfunction

  task automatic wait_held(input int count);
    int waited;
    int held;
    waited = 0;
    do begin
      held = 0;
      foreach (reads[t]) begin
        if (reads[t].held) held++;
      end
      @(posedge core_clk);
      waited++;
    end while (held < count && waited < 3000);
    if (held < count) fail($sformatf("only %0d reads held, expected %0d", held, count));
  endtask

  // beat 0 of every held read, so that their fills claim lines before the event
  task automatic send_first_beats();
    foreach (reads[t]) begin
      if (reads[t].held && reads[t].next_beat == 0) script.push_back(t);
    end
    while (script.size() > 0) @(posedge core_clk);
    wait_cycles(8);
  endtask

  // new leaves with new values at new addresses; level-1 nodes rewritten in place to point at them
  function automatic void rebuild_leaves(int tree, bit [63:0] base);
    bit [63:0] inner [$];
    bit [63:0] next;
    node_t     image;
    next = base;
    path_inner(tree, inner);
    foreach (inner[i]) begin
      image = nodes[inner[i]];
      if (level(image) != 1) continue;
      for (int c = 0; c <= key_count(image); c++) begin
        bit [63:0] old_leaf;
        node_t     leaf;
        old_leaf = word(image, 17 + c);
        leaf = nodes[old_leaf];
        for (int v = 0; v < key_count(leaf); v++) leaf = set_word(leaf, 17 + v, word(leaf, 17 + v) ^ 64'h5A5A_0000_0000_0001);
        nodes[next] = leaf;
        node_rkey[next] = tree_rkey[tree];
        image = set_word(image, 17 + c, next);
        next += 64'h100;
      end
      image = set_word(image, 0, word(image, 0) + 64'h2);
      image = set_word(image, 31, word(image, 0));
      nodes[inner[i]] = image;
    end

    // siblings among the new leaves follow the old order
    foreach (nodes[address]) begin
      if (address >= base && address < next && word(nodes[address], 4) != 64'h0) begin
        bit [63:0] old_sibling;
        old_sibling = word(nodes[address], 4);
        for (bit [63:0] a = base; a < next; a += 64'h100) begin
          if (word(nodes[a], 2) == word(nodes[old_sibling], 2) && word(nodes[a], 3) == word(nodes[old_sibling], 3)) begin
            nodes[address] = set_word(nodes[address], 4, a);
          end
        end
      end
    end
  endfunction

  // one engine alone

  task automatic test_single_engine();
    lookup_c l;
    lookup_c mine [$];
    park();
    interleave = 16;
    for (int phase = 0; phase < 3; phase++) begin
      req_ready_pct = (phase == 0) ? 100 : (phase == 1) ? 50 : 90;
      latency_min = (phase == 0) ? 1 : 4;
      latency_max = (phase == 0) ? 3 : 30;
      for (int i = 0; i < 60; i++) begin
        int t;
        t = urange(0, 1, 4);
        mine.push_back(submit(pick_key(t), 3'(t), MODE_EXACT));
        while (qm_queue.size() > 8) @(posedge core_clk);
      end
      wait_quiet();
    end
    foreach (mine[i]) begin
      if (mine[i].engine != KEEP) fail($sformatf("lookup ran on engine %0d while only engine %0d had contexts", mine[i].engine, KEEP));
    end
    req_ready_pct = 80;
    unpark();
    note("checked: one active engine with the arbiter otherwise idle, no tag taken twice (R4), 64 contexts per engine");
  endtask

  // resets

  // an access whose address phase is sampled at the given fab edge after the current time
  task automatic ahb_at_edge(input int edge_number, input bit write, input bit [11:0] offset, input bit [31:0] wdata,
                             output bit [31:0] rdata, output bit error, output int sampled);
    longint start;
    int     waits;
    start = fab_cycle;
    repeat (edge_number - 1) @(posedge fab_clk);
    if (edge_number > 1) #(fab_period * 0.25);
    ahb_cmd_at_once = 1'b1;
    ahb_transfer(write, {20'h0, offset}, wdata, 3'd2, 2'b10, 3'd0, rdata, error, waits);
    sampled = int'(ahb_address_edge - start) + 1;
  endtask

  task automatic check_reset_values(input string where);
    reg_expect(REG_CONTROL, 32'h1, {where, ": CONTROL"});
    reg_expect(REG_LIMITS, LIMITS_RESET, {where, ": LIMITS"});
    reg_expect(REG_ROOT_ADDR_LO, 32'h0, {where, ": ROOT_ADDR_LO"});
    reg_expect(REG_ROOT_ADDR_HI, 32'h0, {where, ": ROOT_ADDR_HI"});
    reg_expect(REG_ROOT_RKEY, 32'h0, {where, ": ROOT_RKEY"});
    check_counters(where);
    for (int t = 0; t < 8; t++) reg_expect(REG_ROOT_TABLE + 12'(16 * t + 12), 32'h0, {where, ": ROOT valid"});
    reg_expect(REG_STATUS, 32'h3, {where, ": STATUS"});
  endtask

  task automatic recommit();
    for (int t = 0; t < 5; t++) commit_tree(t);
  endtask

  task automatic test_core_reset();
    lookup_c   l;
    bit [31:0] data;
    bit        error;
    int        waits;

    // alone, at the minimum length, with an AHB read at each fab edge after it
    for (int edge_number = 1; edge_number <= 9; edge_number++) begin
      int sampled;
      set_limits(5, 20);
      set_cache(1'b0);
      core_reset(16);
      ahb_at_edge(edge_number, 1'b0, REG_ID, 32'h0, data, error, sampled);
      if (sampled != edge_number) note($sformatf("address phase sampled at fab edge %0d, aimed at %0d", sampled, edge_number));
      if (sampled <= 2 && !error) fail($sformatf("AHB read sampled at fab edge %0d after core_rst_n rose was not refused", sampled));
      if (sampled >= 8 && error) fail($sformatf("AHB read sampled at fab edge %0d after core_rst_n rose was refused", sampled));
      if (!error && data != ID_VALUE) fail($sformatf("AHB read at fab edge %0d after the core reset returned %h", sampled, data));
      note($sformatf("AHB read at fab edge %0d after the core reset: %s", sampled, pick_word(error, "ERROR", "OKAY")));
      wait_up();
      check_reset_values("core reset alone");
      check_transport_idle("core reset alone");
    end

    // in mid-traffic, at random points and lengths
    for (int round = 0; round < 4; round++) begin
      recommit();
      fork
        traffic(400, 0, 4);
        begin
          wait_cycles(urange(0, 100, 900));
          traffic_stop = 1'b1;
          core_reset((round == 0) ? 16 : urange(0, 16, 40));
        end
      join
      traffic_stop = 1'b0;
      wait_up();
      while (qm_queue.size() > 0) @(posedge core_clk);
      wait_quiet();
      check_transport_idle("after a core reset in traffic");
      recommit();
      traffic(40, 0, 4);
      wait_quiet();
      check_counters("after a core reset in traffic");
    end

    // an AHB access while the core is in reset gets ERROR and has no effect
    fork
      core_reset(40);
      begin
        wait_cycles(20);
        ahb_transfer(1'b1, {20'h0, REG_LIMITS}, 32'h0000_0A0A, 3'd2, 2'b10, 3'd0, data, error, waits);
        if (!error) fail("a write during a core reset was not refused");
      end
    join
    wait_up();
    reg_expect(REG_LIMITS, LIMITS_RESET, "LIMITS after a write during core reset");

    // in each cycle of a register write crossing
    for (int offset = 0; offset < 32; offset++) begin
      bit [31:0] value;
      value = 32'h0000_1300 | 32'(offset);
      reg_write(REG_LIMITS, 32'h0000_0F0F);
      fork
        ahb_transfer(1'b1, {20'h0, REG_LIMITS}, value, 3'd2, 2'b10, 3'd0, data, error, waits);
        begin
          @(posedge fab_clk);
          wait_cycles(offset);
          core_reset(16);
        end
      join
      wait_up();
      reg_expect(REG_LIMITS, LIMITS_RESET, $sformatf("LIMITS after a core reset at offset %0d of a write", offset));
      reg_expect(REG_CONTROL, 32'h1, "CONTROL after a core reset in a crossing");
    end
    cut_accesses();
    recommit();
    traffic(60, 0, 4);
    wait_quiet();
    note("checked: core reset alone, in traffic, at 16 cycles, in each core cycle of a write crossing, reads and writes cut by it; AHB and lookups right after (R6)");
  endtask

  // an access whose address phase is sampled at fab edge 0, with core_rst_n falling the given time after that edge
  task automatic cut_access(input bit write, input bit [11:0] offset, input bit [31:0] wdata, input real delay,
                            output bit [31:0] rdata, output bit error);
    int waits;
    fork
      ahb_transfer(write, {20'h0, offset}, wdata, 3'd2, 2'b10, 3'd0, rdata, error, waits);
      begin
        wait (ahb_hsel === 1'b1);
        @(posedge fab_clk);
        core_reset(16, delay);
      end
    join
    wait_up();
  endtask

  // core_rst_n falls 0 to 13.5 core cycles after the address phase of a read of STATUS, LOOKUPS or LIMITS, each
  // holding a value other than its reset value, and after that of a write of LIMITS
  task automatic cut_accesses();
    bit [11:0] offsets [3];
    bit [31:0] values [3];
    string     names [3];
    int        okay [4];
    bit [31:0] data;
    bit        error;
    real       delay;

    offsets = '{REG_STATUS, REG_LOOKUPS, REG_LIMITS};
    values = '{32'h0000_0003, 32'd3, 32'h0000_C685};
    names = '{"STATUS", "LOOKUPS", "LIMITS"};
    okay = '{0, 0, 0, 0};
    for (int step = 0; step < 28; step++) begin
      delay = core_period * real'(step) / 2.0;
      for (int r = 0; r < 3; r++) begin
        // three lookups of a tree that the reset left invalid
        if (r == 1) begin
          for (int i = 0; i < 3; i++) void'(submit(rand64(0), 3'd0, MODE_EXACT));
          wait_quiet();
        end
        if (r == 2) set_limits(8'h85, 8'hC6);
        cut_access(1'b0, offsets[r], 32'h0, delay, data, error);
        if (!error && data != values[r]) begin
          fail($sformatf("read of %s cut by a core reset %0.1f core cycles after its address phase: OKAY with %h, expected %h or ERROR",
                         names[r], real'(step) / 2.0, data, values[r]));
        end
        if (!error) okay[r]++;
      end

      // the write is undone by the reset, whatever the response
      if (step % 2 == 0) begin
        set_limits(8'h0F, 8'h0F);
        cut_access(1'b1, REG_LIMITS, 32'h0000_5A3C, delay, data, error);
        if (!error) okay[3]++;
        reg_expect(REG_LIMITS, LIMITS_RESET, $sformatf("LIMITS after a write cut by a core reset %0d core cycles after its address phase",
                                                       step / 2));
      end
    end
    note($sformatf("reads cut by a core reset: OKAY for STATUS %0d, LOOKUPS %0d, LIMITS %0d of 28; writes of LIMITS OKAY %0d of 14",
                   okay[0], okay[1], okay[2], okay[3]));
  endtask

  task automatic test_fab_reset();
    lookup_c   l;
    bit [31:0] data;
    bit        error;
    int        waits;
    bit        stop;
    stop = 1'b0;
    fork
      begin
        while (!stop) begin
          int t;
          t = urange(0, 0, 4);
          l = submit(pick_key(t), 3'(t), MODE_EXACT);
          wait_cycles(urange(0, 0, 12));
          while (qm_queue.size() > 8) @(posedge core_clk);
        end
      end
      begin
        // alone, at the minimum length, and a write at each fab edge after it
        for (int edge_number = 1; edge_number <= 8; edge_number++) begin
          int        sampled;
          bit [31:0] previous_limits;
          reg_read(REG_LIMITS, previous_limits);
          fab_reset(4);
          ahb_at_edge(edge_number, 1'b1, REG_LIMITS, 32'h0000_1100 | 32'(edge_number), data, error, sampled);
          if (error) fail($sformatf("AHB write sampled at fab edge %0d after fab_rst_n rose was refused", sampled));
          repeat (8) @(posedge fab_clk);
          reg_read(REG_LIMITS, data);
          if (sampled <= 4 && data != previous_limits) fail($sformatf("AHB write at fab edge %0d after a fab reset took effect", sampled));
          if (sampled >= 6 && data != (32'h0000_1100 | 32'(edge_number))) begin
            fail($sformatf("AHB write at fab edge %0d after a fab reset was not served: LIMITS %h", sampled, data));
          end
          note($sformatf("AHB write at fab edge %0d after the fab reset: %s", sampled, pick_word(data == previous_limits, "ignored", "served")));
        end
        fab_reset(9);
        ahb_at_edge(6, 1'b0, REG_ID, 32'h0, data, error, waits);
        if (error || data != ID_VALUE) fail($sformatf("AHB read at the 6th fab edge after a fab reset: error %b data %h", error, data));
        reg_write(REG_LIMITS, 32'h0000_1106);

        // a transfer during the fab reset is ignored
        fork
          fab_reset(12);
          begin
            repeat (7) @(posedge fab_clk);
            #(drive_delay);
            ahb_hsel = 1'b1;
            ahb_haddr = {20'h0, REG_LIMITS};
            ahb_htrans = 2'b10;
            ahb_hwrite = 1'b1;
            @(posedge fab_clk);
            #(drive_delay);
            ahb_idle();
            ahb_hwdata = 32'h0000_0303;
            @(posedge fab_clk);
          end
        join
        repeat (8) @(posedge fab_clk);
        reg_expect(REG_LIMITS, 32'h0000_1106, "LIMITS after a transfer during fab reset");

        // in each fab cycle of a register write crossing (R7); the slave enters reset five edges after the pin
        for (int trial = 0; trial < 32; trial++) begin
          bit [31:0] value;
          int        offset;

          // offsets 2 to 7 cover the request's rise; they are repeated at other phases of core_clk
          offset = (trial < 20) ? trial : 2 + (trial - 20) / 2;
          value = 32'h0000_2A00 | 32'(trial);
          reg_write(REG_LIMITS, 32'h0000_1F07);
          reg_write(REG_ROOT_ADDR_LO, 32'h0000_5500);
          wait_cycles(trial % 3);
          fork
            begin
              repeat (6) @(posedge fab_clk);
              ahb_transfer(1'b1, {20'h0, REG_LIMITS}, value, 3'd2, 2'b10, 3'd0, data, error, waits);
            end
            begin
              repeat (offset) @(posedge fab_clk);
              fab_reset(4);
            end
          join
          repeat (8) @(posedge fab_clk);
          reg_read(REG_LIMITS, data);
          if (data != 32'h0000_1F07 && data != value) begin
            fail($sformatf("LIMITS %h after a fab reset at offset %0d, expected %h or %h", data, offset, 32'h1F07, value));
          end
          reg_expect(REG_CONTROL, 32'h1, "CONTROL after a fab reset in a crossing");
          reg_expect(REG_ROOT_ADDR_LO, 32'h0000_5500, "ROOT_ADDR_LO after a fab reset in a crossing");
          for (int t = 0; t < 5; t++) reg_expect(REG_ROOT_TABLE + 12'(16 * t + 12), 32'h1, "ROOT valid after a fab reset");
          note($sformatf("fab reset at offset %0d, trial %0d: LIMITS %s", offset, trial, pick_word(data == value, "new", "old")));
        end

        // and of a read crossing
        for (int offset = 0; offset < 20; offset += 2) begin
          fork
            begin
              repeat (6) @(posedge fab_clk);
              ahb_transfer(1'b0, {20'h0, REG_ID}, 32'h0, 3'd2, 2'b10, 3'd0, data, error, waits);
            end
            begin
              repeat (offset) @(posedge fab_clk);
              fab_reset(4);
            end
          join
          repeat (8) @(posedge fab_clk);
          reg_expect(REG_ID, ID_VALUE, "ID after a fab reset in a read crossing");
        end
        reg_write(REG_LIMITS, LIMITS_RESET);
        stop = 1'b1;
      end
    join
    wait_quiet();
    check_counters("fab reset");
    note("checked: fab reset alone, at 4 cycles, in each cycle of a write and a read crossing (R7), a transfer during it ignored, lookups undisturbed");
  endtask

  task automatic test_both_reset();
    lookup_c   l;
    bit [31:0] data;
    bit        error;
    int        waits;
    for (int round = 0; round < 4; round++) begin
      recommit();
      fork
        traffic(300, 0, 4);
        begin
          wait_cycles(urange(0, 100, 700));
          traffic_stop = 1'b1;
          fork
            core_reset(16);
            begin
              #(core_period * real'(round * 3));
              fab_reset(4);
            end
            begin
              ahb_transfer(1'b1, {20'h0, REG_LIMITS}, 32'h0000_0C0C, 3'd2, 2'b10, 3'd0, data, error, waits);
            end
          join
        end
      join
      traffic_stop = 1'b0;
      if (round == 1) begin
        l = submit(tree_keys[1][2], 3'd1, MODE_EXACT);
      end
      ahb_transfer(1'b0, {20'h0, REG_STATUS}, 32'h0, 3'd2, 2'b10, 3'd0, data, error, waits);
      note($sformatf("round %0d: AHB read right after both resets: %s %h", round, pick_word(error, "ERROR", "OKAY"), data));
      wait_up();
      while (qm_queue.size() > 0) @(posedge core_clk);
      wait_quiet();
      check_transport_idle("after both resets");
      check_reset_values("after both resets");
      recommit();
      traffic(40, 0, 4);
      wait_quiet();
      check_counters("after both resets");
    end
    note("checked: core and fab resets together and overlapping in traffic, recovery of both domains");
  endtask

  // mixed traffic

  task automatic test_random();
    lookup_c   l;
    bit [31:0] data;
    int        lookups;
    bit        done;
    if (!$value$plusargs("lookups=%d", lookups)) lookups = 500;
    steps_exact = 1'b0;
    latency_min = urange(0, 1, 8);
    latency_max = latency_min + urange(0, 0, 60);
    req_ready_pct = urange(0, 40, 100);
    cpl_ready_pct = urange(0, 40, 100);
    beat_gap_pct = urange(0, 0, 30);
    qm_gap_pct = urange(0, 0, 50);
    interleave = urange(0, 1, 16);
    note($sformatf("latency %0d to %0d, interleave %0d, req ready %0d%%, cpl ready %0d%%, beat gaps %0d%%, fab_clk %0.2f ns",
                   latency_min, latency_max, interleave, req_ready_pct, cpl_ready_pct, beat_gap_pct, fab_period));
    done = 1'b0;
    fork
      begin
        for (int i = 0; i < lookups; i++) begin
          int t;
          t = urange(0, 0, 4);
          l = submit(pick_key(t), 3'(t), MODE_EXACT);
          l.allow_error = 1'b1;
          l.nodes_slack = 16;
          case (urange(0, 0, 199))
            0, 1: begin
              bit [63:0] path [$];
              path_of(t, l.key, path);
              error_plan[path[urange(0, 0, path.size() - 1)]].push_back(4'(urange(0, 1, 15)));
            end
            2, 3, 4: begin
              bit [63:0] path [$];
              path_of(t, l.key, path);
              torn_budget[path[urange(0, 0, path.size() - 1)]] = 1;
            end
            5: begin
              strays.push_back('{tag: 16'h000F | (16'(urange(0, 0, 7)) << 4), number: 2'(urange(0, 0, 3)), error: 1'b0, data: 512'h0});
              expect_counter[C_DROPPED]++;
            end
            default: ;
          endcase
          while (qm_queue.size() > 12) @(posedge core_clk);
        end
        done = 1'b1;
      end
      begin
        while (!done) begin
          wait_cycles(urange(0, 100, 600));
          case (urange(0, 0, 5))
            0: invalidate();
            1: set_root(3, tree_root[3], tree_rkey[3], 1'b1);
            2: reg_expect(REG_ID, ID_VALUE, "ID");
            3: reg_expect(REG_STATUS, 32'h3, "STATUS");
            4: reg_expect(REG_LIMITS, {16'h0, step_limit[7:0], retry_limit[7:0]}, "LIMITS");
            default: reg_read(REG_READS, data);
          endcase
        end
      end
    join
    wait_quiet();
    torn_budget.delete();
    error_plan.delete();
    check_counters("random");
    note("checked: mixed traffic with torn reads, read errors, dropped beats, invalidates and root rewrites, random back-pressure and latency");
  endtask

  // each run in a process of its own
  bit test_start = 1'b0;
  bit test_done = 1'b0;

  initial begin wait (test_start); if (test_name == "workload") begin test_workload(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "loop") begin test_loop(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "cache") begin test_cache(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "writer") begin test_writer(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "errors") begin test_errors(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "regs") begin test_regs(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "single_engine") begin test_single_engine(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "core_reset") begin test_core_reset(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "fab_reset") begin test_fab_reset(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "both_reset") begin test_both_reset(); test_done = 1'b1; end end
  initial begin wait (test_start); if (test_name == "random") begin test_random(); test_done = 1'b1; end end

  task automatic run_test();
    test_start = 1'b1;
    wait (test_done);
  endtask
