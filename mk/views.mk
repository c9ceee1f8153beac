# HAND-OFF VIEWS
# The hand-off runs as a make of its own that reads only this file, without the stage rules of
# mk/flow.mk. A level's final files are then plain prerequisites: one that exists is taken as it
# stands, so no stamp is rehashed and no level is rebuilt, and one that is missing stops the
# hand-off. Levels are brought up to date by make LEVEL-views or make signoff, through their stamps.
ifndef HANDOFF_RUN

views:
	@$(MAKE) --no-print-directory -f mk/views.mk HANDOFF_RUN=1 BUILD=$(BUILD) THREADS=$(THREADS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) handoff

else

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
HANDOFF      := $(BUILD)/handoff
LOGS         := $(BUILD)/logs/views

STA := sta -no_init -no_splash -threads $(THREADS) -exit

# LEVELS HANDED OVER
# The ECO changes the bank and the top that is built on it, each in a build folder of its own with
# the flow's file names. The repacker is the same before and after.
TOPS       := mre_top mre_top_eco
PARTITIONS := mre_bank mre_repacker mre_bank_eco
HANDED     := $(TOPS) $(PARTITIONS)
MODES      := func shift
CORNERS    := slow typical fast

cell = $(patsubst %_eco,%,$(1))
bank_of = $(if $(filter %_eco,$(1)),mre_bank_eco,mre_bank)
top_partitions = $(call bank_of,$(1)) mre_repacker
top_libraries = $(foreach level,$(call top_partitions,$(1)),$(foreach corner,slow fast,$(BUILD)/$(level)/6_final_$(corner).lib))
top_folders = $(foreach level,$(call top_partitions,$(1)),$(call cell,$(level)) $(BUILD)/$(level))

# Views of one level in the hand-off, by cell name.
define level_views
$(HANDOFF)/$(1)/$(call cell,$(1)).gds \
$(HANDOFF)/$(1)/$(call cell,$(1)).v \
$(HANDOFF)/$(1)/$(call cell,$(1)).spef \
$(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(call cell,$(1))_$(mode).sdc) \
$(if $(filter $(PARTITIONS),$(1)),$(HANDOFF)/$(1)/$(call cell,$(1)).lef \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(call cell,$(1))_$(corner).lib)) \
$(if $(filter $(TOPS),$(1)),$(HANDOFF)/$(1)/$(call cell,$(1))_scan_chains.txt)
endef

VIEWS := $(foreach level,$(HANDED),$(call level_views,$(level))) $(HANDOFF)/budgets.txt

.PHONY: handoff
handoff: $(HANDOFF)/SHA256SUMS
	@echo "views: $(words $(VIEWS)) files in $(HANDOFF)"

$(HANDOFF)/SHA256SUMS: $(VIEWS)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(VIEWS)) > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS

# FINAL FILES OF THE LEVELS
# Nothing here builds a level, so a missing final file fails with its name.
$(BUILD)/%:
	@echo "views: $@ is missing; build its level first"
	@exit 1

# COPIES
define copy_rules
$(HANDOFF)/$(1)/$(2).gds: $(BUILD)/$(1)/6_final.gds
$(HANDOFF)/$(1)/$(2).v: $(BUILD)/$(1)/6_final.v
$(HANDOFF)/$(1)/$(2).spef: $(BUILD)/$(1)/6_final.spef
$(HANDOFF)/$(1)/$(2).lef: $(BUILD)/$(1)/6_final.lef
$(HANDOFF)/$(1)/$(2)_scan_chains.txt: $(BUILD)/$(1)/scan_chains.txt
$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).lib: $(BUILD)/$(1)/6_final_$(corner).lib
)
endef
$(foreach level,$(HANDED),$(eval $(call copy_rules,$(level),$(call cell,$(level)))))

# The top's GDS holds the partitions' layouts as they were when it was streamed, so a partition
# GDS newer than it stops the hand-off until the top is streamed again.
$(foreach level,$(TOPS),$(eval $(HANDOFF)/$(level)/mre_top.gds: \
  $(foreach partition,$(call top_partitions,$(level)),$(BUILD)/$(partition)/6_final.gds)))

$(filter-out %.sdc %/budgets.txt,$(VIEWS)):
	@test -s $< || { echo "views: $< is empty"; exit 1; }
	@for partition in $(wordlist 2,$(words $^),$^); do \
	  if [[ $$partition -nt $< ]]; then echo "views: $< is older than $$partition, which it holds"; exit 1; fi; \
	done
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

# CONSTRAINTS BY MODE
# Each mode's SDC is read on the level's final netlist and parasitics and written out resolved:
# no environment variable, no sourced file, and each port delay against the register that the
# mean clock arrival picked on this layout. The top is read with its own partitions' timing views.
define sdc_rules
$(HANDOFF)/$(1)/$(2)_%.sdc: constraints/$(2).sdc $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef \
    $(3) flow/write_sdc.tcl flow/libraries.tcl flow/$(2).tcl
	@mkdir -p $$(@D) $(LOGS)
	LEVEL=$(2) BUILD_ROOT=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) MODE=$$* SDC_FILE=$$< \
	  NETLIST=$(BUILD)/$(1)/6_final.v SPEF=$(BUILD)/$(1)/6_final.spef \
	  PARTITION_FOLDERS="$(4)" OUTPUT=$$@.tmp \
	  $(STA) flow/write_sdc.tcl > $(LOGS)/$(1)_$$*.log 2>&1 \
	  || { tail -n 5 $(LOGS)/$(1)_$$*.log; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach level,$(PARTITIONS),$(eval $(call sdc_rules,$(level),$(call cell,$(level)))))
$(foreach level,$(TOPS),$(eval $(call sdc_rules,$(level),$(call cell,$(level)),$(call top_libraries,$(level)),$(call top_folders,$(level)))))

# PARTITION BUDGETS
# The ECO keeps the bank's ports and constraints, so the budgets are those before it.
BUDGET_SOURCES := $(foreach level,mre_bank mre_repacker,$(foreach mode,$(MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc)) \
  $(foreach level,mre_bank mre_repacker mre_top,signoff/$(level).limits.toml)

$(HANDOFF)/budgets.txt: flow/budgets.tcl $(BUDGET_SOURCES)
	tclsh flow/budgets.tcl $@.tmp $(BUDGET_SOURCES)
	mv $@.tmp $@

endif
