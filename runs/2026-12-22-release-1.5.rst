Release 1.5 run
===============

Release 1.5 brings the test evidence of release 1.4's design up to a hand-off. The testbench, locked since release
1.2 while the layouts were pushed for speed and power, is freed and grows by eight parts of existing runs, R5-4 is
closed, and the survivors of three draws of the mutants check at each level are caught by a part or shown
unobservable in the specification, but for one. The work began as release 1.4.1, with release 1.4's design. One of
its new parts, ``status_release``, failed on release 1.4's RTL (T-6 in ``doc/design_review.rst``), so the top's RTL
changed, its layout was rebuilt and closed at both grades, and the release became 1.5. The tile's RTL and layout
are release 1.4's.

The release run was made at the released commit, 68ced9d, from a fresh clone with an empty ``build/`` (a link to an
empty folder), on the machine's 15 cores with nothing else running (the DRC seeds below were stopped for it):

.. code-block:: text

   make
   make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release
   make handoff
   make handoff-compare
   make handoff-compare HANDOFF_BASE=runs/handoff-1.4.tsv

The figures that it checks were recorded before it by a whole ``--record`` sign-off of the four configurations on
the same layouts (commit bb64c15, ``runs/signoff.csv``), in which all four gave SIGNOFF PASS and every own check
of ``make signoff`` passed.

What passed
-----------

``make`` built both levels in 371 s. ``make signoff`` gave SIGNOFF PASS with the release bars for the four configurations, with every recorded figure
within 2% (the tile's 17 items and the top's 18) and the levels check of the top:

.. code-block:: text

   SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_tile_113gbd: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sdm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sdm_cluster_113gbd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` ended with status 0 after 6,040 s. Every own check passed, and each damaged copy that a check
must fail failed: the floorplan and scan targets, scan flush (4 tile and 37 top chains), spare cells and their 15
and 16 mutants, known outputs after reset, the four simulation mutants, the changeover fault on RTL and netlist, the
bound names, ``lowpower-reset``, power-down on the top netlist and on the whole laid-out cluster with its four damaged
copies, the UPF (18 items, 10 damaged copies), exceptions, scan input paths, and at each grade summed IR, flat timing
(func and shift at SS and FF: setup +75.7 / +16.1 ps, hold +9.3 ps), the 22 measured targets and the boundary
figures.

The fault that the bench found
------------------------------

``status_release`` pulses ``apb_rst_n`` alone while tile 0 runs, timed so that a changeover of the tile falls
between edges 4 and 5 after the release, and reads the tile's status back to back. Release 1.4 reset the APB-side
status captures with ``apb_rst_n``, so a capture's toggle synchronizer restarted at 0 while the tile ran on. With
the tile's toggle at 1 the capture took the old word at edge 3, the synchronizer showed the 1 at edge 5, and the
capture took the word again without synchronization. A changeover just before edge 5 then showed in the first
``apb_clk`` cycle after it, which the specification rules out (sign-off's ``drift`` run on release 1.4's RTL):

.. code-block:: text

   ERROR 4668.700 ns cycle 5293: apb_rst_n before tile 0 changes to version 1, pass 1: TILE_VER[0] read the new
   0x80000001 at edge 6, in the first apb_clk cycle after the changeover
   ERROR 5738.700 ns cycle 6506: apb_rst_n before tile 0 changes to version 1, pass 2: TILE_STS[0] read the new
   0x70503011 at edge 6, in the first apb_clk cycle after the changeover

The part stayed in and was listed in ``tb/pending`` with the bench, gate-level and mutants checks that it stopped
(commit 334aeb0). The fix gives the eight captures the power state's reset, so they survive ``apb_rst_n`` alone as
the power state and the settings in use do (c99eafe), and the specification and interface say so. A review of the
fix found no fault in it and gave T-7 to T-11: ``status_release`` now also watches a tile of lane 1 and reads every
tile's status at edge 3 after ``apb_rst_n`` alone, and each of these fails on a copy of the RTL in which one capture,
or every one, is still cleared by ``apb_rst_n``. T-7 stays open: a tile reset that falls just after a changeover's
toggle has passed the synchronizer can be captured before ``status_enable`` falls, so a read in those cycles can
return the initial status or mixed bits. The case is older than release 1.5, and the specification, the interface
and the crossing's written reason now state it.

What the bench gained
---------------------

Every run, part, check and assertion of release 1.4's bench stays. The twelve runs stay twelve, the most that
sign-off allows, so each new check is a part of an existing run, driven and read at the ports, and also runs alone.

.. list-table::
   :header-rows: 1

   * - part, run
     - what it checks
     - what it catches
   * - edge checks, ``rst_apb``
     - transfers whose access phases end at edges 1 to 4 after ``apb_rst_n``, an unmapped read at edges 2 and 3
     - R5-4; a copy of the RTL whose register file leaves reset one edge late
   * - ``power_reset``, ``rst_apb``
     - ``PWR_STATUS`` at every edge from 3 to 10 after both resets, and the reload with ``clk`` run edge by edge
     - the power state's synchronizer with ``scan_mode`` inverted at its bypass (top, default draw)
   * - ``table``, ``unequal``
     - LLRs that turn on level 3, bin 6 of the reset row and level 2, bin 12 of a rewritten row
     - bit 3 of that live entry stuck at 0 (top, default draw)
   * - ``status_release``, ``drift``
     - status reads across ``apb_rst_n`` alone at changeovers of tiles 0 and 5, and at edge 3 on every tile
     - the status capture fault of release 1.4 (T-6), and the copies of T-8 and T-9
   * - ``update_phase``, ``gaps``
     - an update that enters 18 cycles past a whole number of divisions
     - the divider started outside the gain step (tile, seed 3)
   * - ``version_count``, ``regs``
     - eight changeovers of tile 0 without a reset, version 8 read as 8
     - bit 3 of the version's increment stuck at 0 (tile, seed 2)
   * - ``divider_wrap``, ``saturation``
     - an update that enters on a whole turn of the divider's step count
     - the divider's busy flag held after its last step (top, seed 3) and set at reset (tile, seed 2)
   * - ``drain``, ``power``
     - a power-down in mid-traffic at three phases, with every group that leaves its decisions leaving its LLRs
     - bit 0 of the drain count stuck at 0 (top, seed 2)

Each part's seconds alone in Verilator, as sign-off builds the bench at 113.4375 GBd, measured beside other runs:
``power_reset`` 0.05 s, ``table`` 0.22 s, ``status_release`` 0.60 s, ``update_phase`` 0.26 s, ``version_count``
0.44 to 0.60 s, ``divider_wrap`` 0.32 to 0.39 s and ``drain`` 0.16 to 0.20 s; the edge checks add about 0.05 s to
``rst_apb``. Sign-off's ``rtl_simulation_s`` of the release run, all twelve runs together, is 7.64 s and 7.93 s for the tile at 106.25 and 113.4375 GBd and 7.51 s and 7.57 s for the top, under the
40 s of each configuration.

Mutants
-------

The default draw runs in every sign-off. The two further draws ran at ``--seed 2`` and ``--seed 3`` at 113.4375 GBd
on each level, first on release 1.5's RTL with release 1.4's bench and the parts of T-6, and again at 709bcd5,
whose RTL and testbench are the release's. The figures are caught of 30 over all modules and of 20 in control logic;
equivalent and set-aside mutants are redrawn by the check.

.. list-table::
   :header-rows: 1

   * - level, draw
     - first run
     - at the release's bench
     - survivors at the release's bench, and their outcome
   * - tile, default
     - 26, 18 (release 1.4's report)
     - 26, 18
     - the count adder's bit 10, level 1 bin 2's bit 5, level 2 bin 12's output bit, ``input_valid_q`` and
       ``toggle_q`` without their resets: unobservable; the shadow gate's inverted clock: a timing fault
   * - tile, seed 2
     - 26, 20
     - 28, 20
     - the write select of level 2, bin 14 and ``take_q`` without its reset: unobservable
   * - tile, seed 3
     - 28, 20
     - 29, 20
     - bit 0 of a candidate level in one comparison: equivalent, by hand
   * - top, default
     - 26, 20 (release 1.4's report)
     - 28, 20
     - bits of level 2, bins 0 and 1 of tile 5's live table: unobservable
   * - top, seed 2
     - 28, 20
     - 29, 20
     - the window accumulators' gate with its clock inverted: a timing fault
   * - top, seed 3
     - 27, 19
     - 27, 20
     - the datapath gate's reset term and bit 3 of the row value: unobservable with ``scan_en`` at 0;
       ``!load_acknowledge`` inverted in the settings load: open

Every outcome is argued in the specification's list of mutants (``doc/plan.rst``, "Mutants"). The settings load
mutant is the one survivor that is neither caught nor shown unobservable. It loads the applied settings one ``clk``
cycle late, which shows in the one group that samples its lane's setting in that cycle, and the Settings section
lets that group use the old or the new value. A part could catch it only if the specification fixed the edge at
which a load takes effect. The divider's busy flag set at reset (tile, seed 2) had first been read as unobservable,
and the draw at the release's bench shows it caught by ``divider_wrap``. That reading is withdrawn, and the path
from the reset value to the wrong decisions was not traced.

Coverage at the release's bench: the top 99.1% of lines and 98.7% of branches (release 1.4: 99.1% and
98.7%), the tile 99.4% and 98.5%.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, 106.25 / 113.4375 GBd
     - release 1.5, 106.25 / 113.4375 GBd
   * - top setup at SS, hold at FF
     - +87.3 / +27.7 ps, +7.4 ps
     - +75.6 / +16.0 ps (``eq_smp[1389]``), +9.1 ps
   * - flat timing, func: setup SS, hold FF
     - +79.4 / +19.7 ps, +7.5 ps
     - +75.7 / +16.1 ps, +9.3 ps
   * - power with the tiles, workload at TT
     - 147.15 / 156.93 mW
     - 146.99 / 156.76 mW
   * - top's own power at full load (targets 14.57 / 15.46 mW)
     - 14.49 / 15.39 mW
     - 14.33 / 15.22 mW
   * - low-power state, simulated (target 0.5 mW)
     - 0.331 / 0.348 mW
     - 0.324 / 0.340 mW
   * - top drop, VDD_AON (own share 2.0%)
     - 1.851 / 1.968%
     - 1.789 / 1.902%
   * - summed at 1.25 x: VDD_SW, VSS, VDD_AON (limit 3%)
     - 1.272 / 1.358%, 1.826 / 1.948%, 2.313 / 2.460%
     - 1.272 / 1.358%, 1.813 / 1.930%, 2.237 / 2.377%
   * - top ``clk`` at SS: insertion delay, port-register skew
     - 422.1, 13.7 ps
     - 409.1, 8.0 ps
   * - synthesized cells of the top, cell area
     - 12,733, 3,062.4 um2
     - 12,751, 3,030.6 um2
   * - placed cells: top's own, all levels
     - 24,280, 317,016
     - 23,637, 316,373
   * - delay cells of the top's final stage
     - 702
     - 227
   * - tile: every figure
     - as recorded
     - the same (the tile's views equal release 1.4's)
   * - ``rtl_simulation_s``, tile / top at 113.4375 GBd
     - 6.3 / 6.1 s (release 1.4's bench, beside other runs)
     - 7.9 / 7.6 s (release run)
   * - CI, fresh clone, empty ``HOME``, idle machine
     - 12 passed, 8 min 15 s
     - 12 passed, 12 min 30 s

The status captures' flops moved from one reset tree to another, which was enough to change the top's
placement: its worst setup path at 113.4375 GBd is another sample bit, 11.7 ps closer, and the final stage needed
227 hold delay cells instead of 702, which leaves hold 1.7 ps better and the top's own power 0.16 mW lower. CI took
longer because every run of the mutants check now carries the new parts.

DRC windows
-----------

Sign-off's DRC draws a fifth of a die's 10 um windows a seed, at least 36, weighted to windows with more wire. The
machine that ran release 1.4's seeds was replaced, and the window layouts that its runs left went with it, so the
count starts again on release 1.5's layouts. The windows of every passing run are now kept in
``runs/drc-windows-sdm_tile.tsv`` and ``runs/drc-windows-sdm_cluster.tsv`` by the content digest of the layout's GDS
(``make drc-windows`` with ``DRC_RECORD``), so that the count survives a new machine and a rebuild of the same
layout. Seeds ran at low priority beside other work, each in its own folder (``make drc-seed-LEVEL-N``), and were
stopped while CI was timed and while the release run ran.

.. list-table::
   :header-rows: 1

   * - level
     - passing runs
     - windows checked
     - ``DRC_MUST_COVER=1``
   * - tile
     - the default seed (record and release runs), seeds 2 to 7
     - 95 of 95
     - passes
   * - top
     - the default seed (record and release runs)
     - 180 of 900
     - fails, 720 not checked

A tile seed took about 34 minutes at two threads beside other runs, so the tile's six seeds cost about 7
thread-hours. The top's seeds 2 to 4 started at 00:31 at two threads each and were
stopped at 01:47, before CI was timed, with 85 to 87 of their 180 windows each run; they count for nothing until
they finish. Release 1.3's nine top seeds reached 514 windows, and each late seed added about 6.6% of those left, so
about 90 further top seeds, some 180 thread-hours, remain. The campaign goes on in the next session on the same
layouts, which ``runs/drc-windows-sdm_cluster.tsv`` names by their GDS's content.

The views against release 1.4
-----------------------------

``make handoff`` wrote 22 files with a manifest. ``make handoff-compare`` holds them by content to
``runs/handoff-1.5.tsv``, the digests of the hand-off of the build on which the figures were recorded: every file has the same content, 20 of them the same bytes and the two GDS files the same once their time stamps are set to zero (181 and 318 of them).
Against release 1.4's hand-off, rebuilt from its sources on this machine (``runs/handoff-1.4.tsv``, since the
release 1.4 run's own hand-off folder was on the replaced machine):

.. code-block:: text

   sdm_tile/sdm_tile.lef                        same bytes
   sdm_tile/sdm_tile_slow.lib                   same bytes
   sdm_tile/sdm_tile_typical.lib                same bytes
   sdm_tile/sdm_tile_fast.lib                   same bytes
   sdm_tile/sdm_tile.gds                        same content, bytes differ (181 time stamps set to 0)
   sdm_tile/sdm_tile.v                          same bytes
   sdm_cluster/sdm_cluster.gds                  CONTENT DIFFERS
   sdm_cluster/sdm_cluster.lef                  same bytes
   sdm_cluster/sdm_cluster_slow.lib             CONTENT DIFFERS
   sdm_cluster/sdm_cluster_typical.lib          CONTENT DIFFERS
   sdm_cluster/sdm_cluster_fast.lib             CONTENT DIFFERS
   sdm_cluster/sdm_cluster.v                    CONTENT DIFFERS
   sdm_cluster/sdm_cluster_slow.spef            CONTENT DIFFERS
   sdm_cluster/sdm_cluster_typical.spef         CONTENT DIFFERS
   sdm_cluster/sdm_cluster_fast.spef            CONTENT DIFFERS
   sdm_cluster/sdm_cluster_106gbd_func.sdc      CONTENT DIFFERS
   sdm_cluster/sdm_cluster_106gbd_shift.sdc     CONTENT DIFFERS
   sdm_cluster/sdm_cluster_106gbd_lowpower.sdc  CONTENT DIFFERS
   sdm_cluster/sdm_cluster_113gbd_func.sdc      CONTENT DIFFERS
   sdm_cluster/sdm_cluster_113gbd_shift.sdc     CONTENT DIFFERS
   sdm_cluster/sdm_cluster_113gbd_lowpower.sdc  CONTENT DIFFERS
   upf/sdm_cluster.upf                          same bytes

The tile's views equal release 1.4's, and so do the cluster's LEF (every pin and blockage) and the UPF. The
cluster's GDS, Liberty, netlist, SPEF and SDC are new, as its RTL is; the SDC differ because they are resolved on
the new netlist's names. Each GDS differs from an earlier write of the same layout only in its time stamps, which
the comparison sets to zero.

CI
--

``bash .ci/run`` from a fresh clone of 914a905 with an empty ``HOME``, with the DRC seeds stopped and nothing else
running: 12 passed, 0 failed, in 12 min 30 s, of which the function step (coverage and the mutants check at 113.4375
GBd) took 750 s. 914a905 differs from the released commit only in ``scripts/drc_windows.py``, which CI does not
run. Release 1.4's CI took 8 min 15 s; the new parts lengthen every run that the mutants check repeats.

What was not run
----------------

- The DRC campaign on the top is not complete (above).
- The settings load mutant (top, seed 3) has neither a part nor a proof, and T-7 has no run.
- The path by which ``divider_wrap`` catches the divider's busy flag set at reset was not traced.
- The further draws ran at 113.4375 GBd only, as planned; the 106.25 GBd configurations ran the default draw in the
  release run.
- The low-power state with toggling samples, ``make sample-aim`` and ``make path-compare`` were not run again on
  release 1.5's top; their figures in the README are release 1.4's and are marked so.
- The proofs of the unobservable survivors are arguments from the RTL, each checked by runs on a copy of the RTL
  with the mutation; none is a formal proof.
