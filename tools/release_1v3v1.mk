# Release 1.3.1: release 1.3's routed layout with a per-slot hold of the
# frequency loop and version 5, made by moving connections between spare
# cells and existing cells alone, in its own build folder; the RTL with the
# hold is synthesized anew for the sign-off's synthesis file
# Takes release 1.3's folders and rules from tools/release_1v3.mk. Every
# stage of the release's own rules runs in a recursive make on release
# 1.3.1's folders, so this file defines no rule for a target that the
# others define.

R131 := $(BUILD)/1.3.1
R131_SRC := $(R131)/src
R131_LAYOUT := $(R131)/layout
R131_STAMPS := $(R131)/stamps
R131_PATCHES := eco/1.3.1/rtl.patch eco/1.3.1/model.patch eco/1.3.1/cases.patch eco/1.3.1/bench.patch \
  eco/1.3.1/idcode.patch
R131_CONFIG := signoff/alwar_scc_1v3v1.toml
R131_SETTINGS := $(R13_SETTINGS) flow/settings_1v3v1.tcl
R131_SIGNOFF_OUT := $(BUILD)/signoff/alwar_scc_1v3v1
R131_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(R131)/design.json'))['files']))")
R131_ENV = LAYOUT_DIR=$(R131_LAYOUT) LAYOUT_NETLIST=$(R13_LAYOUT)/final.v LAYOUT_SDC=$(R131_SRC)/constraints/flow.sdc \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_SETTINGS="$(R131_SETTINGS)"

# Views, hand-off and own checks reuse the release's rules on release
# 1.3.1's folders; -o keeps the recursive make from rebuilding the metal
# change's layout by the full layout's rules
R131_SUBMAKE = $(MAKE) --no-print-directory STAMPS=$(R131_STAMPS) LAYOUT=$(R131_LAYOUT) \
  LAYOUT_SDC=$(R131_SRC)/constraints/flow.sdc LAYOUT_SETTINGS="$(R131_SETTINGS)" VIEWS=$(R131)/views \
  SIGNOFF_CONFIG=$(R131_CONFIG) HANDOFF=$(R131)/handoff HANDOFF_SDC_DIR=$(R131)/handoff_sdc \
  HANDOFF_PARASITICS=$(R131_SIGNOFF_OUT)/parasitics \
  CHECKS_OUT=$(R131)/checks CHECKS_DEF=$(R131_LAYOUT)/final.def CHECKS_IR=$(R131_SIGNOFF_OUT)/ir \
  CHECKS_PLACED_DEF=$(R13_LAYOUT)/3_4_place_detail.def CHECKS_TOML=$(R131_CONFIG) \
  CHECKS_SDC=$(R131_SRC)/constraints/func.sdc \
  GATE_DIR=$(R131)/gate GATE_NETLIST=$(R131_LAYOUT)/final.v GATE_CHAIN_REPORT=$(R13_LAYOUT)/reports/3_2_scan_chains.rpt \
  GATE_BENCHES=$(R131_SRC)/tests/gate \
  -o $(R131_LAYOUT)/final.odb -o $(R131_LAYOUT)/final.def -o $(R131_LAYOUT)/final.v -o $(R131_LAYOUT)/final.gds

.PHONY: r131-src r131-synth r131-layout r131-gds r131-views r131-function r131-bench-fails r131-equivalence \
  r131-spares r131-own r131-handoff r131-signoff

ifneq ($(LAYOUT),$(R131_LAYOUT))

$(eval $(call content_rule,r131_sources,$(R131_PATCHES) flow/eco_design.py))
$(eval $(call content_rule,r131_metal,flow/metal_1v3v1.tcl $(LAYOUT_COMMON) $(R131_SETTINGS)))

# Patched copy: release 1.3's copy with release 1.3.1's patches
r131-src: $(R131)/design.json

$(R131)/design.json: $(R13)/design.json $(call content_stamp,r131_sources)
	rm -rf $(R131_SRC)
	mkdir -p $(R131)
	cp -r $(R13_SRC) $(R131_SRC)
	@for patch in $(R131_PATCHES); do \
	  patch -p1 -s -d $(R131_SRC) --no-backup-if-mismatch < $$patch || { echo "release 1.3.1: $$patch does not apply"; exit 1; }; \
	done
	python3 flow/eco_design.py $(R131_SRC) $@

r131-synth: $(R131)/design.json
	@$(MAKE) --no-print-directory STAMPS=$(R131_STAMPS) SYNTH_DIR=$(R131)/synth SYNTH_SDC=$(R131_SRC)/constraints/flow.sdc \
	  RTL_FILES="$(R131_RTL)" LAYOUT=$(R131_LAYOUT) synth

# The metal change on a copy of release 1.3's final database, as routed and
# filled
$(R131_LAYOUT)/7_0_start.odb: $(R13_LAYOUT)/final.odb
	@mkdir -p $(R131_LAYOUT)/logs $(R131_LAYOUT)/reports
	cp $< $@
	cd $(R13_LAYOUT) && md5sum final.odb final.def > $(abspath $(R131_LAYOUT))/reports/7_0_start_checksums.txt

$(R131_LAYOUT)/final.def: $(R131_LAYOUT)/7_0_start.odb $(R131)/design.json $(call content_stamp,r131_metal)
	$(R131_ENV) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(R131_LAYOUT)/logs/8_1_metal.log \
	  flow/metal_1v3v1.tcl > /dev/null || { tail -30 $(R131_LAYOUT)/logs/8_1_metal.log; exit 1; }
	@grep -E '^(version|read|hold logic|nets rerouted|router markers|antenna|wiring|setup|hold)' $(R131_LAYOUT)/reports/8_1_metal.rpt
	python3 flow/net_layers.py --def $@ --start $(R13_LAYOUT)/final.def --nets $(R131_LAYOUT)/reports/8_1_rerouted.txt \
	  | tee $(R131_LAYOUT)/reports/8_1_layers.txt

$(R131_LAYOUT)/final.odb $(R131_LAYOUT)/final.v: $(R131_LAYOUT)/final.def
	@test -f $@

r131-layout: $(R131_LAYOUT)/final.def

r131-gds: $(R131_LAYOUT)/final.gds

$(R131_LAYOUT)/final.gds: $(R131_LAYOUT)/final.def $(call content_stamp,flow_gds_merge)
	$(GDS_MERGE) --def $< --out $@ > $(R131_LAYOUT)/logs/gds_merge.log 2>&1 || { tail -20 $(R131_LAYOUT)/logs/gds_merge.log; exit 1; }
	@tail -1 $(R131_LAYOUT)/logs/gds_merge.log

r131-views: r131-gds
	@$(R131_SUBMAKE) handoff-views

# Bench, coverage and mutants of the patched copy
r131-function: $(R131)/design.json
	signoff run $(R131_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/r131-function -j $(SIGNOFF_CORES)

# The new runs on release 1.3's RTL
# A copy of release 1.3's sources takes release 1.3.1's model, vectors,
# bench and IDCODE checks but not its RTL; every new run must fail there.
# The simulator builds the bench with the kit's cell models for the version
# ties and the clock gate's own model.
R131_OLD := $(R131)/on_1v3
R131_NEW_RUNS := hold hold_single hold_shared hold_reset hold_ring_reset hold_ring
R131_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

r131-bench-fails: $(R131)/design.json
	rm -rf $(R131_OLD)
	mkdir -p $(R131_OLD)
	cp -r $(R13_SRC) $(R131_OLD)/src
	@for patch in $(filter-out eco/1.3.1/rtl.patch,$(R131_PATCHES)); do \
	  patch -p1 -s -d $(R131_OLD)/src --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply to release 1.3"; exit 1; }; \
	done
	cd $(R131_OLD)/src && python3 model/make_cases.py --check
	cd $(R131_OLD)/src && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module alwar_scc_tb \
	  -Mdir $(abspath $(R131_OLD))/obj -v $(R131_CELLS)/sg13g2_udp.v -v $(R131_CELLS)/sg13g2_stdcell.v \
	  tests/gate/sg13g2_slgcp_1.v $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/sram_2p_256x32_model.sv tb/alwar_scc_tb.sv > $(abspath $(R131_OLD))/build.log 2>&1 \
	  || { tail -20 $(R131_OLD)/build.log; exit 1; }
	@for run in $(R131_NEW_RUNS); do \
	  (cd $(R131_OLD)/src && $(abspath $(R131_OLD))/obj/Valwar_scc_tb +test=$$run > $(abspath $(R131_OLD))/$$run.log 2>&1); \
	  verdict=$$(grep -x -E 'BENCH (PASS|FAIL)' $(R131_OLD)/$$run.log | tail -1); \
	  if [ "$$verdict" != "BENCH FAIL" ]; then echo "run $$run on release 1.3's RTL: $${verdict:-no verdict}, not a failure"; exit 1; fi; \
	  echo "run $$run on release 1.3's RTL: BENCH FAIL, as it must ($$(grep -c -i 'error\|fail' $(R131_OLD)/$$run.log) lines of misses)"; \
	done

# Proof of the resynthesized RTL against the metal change, before the rest
# of the sign-off
r131-equivalence: r131-synth r131-gds
	signoff run $(R131_CONFIG) --only equiv,rtl --out $(BUILD)/signoff/r131-equivalence -j $(SIGNOFF_CORES)

# Spares of the changed layout: the spares in use marked and exempt from
# their ties, every other spare as released; the same layout without the
# list must fail
R131_SPARES = python3 flow/check_spares.py --table $(R13_SPARE_TABLE) --def $(R131_LAYOUT)/final.def --routed

r131-spares: r131-layout
	$(R131_SPARES) --used $(R131_LAYOUT)/reports/8_1_used_spares.txt
	@if $(R131_SPARES) > $(R131_LAYOUT)/logs/check_spares_unlisted.log 2>&1; then \
	  echo "the spare check passed the change without its list of spares in use"; exit 1; fi
	@grep -A1 '^FAIL' $(R131_LAYOUT)/logs/check_spares_unlisted.log

# Own checks and hand-off of the changed layout
r131-own: r131-gds
	@$(R131_SUBMAKE) gate-scan gate-scan-broken-caught gate-reset-x gate-bist
	@$(R131_SUBMAKE) checks checks-fail
	@$(R131_SUBMAKE) route-check-trunks route-check-trunks-damaged
	@$(MAKE) --no-print-directory r131-spares

r131-handoff: r131-gds
	@$(R131_SUBMAKE) handoff

# Whole sign-off of release 1.3.1
r131-signoff: r131-synth r131-views
	python3 checks/supply_sources.py $(CHECKS_LEFS) --def $(R131_LAYOUT)/final.def --check $(R131_CONFIG)
	signoff run $(R131_CONFIG) --out $(R131_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory r131-own
	$(MAKE) --no-print-directory r131-handoff

endif
