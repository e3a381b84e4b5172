# ==============================================================================
# Makefile  Implementation flow and checks of the bsu block
# ==============================================================================

DESIGN   ?= design.json
BUILD    ?= build/bsu
PYTHON   ?= python3
PYTHON_EXE ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad -exit -no_init
SIGNOFF  ?= signoff
THREADS  := $(shell sed -n "s/^set threads *//p" flow/settings.tcl)

export BUILD

SRAM     := sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS    := $(BUILD)/views/$(SRAM).lef $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
SDC      := constraints/bsu_func.sdc constraints/bsu_shift.sdc constraints/bsu_common.sdc
# The flow's stages read the func constraints (which source the common ones);
# the shift constraints are read by sign-off, the clock report and the hand-off.
FLOW_SDC := constraints/bsu_func.sdc constraints/bsu_common.sdc
SETTINGS := flow/settings.tcl
RTL       = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
STAMP    := sh scripts/flow_stamp.sh

# Runs a stage with its log, and shows the log's end when it fails
run = $(1) > $(BUILD)/$(2).log 2>&1 || { tail -n 40 $(BUILD)/$(2).log; exit 1; }

.PHONY: all synth floorplan pdn place flow-ci check-floorplan check-floorplan-fails flow-ci-fails early clean-flow FORCE
.PHONY: check-density check-density-fails
.PHONY: cases cases-check model-check bench mutants coverage coverage-fails xcheck xcheck-fails trace-compare trace-compare-fails
.PHONY: reset-ports reset-ports-fails
.PHONY: scan-shift scan-shift-fails ci picture picture-routed
.DELETE_ON_ERROR:

all: place

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
place:     $(BUILD)/place.odb

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their dates:
# each stamp is rewritten only when the hashes it records differ.

$(BUILD)/design.tcl: $(DESIGN) scripts/flow_design.py
	$(PYTHON) scripts/flow_design.py $(DESIGN) $@

$(VIEWS) &: scripts/flow_views.sh
	sh scripts/flow_views.sh $(BUILD)/views

$(BUILD)/synth.inputs: $(SETTINGS) flow/synth.tcl flow/abc.script $(BUILD)/design.tcl $(VIEWS) $(RTL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) LIST_DEPTH=$(LIST_DEPTH)

$(BUILD)/floorplan.inputs: $(SETTINGS) flow/floorplan.tcl $(FLOW_SDC) $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/pdn.inputs: $(SETTINGS) flow/pdn.tcl $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/place.inputs: $(SETTINGS) flow/session.tcl flow/place.tcl flow/scan_stitch.tcl $(FLOW_SDC) $(BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call run,$(YOSYS) -c flow/synth.tcl,synth)
	@grep -E "cells$$|Chip area" $(BUILD)/synth_cells.rpt

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)
	@grep "^floorplan:" $(BUILD)/floorplan.log

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(call run,$(OPENROAD) flow/place.tcl,place)
	@grep "^place:" $(BUILD)/place.log

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Constraints, macros and supplies of the placed design, then its floorplan
flow-ci: place
	$(call run,MODE=func $(OPENROAD) scripts/flow_ci.tcl,flow_ci_func)
	$(call run,MODE=shift $(OPENROAD) scripts/flow_ci.tcl,flow_ci_shift)
	@grep -h "^flow-ci:" $(BUILD)/flow_ci_func.log $(BUILD)/flow_ci_shift.log
	@LC_ALL=C comm -12 $(BUILD)/flow_ci_unconstrained_func.txt $(BUILD)/flow_ci_unconstrained_shift.txt > $(BUILD)/flow_ci_unconstrained.txt
	@if [ -s $(BUILD)/flow_ci_unconstrained.txt ]; then \
	    echo "flow-ci: FAIL endpoints unconstrained in every mode:"; head $(BUILD)/flow_ci_unconstrained.txt; exit 1; fi
	$(MAKE) check-floorplan

check-floorplan: $(BUILD)/place.odb
	START=$(BUILD)/floorplan.odb PLACED=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Placement density around the engine and the ring node
check-density: $(BUILD)/place.odb
	PLACED=$(BUILD)/place.odb $(OPENROAD) scripts/check_density.tcl

# The check must reject a limit below the measured density
check-density-fails: $(BUILD)/place.odb
	! PLACED=$(BUILD)/place.odb MAX_DENSITY=0.05 \
	    $(OPENROAD) scripts/check_density.tcl > $(BUILD)/check_density_bad.log 2>&1
	grep -q "^FAIL density_u_halo_engine" $(BUILD)/check_density_bad.log
	grep -q "^FAIL density_u_ring_node" $(BUILD)/check_density_bad.log
	@echo "check_density rejects a limit below the measured density"

# The check must reject a floorplan that breaks its targets
check-floorplan-fails: $(VIEWS)
	! START=tests/cases/floorplan_bad.def PLACED=tests/cases/floorplan_bad.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1
	grep -q "^FAIL macro_orientation" $(BUILD)/check_floorplan_bad.log
	grep -q "^FAIL pin_side" $(BUILD)/check_floorplan_bad.log
	@echo "check_floorplan rejects the bad case"

# The flow check must reject a name that matches nothing, an unclocked
# register, an illegal macro and a floating supply pin
flow-ci-fails: $(BUILD)/place.odb
	! MODE=func SDC=tests/cases/flow_ci_unmatched.sdc DAMAGE=tests/cases/flow_ci_damage.tcl \
	    $(OPENROAD) scripts/flow_ci.tcl > $(BUILD)/flow_ci_bad.log 2>&1
	grep -q "^flow-ci: FAIL .*matches nothing" $(BUILD)/flow_ci_bad.log
	grep -q "^flow-ci: FAIL check_setup" $(BUILD)/flow_ci_bad.log
	grep -q "^flow-ci: FAIL macro .* off the manufacturing grid" $(BUILD)/flow_ci_bad.log
	grep -q "^flow-ci: FAIL macros .* overlap" $(BUILD)/flow_ci_bad.log
	grep -q "^flow-ci: FAIL .* supply pins are on no net" $(BUILD)/flow_ci_bad.log
	@echo "flow_ci rejects the damaged layout"

early: $(BUILD)/place.odb
	$(SIGNOFF) run signoff/bsu.toml --early $(BUILD)/place.odb -j $(THREADS)

clean-flow:
	rm -rf $(BUILD)

# Layout picture, cells in grey and registers coloured by unit
$(BUILD)/%.png: $(BUILD)/%.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	DB=$< OUT=$(BUILD)/$*.boxes $(OPENROAD) scripts/layout_boxes.tcl > $(BUILD)/$*_picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/$*.boxes $@

picture: $(BUILD)/place.png

# Picture of the routed block from its GDS
$(BUILD)/route.png: $(BUILD)/final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py $< $@

picture-routed: $(BUILD)/route.png

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------

.PHONY: cts groute droute eco finish clock-report clock-report-fails flow-timing

cts:    $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
droute: $(BUILD)/route.odb
eco:    $(BUILD)/eco.odb
finish: $(BUILD)/final.gds

$(BUILD)/cts.inputs: $(SETTINGS) flow/session.tcl flow/cts.tcl flow/clock_leaves.tcl flow/clock_window.tcl flow/clock_macros.tcl $(FLOW_SDC) $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/groute.inputs: $(SETTINGS) flow/session.tcl flow/groute.tcl $(FLOW_SDC) $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/route.inputs: $(SETTINGS) flow/session.tcl flow/droute.tcl $(FLOW_SDC) $(BUILD)/groute.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/eco.inputs: $(SETTINGS) flow/session.tcl flow/extract.tcl flow/eco.tcl flow/repeater_chains.tcl flow/eco_slew.tcl $(FLOW_SDC) $(BUILD)/route.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/final.inputs: $(SETTINGS) flow/session.tcl flow/finish.tcl flow/gds.py $(FLOW_SDC) $(VIEWS) $(BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call run,$(OPENROAD) flow/cts.tcl,cts)
	@grep "^cts:" $(BUILD)/cts.log

# Global routing stops on any overflow that is left
$(BUILD)/groute.odb: $(BUILD)/groute.inputs
	$(call run,$(OPENROAD) flow/groute.tcl,groute)
	@grep "^groute:" $(BUILD)/groute.log

$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(call run,$(OPENROAD) flow/droute.tcl,droute)
	@grep "^droute:" $(BUILD)/droute.log

# Parasitics of a routed database, one session a corner, as sign-off
# extracts them
extract = $(call run,DATABASE=$(BUILD)/$(1).odb CORNER=$(2) SPEF=$(BUILD)/$(1)_$(2).spef $(OPENROAD) flow/extract.tcl,extract_$(1)_$(2))

# The last setup, hold and electrical misses are repaired on extracted
# parasitics, and the antenna rounds follow the routing. The slew misses
# that the rounds leave are then repaired on the block's own extraction, and
# a block that this repair writes is extracted again. A second pass takes
# the few nets whose new repeaters were sized without parasitics: in trial
# T26 one pass took F11's 94 pins over the limit at ss to 8.
$(BUILD)/eco.odb $(BUILD)/eco_slow.spef $(BUILD)/eco_fast.spef &: $(BUILD)/eco.inputs
	$(call extract,route,slow)
	$(call extract,route,fast)
	$(call run,$(OPENROAD) flow/eco.tcl,eco)
	@grep "^eco:" $(BUILD)/eco.log
	$(call extract,eco,slow)
	$(call extract,eco,fast)
	@for pass in 1 2; do \
	    $(call run,$(OPENROAD) flow/eco_slew.tcl,eco_slew_$$pass); \
	    grep "^eco_slew:" $(BUILD)/eco_slew_$$pass.log; \
	    grep -q "^eco_slew: block written" $(BUILD)/eco_slew_$$pass.log || break; \
	    $(call extract,eco,slow); $(call extract,eco,fast); \
	done

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds &: $(BUILD)/final.inputs
	$(call run,$(OPENROAD) flow/finish.tcl,finish)
	@grep "^final:" $(BUILD)/finish.log
	$(call run,$(PYTHON_EXE) flow/gds.py,gds)
	@grep "^gds:" $(BUILD)/gds.log

# The flow's own extracted slack in both modes, beside sign-off's
flow-timing: $(BUILD)/eco.odb
	$(call run,DATABASE=$(BUILD)/eco.odb SPEF_PREFIX=$(BUILD)/eco $(OPENROAD) scripts/flow_timing.tcl,flow_timing)
	@sed -n '/^mode/,$$p' $(BUILD)/flow_timing.log

clock-report: $(BUILD)/final.odb
	$(call run,DATABASE=$(BUILD)/final.odb $(OPENROAD) scripts/clock_report.tcl,clock_report)
	@sed -n '/^Clock latency/,$$p' $(BUILD)/clock_report.log

# The clock report must reject a database without a clock tree
clock-report-fails: $(BUILD)/place.odb
	! DATABASE=$(BUILD)/place.odb $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/clock_report_bad.log 2>&1
	grep -q "^clock_report: FAIL no clock tree" $(BUILD)/clock_report_bad.log
	@echo "clock_report rejects the placed database"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

.PHONY: handoff

HANDOFF              := $(BUILD)/handoff
HANDOFF_CORNERS      := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
PLACEMENT_PARASITICS ?= 0

handoff: $(HANDOFF)/bsu.lef $(HANDOFF)/bsu.v $(SDC:constraints/%=$(HANDOFF)/%) \
         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/bsu_$(corner).lib $(HANDOFF)/bsu_$(corner).spef)

$(BUILD)/handoff.inputs: $(SETTINGS) flow/handoff.tcl $(SDC) $(VIEWS) $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) PLACEMENT_PARASITICS=$(PLACEMENT_PARASITICS)

$(HANDOFF)/bsu.lef: $(BUILD)/handoff.inputs
	$(call run,VIEW=abstract $(OPENROAD) flow/handoff.tcl,handoff_abstract)
	@grep "^handoff:" $(BUILD)/handoff_abstract.log

# Each corner's model comes from an OpenROAD session of its own. With several
# corners loaded, write_timing_model gives the fast model the slow corner's
# clock-to-output, which hides hold misses at the top.
$(HANDOFF)/bsu_%.lib $(HANDOFF)/bsu_%.spef: $(BUILD)/handoff.inputs
	$(call run,VIEW=$* PLACEMENT_PARASITICS=$(PLACEMENT_PARASITICS) $(OPENROAD) flow/handoff.tcl,handoff_$*)
	@grep "^handoff:" $(BUILD)/handoff_$*.log

$(HANDOFF)/bsu.v: $(BUILD)/final.v
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

# ------------------------------------------------------------------------------
# Reference model and cases
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed cases must be what the generator makes of the committed model
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases > build/cases/gen.log
	for name in $$(ls build/cases | grep -v gen.log); do \
	    diff -r -q tests/cases/$$name build/cases/$$name || exit 1; done
	@echo "cases-check: tests/cases matches the generator"

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/bsu_model.py check $(filter-out %.def %.tcl %.sdc,$(wildcard tests/cases/*))

# ------------------------------------------------------------------------------
# Testbench, mutants and own checks
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/bsu.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/bsu.toml --only mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run signoff/bsu.toml --only coverage -j $(THREADS) --out build/signoff/coverage

# The check must reject bars of 100%, since two lines and four branches are
# never reached
coverage-fails:
	@mkdir -p build/signoff
	{ cat signoff/bsu.toml; printf '\n[limits]\nlines_percent    = 100\nbranches_percent = 100\n'; } \
	    > build/signoff/coverage_bad.toml
	! $(SIGNOFF) run build/signoff/coverage_bad.toml --only coverage -j $(THREADS) \
	    --out build/signoff/coverage_bad > build/signoff/coverage_bad.log 2>&1
	grep -q "^ *fail lines:" build/signoff/coverage_bad.log
	grep -q "^ *fail branches:" build/signoff/coverage_bad.log
	grep -q "^SIGNOFF FAIL" build/signoff/coverage_bad.log
	@echo "coverage rejects the bars of 100%"

xcheck:
	bash scripts/xcheck.sh

# The check must reject a control register without its reset
xcheck-fails:
	bash scripts/xcheck.sh --fault tests/faults/xcheck_pc_valid_no_reset.patch

# Every port, cycle for cycle, against the RTL before any timing work
TRACE_REV ?= 41dbf201f6783191aa8651e5fa2235dc7570ff10

trace-compare:
	bash scripts/trace_compare.sh $(TRACE_REV)

# The comparison must catch a deliberate one-line bug
trace-compare-fails:
	bash scripts/trace_compare.sh --fault tests/faults/trace_pk_ready_late.patch

# Port registers at the edges at which each reset acts, on the RTL with
# LIST_DEPTH 64 and 128
reset-ports:
	bash scripts/reset_ports.sh

# The check must reject the two-stage scheme, in which the port registers and
# the logic behind them take the reset at the same edge (exit status 1, not a
# failure to run)
reset-ports-fails:
	@mkdir -p build
	status=0; bash scripts/reset_ports.sh --fault tests/faults/reset_ports_late.patch \
	    > build/reset_ports_fault.log 2>&1 || status=$$?; [ $$status -eq 1 ]
	grep -q "^reset_ports: MISS pk_ready high in the cycle before a clk edge at which ingest takes the reset" build/reset_ports_fault.log
	grep -q "^reset_ports: MISS pc_valid high" build/reset_ports_fault.log
	grep -q "^reset_ports: MISS ring_out_valid high" build/reset_ports_fault.log
	grep -q "^RESET PORTS FAIL" build/reset_ports_fault.log
	@echo "reset_ports rejects the two-stage scheme"

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

$(BUILD)/place.v: $(BUILD)/place.odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(BUILD)/netlist.tcl
	$(call run,$(OPENROAD) $(BUILD)/netlist.tcl,netlist)

# Every chain of the placed netlist shifts a sequence intact in Icarus
scan-shift: $(BUILD)/place.v
	bash scripts/scan_shift.sh $(BUILD)/place.v

# The check must reject a chain with a scan input tied low, a chain cut short
# and a chain that ends on a synchronizer first stage
scan-shift-fails: $(BUILD)/place.v
	! bash scripts/scan_shift.sh --fault tie $(BUILD)/place.v > $(BUILD)/scan_fault_tie.log 2>&1
	grep -q "^scan: chain 3 FAIL" $(BUILD)/scan_fault_tie.log
	grep -q "^SCAN SHIFT FAIL" $(BUILD)/scan_fault_tie.log
	! bash scripts/scan_shift.sh --fault swap $(BUILD)/place.v > $(BUILD)/scan_fault_swap.log 2>&1
	grep -q "^scan: chains 0 to 6 differ" $(BUILD)/scan_fault_swap.log
	grep -q "^SCAN SHIFT FAIL" $(BUILD)/scan_fault_swap.log
	! bash scripts/scan_shift.sh --fault end $(BUILD)/place.v > $(BUILD)/scan_fault_end.log 2>&1
	grep -q "^scan: chain [0-7] ends on the synchronizer first stage " $(BUILD)/scan_fault_end.log
	grep -q "^SCAN SHIFT FAIL" $(BUILD)/scan_fault_end.log
	@echo "scan_shift rejects the broken chains"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff signoff-run power-sources scan-shift-final check-density-routed

# The configuration names the files of build/bsu, so sign-off runs there only.
# The changed revision's steps follow, on the base revision's final database.
SIGNOFF_STEPS := signoff-run scan-shift-final xcheck clock-report flow-timing check-floorplan check-density-routed \
                 trace-compare handoff \
                 eco-signoff eco-check eco-check-fails eco-scan-shift eco-handoff

power-sources: $(BUILD)/bsu_power.toml

$(BUILD)/bsu_power.toml: $(BUILD)/final.odb scripts/power_sources.tcl
	$(call run,DATABASE=$< OUTPUT=$@ $(OPENROAD) scripts/power_sources.tcl,power_sources)
	@grep "^power_sources:" $(BUILD)/power_sources.log

signoff-run: $(BUILD)/final.gds $(BUILD)/bsu_power.toml
	@[ "$(BUILD)" = build/bsu ] || { echo "signoff: BUILD must be build/bsu"; exit 1; }
	$(SIGNOFF) run signoff/bsu.toml -j $(THREADS) --record

# The repaired database has every cell and no fill yet
check-density-routed: $(BUILD)/eco.odb
	PLACED=$(BUILD)/eco.odb $(OPENROAD) scripts/check_density.tcl

scan-shift-final: $(BUILD)/final.v
	bash scripts/scan_shift.sh $(BUILD)/final.v

# Every step runs, the failures are counted, and the last line gives the totals
signoff: finish
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_STEPS := model-check cases-check bench mutants coverage coverage-fails xcheck xcheck-fails \
            trace-compare trace-compare-fails reset-ports reset-ports-fails eco-reset-ports \
            flow-ci flow-ci-fails check-floorplan-fails check-density check-density-fails early \
            scan-shift scan-shift-fails \
            eco-model-check eco-bench eco-mutants eco-mutants-changed eco-coverage eco-early \
            eco-sources-fails eco-cases-fails eco-model-check-fails

# Steps on the flow's databases, in order, beside the steps on the sources
CI_FLOW_STEPS   := flow-ci flow-ci-fails check-floorplan-fails check-density check-density-fails early \
                   scan-shift scan-shift-fails
CI_SOURCE_STEPS := $(filter-out $(CI_FLOW_STEPS),$(CI_STEPS))

# The two queues share 15 cores. The flow's stages take their threads from
# flow/settings.tcl whatever THREADS says, so the source steps get the rest.
CI_CORES   := 15
CI_THREADS := $(shell expr $(CI_CORES) - $$(sed -n "s/^set threads *//p" flow/settings.tcl))

# Every step runs with its log in build/ci, the failures are counted, and the
# last line gives the totals. A step with no result counts as failed.
ci:
	@rm -rf build/ci && mkdir -p build/ci
	@queue() { \
	    threads=$$1; shift; \
	    for step in "$$@"; do \
	        start=$$(date +%s); \
	        if $(MAKE) --no-print-directory THREADS=$$threads $$step > build/ci/$$step.log 2>&1; \
	        then result=PASS; else result=FAIL; fi; \
	        echo "$$result $$step" >> build/ci/results; \
	        echo "=== $$step $$result, $$(( $$(date +%s) - start )) s"; \
	    done; \
	}; \
	queue $(THREADS) $(CI_FLOW_STEPS) & \
	queue $(CI_THREADS) $(CI_SOURCE_STEPS); \
	wait; \
	passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    if grep -qx "PASS $$step" build/ci/results; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	for step in $$failures; do \
	    echo "=== $$step, end of build/ci/$$step.log"; \
	    tail -n 40 build/ci/$$step.log 2>/dev/null || echo "(no log)"; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

FORCE:

# ------------------------------------------------------------------------------
# Changed revision
# ------------------------------------------------------------------------------

include eco/eco.mk
