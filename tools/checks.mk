ifndef KPD_TOOLS_CHECKS_MK
KPD_TOOLS_CHECKS_MK := 1

CHECKS_THREADS ?= 4

# four-state simulator for the project's own checks, with the kit's cell
# models read without their timing blocks
CHECKS_SIM = poppy sim -nospecify --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) -f {files} --top {top}

.PHONY: checks-simulator
checks-simulator:
	@echo '$(CHECKS_SIM)'

endif
