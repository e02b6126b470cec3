# Hand-off views of the signed-off layout: GDS, netlist, SPEF and SDC as
# signed off, and a LEF abstract and one Liberty view per corner, each
# corner in a session of its own. The SPEF is the sign-off run's extraction.
HANDOFF := $(BUILD)/handoff
HANDOFF_PARASITICS ?= $(BUILD)/signoff/alwar_scc/parasitics
HANDOFF_SPEF_slow := slow_1p08V_125C
HANDOFF_SPEF_fast := fast_1p32V_m40C

$(eval $(call content_rule,flow_handoff,flow/handoff.tcl))

.PHONY: handoff

handoff: $(LAYOUT)/final.gds $(call content_stamp,flow_handoff)
	@test -s $(HANDOFF_PARASITICS)/$(HANDOFF_SPEF_slow).spef || { echo "no sign-off parasitics in $(HANDOFF_PARASITICS): run make signoff first"; exit 1; }
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs
	for corner in slow fast; do \
	  spef=$(HANDOFF_PARASITICS)/$$( [ $$corner = slow ] && echo $(HANDOFF_SPEF_slow) || echo $(HANDOFF_SPEF_fast) ).spef; \
	  LAYOUT_DIR=$(LAYOUT) HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=constraints/func.sdc HANDOFF_SPEF=$$spef \
	    $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(HANDOFF)/logs/$$corner.log flow/handoff.tcl > /dev/null \
	    || { tail -20 $(HANDOFF)/logs/$$corner.log; exit 1; }; \
	  cp $$spef $(HANDOFF)/alwar_scc_$$corner.spef; \
	done
	cp $(LAYOUT)/final.gds $(HANDOFF)/alwar_scc.gds
	cp $(LAYOUT)/final.v $(HANDOFF)/alwar_scc.v
	mkdir -p $(HANDOFF)/constraints && cp constraints/*.sdc $(HANDOFF)/constraints/
	@ls $(HANDOFF)
