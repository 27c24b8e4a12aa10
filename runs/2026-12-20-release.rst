Release 1.0 run
===============

Release 1.0 is commit 7b63752. The run started from a fresh clone of that commit with an empty ``build/`` (a link
to an empty folder), on the machine's 15 cores:

.. code-block:: text

   make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record
   make handoff

What passed
-----------

Both levels were built from RTL to GDS and views in 4 min 21 s. Both whole sign-off runs pass:

.. code-block:: text

   SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sdm_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdm_tile``
     - ``sdm_cluster``
   * - setup at SS, worst mode
     - +35.3 ps
     - +21.1 ps (``eq_smp[1187]`` to its sample register)
   * - hold at FF, worst mode
     - +12.2 ps
     - +8.4 ps
   * - placed cells
     - 35,291
     - 24,409 of its own, 306,737 with the tiles
   * - power at TT, workload
     - 17.75 mW
     - 155.38 mW, 141.96 mW of it in the tiles
   * - static drop at the workload's power
     - VDD_SW 0.266%, VSS 0.315% (limit 0.4%)
     - VDD_AON 1.877%, VDD_SW 0.668%, VSS 1.018% (limit 2%)
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.4%, 98.5%
     - 99.1%, 98.7%
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The project's own checks of ``make signoff`` then passed on the same build, in 24 min:

.. code-block:: text

   floorplan-sdm_tile: 21 passed, 0 failed          floorplan-sdm_cluster: 31 passed, 0 failed
   scan-flush: 4 passed, 0 failed (tile)            scan-flush: 37 passed, 0 failed (cluster)
   known-outputs: 1 passed, 0 failed (RTL and the top's synthesized netlist)
   simulation-mutants: 3 passed, 0 failed
   changeover fault on the RTL: fails first on changeover_on_time, as it must
   changeover on the tile's final netlist: BENCH PASS, and its damaged copy fails on the bound check
   PASS  powerdown  (top netlist with RTL tiles)    PASS  powerdown  (whole laid-out cluster, and its bad inputs)
   upf: 18 passed, 0 failed    upf-damage: 10 passed, 0 failed    upf-read: 6 passed, 0 failed
   exceptions: 0 failed
   ir-summary: 3 passed, 0 failed (VDD_SW 1.168%, VSS 1.667%, VDD_AON 2.346% at 1.25 times the workload)
   flat timing, func and shift: setup +21.1 ps at SS, hold +8.4 ps at FF
   measure: 18 passed, 0 failed
   boundary figures: build/boundary/boundary.rst

What stayed open, and why
-------------------------

Nothing is listed in ``signoff/pending``. The weak points that the checks do not cover are listed in the README.

How the run went
----------------

- The first attempt passed ``--release --record`` to both sign-off runs. The command refuses that pair ("CI and
  releases compare figures with the record; write it in a run of your own"), so neither level was judged. The
  build was emptied and the run started again with ``--record`` alone.
- In the second attempt the top's run at 12 jobs stopped its mutants check with an error after 574 s: the
  command could not start one of its own bench scripts ("Text file busy"), a race between writing and starting
  the script. That run was stopped, and the top's whole sign-off was run again on the same build at 8 jobs, where
  every check passed. The own checks and the hand-off followed on that build.

Times: build of both levels 4 min 21 s; tile sign-off 25 min at 12 jobs; top sign-off 48 min at 8 jobs (the
stopped run at 12 jobs took another 10 min); own checks 24 min; about 1 h 55 min from the clone to the end of the
own checks, the two restarts included.

Release bars
------------

With the figures recorded, ``signoff run signoff/sdm_tile.toml --release`` on the same build passed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/sdm_cluster.toml --release`` on the same build, 6 jobs, passed too:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sdm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff`` at 7b63752 stopped in its read-back: the reset bounds, narrowed to end at the synchronizers'
clear pins, name pins that the cluster's views do not have. With the read-back taking those bounds from the port
(commit 7c155fb, ``scripts/handoff.py`` only), ``make handoff`` on the same build collected 19 files with their
manifest in 64 s. The views against the netlist, in ps (views, netlist, difference), a few rows:

.. code-block:: text

   slow   APB              setup      592.4 apb_paddr[9]           591.2 apb_paddr[9]          -1.2
   fast   samples          hold        19.6 eq_smp[1222]            19.5 eq_smp[1222]          -0.1
   fast   decisions        setup      200.0 eq_dec[356]            199.6 eq_dec[356]           -0.4
   fast   asynchronous     setup      541.4 apb_rst_n              712.0 apb_rst_n           +170.6

Every synchronous group agrees within 1.2 ps. The asynchronous inputs are compared apart, since the views turn
their bound into a setup check against the clock pin.
