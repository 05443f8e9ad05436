ifndef KPD_POWER_MK
KPD_POWER_MK := 1

include tools/tools.mk
include tools/checks.mk

# Idle against sustained standard-cell power of a stage before routing, as
# build/LEVEL/STAGE_power.txt. The stage's netlist runs the bench's workload
# and idle runs in place of the level's RTL, and the router prices each run's
# activity at TT. POWER_STAGES can point at the build of another checkout,
# whose databases are only read. The compact levels read the 1.0 GHz set-up
# and constraints, with their own settings after the base level's.
POWER_LEVELS := kpd_bank kpd_top kpd_bank_1100 kpd_top_1100 kpd_bank_compact kpd_top_compact
POWER_STAGES ?= build
POWER_THREADS ?= 3
POWER_LEAST_SHARE ?= 50
POWER_TOP_CUT := u_bank0,u_bank1,u_bank2,u_bank3

power_base = $(patsubst %_compact,%,$(patsubst %_1100,%,$1))
power_grade = $(filter %_1100 %_compact,$1)
power_setup = $(if $(filter %_1100,$1),build/setup_1100,build/setup)
power_sdc = constraints/$(if $(filter %_compact,$1),$(call power_base,$1),$1).sdc
power_is_top = $(filter kpd_top%,$1)
power_inputs = scripts/power_estimate.py scripts/power_estimate.tcl scripts/netlist_sim.py \
	designs/$1.json $(call power_sdc,$1) $(call power_setup,$1)/setup.json \
	$(if $(filter kpd_top_1100 kpd_top_compact,$1),build/eco/count_clear/src/done)

# the bank is priced as u_bank0 of the top's bench, as sign-off prices it;
# at the top each partition is simulated as its RTL and kept by its ports
power_options = --level $1 --design designs/$1.json --base $(call power_base,$1) \
	$(if $(call power_grade,$1),--grade $1) --setup $(call power_setup,$1) --sdc $(call power_sdc,$1) \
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

# the compact levels at every stage before routing
.PHONY: power-estimate-compact
power-estimate-compact: power-estimate-kpd_bank_compact power-estimate-kpd_top_compact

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

# Standard-cell power of a routed grade or compact level by class, as
# build/LEVEL/power_classes.txt, from the level's final netlist and spare list
# and the instance rows of its sustained and idle sign-off runs. The ID
# register's top joins once its netlist exists, and each compact level once
# its sustained sign-off run exists. CLASSES_BUILD and CLASSES_SIGNOFF can
# point at another build, which is only read, CLASSES_IDLE_DIR at the idle
# runs, and CLASSES_ROWS names the rows' file within a run.
CLASSES_BUILD ?= build
CLASSES_SIGNOFF ?= $(CLASSES_BUILD)/signoff
CLASSES_IDLE_DIR ?= $(CLASSES_SIGNOFF)
CLASSES_ROWS ?= power/instances.tsv
CLASSES_COMPACT := kpd_bank_compact kpd_top_compact
CLASSES_LEVELS := kpd_bank_1100 kpd_top_1100 $(if $(wildcard $(CLASSES_BUILD)/kpd_top_1100_id/final.v),kpd_top_1100_id) \
	$(foreach level,$(CLASSES_COMPACT),$(if $(wildcard $(CLASSES_SIGNOFF)/$(level)/report.json),$(level)))

classes_used = $(if $(filter kpd_top_1100_id,$1),:$(CLASSES_BUILD)/$1/spares_used.txt)
classes_inputs = --netlist $(CLASSES_BUILD)/$1/final.v --spares $(CLASSES_BUILD)/$1/spare_cells.txt$(call classes_used,$1) \
	$(if $(call power_is_top,$1),--partition kpd_bank)
classes_targets = $(addprefix power-classes-,$(sort $(CLASSES_LEVELS) $(CLASSES_COMPACT)))

.PHONY: power-classes power-classes-fault $(classes_targets)
power-classes: $(addprefix power-classes-,$(CLASSES_LEVELS))

$(classes_targets): power-classes-%:
	@rm -f build/$*/power_classes.txt
	@$(PYTHON) scripts/power_classes.py --level $* $(call classes_inputs,$*) \
		--sustained $(CLASSES_SIGNOFF)/$*/$(CLASSES_ROWS) --idle $(CLASSES_IDLE_DIR)/$*.idle/$(CLASSES_ROWS) \
		--out build/$*/power_classes.txt --members build/$*/power_members.tsv

# Doctored copies of the grade bank's inputs, each of which must stop the
# classes: a row missing from the idle run, a cell of the idle run on another
# threshold, an instance missing from the netlist, repair buffers under a name
# that the flow does not give, and an idle run that does not exist. The
# instance taken out is a spare inverter, whose output is open, so that no
# net of the copy is left without its driver.
CLASSES_FAULT := build/power_classes_fault
CLASSES_FAULT_NETLIST := $(CLASSES_BUILD)/kpd_bank_1100/final.v
CLASSES_FAULT_SUSTAINED := $(CLASSES_SIGNOFF)/kpd_bank_1100/$(CLASSES_ROWS)
CLASSES_FAULT_IDLE := $(CLASSES_SIGNOFF)/kpd_bank_1100.idle/$(CLASSES_ROWS)
classes_fault = @! $(PYTHON) scripts/power_classes.py --level kpd_bank_1100 \
	--netlist $(or $2,$(CLASSES_FAULT_NETLIST)) --spares $(CLASSES_BUILD)/kpd_bank_1100/spare_cells.txt \
	--sustained $(or $3,$(CLASSES_FAULT_SUSTAINED)) --idle $(or $4,$(CLASSES_FAULT_IDLE)) \
	> $(CLASSES_FAULT)/$1.log 2>&1 || { cat $(CLASSES_FAULT)/$1.log; echo "the classes passed with $1"; exit 1; }; \
	grep -q '$5' $(CLASSES_FAULT)/$1.log || { cat $(CLASSES_FAULT)/$1.log; echo "the classes stopped on $1 for another reason"; exit 1; }; \
	echo "stops on $1:"; cat $(CLASSES_FAULT)/$1.log

power-classes-fault:
	@rm -rf $(CLASSES_FAULT) && mkdir -p $(CLASSES_FAULT)
	@awk 'NR != 100' $(CLASSES_FAULT_IDLE) > $(CLASSES_FAULT)/idle_short.tsv
	@awk -F '\t' -v OFS='\t' '!done && $$1 ~ /^hold/ { sub(/_R$$/, "_L", $$2); done = 1 } 1' \
		$(CLASSES_FAULT_IDLE) > $(CLASSES_FAULT)/idle_lvt.tsv
	@awk '!done && /^ INV[^ ]* eco_spare_g[0-9]+_inv0 / { skip = 1 } !skip; skip && /;$$/ { skip = 0; done = 1 }' \
		$(CLASSES_FAULT_NETLIST) > $(CLASSES_FAULT)/final_short.v
	@sed 's/rebuffer/stray/g' $(CLASSES_FAULT_NETLIST) > $(CLASSES_FAULT)/final_stray.v
	@sed 's/rebuffer/stray/g' $(CLASSES_FAULT_SUSTAINED) > $(CLASSES_FAULT)/sustained_stray.tsv
	@sed 's/rebuffer/stray/g' $(CLASSES_FAULT_IDLE) > $(CLASSES_FAULT)/idle_stray.tsv
	$(call classes_fault,idle_short,,,$(CLASSES_FAULT)/idle_short.tsv,differ in their instances)
	$(call classes_fault,idle_lvt,,,$(CLASSES_FAULT)/idle_lvt.tsv,in the idle run)
	$(call classes_fault,final_short,$(CLASSES_FAULT)/final_short.v,,,is not in the netlist)
	$(call classes_fault,stray,$(CLASSES_FAULT)/final_stray.v,$(CLASSES_FAULT)/sustained_stray.tsv,\
		$(CLASSES_FAULT)/idle_stray.tsv,fits no class)
	$(call classes_fault,idle_missing,,,$(CLASSES_FAULT)/none.tsv,does not exist)

endif
