Integration notes
=================

The cluster is delivered as one hardened block, ``sdm_cluster``, 200 x 450 um, with the eight ``sdm_tile``
partitions merged into its GDS. The chip has four copies. This note gives what chip integration needs beyond the
ports and registers of ``interface.rst``.

Hand-off views
--------------

``make`` builds every view from the committed sources; nothing below is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - cluster GDS, tiles merged
     - ``build/sdm_cluster/6_final.gds``
   * - cluster abstract and timing views
     - ``build/sdm_cluster/views/sdm_cluster.lef``, ``sdm_cluster_{slow,typical,fast}.lib``
   * - cluster netlist, parasitics, constraints
     - ``build/sdm_cluster/6_final.v``, ``views/sdm_cluster_*.spef``, ``constraints/sdm_cluster.sdc``
   * - tile abstract and timing views
     - ``build/sdm_tile/views/sdm_tile.lef``, ``sdm_tile_{slow,typical,fast}.lib``
   * - tile GDS, netlist
     - ``build/sdm_tile/6_final.gds``, ``build/sdm_tile/6_final.v``
   * - power intent
     - ``upf/sdm_cluster.upf``

Each Liberty view is written in a session with only its own corner loaded, from the constraints without the port
driving cell, so the block's arcs do not carry the slow corner's clock-to-output or the driver's delay.

Placement and pins
------------------

The data flows west to east. ``eq_smp`` and ``eq_dec`` pins lie on the west edge in bit order, ``fec_llr`` and
``fec_llr_valid`` on the east edge, and the APB, power manager and scan pins on the south edge. ``clk``, ``rst_n`` and
``eq_smp_valid`` enter the west edge at mid-height. The equalizer should sit west of the cluster and the inner decoder
east of it, so that the 1,400 sample bits and the 1,600 LLR bits run straight. Signals use M1 to M7; M8 and M9 are
the power mesh, and the block owns them over its whole outline.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
     - counted from
   * - ``eq_smp``, ``eq_smp_valid`` in
     - 612 ps
     - the mean clock arrival at the port registers
   * - ``eq_dec`` out
     - 612 ps
     - the same
   * - ``fec_llr``, ``fec_llr_valid`` out
     - 420 ps
     - the same
   * - APB and ``pm_pdn_req``, ``pm_pdn_ack``
     - 4 ns (40% of 10 ns)
     - the mean ``apb_clk`` arrival
   * - ``rst_n``, ``apb_rst_n``, ``pm_pwr_good``
     - asynchronous, one period of ``clk`` at most to the synchronizers
     -

The chip's clock tree should deliver ``clk`` to the block's pin so that the block's port registers see the mean
arrival that its views state; the budgets above count from there. The equalizer drives its tap sum unregistered,
so the block's first sample register sits within 4 um of each pin and the pin-to-register path takes about 30 ps
at SS.

Power
-----

The block has three supplies, all at 0.7 V: VDD_SW feeds the eight tiles and is removed by the board in the module's
low-power state, VDD_AON feeds the rest and stays on, and VSS is shared. The bump map is
``flow/sdm_cluster/bumps.csv``: 50 um pitch over the outline, VSS and VDD_SW alternating, and VDD_AON on the four
sites of the centre row (row E).

The power manager must follow the sequence of ``plan.rst``: raise ``pm_pdn_req`` and wait for ``pm_pdn_ack`` before
removing VDD_SW, and hold ``pm_pwr_good`` low until VDD_SW is within range again. ``clk`` must run during
power-down entry and exit.

Figures for integration, from the sign-off runs recorded in ``runs/signoff.csv``: the workload draws 155.2 mW at TT
(17.74 mW in each tile). The static drop at the workload's power is 0.33% (VDD_SW) and 0.34% (VSS) in a tile and,
with each tile's load spread along its pins, 0.68% (VDD_SW), 0.80% (VSS) and 1.90% (VDD_AON) in the top; at 1.25 times
the workload the levels together reach 1.27%, 1.43% and 2.38% against 3%. The sign-off command's own figure for the
top's VDD_SW and VSS, which draws each tile's current at one point, reads 3.99% and 3.70% and is listed as open.

Test
----

Both rails must be up in test. ``scan_mode`` = 1 opens the clamps and bypasses the reset synchronizers; shift runs
at 10 ns on both clocks. There are 37 chains: ``scan_in[4t+i]`` to ``scan_out[4t+i]`` for the four chains of tile t,
about 832 flops each, chains 32 to 35 on ``clk`` in the top (865 or 866 flops) and chain 36 on ``apb_clk`` (358
flops). Every stage of a chain inverts (the kit's scan flop has only QN), so a chain of odd length delivers its input
inverted. The reset synchronizers and the supply fault flop are the only flops outside the chains.
