Tile: first whole sign-off
==========================

We ran the whole sign-off of the tile on its first routed layout with the final outline, where the core width is
held at 178 um and the height follows from the cell area (die 180.14 x 44.01 um, 35,128 placed cells, 65.5%
utilization):

.. code-block:: sh

   signoff run signoff/sdm_tile.toml -j 6 --out build/signoff/sdm_tile

The run took 17 minutes on six jobs and stayed under about 11 GB across its processes (5.6 GB in the largest). An
earlier start on the layout with an aspect of 6 (213.35 x 37.26 um) was stopped after five minutes, when the tile was
rebuilt with the new outline, and gave no figures.

The verdict was SIGNOFF FAIL. Timing, DRC, LVS, IR drop, power, both equivalence checks, the gate-level runs,
coverage and crossings passed. Port buffers and mutants failed, and the record had no row yet. The key lines:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 62 ports meet logic with no buffer or pad between: cfg_llr_shift[0], cfg_track_en, smp[100], smp[101], smp[105] and 57 more
   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL sdm_tile (not signed off): 24 passed; failed: mutants, electrical, record

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - aspect 6, flow
     - width 178 um, flow
     - width 178 um, sign-off
   * - die (um)
     - 213.35 x 37.26
     - 180.14 x 44.01
     - 180.14 x 44.01
   * - placed cells
     - 35,366
     - 35,128
     - 35,128
   * - cell area (um2)
     - 4,917.1
     - 4,851.2
     - 4,851.2
   * - setup WNS, SS (ps)
     - 13.6 after routing
     - 14.7
     - 21.6 (func)
   * - hold WNS (ps)
     - 8.3
     - 12.3
     - 12.3 (FF)
   * - router violations
     - 0
     - 0
     - 0
   * - clock skew, port skew (ps)
     -
     -
     - 14.5, 6.3 (limit 47)
   * - IR drop, VSS and VDD_SW
     -
     -
     - 0.350% and 0.281% (limit 0.4%)
   * - power, TT, full load
     -
     -
     - 17.49 mW

The flow's final report of the first layout read 61.3 ps of setup slack, because its extraction was not for timing.
The second layout was extracted for timing, and sign-off found 7 ps more slack than the flow's final report.

Failures
--------

**Port buffers.** 62 input ports reach a flop or a gate directly. Most of them are smp bits that go straight into
the input register, and smp_valid and the settings drive gates. Placement inserts no port buffers, and the smp bits that pass
have a hold buffer only by chance. The fix is ``buffer_ports -inputs`` ahead of the first repair in the placement
script, which the top shares. Outputs already pass, since each is driven by an inverter. After the rebuild, hold
from smp to the input register (13.4 ps, the worst hold path at SS) must be checked again.

**Mutants.** The benches caught 24 of 30 mutants (80%, at least 85% needed) and 19 of 20 in control logic. The
tile's design file runs only four of the testbench's runs (workload, drift, saturation, rst_main), so the status
toggle and the power sequence go unexercised. A trial with all eleven runs of the testbench caught 26 of 30
(86.7%) and 20 of 20, and every run passed. The four survivors left are:

- bit 10 of a level's window count, set only when one level takes all 1,024 symbols of a window;
- bit 5 of the decided distance, which needs a sample 32 codes or more from its nearest level;
- the lower candidate above the sample with level bit 6 set, which ordered levels never reach;
- the keep of a level with fewer than 16 symbols, which writes a value that the register already holds.

The first two need new vectors. The last two are unreachable and redundant logic.

**Record.** runs/signoff.csv has no row for the tile. It is recorded with ``--record`` once the layout with port
buffers passes, since that change moves the figures.

All three stand in signoff/pending until then.

Not checked
-----------

- DRC ran on 36 of the die's 95 windows, and 15,705 markers of the rules that stock blocks break were not judged.
- Equivalence and the RTL comparison ran with scan_en at 0 and without the scan outputs. 108 of 10,269 compare
  points (the tracker's group counts) rest on 20,000 random cycles. The scan chains themselves are not traced.
- Power counts the workload from 500 to 1990 ns, the full-load part of the run, and leaves out glitches.
- The project's own scripts (scan shift, four-state reset, flat timing, SLVT share) were not run here.

Next
----

- Buffer the input ports in placement, rebuild the tile and rerun the whole sign-off.
- List all eleven runs in the tile's design file, and add vectors for the two reachable survivors.
- Record the figures in runs/signoff.csv and clear the pending rows.
- The VSS drop of 0.35% is above the 0.2% that the plan expected. Its worst point is at the east core edge, beyond
  the last M5 strap, so a strap near each edge would restore margin.
