# Revision 2 as an ECO on revision 1's layout: the patched sources, their synthesis and the ECO stages

ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/rtl.patch eco/tests.patch
ECO_FROZEN = $(RTL_LIST) $(RTL) $(sort $(wildcard tb/*.sv tb/*.f tb/*.rst tb/cells/*.sv tb/macros/*.sv model/*.py model/*.ini \
    model/*.rst tests/cases/*))
ECO_RTL_LIST = $(ECO_SRC)/files.f

# Patched copies of rtl/, tb/, model/ and tests/cases/, with a file list that names them from the root
$(ECO)/src.inputs: FORCE
	$(call stamp,$(ECO_FROZEN) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO)/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e '/^\s*$$/d' -e '/^\s*[#/]/d' -e 's|^|$(ECO_SRC)/|' $(ECO_SRC)/rtl/files.f > $(ECO_RTL_LIST)
	touch $@

eco-sources: $(ECO_SRC)/applied
.PHONY: eco-sources

# Synthesis of the patched RTL with revision 1's script and settings
ECO_RTL = $(shell cat $(ECO_RTL_LIST) 2>/dev/null)

$(ECO)/synth/inputs: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_RTL_LIST) $(ECO_RTL) tools/synth.tcl $(SDC),MACROS)

$(ECO)/synth/dhe.v: $(ECO)/synth/inputs
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_LIST=$(ECO_RTL_LIST) SDC_FILE=constraints/func.sdc NUM_THREADS=$(THREADS) \
	    $(SYNTHESIZE) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }

eco-synth: $(ECO)/synth/dhe.v
.PHONY: eco-synth

# A tree for the checks and views of the ECO layout
# It holds the patched rtl/, tb/, model/ and tests/cases/, links to every other file of the project,
# and a build folder whose final layout and chain table are the ECO's. The project's own checks and
# views then run there unchanged, with LAYOUT_GIVEN=1 so that nothing remakes the layout.
ECO_TREE = $(ECO)/tree
ECO_FINAL = $(ECO)/layout/final
ECO_LINKED = Makefile design.json constraints doc eco flow runs signoff tools
ECO_TREE_MAKE = $(MAKE) --no-print-directory -C $(ECO_TREE) LAYOUT_GIVEN=1

$(ECO_TREE)/ready: $(ECO_SRC)/applied
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)/tests $(ECO_TREE)/build/flow/6_stitch
	for name in rtl tb model; do ln -s $(abspath $(ECO_SRC))/$$name $(ECO_TREE)/$$name; done
	for name in $(ECO_LINKED); do ln -s $(CURDIR)/$$name $(ECO_TREE)/$$name; done
	for name in $(filter-out cases,$(notdir $(wildcard tests/*))); do ln -s $(CURDIR)/tests/$$name $(ECO_TREE)/tests/$$name; done
	ln -s $(abspath $(ECO_SRC))/tests/cases $(ECO_TREE)/tests/cases
	ln -s $(abspath $(ECO_FINAL)) $(ECO_TREE)/build/flow/final
	ln -s $(abspath $(ECO_FINAL))/chains.txt $(ECO_TREE)/build/flow/6_stitch/chains.txt
	ln -s $(abspath $(ECO_FINAL))/dhe.odb $(ECO_TREE)/build/flow/6_stitch/dhe.odb
	touch $@

eco-tree: $(ECO_TREE)/ready
.PHONY: eco-tree

# Cone transfer: the changed registers' cones of the patched netlist, brought into the frozen final
# netlist, and that netlist proved against the patched RTL
$(ECO)/cones/inputs: $(ECO)/synth/dhe.v $(FLOW)/final/dhe.odb FORCE
	$(call stamp,$(ECO)/synth/dhe.v $(FLOW)/final/dhe.v eco/cones.py,)

$(ECO)/cones/change.json: $(ECO)/cones/inputs
	python3 eco/cones.py --frozen $(FLOW)/final/dhe.v --new $(ECO)/synth/dhe.v --out $(@D) > $(@D)/log.txt 2>&1 \
	    || { tail -20 $(@D)/log.txt; exit 1; }
	@grep '^cones: cells_added' $(@D)/log.txt

ECO_PROOF_DIR = $(shell mkdir -p build/eco && realpath build)/eco/cones_proof
$(ECO)/cones_proof/passed: $(ECO)/cones/change.json
	@mkdir -p $(ECO)/cones_proof
	$(call equivalence,$(ECO_PROOF_DIR),$(ECO)/cones/dhe_patched.v,$(ECO)/synth/stages,$(ECO_RTL_LIST))
	touch $@

eco-cones: $(ECO)/cones_proof/passed
.PHONY: eco-cones

# ECO stages on the frozen final database, each from the one before
# Spares: 1% of the placed cells in clusters, kept 3 um clear of macros and the keep-out. The repair
# after the tree's new leaves takes at most two rounds.
SPARE_SHARE = 0.01
SPARE_CLEARANCE = 3
ECO_REPAIR_ROUNDS = 2
ECO_LAYOUT = $(ECO)/layout
ECO_COMMON = eco/common.tcl eco/change_list.py flow/load.tcl flow/corners.tcl tools/layout_hooks.tcl tools/eco_hooks.tcl $(SDC)
ECO_STAGE_SETTINGS = $(FLOW_SETTINGS) CTS_CLUSTER_SIZE SCAN_CHAINS SPARE_SHARE SPARE_CLEARANCE ECO_REPAIR_ROUNDS MACRO_HALO MIN_ROUTING_LAYER \
    MAX_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN CAP_MARGIN FILL_CELLS ROUTE_ITERATIONS
export SCAN_CHAINS SPARE_SHARE SPARE_CLEARANCE ECO_REPAIR_ROUNDS MACRO_HALO FILL_CELLS ROUTE_ITERATIONS SETUP_MARGIN \
    HOLD_MARGIN SLEW_MARGIN CAP_MARGIN

# $(1) stage, $(2) script, $(3) previous database
define eco_stage
$(ECO_LAYOUT)/$(1)/inputs: $(3) $(ECO)/cones/change.json FORCE
	$$(call stamp,$(3) $(ECO)/cones/change.json $(2) $(ECO_COMMON),$(ECO_STAGE_SETTINGS))

$(ECO_LAYOUT)/$(1)/dhe.odb: $(ECO_LAYOUT)/$(1)/inputs
	$$(call layout,$(2),INPUT_DB=$(3) CHANGES=$(ECO)/cones/change.json)
endef

$(eval $(call eco_stage,1_logic,eco/logic.tcl,$(FLOW)/final/dhe.odb))
$(eval $(call eco_stage,2_spares,eco/spares.tcl,$(ECO_LAYOUT)/1_logic/dhe.odb))
$(eval $(call eco_stage,3_scan,eco/scan.tcl,$(ECO_LAYOUT)/2_spares/dhe.odb))
$(eval $(call eco_stage,4_clock,eco/clock.tcl,$(ECO_LAYOUT)/3_scan/dhe.odb))
$(eval $(call eco_stage,5_route,eco/route.tcl,$(ECO_LAYOUT)/4_clock/dhe.odb))
$(eval $(call eco_stage,final,eco/final.tcl,$(ECO_LAYOUT)/5_route/dhe.odb))

$(ECO_FINAL)/dhe.gds: $(ECO_FINAL)/dhe.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_FINAL)/dhe.def $@ > $(ECO_FINAL)/gds.log 2>&1 || { tail -20 $(ECO_FINAL)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_FINAL)/gds.log

$(ECO_FINAL)/dhe.png: $(ECO_FINAL)/dhe.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_FINAL)/dhe.def IMAGE=$@ IMAGE_WIDTH=700 IMAGE_DENSITY=0 \
	    IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" openroad -threads $(THREADS) -exit flow/image.tcl > $(ECO_FINAL)/image.log 2>&1 \
	    || { tail -5 $(ECO_FINAL)/image.log; exit 1; }
	@test -s $@

eco-layout: $(ECO)/cones_proof/passed $(ECO_FINAL)/dhe.gds $(ECO_FINAL)/dhe.png
.PHONY: eco-layout

# The frozen table's exceptions, committed in signoff/dhe_eco_frozen.toml, against the change list
$(ECO)/frozen_except.toml: $(ECO)/cones/change.json eco/frozen_except.py
	python3 eco/frozen_except.py $< $@

eco-frozen-except: $(ECO)/frozen_except.toml
	@cmp -s $< signoff/dhe_eco_frozen.toml \
	    || { echo "signoff/dhe_eco_frozen.toml differs from the change list's exceptions in $<"; exit 1; }
	@echo "signoff/dhe_eco_frozen.toml matches the change list"
.PHONY: eco-frozen-except

# The project's checks and the hand-off views on the ECO layout, in the tree
eco-checks: $(ECO_TREE)/ready $(ECO_FINAL)/dhe.gds
	$(ECO_TREE_MAKE) signoff-checks
	$(ECO_TREE_MAKE) check-bist-power check-bist-power-fails

eco-views: $(ECO_TREE)/ready $(ECO_FINAL)/dhe.gds $(ECO_FINAL)/dhe.png
	$(ECO_TREE_MAKE) views
	$(MAKE) --no-print-directory eco-views-version-fails

# Revision 1's TAP views against the ECO: a BSDL and BIST procedures written from rtl/ carry IDCODE
# version 1, so the procedure of a good die must fail on the ECO netlist at its IDCODE scan alone,
# where the netlist answers 2de50001, and the BSDL must fail against the patched TAP.
ECO_VERSION1 = $(ECO)/version1
ECO_HANDOFF_DESIGN = $(ECO_TREE)/build/handoff/design/dhe.v
eco-views-version-fails: $(ECO_TREE)/ready $(READERS)/env/ready
	rm -rf $(ECO_VERSION1) && mkdir -p $(ECO_VERSION1)
	python3 tests/handoff/tap_description.py $(ECO_VERSION1) --tap rtl/dhe_tap.sv --package rtl/dhe_pkg.sv \
	    --bist-cycles $(BIST_CYCLES) --fault $(FAULT_SRAM):$(FAULT_ADDRESS) --instances $(CHAIN_INSTANCES) \
	    --fault-instance $(CHAIN_FAULT_INSTANCE) > $(ECO_VERSION1)/description.log
	@if $(GATE_SIMULATE) $(ECO_HANDOFF_DESIGN) tests/handoff/tap_player_tb.sv --top tap_player_tb \
	    +procedure=$(ECO_VERSION1)/dhe_bist_good.svf > $(ECO_VERSION1)/player.log 2>&1; then \
	    grep -E '^PROCEDURE' $(ECO_VERSION1)/player.log; echo "revision 1's procedure passed on the ECO netlist"; exit 1; fi
	@grep -E '^(MISMATCH|PROCEDURE)' $(ECO_VERSION1)/player.log | sed 's/^/  bad case: /' | cut -c1-160
	@grep -q '^MISMATCH .*SDR 32: .*tdo read 2de50001' $(ECO_VERSION1)/player.log \
	    && grep -q '^PROCEDURE FAIL: .* in 1 of ' $(ECO_VERSION1)/player.log \
	    || { echo "revision 1's procedure did not fail on the IDCODE scan alone"; exit 1; }
	cp $(ECO_TREE)/build/views/dhe_scan.stil $(ECO_TREE)/build/views/dhe_scan_cells.csv $(ECO_VERSION1)/
	@if $(READERS_PYTHON) tests/handoff/read_views.py $(ECO_VERSION1) --tap $(ECO_SRC)/rtl/dhe_tap.sv \
	    --package $(ECO_SRC)/rtl/dhe_pkg.sv > $(ECO_VERSION1)/readers.txt; then \
	    cat $(ECO_VERSION1)/readers.txt; echo "revision 1's BSDL passed against the patched TAP"; exit 1; fi
	@grep '^FAIL' $(ECO_VERSION1)/readers.txt | sed 's/^/  bad case: /' | cut -c1-160
	@test "$$(grep '^FAIL' $(ECO_VERSION1)/readers.txt | cut -d: -f1 | tr '\n' ,)" = "FAIL  bsdl idcode," \
	    || { echo "read_views.py did not fail revision 1's BSDL on its IDCODE alone"; exit 1; }
	@echo "revision 1's BSDL and procedure fail against the ECO as they should"

.PHONY: eco-checks eco-views eco-views-version-fails
