# satipo-sdm: PAM4 soft demapper cluster

satipo-sdm is the PAM4 soft demapper and LLR generator cluster of a 1.6T module DSP, implemented in ASAP7. It takes
equalized samples of two 200G lanes, 200 seven-bit symbols a cycle, and returns hard decisions to the equalizer and
two 4-bit LLRs a symbol to the extended Hamming (128,120) inner decoder. It is built as eight hardened tiles
(`sdm_tile`) on the switchable rail VDD_SW under an always-on top (`sdm_cluster`) on VDD_AON. From release 1.3 it
comes in two speed grades from one layout of each level: 106.25 GBd lanes with `clk` at 1.0625 GHz (941.18 ps) and
113.4375 GBd lanes with `clk` at 1.134375 GHz (881.54 ps).

<img src="doc/images/sdm_cluster.png" alt="Routed cluster of release 1.3: eight tiles stacked north to south" width="150">
<img src="doc/images/sdm_tile.png" alt="Routed tile of release 1.3" width="400">

The pictures are release 1.3's routed top and tile (`make images`).

**Release 1.3 is commit 2921373.** It closes one new layout of each level at 881.54 ps and signs that layout off
at both grades, with function, latency, throughput, footprint, bump map and views as in release 1.2 and the
testbench as locked at release 1.2. One clean rebuild at the released commit gives SIGNOFF PASS with the release
bars for `sdm_tile`, `sdm_tile_113gbd`, `sdm_cluster` and `sdm_cluster_113gbd`, flat timing passes at both grades,
the project's own checks pass, and nothing is listed as open in [tb/pending](tb/pending)
([runs/2026-12-21-release-1.3.rst](runs/2026-12-21-release-1.3.rst)). Release 1.2 is commit 9fb368b, release 1.1
commit a2ff550 and release 1.0 commit 7b63752; each builds from its own checkout (`git checkout 9fb368b`, then
`make signoff`), and each was signed off at 106.25 GBd only.

The specification is [doc/plan.rst](doc/plan.rst) (the grades and their budgets under "Speed grades"), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the floorplan derivation and the spare cells in
[doc/floorplan.rst](doc/floorplan.rst), the review findings with their covering runs in
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs in
[doc/integration.rst](doc/integration.rst). The run records are in [runs/](runs/); the release run is
[runs/2026-12-21-release-1.3.rst](runs/2026-12-21-release-1.3.rst), and the trials that decided the 1.3 flow are in
[runs/2026-12-21-grade-113-closure.rst](runs/2026-12-21-grade-113-closure.rst).

## Status

| item | state |
|---|---|
| specification, interface, design review (doc/) | written; release 1.3 adds the grade's budgets beside the first grade's and the west input path budgeted stage by stage ([doc/plan.rst](doc/plan.rst), "Speed grades"), and the findings G-1 to G-5 and R5-1 to R5-5 with their covering runs ([doc/design_review.rst](doc/design_review.rst)) |
| reference model and vectors | bit-exact, eight segments under tests/cases |
| testbench | locked as at release 1.2; it runs at each configuration's period; 12 runs pass at both grades; coverage 99.1% of lines and 98.7% of branches at the top; mutants 29 of 30 and 19 of 20 in control logic at the top, 29 of 30 and 20 of 20 in the tile, the three left proved unobservable in [doc/plan.rst](doc/plan.rst) |
| tile `sdm_tile`, 106.25 GBd | **SIGNOFF PASS** with `--release` (release run of 2921373) |
| tile `sdm_tile_113gbd`, 113.4375 GBd | **SIGNOFF PASS** with `--release` (release run of 2921373) |
| top `sdm_cluster`, 106.25 GBd | **SIGNOFF PASS** with `--release` (release run of 2921373) |
| top `sdm_cluster_113gbd`, 113.4375 GBd | **SIGNOFF PASS** with `--release` (release run of 2921373) |
| flat timing across the hierarchy | met at both grades, at SS and FF, in func and shift (`make flat-timing`, release run) |
| own checks (`make signoff`) | all pass on the release build: floorplan and scan targets, spare cells and their mutants, scan flush of all 37 top and 4 tile chains, known outputs after reset, simulation mutants, the changeover fault on RTL and netlist, power-down on the top netlist and on the whole laid-out cluster, the power-down check's three scripted damaged copies (each fails), UPF, exceptions, scan input paths, and at each grade summed IR, flat timing, measured targets and boundary figures |
| hand-off (`make handoff`) | 22 files with a manifest from the release build: one set of views for both grades and an SDC of each mode for each grade; the cluster's LEF and Liberty read back agree with its netlist within 0.7 ps on the sample, decision and LLR groups |
| CI (`bash .ci/run`) | 12 passed, 0 failed, 10 min 28 s from a fresh clone of 2921373 with an empty `HOME`, the machine otherwise idle |

Weak points:

- At 113.4375 GBd the top's setup at SS is +6.9 ps, on the sample input path (`eq_smp[274]`), and flat timing
  +6.7 ps. The final stage chooses each sample bit's hold cells on the extracted layout in the layout tool's timer,
  aimed 6 ps above zero, because sign-off read the routed choice about 6 ps worse at the median; the per-bit
  comparison of that choice with sign-off was made on trial layouts, not on the released one
  ([runs/2026-12-21-grade-113-closure.rst](runs/2026-12-21-grade-113-closure.rst)).
- At 113.4375 GBd the tile's clock pin at the top has +11.2 ps of `min_period` margin, and the top's hold at FF is
  +7.5 ps (both grades), on a scan path between sample registers.
- The top's VDD_AON drop is 1.972% of its own share of 2.0% at 113.4375 GBd (1.854% at 106.25 GBd); summed at 1.25
  times the power it is 2.465% of 3%.
- Sign-off's DRC runs on a sample of windows. The release run and further seeds, all passing, have checked all 95
  of the tile's windows but only 514 of the top's 900; of the 291 top windows that hold wire of the new sample
  input stage or scan enable tree, 68 were checked by no run
  ([runs/2026-12-21-release-1.3.rst](runs/2026-12-21-release-1.3.rst)). Markers of the rules that stock blocks also
  break are not judged.
- The `supply_fault` flag is a synthesized flop outside the scan chains: scan neither sets nor observes it, and 13
  cells around it are not covered by the scan patterns; `apb_rst_n` must follow test mode
  ([doc/integration.rst](doc/integration.rst)). The flag records no fault that happens while `apb_rst_n` is asserted,
  and firmware must read `PWR_STATUS` again after clearing it ([doc/interface.rst](doc/interface.rst)).
- The APB reset's assertion into the register file and the status capture registers is listed as a crossing of its
  own (`other/apb_rst_n`), which the sign-off command lists with its reason and does not verify: synthesis maps the
  reset synchronizer's test multiplexer as an OA222 whose consensus term also reads the raw `apb_rst_n`.
- R5-4 is open: the `rst_apb` run names a transfer "edge 3" that ends at edge 4, so the bench does not check the
  first edge at which a transfer after `apb_rst_n` takes effect in that run; the bench is locked for this release.
  The specification states the edge, and the `supply_fault` part of `fault` reads at it.
- The false path to `scan_out` outside shift has a written proof from the traced wiring and the tester rule, but no
  assertion ([doc/plan.rst](doc/plan.rst), constraints); the tester must change the resets only with both test
  clocks stopped.
- Every sample bit is padded with two LVT hold cells (HB1xp67 to HB4xp67, 2,802 at the top), since the samples may
  change at the clock edge; a least input delay from the equalizer would save them
  ([doc/integration.rst](doc/integration.rst)).
- The tile is synthesized for 106.25 GBd, so that its netlist keeps the outline's 155 rows; the layout's repairs
  close 113.4375 GBd, and the tile's setup there is +17.7 ps.
- The planned size was about 217,000 placed cells; the tile came out at 36,314 placed cells against 25,000 planned,
  so the cluster has 314,475 ([runs/2026-12-20-first-synthesis.rst](runs/2026-12-20-first-synthesis.rst)).
- The cluster's Liberty has an arc from `apb_rst_n` through the register file's reset to `apb_prdata`. The
  constraints bound `apb_rst_n` only to asynchronous pins, and [doc/integration.rst](doc/integration.rst) asks the
  chip to time it by that bound; a flow that bounds it to every end, as the hand-off's read-back harness does, sees
  that path miss the read data's output budget by about 4.6 ns at SS
  ([runs/2026-12-21-release-1.3.rst](runs/2026-12-21-release-1.3.rst)).
- The cluster's Liberty carries nominal delay arcs; the chip must apply its own OCV derate. UPF option tables in
  `scripts/check_upf.py` are written from knowledge of IEEE 1801 without a copy of the standard.

## Targets and results

Figures are from the release run of commit 2921373: a clean rebuild, the whole sign-off of the four configurations
against the figures recorded in `runs/signoff.csv`, and the project's scripts named in the table, run on those
layouts. One layout of each level serves both grades.

| target | limit, 106.25 / 113.4375 GBd | tile, 106.25 GBd | tile, 113.4375 GBd | top, 106.25 GBd | top, 113.4375 GBd |
|---|---|---|---|---|---|
| clock `clk` at SS 0.63 V 100 C, 28 ps uncertainty, 5% OCV | 941.18 / 881.54 ps | setup +70.6 ps | setup +17.7 ps | setup +66.6 ps | setup +6.9 ps |
| hold at FF, 8 ps uncertainty | >= 0 | +12.4 ps | +12.4 ps | +7.5 ps | +7.5 ps |
| shift at 10 ns, `scan_en` free with 4 ns (tile 4.5 ns) | >= 0 | setup +5,053 ps, hold +12.4 ps | the same | setup +745 ps, hold +7.5 ps | the same |
| flat timing across the hierarchy, func and shift (`make flat-timing`) | >= 0 | | | setup +66.3 ps at SS, hold +7.5 ps at FF | setup +6.7 ps at SS, hold +7.5 ps at FF |
| input budget on `eq_smp`, output budget on `eq_dec` / `fec_llr` outside the block | 612 / 612 / 420 ps, least 0 | | | met (boundary figures) | met (boundary figures) |
| symbols per cycle (bench, at the ports) | 200 | | | 200 | 200 |
| decision latency | <= 6 cycles | | | 5 (4.706 ns) | 5 (4.408 ns) |
| LLR latency | <= 13 cycles | | | 7 (6.588 ns) | 7 (6.171 ns) |
| cells, synthesized (`size`, ratio 1.0) | 50,000 tile, 34,000 top | 32,274 | 32,274 | 12,739 own | 12,739 own |
| placed cells | about 217,000 planned | 36,314 (351 spare) | the same | 23,963 own (949 spare), 314,475 all levels | the same |
| utilization | 58% at the start | 57.7% at the start, 67.6% final | the same | 75.3% of the strips and channels | the same |
| SLVT share (`make measure-targets`) | <= 28% | 0% | 0% | 0% | 0% |
| channels between tiles | <= 12 um | | | 7.45 to 7.64 um | the same |
| `clk` insertion delay and skew at SS | | 244.4 ps, 16.0 ps | the same | 421.6 ps, 30.8 ps | the same |
| port-register skew at SS (sign-off) | 47.1 / 44.1 ps | 11.0 ps | 11.0 ps | 17.0 ps | 17.0 ps |
| power at TT, workload at full load | | 18.22 mW | 19.44 mW | 160.35 mW with the tiles | 170.99 mW with the tiles |
| static IR at workload power, own share | 0.4% tile, 2.0% top | VDD_SW 0.335%, VSS 0.333% | VDD_SW 0.357%, VSS 0.356% | VDD_AON 1.854%, VDD_SW 0.792%, VSS 1.128% | VDD_AON 1.972%, VDD_SW 0.845%, VSS 1.200% |
| static IR, levels summed, at 1.25 x workload (`make ir-summary`) | 3% | | | VDD_SW 1.409%, VSS 1.826%, VDD_AON 2.318% | VDD_SW 1.503%, VSS 1.944%, VDD_AON 2.465% |
| router violations, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| die | 50 um bump grid | 180.144 x 44.010 um | the same | 200 x 450 um, 4 x 9 bumps | the same |

Against release 1.2 at 106.25 GBd the tile's setup rose from +22.4 to +70.6 ps and the top's from +9.0 to +66.6 ps;
at the worst sample path the held BUFx2 port buffer, the held LVT hold stage and the shorter clock tree gained
73.7 ps (`make path-compare`, [runs/2026-12-21-release-1.3.rst](runs/2026-12-21-release-1.3.rst), with the whole
before-and-after table).

Sign-off excerpts (the whole lists are in [runs/2026-12-21-release-1.3.rst](runs/2026-12-21-release-1.3.rst)):

```
SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS sdm_tile_113gbd: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
PASS  levels       1 of 1 items passed
PASS  record       18 of 18 items passed
SIGNOFF PASS sdm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
PASS  levels       1 of 1 items passed
PASS  record       18 of 18 items passed
SIGNOFF PASS sdm_cluster_113gbd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

grade    net        tile %   top %  total %  at 1.25x %  limit %  result
113gbd   VDD_SW      0.357   0.845    1.203       1.503      3.0  PASS
113gbd   VSS         0.356   1.200    1.555       1.944      3.0  PASS
113gbd   VDD_AON         -   1.972    1.972       2.465      3.0  PASS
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
| `make signoff` | the whole sign-off of the tile at both grades side by side, then of the top at both grades beside the project's layout checks, then the checks that read the sign-off runs, once per grade (1 h 12 min on 15 cores in the release run) |
| `make handoff` | the hand-off views with a manifest in `build/handoff`: one GDS, LEF, Liberty, netlist and SPEF set for both grades, and an SDC of each mode for each grade |
| `make ir-summary`, `make flat-timing`, `make measure-targets`, `make boundary-figures` | the checks that read the sign-off runs, for both grades (or one, as `flat-timing-113gbd`) |
| `make path-compare`, `make drc-windows`, `make powerdown-damage` | a path of two tops compared stage by stage (at sign-off, or with `COMPARE_STAGE` at placement or after the clock stage), the DRC windows that sign-off runs checked, and the damaged copies that the power-down check must fail |
| `make images` | the layout pictures in doc/images |
| `python3 model/gen_vectors.py` | rewrites the vectors in tests/cases from the reference model |

The grade of a sign-off or a constraints read is set by `SDM_GRADE` (`106gbd` or `113gbd`); the layout flow sets
none and closes at the faster. Build results go to `build/`, which is best made a link to a folder outside the
checkout.
