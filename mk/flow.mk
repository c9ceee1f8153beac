THREADS      ?= 4
# Detailed routing is most of a level's run time; it runs at a thread count of its own, fixed so
# that a route repeats exactly.
ROUTE_THREADS ?= 8
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
RTL_DIR      ?= rtl
FAIL_LANES   ?=
BUILD        ?= build

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS    := yosys -q -c

# RTL OF EACH LEVEL
# A level's synthesis reads, and its stamp hashes, only its own sources. The top reads every file,
# with the partitions as black boxes.
RTL_SHARED       := mre_pkg.sv mre_clock_gate.sv mre_sync.sv
mre_bank_RTL      = $(wildcard $(addprefix $(RTL_DIR)/,$(RTL_SHARED) mre_bank*.sv mre_sram_64x256.sv mre_regfile_64x64.sv))
mre_repacker_RTL  = $(wildcard $(addprefix $(RTL_DIR)/,$(RTL_SHARED) mre_repacker*.sv mre_sram_256x34.sv))
mre_top_RTL       = $(wildcard $(RTL_DIR)/*.sv)

FLOW_ENV = BUILD_ROOT=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) RTL_DIR=$(RTL_DIR) FAIL_LANES=$(FAIL_LANES)
FLOW_COMMON := flow/libraries.tcl

.PHONY: FORCE check-floorplan
FORCE:

# CONTENT STAMPS
# A stage's stamp holds the hash of every input it reads and of the settings that reach it. The file
# is rewritten only when that hash changes, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo "$(FLOW_ENV)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef

# STAGES OF ONE LEVEL
# $(1) level; $(2) abstracts and timing views of other levels, which its floorplan and every later
# stage read (each of their stamps hashes them: the top's placement is timing driven on the
# partitions' views, and a stamp that hashed them at the floorplan only kept top-9's placement
# for a new repacker); $(3) their scan chain lists;
# $(4) their GDS, which the level's GDS takes in
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_SDC := constraints/$(1).sdc
$(1)_ENV = LEVEL=$(1) SDC_FILE=$$($(1)_SDC) $(FLOW_ENV)

$$($(1)_DIR)/1_synth.stamp: FORCE
	$$(call stamp,flow/synth.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_RTL))
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.stamp
	@mkdir -p $$(@D)/logs
	$$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" OUTPUT=$$@.tmp $(YOSYS) flow/synth.tcl -l $$(@D)/logs/1_synth.log
	mv $$@.tmp $$@

$$($(1)_DIR)/2_1_floorplan.stamp: $$($(1)_DIR)/1_synth.v $(2) FORCE
	$$(call stamp,flow/floorplan.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_SDC) $$($(1)_DIR)/1_synth.v $(2))
$$($(1)_DIR)/2_1_floorplan.odb: $$($(1)_DIR)/2_1_floorplan.stamp
	$$(call run_stage,floorplan,$(1),1_synth.v)

$$($(1)_DIR)/2_floorplan.stamp: $$($(1)_DIR)/2_1_floorplan.odb FORCE
	$$(call stamp,flow/pdn.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_DIR)/2_1_floorplan.odb)
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.stamp
	$$(call run_stage,pdn,$(1),2_1_floorplan.odb)

$$($(1)_DIR)/3_1_global.stamp: $$($(1)_DIR)/2_floorplan.odb $(2) FORCE
	$$(call stamp,flow/place.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_SDC) $$($(1)_DIR)/2_floorplan.odb $(2))
$$($(1)_DIR)/3_1_global.odb: $$($(1)_DIR)/3_1_global.stamp
	$$(call run_stage,place,$(1),2_floorplan.odb,PLACE_STEP=global)

$$($(1)_DIR)/3_2_scan.stamp: $$($(1)_DIR)/3_1_global.odb $(3) $(2) FORCE
	$$(call stamp,flow/scan.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_SDC) $$($(1)_DIR)/3_1_global.odb $(3) $(2))
$$($(1)_DIR)/3_2_scan.odb: $$($(1)_DIR)/3_2_scan.stamp
	$$(call run_stage,scan,$(1),3_1_global.odb)

$$($(1)_DIR)/3_place.stamp: $$($(1)_DIR)/3_2_scan.odb $(2) FORCE
	$$(call stamp,flow/place.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_SDC) $$($(1)_DIR)/3_2_scan.odb $(2))
$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/3_place.stamp
	$$(call run_stage,place,$(1),3_2_scan.odb,PLACE_STEP=detail)

# A level with a tree script of its own uses it in place of flow/cts.tcl. The bank's sources the
# common script first, so its stamp hashes that too.
$(1)_CTS := $$(if $$(wildcard flow/$(1)_cts.tcl),$(1)_cts,cts)
$(1)_CTS_FILES := flow/$$($(1)_CTS).tcl $$(if $$(shell grep -l '^source flow/cts.tcl' flow/$$($(1)_CTS).tcl),flow/cts.tcl)
$$($(1)_DIR)/4_cts.stamp: $$($(1)_DIR)/3_place.odb $(2) FORCE
	$$(call stamp,$$($(1)_CTS_FILES) flow/$(1).tcl $(FLOW_COMMON) $$($(1)_SDC) $$($(1)_DIR)/3_place.odb $(2))
$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/4_cts.stamp
	$$(call run_stage,$$($(1)_CTS),$(1),3_place.odb)

# A level with a global route script of its own uses it in place of flow/route.tcl, as for the tree.
$(1)_ROUTE := $$(if $$(wildcard flow/$(1)_route.tcl),$(1)_route,route)
$(1)_ROUTE_FILES := flow/$$($(1)_ROUTE).tcl $$(if $$(shell grep -l '^source flow/route.tcl' flow/$$($(1)_ROUTE).tcl),flow/route.tcl)
$$($(1)_DIR)/5_1_grt.stamp: $$($(1)_DIR)/4_cts.odb $(2) FORCE
	$$(call stamp,$$($(1)_ROUTE_FILES) flow/$(1).tcl $(FLOW_COMMON) $$($(1)_SDC) $$($(1)_DIR)/4_cts.odb $(2))
$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/5_1_grt.stamp
	$$(call run_stage,$$($(1)_ROUTE),$(1),4_cts.odb)

$$($(1)_DIR)/5_route.stamp: $$($(1)_DIR)/5_1_grt.odb $(2) FORCE
	$$(call stamp,flow/drt.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_SDC) $$($(1)_DIR)/5_1_grt.odb $(2))
$$($(1)_DIR)/5_route.odb: $$($(1)_DIR)/5_route.stamp
	$$(call run_stage,drt,$(1),5_1_grt.odb,,$(ROUTE_THREADS))

# Threshold swaps on the routed database, which keep every wire.
$$($(1)_DIR)/5_2_swap.stamp: $$($(1)_DIR)/5_route.odb $(2) FORCE
	$$(call stamp,flow/swap.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_SDC) $$($(1)_DIR)/5_route.odb $(2))
$$($(1)_DIR)/5_2_swap.odb: $$($(1)_DIR)/5_2_swap.stamp
	$$(call run_stage,swap,$(1),5_route.odb)

# Route mend (flow/mend.tcl) on the levels in MEND_LEVELS: V1 corner-spacing sites and the
# violations that the route stage left are routed again.
$(1)_ROUTED := $$(if $$(filter $(1),$$(MEND_LEVELS)),5_3_mend.odb,5_2_swap.odb)
$$($(1)_DIR)/5_3_mend.stamp: $$($(1)_DIR)/5_2_swap.odb $(2) FORCE
	$$(call stamp,flow/mend.tcl flow/v1_space.py flow/$(1).tcl $(FLOW_COMMON) $$($(1)_SDC) \
	  $$($(1)_DIR)/5_2_swap.odb $$($(1)_DIR)/5_route_drc.rpt $(2))
$$($(1)_DIR)/5_3_mend.odb: $$($(1)_DIR)/5_3_mend.stamp
	$$(call run_mend,$$($(1)_ENV),$$($(1)_DIR)/5_2_swap.odb)

$$($(1)_DIR)/6_final.stamp: $$($(1)_DIR)/$$($(1)_ROUTED) $(2) FORCE
	$$(call stamp,flow/finish.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_SDC) $$($(1)_DIR)/$$($(1)_ROUTED) $(2))
$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.stamp
	$$(call run_stage,finish,$(1),$$($(1)_ROUTED))

$$($(1)_DIR)/6_views.stamp: $$($(1)_DIR)/6_final.odb $(4) FORCE
	$$(call stamp,flow/finish.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_SDC) $$($(1)_DIR)/6_final.odb $(4))

# Views are written one corner a session, because with both corners loaded the fast view takes the
# slow clock-to-output.
$$($(1)_DIR)/6_final_%.lib: $$($(1)_DIR)/6_views.stamp
	$$($(1)_ENV) INPUT=$$(@D)/6_final.odb OUTPUT=$$@.tmp VIEW_CORNER=$$* FINISH_STEP=view \
	  $(OPENROAD) flow/finish.tcl -log $$(@D)/logs/6_view_$$*.log > /dev/null
	mv $$@.tmp $$@

# The GDS is streamed by KLayout's strm2gds from the final DEF.
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_views.stamp
	$$($(1)_ENV) INPUT=$$(@D)/6_final.odb OUTPUT=$$@.tmp FINISH_STEP=gds \
	  $(OPENROAD) flow/finish.tcl -log $$(@D)/logs/6_gds.log > /dev/null
	mv $$@.tmp $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-swap $(1)-mend $(1)-final $(1)-views
$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-place: $$($(1)_DIR)/3_place.odb
$(1)-cts: $$($(1)_DIR)/4_cts.odb
$(1)-grt: $$($(1)_DIR)/5_1_grt.odb
$(1)-route: $$($(1)_DIR)/5_route.odb
$(1)-swap: $$($(1)_DIR)/5_2_swap.odb
$(1)-mend: $$($(1)_DIR)/5_3_mend.odb
$(1)-final: $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.gds
$(1)-views: $(1)-final $$(foreach corner,slow typical fast,$$($(1)_DIR)/6_final_$$(corner).lib)
endef

# The route mend, with the level's settings $(1) on the input database $(2). A mend whose route
# stops on DRT-1231 (a pin without an access point) runs once more from the same input with the
# wires of the named pins' nets taken off too (review row L26); any other failure, or a second one,
# stops the build.
define run_mend
	@mkdir -p $(@D)/logs
	rm -f $(@D)/logs/5_3_mend_retry.log
	if ! $(1) INPUT=$(2) OUTPUT=$@.tmp openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit \
	    flow/mend.tcl -log $(@D)/logs/5_3_mend.log > /dev/null; then \
	  grep -q 'DRT-1231' $(@D)/logs/5_3_mend.log || exit 1; \
	  echo "mend: DRT-1231 in the mend's route, routing again with the named pins' nets taken off too"; \
	  $(1) INPUT=$(2) OUTPUT=$@.tmp MEND_RETRY_LOG=$(@D)/logs/5_3_mend.log openroad -no_init -no_splash \
	    -threads $(ROUTE_THREADS) -exit flow/mend.tcl -log $(@D)/logs/5_3_mend_retry.log > /dev/null || exit 1; \
	fi
	mv $@.tmp $@
endef

# $(1) stage script, $(2) level, $(3) input in the level's folder, $(4) settings of the step
define run_stage
	@mkdir -p $(@D)/logs
	$($(2)_ENV) $(4) INPUT=$(@D)/$(3) OUTPUT=$@.tmp \
	  openroad -no_init -no_splash -threads $(or $(5),$(THREADS)) -exit flow/$(1).tcl -log $(@D)/logs/$(notdir $(basename $@)).log > /dev/null
	mv $@.tmp $@
endef

# The top reads the partitions' final views from the build folder. PARTITION_VIEW_DIR=$(BUILD)/early
# gives it views written from the partitions' tree-stage databases instead, so that the top can be
# built while the partitions are routed; its timing against them is an estimate.
PARTITION_VIEW_DIR ?= $(BUILD)
PARTITION_VIEWS := $(foreach level,mre_bank mre_repacker,\
  $(PARTITION_VIEW_DIR)/$(level)/6_final.lef \
  $(foreach corner,slow typical fast,$(PARTITION_VIEW_DIR)/$(level)/6_final_$(corner).lib))

PARTITION_CHAINS := $(PARTITION_VIEW_DIR)/mre_bank/scan_chains.txt \
  $(PARTITION_VIEW_DIR)/mre_repacker/scan_chains.txt

# LEVELS WITH A ROUTE MEND
# The bank's mend routes its V1 sites again and splits its one net of 146 loads (bank-17), so that
# the late change starts from a bank that passes; the ECO's own mend (mk/eco.mk) still mends any
# site that the ECO's route makes. Until bank-16, the bank had no mend and the ECO mended both.
# The repacker's mend routes
# only the nets that its sites name, since on repacker-10 a first version that also took the nets
# around each site (89 nets) still had 26 violations after 75 minutes (runs/route.rst, Ninth and
# Eleventh passes), and it moves the inverters of the output paths that miss their budget. The
# top's mend also repairs slew on its extracted wires; a new repacker means a new top anyway, since
# the top's stamps hash the partitions' views.
MEND_LEVELS := mre_bank mre_repacker mre_top

$(eval $(call level_rules,mre_bank,,))
$(eval $(call level_rules,mre_repacker,,))
PARTITION_GDS := $(PARTITION_VIEW_DIR)/mre_bank/6_final.gds $(PARTITION_VIEW_DIR)/mre_repacker/6_final.gds

$(eval $(call level_rules,mre_top,$(PARTITION_VIEWS),$(PARTITION_CHAINS),$(PARTITION_GDS)))
ifneq ($(PARTITION_VIEW_DIR),$(BUILD))
mre_top_ENV += PARTITION_VIEW_DIR=$(PARTITION_VIEW_DIR)
endif

# EARLY PARTITION VIEWS
EARLY := $(BUILD)/early
$(EARLY)/%/6_final.lef: $(BUILD)/%/4_cts.odb
	@mkdir -p $(@D)/logs
	LEVEL=$* SDC_FILE=constraints/$*.sdc $(FLOW_ENV) INPUT=$< OUTPUT=$@.tmp EARLY_STEP=lef \
	  $(OPENROAD) flow/early_views.tcl -log $(@D)/logs/lef.log > /dev/null
	mv $@.tmp $@
$(EARLY)/%/scan_chains.txt: $(BUILD)/%/4_cts.odb
	@mkdir -p $(@D)
	cp $(BUILD)/$*/scan_chains.txt $@
$(foreach level,mre_bank mre_repacker,$(foreach corner,slow typical fast,\
  $(eval $(EARLY)/$(level)/6_final_$(corner).lib: $(BUILD)/$(level)/4_cts.odb ; \
	@mkdir -p $$(@D)/logs && LEVEL=$(level) SDC_FILE=constraints/$(level).sdc $(FLOW_ENV) \
	  INPUT=$$< OUTPUT=$$@.tmp EARLY_STEP=$(corner) $(OPENROAD) flow/early_views.tcl \
	  -log $$(@D)/logs/$(corner).log > /dev/null && mv $$@.tmp $$@)))

$(BUILD)/%/scan_chains.txt: $(BUILD)/%/3_2_scan.odb ;

$(BUILD)/%/6_final.lef: $(BUILD)/%/6_final.odb ;
$(BUILD)/%/6_final.v: $(BUILD)/%/6_final.odb ;
$(BUILD)/%/6_final.def: $(BUILD)/%/6_final.odb ;
$(BUILD)/%/6_final.spef: $(BUILD)/%/6_final.odb ;

# FLOORPLAN AND SCAN CHECK
# The main partition's placed database against its floorplan and scan targets.
check-floorplan: $(BUILD)/mre_bank/3_place.odb
	LEVEL=mre_bank $(FLOW_ENV) INPUT=$< $(OPENROAD) scripts/check_floorplan.tcl
