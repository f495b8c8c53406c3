// Allocation core: per-tag queue state, credit counters, the match stage (MA) and the five read
// stages (RD). Both stages work from the same registered state in a cycle. RD picks one tag per
// matched input and updates counts, owed outputs and credits, while MA already requests for the
// next cycle only what stays true after any pick that RD can make now.
module zrtr_router_alloc
  import zrtr_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,
  input  logic                                             enable,

  input  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]               owner,
  input  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]               route_mask,
  input  logic [NUM_TAGS-1:0][COUNT_W-1:0]                 route_depth,

  input  logic [NUM_TAGS-1:0]                              push,
  output logic [NUM_TAGS-1:0][QUEUE_ADDR_W-1:0]            tail,
  output logic [NUM_TAGS-1:0]                              full,

  input  logic [NUM_TAGS-1:0]                              region_write,
  input  logic [QUEUE_ADDR_W-1:0]                          region_base,
  input  logic [QUEUE_ADDR_W-1:0]                          region_last,
  input  logic                                             regions_reset,
  input  logic                                             regions_busy,
  input  logic [NUM_TAGS-1:0]                              discard_set,

  input  logic                                             credit_write,
  input  logic [TAG_W-1:0]                                 credit_write_tag,
  input  logic [NUM_PORTS-1:0]                             credit_write_output,
  input  logic [COUNT_W-1:0]                               credit_write_value,
  input  logic [NUM_PORTS-1:0]                             return_valid,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]                  return_tag,

  output logic [NUM_PORTS-1:0]                             read_enable,
  output logic [NUM_PORTS-1:0][QUEUE_ADDR_W-1:0]           read_address,
  output logic [NUM_PORTS-1:0]                             pop_credit_valid_q,
  output logic [NUM_PORTS-1:0][TAG_W-1:0]                  pop_credit_tag_q,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              send_q,
  output logic [NUM_PORTS-1:0][TAG_W-1:0]                  send_tag_q,

  output logic [NUM_TAGS-1:0][COUNT_W-1:0]                 count,
  output logic [NUM_TAGS-1:0][NUM_PORTS-1:0][COUNT_W-1:0]  credit,
  output logic                                             queues_empty,
  output logic                                             discard_busy
);

  logic [NUM_TAGS-1:0][QUEUE_ADDR_W-1:0]  head;
  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]     owed;
  logic [NUM_TAGS-1:0]                    count_one;
  logic [NUM_TAGS-1:0]                    discard;
  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]     owed_next;
  logic [NUM_TAGS-1:0]                    count_one_next;
  logic [NUM_TAGS-1:0]                    count_two_next;
  logic [NUM_TAGS-1:0]                    discard_next;
  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]     credit_one_next;
  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]     credit_two_next;
  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]     eligible_q;
  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]     safe_q;

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    match_q;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    extra_q;

  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]     matched_output;
  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]     extra_output;
  logic [NUM_TAGS-1:0]                    pickable;
  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]     send_if_picked;
  logic [NUM_TAGS-1:0]                    pops_if_picked;
  logic [NUM_TAGS-1:0]                    drainable;

  logic [NUM_PORTS-1:0][NUM_TAGS-1:0]     input_pick;
  logic [NUM_PORTS-1:0][NUM_TAGS-1:0]     input_drain;
  logic [NUM_TAGS-1:0]                    pick;
  logic [NUM_TAGS-1:0]                    drain_pop;
  logic [NUM_TAGS-1:0]                    pop;
  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]     sent;

  zrtr_router_queue_state u_queue_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (push),
    .pop           (pop),
    .sent          (sent),
    .route_mask    (route_mask),
    .route_depth   (route_depth),
    .region_write  (region_write),
    .region_base   (region_base),
    .region_last   (region_last),
    .regions_reset (regions_reset),
    .regions_busy  (regions_busy),
    .enable        (enable),
    .discard_set   (discard_set),
    .head          (head),
    .tail          (tail),
    .count         (count),
    .owed          (owed),
    .count_one     (count_one),
    .owed_next     (owed_next),
    .count_one_next (count_one_next),
    .count_two_next (count_two_next),
    .discard_next  (discard_next),
    .full          (full),
    .discard       (discard)
  );

  zrtr_router_credit u_credit (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .return_valid  (return_valid),
    .return_tag    (return_tag),
    .spend         (sent),
    .write_enable  (credit_write),
    .write_tag     (credit_write_tag),
    .write_output  (credit_write_output),
    .write_value   (credit_write_value),
    .credit        (credit),
    .credit_one_next (credit_one_next),
    .credit_two_next (credit_two_next)
  );

  // Eligibility and the second-credit terms of the match, registered from next-state values.
  // Both stages then start from a flop instead of the counter zero tests.
  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        eligible_q[t] <= '0;
        safe_q[t] <= '0;
      end else begin
        eligible_q[t] <= (count_one_next[t] && !discard_next[t]) ? (owed_next[t] & credit_one_next[t]) : '0;
        safe_q[t] <= count_two_next[t] ? credit_two_next[t] : '0;
      end
    end
  end

  // Per-tag view of the registered match
  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag
    always_comb begin
      matched_output[t] = '0;
      extra_output[t] = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        matched_output[t] = matched_output[t] | (owner[t][i] ? match_q[i] : '0);
        extra_output[t] = extra_output[t] | (owner[t][i] ? extra_q[i] : '0);
      end
    end

    assign pickable[t] = |(eligible_q[t] & matched_output[t]);
    assign send_if_picked[t] = matched_output[t] | (extra_output[t] & eligible_q[t]);
    assign pops_if_picked[t] = ~|(owed[t] & ~send_if_picked[t]);
    assign drainable[t] = discard[t] && count_one[t];

    always_comb begin
      pick[t] = 1'b0;
      drain_pop[t] = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        pick[t] = pick[t] | input_pick[i][t];
        drain_pop[t] = drain_pop[t] | input_drain[i][t];
      end
    end

    assign pop[t] = (pick[t] && pops_if_picked[t]) || drain_pop[t];
    assign sent[t] = pick[t] ? send_if_picked[t] : '0;
  end

  zrtr_router_match u_match (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .owner          (owner),
    .eligible       (eligible_q),
    .owed           (owed),
    .safe           (safe_q),
    .match_q        (match_q),
    .extra_q        (extra_q)
  );

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_input

    logic [NUM_TAGS-1:0] candidate;
    logic [NUM_TAGS-1:0] drain;

    for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag
      assign candidate[t] = pickable[t] && owner[t][i] && enable;
      assign drain[t] = drainable[t] && owner[t][i] && !enable;
    end

    zrtr_router_pick u_pick (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .matched        (match_q[i]),
      .candidate      (candidate),
      .drain          (drain),
      .pops_if_picked (pops_if_picked),
      .send_if_picked (send_if_picked),
      .head           (head),
      .pick           (input_pick[i]),
      .drain_pick     (input_drain[i]),
      .read_enable    (read_enable[i]),
      .read_address   (read_address[i]),
      .credit_valid_q (pop_credit_valid_q[i]),
      .credit_tag_q   (pop_credit_tag_q[i]),
      .send_q         (send_q[i]),
      .tag_q          (send_tag_q[i])
    );

  end

  assign queues_empty = ~|count_one;
  assign discard_busy = |discard;

endmodule
