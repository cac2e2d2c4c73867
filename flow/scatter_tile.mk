TOP = scatter_tile
RTL_FILES = $(addprefix $(SOURCE_ROOT),rtl/pkg/scu_pkg.sv rtl/revision/$(SOURCE_REVISION)/scu_revision_pkg.sv \
  $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/scatter_tile/*.sv)))
MACROS = fakeram_256x64
CLOCK_PORTS = clk
BLACKBOXES =
