# Sign-off settings of the ibf design

patience = 4

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and test mode is off in functional use"

# Port drivers and loads of the chip around the block
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Functional budgets kept in shift, where the same SDC budgets apply
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [1.0, 9.5]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 10.7]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Scan ports take a quarter of their chain's period
[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

# Activity of the steady paced part of the workload
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Link flags, levels received in two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["core_link_hold", "core_link_clear", "rf_link_hold", "rf_link_clear", "u_apb_regs.apb_core_hold", "u_apb_regs.apb_core_clear", "u_apb_regs.apb_rf_hold", "u_apb_regs.apb_rf_clear", "u_apb_regs.core_apb_hold", "u_apb_regs.core_apb_clear", "u_apb_regs.rf_apb_hold", "u_apb_regs.rf_apb_clear"]
reason = "hold and clear flags of the crossing links change one at a time and are held until the peer answers"

# Frame pointers of both buffers
[[crossing]]
scheme = "synchroniser"
from = ["ingress_write_gray", "ingress_read_gray", "egress_write_gray", "egress_read_gray"]
reason = "Gray-coded frame pointers, one bit changes per frame"

# Request and acknowledge toggles of the APB handshakes and the baseline commit
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.core_request_toggle", "u_apb_regs.core_ack_toggle", "u_apb_regs.rf_request_toggle", "u_apb_regs.rf_ack_toggle", "u_apb_regs.commit_request_toggle", "u_apb_regs.commit_ack_toggle"]
reason = "single toggles, each held until the other side answers"

# Core run bit into the rf domain
[[crossing]]
scheme = "synchroniser"
from = ["core_run"]
reason = "static control level, read by ingress only at a frame start"

# Data held stable while a synchronized pointer, toggle or request qualifies it
[[crossing]]
scheme = "qualified"
from = ["ingress_slot_bunch", "egress_slot_bunch"]
reason = "bunch side registers are read only after their slot's pointer has crossed"

[[crossing]]
scheme = "qualified"
from = ["coef_address", "coef_write", "coef_wdata", "coef_strobe", "u_apb_regs.core_address_hold", "u_apb_regs.rf_address_hold", "u_apb_regs.rf_wdata_hold", "u_apb_regs.rf_write_hold", "baseline_shadow"]
reason = "APB hold registers and baseline shadows change only while their request toggle is idle, and the other side reads them after the toggle has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_rdata_hold", "u_apb_regs.rf_rdata_hold"]
reason = "read data is held from before the acknowledge toggle changes until the next request"

# Raw resets reach only the three reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rf_rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

# Shift mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rf_rst_n", "presetn"]
modes = ["shift"]
reason = "in scan shift the reset ports drive the flops directly through the synchronizers' bypass multiplexers"

# Inputs the block does not use
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "APB addresses are word aligned and the slave ignores the protection type"
