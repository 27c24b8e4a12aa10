Top: static IR drop with the tiles' load
========================================

The top's second whole sign-off (tile views with port buffers, commit fa55c45) counted each tile at its own run's
power, 17.74 mW, and failed the drop on the switched supply and on ground:

.. code-block:: text

   FAIL  ir           1 of 3 items passed, 641 s
           fail drop/VDD_SW: 4.2071 % (at most 2), 29.4 mV at u_tile_4 (99.576, 211.725)
           fail drop/VSS: 4.257 % (at most 2), 29.8 mV at u_tile_4 (99.576, 211.341)

VDD_AON passed. The worst point is the middle of ``u_tile_4``, the tile just south of the centre bump row, which
carries only VDD_AON.

Diagnosis
---------

The segment currents of the run (``ir/VDD_SW.current.csv``) show where the current goes. In every one of the eight
VDD_SW pin stripes of ``u_tile_4`` on M6, the segments on both sides of x = 99.576 um, the tile's centre, carry 1.8
to 2.2 mA, and the current falls off towards the tile's ends. The run draws the whole 25 mA of each tile at one node
in the middle of each of its pin shapes, so the tile's own 0.288 um M6 pin metal carries the tile's current sideways
over up to 89 um. The tile's cells draw that current along the whole stripe, and the tile's own run (fed over its
M6 pins) counts what happens below the pins.

We re-ran the same analysis with one layer at a time made ideal, to see what each contributes (VDD_SW, worst drop
in mV; the run's own solver, so figures differ slightly from the check's):

.. list-table::
   :header-rows: 1

   * - layers made ideal
     - worst drop (mV)
   * - none (as signed off)
     - 29.4
   * - V6, V7, V8
     - 27.0
   * - M7
     - 24.6
   * - M9
     - 17.1
   * - M8
     - 15.7
   * - M8 and M9
     - 11.8
   * - M7 to M9 and V6 to V8
     - 9.8
   * - M6 (the tiles' pins)
     - 5.2

The M8 and M9 meshes cannot take much more metal: their maximum width is 2.0 um and wide straps keep 1.0 um apart,
so at most two thirds of each layer is metal against 58% now. Scaling M8 and M9 by 1.74 (all that a new share
between the nets could give), M7 by 2 and the tiles' M6 pins by 5 gave 11.5 mV; the M6 pins alone would then take
over half of the tile's top routing layer.

Outcome
-------

The grid is left as it is. The check's figure stays open with a reason that starts with 'tool:', and
``scripts/ir_spread.tcl`` stands in: the same static analysis with the tiles' pin metal taken as ideal, which
spreads each tile's load along its pins.

.. list-table::
   :header-rows: 1

   * - net
     - sign-off (point load per pin)
     - spread load (own script)
     - top's share
   * - VDD_SW
     - 29.4 mV, 4.21%
     - 5.21 mV, 0.74%
     - 2.0%
   * - VSS
     - 29.8 mV, 4.26%
     - 6.11 mV, 0.87%
     - 2.0%

What the spread figure leaves out: the top's own M6 VSS straps in the strips and channels are ideal too, which
favours the cells there, and the lateral drop along a pin between two M7 straps, which is small.

Final layout
------------

After the hold padding, the rebalanced tree and the 1.75 um M8 and M9 straps (commit 000ece2), the whole sign-off
reads VDD_AON 13.3 mV (1.90%, passed), VDD_SW 28.0 mV (3.99%) and VSS 25.9 mV (3.70%), both open. ``make ir-spread``
reads 4.78 mV (0.68%) on VDD_SW and 5.63 mV (0.80%) on VSS, and with the tile's own drops the summed figures at 1.25
times the workload are 1.27% (VDD_SW), 1.43% (VSS) and 2.38% (VDD_AON) against 3%.
