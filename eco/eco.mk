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
