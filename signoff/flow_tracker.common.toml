# SCAN CAPTURE
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# PORT BUDGETS
# tracker_ready leaves from a register beside the annotation port and goes to the same switch logic.
[[timing.port]]
name = "tracker_ready"
modes = ["func"]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

# The scan ports reach the first and last flop of each chain in every mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

# In the test modes the functional ports keep at least their functional budgets, against core_clk
# wherever the root muxes put their domain on it, and the scan ports get the ring's share of the
# 25 MHz test clock.
[[timing.port]]
name = "*"
modes = ["shift", "capture", "mbist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

# MACROS
# Own simulation models, which can hold one cell of a chosen macro faulty for the self-test run.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after the first global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"

[[allow]]
what = "unread_input"
names = ["meta_data[32]", "meta_data[33]", "meta_data[34]", "meta_data[91]", "meta_data[93]", "meta_data[94]", "meta_data[95]"]
reason = "the reserved bits and the PSH, URG, ECE and CWR flags of the metadata word, which no rule of the specification reads"

# CROSSINGS
# The flop at the end of each chain depends on the placement, so any of them may drive scan_out.
# This entry comes first, so that it takes every crossing into scan_out before the entries of the
# data that such a flop holds.
[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["*"]
to = ["scan_out"]
reason = "ends of the scan chains; scan_out is read by the tester only in shift, where every flop runs on core_clk"

# In capture, test_mode holds every reset synchronizer output high, so a raw reset reaches only the
# two synchronizer flops and nothing reads them. The tester holds the reset pins high in scan test.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["core_rst_n", "exp_rst_n", "ring_rst_n"]
reason = "reset pins held inactive in scan test, with the synchronizer outputs forced inactive by test_mode"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["core_rst_n", "exp_rst_n", "ring_rst_n"]
reason = "each domain reset is asserted asynchronously and released through its own reset_sync"

# A core or export reset reaches another domain only at the two flops of a reset synchronizer of that
# domain (u_export_alive in the core domain, u_core_up in the export domain, u_core_alive in the ring
# domain), which catch even the shortest reset. Their output enters the logic only through a
# synchronizer of two more flops (export_running, core_running, core_alive), so the logic sees the
# reset on its own clock edges; u_core_up also clears the acknowledge copy that only the core side's
# synchronizer reads. Sign-off does not follow a reset through a clear pin; make
# reset-crossings-check does.
[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["u_core_reset.second", "u_export_reset.second"]
to = ["u_export_queue.u_export_alive.*", "u_export_queue.u_core_up.*", "u_ring_node.u_core_alive.*"]
reason = "into the two flops of a reset synchronizer of the other domain, whose output only a further two-flop synchronizer reads"

[[crossing]]
scheme = "synchroniser"
from = ["u_export_queue.write_gray", "u_export_queue.read_gray", "u_export_queue.flush", "u_export_queue.flush_ack_out", "u_export_queue.u_export_running.stage[1]", "u_ring_node.u_alive_sync.stage[1]", "u_ring_node.request_valid", "u_register_file.request_ready", "u_register_file.response_valid"]
reason = "queue pointers in Gray code, the flush request and acknowledge, the core side's export_running that opens the export side's reads, the ring node's view of the core reset that the register file waits for, and the ring request, ready and response handshake, each through sync_bits"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data", "u_register_file.response_status", "u_register_file.response_data"]
reason = "held from before the handshake rises until it is acknowledged; the receiver loads them only once its synchronizer shows the handshake"

# The self-test bus and the compare of queue read data work only in MBIST mode, where the export side
# runs on core_clk. With mbist_mode static and low, the controller never leaves idle, so the bus into
# the queue macros' B-side BIST pins and the export registers never moves, and the compare never loads.
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["u_mbist_controller.mbist_enable", "u_mbist_controller.mbist_memory_enable", "u_mbist_controller.mbist_write", "u_mbist_controller.mbist_read", "u_mbist_controller.mbist_address", "u_mbist_controller.mbist_data", "u_mbist_controller.pass", "u_export_queue.exp_tdata"]
reason = "self-test bus and queue read-data compare, idle while mbist_mode is low"
