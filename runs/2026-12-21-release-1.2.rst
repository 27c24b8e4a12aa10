Release 1.2 run
===============

Release 1.2 adds the sticky ``supply_fault`` flag (``PWR_STATUS[9]``) and the ID 0x5D40_0002, made in the RTL and
bench and then in the metals of release 1.1's top by a metal-only ECO from spare cells (``eco/supply_fault``). The
tile is unchanged. The release run was made at the released commit, 9fb368b, from a fresh clone with an
empty ``build/`` (a link to an empty folder), on the machine's 15 cores, with a DRC seed of the change running
beside it. ``make`` builds the tile, then the top's base from release 1.1's sources (``rtl/`` and ``tb/`` with
``eco/supply_fault/source.patch`` taken back), then the change on that base's routed database.

.. code-block:: text

   make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release
   make handoff

What passed
-----------

The build of all three layouts took about 7 minutes. The top's base came out byte for byte as release 1.1's
(``6_final.def`` and ``1_synth.v`` equal to the release 1.1 run's build), and the change as the one that its record
run signed off. The three whole sign-off runs, with the release bars, pass:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sdm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sdm_cluster-supply_fault: 31 passed; not applicable: antenna, rebuilt, faults

The tile's and the base's figures equal those recorded for release 1.1, and the change's equal those of its record
run (``runs/signoff.csv``), to the last digit but the simulator's run time.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sdm_tile``
     - ``sdm_cluster``, base (release 1.1)
     - ``sdm_cluster-supply_fault``, released
   * - setup at SS, worst mode
     - +22.4 ps
     - +9.1 ps
     - +9.0 ps (``eq_smp[116]`` to its sample register)
   * - hold at FF, worst mode
     - +11.8 ps
     - +11.6 ps
     - +11.4 ps
   * - shift at 10 ns, setup SS and hold FF
     - +5,021 ps, +11.8 ps
     - +610 ps, +11.6 ps
     - +604 ps, +11.4 ps
   * - placed cells
     - 35,802, of them 351 spare
     - 24,262 of its own, 949 spare
     - 24,262 of its own, 949 spare (14 used); 310,678 with the tiles
   * - power at TT, workload
     - 17.66 mW
     - 154.35 mW
     - 154.35 mW, 141.24 mW of it in the tiles
   * - static drop at the workload's power
     - VDD_SW 0.312%, VSS 0.380%
     - VDD_AON 1.820%, VDD_SW 0.665%, VSS 0.943%
     - VDD_AON 1.821%, VDD_SW 0.665%, VSS 0.943%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.4%, 98.5%
     - 99.1%, 98.7% (release 1.1's bench)
     - 99.1%, 98.7%
   * - registers
     - 3,327
     - 3,828
     - 3,829
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass

The project's own checks then ran on the same build, on the released top where they read the top's netlist,
database or sign-off run, and all passed:

.. code-block:: text

   floorplan-sdm_tile: 20 passed, 0 failed          spares-sdm_tile: 9 passed, 0 failed
   scan-flush: 4 passed, 0 failed (tile)            scan-flush: 37 passed, 0 failed (released top)
   spares-sdm_cluster: 9 passed, 0 failed (base)    spares-mutants: 15 and 16 passed, 0 failed
   known-outputs: 1 passed, 0 failed (RTL and release 1.2's synthesized top)
   simulation-mutants: 4 passed, 0 failed (the fourth: a clearing write winning over the set fails supply_fault)
   changeover fault on the RTL: fails first on changeover_on_time; on the tile's netlist: BENCH PASS, its damaged copy fails
   powerdown-sim: 3 passed, 0 failed     powerdown-sim-netlist: 3 passed, 0 failed (powerdown, supply_fault, clamps_open)
   upf: 18 passed, 0 failed    upf-damage: 10 passed, 0 failed    upf-read: 6 passed, 0 failed
   exceptions: 0 failed
   scan-in-paths: every level passed with scan_en at 0 and failed with it free
   ir-summary: 3 passed, 0 failed (VDD_SW 1.222%, VSS 1.655%, VDD_AON 2.276% at 1.25 times the workload)
   flat timing, func: setup +9.1 ps at SS, hold +11.4 ps at FF; shift: setup +566.3 ps, hold +11.4 ps
   measure: 18 passed, 0 failed
   boundary figures: build/boundary/boundary.rst, equal to doc/integration.rst's tables

``make handoff`` collected the 19 views with their manifest in 75 s, the top's from the change's build. The
cluster's LEF and Liberty read back agree with its netlist within 0.9 ps on every synchronous port group at both
corners. The spare check of the top reads the base, since the change's used spares are no longer tied.

The change against release 1.1
------------------------------

The patch joins 14 spares of the top: the OA21 and AO21 of group 50 for the ID, five buffers (groups 13, 15, 17,
19 and 52) that carry ``apb_pwdata[9]`` from its pin in the south-east corner to the channel beside the register
file, and for the flag the reset flop, NOR2, OA21 and an inverter of group 49, the NAND2 and NOR2 of group 50 and
the AO21 of group 51. The flag's flop takes its clock from the leaf ``clknet_leaf_0_apb_clk`` and its clear from the
register file's reset ``_06202_`` (``scan_mode ? apb_rst_n : synchronized``), as the register file does. The
router lays 33 nets anew (sign-off's ``frozen`` counts 34), on M2 to M4 for signals and M4 to M7 for the clock leaf,
with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top
     - release 1.2 top
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0 (sign-off ``frozen``, against release 1.1's routed DEF)
   * - spares used, nets routed again
     - 
     - 14 of 949, 33
   * - layers held unchanged (``frozen``)
     - 
     - base layers, and V5 to M9
   * - setup at SS, worst mode
     - +9.1 ps (``eq_smp[116]``)
     - +9.0 ps (``eq_smp[116]``)
   * - hold at FF, worst mode
     - +11.6 ps
     - +11.4 ps
   * - shift, setup SS and hold FF
     - +610 ps, +11.6 ps
     - +604 ps, +11.4 ps
   * - power at TT, workload
     - 154.35 mW
     - 154.35 mW
   * - static drop VDD_AON, VDD_SW, VSS
     - 1.820%, 0.665%, 0.943%
     - 1.821%, 0.665%, 0.943%
   * - wire length
     - 162,926 um
     - 163,672 um
   * - synthesized cells (sign-off ``size``)
     - 12,735
     - 12,737

The layers that change are M1 to M5 and V1 to V4. M5 and V4 change at three places, which the frozen check lists
when it is asked to hold them too: the new via onto the ``apb_pwdata[9]`` pin, which lies on M5, and the old vias
of ``_06358_`` (the ID word's read select) and ``net4311`` (the read access), whose wire rose to M5 and which the
ECO routes anew below it. The patch needs M5 for the pin; every layer from V5 up is held. The first trial took the
word-1 decode from ``net12529``, a buffered copy with wire on M6, and failed the frozen check on V5 and M6
(R4-a); ``_06198_``, the OR gate ahead of that buffer, has the same function and lies on M1 to M3.

``make eco-sink`` reads the change's and the base's sign-off runs in the sign-off's own timer (mode ``func``, times
in ps, each session reproducing the run's worst slacks and recorded clock arrivals):

.. code-block:: text

   clock arrival at spare_g49_dffr/CLK (mean of early and late)    SS 280.10    FF 155.18
   skew of clknet_leaf_0_apb_clk (15 sinks before the change)      SS           FF
     base                                                            0.74        0.83
     change, without the new sink                                    0.78        0.87
     change, with the new sink                                       0.83        0.92
   the reroute moved each of the 15 sinks later by 0.87 to 1.12 ps at SS and 0.36 to 0.63 ps at FF

   worst path of spare_g49_dffr        corner  check             slack   start / end
   into D                              SS      setup           5118.23   apb_paddr[2] / D
   into D                              FF      hold              58.92   u_power_seq.u_sync_supply.second_stage/QN / D
   into RESETN                         SS      recovery        9827.93   u_reset_sync_apb.second_stage/QN / RESETN
   into RESETN                         FF      removal           30.87   u_reset_sync_apb.second_stage/QN / RESETN
   from CLK through QN                 SS      output setup    5396.82   QN / apb_prdata[9]
   from CLK through QN                 FF      hold              61.84   QN / its own D

Hold at FF needs no delay: the least margin into the flop is the removal check of its clear, +30.9 ps, and no
spare buffer went to hold.

Sign-off's ``equiv`` proves the change's final netlist equal to the netlist synthesized from release 1.2's RTL,
and ``rtl`` to that RTL: all 2,036 outputs, all 3,837 next states, and the clocks, resets and sets of all 3,829
registers, one more than release 1.1's 3,828. The flag is ``u_apb_regs.supply_fault_q`` in the RTL and the synthesized netlist, and the
only register of the final netlist that release 1.1 did not clock is ``spare_g49_dffr``, whose QN holds its
complement, so the proof pairs the two by function. No ``[[retimed]]`` entry or other setting was needed, and no
own check stands in.

Function
--------

The bench's ``fault`` run checks the flag in its second part, which also runs alone as ``+test=supply_fault``
(``doc/plan.rst``, Test plan). On release 1.1's RTL with the new bench, ``supply_fault`` fails with 19 errors and
``fault`` with 54, and ``regs`` and ``rst_apb`` fail on the ID; on release 1.2's RTL all twelve runs and
``supply_fault`` pass. The later cases (falls in OPEN and ISOLATE, both reset orders, a fall under ``apb_rst_n``,
and the entry into SHUT swept across the release of the register file's reset) each fail on a copy of the RTL that
the earlier checks let pass. ``make check-sim-mutants`` has a fourth step: a copy of the register file in which a
clearing write wins over the entry into SHUT must fail ``supply_fault``. Coverage is 99.1% of lines and 98.7% of
branches, as in release 1.1.

The power-down simulations include the flag's flop (``runs/2026-12-21-powerdown-supply-fault.rst``): on release
1.1's top netlist ``fault`` fails at each of its 12 new checks; on release 1.2's the flag reads 1 while the tiles are
off and after the power-up, a write with bit 9 at 0 keeps it, a write of 1 clears it, and ``apb_rst_n`` alone clears
it after a second fault, both with RTL tiles and as the whole laid-out cluster.

DRC windows
-----------

The sign-off DRC runs the deck on 180 of the top's 900 windows of 10 um a run, drawn by the seed and weighted to
windows with more wires. ``make drc-windows`` with ``DRC_CHANGED`` lists the windows that hold wire or vias of the
change's 33 nets (``reports/6_metal_eco.nets``) in its routed DEF, with the runs that checked each. The change's
record run (default seed, on the build of ac9f8e5, whose layouts equal the release run's byte for byte) and
``signoff run build/eco/supply_fault/sdm_cluster-supply_fault.toml --only drc --seed 2 -j 3``, 1 h 50 min beside
the other runs, both passed:

.. code-block:: text

   make drc-windows DRC_WINDOW_RUNS="build/signoff/eco-supply_fault .../drc12/seed-2" \
        DRC_CHANGED="build/eco/supply_fault/sdm_cluster/6_final.def build/eco/supply_fault/sdm_cluster/reports/6_metal_eco.nets"
   die 200.000 x 450.000 um: 20 x 45 = 900 windows of 10.000 x 10.000 um, 257 checked at least once
   changed nets: wire in 51 windows, 38 checked

The change's wire lies in 51 windows: 25 in the column of the east strip (x 190 to 200 um, y 0 to 250 um), where
the buffers carry ``apb_pwdata[9]`` north, 17 more in the channel's row at y 230 to 240 um, and 9 in the row above
it. 38 were checked,
34 by the default seed and 4 more by seed 2. These 13 were checked by no run:

.. code-block:: text

   (190,0) (190,10) (190,20)          apb_pwdata[9] from its pin to the first buffer, and that buffer's output
   (180,230)                          eco_pwdata9_3, the fourth buffer's output
   (20,240) to (60,240)               eco_supply_fault_n, the flag's QN towards the read path's NOR2 (5 windows)
   (60,240) to (100,240)              eco_pwdata9, the last buffer's output to the clearing NAND2 (5 windows, one shared)

Seed 3 was started on the same layout and had not ended when this record was written. With the default seed and
seed 2, 257 of the top's 900 windows of release 1.2 have been checked, and 643 have not.

What sign-off left out
----------------------

The notes of both levels' runs are those of release 1.1 (``runs/2026-12-20-release-1.1.rst``), with what covers each
there. The change's run adds none of its own, and its ``mutants`` keep the same three survivors, proved unobservable
in the test plan. The flag is outside the scan chains, so ``equiv`` and ``rtl``, which compare with ``scan_en`` and
``scan_mode`` at 0, and the scan flush say nothing of it in test mode; ``integration.rst`` lists the 12 cells that
scan does not cover.

How the run went
----------------

Times on the machine's 15 cores, with DRC seeds running beside at 3 jobs: build of all three layouts about 7 min,
tile sign-off 32 min at 6 jobs, the base and the released top side by side at 6 jobs each 76 min, own checks 28 min;
``make signoff`` 2 h 23 min (8,596 s) from the clone to the end of the own checks, and ``make handoff`` 75 s. The
change's record run before it took 60 min at 8 jobs.

CI (``bash .ci/run``) passed from a clean clone of 9fb368b with an empty ``HOME``: 8 passed, 0 failed, in 27 min 39 s
at 4 threads, beside a DRC seed. Its function check of the top now runs on the change's configuration, and the
testbench's longer ``fault`` run, which the mutants check repeats for each mutant, took the function step to 18 min.
A run at the default 8 threads on an idle machine was not made.
