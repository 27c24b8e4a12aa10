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

The release run
---------------

The release run was made at the released commit, cd3a0bb, from a fresh clone with an empty ``build/`` (a link to an
empty folder), on the machine's 15 cores:

.. code-block:: text

   make THREADS=8
   make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release
   make handoff
   make handoff-compare
   make handoff-compare HANDOFF_BASE=runs/handoff-1.7.tsv

The recorded figures (``runs/signoff.csv``) come from ``--record`` runs of the top at both grades on the first
layout of 81eab81 (size, placement, slack, routing, exceptions, constrained, bench and power), which the record
check holds within 2% (a slack within 2% of the period). The release build's netlists and DEF equal those of the
build on which the release layout's power and slack were read, byte for byte. A first start of the release run
stopped in ``make`` when the disk filled; it was started again after old build folders were removed.

What came out
-------------

``make`` built both levels in 289 s, and the top's DEF and netlist equal those of the layout above byte for byte.
``make signoff`` had run 1 h 50 min when the session landed. The top's two sign-off runs had ended, flat timing and
the own checks were still running and are not reported here.

.. code-block:: text

   SIGNOFF FAIL sdm_tile (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_tile_113gbd: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 2531 s
   fail 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   pass 85 % (at least 70), 17 of 20 caught

The tile's RTL is release 1.4's, but its configuration runs the cluster's testbench. The default draw at
106.25 GBd caught 24 of 30 (release 1.7: 26). Its survivors include four in the tracker's status toggle
(``status_started_q`` inverted, ``!status_started_q`` inverted in the logic of ``toggle_q``, ``status_started_q``
stuck at 0, ``toggle_q`` without its reset). A tile whose toggle is wrong at its start no longer shows at the
ports of the cluster, because a copy's first load after a start takes the status whatever the toggle and the
capture arms on that load. The testbench needs a part that checks the tile's toggle at its start; none was
written, and the miss is listed in ``signoff/pending``. The draw at 113.4375 GBd passed.

.. code-block:: text

   SIGNOFF FAIL sdm_cluster_113gbd (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL sdm_cluster (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
   record  fail  20116, recorded as 20114 (within 0.02)
   levels  fail  build/signoff/sdm_tile/report.json says FAIL

The top failed the record on one figure, its excepted endpoints (20,116 on the release layout, 20,114 recorded on
the first layout of 81eab81), which the record check holds exactly; a ``--record`` run of the exceptions on the
release layout would renew it and was not made. At 106.25 GBd the top also failed ``levels``, because the tile's
run failed. Every other check of the top passed at both grades; its mutants caught 28 of 30 and 19 of 20, and
coverage was 99.2% of lines and 98.0% of branches.

CI
--

``bash .ci/run`` from a fresh clone of cd3a0bb with an empty ``HOME``, beside the release run: 12 passed, 0 failed,
in 20 min 57 s.

What was not run
----------------

The release run's top sign-off, flat timing, own checks (low-power state, IR, power-down, UPF and the rest), the
hand-off and its comparison did not finish. Not run on release 1.8's layout: DRC windows beyond sign-off's default
seed, ``make sample-aim``, ``path-compare``, the toggling-samples low-power case, the integration figures
(``doc/integration_figures.rst`` is release 1.7's) and further mutant draws. The specification's list of mutants
describes the draws on release 1.7's RTL. On 81eab81 the top's default draw at 106.25 GBd caught 28 of 30 and 19 of
20; its third survivor, the copy's toggle without its reset, has no written argument for the acknowledged copy.
Coverage on that RTL was 99.2% of lines and 98.0% of branches; the capture's two branches that no run takes are an
arrival with an unchanged start flag before it arms and an arrival of another start while armed.

