diff --git a/model/flow_tracker_model.py b/model/flow_tracker_model.py
index 0f51fcd..ca8e979 100644
--- a/model/flow_tracker_model.py
+++ b/model/flow_tracker_model.py
@@ -416,7 +416,7 @@ class FlowTracker:
         base = annotation(set_index, way, direction)
 
         if record.closed:
-            if flags & SYN and not flags & RST:
+            if flags & SYN and not flags & (ACK | RST):
                 self._evict(record)
                 ways[way] = self._inserted(meta, record.key, direction)
                 self._count("INSERTS")
diff --git a/model/generate_cases.py b/model/generate_cases.py
index 1b7e855..638249a 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -551,6 +551,48 @@ def tcp_states():
             odd_packets(),
         ]
     )
+
+    # SYN WITH ACK ON CLOSED RECORDS
+    # These flows come after the others, so that the earlier packets of the case keep their places.
+    def syn_ack_on_closed(by_fin, client_lower):
+        connection = flow(client_lower=client_lower)
+        yield from handshake(connection)
+        yield from segments(connection, CLIENT, [120], rng, 0)
+        if by_fin:
+            yield Step(connection.packet(CLIENT, FIN | ACK), NONE)
+            yield Step(connection.packet(SERVER, FIN | ACK), CLOSED, 1)
+        else:
+            yield Step(connection.packet(SERVER, RST | ACK), CLOSED, 1)
+        yield Step(connection.packet(SERVER, SYN | ACK), CLOSED, 0)
+        yield Step(connection.packet(CLIENT, ACK), CLOSED, 0)
+        yield Step(connection.packet(SERVER, SYN | ACK | RST), CLOSED, 0)
+        connection.sequence = [rng.getrandbits(32), rng.getrandbits(32)]
+        yield Step(connection.packet(CLIENT, SYN), NEW, 0)
+        yield Step(connection.packet(SERVER, SYN | ACK), NONE)
+        yield Step(connection.packet(CLIENT, ACK), NONE)
+        yield Step(connection.packet(CLIENT, RST | ACK), CLOSED, 1)
+
+    def syn_ack_on_waiting_record():
+        connection = flow(client_lower=True)
+        yield from handshake(connection)
+        yield Step(connection.packet(SERVER, FIN | ACK), NONE)
+        for _ in range(16):
+            yield Step(connection.packet(CLIENT, ACK, LARGEST_PAYLOAD), NONE, 0)
+        yield Step(connection.packet(CLIENT, FIN | ACK, 100), CLOSED, 1)
+        yield Step(connection.packet(SERVER, SYN | ACK), CLOSED, 0)
+        connection.sequence[CLIENT] = rng.getrandbits(32)
+        yield Step(connection.packet(CLIENT, SYN), NEW, 1)
+        yield Step(connection.packet(SERVER, RST), CLOSED, 1)
+
+    case.interleave(
+        [
+            syn_ack_on_closed(False, True),
+            syn_ack_on_closed(False, False),
+            syn_ack_on_closed(True, True),
+            syn_ack_on_closed(True, False),
+            syn_ack_on_waiting_record(),
+        ]
+    )
     return case
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 39968bc..b37f3ac 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,3 +1,5 @@
+import pytest
+
 from flow_tracker_model import (
     ACK,
     ANNOT_CLOSED,
@@ -247,6 +249,15 @@ def test_rst_closes_an_open_flow():
     assert model.exports[0].record.reason == REASON_CLOSED
 
 
+def test_syn_ack_miss_is_inserted_as_syn_acked():
+    model = tracker()
+    assert model.packet(upper(SYN | ACK, 0x8000, 0, 3)) == FLOW_SET << 7 | ANNOT_DIRECTION | ANNOT_NEW
+    record = stored(model)
+    assert (record.state, record.first_seen) == (SYN_ACKED, 3)
+    assert record.sides[1] == Side(0x8001, True, 1, 0, 0, 0)
+    assert model.counters["INSERTS"] == 1
+
+
 def test_syn_states_from_midstream():
     model = tracker()
     model.packet(lower(ACK, 0x100, 10))
@@ -279,6 +290,46 @@ def test_syn_restarts_a_closed_record():
     assert model.counters["INSERTS"] == 2
 
 
+def closed_flow(model, closing):
+    establish(model, 5)
+    if closing == RST:
+        model.packet(lower(RST | ACK, 0x1001, 0, 6))
+    else:
+        model.packet(lower(FIN | ACK, 0x1001, 0, 6))
+        model.packet(upper(FIN | ACK, 0x8001, 0, 6))
+    assert stored(model).closed
+    return stored(model).copy()
+
+
+@pytest.mark.parametrize("closing", [RST, FIN], ids=["rst", "fin"])
+@pytest.mark.parametrize("answer", [lower, upper], ids=["lower", "upper"])
+def test_syn_ack_on_a_closed_record_writes_nothing(closing, answer):
+    model = tracker()
+    record = closed_flow(model, closing)
+    direction = ANNOT_DIRECTION if answer is upper else 0
+    assert model.packet(answer(SYN | ACK, 0x9000, 0, 7)) == FLOW_SET << 7 | direction | ANNOT_CLOSED
+    assert stored(model) == record
+    assert len(model.exports) == 1
+    assert model.counters["INSERTS"] == 1
+
+    assert model.packet(lower(SYN, 0x7000, 0, 8)) == FLOW_SET << 7 | ANNOT_NEW
+    record = stored(model)
+    assert (record.state, record.first_seen) == (SYN_SENT, 8)
+    assert record.sides[1] == Side()
+    assert len(model.exports) == 1
+    assert model.counters["INSERTS"] == 2
+    assert model.ports()[1][2] == 2
+
+
+def test_syn_ack_with_rst_on_a_closed_record_writes_nothing():
+    model = tracker()
+    record = closed_flow(model, RST)
+    assert model.packet(upper(SYN | ACK | RST, 0x9000, 0, 7)) == FLOW_SET << 7 | ANNOT_DIRECTION | ANNOT_CLOSED
+    assert stored(model) == record
+    assert len(model.exports) == 1
+    assert model.counters["INSERTS"] == 1
+
+
 # SATURATION
 def test_packets_saturate_at_65535():
     model = tracker()
@@ -371,6 +422,11 @@ def test_close_and_saturation_on_one_packet():
     assert record.sides[0] == Side((sequence + 101) & 0xFFFFFFFF, True, 1, 100, 0, 0)
     assert record.sides[1] == Side(0x8002, True, 0, 0, 0, 0)
 
+    before = stored(model).copy()
+    assert model.packet(upper(SYN | ACK, 0x9000, 0, 10)) == FLOW_SET << 7 | ANNOT_DIRECTION | ANNOT_CLOSED
+    assert stored(model) == before
+    assert len(model.exports) == 1
+
     assert model.packet(lower(SYN, 0x3000, 0, 10)) == FLOW_SET << 7 | ANNOT_NEW
     assert len(model.exports) == 2
     waiting = model.exports[1].record
diff --git a/rtl/key_compare.sv b/rtl/key_compare.sv
index 6fac6d2..fb1dbf8 100644
--- a/rtl/key_compare.sv
+++ b/rtl/key_compare.sv
@@ -225,9 +225,11 @@ module key_compare
   assign insert_possible = !way_valid[0] || !way_valid[1] || evictable[0] || evictable[1];
   assign packet_way = hit ? hit_way : (!way_valid[0] ? 1'b0 : (!way_valid[1] ? 1'b1 : victim_way));
 
+  // A closed record restarts only on a SYN without ACK and without RST: a
+  // SYN-ACK on it answers a handshake that has already ended.
   always_comb begin
     if (hit) begin
-      packet_write = !closed[hit_way] || (slot_packet.syn && !slot_packet.rst);
+      packet_write = !closed[hit_way] || (slot_packet.syn && !slot_packet.ack && !slot_packet.rst);
     end else begin
       packet_write = !slot_packet.rst && insert_possible;
     end
diff --git a/tb/bench_cases.svh b/tb/bench_cases.svh
index 55722f7..77ceec1 100644
--- a/tb/bench_cases.svh
+++ b/tb/bench_cases.svh
@@ -1,4 +1,9 @@
   // CASE FILES
+  // A bench that runs outside the project root defines its own CASES_FOLDER.
+`ifndef CASES_FOLDER
+`define CASES_FOLDER "tests/cases/"
+`endif
+
   logic [31:0]  case_sizes [0:4];
   logic [47:0]  case_config [0:63];
   logic [255:0] case_packets [0:8191];
@@ -11,8 +16,10 @@
   task automatic load_case(string name);
     string folder;
     expected_export_t entry;
-    folder = {"tests/cases/", name, "/"};
+    folder = {`CASES_FOLDER, name, "/"};
     $readmemh({folder, "sizes.hex"}, case_sizes);
+    if ($isunknown(case_sizes[1]) || case_sizes[1] == 0)
+      mismatch($sformatf("no case files in %s", folder));
     $readmemh({folder, "config.hex"}, case_config);
     $readmemh({folder, "packets.hex"}, case_packets);
     $readmemh({folder, "annotations.hex"}, case_annotations);
diff --git a/tb/bench_directed.svh b/tb/bench_directed.svh
index ded46ec..5f4eec8 100644
--- a/tb/bench_directed.svh
+++ b/tb/bench_directed.svh
@@ -383,3 +383,172 @@
       mismatch($sformatf("MBIST_STATUS %h with faults in macros %s, expected %h", result, list, expected));
     leave_mbist();
   endtask
+
+  // SYN WITH ACK ON CLOSED RECORDS
+  localparam logic [4:0] ANNOTATED_NONE = 5'b00000;
+  localparam logic [4:0] ANNOTATED_NEW = 5'b10000;
+  localparam logic [4:0] ANNOTATED_CLOSED = 5'b00010;
+
+  // The client becomes the upper endpoint, so that the server sends in direction 0.
+  function automatic int connection_with_lower_server();
+    int id;
+    connection_t connection;
+    id = connection_in_free_set();
+    connection = connections[id];
+    connections[id].client_address = connection.server_address;
+    connections[id].client_port = connection.server_port;
+    connections[id].server_address = connection.client_address;
+    connections[id].server_port = connection.client_port;
+    return id;
+  endfunction
+
+  function automatic logic sender_direction(int id, bit from_server);
+    logic [95:0] key;
+    logic direction;
+    canonical_key(metadata_t'(tcp_word(connections[id], from_server, 8'd0, 16'd0)), key, direction);
+    return direction;
+  endfunction
+
+  function automatic void expect_flow_annotation(int index, int id, logic way, bit from_server, logic [4:0] flags,
+                                                 string packet);
+    logic [15:0] expected;
+    expected = {connection_set(id), way, sender_direction(id, from_server), flags};
+    if (!seen_annotations.exists(index))
+      mismatch($sformatf("%s: no annotation", packet));
+    else if (seen_annotations[index] !== expected)
+      mismatch($sformatf("%s: annotation %h, expected %h", packet, seen_annotations[index], expected));
+  endfunction
+
+  // One closed flow. The server answers it with syn_flags, and the client
+  // may send an ACK, all annotated closed. The client's next SYN restarts the
+  // flow, the handshake completes, and the client's RST sends the record,
+  // which must hold only the packets from that SYN on. With back_to_back,
+  // every packet from the closing FIN or RST on follows the one before in the
+  // next slot, so the closed record and then the restarted one reach each
+  // compare through the forwarding window.
+  typedef struct {
+    string      name;
+    bit         by_fin;
+    bit         server_lower;
+    logic [7:0] syn_flags;
+    bit         closed_ack;
+    bit         back_to_back;
+  } closed_flow_t;
+
+  typedef enum int {PHASE_CLOSE, PHASE_CLOSED_HITS, PHASE_RESTART} flow_phase_t;
+
+  typedef struct {
+    flow_phase_t phase;
+    bit          from_server;
+    logic [7:0]  flags;
+    logic [4:0]  annotated;
+    string       name;
+  } flow_step_t;
+
+  // A task with waits is compiled again at every call by the sign-off
+  // simulator, so the steps and the flows each run from one call.
+  task automatic syn_ack_on_closed(closed_flow_t flow);
+    flow_step_t steps [$];
+    int id;
+    int first;
+    int index;
+    int records_before;
+    logic way;
+    logic [31:0] inserts_before;
+    logic [31:0] inserts;
+    logic [31:0] restart_time;
+    bit phase_ends;
+    logic [95:0] key;
+    logic direction;
+    record_words_t record;
+    logic [1:0][15:0] packets;
+
+    id = flow.server_lower ? connection_with_lower_server() : connection_in_free_set();
+    first = packets_accepted;
+    open_connection(id);
+    exchange_data(id, 1);
+    finish_traffic();
+    way = seen_annotations[first][6];
+    expect_flow_annotation(first, id, way, 1'b0, ANNOTATED_NEW, {flow.name, ", first SYN"});
+    read_register(REG_INSERTS, inserts_before);
+    records_before = records_received;
+
+    if (flow.by_fin)
+      steps.push_back('{PHASE_CLOSE, 1'b0, FLAGS_FIN, ANNOTATED_NONE, "client FIN"});
+    steps.push_back('{PHASE_CLOSE, 1'b1, flow.by_fin ? FLAGS_FIN : FLAGS_RST, ANNOTATED_CLOSED, "close"});
+    steps.push_back('{PHASE_CLOSED_HITS, 1'b1, flow.syn_flags, ANNOTATED_CLOSED, "SYN with ACK on the closed record"});
+    if (flow.closed_ack)
+      steps.push_back('{PHASE_CLOSED_HITS, 1'b0, FLAGS_ACK, ANNOTATED_CLOSED, "ACK on the closed record"});
+    steps.push_back('{PHASE_RESTART, 1'b0, FLAGS_SYN, ANNOTATED_NEW, "restarting SYN"});
+    steps.push_back('{PHASE_RESTART, 1'b1, FLAGS_SYN_ACK, ANNOTATED_NONE, "SYN with ACK after the restart"});
+    steps.push_back('{PHASE_RESTART, 1'b0, FLAGS_ACK, ANNOTATED_NONE, "ACK after the restart"});
+    steps.push_back('{PHASE_RESTART, 1'b0, FLAGS_RST, ANNOTATED_CLOSED, "RST after the restart"});
+
+    // packets, with the traffic drained after each phase unless back to back
+    index = packets_accepted;
+    foreach (steps[i]) begin
+      if (i > 0 && steps[i].phase != steps[i - 1].phase)
+        packet_time_us += 32'd16;
+      if (steps[i].flags == FLAGS_SYN) begin
+        restart_time = packet_time_us;
+        connections[id].client_sequence = $urandom;
+        connections[id].server_sequence = $urandom;
+      end
+      send_segment(id, steps[i].from_server, steps[i].flags, 16'd0);
+      phase_ends = i == steps.size() - 1 || steps[i + 1].phase != steps[i].phase;
+      if (phase_ends && (!flow.back_to_back || steps[i].phase == PHASE_RESTART))
+        finish_traffic();
+      if (phase_ends && !flow.back_to_back && steps[i].phase == PHASE_CLOSED_HITS) begin
+        read_register(REG_INSERTS, inserts);
+        if (inserts != inserts_before)
+          mismatch($sformatf("%s: INSERTS rose by %0d on a closed record", flow.name, inserts - inserts_before));
+        if (records_received != records_before + 1)
+          mismatch($sformatf("%s: %0d records left for the close", flow.name, records_received - records_before));
+      end
+    end
+
+    foreach (steps[i])
+      expect_flow_annotation(index + i, id, way, steps[i].from_server, steps[i].annotated,
+                             {flow.name, ", ", steps[i].name});
+
+    // one insert and two records
+    read_register(REG_INSERTS, inserts);
+    if (inserts != inserts_before + 1)
+      mismatch($sformatf("%s: INSERTS rose by %0d, expected 1", flow.name, inserts - inserts_before));
+    if (records_received != records_before + 2) begin
+      mismatch($sformatf("%s: %0d records left, expected 2", flow.name, records_received - records_before));
+      return;
+    end
+
+    // the restarted record
+    canonical_key(metadata_t'(tcp_word(connections[id], 1'b0, 8'd0, 16'd0)), key, direction);
+    record = received_records[$];
+    packets[0] = record[2][23:8];
+    packets[1] = record[4][23:8];
+    if (record[0] !== key[95:32] || record[1][31:0] !== key[31:0])
+      mismatch($sformatf("%s: last record is of another flow: %s", flow.name, record_text(record)));
+    else if (record[2][62:60] !== STATE_CLOSED_RST || record[2][55:24] !== restart_time
+             || packets[direction] !== 16'd3 || packets[!direction] !== 16'd1)
+      mismatch($sformatf("%s: restarted record %s, expected CLOSED_RST, first seen %h, 3 client and 1 server packets",
+                         flow.name, record_text(record), restart_time));
+  endtask
+
+  // The flows start from a core reset, so that the model holds the whole table.
+  task automatic closed_record_flows();
+    closed_flow_t flows [7] = '{
+      '{"RST close, SYN with ACK in direction 1", 1'b0, 1'b0, FLAGS_SYN_ACK, 1'b1, 1'b0},
+      '{"RST close, SYN with ACK in direction 0", 1'b0, 1'b1, FLAGS_SYN_ACK, 1'b1, 1'b0},
+      '{"FIN close, SYN with ACK in direction 1", 1'b1, 1'b0, FLAGS_SYN_ACK, 1'b1, 1'b0},
+      '{"FIN close, SYN with ACK in direction 0", 1'b1, 1'b1, FLAGS_SYN_ACK, 1'b1, 1'b0},
+      '{"RST close, SYN with ACK and RST", 1'b0, 1'b0, FLAGS_SYN_ACK | FLAG_RST, 1'b1, 1'b0},
+      '{"RST close, SYN with ACK in the next slot", 1'b0, 1'b0, FLAGS_SYN_ACK, 1'b1, 1'b1},
+      '{"FIN close, SYN with ACK in the next slot", 1'b1, 1'b1, FLAGS_SYN_ACK, 1'b0, 1'b1}
+    };
+
+    hold_core_reset(4);
+    start_tracking();
+    foreach (flows[i])
+      syn_ack_on_closed(flows[i]);
+    check_model_counters(1'b1);
+    expect_register(REG_DEFERRED, 32'd0, "DEFERRED");
+  endtask
diff --git a/tb/flow_tracker_model.svh b/tb/flow_tracker_model.svh
index b9f0c3d..4f63227 100644
--- a/tb/flow_tracker_model.svh
+++ b/tb/flow_tracker_model.svh
@@ -358,7 +358,7 @@ package flow_tracker_model;
           annotation.retransmission = retransmission;
           annotation.out_of_order = out_of_order;
           annotation.closed = closing;
-        end else if ((word.flags & FLAG_SYN) && !(word.flags & FLAG_RST)) begin
+        end else if ((word.flags & FLAG_SYN) && !(word.flags & (FLAG_ACK | FLAG_RST))) begin
           if (record.reason != REASON_NONE)
             push_export(record, record.reason, EXPORT_EVICTION, packet_index);
           table_records[set][hit_way] = inserted_record(word, key, direction);
diff --git a/tb/flow_tracker_tb.sv b/tb/flow_tracker_tb.sv
index bb3727e..48f5421 100644
--- a/tb/flow_tracker_tb.sv
+++ b/tb/flow_tracker_tb.sv
@@ -178,7 +178,11 @@ module flow_tracker_tb;
       test_name = "workload";
     reset_all();
     case (test_name)
-      "workload", "synflood", "tcp_states", "collisions": run_case(test_name);
+      "workload", "synflood", "tcp_states", "collisions": begin
+        run_case(test_name);
+        if (test_name == "tcp_states")
+          closed_record_flows();
+      end
       "reset_core": run_reset_core();
       "reset_export": run_reset_export();
       "reset_ring": run_reset_ring();
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 7323462..060b438 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -91,8 +91,8 @@ Cases
        their new-flow counters passes 512. The stream is oversubscribed, so
        records are counted and not compared.
    * - ``tcp_states``
-     - 400
-     - 24
+     - 478
+     - 35
      - Interleaved flows, each in a set of its own. They cover every state
        change from both endpoints, sequence numbers across the 2^32 wrap,
        retransmissions and out-of-order segments, saturation of the bytes,
@@ -101,7 +101,12 @@ Cases
        a FIN close, a midstream flow whose other direction starts at
        0xC0000000, restarts of closed records by SYN, RST misses, a flow
        whose endpoints are equal, a UDP frame, ingress port 27 and nonzero
-       reserved bits.
+       reserved bits. Five more flows follow the interleaved ones. Two are
+       closed by RST, two by FIN, and one by a FIN that also saturates it,
+       so that it waits with reason closed. A SYN with ACK from the lower
+       or the upper endpoint, and on four of them a SYN with ACK and RST,
+       leave the closed record as it was, and the next SYN without ACK
+       restarts it.
    * - ``collisions``
      - 195
      - 12
diff --git a/tests/cases/tcp_states/annotations.hex b/tests/cases/tcp_states/annotations.hex
index b5e3997..1a31dfe 100644
--- a/tests/cases/tcp_states/annotations.hex
+++ b/tests/cases/tcp_states/annotations.hex
@@ -398,3 +398,81 @@ e1a8
 e1a8
 e1a8
 e180
+1290
+12a0
+1280
+18b0
+1880
+18a0
+5c90
+5ca0
+4490
+44a0
+4480
+5c80
+44a0
+4480
+4480
+18a0
+4480
+1882
+1882
+18a2
+1882
+18b0
+1880
+4480
+4480
+4480
+23b0
+2380
+23a0
+23a0
+5c80
+5c80
+5ca2
+4480
+5ca2
+5c82
+5ca2
+18a0
+5c90
+5ca0
+5c80
+23a0
+2382
+2382
+23a2
+2382
+23b0
+18a2
+2380
+23a0
+23a2
+1280
+0001
+12a2
+12a2
+1282
+12a2
+1290
+12a0
+1280
+1282
+4480
+4480
+5c82
+4480
+4480
+4480
+4480
+4480
+4480
+4480
+4482
+44a2
+0001
+4490
+0001
+0001
+44a2
diff --git a/tests/cases/tcp_states/counters.hex b/tests/cases/tcp_states/counters.hex
index b860815..7851364 100644
--- a/tests/cases/tcp_states/counters.hex
+++ b/tests/cases/tcp_states/counters.hex
@@ -1,6 +1,6 @@
-00000190
+000001de
 00000006
-00000018
+00000023
 00000000
 00000000
-0000000f
+00000019
diff --git a/tests/cases/tcp_states/exports.hex b/tests/cases/tcp_states/exports.hex
index 8483fe1..3b588d8 100644
--- a/tests/cases/tcp_states/exports.hex
+++ b/tests/cases/tcp_states/exports.hex
@@ -118,3 +118,58 @@ c0a8ad7cc0a8f6ca
 3f00000062000200
 0494b322af0a0191
 000000076c0013f0
+c0a8516fc0a8d158
+8000004b0066e5d8
+7700000087000200
+3af6b9284e0f8345
+0000000078000300
+c0a83b42c0a8755e
+80000055ef5212e8
+6700000089000400
+2de2516c7ae9abaa
+0007800000000200
+c0a846e7c0a8d0e1
+800000590066db8d
+e7000000a0000200
+3717c0a51f489b61
+0000000078000400
+c0a8516fc0a8d158
+8000005b0066e5d8
+770000009c000100
+4dff37f4093c0678
+0000000000000300
+c0a846e7c0a8d0e1
+8000005c0066db8d
+77000000b6000100
+9be736d923148497
+0000000000000300
+c0a81bc5c0a83e59
+8000005cc0b20066
+7700000085000300
+97b702830e14729c
+0007800000000200
+c0a81bc5c0a83e59
+8000005ec0b20066
+f7000000ba000300
+75cd24b75b4108e6
+0000000000000100
+c0a83b42c0a8755e
+8000005fef5212e8
+f7000000ae000300
+ab97a5c4bb44e0cc
+0000000000000100
+c0a85928c0a8cf67
+80000064f5690066
+df0000008a001200
+5b36f18b48fc8b9d
+ffff000000000200
+c0a85928c0a8cf67
+80000064f5690066
+e7000000c9000100
+5b36f1f048fc8b9d
+0006400000000000
+c0a85928c0a8cf67
+80000066f5690066
+f7000000cb000100
+5f5f0f6648fc8b9e
+0000000000000100
diff --git a/tests/cases/tcp_states/packets.hex b/tests/cases/tcp_states/packets.hex
index 5bf69a1..2eb177d 100644
--- a/tests/cases/tcp_states/packets.hex
+++ b/tests/cases/tcp_states/packets.hex
@@ -398,3 +398,81 @@
 00000000000000c0a8f6cac0a8ad7c0066f1170618af09f57500642800000083
 00000000000000c0a8f6cac0a8ad7c0066f1170618af0a01f500642800000084
 00000000000003c0a8ad7cc0a8f6caf117006606100494b32200009000000085
+00000000000028c0a81bc5c0a83e59c0b20066060297b7020a00002000000085
+00000000000001c0a83e59c0a81bc50066c0b206120e14729b0000b800000087
+00000000000002c0a81bc5c0a83e59c0b20066061097b7020b00002000000087
+00000000000003c0a8d158c0a8516fe5d8006606024e0f82cc00006000000087
+00000000000028c0a8516fc0a8d1580066e5d806123af6b92700003000000089
+00000000000002c0a8d158c0a8516fe5d8006606104e0f82cd00006000000089
+00000000000008c0a83b42c0a8755eef5212e806022de250f200005800000089
+0000000000000dc0a8755ec0a83b4212e8ef5206127ae9aba80000380000008a
+00000000000002c0a85928c0a8cf67f569006606025b26f19a0000300000008a
+00000000000001c0a8cf67c0a859280066f569061248fc8b9b0000080000008c
+00000000000008c0a85928c0a8cf67f569006606105b26f19b0000300000008d
+00000000000028c0a83b42c0a8755eef5212e806102de250f30000580000008e
+00000000000000c0a8cf67c0a859280066f569061148fc8b9c0000080000008f
+00000000000000c0a85928c0a8cf67f569006606105b26f19bffff3000000090
+00000000000000c0a85928c0a8cf67f569006606105b27f19affff3000000092
+00000000000028c0a8d158c0a8516fe5d8006606184e0f82cd00786000000094
+0000000000000dc0a85928c0a8cf67f569006606105b28f199ffff3000000095
+00000000000000c0a8516fc0a8d1580066e5d806143af6b92800003000000096
+00000000000002c0a8516fc0a8d1580066e5d806123af6b92800003000000098
+00000000000000c0a8d158c0a8516fe5d8006606104e0f83450000600000009a
+00000000000000c0a8516fc0a8d1580066e5d806163af6b9290000300000009b
+00000000000000c0a8d158c0a8516fe5d800660602093c06770000600000009c
+00000000000003c0a8516fc0a8d1580066e5d806124dff37f30000300000009d
+00000000000000c0a85928c0a8cf67f569006606105b29f198ffff300000009e
+00000000000000c0a85928c0a8cf67f569006606105b2af197ffff30000000a0
+00000000000000c0a85928c0a8cf67f569006606105b2bf196ffff30000000a0
+00000000000000c0a8d0e1c0a846e7db8d006606021f489ae7000078000000a0
+00000000000000c0a846e7c0a8d0e10066db8d06123717c0a3000090000000a2
+00000000000000c0a8d0e1c0a846e7db8d006606101f489ae8000078000000a4
+00000000000000c0a8d0e1c0a846e7db8d006606181f489ae8007878000000a6
+00000000000000c0a83b42c0a8755eef5212e806182de250f3007858000000a8
+00000000000003c0a83b42c0a8755eef5212e806112de2516b000058000000a9
+00000000000003c0a8755ec0a83b4212e8ef5206117ae9aba9000038000000aa
+00000000000001c0a85928c0a8cf67f569006606105b2cf195ffff30000000aa
+00000000000000c0a8755ec0a83b4212e8ef5206127ae9abaa000038000000aa
+00000000000000c0a83b42c0a8755eef5212e806102de2516c000058000000aa
+00000000000008c0a8755ec0a83b4212e8ef5206167ae9abab000038000000ab
+00000000000015c0a8d158c0a8516fe5d800660610093c0678000060000000ad
+00000000000003c0a83b42c0a8755eef5212e80602ab97a5c3000058000000ae
+00000000000005c0a8755ec0a83b4212e8ef520612bb44e0cb000038000000af
+00000000000000c0a83b42c0a8755eef5212e80610ab97a5c4000058000000b1
+00000000000015c0a8d0e1c0a846e7db8d006606111f489b60000078000000b2
+00000000000000c0a846e7c0a8d0e10066db8d06113717c0a4000090000000b3
+00000000000015c0a846e7c0a8d0e10066db8d06123717c0a5000090000000b3
+00000000000000c0a8d0e1c0a846e7db8d006606101f489b61000078000000b3
+00000000000015c0a846e7c0a8d0e10066db8d06163717c0a6000090000000b4
+00000000000001c0a8d0e1c0a846e7db8d0066060223148496000078000000b6
+00000000000000c0a8d158c0a8516fe5d800660614093c0678000060000000b6
+00000000000008c0a846e7c0a8d0e10066db8d06129be736d8000090000000b6
+0000000000000dc0a8d0e1c0a846e7db8d0066061023148497000078000000b7
+00000000000000c0a8d0e1c0a846e7db8d0066061423148497000078000000b8
+00000000000005c0a81bc5c0a83e59c0b20066061897b7020b007820000000b8
+00000000000000c0a8fafbc0a8a3983ad108ae110000000000005d18000000b8
+00000000000000c0a83e59c0a81bc50066c0b206140e14729c0000b8000000b8
+00000000000005c0a83e59c0a81bc50066c0b206120e14729c0000b8000000b8
+00000000000001c0a81bc5c0a83e59c0b20066061097b70283000020000000b9
+00000000000003c0a83e59c0a81bc50066c0b206160e14729d0000b8000000ba
+00000000000000c0a81bc5c0a83e59c0b20066060275cd24b6000020000000ba
+00000000000000c0a83e59c0a81bc50066c0b206125b4108e50000b8000000bc
+00000000000000c0a81bc5c0a83e59c0b20066061075cd24b7000020000000bd
+00000000000000c0a81bc5c0a83e59c0b20066061475cd24b7000020000000bd
+00000000000001c0a85928c0a8cf67f569006606105b2df194ffff30000000bd
+00000000000000c0a85928c0a8cf67f569006606105b2ef193ffff30000000be
+00000000000000c0a83b42c0a8755eef5212e80614ab97a5c4000058000000bf
+00000000000015c0a85928c0a8cf67f569006606105b2ff192ffff30000000c0
+00000000000000c0a85928c0a8cf67f569006606105b30f191ffff30000000c2
+00000000000000c0a85928c0a8cf67f569006606105b31f190ffff30000000c2
+00000000000000c0a85928c0a8cf67f569006606105b32f18fffff30000000c4
+00000000000028c0a85928c0a8cf67f569006606105b33f18effff30000000c6
+00000000000008c0a85928c0a8cf67f569006606105b34f18dffff30000000c7
+00000000000000c0a85928c0a8cf67f569006606105b35f18cffff30000000c9
+00000000000000c0a85928c0a8cf67f569006606115b36f18b006430000000c9
+00000000000000c0a8cf67c0a859280066f569061248fc8b9d000008000000ca
+00000000000000c0a85f21c0a88fc4a53300a1110000000000004368000000cb
+00000000000000c0a85928c0a8cf67f569006606025f5f0f65000030000000cb
+00000000000000c0a8b7e8c0a8be49a09f013f110000000000009ab8000000cd
+00000000000000c0a84834c0a8c77b801600a1110000000000004210000000cd
+00000000000003c0a8cf67c0a859280066f569060448fc8b9e000008000000cd
diff --git a/tests/cases/tcp_states/ports.hex b/tests/cases/tcp_states/ports.hex
index cb084e2..533ae88 100644
--- a/tests/cases/tcp_states/ports.hex
+++ b/tests/cases/tcp_states/ports.hex
@@ -1,24 +1,24 @@
 000000000000000000000000
-000000110000000640000000
-000000010000000000000000
-000000000000000000000000
-000000000000000000000000
+000000150000000640000000
+000000020000000042000000
+00000001000000005d000000
+000000070000000078000002
 000000cb0000004e20000000
-000000070000000425000001
-000000080000000078000001
+000000200000100479000003
+0000000d0000000078000001
 00000008000000005a000001
 0000000400000001f4000000
 000000010000000000000000
-0000000d0000002421000001
-000000040000000080000000
-0000001d0000000a28000001
+000000150000002499000003
+0000000b00000000f8000002
+0000001e0000000a6b000001
 000000010000000000000000
-0000000900000000a0000002
+000000110000000118000004
 0000000600000002bc000000
 000000000000000000000000
-0000002c000011000d000003
+00000031000011000d000003
 000000000000000000000000
 000000170000100068000002
 000000030000000000000001
 000000060000000757000000
-0000000c0000000258000001
+0000001200000002f2000001
diff --git a/tests/cases/tcp_states/sizes.hex b/tests/cases/tcp_states/sizes.hex
index 4afaec7..dde37f9 100644
--- a/tests/cases/tcp_states/sizes.hex
+++ b/tests/cases/tcp_states/sizes.hex
@@ -1,5 +1,5 @@
 00000004
-00000190
-00000018
-00000018
+000001de
+00000023
+00000023
 00000000
