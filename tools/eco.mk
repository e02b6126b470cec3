# Release 1.1: the patched copy of the sources, its synthesis, the patch on
# the released synthesis netlist and its proof, and the layout ECO on the
# release 1.0 database before fill, through fill, GDS and views
# Takes BUILD, LAYOUT, SYNTH_NETLIST and GDS_MERGE from the other includes.

ECO := $(BUILD)/1.1
ECO_SRC := $(ECO)/src
ECO_LAYOUT := $(ECO)/layout
ECO_VIEWS := $(ECO)/views
ECO_STAMPS := $(ECO)/stamps
ECO_PATCHES := eco/1.1/rtl.patch eco/1.1/bench.patch eco/1.1/gate.patch eco/1.1/constraints.patch eco/1.1/unit.patch
ECO_COPIED := rtl tb tests model constraints design.json
ECO_REGISTERS := eco/1.1/registers.txt
ECO_CONFIG := signoff/alwar_scc_1v1.toml
RELEASED_NETLIST := $(BUILD)/synth/alwar_scc.v
ECO_SIGNOFF_OUT := $(BUILD)/signoff/alwar_scc_1v1
ECO_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(ECO)/design.json'))['files']))")
ECO_ENV = LAYOUT_DIR=$(ECO_LAYOUT) LAYOUT_NETLIST=$(ECO)/synth/alwar_scc.v LAYOUT_SDC=$(ECO_SRC)/constraints/flow.sdc \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_PATCH_DATA=$(ECO)/patch.tcl

# The recursive makes that build and prove release 1.1's synthesis take
# its netlist as their own, and those that check and hand off its layout
# take its layout folder as theirs, where tools/layout.mk's rules stand for
# the same targets; so this file's rules stand only outside them.
ifeq ($(filter $(ECO)/synth,$(SYNTH_DIR))$(filter $(ECO_LAYOUT),$(LAYOUT)),)

$(eval $(call content_rule,eco_sources,$(ECO_PATCHES) flow/eco_design.py $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort)))
$(eval $(call content_rule,eco_cones,flow/eco_cones.py $(ECO_REGISTERS)))
$(eval $(call content_rule,eco_netlist,flow/eco_netlist.tcl flow/eco_apply.tcl))
$(eval $(call content_rule,eco_patch,flow/eco_patch.tcl flow/eco_apply.tcl))
$(eval $(call content_rule,eco_repair,flow/eco_repair.tcl))
$(eval $(call content_rule,eco_trial,flow/eco_trial.tcl))

.PHONY: eco-src eco-synth eco-netlist eco-netlist-proof eco-trial eco-layout eco-gds eco-views eco-bench \
  eco-signoff eco-own eco-handoff eco-frozen-list eco-frozen-list-fails eco-unit eco-equiv-trial \
  eco-bench-on-release

define eco_step
	@mkdir -p $(ECO_LAYOUT)/logs
	$(ECO_ENV) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(ECO_LAYOUT)/logs/$(1).log $(2) > /dev/null \
	  || { tail -30 $(ECO_LAYOUT)/logs/$(1).log; exit 1; }
endef

# Patched copy
# The copy's design file names the copy's sources from the project's root,
# and a run whose vectors the copy alone holds gets them by +vec.
eco-src: $(ECO)/design.json

$(ECO)/design.json: $(call content_stamp,eco_sources)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	python3 flow/eco_design.py $(ECO_SRC) $@

# Synthesis of the patched RTL, with its own stamps so that the release's
# synthesis stays as it is
eco-synth: $(ECO)/synth/alwar_scc.v

$(ECO)/synth/alwar_scc.v: $(ECO)/design.json tools/synth.tcl $(wildcard constraints/*.sdc)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO)/synth STAMPS=$(ECO_STAMPS) RTL_FILES="$(ECO_RTL)"

# The patch: registers named in the ECO list, their cones from the new
# synthesis, as data for the patch stages
$(ECO)/patch.tcl: $(ECO)/synth/alwar_scc.v $(RELEASED_NETLIST) $(call content_stamp,eco_cones)
	python3 flow/eco_cones.py --old $(RELEASED_NETLIST) --new $(ECO)/synth/alwar_scc.v --registers $(ECO_REGISTERS) --out $@

# The patch on the released synthesis netlist, and its proof against the
# patched RTL, before any layout work
eco-netlist: $(ECO)/netlist/alwar_scc.v

$(ECO)/netlist/alwar_scc.v: $(ECO)/patch.tcl $(RELEASED_NETLIST) $(call content_stamp,eco_netlist) $(call content_stamp,flow_common)
	@mkdir -p $(ECO)/netlist
	ECO_OLD_NETLIST=$(RELEASED_NETLIST) ECO_PATCH_DATA=$(ECO)/patch.tcl ECO_NETLIST_OUT=$@ LAYOUT_DIR=$(ECO)/netlist \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(ECO)/netlist/patch.log \
	  flow/eco_netlist.tcl > /dev/null || { tail -20 $(ECO)/netlist/patch.log; rm -f $@; exit 1; }
	@grep '^patch:' $(ECO)/netlist/patch.log

eco-netlist-proof: $(ECO)/netlist/proved

$(ECO)/netlist/proved: $(ECO)/netlist/alwar_scc.v
	rm -f $@
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$< SYNTH_DIR=$(ECO)/synth STAMPS=$(ECO_STAMPS) \
	  RTL_FILES="$(ECO_RTL)" EQ_DIR=$(ECO)/netlist/eqcheck
	grep -h 'Verdict: EQUIVALENT' $(ECO)/netlist/eqcheck/run.log > $@

# The sign-off's equivalence of the patched release netlist against the
# synthesis of release 1.1, as a trial before layout work
eco-equiv-trial: $(ECO)/netlist/proved
	signoff run $(ECO_CONFIG) --only equiv -D eco_def=$(ECO)/netlist/alwar_scc.def \
	  --out $(BUILD)/signoff/eco-equiv-trial -j $(SIGNOFF_CORES)

# Start: the release's database before fill, with the checksums of it and
# of the release's final DEF
$(ECO_LAYOUT)/7_0_start.odb: $(LAYOUT)/5_3_eco.odb $(LAYOUT)/final.def
	@mkdir -p $(ECO_LAYOUT)/reports
	cp $(LAYOUT)/5_3_eco.odb $@
	cp $(LAYOUT)/5_3_eco.def $(ECO_LAYOUT)/7_0_start.def
	cp $(LAYOUT)/5_3_eco.v $(ECO_LAYOUT)/7_0_start.v
	cd $(LAYOUT) && md5sum 5_3_eco.odb 5_3_eco.def final.def > $(abspath $(ECO_LAYOUT))/reports/7_0_start_checksums.txt
	@cat $(ECO_LAYOUT)/reports/7_0_start_checksums.txt

# Trial on the start database: free sites beside the loop and the TAP, and
# a global route of a stand-in bus between them
eco-trial: $(ECO_LAYOUT)/reports/7_0_trial.rpt

$(ECO_LAYOUT)/reports/7_0_trial.rpt: $(ECO_LAYOUT)/7_0_start.odb $(call content_stamp,eco_trial) $(call content_stamp,flow_common)
	$(call eco_step,7_0_trial,flow/eco_trial.tcl)
	@cat $@

# Layout ECO
eco-layout: $(ECO_LAYOUT)/5_3_eco.odb

$(ECO_LAYOUT)/7_1_eco_patch.odb: $(ECO_LAYOUT)/7_0_start.odb $(ECO)/patch.tcl $(call content_stamp,eco_patch) \
    $(call content_stamp,flow_common) $(ECO_LAYOUT)/reports/7_0_trial.rpt $(ECO)/netlist/proved
	$(call eco_step,7_1_eco_patch,flow/eco_patch.tcl)
	@grep -E '^(patch|cells|tree|scan|global route|router markers|setup|hold|chain)' $(ECO_LAYOUT)/reports/7_1_eco_patch.rpt

$(ECO_LAYOUT)/5_3_eco.odb: $(ECO_LAYOUT)/7_1_eco_patch.odb $(call content_stamp,eco_repair) $(call content_stamp,flow_common)
	$(call eco_step,7_2_eco_repair,flow/eco_repair.tcl)
	@grep -E '^(changes|rerouted|router markers|setup|hold|before|after)' $(ECO_LAYOUT)/reports/7_2_eco_repair.rpt

$(ECO_LAYOUT)/5_4_fill.odb: $(ECO_LAYOUT)/5_3_eco.odb $(call content_stamp,flow_fill) $(call content_stamp,flow_common)
	$(call eco_step,5_4_fill,flow/fill.tcl)

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/5_4_fill.odb $(call content_stamp,flow_final) $(call content_stamp,flow_common)
	$(call eco_step,6_final,flow/final.tcl)

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.odb
	@test -f $@

eco-gds: $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def $(call content_stamp,flow_gds_merge)
	$(GDS_MERGE) --def $< --out $@ > $(ECO_LAYOUT)/logs/gds_merge.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/gds_merge.log; exit 1; }
	@tail -1 $(ECO_LAYOUT)/logs/gds_merge.log

# Views, hand-off and own checks of release 1.1
# These reuse the release's rules on the ECO's folders, with stamps of
# their own; -o keeps the recursive make from rebuilding the ECO's layout
# by the release's rules.
ECO_SUBMAKE = $(MAKE) --no-print-directory LAYOUT=$(ECO_LAYOUT) STAMPS=$(ECO_STAMPS) VIEWS=$(ECO_VIEWS) \
  HANDOFF=$(ECO)/handoff HANDOFF_SDC_DIR=$(ECO)/handoff_sdc HANDOFF_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics \
  CHECKS_OUT=$(ECO)/checks CHECKS_DEF=$(ECO_LAYOUT)/final.def CHECKS_IR=$(ECO_SIGNOFF_OUT)/ir \
  CHECKS_PLACED_DEF=$(LAYOUT)/3_4_place_detail.def CHECKS_TOML=$(ECO_CONFIG) \
  GATE_DIR=$(ECO)/gate GATE_NETLIST=$(ECO_LAYOUT)/final.v GATE_CHAIN_REPORT=$(ECO_LAYOUT)/reports/7_1_scan_chains.rpt \
  GATE_BENCHES=$(ECO_SRC)/tests/gate \
  -o $(ECO_LAYOUT)/final.odb -o $(ECO_LAYOUT)/final.def -o $(ECO_LAYOUT)/final.v -o $(ECO_LAYOUT)/final.gds

eco-views: $(ECO_LAYOUT)/final.gds
	$(ECO_SUBMAKE) handoff-views

eco-own: $(ECO_LAYOUT)/final.gds
	$(ECO_SUBMAKE) gate-scan gate-scan-broken-caught gate-reset-x gate-bist
	$(ECO_SUBMAKE) checks checks-fail
	$(MAKE) --no-print-directory eco-frozen-list-fails eco-unit
	$(call LAYOUT_TRUNKS,$(ECO_LAYOUT)/final.def) > $(ECO_LAYOUT)/logs/check_clock_trunks.log 2>&1 \
	  || { tail -40 $(ECO_LAYOUT)/logs/check_clock_trunks.log; exit 1; }
	@grep -E '^(PASS|FAIL|trunk wire|check_clock_trunks)' $(ECO_LAYOUT)/logs/check_clock_trunks.log

eco-handoff: $(ECO_LAYOUT)/final.gds
	$(ECO_SUBMAKE) handoff

# The removed cells that the [frozen] table excepts must be exactly those
# of the patch stage's change list
ECO_FROZEN = python3 flow/eco_frozen.py $(ECO_LAYOUT)/reports/7_1_eco_changes.rpt

eco-frozen-list: $(ECO_LAYOUT)/5_3_eco.odb
	$(ECO_FROZEN) --check $(ECO_CONFIG)

eco-frozen-list-fails: $(ECO_LAYOUT)/5_3_eco.odb
	@mkdir -p $(ECO)/checks
	sed -e '0,/^  "_/{/^  "_/d}' $(ECO_CONFIG) > $(ECO)/checks/short_frozen.toml
	@if cmp -s $(ECO_CONFIG) $(ECO)/checks/short_frozen.toml; then echo "the damage changed nothing"; exit 1; fi
	@if $(ECO_FROZEN) --check $(ECO)/checks/short_frozen.toml > $(ECO)/checks/short_frozen.log 2>&1; then \
	  echo "the frozen list check passed a list with a cell left out"; exit 1; fi
	@echo "a list with a cell left out:"; cat $(ECO)/checks/short_frozen.log

# Unit bench of the readback: the TAP and the clk half with per-bit reset
# spread and crossing delays, at the functional clk and at slower ones,
# where Update-DRs meet requests in flight. A copy whose TAP accepts an
# Update-DR in flight must fail it.
ECO_UNIT := $(ECO)/unit
ECO_UNIT_RUNS := +clk=7.2727 +mode=1 +mode=2 +mode=5 +clk=60:+noready +clk=150:+noready
ECO_UNIT_SOURCES = $(1)/rtl/synchronizer.sv $(1)/rtl/tap_controller.sv $(1)/rtl/trim_readback.sv
define eco_unit_build
	rm -rf $(2)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module trim_readback_tb -Mdir $(2) \
	  $(ECO_SRC)/tests/unit/trim_readback_tb.sv $(call ECO_UNIT_SOURCES,$(1)) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

eco-unit: $(ECO)/design.json
	@mkdir -p $(ECO_UNIT)
	$(call eco_unit_build,$(ECO_SRC),$(ECO_UNIT)/obj)
	@for run in $(ECO_UNIT_RUNS); do \
	  args=$$(echo $$run | tr ':' ' '); \
	  $(ECO_UNIT)/obj/Vtrim_readback_tb $$args > $(ECO_UNIT)/run.log 2>&1; \
	  verdict=$$(grep -x -E 'PASS|FAIL' $(ECO_UNIT)/run.log | tail -1); \
	  echo "unit $$args: $$(grep '^unit:' $(ECO_UNIT)/run.log) $${verdict:-no verdict}"; \
	  [ "$$verdict" = PASS ] || { grep FAIL $(ECO_UNIT)/run.log | head -5; exit 1; }; \
	done
	@rm -rf $(ECO_UNIT)/guardless && mkdir -p $(ECO_UNIT)/guardless/rtl
	cp $(call ECO_UNIT_SOURCES,$(ECO_SRC)) $(ECO_UNIT)/guardless/rtl/
	sed -i -e 's/ && !trim_in_flight;$$/;/' $(ECO_UNIT)/guardless/rtl/tap_controller.sv
	@if cmp -s $(ECO_SRC)/rtl/tap_controller.sv $(ECO_UNIT)/guardless/rtl/tap_controller.sv; then \
	  echo "the guardless copy changed nothing"; exit 1; fi
	$(call eco_unit_build,$(ECO_UNIT)/guardless,$(ECO_UNIT)/guardless_obj)
	@$(ECO_UNIT)/guardless_obj/Vtrim_readback_tb +clk=60 +noready > $(ECO_UNIT)/guardless.log 2>&1; \
	  verdict=$$(grep -x -E 'PASS|FAIL' $(ECO_UNIT)/guardless.log | tail -1); \
	  if [ "$$verdict" != FAIL ]; then echo "the unit bench passed a TAP without the in-flight guard"; exit 1; fi; \
	  echo "guardless TAP: $$(grep -m1 '^FAIL at' $(ECO_UNIT)/guardless.log)"

# The bench of release 1.1 on the release 1.0 RTL: the readback run must
# fail there, as must the IDCODE checks of the tap and reset_cross runs,
# and every other run must pass
ECO_ON_RELEASE := $(ECO)/on_release
eco-bench-on-release: $(ECO)/design.json
	@mkdir -p $(ECO_ON_RELEASE)
	python3 flow/eco_design.py --released-rtl $(ECO_SRC) $(ECO_ON_RELEASE)/design.json
	sed -e '0,/^name = .*/s//name = "alwar_scc_1v1_bench_on_1v0"/' -e 's|^design = .*|design = "$(ECO_ON_RELEASE)/design.json"|' \
	  $(ECO_CONFIG) > $(ECO_ON_RELEASE)/config.toml
	-signoff run $(ECO_ON_RELEASE)/config.toml --only bench --out $(ECO_ON_RELEASE)/signoff -j $(SIGNOFF_CORES) \
	  > $(ECO_ON_RELEASE)/signoff.log 2>&1
	@grep -E '^(PASS|FAIL|ERROR)  bench|fail run' $(ECO_ON_RELEASE)/signoff.log
	@failed=$$(grep -o 'fail run/test=[a-z_]*' $(ECO_ON_RELEASE)/signoff.log | sort | tr '\n' ' '); \
	  if [ "$$failed" != "fail run/test=readback fail run/test=reset_cross fail run/test=tap " ]; then \
	    echo "on the release 1.0 RTL the bench of release 1.1 failed '$$failed', not readback, reset_cross and tap"; exit 1; fi; \
	  grep -q 'readback,vec=.*: BENCH FAIL' $(ECO_ON_RELEASE)/signoff.log || { echo "no readback failure line"; exit 1; }
	@echo "the readback run fails on the release 1.0 RTL, as it must"

# Bench of the patched copy
eco-bench: $(ECO)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco-bench -j $(SIGNOFF_CORES)

# Whole sign-off of release 1.1, after the release 1.0 run
eco-signoff: eco-equiv-trial eco-gds eco-views eco-frozen-list
	$(MAKE) --no-print-directory supply-sources CHECKS_DEF=$(ECO_LAYOUT)/final.def CHECKS_TOML=$(ECO_CONFIG)
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco-own
	$(MAKE) --no-print-directory eco-handoff

endif
