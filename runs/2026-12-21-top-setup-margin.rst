Top setup at SS from release 1.0 to 1.1
=======================================

The top's worst setup at SS fell from +21.1 ps in release 1.0 (``eq_smp[1187]``) to +9.1 ps in release 1.1
(``eq_smp[116]``), both to the first sample register. We compared the 1.1 worst path in the two release sign-off
runs, commit 7b63752 for 1.0 and a2ff550 for 1.1. ``make path-compare`` reads each run's own database, parasitics
and Liberty files, with the constraints as that run's timer held them, in the same timer. It fails unless every
slack equals the one that the run recorded and the stages add up to the change in slack.

.. code-block:: text

   make path-compare COMPARE_BASE=.../release-build/release/sdm_cluster \
        COMPARE_RUN=.../release11-build/signoff/sdm_cluster

Times in ps, func mode at SS. The last column gives what each stage's change did to the slack.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0
     - release 1.1
     - slack
   * - launch clock at the budget's reference register
     - 522.13 (``u_distribution.sample_q[1226]``)
     - 537.30 (``u_return.fec_llr[434]``)
     - -15.17
   * - input delay
     - 612.00
     - 612.00
     - 0
   * - port driver and wire
     - 2.89
     - 2.24
     - +0.65
   * - port buffer ``input206``
     - 22.49 (BUFx2, LVT)
     - 33.09 (HB1xp67, RVT)
     - -10.60
   * - first hold cell (HB3xp67)
     - 77.38
     - 81.25
     - -3.87
   * - second hold cell (HB3xp67)
     - 86.33
     - 88.66
     - -2.33
   * - wire into the register
     - 0.12
     - 0.13
     - -0.02
   * - capture clock latency at ``sample_q[116]``
     - 462.72
     - 473.62
     - +10.91
   * - uncertainty
     - 28.00
     - 28.00
     - 0
   * - setup time
     - 22.66
     - 23.03
     - -0.37
   * - slack
     - +29.89
     - +9.09
     - -20.80

Cause
-----

The path lost 20.8 ps, and 16.2 ps of that is in its data path. In 1.1 the port buffer is the hold cell HB1xp67
where 1.0 had a BUFx2 LVT. That costs 10.6 ps, and its slower edge (19.5 ps against 9.8 ps) accounts for about
2 ps of the 3.9 ps that the first hold cell behind it lost. The clock costs 4.3 ps and the setup time 0.4 ps. The port budget counts from the register nearest
the mean clock arrival, which is now ``u_return.fec_llr[434]``, and its late arrival is 15.2 ps later than that
of 1.0's reference. The sample register's own early arrival rose only 10.9 ps.

The port buffer's cell was never chosen on purpose. ``buffer_ports`` puts a BUFx2 RVT on every port, and the
placement stage's repair turns all 1,401 sample port buffers into HB1xp67, which is the smallest buffer on offer
at the top because its hold cells are not dont_use. In both releases every one of them is HB1xp67 after placement.
After that only the route stage's setup repair resizes them, and it acts for whichever ends fail in the flow's own
timing. In 1.0 it had 38 failing ends (worst -188.6 ps) and resized 1,607 cells, and 1,144 sample port buffers
came out as BUFx2 LVT. In 1.1 it had 23 (worst -79.8 ps) and resized 1,560 cells, taking 474 down, and only 152
became BUFx2 LVT. 1,185 stayed HB1xp67. Neither the spare cells nor the held port nets touch these buffers. They
changed the placement, and with it what the route stage's repair did. The loss is spread over the whole group, not
one path: the median setup slack of the 1,401 sample ends fell from +33.5 ps to +19.4 ps.

Fix for the next layout change
------------------------------

The top's base layers are frozen in release 1.2, so nothing is changed now. The next layout change should size
every sample port buffer as BUFx2 LVT right after ``buffer_ports`` in ``flow/sdm_cluster/place.tcl`` and hold it
dont_touch through the flow. The hold cells stay available to the hold repair, which puts its cells behind the
port buffer.

The gain was estimated in a scratch session on the 1.1 sign-off database, with the same wires. It swapped every
HB1xp67 port buffer on the sample ports for a BUFx2 LVT:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - port buffers as BUFx2 LVT (estimate)
   * - setup at SS, ``eq_smp[116]``
     - +9.1 ps
     - +21.9 ps
   * - setup at SS, worst of the top
     - +9.1 ps
     - +12.3 ps (``eq_smp[40]``)
   * - hold at FF, worst of the sample ends
     - +17.8 ps
     - +14.3 ps
   * - hold at FF and at SS, worst of the top
     - +11.6 ps, +37.3 ps
     - +11.6 ps, +37.3 ps

The new worst path ``eq_smp[40]`` (+12.3 ps, +33.5 ps in 1.0) is one of those where the hold repair put its cells
ahead of the port buffer. In 1.1 an HB4xp67 (105.0 ps) and an HB2xp67 stand between the port and its buffer, and
these three cells take 18.2 ps more than 1.0's three. Holding the nets from the ports to their buffers for the
whole flow, not only through the timing-driven placement, would keep the hold cells behind the buffer. We have not
estimated what that gains.

Not checked
-----------

- The estimate swaps cells in place. It was not placed, legalized, routed or extracted, and no sign-off was run
  on it.
- Why the 1.1 route stage left the port buffers as HB1xp67 rests on the stage databases (``input206`` is HB1xp67
  after placement and the clock stage in both releases, BUFx2 LVT from the route stage on in 1.0 only) and on the
  stage logs. The flow's own timing of those stages was not run again.
- The move of the budget's reference register (4.3 ps net on this path) follows the tree and the mean arrival.
  The fix above does not address it.
