diff -ruN a/tb/vis_tb.sv b/tb/vis_tb.sv
--- a/tb/vis_tb.sv
+++ b/tb/vis_tb.sv
@@ -133,6 +133,7 @@
   int first_transfer_edge [HARTS];
   int first_load_ready_edge [HARTS];
   int first_load_edge [HARTS];
+  bit first_unlisted = 1'b0;
 
   // Link behaviour
   int cmd_gap_pct;
@@ -549,6 +550,8 @@
   function automatic void queue_first_access();
     steady_links();
     ld_priority = 1;
+    if (first_unlisted)
+      stim.config_read(8'hFF);
     stim.config_read(CFG_PARAMS);
     stim.fill(0, 1, 8'h5A);
     stim.scalar_move(0, 1);
@@ -694,6 +697,11 @@
       stim.config_write(CFG_ENABLE, 32'hF);
       wait_idle(8000, $sformatf("phase %0d", phase));
     end
+
+    // Unlisted addresses and the listed edges in random traffic
+    check_configuration_model();
+    random_links();
+    unlisted_in_traffic(6, 10, "unlisted addresses in random traffic");
   endtask
 
   // Side by side and alternating issue
@@ -914,6 +922,141 @@
     stim.config_read(8'hC9);
   endfunction
 
+  // Unlisted configuration addresses at the table's edge and far from it
+  localparam int EDGE_ADDRESSES = 6;
+  localparam logic [7:0] UNLISTED_ADDRESSES [EDGE_ADDRESSES] = '{8'h0A, 8'h0B, 8'h0F, 8'h10, 8'h80, 8'hFF};
+
+  // Check the model's configuration answers against values written out by
+  // hand: PARAMS carries REV 1, and every unlisted address returns error and
+  // changes no register
+  function automatic void check_configuration_model();
+    vis_cluster_model reference;
+    vis_cluster_model untouched;
+    vis_outcome outcome;
+    packet_t packet;
+    response_t expected;
+    reference = new();
+    untouched = new();
+    outcome = reference.execute(0, config_read_packet(CFG_PARAMS), 1'b0);
+    expected = {1'b1, 8'h00, 8'h01, 8'(LANES_PER_TILE), 8'(LANES)};
+    if (outcome.response() !== expected)
+      fail($sformatf("model: PARAMS reads %09h, expected %09h", outcome.response(), expected));
+    for (int address = CFG_PARAMS + 1; address < 256; address++) begin
+      for (int write = 0; write < 2; write++) begin
+        packet = write ? config_write_packet(address, 32'hFFFF_FFFF) : config_read_packet(address);
+        packet[39:32] = 8'(address);
+        outcome = reference.execute(0, packet, 1'b0);
+        expected = '0;
+        expected[8] = 1'b1;
+        expected[7:0] = 8'(address);
+        if (outcome.response() !== expected)
+          fail($sformatf("model: %s answers %09h, expected error %09h", describe(packet), outcome.response(),
+                         expected));
+      end
+    end
+    for (int address = 0; address <= CFG_PARAMS; address++) begin
+      if (reference.config_read(address) !== untouched.config_read(address))
+        fail($sformatf("model: register %02h reads %08h after unlisted writes, %08h before", address,
+                       reference.config_read(address), untouched.config_read(address)));
+    end
+    note("model answers PARAMS with REV 1 and every unlisted address with error");
+  endfunction
+
+  // Read back every listed register
+  function automatic void read_listed();
+    for (int address = 0; address <= CFG_PARAMS; address++)
+      stim.config_read(address);
+  endfunction
+
+  // Write and read an unlisted address, each followed by a read-back
+  function automatic void unlisted_access(logic [7:0] address);
+    logic [31:0] value;
+    value = stim.source.word();
+    stim.config_write(address, value);
+    read_listed();
+    stim.config_read(address);
+    read_listed();
+  endfunction
+
+  // Write and read the last register of each group and PARAMS, with noise
+  // in the unused bits. ENABLE is written with every hart enabled.
+  function automatic void listed_edges();
+    logic [31:0] value;
+    value = stim.source.word();
+    stim.config_write(CFG_BASE + 3, value);
+    stim.config_read(CFG_BASE + 3);
+    value = stim.source.word();
+    stim.config_write(CFG_WEIGHT + 3, value);
+    stim.config_read(CFG_WEIGHT + 3);
+    value = stim.source.word();
+    stim.config_write(CFG_ENABLE, {value[31:4], 4'hF});
+    stim.config_read(CFG_ENABLE);
+    value = stim.source.word();
+    stim.config_write(CFG_PARAMS, value);
+    stim.config_read(CFG_PARAMS);
+  endfunction
+
+  // Unlisted addresses at the edge and at random on hart 0's link, between
+  // random packets of every hart, and the same addresses on the other links.
+  // The listed edges go first, so that every register of hart 3 is defined
+  // again on its new base.
+  task automatic unlisted_in_traffic(int random_addresses, int length, string what);
+    logic [7:0] address;
+    logic [31:0] value;
+    listed_edges();
+    wait_responses(500, "listed edges");
+    for (int h = 0; h < HARTS; h++)
+      stim.init_registers(h);
+    for (int i = 0; i < EDGE_ADDRESSES + random_addresses; i++) begin
+      if (i < EDGE_ADDRESSES)
+        address = UNLISTED_ADDRESSES[i];
+      else
+        address = 8'(stim.source.between(CFG_PARAMS + 1, 255));
+      for (int h = 0; h < HARTS; h++)
+        stim.random_program(h, length);
+      unlisted_access(address);
+      for (int h = 1; h < HARTS; h++) begin
+        value = stim.source.word();
+        if ((h + i) % 2 == 1)
+          stim.send(h, config_write_packet(address, value));
+        else
+          stim.send(h, config_read_packet(address));
+      end
+    end
+    for (int h = 0; h < HARTS; h++)
+      stim.store_all(h);
+    stim.config_write(CFG_ENABLE, 32'hF);
+    wait_idle(8000, what);
+  endtask
+
+  // Unlisted addresses while hart 0 is disabled, first alone at weight 0,
+  // then with every hart disabled at weight 15. Each returns error in order
+  // with the discarded instructions around it.
+  task automatic unlisted_while_disabled();
+    logic [7:0] address;
+    steady_links();
+    for (int pass = 0; pass < 2; pass++) begin
+      stim.config_write(CFG_WEIGHT + 0, (pass == 0) ? 0 : 15);
+      stim.config_write(CFG_ENABLE, (pass == 0) ? 32'hE : 32'h0);
+      for (int h = 1; h < HARTS; h++)
+        stim.random_program(h, 20);
+      for (int i = 0; i < EDGE_ADDRESSES + 2; i++) begin
+        if (i < EDGE_ADDRESSES)
+          address = UNLISTED_ADDRESSES[i];
+        else
+          address = 8'(stim.source.between(CFG_PARAMS + 1, 255));
+        stim.random_vop(0, OP_VADD, 1 + i, 0, 32, LANES, 1'b1);
+        unlisted_access(address);
+      end
+      wait_hart(0, 1000, $sformatf("unlisted addresses with enables %b", (pass == 0) ? 4'hE : 4'h0));
+      stim.config_write(CFG_ENABLE, 32'hF);
+      stim.config_write(CFG_WEIGHT + 0, 1);
+      for (int h = 0; h < HARTS; h++)
+        stim.store_all(h);
+      wait_idle(2000, "every hart enabled after unlisted addresses");
+    end
+  endtask
+
   // Reset in several states
   task automatic test_reset();
     logic [31:0] value;
@@ -942,6 +1085,30 @@
     read_configuration();
     wait_idle(500, "unlisted configuration writes");
 
+    // Listed edges and unlisted addresses, each with read-backs
+    check_configuration_model();
+    listed_edges();
+    for (int i = 0; i < EDGE_ADDRESSES; i++)
+      unlisted_access(UNLISTED_ADDRESSES[i]);
+    read_listed();
+    wait_idle(1000, "unlisted addresses with read-backs");
+
+    // Every unlisted address written and read once, then a read-back
+    for (int address = CFG_PARAMS + 1; address < 256; address++) begin
+      value = stim.source.word();
+      stim.config_write(address, value);
+      stim.config_read(address);
+    end
+    read_listed();
+    wait_idle(2000, "every unlisted address");
+
+    // Unlisted read as hart 0's first packet after a reset
+    first_unlisted = 1'b1;
+    reset_cluster(16, 1'b1);
+    first_unlisted = 1'b0;
+    wait_idle(500, "unlisted first access");
+    check_first_access();
+
     // First access when reset ends
     reset_cluster(20, 1'b1);
     wait_idle(500, "first access");
@@ -1005,6 +1172,24 @@
       stim.store(h, 11, LANES, 1'b1);
     end
     wait_idle(500, "reset between beats");
+
+    // Reset with unlisted packets in flight on every link
+    random_links();
+    for (int h = 0; h < HARTS; h++) begin
+      stim.init_registers(h);
+      stim.random_program(h, 20);
+    end
+    for (int i = 0; i < 4; i++)
+      unlisted_access(8'(stim.source.between(CFG_PARAMS + 1, 255)));
+    for (int h = 1; h < HARTS; h++)
+      stim.send(h, config_write_packet(UNLISTED_ADDRESSES[h], stim.source.word()));
+    tick(stim.source.between(20, 200));
+    reset_cluster(16, 1'b0);
+    steady_links();
+    read_listed();
+    for (int i = 0; i < EDGE_ADDRESSES; i++)
+      unlisted_access(UNLISTED_ADDRESSES[i]);
+    wait_idle(1000, "unlisted addresses after a reset in traffic");
   endtask
 
   // Resets at the minimum length from a random start: at power-on from random
@@ -1724,6 +1909,10 @@
     note($sformatf("disabled hart 1 took %0d packets", board.sent_count[1] - sent_before));
     stim.config_write(CFG_ENABLE, 32'hF);
     wait_idle(2000, "hart 1 enabled");
+
+    // Unlisted addresses with hart 0 disabled
+    check_configuration_model();
+    unlisted_while_disabled();
   endtask
 
   // Hart 0 disabled: discarded instructions, memory alignment and errors
@@ -2042,6 +2231,7 @@
   // Response order on hart 0's link
   task automatic test_order();
     int answered_before;
+    int taken;
     int vd;
     int length;
     int move_latency [HARTS];
@@ -2126,6 +2316,90 @@
       end
     end
     wait_idle(3000, "stores with later responses");
+
+    // Unlisted addresses behind an older load that waits for its data
+    check_configuration_model();
+    steady_links();
+    ld_allow[0] = 0;
+    stim.early_pct = 0;
+    answered_before = board.responded[0];
+    stim.load(0, 3, LANES, 1'b1);
+    stim.config_read(8'h0A);
+    stim.config_write(8'hFF, stim.source.word());
+    stim.config_read(CFG_PARAMS);
+    stim.config_write(8'h10, stim.source.word());
+    tick(60);
+    if (board.responded[0] != answered_before)
+      fail("rsp0 answered an unlisted address ahead of a load that had no data");
+    ld_allow[0] = NO_LIMIT;
+    wait_idle(500, "unlisted addresses behind a load");
+
+    // Unlisted addresses behind a store that waits for mem_st_ready
+    st_ready_pct = 0;
+    answered_before = board.responded[0];
+    stim.store(0, 4, LANES, 1'b1);
+    stim.config_write(8'h0B, stim.source.word());
+    stim.config_read(8'h80);
+    read_listed();
+    tick(60);
+    if (board.responded[0] != answered_before)
+      fail("rsp0 answered an unlisted address while mem_st_ready was held at 0");
+    st_ready_pct = 100;
+    wait_idle(500, "unlisted addresses behind a store");
+
+    // Every result link held not ready with responses queued behind a PARAMS
+    // read, a negative vmv.x.s result and an error, so that bits 16 and 10
+    // differ from one response to the next
+    for (int h = 0; h < HARTS; h++) begin
+      stim.fill(h, 20, 8'h80);
+      stim.fill(h, 21, 8'h7F);
+    end
+    wait_idle(500, "results of both signs");
+    for (int h = 0; h < HARTS; h++)
+      rsp_ready_pct[h] = 0;
+    stim.config_read(CFG_PARAMS);
+    stim.config_read(CFG_BASE + 1);
+    stim.config_read(CFG_PARAMS);
+    stim.config_read(8'h0A);
+    stim.scalar_move(0, 20);
+    stim.config_read(CFG_PARAMS);
+    stim.scalar_move(0, 21);
+    for (int h = 1; h < HARTS; h++) begin
+      stim.scalar_move(h, 20);
+      stim.scalar_move(h, 21);
+      stim.send(h, config_read_packet(CFG_PARAMS));
+      stim.scalar_move(h, 20);
+      stim.fill(h, 22, 8'h01);
+    end
+    tick(60);
+    for (int h = 0; h < HARTS; h++)
+      rsp_ready_pct[h] = 100;
+    wait_idle(500, "responses held on stalled result links");
+
+    // Loads of harts 2 and 3 arriving nearly every cycle while a whole vector
+    // of hart 1 moves to a new base, with the write at several offsets
+    for (int pass = 0; pass < 4; pass++) begin
+      taken = ld_taken[1];
+      stim.preload(1);
+      wait_loads_taken(1, taken + BEATS, 200);
+      for (int i = 0; i < 6; i++) begin
+        for (int h = 2; h < HARTS; h++)
+          stim.load(h, 24 + i, LANES, 1'b1);
+      end
+      tick(3 * pass);
+      stim.config_write(CFG_BASE + 1, 4 + 7 * pass);
+      stim.load(1, 7, LANES, 1'b1);
+      stim.store(1, 7, LANES, 1'b1);
+      for (int h = 2; h < HARTS; h++) begin
+        for (int i = 0; i < 6; i++)
+          stim.store(h, 24 + i, LANES, 1'b1);
+      end
+      wait_idle(1000, $sformatf("base move beside streaming loads, pass %0d", pass));
+    end
+
+    // Unlisted addresses in traffic on every hart
+    random_links();
+    unlisted_in_traffic(3, 6, "unlisted addresses in mixed traffic");
   endtask
 
   initial begin
