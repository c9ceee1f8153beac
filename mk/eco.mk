# ECO SOURCES
# The late change lives as patches in eco/, applied to a copy of rtl/, tb/ and model/ under
# $(ECO_SRC), so the frozen sources still rebuild the signed-off database. The ECO's synthesis and
# signoff/mre_bank_eco.toml read that copy. Patches apply in name order, and any hunk that does not
# apply exactly, offsets aside, stops the build.
ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(shell find rtl tb model -type f 2>/dev/null)

.PHONY: eco-src eco-function
eco-src: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(ECO_INPUTS) mk/eco.mk
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco-src: rejected hunks"; exit 1; fi
	touch $@

# FUNCTION OF THE PATCHED BANK
ECO_FUNCTION_GROUPS ?= design,bench,coverage,mutants

eco-function: eco-src
	signoff run signoff/mre_bank_eco.toml -j 4 --only $(ECO_FUNCTION_GROUPS) --out $(BUILD)/eco/signoff_function
