# Layout steps up to a placed and timed design, then to the routed one and
# its GDS

BUILD ?= build
LAYOUT := $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/alwar_scc.v
LAYOUT_SDC ?= constraints/flow.sdc
LAYOUT_THREADS := 4
LAYPNR ?= laypnr
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LAYOUT_HOOKS := tools/layout_hooks.tcl
# A later release's settings files, sourced in turn after flow/settings.tcl;
# none keeps release 1.0's layout
LAYOUT_SETTINGS ?=
LAYOUT_COMMON := flow/settings.tcl flow/helpers.tcl $(LAYOUT_HOOKS) $(LAYOUT_SETTINGS)
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  LAYOUT_SETTINGS="$(LAYOUT_SETTINGS)"

# One laypnr step
define layout_step
	@mkdir -p $(LAYOUT)/logs
	$(LAYOUT_ENV) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
	  -log $(LAYOUT)/logs/$(1).log flow/$(2).tcl
endef

# Content stamps of the scripts, made by the including Makefile's content_rule
$(eval $(call content_rule,flow_common,$(LAYOUT_COMMON)))
# The constraints of the release that is laid out, beside its flow file
$(eval $(call content_rule,constraints,$(wildcard $(dir $(LAYOUT_SDC))*.sdc)))
$(eval $(call content_rule,flow_floorplan,flow/floorplan.tcl))
$(eval $(call content_rule,flow_macros,flow/macros.tcl))
$(eval $(call content_rule,flow_pin_registers,flow/pin_registers.tcl))
$(eval $(call content_rule,flow_pins,flow/pins.tcl flow/pin_order.txt))
$(eval $(call content_rule,flow_place_detail,flow/place_detail.tcl))
$(eval $(call content_rule,flow_place_first,flow/place_first.tcl flow/spares.tcl))
$(eval $(call content_rule,flow_place_global,flow/place_global.tcl))
$(eval $(call content_rule,flow_power,flow/power.tcl))
$(eval $(call content_rule,flow_scan_stitch,flow/scan_stitch.tcl))
$(eval $(call content_rule,flow_scan_swap,flow/scan_swap.tcl))
$(eval $(call content_rule,flow_setup,flow/setup.tcl))
$(eval $(call content_rule,flow_taps,flow/taps.tcl))
$(eval $(call content_rule,flow_timing_placed,flow/timing_placed.tcl))
$(eval $(call content_rule,flow_cts,flow/cts.tcl))
$(eval $(call content_rule,flow_sram_taps,flow/sram_taps.tcl))
$(eval $(call content_rule,flow_cts_repair,flow/cts_repair.tcl))
$(eval $(call content_rule,flow_global_route,flow/global_route.tcl))
$(eval $(call content_rule,flow_detail_route,flow/detail_route.tcl))
$(eval $(call content_rule,flow_eco,flow/eco.tcl))
$(eval $(call content_rule,flow_mode_timing,flow/mode_timing.tcl))
$(eval $(call content_rule,flow_fill,flow/fill.tcl))
$(eval $(call content_rule,flow_final,flow/final.tcl))
$(eval $(call content_rule,flow_gds_merge,flow/gds_merge.py))

.PHONY: layout layout-check layout-check-damaged layout-picture layout-clean
.PHONY: route gds route-check-trunks route-check-trunks-damaged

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

# Clock trees, repair and routing
route: $(LAYOUT)/final.def

$(LAYOUT)/4_1_cts.odb: $(call content_stamp,flow_cts) $(LAYOUT)/3_4_place_detail.odb $(call content_stamp,flow_common)
	$(call layout_step,4_1_cts,cts)

$(LAYOUT)/4_2_sram_taps.odb: $(call content_stamp,flow_sram_taps) $(LAYOUT)/4_1_cts.odb $(call content_stamp,flow_common)
	$(call layout_step,4_2_sram_taps,sram_taps)

$(LAYOUT)/4_3_cts_repair.odb: $(call content_stamp,flow_cts_repair) $(LAYOUT)/4_2_sram_taps.odb $(call content_stamp,flow_common)
	$(call layout_step,4_3_cts_repair,cts_repair)

$(LAYOUT)/5_1_global_route.odb: $(call content_stamp,flow_global_route) $(LAYOUT)/4_3_cts_repair.odb $(call content_stamp,flow_common)
	$(call layout_step,5_1_global_route,global_route)

$(LAYOUT)/5_2_detail_route.odb: $(call content_stamp,flow_detail_route) $(LAYOUT)/5_1_global_route.odb $(call content_stamp,flow_common)
	$(call layout_step,5_2_detail_route,detail_route)

# ECO on the routed database; each sign-off mode is timed before and after
# in a session of its own
SIGNOFF_MODES := func shift bist
define mode_timing
	for mode in $(SIGNOFF_MODES); do \
	  MODE_STAGE=$(1) MODE_NAME=$$mode $(LAYOUT_ENV) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(LAYOUT)/logs/$(1)_$$mode.log flow/mode_timing.tcl > /dev/null \
	    || { tail -20 $(LAYOUT)/logs/$(1)_$$mode.log; exit 1; }; \
	  cat $(LAYOUT)/reports/$(1)_$$mode.rpt; \
	done
endef

$(LAYOUT)/5_3_eco.odb: $(call content_stamp,flow_eco) $(call content_stamp,flow_mode_timing) $(LAYOUT)/5_2_detail_route.odb $(call content_stamp,flow_common)
	$(call mode_timing,5_2_detail_route)
	$(call layout_step,5_3_eco,eco)
	$(call mode_timing,5_3_eco)
	@grep -E '^(changes|rerouted|router markers|setup|hold)' $(LAYOUT)/reports/5_3_eco.rpt

$(LAYOUT)/5_4_fill.odb: $(call content_stamp,flow_fill) $(LAYOUT)/5_3_eco.odb $(call content_stamp,flow_common)
	$(call layout_step,5_4_fill,fill)

$(LAYOUT)/final.odb: $(call content_stamp,flow_final) $(LAYOUT)/5_4_fill.odb $(call content_stamp,flow_common)
	$(call layout_step,6_final,final)

# GDS: the final DEF with the kit's cell and SRAM layouts. The SRAM's own
# GDS holds empty corner and edge cells of its bit array.
IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_EMPTY_CELLS ?= RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
PYTHON_EXE ?= python3
GDS_MERGE = $(PYTHON_EXE) flow/gds_merge.py --top alwar_scc --map $(IHP_PLATFORM)/sg13g2.map \
  --lef $(IHP_PLATFORM)/lef/sg13g2_tech.lef --lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
  --lef $(IHP_REF)/sg13g2_sram/lef/$(SRAM_MASTER).lef \
  --gds $(IHP_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --gds $(IHP_REF)/sg13g2_sram/gds/$(SRAM_MASTER).gds \
  --allow-empty '$(SRAM_EMPTY_CELLS)'

gds: $(LAYOUT)/final.gds

$(LAYOUT)/final.gds: $(LAYOUT)/final.def $(call content_stamp,flow_gds_merge)
	$(GDS_MERGE) --def $< --out $@ > $(LAYOUT)/logs/gds_merge.log 2>&1 || { tail -20 $(LAYOUT)/logs/gds_merge.log; exit 1; }
	@tail -1 $(LAYOUT)/logs/gds_merge.log

# Clock trunks of the routed design
LAYOUT_TRUNKS = CHECK_DEF=$(1) $(OPENROAD) -threads $(LAYOUT_THREADS) -no_splash -exit flow/check_clock_trunks.tcl

route-check-trunks: $(LAYOUT)/final.def
	$(call LAYOUT_TRUNKS,$<) > $(LAYOUT)/logs/check_clock_trunks.log 2>&1 || { tail -40 $(LAYOUT)/logs/check_clock_trunks.log; exit 1; }
	@grep -E '^(PASS|FAIL|trunk wire|check_clock_trunks)' $(LAYOUT)/logs/check_clock_trunks.log

# Trunk check on damaged copies: the root trunk's Metal5 moved to Metal2,
# and the trunk rule taken off the first net that carries it
route-check-trunks-damaged: $(LAYOUT)/final.def
	sed -e '/^    - clknet_0_clk /,/;$$/s/NEW Metal5 (/NEW Metal2 (/' $< > $(LAYOUT)/damaged_trunk_layer.def
	sed -e '0,/ + NONDEFAULTRULE clock_trunk/s/ + NONDEFAULTRULE clock_trunk//' $< > $(LAYOUT)/damaged_trunk_rule.def
	@for damaged in layer rule; do \
	  if cmp -s $< $(LAYOUT)/damaged_trunk_$$damaged.def; then echo "the $$damaged damage changed nothing"; exit 1; fi; \
	  if $(call LAYOUT_TRUNKS,$(LAYOUT)/damaged_trunk_$$damaged.def) > $(LAYOUT)/logs/check_trunks_damaged_$$damaged.log 2>&1; then \
	    echo "the trunk check passed a layout with a damaged trunk $$damaged"; exit 1; \
	  fi; \
	  echo "damaged trunk $$damaged:"; grep -A2 '^FAIL' $(LAYOUT)/logs/check_trunks_damaged_$$damaged.log; \
	done

# DEFs beside the databases
$(LAYOUT)/%.def: $(LAYOUT)/%.odb
	@test -f $@

# Placed-design check
LAYOUT_CHECK = CHECK_DEF=$(1) CHECK_FLOORPLAN_DEF=$(LAYOUT)/2_1_floorplan.def LAYOUT_SDC=$(LAYOUT_SDC) \
  LAYOUT_SETTINGS="$(LAYOUT_SETTINGS)" $(OPENROAD) -threads $(LAYOUT_THREADS) -no_splash -exit flow/check_placed.tcl

layout-check: $(LAYOUT)/3_4_place_detail.def $(LAYOUT)/2_1_floorplan.def
	$(call LAYOUT_CHECK,$<) > $(LAYOUT)/logs/check_placed.log 2>&1 || { tail -40 $(LAYOUT)/logs/check_placed.log; exit 1; }
	@grep -E '^(PASS|FAIL|check_placed)' $(LAYOUT)/logs/check_placed.log

# Check on damaged copies; under a later release's settings, whose outline
# and pins stand where the released abstract has them, also the north group
# moved one pitch and a wider die
NORTH_PITCH_DBU := 10000
layout-check-damaged: $(LAYOUT)/3_4_place_detail.def $(LAYOUT)/2_1_floorplan.def
	sed -e '/^    - g_channel\\\[4\\\]\.u_weight_memory\.u_sram /s/ ) N / ) FS /' $< > $(LAYOUT)/damaged_macro.def
	sed -e '/^    - in_valid + NET in_valid/,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 1000000 )/' $< > $(LAYOUT)/damaged_pin.def
	sed -e '/^    - clk + NET clk/,/FIXED/s/FIXED ( [0-9]* \([0-9]*\) )/FIXED ( 100000 \1 )/' $< > $(LAYOUT)/damaged_clock_pin.def
	sed -e '/^    - g_lane\\\[0\\\]\.u_lms_lane\.[^ ]* sg13g2_sdfrbp/s/PLACED ( \([0-9]*\) [0-9]* )/PLACED ( \1 200000 )/' $< > $(LAYOUT)/damaged_unit.def
	awk 'NR == FNR { if (/^PINS/) pins = 1; if (/^END PINS/) pins = 0; \
	    if (pins && match($$0, /FIXED \( [0-9]+ [0-9]+ \)/)) { split(substr($$0, RSTART, RLENGTH), f, " "); if (f[4] > top) top = f[4] }; next } \
	  /^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && match($$0, /FIXED \( [0-9]+ [0-9]+ \)/) { split(substr($$0, RSTART, RLENGTH), f, " "); \
	    if (f[4] == top) $$0 = substr($$0, 1, RSTART - 1) "FIXED ( " f[3] + $(NORTH_PITCH_DBU) " " f[4] " )" substr($$0, RSTART + RLENGTH) } \
	  { print }' $< $< > $(LAYOUT)/damaged_north_group.def
	sed -e 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) /DIEAREA ( 0 0 ) ( 1\1 /' $< > $(LAYOUT)/damaged_outline.def
	@for damaged in macro pin clock_pin unit $(if $(LAYOUT_SETTINGS),north_group outline); do \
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
