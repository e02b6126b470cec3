# Layout steps up to a placed and timed design

BUILD ?= build
LAYOUT := $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/alwar_scc.v
LAYOUT_SDC ?= constraints/flow.sdc
LAYOUT_THREADS := 4
LAYPNR ?= laypnr
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LAYOUT_COMMON := flow/settings.tcl flow/helpers.tcl
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC)

# One laypnr step
define layout_step
	@mkdir -p $(LAYOUT)/logs
	$(LAYOUT_ENV) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
	  -log $(LAYOUT)/logs/$(1).log flow/$(2).tcl
endef

# Content stamps of the scripts, made by the including Makefile's content_rule
$(eval $(call content_rule,flow_common,$(LAYOUT_COMMON)))
$(eval $(call content_rule,constraints,$(wildcard constraints/*.sdc)))
$(eval $(call content_rule,flow_floorplan,flow/floorplan.tcl))
$(eval $(call content_rule,flow_macros,flow/macros.tcl))
$(eval $(call content_rule,flow_pin_registers,flow/pin_registers.tcl))
$(eval $(call content_rule,flow_pins,flow/pins.tcl flow/pin_order.txt))
$(eval $(call content_rule,flow_place_detail,flow/place_detail.tcl))
$(eval $(call content_rule,flow_place_first,flow/place_first.tcl))
$(eval $(call content_rule,flow_place_global,flow/place_global.tcl))
$(eval $(call content_rule,flow_power,flow/power.tcl))
$(eval $(call content_rule,flow_scan_stitch,flow/scan_stitch.tcl))
$(eval $(call content_rule,flow_scan_swap,flow/scan_swap.tcl))
$(eval $(call content_rule,flow_setup,flow/setup.tcl))
$(eval $(call content_rule,flow_taps,flow/taps.tcl))
$(eval $(call content_rule,flow_timing_placed,flow/timing_placed.tcl))

.PHONY: layout layout-check layout-check-damaged layout-picture layout-clean

layout: $(LAYOUT)/reports/3_5_timing.rpt

$(LAYOUT)/1_setup.odb: $(call content_stamp,flow_setup) $(LAYOUT_NETLIST) $(call content_stamp,constraints) $(call content_stamp,flow_common)
	$(call layout_step,1_setup,setup)

$(LAYOUT)/2_1_floorplan.odb: $(call content_stamp,flow_floorplan) $(LAYOUT)/1_setup.odb $(call content_stamp,flow_common)
	$(call layout_step,2_1_floorplan,floorplan)

$(LAYOUT)/2_2_pins.odb: $(call content_stamp,flow_pins) $(LAYOUT)/2_1_floorplan.odb $(call content_stamp,flow_common)
	$(call layout_step,2_2_pins,pins)

$(LAYOUT)/2_3_macros.odb: $(call content_stamp,flow_macros) $(LAYOUT)/2_2_pins.odb $(call content_stamp,flow_common)
	$(call layout_step,2_3_macros,macros)

$(LAYOUT)/2_4_scan_swap.odb: $(call content_stamp,flow_scan_swap) $(LAYOUT)/2_3_macros.odb $(call content_stamp,flow_common)
	$(call layout_step,2_4_scan_swap,scan_swap)

$(LAYOUT)/2_5_taps.odb: $(call content_stamp,flow_taps) $(LAYOUT)/2_4_scan_swap.odb $(call content_stamp,flow_common)
	$(call layout_step,2_5_taps,taps)

$(LAYOUT)/2_6_power.odb: $(call content_stamp,flow_power) $(LAYOUT)/2_5_taps.odb $(call content_stamp,flow_common)
	$(call layout_step,2_6_power,power)

$(LAYOUT)/2_7_pin_registers.odb: $(call content_stamp,flow_pin_registers) $(LAYOUT)/2_6_power.odb $(call content_stamp,flow_common)
	$(call layout_step,2_7_pin_registers,pin_registers)

$(LAYOUT)/3_1_place_first.odb: $(call content_stamp,flow_place_first) $(LAYOUT)/2_7_pin_registers.odb $(call content_stamp,flow_common)
	$(call layout_step,3_1_place_first,place_first)

$(LAYOUT)/3_2_scan_stitch.odb: $(call content_stamp,flow_scan_stitch) $(LAYOUT)/3_1_place_first.odb $(call content_stamp,flow_common)
	$(call layout_step,3_2_scan_stitch,scan_stitch)

$(LAYOUT)/3_3_place_global.odb: $(call content_stamp,flow_place_global) $(LAYOUT)/3_2_scan_stitch.odb $(call content_stamp,flow_common)
	$(call layout_step,3_3_place_global,place_global)

$(LAYOUT)/3_4_place_detail.odb: $(call content_stamp,flow_place_detail) $(LAYOUT)/3_3_place_global.odb $(call content_stamp,flow_common)
	$(call layout_step,3_4_place_detail,place_detail)

$(LAYOUT)/reports/3_5_timing.rpt: $(call content_stamp,flow_timing_placed) $(LAYOUT)/3_4_place_detail.odb $(call content_stamp,flow_common)
	$(call layout_step,3_5_timing,timing_placed)

# DEFs beside the databases
$(LAYOUT)/%.def: $(LAYOUT)/%.odb
	@test -f $@

# Placed-design check
LAYOUT_CHECK = CHECK_DEF=$(1) CHECK_FLOORPLAN_DEF=$(LAYOUT)/2_1_floorplan.def LAYOUT_SDC=$(LAYOUT_SDC) \
  $(OPENROAD) -threads $(LAYOUT_THREADS) -no_splash -exit flow/check_placed.tcl

layout-check: $(LAYOUT)/3_4_place_detail.def $(LAYOUT)/2_1_floorplan.def
	$(call LAYOUT_CHECK,$<) > $(LAYOUT)/logs/check_placed.log 2>&1 || { tail -40 $(LAYOUT)/logs/check_placed.log; exit 1; }
	@grep -E '^(PASS|FAIL|check_placed)' $(LAYOUT)/logs/check_placed.log

# Check on damaged copies
layout-check-damaged: $(LAYOUT)/3_4_place_detail.def $(LAYOUT)/2_1_floorplan.def
	sed -e '/^    - g_channel\\\[4\\\]\.u_weight_memory\.u_sram /s/ ) N / ) FS /' $< > $(LAYOUT)/damaged_macro.def
	sed -e '/^    - in_valid + NET in_valid/,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 1000000 )/' $< > $(LAYOUT)/damaged_pin.def
	@for damaged in macro pin; do \
	  if cmp -s $< $(LAYOUT)/damaged_$$damaged.def; then echo "the $$damaged damage changed nothing"; exit 1; fi; \
	  if $(call LAYOUT_CHECK,$(LAYOUT)/damaged_$$damaged.def) > $(LAYOUT)/logs/check_damaged_$$damaged.log 2>&1; then \
	    echo "the check passed a layout with a damaged $$damaged"; exit 1; \
	  fi; \
	  echo "damaged $$damaged:"; grep -A1 '^FAIL' $(LAYOUT)/logs/check_damaged_$$damaged.log; \
	done

# Picture of the placed design
layout-picture: $(LAYOUT)/3_4_place_detail.png

$(LAYOUT)/%.png: $(LAYOUT)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT)/logs/picture_$*.log 2>&1
	@test -s $@

layout-clean:
	rm -rf $(LAYOUT)
