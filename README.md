# satipo-sdm: PAM4 soft demapper cluster

satipo-sdm is the PAM4 soft demapper and LLR generator cluster of a 1.6T module DSP, implemented in ASAP7. It takes
equalized samples of two 200G lanes, 200 seven-bit symbols a cycle, and returns hard decisions to the equalizer and
two 4-bit LLRs a symbol to the extended Hamming (128,120) inner decoder. It is built as eight hardened tiles
(`sdm_tile`) on the switchable rail VDD_SW under an always-on top (`sdm_cluster`) on VDD_AON. It comes in two speed
grades from one layout of each level: 106.25 GBd lanes with `clk` at 1.0625 GHz (941.18 ps) and 113.4375 GBd lanes
with `clk` at 1.134375 GHz (881.54 ps).

<img src="doc/images/sdm_cluster.png" alt="Routed cluster of release 1.8: eight tiles stacked north to south" width="150">
<img src="doc/images/sdm_tile.png" alt="Routed tile of release 1.8 (release 1.4's)" width="400">

The pictures are release 1.8's routed top and tile (`make images`).

**Release 1.8 is signed off at commit ac55a9b.** It mends the top's status path. In release 1.7 a fall of
`pm_pwr_good` close to the edge at which a status capture arms during a power-up could show the clamps' output as a
running tile's status (`TILE_VER` 0x8000_0000 with `TILE_STS` 0), because the capture armed by taking the copy
whatever its toggle, and a take triggered by one toggle used whatever the copy then held. Each status copy now holds
a load until the APB side acknowledges it, and a capture takes a copy only once that load's toggle has passed its
synchronizer, arming on a start load alone. The testbench part `status_fault` (`fault`) sweeps the fault across a
power-up and fails on release 1.7's RTL, and the changeover watch of the segment runs now holds every changeover to
the specification's bound of 6 `apb_clk` cycles. The top was laid out once more from the mended RTL, with its flow
leaving the return registers' hold from the tiles to the final stage, which the clock stage had read far too
pessimistically. The tile is release 1.4's, view for view, and the cluster's LEF and UPF are unchanged. One clean
rebuild at ac55a9b gave SIGNOFF PASS with `--release` for the tile and the top at both grades, and every own check,
flat timing and the hand-off passed on it: setup +69.3 / +9.6 ps and hold +4.1 ps at the top, its own power
14.54 / 15.44 mW against 14.57 / 15.46 mW ([runs/2026-12-23-release-1.8.rst](runs/2026-12-23-release-1.8.rst)).
A first release run at cd3a0bb failed the tile's mutants and the top's record. A second at 382cb25 passed in full;
a further mutant draw then left a survivor that a new part of the testbench catches, so the release was run again at
ac55a9b with the same result.

Release 1.7, commit 5776f4c, put the status copies behind one clock gate and met the low-power target
([runs/2026-12-23-release-1.7.rst](runs/2026-12-23-release-1.7.rst)). Release 1.6, commit ab6a96b, mended three
faults in the top's APB-side logic of release 1.5 and was signed off but for the low-power state
([runs/2026-12-22-release-1.6.rst](runs/2026-12-22-release-1.6.rst)). The metal-only ECO scripts and patches of
releases 1.1 and 1.2 (`eco/`, `flow/lib/metal_eco.tcl`, `scripts/eco_sink.*`) are in release 1.8 and no later
layout needs them. They stay outside the build and CI, and run only at their own release commits, a2ff550 and
9fb368b, through the `eco` targets of those Makefiles.

Earlier releases build from their own checkouts (`git checkout COMMIT`, then `make signoff`): release 1.7 is commit
5776f4c (at both grades), release 1.6 commit ab6a96b (signed off but for the low-power state), release 1.5 commit 68ced9d, release 1.4 commit 76f695d and release 1.3 commit 2921373 (all at both grades), release 1.2 commit 9fb368b,
release 1.1 commit a2ff550 and release 1.0 commit 7b63752 (each signed off at 106.25 GBd only).

The specification is [doc/plan.rst](doc/plan.rst) (the grades under "Speed grades", the gates, the power targets
and their derivation under "Clock gating"), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the floorplan derivation and the spare cells in [doc/floorplan.rst](doc/floorplan.rst), the review findings with
their covering runs in [doc/design_review.rst](doc/design_review.rst), and what chip integration needs in
[doc/integration.rst](doc/integration.rst), whose figure tables are generated into
[doc/integration_figures.rst](doc/integration_figures.rst). The run records are in [runs/](runs/); the release run
is [runs/2026-12-23-release-1.8.rst](runs/2026-12-23-release-1.8.rst). The tools and which step each runs are in
[tools/README.rst](tools/README.rst).

## Status

| item | state |
|---|---|
| release 1.8 (ac55a9b, the mended status path) | **signed off**: every row below is from its release run, a clean rebuild of ac55a9b ([runs/2026-12-23-release-1.8.rst](runs/2026-12-23-release-1.8.rst)) |
| specification, interface, design review (doc/) | written; release 1.8 states the acknowledged status copies and their gate (Status, Clock gating), the edges at which `TILE_STS` and `TILE_VER` take a start after a power-up and after `rst_n`, the crossing reasons and review row T-15; every mutant survivor of the draws has an outcome in [doc/plan.rst](doc/plan.rst), "Mutants" |
| reference model and vectors | bit-exact, thirteen segments under tests/cases, generated by model/gen_vectors.py |
| testbench | 12 runs, which pass at both grades; release 1.8 adds `status_fault` (`fault`), which fails on release 1.7's RTL at 9 of its 32 points, the changeover watch's bound of 6 `apb_clk` cycles, which catches a tile toggle that changes at every edge, and `status_first_changeovers` (`rst_main`), the first changeover after a power-up of every tile; coverage 99.2% of lines and 98.0% of branches at the top, 99.4% and 98.5% in the tile; mutants at the default draw: the top 28 of 30 and 19 of 20 in control logic, the tile 26 and 18 |
| tile `sdm_tile`, 106.25 GBd | **SIGNOFF PASS** with `--release` |
| tile `sdm_tile_113gbd`, 113.4375 GBd | **SIGNOFF PASS** with `--release` |
| top `sdm_cluster`, 106.25 GBd | **SIGNOFF PASS** with `--release` |
| top `sdm_cluster_113gbd`, 113.4375 GBd | **SIGNOFF PASS** with `--release` |
| flat timing across the hierarchy | met at both grades, at SS and FF, in func and shift (`make flat-timing`) |
| power targets (`make measure-targets`, `make lowpower-power`) | met at both grades: the tile, the cluster, the top's own power at full load and the low-power state (table below) |
| own checks (`make signoff`) | all pass on the release build: floorplan and scan targets, spare cells and their mutants, scan flush of all 37 top and 4 tile chains, known outputs after reset, simulation mutants, the changeover fault on RTL and netlist, the names that the netlist changeover check binds, the datapath clock with `rst_n` held in the low-power state, power-down on the top netlist and on the whole laid-out cluster, the power-down check's four scripted damaged copies (each fails), UPF, exceptions, scan input paths, the reset domains (0 violations in 2,797 registers), and at each grade summed IR, flat timing and boundary figures |
| hand-off (`make handoff`) | 22 files with a manifest from the release build: one set of views for both grades and an SDC of each mode for each grade; by content (`make handoff-compare`) every view equals `runs/handoff-1.8.tsv`, and against release 1.7 the tile's views, the cluster's LEF and the UPF are the same and the cluster's GDS, Liberty, netlist, SPEF and SDC are new ([doc/integration.rst](doc/integration.rst)) |
| CI (`bash .ci/run`) | 12 passed, 0 failed, 11 min 0 s from a fresh clone of the release commit ac55a9b with an empty `HOME`, after the release run, beside `make integration-figures` (later commits change only documents and run records: the README, the integration figures and the records under runs/) |

Weak points:

- The top's hold at FF is +4.1 ps at both grades (release 1.7: +3.7 ps), on a sample input (`eq_smp[210]`), and
  the tile's +10.0 ps. The final stage adds 32 delay cells (release 1.7: 272) ahead of the ends that come within its
  12 ps hold margin on the extracted layout.
- The top's flow leaves the hold of the `eq_dec` and `fec_llr` ports, and of the return registers' data inputs from
  the tiles, to the final stage, which times them on the extracted layout at the fast corner alone. The clock stage
  read the tiles' hold into the return registers far too pessimistically (a layout that let it repair them took
  1,681 hold buffers, and sign-off read the inputs it had buffered at +52.6 ps or more); the reason was not traced
  ([runs/2026-12-23-release-1.8.rst](runs/2026-12-23-release-1.8.rst)).
- The top's VDD_AON drop is 1.945% of its own share of 2.0% at 113.4375 GBd (1.828% at 106.25 GBd); summed at 1.25
  times the power it is 2.431% of 3%. The top's own power at full load is 14.54 / 15.44 mW against its targets of
  14.57 / 15.46 mW (release 1.3's), 0.03 mW from each; the first layout of the mended RTL missed them (14.67 /
  15.57 mW).
- The low-power figure is taken with the samples static, as they are with the equalizer off. If the equalizer
  keeps sending, the input stage ahead of the datapath gate (port buffers, hold cells and the data inputs of the
  distribution's flops) raises the state to 1.946 mW at 106.25 GBd and 2.071 mW at 113.4375 GBd on release 1.8's
  layout (`make lowpower-power LOWPOWER_SAMPLES=toggling`, on the release build after the release run; release 1.7:
  1.903 / 2.026 mW).
- The further mutant draws of the top (`--seed 2` and `--seed 3`) ran on release 1.8's RTL after the release run of
  382cb25: 29 of 30 and 20 of 20, and 28 of 30 and 19 of 20, with `status_first_changeovers` (part of `rst_main`), which
  was written for a survivor of the seed 2 draw. The tile's further draws ran on its RTL of release 1.4. One survivor
  of the seed 3 draw has neither a part nor a proof: `!load_acknowledge` inverted in the settings load loads the
  applied settings one `clk` cycle late, which shows only in a group that the specification lets use the old or the
  new settings. Release 1.8's default draws leave three survivors at the top (two bits of a tile's live table and a
  status copy's toggle without its reset) and six in the tile, all argued unobservable or a timing fault; those
  arguments, and the others in [doc/plan.rst](doc/plan.rst) ("Mutants"), are reasoning from the RTL, not proofs.
  The tile's `toggle_q` without its reset survives sign-off's two-state runs and fails only in the simulator's four
  states.
- Two branches of the status capture are taken by no run (`rtl/sdm_status_capture.sv` lines 59 and 65, the else
  arms: an arrival before the arming whose start flag has not changed, and an arrival of another start while armed).
  The specification argues that the interface's clocks never take them ("Mutants"); a part that stopped
  the tiles with `rst_n` pulses at 16 points around a changeover did not reach the first, and was not kept.
- Sign-off's DRC runs on a sample of windows, weighted to windows with more wire. The tile's 95 windows have all
  been checked on its layout, which is release 1.4's; on release 1.8's top only sign-off's default seed ran, at both
  grades, all passing. Markers of the rules that stock blocks also break are not judged.
- The sample hold stage's aims (11 ps setup, 4 ps hold) come from release 1.3's layout, where sign-off read setup
  up to 11 ps worse than the final stage; on release 1.4's layout it read setup 9.8 ps better at the median, so the
  aims are conservative there ([runs/2026-12-21-release-1.4.rst](runs/2026-12-21-release-1.4.rst)); `make
  sample-aim` was not run again on release 1.5's, 1.6's, 1.7's or 1.8's top.
- The `supply_fault` flag is a synthesized flop outside the scan chains: scan neither sets nor observes it; `apb_rst_n`
  must follow test mode ([doc/integration.rst](doc/integration.rst)). The flag records no fault that happens while
  `apb_rst_n` is asserted, and firmware must read `PWR_STATUS` again after clearing it
  ([doc/interface.rst](doc/interface.rst)).
- The false path to `scan_out` outside shift has a written proof from the traced wiring and the tester rule, but no
  assertion ([doc/plan.rst](doc/plan.rst), constraints); the tester must change the resets only with both test
  clocks stopped.
- Every sample bit is padded with two LVT hold cells, since the samples may change at the clock edge; a least input
  delay from the equalizer would save them ([doc/integration.rst](doc/integration.rst)).
- The planned size was about 217,000 placed cells; the tile came out at 36,592 placed cells against 25,000 planned,
  so the cluster has 317,765 ([runs/2026-12-20-first-synthesis.rst](runs/2026-12-20-first-synthesis.rst)).
- The cluster's Liberty carries nominal delay arcs; the chip must apply its own OCV derate. UPF option tables in
  `scripts/check_upf.py` are written from knowledge of IEEE 1801 without a copy of the standard.

## Targets and results

Figures are from the release run of commit ac55a9b: a clean rebuild, the whole sign-off of the four configurations
against the figures recorded in `runs/signoff.csv`, and the project's scripts named in the table, run on those
layouts. One layout of each level serves both grades.

| target | limit, 106.25 / 113.4375 GBd | tile, 106.25 GBd | tile, 113.4375 GBd | top, 106.25 GBd | top, 113.4375 GBd |
|---|---|---|---|---|---|
| clock `clk` at SS 0.63 V 100 C, 28 ps uncertainty, 5% OCV | 941.18 / 881.54 ps | setup +61.5 ps | setup +22.2 ps | setup +69.3 ps | setup +9.6 ps |
| hold at FF, 8 ps uncertainty | >= 0 | +10.0 ps | +10.0 ps | +4.1 ps | +4.1 ps |
| shift at 10 ns, `scan_en` free with 4 ns (tile 4.5 ns) | >= 0 | setup +5,044 ps, hold +10.0 ps | the same | setup +633 ps, hold +4.1 ps | the same |
| flat timing across the hierarchy, func and shift (`make flat-timing`) | >= 0 | | | setup +69.2 ps at SS, hold +4.1 ps at FF | setup +9.6 ps at SS, hold +4.1 ps at FF |
| input budget on `eq_smp`, output budget on `eq_dec` / `fec_llr` outside the block | 612 / 612 / 420 ps, least 0 | | | met (boundary figures) | met (boundary figures) |
| symbols per cycle (bench, at the ports) | 200 | | | 200 | 200 |
| decision latency | <= 6 cycles | | | 5 (4.706 ns) | 5 (4.408 ns) |
| LLR latency | <= 13 cycles | | | 7 (6.588 ns) | 7 (6.171 ns) |
| power at TT, workload at full load (sign-off `power`) | tile 17.13 / 18.27 mW, cluster 152.3 / 162.4 mW | 16.58 mW | 17.69 mW | 147.20 mW with the tiles, 14.54 mW own | 156.97 mW with the tiles, 15.44 mW own |
| low-power state, both clocks running, tiles off, samples static (`make lowpower-power`, simulated) | 0.5 mW | | | 0.400 mW | 0.422 mW |
| cells, synthesized (`size`, ratio 1.0) | 50,000 tile, 34,000 top | 31,990 | 31,990 | 14,001 own | 14,001 own |
| placed cells | about 217,000 planned | 36,592 (364 spare) | the same | 25,029 own (949 spare), 317,765 all levels | the same |
| utilization | 58% at the start | 57.9% at the start in 153 rows, 68.3% final | the same | 74.7% of the strips and channels | the same |
| SLVT share (`make measure-targets`) | <= 28% | 0% | 0% | 0% | 0% |
| channels between tiles | <= 12 um | | | 7.99 to 8.18 um | the same |
| `clk` insertion delay and skew at SS | | 218.8 ps, 19.1 ps | the same | 449.4 ps, 54.0 ps | the same |
| port-register skew at SS (`make measure-targets`) | 47.1 / 44.1 ps | 9.5 ps | 9.5 ps | 11.3 ps | 11.3 ps |
| static IR at workload power, own share | 0.4% tile, 2.0% top | VDD_SW 0.282%, VSS 0.287% | VDD_SW 0.301%, VSS 0.307% | VDD_AON 1.828%, VDD_SW 0.736%, VSS 1.143% | VDD_AON 1.945%, VDD_SW 0.786%, VSS 1.218% |
| static IR, levels summed, at 1.25 x workload (`make ir-summary`) | 3% | | | VDD_SW 1.272%, VSS 1.788%, VDD_AON 2.285% | VDD_SW 1.358%, VSS 1.906%, VDD_AON 2.431% |
| router violations, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| die | 50 um bump grid | 180.144 x 43.470 um | the same | 200 x 450 um, 4 x 9 bumps | the same |

Against release 1.7 the tile is the same, and the top's new layout reads setup 15.9 ps lower at both grades, hold
0.4 ps higher with 32 final delay cells in place of 272, 0.05 / 0.06 mW more of its own power at full load, and
0.005 / 0.006 mW more in the low-power state ([runs/2026-12-23-release-1.8.rst](runs/2026-12-23-release-1.8.rst)).

Sign-off excerpts (the whole lists are in [runs/2026-12-23-release-1.8.rst](runs/2026-12-23-release-1.8.rst)):

```
SIGNOFF PASS sdm_tile_113gbd: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
PASS  levels       1 of 1 items passed
PASS  record       18 of 18 items passed
SIGNOFF PASS sdm_cluster_113gbd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
SIGNOFF PASS sdm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

measure-targets-113gbd
sdm_tile     power, workload at TT                17.69 mW       18.27 mW         PASS
sdm_cluster  power with the tiles, workload at TT 156.97 mW      162.4 mW         PASS
sdm_cluster  power of the top's own logic         15.44 mW       15.46 mW         PASS
sdm_cluster  low-power state, both clocks, TT     0.422 mW (simulated)   0.5 mW   PASS
measure-targets-113gbd: 22 passed, 0 failed
```

## Building and testing

The flow needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), KLayout, Verilator, OpenROAD (for the pictures, the boundary figures and the
path comparison at sign-off), and Python 3.11 with pytest. The ASAP7 kit and the flow scripts' platform files are
read where they are installed (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model checks, the lock and design checks of all four configurations, the testbench with coverage and mutants at 113.4375 GBd, the tile through placement proved equal to its RTL, early sign-off of both levels at both grades, and the floorplan and scan targets, in four jobs side by side |
| `make` | both levels from RTL to GDS, LEF and Liberty views, closed at 881.54 ps |
| `make signoff` | the whole sign-off of the tile at both grades side by side, then of the top at both grades beside the project's layout checks, then the checks that read the sign-off runs, once per grade (62 min on 15 cores in the release run of ac55a9b, alone on the machine) |
| `make handoff` | the hand-off views with a manifest in `build/handoff`: one GDS, LEF, Liberty, netlist and SPEF set for both grades, and an SDC of each mode for each grade |
| `make ir-summary`, `make flat-timing`, `make measure-targets`, `make boundary-figures`, `make lowpower-power` | the checks that read the sign-off runs, for both grades (or one, as `flat-timing-113gbd`), and the low-power state simulated on the final netlists |
| `make integration-figures` | the figure tables of the integration notes, written into doc/integration_figures.rst from the sign-off runs |
| `make path-compare`, `make sample-aim`, `make drc-windows`, `make powerdown-damage` | a path of two runs of a level compared stage by stage (`COMPARE_LEVEL`, at sign-off, or with `COMPARE_STAGE` at placement or after the clock stage), each sample bit's final-stage slack against sign-off's, the DRC windows that sign-off runs checked, and the damaged copies that the power-down check must fail |
| `make images` | the layout pictures in doc/images |
| `python3 model/gen_vectors.py` | rewrites the vectors in tests/cases from the reference model |

The grade of a sign-off or a constraints read is set by `SDM_GRADE` (`106gbd` or `113gbd`); the layout flow sets
none and closes at the faster. Build results go to `build/`, which is best made a link to a folder outside the
checkout.
