# Workload power over the whole run and over the frames, at the fast and the
# typical corner, split into groups, with the drop and current density over
# the frames; one release at a time (POWER_RELEASE = 1.0, 1.1, 1.2, 1.4)

POWER_RELEASE ?= 1.1
ifeq ($(POWER_RELEASE),1.0)
POWER_CONFIG ?= signoff/alwar_scc.toml
POWER_LAYOUT ?= $(BUILD)/layout
else
POWER_CONFIG ?= signoff/alwar_scc_$(subst .,v,$(POWER_RELEASE)).toml
POWER_LAYOUT ?= $(BUILD)/$(POWER_RELEASE)/layout
endif
POWER_NETLIST ?= $(POWER_LAYOUT)/final.v
POWER_DEF ?= $(POWER_LAYOUT)/final.def
POWER_DIR ?= $(BUILD)/power/$(POWER_RELEASE)
POWER_RUNS ?= whole_fast frames_fast whole_typical frames_typical
POWER_DENSITY_RUN ?= frames_fast
POWER_CORES := 4
POWER_SIDE_BY_SIDE := 2

POWER_OUT = $(BUILD)/signoff/power_$(POWER_RELEASE)_$(1)
POWER_IR ?= $(call POWER_OUT,$(POWER_DENSITY_RUN))/ir

POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LIBERTY := --liberty $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --liberty $(POWER_KIT)/sg13g2_sram/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
# Release 1.2's and 1.4's own configurations already count the frames, and
# release 1.4's start just after the same clock edge as the others', at
# 14,384.6 ns at 6.1538 ns
POWER_WINDOWED := $(if $(filter 1.2 1.4,$(POWER_RELEASE)),--windowed)
POWER_FROM_NS ?= $(if $(filter 1.4,$(POWER_RELEASE)),14384.6,17000)
POWER_WINDOW = python3 checks/power_window.py $(1) --window $(2) --corner $(3) --out $(4) --from-ns $(POWER_FROM_NS) \
  $(POWER_WINDOWED)
# The sub-makes read the makefile that this one was started with
POWER_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
POWER_GROUPS = python3 checks/power_groups.py $(1) --netlist $(2) $(POWER_LIBERTY) --settings flow/settings.tcl

.PHONY: power-windows power-copies power-runs power-groups power-density power-window-fails power-groups-fails \
  power-clean

# The layouts are built elsewhere: the targets here only read them, and
# name no file of the build folder that another rule makes.
power-windows:
	+$(POWER_MAKE) power-runs
	+$(POWER_MAKE) power-groups
	+$(POWER_MAKE) power-density

power-copies: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).toml)

$(POWER_DIR)/%.toml: $(POWER_CONFIG) checks/power_window.py
	$(call POWER_WINDOW,$<,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@)
	signoff validate $@ > /dev/null

# Two runs at a time, each with its own output folder
power-runs: power-copies
	+$(POWER_MAKE) -j $(POWER_SIDE_BY_SIDE) \
	  $(foreach run,$(POWER_RUNS),$(call POWER_OUT,$(run))/report.json)

$(call POWER_OUT,%)/report.json: $(POWER_DIR)/%.toml
	@test -f $(POWER_DEF) && test -f $(POWER_NETLIST) || { echo "no layout of release $(POWER_RELEASE)"; exit 1; }
	signoff run $< --only power,ir --out $(call POWER_OUT,$*) -j $(POWER_CORES) > $(POWER_DIR)/$*.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$*.log; exit 1; }
	@tail -3 $(POWER_DIR)/$*.log

power-groups:
	@for run in $(POWER_RUNS); do \
	  $(call POWER_GROUPS,$(call POWER_OUT,$$run),$(POWER_NETLIST)) > $(POWER_DIR)/groups_$$run.log 2>&1; status=$$?; \
	  echo "== release $(POWER_RELEASE), $$run"; cat $(POWER_DIR)/groups_$$run.log; \
	  [ $$status = 0 ] || exit $$status; \
	done

# The project's current density check on the frames at the fast corner
power-density: CHECKS_DEF = $(POWER_DEF)
power-density:
	@test -f $(POWER_DEF) || { echo "no layout of release $(POWER_RELEASE)"; exit 1; }
	@$(call CURRENT_DENSITY,$(POWER_IR)) > $(POWER_DIR)/current_density_$(POWER_DENSITY_RUN).log 2>&1; status=$$?; \
	  cat $(POWER_DIR)/current_density_$(POWER_DENSITY_RUN).log; exit $$status

# A configuration that already has a window, and one without a [power] table
power-window-fails: $(POWER_DIR)/frames_fast.toml
	@mkdir -p $(POWER_DIR)/bad
	@if $(call POWER_WINDOW,$<,frames,fast,$(POWER_DIR)/bad/twice.toml) > $(POWER_DIR)/bad/twice.log 2>&1; then \
	  echo "the window copy passed a configuration with a window"; exit 1; \
	fi
	@grep '^FAIL.*already has a power window' $(POWER_DIR)/bad/twice.log
	awk '/^\[/ { power = $$0 == "[power]" } !power { print }' $(POWER_CONFIG) > $(POWER_DIR)/bad/no_power.toml
	@if cmp -s $(POWER_CONFIG) $(POWER_DIR)/bad/no_power.toml; then echo "taking out [power] changed nothing"; exit 1; fi
	@if $(call POWER_WINDOW,$(POWER_DIR)/bad/no_power.toml,frames,fast,$(POWER_DIR)/bad/none.toml) \
	    > $(POWER_DIR)/bad/no_power.log 2>&1; then \
	  echo "the window copy passed a configuration without [power]"; exit 1; \
	fi
	@grep '^FAIL.*no \[power\] table' $(POWER_DIR)/bad/no_power.log

# Bad copies of the frames run's instance table: one row cut short, one
# instance that the netlist lacks, every value 1% higher, and no table at
# all. Each case names a phrase that its failure must print.
POWER_TSV = $(call POWER_OUT,$(POWER_DENSITY_RUN))/power/instances.tsv
POWER_DAMAGE := short:cannot.read unknown:are.not.in.the.netlist scaled:differs.from.power_mw missing:no.instance.table

power-groups-fails:
	@test -f $(POWER_TSV) || { echo "no instance table at $(POWER_TSV)"; exit 1; }
	@rm -rf $(POWER_DIR)/bad_groups
	@for bad in short unknown scaled missing; do \
	  mkdir -p $(POWER_DIR)/bad_groups/$$bad/power && \
	  ln -s "$$(readlink -f $(call POWER_OUT,$(POWER_DENSITY_RUN))/report.json)" $(POWER_DIR)/bad_groups/$$bad/ || exit 1; \
	done
	awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 && !done && $$2 ~ /dfrbpq/ { NF = 4; done = 1 } { print }' \
	  $(POWER_TSV) > $(POWER_DIR)/bad_groups/short/power/instances.tsv
	awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 && !done && $$2 ~ /dfrbpq/ { $$1 = $$1 "_renamed"; done = 1 } { print }' \
	  $(POWER_TSV) > $(POWER_DIR)/bad_groups/unknown/power/instances.tsv
	awk -F'\t' 'BEGIN { OFS = "\t"; OFMT = "%.12g" } NR > 1 { for (i = 3; i <= 6; i++) $$i = $$i * 1.01 } { print }' \
	  $(POWER_TSV) > $(POWER_DIR)/bad_groups/scaled/power/instances.tsv
	@for case in $(POWER_DAMAGE); do \
	  bad=$${case%%:*}; phrase=$${case#*:}; \
	  if [ $$bad != missing ] && cmp -s $(POWER_TSV) $(POWER_DIR)/bad_groups/$$bad/power/instances.tsv; then \
	    echo "the $$bad damage changed nothing"; exit 1; \
	  fi; \
	  if $(call POWER_GROUPS,$(POWER_DIR)/bad_groups/$$bad,$(POWER_NETLIST)) > $(POWER_DIR)/bad_groups/$$bad.log 2>&1; then \
	    echo "the power groups passed the $$bad damage"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL.*$$phrase" $(POWER_DIR)/bad_groups/$$bad.log; then \
	    echo "the $$bad damage failed for another reason:"; grep '^FAIL' $(POWER_DIR)/bad_groups/$$bad.log; exit 1; \
	  fi; \
	  echo "$$bad: $$(grep '^FAIL' $(POWER_DIR)/bad_groups/$$bad.log)"; \
	done

power-clean:
	rm -rf $(POWER_DIR) $(foreach run,$(POWER_RUNS),$(call POWER_OUT,$(run)))

# Saving of release 1.2's new gates, estimated from release 1.1's power over
# the frames at the fast corner before release 1.2's layout; and the same on
# a copy of that run's table without the NCO increments, which must fail
GATING_RUN ?= $(BUILD)/signoff/power_1.1_frames_fast
GATING_SAVINGS = python3 checks/gating_savings.py $(1) --before $(BUILD)/1.1/layout/final.v \
  --after $(BUILD)/1.2/synth/alwar_scc.v $(POWER_LIBERTY) --settings flow/settings.tcl

.PHONY: gating-savings gating-savings-fails

gating-savings:
	@$(call GATING_SAVINGS,$(GATING_RUN))

gating-savings-fails:
	@rm -rf $(POWER_DIR)/bad_gating && mkdir -p $(POWER_DIR)/bad_gating/power
	cp $(GATING_RUN)/report.json $(POWER_DIR)/bad_gating/
	grep -v '^u_nco_bank\.inc' $(GATING_RUN)/power/instances.tsv > $(POWER_DIR)/bad_gating/power/instances.tsv || true
	@if $(call GATING_SAVINGS,$(POWER_DIR)/bad_gating) > $(POWER_DIR)/bad_gating/run.log 2>&1; then \
	  echo "the saving estimate passed a table without the increments"; exit 1; fi
	@grep '^FAIL.*not in its table' $(POWER_DIR)/bad_gating/run.log
