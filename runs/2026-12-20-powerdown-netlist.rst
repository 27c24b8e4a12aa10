Power-down simulation of the whole cluster netlist
==================================================

``make powerdown-sim-netlist`` runs the power-down testbench on the cluster as laid out: the top's final netlist
with the tile's final netlist, which the top instantiates eight times, 307,335 cells without fill, decap and tap
cells. The netlists were the final ones in ``build/`` at HEAD 4d7fda0 (SHA-256 ``fe5ac729`` for the top and
``7caedd07`` for the tile), copied before the run. They ran with the kit's cell models, timing blocks off, four
states from unknown, seed 1, on 4 threads.

Each run powers the tiles down and up once. While the isolation signal (``clamp_enable``) is asserted, every tile
output is forced unknown, and every tile register is unknown from the loss of the supply until the tile writes it
again. Every cluster output and every top register is checked for unknown values at each falling edge of ``clk``
and ``apb_clk``. After power-up the ``workload`` segment (1,600 cycles, three tracking windows per tile) is compared
bit for bit with the reference model's LLRs and decisions. Its changeovers in lines 552 and 1104 fall inside the
comparison, and the one in line 1656 is read back as version 3 in ``TILE_VER`` and the levels of ``sts.hex`` in
``TILE_STS`` of all eight tiles.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - expected
     - clk cycles
     - wall time
     - result
   * - ``powerdown`` (request, acknowledge, supply off)
     - pass
     - 5,784
     - 19 s
     - pass: 1,600 LLR and decision words equal, 1,568 samples under isolation, no unknown output or register
   * - ``supply_fault`` (``pm_pwr_good`` falls while running)
     - pass
     - 5,561
     - 24 s
     - pass: 1,600 words equal, 1,374 samples under isolation, none unknown
   * - ``clamps_open`` (every clamp enable forced open)
     - fail
     - 5,784
     - 193 s
     - fails as it must: 1,568 samples with an unknown output, 1,580 with an unknown top register

The three runs took 3 min 59 s in all, with at most 1.28 GB resident. The same bench on the top's netlist with RTL
tiles (``make powerdown-sim``, short segments) takes 29 s.

::

    CHECK workload after power-up: 1600 lines of workload, 1600 LLR words and 1600 decision words equal to the vectors, 0 differ
    CHECK workload after power-up: TILE_VER and TILE_STS of tiles 0 to 7 match sts.hex of workload, versions 3 to 3
    CHECK unknown values: 5317 samples in all, 1568 of them with isolation asserted, 0 with an unknown output, 0 with an unknown register
    ERROR 1359.306 ns cycle 1443: cluster output unknown at clk: ... scan_out 1fxxxxxxxx        (clamps_open)
    ERROR 1368.726 ns cycle 1453: top register unknown at clk: u_status_capture_0.u_sync_toggle.first_stage$_DFF_P_/QN

Forcing the flop state
----------------------

The first version forced each tile flop's output pin and, before the release, changed the notifier register of the
cell model so that its primitive lost its state. The simulator then needed 245 s for the 40 ns from 160 to 200 ns,
where the run without those lines covers the first 300 ns in 3 to 7 s, and a whole run did not reach the end of the
first segment in 15 minutes. The lines slowed the run down before any of them was executed, and so did either kind
alone: a force on a cell pin, or a write of a register inside a cell model. Forces on the tile's own nets do not.

The bench therefore forces the net on every flop's data pin unknown and loads it with one forced edge on each tile's
``clk`` port. These forces hold the state unknown under any later edge, and after their release each flop stays
unknown until the tile writes it. A probe of all 26,616 flop outputs checks both steps. Without the data forces it
reports 23,508 flops that are still known, so the probe is not blind.

Scan outputs in functional mode
-------------------------------

With tile netlists, ``scan_out[31:0]`` shows the last flop of each tile chain, for example
``u_table.shadow_q[178]`` and ``g_slice[24].u_slice.decided_distance_q[6]``, which have no reset. After each
power-up these bits were unknown for up to 1,000 cycles, until traffic and the tracker's first table update wrote
them.
They were never unknown while isolation was asserted. The bench checks ``scan_out`` only while isolation is
asserted, and every other output from the first power-up on.

Not checked
-----------

- Timing: the netlists ran with zero delay, so the run says nothing about glitches on the clamp enables.
- Only seed 1 ran, and only the ``short`` segment before the power-down.
- The scan enable and scan mode were held low, so isolation in test mode was not exercised.
