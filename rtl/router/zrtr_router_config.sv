// Configuration window, route table, region walk and error status. A request is registered on
// arrival and answered from registers one cycle later. An accepted ROUTE write also starts a walk
// over the tags that lays out every input's queues in tag order, one tag a cycle, and then resets
// all queue pointers; the response waits for the end of the walk.
module zrtr_router_config
  import zrtr_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,

  input  logic                                             cfg_valid,
  input  logic                                             cfg_write,
  input  logic [11:0]                                      cfg_address,
  input  logic [31:0]                                      cfg_write_data,
  input  logic                                             enable,

  output logic                                             response_valid_q,
  output logic                                             response_error_q,
  output logic [31:0]                                      read_data_q,
  output logic                                             empty_q,
  output logic                                             error_q,
  output logic                                             depth_error_q,

  input  logic [NUM_TAGS-1:0][COUNT_W-1:0]                 count,
  input  logic [NUM_TAGS-1:0][NUM_PORTS-1:0][COUNT_W-1:0]  credit,
  input  logic                                             idle,
  input  logic                                             discard_busy,
  input  logic [NUM_PORTS-1:0]                             tag_drop,
  input  logic [NUM_PORTS-1:0]                             full_drop,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]                  drop_tag,

  output logic [NUM_TAGS-1:0][NUM_PORTS-1:0]               owner,
  output logic [NUM_TAGS-1:0][NUM_PORTS-1:0]               route_mask,
  output logic [NUM_TAGS-1:0][COUNT_W-1:0]                 route_depth,

  output logic [NUM_TAGS-1:0]                              region_write,
  output logic [QUEUE_ADDR_W-1:0]                          region_base,
  output logic [QUEUE_ADDR_W-1:0]                          region_last,
  output logic                                             regions_reset,
  output logic                                             regions_busy,

  output logic [NUM_TAGS-1:0]                              discard_set,
  output logic                                             credit_write,
  output logic [TAG_W-1:0]                                 credit_write_tag,
  output logic [NUM_PORTS-1:0]                             credit_write_output,
  output logic [COUNT_W-1:0]                               credit_write_value
);

  localparam logic [COUNT_W-1:0] MAX_DEPTH = COUNT_W'(QUEUE_DEPTH);

  logic                    request_clk;
  logic                    request_valid_q;
  logic                    request_write_q;
  logic [11:0]             request_address_q;
  logic [31:0]             request_data_q;

  logic [7:0]              index;
  logic [TAG_W-1:0]        tag;
  logic [2:0]              output_index;
  logic                    route_hit;
  logic                    credit_hit;
  logic                    status_hit;
  logic                    errors_hit;
  logic                    discard_hit;
  logic                    count_hit;
  logic                    refused;
  logic                    accepted_write;
  logic                    route_write;
  logic                    errors_clear;
  logic [31:0]             read_data;

  logic [NUM_TAGS-1:0][2:0] route_input;

  logic                    walk_busy_q;
  logic                    walk_finish_q;
  logic [TAG_W-1:0]        walk_index_q;
  logic [NUM_PORTS-1:0][COUNT_W-1:0] walk_sum_q;
  logic [NUM_PORTS-1:0]    walk_overflow_q;
  logic [2:0]              walk_input;
  logic [COUNT_W-1:0]      walk_depth;
  logic [COUNT_W-1:0]      walk_sum;
  logic [COUNT_W:0]        walk_next_sum;
  logic                    walk_owned;

  logic                    tag_drop_q;
  logic                    full_drop_q;
  logic [15:0]             drop_count_q;
  logic [2:0]              drops;
  logic [3:0]              drop_low;
  logic [12:0]             drop_high;
  logic [12:0]             drop_high_next;
  logic                    drop_saturate;
  logic [15:0]             drop_sum;
  logic [15:0]             drop_base;
  logic [NUM_PORTS-1:0]    dropped;
  logic                    drop_pending;
  logic [TAG_W-1:0]        lowest_tag;
  logic [2:0]              lowest_input;
  logic [TAG_W-1:0]        first_tag_q;
  logic [2:0]              first_input_q;

  // Request capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= cfg_valid;
    end
  end

  zrtr_icg u_request_icg (
    .clk         (clk),
    .enable      (!rst_n || cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      request_write_q <= 1'b0;
      request_address_q <= '0;
      request_data_q <= '0;
    end else begin
      request_write_q <= cfg_write;
      request_address_q <= cfg_address;
      request_data_q <= cfg_write_data;
    end
  end

  // Address decode
  assign index = request_address_q[9:2];
  assign tag = request_address_q[6:2];
  assign output_index = request_address_q[9:7];

  assign route_hit = (request_address_q[11:10] == 2'd0) && (index < 8'(NUM_TAGS));
  assign credit_hit = (request_address_q[11:10] == 2'd1) && (output_index < 3'(NUM_PORTS))
                      && ({1'b0, tag} < (TAG_W + 1)'(NUM_TAGS));
  assign status_hit = (request_address_q[11:2] == 10'h200);
  assign errors_hit = (request_address_q[11:2] == 10'h201);
  assign discard_hit = (request_address_q[11:2] == 10'h202);
  assign count_hit = (request_address_q[11:10] == 2'd3) && (index < 8'(NUM_TAGS));

  // Access rules
  always_comb begin
    refused = 1'b0;
    if (!(route_hit || credit_hit || status_hit || errors_hit || discard_hit || count_hit)) begin
      refused = 1'b1;
    end else if (request_write_q) begin
      if (status_hit || count_hit) begin
        refused = 1'b1;
      end
      // The pipeline as it stands in the deciding cycle, input registers included
      if ((route_hit || credit_hit) && (enable || !idle)) begin
        refused = 1'b1;
      end
      if (route_hit && (request_data_q[23:16] > MAX_DEPTH)) begin
        refused = 1'b1;
      end
      if (credit_hit && (request_data_q[7:0] > MAX_DEPTH)) begin
        refused = 1'b1;
      end
      if (discard_hit && (enable || ({1'b0, request_data_q[4:0]} >= (TAG_W + 1)'(NUM_TAGS)))) begin
        refused = 1'b1;
      end
    end
  end

  assign accepted_write = request_valid_q && request_write_q && !refused;
  assign route_write = accepted_write && route_hit;
  assign errors_clear = accepted_write && errors_hit;
  assign credit_write = accepted_write && credit_hit;
  assign credit_write_tag = tag;
  assign credit_write_value = request_data_q[7:0];

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_credit_output
    assign credit_write_output[o] = (output_index == 3'(o));
  end

  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_discard
    assign discard_set[t] = accepted_write && discard_hit && (request_data_q[4:0] == TAG_W'(t));
  end

  // Route table
  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_route

    logic       route_clk;
    logic [2:0] input_q;
    logic [4:0] mask_q;
    logic [7:0] depth_q;
    logic [NUM_PORTS-1:0] owner_q;

    zrtr_icg u_icg (
      .clk         (clk),
      .enable      (!rst_n || (route_write && (tag == TAG_W'(t)))),
      .test_enable (scan_en),
      .gated_clk   (route_clk)
    );

    always_ff @(posedge route_clk) begin
      if (!rst_n) begin
        input_q <= 3'd7;
        mask_q <= '0;
        depth_q <= '0;
        owner_q <= '0;
      end else begin
        input_q <= request_data_q[2:0];
        mask_q <= request_data_q[12:8];
        depth_q <= request_data_q[23:16];
        for (int i = 0; i < NUM_PORTS; i++) begin
          owner_q[i] <= (request_data_q[2:0] == 3'(i));
        end
      end
    end

    // Decoded owner kept in its own flops, since it feeds every tag request
    assign owner[t] = owner_q;

    assign route_input[t] = input_q;
    assign route_mask[t] = mask_q;
    assign route_depth[t] = depth_q;

  end

  // Region walk
  assign walk_input = route_input[walk_index_q];
  assign walk_depth = route_depth[walk_index_q];
  assign walk_owned = (walk_input < 3'(NUM_PORTS));
  assign walk_sum = walk_owned ? walk_sum_q[walk_input] : '0;
  assign walk_next_sum = {1'b0, walk_sum} + {1'b0, walk_depth};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy_q <= 1'b0;
      walk_finish_q <= 1'b0;
      walk_index_q <= '0;
      walk_sum_q <= '0;
      walk_overflow_q <= '0;
    end else begin
      walk_finish_q <= walk_busy_q && (walk_index_q == TAG_W'(NUM_TAGS - 1));
      if (route_write) begin
        walk_busy_q <= 1'b1;
        walk_index_q <= '0;
        walk_sum_q <= '0;
        walk_overflow_q <= '0;
      end else if (walk_busy_q) begin
        walk_busy_q <= (walk_index_q != TAG_W'(NUM_TAGS - 1));
        walk_index_q <= walk_index_q + 1'b1;
        if (walk_owned) begin
          walk_sum_q[walk_input] <= walk_next_sum[COUNT_W-1:0];
          if (walk_next_sum > {1'b0, MAX_DEPTH}) begin
            walk_overflow_q[walk_input] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_region_write
    assign region_write[t] = walk_busy_q && walk_owned && (walk_index_q == TAG_W'(t));
  end

  assign region_base = walk_sum[QUEUE_ADDR_W-1:0];
  assign region_last = walk_next_sum[QUEUE_ADDR_W-1:0] - 1'b1;
  assign regions_reset = walk_finish_q;
  assign regions_busy = walk_busy_q || walk_finish_q;

  // Drop status; drops in the cycle of a clear are kept
  assign drops = 3'(tag_drop[0] | full_drop[0]) + 3'(tag_drop[1] | full_drop[1]) + 3'(tag_drop[2] | full_drop[2])
                 + 3'(tag_drop[3] | full_drop[3]) + 3'(tag_drop[4] | full_drop[4]);
  assign drop_base = errors_clear ? '0 : drop_count_q;

  // Carry select on the upper bits keeps the late drop inputs off the long carry chain
  assign drop_low = {1'b0, drop_base[2:0]} + {1'b0, drops};
  assign drop_high = drop_base[15:3];
  assign drop_high_next = drop_high + 1'b1;
  assign drop_saturate = drop_low[3] && (&drop_high);
  assign drop_sum = drop_low[3] ? {drop_high_next, drop_low[2:0]} : {drop_high, drop_low[2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_drop_q <= 1'b0;
      full_drop_q <= 1'b0;
      drop_count_q <= '0;
      error_q <= 1'b0;
    end else begin
      tag_drop_q <= (tag_drop_q && !errors_clear) || (|tag_drop);
      full_drop_q <= (full_drop_q && !errors_clear) || (|full_drop);
      drop_count_q <= drop_saturate ? 16'hffff : drop_sum;
      error_q <= (tag_drop_q && !errors_clear) || (|tag_drop) || (full_drop_q && !errors_clear) || (|full_drop);
    end
  end

  // First drop since reset or the last clear, lowest-numbered input first. The capture loads zero
  // while nothing is pending, so bits 15:8 read 0 whenever bits 1:0 do.
  assign dropped = tag_drop | full_drop;
  assign drop_pending = (tag_drop_q || full_drop_q) && !errors_clear;

  always_comb begin
    lowest_input = '0;
    lowest_tag = '0;
    for (int i = NUM_PORTS - 1; i >= 0; i--) begin
      if (dropped[i]) begin
        lowest_input = 3'(i);
        lowest_tag = drop_tag[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_tag_q <= '0;
      first_input_q <= '0;
    end else if (!drop_pending) begin
      first_tag_q <= lowest_tag;
      first_input_q <= lowest_input;
    end
  end

  // Read data
  always_comb begin
    read_data = '0;
    if (route_hit) begin
      read_data[2:0] = route_input[tag];
      read_data[12:8] = route_mask[tag];
      read_data[23:16] = route_depth[tag];
    end
    if (credit_hit) begin
      read_data[7:0] = credit[tag][output_index];
    end
    if (status_hit) begin
      read_data[2:0] = {discard_busy, depth_error_q, empty_q};
    end
    if (errors_hit) begin
      read_data = {drop_count_q, first_input_q, first_tag_q, 6'd0, full_drop_q, tag_drop_q};
    end
    if (discard_hit) begin
      read_data[0] = discard_busy;
    end
    if (count_hit) begin
      read_data[7:0] = count[tag];
    end
    if (request_write_q || refused) begin
      read_data = '0;
    end
  end

  // Response, held back by a ROUTE write until its walk has finished
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
      response_error_q <= 1'b0;
      read_data_q <= '0;
    end else begin
      response_valid_q <= (request_valid_q && !route_write) || walk_finish_q;
      response_error_q <= request_valid_q && refused;
      read_data_q <= request_valid_q ? read_data : '0;
    end
  end

  // Status levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_q <= 1'b1;
      depth_error_q <= 1'b0;
    end else begin
      empty_q <= idle;
      if (walk_finish_q) begin
        depth_error_q <= |walk_overflow_q;
      end
    end
  end

endmodule
