# Power of BIST on all ten SRAMs against the workload, on the routed netlist in poppy and laypnr

.PHONY: check-bist-power check-bist-power-fails check-ir-drop check-ir-drop-fails

POWER_DIR = build/bist_power
POWER_NETLIST ?= build/flow/final/dhe.v
POWER_DB ?= build/flow/final/dhe.odb
POWER_DESIGN = $(POWER_DIR)/design
POWER_LOADS = workload bist
POWER_REPORTS = $(POWER_LOADS:%=$(POWER_DIR)/%/power.txt)

# The workload is measured over the bench's whole steady window, the window of the IR drop, because its
# power changes from block to block. A shorter window is chosen with a first token and a number of cycles.
POWER_START_TOKEN ?= 0
POWER_WINDOW_CYCLES ?= 0

POWER_BENCH = $(filter-out tb/dhe_fault_pkg.sv tb/macros/%,$(shell grep -v -e '^\s*$$' -e '^\s*//' tb/bench.f)) \
    tests/bist_power/bist_power_tb.sv
POWER_SCRIPTS = tests/bist_power/power_window.py flow/activity_power.tcl flow/ir_drop.tcl flow/load.tcl constraints/dhe.sdc
POWER_SDC_workload = constraints/func.sdc
POWER_SDC_bist = constraints/bist.sdc

# Netlist and database, copied together
# The simulation takes an all-RVT copy of the netlist, since the kit's models are RVT only.
$(POWER_DESIGN)/dhe.odb: $(POWER_NETLIST) $(POWER_DB) tests/reset_x/reset_netlist.py
	@mkdir -p $(@D)
	cp $(POWER_NETLIST) $(@D)/dhe.v
	python3 tests/reset_x/reset_netlist.py $(@D)/dhe.v $(@D)/dhe_sim.v
	cp $(POWER_DB) $@

# Simulation, window and power of one load
# The dump is deleted once read, whatever the outcome, because it takes hundreds of megabytes.
$(POWER_DIR)/workload/power.txt: $(POWER_SDC_workload)
$(POWER_DIR)/bist/power.txt: $(POWER_SDC_bist)

# The dump slows the simulation several times over, and a busy machine more, so the runs get 40 minutes.
$(POWER_REPORTS): CHECK_TIMEOUT = 2400

$(POWER_REPORTS): $(POWER_DIR)/%/power.txt: $(POWER_DESIGN)/dhe.odb $(POWER_BENCH) $(POWER_SCRIPTS)
	@mkdir -p $(@D)
	$(GATE_SIMULATE) $(POWER_DESIGN)/dhe_sim.v $(POWER_BENCH) --top bist_power_tb +test=$* +vcd=$(@D)/activity.vcd \
	    +start_token=$(POWER_START_TOKEN) +window_cycles=$(POWER_WINDOW_CYCLES) > $(@D)/sim.log 2>&1 \
	    || { rm -f $(@D)/activity.vcd; tail -20 $(@D)/sim.log; echo "$*: the simulation failed"; exit 1; }
	@grep '^WINDOW' $(@D)/sim.log
	window=$$(python3 tests/bist_power/power_window.py $* $(@D)/sim.log) \
	    || { rm -f $(@D)/activity.vcd; echo "$$window"; exit 1; }; \
	set -- $$window; \
	export THREADS=4 INPUT_DB=$(POWER_DESIGN)/dhe.odb SDC_FILE=$(POWER_SDC_$*) VCD=$(@D)/activity.vcd \
	    VCD_SCOPE=bist_power_tb/bench/dut VCD_BEGIN=$$1 VCD_END=$$2; \
	env REPORT=$@ $(LAYOUT) flow/activity_power.tcl > $(@D)/power.log 2>&1 \
	    && mkdir -p $(@D)/ir $(@D)/ir_one_bump \
	    && env STAGE_DIR=$(@D)/ir BUMP_LIMIT=1000 REPORT=$(@D)/ir/report.txt \
	        $(LAYOUT) flow/ir_drop.tcl > $(@D)/ir/log.txt 2>&1 \
	    && env STAGE_DIR=$(@D)/ir_one_bump BUMP_LIMIT=1 REPORT=$(@D)/ir_one_bump/report.txt \
	        $(LAYOUT) flow/ir_drop.tcl > $(@D)/ir_one_bump/log.txt 2>&1 \
	    $(if $(filter workload,$*),&& mkdir -p $(@D)/ir_signoff \
	    && env STAGE_DIR=$(@D)/ir_signoff BUMP_LIMIT=1000 REPORT=$(@D)/ir_signoff/report.txt SRAM_IR_MW="$(SRAM_SIGNOFF_MW)" \
	        $(LAYOUT) flow/ir_drop.tcl > $(@D)/ir_signoff/log.txt 2>&1); \
	status=$$?; rm -f $(@D)/activity.vcd; \
	test $$status -eq 0 || { tail -20 $(@D)/power.log $(@D)/ir*/log.txt; rm -f $@; exit 1; }
	@if grep -E $(LAYOUT_FAILURES) $(@D)/power.log $(@D)/ir*/log.txt; then echo "$*: the log above shows a failure"; rm -f $@; exit 1; fi

check-bist-power: $(POWER_REPORTS)
	python3 tests/bist_power/compare_power.py $^

# The same comparison with the two reports swapped, and with the workload's report for both loads: each
# must fail, on the figures
define power_bad_case
	@if python3 tests/bist_power/compare_power.py $(1) $(2) > $(POWER_DIR)/$(3).txt; then \
	    cat $(POWER_DIR)/$(3).txt; echo "compare_power.py passed the $(3) reports"; exit 1; fi
	@sed -n 's/^FAIL/  bad case: FAIL/p' $(POWER_DIR)/$(3).txt
	@grep -q '^FAIL  BIST draws' $(POWER_DIR)/$(3).txt \
	    || { echo "compare_power.py failed the $(3) reports, but not on the figures"; exit 1; }
endef

check-bist-power-fails: $(POWER_REPORTS)
	$(call power_bad_case,$(POWER_DIR)/bist/power.txt,$(POWER_DIR)/workload/power.txt,swapped)
	$(call power_bad_case,$(POWER_DIR)/workload/power.txt,$(POWER_DIR)/workload/power.txt,equal)
	@echo "compare_power.py fails the swapped and the equal reports as it should"

# Static IR drop of each load at the specification's SRAM powers, fed at every bump, and the same with one
# bump a net, which must fail
export SRAM_IR_MW SRAM_SIGNOFF_MW
IR_LIMIT = $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/dhe.limits.toml)
export IR_LIMIT

check-ir-drop: $(POWER_REPORTS)
	@for solve in $(POWER_LOADS:%=%/ir) workload/ir_signoff; do \
	    report=$(POWER_DIR)/$$solve/report.txt; sed "s|^|$$solve  |" $$report; \
	    test $$(grep -c '^PASS' $$report) -eq 2 || { echo "IR drop of $$solve: not every net passed"; exit 1; }; \
	done

check-ir-drop-fails: $(POWER_REPORTS)
	@for load in $(POWER_LOADS); do \
	    report=$(POWER_DIR)/$$load/ir_one_bump/report.txt; sed "s/^/  bad case: $$load  /" $$report; \
	    test $$(grep -c '^FAIL' $$report) -eq 2 || { echo "IR drop of $$load on one bump a net: not every net failed"; exit 1; }; \
	done
	@echo "the IR check fails a grid fed at one bump a net as it should"
