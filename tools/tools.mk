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
		constraints/$(call synth_top,$(call synth_level,$*)).sdc /opt/signoff/sdc.tcl tools/synth.tcl \
		$(KPD_SETUP)/setup.tcl $(KPD_SETUP)/rc.tcl $(KPD_SETUP)/setup.json \
		--text "$$($(SYNTH) --version)" --text "parameters $(call synth_parameters,$*)"

# one run at a time in each folder, since other make calls of the flow may ask for the same netlist
build/synth/%/synth.v: build/synth/%/inputs.sha256
	@set -e; exec 9> build/synth/$*.lock; flock 9; \
	rm -rf $@ build/synth/$*/equiv; mkdir -p build/synth/$*/equiv/in; \
	echo "synthesis of $(call synth_level,$*) $(call synth_parameters,$*) into build/synth/$*"; \
	KPD_RTL_FILES="$(call synth_sources,$(call synth_level,$*))" KPD_PARAMETERS="$(call synth_parameters,$*)" \
		$(SYNTH) --run-record build/synth/$*/run.json tools/synth.tcl $(call synth_top,$(call synth_level,$*)) build/synth/$* \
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
