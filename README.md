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
| testbench | 11 runs, all pass; coverage 99.1% of lines and 98.7% of branches; mutants 28 of 30, and 16 of 20 in control logic |
| tile `sdm_tile` | **SIGNOFF PASS** (run of commit fa55c45, layout unchanged since) |
| top `sdm_cluster` | **SIGNOFF OPEN, not signed off** (run of commit 000ece2): 28 checks pass; the static drop on VDD_SW and VSS is open with a reason that starts with 'tool:' ([signoff/pending](signoff/pending)) |
| flat timing across the hierarchy | met at SS and FF |
| own checks | floorplan and scan targets, scan flush of all 37 chains, known outputs after reset, power-down on the netlist, UPF, measured targets, spread-load IR: pass; the summed IR of the sign-off's own figures: fails, listed |

The design is not signed off. The sign-off command's drop run draws each tile's whole current at one point in the
middle of each of its pin shapes, which reads 3.99% on VDD_SW and 3.70% on VSS against the top's 2.0%. With the
tiles' load spread along their pins, the project's own script `scripts/ir_spread.tcl` reads 0.68% and 0.80%, and
the two levels together stay within 3% at 1.25 times the workload. The diagnosis is in
[runs/2026-12-20-top-ir.rst](runs/2026-12-20-top-ir.rst). The planned size was about 217,000 placed cells; the
tile came out at 35,289 placed cells against 25,000 planned, so the cluster has 307,335
([runs/2026-12-20-first-synthesis.rst](runs/2026-12-20-first-synthesis.rst)).

## Targets and results

Figures are from the whole sign-off runs of commit 000ece2 for the top and fa55c45 for the tile (the same tile
layout), recorded in `runs/signoff.csv`, and from the project's scripts named in the table, run on those layouts.

| target | limit | tile | top |
|---|---|---|---|
| clock `clk` at SS 0.63 V 100 C, 28 ps uncertainty, 5% OCV | 941.18 ps | setup +33.5 ps | setup +32.4 ps |
| hold at FF, 8 ps uncertainty | >= 0 | +12.0 ps | +8.6 ps |
| flat timing across the hierarchy (`make flat-timing`) | >= 0 | | setup +28.8 ps at SS, hold +8.8 ps at FF |
| symbols per cycle (bench, at the ports) | 200 | | 200 |
| decision latency | <= 6 cycles | | 5 |
| LLR latency | <= 13 cycles | | 7 |
| cells, synthesized logic | 50,000 tile, 34,000 top | 32,265 | 12,718 own, 270,838 all levels |
| placed cells | about 217,000 planned | 35,289 | 25,023 own, 307,335 all levels |
| utilization | 58% at the start | 57.7% at the start, 65.8% final | 75.3% of the strips and channels |
| SLVT share (`make measure-targets`) | <= 28% | 0% | 0% |
| channels between tiles | <= 12 um | | 7.45 to 7.64 um |
| port-register skew at SS | sign-off limit 47 ps | 9.9 ps | 21.1 ps |
| power at TT, workload | | 17.74 mW | 155.2 mW with the tiles |
| static IR at workload power, own share | 0.4% tile, 2.0% top | VDD_SW 0.33%, VSS 0.34% | VDD_AON 1.90%; VDD_SW 3.99% and VSS 3.70% as signed off (point loads), 0.68% and 0.80% with spread loads (`make ir-spread`) |
| static IR, levels summed, at 1.25 x workload (`make ir-spread`) | 3% | | VDD_SW 1.27%, VSS 1.43%, VDD_AON 2.38% |
| router violations, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass |
| die | 50 um bump grid | 180.144 x 44.010 um | 200 x 450 um, 4 x 9 bumps |

Sign-off excerpts (the tile's whole list is in [runs/2026-12-20-tile-signoff.txt](runs/2026-12-20-tile-signoff.txt)):

```
SIGNOFF PASS sdm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

PASS  slack        63 of 63 items passed, 58 s
OPEN  ir           1 of 3 items passed, 522 s
        fail drop/VDD_SW: 3.9934 % (at most 2), 28 mV at u_tile_4 (99.576, 211.725) [open: tool: ...]
        fail drop/VSS: 3.7019 % (at most 2), 25.9 mV at u_tile_4 (99.576, 211.341) [open: tool: ...]
PASS  levels       1 of 1 items passed, 0 s
SIGNOFF OPEN sdm_cluster (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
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
