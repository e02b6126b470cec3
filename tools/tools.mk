# Tools of the flow: synthesis gatesyn, place and route laypnr, simulation
# poppy, equivalence eqcheck

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

.PHONY: tools-present tools-versions

tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done

tools-versions: tools-present
	@$(GATESYN) --version | head -1
	@$(LAYPNR) --version | head -1
	@$(POPPY) --version | head -1
	@$(EQCHECK) --version | head -1
