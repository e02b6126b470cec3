# ALWAR-SCC-SP 1.0: release 1.3.1's design with twelve single-port weight
# SRAMs, synthesized anew and laid out on its own, smaller outline, then
# signed off with its own configuration
# Takes BUILD and the content stamps from the other includes and release
# 1.3.1's copy from tools/release_1v3v1.mk. Every stage runs in a recursive
# make on the derivative's folders, so this file defines no rule for a
# target that the others define.

SP := $(BUILD)/sp
SP_SRC := $(SP)/src
SP_LAYOUT := $(SP)/layout
SP_STAMPS := $(SP)/stamps
SP_PATCHES := eco/sp/rtl.patch eco/sp/idcode.patch eco/sp/model.patch eco/sp/gate.patch
SP_CONFIG := signoff/alwar_scc_sp.toml
SP_SETTINGS := flow/settings_sp.tcl
SP_SIGNOFF_OUT := $(BUILD)/signoff/alwar_scc_sp
SP_SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
SP_SRAM_MODEL := $(SP_SRC)/tb/sram_1p_256x32_model.sv
SP_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(SP)/design.json'))['files']))")

SP_SUBMAKE = $(MAKE) --no-print-directory STAMPS=$(SP_STAMPS) \
  SRAM_MASTER=$(SP_SRAM) SRAM_MODEL=$(SP_SRAM_MODEL) \
  SYNTH_DIR=$(SP)/synth SYNTH_SDC=$(SP_SRC)/constraints/flow.sdc RTL_FILES="$(SP_RTL)" \
  LAYOUT=$(SP_LAYOUT) LAYOUT_NETLIST=$(SP)/synth/alwar_scc.v LAYOUT_SDC=$(SP_SRC)/constraints/flow.sdc \
  LAYOUT_SETTINGS="$(SP_SETTINGS)" SIGNOFF_CONFIG=$(SP_CONFIG) VIEWS=$(SP)/views \
  HANDOFF=$(SP)/handoff HANDOFF_SDC_DIR=$(SP)/handoff_sdc HANDOFF_PARASITICS=$(SP_SIGNOFF_OUT)/parasitics \
  CHECKS_OUT=$(SP)/checks CHECKS_DEF=$(SP_LAYOUT)/final.def CHECKS_IR=$(SP_SIGNOFF_OUT)/ir \
  CHECKS_PLACED_DEF=$(SP_LAYOUT)/3_4_place_detail.def CHECKS_TOML=$(SP_CONFIG) \
  CHECKS_SDC=$(SP_SRC)/constraints/func.sdc \
  GATE_DIR=$(SP)/gate GATE_CHAIN_REPORT=$(SP_LAYOUT)/reports/3_2_scan_chains.rpt GATE_BENCHES=$(SP_SRC)/tests/gate

.PHONY: sp-src sp-synth sp-bench sp-function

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

endif
