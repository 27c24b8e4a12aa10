Top: hold repaired only where it fails
======================================

The routed top used to be repaired again below 5 ps of hold (``flow/sdm_cluster/eco.tcl``), which added about
1,200 buffers, mostly on the sample input registers, to mend one path that the flow read differently from
sign-off: ``scan_in[28]`` into ``u_tile_7``, +2.3 ps in the flow and -1.7 ps at sign-off. The flow's final session
loaded both corners, so the SDC's ``at_mean_arrival`` picked the reference register that is closest to the mean at
both corners at once, where sign-off, one corner a session, picks the closest at the fast corner alone. The port
budgets then counted from different registers.

Change
------

- The final stage runs in two sessions (``flow/lib/final.tcl``): setup is repaired at the slow corner alone, then
  hold at the fast corner alone, as sign-off times them, with the SDC's 8 ps hold uncertainty and no margin.
- Each end that misses hold gets one delay cell (HB1xp67) ahead of it, a round at a time, and is routed again.
  The repair command, tried first on the same database, also padded ends that met: it resized 549 cells and added
  204 buffers for its one missing end.
- The top's ``eco.tcl`` and its 5 ps margin are gone. The tile keeps its own 5 ps, which leaves room for the 4 to 6
  ps that hold inside a block loses in flat timing.

On the layout of 34d4e75 one end missed at the fast corner, ``u_tile_7/scan_in[0]`` at -4.9 ps, and one delay
cell mended it (+6.0 ps in the flow).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 5 ps margin (000ece2 as recorded; cells counted on its rebuild)
     - ends that miss only (34d4e75)
   * - cells named for hold repair in the top
     - 4,741
     - 3,496
   * - top placed cells (without fill, taps counted)
     - 25,031
     - 23,724
   * - hold at FF, top alone (sign-off, every mode)
     - +8.6 ps
     - +3.7 ps
   * - hold at FF, flat (``make flat-timing``, func)
     - +8.8 ps
     - +4.3 ps
   * - setup at SS, top alone
     - +32.4 ps
     - +22.1 ps
   * - power at TT, top's own cells
     - 13.33 mW
     - 13.48 mW

The cells named for hold repair include the 3,495 buffers that the clock stage adds with both corners loaded,
mostly ahead of the sample registers, whose inputs the equalizer may change right at the clock (``-min 0``); that
repair was not changed. The worst hold ends are now the sample registers' paths into tiles 1 and 3 (+3.7 ps alone,
+4.3 ps flat), where the 5 ps margin used to add a buffer or two each. The setup figure moved with the new
placement; the worst path is a decision output, whose budget counts from the mean clock arrival.

Not checked
-----------

- The 34d4e75 figures come from a run of every layout and timing check but the bench, mutants and gate-level
  checks (``--only``), on a constraints file that was being narrowed at the same time, so they may mix the two
  readings of the reset bounds; the release run repeats them on one commit.
- Power is from the sign-off's power check with the tiles' workload activity; it was not broken down to the
  hold buffers.
