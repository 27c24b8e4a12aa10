Top: the ID revision as a metal-only ECO
========================================

We rehearsed a metal-only change on the top's final database with spare cells: the ID register's revision field
goes from 1 to 2 (``ID_VALUE`` 0x5D40_0001 to 0x5D40_0002). The release RTL, scripts and database stay as they
are. The change lives in ``eco/id_revision``:

- ``source.patch`` changes ``ID_VALUE`` in ``rtl/sdm_apb_regs.sv`` and the bench's expected ID in
  ``tb/sdm_cluster_tb.sv``. ``make eco`` applies it to a copy in ``build/eco/id_revision/src`` and synthesizes that
  copy, which gives the netlist that the layout must equal.
- ``sdm_cluster.eco`` joins two spares to the read path of the top's routed database (``flow/lib/metal_eco.tcl``).
- its sign-off configuration signs the result off with the top's locked limits, a ``[frozen]`` table
  against the base database and goals of no added, removed, moved or resized cell and at most six nets routed again.

The base was the spare-cell build of 879c6df: 73 spare groups of 13 cells in the top, and the tile with its own
spares. That build came from a working tree that also held the nets between the ports and their buffers during
placement, so that every port keeps its buffer, and gave the top's final stage a wider hold margin; 879c6df holds
neither yet. ``make eco`` would rebuild the base from 879c6df, so we ran ``make -o build/sdm_cluster/6_final.odb
eco`` to take that build's database as given.

The cut and the join
--------------------

In the top's final netlist the read data leaves the APB read mux in the channel north of ``u_tile_4`` (y = 237 um),
not in the south band, and runs through hold buffers to the port buffers near the south edge:

- bit 0: ``_13494_`` (AND3) drives ``net1455`` into ``rebuffer5197``, then on to the port buffer ``output1455``.
- bit 1 is carried inverted: ``_13506_`` (AO32) drives ``_06279_`` into ``rebuffer5189``, and the inverter
  ``_13507_`` ahead of the port buffer ``output1466`` gives the true bit.
- The decode of an ID read exists already: ``_13607_`` (OR3) drives ``_06358_``, low exactly while a read of word
  0 is in its access phase. It feeds bit 22, one of the ID's ones.

The new value differs from the old one in bits 0 and 1 of word 0 alone, so both bits need an AND with ``_06358_``:
bit 0 is cleared and the inverted bit 1 is cleared while the ID is read. The spare mix has no AND2, but an
OA21 and an AO21 serve as one with their third input left on the group's low tie. Spare group 50, at (60.4, 238.5)
um and 8 um from ``_13607_``, is the nearest; the groups of the south band lie about 220 um away.

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - output, into
   * - ``spare_g50_oa21``
     - A1 ``net1455``, B ``_06358_``, A2 low tie
     - ``eco_id_bit0``, into ``rebuffer5197/A``
   * - ``spare_g50_ao21``
     - A1 ``_06279_``, A2 ``_06358_``, B low tie
     - ``eco_id_bit1_n``, into ``rebuffer5189/A``

One group's cells served, with eleven of its thirteen left. Had the decode not existed, a ten-bit address compare
with the read strobe would have needed more NAND2, NOR2 and inverters than one group holds.

The stage
---------

The stage reads the base database, applies the patch line by line, routes the touched nets again and fills, then
writes the database, DEF and netlist before extraction and reports timing at each corner in its own session. It
stops on a line that names a cell that is not a spare, a pin that is still connected, a net with two drivers, an
input left open, and on any cell added, removed or moved. Each of these was seen to stop it once on a damaged
patch or base (an open ``rebuffer5197/A``, an open spare input, a missing filler in the base, and so on).

The first route used the whole stack, M2 to M7. The router took M5 and M6 for three of the touched nets and moved
a neighbour's wire (``net4354``, a jog from M3 to M5) to make way. With the touched nets' global route held to M2
to M4, only the six touched nets changed. The first sign-off of that result failed in ``frozen``, because the old
wire of ``_06358_`` bridged over M5:

.. code-block:: text

   FAIL  frozen       12 of 14 items passed, 143 s
           fail layer/V4: 1 changes: _06358_ (VIA45 gone from 74.46 237.324)
           fail layer/M5: 1 changes: _06358_ (VIA45 gone from 74.46 237.324)

Keeping that old wire does not help: the router lays a net with new pins afresh. The frozen table therefore frees
M1 to M5 and V1 to V4, and holds V5 and every layer above.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - after the ECO
   * - cells (flow count, fill aside)
     - 24,270
     - 24,270, none added, removed or moved
   * - spares in use
     - 0
     - 2 of 949
   * - nets routed again
     -
     - 6: ``_06279_``, ``_06358_``, ``net1455``, ``spare_g50_lo``, ``eco_id_bit0``, ``eco_id_bit1_n``
   * - wire of those nets
     - 20.7 um
     - 94.2 um
   * - layers changed
     -
     - new wire on M1 to M4 and V1 to V3; one old bridge taken off M5 and V4
   * - router violations
     - 0
     - 0
   * - setup at SS, flow
     - +13.7 ps
     - +13.7 ps
   * - hold at FF, flow
     - +12.4 ps
     - +12.4 ps

Sign-off
--------

The tile with spares was signed off first, since the top's ``levels`` check reads its run:

.. code-block:: text

   SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``make signoff-eco ECO=id_revision`` (``signoff run`` on its configuration, ``-j 6 --out
build/signoff/eco-id_revision``) then passed every check but the record:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  rtl          6 of 6 items passed, 153 s
   PASS  bench        15 of 15 items passed, 539 s
   PASS  gatesim      22 of 22 items passed, 693 s
   PASS  drc          3 of 3 items passed, 4087 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sdm_cluster-id_revision: run once with --record, and commit it
   SIGNOFF FAIL sdm_cluster-id_revision (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

``equiv`` proves the final netlist equal to the netlist synthesized from the changed RTL, and ``rtl`` to the changed
RTL itself. The bench's ``regs`` run reads 0x5D40_0002 from the ID register on the RTL (``bench``) and on the final
netlist (``gatesim``). The frozen figures are cells_added, cells_removed, cells_resized and cells_moved 0, and
nets_rerouted 6; base_layers, ports, pins, outline and every held layer from V5 to M9 show 0 changes.

A new configuration has no row in ``runs/signoff.csv``, so its first whole run fails ``record``. The figures were
then recorded on the same build with ``--only bench,size,placement,routing,power,slack,constrained,exceptions
--record``, which passed those eight checks and wrote 16 rows, equal to the whole run's figures. A second whole run,
which would now pass ``record`` against those rows, did not fit in the time of this rehearsal, so the ECO is not
signed off yet.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdm_cluster`` release 1.0
     - ECO on the spare build
   * - setup at SS, worst mode
     - +21.1 ps
     - +9.1 ps (``eq_smp[116]`` to its sample register)
   * - hold at FF, worst mode
     - +8.4 ps
     - +11.6 ps
   * - placed cells (top)
     - 24,409
     - 24,262
   * - power at TT, workload
     - 155.38 mW
     - 154.35 mW
   * - static drop, VDD_AON, VDD_SW, VSS (limit 2%)
     - 1.877%, 0.668%, 1.018%
     - 1.820%, 0.665%, 0.943%
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The worst setup and hold paths are the sample inputs and the return registers, as in the base. The read path
through the spares lost about 70 ps: in the flow's slow-corner session, ``apb_prdata[0]`` and ``[1]`` had +797 and
+794 ps of setup slack on the base and +727 and +724 ps after the ECO. The spare build's own top was not signed off here, so the change of the worst
slack from release 1.0 belongs to that build and not to the ECO, whose flow figures equal the base's.

Times
-----

- ``make eco`` on the spare build: resynthesis of the changed RTL 4 s, the ECO stage 14 s for both sessions
  (edit, routing and writing about 10 s, of which detailed routing 3 s), the GDS merge about 60 s.
- Sign-off of the tile with spares: 38 min 52 s at 6 jobs.
- Whole sign-off of the ECO: 68 min 19 s at 6 jobs, beside other runs on the machine; DRC took 68 min of it.
- Recording the figures: 25 min 6 s at 6 jobs.

Not checked
-----------

- The base database is a build of a working tree ahead of 879c6df, taken with ``make -o``. Built from 879c6df
  alone, the top would differ, and the patch's buffer names (``rebuffer5197``, ``rebuffer5189``) would have to be
  found again; every other name in it comes from synthesis and stays.
- The DRC deck ran on 180 of the die's 900 windows, and we did not establish that one of them covers the ECO's
  corner of the channel. The routing check reruns the router's rule check over every net, the touched ones
  included, and found no violation.
- Flat timing across the hierarchy and the project's own checks of ``make signoff`` were not run on the ECO. The
  scan chains are untouched: the spares are not in them, and no flop changed.
- The project's own equivalence script is written for the tile; on the top its reference step stops at the kit
  cells inside the clamp and clock-gate wrappers, so the proof rests on the sign-off's ``equiv`` and ``rtl``.
- No round met DRT-1231, so the stage has no handling for it.

Second rehearsal, on the release 1.1 base
-----------------------------------------

The same patch was then applied to the top's final database of the release 1.1 content (the build of commit
379f6af, identical to the release run's) with ``make eco``, and signed off whole with ``make signoff-eco
SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record``. Every name in the patch, the two repair buffers included, was found
unchanged in that database, and the stage again used two spares of group 50 and routed the same six nets again
(``_06279_``, ``_06358_``, ``net1455``, ``spare_g50_lo``, ``eco_id_bit0``, ``eco_id_bit1_n``), with no router
violation.

The first attempt failed ``crossings`` in ``shift``:

.. code-block:: text

   FAIL  crossings    14 of 15 items passed, 270 s
           fail unlisted/shift: 2460 crossings with no [[crossing]] entry: apb_rst_n (asynchronous) to ...

The ECO's configuration was a copy of the top's, made before the shift mode left ``scan_en`` free, and it lacked
the entry that lists the resets as static in ``shift``. The configuration is now built by ``make`` from the top's
own file and the change's part, ``eco/id_revision/signoff.toml`` (commit 9fe40af), so the two cannot drift. The
run was stopped and started again:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 197 s
           base_layers: 0 changes; ports, pins, outline: 0 changes; layer/V5 to layer/M9: 0 changes
   PASS  goals        9 of 9 items passed
           cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 6 (at most 6)
   PASS  equiv, rtl, bench, gatesim, drc, lvs, slack, ir, levels
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sdm_cluster-id_revision: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO is signed off on the release 1.1 base: setup +9.1 ps at SS and hold +11.6 ps at FF, as the base, 154.35 mW,
drop 1.820% on VDD_AON. The ``regs`` run reads 0x5D40_0002 on the RTL and on the final netlist. Its figures are
recorded in ``runs/signoff.csv`` under ``sdm_cluster-id_revision``; the rows that the first rehearsal wrote on the
spare build were not kept. ``make eco`` took about a minute (resynthesis, the ECO stage, the GDS merge), and the
whole sign-off 104 min at 4 jobs beside the release run, most of it in DRC.
