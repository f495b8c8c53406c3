// Match unit against a variant of itself, at the terms that the read stages use
module match_extras_miter
  import zrtr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               enable,
  input  logic [NUM_TAGS-1:0][NUM_PORTS-1:0] owner,
  input  logic [NUM_TAGS-1:0][NUM_PORTS-1:0] eligible,
  input  logic [NUM_TAGS-1:0][NUM_PORTS-1:0] owed,
  input  logic [NUM_TAGS-1:0][NUM_PORTS-1:0] safe,
  output logic                               reach_differs,
  output logic                               ports_differ
);

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] match_q;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] extra_q;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] variant_match_q;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] variant_extra_q;

  zrtr_router_match u_match (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (enable),
    .owner    (owner),
    .eligible (eligible),
    .owed     (owed),
    .safe     (safe),
    .match_q  (match_q),
    .extra_q  (extra_q)
  );

  zrtr_router_match_variant u_variant (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (enable),
    .owner    (owner),
    .eligible (eligible),
    .owed     (owed),
    .safe     (safe),
    .match_q  (variant_match_q),
    .extra_q  (variant_extra_q)
  );

  // The read stages see the match and the union of match and extras. A pick
  // sends to the matched output and to the extras that its tag is eligible
  // for, and that union is the same whether or not the extras repeat the
  // matched output.
  assign reach_differs = (match_q != variant_match_q)
                         || ((match_q | extra_q) != (variant_match_q | variant_extra_q));

  assign ports_differ = (match_q != variant_match_q) || (extra_q != variant_extra_q);

endmodule
