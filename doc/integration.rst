Integration notes
=================

The cluster is delivered as one hardened block, ``sdm_cluster``, 200 x 450 um, with the eight ``sdm_tile``
partitions merged into its GDS. The chip has four copies. This note gives what chip integration needs beyond the
ports and registers of ``interface.rst``. Its timing, power, drop and sample hold tables are not typed in. They are
generated at both grades by ``make integration-figures`` from the whole sign-off runs of the released layouts, and
the file that it writes is included below as it stands. That file names the runs, the sha256 of their reports and
the commit. The pins, the scan coverage and the spare cells below are release 1.3's, read from its final layouts.

.. include:: integration_figures.rst
   :start-after: .. part: runs
   :end-before: .. part: budgets

Hand-off views
--------------

``make handoff`` builds both levels if needed and collects the views of that one build into ``build/handoff``,
with ``MANIFEST.tsv`` giving each file's size, SHA-256 and commit. It refuses a build whose stage fingerprints do
not match the checked-out commit. Nothing below is committed.

.. list-table::
   :header-rows: 1

   * - view
     - files in ``build/handoff``
   * - cluster GDS, tiles merged
     - ``sdm_cluster/sdm_cluster.gds``
   * - cluster abstract and timing views
     - ``sdm_cluster/sdm_cluster.lef``, ``sdm_cluster_{slow,typical,fast}.lib``
   * - cluster netlist and parasitics
     - ``sdm_cluster/sdm_cluster.v``, ``sdm_cluster_{slow,typical,fast}.spef``
   * - cluster constraints, one file a mode
     - ``sdm_cluster/sdm_cluster_{func,shift,lowpower}.sdc``
   * - tile abstract and timing views
     - ``sdm_tile/sdm_tile.lef``, ``sdm_tile_{slow,typical,fast}.lib``
   * - tile GDS and netlist
     - ``sdm_tile/sdm_tile.gds``, ``sdm_tile/sdm_tile.v``
   * - power intent
     - ``upf/sdm_cluster.upf``

Each Liberty view is written in a session with only its own corner loaded, from the constraints without the port
driving cell, so the arcs carry neither the slow corner's clock-to-output nor the driver's delay. The hand-off
reads the cluster's LEF and Liberty back and times its ports against the cluster's own netlist
(``runs/2026-12-20-handoff-readback.rst``). Three points follow from that:

- The views' setup and hold checks carry the 5% derate, but their delay arcs are nominal. The chip must apply its
  own 5% OCV derate to the cluster's arcs; with it, every synchronous port group agrees within 1.1 ps.
- ``rst_n``, ``apb_rst_n`` and ``pm_pwr_good`` must be timed by the bound in the SDC, not by the Liberty, which
  turns the bound into a setup check that counts the clock insertion delay. From release 1.4 none of them has an
  arc to an output, so bounding them to every end, as the read-back does, adds no path to those that our
  constraints bound. Release 1.3 had arcs from ``apb_rst_n`` to ``apb_prdata`` and ``apb_pslverr`` through the
  reset synchronizer's test multiplexer (``runs/2026-12-21-reset-arc.rst``).
- The Liberty is the func view. Scan shift must be timed with ``sdm_cluster_shift.sdc`` on the netlist and
  parasitics, and the Liberty's area is the cells' area; the outline is in the LEF.

Speed grades
------------

From release 1.3 the cluster is signed off at two grades, 106.25 GBd with ``clk`` at 941.18 ps and 113.4375 GBd
with ``clk`` at 881.54 ps. One layout of each level serves both, so the GDS, the LEF, the Liberty views, the netlists
and the SPEF are the same files at both grades. Only the constraints differ, and the hand-off has an SDC for each
grade. Each is written from the level's one constraints file, which takes the grade from ``SDM_GRADE``
(``106gbd`` or ``113gbd``). A chip flow that reads that file itself chooses the grade by setting the variable.
With none set it reads the faster grade, as our layout flow does.

The budgets of the equalizer and the decoder are the same at both grades: 612 ps on ``eq_smp``, ``eq_smp_valid`` and
``eq_dec``, 420 ps on ``fec_llr`` and ``fec_llr_valid``, and a least delay of 0. So are the APB, power handshake and
scan budgets. Besides the ``clk`` period, only the bounds of one ``clk`` period change with the grade (941.18 or
881.54 ps). They apply to ``rst_n``, ``apb_rst_n`` and ``pm_pwr_good`` and to the crossings between the two clocks.

Placement and pins
------------------

The data flows west to east. ``eq_smp`` and ``eq_dec`` pins lie on the west edge in bit order, ``fec_llr`` and
``fec_llr_valid`` on the east edge, and the APB, power manager and scan pins on the south edge. ``clk``, ``rst_n`` and
``eq_smp_valid`` enter the west edge at mid-height. The equalizer should sit west of the cluster and the inner decoder
east of it, so that the 1,400 sample bits and the 1,600 LLR bits run straight. Signals use M1 to M7; M8 and M9 are
the power mesh, and the block owns them over its whole outline.

Views in release 1.8
~~~~~~~~~~~~~~~~~~~~

Release 1.8 changes the top's status path and lays the top out again. Each status copy holds a load until the APB
side acknowledges it, and a capture takes a copy only once that load's toggle has passed the synchronizer, so
``TILE_STS`` and ``TILE_VER`` never show the clamps' output when a supply fault cuts a power-up short. Firmware sees
a tile's first status after a start one ``apb_clk`` edge later than in release 1.7, or two if an ``apb_clk`` edge
comes between the running report and the load, and later still if the tile
loaded a changeover just before its stop (``doc/interface.rst``). A changeover while the tile runs shows at the
same edges as before. The tile is release 1.4's. Against release 1.7's hand-off (``make handoff-compare
HANDOFF_BASE=runs/handoff-1.7.tsv``) the tile's views, the cluster's LEF and the UPF are the same, so no pin,
blockage or power intent moved, and the cluster's GDS, Liberty, netlist, SPEF and SDC are new.

Views in release 1.7
~~~~~~~~~~~~~~~~~~~~

Release 1.7 puts the eight status copies of release 1.6 behind one clock gate, which closes once every copy has
seen the tiles' isolation close, and lays the top out again. Nothing that firmware sees changes. The tile is
release 1.4's. Against release 1.6's hand-off (``make handoff-compare HANDOFF_BASE=runs/handoff-1.6.tsv``) the
tile's views, the cluster's LEF and the UPF are the same, so no pin, blockage or power intent moved, and the
cluster's GDS, Liberty, netlist, SPEF and SDC are new. The cluster's timing and power figures are in
``doc/integration_figures.rst``.

Release 1.6 changed the top's APB-side logic. Each tile's status passes a copy in the top on ``clk`` before the
APB side takes it, bit 31 of ``TILE_VER`` comes from the status capture, and the register file's reset asserts at
the third ``apb_clk`` edge after ``apb_rst_n`` falls (``doc/interface.rst``). Firmware sees a changeover in
``TILE_STS`` and ``TILE_VER`` up to two ``apb_clk`` cycles later than in release 1.5, and never the initial status
of a tile that ``rst_n`` is resetting.

Pins in release 1.4
~~~~~~~~~~~~~~~~~~~

No port of the cluster moved. Release 1.4's tile is two rows (0.54 um) shorter, because its clock gates took out
hold selects and its outline follows its netlist at 58% in whole rows. Its pins follow the shorter edges, so the
floorplan no longer derives the ports' places from the tiles. It places every port where release 1.3's layout had
it, from ``flow/sdm_cluster/ports.tsv``, which ``scripts/port_map.py`` wrote from release 1.3's routed DEF, and it
centres each tile in a slot of release 1.3's tile height, so that every port stays level with its tile's pin. The
channels grow from 7.45 to 7.64 um in release 1.3 to 7.99 to 8.18 um. The floorplan check confirms that every sample, decision and LLR bit still
faces its own tile.

The tile's own pins moved, and the chip sees them only through the cluster. They stay on their layers and edges,
in the same order and at the same x. Against release 1.3's tile LEF:

.. list-table:: Tile pins moved in release 1.4, against release 1.3's tile
   :header-rows: 1

   * - pins
     - moved
     - down, within the tile (um)
   * - ``clk``, ``rst_n``, ``cfg_*``, ``sts_*``, ``scan_en``, ``scan_in``, ``scan_out`` (north edge)
     - 47 of 47
     - 0.54, with the north edge
   * - ``smp``, ``smp_valid`` (west edge)
     - 178 of 183
     - 0.05 to 0.58
   * - ``dec`` (west edge)
     - 45 of 50
     - 0.05 to 0.51
   * - ``llr``, ``llr_valid`` (east edge)
     - 192 of 201
     - 0.05 to 0.58

A tile sits 0.19 or 0.38 um higher than release 1.3's tile did, the middle of its slot on its pins' track grid, so
against the cluster its north pins moved 0.35 or 0.16 um down and its edge pins by at most 0.39 um either way. The
hand-off carries release 1.4's tile LEF.

Pins moved in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Every pin on the west and east edges is where release 1.2 put it, and so is every one of the tile's 485 signal
pins. The pin placer sets the 162 south pins at the floorplan, by the cells that each one connects to in the
synthesized netlist, and it puts the inputs that nothing reads at the two ends of the edge. Release 1.3's netlist
is a new synthesis, so 97 south pins moved. Every one stays on M5 on the south edge. A chip that routes to them
must take their places from release 1.3's LEF.

.. list-table:: South pins moved in release 1.3, against release 1.2's top
   :header-rows: 1

   * - group
     - pins
     - moved
     - along the edge (um)
   * - ``apb_paddr``
     - 12
     - 10
     - 0.4 to 9.5
   * - ``apb_prdata``
     - 32
     - 32
     - 0.1 to 19.6
   * - ``apb_pwdata``
     - 32
     - 9
     - 0.1 to 2.9, and bits 4 and 9 (below)
   * - ``apb_clk``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_rst_n``, ``apb_pready``, ``apb_pslverr``
     - 7
     - 7
     - 0.3 to 4.7
   * - ``pm_pdn_req``, ``pm_pdn_ack``, ``pm_pwr_good``
     - 3
     - 3
     - 0.9 to 14.4
   * - ``scan_out``
     - 37
     - 35
     - 0.1 to 1.6
   * - ``scan_in``, ``scan_en``, ``scan_mode``
     - 39
     - 1 (``scan_mode``)
     - 0.2

Of the 97, 95 moved by 0.1 to 19.6 um as the placer's assignment changed. ``apb_pwdata[9]`` moved from the
south-east corner to the bus because release 1.3's RTL reads it (the write that clears the ``supply_fault`` flag).
``apb_pwdata[4]``, which nothing reads, moved from the south-west end of the edge to the south-east end. The pins
that moved more than 5 um are listed below, with the x of their centre on the south edge.

.. list-table:: South pins moved more than 5 um
   :header-rows: 1

   * - pin
     - release 1.2 (um)
     - release 1.3 (um)
   * - ``apb_pwdata[9]``
     - 198.780
     - 81.756
   * - ``apb_pwdata[4]``
     - 3.132
     - 198.396
   * - ``apb_prdata[8]``
     - 102.204
     - 82.620
   * - ``pm_pdn_ack``
     - 96.828
     - 82.428
   * - ``apb_prdata[4]``
     - 92.700
     - 82.332
   * - ``apb_paddr[2]``
     - 80.316
     - 89.820
   * - ``apb_prdata[3]``
     - 81.756
     - 89.724
   * - ``apb_prdata[9]``
     - 108.348
     - 101.244

The tile's supply pins grew from 128 to 144 shapes a net. The 16 new shapes of each net are the landings of the
top's M7 straps on the M6 pair that release 1.3 adds at the tile's north edge.

Timing at the boundary
----------------------

The port budgets count from the mean clock arrival at the block's registers, so the chip's clock tree should
deliver ``clk`` and ``apb_clk`` to the block's pins such that the port registers see the insertion delay given
below. The equalizer drives its tap sum unregistered, so the first sample register sits within 4 um of each pin.
The budget, slack and insertion delay tables are read in the sign-off's own timer, on the database and parasitics
of each run, and every session must reproduce the run's worst slack for its mode and corner. Each register counts
midway between its early and late arrival, and the tiles' own registers are not counted. The last table is
sign-off's own clocks check, which holds the skew at the port registers to the limit shown.

.. include:: integration_figures.rst
   :start-after: .. part: budgets
   :end-before: .. part: power

Least input delay on the samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The samples' budget allows the equalizer to change ``eq_smp`` right at the clock edge (``-min 0``), so the clock
stage puts a hold stage of two delay cells ahead of every first sample register. A chip team that can promise a
least delay from the equalizer saves them. ``make sample-hold`` removes, in a scratch session, the hold cells between
each sample port and its register, keeps the port buffer, and times hold in one session a corner, on the wires
extracted from the routing and with the SDC's 8 ps hold uncertainty. It then sets the least delay on ``eq_smp`` and ``eq_smp_valid`` and
times again. The clock stage is also run again on a copy of the placed database with each least delay. At 0 it
gives the release's own count, which checks the copy. The hold stage places two cells a bit and chooses only their
sizes, so a least delay changes their sizes and the repair's cells elsewhere, not their count.

Hold is signed off at both corners. The data path is only the port buffer, while the 5% derate spreads the early
and late clock arrival by a tenth of the insertion delay, about twice as far at SS as at FF. The figure to ask of
the equalizer is the larger of the two corners' least input delays below, as ``set_input_delay -min`` against the
same reference as the budgets above. Hold does not depend on the clock period, so the grades differ in the setup
margin and in the power of the hold cells, not in the least delay.

.. include:: integration_figures.rst
   :start-after: .. part: sample-hold
   :end-before: .. part: end

The power of the hold cells takes, for each port, the toggle rate that the tile's sign-off run at the same grade
counted at the tile pin that the port feeds, which carries the same sample one cycle later.

Note the limits of these figures:

- They are read by the layout tool's timer on its own extraction. Its worst hold slack with the cells in place can
  be compared with sign-off's for the samples in the slack table above. Where the layout tool reads more slack than
  sign-off, the least delay must be raised by the difference.
- The copies of the clock stage were not routed, and no sign-off ran on them.

Power
-----

The block has three supplies, all at 0.7 V: VDD_SW feeds the eight tiles and is removed by the board in the module's
low-power state, VDD_AON feeds the rest and stays on, and VSS is shared. The bump map is
``flow/sdm_cluster/bumps.csv``: 50 um pitch over the outline, VSS and VDD_SW alternating, and VDD_AON on the four
sites of the centre row (row E).

The power manager must follow the sequence of ``plan.rst``: raise ``pm_pdn_req`` and wait for ``pm_pdn_ack`` before
removing VDD_SW, and hold ``pm_pwr_good`` low until VDD_SW is within range again. The handshake is four-phase:
``pm_pdn_ack`` is also 1 in OFF, WAKE and OPEN, so a request raised during a power-up must see the acknowledge fall
(in ON) and rise again before VDD_SW goes. A supply removed in WAKE or OPEN is a supply fault, and from release 1.2
``PWR_STATUS[9]`` records it. ``clk`` must run during
power-down entry and exit. The power-down simulation of the whole laid-out cluster (``make powerdown-sim-netlist``)
forces every tile output unknown while isolation is asserted and finds no unknown always-on register or cluster
output, and after power-up the LLRs and decisions equal the reference model's over three tracking windows.

The power of the low-power state with both clocks running comes from a simulation of that state on the final
netlist (``make lowpower-power``) and is no longer an estimate. From release 1.4 the distribution
and return registers are clocked only while the tiles run. Their clock gate opens at the edge at which the tile
clocks are enabled on wake, 18 edges before the first group is accepted, and closes at the edge at which the tile
clocks are gated, after the quiet flag has held the return registers' inputs at 0. While it is closed the return
registers hold 0. A chip that holds ``rst_n`` low in the low-power state clocks them only until a synchronizer has
seen the reset, for at most three edges. The leakage with both clocks stopped is read in a timing session of the always-on logic with the
tiles off.

.. include:: integration_figures.rst
   :start-after: .. part: power
   :end-before: .. part: drop

Static IR drop
--------------

Each level's drop is sign-off's own ``ir`` check at the workload's power, fed at the bumps for the top (16 points
on each bump's pad) and at the top's strap landings for the tile. Drop is linear in the current, so
``make ir-summary`` scales each level's figure by 1.25 for the specification's load and sums the two levels on the
nets that they share.

.. include:: integration_figures.rst
   :start-after: .. part: drop
   :end-before: .. part: sample-hold

The levels' own limits are 0.4% for the tile and 2.0% for the top at the workload's power. The tile's worst
points lie in its own coordinates. The top's worst VDD_SW point is inside a tile, because the top's run draws each
tile's current at the tile's pin shapes.

Test
----

Both rails must be up in test. ``scan_mode`` = 1 opens the clamps and bypasses the reset synchronizers; shift runs
at 10 ns on both clocks. There are 37 chains: ``scan_in[4t+i]`` to ``scan_out[4t+i]`` for the four chains of tile t,
about 832 flops each, chains 32 to 35 on ``clk`` in the top and chain 36 on ``apb_clk``. Every stage of a chain
inverts (the kit's scan flop has only QN), so a chain of odd length delivers its input inverted. The reset
synchronizers' two cleared stages, the sequencer's supply fault flop, the ``supply_fault`` flag and the spare flops
are the only flops outside the chains. ``scan_out`` is valid only in shift.

The ``supply_fault`` flag (``PWR_STATUS[9]``) is the register ``u_apb_regs.supply_fault_q``, a DFFASRHQNx1 that
the register file's reset clears asynchronously. No scan flop of the kit has such a clear, so the flag stays outside the
chains. In shift it captures whatever the moving state registers give it, so after test mode ``apb_rst_n`` must be
asserted before the flag is read. Scan neither sets nor observes the flag. It is known only while ``apb_rst_n``
holds it cleared, and the same reset then holds every APB read at 0, so no pattern observes its read path either.
Stuck-at faults on the cells below are therefore not detected by the scan patterns.

.. list-table:: Cells that scan does not test around the ``supply_fault`` flag, release 1.3
   :header-rows: 1

   * - cells
     - count
     - faults not detected
   * - the flag and the TIEHI on its set pin
     - 2
     - all
   * - used only by the flag's D: the port buffer and five slew buffers of ``apb_pwdata[9]``, the AO32 of the
       clearing write and the flag's own state, and the NAND2 ahead of D
     - 8
     - all
   * - the read path: two buffers that carry only the flag
     - 2
     - all
   * - the OA332 where the flag meets bit 9 of the tile status words
     - 1
     - those on its inputs C1 (the flag) and C2, the term that the flag enters
   * - in all
     - 13 of the top's 23,971 placed cells (0.05%), one of them in part
     -

Past the OA332 the read carries the status words too, which are scan flops, so the patterns test the rest of the
path to ``apb_prdata[9]``.

The tester must drive ``scan_en`` like the scan inputs, settled at most 4 ns (40% of the shift period) after each
rising edge of the test clock and held until the next edge. ``scan_en`` may change between any two edges, so a
capture can follow the last shift directly. The ``shift`` constraints time this change at every scan enable and
clock gate of both levels, against each of the two clocks.

With ``scan_mode`` = 1, ``rst_n`` and ``apb_rst_n`` reach the registers that they reset directly, without their
synchronizers. The tester must change them only with both test clocks stopped, and hold them through every shift
and capture.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only fixes. Each group has 13 RVT cells: a NAND2, a NOR2, two
inverters, a buffer, an AO21, an OA21, an AO22 (with an inverter on its select it is the two-input mux, which the
kit lacks), an XOR2, a DFFHQNx1, a DFFASRHQNx1 and its own TIELO and TIEHI. Every input, clock pins included, is
tied low by the group's TIELO, except the set pin of the reset flop, which the TIEHI holds inactive. Every output
is open. The spares are FIXED and dont_touch, and a fix must leave the unused ones so.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells with ties
     - in the whole cluster
     - farthest logic cell from a group
   * - ``sdm_tile``
     - 27
     - 351
     - 2,808 (eight tiles, VDD_SW)
     - 12.1 um
   * - ``sdm_cluster``
     - 73
     - 949
     - 949 (VDD_AON)
     - 19.9 um

The figures of the table are release 1.3's, from each level's spare report and spare check. Spares are found by
name, in the netlist, the DEF and the database alike:

- ``spare_gNN_KIND`` for a spare, with NN the group number (two digits or more) and KIND one of ``nand2``,
  ``nor2``, ``inv0``, ``inv1``, ``buf``, ``ao21``, ``oa21``, ``mux``, ``xor2``, ``dff`` and ``dffr``;
- ``spare_gNN_tielo`` and ``spare_gNN_tiehi`` for the ties, on the nets ``spare_gNN_lo`` and ``spare_gNN_hi``.

In the top they lie only in the west and east strips, the channels and the south strip. The flow's
``build/LEVEL/reports/spares.rpt`` lists every group with its centre and every cell with its master, place and
the net on each pin. The spares count in every figure of placed cells, area and leakage. They add 0.52 uW of
leakage to a tile and 1.4 uW to the top at SS, and nothing else, since they never switch. The spare flops have
no clock, so the timer reports their clock pins as unclocked until a fix connects them.

Release 1.2 used 14 of the top's spares for the ``supply_fault`` flag by a metal-only change, and release 1.3,
which implements the flag in the RTL, has every spare tied again.
