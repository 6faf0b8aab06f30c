# dhe: model, simulation, synthesis, floorplan, scan, power grid and placement, with the checks that CI runs

include tools/tools.mk
include flow/config.mk
export PLATFORM_DIR MACROS THREADS
export DIE_SIZE CORE_UTILIZATION CORE_MARGIN KEEPOUT_SIZE TOKEN_CHANNEL TOKEN_STAGGER
export HISTOGRAM_CHANNEL MACRO_HALO TAP_DISTANCE
export RAIL_WIDTH M5_STRAP M6_STRAP M7_STRAP M8_STRAP M9_STRAP SRAM_M5 SRAM_M6 SRAM_M7 REGFILE_M5 REGFILE_M6 REGFILE_M7 BUMP_PITCH BUMP_OFFSET BUMP_ROWS
export PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER

SHELL = bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all ci ci-model ci-sources ci-flow ci-equivalence ci-early ci-scan check-floorplan check-floorplan-fails check-chains \
    check-chains-fails layout timing views signoff signoff-checks FORCE

FLOW = build/flow
RTL_LIST ?= rtl/files.f
RTL = $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' $(RTL_LIST) 2>/dev/null)
SDC = constraints/dhe.sdc $(foreach mode,func bist shift capture,constraints/$(mode).sdc)
FLOW_COMMON = flow/load.tcl
FLOW_SETTINGS = PLATFORM_DIR MACROS

all: ci-flow

# Continuous integration
# The model and source checks run beside the flow, and the three steps on the placed design run beside
# each other after it. Every step logs to build/ci and runs even after another has failed, but a step
# after a failed flow is counted as failed without running.
CI_STEPS = ci-model ci-sources ci-flow ci-equivalence ci-early ci-scan
CI_AFTER_FLOW = ci-equivalence ci-early ci-scan
CI_LOGS = build/ci

# Sign-off jobs
# The early run times four modes at three corners, one process each, and then audits the four modes.
# At 12 jobs all of these run at once, and more jobs find nothing to do. The source checks take 4,
# because most of their time goes to steps on one core and their mutants overlap those timing runs.
SOURCES_JOBS = 4
EARLY_JOBS = 12
# The whole run's peak memory was about 25 GB at 8 jobs (run r09), which took 1 h 17 min against
# 1 h 45 min at 6.
SIGNOFF_JOBS = 8

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) $(CI_STEPS:%=$(CI_LOGS)/%.status); \
	passed=0; failed=0; summary=; \
	for step in $(CI_STEPS); do \
	    status=1; seconds=0; \
	    if [ -s $(CI_LOGS)/$$step.status ]; then read status seconds < $(CI_LOGS)/$$step.status; fi; \
	    if [ "$$status" = 0 ]; then result=passed; passed=$$((passed + 1)); else result=FAILED; failed=$$((failed + 1)); fi; \
	    line=$$(printf '%-16s %-7s %3d:%02d' $$step $$result $$((seconds / 60)) $$((seconds % 60))); \
	    summary="$$summary$$line"$$'\n'; \
	    echo; echo "== $$line   $(CI_LOGS)/$$step.log"; \
	    cat $(CI_LOGS)/$$step.log 2>/dev/null || echo "no log"; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	echo; printf '%s' "$$summary"; \
	printf 'wall time %d:%02d\n' $$((seconds / 60)) $$((seconds % 60)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# One step, its log and its status
# The step's make gets no share of the jobserver, so that its targets run one at a time as when it is
# made alone. The steps after the flow take the placed database as it is (-o), because side by side
# they would otherwise rewrite the flow's stamps at the same time.
STEP_FLAGS = $(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))

$(CI_AFTER_FLOW:%=$(CI_LOGS)/%.status): | $(CI_LOGS)/ci-flow.status

$(CI_LOGS)/%.status:
	@start=$$(date +%s); \
	if [ -n "$|" ] && ! grep -q '^0 ' $|; then \
	    echo "not run, because ci-flow failed" > $(CI_LOGS)/$*.log; status=1; \
	else \
	    echo "$* started"; \
	    MAKEFLAGS='$(STEP_FLAGS)' $(MAKE) $(if $(filter $*,$(CI_AFTER_FLOW)),-o $(FLOW)/5_place/dhe.odb) $* \
	        > $(CI_LOGS)/$*.log 2>&1; status=$$?; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds" > $@; \
	if [ $$status -eq 0 ]; then result=passed; else result=FAILED; fi; \
	printf '%s %s after %d:%02d\n' $* $$result $$((seconds / 60)) $$((seconds % 60))

# Reference model: its own tests, and the committed cases against a fresh generation
ci-model:
	python3 -m pytest -q model
	python3 model/gen_cases.py --check

# Sign-off checks that need only the sources
# The run is pointed at a layout folder that never exists. Sign-off reads the synthesized netlist and
# the final DEF wherever they are found, and in CI the flow writes them at the same time.
ci-sources:
	signoff run signoff/dhe.toml --only lock,design,bench,mutants,coverage -D flow=build/no_layout \
	    --out build/signoff/sources -j $(SOURCES_JOBS)

# Content stamps
# A stage runs again when the content of its inputs or settings changes, not their dates: the stamp is
# rewritten only when the list of checksums and values differs from the last one. Every layout stage counts
# the platform and the SRAMs and names its own settings, so that an edit of flow/config.mk reruns only the
# stages whose settings it changes.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@$(foreach name,$(2),echo '$(name)=$($(name))' >> $@.new;) true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One layout step: the script, its inputs, and the log that it must leave clean
define layout
	@mkdir -p $(@D)
	env STAGE_DIR=$(@D) $(2) $(LAYOUT) $(1) > $(@D)/log.txt 2>&1 || { tail -30 $(@D)/log.txt; exit 1; }
	@if grep -E $(LAYOUT_FAILURES) $(@D)/log.txt; then echo "$(1): the log above shows a failure"; rm -f $@; exit 1; fi
endef

# The layout steps. LAYOUT_GIVEN=1 leaves them out, so that the checks and views can run on a
# layout that was made elsewhere without remaking it.
ifeq ($(LAYOUT_GIVEN),)
# Synthesis
$(FLOW)/1_synth/inputs: FORCE
	$(call stamp,$(RTL_LIST) $(RTL) tools/synth.tcl $(SDC),MACROS)

$(FLOW)/1_synth/dhe.v: $(FLOW)/1_synth/inputs
	SYNTH_DIR=$(@D) RTL_LIST=$(RTL_LIST) SDC_FILE=constraints/func.sdc NUM_THREADS=$(THREADS) \
	    $(SYNTHESIZE) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }

# Floorplan: outline, SRAMs, keep-out, pins, taps
$(FLOW)/2_floorplan/inputs: $(FLOW)/1_synth/dhe.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(FLOW_COMMON),$(FLOW_SETTINGS) DIE_SIZE CORE_MARGIN \
	    KEEPOUT_SIZE TOKEN_CHANNEL TOKEN_STAGGER HISTOGRAM_CHANNEL MACRO_HALO TAP_DISTANCE)

$(FLOW)/2_floorplan/dhe.odb: $(FLOW)/2_floorplan/inputs
	$(call layout,flow/floorplan.tcl,NETLIST=$(FLOW)/1_synth/dhe.v)

# Scan flops in place of the plain ones
$(FLOW)/3_scan/inputs: $(FLOW)/2_floorplan/dhe.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))

$(FLOW)/3_scan/dhe.odb: $(FLOW)/3_scan/inputs
	$(call layout,flow/scan_swap.tcl,INPUT_DB=$(FLOW)/2_floorplan/dhe.odb)

# Power grid
$(FLOW)/4_grid/inputs: $(FLOW)/3_scan/dhe.odb FORCE
	$(call stamp,$< flow/power_grid.tcl $(FLOW_COMMON),$(FLOW_SETTINGS) RAIL_WIDTH M5_STRAP M6_STRAP M7_STRAP M8_STRAP M9_STRAP \
	    SRAM_M5 SRAM_M6 SRAM_M7 REGFILE_M5 REGFILE_M6 REGFILE_M7 MACRO_HALO BUMP_PITCH BUMP_OFFSET BUMP_ROWS)

$(FLOW)/4_grid/dhe.odb: $(FLOW)/4_grid/inputs
	$(call layout,flow/power_grid.tcl,INPUT_DB=$(FLOW)/3_scan/dhe.odb)

# Global placement
$(FLOW)/5_place/inputs: $(FLOW)/4_grid/dhe.odb FORCE
	$(call stamp,$< flow/place.tcl $(SDC) $(FLOW_COMMON),$(FLOW_SETTINGS) PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(FLOW)/5_place/dhe.odb: $(FLOW)/5_place/inputs
	$(call layout,flow/place.tcl,INPUT_DB=$(FLOW)/4_grid/dhe.odb SDC_FILE=constraints/func.sdc)

endif

# CI: the flow through global placement, its floorplan and scan targets, and the check's own bad case
ci-flow: $(FLOW)/5_place/dhe.odb
	$(MAKE) check-floorplan check-floorplan-fails

# Timing at placement, by mode and unit
TIMING_MODES = func bist
$(FLOW)/reports/timing_%.txt: $(FLOW)/5_place/dhe.odb constraints/%.sdc constraints/dhe.sdc flow/timing_report.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< SDC_FILE=constraints/$*.sdc REPORT=$@ $(LAYOUT) flow/timing_report.tcl > $(@D)/timing_$*.log 2>&1 \
	    || { tail -20 $(@D)/timing_$*.log; exit 1; }
	@if grep -E $(LAYOUT_FAILURES) $(@D)/timing_$*.log; then echo "$*: the log above shows a failure"; rm -f $@; exit 1; fi
	@cat $@

timing: $(TIMING_MODES:%=$(FLOW)/reports/timing_%.txt)

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW)/5_place/dhe.odb
	python3 flow/check_floorplan.py $(FLOW)/5_place/dhe.def

# The same check on a placement that breaks the targets: it must fail, on each of them
FLOORPLAN_FAULTS = keep-out routing blockages|keep-out empty|SRAM count|SRAM u_token_ram0.u_macro|pin sides|SLVT share|scan flops
check-floorplan-fails:
	@if python3 flow/check_floorplan.py tests/cases/floorplan_bad.def > $(FLOW)/floorplan_bad.txt; then \
	    sed 's/^/  bad case: /' $(FLOW)/floorplan_bad.txt; echo "check_floorplan.py passed a placement that breaks the targets"; exit 1; fi
	@sed 's/^/  bad case: /' $(FLOW)/floorplan_bad.txt
	@test $$(grep -cE '^FAIL  ($(FLOORPLAN_FAULTS))' $(FLOW)/floorplan_bad.txt) -eq 7 \
	    || { echo "check_floorplan.py missed a fault of tests/cases/floorplan_bad.def"; exit 1; }
	@echo "check_floorplan.py fails tests/cases/floorplan_bad.def as it should"

# Equivalence of the placed netlist with the RTL
EQUIVALENCE_DIR = $(shell mkdir -p build/flow && realpath build)/flow/equivalence
ci-equivalence: $(FLOW)/5_place/dhe.odb
	@mkdir -p build/flow/equivalence
	$(call equivalence,$(EQUIVALENCE_DIR),$(FLOW)/5_place/dhe.v,$(FLOW)/1_synth/stages,$(RTL_LIST))

# Picture of the placed design
$(FLOW)/dhe_placed.png: $(FLOW)/5_place/dhe.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW)/5_place/dhe.def IMAGE=$@ IMAGE_WIDTH=1000 IMAGE_LAYERS="M9" \
	    openroad -exit flow/image.tcl > $(FLOW)/image.log 2>&1 || { tail -5 $(FLOW)/image.log; exit 1; }
	@test -s $@

# Constraints and taps of the placed design against the specification's limits
ci-early: $(FLOW)/5_place/dhe.odb
	signoff run signoff/dhe.toml --early $(FLOW)/5_place/dhe.def --out build/flow/signoff_early -j $(EARLY_JOBS)

# Scan chains, lockup latches, scan ports and the scan enable tree
export SCAN_CHAINS SCAN_BAND SCAN_ENABLE_FANOUT

ifeq ($(LAYOUT_GIVEN),)
# Spare cell clusters, which the stitching then takes into the chains
export SPARE_SHARE SPARE_CLEARANCE

$(FLOW)/5_spares/inputs: $(FLOW)/5_place/dhe.odb FORCE
	$(call stamp,$< flow/spares.tcl $(FLOW_COMMON),$(FLOW_SETTINGS) SPARE_SHARE SPARE_CLEARANCE MACRO_HALO)

$(FLOW)/5_spares/dhe.odb: $(FLOW)/5_spares/inputs
	$(call layout,flow/spares.tcl,INPUT_DB=$(FLOW)/5_place/dhe.odb)

$(FLOW)/6_stitch/inputs: $(FLOW)/5_spares/dhe.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl $(SDC) $(FLOW_COMMON),$(FLOW_SETTINGS) SCAN_CHAINS SCAN_BAND SCAN_ENABLE_FANOUT)

$(FLOW)/6_stitch/dhe.odb: $(FLOW)/6_stitch/inputs
	$(call layout,flow/scan_stitch.tcl,INPUT_DB=$(FLOW)/5_spares/dhe.odb SDC_FILE=constraints/func.sdc)

endif

# Chain targets on the stitched design, and on a stitch that breaks each of them
check-chains: $(FLOW)/6_stitch/dhe.odb
	python3 flow/check_floorplan.py --stitched $(FLOW)/6_stitch/dhe.def

CHAIN_FAULTS = chains|lockup latches|chain ends
check-chains-fails:
	@mkdir -p $(FLOW)
	@if python3 flow/check_floorplan.py --stitched tests/cases/chains_bad.def > $(FLOW)/chains_bad.txt; then \
	    sed 's/^/  bad case: /' $(FLOW)/chains_bad.txt; echo "check_floorplan.py passed a stitch that breaks the chain targets"; exit 1; fi
	@grep -E '^FAIL  ($(CHAIN_FAULTS)):' $(FLOW)/chains_bad.txt | sed 's/^/  bad case: /'
	@test $$(grep -cE '^FAIL  ($(CHAIN_FAULTS)):' $(FLOW)/chains_bad.txt) -eq 3 \
	    || { echo "check_floorplan.py missed a chain fault of tests/cases/chains_bad.def"; exit 1; }
	@echo "check_floorplan.py fails tests/cases/chains_bad.def as it should"

ifeq ($(LAYOUT_GIVEN),)
# Clock trees, the constraints behind them, setup and hold repair
export CTS_WIRE_LAYER CTS_BUFFERS CTS_MAX_SKEW CTS_MAX_SLEW CTS_MAX_SINK_SLEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
    SRAM_CLOCK_BUFFER SETUP_MARGIN HOLD_MARGIN

$(FLOW)/7_cts/inputs: $(FLOW)/6_stitch/dhe.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/corners.tcl tools/layout_hooks.tcl $(SDC) $(FLOW_COMMON),$(FLOW_SETTINGS) \
	    CTS_WIRE_LAYER CTS_BUFFERS CTS_MAX_SKEW CTS_MAX_SLEW CTS_MAX_SINK_SLEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
	    SRAM_CLOCK_BUFFER SETUP_MARGIN HOLD_MARGIN)

$(FLOW)/7_cts/dhe.odb: $(FLOW)/7_cts/inputs
	$(call layout,flow/cts.tcl,INPUT_DB=$(FLOW)/6_stitch/dhe.odb SDC_FILE=constraints/func.sdc)

# Skew and insertion of each clock tree
$(FLOW)/reports/clocks.txt: $(FLOW)/7_cts/dhe.odb flow/clock_report.tcl flow/corners.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< REPORT=$@ $(LAYOUT) flow/clock_report.tcl > $(@D)/clocks.log 2>&1 || { tail -20 $(@D)/clocks.log; exit 1; }
	@cat $@

# Global routing, repair on its parasitics, fillers
export FILL_CELLS SLEW_MARGIN CAP_MARGIN

$(FLOW)/8_grt/inputs: $(FLOW)/7_cts/dhe.odb FORCE
	$(call stamp,$< flow/global_route.tcl flow/corners.tcl tools/layout_hooks.tcl $(SDC) $(FLOW_COMMON),$(FLOW_SETTINGS) \
	    MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN CAP_MARGIN FILL_CELLS)

$(FLOW)/8_grt/dhe.odb: $(FLOW)/8_grt/inputs
	$(call layout,flow/global_route.tcl,INPUT_DB=$(FLOW)/7_cts/dhe.odb)

# Detailed routing
export ROUTE_ITERATIONS

$(FLOW)/9_route/inputs: $(FLOW)/8_grt/dhe.odb FORCE
	$(call stamp,$< $(FLOW)/8_grt/dhe.guide flow/detailed_route.tcl tools/layout_hooks.tcl $(FLOW_COMMON),$(FLOW_SETTINGS) \
	    MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_ITERATIONS)

$(FLOW)/9_route/dhe.odb: $(FLOW)/9_route/inputs
	$(call layout,flow/detailed_route.tcl,INPUT_DB=$(FLOW)/8_grt/dhe.odb GUIDES=$(FLOW)/8_grt/dhe.guide \
	    SDC_FILE=constraints/func.sdc)

# Slew, capacitance and hold repair on the extracted routed design, as an ECO
$(FLOW)/10_eco/inputs: $(FLOW)/9_route/dhe.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/corners.tcl tools/layout_hooks.tcl $(SDC) $(FLOW_COMMON),$(FLOW_SETTINGS) \
	    MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_MARGIN SLEW_MARGIN CAP_MARGIN FILL_CELLS ROUTE_ITERATIONS)

$(FLOW)/10_eco/dhe.odb: $(FLOW)/10_eco/inputs
	$(call layout,flow/eco.tcl,INPUT_DB=$(FLOW)/9_route/dhe.odb)

# Final database, DEF and netlist, and timing on extracted parasitics
$(FLOW)/final/inputs: $(FLOW)/10_eco/dhe.odb FORCE
	$(call stamp,$< flow/final.tcl flow/corners.tcl $(SDC) $(FLOW_COMMON),$(FLOW_SETTINGS))

$(FLOW)/final/dhe.odb: $(FLOW)/final/inputs
	$(call layout,flow/final.tcl,INPUT_DB=$(FLOW)/10_eco/dhe.odb)

# GDS with the kit's cell layouts; the SRAM views have no layout
$(FLOW)/final/dhe.gds: $(FLOW)/final/dhe.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FLOW)/final/dhe.def $@ > $(FLOW)/final/gds.log 2>&1 || { tail -20 $(FLOW)/final/gds.log; rm -f $@; exit 1; }
	@tail -1 $(FLOW)/final/gds.log

# Picture of the routed design
$(FLOW)/final/dhe.png: $(FLOW)/final/dhe.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW)/final/dhe.def IMAGE=$@ IMAGE_WIDTH=700 IMAGE_DENSITY=0 \
	    IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" openroad -threads $(THREADS) -exit flow/image.tcl > $(FLOW)/final/image.log 2>&1 \
	    || { tail -5 $(FLOW)/final/image.log; exit 1; }
	@test -s $@

endif

layout: $(FLOW)/final/dhe.gds $(FLOW)/final/dhe.png

# Hand-off views: GDS, abstract, a timing model for each mode and corner, parasitics, netlists and
# constraints, and the checks of the models and the abstract
VIEWS = build/views
VIEW_MODES = func bist shift capture
VIEW_CORNERS = slow fast
VIEW_THREADS = 4
VIEW_CASES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_FILES = $(VIEW_CASES:%=$(VIEWS)/dhe_%.lib) $(VIEW_MODES:%=$(VIEWS)/dhe_%.sdc) \
    $(addprefix $(VIEWS)/,dhe.gds dhe.lef dhe.spef dhe.v dhe_pg.v)
# The views read the final layout as it stands, by a full path that no rule makes, so that they never
# start the layout steps (make layout runs those) and can be taken from a finished layout elsewhere.
VIEW_LAYOUT = $(abspath $(FLOW))/final
VIEW_INPUTS = $(VIEW_LAYOUT)/dhe.odb flow/load.tcl flow/corners.tcl $(SDC)
mode_of = $(firstword $(subst _, ,$(1)))
corner_of = $(lastword $(subst _, ,$(1)))

# A model may differ from the block by this much on any port, in ps. A driver sees the model's pin as one
# capacitance where the block has wires, which costs a few ps, and 5 ps is the hold margin that the block
# keeps for the accelerator's flat timing.
MODEL_TOLERANCE = 5

# One layout session: $(1) script, $(2) name of its log, $(3) settings. Its wall time goes beside the log.
define view_session
	@mkdir -p $(VIEWS)/logs $(@D)
	@start=$$SECONDS; env THREADS=$(VIEW_THREADS) INPUT_DB=$(VIEW_LAYOUT)/dhe.odb VIEWS_DIR=$(VIEWS) $(3) $(LAYOUT) $(1) \
	    > $(VIEWS)/logs/$(2).log 2>&1 || { tail -20 $(VIEWS)/logs/$(2).log; exit 1; }; \
	    echo "$$((SECONDS - start))" > $(VIEWS)/logs/$(2).seconds
endef
define view_log_clean
	@if grep -E $(LAYOUT_FAILURES) $(VIEWS)/logs/$(1).log; then echo "$(1): the log above shows a failure"; exit 1; fi
endef

# Timing models, and at the slow corner the mode's constraints as one file that sources nothing
VIEW_MACHINE_PATHS = '(^|[^[:alnum:]_.$$])/(opt|work|var|tmp|home|root|usr)/|^\s*source\b'
$(VIEWS)/dhe_%_slow.lib $(VIEWS)/dhe_%.sdc: $(VIEW_INPUTS) flow/views.tcl
	$(call view_session,flow/views.tcl,$*_slow,MODE=$* CORNER=slow)
	$(call view_log_clean,$*_slow)
	@if grep -n -E $(VIEW_MACHINE_PATHS) $(VIEWS)/dhe_$*.sdc; then \
	    echo "$(VIEWS)/dhe_$*.sdc names a path of this machine"; rm -f $(VIEWS)/dhe_$*.sdc; exit 1; fi

$(VIEWS)/dhe_%_fast.lib: $(VIEW_INPUTS) flow/views.tcl
	$(call view_session,flow/views.tcl,$*_fast,MODE=$* CORNER=fast)
	$(call view_log_clean,$*_fast)

# Abstract, parasitics and the netlists for simulation and for LVS
$(VIEWS)/dhe.lef $(VIEWS)/dhe.spef $(VIEWS)/dhe.v $(VIEWS)/dhe_pg.v &: $(VIEW_LAYOUT)/dhe.odb flow/load.tcl flow/views_layout.tcl
	$(call view_session,flow/views_layout.tcl,layout,)
	$(call view_log_clean,layout)

$(VIEWS)/dhe.gds: $(VIEW_LAYOUT)/dhe.gds $(VIEW_LAYOUT)/dhe.odb
	@mkdir -p $(@D)
	@test $< -nt $(VIEW_LAYOUT)/dhe.odb || { echo "$<: older than the final database, make layout first"; exit 1; }
	cp $< $@

# The abstract and the netlists against the routed design
$(VIEWS)/check/layout.txt: $(VIEWS)/dhe.lef $(VIEWS)/dhe.v $(VIEWS)/dhe_pg.v $(VIEW_LAYOUT)/dhe.def tests/views/check_views.py
	@mkdir -p $(@D)
	python3 tests/views/check_views.py $(VIEW_LAYOUT)/dhe.def $(VIEWS) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@ && cat $@

# Each model as the only instance of a top level, against the block's own timing of the same mode and
# corner: both sessions list the worst setup and hold slack of every port, undriven and then driven.
$(VIEWS)/check/block_%.undriven $(VIEWS)/check/block_%.driven: $(VIEW_INPUTS) tests/views/block.tcl tests/views/ports.tcl
	$(call view_session,tests/views/block.tcl,block_$*,MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) \
	    REPORT=$(VIEWS)/check/block_$*)
	$(call view_log_clean,block_$*)

$(VIEWS)/check/top.v: $(VIEWS)/dhe.v tests/views/top.py
	@mkdir -p $(@D)
	python3 tests/views/top.py $< $@

# The top level names cells inside the block that it cannot find, so its log is not held to the
# layout's failures; a port that it leaves untimed fails the comparison.
VIEW_DRIVERS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(if $(findstring slow,$(1)),SS,FF)_nldm_220122.lib.gz
$(VIEWS)/check/model_%.undriven $(VIEWS)/check/model_%.driven: $(VIEWS)/dhe_%.lib $(VIEWS)/check/top.v $(SDC) \
    tests/views/model.tcl tests/views/ports.tcl
	$(call view_session,tests/views/model.tcl,model_$*,MODE=$(call mode_of,$*) MODEL=$< TOP=$(VIEWS)/check/top.v \
	    DRIVERS=$(call VIEW_DRIVERS,$*) REPORT=$(VIEWS)/check/model_$*)

$(VIEWS)/check/%.txt: $(VIEWS)/check/block_%.undriven $(VIEWS)/check/block_%.driven $(VIEWS)/check/model_%.undriven \
    $(VIEWS)/check/model_%.driven tests/views/compare.py
	python3 tests/views/compare.py --tolerance $(MODEL_TOLERANCE) --name $* $(VIEWS)/check/block_$* \
	    $(VIEWS)/check/model_$* > $@.new || { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@ && tail -1 $@

VIEW_CHECKS = $(VIEW_CASES:%=$(VIEWS)/check/%.txt) $(VIEWS)/check/layout.txt
.SECONDARY: $(foreach side,block model,$(foreach drive,undriven driven,$(VIEW_CASES:%=$(VIEWS)/check/$(side)_%.$(drive)))) \
    $(VIEW_CASES:%=$(VIEWS)/dhe_%.lib) $(VIEWS)/check/top.v $(addprefix $(VIEWS)/check/spoiled/,dhe_func_slow.lib \
    model_func_slow.undriven model_func_slow.driven dhe.lef)

# Bad cases of the checks: the fast model against the slow block, the slow model with the arcs of
# m_axis_tvalid made 10 ps slower, an abstract and netlists spoiled in five ways, and the shared
# constraints, which source a file of this machine
VIEW_SPOILED = $(VIEWS)/check/spoiled
$(VIEW_SPOILED)/dhe_func_slow.lib: $(VIEWS)/dhe_func_slow.lib tests/views/spoil.py
	@mkdir -p $(@D)
	python3 tests/views/spoil.py arc $< m_axis_tvalid 10 $@

$(VIEW_SPOILED)/model_func_slow.undriven $(VIEW_SPOILED)/model_func_slow.driven: $(VIEW_SPOILED)/dhe_func_slow.lib \
    $(VIEWS)/check/top.v $(SDC) tests/views/model.tcl tests/views/ports.tcl
	$(call view_session,tests/views/model.tcl,spoiled_func_slow,MODE=func MODEL=$< TOP=$(VIEWS)/check/top.v \
	    DRIVERS=$(call VIEW_DRIVERS,slow) REPORT=$(VIEW_SPOILED)/model_func_slow)

$(VIEW_SPOILED)/dhe.lef: $(VIEWS)/dhe.lef $(VIEWS)/dhe.v $(VIEWS)/dhe_pg.v tests/views/spoil.py
	python3 tests/views/spoil.py layout $(VIEWS) $(@D)

VIEW_FAULTS = pins|keep-out|obstructions|power netlist|simulation netlist
views-check-fails: $(VIEWS)/check/block_func_slow.undriven $(VIEWS)/check/block_func_slow.driven \
    $(VIEWS)/check/model_func_fast.undriven $(VIEWS)/check/model_func_fast.driven \
    $(VIEW_SPOILED)/model_func_slow.undriven $(VIEW_SPOILED)/model_func_slow.driven $(VIEW_SPOILED)/dhe.lef \
    $(VIEW_LAYOUT)/dhe.def tests/views/compare.py tests/views/check_views.py
	@if python3 tests/views/compare.py --tolerance $(MODEL_TOLERANCE) --name "fast model, slow block" \
	    $(VIEWS)/check/block_func_slow $(VIEWS)/check/model_func_fast > $(VIEW_SPOILED)/corners.txt; then \
	    tail -1 $(VIEW_SPOILED)/corners.txt; echo "compare.py passed the fast model against the slow block"; exit 1; fi
	@tail -1 $(VIEW_SPOILED)/corners.txt | sed 's/^/  bad case: /'
	@if python3 tests/views/compare.py --tolerance $(MODEL_TOLERANCE) --name "slow model, m_axis_tvalid 10 ps slower" \
	    $(VIEWS)/check/block_func_slow $(VIEW_SPOILED)/model_func_slow > $(VIEW_SPOILED)/arc.txt; then \
	    tail -1 $(VIEW_SPOILED)/arc.txt; echo "compare.py passed a model with a slower arc"; exit 1; fi
	@grep '^FAIL' $(VIEW_SPOILED)/arc.txt | sed 's/^/  bad case: /'
	@test $$(grep -c '^FAIL  [a-z]* m_axis_tvalid ' $(VIEW_SPOILED)/arc.txt) -eq 4 \
	    && test $$(grep -c '^FAIL' $(VIEW_SPOILED)/arc.txt) -eq 5 \
	    || { echo "compare.py did not fail exactly the setup and hold of m_axis_tvalid"; exit 1; }
	@if python3 tests/views/check_views.py $(VIEW_LAYOUT)/dhe.def $(VIEW_SPOILED) > $(VIEW_SPOILED)/layout.txt; then \
	    cat $(VIEW_SPOILED)/layout.txt; echo "check_views.py passed a spoiled abstract and netlists"; exit 1; fi
	@grep '^FAIL' $(VIEW_SPOILED)/layout.txt | sed 's/^/  bad case: /'
	@test $$(grep -cE '^FAIL  ($(VIEW_FAULTS)):' $(VIEW_SPOILED)/layout.txt) -eq 5 \
	    || { echo "check_views.py missed a fault of the spoiled views"; exit 1; }
	@grep -n -E $(VIEW_MACHINE_PATHS) constraints/dhe.sdc | sed 's/^/  bad case: constraints\/dhe.sdc:/' \
	    || { echo "the path check passed constraints/dhe.sdc"; exit 1; }
	@echo "compare.py, check_views.py and the path check fail their bad cases as they should"

.PHONY: view-files views-check-fails

# The BSDL and the STIL read by outside parsers, held to the RTL and to the cell table
# The parsers live in a virtual environment of their own, made again when their list changes.
READERS = build/readers
READERS_PYTHON = $(READERS)/env/bin/python
VIEW_READS = $(VIEWS)/dhe.bsdl $(VIEWS)/dhe_scan.stil $(VIEWS)/dhe_scan_cells.csv \
    tests/handoff/read_views.py tests/handoff/tap_description.py rtl/dhe_tap.sv rtl/dhe_pkg.sv
.PHONY: view-readers view-readers-fails
$(READERS)/readers.stamp: tests/handoff/readers.txt
	$(call stamp,$<,)
$(READERS)/env/ready: $(READERS)/readers.stamp
	rm -rf $(READERS)/env
	python3 -m venv $(READERS)/env
	$(READERS_PYTHON) -m pip install --quiet --disable-pip-version-check -r tests/handoff/readers.txt
	touch $@

$(READERS)/views.txt: $(READERS)/env/ready $(VIEW_READS)
	$(READERS_PYTHON) tests/handoff/read_views.py $(VIEWS) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@ && cat $@

view-readers: $(READERS)/views.txt

# The same on copies with a wrong opcode, an undeclared ScanIn and a short ScanLength, with a syntax
# fault in each file, and without the BSDL: each must fail on exactly its faults.
view-readers-fails: $(READERS)/env/ready $(VIEW_READS) tests/handoff/break_readers.py
	python3 tests/handoff/break_readers.py $(VIEWS) $(READERS)/bad
	@for case in wrong syntax missing; do \
	    if $(READERS_PYTHON) tests/handoff/read_views.py $(READERS)/bad/$$case > $(READERS)/bad/$$case.txt; then \
	        cat $(READERS)/bad/$$case.txt; echo "read_views.py passed the $$case descriptions"; exit 1; fi; \
	    grep '^FAIL' $(READERS)/bad/$$case.txt | cut -c1-160 | sed "s/^/  bad case $$case: /"; \
	done
	@test "$$(grep -h '^FAIL' $(READERS)/bad/wrong.txt | cut -d: -f1 | tr '\n' ,)" = "FAIL  bsdl opcodes,FAIL  stil chain contents," \
	    && grep -q 'chain_3: ScanIn scan_in\[30\]; chain_5: ScanLength' $(READERS)/bad/wrong.txt \
	    && test "$$(grep -h '^FAIL' $(READERS)/bad/syntax.txt | cut -d: -f1 | tr '\n' ,)" = "FAIL  bsdl parse,FAIL  stil parse," \
	    && test "$$(grep -h '^FAIL' $(READERS)/bad/missing.txt | cut -d: -f1 | tr '\n' ,)" = "FAIL  file," \
	    || { echo "read_views.py did not fail exactly the faults of the spoiled descriptions"; exit 1; }
	@echo "read_views.py fails its bad cases as it should"

view-files: $(VIEW_FILES) $(VIEW_CHECKS)

# Two layout sessions at a time whatever -j the caller gives, since each takes its own threads. The
# layout comes first, and runs again only where its inputs changed.
views: layout
	$(MAKE) --no-print-directory -j2 view-files
	$(MAKE) --no-print-directory views-check-fails handoff-descriptions ir-report ir-report-fails \
	    view-readers view-readers-fails
	@echo "Sessions, wall time in s:"
	@cd $(VIEWS)/logs && for file in *.seconds; do printf '  %-20s %5s\n' "$${file%.seconds}" "$$(cat $$file)"; done
	@echo "Models against the block:"
	@for case in $(VIEW_CASES); do tail -1 $(VIEWS)/check/$$case.txt | sed 's/^/  /'; done
	@ls $(VIEW_FILES)

# Sign-off: the layout to GDS, the project's own checks on it and the hand-off views, then the whole
# sign-off run
FINAL_CHECKS = build/checks_final
signoff-checks: $(FLOW)/final/dhe.gds
	python3 flow/check_floorplan.py --stitched $(FLOW)/final/dhe.def
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(FINAL_CHECKS) SHIFT_NETLIST=$(FLOW)/final/dhe.v \
	    RESET_NETLIST=$(FLOW)/final/dhe.v
	$(MAKE) --no-print-directory check-ir-drop check-ir-drop-fails
	$(MAKE) --no-print-directory check-chain-description check-chain-description-fails check-tap-procedure \
	    check-tap-procedure-fails tap-chain-gate

signoff: layout signoff-checks
	$(MAKE) --no-print-directory views
	signoff run signoff/dhe.toml -j $(SIGNOFF_JOBS)

# Gate-level checks of the stitched netlist, and the power and IR drop of the workload and of BIST on the
# final netlist; the includes come last, so that their first target is not the default
include tools/checks.mk
include tools/bist_power.mk
include tools/handoff.mk

# IR-drop report of both loads with a drop map, from the IR runs of check-ir-drop
.PHONY: ir-report ir-report-fails

IR_RUNS = $(abspath $(POWER_DIR))
IR_INPUTS = $(foreach load,$(POWER_LOADS),$(addprefix $(IR_RUNS)/$(load)/,power.txt ir/report.txt ir/log.txt \
    ir/VDD.sources ir/VSS.sources ir/VDD.voltage.csv ir/VSS.voltage.csv)) \
    $(addprefix $(IR_RUNS)/workload/ir_signoff/,report.txt log.txt VDD.sources VSS.sources VDD.voltage.csv VSS.voltage.csv)
IR_REPORT_OPTIONS = --loads $(POWER_LOADS) signoff=workload/ir_signoff --def $(FLOW)/final/dhe.def \
    $(MACROS:%=--lef $(PLATFORM_DIR)/lef/%.lef) --sram-mw "$(SRAM_IR_MW)" --sram-mw-of signoff "$(SRAM_SIGNOFF_MW)" \
    --limit $(IR_LIMIT)

$(VIEWS)/dhe_ir.rst $(VIEWS)/dhe_ir.png &: $(POWER_REPORTS) $(VIEW_LAYOUT)/dhe.def tests/bist_power/ir_report.py
	@mkdir -p $(VIEWS)
	python3 tests/bist_power/ir_report.py $(POWER_DIR) $(IR_REPORT_OPTIONS) --rst $(VIEWS)/dhe_ir.rst --png $(VIEWS)/dhe_ir.png

ir-report: $(VIEWS)/dhe_ir.rst $(VIEWS)/dhe_ir.png

# The BIST load's VSS voltages cut short, and cut to the header: the report must fail on each
IR_BAD = build/ir_report
define ir_bad_case
	rm -rf $(IR_BAD)/$(1) && mkdir -p $(IR_BAD)/$(1)
	cp -rs $(IR_RUNS)/workload $(IR_RUNS)/bist $(IR_BAD)/$(1)/
	rm $(IR_BAD)/$(1)/bist/ir/VSS.voltage.csv
	head -n $(2) $(IR_RUNS)/bist/ir/VSS.voltage.csv > $(IR_BAD)/$(1)/bist/ir/VSS.voltage.csv
	@if python3 tests/bist_power/ir_report.py $(IR_BAD)/$(1) $(IR_REPORT_OPTIONS) --rst $(IR_BAD)/$(1)/dhe_ir.rst \
	    --png $(IR_BAD)/$(1)/dhe_ir.png > $(IR_BAD)/$(1).txt 2>&1; then \
	    cat $(IR_BAD)/$(1).txt; echo "ir_report.py passed the $(1) CSV"; exit 1; fi
	@sed 's/^/  bad case: /' $(IR_BAD)/$(1).txt
	@grep -q '$(3)' $(IR_BAD)/$(1).txt || { echo "ir_report.py failed the $(1) CSV, but not on it"; exit 1; }
endef

ir-report-fails: $(POWER_REPORTS) $(VIEW_LAYOUT)/dhe.def tests/bist_power/ir_report.py
	$(call ir_bad_case,truncated,100000,VSS.voltage.csv: 99999 instances)
	$(call ir_bad_case,empty,1,VSS.voltage.csv: no rows)
	@echo "ir_report.py fails a truncated and an empty CSV as it should"

# Scan in CI: the chain targets on the stitched design, the shift and reset simulations, and their bad cases
ci-scan: check-chains check-chains-fails checks
