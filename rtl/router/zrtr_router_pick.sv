// Read stage (RD) of one input: round-robin tag pick, head read, drain pick and credit return
module zrtr_router_pick
  import zrtr_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  input  logic [NUM_PORTS-1:0]                     matched,
  input  logic [NUM_TAGS-1:0]                      candidate,
  input  logic [NUM_TAGS-1:0]                      drain,
  input  logic [NUM_TAGS-1:0]                      pops_if_picked,
  input  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]       send_if_picked,
  input  logic [NUM_TAGS-1:0][QUEUE_ADDR_W-1:0]    head,

  output logic [NUM_TAGS-1:0]                      pick,
  output logic [NUM_TAGS-1:0]                      drain_pick,
  output logic                                     read_enable,
  output logic [QUEUE_ADDR_W-1:0]                  read_address,

  output logic                                     credit_valid_q,
  output logic [TAG_W-1:0]                         credit_tag_q,
  output logic [NUM_PORTS-1:0]                     send_q,
  output logic [TAG_W-1:0]                         tag_q
);

  // OR of all lower bits, in log depth
  function automatic logic [NUM_TAGS-1:0] lower_or(input logic [NUM_TAGS-1:0] value);
    logic [NUM_TAGS-1:0] result;
    result = {value[NUM_TAGS-2:0], 1'b0};
    for (int span = 1; span < NUM_TAGS; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  function automatic logic [TAG_W-1:0] encode(input logic [NUM_TAGS-1:0] one_hot);
    logic [TAG_W-1:0] index;
    index = '0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      index = index | (one_hot[t] ? TAG_W'(t) : '0);
    end
    return index;
  endfunction

  logic                        pointer_clk;
  localparam int LAST_W = $clog2(NUM_TAGS);

  logic [NUM_PORTS-1:0][LAST_W-1:0] last_q;
  logic [LAST_W-1:0]           last;
  logic [NUM_TAGS-1:0]         after;
  logic [NUM_TAGS-1:0]         upper;
  logic [NUM_TAGS-1:0]         upper_pick;
  logic [NUM_TAGS-1:0]         any_pick;
  logic                        picked;
  logic                        pop;
  logic [NUM_PORTS-1:0]        send;
  logic [TAG_W-1:0]            pick_tag;
  logic [TAG_W-1:0]            pop_tag;

  // Round-robin pick, starting after the last tag picked for the matched output. Each output
  // keeps its own pointer, because a shared one would start every pick for one output after
  // the tag last picked for another. The reset value, the highest tag, makes the first pick
  // the lowest candidate.
  always_comb begin
    last = '0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      last = last | (matched[o] ? last_q[o] : '0);
    end
    for (int t = 0; t < NUM_TAGS; t++) begin
      after[t] = LAST_W'(t) > last;
    end
  end

  assign upper = candidate & after;
  assign upper_pick = upper & ~lower_or(upper);
  assign any_pick = candidate & ~lower_or(candidate);
  assign pick = (|upper) ? upper_pick : any_pick;
  assign picked = |candidate;

  zrtr_icg u_pointer_icg (
    .clk         (clk),
    .enable      (!rst_n || picked),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      last_q <= '1;
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (matched[o]) begin
          last_q[o] <= LAST_W'(pick_tag);
        end
      end
    end
  end

  // Head read
  always_comb begin
    read_address = '0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      read_address = read_address | (pick[t] ? head[t] : '0);
    end
  end

  assign read_enable = picked;

  // Outputs served by the picked head
  always_comb begin
    send = '0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      send = send | (pick[t] ? send_if_picked[t] : '0);
    end
  end

  // Discard drain, only while disabled and so never beside a pick
  assign drain_pick = drain & ~lower_or(drain);

  assign pop = (|(pick & pops_if_picked)) || (|drain_pick);
  assign pick_tag = encode(pick);
  assign pop_tag = encode(pick | drain_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid_q <= 1'b0;
      credit_tag_q <= '0;
      send_q <= '0;
      tag_q <= '0;
    end else begin
      credit_valid_q <= pop;
      credit_tag_q <= pop_tag;
      send_q <= send;
      tag_q <= pick_tag;
    end
  end

endmodule
