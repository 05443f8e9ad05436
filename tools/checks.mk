ifndef KPD_TOOLS_CHECKS_MK
KPD_TOOLS_CHECKS_MK := 1

include tools/tools.mk

CHECKS_THREADS ?= 4

# four-state simulator for the project's own checks, with the kit's cell
# models read without their timing blocks
CHECKS_SIM = poppy sim -nospecify --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) -f {files} --top {top}

# flat timing runs in laypnr, which reads both levels in seconds
.PHONY: checks-simulator checks-router
checks-simulator:
	@echo '$(CHECKS_SIM)'

checks-router:
	@echo '$(PNR_RUN)'

endif
