Release 1.3 run
===============

Release 1.3 adds the 113.4375 GBd grade: one new layout of each level, closed at 881.54 ps, signed off at both
grades (``sdm_tile`` and ``sdm_cluster`` at 106.25 GBd, ``sdm_tile_113gbd`` and ``sdm_cluster_113gbd`` at
113.4375 GBd). The release run was made at the released commit, 2921373, from a fresh clone with an empty
``build/`` (a link to an empty folder), on the machine's 15 cores, with DRC seeds of the same layouts running beside
it at low priority in another checkout:

.. code-block:: text

   make
   make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release
   make handoff

A first start of the same run at 9121764, two commits earlier, was stopped once both tiles had passed with the
release bars, so that the release would hold the path comparison at the layout stages (08be2ec, 2921373). Both
starts built the same layouts, byte for byte.

What passed
-----------

``make`` built both levels in 197 s. Their ``6_final.def`` equal, byte for byte, those of a build of the same
commit in another checkout, and the figures of all four configurations equal those of the record runs in
``runs/signoff.csv`` to the digits recorded there (``record``, which allows 2%, 17 of 17 and 18 of 18). The four whole sign-off runs, with the release bars, pass:

.. code-block:: text

   SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_tile_113gbd: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sdm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sdm_cluster_113gbd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdm_tile``
     - ``sdm_tile_113gbd``
     - ``sdm_cluster``
     - ``sdm_cluster_113gbd``
   * - ``clk`` period
     - 941.18 ps
     - 881.54 ps
     - 941.18 ps
     - 881.54 ps
   * - setup at SS, func
     - +70.6 ps (``cfg_llr_shift[1]`` to an LLR register)
     - +17.7 ps (a tracker level to a slice's decision)
     - +66.6 ps (``eq_smp[274]``)
     - +6.9 ps (``eq_smp[274]``)
   * - hold at FF
     - +12.4 ps
     - +12.4 ps
     - +7.5 ps (a scan path between sample registers)
     - +7.5 ps
   * - shift at 10 ns, setup SS and hold FF
     - +5,053 ps, +12.4 ps
     - +5,053 ps, +12.4 ps
     - +745 ps, +7.5 ps
     - +745 ps, +7.5 ps
   * - least period margin at the tile's clock pin (``min_period``)
     -
     -
     - +70.9 ps
     - +11.2 ps
   * - synthesized cells (``size``), placed cells
     - 32,274, 36,314 (351 spare)
     - the same
     - 12,739, 23,963 own (949 spare), 314,475 with the tiles
     - the same
   * - power at TT, workload at full load
     - 18.22 mW
     - 19.44 mW
     - 160.35 mW with the tiles
     - 170.99 mW with the tiles
   * - static drop, worst rail
     - 0.335%
     - 0.357%
     - 1.854% (VDD_AON)
     - 1.972% (VDD_AON)
   * - clock at SS: insertion delay, skew, port-register skew
     - 244.4, 16.0, 11.0 ps
     - the same
     - 421.6, 30.8, 17.0 ps
     - the same
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - the same
     - 29 of 30, 19 of 20
     - the same
   * - coverage, lines and branches
     - 99.4%, 98.5%
     - the same
     - 99.1%, 98.7%
     - the same
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass

The project's own checks then ran on the same build, the grade checks once per grade against that grade's runs, and
all passed (``make signoff`` ended with status 0):

.. code-block:: text

   floorplan-sdm_tile: 21 passed, 0 failed          floorplan-sdm_cluster: 31 passed, 0 failed   (routed DEF)
   floorplan-sdm_tile: 20 passed, 0 failed          floorplan-sdm_cluster: 30 passed, 0 failed   (placed)
   scan-flush: 4 passed, 0 failed (tile)            scan-flush: 37 passed, 0 failed (top)
   spares-sdm_tile: 9 passed, 0 failed              spares-sdm_cluster: 9 passed, 0 failed
   spares-mutants: 15 and 16 passed, 0 failed
   known-outputs: 1 passed, 0 failed (RTL and the synthesized top); the damaged copy fails
   simulation-mutants: 4 passed, 0 failed
   changeover fault: the RTL copy fails first on changeover_on_time; on the tile's netlist BENCH PASS, its damaged copy fails
   powerdown-sim: 3 passed, 0 failed     powerdown-sim-netlist: 3 passed, 0 failed (powerdown, supply_fault, clamps_open)
   powerdown-damage: 3 passed, 0 failed (set_lost, clear_bit8, reset_rst_n each fail supply_fault as they must)
   upf: 18 passed, 0 failed    upf-damage: 10 passed, 0 failed    upf-read: 6 passed, 0 failed
   exceptions: 0 failed
   scan-in-paths: every level passed with scan_en at 0 and failed with it free
   ir-summary-106gbd: 3 passed, 0 failed    ir-summary-113gbd: 3 passed, 0 failed
   flat-timing-106gbd and -113gbd, func and shift at SS and FF: 2 passed, 0 failed each
   measure-targets-106gbd: 18 passed, 0 failed    measure-targets-113gbd: 18 passed, 0 failed
   boundary figures at 106gbd and 113gbd: build/boundary/GRADE/boundary.rst (below)

``make powerdown-damage`` (R5-2) made the three damaged copies of the top's final netlist by script and each failed
the ``supply_fault`` run on the error of its own check:

.. code-block:: text

   PASS  set_lost  (supply_fault fails as it must, exit 1)  30 s
         ERROR 1428.700 ns cycle 1517: supply fault: PWR_STATUS read 0x00000100, expected 0x00000300
   PASS  clear_bit8  (supply_fault fails as it must, exit 1)  32 s
         ERROR 3168.700 ns cycle 3364: write of 0xfffffdff to PWR_STATUS: read 0x00000033 after it, expected 0x00000233
   PASS  reset_rst_n  (supply_fault fails as it must, exit 1)  26 s
         ERROR 6338.700 ns cycle 6729: apb_rst_n alone: PWR_STATUS 0x00000233 before the pulse and 0x00000233 after, expected 0x00000233 and 0x00000033

Flat timing and drop, per grade
-------------------------------

``make flat-timing`` times the top with eight copies of the tile's netlist and parasitics (slacks in ps):

.. code-block:: text

   grade    mode   corner  all, setup  all, hold   in sdm_tile (alone)         in sdm_cluster (alone)
   106gbd   func   SS          66.3       28.4     setup 75.9 (70.6)           setup 66.3 (66.6)
   106gbd   func   FF         183.2        7.5     hold 8.6 (12.4)             hold 7.5 (7.5)
   106gbd   shift  SS         707.5       28.4
   106gbd   shift  FF        1336.5        7.5
   113gbd   func   SS           6.7       28.4     setup 16.2 (17.7)           setup 6.7 (6.9)
   113gbd   func   FF         123.6        7.5     hold 8.6 (12.4)             hold 7.5 (7.5)
   113gbd   shift  SS         707.5       28.4
   113gbd   shift  FF        1336.5        7.5

Hold inside the tile reads 3.8 ps worse flat than in the tile's own run, and setup at 113.4375 GBd 1.5 ps worse;
both stay positive. ``make ir-summary`` sums each rail's drop over both levels at 1.25 times the workload's power:

.. code-block:: text

   grade    net        tile %   top %  total %  at 1.25x %  limit %  result
   106gbd   VDD_SW      0.335   0.792    1.127       1.409      3.0  PASS
   106gbd   VSS         0.333   1.128    1.460       1.826      3.0  PASS
   106gbd   VDD_AON         -   1.854    1.854       2.318      3.0  PASS
   113gbd   VDD_SW      0.357   0.845    1.203       1.503      3.0  PASS
   113gbd   VSS         0.356   1.200    1.555       1.944      3.0  PASS
   113gbd   VDD_AON         -   1.972    1.972       2.465      3.0  PASS

Against release 1.2
-------------------

Release 1.2's figures are those of its release run (``runs/2026-12-21-release-1.2.rst``), at 106.25 GBd, its only
grade. Its clock figures were not in that record: they come from ``signoff run ... --only clocks`` on a build of
9fb368b made for this comparison (the tile's configuration and the change's), and its boundary table from
``doc/integration.rst`` at 9fb368b.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, 106.25 GBd
     - release 1.3, 106.25 GBd
     - release 1.3, 113.4375 GBd
   * - tile setup at SS, hold at FF
     - +22.4 ps, +11.8 ps
     - +70.6 ps, +12.4 ps
     - +17.7 ps, +12.4 ps
   * - top setup at SS, hold at FF
     - +9.0 ps (``eq_smp[116]``), +11.4 ps
     - +66.6 ps (``eq_smp[274]``), +7.5 ps
     - +6.9 ps (``eq_smp[274]``), +7.5 ps
   * - shift setup at SS, tile and top
     - +5,021 ps, +604 ps
     - +5,053 ps, +745 ps
     - +5,053 ps, +745 ps
   * - flat timing, func: setup SS, hold FF
     - +9.1 ps, +11.4 ps
     - +66.3 ps, +7.5 ps
     - +6.7 ps, +7.5 ps
   * - flat timing, shift: setup SS, hold FF
     - +566.3 ps, +11.4 ps
     - +707.5 ps, +7.5 ps
     - +707.5 ps, +7.5 ps
   * - tile clock at SS: insertion delay, skew, port-register skew
     - 235.6, 18.8, 11.8 ps
     - 244.4, 16.0, 11.0 ps
     - the same layout
   * - top ``clk`` at SS: insertion delay, skew, port-register skew
     - 504.5, 40.6, 23.3 ps
     - 421.6, 30.8, 17.0 ps
     - the same layout
   * - top ``clk`` at the 1,401 sample registers, SS: mean (least to most), skew
     - 511.9 (501.0 to 521.8), 20.8 ps
     - 424.0 (408.1 to 438.6), 30.5 ps
     - the same layout
   * - synthesized cells, tile and top
     - 32,274, 12,737
     - 32,274, 12,739
     - the same
   * - placed cells: tile, top's own, all levels
     - 35,802, 24,262, 310,678
     - 36,314, 23,963, 314,475
     - the same
   * - SLVT share, tile and top (``make measure-targets``)
     - 0%, 0%
     - 0%, 0%
     - 0%, 0%
   * - power at TT, tile and top with the tiles
     - 17.66 mW, 154.35 mW (top averaged over the whole run)
     - 18.22 mW, 160.35 mW (full-load window)
     - 19.44 mW, 170.99 mW (full-load window)
   * - tile drop, VDD_SW and VSS
     - 0.312%, 0.380%
     - 0.335%, 0.333%
     - 0.357%, 0.356%
   * - top drop, VDD_AON, VDD_SW and VSS
     - 1.821%, 0.665%, 0.943%
     - 1.854%, 0.792%, 1.128%
     - 1.972%, 0.845%, 1.200%
   * - summed at 1.25 x, VDD_SW, VSS, VDD_AON (limit 3%)
     - 1.222%, 1.655%, 2.276%
     - 1.409%, 1.826%, 2.318%
     - 1.503%, 1.944%, 2.465%

Release 1.2's top counted power over the workload's whole run, of which the samples are valid for 74.7%; release
1.3 counts it over the full-load window (G-4), so part of the rise of the top's power and drop comes from the window
and not from the layout. The clock run on 9fb368b made here reads the tile's port-register skew 11.8 ps, where
release 1.2's README gives 10.9 ps; where that difference comes from was not looked into.

The worst sample path against release 1.2
-----------------------------------------

``make path-compare`` reads ``eq_smp[116]``, release 1.2's worst path, in release 1.2's sign-off run (the slack run
of the change's configuration on the build of 9fb368b, which reads +9.0 ps setup and +11.4 ps hold, as its release
run did) and in each grade's run of release 1.3. At sign-off each session's slack equals the one the run recorded.
At the two layout stages (``COMPARE_STAGE=placed`` and ``clocked``) both layouts' databases of that stage are timed
with the runs' libraries and constraints on wires estimated from the placement, so the slacks there are estimates.
Times in ps, setup in func at SS, against release 1.3 at 106.25 GBd:

.. code-block:: text

   stage                                  placed              clocked             sign-off
                                        1.2      1.3       1.2      1.3       1.2      1.3
   launch clock at the budget's reference 3.00     3.68    612.08   530.70    537.75   450.44
   port driver and wire                   0.07     0.09      0.07     0.10      2.24     3.12
   port buffer (HB1xp67 R / BUFx2 L)     30.65    20.33     33.33    22.76     33.09    22.49
   first hold cell (HB3xp67 R / HB4xp67 L)   -        -     81.42    75.36     81.25    74.92
   second hold cell (HB3xp67 R / HB2xp67 L)  -        -     89.70    44.48     88.66    44.11
   capture clock latency                  0.00     0.00    530.97   458.91    473.98   396.32
   setup time                            36.28    33.33     23.03    19.62     23.03    19.63
   slack                                231.14   243.72     -7.60    67.04      9.01    82.72

At 113.4375 GBd the same path has +23.1 ps at sign-off, +7.4 ps after the clock stage and +184.1 ps at placement;
only the capture edge differs, 59.64 ps earlier. The stage that the plan budgeted works as planned: the BUFx2 LVT
port buffer saves 10.6 ps, the held LVT hold stage 50.9 ps (119.0 ps against 169.9 ps), and the shorter clock
tree 9.7 ps net, since the budget's reference register moved 87.3 ps earlier and the sample register 77.7 ps. Release
1.3's worst path at both grades is ``eq_smp[274]``, whose stage chose HB4xp67 and HB3xp67 (137.1 ps):

.. code-block:: text

   path-compare: eq_smp[274] to u_distribution.sample_q[274]$_DFF_P_/D, setup in func at SS, times in ps
   stage                                         base       run    slack
   launch clock at the budget's reference      537.75    450.44   +87.31
   port driver and wire                          2.35      3.50    -1.15
   cell 1, with the wire into it                33.11     22.69   +10.42   HB1xp67_ASAP7_75t_R / BUFx2_ASAP7_75t_L
   cell 2, with the wire into it                78.84     75.83    +3.00   HB3xp67_ASAP7_75t_R / HB4xp67_ASAP7_75t_L
   cell 3, with the wire into it                87.29     61.22   +26.07   HB3xp67_ASAP7_75t_R / HB3xp67_ASAP7_75t_L
   capture edge                                941.18    881.54   -59.64
   capture clock latency                       475.80    399.40   -76.41
   setup time                                  21.31     20.27    +1.04
   slack                                        16.21      6.92    -9.28

At placement the clock is ideal, so the comparison there covers the data path alone. After the clock stage it gives
the insertion delay at the sample register and at the budget's reference register; the spread and skew over all
1,401 sample registers were read at sign-off only (the boundary figures below and the table above). The outputs are
in ``build/path_compare/`` of the release clone; the commands were
``make path-compare COMPARE_BASE=<1.2 run> COMPARE_GRADE=106gbd COMPARE_FROM='eq_smp[116]'`` (with
``COMPARE_STAGE=placed`` or ``clocked`` and ``COMPARE_BASE_BUILD=<1.2 build>/sdm_cluster`` for the stages), the same
at ``113gbd``, and ``COMPARE_GRADE=113gbd`` alone for the later run's worst path.

DRC windows
-----------

The sign-off DRC runs the deck on a sample of windows a run, drawn by the seed and weighted to windows with more
wires: 36 of the tile's 95 windows of 9.5 x 8.8 um, and 180 of the top's 900 windows of 10 um. Both grades'
configurations of a level draw the same windows with the default seed. Further seeds ran on a build of the released
commit in another checkout, whose ``6_final.def`` of both levels equal the release build's byte for byte, as
``signoff run signoff/LEVEL.toml --only drc --seed N -j 3`` (the top's seeds 4 to 8 at ``-j 4``), and every one
passed: the tile's in 7 to 10 minutes, the top's in 31 to 61 minutes beside other runs. ``make drc-windows`` counts the windows that the runs checked:

.. code-block:: text

   tile: the release run (default seed) and seeds 2 to 7
   die 180.144 x 44.010 um: 19 x 5 = 95 windows of 9.481 x 8.802 um, 95 checked at least once

   top: the release run (default seed) and seeds 2 to 9
   die 200.000 x 450.000 um: 20 x 45 = 900 windows of 10.000 x 10.000 um, 514 checked at least once
   changed nets: wire in 291 windows, 223 checked

Every window of the tile has been checked. At the top, the nets of release 1.3's new sample input stage and scan
enable tree (6,078 nets: every ``eq_smp`` port net and every net that joins a ``pad1_eq_smp_*``, ``pad2_eq_smp_*``
or ``scan_enable_tree_*`` cell, listed from the routed DEF for this count and given as ``DRC_CHANGED``) lie in 291
windows, of which 223 were checked; 47 of the other 68 lie in the die's west 60 um. The clock tree is built anew and the VDD_AON, VDD_SW and VSS straps on M8
and M9 cross the whole die, so those changes are not confined to windows that a list could name; 386 of the
top's 900 windows were checked by no run (R5-3).


Hand-off
--------

``make handoff`` collected 22 files with their manifest in 52 s, one set for both grades: the tile's LEF, Liberty
(slow, typical, fast), GDS and netlist; the cluster's GDS with the tiles merged, LEF, Liberty and SPEF at the three
corners and netlist; the UPF; and the cluster's SDC for each mode (func, shift, lowpower) at each grade. The read-back times the cluster's netlist and its LEF and Liberty under the same harness constraints at each
grade and corner: the synchronous data groups (samples, decisions, LLRs) agree within 0.7 ps and every group
within 1.2 ps. The APB and asynchronous groups read -3.8 to -4.7 ns of setup on both sides alike, on one path:
the harness bounds ``apb_rst_n`` by one ``clk`` period to every end (``set_max_delay -from apb_rst_n``), where the
constraints bound it only to the registers' asynchronous pins, and the register file's reset reaches
``apb_prdata[26]`` through the read logic, which the harness then holds to the read data's output budget as well
(``readback_106gbd_slow_netlist.setup.rpt``). The boundary figures below read +745.0 ps on the APB ports and
+497.7 ps on ``apb_rst_n`` at SS and 113.4375 GBd. The cluster's Liberty carries that arc from ``apb_rst_n`` to
``apb_prdata``, so a chip flow that bounds ``apb_rst_n`` to every end would see the same miss.

What sign-off left out
----------------------

The notes of the four runs, each written by the sign-off command:

- ``rtl`` of the tile rests 108 of its 10,269 compare points on 20,000 random cycles (among them the tracker's group counters),
  not a full proof. ``equiv`` and ``rtl`` compare with ``scan_en`` and ``scan_mode`` at 0 and leave out the scan
  outputs; the scan flush of all 37 top chains and 4 tile chains stands in for shift.
- ``crossings`` lists ``other/apb_rst_n``, ``static/rst_n``, ``static/scan_in``, ``other/pm_pwr_good`` and
  ``other/u_power_seq.isolation_open_q`` with reasons, and does not verify them; Gray coding, pulse widths and the
  data's stability are left to the bench.
- The top's ``slack`` times the tile by its Liberty views; ``make flat-timing`` above times it flat.
- ``power`` counts activity from a run without cell delays, so glitch power is left out; each tile counts at the
  power of its own run at that grade.
- ``ir`` is static, with ideal supplies at the 40 VDD_AON and 160 VDD_SW and VSS bump points, and the tile's at its
  144 M6 pin shapes a net.
- ``drc`` runs on a sample of windows (below). 17,190 markers in the tile and 139,915 at the top lie in rules that
  stock blocks also break, and are not judged.
- ``lvs``: ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was
  extracted; the top traces the tile to its pins and not inside it.
- ``corners``: one set of RC rules serves the slow and the fast corner. ``electrical``: neither Liberty nor the SDC
  limits fanout. ``routing``: nets with a non-default rule were held to the LEF's spacing.
- ``mutants`` keeps the three survivors of release 1.2 (survivor 7 in the tile, 5 and 97 at the top), proved
  unobservable in the test plan; 12 mutants of the top were set aside by the command's rule.

How the run went
----------------

Times on the machine's 15 cores: build of both levels 197 s; tile sign-off at both grades side by side, 6 jobs each,
about 22 minutes; the top at both grades side by side at 6 jobs each, beside the layout checks at 3 threads, then
the grade checks: ``make signoff`` 4,316 s (1 h 12 min) in all, and ``make handoff`` 52 s. DRC seeds at 3 jobs and low
priority ran beside it from another checkout (the top's seed 2, the tile's seeds 2 and 3, then the top's seed 3).

CI (``bash .ci/run``) passed from a fresh clone of 2921373 with an empty ``HOME``, on a machine idle but for one
DRC seed that was stopped (SIGSTOP) for the whole run: 12 passed, 0 failed, in 10 min 28 s at its pinned thread
counts (R5-1). Its longest step is the function check of ``sdm_cluster_113gbd`` (bench, coverage and mutants at 6
jobs).

Boundary figures at 106.25 GBd
------------------------------

``make boundary-figures-106gbd`` in the release run wrote the tables below (``build/boundary/106gbd/boundary.rst``),
copied here unchanged.

.. list-table:: Port budgets outside the block at 106gbd (``clk`` 941.18 ps), in ps (max / min, by clock)
   :header-rows: 1

   * - port group
     - mode
     - inputs
     - outputs
     - asynchronous bound
   * - samples
     - func
     - 612 / 0 (``clk``)
     - none
     - 
   * - decisions
     - func
     - none
     - 612 / 0 (``clk``)
     - 
   * - LLRs
     - func
     - none
     - 420 / 0 (``clk``)
     - 
   * - APB
     - func
     - 4000 / 0 (``apb_clk``)
     - 4000 / 0 (``apb_clk``)
     - 
   * - APB
     - lowpower
     - 4000 / 0 (``apb_clk``)
     - 4000 / 0 (``apb_clk``)
     - 
   * - power handshake
     - func
     - 4000 / 0 (``apb_clk``)
     - 4000 / 0 (``apb_clk``)
     - 941.18
   * - power handshake
     - lowpower
     - 4000 / 0 (``apb_clk``)
     - 4000 / 0 (``apb_clk``)
     - 941.18
   * - resets
     - func
     - none
     - none
     - 941.18
   * - resets
     - lowpower
     - none
     - none
     - 941.18
   * - scan
     - shift
     - 4000 / 0 (``apb_clk``), 4000 / 0 (``clk``)
     - 4000 / 0 (``apb_clk``), 4000 / 0 (``clk``)
     - 

Source: ``constraints.sdc`` of the SS sessions in ``build/boundary/106gbd/timing/MODE/CORNER``, sessions on the database and parasitics of the run ``build/signoff/sdm_cluster/report.json`` of 2026-12-21 14:11 (sha256 ``ebc1e44a5fa9``), with ``constraints/sdm_cluster.sdc`` at ``SDM_GRADE=106gbd`` and the tile views that the run read.

The budgets count from the clock arrival at one register near the mean of each clock: ``apb_clk`` at ``u_status_capture_7.word[7]$_DFFE_PP_/CLK`` (func, lowpower, shift); ``clk`` at ``u_return.fec_llr[218]$_DFF_P_/CLK`` (func, lowpower, shift).

Ports held by case analysis have no budget: ``scan_en`` at 0 in func, lowpower; ``scan_mode`` at 0 in func, lowpower; ``scan_mode`` at 1 in shift.

.. list-table:: Worst slack at the ports at 106gbd (``clk`` 941.18 ps), in ps, with the port of each
   :header-rows: 1

   * - port group
     - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - samples
     - func
     - +66.6 (``eq_smp[274]``)
     - +29.8 (``eq_smp[874]``)
     - +183.3 (``eq_smp[274]``)
     - +10.0 (``eq_smp[1344]``)
   * - decisions
     - func
     - +140.7 (``eq_dec[240]``)
     - +95.6 (``eq_dec[393]``)
     - +226.8 (``eq_dec[246]``)
     - +43.5 (``eq_dec[49]``)
   * - LLRs
     - func
     - +319.6 (``fec_llr[98]``)
     - +106.3 (``fec_llr[1029]``)
     - +410.5 (``fec_llr[1399]``)
     - +43.7 (``fec_llr[1029]``)
   * - APB
     - func
     - +745.0 (``apb_paddr[4]``)
     - +231.2 (``apb_pwdata[9]``)
     - +1356.9 (``apb_paddr[4]``)
     - +108.8 (``apb_pwdata[2]``)
   * - APB
     - lowpower
     - +745.0 (``apb_paddr[4]``)
     - +231.2 (``apb_pwdata[9]``)
     - +1356.9 (``apb_paddr[4]``)
     - +108.8 (``apb_pwdata[2]``)
   * - power handshake
     - func
     - +291.4 (``pm_pwr_good``)
     - +254.2 (``pm_pdn_req``)
     - +620.1 (``pm_pwr_good``)
     - +120.2 (``pm_pdn_req``)
   * - power handshake
     - lowpower
     - +291.4 (``pm_pwr_good``)
     - +254.2 (``pm_pdn_req``)
     - +620.1 (``pm_pwr_good``)
     - +120.2 (``pm_pdn_req``)
   * - resets
     - func
     - +557.3 (``apb_rst_n``)
     - not timed
     - +728.8 (``apb_rst_n``)
     - not timed
   * - resets
     - lowpower
     - +557.3 (``apb_rst_n``)
     - not timed
     - +728.8 (``apb_rst_n``)
     - not timed
   * - scan
     - shift
     - +4946.0 (``scan_en``)
     - +71.0 (``scan_in[24]``)
     - +5332.1 (``scan_en``)
     - +24.3 (``scan_in[28]``)

Source: ``slack.tsv`` in ``build/boundary/106gbd/timing/MODE/CORNER``, sessions on the database and parasitics of the run ``build/signoff/sdm_cluster/report.json`` of 2026-12-21 14:11 (sha256 ``ebc1e44a5fa9``), with ``constraints/sdm_cluster.sdc`` at ``SDM_GRADE=106gbd`` and the tile views that the run read. Each session's worst slack equals the run's own figure for its mode and corner.

.. list-table:: Clock insertion delay at the port registers at 106gbd (``clk`` 941.18 ps), in ps: mean (least to most), and skew
   :header-rows: 1

   * - port group
     - mode
     - clock
     - registers
     - SS
     - skew SS
     - FF
     - skew FF
   * - samples
     - func
     - ``clk``
     - 1401
     - 424.0 (408.1 to 438.6)
     - 30.5
     - 228.5 (222.5 to 235.3)
     - 12.8
   * - decisions
     - func
     - ``clk``
     - 400
     - 424.0 (408.5 to 438.6)
     - 30.1
     - 228.6 (222.9 to 235.3)
     - 12.4
   * - LLRs
     - func
     - ``clk``
     - 1601
     - 419.0 (408.1 to 425.7)
     - 17.6
     - 227.0 (218.6 to 236.2)
     - 17.6
   * - APB
     - func
     - ``apb_clk``
     - 312
     - 274.7 (267.3 to 279.4)
     - 12.1
     - 154.9 (151.7 to 158.6)
     - 6.9
   * - power handshake
     - func
     - ``apb_clk``
     - 2
     - 277.5 (277.4 to 277.5)
     - 0.1
     - 156.4 (156.3 to 156.4)
     - 0.1
   * - scan
     - shift
     - ``apb_clk``
     - 358
     - 275.0 (267.3 to 279.3)
     - 12.1
     - 155.1 (151.7 to 158.6)
     - 6.9
   * - scan
     - shift
     - ``clk``
     - 3461
     - 421.6 (407.8 to 438.6)
     - 30.8
     - 227.8 (218.6 to 236.2)
     - 17.6

Source: ``registers.tsv`` in ``build/boundary/106gbd/timing/MODE/CORNER``, sessions on the database and parasitics of the run ``build/signoff/sdm_cluster/report.json`` of 2026-12-21 14:11 (sha256 ``ebc1e44a5fa9``), with ``constraints/sdm_cluster.sdc`` at ``SDM_GRADE=106gbd`` and the tile views that the run read. Each register counts midway between its early and late arrival; the tiles' own registers are not counted.

.. list-table:: Power at the typical corner at 106gbd (``clk`` 941.18 ps)
   :header-rows: 1

   * - case
     - corner
     - mW
     - source
   * - workload (test=workload), mode func, whole cluster
     - TT
     - 160.35
     - top 14.57 mW and 8 tiles of 18.22 mW, from each level's run
   * - low-power state, ``clk`` and ``apb_clk`` running
     - TT
     - 6.15
     - always-on logic with no input toggling and the tiles off, on the top's run
   * - low-power state, both clocks stopped
     - TT
     - 0.0068
     - leakage of the always-on logic, from the same session

Source: the power checks of ``build/signoff/sdm_cluster/report.json`` of 2026-12-21 14:11 (sha256 ``ebc1e44a5fa9``) and ``build/signoff/sdm_tile/report.json`` of 2026-12-21 13:24 (sha256 ``839e3fd29a98``), and ``build/boundary/106gbd/power``.

Boundary figures at 113.4375 GBd
--------------------------------

``make boundary-figures-113gbd`` in the release run wrote the tables below (``build/boundary/113gbd/boundary.rst``),
copied here unchanged.

.. list-table:: Port budgets outside the block at 113gbd (``clk`` 881.54 ps), in ps (max / min, by clock)
   :header-rows: 1

   * - port group
     - mode
     - inputs
     - outputs
     - asynchronous bound
   * - samples
     - func
     - 612 / 0 (``clk``)
     - none
     - 
   * - decisions
     - func
     - none
     - 612 / 0 (``clk``)
     - 
   * - LLRs
     - func
     - none
     - 420 / 0 (``clk``)
     - 
   * - APB
     - func
     - 4000 / 0 (``apb_clk``)
     - 4000 / 0 (``apb_clk``)
     - 
   * - APB
     - lowpower
     - 4000 / 0 (``apb_clk``)
     - 4000 / 0 (``apb_clk``)
     - 
   * - power handshake
     - func
     - 4000 / 0 (``apb_clk``)
     - 4000 / 0 (``apb_clk``)
     - 881.54
   * - power handshake
     - lowpower
     - 4000 / 0 (``apb_clk``)
     - 4000 / 0 (``apb_clk``)
     - 881.54
   * - resets
     - func
     - none
     - none
     - 881.54
   * - resets
     - lowpower
     - none
     - none
     - 881.54
   * - scan
     - shift
     - 4000 / 0 (``apb_clk``), 4000 / 0 (``clk``)
     - 4000 / 0 (``apb_clk``), 4000 / 0 (``clk``)
     - 

Source: ``constraints.sdc`` of the SS sessions in ``build/boundary/113gbd/timing/MODE/CORNER``, sessions on the database and parasitics of the run ``build/signoff/sdm_cluster_113gbd/report.json`` of 2026-12-21 14:11 (sha256 ``91ffd17ae4df``), with ``constraints/sdm_cluster.sdc`` at ``SDM_GRADE=113gbd`` and the tile views that the run read.

The budgets count from the clock arrival at one register near the mean of each clock: ``apb_clk`` at ``u_status_capture_7.word[7]$_DFFE_PP_/CLK`` (func, lowpower, shift); ``clk`` at ``u_return.fec_llr[218]$_DFF_P_/CLK`` (func, lowpower, shift).

Ports held by case analysis have no budget: ``scan_en`` at 0 in func, lowpower; ``scan_mode`` at 0 in func, lowpower; ``scan_mode`` at 1 in shift.

.. list-table:: Worst slack at the ports at 113gbd (``clk`` 881.54 ps), in ps, with the port of each
   :header-rows: 1

   * - port group
     - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - samples
     - func
     - +6.9 (``eq_smp[274]``)
     - +29.8 (``eq_smp[874]``)
     - +123.6 (``eq_smp[274]``)
     - +10.0 (``eq_smp[1344]``)
   * - decisions
     - func
     - +81.0 (``eq_dec[240]``)
     - +95.6 (``eq_dec[393]``)
     - +167.2 (``eq_dec[246]``)
     - +43.5 (``eq_dec[49]``)
   * - LLRs
     - func
     - +259.9 (``fec_llr[98]``)
     - +106.3 (``fec_llr[1029]``)
     - +350.8 (``fec_llr[1399]``)
     - +43.7 (``fec_llr[1029]``)
   * - APB
     - func
     - +745.0 (``apb_paddr[4]``)
     - +231.2 (``apb_pwdata[9]``)
     - +1356.9 (``apb_paddr[4]``)
     - +108.8 (``apb_pwdata[2]``)
   * - APB
     - lowpower
     - +745.0 (``apb_paddr[4]``)
     - +231.2 (``apb_pwdata[9]``)
     - +1356.9 (``apb_paddr[4]``)
     - +108.8 (``apb_pwdata[2]``)
   * - power handshake
     - func
     - +231.8 (``pm_pwr_good``)
     - +254.2 (``pm_pdn_req``)
     - +560.5 (``pm_pwr_good``)
     - +120.2 (``pm_pdn_req``)
   * - power handshake
     - lowpower
     - +231.8 (``pm_pwr_good``)
     - +254.2 (``pm_pdn_req``)
     - +560.5 (``pm_pwr_good``)
     - +120.2 (``pm_pdn_req``)
   * - resets
     - func
     - +497.7 (``apb_rst_n``)
     - not timed
     - +669.2 (``apb_rst_n``)
     - not timed
   * - resets
     - lowpower
     - +497.7 (``apb_rst_n``)
     - not timed
     - +669.2 (``apb_rst_n``)
     - not timed
   * - scan
     - shift
     - +4946.0 (``scan_en``)
     - +71.0 (``scan_in[24]``)
     - +5332.1 (``scan_en``)
     - +24.3 (``scan_in[28]``)

Source: ``slack.tsv`` in ``build/boundary/113gbd/timing/MODE/CORNER``, sessions on the database and parasitics of the run ``build/signoff/sdm_cluster_113gbd/report.json`` of 2026-12-21 14:11 (sha256 ``91ffd17ae4df``), with ``constraints/sdm_cluster.sdc`` at ``SDM_GRADE=113gbd`` and the tile views that the run read. Each session's worst slack equals the run's own figure for its mode and corner.

.. list-table:: Clock insertion delay at the port registers at 113gbd (``clk`` 881.54 ps), in ps: mean (least to most), and skew
   :header-rows: 1

   * - port group
     - mode
     - clock
     - registers
     - SS
     - skew SS
     - FF
     - skew FF
   * - samples
     - func
     - ``clk``
     - 1401
     - 424.0 (408.1 to 438.6)
     - 30.5
     - 228.5 (222.5 to 235.3)
     - 12.8
   * - decisions
     - func
     - ``clk``
     - 400
     - 424.0 (408.5 to 438.6)
     - 30.1
     - 228.6 (222.9 to 235.3)
     - 12.4
   * - LLRs
     - func
     - ``clk``
     - 1601
     - 419.0 (408.1 to 425.7)
     - 17.6
     - 227.0 (218.6 to 236.2)
     - 17.6
   * - APB
     - func
     - ``apb_clk``
     - 312
     - 274.7 (267.3 to 279.4)
     - 12.1
     - 154.9 (151.7 to 158.6)
     - 6.9
   * - power handshake
     - func
     - ``apb_clk``
     - 2
     - 277.5 (277.4 to 277.5)
     - 0.1
     - 156.4 (156.3 to 156.4)
     - 0.1
   * - scan
     - shift
     - ``apb_clk``
     - 358
     - 275.0 (267.3 to 279.3)
     - 12.1
     - 155.1 (151.7 to 158.6)
     - 6.9
   * - scan
     - shift
     - ``clk``
     - 3461
     - 421.6 (407.8 to 438.6)
     - 30.8
     - 227.8 (218.6 to 236.2)
     - 17.6

Source: ``registers.tsv`` in ``build/boundary/113gbd/timing/MODE/CORNER``, sessions on the database and parasitics of the run ``build/signoff/sdm_cluster_113gbd/report.json`` of 2026-12-21 14:11 (sha256 ``91ffd17ae4df``), with ``constraints/sdm_cluster.sdc`` at ``SDM_GRADE=113gbd`` and the tile views that the run read. Each register counts midway between its early and late arrival; the tiles' own registers are not counted.

.. list-table:: Power at the typical corner at 113gbd (``clk`` 881.54 ps)
   :header-rows: 1

   * - case
     - corner
     - mW
     - source
   * - workload (test=workload), mode func, whole cluster
     - TT
     - 170.99
     - top 15.46 mW and 8 tiles of 19.44 mW, from each level's run
   * - low-power state, ``clk`` and ``apb_clk`` running
     - TT
     - 6.56
     - always-on logic with no input toggling and the tiles off, on the top's run
   * - low-power state, both clocks stopped
     - TT
     - 0.0068
     - leakage of the always-on logic, from the same session

Source: the power checks of ``build/signoff/sdm_cluster_113gbd/report.json`` of 2026-12-21 14:11 (sha256 ``91ffd17ae4df``) and ``build/signoff/sdm_tile_113gbd/report.json`` of 2026-12-21 13:25 (sha256 ``4f997d6fc4c1``), and ``build/boundary/113gbd/power``.
