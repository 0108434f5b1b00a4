# ============================================================================
# Makefile : Pumori-FDG implementation flow
# ============================================================================

THREADS         := 4
YOSYS           := yosys
OPENROAD        := openroad -exit -no_init -threads $(THREADS)
OPENROAD_PYTHON := openroad -exit -no_init -python

# KLayout's Python module streams the GDS
PYTHON_EXE ?= python3

export THREADS PYTHON_EXE
export TMPDIR := /tmp

.PHONY: all FORCE
all: tile

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage runs again when the content of its inputs changes. Each stage has
# a stamp holding the md5 of its inputs, rewritten only when they differ, so
# that a rebuilt but unchanged file does not start the stages after it.
SHARED := flow/kit.tcl flow/rc.tcl

rtl_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)) $(1),$(sort $(wildcard rtl/*.sv)))

define stamp
	@mkdir -p $(@D) $(@D)/../logs
	@{ echo "threads $(THREADS)"; md5sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage inputs changed: $@"; fi
endef

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# $(call level_flow,LEVEL,TARGET PREFIX,DESIGN JSON,FLOW SDC)
define level_flow
$(1)_ENV := LEVEL=$(1) BUILD=build/$(1)

build/$(1)/stamps/synth: $$(call rtl_files,$(3)) flow/synth.tcl flow/$(1)/settings.tcl $(SHARED) FORCE
	$$(stamp)
build/$(1)/1_synth.v: build/$(1)/stamps/synth
	$$($(1)_ENV) $(YOSYS) -q -l build/$(1)/logs/1_synth.log -c flow/synth.tcl

build/$(1)/stamps/floorplan: build/$(1)/1_synth.v flow/floorplan.tcl flow/scan_replace.tcl \
    flow/$(1)/floorplan.tcl flow/$(1)/settings.tcl $(4) $(SHARED) FORCE
	$$(stamp)
build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/2_floorplan.log flow/floorplan.tcl

build/$(1)/stamps/pdn: build/$(1)/2_floorplan.odb flow/pdn.tcl flow/$(1)/pdn.tcl \
    flow/$(1)/settings.tcl $(SHARED) FORCE
	$$(stamp)
build/$(1)/3_pdn.odb: build/$(1)/stamps/pdn
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/3_pdn.log flow/pdn.tcl

build/$(1)/stamps/place: build/$(1)/3_pdn.odb flow/place.tcl flow/clone.tcl flow/spares.tcl flow/spare_sites.py flow/scan_stitch.tcl \
    flow/tie_share.tcl flow/groups.tcl flow/$(1)/settings.tcl $(4) $(SHARED) FORCE
	$$(stamp)
build/$(1)/4_place.odb: build/$(1)/stamps/place
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/4_place.log flow/place.tcl

build/$(1)/stamps/report_place: build/$(1)/4_place.odb flow/report.tcl \
    flow/$(1)/settings.tcl constraints/$(1)_func.sdc $(4) $(SHARED) FORCE
	$$(stamp)
build/$(1)/reports/4_place_summary.txt: build/$(1)/stamps/report_place
	$$($(1)_ENV) STAGE=4_place $(OPENROAD) -log build/$(1)/logs/4_place_report.log flow/report.tcl

build/$(1)/stamps/cts: build/$(1)/4_place.odb flow/cts.tcl flow/groups.tcl flow/clock_tree.tcl $$(wildcard flow/$(1)/clock*.tcl) \
    flow/$(1)/settings.tcl $(4) $(SHARED) FORCE
	$$(stamp)
build/$(1)/5_cts.odb: build/$(1)/stamps/cts
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/5_cts.log flow/cts.tcl

build/$(1)/stamps/report_cts: build/$(1)/5_cts.odb flow/report.tcl \
    flow/$(1)/settings.tcl constraints/$(1)_func.sdc $(4) $(SHARED) FORCE
	$$(stamp)
build/$(1)/reports/5_cts_summary.txt: build/$(1)/stamps/report_cts
	$$($(1)_ENV) STAGE=5_cts $(OPENROAD) -log build/$(1)/logs/5_cts_report.log flow/report.tcl

build/$(1)/stamps/route: build/$(1)/5_cts.odb flow/route.tcl flow/$(1)/settings.tcl $(4) $(SHARED) FORCE
	$$(stamp)
build/$(1)/6_route.odb: build/$(1)/stamps/route
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/6_route.log flow/route.tcl

build/$(1)/stamps/final: build/$(1)/6_route.odb flow/finish.tcl flow/gds.py \
    flow/$(1)/settings.tcl $(SHARED) FORCE
	$$(stamp)
build/$(1)/7_final.odb: build/$(1)/stamps/final
	$$($(1)_ENV) $(OPENROAD) -log build/$(1)/logs/7_final.log flow/finish.tcl

# The final session writes the netlist, the parasitics and the GDS too
build/$(1)/7_final.gds: build/$(1)/7_final.odb
	@test -f $$@

build/$(1)/stamps/report_final: build/$(1)/7_final.odb flow/report.tcl \
    flow/$(1)/settings.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(4) $(SHARED) FORCE
	$$(stamp)
build/$(1)/reports/7_final_summary.txt: build/$(1)/stamps/report_final
	$$($(1)_ENV) STAGE=7_final MODE=func $(OPENROAD) -log build/$(1)/logs/7_final_report.log flow/report.tcl
	$$($(1)_ENV) STAGE=7_final MODE=shift $(OPENROAD) -log build/$(1)/logs/7_final_report_shift.log flow/report.tcl

.PHONY: $(2)-synth $(2)-floorplan $(2)-pdn $(2)-place $(2)-cts $(2)-route $(2)-final $(2) clean-$(2)
$(2)-synth:     build/$(1)/1_synth.v
$(2)-floorplan: build/$(1)/2_floorplan.odb
$(2)-pdn:       build/$(1)/3_pdn.odb
$(2)-place:     build/$(1)/4_place.odb build/$(1)/reports/4_place_summary.txt
$(2)-cts:       build/$(1)/5_cts.odb build/$(1)/reports/5_cts_summary.txt
$(2)-route:     build/$(1)/6_route.odb
$(2)-final:     build/$(1)/7_final.gds build/$(1)/reports/7_final_summary.txt
$(2):           $(2)-place $(2)-cts $(2)-final

clean-$(2):
	rm -rf build/$(1)/stamps build/$(1)/logs build/$(1)/reports build/$(1)/[0-9]_* \
	  build/$(1)/abc.constr build/$(1)/scan_chains.txt
endef

# ----------------------------------------------------------------------------
# Distance tile
# ----------------------------------------------------------------------------
$(eval $(call level_flow,fdg_tile,tile,designs/fdg_tile.json,constraints/fdg_tile_flow.sdc))

# Worst path of each pipeline stage, held to 10% of the period
.PHONY: tile-balance
tile-balance: build/fdg_tile/4_place.odb
	$(fdg_tile_ENV) $(OPENROAD) scripts/stage_balance.tcl

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
-include flow/top.mk

FORCE:
