# The hand-off views come from a routed, filled and signed-off build: by default the project's own
# build/, or another one named by HANDOFF_BUILD (make handoff HANDOFF_BUILD=/path/to/build). They are
# written into build/handoff/ of this checkout.
HANDOFF_BUILD ?= build
HANDOFF = build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_RESULTS = $(HANDOFF_BUILD)/flow/results/ihp-sg13g2/cbc_chip/base
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_SIGNOFF = $(HANDOFF_BUILD)/signoff
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift capture mbist
HANDOFF_OPENROAD = openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_WARNINGS = '^\[(WARNING|ERROR) (STA|ODB)'

# A sign-off setting, read from the configuration: the GDS file, or each mode's SDC files.
handoff_setting = $(PYTHON) -c 'import sys, tomllib; config = tomllib.load(open("$(CONFIG)", "rb")); \
	print(config["files"]["gds"]) if sys.argv[1] == "gds" else \
	[print(mode["name"], *mode["sdc"]) for mode in config["mode"]]' $(1)

.PHONY: handoff handoff-views handoff-checks handoff-check handoff-pinout handoff-ir

handoff-checks: handoff-check handoff-pinout handoff-ir

# GDS, SPEF, abstract, netlists, one standalone SDC per mode at the slow corner, a timing model per
# corner in func mode, and the timing at each pin, also at the fast corner in func, shift and capture.
# Each corner runs in a session of its own, with only that corner's libraries and parasitics.
handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/logs
	gds=$$($(call handoff_setting,gds)) && cp $(HANDOFF_BUILD)/$${gds#build/} $(HANDOFF)/gds/cbc_chip.gds
	for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF_SIGNOFF)/cbc_chip-workload/parasitics/$$corner.spef $(HANDOFF)/spef/cbc_chip_$$corner.spef || exit 1; \
	done
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF) \
		$(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF)/logs/views.log 2>&1
	grep '^handoff views' $(HANDOFF)/logs/views.log
	$(call handoff_setting,modes) > $(HANDOFF)/modes.txt
	while read -r mode sdc others; do \
		if [ -n "$$others" ]; then echo "handoff: mode $$mode reads more than one SDC"; exit 1; fi; \
		HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF)/spef/cbc_chip_slow_1p08V_125C.spef HANDOFF_MODE=$$mode \
			HANDOFF_SOURCE=$$sdc HANDOFF_CORNER=slow HANDOFF_OUT=$(HANDOFF) HANDOFF_SDC=$(HANDOFF)/sdc/cbc_chip_$$mode.sdc \
			$(HANDOFF_OPENROAD) scripts/handoff_timing.tcl > $(HANDOFF)/logs/timing.$$mode.slow.log 2>&1 || exit 1; \
		grep '^handoff timing' $(HANDOFF)/logs/timing.$$mode.slow.log || exit 1; \
	done < $(HANDOFF)/modes.txt
	for run in func:typ func:fast shift:fast capture:fast; do \
		mode=$${run%:*}; corner=$${run#*:}; sdc=$$(awk -v mode=$$mode '$$1 == mode { print $$2 }' $(HANDOFF)/modes.txt); \
		HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$$(ls $(HANDOFF)/spef/cbc_chip_$$corner*.spef) HANDOFF_MODE=$$mode \
			HANDOFF_SOURCE=$$sdc HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF) \
			$(HANDOFF_OPENROAD) scripts/handoff_timing.tcl > $(HANDOFF)/logs/timing.$$mode.$$corner.log 2>&1 || exit 1; \
		grep '^handoff timing' $(HANDOFF)/logs/timing.$$mode.$$corner.log || exit 1; \
	done

# Every view is there and loads: the netlists on the kit's LEF, each SDC on the netlist, the
# abstract and the timing models in OpenROAD, and the abstract's pins equal the netlists' ports.
# Then the same check on an abstract without one pin, which must fail.
HANDOFF_FILES = gds/cbc_chip.gds lef/cbc_chip.lef netlist/cbc_chip.v netlist/cbc_chip.pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),liberty/cbc_chip_$(corner).lib spef/cbc_chip_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),sdc/cbc_chip_$(mode).sdc)
handoff-check:
	for file in $(HANDOFF_FILES); do \
		test -s $(HANDOFF)/$$file || { echo "handoff check: FAIL $(HANDOFF)/$$file is missing"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/check
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_CHECK=netlist HANDOFF_OUT=$(HANDOFF) HANDOFF_NETLIST=$(HANDOFF)/netlist/cbc_chip.v \
			HANDOFF_PORTS=$(HANDOFF)/check/ports.plain.txt HANDOFF_SDC=$(HANDOFF)/sdc/cbc_chip_$$mode.sdc \
			$(HANDOFF_OPENROAD) scripts/handoff_check.tcl > $(HANDOFF)/check/netlist.$$mode.log 2>&1 || exit 1; \
		! grep -E $(HANDOFF_WARNINGS) $(HANDOFF)/check/netlist.$$mode.log || exit 1; \
		grep '^handoff check' $(HANDOFF)/check/netlist.$$mode.log; \
	done
	HANDOFF_CHECK=netlist HANDOFF_OUT=$(HANDOFF) HANDOFF_NETLIST=$(HANDOFF)/netlist/cbc_chip.pg.v \
		HANDOFF_PORTS=$(HANDOFF)/check/ports.supply.txt \
		$(HANDOFF_OPENROAD) scripts/handoff_check.tcl > $(HANDOFF)/check/netlist.supply.log 2>&1
	! grep -E $(HANDOFF_WARNINGS) $(HANDOFF)/check/netlist.supply.log
	grep '^handoff check' $(HANDOFF)/check/netlist.supply.log
	HANDOFF_CHECK=abstract HANDOFF_OUT=$(HANDOFF) \
		$(HANDOFF_OPENROAD) scripts/handoff_check.tcl > $(HANDOFF)/check/abstract.log 2>&1; \
		status=$$?; grep '^handoff check' $(HANDOFF)/check/abstract.log; [ $$status -eq 0 ]
	! HANDOFF_CHECK=abstract HANDOFF_OUT=$(HANDOFF) HANDOFF_CASE=tests/cases/handoff_lef_fault.tcl \
		$(HANDOFF_OPENROAD) scripts/handoff_check.tcl > $(HANDOFF)/check/case.log 2>&1
	grep 'handoff check: FAIL netlist/ports.plain.txt has 1 pins missing from .*: spi_miso$$' $(HANDOFF)/check/case.log

# The pinout from the final database, against the table committed in doc/, and that comparison on
# a table with two pads swapped, which must differ.
handoff-pinout:
	mkdir -p $(HANDOFF)/pinout
	PINOUT_ODB=$(HANDOFF_ODB) PINOUT_CSV=$(HANDOFF)/pinout/cbc_chip_pinout.csv PINOUT_RST=$(HANDOFF)/pinout/pinout.rst \
		$(HANDOFF_OPENROAD) scripts/pinout.tcl > $(HANDOFF)/pinout/pinout.log 2>&1; \
		status=$$?; grep '^pinout' $(HANDOFF)/pinout/pinout.log; [ $$status -eq 0 ]
	diff -u doc/pinout.rst $(HANDOFF)/pinout/pinout.rst
	sed -f tests/cases/pinout_swap.sed doc/pinout.rst > $(HANDOFF)/pinout/case.rst
	! diff -q $(HANDOFF)/pinout/case.rst $(HANDOFF)/pinout/pinout.rst

# Static IR drop maps of both core rails for the three workloads, from sign-off's voltage files,
# then the same on a full-lock report whose worst drop the voltage file contradicts.
handoff-ir:
	$(PYTHON) scripts/ir_map.py --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF)/ir
	rm -rf $(HANDOFF)/ir_case && mkdir -p $(HANDOFF)/ir_case
	for variant in cbc_chip-workload cbc_chip-shift cbc_chip-mbist; do \
		mkdir -p $(HANDOFF)/ir_case/$$variant && ln -s $(abspath $(HANDOFF_SIGNOFF))/$$variant/ir $(HANDOFF)/ir_case/$$variant/ir && \
		cp $(HANDOFF_SIGNOFF)/$$variant/report.json $(HANDOFF)/ir_case/$$variant/ || exit 1; \
	done
	sed -i -f tests/cases/ir_report_fault.sed $(HANDOFF)/ir_case/cbc_chip-workload/report.json
	! $(PYTHON) scripts/ir_map.py --signoff $(HANDOFF)/ir_case --out $(HANDOFF)/ir_case > $(HANDOFF)/ir_case/case.log
	grep '^ir map: FAIL workload VDD' $(HANDOFF)/ir_case/case.log
