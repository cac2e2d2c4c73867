Sign-off report excerpts
========================

The verdict and figures of the last whole ``signoff run signoff/NAME.toml`` of each level, base revision, on the layouts
of commit 356c755, copied from each run's report.json.

scatter_tile
------------

::

    verdict: SIGNOFF PASS scatter_tile-base
    setup_slack_ns = 0.0584
    hold_slack_ns = 0.0095
    clock_skew_ns = 0.017
    clock_slew_ps = 32.102
    port_skew_ns = 0.008
    ir_drop_pct = 0.1453
    power_mw = 21.5559
    placed_cells = 20543
    router_violations = 0
    drc_violations = 0
    lines_percent = 98.5816
    branches_percent = 98.4733
    mutants_percent = 96.6667
    control_mutants_percent = 95.0

point_engine
------------

::

    verdict: SIGNOFF PASS point_engine-base
    setup_slack_ns = 0.0715
    hold_slack_ns = 0.0074
    clock_skew_ns = 0.04
    clock_slew_ps = 30.548
    port_skew_ns = 0.019
    ir_drop_pct = 0.1337
    power_mw = 25.1424
    placed_cells = 32752
    router_violations = 0
    drc_violations = 0
    lines_percent = 100.0
    branches_percent = 100.0
    mutants_percent = 96.6667
    control_mutants_percent = 95.0

bushlark_scu
------------

::

    verdict: SIGNOFF PASS bushlark_scu-base
    setup_slack_ns = 0.0874
    hold_slack_ns = 0.0097
    clock_skew_ns = 0.034
    clock_slew_ps = 31.103
    port_skew_ns = 0.013
    ir_drop_pct = 1.2903
    power_mw = 117.7552
    placed_cells = 25950
    router_violations = 0
    drc_violations = 0
    lines_percent = 100.0
    branches_percent = 99.5604
    mutants_percent = 93.3333
    control_mutants_percent = 80.0
    bench_cycles_per_observation = 83.57

