# =============================================================================
# Makefile : synthesis, layout and checks of both levels
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

# Thread counts are fixed, since a stage repeats exactly only at a fixed count.
THREADS       := 4
ROUTE_THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
BUILD     := build
FLOW_DIR  := $(CURDIR)/flow
export FLOW_HOME PDK_ROOT FLOW_DIR

LEVELS    := xcorr_engine xcorr_top
RTL       := rtl/xcorr_pkg.sv $(filter-out rtl/xcorr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PERIOD_NS := 7.518

OPENROAD  := openroad -no_splash -no_init -threads $(THREADS) -exit
OPENROAD_ROUTE := openroad -no_splash -no_init -threads $(ROUTE_THREADS) -exit
STA       := sta -no_init -threads $(THREADS) -exit
# Yosys's ABC hangs with a long TMPDIR.
YOSYS     := TMPDIR=/tmp yosys
SIGNOFF   := signoff

# Stage database of the engine that the top reads as an abstract
ABSTRACT_FROM := 6_final

# -----------------------------------------------------------------------------
# Content keys
# -----------------------------------------------------------------------------

# A key holds the checksums of a stage's inputs and is rewritten only when they
# change, so a stage reruns when the content of an input changes and never on
# a date alone. Make rewrites a key even for a database held with -o, as when
# the ECO stage is run again on a kept routed database, so each run copies the
# key it was built from beside its database (5_route.inputs, for example).
# The temporary file is named by the shell's process id: the steps of make
# signoff that run side by side each check the same keys.
define write_key
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# Inputs of each stage
FLOW_CORE        := flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/modes.tcl flow/lib/run_mode_check.tcl flow/lib/clocks.tcl
level_setup       = flow/$(1)/setup.tcl $(wildcard constraints/$(1)/*.sdc) \
                    $(if $(filter xcorr_top,$(1)),$(ENGINE_VIEWS))
synth_inputs      = $(RTL) flow/synth.tcl flow/lib/kit.tcl
floorplan_inputs  = $(BUILD)/$(1)/1_synth.v $(FLOW_CORE) flow/lib/run_floorplan.tcl \
                    $(call level_setup,$(1)) flow/$(1)/floorplan.tcl
place_inputs      = $(BUILD)/$(1)/2_floorplan.odb $(FLOW_CORE) flow/lib/run_place.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/lib/diodes.tcl \
                    $(call level_setup,$(1))
cts_inputs        = $(BUILD)/$(1)/3_place.odb $(FLOW_CORE) flow/lib/run_cts.tcl \
                    $(call level_setup,$(1)) flow/$(1)/clock.tcl
route_inputs      = $(BUILD)/$(1)/4_cts.odb $(FLOW_CORE) flow/lib/run_route.tcl flow/lib/antenna.tcl \
                    flow/lib/eco_buffers.tcl flow/lib/diodes.tcl $(call level_setup,$(1)) flow/$(1)/eco.tcl
# The top's eco.tcl, which the route stage reads too, moves hold delay cells
# with eco_buffers.tcl in both stages.
eco_inputs        = $(BUILD)/$(1)/5_route.odb $(BUILD)/$(1)/5_route.spef $(FLOW_CORE) flow/lib/run_eco.tcl flow/lib/antenna.tcl \
                    flow/lib/eco_buffers.tcl flow/lib/diodes.tcl $(call level_setup,$(1)) flow/$(1)/eco.tcl
fix_inputs        = $(BUILD)/$(1)/5_eco.odb $(BUILD)/$(1)/5_eco.spef $(FLOW_CORE) flow/lib/run_fix.tcl flow/lib/upsize.tcl flow/lib/antenna.tcl \
                    flow/lib/eco_buffers.tcl flow/lib/diodes.tcl flow/$(1)/fix.tcl $(call level_setup,$(1))
close_inputs      = $(BUILD)/$(1)/5_fix.odb $(BUILD)/$(1)/5_fix.spef $(FLOW_CORE) flow/lib/run_close.tcl flow/lib/upsize.tcl flow/lib/antenna.tcl \
                    flow/lib/eco_buffers.tcl flow/lib/diodes.tcl $(wildcard flow/$(1)/close.tcl) $(call level_setup,$(1))
finish_inputs     = $(BUILD)/$(1)/$(call finish_from,$(1)).odb $(FLOW_CORE) flow/lib/run_finish.tcl $(call level_setup,$(1))

# The top's ECO stage routes every net again after its repairs, so a fix
# stage repairs what is left on the wires that the top keeps (run_fix.tcl),
# and a closing stage resizes on the fix stage's own extraction
# (run_close.tcl).
# The engine's ECO stage routes only the nets that it touched, and its final
# stage reads the ECO's database.
FIX_LEVELS  := xcorr_top
finish_from  = $(if $(filter $(1),$(FIX_LEVELS)),5_close,5_eco)

ENGINE_VIEWS := $(BUILD)/xcorr_engine/abstract/xcorr_engine.lef \
                $(foreach corner,slow fast typ,$(BUILD)/xcorr_engine/abstract/xcorr_engine_$(corner).lib)

FORCE:

$(BUILD)/%/synth.key:     $$(call synth_inputs,$$*) FORCE
	$(write_key)

$(BUILD)/%/floorplan.key: $$(call floorplan_inputs,$$*) FORCE
	$(write_key)

$(BUILD)/%/place.key:     $$(call place_inputs,$$*) FORCE
	$(write_key)

$(BUILD)/%/cts.key:       $$(call cts_inputs,$$*) FORCE
	$(write_key)

$(BUILD)/%/route.key:     $$(call route_inputs,$$*) FORCE
	$(write_key)

$(BUILD)/%/eco.key:       $$(call eco_inputs,$$*) FORCE
	$(write_key)

$(BUILD)/%/fix.key:       $$(call fix_inputs,$$*) FORCE
	$(write_key)

$(BUILD)/%/close.key:     $$(call close_inputs,$$*) FORCE
	$(write_key)

$(BUILD)/%/finish.key:    $$(call finish_inputs,$$*) FORCE
	$(write_key)


# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Each run leaves its log, time and inputs beside its database.
run_openroad = cd $(CURDIR) && /usr/bin/time -f "%e s %M kB" -o $(BUILD)/$(1)/$(2).time \
  env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) QT_QPA_PLATFORM=offscreen $(or $(4),$(OPENROAD)) flow/lib/run_$(3).tcl 2>&1 | tee $(BUILD)/$(1)/$(2).log \
  && cp $< $(BUILD)/$(1)/$(2).inputs

# The engine stays a black box in the top's netlist, and each lane is mapped
# on its own so that its base pixel register is not merged with its copies.
blackboxes   = $(if $(filter xcorr_top,$(1)),xcorr_engine)
keep_modules = $(if $(filter xcorr_engine,$(1)),lane)

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.key
	/usr/bin/time -f "%e s %M kB" -o $(BUILD)/$*/1_synth.time \
	  env DESIGN=$* OUT_DIR=$(BUILD)/$* PERIOD_NS=$(PERIOD_NS) BLACKBOXES="$(call blackboxes,$*)" KEEP_MODULES="$(call keep_modules,$*)" \
	  RTL_FILES="$(RTL)" $(YOSYS) -c flow/synth.tcl > $(BUILD)/$*/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/1_synth.log; exit 1; }
	ln -sf 1_synth.v $(BUILD)/$*/synth.v
	cp $< $(BUILD)/$*/1_synth.inputs
	cat $(BUILD)/$*/synth_summary.txt

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.key
	$(call run_openroad,$*,2_floorplan,floorplan)

$(BUILD)/%/3_place.odb: $(BUILD)/%/place.key
	$(call run_openroad,$*,3_place,place)
	cat $(BUILD)/$*/3_place_timing.txt $(BUILD)/$*/3_place_utilization.txt

$(BUILD)/%/4_cts.odb: $(BUILD)/%/cts.key
	$(call run_openroad,$*,4_cts,cts)

$(BUILD)/%/5_route.odb: $(BUILD)/%/route.key
	$(call run_openroad,$*,5_route,route,$(OPENROAD_ROUTE))

$(BUILD)/%/5_route.spef: $(BUILD)/%/5_route.odb flow/lib/run_extract.tcl
	cd $(CURDIR) && env LEVEL=$* BUILD_DIR=$(BUILD)/$* STAGE=5_route $(OPENROAD) flow/lib/run_extract.tcl \
	  > $(BUILD)/$*/5_route_extract.log 2>&1 || { tail -20 $(BUILD)/$*/5_route_extract.log; exit 1; }

$(BUILD)/%/5_eco.odb: $(BUILD)/%/eco.key
	$(call run_openroad,$*,5_eco,eco,$(OPENROAD_ROUTE))

$(BUILD)/%/5_eco.spef: $(BUILD)/%/5_eco.odb flow/lib/run_extract.tcl
	cd $(CURDIR) && env LEVEL=$* BUILD_DIR=$(BUILD)/$* STAGE=5_eco $(OPENROAD) flow/lib/run_extract.tcl \
	  > $(BUILD)/$*/5_eco_extract.log 2>&1 || { tail -20 $(BUILD)/$*/5_eco_extract.log; exit 1; }

$(BUILD)/%/5_fix.odb: $(BUILD)/%/fix.key
	$(call run_openroad,$*,5_fix,fix,$(OPENROAD_ROUTE))

$(BUILD)/%/5_fix.spef: $(BUILD)/%/5_fix.odb flow/lib/run_extract.tcl
	cd $(CURDIR) && env LEVEL=$* BUILD_DIR=$(BUILD)/$* STAGE=5_fix $(OPENROAD) flow/lib/run_extract.tcl \
	  > $(BUILD)/$*/5_fix_extract.log 2>&1 || { tail -20 $(BUILD)/$*/5_fix_extract.log; exit 1; }

$(BUILD)/%/5_close.odb: $(BUILD)/%/close.key
	$(call run_openroad,$*,5_close,close,$(OPENROAD_ROUTE))

$(BUILD)/%/6_final.odb: $(BUILD)/%/finish.key
	export FINISH_FROM=$(call finish_from,$*); $(call run_openroad,$*,6_final,finish)

# GDS: the final DEF with the kit's cell and SRAM layouts merged, and at the
# top the engine's own GDS
KIT_LYT    := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
KIT_MAP    := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
KIT_GDS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(foreach size,256x32 256x48 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds)
KIT_LEF    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
              $(foreach size,256x32 256x48 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
level_gds   = $(KIT_GDS) $(if $(filter xcorr_top,$(1)),$(BUILD)/xcorr_engine/6_final.gds)
level_lef   = $(KIT_LEF) $(if $(filter xcorr_top,$(1)),$(BUILD)/xcorr_engine/abstract/xcorr_engine.lef)
PYTHON_EXE ?= python3

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb flow/lib/stream_gds.py $$(call level_gds,$$*)
	$(PYTHON_EXE) flow/lib/stream_gds.py --def $(BUILD)/$*/6_final.def --top $* --out $@ \
	  --tech $(KIT_LYT) --map $(KIT_MAP) --lef $(call level_lef,$*) --gds $(call level_gds,$*) \
	  2>&1 | tee $(BUILD)/$*/6_final_gds.log

# Engine abstract: one LEF, and each corner's timing view in a session of its own
ABSTRACT_DB := $(BUILD)/xcorr_engine/$(ABSTRACT_FROM).odb

$(BUILD)/xcorr_engine/abstract/views.key: $(ABSTRACT_DB) $(FLOW_CORE) flow/lib/run_abstract.tcl \
    $(call level_setup,xcorr_engine) FORCE
	$(write_key)

$(BUILD)/xcorr_engine/abstract/xcorr_engine.lef: $(BUILD)/xcorr_engine/abstract/views.key
	cd $(CURDIR) && env LEVEL=xcorr_engine BUILD_DIR=$(BUILD)/xcorr_engine SOURCE_DB=$(ABSTRACT_DB) VIEW=lef \
	  $(OPENROAD) flow/lib/run_abstract.tcl 2>&1 | tee $(@D)/lef.log

$(BUILD)/xcorr_engine/abstract/xcorr_engine_%.lib: $(BUILD)/xcorr_engine/abstract/views.key
	cd $(CURDIR) && env LEVEL=xcorr_engine BUILD_DIR=$(BUILD)/xcorr_engine SOURCE_DB=$(ABSTRACT_DB) VIEW=$* \
	  $(OPENROAD) flow/lib/run_abstract.tcl 2>&1 | tee $(@D)/$*.log

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# ECO variants of a routed level in metal alone, each in a folder of its own
# named after its level (build/xcorr_top-NAME), with the list of the spares
# that it wired. This release has none.
VARIANTS    :=
level_of     = $(firstword $(subst -, ,$(1)))
spares_used  = $(if $(filter $(VARIANTS),$(1)),--spares-used $(BUILD)/$(1)/6_final_spares_used.txt)

.PHONY: all signoff abstract-xcorr_engine ci-flow check-floorplan-fault check-final-fault check-flat-fault flat-timing clean-% \
        check-scan-select check-scan-select-fault \
        $(foreach stage,synth floorplan place cts route final early,$(addprefix $(stage)-,$(LEVELS))) \
        $(addprefix check-final-fault-,$(VARIANTS)) $(addprefix check-scan-select-,$(VARIANTS)) \
        $(addprefix check-scan-select-fault-,$(VARIANTS))

all: place-xcorr_top

$(addprefix synth-,$(LEVELS)):     synth-%:     $(BUILD)/%/1_synth.v
$(addprefix floorplan-,$(LEVELS)): floorplan-%: $(BUILD)/%/2_floorplan.odb
$(addprefix place-,$(LEVELS)):     place-%:     $(BUILD)/%/3_place.odb
$(addprefix cts-,$(LEVELS)):       cts-%:       $(BUILD)/%/4_cts.odb
$(addprefix route-,$(LEVELS)):     route-%:     $(BUILD)/%/5_route.odb
$(addprefix final-,$(LEVELS)):     final-%:     $(BUILD)/%/6_final.gds

abstract-xcorr_engine: $(ENGINE_VIEWS)

# Early sign-off of the constraints, on the synthesized netlist unless
# EARLY_FROM names a stage database (3_place, say).
EARLY_FROM ?=
$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/$$(if $$(EARLY_FROM),$$(EARLY_FROM).odb,1_synth.v)
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/$(if $(EARLY_FROM),$(EARLY_FROM).odb,synth.v)

check-floorplan-%: $(BUILD)/%/3_place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py $* $(BUILD)/$*/3_place.odb

# The check must fail on a placed engine whose search SRAM A faces south and
# whose scan_in[0] pin sits on the north edge, and on a database it can't read.
# With its Metal5 straps taken out, the engine's grid must miss on exactly
# its three grid items.
FAULT_DIR := $(BUILD)/xcorr_engine/fault
check-floorplan-fault: $(BUILD)/xcorr_engine/3_place.odb
	mkdir -p $(FAULT_DIR)
	printf '%s\n' \
	  'source flow/lib/kit.tcl' \
	  'read_views [sram_lefs] {}' \
	  'read_db $(BUILD)/xcorr_engine/3_place.odb' \
	  'set block [ord::get_db_block]' \
	  'foreach inst [$$block getInsts] { if {[string match {*g_bank?\[0?\]*u_macro} [$$inst getName]]} { $$inst setPlacementStatus PLACED; $$inst setOrient R0; $$inst setPlacementStatus FIRM } }' \
	  'set pin [lindex [[$$block findBTerm {scan_in[0]}] getBPins] 0]' \
	  'set box [lindex [$$pin getBoxes] 0]' \
	  'set die [$$block getDieArea]' \
	  'odb::dbBox_destroy $$box' \
	  'odb::dbBox_create $$pin [[ord::get_db_tech] findLayer Metal4] 100000 [expr {[$$die yMax] - 400}] 100400 [$$die yMax]' \
	  'write_db $(FAULT_DIR)/3_place.odb' > $(FAULT_DIR)/make_fault.tcl
	$(OPENROAD) $(FAULT_DIR)/make_fault.tcl > $(FAULT_DIR)/make_fault.log 2>&1
	! openroad -python -no_splash -exit scripts/check_floorplan.py xcorr_engine $(FAULT_DIR)/3_place.odb
	! openroad -python -no_splash -exit scripts/check_floorplan.py xcorr_engine $(FAULT_DIR)/missing.odb
	printf '%s\n' \
	  'read_db $(BUILD)/xcorr_engine/3_place.odb' \
	  'set block [ord::get_db_block]' \
	  'foreach name {VDD VSS} { foreach swire [[$$block findNet $$name] getSWires] { set layers [lsort -unique [lmap box [$$swire getWires] { expr {[$$box isVia] ? "via" : [[$$box getTechLayer] getName]} }]]; if {$$layers eq {Metal5 via}} { odb::dbSWire_destroy $$swire } } }' \
	  'write_db $(FAULT_DIR)/3_place_grid.odb' > $(FAULT_DIR)/make_grid_fault.tcl
	$(OPENROAD) $(FAULT_DIR)/make_grid_fault.tcl > $(FAULT_DIR)/make_grid_fault.log 2>&1
	! openroad -python -no_splash -exit scripts/check_floorplan.py xcorr_engine $(FAULT_DIR)/3_place_grid.odb \
	  > $(FAULT_DIR)/grid_fault.log 2>&1
	grep '^FAIL  grid layers beside the SRAMs: \[.Metal1., .TopMetal1.\]' $(FAULT_DIR)/grid_fault.log
	grep '^FAIL  Metal5 straps over the rows: 0 straps' $(FAULT_DIR)/grid_fault.log
	grep -c '^FAIL' $(FAULT_DIR)/grid_fault.log | grep -x 3

# Routed levels against the same targets, and the hold cells' share. On
# an ECO variant the spares that it lists as used are exempt from the spare
# rules, and its scan order is written again.
check-final-%: $(BUILD)/%/6_final.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py $(call level_of,$*) $(BUILD)/$*/6_final.odb --final \
	  --order $(BUILD)/$*/6_final_scan_order.txt $(call spares_used,$*)

# The final check must fail on a routed engine with 3,000 more delay cells
# whose names lack the hold prefix, on both the hold share and their names,
# and count none of 100 antenna diodes named like the top's reset removal
# cell (the engine has none, so any reset removal count is the diodes),
# and with exactly two misses on one in which spare_c00_inv_2_0 has lost
# dont_touch and input A of spare_c01_nand2_2_0 has moved from its tie to a
# functional flop's output net.
check-final-fault: $(BUILD)/xcorr_engine/6_final.odb
	mkdir -p $(FAULT_DIR)
	printf '%s\n' \
	  'source flow/lib/kit.tcl' \
	  'read_views [sram_lefs] {}' \
	  'read_db $(BUILD)/xcorr_engine/6_final.odb' \
	  'set block [ord::get_db_block]' \
	  'set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]' \
	  'for {set i 0} {$$i < 3000} {incr i} { odb::dbInst_create $$block $$master mode_hold_fault_$$i }' \
	  'set diode [[ord::get_db] findMaster sg13g2_antennanp]' \
	  'for {set i 0} {$$i < 100} {incr i} { odb::dbInst_create $$block $$diode hold_reset_removal_fault_$${i}_diode }' \
	  'write_db $(FAULT_DIR)/6_final.odb' > $(FAULT_DIR)/make_final_fault.tcl
	$(OPENROAD) $(FAULT_DIR)/make_final_fault.tcl > $(FAULT_DIR)/make_final_fault.log 2>&1
	! openroad -python -no_splash -exit scripts/check_floorplan.py xcorr_engine $(FAULT_DIR)/6_final.odb --final \
	  > $(FAULT_DIR)/hold_fault.log 2>&1
	grep '^FAIL  hold cells: .*unnamed 3000' $(FAULT_DIR)/hold_fault.log
	grep '^FAIL  delay cells outside the hold\* names: 3000 ' $(FAULT_DIR)/hold_fault.log
	! grep 'reset removal' $(FAULT_DIR)/hold_fault.log
	printf '%s\n' \
	  'source flow/lib/kit.tcl' \
	  'read_views [sram_lefs] {}' \
	  'read_db $(BUILD)/xcorr_engine/6_final.odb' \
	  'set block [ord::get_db_block]' \
	  '[$$block findInst spare_c00_inv_2_0] setDoNotTouch 0' \
	  'foreach inst [$$block getInsts] { if {[$$inst findITerm SCE] ne "NULL" && ![string match spare_* [$$inst getName]]} { set net [[$$inst findITerm Q] getNet]; break } }' \
	  'set gate [$$block findInst spare_c01_nand2_2_0]' \
	  'set pin [$$gate findITerm A]' \
	  'set tie_net [$$pin getNet]' \
	  '$$gate setDoNotTouch 0' \
	  '$$tie_net setDoNotTouch 0' \
	  '$$pin disconnect' \
	  '$$pin connect $$net' \
	  '$$gate setDoNotTouch 1' \
	  '$$tie_net setDoNotTouch 1' \
	  'write_db $(FAULT_DIR)/6_final_spare.odb' > $(FAULT_DIR)/make_spare_fault.tcl
	$(OPENROAD) $(FAULT_DIR)/make_spare_fault.tcl > $(FAULT_DIR)/make_spare_fault.log 2>&1
	! openroad -python -no_splash -exit scripts/check_floorplan.py xcorr_engine $(FAULT_DIR)/6_final_spare.odb --final \
	  > $(FAULT_DIR)/spare_fault.log 2>&1
	grep '^FAIL  spare dont_touch: .*spare_c00_inv_2_0' $(FAULT_DIR)/spare_fault.log
	grep '^FAIL  spare inputs: .*spare_c01_nand2_2_0/A on ' $(FAULT_DIR)/spare_fault.log
	grep '^2 misses$$' $(FAULT_DIR)/spare_fault.log

# On an ECO variant the final check must fail when its list of used spares
# leaves out the last one, which must then show as a spare off its ties,
# and when the list is missing.
$(addprefix check-final-fault-,$(VARIANTS)): check-final-fault-%: $(BUILD)/%/6_final.odb
	mkdir -p $(BUILD)/$*/fault
	head -n -1 $(BUILD)/$*/6_final_spares_used.txt > $(BUILD)/$*/fault/spares_short.txt
	! openroad -python -no_splash -exit scripts/check_floorplan.py $(call level_of,$*) $< --final \
	  --spares-used $(BUILD)/$*/fault/spares_short.txt > $(BUILD)/$*/fault/spares_short.log 2>&1
	grep "^FAIL  spare inputs: .*$$(tail -n 1 $(BUILD)/$*/6_final_spares_used.txt)/" $(BUILD)/$*/fault/spares_short.log
	! openroad -python -no_splash -exit scripts/check_floorplan.py $(call level_of,$*) $< --final \
	  --spares-used $(BUILD)/$*/fault/missing.txt > $(BUILD)/$*/fault/spares_missing.log 2>&1
	grep '^FAIL cannot read .*missing.txt' $(BUILD)/$*/fault/spares_missing.log

# What the exceptions on scan_in in functional mode and on the functional
# inputs' D pins in shift mode rest on: every scan enable follows scan_en,
# and scan_in reaches only SCD pins.
SCAN_SELECT_FROM ?= 6_final
check-scan-select: $(BUILD)/xcorr_engine/$(SCAN_SELECT_FROM).odb $(BUILD)/xcorr_top/$(SCAN_SELECT_FROM).odb
	openroad -python -no_splash -exit scripts/check_scan_select.py $^

# The engine with an ECO variant of the top, whose used spare flops are
# held to the SCE rule
$(addprefix check-scan-select-,$(VARIANTS)): check-scan-select-%: $(BUILD)/xcorr_engine/6_final.odb $(BUILD)/%/6_final.odb
	openroad -python -no_splash -exit scripts/check_scan_select.py $^ $(call spares_used,$*)

# On an ECO variant the check must fail when the first used spare flop has
# its SCE pin on its own D net, and when the list of used spares is missing.
$(addprefix check-scan-select-fault-,$(VARIANTS)): check-scan-select-fault-%: $(BUILD)/xcorr_engine/6_final.odb \
    $(BUILD)/%/6_final.odb
	mkdir -p $(BUILD)/$*/fault
	printf '%s\n' \
	  'source $$::env(FLOW_DIR)/lib/stage.tcl' \
	  'read_views $$macro_lefs {}' \
	  'read_db $(BUILD)/$*/6_final.odb' \
	  'set block [ord::get_db_block]' \
	  'set handle [open $(BUILD)/$*/6_final_spares_used.txt]' \
	  'foreach name [read $$handle] { set inst [$$block findInst $$name]; if {[$$inst findITerm SCE] ne "NULL"} { set flop $$inst; break } }' \
	  'set pin [$$flop findITerm SCE]' \
	  '$$flop setDoNotTouch 0' \
	  '$$pin disconnect' \
	  '$$pin connect [[$$flop findITerm D] getNet]' \
	  'write_db $(BUILD)/$*/fault/scan_enable.odb' > $(BUILD)/$*/fault/make_scan_enable.tcl
	env LEVEL=$(call level_of,$*) BUILD_DIR=$(BUILD)/$*/fault $(OPENROAD) $(BUILD)/$*/fault/make_scan_enable.tcl \
	  > $(BUILD)/$*/fault/make_scan_enable.log 2>&1
	! openroad -python -no_splash -exit scripts/check_scan_select.py $< $(BUILD)/$*/fault/scan_enable.odb \
	  $(call spares_used,$*) > $(BUILD)/$*/fault/scan_enable.log 2>&1
	grep '^FAIL  $(call level_of,$*) scan flop SCE pins: .*spare_c[0-9]*_sdf' $(BUILD)/$*/fault/scan_enable.log
	! openroad -python -no_splash -exit scripts/check_scan_select.py $^ --spares-used $(BUILD)/$*/fault/missing.txt \
	  > $(BUILD)/$*/fault/scan_missing.log 2>&1
	grep '^FAIL cannot read .*missing.txt' $(BUILD)/$*/fault/scan_missing.log

# The check must fail on an engine with one functional scan flop's SCE pin on a data net,
# on one with a D pin on a chain entry, on one with a clock gate's SCE pin on
# its enable, on one with a scan flop's RESET_B on the core_rst_n port, and
# on a database it can't read.
check-scan-select-fault: $(BUILD)/xcorr_engine/3_place.odb $(BUILD)/xcorr_top/3_place.odb
	mkdir -p $(FAULT_DIR)
	for fault in enable entry gate reset; do \
	  printf '%s\n' \
	    'source flow/lib/kit.tcl' \
	    'read_views [sram_lefs] {}' \
	    'read_db $(BUILD)/xcorr_engine/3_place.odb' \
	    'set block [ord::get_db_block]' \
	    'foreach inst [$$block getInsts] { if {[$$inst findITerm SCE] ne "NULL" && ![string match spare_* [$$inst getName]]} { set flop $$inst; break } }' \
	    'if {"'$$fault'" eq "enable"} { set pin SCE; set net [[$$flop findITerm D] getNet] }' \
	    'if {"'$$fault'" eq "entry"} { set pin D; set net [[$$block findBTerm {scan_in[0]}] getNet] }' \
	    'if {"'$$fault'" eq "gate"} { foreach inst [$$block getInsts] { if {[string match sg13g2_slgcp* [[$$inst getMaster] getName]]} { set flop $$inst; break } }; set pin SCE; set net [[$$flop findITerm GATE] getNet] }' \
	    'if {"'$$fault'" eq "reset"} { set pin RESET_B; set net [[$$block findBTerm core_rst_n] getNet] }' \
	    '[$$flop findITerm $$pin] disconnect' \
	    '[$$flop findITerm $$pin] connect $$net' \
	    'write_db $(FAULT_DIR)/scan_'$$fault'.odb' > $(FAULT_DIR)/make_scan_$$fault.tcl; \
	  $(OPENROAD) $(FAULT_DIR)/make_scan_$$fault.tcl > $(FAULT_DIR)/make_scan_$$fault.log 2>&1 || exit 1; \
	  ! openroad -python -no_splash -exit scripts/check_scan_select.py $(FAULT_DIR)/scan_$$fault.odb \
	    $(BUILD)/xcorr_top/3_place.odb || exit 1; \
	done
	! openroad -python -no_splash -exit scripts/check_scan_select.py $(FAULT_DIR)/missing.odb \
	  $(BUILD)/xcorr_top/3_place.odb

# Flat timing of both levels in every mode at both corners, each run in a
# session of its own, with the group windows, the skew within each group and
# the stagger gaps, held to the specification's limits. The ECO's top is
# timed with the same engines in a folder of its own.
FLAT_MODES   := func shift capture
FLAT_CORNERS := slow fast
flat_reports  = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(BUILD)/$(1)/$(mode)_$(corner).txt))
FLAT_REPORTS := $(call flat_reports,flat)

# Reports folder, top's build folder
define flat_rules
$(BUILD)/$(1)/%.txt: $(BUILD)/xcorr_engine/6_final.odb $(BUILD)/$(2)/6_final.odb scripts/flat_timing.tcl \
    $(wildcard constraints/xcorr_top/*.sdc)
	mkdir -p $$(@D)
	env MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) OUT=$$@.new \
	  ENGINE_DIR=$(BUILD)/xcorr_engine TOP_DIR=$(BUILD)/$(2) \
	  $(STA) scripts/flat_timing.tcl > $(BUILD)/$(1)/$$*.log 2>&1 || { tail -20 $(BUILD)/$(1)/$$*.log; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call flat_rules,flat,xcorr_top))

flat-timing: $(FLAT_REPORTS)
	python3 scripts/check_flat.py $(FLAT_REPORTS)

# The check must fail on a report whose stagger gap and group skew miss.
check-flat-fault:
	! python3 scripts/check_flat.py tests/cases/flat/shift_fault.txt

# Flow through placement of the engine; the place stage stops on an
# unconstrained endpoint, a query that matches nothing, an illegal macro or an
# unconnected supply.
ci-flow: place-xcorr_engine check-floorplan-xcorr_engine

# Every level from the synthesized netlist to GDS, the sign-off command on
# each, then the project's own checks; every step runs, and the target fails
# if any of them failed. The engine's sign-off runs beside the top's layout,
# and the checks on the final databases run side by side. A step that fails
# leaves its name in build/signoff/failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS  ?=
SIGNOFF_JOBS   ?= 6
SIGNOFF_FAILED := $(BUILD)/signoff/failed
signoff_step    = $(1) || echo "$(2)" >> $(SIGNOFF_FAILED)

.PHONY: signoff-layout signoff-checks $(addprefix signoff-step-,engine top-layout top final final-faults flat ir netsim-xcorr_engine \
        netsim-xcorr_top netsim-fault handoff gds)

signoff:
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) final-xcorr_engine abstract-xcorr_engine
	$(MAKE) -j2 signoff-layout
	$(MAKE) -j$(SIGNOFF_JOBS) signoff-checks
	if [ -s $(SIGNOFF_FAILED) ]; then echo "failed steps:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: every step passed"

signoff-layout: signoff-step-engine signoff-step-top-layout

signoff-step-engine:
	$(call signoff_step,$(SIGNOFF) run signoff/xcorr_engine.toml --out $(BUILD)/signoff/xcorr_engine $(SIGNOFF_FLAGS),signoff xcorr_engine)

signoff-step-top-layout:
	$(MAKE) final-xcorr_top

signoff-checks: $(addprefix signoff-step-,top final final-faults flat ir netsim-xcorr_engine netsim-xcorr_top netsim-fault handoff gds)

signoff-step-top:
	$(call signoff_step,$(SIGNOFF) run signoff/xcorr_top.toml --out $(BUILD)/signoff/xcorr_top $(SIGNOFF_FLAGS),signoff xcorr_top)

signoff-step-final:
	$(call signoff_step,$(MAKE) check-final-xcorr_engine,check-final-xcorr_engine)
	$(call signoff_step,$(MAKE) check-final-xcorr_top,check-final-xcorr_top)

signoff-step-final-faults:
	$(call signoff_step,$(MAKE) check-final-fault,check-final-fault)
	$(call signoff_step,$(MAKE) check-scan-select,check-scan-select)

signoff-step-gds:
	$(call signoff_step,$(MAKE) check-antenna-xcorr_engine,check-antenna-xcorr_engine)
	$(call signoff_step,$(MAKE) check-antenna-xcorr_top,check-antenna-xcorr_top)
	$(call signoff_step,$(MAKE) check-recommended-xcorr_engine,check-recommended-xcorr_engine)
	$(call signoff_step,$(MAKE) check-recommended-xcorr_top,check-recommended-xcorr_top)
	$(call signoff_step,$(MAKE) check-gds-fault,check-gds-fault)

signoff-step-flat:
	$(call signoff_step,$(MAKE) flat-timing,flat-timing)
	$(call signoff_step,$(MAKE) check-flat-fault,check-flat-fault)

# The shift IR and netlist runs read each level's scan order, which the final
# check writes: they wait for it (in the clean run of 3d70a31 the shift IR
# started first and stopped on the missing file).
# The top's shift IR reads the engine's power report, so the engine goes first.
signoff-step-ir: signoff-step-final
	$(call signoff_step,$(MAKE) ir-shift-xcorr_engine,ir-shift-xcorr_engine)
	$(call signoff_step,$(MAKE) ir-shift-xcorr_top,ir-shift-xcorr_top)
	$(call signoff_step,$(MAKE) ir-shift-fault,ir-shift-fault)

# A static pattern: make seeks no implicit rule for a phony target, so a plain
# pattern rule here left both netlist steps out of make signoff, silently,
# from commit 707b7d4 on.
signoff-step-netsim-xcorr_engine signoff-step-netsim-xcorr_top: \
    signoff-step-netsim-%: signoff-step-final
	$(call signoff_step,$(MAKE) netsim-xstate-$*,netsim-xstate-$*)
	$(call signoff_step,$(MAKE) netsim-shift-$*,netsim-shift-$*)
	$(call signoff_step,$(MAKE) netsim-bist-$*,netsim-bist-$*)

signoff-step-netsim-fault: signoff-step-final
	$(call signoff_step,$(MAKE) netsim-fault,netsim-fault)

# The hand-off views take the IR tables from sign-off and the shift IR check.
signoff-step-handoff: signoff-step-top signoff-step-ir
	$(call signoff_step,$(MAKE) handoff,handoff)
	$(call signoff_step,$(MAKE) check-handoff,check-handoff)
	$(call signoff_step,$(MAKE) check-handoff-fault,check-handoff-fault)

# A spare flop of the final database joined to the nearest clock leaf with
# room, timed before and after on placement estimates
.PHONY: $(addprefix spare-trial-,$(LEVELS))
$(addprefix spare-trial-,$(LEVELS)): spare-trial-%: $(BUILD)/%/6_final.odb scripts/spare_clock_trial.tcl
	cd $(CURDIR) && env LEVEL=$* BUILD_DIR=$(BUILD)/$* OUT=$(BUILD)/$*/spare_clock_trial.txt \
	  $(OPENROAD) scripts/spare_clock_trial.tcl > $(BUILD)/$*/spare_clock_trial.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/spare_clock_trial.log; exit 1; }

# Pin tables of the integration notes, section 2
.PHONY: pin-tables
pin-tables: $(BUILD)/xcorr_top/6_final.odb scripts/pin_tables.py
	openroad -python -no_splash -exit scripts/pin_tables.py $<

# Map of a level's spare clusters, copied to runs/ for the records
.PHONY: $(addprefix spare-picture-,$(LEVELS))
$(addprefix spare-picture-,$(LEVELS)): spare-picture-%: $(BUILD)/%/6_final.odb scripts/spare_picture.py
	openroad -python -no_splash -exit scripts/spare_picture.py $* $(BUILD)/$*/6_final.odb $(BUILD)/$*/6_final_spares.png

clean-%:
	rm -rf $(BUILD)/$*

# The top's own cells by unit for the specification's size table: synthesis
# with each unit kept whole, counted before the units are flattened, and the
# spares from the top's place stage
UNIT_MODULES := clock_reset axil_registers window_sequencer predictor_table tile_fetch \
                trajectory_fit result_queue memory_bist pixel_passthrough

$(BUILD)/units/synth_modules.json: $(RTL) flow/synth.tcl flow/lib/kit.tcl
	mkdir -p $(@D)
	env DESIGN=xcorr_top OUT_DIR=$(@D) PERIOD_NS=$(PERIOD_NS) BLACKBOXES=xcorr_engine \
	  KEEP_MODULES="$(UNIT_MODULES)" RTL_FILES="$(RTL)" $(YOSYS) -c flow/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

.PHONY: unit-cells
unit-cells: $(BUILD)/units/synth_modules.json $(BUILD)/xcorr_top/3_place.odb
	python3 scripts/unit_cells.py $< $(BUILD)/xcorr_top/3_place_spares.txt

# Static IR drop of the shift workload
include scripts/ir_shift.mk

# Netlist simulations
include scripts/netsim.mk

# Hand-off views
include scripts/handoff.mk

# -----------------------------------------------------------------------------
# GDS checks
# -----------------------------------------------------------------------------

# Both checks run the kit's own decks, edited by sed at run time into
# build/gds_checks. Report paths are given in full, because the decks resolve
# a relative one from the GDS file's folder. KLayout can exit 0 after a deck
# error, so each checker reads the run's log as well.
KIT_DRC    := $(abspath $(PDK_ROOT))/ihp-sg13g2/libs.tech/klayout/tech/drc
GDS_CHECKS := $(BUILD)/gds_checks
GDS_CASES  := $(GDS_CHECKS)/cases
KLAYOUT    := klayout -b -rd threads=4

# Strict antenna deck. The kit's deck sets a net's diode flag from a diode
# anywhere on the net, even where only a higher metal joins it. Here the flag
# stays 0, so every gate is held to Ant.b, and a layer's ratio counts as 0
# once a diode is joined at or below that layer. The report items carry
# every ratio as a value, so the report needs no edit. script_dir points back
# at the kit's rule values.
$(GDS_CHECKS)/strict_antenna.drc: $(KIT_DRC)/rule_decks/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)/rule_decks'|" $< > $@
	grep -qF "put('has_diode', 0)" $@
	grep -qF '{ "d" => diode, var =>' $@
	grep -qF 'area(d) > 0.16 ? 0 : area(#{var}) / area' $@

# Recommended TopMetal2 deck: the kit's full deck with its includes given in
# full and TM2.bR made transparent. As the kit writes it, TM2.bR reports
# nothing between two lines that are both wider than 5 um, because each wide
# line's own edge on the first layer shields the pair.
$(GDS_CHECKS)/recommended_topmetal2.drc: $(KIT_DRC)/rule_decks/beol/5_25_topmetal2.drc
	mkdir -p $(@D)
	sed -e 's/\(projection_limits(tm2_br_length.um + 0.001.um, nil)\))/\1, transparent)/' $< > $@
	grep -qF 'nil), transparent)' $@

$(GDS_CHECKS)/recommended.drc: $(KIT_DRC)/ihp-sg13g2.drc $(GDS_CHECKS)/recommended_topmetal2.drc
	sed -e 's|^# %include rule_decks/beol/5_25_topmetal2.drc$$|# %include $(CURDIR)/$(GDS_CHECKS)/recommended_topmetal2.drc|' \
	  -e 's|^# %include rule_decks/|# %include $(KIT_DRC)/rule_decks/|' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)'|" $< > $@
	grep -qF '# %include $(CURDIR)/$(GDS_CHECKS)/recommended_topmetal2.drc' $@

# Deck, checker, rules that must run, and switches of each kind of run. The
# recommended run takes the topmetal2 table alone, with recommended rules on.
GDS_DECK.kit             := $(KIT_DRC)/rule_decks/antenna.drc
GDS_DECK.strict          := $(GDS_CHECKS)/strict_antenna.drc
GDS_DECK.recommended     := $(GDS_CHECKS)/recommended.drc
GDS_CHECK.kit            := scripts/check_antenna.py
GDS_CHECK.strict         := scripts/check_antenna.py
GDS_CHECK.recommended    := scripts/check_lyrdb.py
GDS_RULES.recommended    := TM2.bR
GDS_SWITCHES.recommended := -rd tables=topmetal2 -rd no_feol=true -rd no_beol=true -rd no_pin=true -rd no_forbidden=true

# Kind of run, GDS, top cell, report folder, report name
define gds_check
	mkdir -p $(4)
	rm -f $(4)/$(5).lyrdb
	/usr/bin/time -f "%e s %M kB" -o $(4)/$(5).time \
	  $(KLAYOUT) -r $(GDS_DECK.$(1)) -rd input=$(CURDIR)/$(2) -rd topcell=$(3) \
	  -rd report=$(CURDIR)/$(4)/$(5).lyrdb $(GDS_SWITCHES.$(1)) > $(4)/$(5).log 2>&1 \
	  || { tail -20 $(4)/$(5).log; exit 1; }
	python3 $(GDS_CHECK.$(1)) $(4)/$(5).lyrdb $(4)/$(5).log $(GDS_RULES.$(1)) | tee $(4)/$(5).txt
endef

.PHONY: check-gds-fault $(addprefix check-antenna-,$(LEVELS)) $(addprefix check-recommended-,$(LEVELS))

# The top's antenna run takes more than half an hour.
$(addprefix check-antenna-,$(LEVELS)): check-antenna-%: $(BUILD)/%/6_final.gds $(GDS_CHECKS)/strict_antenna.drc
	$(call gds_check,strict,$<,$*,$(GDS_CHECKS)/$*,antenna)

$(addprefix check-recommended-,$(LEVELS)): check-recommended-%: $(BUILD)/%/6_final.gds $(GDS_CHECKS)/recommended.drc
	$(call gds_check,recommended,$<,$*,$(GDS_CHECKS)/$*,recommended)

# Checker's exit status against the expected one (0 passes, 1 fails on
# items, 2 when the report can't be trusted): kind of run, run name, status
gds_verdict = python3 $(GDS_CHECK.$(1)) $(GDS_CASES)/$(2).lyrdb $(GDS_CASES)/$(2).log $(GDS_RULES.$(1)) \
  > $(GDS_CASES)/$(2).txt; status=$$?; echo "$(2): exit $$status, expected $(3)"; \
  [ $$status -eq $(3) ] || { cat $(GDS_CASES)/$(2).txt; echo "check-gds-fault: $(2) exits $$status, must exit $(3)"; exit 1; }

# A deck's run on a fault case and its verdict: case, kind of run, status,
# run name, extra switches, top cell. A run that fails leaves no report, and
# its checker must then exit 2.
gds_case = $(KLAYOUT) -r $(GDS_DECK.$(2)) -rd input=$(CURDIR)/$(GDS_CASES)/$(1).gds -rd topcell=$(or $(6),$(1)) \
  -rd report=$(CURDIR)/$(GDS_CASES)/$(or $(4),$(1).$(2)).lyrdb $(GDS_SWITCHES.$(2)) $(5) \
  > $(GDS_CASES)/$(or $(4),$(1).$(2)).log 2>&1; \
  $(call gds_verdict,$(2),$(or $(4),$(1).$(2)),$(3))

# The kit's deck must flag the long wire and pass the diode joined on
# Metal3; the strict deck must flag both. At ratio 210 the wire stands, with
# its six cumulative items listed. A wrong top cell, a run without the
# recommended rules, and reports that are cut short, lack a ratio, hold an
# unknown category or are missing must each exit 2.
check-gds-fault: $(GDS_CHECKS)/strict_antenna.drc $(GDS_CHECKS)/recommended.drc
	rm -rf $(GDS_CASES)
	$(PYTHON_EXE) tests/cases/gds_checks/make_layouts.py $(GDS_CASES)

	@$(call gds_case,antenna_long_wire,kit,1)
	@$(call gds_case,antenna_long_wire,strict,1)
	@$(call gds_case,antenna_standing,strict,0)
	grep -c '^STAND Ant.b_.* ratio 210.10 ' $(GDS_CASES)/antenna_standing.strict.txt | grep -qx 6 \
	  || { echo "check-gds-fault: antenna_standing must list six standing items"; exit 1; }
	@$(call gds_case,antenna_high_diode,kit,0)
	@$(call gds_case,antenna_high_diode,strict,1)
	@$(call gds_case,antenna_low_diode,kit,0)
	@$(call gds_case,antenna_low_diode,strict,0)
	@$(call gds_case,tm2_close,recommended,1)
	@$(call gds_case,tm2_apart,recommended,0)

	@$(call gds_case,antenna_long_wire,strict,2,wrong_cell,,no_such_cell)
	@$(call gds_case,tm2_close,recommended,2,no_recommended,-rd no_recommended=true)
	report=$(GDS_CASES)/antenna_long_wire.strict.lyrdb; head -c $$(($$(stat -c %s $$report) / 2)) $$report > $(GDS_CASES)/cut.lyrdb
	sed '/\[#sum_m1_m2\]/d' $(GDS_CASES)/antenna_long_wire.strict.lyrdb > $(GDS_CASES)/no_ratio.lyrdb
	sed 's/Ant\.b_Metal2/Ant.x_Metal2/' $(GDS_CASES)/antenna_long_wire.strict.lyrdb > $(GDS_CASES)/unknown_category.lyrdb
	for name in cut no_ratio unknown_category missing; do \
	  cp $(GDS_CASES)/antenna_long_wire.strict.log $(GDS_CASES)/$$name.log; done
	cp $(GDS_CASES)/tm2_close.recommended.log $(GDS_CASES)/missing_recommended.log
	@$(call gds_verdict,strict,cut,2)
	@$(call gds_verdict,strict,no_ratio,2)
	@$(call gds_verdict,strict,unknown_category,2)
	@$(call gds_verdict,strict,missing,2)
	@$(call gds_verdict,recommended,missing_recommended,2)
	@echo "check-gds-fault: every case gave its verdict"

# -----------------------------------------------------------------------------
# Documents and landing checks
# -----------------------------------------------------------------------------

.PHONY: docs ci cases long-run long-run-coverage

# The bench's long run, test=queue_full, and its fault run (tests/longrun)
long-run:
	python3 tests/longrun/long_run.py --out $(BUILD)/longrun

# The long run once with line and branch coverage of the RTL (outside CI)
long-run-coverage:
	python3 tests/longrun/long_run.py --coverage --out $(BUILD)/longrun_coverage

DOCS := $(wildcard doc/*.rst)

docs: $(DOCS)
	mkdir -p $(BUILD)/doc
	for file in $(DOCS); do \
	  python3 -m docutils --halt=warning $$file $(BUILD)/doc/$$(basename $$file .rst).html || exit 1; \
	done

cases:
	python3 model/make_cases.py --out tests/cases

ci:
	bash scripts/ci.sh
