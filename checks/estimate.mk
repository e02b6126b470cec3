# Power estimate of a layout after the clock tree, from a netlist run of the workload over the frames

BUILD ?= build
LAYOUT ?= $(BUILD)/layout
OPENROAD ?= openroad
VERILATOR ?= verilator
YOSYS ?= yosys
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

ESTIMATE_STAGE ?= 4_3_cts_repair
ESTIMATE_NETLIST ?= $(LAYOUT)/$(ESTIMATE_STAGE).v
ESTIMATE_DEF ?= $(LAYOUT)/$(ESTIMATE_STAGE).def
ESTIMATE_SOURCE ?= .
ESTIMATE_SDC ?= $(ESTIMATE_SOURCE)/constraints/func.sdc
ESTIMATE_OUT ?= $(LAYOUT)/estimate
ESTIMATE_PARASITICS ?= placement
ESTIMATE_FROM_NS ?= 17000
ESTIMATE_SEED ?= 1
ESTIMATE_THREADS := 4

ESTIMATE_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ESTIMATE_BENCH = $(ESTIMATE_SOURCE)/tb/alwar_scc_tb.sv
ESTIMATE_MODELS = $(ESTIMATE_SOURCE)/$(SRAM_MODEL) $(ESTIMATE_SOURCE)/tests/gate/sg13g2_slgcp_1.v
ESTIMATE_VECTORS ?= $(ESTIMATE_SOURCE)/tests/cases/workload.vec
ESTIMATE_DUMP := tests/power/frames_dump.sv
ESTIMATE_COPY = $(ESTIMATE_OUT)/layout
ESTIMATE_CELLS = $(ESTIMATE_OUT)/cells/liberty_cells.v
ESTIMATE_SIM = $(ESTIMATE_OUT)/obj/Valwar_scc_tb
ESTIMATE_SAIF = $(ESTIMATE_OUT)/frames.saif
ESTIMATE_TIMES = $(ESTIMATE_OUT)/times.txt

# Seconds of one step, appended to the step list
define estimate_timed
	@start=$$(date +%s.%N); $(2); status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.0f\", $$(date +%s.%N) - $$start }"); \
	echo "$(1) $$seconds s" >> $(ESTIMATE_TIMES); echo "$(1): $$seconds s, exit $$status"; exit $$status
endef

# Power of a SAIF with the run log that gives its window, into a folder
ESTIMATE_POWER = ESTIMATE_DEF=$(ESTIMATE_COPY).def ESTIMATE_NAME=$(ESTIMATE_DEF) ESTIMATE_SAIF=$(1) \
  ESTIMATE_RUN_LOG=$(2) ESTIMATE_FROM_NS=$(3) ESTIMATE_WORK=$(4) ESTIMATE_REPORT=$(4)/estimate.txt ESTIMATE_SDC=$(ESTIMATE_SDC) \
  ESTIMATE_PARASITICS=$(ESTIMATE_PARASITICS) ESTIMATE_TIMES=$(ESTIMATE_TIMES) \
  $(OPENROAD) -threads $(ESTIMATE_THREADS) -no_splash -exit checks/power_estimate.tcl

.PHONY: power-estimate power-estimate-activity power-estimate-fails

power-estimate-activity: $(ESTIMATE_SAIF)

# Snapshot of the layout
# The layout may be rebuilt while an estimate runs, so the netlist run and
# the power read one copy of the netlist and the DEF, taken together.
$(ESTIMATE_COPY).v: $(ESTIMATE_NETLIST) $(ESTIMATE_DEF)
	@mkdir -p $(@D)
	cp $(ESTIMATE_DEF) $(ESTIMATE_COPY).def
	cp $(ESTIMATE_NETLIST) $@

# Cells from Liberty
# The kit's cell models drive their flops from delayed inputs that only
# their specify blocks set, which Verilator ignores, so the cells come from
# the Liberty functions instead, as for the scan run in Verilator.
$(ESTIMATE_CELLS): $(ESTIMATE_LIBERTY)
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/yosys.log 2>&1 \
	  || { cat $(@D)/yosys.log; exit 1; }

# Netlist run of the workload
# Synthesis names most cells and nets with a leading underscore, which the
# simulator leaves out of its dumps unless told otherwise.
$(ESTIMATE_SIM): $(ESTIMATE_COPY).v $(ESTIMATE_BENCH) $(ESTIMATE_MODELS) $(ESTIMATE_DUMP) $(ESTIMATE_CELLS)
	@mkdir -p $(ESTIMATE_OUT)
	rm -rf $(ESTIMATE_OUT)/obj $(ESTIMATE_TIMES)
	$(call estimate_timed,compile,$(VERILATOR) --binary --timing --trace-saif --trace-underscore \
	  -Wno-fatal -Wno-lint -Wno-style -j $(ESTIMATE_THREADS) --x-initial unique --x-assign unique --top-module alwar_scc_tb \
	  -Mdir $(ESTIMATE_OUT)/obj $(ESTIMATE_BENCH) $(ESTIMATE_DUMP) $(ESTIMATE_MODELS) $(ESTIMATE_COPY).v \
	  $(ESTIMATE_CELLS) > $(ESTIMATE_OUT)/build.log 2>&1 || { tail -20 $(ESTIMATE_OUT)/build.log; false; })

# The bench passes on exit status 0 and a last verdict BENCH PASS
$(ESTIMATE_SAIF): $(ESTIMATE_SIM) $(ESTIMATE_VECTORS)
	rm -f $@
	@sed -i '/^run /d' $(ESTIMATE_TIMES)
	$(call estimate_timed,run,$(ESTIMATE_SIM) +test=workload +vec=$(ESTIMATE_VECTORS) +frames_saif=$@.new \
	  +frames_from_ns=$(ESTIMATE_FROM_NS) +verilator+seed+$(ESTIMATE_SEED) +verilator+rand+reset+2 \
	  > $(ESTIMATE_OUT)/run.log 2>&1 || { grep -E '^FAIL|BENCH|rror' $(ESTIMATE_OUT)/run.log | head -20; false; })
	@verdict=$$(grep -x -E 'BENCH (PASS|FAIL)' $(ESTIMATE_OUT)/run.log | tail -1); \
	  if [ "$$verdict" != "BENCH PASS" ]; then \
	    grep -E '^FAIL|rror' $(ESTIMATE_OUT)/run.log | head -20; \
	    echo "power estimate: the netlist run ends in $${verdict:-no verdict}"; exit 1; \
	  fi
	@grep '^frames_dump:' $(ESTIMATE_OUT)/run.log
	mv $@.new $@

power-estimate: $(ESTIMATE_SAIF)
	@$(call ESTIMATE_POWER,$(ESTIMATE_SAIF),$(ESTIMATE_OUT)/run.log,$(ESTIMATE_FROM_NS),$(ESTIMATE_OUT)) \
	  > $(ESTIMATE_OUT)/power.log 2>&1; status=$$?; \
	  if [ $$status = 0 ]; then cat $(ESTIMATE_OUT)/estimate.txt; else grep -E '^FAIL|rror' $(ESTIMATE_OUT)/power.log; fi; \
	  exit $$status

# Bad inputs: the SAIF with its design scope renamed, an empty SAIF, the
# window asked to open a microsecond before the dump did, and a run log that
# claims the dump covered the whole run. Each case names a phrase that its
# failure must print.
ESTIMATE_BAD := $(ESTIMATE_OUT)/bad
ESTIMATE_DAMAGE := renamed:annotated.*pins empty:no.DURATION.or.no.nets early:the.dump.opened.at whole:clk.toggles

power-estimate-fails: $(ESTIMATE_SAIF)
	@rm -rf $(ESTIMATE_BAD)
	@for bad in renamed empty early whole; do \
	  mkdir -p $(ESTIMATE_BAD)/$$bad && cp $(ESTIMATE_OUT)/run.log $(ESTIMATE_BAD)/$$bad/run.log || exit 1; \
	  ln -s $(abspath $(ESTIMATE_SAIF)) $(ESTIMATE_BAD)/$$bad/frames.saif || exit 1; \
	done
	rm $(ESTIMATE_BAD)/renamed/frames.saif $(ESTIMATE_BAD)/empty/frames.saif
	sed 's/^\( *(INSTANCE \)dut$$/\1dut_renamed/' $(ESTIMATE_SAIF) > $(ESTIMATE_BAD)/renamed/frames.saif
	: > $(ESTIMATE_BAD)/empty/frames.saif
	sed 's/^\(frames_dump: window \)[0-9.]*/\10.000/' $(ESTIMATE_OUT)/run.log > $(ESTIMATE_BAD)/whole/run.log
	@for bad in renamed whole; do \
	  if cmp -s $(ESTIMATE_OUT)/run.log $(ESTIMATE_BAD)/$$bad/run.log && cmp -s $(ESTIMATE_SAIF) $(ESTIMATE_BAD)/$$bad/frames.saif; then \
	    echo "the $$bad damage changed nothing"; exit 1; \
	  fi; \
	done
	@for case in $(ESTIMATE_DAMAGE); do \
	  bad=$${case%%:*}; phrase=$${case#*:}; from=$(ESTIMATE_FROM_NS); \
	  [ $$bad = early ] && from=$$(( $(ESTIMATE_FROM_NS) - 1000 )); \
	  [ $$bad = whole ] && from=0; \
	  if $(call ESTIMATE_POWER,$(ESTIMATE_BAD)/$$bad/frames.saif,$(ESTIMATE_BAD)/$$bad/run.log,$$from,$(ESTIMATE_BAD)/$$bad) \
	      > $(ESTIMATE_BAD)/$$bad.log 2>&1; then \
	    echo "the power estimate passed the $$bad case"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL.*$$phrase" $(ESTIMATE_BAD)/$$bad.log; then \
	    echo "the $$bad case failed for another reason:"; grep '^FAIL\|rror' $(ESTIMATE_BAD)/$$bad.log | tail -3; exit 1; \
	  fi; \
	  echo "$$bad: $$(grep '^FAIL' $(ESTIMATE_BAD)/$$bad.log)"; \
	done
