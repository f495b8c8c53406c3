// Credit counters, one per output and tag
module zrtr_router_credit
  import zrtr_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,

  input  logic [NUM_PORTS-1:0]                             return_valid,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]                  return_tag,
  input  logic [NUM_TAGS-1:0][NUM_PORTS-1:0]               spend,

  input  logic                                             write_enable,
  input  logic [TAG_W-1:0]                                 write_tag,
  input  logic [NUM_PORTS-1:0]                             write_output,
  input  logic [COUNT_W-1:0]                               write_value,

  output logic [NUM_TAGS-1:0][NUM_PORTS-1:0][COUNT_W-1:0]  credit,
  output logic [NUM_TAGS-1:0][NUM_PORTS-1:0]               credit_one_next,
  output logic [NUM_TAGS-1:0][NUM_PORTS-1:0]               credit_two_next
);

  logic [NUM_PORTS-1:0]            return_valid_q;
  logic [NUM_PORTS-1:0][TAG_W-1:0] return_tag_q;

  // Arriving credit returns, registered beside the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= '0;
      return_tag_q <= '0;
    end else begin
      return_valid_q <= return_valid;
      return_tag_q <= return_tag;
    end
  end

  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_tag

    logic [NUM_PORTS-1:0] refill;
    logic [NUM_PORTS-1:0] overwrite;
    logic                 tag_enable;
    logic                 tag_clk;

    for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
      assign refill[o] = return_valid_q[o] && (return_tag_q[o] == TAG_W'(t));
      assign overwrite[o] = write_enable && (write_tag == TAG_W'(t)) && write_output[o];
    end

    assign tag_enable = !rst_n || (|refill) || (|spend[t]) || (|overwrite);

    zrtr_icg u_icg (
      .clk         (clk),
      .enable      (tag_enable),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    for (genvar o = 0; o < NUM_PORTS; o++) begin : g_counter

      logic [COUNT_W-1:0] credit_q;
      logic [COUNT_W-1:0] credit_step;
      logic               credit_one;
      logic               credit_two;
      logic               credit_three;

      // Plus one on a refill, minus one on a spend
      assign credit_step = credit_q + {{(COUNT_W-1){spend[t][o]}}, 1'b1};

      always_ff @(posedge tag_clk) begin
        if (!rst_n) begin
          credit_q <= '0;
        end else if (overwrite[o]) begin
          credit_q <= write_value;
        end else if (refill[o] != spend[t][o]) begin
          credit_q <= credit_step;
        end
      end

      assign credit[t][o] = credit_q;

      // Next-state flags for the registered eligibility
      assign credit_one = |credit_q;
      assign credit_two = |credit_q[COUNT_W-1:1];
      assign credit_three = (|credit_q[COUNT_W-1:2]) || (&credit_q[1:0]);

      always_comb begin
        if (overwrite[o]) begin
          credit_one_next[t][o] = |write_value;
          credit_two_next[t][o] = |write_value[COUNT_W-1:1];
        end else if (refill[o] && !spend[t][o]) begin
          credit_one_next[t][o] = 1'b1;
          credit_two_next[t][o] = credit_one;
        end else if (spend[t][o] && !refill[o]) begin
          credit_one_next[t][o] = credit_two;
          credit_two_next[t][o] = credit_three;
        end else begin
          credit_one_next[t][o] = credit_one;
          credit_two_next[t][o] = credit_two;
        end
      end

    end

  end

endmodule
