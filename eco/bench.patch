diff --git a/model/router.py b/model/router.py
index 84e2353..e041ff6 100644
--- a/model/router.py
+++ b/model/router.py
@@ -75,6 +75,9 @@ class Router:
         # status and statistics
         self.errors = 0
         self.drop_count = 0
+        self.first_drop_tag = 0
+        self.first_drop_input = 0
+        self.errors_clear = False
         self.stale_picks = 0
         self.extra_sends = 0
         self.decisions = {"serve": 0, "cover": 0, "wavefront": 0}
@@ -153,6 +156,15 @@ class Router:
     def discard_busy(self):
         return any(self.discard_flag)
 
+    def clear_errors(self):
+        """An accepted write to ERRORS, carried out in the next step. A drop
+        in that same cycle is counted and recorded after the clear."""
+        self.errors_clear = True
+
+    def errors_register(self):
+        return (self.drop_count << 16 | self.first_drop_input << 13
+                | self.first_drop_tag << 8 | self.errors)
+
     def reset(self):
         self.__init__(self.num_tags, self.lookahead, self.allocator.cover_search,
                       self.allocator.single_owner, self.discard_while_enabled,
@@ -211,6 +223,13 @@ class Router:
                     continue
                 self.decisive[kind].add((i, u, matched, o))
 
+    def drop(self, input_port, tag, kind):
+        if not self.errors:
+            self.first_drop_tag = tag
+            self.first_drop_input = input_port
+        self.errors |= kind
+        self.drop_count = min(self.drop_count + 1, 0xFFFF)
+
     # One clock cycle
 
     def step(self, rx, tx_credit):
@@ -331,18 +350,24 @@ class Router:
         self.spent_from_three = from_three
         self.spent_from_two = from_two
 
-        # WR
+        # ERRORS write
+        if self.errors_clear:
+            self.errors = 0
+            self.drop_count = 0
+            self.first_drop_tag = 0
+            self.first_drop_input = 0
+            self.errors_clear = False
+
+        # WR in port order, which records the lowest input of a cycle's drops
         pushed = [False] * self.num_tags
         for p, flit in enumerate(self.input_reg):
             if flit is None:
                 continue
             t = flit.tag
             if t >= self.num_tags or self.accept[t] != p:
-                self.errors |= ERROR_TAG_DROP
-                self.drop_count = min(self.drop_count + 1, 0xFFFF)
+                self.drop(p, t, ERROR_TAG_DROP)
             elif full[t]:
-                self.errors |= ERROR_FULL_DROP
-                self.drop_count = min(self.drop_count + 1, 0xFFFF)
+                self.drop(p, t, ERROR_FULL_DROP)
             else:
                 self.queue[t].append((flit.control, flit.payload))
                 pushed[t] = True
diff --git a/model/test_router.py b/model/test_router.py
index aa73e6a..eba31e8 100644
--- a/model/test_router.py
+++ b/model/test_router.py
@@ -4,7 +4,7 @@ from collections import defaultdict
 import pytest
 
 from .cluster import RouterBench
-from .router import CORE, EAST, NORTH, NUM_TAGS, PORTS, SOUTH, WEST, ModelError
+from .router import CORE, EAST, NORTH, NUM_TAGS, PORTS, SOUTH, WEST, Flit, ModelError, Router
 
 
 def check_scoreboard(bench, masks):
@@ -154,3 +154,103 @@ def test_discard_stops_at_enable():
 def test_discard_running_while_enabled_is_caught():
     with pytest.raises(ModelError):
         discard_then_enable(discard_while_enabled=True)
+
+
+# First drop in ERRORS
+
+def errors_router():
+    # tag 2 at W, one entry, held while disabled
+    router = Router()
+    assert router.set_route(2, WEST, 1 << CORE, 1)
+    return router
+
+
+def arrive(router, flits, clear=False):
+    """Flits {input: tag} on the pins in one cycle, then the cycle of their
+    WR, in which an ERRORS write lands when clear is set."""
+    rx = [None] * PORTS
+    for port, tag in flits.items():
+        rx[port] = Flit(0, tag, 0)
+    router.step(rx, [None] * PORTS)
+    if clear:
+        router.clear_errors()
+    router.step([None] * PORTS, [None] * PORTS)
+
+
+def errors_word(count, input_port, tag, flags):
+    return count << 16 | input_port << 13 | tag << 8 | flags
+
+
+@pytest.mark.parametrize("input_port", range(PORTS))
+def test_first_tag_drop_at_each_input(input_port):
+    router = errors_router()
+    arrive(router, {input_port: 9 + input_port})
+    assert router.errors_register() == errors_word(1, input_port, 9 + input_port, 1)
+
+
+@pytest.mark.parametrize("input_port", range(PORTS))
+def test_first_full_drop_at_each_input(input_port):
+    router = Router()
+    assert router.set_route(13, input_port, 1 << CORE, 1)
+    arrive(router, {input_port: 13})
+    assert router.errors_register() == 0
+    arrive(router, {input_port: 13})
+    assert router.errors_register() == errors_word(1, input_port, 13, 2)
+
+
+def test_tag_at_or_above_the_tag_count_is_recorded_as_sent():
+    # the specification's example: tag 30 at W, then a full drop of tag 4 at N
+    router = Router()
+    assert router.set_route(4, NORTH, 1 << CORE, 1)
+    arrive(router, {NORTH: 4})
+    arrive(router, {WEST: 30})
+    arrive(router, {NORTH: 4})
+    assert router.errors_register() == 0x0002_7E03
+
+
+def test_lowest_input_wins_in_one_cycle():
+    router = errors_router()
+    arrive(router, {WEST: 2})
+    arrive(router, {CORE: 7, WEST: 2, SOUTH: 11, EAST: 12})
+    assert router.errors_register() == errors_word(4, SOUTH, 11, 3)
+
+    # a full drop below a tag drop
+    router = errors_router()
+    arrive(router, {WEST: 2})
+    arrive(router, {CORE: 7, WEST: 2})
+    assert router.errors_register() == errors_word(2, WEST, 2, 3)
+
+
+def test_later_drop_does_not_overwrite():
+    router = errors_router()
+    arrive(router, {EAST: 5})
+    arrive(router, {WEST: 2})
+    arrive(router, {NORTH: 6, WEST: 2})
+    assert router.errors_register() == errors_word(3, EAST, 5, 3)
+
+
+def test_clear_in_the_cycle_of_a_drop():
+    router = errors_router()
+    arrive(router, {NORTH: 6})
+    arrive(router, {CORE: 17}, clear=True)
+    assert router.errors_register() == errors_word(1, CORE, 17, 1)
+
+
+def test_clear_with_no_drop_pending():
+    router = errors_router()
+    arrive(router, {SOUTH: 1})
+    arrive(router, {}, clear=True)
+    assert router.errors_register() == 0
+    arrive(router, {WEST: 2})
+    arrive(router, {WEST: 2})
+    assert router.errors_register() == errors_word(1, WEST, 2, 2)
+
+
+def test_reset_clears_the_capture():
+    router = errors_router()
+    arrive(router, {EAST: 31})
+    assert router.errors_register() == errors_word(1, EAST, 31, 1)
+    router.reset()
+    assert router.errors_register() == 0
+    arrive(router, {CORE: 3})
+    assert router.errors_register() == errors_word(1, CORE, 3, 1)
diff --git a/model/trace.py b/model/trace.py
index 81776d0..6bdd89b 100644
--- a/model/trace.py
+++ b/model/trace.py
@@ -993,7 +993,7 @@ def run(seed, flits_per_tag=180, overruns=100, bad_tags=80, span=3000, limit=300
                     if mask >> o & 1 and counter_value(route, edge_credit, r, o, tag) > HIGH_COUNTER]
     checks = [(credit_address(r, o, tag), cluster.routers[r].credit[o][tag]) for r, o, tag in counters]
     for r, router in enumerate(cluster.routers):
-        checks.append((0x1000 * (r + 1) + 0x804, router.drop_count << 16 | router.errors))
+        checks.append((0x1000 * (r + 1) + 0x804, router.errors_register()))
     checks.append((0x0004, 0x00000001 | sum(1 << (8 + r) for r, router in enumerate(cluster.routers)
                                             if router.errors)))
     return {
diff --git a/tb/vectors/trace2_config.hex b/tb/vectors/trace2_config.hex
index 1244f21..2cb9e27 100644
--- a/tb/vectors/trace2_config.hex
+++ b/tb/vectors/trace2_config.hex
@@ -957,14 +957,14 @@
 2_8634_00000000
 2_8638_00000002
 2_863c_0000000a
-2_1804_001c0003
-2_2804_00d90003
-2_3804_00130003
-2_4804_001b0003
-2_5804_001a0003
-2_6804_000d0003
-2_7804_000e0003
-2_8804_00880003
+2_1804_001c8303
+2_2804_00d94103
+2_3804_00130303
+2_4804_001b4503
+2_5804_001a8c03
+2_6804_000d9b03
+2_7804_000e8903
+2_8804_00886303
 2_0004_0000ff01
 3_0000_00000000
 4_0000_00000c20
diff --git a/tb/vectors/trace3_config.hex b/tb/vectors/trace3_config.hex
index b69b16c..7d71ed1 100644
--- a/tb/vectors/trace3_config.hex
+++ b/tb/vectors/trace3_config.hex
@@ -328,14 +328,14 @@
 1_843c_00000080
 1_85bc_00000080
 1_0000_00000001
-2_1804_064f0003
-2_2804_096c0003
-2_3804_09650001
-2_4804_06460003
-2_5804_06490003
-2_6804_09650001
-2_7804_096d0003
-2_8804_06480003
+2_1804_064f2503
+2_2804_096c4c03
+2_3804_09652301
+2_4804_06462003
+2_5804_06490203
+2_6804_09650101
+2_7804_096d0c03
+2_8804_06484b03
 2_0004_0000ff01
 3_0000_00000000
 4_0000_0000065d
diff --git a/tb/vectors/trace4_config.hex b/tb/vectors/trace4_config.hex
index 6ea2e1b..891b0b2 100644
--- a/tb/vectors/trace4_config.hex
+++ b/tb/vectors/trace4_config.hex
@@ -100,13 +100,13 @@
 2_7438_0000001c
 2_840c_0000001c
 2_8598_0000001c
-2_1804_00ca0001
-2_2804_012e0003
-2_3804_012f0003
-2_4804_00cb0003
-2_5804_00ca0001
-2_6804_012c0001
-2_7804_012e0003
+2_1804_00ca4801
+2_2804_012e6203
+2_3804_012f4203
+2_4804_00cb6c03
+2_5804_00ca0101
+2_6804_012c0601
+2_7804_012e0b03
 2_8804_00ca0003
 2_0004_0000ff01
 3_0000_00000000
diff --git a/tb/vectors/trace5_config.hex b/tb/vectors/trace5_config.hex
index 7f9ede9..ef05e8d 100644
--- a/tb/vectors/trace5_config.hex
+++ b/tb/vectors/trace5_config.hex
@@ -448,14 +448,14 @@
 1_843c_00000080
 1_85bc_00000080
 1_0000_00000001
-2_1804_08220003
-2_2804_0c490003
-2_3804_0c900003
-2_4804_089d0001
-2_5804_08490003
-2_6804_0cdc0001
-2_7804_0cd80001
-2_8804_082f0003
+2_1804_08224e03
+2_2804_0c492303
+2_3804_0c902703
+2_4804_089d2801
+2_5804_08490903
+2_6804_0cdc6201
+2_7804_0cd80801
+2_8804_082f0c03
 2_0004_0000ff01
 3_0000_00000000
 4_0000_0000070f
diff --git a/tb/vectors/trace6_config.hex b/tb/vectors/trace6_config.hex
index aeb4543..f35787d 100644
--- a/tb/vectors/trace6_config.hex
+++ b/tb/vectors/trace6_config.hex
@@ -448,14 +448,14 @@
 1_843c_00000004
 1_85bc_00000080
 1_0000_00000001
-2_1804_08300003
-2_2804_0d170001
-2_3804_0ce90001
-2_4804_086f0001
-2_5804_08ef0003
-2_6804_0cad0001
-2_7804_0d6e0001
-2_8804_08740003
+2_1804_08302903
+2_2804_0d172501
+2_3804_0ce92301
+2_4804_086f2c01
+2_5804_08ef0603
+2_6804_0cad0901
+2_7804_0d6e0901
+2_8804_08746303
 2_0004_0000ff01
 3_0000_00000000
 4_0000_00000757
diff --git a/tb/vectors/trace7_config.hex b/tb/vectors/trace7_config.hex
index 8c85f7e..954f843 100644
--- a/tb/vectors/trace7_config.hex
+++ b/tb/vectors/trace7_config.hex
@@ -388,14 +388,14 @@
 1_85b8_00000080
 1_85bc_00000002
 1_0000_00000001
-2_1804_03490003
-2_2804_05300001
-2_3804_052a0001
-2_4804_03910003
-2_5804_03360001
-2_6804_05b40003
-2_7804_05d30003
-2_8804_02e90001
+2_1804_03494703
+2_2804_05302801
+2_3804_052a6701
+2_4804_03912703
+2_5804_03360701
+2_6804_05b40903
+2_7804_05d30803
+2_8804_02e96601
 2_0004_0000ff01
 3_0000_00000000
 4_0000_0000041c
diff --git a/tb/vectors/trace_config.hex b/tb/vectors/trace_config.hex
index abd5335..14e274c 100644
--- a/tb/vectors/trace_config.hex
+++ b/tb/vectors/trace_config.hex
@@ -325,14 +325,14 @@
 2_1428_0000005a
 2_3584_0000001c
 2_750c_0000001c
-2_1804_00280003
-2_2804_00d50003
-2_3804_000f0003
-2_4804_001f0003
-2_5804_00160003
-2_6804_00150003
-2_7804_00130003
-2_8804_00770003
+2_1804_00286d03
+2_2804_00d56503
+2_3804_000f1103
+2_4804_001f0103
+2_5804_00168203
+2_6804_00153803
+2_7804_00132c03
+2_8804_00776303
 2_0004_0000ff01
 3_0000_00000000
 4_0000_00000c20
diff --git a/tb/zrtr_tb.sv b/tb/zrtr_tb.sv
index 4c179cb..db955aa 100644
--- a/tb/zrtr_tb.sv
+++ b/tb/zrtr_tb.sv
@@ -1637,7 +1637,7 @@ module zrtr_tb;
     end
     wait_cycles(NUM_TAGS + 10);
     for (int router = 0; router < router_count; router++) begin
-      check_register(router_register(router, OFFSET_ERRORS), {16'(NUM_TAGS), 16'h2},
+      check_register(router_register(router, OFFSET_ERRORS), {16'(NUM_TAGS), first_injected(router), 8'h02},
                      $sformatf("ERRORS of router %0d after one flit too many for every tag", router));
       write_register(router_register(router, OFFSET_ERRORS), 32'h0, 1'b0, "ERRORS");
     end
@@ -1790,7 +1790,7 @@ module zrtr_tb;
       wait_cycles(10);
       read_register(router_register(router, OFFSET_ERRORS), 1'b0, "ERRORS after the walk", errors);
       dropped[router] = int'(errors[31:16]);
-      if (errors[15:0] != 16'h2 || dropped[router] == 0 || dropped[router] == flits) begin
+      if (errors[15:0] != {3'(PORT_CORE), 5'(tag), 8'h02} || dropped[router] == 0 || dropped[router] == flits) begin
         fail($sformatf("router %0d: ERRORS %08h after %0d flits sent across the end of a walk, expected some as full drops",
                        router, errors, flits));
       end
@@ -2310,6 +2310,7 @@ module zrtr_tb;
     directed_full_depth();
     directed_credit_writes();
     directed_inner_discard();
+    first_drop_every_input();
   endtask
 
   // Random trees: every tag gets one or two trees from random entry links, each router at most once per tag,
@@ -2569,7 +2570,10 @@ module zrtr_tb;
     inject_flit(LINK_E0, tag + 1);
     inject_flit(LINK_N0 + 3, tag);
     wait_cycles(20);
-    check_register(router_register(3, OFFSET_ERRORS), {16'(NUM_TAGS < MAX_TAGS ? 3 : 2), 16'h1}, "ERRORS of router 3 after tag drops");
+
+    // The N flit arrives with the first E flit, and N is the lower input
+    check_register(router_register(3, OFFSET_ERRORS), {16'(NUM_TAGS < MAX_TAGS ? 3 : 2), 3'(PORT_N), 5'(tag), 8'h01},
+                   "ERRORS of router 3 after tag drops");
 
     // Four flits fill the queue and two more are full drops
     source_budget[LINK_E0][tag] = 4;
@@ -2578,8 +2582,10 @@ module zrtr_tb;
     inject_flit(LINK_E0, tag);
     wait_cycles(20);
     check_register(count_address(3, tag), 32'd4, "COUNT of a full queue");
-    check_register(router_register(3, OFFSET_ERRORS), {16'(NUM_TAGS < MAX_TAGS ? 5 : 4), 16'h3}, "ERRORS of router 3 after full drops");
-    check_register(router_register(3, OFFSET_ERRORS), {16'(NUM_TAGS < MAX_TAGS ? 5 : 4), 16'h3}, "ERRORS of router 3 read again");
+    check_register(router_register(3, OFFSET_ERRORS), {16'(NUM_TAGS < MAX_TAGS ? 5 : 4), 3'(PORT_N), 5'(tag), 8'h03},
+                   "ERRORS of router 3 after full drops");
+    check_register(router_register(3, OFFSET_ERRORS), {16'(NUM_TAGS < MAX_TAGS ? 5 : 4), 3'(PORT_N), 5'(tag), 8'h03},
+                   "ERRORS of router 3 read again");
     check_register(router_register(3, OFFSET_STATUS), 32'h0, "STATUS of router 3 with flits queued");
     check_register(ADDR_STATUS, 32'h0000_0800, "STATUS with flits queued and errors");
 
@@ -2594,7 +2600,7 @@ module zrtr_tb;
     inject_flit(LINK_CORE0 + 5, 8);
     wait_cycles(20);
     check_register(count_address(5, 8), 32'd2, "COUNT of a tag with mask 0");
-    check_register(router_register(5, OFFSET_ERRORS), 32'h0001_0002, "ERRORS of router 5");
+    check_register(router_register(5, OFFSET_ERRORS), {16'd1, 3'(PORT_CORE), 5'd8, 8'h02}, "ERRORS of router 5");
 
     // Any write clears ERRORS
     write_register(router_register(3, OFFSET_ERRORS), $urandom, 1'b0, "ERRORS");
@@ -2774,6 +2780,7 @@ module zrtr_tb;
     config_fields();
     config_depth_error();
     config_drops();
+    errors_clear_with_drop();
     config_depth_change();
     config_discard();
     config_one_router();
@@ -2890,6 +2897,7 @@ module zrtr_tb;
     settle_core_reset();
     check_plan_cleared();
     check_quiet(8'h00, 8);
+    capture_every_router(MAX_TAGS - 1);
     reset_first_cycles();
   endtask
 
@@ -2899,9 +2907,11 @@ module zrtr_tb;
     plan_background();
     start_plan(1'b0);
     run_background(200);
+    capture_every_router(MAX_TAGS - 1);
     pulse_apb_reset(APB_RESET_CYCLES);
     check_register(ADDR_CTRL, 32'h1, "CTRL right after apb_presetn");
     check_register(route_address(1, 4), route_expected(1, 4), "ROUTE[4] of router 1 after apb_presetn");
+    check_every_capture(MAX_TAGS - 1, "apb_presetn in mid-capture");
     run_background(200);
 
     // Reset in the middle of accesses of both kinds, which the master abandons
@@ -2952,6 +2962,7 @@ module zrtr_tb;
     for (int link = 0; link < link_count; link++) source_idle_percent[link] = $urandom_range(40);
     start_plan(1'b0);
     feed_every_source(1 << 30);
+    capture_every_router(MAX_TAGS - 1);
     fork
       begin
         wait_cycles(wait_before);
@@ -2978,6 +2989,8 @@ module zrtr_tb;
     settle_core_reset();
     for (int link = 0; link < link_count; link++) source_idle_percent[link] = 0;
     check_plan_cleared();
+    capture_every_router(MAX_TAGS - 9);
+    check_every_capture(MAX_TAGS - 9, "both resets in mid-capture and a new drop");
 
     // Traffic again through every router
     plan_uturns();
@@ -3189,7 +3202,8 @@ module zrtr_tb;
         int accepted = 0;
         for (int tag = 0; tag < tag_count; tag++) accepted += source_limit[link][tag] > 0;
         if (accepted > 0) begin
-          check_register(router_register(link_router(link), OFFSET_ERRORS), {16'(accepted), 16'h2},
+          check_register(router_register(link_router(link), OFFSET_ERRORS),
+                         {16'(accepted), first_injected(link_router(link)), 8'h02},
                          $sformatf("ERRORS of router %0d after one flit too many per tag", link_router(link)));
           write_register(router_register(link_router(link), OFFSET_ERRORS), 32'h0, 1'b0, "ERRORS");
         end
@@ -3453,7 +3467,7 @@ module zrtr_tb;
       int largest = router % 4 + 4 * ((7 - router) % 4);
       check_register(count_address(router, largest), 32'(route_depth[router][largest]),
                      $sformatf("COUNT[%0d] of router %0d when full", largest, router));
-      check_register(router_register(router, OFFSET_ERRORS), {16'd4, 16'h2},
+      check_register(router_register(router, OFFSET_ERRORS), {16'd4, first_injected(router), 8'h02},
                      $sformatf("ERRORS of router %0d after one flit too many per tag", router));
       write_register(router_register(router, OFFSET_ERRORS), 32'h0, 1'b0, "ERRORS");
     end
@@ -3485,9 +3499,9 @@ module zrtr_tb;
     settle_core_reset();
     for (int router = 0; router < router_count; router++) begin
       read_register(router_register(router, OFFSET_ERRORS), 1'b0, "ERRORS", data);
-      if (data != 32'h0001_0001) begin
-        $error("router %0d: ERRORS %08h after flits sampled on F6 and F7 of rst_n, expected 00010001 (the F7 flit alone)",
-               router, data);
+      if (data != {16'd1, 3'(PORT_CORE), 5'(router), 8'h01}) begin
+        $error("router %0d: ERRORS %08h after flits sampled on F6 and F7 of rst_n, expected %08h (the F7 flit alone)",
+               router, data, {16'd1, 3'(PORT_CORE), 5'(router), 8'h01});
         fail("first flit after rst_n");
       end
       write_register(router_register(router, OFFSET_ERRORS), 32'h0, 1'b0, "ERRORS");
@@ -3608,6 +3622,157 @@ module zrtr_tb;
     set_enable(1'b0);
   endtask
 
+  // First drop in ERRORS
+
+  function automatic logic [31:0] errors_word(int count, int input_port, int tag, logic [1:0] flags);
+    return {16'(count), 3'(input_port), 5'(tag), 6'b0, flags};
+  endfunction
+
+  // ERRORS bits 15:8 after one flit of every tag that a router accepts at its edge inputs has arrived,
+  // every link starting in the same cycle with its lowest tag: that tag at the lowest such input
+  function automatic logic [7:0] first_injected(int router);
+    for (int port = 0; port < port_count; port++) begin
+      int link = edge_link(router, port);
+      if (link < 0) continue;
+      for (int tag = 0; tag < tag_count; tag++) begin
+        if (source_limit[link][tag] > 0) return {3'(port), 5'(tag)};
+      end
+    end
+    return '0;
+  endfunction
+
+  // Tag of the first drop at an input in the rounds below. It differs between the routers of a round, and
+  // it is never 0 at input N, where the capture would read as 0.
+  function automatic int round_tag(int router, int port);
+    return (router + 5 * port + 1) % NUM_TAGS;
+  endfunction
+
+  // Tag drops at every edge input of every router in one cycle, each with its own tag
+  task automatic first_drop_same_cycle();
+    note("tag drops at every edge input of every router in one cycle");
+    for (int link = 0; link < link_count; link++) inject_flit(link, NUM_TAGS + link % NUM_TAGS);
+    wait_cycles(10);
+    for (int router = 0; router < router_count; router++) begin
+      int lowest = -1;
+      int drops = 0;
+      for (int port = 0; port < port_count; port++) begin
+        if (edge_link(router, port) < 0) continue;
+        if (lowest < 0) lowest = port;
+        drops++;
+      end
+      check_register(router_register(router, OFFSET_ERRORS),
+                     errors_word(drops, lowest, NUM_TAGS + edge_link(router, lowest) % NUM_TAGS, 2'b01),
+                     $sformatf("ERRORS of router %0d after a tag drop at each edge input in one cycle", router));
+    end
+  endtask
+
+  // First drop at one input of every router, a tag drop or a full drop into a one-entry queue that never
+  // sends. An edge input gets its flits from the bench. An inner input gets them from its neighbour, which
+  // takes them at its core input, and a full drop there needs that neighbour's counter set to two for the
+  // one entry. A tag drop at another input follows and must not replace the first.
+  task automatic first_drop_round(int port, bit full);
+    int flits = full ? 2 : 1;
+    string kind = full ? "full" : "tag";
+    for (int router = 0; router < router_count; router++) begin
+      int tag = round_tag(router, port);
+      if (full) write_route(router, tag, port, 5'b0, 1, 1'b0);
+      if (edge_link(router, port) < 0) begin
+        int feeder = neighbour_router(router, port);
+        write_route(feeder, tag, PORT_CORE, 5'(1 << opposite_port(port)), flits, 1'b0);
+        write_credit(feeder, opposite_port(port), tag, flits, 1'b0);
+      end
+    end
+    if (port != PORT_CORE) set_enable(1'b1);
+
+    for (int router = 0; router < router_count; router++) begin
+      int tag = round_tag(router, port);
+      int link = edge_link(router, port);
+      if (link < 0) begin
+        link = LINK_CORE0 + neighbour_router(router, port);
+        source_limit[link][tag] = flits;
+        source_credit[link][tag] = 0;
+      end else if (!full) begin
+        tag += NUM_TAGS;
+      end
+      repeat (flits) inject_flit(link, tag);
+    end
+    wait_cycles(12);
+
+    for (int router = 0; router < router_count; router++) begin
+      int outer = router_row(router) == 0 ? PORT_N : PORT_S;
+      int later = outer == port ? PORT_CORE : outer;
+      inject_flit(edge_link(router, later), NUM_TAGS + (round_tag(router, port) + 8) % NUM_TAGS);
+    end
+    wait_cycles(10);
+
+    for (int router = 0; router < router_count; router++) begin
+      int tag = round_tag(router, port);
+      if (!full && edge_link(router, port) >= 0) tag += NUM_TAGS;
+      check_register(router_register(router, OFFSET_ERRORS), errors_word(2, port, tag, full ? 2'b11 : 2'b01),
+                     $sformatf("ERRORS of router %0d after a %s drop at %s and a later tag drop", router, kind,
+                               port_name(port)));
+    end
+  endtask
+
+  // Every input of every router, each kind of drop in a round of its own after a core reset
+  task automatic first_drop_every_input();
+    note("first drop in ERRORS at every input of every router");
+    fresh_start();
+    first_drop_same_cycle();
+    for (int port = 0; port < port_count; port++) begin
+      for (int full = 0; full < 2; full++) begin
+        fresh_start();
+        first_drop_round(port, full == 1);
+      end
+    end
+    fresh_start();
+  endtask
+
+  // A flit placed this many edges into a write to a router's ERRORS (wait_access_cycles) is dropped in the
+  // cycle in which the write clears the register. One placed an edge earlier is dropped before the clear.
+  localparam int ERRORS_CLEAR_EDGE = 6;
+
+  // ERRORS writes to router 0 with a tag drop an edge before the clear, in the cycle of the clear with no
+  // drop pending, and in the cycle of the clear with one pending. The last two must read as that drop alone.
+  task automatic errors_clear_with_drop();
+    note("ERRORS written in the cycle of a drop, with and without a drop pending");
+    inject_flit(LINK_CORE0, MAX_TAGS - 1);
+    wait_cycles(10);
+    for (int trial = 0; trial < 3; trial++) begin
+      int link = trial == 1 ? LINK_W0 : LINK_N0;
+      int tag = NUM_TAGS + 4 * trial + 1;
+      wait_cycles(HANDSHAKE_SETTLE);
+      fork
+        write_register(router_register(0, OFFSET_ERRORS), $urandom, 1'b0, "ERRORS");
+        begin
+          wait_access_cycles(trial == 0 ? ERRORS_CLEAR_EDGE - 1 : ERRORS_CLEAR_EDGE);
+          inject_flit(link, tag);
+        end
+      join
+      wait_cycles(10);
+      check_register(router_register(0, OFFSET_ERRORS), trial == 0 ? 32'h0 : errors_word(1, link_port(link), tag, 2'b01),
+                     $sformatf("ERRORS of router 0 after a write with a tag drop at %s, trial %0d", link_name(link), trial));
+    end
+    write_register(router_register(0, OFFSET_ERRORS), 32'h0, 1'b0, "ERRORS");
+  endtask
+
+  // A tag drop at every router's core input, of tag first_tag - r, which is recorded as sent
+  task automatic capture_every_router(int first_tag);
+    logic [31:0] data;
+    for (int router = 0; router < router_count; router++) inject_flit(LINK_CORE0 + router, first_tag - router);
+    wait_cycles(10);
+    read_register(ADDR_STATUS, 1'b0, "STATUS with a drop in every router", data);
+    if (data[15:8] != 8'hFF) fail($sformatf("STATUS %08h with a tag drop in every router, expected all error bits", data));
+  endtask
+
+  task automatic check_every_capture(int first_tag, string what);
+    for (int router = 0; router < router_count; router++) begin
+      check_register(router_register(router, OFFSET_ERRORS), errors_word(1, PORT_CORE, first_tag - router, 2'b01),
+                     $sformatf("ERRORS of router %0d after %s", router, what));
+      write_register(router_register(router, OFFSET_ERRORS), 32'h0, 1'b0, "ERRORS");
+    end
+  endtask
+
   // Watchdog
   initial begin
     int limit_us;
