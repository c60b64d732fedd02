# Post-route ECO stage

.PHONY: eco eco-check eco-wires

# hold repair in scan_shift, margin in ps
export ECO_HOLD_MARGIN ?= 10.0
export ECO_HOLD_CELL ?= HB4xp67_ASAP7_75t_R
export ECO_HOLD_CELLS_PER_PATH ?= 4

eco: $(R)/9_eco.odb

# The kit's clock gate views put a condition (ENA or SE) on a CLK to GCLK
# arc. With it, OpenSTA leaves the registers behind clock gates untimed in
# scan_shift, while the sign-off reads the views without that condition and
# times them. The ECO times with copies that drop it, one line for each
# clock gate cell.
ECO_LIB_DIR := $(B)/eco/liberty
eco_view = $(if $(findstring _SEQ_,$(1)),$(ECO_LIB_DIR)/$(notdir $(1)),$(1))
ECO_SS_LIBS := $(foreach lib,$(SS_LIBS),$(call eco_view,$(lib)))
ECO_FF_LIBS := $(foreach lib,$(FF_LIBS),$(call eco_view,$(lib)))
ECO_VIEWS = SS_LIBS="$(ECO_SS_LIBS)" FF_LIBS="$(ECO_FF_LIBS)"

$(ECO_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@.tmp
	test $$(grep -c '^ *cell (ICG' $<) -gt 0
	test $$(grep -c '^ *cell (ICG' $<) -eq $$(( $$(wc -l < $<) - $$(wc -l < $@.tmp) ))
	mv $@.tmp $@

# Parasitics: the sign-off's extraction rules and cut resistances on the
# routed database, which give the sign-off's own SPEF.
$(B)/eco/9_route.spef: $(R)/9_route.odb flow/eco_extract.tcl
	mkdir -p $(@D)
	ECO_ODB=$< ECO_SPEF=$@ $(OPENROAD) flow/eco_extract.tcl $(call LOG,9_eco_extract_route)

$(B)/stamps/eco: $(R)/9_route.odb FORCE
	$(STAMP) $< flow/platform.tcl flow/eco.tcl flow/eco_extract.tcl constraints/scan_shift.sdc \
	  $(addprefix var:,DONT_USE_PNR MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUST_LOW GRT_ADJUST_HIGH \
	  ECO_HOLD_MARGIN ECO_HOLD_CELL ECO_HOLD_CELLS_PER_PATH)

$(R)/9_eco_placed.odb: $(B)/stamps/eco $(B)/eco/9_route.spef $(ECO_SS_LIBS) $(ECO_FF_LIBS)
	rm -f $(B)/reports/9_eco_rerouted_nets.txt
	ECO_SPEF=$(B)/eco/9_route.spef $(ECO_VIEWS) $(OPENROAD) flow/eco.tcl $(call LOG,9_eco)

# A stop with DRT-1231 lists the net whose pin lost its access, and the
# next make removes that net's wires as well and routes again.
$(R)/9_eco.odb: $(R)/9_eco_placed.odb flow/eco_route.tcl
	$(OPENROAD) flow/eco_route.tcl $(call LOG,9_eco_route)

# Check: every net but the touched ones keeps its wires, and timing on the
# ECO's own extraction, one corner a session
eco-check: eco-wires $(foreach mode,scan_shift func,$(foreach corner,SS FF,$(B)/reports/9_eco_$(mode)_$(corner).summary))

eco-wires: $(R)/9_eco.odb flow/eco_wires.py
	cat $(B)/reports/9_eco_nets.txt $(wildcard $(B)/reports/9_eco_rerouted_nets.txt) > $(B)/eco/allowed_nets.txt
	$(OPENROAD_PY) flow/eco_wires.py $(R)/9_route.odb $< --touched $(B)/eco/allowed_nets.txt \
	  --out $(B)/reports/9_eco_wires.tsv $(call LOG,9_eco_wires)

$(B)/eco/9_eco.spef: $(R)/9_eco.odb flow/eco_extract.tcl
	mkdir -p $(@D)
	ECO_ODB=$< ECO_SPEF=$@ $(OPENROAD) flow/eco_extract.tcl $(call LOG,9_eco_extract)

$(B)/reports/9_eco_%.summary: $(B)/eco/9_eco.spef flow/eco_timing.tcl $(ECO_SS_LIBS) $(ECO_FF_LIBS)
	mode=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*); corner=$(lastword $(subst _, ,$*)); \
	FLOW_MODE=$$mode ECO_CORNER=$$corner ECO_ODB=$(R)/9_eco.odb ECO_SPEF=$< $(ECO_VIEWS) \
	  $(OPENROAD) flow/eco_timing.tcl $(call LOG,9_eco_timing_$*)
