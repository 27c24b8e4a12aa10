Release 1.4 run
===============

Release 1.4 recovers power at both grades with clock gates inside the tiles and a gate on the top's datapath in the
low-power state, on one new layout of each level, signed off at 106.25 and 113.4375 GBd with the testbench locked.
Function, latencies, throughput, the cluster's outline, bump map, port places and views stay. The release run was
made at the released commit, 76f695d, from a fresh clone with an empty ``build/`` (a link to an empty folder), on the
machine's 15 cores, with DRC seeds of the same layouts running beside it at low priority in another checkout:

.. code-block:: text

   make
   make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release
   make handoff

A first start of the same run at f9063b6, one commit earlier, was stopped during ``make`` so that the release would
hold the pictures of its layouts and the specification's account of its mutants. Its figures were recorded before
it, at 5decc3e, by whole ``--record`` runs of the four configurations on a build of
the same layouts (``runs/signoff.csv``), and the integration notes' tables were generated from those runs
(``make integration-figures``).

Where the power went
--------------------

Release 1.3's power was broken down by unit first (``scripts/power_breakdown.py`` on its sign-off runs, every cell
attributed, the classes adding up to sign-off's clock, sequential and combinational figures), and its low-power
state was simulated (``make lowpower-power`` on release 1.3's build: 6.575 mW at 106.25 GBd and 7.014 mW at
113.4375 GBd, against the record's estimate of 6.15 and 6.56 mW). A table or tracker flop that loads rarely drew
about 1.24 uW, nearly all of it on its clock pin, so the live and shadow tables were 1.0 mW of a tile's 18.22 mW and
the tile's tree 1.92 mW. In the low-power state the distribution and return registers drew 4.39 mW and the top's
``clk`` tree 2.03 mW of the 6.575 mW. The specification derives the savings from these figures (``doc/plan.rst``,
"Power targets").

What changed
------------

- The tile gates its metric table and the tracker's window-rate registers: the shadow table a level at a time, the
  live table as one group with its reset term from the ``rst_n`` pin, the window accumulators, the result, row and
  divider registers (nine ``sdm_clock_gate`` cells, 1,116 flops). ``level_q`` and the registers that the netlist
  changeover check binds stay on the free clock. A first trial also gated the group sums, which capture the tile's
  longest paths; after extraction they were clocked 36 ps earlier than the slices and missed setup by 0.7 ps, so they
  stay on the free clock as well.
- The top stops its distribution and return registers (3,416 flops) behind one gate while the tiles are off, and
  its settings in use behind their load strobe. The fresh review of the plan (P-6) showed that a plain reset term
  clocked the datapath again whenever ``rst_n`` was held in the low-power state, so the gate passes only the first
  three edges of such a reset (``make lowpower-reset``).
- The reset synchronizer's test multiplexer is a kit AO22 (R6-2, runs/2026-12-21-reset-arc.rst), and the sample hold
  stage aims setup at 11 ps (R6-3, runs/2026-12-21-sample-aim.rst).
- The tile lost two rows (155 to 153, 44.01 to 43.47 um), which moved 3,501 of the cluster's 3,566 ports in a trial,
  by up to 4.2 um on the west and east edges and 19.6 um on the south edge. The floorplan now holds every port at its
  release 1.3 place and centres each tile in a slot of release 1.3's height. The datapath registers are then clocked
  about 14 ps earlier against the tiles at FF, and about 700 tile sample inputs come within the final stage's 12 ps
  hold margin on the extracted layout, where the clock stage had them above 5 ps; the final stage now puts a delay
  cell ahead of each (702), where it stopped at 200 before.

What passed
-----------

``make`` built both levels in 162 s. Their ``6_final.def`` equal, byte for byte, those of the build in another
checkout on which the figures were recorded, and the four whole sign-off runs, with the release bars, pass; the
``record`` check finds every recorded figure within 2%:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_tile_113gbd: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sdm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sdm_cluster_113gbd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` ended with status 0 after 4,556 s, and ``make handoff`` with status 0 after 32 s (22 files with a
manifest; the read-back of the cluster's LEF and Liberty passes every group at both grades, within 1.1 ps of the
netlist on the synchronous groups). The project's own checks, all passing:

.. code-block:: text

   floorplan-sdm_tile: 21 passed (routed), 20 passed (placed)   floorplan-sdm_cluster: 31 passed, 30 passed
   scan-flush: 4 passed (tile)          scan-flush: 37 passed (top)
   spares-sdm_tile: 9 passed            spares-sdm_cluster: 9 passed     spares-mutants: 15 and 16 passed
   known-outputs: 1 passed (RTL and the synthesized top); the damaged copy fails
   simulation-mutants: 4 passed
   changeover fault: the RTL copy fails on changeover_on_time; on the tile's netlist BENCH PASS, its damaged copy fails
   check-bound-names: all 8 bound names in the tile's synthesized and final netlists; the renamed copy fails
   lowpower-reset: BENCH PASS (0, 3 and 0 datapath edges); the copy with the plain reset term fails (1,999)
   powerdown-sim: 3 passed (49 s)       powerdown-sim-netlist: 3 passed (789 s)
   powerdown-damage: 4 passed
   upf: 18 passed    upf-damage: 10 passed    upf-read: 6 passed
   exceptions: 0 failed    scan-in-paths: every level passes with scan_en at 0 and fails with it free
   lowpower-power: 0.331 mW at 106.25 GBd, 0.348 mW at 113.4375 GBd
   ir-summary-106gbd and -113gbd: 3 passed each
   flat-timing, each grade, func and shift at SS and FF: 2 passed each
   measure-targets-106gbd: 22 passed    measure-targets-113gbd: 22 passed (power items below)

``make powerdown-damage`` made four damaged copies by script, the three of release 1.3's change and the tile whose
live-table gate takes the copy strobe alone (P-4), and each failed on its own check's error:

.. code-block:: text

   PASS  set_lost  (supply_fault fails as it must, exit 1)  18 s
   PASS  clear_bit8  (supply_fault fails as it must, exit 1)  18 s
   PASS  reset_rst_n  (supply_fault fails as it must, exit 1)  18 s
   PASS  live_reset_lost  (powerdown fails as it must, exit 1)  112 s
         ERROR 910.914 ns cycle 967: fec_llr differs from line 0 of the segment: valid 1, 0 of 1600 bits

``make flat-timing`` times the top with eight copies of the tile's netlist and parasitics (slacks in ps; the
figure in parentheses is the level's own run):

.. code-block:: text

   grade    mode   corner  all, setup  all, hold   in sdm_tile                 in sdm_cluster
   106gbd   func   SS          79.4       26.4     setup 79.4 (61.5)           setup 87.3 (87.3)
   106gbd   func   FF         191.5        7.5     hold 10.0 (10.0)            hold 7.5 (7.4)
   106gbd   shift  SS         759.2       26.4
   106gbd   shift  FF        1366.8        7.5
   113gbd   func   SS          19.7       26.4     setup 19.7 (22.2)           setup 27.6 (27.7)
   113gbd   func   FF         131.8        7.5     hold 10.0 (10.0)            hold 7.5 (7.4)
   113gbd   shift  SS         759.2       26.4
   113gbd   shift  FF        1366.8        7.5

Setup inside the tile reads 2.5 ps worse flat than in its own run at 113.4375 GBd, and its hold the same.

.. code-block:: text

   measure-targets-113gbd
   sdm_tile     power, workload at TT                17.69 mW       18.27 mW         PASS
   sdm_cluster  power with the tiles, workload at TT 156.93 mW      162.4 mW         PASS
   sdm_cluster  power of the top's own logic         15.39 mW       15.46 mW         PASS
   sdm_cluster  low-power state, both clocks, TT     0.348 mW (simulated)   0.5 mW   PASS

Power, before and after
-----------------------

Sign-off's power at TT over the workload's full-load window, in mW, release 1.3 (2921373) against release 1.4:

.. list-table::
   :header-rows: 1

   * - figure
     - 106.25 GBd, 1.3
     - 106.25 GBd, 1.4
     - 113.4375 GBd, 1.3
     - 113.4375 GBd, 1.4
     - target, 106.25 / 113.4375
   * - tile
     - 18.22
     - 16.58 (-9.0%)
     - 19.44
     - 17.69 (-9.0%)
     - 17.13 / 18.27
   * - tile: clock tree, flops, logic, leakage
     - 1.924, 6.637, 9.661, 0.016
     - 1.422, 5.343, 9.817, 0.016
     - 2.055, 7.081, 10.304, 0.016
     - 1.519, 5.702, 10.471, 0.016
     -
   * - top's own logic
     - 14.57
     - 14.49
     - 15.46
     - 15.39
     - 14.57 / 15.46
   * - top: clock tree, flops, logic, leakage
     - 2.076, 7.021, 5.469, 0.007
     - 2.135, 7.010, 5.346, 0.007
     - 2.214, 7.463, 5.787, 0.007
     - 2.278, 7.452, 5.656, 0.007
     -
   * - cluster with its tiles
     - 160.35
     - 147.15 (-8.2%)
     - 170.99
     - 156.93 (-8.2%)
     - 152.3 / 162.4
   * - low-power state, both clocks, samples static (``make lowpower-power``)
     - 6.575
     - 0.331
     - 7.014
     - 0.348
     - 0.5 / 0.5
   * - the same with the equalizer still sending (``LOWPOWER_SAMPLES=toggling``)
     - 10.298
     - 1.855
     - not run
     - 1.975
     -

By unit at 106.25 GBd (``scripts/power_breakdown.py``, mW, release 1.3 against 1.4): in the tile the shadow table
0.506 to 0.067, the live table 0.498 to 0.019, the window accumulators 0.259 to 0.045, the update and row
registers 0.183 to 0.065, the divider 0.097 to 0.076 and the clock tree 1.924 to 1.413; the slices (3.918 to
4.000), pair combiners (4.913 to 4.948) and lookup register (3.094 to 3.200) rose a little with the new placement.
The gates cost 0.009 mW. Of the 1.64 mW saved a tile, the gated units give 1.27 mW and the clock tree 0.51 mW,
the tile input register 0.09 mW, and the slices, pair combiners, lookup register and group sums draw 0.26 mW more.
The plan's derivation expected about 1.5 mW. In the top the distribution (4.46 to 4.39), the return (4.51 to 4.50) and the clock tree (2.03 to
2.08) barely moved at full load, since the datapath gate is open then, and the sample hold stage fell from 0.650
to 0.608 mW with its smaller second pads. In the low-power state the distribution and return registers fell from
4.39 to 0.001 mW and the ``clk`` tree from 2.03 to 0.19 mW; what is left is the tile control (0.05 mW), the status
capture (0.04 mW), the ``apb_clk`` tree (0.03 mW) and the free branch of ``clk``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, 106.25 / 113.4375 GBd
     - release 1.4, 106.25 / 113.4375 GBd
   * - tile setup at SS, hold at FF
     - +70.6 / +17.7 ps, +12.4 ps
     - +61.5 / +22.2 ps, +10.0 ps
   * - top setup at SS, hold at FF
     - +66.6 / +6.9 ps (``eq_smp[274]``), +7.5 ps
     - +87.3 / +27.7 ps (``eq_smp[1047]``), +7.4 ps (``eq_smp[1013]``)
   * - least period margin at the tile's clock pin (``min_period``), 113.4375 GBd
     - +11.2 ps
     - +14.2 ps
   * - flat timing, func: setup SS, hold FF
     - +66.3 / +6.7 ps, +7.5 ps
     - +79.4 / +19.7 ps, +7.5 ps
   * - tile ``clk`` at SS: insertion delay, skew, port-register skew
     - 244.4, 16.0, 11.0 ps
     - 218.8, 19.1, 9.5 ps
   * - top ``clk`` at SS: insertion delay, skew, port-register skew
     - 421.6, 30.8, 17.0 ps
     - 422.1, 33.9, 13.7 ps
   * - synthesized cells, tile and top
     - 32,274, 12,739
     - 31,990, 12,733
   * - placed cells: tile, top's own, all levels
     - 36,314, 23,963, 314,475
     - 36,592, 24,280, 317,016
   * - tile: rows, die, synthesized cell area
     - 155, 180.144 x 44.01 um, 4,296 um2
     - 153, 180.144 x 43.47 um, 4,259 um2
   * - SLVT share, tile and top
     - 0%, 0%
     - 0%, 0%
   * - tile drop, VDD_SW and VSS
     - 0.335 / 0.357%, 0.333 / 0.356%
     - 0.282 / 0.301%, 0.287 / 0.307%
   * - top drop, VDD_AON, VDD_SW and VSS
     - 1.854 / 1.972%, 0.792 / 0.845%, 1.128 / 1.200%
     - 1.851 / 1.968%, 0.736 / 0.786%, 1.173 / 1.251%
   * - summed at 1.25 x: VDD_SW, VSS, VDD_AON (limit 3%)
     - 1.409 / 1.503%, 1.826 / 1.944%, 2.318 / 2.465%
     - 1.272 / 1.358%, 1.826 / 1.948%, 2.313 / 2.460%
   * - CI, fresh clone, empty ``HOME``
     - 12 passed, 10 min 28 s
     - 12 passed, 8 min 15 s

The top's VSS drop rose by 0.05 points, within its share of 2.0%, and summed at 1.25 times it is 1.948% against
1.944%. The tile's hold at FF fell from +12.4 to +10.0 ps and the top's from +7.5 to +7.4 ps.

Paths that the gates touch
--------------------------

``make path-compare`` times the same path in release 1.3's and release 1.4's runs at 113.4375 GBd, at sign-off and
with both layouts' databases after the clock stage (``COMPARE_STAGE=clocked``, wires estimated, so those slacks are
estimates). In the tile (``COMPARE_LEVEL=sdm_tile``), with every session's slack equal to the run's:

.. code-block:: text

   path                                        stage          1.3      1.4   clock, net
   live_q[281] -> metric_q[209], setup SS      sign-off    +222.5   +117.9     -12.7
   live_q[169] -> metric_q[1], setup           clock stage +353.2    +84.6
   live_q[65]  -> metric_q[5], hold FF         sign-off    +105.7    +65.1
   level_q[10] -> g_slice[21] distance, SS     sign-off     +31.6    +27.2      +1.4
   level_q[7]  -> g_slice[1] decision, SS      sign-off     +53.7    +31.0
   gain_q[0]   -> row_step_q[20], SS           sign-off     +26.7    +46.4      -9.1

The live table launches 37.7 ps after its capture at SS (29.5 ps in release 1.3), behind its gate, and the path
lost most of its slack to a longer data path with a weaker start flop; it keeps over 84 ps at every stage. The
levels, which stay ungated, lost 4.4 and 22.7 ps of their wide margin with the new placement. At the top the worst
sample path of release 1.3, ``eq_smp[274]``, reads +39.6 ps where it read +6.9 ps: the routed sample stage chose a
smaller second pad (HB1xp67 for HB3xp67, +32.4 ps) with the new aim, and the clock at the sample register and at
the budget's reference moved by under 2 ps, so the datapath gate, inside the tree, cost the west input path next to
nothing. Release 1.4's worst sample path, ``eq_smp[1047]``, reads +18.7 ps in release 1.3 and +27.7 ps in 1.4.

Sample hold aim
---------------

``make sample-aim`` on release 1.4's layout and its sign-off run at 113.4375 GBd reads sign-off's setup at the 1,400
sample ends 9.8 ps better than the final stage's at the median (8.1 to 11.3 ps from the 5th to the 95th percentile,
+5.1 ps at worst) and hold 0.2 ps worse (1.3 ps at worst), where release 1.3's layout read setup 6.4 ps worse (10.95
ps at worst). The aims of 11 ps and 4 ps therefore leave more than the spread needs on this layout; they stay, since
the sign of the correlation changed between the two layouts.

DRC windows
-----------

Sign-off's DRC runs the deck on a sample of each layout's windows, drawn by a seed. The release run drew the
default seed; further seeds of the same layouts ran beside it and after it at low priority, in another checkout
(``signoff run ... --only drc --seed N``). ``make drc-windows`` counts the windows that the runs checked, and with
``DRC_CHANGED`` those that hold wire of release 1.4's changed nets: every net on a clock gate's pins and every clock
net, 226 nets in the tile and 411 at the top, since both trees were built again below the gates. All runs pass.

.. code-block:: text

   level   runs                                 windows checked      windows with changed nets checked
   tile    release run, seeds 2 to 7            95 of 95             93 of 93
   top     release run, seeds 2 and 3           317 of 900           135 of 216

The top's DRC takes about an hour a seed on two threads beside other runs, so 583 of its windows, 81 of them
with wire of the changed nets, were checked by no run of release 1.4's layout.

What was not run
----------------

- The tile's register paths above were compared on a whole sign-off run of the same tile layout, byte for byte,
  made before the record runs; the placement stage and the 106.25 GBd grade were not compared for them.
- The low-power state with toggling samples was measured on release 1.3 at 106.25 GBd only.
- The ten mutants that survive the gated RTL got no new run, because the testbench is locked (doc/plan.rst,
  "Mutants"); R5-4 stays open for the same reason.
- DRC windows that no run checked are listed above; their markers are not known.
- CI ran once, from a fresh clone of 76f695d with an empty ``HOME`` on an otherwise idle machine after the release
  run: 12 passed, 0 failed, in 8 min 15 s. An earlier run at 6c25ae9, beside the record runs, failed its
  floorplan step on the check's mutant that moved a clock gate's test enable, which fd54616 fixed.
