Hand-off views read back
========================

``make handoff`` collects the views of one build of both levels into ``build/handoff`` with a manifest, after
checking every stage's fingerprint against the commit. It then reads the cluster's collected LEF and Liberty back
in the layout tool: a harness netlist holds one ``sdm_cluster`` instance, and the ports are timed at SS and FF
under the func constraints. The same constraints, with each budget counted from the cluster's clock pin, are
applied to the cluster's own netlist and parasitics in the same tool, so the difference is that of the views
alone. We ran it on a copy of the build whose fingerprints equal commit b091501, and compared the result with the
cluster's signed-off port slack from ``signoff run signoff/sdm_cluster.toml --only slack,power`` on the same
layout (the worst slack per port group comes from ``make boundary-figures``, whose sessions reproduce the run's
own worst slack in every mode and corner).

The view checks passed: the cluster's LEF is 200 x 450 um with 3,566 signal pins and its three supplies, the
Liberty has the same 3,566 pins with 5,422 arcs at each corner and the kit's operating point of that corner, and
the GDS holds eight merged ``sdm_tile`` cells.

Cause
-----

The first read-back dropped the SDC's derates in the harness, on the view that the model already carries them.
It read the outputs and the APB read path (``apb_paddr`` to ``apb_prdata``, a combinational arc) 28 to 58 ps
better than the netlist at SS, while the inputs agreed within 0.3 ps:

::

    slow   decisions        setup       44.1 eq_dec[290]             76.8 eq_dec[290]          +32.8
    slow   LLRs             hold        73.8 fec_llr[198]           101.3 fec_llr[198]         +27.5
    slow   APB              setup      722.6 apb_paddr[11]          781.1 apb_paddr[11]        +58.4

The views' setup and hold checks carry the 5% derate, but their delay arcs (clock to output, port to port) are
nominal. With the derates kept in the harness, as the cluster's own flow keeps them when it times the tile's views,
every synchronous group agrees within 1.1 ps. Chip integration must therefore apply its own 5% OCV derate to the
cluster's delay arcs.

The asynchronous inputs (``rst_n``, ``apb_rst_n``, ``pm_pwr_good``) are bounded in the SDC by ``set_max_delay
-ignore_clock_latency``. The views turn that bound into a setup check against the clock pin, which counts the
clock insertion delay that the bound ignores, so they read 263 ps (SS) and 145 ps (FF) better than the netlist.
These inputs must be timed by the bound in the SDC and not by the Liberty. The hand-off compares them apart and
does not hold them to the tolerance.

Views against netlist
---------------------

.. list-table:: Views minus netlist, worst over the groups, in ps
   :header-rows: 1

   * - corner
     - inputs
     - outputs, no derate in the harness
     - APB read path, no derate
     - every synchronous group, with the derates
   * - SS
     - +0.3
     - +27.5 to +32.8
     - +58.4
     - -1.1 to +0.1
   * - FF
     - +0.2
     - +14.9 to +16.4
     - +29.5
     - -0.5 to +0.0

Views against the signed-off port slack
---------------------------------------

.. list-table:: Worst slack by port group, in ps
   :header-rows: 1

   * - group
     - check
     - sign-off SS
     - views SS
     - sign-off FF
     - views FF
   * - samples
     - setup
     - 32.4
     - 31.1
     - 168.8
     - 167.6
   * - samples
     - hold
     - 39.2
     - 39.1
     - 8.6
     - 8.9
   * - decisions
     - setup
     - 79.1
     - 74.1
     - 204.4
     - 203.4
   * - decisions
     - hold
     - 117.5
     - 119.5
     - 52.5
     - 53.1
   * - LLRs
     - setup
     - 297.4
     - 294.8
     - 404.1
     - 404.4
   * - LLRs
     - hold
     - 101.2
     - 104.3
     - 51.5
     - 52.7
   * - APB
     - setup
     - 730.5
     - 721.5
     - 1351.4
     - 1350.9
   * - APB
     - hold
     - 207.4
     - 208.7
     - 101.4
     - 101.0
   * - power handshake (``pm_pdn_req``, ``pm_pdn_ack``)
     - setup
     - 5497.6
     - 5488.8
     - 5745.5
     - 5742.1
   * - power handshake
     - hold
     - 247.0
     - 252.1
     - 114.9
     - 117.1

The remaining differences, up to 9 ps on the APB read path, lie between the two timers and the two extractions
(the sign-off extracts afresh with its own via resistances), not in the views: the layout tool gives the netlist
the same figures as the views. The harness counts a -max budget from the reference register's late arrival and a
-min budget from its early one, because that is how the sign-off's timer reads ``-reference_pin``. The layout
tool itself counts an output's setup from the reference register's early arrival with reconvergence credit, which
reads ``eq_dec[290]`` at +28.8 ps against the sign-off's +79.1 ps. For that reason the boundary figures are timed
in the sign-off's own timer.

Other findings
--------------

- The Liberty is the func view. ``scan_in`` has hold arcs only, since the SDC false-paths setup from the scan
  inputs outside shift, and ``scan_mode`` has no arc. Shift is timed with ``sdm_cluster_shift.sdc`` on the netlist
  and parasitics.
- The Liberty's area is the cells' area (42,045 um2 for the cluster, 4,877 um2 for the tile), not the outline,
  which only the LEF gives.
- The SDC writer names the slow corner's library in every ``set_driving_cell``, which fails at the other corners.
  The hand-off drops the library from the collected SDCs.
- The three SPEF files come from the kit's single rule set and differ only in rounding.
- The resolved SDCs pick their reference registers with all three corners loaded (``u_return.eq_dec[65]`` for
  ``clk``), where the sign-off picks one per corner (``u_distribution.sample_q[169]`` at SS).

Not checked
-----------

- The hand-off has not run on a build of the current commit. The build in ``build/`` at the time held an
  uncommitted change of ``rtl/sdm_tracker.sv``, and the fingerprint check refused it.
- The typical corner and the tile's views were not read back.
- The check was seen to fail on a build that differs from the commit, on a Liberty with the arcs of one sample
  input removed, and on a Liberty with one input's setup raised by 20 ps (views 11.1 ps against netlist 31.0 ps).
