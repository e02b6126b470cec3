# Phase sample after the loop step, in release 1.4 and ALWAR-SCC-SP 1.0
# Both copies take these patches last: the sequencer samples slot k in
# cycle G + 12 + T + k, and the model, the vectors and the bench follow.
SAMPLE_BENCH_PATCHES := eco/sample/cases.patch eco/sample/bench.patch
SAMPLE_PATCHES := eco/sample/rtl.patch eco/sample/model.patch $(SAMPLE_BENCH_PATCHES)

# The tone_move run on the old sample schedule
# Each copy is the delivered one with the RTL patch taken back out, so the
# model, the vectors and the bench stay mended. The run must fail, and its
# first miss must be frame n + 2's output, which the vector file's header
# names.
SAMPLE_OLD := $(BUILD)/sample_old
SAMPLE_OLD_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: sample-bench-fails

define sample_verilate
	cd $(1)/src && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module alwar_scc_tb \
	  --x-initial unique --x-assign unique -Mdir $(abspath $(1))/obj \
	  -v $(SAMPLE_OLD_CELLS)/sg13g2_udp.v -v $(SAMPLE_OLD_CELLS)/sg13g2_stdcell.v tests/gate/sg13g2_slgcp_1.v \
	  $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  $(2) tb/alwar_scc_tb.sv > $(abspath $(1))/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

define sample_old_fails
	period=$(2); cd $(SAMPLE_OLD)/$(1)/src && $(abspath $(SAMPLE_OLD))/$(1)/obj/Valwar_scc_tb +verilator+seed+1 \
	  +test=tone_move +period_ns=$$period > $(abspath $(SAMPLE_OLD))/$(1)/tone_move.log 2>&1 || true
	@log=$(SAMPLE_OLD)/$(1)/tone_move.log; \
	  verdict=$$(grep -x -E 'BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ "$$verdict" != "BENCH FAIL" ]; then echo "tone_move on the old sample schedule ($(1)): $${verdict:-no verdict}, not a failure"; exit 1; fi; \
	  wanted=$$(sed -n -E 's/^# frame n \+ 2 at [0-9]+ .*its output at ([0-9]+)$$/\1/p' $(SAMPLE_OLD)/$(1)/src/tests/cases/tone_move.vec); \
	  first=$$(grep -m1 -E '^FAIL tone_move: edge [0-9]+:' $$log | sed -E 's/^FAIL tone_move: edge ([0-9]+):.*/\1/'); \
	  if [ -z "$$wanted" ] || [ "$$first" != "$$wanted" ]; then \
	    echo "tone_move on the old sample schedule ($(1)): first miss at edge $${first:-none}, not at frame n + 2's output $${wanted:-(not in the header)}"; exit 1; fi; \
	  echo "tone_move on the old sample schedule ($(1)): BENCH FAIL, as it must, first miss at edge $$first ($$(grep -m1 'checks failed in test' $$log))"
endef

sample-bench-fails: $(BUILD)/1.4/design.json $(BUILD)/sp/design.json
	rm -rf $(SAMPLE_OLD)
	mkdir -p $(SAMPLE_OLD)/1v4 $(SAMPLE_OLD)/sp
	cp -r $(R14_SRC) $(SAMPLE_OLD)/1v4/src
	cp -r $(SP_SRC) $(SAMPLE_OLD)/sp/src
	patch -R -p1 -s -d $(SAMPLE_OLD)/1v4/src --no-backup-if-mismatch < eco/sample/rtl.patch
	patch -R -p1 -s -d $(SAMPLE_OLD)/sp/src --no-backup-if-mismatch < eco/sample/rtl.patch
	cd $(SAMPLE_OLD)/1v4/src && python3 model/make_cases.py --check
	cd $(SAMPLE_OLD)/sp/src && python3 model/make_cases.py --check
	$(call sample_verilate,$(SAMPLE_OLD)/1v4,tb/sram_2p_256x32_model.sv)
	$(call sample_verilate,$(SAMPLE_OLD)/sp,tb/sram_1p_256x32_model.sv)
	$(call sample_old_fails,1v4,$(R14_CLK_NS))
	$(call sample_old_fails,sp,$(SP_CLK_NS))

# The same with LANES = 3
# Release 1.4's copy, with and without the RTL patch, under a bench copy
# set to three lanes (the locked bench builds two) and vectors that the
# model makes for three. tone_move moves the tone from slot 5 to slot 0;
# tonemap and workload must still pass on the mended RTL. Not in CI, for
# its two further builds.
SAMPLE_LANES3 := $(BUILD)/sample_lanes3

.PHONY: sample-lanes3

define sample_lanes3_copy
	cp -r $(R14_SRC) $(SAMPLE_LANES3)/$(1)/src
	sed -i -e 's/^  localparam int LANES = 2;$$/  localparam int LANES = 3;/' \
	  -e 's/^  alwar_scc dut ($$/  alwar_scc #(.LANES(LANES)) dut (/' $(SAMPLE_LANES3)/$(1)/src/tb/alwar_scc_tb.sv
	@grep -q '^  alwar_scc #(.LANES(LANES)) dut ($$' $(SAMPLE_LANES3)/$(1)/src/tb/alwar_scc_tb.sv \
	  && grep -q '^  localparam int LANES = 3;$$' $(SAMPLE_LANES3)/$(1)/src/tb/alwar_scc_tb.sv \
	  || { echo "lanes 3: the bench copy of $(1) was not set to three lanes"; exit 1; }
endef

define sample_lanes3_run
	period=$(R14_CLK_NS); cd $(SAMPLE_LANES3)/$(1)/src && $(abspath $(SAMPLE_LANES3))/$(1)/obj/Valwar_scc_tb \
	  +verilator+seed+1 +test=$(2) +vec=$(abspath $(SAMPLE_LANES3))/$(1)/cases/$(2).vec +period_ns=$$period \
	  > $(abspath $(SAMPLE_LANES3))/$(1)/$(2).log 2>&1 || true
	@verdict=$$(grep -x -E 'BENCH (PASS|FAIL)' $(SAMPLE_LANES3)/$(1)/$(2).log | tail -1); \
	  if [ "$$verdict" != "$(3)" ]; then echo "lanes 3, $(1), $(2): $${verdict:-no verdict}, expected $(3)"; exit 1; fi; \
	  echo "lanes 3, $(1), $(2): $$verdict $$(grep -m1 '^FAIL' $(SAMPLE_LANES3)/$(1)/$(2).log | cut -c1-120)"
endef

sample-lanes3: $(BUILD)/1.4/design.json
	rm -rf $(SAMPLE_LANES3)
	mkdir -p $(SAMPLE_LANES3)/new $(SAMPLE_LANES3)/old
	$(call sample_lanes3_copy,new)
	$(call sample_lanes3_copy,old)
	patch -R -p1 -s -d $(SAMPLE_LANES3)/old/src --no-backup-if-mismatch < eco/sample/rtl.patch
	cd $(SAMPLE_LANES3)/new/src && python3 model/make_cases.py --lanes 3 --out $(abspath $(SAMPLE_LANES3))/new/cases \
	  > $(abspath $(SAMPLE_LANES3))/new/cases.log
	cp -r $(SAMPLE_LANES3)/new/cases $(SAMPLE_LANES3)/old/cases
	$(call sample_verilate,$(SAMPLE_LANES3)/new,tb/sram_2p_256x32_model.sv)
	$(call sample_verilate,$(SAMPLE_LANES3)/old,tb/sram_2p_256x32_model.sv)
	$(call sample_lanes3_run,new,tone_move,BENCH PASS)
	$(call sample_lanes3_run,new,tonemap,BENCH PASS)
	$(call sample_lanes3_run,new,workload,BENCH PASS)
	$(call sample_lanes3_run,old,tone_move,BENCH FAIL)
	@first=$$(grep -m1 -E '^FAIL tone_move: edge [0-9]+:' $(SAMPLE_LANES3)/old/tone_move.log | sed -E 's/^FAIL tone_move: edge ([0-9]+):.*/\1/'); \
	  wanted=$$(sed -n -E 's/^# frame n \+ 2 at [0-9]+ .*its output at ([0-9]+)$$/\1/p' $(SAMPLE_LANES3)/old/cases/tone_move.vec); \
	  [ -n "$$wanted" ] && [ "$$first" = "$$wanted" ] \
	    || { echo "lanes 3: the old schedule's first miss is at edge $${first:-none}, not at frame n + 2's output $${wanted:-(not in the header)}"; exit 1; }; \
	  echo "lanes 3: the old schedule first misses frame n + 2's output at edge $$first"
