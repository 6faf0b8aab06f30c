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
