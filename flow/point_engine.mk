TOP = point_engine
RTL_FILES = rtl/pkg/scu_pkg.sv rtl/revision/$(REVISION)/scu_revision_pkg.sv \
  $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/point_engine/*.sv))
MACROS = fakeram7_64x256
CLOCK_PORTS = clk
BLACKBOXES =
