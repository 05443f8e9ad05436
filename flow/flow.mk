ifndef KPD_FLOW_MK
KPD_FLOW_MK := 1

include tools/tools.mk

FLOW_THREADS ?= 4
SIGNOFF_THREADS ?= 8
PYTHON_EXE ?= python3
FLOW_CORNERS := ss tt ff
FLOW_STAGES := floorplan pdn scan place cts grt route

# hand-off views of both levels, from their routed databases
FLOW_VIEWS_FROM_kpd_bank ?= final
FLOW_VIEWS_FROM_kpd_top ?= final
flow_views_from = $(or $(FLOW_VIEWS_FROM),$(FLOW_VIEWS_FROM_$1))

# an ECO script on the routed database, where a level has one
flow_final_from = $(if $(wildcard flow/$1/eco.tcl),8_eco,7_route)

flow_env = BUILD_DIR=build/$1 SETUP_DIR=$(KPD_SETUP) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_NETLIST=build/synth/$1/synth.v FLOW_SDC=constraints/$1.sdc FLOW_BANK_VIEWS=build/kpd_bank/views

flow_common = flow/common/procs.tcl flow/$1/config.tcl \
	$(KPD_SETUP)/setup.tcl $(KPD_SETUP)/rc.tcl $(KPD_SETUP)/layers_$1.tcl

# LEF files as the set-up lists them, read when the recipe runs
flow_lefs = $$(sed -n 's/^KPD_TECH_LEF := //p; s/^KPD_CELL_LEF_[A-Z]* := //p; s/^KPD_MACRO_LEFS := //p' $(KPD_SETUP)/setup.mk \
	| tr ' ' '\n' | sed -n 's/^./--lef &/p')

# warnings of a constraint whose objects are not found
UNMATCHED_PATTERN := STA-036[0-9]|STA-047[0-9]

# one stage: level, script, database
define flow_stage
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: tools/tools.mk gives the command that runs a place-and-route script and exits"; exit 1; }
	@mkdir -p build/$1
	@echo "$2 of $1"
	@env $(call flow_env,$1) $(PNR_RUN) flow/$1/$2.tcl > build/$1/$3.log 2>&1 \
		|| { tail -n 30 build/$1/$3.log; rm -f build/$1/$3.odb; exit 1; }
	@test -s build/$1/$3.odb || { echo "build/$1/$3.odb was not written"; exit 1; }
	@! grep -E '$(UNMATCHED_PATTERN)' build/$1/$3.log \
		|| { echo "build/$1/$3.log: a constraint matches nothing"; rm -f build/$1/$3.odb; exit 1; }
endef

.PHONY: check-layout-cases flow-fault-cases

# the stage checks must catch a turned macro, an open supply pin, an
# unconstrained endpoint and a constraint that matches nothing
flow-fault-cases: build/kpd_bank/4_place.odb
	@mkdir -p build/kpd_bank/faults
	@env $(call flow_env,kpd_bank) $(PNR_RUN) tests/flow_faults.tcl > build/kpd_bank/faults/checks.log 2>&1 \
		|| { grep -E 'caught|missed|rror' build/kpd_bank/faults/checks.log; exit 1; }
	@grep -E 'caught' build/kpd_bank/faults/checks.log
	@env $(call flow_env,kpd_bank) FLOW_SDC=tests/cases/flow_unmatched.sdc $(PNR_RUN) tests/flow_open.tcl \
		> build/kpd_bank/faults/unmatched.log 2>&1 || { tail -n 5 build/kpd_bank/faults/unmatched.log; exit 1; }
	@grep -E '$(UNMATCHED_PATTERN)' build/kpd_bank/faults/unmatched.log \
		|| { echo "an unmatched constraint went unnoticed"; exit 1; }
	@echo "caught unmatched constraint"

.PRECIOUS: build/%/1_floorplan.sha256 build/%/2_pdn.sha256 build/%/3_scan.sha256 build/%/4_place.sha256 \
	build/%/views.sha256 build/%/1_floorplan.odb build/%/2_pdn.odb build/%/3_scan.odb build/%/4_place.odb \
	build/%/4_place.def build/%/scan_chains.txt \
	build/%/5_cts.sha256 build/%/6_grt.sha256 build/%/7_route.sha256 build/%/8_eco.sha256 build/%/final.sha256 \
	build/%/5_cts.odb build/%/6_grt.odb build/%/7_route.odb build/%/8_eco.odb build/%/final.odb \
	build/%/final.def build/%/final.v build/%/gds.sha256 build/%/final.gds

.SECONDEXPANSION:

# stages run again when the content of their inputs changes
build/%/1_floorplan.sha256: $(KPD_SETUP)/setup.json build/synth/$$*/synth.v kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ build/synth/$*/synth.v constraints/$*.sdc /opt/signoff/sdc.tcl \
		$(call flow_common,$*) flow/$*/floorplan.tcl

build/%/2_pdn.sha256: build/%/1_floorplan.odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< $(call flow_common,$*) flow/$*/pdn.tcl

build/%/3_scan.sha256: build/%/2_pdn.odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< $(call flow_common,$*) flow/common/scan_swap.tcl flow/$*/scan.tcl

build/%/4_place.sha256: build/%/3_scan.odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< constraints/$*.sdc /opt/signoff/sdc.tcl \
		$(call flow_common,$*) flow/common/scan_stitch.tcl flow/common/checks.tcl flow/$*/place.tcl

build/%/1_floorplan.odb: build/%/1_floorplan.sha256
	$(call flow_stage,$*,floorplan,1_floorplan)

build/%/2_pdn.odb: build/%/2_pdn.sha256
	$(call flow_stage,$*,pdn,2_pdn)

build/%/3_scan.odb: build/%/3_scan.sha256
	$(call flow_stage,$*,scan,3_scan)

build/%/4_place.odb: build/%/4_place.sha256
	$(call flow_stage,$*,place,4_place)

build/%/4_place.def build/%/scan_chains.txt: build/%/4_place.odb ;

# clock tree, global route, detailed route and the ECO, each on the database before it
build/%/5_cts.sha256: build/%/4_place.odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< constraints/$*.sdc /opt/signoff/sdc.tcl \
		$(call flow_common,$*) flow/$*/cts.tcl

build/%/6_grt.sha256: build/%/5_cts.odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< constraints/$*.sdc /opt/signoff/sdc.tcl \
		$(call flow_common,$*) flow/$*/grt.tcl tools/hooks/grt_estimate.tcl

build/%/7_route.sha256: build/%/6_grt.odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< constraints/$*.sdc /opt/signoff/sdc.tcl \
		$(call flow_common,$*) flow/$*/route.tcl

build/%/8_eco.sha256: build/%/7_route.odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< constraints/$*.sdc /opt/signoff/sdc.tcl \
		$(call flow_common,$*) flow/$*/eco.tcl

build/%/5_cts.odb: build/%/5_cts.sha256
	$(call flow_stage,$*,cts,5_cts)

build/%/6_grt.odb: build/%/6_grt.sha256
	$(call flow_stage,$*,grt,6_grt)

build/%/7_route.odb: build/%/7_route.sha256
	$(call flow_stage,$*,route,7_route)

build/%/8_eco.odb: build/%/8_eco.sha256
	$(call flow_stage,$*,eco,8_eco)

# the final database, its DEF for sign-off and its netlist
build/%/final.sha256: build/%/$$(call flow_final_from,$$*).odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< constraints/$*.sdc /opt/signoff/sdc.tcl \
		$(call flow_common,$*) flow/common/final.tcl

build/%/final.odb: build/%/final.sha256
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: tools/tools.mk gives the command that runs a place-and-route script and exits"; exit 1; }
	@echo "final database of $*"
	@env $(call flow_env,$*) FLOW_LEVEL=$* FLOW_FINAL_FROM=$(call flow_final_from,$*) \
		$(PNR_RUN) flow/common/final.tcl > build/$*/final.log 2>&1 \
		|| { tail -n 30 build/$*/final.log; rm -f $@; exit 1; }
	@for file in $@ build/$*/final.def build/$*/final.v; do test -s $$file || { echo "$$file was not written"; exit 1; }; done

build/%/final.def build/%/final.v: build/%/final.odb ;

# GDS merge by KLayout, from the DEF with the kit's cell layouts
build/%/gds.sha256: build/%/final.def kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< flow/common/gds_merge.py $(KPD_SETUP)/setup.tcl

build/%/final.gds: build/%/gds.sha256
	@echo "GDS of $*"
	@$(PYTHON_EXE) flow/common/gds_merge.py --setup $(KPD_SETUP)/setup.tcl --platform $(KPD_PLATFORM) \
		--def build/$*/final.def --top $* --allow-empty 'fakeregfile_*' --out $@ > build/$*/gds.log 2>&1 \
		|| { tail -n 20 build/$*/gds.log; rm -f $@; exit 1; }

# picture of the routed level
build/%/final.png: build/%/final.def flow/common/picture.tcl
	@echo "routed picture of $*"
	@env $(call flow_env,$*) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_WIDTH=1200 PICTURE_FILE=$@ \
		openroad -no_init -exit flow/common/picture.tcl \
		> build/$*/final_picture.log 2>&1 || { tail -n 20 build/$*/final_picture.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }

runs/%_routed.png: build/%/final.def flow/common/picture.tcl
	@env $(call flow_env,$*) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_WIDTH=640 PICTURE_FILE=build/$*/routed_small.png \
		openroad -no_init -exit flow/common/picture.tcl > build/$*/routed_picture_small.log 2>&1 \
		|| { tail -n 20 build/$*/routed_picture_small.log; exit 1; }
	magick build/$*/routed_small.png -colors 32 -strip $@

# the routed top from its GDS with M8 and M9 hidden, so that the partitions'
# contents and the band's routing show beneath the supply mesh
runs/%_routed_below_m8.png: build/%/final.gds flow/common/gds_picture.py
	$(PYTHON_EXE) flow/common/gds_picture.py --gds $< --out build/$*/routed_below_m8.png --hide M8 --hide M9
	magick build/$*/routed_below_m8.png -colors 32 -strip $@

# picture, drawn by OpenROAD since the router draws none
build/%/4_place.png: build/%/4_place.def flow/common/picture.tcl
	@echo "picture of $*"
	@env $(call flow_env,$*) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_WIDTH=1200 PICTURE_FILE=$@ \
		openroad -no_init -exit flow/common/picture.tcl \
		> build/$*/picture.log 2>&1 || { tail -n 20 build/$*/picture.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# small copy for the run records
runs/%_placed.png: build/%/4_place.def flow/common/picture.tcl
	@env $(call flow_env,$*) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_WIDTH=640 PICTURE_FILE=build/$*/placed_small.png \
		openroad -no_init -exit flow/common/picture.tcl > build/$*/picture_small.log 2>&1 \
		|| { tail -n 20 build/$*/picture_small.log; exit 1; }
	magick build/$*/placed_small.png -colors 32 -strip $@

# Hand-off views, one session for the LEF, one for the netlist, parasitics
# and constraints, and one for each corner's Liberty
build/%/views.sha256: build/%/$$(call flow_views_from,$$*).odb kpd-force
	@$(PYTHON) flow/setup/stamp.py $@ $< constraints/$*.sdc /opt/signoff/sdc.tcl \
		$(call flow_common,$*) flow/common/write_views.tcl

build/%/views/done: build/%/views.sha256
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: tools/tools.mk gives the command that runs a place-and-route script and exits"; exit 1; }
	@rm -rf build/$*/views && mkdir -p build/$*/views
	@for view in lef netlist $(FLOW_CORNERS); do \
		echo "$$view view of $*"; \
		env $(call flow_env,$*) FLOW_LEVEL=$* FLOW_VIEW=$$view FLOW_VIEWS_FROM=$(call flow_views_from,$*) \
			$(PNR_RUN) flow/common/write_views.tcl > build/$*/views/$$view.log 2>&1 \
			|| { tail -n 30 build/$*/views/$$view.log; exit 1; }; \
	done
	@touch $@

# GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels and the ECO'd top
.PHONY: views
views: kpd_bank-gds kpd_bank-views kpd_top-gds kpd_top-views eco-count-clear-gds eco-count-clear-views

# static drop of the placed level, fed only at the top's stack points
build/%/ir.figures: build/%/4_place.odb flow/common/ir_estimate.tcl
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: tools/tools.mk gives the command that runs a place-and-route script and exits"; exit 1; }
	@echo "drop estimate of $*"
	@env $(call flow_env,$*) FLOW_LEVEL=$* $(PNR_RUN) flow/common/ir_estimate.tcl > build/$*/ir.log 2>&1 \
		|| { tail -n 30 build/$*/ir.log; rm -f $@; exit 1; }

# Metal-only routing on a routed level, tried with a change that means
# nothing: gate inputs moved onto nearby nets. eco-route-trial routes the
# changed nets with every other wire held (flow/common/eco_route.tcl) and
# compares the DEF with the level's net by net, which must show no other net
# changed. eco-route-faults shows the comparison failing on a held wire moved
# by one unit, and the connectivity and rule checks failing on an open pin
# and a short. eco-route-stock makes the same change with the router's own
# incremental route, for comparison.
ECO_ROUTE_LEVEL ?= kpd_bank
ECO_ROUTE_EDITS ?= 6
ECO_ROUTE_SPACING ?= 20
ECO_ROUTE_TOP ?= M4
eco_route_dir = build/eco_route/$(ECO_ROUTE_LEVEL)_$1
eco_route_tech_lef = $$(sed -n 's/^KPD_TECH_LEF := //p' $(KPD_SETUP)/setup.mk)
eco_route_run = env $(call flow_env,$(ECO_ROUTE_LEVEL)) FLOW_LEVEL=$(ECO_ROUTE_LEVEL) \
	ECO_ROUTE_BASE=build/$(ECO_ROUTE_LEVEL)/final.odb ECO_ROUTE_DIR=$(call eco_route_dir,$1) \
	ECO_ROUTE_EDITS=$(ECO_ROUTE_EDITS) ECO_ROUTE_SPACING=$(ECO_ROUTE_SPACING) ECO_ROUTE_TOP=$(ECO_ROUTE_TOP) \
	ECO_ROUTE_METHOD=$(if $(filter stock,$1),stock,held) $(PNR_RUN)
eco_route_compare = $(PYTHON) flow/common/def_compare.py build/$(ECO_ROUTE_LEVEL)/final.def $2 \
	--lef $(eco_route_tech_lef) --nets $(call eco_route_dir,$1)/nets.txt

.PHONY: eco-route-trial eco-route-faults eco-route-stock

eco-route-trial eco-route-stock: eco-route-%: build/$(ECO_ROUTE_LEVEL)/final.odb build/$(ECO_ROUTE_LEVEL)/final.def
	@rm -rf $(call eco_route_dir,$*) && mkdir -p $(call eco_route_dir,$*)
	@$(call eco_route_run,$*) tests/eco_route_trial.tcl \
		> $(call eco_route_dir,$*)/trial.log 2>&1 || { tail -n 30 $(call eco_route_dir,$*)/trial.log; exit 1; }
	@grep -E '^(edit|eco route):' $(call eco_route_dir,$*)/trial.log
	@$(call eco_route_compare,$*,$(call eco_route_dir,$*)/eco.def) > $(call eco_route_dir,$*)/compare.txt; \
		status=$$?; cat $(call eco_route_dir,$*)/compare.txt; \
		test $$status = 0 -o "$*" = stock

eco-route-faults: eco-route-trial
	@$(PYTHON) tests/shift_def_wire.py $(call eco_route_dir,trial)/eco.def $(call eco_route_dir,trial)/shifted.def \
		--nets $(call eco_route_dir,trial)/nets.txt
	@if $(call eco_route_compare,trial,$(call eco_route_dir,trial)/shifted.def) > /dev/null; then \
		echo "missed: a held wire moved by one unit"; exit 1; fi
	@echo "caught a held wire moved by one unit"
	@$(call eco_route_run,trial) tests/eco_route_faults.tcl > $(call eco_route_dir,trial)/faults.log 2>&1 \
		|| { grep -E 'caught|missed|rror' $(call eco_route_dir,trial)/faults.log; exit 1; }
	@grep -E 'caught' $(call eco_route_dir,trial)/faults.log

# targets of each level
define flow_level
.PHONY: $1-floorplan $1-pdn $1-scan $1-place $1-picture $1-views $1-ir $1-early $1-check-layout \
	$1-cts $1-grt $1-route $1-final $1-gds $1-signoff
$1-floorplan: build/$1/1_floorplan.odb
$1-pdn: build/$1/2_pdn.odb
$1-scan: build/$1/3_scan.odb
$1-place: build/$1/4_place.odb build/$1/4_place.png
$1-cts: build/$1/5_cts.odb
$1-grt: build/$1/6_grt.odb
$1-route: build/$1/7_route.odb
$1-final: build/$1/final.odb build/$1/final.png
$1-gds: build/$1/final.gds
$1-picture: build/$1/4_place.png
$1-views: build/$1/views/done
$1-ir: build/$1/ir.figures

$1-signoff: build/$1/final.def build/$1/final.gds
	signoff run signoff/$1.toml -j $(SIGNOFF_THREADS)

$1-early: build/$1/4_place.def
	signoff run signoff/$1.toml -j $(FLOW_THREADS) --early build/$1/4_place.def --out build/$1/early

$1-check-layout: build/$1/4_place.def build/$1/scan_chains.txt
	$$(PYTHON) flow/check_layout.py --def build/$1/4_place.def --config flow/$1/config.tcl \
		--figures build/$1/1_floorplan.figures --chains build/$1/scan_chains.txt $$(flow_lefs)
endef
$(foreach level,kpd_bank kpd_top,$(eval $(call flow_level,$(level))))

# the check must fail on a layout that breaks the targets
check-layout-cases:
	$(PYTHON) -m pytest -q tests/test_check_layout.py

# the top's stages after placement read the partition's views
include flow/kpd_top/top.mk

endif
