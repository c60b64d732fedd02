# Post-route ECO stage

.PHONY: eco eco-check eco-wires

# Margins of the repairs, each stated again in the ECO's log. Setup and
# hold in ps at every corner of both modes; hold is wider at registers
# whose clock pin the ECO moved or split.
export ECO_SETUP_MARGIN ?= 10.0
export ECO_HOLD_MARGIN ?= 10.0
export ECO_HOLD_MOVED_MARGIN ?= 20.0
export ECO_HOLD_CELL ?= HB4xp67_ASAP7_75t_R
export ECO_HOLD_CELLS_PER_PATH ?= 4
export ECO_HOLD_PASSES ?= 3
export ECO_SETUP_ROUNDS ?= 6
export ECO_SETUP_PATHS ?= 200

# Drivers of pins over this slew (ps, 10% under the electrical limit of
# 320 ps) or over 95% of a pin's capacitance limit at any corner are sized
# up. The capacitance check reads the pins nearest their limits.
export ECO_SLEW_LIMIT ?= 288.0
export ECO_CAP_MARGIN ?= 5.0
export ECO_CHECK_PINS ?= 2000
export ECO_SLEW_ROUNDS ?= 12
export ELECTRICAL_SLEW_LIMIT ?= 320.0

# On a leaf with a clock pin within this margin of CLOCK_SLEW_LIMIT, a pin
# moves to a leaf buffer at least ECO_CLOCK_MOVE_GAIN um nearer whose sinks'
# mean arrival is within the window (ps) of its own and which drives fewer
# than ECO_CLOCK_LEAF_SINKS pins. Pins over the margin further than
# ECO_CLOCK_SPLIT_REACH um from their leaf buffer that can't move get a
# buffer of their own.
export ECO_CLOCK_SLEW_MARGIN ?= 2.0
export ECO_CLOCK_ARRIVAL_WINDOW ?= 10.0
export ECO_CLOCK_MOVE_GAIN ?= 10.0
export ECO_CLOCK_LEAF_SINKS ?= 34
export ECO_CLOCK_SPLIT_CELL ?= BUFx4f_ASAP7_75t_SL
export ECO_CLOCK_SPLIT_REACH ?= 20.0

# rounds of splits after the first, each on the touched leaves' global routes
export ECO_CLOCK_ROUNDS ?= 2
# Ports whose registers a clock leaf split leaves on their leaf, so that their
# arrivals keep within the port skew bar around their mean
export ECO_PORT_INPUTS ?= host_in_valid host_in_data[*] host_out_ready
export ECO_PORT_OUTPUTS ?= host_in_ready host_out_valid host_out_data[*]

# free sites kept on either side of each new or resized cell
export ECO_PAD_SITES ?= 2

# 1 keeps the wires of every net that the ECO leaves alone; 0 routes the
# whole block again
export ECO_KEEP_WIRES ?= 1

# tries of the detailed route, each after a DRT-1231 stop
ECO_ROUTE_TRIES ?= 4

eco: $(R)/9_eco.odb

# The kit's clock gate views put a condition (ENA or SE) on a CLK to GCLK
# arc. With it, OpenSTA leaves the registers behind clock gates untimed in
# scan_shift, while the sign-off reads the views without that condition and
# times them. The ECO times with copies that drop it, one line for each
# clock gate cell.
ECO_LIB_DIR := $(B)/eco/liberty
eco_view = $(if $(findstring _SEQ_,$(1)),$(ECO_LIB_DIR)/$(notdir $(1)),$(1))
ECO_SS_LIBS := $(foreach lib,$(SS_LIBS),$(call eco_view,$(lib)))
ECO_TT_LIBS := $(foreach lib,$(TT_LIBS),$(call eco_view,$(lib)))
ECO_FF_LIBS := $(foreach lib,$(FF_LIBS),$(call eco_view,$(lib)))
ECO_VIEWS = SS_LIBS="$(ECO_SS_LIBS)" TT_LIBS="$(ECO_TT_LIBS)" FF_LIBS="$(ECO_FF_LIBS)"
export ECO_SS_LIBS ECO_TT_LIBS ECO_FF_LIBS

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

ECO_SUMMARIES = $(foreach mode,scan_shift func,$(foreach corner,SS TT FF,$(B)/reports/$(1)_$(mode)_$(corner).summary))

$(B)/stamps/eco: $(R)/9_route.odb FORCE
	$(STAMP) $< flow/platform.tcl flow/eco.tcl flow/eco_checks.tcl flow/eco_extract.tcl constraints/scan_shift.sdc constraints/func.sdc \
	  $(addprefix var:,DONT_USE_PNR MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUST_LOW GRT_ADJUST_HIGH \
	  ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_MOVED_MARGIN ECO_HOLD_CELL ECO_HOLD_CELLS_PER_PATH ECO_HOLD_PASSES ECO_SETUP_ROUNDS \
	  ECO_SETUP_PATHS ECO_SLEW_LIMIT ECO_CAP_MARGIN ECO_CHECK_PINS ECO_SLEW_ROUNDS CLOCK_SLEW_LIMIT \
	  ECO_CLOCK_SLEW_MARGIN ECO_CLOCK_ARRIVAL_WINDOW ECO_CLOCK_MOVE_GAIN ECO_CLOCK_LEAF_SINKS ECO_CLOCK_SPLIT_CELL \
	  ECO_CLOCK_SPLIT_REACH ECO_CLOCK_ROUNDS ECO_PORT_INPUTS ECO_PORT_OUTPUTS ECO_PAD_SITES)

# Timing before the ECO, each mode and corner in a session of its own as in
# the sign-off, three at a time
$(B)/reports/9_route_timing.done: $(B)/eco/9_route.spef flow/eco_timing.tcl flow/eco_checks.tcl $(ECO_SS_LIBS) $(ECO_TT_LIBS) $(ECO_FF_LIBS)
	$(MAKE) --no-print-directory -j3 FLOW_THREADS=2 $(call ECO_SUMMARIES,9_route)
	touch $@

# Scan shift first, with the clock pin repair, so that its hold repair
# gives the registers whose clock pin moved their wider margin; then func,
# which places the changed cells and routes them globally.
$(R)/9_eco_shift.odb: $(B)/stamps/eco $(B)/reports/9_route_timing.done
	rm -f $(B)/reports/9_eco_rerouted_nets.txt
	ECO_MODE=scan_shift ECO_LAST=0 ECO_CLOCK_REPAIR=1 ECO_INPUT=$(R)/9_route.odb ECO_OUTPUT=$@ \
	  ECO_STATE_OUT=$(B)/eco/9_eco_state_scan_shift.tsv ECO_SPEF=$(B)/eco/9_route.spef $(ECO_VIEWS) \
	  $(OPENROAD) flow/eco.tcl $(call LOG,9_eco_scan_shift)

$(R)/9_eco_placed.odb: $(R)/9_eco_shift.odb
	ECO_MODE=func ECO_LAST=1 ECO_CLOCK_REPAIR=0 ECO_INPUT=$< ECO_OUTPUT=$@ \
	  ECO_STATE_IN=$(B)/eco/9_eco_state_scan_shift.tsv ECO_STATE_OUT=$(B)/eco/9_eco_state_func.tsv \
	  ECO_SPEF=$(B)/eco/9_route.spef $(ECO_VIEWS) $(OPENROAD) flow/eco.tcl $(call LOG,9_eco_func)

# A stop with DRT-1231 lists the net whose pin lost its access, and the
# next try removes that net's wires as well and routes again.
$(B)/stamps/eco_route: $(R)/9_eco_placed.odb FORCE
	$(STAMP) $< flow/eco_route.tcl flow/unrouted_check.tcl $(addprefix var:,ECO_KEEP_WIRES MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(R)/9_eco.odb: $(B)/stamps/eco_route
	for try in $$(seq $(ECO_ROUTE_TRIES)); do \
	  echo "eco route: try $$try"; \
	  $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(B)/logs/9_eco_route_$$try.log; \
	  if [ $${PIPESTATUS[0]} -eq 0 ]; then exit 0; fi; \
	  grep -q 'listed in .*run the stage again' $(B)/logs/9_eco_route_$$try.log || exit 1; \
	done; \
	echo "eco route: DRT-1231 after $(ECO_ROUTE_TRIES) tries"; exit 1

# Check: timing on the ECO's own extraction, one corner a session, and with
# ECO_KEEP_WIRES = 1, that every net but the touched ones keeps its wires
eco-check: $(if $(filter 1,$(ECO_KEEP_WIRES)),eco-wires) $(B)/reports/9_eco_timing.rpt

eco-wires: $(B)/reports/9_eco_wires.tsv

$(B)/reports/9_eco_wires.tsv: $(R)/9_eco.odb flow/eco_wires.py
	cat $(B)/reports/9_eco_nets.txt $(B)/reports/9_eco_scan_enable_nets.txt \
	  $(wildcard $(B)/reports/9_eco_rerouted_nets.txt) > $(B)/eco/allowed_nets.txt
	$(OPENROAD_PY) flow/eco_wires.py $(R)/9_route.odb $< --touched $(B)/eco/allowed_nets.txt \
	  --out $@.tmp $(call LOG,9_eco_wires)
	mv $@.tmp $@

# The fill stage waits for the timing table. The wire comparison is left
# to eco-check: the router's repair passes route again untouched nets near
# their violations, so it fails on a clean route (runs/eco_two_modes.rst).
ECO_CHECKS := $(B)/reports/9_eco_timing.rpt

$(B)/eco/9_eco.spef: $(R)/9_eco.odb flow/eco_extract.tcl
	mkdir -p $(@D)
	ECO_ODB=$< ECO_SPEF=$@ $(OPENROAD) flow/eco_extract.tcl $(call LOG,9_eco_extract)

# Timing of one mode at one corner of a routed database, on its own
# extraction: 9_route_MODE_CORNER before the ECO and 9_eco_MODE_CORNER after.
define eco_summary_rule
$(B)/reports/9_$(1)_%.summary: $(B)/eco/9_$(1).spef flow/eco_timing.tcl flow/eco_checks.tcl $(ECO_SS_LIBS) $(ECO_TT_LIBS) $(ECO_FF_LIBS)
	mode=$$(patsubst %_$$(lastword $$(subst _, ,$$*)),%,$$*); corner=$$(lastword $$(subst _, ,$$*)); \
	FLOW_MODE=$$$$mode ECO_CORNER=$$$$corner ECO_ODB=$(R)/9_$(1).odb ECO_SPEF=$$< ECO_REPORT=$$(basename $$@) \
	  $(ECO_VIEWS) $(OPENROAD) flow/eco_timing.tcl $$(call LOG,9_$(1)_timing_$$*)
endef
$(foreach stage,route eco,$(eval $(call eco_summary_rule,$(stage))))

# Both modes at the three corners before and after the ECO, held to the
# sign-off's limits
$(B)/reports/9_eco_timing.rpt: $(R)/9_eco.odb $(B)/reports/9_route_timing.done flow/eco_table.py
	$(MAKE) --no-print-directory -j3 FLOW_THREADS=2 $(call ECO_SUMMARIES,9_eco)
	python3 flow/eco_table.py --before $(B)/reports/9_route --after $(B)/reports/9_eco \
	  --clock-slew-limit $(CLOCK_SLEW_LIMIT) --slew-limit $(ELECTRICAL_SLEW_LIMIT) --out $@
