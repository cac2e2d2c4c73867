ECO 2: saturating OBS_COUNT in metal alone
==========================================

ECO 2 (interface manual, Saturating OBS_COUNT) is made on the 1.0 GHz grade's routed top with spares as a metal-only
stage: ``eco/eco2.tcl`` finds the counter, its hold and commit terms, the read data register and the spares by query,
and ``flow/eco_metal.tcl`` routes the touched nets on M2 to M5 with every other wire held, splices them into the
patched DEF and checks and times the result (plan, ECO 2). The stage takes about a minute with the GDS. The figures
below come from the stage on the grade top of commit 9df9d55, whose clock-tree stage takes the fixes of the plan's
section Clock trees with spares, as the release run rebuilt it (``runs/signoff_release.rst``), and the sign-off figures
from that release run. The first release run of 1.3 (commit bdae8e6) made the same edits on that commit's grade top;
its figures, where they differ, are given in brackets.

Spares used
-----------

Each gate took the nearest free spare of its kind to the pins that it joins (``build/bushlark_scu/eco2/eco/
spares_used.rpt``). Clusters c05, c09, c10, c11 and c18 lie round the counter in ``u_obs_input``, and c32 beside
``u_control_regs`` (c30 in the first run).

.. list-table::
   :header-rows: 1

   * - use
     - cell
     - spare
     - distance (um)
   * - full flag register
     - ``SDFHx1``
     - ``spare_c05_ff_1``
     - 4.0 (4.6)
   * - gating: the inverted hold term to its buffer, the hold term through its inverter
     - ``NOR2x1``, ``NOR2x1``
     - ``spare_c05_nor2_1``, ``spare_c05_nor2_0``
     - 4.1, 5.0 (5.2, 5.7)
   * - gating: flag and the reset and clear term, the inverted flag, bit 1's increment term
     - ``AND2x2``, ``INVx1``, ``AND2x2``
     - ``spare_c05_and2_0``, ``spare_c05_inv_1``, ``spare_c18_and2_0``
     - 1.4, 3.7, 7.7 (1.9, 3.0, 6.1)
   * - detect, level one (bits 0 to 31, four each)
     - 8 ``OR4x1``
     - c05 (2), c10 (2), c18 (2), c09 (2)
     - 4.8, 6.3, 7.9, 8.1, 7.4, 11.0, 14.9, 18.3 (4.8 to 20.9)
   * - detect, level two and the last OR
     - 2 ``OR4x1``, ``OR2x2``
     - ``spare_c11_or4_0``, ``spare_c11_or4_1``, ``spare_c18_or2_0``
     - 23.3, 20.5, 8.1 (21.6, 22.0, 7.7)
   * - REVISION: address decode, read taken, read of 0x024
     - 2 ``OR4x1``, ``NOR2x1``, ``AND2x2``, ``AND4x1``
     - c32
     - 4.0, 4.4, 1.9, 4.8, 3.7
   * - REVISION: hold delay, bit 0
     - 2 ``BUFx2``, ``OR2x2``
     - c32
     - 0.6, 0.6, 3.3

That is 25 spares, 24 gates and one register, against the plan's 21 gates with two buffers and a register; the four
more are the gating found necessary below. The top keeps 655 of its 680 spare gates and registers free (748 cells with
the tie cells, in 34 clusters; the first run's top had 726 in 33 and kept 635 free): its placement follows the
partitions' new views, and the reach took one cluster more.

Nets and layers
---------------

The stage touched 87 nets: the 32 counter QN nets, the nets of the new gates, the hold and commit terms where they
changed, the read address and handshake taps, the read data register's input, and the tie nets of the used spares. On
the grade top of the first run two nets that the ECO taps ran on M6 and were taken below it (``eco: net8855 runs above
M5, tapped at net15566``); on this one no tap needed that. ``scripts/def_layers.py`` on the grade top's DEF and ECO 2's
(``build/bushlark_scu/eco2/eco/layers.rpt``):

::

    layer       nets +    nets -   special +   special -
    M1             217       192           0           0
    V1             217       192           0           0
    M2            1137       866           0           0
    V2             454       288           0           0
    M3            1086       574           0           0
    V3             215        54           0           0
    M4             501        89           0           0
    V4             106         2           0           0
    M5             159         3           0           0
    NETS: 87 entries differ, 29614 are byte-identical
    SPECIALNETS: 0 entries differ, 2 are byte-identical
    other sections that differ: none

A metal-only re-spin therefore re-makes the M1 to M5 and V1 to V4 masks, nine of them; V5 to V8, M6 to M9, the power
grid and every base layer keep their masks. The sign-off's frozen table holds base_layers, pins, pin_order, outline and
V5 to M9 against the grade top's final DEF (``signoff/bushlark_scu_eco2.toml``).

Timing before and after
-----------------------

``make check-eco2_paths`` (``scripts/eco2_paths.tcl``) times the paths that the change enters on each layout's own
extraction, with propagated clocks, in func mode.

.. list-table::
   :header-rows: 1

   * - path
     - grade top (ps)
     - ECO 2 (ps)
   * - setup at SS, the worst path into the counter (``obs_count[12]``)
     - +78.3 (first run +36.2)
     - +38.3 (+16.0)
   * - setup at SS, ``obs_valid`` to the counter
     - +101.6 (+37.1)
     - +61.6 (+16.9)
   * - setup at SS, the increment, to ``obs_count[30]``
     - +138.2 (+101.2 to ``obs_count[31]``)
     - +112.6 (+76.7)
   * - setup at SS, read address to ``axi_rdata``
     - +310.3 (+216.9)
     - +263.8 (+182.0)
   * - hold at FF, into the counter
     - +37.2 (+52.8)
     - +45.7 (+54.8)
   * - hold at FF, read address to ``axi_rdata``
     - +37.8 (+34.5)
     - +36.6 (+26.5), ``axi_rdata[0]``, behind the two spare buffers

Every setup path of the counter has more slack on this grade top than on the first run's; the two tops differ in the
clock steps of the plan's section Clock trees with spares and in the placement, which followed the tile's new views.
Why the counter's paths gained was not traced.

The release run's sign-off of ECO 2 (``build/signoff/bushlark_scu-eco2``) gives setup +37.9 ps at SS and hold +8.7 ps at
FF over every mode and corner, against +50.5 and +8.7 ps for the grade top (first run: +9.8 and +10.7 ps, grade top
+29.2 and +10.7 ps). Flat timing at 1.000 ns gives ECO 2 +16.4 ps setup at SS and +7.7 ps hold at FF, the grade +32.1
and +7.7 ps. The frozen table passed (12 of 12 items: base_layers, pins, pin_order, outline and the eight held layers)
and the goals gave ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0 and ``nets_rerouted`` 87
(goal 160). The picture ``doc/images/bushlark_scu_eco2.png`` (``make picture LEVEL=bushlark_scu REVISION=eco2``) is
drawn from this run's GDS with the spare clusters marked in pink and the 25 spares that ECO 2 took
(``eco/spares_used.rpt`` of the run) in green, each drawn 2 um larger all round. They lie in the north of the west strip, by the
observation input and the control registers.

Runs that decided
-----------------

All runs were made with ``make final LEVEL=bushlark_scu REVISION=eco2`` on the grade top with spares, each in about a
minute; the figures are the stage's worst setup at SS in func mode.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - E1
     - first edits on the rebuilt grade top
     - stopped: ``net8855 has wire above M5``; taps then move below M6 through buffers (``tap`` in the edit script)
   * - E2
     - the flag gates the hold term in one ``OR2x2`` after its AND gate, driving its five loads
     - -11.5 ps on ``obs_data[225]`` to ``obs_count[8]``, the OR 48.7 ps; hold at FF +0.8 ps on ``axi_araddr[8]`` to
       ``axi_rdata[0]``
   * - E3
     - a ``NOR2x1`` in place of the hold term's inverter, an OR for the rest, two spare ``BUFx2`` on the read term
     - +7.3 ps, the OR's branch worst; read data hold +17.7 ps at FF
   * - E4 and E5
     - the loads of each polarity split between two gates, the old inverter tied off
     - +3.2 and +8.5 ps; E5's sign-off gave +1.8 ps at SS, the hold term's AND gate then driving four spare inputs
   * - E6 and E7
     - an ``OAI21x1`` fed from the commit term ahead of its M6/M7 wire, without and with a spare repeater
     - +4.5 and -38.7 ps: the new M2 to M5 wire to the counter costs more than the gates save
   * - E8
     - two NORs, one in place of the inverter driving its buffer alone, one driving the inverter for every other load
     - +16.6 ps; the sign-off then found bit 1 different in equiv (``1 of 4684 registers' next states differ ...:
       u_obs_input.obs_count[1]``): synthesis takes the commit term straight into bit 1's increment term, so in states
       where the flag is set below the maximum that bit still counted
   * - E9
     - every entry of the commit term into the counter's next state gated; bit 1's increment term ANDed with the
       inverted flag after its gate, whose input runs on M6
     - +16.0 ps; equiv, rtl and slack pass (``--only equiv,rtl,slack``), and the same layout at eight threads
       (fresh clone, grade rebuilt from the base's DEFs) came out with the same spares and figures
   * - E10
     - E9's edits on the grade top with the clock steps of the plan's section Clock trees with spares (trial T9-8, then
       the second release run of 1.3)
     - +34.4 ps on the stage's own timing; the same kinds from the same clusters at other distances, 87 nets, no tap
       above M5 needed; the final DEF of the trial and of the release run byte-identical; sign-off PASS

The registered flag was the plan's choice from the start: a detect in series with the commit term would cost the three
levels of ``OR4x1`` and their wires on a path with 36 ps.

Frozen table seen failing
-------------------------

Two copies of ECO 2's final DEF were judged by the frozen check alone (``signoff run signoff/bushlark_scu_eco2.toml -D
variant=eco2_bad --only frozen``, with the synthesized netlist and GDS copied beside them):

::

    one spare moved by a site:
    FAIL  frozen       11 of 12 items passed, 56 s
            fail base_layers: 2 changes: spare_c20_or4_0 (OR4x1_ASAP7_75t_R gone from 228.474 84.78 MY),
            spare_c20_or4_0 (OR4x1_ASAP7_75t_R new at 228.528 84.78 MY)

    one M6 segment of an untouched net moved by 4 units:
    FAIL  frozen       11 of 12 items passed, 56 s
            fail layer/M6: 1 changes: _00152_ (wire new at 237.424 94.48)

The stage's own checks were seen failing too: the patch step on a moved cell, on a touched net above M5 and on an empty
change; ``def_layers.py`` on a moved M6 wire of an untouched net, an added M6 segment, a moved cell, a changed M8 strap,
an unknown via and a cut-off file; ``def_splice.py`` on a held net in its list, changed pins, an unknown via and an empty
list.

Not checked
-----------

The held nets lose their non-default rules in the routing session, so only clock wires within 10 um of the touched pins
get blockages there; the spliced design is then checked whole by the router's check and by the sign-off's routing and
DRC checks. The used spares are not dont_touch in the final database, which is read from the DEF; the free spares' tie
nets are marked again by the edit script only in the patched database.
