# =============================================================================
# handoff.mk : hand-off views of both levels and their read-back check
# =============================================================================

HANDOFF          := $(BUILD)/handoff
HANDOFF_CORNERS  := slow typ fast
HANDOFF_MODES    := func shift capture
HANDOFF_OPENROAD := openroad -no_splash -no_init -threads 2 -exit
HANDOFF_STA      := sta -no_init -threads 2 -exit
HANDOFF_TIMEOUT  ?= 3600
HANDOFF_FILES    := $(PYTHON_EXE) scripts/handoff_files.py

# Final databases and the results of sign-off and of the shift IR check. On
# a build copied from elsewhere, give its absolute path (HANDOFF_SOURCE=$PWD/build):
# make then takes the final files as they are, where under build/ the
# stages' content keys would rebuild the levels for any change to the flow.
HANDOFF_SOURCE   ?= $(BUILD)

# Each session leaves its log and time in the level's logs folder.
handoff_run = mkdir -p $(HANDOFF)/$(1)/logs && /usr/bin/time -f "%e s %M kB" -o $(HANDOFF)/$(1)/logs/$(2).time \
  timeout -k 60 $(HANDOFF_TIMEOUT) $(3) > $(HANDOFF)/$(1)/logs/$(2).log 2>&1 \
  || { tail -20 $(HANDOFF)/$(1)/logs/$(2).log; exit 1; }

# Views of one level, the IR table last: it fails where a workload has no
# result on the database, and the other views should stand by then. An ECO
# variant's views (handoff/xcorr_top-NAME/xcorr_top.lef) carry the name
# of the level that it changes.
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(call level_of,$(1)), .gds .lef .v .pg.v _scan_order.txt _spares.csv \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _ir.txt)

# -----------------------------------------------------------------------------
# Rules per level
# -----------------------------------------------------------------------------

# A level's settings and constraints. The engine's abstract views, which the
# top's stages also list, are left out: the top's database stands for them.
handoff_setup = flow/$(1)/setup.tcl $(wildcard constraints/$(1)/*.sdc)

# The top is modelled and constrained on the engine's hand-off views.
handoff_engine_lib = $(if $(filter xcorr_top,$(1)),$(HANDOFF)/xcorr_engine/xcorr_engine_$(2).lib)
handoff_engine_env = $(if $(filter xcorr_top,$(1)),ENGINE_LIB=$(HANDOFF)/xcorr_engine/xcorr_engine_$(2).lib)

# A variant's used spares, which the spare list leaves out and the chains take in
handoff_used     = $(if $(filter $(VARIANTS),$(1)),$(HANDOFF_SOURCE)/$(1)/6_final_spares_used.txt)
handoff_used_env = $(if $(filter $(VARIANTS),$(1)),SPARES_USED=$(HANDOFF_SOURCE)/$(1)/6_final_spares_used.txt)

# Arguments: the build folder (xcorr_top or xcorr_top-NAME) and its level
define handoff_rules
$(HANDOFF)/$(1)/$(2).gds: $(HANDOFF_SOURCE)/$(1)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2).lef: $(HANDOFF_SOURCE)/$(1)/6_final.odb scripts/handoff_views.tcl $(FLOW_CORE) $(call handoff_setup,$(2))
	$$(call handoff_run,$(1),lef,env LEVEL=$(2) BUILD_DIR=$(HANDOFF)/$(1)/work SOURCE_DB=$$< \
	  HANDOFF_DIR=$(HANDOFF)/$(1) VIEW=lef $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)

$(HANDOFF)/$(1)/$(2).v $(HANDOFF)/$(1)/$(2).pg.v &: $(HANDOFF_SOURCE)/$(1)/6_final.odb scripts/handoff_views.tcl $(FLOW_CORE) \
    $(call handoff_setup,$(2))
	$$(call handoff_run,$(1),netlist,env LEVEL=$(2) BUILD_DIR=$(HANDOFF)/$(1)/work SOURCE_DB=$$< \
	  HANDOFF_DIR=$(HANDOFF)/$(1) VIEW=netlist $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)

$(HANDOFF)/$(1)/$(2)_spares.csv: $(HANDOFF_SOURCE)/$(1)/6_final.odb scripts/handoff_views.tcl $(FLOW_CORE) \
    $(call handoff_setup,$(2)) $(call handoff_used,$(1))
	$$(call handoff_run,$(1),spares,env LEVEL=$(2) BUILD_DIR=$(HANDOFF)/$(1)/work SOURCE_DB=$$< \
	  HANDOFF_DIR=$(HANDOFF)/$(1) VIEW=spares $(call handoff_used_env,$(1)) $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)

$(HANDOFF)/$(1)/$(2)_%.lib: $(HANDOFF_SOURCE)/$(1)/6_final.odb scripts/handoff_views.tcl $(FLOW_CORE) \
    $(call handoff_setup,$(2)) $(call handoff_engine_lib,$(2),%)
	$$(call handoff_run,$(1),$$*,env LEVEL=$(2) BUILD_DIR=$(HANDOFF)/$(1)/work/$$* SOURCE_DB=$$< \
	  HANDOFF_DIR=$(HANDOFF)/$(1) VIEW=$$* $(call handoff_engine_env,$(2),$$*) \
	  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)

$(HANDOFF)/$(1)/$(2)_%.spef: $(HANDOFF_SOURCE)/$(1)/6_final.spef scripts/handoff_files.py
	mkdir -p $$(@D)
	$(HANDOFF_FILES) spef $$< $$* $$@

$(1)_SDC_INPUTS := $(HANDOFF)/$(1)/$(2).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).spef \
  $(call handoff_engine_lib,$(2),$(corner))) $(wildcard constraints/$(2)/*.sdc) signoff/$(1).toml \
  scripts/handoff_sdc.tcl scripts/handoff_files.py $(call handoff_used,$(1)) \
  $(if $(filter xcorr_top,$(2)),$(HANDOFF)/xcorr_engine/xcorr_engine_scan_order.txt)

$(1)_SDC_ENV = LEVEL=$(2) MODE=$$(1) NETLIST=$(HANDOFF)/$(1)/$(2).v SPEF_DIR=$(HANDOFF)/$(1) \
  SDC_FILES="$$$$($(HANDOFF_FILES) modes $(1) $$(1))" OUT_SDC=$(HANDOFF)/$(1)/$(2)_$$(1).sdc \
  $(if $(filter xcorr_top,$(2)),ENGINE_DIR=$(HANDOFF)/xcorr_engine)

$(HANDOFF)/$(1)/$(2)_func.sdc $(HANDOFF)/$(1)/$(2)_capture.sdc: $(HANDOFF)/$(1)/$(2)_%.sdc: $$($(1)_SDC_INPUTS)
	$$(call handoff_run,$(1),sdc_$$*,env $$(call $(1)_SDC_ENV,$$*) $(HANDOFF_STA) scripts/handoff_sdc.tcl)

# The shift session also traces the chains, with each flop's shift clock.
$(HANDOFF)/$(1)/$(2)_shift.sdc $(HANDOFF)/$(1)/$(2)_scan_order.txt &: $$($(1)_SDC_INPUTS)
	$$(call handoff_run,$(1),sdc_shift,env $$(call $(1)_SDC_ENV,shift) OUT_ORDER=$(HANDOFF)/$(1)/$(2)_scan_order.txt \
	  $(if $(filter xcorr_top,$(2)),ENGINE_ORDER=$(HANDOFF)/xcorr_engine/xcorr_engine_scan_order.txt) \
	  $(call handoff_used_env,$(1)) $(HANDOFF_STA) scripts/handoff_sdc.tcl)

$(HANDOFF)/$(1)/$(2)_ir.txt: $(HANDOFF_SOURCE)/$(1)/6_final.odb signoff/$(2).limits.toml scripts/handoff_files.py \
    $(wildcard $(HANDOFF_SOURCE)/signoff/$(1)/report.json $(HANDOFF_SOURCE)/ir_shift/$(1).txt)
	$(HANDOFF_FILES) ir $(1) $(HANDOFF_SOURCE) $(HANDOFF)/$(1)
endef

$(foreach level,$(LEVELS) $(VARIANTS),$(eval $(call handoff_rules,$(level),$(call level_of,$(level)))))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: handoff check-handoff check-handoff-fault $(addprefix handoff-,$(VARIANTS)) \
        $(addprefix check-handoff-,$(VARIANTS)) $(addprefix check-handoff-fault-,$(VARIANTS))

handoff: $(foreach level,$(LEVELS) $(VARIANTS),$(call handoff_views,$(level)))

check-handoff:
	$(PYTHON_EXE) scripts/check_handoff.py --handoff $(HANDOFF) --source $(HANDOFF_SOURCE)

# An ECO variant's views beside the base levels', on the engine's views
$(addprefix handoff-,$(VARIANTS)): handoff-%: $$(call handoff_views,$$*)

$(addprefix check-handoff-,$(VARIANTS)): check-handoff-%:
	$(PYTHON_EXE) scripts/check_handoff.py --handoff $(HANDOFF) --source $(HANDOFF_SOURCE) --levels $*

# The check must fail on a copy of the engine's LEF with scan_in[0] moved
# 2 um along its edge, on a copy of the engine's views without its netlist,
# on a spare list with spare_c00_nand2_2_0 moved 1 um east, and on one
# without the row of spare_c00_tie0.
HANDOFF_FAULT := $(HANDOFF)/fault
HANDOFF_CHECK := $(PYTHON_EXE) scripts/check_handoff.py --source $(HANDOFF_SOURCE) --levels xcorr_engine

check-handoff-fault:
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/moved/xcorr_engine $(HANDOFF_FAULT)/missing/xcorr_engine
	cp $(HANDOFF)/xcorr_engine/xcorr_engine.lef $(HANDOFF_FAULT)/moved/xcorr_engine/
	$(PYTHON_EXE) scripts/check_handoff.py --move-pin 'scan_in[0]' 2.0 $(HANDOFF_FAULT)/moved/xcorr_engine/xcorr_engine.lef
	! $(HANDOFF_CHECK) --handoff $(HANDOFF_FAULT)/moved --only lef > $(HANDOFF_FAULT)/moved.log 2>&1
	grep '^FAIL  xcorr_engine lef: pin scan_in\[0\]' $(HANDOFF_FAULT)/moved.log
	cp $(HANDOFF)/xcorr_engine/xcorr_engine.lef $(HANDOFF)/xcorr_engine/xcorr_engine.pg.v $(HANDOFF_FAULT)/missing/xcorr_engine/
	! $(HANDOFF_CHECK) --handoff $(HANDOFF_FAULT)/missing --only netlist > $(HANDOFF_FAULT)/missing.log 2>&1
	grep '^FAIL  xcorr_engine netlist: .*xcorr_engine\.v is missing' $(HANDOFF_FAULT)/missing.log
	mkdir -p $(HANDOFF_FAULT)/spare_moved/xcorr_engine $(HANDOFF_FAULT)/spare_missing/xcorr_engine
	cp $(HANDOFF)/xcorr_engine/xcorr_engine_spares.csv $(HANDOFF_FAULT)/spare_moved/xcorr_engine/
	$(PYTHON_EXE) scripts/check_handoff.py --move-spare spare_c00_nand2_2_0 1.0 \
	  $(HANDOFF_FAULT)/spare_moved/xcorr_engine/xcorr_engine_spares.csv
	! $(HANDOFF_CHECK) --handoff $(HANDOFF_FAULT)/spare_moved --only spares > $(HANDOFF_FAULT)/spare_moved.log 2>&1
	grep '^FAIL  xcorr_engine spares: cells, origins.*spare_c00_nand2_2_0' $(HANDOFF_FAULT)/spare_moved.log
	grep -v '^spare_c00_tie0,' $(HANDOFF)/xcorr_engine/xcorr_engine_spares.csv \
	  > $(HANDOFF_FAULT)/spare_missing/xcorr_engine/xcorr_engine_spares.csv
	! $(HANDOFF_CHECK) --handoff $(HANDOFF_FAULT)/spare_missing --only spares > $(HANDOFF_FAULT)/spare_missing.log 2>&1
	grep "^FAIL  xcorr_engine spares: .*missing \['spare_c00_tie0'\]" $(HANDOFF_FAULT)/spare_missing.log
	@echo "check-handoff-fault: the moved pin, the missing netlist, the moved spare and the missing spare row each failed the check"

# On an ECO variant the check must fail on a spare list that still holds the
# spares that the ECO used, written from the variant's database as the base
# level's list is.
$(addprefix check-handoff-fault-,$(VARIANTS)): check-handoff-fault-%: $(HANDOFF_SOURCE)/$$*/6_final.odb
	rm -rf $(HANDOFF_FAULT)/$*
	mkdir -p $(HANDOFF_FAULT)/$*/views/$*
	$(call handoff_run,$*,spares_fault,env LEVEL=$(call level_of,$*) BUILD_DIR=$(HANDOFF_FAULT)/$*/work SOURCE_DB=$< \
	  HANDOFF_DIR=$(HANDOFF_FAULT)/$*/views/$* VIEW=spares $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)
	! $(PYTHON_EXE) scripts/check_handoff.py --source $(HANDOFF_SOURCE) --levels $* --handoff $(HANDOFF_FAULT)/$*/views \
	  --only spares > $(HANDOFF_FAULT)/$*/spares_used.log 2>&1
	grep "^FAIL  $* spares: .*extra \['$$(LC_ALL=C sort $(HANDOFF_SOURCE)/$*/6_final_spares_used.txt | head -n 1)'" \
	  $(HANDOFF_FAULT)/$*/spares_used.log
	@echo "check-handoff-fault-$*: the spare list with the used spares failed the check"
