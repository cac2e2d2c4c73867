# provisional limits, 10% above the figures of the base revision's signed-off layouts (rounded up to
# the picosecond), until the clock tree's own budget replaces them
# clock, register group and corner: largest insertion delay and skew, in ps
set clock_targets {
  core_clk {
    top            {SS {latency 484 skew 38} FF {latency 281 skew 32}}
    u_point_engine {SS {latency 472 skew 44} FF {latency 269 skew 28}}
    u_tile0        {SS {latency 455 skew 27} FF {latency 259 skew 22}}
    u_tile1        {SS {latency 480 skew 27} FF {latency 280 skew 22}}
    u_tile2        {SS {latency 422 skew 27} FF {latency 242 skew 22}}
    u_tile3        {SS {latency 480 skew 27} FF {latency 280 skew 22}}
    all            {SS {latency 484 skew 89} FF {latency 281 skew 62}}
  }
  ctrl_clk {
    top            {SS {latency 516 skew 12} FF {latency 262 skew 7}}
    all            {SS {latency 516 skew 12} FF {latency 262 skew 7}}
  }
  scan_clk {
    top            {SS {latency 484 skew 38} FF {latency 281 skew 32}}
    u_point_engine {SS {latency 472 skew 44} FF {latency 269 skew 28}}
    u_tile0        {SS {latency 455 skew 27} FF {latency 259 skew 22}}
    u_tile1        {SS {latency 480 skew 27} FF {latency 280 skew 22}}
    u_tile2        {SS {latency 422 skew 27} FF {latency 242 skew 22}}
    u_tile3        {SS {latency 480 skew 27} FF {latency 280 skew 22}}
    all            {SS {latency 484 skew 89} FF {latency 281 skew 62}}
  }
}
