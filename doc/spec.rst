elmali-tlb specification
========================

elmali-tlb is the L1 TLB of one GPU shader core. Each cycle it translates a wave of 32 lane addresses
(48-bit virtual addresses, one 7-bit address-space ID for the wave) into 40-bit physical addresses. It
sits between the address-generation unit on the west and the tag pipeline of the L1 data cache on the
east, and asks the shared L2 TLB for the pages it misses. It is built in ASAP7 for 1.125 GHz (889 ps)
at SS, 0.63 V, 100 C.

The ports and registers are listed in the interface description (doc/interface.rst). This page gives
the behaviour behind them and the implementation plan.

Structure
---------

======== ========= ====================================== ================== ===========
Level    Module    Instances                              Estimated cells    Hardened
======== ========= ====================================== ================== ===========
tlb_bank tlb_bank  u_bank0, u_bank1, u_bank2, u_bank3     20,000             yes
tlb_resp tlb_resp  u_resp                                 21,000             yes
tlb_top  tlb_top   front end, configuration, stations     21,000 of its own  top
======== ========= ====================================== ================== ===========

The four banks share one netlist. Each bank is a full copy of the TLB and serves one lookup port, so
four different 4 KB pages are looked up every cycle. The front end (top, west) groups the lanes of a
wave by page and issues up to four pages a cycle. The response partition (east) selects each lane's
result, forms the physical address, checks permissions, and owns the replacement state, the miss queue
and the fill path.

The number of ways is the package constant ``WAYS`` (8). There are 32 sets per way, so each copy holds
256 entries.

Pipeline and latency
--------------------

Latency is the number of clock edges from the edge that accepts a wave at the west port (``req_valid``
and ``req_ready`` both 1) to the edge at which the consumer samples its result at the east port. With
the wave accepted at edge 1 and its result sampled at edge 11, the latency is 10 cycles for every lane
and every port of a wave of at most four pages.

==== ============================================================ ==========================
Edge Stage                                                        Where
==== ============================================================ ==========================
1    F1: wave register (addresses, mask, ASID, write, tag)        top, west edge
2    M1: page slot 0                                              top
3    M2: page slot 1                                              top
4    M3: page slot 2                                              top
5    M4: page slot 3, issue register, side-band formed            top, east side of front end
6    B1: bank input register; side-band station 1                 bank; channel 1
7    B2: SRAM read, valid and ASID match captured; station 2      bank; channel 2
8    B3: tag compare, way select, bank output register; station 3 bank; channel 3
9    R1: four results and the side-band captured                  response, west side
10   R2: lane select, offset merge, permission check, output      response, east edge
==== ============================================================ ==========================

Front end
---------

F1 takes, in this order of priority, the remaining lanes of a wave returned from M4, a fill slot, or a
new wave from the west port. ``req_ready`` is a flop that is 1 exactly in the cycles before an edge at
which F1 takes a new wave, so the front end never stops a wave that it has accepted. Every hold is
applied at the west port, and the empty cycles it makes travel down the pipeline as bubbles.

Each of M1 to M4 is one page slot. A slot takes the lowest active lane that no earlier slot of the pass
has served, uses its 4 KB page (VA[47:12]) as the page of lookup port k (slot k serves port k), and
marks every remaining lane on that page as served by port k. A slot with no lane left stays idle and
its port is not valid. One slot a stage keeps each stage near 20 gate levels.

M4 is also the issue register. It drives the four lookup ports (page and ASID) and forms the lane
side-band: for each lane, VA[20:0], its port and whether it is served in this pass, and for the pass,
the wave's write flag, tag and ASID and whether it is the last pass.

Extra passes. A wave with more than four pages leaves lanes at M4. Those lanes, with their full
addresses, the ASID, the write flag and the tag, return to F1 at the next edge. ``req_ready`` is low in
that cycle, so no new wave is taken at that edge. Pass p of a wave therefore enters F1 5(p-1) cycles
after the wave was accepted, and its result is presented 10 + 5(p-1) cycles after acceptance. The
13-cycle bound and the equal latency hold for every wave of at most four pages and for the first pass
of every wave. Results can leave out of wave order, so each result carries the wave's tag, and
``rsp_last`` marks the last pass. A wave whose mask is 0 is one pass with no lane served.

Fill slots. On ``slot_req`` from the response, the front end takes ``req_ready`` low for one cycle at
the first opportunity that no return needs, and F1 takes a bubble that carries the slot marker. The
marker travels with the bubble and reaches B1 of all four banks in the same cycle.

Lookup bank
-----------

Page sizes. Size code 0 is 4 KB (page number VA[47:12]), 1 is 64 KB (VA[47:16]) and 2 is 2 MB
(VA[47:21]). In units of 4 KB pages, the offset masks are 0x0, 0xF and 0x1FF.

Way sizes. Each way looks for one page size, chosen by the table below from VA[22:21] (page-number bits
10:9) and the way number. VA[22:21] lie above the 2 MB offset, so every address in a page sees the same
map. Way w at index i has the size ``PATTERN[(w + 2i) mod 8]``, where PATTERN is 4 KB, 4 KB, 4 KB,
4 KB, 64 KB, 64 KB, 2 MB, 2 MB for positions 0 to 7.

===== ====== ====== ====== ====== ====== ====== ====== ======
Index Way 0  Way 1  Way 2  Way 3  Way 4  Way 5  Way 6  Way 7
===== ====== ====== ====== ====== ====== ====== ====== ======
0     4K     4K     4K     4K     64K    64K    2M     2M
1     4K     4K     64K    64K    2M     2M     4K     4K
2     64K    64K    2M     2M     4K     4K     4K     4K
3     2M     2M     4K     4K     4K     4K     64K    64K
===== ====== ====== ====== ====== ====== ====== ====== ======

A size that ``SIZE_EN`` disables is replaced by the largest enabled size below it. 4 KB pages are
always enabled, so every way has a size.

Set index. The page number at the way's size (the 4 KB page number shifted right by 0, 4 or 9) is
folded to five bits by a scatter that differs for each way, then XORed with five key bits. For way w,
bit j of the 36-bit page number (zero-extended) goes to set bit ``(((j + 1) * (w + 2)) mod 37) mod 5``,
and set bit b is the XOR of all page-number bits sent to it and of key bit 5w + b. Because the scatter
differs between ways, pages that collide in one way are spread over different sets in the others.

Tag and data words. Each way has one tag SRAM and one data SRAM (``fakeram_32x46``, 32 words of 46
bits). Unused bits are written 0.

========= ======= =====================================================================================
Word      Bits    Field
========= ======= =====================================================================================
tag       35:0    Page number at the installed size, as a 4 KB page number with the low bits 0
tag       37:36   Installed size
tag       38      Parity: XOR of bits 37:0, inverted in the fill that takes an ERR_INJECT arm (Parity errors)
data      27:0    Physical page number in 4 KB units, low bits below the installed size 0
data      31:28   Permissions (read, write, execute, user)
data      34:32   Attributes
========= ======= =====================================================================================

Valid bits and ASIDs are flops (256 of each per bank), so an invalidate clears every matching entry in
one cycle.

Lookup. At B1 each way's size and set are computed from the registered page, and the SRAMs of every way
are read at B2. At the same B2 edge, each way's valid bit and ASID match are captured, after the
invalidate of that edge has been applied. At B3 a way hits if its entry is valid, its ASID matches,
the stored size equals the way's size, the stored page number equals the looked-up page masked to that
size, and the parity is good. A way whose entry is valid with a matching ASID but whose parity is bad
reports a parity error, and the lookup then reports a miss. If several ways hit, the lowest way wins.
The bank returns the way and set of the winner (or of the lowest way with a parity error), so that the
response can update its age or clear the entry.

Fill write. The response broadcasts a fill (way, set, tag word, data word, ASID and an install bit)
to the fill register of every bank. When the fill slot's marker is in B1, the victim way's two SRAMs
are written at the next edge (the slot's B2 edge), where a lookup would have read them, and the entry's
valid bit and ASID are written at that edge too. The valid bit is written with the install bit, so a
cancelled fill or a parity clear leaves the entry invalid. The single-port SRAMs therefore never read
and write in one cycle. The marker leaves the bank with the B3 result (``res_slot``).

Response
--------

R1 captures the four bank results and the side-band. R2 selects each lane's result by its port,
forms the physical address and checks permission.

Physical address. For a lane that hits, PA[39:12] is the stored physical page number with the bits
below the installed size taken from the lane's virtual address, and PA[11:0] is VA[11:0]. So a 64 KB
page takes VA[15:0] and a 2 MB page VA[20:0] from the lane.

Permissions. A hit faults if the read bit is 0, or if the wave writes and the write bit is 0. A fault
is reported as a hit with ``rsp_fault`` set. The execute and user bits are stored and not checked.

Replacement age. Every entry (way, set) has a 2-bit age in the response, 0 after reset. A hit on any
port sets its entry's age to 0 at its R2 edge. When a fill chooses its victim, the victim's age
becomes 0 and every other candidate's age grows by one, up to 3. The victim is chosen at a+2 from the
ages before that edge, and an entry hit at that edge ends at age 0.

Miss queue. The queue holds 8 entries, each a 4 KB page number, an ASID, a state and a sent bit.

============ ============================================================================
State        Meaning
============ ============================================================================
free         Holds nothing.
live         Waits for its request to be sent, or for its fill.
covered      A fill of a larger page answered it; its own fill is still outstanding.
retiring     Its own fill is being installed; it is freed when that fill's marker passes R1.
dead         An invalidate matched it after its request was sent; its own fill is outstanding.
============ ============================================================================

At R2, every valid port that misses (or reports a parity error) offers its page and the wave's ASID,
in port order. An offer merges, and nothing is queued, if an entry in any state other than free holds
the same page and ASID, or if the fill in flight is of that ASID and its page, at its installed size,
covers the offered page. A fill is in flight from the edge that takes it until it is dropped, its
marker passes R1, or an invalidate matches it.
Otherwise it takes the lowest free entry as live. With no free entry it is dropped. The lane reports
a miss in every case. The lowest live entry that has not been sent drives ``miss_valid``.

Fills. The fill path takes one fill at a time. ``fill_ready`` is 1 only while the path is idle. A fill
is matched with the entry of the same page and ASID.

- A live entry: the fill is installed. Its entry becomes retiring. Every other live entry of the same
  ASID inside the installed page becomes covered if it was sent, and free if not. This is decided at
  a+1 (see below) over the entries that exist then.
- A covered or dead entry: the fill is dropped, and the entry becomes free.
- No entry: the fill is dropped.

A dropped fill frees the path two cycles after it was taken. An installed fill keeps the path busy
until its marker passes R1 (at the edge that loads it into R1); retiring entries are then freed.

Two rules settle events that share the a+1 edge with the decision. The fill's own entry follows the
fill rule even when an invalidate of that edge matches it: it becomes retiring (the fill is then
cancelled and its slot writes the victim invalid) or free, because its only answer has just been
taken and a dead entry would never be freed. And an entry whose request transfers at a+1 counts as
sent, so it becomes covered and waits for its own answer instead of being freed while the request
is outstanding.

Installation. The installed size is the largest enabled size not above the fill's size. The installed
page number is the fill's page number with the bits below the installed size cleared, and the installed
physical page number keeps the fill's physical page above the fill's size and takes the fill's virtual
page bits between the installed size and the fill's size, with the bits below the installed size
cleared. The candidate ways are those whose size at the fill's index equals the installed size; the
victim is the candidate with the largest age, the lowest way on a tie, at the set that its hash gives.
A fill with no permission bits is installed, so that a later lookup reports a fault instead of missing
again.

Timing of a fill. The fill is registered at the edge that takes it (a). At a+1 its entry, installed
size and candidate sets are registered; at a+2 the victim is chosen and the broadcast and
``slot_req`` are driven from flops. The banks load their fill registers at a+3, the front end makes
the slot bubble at F1 at a+4 at the earliest, the entry is written at a+10 and the marker reaches R1
at a+12.

Invalidates. An invalidate (all entries, or the entries of one ASID) reaches every bank and the
response at the same edge. It clears the matching valid bits in every copy. A matching live entry that
has not been sent becomes free; a matching live, covered or dead entry that has been sent becomes dead.
A matching fill that waits in the response or the banks is cancelled: its slot still passes and the
victim entry is written invalid. A fill that an invalidate matches after its write edge is not
cancelled but takes no more merges. An entry whose request transfers at the edge of the invalidate
counts as sent.

Parity errors. A lookup with a parity error reports a miss and queues the page like any miss. The
response also clears the entry in all four copies through the fill path, with the install bit 0. One
clear waits at a time, and it takes the idle path ahead of a fill (``fill_ready`` stays 0 meanwhile);
its broadcast, slot and marker follow the timing of a fill. A parity error found while a clear waits or
is in flight asks for no clear, since the next lookup finds it again. If several ports report one in a
cycle, the lowest port's entry is cleared. ERR_INJECT arms an inversion of the tag parity, which the
first installed fill that is not cancelled at or before its a+2 edge takes at that edge (a clear
does not use it up). An arm that lands at that edge waits for the next fill, and a later cancel of
the fill spends it. ERR_INJECT is the way to test this path from the ports, and a main reset
disarms it.

Configuration
-------------

The hash key, the size enables and the invalidate commands live in the main clock domain, so there is
one copy. The APB side on ``pclk`` holds only the handshake. An access is captured in ``pclk`` flops
and held, a request level crosses to ``clk`` through a two-flop synchronizer, the main domain performs
the access and raises an acknowledge level that crosses back the same way, and ``apb_pready`` rises.
The request then falls and the main domain drops its acknowledge. The address, write data and read data
are held stable while they are sampled in the other domain. A write of SIZE_EN, HASH_KEY0 or HASH_KEY1
also invalidates every entry in the same cycle, since old entries would sit in the wrong sets. Each bank
registers the key and the enables at its input, so a change reaches a bank's hash one edge after it
reaches the response. The invalidate that comes with it clears every entry first, so the lookups in
that edge can only miss.

The main domain's reset state reaches the APB side through a two-flop synchronizer. An access that
starts while the APB side sees the main domain in reset completes at once with ``apb_pslverr`` and has
no effect. A request that meets the main reset on the main side is refused: the main side raises a
second level, refuse, in place of the acknowledge, and holds it until the request falls. The access
then completes with ``apb_pslverr`` and has no effect, and a refused request is never performed later.
A new access starts only once both levels have fallen, so a stale answer can never complete it. The
APB side does not wait on the synchronized reset state alone, because the main domain may already
have left reset and then perform a request that the APB side had reported as failed.

Resets
------

``rst_n`` and ``preset_n`` are each asserted asynchronously and released through a two-flop synchronizer
in their own domain, followed by two more flops without asynchronous clear, so that both edges of the
internal reset are launched by the domain's clock. Every other flop has a synchronous reset, because
ASAP7 scan flops have no asynchronous reset. The partitions take the internal main reset as an ordinary
timed input.

A reset of one domain alone returns that domain's state to its reset values and leaves the other
domain alone. A main reset drops every wave, miss and fill in flight, and no result is presented for
them. It also returns the key (0) and the enables (all sizes) to their reset values. ``req_ready``,
``rsp_valid``, ``fill_ready`` and ``miss_valid`` are forced low by the raw ``rst_n`` from the moment it
is asserted, and ``apb_pready`` by the raw ``preset_n``. With each reset held for its minimum width
(interface description, Top ports), no port therefore completes a transfer while the logic behind
it is in reset. The main-domain outputs are gated by ``rst_n`` at the port. ``apb_pready`` comes
from a flop that ``preset_n`` clears asynchronously instead, because a gate at the port would have to
meet the 4 ns APB output budget from an asynchronous input. The L2 TLB side of a main reset is stated in the interface description.

Clocks and modes
----------------

====== ======== ==============================================================
Clock  Period   Use
====== ======== ==============================================================
clk    0.889 ns everything but the APB handshake
pclk   10 ns    APB handshake, asynchronous to clk
====== ======== ==============================================================

Setup is met at SS and hold at FF, with 27 ps setup and 8 ps hold uncertainty and 5% OCV. The SRAM has
a typical view only, so its paths carry a 10% derate and every figure that rests on it is an estimate.
The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1.
Clock gates are ``ICG`` cells behind ``tlb_clock_gate``, with their test enable on ``scan_en``.
The layout flow times ``scan_en`` as a path of 11 clk cycles, so the tester must hold this protocol:
``scan_en`` changes only within its 0.4 ns input budget after a rising edge of clk, and no rising
edge of clk or pclk follows that edge within 11 clk periods (9.78 ns). In functional operation it
stays 0. The benches assert it (``tlb_scan_enable_check``). Sign-off holds ``scan_en`` in both modes,
so every level's final netlist is also timed in the flow's own mode, at SS and FF with sign-off's
parasitics, and must show no negative slack there, from ``scan_en`` or elsewhere.

Clock trees. Each partition builds its own tree, and its timing views carry the insertion delay to its
registers (about 200 ps at SS). The top's tree takes the partitions' clock pins as sinks with that
delay, so they are fed about 220 ps before the top's registers, and the registers of every level meet at
one mean arrival. The response is clocked with the rest. Its outputs reach the east ports through their
port buffers alone, and their minimum budget (below) makes the response meet their hold at the top's
ports inside itself, so no level is clocked late on purpose. The SRAMs are taken off the bank's tree and
hung on its register tree, each by a buffer of its own. The top's tree is built of ``BUFx8_ASAP7_75t_L``
and ``BUFx12_ASAP7_75t_L`` alone, so that its branches slow alike from FF to SS: with
``BUFx4_ASAP7_75t_L`` among them, the branches through it put the levels' mean arrivals 15 ps apart at
SS where they lay 8 ps apart at FF.
The tree builder balances the partitions' clock pins, not their registers. The ECO round can size a
tree buffer on the routed tree, ahead of the last repair, where the extracted routes show branches
apart. Each such resize names the pin, the number of tree levels above it, and the cell and fanout that
the tree must show there. The tree's shape follows the placement, so a resize that finds another cell or
fanout stops the ECO round instead of sizing another buffer. The release sizes none: release 1.3's
first build sized the leaf of banks 0 and 1, and its registers moved further than the pins, which took
the levels' means 13.8 ps apart at SS. The levels' register means lie within
10 ps of each other at SS and at FF.

Scan
----

Every flop is a scan flop but the first two of each reset synchronizer and the APB ready flop, which
clear asynchronously and have no scan twin in ASAP7. Each level has its own chains, declared as ports, of at most about 1,500
flops each, and no chain mixes clock domains. The flow and the partitions' timing views leave
``scan_en`` free, because a clock gate whose test enable is held at 1 passes no clock edge in the timer.
The first and last flop of each partition chain sit on an ungated clock branch, and no chain ends on a
synchronizer's first stage. Chains are stitched by location after a first placement. At the top,
chains 0 to 7 take the clk flops and chain 8 the pclk flops, the flops behind each clock gate follow
one another, and chains 9 to 19 run through the partitions. Eight chains share the top's 11,000 clk
flops and 150 spare flops, 1,396 to 1,398 each; with seven they held 1,576, over the 1,500, before the
spare flops joined. The bank's two chains hold 1,206 and 1,204 flops, the response's three 1,310
each (run r12).

Spare cells
-----------

Every level carries groups of spare cells, so that a late functional change can be made with metal
and vias alone. A group is two rows high and 2.4 um wide:

================== ======================= ===== ============================================
Cell               Master                  Count Use
================== ======================= ===== ============================================
``flop``           ``SDFHx1_ASAP7_75t_L``  1     the flop of every register
``inv0``, ``inv1`` ``INVx1_ASAP7_75t_L``   2     the most used gate, and polarity
``buf``            ``BUFx2_ASAP7_75t_L``   1     repeaters and delay
``and2``           ``AND2x2_ASAP7_75t_L``  1     the most used two-input gate
``ao32``           ``AO32x1_ASAP7_75t_L``  1     the most used complex gate in the partitions
``ao221``          ``AO221x1_ASAP7_75t_L`` 1     the next one, and muxes
``xor2``           ``XOR2x2_ASAP7_75t_L``  1     hash and compare logic
``oai22``          ``OAI22x1_ASAP7_75t_L`` 1     the most used complex gate at the top
``tie``            ``TIELOx1_ASAP7_75t_L`` 1     holds every input of the group low
================== ======================= ===== ============================================

Each cell is named ``spare_gNNN_<cell>``, and the group's gate inputs and the flop's D share the net
``spare_gNNN_low``. Gate outputs stay open. A complex gate serves a simpler function with some inputs
left tied, so eight gates cover most changes. The flops are built as the level's other scan flops: the
clock pin on the clock tree of ``clk`` (an ungated branch), the scan enable on ``scan_en``, and the
scan input and QN stitched into the level's chains by location, each chain still at most 1,500 flops.
A spare flop is thus shift-tested with the rest, a scan bench counts no scan flop off the chains, and
a change that puts one to use needs no clock route: it moves D off the tie net and adds loads to the
QN net, and leaves the clock, scan enable and chain as built. A spare flop counts as unused while it
is clocked from ``clk``, enabled from ``scan_en`` and on a chain, with its D tied and its QN reaching
scan inputs only; once its D leaves the tie net or its QN reaches anything else, it is in use.

Count. A change of about 40 gates and 4 flops in one unit must find its spares within 20 um of the
logic that it touches. A group holds eight gates and a flop, so such a change needs five groups in
reach. On a square grid of pitch p, every point has five grid points within 1.58 p, so a 12 um pitch
puts five groups within 19 um of every point inside the grid. Near the die's edges and beside the
bank's SRAMs fewer groups are in reach of a single cell (two at least, as the check measures), and a
change there takes groups near the other cells that it touches.

Placement. The groups are placed and fixed right after global placement, each at the nearest free
place within 4 um of its grid point, so that legalizing moves the logic out of their way. Repair keeps
its hands off them (dont_touch), except the flops, which the tree builder must be free to see. The
bank keeps its groups 4 um clear of the SRAMs, whose pin faces take the hold buffers of their 50 ps
of hold; with groups beside them the bank took 335 hold buffers against 257 without spares. The top
places groups wherever it places its own cells: in the front end, the channels, the north band and
the east strip.

``make check-spares`` judges each level's final DEF against the placed one: at least 1% of the
standard cells are spares, every standard cell lies within 20 um of a complete group, and the groups
are legally placed, tied and nothing else (the flops: unused as above), and unchanged since placement
but for the flops' clock, scan and QN pins, which the tree and the chains connect later. A metal-only
patch wires the spares that it names, and the check takes those as in use by it. The spares' area
and leakage are in the integration notes.

Floorplan
---------

The die is 356.0 x 131.0 um (2.7:1), long west to east. From west to east: the front end (73.8 um), a
channel, bank 0, a channel, bank 1, a channel, bank 2, a channel, bank 3, a channel, the response
(44.7 um) and a 4.3 um strip for the east ports and their buffers, since every port that switches
has a buffer of its own, also where a partition drives it. Channels are 8.1 um wide, and each partition starts
on the M5 track grid (48 nm), so that its north pins on M5 lie on the top's tracks; the channels come
to 8.09 and 8.12 um. A north band of 5.9 um carries the clock spine, resets, scan and APB, whose pins
take the whole north edge. The top places cells only in the front end, the north band and the
channels, and keeps two rows (0.54 um) clear around each partition.

Fences hold the top's cells during global placement:

- the front end's registers and the logic that computes their next state, west of channel 0 from
  the south edge to the north. Left free, global placement spread some 700 of the front end's
  flops east along the north band with their repeaters, and global routing over bank 0's west half
  overflowed by one to twelve tracks in fifteen of sixteen builds (run r11). A blockage that held
  the band to 30% ended the overflow but pushed the far ends of three buses out of the band; it was
  removed in run r12;
- within the front end, the registers that feed side-band station 1, in the banks' middle band (y
  17.7 to 107.3 um), and each station's flops, with the inverters that feed them alone, in the
  middle band of their channel, so that the side-band crosses the banks in the middle band, where
  it ends at the response, and leaves the lower and upper bands to the configuration and lookup
  buses (run r12);
- the main reset's synchronizer, in the north band within 12 um of the ``rst_n`` port.

Global placement also routes as it goes and swells the cells where the routes would overflow. After
it, each cell that feeds only a station flop or a partition pin is moved onto that flop or beside
that pin, and the fences are removed, so that repair and the clock tree can place their cells next
to the stations.

- Bank, 48.2 x 125.0 um (1:2.6): the tag column (``WAYS`` macros) along the west edge and the data
  column along the east edge, pins facing the centre, where the hash, the valid and ASID arrays, the
  compare and the select sit. The macros stand 11.28 um apart (235 M4 tracks), so that every SRAM pin
  lies on an M4 track and the gaps meet M4's spacing to wide metal; each column spans 90.16 um. The
  columns are centred, so bands of about 17.4 um stay free above and below them, and the bank's own
  pins lie at its west and east edges in those bands. SRAMs keep a 1 um halo.
- Response, 44.7 x 125.0 um: input registers along its west edge, the lane select in the middle, the
  output register along its east edge, the miss queue and ages in the north and south bands.
- Front end, 73.8 um wide: F1 along the west edge beside the ``req_*`` pins, the slot stages from west
  to east, M4 on the east side.

Sizes. The outline was corrected from the first synthesis, which gave fewer cells than the estimate.
A bank holds 16 macros of 6.08 x 11.2 um (1,090 um2) and about 1,900 um2 of cells with scan flops and
taps, so 50% starting utilization needs 6,000 um2. We keep that area and shape it at 1:2.6, which
lies between the 1:2.5 asked for a bank and the 2.5:1 asked for the whole die: the taller the banks,
the longer the die, because the front end and the response take the die's height. The response holds
about 2,790 um2 of cells, so 5,590 um2 at 50%. The front end keeps the 9,660 um2 that its 25,000
cells need at about 50%.

Bus plan
--------

Banks route on M1-M5, so M6 and M7 above them belong to the top. No bus feeds through a bank, and the
top places cells only in channels.

=============================== ======================== ======= ====================== ============ ======
Bus                             From, to                 Width   Route                  Stations     Cycles
=============================== ======================== ======= ====================== ============ ======
request, port 0                 M4, bank 0               45      channel 0              none         1
requests, ports 1-3             M4, banks 1-3            3 x 45  over banks 0-2 on M6   none         1
results, ports 0-2              banks 0-2, R1            3 x 49  over banks 1-3 on M6   none         1
result, port 3                  bank 3, R1               49      channel 4              none         1
lane side-band                  M4, R1                   784     over banks on M6       channels 1-3 4
fill broadcast                  response, banks 0-3      91      over banks 1-3 on M6   none         1
fill slot request               response, front end      1       over banks on M6       none         1
configuration                   top, banks and response  53      over banks on M6       none         1
=============================== ======================== ======= ====================== ============ ======

The side-band carries 32 lanes of VA[20:0], port and valid (768 bits) and 16 bits for the pass. Its
stations give it the delay it needs to meet the results at R1, and keep each unregistered span to one
bank. Repeaters for the one-cycle buses go in channels where slew requires.

Timing budgets
--------------

A one-cycle top bus gets about 300 ps of wire and repeaters. The partition port budgets were derived
from the placed top (``make budgets``, runs p3 and p5), with the partitions as their placed timing
views and ideal clocks, before the partitions are hardened. For an input, the budget covers the latest
arrival at the partition's pin after the launching edge. For an output, it covers what lies outside
the pin: the wires and repeaters, the other partition's own path to its register or the top's port
budget, the setup and the uncertainty. Where two partitions meet we split the cycle as measured: the
bank's results leave it at 169 ps and cross up to 221 ps of wire, so the bank gets 250 ps to its pin,
the wire 250 ps and the response the rest.

The top's placement is timed against the partitions' real views, which leave it slack on paths into
registers right behind the pins, so its arrivals move between runs (the lookup bus reached 514 ps in
one run). The budgets therefore take the largest arrival seen with some margin, and flat timing is the
final check that they hold.

=================================== ============ ================= ==========
Pins                                Direction    Measured (ps)     Budget (ps)
=================================== ============ ================= ==========
bank ``lkp_*``                      in           307 to 514        550
bank ``cfg_*``                      in           322 to 408        550
bank ``rst_n``                      in           224 to 323        400
bank ``bfill_*``                    in           379 to 380        500
bank ``res_*``                      out          162 to 169 inside 612
response ``res0_*`` to ``res3_*``   in           382 to 390        500
response ``sb_*``                   in           198 to 246        400
response ``cfg_*``, ``rst_n``       in           336 to 360        400
response ``fill_*``, ``miss_ready`` in           455 to 465        510
response ``bfill_*``                out          74 to 108 inside  662
response ``slot_req``               out          371 to 468 out    500
response ``rsp_*``                  out          442 to 443 out    480
response ``miss_*``                 out          488 to 523 out    560
response ``fill_ready``             out          484 out           490
=================================== ============ ================= ==========

"Inside" is the arrival at the pin from inside the partition, and "out" is the time the top spends
behind the pin, without the 27 ps setup uncertainty, which the partition's SDC adds to each output
delay. ``fill_ready`` takes 39 ps of port buffer and wire behind the response's pin and the top's
445 ps, so its budget is 490 ps. The L2 TLB inputs reach the response 445 ps after the top's reference
register, plus 20 ps of port buffer, and the derates put that register 28 ps late against the
response's registers at SS, so their budget is 510 ps, not 500. Scan ports take 400 ps both ways. The ``miss_*`` outputs leave the response only
302 ps, because the top spends up to 78 ps between the response's pins and its own east ports;
aligning those ports with the response's pins would give that time back.

Minimum budgets. Each partition port also has a minimum delay, for hold: for an input the earliest
arrival at the pin, for an output what the top adds behind the pin before its own hold check, both
counted from the partition's mean clock arrival. Sign-off holds every minimum at or below 0, so a
partition pads the paths from its inputs as if data could arrive with the mean clock edge, although
flat timing of release 1.0 at FF found 11 to 104 ps of hold slack on them before padding. Where flat
timing found an earlier arrival, or a later hold requirement behind an output, than 10 ps after the
mean arrival (10 ps being how far apart the levels' mean arrivals may move), the minimum is that
figure less 10 ps, in 5 ps steps. The response's figures were measured while it was clocked 10 ps
late at FF, which is taken out. Only the response's ports to and from the L2 TLB and the east edge
fall under this rule:

=================================== ============ =================== ============
Pins                                Direction    Measured at FF (ps) Minimum (ps)
=================================== ============ =================== ============
response ``fill_*``, ``miss_ready`` in           -14.1, +10          -15
response ``rsp_*``                  out          15.5, -10           -5
response ``miss_*``, ``fill_ready`` out          16.1, -10           -5
every other port                    both         over 10             0
=================================== ============ =================== ============

For an output the measured figure is the top's hold requirement counted back to the pin, so a later
requirement means a smaller figure. Scan ports keep 0, because the chain links between levels are
hold-fixed in the top.

Hold margins. Hold is repaired at FF to a margin over the 8 ps uncertainty, 2 ps in the partitions
and 6 ps at the top. The margin covers what the repair does not see:

- The partitions repair on the tree's estimate and on the global routes. Between that repair and
  sign-off's extraction, release 1.0's bank and response lost 1.6 ps of hold (repaired to 15.0 and
  10.0 ps, signed off at 13.4 and 8.4 ps), and the flow's own extraction of a routed level read up to
  0.4 ps more than sign-off's (the top: 5.5 against 5.1 ps), so their margin is 1.6 + 0.4 = 2.0 ps.
- The top repairs only in the ECO round, on its own extraction of the routed top. On its register
  paths that extraction read hold up to 3.5 ps above sign-off's (3.0 against -0.5 ps, run r9). Flat
  timing also counts the west ports' budgets from the mean arrival of every level's registers, which
  put their reference register 2.1 ps earlier at FF than the top alone does. So the top's margin is
  3.5 + 2.1 = 5.6 ps, 6 ps in whole ps.
- The flow times both corners in one session. There the reference register of the port budgets is
  the one that suits both corners, and in the response it lay 5.4 ps later at FF than the one that
  sign-off takes at FF alone, so 27 input paths missed hold by up to 2.9 ps (run r11); in the bank
  it lay 0.5 ps later, and one scan input missed by 0.5 ps. The partitions' hold repair therefore
  counts their inputs' minimum delays from that much earlier, rounded up (``PORT_HOLD_GUARD``, 1 ps
  in the bank), with the 2 ps margin on top. Sign-off and the timing views keep the budgets as
  written. With the spare flops clocked, the response's reference register in the flow lies earlier
  than sign-off's instead, so its guard is 0 and its ECO round repairs hold again on the extracted
  routes, in the flow's mode.
- The response's hold buffers are placed on the tree's estimate, and the later stages change their
  paths: in sign-off's FF extraction of release 1.3's response, their paths kept 6.1 to 57.9 ps
  against the 2 ps margin, half of them over 16.6 ps (run r13). Its ECO round takes out each hold buffer whose path keeps the margin and
  1 ps more without it, rereading the path after every removal, before it repairs hold again; a
  buffer that joins a port keeps its place, since it is that port's buffer.
- The spread of arrivals across levels is not in the margin. A partition's own paths see the same
  tree alone and in flat timing, so the spread reaches only paths across a partition's pins, which
  the minimum budgets cover.

The repair spends the margin and no more: it pads only the ends that miss it, and none for crosstalk
or variation of its own. The top repairs in the ECO round because its estimates before routing do
not place its clocks as the routes do. On a path from a west port at FF, the global routes' estimate
puts the reference register's clock at 191 ps and the wave register's at 233 ps, where the extracted
routes give 181 and 214 ps. Repaired on such estimates, the top took 7,700 to 10,100 cells; on the
extracted routes, about 3,000 (run r9).

Power plan and IR drop
----------------------

There is one supply and no gating. The drop limit of 3% per rail is shared between the levels, because
the drops add.

======== ============================= =============
Level    Supply                        IR-drop share
======== ============================= =============
tlb_bank rails, M5 straps, pins on M5  0.75%
tlb_resp rails, M5 and M6 straps       0.75%
tlb_top  M8 and M9 mesh                2.25%
======== ============================= =============

Each SRAM counts 0.5 mW. The sign-off IR check counts more: the kit's SRAM model charges 1.345 pJ
on both clock edges whether or not the SRAM is enabled (3.03 mW at 1.125 GHz), and the check adds
the 0.5 mW on top, 3.66 mW an SRAM with leakage, so the 64 SRAMs give 234 of the top's 298 mW (run
r7). The grid is designed to pass at that figure. The top is fed at bump points on M9, and each partition's own IR run is fed at
the points where the top's grid lands on its pins, so the drop along its top straps is counted. Over
the banks the M8 rows are at most 10 um apart: a tag column draws about 5.7 mA over 90 um, which loses
about 1.5 mV along M5 between rows 10 um apart, against 0.9% between rows 20 um apart.

The M8 rows are 0.544 um wide. Their via stacks down to a bank's M5 straps cross M6, which carries the
buses over the banks, every 2.88 um; rows of 1.6 um took a third of M6 there, rows of 0.544 um a
ninth. Outside the partitions, where the top's own cells lie, each stack has two rows of cuts
rather than seven, and takes 2 of a gcell row's 9 M6 tracks rather than 8: with seven, single gcell
edges in the front end overflowed by a track beside them (run r13). The response's M6 straps run
parallel to the M8 rows, so the top lays M7 straps (0.288 um, 2.88 um apart) over the response,
which cross both.

Supply from the parent. The block is fed from the die's bumps through its M9 straps, and the
parent must provide, as a requirement of this block:

- one bump array for each rail at the 40 um bump pitch, the VSS array 20 um east of the VDD array,
  three rows of 9 VDD and 8 VSS bumps over the die (27 and 24), centred on the block;
- under each bump a 16 um landing pad whose vias reach the M9 straps of its net beneath it;
- at most 0.75% of the supply (5.25 mV at 0.7 V) of drop above the landing pads, on either rail,
  on top of this block's 3%.

The sign-off IR run of the top is fed at those landing points, and the partitions' runs at the
crossings of the top's M8 rows with a bank's M5 straps and of the top's M7 straps with the
response's M6 straps. ``make power-sources`` writes all three from the floorplans. A bank's
abstract writes each supply strap as one pin shape for each M8 row of its net, cut midway between
the rows, so that the top's IR run draws the bank's current where the top's rows land on it and
the bank's own run takes it from there. Drawn as one shape for the whole strap, the top's run drew
each bank's 88 mA from the strap's middle, 4.5 um from a VDD row, and counted 33 mV of the bank's
own M5 a second time (run r7).
