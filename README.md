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

**Release 1.8 is proposed at commit cd3a0bb and is not yet signed off.** It mends the top's status path. In release 1.7 a fall of `pm_pwr_good` close to
the edge at which a status capture arms during a power-up could show the clamps' output as a running tile's status
(`TILE_VER` 0x8000_0000 with `TILE_STS` 0), because the capture armed by taking the copy whatever its toggle, and
a take triggered by one toggle used whatever the copy then held. Each status copy now holds a load until the APB
side acknowledges it, and a capture takes a copy only once that load's toggle has passed its synchronizer, arming
on a start load alone. The testbench part `status_fault` (`fault`) sweeps the fault across a power-up and fails on
release 1.7's RTL. The top was laid out once more from that RTL, with its flow leaving the return registers' hold
from the tiles to the final stage, which the clock stage had read far too pessimistically. The tile is release
1.4's, view for view, and the cluster's LEF and UPF are unchanged. On the release layout the top meets timing at
both grades (setup +69.3 / +9.6 ps, hold +4.1 ps) and its own power targets (14.54 / 15.44 mW against 14.57 /
15.46 mW). The release run from a clean clone gave SIGNOFF PASS for `sdm_tile_113gbd` and SIGNOFF FAIL for
`sdm_tile` on mutants alone (24 of 30 against 85%: the testbench no longer sees a tile toggle that is wrong at its
start, listed in `signoff/pending`). The top's runs failed only the record's excepted-endpoint count (20,116
against 20,114 recorded on an earlier layout, not yet renewed) and, at 106.25 GBd, `levels` through the tile.
Flat timing and the own checks had not finished when the session landed, so release 1.8 is open and release 1.7 stays the signed-off release
([runs/2026-12-23-release-1.8.rst](runs/2026-12-23-release-1.8.rst)).

Release 1.7, commit 5776f4c, put the status copies behind one clock gate and met the low-power target
([runs/2026-12-23-release-1.7.rst](runs/2026-12-23-release-1.7.rst)). Release 1.6, commit ab6a96b, mended three
faults in the top's APB-side logic of release 1.5 and was signed off but for the low-power state
([runs/2026-12-22-release-1.6.rst](runs/2026-12-22-release-1.6.rst)). The metal-only ECO scripts and patches of
releases 1.1 and 1.2 (`eco/`, `flow/lib/metal_eco.tcl`, `scripts/eco_sink.*`) are in release 1.8 and no later
layout needs them. They stay outside the build and CI, and run only at their own release commits, a2ff550 and
9fb368b, through the `eco` targets of those Makefiles.

Earlier releases build from their own checkouts (`git checkout COMMIT`, then `make signoff`): release 1.7 is commit
5776f4c, release 1.6 commit ab6a96b (signed off but for the low-power state), release 1.5 commit 68ced9d, release 1.4 commit 76f695d and release 1.3 commit 2921373 (all at both grades), release 1.2 commit 9fb368b,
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
| release 1.8 (cd3a0bb, the mended status path) | **open**: RTL, testbench part `status_fault` and one layout of the top, which meets timing and every power target by sign-off's `slack` and `power` at both grades; release run: `sdm_tile_113gbd` SIGNOFF PASS, `sdm_tile` SIGNOFF FAIL on mutants (`signoff/pending`), the top SIGNOFF FAIL on the record's excepted-endpoint count (and `levels` at 106.25 GBd), flat timing and the own checks not finished at landing; CI 12 passed, 0 failed in 20 min 57 s from a fresh clone of cd3a0bb with an empty `HOME`. The rows below are release 1.7's |
| specification, interface, design review (doc/) | written; release 1.7 states the status copies' shared clock gate (Status, Clock gating, Power targets); release 1.6 states the status copies, the edges at which `TILE_STS` and `TILE_VER` clear and take a start, the register file's reset at the third `apb_clk` edge and what an apply does when `apb_rst_n` falls, and closes T-7, T-12 and T-13 with their tests ([doc/design_review.rst](doc/design_review.rst)); every mutant survivor of the draws has an outcome in [doc/plan.rst](doc/plan.rst), "Mutants" |
| reference model and vectors | bit-exact, thirteen segments under tests/cases, generated by model/gen_vectors.py |
| testbench | 12 runs, which pass at both grades; release 1.6 added `status_clear` (`power`) and `status_restart` (`rst_main`), which fail on release 1.5's RTL, and release 1.7 has `apb_reset_fall` (`rst_apb`) and `status_start` (`power`), which catch the two survivors that release 1.6 left open; coverage 99.2% of lines and 98.4% of branches at the top, 99.4% and 98.5% in the tile; mutants at the default draw: the top 28 of 30 and 17 of 20 in control logic, the tile 26 and 18 (release run) |
| tile `sdm_tile`, 106.25 GBd | **SIGNOFF PASS** with `--release` (release run of 5776f4c) |
| tile `sdm_tile_113gbd`, 113.4375 GBd | **SIGNOFF PASS** with `--release` (release run of 5776f4c) |
| top `sdm_cluster`, 106.25 GBd | **SIGNOFF PASS** with `--release` (release run of 5776f4c) |
| top `sdm_cluster_113gbd`, 113.4375 GBd | **SIGNOFF PASS** with `--release` (release run of 5776f4c) |
| flat timing across the hierarchy | met at both grades, at SS and FF, in func and shift (`make flat-timing`, release run) |
| power targets (`make measure-targets`, `make lowpower-power`) | met at both grades: the tile, the cluster, the top's own power at full load and the low-power state (table below) |
| own checks (`make signoff`) | all pass on the release build: floorplan and scan targets, spare cells and their mutants, scan flush of all 37 top and 4 tile chains, known outputs after reset, simulation mutants, the changeover fault on RTL and netlist, the names that the netlist changeover check binds, the datapath clock with `rst_n` held in the low-power state, power-down on the top netlist and on the whole laid-out cluster, the power-down check's four scripted damaged copies (each fails), UPF, exceptions, scan input paths, the reset domains (0 violations in 2,772 registers), and at each grade summed IR, flat timing and boundary figures. |
| hand-off (`make handoff`) | 22 files with a manifest from the release build: one set of views for both grades and an SDC of each mode for each grade; by content (`make handoff-compare`) every view equals `runs/handoff-1.7.tsv`, and against release 1.6 the tile's views, the cluster's LEF and the UPF are the same and the cluster's GDS, Liberty, netlist, SPEF and SDC are new ([doc/integration.rst](doc/integration.rst)) |
| CI (`bash .ci/run`) | 12 passed, 0 failed, 18 min 21 s from a fresh clone of the release commit 5776f4c with an empty `HOME`, beside the release run's sign-off (later commits change only documents and run records: the README, the specification's mutants, the review table, the integration figures and the records under runs/) |

Weak points:

- The top's hold at FF is +3.7 ps at both grades (+3.6 ps in release 1.6), on a sample input (`eq_smp[563]`), and
  the tile's +10.0 ps. The final stage adds 272 delay cells (release 1.6: 55) ahead of the ends that come within its
  12 ps hold margin on the extracted layout, 208 of them at tile input pins; why the new tree leaves more tile
  inputs within that margin was not traced.
- The top's flow leaves the hold of the `eq_dec` and `fec_llr` ports to the final stage, which times it on the
  extracted layout at the fast corner alone (sign-off reads +44.6 ps there). The layout tool's setup repair also
  pads hold where it finds misses, and the ports' lifted delay does not apply to that call: on this layout it padded
  seven scan inputs with 13 buffers, 12 of which ended between six `fec_llr` port buffers and their ports, and
  repaired no port's own hold ([runs/2026-12-23-release-1.7.rst](runs/2026-12-23-release-1.7.rst)).
- The top's VDD_AON drop is 1.894% of its own share of 2.0% at 113.4375 GBd (1.782% at 106.25 GBd); summed at 1.25
  times the power it is 2.368% of 3%. The top's own power at full load is 14.49 / 15.38 mW against its targets of
  14.57 / 15.46 mW (release 1.3's), 0.08 mW from each.
- The low-power figure is taken with the samples static, as they are with the equalizer off. If the equalizer
  keeps sending, the input stage ahead of the datapath gate (port buffers, hold cells and the data inputs of the distribution's flops)
  raises the state to 1.903 mW at 106.25 GBd and 2.026 mW at 113.4375 GBd on release 1.7's layout (`make
  lowpower-power LOWPOWER_SAMPLES=toggling`, on the release build after the release run; release 1.6: 2.035 /
  2.167 mW, release 1.4: 1.855 / 1.975 mW).
- The further mutant draws (`--seed 2` and `--seed 3`) ran on the tile's RTL (release 1.4's) and, for the top, on
  release 1.7's RTL after the release run (29 of 30 and 20 of 20, and 26 of 30 and 18 of 20). One of their survivors has neither a part nor a proof: `!load_acknowledge` inverted in the settings load
  (top, seed 3) loads the applied settings one `clk` cycle late, which shows only in a group that the
  specification lets use the old or the new settings. Release 1.7's default draw leaves five survivors, all argued
  unobservable (two bits of a tile's live table and three in the status copies), and its `--seed 3` draw three more
  in the status path, also argued unobservable; those arguments,
  and the others in [doc/plan.rst](doc/plan.rst) ("Mutants"), are reasoning from the RTL, not proofs.
- Sign-off's DRC runs on a sample of windows, weighted to windows with more wire. On release 1.7's layouts the
  tile's 95 windows have all been checked (its layout is release 1.4's, `DRC_MUST_COVER=1` passes), and the top's
  180 of 900 by the default seed, the same at both grades, all passing ([runs/2026-12-23-release-1.7.rst](runs/2026-12-23-release-1.7.rst), `runs/drc-windows-*.tsv`). Markers of the rules that stock blocks also break are not judged.
- The sample hold stage's aims (11 ps setup, 4 ps hold) come from release 1.3's layout, where sign-off read setup
  up to 11 ps worse than the final stage; on release 1.4's layout it read setup 9.8 ps better at the median, so the
  aims are conservative there ([runs/2026-12-21-release-1.4.rst](runs/2026-12-21-release-1.4.rst)); `make
  sample-aim` was not run again on release 1.5's, 1.6's or 1.7's top.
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
  so the cluster has 318,049 ([runs/2026-12-20-first-synthesis.rst](runs/2026-12-20-first-synthesis.rst)).
- The cluster's Liberty carries nominal delay arcs; the chip must apply its own OCV derate. UPF option tables in
  `scripts/check_upf.py` are written from knowledge of IEEE 1801 without a copy of the standard.

## Targets and results

Figures are from the release run of commit 5776f4c: a clean rebuild, the whole sign-off of the four configurations
against the figures recorded in `runs/signoff.csv`, and the project's scripts named in the table, run on those
layouts. One layout of each level serves both grades.

| target | limit, 106.25 / 113.4375 GBd | tile, 106.25 GBd | tile, 113.4375 GBd | top, 106.25 GBd | top, 113.4375 GBd |
|---|---|---|---|---|---|
| clock `clk` at SS 0.63 V 100 C, 28 ps uncertainty, 5% OCV | 941.18 / 881.54 ps | setup +61.5 ps | setup +22.2 ps | setup +85.2 ps | setup +25.5 ps |
| hold at FF, 8 ps uncertainty | >= 0 | +10.0 ps | +10.0 ps | +3.7 ps | +3.7 ps |
| shift at 10 ns, `scan_en` free with 4 ns (tile 4.5 ns) | >= 0 | setup +5,044 ps, hold +10.0 ps | the same | setup +640 ps, hold +3.7 ps | the same |
| flat timing across the hierarchy, func and shift (`make flat-timing`) | >= 0 | | | setup +79.4 ps at SS, hold +3.6 ps at FF | setup +19.7 ps at SS, hold +3.6 ps at FF |
| input budget on `eq_smp`, output budget on `eq_dec` / `fec_llr` outside the block | 612 / 612 / 420 ps, least 0 | | | met (boundary figures) | met (boundary figures) |
| symbols per cycle (bench, at the ports) | 200 | | | 200 | 200 |
| decision latency | <= 6 cycles | | | 5 (4.706 ns) | 5 (4.408 ns) |
| LLR latency | <= 13 cycles | | | 7 (6.588 ns) | 7 (6.171 ns) |
| power at TT, workload at full load (sign-off `power`) | tile 17.13 / 18.27 mW, cluster 152.3 / 162.4 mW | 16.58 mW | 17.69 mW | 147.15 mW with the tiles, 14.49 mW own | 156.92 mW with the tiles, 15.38 mW own |
| low-power state, both clocks running, tiles off, samples static (`make lowpower-power`, simulated) | 0.5 mW | | | 0.395 mW | 0.416 mW |
| cells, synthesized (`size`, ratio 1.0) | 50,000 tile, 34,000 top | 31,990 | 31,990 | 13,832 own | 13,832 own |
| placed cells | about 217,000 planned | 36,592 (364 spare) | the same | 25,313 own (949 spare), 318,049 all levels | the same |
| utilization | 58% at the start | 57.9% at the start in 153 rows, 68.3% final | the same | 74.7% of the strips and channels | the same |
| SLVT share (`make measure-targets`) | <= 28% | 0% | 0% | 0% | 0% |
| channels between tiles | <= 12 um | | | 7.99 to 8.18 um | the same |
| `clk` insertion delay and skew at SS | | 218.8 ps, 19.1 ps | the same | 438.9 ps, 34.0 ps | the same |
| port-register skew at SS (`make measure-targets`) | 47.1 / 44.1 ps | 9.5 ps | 9.5 ps | 17.2 ps | 17.2 ps |
| static IR at workload power, own share | 0.4% tile, 2.0% top | VDD_SW 0.282%, VSS 0.287% | VDD_SW 0.301%, VSS 0.307% | VDD_AON 1.782%, VDD_SW 0.736%, VSS 1.141% | VDD_AON 1.894%, VDD_SW 0.786%, VSS 1.213% |
| static IR, levels summed, at 1.25 x workload (`make ir-summary`) | 3% | | | VDD_SW 1.272%, VSS 1.785%, VDD_AON 2.227% | VDD_SW 1.358%, VSS 1.899%, VDD_AON 2.368% |
| router violations, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| die | 50 um bump grid | 180.144 x 43.470 um | the same | 200 x 450 um, 4 x 9 bumps | the same |

Against release 1.6 the tile is the same, and the top's new layout reads setup 4.7 ps higher at both grades, hold
0.1 ps higher with 272 final delay cells in place of 55, 0.02 mW more of its own power at full load, and 0.116 /
0.124 mW less in the low-power state, now under its target ([runs/2026-12-23-release-1.7.rst](runs/2026-12-23-release-1.7.rst), with the
whole before-and-after table).

Sign-off excerpts (the whole lists are in [runs/2026-12-23-release-1.7.rst](runs/2026-12-23-release-1.7.rst)):

```
SIGNOFF PASS sdm_tile_113gbd: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
PASS  levels       1 of 1 items passed
PASS  record       18 of 18 items passed
SIGNOFF PASS sdm_cluster_113gbd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
SIGNOFF PASS sdm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

measure-targets-113gbd
sdm_tile     power, workload at TT                17.69 mW       18.27 mW         PASS
sdm_cluster  power with the tiles, workload at TT 156.92 mW      162.4 mW         PASS
sdm_cluster  power of the top's own logic         15.38 mW       15.46 mW         PASS
sdm_cluster  low-power state, both clocks, TT     0.416 mW (simulated)   0.5 mW   PASS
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
| `make signoff` | the whole sign-off of the tile at both grades side by side, then of the top at both grades beside the project's layout checks, then the checks that read the sign-off runs, once per grade (1 h 56 min on 15 cores in the release run, with a CI run beside it for 18 minutes) |
| `make handoff` | the hand-off views with a manifest in `build/handoff`: one GDS, LEF, Liberty, netlist and SPEF set for both grades, and an SDC of each mode for each grade |
| `make ir-summary`, `make flat-timing`, `make measure-targets`, `make boundary-figures`, `make lowpower-power` | the checks that read the sign-off runs, for both grades (or one, as `flat-timing-113gbd`), and the low-power state simulated on the final netlists |
| `make integration-figures` | the figure tables of the integration notes, written into doc/integration_figures.rst from the sign-off runs |
| `make path-compare`, `make sample-aim`, `make drc-windows`, `make powerdown-damage` | a path of two runs of a level compared stage by stage (`COMPARE_LEVEL`, at sign-off, or with `COMPARE_STAGE` at placement or after the clock stage), each sample bit's final-stage slack against sign-off's, the DRC windows that sign-off runs checked, and the damaged copies that the power-down check must fail |
| `make images` | the layout pictures in doc/images |
| `python3 model/gen_vectors.py` | rewrites the vectors in tests/cases from the reference model |

The grade of a sign-off or a constraints read is set by `SDM_GRADE` (`106gbd` or `113gbd`); the layout flow sets
none and closes at the faster. Build results go to `build/`, which is best made a link to a folder outside the
checkout.
