module register_file (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         access_request,
  input  wire [11:2]  access_address,
  input  wire         access_write,
  input  wire [31:0]  access_write_data,
  output reg          access_acknowledge,
  output reg  [31:0]  access_read_data,
  output reg          core_ready,

  input  wire         rdma_up,
  input  wire         qm_up,

  output reg          cfg_cache_enable,
  output reg  [7:0]   cfg_retry_limit,
  output reg  [7:0]   cfg_step_limit,

  output reg          root_write,
  output reg  [2:0]   root_write_tree,
  output reg          root_write_valid,
  output reg  [63:0]  root_address,
  output reg  [31:0]  root_rkey,
  output reg          invalidate,
  output wire [4:0]   root_read_index,
  input  wire [31:0]  root_read_data,

  input  wire [7:0]   evt_read,
  input  wire [7:0]   evt_hit,
  input  wire [7:0]   evt_retry,
  input  wire [7:0]   evt_sibling,
  input  wire [7:0]   evt_restart,
  input  wire [7:0]   evt_drop,
  input  wire [7:0]   evt_fill,
  input  wire         beat_dropped,
  input  wire         lookup_accepted,
  input  wire         completion_delivered,
  input  wire         error_delivered
);

  localparam [31:0] BLOCK_ID = 32'h42545245;

  localparam [9:0] ADDR_ID = 10'h000;
  localparam [9:0] ADDR_CONTROL = 10'h001;
  localparam [9:0] ADDR_LIMITS = 10'h002;
  localparam [9:0] ADDR_COMMAND = 10'h003;
  localparam [9:0] ADDR_STATUS = 10'h004;
  localparam [9:0] ADDR_ROOT_ADDR_LO = 10'h008;
  localparam [9:0] ADDR_ROOT_ADDR_HI = 10'h009;
  localparam [9:0] ADDR_ROOT_RKEY = 10'h00A;
  localparam [9:0] ADDR_ROOT_COMMIT = 10'h00B;
  localparam [9:0] ADDR_LOOKUPS = 10'h010;
  localparam [9:0] ADDR_COMPLETIONS = 10'h011;
  localparam [9:0] ADDR_READS = 10'h012;
  localparam [9:0] ADDR_CACHE_HITS = 10'h013;
  localparam [9:0] ADDR_RETRIES = 10'h014;
  localparam [9:0] ADDR_SIBLING_STEPS = 10'h015;
  localparam [9:0] ADDR_RESTARTS = 10'h016;
  localparam [9:0] ADDR_DROPPED_BEATS = 10'h017;
  localparam [9:0] ADDR_FILLS = 10'h018;
  localparam [9:0] ADDR_ERRORS = 10'h019;

  localparam COUNTERS = 10;

  reg  [55:0]  events;
  reg  [39:0]  event_sum;
  reg  [39:0]  increment;
  reg  [319:0] counter;
  reg          counter_clear;
  reg  [31:0]  read_value;

  wire         request_synced;
  wire         access;
  wire         write_access;

  integer i;
  integer e;

  // access crossing from the bus slave
  sync_cell #(
    .STAGES (2)
  ) u_request_sync (
    .clk      (clk),
    .async_in (access_request),
    .sync_out (request_synced)
  );

  // no access in reset: the read data of an access acknowledged before the reset stays as read until the slave
  // has loaded it, and no write lands in a reset cycle
  assign access = request_synced & ~access_acknowledge & rst_n;
  assign write_access = access & access_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      access_acknowledge <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      access_acknowledge <= request_synced;
      core_ready <= 1'b1;
    end
  end

  // control, limits and commands
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_cache_enable <= 1'b1;
      cfg_retry_limit <= 8'd8;
      cfg_step_limit <= 8'd32;
      root_address <= 64'd0;
      root_rkey <= 32'd0;
      root_write <= 1'b0;
      invalidate <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      root_write <= write_access & (access_address == ADDR_ROOT_COMMIT);
      invalidate <= write_access & (access_address == ADDR_COMMAND) & access_write_data[0];
      counter_clear <= write_access & (access_address == ADDR_COMMAND) & access_write_data[1];
      if (write_access) begin
        case (access_address)
          ADDR_CONTROL: begin
            cfg_cache_enable <= access_write_data[0];
          end
          ADDR_LIMITS: begin
            cfg_retry_limit <= access_write_data[7:0];
            cfg_step_limit <= access_write_data[15:8];
          end
          ADDR_ROOT_ADDR_LO: begin
            root_address[31:0] <= access_write_data;
          end
          ADDR_ROOT_ADDR_HI: begin
            root_address[63:32] <= access_write_data;
          end
          ADDR_ROOT_RKEY: begin
            root_rkey <= access_write_data;
          end
          default: begin
          end
        endcase
      end
    end
  end

  always @(posedge clk) begin
    if (write_access & (access_address == ADDR_ROOT_COMMIT)) begin
      root_write_tree <= access_write_data[2:0];
      root_write_valid <= access_write_data[8];
    end
  end

  // read data
  assign root_read_index = access_address[6:2];

  always @(*) begin
    casez (access_address)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CONTROL: read_value = {31'd0, cfg_cache_enable};
      ADDR_LIMITS: read_value = {16'd0, cfg_step_limit, cfg_retry_limit};
      ADDR_STATUS: read_value = {30'd0, qm_up, rdma_up};
      ADDR_ROOT_ADDR_LO: read_value = root_address[31:0];
      ADDR_ROOT_ADDR_HI: read_value = root_address[63:32];
      ADDR_ROOT_RKEY: read_value = root_rkey;
      ADDR_LOOKUPS: read_value = counter[31:0];
      ADDR_COMPLETIONS: read_value = counter[63:32];
      ADDR_READS: read_value = counter[95:64];
      ADDR_CACHE_HITS: read_value = counter[127:96];
      ADDR_RETRIES: read_value = counter[159:128];
      ADDR_SIBLING_STEPS: read_value = counter[191:160];
      ADDR_RESTARTS: read_value = counter[223:192];
      ADDR_DROPPED_BEATS: read_value = counter[255:224];
      ADDR_FILLS: read_value = counter[287:256];
      ADDR_ERRORS: read_value = counter[319:288];
      10'b0001_0???_??: read_value = root_read_data;
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (access) begin
      access_read_data <= read_value;
    end
  end

  // event counters, summed a cycle after capture
  always @(*) begin
    event_sum = 40'd0;
    event_sum[3:0] = {3'd0, lookup_accepted};
    event_sum[7:4] = {3'd0, completion_delivered};
    event_sum[31:28] = {3'd0, beat_dropped};
    event_sum[39:36] = {3'd0, error_delivered};
    for (e = 0; e < 8; e = e + 1) begin
      event_sum[11:8] = event_sum[11:8] + {3'd0, events[e]};
      event_sum[15:12] = event_sum[15:12] + {3'd0, events[8+e]};
      event_sum[19:16] = event_sum[19:16] + {3'd0, events[16+e]};
      event_sum[23:20] = event_sum[23:20] + {3'd0, events[24+e]};
      event_sum[27:24] = event_sum[27:24] + {3'd0, events[32+e]};
      event_sum[31:28] = event_sum[31:28] + {3'd0, events[40+e]};
      event_sum[35:32] = event_sum[35:32] + {3'd0, events[48+e]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      events <= 56'd0;
      increment <= 40'd0;
      counter <= 320'd0;
    end else begin
      events <= {evt_fill, evt_drop, evt_restart, evt_sibling, evt_retry, evt_hit, evt_read};
      for (i = 0; i < COUNTERS; i = i + 1) begin
        increment[4*i +: 4] <= event_sum[4*i +: 4];
        if (counter_clear) begin
          counter[32*i +: 32] <= 32'd0;
        end else begin
          counter[32*i +: 32] <= counter[32*i +: 32] + {28'd0, increment[4*i +: 4]};
        end
      end
    end
  end

endmodule
