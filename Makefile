# ALWAR-SCC: bench, synthesis, layout and sign-off

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD ?= build
LANES ?= 2
SIGNOFF_CONFIG := signoff/alwar_scc.toml
SIGNOFF_CORES ?= 8
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# Weight SRAM and its bench model; the derivative's make include gives its own
SRAM_MASTER ?= RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_MODEL ?= tb/sram_2p_256x32_model.sv

# Content stamps
# A stamp is rewritten only when the content of its files changes, so a
# stage reruns after an edit and not after a checkout that only moved dates.
STAMPS := $(BUILD)/stamps
content_stamp = $(STAMPS)/$(1).md5
# Makes side by side may refresh one stamp at once, so each writes a file
# of its own and moves it into place.
define content_rule
$(STAMPS)/$(1).md5: FORCE
	@mkdir -p $(STAMPS)
	@new=$$@.$$$$$$$$.new; md5sum $(2) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

.PHONY: FORCE

include tools/tools.mk
include tools/synth.mk
include tools/layout.mk
include checks/checks.mk
include tools/gatesim.mk
include tools/handoff.mk
include tools/eco.mk
include tools/release_1v2.mk
include tools/release_1v3.mk
include tools/release_1v3v1.mk
include tools/sample.mk
include tools/release_1v4.mk
include tools/release_sp.mk
include tools/release_sp_function.mk
include tools/trunk_spacing.mk
include tools/sram_energy.mk
include checks/power.mk
include checks/estimate.mk

.PHONY: all ci ci-function ci-function-1v1 ci-function-1v2 ci-function-1v3 ci-function-1v3v1 ci-function-1v4 ci-function-sp \
  ci-layout ci-layout-1v2 ci-layout-1v3 ci-layout-sp \
  cases cases-check docs-check bench signoff signoff-layouts signoff-1v0 signoff-own signoff-early release \
  readme-picture readme-picture-1v2 readme-picture-1v3 readme-picture-1v4 readme-picture-sp clean

all: layout

# Vectors from the reference model
cases:
	python3 model/make_cases.py

cases-check:
	python3 model/make_cases.py --check

# Documents
docs-check:
	@for document in README.rst doc/*.rst runs/*.rst tools/README.rst; do \
	  [ -f $$document ] || continue; \
	  python3 -c "import sys, docutils.core; docutils.core.publish_doctree(open(sys.argv[1]).read(), source_path=sys.argv[1], settings_overrides={'report_level': 2, 'halt_level': 2, 'traceback': False})" $$document \
	    || { echo "docs-check: $$document"; exit 1; }; \
	done

# Bench and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(SIGNOFF_CORES)

# Constraints and taps of the placed design
signoff-early: $(LAYOUT)/3_4_place_detail.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early -j $(SIGNOFF_CORES)

# Whole sign-off from a clean checkout: layout to GDS, the sign-off command
# in every mode and corner, then the project's own checks of the final
# layout; then the same for release 1.1, the ECO on that layout (see
# tools/eco.mk), for release 1.2, a new layout of release 1.1's design with
# clock gates (see tools/release_1v2.mk), for release 1.3, release 1.2's
# design with spare cells and the version in metal (see
# tools/release_1v3.mk), for release 1.3.1, a metal-only change on
# release 1.3's layout (see tools/release_1v3v1.mk), and for release 1.4,
# the 162.5 MHz speed grade laid out anew (see tools/release_1v4.mk), one
# whole sign-off at a time. A miss listed in
# signoff/pending, where there is one, leaves the verdict open.
# The timing views and the LEF are built first, since the run compares them
# with the committed ones. SIGNOFF_ARGS = --record rewrites runs/signoff.csv.
SIGNOFF_OUT := $(BUILD)/signoff/alwar_scc
SIGNOFF_ARGS ?=
FINAL := $(LAYOUT)/final

signoff:
	@echo "signoff: layouts of releases 1.0, 1.2, 1.3 and 1.4 and of ALWAR-SCC-SP 1.0 from $$(date +%T)"
	$(MAKE) r14-src sp-src
	$(MAKE) -j4 --output-sync=target signoff-layouts
	@echo "signoff: release 1.0 from $$(date +%T)"
	$(MAKE) signoff-1v0
	@echo "signoff: release 1.1 from $$(date +%T)"
	$(MAKE) eco-signoff
	@echo "signoff: release 1.2 from $$(date +%T)"
	$(MAKE) r12-signoff
	@echo "signoff: release 1.3 from $$(date +%T)"
	$(MAKE) r13-signoff
	@echo "signoff: release 1.3.1 from $$(date +%T)"
	$(MAKE) r131-signoff
	@echo "signoff: release 1.4 from $$(date +%T)"
	$(MAKE) r14-signoff
	@echo "signoff: ALWAR-SCC-SP 1.0 from $$(date +%T)"
	$(MAKE) sp-signoff
	$(MAKE) route-check-trunk-spacing-released
	@echo "signoff: done at $$(date +%T)"

# Releases 1.2, 1.3 and 1.4 and the derivative need only committed files for
# their synthesis and layout, so they build beside release 1.0's; release
# 1.3.1's change and synthesis follow release 1.3's layout
signoff-layouts: gds handoff-views r12-views r13-views r14-views sp-views
	$(MAKE) --no-print-directory r131-synth r131-views

signoff-1v0: gds handoff-views
	$(MAKE) supply-sources CHECKS_DEF=$(FINAL).def
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) signoff-own

# Release: the whole run with the release bars, where nothing may be open,
# then the own checks and the hand-off, for releases 1.0 to 1.4 and
# ALWAR-SCC-SP 1.0.
release:
	$(MAKE) signoff SIGNOFF_ARGS=--release

signoff-own:
	$(MAKE) gate-scan gate-scan-broken-caught gate-reset-x gate-bist GATE_NETLIST=$(FINAL).v
	$(MAKE) checks checks-fail CHECKS_DEF=$(FINAL).def CHECKS_IR=$(SIGNOFF_OUT)/ir
	$(MAKE) route-check-trunks route-check-trunks-damaged layout-check
	$(MAKE) handoff

# Landing check: the function checks of each release beside the layout
# chains of releases 1.0 and 1.2. The patched copies come first, since
# several of these build on them.
ci:
	$(MAKE) r14-src sp-src
	$(MAKE) -j11 --output-sync=target ci-function ci-function-1v1 ci-function-1v2 ci-function-1v3 ci-function-1v3v1 \
	  ci-function-1v4 ci-function-sp ci-layout ci-layout-1v2 ci-layout-1v3 ci-layout-sp SIGNOFF_CORES=2

ci-function: cases-check docs-check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function -j $(SIGNOFF_CORES)

# Release 1.1's bench, coverage and mutants on the patched copy
ci-function-1v1: eco-src
	cd $(ECO_SRC) && python3 model/make_cases.py --check
	$(MAKE) --no-print-directory eco-unit eco-bench-on-release
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function-1v1 -j $(SIGNOFF_CORES)

# Release 1.2's bench, coverage and mutants on its patched copy, and the
# proof of its RTL against release 1.1's
ci-function-1v2: r12-src
	cd $(R12_SRC) && python3 model/make_cases.py --check
	$(MAKE) --no-print-directory r12-function
	$(MAKE) --no-print-directory r12-rtl-proof

# Release 1.3's bench, coverage and mutants on its patched copy, and the
# unit bench of the lanes' configuration compare with its mutant
ci-function-1v3: r13-src
	cd $(R13_SRC) && python3 model/make_cases.py --check
	$(MAKE) --no-print-directory r13-function
	$(MAKE) --no-print-directory r13-unit

# Release 1.3.1's bench, coverage and mutants on its patched copy, and its
# new runs on release 1.3's RTL, where each must fail
ci-function-1v3v1: r131-src
	cd $(R131_SRC) && python3 model/make_cases.py --check
	$(MAKE) --no-print-directory r131-function
	$(MAKE) --no-print-directory r131-bench-fails

# Release 1.4's bench, coverage and mutants on its patched copy, the locked
# vectors at 162.5 MHz, which must fail on the bench's planning alone, and
# the tone_move run on both copies without the phase-sample change, which
# must fail at frame n + 2
ci-function-1v4: r14-src
	cd $(R14_SRC) && python3 model/make_cases.py --check
	$(MAKE) --no-print-directory r14-function
	$(MAKE) --no-print-directory r14-bench-locked
	$(MAKE) --no-print-directory sample-bench-fails

# The derivative's bench, coverage and mutants on its patched copy, its SRAM
# model against the kit's, and the write-on-read copy that the locked bench
# must fail
ci-function-sp: sp-src
	cd $(SP_SRC) && python3 model/make_cases.py --check
	$(MAKE) --no-print-directory sp-function
	$(MAKE) --no-print-directory sp-model-check
	$(MAKE) --no-print-directory sp-collision

# The derivative's synthesis and layout through placement, the placed-design
# check with its damaged copies and the spare count with its missing
# cluster, the gate-level runs on the placed netlist, and the new part's
# IDCODE
ci-layout-sp:
	$(MAKE) --no-print-directory sp-layout-check
	$(MAKE) --no-print-directory sp-gate
	$(MAKE) --no-print-directory sp-idcode

# Release 1.3's synthesis and layout through placement, the placed-design
# check with its damaged copies and the spare count with its missing
# cluster, the version swap that the IDCODE check must catch, the proof of
# the placed netlist and the early sign-off
ci-layout-1v3:
	$(MAKE) --no-print-directory r13-layout-check
	$(MAKE) --no-print-directory r13-version-swap
	$(MAKE) --no-print-directory r13-equivalence
	$(MAKE) --no-print-directory r13-early

# Release 1.2's synthesis and layout through placement, the placed-design
# check with its damaged copies, the proof of the placed netlist and the
# early sign-off
ci-layout-1v2:
	$(MAKE) --no-print-directory r12-layout-check
	$(MAKE) --no-print-directory r12-equivalence
	$(MAKE) --no-print-directory r12-early

ci-layout:
	$(MAKE) layout
	$(MAKE) layout-check layout-check-damaged
	$(MAKE) equivalence EQ_NETLIST=$(LAYOUT)/3_4_place_detail.v EQ_SCAN=1 EQ_DIR=$(BUILD)/layout/equivalence
	$(MAKE) signoff-early

# The README's small picture, committed; it names the run it shows
readme-picture: $(LAYOUT)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/layout.png PICTURE_RESOLUTION=4.0 \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LAYOUT)/logs/readme_picture.log 2>&1
	@test -s doc/images/layout.png

# Release 1.2's routed layout, committed beside it
readme-picture-1v2: $(R12_LAYOUT)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/layout_1v2.png PICTURE_RESOLUTION=4.0 \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(R12_LAYOUT)/logs/readme_picture.log 2>&1
	@test -s doc/images/layout_1v2.png

# Release 1.3's routed layout, committed beside it
readme-picture-1v3: $(R13_LAYOUT)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/layout_1v3.png PICTURE_RESOLUTION=4.0 \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(R13_LAYOUT)/logs/readme_picture.log 2>&1
	@test -s doc/images/layout_1v3.png

# Release 1.4's routed layout, committed beside it
readme-picture-1v4: $(R14_LAYOUT)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/layout_1v4.png PICTURE_RESOLUTION=4.0 \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(R14_LAYOUT)/logs/readme_picture.log 2>&1
	@test -s doc/images/layout_1v4.png

# The derivative's routed layout, committed beside release 1.3's at the same
# scale (4 um a pixel)
readme-picture-sp: $(SP_LAYOUT)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/layout_sp.png PICTURE_RESOLUTION=4.0 \
	  LAYOUT_SETTINGS="$(SP_SETTINGS)" $(OPENROAD) -no_splash -exit flow/picture.tcl > $(SP_LAYOUT)/logs/readme_picture.log 2>&1
	@test -s doc/images/layout_sp.png

clean:
	rm -rf $(BUILD)/*
