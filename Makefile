# Hamal-CHT build

# The flow's variable dump is read with bash, whose export tolerates the few names it cannot take.
SHELL = /bin/bash

FLOW_WORK = $(CURDIR)/build/flow
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/hamal_cht/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/hamal_cht/base
FLOW_VARS = $(FLOW_WORK)/objects/ihp-sg13g2/hamal_cht/base/vars.sh
CHECK = openroad -exit -no_init -threads 8

.PHONY: synth floorplan place cts route final views check-clock check-clock-final check-floorplan ci-flow cases model-check test function \
  early ci reset-xprop scan-shift signoff

# Physical flow
synth:
	$(ORFS) synth

# Cells per unit from a second synthesis that keeps every module, then the flat netlist by the same count
UNIT_WORK = $(CURDIR)/build/units
UNIT_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(UNIT_WORK) SYNTH_HIERARCHICAL=1
UNIT_BASE = ihp-sg13g2/hamal_cht/base
.PHONY: unit-cells
unit-cells: synth
	$(UNIT_ORFS) synth
	$(UNIT_ORFS) vars
	. $(UNIT_WORK)/objects/$(UNIT_BASE)/vars.sh 2>/dev/null; set -o pipefail; \
	for netlist in $(UNIT_WORK)/results/$(UNIT_BASE)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.v; do \
	  UNIT_NETLIST=$$netlist openroad -exit -no_init -threads 4 flow/unit_cells.tcl || exit 1; \
	done | tee $(UNIT_WORK)/unit_cells.txt

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# Density fill, final report with extraction, netlist and GDS
final:
	$(ORFS) finish

# Hand-off views: GDS, netlist and sign-off SPEF per corner, abstract, Liberty for each corner in a
# session of its own, SDC for each mode and the clock latency report
# The models and the report read the sign-off run's extraction, which is made first when it is
# missing or older than the database.
VIEW_DIR = $(CURDIR)/build/views
VIEW_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C
views: final
	mkdir -p $(VIEW_DIR)
	test $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef -nt $(FLOW_RESULTS)/6_final.odb || \
	  signoff run signoff/hamal_cht.toml --only parasitics --out $(SIGNOFF_OUT) -D results=$(FLOW_RESULTS) -j 4
	$(MAKE) check-clock-final || echo "views: clock limits missed, the views follow the routed block as it is"
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) RESULTS=$(FLOW_RESULTS) SIGNOFF_OUT=$(SIGNOFF_OUT) \
	    $(CHECK) flow/views.tcl || exit 1; \
	done
	for mode in func shift capture; do \
	  VIEW_MODE=$$mode VIEW_DIR=$(VIEW_DIR) RESULTS=$(FLOW_RESULTS) SIGNOFF_OUT=$(SIGNOFF_OUT) \
	    $(CHECK) flow/views_sdc.tcl || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEW_DIR)/hamal_cht.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEW_DIR)/hamal_cht.v
	for pair in $(VIEW_CORNERS); do \
	  cp $(SIGNOFF_OUT)/parasitics/$${pair#*:}.spef $(VIEW_DIR)/hamal_cht_$${pair%:*}.spef || exit 1; \
	done

# The small views are committed, and sign-off's rebuilt check holds them equal to the next build.
views-commit:
	mkdir -p views
	cp $(addprefix $(VIEW_DIR)/,hamal_cht.lef hamal_cht_slow.lib hamal_cht_fast.lib hamal_cht_func.sdc \
	  hamal_cht_shift.sdc hamal_cht_capture.sdc clock_latency.txt) views/

# Views against the routed database, the pin plan and the latency report
check-views:
	$(or $(PYTHON_EXE),python3) flow/check_views.py --views $(VIEW_DIR) --odb $(FLOW_RESULTS)/6_final.odb

.PHONY: views-commit check-views

# Insertion delay and skew of clk, one corner a session. On the routed block the sign-off run's
# extraction is read, and the latency report for balancing at the top is written.
SIGNOFF_OUT = build/signoff/hamal_cht
check-clock:
	status=0; for corner in slow fast; do \
	  CHECK_CORNER=$$corner CTS_ODB=$(FLOW_RESULTS)/4_cts.odb $(CHECK) flow/check_clock.tcl || status=1; \
	done; exit $$status

check-clock-final:
	mkdir -p $(VIEW_DIR)
	rm -f $(VIEW_DIR)/clock_latency.txt
	status=0; for corner in slow fast; do \
	  CHECK_CORNER=$$corner CTS_ODB=$(FLOW_RESULTS)/6_final.odb CHECK_SPEF="$$(ls $(SIGNOFF_OUT)/parasitics/*$$corner*.spef 2>/dev/null | head -1)" \
	    CHECK_REPORT=$(VIEW_DIR)/clock_latency.txt $(CHECK) flow/check_clock.tcl || status=1; \
	done; exit $$status

# Floorplan and scan targets on the final database
check-floorplan:
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/6_final.odb $(CHECK) flow/check_floorplan.tcl

# Pin and supply strap tables of the integration notes, rewritten from the final database
PIN_ODB ?= $(FLOW_RESULTS)/6_final.odb
.PHONY: pin-table
pin-table:
	PIN_ODB=$(PIN_ODB) PIN_DOC=doc/integration.rst openroad -exit -no_init -threads 4 flow/pin_table.tcl

# Flow check for every landing, through global placement
ci-flow:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) vars
	. $(FLOW_VARS) 2>/dev/null; PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(CHECK) flow/check_setup.tcl
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	  $(CHECK) flow/check_floorplan.tcl

# Reference model and the cases it generates
cases:
	python3 model/gen_cases.py

model-check:
	python3 model/check_model.py
	for case in tests/cases/*.in; do python3 model/hamal_model.py $$case --check $${case%.in}.exp || exit 1; done

# Sign-off on the RTL
test:
	signoff run signoff/hamal_cht.toml --only lock,design,bench --out build/signoff/test -j 8

function:
	signoff run signoff/hamal_cht.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 8

# Constraints on the database placed by ci-flow
early: ci-flow
	signoff run signoff/hamal_cht.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early -j 8

# RLS engine alone against the model, and the same bench on a copy with one schedule error
.PHONY: rls-bench rls-bench-plant
rls-bench:
	tests/rls_bench/run.sh

rls-bench-plant:
	tests/rls_bench/plant.sh

# Proofs that the surviving mutants of the sign-off draws change no output
.PHONY: proofs
proofs:
	tests/proofs/run.sh

# Landing check
ci: model-check function rls-bench early

# Four-state reset check on Icarus
reset-xprop:
	tests/reset_xprop/run.sh

# Scan shift through every chain on Icarus
scan-shift:
	tests/scan_shift/run.sh

# Whole sign-off from a clean checkout: the block to GDS and its views, every sign-off group, then
# the project's own checks. Every part runs, and the target fails if any of them failed.
signoff: final
	status=0; \
	$(MAKE) views || status=1; \
	signoff run signoff/hamal_cht.toml --out $(SIGNOFF_OUT) -j 8 --record || status=1; \
	$(MAKE) check-clock-final || status=1; \
	$(MAKE) divider-loop || status=1; \
	$(MAKE) check-views || status=1; \
	SCAN_ODB=$(FLOW_RESULTS)/6_final.odb $(MAKE) scan-shift || status=1; \
	$(MAKE) reset-xprop || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) proofs || status=1; \
	exit $$status

# The kit's extra DRC rules on the final GDS
# The sign-off leaves them out for a block of this size, as a release does. This runs the same
# configuration with them on, drc alone, in its own folder.
.PHONY: drc-extra
drc-extra:
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/hamal_cht.toml > build/drc_extra.toml
	grep -q '^extra_rules = true$$' build/drc_extra.toml
	signoff run build/drc_extra.toml --only drc --out build/signoff/drc_extra -j 4

# Divider loop on the sign-off run's slow extraction, with the func constraints
DIVIDER_SDC ?= constraints/func.sdc
.PHONY: divider-loop
divider-loop:
	DIVIDER_ODB=$(FLOW_RESULTS)/6_final.odb DIVIDER_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  DIVIDER_SDC=$(DIVIDER_SDC) $(CHECK) flow/divider_loop.tcl
