# Release 1.4: the 162.5 MHz speed grade of release 1.3.1, synthesized
# anew and laid out on release 1.3's footprint (release 1.0's floorplan,
# release 1.1's pins, the spare cells and the version in metal), then
# signed off with its own configuration
# Takes BUILD and the content stamps from the other includes, release
# 1.3.1's copy from tools/release_1v3v1.mk and release 1.3's settings and
# spare rules from tools/release_1v3.mk. Every stage runs in a recursive
# make on release 1.4's folders, so this file defines no rule for a target
# that the others define.

R14 := $(BUILD)/1.4
R14_SRC := $(R14)/src
R14_LAYOUT := $(R14)/layout
R14_STAMPS := $(R14)/stamps
R14_PATCHES := eco/1.4/rtl.patch eco/1.4/idcode.patch eco/1.4/period.patch eco/1.4/constraints.patch \
  eco/1.4/gate.patch eco/1.4/cases.patch eco/1.4/bench.patch $(SAMPLE_PATCHES)
R14_CONFIG := signoff/alwar_scc_1v4.toml
R14_SETTINGS := $(R13_SETTINGS) flow/settings_1v4.tcl
R14_SIGNOFF_OUT := $(BUILD)/signoff/alwar_scc_1v4
# Each SRAM leads its wrapper registers by 0.84 to 3.0 ns at the slow
# corner (specification, section on the speed grade)
R14_LEAD_MIN := 0.84
R14_LEAD_MAX := 3.0
# The frames window starts after the clock edge where release 1.3.1's does:
# 2,337.5 periods of 6.1538 ns from time zero, 14,384.51 ns
R14_FRAMES_FROM_NS := 14384.6
R14_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(R14)/design.json'))['files']))")

R14_SUBMAKE = $(MAKE) --no-print-directory STAMPS=$(R14_STAMPS) \
  SYNTH_DIR=$(R14)/synth SYNTH_SDC=$(R14_SRC)/constraints/flow.sdc RTL_FILES="$(R14_RTL)" \
  LAYOUT=$(R14_LAYOUT) LAYOUT_NETLIST=$(R14)/synth/alwar_scc.v LAYOUT_SDC=$(R14_SRC)/constraints/flow.sdc \
  LAYOUT_SETTINGS="$(R14_SETTINGS)" SIGNOFF_CONFIG=$(R14_CONFIG) VIEWS=$(R14)/views \
  HANDOFF=$(R14)/handoff HANDOFF_SDC_DIR=$(R14)/handoff_sdc HANDOFF_PARASITICS=$(R14_SIGNOFF_OUT)/parasitics \
  CHECKS_OUT=$(R14)/checks CHECKS_DEF=$(R14_LAYOUT)/final.def CHECKS_IR=$(R14_SIGNOFF_OUT)/ir \
  CHECKS_PLACED_DEF=$(R14_LAYOUT)/3_4_place_detail.def CHECKS_TOML=$(R14_CONFIG) \
  CHECKS_SDC=$(R14_SRC)/constraints/func.sdc \
  GATE_DIR=$(R14)/gate GATE_CHAIN_REPORT=$(R14_LAYOUT)/reports/3_2_scan_chains.rpt GATE_BENCHES=$(R14_SRC)/tests/gate \
  ESTIMATE_FROM_NS=$(R14_FRAMES_FROM_NS) POWER_FROM_NS=$(R14_FRAMES_FROM_NS) \
  CLOCK_LEAD_MIN=$(R14_LEAD_MIN) CLOCK_LEAD_MAX=$(R14_LEAD_MAX)

.PHONY: r14-src r14-synth r14-layout r14-layout-check r14-early r14-route r14-gds r14-views r14-bench \
  r14-function r14-own r14-handoff r14-signoff r14-equivalence r14-spare-table r14-spares r14-spares-placed \
  r14-cluster-room r14-version-swap r14-placed-classes

ifneq ($(LAYOUT),$(R14_LAYOUT))

$(eval $(call content_rule,r14_sources,$(R14_PATCHES) flow/eco_design.py))

# Patched copy: release 1.3.1's copy with release 1.4's patches
r14-src: $(R14)/design.json

$(R14)/design.json: $(R131)/design.json $(call content_stamp,r14_sources)
	rm -rf $(R14_SRC)
	mkdir -p $(R14)
	cp -r $(R131_SRC) $(R14_SRC)
	@for patch in $(R14_PATCHES); do \
	  patch -p1 -s -d $(R14_SRC) --no-backup-if-mismatch < $$patch || { echo "release 1.4: $$patch does not apply"; exit 1; }; \
	done
	python3 flow/eco_design.py $(R14_SRC) $@

# Synthesis, with its own stamps and settings
r14-synth: $(R14)/design.json
	@$(R14_SUBMAKE) synth

# Layout through placement, its checks, and the early sign-off
r14-layout: r14-synth
	@$(R14_SUBMAKE) layout

r14-layout-check: r14-layout
	@$(R14_SUBMAKE) layout-check layout-check-damaged
	@$(MAKE) --no-print-directory r14-spares-placed

# Setup slack by path class and unit after global placement, before the
# placement's repair, and after it
R14_LAYOUT_ENV = LAYOUT_DIR=$(R14_LAYOUT) LAYOUT_NETLIST=$(R14)/synth/alwar_scc.v LAYOUT_SDC=$(R14_SRC)/constraints/flow.sdc \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_SETTINGS="$(R14_SETTINGS)"

r14-placed-classes: r14-layout
	@for stage in 3_3_place_global 3_4_place_detail; do \
	  CLASS_STAGE=$$stage $(R14_LAYOUT_ENV) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(R14_LAYOUT)/logs/$${stage}_classes.log flow/timing_classes.tcl > /dev/null \
	    || { tail -20 $(R14_LAYOUT)/logs/$${stage}_classes.log; exit 1; }; \
	  cat $(R14_LAYOUT)/reports/$${stage}_classes.rpt; \
	done

r14-early: r14-layout
	signoff run $(R14_CONFIG) --early $(R14_LAYOUT)/3_4_place_detail.def --out $(BUILD)/signoff/early_1v4 -j $(SIGNOFF_CORES)

# Routing, GDS and views
r14-route: r14-synth
	@$(R14_SUBMAKE) route

r14-gds: r14-synth
	@$(R14_SUBMAKE) gds

r14-views: r14-gds
	@$(R14_SUBMAKE) handoff-views

# Bench at the new period (its clocks against design.json's), then with
# coverage and mutants
r14-bench: $(R14)/design.json
	signoff run $(R14_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/r14-bench -j $(SIGNOFF_CORES)

r14-function: $(R14)/design.json
	signoff run $(R14_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/r14-function -j $(SIGNOFF_CORES)

# Spare table
# The table is written by flow/spares.tcl in the first placement; the
# committed copy is what the layout checks hold the layouts to.
R14_SPARE_TABLE := flow/spares_1v4.tsv
R14_SPARES = python3 flow/check_spares.py --table $(R14_SPARE_TABLE)

r14-spare-table: r14-layout
	@{ echo "# Spare and version cells of release 1.4, generated by flow/spares.tcl in the first placement"; \
	  echo "# (make r14-spare-table copies it from the layout's reports/spares.tsv); not edited by hand"; \
	  cat $(R14_LAYOUT)/reports/spares.tsv; } > $(R14_SPARE_TABLE)
	@grep -c -v '^#' $(R14_SPARE_TABLE)

# Spares of the placed layout by cluster, bank and place, and a copy with
# one cluster taken out, which must fail
r14-spares-placed: r14-layout
	$(R14_SPARES) --def $(R14_LAYOUT)/3_4_place_detail.def
	sed -e '/^    - spare_cluster_7_[a-z0-9_]* sg13g2_/d' -e 's/( spare_cluster_7_[a-z0-9_]* [A-Z0-9_]* )//g' \
	  $(R14_LAYOUT)/3_4_place_detail.def > $(R14_LAYOUT)/damaged_spare_cluster.def
	@if $(R14_SPARES) --def $(R14_LAYOUT)/damaged_spare_cluster.def > $(R14_LAYOUT)/logs/check_spares_cluster.log 2>&1; then \
	  echo "the spare check passed a layout without cluster 7"; exit 1; fi
	@grep -A2 '^FAIL' $(R14_LAYOUT)/logs/check_spares_cluster.log

# Spares of the routed layout: places, ties, open outputs, banks on their
# leaves, trees and chains, version pairs; copies with one spare taken out,
# one resized, one input left floating, one spare no longer fixed and one
# bank gate's enable back on its bank's tie-lo must fail
r14-spares: r14-gds
	$(R14_SPARES) --def $(R14_LAYOUT)/final.def --routed
	sed -e '/^    - spare_cluster_3_nand2 sg13g2_/d' -e 's/( spare_cluster_3_nand2 [A-Z0-9_]* )//g' \
	  $(R14_LAYOUT)/final.def > $(R14_LAYOUT)/damaged_spare_removed.def
	sed -e 's/^\(    - spare_cluster_3_nand2 \)sg13g2_nand2_1 /\1sg13g2_nand2_2 /' \
	  $(R14_LAYOUT)/final.def > $(R14_LAYOUT)/damaged_spare_resized.def
	sed -e 's/( spare_cluster_5_nand2 B )//' $(R14_LAYOUT)/final.def > $(R14_LAYOUT)/damaged_spare_floating.def
	sed -e 's/^\(    - spare_cluster_9_nand2 sg13g2_nand2_1 + \)FIXED/\1PLACED/' \
	  $(R14_LAYOUT)/final.def > $(R14_LAYOUT)/damaged_spare_unfixed.def
	sed -e 's/ ( spare_bank_2_gate GATE )//' \
	  -e 's/^\(    - spare_bank_2_tielo_a_net ( spare_bank_2_tielo_a L_LO )\)/\1 ( spare_bank_2_gate GATE )/' \
	  $(R14_LAYOUT)/final.def > $(R14_LAYOUT)/damaged_spare_tied.def
	@for case in "removed:spare_cluster_3_nand2 is missing" "resized:spare_cluster_3_nand2 is sg13g2_nand2_2" \
	    "floating:spare_cluster_5_nand2/B is on None" "unfixed:spare_cluster_9_nand2 is PLACED" \
	    "tied:spare_bank_2_gate/GATE is on spare_bank_2_tielo_a_net"; do \
	  damaged=$${case%%:*}; reason=$${case#*:}; \
	  if cmp -s $(R14_LAYOUT)/final.def $(R14_LAYOUT)/damaged_spare_$$damaged.def; then \
	    echo "the $$damaged damage changed nothing"; exit 1; fi; \
	  if $(R14_SPARES) --def $(R14_LAYOUT)/damaged_spare_$$damaged.def --routed > $(R14_LAYOUT)/logs/check_spares_$$damaged.log 2>&1; then \
	    echo "the spare check passed a layout with a spare $$damaged"; exit 1; fi; \
	  grep -q -F "$$reason" $(R14_LAYOUT)/logs/check_spares_$$damaged.log \
	    || { echo "the spare check failed the $$damaged copy, but not on: $$reason"; exit 1; }; \
	  echo "spare $$damaged:"; grep -A1 '^FAIL' $(R14_LAYOUT)/logs/check_spares_$$damaged.log; \
	done

# A copy of a netlist with version bit 2's tie pair swapped reads IDCODE
# 0x2A5C0001: the gate-level trst_n reset run, which reads the IDCODE through
# the TAP, must fail on it. The bench and the intact netlist pass in the
# own checks.
R14_SWAP := $(R14)/gate/version_swap
R14_SWAP_NETLIST ?= $(R14_LAYOUT)/3_4_place_detail.v

r14-version-swap: r14-layout
	@mkdir -p $(R14_SWAP)
	python3 flow/version_swap.py $(R14_SWAP_NETLIST) $(R14_SWAP)/netlist.v --bit 2
	-$(POPPY) sim -I$(R14_SRC)/tests/gate -nospecify --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) \
	  --seed $(GATE_SEED) --top reset_x_tb $(R14_SRC)/tests/gate/reset_x_tb.sv $(GATE_SRAM_MODEL) \
	  $(R14_SWAP)/netlist.v $(GATE_KIT_MODELS) +resets=trst_n > $(R14_SWAP)/reset_x.log 2>&1
	@verdict=$$(grep -x -E 'PASS|FAIL' $(R14_SWAP)/reset_x.log | tail -1); \
	  if [ "$$verdict" != FAIL ]; then echo "the swapped version pair ends the run in $${verdict:-no verdict}"; exit 1; fi
	@grep -m1 'IDCODE read 2a5c0001, expected 6a5c0001' $(R14_SWAP)/reset_x.log \
	  || { echo "the run failed, but not on the IDCODE"; grep -i fail $(R14_SWAP)/reset_x.log | head -5; exit 1; }
	@echo "the swapped version pair fails the IDCODE check, as it must"

# Routing room at the clusters, from the routed wires round each; the
# placed layout, which has no wires, must fail it
R14_ROOM = python3 checks/cluster_room.py --table $(R14_SPARE_TABLE) --def $(1)

r14-cluster-room: $(R14_LAYOUT)/final.def
	@mkdir -p $(R14)/checks
	@$(call R14_ROOM,$<) > $(R14)/checks/cluster_room.log 2>&1; status=$$?; cat $(R14)/checks/cluster_room.log; exit $$status
	@if $(call R14_ROOM,$(R14_LAYOUT)/3_4_place_detail.def) > $(R14)/checks/cluster_room_placed.log 2>&1; then \
	  echo "the room check passed a layout without wires"; exit 1; fi
	@cat $(R14)/checks/cluster_room_placed.log

# Proof of the placed netlist against release 1.4's RTL
r14-equivalence: r14-layout
	@$(R14_SUBMAKE) equivalence EQ_NETLIST=$(R14_LAYOUT)/3_4_place_detail.v EQ_SCAN=1 EQ_DIR=$(R14_LAYOUT)/equivalence

# Own checks and hand-off of the routed layout. The trim path's failing
# case reads release 1.1's layout, which holds no spares for the idle
# banks' case analysis, so it takes release 1.2's constraints.
r14-own: r14-gds
	@$(R14_SUBMAKE) gate-scan gate-scan-broken-caught gate-reset-x gate-bist GATE_NETLIST=$(R14_LAYOUT)/final.v
	@$(R14_SUBMAKE) checks checks-fail clock-report-window-fails trim-path
	@$(R14_SUBMAKE) trim-path-fails CHECKS_SDC=$(R12_SRC)/constraints/func.sdc
	@$(R14_SUBMAKE) route-check-trunks route-check-trunks-damaged layout-check
	@$(MAKE) --no-print-directory r14-spares r14-spares-placed r14-cluster-room
	@$(MAKE) --no-print-directory r14-version-swap R14_SWAP_NETLIST=$(R14_LAYOUT)/final.v

r14-handoff: r14-gds
	@$(R14_SUBMAKE) handoff

# Whole sign-off of release 1.4
r14-signoff: r14-views
	@$(R14_SUBMAKE) supply-sources CHECKS_DEF=$(R14_LAYOUT)/final.def
	signoff run $(R14_CONFIG) --out $(R14_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory r14-own
	$(MAKE) --no-print-directory r14-handoff

# The locked bench and vectors at release 1.4's clk period
# At 162.5 MHz the bench's NCOTRIM reads span more clk edges than the
# readback and hold vectors leave room for, and no tck cycle puts a new
# BIST start's done fall after the tck edge that samples it, so these three
# runs must end in BENCH FAIL, and every failure line must be one of the
# bench's planning messages or a direct follower of one. A wrong trim or
# any other failure line fails the check, and so does a run without its
# log, its header at the period of design.json, its count of failed checks
# or its verdict, or one whose count differs from the failure lines it
# shows. The copy takes release 1.4's RTL, period and IDCODE, and release
# 1.3.1's bench and vectors.
R14_LOCKED := $(R14)/locked
R14_LOCKED_SRC := $(R14_LOCKED)/src
R14_LOCKED_LOGS := $(R14_LOCKED)
R14_LOCKED_RUNS := readback hold bist_fault
R14_LOCKED_ARGS := readback:+test=readback hold:+test=hold bist_fault:+test=bist_fault+sram_fault=5
R14_LOCKED_PATCHES := $(filter-out eco/1.4/cases.patch eco/1.4/bench.patch $(SAMPLE_BENCH_PATCHES),$(R14_PATCHES))
R14_LOCKED_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
R14_CLK_NS = $$(python3 -c "import json; print('%.4f' % [c['period_ns'] for c in json.load(open('$(abspath $(R14))/design.json'))['clocks'] if c['port'] == 'clk'][0])")

# Planning messages, then their followers: a capture that a late scan put
# outside the reset, a read that no longer finds a loop step, and the
# capture after a new start, which reads the zeros of a run under way
R14_PLANNING := \
  -e '^FAIL readback: .+: bench is too late for a snapshot at edge [0-9]+$$' \
  -e '^FAIL readback: .+: bench aimed the snapshot at edge [0-9]+, the Update-DR puts it at [0-9]+$$' \
  -e '^FAIL hold[a-z_]*: bench read tone [0-7] only [0-9]+ times from edge [0-9]+ to [0-9]+$$' \
  -e '^FAIL readback: bench captured the word acknowledged before rst_n outside the reset$$' \
  -e '^FAIL readback: no loop step of tone [0-7] after edge [0-9]+ to read at$$' \
  -e '^FAIL bist_fault: bench found no tck cycle for the start whose done falls after the next rising tck edge$$' \
  -e '^FAIL bist_fault: capture two tck periods after a new start read 0{15}, expected the old result [01]{15}$$'

# The planning lines themselves, at least one in each run
R14_PRIMARY := \
  -e '^FAIL readback: .+: bench is too late for a snapshot at edge [0-9]+$$' \
  -e '^FAIL hold[a-z_]*: bench read tone [0-7] only [0-9]+ times from edge [0-9]+ to [0-9]+$$' \
  -e '^FAIL bist_fault: bench found no tck cycle for the start whose done falls after the next rising tck edge$$'

# The bench's closing error and stop
R14_CLOSING := \
  -e '%Error: [^ ]*alwar_scc_tb\.sv:[0-9]+: Assertion failed in alwar_scc_tb\.finish_bench: test [a-z_]+: [0-9]+ checks failed$$' \
  -e '^%Error: [^ ]*alwar_scc_tb\.sv:[0-9]+: Verilog \$$stop$$'

.PHONY: r14-bench-locked r14-bench-locked-check r14-bench-locked-damaged

r14-bench-locked: $(R14)/design.json
	rm -rf $(R14_LOCKED)
	mkdir -p $(R14_LOCKED)
	cp -r $(R131_SRC) $(R14_LOCKED_SRC)
	@for patch in $(R14_LOCKED_PATCHES); do \
	  patch -p1 -s -d $(R14_LOCKED_SRC) --no-backup-if-mismatch < $$patch || { echo "locked runs: $$patch does not apply"; exit 1; }; \
	done
	cd $(R14_LOCKED_SRC) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module alwar_scc_tb \
	  --x-initial unique --x-assign unique -Mdir $(abspath $(R14_LOCKED))/obj -v $(R14_LOCKED_CELLS)/sg13g2_udp.v \
	  -v $(R14_LOCKED_CELLS)/sg13g2_stdcell.v tests/gate/sg13g2_slgcp_1.v \
	  $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/sram_2p_256x32_model.sv tb/alwar_scc_tb.sv > $(abspath $(R14_LOCKED))/build.log 2>&1 \
	  || { tail -20 $(R14_LOCKED)/build.log; exit 1; }
	@for entry in $(R14_LOCKED_ARGS); do \
	  run=$${entry%%:*}; args=$$(echo $${entry#*:} | sed 's/+/ +/g'); \
	  (cd $(R14_LOCKED_SRC) && $(abspath $(R14_LOCKED))/obj/Valwar_scc_tb +verilator+seed+1 $$args \
	    +period_ns=$(R14_CLK_NS) > $(abspath $(R14_LOCKED))/$$run.log 2>&1) || true; \
	done
	@$(MAKE) --no-print-directory r14-bench-locked-check R14_LOCKED_LOGS=$(R14_LOCKED)
	@$(MAKE) --no-print-directory r14-bench-locked-damaged

r14-bench-locked-check:
	@period=$(R14_CLK_NS); for run in $(R14_LOCKED_RUNS); do \
	  log=$(R14_LOCKED_LOGS)/$$run.log; \
	  [ -s $$log ] || { echo "locked run $$run: no log $$log"; exit 1; }; \
	  grep -q "^test $$run, clk period $$period ns," $$log \
	    || { echo "locked run $$run: $$log is not a run at $$period ns"; exit 1; }; \
	  verdict=$$(grep -x -E 'BENCH (PASS|FAIL)' $$log | tail -1); \
	  [ "$$verdict" = "BENCH FAIL" ] || { echo "locked run $$run: ends in $${verdict:-no verdict}"; exit 1; }; \
	  counted=$$(sed -n "s/^\([0-9]*\) checks failed in test $$run$$/\1/p" $$log | tail -1); \
	  shown=$$(grep -c '^FAIL' $$log); \
	  [ -n "$$counted" ] && [ "$$counted" = "$$shown" ] \
	    || { echo "locked run $$run: $${counted:-no} checks counted, $$shown failure lines shown"; exit 1; }; \
	  primary=$$(grep -c -E $(R14_PRIMARY) $$log); \
	  [ "$$primary" -gt 0 ] || { echo "locked run $$run: no planning line, only followers"; exit 1; }; \
	  others=$$(grep -E '^FAIL|%Error|%Fatal' $$log | grep -v -E $(R14_PLANNING) $(R14_CLOSING)); \
	  [ -z "$$others" ] || { echo "locked run $$run:"; echo "$$others" | sed 's/^/  not a planning line: /'; exit 1; }; \
	  echo "locked run $$run at $$period ns: BENCH FAIL on $$shown planning lines"; \
	  grep '^FAIL' $$log | sed -E 's/[0-9]{3,}/N/g' | sort | uniq -c; \
	done

# Copies that the check must fail: a wrong trim read among the planning
# lines, with the count raised to match, and a run without its verdict
r14-bench-locked-damaged:
	rm -rf $(R14_LOCKED)/wrong_trim $(R14_LOCKED)/no_verdict
	mkdir -p $(R14_LOCKED)/wrong_trim $(R14_LOCKED)/no_verdict
	awk '{ if ($$0 ~ /^[0-9]+ checks failed in test readback$$/) $$1 += 1; print } \
	  /^FAIL readback: / && !planted { print "FAIL readback: sweep: tone 0 read trim 5, which it never held from the Update-DR (cycle 4100) to the capture (cycle 4180); expected 7 from before the snapshot edge 4130"; planted = 1 }' \
	  $(R14_LOCKED)/readback.log > $(R14_LOCKED)/wrong_trim/readback.log
	cp $(R14_LOCKED)/hold.log $(R14_LOCKED)/bist_fault.log $(R14_LOCKED)/wrong_trim/
	cp $(R14_LOCKED)/readback.log $(R14_LOCKED)/bist_fault.log $(R14_LOCKED)/no_verdict/
	grep -v -x 'BENCH FAIL' $(R14_LOCKED)/hold.log > $(R14_LOCKED)/no_verdict/hold.log
	@for damage in "wrong_trim:not a planning line: FAIL readback: sweep: tone 0 read trim 5" \
	    "no_verdict:locked run hold: ends in no verdict"; do \
	  folder=$${damage%%:*}; reason=$${damage#*:}; \
	  if cmp -s $(R14_LOCKED)/$$folder/readback.log $(R14_LOCKED)/readback.log \
	      && cmp -s $(R14_LOCKED)/$$folder/hold.log $(R14_LOCKED)/hold.log; then \
	    echo "the $$folder copy changed nothing"; exit 1; fi; \
	  if $(MAKE) --no-print-directory r14-bench-locked-check R14_LOCKED_LOGS=$(R14_LOCKED)/$$folder \
	      > $(R14_LOCKED)/$$folder/check.log 2>&1; then \
	    echo "the locked-run check passed the $$folder copy"; exit 1; fi; \
	  grep -q -F "$$reason" $(R14_LOCKED)/$$folder/check.log \
	    || { echo "the locked-run check failed the $$folder copy, but not on: $$reason"; cat $(R14_LOCKED)/$$folder/check.log; exit 1; }; \
	  echo "$$folder copy fails: $$reason"; \
	done

endif
