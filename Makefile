# Echo emulator build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

include flow/settings.mk

export FLOW_DIR := flow
B := $(FLOW_BUILD)
R := $(FLOW_RESULTS)
$(shell mkdir -p $(B)/logs $(B)/reports $(R))
STAMP = @python3 flow/stamp.py $@
OPENROAD = nice openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
OPENROAD_PY = nice openroad -python -no_splash -threads $(FLOW_THREADS)
LOG = 2>&1 | tee $(B)/logs/$(1).log; test $${PIPESTATUS[0]} -eq 0

# ---------------------------------------------------------------- flow
.PHONY: flow synth scan floorplan pdn global-place place cts flow-report flow-image route-image pins-freeze flow-ci flow-clean

flow: flow-report
synth: $(R)/1_synth.v
scan: $(R)/2_scan.odb
floorplan: $(R)/3_floorplan.odb
pdn: $(R)/4_pdn.odb
global-place: $(R)/5_global_place.odb
scan-chains: $(R)/5_scan_chains.odb
place: $(R)/6_place.odb
cts: $(R)/7_cts.odb
global-route: $(R)/8_global_route.odb
route: $(R)/final.odb
gds: $(R)/final.gds
flow-report: $(B)/reports/6_place_func.summary $(B)/reports/6_place_scan_shift.summary

# Each stage depends on a stamp of its inputs' content, so touching a file
# without changing it reruns nothing.
$(B)/stamps/synth: FORCE
	$(STAMP) $(RTL_FILES) flow/synth.tcl flow/abc_delay.script \
	  $(addprefix var:,TARGETS VT_LIST DONT_USE_CELLS SYNTH_PERIOD_PS SYNTH_BOOTH)

# Limit Yosys to the flow's threads. Without a limit it runs ABC on as many
# threads as the machine has cores.
$(R)/1_synth.v: $(B)/stamps/synth
	test -n "$(RTL_FILES)"
	TMPDIR=/tmp YOSYS_MAX_THREADS=$(FLOW_THREADS) nice yosys -c flow/synth.tcl $(call LOG,1_synth)

$(B)/stamps/scan: $(R)/1_synth.v FORCE
	$(STAMP) $< flow/scan.py $(addprefix var:,SCAN_FLOP SCAN_ENABLE SCAN_EXCLUDE_MODULES)

$(R)/2_scan.odb: $(B)/stamps/scan
	$(OPENROAD_PY) flow/scan.py $(call LOG,2_scan)

$(B)/stamps/floorplan: $(R)/2_scan.odb FORCE
	$(STAMP) $< flow/platform.tcl flow/floorplan.py flow/macros.py flow/pins.py $(FROZEN_OUTLINE) $(FROZEN_PINS) \
	  $(addprefix var:,CORE_ASPECT CORE_UTIL CORE_MARGIN KEEPOUT_FRACTION MACRO_CHANNEL MACRO_HALO TAP_DISTANCE FROZEN_PINS)

$(R)/3_floorplan.odb: $(B)/stamps/floorplan
	$(OPENROAD_PY) flow/floorplan.py $(call LOG,3_floorplan)

$(B)/stamps/pdn: $(R)/3_floorplan.odb FORCE
	$(STAMP) $< flow/platform.tcl flow/pdn.tcl

$(R)/4_pdn.odb: $(B)/stamps/pdn
	$(OPENROAD) flow/pdn.tcl $(call LOG,4_pdn)

$(B)/stamps/global_place: $(R)/4_pdn.odb FORCE
	$(STAMP) $< flow/platform.tcl flow/global_place.tcl constraints/func.sdc \
	  $(addprefix var:,PLACE_DENSITY DONT_USE_PNR)

$(R)/5_global_place.odb: $(B)/stamps/global_place
	$(OPENROAD) flow/global_place.tcl $(call LOG,5_global_place)

$(B)/stamps/scan_chains: $(R)/5_global_place.odb FORCE
	$(STAMP) $< flow/scan_chains.py design.json

$(R)/5_scan_chains.odb: $(B)/stamps/scan_chains
	$(OPENROAD_PY) flow/scan_chains.py $(call LOG,5_scan_chains)

$(B)/stamps/place: $(R)/5_scan_chains.odb FORCE
	$(STAMP) $< flow/platform.tcl flow/place.tcl constraints/func.sdc \
	  $(addprefix var:,DONT_USE_PNR SETUP_MARGIN HOLD_MARGIN)

$(R)/6_place.odb: $(B)/stamps/place
	$(OPENROAD) flow/place.tcl $(call LOG,6_place)

$(B)/stamps/cts: $(R)/6_place.odb FORCE
	$(STAMP) $< flow/platform.tcl flow/cts.tcl flow/clock_schedule.tsv constraints/func.sdc \
	  $(addprefix var:,DONT_USE_PNR CTS_SETUP_MARGIN CTS_HOLD_MARGIN)

$(R)/7_cts_func.odb: $(B)/stamps/cts
	$(OPENROAD) flow/cts.tcl $(call LOG,7_cts)

# hold in scan shift, in a session of its own
$(B)/stamps/shift_hold: $(R)/7_cts_func.odb FORCE
	$(STAMP) $< flow/platform.tcl flow/shift_hold.tcl flow/clock_slew.tcl constraints/scan_shift.sdc constraints/func.sdc \
	  $(addprefix var:,DONT_USE_PNR SHIFT_HOLD_MARGIN SCAN_IN_HOLD_MARGIN CLOCK_SLEW_LIMIT)

$(R)/7_cts.odb: $(B)/stamps/shift_hold
	$(OPENROAD) flow/shift_hold.tcl $(call LOG,7_shift_hold)
	$(OPENROAD) flow/clock_slew.tcl $(call LOG,7_clock_slew)

$(B)/stamps/global_route: $(R)/7_cts.odb FORCE
	$(STAMP) $< flow/platform.tcl flow/global_route.tcl constraints/func.sdc \
	  $(addprefix var:,DONT_USE_PNR MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUST_LOW GRT_ADJUST_HIGH GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_SLEW_MARGIN)

$(R)/8_global_route.odb: $(B)/stamps/global_route
	$(OPENROAD) flow/global_route.tcl $(call LOG,8_global_route)

$(B)/stamps/route: $(R)/8_global_route.odb FORCE
	$(STAMP) $< flow/platform.tcl flow/detail_route.tcl $(addprefix var:,MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(R)/9_route.odb: $(B)/stamps/route
	$(OPENROAD) flow/detail_route.tcl $(call LOG,9_route)

# The post-route ECO writes 9_eco.odb from 9_route.odb.
include flow/eco.mk

$(B)/stamps/fill: $(R)/9_eco.odb FORCE | $(ECO_CHECKS)
	$(STAMP) $< flow/fill.tcl $(addprefix var:,FILL_CELLS)

$(R)/final.odb: $(B)/stamps/fill
	$(OPENROAD) flow/fill.tcl $(call LOG,10_fill)

# GDS: the cells' layouts merged under the routed DEF; the memory macros
# have abstracts only, so their cells stay empty
$(R)/final.gds: $(R)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(B)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(R)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(R)/final.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(B)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py $(call LOG,10_gds)

# timing in each mode at both corners
$(B)/reports/6_place_%.summary: $(R)/6_place.odb flow/report.tcl flow/platform.tcl constraints/%.sdc
	FLOW_MODE=$* FLOW_STAGE=6_place $(OPENROAD) flow/report.tcl $(call LOG,6_report_$*)

flow-image: $(R)/6_place.odb flow/image.tcl flow/image.py
	FLOW_STAGE=6_place FLOW_IMAGE=runs/placement.png $(OPENROAD) flow/image.tcl $(call LOG,6_image)

# The pin table from the final database of a release (RUN names it)
pins-freeze:
	test -n "$(RUN)" || { echo 'name the run: make pins-freeze RUN=NAME'; exit 1; }
	$(OPENROAD_PY) flow/freeze_pins.py $(R)/final.odb checks/pins.tsv --run $(RUN)

# The routed picture from the final DEF: macros, keep-out, cells and the clock
# trees, without the supply grid (ROUTE_IMAGE names the file)
ROUTE_IMAGE ?= runs/routed.png
ROUTE_IMAGE_WIDTH ?= 800
ROUTE_IMAGE_CLOCKS ?= clk_core clk_cap clk_play
route-image: $(R)/final.gds flow/route_image.py
	klayout -zz -rd def_path=$(R)/final.def -rd image_path=$(ROUTE_IMAGE) -rd image_width=$(ROUTE_IMAGE_WIDTH) \
	  -rd clock_ports="$(ROUTE_IMAGE_CLOCKS)" -r flow/route_image.py

# CI: through global placement, then the constraint, macro, supply and
# floorplan checks. They run beside the early sign-off run, so their sessions
# take fewer threads than the flow's.
CI_CHECK_THREADS ?= 4
CI_OPENROAD = nice openroad -no_init -no_splash -exit -threads $(CI_CHECK_THREADS)
flow-ci: $(R)/5_scan_chains.odb
	FLOW_MODE=func $(CI_OPENROAD) flow/ci_checks.tcl $(call LOG,ci_func)
	FLOW_MODE=scan_shift $(CI_OPENROAD) flow/ci_checks.tcl $(call LOG,ci_scan_shift)
	nice openroad -python -no_splash -threads $(CI_CHECK_THREADS) flow/check_floorplan.py $(R)/5_scan_chains.odb \
	  $(call LOG,check_floorplan)

flow-clean:
	rm -rf $(B)

# ---------------------------------------------------------------- model, bench, CI
.PHONY: cases cases-check bench internal-bench crossing-bench early ci signoff scan-sim

SIGNOFF_CONFIG := signoff/echo_emulator.toml

cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# The bench with its internal checks (INTERNAL_CHECKS), on the RTL alone. The sign-off also builds the bench
# on netlists and on a flattened mutant design, which keep none of the design's internal names, so the checks
# are left out there. INTERNAL_RTL can name other RTL files, for example a changed copy of one module.
INTERNAL_BENCH ?= build/internal_bench
INTERNAL_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
INTERNAL_TESTS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
INTERNAL_SEED ?= 1
INTERNAL_RESET ?= 2
BENCH_JOBS ?= 3
BENCH_VERILATOR = verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -Itb
BENCH_PASSED = [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\| ERROR ' $$log

internal-bench:
	test -n "$(INTERNAL_RTL)" && test -n "$(INTERNAL_TESTS)"
	@echo "internal-bench: building the bench with INTERNAL_CHECKS in $(INTERNAL_BENCH)"
	rm -rf $(INTERNAL_BENCH)
	mkdir -p $(INTERNAL_BENCH)
	$(BENCH_VERILATOR) -DINTERNAL_CHECKS --Mdir $(INTERNAL_BENCH)/obj --top-module echo_emulator_tb -o bench \
	  macros/*.sv tb/clock_gate_cell.sv $(INTERNAL_RTL) tb/echo_tb_pkg.sv tb/port_rule_monitor.sv tb/echo_emulator_tb.sv \
	  > $(INTERNAL_BENCH)/build.log 2>&1 || { tail -20 $(INTERNAL_BENCH)/build.log; exit 1; }
	@failed=; for test in $(INTERNAL_TESTS); do \
	  log=$(INTERNAL_BENCH)/$${test#+test=}.log; \
	  timeout 120 $(INTERNAL_BENCH)/obj/bench +verilator+seed+$(INTERNAL_SEED) +verilator+rand+reset+$(INTERNAL_RESET) \
	    $$test > $$log 2>&1; status=$$?; \
	  if $(BENCH_PASSED); then \
	    echo "internal-bench: $$test passed"; \
	  else \
	    echo "internal-bench: $$test FAILED (exit $$status, log $$log)"; grep -m 3 ' ERROR ' $$log; failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "internal-bench: FAIL$$failed"; exit 1; fi; echo "internal-bench: PASS"

# The four-instance bench with tb/sync_2ff_skew.sv in place of rtl/sync_2ff.sv, once for each seed. Without
# delays every bit of a multi-bit crossing arrives at the same time, so only this build can show a value that
# a synchronizer takes half old and half new. The model draws each such bit with $urandom, seeded by the run.
CROSSING_BENCH ?= build/crossing_bench
CROSSING_RTL = $(filter-out rtl/sync_2ff.sv,$(INTERNAL_RTL)) tb/sync_2ff_skew.sv
CROSSING_TESTS ?= +test=fill_change
CROSSING_SEEDS ?= 1 2 3 4 5 6 7 8

crossing-bench:
	test -n "$(CROSSING_TESTS)" && test -n "$(CROSSING_SEEDS)"
	@echo "crossing-bench: building the four-instance bench with skewed synchronizers in $(CROSSING_BENCH)"
	rm -rf $(CROSSING_BENCH)
	mkdir -p $(CROSSING_BENCH)
	$(BENCH_VERILATOR) --Mdir $(CROSSING_BENCH)/obj --top-module echo_sync_tb -o bench \
	  macros/*.sv tb/clock_gate_cell.sv $(CROSSING_RTL) tb/echo_tb_pkg.sv tb/port_rule_monitor.sv tb/echo_sync_tb.sv \
	  > $(CROSSING_BENCH)/build.log 2>&1 || { tail -20 $(CROSSING_BENCH)/build.log; exit 1; }
	@failed=; for test in $(CROSSING_TESTS); do for seed in $(CROSSING_SEEDS); do \
	  log=$(CROSSING_BENCH)/$${test#+test=}_$$seed.log; \
	  timeout 120 $(CROSSING_BENCH)/obj/bench +verilator+seed+$$seed $$test > $$log 2>&1; status=$$?; \
	  if $(BENCH_PASSED); then \
	    echo "crossing-bench: $$test seed $$seed passed"; \
	  else \
	    echo "crossing-bench: $$test seed $$seed FAILED (exit $$status, log $$log)"; grep -m 3 ' ERROR ' $$log; \
	    failed="$$failed $$test/$$seed"; \
	  fi; \
	done; done; \
	if [ -n "$$failed" ]; then echo "crossing-bench: FAIL$$failed"; exit 1; fi; echo "crossing-bench: PASS"

early: $(R)/5_scan_chains.odb
	signoff run $(SIGNOFF_CONFIG) --early $(R)/5_scan_chains.odb --out build/signoff/early

# The bench and its internal and crossing builds run beside synthesis and the early stages of the flow, and
# the flow's checks beside the early run. Each target prints its output whole when
# it ends; build/flow/logs shows the stages as they run.
CI_JOBS ?= 3
ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target cases-check bench internal-bench crossing-bench \
	  flow-ci early

# ---------------------------------------------------------------- sign-off
# Everything from a clean checkout to GDS, then the sign-off command and the
# project's own scripts. A miss of either fails the target at the end.
scan-sim:
	python3 checks/scan_shift_sim.py $(CHECK_DB) --chains $(R)/5_scan_chains.tsv --build $(B)/checks/scan_shift_sim

# The project's own checks of the targets that signoff does not measure, on
# the final database unless CHECK_DB names another.
.PHONY: rtl-synth own-checks four-state-sim cell-mix floorplan-figures clock-figures offset-table offset-table-update

CHECK_DB ?= $(R)/final.odb
OWN_CHECKS := scan-sim four-state-sim cell-mix floorplan-figures clock-figures offset-table

four-state-sim:
	python3 checks/four_state_sim.py $(CHECK_DB) --build $(B)/checks/four_state_sim

cell-mix:
	python3 checks/cell_mix.py $(CHECK_DB)

floorplan-figures:
	python3 checks/floorplan_figures.py $(CHECK_DB)

clock-figures:
	python3 checks/clock_figures.py $(CHECK_DB) --build $(B)/checks/clock_figures --threads $(FLOW_THREADS)

offset-table:
	python3 checks/offset_table.py $(CHECK_DB) --build $(B)/checks/offset_table --threads $(FLOW_THREADS)

# rewrite doc/clock_offsets.rst from the routed database
offset-table-update:
	test -n "$(RUN)" || { echo 'name the run: make offset-table-update RUN=NAME'; exit 1; }
	python3 checks/offset_table.py $(CHECK_DB) --build $(B)/checks/offset_table --update --run $(RUN) \
	  --threads $(FLOW_THREADS)

own-checks:
	@failed=; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; echo "own-checks: PASS"

signoff: $(R)/final.gds $(R)/1_synth.odb
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/full || status=1; \
	$(MAKE) rtl-synth || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The rtl check on the synthesized netlist: it stands in for the same check on
# the final database, which loses its register pairing once the resizer has
# edited the netlist (see signoff/pending); equiv carries the proof from the
# synthesized to the final netlist.
$(R)/1_synth.odb: $(R)/1_synth.v flow/netlist_db.tcl
	$(OPENROAD) flow/netlist_db.tcl $(call LOG,1_synth_db)

rtl-synth: $(R)/1_synth.odb
	signoff run $(SIGNOFF_CONFIG) --only rtl -D netlist=synth -D final_odb=$(R)/1_synth.odb \
	  --out build/signoff/rtl_synth
include flow/handoff.mk
