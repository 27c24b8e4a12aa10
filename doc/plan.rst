PAM4 soft demapper cluster
==========================

The cluster turns equalized PAM4 samples of two 200G lanes into hard decisions for the equalizer and 4-bit LLRs for
the extended Hamming (128,120) inner decoder. Each lane runs at 106.25 GBd and delivers 100 seven-bit samples per
cycle of the 1.0625 GHz clock ``clk``, so the cluster takes 200 symbols every cycle with no backpressure. The chip
has four clusters.

The cluster is built as eight identical hardened tiles on the switchable rail VDD_SW under an always-on top on
VDD_AON. Tile t = 4 x lane + quarter takes symbols 25q to 25q+24 of its lane, plus the symbol before them. The top
holds the distribution and return pipelines, the clamps, the APB register file, the power sequencer, the reset
synchronizers and the tile clock gates. Ports and registers are listed in ``interface.rst``.

From release 1.3 the same layout also serves lanes at 113.4375 GBd, with ``clk`` at 1.134375 GHz. The two grades
differ only in the clock period (see Speed grades).

Symbols and levels
------------------

A sample x is an unsigned 7-bit code (0 to 127). A tile tracks four levels L0 to L3, 7-bit unsigned, with initial
values 16, 48, 80 and 112 after a tile reset. The hard decision y is a level index 0 to 3.

The transmitter precodes with 1/(1+D) mod 4, so the data symbol is v[n] = (y[n] + y[n-1]) mod 4. The two data bits
of v are Gray coded:

.. list-table::
   :header-rows: 1

   * - v
     - bit 1
     - bit 0
   * - 0
     - 0
     - 0
   * - 1
     - 0
     - 1
   * - 2
     - 1
     - 1
   * - 3
     - 1
     - 0

Branch-metric slice
-------------------

Each tile has 26 slices. Slice 0 takes the preceding symbol (25q-1), slices 1 to 25 the own symbols 0 to 24. For a
sample x a slice computes:

- the distances d_j = abs(x - L_j) for j = 0 to 3, 7 bits;
- the bins b_j = min(d_j >> 1, 15), so 16 bins of 2 LSB cover distances 0 to 31 and larger distances fall in bin 15;
- the K candidate levels, which are consecutive, starting at level p:

  - K = 2: p = 0 if x < L1, else 1 if x < L2, else 2;
  - K = 3: p = 0 if 2x < L0 + L3, else 1;

- the hard decision: the candidate with the smallest distance, the lower index on a tie;
- the metrics: M_j = T[j][b_j] for each candidate level j, where T is the live metric table. A level that is not a
  candidate takes no part in the pair combiner.

K is a parameter of the tile, fixed at 2 (see Sizing).

Metric table
------------

The live table T holds a 6-bit metric for each level j (0 to 3) and bin b (0 to 15), 384 bits. A shadow table of the
same size takes each rewrite from the tracker and is copied into the live table at a changeover. For a level with
mean absolute error A (in quarter LSB, 4 to 127), the table entry is

- G = floor(333772 / (A x A))
- T[j][b] = min(63, floor((4b + 1)^2 x G / 65536))

This is the Gaussian metric d^2 / (2 sigma^2) in units of 1/4, taken at the bin center d = 2b + 0.5, with
sigma^2 = (pi / 2) x (A / 4)^2 for Gaussian noise. After a tile reset every level has A = 16, which gives the row
0, 0, 1, 3, 5, 8, 12, 16, 21, 27, 33, 40, 47, 55, 63, 63 for all four levels.

Pair combiner
-------------

For own symbol i (slice i+1) and its predecessor (slice i), the combiner forms the sums
S(a, c) = M_prev[a] + M_cur[c] over the K x K candidate pairs (a of the predecessor, c of the symbol). The cost of
data hypothesis v is the smallest S(a, c) with (a + c) mod 4 = v, or 127 when no candidate pair gives v. The two LLRs
of the symbol are

- D_k = min(cost of v with bit k = 1) - min(cost of v with bit k = 0), for k = 0 and 1, a signed value from -127 to
  127, so a positive LLR favors a 0;
- LLR_k = D_k shifted right arithmetically by the lane's ``llr_shift`` (0 to 3), then saturated to -7 to +7, as a
  4-bit two's complement number.

Slicer
------

The decision of own symbol i is the hard decision of slice i+1. Decisions and LLRs of a group that was not valid are
0, and so is ``fec_llr_valid``.

Tracker
-------

The tracker adapts the levels and the table to the signal. It accumulates over windows of exactly 1,024 own
symbols. A window is 41 valid groups: all 25 own symbols of the first 40 groups and own symbols 0 to 23 of the 41st
(40 x 25 + 24 = 1,024). For each own symbol with decision y and sample x it adds, for level y only, 1 to the count
n_y, x to the sum s_y and d_y (the distance to the decided level) to the error sum e_y.

A window starts with the first valid group that uses the current version and arrives while the lane's ``track_en``
is 1. If ``track_en`` is 0 when a valid group of an open window arrives, the window is dropped with its statistics,
and the next window starts as above. Idle cycles do not test ``track_en``. A version that has been computed takes
effect at its changeover whatever ``track_en`` is then. After the 41st group the tracker computes the next version, one level at a time, for
j = 0 to 3:

- if n_j >= 16: L_j' = floor((s_j + floor(n_j / 2)) / n_j) and A_j' = min(127, max(4, floor(4 e_j / n_j)));
- otherwise L_j' = L_j and A_j' = A_j, so that a level that received few symbols, as on a loss of signal, keeps its
  value (the floor of A keeps the table finite);
- the table row of level j is computed from A_j' as above and written into the shadow table.

Changeover
----------

The new version takes effect at a fixed distance from the window: if the last group of a window was on ``eq_smp`` in
cycle w, every group on ``eq_smp`` in cycle w + 512 or later uses the new levels and the new table, and every
earlier group uses the old ones. Inside the tile the levels change at the distance stage and the table is copied from
the shadow one cycle later, so a group never mixes versions. The computation takes fewer than 512 cycles. At the
same changeover ``sts_word`` takes the new levels, ``sts_version`` counts up by one and ``sts_toggle`` changes. The
next window starts with the first valid group of cycle w + 512 or later.

At the tile's ports, with w the tile cycle of the window's last group on ``smp``, ``sts_word``, ``sts_version`` and
``sts_toggle`` change together at tile edge w + 513. That is the edge at which a group on ``smp`` in cycle w + 512
enters the input register, with or without a group.

The table version after reset is 0, with the initial levels, and ``sts_toggle`` changes once at the first edge that
samples the tile's ``rst_n`` high, so that the register file captures the initial status.

Distribution and latency
------------------------

The top registers ``eq_smp`` and ``eq_smp_valid`` in the west strip, in the cycle after they are on the port. A
register per lane holds symbol 99 of the last valid group, and gives tile 4l (quarter 0) its preceding symbol; it is
0 while the datapath accepts no group, so the first group after a reset or a power-up pairs with 0. Tiles of quarters 1 to 3 take symbol 25q-1 of the same group.

Latency is counted port to port, in cycles of ``clk``. A group on ``eq_smp`` in cycle k is registered at these edges:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - k+1
     - top input register (west strip)
   * - k+2
     - tile input register
   * - k+3
     - distances, candidates and decisions
   * - k+4
     - tile decision register, metric lookup
   * - k+5
     - top decision register (``eq_dec`` in cycle k+5); pair sums and max-log
   * - k+6
     - tile LLR register
   * - k+7
     - top LLR register (``fec_llr`` in cycle k+7)

Decisions take 5 cycles against the limit of 6 and LLRs 7 against 13. The top decision and LLR registers take the
clamped tile outputs and load every cycle.

Accepting groups
----------------

The datapath accepts a group only while the tiles are running: out of reset, clocked, and not quiet (see Power). A
group on ``eq_smp`` that is not accepted is dropped, as if ``eq_smp_valid`` were 0, and gives no decisions and no LLR
word. The equalizer can start traffic once ``pm_pdn_ack`` is 0, or count cycles after ``rst_n`` as below.

Resets
------

``rst_n`` and ``apb_rst_n`` each have a two-flop synchronizer that releases on the second rising edge of its
clock. The one of ``rst_n`` asserts at once. The register file's reset reaches the start of an apply, which loads
registers of the power state, so it must assert on an edge of ``apb_clk``: the fall of ``apb_rst_n`` passes two more
stages, and the register file takes its reset at the third rising edge of ``apb_clk`` after the fall (the fourth if
the fall meets the first edge's setup time). The power state on the APB side (sequencer state, isolation,
``pm_pdn_ack``), the applied settings and the status copies and captures are reset only while both resets are
asserted. The tile control on ``clk`` (tile
clock enables and tile reset request) is reset with ``rst_n``.

``rst_n`` alone, with the tiles on, resets the clk domain of the top and the tiles: the pipelines empty, the tiles
return to the initial levels and table, version 0, and the tracker starts a new window. The settings in use are
kept. The power state is kept. Counting the first rising edge of ``clk`` after ``rst_n`` rises as edge 1, the first
group accepted is the one sampled at edge 24 (on ``eq_smp`` in cycle 23); groups of earlier cycles are dropped.
The register file reads the tiles as not running and their status as 0 until they run again. With ``rst_n`` held, a
power-down still runs to OFF, and a power-up waits in WAKE or OPEN until ``rst_n`` is released, because the tile
control held in reset reports the tiles stopped and quiet.

``apb_rst_n`` alone resets the register file (``LANEn_CFG`` to its defaults). The datapath runs on undisturbed, with
the settings in use, the power state and the status captures kept. Transfers whose access phases end at the first
or second edge after the fall still take effect. An apply that starts by the second edge completes, and one still
pending at the third is lost. After the release the register file performs one load of the applied settings into
the datapath, the same as an apply without new values, so an apply in flight at the reset completes. If a load is in flight when ``apb_rst_n`` is released, the reload waits for it like a pending apply.
That reload is a load in flight, so ``APPLY`` bit 0 reads 1 until it completes, a few ``apb_clk`` cycles with ``clk``
running. The status captures follow the tiles through the reset, so the first read that takes effect returns the
captured word and version, and a changeover shows after its toggle has passed the synchronizer, as at any other time.
A transfer whose access phase ends at or after the third rising edge of ``apb_clk`` after ``apb_rst_n`` rises takes
effect; earlier transfers are ignored and read 0.

The first access after the release is timed as follows. Edge 1 is the first rising edge of ``apb_clk`` after ``apb_rst_n``
rises, and the register file's synchronized reset is released at edge 2. An access phase ends at the edge at which
the register file samples ``apb_psel`` and ``apb_penable`` both at 1. The first transfer that takes effect has its
setup phase from edge 1 to edge 2 and its access phase from edge 2 to edge 3. Its write is taken at edge 3, and a
read returns its data during that access phase. A transfer whose access phase ends at edge 1 or 2 completes without
error, writes nothing and reads 0.

The power state has a two-flop synchronizer of its own on each clock, whose input is asserted while both ``rst_n`` and
``apb_rst_n`` are. Like the other two, it asserts at once, releases on the second rising edge of its clock after the
first of the two resets rises, and is bypassed by ``scan_mode``. With ``apb_rst_n`` released first, ``pm_pwr_good`` at
1 and ``pm_pdn_req`` at 0, the sequencer passes ``pm_pwr_good`` through its synchronizer at edges 3 and 4, sets its
supply fault flop at edge 5, sees it at edge 7 and leaves OFF at edge 8. ``PWR_STATUS`` reads 0x100 in transfers whose
access phases end at edges 3 to 7, 0x110 (bit 4 set) at edge 8 and 0x111 (WAKE) from edge 9. If ``clk`` is stopped at
that release, the clk side acknowledges the reload at its fifth rising edge: edges 1 and 2 release its reset, edges 3
and 4 pass the request through its synchronizer and edge 5 loads the settings.

The testbench checks these edges from both sides. ``rst_apb`` runs writes and reads whose access phases end at edges
1 and 2, which must be ignored and complete without ``apb_pslverr``, and at edges 3 and 4, which must take effect. A
read of an unmapped address completes without error at edge 2 and gives ``apb_pslverr`` at edge 3. Its last part,
``power_reset``, which also runs alone as ``+test=power_reset``, releases ``apb_rst_n`` first with ``clk`` stopped,
twice, and reads ``PWR_STATUS`` at every edge from 3 to 10 over the two releases. After each release it then runs
a burst of ``clk`` edges (4 after the first release, 5 after the second), waits 6 ``apb_clk`` cycles with ``clk``
stopped, runs a burst of 3 more ``clk`` edges and reads ``APPLY`` 4 ``apb_clk`` cycles later. With 4 and then 3
edges the acknowledge rises at ``clk`` edge 5, the first of the second burst, and ``clk`` stops before the request
falls, so the reload must still be in flight. With 5 and then 3 it rises at the end of the first burst and falls at
the last edge of the second, so the reload must be done. The ``supply_fault`` part of ``fault`` also reads at edge 3,
with ``apb_rst_n`` alone released and ``clk`` stopped.

Each clock must run for at least three cycles while its resets are asserted.

No register may take into its D logic a reset that asserts at once unless that reset also resets it, since a fall
close to a clock edge could then reach some of its bits and not others. ``make check-reset-domains`` checks this on
the top's synthesized netlist.

Settings
--------

The APB side holds the written settings (``LANEn_CFG``) and an applied copy (``LANEn_APPLIED``). A write of 1 to
``APPLY`` marks an apply pending. When no load is in flight, a pending apply copies the written settings into the
applied copy and requests a load. The clk side loads the applied copy into the datapath's settings on the request and
acknowledges it (a four-phase handshake through two-flop synchronizers), so the applied copy is stable while the clk
side reads it. An apply written while a load is in flight stays pending, at most one, and takes the written settings
as they are when it starts. ``APPLY`` completes without wait states; its busy bit is 1 while an apply is pending or a
load is in flight. A load is in flight until the APB side has seen the acknowledge fall, which the clk side lowers
three ``clk`` edges after the request falls. With ``clk`` stopped a load waits, and so does a pending apply, so busy
stays 1. With ``clk`` running, a load completes within 12 ``apb_clk`` cycles of the ``APPLY`` write that starts it,
or of the end of the load that it waited for.

A load changes the settings between two cycles. A group that is inside a tile when its lane's settings change may
use the old or the new ``llr_shift`` and ``track_en``, so software applies new settings with traffic stopped when
it needs every LLR of a known scale.

Status
------

Each tile holds its status word and version and changes ``sts_toggle`` when they change. The top keeps a copy of
each tile's status on ``clk``, which loads the word and version at the edge after the toggle changes. It loads only
while the tile is out of reset and its isolation has been open for a cycle through a synchronizer, because during a
reset or while the clamps open the tile's status can change at any edge. The first load after each stop takes the
status whatever the toggle and is marked as a new start. The copy has a toggle of its own, which changes with every
load. After a load the copy holds until the APB side has acknowledged it, and a change that comes meanwhile is
loaded once the acknowledge has passed a two-flop synchronizer on ``clk``. The eight copies share one clock gate,
which is open while the isolation is seen open, while any copy is still live, has not yet marked its restart or
waits for an acknowledge, and while both resets are asserted, so with the tiles isolated every copy stops once it
has seen the isolation close. The word and version of each copy sit behind a second gate that opens for a load,
and the acknowledge synchronizers behind one that opens while a copy waits for its acknowledge.

The APB side passes each copy's toggle through a three-flop synchronizer. In the cycle after a change has passed
it, the capture sets its toggle reference to the new value, which is the acknowledge, and takes the copy if it
keeps that load. Every load therefore arrives once and in order, and the copy holds it from three ``apb_clk`` edges
before the take until after the acknowledge. While a tile is isolated or not running, its captured word and version
are cleared, so ``TILE_STS`` reads 0 and ``TILE_VER`` shows it not running. After a clear the capture keeps only a
start load, which arms it, and then only loads of the same start. A tile that restarts before its stop has cleared
the capture therefore shows its old status until the clear.

The clamps can close at a supply fault while a capture is enabled, in any state of the sequencer. A load that they
cause, with clamped or mixed bits, is made at or after the fall of ``pm_pwr_good``, so its toggle passes the third
stage no earlier than the two-flop supply flag lowers the enable, and the capture is cleared first. This holds at
the arming as at any other take. A load made before the fall holds the tile's own status and may be taken.

A changeover shows in ``TILE_STS`` and ``TILE_VER`` only after the copy has loaded it and its toggle has passed the
synchronizer, so reads whose access phases end at the first four ``apb_clk`` edges after it return the previous
values. A changeover shows within 6 ``apb_clk`` cycles. At a start the copy loads the tile's status one ``clk``
edge after the tile control reports it running at a power-up, and two edges after it at a restart after ``rst_n``,
where the report comes with the release of the tile's reset. The capture arms two ``apb_clk`` edges after the
running flag has passed its synchronizer (three if an ``apb_clk`` edge comes between the report and the load). If
the copy loaded a changeover just before the stop, the start load waits for its acknowledge, which comes within
five ``apb_clk`` cycles and three ``clk`` cycles of that load.

Power
-----

In the module's low-power state the board removes VDD_SW, which feeds all eight tiles, while VDD_AON and the APB
side stay on. Every tile output (decisions, LLRs, status and scan outputs) passes an AND2 clamp in the top, forced to
0 while isolation is asserted. The clamp enable comes from always-on APB-domain logic, so it holds with ``clk``
stopped. A quiet flag, synchronized into ``clk``, forces the return registers' inputs to 0 from before isolation is
asserted until after it is released, so no stale word leaves with valid high. The return registers are clocked
while the tiles are, and hold 0 while their clock is gated (see Clock gating).

The sequencer runs on ``apb_clk``:

.. list-table::
   :header-rows: 1

   * - state
     - isolation
     - tiles
     - quiet
     - ``pm_pdn_ack``
     - leaves when
   * - OFF
     - on
     - gated, reset
     - on
     - 1
     - power good, no request, and the clk side reports the tiles stopped: to WAKE
   * - WAKE
     - on
     - clocked, reset held then released
     - on
     - 1
     - the clk side reports the tiles running: to OPEN
   * - OPEN
     - off
     - running
     - released
     - 1
     - the clk side reports quiet released: to ON
   * - ON
     - off
     - running
     - off
     - 0
     - a request: to DRAIN
   * - DRAIN
     - off
     - running
     - on
     - 0
     - the clk side reports quiet: to ISOLATE
   * - ISOLATE
     - on
     - reset, then gated
     - on
     - 0
     - the clk side reports the tiles stopped: to OFF
   * - SHUT
     - on
     - reset, then gated
     - on
     - 0
     - the clk side reports the tiles stopped: to OFF

The clk side holds the tile reset for at least 16 clocked edges before it reports the tiles running, and after the
request to stop it asserts the tile reset for 4 clocked edges before it gates the clocks. With ``clk`` stopped the
sequence waits. A request withdrawn or raised part-way finishes the sequence under way first. With ``clk`` running,
a power-down from ON reaches OFF within 12 ``apb_clk`` cycles of the request, and a power-up from OFF with power good
reaches ON within 14 of the request's fall.

When quiet is requested the datapath stops accepting groups, within 4 ``apb_clk`` cycles and 4 ``clk`` cycles of a
power-down request raised in ON, and the return registers take the tile outputs for six more cycles, so every
accepted group leaves with its decisions and LLRs. They are then forced to 0 until quiet is released. Groups in
flight at ``rst_n`` or at a supply fault are lost.

``pm_pwr_good`` falling is a supply fault. It clears an always-on flop asynchronously, which closes the clamps at once
and keeps them closed, however short the fall. The sequencer sees the flop through a synchronizer and from any state
but OFF goes to SHUT, and so through a full power-up sequence, with tile reset, before isolation is released again.
The clamps stay closed even if the sequencer, seeing the fault a few cycles late, passes through OPEN first.
The flop is set again only in OFF with the synchronized ``pm_pwr_good`` at 1.

Release 1.2 adds a sticky record of the fault for firmware, ``PWR_STATUS[9]`` (``supply_fault``). Each entry into
SHUT sets it, and only a write of 1 to that bit or ``apb_rst_n`` clears it, the set winning in a cycle that has both.
It sits in the register file on the APB clock, in the always-on top, with the asynchronous clear of the register
file's reset, so it holds through the tile power-down and the power-up after it. In release 1.2 it is made from a
spare flop by a metal-only change of release 1.1's layout (``doc/integration.rst``), so it is not on a scan chain.

Test
----

Full scan with muxed scan flops. Tile chains stay inside each tile, four per tile, and reach the top's ports through
their clamps. The top has four chains on ``clk`` and one on ``apb_clk``. With ``scan_mode`` = 1 isolation is off,
since both rails are up, and the reset synchronizers pass their reset inputs straight through. The tester changes
``rst_n`` and ``apb_rst_n`` only with both test clocks stopped, so the crossings check takes them as static in
``shift``. The reset synchronizers, the supply fault flop and the ``supply_fault`` flag are the only flops with an
asynchronous reset, and stay out of the chains.
Clock gates take ``scan_en`` on their test enable.

Speed grades
------------

Release 1.3 offers the cluster at two grades, for lanes at 106.25 GBd and at 113.4375 GBd. ``clk`` runs at one
hundredth of the symbol rate, so its period is 941.18 ps at the first grade and 881.54 ps at the second. Function,
pipeline, ports and registers are the same at both. We close one layout of each level at the faster clock and sign
that one layout off at both grades, so both grades share one footprint, bump map and set of views.

The equalizer and the inner decoder are finished neighbours, and their interface logic does not speed up with our
clock. Their delays therefore stay at 612 ps on ``eq_*`` (samples in, decisions out) and 420 ps on ``fec_*``, with a
least delay of 0, and the whole of the shorter period is taken inside the block. The west edge leaves
881.54 - 612 - 28 = 241.5 ps from the pin to the setup of the first sample register, 59.6 ps less than the 301.2 ps
of the first grade, and the same from the decision register to its pin. The east edge leaves
881.54 - 420 - 28 = 433.5 ps (493.2 ps at the first grade) from the LLR register to its pin.

Budgets that are shares of the ``clk`` period scale with the grade. The tile's ports have 45% of the period outside
the tile on each side, which is 423.5 ps at the first grade and 396.7 ps at the second, and the tile keeps
55% of the period less the uncertainty, 489.6 and 456.8 ps, for its own path to or from a port. The bounds on the
asynchronous inputs and the clock crossings are one ``clk`` period. The APB and shift clocks stay at 10 ns, so
their budgets do not change.

.. list-table:: Targets and budgets at the two grades (ps unless a unit is given)
   :header-rows: 1
   :widths: 30 22 22 26

   * - item
     - 106.25 GBd
     - 113.4375 GBd
     - set by
   * - ``clk``
     - 1.0625 GHz, 941.18
     - 1.134375 GHz, 881.54
     - symbol rate / 100
   * - corner
     - SS 0.63 V 100 C, hold also at FF
     - the same
     -
   * - clock uncertainty, setup and hold
     - 28 and 8
     - 28 and 8
     -
   * - OCV
     - 5%, early and late
     - 5%, early and late
     -
   * - ``eq_smp``, ``eq_smp_valid`` input delay, max / min
     - 612 / 0
     - 612 / 0
     - the equalizer
   * - ``eq_dec`` output delay, max / min
     - 612 / 0
     - 612 / 0
     - the equalizer
   * - ``fec_llr``, ``fec_llr_valid`` output delay, max / min
     - 420 / 0
     - 420 / 0
     - the decoder
   * - west edge inside the block, pin to first sample register and decision register to pin
     - 301.2
     - 241.5
     - period - 612 - 28
   * - east edge inside the block, LLR register to pin
     - 493.2
     - 433.5
     - period - 420 - 28
   * - tile ports, outside the tile on each side
     - 423.5
     - 396.7
     - 45% of the period
   * - bound on ``rst_n``, ``apb_rst_n``, ``pm_pwr_good`` and the clock crossings
     - 941.18
     - 881.54
     - one ``clk`` period
   * - APB and power handshake, input and output delay
     - 4,000 / 0
     - 4,000 / 0
     - 40% of 10 ns
   * - scan shift
     - both clocks at 10 ns, 4,000 / 0 at the top's scan ports
     - the same
     - 40% of 10 ns
   * - static IR drop at the workload's power
     - 0.4% tile, 2.0% top
     - 0.4% tile, 2.0% top
     - 3% summed at 1.25 times the power
   * - synthesized cells, ceiling
     - 50,000 tile, 34,000 top
     - 50,000 tile, 34,000 top
     - twice the estimate, size ratio 1.0
   * - routing layers
     - tile M1 to M6, top signals to M7, M8 and M9 power
     - the same
     -
   * - outline
     - tile 180.144 x 44.010 um, top 200 x 450 um
     - the same
     - bump map and floorplan
   * - throughput
     - 200 symbols a cycle, 212.5 Gsymbol/s
     - 200 symbols a cycle, 226.875 Gsymbol/s
     - two lanes
   * - decision latency (limit 6 cycles)
     - 5 cycles, 4.706 ns (limit 5.647 ns)
     - 5 cycles, 4.408 ns (limit 5.289 ns)
     - the pipeline
   * - LLR latency (limit 13 cycles)
     - 7 cycles, 6.588 ns (limit 12.235 ns)
     - 7 cycles, 6.171 ns (limit 11.460 ns)
     - the pipeline

Each level has one constraints file, which takes the grade from ``SDM_GRADE`` (``106gbd`` or ``113gbd``) and sets the
``clk`` period and the bounds of one period from it. Each level has a sign-off configuration for each grade,
``sdm_tile`` and ``sdm_cluster`` at 106.25 GBd and ``sdm_tile_113gbd`` and ``sdm_cluster_113gbd`` at 113.4375 GBd.
Every mode of a configuration names its grade, and both configurations of a level read the same build. The testbench
runs at the period of each configuration's grade.

The layout flow sets no grade, so the constraints read the faster one, and placement, the clock tree, routing and
their repairs all work at 881.54 ps. The first grade's sign-off then times the same layout with a ``clk`` period
59.6 ps longer.

Synthesis of the tile is the exception. It maps at the 106.25 GBd grade (``synth_grade`` in the tile's flow setup),
so that its netlist sizes the core at 58% in the 155 rows of the present outline, and the layout's repair closes the
faster grade on placed wires. A trial synthesis at 881.54 ps needed 159 rows, a tile 45.09 um tall. Eight such tiles
with their channels, the south strip of at least 27 um and the core margins would need
8 x (45.09 + 7.56) + 27 + 2 x 1.08 = 450.4 um, more than the nine bump rows of the die. The top's synthesis maps at
the faster grade, like the rest of its flow.

West input path at 881.54 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path from a sample pin to its first register is the tightest in the top at both grades. Release 1.2 keeps
release 1.1's sample paths, and ``make path-compare`` recorded the worst of them, ``eq_smp[116]``, at +9.1 ps
(+9.0 ps in release 1.2's own sign-off). The same costs at 881.54 ps sum to 292.1 ps against 241.5 ps, a slack of
-50.5 ps, and a BUFx2 port buffer alone would still leave -39.9 ps. We therefore budget the path stage by stage.
The planned column is a plan and not a result. The 1.3 layout's figures come from its sign-off and from
``make path-compare`` against release 1.2 at placement, after the clock stage and at sign-off.

.. list-table:: Worst sample path at SS, in ps
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - release 1.2 at 941.18 (result)
     - plan at 881.54
   * - input delay
     - 612.0
     - 612.0
   * - setup uncertainty
     - 28.0
     - 28.0
   * - clock: the budget's reference register late against the sample register early
     - 63.7 (537.3 against 473.6)
     - 63.7 at most
   * - port driver and wires
     - 2.4
     - 2.4
   * - port buffer
     - 33.1 (HB1xp67 left by placement repair)
     - 22.5 (BUFx2, held through the flow)
   * - hold padding
     - 169.9 (two HB3xp67)
     - 129.9 at most, one stage
   * - setup time of the sample register
     - 23.0
     - 23.0
   * - slack
     - +9.1
     - 0 with the most padding

The clock costs 63.7 ps because the port budget counts from the mean arrival, with the reference register late
and the sample register early. The 5% OCV on about 512 ps of insertion delay gives about 51 ps of that, and the
two registers' own arrivals differ by about 13 ps. The timer gives a port's launch through the reference pin no
reconvergence credit: release 1.2's worst sample path shares two root buffers with its reference and shows 0 ps of
it. A tree path shared with the reference therefore buys nothing here, and only a shorter tree would. The top's
registers are balanced against the tiles' own registers, which sit about 250 ps behind the tile clock pin, so the
insertion cannot fall much below that of release 1.2 without moving the tile boundary's budgets.

The padding stays because hold does not scale with the period and the samples may change at the clock edge. On
release 1.2's tree the sample registers need about 87 ps of data delay at SS for hold and 44 ps at FF, measured
with the HB1xp67 port buffer (the integration notes, least input delay on the samples), so both corners bind hold.
What a pad costs at SS for the delay it gives at FF is the lever. In release 1.2's sign-off the RVT hold cells on
``eq_smp[116]`` took 2.5 to 2.6 times as long at SS as at FF, with the 5% derates on both. From the kit's tables,
at 20 ps input slew and 1 fF, the ratio is 2.0 for RVT HB3xp67 and 1.8 for LVT HB4xp67, before the derates.

Closure plan at 881.54 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

Tile. Synthesis maps at 106.25 GBd and the layout's repairs work at 881.54 ps with RVT and LVT, as at the first
grade. SLVT is not used unless a path needs it, and at most 28% of cells may be SLVT. Paths that still miss are
read by group and fixed at their cause.

Top clock. The tree is built as in release 1.2: one tree from the ``clk`` pin, sinks clustered by 16 within 40 um,
the levels behind the tile clock gates balanced, and the gates placed in the channels over the tile clock pins.
The gain on the west edge comes from the data side.

Top input stage. Each sample port buffer is a BUFx2 LVT, sized right after ``buffer_ports`` and held with the nets
on both sides for the whole flow. After the tree, each sample bit gets its own hold stage: one LVT hold cell, or an
HB4xp67 with a smaller one behind it. The flow tries each choice in place with both corners loaded and keeps the one
that leaves the larger margin, with setup counted once and hold twice, since a picosecond of hold at FF costs about
two at SS. The stage is then held, and the final hold round leaves it alone. Hold cells elsewhere are still placed by
the repairs.

Top scan enable. ``scan_en`` drives a buffer tree of fanout four, built after the first placement from its loads'
places and held, instead of the chains of up to 45 buffers that the repairs made.

Power and drop. Dynamic power rises with the clock by about 941.18 / 881.54 = 1.068, and leakage is small at TT
(13 uW of the tile's 17.66 mW in release 1.2). Release 1.2's tile VSS drop of 0.380% would become about 0.406%,
over its 0.4% share. Its worst points were clock leaves in the tile's top rows, 3.5 um beyond the last M6 supply
pair, so the tile gets one more M6 pair, the ninth, 1.5 um inside its north edge. The top's VDD_AON drop of 1.821% would
become about 1.94% of its 2.0%, and is read again on the new layout.

Constraints
-----------

Each level has one SDC. The layout flow reads it with no mode set, and sign-off reads it once for each mode that
``SIGNOFF_MODE`` names: ``func``, ``shift`` and ``lowpower`` at the top, ``func`` and ``shift`` in the tile. Case
analysis acts before any exception. In ``func`` and ``lowpower`` ``scan_mode`` and ``scan_en`` are held at 0, and
``lowpower`` also disables every arc of the eight tiles. ``shift`` is timed as the tester runs it: ``scan_mode`` is
held at 1 and ``scan_en`` is free, so that the shift, the capture that follows it and the change of ``scan_en``
between them are all timed with both clocks at 10 ns. The layout flow holds ``scan_mode`` at 0 and leaves
``scan_en`` free, so that shift paths get hold repair. An exception can therefore cover different endpoints in each
mode.

The tester drives ``scan_en`` with the same timing as the scan inputs, so in ``shift`` the top gives it the same
input delay, 40% of the shift period (4 ns) with a minimum of 0. It enables the chains of both clocks, so the delay
is set against ``clk`` and, added, against ``apb_clk``. Each enable is then checked against its own clock, and the
other clock's copy falls under the crossing bounds below. The tile takes its own port budget of 45% for
``scan_en``, as for its other ports. The layout flow keeps an input delay of 0 on ``clk`` and bounds ``scan_en`` by
the shift period (table below), so its reading, and the layout, are those of release 1.0.

The tile has no exception. The top has twelve that sign-off reads and one that only the layout flow reads.
``make exceptions`` counts the endpoints that each one covers on the final databases of both levels. It takes the
exception back, finds the paths of its ``-from``, ``-through`` and ``-to`` with every other constraint in place, and
sets it again, so an endpoint counts where this exception decides the check. The target fails when an exception
covers no endpoint in a mode that reads it, or when a count cannot be made. Where a bound and a hold false path
name the same paths and cover the same endpoints, they share a row, and each covers the count given.

.. list-table::
   :header-rows: 1

   * - exception
     - ``func``
     - ``shift``
     - ``lowpower``
     - layout flow
     - what it covers, and why
   * - ``set_max_delay``, one ``clk`` period, ``apb_clk`` to ``clk``
     - 2,010
     - 3,486
     - 2,010
     - 2,010
     - The applied settings and the load request, run and quiet synchronizers (9), and through the clamp enables
       every return register (2,001). An enable changes only while the synchronized quiet flag holds the return
       registers' inputs at 0, or at a supply fault. In ``shift`` ``scan_mode`` holds the clamps open, and the
       ``apb_clk`` copy of ``scan_en`` reaches the enables of the ``clk`` chains, the clock gates and the tile pins
       (3,477), which its ``clk`` copy times.
   * - ``set_false_path -hold``, ``apb_clk`` to ``clk``
     - 2,042
     - 3,486
     - 2,042
     - 2,042
     - The same endpoints and the 32 tile chain outputs on ``scan_out``, whose setup side the false path to
       ``scan_out`` takes. Hold between unrelated clocks has no meaning.
   * - ``set_max_delay``, one ``clk`` period, and ``set_false_path -hold``, ``clk`` to ``apb_clk``
     - 269
     - 627
     - 5
     - 627
     - The 256 status word and version bits that are not constant, taken on a change of the synchronized toggle,
       and the first stages of the toggle, acknowledge and report synchronizers. With the tiles off only the
       acknowledge and report synchronizers remain. ``shift`` and the layout flow add the scan enables of the
       ``apb_clk`` chain (358). In ``shift`` the ``apb_clk`` copy of ``scan_en`` times them, and in the flow the
       ``scan_en`` bound below applies.
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``rst_n`` to asynchronous pins
     - 6
     - 6
     - 6
     - 6
     - The clear pins of the ``clk`` and power-state reset synchronizers.
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``apb_rst_n`` to asynchronous pins
     - 6
     - 7
     - 6
     - 6
     - The clear pins of the ``apb_clk`` and power-state reset synchronizers. In ``shift`` also the clear pin of the
       ``supply_fault`` flag (release 1.2), which ``scan_mode`` connects to the port as it does the register file's
       reset.
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``pm_pwr_good``
     - 2
     - 2
     - 2
     - 2
     - The clear pin of the supply fault flop and the first stage of its synchronizer.
   * - ``set_false_path -setup`` to ``scan_out``
     - 37
     - not read
     - 37
     - 37
     - All 37 chain outputs. Each is driven by the last flop of its chain alone: for chains 0 to 31 the tile's last
       flop through the tile's port buffer, the top's AND2 clamp and buffers, for chains 32 to 36 the top's own last
       flop through buffers. The floorplan check traces this wiring on every build. Its only receiver is the
       tester, which samples the chains only in shift, as ``interface.rst`` states. In ``shift`` this exception
       is not read and ``scan_out`` is timed with 40% of the period. Outside shift the port shows the last flop's
       functional value, which nothing samples, so its setup check has no receiver. Hold stays checked.
   * - ``set_false_path -setup`` from ``scan_in``
     - 37
     - not read
     - 37
     - 37
     - The 32 tile chain inputs and the first flops of the top's five chains. The tester drives each port, and
       each reaches exactly one SI pin, that of its chain's first flop, in the top or behind the tile pin. With
       ``scan_en`` at 0 every scan multiplexer selects its data input, so nothing from ``scan_in`` is captured.
       ``make scan-in-paths`` shows this on both final databases, below.
   * - ``set_max_delay`` 10 ns from ``scan_en``
     - not read
     - not read
     - not read
     - 3,835
     - Every scan enable, clock gate test enable and tile ``scan_en``, in the layout flow only. The flow times the
       functional clocks, but ``scan_en`` changes only at the 10 ns test clock, between a shift and a capture.
       ``shift`` times the same paths from the tester's 4 ns, where the tree leaves 3.2 ns to spare.

The asynchronous inputs ``rst_n``, ``apb_rst_n`` and ``pm_pwr_good`` have no input delay, so their paths have no
clock. Their bounds add a check where the timer would have none, and their hold false paths remove no check. We keep
the hold false paths because sign-off asks for the pair on every asynchronous input.

The reset bounds stop at the clear pins because ``scan_mode`` passes ``rst_n`` and ``apb_rst_n`` straight through
the synchronizers. Without that stop they reached 2,098 and 407 endpoints in ``shift``, among them every return
register and ``apb_prdata``. Sign-off's figure ``excepted_endpoints`` sums the counts of every exception over the
three modes, and also counts the 32 tile chain outputs under the ``apb_clk`` to ``clk`` bound in ``func`` and
``lowpower``. It reads 17,174 against our 17,110. While ``shift`` held ``scan_en`` at 1 it read 9,504, and 14,510
before the stop.

Two exceptions cut setup paths inside one clock, the false paths to ``scan_out`` and from ``scan_in`` (``clk``, and
``apb_clk`` for chain 36). Both are read outside shift only, and ``shift`` times every path that they cut.

The one to ``scan_out`` rests on the structure in the table and on the tester sampling the chains only in shift.
No testbench assertion covers it, because the rule binds the tester and not the design.

The one from ``scan_in`` is proved by a timing run. ``make scan-in-paths`` reads the final database of each level
with the constraints of every mode that holds ``scan_en`` at 0, with the exceptions from ``scan_in`` left out and
``scan_en`` held at 0. The kit's scan flop checks SI under two conditions that both need SE at 1, and also has an
unconditioned SI check, which the run drops where conditioned ones exist. The run fails unless every SE pin is at
0 and no path from ``scan_in`` reaches a register or an output. At the top the paths end at the 32 tile pins,
because the tile's model keeps its scan input arcs whatever ``scan_en`` holds, and the tile's run covers the
inside. With ``scan_en`` left free the same runs must fail, and they do at both levels. The equivalence checks
agree: they hold ``scan_en`` at 0 and match every register to the RTL, where no register reads ``scan_in``.

.. list-table::
   :header-rows: 1

   * - level and mode
     - SE pins at 0
     - paths from ``scan_in`` end at
   * - ``sdm_tile``, ``func``
     - 3,327 of 3,327
     - nothing
   * - ``sdm_cluster``, ``func`` and ``lowpower``
     - 3,827 of 3,827 (3,819 scan flops, 8 clock gates)
     - the 32 tile pins ``u_tile_*/scan_in``
   * - either level, ``scan_en`` free
     - none
     - also the first flop of every chain (4 in the tile, 5 in the top)

The layout flow's 10 ns bound from ``scan_en`` stays. It is 4 ns looser than the check of ``shift``, which times
the change of ``scan_en`` at every enable of both levels. Counting the tester's share in the flow as well gave the
same check, but moved the top's timing-driven placement and left its hold at FF at 5.4 ps instead of 8.4 ps, for
paths that already had 3.2 ns of setup slack.

Clock gating
------------

Release 1.4 gates the clock of the registers that load only now and then. Every gate is an ``sdm_clock_gate``
(ICGx1, latch on the low phase, ``scan_en`` on its test enable), so a gated register loads exactly where the
RTL's enable is 1 and shifts whenever ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - flops
     - enable
   * - ``u_table.g_level[j].u_gate_shadow``
     - shadow row of level j, bin select kept
     - 4 x 96
     - ``update_step_q`` = ROW and ``update_level_q`` = j
   * - ``u_table.u_gate_live``
     - live table, hold select removed
     - 384
     - ``table_copy_q`` or not ``rst_n``
   * - ``u_tracker.u_gate_window``
     - ``count_q``, ``sum_q``, ``error_sum_q``, hold select removed
     - 180
     - ``group_take_q``
   * - ``u_tracker.u_gate_result``
     - ``level_next_q``, ``error_q``, ``gain_q``
     - 71
     - ``update_step_q`` = ENTRY, ``divide_done_q``, or not ``rst_n``
   * - ``u_tracker.u_gate_row``
     - ``row_value_q``, ``row_step_q``, ``row_bin_q``
     - 49
     - ``update_step_q`` = ROW or ``divide_done_q``
   * - ``u_tracker.u_gate_divide``
     - ``quotient_q``, ``remainder_q``, ``divisor_q``, ``divide_step_q``
     - 45
     - ``divide_busy_q``, ``divide_done_q`` or ``update_step_q`` = ENTRY
   * - ``u_settings_sync.u_gate_settings`` (top)
     - settings in use on ``clk``
     - 6
     - a load, or not the reset
   * - ``u_clock_gate_datapath`` (top)
     - distribution and return registers
     - 3,416
     - ``datapath_open`` or not ``clk_rst_n``
   * - ``u_clock_gate_status_copy`` (top)
     - the status copies' control flops, the gate below and the word gates
     - 8 x 5
     - ``isolation_open_seen``, a copy's ``live_q``, not its ``restart_q`` or a load not yet acknowledged, or not
       ``clk_power_rst_n``
   * - ``u_clock_gate_acknowledge`` (top, behind the gate above)
     - the copies' acknowledge synchronizers
     - 8 x 2
     - a copy's load not yet acknowledged, or not ``clk_power_rst_n``
   * - ``u_status_copy_t.u_gate_copy`` (top, behind the gate above)
     - word and version of the copy of tile t
     - 8 x 36
     - a load, or not ``clk_power_rst_n``

Each enable is a decode of registers and, where the registers behind it have a reset, the reset itself.

- A gate whose registers are reset takes its reset term from the reset pin or net, never through a flop. The tile's
  reset is synchronous, and a registered term would still be 1 at the first edge after ``rst_n`` rises, so the live
  table would load the shadow copy, which is unknown after power-up and not written before the 41st group.
- ``level_q`` stays ungated. It launches the tile's worst path at 881.54 ps, which has no room for a gate's delay.
- ``version_q``, ``waiting_q`` and ``update_step_q`` stay as they are, with their enables, because the testbench's
  netlist changeover check reads them by their synthesized names. ``make check-bound-names`` fails when a netlist
  lacks one of those names.
- ``group_count_q``, ``group_sum_q`` and ``group_error_q`` load only with a taken group but capture the tile's
  longest paths, from the slices' distance stage. Behind a gate on a trial layout they were clocked 36 ps earlier
  than the slices at SS after extraction, and the paths missed by 0.7 ps, so they stay ungated.
- ``changeover_count_q``, ``window_groups_q``, the divider's busy and done flags, ``update_level_q`` and the slice,
  lookup and pair registers load in most cycles and stay ungated.

The tile's tree balances the levels behind its gates against the free ones, so a gated register launches no later
than before. We compare the live table into the metric lookup and the tracker into the slices with release 1.3 after
the clock stage and at sign-off (``make path-compare``).

Datapath clock in the low-power state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the tiles off, the top's distribution and return registers have nothing to do, and in release 1.3 they and
their tree were most of what the cluster drew in the low-power state. They now sit behind one clock gate.
``datapath_open`` is a register of the tile control with the same next state as the tile clock enables, so the gate
opens at the edge at which the tile clocks are enabled on wake, 18 edges before the first group is accepted. It
closes at the edge at which the tile clocks are gated, after HALT has held the return registers' inputs at 0 for at
least four clocked edges, so they hold 0 while it is closed. The resets of these registers are synchronous, so the gate also
passes every edge while both resets are asserted, and the edges of a reset of ``rst_n`` alone until a two-flop
synchronizer of ``clk_rst_n`` on the free ``clk`` has seen it (the first one to three edges). A chip that holds
``rst_n`` in the low-power state therefore does not clock the datapath again. After ``rst_n`` alone the gate is
closed from then until the tile control leaves STOP, and the distribution and return registers hold their reset
values. The sequencer's clk side, the reset synchronizers, the tile clock gates, the tile control and the status
copies' gate stay on the free ``clk``.

The budgets' reference register, the register nearest the mean clock arrival at each corner, is a distribution or
return register on release 1.7's layout at every corner (``u_distribution.sample_q[506]`` at SS,
``u_return.fec_llr[934]`` at FF, at 113.4375 GBd), behind the same gate as the sample registers, so the gate adds
the same delay to both. At SS with 5% OCV either way, a rise of d in their common insertion
delay costs about 0.1 d of the west input path's margin. The gate therefore belongs in the tree, not as a stage in
front of it.

Power targets
~~~~~~~~~~~~~

The targets are at TT over the workload's full-load window, as sign-off's ``power`` measures it, and for the
low-power state with both clocks running and the tiles off, from a simulation of that state on the final netlist
(``make lowpower-power``). The top's own power is the cluster's less eight tiles. In the low-power state the DSP
datapath is off, the equalizer with it, so the samples are static; the west input stage (1,400 port buffers and
2,800 hold cells, about 1.2 mW at full-load activity) sits ahead of the gate and would draw power on toggling
samples, which ``make lowpower-power`` reports as well.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - target
   * - tile, 106.25 / 113.4375 GBd
     - 18.22 / 19.44 mW
     - at most 17.13 / 18.27 mW
   * - cluster with its tiles, 106.25 / 113.4375 GBd
     - 160.35 / 170.99 mW
     - at most 152.3 / 162.4 mW
   * - the top's own logic at full load, 106.25 / 113.4375 GBd
     - 14.57 / 15.46 mW
     - no more than in release 1.3
   * - low-power state, both clocks running, tiles off, ``eq_smp`` and ``eq_smp_valid`` static
     - 6.15 / 6.56 mW (estimate)
     - at most 0.5 mW at each grade

The derivation starts from release 1.3's sign-off power of the tile at 106.25 GBd (``power/instances.tsv``). A tile
draws 18.22 mW, of which 1.92 mW is its clock tree (158 buffers), 6.64 mW its 3,330 flops and 9.66 mW its logic. A
flop that loads rarely (table, tracker) draws about 1.24 uW, nearly all of it on its clock pin, against 2.4 uW for one
that toggles every cycle. The tree adds about 0.58 uW a flop (1.92 mW over 3,330 flops).

- The table's live and shadow flops draw 0.95 mW and the tracker's newly gated flops about 0.45 mW, 1,116 flops and
  1.40 mW in all. Behind their gates their leaf buffers stop too, about 0.45 to 0.65 mW more at 0.4 to 0.58 uW a
  flop.
- Gated flops still load when their enable is 1. The shadow rows load 16 cycles a level and a tracking period, the
  window accumulators 41 cycles in about 553, the divider about 300. Weighted by these, gating keeps about 85% of
  the 1.85 to 2.05 mW, 1.6 to 1.75 mW.
- Nine gates and their enables cost about 0.05 mW. Removing the live table's and the accumulators' hold selects
  (about 560 cells) saves a little logic power, which we do not count.

That gives about 1.5 mW, 8% of a tile, against the 6% target (1.09 mW). The same shares hold at 113.4375 GBd
(19.44 mW, target 18.27 mW). Eight tiles then give about 12 mW against the cluster's 8.05 mW at 106.25 GBd. The
top's datapath gate is open at full load and saves nothing there. Sizing down off the critical paths and the tree's
settings are held in reserve for a tile that misses.

In the low-power state the top's distribution and return registers (3,416 flops) and their part of the tree stop.
What keeps running on ``clk`` is the sequencer's clk side, the tile control, the reset synchronizers, the settings
in use behind their gate and the ten clock gates of the top, 49 flops, and the part of the tree that reaches them.
Release 1.3's sign-off breakdown puts these at 0.064 mW for the flops and 0.326 mW for the 35 buffers above the 57
sinks that do not sit behind the datapath gate, 0.09 mW of which feed the tile gates across the die. The APB side
(364 flops at 100 MHz, 43 uW, and its 33-buffer tree, 30 uW) and leakage (7 uW) add the rest, 0.48 mW at
106.25 GBd and 0.51 mW at 113.4375 GBd with release 1.3's tree. The target is met only with a lean free branch,
so it is measured on the final netlist and not derived further. The eight status copies lie beside their tiles,
over the whole height of the die. On the free branch, with five control flops and the clock pin of the word's gate
each, they took the state to 0.511 mW at 106.25 GBd and 0.540 mW at 113.4375 GBd. Behind their shared gate they
stop in this state, and the free branch reaches only that gate among them. Release 1.7's layout measures 0.395 mW at
106.25 GBd and 0.416 mW at 113.4375 GBd.

Sizing
------

The parameter that moves size most is K, the number of candidate levels per symbol. The read ports of the metric
table (26 x K selects of 6 bits) are the largest block of the tile. Each read port reaches only the rows that its
candidates can use, 48 entries at K = 2 and 32 at K = 3.

The first synthesis of the tile (slow corner, RVT and LVT) gave these counts:

.. list-table::
   :header-rows: 1

   * - K
     - cells, area only
     - cells at 941.18 ps
     - registers
   * - 2
     - 32,075
     - 35,074
     - 3,327
   * - 3
     - 37,838
     - 43,377
     - 3,736

At K = 2 the table and its read ports take about 14,800 cells, the pair combiners 7,300, the slices 4,100 and the
tracker 5,400. K = 2 comes nearest the estimate of 25,000 cells, so K stays at 2, and the planned size of a tile is
corrected to about 35,000 cells, since the estimate left out most of the pair, slice and tracker logic. The tile's
limit of 50,000 cells still holds. The outline grows with the measured area (see ``floorplan.rst``).

RTL freeze
----------

The RTL is frozen at commit fa55c45, after the first whole sign-off of both levels. Its last changes were each called
for by a report: the symbol-99 register cleared while idle (a power-up without ``rst_n`` left a stale preceding
symbol), the tracker's changeover assertion removed (it fired in the top's gate-level runs from an all-ones start,
before any reset), and the clamp enable kept by name (the UPF check found that synthesis had renamed the isolation
signal). A later RTL change needs a reason from a report, a review or a failing test. Since the freeze, the only
RTL change is the changeover assertion restored, checked from the end of the first reset (commit 341fdcf); it stays
out of synthesis, and the netlists are unchanged by it.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area (um2)
     - cells placed at the release run (7b63752)
   * - ``sdm_tile``
     - 180.144 x 44.010 (core 177.984 x 41.850)
     - 7,928 (core 7,449)
     - 35,291
   * - ``sdm_cluster``
     - 200 x 450 (4 x 9 bumps at 50 um)
     - 90,000
     - 24,409 of its own, 306,737 with the eight tiles

Test plan
---------

The testbench ``tb/sdm_cluster_tb.sv`` is written from this specification and ``interface.rst``. It drives the
cluster's ports from the model's segments in ``tests/cases`` and compares ``eq_dec`` and ``fec_llr`` with them in
every cycle, and a port checker holds the outputs known and the APB free of wait states. The twelve runs of
``designs/sdm_cluster.json`` run in Verilator under the sign-off command and in the simulator, in about 20 s of
simulation together. The tile's design file runs the same twelve with ``dut.u_tile_0`` as the tile.

.. list-table::
   :header-rows: 1

   * - run
     - what it adds
   * - ``workload``
     - full rate, latency and symbols per cycle
   * - ``gaps``, ``drift``, ``saturation``, ``unequal``
     - the segment's valid pattern, level drift, loss of signal or unequal noise, and the status after it
   * - ``status_release`` (part of ``drift``)
     - ``unequal`` three times, the second and third after ``rst_n`` alone, with ``apb_rst_n`` alone released so
       that each changeover of the watched tile falls between edges 4 and 5 after the release, with the tile's
       toggle at 1 and at 0; the passes watch ``TILE_VER[0]``, then ``TILE_STS[0]``, then tile 5 of lane 1, and
       back-to-back reads ending at edges 4 and 6 must show the old value, the new one following within eight reads;
       then one ``apb_rst_n`` pulse for each ``TILE_STS[t]`` and ``TILE_VER[t]`` of the eight tiles, read in the
       transfer whose access phase ends at edge 3, which must return the captured word and version; also alone as
       ``+test=status_release``
   * - ``table`` (part of ``unequal``)
     - the ``table`` segment after both resets: one tracked window, then sample pairs whose unsaturated LLR moves
       with a step of 1 in level 3, bin 6 of the reset row until the changeover, and in level 2, bin 12 of the
       rewritten row for 32 groups after it; also alone as ``+test=table``
   * - ``version_count`` (part of ``regs``)
     - the ``steady`` segment, one window that gives every level its reset mean and error back, replayed from the
       first cycle on each new version, so tile 0 changes over eight times without a tile reset; at each changeover
       ``TILE_VER[0]`` must show the old version in the first ``apb_clk`` cycle and the new one, 8 included, within
       eight reads, ``TILE_STS[0]`` the initial levels and the other tiles the same version; also alone as
       ``+test=version_count``
   * - ``update_phase`` (part of ``gaps``)
     - the ``update_phase`` segment after both resets: one window at full rate, then 18 idle cycles at the start
       of the second window, so that its update starts 18 cycles past a whole number of divisions from the first
       update's last row, its changeover and every tile's status after it; also alone as ``+test=update_phase``
   * - ``divider_wrap`` (part of ``saturation``)
     - the ``divider_wrap`` segment after both resets: one window at full rate, then 10 idle cycles at the start of
       the second window, so that its update enters 192 cycles after the first update's last division, six turns of
       the divider's five-bit step count; its changeover and every tile's status after it; also alone as
       ``+test=divider_wrap``
   * - ``hold``
     - ``climb``, which raises the levels to 64, 95, 119 and 127 in three windows, then ``rst_n`` alone and
       ``hold``: both lanes held at code 32 for a whole window, impulses to code 0 from level 0 at 32, random codes
   * - ``rst_main``
     - ``rst_n`` alone in mid-traffic, the first group accepted at edge 24, status during and after the reset
   * - ``status_first_changeovers`` (part of ``rst_main``)
     - 16 power-ups, each followed by ``climb``, with the first changeover after the power-up watched to the bound
       of 6 ``apb_clk`` cycles for each tile in turn at two phases of the segment
   * - ``status_restart`` (part of ``rst_main``)
     - the ``exact_codes`` segment 36 times, with ``rst_n`` falling -2 to 33 cycles after tile 0's second
       changeover and ``TILE_STS[0]`` and ``TILE_VER[0]`` read in turn: versions 1 and 2, then 0, then the initial
       status, which must not show before 16 ``clk`` cycles and one ``apb_clk`` cycle after ``rst_n`` rises and must
       show from 24 cycles and three ``apb_clk`` cycles after it; also alone as ``+test=status_restart``
   * - ``rst_apb``
     - ``apb_rst_n`` alone, transfers ending at edges 1 to 4 (see Resets), the reload behind a load in flight,
       then ``power_reset``: both resets released, ``apb_rst_n`` first with ``clk`` stopped, and the edge at which
       the power state leaves its reset on each clock
   * - ``apb_reset_fall`` (part of ``rst_apb``)
     - ``apb_rst_n`` alone falling 3 ns after an ``apb_clk`` edge with ``clk`` running and the tiles off: applies
       written in transfers ending at edges 0 and 1 after the fall must complete, one written at edge 2 behind a load
       started at edge -1 must be lost, reads ending at edges 1 and 2 must return the register and those at edges 4
       to 7 must read 0; also alone as ``+test=apb_reset_fall``
   * - ``power``
     - power-down in mid-traffic, a request raised during power-up and one withdrawn during power-down
   * - ``drain`` (part of ``power``)
     - three power-downs in mid-traffic at full rate (``short``), each request 3.1 ns later against ``apb_clk``
       than the one before; every group whose decisions leave must also leave with its LLRs, so ``fec_llr`` falls
       quiet exactly two cycles after ``eq_dec``; also alone as ``+test=drain``
   * - ``status_clear`` (part of ``power``)
     - tile 0 at version 1 of ``exact_codes``, then ``rst_n`` or ``pm_pwr_good`` low for 4 cycles and one read of
       ``TILE_VER[0]`` or ``TILE_STS[0]`` ending at each ``apb_clk`` edge 1 to 7 after the fall: the two reads of an
       edge show version 1, both 0 (by edge 5 after ``rst_n``, 7 after ``pm_pwr_good``) or the restarted tile, in
       that order; then ``TILE_VER[0]`` read back to back through a power-down; also alone as
       ``+test=status_clear``
   * - ``status_start`` (part of ``power``)
     - back-to-back reads of every ``TILE_STS`` and ``TILE_VER`` across a power-up from OFF and a restart after
       ``rst_n`` alone, with no traffic, each of which must read 0 or the start value and go from 0 to it once; then
       two restarts a tile with ``rst_n`` released so that ``clk`` edge 24 falls mid-way between ``apb_clk`` edges,
       reading that tile's ``TILE_STS`` at every even and then every odd edge around its start; also alone as
       ``+test=status_start``
   * - ``fault``
     - ``pm_pwr_good`` falling while on, as a 6 ns glitch, in WAKE, and with ``scan_mode`` = 1 and ``clk`` stopped,
       then the ``supply_fault`` flag (below)
   * - ``status_fault`` (part of ``fault``)
     - ``pm_pwr_good`` falling 20 to 97.5 ns after ``pm_pdn_req`` in a power-up from OFF, in steps of 2.5 ns, and
       held low until OFF. Each point takes four runs from both resets with ``clk`` at one phase against ``apb_clk``,
       which read ``TILE_VER[0]`` or ``TILE_STS[0]`` back to back at the even or at the odd edges. Each register must
       read 0, its start value, then 0, and be 0 once the fault has passed, and the running bit must show at exactly
       the edges at which the initial status shows. A power-up to ON must then show every tile's start values; also
       alone as ``+test=status_fault``
   * - ``clk_stop``
     - applies and power-up with ``clk`` stopped, and a power-down with ``clk`` run one edge at a time
   * - ``regs``
     - reset values, read-write and reserved bits, unmapped addresses, read-only registers

The segment runs read ``TILE_VER`` once in the first ``apb_clk`` cycle after each changeover, which must still show
the old version, and then back to back: every read whose access phase ends at the sixth ``apb_clk`` edge after the
changeover or later must show the new version, and none the old one after the new. Each run names the tiles that it watches, so that every tile's capture is read and the tiles of
lane 1 in two runs.

The ``supply_fault`` flag is checked in the second part of ``fault``, which also runs alone as ``+test=supply_fault``.
It stays out of the run lists, because the sign-off bench takes at most twelve runs and the base of the top runs the
same lists with release 1.1's testbench. The part covers:

- a fall of ``pm_pwr_good`` in OFF, which leaves the flag at 0, and a clearing write while it is 0;
- falls in ON, with a read of ``PWR_STATUS`` whose access phase ends at the third and at the fourth rising edge of
  ``apb_clk`` after the fall, which must show ON with the flag at 0 and SHUT with the flag at 1;
- writes with bit 9 at 0, which change nothing, and writes of 1, which clear it;
- a clearing write whose access phase ends one edge after, one edge before and at the entry into SHUT, which must
  leave the flag at 0, 1 and 1;
- the flag kept through a requested power-down and power-up, through ``rst_n`` alone in mid-traffic, and cleared by
  ``apb_rst_n`` alone in mid-traffic, read in a transfer whose access phase ends at edge 4 after it;
- a fall in DRAIN, held there with ``clk`` stopped, where every read that shows SHUT must show the flag;
- falls in OPEN and in ISOLATE, each held there by a short run of ``clk`` that is then stopped, with the state read
  in ``PWR_STATUS[2:0]`` before the fall, where the flag must be set with SHUT and kept through the power-up;
- both resets asserted together with the flag set and released in each order, after which it must read 0, and with
  ``apb_rst_n`` first the sequencer must wait in WAKE until ``rst_n`` is released;
- a fall while ``apb_rst_n`` alone is asserted with the tiles on, where ``pm_pdn_ack`` rises as the sequencer goes
  through SHUT to OFF, but the flag, held clear by the reset, must read 0 after the release.
- falls timed so that the entry into SHUT comes two and one edges before, at, and one and two edges after the last
  edge of the register file's reset (the second rising edge of ``apb_clk`` after ``apb_rst_n`` rises), with ``clk``
  stopped so that SHUT holds. The first read that takes effect must show SHUT for the first three and ON for the
  others, with the flag at 0, and the flag must then read 0, 0, 0, 1 and 1.

The earlier parts of ``fault`` clear the flag after each fall, so each fall must set it again.

With ``scan_mode`` = 1 the clamps stay open through a supply fault, so only the clk side can drop the groups in
flight. ``fault`` stops ``clk`` with the LLRs of five groups inside, drops ``pm_pwr_good`` and runs ``clk`` again,
and some of those groups must be lost rather than drained. ``clk_stop`` runs ``clk`` one edge at a time until the
sequencer leaves DRAIN. The stop request of ISOLATE then crosses a two-flop synchronizer and the tile reset holds
for 4 edges, so after 5 more edges the sequencer must still be in ISOLATE with ``pm_pdn_ack`` at 0.

Changeover assertion
~~~~~~~~~~~~~~~~~~~~

``changeover_on_time`` in ``sdm_tracker`` checks at every changeover that the last group of the window entered the
tile's input register exactly 512 edges before the changeover edge, and that the update of the table has finished.
It starts when the first tile reset that the tracker sees is released, because gate-level runs start from all ones
or random values, and it stays out of synthesis under ``ifndef SYNTHESIS``.

- The bench check runs it on the RTL of both levels, and the simulator runs it on the same runs.
- The top's gate-level runs take the tiles as RTL, so it runs on both netlists of the top, from all ones and from
  random starts.
- Synthesis drops it from the tile's netlists, and the sign-off's gate-level model of the tile keeps no register
  names, so the tile's gate-level runs check the changeover at the ports only, through the LLRs that the model
  compares and the timed ``TILE_VER`` reads.
- ``make check-changeover-netlist`` binds the same rule onto the netlist names of the tracker's ``waiting_q``,
  ``version_q`` and ``update_step_q`` (``tb/sdm_tracker_netlist_check.sv``). A version change out of reset must
  come when ``waiting_q`` has been set for 511 cycles and the update is idle. It runs ``workload`` with all eight
  tiles as the final netlist, started from drawn values, in about 7 minutes. A copy whose changeover count keeps
  bit 0 at 1 must fail on it.

``make check-changeover-fault`` moves the changeover one cycle early in a copy of ``sdm_tracker.sv`` and runs
``workload`` in the simulator. The run must fail, and its first error must be ``changeover_on_time``. It fires in
all eight tiles at 1,010.3 ns, about five cycles before the first LLR mismatch at the ports.

Mutants
~~~~~~~

The mutants check draws 30 mutants over all modules and 20 more in control logic. At the top they fall anywhere in
the cluster, and in the tile's own check they fall inside ``u_tile_0``. The top's figures:

.. list-table::
   :header-rows: 1

   * - testbench
     - all modules
     - control logic
   * - before the runs above (commit 4d7fda0)
     - 28 of 30
     - 16 of 20
   * - with them (commit e8f520a)
     - 29 of 30
     - 19 of 20
   * - with ``hold`` as well
     - 29 of 30
     - 19 of 20

The new checks catch these four:

- ``sdm_tile_ctrl``, ``state_next == RUN`` with bit 0 stuck at 0, so HALT keeps the tile out of reset and the
  return registers open. The test-mode fault of ``fault`` sees all groups in flight leave.
- ``sdm_tile_ctrl``, bit 1 of the HALT count stuck at 1, so the tiles stop after 2 edges of reset. The power-down
  of ``clk_stop`` sees OFF 5 edges after ISOLATE.
- ``sdm_tile_ctrl``, ``report_active`` stuck at 0, so the sequencer leaves ISOLATE without the tiles stopped. The
  power-down of ``clk_stop`` sees OFF with ``clk`` stopped.
- ``sdm_status_capture`` of tile 6, its armed flag inverted, so it captures every second ``apb_clk`` cycle
  without its toggle. The timed read of tile 6 in ``workload`` and ``drift`` sees the new version.

No input sequence can expose the two that remain, for these reasons:

- ``live_q[201]`` of tile 5's table stuck at 0 on one read port. The bit is bit 3 of level 2, bin 1. The live
  table holds either the reset row, which has 0 in bin 1, or rows that the tracker wrote. A written entry of bin 1
  is floor(25 G / 65,536), and A >= 4 gives G = floor(333,772 / A^2) <= 20,860, so the entry is at most 7 and its
  bit 3 is always 0.
- ``write_enable`` stuck at 1 in the term that writes level 0, bin 10 of tile 5's shadow table, so that entry is
  also written outside the row step whenever the update's level is 0 and its row bin is 10. After every row the bin
  count has wrapped to 0, so only a tile reset in the middle of a row at bin 10 leaves 10 outside the row step. That
  reset also cancels the changeover, and the next copy into the live table follows a whole update, whose level 0
  row writes the entry again after the last extra write. The live table never takes a wrong value.

The tile's figures:

.. list-table::
   :header-rows: 1

   * - testbench
     - all modules
     - control logic
   * - the eleven runs of release 1.0
     - 26 of 30
     - 20 of 20
   * - with ``hold``
     - 29 of 30
     - 20 of 20

``hold`` catches three of the four that the eleven runs left in the tile:

- ``g_slice[9]``, bit 6 of the lower candidate level stuck at 0 where that level lies above the sample. Only level
  0 can lie above a sample as its lower candidate, so level 0 must reach 64. A window moves a level at most to the
  midpoint between it and the next level, so level 0 needs three windows at least, and ``climb`` gets there in
  exactly three. The nominal signal that follows puts samples below 64 on own symbol 8, which the mutant decides
  as level 1.
- ``g_slice[16]``, bit 5 of the decided distance stuck at 0, which takes 32 off a level's error sum for every
  sample on own symbol 15 whose distance to its level has bit 5 set. With level 0 at 32 after the held window, an
  impulse to code 0 lies exactly 32 codes away. Symbol 15 gets about a 25th of the impulses, which lowers the
  mean error of level 0 in tile 0 from 40 to 37 and changes its table row from bin 4 up. The random codes at the
  end of ``hold`` read those bins.
- ``!enough`` stuck at 0 where a level with fewer than 16 symbols keeps its value, so such a level takes the
  value of the last update instead of the level in use. The two differ only after a tile reset, which restores
  the levels but not the update's registers. ``hold`` follows ``climb`` and a ``rst_n`` pulse, and its held
  window leaves levels 1 to 3 without symbols, so they must stay at 48, 80 and 112 and not return to 95, 119
  and 127.

No input sequence can expose the fourth, ``count_q[j] + group_count_q[j]`` with bit 10 of the sum inverted.
Inverting the top bit of an 11-bit sum adds 1,024 modulo 2,048. The first group of a window loads the count
without this adder, and every later group of the window passes through it, so a count that the update reads has
taken exactly 40 such additions, 40,960 in all, which is 0 modulo 2,048. The update reads the count only
between the last group of a window and the first group of the next, which overwrites it, and a window cut short
by a reset or by ``track_en`` is overwritten in the same way. This holds for a window in which one level takes
all 1,024 symbols as well, which ``hold`` runs.

Release 1.4's gated RTL draws other mutants. In its record runs the tile's check catches 26 of 30 (one more proved
equivalent) and 18 of 20 in control logic, and the top's 26 of 30 (one more proved equivalent, one set aside by
rule) and 20 of 20. The testbench was locked for that release. Release 1.4.1 frees it, and the same default draw at
113.4375 GBd then gives these outcomes for the survivors:

- The count adder's bit 10 inverted, in the tile again: unobservable, as above.
- Bit 5 of level 1, bin 2 of the shadow table stuck at 0 (tile), and bit 1 of level 2, bin 0 and bit 3 of level 2,
  bin 1 of the live table stuck at 0 (tile 5 at the top): unobservable. A written entry of bin b is
  floor((4b + 1)^2 G / 65,536) with G at most 20,860, so bin 0 is always 0, bin 1 at most 7 and bin 2 at most 25,
  and the reset row has the same bits at 0.
- The clock of level 0's shadow gate inverted (tile): the row loads on the falling edge of the cycle in which its
  enable holds, with the same data, and nothing reads the shadow table before the next rising edge. It is a timing
  fault, which no cycle-level simulation can see.
- Bit 3 of level 3, bin 6 of the live table stuck at 0 (tile 2 at the top, 4 in place of 12 in the reset row):
  caught by the ``table`` part of ``unequal``. Its samples fall 12 and 13 codes from level 3, with level 3 among
  the candidates, while the reset row is in use, and lane 0 runs at ``llr_shift`` 2, so the LLR is unsaturated.
- Bit 0 of level 2, bin 12 of the shadow table inverted at the flop's output (tile): unobservable, although the
  release 1.4 list took it as observable in principle. The shadow flops have no load enable of their own, so on
  every edge of its level's gated clock a bin that is not written loads its own output back, and the inverted bit
  flips on each edge of level 2's row after the one that writes bin 12. A row takes exactly 16 edges, one a bin, so
  bins 13 to 15 give three flips and the output shows the written value again when the row ends. A row cut short by
  a tile reset is never copied, since the reset also cancels the changeover, and the next copy follows a whole row.
  The ``table`` part reads this entry after a rewrite all the same (samples 24 and 25 codes from level 2 with lane 1
  at ``llr_shift`` 3), and a copy of the RTL that inverts the written bit instead fails it.
- ``input_valid_q`` without its reset (tile control): unobservable in the cluster, where the top holds
  ``smp_valid`` at 0 while a tile is in reset, so the register loads 0 at the first edge of the reset anyway.
- ``toggle_q`` without its reset (tile control): unobservable at the ports. The top's copy of a tile's status takes
  the tile's toggle into its reference at every edge while the tile is in reset or clamped, and its first load after
  each start takes the status whatever the toggle. From then on it compares the toggle only with that reference, so
  a toggle inverted from a tile reset on changes neither the edges at which the copy loads nor what it loads. The
  APB side sees only the copy's own toggle, which the copy's reset clears.
- ``scan_mode`` inverted at the bypass of the clk side's power-state reset synchronizer (top): the clk side of the
  power state then leaves its reset as soon as the first reset rises, two edges early. With the clocks running this
  is long before any request comes from the APB side, so ``power_reset`` (part of ``rst_apb``) releases
  ``apb_rst_n`` with ``clk`` stopped and runs ``clk`` edge by edge; the mutant acknowledges the reload at edge 3 of
  ``clk`` in place of edge 5, and ``APPLY`` reads idle too early. Caught by ``rst_apb``.

Two further draws of the tile's check at 113.4375 GBd (``--seed 2`` and ``--seed 3``) on release 1.5's RTL leave
these survivors among others:

- The case match of UPDATE_GAIN stuck at 1 in the divider's start (tile, seed 3): in IDLE, GAIN_AGAIN and ROW a
  division then starts whenever ``divide_done_q`` is 1. The division that ends the last level's gain starts
  another with the row, and while the tracker is idle it repeats every 20 cycles. When the next update enters in
  the cycle of such a division's last step, the step after the entry takes that end as its own, and a level with
  enough symbols takes the low 7 bits of its dividend as the new level. A division takes 20 cycles and a level's
  update 97, or 57 without enough symbols, so at full rate the next update always enters a whole number of
  divisions after that row. The ``update_phase`` segment starts its second window after 18 idle cycles. Caught by
  ``gaps`` (its ``update_phase`` part), which sees the wrong decisions from the second changeover on.
- Bit 3 of the write bin stuck at 1 in the select of level 2, bin 14 of the shadow table (tile, seed 2):
  unobservable. The select then matches bins 6 and 14, so the row writes the metric of bin 6 into bin 14 as well,
  and the write of bin 14 itself follows 8 edges later in the same row. A shadow row is clocked only while the
  update writes its level, with ``scan_en`` at 0 as in every function run. The live table copies the shadow only
  at a changeover, which comes after a whole update, and a tile reset cancels both the update and the changeover.
  Every copy therefore takes bin 14 as its own write left it.
- The divider's busy flag reset to 1 (tile, seed 2): caught by ``saturation`` (its ``divider_wrap`` part) in the
  draw at the release commit, which sees wrong decisions from the second changeover on, as with the busy flag held
  after the last step (below). A first reading had taken this mutant as unobservable, since the division that the
  reset starts ends at most 32 edges after the release and the first update enters 43 edges after it at the
  earliest. That reading is withdrawn; the path from the reset value to the second update was not traced.
- ``take_q`` without its reset (tile, seed 2): unobservable. ``take_q`` loads ``group_taken``, which needs the
  input register's valid flag, and that flag has a reset. A tile reset lasts at least 4 clocked edges in HALT and
  18 in START, and ``rst_n`` alone gates the tile clock at the edge at which the tile reset falls, so the tile
  sees no edge of that reset before START. The valid flag is 0 from the first clocked edge of a reset on, and
  ``take_q`` from the second. Until then the reset holds ``group_take_q``, the only register that takes
  ``take_q``, at 0. The group sums that ``take_q`` feeds load every edge and are read only with
  ``group_take_q``, so at the release the tile is in the same state as with the reset.
- Bit 3 of ``version_q + 1`` stuck at 0 (tile, seed 2): the version wraps from 7 to 0, and no other run makes eight
  changeovers in a tile without a reset. Caught by ``regs`` (its ``version_count`` part), whose eighth changeover
  must read 8.
- Bit 0 of a candidate level stuck at 1 in ``sample >= candidate_level[k]`` (slice 21, tile, seed 3): equivalent,
  although the proof of the mutants check did not finish within its time. The comparison changes only for an even
  level L and a sample equal to L, and there both arms of the distance give 0 (L - sample and sample - L). Every
  other sample falls on the same side of L and of L + 1.
- The clock of the window accumulators' gate inverted (tile 2 at the top, seed 2): a timing fault, as the shadow
  gate's above. The gate's latch then takes ``group_take_q`` while ``clk`` is high, and the accumulators load on
  the falling edge of the cycle in which a group is taken, half a cycle early, with the same data, since every
  input of theirs changes only at rising edges. The accumulators have no reset and are read only by the update:
  its entry follows the edge of the window's last load, and its first division takes the level's sums at the edge
  after that. No group is taken again before the update and its changeover have finished, so every read at a
  rising edge finds the value that the gate's own clock gives.

The top's check at ``--seed 3`` (113.4375 GBd, release 1.5's RTL) leaves two survivors in the tiles' trackers:

- The divider's busy flag set to 1 where it falls after the last step (tile 3, control logic): observable. The flag
  then stays set after every division, and the step count, five bits wide, runs on and reaches step 18 again every
  32 cycles. Within an update each division starts on the end of the one before, and the next level enters 18
  cycles after the gain's last step, so the update runs as in the RTL. After the last level the count runs free
  while the tracker is idle. When the next update enters in a cycle in which the count takes step 18,
  ``divide_done_q`` is set in the following cycle, and a level with enough symbols takes the low 7 bits of its
  dividend as the new level. An update with enough symbols on every level takes 388 cycles and its last division
  ends 18 cycles before it returns to idle, so at full rate the next update enters 182 cycles after that step, 22
  modulo 32. The ``divider_wrap`` segment starts its second window after 10 idle cycles, which makes it 192.
  Caught by ``saturation`` (its ``divider_wrap`` part), which sees wrong decisions and LLRs from the second
  changeover on.
- Bit 3 of the row value stuck at 1 after the row step (tile 5): unobservable in function, with ``scan_en`` at 0.
  The row loads the gain G at the end of the gain's division without this term, and every later bin adds 8 times
  the step to it, so the true value V of bin b is (4b + 1)^2 G and its bits 0 to 2 stay those of G. Setting bit 3
  after each step adds at most 8 to the difference, so the mutant's value of bin b lies between V and V + 8b, at most
  120 above it in bin 15. The metric is bits 16 to 21 of the value, 63 when any higher bit is set. The gain is
  floor(333,772 / A^2) with A from 4 to 127, 108 different values from 20 to 20,860, and for each of them every
  bin whose value lies below 2^22 lies at least 193 below the next multiple of 65,536 (least at A = 8, bin 4). No
  written metric changes, and a saturated bin stays saturated. The value stays below 2^27, 3,721 x 20,860 + 120 at
  most, so no sum wraps. The row registers reload before every row, so a row cut short by a tile reset leaves no
  trace. The difference does reach the metric after the last bin, where the row value takes one more step with
  the write enable low and the bin count wrapped to 0 (with A = 103 the metric of that 17th value is 2 in place of
  1). With ``scan_en`` at 1 in the RTL the shadow gates would open, and after the last level's row bin 0 of level 0
  would take that metric and keep it until the changeover copies it. ``scan_en`` is the scan shift enable, and
  every function run holds it at 0 because on the netlist it shifts the chains. A copy of the RTL with this
  mutation, driven with every error from 4 to 127, wrote the same 1,984 table entries as the RTL.

Two further draws of the top's check at 113.4375 GBd (``--seed 2`` and ``--seed 3``) on release 1.5's RTL leave
these survivors in the top's control logic:

- Bit 0 of the drain count stuck at 0 (``sdm_tile_ctrl``, seed 2): after the quiet request the count runs 6, 4, 2
  and 0 instead of counting down by one, so the return registers close three cycles early. The last accepted group
  then loses its decisions and LLRs, and the two before it lose their LLRs, although every accepted group must
  leave with both. The power-down of ``power`` lets the outputs fall quiet in any cycle, because the request
  crosses into ``clk`` at no known edge. At full rate the last group whose decisions leave is the last one
  accepted, which the ``drain`` part uses. Caught by ``power`` (its ``drain`` part), which sees ``fec_llr`` fall
  quiet in the same cycle as ``eq_dec``, with two more decision words than LLR words.
- ``!load_acknowledge`` inverted in the load enable of the settings in use (``sdm_settings_sync``, seed 3): the
  settings then load from the edge after the acknowledge until the request falls, instead of at the acknowledge.
  The APB side holds the applied copy until the acknowledge has fallen, so every one of these loads takes the
  same value, one ``clk`` cycle later than the RTL. The acknowledge keeps its edge, and so does ``APPLY``. At the
  ports the change shows only in the group that samples its lane's ``llr_shift`` or ``track_en`` in that one
  cycle. That group is inside a tile when the settings change, and the Settings section lets it use the old or
  the new value, so no part is aimed at this mutant. A copy of the RTL with the change, run with ``clk`` stopped
  through an apply of a new ``llr_shift``, gave exactly one LLR word that differs from the RTL. A part could
  catch it only if the Settings section fixed the edge at which a load takes effect. It stays a survivor in
  release 1.5, neither caught nor shown unobservable.
- ``clk_rst_n`` stuck at 0 in the reset term of the datapath clock gate's enable (``sdm_cluster``, seed 3):
  unobservable. The synchronizer of ``clk_rst_n`` gives 1 whenever ``clk_rst_n`` has been high for two edges, so the
  gate then stays open while the tile control is in STOP, where the RTL closes it. In STOP ``accept`` and ``return_enable`` are 0, so the
  distribution's valid flag and symbol 99 registers and the return registers load 0, which they already hold when
  the gate closes after HALT or once the synchronizer has seen a reset. Only the input register, which has no reset and no
  enable, takes other samples. The gate opens at the edge that enables the tile clocks, so at their first edge the
  tiles' input registers take samples that differ from the RTL's, and from the second edge on the same ones. The
  tile reset holds for the 18 edges of START, which keeps the input register's valid flag at 0, and the return
  registers take 0 until RUN. The samples pass every stage of the tiles before the first group is accepted, and no
  register keeps a sample without a valid group. The only difference is the clock power of the low-power state.

The default draw of the top's check at 113.4375 GBd on release 1.6's RTL keeps the two bits of tile 5's live table
above, which are unobservable, and leaves five survivors in the new APB-side logic with release 1.6's testbench.
Two of them are caught by parts added after it:

- The first assertion stage of the register file's reset synchronizer stuck at 0: the register file then takes
  ``apb_rst_n`` at the first edge after its fall, as in release 1.5, in place of the third. Caught by ``rst_apb``
  (its ``apb_reset_fall`` part), whose apply written at edge 0 is lost and whose read ending at edge 2 returns 0.
- Bit 20 of the copy inverted in a capture's first cycle after a clear (tile 7): a wrong ``TILE_STS[7]`` between
  the arming and a later take of the same word. Caught by ``power`` (its ``status_start`` part), which reads every
  tile's ``TILE_STS`` back to back across a start.

The other three are unobservable:

- A status copy's start flag stuck at 0 (tile 2), and the load condition inverted where it sets that flag (tile 6,
  which also leaves it at 0): unobservable with the interface's clocks. The flag matters only when a capture that
  is still enabled from before a stop sees a load of the next start. After ``rst_n`` falls, the tile control's
  running report falls at the next ``clk`` edge, and the capture clears at most four ``apb_clk`` cycles (40 ns)
  later. The next start's first load comes at least 26 ``clk`` edges after that edge (the release through the
  synchronizer, the run request's synchronizer, the step from STOP to START, the 18 edges of START and the copy's
  own two edges), 22.9 ns at 113.4375 GBd, and its toggle then needs three synchronizer stages and the capture's
  own edge, at least 30 ns more. The capture is therefore always cleared first, and an isolation stops a tile for
  far longer. The flag keeps the order should the ratio of the clocks change.
- The copy's toggle without its reset (tile 2): unobservable, as ``toggle_q`` without its reset. A capture loads
  its reference from its synchronizer when it arms and takes the copy at the arming whatever the toggle, so the
  toggle's parity after both resets changes neither the edges at which it takes the copy nor what it takes.

On release 1.7's RTL, with the copies' shared clock gate, the default draw of the top's check at both grades picks
no mutant in the gate or its enable and keeps five survivors: the two bits of tile 5's live table and the three
status copy mutants above. It catches 28 of 30 and 17 of 20 in control logic.

Two further draws of the top's check at 106.25 GBd ran on release 1.7's RTL after its release run. The tile's RTL is
the one that the tile's further draws above ran on.

- ``--seed 2``: 29 of 30 and 20 of 20. The one survivor is the clock of the window accumulators' gate inverted
  (tile 2), the timing fault above.
- ``--seed 3``: 26 of 30 and 18 of 20. Three survivors are those above: ``!load_acknowledge`` inverted in the
  settings load (neither caught nor shown unobservable), ``clk_rst_n`` stuck at 0 in the datapath gate's enable and
  bit 3 of the row value stuck at 1 (tile 5), both unobservable. Three are new, in the status path, below.

The three new survivors of ``--seed 3``:

- Bit 1 of the copy's version stuck at 0 where a capture arms (tile 0): unobservable. A capture arms only in the
  first enabled cycle after a clear, and its enable rises only once the tile control's running report, which
  follows the release of the tile's reset, has passed a two-flop synchronizer on ``apb_clk``. The copy loads the
  restarted tile's first status two ``clk`` edges after that release, so the capture takes the tile's reset
  version, 0. Bit 1 is first set at version 2, after two whole windows of 41 groups and their updates, long
  after the arming. ``apb_rst_n`` alone keeps the captures and arms none.
- The copy's toggle inverted while the copy is not live (tile 5): unobservable. The toggle then changes at every
  edge while the tile is in reset or clamped, but the copy's word and version hold there, and its start flag too, so
  a capture that sees these changes while still enabled takes the same word and version again, and one that arms
  after them loads its reference from the synchronizer. Once the copy is live the toggle changes only with a load,
  as in the RTL, and the first load after a start follows the last change of the dead time by one edge, at least
  tens of ``clk`` cycles before the tile's first changeover.
- ``live_q`` without its reset (tile 3): unobservable. While both resets are asserted the tile control holds the
  tiles in reset, so ``live_q`` loads 0 at the first edge, which the shared gate passes during the reset, and
  equals its reset value from then on.

Copies of release 1.7's RTL with each of these three mutations, made in all eight copies or captures at once, pass
every run of the testbench at 113.4375 GBd (sign-off's bench step, 16 of 16 items each).

On release 1.8's RTL each status copy holds a load until the APB side acknowledges it, and a capture arms only on a
start load. A tile toggle that changes at every edge then shows neither a wrong word nor a wrong edge at the start:
the copy loads the same word again after each acknowledge. With the testbench of release 1.7 the default draw of the
tile's check at 106.25 GBd left four survivors in the tracker's status toggle: ``status_started_q`` inverted,
``!status_started_q`` inverted in the logic of ``toggle_q``, ``status_started_q`` stuck at 0, and ``toggle_q``
without its reset (24 of 30). The first three make the toggle change at every edge while the tile runs, so the copy
is waiting for an acknowledge when most changeovers come and loads them up to one round of the handshake late. The
changeover watch of the segment runs now holds every changeover to the bound of 6 ``apb_clk`` cycles that the
Status section gives. Release 1.8's RTL shows the new version in the read that ends at edge 5 or 6 after the
changeover in all 44 watched changeovers at both grades; copies of the RTL with ``status_started_q`` stuck at 0 and
with its test inverted show it at edge 7 or 8 and fail ``workload``, ``gaps``, ``drift``, ``saturation``,
``unequal`` and ``hold`` in the simulator. The default draw catches 26 of 30 and 18 of 20, and its survivors are the
six above: the clock of level 0's shadow gate inverted, bit 0 of level 2, bin 12 of the shadow table inverted, the
count adder's bit 10 inverted, bit 5 of level 1, bin 2 stuck at 0, ``input_valid_q`` without its reset and
``toggle_q`` without its reset. The last stays as argued above in sign-off's two-state runs, which start the toggle
at a value: the interface gives the toggle's changes, not its value. In the simulator's four states the toggle
stays unknown and the copy loads no changeover, so the watch fails there.

The default draw of the top's check at both grades on release 1.8's RTL catches 28 of 30 (two more proved
equivalent) and 19 of 20 in control logic. It keeps the two bits of tile 5's live table above, which are
unobservable, and one survivor in the status copies:

- The copy's toggle without its reset (tile 2): unobservable. The copy and the capture are reset only while both
  resets are asserted, and leave it together once either is released. A toggle that comes out of that reset at 1
  holds the copy (its acknowledge synchronizer is reset to 0) and passes the capture's three stages, which are reset
  to 0, within four ``apb_clk`` edges of the release. That arrival comes before any start: the sequencer leaves OFF
  only after the release, and the tile control runs the tiles only once the isolation is open, so the capture is
  still cleared, and its start reference takes the copy's start flag, which the reset has set to 0, as it was. The
  capture's reference then acknowledges the toggle, the copy is free two ``clk`` edges later, and from then on its
  toggle changes only with a load, as in the RTL, with the parity inverted. Every later arrival is the one that the
  RTL makes, and the copy's start flag, not its toggle, decides what a capture takes. ``rst_n`` or ``apb_rst_n``
  alone resets neither the copy nor the capture, so the RTL itself runs with either parity after such a reset.

Two further draws of the top's check at 106.25 GBd ran on release 1.8's RTL after its release run (``--seed 2`` and
``--seed 3``). They left these survivors in the status path:

- ``restart_q`` stuck at 0 in the load condition of its own logic (tile 5, seed 2): the copy's restart flag then
  clears only on a load whose toggle differs from the reference. At a restart after ``rst_n`` the tile's toggle
  changes at its first edge, so the start load clears the flag as in the RTL. At a power-up the tile's reset was
  released long before, the start load leaves the flag set, and the copy loads the same word again, with its start
  flag flipped, after every acknowledge until the tile's first changeover. That changeover then waits for an
  acknowledge and shows at edge 8 after it in the simulator; by the RTL, a changeover load whose start flag is not
  the capture's would not show until the next changeover (no run was seen to do so).
  The only watched first changeover of tile 5 after a power-up, in ``unequal``, fell between two such loads in
  sign-off's two-state run. Caught by ``status_first_changeovers`` (part of ``rst_main``), which watches every tile's
  first changeover after a power-up at two phases; a copy of the RTL with the change in tile 5's copy fails it at
  both.
- ``start_in != last_start_q`` inverted as the condition of the version's load at the arming (tile 4, seed 3):
  unobservable with the interface's clocks. The version then loads at an arrival before the arming whose start flag
  has not changed, and not at the arming, where the tile's version is 0 as after the clear. After a clear the first
  arrival while the capture is enabled is always a start load: the copy's loads are acknowledged one at a time, so
  at most one is in flight at a stop, and it arrives within four ``apb_clk`` edges of its load, while the running
  flag, low for at least the 23 ``clk`` cycles of a restart, keeps the enable low until at least two edges after it
  rises again. The branch that the mutant changes is taken by no run.

The other survivors of these draws are those of release 1.7's RTL above: the clock of the window accumulators' gate
inverted (tile 2, seed 2), a timing fault; ``!load_acknowledge`` inverted in the settings load and bit 3 of the row
value stuck at 1 (tile 5, seed 3). With ``status_first_changeovers`` the draws catch 29 of 30 and 20 of 20 (seed 2)
and 28 of 30 and 19 of 20 (seed 3).

