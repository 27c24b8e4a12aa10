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

STATUS_TABLE

## Targets and results

RESULTS_TABLE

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
