Release 1.6 run
===============

Release 1.6 mends three faults in the top's APB-side logic of release 1.5 and lays the top out once from the mended
RTL. The tile's RTL and layout are release 1.4's. The faults:

- ``TILE_VER`` bit 31 was the sequencer's synchronized running flag, which the eight tiles share, while bits 3:0 and
  ``TILE_STS`` came from each tile's status capture. They cleared at different ``apb_clk`` edges after ``rst_n``,
  a supply fault or a power-down, so a read could return 0x0000_0001 with the old word, or 0x8000_0000 with
  ``TILE_STS`` at 0 for an isolated tile (T-12 in ``doc/design_review.rst``).
- A capture took a tile's word at the edge at which the changeover's toggle had passed its synchronizer, whatever
  had happened to the word since. After ``rst_n`` alone the tile's first reset edge could set the initial status
  before that edge and before the capture's enable fell, so a read could show the initial levels as the status of a
  running tile, or a mix of two words (T-7, listed as open in release 1.5).
- The register file's reset asserted at once and reached the start of an apply, which loads the applied settings
  and the load request, registers that only the power state's reset clears. A fall of ``apb_rst_n`` at the edge at
  which an apply starts could leave each of these flops on either side of it and tear the applied settings (T-13).
  The datapath clock gate's count of reset edges took ``clk_rst_n`` into its D logic in the same way.

The mend (f980642): each tile's status passes a copy in the top on ``clk`` (``rtl/sdm_status_copy.sv``), reset
only with both resets, which loads on a change of the tile's toggle only while the tile is out of reset and its
isolation has been open through a new synchronizer, and marks its first load after each stop as a new start, which
a capture still enabled from before the stop does not take. The capture's toggle synchronizer has three stages, and
its armed flag is ``TILE_VER`` bit 31. The register file's reset asserts at the third ``apb_clk`` edge after
``apb_rst_n`` falls (two stages after its synchronizer, the release unchanged), and the gate's count is replaced by
a synchronizer of ``clk_rst_n``. The specification's Resets and Status sections and the interface state the
result, and the crossings file names the new synchronizers.

The release run was made at the released commit, ab6a96b, from a fresh clone with an empty ``build/`` (a link to an
empty folder), on the machine's 15 cores:

.. code-block:: text

   make THREADS=8
   make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release
   make handoff
   make handoff-compare
   make handoff-compare HANDOFF_BASE=runs/handoff-1.5.tsv

Two CI runs of later commits ran beside its sign-off (below). The figures that it checks were recorded before it on the
same layouts by ``--record`` runs of the top at both grades (commit 1e23397, ``runs/signoff.csv``: size,
placement, slack, routing, exceptions, constrained and bench); the tile's and the top's power figures are release
1.5's, which the record check holds within 2%.

What passed and what failed
---------------------------

``make`` built both levels in 255 s. ``make signoff`` gave SIGNOFF PASS with the release bars for the four
configurations, with every recorded figure within 2% (the tile's 17 items and the top's 18) and the levels check of
the top:

.. code-block:: text

   SIGNOFF PASS sdm_tile_113gbd: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sdm_cluster_113gbd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sdm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` then ended with status 2 after 7,555 s, because ``measure-targets`` failed at both grades on the
low-power state:

.. code-block:: text

   sdm_cluster  low-power state, both clocks, TT     0.511 mW (simulated)                   0.5 mW           FAIL
   measure-targets-106gbd: 21 passed, 1 failed
   sdm_cluster  low-power state, both clocks, TT     0.540 mW (simulated)                   0.5 mW           FAIL
   measure-targets-113gbd: 21 passed, 1 failed

Every other own check passed, and each damaged copy that a check must fail failed: the floorplan and scan targets,
scan flush (4 tile and 37 top chains), spare cells and their 15 and 16 mutants, known outputs after reset (9 checks
each on RTL and netlist, with the damaged ``pm_pdn_ack`` and ID copies), the five simulation mutants of the release,
the changeover fault on RTL and netlist, the bound names, ``lowpower-reset``, power-down on the top netlist and on
the whole laid-out cluster with its four damaged copies, the UPF (18 items, 10 damaged copies), exceptions, scan
input paths, the reset domains (0 violations in 2,771 registers, and the damaged copy fails), and at each grade
summed IR, flat timing (func and shift at SS and FF: setup +79.4 / +19.7 ps, hold +4.0 ps) and the boundary figures.

The low-power state
-------------------

``make lowpower-power`` simulates the final netlists with both clocks running, the tiles off and the samples
static, and sums the power of the always-on logic per unit. Release 1.5 read 0.324 and 0.340 mW. Release 1.6's
breakdown at 106.25 GBd:

.. code-block:: text

   clock tree (clk)                                 0.304 mW
   clock tree (apb_clk)                             0.029 mW
   registers: tile control                          0.048 mW  37 flops
   registers: status capture                        0.041 mW  336 flops
   registers: other registers (u_status_copy_N)     0.006 to 0.007 mW each, 41 flops each
   other clock gates (u_status_copy_N)              0.000 to 0.001 mW each
   registers: other registers (u_sync_reset_clk)    0.003 mW  2 flops
   registers: other registers (u_sync_isolation)    0.003 mW  2 flops
   FIGURE lowpower_mw 106gbd 0.511

Each copy's word and version sit behind its own clock gate, which stays closed with the tiles off, but its five
control flops (``live_q``, the toggle reference, the restart flag, its own toggle and ``start``) and the gate's
clock pin are on the ungated ``clk``. The copies lie beside their tiles, over the die's whole height, so in this
state the ``clk`` tree reaches eight sites that before had no running sink. The copies' flops take 0.052 mW and
the two new synchronizers 0.006 mW; the rest of the rise is in the ``clk`` tree. The pre-release record runs did
not include ``lowpower-power``, so the miss was first seen in the release run.

A trial after the release run tested the cause. On a copy of the release's RTL, one clock gate in the top clocks
all eight copies, enabled while the isolation is seen open, while any copy is still live or has not yet marked its
restart, and while both resets are asserted; the copies' own gates sit behind it. In the low-power state the copies
then stop once each has seen the isolation close. The top was laid out again from that RTL on the release's tile,
and a sign-off run of power and slack at 113.4375 GBd and of power at 106.25 GBd read it:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - trial
   * - low-power state at 113.4375 GBd, simulated (target 0.5 mW)
     - 0.540 mW (``clk`` tree 0.324 mW, copies 0.056 mW)
     - 0.419 mW (``clk`` tree 0.259 mW, copies 0.000 mW)
   * - top setup at SS, hold at FF, 113.4375 GBd
     - +20.9 ps, +3.6 ps
     - +25.3 ps, +1.6 ps
   * - delay cells of the top's final stage
     - 55
     - 204
   * - power with the tiles at full load, 106.25 / 113.4375 GBd
     - 147.13 / 156.90 mW
     - 147.89 / 157.71 mW
   * - top's own power at full load (targets 14.57 / 15.46 mW)
     - 14.47 / 15.36 mW
     - **15.24 / 16.19 mW, not met**

The gate removes the miss at 113.4375 GBd with 0.08 mW to spare. At 106.25 GBd, whose clock is slower, the state
should read less, but that grade was not simulated. The new layout, though, moved the top's own power at full load
past its target, which release 1.6 meets by only 0.10 mW. ``scripts/power_breakdown.py`` on the two runs at
106.25 GBd (the trial laid out again at three threads gave the same layout, 147.89 mW and 204 delay cells) puts the
rise in the output port logic, not in the gate or the sample stage:

.. list-table::
   :header-rows: 1

   * - unit, 106.25 GBd full load
     - release 1.6
     - trial
   * - port logic (``fec_llr``)
     - 1,601 cells, 0.141 mW
     - 2,977 cells, 0.791 mW
   * - port logic (``eq_dec``)
     - 400 cells, 0.050 mW
     - 751 cells, 0.310 mW
   * - port buffers (inputs)
     - 3,522 cells, 1.890 mW
     - 3,441 cells, 1.649 mW
   * - sample hold stage
     - 2,803 cells, 0.613 mW
     - 2,806 cells, 0.617 mW
   * - the top's own logic
     - 14.47 mW
     - 15.24 mW

The trial's flow put about 1,700 more cells between the return registers and the ``fec_llr`` and ``eq_dec`` ports,
which toggle with every group. Which stage added them was not traced. The bench, the mutants and the rest of sign-off
were not run on the trial, and its RTL is not in the tree. A next layout needs both the gate and output port logic
held to release 1.6's, so the fix is left to it rather than made as a second layout of this release.

The miss stands in ``signoff/pending``. ``doc/integration_figures.rst`` is written from the release build's runs
with the miss named (``scripts/integration_figures.py --missed "low-power state"``, the step that ``make
integration-figures INTEGRATION_MISSED="low-power state"`` ends with), and says that the target is not met; without
the name, the generator refuses the build, and with a name that matches no failing target too. Release 1.6 is therefore not signed off in full; release 1.5 stays the last
release that is.

Tests of the three faults
-------------------------

Each fault has a test that fails on release 1.5's RTL and passes on release 1.6's. The bench's twelve runs stay
twelve, so the two new simulations are parts of existing runs, and each also runs alone (``+test=NAME``).

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - on release 1.5's RTL
   * - ``TILE_VER`` bit 31 clears apart from its word
     - ``status_clear`` (part of ``power``): tile 0 at version 1 of the ``exact_codes`` segment, then ``rst_n`` or
       ``pm_pwr_good`` low for 4 cycles and one read of ``TILE_VER[0]`` or ``TILE_STS[0]`` ending d = 1 to 7 edges
       later, each pair the old status or both 0, then ``TILE_VER[0]`` read back to back through a power-down
     - after ``rst_n`` 0x0000_0001 with the old ``TILE_STS[0]`` at edge 3 and 0x8000_0000 with ``TILE_STS[0]`` at 0
       at edge 5; after ``pm_pwr_good`` 0x8000_0000 with 0 at edges 4 and 5; 0x0000_0001 in the power-down
   * - capture races ``rst_n`` alone (T-7)
     - ``status_restart`` (part of ``rst_main``): ``exact_codes`` 36 times, ``rst_n`` falling -2 to 33 cycles after
       tile 0's second changeover for 4 to 6 cycles at a drawn point of the cycle, ``TILE_STS[0]`` and
       ``TILE_VER[0]`` read in turn throughout
     - the initial levels in ``TILE_STS[0]`` 7 to 15 ns after ``rst_n`` rises, before the restarted tile can have
       passed the synchronizer, with ``TILE_VER[0]`` at 0x0000_0001 or 0x0000_0002
   * - ``apb_rst_n`` in the D logic of the applied settings
     - ``make check-reset-domains`` on the top's synthesized netlist: no register may take into its D logic a reset
       that asserts at once unless that reset also resets it; its damaged copy (the first applied-settings flop also
       takes ``apb_rst_n`` through an OR gate) must fail
     - 9 violations (the applied settings, ``load_request`` and the gate's reset count); release 1.6: 0 in 2,771
       registers, and the damaged copy fails

No simulation without delays can show the torn settings, so the third fault is tested on the netlist. The
``exact_codes`` segment, written by ``model/gen_vectors.py``, plays two full-rate windows of exact codes, so that
every tile's status words are known in advance (0x6E54_3214 and 0x6C4E_2E12 for tile 0).

Mutants
-------

The default draw of each level ran in the release run. The figures are caught of 30 over all modules and of 20 in
control logic.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.5
     - release 1.6
     - survivors of release 1.6, and their outcome
   * - tile (both grades)
     - 26, 18
     - 26, 18
     - the same six as release 1.5's, the tile's RTL being the same: unobservable or a timing fault
   * - top (both grades)
     - 28, 20
     - 26, 17
     - two bits of tile 5's live table: unobservable; the register file reset's first assertion stage stuck at 0 and
       bit 20 of the copy inverted in tile 7's capture just after a clear: open in the release; a status copy's start
       flag stuck at 0 (tile 2), its load inverted where it sets that flag (tile 6) and the copy's toggle without its
       reset (tile 2): unobservable

The top's draw changed with its RTL, and four of its five new survivors fall in the new status copies and the
register file's reset. After the release, ``apb_reset_fall`` (part of ``rst_apb``) drops ``apb_rst_n`` 3 ns after an
``apb_clk`` edge and checks the transfers and applies around the register file's reset at the third edge, and
``status_start`` (part of ``power``) reads every tile's ``TILE_STS`` and ``TILE_VER`` back to back across a start.
The same draw at 113.4375 GBd on ``main`` (04b2880, in CI) then catches both open survivors, 28 of 30 and 17 of 20;
``check-sim-mutants`` holds each part to a damaged copy. The arguments for the unobservable ones are in the
specification's list of mutants. The further draws (``--seed 2`` and ``--seed 3``) were not run on release 1.6's
RTL.

When first merged, ``apb_reset_fall`` failed in sign-off's ``rst_apb`` run on the RTL: the bus changed at the
``apb_clk`` edge itself, and the Verilator build took the transfers one phase early, while the simulator passed.
The bus now changes 1 ns after each edge, and both parts pass in both at both grades (04b2880).

Coverage of the release: the top 99.2% of lines and 98.4% of branches (release 1.5: 99.1% and 98.7%), the tile
99.4% and 98.5%. Sign-off's ``rtl_simulation_s``, all twelve runs together, is 15.8 s and 15.5 s for the tile at
106.25 and 113.4375 GBd and 16.5 s and 17.0 s for the top (release 1.5: 7.5 to 7.9 s), under the 40 s of each
configuration. Most of the rise is ``status_restart``, which plays the ``exact_codes`` segment 36 times, and
``status_clear``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5, 106.25 / 113.4375 GBd
     - release 1.6, 106.25 / 113.4375 GBd
   * - top setup at SS, hold at FF
     - +75.6 / +16.0 ps, +9.1 ps
     - +80.5 / +20.9 ps (``eq_smp[453]``), +3.6 ps (``eq_smp[456]``)
   * - flat timing, func: setup SS, hold FF
     - +75.7 / +16.1 ps, +9.3 ps
     - +79.4 / +19.7 ps, +4.0 ps
   * - power with the tiles, workload at TT
     - 146.99 / 156.76 mW
     - 147.13 / 156.90 mW
   * - top's own power at full load (targets 14.57 / 15.46 mW)
     - 14.33 / 15.22 mW
     - 14.47 / 15.36 mW
   * - low-power state, simulated (target 0.5 mW)
     - 0.324 / 0.340 mW
     - **0.511 / 0.540 mW, not met**
   * - top drop, VDD_AON (own share 2.0%)
     - 1.789 / 1.902%
     - 1.825 / 1.942%
   * - summed at 1.25 x: VDD_SW, VSS, VDD_AON (limit 3%)
     - 1.272 / 1.358%, 1.813 / 1.930%, 2.237 / 2.377%
     - 1.272 / 1.358%, 1.772 / 1.887%, 2.281 / 2.427%
   * - top ``clk`` at SS: insertion delay, skew; port-register skew
     - 409.1, 36.4 ps; 8.0 ps
     - 432.7, 30.1 ps; 9.7 ps
   * - synthesized cells of the top, cell area
     - 12,751, 3,030.6 um2
     - 13,816, 3,250.7 um2
   * - placed cells: top's own, all levels
     - 23,637, 316,373
     - 25,110, 317,846
   * - delay cells of the top's final stage
     - 227
     - 55
   * - tile: every figure
     - as recorded
     - the same (the tile's views equal release 1.5's)
   * - ``rtl_simulation_s``, tile / top at 113.4375 GBd
     - 7.9 / 7.6 s
     - 15.5 / 17.0 s

The top gained 1,065 synthesized cells: eight status copies of 41 flops each with a clock gate, a third stage in
each capture's toggle synchronizer, two stages on the register file's reset, and two synchronizers. Its worst setup
is again a sample bit, 4.9 ps further from the bound, and its worst hold a sample input, where the final stage
needed 55 delay cells instead of 227. The low-power state is the one target that moved past its bound.

DRC windows
-----------

Sign-off's DRC draws a fifth of a die's 10 um windows a seed, weighted to windows with more wire, and passed at
both levels and grades. ``make drc-windows`` with ``DRC_RECORD`` adds the release run's windows to
``runs/drc-windows-*.tsv`` by the content of each layout's GDS. The tile's layout is release 1.5's, so with the
earlier seeds all 95 of its windows are checked (``DRC_MUST_COVER=1`` passes). The top's layout is new. Its default
seed checked 180 of 900 windows, the same 180 at both grades, and after the release run seeds 2 to 5 ran side by
side on the release build, three threads each, beside the trial layout and a simulation (``make drc-seed-sdm_cluster-N DRC_SEED_JOBS=3``,
about 90 minutes each). All passed, and together they have checked 387 of the 900 windows.

The views against release 1.5
-----------------------------

``make handoff`` wrote 22 files with a manifest in 84 s. ``make handoff-compare`` holds them by content to
``runs/handoff-1.6.tsv``, the digests of the hand-off of the build on which the figures were recorded: every file has
the same content, 20 of them the same bytes and the two GDS files the same once their time stamps are set to zero.
Against release 1.5's (``runs/handoff-1.5.tsv``):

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

The tile's views, the cluster's LEF (every pin and blockage) and the UPF equal release 1.5's. The cluster's GDS,
Liberty, netlist, SPEF and SDC are new, as its RTL is.

CI
--

``bash .ci/run`` from fresh clones with an empty ``HOME``, beside the release run's sign-off: at b5e8e1f 11 passed
and 1 failed in 16 min 36 s (``apb_reset_fall`` in ``rst_apb``, above), and at 04b2880 12 passed, 0 failed, in
18 min 0 s, of which the function step (bench, coverage and the mutants check at 113.4375 GBd) took 1,080 s.
At 4c57b16, which differs from the final commit only in the README, this record, the pending row's text and the DRC
windows record, with
nothing else running: 12 passed, 0 failed, in 16 min 30 s (the function step 990 s, the same survivors). A first try at ae13135 stopped every sign-off step at
once, because ``tb/pending`` (empty) and ``signoff/pending`` both stood in the tree; sign-off reads one list, and
``tb/pending`` went.

ECO scripts
-----------

No layout since release 1.3 needs a metal-only ECO. The scripts and patches of the ECOs of releases 1.1 and 1.2
(``eco/id_revision``, ``eco/supply_fault``, ``flow/lib/metal_eco.tcl``, ``scripts/eco_sink.*``) are back in the tree,
outside the build and CI, and run at their release commits, a2ff550 and 9fb368b.

What was not run
----------------

- ``make lowpower-power`` was not part of the pre-release record runs, which let the low-power miss reach the
  release run.
- The DRC campaign on the top covers 387 of 900 windows of release 1.6's layout.
- The further mutant draws were not run on release 1.6's RTL; the settings load survivor of release 1.5's seed 3
  draw has neither a part nor a proof.
- ``make sample-aim`` and ``make path-compare`` were not run on release 1.6's top. The low-power state with
  toggling samples was simulated on the release build after the release run (``make lowpower-power
  LOWPOWER_SAMPLES=toggling``): 2.035 mW at 106.25 GBd and 2.167 mW at 113.4375 GBd (release 1.4: 1.855 / 1.975 mW),
  the distribution's 1,415 flops, whose data inputs toggle behind the closed gate, taking 0.377 mW of it at
  106.25 GBd.
- The arguments for the unobservable survivors are reasoning from the RTL, each checked by runs on a copy of the
  RTL with the mutation where the specification says so; none is a formal proof.
