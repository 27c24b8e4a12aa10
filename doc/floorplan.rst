Floorplan of the cluster top
============================

Data enters at the west edge, crosses the tiles from west to east and leaves at the east edge, so the eight tiles
are stacked north to south in one column, ``u_tile_0`` at the north, each a wide rectangle that spans the core.
A narrow strip on each side holds the registers and clamps of the edge, a channel north of each tile holds that
tile's clock gate and the clamps of its status and scan outputs, and the south strip holds the APB register file,
the sequencer, the status capture and the synchronizers. The floorplan script finds every object by query and
derives the outline from the tile's abstract and from a slot of release 1.3's tile height, so the numbers below
follow the tile when its width changes. They are given for release 1.4's tile, 180.144 x 43.47 um (core
177.98 x 41.31 um in 153 rows at 58% of 4,259 um2 of synthesized cells), in a slot 44.01 um tall.
The tile's core width is held at 178 um and its height follows from its area, so that the die keeps four bump
columns.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - set by
   * - die
     - 200 x 450 um
     - 4 x 9 bumps at 50 um
   * - core margin
     - 1.08 um
     - four rows, clear of the edge pins
   * - tile halo
     - 2.0 um on every side
     - the rows that the tap step keeps off a block
   * - west and east strips
     - 6.42 and 7.23 um of rows
     - what the die width leaves beside the tile
   * - channel north of each tile slot
     - 7.56 um, of which 3.5 um of rows; 7.99 to 8.18 um to the tile
     - the tile's own control cells
   * - south strip
     - 35.0 um
     - what the die height leaves below tile 7

Die outline
-----------

The outline is a whole number of bump pitches, since the package places bumps at 50 um over the whole outline, and
the number of bump rows is odd so that a centre row exists for VDD_AON.

- Width: 180.14 um of tile, two strips of at least 5.4 um of rows (two columns of scan flops, the clamps and the
  port buffers), two halos of 2.0 um and two margins of 1.08 um make 197.1 um, which fits four columns (200 um).
  A tile wider than 183 um would take a fifth column, which is why the tile's width is held and its height follows
  its area.
- Height: eight tile slots with their channels take 8 x (44.01 + 7.56) = 412.6 um. With a south strip of at least
  27 um and the margins, 441.7 um is needed, which fits nine rows (450 um). Eight rows would have no centre row.
- The tile keeps this outline at both grades because synthesis maps it for 106.25 GBd (``synth_grade`` in
  ``flow/sdm_tile/setup.tcl``), and the layout's repairs close 113.4375 GBd on placed wires. Mapped at 881.54 ps
  the tile took 4,405 um2 and 159 rows (45.09 um), and eight of them would need
  8 x (45.09 + 7.56) + 27 + 2 x 1.08 = 450.4 um.

Strips and channels
-------------------

The layout closes at 113.4375 GBd, where the west edge leaves 881.54 - 612 - 28 = 241.5 ps from the pin to the
setup of the first register of each sample bit (301 ps at 106.25 GBd), and the east edge 881.54 - 420 - 28 =
433.5 ps from the LLR register to the pin (493 ps). The first register of every sample bit and both output
registers are therefore placed in the row of their pin before global placement, at the outer edge of the strip,
and every clamp is placed beside the tile pin that it isolates. On the first placement the farthest
sample register lies 4.0 um from its pin, and the path from pin to register takes 29 ps at SS (placement with a
stand-in tile of the expected size, before the clock tree).

Per tile band of 51.6 um, the west strip holds 175 input registers, 50 decision registers, 50 clamps, their
gating and the port buffers, about 140 um2 of cells in 960 um2 of rows, and the east strip about as much for the
200 LLR bits. The rows stay sparse so that hold buffers and the port buffers fit beside the fixed registers.

The samples may change at the clock edge, so each sample bit needs hold padding at both corners, and at SS that
padding comes out of the 241.5 ps. From release 1.3 the input stage of each of the 1,401 bits (``eq_smp`` and
``eq_smp_valid``) is built for it:

- The port buffer is a BUFx2 LVT, swapped in after the port buffers are inserted and held with its nets on both
  sides through the flow (``flow/sdm_cluster/place.tcl``). Left free, the placement repair made each one an
  HB1xp67, 33 ps at SS against about 22 ps.
- After the tree, a pair of LVT hold cells goes between buffer and register, the first at least as large as the
  second (``flow/sdm_cluster/clock.tcl``). Each of the ten pairs is timed in place, one corner a session. The
  pair kept is the one whose smaller of setup - 6 ps and 2 x (hold - 4 ps) is largest, with setup at SS and hold
  at the worse corner. The pair and its nets are then held, so no repair moves the balance.
- The final stage makes the choice again on the routed and extracted layout (``flow/sdm_cluster/eco.tcl``),
  because the routes move each sample register's clock arrival. The slow corner's session writes the slacks of
  every pair, and the fast corner's session adds its own, chooses by the same rule, changes the cells that differ
  and routes them again. The choice is written to ``reports/6_final.sample_hold.txt``.

The top's other hold repairs take LVT hold cells too.

A channel needs room only for one clock gate, 41 clamps and a few setting buffers, under 10 um2 in 630 um2 of rows,
and it is 7.56 um tall because the halos take 4 um of it. Release 1.4's tile is 0.54 um shorter than its slot, and
it sits in the middle of the slot on its pins' track grid, so the channels measure 7.99 to 8.18 um from tile to
tile. The plan allows up to 12 um.

``scan_en`` reaches 3,835 loads (the scan flops, the tile clock gates and the eight tiles) through a tree that is
built after the first global placement from the loads' places (``scan_enable_tree`` in ``flow/lib/scan.tcl``).
Each node halves its loads twice at the median of the longer side, until a group holds at most 48 loads within
40 um, width and height added. A leaf is a BUFx4 and an inner node a BUFx12, each placed at the load nearest its
group's centre, and the tree's cells and nets are held. The floorplan check counts at most 8 buffers from the pin
to a scan flop, the port buffer included. The span limit keeps a leaf from running along a whole channel. In a
trial with leaves of up to 64 loads, one leaf spanned the die's width and broke the slew limit at the status
registers in the channels.

Pins
----

Every port keeps the place that it had in release 1.3, so that the chip can take a new release without moving a wire.
The floorplan reads the places from ``flow/sdm_cluster/ports.tsv``, which ``scripts/port_map.py`` wrote from release
1.3's routed DEF. There, each bit of ``eq_smp``, ``eq_dec`` and ``fec_llr`` had been placed level with the tile pin
that it feeds or comes from, on the same layer, so every tile faces its own bits and the wires through the strips
run straight. The tile puts 233 pins on its west edge and 201 on its east edge, alternately on M4 and M6, at about
0.12 um, and at least two tracks were kept between pins of one layer. ``clk``, ``rst_n`` and ``eq_smp_valid`` enter
the west edge at mid-height, in the channel between the two lanes, and ``fec_llr_valid`` leaves the east edge there.
The 162 APB, power manager and scan pins share the south edge on M5, where the pin placer had set them from release
1.3's netlist. Release 1.4's tile pins lie up to 0.39 um from release 1.3's against the cluster, and the floorplan
check still finds every bit level with its own tile. The integration notes list the moves of releases 1.3 and 1.4.

Power grid and bumps
--------------------

``flow/sdm_cluster/bumps.csv`` is the bump map. It drives both the grid script and the sign-off feed points
(``flow/sdm_cluster/power_sources.toml``, generated from it). Rows A to I run north to south and columns 1 to 4
west to east. Row E, the centre row, carries VDD_AON on its four sites, and the other 32 sites alternate VSS and
VDD_SW, 16 of each.

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - straps
     - where
   * - M1, M2
     - VDD_AON, VSS
     - rails
     - strips and channels
   * - M5, M6
     - VDD_AON, VSS
     - 0.12 and 0.288 um at 5.4 um
     - strips and channels
   * - M7
     - VDD_AON, VSS
     - 0.544 um at 10.8 um
     - strips and channels
   * - M7
     - VDD_SW, VSS
     - 0.544 um at 10.8 um, between the others
     - over each tile, onto its M6 pins
   * - M8, M9
     - VDD_SW, VSS, VDD_AON in turn
     - 1.5, 1.5 and 2.0 um at 8.333 um
     - whole die

The mesh repeats six times a bump pitch (8.333 um), with the first VDD_SW strap 4.17 um from the die edge. Every
pad then sees the same pattern, and two M9 straps of each supply lie wholly under every 16 um pad. Sign-off is fed
at five points, 3 um apart, along each such strap, ten points a bump, since one point a bump reads far more drop on
the thin M9 (0.4 ohm a square). The grid script checks that every feed point lies on the centre line of a strap of
its net.

Release 1.3 changed the grid in two places, both for the higher power at 113.4375 GBd:

- The mesh straps of VDD_AON are 2.0 um wide and those of VDD_SW and VSS 1.5 um, on the centre lines of release
  1.2's 1.75 um straps (``flow/sdm_cluster/mesh.tcl`` and ``pdn.tcl``). VDD_AON is fed only at the four bumps of
  the centre row and carries the top's current up to 225 um to the die's ends, while VDD_SW and VSS alternate on
  every other bump. With 1.75 um straps VDD_AON dropped 2.14% at the workload's power and 113.4375 GBd, against
  its 2.0%, with the worst point at the die's north end and the rise spread over the whole height, so the mesh
  carried the loss. Neighbouring straps stay at least 1.027 um apart, as before. The grid tool lays one stripe
  pattern a layer, so the script lays every strap at 1.5 um and widens the VDD_AON straps about their centres.
- Inside the tile, VDD_SW and VSS run on M6 pairs at 5.4 um, and the top's M7 straps land on them. A ninth pair
  stands 1.5 um inside the core's north edge (``flow/sdm_tile/pdn.tcl``). The last 3.5 um of rows there, where the
  clock leaves stand beside the control pins, were fed only through the M5 straps from the eighth pair. Release
  1.2's tile dropped 0.380% on VSS there, at clock leaves in the top rows, against its 0.4% share, and dynamic
  power rises about 7% at 113.4375 GBd. The pair adds 16 landings a net, so the tile's supply pins grew from 128
  to 144 shapes a net.

IR budget
---------

The limit is 3% at 1.25 times the workload's power. Static drop is linear in the current, so at the workload's own
power the two levels may drop 3 / 1.25 = 2.4% together, shared as 0.4% in the tile and 2.0% (14 mV) in the top.

The currents below are estimates at 1.6 W/mm2 over the tiles and about 15 mW in the top, until the workload's power
is measured.

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - current (estimate)
     - per bump
   * - VDD_SW
     - 16
     - 130 mA
     - 8 mA
   * - VDD_AON
     - 4
     - 21 mA
     - 5 mA
   * - VSS
     - 16
     - 151 mA
     - 9 mA

Each supply owns one strap in 8.33 um on M8 and on M9 (1.6 um wide in this estimate), about 2 ohm a square per
layer. Spread from a pad over the 5,000 um2 that a VDD_SW or VSS bump serves, this gives about 2 mV (0.3%). VDD_AON
has its bumps in the centre row only, so its current runs up to 200 um north and south along the whole mesh and the
M7 straps of the strips.
Half of it each way over 200 um of the die-wide mesh gives about 14 mV (2.0%), the whole of the top's share.
These are hand estimates. The sign-off drop at the workload's power replaces them.

Spare cells
-----------

Both levels carry groups of spare cells, so that a fault in control logic found after tape-out can be fixed in
the metal layers alone. A group holds what such a fix most often needs: a two-input NAND and NOR to gate a
condition, an AO21 and an OA21 to add a term, an XOR for a compare or parity bit, two inverters and a buffer for
polarity and drive, a two-input mux, and a flop without and a flop with asynchronous reset to add a state bit or
a pipeline stage. The kit has no two-input mux cell, so the AO22 serves as one, with one of the group's inverters
on its select. All are RVT, the first Vt of both levels, and a group is 13 cells with its own TIELO and TIEHI.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - kind
     - cell
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - ``mux``
     - AO22x1
   * - ``inv0``, ``inv1``
     - INVx1
     - ``xor2``
     - XOR2x1
   * - ``buf``
     - BUFx2
     - ``dff``
     - DFFHQNx1
   * - ``ao21``, ``oa21``
     - AO21x1, OA21x2
     - ``dffr``
     - DFFASRHQNx1
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1
     -
     -

Every input is on the group's low tie, clock pins included, except the set pin of the reset flop, which is on
the high tie so that the flop stays cleared. Every output is open. The 13 cells take 1.59 um2 and are placed
around one point in about three rows.

Spacing
~~~~~~~

We want no logic cell farther than 20 um from the centre of a group, so that a fix needs little new wire, and
about 1% of a level's cells in spares. Each region of a level's own rows gets a grid of n x m groups, one at the
centre of each cell of the grid, with the fewest groups that satisfy

  (W / 2n)² + (H / 2m)² ≤ (20 um)²

for a region W wide and H tall, and at least its share by area of the level's least group count. The groups are
then moved to the nearest free sites of the rows, clear of the cells already fixed there.

- The tile is one region, its core of 177.98 x 41.85 um. The reach alone would need 12 groups, so the share
  of 1% (27 groups) sets the count: 9 x 3 groups, 19.8 um apart across and 14.0 um up.
- The top's own rows form a comb: two strips 448 um tall and 6.4 and 7.2 um wide, eight channels 198 um long and
  3.5 um tall, and the south strip 198 x 33 um. One group reaches at most 40 um along such a band, and the bands
  are about 2,570 um long in all, so the reach sets the count here: 12 groups in each strip, 5 in each channel and
  9 in the south strip. The share of 1% (19 groups) would leave cells up to about 70 um from a group.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - share of placed cells
     - farthest logic cell from a group
   * - ``sdm_tile``
     - 27
     - 351
     - 0.97% of 36,314
     - 12.1 um
   * - ``sdm_cluster``
     - 73
     - 949
     - 4.0% of 23,971
     - 19.9 um

In the tile the groups sit on the VDD_SW rows. In the top they sit on the VDD_AON rows of the strips, the
channels and the south strip only. The rows stop at the tile halos, so no spare enters a halo. The top's straps
put no blockage on the rows, and the spares pass the same placement checks as every other cell.

Flow
~~~~

Placement creates the groups after its first global placement and the scan stitch, so no spare flop joins a
chain, and fixes them before the timing-driven placement. The spares, the ties and the tie nets get dont_touch
at once, so no repair, buffering or resizing acts on them. The flops get theirs after the clock tree, because
a dont_touch flop stops the tree builder. Each repair step warns that the ties hold too many pins and leaves
them, as intended.

A spare flop's clock is tied, so the flow's constraint check accepts exactly the spare flops' clock pins as
unclocked and prints their count. Any other unclocked register still stops the flow. The floorplan check counts
the spare flops apart from the chains, under their own exclusion.

The final stage writes ``reports/spares.rpt`` for each level: every group with its centre, and every cell with
its master, place, status, dont_touch and the net on each pin. ``make check-spares-LEVEL`` holds the final DEF
to that report. It fails on a spare that is missing, resized, in another Vt, loaded, with an input off its
group's ties, moved from the report's place, more than 5 um from its group's centre, not FIXED, off a row, in a
tile halo or on another cell, and when a logic cell lies more than 20 um from every group's centre.
``make check-spares-mutants-LEVEL`` runs it on damaged copies, each of which must fail.
