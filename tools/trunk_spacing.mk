# Doubled spacing of the clock trunks on a routed layout, and on each
# released layout against its committed counts

BUILD ?= build
LAYOUT ?= $(BUILD)/layout
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECKS_OUT ?= $(BUILD)/checks
CHECKS_DEF ?= $(LAYOUT)/final.def
TRUNK_SPACING_DEF ?= $(CHECKS_DEF)
TRUNK_SPACING_OUT ?= $(CHECKS_OUT)/trunk_spacing
TRUNK_SPACING = TRUNK_SPACING_DEF=$(1) LAYOUT_SETTINGS="$(2)" \
  $(OPENROAD) -python -no_splash -exit flow/check_trunk_spacing.py
TRUNK_SPACING_LINES := ^(trunk spacing of|rule |trunk nets|segments|shapes|allowed|nearest|  |counts|PASS|FAIL|ERROR|check_trunk_spacing)

.PHONY: route-check-trunk-spacing route-check-trunk-spacing-damaged route-check-trunk-spacing-released \
  route-check-trunk-spacing-released-record

route-check-trunk-spacing: $(TRUNK_SPACING_DEF)
	@mkdir -p $(TRUNK_SPACING_OUT)
	@$(call TRUNK_SPACING,$<,$(LAYOUT_SETTINGS)) > $(TRUNK_SPACING_OUT)/check.log 2>&1; status=$$?; \
	  grep -E '$(TRUNK_SPACING_LINES)' $(TRUNK_SPACING_OUT)/check.log || tail -20 $(TRUNK_SPACING_OUT)/check.log; \
	  [ $$status -eq 0 ] && grep -q '^check_trunk_spacing: pass' $(TRUNK_SPACING_OUT)/check.log

# Damaged copies
# neighbour: the first Metal5 wire of a net without a rule moved beside the
# middle of the root trunk's first long Metal5 wire, 510 DEF units between
# centres, which is half the rule width, the default spacing of 0.21 um and
# half a default width; rule: the rule's spacing taken out; wire: that
# trunk wire made diagonal, which the DEF reader takes and this check
# cannot draw; missing: no DEF at all
TRUNK_SPACING_BESIDE := 510
TRUNK_SPACING_NEIGHBOUR_LENGTH := 10000
TRUNK_SPACING_TRUNK_LENGTH := 20000

define trunk_spacing_damaged
	@if $(call TRUNK_SPACING,$(TRUNK_SPACING_OUT)/damaged_$(1).def,$(LAYOUT_SETTINGS)) \
	    > $(TRUNK_SPACING_OUT)/damaged_$(1).log 2>&1; then \
	  echo "the trunk spacing check passed the $(1) damage"; exit 1; \
	fi
	@grep -q -e '$(2)' $(TRUNK_SPACING_OUT)/damaged_$(1).log || { \
	  echo "the $(1) damage failed for another reason:"; grep -E '^(FAIL|ERROR)' $(TRUNK_SPACING_OUT)/damaged_$(1).log; \
	  tail -5 $(TRUNK_SPACING_OUT)/damaged_$(1).log; exit 1; }
	@echo "$(1) damage:"; grep -E '^(FAIL|ERROR)' $(TRUNK_SPACING_OUT)/damaged_$(1).log; \
	  grep -m 1 -e '$(2)' $(TRUNK_SPACING_OUT)/damaged_$(1).log | grep -v -E '^(FAIL|ERROR)' || true
endef

route-check-trunk-spacing-damaged: $(TRUNK_SPACING_DEF)
	@mkdir -p $(TRUNK_SPACING_OUT)
	awk -v beside=$(TRUNK_SPACING_BESIDE) -v half=$$(( $(TRUNK_SPACING_NEIGHBOUR_LENGTH) / 2 )) \
	    -v long=$(TRUNK_SPACING_TRUNK_LENGTH) ' \
	  NR == FNR { \
	    if (/^    - /) root = $$2 == "clknet_0_clk"; \
	    if (root && !found && $$1 == "NEW" && $$2 == "Metal5" && NF == 10 && $$9 == "*") { \
	      low = $$4 < $$8 ? $$4 : $$8; high = $$4 < $$8 ? $$8 : $$4; \
	      if (high - low >= long) { found = 1; middle = int((low + high) / 2); y = $$5 } \
	    } \
	    next \
	  } \
	  /^    - / { ruled = 0 } \
	  /NONDEFAULTRULE/ { ruled = 1 } \
	  found && !moved && !ruled && $$1 == "NEW" && $$2 == "Metal5" && NF == 10 && $$9 == "*" { \
	    $$4 = middle - half; $$5 = y + beside; $$8 = middle + half; moved = 1 \
	  } \
	  { print }' $< $< > $(TRUNK_SPACING_OUT)/damaged_neighbour.def
	sed -e '/^NONDEFAULTRULES/,/^END NONDEFAULTRULES/s/ SPACING [0-9]*//' $< > $(TRUNK_SPACING_OUT)/damaged_rule.def
	awk -v long=$(TRUNK_SPACING_TRUNK_LENGTH) ' \
	  /^    - / { root = $$2 == "clknet_0_clk" } \
	  root && !bent && $$1 == "NEW" && $$2 == "Metal5" && NF == 10 && $$9 == "*" && ($$8 - $$4 >= long || $$4 - $$8 >= long) { \
	    $$9 = $$5 + 1000; bent = 1 \
	  } \
	  { print }' $< > $(TRUNK_SPACING_OUT)/damaged_wire.def
	rm -f $(TRUNK_SPACING_OUT)/damaged_missing.def
	@for damaged in neighbour rule wire; do \
	  if cmp -s $< $(TRUNK_SPACING_OUT)/damaged_$$damaged.def; then echo "the $$damaged damage changed nothing"; exit 1; fi; \
	done
	$(call trunk_spacing_damaged,neighbour,^  clknet_0_clk Metal5 .*: 0\.210 um from )
	$(call trunk_spacing_damaged,rule,^ERROR check_trunk_spacing: .* keeps no spacing on Metal3)
	$(call trunk_spacing_damaged,wire,^ERROR check_trunk_spacing: cannot read the wire of clknet_0_clk: a diagonal wire)
	$(call trunk_spacing_damaged,missing,^ERROR check_trunk_spacing: TRUNK_SPACING_DEF must name a readable DEF)

# Released layouts
# These stay as they were released, so a shortfall there is recorded, not
# mended: the run passes while each release's counts match the committed
# ones, and fails on a change either way. Nothing is built here; a missing
# layout fails the run.
TRUNK_SPACING_RELEASED := checks/trunk_spacing_released.txt
TRUNK_SPACING_RUNS := $(BUILD)/trunk_spacing
TRUNK_SPACING_RELEASES := 1.0 1.1 1.2 1.3 1.3.1 1.4
trunk_spacing_layout_1.0 = $(BUILD)/layout
trunk_spacing_layout_1.1 = $(ECO_LAYOUT)
trunk_spacing_layout_1.2 = $(R12_LAYOUT)
trunk_spacing_layout_1.3 = $(R13_LAYOUT)
trunk_spacing_layout_1.3.1 = $(R131_LAYOUT)
trunk_spacing_layout_1.4 = $(R14_LAYOUT)
trunk_spacing_settings_1.2 = $(R12_SETTINGS)
trunk_spacing_settings_1.3 = $(R13_SETTINGS)
trunk_spacing_settings_1.3.1 = $(R131_SETTINGS)
trunk_spacing_settings_1.4 = $(R14_SETTINGS)
TRUNK_SPACING_RELEASE_RUNS := $(addprefix trunk-spacing-release-,$(TRUNK_SPACING_RELEASES))
TRUNK_SPACING_HEADER := \# Trunk spacing counts of the released layouts, written by make route-check-trunk-spacing-released-record

.PHONY: $(TRUNK_SPACING_RELEASE_RUNS)
$(TRUNK_SPACING_RELEASE_RUNS): trunk-spacing-release-%:
	@mkdir -p $(TRUNK_SPACING_RUNS)
	@$(call TRUNK_SPACING,$(trunk_spacing_layout_$*)/final.def,$(trunk_spacing_settings_$*)) \
	    > $(TRUNK_SPACING_RUNS)/$*.log 2>&1; status=$$?; \
	  if [ $$status -gt 1 ] || ! grep -q '^counts: ' $(TRUNK_SPACING_RUNS)/$*.log; then \
	    echo "release $*: the trunk spacing check did not run"; grep '^ERROR' $(TRUNK_SPACING_RUNS)/$*.log \
	      || tail -20 $(TRUNK_SPACING_RUNS)/$*.log; exit 1; \
	  fi

trunk_spacing_counts = for release in $(TRUNK_SPACING_RELEASES); do \
	  sed -n "s/^counts: /$$release: /p" $(TRUNK_SPACING_RUNS)/$$release.log; \
	done

route-check-trunk-spacing-released: $(TRUNK_SPACING_RELEASE_RUNS)
	@for release in $(TRUNK_SPACING_RELEASES); do \
	  echo "release $$release:"; grep -E '^(segments short|nearest|  |FAIL)' $(TRUNK_SPACING_RUNS)/$$release.log; \
	done
	@{ echo '$(TRUNK_SPACING_HEADER)'; $(trunk_spacing_counts); } > $(TRUNK_SPACING_RUNS)/released.txt
	@if diff $(TRUNK_SPACING_RELEASED) $(TRUNK_SPACING_RUNS)/released.txt; then \
	  echo "trunk spacing of the released layouts: as recorded in $(TRUNK_SPACING_RELEASED)"; \
	else \
	  echo "trunk spacing of the released layouts: changed from $(TRUNK_SPACING_RELEASED) (< recorded, > now)"; exit 1; \
	fi

route-check-trunk-spacing-released-record: $(TRUNK_SPACING_RELEASE_RUNS)
	@{ echo '$(TRUNK_SPACING_HEADER)'; $(trunk_spacing_counts); } > $(TRUNK_SPACING_RELEASED)
	@cat $(TRUNK_SPACING_RELEASED)
