# satipo-sdm: PAM4 soft demapper cluster

satipo-sdm is the PAM4 soft demapper and LLR generator cluster of a 1.6T module DSP, implemented in ASAP7 at
1.0625 GHz. It takes equalized samples of two 200G lanes, 200 seven-bit symbols a cycle, and returns hard decisions
to the equalizer and two 4-bit LLRs a symbol to the extended Hamming (128,120) inner decoder. It is built as eight
hardened tiles (`sdm_tile`) on the switchable rail VDD_SW under an always-on top (`sdm_cluster`) on VDD_AON.

<img src="doc/images/sdm_cluster.png" alt="Routed cluster: eight tiles stacked north to south" width="150">

The picture is release 1.1's top; release 1.2 adds 33 short wires to it on M2 to M5.

**Release 1.2 is commit 9fb368b.** It adds a sticky supply-fault flag (`PWR_STATUS[9]`) and the ID
0x5D40_0002, made as a metal-only ECO on release 1.1's top from spare cells, with the tile unchanged. One clean
rebuild at the released commit gives SIGNOFF PASS with the release bars for the tile, for the top's base (release
1.1's layout, built from release 1.1's sources) and for the released top (the ECO's configuration, with cells and
every layer from V5 up held unchanged against the base), and nothing is listed as open in
[signoff/pending](signoff/pending) ([runs/2026-12-21-release-1.2.rst](runs/2026-12-21-release-1.2.rst)). Release
1.1 is commit a2ff550 and release 1.0 is commit 7b63752; each builds from its own checkout (`git checkout a2ff550`,
then `make signoff`).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the floorplan derivation and the spare cells in
[doc/floorplan.rst](doc/floorplan.rst), the review findings with their covering runs in
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs in
[doc/integration.rst](doc/integration.rst). The run records are in [runs/](runs/); the release run is
[runs/2026-12-21-release-1.2.rst](runs/2026-12-21-release-1.2.rst).

## Status

| item | state |
|---|---|
| specification, interface, design review (doc/) | written; release 1.2 adds `PWR_STATUS[9]` and the ID 0x5D40_0002 ([doc/interface.rst](doc/interface.rst)), and the review findings R4-a to R4-k and R4-1 to R4-4 with their covering runs ([doc/design_review.rst](doc/design_review.rst)) |
| reference model and vectors | bit-exact, eight segments under tests/cases; the model carries no registers, so the flag is in the bench alone |
| testbench | 12 runs, all pass; the flag is checked in the second part of `fault` (also `+test=supply_fault`), which fails on release 1.1's RTL; coverage 99.1% of lines and 98.7% of branches at the top; mutants 29 of 30 and 19 of 20 in control logic at the top, 29 of 30 and 20 of 20 in the tile, the three left proved unobservable in [doc/plan.rst](doc/plan.rst) |
| tile `sdm_tile` | **SIGNOFF PASS** with `--release`, unchanged (release run of 9fb368b) |
| top's base `sdm_cluster` (release 1.1's layout) | **SIGNOFF PASS** with `--release` (release run of 9fb368b) |
| released top, the ECO `sdm_cluster-supply_fault` | **SIGNOFF PASS** with `--release`: no cell added, removed, moved or resized, base layers and V5 to M9 unchanged against the base, `equiv` and `rtl` against release 1.2's RTL (release run of 9fb368b) |
| metal-only ECO (`make eco`) | 14 of the top's 949 spares, 33 nets routed again, 0 router violations; the flag's flop on an `apb_clk` leaf adds 0.05 ps of skew to it at SS (`make eco-sink`) |
| flat timing across the hierarchy | met at SS and FF in func and shift on the released top: setup +9.1 ps at SS, hold +11.4 ps at FF |
| own checks (`make signoff`) | all pass on the release build: floorplan and scan targets, spare cells, scan flush of all 37 chains, known outputs after reset, simulation mutants (four, one of them the flag's), the changeover fault on RTL and netlist, power-down on the top netlist and on the whole laid-out cluster with the flag's flop, UPF, exceptions, scan input paths, summed IR, flat timing, measured targets, boundary figures |
| hand-off (`make handoff`) | 19 files with a manifest from the release build, the top's from the change; the cluster's LEF and Liberty read back agree with its netlist within 0.9 ps on every synchronous port group |

Weak points:

- Top setup at SS is +9.0 ps, from `eq_smp[116]` to its sample register (+21.1 ps in release 1.0). The port buffer
  of that path stayed a hold cell in release 1.1, where release 1.0's route stage had sized it up (16 of the 20.8 ps
  lost, [runs/2026-12-21-top-setup-margin.rst](runs/2026-12-21-top-setup-margin.rst)). The base layers are frozen
  in 1.2, so the fix is an input to the next layout change: every sample port buffer a BUFx2 and held so through the
  flow (+21.9 ps on that path, +12.3 ps worst, estimated by swapping cells in place on release 1.1's database).
- Sign-off's DRC runs on a sample of 10 um windows. The change's new wire lies in 51 of the top's 900 windows;
  the default seed and one more seed checked 38 of them and 257 of the 900 (the 13 open ones and the
  other 643 windows were checked by no run; [runs/2026-12-21-release-1.2.rst](runs/2026-12-21-release-1.2.rst)).
  Markers of the rules that stock blocks also break are not judged.
- The `supply_fault` flag is a spare flop outside the scan chains: scan neither sets nor observes it, and its flop
  and the 11 cells of its cone are not covered by the scan patterns; `apb_rst_n` must follow test mode
  ([doc/integration.rst](doc/integration.rst)).
- The flag records no fault that happens while `apb_rst_n` is asserted, and firmware must read `PWR_STATUS` again
  after clearing it ([doc/interface.rst](doc/interface.rst)).
- The ECO routes whole nets anew, so the `apb_clk` leaf that the flag joins moved its 15 other sinks by up to 1.1 ps;
  the patch names two repair buffers and a clock leaf of the base, which a new base may rename.
- The power-down bench's three damaged copies of the change (one pin moved each, each failing its check) were made
  by hand and are not in the script. The `rst_apb` run's read named "edge 3" after `apb_rst_n` ends at edge 4.
- The false path to `scan_out` outside shift has a written proof from the traced wiring and the tester rule, but no
  assertion ([doc/plan.rst](doc/plan.rst), constraints). At the top `scan_en` reaches its 3,835 ends through chains
  of up to 45 buffers, with 3.2 ns of the 6 ns to spare; the tester must change the resets only with both test
  clocks stopped.
- The clock stage adds 2,805 hold cells ahead of the sample registers, since the samples may change at the clock
  edge; a least input delay of 87 ps from the equalizer would save them (measured again on release 1.2's layout,
  [doc/integration.rst](doc/integration.rst)).
- The tile's VSS drop is 0.380% against its own share of 0.4%; the sum over both levels keeps 1.3 points of the 3%
  limit.
- CI took 27 min 39 s at 4 threads beside other runs, over the 20 minutes aimed at; the testbench's `fault` run
  grew with the flag's cases, and the mutants check runs it again for every mutant.
- The planned size was about 217,000 placed cells; the tile came out at 35,802 placed cells against 25,000 planned,
  so the cluster has 310,678 ([runs/2026-12-20-first-synthesis.rst](runs/2026-12-20-first-synthesis.rst)).
- The cluster's Liberty carries nominal delay arcs; the chip must apply its own OCV derate. UPF option tables in
  `scripts/check_upf.py` are written from knowledge of IEEE 1801 without a copy of the standard.

## Targets and results

Figures are from the release run of commit 9fb368b: a clean rebuild, the whole sign-off of the tile, the
top's base and the released top against the figures recorded in `runs/signoff.csv`, and the project's scripts named
in the table, run on those layouts. The top column is the released top's.

| target | limit | tile | top |
|---|---|---|---|
| clock `clk` at SS 0.63 V 100 C, 28 ps uncertainty, 5% OCV | 941.18 ps | setup +22.4 ps | setup +9.0 ps |
| hold at FF, 8 ps uncertainty | >= 0 | +11.8 ps | +11.4 ps |
| shift at 10 ns, `scan_en` free with 4 ns (tile 4.5 ns) | >= 0 | setup +5,021 ps, hold +11.8 ps | setup +604 ps, hold +11.4 ps |
| flat timing across the hierarchy, func and shift (`make flat-timing`) | >= 0 | | setup +9.1 ps at SS, hold +11.4 ps at FF |
| symbols per cycle (bench, at the ports) | 200 | | 200 |
| decision latency | <= 6 cycles | | 5 |
| LLR latency | <= 13 cycles | | 7 |
| cells, synthesized logic | 50,000 tile, 34,000 top | 32,265 | 12,729 own |
| placed cells | about 217,000 planned | 35,802 (351 spare) | 24,262 own (949 spare, 14 of them used), 310,678 all levels |
| utilization | 58% at the start | 57.7% at the start, 66.4% final | 75.3% of the strips and channels |
| SLVT share (`make measure-targets`) | <= 28% | 0% | 0% |
| channels between tiles | <= 12 um | | 7.45 to 7.64 um |
| port-register skew at SS | sign-off limit 47 ps | 10.9 ps | 23.3 ps |
| power at TT, workload | | 17.66 mW | 154.35 mW with the tiles |
| static IR at workload power, own share | 0.4% tile, 2.0% top | VDD_SW 0.312%, VSS 0.380% | VDD_AON 1.821%, VDD_SW 0.665%, VSS 0.943% |
| static IR, levels summed, at 1.25 x workload (`make ir-summary`) | 3% | | VDD_SW 1.222%, VSS 1.655%, VDD_AON 2.276% |
| router violations, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass |
| die | 50 um bump grid | 180.144 x 44.010 um | 200 x 450 um, 4 x 9 bumps |

Sign-off excerpts (the whole lists are in [runs/2026-12-21-release-1.2.rst](runs/2026-12-21-release-1.2.rst)):

```
SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS sdm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

PASS  frozen       12 of 12 items passed
PASS  equiv        6 of 6 items passed
PASS  rtl          6 of 6 items passed
PASS  drc          3 of 3 items passed
PASS  levels       1 of 1 items passed
PASS  record       18 of 18 items passed
SIGNOFF PASS sdm_cluster-supply_fault: 31 passed; not applicable: antenna, rebuilt, faults

net        tile %   top %  total %  at 1.25x %  limit %  result
VDD_SW      0.312   0.665    0.977       1.222      3.0  PASS
VSS         0.380   0.943    1.324       1.655      3.0  PASS
VDD_AON         -   1.821    1.821       2.276      3.0  PASS
ir-summary: 3 passed, 0 failed
```

## Building and testing

The flow needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), KLayout, Verilator, OpenROAD (for the pictures and the boundary figures), and
Python 3.11 with pytest. The ASAP7 kit and the flow scripts' platform files are read where they are installed
(`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model checks, the testbench with coverage and mutants, the tile through placement proved equal to its RTL, early sign-off of both levels, and the floorplan and scan targets |
| `make` | the tile, the top's base from release 1.1's sources, and the released top by the ECO of `eco/supply_fault` on that base, from RTL to GDS, LEF and Liberty views |
| `make signoff` | the whole sign-off of the tile, then of the base and the released top side by side, and the project's own checks (2 h 23 min on 15 cores in the release run, 6 jobs, with a DRC seed beside it) |
| `make handoff` | the hand-off views of the released top and the tile with a manifest, in `build/handoff` |
| `make eco`, `make signoff-eco` | the metal-only change alone (spares joined on a copy of the base's final database, in `build/eco/supply_fault`) and its own sign-off |
| `make eco-sink`, `make path-compare`, `make drc-windows` | the new flop's clock and paths, a path compared stage by stage across two runs, and the DRC windows that runs checked (with `DRC_CHANGED`, those that hold a change's wire) |
| `make images` | the layout pictures in doc/images |
| `python3 model/gen_vectors.py` | rewrites the vectors in tests/cases from the reference model |

Build results go to `build/`, which is best made a link to a folder outside the checkout.
