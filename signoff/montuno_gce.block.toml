# ============================================================================
# montuno_gce.block.toml : modes, macros and crossings of both layouts
# ============================================================================
design   = "design.json"
patience = 4

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
from_ns  = "stream_start_ns"
to_ns    = "stream_end_ns"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ; the slave takes every transfer alike when HTRANS[1] is high (interface specification, section 5.1)"

# ----------------------------------------------------------------------------
# Clock-domain crossings (specification, sections 9.2 and 9.3)
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.u_sync.stage1_q"]
modes  = ["func"]
reason = "core_rst_n is asynchronous and is released through the two-flop reset synchronizer gce_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.ctrl_enable", "u_load_crossing.request_q", "u_load_crossing.acknowledge_q", "u_sequencer.enable_q", "status_idle_q", "status_reset_q", "status_error_q"]
reason = "single registered bits into two-flop synchronizers: CTRL.ENABLE, the request and acknowledge of the four-phase load handshake, and the ENABLED, IDLE, CORE_RESET and FRAME_ERROR status bits"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.kexp_int", "u_ahb.kexp_top"]
to     = ["u_sequencer.kexp_int_q", "u_sequencer.kexp_top_q"]
reason = "KEXP changes only while the engine is disabled and idle, and the core copies it only on the synchronized rise of CTRL.ENABLE"

[[crossing]]
scheme = "qualified"
from   = ["u_load_crossing.dst_data"]
reason = "the kernel load's address and data are held from the request until the acknowledge returns, and the kernel store writes them only on the synchronized request"
