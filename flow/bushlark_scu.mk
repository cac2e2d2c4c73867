TOP = bushlark_scu
RTL_FILES = $(addprefix $(SOURCE_ROOT),rtl/pkg/scu_pkg.sv rtl/revision/$(SOURCE_REVISION)/scu_revision_pkg.sv \
  $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/point_engine/*.sv)) \
  $(sort $(wildcard rtl/scatter_tile/*.sv)) $(sort $(wildcard rtl/top/*.sv)))
MACROS =
CLOCK_PORTS = clk ctrl_clk
BLACKBOXES = point_engine scatter_tile

# The reset synchronizers keep their flops with an asynchronous clear, which stay out of the chains.
DONT_USE_CELLS := $(filter-out DFFASRHQN*,$(DONT_USE_CELLS))

# The partitions enter layout as the views of their own routed layouts, and the GDS takes their drawings.
# The tile's RTL is the same in every revision, so every revision's top takes the base revision's tile, and ECO 1
# takes the final point engine. The 1.0 GHz grade's top takes the grade's own partitions.
PARTITIONS = point_engine:$(PARTITION_REVISION) scatter_tile:$(TILE_REVISION)
partition_views = $(foreach partition,$(PARTITIONS),build/$(subst :,/,$(partition))/$(1))
VIEW_LEFS = $(foreach partition,$(PARTITIONS),build/$(subst :,/,$(partition))/views/$(firstword $(subst :, ,$(partition))).lef)
VIEW_LIBS = $(foreach partition,$(PARTITIONS),build/$(subst :,/,$(partition))/views/$(firstword $(subst :, ,$(partition)))_slow.lib)
VIEW_GDS = $(call partition_views,final/final.gds)
# The partition's own make decides whether its views are current, so a changed partition is never read
# through the views of its earlier layout.
$(VIEW_LEFS) $(VIEW_LIBS) $(VIEW_GDS): partition-views-current
	@true

.PHONY: partition-views-current
partition-views-current:
	$(foreach partition,$(PARTITIONS),$(MAKE) views final LEVEL=$(firstword $(subst :, ,$(partition))) \
	  REVISION=$(lastword $(subst :, ,$(partition))) &&) true
