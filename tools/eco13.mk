# RELEASE 1.3 SPARES
# The layout stages start from the release 1.2 final database in $(ECO12_BUILD) and run in
# $(ECO13_BUILD): the spare clusters placed and tied, their tie nets routed with the released wiring
# held, and the flow's own final stage. laypnr routes the tie nets in a scratch session read from
# DEF, in which every released net is special, and the routed tie nets are spliced into the spare
# stage's DEF, which laypnr then reads back and checks. Plain openroad's router, tried first in that
# session, left shorts against the held wires that it did not report.
$(ECO13_BUILD)/spare/inputs.sha256: $(ECO12_BUILD)/final/fno_tile.def flow/spare_cells.tcl $(FLOW_COMMON) FORCE
	$(call stamp,THREADS=$(THREADS))

$(ECO13_BUILD)/spare/fno_tile.odb $(ECO13_BUILD)/spare/fno_tile.def $(ECO13_BUILD)/spare/spares.csv $(ECO13_BUILD)/spare/dont_touch.txt &: $(ECO13_BUILD)/spare/inputs.sha256
	BUILD=$(ECO13_BUILD) RELEASE_BUILD=$(ECO12_BUILD) THREADS=$(THREADS) \
	  $(LAYOUT) -exit flow/spare_cells.tcl > $(@D)/spare.log 2>&1 || { tail -20 $(@D)/spare.log; false; }
	grep -h "^spare:" $(@D)/spare.log | cut -c1-300

$(ECO13_BUILD)/eco/inputs.sha256: $(ECO13_BUILD)/spare/fno_tile.def flow/spare_route.tcl flow/spare_load.tcl \
  scripts/splice_routes.py tools/route_check.tcl $(FLOW_COMMON) FORCE
	$(call stamp,THREADS=$(THREADS))

$(ECO13_BUILD)/eco/fno_tile.odb $(ECO13_BUILD)/eco/fno_tile.def &: $(ECO13_BUILD)/eco/inputs.sha256
	BUILD=$(ECO13_BUILD) THREADS=$(THREADS) $(LAYOUT) -exit flow/spare_route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; false; }
	grep -h "^spare_route:" $(@D)/route.log | cut -c1-300
	python3 scripts/splice_routes.py $(@D)/tie_routes.def $(ECO13_BUILD)/spare/fno_tile.def $(@D)/fno_tile.def spare_
	BUILD=$(ECO13_BUILD) THREADS=$(THREADS) ROUTE_CHECK=tools/route_check.tcl $(LAYOUT) -exit flow/spare_load.tcl > $(@D)/load.log 2>&1 || { tail -20 $(@D)/load.log; false; }
	grep -h "^spare_load:" $(@D)/load.log | cut -c1-300

$(ECO13_BUILD)/final/inputs.sha256: $(ECO13_BUILD)/eco/fno_tile.def flow/finish.tcl $(FLOW_COMMON) FORCE
	$(call stamp,THREADS=$(THREADS))

$(ECO13_BUILD)/final/fno_tile.odb $(ECO13_BUILD)/final/fno_tile.def &: $(ECO13_BUILD)/final/inputs.sha256
	BUILD=$(ECO13_BUILD) THREADS=$(THREADS) $(LAYOUT) -exit flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; false; }
	grep -h "^final:" $(@D)/finish.log
