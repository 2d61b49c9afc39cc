# ============================================================================
# views.mk : hand-off views of the routed block
# ============================================================================

VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
role_SS      := slow
role_TT      := typical
role_FF      := fast

VIEW_SDCS  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/canby_minv_$(mode)_$(corner).sdc))
VIEW_FILES := $(VIEW_OUT)/canby_minv.gds $(VIEW_OUT)/canby_minv.lef $(VIEW_OUT)/canby_minv.v $(VIEW_OUT)/canby_minv_scan.txt \
              $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/canby_minv_$(corner).lib $(VIEW_OUT)/canby_minv_$(corner).spef) \
              $(VIEW_SDCS)
VIEW_READS := $(patsubst $(VIEW_OUT)/canby_minv_%.sdc,$(FLOW_OUT)/views_read_%.txt,$(VIEW_SDCS))
VIEW_TOOLS := flow/kit_views.tcl $(GRADE_OUT)/grade.inputs

views: $(VIEW_FILES) $(VIEW_READS)

$(VIEW_OUT):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics
# ----------------------------------------------------------------------------
$(VIEW_OUT)/canby_minv.gds: $(FLOW_OUT)/final.gds | $(VIEW_OUT)
	cp $< $@

$(VIEW_OUT)/canby_minv.v: $(FLOW_OUT)/final.v | $(VIEW_OUT)
	cp $< $@

# The kit has one set of extraction rules, and sign-off extracts every corner
# with it, so each corner's file holds the parasitics of final.spef.
$(VIEW_OUT)/canby_minv_%.spef: $(FLOW_OUT)/final.spef | $(VIEW_OUT)
	sed '1a // canby_minv parasitics for the $* corner, extracted from the final database with the kit rules (one set for all corners)' $< > $@

# ----------------------------------------------------------------------------
# Timing models, abstract and scan description
# ----------------------------------------------------------------------------
# One session a corner. The SS session also writes the abstract and the scan
# description.
$(VIEW_OUT)/canby_minv_SS.lib $(VIEW_OUT)/canby_minv.lef $(VIEW_OUT)/canby_minv_scan.txt &: $(FLOW_OUT)/final.odb \
        $(FLOW_OUT)/final.spef $(FLOW_OUT)/scan_chains.txt $(SDC_FILES) flow/views.tcl $(VIEW_TOOLS) | $(VIEW_OUT) $(LOG_DIR)
	VIEW_ROLE=slow VIEW_CORNER=SS VIEW_OUT=$(VIEW_OUT) $(RUN_BACKEND) -log $(LOG_DIR)/views_SS.log flow/views.tcl > /dev/null \
	    || (tail -20 $(LOG_DIR)/views_SS.log; exit 1)

$(VIEW_OUT)/canby_minv_%.lib: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.spef constraints/canby_minv_func.sdc flow/views.tcl \
        $(VIEW_TOOLS) | $(VIEW_OUT) $(LOG_DIR)
	VIEW_ROLE=$(role_$*) VIEW_CORNER=$* VIEW_OUT=$(VIEW_OUT) $(RUN_BACKEND) -log $(LOG_DIR)/views_$*.log flow/views.tcl > /dev/null \
	    || (tail -20 $(LOG_DIR)/views_$*.log; exit 1)

# ----------------------------------------------------------------------------
# Stand-alone SDCs
# ----------------------------------------------------------------------------
# Each mode and corner is resolved on the final database, then read back in a
# fresh session from the hand-off netlist and parasitics alone. Any warning
# or error while the hand-off set is read fails the view. The worst port
# slacks of both readings are written beside it for own-views.
define deliver_sdc
$(VIEW_OUT)/canby_minv_$(1)_%.sdc: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.spef constraints/canby_minv_$(1).sdc \
        flow/deliver_sdc.tcl $(VIEW_TOOLS) | $(VIEW_OUT) $(LOG_DIR)
	DELIVER_STEP=write VIEW_MODE=$(1) VIEW_ROLE=$$(role_$$*) VIEW_CORNER=$$* VIEW_OUT=$(VIEW_OUT) \
	    $(RUN_BACKEND) -log $(LOG_DIR)/deliver_$(1)_$$*.log flow/deliver_sdc.tcl > /dev/null \
	    || (tail -20 $(LOG_DIR)/deliver_$(1)_$$*.log; exit 1)

$(FLOW_OUT)/views_read_$(1)_%.txt: $(VIEW_OUT)/canby_minv_$(1)_%.sdc $(VIEW_OUT)/canby_minv.v $(VIEW_OUT)/canby_minv_%.spef \
        flow/deliver_sdc.tcl $(VIEW_TOOLS) | $(LOG_DIR)
	DELIVER_STEP=read VIEW_MODE=$(1) VIEW_ROLE=$$(role_$$*) VIEW_CORNER=$$* VIEW_OUT=$(VIEW_OUT) \
	    $(RUN_BACKEND) -log $(LOG_DIR)/deliver_read_$(1)_$$*.log flow/deliver_sdc.tcl > /dev/null \
	    || (tail -20 $(LOG_DIR)/deliver_read_$(1)_$$*.log; exit 1)
	awk '/^deliver: reading/ {inside = 1} /^deliver: constraints read/ {inside = 0; done = 1} \
	    inside && /WARNING|ERROR/ {print "views: FAIL " $$$$0; bad = 1} END {exit bad || !done}' \
	    $(LOG_DIR)/deliver_read_$(1)_$$*.log
	grep -h "^deliver: .* slack" $(LOG_DIR)/deliver_$(1)_$$*.log $(LOG_DIR)/deliver_read_$(1)_$$*.log > $$@.new
	cat $$@.new
	mv $$@.new $$@
endef

# The slack comparison is an own check (own-views), so that a miss is
# listed with the others and does not stop the hand-off set from being built.

$(foreach mode,$(VIEW_MODES),$(eval $(call deliver_sdc,$(mode))))
