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
R13_PATCHES := eco/1.3/rtl.patch eco/1.3/idcode.patch eco/1.3/unit.patch eco/1.3/constraints.patch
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
  r13-function r13-own r13-handoff r13-signoff r13-equivalence r13-unit r13-spare-table r13-spares r13-spares-placed r13-cluster-room \
  r13-version-swap r13-trial-src r13-trial-synth r13-trial-layout r13-trial-gds r13-trial-signoff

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
	@$(MAKE) --no-print-directory r13-spares-placed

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

# Unit bench of the lanes' configuration compare, which the locked bench
# cannot reach; a copy whose compare reads bit 0 of the first frame copy's
# field as 1 must fail it
R13_UNIT := $(R13)/unit
R13_UNIT_SOURCES = $(R13_SRC)/rtl/alwar_scc_pkg.sv $(R13_SRC)/tests/gate/sg13g2_slgcp_1.v $(R13_SRC)/rtl/clock_gate.sv
define r13_unit_build
	rm -rf $(2)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module lane_config_tb -Mdir $(2) \
	  $(R13_SRC)/tests/unit/lane_config_tb.sv $(R13_UNIT_SOURCES) $(1) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

r13-unit: $(R13)/design.json
	@mkdir -p $(R13_UNIT)
	$(call r13_unit_build,$(R13_SRC)/rtl/lms_lane.sv,$(R13_UNIT)/obj)
	@$(R13_UNIT)/obj/Vlane_config_tb > $(R13_UNIT)/run.log 2>&1; \
	  verdict=$$(grep -x -E 'PASS|FAIL' $(R13_UNIT)/run.log | tail -1); \
	  echo "lane configuration bench: $$(grep -o "[0-9]* checks.*" $(R13_UNIT)/run.log | head -1) $${verdict:-no verdict}"; \
	  [ "$$verdict" = PASS ] || { grep FAIL $(R13_UNIT)/run.log | head -5; exit 1; }
	@mkdir -p $(R13_UNIT)/mutant
	sed -e "123s/!= lane_config\[0\]\$$/!= (lane_config[0] | 11'd1)/" $(R13_SRC)/rtl/lms_lane.sv > $(R13_UNIT)/mutant/lms_lane.sv
	@if cmp -s $(R13_SRC)/rtl/lms_lane.sv $(R13_UNIT)/mutant/lms_lane.sv; then \
	  echo "the mutant copy changed nothing"; exit 1; fi
	$(call r13_unit_build,$(R13_UNIT)/mutant/lms_lane.sv,$(R13_UNIT)/mutant_obj)
	@$(R13_UNIT)/mutant_obj/Vlane_config_tb > $(R13_UNIT)/mutant.log 2>&1; \
	  verdict=$$(grep -x -E 'PASS|FAIL' $(R13_UNIT)/mutant.log | tail -1); \
	  if [ "$$verdict" != FAIL ]; then echo "the unit bench passed the compare mutant"; exit 1; fi; \
	  echo "compare mutant: $$(grep -o "[0-9]* checks.*" $(R13_UNIT)/mutant.log | head -1) FAIL, as it must"

# Spare table
# The table is written by flow/spares.tcl in the first placement; the
# committed copy is what the layout checks hold the layouts to.
R13_SPARE_TABLE := flow/spares_1v3.tsv
R13_SPARES = python3 flow/check_spares.py --table $(R13_SPARE_TABLE)

r13-spare-table: r13-layout
	@{ echo "# Spare and version cells of release 1.3, generated by flow/spares.tcl in the first placement"; \
	  echo "# (make r13-spare-table copies it from the layout's reports/spares.tsv); not edited by hand"; \
	  cat $(R13_LAYOUT)/reports/spares.tsv; } > $(R13_SPARE_TABLE)
	@grep -c -v '^#' $(R13_SPARE_TABLE)

# Spares of the placed layout by cluster, bank and place, and a copy with
# one cluster taken out, which must fail
r13-spares-placed: r13-layout
	$(R13_SPARES) --def $(R13_LAYOUT)/3_4_place_detail.def
	sed -e '/^    - spare_cluster_7_[a-z0-9_]* sg13g2_/d' -e 's/( spare_cluster_7_[a-z0-9_]* [A-Z0-9_]* )//g' \
	  $(R13_LAYOUT)/3_4_place_detail.def > $(R13_LAYOUT)/damaged_spare_cluster.def
	@if $(R13_SPARES) --def $(R13_LAYOUT)/damaged_spare_cluster.def > $(R13_LAYOUT)/logs/check_spares_cluster.log 2>&1; then \
	  echo "the spare check passed a layout without cluster 7"; exit 1; fi
	@grep -A2 '^FAIL' $(R13_LAYOUT)/logs/check_spares_cluster.log

# Spares of the routed layout: places, ties, open outputs, banks on their
# leaves, trees and chains, version pairs; copies with one spare taken out,
# one resized, one input left floating, one spare no longer fixed and one
# bank gate's enable back on its bank's tie-lo must fail
r13-spares: r13-gds
	$(R13_SPARES) --def $(R13_LAYOUT)/final.def --routed
	sed -e '/^    - spare_cluster_3_nand2 sg13g2_/d' -e 's/( spare_cluster_3_nand2 [A-Z0-9_]* )//g' \
	  $(R13_LAYOUT)/final.def > $(R13_LAYOUT)/damaged_spare_removed.def
	sed -e 's/^\(    - spare_cluster_3_nand2 \)sg13g2_nand2_1 /\1sg13g2_nand2_2 /' \
	  $(R13_LAYOUT)/final.def > $(R13_LAYOUT)/damaged_spare_resized.def
	sed -e 's/( spare_cluster_5_nand2 B )//' $(R13_LAYOUT)/final.def > $(R13_LAYOUT)/damaged_spare_floating.def
	sed -e 's/^\(    - spare_cluster_9_nand2 sg13g2_nand2_1 + \)FIXED/\1PLACED/' \
	  $(R13_LAYOUT)/final.def > $(R13_LAYOUT)/damaged_spare_unfixed.def
	sed -e 's/ ( spare_bank_2_gate GATE )//' \
	  -e 's/^\(    - spare_bank_2_tielo_a_net ( spare_bank_2_tielo_a L_LO )\)/\1 ( spare_bank_2_gate GATE )/' \
	  $(R13_LAYOUT)/final.def > $(R13_LAYOUT)/damaged_spare_tied.def
	@for case in "removed:spare_cluster_3_nand2 is missing" "resized:spare_cluster_3_nand2 is sg13g2_nand2_2" \
	    "floating:spare_cluster_5_nand2/B is on None" "unfixed:spare_cluster_9_nand2 is PLACED" \
	    "tied:spare_bank_2_gate/GATE is on spare_bank_2_tielo_a_net"; do \
	  damaged=$${case%%:*}; reason=$${case#*:}; \
	  if cmp -s $(R13_LAYOUT)/final.def $(R13_LAYOUT)/damaged_spare_$$damaged.def; then \
	    echo "the $$damaged damage changed nothing"; exit 1; fi; \
	  if $(R13_SPARES) --def $(R13_LAYOUT)/damaged_spare_$$damaged.def --routed > $(R13_LAYOUT)/logs/check_spares_$$damaged.log 2>&1; then \
	    echo "the spare check passed a layout with a spare $$damaged"; exit 1; fi; \
	  grep -q -F "$$reason" $(R13_LAYOUT)/logs/check_spares_$$damaged.log \
	    || { echo "the spare check failed the $$damaged copy, but not on: $$reason"; exit 1; }; \
	  echo "spare $$damaged:"; grep -A1 '^FAIL' $(R13_LAYOUT)/logs/check_spares_$$damaged.log; \
	done

# A copy of a netlist with version bit 2's tie pair swapped reads IDCODE
# 0x0A5C0001: the gate-level trst_n reset run, which reads the IDCODE through
# the TAP, must fail on it. The bench and the intact netlist pass in the
# own checks.
R13_SWAP := $(R13)/gate/version_swap
R13_SWAP_NETLIST ?= $(R13_LAYOUT)/3_4_place_detail.v

r13-version-swap: r13-layout
	@mkdir -p $(R13_SWAP)
	python3 flow/version_swap.py $(R13_SWAP_NETLIST) $(R13_SWAP)/netlist.v --bit 2
	-$(POPPY) sim -I$(R13_SRC)/tests/gate -nospecify --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) \
	  --seed $(GATE_SEED) --top reset_x_tb $(R13_SRC)/tests/gate/reset_x_tb.sv $(GATE_SRAM_MODEL) \
	  $(R13_SWAP)/netlist.v $(GATE_KIT_MODELS) +resets=trst_n > $(R13_SWAP)/reset_x.log 2>&1
	@verdict=$$(grep -x -E 'PASS|FAIL' $(R13_SWAP)/reset_x.log | tail -1); \
	  if [ "$$verdict" != FAIL ]; then echo "the swapped version pair ends the run in $${verdict:-no verdict}"; exit 1; fi
	@grep -m1 'IDCODE read 0a5c0001, expected 4a5c0001' $(R13_SWAP)/reset_x.log \
	  || { echo "the run failed, but not on the IDCODE"; grep -i fail $(R13_SWAP)/reset_x.log | head -5; exit 1; }
	@echo "the swapped version pair fails the IDCODE check, as it must"

# Routing room at the clusters, from the routed wires round each; the
# placed layout, which has no wires, must fail it
R13_ROOM = python3 checks/cluster_room.py --table $(R13_SPARE_TABLE) --def $(1)

r13-cluster-room: $(R13_LAYOUT)/final.def
	@mkdir -p $(R13)/checks
	@$(call R13_ROOM,$<) > $(R13)/checks/cluster_room.log 2>&1; status=$$?; cat $(R13)/checks/cluster_room.log; exit $$status
	@if $(call R13_ROOM,$(R13_LAYOUT)/3_4_place_detail.def) > $(R13)/checks/cluster_room_placed.log 2>&1; then \
	  echo "the room check passed a layout without wires"; exit 1; fi
	@cat $(R13)/checks/cluster_room_placed.log

# Proof of the placed netlist against release 1.3's RTL
r13-equivalence: r13-layout
	@$(R13_SUBMAKE) equivalence EQ_NETLIST=$(R13_LAYOUT)/3_4_place_detail.v EQ_SCAN=1 EQ_DIR=$(R13_LAYOUT)/equivalence

# Own checks and hand-off of the routed layout. The trim path's failing
# case reads release 1.1's layout, which holds no spares for the idle
# banks' case analysis, so it takes release 1.2's constraints.
r13-own: r13-gds
	@$(R13_SUBMAKE) gate-scan gate-scan-broken-caught gate-reset-x gate-bist GATE_NETLIST=$(R13_LAYOUT)/final.v
	@$(R13_SUBMAKE) checks checks-fail trim-path
	@$(R13_SUBMAKE) trim-path-fails CHECKS_SDC=$(R12_SRC)/constraints/func.sdc
	@$(R13_SUBMAKE) route-check-trunks route-check-trunks-damaged layout-check
	@$(MAKE) --no-print-directory r13-spares r13-spares-placed r13-cluster-room
	@$(MAKE) --no-print-directory r13-version-swap R13_SWAP_NETLIST=$(R13_LAYOUT)/final.v

r13-handoff: r13-gds
	@$(R13_SUBMAKE) handoff

# Whole sign-off of release 1.3
r13-signoff: r13-views
	@$(R13_SUBMAKE) supply-sources CHECKS_DEF=$(R13_LAYOUT)/final.def
	signoff run $(R13_CONFIG) --out $(R13_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory r13-own
	$(MAKE) --no-print-directory r13-handoff

# Metal-only trial
# A copy of release 1.3's routed database takes the version from 4 to 15,
# which no release uses, and one register bit onto a bank flop and a
# cluster gate, by connections and wires alone, in a folder of its own; the
# RTL for version 15 is synthesized anew for the sign-off's synthesis file.
# Not a release.
R13T := $(R13)/trial
R13T_SRC := $(R13T)/src
R13T_LAYOUT := $(R13T)/layout
R13T_PATCHES := eco/1.3/trial/rtl.patch eco/1.3/trial/idcode.patch eco/1.3/trial/constraints.patch
R13T_CONFIG := signoff/alwar_scc_1v3_trial.toml
R13T_SIGNOFF_OUT := $(BUILD)/signoff/alwar_scc_1v3_trial
R13T_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(R13T)/design.json'))['files']))")
R13T_ENV = LAYOUT_DIR=$(R13T_LAYOUT) LAYOUT_NETLIST=$(R13T)/synth/alwar_scc.v LAYOUT_SDC=$(R13T_SRC)/constraints/flow.sdc \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_SETTINGS="$(R13_SETTINGS)"

$(eval $(call content_rule,r13_trial_sources,$(R13T_PATCHES) flow/eco_design.py))
$(eval $(call content_rule,r13_trial_metal,flow/trial_metal.tcl $(LAYOUT_COMMON) $(R13_SETTINGS)))

r13-trial-src: $(R13T)/design.json

$(R13T)/design.json: $(R13)/design.json $(call content_stamp,r13_trial_sources)
	rm -rf $(R13T_SRC)
	mkdir -p $(R13T)
	cp -r $(R13_SRC) $(R13T_SRC)
	@for patch in $(R13T_PATCHES); do \
	  patch -p1 -s -d $(R13T_SRC) --no-backup-if-mismatch < $$patch || { echo "trial: $$patch does not apply"; exit 1; }; \
	done
	python3 flow/eco_design.py $(R13T_SRC) $@

r13-trial-synth: $(R13T)/design.json
	@$(MAKE) --no-print-directory STAMPS=$(R13T)/stamps SYNTH_DIR=$(R13T)/synth SYNTH_SDC=$(R13T_SRC)/constraints/flow.sdc \
	  RTL_FILES="$(R13T_RTL)" LAYOUT=$(R13T_LAYOUT) synth

# The start is release 1.3's final database, as routed and filled
$(R13T_LAYOUT)/7_0_start.odb: $(R13_LAYOUT)/final.odb
	@mkdir -p $(R13T_LAYOUT)/logs $(R13T_LAYOUT)/reports
	cp $< $@
	cd $(R13_LAYOUT) && md5sum final.odb final.def > $(abspath $(R13T_LAYOUT))/reports/7_0_start_checksums.txt

$(R13T_LAYOUT)/final.def: $(R13T_LAYOUT)/7_0_start.odb $(R13T)/design.json $(call content_stamp,r13_trial_metal)
	$(R13T_ENV) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(R13T_LAYOUT)/logs/8_1_metal.log \
	  flow/trial_metal.tcl > /dev/null || { tail -30 $(R13T_LAYOUT)/logs/8_1_metal.log; exit 1; }
	@grep -E '^(version|moved bit|bank [0-9]+.s gate enable|nets rerouted|router markers|setup|hold)' $(R13T_LAYOUT)/reports/8_1_metal.rpt
	python3 flow/net_layers.py --def $@ --start $(R13_LAYOUT)/final.def --nets $(R13T_LAYOUT)/reports/8_1_rerouted.txt \
	  | tee $(R13T_LAYOUT)/reports/8_1_layers.txt

r13-trial-layout: $(R13T_LAYOUT)/final.def

r13-trial-gds: $(R13T_LAYOUT)/final.gds

$(R13T_LAYOUT)/final.gds: $(R13T_LAYOUT)/final.def $(call content_stamp,flow_gds_merge)
	$(GDS_MERGE) --def $< --out $@ > $(R13T_LAYOUT)/logs/gds_merge.log 2>&1 || { tail -20 $(R13T_LAYOUT)/logs/gds_merge.log; exit 1; }
	@tail -1 $(R13T_LAYOUT)/logs/gds_merge.log

# Whole sign-off of the trial, frozen to release 1.3's base layers
r13-trial-signoff: r13-trial-synth r13-trial-gds
	python3 checks/supply_sources.py $(CHECKS_LEFS) --def $(R13T_LAYOUT)/final.def --check $(R13T_CONFIG)
	signoff run $(R13T_CONFIG) --out $(R13T_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	@$(R13_SPARES) --def $(R13T_LAYOUT)/final.def > $(R13T_LAYOUT)/logs/check_spares.log 2>&1 \
	  || { cat $(R13T_LAYOUT)/logs/check_spares.log; exit 1; }
	@grep -E '^(PASS|FAIL|     [0-9])' $(R13T_LAYOUT)/logs/check_spares.log

endif
