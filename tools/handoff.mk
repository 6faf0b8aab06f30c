# Scan and BIST hand-off descriptions of the final layout, held to the stitch and replayed in poppy

.PHONY: handoff-descriptions check-chain-description check-chain-description-fails check-tap-procedure \
    check-tap-procedure-fails tap-chain-gate tap-chain-rtl

HANDOFF_VIEWS ?= build/views
HANDOFF_DIR ?= build/handoff
HANDOFF_DEF = $(FLOW)/final/dhe.def
HANDOFF_NETLIST = $(FLOW)/final/dhe.v
HANDOFF_CHAINS = $(FLOW)/6_stitch/chains.txt
HANDOFF_DESIGN = $(HANDOFF_DIR)/design/dhe.v

# A run on all ten SRAMs took 2,752 clk cycles from Update-DR to done in the RTL, and the procedures
# wait 4,000 for an encoder that has a little left to drain.
BIST_CYCLES = 4000

# The failing die: one bit of u_token_ram2 stuck at 0, which March C- finds first at its own address.
# On the accelerator's chain the same SRAM fails in instance 5.
FAULT_SRAM = u_token_ram2
FAULT_ADDRESS = 71
FAULT_BIT = 200
FAULT_VALUE = 0
CHAIN_INSTANCES = 16
CHAIN_FAULT_INSTANCE = 5
FAULT_PLUSARGS = +fault_address=$(FAULT_ADDRESS) +fault_bit=$(FAULT_BIT) +fault_value=$(FAULT_VALUE)

SCAN_VIEWS = $(addprefix $(HANDOFF_VIEWS)/,dhe_scan_cells.csv dhe_scan.stil dhe_scan.def)
TAP_VIEWS = $(addprefix $(HANDOFF_VIEWS)/,dhe.bsdl dhe_bist_good.svf dhe_bist_fail.svf \
    dhe_bist_chain$(CHAIN_INSTANCES)_good.svf dhe_bist_chain$(CHAIN_INSTANCES)_fail.svf)

# Descriptions
$(SCAN_VIEWS) &: $(HANDOFF_DEF) tests/handoff/scan_description.py tests/handoff/layout_chains.py
	python3 tests/handoff/scan_description.py $(HANDOFF_DEF) $(HANDOFF_VIEWS)

$(TAP_VIEWS) &: rtl/dhe_tap.sv rtl/dhe_pkg.sv tests/handoff/tap_description.py
	python3 tests/handoff/tap_description.py $(HANDOFF_VIEWS) --bist-cycles $(BIST_CYCLES) \
	    --fault $(FAULT_SRAM):$(FAULT_ADDRESS) --instances $(CHAIN_INSTANCES) --fault-instance $(CHAIN_FAULT_INSTANCE)

handoff-descriptions: $(SCAN_VIEWS) $(TAP_VIEWS)
	@ls $^

# All-RVT copy of the final netlist for the kit's models
$(HANDOFF_DESIGN): $(HANDOFF_NETLIST) tests/reset_x/reset_netlist.py
	@mkdir -p $(@D)
	python3 tests/reset_x/reset_netlist.py $< $@

# Chain description
# The shift simulation measures each chain's length and inversion on the final netlist, and the layout
# tool reads the SCANCHAINS fragment into the final DEF and writes it out again, of which only that
# section is kept.
$(HANDOFF_DIR)/scan_shift/sim.log: $(HANDOFF_DESIGN) $(HANDOFF_CHAINS) tests/scan_shift/scan_shift_tb.sv
	@mkdir -p $(@D)
	cycles=$$(python3 tests/scan_shift/check_chains.py $(HANDOFF_CHAINS) --cycles) && \
	$(GATE_SIMULATE) $< tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb +cycles=$$cycles > $(@D)/run.log 2>&1 \
	    || { tail -20 $(@D)/run.log; echo "scan shift: the simulation failed"; exit 1; }
	mv $(@D)/run.log $@

$(HANDOFF_DIR)/readback/scanchains.def: $(HANDOFF_VIEWS)/dhe_scan.def $(HANDOFF_DEF) tests/handoff/scan_readback.tcl
	@mkdir -p $(@D)
	env THREADS=4 FINAL_DEF=$(HANDOFF_DEF) SCAN_DEF=$< READBACK_DEF=$(@D)/dhe.def $(LAYOUT) tests/handoff/scan_readback.tcl \
	    > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; rm -f $(@D)/dhe.def; exit 1; }
	@grep 'Scan readback' $(@D)/log.txt
	sed -n '/^SCANCHAINS/,/^END SCANCHAINS/p' $(@D)/dhe.def > $@
	rm -f $(@D)/dhe.def
	@test -s $@ || { echo "the layout tool wrote no SCANCHAINS"; exit 1; }

define check_description
	python3 tests/handoff/check_scan_description.py $(1) --chains $(HANDOFF_CHAINS) \
	    --log $(HANDOFF_DIR)/scan_shift/sim.log --readback $(HANDOFF_DIR)/readback/scanchains.def
endef

check-chain-description: $(SCAN_VIEWS) $(HANDOFF_DIR)/scan_shift/sim.log $(HANDOFF_DIR)/readback/scanchains.def
	$(call check_description,$(HANDOFF_VIEWS))

# The same check on a copy with two flops swapped in the table of one chain, the STIL inversion of
# another flipped and an element dropped from the DEF of a third: it must fail on exactly those three.
check-chain-description-fails: $(SCAN_VIEWS) $(HANDOFF_DIR)/scan_shift/sim.log $(HANDOFF_DIR)/readback/scanchains.def
	python3 tests/handoff/break_description.py $(HANDOFF_VIEWS) $(HANDOFF_DIR)/description_bad
	@if $(call check_description,$(HANDOFF_DIR)/description_bad) > $(HANDOFF_DIR)/description_bad/check.txt; then \
	    cat $(HANDOFF_DIR)/description_bad/check.txt; echo "check_scan_description.py passed a broken description"; exit 1; fi
	@sed -n 's/^FAIL/  bad case: FAIL/p' $(HANDOFF_DIR)/description_bad/check.txt | cut -c1-240
	@failed=$$(sed -n 's/^FAIL  chain \([0-9]*\):.*/\1/p' $(HANDOFF_DIR)/description_bad/check.txt | sort -n | xargs); \
	broken=$$(cat $(HANDOFF_DIR)/description_bad/broken.txt); \
	test "$$failed" = "$$broken" || { echo "check_scan_description.py failed chains '$$failed', but chains '$$broken' are broken"; exit 1; }
	@echo "check_scan_description.py fails the broken description as it should"

# TAP procedures
# $(1): log, $(2): procedure, $(3): more plusargs. A run passes on its own verdict and exit code.
define tap_player
	$(GATE_SIMULATE) $(HANDOFF_DESIGN) tests/handoff/tap_player_tb.sv --top tap_player_tb +procedure=$(2) $(3) > $(1) 2>&1
endef

define player_passed
	@grep -E '^(FAULT|MISMATCH|PROCEDURE)' $(1) | cut -c1-200
	@grep -q '^PROCEDURE PASS' $(1) || { echo "$(1): no PROCEDURE PASS"; exit 1; }
endef

check-tap-procedure: $(HANDOFF_DESIGN) $(TAP_VIEWS) tests/handoff/tap_player_tb.sv
	@mkdir -p $(HANDOFF_DIR)/tap
	$(call tap_player,$(HANDOFF_DIR)/tap/good.log,$(HANDOFF_VIEWS)/dhe_bist_good.svf) \
	    || { tail -20 $(HANDOFF_DIR)/tap/good.log; exit 1; }
	$(call player_passed,$(HANDOFF_DIR)/tap/good.log)
	$(call tap_player,$(HANDOFF_DIR)/tap/fail.log,$(HANDOFF_VIEWS)/dhe_bist_fail.svf,+fault=$(FAULT_SRAM) $(FAULT_PLUSARGS)) \
	    || { tail -20 $(HANDOFF_DIR)/tap/fail.log; exit 1; }
	$(call player_passed,$(HANDOFF_DIR)/tap/fail.log)

# The good die's procedure on the failing die: it must fail on the status scan alone, having read
# the status that the failing die's procedure expects.
check-tap-procedure-fails: $(HANDOFF_DESIGN) $(TAP_VIEWS) tests/handoff/tap_player_tb.sv
	@mkdir -p $(HANDOFF_DIR)/tap
	@if $(call tap_player,$(HANDOFF_DIR)/tap/bad.log,$(HANDOFF_VIEWS)/dhe_bist_good.svf,+fault=$(FAULT_SRAM) $(FAULT_PLUSARGS)); then \
	    grep -E '^PROCEDURE' $(HANDOFF_DIR)/tap/bad.log; echo "the good die's procedure passed on a failing die"; exit 1; fi
	@grep -E '^(FAULT|MISMATCH|PROCEDURE)' $(HANDOFF_DIR)/tap/bad.log | sed 's/^/  bad case: /' | cut -c1-200
	@grep -q '^PROCEDURE FAIL: [0-9]* bits differ in 1 of ' $(HANDOFF_DIR)/tap/bad.log \
	    || { echo "the bad case did not fail on exactly one scan"; exit 1; }
	@read=$$(sed -n 's/^MISMATCH .* bits differ, tdo read \([0-9a-f]*\)$$/\1/p' $(HANDOFF_DIR)/tap/bad.log | sed 's/^0*//'); \
	expected=$$(grep -A2 '^! Result' $(HANDOFF_VIEWS)/dhe_bist_fail.svf | sed -n 's/^SDR .* TDO (\([0-9A-F]*\)).*/\1/p' \
	    | tr A-F a-f | sed 's/^0*//'); \
	test -n "$$read" && test "$$read" = "$$expected" \
	    || { echo "the failing die read '$$read', its procedure expects '$$expected'"; exit 1; }
	@echo "the good die's procedure fails on the failing die, which reads its own procedure's status"

# Sixteen instances on one TAP chain
# The chain bench, and the chain's procedure with one failing instance, run on sixteen copies of the
# final netlist (about a minute and 2.6 GB each), and on the RTL.
CHAIN_BENCH = $(filter-out tb/dhe_fault_pkg.sv tb/macros/%,$(shell grep -v -e '^\s*$$' -e '^\s*//' tb/dhe_tap_chain.f))
RTL_SIMULATE = timeout $(CHECK_TIMEOUT) $(SIMULATE) --threads 4 --build-threads 4 --timescale 1ns/1ps \
    -f $(RTL_LIST) tb/cells/ICGx1_ASAP7_75t_R.sv tb/dhe_fault_pkg.sv $(wildcard tb/macros/*.sv)
CHAIN_FAULT = '+fault=chain[$(CHAIN_FAULT_INSTANCE)].u_dhe.$(FAULT_SRAM)' $(FAULT_PLUSARGS)
CHAIN_PROCEDURE = $(HANDOFF_VIEWS)/dhe_bist_chain$(CHAIN_INSTANCES)

tap-chain-gate: $(HANDOFF_DESIGN) $(TAP_VIEWS) tests/handoff/tap_player_tb.sv
	@mkdir -p $(HANDOFF_DIR)/chain_gate
	$(GATE_SIMULATE) $(HANDOFF_DESIGN) $(CHAIN_BENCH) --top dhe_tap_chain_tb > $(HANDOFF_DIR)/chain_gate/bench.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/chain_gate/bench.log; exit 1; }
	@grep -E '^(ERROR|BENCH)' $(HANDOFF_DIR)/chain_gate/bench.log
	@grep -qx 'BENCH PASS' $(HANDOFF_DIR)/chain_gate/bench.log || { echo "chain bench: no BENCH PASS"; exit 1; }
	$(GATE_SIMULATE) $(HANDOFF_DESIGN) tests/handoff/tap_player_tb.sv --top tap_player_tb -G INSTANCES=$(CHAIN_INSTANCES) \
	    +procedure=$(CHAIN_PROCEDURE)_fail.svf $(CHAIN_FAULT) > $(HANDOFF_DIR)/chain_gate/procedure.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/chain_gate/procedure.log; exit 1; }
	$(call player_passed,$(HANDOFF_DIR)/chain_gate/procedure.log)

tap-chain-rtl: $(TAP_VIEWS) tests/handoff/tap_player_tb.sv
	@mkdir -p $(HANDOFF_DIR)/chain_rtl
	$(RTL_SIMULATE) $(CHAIN_BENCH) --top dhe_tap_chain_tb > $(HANDOFF_DIR)/chain_rtl/bench.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/chain_rtl/bench.log; exit 1; }
	@grep -E '^(ERROR|BENCH)' $(HANDOFF_DIR)/chain_rtl/bench.log
	@grep -qx 'BENCH PASS' $(HANDOFF_DIR)/chain_rtl/bench.log || { echo "chain bench: no BENCH PASS"; exit 1; }
	$(RTL_SIMULATE) tests/handoff/tap_player_tb.sv --top tap_player_tb -G INSTANCES=$(CHAIN_INSTANCES) \
	    +procedure=$(CHAIN_PROCEDURE)_good.svf > $(HANDOFF_DIR)/chain_rtl/procedure.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/chain_rtl/procedure.log; exit 1; }
	$(call player_passed,$(HANDOFF_DIR)/chain_rtl/procedure.log)
