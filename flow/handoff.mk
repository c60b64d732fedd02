# Hand-off views for chip integration

.PHONY: handoff handoff-check handoff-clean

HANDOFF_DIR ?= $(patsubst %/,%,$(dir $(FLOW_BUILD)))/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func scan_shift
HANDOFF_RC_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
H := $(HANDOFF_DIR)
HANDOFF_DB := $(FLOW_RESULTS)/final.odb
HANDOFF_ENV = HANDOFF_DIR=$(H) HANDOFF_RC_RULES=$(HANDOFF_RC_RULES)
HANDOFF_OPENROAD = nice openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
HANDOFF_STA = nice sta -no_init -no_splash -exit -threads $(FLOW_THREADS)
HANDOFF_LOG = 2>&1 | tee $(H)/logs/$(1).log; test $${PIPESTATUS[0]} -eq 0

HANDOFF_VIEWS := $(H)/echo_emulator.gds $(H)/echo_emulator.lef $(H)/echo_emulator.v \
  $(H)/echo_emulator_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(H)/echo_emulator_$(corner).spef \
    $(H)/echo_emulator_$(corner)_late.lib $(H)/echo_emulator_$(corner)_early.lib \
    $(foreach mode,$(HANDOFF_MODES),$(H)/echo_emulator_$(mode)_$(corner).sdc))

handoff: $(H)/MANIFEST.tsv

$(H)/logs:
	mkdir -p $(H)/logs $(H)/work

# GDS as the flow streamed it
$(H)/echo_emulator.gds: $(FLOW_RESULTS)/final.gds | $(H)/logs
	cp $< $@

# abstract and both netlists, in one session
$(H)/echo_emulator.lef $(H)/echo_emulator.v $(H)/echo_emulator_physical.v &: $(HANDOFF_DB) flow/handoff.tcl | $(H)/logs
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff.tcl $(call HANDOFF_LOG,views)

# parasitics, a session each corner
$(H)/echo_emulator_%.spef: $(HANDOFF_DB) flow/handoff_spef.tcl flow/handoff_libs.tcl | $(H)/logs
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff_spef.tcl $(call HANDOFF_LOG,spef_$*)

# Integrator's constraints, a session each mode and corner, because reading
# both modes' SDC in one session has crashed OpenROAD.
define handoff_sdc_rule
$(H)/echo_emulator_$(1)_%.sdc: $(H)/echo_emulator_%.spef constraints/$(1).sdc flow/handoff_sdc.tcl \
  flow/handoff_libs.tcl
	$$(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* $$(HANDOFF_OPENROAD) flow/handoff_sdc.tcl \
	  $$(call HANDOFF_LOG,sdc_$(1)_$$*)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode))))

# Timing models in func, one corner a session: with several corners loaded,
# the fast model takes the slow corner's clock-to-output. The writer's model
# comes from the database, the ports are timed flat in a second session, and
# a third fits the late model for setup and the early model for hold to that
# timing.
$(H)/echo_emulator_%_late.lib $(H)/echo_emulator_%_early.lib: $(H)/echo_emulator_func_%.sdc \
  $(H)/echo_emulator_%.spef $(H)/echo_emulator.v flow/handoff_model.tcl flow/handoff_model_flat.tcl \
  flow/handoff_model_fit.tcl flow/handoff_ports.tcl flow/handoff_libs.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff_model.tcl $(call HANDOFF_LOG,model_$*)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(HANDOFF_STA) flow/handoff_model_flat.tcl $(call HANDOFF_LOG,model_flat_$*)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(HANDOFF_STA) flow/handoff_model_fit.tcl $(call HANDOFF_LOG,model_fit_$*)

# Read every view back, going on past a failure so that the log shows all
# of them. HANDOFF_CHECK_DIR points the checks at another copy of the views.
HANDOFF_CHECK_DIR ?= $(H)
HANDOFF_CHECK_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc:$(mode):$(corner))) \
  $(foreach corner,$(HANDOFF_CORNERS),netlist:$(corner) model:$(corner))
HANDOFF_CHECK_FILES := flow/handoff_check_physical.tcl flow/handoff_check_timing.tcl flow/handoff_ports.tcl \
  flow/handoff_check.py
define HANDOFF_CHECKS
failed=; \
$(HANDOFF_ENV) HANDOFF_CHECK=$(HANDOFF_CHECK_DIR) $(HANDOFF_OPENROAD) flow/handoff_check_physical.tcl \
  $(call HANDOFF_LOG,check_physical) || failed="$$failed physical"; \
for session in $(HANDOFF_CHECK_SESSIONS); do \
  $(HANDOFF_ENV) HANDOFF_CHECK=$(HANDOFF_CHECK_DIR) HANDOFF_CHECK_SESSION=$$session $(HANDOFF_STA) \
    flow/handoff_check_timing.tcl $(call HANDOFF_LOG,check_$${session//:/_}) || failed="$$failed $$session"; \
done; \
$(PYTHON_EXE) flow/handoff_check.py $(HANDOFF_CHECK_DIR) $(call HANDOFF_LOG,check_files) || failed="$$failed files"; \
if [ -n "$$failed" ]; then echo "handoff-check: FAIL$$failed"; exit 1; fi; \
echo "handoff-check: PASS"
endef

handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_CHECK_FILES) | $(H)/logs
	@$(HANDOFF_CHECKS)

# list the views once they have been read back
$(H)/MANIFEST.tsv: $(HANDOFF_VIEWS) $(HANDOFF_CHECK_FILES)
	@$(HANDOFF_CHECKS)
	$(PYTHON_EXE) flow/handoff_check.py $(H) --manifest $@ --database $(abspath $(HANDOFF_DB))

handoff-clean:
	rm -rf $(H)
