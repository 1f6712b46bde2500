# =============================================================================
# ir_shift.mk : static IR drop of the scan shift workload
# =============================================================================

BUILD     ?= build
OPENROAD  ?= openroad -no_splash -no_init -threads 4 -exit
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

IR_SHIFT_DIR     := $(BUILD)/ir_shift
IR_SHIFT_TIMEOUT ?= 1800

# One session: level, its build folder, limits file, report, activity file
ir_shift = cd $(CURDIR) && env LEVEL=$(1) BUILD_DIR=$(2) FLOW_DIR=$(CURDIR)/flow IR_LIMITS=$(3) IR_REPORT=$(4) \
  IR_VCD=$(5) timeout -k 60 $(IR_SHIFT_TIMEOUT) $(OPENROAD) scripts/ir_shift.tcl > $(basename $(4)).log 2>&1

# An ECO variant of the top (xcorr_top-NAME) is checked as the top, on
# its own database and activity, with its files named after it.
IR_SHIFT_TARGETS := xcorr_engine xcorr_top $(VARIANTS)

.PHONY: $(addprefix ir-shift-,$(IR_SHIFT_TARGETS)) ir-shift-fault

# -----------------------------------------------------------------------------
# Shift activity
# -----------------------------------------------------------------------------

# Random patterns through every chain of the final netlists, a window of
# 256 shift cycles after the load, dumped on the level's own nets. The
# engine takes about a minute and the top about eleven, so the time-outs
# leave room for a busy machine. The final databases are no prerequisites
# here, because their own rules would rebuild them, so every session
# simulates afresh.
IR_ACTIVITY_DIR                  := $(BUILD)/netsim
IR_ACTIVITY_TIMEOUT_xcorr_engine ?= 1200
IR_ACTIVITY_TIMEOUT_xcorr_top    ?= 3600
ir_vcd                            = $(IR_ACTIVITY_DIR)/$(1)/activity/$(call level_of,$(1)).vcd
IR_VCD_xcorr_engine              := $(call ir_vcd,xcorr_engine)

ir_activity = cd $(CURDIR) && timeout -k 60 $(IR_ACTIVITY_TIMEOUT_$(call level_of,$(1))) python3 tests/netsim/netsim.py \
  activity --level $(call level_of,$(1)) $(if $(filter $(VARIANTS),$(1)),--variant $(1)) --build $(BUILD) \
  --out $(IR_ACTIVITY_DIR) --timeout $(IR_ACTIVITY_TIMEOUT_$(call level_of,$(1))) \
  || { status=$$?; [ $$status -ne 124 ] || echo "activity $(1): timed out"; exit 1; }

# -----------------------------------------------------------------------------
# IR drop
# -----------------------------------------------------------------------------

# Each level reads its own final database and parasitics. The top reads the
# engine's report for the engines' power, so the engine goes first.
$(addprefix ir-shift-,$(IR_SHIFT_TARGETS)): ir-shift-%:
	mkdir -p $(IR_SHIFT_DIR)
	$(call ir_activity,$*)
	$(call ir_shift,$(call level_of,$*),$(BUILD)/$*,signoff/$(call level_of,$*).limits.toml,$(IR_SHIFT_DIR)/$*.txt,$(call ir_vcd,$*)) \
	  || { status=$$?; tail -20 $(IR_SHIFT_DIR)/$*.log; [ $$status -ne 124 ] || echo "ir_shift $*: timed out"; exit 1; }
	cat $(IR_SHIFT_DIR)/$*.txt

# -----------------------------------------------------------------------------
# Fault cases
# -----------------------------------------------------------------------------

# The check must fail on a limit below the engine's drop, on a limits file
# without the value, and on an engine whose VDD has lost its supply pins,
# where the tool would make up sources of its own. It must also fail on a
# bad activity file: one that is missing, one cut short, and one whose
# design scope is renamed, so that read_vcd annotates no pin.
IR_FAULT_DIR := $(IR_SHIFT_DIR)/fault

ir-shift-fault:
	mkdir -p $(IR_FAULT_DIR)/xcorr_engine
	$(call ir_activity,xcorr_engine)
	sed 's/^ir_drop_pct.*/ir_drop_pct = 0.001/' signoff/xcorr_engine.limits.toml > $(IR_FAULT_DIR)/low.limits.toml
	sed '/^ir_drop_pct/d' signoff/xcorr_engine.limits.toml > $(IR_FAULT_DIR)/missing.limits.toml
	printf '%s\n' \
	  'source flow/lib/kit.tcl' \
	  'read_views [sram_lefs] {} {typ}' \
	  'read_db $(BUILD)/xcorr_engine/6_final.odb' \
	  'foreach pin [[[ord::get_db_block] findBTerm VDD] getBPins] { odb::dbBPin_destroy $$pin }' \
	  'write_db $(IR_FAULT_DIR)/xcorr_engine/6_final.odb' > $(IR_FAULT_DIR)/make_fault.tcl
	cd $(CURDIR) && env FLOW_DIR=$(CURDIR)/flow $(OPENROAD) $(IR_FAULT_DIR)/make_fault.tcl > $(IR_FAULT_DIR)/make_fault.log 2>&1
	cp $(BUILD)/xcorr_engine/6_final.spef $(IR_FAULT_DIR)/xcorr_engine/6_final.spef
	cp $(IR_VCD_xcorr_engine) $(IR_FAULT_DIR)/xcorr_engine/activity.vcd
	! ( $(call ir_shift,xcorr_engine,$(BUILD)/xcorr_engine,$(IR_FAULT_DIR)/low.limits.toml,$(IR_FAULT_DIR)/low.txt,$(IR_VCD_xcorr_engine)) )
	grep -q '^result  *FAIL$$' $(IR_FAULT_DIR)/low.txt
	! ( $(call ir_shift,xcorr_engine,$(BUILD)/xcorr_engine,$(IR_FAULT_DIR)/missing.limits.toml,$(IR_FAULT_DIR)/missing.txt,$(IR_VCD_xcorr_engine)) )
	grep -q 'expected one positive ir_drop_pct' $(IR_FAULT_DIR)/missing.log
	! ( $(call ir_shift,xcorr_engine,$(IR_FAULT_DIR)/xcorr_engine,signoff/xcorr_engine.limits.toml,$(IR_FAULT_DIR)/pins.txt,$(IR_FAULT_DIR)/xcorr_engine/activity.vcd) )
	grep -q 'VDD has no supply pins' $(IR_FAULT_DIR)/pins.log
	! ( $(call ir_shift,xcorr_engine,$(BUILD)/xcorr_engine,signoff/xcorr_engine.limits.toml,$(IR_FAULT_DIR)/no_vcd.txt,$(IR_FAULT_DIR)/absent.vcd) )
	grep -q 'activity file .* is missing or empty' $(IR_FAULT_DIR)/no_vcd.log
	head -c $$(( $$(stat -c %s $(IR_VCD_xcorr_engine)) / 2 )) $(IR_VCD_xcorr_engine) > $(IR_FAULT_DIR)/truncated.vcd
	! ( $(call ir_shift,xcorr_engine,$(BUILD)/xcorr_engine,signoff/xcorr_engine.limits.toml,$(IR_FAULT_DIR)/truncated.txt,$(IR_FAULT_DIR)/truncated.vcd) )
	grep -q 'before its window.s end' $(IR_FAULT_DIR)/truncated.log
	sed 's/^\$$scope module dut \$$end$$/$$scope module core $$end/' $(IR_VCD_xcorr_engine) > $(IR_FAULT_DIR)/scope.vcd
	! ( $(call ir_shift,xcorr_engine,$(BUILD)/xcorr_engine,signoff/xcorr_engine.limits.toml,$(IR_FAULT_DIR)/scope.txt,$(IR_FAULT_DIR)/scope.vcd) )
	grep -q 'read_vcd annotated 0 of [0-9]* pins' $(IR_FAULT_DIR)/scope.log
	@echo "ir-shift-fault: each bad input failed the check"
