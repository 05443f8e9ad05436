ifndef KPD_GRADES_MK
KPD_GRADES_MK := 1

# Speed grades. A grade level runs the stage scripts of its base level with
# its own netlist, constraints, set-up and settings (flow/LEVEL/config.tcl,
# read after the base configuration by flow/common/grade_stage.tcl). The
# 1.0 GHz levels keep their rules and inputs.
GRADE_LEVELS := kpd_bank_1100 kpd_top_1100
grade_setup = build/setup_1100

# The compact derivative of the 1.0 GHz part: its levels run the same base
# scripts through flow/common/compact_stage.tcl, which wraps the grade's
# wrapper, with the 1.0 GHz set-up and constraints and a netlist of their own
# from the same RTL.
COMPACT_LEVELS := kpd_bank_compact kpd_top_compact
DERIVED_LEVELS := $(GRADE_LEVELS) $(COMPACT_LEVELS)
compact_level = $(filter $(COMPACT_LEVELS),$1)
grade_base = $(patsubst %_compact,%,$(patsubst %_1100,%,$1))
level_setup = $(if $(call compact_level,$1),$(KPD_SETUP),$(grade_setup))
level_sdc = constraints/$(if $(call compact_level,$1),$(call grade_base,$1),$1).sdc
level_wrapper = flow/common/$(if $(call compact_level,$1),compact,grade)_stage.tcl

# pinned, since a stage repeats exactly only at the same thread count
GRADE_THREADS ?= 8
grade_bank = $(subst kpd_top,kpd_bank,$1)
grade_top = $(filter kpd_top%,$(GRADE_LEVELS))
compact_top = $(filter kpd_top%,$(COMPACT_LEVELS))

# ECO levels of a grade, as LEVEL:GRADE_LEVEL; each takes the constraints,
# set-up and proof Liberty of the grade level whose layout it changes
GRADE_ECO_LEVELS := kpd_top_1100_id:kpd_top_1100

grade_env = BUILD_DIR=build/$1 SETUP_DIR=$(call level_setup,$1) FLOW_THREADS=$(GRADE_THREADS) \
	FLOW_NETLIST=build/synth/$1/synth.v FLOW_SDC=$(call level_sdc,$1) \
	FLOW_BANK_VIEWS=build/$(call grade_bank,$1)/views \
	FLOW_GRADE_LEVEL=$1 FLOW_BASE=$(call grade_base,$1)

grade_common = flow/common/procs.tcl flow/$(call grade_base,$1)/config.tcl flow/$1/config.tcl \
	flow/common/grade_stage.tcl $(if $(call compact_level,$1),flow/common/compact_stage.tcl )flow/common/spare_cells.tcl \
	flow/common/token_hold.tcl flow/common/power_recovery.tcl \
	$(call level_setup,$1)/setup.tcl $(call level_setup,$1)/rc.tcl \
	$(call level_setup,$1)/layers_$(call grade_base,$1).tcl

# the top's stages read the partition's abstract and views from the floorplan on
grade_views = $(if $(filter kpd_top%,$1),flow/kpd_top/open.tcl $(foreach view,kpd_bank.lef kpd_bank_ss.lib \
	kpd_bank_tt.lib kpd_bank_ff.lib,build/$(call grade_bank,$1)/views/$(view)))

grade_inputs = $(call level_sdc,$1) /opt/signoff/sdc.tcl $(call grade_common,$1) $(call grade_views,$1)

# A derived level may hold a stage script of its own, such as the compact
# top's ECO on the routed database, which its base level does not run.
level_script = $(if $(wildcard flow/$1/$2.tcl),flow/$1/$2.tcl,flow/$(call grade_base,$1)/$2.tcl)
level_final_from = $(if $(wildcard flow/$1/eco.tcl),8_eco,$(call flow_final_from,$(call grade_base,$1)))

# one stage: level, script, database
define grade_stage
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: tools/tools.mk gives the command that runs a place-and-route script and exits"; exit 1; }
	@mkdir -p build/$1
	@echo "$2 of $1"
	@env $(call grade_env,$1) FLOW_STAGE_SCRIPT=$(call level_script,$1,$2) \
		$(PNR_RUN) $(call level_wrapper,$1) > build/$1/$3.log 2>&1 \
		|| { tail -n 30 build/$1/$3.log; rm -f build/$1/$3.odb; exit 1; }
	@test -s build/$1/$3.odb || { echo "build/$1/$3.odb was not written"; exit 1; }
	@! grep -E '$(UNMATCHED_PATTERN)' build/$1/$3.log \
		|| { echo "build/$1/$3.log: a constraint matches nothing"; rm -f build/$1/$3.odb; exit 1; }
endef

define grade_level
build/$1/1_floorplan.sha256: $(call level_setup,$1)/setup.json build/synth/$1/synth.v $(if $(filter kpd_top%,$1),build/$(call grade_bank,$1)/views/done) kpd-force
	@$$(PYTHON) flow/setup/stamp.py $$@ build/synth/$1/synth.v $(call grade_inputs,$1) flow/$(call grade_base,$1)/floorplan.tcl

build/$1/2_pdn.sha256: build/$1/1_floorplan.odb kpd-force
	@$$(PYTHON) flow/setup/stamp.py $$@ $$< $(call grade_inputs,$1) flow/$(call grade_base,$1)/pdn.tcl

build/$1/3_scan.sha256: build/$1/2_pdn.odb kpd-force
	@$$(PYTHON) flow/setup/stamp.py $$@ $$< $(call grade_inputs,$1) flow/common/scan_swap.tcl flow/$(call grade_base,$1)/scan.tcl

build/$1/4_place.sha256: build/$1/3_scan.odb kpd-force
	@$$(PYTHON) flow/setup/stamp.py $$@ $$< $(call grade_inputs,$1) flow/common/scan_stitch.tcl flow/common/checks.tcl \
		flow/$(call grade_base,$1)/place.tcl

build/$1/5_cts.sha256: build/$1/4_place.odb kpd-force
	@$$(PYTHON) flow/setup/stamp.py $$@ $$< $(call grade_inputs,$1) flow/$(call grade_base,$1)/cts.tcl

build/$1/6_grt.sha256: build/$1/5_cts.odb kpd-force
	@$$(PYTHON) flow/setup/stamp.py $$@ $$< $(call grade_inputs,$1) flow/$(call grade_base,$1)/grt.tcl tools/hooks/grt_estimate.tcl

build/$1/7_route.sha256: build/$1/6_grt.odb kpd-force
	@$$(PYTHON) flow/setup/stamp.py $$@ $$< $(call grade_inputs,$1) flow/$(call grade_base,$1)/route.tcl

build/$1/8_eco.sha256: build/$1/7_route.odb kpd-force
	@$$(PYTHON) flow/setup/stamp.py $$@ $$< $(call grade_inputs,$1) $(call level_script,$1,eco)

build/$1/1_floorplan.odb: build/$1/1_floorplan.sha256
	$$(call grade_stage,$1,floorplan,1_floorplan)
build/$1/2_pdn.odb: build/$1/2_pdn.sha256
	$$(call grade_stage,$1,pdn,2_pdn)
build/$1/3_scan.odb: build/$1/3_scan.sha256
	$$(call grade_stage,$1,scan,3_scan)
build/$1/4_place.odb: build/$1/4_place.sha256
	$$(call grade_stage,$1,place,4_place)
build/$1/5_cts.odb: build/$1/5_cts.sha256
	$$(call grade_stage,$1,cts,5_cts)
build/$1/6_grt.odb: build/$1/6_grt.sha256
	$$(call grade_stage,$1,grt,6_grt)
build/$1/7_route.odb: build/$1/7_route.sha256
	$$(call grade_stage,$1,route,7_route)
build/$1/8_eco.odb: build/$1/8_eco.sha256
	$$(call grade_stage,$1,eco,8_eco)

# the final database and the hand-off views, by the base level's scripts
build/$1/final.sha256: build/$1/$(call level_final_from,$1).odb kpd-force
	@$$(PYTHON) flow/setup/stamp.py $$@ $$< $(call grade_inputs,$1) \
		$(if $(filter kpd_top%,$1),flow/kpd_top/final.tcl,flow/common/final.tcl)

build/$1/final.odb: build/$1/final.sha256
	@echo "final database of $1"
	@env $(call grade_env,$1) FLOW_LEVEL=$(call grade_base,$1) \
		FLOW_FINAL_FROM=$(call level_final_from,$1) \
		FLOW_STAGE_SCRIPT=$(if $(filter kpd_top%,$1),flow/kpd_top/final.tcl,flow/common/final.tcl) \
		$(PNR_RUN) $(call level_wrapper,$1) > build/$1/final.log 2>&1 \
		|| { tail -n 30 build/$1/final.log; rm -f $$@; exit 1; }
	@for file in $$@ build/$1/final.def build/$1/final.v; do test -s $$$$file || { echo "$$$$file was not written"; exit 1; }; done

build/$1/views.sha256: build/$1/final.odb kpd-force
	@$$(PYTHON) flow/setup/stamp.py $$@ $$< $(call grade_inputs,$1) flow/common/write_views.tcl

build/$1/views/done: build/$1/views.sha256
	@rm -rf build/$1/views && mkdir -p build/$1/views
	@for view in lef netlist $(FLOW_CORNERS); do \
		echo "$$$$view view of $1"; \
		env $(call grade_env,$1) FLOW_LEVEL=$(call grade_base,$1) FLOW_VIEW=$$$$view FLOW_VIEWS_FROM=final \
			FLOW_STAGE_SCRIPT=flow/common/write_views.tcl \
			$(PNR_RUN) $(call level_wrapper,$1) > build/$1/views/$$$$view.log 2>&1 \
			|| { tail -n 30 build/$1/views/$$$$view.log; exit 1; }; \
	done
	@cp build/$1/spare_cells.txt build/$1/views/spare_cells.txt
	@touch $$@

# GDS by KLayout with the kit's RVT, LVT and SLVT cell layouts; the top
# puts the grade bank's own GDS in each partition instance
build/$1/gds.sha256: build/$1/final.def kpd-force
	@$$(PYTHON) flow/setup/stamp.py $$@ $$< $(call level_setup,$1)/setup.tcl $(if $(filter kpd_top%,$1),\
		flow/kpd_top/merge_gds.py build/$(call grade_bank,$1)/final.gds build/$(call grade_bank,$1)/views/kpd_bank.lef,\
		flow/common/gds_merge.py)

build/$1/final.gds: build/$1/gds.sha256
	@echo "GDS of $1"
	@$$(PYTHON_EXE) $(if $(filter kpd_top%,$1),flow/kpd_top/merge_gds.py,flow/common/gds_merge.py) \
		--setup $(call level_setup,$1)/setup.tcl --platform $$(KPD_PLATFORM) --def build/$1/final.def --top $(call grade_base,$1) \
		$(if $(filter kpd_top%,$1),--block build/$(call grade_bank,$1)/views/kpd_bank.lef build/$(call grade_bank,$1)/final.gds) \
		--allow-empty 'fakeregfile_*' --out $$@ > build/$1/gds.log 2>&1 \
		|| { tail -n 20 build/$1/gds.log; rm -f $$@; exit 1; }

# whole sign-off of the level, from its GDS
$1-signoff: build/$1/final.def build/$1/final.gds
	signoff run signoff/$1.toml -j $$(SIGNOFF_THREADS)

# drop estimate of the placed level
build/$1/ir.figures: build/$1/4_place.odb flow/common/ir_estimate.tcl flow/$1/config.tcl
	@echo "drop estimate of $1"
	@env $(call grade_env,$1) FLOW_LEVEL=$(call grade_base,$1) FLOW_STAGE_SCRIPT=flow/common/ir_estimate.tcl \
		$(PNR_RUN) $(call level_wrapper,$1) > build/$1/ir.log 2>&1 \
		|| { tail -n 30 build/$1/ir.log; rm -f $$@; exit 1; }

# worst path of each class and the Vt shares at a stage
build/$1/%_classes.txt: build/$1/%.odb scripts/stage_paths.tcl
	@env $(call grade_env,$1) STAGE_NAME=$$* FLOW_STAGE_SCRIPT=scripts/stage_paths.tcl \
		$(PNR_RUN) $(call level_wrapper,$1) > build/$1/$$*_classes.log 2>&1 \
		|| { tail -n 30 build/$1/$$*_classes.log; rm -f $$@; exit 1; }

# the same on the final database with the parasitics of the level's sign-off run
build/$1/signoff_classes.txt: build/$1/final.odb build/signoff/$1/report.json scripts/stage_paths.tcl
	@env $(call grade_env,$1) STAGE_NAME=final STAGE_LABEL=signoff STAGE_SPEF_DIR=build/signoff/$1/parasitics \
		FLOW_STAGE_SCRIPT=scripts/stage_paths.tcl \
		$$(PNR_RUN) $(call level_wrapper,$1) > build/$1/signoff_classes.log 2>&1 \
		|| { tail -n 30 build/$1/signoff_classes.log; rm -f $$@; exit 1; }

# clock tree figures after the tree stage
build/$1/tree_figures.txt: build/$1/5_cts.odb scripts/tree_figures.tcl
	@env $(call grade_env,$1) FLOW_STAGE_SCRIPT=scripts/tree_figures.tcl \
		$(PNR_RUN) $(call level_wrapper,$1) > build/$1/tree_figures.log 2>&1 \
		|| { tail -n 30 build/$1/tree_figures.log; rm -f $$@; exit 1; }
	@sed -n '/^TREE/,$$$$p' build/$1/tree_figures.log > $$@
	@grep -q 'latency$$$$' $$@ || { echo "build/$1/tree_figures.log: no clock latency"; rm -f $$@; exit 1; }

$1-classes: $(foreach stage,4_place 5_cts 6_grt 7_route,build/$1/$(stage)_classes.txt) build/$1/signoff_classes.txt

# small routed picture for the run records, drawn by OpenROAD
runs/$1_routed.png: build/$1/final.def flow/common/picture.tcl
	@env $(call grade_env,$1) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_WIDTH=640 \
		PICTURE_FILE=build/$1/routed_small.png FLOW_STAGE_SCRIPT=flow/common/picture.tcl \
		openroad -no_init -exit $(call level_wrapper,$1) > build/$1/routed_picture_small.log 2>&1 \
		|| { tail -n 20 build/$1/routed_picture_small.log; exit 1; }
	magick build/$1/routed_small.png -colors 32 -strip $$@

# small placed picture for the run records, drawn by OpenROAD
runs/$1_placed.png: build/$1/4_place.def flow/common/picture.tcl
	@env $(call grade_env,$1) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_WIDTH=640 \
		PICTURE_FILE=build/$1/placed_small.png FLOW_STAGE_SCRIPT=flow/common/picture.tcl \
		openroad -no_init -exit $(call level_wrapper,$1) > build/$1/picture_small.log 2>&1 \
		|| { tail -n 20 build/$1/picture_small.log; exit 1; }
	magick build/$1/placed_small.png -colors 32 -strip $$@

.PHONY: $1-place $1-cts $1-grt $1-route $1-final $1-views $1-ir $1-early $1-classes $1-gds $1-signoff
$1-gds: build/$1/final.gds
$1-place: build/$1/4_place.odb
$1-cts: build/$1/5_cts.odb
$1-grt: build/$1/6_grt.odb
$1-route: build/$1/7_route.odb
$1-final: build/$1/final.odb
$1-views: build/$1/views/done
$1-ir: build/$1/ir.figures
endef
$(foreach level,$(DERIVED_LEVELS),$(eval $(call grade_level,$(level))))

# Token data hold delay by place at a stage of the grade top or the compact
# top after the tree. The check fails where delay stands ahead of a
# qualifying gate that has room for it behind, or where a token register
# misses hold.
define token_hold_rule
build/$1/%_token_hold.txt: build/$1/%.odb scripts/token_hold_check.tcl flow/common/token_hold.tcl
	@env $$(call grade_env,$1) STAGE_NAME=$$* FLOW_STAGE_SCRIPT=scripts/token_hold_check.tcl \
		$$(PNR_RUN) $$(call level_wrapper,$1) > build/$1/$$*_token_hold.log 2>&1 \
		|| { grep -h 'stand ahead' build/$1/$$*_token_hold.log; exit 1; }
	@cp build/$1/$$*_token_hold.rpt $$@
	@tail -n 2 $$@
endef
$(foreach level,$(grade_top) $(compact_top),$(eval $(call token_hold_rule,$(level))))

# the grade's set-up, with LVT in its Vt mix
GRADE_SETUP_STAMP = $(PYTHON) flow/setup/stamp.py $(grade_setup)/inputs.sha256 $(KPD_SETUP_SOURCES) \
	--text "platform $(KPD_PLATFORM)" --text "vts RVT LVT SLVT" --inputs-of $(grade_setup)/setup.json

# The grade top synthesizes the counter-clear copies, and the proofs of both
# levels read the grade's set-up. The netlist is named here because make
# would otherwise take the synthesis stamp's rule for the proof's stamp in an
# empty build/.
build/synth/$(grade_top)/inputs.sha256 build/synth/$(compact_top)/inputs.sha256: build/eco/count_clear/src/done
$(foreach level,$(GRADE_LEVELS),build/synth/$(level)/equiv/inputs.sha256): build/synth/%/equiv/inputs.sha256: \
	build/synth/%/synth.v $(grade_setup)/setup.json
$(foreach level,$(COMPACT_LEVELS),build/synth/$(level)/equiv/inputs.sha256): build/synth/%/equiv/inputs.sha256: \
	build/synth/%/synth.v $(KPD_SETUP)/setup.json

$(grade_setup)/inputs.sha256: kpd-force
	@$(GRADE_SETUP_STAMP)

$(grade_setup)/setup.json: $(grade_setup)/inputs.sha256
	$(PYTHON) flow/setup/make_setup.py --platform $(KPD_PLATFORM) --out $(grade_setup) --vts RVT LVT SLVT
	@$(GRADE_SETUP_STAMP) >/dev/null
	@touch $@

.PRECIOUS: $(foreach level,$(DERIVED_LEVELS),$(addprefix build/$(level)/,1_floorplan.odb 2_pdn.odb 3_scan.odb \
	4_place.odb 5_cts.odb 6_grt.odb 7_route.odb 8_eco.odb final.odb final.def final.v gds.sha256 final.gds))

endif
