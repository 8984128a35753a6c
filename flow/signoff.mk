# Sign-off and the post-layout checks

SIGNOFF_STAGE = $(patsubst $(CURDIR)/%,%,$(STAGE_DIR))
CHECK_DIR = $(STAGE_DIR)/checks
export SLICE_PLAN ?= $(STAGE_DIR)/slice_plan.txt

OWN_CHECKS = scan-sim xprop measure-slow measure-fast slices liberty-slow liberty-fast

.PHONY: signoff signoff-checks bad-inputs extra-drc

# Run one step and keep its verdict, so that every step runs
define step
	@echo "== $(1)"
	@if $(2); then echo "PASS $(1)" > $(CHECK_DIR)/$(1); \
	  else echo "FAIL $(1), exit status $$?" > $(CHECK_DIR)/$(1); fi
endef

# Print a line a step and fail on any step that failed or did not run
define summary
	@echo "== summary"
	@failed=0; \
	for name in $(1); do \
	  if [ -f $(CHECK_DIR)/$$name ]; then cat $(CHECK_DIR)/$$name; else echo "FAIL $$name, did not run"; fi; \
	  grep -qs '^PASS' $(CHECK_DIR)/$$name || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "$$failed of $(words $(1)) steps failed"; exit 1; fi; \
	echo "all $(words $(1)) steps passed"
endef

# Run the project's own checks on the final database
define own_checks
	$(call step,scan-sim,tests/scan/run.sh $(STAGE_DIR)/8_final.odb)
	$(call step,xprop,tests/xprop/run.sh $(STAGE_DIR)/8_final.v)
	$(call step,measure-slow,VIEW_CORNER=slow $(OPENROAD) -log $(STAGE_DIR)/measure_slow.log $(SCRIPTS)/measure.tcl)
	$(call step,measure-fast,VIEW_CORNER=fast $(OPENROAD) -log $(STAGE_DIR)/measure_fast.log $(SCRIPTS)/measure.tcl)
	$(call step,slices,CHECK_DB=$(STAGE_DIR)/8_final.odb $(OPENROAD) -log $(STAGE_DIR)/check_slices.log \
	  $(SCRIPTS)/check_slices.tcl)
	$(call step,liberty-slow,VIEW_CORNER=slow $(OPENROAD) -log $(STAGE_DIR)/check_liberty_slow.log $(SCRIPTS)/check_liberty.tcl)
	$(call step,liberty-fast,VIEW_CORNER=fast $(OPENROAD) -log $(STAGE_DIR)/check_liberty_fast.log $(SCRIPTS)/check_liberty.tcl)
endef

# Sign off the final layout
# The stage folder is passed to the command, so that it judges the same
# database as the checks that follow.
signoff: final views
	@rm -rf $(CHECK_DIR)
	@mkdir -p $(CHECK_DIR)
	$(call step,signoff,signoff run signoff/penwortham_pid.toml -j $(NUM_CORES) -D stage=$(SIGNOFF_STAGE) --out build/signoff/penwortham_pid)
	$(own_checks)
	$(call summary,signoff $(OWN_CHECKS))

# Own checks alone, on a final database that already exists
signoff-checks:
	@rm -rf $(CHECK_DIR)
	@mkdir -p $(CHECK_DIR)
	$(own_checks)
	$(call summary,$(OWN_CHECKS))

# Each own check on a bad input that it must reject
bad-inputs:
	tests/layout/run.sh $(STAGE_DIR)

# The kit's extra DRC rules on the final layout
# Sign-off leaves them out above 10,000 cells, as a release does, and they took
# 78 minutes at 6 jobs on release 1.0. A copy of the configuration with them on is written
# into the stage folder, under the design's name, and only drc runs.
EXTRA_DRC_DIR = $(STAGE_DIR)/extra_drc
extra-drc: final
	@mkdir -p $(EXTRA_DRC_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/penwortham_pid.toml > $(EXTRA_DRC_DIR)/penwortham_pid.toml
	grep -q '^extra_rules = true$$' $(EXTRA_DRC_DIR)/penwortham_pid.toml
	signoff run $(EXTRA_DRC_DIR)/penwortham_pid.toml -j $(NUM_CORES) -D stage=$(SIGNOFF_STAGE) --only drc \
	  --out build/signoff_extra_drc/penwortham_pid
