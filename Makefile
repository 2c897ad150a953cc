# Kiowa-SSB build

THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys

export THREADS
ifdef FFT_WIDTH
export FFT_WIDTH
endif

KIT := build/kit/fakeram_256x64.lib build/kit/fakeram_256x128.lib
SDC_part := constraints/ssb_part.sdc
SDC_top := constraints/ssb_top.sdc
RTL := $(wildcard rtl/*.sv rtl/*.svh)
COMMON := flow/open.tcl

.PHONY: kit part top part-synth part-floorplan part-pdn part-place part-views part-early \
        top-synth top-floorplan top-pdn top-place top-ir top-early clean-part clean-top

part: part-place
top: top-place

# Run-time macro views
kit: $(KIT)
$(KIT) &: flow/kit.tcl
	tclsh flow/kit.tcl build/kit

# Partition
part-synth: build/ssb_part/synth.v
part-floorplan: build/ssb_part/floorplan.odb
part-pdn: build/ssb_part/pdn.odb
part-place: build/ssb_part/place.odb
part-views: build/ssb_part/views/ssb_part.lef

build/ssb_part/synth.v: $(RTL) flow/synth.tcl flow/ssb_part.cfg $(KIT)
	@mkdir -p $(@D)
	LEVEL=ssb_part $(YOSYS) -c flow/synth.tcl > build/ssb_part/synth.log 2>&1 || (tail -20 build/ssb_part/synth.log; false)
	@cat build/ssb_part/synth_cells.txt

build/ssb_part/floorplan.odb: build/ssb_part/synth.v flow/ssb_part.cfg flow/floorplan.tcl flow/floorplan_ssb_part.tcl $(COMMON) $(SDC_part)
	LEVEL=ssb_part $(OPENROAD) -no_init -exit flow/floorplan.tcl > build/ssb_part/floorplan.log 2>&1 || (tail -20 build/ssb_part/floorplan.log; false)
	@grep '^flow:' build/ssb_part/floorplan.log

build/ssb_part/pdn.odb: build/ssb_part/floorplan.odb flow/ssb_part.cfg flow/pdn.tcl
	LEVEL=ssb_part $(OPENROAD) -no_init -exit flow/pdn.tcl > build/ssb_part/pdn.log 2>&1 || (tail -20 build/ssb_part/pdn.log; false)

build/ssb_part/place.odb: build/ssb_part/pdn.odb flow/ssb_part.cfg flow/place.tcl flow/scan_swap.tcl
	LEVEL=ssb_part $(OPENROAD) -no_init -exit flow/place.tcl > build/ssb_part/place.log 2>&1 || (tail -20 build/ssb_part/place.log; false)
	@cat build/ssb_part/place.rpt

# Views of the placed partition, each corner in its own session
build/ssb_part/views/ssb_part.lef: build/ssb_part/place.odb flow/views.tcl
	LEVEL=ssb_part CORNER=slow $(OPENROAD) -no_init -exit flow/views.tcl > build/ssb_part/views_slow.log 2>&1 || (tail -20 build/ssb_part/views_slow.log; false)
	LEVEL=ssb_part CORNER=typical $(OPENROAD) -no_init -exit flow/views.tcl > build/ssb_part/views_typical.log 2>&1 || (tail -20 build/ssb_part/views_typical.log; false)
	LEVEL=ssb_part CORNER=fast $(OPENROAD) -no_init -exit flow/views.tcl > build/ssb_part/views_fast.log 2>&1 || (tail -20 build/ssb_part/views_fast.log; false)

part-early: build/ssb_part/place.odb
	signoff run signoff/ssb_part.toml --early build/ssb_part/place.odb

# Top
top-synth: build/ssb_top/synth.v
top-floorplan: build/ssb_top/floorplan.odb
top-pdn: build/ssb_top/pdn.odb
top-place: build/ssb_top/place.odb

build/ssb_top/synth.v: $(RTL) flow/synth.tcl flow/ssb_top.cfg $(KIT)
	@mkdir -p $(@D)
	LEVEL=ssb_top $(YOSYS) -c flow/synth.tcl > build/ssb_top/synth.log 2>&1 || (tail -20 build/ssb_top/synth.log; false)
	@cat build/ssb_top/synth_cells.txt

build/ssb_top/floorplan.odb: build/ssb_top/synth.v build/ssb_part/views/ssb_part.lef flow/ssb_top.cfg flow/floorplan.tcl flow/floorplan_ssb_top.tcl $(COMMON) $(SDC_top)
	LEVEL=ssb_top $(OPENROAD) -no_init -exit flow/floorplan.tcl > build/ssb_top/floorplan.log 2>&1 || (tail -20 build/ssb_top/floorplan.log; false)
	@grep '^flow:' build/ssb_top/floorplan.log

build/ssb_top/pdn.odb: build/ssb_top/floorplan.odb flow/ssb_top.cfg flow/pdn.tcl flow/pdn_ssb_top.tcl flow/bumps.tcl
	LEVEL=ssb_top $(OPENROAD) -no_init -exit flow/pdn.tcl > build/ssb_top/pdn.log 2>&1 || (tail -20 build/ssb_top/pdn.log; false)

build/ssb_top/place.odb: build/ssb_top/pdn.odb flow/ssb_top.cfg flow/place.tcl flow/scan_swap.tcl
	LEVEL=ssb_top $(OPENROAD) -no_init -exit flow/place.tcl > build/ssb_top/place.log 2>&1 || (tail -20 build/ssb_top/place.log; false)
	@cat build/ssb_top/place.rpt

# Grid-only drop of the top from its bumps
top-ir: build/ssb_top/pdn.odb flow/ir_grid.tcl flow/bumps.tcl
	LEVEL=ssb_top $(OPENROAD) -no_init -exit flow/ir_grid.tcl > build/ssb_top/ir_grid.log 2>&1 || (tail -20 build/ssb_top/ir_grid.log; false)
	@grep -E '^(ir|bumps):|Worstcase IR drop|Percentage drop' build/ssb_top/ir_grid.log

top-early: build/ssb_top/place.odb
	signoff run signoff/ssb_top.toml --early build/ssb_top/place.odb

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
