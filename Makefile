PYTHON ?= python3
export PYTHON

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/grades.mk
include sim/sim.mk
-include model/model.mk
include scripts/checks.mk
include eco/count_clear/eco.mk
include eco/id_register/eco.mk
include eco/id_register/layout.mk
include scripts/power.mk

LEVELS := kpd_bank kpd_top
SIGNOFF_THREADS ?= 8

.PHONY: help test test-model test-function test-flow test-early test-eco test-eco-id test-grade test-compact signoff-function

help:
	@echo "make test             the checks that CI runs (see README.rst)"
	@echo "make sim              every testbench run in Verilator"
	@echo "make synth LEVEL=L    synthesis of kpd_bank, kpd_top or kpd_top_count_clear (the ECO's patched RTL)"
	@echo "make eco-count-clear-equiv   the ECO netlist against the patched synthesis and RTL"
	@echo "make eco-count-clear-checks  the own checks on the ECO'd top"
	@echo "make eco-id-register-sim-cases  the ID register's fault cases on its patched bench"
	@echo "make grade-checks     the own checks on the 1100 grade's routed levels"
	@echo "make compact-equiv    the compact levels' netlists against their RTL and synthesis"
	@echo "make compact-checks   the own checks on the compact derivative's routed levels"
	@echo "make power-classes    standard-cell power by class of the 1100 grade's routed levels"
	@echo "make L-place          floorplan, power grid, scan and placement of level L"
	@echo "make model            the Murphi models of the bank's lookup pipeline"
	@echo "make signoff          all eight levels to GDS, their whole sign-off, proofs and the own checks"
	@echo "make views            GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"

# reference model tests
test-model:
	$(PYTHON) -m pytest -q model/tests tests

# lock, design, bench, mutants and, since the RTL freeze, coverage of both
# levels, as sign-off runs them
signoff-function:
	@for level in $(LEVELS); do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants \
			--out build/signoff/$$level.function || exit 1; \
	done

# the bank through placement, with its equivalence proof and layout check
test-flow:
	$(MAKE) synth LEVEL=kpd_bank
	$(MAKE) equiv LEVEL=kpd_bank
	$(MAKE) kpd_bank-place kpd_bank-check-layout
	$(MAKE) equiv-placed LEVEL=kpd_bank
	$(MAKE) check-layout-cases flow-fault-cases

# constraints at every level: the bank on its placed database, the top on its netlist
test-early:
	signoff run signoff/kpd_bank.toml -j $(SIGNOFF_THREADS) --early build/kpd_bank/4_place.def --out build/signoff/kpd_bank.early
	$(MAKE) synth LEVEL=kpd_top
	signoff run signoff/kpd_top.toml -j $(SIGNOFF_THREADS) --early build/synth/kpd_top/synth.v --out build/signoff/kpd_top.early

# the counter-clear ECO's design and testbench on the patched copies, and
# the runs with the deposit watcher; its layout and whole sign-off run
# outside CI
test-eco: eco-count-clear-sources
	signoff run signoff/kpd_top_count_clear.toml -j $(SIGNOFF_THREADS) --only lock,design,bench \
		--out build/signoff/kpd_top_count_clear.function
	$(MAKE) eco-count-clear-sim-deposit

# the ID register's design and testbench on its patched copies, and the
# patched model's tests; its fault cases, synthesis, layout and whole
# sign-off run outside CI
test-eco-id: eco-id-register-sources
	signoff run signoff/kpd_top_1100_id.toml -j $(SIGNOFF_THREADS) --only lock,design,bench \
		--out build/signoff/kpd_top_1100_id.function
	$(MAKE) eco-id-register-test-model

# the set-up and stage inputs of the 1.0 GHz levels and of the 1100 grade's
# levels and ID top as recorded, and the lock and design checks of the 1100
# grade's levels
test-grade: setup $(grade_setup)/setup.json eco-count-clear-sources eco-id-register-sources
	$(PYTHON) scripts/stage_inputs.py check --reference tests/stage_inputs_1000.txt
	$(PYTHON) scripts/stage_inputs.py check --reference tests/stage_inputs_1100.txt
	signoff run signoff/kpd_bank_1100.toml -j $(SIGNOFF_THREADS) --only lock,design --out build/signoff/kpd_bank_1100.function
	signoff run signoff/kpd_top_1100.toml -j $(SIGNOFF_THREADS) --only lock,design --out build/signoff/kpd_top_1100.function

# lock and design checks of the compact derivative's levels
test-compact: eco-count-clear-sources
	signoff run signoff/kpd_bank_compact.toml -j $(SIGNOFF_THREADS) --only lock,design \
		--out build/signoff/kpd_bank_compact.function
	signoff run signoff/kpd_top_compact.toml -j $(SIGNOFF_THREADS) --only lock,design \
		--out build/signoff/kpd_top_compact.function

test: test-model signoff-function test-flow test-early test-eco test-eco-id test-grade test-compact

# The project's own checks on the routed levels of the 1100 grade, each run
# even when another misses. CHECKS_BUILD points them at the build of another
# checkout, and CHECKS_IDLE_DIR then takes the idle power runs.
.PHONY: grade-checks grade-checks-fault
grade-checks: $(grade_setup)/setup.json eco-count-clear-sources
	$(MAKE) -k -f scripts/checks.mk checks CHECKS_STAGE=final CHECKS_GRADE=1100

# Given the 1.0 GHz set-up or partition, the grade's checks must stop: its
# LVT cells are in no LEF or Liberty file of that set-up, and the 1.0 GHz
# partition's run is not the one that the grade's top placed. Without its
# spare list the grade bank's scan check must fail on the spare flops, which
# are then flops outside the chains.
GRADE_FAULT_DIR := build/checks/kpd_top_1100/fault
grade_fault = $(call checks_fault,1100,$(GRADE_FAULT_DIR),$1,$2,$3)

# a check of a grade, its doctored inputs and the message that it must stop with
checks_fault = @! $(MAKE) -s -f scripts/checks.mk $3 CHECKS_STAGE=final CHECKS_GRADE=$1 $4 \
	CHECKS_DIR=$2/$3 > $2/$3.log 2>&1 \
	|| { cat $2/$3.log; echo "$3 passed with $4"; exit 1; }; \
	grep -q '$5' $2/$3.log || { cat $2/$3.log; echo "$3 failed for another reason"; exit 1; }; \
	echo "$3 stops with $4:"; grep -m 1 '$5' $2/$3.log

grade-checks-fault: $(grade_setup)/setup.json
	@mkdir -p $(GRADE_FAULT_DIR)
	$(call grade_fault,checks-area-kpd_bank,CHECKS_SETUP=$(KPD_SETUP),is not in the LEF files)
	$(call grade_fault,checks-flat-timing,CHECKS_SETUP=$(KPD_SETUP),no Liberty file of the set-up holds)
	$(call grade_fault,checks-ir,CHECKS_BANK=kpd_bank,is not a run of a partition of)
	$(call grade_fault,checks-scan-kpd_bank,CHECKS_SPARES=,is in no chain and is not a listed spare)

# The project's own checks on the routed compact levels, each against the
# derivative's own targets and settings, with the 1.0 GHz set-up that laid
# them out. CHECKS_BUILD and CHECKS_IDLE_DIR work as for the grade.
.PHONY: compact-checks compact-checks-fault
compact-checks: $(KPD_SETUP)/setup.json eco-count-clear-sources
	$(MAKE) -k -f scripts/checks.mk checks CHECKS_STAGE=final CHECKS_GRADE=compact

# Each doctored input must stop a compact check: the base bank's scan-stage
# figures at 54% in place of the compact bank's, the top's feed points with
# the first five VDD points taken out, the grade's set-up, whose LVT
# cells the compact layouts never took, in place of the 1.0 GHz one, the
# grade bank's sign-off run in place of the compact partition's, the
# compact bank without its spare list, and the bank's constraints without the
# way macros' derate, which flat timing must not go without.
COMPACT_FAULT_DIR := build/checks/kpd_top_compact/fault
compact_fault = $(call checks_fault,compact,$(COMPACT_FAULT_DIR),$1,$(strip $2),$(strip $3))
compact_base_start = $(firstword $(wildcard $(CHECKS_BUILD)/kpd_bank/3_scan.figures \
	$(CHECKS_BUILD)/kpd_bank_1100/3_scan.figures) $(CHECKS_BUILD)/kpd_bank/3_scan.figures)

compact-checks-fault: $(KPD_SETUP)/setup.json $(grade_setup)/setup.json
	@mkdir -p $(COMPACT_FAULT_DIR)
	@sed -E '/^sources.VDD/ s/\[\["M9", [^]]*\], (\["M9", [^]]*\], ){4}/[/' \
		$(CHECKS_BUILD)/kpd_top_compact/power_sources.toml > $(COMPACT_FAULT_DIR)/power_sources_short.toml
	$(call compact_fault,checks-floorplan-kpd_bank,CHECKS_BANK_START=$(compact_base_start),\
		starting utilization 5[0-9.]*% against 65% within 0.5 points)
	$(call compact_fault,checks-feeds,CHECKS_TOP_SOURCES=$(COMPACT_FAULT_DIR)/power_sources_short.toml,\
		MISS .*: VDD fed at .*least 20)
	$(call compact_fault,checks-setup,CHECKS_SETUP=$(grade_setup),\
		build/setup_1100 is not the one that laid out kpd_bank_compact: its setup.tcl differs)
	$(call compact_fault,checks-ir,CHECKS_BANK=kpd_bank_1100,is not a run of a partition of)
	$(call compact_fault,checks-scan-kpd_bank,CHECKS_SPARES=,is in no chain and is not a listed spare)
	@sed '/fakeregfile_128x64/d' constraints/kpd_bank.sdc > $(COMPACT_FAULT_DIR)/kpd_bank_no_derate.sdc
	$(call compact_fault,checks-flat-timing,CHECKS_FLAT_BANK_SDC=$(COMPACT_FAULT_DIR)/kpd_bank_no_derate.sdc,holds no macro derate)

# every level from a clean checkout to GDS, its whole sign-off, then the
# project's own checks, which all run even when one of them misses; outside CI
.PHONY: signoff
signoff:
	$(MAKE) kpd_bank-gds kpd_bank-views
	$(MAKE) kpd_bank-signoff
	$(MAKE) kpd_top-gds
	$(MAKE) kpd_top-signoff
	$(MAKE) kpd_top-views
	$(MAKE) eco-count-clear-gds eco-count-clear-views
	$(MAKE) eco-count-clear-equiv
	$(MAKE) eco-count-clear-signoff
	$(MAKE) kpd_bank_1100-gds kpd_bank_1100-views
	$(MAKE) kpd_bank_1100-signoff
	$(MAKE) kpd_top_1100-gds
	$(MAKE) kpd_top_1100-signoff
	$(MAKE) kpd_top_1100-views
	$(MAKE) eco-id-register-gds eco-id-register-views
	$(MAKE) eco-id-register-signoff
	$(MAKE) grade-equiv
	$(MAKE) kpd_bank_compact-gds kpd_bank_compact-views
	$(MAKE) kpd_bank_compact-signoff
	$(MAKE) kpd_top_compact-gds
	$(MAKE) kpd_top_compact-signoff
	$(MAKE) kpd_top_compact-views
	$(MAKE) compact-equiv
	@status=0; \
	$(MAKE) -k -f scripts/checks.mk checks CHECKS_STAGE=final || status=$$?; \
	$(MAKE) eco-count-clear-checks || status=$$?; \
	$(MAKE) grade-checks || status=$$?; \
	$(MAKE) eco-id-register-checks || status=$$?; \
	$(MAKE) compact-checks || status=$$?; \
	exit $$status
