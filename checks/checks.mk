# Own physical checks: current density, TopMetal2 spacing, clock report,
# supply feed points and the power report

BUILD ?= build
LAYOUT ?= $(BUILD)/layout
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECKS_OUT ?= $(BUILD)/checks
CHECKS_DEF ?= $(LAYOUT)/final.def
CHECKS_PLACED_DEF ?= $(LAYOUT)/3_4_place_detail.def
CHECKS_IR ?= $(BUILD)/signoff/alwar_scc/ir
CHECKS_SDC ?= constraints/func.sdc
CHECKS_TOML ?= signoff/alwar_scc.toml
CHECKS_THREADS := 4

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_LEFS := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(KIT_REF)/sg13g2_sram/lef/$(SRAM_MASTER).lef

CURRENT_DENSITY = python3 checks/current_density.py $(CHECKS_LEFS) --def $(CHECKS_DEF) $(1)
TM2_SPACING = TM2_DEF=$(1) $(OPENROAD) -threads $(CHECKS_THREADS) -no_splash -exit checks/tm2_spacing.tcl
# SRAM lead window at the slow corner, ns; an empty ceiling leaves it open
CLOCK_LEAD_MIN ?= 0.35
CLOCK_LEAD_MAX ?=
# A release may hold the widest lead at the fast corner too; empty leaves it
CLOCK_LEAD_FAST_MAX ?=
export CLOCK_LEAD_MIN CLOCK_LEAD_MAX CLOCK_LEAD_FAST_MAX
CLOCK_REPORT = CLOCK_DEF=$(1) CLOCK_SDC=$(CHECKS_SDC) CLOCK_WORK=$(2) \
  $(OPENROAD) -threads $(CHECKS_THREADS) -no_splash -exit checks/clock_report.tcl
SUPPLY_SOURCES = python3 checks/supply_sources.py $(CHECKS_LEFS) --def $(1) --check $(CHECKS_TOML)
POWER_REPORT = python3 checks/power_report.py $(CHECKS_LEFS) --def $(CHECKS_DEF) --toml $(3) --out $(2) $(1)

.PHONY: checks checks-fail current-density current-density-fails tm2-spacing tm2-spacing-fails \
  clock-report clock-report-fails supply-sources supply-sources-fails power-report power-report-fails

checks: current-density tm2-spacing clock-report supply-sources power-report

checks-fail: current-density-fails tm2-spacing-fails clock-report-fails supply-sources-fails power-report-fails

# Current density of the sign-off run's grid currents
current-density: $(CHECKS_DEF)
	@mkdir -p $(CHECKS_OUT)
	@$(call CURRENT_DENSITY,$(CHECKS_IR)) > $(CHECKS_OUT)/current_density.log 2>&1; status=$$?; \
	  cat $(CHECKS_OUT)/current_density.log; exit $$status

# Bad copies of the VDD run: one TopVia2 row at 1 A, one row cut short, the
# header alone, and a log that states no supply voltage. Each case names the
# file it damages and a phrase that its failure must print.
CURRENT_DAMAGE := via:VDD.current.csv:over.the.bar line:VDD.current.csv:cannot.read \
  empty:VDD.current.csv:no.rows volts:VDD.log:supply.voltage

current-density-fails: $(CHECKS_DEF)
	@rm -rf $(CHECKS_OUT)/bad_currents && mkdir -p $(addprefix $(CHECKS_OUT)/bad_currents/,via line empty volts)
	awk -F, 'BEGIN { OFS = "," } !done && $$1 == "TopMetal1" && $$4 == "TopMetal2" { $$7 = "1.000e+00"; done = 1 } { print }' \
	  $(CHECKS_IR)/VDD.current.csv > $(CHECKS_OUT)/bad_currents/via/VDD.current.csv
	sed -e '1000s/,[^,]*$$//' $(CHECKS_IR)/VDD.current.csv > $(CHECKS_OUT)/bad_currents/line/VDD.current.csv
	head -1 $(CHECKS_IR)/VDD.current.csv > $(CHECKS_OUT)/bad_currents/empty/VDD.current.csv
	ln -s $(abspath $(CHECKS_IR))/VDD.current.csv $(CHECKS_OUT)/bad_currents/volts/VDD.current.csv
	grep -v '^Supply voltage' $(CHECKS_IR)/VDD.log > $(CHECKS_OUT)/bad_currents/volts/VDD.log || true
	@for bad in via line empty; do cp $(CHECKS_IR)/VDD.log $(CHECKS_OUT)/bad_currents/$$bad/; done
	@for case in $(CURRENT_DAMAGE); do \
	  bad=$${case%%:*}; file=$${case#*:}; file=$${file%%:*}; phrase=$${case##*:}; \
	  if cmp -s $(CHECKS_IR)/$$file $(CHECKS_OUT)/bad_currents/$$bad/$$file; then \
	    echo "the $$bad damage changed nothing"; exit 1; \
	  fi; \
	  if $(call CURRENT_DENSITY,$(CHECKS_OUT)/bad_currents/$$bad) > $(CHECKS_OUT)/bad_currents/$$bad.log 2>&1; then \
	    echo "the current density check passed the $$bad damage"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL.*$$phrase" $(CHECKS_OUT)/bad_currents/$$bad.log; then \
	    echo "the $$bad damage failed for another reason:"; grep '^FAIL' $(CHECKS_OUT)/bad_currents/$$bad.log; exit 1; \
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

# Three bad windows, which stop the report before it reads the design: no
# floor, a ceiling that is no number and a floor above the ceiling. Then the
# routed layout against a window closed at its floor, which every lead of a
# passing layout exceeds.
.PHONY: clock-report-window-fails

clock-report-window-fails: $(CHECKS_DEF)
	@mkdir -p $(CHECKS_OUT)/window
	@if env -u CLOCK_LEAD_MIN $(call CLOCK_REPORT,$<,$(CHECKS_OUT)/window) > $(CHECKS_OUT)/window/unset.log 2>&1; then \
	  echo "the clock report ran without a floor"; exit 1; \
	fi
	@grep '^FAIL.*CLOCK_LEAD_MIN is not set' $(CHECKS_OUT)/window/unset.log
	@if CLOCK_LEAD_MAX=0.5ns $(call CLOCK_REPORT,$<,$(CHECKS_OUT)/window) > $(CHECKS_OUT)/window/word.log 2>&1; then \
	  echo "the clock report took a ceiling of 0.5ns"; exit 1; \
	fi
	@grep '^FAIL.*not a lead in ns' $(CHECKS_OUT)/window/word.log
	@if CLOCK_LEAD_MIN=0.5 CLOCK_LEAD_MAX=0.4 $(call CLOCK_REPORT,$<,$(CHECKS_OUT)/window) \
	    > $(CHECKS_OUT)/window/empty.log 2>&1; then \
	  echo "the clock report took a floor above its ceiling"; exit 1; \
	fi
	@grep '^FAIL.*is empty' $(CHECKS_OUT)/window/empty.log
	@if CLOCK_LEAD_MAX=$(CLOCK_LEAD_MIN) $(call CLOCK_REPORT,$<,$(CHECKS_OUT)/window) > $(CHECKS_OUT)/window/closed.log 2>&1; then \
	  echo "the clock report passed SRAMs that lead by more than $(CLOCK_LEAD_MIN) ns"; exit 1; \
	fi
	@grep '^FAIL' $(CHECKS_OUT)/window/closed.log
	@grep -q '^FAIL.*more than' $(CHECKS_OUT)/window/closed.log
	@echo "$$(grep -c ' long$$' $(CHECKS_OUT)/window/closed.log) SRAMs beyond the ceiling of $(CLOCK_LEAD_MIN) ns"
ifneq ($(strip $(CLOCK_LEAD_FAST_MAX)),)
	@if CLOCK_LEAD_FAST_MAX=0.1 $(call CLOCK_REPORT,$<,$(CHECKS_OUT)/window) > $(CHECKS_OUT)/window/fast.log 2>&1; then \
	  echo "the clock report passed SRAMs that lead by more than 0.1 ns at the fast corner"; exit 1; \
	fi
	@grep '^FAIL.*more than 0.1 ns before their wrapper registers at fast' $(CHECKS_OUT)/window/fast.log
endif

# Feed points of the sign-off configuration against the DEF's supply pins
supply-sources: $(CHECKS_DEF)
	@mkdir -p $(CHECKS_OUT)
	@$(call SUPPLY_SOURCES,$<) > $(CHECKS_OUT)/supply_sources.log 2>&1; status=$$?; \
	  cat $(CHECKS_OUT)/supply_sources.log; exit $$status

# The first VDD pin moved 10 um east in a copy of the DEF
supply-sources-fails: $(CHECKS_DEF)
	@mkdir -p $(CHECKS_OUT)
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && $$1 == "-" { vdd = $$2 == "VDD" } \
	  pins && vdd && !moved && $$1 == "+" && $$2 == "FIXED" { $$4 += 10000; moved = 1 } { print }' \
	  $< > $(CHECKS_OUT)/supply_moved.def
	@if cmp -s $< $(CHECKS_OUT)/supply_moved.def; then echo "the move changed nothing"; exit 1; fi
	@if $(call SUPPLY_SOURCES,$(CHECKS_OUT)/supply_moved.def) > $(CHECKS_OUT)/supply_moved.log 2>&1; then \
	  echo "the supply source check passed a moved VDD pin"; exit 1; \
	fi
	@grep -m 1 'stale point' $(CHECKS_OUT)/supply_moved.log
	@grep '^FAIL' $(CHECKS_OUT)/supply_moved.log
	@rm -f $(CHECKS_OUT)/supply_moved.def

# Static drop, drop maps, feed currents and track share of the sign-off run
power-report: $(CHECKS_DEF)
	@rm -rf $(CHECKS_OUT)/power_report && mkdir -p $(CHECKS_OUT)/power_report
	@$(call POWER_REPORT,$(CHECKS_IR),$(CHECKS_OUT)/power_report,$(CHECKS_TOML)) > $(CHECKS_OUT)/power_report.log 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/power_report.log; exit $$status

# Two bad inputs: the VDD voltages with the header alone, and the first VDD
# feed point moved 30 um along its edge, off every node of the grid
power-report-fails: $(CHECKS_DEF)
	@rm -rf $(CHECKS_OUT)/bad_power && mkdir -p $(CHECKS_OUT)/bad_power/empty
	@for file in $(CHECKS_IR)/*.csv $(CHECKS_IR)/*.log; do ln -s "$$(readlink -f $$file)" $(CHECKS_OUT)/bad_power/empty/; done
	rm $(CHECKS_OUT)/bad_power/empty/VDD.voltage.csv
	head -1 $(CHECKS_IR)/VDD.voltage.csv > $(CHECKS_OUT)/bad_power/empty/VDD.voltage.csv
	awk '/^sources\.VDD/ { vdd = 1 } vdd && !moved && match($$0, /"TopMetal2", [0-9.]+/) \
	  { x = substr($$0, RSTART + 13, RLENGTH - 13); $$0 = substr($$0, 1, RSTART + 12) (x + 30) substr($$0, RSTART + RLENGTH); \
	  moved = 1 } { print }' $(CHECKS_TOML) > $(CHECKS_OUT)/bad_power/moved.toml
	@if cmp -s $(CHECKS_TOML) $(CHECKS_OUT)/bad_power/moved.toml; then echo "the move changed nothing"; exit 1; fi
	@if $(call POWER_REPORT,$(CHECKS_OUT)/bad_power/empty,$(CHECKS_OUT)/bad_power/empty_report,$(CHECKS_TOML)) \
	    > $(CHECKS_OUT)/bad_power/empty.log 2>&1; then \
	  echo "the power report passed a voltage file without rows"; exit 1; \
	fi
	@grep '^FAIL.*no rows' $(CHECKS_OUT)/bad_power/empty.log
	@if $(call POWER_REPORT,$(CHECKS_IR),$(CHECKS_OUT)/bad_power/moved_report,$(CHECKS_OUT)/bad_power/moved.toml) \
	    > $(CHECKS_OUT)/bad_power/moved.log 2>&1; then \
	  echo "the power report passed a feed point off the grid"; exit 1; \
	fi
	@grep '^FAIL.*no TopMetal2 node within' $(CHECKS_OUT)/bad_power/moved.log

# Trim registers against the readback multiplexer, on the sign-off's slow
# parasitics: release 1.2's layout must read them through buffers, and
# release 1.1's, where the multiplexer loads them, must fail
CHECKS_SPEF ?= $(dir $(CHECKS_IR))parasitics/slow_1p08V_125C.spef
TRIM_PATH = TRIM_DEF=$(1) TRIM_SDC=$(CHECKS_SDC) TRIM_SPEF=$(2) \
  $(OPENROAD) -threads $(CHECKS_THREADS) -no_splash -exit checks/trim_path.tcl
TRIM_RELEASED_DEF ?= $(BUILD)/1.1/layout/final.def
TRIM_RELEASED_SPEF ?= $(BUILD)/signoff/alwar_scc_1v1/parasitics/slow_1p08V_125C.spef

.PHONY: trim-path trim-path-fails

trim-path: $(CHECKS_DEF)
	@mkdir -p $(CHECKS_OUT)
	@$(call TRIM_PATH,$(CHECKS_DEF),$(CHECKS_SPEF)) > $(CHECKS_OUT)/trim_path.log 2>&1; status=$$?; \
	  grep -E '^(trim|worst|PASS|FAIL)' $(CHECKS_OUT)/trim_path.log; exit $$status

trim-path-fails:
	@mkdir -p $(CHECKS_OUT)
	@if $(call TRIM_PATH,$(TRIM_RELEASED_DEF),$(TRIM_RELEASED_SPEF)) > $(CHECKS_OUT)/trim_path_released.log 2>&1; then \
	  echo "the trim path check passed release 1.1's layout, whose multiplexer loads the trims"; exit 1; \
	fi
	@grep '^FAIL.*pins of the readback multiplexer load' $(CHECKS_OUT)/trim_path_released.log

# Worst paths and exceptions of a whole sign-off run, for its run record
PATHS_RUN ?= $(BUILD)/signoff/alwar_scc
PATHS_NAME ?= r00
PATHS_COMMIT ?= $(shell git rev-parse --short HEAD)
PATHS_OUT ?= $(CHECKS_OUT)/paths.rst
PATH_EXCERPTS = python3 checks/path_excerpts.py $(1) --name $(PATHS_NAME) --commit $(PATHS_COMMIT) --out $(2)

.PHONY: path-excerpts path-excerpts-fails

path-excerpts:
	@mkdir -p $(CHECKS_OUT)
	$(call PATH_EXCERPTS,$(PATHS_RUN),$(PATHS_OUT))
	@python3 -c "import sys, docutils.core; docutils.core.publish_doctree(open(sys.argv[1]).read(), source_path=sys.argv[1], settings_overrides={'report_level': 2, 'halt_level': 2})" $(PATHS_OUT)

# Copies of the run: the first setup slack line cut, the group clk taken out
# of the bist setup report, and the endpoint slacks out of the shift table
PATHS_SETUP = timing/$(1)/slow_1p08V_125C/setup.rpt
PATHS_TABLE = timing/shift/slow_1p08V_125C/sta.tsv
DROP_CLOCK_GROUP = awk '/^Startpoint: /{ if (!drop) printf "%s", block; block = ""; drop = 0 } \
  { block = block $$0 "\n" } /^Path Group: clk$$/{ drop = 1 } END { if (!drop) printf "%s", block }'

path-excerpts-fails:
	@rm -rf $(addprefix $(CHECKS_OUT)/,bad_run bad_group_run bad_table_run) && mkdir -p $(CHECKS_OUT)
	cp -rs "$(abspath $(PATHS_RUN))" $(CHECKS_OUT)/bad_run
	rm $(CHECKS_OUT)/bad_run/$(call PATHS_SETUP,func)
	sed '0,/slack (/{/slack (/d}' $(PATHS_RUN)/$(call PATHS_SETUP,func) > $(CHECKS_OUT)/bad_run/$(call PATHS_SETUP,func)
	cp -rs "$(abspath $(PATHS_RUN))" $(CHECKS_OUT)/bad_group_run
	rm $(CHECKS_OUT)/bad_group_run/$(call PATHS_SETUP,bist)
	$(DROP_CLOCK_GROUP) $(PATHS_RUN)/$(call PATHS_SETUP,bist) > $(CHECKS_OUT)/bad_group_run/$(call PATHS_SETUP,bist)
	cp -rs "$(abspath $(PATHS_RUN))" $(CHECKS_OUT)/bad_table_run
	rm $(CHECKS_OUT)/bad_table_run/$(PATHS_TABLE)
	grep -v '^slack' $(PATHS_RUN)/$(PATHS_TABLE) > $(CHECKS_OUT)/bad_table_run/$(PATHS_TABLE)
	@if cmp -s $(PATHS_RUN)/$(call PATHS_SETUP,bist) $(CHECKS_OUT)/bad_group_run/$(call PATHS_SETUP,bist); then \
	  echo "taking out the group clk changed nothing"; exit 1; \
	fi
	@if $(call PATH_EXCERPTS,$(CHECKS_OUT)/bad_run,$(CHECKS_OUT)/bad_paths.rst) > $(CHECKS_OUT)/bad_paths.log 2>&1; then \
	  echo "the excerpts passed a run with a cut slack line"; exit 1; \
	fi
	@grep '^FAIL' $(CHECKS_OUT)/bad_paths.log
	@if $(call PATH_EXCERPTS,$(CHECKS_OUT)/bad_group_run,$(CHECKS_OUT)/bad_group_paths.rst) \
	    > $(CHECKS_OUT)/bad_group_paths.log 2>&1; then \
	  echo "the excerpts passed a run without the group clk"; exit 1; \
	fi
	@grep "^FAIL.*no path in the group 'clk'" $(CHECKS_OUT)/bad_group_paths.log
	@if $(call PATH_EXCERPTS,$(CHECKS_OUT)/bad_table_run,$(CHECKS_OUT)/bad_table_paths.rst) \
	    > $(CHECKS_OUT)/bad_table_paths.log 2>&1; then \
	  echo "the excerpts passed a run without endpoint slacks"; exit 1; \
	fi
	@grep '^FAIL.*no setup slack rows' $(CHECKS_OUT)/bad_table_paths.log
