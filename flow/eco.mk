ECO_ODB = $(FLOW_RESULTS)/5_4_eco.odb

.PHONY: eco

# Electrical repair and the last antennas on the routed database, between the route stage and
# the finish stage. The stage reads the detailed route and its result stands in for the route
# stage's 5_route.odb, so that a rerun of the route stage redoes it and the finish stage reads
# it unchanged.
eco: route
	$(MAKE) -f flow/flow.mk $(ECO_ODB)

$(ECO_ODB): $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_1_grt.sdc flow/eco.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_EXTRACT=1 > /dev/null
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null || \
		{ grep '^eco' $(FLOW_LOGS)/5_4_eco.log; exit 1; }
	grep '^eco' $(FLOW_LOGS)/5_4_eco.log
	cp $(ECO_ODB) $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
