# ============================================================================
# backend.mk : clock tree, routing, finish, GDS and hand-off views
# ============================================================================

# Runs repeat exactly only at a fixed thread count, so the stages after
# placement pin their own. Routing gets more threads than the rest, because
# it is most of the run and scales with them.
BACKEND_THREADS := 6
ROUTE_THREADS   := 10
ECO_THREADS     := 4
ECO_ROUTE_THREADS := 8
VIEW_OUT        := $(CURDIR)/build/views

RUN_BACKEND    = env -u COLUMNS THREADS=$(BACKEND_THREADS) $(OPENROAD) -no_init -no_splash -threads $(BACKEND_THREADS) -exit
RUN_ROUTE      = env -u COLUMNS THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit
RUN_ECO        = env -u COLUMNS THREADS=$(ECO_THREADS) $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit
RUN_ECO_ROUTE  = env -u COLUMNS THREADS=$(ECO_ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -threads $(ECO_ROUTE_THREADS) -exit
RUN_BACKEND_PY = env -u COLUMNS $(OPENROAD) -python -no_splash -threads 1
RUN_TREE_LAYERS = env -u COLUMNS THREADS=$(ECO_ROUTE_THREADS) $(OPENROAD) -python -no_splash -threads $(ECO_ROUTE_THREADS)
BACKEND_COMMON = flow/backend_common.tcl flow/kit_views.tcl $(GRADE_OUT)/grade.inputs

.PHONY: cts grt route vt eco clock_ports tree_layers finish gds views backend

backend: views

# Clock and slack summary of a stage in one mode
define backend_report
REPORT_STAGE=$(1) REPORT_MODE=$(2) $(RUN_BACKEND) -log $(LOG_DIR)/$(1)_report_$(2).log flow/backend_report.tcl > /dev/null \
    || (tail -20 $(LOG_DIR)/$(1)_report_$(2).log; exit 1)
head -13 $(FLOW_OUT)/$(1)_report_$(2).txt
endef

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
cts: $(FLOW_OUT)/cts.odb $(FLOW_OUT)/cts_report_func.txt $(FLOW_OUT)/cts_report_shift.txt

$(FLOW_OUT)/cts.inputs: $(FLOW_OUT)/place.odb FORCE
	@$(STAMP) $@ --value "$(HOLD_SETUP_MARGIN_PS) $(LEAF_SLEW_PS) $(SLEW_MARGIN_PCT) $(TRUNK_SLEW_PS)" $(FLOW_OUT)/place.odb flow/cts.tcl $(BACKEND_COMMON) $(SDC_FILES)

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.inputs | $(LOG_DIR)
	$(RUN_BACKEND) -log $(LOG_DIR)/cts.log flow/cts.tcl > /dev/null || (tail -20 $(LOG_DIR)/cts.log; exit 1)
	grep "^cts:" $(LOG_DIR)/cts.log | grep -v " on " || true

$(FLOW_OUT)/cts_report_%.txt: $(FLOW_OUT)/cts.odb flow/backend_report.tcl constraints/canby_minv_%.sdc
	$(call backend_report,cts,$*)

# Hold in the shift mode, where scan_en is timed
$(FLOW_OUT)/shift_hold.inputs: $(FLOW_OUT)/cts.odb FORCE
	@$(STAMP) $@ --value "$(HOLD_SETUP_MARGIN_PS)" $(FLOW_OUT)/cts.odb flow/shift_hold.tcl $(BACKEND_COMMON) constraints/canby_minv_shift.sdc

$(FLOW_OUT)/shift_hold.odb: $(FLOW_OUT)/shift_hold.inputs | $(LOG_DIR)
	$(RUN_BACKEND) -log $(LOG_DIR)/shift_hold.log flow/shift_hold.tcl > /dev/null || (tail -20 $(LOG_DIR)/shift_hold.log; exit 1)
	grep -A1 "^worst slack" $(LOG_DIR)/shift_hold.log | head -6

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
grt: $(FLOW_OUT)/grt.odb $(FLOW_OUT)/grt_report_func.txt $(FLOW_OUT)/grt_report_shift.txt

$(FLOW_OUT)/grt.inputs: $(FLOW_OUT)/shift_hold.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/shift_hold.odb flow/route.tcl $(BACKEND_COMMON) $(SDC_FILES)

$(FLOW_OUT)/grt.odb: $(FLOW_OUT)/grt.inputs | $(LOG_DIR)
	ROUTE_STEP=global $(RUN_ROUTE) -log $(LOG_DIR)/grt.log flow/route.tcl > /dev/null \
	    || (grep -A14 "Final congestion report" $(LOG_DIR)/grt.log; tail -20 $(LOG_DIR)/grt.log; exit 1)
	grep -A14 "Final congestion report" $(LOG_DIR)/grt.log | tail -15
	$(RUN_BACKEND_PY) flow/sample_bus_report.py $@ $(FLOW_OUT)/grt_sample_bus.txt

$(FLOW_OUT)/grt_report_%.txt: $(FLOW_OUT)/grt.odb flow/backend_report.tcl constraints/canby_minv_%.sdc
	$(call backend_report,grt,$*)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
route: $(FLOW_OUT)/route.odb $(FLOW_OUT)/route_report_func.txt $(FLOW_OUT)/route_report_shift.txt

# The north macros sit off the M4 track grid; they are moved onto it, with
# their supply vias, before detailed routing.
$(FLOW_OUT)/grt_tracks.odb: $(FLOW_OUT)/grt.odb flow/macro_tracks.py | $(LOG_DIR)
	$(RUN_BACKEND_PY) flow/macro_tracks.py $< $@ > $(LOG_DIR)/macro_tracks.log 2>&1 || (tail -20 $(LOG_DIR)/macro_tracks.log; exit 1)
	grep "^macro_tracks: [0-9]" $(LOG_DIR)/macro_tracks.log

$(FLOW_OUT)/route.inputs: $(FLOW_OUT)/grt_tracks.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/grt_tracks.odb flow/route.tcl $(BACKEND_COMMON)

$(FLOW_OUT)/route.odb: $(FLOW_OUT)/route.inputs | $(LOG_DIR)
	ROUTE_STEP=detailed $(RUN_ROUTE) -log $(LOG_DIR)/route.log flow/route.tcl > /dev/null \
	    || (tail -20 $(LOG_DIR)/route.log; exit 1)
	grep "Total wire length\|Total number of vias\|Number of violations" $(LOG_DIR)/route.log | tail -3
	$(RUN_BACKEND_PY) flow/sample_bus_report.py $@ $(FLOW_OUT)/route_sample_bus.txt

$(FLOW_OUT)/route_report_%.txt: $(FLOW_OUT)/route.odb flow/backend_report.tcl constraints/canby_minv_%.sdc
	$(call backend_report,route,$*)

# ----------------------------------------------------------------------------
# Clock ports
# ----------------------------------------------------------------------------
# A clock port whose net is over the placement repair's target gets a
# buffer at its pin, and the changed nets are routed again with the other
# wires kept (see flow/clock_ports.tcl). It reads the routed database and
# comes before the ECO stage, so that the ECO's repairs time the clocks with
# the new buffers: one on clk alone moves clk's arrival against axi_clk's.
clock_ports: $(FLOW_OUT)/clock_ports.odb

$(FLOW_OUT)/clock_ports.inputs: $(FLOW_OUT)/route.odb FORCE
	@$(STAMP) $@ --value "$(SLEW_MARGIN_PCT)" $(FLOW_OUT)/route.odb flow/clock_ports.tcl $(BACKEND_COMMON) $(SDC_FILES)

$(FLOW_OUT)/clock_ports.odb: $(FLOW_OUT)/clock_ports.inputs | $(LOG_DIR)
	PORTS_IN=$(FLOW_OUT)/route.odb PORTS_OUT=$@ $(RUN_ECO_ROUTE) -log $(LOG_DIR)/clock_ports.log flow/clock_ports.tcl > /dev/null \
	    || (tail -20 $(LOG_DIR)/clock_ports.log; exit 1)
	grep -h "^clock_ports:\|Number of violations" $(LOG_DIR)/clock_ports.log | tail -4

# ----------------------------------------------------------------------------
# Slew, setup and hold repair on the routed database (ECO)
# ----------------------------------------------------------------------------
# A round is three sessions (see flow/eco.tcl): the routed database is
# extracted in one that writes no database; the repair session reads that
# file, repairs, legalizes what changed, takes the wires off the changed
# nets and routes them globally; the route session routes the block in
# detail. The extraction and the repair run on 4 threads, the route on 8
# (trial R27a). The first round reads the routed database and takes every
# signal wire off before its detailed route; the second reads the first's
# and keeps the unchanged nets' wires, so that what it timed stays routed as
# it was (R28: the first round alone left 19 pins over the slew limit by
# sign-off, on wires that its route had laid anew; trial R29a, a second
# round with every wire taken off, left 9 by the flow). A third round, as
# the second, repairs what the second's route left (R37: 126 pins over the
# slew limit after the second round's route). ECO_ROUNDS = 1, 2 or 3.
ECO_LAST := $(word $(ECO_ROUNDS),eco eco2 eco3)
ifeq ($(ECO_LAST),)
$(error ECO_ROUNDS must be 1, 2 or 3, not "$(ECO_ROUNDS)")
endif

eco: $(FLOW_OUT)/$(ECO_LAST).odb

# One round: $(1) the input database, $(2) the round's name, $(3) whether
# the route session keeps the unchanged nets' wires. Should the router stop
# with the wires kept, the round is routed again with every wire taken off,
# and the log says so.
define eco_round
$$(FLOW_OUT)/$(2).inputs: $$(FLOW_OUT)/$(1).odb FORCE
	@$$(STAMP) $$@ --value "$$(HOLD_SETUP_MARGIN_PS) $$(ECO_SLEW_MARGIN_PCT) $$(ECO_TRUNK_TWINS) $(3)" $$(FLOW_OUT)/$(1).odb flow/eco.tcl $$(BACKEND_COMMON) $$(SDC_FILES)

$$(FLOW_OUT)/$(2)_route.spef: $$(FLOW_OUT)/$(2).inputs | $$(LOG_DIR)
	ECO_STEP=extract ECO_IN=$(1) ECO_OUT=$(2) $$(RUN_ECO) -log $$(LOG_DIR)/$(2)_extract.log flow/eco.tcl > /dev/null \
	    || (tail -20 $$(LOG_DIR)/$(2)_extract.log; exit 1)

$$(FLOW_OUT)/$(2)_grt.odb: $$(FLOW_OUT)/$(2)_route.spef | $$(LOG_DIR)
	ECO_STEP=repair ECO_IN=$(1) ECO_OUT=$(2) $$(RUN_ECO) -log $$(LOG_DIR)/$(2).log flow/eco.tcl > /dev/null \
	    || (tail -20 $$(LOG_DIR)/$(2).log; exit 1)
	grep "^eco:" $$(LOG_DIR)/$(2).log

$$(FLOW_OUT)/$(2).odb: $$(FLOW_OUT)/$(2)_grt.odb
	rm -f $$(LOG_DIR)/$(2)_route_all.log
	ECO_STEP=route ECO_IN=$(1) ECO_OUT=$(2) ECO_KEEP_WIRES=$(3) $$(RUN_ECO_ROUTE) -log $$(LOG_DIR)/$(2)_route.log flow/eco.tcl > /dev/null \
	    || ( [ $(3) = 1 ] && tail -5 $$(LOG_DIR)/$(2)_route.log \
	         && echo "eco: $(2): the route with the unchanged wires kept stopped; every signal wire is taken off and the round routed again" \
	         && ECO_STEP=route ECO_IN=$(1) ECO_OUT=$(2) ECO_KEEP_WIRES=0 $$(RUN_ECO_ROUTE) -log $$(LOG_DIR)/$(2)_route_all.log flow/eco.tcl > /dev/null ) \
	    || (tail -20 $$(LOG_DIR)/$(2)_route*.log; exit 1)
	grep -h "^eco:\|Number of violations" $$(LOG_DIR)/$(2)_route*.log | tail -4
endef

$(eval $(call eco_round,clock_ports,eco,0))
$(eval $(call eco_round,eco,eco2,1))
$(eval $(call eco_round,eco2,eco3,1))

# ----------------------------------------------------------------------------
# Clock tree nets onto their layers
# ----------------------------------------------------------------------------
# The tree nets that the detailed router took off their layers (trunks off
# M6 and M7, leaves onto M6 or M7) are routed again with the other wires
# kept and the layers they must not use barred along their paths (see
# flow/tree_layers.py). It reads the last routed database: the ECO stage's
# when ECO_STAGE is 1, else the clock-port stage's.
TREE_SOURCE := $(if $(filter 1,$(ECO_STAGE)),$(ECO_LAST),clock_ports)

tree_layers: $(FLOW_OUT)/tree_layers.odb

$(FLOW_OUT)/tree_layers.inputs: $(FLOW_OUT)/$(TREE_SOURCE).odb FORCE
	@$(STAMP) $@ --value "$(TREE_SOURCE)" $(FLOW_OUT)/$(TREE_SOURCE).odb flow/tree_layers.py $(BACKEND_COMMON)

# The Python bindings print a line for every box object that they free; the
# log keeps the rest.
$(FLOW_OUT)/tree_layers.odb: $(FLOW_OUT)/tree_layers.inputs | $(LOG_DIR)
	$(RUN_TREE_LAYERS) flow/tree_layers.py $(FLOW_OUT)/$(TREE_SOURCE).odb $@ $(FLOW_OUT)/tree_layers.txt \
	    > $(LOG_DIR)/tree_layers.raw 2>&1; status=$$?; \
	    grep -v "^swig/python detected a memory leak" $(LOG_DIR)/tree_layers.raw > $(LOG_DIR)/tree_layers.log; \
	    rm -f $(LOG_DIR)/tree_layers.raw; \
	    [ $$status -eq 0 ] || (tail -20 $(LOG_DIR)/tree_layers.log; rm -f $@; exit 1)
	grep "^tree_layers: \(before\|round\|kept\)\|Number of violations" $(LOG_DIR)/tree_layers.log | tail -8

# ----------------------------------------------------------------------------
# Threshold swap on the repaired or routed database
# ----------------------------------------------------------------------------
# Cells on the last setup misses and the drivers of slew misses take their
# SLVT twin, which has the same outline and pins, so no wire moves (see
# flow/vt_swap.tcl). The func session chooses the swaps, the shift session
# makes them and swaps back what would break hold there.
vt: $(FLOW_OUT)/vt.odb

VT_SOURCE := tree_layers
export VT_SOURCE

$(FLOW_OUT)/vt.inputs: $(FLOW_OUT)/$(VT_SOURCE).odb FORCE
	@$(STAMP) $@ --value "$(VT_SETUP_TARGET_PS) $(VT_HOLD_FLOOR_PS) $(VT_PORT_LATE_PS) $(VT_SOURCE)" $(FLOW_OUT)/$(VT_SOURCE).odb flow/vt_swap.tcl $(BACKEND_COMMON) $(SDC_FILES)

$(FLOW_OUT)/vt_swap_func.txt: $(FLOW_OUT)/vt.inputs | $(LOG_DIR)
	VT_STEP=func $(RUN_BACKEND) -log $(LOG_DIR)/vt_func.log flow/vt_swap.tcl > /dev/null || (tail -20 $(LOG_DIR)/vt_func.log; exit 1)
	grep "^vt:" $(LOG_DIR)/vt_func.log

$(FLOW_OUT)/vt.odb: $(FLOW_OUT)/vt_swap_func.txt
	VT_STEP=shift $(RUN_BACKEND) -log $(LOG_DIR)/vt_shift.log flow/vt_swap.tcl > /dev/null || (tail -20 $(LOG_DIR)/vt_shift.log; exit 1)
	grep "^vt:" $(LOG_DIR)/vt_shift.log

# ----------------------------------------------------------------------------
# Fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------
finish: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final_report_func.txt $(FLOW_OUT)/final_report_shift.txt

# The chain after detailed route: ECO repair, threshold swap, finish.
$(FLOW_OUT)/final.inputs: $(FLOW_OUT)/vt.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/vt.odb flow/finish.tcl $(BACKEND_COMMON)

$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v $(FLOW_OUT)/final.spef &: $(FLOW_OUT)/final.inputs | $(LOG_DIR)
	$(RUN_BACKEND) -log $(LOG_DIR)/finish.log flow/finish.tcl > /dev/null || (tail -20 $(LOG_DIR)/finish.log; exit 1)

$(FLOW_OUT)/final_report_%.txt: $(FLOW_OUT)/final.odb flow/backend_report.tcl constraints/canby_minv_%.sdc
	$(call backend_report,final,$*)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
gds: $(FLOW_OUT)/final.gds

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $< $@ canby_minv > $(LOG_DIR)/gds.log 2>&1 || (tail -20 $(LOG_DIR)/gds.log; exit 1)
	tail -1 $(LOG_DIR)/gds.log

include flow/views.mk
