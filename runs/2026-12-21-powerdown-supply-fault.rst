Power-down simulation with the supply_fault flag
================================================

Release 1.2 makes the sticky ``supply_fault`` flag (``PWR_STATUS`` bit 9) from the spare flop ``spare_g49_dffr``
(DFFASRHQNx1) by a metal-only change of release 1.1's top. The power-down testbench left every spare flop out of
the top's register list, so it would never have looked at the flag, and it expected release 1.1's ``PWR_STATUS``
words. We changed both:

- ``scripts/powerdown_refs.py`` leaves a spare flop out only while its clock pin is on its own group's tie-low net
  (``spare_gNN_lo``). On the release 1.2 netlist it lists 3,837 top registers, ``spare_g49_dffr/QN`` among them,
  and leaves out 145 unused spare flops. A spare clocked by any other tie net stops the run.
- ``fault`` expects the flag set in OFF, in both reads with the tiles off and after the power-up. It then writes
  0xFFFF_FDFF to 0x004, which must leave ``PWR_STATUS`` as it was, and 0x0000_0200, which must clear the flag. After
  the second segment it drops ``pm_pwr_good`` a second time, expects the flag set again through OFF and the
  power-up, and pulses ``apb_rst_n`` alone for 4 ``apb_clk`` cycles with the tiles running. ``PWR_STATUS`` must then
  read 0x0000_0033.
- ``powerdown`` expects the flag at 0 throughout, with ``pm_pwr_good`` low in OFF as well.
- Every ``PWR_STATUS`` read of either run is compared with the flag that the sequence implies. Reads taken while a
  fall or the reset is under way are only counted.

The netlists were release 1.1's final top (SHA-256 ``0f456ba3``), release 1.2's final top from the metal-only change
(``987ffac2``, copied when it appeared and unchanged when the change finished) and the tile's final netlist
(``2ddcb3cc``). The runs used the kit's cell models with timing blocks off, four states from unknown, seed 1, on 4
threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - top netlist
     - tiles
     - ``powerdown``
     - ``supply_fault``
     - ``clamps_open`` (must fail)
     - wall time
   * - release 1.1
     - RTL
     - pass, 22 s
     - fail, 12 errors, 18 s
     - fails, 37 s
     - 78 s
   * - release 1.1
     - netlist
     - pass, 27 s
     - fail, 12 errors, 45 s
     - fails, 224 s
     - 296 s
   * - release 1.2
     - RTL
     - pass, 12 s
     - pass, 15 s
     - fails, 28 s
     - 55 s
   * - release 1.2
     - netlist
     - pass, 35 s
     - pass, 47 s
     - fails, 221 s
     - 303 s

On release 1.1 every new check of ``fault`` fails, since bit 9 always reads 0 and writes to 0x004 are ignored. The
two clearing checks fail as well, because each requires the read before the clear to show the flag set.
``powerdown`` passes on release 1.1 because the flag is never set there.

::

    CHECK supply fault: PWR_STATUS 0x00000100 in OFF, expected 0x00000300                       (1.1)
    CHECK PWR_STATUS after the power-up: 0x00000033, expected 0x00000233                        (1.1)
    ERROR 3228.700 ns cycle 3427: write of 0x00000200 to PWR_STATUS: read 0x00000033 before it and 0x00000033 after, expected 0x00000233 and 0x00000033
    CHECK supply fault: PWR_STATUS 0x00000300 in OFF, expected 0x00000300                       (1.2)
    CHECK writes to PWR_STATUS: 0xfffffdff left 0x00000233, then 0x00000200 left 0x00000033
    CHECK apb_rst_n alone: PWR_STATUS 0x00000233 after the second supply fault and power-up, 0x00000033 after a pulse of 4 apb_clk cycles
    CHECK supply_fault in every PWR_STATUS read: 11 with bit 9 expected 0, 21 expected 1, 8 unchecked while it changed, 0 wrong
    CHECK pm_pwr_good low in OFF: 2 of 2 PWR_STATUS reads while the tiles were off show supply_fault 0    (powerdown)

Bad inputs
----------

Three copies of the release 1.2 netlist, each with one pin of the ECO moved, ran with RTL tiles. Each one failed
the check that it targets:

.. list-table::
   :header-rows: 1

   * - copy
     - fails
   * - ``spare_g49_dffr`` D on ``spare_g49_hi`` (set without a fall)
     - ``powerdown``: 0x00000310 in OFF, 0x00000300 with ``pm_pwr_good`` low, 19 wrong reads, and in ``fault`` both
       clears
   * - ``spare_g49_dffr`` RESETN on ``spare_g49_hi`` (no reset)
     - both runs: ``spare_g49_dffr/QN`` unknown after the first power-up, and 0x00000233 after the ``apb_rst_n`` pulse
   * - ``spare_g50_nand2`` B on ``spare_g50_hi`` (every write to 0x004 clears)
     - ``fault``: 0xFFFF_FDFF left 0x00000033
   * - every clamp enable forced open (``clamps_open``)
     - as before: unknown outputs and top registers while the tiles are off

Not checked
-----------

- The mutated netlists were made once by hand and are not part of the script.
- The flag's timing against the entry into SHUT, and a clearing write on the same edge, are left to the RTL
  testbench. Here 8 reads around each fall and the reset go unchecked.
- The apb_rst_n pulse came with the tiles running. It was not tried with the tiles off.
- Zero delay, seed 1 only, scan enable and scan mode held low, as in the earlier power-down runs.
