# Release 1.4: the LOST bit of ERROR_SNAPSHOT, a metal-only ECO on release 1.3's final top
# Release 1.3's rtl/, model/ and flow stay as they are. The change is the patches in eco/, which
# are applied to a copy of rtl/, model/ and designs/ under the build folder.

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(shell find rtl model designs -type f -not -name '*.pyc' | sort)

.PHONY: eco-src

# The patched copy, with its file lists and design description pointing into the copy, and the
# bench's cases written by the patched model
$(ECO_SRC).inputs: FORCE $(ECO_PATCHES) $(ECO_COPIED) eco/runs.txt eco/design.py
	$(call stamp,$(ECO_PATCHES) $(ECO_COPIED) eco/runs.txt eco/design.py)

$(ECO_SRC)/patched: $(ECO_SRC).inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model designs $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	for level in slice top; do sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/$$level/files.f > $(ECO_SRC)/rtl/$$level/files.f; done
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_SRC)/cases.log
	$(PYTHON) eco/design.py --design $(ECO_SRC)/designs/ce_top.json --copy $(ECO_SRC) --runs eco/runs.txt
	@touch $@

eco-src: $(ECO_SRC)/patched
