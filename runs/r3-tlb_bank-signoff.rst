r3: whole sign-off of the bank
==============================

After the IR fix of r2 we ran the whole sign-off on the rebuilt bank, with six jobs and the figures
recorded (``signoff run signoff/tlb_bank.toml -j 6 --record``, at 225ba78, 25 minutes). Every check that
applies passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   figures: setup_slack_ns=0.016603 hold_slack_ns=0.012299 power_mw=61.874 synth_cells=12202
   SIGNOFF PASS tlb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures are in ``runs/signoff.csv``, which later runs are held to. Not applicable: frozen (no
ECO), antenna (the kit has no antenna rules), rebuilt (no committed view), levels (the bank holds no
hardened block), goals and faults (none are listed for the bank), record (this run wrote it).

This signs off the bank on its own. Its views for the top are still those of the placed bank, the SRAMs
are empty boxes in its GDS (the kit ships no layout for them), and flat timing with the top is still
to come.
