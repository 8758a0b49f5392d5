[[mode]]
name = "func"
sdc = ["constraints/hambo_fpc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hambo_fpc.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL joins each top chain straight to its tile chain and ties the ring chain low; the top's flops are stitched behind the tiles' scan outputs after global placement"

# RESERVED WORD BITS
[[allow]]
what = "unread_input"
names = ["src_data[116]", "src_data[117]", "src_data[118]", "src_data[119]", "src_data[120]", "src_data[121]", "src_data[122]", "src_data[123]", "src_data[124]", "src_data[125]", "src_data[126]", "tgt_data[114]", "tgt_data[115]", "tgt_data[116]", "tgt_data[117]", "tgt_data[118]", "tgt_data[119]", "tgt_data[120]", "tgt_data[121]", "tgt_data[122]", "tgt_data[123]", "tgt_data[124]", "tgt_data[125]", "tgt_data[126]", "tgt_data[127]"]
reason = "reserved bits of the source and target words, which the interface specification says are ignored"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each through a two-flop synchronizer in its own domain"

# In the shift mode scan_en is timed and free, so the raw resets reach each synchronizer's first stage through
# its scan mux as well.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
modes = ["shift"]
reason = "asynchronous reset port into the first stage of its two-flop synchronizer, through the stage's scan mux"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
modes = ["shift"]
reason = "asynchronous reset port into the first stage of its two-flop synchronizer, through the stage's scan mux"

# CONFIGURATION AND STATUS HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request_q*", "u_config_crossing.acknowledge_q*", "u_status_crossing.request_q*", "u_status_crossing.acknowledge_q*"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.hold_q*", "u_status_crossing.hold_q*"]
reason = "held words, taken only after the synchronized request has arrived and not changed until it is acknowledged"
