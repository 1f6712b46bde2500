# =============================================================================
# row_last.mk : release 1.3, CTRL.ROW_LAST as a metal-only ECO of the top
# =============================================================================
#
# rtl/, tb/, model/ and the flow stay as release 1.2 built them. The change's
# RTL, model and bench are patches (eco/row_last/*.patch) applied to a copy
# under build/, and the layout is eco/row_last/layout.tcl on the top's final
# database of release 1.2. Included by the Makefile.

ROW_LAST_DIR     := $(BUILD)/xcorr_top-row_last
ROW_LAST_SRC     := $(ROW_LAST_DIR)/src
ROW_LAST_PATCHES := $(sort $(wildcard eco/row_last/*.patch))
ROW_LAST_RTL     := $(patsubst rtl/%,$(ROW_LAST_SRC)/rtl/%,$(RTL))
ROW_LAST_BASE    := $(BUILD)/xcorr_top

.PHONY: row-last-src row-last-synth row-last-layout row-last-final signoff-row-last

# Patched sources: rtl/, tb/ and model/ copied whole, then each patch
$(ROW_LAST_DIR)/src.key: $(ROW_LAST_PATCHES) $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py) FORCE
	$(write_key)

$(ROW_LAST_SRC)/patched: $(ROW_LAST_DIR)/src.key
	rm -rf $(ROW_LAST_SRC)
	mkdir -p $(ROW_LAST_SRC)
	cp -r rtl tb model $(ROW_LAST_SRC)/
	for patch in $(ROW_LAST_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ROW_LAST_SRC) < $$patch || exit 1; \
	done
	touch $@

row-last-src: $(ROW_LAST_SRC)/patched

# The patched RTL synthesised as the top is: files.synth of the change's
# sign-off configuration, against which equivalence is proved
$(ROW_LAST_DIR)/synth.key: $(ROW_LAST_SRC)/patched $(RTL) flow/synth.tcl flow/lib/kit.tcl FORCE
	$(write_key)

$(ROW_LAST_DIR)/1_synth.v: $(ROW_LAST_DIR)/synth.key
	/usr/bin/time -f "%e s %M kB" -o $(ROW_LAST_DIR)/1_synth.time \
	  env DESIGN=xcorr_top OUT_DIR=$(ROW_LAST_DIR) PERIOD_NS=$(PERIOD_NS) BLACKBOXES="xcorr_engine" KEEP_MODULES="" \
	  RTL_FILES="$(ROW_LAST_RTL)" $(YOSYS) -c flow/synth.tcl > $(ROW_LAST_DIR)/1_synth.log 2>&1 \
	  || { tail -20 $(ROW_LAST_DIR)/1_synth.log; exit 1; }
	cp $< $(ROW_LAST_DIR)/1_synth.inputs
	cat $(ROW_LAST_DIR)/synth_summary.txt

row-last-synth: $(ROW_LAST_DIR)/1_synth.v

# The engine's chains, which the change's chain length counts four times
$(ROW_LAST_DIR)/engine_scan_order.txt: $(BUILD)/xcorr_engine/6_final.odb scripts/check_floorplan.py
	mkdir -p $(@D)
	openroad -python -no_splash -exit scripts/check_floorplan.py xcorr_engine $< --final --order $@.new \
	  > $(ROW_LAST_DIR)/engine_scan_order.log 2>&1 || { tail -20 $(ROW_LAST_DIR)/engine_scan_order.log; exit 1; }
	mv $@.new $@

# The metal-only change on the top's final database: final database, DEF,
# netlist and extraction, with the spares and nets that it used
$(ROW_LAST_DIR)/layout.key: $(ROW_LAST_BASE)/6_final.odb $(ROW_LAST_BASE)/6_final.spef eco/row_last/layout.tcl \
    $(ROW_LAST_DIR)/engine_scan_order.txt $(FLOW_CORE) $(call level_setup,xcorr_top) FORCE
	$(write_key)

$(ROW_LAST_DIR)/6_final.odb: $(ROW_LAST_DIR)/layout.key
	cd $(CURDIR) && /usr/bin/time -f "%e s %M kB" -o $(ROW_LAST_DIR)/6_final.time \
	  env LEVEL=xcorr_top BUILD_DIR=$(ROW_LAST_DIR) START_DB=$(ROW_LAST_BASE)/6_final.odb \
	  BASE_SPEF=$(ROW_LAST_BASE)/6_final.spef ENGINE_SCAN_ORDER=$(ROW_LAST_DIR)/engine_scan_order.txt \
	  QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_ROUTE) eco/row_last/layout.tcl 2>&1 | tee $(ROW_LAST_DIR)/6_final.log
	cp $< $(ROW_LAST_DIR)/6_final.inputs

row-last-layout: $(ROW_LAST_DIR)/6_final.odb

$(ROW_LAST_DIR)/6_final.gds: $(ROW_LAST_DIR)/6_final.odb flow/lib/stream_gds.py $(call level_gds,xcorr_top)
	$(PYTHON_EXE) flow/lib/stream_gds.py --def $(ROW_LAST_DIR)/6_final.def --top xcorr_top --out $@ \
	  --tech $(KIT_LYT) --map $(KIT_MAP) --lef $(call level_lef,xcorr_top) --gds $(call level_gds,xcorr_top) \
	  2>&1 | tee $(ROW_LAST_DIR)/6_final_gds.log

row-last-final: $(ROW_LAST_DIR)/6_final.gds $(ROW_LAST_DIR)/1_synth.v

# Record figures: the changed nets' wires, and the new sink's clock leaf
# before and after at each corner, one session each
ROW_LAST_JOINS := $(foreach db,before after,$(foreach corner,slow fast,$(ROW_LAST_DIR)/clock_join_$(db)_$(corner).txt))

$(ROW_LAST_DIR)/6_final_wires.txt: $(ROW_LAST_DIR)/6_final.odb eco/row_last/wires.py
	python3 eco/row_last/wires.py $(ROW_LAST_BASE)/6_final.def $(ROW_LAST_DIR)/6_final.def $@

$(ROW_LAST_DIR)/clock_join_%.txt: $(ROW_LAST_DIR)/6_final.odb eco/row_last/clock_join.tcl
	cd $(CURDIR) && env LEVEL=xcorr_top BUILD_DIR=$(ROW_LAST_DIR) CORNER=$(lastword $(subst _, ,$*)) OUT=$@ \
	  DB=$(if $(filter before_%,$*),$(ROW_LAST_BASE)/6_final.odb,$(ROW_LAST_DIR)/6_final.odb) \
	  SPEF=$(if $(filter before_%,$*),$(ROW_LAST_BASE)/6_final.spef,$(ROW_LAST_DIR)/6_final.spef) \
	  FLOP=$$(awk '$$1 == "flop" {print $$2}' $(ROW_LAST_DIR)/6_final_clock_join.txt) \
	  LEAF=$$(awk '$$1 == "leaf" {print $$2}' $(ROW_LAST_DIR)/6_final_clock_join.txt) \
	  $(OPENROAD) eco/row_last/clock_join.tcl > $(ROW_LAST_DIR)/clock_join_$*.log 2>&1 \
	  || { tail -20 $(ROW_LAST_DIR)/clock_join_$*.log; exit 1; }

.PHONY: row-last-record
row-last-record: $(ROW_LAST_DIR)/6_final_wires.txt $(ROW_LAST_JOINS)
	cat $^

# Sign-off of the change against release 1.2's top (signoff/xcorr_top-row_last.toml)
signoff-row-last: row-last-final
	$(SIGNOFF) run signoff/xcorr_top-row_last.toml --out $(BUILD)/signoff/xcorr_top-row_last $(SIGNOFF_FLAGS)
