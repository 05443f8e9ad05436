ifndef KPD_TOOLS_CHECKS_MK
KPD_TOOLS_CHECKS_MK := 1

include tools/tools.mk

CHECKS_THREADS ?= 4

# four-state simulator for the project's own checks, with the kit's cell
# models read without their timing blocks
CHECKS_SIM = poppy sim -nospecify --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) -f {files} --top {top}
# time unit and precision of sources that set none, as the testbench's other
# simulator is given them; without it the bench's 0.5 ns half period rounds
CHECKS_SIM_TIMESCALE = --timescale 1ns/1ps
# options that start a run from a random two-state value of every register
# of one module, seed and module filled in by the check
CHECKS_SIM_RANDOM_START = --two-state=random:{seed} --two-state-module {module}
# option that dumps every signal of a run to a value-change file, the file
# filled in by the check
CHECKS_SIM_VCD = -vcd {vcd}

# flat timing runs in laypnr, which reads both levels in seconds
.PHONY: checks-simulator checks-router
checks-simulator:
	@echo '$(CHECKS_SIM)'

checks-router:
	@echo '$(PNR_RUN)'

endif
