# Hand-off of the signed-off layout
HANDOFF := $(BUILD)/handoff
VIEWS := $(BUILD)/views
HANDOFF_SDC_DIR := $(BUILD)/handoff_sdc
HANDOFF_PARASITICS ?= $(BUILD)/signoff/alwar_scc/parasitics
HANDOFF_MODES := func shift bist
HANDOFF_VIEW_MODE := func
HANDOFF_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
HANDOFF_SPEFS := $(foreach pair,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS)/$(word 2,$(subst :, ,$(pair))).spef)
HANDOFF_SLOW_SPEF := $(HANDOFF_PARASITICS)/slow_1p08V_125C.spef

$(eval $(call content_rule,flow_handoff,flow/handoff.tcl))
$(eval $(call content_rule,flow_handoff_sdc,flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl flow/handoff_sdc_reference.tcl))
$(eval $(call content_rule,final_database,$(LAYOUT)/final.odb))
$(eval $(call content_rule,final_netlist,$(LAYOUT)/final.def $(LAYOUT)/final.v))
$(eval $(call content_rule,signoff_parasitics,$(HANDOFF_SPEFS)))

# The layout is brought up to date before its content is stamped.
$(call content_stamp,final_database): $(LAYOUT)/final.odb
$(call content_stamp,final_netlist): $(LAYOUT)/final.def
$(call content_stamp,signoff_parasitics): | handoff-parasitics

.PHONY: handoff handoff-views handoff-sdc handoff-sdc-broken-caught handoff-parasitics

handoff-parasitics:
	@for spef in $(HANDOFF_SPEFS); do \
	  test -s $$spef || { echo "handoff: no sign-off parasitics $$spef; run make signoff first"; exit 1; }; \
	done

# Timing views and LEF abstract
# They come from the routed layout alone, through the flow's own extraction,
# so that they can be built ahead of sign-off, which compares them with the
# committed ones. Each corner has a session of its own, and the slow one
# writes the LEF too. Views and standalone SDCs read the release's own
# constraints, the folder of LAYOUT_SDC.
handoff-views: $(VIEWS)/alwar_scc_slow.lib $(VIEWS)/alwar_scc_fast.lib $(VIEWS)/alwar_scc.lef

HANDOFF_VIEW_INPUTS = $(call content_stamp,final_database) $(call content_stamp,flow_handoff) \
  $(call content_stamp,flow_common) $(call content_stamp,constraints)

define handoff_view
	@mkdir -p $(VIEWS)/logs
	LAYOUT_DIR=$(LAYOUT) LAYOUT_SDC=$(LAYOUT_SDC) HANDOFF_CORNER=$(1) HANDOFF_MODE=$(HANDOFF_VIEW_MODE) HANDOFF_LIB=$(VIEWS)/alwar_scc_$(1).lib HANDOFF_LEF=$(2) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(VIEWS)/logs/$(1).log flow/handoff.tcl > /dev/null \
	  || { tail -20 $(VIEWS)/logs/$(1).log; exit 1; }
endef

$(VIEWS)/alwar_scc_slow.lib $(VIEWS)/alwar_scc.lef &: $(HANDOFF_VIEW_INPUTS)
	$(call handoff_view,slow,$(VIEWS)/alwar_scc.lef)

$(VIEWS)/alwar_scc_fast.lib: $(HANDOFF_VIEW_INPUTS)
	$(call handoff_view,fast,)

# Standalone SDCs
# Each is written from the sign-off run's extraction and read back on the
# netlist alone, and its clocks and case analysis are compared with the
# release's own constraints, resolved on the same netlist. Copies with a
# port that does not exist, with the sign-off source line left in, with
# another release's clk period or without one case analysis line must fail
# the read-back.
handoff-sdc: $(HANDOFF_MODES:%=$(HANDOFF_SDC_DIR)/%.read_back) handoff-sdc-broken-caught

.SECONDARY: $(HANDOFF_MODES:%=$(HANDOFF_SDC_DIR)/%.sdc) $(HANDOFF_MODES:%=$(HANDOFF_SDC_DIR)/%.figures) \
  $(HANDOFF_MODES:%=$(HANDOFF_SDC_DIR)/%.reference.sdc)

$(HANDOFF_SDC_DIR)/%.sdc $(HANDOFF_SDC_DIR)/%.figures: $(call content_stamp,final_netlist) $(call content_stamp,signoff_parasitics) \
    $(call content_stamp,flow_handoff_sdc) $(call content_stamp,flow_common) $(call content_stamp,constraints)
	@mkdir -p $(HANDOFF_SDC_DIR)/logs
	LAYOUT_DIR=$(LAYOUT) LAYOUT_SDC=$(LAYOUT_SDC) HANDOFF_MODE=$* HANDOFF_SPEF=$(HANDOFF_SLOW_SPEF) HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$*.sdc HANDOFF_FIGURES=$(HANDOFF_SDC_DIR)/$*.figures \
	  $(OPENROAD) -threads $(LAYOUT_THREADS) -no_splash -exit flow/handoff_sdc.tcl > $(HANDOFF_SDC_DIR)/logs/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_SDC_DIR)/logs/$*.log; exit 1; }

# The release's constraints of each mode on the hand-off netlist
$(HANDOFF_SDC_DIR)/%.reference.sdc: $(call content_stamp,final_netlist) $(call content_stamp,flow_handoff_sdc) \
    $(call content_stamp,flow_common) $(call content_stamp,constraints)
	@mkdir -p $(HANDOFF_SDC_DIR)/logs
	REFERENCE_SDC=$(dir $(LAYOUT_SDC))$*.sdc REFERENCE_NETLIST=$(LAYOUT)/final.v REFERENCE_OUT=$@ \
	  $(OPENROAD) -threads $(LAYOUT_THREADS) -no_splash -exit flow/handoff_sdc_reference.tcl > $(HANDOFF_SDC_DIR)/logs/$*_reference.log 2>&1 \
	  || { tail -20 $(HANDOFF_SDC_DIR)/logs/$*_reference.log; exit 1; }

HANDOFF_SDC_CHECK = CHECK_SDC=$(1) CHECK_FIGURES=$(2) CHECK_REFERENCE=$(3) CHECK_NETLIST=$(LAYOUT)/final.v \
  CHECK_SPEF=$(HANDOFF_SLOW_SPEF) $(OPENROAD) -threads $(LAYOUT_THREADS) -no_splash -exit flow/handoff_sdc_check.tcl

$(HANDOFF_SDC_DIR)/%.read_back: $(HANDOFF_SDC_DIR)/%.sdc $(HANDOFF_SDC_DIR)/%.figures $(HANDOFF_SDC_DIR)/%.reference.sdc
	$(call HANDOFF_SDC_CHECK,$<,$(HANDOFF_SDC_DIR)/$*.figures,$(HANDOFF_SDC_DIR)/$*.reference.sdc) \
	  > $(HANDOFF_SDC_DIR)/logs/$*_read_back.log 2>&1 || { tail -30 $(HANDOFF_SDC_DIR)/logs/$*_read_back.log; exit 1; }
	@grep -E "^(PASS|FAIL|here|where written|release's constraints|check_handoff_sdc)" $(HANDOFF_SDC_DIR)/logs/$*_read_back.log \
	  | sed -e 's/^/$*: /' | tee $@

# The clk period of the other speed grade, 137.5 or 162.5 MHz
HANDOFF_OTHER_PERIOD = if ($$0 ~ /^create_clock / && $$0 ~ / -name clk /) { \
  sub(/-period 7\.2727/, "-period @"); sub(/-period 6\.1538/, "-period 7.2727"); sub(/-period @/, "-period 6.1538") } print

handoff-sdc-broken-caught: $(HANDOFF_SDC_DIR)/func.sdc $(HANDOFF_SDC_DIR)/func.figures $(HANDOFF_SDC_DIR)/func.reference.sdc
	sed -e '$$a set_load -pin_load 0.025 [get_ports {out_spare}]' $< > $(HANDOFF_SDC_DIR)/broken_port.sdc
	sed -e '2i source /opt/signoff/sdc.tcl' $< > $(HANDOFF_SDC_DIR)/broken_source.sdc
	awk '{ $(HANDOFF_OTHER_PERIOD) }' $< > $(HANDOFF_SDC_DIR)/broken_period.sdc
	awk '/^set_case_analysis / { last = NR } { line[NR] = $$0 } END { for (n = 1; n <= NR; n++) if (n != last) print line[n] }' \
	  $< > $(HANDOFF_SDC_DIR)/broken_case.sdc
	@for broken in port:'constraints read without a warning' source:'nothing read from outside the file' \
	    period:"clocks and case analysis as in the release's constraints" case:"clocks and case analysis as in the release's constraints"; do \
	  name=$${broken%%:*}; verdict=$${broken#*:}; log=$(HANDOFF_SDC_DIR)/logs/broken_$$name.log; \
	  if cmp -s $< $(HANDOFF_SDC_DIR)/broken_$$name.sdc; then echo "the broken $$name changed nothing"; exit 1; fi; \
	  if $(call HANDOFF_SDC_CHECK,$(HANDOFF_SDC_DIR)/broken_$$name.sdc,$(HANDOFF_SDC_DIR)/func.figures,$(HANDOFF_SDC_DIR)/func.reference.sdc) > $$log 2>&1; then \
	    echo "the read-back passed constraints with a broken $$name"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$verdict" $$log || { echo "the read-back of the broken $$name failed elsewhere:"; tail -20 $$log; exit 1; }; \
	  echo "broken $$name:"; grep -A1 '^FAIL' $$log; \
	done

# Everything for the parent: GDS, netlist, sign-off SPEF per corner,
# standalone SDCs, LEF, timing views and the power report of the checks
handoff: handoff-parasitics handoff-views handoff-sdc $(LAYOUT)/final.gds
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/constraints
	cp $(LAYOUT)/final.gds $(HANDOFF)/alwar_scc.gds
	cp $(LAYOUT)/final.v $(HANDOFF)/alwar_scc.v
	for pair in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_PARASITICS)/$${pair#*:}.spef $(HANDOFF)/alwar_scc_$${pair%%:*}.spef; \
	done
	cp $(HANDOFF_MODES:%=$(HANDOFF_SDC_DIR)/%.sdc) $(HANDOFF)/constraints/
	cp $(VIEWS)/alwar_scc.lef $(VIEWS)/alwar_scc_slow.lib $(VIEWS)/alwar_scc_fast.lib $(HANDOFF)/
	@test -s $(CHECKS_OUT)/power_report/power_report.rst \
	  || { echo "handoff: no power report in $(CHECKS_OUT)/power_report; run make checks first"; exit 1; }
	cp -r $(CHECKS_OUT)/power_report $(HANDOFF)/power
	@ls $(HANDOFF) $(HANDOFF)/constraints
