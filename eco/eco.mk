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
