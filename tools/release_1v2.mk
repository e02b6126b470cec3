# Release 1.2: release 1.1's sources with the clock gating patches,
# synthesized anew and laid out on release 1.0's floorplan with release
# 1.1's pins, then signed off with its own configuration
# Takes BUILD, ECO, ECO_SRC, LAYOUT and the content stamps from the other
# includes. Every stage runs in a recursive make on release 1.2's folders
# with the rules of tools/synth.mk, tools/layout.mk and the others, so this
# file defines no rule for a target that those define.

R12 := $(BUILD)/1.2
R12_SRC := $(R12)/src
R12_LAYOUT := $(R12)/layout
R12_STAMPS := $(R12)/stamps
R12_PATCHES := eco/1.2/rtl.patch eco/1.2/idcode.patch eco/1.2/constraints.patch
R12_CONFIG := signoff/alwar_scc_1v2.toml
R12_SETTINGS := flow/settings_1v2.tcl
R12_SIGNOFF_OUT := $(BUILD)/signoff/alwar_scc_1v2
R12_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(R12)/design.json'))['files']))")

R12_SUBMAKE = $(MAKE) --no-print-directory STAMPS=$(R12_STAMPS) \
  SYNTH_DIR=$(R12)/synth SYNTH_SDC=$(R12_SRC)/constraints/flow.sdc RTL_FILES="$(R12_RTL)" \
  LAYOUT=$(R12_LAYOUT) LAYOUT_NETLIST=$(R12)/synth/alwar_scc.v LAYOUT_SDC=$(R12_SRC)/constraints/flow.sdc \
  LAYOUT_SETTINGS=$(R12_SETTINGS) SIGNOFF_CONFIG=$(R12_CONFIG) VIEWS=$(R12)/views \
  HANDOFF=$(R12)/handoff HANDOFF_SDC_DIR=$(R12)/handoff_sdc HANDOFF_PARASITICS=$(R12_SIGNOFF_OUT)/parasitics \
  CHECKS_OUT=$(R12)/checks CHECKS_DEF=$(R12_LAYOUT)/final.def CHECKS_IR=$(R12_SIGNOFF_OUT)/ir \
  CHECKS_PLACED_DEF=$(R12_LAYOUT)/3_4_place_detail.def CHECKS_TOML=$(R12_CONFIG) \
  CHECKS_SDC=$(R12_SRC)/constraints/func.sdc \
  GATE_DIR=$(R12)/gate GATE_CHAIN_REPORT=$(R12_LAYOUT)/reports/3_2_scan_chains.rpt GATE_BENCHES=$(R12_SRC)/tests/gate

.PHONY: r12-src r12-synth r12-layout r12-layout-check r12-early r12-route r12-gds r12-views r12-bench \
  r12-function r12-own r12-handoff r12-signoff r12-equivalence r12-rtl-proof r12-estimate

ifneq ($(LAYOUT),$(R12_LAYOUT))

$(eval $(call content_rule,r12_sources,$(R12_PATCHES) flow/eco_design.py))

# Patched copy: release 1.1's copy with release 1.2's patches
r12-src: $(R12)/design.json

$(R12)/design.json: $(ECO)/design.json $(call content_stamp,r12_sources)
	rm -rf $(R12_SRC)
	mkdir -p $(R12)
	cp -r $(ECO_SRC) $(R12_SRC)
	@for patch in $(R12_PATCHES); do \
	  patch -p1 -s -d $(R12_SRC) --no-backup-if-mismatch < $$patch || { echo "release 1.2: $$patch does not apply"; exit 1; }; \
	done
	python3 flow/eco_design.py $(R12_SRC) $@

# Synthesis, with its own stamps and settings
r12-synth: $(R12)/design.json
	@$(R12_SUBMAKE) synth

# Layout through placement, its checks, and the early sign-off
r12-layout: r12-synth
	@$(R12_SUBMAKE) layout

r12-layout-check: r12-layout
	@$(R12_SUBMAKE) layout-check layout-check-damaged

r12-early: r12-layout
	signoff run $(R12_CONFIG) --early $(R12_LAYOUT)/3_4_place_detail.def --out $(BUILD)/signoff/early_1v2 -j $(SIGNOFF_CORES)

# Routing, GDS and views
r12-route: r12-synth
	@$(R12_SUBMAKE) route

r12-gds: r12-synth
	@$(R12_SUBMAKE) gds

r12-views: r12-gds
	@$(R12_SUBMAKE) handoff-views

# Bench, coverage and mutants of the patched copy
r12-bench: $(R12)/design.json
	signoff run $(R12_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/r12-bench -j $(SIGNOFF_CORES)

r12-function: $(R12)/design.json
	signoff run $(R12_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/r12-function -j $(SIGNOFF_CORES)

# Proof of the placed netlist against release 1.2's RTL
r12-equivalence: r12-layout
	@$(R12_SUBMAKE) equivalence EQ_NETLIST=$(R12_LAYOUT)/3_4_place_detail.v EQ_SCAN=1 EQ_DIR=$(R12_LAYOUT)/equivalence

# The project's own power estimate after the clock tree, from a netlist
# run of the workload over the frames, to judge the gating before routing
r12-estimate: r12-synth
	@$(R12_SUBMAKE) power-estimate ESTIMATE_SOURCE=$(R12_SRC) ESTIMATE_OUT=$(R12_LAYOUT)/estimate

# Proof of release 1.2's RTL against release 1.1's, the IDCODE held equal
# and each gate read as its registers' enable; a copy whose wrapper write
# gate misses the weight clear's loads must fail it
R12_PROOF = python3 tools/eqcheck/rtl_gating.py --golden $(ECO)/design.json --threads 4
R12_NARROWED := $(R12)/narrowed

r12-rtl-proof: $(R12)/design.json
	$(R12_PROOF) --candidate $(R12)/design.json --folder $(R12)/rtl_proof
	rm -rf $(R12_NARROWED) && mkdir -p $(R12_NARROWED)
	cp -r $(R12_SRC) $(R12_NARROWED)/src
	sed -i 's/\.enable    (clear_pending || wr_en)/.enable    (wr_en)/' $(R12_NARROWED)/src/rtl/weight_memory.sv
	@if cmp -s $(R12_SRC)/rtl/weight_memory.sv $(R12_NARROWED)/src/rtl/weight_memory.sv; then \
	  echo "the narrowed copy changed nothing"; exit 1; fi
	python3 flow/eco_design.py $(R12_NARROWED)/src $(R12_NARROWED)/design.json
	@if $(R12_PROOF) --candidate $(R12_NARROWED)/design.json --folder $(R12_NARROWED)/proof > $(R12_NARROWED)/proof.log 2>&1; then \
	  echo "the proof passed a copy whose write gate misses the clear"; exit 1; fi
	@grep -m1 "Verdict: \(NOT-EQUIVALENT\|INCONCLUSIVE\)" $(R12_NARROWED)/proof.log
	@echo "the proof fails on the narrowed copy, as it must"

# Own checks and hand-off of the routed layout
r12-own: r12-gds r12-rtl-proof
	@$(R12_SUBMAKE) gate-scan gate-scan-broken-caught gate-reset-x gate-bist GATE_NETLIST=$(R12_LAYOUT)/final.v
	@$(R12_SUBMAKE) checks checks-fail trim-path trim-path-fails
	@$(R12_SUBMAKE) route-check-trunks route-check-trunks-damaged layout-check

r12-handoff: r12-gds
	@$(R12_SUBMAKE) handoff

# Whole sign-off of release 1.2
r12-signoff: r12-views
	@$(R12_SUBMAKE) supply-sources CHECKS_DEF=$(R12_LAYOUT)/final.def
	signoff run $(R12_CONFIG) --out $(R12_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory r12-own
	$(MAKE) --no-print-directory r12-handoff

endif
