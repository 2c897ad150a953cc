# Kiowa-SSB build

# Runs repeat exactly only at one thread count, so it is pinned here.
# Detailed routing, which only one level at a time can run in memory, takes
# the whole machine.
THREADS ?= 8
ROUTE_THREADS ?= 14
CORNERS := slow typical fast
MODES := func capture bist shift
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON_EXE ?= python3

export THREADS
ifdef FFT_WIDTH
export FFT_WIDTH
endif

.PHONY: kit part top part-views signoff checks clean-part clean-top FORCE
.PHONY: $(foreach level,part top,$(foreach stage,synth floorplan pdn place cts skew grt route eco final gds early,$(level)-$(stage)))

part: part-gds part-views
top: top-gds

# Stage inputs
# Every stage depends on a content stamp of its scripts and settings, so a
# fresh checkout with new file dates rebuilds only what changed.
KIT := build/kit/fakeram_256x64.lib build/kit/fakeram_256x128.lib \
	$(foreach vt,R L SL,$(foreach corner,SS TT FF,build/kit/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
# A level's synthesis reads only the RTL files that its settings list, and
# any include file, so a change to the top's RTL leaves the partition's
# layout standing.
rtl_of = $(shell sed -n '/^set rtl_files {/,/}/p' flow/$(1).cfg | grep -o 'rtl/[A-Za-z0-9_]*\.sv') \
	$(sort $(wildcard rtl/*.svh))
STAMP := scripts/stamp.sh

# A stage stamps only its own sections of the level's settings, so that a
# changed setting reruns its stage and those after it.
settings = $(foreach section,$(2),flow/$(1).cfg@$(section))
inputs_synth = $(call rtl_of,$(1)) flow/synth.tcl $(call settings,$(1),Synthesis) FFT_WIDTH=$(FFT_WIDTH)
inputs_floorplan = $(call settings,$(1),Floorplan) flow/open.tcl flow/floorplan.tcl flow/floorplan_$(1).tcl constraints/$(1).sdc
inputs_pdn = $(call settings,$(1),Power_grid) flow/open.tcl flow/pdn.tcl $(if $(filter ssb_top,$(1)),flow/pdn_ssb_top.tcl flow/bumps.tcl)
inputs_place = $(call settings,$(1),Placement) flow/open.tcl flow/place.tcl flow/scan_swap.tcl $(wildcard flow/scan_stitch.tcl) constraints/$(1).sdc
inputs_cts = $(call settings,$(1),Clock_tree) flow/open.tcl flow/cts.tcl constraints/$(1).sdc
inputs_skew = $(call settings,$(1),Clock_tree Routing) flow/open.tcl flow/balance.tcl flow/skew.tcl constraints/$(1).sdc
inputs_grt = $(call settings,$(1),Routing) flow/open.tcl flow/balance.tcl flow/grt.tcl constraints/$(1).sdc
inputs_route = $(call settings,$(1),Routing) flow/open.tcl flow/route.tcl constraints/$(1).sdc
inputs_eco = $(call settings,$(1),Repair_on_the_routed_database Routing) flow/open.tcl flow/balance.tcl flow/eco.tcl flow/reroute.tcl \
	flow/check.tcl constraints/$(1).sdc
inputs_final = $(call settings,$(1),Finish) flow/open.tcl flow/finish.tcl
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

# Route a repair's edits on the routed database that it read, keeping the
# other nets' wires; a try that stops on pins without an access point
# writes a database to try again from (flow/reroute.tcl)
reroute = base=$(2); edited=$(3); status=3; \
	for try in 1 2 3 4 5 6; do \
	    log=build/$(1)/reroute_$(4)_$$try.log; \
	    LEVEL=$(1) CORNERS="$(CORNERS)" THREADS=$(ROUTE_THREADS) REROUTE_BASE=$$base REROUTE_EDITED=$$edited \
	        REROUTE_OUTPUT=$(4) REROUTE_LOG=$$log $(OPENROAD) -no_init -exit flow/reroute.tcl > $$log 2>&1; status=$$?; \
	    grep '^flow: \(carried\|pin\|[0-9]* nets\)' $$log; \
	    [ $$status = 3 ] || break; \
	    base=$(4)_retry; edited=; \
	done; \
	[ $$status = 0 ] || { tail -20 $$log; false; }

# Check every mode of a routed stage at every corner, one corner in a
# session as sign-off times it, the four modes of a corner side by side
check_modes = failed=0; \
	for corner in $(CORNERS); do \
	    pids=; \
	    for mode in $(MODES); do \
	        LEVEL=$(1) CORNERS=$$corner THREADS=2 CHECK_MODE=$$mode CHECK_INPUT=$(2) \
	            $(OPENROAD) -no_init -exit flow/check.tcl > build/$(1)/check_$(2)_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || failed=1; done; \
	done; \
	cat $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),build/$(1)/$(2)_check_$(mode)_$(corner).rpt)); \
	[ $$failed = 0 ]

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
	$$(call run_stage,$(1),CORNERS="$(CORNERS)",cts)
	@cat build/$(1)/cts.rpt

build/$(1)/skew.odb: build/$(1)/cts.odb build/$(1)/stamps/skew
	$$(call run_stage,$(1),CORNERS="$(CORNERS)",skew)
	@cat build/$(1)/skew.rpt

build/$(1)/grt.odb: build/$(1)/skew.odb build/$(1)/stamps/grt
	$$(call run_stage,$(1),CORNERS="$(CORNERS)",grt)
	@cat build/$(1)/grt.rpt

build/$(1)/route.odb: build/$(1)/grt.odb build/$(1)/stamps/route
	$$(call run_stage,$(1),CORNERS="$(CORNERS)" THREADS=$(ROUTE_THREADS),route)
	@cat build/$(1)/route.rpt

build/$(1)/eco.odb: build/$(1)/route.odb build/$(1)/stamps/eco
	$$(call run_stage,$(1),CORNERS="$(CORNERS)",eco)
	$$(call reroute,$(1),route,eco_repaired,eco)
	@cat build/$(1)/eco.rpt
	$$(call check_modes,$(1),eco)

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

# Hand-off views of each level
# Each view is written in a session of its own from the level's final
# database, the timing models one corner at a time. Every mode's SDC is read
# back alone on the netlist and parasitics, and must give the slack and the
# check_setup report of the constraints that wrote it. The partition's LEF is
# its view, which the top is built on.
.PHONY: handoff part-handoff top-handoff
run_handoff = LEVEL=$(1) $(2) $(OPENROAD) -no_init -exit flow/handoff.tcl > build/$(1)/handoff_$(3).log 2>&1 \
	|| (tail -20 build/$(1)/handoff_$(3).log; false)
handoff_files = $(addprefix build/handoff/$(1)/$(1),.gds .lef .v .spef $(foreach corner,$(CORNERS),_$(corner).lib) \
	$(foreach mode,$(MODES),_$(mode).sdc)) $(foreach mode,$(MODES),build/$(1)/handoff_check_$(mode).rpt)
handoff: part-handoff top-handoff
part-handoff: $(call handoff_files,ssb_part)
top-handoff: $(call handoff_files,ssb_top)

inputs_handoff_gds = build/$(1)/final.gds
inputs_handoff_lef = $(if $(filter ssb_part,$(1)),$(VIEWS),flow/open.tcl flow/handoff.tcl)
inputs_handoff_netlist = flow/open.tcl flow/handoff.tcl
inputs_handoff_spef = flow/open.tcl flow/handoff.tcl
inputs_handoff_liberty = flow/open.tcl flow/handoff.tcl constraints/$(1).sdc
inputs_handoff_sdc = flow/open.tcl flow/handoff.tcl constraints/$(1).sdc

define handoff_rules
build/$(1)/stamps/handoff_gds: build/$(1)/final.gds
build/handoff/$(1)/$(1).gds: build/$(1)/stamps/handoff_gds
	@mkdir -p $$(@D)
	cp build/$(1)/final.gds $$@

build/handoff/$(1)/$(1).spef: build/$(1)/final.odb build/$(1)/stamps/handoff_spef
	$$(call run_handoff,$(1),HANDOFF_VIEW=spef,spef)

build/handoff/$(1)/$(1).v: build/$(1)/final.odb build/$(1)/stamps/handoff_netlist
	$$(call run_handoff,$(1),HANDOFF_VIEW=netlist,netlist)

build/handoff/$(1)/$(1)_%.lib: build/handoff/$(1)/$(1).spef build/$(1)/stamps/handoff_liberty
	$$(call run_handoff,$(1),HANDOFF_VIEW=liberty CORNER=$$*,liberty_$$*)

build/handoff/$(1)/$(1)_%.sdc: build/handoff/$(1)/$(1).spef build/$(1)/stamps/handoff_sdc
	$$(call run_handoff,$(1),HANDOFF_VIEW=sdc HANDOFF_MODE=$$* CORNERS="$(CORNERS)",sdc_$$*)

build/$(1)/handoff_check_%.rpt: build/handoff/$(1)/$(1)_%.sdc build/handoff/$(1)/$(1).v
	$$(call run_handoff,$(1),HANDOFF_VIEW=check HANDOFF_MODE=$$* CORNERS="$(CORNERS)",check_$$*)
	@grep -v '^  ' $$@
endef

$(eval $(call handoff_rules,ssb_part))
$(eval $(call handoff_rules,ssb_top))

build/ssb_part/stamps/handoff_lef: $(VIEWS)
build/handoff/ssb_part/ssb_part.lef: build/ssb_part/stamps/handoff_lef
	@mkdir -p $(@D)
	cp $(VIEWS) $@
build/handoff/ssb_top/ssb_top.lef: build/ssb_top/final.odb build/ssb_top/stamps/handoff_lef
	$(call run_handoff,ssb_top,HANDOFF_VIEW=lef,lef)

# The top's last stages: a trim of the clock window on the repair stage's
# route, then a repair of each mode in turn with no clock edit after it, a
# detailed route of the new cells and a check of every mode
inputs_trim = $(call settings,$(1),Clock_trim) flow/open.tcl flow/balance.tcl flow/trim.tcl constraints/$(1).sdc
inputs_repair = $(call settings,$(1),Repair_by_mode Routing) flow/open.tcl flow/balance.tcl flow/repair.tcl flow/reroute.tcl \
	flow/check.tcl constraints/$(1).sdc
.PHONY: top-trim top-repair
top-trim: build/ssb_top/trim.odb
top-repair: build/ssb_top/repair.odb
build/ssb_top/trim.odb: build/ssb_top/eco.odb build/ssb_top/stamps/trim
	$(call run_stage,ssb_top,CORNERS="$(CORNERS)" TRIM_INPUT=eco TRIM_OUTPUT=trim,trim)
	@grep -E '^flow: (window through|trim ceiling|[0-9]+ chains|[0-9]+ cells swapped)' build/ssb_top/trim.log
	@cat build/ssb_top/trim.rpt
build/ssb_top/repair.odb: build/ssb_top/trim.odb build/ssb_top/stamps/repair
	@input=trim; extract=REPAIR_EXTRACT=1; \
	for mode in $(MODES); do \
	    env $$extract LEVEL=ssb_top CORNERS="$(CORNERS)" REPAIR_MODE=$$mode REPAIR_INPUT=$$input REPAIR_OUTPUT=repair_$$mode \
	        $(OPENROAD) -no_init -exit flow/repair.tcl > build/ssb_top/repair_$$mode.log 2>&1 \
	        || { tail -20 build/ssb_top/repair_$$mode.log; exit 1; }; \
	    grep -E '^flow: repair_' build/ssb_top/repair_$$mode.log; \
	    input=repair_$$mode; extract=; \
	done
	$(call reroute,ssb_top,trim,repair_shift,repair)
	$(call check_modes,ssb_top,repair)

# Hold trim of the repair route, one corner and mode a session, where the
# repair's check read less hold slack than the margin; no wire changes, so
# the repair's extraction holds. The sessions write hold_trimmed, so that a
# failed session leaves no hold.odb behind.
inputs_hold = $(call settings,$(1),Hold_trim) flow/open.tcl flow/hold_trim.tcl constraints/$(1).sdc
.PHONY: top-hold
top-hold: build/ssb_top/hold.odb
build/ssb_top/hold.odb: build/ssb_top/repair.odb build/ssb_top/stamps/hold
	@input=repair; margin=$$(sed -n 's/^set hold_trim_margin //p' flow/ssb_top.cfg); \
	for corner in $(CORNERS); do \
	    for mode in $(MODES); do \
	        hold=$$(awk 'NR == 2 { print $$5 }' build/ssb_top/repair_check_$${mode}_$$corner.rpt); \
	        [ -n "$$hold" ] || { echo "no hold figure in build/ssb_top/repair_check_$${mode}_$$corner.rpt"; exit 1; }; \
	        awk -v hold=$$hold -v margin=$$margin 'BEGIN { exit !(hold < margin) }' || continue; \
	        log=build/ssb_top/hold_$${mode}_$$corner.log; \
	        LEVEL=ssb_top CORNERS=$$corner HOLD_MODE=$$mode HOLD_INPUT=$$input HOLD_SPEF=repair HOLD_OUTPUT=hold_trimmed \
	            $(OPENROAD) -no_init -exit flow/hold_trim.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	        grep -E '^flow: (hold |[a-z]+ [a-z]+: )' $$log; \
	        input=hold_trimmed; \
	    done; \
	done; \
	cp build/ssb_top/$$input.odb $@
	cp build/ssb_top/repair.spef build/ssb_top/hold.spef
	$(call check_modes,ssb_top,hold)
build/ssb_top/final.odb: build/ssb_top/hold.odb

# The top is floorplanned on the partition's routed views, and its stream
# takes in the partition's
build/ssb_top/floorplan.odb: $(VIEWS)
build/ssb_top/final.gds: build/ssb_part/final.gds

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
# partition's sign-off runs beside the top's build. A level's sign-off is
# done again only when its layout or a committed file other than the records
# and documents changes, so that make resumed on a new checkout of the same
# commit keeps a level's finished sign-off.
.PHONY: signoff-part signoff-top
SIGNOFF_INPUTS = $(filter-out runs/% doc/% README.rst .ci/%,$(shell git ls-files 2>/dev/null)) RECORD=$(RECORD)
build/signoff/stamps/%: FORCE
	@$(STAMP) $@ $(SIGNOFF_INPUTS)
build/signoff/ssb_part.done: build/ssb_part/final.gds $(VIEWS) build/signoff/stamps/ssb_part
	RECORD=$(RECORD) scripts/signoff_all.sh part
	@touch $@
build/signoff/ssb_top.done: build/ssb_top/final.gds build/signoff/ssb_part.done build/signoff/stamps/ssb_top
	RECORD=$(RECORD) scripts/signoff_all.sh top
	@touch $@
signoff-part: build/signoff/ssb_part.done
signoff-top: build/signoff/ssb_top.done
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
