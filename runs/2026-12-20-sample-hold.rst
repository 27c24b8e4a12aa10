Top: least input delay on the samples
=====================================

The samples' least input delay is 0 (``constraints/sdm_cluster.sdc``), so the clock stage pads every first sample
register. We wanted the least delay from the equalizer that meets hold without that padding, and what it would
save, so that integration notes can state both. The run was on the release build (commit d4de9c2, whose stage
fingerprints match the build), with two threads:

.. code-block:: text

   make sample-hold THREADS=2

It took 1 min 47 s. ``scripts/sample_hold.tcl`` runs one session a corner on ``6_final.odb``, and
``scripts/sample_hold_repair.tcl`` runs the flow's own clock stage on copies of ``3_place.odb`` with the delay set
after each reading of the SDC.

What was found
--------------

The hold cells are found by tracing each sample port to its first register and keeping the buffers that the hold
repair named. Every one of the 1,401 ports keeps its port buffer. In 27 of them the repair had put a hold cell
ahead of the port buffer, so the port buffer cannot be told apart by its place on the path. Of the 4,188 hold
cells that the clock stage adds to the top, 2,805 are on the sample paths.

.. code-block:: text

   cells_by_master HB3xp67_ASAP7_75t_R 1610 HB4xp67_ASAP7_75t_R 584 HB2xp67_ASAP7_75t_R 502 BUFx2_ASAP7_75t_R 70 HB1xp67_ASAP7_75t_R 39
   fast.txt: slack_with_cells_ps 16.80    slack_without_cells_ps -48.81   least_min_delay_ps 49
   fast.txt: slack_at_least_ps 0.19       slack_1ps_below_least_ps -0.81  registers_failing_1ps_below 42
   slow.txt: slack_with_cells_ps 46.32    slack_without_cells_ps -86.44   least_min_delay_ps 87
   slow.txt: slack_at_least_ps 0.56       slack_1ps_below_least_ps -0.44  registers_failing_1ps_below 3
   typical.txt: internal_uw 388.12  switching_uw 292.94  leakage_uw 0.0601  total_uw 681.11

The fast corner alone would call for 49 ps, but hold is signed off at the slow corner too, and there it takes
87 ps. The data path is the port buffer alone, so the clock's 5% derate decides the figure, and it spreads the
early and late arrival twice as far at SS (about 50 ps on a 497 ps insertion) as at FF. Setting the least delay
left setup unchanged at both corners (``setup_at_least_ps`` equals ``setup_without_cells_ps``).

.. list-table:: Clock stage on a copy of the placed database
   :header-rows: 1

   * - least input delay
     - hold endpoints found
     - hold cells inserted
     - on the sample paths
     - setup after the stage
     - hold after the stage
   * - 0 ps (as released)
     - 1,411
     - 4,188
     - 2,805
     - -0.0 ps
     - +8.8 ps
   * - 49 ps
     - 1,409
     - 2,784
     - 1,401
     - +17.5 ps
     - +8.8 ps
   * - 87 ps
     - 10
     - 43
     - 0
     - +29.7 ps
     - +6.6 ps

The run at 0 gives the release's count exactly, so the copy is the flow's stage. At 87 ps the stage leaves out
1,340 more cells ahead of the LLR and decision output buffers (1,231) and the return registers, which the clock
tree, the same in all three runs, does not explain. A scratch session removed all 1,383 hold cells off the sample
paths from the release database: the outputs met hold at +15.9 ps (FF) and +54.0 ps (SS), and only 10 scan inputs
(``u_distribution.sample_q[602]/SI`` at -15.1 ps the worst) missed. That session is not part of
``make sample-hold``.

The make target must fail when it can't find what it needs. On the placed database, which has no hold cells, on
a missing build and on a missing activity file:

.. code-block:: text

   make sample-hold THREADS=2 SAMPLE_HOLD_STAGE=3_place SAMPLE_HOLD_OUT=build/sample_hold_bad
   Error: sample hold: no hold cells between the sample ports and their registers in build/sdm_cluster/3_place.odb
   make sample-hold THREADS=2 SAMPLE_HOLD_BUILD=build/nowhere SAMPLE_HOLD_OUT=build/sample_hold_bad
   Error: sample hold: no file build/nowhere/6_final.odb
   make sample-hold THREADS=2 SAMPLE_HOLD_ACTIVITY=build/nowhere.tcl SAMPLE_HOLD_OUT=build/sample_hold_bad
   Error: sample hold: no file build/nowhere.tcl

Not checked
-----------

- Timing is the layout tool's on its own extraction. With the cells in place it reads the samples' worst hold
  16.8 ps at FF and 46.3 ps at SS, where the release's sign-off reads 17.1 and 54.1. OpenROAD on the same DEF with
  its own extraction read 18.3 and 43.6. The SS figure therefore carries a few ps of doubt, and 87 ps is the
  larger of the readings we have.
- The joined nets lose their routed wires in the removal and are timed with pin loads alone. Estimating every net
  from the placement instead gave -47.6 ps (FF) and -81.1 ps (SS) without the cells.
- Power takes the activity of the tile's sign-off run at its sample pins (tile 0 in the workload), mapped to each
  port, because the build held no sign-off run of the top. The power of the 1,340 cells off the sample paths was
  not computed.
- The copy at 87 ps stops after the clock stage. It was not routed, and no sign-off ran on it.
- The clock stage copies ran on two threads, where the flow gives the top four.
