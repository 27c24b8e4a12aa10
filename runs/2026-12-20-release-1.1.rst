Release 1.1 run
===============

The release run was made at commit 65fa339: release 1.0 with spare cells in both levels, the shift mode timed
with ``scan_en`` free, the ``hold`` run, the metal-only ECO stage, and the scripts that close the release review
(R3-1 to R3-6 in ``doc/design_review.rst``). The figures that the run is held to were recorded beforehand by whole
sign-off runs of both levels on a build of the same content (commit 379f6af, ``runs/signoff.csv``). The run started
from a fresh clone of 65fa339 with an empty ``build/`` (a link to an empty folder), on the machine's 15 cores, with
DRC seeds and the ECO's sign-off running beside it. Release 1.1 is commit a2ff550. It differs from 65fa339 in the
power-down check's register lists (below), in how the ECO's sign-off configuration is made, and in documents, none
of which is an input of either level's layout or sign-off.

.. code-block:: text

   make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--release
   make handoff

What passed
-----------

Both levels were built from RTL to GDS and views in about 6 minutes. Both whole sign-off runs, with the release
bars, pass:

.. code-block:: text

   PASS  record       ... 0 figures are not in runs/signoff.csv, 0 recorded figures were not measured
   SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       build/signoff/sdm_tile/report.json says PASS
   SIGNOFF PASS sdm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of both runs equals that of the recording runs on the working tree's build, to the last digit.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdm_tile``
     - ``sdm_cluster``
   * - setup at SS, worst mode
     - +22.4 ps
     - +9.1 ps (``eq_smp[116]`` to its sample register)
   * - hold at FF, worst mode
     - +11.8 ps
     - +11.6 ps
   * - shift at 10 ns with ``scan_en`` free, setup SS and hold FF
     - +5,021 ps, +11.8 ps
     - +610 ps, +11.6 ps
   * - placed cells
     - 35,802, of them 351 spare
     - 24,262 of its own, of them 949 spare; 310,678 with the tiles
   * - power at TT, workload
     - 17.66 mW
     - 154.35 mW, 141.24 mW of it in the tiles
   * - static drop at the workload's power
     - VDD_SW 0.312%, VSS 0.380% (limit 0.4%)
     - VDD_AON 1.820%, VDD_SW 0.665%, VSS 0.943% (limit 2%)
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.4%, 98.5%
     - 99.1%, 98.7%
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The project's own checks then ran on the same build. All passed but the two power-down simulations:

.. code-block:: text

   floorplan-sdm_tile: 21 passed, 0 failed          floorplan-sdm_cluster: 31 passed, 0 failed
   scan-flush: 4 passed, 0 failed (tile)            scan-flush: 37 passed, 0 failed (cluster)
   spares-sdm_tile: 9 passed, 0 failed              spares-sdm_cluster: 9 passed, 0 failed
   spares-mutants: 15 passed, 0 failed (tile)       spares-mutants: 16 passed, 0 failed (cluster)
   known-outputs: 1 passed, 0 failed (RTL and the top's synthesized netlist)
   simulation-mutants: 3 passed, 0 failed
   changeover fault on the RTL: fails first on changeover_on_time, as it must
   changeover on the tile's final netlist: BENCH PASS, and its damaged copy fails on the bound check
   upf: 18 passed, 0 failed    upf-damage: 10 passed, 0 failed    upf-read: 6 passed, 0 failed
   exceptions: 0 failed
   scan-in-paths: every level passed with scan_en at 0 and failed with it free
   ir-summary: 3 passed, 0 failed (VDD_SW 1.222%, VSS 1.654%, VDD_AON 2.276% at 1.25 times the workload)
   flat timing, func: setup +9.2 ps at SS, hold +11.5 ps at FF; shift: setup +572.9 ps, hold +11.5 ps
   measure: 18 passed, 0 failed
   boundary figures: build/boundary/boundary.rst

The power-down simulations on the top's netlist failed on the spare flops:

.. code-block:: text

   ERROR 872.292 ns cycle 926: top register unknown after the first power-up: spare_g01_dff/QN
   FAILED: powerdown-sim
   FAILED: powerdown-sim-netlist

A spare flop has its clock and data tied and nothing reads it, so it keeps whatever value it starts with, and the
check held it to the rule for always-on registers. Commit cb45245 leaves the spare flops out of the top's list (146
of 3,982 top flops) and changes nothing else. On the release build ``make powerdown-sim`` then passed
(``powerdown``, ``supply_fault``, and ``clamps_open`` failing as it must). ``make powerdown-sim-netlist`` then failed
on the tiles' reset spares, which are held cleared and so lost the unknown value that the check forces into every
tile flop while VDD_SW is off (``216 of 27048 tile registers lost their unknown value at the release``). Commit
a2ff550 leaves the spare flops out of the tile's list too, and the whole-cluster simulation then passed
(``powerdown`` and ``supply_fault`` with the workload's LLRs equal to the vectors after power-up, ``clamps_open``
failing as it must). Neither commit touches a layout input, so the release build stands for both.

``make handoff`` collected the 19 views with their manifest in 58 s. The cluster's LEF and Liberty read back agree
with its netlist within 0.9 ps on every synchronous port group at both corners.

DRC windows
-----------

The sign-off DRC runs the deck on a sample of the die's windows: 36 of the tile's 95 (9.48 x 8.80 um) and 180 of the
top's 900 (10 x 10 um) a run, drawn by the seed and weighted to windows with more wires. On the release layouts,
built identically in the working tree, ``signoff run signoff/sdm_tile.toml --only drc --seed N -j 3`` ran for seeds
2 to 7 before and beside the release run, about 20 minutes each, and every run passed. ``make drc-windows`` reads
the windows that each run cut:

.. code-block:: text

   make drc-windows DRC_MUST_COVER=1 DRC_WINDOW_RUNS="build/signoff/sdm_tile .../tile-2 ... .../tile-7"
   die 180.144 x 44.010 um: 19 x 5 = 95 windows of 9.481 x 8.802 um, 95 checked at least once

Every window of the tile has been checked at least once. The default seed and seeds 2 to 6 covered 93; the corner
window at (0, 0) and the east-edge window at (170.7, 26.4) um came with seed 7. Seeds 2 to 6 on the release 1.0
layouts, with that release's own draw, covered 93 of 95 (not (132.7, 0) and (170.7, 26.4)); that tile was not
checked further.

On the top, seed 2 ran beside the release run at 2 jobs and passed after 2 h 23 min
(``signoff run signoff/sdm_cluster.toml --only drc --seed 2 -j 2``); seed 3 was started and stopped to leave the
cores to the release run. With the release run's own draw, 257 of the top's 900 windows have been
checked (``#`` below, north at the top, one character a 10 um window); the other 643 have not been checked by any
run. Inside the tiles' outlines the top's windows see the tiles' own layout too, which the tile's runs have
checked window by window; outside them, in the strips, channels and south band, nothing else checks the windows
left open.

.. code-block:: text

    440.00 .....#............#.
    430.00 #........#........##
    420.00 #...........#.....##
    410.00 #.......#.....#....#
    400.00 #...##....###......#
    390.00 ...#...##.##.......#
    380.00 #...#.#...#.##.###.#
    370.00 #.#................#
    360.00 #.....#...##.#....##
    350.00 #..................#
    340.00 ###.##.##....####..#
    330.00 #...#......#......##
    320.00 #..................#
    310.00 #....#...........#.#
    300.00 #..................#
    290.00 #......#.#.#..#....#
    280.00 #..##.###.###.##...#
    270.00 #..##......#...#...#
    260.00 #................#.#
    250.00 #..#...............#
    240.00 ##..........###....#
    230.00 ##################.#
    220.00 ##..........###..#.#
    210.00 #.#.....#..........#
    200.00 #....#.......#.....#
    190.00 #.#.....##....#...##
    180.00 .....###.###.##...##
    170.00 #................#.#
    160.00 #............#.....#
    150.00 #.#.......#...#....#
    140.00 #.....##...........#
    130.00 #...########.##..#.#
    120.00 #.....#............#
    110.00 #............#....##
    100.00 #.....#..........###
     90.00 #.......#.#.......##
     80.00 #...#######.##.....#
     70.00 #...........#......#
     60.00 #.#..#.#......###..#
     50.00 #.......##.........#
     40.00 #..#...#..##.......#
     30.00 ###.#..#...........#
     20.00 ..#...#.##.....#....
     10.00 .#..........#.#.#...
      0.00 #.....#......##.....

What sign-off left out
----------------------

Each level's run prints notes on what it did not judge. They are the same on the record runs and on this run.
For each, what covers it instead:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - check
     - note (tile, top)
     - what covers it instead
   * - drc
     - The deck ran on 36 of the tile's 95 windows and 180 of the top's 900. 16,599 markers in 14 rules (tile)
       and 149,888 in 16 rules (top) lie in rules that stock blocks break too, and are not judged.
     - Further seeds on the release layouts (DRC windows, above) checked every one of the tile's 95 windows
       and 257 of the top's 900 windows with the default seed and one more seed (643 not checked). Nothing
       judges the stock rules' markers.
   * - rtl
     - Compared only with ``scan_en`` (and ``scan_mode``) at 0 and without the scan outputs. In the tile, 108 of
       10,269 compare points (the tracker's window counts) rest on 20,000 random cycles.
     - The scan outputs and shift: ``make scan-flush-LEVEL`` shifts every chain of both final netlists, and
       ``make scan-in-paths`` shows that ``scan_in`` reaches no register with ``scan_en`` at 0. The 108 points:
       CI proves the tile's placed netlist equal to the RTL in full (scan enable at 0), and sign-off's ``equiv``
       proves the final netlist equal to the synthesized one. Capture with ``scan_mode`` at 1 is compared by
       nothing.
   * - equiv
     - The same scan holds and outputs.
     - As above.
   * - mutants
     - One survivor in the tile, two at the top; 12 set aside at the top by rule.
     - The three survivors are proved unobservable in the test plan of ``plan.rst``. The 12 set aside change only
       idle RAM pins, unused reads, word order or scan mode, as the command states; nothing else covers them.
   * - crossings
     - ``shift`` takes ``scan_en`` and ``scan_in`` as 0, so chain paths are not searched. Static and other entries
       (``rst_n`` and ``apb_rst_n`` in shift, ``scan_in``, ``pm_pwr_good``, the clamp enable) are taken on their
       reasons. Gray coding, pulse widths and data stability are left to the bench.
     - Chains stay in one clock domain (the floorplan check traces every chain's clock). ``scan_in``: ``make
       scan-in-paths``. ``pm_pwr_good`` and the clamp enable: the ``fault`` and ``power`` runs and the power-down
       simulations. The resets in shift rest on the tester rule in ``integration.rst`` alone.
   * - power
     - Activity from a run without cell delays, so glitch power is left out; the tiles count at their own run's
       power.
     - Nothing covers glitch power.
   * - ir
     - Static, with ideal supplies at the pins (tile) and the bump points (top).
     - ``make ir-summary`` adds the levels at 1.25 times the workload. Nothing models the package.
   * - lvs
     - No LVS deck for ASAP7: the GDS's metal and vias are traced to the cells' pins; the tiles are not checked
       inside at the top.
     - The tile's own run traces its inside. No device is extracted by anything.
   * - corners
     - One set of RC rules serves the slow and the fast corner.
     - Nothing.
   * - slack
     - At the top the tiles are timed by their Liberty views.
     - ``make flat-timing`` times both netlists flat with every tile's parasitics, in func and shift.
   * - electrical
     - Neither Liberty nor the SDC limits fanout.
     - Nothing; slew and capacitance are judged.
   * - routing
     - Nets with a non-default rule were held to the LEF's spacing, not to that rule's.
     - Nothing.
   * - antenna
     - The kit has no antenna rules.
     - Nothing.
   * - constrained, exceptions
     - ``rst_n``, ``apb_rst_n`` and ``pm_pwr_good`` are timed by ``set_max_delay`` alone; paths through the
       tiles' disabled arcs in ``lowpower`` are not timed.
     - The bounds' reasons in the exceptions table of ``plan.rst``; ``make exceptions`` counts what each covers.

How the run went
----------------

Times on the machine's 15 cores, with the DRC seeds and the ECO's sign-off running beside: build of both levels
6 min, tile sign-off 28 min at 10 jobs, top sign-off 47 min at 10 jobs, own checks 28 min; ``make signoff`` 1 h
49 min (6,522 s) from the clone to the end of the own checks, and ``make handoff`` 1 min. The record runs before
it, on a quieter machine, took 31 min for the tile at 6 jobs and 62 min for the top at 8 jobs.

CI (``bash .ci/run``) passed from a clean clone of a2ff550 with an empty ``HOME``: 8 passed, 0 failed, in 17 min
28 s, beside the ECO's sign-off and a DRC seed.
