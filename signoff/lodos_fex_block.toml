# Macros, crossings and exceptions of the block, the same in every release

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req"]
reason = "APB request into the core, two flops (u_registers.u_req_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack"]
reason = "acknowledge back to the bridge, two flops (u_apb_bridge.u_ack_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_addr", "u_apb_bridge.req_write", "u_apb_bridge.req_wdata"]
reason = "held by the bridge while the request is high; the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.ack_rdata", "u_registers.ack_slverr"]
reason = "held by the core while the acknowledge is high; the bridge reads them only after its synchronized acknowledge"

# resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.*"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb_bridge.u_core_reset_flag.*"]
modes = ["func"]
reason = "core-in-reset flag of the bridge, cleared asynchronously by rst_n so that a short pulse is caught, and released on apb_pclk"

# The flag's output falls without a clock. Both sit on apb_pclk, so no crossing
# is searched there: the access decisions read the flag only through the two
# flops of u_apb_bridge.u_core_reset_sync_apb, which the bench's pin monitor
# and reset sweep exercise.

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released on apb_pclk"

# In shift, scan_mode passes both reset pins straight to the flops, which the
# tester holds inactive while it shifts.
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "reset synchronizers bypassed by scan_mode; the tester holds the resets inactive during shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; in functional mode scan_en is 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and apb_pclk"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]",
         "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
         "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register map decodes word addresses only, and no register has a writable bit above 15"
