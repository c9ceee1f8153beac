# SIGN-OFF RUN
# The whole run uses four threads wherever a tool takes a count, so its times compare between runs.
SIGNOFF_THREADS := 4
SIGNOFF_RUN     := $(BUILD)/signoff_run
SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt
FLOW_HOME       ?= /opt/orfs/flow

STA_FLAT := sta -no_init -no_splash -threads $(SIGNOFF_THREADS) -exit
ODB_TCL  := openroad -no_init -no_splash -threads $(SIGNOFF_THREADS) -exit

# A step keeps its log and a result file, and never stops the run, so every failure is reported.
define signoff_step
	@mkdir -p $(SIGNOFF_RUN)
	@echo "== $(1)"
	@if ( $(2) ) > $(SIGNOFF_RUN)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo $$result > $(SIGNOFF_RUN)/$(1).result; \
	  tail -n 3 $(SIGNOFF_RUN)/$(1).log; echo "$$result $(1)"
endef

# STEPS IN ORDER
# Each step is a target with its command in step_command_NAME. Builds come first, bank and repacker
# before the top, then sign-off of every level and of the ECO, then the project's own checks.
SIGNOFF_STEPS := build-mre_bank build-mre_repacker build-mre_top
$(foreach level,$(LEVELS),$(eval step_command_build-$(level) = \
  $(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) $(level)-views))

SIGNOFF_STEPS += $(addprefix signoff-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval step_command_signoff-$(level) = signoff run signoff/$(level).toml -j $(SIGNOFF_THREADS)))

# The bank's ECO and the top on it (mk/eco.mk) follow the frozen levels' sign-off.
SIGNOFF_STEPS += $(ECO_SIGNOFF_STEPS)

FLAT_RUNS := func-slow func-fast shift-slow shift-fast
SIGNOFF_STEPS += $(addprefix flat-,$(FLAT_RUNS))
$(foreach run,$(FLAT_RUNS),$(eval step_command_flat-$(run) = MODE=$(word 1,$(subst -, ,$(run))) \
  CORNER=$(word 2,$(subst -, ,$(run))) OUTPUT_DIR=$(BUILD)/flat_timing $(STA_FLAT) scripts/flat_timing.tcl))

SIGNOFF_STEPS += utilization-mre_bank utilization-mre_repacker vt-share
$(foreach level,mre_bank mre_repacker,$(eval step_command_utilization-$(level) = \
  LEVEL=$(level) BUILD_ROOT=$(BUILD) $(ODB_TCL) scripts/utilization.tcl))
step_command_vt-share = BUILD_ROOT=$(BUILD) $(ODB_TCL) scripts/vt_share.tcl

SIGNOFF_STEPS += $(addprefix scan-,$(LEVELS)) xreset
$(foreach level,$(LEVELS),$(eval step_command_scan-$(level) = \
  BUILD_ROOT=$(CURDIR)/$(BUILD) scripts/scan_shift.sh $(level)))
step_command_xreset = FLOW_HOME=$(FLOW_HOME) scripts/xreset.sh

.PHONY: $(SIGNOFF_STEPS)
$(SIGNOFF_STEPS):
	$(call signoff_step,$@,$(step_command_$@))

# ORDER OF THE STEPS
# A step waits only for the steps whose results it reads, and up to SIGNOFF_JOBS steps run side by
# side. One after another the steps take about 12 hours (stage times of runs bank-16, repacker-10,
# top-9, bank-eco-3 and bank-eco-4); side by side the longest chain is the bank's build, the ECO
# and its route mend, the ECO'd bank's sign-off and the top's on it. Three jobs hold at most two
# detailed routes of eight threads and one sign-off run of four at a time, within the machine's
# 47 GB. A step that fails still
# counts as done for the steps after it, which then fail on what it did not write.
SIGNOFF_JOBS ?= 3
build-mre_top: | build-mre_bank build-mre_repacker
signoff-mre_bank utilization-mre_bank scan-mre_bank build-mre_bank_eco: | build-mre_bank
signoff-mre_repacker utilization-mre_repacker scan-mre_repacker: | build-mre_repacker
signoff-mre_top: | build-mre_top signoff-mre_bank signoff-mre_repacker
scan-mre_top vt-share: | build-mre_top
signoff-mre_bank_eco: | build-mre_bank_eco
build-mre_top_eco: | build-mre_top build-mre_bank_eco
signoff-mre_top_eco: | build-mre_top_eco signoff-mre_bank_eco signoff-mre_repacker
eco-instances: | signoff-mre_bank signoff-mre_bank_eco
$(addprefix flat-,$(FLAT_RUNS)): | signoff-mre_top
$(addprefix flat-eco-,$(ECO_FLAT_RUNS)): | signoff-mre_top_eco
vt-share-eco scan-mre_bank_eco: | build-mre_bank_eco build-mre_top
# Both ECO scan steps rebuild one folder of links, so they run one after the other.
scan-mre_top_eco: | scan-mre_bank_eco

signoff:
	@rm -rf $(SIGNOFF_RUN) $(SIGNOFF_SUMMARY)
	@$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) $(SIGNOFF_STEPS)
	@{ printf '%-24s %-6s %s\n' step result "last line of the log"; \
	  for step in $(SIGNOFF_STEPS); do \
	    result=$$(cat $(SIGNOFF_RUN)/$$step.result 2>/dev/null || echo FAIL); \
	    printf '%-24s %-6s %s\n' $$step $$result "$$(tail -n 1 $(SIGNOFF_RUN)/$$step.log 2>/dev/null)"; \
	  done; } > $(SIGNOFF_SUMMARY)
	@cat $(SIGNOFF_SUMMARY)
	@failed=$$(awk 'NR > 1 && $$2 != "PASS"' $(SIGNOFF_SUMMARY) | wc -l); \
	  echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed"; test $$failed -eq 0

# LAYOUT PICTURES
# Each level's final database as runs/pictures/LEVEL_route.png, drawn off-screen by scripts/picture.tcl
# and reduced to 1000 pixels and 64 colours by ImageMagick.
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),runs/pictures/$(level)_route.png)
runs/pictures/%_route.png: $(BUILD)/%/6_final.odb
	QT_QPA_PLATFORM=offscreen INPUT=$< PICTURE=$(BUILD)/$*/6_final.png $(ODB_TCL) scripts/picture.tcl
	convert $(BUILD)/$*/6_final.png -resize 1000x -colors 64 $@
