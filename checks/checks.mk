# Own physical checks: current density, TopMetal2 spacing, clock report

BUILD ?= build
LAYOUT ?= $(BUILD)/layout
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECKS_OUT := $(BUILD)/checks
CHECKS_DEF ?= $(LAYOUT)/final.def
CHECKS_PLACED_DEF ?= $(LAYOUT)/3_4_place_detail.def
CHECKS_IR ?= $(BUILD)/signoff/alwar_scc/ir
CHECKS_SDC ?= constraints/func.sdc
CHECKS_THREADS := 4

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_LEFS := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

CURRENT_DENSITY = python3 checks/current_density.py $(CHECKS_LEFS) --def $(CHECKS_DEF) $(1)
TM2_SPACING = TM2_DEF=$(1) $(OPENROAD) -threads $(CHECKS_THREADS) -no_splash -exit checks/tm2_spacing.tcl
CLOCK_REPORT = CLOCK_DEF=$(1) CLOCK_SDC=$(CHECKS_SDC) CLOCK_WORK=$(2) \
  $(OPENROAD) -threads $(CHECKS_THREADS) -no_splash -exit checks/clock_report.tcl

.PHONY: checks checks-fail current-density current-density-fails tm2-spacing tm2-spacing-fails \
  clock-report clock-report-fails

checks: current-density tm2-spacing clock-report

checks-fail: current-density-fails tm2-spacing-fails clock-report-fails

# Current density of the sign-off run's grid currents
current-density: $(CHECKS_DEF)
	@mkdir -p $(CHECKS_OUT)
	@$(call CURRENT_DENSITY,$(CHECKS_IR)) > $(CHECKS_OUT)/current_density.log 2>&1; status=$$?; \
	  cat $(CHECKS_OUT)/current_density.log; exit $$status

# Bad copies of the VDD currents: one TopVia2 row at 1 A, one row cut short,
# and the header alone
current-density-fails: $(CHECKS_DEF)
	@rm -rf $(CHECKS_OUT)/bad_currents && mkdir -p $(CHECKS_OUT)/bad_currents/via $(CHECKS_OUT)/bad_currents/line \
	  $(CHECKS_OUT)/bad_currents/empty
	awk -F, 'BEGIN { OFS = "," } !done && $$1 == "TopMetal1" && $$4 == "TopMetal2" { $$7 = "1.000e+00"; done = 1 } { print }' \
	  $(CHECKS_IR)/VDD.current.csv > $(CHECKS_OUT)/bad_currents/via/VDD.current.csv
	sed -e '1000s/,[^,]*$$//' $(CHECKS_IR)/VDD.current.csv > $(CHECKS_OUT)/bad_currents/line/VDD.current.csv
	head -1 $(CHECKS_IR)/VDD.current.csv > $(CHECKS_OUT)/bad_currents/empty/VDD.current.csv
	@for bad in via line empty; do \
	  if cmp -s $(CHECKS_IR)/VDD.current.csv $(CHECKS_OUT)/bad_currents/$$bad/VDD.current.csv; then \
	    echo "the $$bad damage changed nothing"; exit 1; \
	  fi; \
	  if $(call CURRENT_DENSITY,$(CHECKS_OUT)/bad_currents/$$bad) > $(CHECKS_OUT)/bad_currents/$$bad.log 2>&1; then \
	    echo "the current density check passed the $$bad damage"; exit 1; \
	  fi; \
	  echo "$$bad: $$(grep '^FAIL' $(CHECKS_OUT)/bad_currents/$$bad.log)"; \
	done

# Wide TopMetal2 lines side by side (TM2.bR)
tm2-spacing: $(CHECKS_DEF)
	@mkdir -p $(CHECKS_OUT)
	@$(call TM2_SPACING,$<) > $(CHECKS_OUT)/tm2_spacing.log 2>&1; status=$$?; \
	  sed -n '/^TopMetal2 shapes/,$$p; /^FAIL/p; /^Error/p' $(CHECKS_OUT)/tm2_spacing.log; exit $$status

# The first long VSS strap on TopMetal2 moved 6 um north, to 4 um from its
# VDD neighbour
tm2-spacing-fails: $(CHECKS_DEF)
	@mkdir -p $(CHECKS_OUT)
	awk '$$1 == "-" { vss = $$2 == "VSS" && $$3 == "(" } \
	  vss && !moved && $$1 == "NEW" && $$2 == "TopMetal2" && $$6 == "STRIPE" && $$9 == $$13 && $$12 - $$8 > 100000 \
	  { $$9 += 6000; $$13 += 6000; moved = 1 } { print }' $< > $(CHECKS_OUT)/tm2_moved.def
	@if cmp -s $< $(CHECKS_OUT)/tm2_moved.def; then echo "the move changed nothing"; exit 1; fi
	@if $(call TM2_SPACING,$(CHECKS_OUT)/tm2_moved.def) > $(CHECKS_OUT)/tm2_moved.log 2>&1; then \
	  echo "the TopMetal2 check passed straps 4 um apart"; exit 1; \
	fi
	@grep '^FAIL' $(CHECKS_OUT)/tm2_moved.log
	@grep -m 1 'um apart' $(CHECKS_OUT)/tm2_moved.log

# Utilization, skew, insertion delay and the SRAMs' early clock
clock-report: $(CHECKS_DEF)
	@mkdir -p $(CHECKS_OUT)
	@$(call CLOCK_REPORT,$<,$(CHECKS_OUT)) > $(CHECKS_OUT)/clock_report.log 2>&1; status=$$?; \
	  sed -n '/^Clock report of/,$$p; /^FAIL/p; /^Error/p' $(CHECKS_OUT)/clock_report.log | uniq; exit $$status

# The placed design has no clock tree, so no SRAM is clocked early
clock-report-fails: $(CHECKS_PLACED_DEF)
	@mkdir -p $(CHECKS_OUT)/placed
	@if $(call CLOCK_REPORT,$<,$(CHECKS_OUT)/placed) > $(CHECKS_OUT)/clock_report_placed.log 2>&1; then \
	  echo "the clock report passed a layout without a clock tree"; exit 1; \
	fi
	@grep '^FAIL' $(CHECKS_OUT)/clock_report_placed.log
