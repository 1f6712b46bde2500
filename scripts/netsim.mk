# =============================================================================
# netsim.mk : netlist simulations in Icarus and their fault cases
# =============================================================================

BUILD     ?= build
OPENROAD  ?= openroad -no_splash -no_init -threads 4 -exit
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

NETSIM        := python3 tests/netsim/netsim.py
NETSIM_DIR    := $(BUILD)/netsim
NETSIM_LEVELS := xcorr_engine xcorr_top
NETSIM_SEED   ?= 1

# Time-out of each tool run in seconds. A delayed shift run of the top takes
# about half an hour, and no more than two simulations run at once.
NETSIM_TIMEOUT_xcorr_engine ?= 1800
NETSIM_TIMEOUT_xcorr_top    ?= 7200

# An ECO variant of the top (xcorr_top-NAME) runs as the top on its own
# netlist, database, scan order and list of used spares, in its own folder.
NETSIM_TARGETS := $(NETSIM_LEVELS) $(VARIANTS)
netsim_level    = --level $(call level_of,$(1)) $(if $(filter $(VARIANTS),$(1)),--variant $(1))

.PHONY: netsim netsim-fault $(addprefix netsim-xstate-,$(NETSIM_TARGETS)) \
        $(addprefix netsim-shift-,$(NETSIM_TARGETS)) $(addprefix netsim-bist-,$(NETSIM_TARGETS)) \
        $(addprefix netsim-fault-,$(VARIANTS))

# Four-state run of the final netlists from reset
$(addprefix netsim-xstate-,$(NETSIM_TARGETS)): netsim-xstate-%:
	$(NETSIM) xstate $(call netsim_level,$*) --build $(BUILD) --out $(NETSIM_DIR) --seed $(NETSIM_SEED) \
	  --timeout $(NETSIM_TIMEOUT_$(call level_of,$*))

# Load, capture and unload with flop delays only, then slow and fast delays
$(addprefix netsim-shift-,$(NETSIM_TARGETS)): netsim-shift-%:
	$(NETSIM) shift $(call netsim_level,$*) --build $(BUILD) --out $(NETSIM_DIR) --seed $(NETSIM_SEED) \
	  --openroad "$(OPENROAD)" --jobs 2 --timeout $(NETSIM_TIMEOUT_$(call level_of,$*))

# March C- through every SRAM from the level's own start, flop delays only.
# The top runs on the engine netlist in all four instances.
$(addprefix netsim-bist-,$(NETSIM_TARGETS)): netsim-bist-%:
	$(NETSIM) bist $(call netsim_level,$*) --build $(BUILD) --out $(NETSIM_DIR) \
	  --timeout $(NETSIM_TIMEOUT_$(call level_of,$*))

# Run one after another, since each shift check runs two simulations at once.
netsim:
	status=0; \
	for level in $(NETSIM_LEVELS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) netsim-xstate-$$level || status=1; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) netsim-shift-$$level || status=1; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) netsim-bist-$$level || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Fault cases
# -----------------------------------------------------------------------------

# Each check must fail on a bad engine netlist: result_valid driven to X,
# and one scan flop's SI pin tied low. The shift fault runs the reference alone,
# because the tied pin no longer matches the parasitics. Both checks must
# also fail, each with its own message, when an input file, a chain of the
# scan order or a tool is missing, on an unparsed line, a time-out and a
# database that OpenROAD cannot read. The memory test must fail when a
# patched copy of the kit's SRAM model reads one cell as a fixed value, and
# must name that SRAM alone: search B of the engine, and at the top the result
# queue and u_engine3's search B, whose FAIL_SRAM bits are 9 and 20. It must
# also fail when mbist_done is driven to X, on a missing netlist and on a
# time-out.
NETSIM_FAULT := $(NETSIM_DIR)/fault
ENGINE_FINAL := $(BUILD)/xcorr_engine/6_final
NETSIM_FAULT_RUN = $(NETSIM) $(1) --level xcorr_engine --build $(BUILD) --out $(NETSIM_FAULT) --tag _fault

# Case: the command, which must fail, its log and the message it must give
netsim_case = $(call netsim_expect,$(1),$(NETSIM_FAULT)/$(strip $(2)).log,$(strip $(3)))
netsim_expect = if $(1) > $(2) 2>&1; then echo "netsim-fault: $(2) shows a pass"; exit 1; fi; \
  grep "^NETSIM" $(2) | tail -1; \
  grep -q -- "$(3)" $(2) || { echo "netsim-fault: $(2) lacks the message"; exit 1; }

netsim-fault:
	mkdir -p $(NETSIM_FAULT)/bin
	$(NETSIM) damage --kind output-x --port result_valid --source $(ENGINE_FINAL).v \
	  --target $(NETSIM_FAULT)/output_x/6_final.v
	$(call netsim_case,$(call NETSIM_FAULT_RUN,xstate) --engine-netlist $(NETSIM_FAULT)/output_x/6_final.v \
	  --timeout 600,xstate_output_x,FAIL: [0-9]* unknown or wrong control outputs)
	$(NETSIM) damage --kind scan-tie --source $(ENGINE_FINAL).v --target $(NETSIM_FAULT)/scan_tie/6_final.v
	$(call netsim_case,$(call NETSIM_FAULT_RUN,shift) --reference-only \
	  --engine-netlist $(NETSIM_FAULT)/scan_tie/6_final.v --timeout 1800,shift_scan_tie,FAIL: reference: [1-9][0-9]* shift misses)
	$(call netsim_case,$(call NETSIM_FAULT_RUN,xstate) --engine-netlist $(NETSIM_FAULT)/missing.v,\
	  xstate_missing,FAIL: missing input)
	$(call netsim_case,$(call NETSIM_FAULT_RUN,shift) --openroad "$(OPENROAD)" --engine-spef $(NETSIM_FAULT)/missing.spef,\
	  shift_missing,FAIL: missing input)
	sed '3s/ [0-9]* / x /' $(ENGINE_FINAL)_scan_order.txt > $(NETSIM_FAULT)/unparsed_order.txt
	$(call netsim_case,$(call NETSIM_FAULT_RUN,shift) --reference-only --engine-order $(NETSIM_FAULT)/unparsed_order.txt,\
	  shift_unparsed,FAIL: unparsed line 3)
	grep -v '^scan_in\[17\] ' $(ENGINE_FINAL)_scan_order.txt > $(NETSIM_FAULT)/short_order.txt
	$(call netsim_case,$(call NETSIM_FAULT_RUN,shift) --reference-only --engine-order $(NETSIM_FAULT)/short_order.txt,\
	  shift_chain_missing,not 0 to 17)
	$(call netsim_case,$(call NETSIM_FAULT_RUN,xstate) --timeout 1,xstate_timeout,FAIL: time-out after 1 s)
	$(call netsim_case,env PATH=$(abspath $(NETSIM_FAULT)/bin) $$(python3 -c 'import sys; print(sys.executable)') tests/netsim/netsim.py \
	  xstate --level xcorr_engine --build $(BUILD) --out $(NETSIM_FAULT) --tag _fault,xstate_no_tool,FAIL: missing tool iverilog)
	head -c 100000 $(ENGINE_FINAL).odb > $(NETSIM_FAULT)/truncated.odb
	$(call netsim_case,$(call NETSIM_FAULT_RUN,shift) --openroad "$(OPENROAD)" --engine-db $(NETSIM_FAULT)/truncated.odb,\
	  shift_bad_database,FAIL: write_sdf exited with)
	$(call netsim_case,$(call NETSIM_FAULT_RUN,bist) --stuck search_b:167:17:1 --timeout 600,\
	  bist_stuck_cell,FAIL: 1 of 4 SRAMs failing: search_b)
	$(call netsim_case,$(NETSIM) bist --level xcorr_top --build $(BUILD) --out $(NETSIM_FAULT) --tag _fault \
	  --stuck result_queue:3:63:0 --stuck u_engine3.search_b:200:5:1 --timeout 1800,\
	  bist_top_stuck_cells,FAIL: 2 of 18 SRAMs failing: result_queue u_engine3.search_b)
	$(NETSIM) damage --kind output-x --port mbist_done --source $(ENGINE_FINAL).v \
	  --target $(NETSIM_FAULT)/done_x/6_final.v
	$(call netsim_case,$(call NETSIM_FAULT_RUN,bist) --engine-netlist $(NETSIM_FAULT)/done_x/6_final.v \
	  --timeout 600,bist_done_x,FAIL: done did not rise)
	$(call netsim_case,$(call NETSIM_FAULT_RUN,bist) --engine-netlist $(NETSIM_FAULT)/missing.v,\
	  bist_missing,FAIL: missing input)
	$(call netsim_case,$(call NETSIM_FAULT_RUN,bist) --timeout 1,bist_timeout,FAIL: time-out after 1 s)
	@echo "NETSIM fault PASS: each check failed on each bad input"

# On an ECO variant the shift check must fail when its list of used spares
# leaves out the spare flops, whose names then stand in the scan order as no
# scan flop, and when the list is missing.
$(addprefix netsim-fault-,$(VARIANTS)): netsim-fault-%:
	mkdir -p $(NETSIM_FAULT)/$*
	grep -v '_sdf' $(BUILD)/$*/6_final_spares_used.txt > $(NETSIM_FAULT)/$*/spares_gates.txt
	$(call netsim_expect,$(NETSIM) shift $(call netsim_level,$*) --build $(BUILD) --out $(NETSIM_FAULT) --tag _fault \
	  --reference-only --spares-used $(NETSIM_FAULT)/$*/spares_gates.txt,$(NETSIM_FAULT)/$*/shift_spares_gates.log,\
	  FAIL: spare_c[0-9]*_sdf[a-z0-9_]* of .* is no scan flop)
	$(call netsim_expect,$(NETSIM) shift $(call netsim_level,$*) --build $(BUILD) --out $(NETSIM_FAULT) --tag _fault \
	  --reference-only --spares-used $(NETSIM_FAULT)/$*/missing.txt,$(NETSIM_FAULT)/$*/shift_spares_missing.log,\
	  FAIL: missing input)
	@echo "NETSIM fault $* PASS: the shift check failed on both bad lists"

# -----------------------------------------------------------------------------
# Memory test on the RTL
# -----------------------------------------------------------------------------

# One stuck cell in each kind of macro, one run each: u_engine1's base read
# as 0, u_engine2's search A read as 1 and the result queue read as 1. Each
# run must end with FAIL set and FAIL_SRAM naming that SRAM alone. The
# u_engine1 case is the one that finds the memory test with elements 1 to 4
# skipped, which never writes a 1. A wrong expectation and a second, unexpected
# stuck cell must both fail.
BIST_RTL_DIR  := $(BUILD)/bist_rtl
BIST_RTL       = $(NETSIM) bist --rtl --level xcorr_top --out $(BIST_RTL_DIR) --timeout 600
BIST_RTL_BASE := --stuck u_engine1.base:45:31:0
comma         := ,

.PHONY: bist-stuck-rtl

bist-stuck-rtl:
	$(BIST_RTL) --tag _clean
	$(BIST_RTL) --tag _base $(BIST_RTL_BASE) --expect-fail u_engine1.base
	$(BIST_RTL) --tag _search --stuck u_engine2.search_a:210:40:1 --expect-fail u_engine2.search_a
	$(BIST_RTL) --tag _queue --stuck result_queue:130:17:1 --expect-fail result_queue
	$(call netsim_expect,$(BIST_RTL) --tag _wrong $(BIST_RTL_BASE) --expect-fail u_engine1.plane,\
	  $(BIST_RTL_DIR)/wrong_expectation.log,FAIL: FAIL bits name u_engine1.base$(comma) not u_engine1.plane)
	$(call netsim_expect,$(BIST_RTL) --tag _extra $(BIST_RTL_BASE) --stuck u_engine4.search_b:7:3:0 \
	  --expect-fail u_engine1.base,$(BIST_RTL_DIR)/unexpected_cell.log,\
	  FAIL: FAIL bits name u_engine1.base u_engine4.search_b$(comma) not u_engine1.base)
	@echo "BIST stuck RTL PASS: clean run and three stuck cells as expected, both bad expectations failed"
