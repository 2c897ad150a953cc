# Kiowa-SSB build

# Runs repeat exactly only at one thread count, so it is pinned here.
# Detailed routing, which only one level at a time can run in memory, takes
# the whole machine.
THREADS ?= 8
ROUTE_THREADS ?= 14
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON_EXE ?= python3

export THREADS
ifdef FFT_WIDTH
export FFT_WIDTH
endif

.PHONY: kit part top part-views signoff checks clean-part clean-top FORCE
.PHONY: $(foreach level,part top,$(foreach stage,synth floorplan pdn place cts skew grt route eco final gds early,$(level)-$(stage))) top-close

part: part-gds part-views
top: top-gds

# Stage inputs
# Every stage depends on a content stamp of its scripts and settings, so a
# fresh checkout with new file dates rebuilds only what changed.
KIT := build/kit/fakeram_256x64.lib build/kit/fakeram_256x128.lib
RTL := $(sort $(wildcard rtl/*.sv rtl/*.svh))
STAMP := scripts/stamp.sh

inputs_synth = $(RTL) flow/synth.tcl flow/$(1).cfg FFT_WIDTH=$(FFT_WIDTH)
inputs_floorplan = flow/$(1).cfg flow/open.tcl flow/floorplan.tcl flow/floorplan_$(1).tcl constraints/$(1).sdc
inputs_pdn = flow/$(1).cfg flow/open.tcl flow/pdn.tcl $(if $(filter ssb_top,$(1)),flow/pdn_ssb_top.tcl)
inputs_place = flow/$(1).cfg flow/open.tcl flow/place.tcl flow/scan_swap.tcl $(wildcard flow/scan_stitch.tcl) constraints/$(1).sdc
inputs_cts = flow/$(1).cfg flow/open.tcl flow/cts.tcl constraints/$(1).sdc
inputs_skew = flow/$(1).cfg flow/open.tcl flow/balance.tcl flow/skew.tcl constraints/$(1).sdc
inputs_grt = flow/$(1).cfg flow/open.tcl flow/balance.tcl flow/grt.tcl constraints/$(1).sdc
inputs_route = flow/$(1).cfg flow/open.tcl flow/route.tcl constraints/$(1).sdc
inputs_eco = flow/$(1).cfg flow/open.tcl flow/balance.tcl flow/eco.tcl constraints/$(1).sdc
inputs_final = flow/$(1).cfg flow/open.tcl flow/finish.tcl
inputs_gds = scripts/stream_gds.py

# Run-time macro views
kit: $(KIT)
$(KIT) &: build/kit/stamps/kit
	tclsh flow/kit.tcl build/kit
build/kit/stamps/kit: FORCE
	@$(STAMP) $@ flow/kit.tcl

# Stages of one level
# run_stage names the level, extra environment and the stage's script.
run_stage = LEVEL=$(1) $(2) $(OPENROAD) -no_init -exit flow/$(3).tcl > build/$(1)/$(3).log 2>&1 \
	|| (tail -20 build/$(1)/$(3).log; false)

define level_rules
build/$(1)/stamps/%: FORCE
	@$(STAMP) $$@ $$(call inputs_$$*,$(1))

build/$(1)/synth.v: build/$(1)/stamps/synth $(KIT)
	@mkdir -p $$(@D)
	LEVEL=$(1) $(YOSYS) -c flow/synth.tcl > build/$(1)/synth.log 2>&1 || (tail -20 build/$(1)/synth.log; false)
	@cat build/$(1)/synth_cells.txt

build/$(1)/floorplan.odb: build/$(1)/synth.v build/$(1)/stamps/floorplan
	$$(call run_stage,$(1),,floorplan)
	@grep '^flow:' build/$(1)/floorplan.log

build/$(1)/pdn.odb: build/$(1)/floorplan.odb build/$(1)/stamps/pdn
	$$(call run_stage,$(1),,pdn)

build/$(1)/place.odb: build/$(1)/pdn.odb build/$(1)/stamps/place
	$$(call run_stage,$(1),,place)
	@cat build/$(1)/place.rpt

build/$(1)/cts.odb: build/$(1)/place.odb build/$(1)/stamps/cts
	$$(call run_stage,$(1),CORNERS="slow fast",cts)
	@cat build/$(1)/cts.rpt

build/$(1)/skew.odb: build/$(1)/cts.odb build/$(1)/stamps/skew
	$$(call run_stage,$(1),CORNERS="slow fast",skew)
	@cat build/$(1)/skew.rpt

build/$(1)/grt.odb: build/$(1)/skew.odb build/$(1)/stamps/grt
	$$(call run_stage,$(1),CORNERS="slow fast",grt)
	@cat build/$(1)/grt.rpt

build/$(1)/route.odb: build/$(1)/grt.odb build/$(1)/stamps/route
	$$(call run_stage,$(1),CORNERS="slow fast" THREADS=$(ROUTE_THREADS),route)
	@cat build/$(1)/route.rpt

build/$(1)/eco.odb: build/$(1)/route.odb build/$(1)/stamps/eco
	$$(call run_stage,$(1),CORNERS="slow fast" THREADS=$(ROUTE_THREADS),eco)
	@cat build/$(1)/eco.rpt

build/$(1)/final.odb: build/$(1)/eco.odb build/$(1)/stamps/final
	$$(call run_stage,$(1),,finish)

build/$(1)/final.gds: build/$(1)/final.odb build/$(1)/stamps/gds
	$(PYTHON_EXE) scripts/stream_gds.py build/$(1)/final.def $(1) $$@ --lef $$(gds_lefs) $$(gds_lefs_$(1)) \
	    --gds $$(gds_cells) $$(gds_cells_$(1)) > build/$(1)/gds.log 2>&1 || (tail -20 build/$(1)/gds.log; false)
	@tail -1 build/$(1)/gds.log
endef

PLATFORM := $(FLOW_HOME)/platforms/asap7
gds_lefs = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	build/kit/fakeram_256x64.lef build/kit/fakeram_256x128.lef
gds_cells = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_lefs_ssb_top = build/ssb_part/views/ssb_part.lef
gds_cells_ssb_top = build/ssb_part/final.gds

$(eval $(call level_rules,ssb_part))
$(eval $(call level_rules,ssb_top))

# Level targets
$(foreach stage,synth floorplan pdn place cts skew grt route eco final,$(eval part-$(stage): build/ssb_part/$(if $(filter synth,$(stage)),synth.v,$(stage).odb)))
$(foreach stage,synth floorplan pdn place cts skew grt route eco final,$(eval top-$(stage): build/ssb_top/$(if $(filter synth,$(stage)),synth.v,$(stage).odb)))
part-gds: build/ssb_part/final.gds
top-gds: build/ssb_top/final.gds

# Partition hand-off views, each corner in a session of its own
# With several corners loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top.
VIEWS := build/ssb_part/views/ssb_part.lef
part-views: $(VIEWS)
$(VIEWS): build/ssb_part/final.odb build/ssb_part/stamps/views
	@mkdir -p $(@D)
	$(call run_stage,ssb_part,CORNER=slow,views)
	$(call run_stage,ssb_part,CORNER=typical,views)
	$(call run_stage,ssb_part,CORNER=fast,views)
inputs_views = flow/ssb_part.cfg flow/open.tcl flow/views.tcl constraints/ssb_part.sdc

# The top's close stage: the repair stage again, on its own routed output,
# then a trim of the clock window and of setup on that route
inputs_close = $(call inputs_eco,$(1)) flow/trim.tcl
top-close: build/ssb_top/close.odb
build/ssb_top/close.odb: build/ssb_top/eco.odb build/ssb_top/stamps/close
	LEVEL=ssb_top CORNERS="slow fast" THREADS=$(ROUTE_THREADS) ECO_INPUT=eco ECO_OUTPUT=close_repair \
	    $(OPENROAD) -no_init -exit flow/eco.tcl > build/ssb_top/close.log 2>&1 || (tail -20 build/ssb_top/close.log; false)
	@cat build/ssb_top/close_repair.rpt
	LEVEL=ssb_top CORNERS="slow fast" THREADS=$(ROUTE_THREADS) TRIM_INPUT=close_repair TRIM_OUTPUT=close \
	    $(OPENROAD) -no_init -exit flow/trim.tcl > build/ssb_top/trim.log 2>&1 || (tail -20 build/ssb_top/trim.log; false)
	@grep -E '^flow: (window through|trim ceiling|[0-9]+ chains|[0-9]+ cells swapped)' build/ssb_top/trim.log
	@cat build/ssb_top/close.rpt
build/ssb_top/final.odb: build/ssb_top/close.odb

# The top is floorplanned on the partition's routed views, and its stream
# takes in the partition's
build/ssb_top/floorplan.odb: $(VIEWS)
build/ssb_top/final.gds: build/ssb_part/final.gds
build/ssb_top/pdn.odb: flow/bumps.tcl

# Grid-only drop of the top from its bumps
top-ir: build/ssb_top/pdn.odb
	$(call run_stage,ssb_top,,ir_grid)
	@grep -E '^(ir|bumps):|Worstcase IR drop|Percentage drop' build/ssb_top/ir_grid.log

# Layout pictures of both levels from the final DEFs of a build folder
# The reader gets the technology and macro LEFs only, and every macro is
# drawn at its LEF size.
PICTURE_BUILD ?= build
KLAYOUT ?= klayout
picture_lefs = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PICTURE_BUILD)/kit/fakeram_256x64.lef
picture_lefs_ssb_top = $(PICTURE_BUILD)/kit/fakeram_256x128.lef $(PICTURE_BUILD)/ssb_part/views/ssb_part.lef
draw_picture = $(KLAYOUT) -zz -r scripts/layout_picture.py -rd def_file=$(PICTURE_BUILD)/$(1)/final.def \
	-rd png=doc/images/$(1)_route.png -rd lefs="$(picture_lefs) $(picture_lefs_$(1))" > build/picture_$(1).log 2>&1 \
	|| (tail -20 build/picture_$(1).log; false)
.PHONY: pictures
pictures:
	@mkdir -p build
	$(call draw_picture,ssb_part)
	$(call draw_picture,ssb_top)
	@grep -h '^picture:' build/picture_ssb_part.log build/picture_ssb_top.log

part-early: build/ssb_part/place.odb
	signoff run signoff/ssb_part.toml --early build/ssb_part/place.odb --out build/signoff/part-early
top-early: build/ssb_top/place.odb
	signoff run signoff/ssb_top.toml --early build/ssb_top/place.odb --out build/signoff/top-early

# Full sign-off of both levels and the project's own checks
# RECORD=1 writes the full runs' figures to runs/signoff.csv. With -j2 the
# partition's sign-off runs beside the top's build.
.PHONY: signoff-part signoff-top
signoff-part: part
	RECORD=$(RECORD) scripts/signoff_all.sh part
signoff-top: top signoff-part
	RECORD=$(RECORD) scripts/signoff_all.sh top
signoff: signoff-part signoff-top
	scripts/signoff_all.sh checks summary

# The project's own checks on the last sign-off runs
checks:
	scripts/checks/run_all.sh

clean-part:
	rm -rf build/ssb_part
clean-top:
	rm -rf build/ssb_top

# Scan shift flush of the final netlists
# The partition's run also flushes a copy with one chain cut, which must fail.
.PHONY: scan-flush-part scan-flush-top
scan-flush-part:
	python3 scripts/scan_flush.py ssb_part --self-test
scan-flush-top:
	python3 scripts/scan_flush.py ssb_top
