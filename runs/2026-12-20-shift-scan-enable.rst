Shift timed with the scan enable free
=====================================

Up to release 1.0 the ``shift`` mode of both levels held ``scan_en`` at 1 by case analysis. No sign-off mode timed
``scan_en`` itself: the 3,327 scan enables of the tile and the 3,835 enables at the top (3,819 scan flops, 8 clock
gates and the 8 tile pins) had no setup or hold check, and neither had the change from shift to capture. The layout
flow's 10 ns bound from ``scan_en`` was read by no sign-off run.

Change
------

- ``shift`` at the top holds only ``scan_mode`` at 1. ``scan_en`` is free, with the tester's budget of the scan
  inputs, 4 ns (40% of the shift period) and a minimum of 0, against ``clk`` and, added, against ``apb_clk``.
- ``shift`` in the tile leaves ``scan_en`` free with the tile's own 45% budget.
- In ``shift`` the reset synchronizers are bypassed and the scan multiplexers are free, so ``rst_n`` and
  ``apb_rst_n`` reach the registers that they reset. The first run of the top failed the crossings check on them:

  ::

    FAIL  crossings    14 of 15 items passed, 220 s
            fail unlisted/shift: 2460 crossings with no [[crossing]] entry: apb_rst_n (asynchronous) to
            u_settings_sync.u_sync_request.second_stage (clk), ... rst_n (asynchronous) to
            u_power_seq.u_sync_up.second_stage (apb_clk) and 1 more.

  The tester changes the resets only with both test clocks stopped, so ``signoff/sdm_cluster.toml`` lists them as
  static in ``shift``, and ``doc/integration.rst`` states the rule.

Both levels were rebuilt from synthesis with the constraints of commit a1052e8. The layout flow reads them as in release 1.0, and
the final DEF of each level is byte for byte the release's.

Results
-------

Sign-off ``--only slack,electrical,sdc,constrained,exceptions`` (tile) and the same with ``crossings,clocks`` (top),
before on the release build with the old constraints, after on the rebuilt levels. Slack in ps.

.. list-table::
   :header-rows: 1

   * - level, shift
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - ``scan_en`` setup SS / FF
     - ``scan_en`` hold SS / FF
     - endpoints with setup
   * - ``sdm_tile`` before
     - +5,033
     - +16.5
     - +5,229
     - +12.2
     - not timed
     - not timed
     - 6,654
   * - ``sdm_tile`` after
     - +5,033
     - +16.5
     - +5,229
     - +12.2
     - +5,130 / +5,269
     - +62.6 / +52.2
     - 9,981
   * - ``sdm_cluster`` before
     - +594.8
     - +33.3
     - +1,285
     - +8.4
     - not timed
     - not timed
     - 9,441
   * - ``sdm_cluster`` after
     - +594.8
     - +33.3
     - +1,285
     - +8.4
     - +3,240 / +4,647
     - +183.4 / +82.5
     - 17,111

The worst setup of the top in ``shift`` stays the APB read path from ``apb_paddr`` to ``apb_prdata``, which has
40% of the period at each end. Capture paths into D pins keep at least 5,033 ps of setup at SS in the tile and
5,056 ps at the top, and their hold is that of ``func``. At the top the worst ``scan_en`` ends are:

.. list-table::
   :header-rows: 1

   * - ends
     - setup SS
     - hold SS
     - hold FF
   * - 3,819 scan flops
     - +3,240 (``u_distribution.sample_q[701]``)
     - +183.4
     - +82.5 (``u_distribution.sample_q[1060]``)
   * - 8 clock gates
     - +4,599
     - +704.0
     - +352.2
   * - 8 tile pins
     - +4,601
     - +473.5
     - +229.9 (``u_tile_3/scan_en``)

``func`` and ``lowpower`` are unchanged: +21.1 ps setup at SS and +8.4 ps hold at FF at the top, +35.3 and +12.2 ps
in the tile. Every check run passes at both levels, as before: slack, electrical (13 and 19 items), sdc,
constrained and exceptions, and at the top crossings (16 items, with the entry above) and clocks. The figures that
moved:

.. list-table::
   :header-rows: 1

   * - figure
     - tile before
     - tile after
     - top before
     - top after
   * - ``timed_endpoints``
     - 13,884
     - 17,211
     - 33,632
     - 37,467
   * - ``exceptions``
     - 2
     - 1
     - 17
     - 16
   * - ``excepted_endpoints``
     - 0
     - 0
     - 9,504
     - 17,174

The excepted endpoints grow because each clock's copy of ``scan_en`` reaches the other clock's enables under the
crossing bounds (3,477 and 358 endpoints, counted by ``make exceptions``).

The ``scan_en`` tree
--------------------

- Tile: a tree of 185 buffers and inverters with the port buffer, at most 7 deep and 33 loads a net. At SS the enables see a slew of
  at most 106 ps and arrive within 113 ps of each other.
- Top: no tree. Repair strung the enables of the edge registers on chains of BUFx3 cells, 8 loads each, up to 45
  stages down the west strip. At SS the enables arrive from 0.22 to 2.2 ns after the port, with slews of at most
  56 ps. Of the 6 ns that the tester leaves, 3.2 ns remain, so the chains stay.

The flow's bound
----------------

We also read the tester's 4 ns into the layout flow, so that its 10 ns bound from ``scan_en`` became the check of
``shift``. The top then placed differently from the first timing-driven placement on. Its ``func`` hold at FF fell
to +5.4 ps (``scan_in[28]`` into ``u_tile_7``) and setup at SS to +19.5 ps, with 22,982 cells in the flow's count
against 24,417. A 6 ns bound with no input delay moved the placement as well. The flow therefore keeps its release
reading, an input delay of 0 and the 10 ns bound, and the bound's reason now says that ``shift`` adds the tester's
4 ns.

Scan input paths
----------------

``make scan-in-paths`` on the rebuilt levels:

::

  mode func, scan_en held at 0                      (sdm_tile)
  exceptions left out: 0
  scan multiplexer selects: 3327, not at 0: 0
  hardened block pins reached: 0
  registers and outputs reached: 0
  scan-in-paths: 2 passed, 0 failed

  mode func, scan_en held at 0                      (sdm_cluster, lowpower alike)
  exceptions left out: 1
    set_false_path -setup -from at sdm_cluster.sdc:153
  scan multiplexer selects: 3827, not at 0: 0
  hardened block pins reached: 32
  registers and outputs reached: 0
  scan-in-paths: 2 passed, 0 failed

With ``scan_en`` left free both runs fail, as the target requires:

::

  mode func, scan_en free                           (sdm_cluster)
  scan multiplexer selects: 3827, not at 0: 3827
  registers and outputs reached: 5
    u_distribution.sample_q[0]$_DFF_P_/SI from scan_in[32]
    u_distribution.sample_q[1]$_DFF_P_/SI from scan_in[33]
    u_distribution.sample_q[98]$_DFF_P_/SI from scan_in[34]
    u_power_seq.u_sync_up.first_stage$_DFF_P_/SI from scan_in[36]
    u_return.fec_llr[1]$_DFF_P_/SI from scan_in[35]
  scan-in-paths: 0 passed, 2 failed

Not run
-------

- The rest of sign-off and the own checks. The layouts are the release's, so only the timing checks were rerun.
- Flat timing in the new ``shift`` (``make flat-timing``) and the boundary figures, which need whole sign-off runs.
  ``doc/integration.rst`` still gives the boundary figures of release 1.0, which say that ``scan_en`` is held at 1
  in ``shift``.
- The check ``record``: the figures above move by more than 2%, so ``runs/signoff.csv`` needs the next release
  run's ``--record``.
