module lookup_dispatch (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          qm_req_valid,
  output reg           qm_req_ready,
  input  wire [82:0]   qm_req_lookup,
  output reg           qm_up,
  output reg           lookup_accepted,

  input  wire          root_write,
  input  wire [2:0]    root_write_tree,
  input  wire          root_write_valid,
  input  wire [63:0]   root_address,
  input  wire [31:0]   root_rkey,
  input  wire          invalidate,
  input  wire [4:0]    root_read_index,
  output reg  [31:0]   root_read_data,

  input  wire [7:0]    engine_credit,
  output reg  [7:0]    engine_disp_valid,
  output wire [255:0]  column_key,
  output wire [255:0]  column_root,
  output wire [127:0]  column_rkey,
  output wire [63:0]   column_id,
  output wire [11:0]   column_tree,
  output reg  [3:0]    column_root_write,

  output reg           notree_valid,
  output reg  [15:0]   notree_id,
  output reg  [2:0]    notree_tree,
  input  wire          notree_taken
);

  localparam [6:0] CONTEXTS = 7'd64;

  reg  [82:0]  head_lookup;
  reg          head_valid;
  reg  [82:0]  spare_lookup;
  reg          spare_valid;
  reg  [7:0]   root_valid;
  reg  [7:0]   root_written;
  reg  [7:0]   credit_return;
  reg  [55:0]  credit_count;
  reg  [63:0]  selected_address;
  reg  [31:0]  selected_rkey;

  wire [63:0]  head_key;
  wire [15:0]  head_id;
  wire [2:0]   head_tree;
  wire [7:0]   head_select;
  wire         head_tree_valid;
  wire         command;
  wire         head_ready;
  wire [7:0]   credit_available;
  wire [7:0]   grant;
  wire         lookup_go;
  wire         notree_go;
  wire         take;
  wire         accept;
  wire         head_next;
  wire         spare_next;
  wire [3:0]   column_load;
  wire [3:0]   column_clk;
  wire [7:0]   root_load;
  wire [7:0]   root_clk;
  wire [511:0] entry_address;
  wire [255:0] entry_rkey;
  wire [2:0]   read_entry;

  integer t;
  integer e;

  assign head_key = head_lookup[63:0];
  assign head_id = head_lookup[79:64];
  assign head_tree = head_lookup[82:80];

  // input skid, ready from a register
  assign accept = qm_req_valid & qm_req_ready;
  assign head_next = spare_valid | accept | (head_valid & ~take);
  assign spare_next = spare_valid ? ~take : (accept & head_valid & ~take);

  always @(posedge clk) begin
    if (!rst_n) begin
      qm_up <= 1'b0;
      qm_req_ready <= 1'b0;
      lookup_accepted <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      qm_up <= 1'b1;
      qm_req_ready <= qm_up & ~spare_next;
      lookup_accepted <= accept;
      head_valid <= head_next;
      spare_valid <= spare_next;
    end
  end

  always @(posedge clk) begin
    if (spare_valid & take) begin
      head_lookup <= spare_lookup;
    end else if (accept & (~head_valid | take)) begin
      head_lookup <= qm_req_lookup;
    end
    if (accept & head_valid & ~take) begin
      spare_lookup <= qm_req_lookup;
    end
  end

  // tree-root table
  genvar r;
  generate
    for (r = 0; r < 8; r = r + 1) begin : root
      reg [63:0] address;
      reg [31:0] rkey;

      assign root_load[r] = root_write & (root_write_tree == r);
      assign head_select[r] = (head_tree == r);

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (root_load[r]),
        .scan_en   (scan_en),
        .gated_clk (root_clk[r])
      );

      always @(posedge root_clk[r]) begin
        address <= root_address;
        rkey <= root_rkey;
      end

      assign entry_address[64*r +: 64] = address;
      assign entry_rkey[32*r +: 32] = rkey;
    end
  endgenerate

  // entries never written since reset read as zero
  always @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 8'd0;
      root_written <= 8'd0;
    end else begin
      root_valid <= (root_valid & ~root_load) | (root_load & {8{root_write_valid}});
      root_written <= root_written | root_load;
    end
  end

  assign head_tree_valid = |(root_valid & head_select);

  always @(*) begin
    selected_address = 64'd0;
    selected_rkey = 32'd0;
    for (t = 0; t < 8; t = t + 1) begin
      selected_address = selected_address | ({64{head_select[t]}} & entry_address[64*t +: 64]);
      selected_rkey = selected_rkey | ({32{head_select[t]}} & entry_rkey[32*t +: 32]);
    end
  end

  // register read port
  assign read_entry = root_read_index[4:2];

  always @(*) begin
    case (root_read_index[1:0])
      2'd0: root_read_data = {32{root_written[read_entry]}} & entry_address[{read_entry, 6'd0} +: 32];
      2'd1: root_read_data = {32{root_written[read_entry]}} & entry_address[{read_entry, 6'd32} +: 32];
      2'd2: root_read_data = {32{root_written[read_entry]}} & entry_rkey[{read_entry, 5'd0} +: 32];
      default: root_read_data = {31'd0, root_valid[read_entry]};
    endcase
  end

  // engine choice by context credits
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : credit
      assign credit_available[k] = |credit_count[7*k +: 7];
    end
  endgenerate

  // a table event takes the whole dispatch cycle, which keeps it in order with lookups
  assign command = root_write | invalidate;
  assign head_ready = head_valid & ~command;

  round_robin_arbiter #(
    .WIDTH (8)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (credit_available & {8{head_ready & head_tree_valid}}),
    .advance (lookup_go),
    .grant   (grant)
  );

  assign lookup_go = |grant;
  assign notree_go = head_ready & ~head_tree_valid & ~notree_valid;
  assign take = lookup_go | notree_go;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 8'd0;
      credit_count <= {8{CONTEXTS}};
    end else begin
      credit_return <= engine_credit;
      for (e = 0; e < 8; e = e + 1) begin
        if (credit_return[e] & ~grant[e]) begin
          credit_count[7*e +: 7] <= credit_count[7*e +: 7] + 7'd1;
        end else if (grant[e] & ~credit_return[e]) begin
          credit_count[7*e +: 7] <= credit_count[7*e +: 7] - 7'd1;
        end
      end
    end
  end

  // lookups and table events share the column registers; a root commit and a cache invalidate both reach the
  // engines as their root-write event, which clears every line and fill permit and marks every lookup already in
  // the engine cache-bypassed, so none of them fills a line after the event
  always @(posedge clk) begin
    if (!rst_n) begin
      engine_disp_valid <= 8'd0;
      column_root_write <= 4'd0;
    end else begin
      engine_disp_valid <= grant;
      column_root_write <= {4{command}};
    end
  end

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : column
      reg [63:0] key;
      reg [63:0] address;
      reg [31:0] rkey;
      reg [15:0] id;
      reg [2:0]  tree;

      assign column_load[c] = grant[c] | grant[c+4] | command;

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (column_load[c]),
        .scan_en   (scan_en),
        .gated_clk (column_clk[c])
      );

      always @(posedge column_clk[c]) begin
        key <= head_key;
        address <= selected_address;
        rkey <= selected_rkey;
        id <= head_id;
        tree <= root_write ? root_write_tree : head_tree;
      end

      assign column_key[64*c +: 64] = key;
      assign column_root[64*c +: 64] = address;
      assign column_rkey[32*c +: 32] = rkey;
      assign column_id[16*c +: 16] = id;
      assign column_tree[3*c +: 3] = tree;
    end
  endgenerate

  // lookups on an invalid entry complete here
  always @(posedge clk) begin
    if (!rst_n) begin
      notree_valid <= 1'b0;
    end else if (notree_go) begin
      notree_valid <= 1'b1;
    end else if (notree_taken) begin
      notree_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (notree_go) begin
      notree_id <= head_id;
      notree_tree <= head_tree;
    end
  end

endmodule
