Bushlark-SCU integration notes
==============================

Bushlark-SCU is delivered as a hard macro with its views. This page gives what the chip must provide at the block's
boundary and what it receives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - requirement
   * - ``clk``
     - 900 MHz
     - the core clock; in scan shift it carries the 100 MHz scan clock
   * - ``ctrl_clk``
     - 450 MHz
     - the chip's divide-by-two of the core clock, each rising edge aligned with a rising edge of ``clk`` at the block's
       pins within 25 ps, either way

The AXI4-Lite master must run on the same ``ctrl_clk``. The block holds no divider. The 25 ps skew limit is part of the
block's timing: its constraints add it to the uncertainty of every path between the two clocks, so a larger skew breaks
setup or hold on those paths.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - minimum length
     - release
   * - ``rst_n``
     - 8 ``clk`` cycles
     - any time; synchronized inside, bounded to 1.111 ns from the pin
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles
     - any time; synchronized inside, bounded to 1.111 ns from the pin

Either reset may be applied alone. A core reset leaves S undefined for software, so S must be cleared before the next window.

Test
----

``test_mode`` is 1 for every scan mode and 0 in operation. ``scan_en`` enables shifting on all 24 chains and the test enable
of every clock gate. Chains invert at each stage (SDFH has a QN output), so chain k gives ``scan_in[k]`` back on
``scan_out[k]`` after L rising edges of ``clk``, complemented when L is odd, L being the number of registers in the chain.
Chain inputs and outputs are numbered in the interface manual.

.. list-table:: Chain lengths (placed netlists, ``make scan-check``)
   :header-rows: 1

   * - chains
     - level
     - registers a chain
   * - 3:0
     - top
     - 1,131 to 1,132
   * - 7:4
     - point engine
     - 2,054 to 2,055
   * - 11:8, 15:12, 19:16, 23:20
     - tiles 0 to 3
     - 1,126

Ports by edge
-------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - budget inside the block
   * - west
     - ``obs_valid``, ``obs_ready``, ``obs_data[255:0]``
     - 445 ps outside the block, in and out
   * - east
     - ``readout_valid``, ``readout_ready``, ``readout_last``, ``readout_data[191:0]``
     - 500 ps outside
   * - south
     - ``map_in[287:0]``; ``clk``, ``rst_n``, ``ctrl_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[23:0]``,
       ``scan_out[23:0]`` at the west end
     - 555 ps outside for ``map_in``; 4.0 ns in shift for the scan ports
   * - north
     - ``map_out[287:0]``; AXI4-Lite ``axi_*``; ``ctrl_clk`` at the west end
     - 555 ps outside for ``map_out``; 1,220 ps of the 2,222 ps period for AXI4-Lite

Every input budget is counted from the mean arrival of the clock at the block's registers, as is every output budget. The
map bus passes the block in exactly three ``clk`` cycles and its owner fixes the stages.

Views
-----

``make handoff`` builds the views in build/handoff: GDS, LEF, Liberty for the slow and fast corners, the netlist, SPEF and
the SDC of each mode.
