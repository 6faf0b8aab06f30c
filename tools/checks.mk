# Gate-level checks of the stitched netlist in poppy: scan shift through every chain, and reset from X

.PHONY: checks check-scan-shift check-scan-shift-fails check-reset-x check-reset-x-fails

CHECKS_DIR = build/checks
STITCHED = build/flow/6_stitch
SHIFT_NETLIST ?= $(STITCHED)/dhe.v
SHIFT_CHAINS ?= $(STITCHED)/chains.txt
RESET_NETLIST ?= $(STITCHED)/dhe.v
CHECK_TIMEOUT = 600

# The kit's models of every cell, the clock gate included, run without their specify blocks, so the
# netlist simulates with no delay and from X in four states. The SRAMs take the bench's models.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(foreach group,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 \
    OA_RVT_TT_201020,$(CELL_MODEL_DIR)/asap7sc7p5t_$(group).v)
GATE_SIMULATE = timeout $(CHECK_TIMEOUT) $(SIMULATE) -nospecify --threads 4 --build-threads 4 --timescale 1ns/1ps \
    tb/dhe_fault_pkg.sv $(wildcard tb/macros/*.sv) $(CELL_MODELS:%=-v %)

checks: check-scan-shift check-scan-shift-fails check-reset-x check-reset-x-fails

# Scan shift
# $(1): folder that holds dhe.v, where the log goes
define scan_shift
	cycles=$$(python3 tests/scan_shift/check_chains.py $(SHIFT_CHAINS) --cycles) && \
	$(GATE_SIMULATE) $(1)/dhe.v tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb +cycles=$$cycles \
	    > $(1)/sim.log 2>&1 || { tail -20 $(1)/sim.log; echo "scan shift: the simulation failed"; exit 1; }
endef

check-scan-shift: $(STITCHED)/dhe.odb
	@mkdir -p $(CHECKS_DIR)/scan_shift
	python3 tests/scan_shift/shift_netlist.py $(SHIFT_NETLIST) $(CHECKS_DIR)/scan_shift/dhe.v
	$(call scan_shift,$(CHECKS_DIR)/scan_shift)
	python3 tests/scan_shift/check_chains.py $(SHIFT_CHAINS) $(CHECKS_DIR)/scan_shift/sim.log

# The same check on a copy with a falling-edge flop in one chain and a flop moved between two others:
# it must fail on exactly those three chains.
check-scan-shift-fails: $(STITCHED)/dhe.odb
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	python3 tests/scan_shift/shift_netlist.py $(SHIFT_NETLIST) $(CHECKS_DIR)/scan_shift_bad/dhe.v \
	    --break-chains $(SHIFT_CHAINS)
	$(call scan_shift,$(CHECKS_DIR)/scan_shift_bad)
	@if python3 tests/scan_shift/check_chains.py $(SHIFT_CHAINS) $(CHECKS_DIR)/scan_shift_bad/sim.log \
	    > $(CHECKS_DIR)/scan_shift_bad/check.txt; then \
	    cat $(CHECKS_DIR)/scan_shift_bad/check.txt; echo "check_chains.py passed a netlist with broken chains"; exit 1; fi
	@sed -n 's/^FAIL/  bad case: FAIL/p' $(CHECKS_DIR)/scan_shift_bad/check.txt
	@failed=$$(sed -n 's/^FAIL  chain \([0-9]*\):.*/\1/p' $(CHECKS_DIR)/scan_shift_bad/check.txt | sort -n | xargs); \
	broken=$$(cut -d' ' -f1 $(CHECKS_DIR)/scan_shift_bad/dhe.broken | sort -n | xargs); \
	test -n "$$broken" && test "$$failed" = "$$broken" \
	    || { echo "check_chains.py failed chains '$$failed', but chains '$$broken' are broken"; exit 1; }
	@echo "check_chains.py fails the broken chains as it should"

# Reset from X
# $(1): folder that holds dhe.v, where the log goes
define reset_x
	$(GATE_SIMULATE) $(1)/dhe.v tests/reset_x/reset_x_tb.sv --top reset_x_tb > $(1)/sim.log 2>&1
endef

check-reset-x: $(STITCHED)/dhe.odb
	@mkdir -p $(CHECKS_DIR)/reset_x
	python3 tests/reset_x/reset_netlist.py $(RESET_NETLIST) $(CHECKS_DIR)/reset_x/dhe.v
	$(call reset_x,$(CHECKS_DIR)/reset_x) || { tail -20 $(CHECKS_DIR)/reset_x/sim.log; exit 1; }
	@grep -E '^(KNOWN|UNKNOWN|IN RESET)' $(CHECKS_DIR)/reset_x/sim.log
	@grep -qx 'RESET X PASS' $(CHECKS_DIR)/reset_x/sim.log || { echo "reset_x_tb gave no verdict"; exit 1; }
	@echo "RESET X PASS"

# The same check on a copy in which the flop behind m_axis_tvalid has lost its reset: it must fail on
# that output, by its own verdict.
check-reset-x-fails: $(STITCHED)/dhe.odb
	@mkdir -p $(CHECKS_DIR)/reset_x_bad
	python3 tests/reset_x/reset_netlist.py $(RESET_NETLIST) $(CHECKS_DIR)/reset_x_bad/dhe.v \
	    --cut-reset u_packer.m_axis_tvalid
	@if $(call reset_x,$(CHECKS_DIR)/reset_x_bad); then \
	    tail -10 $(CHECKS_DIR)/reset_x_bad/sim.log; echo "reset_x_tb passed a flop without reset"; exit 1; fi
	@grep -E '^(UNKNOWN|IN RESET)' $(CHECKS_DIR)/reset_x_bad/sim.log | sed 's/^/  bad case: /'
	@grep -q 'RESET X FAIL' $(CHECKS_DIR)/reset_x_bad/sim.log && grep -q '^UNKNOWN m_axis_tvalid ' $(CHECKS_DIR)/reset_x_bad/sim.log \
	    || { tail -10 $(CHECKS_DIR)/reset_x_bad/sim.log; echo "reset_x_tb did not fail on m_axis_tvalid"; exit 1; }
	@echo "reset_x_tb fails the flop without reset as it should"
