# ALWAR-SCC-SP 1.0: the single-port SRAM model against the kit's, the locked
# bench on a copy whose write-back meets a read, the IDCODE of the new part,
# and the gate-level benches on the derivative's netlists
# Takes the derivative's folders, copy and recursive make from
# tools/release_sp.mk, and defines no rule for a target that the others
# define.

SP_FUNCTION := $(SP)/function
SP_KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SP_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SP_JOBS ?= 2
SP_CLK_NS = $$(python3 -c "import json; print('%.4f' % [c['period_ns'] for c in json.load(open('$(SP)/design.json'))['clocks'] if c['port'] == 'clk'][0])")

.PHONY: sp-model-check sp-collision sp-idcode sp-gate sp-gate-synth

ifneq ($(LAYOUT),$(SP_LAYOUT))

# The model against the kit's
# tests/sp's bench drives both models with the same random reads, writes,
# masks and BIST_EN changes, and compares A_DOUT each cycle wherever the
# kit's model gives a known value. The kit's model comes by path from the
# kit, and ours is compiled under another name beside it. The intact model
# must pass. Copies with the bit mask ignored, with the BIST pins never
# selected, with a plain write shown on A_DOUT, and a fault on the bench's
# one channel must fail on A_DOUT; a copy whose read-and-write check leaves
# out MEN, and the intact model under a read and a write, an enable next to
# a BIST_EN change or a low A_DLY, must fail on the model's own message.
SP_MODEL_CHECK := $(SP_FUNCTION)/model_check
SP_COSIM_SEED ?= 1
SP_COSIM = $(POPPY) sim -DFUNCTIONAL --threads 1 --build-threads 1 --seed $(SP_COSIM_SEED) --top sram_1p_cosim_tb \
  tests/sp/sram_1p_cosim_tb.sv $(SP_KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SP_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v +seed=$(SP_COSIM_SEED)

# Name | model copy | plusargs | outcome | message
SP_MODEL_CASES := \
  "intact|intact|+sram_fault=3|pass|" \
  "mask_ignored|mask_ignored||mismatch|A_DOUT differs after" \
  "bist_unselected|bist_unselected||mismatch|A_DOUT differs after" \
  "write_on_dout|write_on_dout||mismatch|A_DOUT differs after" \
  "stuck_bit|intact|+sram_fault=0|mismatch|bits that differed 00000400" \
  "unqualified|unqualified||rule|MEN high with a read and a write in one cycle" \
  "read_write|intact|+violate=read_write|rule|MEN high with a read and a write in one cycle" \
  "quiet|intact|+violate=quiet|rule|memory enable high in the cycle before or after a BIST_EN change" \
  "dly|intact|+violate=dly|rule|access with A_DLY 0, it must be tied to 1"

sp-model-check: $(SP)/design.json
	@for file in $(SP_SRAM_MODEL) tests/sp/sram_1p_cosim_tb.sv $(SP_KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	    $(SP_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do \
	  [ -s $$file ] || { echo "model check: no $$file"; exit 1; }; \
	done
	rm -rf $(SP_MODEL_CHECK)
	mkdir -p $(SP_MODEL_CHECK)
	sed 's/^module RM_IHPSG13_1P_256x32_c2_bm_bist (/module sram_1p_model (/' $(SP_SRAM_MODEL) > $(SP_MODEL_CHECK)/intact.sv
	sed 's/(memory\[address\] & ~mask) | (data & mask)/data/' $(SP_MODEL_CHECK)/intact.sv > $(SP_MODEL_CHECK)/mask_ignored.sv
	sed 's/A_BIST_EN ? A_BIST_\([A-Z]*\) : A_\1/A_\1/' $(SP_MODEL_CHECK)/intact.sv > $(SP_MODEL_CHECK)/bist_unselected.sv
	sed 's/^\( *\)if (read === 1.b1)$$/\1if (1)/' $(SP_MODEL_CHECK)/intact.sv > $(SP_MODEL_CHECK)/write_on_dout.sv
	sed "s/if (read === 1'b1 && write === 1'b1)/if (A_REN === 1'b1 \&\& A_WEN === 1'b1)/" \
	  $(SP_MODEL_CHECK)/intact.sv > $(SP_MODEL_CHECK)/unqualified.sv
	@if cmp -s $(SP_SRAM_MODEL) $(SP_MODEL_CHECK)/intact.sv; then echo "model check: the model was not renamed"; exit 1; fi
	@for copy in mask_ignored bist_unselected write_on_dout unqualified; do \
	  if cmp -s $(SP_MODEL_CHECK)/intact.sv $(SP_MODEL_CHECK)/$$copy.sv; then \
	    echo "model check: the $$copy damage changed nothing"; exit 1; fi; \
	done
	@for entry in $(SP_MODEL_CASES); do \
	  IFS='|' read -r name copy args outcome message <<< "$$entry"; \
	  log=$(SP_MODEL_CHECK)/$$name.log; \
	  $(SP_COSIM) $(SP_MODEL_CHECK)/$$copy.sv $$args > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -x -E 'PASS|FAIL' $$log | tail -1); \
	  errors=$$(grep -c '^ERROR' $$log); \
	  case $$outcome in \
	    pass) \
	      [ $$status -eq 0 ] && [ "$$verdict" = PASS ] && [ $$errors -eq 0 ] \
	        || { echo "model check $$name: $${verdict:-no verdict}, simulator exit $$status, $$errors errors"; \
	             grep -E '^cosim: cycle|^ERROR|rror' $$log | head -10; exit 1; }; \
	      grep '^cosim: ' $$log | sed "s/^/model check $$name: /";; \
	    mismatch) \
	      [ "$$verdict" = FAIL ] && grep -q -F "$$message" $$log \
	        || { echo "model check $$name: $${verdict:-no verdict}, expected FAIL on: $$message"; exit 1; }; \
	      echo "model check $$name: FAIL, as it must: $$(grep -m1 -F "$$message" $$log)";; \
	    rule) \
	      [ $$status -ne 0 ] && [ "$$verdict" = PASS ] && grep -q -F "$$message" $$log \
	        || { echo "model check $$name: $${verdict:-no verdict}, simulator exit $$status, expected the model's error: $$message"; \
	             grep -E '^cosim: cycle|^ERROR' $$log | head -5; exit 1; }; \
	      echo "model check $$name: simulator exit $$status, as it must: $$(grep -m1 -F "$$message" $$log | sed 's/^ERROR: [^ ]* //')";; \
	    *) echo "model check $$name: outcome $$outcome not understood"; exit 1;; \
	  esac; \
	done
	@grep -q -F 'g_channel[0].u_model: data bit 10 stuck at 1' $(SP_MODEL_CHECK)/stuck_bit.log \
	  || { echo "model check stuck_bit: the fault did not name the bench's channel"; exit 1; }

# Locked bench builds and their checks
# The C++ is compiled without optimization: the runs take seconds, and the
# build a third of the time.
sp_rtl_files = $$(python3 -c "import json, os; print(' '.join(os.path.join('$(1)', f) for f in json.load(open('$(1)/design.json'))['files']))")
sp_bench_files = $$(python3 -c "import json, os; print(' '.join(os.path.join('$(1)', f) for f in json.load(open('$(1)/design.json'))['bench']['files']))")

define sp_verilate
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SP_JOBS) --top-module alwar_scc_tb \
	  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(2)/obj \
	  -v $(SP_KIT_CELLS)/sg13g2_udp.v -v $(SP_KIT_CELLS)/sg13g2_stdcell.v $(1)/tests/gate/sg13g2_slgcp_1.v \
	  $(call sp_rtl_files,$(1)) $(1)/tb/sram_1p_256x32_model.sv $(call sp_bench_files,$(1)) \
	  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# Every run listed in a folder's runs.txt ends in BENCH PASS with exit 0,
# its header at design.json's clk period, and no failure or error line; the
# collision's log must fail it
define sp_bench_pass_check
	period=$(SP_CLK_NS); for run in $$(cat $(1)/runs.txt); do \
	  log=$(1)/$$run.log; \
	  [ -s $$log ] || { echo "locked run $$run: no log $$log"; exit 1; }; \
	  grep -q "^test $$run, clk period $$period ns," $$log \
	    || { echo "locked run $$run: $$log is not a run at $$period ns"; exit 1; }; \
	  verdict=$$(grep -x -E 'BENCH (PASS|FAIL)' $$log | tail -1); \
	  [ "$$verdict" = "BENCH PASS" ] || { echo "locked run $$run: ends in $${verdict:-no verdict}"; exit 1; }; \
	  [ "$$(cat $(1)/$$run.status 2>/dev/null)" = 0 ] \
	    || { echo "locked run $$run: simulator exit $$(cat $(1)/$$run.status 2>/dev/null)"; exit 1; }; \
	  others=$$(grep -E '^FAIL|BENCH FAIL|%Error|%Fatal|^ERROR' $$log | head -3); \
	  [ -z "$$others" ] || { echo "locked run $$run:"; echo "$$others" | sed 's/^/  failure line: /'; exit 1; }; \
	  echo "locked run $$run at $$period ns: BENCH PASS"; \
	done
endef

# A write-back on a read cycle
# The copy moves the lanes' write-back request 12 edges later, T + 20
# instead of T + 8, so each SRAM write lands at edge s + 27, where the next
# frame reads the same slot of the same macro. We edit the one constant with
# sed, where a patch would carry context lines that the derivative's RTL
# may move. The workload run goes on past the errors to its verdict, which
# must be BENCH FAIL, with the model's read-and-write message on every
# channel's macro; the pass check must refuse the log, and a copy of the log
# without the model's lines must fail this check.
SP_COLLISION := $(SP_FUNCTION)/collision
SP_COLLISION_TEST := workload
SP_COLLISION_MESSAGE := u_sram: MEN high with a read and a write in one cycle

define sp_collision_check
	log=$(1)/$(SP_COLLISION_TEST).log; \
	[ -s $$log ] || { echo "collision: no log $$log"; exit 1; }; \
	verdict=$$(grep -x -E 'BENCH (PASS|FAIL)' $$log | tail -1); \
	[ "$$verdict" = "BENCH FAIL" ] || { echo "collision: the run ends in $${verdict:-no verdict}, expected BENCH FAIL"; exit 1; }; \
	flagged=$$(grep -F '$(SP_COLLISION_MESSAGE)' $$log | grep 'sram_1p_256x32_model\.sv:[0-9]*:' \
	  | sed -n 's/.*g_channel\[\([0-9]*\)\]\.u_weight_memory\.u_sram:.*/\1/p' | sort -n | uniq -c); \
	macros=$$(echo "$$flagged" | grep -c '[0-9]'); \
	[ "$$macros" = 12 ] || { echo "collision: the model's read-and-write message names $$macros macros, expected 12"; exit 1; }; \
	echo "collision: BENCH FAIL, with the model's read-and-write message $$(echo "$$flagged" | awk '{ n += $$1 } END { print n }') times on 12 macros"
endef

sp-collision: $(SP)/design.json
	rm -rf $(SP_COLLISION)
	mkdir -p $(SP_COLLISION)
	cp -r $(SP_SRC) $(SP_COLLISION)/src
	sed -i 's/^\(  localparam int WRITE_STAGE = \)T + 8;$$/\1T + 20;/' $(SP_COLLISION)/src/rtl/lms_lane.sv
	@if cmp -s $(SP_SRC)/rtl/lms_lane.sv $(SP_COLLISION)/src/rtl/lms_lane.sv; then \
	  echo "collision: the write-back stage was not moved"; exit 1; fi
	$(call sp_verilate,$(SP_COLLISION)/src,$(SP_COLLISION))
	@args=$$(python3 -c "import json; print([r for r in json.load(open('$(SP)/design.json'))['bench']['plusargs'] if r.split()[0] == '+test=$(SP_COLLISION_TEST)'][0])") \
	  || { echo "collision: design.json has no run $(SP_COLLISION_TEST)"; exit 1; }; \
	  $(SP_COLLISION)/obj/Valwar_scc_tb +verilator+seed+1 +verilator+error+limit+10000000 $$args \
	    +period_ns=$(SP_CLK_NS) > $(SP_COLLISION)/$(SP_COLLISION_TEST).log 2>&1; \
	  echo $$? > $(SP_COLLISION)/$(SP_COLLISION_TEST).status
	@echo $(SP_COLLISION_TEST) > $(SP_COLLISION)/runs.txt
	@$(call sp_collision_check,$(SP_COLLISION))
	@grep -m1 -F '$(SP_COLLISION_MESSAGE)' $(SP_COLLISION)/$(SP_COLLISION_TEST).log
	@grep -m1 -E '^FAIL ' $(SP_COLLISION)/$(SP_COLLISION_TEST).log || true
	@if ( $(call sp_bench_pass_check,$(SP_COLLISION)) ) > $(SP_COLLISION)/pass_check.log 2>&1; then \
	  echo "the locked-run check passed the collision's log"; exit 1; fi
	@echo "the locked-run check refuses the collision's log: $$(tail -1 $(SP_COLLISION)/pass_check.log)"
	@rm -rf $(SP_COLLISION)/unflagged
	@mkdir -p $(SP_COLLISION)/unflagged
	@grep -v -F '$(SP_COLLISION_MESSAGE)' $(SP_COLLISION)/$(SP_COLLISION_TEST).log > $(SP_COLLISION)/unflagged/$(SP_COLLISION_TEST).log
	@if ( $(call sp_collision_check,$(SP_COLLISION)/unflagged) ) > $(SP_COLLISION)/unflagged/check.log 2>&1; then \
	  echo "the collision check passed a log without the model's message"; exit 1; fi
	@echo "the log without the model's message fails: $$(tail -1 $(SP_COLLISION)/unflagged/check.log)"

# IDCODE of the new part
# The trst_n run of the four-state reset bench reads the IDCODE through the
# TAP: the derivative's synthesized netlist must pass it, and release
# 1.3.1's RTL, which reads 0x5A5C0001, must fail it on the IDCODE alone.
SP_IDCODE := $(SP_FUNCTION)/idcode
SP_IDCODE_OLD = $(POPPY) sim -I$(SP_SRC)/tests/gate -nospecify --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) \
  --seed $(GATE_SEED) --top reset_x_tb $(SP_SRC)/tests/gate/reset_x_tb.sv $(R131_SRC)/tb/sram_2p_256x32_model.sv \
  $(call sp_rtl_files,$(R131_SRC)) $(GATE_KIT_MODELS) +resets=trst_n

sp-idcode: sp-synth
	@$(SP_SUBMAKE) gate-reset-x GATE_RESET_ORDERS=trst_n GATE_NETLIST=$(SP)/synth/alwar_scc.v GATE_DIR=$(SP_IDCODE)
	-$(SP_IDCODE_OLD) > $(SP_IDCODE)/release_1v3v1.log 2>&1
	@verdict=$$(grep -x -E 'PASS|FAIL' $(SP_IDCODE)/release_1v3v1.log | tail -1); \
	  [ "$$verdict" = FAIL ] || { echo "release 1.3.1's RTL ends the trst_n run in $${verdict:-no verdict}"; exit 1; }
	@failed=$$(grep -E '^reset_x: at [0-9.]+ ns: ' $(SP_IDCODE)/release_1v3v1.log); \
	  [ "$$failed" != "" ] && ! echo "$$failed" | grep -v -q 'IDCODE read 5a5c0001, expected 1a5c1001' \
	  || { echo "release 1.3.1's RTL fails the trst_n run, but not on the IDCODE alone:"; echo "$$failed"; exit 1; }
	@echo "release 1.3.1's RTL fails the IDCODE check, as it must: $$(grep -m1 'IDCODE read' $(SP_IDCODE)/release_1v3v1.log)"

# Gate-level benches on the derivative's netlists
# Scan, resets from an unknown start and BIST with its faults on the placed
# netlist, the first with stitched chains (the own checks run them again on
# the routed one); resets and BIST alone on the synthesized netlist, which
# has no chains yet. Scan shift loads random read and write enables into the
# wrappers while test_mode holds MEN low, so a copy of the model whose
# read-and-write check leaves out MEN must fail the scan run on its message.
SP_GATE_NETLIST ?= $(SP_LAYOUT)/3_4_place_detail.v
SP_GATE_CHAIN_REPORT ?= $(SP_LAYOUT)/reports/3_2_scan_chains.rpt
SP_GATE_RUNS ?= gate-scan gate-scan-broken-caught gate-reset-x gate-bist
SP_GATE_DIR := $(SP)/gate_placed
SP_GATE_UNQUALIFIED := $(SP_GATE_DIR)/unqualified

sp-gate: $(SP)/design.json
	@$(SP_SUBMAKE) $(SP_GATE_RUNS) GATE_NETLIST=$(SP_GATE_NETLIST) GATE_CHAIN_REPORT=$(SP_GATE_CHAIN_REPORT) \
	  GATE_DIR=$(SP_GATE_DIR)
ifneq ($(filter gate-scan,$(SP_GATE_RUNS)),)
	rm -rf $(SP_GATE_UNQUALIFIED)
	mkdir -p $(SP_GATE_UNQUALIFIED)
	sed "s/if (read === 1'b1 && write === 1'b1)/if (A_REN === 1'b1 \&\& A_WEN === 1'b1)/" \
	  $(SP_SRAM_MODEL) > $(SP_GATE_UNQUALIFIED)/model.sv
	@if cmp -s $(SP_SRAM_MODEL) $(SP_GATE_UNQUALIFIED)/model.sv; then echo "sp-gate: the unqualified copy changed nothing"; exit 1; fi
	@if $(SP_SUBMAKE) gate-scan GATE_NETLIST=$(SP_GATE_NETLIST) GATE_CHAIN_REPORT=$(SP_GATE_CHAIN_REPORT) \
	    GATE_DIR=$(SP_GATE_UNQUALIFIED) SRAM_MODEL=$(SP_GATE_UNQUALIFIED)/model.sv > $(SP_GATE_UNQUALIFIED)/make.log 2>&1; then \
	  echo "sp-gate: the scan run passed a model whose read-and-write check leaves out MEN"; exit 1; fi
	@flagged=$$(grep -c 'u_sram: MEN high with a read and a write in one cycle' $(SP_GATE_UNQUALIFIED)/scan/scan.log); \
	  [ "$$flagged" -gt 0 ] || { echo "sp-gate: the unqualified copy failed the scan run, but not on its read-and-write message"; \
	    tail -5 $(SP_GATE_UNQUALIFIED)/make.log; exit 1; }; \
	  echo "sp-gate: the model without MEN in its read-and-write check fails the scan run $$flagged times, as it must"
endif

sp-gate-synth: sp-synth
	@$(SP_SUBMAKE) gate-reset-x gate-bist GATE_NETLIST=$(SP)/synth/alwar_scc.v GATE_DIR=$(SP)/gate_synth

endif
