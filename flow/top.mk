# ============================================================================
# top.mk : top level stages and the tile's views
# ============================================================================

# ----------------------------------------------------------------------------
# Views of the tile
# ----------------------------------------------------------------------------
# Written from the placed tile until the tile is routed. VIEW_SOURCE names
# the tile database that they come from.
VIEW_SOURCE  ?= 4_place.odb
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

# The slow session writes the abstract too
$(TILE_VIEWS)/fdg_tile.lef: $(TILE_VIEWS)/fdg_tile_slow_1p08V_125C.lib
	@test -f $@

.PHONY: tile-views
tile-views: $(TILE_LIBS) $(TILE_VIEWS)/fdg_tile.lef

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
$(eval $(call level_flow,fdg,top,design.json,constraints/fdg_func.sdc))

# The tiles are hard blocks from synthesis on, read through their views
build/fdg/stamps/synth: $(TILE_LIBS) $(TILE_VIEWS)/fdg_tile.lef

# ----------------------------------------------------------------------------
# Floorplan and scan rules
# ----------------------------------------------------------------------------
.PHONY: floorplan-check
floorplan-check: build/fdg/4_place.odb build/fdg_tile/2_floorplan.odb
	$(OPENROAD) scripts/floorplan_check.tcl
