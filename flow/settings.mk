# Flow settings by stage

# design
export DESIGN_NAME    ?= echo_emulator
export TARGETS        ?= 4
export RTL_FILES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export FLOW_BUILD     ?= build/flow
export FLOW_RESULTS   ?= $(FLOW_BUILD)/results
export FLOW_THREADS   ?= 8

# kit
export PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR               := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export VT_LIST        ?= LVT RVT SLVT
VT_TAGS               := $(patsubst %VT,%,$(VT_LIST))
export CELL_LEFS      := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
cell_libs              = $(foreach vt,$(VT_TAGS),$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                           INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                           SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib, \
                           $(LIB_DIR)/asap7sc7p5t_$(group)))
export SS_LIBS        := $(call cell_libs,SS)
export FF_LIBS        := $(call cell_libs,FF)
export TT_LIBS        := $(call cell_libs,TT)

# macros, typical view only
export MACRO_NAMES    := fakeregfile_64x64 fakeram7_256x32 fakeram_256x64 fakeram7_64x256
export MACRO_LEFS     := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS     := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)

# synthesis
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped later.
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export FLOP_LIB       := $(LIB_DIR)/asap7sc7p5t_SEQ_$(word 1,$(VT_LIST))_SS_nldm_220123.lib
export TIEHI_CELL     ?= TIEHIx1_ASAP7_75t_$(word 1,$(VT_TAGS)) H
export TIELO_CELL     ?= TIELOx1_ASAP7_75t_$(word 1,$(VT_TAGS)) L
export SYNTH_PERIOD_PS ?= 888.9
export SYNTH_BOOTH    ?= 1

# scan
export SCAN_FLOP      ?= SDFH
export SCAN_ENABLE    ?= scan_en
export SCAN_EXCLUDE_MODULES ?= reset_sync

# floorplan
export CORE_ASPECT    ?= 1.6
export CORE_UTIL      ?= 0.52
export CORE_MARGIN    ?= 2.16
# die and core frozen with the RTL
export FROZEN_OUTLINE ?= checks/outline.toml
# pin positions of the last release; empty places the pins by their logic
export FROZEN_PINS    ?= checks/pins.tsv
export KEEPOUT_FRACTION ?= 0.2
export MACRO_CHANNEL  ?= 10.0
export MACRO_HALO     ?= 2.0
export PLACE_SITE     ?= asap7sc7p5t
export TAP_CELL       ?= TAPCELL_ASAP7_75t_$(word 1,$(VT_TAGS))
export TAP_DISTANCE   ?= 25
export PIN_LAYER_H    ?= M4
export PIN_LAYER_V    ?= M5

# placement
export PLACE_DENSITY  ?= 0.60
export DONT_USE_PNR   ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*
export SETUP_MARGIN   ?= 0.0
export HOLD_MARGIN    ?= 0.0

# routing
export MIN_ROUTING_LAYER ?= M2
export MAX_ROUTING_LAYER ?= M7

# clock trees and repair, margins in ps
export CTS_SETUP_MARGIN ?= 10.0
export CTS_HOLD_MARGIN ?= 10.0
# hold repair in scan shift, after the trees (flow/shift_hold.tcl)
export SHIFT_HOLD_MARGIN ?= 10.0
# The scan inputs keep more: in run pass-2 their hold at SS was 74.5 ps short
# at sign-off, where the flow had them met.
export SCAN_IN_HOLD_MARGIN ?= 40.0
# clock pin slew limit at TT, reported after the trees
export CLOCK_SLEW_LIMIT ?= 60.0

# global routing: capacity kept free on the crowded lower layers, margins in ps
export GRT_ADJUST_LOW  ?= 0.35
export GRT_ADJUST_HIGH ?= 0.20
# The margins cover what moves after the repair. In run first-pass (margins
# of 5 ps) setup went from +7.3 ps after the repair to -7.0 ps after the
# incremental route and legalization, and hold from -2.6 ps after global
# routing to -13.9 ps at FF after detailed routing (build logs of that run).
# The slew margin, in percent, keeps pins under the 0.32 ns limit at every
# corner after detailed routing.
export GRT_SETUP_MARGIN ?= 15.0
export GRT_HOLD_MARGIN ?= 15.0
export GRT_SLEW_MARGIN ?= 15

# fill and GDS
# Each threshold flavour has its own implant, so each gets its own fill. No
# decap cells: placed after routing, their metal can break spacing to wires.
export FILL_CELLS     ?= $(foreach vt,$(VT_TAGS),$(foreach cell,FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
export CELL_GDS       := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY ?= fake.*

