# ============================================================================
# top.mk : top level stages and the tile's views
# ============================================================================

# ----------------------------------------------------------------------------
# Views of the tile
# ----------------------------------------------------------------------------
# VIEW_SOURCE names the tile database that they come from. Placement of
# the top runs on views of the placed tile, so that it need not wait for
# the tile's routing. Every goal past the top's placement takes the routed
# tile's views instead, and the top is then built again from synthesis.
ROUTED_GOALS := top top-cts top-route top-eco top-final top-views handoff signoff
VIEW_SOURCE  ?= $(if $(filter $(ROUTED_GOALS),$(MAKECMDGOALS)),7_final.odb,4_place.odb)
TILE_VIEWS   := build/fdg_tile/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TILE_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/fdg_tile_$(corner).lib)

build/fdg_tile/stamps/views: build/fdg_tile/$(VIEW_SOURCE) flow/views.tcl \
    flow/fdg_tile/settings.tcl constraints/fdg_tile_flow.sdc $(SHARED) FORCE
	$(stamp)

# One corner in each session, since a model written with several corners
# loaded takes the slow clock-to-output at every corner
$(TILE_VIEWS)/fdg_tile_%.lib: build/fdg_tile/stamps/views
	$(fdg_tile_ENV) VIEW_SOURCE=$(VIEW_SOURCE) VIEW_CORNER=$* \
	  $(OPENROAD) -log build/fdg_tile/logs/views_$*.log flow/views.tcl

# The abstract, with each pin's antenna figures taken from the layout
build/fdg_tile/stamps/abstract: build/fdg_tile/$(VIEW_SOURCE) flow/abstract.tcl flow/antenna_lef.py \
    flow/fdg_tile/settings.tcl $(SHARED) FORCE
	$(stamp)

$(TILE_VIEWS)/fdg_tile.lef: build/fdg_tile/stamps/abstract
	$(fdg_tile_ENV) VIEW_SOURCE=$(VIEW_SOURCE) \
	  $(OPENROAD) -log build/fdg_tile/logs/abstract.log flow/abstract.tcl
	$(OPENROAD_PYTHON) flow/antenna_lef.py build/fdg_tile/$(VIEW_SOURCE) \
	  $(TILE_VIEWS)/fdg_tile_bare.lef $@ > build/fdg_tile/logs/abstract_antenna.log

# flow/antenna_lef.py writes the checker's copy beside the abstract
$(TILE_VIEWS)/fdg_tile_checker.lef: $(TILE_VIEWS)/fdg_tile.lef
	@test -f $@

.PHONY: tile-views
tile-views: $(TILE_LIBS) $(TILE_VIEWS)/fdg_tile.lef

# ----------------------------------------------------------------------------
# Tile views against the routed tile
# ----------------------------------------------------------------------------
# Each corner's view against the final tile and its parasitics. Every
# corner runs, and the target fails at the end if any failed. It does not
# build the views, since a goal outside ROUTED_GOALS would take them from
# the placed tile.
TILE_VIEW_CHECKS := build/checks/tile_views

.PHONY: tile-views-check
tile-views-check:
	@mkdir -p $(TILE_VIEW_CHECKS)
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	  echo "=== tile_view_$$corner"; \
	  env $(fdg_tile_ENV) TILE_VIEW_CORNER=$$corner TILE_VIEW_OUT=$(TILE_VIEW_CHECKS) timeout 1800 \
	    $(OPENROAD) -log $(TILE_VIEW_CHECKS)/tile_view_$$corner.log scripts/tile_view_check.tcl \
	    || failed="$$failed tile_view_$$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "tile-views-check: failed:$$failed"; exit 1; fi; \
	echo "tile-views-check: every corner passed"

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
$(eval $(call level_flow,fdg,top,design.json,constraints/fdg_func.sdc))

# The tiles are hard blocks from synthesis on, read through their views,
# and the final stage merges the tile's own layout. The floorplan reads the
# abstract into the database that every later stage starts from.
build/fdg/stamps/synth: $(TILE_LIBS) $(TILE_VIEWS)/fdg_tile.lef
build/fdg/stamps/floorplan: $(TILE_VIEWS)/fdg_tile.lef $(TILE_VIEWS)/fdg_tile_checker.lef
build/fdg/stamps/final: build/fdg_tile/7_final.gds

# ----------------------------------------------------------------------------
# Repair of the routed top on its extracted parasitics
# ----------------------------------------------------------------------------
# Only the nets whose pins changed are routed again. The final stage then
# starts from this database.
build/fdg/stamps/eco: build/fdg/6_route.odb flow/eco.tcl flow/fdg/settings.tcl \
    constraints/fdg_func.sdc $(SHARED) FORCE
	$(stamp)
build/fdg/6_eco.odb: build/fdg/stamps/eco
	$(fdg_ENV) $(OPENROAD) -log build/fdg/logs/6_eco.log flow/eco.tcl

build/fdg/stamps/final: build/fdg/6_eco.odb

.PHONY: top-eco
top-eco: build/fdg/6_eco.odb

# ----------------------------------------------------------------------------
# Floorplan and scan rules
# ----------------------------------------------------------------------------
.PHONY: floorplan-check
floorplan-check: build/fdg/4_place.odb build/fdg_tile/2_floorplan.odb
	$(OPENROAD) scripts/floorplan_check.tcl

# ----------------------------------------------------------------------------
# Hand-off views of the top
# ----------------------------------------------------------------------------
TOP_VIEWS    := build/fdg/views
TOP_MODELS   := slow_1p08V_125C_func fast_1p32V_m40C_func typ_1p20V_25C_func \
                slow_1p08V_125C_shift fast_1p32V_m40C_shift
TOP_LIBS     := $(foreach model,$(TOP_MODELS),$(TOP_VIEWS)/fdg_$(model)_late.lib $(TOP_VIEWS)/fdg_$(model)_early.lib)
TOP_SDCS     := $(TOP_VIEWS)/fdg_func.sdc $(TOP_VIEWS)/fdg_shift.sdc
HANDOFF      := build/handoff

model_mode   = $(lastword $(subst _, ,$(1)))
model_corner = $(patsubst %_$(call model_mode,$(1)),%,$(1))

# Timing models of each corner and mode, characterised on the routed top
build/fdg/stamps/models: build/fdg/7_final.odb flow/timing_model.tcl flow/fdg/settings.tcl \
    constraints/fdg_func.sdc constraints/fdg_shift.sdc $(TILE_LIBS) $(SHARED) FORCE
	$(stamp)

# One corner and mode in each session. The session writes the early file
# with the late one.
$(TOP_VIEWS)/fdg_%_late.lib: build/fdg/stamps/models
	$(fdg_ENV) MODEL_CORNER=$(call model_corner,$*) MODEL_MODE=$(call model_mode,$*) MODEL_OUT=$(TOP_VIEWS) \
	  $(OPENROAD) -log build/fdg/logs/model_$*.log flow/timing_model.tcl

$(TOP_VIEWS)/fdg_%_early.lib: $(TOP_VIEWS)/fdg_%_late.lib
	@test -f $@

# The abstract, with each pin's antenna figures taken from the layout
build/fdg/stamps/abstract: build/fdg/7_final.odb flow/abstract.tcl flow/antenna_lef.py \
    flow/fdg/settings.tcl $(SHARED) FORCE
	$(stamp)

$(TOP_VIEWS)/fdg.lef: build/fdg/stamps/abstract
	$(fdg_ENV) VIEW_SOURCE=7_final.odb $(OPENROAD) -log build/fdg/logs/abstract.log flow/abstract.tcl
	$(OPENROAD_PYTHON) flow/antenna_lef.py build/fdg/7_final.odb \
	  $(TOP_VIEWS)/fdg_bare.lef $@ > build/fdg/logs/abstract_antenna.log

build/fdg/stamps/sdc: build/fdg/7_final.odb flow/sdc.tcl flow/fdg/settings.tcl \
    constraints/fdg_func.sdc constraints/fdg_shift.sdc $(SHARED) FORCE
	$(stamp)

$(TOP_VIEWS)/fdg_%.sdc: build/fdg/stamps/sdc
	$(fdg_ENV) MODE=$* $(OPENROAD) -log build/fdg/logs/sdc_$*.log flow/sdc.tcl

.PHONY: top-views handoff
top-views: $(TOP_LIBS) $(TOP_VIEWS)/fdg.lef $(TOP_SDCS)

# The top's netlist and parasitics hold the tiles as instances, so the
# tile's own netlist and parasitics go with them. Each netlist comes twice:
# a logical one without fill cells and supply pins, for timing and
# simulation, and a physical one with both, for LVS. The spare lists give
# each level's spare groups, with the pins that each spare tie holds.
handoff: top-views build/fdg/7_final.gds build/fdg_tile/7_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp build/fdg/7_final.gds $(HANDOFF)/fdg.gds
	cp $(TOP_VIEWS)/fdg.lef $(TOP_LIBS) $(TOP_SDCS) $(HANDOFF)/
	cp build/fdg/7_final.v            $(HANDOFF)/fdg_logical.v
	cp build/fdg/7_final_power.v      $(HANDOFF)/fdg_physical.v
	cp build/fdg_tile/7_final.v       $(HANDOFF)/fdg_tile_logical.v
	cp build/fdg_tile/7_final_power.v $(HANDOFF)/fdg_tile_physical.v
	for corner in $(VIEW_CORNERS); do \
	  cp build/fdg/7_final_$$corner.spef $(HANDOFF)/fdg_$$corner.spef; \
	  cp build/fdg_tile/7_final_$$corner.spef $(HANDOFF)/fdg_tile_$$corner.spef; \
	done
	$(fdg_ENV) SPARE_LIST=$(HANDOFF)/fdg_spares.txt \
	  $(OPENROAD) -log build/fdg/logs/spare_list.log scripts/spare_list.tcl
	$(fdg_tile_ENV) SPARE_LIST=$(HANDOFF)/fdg_tile_spares.txt \
	  $(OPENROAD) -log build/fdg_tile/logs/spare_list.log scripts/spare_list.tcl
	@ls -l $(HANDOFF)

# The views in build/handoff against the routed top: each timing model,
# early and late together, both abstracts against their GDS and netlists,
# and each spare list against a fresh one that holds at least one group.
# Every check runs, and the target fails at the end if any failed. It does
# not rebuild the views.
HANDOFF_CHECKS := build/checks/handoff
HANDOFF_ENV    := LEVEL=fdg BUILD=build/fdg LIBERTY_OUT=$(HANDOFF_CHECKS)

.PHONY: handoff-check
handoff-check:
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=""; \
	for model in $(TOP_MODELS); do \
	  mode=$${model##*_}; corner=$${model%_*}; \
	  echo "=== liberty_$$model"; \
	  env $(HANDOFF_ENV) LIBERTY_CORNER=$$corner LIBERTY_MODE=$$mode \
	    LIBERTY_LATE=$(HANDOFF)/fdg_$${model}_late.lib LIBERTY_EARLY=$(HANDOFF)/fdg_$${model}_early.lib \
	    LIBERTY_SPEF=$(HANDOFF)/fdg_$$corner.spef timeout 1800 \
	    $(OPENROAD) -log $(HANDOFF_CHECKS)/liberty_$$model.log scripts/liberty_check.tcl \
	    || failed="$$failed liberty_$$model"; \
	done; \
	echo "=== lef"; \
	timeout 600 $(PYTHON_EXE) scripts/lef_check.py --lef $(HANDOFF)/fdg.lef --gds $(HANDOFF)/fdg.gds \
	  --netlist $(HANDOFF)/fdg_logical.v --physical $(HANDOFF)/fdg_physical.v \
	  --tile-lef $(TILE_VIEWS)/fdg_tile.lef || failed="$$failed lef"; \
	echo "=== tile_lef"; \
	timeout 600 $(PYTHON_EXE) scripts/lef_check.py --level fdg_tile --lef $(TILE_VIEWS)/fdg_tile.lef \
	  --gds build/fdg_tile/7_final.gds --netlist $(HANDOFF)/fdg_tile_logical.v \
	  --physical $(HANDOFF)/fdg_tile_physical.v || failed="$$failed tile_lef"; \
	for level in fdg fdg_tile; do \
	  echo "=== $${level}_spares"; \
	  list=$(HANDOFF)/$${level}_spares.txt; \
	  env LEVEL=$$level BUILD=build/$$level SPARE_LIST=$(HANDOFF_CHECKS)/$${level}_spares.txt timeout 600 \
	    $(OPENROAD) -log $(HANDOFF_CHECKS)/$${level}_spares.log scripts/spare_list.tcl \
	  && cmp $$list $(HANDOFF_CHECKS)/$${level}_spares.txt \
	  && { grep -q '^group ' $$list || { echo "$$list: no spare groups"; false; }; } \
	  || failed="$$failed $${level}_spares"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check: failed:$$failed"; exit 1; fi; \
	echo "handoff-check: every check passed"

# ----------------------------------------------------------------------------
# Antenna check
# ----------------------------------------------------------------------------
# The kit's antenna deck made stricter, as the sign-off command's notes give
# it, on the top's GDS with the tiles in it and on the tile's own GDS, with
# each gate over the ratio of 200 mapped to its instance, pin and net. It
# fails on any gate over 220. Each level takes up to half an hour, and the
# two run at once on half the threads each. It does not rebuild the GDS.
ANTENNA_CHECKS := build/checks/antenna

.PHONY: antenna-check
antenna-check:
	$(PYTHON_EXE) scripts/antenna_check.py --build build --out $(ANTENNA_CHECKS)

# ----------------------------------------------------------------------------
# Area and clock targets
# ----------------------------------------------------------------------------
# Cell counts and spare groups of both routed levels and the top's extracted
# clock arrival at the slow corner, against scripts/targets.toml. Old
# reports are removed first, so that a session that fails leaves none.
TARGET_CHECKS := build/checks/targets

.PHONY: targets-check
targets-check:
	@mkdir -p $(TARGET_CHECKS)
	rm -f $(TARGET_CHECKS)/*_cells.* $(TARGET_CHECKS)/*_spares.* $(TARGET_CHECKS)/clock_slow.log
	env $(TILE_ENV) CELL_DB=build/fdg_tile/7_final.odb $(OPENROAD) scripts/cell_counts.tcl \
	  > $(TARGET_CHECKS)/tile_cells.log
	env $(TOP_ENV) CELL_DB=build/fdg/7_final.odb $(OPENROAD) scripts/cell_counts.tcl \
	  > $(TARGET_CHECKS)/top_cells.log
	env $(TILE_ENV) SPARE_DB=build/fdg_tile/7_final.odb $(OPENROAD) scripts/spare_check.tcl \
	  > $(TARGET_CHECKS)/tile_spares.log
	env $(TOP_ENV) SPARE_DB=build/fdg/7_final.odb $(OPENROAD) scripts/spare_check.tcl \
	  > $(TARGET_CHECKS)/top_spares.log
	env $(TOP_ENV) CORNER=slow $(OPENROAD) scripts/clock_report.tcl > $(TARGET_CHECKS)/clock_slow.log
	for report in tile_cells top_cells; do \
	  sed -n '/^cells of /,$$p' $(TARGET_CHECKS)/$$report.log > $(TARGET_CHECKS)/$$report.txt; done
	for report in tile_spares top_spares; do \
	  sed -n '/^spares of /,$$p' $(TARGET_CHECKS)/$$report.log > $(TARGET_CHECKS)/$$report.txt; done
	python3 scripts/targets_check.py --tile-cells $(TARGET_CHECKS)/tile_cells.txt \
	  --top-cells $(TARGET_CHECKS)/top_cells.txt --tile-spares $(TARGET_CHECKS)/tile_spares.txt \
	  --top-spares $(TARGET_CHECKS)/top_spares.txt --clock $(TARGET_CHECKS)/clock_slow.log

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Both levels are built to GDS, then the sign-off command runs on the tile
# and on the top, which needs the tile's report, and then the project's
# own checks. Every step runs, and the target fails at the end if any
# step failed. The antenna check takes as long as a sign-off run, so it
# starts first in the background and is collected as the last step.
# The view checks are called as a plain make, since make runs a recipe
# line that names its own MAKE variable even under make -n, and this
# recipe would then start every sign-off run.
SIGNOFF_JOBS ?= $(THREADS)
TILE_ENV     := LEVEL=fdg_tile BUILD=build/fdg_tile THREADS=$(THREADS)
TOP_ENV      := LEVEL=fdg BUILD=build/fdg THREADS=$(THREADS)

.PHONY: signoff
signoff: tile-final top-final handoff
	@failed=""; \
	step() { name=$$1; shift; echo "=== $$name: $$*"; "$$@" || failed="$$failed $$name"; }; \
	mkdir -p $(ANTENNA_CHECKS); \
	make --no-print-directory antenna-check > $(ANTENNA_CHECKS)/antenna_check.log 2>&1 & antenna=$$!; \
	step tile_signoff signoff run signoff/fdg_tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/fdg_tile; \
	step top_signoff  signoff run signoff/fdg.toml -j $(SIGNOFF_JOBS) --out build/signoff/fdg; \
	step latency      python3 scripts/latency.py; \
	step tile_scan    python3 scripts/scan_shift.py --level fdg_tile --netlist build/fdg_tile/7_final.v; \
	step top_scan     python3 scripts/scan_shift.py --level fdg --netlist build/fdg/7_final.v \
	                    --tile-netlist build/fdg_tile/7_final.v; \
	step tile_reset   python3 scripts/reset_x.py --level fdg_tile --netlist build/fdg_tile/7_final.v; \
	step top_reset    python3 scripts/reset_x.py --level fdg --netlist build/fdg/7_final.v \
	                    --tile-netlist build/fdg_tile/7_final.v; \
	step placed_balance env $(TILE_ENV) STAGE_DB=build/fdg_tile/4_place.odb $(OPENROAD) scripts/stage_balance.tcl; \
	step routed_balance env $(TILE_ENV) STAGE_DB=build/fdg_tile/7_final.odb \
	                    STAGE_SPEF=build/fdg_tile/7_final_slow_1p08V_125C.spef $(OPENROAD) scripts/stage_balance.tcl; \
	step tile_fanout  env $(TILE_ENV) FANOUT_DB=build/fdg_tile/7_final.odb $(OPENROAD) scripts/fanout_check.tcl; \
	step top_fanout   env $(TOP_ENV) FANOUT_DB=build/fdg/7_final.odb $(OPENROAD) scripts/fanout_check.tcl; \
	step floorplan    env TOP_DB=build/fdg/7_final.odb $(OPENROAD) scripts/floorplan_check.tcl; \
	step flat_timing  sta -no_init -no_splash -exit scripts/flat_timing.tcl; \
	step handoff_check make --no-print-directory handoff-check; \
	step tile_views   make --no-print-directory tile-views-check; \
	step targets      make --no-print-directory targets-check; \
	step antenna      wait $$antenna; \
	tail -n 25 $(ANTENNA_CHECKS)/antenna_check.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"


# A plain make rebuilds the top as well as the tile
all: top
