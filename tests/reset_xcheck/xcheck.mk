XCHECK_WORK = build/xcheck
XCHECK_DESIGN ?= $(wildcard rtl/*.sv)
XCHECK_CYCLES ?= 1000
XCHECK_RUN = $(or $(PYTHON),python3) tests/reset_xcheck/run_xcheck.py --cycles $(XCHECK_CYCLES)
XCHECK_FAULT = tests/cases/reset_xcheck_dac_sync_n.patch

.PHONY: xcheck xcheck-fault

# no output port unknown after reset, func mode; XCHECK_DESIGN may name a netlist instead
xcheck:
	$(XCHECK_RUN) --work $(XCHECK_WORK)/design $(XCHECK_DESIGN)

# the same bench on a copy of rtl/ whose dac_sync_n flop has lost its reset value
xcheck-fault:
	rm -rf $(XCHECK_WORK)/fault
	mkdir -p $(XCHECK_WORK)/fault
	cp -r rtl $(XCHECK_WORK)/fault/rtl
	patch -p1 --no-backup-if-mismatch -d $(XCHECK_WORK)/fault < $(XCHECK_FAULT)
	$(XCHECK_RUN) --work $(XCHECK_WORK)/fault --expect fail --expect-port dac_sync_n $(XCHECK_WORK)/fault/rtl/*.sv
