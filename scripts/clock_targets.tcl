# clock, register group and corner: largest insertion delay and skew, in ps, from the plan's clock trees
set clock_targets {
  core_clk {
    top            {SS {latency 380 skew 35} FF {latency 240 skew 30}}
    u_point_engine {SS {latency 390 skew 40} FF {latency 250 skew 30}}
    u_tile0        {SS {latency 400 skew 20} FF {latency 255 skew 20}}
    u_tile1        {SS {latency 400 skew 20} FF {latency 255 skew 20}}
    u_tile2        {SS {latency 400 skew 20} FF {latency 255 skew 20}}
    u_tile3        {SS {latency 400 skew 20} FF {latency 255 skew 20}}
    all            {SS {latency 400 skew 55} FF {latency 255 skew 45}}
  }
  ctrl_clk {
    top            {SS {latency 410 skew 15} FF {latency 225 skew 10}}
    all            {SS {latency 410 skew 15} FF {latency 225 skew 10}}
  }
  scan_clk {
    top            {SS {latency 380 skew 35} FF {latency 240 skew 30}}
    u_point_engine {SS {latency 390 skew 40} FF {latency 250 skew 30}}
    u_tile0        {SS {latency 400 skew 20} FF {latency 255 skew 20}}
    u_tile1        {SS {latency 400 skew 20} FF {latency 255 skew 20}}
    u_tile2        {SS {latency 400 skew 20} FF {latency 255 skew 20}}
    u_tile3        {SS {latency 400 skew 20} FF {latency 255 skew 20}}
    all            {SS {latency 400 skew 55} FF {latency 255 skew 45}}
  }
}
