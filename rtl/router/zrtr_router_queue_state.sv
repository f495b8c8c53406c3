// Per-tag queue state: region, head, tail, count, owed outputs and discard flag
module zrtr_router_queue_state
  import zrtr_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic [NUM_TAGS-1:0]                       push,
  input  logic [NUM_TAGS-1:0]                       pop,
  input  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]        sent,

  input  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]        route_mask,
  input  logic [NUM_TAGS-1:0][COUNT_W-1:0]          route_depth,

  input  logic [NUM_TAGS-1:0]                       region_write,
  input  logic [QUEUE_ADDR_W-1:0]                   region_base,
  input  logic [QUEUE_ADDR_W-1:0]                   region_last,
  input  logic                                      regions_reset,
  input  logic                                      regions_busy,

  input  logic                                      enable,
  input  logic [NUM_TAGS-1:0]                       discard_set,

  output logic [NUM_TAGS-1:0][QUEUE_ADDR_W-1:0]     head,
  output logic [NUM_TAGS-1:0][QUEUE_ADDR_W-1:0]     tail,
  output logic [NUM_TAGS-1:0][COUNT_W-1:0]          count,
  output logic [NUM_TAGS-1:0][NUM_PORTS-1:0]        owed,
  output logic [NUM_TAGS-1:0]                       count_one,
  output logic [NUM_TAGS-1:0][NUM_PORTS-1:0]        owed_next,
  output logic [NUM_TAGS-1:0]                       count_one_next,
  output logic [NUM_TAGS-1:0]                       count_two_next,
  output logic [NUM_TAGS-1:0]                       discard_next,
  output logic [NUM_TAGS-1:0]                       full,
  output logic [NUM_TAGS-1:0]                       discard
);

  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag

    logic                    region_clk;
    logic [QUEUE_ADDR_W-1:0] base_q;
    logic [QUEUE_ADDR_W-1:0] last_q;

    logic                    state_enable;
    logic                    state_clk;
    logic [QUEUE_ADDR_W-1:0] head_q;
    logic [QUEUE_ADDR_W-1:0] tail_q;
    logic [COUNT_W-1:0]      count_q;
    logic [NUM_PORTS-1:0]    owed_q;
    logic                    full_q;
    logic                    discard_q;

    logic [QUEUE_ADDR_W-1:0] head_advanced;
    logic [QUEUE_ADDR_W-1:0] tail_advanced;
    logic [COUNT_W-1:0]      count_up;
    logic [COUNT_W-1:0]      count_step;
    logic                    grow;
    logic                    shrink;
    logic                    count_two;
    logic                    count_three;

    // Region bounds, written by the base walk
    zrtr_icg u_region_icg (
      .clk         (clk),
      .enable      (!rst_n || region_write[t]),
      .test_enable (scan_en),
      .gated_clk   (region_clk)
    );

    always_ff @(posedge region_clk) begin
      if (!rst_n) begin
        base_q <= '0;
        last_q <= '0;
      end else begin
        base_q <= region_base;
        last_q <= region_last;
      end
    end

    // Pointer candidates
    assign head_advanced = (head_q == last_q) ? base_q : head_q + 1'b1;
    assign tail_advanced = (tail_q == last_q) ? base_q : tail_q + 1'b1;
    assign count_up = count_q + 1'b1;

    // Queue pointers
    assign state_enable = !rst_n || push[t] || pop[t] || regions_reset;

    zrtr_icg u_state_icg (
      .clk         (clk),
      .enable      (state_enable),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    // Count plus one on a push, minus one on a pop
    assign grow = push[t] && !pop[t];
    assign shrink = pop[t] && !push[t];
    assign count_step = count_q + {{(COUNT_W-1){pop[t]}}, 1'b1};

    // full_q relies on count never exceeding the depth, which holds because the depth only
    // changes while the router is empty and the walk then clears every count.
    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        head_q <= '0;
        tail_q <= '0;
        count_q <= '0;
        full_q <= 1'b1;
      end else if (regions_reset) begin
        head_q <= base_q;
        tail_q <= base_q;
        count_q <= '0;
        full_q <= (route_depth[t] == '0);
      end else begin
        if (pop[t]) begin
          head_q <= head_advanced;
        end
        if (push[t]) begin
          tail_q <= tail_advanced;
        end
        if (grow || shrink) begin
          count_q <= count_step;
        end
        if (grow) begin
          full_q <= (count_up == route_depth[t]);
        end else if (shrink) begin
          full_q <= 1'b0;
        end
      end
    end

    // The owed outputs run on the ungated clock. They feed MA's requests in the cycle after
    // they change, and behind the tag's clock gate their late launch sat on MA's worst path.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed_q <= '0;
      end else begin
        owed_q <= owed_next[t];
      end
    end

    // Discard flag stays set until the queue has drained or the router is enabled. Enabling
    // stops the discard so that its pops never meet an RD pick that the match did not expect.
    assign discard_next[t] = discard_set[t] || (discard_q && !enable && (count_one[t] || push[t]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        discard_q <= 1'b0;
      end else begin
        discard_q <= discard_next[t];
      end
    end

    // Next-state flags for the registered eligibility
    assign count_three = (|count_q[COUNT_W-1:2]) || (&count_q[1:0]);

    always_comb begin
      if (regions_reset) begin
        owed_next[t] = route_mask[t];
        count_one_next[t] = 1'b0;
        count_two_next[t] = 1'b0;
      end else begin
        owed_next[t] = pop[t] ? route_mask[t] : (owed_q & ~sent[t]);
        count_one_next[t] = grow || (count_one[t] && (!shrink || count_two));
        count_two_next[t] = grow ? count_one[t] : (shrink ? count_three : count_two);
      end
    end

    assign head[t] = head_q;
    assign tail[t] = tail_q;
    assign count[t] = count_q;
    assign owed[t] = owed_q;
    assign count_one[t] = |count_q;
    assign count_two = |count_q[COUNT_W-1:1];
    assign full[t] = regions_busy || full_q;
    assign discard[t] = discard_q;

  end

endmodule
