TOP = scatter_tile
RTL_FILES = rtl/pkg/scu_pkg.sv rtl/revision/$(REVISION)/scu_revision_pkg.sv \
  $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/scatter_tile/*.sv))
MACROS = fakeram_256x64
CLOCK_PORTS = clk
BLACKBOXES =
