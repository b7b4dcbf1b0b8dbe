module btree_top (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         fab_clk,
  input  wire         fab_rst_n,
  input  wire         scan_clk,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [33:0]  scan_in,
  output wire [33:0]  scan_out,

  output wire         rdma_req_valid,
  input  wire         rdma_req_ready,
  output wire [127:0] rdma_req_data,
  input  wire         rdma_rsp_valid,
  input  wire [15:0]  rdma_rsp_tag,
  input  wire [1:0]   rdma_rsp_beat,
  input  wire         rdma_rsp_error,
  input  wire [511:0] rdma_rsp_data,
  output wire         rdma_rsp_credit,
  output wire         rdma_up,

  input  wire         qm_req_valid,
  output wire         qm_req_ready,
  input  wire [127:0] qm_req_data,
  output wire         qm_cpl_valid,
  input  wire         qm_cpl_ready,
  output wire [127:0] qm_cpl_data,
  output wire         qm_up,

  input  wire         ahb_hsel,
  input  wire [31:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [2:0]   ahb_hburst,
  input  wire [3:0]   ahb_hprot,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire [31:0]  ahb_hrdata
);

  wire          core_clock;
  wire          fab_clock;
  wire          core_reset_n;
  wire          fab_reset_n;

  reg  [7:0]    engine_rst_n;
  reg           router_rst_n;
  reg           arbiter_rst_n;
  reg           dispatch_rst_n;
  reg           merge_rst_n;
  reg           register_rst_n;
  reg           slave_rst_n;

  wire [7:0]    engine_rsp_valid;
  wire [15:0]   column_rsp_slot;
  wire [7:0]    column_rsp_beat;
  wire [3:0]    column_rsp_error;
  wire [2047:0] column_rsp_data;
  wire          beat_dropped;

  wire [7:0]    engine_req_valid;
  wire [7:0]    engine_req_taken;
  wire [511:0]  engine_req_address;
  wire [255:0]  engine_req_rkey;
  wire [31:0]   engine_req_slot;

  wire [7:0]    engine_disp_valid;
  wire [255:0]  column_disp_key;
  wire [255:0]  column_disp_root;
  wire [127:0]  column_disp_rkey;
  wire [63:0]   column_disp_id;
  wire [11:0]   column_disp_tree;
  wire [3:0]    column_disp_root_write;
  wire [7:0]    engine_disp_credit;

  wire [7:0]    engine_cpl_valid;
  wire [7:0]    engine_cpl_taken;
  wire [767:0]  engine_cpl_record;

  wire [7:0]    engine_evt_read;
  wire [7:0]    engine_evt_hit;
  wire [7:0]    engine_evt_retry;
  wire [7:0]    engine_evt_sibling;
  wire [7:0]    engine_evt_restart;
  wire [7:0]    engine_evt_drop;
  wire [7:0]    engine_evt_fill;

  wire          cfg_cache_enable;
  wire [7:0]    cfg_retry_limit;
  wire [7:0]    cfg_step_limit;

  wire          lookup_accepted;
  wire          completion_delivered;
  wire          error_delivered;
  wire          notree_valid;
  wire [15:0]   notree_id;
  wire [2:0]    notree_tree;
  wire          notree_taken;

  wire          root_write;
  wire [2:0]    root_write_tree;
  wire          root_write_valid;
  wire [63:0]   root_address;
  wire [31:0]   root_rkey;
  wire          invalidate;
  wire [4:0]    root_read_index;
  wire [31:0]   root_read_data;

  wire          access_request;
  wire [11:2]   access_address;
  wire          access_write;
  wire [31:0]   access_write_data;
  wire          access_acknowledge;
  wire [31:0]   access_read_data;
  wire          core_ready;

  wire [31:0]   engine_scan_out;

  // clock selection for shift
  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_fab_clock_mux (
    .func_clk  (fab_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fab_clock)
  );

  // reset synchronizers and distribution
  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_fab_reset_sync (
    .clk       (fab_clock),
    .rst_in_n  (fab_rst_n),
    .rst_out_n (fab_reset_n)
  );

  always @(posedge core_clock) begin
    engine_rst_n <= {8{core_reset_n}};
    router_rst_n <= core_reset_n;
    arbiter_rst_n <= core_reset_n;
    dispatch_rst_n <= core_reset_n;
    merge_rst_n <= core_reset_n;
    register_rst_n <= core_reset_n;
  end

  always @(posedge fab_clock) begin
    slave_rst_n <= fab_reset_n;
  end

  // transport side
  response_router u_response_router (
    .clk              (core_clock),
    .rst_n            (router_rst_n),
    .scan_en          (scan_en),
    .rdma_rsp_valid   (rdma_rsp_valid),
    .rdma_rsp_tag     (rdma_rsp_tag),
    .rdma_rsp_beat    (rdma_rsp_beat),
    .rdma_rsp_error   (rdma_rsp_error),
    .rdma_rsp_data    (rdma_rsp_data),
    .rdma_rsp_credit  (rdma_rsp_credit),
    .rdma_up          (rdma_up),
    .engine_rsp_valid (engine_rsp_valid),
    .column_slot      (column_rsp_slot),
    .column_beat      (column_rsp_beat),
    .column_error     (column_rsp_error),
    .column_data      (column_rsp_data),
    .beat_dropped     (beat_dropped)
  );

  read_arbiter u_read_arbiter (
    .clk                (core_clock),
    .rst_n              (arbiter_rst_n),
    .engine_req_valid   (engine_req_valid),
    .engine_req_address (engine_req_address),
    .engine_req_rkey    (engine_req_rkey),
    .engine_req_slot    (engine_req_slot),
    .engine_req_taken   (engine_req_taken),
    .rdma_req_valid     (rdma_req_valid),
    .rdma_req_ready     (rdma_req_ready),
    .rdma_req_data      (rdma_req_data)
  );

  // queue-manager side
  lookup_dispatch u_lookup_dispatch (
    .clk               (core_clock),
    .rst_n             (dispatch_rst_n),
    .scan_en           (scan_en),
    .qm_req_valid      (qm_req_valid),
    .qm_req_ready      (qm_req_ready),
    .qm_req_lookup     (qm_req_data[82:0]),
    .qm_up             (qm_up),
    .lookup_accepted   (lookup_accepted),
    .root_write        (root_write),
    .root_write_tree   (root_write_tree),
    .root_write_valid  (root_write_valid),
    .root_address      (root_address),
    .root_rkey         (root_rkey),
    .invalidate        (invalidate),
    .root_read_index   (root_read_index),
    .root_read_data    (root_read_data),
    .engine_credit     (engine_disp_credit),
    .engine_disp_valid (engine_disp_valid),
    .column_key        (column_disp_key),
    .column_root       (column_disp_root),
    .column_rkey       (column_disp_rkey),
    .column_id         (column_disp_id),
    .column_tree       (column_disp_tree),
    .column_root_write (column_disp_root_write),
    .notree_valid      (notree_valid),
    .notree_id         (notree_id),
    .notree_tree       (notree_tree),
    .notree_taken      (notree_taken)
  );

  completion_merge u_completion_merge (
    .clk                  (core_clock),
    .rst_n                (merge_rst_n),
    .scan_en              (scan_en),
    .engine_cpl_valid     (engine_cpl_valid),
    .engine_cpl_record    (engine_cpl_record),
    .engine_cpl_taken     (engine_cpl_taken),
    .notree_valid         (notree_valid),
    .notree_id            (notree_id),
    .notree_tree          (notree_tree),
    .notree_taken         (notree_taken),
    .qm_cpl_valid         (qm_cpl_valid),
    .qm_cpl_ready         (qm_cpl_ready),
    .qm_cpl_data          (qm_cpl_data),
    .completion_delivered (completion_delivered),
    .error_delivered      (error_delivered)
  );

  // registers and bus slave
  register_file u_register_file (
    .clk                  (core_clock),
    .rst_n                (register_rst_n),
    .access_request       (access_request),
    .access_address       (access_address),
    .access_write         (access_write),
    .access_write_data    (access_write_data),
    .access_acknowledge   (access_acknowledge),
    .access_read_data     (access_read_data),
    .core_ready           (core_ready),
    .rdma_up              (rdma_up),
    .qm_up                (qm_up),
    .cfg_cache_enable     (cfg_cache_enable),
    .cfg_retry_limit      (cfg_retry_limit),
    .cfg_step_limit       (cfg_step_limit),
    .root_write           (root_write),
    .root_write_tree      (root_write_tree),
    .root_write_valid     (root_write_valid),
    .root_address         (root_address),
    .root_rkey            (root_rkey),
    .invalidate           (invalidate),
    .root_read_index      (root_read_index),
    .root_read_data       (root_read_data),
    .evt_read             (engine_evt_read),
    .evt_hit              (engine_evt_hit),
    .evt_retry            (engine_evt_retry),
    .evt_sibling          (engine_evt_sibling),
    .evt_restart          (engine_evt_restart),
    .evt_drop             (engine_evt_drop),
    .evt_fill             (engine_evt_fill),
    .beat_dropped         (beat_dropped),
    .lookup_accepted      (lookup_accepted),
    .completion_delivered (completion_delivered),
    .error_delivered      (error_delivered)
  );

  ahb_slave u_ahb_slave (
    .clk                (fab_clock),
    .rst_n              (slave_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr[11:0]),
    .ahb_htrans_active  (ahb_htrans[1]),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .core_ready         (core_ready)
  );

  // partitions
  btree_engine u_engine0 (
    .clk              (core_clock),
    .rst_n            (engine_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:2]),
    .scan_out         (engine_scan_out[3:0]),
    .rsp_valid        (engine_rsp_valid[0]),
    .rsp_slot         (column_rsp_slot[3:0]),
    .rsp_beat         (column_rsp_beat[1:0]),
    .rsp_error        (column_rsp_error[0]),
    .rsp_data         (column_rsp_data[511:0]),
    .req_valid        (engine_req_valid[0]),
    .req_taken        (engine_req_taken[0]),
    .req_address      (engine_req_address[63:0]),
    .req_rkey         (engine_req_rkey[31:0]),
    .req_slot         (engine_req_slot[3:0]),
    .disp_valid       (engine_disp_valid[0]),
    .disp_key         (column_disp_key[63:0]),
    .disp_root        (column_disp_root[63:0]),
    .disp_rkey        (column_disp_rkey[31:0]),
    .disp_id          (column_disp_id[15:0]),
    .disp_tree        (column_disp_tree[2:0]),
    .disp_root_write  (column_disp_root_write[0]),
    .disp_invalidate  (1'b0),
    .disp_credit      (engine_disp_credit[0]),
    .cpl_valid        (engine_cpl_valid[0]),
    .cpl_taken        (engine_cpl_taken[0]),
    .cpl_record       (engine_cpl_record[95:0]),
    .cfg_cache_enable (cfg_cache_enable),
    .cfg_retry_limit  (cfg_retry_limit),
    .cfg_step_limit   (cfg_step_limit),
    .evt_read         (engine_evt_read[0]),
    .evt_hit          (engine_evt_hit[0]),
    .evt_retry        (engine_evt_retry[0]),
    .evt_sibling      (engine_evt_sibling[0]),
    .evt_restart      (engine_evt_restart[0]),
    .evt_drop         (engine_evt_drop[0]),
    .evt_fill         (engine_evt_fill[0])
  );

  btree_engine u_engine1 (
    .clk              (core_clock),
    .rst_n            (engine_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[9:6]),
    .scan_out         (engine_scan_out[7:4]),
    .rsp_valid        (engine_rsp_valid[1]),
    .rsp_slot         (column_rsp_slot[7:4]),
    .rsp_beat         (column_rsp_beat[3:2]),
    .rsp_error        (column_rsp_error[1]),
    .rsp_data         (column_rsp_data[1023:512]),
    .req_valid        (engine_req_valid[1]),
    .req_taken        (engine_req_taken[1]),
    .req_address      (engine_req_address[127:64]),
    .req_rkey         (engine_req_rkey[63:32]),
    .req_slot         (engine_req_slot[7:4]),
    .disp_valid       (engine_disp_valid[1]),
    .disp_key         (column_disp_key[127:64]),
    .disp_root        (column_disp_root[127:64]),
    .disp_rkey        (column_disp_rkey[63:32]),
    .disp_id          (column_disp_id[31:16]),
    .disp_tree        (column_disp_tree[5:3]),
    .disp_root_write  (column_disp_root_write[1]),
    .disp_invalidate  (1'b0),
    .disp_credit      (engine_disp_credit[1]),
    .cpl_valid        (engine_cpl_valid[1]),
    .cpl_taken        (engine_cpl_taken[1]),
    .cpl_record       (engine_cpl_record[191:96]),
    .cfg_cache_enable (cfg_cache_enable),
    .cfg_retry_limit  (cfg_retry_limit),
    .cfg_step_limit   (cfg_step_limit),
    .evt_read         (engine_evt_read[1]),
    .evt_hit          (engine_evt_hit[1]),
    .evt_retry        (engine_evt_retry[1]),
    .evt_sibling      (engine_evt_sibling[1]),
    .evt_restart      (engine_evt_restart[1]),
    .evt_drop         (engine_evt_drop[1]),
    .evt_fill         (engine_evt_fill[1])
  );

  btree_engine u_engine2 (
    .clk              (core_clock),
    .rst_n            (engine_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[13:10]),
    .scan_out         (engine_scan_out[11:8]),
    .rsp_valid        (engine_rsp_valid[2]),
    .rsp_slot         (column_rsp_slot[11:8]),
    .rsp_beat         (column_rsp_beat[5:4]),
    .rsp_error        (column_rsp_error[2]),
    .rsp_data         (column_rsp_data[1535:1024]),
    .req_valid        (engine_req_valid[2]),
    .req_taken        (engine_req_taken[2]),
    .req_address      (engine_req_address[191:128]),
    .req_rkey         (engine_req_rkey[95:64]),
    .req_slot         (engine_req_slot[11:8]),
    .disp_valid       (engine_disp_valid[2]),
    .disp_key         (column_disp_key[191:128]),
    .disp_root        (column_disp_root[191:128]),
    .disp_rkey        (column_disp_rkey[95:64]),
    .disp_id          (column_disp_id[47:32]),
    .disp_tree        (column_disp_tree[8:6]),
    .disp_root_write  (column_disp_root_write[2]),
    .disp_invalidate  (1'b0),
    .disp_credit      (engine_disp_credit[2]),
    .cpl_valid        (engine_cpl_valid[2]),
    .cpl_taken        (engine_cpl_taken[2]),
    .cpl_record       (engine_cpl_record[287:192]),
    .cfg_cache_enable (cfg_cache_enable),
    .cfg_retry_limit  (cfg_retry_limit),
    .cfg_step_limit   (cfg_step_limit),
    .evt_read         (engine_evt_read[2]),
    .evt_hit          (engine_evt_hit[2]),
    .evt_retry        (engine_evt_retry[2]),
    .evt_sibling      (engine_evt_sibling[2]),
    .evt_restart      (engine_evt_restart[2]),
    .evt_drop         (engine_evt_drop[2]),
    .evt_fill         (engine_evt_fill[2])
  );

  btree_engine u_engine3 (
    .clk              (core_clock),
    .rst_n            (engine_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[17:14]),
    .scan_out         (engine_scan_out[15:12]),
    .rsp_valid        (engine_rsp_valid[3]),
    .rsp_slot         (column_rsp_slot[15:12]),
    .rsp_beat         (column_rsp_beat[7:6]),
    .rsp_error        (column_rsp_error[3]),
    .rsp_data         (column_rsp_data[2047:1536]),
    .req_valid        (engine_req_valid[3]),
    .req_taken        (engine_req_taken[3]),
    .req_address      (engine_req_address[255:192]),
    .req_rkey         (engine_req_rkey[127:96]),
    .req_slot         (engine_req_slot[15:12]),
    .disp_valid       (engine_disp_valid[3]),
    .disp_key         (column_disp_key[255:192]),
    .disp_root        (column_disp_root[255:192]),
    .disp_rkey        (column_disp_rkey[127:96]),
    .disp_id          (column_disp_id[63:48]),
    .disp_tree        (column_disp_tree[11:9]),
    .disp_root_write  (column_disp_root_write[3]),
    .disp_invalidate  (1'b0),
    .disp_credit      (engine_disp_credit[3]),
    .cpl_valid        (engine_cpl_valid[3]),
    .cpl_taken        (engine_cpl_taken[3]),
    .cpl_record       (engine_cpl_record[383:288]),
    .cfg_cache_enable (cfg_cache_enable),
    .cfg_retry_limit  (cfg_retry_limit),
    .cfg_step_limit   (cfg_step_limit),
    .evt_read         (engine_evt_read[3]),
    .evt_hit          (engine_evt_hit[3]),
    .evt_retry        (engine_evt_retry[3]),
    .evt_sibling      (engine_evt_sibling[3]),
    .evt_restart      (engine_evt_restart[3]),
    .evt_drop         (engine_evt_drop[3]),
    .evt_fill         (engine_evt_fill[3])
  );

  btree_engine u_engine4 (
    .clk              (core_clock),
    .rst_n            (engine_rst_n[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[21:18]),
    .scan_out         (engine_scan_out[19:16]),
    .rsp_valid        (engine_rsp_valid[4]),
    .rsp_slot         (column_rsp_slot[3:0]),
    .rsp_beat         (column_rsp_beat[1:0]),
    .rsp_error        (column_rsp_error[0]),
    .rsp_data         (column_rsp_data[511:0]),
    .req_valid        (engine_req_valid[4]),
    .req_taken        (engine_req_taken[4]),
    .req_address      (engine_req_address[319:256]),
    .req_rkey         (engine_req_rkey[159:128]),
    .req_slot         (engine_req_slot[19:16]),
    .disp_valid       (engine_disp_valid[4]),
    .disp_key         (column_disp_key[63:0]),
    .disp_root        (column_disp_root[63:0]),
    .disp_rkey        (column_disp_rkey[31:0]),
    .disp_id          (column_disp_id[15:0]),
    .disp_tree        (column_disp_tree[2:0]),
    .disp_root_write  (column_disp_root_write[0]),
    .disp_invalidate  (1'b0),
    .disp_credit      (engine_disp_credit[4]),
    .cpl_valid        (engine_cpl_valid[4]),
    .cpl_taken        (engine_cpl_taken[4]),
    .cpl_record       (engine_cpl_record[479:384]),
    .cfg_cache_enable (cfg_cache_enable),
    .cfg_retry_limit  (cfg_retry_limit),
    .cfg_step_limit   (cfg_step_limit),
    .evt_read         (engine_evt_read[4]),
    .evt_hit          (engine_evt_hit[4]),
    .evt_retry        (engine_evt_retry[4]),
    .evt_sibling      (engine_evt_sibling[4]),
    .evt_restart      (engine_evt_restart[4]),
    .evt_drop         (engine_evt_drop[4]),
    .evt_fill         (engine_evt_fill[4])
  );

  btree_engine u_engine5 (
    .clk              (core_clock),
    .rst_n            (engine_rst_n[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[25:22]),
    .scan_out         (engine_scan_out[23:20]),
    .rsp_valid        (engine_rsp_valid[5]),
    .rsp_slot         (column_rsp_slot[7:4]),
    .rsp_beat         (column_rsp_beat[3:2]),
    .rsp_error        (column_rsp_error[1]),
    .rsp_data         (column_rsp_data[1023:512]),
    .req_valid        (engine_req_valid[5]),
    .req_taken        (engine_req_taken[5]),
    .req_address      (engine_req_address[383:320]),
    .req_rkey         (engine_req_rkey[191:160]),
    .req_slot         (engine_req_slot[23:20]),
    .disp_valid       (engine_disp_valid[5]),
    .disp_key         (column_disp_key[127:64]),
    .disp_root        (column_disp_root[127:64]),
    .disp_rkey        (column_disp_rkey[63:32]),
    .disp_id          (column_disp_id[31:16]),
    .disp_tree        (column_disp_tree[5:3]),
    .disp_root_write  (column_disp_root_write[1]),
    .disp_invalidate  (1'b0),
    .disp_credit      (engine_disp_credit[5]),
    .cpl_valid        (engine_cpl_valid[5]),
    .cpl_taken        (engine_cpl_taken[5]),
    .cpl_record       (engine_cpl_record[575:480]),
    .cfg_cache_enable (cfg_cache_enable),
    .cfg_retry_limit  (cfg_retry_limit),
    .cfg_step_limit   (cfg_step_limit),
    .evt_read         (engine_evt_read[5]),
    .evt_hit          (engine_evt_hit[5]),
    .evt_retry        (engine_evt_retry[5]),
    .evt_sibling      (engine_evt_sibling[5]),
    .evt_restart      (engine_evt_restart[5]),
    .evt_drop         (engine_evt_drop[5]),
    .evt_fill         (engine_evt_fill[5])
  );

  btree_engine u_engine6 (
    .clk              (core_clock),
    .rst_n            (engine_rst_n[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[29:26]),
    .scan_out         (engine_scan_out[27:24]),
    .rsp_valid        (engine_rsp_valid[6]),
    .rsp_slot         (column_rsp_slot[11:8]),
    .rsp_beat         (column_rsp_beat[5:4]),
    .rsp_error        (column_rsp_error[2]),
    .rsp_data         (column_rsp_data[1535:1024]),
    .req_valid        (engine_req_valid[6]),
    .req_taken        (engine_req_taken[6]),
    .req_address      (engine_req_address[447:384]),
    .req_rkey         (engine_req_rkey[223:192]),
    .req_slot         (engine_req_slot[27:24]),
    .disp_valid       (engine_disp_valid[6]),
    .disp_key         (column_disp_key[191:128]),
    .disp_root        (column_disp_root[191:128]),
    .disp_rkey        (column_disp_rkey[95:64]),
    .disp_id          (column_disp_id[47:32]),
    .disp_tree        (column_disp_tree[8:6]),
    .disp_root_write  (column_disp_root_write[2]),
    .disp_invalidate  (1'b0),
    .disp_credit      (engine_disp_credit[6]),
    .cpl_valid        (engine_cpl_valid[6]),
    .cpl_taken        (engine_cpl_taken[6]),
    .cpl_record       (engine_cpl_record[671:576]),
    .cfg_cache_enable (cfg_cache_enable),
    .cfg_retry_limit  (cfg_retry_limit),
    .cfg_step_limit   (cfg_step_limit),
    .evt_read         (engine_evt_read[6]),
    .evt_hit          (engine_evt_hit[6]),
    .evt_retry        (engine_evt_retry[6]),
    .evt_sibling      (engine_evt_sibling[6]),
    .evt_restart      (engine_evt_restart[6]),
    .evt_drop         (engine_evt_drop[6]),
    .evt_fill         (engine_evt_fill[6])
  );

  btree_engine u_engine7 (
    .clk              (core_clock),
    .rst_n            (engine_rst_n[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[33:30]),
    .scan_out         (engine_scan_out[31:28]),
    .rsp_valid        (engine_rsp_valid[7]),
    .rsp_slot         (column_rsp_slot[15:12]),
    .rsp_beat         (column_rsp_beat[7:6]),
    .rsp_error        (column_rsp_error[3]),
    .rsp_data         (column_rsp_data[2047:1536]),
    .req_valid        (engine_req_valid[7]),
    .req_taken        (engine_req_taken[7]),
    .req_address      (engine_req_address[511:448]),
    .req_rkey         (engine_req_rkey[255:224]),
    .req_slot         (engine_req_slot[31:28]),
    .disp_valid       (engine_disp_valid[7]),
    .disp_key         (column_disp_key[255:192]),
    .disp_root        (column_disp_root[255:192]),
    .disp_rkey        (column_disp_rkey[127:96]),
    .disp_id          (column_disp_id[63:48]),
    .disp_tree        (column_disp_tree[11:9]),
    .disp_root_write  (column_disp_root_write[3]),
    .disp_invalidate  (1'b0),
    .disp_credit      (engine_disp_credit[7]),
    .cpl_valid        (engine_cpl_valid[7]),
    .cpl_taken        (engine_cpl_taken[7]),
    .cpl_record       (engine_cpl_record[767:672]),
    .cfg_cache_enable (cfg_cache_enable),
    .cfg_retry_limit  (cfg_retry_limit),
    .cfg_step_limit   (cfg_step_limit),
    .evt_read         (engine_evt_read[7]),
    .evt_hit          (engine_evt_hit[7]),
    .evt_retry        (engine_evt_retry[7]),
    .evt_sibling      (engine_evt_sibling[7]),
    .evt_restart      (engine_evt_restart[7]),
    .evt_drop         (engine_evt_drop[7]),
    .evt_fill         (engine_evt_fill[7])
  );

  // chains 0 and 1 are stitched into the top after placement
  assign scan_out = {engine_scan_out, 2'b00};

endmodule
