FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cbc_chip/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/cbc_chip/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/cbc_chip/base
-include $(FLOW_WORK)/floorplan/floorplan.mk
FLOW_THREADS ?= 8
ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)

.PHONY: synth floorplan place check-place check-cases ci-flow flow-image report-modes cts route final seal-ring

# synthesis, with the scan flops' growth counted later by the floorplan generator
synth:
	$(ORFS) synth

# The generator sizes die and core from the synthesized area, then ORFS builds
# the floorplan, macro placement, taps and grid from the synthesized database.
floorplan: synth
	python3 flow/floorplan.py --stat $(FLOW_REPORTS)/synth_stat.txt --out $(FLOW_WORK)/floorplan
	$(ORFS) floorplan

# Global placement, the stock repair of slew, capacitance and fanout, and legal placement. The
# platform's setup repair after placement is left out: it writes a database of its own, which the
# tree stage does not read, since that stage starts from the legal placement.
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
place: floorplan
	$(ORFS) place
	$(MAKE) -f flow/flow.mk check-place

# Clock tree with the repair after it, global route with the core clock balanced after it,
# detailed routing with antenna repair, the electrical repair on the routed database (eco.mk),
# then metal fill, the final database and its GDS.
cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: eco
	$(ORFS) finish

# A value of the generated floorplan, read when a recipe runs. In a clean checkout the generated file
# does not exist yet when make reads this file, so its variables are empty at that point.
FLOORPLAN_MK = $(FLOW_WORK)/floorplan/floorplan.mk
floorplan_value = $$(sed -n 's/^export $(1) = //p' $(FLOORPLAN_MK))

# The kit's seal ring, added to the final GDS alone, around the whole die.
SEALED_GDS = $(FLOW_RESULTS)/6_final_sealed.gds
seal-ring: final
	set -- $(call floorplan_value,DIE_AREA); test $$# -eq 4 && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout QT_QPA_PLATFORM=offscreen \
		klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
		-rd width=$$3 -rd height=$$4 \
		-rd input=$(FLOW_RESULTS)/6_final.gds -rd output=$(SEALED_GDS)

include flow/fill.mk
include flow/eco.mk

# The placed design against the flow's constraints, the plan's macros and the grid. A warning
# while the constraints are read means a name that matches nothing.
CHECK_LOG ?= 3_9_check_place
check-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=$(CHECK_LOG) \
		CHECK_ODB=3_place.odb CHECK_CASE=$(CHECK_CASE) > /dev/null
	! grep -E '^\[(WARNING|ERROR) STA|^CHECK FAIL' $(FLOW_LOGS)/$(CHECK_LOG).log
	grep '^check:' $(FLOW_LOGS)/$(CHECK_LOG).log
	python3 scripts/check_floorplan.py --odb $(PLACED_ODB) --config flow/config.mk --floorplan $(FLOW_WORK)/floorplan

# Both checks must fail on their bad inputs, each fault with its own line.
check-cases:
	! $(MAKE) -f flow/flow.mk check-place CHECK_LOG=3_9_check_case CHECK_CASE=$(CURDIR)/tests/cases/check_place_faults.tcl
	grep -q 'CHECK FAIL .*unconstrained endpoints' $(FLOW_LOGS)/3_9_check_case.log
	grep -q 'WARNING STA.*not found' $(FLOW_LOGS)/3_9_check_case.log
	grep -q 'CHECK FAIL macro .* is in R90' $(FLOW_LOGS)/3_9_check_case.log
	grep -q 'CHECK FAIL .* has no supply net' $(FLOW_LOGS)/3_9_check_case.log
	! python3 scripts/check_floorplan.py --facts tests/cases/floorplan_faults.json > $(FLOW_LOGS)/3_9_floorplan_case.log
	grep -c '^FAIL' $(FLOW_LOGS)/3_9_floorplan_case.log
	! HOLD_CASE=$(CURDIR)/tests/cases/hold_area_fault.tcl HOLD_ODB=$(PLACED_ODB) \
		openroad -no_init -exit scripts/hold_area.tcl > $(FLOW_LOGS)/3_9_hold_area_case.log 2>&1
	grep 'hold area: FAIL' $(FLOW_LOGS)/3_9_hold_area_case.log

flow-image:
	IMAGE_ODB=$(PLACED_ODB) IMAGE_PNG=$(FLOW_WORK)/cbc_chip_placed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl

ci-flow: place check-cases flow-image
	signoff run signoff/cbc_chip.toml --early $(PLACED_ODB) --out $(FLOW_WORK)/early
	$(MAKE) -f flow/flow.mk report-modes

# Slack of the placed design in each sign-off mode, one session a mode, each stopped after 10 minutes.
MODES = func shift capture mbist
report-modes:
	for mode in $(MODES); do \
		timeout 600 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_modes.tcl RUN_LOG_NAME_STEM=3_9_mode_$$mode MODE=$$mode > /dev/null || exit 1; \
		grep '^mode ' $(FLOW_LOGS)/3_9_mode_$$mode.log || exit 1; \
	done
