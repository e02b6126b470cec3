# Gate-level simulation of a netlist: scan shift, resets from an unknown start, memory BIST through the TAP

BUILD ?= build
POPPY ?= poppy
VERILATOR ?= verilator
YOSYS ?= yosys
GATE_DIR ?= $(BUILD)/gate
GATE_NETLIST ?= $(BUILD)/layout/3_4_place_detail.v
GATE_CHAIN_REPORT ?= $(BUILD)/layout/reports/3_2_scan_chains.rpt
GATE_THREADS := 4
GATE_SEED ?= 1
GATE_BIST_FAULTS ?= 0 5 11
GATE_BROKEN_CHAIN ?= 3
GATE_BROKEN_POSITION ?= 400
GATE_RESET_ORDERS ?= rst_n ring_rst_n trst_n trst_n,ring_rst_n,rst_n

GATE_STDCELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
GATE_KIT_MODELS := $(GATE_STDCELL)/verilog/sg13g2_udp.v $(GATE_STDCELL)/verilog/sg13g2_stdcell.v
GATE_LIBERTY := $(GATE_STDCELL)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATE_SRAM_MODEL := $(SRAM_MODEL)
GATE_RTL_FILES ?= $(RTL_FILES)
GATE_BENCHES := tests/gate

# Poppy in four states, the kit's cell models without their timing
GATE_POPPY = $(POPPY) sim -I$(GATE_BENCHES) -nospecify --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) \
  --seed $(GATE_SEED)

.PHONY: gate gate-scan gate-scan-broken gate-scan-broken-caught gate-scan-verilator gate-reset-x gate-reset-x-rtl \
  gate-bist gate-clean

gate: gate-scan gate-reset-x gate-bist

# Snapshot of the netlist
# The layout may rewrite its netlist while a run goes on, so every run works on its own copy.
define gate_snapshot
	@test -f $(GATE_NETLIST) || { echo "gatesim: no netlist $(GATE_NETLIST) (make layout writes the placed one)"; exit 1; }
	@mkdir -p $(1)
	cp $(GATE_NETLIST) $(1)/netlist.v

endef

# Chains of the snapshot, with the layout's chain report as a second opinion where there is one
define gate_chains
	python3 $(GATE_BENCHES)/scan_chains.py $(1)/netlist.v --plusargs $(1)/chains.args \
	  $(if $(GATE_CHAIN_REPORT),--report $(GATE_CHAIN_REPORT)) $(2) > $(1)/chains.txt 2>&1 \
	  || { cat $(1)/chains.txt; exit 1; }
	@cat $(1)/chains.txt

endef

# One bench run: it passes on the simulator's exit status 0 and a last verdict line PASS
define gate_run
	@start=$$(date +%s.%N); \
	$(2) > $(1) 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	verdict=$$(grep -x -E 'PASS|FAIL' $(1) | tail -1); \
	echo "$(1): $${verdict:-no verdict}, simulator exit $$status, $$seconds s"; \
	if [ $$status -ne 0 ] || [ "$$verdict" != PASS ]; then \
	  grep -E '^(scan|reset_x|bist):|rror' $(1) | grep -v ' flops on ' | tail -30; exit 1; \
	fi

endef

# Scan shift
gate-scan:
	$(call gate_snapshot,$(GATE_DIR)/scan)
	$(call gate_chains,$(GATE_DIR)/scan)
	$(call gate_run,$(GATE_DIR)/scan/scan.log,$(GATE_POPPY) --top scan_shift_tb $(GATE_BENCHES)/scan_shift_tb.sv \
	  $(GATE_SRAM_MODEL) $(GATE_DIR)/scan/netlist.v $(GATE_KIT_MODELS) -f $(GATE_DIR)/scan/chains.args)

# The same run on a copy with one chain shortened by a moved SCD connection, against the chains of
# the intact netlist. gate-scan-broken must fail. gate-scan-broken-caught passes when the bench ends
# in FAIL with wrong bits on the damaged chain alone.
GATE_SCAN_BROKEN_RUN = $(GATE_POPPY) --top scan_shift_tb $(GATE_BENCHES)/scan_shift_tb.sv $(GATE_SRAM_MODEL) \
  $(GATE_DIR)/broken/broken.v $(GATE_KIT_MODELS) -f $(GATE_DIR)/broken/chains.args

define gate_broken_copy
$(call gate_snapshot,$(GATE_DIR)/broken)
$(call gate_chains,$(GATE_DIR)/broken,--damage $(GATE_DIR)/broken/broken.v --chain $(GATE_BROKEN_CHAIN) \
  --position $(GATE_BROKEN_POSITION))
endef

gate-scan-broken:
	$(gate_broken_copy)
	$(call gate_run,$(GATE_DIR)/broken/scan.log,$(GATE_SCAN_BROKEN_RUN))

gate-scan-broken-caught:
	$(gate_broken_copy)
	-$(GATE_SCAN_BROKEN_RUN) > $(GATE_DIR)/broken/scan.log 2>&1
	@verdict=$$(grep -x -E 'PASS|FAIL' $(GATE_DIR)/broken/scan.log | tail -1); \
	  if [ "$$verdict" != FAIL ]; then \
	    echo "gatesim: the broken-chain run ends in $${verdict:-no verdict}, expected FAIL"; exit 1; \
	  fi
	@grep -E '^scan: chain [0-9]+ compared' $(GATE_DIR)/broken/scan.log
	@wrong=$$(grep -E '^scan: chain [0-9]+ compared .* [1-9][0-9]* wrong$$' $(GATE_DIR)/broken/scan.log \
	  | awk '{ print $$3 }' | tr '\n' ' '); \
	  if [ "$$wrong" != "$(GATE_BROKEN_CHAIN) " ]; then \
	    echo "gatesim: wrong bits on chains $${wrong:-none}, expected on chain $(GATE_BROKEN_CHAIN) alone"; exit 1; \
	  fi; \
	  echo "gatesim: the damaged chain $(GATE_BROKEN_CHAIN) failed the scan run, as it must"

# Scan shift in Verilator, the sign-off's simulator, with cells from Liberty: Verilator ignores the
# specify blocks that drive the kit models' delayed inputs, so their flops would never load.
$(GATE_DIR)/cells/liberty_cells.v: $(GATE_LIBERTY)
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/yosys.log 2>&1 \
	  || { cat $(@D)/yosys.log; exit 1; }

gate-scan-verilator: $(GATE_DIR)/cells/liberty_cells.v
	$(call gate_snapshot,$(GATE_DIR)/scan_verilator)
	$(call gate_chains,$(GATE_DIR)/scan_verilator)
	rm -rf $(GATE_DIR)/scan_verilator/obj
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(GATE_THREADS) \
	  --x-initial unique --x-assign unique -I$(GATE_BENCHES) --top-module scan_shift_tb \
	  -Mdir $(GATE_DIR)/scan_verilator/obj $(GATE_BENCHES)/scan_shift_tb.sv $(GATE_SRAM_MODEL) \
	  $(GATE_DIR)/scan_verilator/netlist.v $< $(GATE_BENCHES)/sg13g2_slgcp_1.v \
	  > $(GATE_DIR)/scan_verilator/build.log 2>&1 || { tail -20 $(GATE_DIR)/scan_verilator/build.log; exit 1; }
	$(call gate_run,$(GATE_DIR)/scan_verilator/scan.log,$(GATE_DIR)/scan_verilator/obj/Vscan_shift_tb \
	  $$(cat $(GATE_DIR)/scan_verilator/chains.args) +seed=$(GATE_SEED) +verilator+rand+reset+2 +verilator+seed+$(GATE_SEED))

# Resets from an unknown start
gate-reset-x:
	$(call gate_snapshot,$(GATE_DIR)/reset_x)
	$(foreach order,$(GATE_RESET_ORDERS),$(call gate_run,$(GATE_DIR)/reset_x/$(order).log,$(GATE_POPPY) \
	  --top reset_x_tb $(GATE_BENCHES)/reset_x_tb.sv $(GATE_SRAM_MODEL) $(GATE_DIR)/reset_x/netlist.v \
	  $(GATE_KIT_MODELS) +resets=$(order)))

gate-reset-x-rtl:
	@mkdir -p $(GATE_DIR)/reset_x_rtl
	$(foreach order,$(GATE_RESET_ORDERS),$(call gate_run,$(GATE_DIR)/reset_x_rtl/$(order).log,$(GATE_POPPY) \
	  --top reset_x_tb $(GATE_BENCHES)/reset_x_tb.sv $(GATE_SRAM_MODEL) $(GATE_RTL_FILES) $(GATE_KIT_MODELS) \
	  +resets=$(order)))

# Memory BIST through the TAP, then once with each named macro faulty. The SRAM model names the
# macro it spoils, which must be exactly one.
define gate_bist_fault
$(call gate_run,$(GATE_DIR)/bist/fault_$(1).log,$(GATE_POPPY) --top bist_tb $(GATE_BENCHES)/bist_tb.sv \
  $(GATE_SRAM_MODEL) $(GATE_DIR)/bist/netlist.v $(GATE_KIT_MODELS) +sram_fault=$(1))
	@spoiled=$$(grep -c 'g_channel\[$(1)\]\.u_weight_memory\.u_sram.*stuck at 1' $(GATE_DIR)/bist/fault_$(1).log); \
	  total=$$(grep -c 'stuck at 1' $(GATE_DIR)/bist/fault_$(1).log); \
	  if [ "$$spoiled" != 1 ] || [ "$$total" != 1 ]; then \
	    echo "gatesim: +sram_fault=$(1) spoiled $$total macros, $$spoiled of them that of channel $(1)"; exit 1; \
	  fi

endef

gate-bist:
	$(call gate_snapshot,$(GATE_DIR)/bist)
	$(call gate_run,$(GATE_DIR)/bist/pass.log,$(GATE_POPPY) --top bist_tb $(GATE_BENCHES)/bist_tb.sv \
	  $(GATE_SRAM_MODEL) $(GATE_DIR)/bist/netlist.v $(GATE_KIT_MODELS))
	$(foreach fault,$(GATE_BIST_FAULTS),$(call gate_bist_fault,$(fault)))

gate-clean:
	rm -rf $(GATE_DIR)
