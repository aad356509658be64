include = ["signoff/herkimer_sm.limits.toml", "signoff/herkimer_sm.bumps.toml"]
design = "design.json"
patience = 4

# Activity for power and IR drop: the full-load window of the workload run
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

[files]
synth = "build/herkimer_sm/results/1_2_yosys.v"
odb = "build/herkimer_sm/final/herkimer_sm.odb"
gds = "build/herkimer_sm/final/herkimer_sm.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Scan flops are swapped in after floorplanning and stitched by location after
# global placement. The RTL declares the scan ports and ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "SDFH scan flops and their chains are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_stage_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_stage_capture.position_gray", "u_stage_capture.position_valid"]
reason = "Gray-coded stage position and its valid flag, a three-flop synchroniser per bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bridge_fab.request_toggle", "u_control.u_bridge_core.ack_toggle"]
reason = "AHB request and acknowledge toggles of the bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bridge_fab.fab_in_reset", "u_control.u_bridge_core.core_in_reset"]
reason = "reset state of each bridge end, seen by the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bridge_fab.request_address", "u_control.u_bridge_fab.request_write", "u_control.u_bridge_fab.request_wdata"]
reason = "request held in clk_fab until the core end takes it on the delayed request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_register_file.read_data"]
reason = "read data held in clk_core until the slave takes it on the delayed acknowledge toggle"

# AHB inputs that no register needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, and the slave treats each pair alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable field, a character table word, has 23 bits, so write data bits 31 to 23 are ignored"
