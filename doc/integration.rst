Integration notes
=================

The cluster is delivered as one hardened block, ``sdm_cluster``, 200 x 450 um, with the eight ``sdm_tile``
partitions merged into its GDS. The chip has four copies. This note gives what chip integration needs beyond the
ports and registers of ``interface.rst``. Its figures come from the whole sign-off runs of release 1.2's layouts: the tile's
of release 1.1 (its layout and sources are unchanged), and the top's of the metal-only change, run with ``--record``
on the build of commit ac9f8e5 before the release, as the source lines give. The release record
(``runs/2026-12-21-release-1.2.rst``) compares them with the release run's. Release 1.3 has new layouts of both
levels. The timing, power and drop tables of this note stay release 1.2's, at the 106.25 GBd grade, and each is
marked so. Release 1.3's, at both grades, are the boundary figures (``make boundary-figures``) and the summed drop
(``make ir-summary``) of its release run, kept in its release record (``runs/2026-12-21-release-1.3.rst``). The pins,
the scan coverage and the spare cells below are release 1.3's, read from its final layouts.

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
The tables below were written by ``make boundary-figures`` from those runs, in the sign-off's own timer, and
each session reproduced the run's worst slack for its mode and corner.

.. list-table:: Port budgets outside the block, in ps (max / min, by clock), release 1.2 at 106.25 GBd
   :header-rows: 1

   * - port group
     - mode
     - inputs
     - outputs
     - asynchronous bound
   * - samples
     - func
     - 612 / 0 (``clk``)
     - none
     - 
   * - decisions
     - func
     - none
     - 612 / 0 (``clk``)
     - 
   * - LLRs
     - func
     - none
     - 420 / 0 (``clk``)
     - 
   * - APB
     - func
     - 4000 / 0 (``apb_clk``)
     - 4000 / 0 (``apb_clk``)
     - 
   * - APB
     - lowpower
     - 4000 / 0 (``apb_clk``)
     - 4000 / 0 (``apb_clk``)
     - 
   * - power handshake
     - func
     - 4000 / 0 (``apb_clk``)
     - 4000 / 0 (``apb_clk``)
     - 941.18
   * - power handshake
     - lowpower
     - 4000 / 0 (``apb_clk``)
     - 4000 / 0 (``apb_clk``)
     - 941.18
   * - resets
     - func
     - none
     - none
     - 941.18
   * - resets
     - lowpower
     - none
     - none
     - 941.18
   * - scan
     - shift
     - 4000 / 0 (``apb_clk``), 4000 / 0 (``clk``)
     - 4000 / 0 (``apb_clk``), 4000 / 0 (``clk``)
     - 

Source: ``constraints.sdc`` of the SS sessions in ``build/boundary/timing/MODE/CORNER``, sessions on the database and parasitics of the run ``build/signoff/eco-supply_fault/report.json`` of 2026-12-21 04:27 (sha256 ``97614e121de2``), with ``constraints/sdm_cluster.sdc`` and the tile views that the run read.

The budgets count from the clock arrival at one register near the mean of each clock: ``apb_clk`` at ``u_status_capture_7.word[28]$_DFFE_PP_/CLK`` (func, lowpower, shift); ``clk`` at ``u_return.fec_llr[438]$_DFF_P_/CLK`` (func, lowpower, shift).

Ports held by case analysis have no budget: ``scan_en`` at 0 in func, lowpower; ``scan_mode`` at 0 in func, lowpower; ``scan_mode`` at 1 in shift.

.. list-table:: Worst slack at the ports, in ps, with the port of each, release 1.2 at 106.25 GBd
   :header-rows: 1

   * - port group
     - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - samples
     - func
     - +9.0 (``eq_smp[116]``)
     - +47.3 (``eq_smp[768]``)
     - +160.1 (``eq_smp[116]``)
     - +17.7 (``eq_smp[650]``)
   * - decisions
     - func
     - +81.2 (``eq_dec[220]``)
     - +126.3 (``eq_dec[255]``)
     - +202.8 (``eq_dec[202]``)
     - +54.7 (``eq_dec[47]``)
   * - LLRs
     - func
     - +324.4 (``fec_llr[98]``)
     - +96.5 (``fec_llr[1200]``)
     - +414.8 (``fec_llr[999]``)
     - +44.7 (``fec_llr[1200]``)
   * - APB
     - func
     - +603.8 (``apb_penable``)
     - +308.9 (``apb_prdata[7]``)
     - +1302.1 (``apb_penable``)
     - +147.3 (``apb_pwdata[0]``)
   * - APB
     - lowpower
     - +603.8 (``apb_penable``)
     - +308.9 (``apb_prdata[7]``)
     - +1302.1 (``apb_penable``)
     - +147.3 (``apb_pwdata[0]``)
   * - power handshake
     - func
     - +481.2 (``pm_pwr_good``)
     - +317.0 (``pm_pdn_ack``)
     - +707.3 (``pm_pwr_good``)
     - +150.9 (``pm_pdn_req``)
   * - power handshake
     - lowpower
     - +481.2 (``pm_pwr_good``)
     - +317.0 (``pm_pdn_ack``)
     - +707.3 (``pm_pwr_good``)
     - +150.9 (``pm_pdn_req``)
   * - resets
     - func
     - +499.3 (``apb_rst_n``)
     - not timed
     - +712.3 (``apb_rst_n``)
     - not timed
   * - resets
     - lowpower
     - +499.3 (``apb_rst_n``)
     - not timed
     - +712.3 (``apb_rst_n``)
     - not timed
   * - scan
     - shift
     - +3250.9 (``scan_en``)
     - +47.4 (``scan_in[28]``)
     - +4649.7 (``scan_en``)
     - +13.4 (``scan_in[28]``)

Source: ``slack.tsv`` in ``build/boundary/timing/MODE/CORNER``, sessions on the database and parasitics of the run ``build/signoff/eco-supply_fault/report.json`` of 2026-12-21 04:27 (sha256 ``97614e121de2``), with ``constraints/sdm_cluster.sdc`` and the tile views that the run read. Each session's worst slack equals the run's own figure for its mode and corner.

.. list-table:: Clock insertion delay at the port registers, in ps: mean (least to most), and skew, release 1.2
   :header-rows: 1

   * - port group
     - mode
     - clock
     - registers
     - SS
     - skew SS
     - FF
     - skew FF
   * - samples
     - func
     - ``clk``
     - 1401
     - 511.9 (501.0 to 521.8)
     - 20.8
     - 273.7 (269.2 to 277.1)
     - 7.9
   * - decisions
     - func
     - ``clk``
     - 400
     - 512.0 (501.2 to 521.8)
     - 20.6
     - 273.8 (269.4 to 277.1)
     - 7.7
   * - LLRs
     - func
     - ``clk``
     - 1601
     - 495.8 (481.2 to 506.5)
     - 25.3
     - 269.5 (264.5 to 274.1)
     - 9.7
   * - APB
     - func
     - ``apb_clk``
     - 312
     - 275.9 (273.5 to 280.1)
     - 6.6
     - 151.5 (148.9 to 155.2)
     - 6.2
   * - power handshake
     - func
     - ``apb_clk``
     - 2
     - 277.1 (275.2 to 279.1)
     - 3.9
     - 152.1 (149.7 to 154.5)
     - 4.7
   * - scan
     - shift
     - ``apb_clk``
     - 358
     - 276.2 (273.5 to 279.9)
     - 6.4
     - 151.8 (148.9 to 155.0)
     - 6.0
   * - scan
     - shift
     - ``clk``
     - 3461
     - 504.5 (481.2 to 521.8)
     - 40.6
     - 271.8 (264.5 to 277.1)
     - 12.6

Source: ``registers.tsv`` in ``build/boundary/timing/MODE/CORNER``, sessions on the database and parasitics of the run ``build/signoff/eco-supply_fault/report.json`` of 2026-12-21 04:27 (sha256 ``97614e121de2``), with ``constraints/sdm_cluster.sdc`` and the tile views that the run read. Each register counts midway between its early and late arrival; the tiles' own registers are not counted.

Least input delay on the samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The samples' budget allows the equalizer to change ``eq_smp`` right at the clock edge (``-min 0``), so the clock
stage pads every first sample register with delay cells. A chip team that can promise a least delay from the
equalizer saves them. ``make sample-hold`` measured this first on the top's final database of release 1.0
(``runs/2026-12-20-sample-hold.rst``), and again on release 1.2's (the ECO's ``6_final.odb``, whose sample paths
are those of release 1.1). The figures below are release 1.2's. It removes, in a scratch session, the hold cells between each sample port and
its register, keeps the port buffer, and times hold at one corner a session on the wires extracted from the
routing, with the SDC's 8 ps hold uncertainty. It then sets the least delay on ``eq_smp`` and ``eq_smp_valid`` and
times again.

.. list-table:: Hold at the 1,401 first sample registers without their hold cells, in ps, release 1.2
   :header-rows: 1

   * - corner
     - worst slack at ``-min 0``
     - least input delay
     - worst slack at it
     - registers failing 1 ps below it
   * - FF
     - -43.4
     - 44
     - +0.6
     - 5
   * - SS
     - -86.6
     - 87
     - +0.4
     - 5

Hold is signed off at both corners, and the slow corner binds. The data path is only the port buffer, while the 5%
derate spreads the early and late clock arrival by a tenth of the insertion delay: about 50 ps at SS and 27 ps at
FF. The figure to ask of the equalizer is therefore **87 ps**, as ``set_input_delay -min`` against the same
reference as the budgets above, as in release 1.0. At 44 ps the fast corner meets, but the slow corner misses by up
to 43 ps. Release 1.0 read 49 ps at FF, with 42 registers failing 1 ps below it.

.. list-table:: What the hold cells on the sample paths cost, release 1.2
   :header-rows: 1

   * - cells
     - area
     - power at TT, workload
     - of which leakage
   * - 2,805 (1,234 HB3xp67, 782 HB4xp67, 701 HB2xp67, 81 HB1xp67, 7 BUFx2)
     - 244.1 um2
     - 0.66 mW (0.38 internal, 0.28 switching)
     - 0.06 uW

The power takes, for each port, the toggle rate that the tile's sign-off run counted at the tile pin that the port
feeds, which carries the same sample one cycle later. It is 5% of the top's own 13.42 mW.

The clock stage was also run again on a copy of the placed database with each least delay. At 0 it gives the
release's own count, which checks the copy.

.. list-table:: Hold cells that the clock stage adds, by least input delay on the samples, release 1.2
   :header-rows: 1

   * - least input delay
     - on the sample paths
     - their area
     - in the whole top
   * - 0 ps (release)
     - 2,805
     - 244.1 um2
     - 3,330
   * - 44 ps
     - 1,401
     - 122.2 um2
     - 1,926
   * - 87 ps
     - 0
     - 0
     - 207

At 44 ps the stage still pads every sample register with one cell, because it sees the slow corner too. At 87 ps it
also leaves out 318 of the 525 cells that it puts elsewhere when the samples start at 0. In release 1.0 (3,330 was
4,188 there, and 207 was 43) the same comparison left out 1,340, and with all 1,383 hold cells off the sample paths
removed from that release's database the outputs still met hold (+15.9 ps at FF, +54.0 ps at SS). That check was not
repeated on release 1.2, and we have not established why the repair adds those cells.

Note the limits of these figures:

- They are read by the layout tool's timer on its own extraction. With the cells in place it reads the samples'
  worst hold 0.3 ps below sign-off's at FF (16.8 against 17.1) and 7.8 ps below at SS (46.3 against 54.1), so
  87 ps errs on the safe side.
- The copy at 87 ps was not routed, and no sign-off ran on it. The comparison of the layout tool's reading with
  sign-off's above is release 1.0's.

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

.. list-table:: Power at the typical corner, release 1.2 at 106.25 GBd
   :header-rows: 1

   * - case
     - corner
     - mW
     - source
   * - workload (test=workload), mode func, whole cluster
     - TT
     - 154.35
     - top 13.11 mW and 8 tiles of 17.66 mW, from each level's run
   * - low-power state, ``clk`` and ``apb_clk`` running
     - TT
     - 6.06
     - always-on logic with no input toggling and the tiles off, on the top's run
   * - low-power state, both clocks stopped
     - TT
     - 0.0045
     - leakage of the always-on logic, from the same session

Source: the power checks of ``build/signoff/eco-supply_fault/report.json`` of 2026-12-21 04:27 (sha256 ``97614e121de2``) and ``build/signoff/sdm_tile/report.json`` of 2026-12-20 21:35 (sha256 ``0a71fa1d8cfd``), and ``build/boundary/power``.

The low-power figures are estimates: the always-on logic with no input toggling, the tiles off, and the tiles'
clock gates not counted; no simulation of the low-power state gave activity for them.

Static IR drop
--------------

Each level's drop is sign-off's own ``ir`` check at the workload's power, fed at the bumps for the top (16 points
on each bump's pad) and at the top's strap landings for the tile (128 pin shapes a net). Drop is linear in the
current, so ``make ir-summary`` scales each level's figure by 1.25 for the specification's load and sums the two
levels on the nets that they share.

.. list-table:: Static drop, in percent of 0.7 V, from the sign-off runs' ``ir`` checks and ``make ir-summary``, release 1.2
   :header-rows: 1

   * - net
     - tile at 17.66 mW (worst point)
     - top at 154.35 mW with the tiles (worst point)
     - levels summed
     - summed at 1.25 times the workload
     - limit
   * - VDD_SW
     - 0.312 (2.19 mV at a clock buffer, 112.8, 42.4 um in the tile)
     - 0.665 (4.65 mV in ``u_tile_4``, 97.6, 211.7 um)
     - 0.977
     - 1.222
     - 3
   * - VSS
     - 0.380 (2.66 mV at a clock buffer, 46.4, 42.7 um in the tile)
     - 0.943 (6.60 mV at a clock buffer in the west strip, 2.7, 219.8 um)
     - 1.324
     - 1.655
     - 3
   * - VDD_AON
     - 
     - 1.821 (12.7 mV at a clock buffer in the west strip, 3.2, 415.0 um)
     - 1.821
     - 2.276
     - 3

The levels' own limits are 0.4% for the tile and 2.0% for the top at the workload's power. The tile's worst
points lie in its own coordinates; the top's worst VDD_SW point is inside a tile because the top's run draws each
tile's current at the tile's pin shapes. The worst VDD_AON and VSS points are clock buffers in the west strip,
beside the sample registers, between the bump columns. The tile's worst points are clock buffers at its north edge.

Test
----

Both rails must be up in test. ``scan_mode`` = 1 opens the clamps and bypasses the reset synchronizers; shift runs
at 10 ns on both clocks. There are 37 chains: ``scan_in[4t+i]`` to ``scan_out[4t+i]`` for the four chains of tile t,
about 832 flops each, chains 32 to 35 on ``clk`` in the top and chain 36 on ``apb_clk``. Every stage of a chain
inverts (the kit's scan flop has only QN), so a chain of odd length delivers its input inverted. The reset
synchronizers, the sequencer's supply fault flop, the ``supply_fault`` flag and the spare flops are the only flops
outside the chains. ``scan_out`` is valid only in shift.

The ``supply_fault`` flag (``PWR_STATUS[9]``) is the register ``u_apb_regs.supply_fault_q``, a DFFASRHQNx1 that
``apb_rst_n`` clears asynchronously. No scan flop of the kit has such a clear, so the flag stays outside the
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
