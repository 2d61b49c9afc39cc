# ============================================================================
# checks.mk : landing checks, whole sign-off and the project's own checks
# ============================================================================

SIGNOFF_CONFIG := signoff/canby_minv.toml
SIGNOFF_OUT    := $(CURDIR)/build/signoff/canby_minv
OWN_OUT        := $(CURDIR)/build/own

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
	$(MAKE) signoff-command own-checks

signoff-command:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

# Each own check runs even when an earlier one fails, and the target fails
# if any did.
own-checks:
	@status=0; \
	$(PYTHON) scripts/own/scan_shift_sim.py --odb $(FLOW_OUT)/final.odb --chains $(FLOW_OUT)/scan_chains.txt || status=1; \
	$(PYTHON) scripts/own/reset_xcheck.py --netlist $(FLOW_OUT)/final.v || status=1; \
	$(PYTHON) scripts/own/clock_report.py --odb $(FLOW_OUT)/final.odb --spef $(FLOW_OUT)/final.spef || status=1; \
	$(PYTHON) scripts/own/design_targets.py --odb $(FLOW_OUT)/final.odb --netlist $(FLOW_OUT)/synth.v || status=1; \
	$(PYTHON) scripts/own/eol_timing_report.py --odb $(FLOW_OUT)/final.odb --spef $(FLOW_OUT)/final.spef || status=1; \
	exit $$status
