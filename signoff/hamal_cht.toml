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

# The sign-off leaves the kit's extra rules out for a block of over 10,000 cells, as a release
# does, and runs the main rules in full. The extra rules take over two hours here, so they run
# apart in make drc-extra.
[decks]
extra_rules = false

# Corners on the kit's own Liberty
# The flow, the views and the own checks read the standard cells from the kit (revision 0.1.4).
# Without these entries the sign-off reads the flow platform's copy, an earlier revision whose
# logic cells are about 3% faster, so the signed-off slack would not be that of the hand-off
# models.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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
reason = "levels: the tracker's state from its reset until it has taken a configuration copy, from which the APB side starts a copy, and the APB reset, which clears the clk half of both handshakes"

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

# Faults for the own floorplan, clock, scan shift and reset checks
[[fault]]
name = "sram_off_its_stack"
build = """
openroad -exit -no_init -threads 4 <<'EOF'
read_db $results/3_3_place_gp.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_cir.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 60 * [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus FIRM
  }
}
write_db $results/3_3_place_gp.odb
EOF
"""
command = "FLOORPLAN_ODB=$results/2_floorplan.odb PLACED_ODB=$results/3_3_place_gp.odb openroad -exit -no_init -threads 4 flow/check_floorplan.tcl"
says = "FAIL macro u_cir stack"
needs = ["$results/2_floorplan.odb", "$results/3_3_place_gp.odb"]

[[fault]]
name = "delay_cell_at_clock_root"
build = """
openroad -exit -no_init -threads 4 <<'EOF'
read_db $results/6_final.odb
foreach load [[[ord::get_db_block] findNet clk] getITerms] {
  [$load getInst] swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
}
write_db $results/6_final.odb
EOF
"""
command = "CHECK_CORNER=slow CTS_ODB=$results/6_final.odb CHECK_SPEF=$results/6_final.spef openroad -exit -no_init -threads 4 flow/check_clock.tcl"
says = "FAIL slow latency"
needs = ["$results/6_final.odb", "$results/6_final.spef"]

[[fault]]
name = "clock_gate_closed_in_shift"
build = """
openroad -exit -no_init -threads 4 <<'EOF'
read_db $results/3_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] fault_tie]
set low [odb::dbNet_create $block fault_low]
[$tie findITerm L_LO] connect $low
[$gate findITerm SCE] disconnect
[$gate findITerm SCE] connect $low
write_db $results/3_place.odb
EOF
"""
command = "SCAN_ODB=$results/3_place.odb tests/scan_shift/run.sh"
says = "scan_shift: FAIL"
needs = ["$results/3_place.odb"]

[[fault]]
name = "output_valid_not_reset"
build = "sed -i \"s/m_axis_tvalid <= 1'b0;/m_axis_tvalid <= m_axis_tvalid;/\" rtl/axis_egress.sv && grep -q 'm_axis_tvalid <= m_axis_tvalid;' rtl/axis_egress.sv"
command = "tests/reset_xprop/run.sh"
says = "reset_xprop: FAIL"

# A tap output pin moved to the west edge of the abstract
[[fault]]
name = "view_pin_moved"
build = "sed -i '/^  PIN m_axis_tlast$/,/^  END m_axis_tlast$/s/RECT .*/RECT  0 400 0.72 400.2 ;/' build/views/hamal_cht.lef && grep -q 'RECT  0 400 0.72 400.2 ;' build/views/hamal_cht.lef"
command = "make check-views"
says = "m_axis_tlast is on the west edge, planned east"
needs = ["build/views/hamal_cht.v", "build/views/hamal_cht_slow.spef", "build/views/hamal_cht_fast.spef",
  "build/flow/results/ihp-sg13g2/hamal_cht/base/6_final.odb"]

# Timing views written without the sign-off's derates and reset exceptions
[[fault]]
name = "views_without_variation"
build = "sed -i '/variation.sdc/d' constraints/views.sdc && ! grep -q 'variation.sdc' constraints/views.sdc"
command = "make check-views"
says = "FAIL variation"
needs = ["build/views/hamal_cht.v", "build/views/hamal_cht_slow.spef", "build/views/hamal_cht_fast.spef",
  "build/flow/results/ihp-sg13g2/hamal_cht/base/6_final.odb"]

# A two-cycle exception on the divider loop
[[fault]]
name = "divider_loop_multicycle"
build = "printf '%s\\n' 'set_multicycle_path 2 -setup -from [get_cells {u_rls.u_divider.remainder*}] -to [get_cells {u_rls.u_divider.remainder*}]' >> constraints/func.sdc"
command = "DIVIDER_ODB=$results/6_final.odb DIVIDER_SPEF=$results/6_final.spef DIVIDER_SDC=constraints/func.sdc openroad -exit -no_init -threads 4 flow/divider_loop.tcl"
says = "is not timed as a single cycle"
needs = ["$results/6_final.odb", "$results/6_final.spef"]

# Committed hand-off views, held equal to those of the build
[[rebuilt]]
committed = "views/hamal_cht.lef"
built = "build/views/hamal_cht.lef"

[[rebuilt]]
committed = "views/hamal_cht_*.lib"
built = "build/views/hamal_cht_*.lib"

[[rebuilt]]
committed = "views/hamal_cht_*.sdc"
built = "build/views/hamal_cht_*.sdc"

[[rebuilt]]
committed = "views/clock_latency.txt"
built = "build/views/clock_latency.txt"

# Extra bench: a ranked list that overflows its last entry, the age of STATUS reads, a tracker reset
# or memory test while pclk is stopped, output stalls that drop a body before and after the next
# header's correlation, and the standard's constant-phase headers
[[extra_bench]]
top = "hamal_cht_extra_tb"
files = ["tests/extra/hamal_cht_extra_tb.sv"]
plusargs = ["+test=list_tail", "+test=status_age", "+test=pclk_stop_reset", "+test=pclk_stop_bist", "+test=stall_early", "+test=stall_late",
  "+test=gb_header +cases=tests/cases"]
