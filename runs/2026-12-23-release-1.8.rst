Release 1.8 run
===============

Release 1.8 mends the status path of the top, where a supply fault close to the arming of a status capture during
a power-up could show the clamps' output as a running tile's status, and lays the top out once from the mended
RTL. The tile's RTL and layout are release 1.4's.

The fault
---------

A fall of ``pm_pwr_good`` closes the clamps at once, and the tile's status copy on ``clk`` loads their output at the
next edge, because its ``live_q`` follows the isolation state and not the clamps. The capture's enable sees the
fault only through the two-flop supply flag. Release 1.7's capture took the copy whatever its toggle in its first
enabled cycle after a clear, so a fault up to two ``apb_clk`` edges before the arming gave it the clamped word
(``TILE_VER[0]`` 0x8000_0000 with ``TILE_STS[0]`` 0). It also loaded its toggle reference from the synchronizer at
the arming, so the start load's toggle, still in the three stages, triggered a second take of whatever the copy
then held, the clamped word if the fault came just after the arming. Both follow from one cause, which T-7 had
left: a take triggered by one toggle used the copy whatever had happened to it since.

The testbench part ``status_fault`` (part of ``fault``, cfa4cc4) sweeps the fall of ``pm_pwr_good`` from 20 to
97.5 ns after the fall of ``pm_pdn_req`` in steps of 2.5 ns, reads ``TILE_VER[0]`` or ``TILE_STS[0]`` back to back at
both parities of the read edges with ``clk`` at one phase against ``apb_clk``, and compares the two registers edge by
edge. On release 1.7's RTL 9 of its 32 points fail (14 errors); on release 1.8's all pass:

.. code-block:: text

   1.7  ERROR ... pm_pwr_good fell 77.5 ns after pm_pdn_req, 0.8 ns after edge A+8: reads ending at edge A+11 gave
        TILE_VER[0] 0x80000000 and TILE_STS[0] 0x00000000
   1.8  CHECK status_fault, pm_pwr_good fell 77.5 ns after pm_pdn_req, 0.8 ns after edge A+8: ... 0/0 at every edge
   1.8  CHECK status_fault, pm_pwr_good fell 97.5 ns after pm_pdn_req, 0.8 ns after edge A+10: ...
        A+12 80000000/70503010 A+13 80000000/70503010
   1.8  CHECK status_fault: 32 points from 20.0 to 97.5 ns, 0 failed, 83428.7 ns simulated

The mend
--------

- Each copy holds a load until the APB side acknowledges it (81eab81). The acknowledge is the capture's toggle
  reference, which follows the synchronized toggle, back through a two-flop synchronizer on ``clk``. Every load
  then reaches the capture once and in order, and the copy is stable from three ``apb_clk`` edges before a take
  until after it.
- A capture takes a copy only in the cycle after a load's toggle has passed its three stages. After a clear it
  keeps only a start load, which arms it, and then only loads of the same start. A load that the clamps cause is
  made at or after the fall, so the two-flop supply flag clears the capture first, at the arming as at any other
  take.
- The acknowledge synchronizers sit behind their own gate, ``u_clock_gate_acknowledge``, open while a copy waits
  for its acknowledge (8fb21ec).

A tile's first status after a start now shows two ``apb_clk`` edges after the running flag has passed its
synchronizer, one edge later than in release 1.7, and later if the copy loaded a changeover just before the stop.
The restart part of ``rst_main`` bounds it from the copy's start load and that acknowledge (up to 80 ns after
``rst_n`` rises, where release 1.7's bound was 52.6 ns), and the simulation mutant of a capture's first take follows
the new arming branch.

Layouts
-------

The first layout of 81eab81 met timing at both grades (setup +71.7 / +12.1 ps, hold +5.1 ps) but put the top's own
power at 14.67 / 15.57 mW, past its targets of 14.57 / 15.46 mW. Against release 1.7 the copies' new flops and
their branch of the tree took 0.04 mW; the rest came from the new layout, in the datapath's tree (301 buffers for
289), the sample input buffers, logic and hold buffers. A second layout with the acknowledge synchronizers gated had the clock stage insert
1,681 hold buffers, and the final netlist had 1,286 on the return registers' data inputs (1,023 of them ``fec_llr``).

On the first layout the clock stage had buffered 26 of those inputs, and sign-off then read them at +52.6 ps or
more at FF, the least of all 2,001 at +44.7 ps, so the clock stage's reading of the tiles' hold into the return
registers is far too pessimistic. The top's flow now leaves that hold to the final stage (74b23f7), as it leaves the
output ports' since release 1.7: while the clock and route stages repair hold, these inputs carry a hold false path,
removed after the call. The final stage's fast-corner session on extracted wires gave the whole layout 32 delay
cells (release 1.7: 272).

.. list-table::
   :header-rows: 1

   * - layout, 106.25 / 113.4375 GBd
     - own power (targets 14.57 / 15.46 mW)
     - setup at SS, hold at FF
     - placed cells of the top
   * - release 1.7
     - 14.49 / 15.38 mW
     - +85.2 / +25.5 ps, +3.7 ps
     - 25,321
   * - 81eab81, release 1.7's flow
     - 14.67 / 15.57 mW
     - +71.7 / +12.1 ps, +5.1 ps
     - 25,233
   * - gated acknowledge, release 1.7's flow
     - (not timed; 1,753 hold buffers)
     -
     - 26,677
   * - release 1.8
     - 14.54 / 15.44 mW
     - +69.3 / +9.6 ps, +4.1 ps
     - 25,037

The release layout is the third. Its own power is 0.03 mW under each target, less than release 1.7's 0.08 mW.

The first release run, at cd3a0bb
---------------------------------

The first release run was made at cd3a0bb from a fresh clone with an empty ``build/``. ``make`` built both levels in
289 s, with the top's DEF and netlist equal to the layout above byte for byte. The tile's run at 106.25 GBd failed
its mutants, and the top's runs failed the record:

.. code-block:: text

   SIGNOFF FAIL sdm_tile (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_tile_113gbd: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   fail 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL sdm_cluster_113gbd (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL sdm_cluster (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
   record  fail  20116, recorded as 20114 (within 0.02)

- The tile's draw left four survivors in the tracker's status toggle (``status_started_q`` inverted,
  ``!status_started_q`` inverted in the logic of ``toggle_q``, ``status_started_q`` stuck at 0, ``toggle_q`` without
  its reset). With the acknowledged copies a toggle that changes at every edge no longer shows a wrong word; it only
  keeps the copy waiting for acknowledges.
- The record of the top had been taken on the first layout of 81eab81, whose excepted endpoints (20,114) differ from
  the release layout's (20,116), which the check holds exactly.

That run's flat timing, own checks and hand-off had not finished when an earlier session ended. It is not counted.

Between the two runs
--------------------

- The changeover watch of the segment runs now holds every changeover to the specification's bound of 6 ``apb_clk``
  cycles (382cb25). Release 1.8's RTL shows the new version in the read ending at edge 5 or 6 after the changeover in
  all 44 watched changeovers at both grades. Copies of the RTL with ``status_started_q`` stuck at 0 and with its test
  inverted show it at edge 7 or 8 and fail ``workload``, ``gaps``, ``drift``, ``saturation``, ``unequal`` and
  ``hold`` in the simulator. A checker bound into the tiles was tried first (6d7f473, fb9c7ad) and caught them too,
  but sign-off's ``design`` check refuses a bench that reaches inside the design (``bench/inside``), and a release
  run started at c986ec8 was stopped on that failure; the checker was taken out again.
- The top's record was renewed on the release layout at both grades (c986ec8), with ``--record --only
  size,placement,slack,routing,exceptions,constrained,bench``. The power rows stay those of the first layout of
  81eab81 (147.32 / 157.11 mW), 0.1% from the release layout's 147.20 / 156.97 mW.
- The specification, the interface and the integration notes give the start delay after ``rst_n`` alone, where the
  running report and the copy's start load are two ``clk`` cycles apart (3265f21).

The second release run, at 382cb25
----------------------------------

A release run at 382cb25, from a fresh clone with an empty ``build/``, alone on the machine, passed in full: ``make``
123 s, ``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release`` 3,445 s with exit 0, the hand-off equal to
``runs/handoff-1.8.tsv``, and CI 12 passed, 0 failed in 11 min 35 s from a fresh clone with an empty ``HOME``.

After it, the further draws of the top's mutants (``--seed 2``, ``--seed 3``) ran on release 1.8's RTL. The seed 2
draw left ``restart_q`` stuck at 0 in its own load condition (tile 5), which delays a tile's first changeover after a
power-up; ``status_first_changeovers`` (part of ``rst_main``, ac55a9b) watches that changeover for every tile and
catches it. The specification's "Mutants" gives both draws' outcomes. A part that stopped the tiles with ``rst_n``
pulses at 16 points around a changeover, to reach the capture's branch for an arrival before the arming, did not
reach it and was not kept. Since the testbench changed, the release was run again at ac55a9b.

The release run
---------------

The release run was made at the released commit, ac55a9b, from a fresh clone with an empty ``build/`` (a link to an
empty folder), on the machine's 15 cores, alone on the machine:

.. code-block:: text

   make THREADS=8                                          167 s
   make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release      3,691 s, exit 0
   make handoff                                            36 s
   make handoff-compare                                    9 s, exit 0
   make handoff-compare HANDOFF_BASE=runs/handoff-1.7.tsv  8 s, exit 2 (the cluster's views differ)

The top's DEF and netlist equal those of the layout above and of the earlier release runs byte for byte. Every
figure below equals the run of 382cb25's.

What came out
-------------

.. code-block:: text

   SIGNOFF PASS sdm_tile_113gbd: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_cluster_113gbd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sdm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   sdm_tile     mutants pass all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   sdm_tile     mutants pass control 90 % (at least 70), 18 of 20 caught
   sdm_tile     coverage lines 99.413 %, branches 98.507 %
   sdm_cluster  mutants pass all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   sdm_cluster  mutants pass control 95 % (at least 70), 19 of 20 caught
   sdm_cluster  coverage lines 99.183 %, branches 98 %
   record pass excepted_endpoints 20116, recorded as 20116 (within 0.02)
   record pass power_mw 147.2, recorded as 147.32 (within 2.95)

   slack pass setup/func/SS 0.069277 ns, eq_smp[570] to u_distribution.sample_q[570]$_DFF_P_/D      (106.25 GBd)
   slack pass setup/func/SS 0.009637 ns, eq_smp[570] to u_distribution.sample_q[570]$_DFF_P_/D      (113.4375 GBd)
   slack pass hold/func/FF 0.004088 ns, eq_smp[210] to u_distribution.sample_q[210]$_DFF_P_/D

The survivors of the default draws are those that the specification lists ("Mutants"): in the tile, the clock of
level 0's shadow gate inverted, two bits of the shadow table, the count adder's bit 10, ``input_valid_q`` and
``toggle_q`` without their resets; at the top, two bits of tile 5's live table and the copy's toggle without its
reset (tile 2). The same draws came out at both grades.

The own checks passed, among them (``make signoff``):

.. code-block:: text

   flat timing, func SS, all endpoints: setup WNS  69.2 ps (106.25 GBd),  9.6 ps (113.4375 GBd)
   flat timing, func FF, all endpoints: hold WNS    4.1 ps at both grades
   flat timing, shift SS, all endpoints: setup WNS 596.1 ps, hold WNS 25.0 ps
   ir-summary-106gbd: VDD_SW 0.282 + 0.736 = 1.018% (1.272% at 1.25 x), VSS 1.431% (1.788%), VDD_AON 1.828% (2.285%)
   ir-summary-113gbd: VDD_SW 0.301 + 0.786 = 1.086% (1.358% at 1.25 x), VSS 1.525% (1.906%), VDD_AON 1.945% (2.431%)
   sdm_cluster  power of the top's own logic         14.54 mW   14.57 mW   PASS   (106.25 GBd)
   sdm_cluster  power of the top's own logic         15.44 mW   15.46 mW   PASS   (113.4375 GBd)
   sdm_cluster  low-power state, both clocks, TT     0.400 mW / 0.422 mW (simulated)   0.5 mW   PASS
   measure-targets-106gbd: 22 passed, 0 failed
   measure-targets-113gbd: 22 passed, 0 failed
   reset-domains: 2797 registers checked, 0 violations
   simulation-mutants: 7 passed, 0 failed
   view-digest: all 22 files have the content of runs/handoff-1.8.tsv

Against release 1.7's hand-off the tile's views, the cluster's LEF and the UPF are the same, and the cluster's GDS,
Liberty, netlist, SPEF and SDC differ. ``make integration-figures`` was run on the release build after the release
run and wrote ``doc/integration_figures.rst``.

CI
--

``bash .ci/run`` from a fresh clone of ac55a9b with an empty ``HOME``, after the release run, beside ``make
integration-figures``: 12 passed, 0 failed, in 11 min 0 s. At 382cb25 it had passed 12 of 12 in 11 min 35 s, and at cd3a0bb in 20 min 57 s
beside that release run.

What was not run
----------------

After the release run of 382cb25, on its build (the same layout): ``make lowpower-power LOWPOWER_SAMPLES=toggling`` put the low-power state with
the equalizer still sending at 1.946 mW at 106.25 GBd and 2.071 mW at 113.4375 GBd (release 1.7: 1.903 / 2.026 mW).

Not run on release 1.8's layout: DRC windows beyond sign-off's default seed, ``make sample-aim`` and
``path-compare``. The capture's two branches that no run takes (an arrival before the arming whose start flag has
not changed, and an arrival of another start while armed) are argued unreachable with the interface's clocks in the
specification's "Mutants"; no kept part reaches them.
