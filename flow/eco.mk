ECO_FIRST_ODB = $(FLOW_RESULTS)/5_4_eco_1.odb
ECO_SECOND_ODB = $(FLOW_RESULTS)/5_4_eco_2.odb
ECO_TIMING_ODB = $(FLOW_RESULTS)/5_4_eco_3.odb
ECO_DRIVE_ODB = $(FLOW_RESULTS)/5_4_eco_4.odb
ECO_ODB = $(FLOW_RESULTS)/5_4_eco.odb

.PHONY: eco

# Electrical and timing repair on the routed database, between the route stage and the finish
# stage. The stage reads the detailed route and its result stands in for the route stage's
# 5_route.odb, so that a rerun of the route stage redoes it and the finish stage reads it
# unchanged.
eco: route
	$(MAKE) -f flow/flow.mk $(ECO_ODB)

# One pass of flow/eco.tcl: extraction of the input, then the repair and its route. The third
# argument names the timing repairs that follow the electrical one.
define eco_pass
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(2)_extract ECO_EXTRACT=1 \
		ECO_INPUT=$(1) ECO_STAGE=$(2) ECO_REPAIR="$(3)" > /dev/null
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(2) ECO_INPUT=$(1) ECO_STAGE=$(2) \
		ECO_REPAIR="$(3)" > /dev/null || { grep '^eco' $(FLOW_LOGS)/$(2).log; exit 1; }
	grep '^eco' $(FLOW_LOGS)/$(2).log
endef

$(ECO_FIRST_ODB): $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_1_grt.sdc flow/eco.tcl
	$(call eco_pass,5_2_route.odb,5_4_eco_1,)

# The first pass judges the nets that it changes on their Steiner trees, and the router takes
# many of them around the SRAMs, so a second pass repairs again on the first one's extraction.
# On record 013's route it took the slew misses from 196 to 26 and setup from -5.28 to
# -4.73 ns, and rerouted 193 nets.
$(ECO_SECOND_ODB): $(ECO_FIRST_ODB) flow/eco.tcl
	$(call eco_pass,5_4_eco_1.odb,5_4_eco_2,)

# Setup and hold on the second pass's extraction. On record 015's result this pass took setup at
# the slow corner from -3.79 to -3.28 ns, recovery from -1.87 to -0.75 ns and hold at the fast corner
# from -0.31 to +0.02 ns, and rerouted 989 nets (record 017).
$(ECO_TIMING_ODB): $(ECO_SECOND_ODB) flow/eco.tcl
	$(call eco_pass,5_4_eco_2.odb,5_4_eco_3,setup hold)

# The timing pass routes the nets over the antenna ratio again with their diodes, and in record 030
# left three SRAM inputs with edges of 0.62 to 0.68 ns against their limit of 0.595 ns. A last pass
# buffers the nets over their slew or capacitance limit on its extraction at their driver pin and
# repairs nothing else.
$(ECO_DRIVE_ODB): $(ECO_TIMING_ODB) flow/eco.tcl
	$(call eco_pass,5_4_eco_3.odb,5_4_eco_4,drive)

$(ECO_ODB): $(ECO_DRIVE_ODB)
	cp $(ECO_DRIVE_ODB) $(ECO_ODB)
	cp $(ECO_ODB) $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
