Closing both levels at 881.54 ps
================================

Release 1.3 closes one new layout of each level at the 113.4375 GBd grade (``clk`` 881.54 ps) and signs it off at
both grades. These trials decided the flow. Flow figures are the layout tool's own, on extracted wires in the final
stage; sign-off figures come from ``signoff run ... --only slack`` (with ``electrical`` and ``clocks`` where named)
on that trial's layout, at 113.4375 GBd.

Tile
----

Synthesized at 881.54 ps, the tile's netlist grew from 4,296 to 4,405 um2, and the floorplan, which sizes the core
at 58% of the synthesized area, gave 159 rows in place of 155. The tile would have been 45.09 um tall, and eight of
them would no longer fit the top's nine bump rows. Synthesis now maps at 106.25 GBd (``synth_grade`` in
``flow/sdm_tile/setup.tcl``), which gives release 1.0's netlist and outline, and the layout's repairs work at
881.54 ps. The tile closed without SLVT and without a change of RTL:

.. list-table::
   :header-rows: 1

   * - trial
     - rows
     - flow setup at route, final
     - flow hold at FF
     - sign-off at 113.4375 GBd
   * - synthesis at 881.54 ps
     - 159
     - +11.3 ps, not run
     - +12.1 ps
     - not run
   * - synthesis at 941.18 ps
     - 155
     - +7.7 ps, +11.2 ps
     - +11.6 ps
     - setup +16.2 ps, hold +11.0 ps
   * - released (north M6 pair, least input delay 4.25% of the period)
     - 155
     - +8.3 ps, +11.5 ps
     - +12.5 ps
     - whole run: every check but the record (no row yet) passes, setup +17.7 ps, hold +12.4 ps, VSS 0.36%,
       VDD_SW 0.36%

The tile's least input delay of 40 ps broke the grade's port limit of 4.25% (37.5 ps at 881.54 ps), which the
early sign-off of ``sdm_tile_113gbd`` showed. It is now 4.25% of the grade's period in every mode.

Release 1.2's tile dropped 0.380% on VSS, against its share of 0.4%, at clock leaves in the top rows, 3.5 um beyond
the last M6 pair. One more M6 pair 1.5 um inside the north edge brought both rails to 0.36% at the higher power of
113.4375 GBd. The pair is the ninth over the core, not the fourth that the commit message of 4239f75 says.

Top input stage
---------------

The first top at 881.54 ps, with release 1.2's flow, met setup in the flow (+0.9 ps) but left more than 1,000 sample
ends within the final stage's 12 ps hold margin, so the stage stopped. Release 1.2's sample paths had two RVT hold
cells from the repairs behind an HB1xp67 port buffer. We read them in situ: an RVT HB3xp67 took 74.5 ps at SS and
29.2 ps at FF, 2.55 times as long, against about 1.8 for LVT HB4xp67 from the kit's tables. The timer also gave
no reconvergence credit to the input's launch through the budget's reference register, although the two clock
paths shared two root buffers, so a shared tree path buys nothing on this edge.

.. list-table::
   :header-rows: 1

   * - trial
     - sample stage
     - flow, worst
     - sign-off, worst
   * - c1
     - release 1.2's flow (RVT hold cells by repair)
     - setup +0.9 ps, over 1,000 ends within 12 ps of hold
     - not run
   * - c3
     - BUFx2 LVT port buffer held; one LVT HB4xp67 a bit
     - hold -4.9 ps (every bit chose the largest cell)
     - not run
   * - c4
     - pairs of LVT hold cells, chosen with both corners in one session
     - setup +14.4 ps, hold +2.6 ps
     - setup +15.3 ps, hold +2.9 ps
   * - cb5
     - the same, timed one corner a session, hold aimed 4 ps above zero
     - setup -6.3 ps
     - setup -10.3 ps, hold +8.3 ps
   * - cb6
     - chosen again on the routed layout
     - sample ends setup +13.3 ps, hold +10.6 ps
     - setup +5.0 ps, hold +6.9 ps
   * - released (f29963a)
     - the same, setup aimed 6 ps above zero
     - sample ends setup +16.0 ps, hold +9.2 ps
     - whole run: setup +7.7 ps (``eq_smp[274]``), hold +8.0 ps

c4 passed, but its choice rested on a session with both corners loaded, where the port budgets count from one
reference register for both corners, and on placed wires. We compared each bit's slacks in a session of its own on
the sign-off run's database and parasitics. For cb5, chosen on the placed wires one corner a session, sign-off read
setup 1.8 ps worse at the median and 8 ps apart either way (-16.7 to +14.7 ps), more than the window of the worst
bits, because the routes move each sample register's clock arrival. For cb6, chosen on the routed layout, it read
setup 5.8 ps worse at the median (-11.3 to +1.3 ps) and hold 2.3 ps better (-3.0 to +5.4 ps). So the final stage
now chooses each bit's pair again on the extracted layout, changes the cells that differ and routes them again,
with setup aimed 6 ps above zero and hold 4 ps.

Scan enable
-----------

Left to the repairs, ``scan_en`` reached its 3,835 loads through chains of up to 52 buffers in the first trial. A
tree of fanout four from the loads' places, rebuilt as buffer chains by the repairs that followed, was 26 deep. Held
with leaves of up to 64 loads, it was 7 deep but broke the slew limit at the status registers in the channels
(697 ps against 320 ps), where one leaf spanned the die's width. With leaves of at most 48 loads within 40 um it is
8 deep, with no slew, load or fanout miss, and shift setup at SS is +749 ps (+604 ps in release 1.2).

Not checked
-----------

- The per-bit comparison of the flow's choice and sign-off was made on cb5 and cb6, not on the released layout.
- No trial used SLVT, so its share is 0% at both levels and its leakage was not needed.
