# Figures of the documents

.PHONY: figures

FIGURES := doc/figures/vis_cluster.png doc/figures/vis_tile.png doc/figures/vis_cluster_clock.png \
  doc/figures/vis_cluster-column.png doc/figures/vis_tile-column.png doc/figures/vis_cluster-column_clock.png
FIGURE_COMMON := flow/figures/shapes.tcl flow/figures/draw.py $(FLOW_COMMON)

figures: $(FIGURES)

# Find the shapes in a layout session, then draw them with KLayout
# Arguments: picture, layout name, script, width in pixels. A picture is light, so
# both steps run on one thread. KLayout runs with a hidden view (-z) on the
# offscreen platform, because its database-only mode (-zz) has no fonts for
# the legend. The layout session reads the DEF that each stage writes beside
# its database, because the installed OpenROAD does not read the newer
# database schema that the stages write.
define draw_figure
	@echo "figure: $(1) from $<"
	@mkdir -p $(BUILD)/figures
	LEVEL=$(call level_of,$(2)) VARIANT=$(call variant_of,$(2)) BUILD_DIR=$(BUILD)/$(2) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=1 SHAPES=$(BUILD)/figures/$(1).shapes \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/figures/$(3).tcl > $(BUILD)/figures/$(1).log 2>&1 \
	  || { tail -n 20 $(BUILD)/figures/$(1).log; exit 1; }
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r flow/figures/draw.py -rd shapes=$(BUILD)/figures/$(1).shapes \
	  -rd out=$@ -rd width=$(4) >> $(BUILD)/figures/$(1).log 2>&1 || { tail -n 20 $(BUILD)/figures/$(1).log; exit 1; }
	@grep '^figure: wrote $@' $(BUILD)/figures/$(1).log
endef

# Placed cluster, its cells by unit
doc/figures/vis_cluster.png: $(BUILD)/vis_cluster/placed.odb $(BUILD)/vis_tile/vis_tile.lef \
  flow/figures/vis_cluster_units.tcl flow/vis_cluster/settings.tcl $(FIGURE_COMMON)
	$(call draw_figure,vis_cluster,vis_cluster,vis_cluster_units,1000)

# Placed tile, its cells by lane
doc/figures/vis_tile.png: $(BUILD)/vis_tile/placed.odb flow/figures/vis_tile_lanes.tcl flow/vis_tile/settings.tcl \
  $(FIGURE_COMMON)
	$(call draw_figure,vis_tile,vis_tile,vis_tile_lanes,700)

# Cluster clock tree after its synthesis
doc/figures/vis_cluster_clock.png: $(BUILD)/vis_cluster/cts.odb $(BUILD)/vis_tile/vis_tile.lef \
  flow/figures/vis_cluster_clock.tcl flow/vis_cluster/settings.tcl $(FIGURE_COMMON)
	$(call draw_figure,vis_cluster_clock,vis_cluster,vis_cluster_clock,1000)

# The column variant's placed cluster, placed tile and cluster clock tree
doc/figures/vis_cluster-column.png: $(BUILD)/vis_cluster-column/placed.odb $(BUILD)/vis_tile-column/vis_tile.lef \
  flow/figures/vis_cluster_units.tcl flow/vis_cluster/settings.tcl flow/vis_cluster/column.tcl $(FIGURE_COMMON)
	$(call draw_figure,vis_cluster-column,vis_cluster-column,vis_cluster_units,500)

doc/figures/vis_tile-column.png: $(BUILD)/vis_tile-column/placed.odb flow/figures/vis_tile_lanes.tcl \
  flow/vis_tile/settings.tcl flow/vis_tile/column.tcl $(FIGURE_COMMON)
	$(call draw_figure,vis_tile-column,vis_tile-column,vis_tile_lanes,700)

doc/figures/vis_cluster-column_clock.png: $(BUILD)/vis_cluster-column/cts.odb $(BUILD)/vis_tile-column/vis_tile.lef \
  flow/figures/vis_cluster_clock.tcl flow/vis_cluster/settings.tcl flow/vis_cluster/column.tcl $(FIGURE_COMMON)
	$(call draw_figure,vis_cluster-column_clock,vis_cluster-column,vis_cluster_clock,500)
