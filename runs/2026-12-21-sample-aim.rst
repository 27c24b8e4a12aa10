Sample hold stage against sign-off, bit by bit
==============================================

The final stage of the top chooses the two hold pads of every sample bit again on the routed layout. Its slow
session writes the setup of every choice and its fast session the hold, and the choice with the larger of
min(setup - 6, 2 x (hold - 4)) is kept, so that setup is aimed 6 ps and hold 4 ps above zero. The aims rest on
trial layouts, where sign-off read setup 6 ps worse at the median than the stage and hold 2 ps better. The layout
flow times the 113.4375 GBd grade, so the stage's figures belong with the 113.4375 GBd sign-off run.

We compared the stage's own figure for the chosen pads of each of the 1,400 ``eq_smp`` bits in release 1.3 with
sign-off's slack at the same end (``u_distribution.sample_q``), setup at SS and hold at FF in func, from the slack
records of the release run. For four bits (``eq_smp[0]``, ``[83]``, ``[274]``, ``[1344]``) we timed the run's own
database, SPEF and constraints again in the sign-off timer at both corners, and every slack agreed within 0.01 ps.
``eq_smp_valid``, which the stage pads as well, is left out.

.. code-block:: text

   make sample-aim SAMPLE_AIM_BUILD=.../rel13-build/sdm_cluster \
        SAMPLE_AIM_RUN=.../rel13-build/signoff/sdm_cluster_113gbd

.. list-table:: Sign-off minus the final stage, 1,400 bits, release 1.3 at 113.4375 GBd, in ps
   :header-rows: 1

   * - check
     - stage, worst bit
     - sign-off, worst bit
     - median
     - 5th percentile
     - 95th percentile
     - worst
   * - setup, SS
     - +15.4
     - +6.9
     - -6.4
     - -9.7
     - -0.5
     - -10.95 (``eq_smp[83]``)
   * - hold, FF
     - +8.7
     - +10.0
     - +1.8
     - -1.7
     - +4.9
     - -2.63 (``eq_smp[884]``)

The 106.25 GBd run of the same layout gives the same hold figures and setup differences 59.6 ps higher, the
difference of the periods (median +53.3 ps).

The medians confirm the trials, but the spread is wider than they showed. It follows the lane rather than the
pads: lane 0 (``eq_smp[0]`` to ``[699]``) has a median setup difference of -8.4 ps against -3.8 ps for lane 1,
and the 877 bits whose pads the stage changed and routed again differ less (median -4.9 ps) than the 523 that it
kept (-8.3 ps). That points to the two timers' view of the sample registers' clock arrivals rather than to the
pads' own wires.

Aims
----

A bit that the stage leaves exactly at its aim reads the aim plus its difference at sign-off, so each aim must be
above the worst difference seen:

- setup at least 11 ps (worst -10.95 ps). The present 6 ps would let such a bit read about -5 ps at sign-off.
  Release 1.3 kept +6.9 ps only because no bit was chosen below +15.4 ps.
- hold at least 3 ps (worst -2.63 ps). The present 4 ps holds.

The aims in ``flow/sdm_cluster/clock.tcl`` are unchanged. Choosing again from release 1.3's own tables with 11 and 3
ps, and carrying each bit's difference over to its new pads, gives the stage's worst bit +20.9 ps setup and +8.0 ps
hold, and sign-off about +15.2 and +7.6 ps. That is an estimate from the tables, not a layout. ``make sample-aim``
measures the spread again on release 1.4's layout, and the aims should follow it there.
