# Sign-off of the flat hamal_cht block
include = "signoff/hamal_cht.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/hamal_cht/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan capture: every flop on clk through the clock mux, clock gates on their enables
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Scan capture runs on the tester's shift clock, 25 MHz.
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0

[[timing.port]]
name = "scan_*"
modes = ["capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# The specification budgets the scan ports in shift and the functional ports in func only.
# Every port is timed in every mode, so the other modes' ports get a budget here too: the scan
# ports the symbol input's 3.3 ns in func, the functional ports the scan ports' 16 ns in shift
# and capture.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "s_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "m_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "apb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "bist_*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Ports that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[10]", "s_axis_tdata[11]", "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[26]", "s_axis_tdata[27]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "bits 15:10 and 31:26 are the sign extension of the 10-bit I and Q samples"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so APB addresses are word aligned"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_sync_rst.meta"]
reason = "rst_n is asynchronous and enters a two-flop synchronizer on clk; every clk flop resets synchronously from its output"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_sync_preset.meta"]
reason = "preset_n is asynchronous and enters a two-flop synchronizer on the APB clock; every APB flop resets synchronously from its output"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.cfg_req", "u_cfg_sync.cfg_ack", "u_cfg_sync.status_req", "u_cfg_sync.status_ack"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.reset_state", "u_sync_preset.q"]
reason = "each domain's synchronized reset state, sent to the other so that either reset clears both halves of the handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.cfg_hold_reg"]
to = ["u_cfg_sync.shadow_hold", "u_cfg_sync.shadow_m", "u_cfg_sync.shadow_thresh"]
reason = "the configuration holding register is stable while the request is open, and the shadow loads only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.status_hold_reg"]
to = ["u_cfg_sync.status"]
reason = "the status holding register is stable while the status request is open, and STATUS loads only when the synchronized request is seen"
