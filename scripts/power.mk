ifndef KPD_POWER_MK
KPD_POWER_MK := 1

include tools/tools.mk
include tools/checks.mk

# Idle against sustained standard-cell power of a stage before routing, as
# build/LEVEL/STAGE_power.txt. The stage's netlist runs the bench's workload
# and idle runs in place of the level's RTL, and the router prices each run's
# activity at TT. POWER_STAGES can point at the build of another checkout,
# whose databases are only read.
POWER_LEVELS := kpd_bank kpd_top kpd_bank_1100 kpd_top_1100
POWER_STAGES ?= build
POWER_THREADS ?= 3
POWER_LEAST_SHARE ?= 50
POWER_TOP_CUT := u_bank0,u_bank1,u_bank2,u_bank3

power_base = $(patsubst %_1100,%,$1)
power_grade = $(filter %_1100,$1)
power_setup = $(if $(call power_grade,$1),build/setup_1100,build/setup)
power_is_top = $(filter kpd_top%,$1)
power_inputs = scripts/power_estimate.py scripts/power_estimate.tcl scripts/netlist_sim.py \
	designs/$1.json constraints/$1.sdc $(call power_setup,$1)/setup.json \
	$(if $(filter kpd_top_1100,$1),build/eco/count_clear/src/done)

# the bank is priced as u_bank0 of the top's bench, as sign-off prices it;
# at the top each partition is simulated as its RTL and kept by its ports
power_options = --level $1 --design designs/$1.json --base $(call power_base,$1) \
	$(if $(call power_grade,$1),--grade $1) --setup $(call power_setup,$1) --sdc constraints/$1.sdc \
	--stages $(POWER_STAGES)/$1 --threads $(POWER_THREADS) --least-share $(POWER_LEAST_SHARE) \
	$(if $(call power_is_top,$1),--bank-views $(POWER_STAGES)/$(subst kpd_top,kpd_bank,$1)/views \
		--scope kpd_tb/dut --cut $(POWER_TOP_CUT),--scope kpd_tb/dut/u_bank0) \
	--router '$(PNR_RUN)' --simulator '$(CHECKS_SIM)' --timescale='$(CHECKS_SIM_TIMESCALE)' \
	--vcd-option='$(CHECKS_SIM_VCD)'

define power_level
build/$1/%_power.txt: CHECKS_THREADS = $(POWER_THREADS)
build/$1/%_power.txt: $(POWER_STAGES)/$1/%.odb $(call power_inputs,$1)
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: tools/tools.mk gives the command that runs a layout script"; exit 1; }
	@rm -f $$@ && mkdir -p build/$1/$$*_power
	@echo "power estimate of $1 at $$*"
	@$(PYTHON) scripts/power_estimate.py estimate $$(call power_options,$1) --stage $$* \
		--out build/$1/$$*_power --report build/$1/$$*_power/report.txt
	@cp build/$1/$$*_power/report.txt $$@

.PHONY: power-estimate-$1
power-estimate-$1: $(foreach stage,4_place 5_cts 6_grt,build/$1/$(stage)_power.txt)
endef
$(foreach level,$(POWER_LEVELS),$(eval $(call power_level,$(level))))

.PHONY: power-estimate power-estimate-calibration power-estimate-fault

# the speed grade's levels at every stage before routing
power-estimate: power-estimate-kpd_bank_1100 power-estimate-kpd_top_1100

# the 1.0 GHz levels, whose routed layouts sign-off has measured
power-estimate-calibration: power-estimate-kpd_bank power-estimate-kpd_top \
	build/kpd_bank/final_power.txt build/kpd_top/final_power.txt

# Read at the top's scope, the bank's dump gives activity only to the pins
# whose names the top's ports share, and the estimate must refuse it.
POWER_FAULT := build/kpd_bank_1100/4_place_power_fault
power-estimate-fault: CHECKS_THREADS = $(POWER_THREADS)
power-estimate-fault: $(POWER_STAGES)/kpd_bank_1100/4_place.odb $(call power_inputs,kpd_bank_1100)
	@rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)
	@! $(PYTHON) scripts/power_estimate.py estimate \
		$(subst --scope kpd_tb/dut/u_bank0,--scope kpd_tb/dut,$(call power_options,kpd_bank_1100)) \
		--stage 4_place --out $(POWER_FAULT) --report $(POWER_FAULT)/report.txt > $(POWER_FAULT)/run.log 2>&1 \
		|| { cat $(POWER_FAULT)/run.log; echo "the estimate took the dump of the wrong scope"; exit 1; }
	@grep -h '^FAIL' $(POWER_FAULT)/report.txt
	@grep -q '^FAIL  .*activity read for' $(POWER_FAULT)/report.txt \
		|| { echo "the estimate failed for another reason, see $(POWER_FAULT)/run.log"; exit 1; }
	@echo "refused the dump read at the wrong scope"

endif
