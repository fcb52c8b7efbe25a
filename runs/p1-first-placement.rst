p1: first synthesis and placement, and the choice of WAYS
=========================================================

The first synthesis of the full RTL, with ``WAYS`` at 8, gave these cell counts (synthesized netlist,
before the scan swap):

========= ============ ==================
Level     Cells        Planned
========= ============ ==================
tlb_bank  12,116       20,000
tlb_resp  18,468       21,000
tlb_top   25,371       21,000 of its own
all       92,303       113,000 as placed
========= ============ ==================

The total with four banks is under the planned 113,000 at the largest accepted ``WAYS``, so we keep
``WAYS`` at 8. Placement adds the taps, the port and repair buffers and the partitions' instances, and
the placed total came to 113,299 in run p3 (4 x 12,914 + 19,398 + 42,245).

The bank and the response met timing after placement (+128 ps and +79 ps). Their worst paths were the
SRAM read through the tag compare and lowest-way select to ``res_set[1]`` (about 15 cell levels after
the SRAM), and ``cfg_inv_asid[1]`` at its 400 ps budget into the miss queue head. The outlines were
sized from these cell areas (see p3).

The top missed by 3,209 ps. Every failing endpoint was an ``apb_prdata`` bit:

.. code-block:: text

   Startpoint: u_config.read_data[6]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: apb_prdata[6] (output port clocked by pclk)
                         889.0  889.0   max_delay
                       -4000.0 -3111.0   output external delay
                               -3209.1   slack (VIOLATED)

The read data left the main domain's register straight for the port, so the crossing's 889 ps bound
and the 4 ns APB output budget met on one path, which no layout can meet. We changed the RTL so that
the APB side takes the read data into a ``pclk`` flop at the edge that sees the acknowledge
(commit 92883bb).
