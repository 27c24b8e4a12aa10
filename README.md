# satipo-sdm: PAM4 soft demapper cluster

satipo-sdm is the PAM4 soft demapper and LLR generator cluster of a 1.6T module DSP, implemented in ASAP7 at
1.0625 GHz. It takes equalized samples of two 200G lanes, 200 seven-bit symbols a cycle, and returns hard decisions
to the equalizer and two 4-bit LLRs a symbol to the extended Hamming (128,120) inner decoder. It is built as eight
hardened tiles (`sdm_tile`) on the switchable rail VDD_SW under an always-on top (`sdm_cluster`) on VDD_AON.

<img src="doc/images/sdm_cluster.png" alt="Routed cluster: eight tiles stacked north to south" width="150">

**Release 1.0 is commit 7b63752.** Both levels pass their whole sign-off in one clean rebuild (SIGNOFF PASS for `sdm_tile` and `sdm_cluster`), and nothing is listed as open in [signoff/pending](signoff/pending).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the floorplan derivation in [doc/floorplan.rst](doc/floorplan.rst), the
review findings with their covering runs in [doc/design_review.rst](doc/design_review.rst), and what chip
integration needs in [doc/integration.rst](doc/integration.rst). The run records are in [runs/](runs/); the release
run is [runs/2026-12-20-release.rst](runs/2026-12-20-release.rst).

## Status

| item | state |
|---|---|
| specification, interface, design review (doc/) | written; RTL frozen at fa55c45, and since then only the tracker's changeover assertion restored (341fdcf), which synthesis leaves out |
| reference model and vectors | bit-exact, six segments under tests/cases |
| testbench | 11 runs, all pass; coverage 99.1% of lines and 98.7% of branches; mutants 29 of 30, and 19 of 20 in control logic, the two left argued unreachable in [doc/plan.rst](doc/plan.rst) |
| tile `sdm_tile` | **SIGNOFF PASS** (release run of 7b63752), and `signoff run --release` PASS |
| top `sdm_cluster` | **SIGNOFF PASS** (release run of 7b63752), and `signoff run --release` PASS |
| flat timing across the hierarchy | met at SS and FF in func and shift: setup +21.1 ps at SS, hold +8.4 ps at FF |
| own checks (`make signoff`) | all pass: floorplan and scan targets, scan flush of all 37 chains, known outputs after reset, simulation mutants, the changeover fault on RTL and netlist, power-down on the top netlist and on the whole laid-out cluster, UPF, exceptions, summed IR, flat timing, measured targets, boundary figures |
| hand-off (`make handoff`) | 19 files with a manifest from the release build; the cluster's LEF and Liberty read back agree with its netlist within 1.2 ps on every synchronous port group. At 7b63752 the read-back stopped on the narrowed reset bounds; fixed in 7c155fb and rerun on the same build |

Weak points that no check covers:

- The false path to `scan_out` outside shift rests on the chain structure and on the tester reading the chains
  only in shift, as [doc/interface.rst](doc/interface.rst) states, with no assertion behind it. The one from
  `scan_in` is proved by `make scan-in-paths` ([doc/plan.rst](doc/plan.rst), constraints).
- Hold at FF is thin at the top: +8.4 ps alone and +8.4 ps flat. The clock stage still adds 4,188
  hold buffers ahead of the sample registers, whose inputs may change right at the clock edge.
- The cluster's Liberty carries nominal delay arcs; the chip must apply its own OCV derate
  ([doc/integration.rst](doc/integration.rst)).
- The planned size was about 217,000 placed cells; the tile came out at 35,291 placed cells against 25,000
  planned, so the cluster has 306,737 ([runs/2026-12-20-first-synthesis.rst](runs/2026-12-20-first-synthesis.rst)).
- UPF option tables in `scripts/check_upf.py` are written from knowledge of IEEE 1801 without a copy of the
  standard.

## Targets and results

Figures are from the release run of commit 7b63752: a clean rebuild of both levels, the whole sign-off of each,
recorded in `runs/signoff.csv`, and the project's scripts named in the table, run on those layouts.

| target | limit | tile | top |
|---|---|---|---|
| clock `clk` at SS 0.63 V 100 C, 28 ps uncertainty, 5% OCV | 941.18 ps | setup +35.3 ps | setup +21.1 ps |
| hold at FF, 8 ps uncertainty | >= 0 | +12.2 ps | +8.4 ps |
| flat timing across the hierarchy, func and shift (`make flat-timing`) | >= 0 | | setup +21.1 ps at SS, hold +8.4 ps at FF |
| symbols per cycle (bench, at the ports) | 200 | | 200 |
| decision latency | <= 6 cycles | | 5 |
| LLR latency | <= 13 cycles | | 7 |
| cells, synthesized logic | 50,000 tile, 34,000 top | 32,265 | 12,727 own |
| placed cells | about 217,000 planned | 35,291 | 24,409 own, 306,737 all levels |
| utilization | 58% at the start | 57.7% at the start, 65.8% final | 75.3% of the strips and channels |
| SLVT share (`make measure-targets`) | <= 28% | 0% | 0% |
| channels between tiles | <= 12 um | | 7.45 to 7.64 um |
| port-register skew at SS | sign-off limit 47 ps | 9.9 ps | 21.0 ps |
| power at TT, workload | | 17.75 mW | 155.38 mW with the tiles |
| static IR at workload power, own share | 0.4% tile, 2.0% top | VDD_SW 0.266%, VSS 0.315% | VDD_AON 1.877%, VDD_SW 0.668%, VSS 1.018% |
| static IR, levels summed, at 1.25 x workload (`make ir-summary`) | 3% | | VDD_SW 1.168%, VSS 1.667%, VDD_AON 2.346% |
| router violations, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass |
| die | 50 um bump grid | 180.144 x 44.010 um | 200 x 450 um, 4 x 9 bumps |

Sign-off excerpts (the whole lists are in [runs/2026-12-20-release.rst](runs/2026-12-20-release.rst)):

```
SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

PASS  slack        63 of 63 items passed, 183 s
PASS  ir           3 of 3 items passed, 874 s
PASS  mutants      2 of 2 items passed, 1975 s
SIGNOFF PASS sdm_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

net        tile %   top %  total %  at 1.25x %  limit %  result
VDD_SW      0.266   0.668    0.934       1.168      3.0  PASS
VSS         0.315   1.018    1.333       1.667      3.0  PASS
VDD_AON         -   1.877    1.877       2.346      3.0  PASS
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
| `make signoff` | the whole sign-off of both levels and the project's own checks (about an hour on 15 cores) |
| `make handoff` | the hand-off views of one build with a manifest, in `build/handoff` |
| `make images` | the layout pictures in doc/images |
| `make eco ECO=NAME`, `make signoff-eco ECO=NAME` | a metal-only change from eco/NAME on a copy of the final database, in `build/eco/NAME`, and its own sign-off; a rehearsal outside the release |
| `python3 model/gen_vectors.py` | rewrites the vectors in tests/cases from the reference model |

Build results go to `build/`, which is best made a link to a folder outside the checkout.
