p2: the raw APB reset at the ready output
=========================================

With the read data registered, the top's clocks met, and two endpoints still missed by about 3.1 ns:
``preset_n`` to ``apb_pready`` and ``apb_pslverr``. The specification forces ``apb_pready`` low with
the raw ``preset_n``, which we had built as a gate at the port. ``preset_n`` is an asynchronous input
with an 889 ps bound, and the port carries the 4 ns APB output budget, so the gate's path had a
required time of -3,111 ps whatever its delay (about 30 ps).

A false path would have removed the bound, which the sign-off's constrained check does not allow. We
made the ready flop clear asynchronously on the raw ``preset_n`` instead (commit b87aed9). The port is
then timed from ``pclk`` with its whole budget, and the reset only meets a recovery check at the flop.
The flop has no scan twin in ASAP7, so it joins the reset synchronizers outside the chains; the
specification says so under Scan.

The main-domain outputs (``req_ready``, ``rsp_valid``, ``fill_ready``, ``miss_valid``) keep their
gates on the raw ``rst_n``. Their output budgets (355 to 445 ps) leave 444 ps or more of the 889 ps
bound, and all of them met in p3.
