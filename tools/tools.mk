ifndef KPD_TOOLS_MK
KPD_TOOLS_MK := 1

include flow/setup/setup.mk

# the commands that run each step
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
KPD_TOOLS := $(SYNTH) $(PNR) $(SIM) $(EQUIV)

# without -exit the router returns 0 after a script that stopped on an error
PNR_RUN := $(PNR) -no_init -no_splash -exit

LEVEL ?= kpd_bank
QUEUE_DEPTH ?=

# a folder such as build/synth/kpd_bank_queue8 holds a trial build with QUEUE_DEPTH=8
synth_level = $(word 1,$(subst _queue, ,$1))
synth_parameters = $(if $(word 2,$(subst _queue, ,$1)),QUEUE_DEPTH $(word 2,$(subst _queue, ,$1)))

# a level's top module and sources come from its design file once that
# exists, so a level such as kpd_top_count_clear builds kpd_top from patched copies
synth_design = $(if $(wildcard designs/$1.json),$(shell $(PYTHON) -c \
	"import json; print(json.load(open('designs/$1.json'))['$2'])"))
synth_top = $(or $(call synth_design,$1,top),$1)
# a speed grade's level synthesizes its base level's top with its own
# constraints, by the same script under tools/synth_grade.tcl; an ECO level
# of a grade takes its grade level's
synth_grade = $(or $(filter $(GRADE_LEVELS),$1),$(patsubst $1:%,%,$(filter $1:%,$(GRADE_ECO_LEVELS))))
synth_sdc = constraints/$(or $(call synth_grade,$1),$(call synth_top,$1)).sdc
synth_scripts = $(if $(call synth_grade,$1),tools/synth_grade.tcl )tools/synth.tcl

synth_sources = $(if $(wildcard designs/$1.json),$(shell $(PYTHON) -c \
	"import json; print(' '.join(json.load(open('designs/$1.json'))['files']))"),\
	rtl/kpd_pkg.sv $(filter-out rtl/kpd_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# Liberty of a level's proofs: the SS files of the given Vts and the macros'.
# A speed grade's level reads its own set-up with every Vt that its layout
# may place, also where the netlist holds RVT cells alone.
equiv_setup = $(if $(call synth_grade,$1),$(grade_setup),$(KPD_SETUP))
equiv_vts = $(if $(call synth_grade,$1),RVT LVT SLVT,$2)
equiv_grade_setup = $(if $(call synth_grade,$1),$(grade_setup)/setup.mk )
equiv_liberty = sed -n '$(foreach vt,$(call equiv_vts,$1,$2),s/^KPD_LIBS_SS_$(vt) := //p;) s/^KPD_MACRO_LIBS := //p' \
	$(call equiv_setup,$1)/setup.mk

.PHONY: tools-present synth equiv
.PRECIOUS: build/synth/%/inputs.sha256 build/synth/%/synth.v build/synth/%/equiv/inputs.sha256

tools-present:
	@for tool in $(KPD_TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@$(SYNTH) --version
	@$(PNR) -version
	@$(SIM) --version
	@$(EQUIV) --version

synth: build/synth/$(LEVEL)$(if $(QUEUE_DEPTH),_queue$(QUEUE_DEPTH))/synth.v

equiv: build/synth/$(LEVEL)$(if $(QUEUE_DEPTH),_queue$(QUEUE_DEPTH))/equiv/pass

# synthesis
build/synth/%/inputs.sha256: $(KPD_SETUP)/setup.json kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $(call synth_sources,$(call synth_level,$*)) \
		$(call synth_sdc,$(call synth_level,$*)) /opt/signoff/sdc.tcl $(call synth_scripts,$(call synth_level,$*)) \
		$(KPD_SETUP)/setup.tcl $(KPD_SETUP)/rc.tcl $(KPD_SETUP)/setup.json \
		--text "$$($(SYNTH) --version)" --text "parameters $(call synth_parameters,$*)"

# one run at a time in each folder, since other make calls of the flow may ask for the same netlist
build/synth/%/synth.v: build/synth/%/inputs.sha256
	@set -e; exec 9> build/synth/$*.lock; flock 9; \
	rm -rf $@ build/synth/$*/equiv; mkdir -p build/synth/$*/equiv/in; \
	echo "synthesis of $(call synth_level,$*) $(call synth_parameters,$*) into build/synth/$*"; \
	KPD_RTL_FILES="$(call synth_sources,$(call synth_level,$*))" KPD_PARAMETERS="$(call synth_parameters,$*)" \
		$(SYNTH) --run-record build/synth/$*/run.json $(firstword $(call synth_scripts,$(call synth_level,$*))) \
			$(call synth_top,$(call synth_level,$*)) build/synth/$* $(call synth_grade,$(call synth_level,$*)) \
		> build/synth/$*/synth.log 2>&1 || { tail -n 30 build/synth/$*/synth.log; rm -f $@; exit 1; }; \
	grep -q 'FLOW-040' build/synth/$*/synth.log || { echo "build/synth/$*/synth.log: no summary"; rm -f $@; exit 1; }; \
	test -s build/synth/$*/units.tsv || { echo "build/synth/$*/units.tsv: no cell counts"; rm -f $@; exit 1; }; \
	grep -E 'ERROR|FLOW-040|FLOW-042|SDC-002' build/synth/$*/synth.log

# equivalence with the RTL; the checker refuses links, so it runs in the real folder
build/synth/%/equiv/inputs.sha256: build/synth/%/synth.v kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ build/synth/$*/synth.v build/synth/$*/equiv/in/reference.v \
		build/synth/$*/equiv/in/findings.txt build/synth/$*/equiv/in/stages/hints.lec \
		tools/eqcheck/$(call synth_top,$(call synth_level,$*)).yaml.in \
		$(call equiv_grade_setup,$(call synth_level,$*))--text "$$($(EQUIV) --version)"

build/synth/%/equiv/pass: build/synth/%/equiv/inputs.sha256
	@set -e; exec 9> build/synth/$*.lock; flock 9; \
	rm -f $@ build/synth/$*/equiv/report.json; \
	cp build/synth/$*/synth.v build/synth/$*/equiv/in/netlist.v; \
	libs=$$($(call equiv_liberty,$(call synth_level,$*),RVT)); \
	test -n "$$libs" || { echo "$(call equiv_setup,$(call synth_level,$*))/setup.mk: no Liberty files"; exit 1; }; \
	list=$$(printf "'%s', " $$libs); \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' build/synth/$*/equiv/in/findings.txt; then golden_x=dont_care; fi; \
	sed -e "s|@LIBERTY@|$${list%, }|" -e "s|@GOLDEN_X@|$$golden_x|" \
		tools/eqcheck/$(call synth_top,$(call synth_level,$*)).yaml.in > build/synth/$*/equiv/job.yaml; \
	echo "equivalence of build/synth/$*/synth.v with the RTL"; \
	cd $$(realpath build/synth/$*/equiv); \
	status=0; $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h 'Verdict' run.log || true; \
	if [ $$status -ne 0 ]; then tail -n 20 run.log; echo "equivalence check exited $$status"; exit 1; fi; \
	cp run.log pass

# Equivalence of a routed netlist with the synthesized netlist of its level
# and with that level's RTL, one proof in each folder below EQUIV_LAYOUT_OUT.
# Scan outputs are taken off every side and scan_en is held at 0. The
# variables can point the proofs at a netlist of another build.
EQUIV_LAYOUT_LEVEL ?= $(LEVEL)
EQUIV_LAYOUT_NETLIST ?= build/$(EQUIV_LAYOUT_LEVEL)/final.v
EQUIV_LAYOUT_SYNTH ?= build/synth/$(EQUIV_LAYOUT_LEVEL)
EQUIV_LAYOUT_OUT ?= build/$(EQUIV_LAYOUT_LEVEL)/equiv_final
# The RTL proof takes synthesis's stage hints unless EQUIV_LAYOUT_HINTS is
# empty. After a net-level ECO they pair the moved reset pins wrongly, and
# the search ended with no answer after 6 and 20 minutes; without them it
# proved the ECO netlist in about a minute.
EQUIV_LAYOUT_HINTS ?= in/stages
# proofs to run, of synth and rtl; a placed netlist is proved against the RTL alone
EQUIV_LAYOUT_GOLDENS ?= synth rtl
equiv_layout_top = $(call synth_top,$(EQUIV_LAYOUT_LEVEL))

.PHONY: equiv-layout
equiv-layout:
	@for file in $(EQUIV_LAYOUT_NETLIST) $(EQUIV_LAYOUT_SYNTH)/synth.v tools/eqcheck/$(equiv_layout_top)_layout.yaml.in; do \
		test -s $$file || { echo "$$file: not found"; exit 1; }; done
	@rm -rf $(EQUIV_LAYOUT_OUT) && mkdir -p $(EQUIV_LAYOUT_OUT)/synth/in $(EQUIV_LAYOUT_OUT)/rtl/in
	@libs="$$($(call equiv_liberty,$(EQUIV_LAYOUT_LEVEL),RVT SLVT))"; \
		test -n "$$libs" || { echo "$(call equiv_setup,$(EQUIV_LAYOUT_LEVEL))/setup.mk: no Liberty files"; exit 1; }; \
		$(SYNTH) ref --top $(equiv_layout_top) $$(printf -- '--lib %s ' $$libs) \
			$(if $(filter kpd_top,$(equiv_layout_top)),--blackbox kpd_bank) --remove-port scan_out \
			-o $(EQUIV_LAYOUT_OUT)/rtl/in/reference.v --findings $(EQUIV_LAYOUT_OUT)/rtl/in/findings.txt \
			$(call synth_sources,$(EQUIV_LAYOUT_LEVEL)) > $(EQUIV_LAYOUT_OUT)/rtl/reference.log 2>&1 \
			|| { tail -n 20 $(EQUIV_LAYOUT_OUT)/rtl/reference.log; exit 1; }; \
		list=$$(printf "'%s', " $$libs); \
		golden_x=free; \
		if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_LAYOUT_OUT)/rtl/in/findings.txt; then golden_x=dont_care; fi; \
		sed -e "s|@LIBERTY@|$${list%, }|" -e "s|@GOLDEN@|reference.v|" -e "s|@GOLDEN_X@|$$golden_x|" \
			-e "s|@COARSE@|true|" $(if $(EQUIV_LAYOUT_HINTS),-e "s|@HINTS@|hints: ['$(EQUIV_LAYOUT_HINTS)']|",-e "/@HINTS@/d") \
			tools/eqcheck/$(equiv_layout_top)_layout.yaml.in > $(EQUIV_LAYOUT_OUT)/rtl/job.yaml; \
		sed -e "s|@LIBERTY@|$${list%, }|" -e "s|@GOLDEN@|synth.v|" -e "s|@GOLDEN_X@|free|" \
			-e "s|@COARSE@|false|" -e "/@HINTS@/d" \
			tools/eqcheck/$(equiv_layout_top)_layout.yaml.in > $(EQUIV_LAYOUT_OUT)/synth/job.yaml
	@cp $(EQUIV_LAYOUT_OUT)/rtl/in/reference.v.boxes $(EQUIV_LAYOUT_OUT)/synth/in/
	@cp -r $(EQUIV_LAYOUT_SYNTH)/equiv/in/stages $(EQUIV_LAYOUT_OUT)/rtl/in/stages
	@$(PYTHON) flow/common/drop_port.py $(EQUIV_LAYOUT_SYNTH)/synth.v scan_out $(EQUIV_LAYOUT_OUT)/synth/in/synth.v
	@for golden in $(EQUIV_LAYOUT_GOLDENS); do \
		$(PYTHON) flow/common/drop_port.py $(EQUIV_LAYOUT_NETLIST) scan_out $(EQUIV_LAYOUT_OUT)/$$golden/in/netlist.v || exit 1; \
	done
	@failed=""; \
	for golden in $(EQUIV_LAYOUT_GOLDENS); do \
		echo "equivalence of $(EQUIV_LAYOUT_NETLIST) with the $$golden of $(EQUIV_LAYOUT_LEVEL)"; \
		status=0; (cd $$(realpath $(EQUIV_LAYOUT_OUT)/$$golden) && $(EQUIV) --config job.yaml > run.log 2>&1) || status=$$?; \
		echo $$status > $(EQUIV_LAYOUT_OUT)/$$golden/status; \
		grep -h 'Verdict' $(EQUIV_LAYOUT_OUT)/$$golden/run.log || true; \
		if [ $$status -eq 0 ]; then cp $(EQUIV_LAYOUT_OUT)/$$golden/run.log $(EQUIV_LAYOUT_OUT)/$$golden/pass; \
		else tail -n 20 $(EQUIV_LAYOUT_OUT)/$$golden/run.log; echo "equivalence check exited $$status"; failed="$$failed $$golden"; fi; \
	done; \
	test -z "$$failed" || { echo "$(EQUIV_LAYOUT_NETLIST) differs from the$$failed of $(EQUIV_LAYOUT_LEVEL)"; exit 1; }


# Both proofs must find a difference, with exit 1 and not a failure to
# answer, once one gate's input in the netlist is moved to another net.
.PHONY: equiv-layout-fault
equiv-layout-fault:
	@mkdir -p $(EQUIV_LAYOUT_OUT)_fault
	@$(PYTHON) tests/move_gate_input.py $(EQUIV_LAYOUT_NETLIST) $(EQUIV_LAYOUT_OUT)_fault/moved.v --unit u_apb_core
	@! $(MAKE) --no-print-directory equiv-layout EQUIV_LAYOUT_NETLIST=$(EQUIV_LAYOUT_OUT)_fault/moved.v \
		EQUIV_LAYOUT_OUT=$(EQUIV_LAYOUT_OUT)_fault/equiv > $(EQUIV_LAYOUT_OUT)_fault/run.log 2>&1 \
		|| { echo "the moved input went unnoticed"; exit 1; }
	@grep -h 'Verdict' $(EQUIV_LAYOUT_OUT)_fault/equiv/*/run.log || true
	@for golden in $(EQUIV_LAYOUT_GOLDENS); do \
		test "$$(cat $(EQUIV_LAYOUT_OUT)_fault/equiv/$$golden/status 2>/dev/null)" = 1 \
			|| { echo "the proof against the $$golden ended otherwise than with a difference"; exit 1; }; \
	done
	@echo "caught the moved input against the synthesized netlist and the RTL"

# Proofs of a speed grade's levels: synthesis against the RTL, the placed
# netlist against the RTL, the routed netlist against synthesis and the RTL,
# and the moved input on the grade's top. GRADE_LAYOUTS is the build that
# holds the placed and routed netlists. Its synthesized netlists must equal
# those built here, or the routed proofs would start from another netlist.
GRADE_LAYOUTS ?= build

define equiv_grade_inputs
	@test -n "$(call synth_grade,$1)" || { echo "$1 is not a speed grade's level ($(GRADE_LEVELS))"; exit 1; }
	@$(MAKE) --no-print-directory build/synth/$1/synth.v $(grade_setup)/setup.json
	@cmp -s build/synth/$1/synth.v $(GRADE_LAYOUTS)/synth/$1/synth.v \
		|| { echo "$(GRADE_LAYOUTS)/synth/$1/synth.v differs from build/synth/$1/synth.v"; exit 1; }
endef

.PHONY: equiv-grade-placed equiv-grade-final equiv-grade-fault grade-equiv
# Synthesis's stage hints left the spare-celled bank's placed proof with no
# answer on a way macro's read gate (exit 2 after 40 s); without them it is
# proved in seconds, so the grade's layout proofs go without.
equiv-grade-placed:
	$(call equiv_grade_inputs,$(LEVEL))
	@$(MAKE) --no-print-directory equiv-layout EQUIV_LAYOUT_LEVEL=$(LEVEL) EQUIV_LAYOUT_GOLDENS=rtl EQUIV_LAYOUT_HINTS= \
		EQUIV_LAYOUT_NETLIST=$(GRADE_LAYOUTS)/$(LEVEL)/4_place.v EQUIV_LAYOUT_OUT=build/$(LEVEL)/equiv_placed

equiv-grade-final:
	$(call equiv_grade_inputs,$(LEVEL))
	@$(MAKE) --no-print-directory equiv-layout EQUIV_LAYOUT_LEVEL=$(LEVEL) EQUIV_LAYOUT_HINTS= \
		EQUIV_LAYOUT_NETLIST=$(GRADE_LAYOUTS)/$(LEVEL)/final.v EQUIV_LAYOUT_OUT=build/$(LEVEL)/equiv_final

equiv-grade-fault:
	$(call equiv_grade_inputs,$(grade_top))
	@$(MAKE) --no-print-directory equiv-layout-fault EQUIV_LAYOUT_LEVEL=$(grade_top) EQUIV_LAYOUT_HINTS= \
		EQUIV_LAYOUT_NETLIST=$(GRADE_LAYOUTS)/$(grade_top)/final.v EQUIV_LAYOUT_OUT=build/$(grade_top)/equiv_final

# the ECO levels of the grade, whose layouts are edits of a grade level's
grade_eco_levels = $(foreach pair,$(GRADE_ECO_LEVELS),$(firstword $(subst :, ,$(pair))))

.PHONY: equiv-grade-eco-fault
equiv-grade-eco-fault:
	$(call equiv_grade_inputs,$(LEVEL))
	@$(MAKE) --no-print-directory equiv-layout-fault EQUIV_LAYOUT_LEVEL=$(LEVEL) EQUIV_LAYOUT_HINTS= \
		EQUIV_LAYOUT_NETLIST=$(GRADE_LAYOUTS)/$(LEVEL)/final.v EQUIV_LAYOUT_OUT=build/$(LEVEL)/equiv_final

# every proof runs, also after one has failed
grade-equiv:
	@failed=""; \
	for level in $(GRADE_LEVELS); do \
		$(MAKE) --no-print-directory equiv LEVEL=$$level || failed="$$failed $$level:synth"; \
		$(MAKE) --no-print-directory equiv-grade-placed LEVEL=$$level || failed="$$failed $$level:placed"; \
		$(MAKE) --no-print-directory equiv-grade-final LEVEL=$$level || failed="$$failed $$level:final"; \
	done; \
	$(MAKE) --no-print-directory equiv-grade-fault || failed="$$failed $(grade_top):fault"; \
	for level in $(grade_eco_levels); do \
		$(MAKE) --no-print-directory equiv LEVEL=$$level || failed="$$failed $$level:synth"; \
		$(MAKE) --no-print-directory equiv-grade-final LEVEL=$$level || failed="$$failed $$level:final"; \
		$(MAKE) --no-print-directory equiv-grade-eco-fault LEVEL=$$level || failed="$$failed $$level:fault"; \
	done; \
	test -z "$$failed" || { echo "grade proofs failed:$$failed"; exit 1; }; \
	echo "every proof of $(GRADE_LEVELS) $(grade_eco_levels) passed, and the moved inputs were caught"

# Proofs of the compact derivative's levels, as the grade's, on the 1.0 GHz
# set-up that they read. COMPACT_LAYOUTS is the build that holds their placed
# and routed netlists, whose synthesized netlists must equal those built here.
# The layout proofs go without synthesis's stage hints, as the grade's do,
# because these levels carry the same spare cells.
COMPACT_LAYOUTS ?= build

define equiv_compact_inputs
	@test -n "$(call compact_level,$1)" || { echo "$1 is not a level of the compact derivative ($(COMPACT_LEVELS))"; exit 1; }
	@$(MAKE) --no-print-directory build/synth/$1/synth.v $(KPD_SETUP)/setup.json
	@cmp -s build/synth/$1/synth.v $(COMPACT_LAYOUTS)/synth/$1/synth.v \
		|| { echo "$(COMPACT_LAYOUTS)/synth/$1/synth.v differs from build/synth/$1/synth.v"; exit 1; }
endef

.PHONY: equiv-compact-placed equiv-compact-final equiv-compact-fault compact-equiv
equiv-compact-placed:
	$(call equiv_compact_inputs,$(LEVEL))
	@$(MAKE) --no-print-directory equiv-layout EQUIV_LAYOUT_LEVEL=$(LEVEL) EQUIV_LAYOUT_GOLDENS=rtl EQUIV_LAYOUT_HINTS= \
		EQUIV_LAYOUT_NETLIST=$(COMPACT_LAYOUTS)/$(LEVEL)/4_place.v EQUIV_LAYOUT_OUT=build/$(LEVEL)/equiv_placed

equiv-compact-final:
	$(call equiv_compact_inputs,$(LEVEL))
	@$(MAKE) --no-print-directory equiv-layout EQUIV_LAYOUT_LEVEL=$(LEVEL) EQUIV_LAYOUT_HINTS= \
		EQUIV_LAYOUT_NETLIST=$(COMPACT_LAYOUTS)/$(LEVEL)/final.v EQUIV_LAYOUT_OUT=build/$(LEVEL)/equiv_final

equiv-compact-fault:
	$(call equiv_compact_inputs,$(compact_top))
	@$(MAKE) --no-print-directory equiv-layout-fault EQUIV_LAYOUT_LEVEL=$(compact_top) EQUIV_LAYOUT_HINTS= \
		EQUIV_LAYOUT_NETLIST=$(COMPACT_LAYOUTS)/$(compact_top)/final.v EQUIV_LAYOUT_OUT=build/$(compact_top)/equiv_final

# every proof runs, also after one has failed
compact-equiv:
	@failed=""; \
	for level in $(COMPACT_LEVELS); do \
		$(MAKE) --no-print-directory equiv LEVEL=$$level || failed="$$failed $$level:synth"; \
		$(MAKE) --no-print-directory equiv-compact-placed LEVEL=$$level || failed="$$failed $$level:placed"; \
		$(MAKE) --no-print-directory equiv-compact-final LEVEL=$$level || failed="$$failed $$level:final"; \
	done; \
	$(MAKE) --no-print-directory equiv-compact-fault || failed="$$failed $(compact_top):fault"; \
	test -z "$$failed" || { echo "compact proofs failed:$$failed"; exit 1; }; \
	echo "every proof of $(COMPACT_LEVELS) passed, and the moved input was caught"

endif

# equivalence of a placed netlist with the RTL: scan outputs are taken off
# both sides and scan_en is held at 0
.PHONY: equiv-placed
equiv-placed: build/$(LEVEL)/equiv/pass

build/%/equiv/pass: build/%/4_place.odb tools/eqcheck/placed.yaml.in
	@rm -rf build/$*/equiv && mkdir -p build/$*/equiv/in
	@libs="$$(sed -n 's/^KPD_LIBS_SS_RVT := //p; s/^KPD_LIBS_SS_SLVT := //p; s/^KPD_MACRO_LIBS := //p' $(KPD_SETUP)/setup.mk)"; \
		test -n "$$libs" || { echo "$(KPD_SETUP)/setup.mk: no Liberty files"; exit 1; }; \
		$(SYNTH) ref --top $* $$(printf -- '--lib %s ' $$libs) --remove-port scan_out \
			-o build/$*/equiv/in/reference.v --findings build/$*/equiv/in/findings.txt \
			$(call synth_sources,$*) > build/$*/equiv/reference.log 2>&1 \
			|| { tail -n 20 build/$*/equiv/reference.log; exit 1; }; \
		list=$$(printf "'%s', " $$libs); \
		sed -e "s|@LIBERTY@|$${list%, }|" -e "s|@TOP@|$*|g" tools/eqcheck/placed.yaml.in > build/$*/equiv/job.yaml
	@$(PYTHON) flow/common/drop_port.py build/$*/4_place.v scan_out build/$*/equiv/in/netlist.v
	@cp -r build/synth/$*/equiv/in/stages build/$*/equiv/in/stages
	@echo "equivalence of build/$*/4_place.v with the RTL"
	@cd $$(realpath build/$*/equiv) && $(EQUIV) --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h 'Verdict' run.log; \
		if [ $$status -ne 0 ]; then tail -n 20 run.log; echo "equivalence check exited $$status"; exit 1; fi
	@cp build/$*/equiv/run.log $@

