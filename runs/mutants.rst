Mutant survivors
================

The mutants of each level's sign-off run (``signoff run --only mutants``, the standard draw) that no bench run caught, with
the reason that the interface manual leaves their change unseen at the ports. Four earlier survivors were caught by new
cases: tile 14 (cancellation down to one bit in both lanes), tile 95 (``status_idle`` checked in each of the last 64
cycles), top 25 (``readout_ready`` held low at row 3 of every block) and top 96 (CLEAR and READOUT written during a core
reset, CTRL read back).

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
     - why no port shows it
   * - scatter_tile
     - 2
     - ``u_sequencer.command_busy`` stuck at 0
     - the flag is set only while the readout unit is busy, which ignores a start then, and the entry stays full until done
   * - scatter_tile, top
     - 99, 91
     - ``u_sequencer.phase`` inverted; an entry-op bit stuck at 0 in ``next_update``
     - items start one cycle later; the top sends clears and reads only after all work has drained, so an update never
       waits beside a command, and cycle timing inside the tile is not defined at the ports
   * - point_engine; top
     - 21, 98; 98
     - extra loads of camera and product registers
     - the extra loads happen before the observation is stored, or in landmarks too short to use them, and the
       descriptor blanks unused camera fields
   * - top
     - 6
     - ``u_answer.idle`` stuck at 1
     - the pair scheduler stays busy until every answer is taken, so the top's idle already covers it
   * - top
     - 9
     - a reset constant of ``read_pending`` inverted
     - a stray operand-store read after reset loads data that every camera-term request reloads before use
   * - top
     - 100, 109
     - the reset value of ``u_camera.camera_start[0]`` inverted; the determinant write-back compare stuck at 1
     - open: not yet analysed, and no case yet shows them at the ports; each still needs a better test
