Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pins against the
floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own hazards. A
second round of cases came later from a reading of the plan and the requirements, and a third (R3) from a reading of
release 1.0 and its sign-off reports. For release 1.2, R4-a to R4-k came from one reading of the supply_fault
change's specification and spare plan, made while the first trial of the change was laid out, and R4-1 to R4-4
from questions on release 1.1. For release 1.3, G-1 to G-3 came from a review of the plan for the 113.4375 GBd
grade, before its first layout, G-4 and G-5 from a reading of the grade's derivation and closure plan against the
first trial layouts, and R5-1 to R5-5 from questions on release 1.2. For release 1.4, P-1 to P-5 came from a
review of the power and area recovery plan, P-6 to P-10 from a second reading of the specification's derivation
of the targets and of the gating plan, made while the first trial layouts of both levels were built, and R6-1 to
R6-5 from questions on release 1.3. For release 1.5, which began as release 1.4.1 to bring the test evidence of
release 1.4's layouts up to a hand-off, T-1 to T-5 came from a review of the test readiness plan, and T-6 from the
first run of its new bench, which found a fault in release 1.4's status capture. T-7 to T-11 came from a review of
the fix, made by reading the change and running the testbench on copies of the RTL. For release 1.6, T-12 and T-13
came from a reading of release 1.5's APB-side logic, which also found T-7 still a fault. For release 1.7, T-14 came from
release 1.6's release run. For release 1.8, T-15 came from a sweep of a supply fault across a power-up on release
1.7's RTL. Each finding below has the
test or run that covers it. Bench runs are named by their plusargs (``+test=NAME``) in ``tb/sdm_cluster_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Full traffic, then a power-down request. The return registers' clock stopped first, so
       ``fec_llr_valid`` stayed 1 with the last word for the whole low-power state.
     - high
     - The return registers stay clocked. A quiet flag, synchronized into ``clk``, forces their inputs to 0
       (valid first) from before isolation until after its release.
     - ``power``: valid and decisions 0 from quiet to power-up, LLR words counted against the vectors
   * - DR-2
     - A: ``pm_pwr_good`` falls while on; a two-flop synchronizer on 10 ns isolated 11 to 32 ``clk`` cycles
       late. B: ``apb_rst_n`` alone reset the sequencer to isolated while the return registers captured.
     - high
     - ``pm_pwr_good`` clears the supply fault flop directly, which closes the clamps. The power state is reset
       only with both resets.
     - ``fault``; ``rst_apb`` (tiles stay up, LLRs bit-exact)
   * - DR-3
     - At K = 2 a 32-bin table (768 bits, 52 read ports at about 410 cells) made the tile at least 34,000 cells.
     - high
     - 16 bins of 2 LSB with 6-bit metrics, 384 bits a table.
     - first synthesis count at K = 2 and K = 3 in ``runs/``
   * - DR-4
     - One IR feed point a bump read 2.7% on the top's mesh, over its share.
     - high
     - Split 0.4% tile and 2.0% top at workload power. Feed at several points across each bump pad and size the
       M8 and M9 meshes for the current per bump. The tile's supply pins are the landings of the top's M7 straps.
     - the drop check of both levels' whole sign-off runs and ``make ir-summary`` (runs/2026-12-20-top-ir.rst,
       runs/2026-12-20-tile-pin-landings.rst)
   * - DR-5
     - VDD_SW returns with ``clk`` stopped; an APB-side count released isolation onto unreset tiles. A
       ``pm_pwr_good`` fall during power-up was ignored.
     - medium
     - A ``clk``-domain counter holds tile reset for clocked edges and reports back through a synchronizer. The
       fault is checked in every state.
     - ``clk_stop``; ``fault`` (fall during power-up)
   * - DR-6
     - ``rst_n`` alone reloaded unapplied values; a write during the reload cycle was sampled while changing;
       ``apb_rst_n`` alone reset the apply toggle so that defaults were loaded in mid-traffic.
     - medium
     - An applied copy that changes only on apply and only with no load in flight, a four-phase handshake, and a
       stated outcome for each reset.
     - ``rst_main``, ``rst_apb`` (apply in flight)
   * - DR-7
     - Counted from the port, the decision path has five registers, not four, so two spare stages would give 7
       against the limit of 6.
     - medium
     - Latency counted port to port: 5 for decisions, 7 for LLRs, at most one spare decision stage.
     - ``workload`` measures both at the ports; the top's goals hold them to 6 and 13
   * - DR-8
     - 1,024 = 40 x 25 + 24, so a window edge moved through all positions and 41 cycles counted 1,025.
     - medium
     - A window is 41 valid groups with position 24 of the last left out; windows are spaced.
     - ``workload``, ``gaps``, ``drift`` (every rewrite bit-exact against the model)
   * - DR-9
     - Levels and table switched on one edge, so one group took old distances with new metrics.
     - medium
     - Shadow table; levels switch at the distance stage, the table one cycle later; the first group of a new
       version is named (cycle w + 512).
     - ``drift`` (LLRs bit-exact across each changeover in mid-traffic)
   * - DR-10
     - Status read while a tile is off depended on the toggle's last value.
     - low
     - The captured word and its reference are cleared while a tile is isolated or not running.
     - ``power`` and ``rst_main`` (status reads while off and after ``rst_n``)
   * - DR-11
     - ``pm_pwr_good`` looked bound to the south-edge budget.
     - low
     - None to the limits. It has no input delay and a ``set_max_delay`` bound as a listed crossing.
     - early sign-off run in CI (sdc, constrained and crossings)
   * - DR-12
     - ``cells`` at twice the estimate could hide a tile 50% over its size.
     - medium
     - None to the limits. The tile's own count at the first synthesis sets K and is recorded.
     - first synthesis count in ``runs/`` and the README
   * - R2-1
     - A 6 ns fall of ``pm_pwr_good`` between two ``apb_clk`` edges reopened the clamps and the sequencer never
       saw it; a 15 ns fall reopened them before the sequencer reacted.
     - high
     - The fall clears an always-on flop asynchronously; it keeps the clamps closed until the sequencer has been
       through OFF, and the sequencer sees the flop, not the raw input.
     - ``fault`` (6 ns glitch)
   * - R2-2
     - A loss of signal for a window gave the outer levels count 0, so the update divided 0 by 0.
     - medium
     - A level with fewer than 16 symbols in a window keeps its value and its error statistic; the error statistic
       has a floor of 1 LSB.
     - ``saturation`` (loss of signal and recovery, bit-exact)
   * - R2-3
     - ``rst_n`` alone, read as power state, did not reset the tiles, so LLRs of samples from before the reset
       left after it.
     - medium
     - ``rst_n`` alone resets the tiles through the ``clk``-side control, and tracking restarts from the initial
       levels; the first accepted group after release is stated.
     - ``rst_main`` (restart bit-exact from the stated cycle)
   * - R2-4
     - A second apply while ``clk`` is stopped had no stated outcome.
     - medium
     - The write completes without wait states, one apply stays pending, and a busy bit is readable.
     - ``clk_stop``
   * - R3-1
     - The tile's mutants check caught 26 of 30. Its four survivors needed a level held for a whole window, a
       sample 32 codes from its level, level 0 at 64 or above, and a tile reset ahead of a window that leaves a
       level without symbols. The tile's first sign-off record called two of them unreachable, wrongly.
     - medium
     - The ``hold`` run (segments ``climb`` and ``hold``, bit-exact against the model) catches three. The fourth,
       bit 10 of the window count inverted, can't show, since the update reads a count that has passed the
       adder exactly 40 times; the proof is in the test plan of ``plan.rst``.
     - ``hold``; the tile's mutants check, 29 of 30 and 20 of 20
   * - R3-2
     - ``shift`` held ``scan_en`` at 1, so no mode timed ``scan_en`` itself or the capture after a shift, and the
       flow's 10 ns bound on ``scan_en`` was read by no sign-off run.
     - medium
     - ``shift`` holds only ``scan_mode`` at 1 and gives ``scan_en`` the scan inputs' 4 ns on both clocks (the tile
       its 45%). The resets, which reach their registers past the bypassed synchronizers, are listed as static in
       ``shift`` and the tester rule is stated in ``integration.rst``.
     - sign-off ``shift`` at both levels; ``runs/2026-12-20-shift-scan-enable.rst``
   * - R3-3
     - The false paths to ``scan_out`` and from ``scan_in`` outside shift had no proof.
     - low
     - Both proofs stand in the exceptions table of ``plan.rst``. The one from ``scan_in`` is a timing run in which
       every SE pin is at 0 and no path from ``scan_in`` reaches a register or output; it fails with ``scan_en``
       free. The one to ``scan_out`` rests on the traced wiring and the tester rule, with no assertion.
     - ``make scan-in-paths``; the floorplan check's chain trace
   * - R3-4
     - The top's clock stage added 4,188 hold cells, 2,805 of them ahead of the sample registers, since the
       samples' least input delay is 0, and nobody knew what a least delay from the equalizer would save.
     - low
     - ``integration.rst`` states 87 ps (set by the slow corner; 49 ps meets FF alone), which saves the 2,805
       cells, 244 um2 and 0.68 mW, and the clock stage then adds 43 hold cells in the whole top.
     - ``make sample-hold``; ``runs/2026-12-20-sample-hold.rst``
   * - R3-5
     - The README gave "DRC pass" without the sign-off's notes: DRC ran on 36 of the tile's 95 windows and 180 of
       the top's 900, markers of the rules that stock blocks break were not judged, 108 compare points of the RTL
       comparison rest on random cycles, and equivalence held ``scan_en`` at 0 without the scan outputs.
     - medium
     - Further DRC seeds on the release layouts, with the windows that they checked, and every note of both
       levels carried into the release record and the README with what covers it instead.
     - ``make drc-windows``; ``runs/2026-12-20-release-1.1.rst``
   * - R3-6
     - The README gave ``make signoff`` as about an hour on 15 cores; a clean-checkout run took 107 minutes.
     - low
     - The README gives the time measured in the release 1.1 run.
     - ``runs/2026-12-20-release-1.1.rst``
   * - R4-a
     - The ECO routes every net that it touches anew on M2 to M4. ``net12529`` (word address 1, inverted) had wire
       on M6 and V5, so its reroute would change layers that the frozen check holds.
     - high
     - The patch takes the same signal from ``_06198_``, the OR gate ahead of that buffer, routed on M1 to M3. The
       first trial failed the frozen check on exactly this net.
     - sign-off ``frozen`` of the change, 12 of 12
   * - R4-b
     - The ``apb_pwdata[9]`` pin lies on M5 at the south-east corner, 400 um from the register file, while the
       ECO routes signals on M2 to M4, and the east strip is narrow.
     - high
     - Five spare buffers carry it, one every 60 to 80 um; the router reaches the pin through M5 and routes all 33
       nets with no violation. M5 and V4 are among the layers that the change frees.
     - ``make eco`` (0 violations); sign-off ``routing``, ``drc`` and ``frozen`` of the change
   * - R4-c
     - The RTL read by the review still set the flag on the move into SHUT gated by the power reset, which the
       patch's net ``_09603_`` lacks.
     - medium
     - ``shut_entry`` drops the term: the register file's reset holds the flag cleared whenever the power reset is
       asserted. The RTL and the patch were committed together.
     - sign-off ``equiv`` and ``rtl`` of the change, with the spare flop matched to the flag
   * - R4-d
     - A fall of ``pm_pwr_good`` while ``apb_rst_n`` alone is asserted takes the tiles through SHUT, but the flag is
       held cleared, so firmware sees no record.
     - low
     - Stated in ``interface.rst`` as the specified behaviour; the bench checks it.
     - ``fault`` (its supply_fault part)
   * - R4-e
     - ``pm_pdn_ack`` is 1 in WAKE and OPEN, so a power manager that raises a request during power-up may remove the
       supply at once, and the flag then reports a fault.
     - low
     - ``integration.rst`` states the four-phase handshake and that a supply removed in WAKE or OPEN is a fault.
     - ``integration.rst``
   * - R4-f
     - The ECO routes the whole ``apb_clk`` leaf anew, which moves the latency of its 15 other sinks.
     - medium
     - The change's whole sign-off times every mode at SS and FF, and ``make eco-sink`` gives the leaf's arrivals
       before and after and the skew that the new sink adds.
     - sign-off ``slack`` and ``clocks`` of the change; ``make eco-sink``
   * - R4-g
     - Hold on the flag's short loop (QN through the OA21 and inverter to D) and from the APB ports was not known.
     - low
     - Read from the change's sign-off timing; no spare buffer was needed.
     - ``make eco-sink``
   * - R4-h
     - ``apb_rst_n`` reaches one more clear pin in ``shift``, and the reason of the unread-input entry was stale.
     - low
     - The exceptions table gives 7 in ``shift``, from ``make exceptions`` on the change's database; the reason
       names bit 9.
     - ``make exceptions``
   * - R4-i
     - The bench set the flag by falls in OFF, WAKE, ON and DRAIN only, and did not release the two resets in
       either order with the flag set.
     - medium
     - Falls in OPEN and ISOLATE, both release orders, and a fall under ``apb_rst_n`` were added.
     - ``fault`` (its supply_fault part)
   * - R4-j
     - The flag is outside the scan chains: shift leaves it at any value, and scan neither sets nor observes it.
     - low
     - ``integration.rst`` asks for ``apb_rst_n`` after test mode and lists the 12 cells that scan does not cover.
     - ``integration.rst``
   * - R4-k
     - Read-then-clear firmware loses a second fault that comes between its read and its clearing write.
     - low
     - ``interface.rst`` tells firmware to read ``PWR_STATUS`` again after clearing.
     - ``interface.rst``
   * - R4-1
     - The ID rehearsal could not say whether any sampled DRC window covered the change's wire.
     - medium
     - ``make drc-windows DRC_CHANGED=...`` lists the windows that hold the change's new wire with the runs that
       checked them; further seeds ran on the change's layout.
     - ``runs/2026-12-21-release-1.2.rst``
   * - R4-2
     - Release 1.1's clean run was made at 65fa339, and the power-down check changed after it.
     - medium
     - Release 1.2's clean run is made at the released commit; only the README and the run record change after it.
     - ``runs/2026-12-21-release-1.2.rst``
   * - R4-3
     - Top setup fell from +21.1 ps (1.0) to +9.1 ps (1.1), worst path ``eq_smp[116]``.
     - medium
     - The port buffer stayed a hold cell (HB1xp67) in 1.1; in 1.0 the route stage's repair had sized it to BUFx2.
       The base layers are frozen in 1.2, so the fix (every sample port buffer a BUFx2 held through the flow) is an
       input to the next layout change.
     - ``make path-compare``; ``runs/2026-12-21-top-setup-margin.rst``
   * - R4-4
     - The 87 ps least input delay on the samples was measured on release 1.0's layout.
     - low
     - Measured again on release 1.2's: 87 ps at SS, 44 ps at FF.
     - ``make sample-hold``
   * - G-1
     - The draft limits of the grade held ``eq_*`` at 65.025% and ``fec_*`` at 44.625% of the cycle, the first
       grade's 612 and 420 ps as shares. At 881.54 ps that is 573.2 and 393.4 ps, while the equalizer and the
       decoder still need 612 and 420 ps. The limits would pass ``eq_dec`` 38.8 ps and ``fec_llr`` 26.6 ps later
       than the neighbours can take them, and the worst sample path (``eq_smp[116]``) would read -11.8 ps where it
       is -50.5 ps.
     - high
     - The grade's limits keep 612 ps on ``eq_*`` in and out and 420 ps on ``fec_*``, least delay 0. The plan
       derives 241.5 ps inside the block on the west edge and 433.5 ps on the east.
     - sign-off ``sdc`` and ``slack`` of ``sdm_cluster_113gbd``; ``make boundary-figures`` at both grades
   * - G-2
     - At 881.54 ps release 1.2's worst sample path costs 292.1 ps against the 241.5 ps that the west edge leaves:
       clock 63.7, port driver and wires 2.4, port buffer 33.1 (HB1xp67), two hold cells 169.9, setup 23.0. The
       slack is -50.5 ps, and a BUFx2 port buffer (22.5 ps) alone leaves -39.9 ps.
     - high
     - The plan budgets the path stage by stage: a BUFx2 port buffer held through the flow, one sized and held hold
       stage of at most 129.9 ps at SS, and a clock that costs at most release 1.2's 63.7 ps.
     - ``make path-compare`` of the worst sample path against release 1.2, at placement, after the clock stage and
       at sign-off
   * - G-3
     - The size check allows ``size_ratio`` times ``cells``, 1.5 unless set. ``cells`` of 50,000 then lets a tile
       synthesize to 75,000 cells and 34,000 lets the top reach 51,000, three times the estimates of 25,000 and
       17,000.
     - medium
     - ``size_ratio = 1.0`` in all four limits files, so 50,000 and 34,000 are ceilings.
     - the size check of ``sdm_tile``, ``sdm_tile_113gbd``, ``sdm_cluster`` and ``sdm_cluster_113gbd``
   * - G-4
     - The top's configurations set no power window, so the workload's power was averaged over the whole run of
       2,018.7 ns, of which samples are valid for 74.7%. Release 1.2's top read 13.11 mW so. If all but the clock's
       1.99 mW follows the traffic, full load is about 16.9 mW, and VDD_AON, at 1.821% in release 1.2 and about
       1.94% at 113.4375 GBd by the plan's estimate, could pass 2.0%.
     - high
     - Both top configurations count power from 500 to 1,990 ns at 106.25 GBd and from 470 to 1,860 ns at
       113.4375 GBd, as the tile's do, so the drop is read at full load.
     - the ``power`` and ``ir`` checks of ``sdm_cluster`` and ``sdm_cluster_113gbd``; ``make ir-summary`` at both
       grades
   * - G-5
     - The sample hold stage chose each bit's pads in a session with both corners loaded, where the port budgets
       count from one reference register for both. Sign-off takes one a corner. On a trial layout the FF hold of
       the 1,401 sample ends moved by -4.25 to +5.60 ps from the stage's figures, and 23 bits were left under
       5 ps. A held end that then missed hold was skipped by the final hold round without an error.
     - medium
     - The stage times every choice in a session of one corner each, as sign-off does, and aims hold 4 ps above
       zero. The final stage stops when an end behind a held stage misses hold.
     - ``4_cts.sample_hold.txt`` against the sign-off ``slack`` of both top configurations
   * - R5-1
     - CI took 27 min 39 s at 4 threads, beside other runs, against its aim of about 20 minutes.
     - medium
     - CI runs its independent steps side by side and drops no check. Its time is measured on an idle machine at
       its pinned thread count.
     - the CI log of the release
   * - R5-2
     - The three copies of release 1.2's change with one pin moved each, on which the power-down check must fail,
       were made by hand, so no run made them or showed them failing.
     - medium
     - ``scripts/powerdown_damage.sh`` makes the copies, and each must fail its check.
     - ``make powerdown-damage`` in the release run
   * - R5-3
     - The top's DRC had been checked on 257 of its 900 windows.
     - medium
     - Further seeds run on the new layouts of both levels, the sample ports, the clock tree's new buffers and the
       grid changes first, and the windows checked are counted for each level.
     - ``make drc-windows``
   * - R5-4
     - The ``rst_apb`` run names a transfer "edge 3" whose setup phase starts at edge 2 after ``apb_rst_n`` rises and
       whose access phase ends at edge 4, so that run does not check the first edge at which a transfer takes
       effect.
     - low
     - Closed in release 1.5, with the testbench freed: ``rst_apb`` names each transfer by the edge at which its
       access phase ends, and checks writes and reads ending at edges 1 to 4, an unmapped read at edges 2 and 3,
       and, in its ``power_reset`` part, the edge at which the power state leaves its reset on each clock.
     - ``rst_apb`` (ends at edges 1 to 4); ``fault``, its ``supply_fault`` part (first read ending at edge 3)
   * - R5-5
     - The README's picture shows release 1.1's top.
     - low
     - Pictures of the release 1.3 tile and top.
     - ``make images`` on the release layouts
   * - P-1
     - A gate whose enable registers the reset still passes the first edge after ``tile_reset_n`` rises, so the
       live table, without its hold select, loads the shadow copy, which is unknown after power-up and first
       written after the 41st group. LLRs then use an unknown table for at least 553 cycles. At the top, a
       datapath gate without a reset term would leave the return registers unknown until the first wake.
     - high
     - Every gate's reset term comes from the reset pin or net without a flop, and only strobe terms come from
       registers. The top's datapath gate is enabled by ``datapath_open`` or a low ``clk_rst_n``.
     - ``rst_main`` and ``power`` of the locked testbench, ``make known-outputs``, ``make powerdown-sim-netlist``
       on the laid-out cluster, and its damaged copy in ``make powerdown-damage``
   * - P-2
     - The netlist changeover check binds ``u_tracker.version_q``, ``waiting_q`` and ``update_step_q`` by their
       synthesized names. Gated without their enables they would map to other cells, the names would vanish and
       the check would stop on unresolved references, with the testbench locked.
     - high
     - These 8 flops keep their enables and stay ungated. A check after synthesis finds every bound name.
     - ``make check-bound-names`` (fails on a copy with one name changed) and ``make check-changeover-netlist``
   * - P-3
     - The tile's worst path at 881.54 ps starts at a tracker level (+17.7 ps in release 1.3). A gate's delay on
       its launch, in a tree that did not balance the gated branches, would take it to about -10 to -39 ps.
     - high
     - ``level_q`` stays ungated and the tile's tree balances the branches behind its gates. On a trial layout the
       group sums behind a gate were clocked 36 ps early after extraction and missed by 0.7 ps, so they stay
       ungated as well.
     - ``make path-compare`` of the tile at the clock stage and at sign-off, and the slack check of
       ``sdm_tile_113gbd``
   * - P-4
     - The power-down check's reference script took every kit cell on a latch model as a register with a D pin,
       so the first ICG in a tile stopped it, and its unknown forcing never reached a gate's latch.
     - medium
     - The script knows the gate cells and forces each tile gate's enable unknown with the clock low while the
       tiles are off. A damaged tile whose live-table gate leaves out the reset must fail the run.
     - ``make powerdown-sim-netlist`` and ``make powerdown-damage``
   * - P-5
     - The first targets (8% a tile, 7% for the cluster) sat at the ceiling of what gating saves (about 860 flops
       at 1.76 uW, 8.3%), and the first plan claimed a few percent of tile area.
     - medium
     - Targets of 6% a tile and 5% for the cluster, derived in the specification from release 1.3's breakdown,
       and the area stated as measured.
     - the release run's power figures against release 1.3's, by ``scripts/power_breakdown.py``
   * - P-6
     - The datapath gate's enable took ``clk_rst_n`` low as a plain term, so a chip that holds ``rst_n`` in the
       low-power state clocked all 3,416 distribution and return flops again (1,999 datapath edges in 2,000
       cycles), about release 1.3's 6 mW.
     - medium
     - The gate passes three edges of a reset of ``rst_n`` alone, counted on the free ``clk``, and every edge while
       both resets are asserted.
     - ``make lowpower-reset`` (0, at most 3 and 0 edges; the copy with the plain term fails)
   * - P-7
     - The low-power target holds only with static samples: the west input stage ahead of the gate (1,400 port
       buffers and 2,802 hold cells) draws about 1.18 mW at full-load activity.
     - medium
     - The target states that ``eq_smp`` and ``eq_smp_valid`` are static, since the equalizer is off with the DSP
       datapath, and the measurement reports the toggling case as well.
     - ``make lowpower-power``
   * - P-8
     - The cluster target is met by the tiles alone: with every tile at its target the top's own logic could grow by
       up to 5.1 mW (35%) and still pass, and the new gates and the sample stage's aim add power at full load.
     - medium
     - A target for the top's own full-load power, at most release 1.3's 14.57 and 15.46 mW.
     - the release run's power of both levels, the top's own taken as the cluster's less eight tiles
   * - P-9
     - The low-power derivation counted about 0.1 mW of flops and left out the tree that still reaches the tile
       gates and the free flops (35 buffers, 0.326 mW in release 1.3's tree), and it misstated the APB side (364
       flops, not about 1,000). With release 1.3's tree shape the residual is 0.48 and 0.51 mW.
     - low
     - The derivation is corrected, and the figure is measured on the final netlist.
     - ``make lowpower-power``
   * - P-10
     - ``sdm_tracker.sv`` used ``update_step_q`` in the divider's enable ahead of its declaration, which a strict
       reader rejects.
     - low
     - The declaration moved ahead of the divider; the tile's netlist is unchanged, byte for byte.
     - synthesis and the equivalence reference of the tile
   * - R6-1
     - The tiles had no clock gate of their own: the live and shadow tables (768 of a tile's 3,327 flops) and the
       tracker's window-rate registers loaded a few tens of cycles in several hundred and were clocked every cycle
       through hold selects.
     - medium
     - The gates of the specification's "Clock gating", with the targets derived beside them.
     - the release run's power at both grades and ``make measure-targets`` (power items)
   * - R6-2
     - The cluster's Liberty carried 66 arcs from ``apb_rst_n`` through the reset synchronizer's test multiplexer
       (an OA222 with a consensus term on the raw reset) into ``apb_prdata`` and ``apb_pslverr``, which the
       hand-off read-back saw miss by about 4.7 ns while the constraints bound the reset only to clear pins.
     - medium
     - Fixed at its cause: the test multiplexer is a kit AO22 inside the synchronizer's wrapper, so the raw reset
       has no arc to an output. The crossing entry that listed its assertion goes. The read-back fails any group
       below zero.
     - ``make handoff`` (read-back of every group at both grades), the crossings check of both top configurations
       (runs/2026-12-21-reset-arc.rst)
   * - R6-3
     - The final stage aimed each sample bit's hold stage 6 ps above zero in setup on a correlation measured on trial
       layouts. Per bit on release 1.3's layout at 113.4375 GBd, sign-off read setup up to 10.95 ps worse than the
       stage (6.4 ps at the median) and hold up to 2.63 ps worse.
     - medium
     - Setup is aimed at 11 ps and hold stays at 4 ps.
     - ``make sample-aim`` on release 1.3 (runs/2026-12-21-sample-aim.rst) and on the released layout
   * - R6-4
     - 386 of the top's 900 DRC windows had been checked by no run, 68 of them among the 291 that hold wire of
       release 1.3's new nets.
     - medium
     - Further seeds run on release 1.4's layouts beside the release run, and the windows checked are counted for
       each level and for the wire of the gates, their enables and the clock trees below them.
     - ``make drc-windows`` with ``DRC_CHANGED`` (the record of the release run)
   * - R6-5
     - The integration notes' timing, power, drop and sample hold tables were release 1.2's at one grade, and the
       least input delay asked of the equalizer (87 ps) was measured on release 1.2's clock tree.
     - medium
     - The tables of both grades are one generated file, ``doc/integration_figures.rst``, written from the
       release's sign-off runs by ``make integration-figures`` with the simulated low-power figure.
     - ``make integration-figures`` on the release runs
   * - T-1
     - Every configuration lists twelve runs, sign-off's most, so a thirteenth fails the design check at all four
       configurations. An assertion in the RTL kills no mutant, and the testbench may not reach inside the design.
     - high
     - Each new check is a named part of an existing run, driven and read at the ports, never a part of
       ``workload``, and also runs alone: ``table`` in ``unequal``, ``status_release`` in ``drift``,
       ``power_reset`` in ``rst_apb``. A mutant counts as caught only where the mutants report shows it.
     - the design check at all four configurations; the mutants reports of the release run and the further draws
   * - T-2
     - The DRC campaign was sized for a uniform draw. Sign-off draws a fifth of the windows a seed, weighted to
       windows with more wire, so the least-wired windows come last, and about 90 top seeds are needed, not 30.
       Seeds run side by side in one folder collide, and a run empties its folder.
     - high
     - Seeds run at low priority, each with its own folder (``make drc-seed-LEVEL-N``), and are counted after
       each batch. The windows of every passing run are kept in ``runs/drc-windows-LEVEL.tsv`` by the content of
       the layout's GDS, so the count goes on across sessions and rebuilds of the same layout.
     - ``make drc-windows`` with ``DRC_RECORD`` and ``DRC_MUST_COVER=1`` at each level
   * - T-3
     - A new part that fails on the released RTL stops the mutants check and the gate-level runs, so no kill can
       be shown until the RTL is fixed, and the fix redraws mutants in the edited expressions.
     - high
     - The aimed parts and ``rst_apb``'s edge checks land first. ``status_release`` failed on release 1.4's RTL
       (T-6) and was listed in ``tb/pending`` with the checks it stopped. The fix makes release 1.5, and the
       further draws and the DRC campaign run on release 1.5's RTL and layouts.
     - ``tb/pending`` at the merge of ``status_release`` (commit 334aeb0), the whole sign-off of the four
       configurations on release 1.5
   * - T-4
     - Sign-off's bench limit of 40 s is the RTL runs' ``rtl_simulation_s``, and CI repeats every run for each
       mutant, so a long new part can take CI past its 20 minutes.
     - medium
     - Each part's seconds and ``rtl_simulation_s`` of every configuration are recorded, and CI is timed from a
       fresh clone on an otherwise idle machine.
     - the release record's bench and CI times
   * - T-5
     - ``toggle_q`` without its reset was taken as unobservable at the ports: the capture takes the first enabled
       word after a clear whatever the toggle's parity, and ``status_enable`` falls in every tile reset.
     - medium
     - The reading missed ``apb_rst_n`` alone, which cleared the capture without a tile reset (T-6). On release
       1.4's RTL the mutant is observable. On release 1.5's, whose captures survive ``apb_rst_n`` alone, the
       argument holds, and its written proof is in the specification's list of mutants.
     - ``status_release`` (part of ``drift``); the mutants check of the release run
   * - T-6
     - ``apb_rst_n`` alone, with tile 0 running and its toggle at 1: the capture took the old word at edge 3, and
       its toggle synchronizer, restarted at 0, showed the 1 at edge 5, so the capture took the word again without
       synchronization. A changeover between edges 4 and 5 then showed in ``TILE_STS`` and ``TILE_VER`` in the
       first ``apb_clk`` cycle after it, against the specification, and a word changing at that edge could be
       taken half old and half new.
     - medium
     - The status captures take the power state's reset, so they survive ``apb_rst_n`` alone as the power state
       and the settings in use do (release 1.5). The specification's Resets section says so.
     - ``status_release`` (part of ``drift``), which fails on release 1.4's RTL and passes on release 1.5's
   * - T-7
     - ``rst_n`` alone falling just after tile 0's changeover to version 2, with the changeover's toggle passing the
       synchronizer: the tile's first reset edge sets the initial status ahead of the capture edge that the toggle
       triggers, and before ``status_enable`` falls, so the capture takes the initial status as running (a read
       returns ``TILE_VER`` 0x8000_0000), or mixed bits if the two edges meet. The crossing's written reason said
       that the word changes only with its toggle.
     - medium
     - Each tile's status passes a copy in the top on ``clk``, which holds while the tile is in reset or clamped and
       marks its first load after a stop as a new start, which a capture enabled from before the stop does not take
       (release 1.6, the specification's Status section).
     - ``status_restart`` (part of ``rst_main``), which sweeps the fall of ``rst_n`` across tile 0's second
       changeover and fails on release 1.5's RTL
   * - T-8
     - ``status_release`` read tile 0 alone, so a copy of the RTL with one other capture still reset by
       ``apb_rst_n`` alone passed every run.
     - medium
     - ``status_release`` also reads a tile of lane 1.
     - ``status_release`` (part of ``drift``) against that copy of the RTL, which fails it
   * - T-9
     - The specification says that the first read after ``apb_rst_n`` alone (access phase ending at edge 3) returns
       the captured word and version, and no run read them at edge 3, so captures cleared by ``apb_rst_n`` alone
       passed every run.
     - low
     - Reads of ``TILE_STS`` and ``TILE_VER`` ending at edge 3.
     - the testbench against a copy of the RTL whose captures clear on ``apb_rst_n`` alone, which fails it
   * - T-10
     - The specification's Resets section put the tile clock enables and the tile reset request in the power state,
       reset only with both resets, but the tile control on ``clk`` resets them with ``rst_n``, and the written proof
       for ``toggle_q`` leant on that.
     - low
     - Resets names the tile control as reset with ``rst_n``, and the proof rests on ``status_enable`` falling at the
       capture's clearing edge.
     - the specification
   * - T-11
     - The interface did not say what the resets do to ``TILE_STS`` and ``TILE_VER``.
     - low
     - The interface states it, with the edge of the first read after ``apb_rst_n`` alone.
     - ``doc/interface.rst``
   * - T-12
     - ``TILE_VER`` bit 31 was the sequencer's synchronized running flag, which the eight tiles share, while bits 3:0
       and ``TILE_STS`` came from the tile's capture, which clears one edge after ``status_enable`` falls. After
       ``rst_n`` a read returned 0x0000_0001 with the old word, and after a supply fault 0x8000_0000 with
       ``TILE_STS`` at 0 while the tile was isolated.
     - medium
     - Bit 31 is the capture's armed flag, set and cleared at the same edges as the word and version (release 1.6).
     - ``status_clear`` (part of ``power``), which fails on release 1.5's RTL
   * - T-13
     - ``apb_rst_n`` falling at the edge at which an apply starts: the register file's reset, which asserted at once,
       was in the D logic of the applied settings and ``load_request`` through ``start_apply``, and only the power
       state's reset clears them, so each flop could sample the start on either side of the fall and the applied
       settings could be torn. The count of the datapath gate's reset edges took ``clk_rst_n`` in the same way.
     - medium
     - The register file's reset asserts on an ``apb_clk`` edge, and the gate's count is replaced by a
       synchronizer of ``clk_rst_n`` (release 1.6). The specification's Resets section states the rule and what
       happens to an apply when ``apb_rst_n`` falls.
     - ``make check-reset-domains`` on the top's synthesized netlist (9 violations on release 1.5's, none on
       release 1.6's, and its damaged copy fails), and ``apb_reset_fall`` (part of ``rst_apb``), which fails on a
       copy of the RTL whose register file reset asserts at once
   * - T-14
     - Release 1.6's release run: the eight status copies kept five control flops and their word gate's clock pin
       each on the free ``clk`` beside their tiles, so in the low-power state the ``clk`` tree still reached the
       whole height of the die, and the state read 0.511 / 0.540 mW against 0.5 mW.
     - medium
     - One clock gate for the eight copies, which closes once each has seen the isolation close (release 1.7,
       the specification's Status and Clock gating sections).
     - ``make lowpower-power`` (0.395 / 0.416 mW on release 1.7's layout) and ``make measure-targets``
   * - T-15
     - ``pm_pwr_good`` falling near the edge at which a status capture arms during a power-up: the clamps close and
       the copy loads their output at the next ``clk`` edge, while the capture's enable sees the fault only through
       the two-flop supply flag. The capture armed by taking the copy whatever its toggle, so it could show 0x8000_0000
       with ``TILE_STS`` at 0, and it took its reference from the synchronizer, so the start load's toggle, still in
       the three stages, triggered a second take of whatever the copy then held. This is also the cause that T-7 left:
       a take triggered by one toggle used the copy whatever had happened to it since. The written reasons of the
       crossings from the clamps into the copies and from the copies into the captures were false in these cases.
     - medium
     - Each copy holds a load until the capture acknowledges it through a two-flop synchronizer on ``clk``, and a
       capture takes a copy only in the cycle after that load's toggle has passed its synchronizer, arming on a start
       load alone (release 1.8, the specification's Status section).
     - ``status_fault`` (part of ``fault``), which fails on release 1.7's RTL
