TOP = point_engine
RTL_FILES = $(addprefix $(SOURCE_ROOT),rtl/pkg/scu_pkg.sv rtl/revision/$(SOURCE_REVISION)/scu_revision_pkg.sv \
  $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/point_engine/*.sv)))
MACROS = fakeram7_64x256
CLOCK_PORTS = clk
BLACKBOXES =
