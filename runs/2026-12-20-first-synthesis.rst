First synthesis: tile size and the choice of K
==============================================

The first synthesis of the tile, at the slow corner with RVT and LVT cells, was run at K = 2 and K = 3 (candidate
levels per symbol), once for area alone and once against the 941.18 ps clock of ``constraints/sdm_tile.sdc``.

.. list-table::
   :header-rows: 1

   * - K
     - cells, area only
     - cells at 941.18 ps
     - registers
     - area at 941.18 ps (um2)
   * - 2
     - 32,075
     - 35,074
     - 3,327
     - 4,299 (flow, commit 7c53338)
   * - 3
     - 37,838
     - 43,377
     - 3,736
     - 5,180 (flow, K = 3)

At K = 2 the table and its read ports take about 14,800 cells, the 25 pair combiners 7,300, the 26 slices 4,100 and
the tracker 5,400; each read port is about 240 cells, close to the 200 that the plan's review expected. The plan's
25,000 cells left out most of the pair, slice and tracker logic.

K = 2 is the allowed value nearest 25,000, so K stays at 2 and the planned tile size is corrected to about
35,000 cells in ``doc/plan.rst``, neither padded nor cut. The locked ceiling of 50,000 cells still holds, and the
die keeps its four bump columns because the tile's core width is held at 178 um and its height follows its area.

Three stages came out at about 0 ps of slack in the synthesis estimate (distance stage, the tracker's group sums and
the LLR stage). Placement then gave +20.5 ps at SS with the scan flops, clock gates, 5% OCV and 28 ps of
uncertainty in, so no stage was split and the latencies stay at 5 and 7 cycles.
