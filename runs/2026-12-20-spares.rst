Spare cells at both levels
==========================

Both levels now carry groups of spare cells for metal-only fixes (``doc/floorplan.rst``, section Spare cells).
Placement adds them after the scan stitch, fixed and dont_touch, on a grid that keeps every logic cell within
20 um of a group's centre. The run started from a copy of the release 1.0 build, so ``make all`` redid both
levels from the floorplan (the stage reports gained leakage and power) and left synthesis alone. The tile's
outline did not move.

.. code-block:: text

   make all
   make check-layout-sdm_tile check-layout-sdm_cluster scan-flush-sdm_tile scan-flush-sdm_cluster \
        check-spares-sdm_tile check-spares-sdm_cluster check-spares-mutants-sdm_tile check-spares-mutants-sdm_cluster
   signoff run signoff/sdm_tile.toml --only structure,equiv,placement,routing,slack,electrical -j 4 --out build/so-tile
   signoff run signoff/sdm_cluster.toml --only structure,equiv,placement,routing,slack,electrical -j 4 --out build/so-cluster

First run
---------

The first rebuild with spares passed every own check and, at the tile, every sign-off check named above. The top
failed two:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between: apb_paddr[6], apb_paddr[7], apb_paddr[8]
   FAIL  slack        60 of 63 items passed
         fail hold/func/FF: -0.001811 ns (at least 0), eq_smp[880] to u_distribution.sample_q[880]$_DFF_P_/D; 6 of 9179 endpoints miss

Neither involves a spare. Both were latent in the release flow, and the new placement brought them out:

- The timing-driven placement takes out buffers that it finds of no use. It took out the port buffers of
  ``apb_paddr[6]`` to ``[8]`` (seen by probing the net between the placement steps). In the release build the
  same three ports were driven by repair buffers (``rebuffer3544`` to ``rebuffer3546``), not by their port buffers.
  The nets between ports and their buffers are now held while that placement runs (``flow/lib/place.tcl``).
- The port budgets count from the register nearest the mean clock arrival. Sign-off picked
  ``u_return.fec_llr[889]`` as that register and the flow's fast session ``u_distribution.sample_q[870]``, so the
  flow read ``eq_smp[880]`` at +9.1 ps where sign-off read -1.8 ps. The worst sign-off misses were all among the
  flow's 23 ends under 12 ps, and their setup slack at SS was 89 to 92 ps. The top's final stage now gives a delay
  cell to every end within 12 ps (``flow/sdm_cluster/eco.tcl``); it added 3 on this run.

Figures
-------

Setup is the flow's slow-corner ECO report and hold its fast-corner final report. Leakage is at SS, from
``report_power`` on the final database. Cells count everything placed but fill and decap, the taps included, and
at the top its own cells only.

.. list-table::
   :header-rows: 1

   * - figure
     - tile, release 1.0
     - tile, spares
     - top, release 1.0
     - top, spares
   * - spare groups, cells
     - 
     - 27, 351
     - 
     - 73, 949
   * - farthest logic cell from a group
     - 
     - 12.1 um
     - 
     - 19.9 um
   * - placed cells
     - 35,291
     - 35,802
     - 24,409
     - 24,262
   * - cell area
     - 4,877.7 um2
     - 4,918.0 um2
     - 3,028.0 um2
     - 3,038.0 um2
   * - leakage at SS, of it in spares
     - 132.9 uW
     - 124.5 uW, 0.52 uW
     - 61.3 uW
     - 57.2 uW, 1.41 uW
   * - setup at SS, flow
     - +25.0 ps
     - +14.1 ps
     - +12.0 ps
     - +13.7 ps
   * - hold at FF, flow
     - +13.0 ps
     - +12.1 ps
     - +9.5 ps
     - +12.4 ps
   * - setup at SS, sign-off
     - +35.3 ps
     - +22.4 ps
     - +21.1 ps
     - +9.1 ps
   * - hold at FF, sign-off
     - +12.2 ps
     - +11.8 ps
     - +8.4 ps
     - +11.6 ps

The spares themselves add 42.9 um2 to a tile and 116.0 um2 to the top, and only leakage to power, since they
never switch. The rest of the change in cells, area and leakage comes from the new placement and its repairs; the
top, for one, needed fewer hold buffers after the tree. The tile's setup fell 11 ps in the flow, on paths that
the spares do not touch.

The own checks all pass: the floorplan and scan checks (54 spare flops excluded in the tile, 146 in the top), the
scan flush of all 4 and 37 chains, the spare check at both levels and its damaged copies (15 cases in the tile,
16 in the top, each failing as expected). Every repair step warns that the spare ties hold too many pins; the
ties are dont_touch, so they stay as built.

Sign-off
--------

After both changes (commits 4c3c7b3 and f0e24c5) both levels were built again and every check named above
passes:

.. code-block:: text

   sdm_tile     PASS placement 4 of 4, structure 7 of 7, equiv 5 of 5, routing 6 of 6, electrical 13 of 13, slack 30 of 30
   sdm_cluster  PASS placement 4 of 4, structure 7 of 7, equiv 6 of 6, routing 6 of 6, electrical 19 of 19, slack 63 of 63

Structure and equivalence raise nothing on the spares: the structure notes count only the items listed in the
configurations (4 and 1 constant outputs, 31 unread inputs), and equivalence passes every item. The worst setup paths
are ``g_pair[2].u_pair.g_cost[1].g_pair.cost_q[0]`` to ``llr_q[6]`` in the tile and ``eq_smp[116]`` to its sample
register in the top. No timed path passes a spare, whose clocks are tied and outputs open, so the loss of 12 ps
of setup at the top and 13 ps in the tile against the release comes from the new placement around the groups.

Not checked
-----------

The whole sign-off was not run: power, IR drop, DRC, LVS, antennas, gate simulation, crossings, clocks and the
levels check of the top still stand on the release run. The power-down and changeover simulations, flat timing
and the hand-off were not run again. The figures of ``doc/integration.rst`` and the README are still those of the
release run.
