Release 1.7 run
===============

Release 1.7 mends the one target that release 1.6 missed, the low-power state, and lays the top out once from the
mended RTL. The tile's RTL and layout are release 1.4's.

Release 1.6's eight status copies each kept five control flops (``live_q``, the toggle reference, the restart
flag, the copy's toggle and ``start``) and the clock pin of their word's gate on the free ``clk`` beside their
tiles, so in the low-power state the ``clk`` tree still reached the whole height of the die. The simulated state
read 0.511 mW at 106.25 GBd and 0.540 mW at 113.4375 GBd against 0.5 mW
(``runs/2026-12-22-release-1.6.rst``).

The mend (07a6259): the eight copies share one clock gate, ``u_clock_gate_status_copy``. It is open while the
isolation is seen open (``isolation_open_seen``), while any copy is still live or has not yet marked its restart
(each copy's new output ``active = live_q || !restart_q``), and while both resets are asserted, since the copies'
resets are synchronous. With the tiles isolated each copy's ``live_q`` falls and its restart flag rises at the
edges after the isolation is seen closed, and the gate then closes. When the isolation opens again, the gate opens
with ``isolation_open_seen`` and the copy takes its first edge as before: ``live_q`` follows, and the first load
after the stop takes the status whatever the toggle. The copies' word gates sit behind the shared one. The
specification's Status, Clock gating and Power targets sections state it.

A first layout of that RTL with release 1.6's flow met the low-power target (0.419 mW at 113.4375 GBd) but put
about 1,700 more cells on the ``fec_llr`` and ``eq_dec`` ports and took the top's own power at full load to
15.24 / 16.19 mW, past its targets of 14.57 / 15.46 mW. The cause and the flow change (799c4c5) follow.

The output ports' hold before the routes
----------------------------------------

The return registers drive ``eq_dec`` and ``fec_llr`` through an inverter (the scan flop has only QN) and the port
buffer, and the ports' least output delay is 0 against the register nearest the mean clock arrival. That register
changes with the tree. Timed on the tree's placed estimate, right after the clock stage and before any repair (the
clock stage's saved copy of the tree), the ports' worst hold at FF read:

.. list-table::
   :header-rows: 1

   * - layout
     - both corners in one session, as the flow times
     - FF alone, as sign-off times
     - FF alone, extracted final layout
   * - release 1.6
     - +11.7 ps (none under 5 ps)
     - +1.3 ps (97 ports under 5 ps)
     - +20.5 ps
   * - the gate, release 1.6's flow
     - -1.25 ps (562 ports under 5 ps)
     - -1.25 ps (562 ports under 5 ps)
     - (repaired; see below)

In release 1.6's session the reference register happened to share more of the tree with the return registers, and
the clock stage, whose hold margin is 5 ps, left the ports alone. On the gate's tree it did not, and the clock
stage's hold repair put buffers on the ports that the setup repair then sized up: 1,111 BUFx2, 591 BUFx4 and a few
others, which switch with every group (0.65 mW more in the ``fec_llr`` and ``eq_dec`` port logic at full load).
The placed estimate reads these ports' hold 12 to 19 ps worse than the extracted layout does, and on the finished
layout sign-off reads them with 44.6 ps to spare at FF.

So the top's flow no longer repairs these ports' hold before the routes (``flow/sdm_cluster/output_hold.tcl``):
while the clock and route stages run ``repair_timing -hold``, the ports' least output delay is lifted by a period
and then set back. The final stage's fast-corner session, on extracted wires, times them as before and gives a
delay cell to any that come within its 12 ps margin; on this layout it gave them none. The flow's other stages and
the tile's flow are unchanged, and the tile's build was not run again.

The layout tool's setup repair also pads hold where it finds misses, and the lifted delay does not apply to that
call. In the clock stage it found seven misses on scan inputs of return registers (``u_return.fec_llr[328]/SI``
the worst, -12.8 ps) and inserted 13 buffers, which ended on the port side of the split nets: two each between six
``fec_llr`` port buffers and their ports, and one ahead of the port buffer of ``eq_dec[101]``. No port's own hold was
repaired.

On the layout, by ``scripts/power_breakdown.py`` on the sign-off power runs at 106.25 GBd:

.. list-table::
   :header-rows: 1

   * - unit, 106.25 GBd full load
     - release 1.6
     - the gate, release 1.6's flow
     - release 1.7
   * - port logic (``fec_llr``)
     - 1,601 cells, 0.141 mW
     - 2,977 cells, 0.791 mW
     - 1,612 cells, 0.147 mW
   * - port logic (``eq_dec``)
     - 400 cells, 0.050 mW
     - 751 cells, 0.310 mW
     - 401 cells, 0.048 mW
   * - port buffers
     - 3,522 cells, 1.890 mW
     - 3,441 cells, 1.649 mW
     - 3,522 cells, 1.869 mW
   * - ``clk`` tree
     - 389 cells, 2.183 mW
     - 384 cells, 2.174 mW
     - 384 cells, 2.165 mW
   * - the top's own logic
     - 14.47 mW
     - 15.24 mW
     - 14.49 mW

The final stage added 272 delay cells (release 1.6: 55): 208 at tile input pins, 57 at the status copies'
inputs (whose clock now passes the shared gate), 7 elsewhere, and none at an output port.

The release run
---------------

The release run was made at the released commit, 5776f4c, from a fresh clone with an empty ``build/`` (a link to an
empty folder), on the machine's 15 cores:

.. code-block:: text

   make THREADS=8
   make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release
   make handoff
   make handoff-compare
   make handoff-compare HANDOFF_BASE=runs/handoff-1.6.tsv

A CI run of the same commit ran beside its sign-off (below). The figures that it checks were recorded before it on
the same layout by ``--record`` runs of the top at both grades (the build of 799c4c5, whose flow and RTL are the
release's; ``runs/signoff.csv``: size, placement, slack, routing, exceptions, constrained and bench). The tile's and
the top's power figures are release 1.5's, which the record check holds within 2%. Before them, sign-off's power and
slack at both grades, its mutants check at 106.25 GBd, ``make lowpower-power`` and the layout checks
(``make layout-checks``) ran on that build and passed. The release build's netlists and DEF equal that build's byte
for byte.

What passed
-----------

``make`` built both levels in 290 s. ``make signoff`` ended with status 0 after 6,982 s: SIGNOFF PASS with the
release bars for the four configurations, with every recorded figure within 2% (the tile's 17 items and the top's
18) and the levels check of the top, and every own check passed at both grades.

.. code-block:: text

   SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_tile_113gbd: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sdm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sdm_cluster_113gbd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   sdm_cluster  power with the tiles, workload at TT 147.15 mW      152.3 mW         PASS
   sdm_cluster  power of the top's own logic         14.49 mW       14.57 mW         PASS
   sdm_cluster  low-power state, both clocks, TT     0.395 mW (simulated)   0.5 mW   PASS
   measure-targets-106gbd: 22 passed, 0 failed
   sdm_cluster  power with the tiles, workload at TT 156.92 mW      162.4 mW         PASS
   sdm_cluster  power of the top's own logic         15.38 mW       15.46 mW         PASS
   sdm_cluster  low-power state, both clocks, TT     0.416 mW (simulated)   0.5 mW   PASS
   measure-targets-113gbd: 22 passed, 0 failed

The own checks: the floorplan and scan targets, scan flush (4 tile and 37 top chains), spare cells and their
mutants, known outputs after reset (9 checks each on RTL and netlist, with the damaged ``pm_pdn_ack`` and ID
copies), the seven simulation mutants, the changeover fault on RTL and netlist, the bound names,
``lowpower-reset``, power-down on the top netlist and on the whole laid-out cluster with its four damaged copies,
the UPF, exceptions, scan input paths, the reset domains and their damaged copy, and at each grade summed IR, flat
timing (func and shift at SS and FF: setup +79.4 / +19.7 ps, hold +3.6 ps), the own targets and the boundary
figures. Each damaged copy that a check must fail failed.

The low-power state
-------------------

``make lowpower-power`` simulates the final netlists with both clocks running, the tiles off and the samples
static. At 106.25 GBd:

.. code-block:: text

   clock tree (clk)                                 0.242 mW   (release 1.6: 0.304 mW)
   clock tree (apb_clk)                             0.032 mW
   registers: tile control                          0.048 mW  37 flops
   registers: status capture                        0.041 mW  336 flops
   registers: other registers (u_status_copy_N)     0.000 mW each, 41 flops each (release 1.6: 0.006 to 0.007 mW)
   other clock gates (u_clock_gate_status_copy)     0.001 mW
   FIGURE lowpower_mw 106gbd 0.395

At 113.4375 GBd the state reads 0.416 mW (``clk`` tree 0.258 mW). Release 1.5, which had no copies, read 0.324 and
0.340 mW; the rise from it was not broken down further.

Mutants and coverage
--------------------

The default draw of each level ran in the release run. The figures are caught of 30 over all modules and of 20 in
control logic.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.6
     - release 1.7
     - survivors of release 1.7
   * - tile (both grades)
     - 26, 18
     - 26, 18
     - the same six as release 1.5's, the tile's RTL being the same: unobservable or a timing fault
   * - top (both grades)
     - 26, 17
     - 28, 17
     - two bits of tile 5's live table, a status copy's start flag stuck at 0 (tile 2), its load inverted where it
       sets that flag (tile 6) and the copy's toggle without its reset (tile 2): the five of release 1.6 that the
       specification's list of mutants argues unobservable

The shared gate's new expressions drew no mutant. The two survivors that release 1.6 left open are caught by
``apb_reset_fall`` and ``status_start``, which release 1.7 includes. The further draws (``--seed 2`` and
``--seed 3``) ran on release 1.7's RTL after the release run (below).

Coverage: the top 99.2% of lines and 98.4% of branches, the tile 99.4% and 98.5%, as in release 1.6. Sign-off's
``rtl_simulation_s``, all twelve runs together, is 17.5 s and 17.4 s for the tile at 106.25 and 113.4375 GBd and
16.9 s and 17.6 s for the top, under the 40 s of each configuration.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6, 106.25 / 113.4375 GBd
     - release 1.7, 106.25 / 113.4375 GBd
   * - top setup at SS, hold at FF
     - +80.5 / +20.9 ps, +3.6 ps
     - +85.2 / +25.5 ps, +3.7 ps (``eq_smp[563]``)
   * - hold of the ``eq_dec`` and ``fec_llr`` ports at FF (sign-off's ``output_hold``)
     - +46.5 ps
     - +44.6 ps
   * - flat timing, func: setup SS, hold FF
     - +79.4 / +19.7 ps, +4.0 ps
     - +79.4 / +19.7 ps, +3.6 ps
   * - power with the tiles, workload at TT
     - 147.13 / 156.90 mW
     - 147.15 / 156.92 mW
   * - top's own power at full load (targets 14.57 / 15.46 mW)
     - 14.47 / 15.36 mW
     - 14.49 / 15.38 mW
   * - low-power state, simulated (target 0.5 mW)
     - **0.511 / 0.540 mW, not met**
     - 0.395 / 0.416 mW
   * - top drop, VDD_AON (own share 2.0%)
     - 1.825 / 1.942%
     - 1.782 / 1.894%
   * - summed at 1.25 x: VDD_SW, VSS, VDD_AON (limit 3%)
     - 1.272 / 1.358%, 1.772 / 1.887%, 2.281 / 2.427%
     - 1.272 / 1.358%, 1.785 / 1.899%, 2.227 / 2.368%
   * - top ``clk`` at SS: insertion delay, skew; port-register skew
     - 432.7, 30.1 ps; 9.7 ps
     - 438.9, 34.0 ps; 17.2 ps
   * - synthesized cells of the top, cell area
     - 13,816, 3,250.7 um2
     - 13,832, 3,257.3 um2
   * - placed cells: top's own, all levels
     - 25,110, 317,846
     - 25,313, 318,049
   * - delay cells of the top's final stage
     - 55
     - 272
   * - tile: every figure
     - as recorded
     - the same (the tile's views equal release 1.6's)

The top gained 16 synthesized cells, for the shared gate and its enable. Its worst setup
is again a sample bit, 4.7 ps further from the bound, and its worst hold a sample input. The port registers' skew
nearly doubled and stays well inside its 47.1 ps bound. The final stage's delay cells went up from 55 to 272, most
of them ahead of tile input pins; why the new tree leaves more tile inputs within the stage's 12 ps margin was not
traced.

DRC windows
-----------

Sign-off's DRC draws a fifth of a die's 10 um windows a seed, weighted to windows with more wire, and passed at
both levels and grades. ``make drc-windows`` with ``DRC_RECORD`` added the release run's windows to
``runs/drc-windows-*.tsv`` by the content of each layout's GDS. The tile's layout is release 1.6's, so all 95 of
its windows are checked (``DRC_MUST_COVER=1`` passes). The top's layout is new; its default seed checked 180 of 900
windows, the same 180 at both grades. Seeds 2 to 5 were started on the release build after
the release run, two threads each, and stopped unfinished after 107 minutes (about 165 of 180 windows each) to
land the session; their windows are not counted.

The views against release 1.6
-----------------------------

``make handoff`` wrote 22 files with a manifest in 82 s. ``make handoff-compare`` holds them by content to
``runs/handoff-1.7.tsv``, the digests of the hand-off of the build on which the figures were recorded: every file has
the same content, 20 of them the same bytes and the two GDS files the same once their time stamps are set to zero.
Against release 1.6's (``runs/handoff-1.6.tsv``) the tile's views, the cluster's LEF (every pin and blockage) and
the UPF are the same; the cluster's GDS, Liberty, netlist, SPEF and SDC are new, as its RTL is, and the comparison
ends with status 2 for them.

CI
--

``bash .ci/run`` from a fresh clone of the release commit with an empty ``HOME``, beside the release run's sign-off:
12 passed, 0 failed, in 18 min 21 s, of which the function step (bench, coverage and the mutants check at
113.4375 GBd: 28 of 30, 17 of 20) took 1,101 s. Later commits change only documents and run records (the README,
this record, the specification's mutants, the review table, the integration figures and the records under
``runs/``).

ECO scripts
-----------

No layout since release 1.3 needs a metal-only ECO. The scripts and patches of the ECOs of releases 1.1 and 1.2
(``eco/id_revision``, ``eco/supply_fault``, ``flow/lib/metal_eco.tcl``, ``scripts/eco_sink.*``) stay in the tree,
outside the build and CI, and run at their release commits, a2ff550 and 9fb368b.

What was not run
----------------

- After the release run, the top's further draws ran on release 1.7's RTL at 106.25 GBd: ``--seed 2`` 29 of 30
  and 20 of 20, ``--seed 3`` 26 of 30 and 18 of 20. The survivors are in the specification's list of mutants:
  those of release 1.5's draws, of which the settings load survivor still has neither a part nor a proof, and three
  new ones in the status path, argued unobservable. They were not run at 113.4375 GBd.
- ``make sample-aim`` and ``make path-compare`` were not run on release 1.7's top. The low-power state with
  toggling samples was simulated on the release build after the release run (``make lowpower-power
  LOWPOWER_SAMPLES=toggling``): 1.903 mW at 106.25 GBd and 2.026 mW at 113.4375 GBd (release 1.6: 2.035 /
  2.167 mW).
- The arguments for the unobservable survivors are reasoning from the RTL, each checked by runs on a copy of the
  RTL with the mutation where the specification says so; none is a formal proof.
