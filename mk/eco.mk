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

# BANK ECO ON THE SIGNED-OFF DATABASE
# The late change is made on the bank's routed database by eco/flow/eco.tcl. Its stages follow the
# level's: ECO logic, insertion with repair and fill, detailed route, threshold swap, finish and
# views, under $(BUILD)/mre_bank_eco. The patched sources come from eco-src above.
ECO_BANK_DIR := $(BUILD)/mre_bank_eco
ECO_TOP_DIR  := $(BUILD)/mre_top_eco
FROZEN_BANK  := $(BUILD)/mre_bank

mre_bank_eco_ENV = LEVEL=mre_bank SDC_FILE=constraints/mre_bank.sdc $(FLOW_ENV)
ECO_FLOW := eco/flow/mre_bank_eco.tcl

.PHONY: mre_bank_eco-synth mre_bank_eco-insert mre_bank_eco-route mre_bank_eco-swap mre_bank_eco-mend mre_bank_eco-final \
        mre_bank_eco-views \
        mre_top_eco-gds

# ECO LOGIC
# Proved against the patched module and mapped as the level's synthesis maps.
$(ECO_BANK_DIR)/1_eco.stamp: $(ECO_SRC)/.applied FORCE
	$(call stamp,eco/flow/synth.tcl $(ECO_FLOW) eco/flow/mre_bank_align_eco.sv flow/mre_bank.tcl \
	  $(FLOW_COMMON) $(mre_bank_RTL) $(ECO_BANK_RTL))
$(ECO_BANK_DIR)/1_eco.json: $(ECO_BANK_DIR)/1_eco.stamp
	@mkdir -p $(@D)/logs
	$(mre_bank_eco_ENV) RTL_FILES="$(mre_bank_RTL)" ECO_RTL_DIR=$(ECO_SRC)/rtl OUTPUT=$@ \
	  $(YOSYS) eco/flow/synth.tcl -l $(@D)/logs/1_eco.log

# PATCHED BANK
# The whole patched bank synthesized by the level's own script, which is what the ECO's database
# is compared with register by register.
ECO_BANK_RTL = $(patsubst $(RTL_DIR)/%,$(ECO_SRC)/rtl/%,$(mre_bank_RTL))
$(ECO_BANK_DIR)/1_synth.stamp: $(ECO_SRC)/.applied FORCE
	$(call stamp,flow/synth.tcl flow/mre_bank.tcl $(FLOW_COMMON) $(ECO_BANK_RTL))
$(ECO_BANK_DIR)/1_synth.v: $(ECO_BANK_DIR)/1_synth.stamp
	@mkdir -p $(@D)/logs
	$(mre_bank_eco_ENV) RTL_FILES="$(ECO_BANK_RTL)" OUTPUT=$@.tmp $(YOSYS) flow/synth.tcl -l $(@D)/logs/1_synth.log
	mv $@.tmp $@

# INSERTION, REPAIR AND FILL
$(ECO_BANK_DIR)/5_1_eco.stamp: $(ECO_BANK_DIR)/1_eco.json $(FROZEN_BANK)/6_final.odb FORCE
	$(call stamp,eco/flow/eco.tcl eco/flow/swap_paths.tcl $(ECO_FLOW) flow/mre_bank.tcl $(FLOW_COMMON) constraints/mre_bank.sdc \
	  $(ECO_BANK_DIR)/1_eco.json $(FROZEN_BANK)/6_final.odb $(FROZEN_BANK)/1_synth.v)
$(ECO_BANK_DIR)/5_1_eco.odb: $(ECO_BANK_DIR)/5_1_eco.stamp
	$(mre_bank_eco_ENV) INPUT=$(FROZEN_BANK)/6_final.odb ECO_FROZEN_NETLIST=$(FROZEN_BANK)/1_synth.v \
	  ECO_NETLIST=$(ECO_BANK_DIR)/1_eco.json OUTPUT=$@.tmp \
	  $(OPENROAD) eco/flow/eco.tcl -log $(@D)/logs/5_1_eco.log > /dev/null
	mv $@.tmp $@

# DETAILED ROUTE, SWAP, FINISH AND VIEWS
# The level's own route and finish scripts, run on the ECO's folder. The route takes the level's
# route thread count. A route that stops on DRT-1231 (a pin without an access point) is run once
# more after eco/flow/unroute.tcl has taken the wires off the nets on the pins that its log names;
# any other failure, or a second one, stops the build.
ECO_DRT = openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/drt.tcl
$(ECO_BANK_DIR)/5_route.stamp: $(ECO_BANK_DIR)/5_1_eco.odb FORCE
	$(call stamp,flow/drt.tcl eco/flow/unroute.tcl flow/mre_bank.tcl $(FLOW_COMMON) constraints/mre_bank.sdc $(ECO_BANK_DIR)/5_1_eco.odb)
$(ECO_BANK_DIR)/5_route.odb: $(ECO_BANK_DIR)/5_route.stamp
	rm -f $(@D)/5_1_eco_retry.odb $(@D)/logs/5_route_retry.log
	if ! $(mre_bank_eco_ENV) INPUT=$(ECO_BANK_DIR)/5_1_eco.odb OUTPUT=$@.tmp $(ECO_DRT) -log $(@D)/logs/5_route.log > /dev/null; then \
	  grep -q 'DRT-1231' $(@D)/logs/5_route.log || exit 1; \
	  echo "eco route: DRT-1231 in the first route, unrouting the named pins' nets and routing again"; \
	  $(mre_bank_eco_ENV) INPUT=$(ECO_BANK_DIR)/5_1_eco.odb ROUTE_LOG=$(@D)/logs/5_route.log \
	    OUTPUT=$(@D)/5_1_eco_retry.odb $(OPENROAD) eco/flow/unroute.tcl -log $(@D)/logs/5_unroute.log > /dev/null || exit 1; \
	  $(mre_bank_eco_ENV) INPUT=$(@D)/5_1_eco_retry.odb OUTPUT=$@.tmp $(ECO_DRT) -log $(@D)/logs/5_route_retry.log > /dev/null || exit 1; \
	fi
	mv $@.tmp $@

# The swap after the route is the ECO's own, on the paths through its cells with extracted
# parasitics, and never the level's swap of the whole block.
$(ECO_BANK_DIR)/5_2_swap.stamp: $(ECO_BANK_DIR)/5_route.odb FORCE
	$(call stamp,eco/flow/swap.tcl eco/flow/swap_paths.tcl $(ECO_FLOW) flow/extract.tcl flow/mre_bank.tcl $(FLOW_COMMON) \
	  constraints/mre_bank.sdc $(ECO_BANK_DIR)/5_route.odb)
$(ECO_BANK_DIR)/5_2_swap.odb: $(ECO_BANK_DIR)/5_2_swap.stamp
	$(mre_bank_eco_ENV) INPUT=$(ECO_BANK_DIR)/5_route.odb OUTPUT=$@.tmp \
	  $(OPENROAD) eco/flow/swap.tcl -log $(@D)/logs/5_2_swap.log > /dev/null
	mv $@.tmp $@

# The level's route mend (flow/mend.tcl) on the swapped database: the V1 corner-spacing sites of
# the bank, the frozen ones included, and any violation that the ECO's route left.
$(ECO_BANK_DIR)/5_3_mend.stamp: $(ECO_BANK_DIR)/5_2_swap.odb FORCE
	$(call stamp,flow/mend.tcl flow/v1_space.py flow/mre_bank.tcl $(FLOW_COMMON) constraints/mre_bank.sdc \
	  $(ECO_BANK_DIR)/5_2_swap.odb $(ECO_BANK_DIR)/5_route_drc.rpt)
$(ECO_BANK_DIR)/5_3_mend.odb: $(ECO_BANK_DIR)/5_3_mend.stamp
	$(call run_mend,$(mre_bank_eco_ENV),$(ECO_BANK_DIR)/5_2_swap.odb)

$(ECO_BANK_DIR)/6_final.stamp: $(ECO_BANK_DIR)/5_3_mend.odb FORCE
	$(call stamp,flow/finish.tcl flow/mre_bank.tcl $(FLOW_COMMON) constraints/mre_bank.sdc $(ECO_BANK_DIR)/5_3_mend.odb)
$(ECO_BANK_DIR)/6_final.odb: $(ECO_BANK_DIR)/6_final.stamp
	$(mre_bank_eco_ENV) INPUT=$(ECO_BANK_DIR)/5_3_mend.odb OUTPUT=$@.tmp \
	  $(OPENROAD) flow/finish.tcl -log $(@D)/logs/6_final.log > /dev/null
	mv $@.tmp $@

$(ECO_BANK_DIR)/6_views.stamp: $(ECO_BANK_DIR)/6_final.odb FORCE
	$(call stamp,flow/finish.tcl flow/mre_bank.tcl $(FLOW_COMMON) constraints/mre_bank.sdc $(ECO_BANK_DIR)/6_final.odb)
$(ECO_BANK_DIR)/6_final_%.lib: $(ECO_BANK_DIR)/6_views.stamp
	$(mre_bank_eco_ENV) INPUT=$(@D)/6_final.odb OUTPUT=$@.tmp VIEW_CORNER=$* FINISH_STEP=view \
	  $(OPENROAD) flow/finish.tcl -log $(@D)/logs/6_view_$*.log > /dev/null
	mv $@.tmp $@
$(ECO_BANK_DIR)/6_final.gds: $(ECO_BANK_DIR)/6_views.stamp
	$(mre_bank_eco_ENV) INPUT=$(@D)/6_final.odb OUTPUT=$@.tmp FINISH_STEP=gds \
	  $(OPENROAD) flow/finish.tcl -log $(@D)/logs/6_gds.log > /dev/null
	mv $@.tmp $@

mre_bank_eco-synth: $(ECO_BANK_DIR)/1_eco.json
mre_bank_eco-insert: $(ECO_BANK_DIR)/5_1_eco.odb
mre_bank_eco-route: $(ECO_BANK_DIR)/5_route.odb
mre_bank_eco-swap: $(ECO_BANK_DIR)/5_2_swap.odb
mre_bank_eco-mend: $(ECO_BANK_DIR)/5_3_mend.odb
mre_bank_eco-final: $(ECO_BANK_DIR)/1_synth.v $(ECO_BANK_DIR)/6_final.odb $(ECO_BANK_DIR)/6_final.gds
mre_bank_eco-views: mre_bank_eco-final $(foreach corner,slow typical fast,$(ECO_BANK_DIR)/6_final_$(corner).lib)

# TOP ON THE ECO'D BANK
# The ECO keeps the bank's outline, pins and pin order, so its abstract must equal the frozen one,
# and the top's routed database stands as it is. Only the top's GDS is streamed again, with the
# ECO'd bank's layout, from a view folder that takes the ECO'd bank and the frozen repacker.
$(ECO_TOP_DIR)/views/.linked: $(ECO_BANK_DIR)/6_final.gds $(ECO_BANK_DIR)/6_final_slow.lib
	@if ! cmp -s $(FROZEN_BANK)/6_final.lef $(ECO_BANK_DIR)/6_final.lef; then \
	  echo "the ECO changed the bank's abstract, so the top must be rebuilt on it"; exit 1; fi
	@mkdir -p $(@D)
	ln -sfn ../../mre_bank_eco $(@D)/mre_bank
	ln -sfn ../../mre_repacker $(@D)/mre_repacker
	touch $@

$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/views/.linked $(BUILD)/mre_top/6_final.odb $(BUILD)/mre_repacker/6_final.gds
	@mkdir -p $(@D)/logs
	LEVEL=mre_top SDC_FILE=constraints/mre_top.sdc $(FLOW_ENV) BUILD_ROOT=$(ECO_TOP_DIR)/views \
	  INPUT=$(BUILD)/mre_top/6_final.odb OUTPUT=$@.tmp FINISH_STEP=gds \
	  $(OPENROAD) flow/finish.tcl -log $(@D)/logs/6_gds.log > /dev/null
	mv $@.tmp $@

# The top's database, netlist, parasitics and scan chains are the same before and after the ECO.
# Copies stand in the ECO's folder for its sign-off, which names the database there, and for the
# hand-off views.
ECO_TOP_COPIES := 6_final.odb 6_final.v 6_final.spef scan_chains.txt
$(addprefix $(ECO_TOP_DIR)/,$(ECO_TOP_COPIES)): $(ECO_TOP_DIR)/%: $(BUILD)/mre_top/%
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

mre_top_eco-gds: $(ECO_TOP_DIR)/6_final.gds $(addprefix $(ECO_TOP_DIR)/,$(ECO_TOP_COPIES))

# SIGN-OFF STEPS OF THE ECO
# Run after the frozen levels' sign-off, since the ECO starts from the signed-off bank.
ECO_SIGNOFF_STEPS := build-mre_bank_eco signoff-mre_bank_eco build-mre_top_eco signoff-mre_top_eco eco-instances

# OWN CHECKS AFTER THE ECO
# Flat timing reads the ECO'd bank's and the top's sign-off folders (FLAT_BANK, FLAT_TOP) with the
# frozen repacker. SLVT share and scan shift read the ECO'd bank's database and netlist: the ECO
# adds no flop, so the bank's chain list stands, and scan shift runs on a folder of links that puts
# the ECO'd bank in the frozen bank's place.
# (mk/signoff.mk, read after this file, defines STA_FLAT and ODB_TCL; the commands expand them late.)
ECO_FLAT_RUNS := func-slow func-fast shift-slow shift-fast
ECO_SIGNOFF_STEPS += $(addprefix flat-eco-,$(ECO_FLAT_RUNS)) vt-share-eco scan-mre_bank_eco scan-mre_top_eco
$(foreach run,$(ECO_FLAT_RUNS),$(eval step_command_flat-eco-$(run) = FLAT_BANK=mre_bank_eco FLAT_TOP=mre_top_eco \
  MODE=$(word 1,$(subst -, ,$(run))) CORNER=$(word 2,$(subst -, ,$(run))) OUTPUT_DIR=$(BUILD)/flat_timing_eco \
  $$(STA_FLAT) scripts/flat_timing.tcl))
step_command_vt-share-eco = BUILD_ROOT=$(BUILD) BANK_DB=$(ECO_BANK_DIR)/6_final.odb $(ODB_TCL) scripts/vt_share.tcl
ECO_SCAN_ROOT := $(CURDIR)/$(BUILD)/eco/scan_root
define eco_scan_root
rm -rf $(ECO_SCAN_ROOT) && mkdir -p $(ECO_SCAN_ROOT)/mre_bank && \
  ln -s $(CURDIR)/$(ECO_BANK_DIR)/6_final.v $(ECO_SCAN_ROOT)/mre_bank/6_final.v && \
  ln -s $(CURDIR)/$(FROZEN_BANK)/scan_chains.txt $(ECO_SCAN_ROOT)/mre_bank/scan_chains.txt && \
  ln -s $(CURDIR)/$(BUILD)/mre_repacker $(ECO_SCAN_ROOT)/mre_repacker && \
  ln -s $(CURDIR)/$(BUILD)/mre_top $(ECO_SCAN_ROOT)/mre_top
endef
step_command_scan-mre_bank_eco = $(eco_scan_root) && BUILD_ROOT=$(ECO_SCAN_ROOT) scripts/scan_shift.sh mre_bank \
  $(CURDIR)/$(BUILD)/scan/mre_bank_eco
step_command_scan-mre_top_eco = $(eco_scan_root) && BUILD_ROOT=$(ECO_SCAN_ROOT) scripts/scan_shift.sh mre_top \
  $(CURDIR)/$(BUILD)/scan/mre_top_eco
step_command_build-mre_bank_eco = $(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) mre_bank_eco-views
step_command_signoff-mre_bank_eco = signoff run signoff/mre_bank_eco.toml -j $(SIGNOFF_THREADS)
step_command_build-mre_top_eco = $(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) mre_top_eco-gds
step_command_signoff-mre_top_eco = signoff run signoff/mre_top_eco.toml -j $(SIGNOFF_THREADS)
step_command_eco-instances = FROZEN_REPORT=$(BUILD)/signoff/mre_bank/report.json \
  ECO_REPORT=$(BUILD)/signoff/mre_bank_eco/report.json FROZEN_ODB=$(FROZEN_BANK)/6_final.odb \
  ECO_ODB=$(ECO_BANK_DIR)/6_final.odb $(ODB_TCL) scripts/eco_instances.tcl
