Flat hold across the hierarchy
==============================

``make flat-timing`` times the top's and the eight tiles' final netlists and parasitics flat, at SS and at FF. On the
layouts of commit fa55c45 setup met, and hold failed inside the tiles:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - hold WNS / TNS
     - top alone, hold
     - tile alone, hold
   * - SS
     - +9.9 ps
     - -39.3 / -6,951 ps
     - +27.3 ps
     - +13.2 ps
   * - FF
     - +166.2 ps
     - -34.9 / -12,029 ps
     - +4.0 ps
     - +12.0 ps

Every failing path ran from a top register ``u_distribution.sample_q`` into a tile's input register. The tiles'
registers were clocked 93 ps (SS) and 47 ps (FF) after the top's on average, 161 ps on the worst path
(launch 365.9 ps, capture 527.3 ps into ``u_tile_7``).

Cause
-----

The flow wrote the tile's Liberty views right after extraction, before the parasitics were read back, so every arc
of the model left out wire delay. The view gave the tile a clock insertion of 171 to 178 ps at SS, where flat timing
shows 254 ps, and the hold of the sample inputs came out 70 ps short at SS (147 against 217 ps) and 40 ps short at FF
(79 against 119 ps). The top's tree balanced the tile clock pins to the short insertion, and the top's hold repair
never saw the real requirement. The same path read +31.0 ps in the top's own timing and -40.8 ps flat.

Fix
---

- ``flow/lib/views.tcl`` writes the SPEF, reads it back, then writes the timing model. The top's tree then put its
  registers level with the tiles' (mean gap 34.5 ps at SS, 17.9 ps at FF).
- One path, ``scan_in[28]`` into ``u_tile_7``, still missed by 1.7 ps at FF in the top's own sign-off: the flow's
  final session loads both corners and times port budgets from a later reference register than sign-off does. The
  top's routed repair now pads hold to 5 ps (``flow/sdm_cluster/eco.tcl``), which added 1,195 hold buffers, mostly
  on the sample input registers, and routed with no violations.

After (commit 45710e4)
----------------------

.. list-table::
   :header-rows: 1

   * - corner
     - flat setup / hold
     - top alone setup / hold
   * - SS
     - +29.6 / +39.6 ps
     - +32.8 / +39.4 ps
   * - FF
     - +169.4 / +9.1 ps
     - +169.0 / +8.7 ps

The same path now reads 92.2 ps alone and 93.7 ps flat at SS. The tile's layout did not change, so its sign-off run
stands. The top's placed cells rose from 22,257 to about 25,130. A repair aimed only at the scan input ends would
have been cheaper and was not tried.
