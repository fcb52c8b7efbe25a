Bus plan
========

The top joins the front end, the four banks and the response with buses that run west to east along
the die. The banks route on M1-M5 and the response on M1-M6, so M6 and M7 over the banks and M7 over
the response belong to the top, and M8 and M9 carry only the supply mesh. No bus feeds through a
partition. Every partition pin lies on the partition's west, east or north edge, and the top's own
cells (the issue register, stations and repeaters) sit in the front end, the north band above the
partitions and the channels between them (the specification, Floorplan).

Pins of one bus meet in the same band on every partition, so a bus runs straight across the banks
in between and drops to its pins in the channel beside them. The bands are fixed by the bank's SRAM
columns, which fill the middle band. The response keeps the banks' bands. Its west pins take every
third track of M4 and M6 (every second on M6 in the upper band) and reach 0.3 um into it, so that
the top's router can drop a via onto each pin with free tracks beside it.

Buses
-----

.. The tables below are written from the plan in flow/check_buses.py by make bus-plan-doc. Edit the plan.

====== ================ =====================================
Band   Edge             Extent
====== ================ =====================================
lower  west and east    y 0.000 to 17.705 um
middle west and east    y 17.705 to 107.305 um
upper  west and east    y 107.305 to 125.010 um
centre north            16.0 um at the middle of the edge
====== ================ =====================================

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 38 10 24 6

   * - Bus
     - From, to
     - Bits
     - Pins
     - Stations
     - Route
     - Cycles
   * - lookup, port 0
     - M4 (front end) to B1 of bank 0
     - 45
     - | bank 0 west, upper band, ``lkp_*`` on M4
     - none
     - channel 0
     - 1
   * - lookup, port 1
     - M4 (front end or north band) to B1 of bank 1
     - 45
     - | bank 1 west, upper band, ``lkp_*`` on M4
     - none
     - over bank 0 on M6
     - 1
   * - lookup, port 2
     - M4 (front end or north band) to B1 of bank 2
     - 45
     - | bank 2 west, upper band, ``lkp_*`` on M4
     - none
     - over banks 0-1 on M6
     - 1
   * - lookup, port 3
     - M4 (front end or north band) to B1 of bank 3
     - 45
     - | bank 3 west, upper band, ``lkp_*`` on M4
     - none
     - over banks 0-2 on M6
     - 1
   * - result, port 0
     - B3 of bank 0 to R1
     - 49
     - | bank 0 east, upper band, ``res_*`` on M4
       | response west, upper band, ``res0_*`` on M4 or M6
     - none
     - over banks 1-3 on M6
     - 1
   * - result, port 1
     - B3 of bank 1 to R1
     - 49
     - | bank 1 east, upper band, ``res_*`` on M4
       | response west, upper band, ``res1_*`` on M4 or M6
     - none
     - over banks 2-3 on M6
     - 1
   * - result, port 2
     - B3 of bank 2 to R1
     - 49
     - | bank 2 east, upper band, ``res_*`` on M4
       | response west, upper band, ``res2_*`` on M4 or M6
     - none
     - over bank 3 on M6
     - 1
   * - result, port 3
     - B3 of bank 3 to R1
     - 49
     - | bank 3 east, upper band, ``res_*`` on M4
       | response west, upper band, ``res3_*`` on M4 or M6
     - none
     - channel 4
     - 1
   * - lane side-band
     - M4 (front end or north band) to R1
     - 784
     - | response west, middle band, ``sb_*`` on M4 or M6
     - channels 1-3
     - over banks 0-3 on M6, one bank a cycle
     - 4
   * - fill broadcast
     - response to B1 of banks 0-3
     - 91
     - | response west, lower band, ``bfill_*`` on M4 or M6
       | banks 0-3 east, lower band, ``bfill_*`` on M4
     - none
     - over banks 1-3 on M6
     - 1
   * - fill slot request
     - response to F1 (front end)
     - 1
     - | response west, lower band, ``slot_req`` on M4 or M6
     - none
     - over banks 0-3 on M6
     - 1
   * - configuration
     - configuration (north band) to banks and response
     - 52 at each bank, 53 at the response
     - | banks 0-3 west, lower band, ``cfg_*`` on M4
       | response west, lower band, ``cfg_*`` on M4 or M6
     - none
     - north band, then down to the lower band, on M6 and M7
     - 1
   * - results
     - R2 to the east edge
     - 1480
     - | response east, ``rsp_*`` on M4 or M6
       | top east edge, ``rsp_*`` on M4 or M6
     - none
     - east strip, on M4 and M6
     - port
   * - miss requests
     - miss queue to the east edge
     - 45
     - | response east, ``miss_*`` on M4 or M6
       | top east edge, ``miss_*`` on M4 or M6
     - none
     - east strip, on M4 and M6
     - port
   * - fills
     - the east edge to fill path
     - 82
     - | response east, ``fill_*`` on M4 or M6
       | top east edge, ``fill_*`` on M4 or M6
     - none
     - east strip, on M4 and M6
     - port
   * - lane requests
     - the west edge to F1
     - 1584
     - | top west edge, ``req_*`` on M4 or M6
     - none
     - front end, on M4 and M6
     - port
   * - APB
     - the north edge to configuration
     - 81
     - | top north edge, ``apb_*`` on M5 or M7
     - none
     - north band, on M5 and M7
     - port
   * - clocks and resets
     - the north edge to every level
     - 4 ports, 2 at each bank, 3 at the response
     - | banks 0-3 north centre, ``clk``, ``rst_n`` on M5
       | response north centre, ``clk``, ``rst_n``, ``rst_n_async`` on M5
       | top north edge, ``clk``, ``pclk``, ``rst_n``, ``preset_n`` on M5 or M7
     - none
     - north band, on M5 and M7
     - -
   * - scan
     - the north edge to every level
     - 41 ports, 5 at each bank, 7 at the response
     - | banks 0-3 north centre, ``scan_*`` on M5
       | response north centre, ``scan_*`` on M5
       | top north edge, ``scan_*`` on M5 or M7
     - none
     - north band, on M5 and M7
     - -

.. End of the written tables.

Channel k lies west of bank k, and channel 4 west of the response. Here the front end includes
channel 0 and the strip above the front end, and the north band is the strip above the partitions
from bank 0 eastwards. "Cycles" counts clock edges from the register that launches a bus to the one
that takes it, station registers included.

Lookups and results
-------------------

The issue register M4 drives the four lookup ports. Each port carries the valid bit, the fill-slot
marker, the 36-bit page number and the ASID (45 bits). The marker and the ASID are one net to all
four banks. Port 0's register sits on the east side of the front end and its bus only crosses
channel 0. For ports 1 to 3 the register may sit anywhere on the way to bank k: in the front end,
in the north band or in a channel from 1 to k. Left free, placement put 14, 11 and 20 of the 45
registers of ports 1 to 3 in the front end and the rest in the north band above banks 0 to k-1 or in
the channels (run r7), and with them the front end's other flops and their repeaters, which filled
the north band above bank 0 (run r11). Since run r12 the front end is fenced during global placement
(the specification, Floorplan), so all 135 registers stand in the front end and their buses turn
over bank 0 in its upper band. In run r7 that turn overflowed by 23 tracks, where the M8 rows' via
stacks leave one to five M6 tracks a gcell; it shared the upper band then with a fifth of the
side-band, which now crosses in the middle band (below). The cycles are unchanged:
M3 to M4 and M4 to B1 (edges 5 to 6) take one cycle each. Port k then runs over banks 0 to k-1 in
the upper band or the north band and drops to the pins of bank k in channel k. Each bank's B3
register returns 49 bits (valid, marker, hit, parity error, 37 data bits, way and set) in the same
band, over the banks east of it, to R1 on the response's west edge, in one cycle (edges 8 to 9).

Lane side-band
--------------

The side-band carries, for each of the 32 lanes, VA[20:0], the port index and whether the lane is
served (24 bits a lane), and for the pass the valid, last and write bits, the tag and the ASID
(16 bits), 784 bits in all. It is formed at M4 and must meet the bank results at R1, four edges
later, so three stations stand in channels 1 to 3. Each station is a full register of 784 flops, a
valid flop with a synchronous reset and 783 payload flops behind a clock gate that opens with the
incoming valid bit. The stations are fenced into the middle band of their channels, and every
unregistered span covers one bank.

================ ===== ============ =========================
Register         Edge  Place        Span before it
================ ===== ============ =========================
M4               5     front end
``u_station1``   6     channel 1    channel 0 and bank 0
``u_station2``   7     channel 2    bank 1
``u_station3``   8     channel 3    bank 2
R1               9     response     bank 3 and channel 4
================ ===== ============ =========================

The 783 M4 registers that feed station 1 are fenced into the front end's middle band (y 17.7 to
107.3 um) during global placement. Placed freely in the fenced front end, they crowded to its south
and north ends, and at bank 0's west edge 165 side-band nets crossed the bank's lower band on M6
beside 40 of the configuration bus, against 239 free tracks, so that single gcell edges there
overflowed in four of fifteen builds (run r12).

The side-band enters the response in the middle band, between the result pins above and the fill
and configuration pins below.

Fill path and configuration
---------------------------

The response drives the fill broadcast (valid, install, way, set, ASID, the 39-bit tag word and the
35-bit data word, 91 bits) from flops at a+2, and every bank loads it into its fill register at a+3.
It leaves the response's west edge in the lower band and reaches each bank's east edge, over
banks 1 to 3 for bank 0. The slot request, one bit from a flop at a+2, runs in the same band to the
front end's slot register.

The configuration registers stand in the north band with the APB logic. They drive 52 bits to
each bank (key, size enables and the invalidate command) and the same 52 bits and the parity
injection to the response, at the lower band of every partition's west edge. Each bank registers
the key and the enables at its input, so this bus also takes one cycle.

Edges
-----

The results (1,480 bits), the miss requests (45) and the fills (82) leave the response's east edge
and cross only the 4.32 um east strip, through a buffer each, to the top's east ports. The lane requests enter the front end
at the west edge. APB, the clocks, the
resets and the 19 scan chains take the whole north edge and run in the north band on M5 and M7. In
the western third alone, as first planned, their wires ran over the room that global routing holds
back. Each partition takes its clock, reset and scan pins in a 16 um stretch at the middle of
its north edge.

Checking
--------

``make check-buses`` holds the placed top to the tables above. For each bus it checks that

- the partition pins lie on the stated edge and band and layers, from the partitions' abstracts,
- the top ports lie on the stated edge and layers,
- every partition and the top have exactly the stated number of pins, each on its own net,
- each station holds one register a bit and lies inside its channel,
- every bit passes exactly the stated stations, through buffers and inverters only (and the
  reset gate of a station's valid bit),
- the far end of every bit (its launching register, or the register or port it feeds) lies in the
  stated region,
- the banks between the two ends of each span, for spans below the north band, are those stated.

The metal of a route cannot be seen before the top is routed, so it is not checked yet.
