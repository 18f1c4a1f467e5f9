PYTHON ?= python3
SIGNOFF_THREADS ?= 8
CONFIG = signoff/cbc_chip.toml

.PHONY: top-metal-drc top-metal-drc-fault strict-antenna strict-antenna-fault
.PHONY: ci check-model multiplier multiplier-fault dac-reset dac-reset-fault spgd-gain spgd-gain-fault cases bench mutants signoff final-checks final-xcheck clock-report hold-area signal-layers piston-sweep model-misses clean

include flow/flow.mk
include tests/reset_xcheck/xcheck.mk
include tests/scan_shift/scan.mk
include flow/handoff.mk

ci: check-model multiplier multiplier-fault dac-reset dac-reset-fault spgd-gain-fault xcheck xcheck-fault bench mutants scan-faults \
	top-metal-drc-fault strict-antenna-fault ci-flow

# reference model self-tests
check-model:
	$(PYTHON) -m model.cbc_loop
	$(PYTHON) -m model.cbc_spgd
	$(PYTHON) -m model.cbc_dac

# the multiplier against the signed product, and the same bench on a copy that has lost the
# Booth digit -2
MULTIPLIER_WORK = build/multiplier
MULTIPLIER_BENCH = iverilog -g2012 -s cbc_multiplier_tb tb/cbc_multiplier_tb.sv
multiplier:
	mkdir -p $(MULTIPLIER_WORK)
	$(MULTIPLIER_BENCH) -o $(MULTIPLIER_WORK)/design.vvp rtl/cbc_multiplier.sv
	vvp -n $(MULTIPLIER_WORK)/design.vvp > $(MULTIPLIER_WORK)/design.log
	cat $(MULTIPLIER_WORK)/design.log
	grep -q '^multiplier: PASS' $(MULTIPLIER_WORK)/design.log

multiplier-fault:
	mkdir -p $(MULTIPLIER_WORK)
	sed -f tests/cases/multiplier_digit_fault.sed rtl/cbc_multiplier.sv > $(MULTIPLIER_WORK)/fault.sv
	! cmp -s rtl/cbc_multiplier.sv $(MULTIPLIER_WORK)/fault.sv
	$(MULTIPLIER_BENCH) -o $(MULTIPLIER_WORK)/fault.vvp $(MULTIPLIER_WORK)/fault.sv
	vvp -n $(MULTIPLIER_WORK)/fault.vvp > $(MULTIPLIER_WORK)/fault.log
	cat $(MULTIPLIER_WORK)/fault.log
	grep -q '^multiplier: FAIL' $(MULTIPLIER_WORK)/fault.log

# the DAC FIFO and lanes under core soft resets whose clears reach the FIFO's storage, its read side and
# the lanes at swept offsets around a pop, and the same bench on a copy of cbc_resets that leaves the
# lanes out of the core soft reset
DAC_RESET_WORK = build/dac_reset
DAC_RESET_BENCH = iverilog -g2012 -s cbc_dac_reset_tb tb/cbc_dac_reset_tb.sv tb/dac_receiver.sv rtl/cbc_sync.sv \
	rtl/cbc_reset_stage.sv rtl/cbc_dac_fifo.sv rtl/cbc_dac_lanes.sv
dac-reset:
	mkdir -p $(DAC_RESET_WORK)
	$(DAC_RESET_BENCH) -o $(DAC_RESET_WORK)/design.vvp rtl/cbc_resets.sv
	vvp -n $(DAC_RESET_WORK)/design.vvp > $(DAC_RESET_WORK)/design.log
	cat $(DAC_RESET_WORK)/design.log
	grep -q '^dac reset: PASS' $(DAC_RESET_WORK)/design.log

dac-reset-fault:
	mkdir -p $(DAC_RESET_WORK)
	sed -f tests/cases/dac_reset_lanes_fault.sed rtl/cbc_resets.sv > $(DAC_RESET_WORK)/fault.sv
	! cmp -s rtl/cbc_resets.sv $(DAC_RESET_WORK)/fault.sv
	$(DAC_RESET_BENCH) -o $(DAC_RESET_WORK)/fault.vvp $(DAC_RESET_WORK)/fault.sv
	vvp -n $(DAC_RESET_WORK)/fault.vvp > $(DAC_RESET_WORK)/fault.log
	cat $(DAC_RESET_WORK)/fault.log
	grep -q '^dac reset: FAIL, [1-9][0-9]* of [0-9]* trials failed, [0-9]* frames, 0 bench errors' $(DAC_RESET_WORK)/fault.log

# the chip bench's spgd run, built like signoff's bench but with the kit's cell, pad and SRAM models, and
# the same run on a copy of cbc_spgd that takes the gain in every cycle of the last minus sweep and at
# position 229 of every sweep
SPGD_GAIN_WORK = build/spgd_gain
SPGD_GAIN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SPGD_GAIN_MODELS = $(SPGD_GAIN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SPGD_GAIN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SPGD_GAIN_KIT)/sg13g2_io/verilog/sg13g2_io.v $(addprefix $(SPGD_GAIN_KIT)/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
SPGD_GAIN_DESIGN = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SPGD_GAIN_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SPGD_GAIN_RUN = +verilator+seed+1 +test=spgd +period_ns=7.142

# The kit's pads drive their pins as inouts, which Verilator reports as assignments to inputs.
SPGD_GAIN_VERILATE = verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 --top-module cbc_chip_tb \
	--prefix Vbench -o bench $(SPGD_GAIN_MODELS)

# The bench's main process becomes one C++ function of about 90,000 lines, which gcc takes minutes to
# optimise, so the largest file is compiled at -O0. No file uses the precompiled header, whose flags
# would have to match each file's.
SPGD_GAIN_COMPILE = $(MAKE) -s -C $(1) -f Vbench.mk -j $(SIGNOFF_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	VK_PCH_I_FAST= VK_PCH_I_SLOW= --eval="$$(basename $$(ls -S $(1)/*.cpp | head -n 1) .cpp).o: override OPT_FAST := -O0"

spgd-gain:
	mkdir -p $(SPGD_GAIN_WORK)
	rm -rf $(SPGD_GAIN_WORK)/design
	$(SPGD_GAIN_VERILATE) --Mdir $(SPGD_GAIN_WORK)/design $(SPGD_GAIN_DESIGN) $(SPGD_GAIN_BENCH) \
		> $(SPGD_GAIN_WORK)/design.build.log 2>&1
	$(call SPGD_GAIN_COMPILE,$(SPGD_GAIN_WORK)/design) >> $(SPGD_GAIN_WORK)/design.build.log 2>&1
	$(SPGD_GAIN_WORK)/design/bench $(SPGD_GAIN_RUN) > $(SPGD_GAIN_WORK)/design.log
	grep -E '^(CHECK FAIL|checks|BENCH)' $(SPGD_GAIN_WORK)/design.log
	grep -qx 'BENCH PASS' $(SPGD_GAIN_WORK)/design.log

spgd-gain-fault:
	mkdir -p $(SPGD_GAIN_WORK)
	sed -f tests/cases/spgd_gain_load_fault.sed rtl/cbc_spgd.sv > $(SPGD_GAIN_WORK)/fault.sv
	! cmp -s rtl/cbc_spgd.sv $(SPGD_GAIN_WORK)/fault.sv
	rm -rf $(SPGD_GAIN_WORK)/fault
	$(SPGD_GAIN_VERILATE) --Mdir $(SPGD_GAIN_WORK)/fault $(subst rtl/cbc_spgd.sv,$(SPGD_GAIN_WORK)/fault.sv,$(SPGD_GAIN_DESIGN)) \
		$(SPGD_GAIN_BENCH) > $(SPGD_GAIN_WORK)/fault.build.log 2>&1
	$(call SPGD_GAIN_COMPILE,$(SPGD_GAIN_WORK)/fault) >> $(SPGD_GAIN_WORK)/fault.build.log 2>&1
	$(SPGD_GAIN_WORK)/fault/bench $(SPGD_GAIN_RUN) > $(SPGD_GAIN_WORK)/fault.log
	grep -E '^(CHECK FAIL|checks|BENCH)' $(SPGD_GAIN_WORK)/fault.log
	grep -q '^CHECK FAIL first update is the sampled gain times the first gradient at ' $(SPGD_GAIN_WORK)/fault.log
	grep -qx 'BENCH FAIL' $(SPGD_GAIN_WORK)/fault.log

# expected data for the bench, generated from the model
cases:
	$(PYTHON) -m model.generate_cases

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_THREADS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(SIGNOFF_THREADS) --out build/signoff/mutants

# Everything from a clean checkout to the sealed and filled GDS, every sign-off check with the
# full-lock workload, power and IR for the scan-shift and BIST workloads, then the project's own
# checks of the final netlist and layout, each run even where another has failed. The workload run writes its figures to runs/signoff.csv,
# which a release commits.
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF = build/signoff/cbc_chip-workload/parasitics
signoff: fill
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --record --out build/signoff/cbc_chip-workload || status=1; \
	signoff run $(CONFIG) -D workload=shift -D power_mode=shift --only power,ir -j $(SIGNOFF_THREADS) \
		--out build/signoff/cbc_chip-shift || status=1; \
	signoff run $(CONFIG) -D workload=mbist -D power_mode=mbist --only power,ir -j $(SIGNOFF_THREADS) \
		--out build/signoff/cbc_chip-mbist || status=1; \
	$(MAKE) -k final-checks || status=1; \
	exit $$status

# Each own check runs even where another has failed.
final-checks: scan-check scan-sim scan-sim-fault clock-report hold-area signal-layers final-xcheck \
	top-metal-drc top-metal-drc-fault strict-antenna strict-antenna-fault

final-xcheck:
	$(MAKE) xcheck XCHECK_DESIGN=$(FINAL_NETLIST) XCHECK_WORK=build/xcheck/final

# insertion and skew of the core clock in every mode, at the slow and the fast corner, and the
# report's own failing case
CLOCK_CORNERS = slow fast
clock-report:
	mkdir -p build/clock_report
	failed=0; for mode in func shift capture mbist; do for corner in $(CLOCK_CORNERS); do \
		CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$$(ls $(FINAL_SPEF)/$$corner*.spef) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
			openroad -no_init -exit scripts/clock_report.tcl > build/clock_report/$$mode.$$corner.log 2>&1 || failed=1; \
		grep '^clock report' build/clock_report/$$mode.$$corner.log || failed=1; \
	done; done; [ $$failed -eq 0 ]
	! CLOCK_CASE=tests/cases/clock_report_fault.tcl CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$$(ls $(FINAL_SPEF)/slow*.spef) \
		CLOCK_MODE=func CLOCK_CORNER=slow openroad -no_init -exit scripts/clock_report.tcl > build/clock_report/case.log 2>&1
	grep 'clock report: func slow .* FAIL' build/clock_report/case.log

# hold-buffer area of the final database, and its failing case
hold-area:
	HOLD_ODB=$(FINAL_ODB) openroad -no_init -exit scripts/hold_area.tcl > build/hold_area.log 2>&1; \
		status=$$?; grep '^hold area' build/hold_area.log; [ $$status -eq 0 ]
	! HOLD_CASE=tests/cases/hold_area_fault.tcl HOLD_ODB=$(FINAL_ODB) openroad -no_init -exit scripts/hold_area.tcl \
		> build/hold_area_case.log 2>&1
	grep 'hold area: FAIL' build/hold_area_case.log

# signal and clock nets on Metal1 to Metal5 in the final database, and its failing case
signal-layers:
	SIGNAL_LAYERS_ODB=$(FINAL_ODB) openroad -python -no_init -exit scripts/check_signal_layers.py \
		> build/signal_layers.log 2>&1; status=$$?; grep '^signal layers' build/signal_layers.log; [ $$status -eq 0 ]
	! SIGNAL_LAYERS_CASE=tests/cases/signal_layers_fault.py SIGNAL_LAYERS_ODB=$(FINAL_ODB) \
		openroad -python -no_init -exit scripts/check_signal_layers.py > build/signal_layers_case.log 2>&1
	grep 'signal layers: FAIL .* on TopMetal1 at' build/signal_layers_case.log

# The kit's main and full rules on the final GDS above Via4, and the project's own measure of
# TopMetal2 spacing beside wide lines, then the same on a plate and a line pair that break them
TOP_METAL_DRC = $(PYTHON) scripts/top_metal_drc.py --threads $(SIGNOFF_THREADS)
top-metal-drc:
	$(TOP_METAL_DRC) --gds $(FILLED_GDS) --top cbc_chip --work build/top_metal_drc > build/top_metal_drc.log 2>&1; \
		status=$$?; grep '^top metal drc' build/top_metal_drc.log; [ $$status -eq 0 ]

top-metal-drc-fault:
	mkdir -p build/top_metal_drc_case
	$(PYTHON) tests/cases/top_metal_fault.py build/top_metal_drc_case/fault.gds
	! $(TOP_METAL_DRC) --gds build/top_metal_drc_case/fault.gds --top top_metal_fault --work build/top_metal_drc_case \
		> build/top_metal_drc_case.log 2>&1
	cat build/top_metal_drc_case.log
	grep -q 'top metal drc: maximal Slt.c.TM2 1 at' build/top_metal_drc_case.log
	grep -q 'top metal drc: spacing TM2.bR 1 at' build/top_metal_drc_case.log

# The kit's antenna rules on the final GDS, with diodes and drivers counted only from the metal
# that joins them, and the same on three gates of which one breaks them
STRICT_ANTENNA = $(PYTHON) scripts/strict_antenna.py --threads $(SIGNOFF_THREADS)
strict-antenna:
	$(STRICT_ANTENNA) --gds $(FILLED_GDS) --top cbc_chip --work build/strict_antenna > build/strict_antenna.log 2>&1; \
		status=$$?; grep '^strict antenna' build/strict_antenna.log; [ $$status -eq 0 ]

strict-antenna-fault:
	mkdir -p build/strict_antenna_case
	$(PYTHON) tests/cases/antenna_fault.py build/strict_antenna_case/fault.gds
	! $(STRICT_ANTENNA) --gds build/strict_antenna_case/fault.gds --top antenna_fault --work build/strict_antenna_case \
		> build/strict_antenna_case.log 2>&1
	cat build/strict_antenna_case.log
	grep -q 'strict antenna: gate at (1.00, 0.50) Ant.b_Metal1 ratio 1066.7' build/strict_antenna_case.log
	grep -q 'strict antenna: FAIL, 1 gates' build/strict_antenna_case.log

# the piston test at the bench's gains and at two lower settings (Phase loops chapter, Acquisition)
piston-sweep:
	scripts/piston_sweep.sh build/piston $(SIGNOFF_THREADS)

# the model's cases that still fail, the open findings of the design review
model-misses:
	$(PYTHON) -m model.cbc_loop misses

# The hand-off views of a signed-off build, then their checks and failing cases, each run even
# where another has failed (flow/handoff.mk).
handoff:
	$(MAKE) handoff-views
	$(MAKE) -k handoff-checks
