# satipo-sdm: PAM4 soft demapper cluster

satipo-sdm is the PAM4 soft demapper and LLR generator cluster of a 1.6T module DSP, implemented in ASAP7. It takes
equalized samples of two 200G lanes, 200 seven-bit symbols a cycle, and returns hard decisions to the equalizer and
two 4-bit LLRs a symbol to the extended Hamming (128,120) inner decoder. It is built as eight hardened tiles
(`sdm_tile`) on the switchable rail VDD_SW under an always-on top (`sdm_cluster`) on VDD_AON. It comes in two speed
grades from one layout of each level: 106.25 GBd lanes with `clk` at 1.0625 GHz (941.18 ps) and 113.4375 GBd lanes
with `clk` at 1.134375 GHz (881.54 ps).

<img src="doc/images/sdm_cluster.png" alt="Routed cluster of release 1.4: eight tiles stacked north to south" width="150">
<img src="doc/images/sdm_tile.png" alt="Routed tile of release 1.4" width="400">

The pictures are release 1.4's routed top and tile (`make images`).

**Release 1.4 is commit 76f695d.** It recovers power at both grades: the tiles gate the clocks of their metric
tables and of the tracker's window-rate registers, and the top stops its distribution and return registers behind
one clock gate in the low-power state. A tile draws 9.0% less at full load, the cluster 8.2% less, and the
low-power state 0.33 mW in place of 6.6 mW. Function, latencies, throughput, the cluster's outline, bump map, port
places and views are as in release 1.3, and the testbench is locked as at release 1.2. One clean rebuild at the
released commit gives SIGNOFF PASS with the release bars for `sdm_tile`, `sdm_tile_113gbd`, `sdm_cluster` and
`sdm_cluster_113gbd`, flat timing passes at both grades, the project's own checks pass, every power target is met,
and nothing is listed as open in [tb/pending](tb/pending)
([runs/2026-12-21-release-1.4.rst](runs/2026-12-21-release-1.4.rst)).

Earlier releases build from their own checkouts (`git checkout COMMIT`, then `make signoff`): release 1.3 is commit
2921373 (both grades), release 1.2 commit 9fb368b, release 1.1 commit a2ff550 and release 1.0 commit 7b63752 (each
signed off at 106.25 GBd only).

The specification is [doc/plan.rst](doc/plan.rst) (the grades under "Speed grades", the gates, the power targets
and their derivation under "Clock gating"), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the floorplan derivation and the spare cells in [doc/floorplan.rst](doc/floorplan.rst), the review findings with
their covering runs in [doc/design_review.rst](doc/design_review.rst), and what chip integration needs in
[doc/integration.rst](doc/integration.rst), whose figure tables are generated into
[doc/integration_figures.rst](doc/integration_figures.rst). The run records are in [runs/](runs/); the release run
is [runs/2026-12-21-release-1.4.rst](runs/2026-12-21-release-1.4.rst). The tools and which step each runs are in
[tools/README.rst](tools/README.rst).

## Status

| item | state |
|---|---|
| specification, interface, design review (doc/) | written; release 1.4 adds the clock gates, the datapath gate of the low-power state and the power targets with their derivation from release 1.3's measured breakdown ([doc/plan.rst](doc/plan.rst), "Clock gating"), and the findings P-1 to P-10 and R6-1 to R6-5 with their covering runs ([doc/design_review.rst](doc/design_review.rst)) |
| reference model and vectors | bit-exact, eight segments under tests/cases |
| testbench | locked as at release 1.2; it runs at each configuration's period; 12 runs pass at both grades; coverage 99.1% of lines and 98.7% of branches at the top; mutants 26 of 30 and 20 of 20 in control logic at the top, 26 of 30 and 18 of 20 in the tile; of the ten left, five are shown unobservable and one is a timing fault, and four have no run while the bench is locked ([doc/plan.rst](doc/plan.rst), "Mutants") |
| tile `sdm_tile`, 106.25 GBd | **SIGNOFF PASS** with `--release` (release run of 76f695d) |
| tile `sdm_tile_113gbd`, 113.4375 GBd | **SIGNOFF PASS** with `--release` (release run of 76f695d) |
| top `sdm_cluster`, 106.25 GBd | **SIGNOFF PASS** with `--release` (release run of 76f695d) |
| top `sdm_cluster_113gbd`, 113.4375 GBd | **SIGNOFF PASS** with `--release` (release run of 76f695d) |
| flat timing across the hierarchy | met at both grades, at SS and FF, in func and shift (`make flat-timing`, release run) |
| power targets (`make measure-targets`, `make lowpower-power`) | all met at both grades (table below) |
| own checks (`make signoff`) | all pass on the release build: floorplan and scan targets, spare cells and their mutants, scan flush of all 37 top and 4 tile chains, known outputs after reset, simulation mutants, the changeover fault on RTL and netlist, the names that the netlist changeover check binds, the datapath clock with `rst_n` held in the low-power state, power-down on the top netlist and on the whole laid-out cluster, the power-down check's four scripted damaged copies (each fails), UPF, exceptions, scan input paths, the simulated low-power state, and at each grade summed IR, flat timing, measured targets (the power targets among them) and boundary figures |
| hand-off (`make handoff`) | 22 files with a manifest from the release build: one set of views for both grades and an SDC of each mode for each grade; the cluster's LEF and Liberty read back pass every port group at both grades and agree with its netlist within 1.1 ps on the synchronous groups; release 1.4's tile LEF, whose pins moved with its two rows ([doc/integration.rst](doc/integration.rst)) |
| CI (`bash .ci/run`) | 12 passed, 0 failed, 8 min 15 s from a fresh clone of 76f695d with an empty `HOME`, the machine otherwise idle |

Weak points:

- The top's hold at FF is +7.4 ps at both grades, on a sample end (`eq_smp[1013]`), and the tile's +10.0 ps
  (+12.4 ps in release 1.3). With the ports held at release 1.3's places the datapath registers are clocked a
  little earlier against the tiles, and the final stage adds 702 delay cells ahead of tile sample inputs that came
  within its 12 ps hold margin on the extracted layout.
- The top's VDD_AON drop is 1.968% of its own share of 2.0% at 113.4375 GBd (1.851% at 106.25 GBd); summed at 1.25
  times the power it is 2.460% of 3%. The top's own power at full load is 14.49 mW against its target of 14.57 mW
  (release 1.3's).
- The low-power target holds with the samples static, as they are with the equalizer off. If the equalizer keeps
  sending, the input stage ahead of the datapath gate (port buffers and hold cells) raises the state to 1.855 mW at
  106.25 GBd and 1.975 mW at 113.4375 GBd (`make lowpower-power LOWPOWER_SAMPLES=toggling`).
- The mutants check passes, but ten mutants of the gated RTL survive (four at each level and two in the tile's
  control): five are shown unobservable, one is a timing fault, and the two table bits, the power synchronizer's
  inverted bypass and the tile's status toggle without reset have no run while the bench is locked
  ([doc/plan.rst](doc/plan.rst), "Mutants").
- Sign-off's DRC runs on a sample of windows. The release run and further seeds, all passing, have checked all 95
  of the tile's windows but only 317 of the top's 900; of the 216 top windows that hold wire of the clock trees and
  their gates, 81 were checked by no run ([runs/2026-12-21-release-1.4.rst](runs/2026-12-21-release-1.4.rst)).
  Markers of the rules that stock blocks also break are not judged.
- The sample hold stage's aims (11 ps setup, 4 ps hold) come from release 1.3's layout, where sign-off read setup
  up to 11 ps worse than the final stage; on release 1.4's layout it reads setup 9.8 ps better at the median, so
  the aims are conservative here ([runs/2026-12-21-release-1.4.rst](runs/2026-12-21-release-1.4.rst)).
- The `supply_fault` flag is a synthesized flop outside the scan chains: scan neither sets nor observes it; `apb_rst_n`
  must follow test mode ([doc/integration.rst](doc/integration.rst)). The flag records no fault that happens while
  `apb_rst_n` is asserted, and firmware must read `PWR_STATUS` again after clearing it
  ([doc/interface.rst](doc/interface.rst)).
- R5-4 is open: the `rst_apb` run names a transfer "edge 3" that ends at edge 4, so the bench does not check the
  first edge at which a transfer after `apb_rst_n` takes effect in that run; the bench is locked. The specification
  states the edge, and the `supply_fault` part of `fault` reads at it.
- The false path to `scan_out` outside shift has a written proof from the traced wiring and the tester rule, but no
  assertion ([doc/plan.rst](doc/plan.rst), constraints); the tester must change the resets only with both test
  clocks stopped.
- Every sample bit is padded with two LVT hold cells (2,802 at the top), since the samples may change at the clock
  edge; a least input delay from the equalizer would save them ([doc/integration.rst](doc/integration.rst)).
- The planned size was about 217,000 placed cells; the tile came out at 36,592 placed cells against 25,000 planned,
  so the cluster has 317,016 ([runs/2026-12-20-first-synthesis.rst](runs/2026-12-20-first-synthesis.rst)).
- The cluster's Liberty carries nominal delay arcs; the chip must apply its own OCV derate. UPF option tables in
  `scripts/check_upf.py` are written from knowledge of IEEE 1801 without a copy of the standard.

## Targets and results

Figures are from the release run of commit 76f695d: a clean rebuild, the whole sign-off of the four configurations
against the figures recorded in `runs/signoff.csv`, and the project's scripts named in the table, run on those
layouts. One layout of each level serves both grades.

| target | limit, 106.25 / 113.4375 GBd | tile, 106.25 GBd | tile, 113.4375 GBd | top, 106.25 GBd | top, 113.4375 GBd |
|---|---|---|---|---|---|
| clock `clk` at SS 0.63 V 100 C, 28 ps uncertainty, 5% OCV | 941.18 / 881.54 ps | setup +61.5 ps | setup +22.2 ps | setup +87.3 ps | setup +27.7 ps |
| hold at FF, 8 ps uncertainty | >= 0 | +10.0 ps | +10.0 ps | +7.4 ps | +7.4 ps |
| shift at 10 ns, `scan_en` free with 4 ns (tile 4.5 ns) | >= 0 | setup +5,044 ps, hold +10.0 ps | the same | setup +794 ps, hold +7.4 ps | the same |
| flat timing across the hierarchy, func and shift (`make flat-timing`) | >= 0 | | | setup +79.4 ps at SS, hold +7.5 ps at FF | setup +19.7 ps at SS, hold +7.5 ps at FF |
| input budget on `eq_smp`, output budget on `eq_dec` / `fec_llr` outside the block | 612 / 612 / 420 ps, least 0 | | | met (boundary figures) | met (boundary figures) |
| symbols per cycle (bench, at the ports) | 200 | | | 200 | 200 |
| decision latency | <= 6 cycles | | | 5 (4.706 ns) | 5 (4.408 ns) |
| LLR latency | <= 13 cycles | | | 7 (6.588 ns) | 7 (6.171 ns) |
| power at TT, workload at full load (sign-off `power`) | tile 17.13 / 18.27 mW, cluster 152.3 / 162.4 mW | 16.58 mW (18.22 in 1.3) | 17.69 mW (19.44) | 147.15 mW with the tiles (160.35), 14.49 mW own (14.57) | 156.93 mW with the tiles (170.99), 15.39 mW own (15.46) |
| low-power state, both clocks running, tiles off, samples static (`make lowpower-power`, simulated) | 0.5 mW | | | 0.331 mW (6.575 in 1.3) | 0.348 mW (7.014 in 1.3) |
| cells, synthesized (`size`, ratio 1.0) | 50,000 tile, 34,000 top | 31,990 | 31,990 | 12,733 own | 12,733 own |
| placed cells | about 217,000 planned | 36,592 (364 spare) | the same | 24,280 own (949 spare), 317,016 all levels | the same |
| utilization | 58% at the start | 57.9% at the start in 153 rows, 68.3% final | the same | 74.4% of the strips and channels | the same |
| SLVT share (`make measure-targets`) | <= 28% | 0% | 0% | 0% | 0% |
| channels between tiles | <= 12 um | | | 7.99 to 8.18 um | the same |
| `clk` insertion delay and skew at SS | | 218.8 ps, 19.1 ps | the same | 422.1 ps, 33.9 ps | the same |
| port-register skew at SS (sign-off) | 47.1 / 44.1 ps | 9.5 ps | 9.5 ps | 13.7 ps | 13.7 ps |
| static IR at workload power, own share | 0.4% tile, 2.0% top | VDD_SW 0.282%, VSS 0.287% | VDD_SW 0.301%, VSS 0.307% | VDD_AON 1.851%, VDD_SW 0.736%, VSS 1.173% | VDD_AON 1.968%, VDD_SW 0.786%, VSS 1.251% |
| static IR, levels summed, at 1.25 x workload (`make ir-summary`) | 3% | | | VDD_SW 1.272%, VSS 1.826%, VDD_AON 2.313% | VDD_SW 1.358%, VSS 1.948%, VDD_AON 2.460% |
| router violations, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| die | 50 um bump grid | 180.144 x 43.470 um | the same | 200 x 450 um, 4 x 9 bumps | the same |

Against release 1.3 the tile draws 9.0% less at both grades, the cluster 8.2% less and the low-power state 95%
less; the top's setup at 113.4375 GBd rose from +6.9 to +27.7 ps, mostly on smaller second pads of the sample hold
stage, and the tile's from +17.7 to +22.2 ps ([runs/2026-12-21-release-1.4.rst](runs/2026-12-21-release-1.4.rst),
with the whole before-and-after table and the power by unit).

Sign-off excerpts (the whole lists are in [runs/2026-12-21-release-1.4.rst](runs/2026-12-21-release-1.4.rst)):

```
SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS sdm_tile_113gbd: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
PASS  levels       1 of 1 items passed
PASS  record       18 of 18 items passed
SIGNOFF PASS sdm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
SIGNOFF PASS sdm_cluster_113gbd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

measure-targets-113gbd
sdm_tile     power, workload at TT                17.69 mW       18.27 mW         PASS
sdm_cluster  power with the tiles, workload at TT 156.93 mW      162.4 mW         PASS
sdm_cluster  power of the top's own logic         15.39 mW       15.46 mW         PASS
sdm_cluster  low-power state, both clocks, TT     0.348 mW (simulated)   0.5 mW   PASS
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
| `make signoff` | the whole sign-off of the tile at both grades side by side, then of the top at both grades beside the project's layout checks, then the checks that read the sign-off runs, once per grade (1 h 16 min on 15 cores in the release run) |
| `make handoff` | the hand-off views with a manifest in `build/handoff`: one GDS, LEF, Liberty, netlist and SPEF set for both grades, and an SDC of each mode for each grade |
| `make ir-summary`, `make flat-timing`, `make measure-targets`, `make boundary-figures`, `make lowpower-power` | the checks that read the sign-off runs, for both grades (or one, as `flat-timing-113gbd`), and the low-power state simulated on the final netlists |
| `make integration-figures` | the figure tables of the integration notes, written into doc/integration_figures.rst from the sign-off runs |
| `make path-compare`, `make sample-aim`, `make drc-windows`, `make powerdown-damage` | a path of two runs of a level compared stage by stage (`COMPARE_LEVEL`, at sign-off, or with `COMPARE_STAGE` at placement or after the clock stage), each sample bit's final-stage slack against sign-off's, the DRC windows that sign-off runs checked, and the damaged copies that the power-down check must fail |
| `make images` | the layout pictures in doc/images |
| `python3 model/gen_vectors.py` | rewrites the vectors in tests/cases from the reference model |

The grade of a sign-off or a constraints read is set by `SDM_GRADE` (`106gbd` or `113gbd`); the layout flow sets
none and closes at the faster. Build results go to `build/`, which is best made a link to a folder outside the
checkout.
