Tile supply pins at the top's strap landings
============================================

The top's drop on VDD_SW and VSS had read 3.99% and 3.70% against its 2.0% (``top-signoff-4``, commit 000ece2),
because the sign-off's drop run draws a hardened block's current at one node in the middle of each pin shape, and
the tile's pins were its whole M6 stripes, 178 um long. About four fifths of the figure was the tile's current
running sideways along 0.288 um of M6 (``2026-12-20-top-ir.rst``). The current really enters each tile where the
top's M7 straps land on the stripes, every 10.8 um for each net, so we made those landings the pins.

Change
------

- The tile's M6 stripes stay whole as special wire, and only the 0.544 x 0.288 um piece under each of the top's
  VDD_SW and VSS straps is a pin: 16 a stripe, 128 a net (``flow/sdm_tile/pdn.tcl``). The landing grid is a tile
  setting (``supply_landing_offset``, ``supply_landing_pitch``).
- The top takes the offset of its tile straps from the tile's pins, sets the always-on M7 straps a quarter pitch
  beside them as before, and fails if any tile pin shape lies under no strap of its net (2,048 shapes covered).
- Fed only at the landings, the tile's own run read 0.413% on VDD_SW against 0.4%, at the output buffers on the east
  edge (2.89 mV at ``output289``, 178.8 um). The M5 pitch left the last 4.6 um of rails there without a strap, and
  the last VDD_SW landing is 10 um from the edge. One more M5 pair 1.5 um inside the east edge mended it.

Figures
-------

Each from sign-off's ``ir`` check at the workload's power (tile 17.74 mW, top 155.2 mW with the tiles), worst drop
over the net.

.. list-table::
   :header-rows: 1

   * - net
     - tile, whole stripes (fa55c45)
     - tile, landings only
     - tile, landings and east strap (34d4e75)
     - top, whole-stripe pins (000ece2)
     - top, landing pins (34d4e75)
   * - VDD_SW
     - 0.33%
     - 0.413%, fail
     - 0.266%
     - 3.99%, fail
     - 0.668%
   * - VSS
     - 0.34%
     - 0.355%
     - 0.315%
     - 3.70%, fail
     - 1.054%
   * - VDD_AON
     -
     -
     -
     - 1.90%
     - 1.865%

The limits are 0.4% for the tile and 2.0% for the top. Sign-off's lines of the two runs of 34d4e75:

.. code-block:: text

   sdm_tile     PASS  ir   drop/VDD_SW 0.26586 % (at most 0.4), 1.86 mV at g_pair[0].u_pair...cost_q[4] (132.543, 41.85)
                           drop/VSS 0.315 % (at most 0.4), 2.21 mV at clkbuf_leaf_3_clk (3.996, 8.64)
   sdm_cluster  PASS  ir   drop/VDD_AON 1.8649 % (at most 2), 13.1 mV at output1610 (3.213, 420.93)
                           drop/VDD_SW 0.66814 % (at most 2), 4.68 mV at u_tile_4 (97.58, 211.725)
                           drop/VSS 1.0541 % (at most 2), 7.38 mV at clkbuf_7_9__f_clk (3.834, 219.24)

The top's worst VSS point is now in the west strip, beside the sample registers, and no longer in a tile. The
'tool:' rows of the top's drop and the summed row left ``signoff/pending``, and the spread-load script that stood
in for the top's figure was removed.

What was not checked
--------------------

- The top's figures above come from a run of ``--only ir`` in which the tiles' power was given as 17.74 mW in a
  scratch configuration, since no run of the tile lay in ``build/signoff/sdm_tile`` then. Without it, a top's
  ``--only ir`` counted the tiles at 0 mW, with no note, and passed with 0% on VDD_SW. ``make ir-summary`` fails on
  such a run, since it checks that the solver fed the tiles' power. The whole runs of both levels repeat the
  figures with the tile's own run.
- The landing-only tile row is from a layout that was not committed; the hold repair of the top in the runs of
  34d4e75 is that of commit 0c8e979.
