# satipo-sdm: PAM4 soft demapper cluster

satipo-sdm is the PAM4 soft demapper and LLR generator cluster of a 1.6T module DSP, implemented in ASAP7 at
1.0625 GHz. It takes equalized samples of two 200G lanes, 200 seven-bit symbols a cycle, and returns hard decisions
to the equalizer and two 4-bit LLRs a symbol to the extended Hamming (128,120) inner decoder. It is built as eight
hardened tiles (`sdm_tile`) on the switchable rail VDD_SW under an always-on top (`sdm_cluster`) on VDD_AON.

<img src="doc/images/sdm_cluster.png" alt="Routed cluster: eight tiles stacked north to south" width="150">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the floorplan derivation in [doc/floorplan.rst](doc/floorplan.rst) and
the review findings with their covering runs in [doc/design_review.rst](doc/design_review.rst). The run records are
in [runs/](runs/).

## Status

| item | state |
|---|---|
| specification, interface, design review (doc/) | written; RTL frozen at fa55c45 ([doc/plan.rst](doc/plan.rst)) |
| reference model and vectors | bit-exact, six segments under tests/cases |
| testbench | 11 runs, all pass; coverage 99% of lines and branches; mutants 28 of 30 and 16 of 20 in control logic |
| tile `sdm_tile` | **SIGNOFF PASS** (run of commit 8d9a904, layout unchanged since) |
| top `sdm_cluster` | **not signed off**: every check passes but the static IR drop on VDD_SW and VSS, listed in [signoff/pending](signoff/pending) with a reason that starts with 'tool:', and the levels check, which needs the tile's run to be repeated on the frozen RTL |
| flat timing across the hierarchy | setup met; hold fails by 39 ps (SS) and 35 ps (FF) into the tiles' input registers, open |
| own checks | floorplan and scan targets, scan flush of all 41 chains, known outputs after reset, power-down on the netlist, UPF: pass |

The design is not signed off yet. The open items and their figures stand in [signoff/pending](signoff/pending) and
the run records in [runs/](runs/).

## Targets and results

Figures are from the whole sign-off runs of commit fa55c45 for the top and 8d9a904 for the tile (same tile layout),
in `runs/signoff.csv`, unless a script is named.

| target | limit | tile | top |
|---|---|---|---|
| clock `clk` at SS 0.63 V 100 C | 941.18 ps | setup +33.5 ps | setup +9.8 ps |
| hold at FF, 8 ps uncertainty | >= 0 | +12.0 ps | +4.0 ps |
| flat timing across the hierarchy (`make flat-timing`) | >= 0 | | setup +9.9 ps, hold -39.3 ps at SS, -34.9 ps at FF |
| symbols per cycle (bench, at the ports) | 200 | | 200 |
| decision latency | <= 6 cycles | | 5 |
| LLR latency | <= 13 cycles | | 7 |
| cells (synthesized logic) | 50,000 tile, 34,000 top | 32,265 | 12,718 own, 270,838 all levels |
| placed cells | about 217,000 planned | 35,289 | 22,257 own, 304,569 all levels |
| utilization | 58% at the start | 57.7% start, 65.8% final | 75.1% of the strips and channels |
| SLVT share (`make measure-targets`) | <= 28% | 0% | 0% |
| channels between tiles | <= 12 um | | 7.45 to 7.64 um |
| port-register skew | sign-off limit | 9.9 ps | 16.3 ps |
| power at TT, workload | | 17.74 mW | 153.9 mW with the tiles |
| static IR at workload power, own share | 0.4% tile, 2.0% top | 0.34% | sign-off 4.26% (point loads); 0.87% with spread loads (`make ir-spread`) |
| static IR, levels summed, at 1.25 x workload (`make ir-spread`) | 3% | | VDD_SW 1.34%, VSS 1.52%, VDD_AON 2.30% |
| router violations, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass |
| die | 50 um bump grid | 180.144 x 44.010 um | 200 x 450 um |

Sign-off excerpt of the tile (full list in [runs/2026-12-20-tile-signoff.txt](runs/2026-12-20-tile-signoff.txt)):

```
PASS  slack        30 of 30 items passed, 371 s
PASS  ir           2 of 2 items passed, 971 s
PASS  mutants      2 of 2 items passed, 1107 s
SIGNOFF PASS sdm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
```

## Building and testing

The flow needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), KLayout, Verilator, Yosys with its SystemVerilog reader, OpenROAD (for the
pictures), and Python 3.11 with pytest. The ASAP7 kit and the flow scripts' platform files are read where they are
installed (`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model checks, the testbench with coverage and mutants, the tile through placement proved equal to its RTL, early sign-off of both levels, and the floorplan and scan targets |
| `make` | both levels from RTL to GDS, LEF and Liberty views |
| `make signoff` | the whole sign-off of both levels and the project's own checks |
| `make images` | the layout pictures in doc/images |
| `python3 model/gen_vectors.py` | rewrites the vectors in tests/cases from the reference model |

Build results go to `build/`, which is best made a link to a folder outside the checkout.
