Specification of the KV-page broadcast gather
=============================================

The KV-page broadcast gather (``kv_page_gather``, one flat level) fetches
pages of FP8 keys or values over AXI4, lands them at one beat per cycle in
four single-ported staging banks, and streams each page to all of its query
tiles. A tile can read a page while it is still arriving, and one bank read
serves all ports that wait on that beat. The core runs on ``core_clk`` at
1.0 GHz at the slow corner. The AHB-Lite registers run on ``hclk``. The block
holds eight ``fakeram_256x128`` macros, two to a bank, and about 7,300 um2 of
cells.

What you see at the ports and in the registers is specified in *Interface of
the KV-page broadcast gather*, and this document does not repeat it. Here you
find the pipeline, the floorplan, the clocks, the resets and the power grid,
with the arithmetic behind each size and margin. The figures below were
computed by hand from the kit's LEF and Liberty files and are estimates,
except the trial synthesis under `Size`_. No layout figure has been measured
yet. Measured figures will be recorded with their runs.

Pipeline
--------

A beat sampled on the R channel at edge t reaches the tile at edge t + 7.
Cycle n in the table is the cycle that ends with edge t + n.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Loaded at the end of the cycle
     - Location
   * - 0
     - beat on the R channel
     - ingress register
     - north centre
   * - 1
     - beat moves to its bank, ready bit set
     - bank write register, ready bit
     - bank channel, centre
   * - 2
     - SRAM write, and each port's next two beats and credits checked
     - SRAM (write), request register
     - bank, centre
   * - 3
     - one read granted per bank, with delivery mask, pointers and credits
     - bank read command register
     - centre
   * - 4
     - read command on the SRAM pins
     - SRAM (read)
     - bank channel
   * - 5
     - read data leaves the SRAM
     - bank read register
     - top of the band, below the bank
   * - 6
     - crossbar select (one bank index per port)
     - port register
     - south edge
   * - 7
     - beat on ``egress<p>``
     - the tile's input register
     -

The latency bound of the specification is 7 cycles, and the table meets it
with no cycle to spare. Each of the seven registers in the block on this path
does a job that no other can take. The ingress register takes R within its
400 ps budget. The write register brings the write into the bank's channel,
and the ready bit must exist before a port can ask for the beat. The request
and grant registers split the lookup from the arbitration. The SRAM registers
its own inputs, the bank read register is needed for the reason given below,
and the interface requires each egress output to come from a register (valid
through one gate with ``core_rst_n``). No
stage can therefore be added anywhere on the path from R to the egress port,
and retiming and repair must work inside these cycles.

The readiness stage looks up two beats for each port, the one at its pointer
and the one after it. A port that is granted beat b can therefore request beat
b + 1 in the next cycle without waiting for its pointer to move. The credit
check counts a grant made at the same edge, which keeps a port with one credit
left from being granted twice.

SRAM paths
~~~~~~~~~~

The macro's Liberty is typical-only, so the flow puts a 10% derate on its
cells (late 1.10, early 0.90). Its clock-to-output of 218 ps becomes 240 ps.
The model gives the same 218 ps from 5 fF to 500 fF and does not show the
cost of a long load. The kit's SS Liberty gives ``SDFHx1`` about 75 ps
clock-to-output at a moderate load and about 30 ps setup. The period is
1,000 ps and the setup uncertainty 30 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Arithmetic (ps)
     - Left for wire
   * - command or write register to SRAM pins (setup 50 ps)
     - 1,000 - 30 - 75 - 50
     - 845 ps for the address mux and at most 84 um in the channel
   * - SRAM to bank read register
     - 1,000 - 30 - 240 - 30
     - 700 ps for at most 40 um down the channel
   * - bank read register to port register (4:1 select)
     - 1,000 - 30 - 75 - 30
     - 865 ps for up to 300 um of bus and the select
   * - port register to ``egress<p>`` (550 ps outside)
     - 1,000 - 550 - 30 - 75
     - 345 ps for the few microns to the pin

Each bank has a write register (valid, row, data), loaded in cycle 1, and a
read command register, loaded in cycle 3. A 2:1 mux in the bank puts the
write's row on the SRAM address pins whenever the write is valid, and the chip
enable is the OR of the two valid bits. The scheduler never grants a read of
the bank that a write uses in the same cycle, so the write never displaces a
read.

The bank read register is the only register between the SRAM and the port
registers. It stays because it keeps the SRAM's output load to one flop and a
short wire, where the flat typical-only model is least likely to be wrong, and
the crossbar then starts from a characterized flop. Removing it would put the
240 ps estimate in series with the longest bus in the block. Adding a second
one would break the 7-cycle bound.

The SRAM also asks 50 ps hold on each input. At the fast corner a flop in the
channel gives only about 35 ps, and each of the 1,104 SRAM input pins needs
one or two hold buffers (about 1,650 cells, counted under `Size`_).

Credits
-------

Eight credits give one beat per cycle because a credit takes eight cycles to
come back to the grant that spent it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - g
     - grant register loads and spends the credit
   * - g + 1
     - SRAM read
   * - g + 2
     - bank read register
   * - g + 3
     - port register, beat on ``egress<p>``
   * - g + 4
     - tile samples the beat
   * - g + 5
     - credit register samples the credit, which the tile drives in the next
       cycle
   * - g + 6
     - credit counter counts it
   * - g + 7
     - request register sees the credit
   * - g + 8
     - a new grant spends it

A tile that returns its credit k cycles later needs 8 + k credits to keep
pace. Because ``CREDITS`` is 8, the tile must return each credit in the cycle
after it takes the beat.

Bank mapping
------------

Every page starts in bank 0, and beat b of a page lies in bank ``b mod
BANKS``. The row formula is given in *Interface of the KV-page broadcast
gather*, section Bank access.

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - 3
     - 4
     - 5
   * - ``ROWS_PER_SLOT`` = ceil(64 / ``BANKS``)
     - 22
     - 16
     - 13
   * - ``SLOTS`` = floor(256 / ``ROWS_PER_SLOT``)
     - 11
     - 16
     - 19
   * - rows used of 256
     - 242
     - 256
     - 247
   * - staging capacity
     - 22 KB
     - 32 KB
     - 38 KB
   * - ``SLOT_BITS``
     - 4
     - 4
     - 5
   * - banks of beats 62 and 63
     - 2 and 0
     - 2 and 3
     - 2 and 3

A beat sampled at edge t is written at edge t + 2. Its earliest read reaches
the SRAM at edge t + 4 (ready bit at t + 1, request at t + 2, grant at t + 3).
The write at edge t + 4 belongs to the beat sampled at t + 2, which is beat
b + 2 when R runs at full rate. Beats b and b + 2 of one page lie in banks two
apart, which differ for 3 to 5 banks. Across a page start, the beat two after
beat 62 is the next page's beat 0 (bank 0) and the beat two after beat 63 is
its beat 1 (bank 1). The table shows that beat 62 is never in bank 0 and beat
63 never in bank 1 at the accepted bank counts.

The grant of cycle 3 is made while the ingress register holds the beat whose
write lands at the same SRAM edge as the read. The scheduler reads that beat's
valid and bank, and holds back only a read of that bank.

Note that with a one-cycle gap on R the write that meets beat b's read is beat
b + 1 instead. Within a page b + 1 is never in b's bank. At 3 banks, though,
beat 63 and the next page's beat 0 are both in bank 0, so when the next burst
starts exactly two cycles after beat 63 that read waits one cycle and the beat
arrives at edge t + 8. At 4 and 5 banks no pair of beats meets this way.

The earlier linear mapping (bank ``(64 s + b) mod BANKS``) started each slot
in a different bank. At 3 or 5 banks with a slot limit, slot 7 beat 62 and
slot 0 beat 0 were both in bank 0, and the stream slipped a cycle at each such
slot change. Starting every page in bank 0 costs the spare rows in the table
(14 at 3 banks, 9 at 5).

Units
-----

Page fetch
~~~~~~~~~~

Descriptors enter a two-entry buffer. ``desc_ready`` comes from a register,
loaded with ``config_loaded`` and with room for one more descriptor after the
current cycle, so it falls one edge after ``config_loaded``. The buffer and the core
copies of the maps and limits are core state, and an ``hclk`` reset clears
neither. Descriptors already in the buffer are therefore still taken during
an ``hclk`` reset (see *Interface of the KV-page broadcast gather*, section
Clocks and resets).

While the head descriptor has a nonzero map and a slot is free, the lowest
free slot's consumer mask, group and age bits, the fetch ring's tail entry and
the queue tail entry of every port in the map are written in each cycle,
whether or not the descriptor is then taken. Only the ring and queue pointers,
the slot-free register and the counters depend on the take. A free slot's
state is not read and a tail entry is not live while a slot is free, so these
writes change nothing that is used, and they keep the take off every clock
gate's enable.

The fetch ring has ``SLOTS`` entries in allocation order, each holding a slot
number and a page address. Its tail pointer moves on a take, its issue
pointer when the AR register loads, and its receive pointer after beat 63 of
a burst. The one ring is therefore both the queue of reads to issue and the
record of which slot each R burst fills, and the page address is kept per
ring entry, not per slot.

The slot, response and page address of an error beat are taken from the
ring's receive entry at the edge at which the beat is sampled on R, and they
reach the error record at the next edge.

Tracker
~~~~~~~

A slot's 64 ready bits are set from the ingress register as its beats arrive,
and they are cleared together when the slot is released and at reset, not at
allocation. No port reads a free slot's bits, so the result is the same, and
the wide clear sits on the release path, which is shallower than the take
path. R data arrives in order and the block counts beats itself, so the ready
bit of beat 63 serves as the flag that all 64 beats have been received, which
the release condition uses.

Scheduler
~~~~~~~~~

The age order is kept in an age matrix, one flop for each pair of slots (120
at 16 slots), written when a slot is staged for allocation. Each port keeps a
registered vector of the slots older than its delivery slot, loaded from the
matrix when delivery moves. Sequence numbers compared modulo their range
would not do, because a slot held by a tile that never acks can be more than
2 x ``SLOTS`` allocations old, and a serial comparison would then invert the
order.

Each port also keeps its delivery slot as a one-hot copy beside the binary
pointer, loaded from the same choice in the same cycle. The arbiter compares
slots and looks up the older vector through the one-hot copy, and the binary
pointer serves the readiness lookup, the row and the command fields. The
binary pointer alone drove about 130 loads through three or four buffer
levels at placement, where the grant loop from one port's pointer to
another's set the stage's worst slack. With every slot busy an idle port's
staged one-hot copy is zero while its binary pointer reads slot 0; such a port
makes no request, so neither is read.

Each bank's read command register holds the valid bit, the delivery mask, the
row, the slot, the beat number and the error bit, which is the slot's error
flag on beat 63 and 0 on every other beat. The valid bit and the mask have a
reset. The other fields load in every cycle with no enable and no reset, and
the grant logic drives them to zero when the bank is idle. The valid bit is a
flop of its own, not decoded from the mask, because it drives the SRAM chip
enable directly.

When an accepted ack moves a port's delivery to its next slot, the port
makes no request for one cycle, unless beat 63 is granted at the same edge,
since the lookahead already covers the next slot's beat 0. Its readiness
register still describes the old slot in that cycle, and a grant from it would
read a beat of the new slot before it is written. The scheduler pipeline model
finds that read when the pause is removed.

Ignored acks are registered, summed over the eight ports and registered
again, so ``ACK_ERRORS`` counts an ignored ack three edges after its ack
register loads. This keeps the count off the ack check's path, and the delay
is not visible at the ports.

Banks and egress ports
~~~~~~~~~~~~~~~~~~~~~~

Each bank carries the read command's delivery mask, slot, beat and error bit
one cycle beside the SRAM read. Its bank read register and sideband load only
after a real read, because the macro's output is undefined in any other
cycle. In the same cycle each port registers the index of the one bank whose
delayed mask includes it, and its port register then takes data, slot, beat
and error from that bank. ``egress<p>_last`` is decoded at the port register
from the beat number, so the bank sideband carries no last bit.

Register block
~~~~~~~~~~~~~~

The ``hclk`` side answers ``ID``, ``GROUP_CFG`` reads and unmapped addresses
with no wait state. A ``GROUP_CFG`` write and every access to the core space
(0x100 to 0x11C), writes to its read-only registers included, go through the
handshake under `Crossings`_. The size and alignment check comes first and
applies to every address, so a bad access ends with ERROR without starting a
handshake, whatever the state of the core.

A ``GROUP_CFG`` register is written from the transfer register when its write
completes, not in the data phase, so a write that ends with ERROR leaves it
unchanged. The register keeps the limit as written, and the core copy
saturates it at ``SLOTS`` when it loads. The error record (``ERROR_SLOT`` and
``ERROR_ADDR``) is one set of core registers, cleared as a whole by a write
of ``ERROR_SLOT``.

``config_loaded`` is the AND of eight copy-loaded flags and the ``hclk``
status synchronizer's output, with no register after it. Either reset clears
the flags, and each copy load sets one. After ``hresetn`` falls,
``config_loaded`` is low from the third ``core_clk`` edge (the fourth when the
first stage resolves late), and ``desc_ready`` from the fifth at the latest.
If the last reload after a core reset lands in those first cycles, before the
synchronizer has passed the ``hclk`` reset on, ``config_loaded`` can rise for
a cycle or two before it falls. The copies are then whole and equal to the
``GROUP_CFG`` registers as they stood before ``hresetn`` fell.

Size
----

The counts below are for 4 banks. Flops are counted as scan flops
(``SDFHx1``, 1.350 x 0.270 um, 0.3645 um2) because scan is inserted later. The
LVT library has no multiplexer cell. A 2:1 mux is therefore counted as
``AO22x1`` (0.1312 um2) with its select decoded once, and a one-hot 4:1 mux as
``AO222x2`` and ``AO21x1`` (0.2624 um2). Control logic is counted in
``NAND2xp5`` equivalents (0.0583 um2). Tap and end cells are left out.

.. list-table:: Flip-flops (estimate)
   :header-rows: 1

   * - Unit
     - Count
     - Flops
     - um2
   * - ready bits
     - ``SLOTS`` x 64
     - 1,024
     - 373
   * - score feedthrough
     - 3 x 576
     - 1,728
     - 630
   * - egress port registers
     - 8 x 269
     - 2,152
     - 784
   * - bank write data and command registers
     - 4 x 266
     - 1,064
     - 388
   * - bank read registers and grant sideband
     - 4 x (256 + 2 x 20)
     - 1,184
     - 432
   * - ingress register and beat counters
     - 256 + 13
     - 269
     - 98
   * - slot state (address, mask, group, flags) and age order
     - 16 x 43 + 120
     - 808
     - 295
   * - port queues, pointers and credit counters
     - 8 x 89
     - 712
     - 260
   * - descriptor buffer, AXI queues, credit and ack inputs
     - 66 + 30 + 128 + 48
     - 272
     - 99
   * - counters, error record, group counts, core copies, handshake
     - 160 + 36 + 40 + 104 + 45
     - 385
     - 140
   * - group registers, address phase, transfer and read data, control
     - 104 + 17 + 40 + 32 + 30
     - 223
     - 81
   * - total
     -
     - 9,821
     - 3,580

.. list-table:: Combinational cells and buffers (estimate)
   :header-rows: 1

   * - Unit
     - Count
     - Cells
     - um2
   * - readiness lookup
     - 8 x (64 x 15 + 2 x 63) 2:1 muxes
     - 8,688
     - 1,140
   * - ready bit set and clear
     - 1,024 x (``AO21x1`` + NAND2)
     - 2,048
     - 149
   * - arbitration (4 banks, 8 ports)
     - 2,320 NAND2
     - 1,160
     - 135
   * - port control (pointers, credits, ack check, queue reads)
     - 2,000 NAND2, 1,440 muxes
     - 2,440
     - 306
   * - slot allocation, descriptor intake, counters
     - 1,280 NAND2
     - 640
     - 75
   * - register read and address muxes
     - 1,570 muxes
     - 1,570
     - 206
   * - crossbar, data and sideband
     - 8 x (256 + 13) 4:1 muxes
     - 4,304
     - 565
   * - repair buffers on long buses (``BUFx4``)
     - about 4 a wire
     - 8,384
     - 856
   * - hold buffers (``BUFx2``)
     - 1,000 at inputs, 1,650 at SRAM pins
     - 2,656
     - 194
   * - clock tree
     - 545 buffers, 80 clock gates
     - 625
     - 92
   * - total
     -
     - 32,515
     - 3,718

The estimate comes to about 42,300 cells and 7,300 um2. The cell count is
below the planned 52,000 because each mux is counted as one or two cells,
which synthesis will not match. The macros take 8 x 16.72 x 84 = 11,236 um2.
At 46% utilization, macros included, the core needs
(7,300 + 11,236) / 0.46 = 40,300 um2, which as a 2:1 rectangle is 284 x 142
um. This document uses the 280 x 140 um outline of the plan, which is 47% by
the same count and within the error of the estimate. Synthesis gives the real
figure, and the outline is fixed at RTL freeze.

The synthesized netlist of the frozen RTL has 7,876 um2 of cells, so the
outline is fixed at a die of 293.76 x 146.88 um (43,147 um2) with the core
2.16 um inside it on every side (289.44 x 142.56 um), at 46.3% utilization
with the macros. ``flow/outline.mk`` holds it.

Trial synthesis maps the RTL with yosys (``synth -flatten``, then
``dfflibmap`` and ``abc`` to the LVT slow-corner Liberty) at each accepted bank
count. The counts are before buffering, hold repair, scan and clock tree. The
path depth comes from a separate ``abc`` mapping of the combinational logic
alone, as the longest chain of cells between flops.

.. list-table:: Trial synthesis, before buffering
   :header-rows: 1

   * - ``BANKS``
     - 3
     - 4
     - 5
   * - mapped cells
     - 37,540
     - 50,159
     - 58,200
   * - flops
     - 8,856
     - 10,141
     - 11,654
   * - clock gates
     - 71
     - 83
     - 91
   * - cell area, macros excluded
     - 5,230 um2
     - 6,430 um2
     - 7,600 um2
   * - deepest path (grant)
     - 18 cells
     - 19 cells
     - 23 cells

``BANKS`` = 4 is the bank count nearest the planned 52,000 cells, so it is
kept. At 5 banks the grant path is 23 cells deep before any buffering, so
5 banks elaborate and simulate but are not timed. The flow builds 4 banks
only.

Floorplan
---------

The long edges face north and south. The core is 289.44 x 142.56 um, 2.16 um
inside the 293.76 x 146.88 um die. The macro row sits flush with the north
core edge and fills y = 60.72 to 144.72 um. From west to east it holds the
west column, banks 0 and 1, the centre gap, banks 2 and 3, and the east
column. The densities below are those of the trial placement.

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Contents
     - Density (estimate)
   * - west column
     - 24 um
     - core side of the register block, score stages 1 and 2
     - 21%
   * - bank pair
     - 43.44 um
     - two macros and a 10 um channel with the bank's write and command
       registers
     -
   * - centre gap
     - 75.2 um
     - ingress register, page fetch, tracker, scheduler, slot state, counters,
       credit and ack input registers
     - 60%
   * - east column
     - 10 um
     - score stage 3
     - 19%
   * - band, y = 2.16 to 60.72 um
     - 289.44 um
     - bank read registers, crossbar bus, port registers, and below the west
       column the AHB block's ``hclk`` logic
     - 14%

Each bank is a pair of macros whose pin edges face one 10 um channel. The
macro's signal pins are all on its west edge, and the west macro of a pair is
placed mirrored (``MY``) and the east one as drawn (``R0``). The west macro
holds bits 127:0 of the beat. Along the pin edge the macro has its read-data
pins in the lower 37 um, its write-data pins in the next 37 um, and address,
enables and clock at the top. The channel therefore holds the write register
beside the write-data pins and the command register at its north end, and the
read data leaves through the bottom of the channel into the band. Pairs abut
at their pinless sides with a 1.08 um halo, and the same halo separates each
pair from a column or the gap. At 4 banks the gap takes what is left,
289.44 - 24 - 4 x 43.44 - 10 - 6 x 1.08 = 75.2 um.

The band holds the bank read registers along its top, each below its own
bank, the four 256-bit read buses and their sideband running east-west in the
middle, and the port registers along the south edge. Port p and its 4:1
selects sit under its own eighth of the edge (36.72 um), port 0 at the west end.
The credit and ack input registers sit in the centre gap, next to the port
queues, because the 500 ps input budget leaves about 440 ps, which carries a
signal 150 um from the south edge. The release loop (ack register to
slot-free register in one cycle) then stays inside the gap.

The AHB block's ``hclk`` logic (the ``hclk`` registers and clock gates and
the logic that feeds them and the AHB outputs, about 920 cells and 130 um2)
sits in the band below the west column. Global placement puts it beside the
AHB pins at the top of the column, where the score stages and their stems'
hold buffers later fill the rows. Left there, one 12 x 12 um square at the
column's top was 91% full after placement and 99% after the tree, and the
detailed route stalled on it (pass-5). After global placement the flow
therefore shifts that logic down as one piece, by whole row pairs, until its
top lies a row below the macros' halo, before the score stages are placed. The
AHB signals then run about 85 um down the column on M5 and M7, which the
1.0 ns budgets of a 2.5 ns cycle easily allow. The counters and synchronizers
on ``core_clk`` stay where global placement puts them, since the counters take
events from the whole block. The working copies of the group maps and limits
are held in the middle of the centre gap during global placement, because only
descriptor intake reads them. Left free, they followed the command registers
of the register block to the west column and took the allocation logic and the
descriptor group registers with them, 100 um from the fetch ring they feed.

The gates that hold ``desc_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and each
``egress<p>_valid`` low during a core reset are put beside their port buffers
after global placement. Left beside the egress valid registers, which sit near
the scheduler, the path from ``core_rst_n`` crossed the block to the register
and ran back to the pin.

The kit's tap insertion gives no taps to rows narrower than 14 um beside a
macro. The channels and the east column are narrower, and the floorplan script
places their taps itself.

Pins follow the data flow. The AXI4 and descriptor ports are on the north
edge over the centre gap, with ``core_clk`` and ``core_rst_n``. The AHB-Lite
and test ports, ``hclk`` and ``hresetn`` are on the north edge over the west
column. The egress ports are on the south edge on M5 and M7 (275 pins in each
36.72 um eighth). ``score_in`` bit i and ``score_out`` bit i sit at the same
height, 0.144 um apart from y = 61.356 um, on M4.
``score_in`` is on the west edge and ``score_out`` on the east edge. North
pins are on M5 and M7.

Bank counts
~~~~~~~~~~~

The row changes with the bank count. Each core below is the 46% outline that
the same estimate gives for that bank count.

.. list-table:: Macro row by bank count (estimate)
   :header-rows: 1

   * - ``BANKS``
     - 3
     - 4
     - 5
   * - macros
     - 6
     - 8
     - 10
   * - cell area
     - 5,980 um2
     - 7,300 um2
     - 8,390 um2
   * - core at 46%
     - 250 x 125 um
     - 284 x 142 um (280 x 140 used)
     - 312 x 156 um
   * - band height
     - 41 um
     - 56 um
     - 72 um
   * - pairs and halos
     - 3 x 43.44 + 5 x 1.08 = 136 um
     - 4 x 43.44 + 6 x 1.08 = 180 um
     - 5 x 43.44 + 7 x 1.08 = 225 um
   * - west column
     - 24 um
     - 24 um
     - 14 um
   * - centre gap
     - 80 um
     - 66 um
     - 64 um
   * - east column
     - 10 um
     - 10 um
     - 10 um
   * - banks west of the gap
     - 0, 1
     - 0, 1
     - 0 to 2
   * - banks east of the gap
     - 2
     - 2, 3
     - 3, 4

At 5 banks the row with the 4-bank columns and a 64 um gap would need
323 um, 10 um more than the core. The west column therefore narrows to 14 um,
which its contents fill to about a third in the taller core, and the gap to
64 um. The gap's logic grows by about 10% at 19 slots, and at 5
banks the scheduler may spill into the band below the gap, which is 72 um tall
and mostly empty.

Track budget
~~~~~~~~~~~~

The macros block M1 to M4, so over the 84 um macro row only M6 runs
east-west. The kit's technology LEF gives horizontal M2, M4 and M6 at 0.036,
0.048 and 0.064 um, and vertical M3, M5 and M7 at 0.036, 0.048 and 0.064 um.
M8 and M9 belong to the top. M2 is left to rails and pin access, because a
long wire on it is too resistive.

Two kinds of power shape take tracks that the plain count leaves out. The
grid has no M6 straps in the macro row's height. There M5 reaches M8 through
via stacks of one cut row under each M8 strap, and their M6 landing pads take
about three M6 tracks under each of the 21 M8 straps over the row (1.6 um
straps, 4 um apart). In the band, each M1/M2 rail meets each M5 strap through
a stack with an M4 pad, which cuts the two M4 tracks nearest the rail (207
rails in 56 um). A cut track is useless to a bus that crosses the block.

.. list-table:: Horizontal tracks at 4 banks (estimate)
   :header-rows: 1

   * - Region and layer
     - Tracks
     - Taken by power
     - Free
     - Demand
     - Use
   * - macro row, M6
     - 84 / 0.064 = 1,312
     - 21 x 3 = 63
     - 1,249
     - score 576, write data 256, read commands 20
     - 852, 68%
   * - macro row, M6, with the west column's link to the centre
     -
     -
     - 1,249
     - as above and about 160
     - 1,012, 81%
   * - band, M4
     - 56 / 0.048 = 1,166
     - 207 x 2 = 414
     - 752
     -
     -
   * - band, M6
     - 56 / 0.064 = 875
     - 6 strap pairs x 12 = 72
     - 803
     -
     -
   * - band, M4 and M6
     - 2,041
     - 486
     - 1,555
     - four 256-bit read buses and sideband, about 1,170
     - 75%

Against the plain track counts the two regions come to 63% and 57%. With the
power shapes counted they come to 68% to 81% and 75%, which is already above
the 70% that the trial global route must not much exceed. The write data needs
one 256-bit bus on each side of the gap, ending at the channel of the outer
bank. The outermost macros therefore carry only the score bus and, in the
west, the link between the register block's core side at the column's top
and the centre (about 160 wires, mostly the working copies of the group maps
and slot limits, the counters' events and the status), which has to cross
banks 0 and 1 on M6.

The global-route adjustments are set per layer in place of the kit's blanket
0.25. Power shapes are obstructions that the router already sees, and each
value covers pin access and detours.

.. list-table:: Global-route adjustments
   :header-rows: 1

   * - Layer
     - Direction
     - Adjustment
     - Reason
   * - M1
     - vertical
     - not routed
     - cell pins only
   * - M2
     - horizontal
     - 0.50
     - rails in every row and most cell pins
   * - M3
     - vertical
     - 0.30
     - pin access beside the rails
   * - M4
     - horizontal
     - 0.20
     - long buses in the band, with cell pins below them
   * - M5
     - vertical
     - 0.15
     - egress and north pins, SRAM read data in the channels
   * - M6
     - horizontal
     - 0.10
     - the only east-west layer over the macros, kept for the buses
   * - M7
     - vertical
     - 0.10
     - egress pins

With these values the macro row comes to 76% to 83% and the band to about 88%.
By this estimate both regions are much above 70%, and the band most of all.
Each micron added to the band gives about 23 usable tracks after adjustment,
so the band would need about 15 um more (a 71 um band, about 39% utilization)
to reach 70%. The trial global route decides before RTL freeze. If it confirms
this estimate, the macro arrangement or the outline changes then, as row 8 of
*Design review of the KV-page broadcast gather* requires.

The trial route counted the band's busiest column at 1,429 wires, 67% of its
raw M4 and M6 tracks and 92% of the router's capacity after the adjustments
and the grid. The plan's 70% rule counts raw tracks, as this budget does, so
the arrangement and the outline were kept at RTL freeze. The global route of
the whole design with its hold buffers ended with no overflow, and the
detailed route is the test of that decision.

Clocks
------

``core_clk`` (1.0 GHz) clocks about 9,600 flops, the eight SRAMs and about 80
clock gates. ``hclk`` (400 MHz) clocks about 190 flops, all in the band
below the west column. The two clocks are asynchronous, and no path is timed between them
except the bounds on the crossings below.

Clock gates are instantiated in the RTL through the ``clock_gate`` wrapper,
which holds one of the kit's ICG cells with its test enable on
``scan_enable``. They gate the port registers, the bank write and read
registers, the ingress data register, the ready bits and slot state by slot,
the port queues and the ``hclk`` group registers. The score feedthrough has no
enable and runs ungated. Valid bits are not gated, because their synchronous
reset must see an edge. A gate's clock arrives one level ahead of its flops'
clock, and its enable therefore comes from a register or one gate after one.

The clock tree uses only the kit's buffers and inverters of x4 drive and up
and its ICG cells, and stays LVT. It is built to the floorplan, so that no
clock net crosses a macro, because M6 over the macro row carries the score bus
and the bank write data and has no tracks to spare for clock detours.

.. list-table:: Clock regions of ``core_clk``
   :header-rows: 1

   * - Region
     - Extent
     - Branch buffer
   * - west column, bank channels 0 to 3, east column
     - beside the macros, above the band
     - at the region's south mouth, 2 um above the band
   * - centre gap
     - between banks 1 and 2, above the band
     - among its loads
   * - band
     - below the macro row
     - among its loads

The root buffer stands within 6 um of the ``core_clk`` pin, so that the port
net, driven by the outside BUFx2, stays short. From it the trunk runs down the
east side of the centre gap to the band's top edge at the middle of the row,
then west and east along that edge with a repeater every 40 um. Each branch
buffer beside the macros hangs on the nearest repeater below its mouth, and
the centre gap's branch on the first repeater in the gap. ``hclk`` has its
loads in the band below the west column only, about 90 um below its pin. Its
root buffer beside the pin drives a feed buffer among the loads through a
repeater at least every 60 um straight down the column, so that no clock net
crosses a macro and none is long enough to break the slew limit (about 100 ps
at SS for 94 um unrepeated). The tree builder builds the tree below the feed
buffer.

A clock gate whose registers lie in more than one region is cloned, one clone
a region, before the tree is built. The clones share the gate's enable and
test enable, so the gated clocks are equal. Each gate stands among its
registers, and its clock comes from its region's branch. The tree builder then
builds a tree below each branch buffer and below each clock gate, and leaves
the trunk as placed. Clock nets over the slew aim of 54 ps at the slow corner
(10% under the limit) are split, one buffer for each half of their loads.
Delay buffers then bring every register's arrival into a 20 ps window below
the latest one, since port budgets count from the mean arrival.

The SRAM clock pins are taken off the tree before it is built. Each bank's two
pins are then driven by a buffer beside them, fed through one repeater from
the net that feeds the channel's branch buffer. The SRAMs are thus clocked
ahead of the channel's registers, which sit below the branch buffer and a clock
gate. After the balance each bank's lead at the fast corner is brought into 50
to 80 ps by delay buffers, in front of the channel's branch buffer where the
lead is short and in front of the SRAM buffer where it is long. The repeater
thus stays on the channel's feed net, beside the bank. The SRAM inputs need 50 ps of hold at every corner
but have about 500 ps of setup to spare, and the read path gains the lead, so
hold repair adds almost no buffers at the SRAM pins. The SRAM clock in the RTL
is ``core_clk`` itself, so it never hangs behind a gate.

The SDC limits clock-path slew to 60 ps in both modes. The global route takes
some clock nets well past their Steiner length, so the global-route stage
measures every load pin of the clock network at the slow corner on the
global-route estimate before its repairs. Each net with a pin over the 54 ps
aim is split between its driver and a clone of it, the same cell on the same
inputs, placed halfway to the loads that it takes over: the loads over the aim
where they are at most half the net's loads, otherwise the farther half. No
load gains a buffer level. Up to three such rounds run, each routed
incrementally, all ahead of that stage's hold repair. The ECO stage reports the
clock network's pins over 60 ps on the extraction before and after its round,
and repairs none of them.

Hold is repaired at the tree stage on a global route of the built tree, with
buffers only, and again at the global-route stage, where a second setup round
follows the hold round. The ECO stage after the detailed route repairs what is
left of slew and hold on the extracted route itself, hold to 12 ps. When it
changes a cell, it takes the wires off every net, the clock nets included, and routes the block again in
detail from the guides (``make route FLOW_ECO=0`` leaves the stage out). Before
that detailed route, it estimates the changed nets on their new global route
and measures their load pins at the slow corner: a pin over 272 ps (the
global-route stage's 15% margin under the 0.32 ns limit) gets the same slew
repair, and the nets that this changes are routed globally again, in up to two
rounds, since the round's new cells can send a changed net far round. The
router's first three passes visit the whole block in any case, so a round costs
about as much as the first detailed route, and the new route moves hold by a
few ps (4.1 ps at FF in pass-7), which the 12 ps margin absorbs.

Crossings
~~~~~~~~~

An AHB access to core state, and every reload of a core copy, crosses
through a four-phase request and acknowledge handshake. The data is held in
an 18-bit transfer register on the ``hclk`` side (command kind, write, group,
mask and limit), which has no reset and loads only while request and
acknowledge are both low. No reset can therefore change it while the core
samples it. The core captures it into its command register through a clock
gate enabled by the request synchronizer's output. The core answers a read
from a 32-bit read hold register, which has no reset and loads at the edge at
which the acknowledge rises. The ``hclk`` side takes it into ``hrdata`` only
while its acknowledge synchronizer's output is high. Reloads go ahead of AHB
accesses.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
     - Instance (wrapper)
     - Stages
   * - request, ``hclk`` to core
     - synchronizer, reset with the core
     - ``u_request_sync`` (``sync_3ff``)
     - 3
   * - acknowledge, core to ``hclk``
     - synchronizer, reset with ``hclk``
     - ``u_acknowledge_sync`` (``sync_2ff``)
     - 2
   * - transfer register to core command register
     - qualified by the request
     - held
     -
   * - read hold register to ``hrdata``
     - qualified by the acknowledge
     - held
     -
   * - core status (in reset) to ``hclk``
     - synchronizer, no reset
     - ``u_core_status_sync`` (``sync_3ff``)
     - 3
   * - ``hclk`` status (in reset) to core
     - synchronizer, reset with the core
     - ``u_hclk_status_sync`` (``sync_3ff``)
     - 3
   * - ``core_rst_n``
     - reset synchronizer, asynchronous assertion
     - ``u_core_reset_sync`` (``reset_sync``)
     - 2
   * - ``hresetn``
     - reset synchronizer, asynchronous assertion
     - ``u_hclk_reset_sync`` (``reset_sync``)
     - 2

The synchronizers sit in the register block, ``u_regs``, and the reset
synchronizers at the top. The core status synchronizer has no reset, so that
the ``hclk`` side sees the core's real state from the first cycle after its
own reset. The other synchronizers are reset with the domain that they run
in. Every path between the clocks is bounded by a maximum delay of one
``core_clk`` period. That is shorter than the request's three stages, and the
held data settles before the core takes it. The reset synchronizers use
``DFFASRHQNx1``, the kit's only flop with an asynchronous reset. The other
flops have a synchronous reset or none.

The handshake runs as follows when the channel is free. ``hclk`` edges count
from the launch edge L, at which the transfer register loads, and
``core_clk`` edges from the first core edge after L. A synchronizer whose
first stage resolves late adds one edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``hclk`` L - 1
     - AHB address phase sampled, ``hreadyout`` falls
   * - ``hclk`` L
     - transfer register loads, request rises
   * - ``core_clk`` 3
     - request leaves its synchronizer
   * - ``core_clk`` 4
     - command register captures the transfer
   * - ``core_clk`` 5
     - core copy or read hold loads (or the error record clears), acknowledge
       rises
   * - ``hclk`` L + 3
     - acknowledge leaves its synchronizer
   * - ``hclk`` L + 4
     - ``hreadyout`` rises with OKAY, request falls, ``GROUP_CFG`` or
       ``hrdata`` loads
   * - ``core_clk``, 3 edges after the request falls
     - request low in the core, acknowledge falls at the next edge
   * - ``hclk`` L + 7
     - acknowledge low again on the ``hclk`` side
   * - ``hclk`` L + 8
     - earliest next launch

A ``GROUP_CFG`` write or an access to a core register therefore has 5 wait
states, or 6 when a synchronizer resolves late, and a whole handshake takes
about 8 ``hclk`` cycles (20 ns). After either reset the eight copies are
reloaded first, which takes about 150 ``core_clk`` cycles. An access to core
state that is sampled during a reset or just after it waits behind the
reload, with about 70 wait states.

Scan
~~~~

Scan is inserted by an odb script after placement, because OpenROAD's
``scan_replace`` fails on this kit. It builds 15 chains on ``core_clk``
(about 670 flops each) and one on ``hclk`` (about 185), stitched by location
and never mixing clocks. A synchronizer's stages are stitched in order, and no
chain ends on a first stage, to keep each first stage driving only its second
stage. ``test_mode`` holds both reset synchronizers open, and the reset pins
then drive the internal resets directly. The synchronizers' four flops have no
scan input and stay off the chains. In ``shift`` both clocks run at 100 MHz,
and the longest chain loads in about 6.7 us.

Resets
------

Both resets assert asynchronously through their synchronizers and reach the
rest of the logic as synchronous resets. A minimum length must let the other
domain see the reset and bring the handshake back to idle before the reset
ends. The figures below allow each synchronizer one extra edge for a first
stage that resolves late. The 7-stage pipeline adds nothing, because its
valid bits have ungated synchronous resets and clear at the first edge.

.. list-table:: ``core_rst_n``
   :header-rows: 1

   * - Step
     - Latest, from the fall
   * - core registers clear, the acknowledge falls
     - 1 ns (1 ``core_clk``)
   * - the core status synchronizer passes the reset to the ``hclk`` side
     - 10 ns (4 ``hclk``)
   * - the ``hclk`` side ends a waiting access with ERROR and drops its request
     - 12.5 ns (1 ``hclk`` more)

The request synchronizer is reset with the core, and it samples the request
again once the internal core reset ends, two ``core_clk`` edges after
``core_rst_n`` rises. The request must be low by then, or the core would take
the stale request and apply an access that was answered with ERROR. The
register block therefore needs ``core_rst_n`` low for about 11 ns (12.5 ns
less those two edges), or 13 ns (5 ``hclk`` cycles) if no credit is taken for
them. The interface's minimum of 40 ns (16 ``hclk`` cycles) is about three
times this. It also covers the slower case in which the request's fall would
have to pass its synchronizer before the core leaves reset (4 ``core_clk``
more, 16.5 ns in all).

.. list-table:: ``hresetn``
   :header-rows: 1

   * - Step
     - Latest, from the fall
   * - ``hclk`` registers clear, the request falls
     - 2.5 ns (1 ``hclk``)
   * - the fall passes the core's request synchronizer
     - 6.5 ns (4 ``core_clk`` more)
   * - the core drops its acknowledge
     - 7.5 ns (1 ``core_clk`` more)

The acknowledge synchronizer is reset with the ``hclk`` side, and the internal
``hclk`` reset ends two ``hclk`` edges after ``hresetn`` rises. With
``hresetn`` low for one ``hclk`` cycle the internal reset lasts about 7.5 ns
from the fall, and with two cycles 10 ns, so the acknowledge has fallen before
the synchronizer samples it again. A late acknowledge of the dropped transfer
therefore cannot be taken as the answer to the first default that the ``hclk``
side sends. The ``hclk`` status synchronizer clears the copy-loaded flags from
at most 4 ns after the fall until at least 3 ``core_clk`` edges after the
internal ``hclk`` reset ends, so no copy load from before the reset is
counted. The register block therefore needs 1 to 2 ``hclk`` cycles of
``hresetn``. The interface's minimum of 8 ``hclk`` cycles (20 ns) leaves at
least 6 cycles of margin. It also covers the slower case in which the
acknowledge's fall would have to pass its synchronizer before the reset ends
(3 ``hclk`` more, 15 ns in all).

The internal core reset ends at the second ``core_clk`` edge after
``core_rst_n`` rises, or the third when the first stage resolves late.
``m_axi_rready`` comes from a flop and rises one edge later, within the 4
cycles that the interface allows. From that edge the ack and credit input
registers, which the internal reset holds at 0, sample the pins.
``desc_ready`` stays low until ``config_loaded`` is 1. Registers that only
carry data qualified by a valid bit have no reset, for example the AR
address, the ingress and write data, the bank read register and the egress
data.

A core reset alone clears the core and its link partners, which share
``core_rst_n``, and leaves the ``hclk`` registers as they are. The copies of
the maps and limits are reloaded before ``desc_ready`` rises. An ``hclk``
reset alone returns the registers to their defaults while pages keep
streaming, and the defaults then replace the core copies through the
handshake. The port-level rules are in *Interface of the KV-page broadcast
gather*, section Clocks and resets.

``hresetn`` is also data to the address-phase registers, which load IDLE
while it is low, and it drives ``hreadyout`` high and ``hresp`` low through one
gate each, because the response registers reset only at the next ``hclk`` edge.
It is therefore timed as an AHB input with the 1.0 ns budget, and the paths to
``hreadyout`` and ``hresp`` have the 0.5 ns that the two budgets leave.
Only the asynchronous pins of its reset synchronizer are exempt, and they are
bounded by one ``hclk`` period instead.

The registers behind ``desc_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and
each ``egress<p>_valid`` take the internal core reset only at the next
``core_clk`` edge after ``core_rst_n`` falls. Each of these outputs therefore
passes one gate with ``core_rst_n``, so that it is already low when that edge
samples it. ``core_rst_n`` is asserted asynchronously and has no budget of its
own, so the SDC bounds its path through each gate by one ``core_clk`` period
less the output's budget and the 30 ps uncertainty (420 ps to the egress
ports, 570 ps to the north ports).

Power
-----

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
   * - M1, M2
     - horizontal
     - rails along the rows
   * - M5
     - vertical
     - 0.12 um, VDD and VSS 2.16 um apart, a pair every 4.32 um, over the whole
       core with the macros, where they reach the macros' M4 supply stripes
       (one every 0.384 um)
   * - M6
     - horizontal
     - 0.288 um, a pair every 8 um, in the band only, each under an M8 strap
       of its net
   * - M7
     - vertical
     - 0.544 um, a pair every 8.64 um, between the M5 pairs
   * - M8, M9
     - horizontal, vertical
     - the top's grid, 1.6 um straps 4 um apart, a pair every 8 um

In the macro row's height M5 meets M8 directly through via stacks, and M7
lies between the M5 pairs so that those stacks touch no strap of the other
net. The top's M8 and M9 pitch is taken as 8 um for each net.

The block is fed from above by microbumps on a 40 um grid, VDD and VSS in a
checkerboard. Each bump is modelled as the M9 strap segments of its own net
under a 16 um square pad, and these segments are the sources for static IR.
A pad must cover at least one M9 strap of its net, which limits the same-net
M9 pitch to 16 um. At 8 um each pad covers two. Over 280 x 140 um the grid
gives about 24 bumps, half of each net.

The macros have no characterized power, and each SRAM is counted at 4 mW
(estimate). The limit is a 2.5% static drop per rail, from bump to cell, which
is 17.5 mV at the typical 0.7 V. The eight SRAMs put 32 mW on the four bank
pairs, 32 mW / (4 x 43.44 x 84 um) = 2.2 W/mm2 (estimate), much more than the
cells around them. The drop over the macro row is therefore computed on the
first placed grid, with the bump sources, before RTL freeze. The M5 and M7
straps over the macros are widened until it fits. Little signal wiring runs
north-south over the macros, because vertical traffic stays in the channels,
the gap and the columns. Those straps can therefore grow freely. The IR
figures rest on the 4 mW estimate and stay estimates until the macros are
characterized.

Flow
----

The flow is ORFS with the project's Tcl hooks for floorplan, grid, clock tree
and repair. The technology set-up script reads the installed kit at build time
and restricts only four things. The clock tree gets inverters and buffers of x4
and up and the ICG cells, hold repair gets buffers only, delay cells are used
nowhere, and M1 carries cell pins only. LVT is the base. SLVT is swapped in
only on failing paths, up to 28% of the cells, and flops and clock buffers
stay LVT. Each stage is timed at the slow and fast corners with 5% OCV and the
clock uncertainties of the specification. Timing-driven global placement
weights nets with ``scan_enable`` held at 0, as in ``func``, because the scan
enable pins are otherwise its worst endpoints. Per-layer R and C and via
resistance are fitted to the sign-off extraction of this block and refitted
after the final route, so that the 500 worst pre-route setup slacks lie within
30 ps of the extracted ones and total wire capacitance within 5%.

.. list-table:: Stage margins (setup WNS at the slow corner)
   :header-rows: 1

   * - After
     - Margin
   * - placement
     - +120 ps
   * - CTS
     - +80 ps
   * - global route
     - +40 ps
   * - sign-off
     - 0 ps

The margins shrink as estimated clocks and wires give way to real ones. They
are read from the final run, not from earlier trials.
