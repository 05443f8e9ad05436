ifndef KPD_CHECKS_MK
KPD_CHECKS_MK := 1

include tools/checks.mk

PYTHON ?= python3
CHECKS_DIR := build/checks
CHECKS_STAGE ?= 4_place

# run a script, keep its output beside the run and pass on its status
checks_run = mkdir -p $(dir $2) && { $1 > $2 2>&1; status=$$?; cat $2; exit $$status; }

.PHONY: checks checks-scan checks-scan-kpd_bank checks-scan-kpd_top checks-test

checks-scan: checks-scan-kpd_bank checks-scan-kpd_top

checks-scan-kpd_bank:
	@$(call checks_run,$(PYTHON) scripts/scan_shift.py --top kpd_bank \
		--netlist build/kpd_bank/$(CHECKS_STAGE).v --chains build/kpd_bank/scan_chains.txt \
		--out $(CHECKS_DIR)/scan/kpd_bank --simulator '$(CHECKS_SIM)',$(CHECKS_DIR)/scan/kpd_bank.txt)

# the banks are black boxes in the top's netlist, so each stands in with
# short chains whose length tells which top chain reached it
checks-scan-kpd_top:
	@$(call checks_run,$(PYTHON) scripts/scan_shift.py --top kpd_top \
		--netlist build/kpd_top/$(CHECKS_STAGE).v --chains build/kpd_top/scan_chains.txt \
		--partition kpd_bank=build/kpd_bank/$(CHECKS_STAGE).v:scan_in:scan_out:clk:ctl_bank_id:2 \
		--out $(CHECKS_DIR)/scan/kpd_top --simulator '$(CHECKS_SIM)',$(CHECKS_DIR)/scan/kpd_top.txt)

checks: checks-scan

# each script fails on its bad inputs in tests/cases
checks-test:
	$(PYTHON) -m pytest -q tests/test_scripts_scan.py

endif
