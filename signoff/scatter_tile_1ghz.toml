include = "signoff/scatter_tile_1ghz.limits.toml"
name = "scatter_tile_1ghz"
design = "designs/scatter_tile_1ghz.json"

# the 1.0 GHz grade's tile: ECO 1's function (the tile's RTL unchanged), laid out anew for a 1.000 ns core clock
[vars]
variant = "1ghz"

[files]
synth = "build/scatter_tile/$variant/synth/netlist.v"
def = "build/scatter_tile/$variant/final/final.def"
gds = "build/scatter_tile/$variant/final/final.gds"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[frozen]
start = "build/scatter_tile/base/final/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade is a drop-in for the base: it keeps the base revision's outline and every pin's shape, layer and place"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/scatter_tile/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scatter_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition carries test_mode for the top's test logic, and nothing inside it depends on the mode"

[[extra_bench]]
top = "tile_credit_tb"
files = ["tests/tile/tile_credit_tb.sv"]
plusargs = [
  "+round_trip=30 +operations=120 +seed=1",
  "+camera_percent=40 +round_trip=30 +operations=150 +seed=2",
  "+camera_percent=30 +round_trip=12 +jitter=6 +operations=150 +seed=3",
  "+camera_percent=20 +round_trip=60 +jitter=9 +operations=90 +seed=4"
]

[[retimed]]
registers = ["g_lane[0].u_lane.u_fma.product_2[46]", "g_lane[0].u_lane.u_fma.product_2[47]", "g_lane[1].u_lane.u_fma.product_2[46]", "g_lane[1].u_lane.u_fma.product_2[47]"]
reason = "synthesis finds bit 46 of the lanes' last partial-product row constant and drops it, and bits 47:46 of the product registers that follow it then take next states that differ from the RTL's only in register states that are never reached, which this comparison cannot pair; make signoff proves the final netlist equal to the RTL with the flow's equivalence check"
