APB reset arc into the read data
================================

The hand-off read-back times the cluster's views in a harness whose constraints bound ``rst_n``, ``apb_rst_n`` and
``pm_pwr_good`` to every end, because the views have no clear pins for the bounds to stop at. On release 1.3
(commit 2921373) it found ``apb_rst_n`` missing the read data's output budget by 4.6 to 4.7 ns at SS, in the
netlist and in the views alike, and the cluster's Liberty held 66 combinational arcs from ``apb_rst_n`` to
``apb_prdata`` and ``apb_pslverr``. The block's constraints bound ``apb_rst_n`` only to the clear pins, so sign-off
never timed that path, and the read-back compared the two sides without judging the slack.

Cause
-----

The path from ``readback_113gbd_slow_netlist.setup.rpt``:

::

    Startpoint: apb_rst_n (input port)
    Endpoint: apb_prdata[26] (output port clocked by apb_clk)
       2.23   14.37   26.66  319.15 ^ rebuffer3833/Y (BUFx3_ASAP7_75t_L)
       4.31   39.35   54.19  373.34 ^ _13411_/Y (OA222x2_ASAP7_75t_L)
       1.31   28.18   46.30  764.93 ^ _13412_/Y (AND3x1_ASAP7_75t_R)
              53.59    4.15 1849.55 ^ apb_prdata[26] (out)
                 881.54  881.54   max_delay
                -3708.98 -2827.44   output external delay
                        -4676.99   slack (VIOLATED)

``_13411_`` is the test multiplexer of ``u_reset_sync_apb`` (``scan_mode ? rst_in_n : second_stage``). Synthesis
mapped it as an OA222 computing (!scan_mode | rst_in_n) & (scan_mode | second_stage) & (rst_in_n |
second_stage), the last term being the consensus of the other two. With ``scan_mode`` at 0 the output equals
``second_stage``, but the timer cannot see that B2 and C2 carry the same net, so the arc from C1 stays live. The
synchronized reset enables every APB access in the register file, so the arc runs on through the read decode into
all 32 read data bits and ``apb_pslverr``. The same term is what the crossings check followed to 337 registers.

Fix
---

The select in ``rtl/sdm_reset_sync.sv`` is now an instantiated ``AO22x1_ASAP7_75t_R`` (``scan_mode`` with
``rst_in_n``, ``!scan_mode`` with ``second_stage``) in the kept wrapper, as the clamps' AND2 is. It is the same
multiplexer for both values of ``scan_mode``, without the consensus term. With ``scan_mode`` at 0 the constant
disables the ``rst_in_n`` arc, so in func and lowpower the raw resets reach only the synchronizers' clear pins. No
constraint changed. The crossing entry ``other/apb_rst_n`` that listed the term's 337 registers matches nothing
now and is removed; ``reset/apb_rst_n`` verifies the structure instead.

The read-back in ``scripts/handoff.py`` now also fails on any port group that the netlist or the views time below
zero, which release 1.3's hand-off would have failed.

Runs
----

A trial top was built from commit 69d090f with the new ``rtl/sdm_reset_sync.sv`` and release 1.3's tile views, with
``make views-sdm_cluster`` on four threads in a separate build folder: 12,737 cells at synthesis, 23,739 at the
end, setup +5.6 ps at the slow corner (113.4375 GBd) and hold +7.3 ps at the fast corner in the flow. The
read-back (``readback`` in ``scripts/handoff.py``) ran from a short script outside ``make handoff``, which would
have checked the builds against the checkout's commit: on release 1.3's collected hand-off with a copy of its
cluster build, and on the trial after its func SDCs were written as ``make handoff`` writes them.

.. list-table:: Read-back, netlist side, SS, in ps (the views agree within 1.3 ps on every synchronous group)
   :header-rows: 1

   * - group
     - grade
     - release 1.3
     - trial
   * - APB setup
     - 106.25 GBd
     - -4617.4 (``apb_rst_n`` to ``apb_prdata[26]``)
     - +753.8 (``apb_paddr[4]`` to ``apb_prdata[27]``)
   * - APB setup
     - 113.4375 GBd
     - -4677.0
     - +753.8
   * - asynchronous setup
     - 106.25 GBd
     - -4617.4 (``apb_rst_n``)
     - +246.7 (``pm_pwr_good``)
   * - asynchronous setup
     - 113.4375 GBd
     - -4677.0
     - +187.1
   * - APB setup, FF
     - 113.4375 GBd
     - -3895.3
     - +1372.2
   * - read-back verdict
     -
     - fails, 8 groups below zero
     - passes, 44 groups

The other groups moved by 0.3 to 40 ps between the two layouts, as any new placement moves them, and the least
is the samples' hold at FF, +8.7 ps. ``pm_pwr_good`` to the first stage of its synchronizer read +232.3 ps in
release 1.3, where the reset path hid it.

.. list-table:: Other checks
   :header-rows: 1

   * - check
     - release 1.3
     - trial
   * - ends from ``apb_rst_n`` with a bound to every end, func, final netlist
     - 385, among them 33 ports
     - 15, the synchronizers' clear pins and the bypass inputs
   * - Liberty arcs from ``apb_rst_n`` to outputs, each corner
     - 66
     - 0
   * - equivalence of the trial's final netlist, ``scan_en`` at 0 and ``scan_mode`` free
     -
     - proved against the new RTL and against release 1.3's RTL; a copy whose synchronizer gives ``first_stage``
       fails
   * - testbench on the RTL, all 12 tests, seed 1
     -
     - all pass
   * - known outputs on the RTL and the synthesized netlist
     -
     - pass
   * - ``signoff run --only crossings``
     -
     - ``other/apb_rst_n`` matches no crossing; 16 of 16 pass once it is removed

Not run: sign-off of the trial layout beyond crossings, the scan flush and the power-down simulation on its netlist,
and the fix on top of the gated release 1.4 RTL.
