# Weight SRAM energy by the joint state of the macro pins, from an RTL run of the workload

VERILATOR ?= verilator

SRAM_ENERGY_SRC ?= $(R131_SRC)
SRAM_ENERGY_SIGNOFF ?=
SRAM_ENERGY_NAME ?= $(notdir $(abspath $(SRAM_ENERGY_SRC)/..))
SRAM_ENERGY_OUT ?= $(BUILD)/sram_energy/$(SRAM_ENERGY_NAME)
SRAM_ENERGY_FROM_NS ?= 17000
SRAM_ENERGY_CORNER ?= fast_1p32V_m55C
SRAM_ENERGY_SEED ?= 1
SRAM_ENERGY_THREADS := 4

SRAM_ENERGY_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_ENERGY_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Sources of the copy
# The copy's own design file names its sources from the copy's root. The
# macro is the one master that the RTL instantiates, and its model the bench
# file that defines it.
SRAM_ENERGY_FILES = $(shell python3 -c "import json, os, sys; design = json.load(open(os.path.join(sys.argv[1], 'design.json'))); \
  print(' '.join(os.path.join(sys.argv[1], path) for path in design['files'] + design['bench']['files']))" $(SRAM_ENERGY_SRC))
SRAM_ENERGY_INSTANCES = $(shell grep -h -o -E '^ *RM_IHPSG13_[0-9A-Za-z_]+ +[A-Za-z_][0-9A-Za-z_]*' $(SRAM_ENERGY_SRC)/rtl/*.sv)
SRAM_ENERGY_MASTER = $(sort $(filter RM_IHPSG13_%,$(SRAM_ENERGY_INSTANCES)))
SRAM_ENERGY_INSTANCE = $(sort $(filter-out RM_IHPSG13_%,$(SRAM_ENERGY_INSTANCES)))
SRAM_ENERGY_MODEL = $(shell grep -l -E '^module +$(SRAM_ENERGY_MASTER)\b' $(SRAM_ENERGY_SRC)/tb/*.sv)
SRAM_ENERGY_LIBERTY = $(SRAM_ENERGY_LIBS)/$(SRAM_ENERGY_MASTER)_$(SRAM_ENERGY_CORNER).lib

SRAM_ENERGY_DUMP := tests/power/frames_dump.sv
SRAM_ENERGY_CONFIG = $(SRAM_ENERGY_OUT)/trace.vlt
SRAM_ENERGY_SIM = $(SRAM_ENERGY_OUT)/obj/Valwar_scc_tb
SRAM_ENERGY_VCD = $(SRAM_ENERGY_OUT)/frames.vcd
SRAM_ENERGY_LOG = $(SRAM_ENERGY_OUT)/run.log

SRAM_ENERGY = python3 checks/sram_energy.py --liberty $(1) --cell $(SRAM_ENERGY_MASTER) --vcd $(2) --run-log $(3) \
  --from-ns $(SRAM_ENERGY_FROM_NS) $(if $(SRAM_ENERGY_SIGNOFF),--signoff $(SRAM_ENERGY_SIGNOFF))

.PHONY: sram-energy sram-energy-fails sram-energy-trace

# The dump module dumps the whole design, so the trace is cut down to the
# macro instances: their pins and the few wires of the model. The simulator
# takes a scope off with everything below it, so the macros are named by
# their scopes, not by the model's file.
$(SRAM_ENERGY_CONFIG): $(SRAM_ENERGY_SRC)/design.json tools/sram_energy.mk
	@mkdir -p $(@D)
	@test "$(words $(SRAM_ENERGY_MASTER)) $(words $(SRAM_ENERGY_INSTANCE))" = "1 1" \
	  || { echo "sram energy: the RTL of $(SRAM_ENERGY_SRC) has '$(SRAM_ENERGY_INSTANCES)', not one SRAM master and instance name"; exit 1; }
	@test "$(words $(SRAM_ENERGY_MODEL))" = 1 \
	  || { echo "sram energy: no single bench model of $(SRAM_ENERGY_MASTER) in $(SRAM_ENERGY_SRC)/tb"; exit 1; }
	@printf '%s\n' '`verilator_config' 'tracing_off -scope "*"' 'tracing_on -scope "*.$(SRAM_ENERGY_INSTANCE)" -levels 1' > $@

# RTL run of the workload
$(SRAM_ENERGY_SIM): $(SRAM_ENERGY_CONFIG) $(SRAM_ENERGY_DUMP) $(wildcard $(SRAM_ENERGY_SRC)/rtl/*.sv $(SRAM_ENERGY_SRC)/tb/*.sv)
	rm -rf $(SRAM_ENERGY_OUT)/obj
	$(VERILATOR) --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -j $(SRAM_ENERGY_THREADS) \
	  --x-initial unique --x-assign unique --top-module alwar_scc_tb -Mdir $(SRAM_ENERGY_OUT)/obj \
	  -v $(SRAM_ENERGY_CELLS)/sg13g2_udp.v -v $(SRAM_ENERGY_CELLS)/sg13g2_stdcell.v $(SRAM_ENERGY_SRC)/tests/gate/sg13g2_slgcp_1.v \
	  $(SRAM_ENERGY_CONFIG) $(SRAM_ENERGY_FILES) $(SRAM_ENERGY_MODEL) $(SRAM_ENERGY_DUMP) \
	  > $(SRAM_ENERGY_OUT)/build.log 2>&1 || { tail -20 $(SRAM_ENERGY_OUT)/build.log; exit 1; }

# The bench passes on exit status 0 and a last verdict BENCH PASS. Registers
# start from zeros, as in the sign-off's bench run.
$(SRAM_ENERGY_VCD): $(SRAM_ENERGY_SIM)
	rm -f $@
	cd $(SRAM_ENERGY_SRC) && $(abspath $(SRAM_ENERGY_SIM)) +test=workload +vec=tests/cases/workload.vec \
	  +frames_saif=$(abspath $@).new +frames_from_ns=$(SRAM_ENERGY_FROM_NS) \
	  +verilator+seed+$(SRAM_ENERGY_SEED) > $(abspath $(SRAM_ENERGY_LOG)) 2>&1 \
	  || { grep -E '^FAIL|BENCH|rror' $(abspath $(SRAM_ENERGY_LOG)) | head -20; exit 1; }
	@verdict=$$(grep -x -E 'BENCH (PASS|FAIL)' $(SRAM_ENERGY_LOG) | tail -1); \
	  if [ "$$verdict" != "BENCH PASS" ]; then \
	    echo "sram energy: the workload run ends in $${verdict:-no verdict}"; exit 1; \
	  fi
	@grep '^frames_dump:' $(SRAM_ENERGY_LOG)
	mv $@.new $@

sram-energy-trace: $(SRAM_ENERGY_VCD)

sram-energy: $(SRAM_ENERGY_VCD)
	@$(call SRAM_ENERGY,$(SRAM_ENERGY_LIBERTY),$(SRAM_ENERGY_VCD),$(SRAM_ENERGY_LOG)) | tee $(SRAM_ENERGY_OUT)/sram_energy.txt; \
	  exit $${PIPESTATUS[0]}

# Bad inputs: the trace without its signal declarations, as from a dump that
# missed the macros, a run log whose window closes where it opens, the
# Liberty with one clock condition naming a pin that the cell lacks, and a
# Liberty that is not there. Each case names its inputs and a phrase that
# its failure must print.
SRAM_ENERGY_BAD := $(SRAM_ENERGY_OUT)/bad
SRAM_ENERGY_CASES = \
  undeclared:$(SRAM_ENERGY_LIBERTY):$(SRAM_ENERGY_BAD)/undeclared.vcd:$(SRAM_ENERGY_LOG):no.instance.of \
  empty:$(SRAM_ENERGY_LIBERTY):$(SRAM_ENERGY_VCD):$(SRAM_ENERGY_BAD)/empty.log:empty.window \
  when:$(SRAM_ENERGY_BAD)/when.lib:$(SRAM_ENERGY_VCD):$(SRAM_ENERGY_LOG):cannot.read.the.condition \
  missing:$(SRAM_ENERGY_BAD)/missing.lib:$(SRAM_ENERGY_VCD):$(SRAM_ENERGY_LOG):cannot.read.the.Liberty

sram-energy-fails: $(SRAM_ENERGY_VCD) $(SRAM_ENERGY_CONFIG)
	@rm -rf $(SRAM_ENERGY_BAD)
	@mkdir -p $(SRAM_ENERGY_BAD)
	sed '/^ *\$$var /d' $(SRAM_ENERGY_VCD) > $(SRAM_ENERGY_BAD)/undeclared.vcd
	sed 's/^\(frames_dump: window \([0-9.]*\) to \)[0-9.]*/\1\2/' $(SRAM_ENERGY_LOG) > $(SRAM_ENERGY_BAD)/empty.log
	sed '0,/when : "A_MEN  & A_WEN  & !A_REN"/s//when : "A_MEN  \& A_WEN  \& !A_RDEN"/' $(SRAM_ENERGY_LIBERTY) \
	  > $(SRAM_ENERGY_BAD)/when.lib
	@for pair in $(SRAM_ENERGY_VCD):undeclared.vcd $(SRAM_ENERGY_LOG):empty.log $(SRAM_ENERGY_LIBERTY):when.lib; do \
	  if cmp -s $${pair%%:*} $(SRAM_ENERGY_BAD)/$${pair#*:}; then echo "the damage of $${pair#*:} changed nothing"; exit 1; fi; \
	done
	@for case in $(SRAM_ENERGY_CASES); do \
	  IFS=: read bad liberty vcd log phrase <<< "$$case"; \
	  if $(call SRAM_ENERGY,$$liberty,$$vcd,$$log) > $(SRAM_ENERGY_BAD)/$$bad.txt 2>&1; then \
	    echo "the SRAM energy passed the $$bad case"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL.*$$phrase" $(SRAM_ENERGY_BAD)/$$bad.txt; then \
	    echo "the $$bad case failed for another reason:"; tail -3 $(SRAM_ENERGY_BAD)/$$bad.txt; exit 1; \
	  fi; \
	  echo "$$bad: $$(grep '^FAIL' $(SRAM_ENERGY_BAD)/$$bad.txt)"; \
	done
