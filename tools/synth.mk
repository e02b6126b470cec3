# Synthesis and equivalence checking
# Takes BUILD, RTL_FILES (package first) and LANES from the including Makefile.

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(SYNTH_KIT)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_SDC ?= constraints/flow.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/alwar_scc.v

# The netlist to prove against the RTL, by default the synthesized one. For a
# netlist with stitched scan chains give EQ_SCAN=1, and name its fill and
# other cells without function in EQ_IGNORED. EQ_MODE=reset compares from the
# reset state instead of any power-up, which traces a fault better.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(SYNTH_DIR)/eqcheck
EQ_SCAN ?= 0
EQ_IGNORED ?=
EQ_MODE ?= replace
EQ_WALL_S ?= 3600

.PHONY: synth equivalence synth-settings

# The constraints of the release that is built, beside its flow file
$(eval $(call content_rule,synth_inputs,tools/synth.tcl $(RTL_FILES) $(wildcard $(dir $(SYNTH_SDC))*.sdc)))

synth: $(SYNTH_NETLIST)

# Settings stamp
# Rewritten only when LANES or the constraints file changes, so that either
# starts a new synthesis.
$(SYNTH_DIR)/settings: synth-settings
	@mkdir -p $(@D)
	@echo "LANES=$(LANES) SDC=$(SYNTH_SDC)" | cmp -s - $@ || echo "LANES=$(LANES) SDC=$(SYNTH_SDC)" > $@

$(SYNTH_NETLIST): $(call content_stamp,synth_inputs) $(SYNTH_DIR)/settings
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_SRAM=$(SRAM_MASTER) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(LANES) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt

# Equivalence
# The checker runs in the real folder behind the build link, with every
# input one folder below. Only its exit code 0 passes.
equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top alwar_scc -G LANES=$(LANES) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { cat $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck/prepare.py --netlist $(EQ_NETLIST) --stages $(SYNTH_DIR)/stages --folder $(EQ_DIR) \
	  $(addprefix --lib ,$(SYNTH_LIBS)) $(if $(filter 1,$(EQ_SCAN)),--scan) $(addprefix --ignore ,$(EQ_IGNORED)) \
	  --mode $(EQ_MODE) --wall $(EQ_WALL_S)
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -v "at work" run.log | tail -4; exit $$status
