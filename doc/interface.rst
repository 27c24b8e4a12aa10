Interface of the demapper cluster
=================================

The cluster ``sdm_cluster`` takes equalized PAM4 samples of two lanes, 100 symbols per lane per cycle of ``clk``,
and returns hard decisions to the equalizer and 4-bit LLRs to the inner decoder. It is controlled over APB3 on its
own clock ``apb_clk`` and powered up and down by the chip power manager. This note gives what is seen at the ports
and registers, fully enough to verify from. The function behind it is in ``plan.rst``.

Cycles of ``clk`` are numbered by rising edge. A value "in cycle k" is stable between edge k and edge k+1 and is
sampled at edge k+1.

From release 1.3 the cluster has two speed grades, which differ only in the period of ``clk``. A valid group on
``eq_smp`` in cycle k has its decisions on ``eq_dec`` in cycle k+5 and its LLRs on ``fec_llr`` in cycle k+7 at both
grades, so the latencies in ns shorten with the period.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk``
     - decisions, 5 cycles
     - LLRs, 7 cycles
   * - 106.25 GBd
     - 1.0625 GHz, 941.18 ps
     - 4.706 ns
     - 6.588 ns
   * - 113.4375 GBd
     - 1.134375 GHz, 881.54 ps
     - 4.408 ns
     - 6.171 ns

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west
     - main clock, 941.18 ps at the 106.25 GBd grade, 881.54 ps at the 113.4375 GBd grade
   * - ``rst_n``
     - in
     - 1
     - west
     - main reset, active low, asserted asynchronously, released synchronously inside
   * - ``eq_smp_valid``
     - in
     - 1
     - west
     - the 200 samples on ``eq_smp`` in this cycle form a group
   * - ``eq_smp``
     - in
     - 1400
     - west
     - lane l, symbol s (s = 0 earliest) at ``eq_smp[7*(100*l+s) +: 7]``, unsigned code 0 to 127
   * - ``eq_dec``
     - out
     - 400
     - west
     - hard decision (level index 0 to 3) of lane l, symbol s at ``eq_dec[2*(100*l+s) +: 2]``
   * - ``fec_llr_valid``
     - out
     - 1
     - east
     - ``fec_llr`` carries the LLRs of one group
   * - ``fec_llr``
     - out
     - 1600
     - east
     - lane l, symbol s at ``fec_llr[8*(100*l+s) +: 8]``: bits 7:4 the LLR of data bit 1, bits 3:0 of data bit 0
   * - ``apb_clk``
     - in
     - 1
     - south
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - south
     - APB reset (PRESETn), active low, asserted asynchronously; the register file takes it at the third
       ``apb_clk`` edge after the fall (the fourth if the fall meets the first edge's setup time)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - south
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - south
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - read data, valid in the access phase
   * - ``apb_pready``
     - out
     - 1
     - south
     - always 1: no wait states
   * - ``apb_pslverr``
     - out
     - 1
     - south
     - 1 in the access phase of a transfer to an unmapped address
   * - ``pm_pdn_req``
     - in
     - 1
     - south
     - power-down request from the power manager, synchronized to ``apb_clk`` inside
   * - ``pm_pdn_ack``
     - out
     - 1
     - south
     - 1 in the sequencer states OFF, WAKE and OPEN. Four-phase with ``pm_pdn_req``: VDD_SW may be removed once it
       rises after a request raised while it was 0
   * - ``pm_pwr_good``
     - in
     - 1
     - south
     - VDD_SW is within range; asynchronous, a fall is a supply fault
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - south
     - test mode: isolation off, reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 37
     - south
     - chain inputs: bits 4t to 4t+3 for tile t, 32 to 35 the top's ``clk`` chains, 36 the ``apb_clk`` chain
   * - ``scan_out``
     - out
     - 37
     - south
     - chain outputs, same order; tied low in the RTL until the chains are stitched. Valid only in shift: with
       ``scan_en`` at 0 they show the last flop of each chain, which has no reset and reads unknown after a
       power-up until the logic writes it (up to about 1,000 ``clk`` cycles)

Tile ports
----------

The tile ``sdm_tile`` has eight copies, ``u_tile_0`` to ``u_tile_7``. Tile t serves lane ``t / 4`` and quarter
``q = t % 4``, that is symbols 25q to 25q+24 of its lane.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - the tile's gated clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low. The first ``clk`` edge that samples it low clears ``dec``, ``llr`` and
       ``llr_valid``, and groups in flight are lost
   * - ``smp_valid``
     - in
     - 1
     - the group on ``smp`` is valid
   * - ``smp``
     - in
     - 182
     - 26 samples: ``smp[6:0]`` is symbol 25q-1 (the preceding symbol), ``smp[7*(i+1) +: 7]`` own symbol i
   * - ``dec``
     - out
     - 50
     - hard decision of own symbol i at ``dec[2*i +: 2]``
   * - ``llr_valid``
     - out
     - 1
     - ``llr`` carries one group
   * - ``llr``
     - out
     - 200
     - LLRs of own symbol i at ``llr[8*i +: 8]``
   * - ``cfg_track_en``
     - in
     - 1
     - tracking enable of the tile's lane
   * - ``cfg_llr_shift``
     - in
     - 2
     - LLR scale of the tile's lane
   * - ``sts_word``
     - out
     - 32
     - status word: bits 6:0, 14:8, 22:16 and 30:24 hold levels 0 to 3; bits 7, 15, 23 and 31 are 0
   * - ``sts_version``
     - out
     - 4
     - table version, counts changeovers modulo 16
   * - ``sts_toggle``
     - out
     - 1
     - changes once after reset, at the first edge that samples ``rst_n`` high, and once at every changeover, when
       ``sts_word`` and ``sts_version`` change
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the tile's four chains

The tile samples ``cfg_track_en`` while a group is in its input register (cycle k+2 for a group on ``eq_smp`` in
cycle k) and ``cfg_llr_shift`` in the cycle before its LLR register loads (cycle k+5).

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read 0 and ignore writes. A transfer to an address
that is not listed completes with ``apb_pslverr`` = 1, writes nothing and reads 0. A write to a read-only
register is ignored without error.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x5D40_0002 (release 1.1 and earlier: 0x5D40_0001)
   * - 0x004
     - ``PWR_STATUS``
     - RO, bit 9 W1C
     - bits 2:0 the sequencer state (table below); bit 4 the supply fault flop as seen by the sequencer (0 from a fall
       of ``pm_pwr_good`` until it is set again in OFF); bit 5 the datapath accepts groups (see the specification's
       Accepting groups), seen through a two-flop synchronizer, so with ``clk`` running it lags the sequencer state by
       up to three ``apb_clk`` cycles; bit 8 ``pm_pdn_ack``; bit 9 ``supply_fault``, sticky (below)
   * - 0x010
     - ``LANE0_CFG``
     - RW
     - bit 0 ``track_en`` (reset 1); bits 2:1 ``llr_shift`` (reset 1)
   * - 0x014
     - ``LANE1_CFG``
     - RW
     - as ``LANE0_CFG``, for lane 1
   * - 0x018
     - ``LANE0_APPLIED``
     - RO
     - the lane 0 settings last applied, in the layout of ``LANE0_CFG`` (the datapath uses these once the apply
       completes). Reset 3 (``track_en`` 1, ``llr_shift`` 1) while both resets are asserted, and the datapath uses
       the same after them
   * - 0x01C
     - ``LANE1_APPLIED``
     - RO
     - as ``LANE0_APPLIED``, for lane 1
   * - 0x020
     - ``APPLY``
     - RW
     - write bit 0 = 1 to apply both lanes' settings; read: bit 0 busy, bit 1 an apply is pending
   * - 0x040 + 4t
     - ``TILE_STS[t]``
     - RO
     - the ``sts_word`` of tile t (t = 0 to 7) as last captured; 0 while the tile is off or in reset
   * - 0x060 + 4t
     - ``TILE_VER[t]``
     - RO
     - bits 3:0 the tile's table version as last captured; bit 31 the tile is running, set with the first status
       captured after its start and cleared with the word and version

Sequencer states in ``PWR_STATUS[2:0]``: 0 OFF, 1 WAKE, 2 OPEN, 3 ON, 4 DRAIN, 5 ISOLATE, 6 SHUT.

``TILE_STS[t]`` and ``TILE_VER[t]`` show a tile's word and version as the APB side last captured them. A changeover
shows only after the top's copy of the tile's status has loaded it and its toggle has passed a three-flop
synchronizer, so reads whose access phases end at the first four ``apb_clk`` edges after it return the previous
values, and a changeover shows within 6 ``apb_clk`` cycles. Both registers, bit 31 included, are cleared at one edge
once the tile's stop (isolation or ``rst_n``) has passed the synchronizer of its running flag. They take the tile's
first status at one edge once the copy's load of it at the start has passed the three-flop synchronizer. That is two
``apb_clk`` edges after the running flag has passed its own (three if an ``apb_clk`` edge comes between the running
report and the load, which are one ``clk`` cycle apart at a power-up and two at a restart after ``rst_n``), or
later if the copy still waits for the acknowledge of a changeover that it loaded just before the stop. Until the
clear they show the last status from before the stop.
They never show the clamps' output, so after a power-up that a supply fault cuts short they read 0, or the tile's
first status with bit 31 set until the clear. ``apb_rst_n``
alone does not clear them: the first read that takes effect after it, whose access phase ends at edge 3, returns the
captured values.

``PWR_STATUS[9]`` (``supply_fault``) records that the tiles lost their supply. It is set on every entry of the
sequencer into SHUT, in the same ``apb_clk`` edge at which ``PWR_STATUS[2:0]`` becomes 6, and then holds through OFF,
the next power-up and any number of power-downs. A write to 0x004 with bit 9 at 1 clears it; a write with bit 9 at 0
changes nothing, and the other bits of ``PWR_STATUS`` stay read-only. If an entry into SHUT and a clearing write fall
in the same cycle, the flag is set. ``apb_rst_n`` clears it with the register file, at the third ``apb_clk`` edge after the fall, and
``rst_n`` alone does not. The flag is an always-on flop in the top on VDD_AON, so it keeps its value while VDD_SW is
off. A fall of ``pm_pwr_good`` in OFF, where the sequencer does not move, does not set it. Firmware tells release
1.2 from earlier ones by ``ID``: in 1.1 and 1.0 bit 9 reads 0 and a write to 0x004 is ignored.

The flag records only entries into SHUT that happen while the register file is out of reset. The sequencer keeps
running through ``apb_rst_n`` alone, and an entry into SHUT at or before edge 2 after ``apb_rst_n`` rises (SHUT comes
at the third ``apb_clk`` edge after a fall of ``pm_pwr_good``) does not set the flag. Firmware that clears the
flag should read ``PWR_STATUS`` again after the clearing write: a fault between its read and its write sets the flag
before the write and is cleared with it, and only the state bits and bit 4 then show it.
