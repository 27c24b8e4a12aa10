# satipo-sdm: PAM4 soft demapper cluster

satipo-sdm is the PAM4 soft demapper and LLR generator cluster of a 1.6T module DSP, implemented in ASAP7 at
1.0625 GHz. It takes equalized samples of two 200G lanes, 200 seven-bit symbols a cycle, and returns hard decisions
to the equalizer and two 4-bit LLRs a symbol to the extended Hamming (128,120) inner decoder. It is built as eight
hardened tiles (`sdm_tile`) on the switchable rail VDD_SW under an always-on top (`sdm_cluster`) on VDD_AON.

<img src="doc/images/sdm_cluster.png" alt="Routed cluster: eight tiles stacked north to south" width="150">

**Release 1.1 is commit a2ff550.** Both levels pass their whole sign-off in one clean rebuild, with spare cells in
both levels and the shift mode timed as the tester runs it (SIGNOFF PASS with the release bars for `sdm_tile` and
`sdm_cluster`), and nothing is listed as open in [signoff/pending](signoff/pending). The clean rebuild and both
sign-off runs were made at 65fa339. The commits after it take the spare flops out of the power-down check's register
lists, which was run again on the same build, and change how the ECO's configuration is made and the documents; none
of this is an input of either level's layout or sign-off. The metal-only ECO stage was rehearsed once on the top,
outside the release ([runs/2026-12-20-eco-id-revision.rst](runs/2026-12-20-eco-id-revision.rst)). Release 1.0 is
commit 7b63752 and still builds from its own checkout (`git checkout 7b63752`, then `make signoff`).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the floorplan derivation and the spare cells in
[doc/floorplan.rst](doc/floorplan.rst), the review findings with their covering runs in
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs in
[doc/integration.rst](doc/integration.rst). The run records are in [runs/](runs/); the release run is
[runs/2026-12-20-release-1.1.rst](runs/2026-12-20-release-1.1.rst).

## Status

| item | state |
|---|---|
| specification, interface, design review (doc/) | written; RTL frozen at fa55c45, and since then only the tracker's changeover assertion restored (341fdcf), which synthesis leaves out |
| reference model and vectors | bit-exact, eight segments under tests/cases |
| testbench | 12 runs, all pass in about 5 s; coverage 99.1% of lines and 98.7% of branches at the top; mutants 29 of 30 and 19 of 20 in control logic at the top, 29 of 30 and 20 of 20 in the tile, the three left proved unobservable in [doc/plan.rst](doc/plan.rst) |
| tile `sdm_tile` | **SIGNOFF PASS** with `--release` (release run of 65fa339) |
| top `sdm_cluster` | **SIGNOFF PASS** with `--release` (release run of 65fa339) |
| flat timing across the hierarchy | met at SS and FF in func and shift: setup +9.2 ps at SS, hold +11.5 ps at FF |
| spare cells | 27 groups (351 cells) in each tile, 73 groups (949 cells) in the top; `make check-spares-LEVEL` passes and fails on each damaged copy |
| metal-only ECO (`make eco`, `make signoff-eco`) | rehearsed on the top: the ID revision 1 to 2 through two spares, six nets routed again, no cell added or moved; its whole sign-off on the release 1.1 base gives SIGNOFF PASS with base layers, cells and M6 to M9 unchanged ([runs/2026-12-20-eco-id-revision.rst](runs/2026-12-20-eco-id-revision.rst)) |
| own checks (`make signoff`) | all pass on the release build, the two power-down simulations once the spare flops were taken out of their register lists: floorplan and scan targets, spare cells, scan flush of all 37 chains, known outputs after reset, simulation mutants, the changeover fault on RTL and netlist, power-down on the top netlist and on the whole laid-out cluster, UPF, exceptions, scan input paths, summed IR, flat timing, measured targets, boundary figures |
| hand-off (`make handoff`) | 19 files with a manifest from the release build; the cluster's LEF and Liberty read back agree with its netlist within 0.9 ps on every synchronous port group |

Weak points:

- Sign-off judges less than "pass" suggests. Its DRC runs on a sample of 10 um windows (36 of the tile's 95, 180 of
  the top's 900 a run); further seeds on the release layouts covered all 95 windows of the tile in seven runs, and
  257 of the top's 900 in two runs (the other 643 were not checked). Markers of the rules that stock blocks also
  break are not judged. The RTL comparison rests on random cycles for 108 compare points of the tile, and
  equivalence holds `scan_en` at 0 without the scan outputs. Each note of both levels is listed with what covers it
  instead, or that nothing does, in the release record.
- The false path to `scan_out` outside shift has a written proof from the traced wiring and the tester rule, but no
  assertion ([doc/plan.rst](doc/plan.rst), constraints).
- Shift now times `scan_en` with the tester's 4 ns; the tester must also change the resets only with both test
  clocks stopped ([doc/integration.rst](doc/integration.rst)). At the top `scan_en` reaches its 3,835 ends through
  chains of up to 45 buffers along the edge registers, not a tree, with 3.2 ns of the 6 ns to spare.
- Setup at the top is thin: +9.1 ps at SS, from `eq_smp` to a sample register. Hold is +11.6 ps at the top and +11.8
  ps in the tile at FF. The top's final stage pads every end within 12 ps of hold, because sign-off counts the port
  budgets from another reference register than the flow.
- The clock stage added 2,805 hold cells ahead of the sample registers of release 1.0, since the samples may change
  at the clock edge. A least input delay of 87 ps from the equalizer would save them
  ([doc/integration.rst](doc/integration.rst)); the figure was not measured again on the 1.1 layout.
- The tile's VSS drop is 0.380% against its own share of 0.4% (0.315% in release 1.0); the sum over both levels
  keeps 1.3 points of the 3% limit.
- The top's spares are 3.9% of its own cells, since the 20 um reach binds in its thin strips and channels; over the
  whole cluster spares are 1.2% of the cells.
- The ECO's patch names two repair buffers of the base layout, which a new base may rename; the other names come
  from synthesis.
- The cluster's Liberty carries nominal delay arcs; the chip must apply its own OCV derate
  ([doc/integration.rst](doc/integration.rst)).
- The planned size was about 217,000 placed cells; the tile came out at 35,802 placed cells against 25,000 planned,
  so the cluster has 310,678 ([runs/2026-12-20-first-synthesis.rst](runs/2026-12-20-first-synthesis.rst)).
- UPF option tables in `scripts/check_upf.py` are written from knowledge of IEEE 1801 without a copy of the
  standard.

## Targets and results

Figures are from the release run of commit 65fa339, whose layout and sign-off are those of release 1.1: a clean
rebuild of both levels, the whole sign-off of each against the figures recorded in `runs/signoff.csv`, and the
project's scripts named in the table, run on those layouts.

| target | limit | tile | top |
|---|---|---|---|
| clock `clk` at SS 0.63 V 100 C, 28 ps uncertainty, 5% OCV | 941.18 ps | setup +22.4 ps | setup +9.1 ps |
| hold at FF, 8 ps uncertainty | >= 0 | +11.8 ps | +11.6 ps |
| shift at 10 ns, `scan_en` free with 4 ns (tile 4.5 ns) | >= 0 | setup +5,021 ps, hold +11.8 ps | setup +610 ps, hold +11.6 ps |
| flat timing across the hierarchy, func and shift (`make flat-timing`) | >= 0 | | setup +9.2 ps at SS, hold +11.5 ps at FF |
| symbols per cycle (bench, at the ports) | 200 | | 200 |
| decision latency | <= 6 cycles | | 5 |
| LLR latency | <= 13 cycles | | 7 |
| cells, synthesized logic | 50,000 tile, 34,000 top | 32,265 | 12,727 own |
| placed cells | about 217,000 planned | 35,802 (351 spare) | 24,262 own (949 spare), 310,678 all levels |
| utilization | 58% at the start | 57.7% at the start, 66.4% final | 75.3% of the strips and channels |
| SLVT share (`make measure-targets`) | <= 28% | 0% | 0% |
| channels between tiles | <= 12 um | | 7.45 to 7.64 um |
| port-register skew at SS | sign-off limit 47 ps | 10.9 ps | 23.3 ps |
| power at TT, workload | | 17.66 mW | 154.35 mW with the tiles |
| static IR at workload power, own share | 0.4% tile, 2.0% top | VDD_SW 0.312%, VSS 0.380% | VDD_AON 1.820%, VDD_SW 0.665%, VSS 0.943% |
| static IR, levels summed, at 1.25 x workload (`make ir-summary`) | 3% | | VDD_SW 1.222%, VSS 1.654%, VDD_AON 2.276% |
| router violations, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass |
| die | 50 um bump grid | 180.144 x 44.010 um | 200 x 450 um, 4 x 9 bumps |

Sign-off excerpts (the whole lists are in [runs/2026-12-20-release-1.1.rst](runs/2026-12-20-release-1.1.rst)):

```
SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

PASS  slack        63 of 63 items passed
PASS  ir           3 of 3 items passed
PASS  mutants      2 of 2 items passed
PASS  levels       1 of 1 items passed
PASS  record       18 of 18 items passed
SIGNOFF PASS sdm_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

net        tile %   top %  total %  at 1.25x %  limit %  result
VDD_SW      0.312   0.665    0.977       1.222      3.0  PASS
VSS         0.380   0.943    1.324       1.654      3.0  PASS
VDD_AON         -   1.820    1.820       2.276      3.0  PASS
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
| `make` | both levels from RTL to GDS, LEF and Liberty views |
| `make signoff` | the whole sign-off of both levels and the project's own checks (1 h 49 min on 15 cores in the release run, 10 jobs, with other runs beside it) |
| `make handoff` | the hand-off views of one build with a manifest, in `build/handoff` |
| `make images` | the layout pictures in doc/images |
| `make eco ECO=NAME`, `make signoff-eco ECO=NAME` | a metal-only change from eco/NAME on a copy of the final database, in `build/eco/NAME`, and its own sign-off; a rehearsal outside the release |
| `python3 model/gen_vectors.py` | rewrites the vectors in tests/cases from the reference model |

Build results go to `build/`, which is best made a link to a folder outside the checkout.
