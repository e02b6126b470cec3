# Release 1.3: release 1.2's sources with the metal-programmable version
# field, synthesized anew and laid out on release 1.0's floorplan with
# release 1.1's pins and spare cells, then signed off with its own
# configuration
# Takes BUILD and the content stamps from the other includes, and release
# 1.2's copy from tools/release_1v2.mk. Every stage runs in a recursive make
# on release 1.3's folders, so this file defines no rule for a target that
# the others define.

R13 := $(BUILD)/1.3
R13_SRC := $(R13)/src
R13_LAYOUT := $(R13)/layout
R13_STAMPS := $(R13)/stamps
R13_PATCHES := eco/1.3/rtl.patch eco/1.3/idcode.patch
R13_CONFIG := signoff/alwar_scc_1v3.toml
R13_SETTINGS := flow/settings_1v2.tcl flow/settings_1v3.tcl
R13_SIGNOFF_OUT := $(BUILD)/signoff/alwar_scc_1v3
R13_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(R13)/design.json'))['files']))")

R13_SUBMAKE = $(MAKE) --no-print-directory STAMPS=$(R13_STAMPS) \
  SYNTH_DIR=$(R13)/synth SYNTH_SDC=$(R13_SRC)/constraints/flow.sdc RTL_FILES="$(R13_RTL)" \
  LAYOUT=$(R13_LAYOUT) LAYOUT_NETLIST=$(R13)/synth/alwar_scc.v LAYOUT_SDC=$(R13_SRC)/constraints/flow.sdc \
  LAYOUT_SETTINGS="$(R13_SETTINGS)" SIGNOFF_CONFIG=$(R13_CONFIG) VIEWS=$(R13)/views \
  HANDOFF=$(R13)/handoff HANDOFF_SDC_DIR=$(R13)/handoff_sdc HANDOFF_PARASITICS=$(R13_SIGNOFF_OUT)/parasitics \
  CHECKS_OUT=$(R13)/checks CHECKS_DEF=$(R13_LAYOUT)/final.def CHECKS_IR=$(R13_SIGNOFF_OUT)/ir \
  CHECKS_PLACED_DEF=$(R13_LAYOUT)/3_4_place_detail.def CHECKS_TOML=$(R13_CONFIG) \
  CHECKS_SDC=$(R13_SRC)/constraints/func.sdc \
  GATE_DIR=$(R13)/gate GATE_CHAIN_REPORT=$(R13_LAYOUT)/reports/3_2_scan_chains.rpt GATE_BENCHES=$(R13_SRC)/tests/gate

.PHONY: r13-src r13-synth r13-layout r13-layout-check r13-early r13-route r13-gds r13-views r13-bench \
  r13-function r13-own r13-handoff r13-signoff r13-equivalence

ifneq ($(LAYOUT),$(R13_LAYOUT))

$(eval $(call content_rule,r13_sources,$(R13_PATCHES) flow/eco_design.py))

# Patched copy: release 1.2's copy with release 1.3's patches
r13-src: $(R13)/design.json

$(R13)/design.json: $(R12)/design.json $(call content_stamp,r13_sources)
	rm -rf $(R13_SRC)
	mkdir -p $(R13)
	cp -r $(R12_SRC) $(R13_SRC)
	@for patch in $(R13_PATCHES); do \
	  patch -p1 -s -d $(R13_SRC) --no-backup-if-mismatch < $$patch || { echo "release 1.3: $$patch does not apply"; exit 1; }; \
	done
	python3 flow/eco_design.py $(R13_SRC) $@

# Synthesis, with its own stamps and settings
r13-synth: $(R13)/design.json
	@$(R13_SUBMAKE) synth

# Layout through placement, its checks, and the early sign-off
r13-layout: r13-synth
	@$(R13_SUBMAKE) layout

r13-layout-check: r13-layout
	@$(R13_SUBMAKE) layout-check layout-check-damaged

r13-early: r13-layout
	signoff run $(R13_CONFIG) --early $(R13_LAYOUT)/3_4_place_detail.def --out $(BUILD)/signoff/early_1v3 -j $(SIGNOFF_CORES)

# Routing, GDS and views
r13-route: r13-synth
	@$(R13_SUBMAKE) route

r13-gds: r13-synth
	@$(R13_SUBMAKE) gds

r13-views: r13-gds
	@$(R13_SUBMAKE) handoff-views

# Bench, coverage and mutants of the patched copy
r13-bench: $(R13)/design.json
	signoff run $(R13_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/r13-bench -j $(SIGNOFF_CORES)

r13-function: $(R13)/design.json
	signoff run $(R13_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/r13-function -j $(SIGNOFF_CORES)

# Proof of the placed netlist against release 1.3's RTL
r13-equivalence: r13-layout
	@$(R13_SUBMAKE) equivalence EQ_NETLIST=$(R13_LAYOUT)/3_4_place_detail.v EQ_SCAN=1 EQ_DIR=$(R13_LAYOUT)/equivalence

# Own checks and hand-off of the routed layout
r13-own: r13-gds
	@$(R13_SUBMAKE) gate-scan gate-scan-broken-caught gate-reset-x gate-bist GATE_NETLIST=$(R13_LAYOUT)/final.v
	@$(R13_SUBMAKE) checks checks-fail trim-path trim-path-fails
	@$(R13_SUBMAKE) route-check-trunks route-check-trunks-damaged layout-check

r13-handoff: r13-gds
	@$(R13_SUBMAKE) handoff

# Whole sign-off of release 1.3
r13-signoff: r13-views
	@$(R13_SUBMAKE) supply-sources CHECKS_DEF=$(R13_LAYOUT)/final.def
	signoff run $(R13_CONFIG) --out $(R13_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory r13-own
	$(MAKE) --no-print-directory r13-handoff

endif
