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
# constraints, by the same script under tools/synth_grade.tcl
synth_grade = $(filter $(GRADE_LEVELS),$1)
synth_sdc = constraints/$(or $(call synth_grade,$1),$(call synth_top,$1)).sdc
synth_scripts = $(if $(call synth_grade,$1),tools/synth_grade.tcl )tools/synth.tcl

synth_sources = $(if $(wildcard designs/$1.json),$(shell $(PYTHON) -c \
	"import json; print(' '.join(json.load(open('designs/$1.json'))['files']))"),\
	rtl/kpd_pkg.sv $(filter-out rtl/kpd_pkg.sv,$(sort $(wildcard rtl/*.sv))))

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
		--text "$$($(EQUIV) --version)"

build/synth/%/equiv/pass: build/synth/%/equiv/inputs.sha256
	@set -e; exec 9> build/synth/$*.lock; flock 9; \
	rm -f $@ build/synth/$*/equiv/report.json; \
	cp build/synth/$*/synth.v build/synth/$*/equiv/in/netlist.v; \
	libs=$$(sed -n 's/^KPD_LIBS_SS_RVT := //p; s/^KPD_MACRO_LIBS := //p' $(KPD_SETUP)/setup.mk); \
	test -n "$$libs" || { echo "$(KPD_SETUP)/setup.mk: no Liberty files"; exit 1; }; \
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
equiv_layout_top = $(call synth_top,$(EQUIV_LAYOUT_LEVEL))

.PHONY: equiv-layout
equiv-layout:
	@for file in $(EQUIV_LAYOUT_NETLIST) $(EQUIV_LAYOUT_SYNTH)/synth.v tools/eqcheck/$(equiv_layout_top)_layout.yaml.in; do \
		test -s $$file || { echo "$$file: not found"; exit 1; }; done
	@rm -rf $(EQUIV_LAYOUT_OUT) && mkdir -p $(EQUIV_LAYOUT_OUT)/synth/in $(EQUIV_LAYOUT_OUT)/rtl/in
	@libs="$$(sed -n 's/^KPD_LIBS_SS_RVT := //p; s/^KPD_LIBS_SS_SLVT := //p; s/^KPD_MACRO_LIBS := //p' $(KPD_SETUP)/setup.mk)"; \
		test -n "$$libs" || { echo "$(KPD_SETUP)/setup.mk: no Liberty files"; exit 1; }; \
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
	@for golden in synth rtl; do \
		$(PYTHON) flow/common/drop_port.py $(EQUIV_LAYOUT_NETLIST) scan_out $(EQUIV_LAYOUT_OUT)/$$golden/in/netlist.v || exit 1; \
	done
	@failed=""; \
	for golden in synth rtl; do \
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
	@for golden in synth rtl; do \
		test "$$(cat $(EQUIV_LAYOUT_OUT)_fault/equiv/$$golden/status 2>/dev/null)" = 1 \
			|| { echo "the proof against the $$golden ended otherwise than with a difference"; exit 1; }; \
	done
	@echo "caught the moved input against the synthesized netlist and the RTL"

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

