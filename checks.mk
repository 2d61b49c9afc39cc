# ============================================================================
# checks.mk : landing checks, whole sign-off and the project's own checks
# ============================================================================

SIGNOFF_CONFIG := signoff/canby_minv.toml

.PHONY: ci final signoff signoff-command own-checks

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci_checks.sh

# ----------------------------------------------------------------------------
# Whole block: GDS, views, the sign-off command and the own checks
# ----------------------------------------------------------------------------
final: gds views

signoff: final
	$(MAKE) -k signoff-command own-checks

signoff-command:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

# The own checks, each a target of its own, so that `make -k own-checks`
# reports every one. The four-state reset check reads the final netlist:
# Icarus cannot read three constructs of the engine's RTL (struct assignment
# patterns, a bit-select of a function result, a member of a struct array
# element).
OWN_ODB     ?= $(FLOW_OUT)/final.odb
OWN_NETLIST ?= $(FLOW_OUT)/final.v
OWN_SPEF     = $(if $(wildcard $(FLOW_OUT)/final.spef),--spef $(FLOW_OUT)/final.spef)

.PHONY: own-scan own-reset own-clock own-targets own-timing own-ports own-views own-faults

own-checks: own-scan own-reset own-clock own-targets own-timing own-ports own-views

own-scan:
	$(PYTHON) scripts/own/scan_shift_sim.py --odb $(OWN_ODB) --chains $(FLOW_OUT)/scan_chains.txt

own-reset:
	$(PYTHON) scripts/own/reset_xcheck.py --netlist $(OWN_NETLIST)

own-clock:
	$(PYTHON) scripts/own/clock_report.py --odb $(OWN_ODB) $(OWN_SPEF)

own-targets:
	$(PYTHON) scripts/own/design_targets.py --odb $(OWN_ODB) --netlist $(FLOW_OUT)/synth.v

own-timing:
	$(PYTHON) scripts/own/eol_timing_report.py --odb $(OWN_ODB) $(OWN_SPEF)

own-ports:
	$(PYTHON) scripts/own/port_check.py --views $(VIEW_OUT) --plan $(FLOW_OUT)/floorplan.odb

# Each delivered SDC, read back from the hand-off set alone, must give every
# worst port slack within 1 ps of the project SDC's on the final database.
own-views:
	$(PYTHON) scripts/own/views_read.py $(VIEW_READS)

own-faults:
	bash tests/own/run_faults.sh
