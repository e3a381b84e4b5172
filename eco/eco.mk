# ==============================================================================
# eco.mk  Patched sources and checks of the changed revision bsu_eco
# ==============================================================================

ECO_BUILD   := build/bsu_eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_FAILS   := build/bsu_eco_fails
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_BASE    := $(wildcard rtl/*.sv) tb/bsu_tb.sv $(wildcard model/*.py)
ECO_SIGNOFF  = $(SIGNOFF) run signoff/bsu_eco.toml -j $(THREADS)

# Another draw of mutants: make eco-mutants ECO_MUTANT_SEED=2
ECO_MUTANT_SEED ?=
ECO_MUTANT_OUT  := build/signoff/bsu_eco_mutants$(if $(ECO_MUTANT_SEED),_seed$(ECO_MUTANT_SEED))

.PHONY: eco-sources eco-bench eco-reset-ports eco-mutants eco-mutants-changed eco-coverage eco-model-check
.PHONY: eco-sources-fails eco-cases-fails eco-model-check-fails

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# Copies the base sources into folder $(1) and applies patches $(2) in order.
# A hunk that needs an offset or fuzz counts as a failure, since it means
# that a frozen base file no longer matches the patch.
eco_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb model $(1)/ && \
	for patch in $(2); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch > $(1).patch.log 2>&1; \
	    status=$$?; cat $(1).patch.log; \
	    if [ $$status -ne 0 ] || grep -q "^Hunk" $(1).patch.log; then \
	        echo "eco-sources: $$patch does not apply cleanly"; exit 1; fi; \
	done

eco-sources: $(ECO_SOURCES)/.applied

$(ECO_SOURCES)/.applied: $(ECO_PATCHES) $(ECO_BASE) eco/eco.mk
	@mkdir -p $(ECO_BUILD)
	$(call eco_copy,$(ECO_SOURCES),$(ECO_PATCHES))
	$(PYTHON) $(ECO_SOURCES)/model/gen_cases.py --eco --out $(ECO_SOURCES)/tests/cases \
	    > $(ECO_BUILD)/cases.log 2>&1 || { cat $(ECO_BUILD)/cases.log; exit 1; }
	@cat $(ECO_BUILD)/cases.log
	touch $@

# ------------------------------------------------------------------------------
# Model, testbench, mutants and coverage
# ------------------------------------------------------------------------------

eco-model-check: eco-sources
	cd $(ECO_SOURCES) && $(PYTHON) model/test_model.py
	cd $(ECO_SOURCES) && $(PYTHON) model/bsu_model.py check --eco tests/cases/*

eco-bench: eco-sources
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/bsu_eco_bench

# Port registers at the edges at which each reset acts, on the changed RTL
eco-reset-ports: eco-sources
	bash scripts/reset_ports.sh eco/design.json

eco-mutants: eco-sources
	$(ECO_SIGNOFF) --only mutants $(if $(ECO_MUTANT_SEED),--seed $(ECO_MUTANT_SEED)) --out $(ECO_MUTANT_OUT)

# Mutants drawn from the modules whose RTL the patch changes, in a copy of the
# configuration that keeps every other module but the top as written
ECO_KEPT_MODULES := bsu_reset_sync bsu_clock_gate bsu_sram bsu_cdc_handshake \
                    bsu_ring_node bsu_ingest bsu_buffer_ctrl bsu_cand_list bsu_drain

eco-mutants-changed: eco-sources
	{ cat signoff/bsu_eco.toml; for module in $(ECO_KEPT_MODULES); do \
	    printf '\n[[mutants.keep]]\nmodule = "%s"\nreason = "Drawn in the run over all modules."\n' $$module; done; } \
	    > $(ECO_BUILD)/bsu_eco_changed.toml
	$(SIGNOFF) run $(ECO_BUILD)/bsu_eco_changed.toml -j $(THREADS) --only mutants \
	    $(if $(ECO_MUTANT_SEED),--seed $(ECO_MUTANT_SEED)) --out build/signoff/bsu_eco_mutants_changed$(if $(ECO_MUTANT_SEED),_seed$(ECO_MUTANT_SEED))

eco-coverage: eco-sources
	$(ECO_SIGNOFF) --only coverage --out build/signoff/bsu_eco_coverage

# ------------------------------------------------------------------------------
# Own checks on bad inputs
# ------------------------------------------------------------------------------

# The copy must stop when a frozen base file was edited under the patch
eco-sources-fails:
	@mkdir -p $(ECO_FAILS)
	! ( $(call eco_copy,$(ECO_FAILS)/edited,tests/eco_faults/base_edited.patch $(ECO_PATCHES)) ) \
	    > $(ECO_FAILS)/edited.log 2>&1
	grep -q "^eco-sources: eco/rtl.patch does not apply cleanly" $(ECO_FAILS)/edited.log
	@echo "eco-sources rejects a patch that no longer fits its base file"

# The generator must refuse cases whose model has lost the amplitude floor
eco-cases-fails:
	@mkdir -p $(ECO_FAILS)
	$(call eco_copy,$(ECO_FAILS)/no_floor,$(ECO_PATCHES) tests/eco_faults/model_no_floor.patch) \
	    > $(ECO_FAILS)/no_floor_patch.log 2>&1
	! $(PYTHON) $(ECO_FAILS)/no_floor/model/gen_cases.py --eco --out $(ECO_FAILS)/no_floor/tests/cases \
	    > $(ECO_FAILS)/no_floor.log 2>&1
	grep -q "^FAIL window: N1 (DR-15)" $(ECO_FAILS)/no_floor.log
	@echo "the case generator rejects a width rule without the amplitude floor"

# The model check must reject an expected word with one bit changed
eco-model-check-fails: eco-sources
	rm -rf $(ECO_FAILS)/altered && mkdir -p $(ECO_FAILS)/altered
	cp -r $(ECO_SOURCES)/tests/cases/window $(ECO_FAILS)/altered/
	awk 'NR == 120 { $$0 = substr($$0, 1, 18) (substr($$0, 19, 1) == "0" ? "1" : "0") } { print }' \
	    $(ECO_SOURCES)/tests/cases/window/expect.hex > $(ECO_FAILS)/altered/window/expect.hex
	! $(PYTHON) $(ECO_SOURCES)/model/bsu_model.py check --eco $(ECO_FAILS)/altered/window \
	    > $(ECO_FAILS)/altered.log 2>&1
	grep -q "^FAIL window" $(ECO_FAILS)/altered.log
	@echo "the model check rejects an altered expected word"

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The base flow's synthesis script runs unchanged on BUILD=$(ECO_BUILD), which
# gives it the patched sources and a folder of its own.
ECO_VIEWS := $(ECO_BUILD)/views/$(SRAM).lef $(ECO_BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
ECO_RTL    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

# Runs a stage with its log in $(ECO_BUILD), and shows the log's end when it fails
eco_run = $(1) > $(ECO_BUILD)/$(2).log 2>&1 || { tail -n 40 $(ECO_BUILD)/$(2).log; exit 1; }

.PHONY: eco-synth eco-early eco-patch eco-route eco-check eco-check-fails eco-scan-shift eco-signoff

eco-synth: $(ECO_BUILD)/synth.v

$(ECO_RTL): $(ECO_SOURCES)/.applied ;

$(ECO_BUILD)/design.tcl: eco/design.json scripts/flow_design.py $(ECO_SOURCES)/.applied
	$(PYTHON) scripts/flow_design.py eco/design.json $@

$(ECO_VIEWS) &: scripts/flow_views.sh
	sh scripts/flow_views.sh $(ECO_BUILD)/views

$(ECO_BUILD)/synth.inputs: $(SETTINGS) flow/synth.tcl flow/abc.script $(ECO_BUILD)/design.tcl $(ECO_VIEWS) \
                           $(ECO_RTL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) LIST_DEPTH=$(LIST_DEPTH)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.inputs
	$(call eco_run,BUILD=$(ECO_BUILD) $(YOSYS) -c flow/synth.tcl,synth)
	@grep -E "cells$$|Chip area" $(ECO_BUILD)/synth_cells.rpt

# Constraints of the changed revision on its netlist, before any placement
eco-early: $(ECO_BUILD)/synth.v
	$(ECO_SIGNOFF) --early $(ECO_BUILD)/synth.v

# ------------------------------------------------------------------------------
# Functional patch
# ------------------------------------------------------------------------------

# The routed database of bsu that the ECO starts from
ECO_START ?= build/bsu/final.odb

# OpenROAD threads of the ECO's stages, at most those of flow/settings.tcl
ECO_THREADS ?= $(THREADS)
ECO_OPENROAD = BUILD=$(ECO_BUILD) THREADS=$(ECO_THREADS) $(OPENROAD)

# Registers, chains, boundary nets, driver places and netlist of the start database
$(ECO_BUILD)/base.txt $(ECO_BUILD)/base.v &: $(ECO_START) eco/eco_base.tcl
	$(call eco_run,START=$(ECO_START) OUTPUT=$(ECO_BUILD)/base.txt $(ECO_OPENROAD) eco/eco_base.tcl,base)
	@grep "^eco_base:" $(ECO_BUILD)/base.log

# Width rule logic as generic gates, ahead of its cuts and area mapping
$(ECO_BUILD)/eco_logic.v: eco/eco_logic.sv eco/eco_logic.tcl
	@mkdir -p $(ECO_BUILD)
	$(call eco_run,BUILD=$(ECO_BUILD) $(YOSYS) -c eco/eco_logic.tcl,eco_logic)

# The patch is mapped with the slow corner's Liberty and the flow's cell list,
# for area, and for delay behind the inputs marked delay
ECO_LIBERTY  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_DONT_USE = $(shell sed -n "s/^set dont_use *{\(.*\)}/\1/p" flow/settings.tcl)

$(ECO_BUILD)/eco_patch.tcl: $(ECO_BUILD)/synth.v $(ECO_BUILD)/base.txt $(ECO_BUILD)/base.v $(ECO_BUILD)/eco_logic.v \
                            eco/eco_logic_ports.txt eco/changed_registers.txt eco/eco_patch.py eco/abc_area.script \
                            eco/abc_delay.script
	$(call eco_run,$(PYTHON) eco/eco_patch.py --netlist $(ECO_BUILD)/synth.v --base $(ECO_BUILD)/base.txt \
	    --base-netlist $(ECO_BUILD)/base.v --logic $(ECO_BUILD)/eco_logic.v --logic-ports eco/eco_logic_ports.txt \
	    --changed eco/changed_registers.txt --liberty $(ECO_LIBERTY) --abc-script eco/abc_area.script \
	    --delay-script eco/abc_delay.script \
	    --dont-use "$(ECO_DONT_USE)" --yosys $(YOSYS) --work $(ECO_BUILD)/eco_patch \
	    --output $@ --report $(ECO_BUILD)/eco_patch.rpt,eco_patch)
	@tail -n 1 $(ECO_BUILD)/eco_patch.log

# The patch, the sweep, placement, global routing and the repair on global
# routes share one session, so that the incremental global router sees every
# changed net.
$(ECO_BUILD)/groute.inputs: $(SETTINGS) flow/session.tcl eco/eco_stage.tcl $(FLOW_SDC) $(ECO_VIEWS) \
                            $(ECO_START) $(ECO_BUILD)/eco_patch.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_BUILD)/groute.odb: $(ECO_BUILD)/groute.inputs
	$(call eco_run,START=$(ECO_START) $(ECO_OPENROAD) eco/eco_stage.tcl,eco_stage)
	@grep "^eco_stage:" $(ECO_BUILD)/eco_stage.log

eco-patch: $(ECO_BUILD)/groute.odb

# ------------------------------------------------------------------------------
# Routing and views
# ------------------------------------------------------------------------------

# Detailed routing with the antenna rounds, and then the base flow's own
# finishing stage and GDS on BUILD=$(ECO_BUILD)
eco_extract = $(call eco_run,DATABASE=$(ECO_BUILD)/$(1).odb CORNER=$(2) SPEF=$(ECO_BUILD)/$(1)_$(2).spef \
                  $(ECO_OPENROAD) flow/extract.tcl,extract_$(1)_$(2))

$(ECO_BUILD)/routed.odb $(ECO_BUILD)/routed_slow.spef $(ECO_BUILD)/routed_fast.spef &: $(ECO_BUILD)/groute.odb \
        $(SETTINGS) flow/session.tcl flow/extract.tcl eco/eco_route.tcl
	$(call eco_run,$(ECO_OPENROAD) eco/eco_route.tcl,eco_route)
	@grep "^eco_route:" $(ECO_BUILD)/eco_route.log
	$(call eco_extract,routed,slow)
	$(call eco_extract,routed,fast)

# The repair on the extracted block (eco/eco_fix.tcl) starts from a copy of
# the routed block and runs in up to two passes; the block is extracted again
# after each pass that writes it back. The routed block stays as it is, so a
# failed repair can be run again without the route.
$(ECO_BUILD)/eco.odb $(ECO_BUILD)/eco_slow.spef $(ECO_BUILD)/eco_fast.spef &: $(ECO_BUILD)/routed.odb \
        $(ECO_BUILD)/routed_slow.spef $(ECO_BUILD)/routed_fast.spef $(SETTINGS) flow/session.tcl flow/extract.tcl \
        eco/eco_fix.tcl
	cp $(ECO_BUILD)/routed.odb $(ECO_BUILD)/eco.odb
	cp $(ECO_BUILD)/routed_slow.spef $(ECO_BUILD)/eco_slow.spef
	cp $(ECO_BUILD)/routed_fast.spef $(ECO_BUILD)/eco_fast.spef
	@for pass in 1 2; do \
	    $(call eco_run,ECO_FIX_PASS=$$pass $(ECO_OPENROAD) eco/eco_fix.tcl,eco_fix_$$pass); \
	    grep "^eco_fix:" $(ECO_BUILD)/eco_fix_$$pass.log | grep -v "left over the limits:"; \
	    grep -q "^eco_fix: block written" $(ECO_BUILD)/eco_fix_$$pass.log || break; \
	    $(call eco_extract,eco,slow); $(call eco_extract,eco,fast); \
	done

# The finishing stage takes its thread count from flow/settings.tcl, which
# eco/eco_threads.tcl caps at ECO_THREADS.
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds &: \
        $(ECO_BUILD)/eco.odb flow/finish.tcl flow/gds.py $(ECO_VIEWS)
	$(call eco_run,STAGE=flow/finish.tcl $(ECO_OPENROAD) eco/eco_threads.tcl,finish)
	@grep "^final:" $(ECO_BUILD)/finish.log
	$(call eco_run,BUILD=$(ECO_BUILD) $(PYTHON_EXE) flow/gds.py,gds)
	@grep "^gds:" $(ECO_BUILD)/gds.log

eco-route: $(ECO_BUILD)/final.gds

# ------------------------------------------------------------------------------
# Checks of the changed database
# ------------------------------------------------------------------------------

# Macros, met4 straps, clock leaves of the new flops and the scan chains
eco-check: $(ECO_BUILD)/final.odb
	$(call eco_run,START=$(ECO_START) DATABASE=$(ECO_BUILD)/final.odb $(ECO_OPENROAD) eco/eco_check.tcl,eco_check)
	@grep "^eco_check:" $(ECO_BUILD)/eco_check.log

# The check must reject a copy with a macro moved and a new flop on a clock
# net of its own
eco-check-fails: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_FAILS)
	DATABASE=$(ECO_BUILD)/final.odb OUTPUT=$(ECO_FAILS)/damaged.odb $(OPENROAD) eco/eco_damage.tcl \
	    > $(ECO_FAILS)/damage.log 2>&1
	! START=$(ECO_START) DATABASE=$(ECO_FAILS)/damaged.odb $(OPENROAD) eco/eco_check.tcl \
	    > $(ECO_FAILS)/eco_check.log 2>&1
	grep -q "^eco_check: FAIL macro u_tile0_slot0.u_macro" $(ECO_FAILS)/eco_check.log
	grep -q "^eco_check: FAIL new flop .* no clock leaf" $(ECO_FAILS)/eco_check.log
	@echo "eco_check rejects the damaged database"

# Every chain of the changed netlist shifts a sequence intact
eco-scan-shift: $(ECO_BUILD)/final.v
	bash scripts/scan_shift.sh $(ECO_BUILD)/final.v

# Feed points of the changed database, which sign-off holds to those of bsu
$(ECO_BUILD)/bsu_power.toml: $(ECO_BUILD)/final.odb scripts/power_sources.tcl
	$(call eco_run,DATABASE=$< OUTPUT=$@ $(OPENROAD) scripts/power_sources.tcl,power_sources)
	@grep "^power_sources:" $(ECO_BUILD)/power_sources.log

eco-signoff: $(ECO_BUILD)/final.gds $(ECO_BUILD)/bsu_power.toml
	$(ECO_SIGNOFF) --record

# ------------------------------------------------------------------------------
# Hand-off views of the changed revision
# ------------------------------------------------------------------------------

# The base flow's hand-off script runs unchanged on BUILD=$(ECO_BUILD), one
# session a corner as for bsu.
.PHONY: eco-handoff

ECO_HANDOFF := $(ECO_BUILD)/handoff

eco-handoff: $(ECO_HANDOFF)/bsu.lef $(ECO_HANDOFF)/bsu.v $(SDC:constraints/%=$(ECO_HANDOFF)/%) \
             $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/bsu_$(corner).lib $(ECO_HANDOFF)/bsu_$(corner).spef)

$(ECO_HANDOFF)/bsu.lef: $(ECO_BUILD)/final.odb $(SETTINGS) flow/handoff.tcl $(ECO_VIEWS)
	$(call eco_run,VIEW=abstract $(ECO_OPENROAD) flow/handoff.tcl,handoff_abstract)
	@grep "^handoff:" $(ECO_BUILD)/handoff_abstract.log

$(ECO_HANDOFF)/bsu_%.lib $(ECO_HANDOFF)/bsu_%.spef: $(ECO_BUILD)/final.odb $(SETTINGS) flow/handoff.tcl $(SDC) $(ECO_VIEWS)
	$(call eco_run,VIEW=$* $(ECO_OPENROAD) flow/handoff.tcl,handoff_$*)
	@grep "^handoff:" $(ECO_BUILD)/handoff_$*.log

$(ECO_HANDOFF)/bsu.v: $(ECO_BUILD)/final.v
	@mkdir -p $(ECO_HANDOFF)
	cp $< $@

$(ECO_HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(ECO_HANDOFF)
	cp $< $@
