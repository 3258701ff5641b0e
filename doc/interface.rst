Interface of the KV-page broadcast gather
=========================================

The block takes page descriptors from the attention sequencer, reads each page
from one HBM3E pseudo-channel over AXI4, stages it in single-ported SRAM banks,
and streams it to every query tile that needs it. A page is 2 KB of FP8 keys or
values for 16 tokens, carried as 64 beats of 256 bits. This document gives what
you see at the ports and in the registers, fully enough to verify the block
from. Cycle numbers count rising edges of the named clock. "Edge t" is the
rising edge at which a signal is sampled, and a transfer "at edge t" is one
whose handshake is true at that edge.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``BANKS``
     - 4 (3 to 5 accepted)
     - staging banks, each two 256x128 SRAMs side by side
   * - ``ROWS_PER_SLOT``
     - ceil(64 / ``BANKS``), 16 at 4 banks
     - rows that one page takes in every bank
   * - ``SLOTS``
     - floor(256 / ``ROWS_PER_SLOT``), 16 at 4 banks
     - page slots
   * - ``SLOT_BITS``
     - ceil(log2(``SLOTS``)), 4 at 4 banks
     - width of a slot number
   * - ``PORTS``
     - 8
     - egress ports
   * - ``GROUPS``
     - 8
     - consumer groups
   * - ``CREDITS``
     - 8
     - egress credits a port holds after reset

At 3 banks a page takes 22 rows and there are 11 slots. At 5 banks a page
takes 13 rows and there are 19 slots. Every page starts in bank 0, so the bank
rotation restarts at each page and a page's own stream never meets its own
next page in one bank (see `Bank access`_).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``core_clk``
     - in
     - 1.0 GHz. Every port except the AHB-Lite ports is timed to it.
   * - ``hclk``
     - in
     - 400 MHz fabric clock, asynchronous to ``core_clk``. The AHB-Lite ports
       are timed to it.
   * - ``core_rst_n``
     - in
     - Main reset, active low. Asserted asynchronously, released at any time.
   * - ``hresetn``
     - in
     - AHB reset, active low. Asserted asynchronously, released synchronously
       to ``hclk`` within the 1.0 ns AHB input budget, as AMBA AHB requires.

``core_rst_n`` must stay low for at least 40 ns (40 ``core_clk`` cycles, 16
``hclk`` cycles). ``hresetn`` must stay low for at least 8 ``hclk`` cycles
(20 ns). These lengths cover the two-stage reset synchronizer of the domain and
the three-stage status synchronizer of the other domain, so the other domain
always sees the reset and ends any transfer between the clocks that was in
progress. The specification derives them.

``core_rst_n`` is also the reset of every core-side link partner: the memory
controller, the descriptor source and the tiles. A core reset therefore ends
every AXI burst, empties every slot and returns every port to its full credit
count. The ``hclk`` registers keep their values. A core reset alone does the
following:

* ``desc_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and every
  ``egress<p>_valid`` are low from the first ``core_clk`` edge at which
  ``core_rst_n`` is low until the internal reset ends, and ``desc_ready`` stays
  low until the copies below have been reloaded. ``egress<p>_credit`` and
  ``egress<p>_ack_valid`` are ignored while the internal reset lasts. The four
  outputs pass one gate with ``core_rst_n``, which is timed so that they are
  low at the receiver at every edge that comes at least 1.0 ns after
  ``core_rst_n`` falls at the pin. In RTL simulation they are low at the first
  edge after the fall.
* An AHB access that needs the core domain and starts while the core is in
  reset ends with an ERROR response. The ``hclk`` side learns the core's reset
  state through a synchronizer, so it treats the core as in reset until up to
  6 ``hclk`` cycles after ``core_rst_n`` rises, and an access in that window
  can still end with ERROR. An access that is waiting on the core when the
  reset begins ends with ERROR, or with OKAY if the core answered before the
  reset was seen.
* After ``core_rst_n`` rises, the core-domain copies of every group's map and
  limit are reloaded from the ``hclk`` registers. ``desc_ready`` rises only
  after all eight groups have been loaded. ``m_axi_rready`` rises within 4
  ``core_clk`` cycles after ``core_rst_n`` rises.

An AHB reset alone does the following:

* Every ``hclk`` register returns to its reset value, and an AHB transfer in
  progress is dropped. ``hreadyout`` is high and ``hresp`` is low while
  ``hresetn`` is low, from the first ``hclk`` edge at which it is low.
* The core domain keeps running. Pages in flight keep streaming, and acks and
  credits keep working. From at most 5 ``core_clk`` cycles after ``hresetn``
  falls, ``desc_ready`` is low. Descriptors already in the descriptor buffer
  are still taken, each with its group's core copy as it stands, which is the
  old map and limit until that group's default has arrived.
* After ``hresetn`` rises, the default maps and limits are sent to the core
  copies, and ``desc_ready`` rises again once all eight have arrived.
* A transfer between the clocks that was in progress when ``hresetn`` fell
  either completes with the whole old value or is replaced by the default. A
  core copy never holds a mix of two values.

The first AHB transfer after ``hresetn`` rises can be sampled at the first
``hclk`` edge with ``hresetn`` high. It is held, with wait states, until the
internal reset has ended, and then completes normally.

Interfaces
----------

AXI4 read manager
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir.
     - Width
     - Meaning
   * - ``m_axi_arvalid``
     - out
     - 1
     - Read address valid. Stays high until ``m_axi_arready``.
   * - ``m_axi_arready``
     - in
     - 1
     - Read address ready.
   * - ``m_axi_araddr``
     - out
     - 40
     - Page address, {descriptor bits 39:11, 11'b0}.
   * - ``m_axi_arlen``
     - out
     - 8
     - Always 63 (64 beats).
   * - ``m_axi_arsize``
     - out
     - 3
     - Always 5 (32 bytes a beat).
   * - ``m_axi_arburst``
     - out
     - 2
     - Always 1 (INCR).
   * - ``m_axi_rvalid``
     - in
     - 1
     - Read data valid.
   * - ``m_axi_rready``
     - out
     - 1
     - High whenever the core domain is out of reset.
   * - ``m_axi_rdata``
     - in
     - 256
     - Read data, one beat.
   * - ``m_axi_rresp``
     - in
     - 2
     - Read response. Anything but OKAY (0) or EXOKAY (1) is an error.
   * - ``m_axi_rlast``
     - in
     - 1
     - Last beat of a burst.

The manager has no ID ports. Every read uses one ID, so read data returns in
request order and bursts are never interleaved. One burst is issued a page, in
allocation order. At most ``SLOTS`` bursts are outstanding, and ``m_axi_rready``
never falls between beats, because space was allocated before the read.
``m_axi_araddr`` is unknown until the first read address has been issued,
because its register has no reset.

The block counts beats itself. Beat 63 of each burst ends the burst whatever
``m_axi_rlast`` says. A beat whose ``m_axi_rlast`` disagrees with its beat
number (high before beat 63, or low at beat 63) is taken as an error beat of
that page, the same as an error response.

Descriptors
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir.
     - Width
     - Meaning
   * - ``desc_valid``
     - in
     - 1
     - Descriptor valid.
   * - ``desc_ready``
     - out
     - 1
     - Descriptor ready.
   * - ``desc_data``
     - in
     - 64
     - Bits 39:11 page address, bits 42:40 group. Other bits are ignored.

A descriptor transfers at an edge where ``desc_valid`` and ``desc_ready`` are
both high, and enters a two-entry descriptor buffer. ``desc_valid`` may fall
again without a transfer. ``desc_ready`` is high when the core is out of
reset, the core copies are loaded, and the buffer has room for one more
descriptor after the current cycle.

The descriptor at the head of the buffer is taken as follows, at most one a
cycle and always in arrival order:

* If its group's port mask is zero, it is dropped and counted in
  ``DESC_DROPPED``. No slot is used and no read is issued.
* Otherwise it waits until a slot is free and its group holds fewer slots than
  its limit. It then takes the lowest-numbered free slot, which gets the
  group's port mask as its consumer mask. The slot joins the queue of every
  port in the mask, and one AXI read is queued. It is counted in
  ``DESC_ACCEPTED``.

A head descriptor that waits blocks every descriptor behind it, including those
of other groups. A descriptor that transfers at edge d into an empty buffer,
with a slot free and room in its group, takes its slot at edge d + 1, and
``m_axi_arvalid`` is high from just after edge d + 2, so its earliest AR
transfer is at edge d + 3.

Egress ports
~~~~~~~~~~~~

Port p (0 to 7) has these signals. Port 0 sits at the west end of the south
edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir.
     - Width
     - Meaning
   * - ``egress<p>_valid``
     - out
     - 1
     - A beat is on the port in this cycle.
   * - ``egress<p>_data``
     - out
     - 256
     - Beat data.
   * - ``egress<p>_slot``
     - out
     - ``SLOT_BITS``
     - Slot of the beat.
   * - ``egress<p>_beat``
     - out
     - 6
     - Beat number in the page, 0 to 63.
   * - ``egress<p>_last``
     - out
     - 1
     - High with beat 63.
   * - ``egress<p>_error``
     - out
     - 1
     - High with beat 63 if any beat of the page was an error beat. Low on
       every other beat.
   * - ``egress<p>_credit``
     - in
     - 1
     - One credit returned in each cycle that it is high.
   * - ``egress<p>_ack_valid``
     - in
     - 1
     - The tile releases a page.
   * - ``egress<p>_ack_slot``
     - in
     - ``SLOT_BITS``
     - Slot that the tile releases.

Every egress output comes from a register, and ``egress<p>_valid`` also passes
one gate that holds it low while ``core_rst_n`` is low. While it is low,
the other outputs of port p hold the values of the last beat sent. From just
after the first ``core_clk`` edge at which ``core_rst_n`` is low, slot, beat,
last and error are 0, and data is unknown until the first beat.

Delivery
  Each port keeps a queue of its slots in allocation order. It sends every beat
  of the slot at its delivery position, in beat order 0 to 63, and then moves to
  the next slot in its queue. A beat is sent only when it has been written and
  the port holds a credit. Beats of one page are never skipped, repeated or
  reordered, and a port sends at most one beat a cycle.

Credits
  A port holds ``CREDITS`` (8) credits after a core reset, and spends one for
  each beat that it sends. Each cycle in which ``egress<p>_credit`` is high
  returns one. A port never sends a beat without a credit. A return that would
  take a port above 8 credits is ignored. A credit returned at edge t can be
  spent on a beat that the tile samples at edge t + 7. The loop from a grant to
  the reuse of its credit is therefore 8 cycles when the tile returns each
  credit in the cycle after it takes the beat, and 8 credits are the least
  that sustain one beat a cycle.

Acks
  A tile releases pages in the order in which it received them. An ack at edge
  t is accepted only if ``egress<p>_ack_slot`` is the oldest slot in port p's
  queue. It then clears port p's bit in that slot's consumer mask and removes
  the slot from the queue. Every other ack (a slot that the port does not hold,
  or one that is not its oldest) is ignored and counted in ``ACK_ERRORS``. A
  tile must ack each page, and keep returning credits, without waiting for a
  later page. An unacked page keeps its slot, and once every slot is held no
  descriptor is taken for any port.

Early acks
  An ack may come before the page has been sent in full. It ends the delivery
  of that page to that port. Beats that were already scheduled still arrive,
  but no beat of the page reaches the port after edge t + 5. The port then goes
  on with the next slot in its queue. Credits stay exact, because every
  scheduled beat is sent.

Release
  A slot is freed when its consumer mask is empty and all 64 of its beats have
  been received from AXI. A slot whose consumers all ack early therefore stays
  allocated until its burst ends. When an accepted ack at edge t empties the
  mask of a complete slot, the slot-free register is loaded at edge t + 1 (the
  ack register loads at edge t), and a descriptor can take the slot at edge
  t + 2. When the mask is already empty as beat 63 is sampled on R at edge t,
  the slot-free register is loaded at edge t + 2, and a descriptor can take
  the slot at edge t + 3.

Latency
  With no contention, a beat sampled on the R channel at edge t reaches an
  egress port at edge t + 7 (the tile samples it there). This is the latency
  bound of the specification, exactly met.

Score feedthrough
~~~~~~~~~~~~~~~~~

``score_out[575:0]`` is ``score_in[575:0]`` delayed by exactly three
``core_clk`` cycles: the value sampled at edge t appears on ``score_out`` after
edge t + 2 and is sampled downstream at edge t + 3. The path has no enable and
no reset, so ``score_out`` is unknown for the first three cycles after power-up.

Test ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir.
     - Width
     - Meaning
   * - ``scan_enable``
     - in
     - 1
     - Shift enable of every scan chain, and the test enable of every clock
       gate. Low in functional mode.
   * - ``test_mode``
     - in
     - 1
     - Holds both reset synchronizers open, so that the reset pins drive the
       internal resets directly. Low in functional mode.
   * - ``scan_in``
     - in
     - 16
     - Chain inputs. Chains 0 to 14 are on ``core_clk``, chain 15 on ``hclk``.
   * - ``scan_out``
     - out
     - 16
     - Chain outputs.

The chains are stitched in the flow. In the RTL, ``scan_out`` is tied low and
``scan_in`` is unread.

AHB-Lite subordinate
~~~~~~~~~~~~~~~~~~~~

The subordinate has the usual AHB-Lite signals (``hsel``, ``haddr[11:0]``,
``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
``hreadyout``, ``hrdata[31:0]``, ``hresp``) on ``hclk``. A transfer is sampled
when ``hsel``, ``htrans[1]`` and ``hready`` are high. Only 32-bit accesses
(``hsize`` 2) to word addresses are supported. Any other size or alignment, at
any address in the map or not, ends with an ERROR response and changes
nothing. An address that is not in the map reads as 0 and ignores writes,
with an OKAY response and no wait state. ERROR takes the usual two
cycles (``hresp`` high with ``hreadyout`` low, then both high). A refused size
or alignment gets its first ERROR cycle with no wait state before it, unless
the transfer is held after ``hresetn`` rises.

Registers in the ``hclk`` domain (``ID``, ``GROUP_CFG``) are read with no wait
state. An access to core state (a write of ``GROUP_CFG``, or any access to the
counters, the error record and ``SLOTS_BUSY``) crosses to the core domain
through a request and acknowledge handshake with held data, and has wait states
until the core has answered. A ``GROUP_CFG`` write completes only after the
core copy of that group has changed, and the copy changes between two
allocations. An allocation therefore uses the whole old map and limit or the
whole new ones, never a mix.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 31:24 ``PORTS``, 23:16 ``SLOTS``, 15:8 ``BANKS``, 7:0 ``CREDITS``
     - 0x08_10_04_08
     - Build parameters.
   * - 0x040 + 4g
     - ``GROUP_CFG[g]``
     - RW
     - 7:0 port mask, 12:8 slot limit
     - mask 0xFF, limit ``SLOTS``
     - Map and limit of group g (0 to 7). A limit above ``SLOTS`` reads back
       as written and acts as ``SLOTS``. A limit of 0 stops the group.
   * - 0x100
     - ``DESC_ACCEPTED``
     - RO
     - 31:0
     - 0
     - Descriptors that took a slot.
   * - 0x104
     - ``DESC_DROPPED``
     - RO
     - 31:0
     - 0
     - Descriptors dropped because their group maps to no port.
   * - 0x108
     - ``PAGES_DONE``
     - RO
     - 31:0
     - 0
     - Bursts received in full (64 beats).
   * - 0x10C
     - ``ERROR_BEATS``
     - RO
     - 31:0
     - 0
     - Error beats: a response other than OKAY or EXOKAY, or a misplaced
       ``m_axi_rlast``.
   * - 0x110
     - ``ACK_ERRORS``
     - RO
     - 31:0
     - 0
     - Acks ignored on every port together. Two ignored acks in one cycle
       count 2. An ack sampled at edge t is counted at edge t + 3.
   * - 0x114
     - ``ERROR_SLOT``
     - RW
     - 31 valid, 9:8 response, ``SLOT_BITS``-1:0 slot
     - 0
     - Slot and response of the first error beat since reset or since the
       last write. A write of any value clears the record, ``ERROR_ADDR``
       included.
   * - 0x118
     - ``ERROR_ADDR``
     - RO
     - 28:0
     - 0
     - Page address bits 39:11 of the first error beat.
   * - 0x11C
     - ``SLOTS_BUSY``
     - RO
     - ``SLOTS``-1:0
     - 0
     - One bit a slot, set while the slot is allocated.

Bits that a register's row does not name read as 0. The counters, the error
record and ``SLOTS_BUSY`` live in the core domain and reset with
``core_rst_n``. Counters wrap at 2^32. A write to ``ID`` is ignored with an
OKAY response and no wait state. A write to a read-only
register in the core domain is ignored as well, but it crosses to the core like
every other access to core state, so it has wait states and ends with ERROR
when the core is in reset. A misplaced ``m_axi_rlast`` records response 0 in
``ERROR_SLOT``, unless the beat also has an error response (2 or 3), which is
then recorded.

Bank access
-----------

Beat b of slot s is held in bank ``b mod BANKS``, row
``s * ROWS_PER_SLOT + b div BANKS``. At 4 banks that is bank ``b[1:0]``, row
``{s, b[5:2]}``. A bank is single-ported. A beat is written two cycles after it
is sampled on the R channel, and the write always wins its bank. The scheduler
knows a cycle ahead which bank each write will use, and holds back only a read
of that bank in that cycle. Reads of a page that is still arriving therefore
run at full rate. The write that can meet the read of beat b is that of the
beat sampled two cycles after it, which is beat b + 2 when R has no gap. That
beat is never in beat b's bank, even across the start of the next page,
because every page starts in bank 0. With a one-cycle gap it is beat b + 1, or
beat 0 of the next page after beat 63. At 4 and 5 banks that is still another
bank. At 3 banks beat 63 and the next page's beat 0 share bank 0, so beat 63
can reach a port one cycle late when the next burst starts exactly two cycles
after it.

Each bank performs at most one read a cycle. The read goes to every port that
is waiting on that same slot and beat, so a page that eight tiles share is read
once when they keep pace.

Scheduling
~~~~~~~~~~

Each cycle, every port with a credit whose next beat has been written requests
that beat. Each bank picks one request: the beat of the oldest page (the slot
allocated first) wins, and among ports on the same page the lowest beat number
wins. Ties between ports on the same slot and beat are not ties, because they
share the read. A bank never picks a request while a write holds it.

This order lets ports that have drifted apart recover full rate. A port
ahead of another on the same page waits whenever both want one bank, so the
one behind closes the gap and the two then share reads. Ports can stay apart
where their reads fit in the banks beside the write (at 4 banks, up to three
distinct beats a cycle), and each still gets one beat a cycle. Round-robin
order would serve them equally and keep all eight apart, and with eight ports
on eight different beats each port would get at most 4 reads in 9 cycles (4
banks, one write and eight reads for each beat of progress).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more ports ack one slot in one cycle
     - Every ack is judged alone against its own port's queue. All accepted
       ones clear their bits together, and the slot frees once.
   * - An ack and a grant of the same slot for one port in one cycle
     - The beat is sent. An ack sampled at edge t ends delivery after one
       more grant. A beat of that page that the port requests in the cycle
       after edge t can still be granted if it wins its bank, and the tile
       samples it at edge t + 5. No later beat of the page is sent.
   * - An ack of the oldest slot while that slot is the port's delivery slot
       and the port's next slot is waiting
     - Delivery moves to the next slot. No beat of the acked page is sent
       after edge t + 5.
   * - A write and a read on one bank in one cycle
     - The scheduler never lets them meet. The write goes first and the read
       waits one cycle or more.
   * - A credit return and a grant on one port in one cycle
     - Both count. The credit count is unchanged.
   * - A slot freed and a descriptor taken in the same cycle
     - The descriptor can use the freed slot from the next cycle on.
   * - An AHB write to group g's map or limit while a group g descriptor is
       taken
     - The allocation uses the whole old value, or the whole new one if the
       copy changed at an earlier edge. The write completes only after the
       copy has changed.
   * - An AHB access to core state while the core is in reset
     - ERROR response, and nothing changes.
   * - A ``GROUP_CFG`` write while the core is in reset
     - ERROR response, and the ``hclk`` register does not change.
   * - Two descriptors that could take the same free slot
     - They cannot: descriptors are taken one at a time, in order.
   * - An ack for a slot that the port does not hold, sampled at the edge
       where that slot joins the port's queue
     - It is judged against the queue after the join, so it is accepted as
       the ack of the new page. One edge earlier it is ignored and counted.
       Tiles never ack a slot that they have not received a beat of.
   * - An error beat and a write clearing ``ERROR_SLOT`` in one cycle
     - The clear happens first, and the error beat is recorded.
