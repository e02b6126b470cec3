# ALWAR-SCC-SP 1.0: release 1.3.1's design with twelve single-port weight
# SRAMs, synthesized anew and laid out on its own, smaller outline, then
# signed off with its own configuration
# Takes BUILD and the content stamps from the other includes, release
# 1.3.1's copy from tools/release_1v3v1.mk and release 1.3's settings from
# tools/release_1v3.mk. Every stage runs in a recursive make on the
# derivative's folders, so this file defines no rule for a target that the
# others define.

SP := $(BUILD)/sp
SP_SRC := $(SP)/src
SP_LAYOUT := $(SP)/layout
SP_STAMPS := $(SP)/stamps
SP_PATCHES := eco/sp/rtl.patch eco/sp/idcode.patch eco/sp/model.patch eco/sp/gate.patch $(SAMPLE_PATCHES)
SP_CONFIG := signoff/alwar_scc_sp.toml
SP_SETTINGS := $(R13_SETTINGS) flow/settings_sp.tcl
SP_SIGNOFF_OUT := $(BUILD)/signoff/alwar_scc_sp
SP_SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
SP_SRAM_MODEL := $(SP_SRC)/tb/sram_1p_256x32_model.sv
SP_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(SP)/design.json'))['files']))")
# The single-port macro's GDS holds empty corner and edge cells of its own
# bit array
SP_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr)
# Each SRAM leads its wrapper registers by SP_LEAD_MIN to SP_LEAD_MAX ns at
# the slow corner: the single-port macro's input hold met by the lead
# against the wrapper flops' clock-to-output (0.671 ns on the worst macro,
# rounded up), and the read capture's hold at the fast corner (1.728 ns
# there, 3.81 ns at the slow corner by the fit of the twelve macros' leads,
# less 0.6 ns for extrapolating that fit)
SP_LEAD_MIN := 0.68
SP_LEAD_MAX := 3.2
# The widest lead is also held at the fast corner itself to the read
# capture's 1.728 ns, rounded down, since the slow ceiling extrapolates
SP_LEAD_FAST_MAX := 1.7
# The frames window of release 1.3.1, at the same clock
SP_FRAMES_FROM_NS := 17000

SP_SUBMAKE = $(MAKE) --no-print-directory STAMPS=$(SP_STAMPS) \
  SRAM_MASTER=$(SP_SRAM) SRAM_MODEL=$(SP_SRAM_MODEL) \
  SYNTH_DIR=$(SP)/synth SYNTH_SDC=$(SP_SRC)/constraints/flow.sdc RTL_FILES="$(SP_RTL)" \
  LAYOUT=$(SP_LAYOUT) LAYOUT_NETLIST=$(SP)/synth/alwar_scc.v LAYOUT_SDC=$(SP_SRC)/constraints/flow.sdc \
  LAYOUT_SETTINGS="$(SP_SETTINGS)" SIGNOFF_CONFIG=$(SP_CONFIG) VIEWS=$(SP)/views \
  HANDOFF=$(SP)/handoff HANDOFF_SDC_DIR=$(SP)/handoff_sdc HANDOFF_PARASITICS=$(SP_SIGNOFF_OUT)/parasitics \
  CHECKS_OUT=$(SP)/checks CHECKS_DEF=$(SP_LAYOUT)/final.def CHECKS_IR=$(SP_SIGNOFF_OUT)/ir \
  CHECKS_PLACED_DEF=$(SP_LAYOUT)/3_4_place_detail.def CHECKS_TOML=$(SP_CONFIG) \
  CHECKS_SDC=$(SP_SRC)/constraints/func.sdc \
  GATE_DIR=$(SP)/gate GATE_CHAIN_REPORT=$(SP_LAYOUT)/reports/3_2_scan_chains.rpt GATE_BENCHES=$(SP_SRC)/tests/gate \
  SRAM_EMPTY_CELLS='$(SP_EMPTY_CELLS)' ESTIMATE_FROM_NS=$(SP_FRAMES_FROM_NS) POWER_FROM_NS=$(SP_FRAMES_FROM_NS) \
  CLOCK_LEAD_MIN=$(SP_LEAD_MIN) CLOCK_LEAD_MAX=$(SP_LEAD_MAX) CLOCK_LEAD_FAST_MAX=$(SP_LEAD_FAST_MAX)

.PHONY: sp-src sp-synth sp-bench sp-function sp-sram-energy sp-joint-power sp-layout sp-layout-check sp-placed-classes sp-early sp-route sp-gds \
  sp-views sp-spare-table sp-spares-placed sp-spares sp-cluster-room sp-version-swap sp-equivalence sp-own \
  sp-handoff sp-signoff

ifneq ($(LAYOUT),$(SP_LAYOUT))

$(eval $(call content_rule,sp_sources,$(SP_PATCHES) flow/eco_design.py))

# Patched copy: release 1.3.1's copy with the derivative's patches
sp-src: $(SP)/design.json

$(SP)/design.json: $(R131)/design.json $(call content_stamp,sp_sources)
	rm -rf $(SP_SRC)
	mkdir -p $(SP)
	cp -r $(R131_SRC) $(SP_SRC)
	@for patch in $(SP_PATCHES); do \
	  patch -p1 -s -d $(SP_SRC) --no-backup-if-mismatch < $$patch || { echo "derivative: $$patch does not apply"; exit 1; }; \
	done
	python3 flow/eco_design.py $(SP_SRC) $@

# Synthesis, with its own stamps
sp-synth: $(SP)/design.json
	@$(SP_SUBMAKE) synth

# Bench, then with coverage and mutants
sp-bench: $(SP)/design.json
	signoff run $(SP_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/sp-bench -j $(SIGNOFF_CORES)

sp-function: $(SP)/design.json
	signoff run $(SP_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/sp-function -j $(SIGNOFF_CORES)

# Layout through placement, its checks, and the early sign-off
sp-layout: sp-synth
	@$(SP_SUBMAKE) layout

# The placed-design check and its damaged copies. The derivative's pins
# follow its floorplan, so the north group's damage moves the group far
# enough to take clk beyond its reach of the sinks' centre. A copy whose
# first fence starts 100 um further east must fail the fence check.
SP_NORTH_SHIFT_DBU := 60000
SP_LAYOUT_CHECK = CHECK_DEF=$(1) CHECK_FLOORPLAN_DEF=$(SP_LAYOUT)/2_1_floorplan.def \
  LAYOUT_SDC=$(SP_SRC)/constraints/flow.sdc LAYOUT_SETTINGS="$(SP_SETTINGS)" \
  $(OPENROAD) -threads $(LAYOUT_THREADS) -no_splash -exit flow/check_placed.tcl

sp-layout-check: sp-layout
	@$(SP_SUBMAKE) layout-check layout-check-damaged NORTH_PITCH_DBU=$(SP_NORTH_SHIFT_DBU)
	awk '$$1 == "-" && $$2 == "channel_0" && $$3 == "(" && !done { $$4 += 100000; done = 1 } { print }' \
	  $(SP_LAYOUT)/3_4_place_detail.def > $(SP_LAYOUT)/damaged_fence.def
	@if cmp -s $(SP_LAYOUT)/3_4_place_detail.def $(SP_LAYOUT)/damaged_fence.def; then \
	  echo "the fence damage changed nothing"; exit 1; fi
	@if $(call SP_LAYOUT_CHECK,$(SP_LAYOUT)/damaged_fence.def) > $(SP_LAYOUT)/logs/check_damaged_fence.log 2>&1; then \
	  echo "the check passed a layout with a short fence"; exit 1; fi
	@grep -q '^FAIL channel fences' $(SP_LAYOUT)/logs/check_damaged_fence.log \
	  || { echo "the check failed the short fence, but not on the fences"; grep '^FAIL' $(SP_LAYOUT)/logs/check_damaged_fence.log; exit 1; }
	@echo "damaged fence:"; grep -A1 '^FAIL' $(SP_LAYOUT)/logs/check_damaged_fence.log
	@$(MAKE) --no-print-directory sp-spares-placed

# Setup slack by path class and unit after global placement, before the
# placement's repair, and after it
SP_LAYOUT_ENV = LAYOUT_DIR=$(SP_LAYOUT) LAYOUT_NETLIST=$(SP)/synth/alwar_scc.v LAYOUT_SDC=$(SP_SRC)/constraints/flow.sdc \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_SETTINGS="$(SP_SETTINGS)"

sp-placed-classes: sp-layout
	@for stage in 3_3_place_global 3_4_place_detail; do \
	  CLASS_STAGE=$$stage $(SP_LAYOUT_ENV) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(SP_LAYOUT)/logs/$${stage}_classes.log flow/timing_classes.tcl > /dev/null \
	    || { tail -20 $(SP_LAYOUT)/logs/$${stage}_classes.log; exit 1; }; \
	  cat $(SP_LAYOUT)/reports/$${stage}_classes.rpt; \
	done

sp-early: sp-layout
	signoff run $(SP_CONFIG) --early $(SP_LAYOUT)/3_4_place_detail.def --out $(BUILD)/signoff/early_sp -j $(SIGNOFF_CORES)

# Routing, GDS and views
sp-route: sp-synth
	@$(SP_SUBMAKE) route

sp-gds: sp-synth
	@$(SP_SUBMAKE) gds

sp-views: sp-gds
	@$(SP_SUBMAKE) handoff-views

# Spare table
# The table is written by flow/spares.tcl in the first placement; the
# committed copy is what the layout checks hold the layouts to.
SP_SPARE_TABLE := flow/spares_sp.tsv
SP_SPARES = python3 flow/check_spares.py --table $(SP_SPARE_TABLE)

sp-spare-table: sp-layout
	@{ echo "# Spare and version cells of ALWAR-SCC-SP 1.0, generated by flow/spares.tcl in the first placement"; \
	  echo "# (make sp-spare-table copies it from the layout's reports/spares.tsv); not edited by hand"; \
	  cat $(SP_LAYOUT)/reports/spares.tsv; } > $(SP_SPARE_TABLE)
	@grep -c -v '^#' $(SP_SPARE_TABLE)

# Spares of the placed layout by cluster, bank and place, and a copy with
# one cluster taken out, which must fail
sp-spares-placed: sp-layout
	$(SP_SPARES) --def $(SP_LAYOUT)/3_4_place_detail.def
	sed -e '/^    - spare_cluster_7_[a-z0-9_]* sg13g2_/d' -e 's/( spare_cluster_7_[a-z0-9_]* [A-Z0-9_]* )//g' \
	  $(SP_LAYOUT)/3_4_place_detail.def > $(SP_LAYOUT)/damaged_spare_cluster.def
	@if $(SP_SPARES) --def $(SP_LAYOUT)/damaged_spare_cluster.def > $(SP_LAYOUT)/logs/check_spares_cluster.log 2>&1; then \
	  echo "the spare check passed a layout without cluster 7"; exit 1; fi
	@grep -A2 '^FAIL' $(SP_LAYOUT)/logs/check_spares_cluster.log

# Spares of the routed layout: places, ties, open outputs, banks on their
# leaves, trees and chains, version pairs; copies with one spare taken out,
# one resized, one input left floating, one spare no longer fixed and one
# bank gate's enable back on its bank's tie-lo must fail
sp-spares: sp-gds
	$(SP_SPARES) --def $(SP_LAYOUT)/final.def --routed
	sed -e '/^    - spare_cluster_3_nand2 sg13g2_/d' -e 's/( spare_cluster_3_nand2 [A-Z0-9_]* )//g' \
	  $(SP_LAYOUT)/final.def > $(SP_LAYOUT)/damaged_spare_removed.def
	sed -e 's/^\(    - spare_cluster_3_nand2 \)sg13g2_nand2_1 /\1sg13g2_nand2_2 /' \
	  $(SP_LAYOUT)/final.def > $(SP_LAYOUT)/damaged_spare_resized.def
	sed -e 's/( spare_cluster_5_nand2 B )//' $(SP_LAYOUT)/final.def > $(SP_LAYOUT)/damaged_spare_floating.def
	sed -e 's/^\(    - spare_cluster_9_nand2 sg13g2_nand2_1 + \)FIXED/\1PLACED/' \
	  $(SP_LAYOUT)/final.def > $(SP_LAYOUT)/damaged_spare_unfixed.def
	sed -e 's/ ( spare_bank_2_gate GATE )//' \
	  -e 's/^\(    - spare_bank_2_tielo_a_net ( spare_bank_2_tielo_a L_LO )\)/\1 ( spare_bank_2_gate GATE )/' \
	  $(SP_LAYOUT)/final.def > $(SP_LAYOUT)/damaged_spare_tied.def
	@for case in "removed:spare_cluster_3_nand2 is missing" "resized:spare_cluster_3_nand2 is sg13g2_nand2_2" \
	    "floating:spare_cluster_5_nand2/B is on None" "unfixed:spare_cluster_9_nand2 is PLACED" \
	    "tied:spare_bank_2_gate/GATE is on spare_bank_2_tielo_a_net"; do \
	  damaged=$${case%%:*}; reason=$${case#*:}; \
	  if cmp -s $(SP_LAYOUT)/final.def $(SP_LAYOUT)/damaged_spare_$$damaged.def; then \
	    echo "the $$damaged damage changed nothing"; exit 1; fi; \
	  if $(SP_SPARES) --def $(SP_LAYOUT)/damaged_spare_$$damaged.def --routed > $(SP_LAYOUT)/logs/check_spares_$$damaged.log 2>&1; then \
	    echo "the spare check passed a layout with a spare $$damaged"; exit 1; fi; \
	  grep -q -F "$$reason" $(SP_LAYOUT)/logs/check_spares_$$damaged.log \
	    || { echo "the spare check failed the $$damaged copy, but not on: $$reason"; exit 1; }; \
	  echo "spare $$damaged:"; grep -A1 '^FAIL' $(SP_LAYOUT)/logs/check_spares_$$damaged.log; \
	done

# A copy of a netlist with version bit 2's tie pair swapped reads IDCODE
# 0x5A5C1001: the gate-level trst_n reset run, which reads the IDCODE through
# the TAP, must fail on it. The bench and the intact netlist pass in the
# own checks.
SP_SWAP := $(SP)/gate/version_swap
SP_SWAP_NETLIST ?= $(SP_LAYOUT)/3_4_place_detail.v

sp-version-swap: sp-layout
	@mkdir -p $(SP_SWAP)
	python3 flow/version_swap.py $(SP_SWAP_NETLIST) $(SP_SWAP)/netlist.v --bit 2
	-$(POPPY) sim -I$(SP_SRC)/tests/gate -nospecify --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) \
	  --seed $(GATE_SEED) --top reset_x_tb $(SP_SRC)/tests/gate/reset_x_tb.sv $(SP_SRAM_MODEL) \
	  $(SP_SWAP)/netlist.v $(GATE_KIT_MODELS) +resets=trst_n > $(SP_SWAP)/reset_x.log 2>&1
	@verdict=$$(grep -x -E 'PASS|FAIL' $(SP_SWAP)/reset_x.log | tail -1); \
	  if [ "$$verdict" != FAIL ]; then echo "the swapped version pair ends the run in $${verdict:-no verdict}"; exit 1; fi
	@grep -m1 'IDCODE read 5a5c1001, expected 1a5c1001' $(SP_SWAP)/reset_x.log \
	  || { echo "the run failed, but not on the IDCODE"; grep -i fail $(SP_SWAP)/reset_x.log | head -5; exit 1; }
	@echo "the swapped version pair fails the IDCODE check, as it must"

# Routing room at the clusters, from the routed wires round each; the
# placed layout, which has no wires, must fail it
SP_ROOM = python3 checks/cluster_room.py --table $(SP_SPARE_TABLE) --def $(1)

sp-cluster-room: $(SP_LAYOUT)/final.def
	@mkdir -p $(SP)/checks
	@$(call SP_ROOM,$<) > $(SP)/checks/cluster_room.log 2>&1; status=$$?; cat $(SP)/checks/cluster_room.log; exit $$status
	@if $(call SP_ROOM,$(SP_LAYOUT)/3_4_place_detail.def) > $(SP)/checks/cluster_room_placed.log 2>&1; then \
	  echo "the room check passed a layout without wires"; exit 1; fi
	@cat $(SP)/checks/cluster_room_placed.log

# Proof of the placed netlist against the derivative's RTL
sp-equivalence: sp-layout
	@$(SP_SUBMAKE) equivalence EQ_NETLIST=$(SP_LAYOUT)/3_4_place_detail.v EQ_SCAN=1 EQ_DIR=$(SP_LAYOUT)/equivalence

# Own checks and hand-off of the routed layout: scan through every chain,
# the four reset orders, BIST through the TAP with faults in channels 0, 5
# and 11; current density over the frames, TopMetal2 spacing, the clock
# report against the lead window and its failing windows, feed points, the
# power report and the trim path; the clock trunks with their doubled
# spacing, the placed design, the spares and the version swap
sp-own: sp-gds
	@$(SP_SUBMAKE) gate-scan gate-scan-broken-caught gate-reset-x gate-bist GATE_NETLIST=$(SP_LAYOUT)/final.v
	@$(SP_SUBMAKE) checks checks-fail clock-report-window-fails trim-path
	@$(SP_SUBMAKE) route-check-trunks route-check-trunks-damaged route-check-trunk-spacing \
	  route-check-trunk-spacing-damaged layout-check
	@$(MAKE) --no-print-directory sp-spares sp-spares-placed sp-cluster-room
	@$(MAKE) --no-print-directory sp-version-swap SP_SWAP_NETLIST=$(SP_LAYOUT)/final.v
	@$(MAKE) --no-print-directory sp-sram-energy
	@$(MAKE) --no-print-directory sp-joint-power

# The SRAMs' power by the joint state of their pins, for the derivative
# against its sign-off's figure and for release 1.3.1, which the power goal
# names; the sign-off's power check reads each from the pins' separate
# probabilities
sp-sram-energy: $(SP)/design.json $(R131)/design.json
	@$(MAKE) --no-print-directory sram-energy SRAM_ENERGY_SRC=$(SP_SRC) \
	  $(if $(wildcard $(SP_SIGNOFF_OUT)/power/instances.tsv),SRAM_ENERGY_SIGNOFF=$(SP_SIGNOFF_OUT))
	@$(MAKE) --no-print-directory sram-energy SRAM_ENERGY_SRC=$(R131_SRC) \
	  $(if $(wildcard $(R131_SIGNOFF_OUT)/power/instances.tsv),SRAM_ENERGY_SIGNOFF=$(R131_SIGNOFF_OUT))
	@$(MAKE) --no-print-directory sram-energy-fails

# Drop and current density with the SRAMs by joint pin state
# The sign-off's power reads each macro's accesses from the pins' separate
# probabilities. A copy of the configuration adds to each macro the power
# that the joint count finds above that figure (the power check's own key
# for a macro's power), the power and drop checks run on it alone, and the
# current density check reads their currents.
SP_JOINT := $(SP)/joint
SP_JOINT_OUT := $(BUILD)/signoff/alwar_scc_sp_joint
SP_ENERGY_REPORT := $(BUILD)/sram_energy/sp/sram_energy.txt

sp-joint-power: $(SP)/design.json
	@test -s $(SP_ENERGY_REPORT) || { echo "joint power: no $(SP_ENERGY_REPORT); run make sp-sram-energy"; exit 1; }
	@mkdir -p $(SP_JOINT)
	@added=$$(awk '$$1 == "all" && $$2 == "12" && NF == 6 { printf "%.4f", ($$3 - $$4) / 12; found = 1 } \
	    END { if (!found) exit 1 }' $(SP_ENERGY_REPORT)) \
	  || { echo "joint power: no total line in $(SP_ENERGY_REPORT)"; exit 1; }; \
	  awk -v added=$$added '{ print } /^\[power\]$$/ { print "macro_mw.$(SP_SRAM) = " added; done = 1 } \
	    END { if (!done) exit 1 }' $(SP_CONFIG) > $(SP_JOINT)/alwar_scc_sp.toml \
	  || { echo "joint power: $(SP_CONFIG) has no [power] table"; exit 1; }; \
	  echo "joint power: $$added mW added to each $(SP_SRAM)"
	signoff run $(SP_JOINT)/alwar_scc_sp.toml --only power,ir --out $(SP_JOINT_OUT) -j $(SIGNOFF_CORES)
	@$(SP_SUBMAKE) current-density CHECKS_IR=$(SP_JOINT_OUT)/ir CHECKS_OUT=$(SP_JOINT)

sp-handoff: sp-gds
	@$(SP_SUBMAKE) handoff

# Whole sign-off of the derivative
sp-signoff: sp-views
	@$(SP_SUBMAKE) supply-sources CHECKS_DEF=$(SP_LAYOUT)/final.def
	signoff run $(SP_CONFIG) --out $(SP_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory sp-own
	$(MAKE) --no-print-directory sp-handoff

endif
