Design review of the KV-page broadcast gather
=============================================

The plan was reviewed against the requirements before any design work. Each
fault below was shown with a concrete case, worked by hand or with a small
calculation. No flow or simulation was run for the review. Rows 1 to 11 come
from that review, and rows 12 to 15 from a further reading of the plan. Rows 16
to 19 come from a reading of the closure plan against the first full pass's
records, after which the clock tree was rebuilt to the floorplan (see the
specification's section on clocks). Rows 20 to 26 come from one further
reviewer, who read the requirements, the specification and the flow scripts
of that tree, and worked its cases by hand. Its first finding, that the
trunk's nets might not be marked as clock nets and so escape the slew repair,
does not hold: the tree-3 run's list of clock nets over the slew aim names
them. Rows 27 to 32 come from the records of later runs. Rows 33 to 37 come
from one further reviewer, who read the requirements, the specification and
the flow scripts that move the ``hclk`` logic into the band below the west
column, and worked their cases by hand. The design carries every fix except
where a row says otherwise.

The last column names the run that must show each fix works. Bench runs are
the testbench's ``+test=NAME`` runs. The Murphi models ``slot_messages`` and
``scheduler_pipeline`` run with ``make model``, and the Python model's
scenarios with ``make model-check``. All twelve bench runs pass on the RTL
in ``signoff run --only bench``, every Murphi run passes and fails on the
planted bad rules listed in the specification, and every Python scenario
passes. The flow rows rest on the trial placement runs recorded in the run
table. A row whose run has not been made says so.

.. list-table::
   :header-rows: 1
   :widths: 3 37 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At 4 banks, slot 1 holds a complete page while slot 2's burst waits 100
       cycles for its first beat. Reads were kept off bank 0 (beat 0 of every
       page) while a burst was outstanding, and the page took about 164
       cycles (0.39 beats a cycle).
     - high
     - The beat moves from the ingress register to a write register in its
       bank's channel and is written a cycle later. The scheduler blocks a
       bank only in the cycle in which the registered ingress valid puts a
       write there.
     - drift (stored page streaming while the next burst's first beat is
       100 cycles late and R has gaps, egress rate checked),
       ``scheduler_pipeline``
   * - 2
     - At 3 banks under the old write timing, the write that met beat b's read
       was beat b + 3, in the same bank, and each beat took 8 cycles.
     - medium
     - The timing of row 1 makes the conflicting write beat b + 2, which is
       never in beat b's bank for 3 to 5 banks.
     - latency at ``BANKS`` = 4, ``scheduler_pipeline`` at 3, 4 and 5 banks
   * - 3
     - A port that popped a slot at beat 63 ignored the tile's later ack, and
       after 16 pages ``desc_ready`` stayed low. An ack for a slot deeper in a
       queue freed it for reuse, and the port then streamed the new page.
     - high
     - A slot stays in the port's queue until acked, and delivery uses a
       pointer of its own. Only an ack of the oldest unacknowledged slot is
       accepted, and it ends that slot's delivery. Other acks are ignored and
       counted.
     - acks (normal, early, out of order, repeated, unheld, and a round in
       which every slot is acked by every consumer before its last beat and
       must not be reused until that beat is written), ``slot_messages``
   * - 4
     - The kit's SRAM simulation model ORs a write into the old word. After
       slot 0 is reused, page 16's beat 0 reads back as page 0 OR page 16.
     - high for the project's own simulations
     - The specification assumes an overwriting macro, as the sign-off
       simulations do, and the project's simulations use an overwriting model
       with the kit's pins.
     - reuse (each slot reused, a page of ones followed by a page of zeros)
   * - 5
     - Group 3's map is rewritten while a group 3 descriptor is taken, and the
       slot's mask and a port's queue see different values, losing a page or
       a slot. A limit changed from 4 to 8 can read as 12 or 0.
     - high
     - The core keeps working copies, loaded through the request and
       acknowledge handshake as a qualified crossing. A write completes after
       the copy changes between two allocations. After either reset the
       copies are reloaded before ``desc_ready`` rises.
     - config, resets, the crossings check
   * - 6
     - The manager drives NONSEQ at the first edge after ``hresetn`` rises,
       while the synchronizer still holds the address-phase registers in
       reset. AHB cannot stall an address phase, so the write is lost or the
       read returns the reset value.
     - high
     - The address-phase registers have no reset and load IDLE while
       ``hresetn`` is low. Credit counters reset to the full count, and no
       credit pulse is needed in the same window.
     - resets (AHB read and write in the first cycle after each reset, egress
       traffic in the first cycle after ``core_rst_n``)
   * - 7
     - Beat 17 of slot 4 returns SLVERR, and every consumer takes the page as
       good.
     - medium
     - A slot error bit goes out on ``egress<p>_error`` with beat 63. The
       first error's slot and address are kept in a status register.
     - errors (SLVERR and DECERR on chosen beats)
   * - 8
     - Over the macros only M6 runs east-west, and with the stock M6 straps
       and the kit's blanket 0.25 adjustment about 844 tracks remain for the
       score bus (576) and the write data (256), 99% full. Moving the score
       bus into the band fills the band to 121%.
     - high
     - No M6 straps over the macros, since M5 reaches their pins. Adjustments
       are set per layer, the specification gives a track budget by region
       and layer, and the trial placement is routed globally before RTL
       freeze. A region much above 70% changes the macro arrangement.
     - trial placement global route, with its congestion map
   * - 9
     - The 44 um centre gap held about 2,580 flops and an 8,700-mux readiness
       lookup, 70 to 85% full once repair and scan are counted, while the east
       column held 260 um2 in 3,360 um2.
     - medium
     - The east column is 10 um, the gap about 66 um, and the second score
       stage sits in the west column.
     - placed density map
   * - 10
     - The SRAMs alone give about 2.2 W/mm2 over the bank pairs. Scaled from
       another grid, a 40 um checkerboard of bumps gives a drop of about 2.9%.
     - medium
     - The drop over the macro row is computed on the first placed grid before
       RTL freeze, and the M5 and M7 straps over the macros are widened until
       it fits. The 2.9% was scaled, not computed.
     - IR on the first placed grid, then the sign-off IR check
   * - 11
     - At 5 banks the core at 46% is about 312 um wide, and a row with the
       4-bank columns and gap needs about 323 um.
     - low
     - The specification gives the row for each accepted bank count, with a
       narrower west column and gap at 5 banks.
     - floorplan check at the bank count chosen after trial synthesis
   * - 12
     - Ports that drift apart never realign under round-robin. With eight
       ports on eight different beats of one page, each beat of progress
       takes eight reads and one write on four banks, so throughput stays at
       4/9 = 0.44 beats a cycle.
     - high
     - Each bank serves the oldest page first, then the lowest beat. Leading
       ports wait and lagging ports merge with them.
     - drift, the Python model's drift scenario
   * - 13
     - An AHB reset during a group-map transfer could load a torn map into the
       core, because the ``hclk`` register resets while the core samples it.
     - high
     - The data crosses from a transfer register with no reset, which loads
       only when request and acknowledge are both idle. The defaults are sent
       afterwards by the same handshake.
     - config (``hresetn`` pulse during a map write), resets
   * - 14
     - The first AHB transfer after reset could be lost, because ``hresetn``
       had no timing budget.
     - high
     - ``hresetn`` is released synchronously to ``hclk`` within the 1.0 ns
       AHB input budget and is timed to the address-phase registers. Only the
       reset synchronizer's asynchronous pins are exempt.
     - resets (first-cycle access), the timing constraints in ``func``
   * - 15
     - At 3 or 5 banks with a slot limit, a page's stream meets the next page
       at a slot change (slot 7 beat 62 and slot 0 beat 0 both in bank 0), and
       the read takes 8 cycles.
     - medium
     - Every page starts in bank 0, with ``ROWS_PER_SLOT`` = ceil(64 /
       ``BANKS``) rows (22 at 3 banks with 11 slots, 13 at 5 banks with 19
       slots).
     - ``scheduler_pipeline`` at 3 and 5 banks, the Python model's bank-count
       scenario (the bench runs at ``BANKS`` = 4)
   * - 16
     - With the SRAM clock pins on their channel's register leaves,
       ``write_data_q`` to ``wd_in`` at FF has 42.8 ps of clock-to-output
       against 50 ps of SRAM hold and 8 ps of uncertainty, -15 ps on the leaf
       and about -40 ps behind a buffer of its own, on 1,104 SRAM input pins:
       2,200 to 4,400 hold buffers in 10 um channels.
     - high
     - Each bank's SRAM pair gets its own buffer, fed through one repeater
       from the net that feeds the channel's branch buffer, and its lead over
       the channel's registers is brought into 50 to 80 ps at the fast corner
       after the balance.
     - the tree stage's lead lines in the closing run, SRAM-pin hold at FF in
       its sign-off run, and the hold buffer count in the channels
   * - 17
     - Hold repair at the global-route stage put in 3,603 buffers, then the
       incremental route stopped on GRT-0183 and a full reroute overflowed by
       6. Without the clock detours 701 endpoints still missed, so the
       detailed route would have started with hold open.
     - high
     - Most hold repair moves to the tree stage, on a global route of the
       built tree, followed by a full global route with a small round of its
       own. The ECO stage after the detailed route routes the whole block
       again from the guides after every round that changes a cell, and its
       incremental mode is off. It repairs on the extraction itself, since
       the resizer's own commands estimate every net again from placement
       (row 29), and no net keeps its wires (row 28).
     - hold before and after each repair in the closing run's tree, global
       route and ECO logs, with the ECO's cell count and router figures
   * - 18
     - The fit matches the extracted capacitance per unit of routed length
       within 0.5%, yet the placement estimate is 9.9% low, because routed
       length is about 1.11 times the Steiner length. A refit alone cannot
       meet the 5% bound.
     - medium
     - The placement estimate's values are fitted against each net's
       estimated length, so that they absorb the routed length, and the nets
       with the largest excess are examined first.
     - the rc_correlation check on the closing run's route
   * - 19
     - The ``core_clk`` port net is 20 to 22 fF (two BUFx24 inputs and about
       95 um of wire) behind the outside BUFx2, so its slew is 141.6 ps at SS
       against the 60 ps limit, which needs the net under about 9.7 fF.
     - medium
     - A root buffer stands within 6 um of each clock pin, for ``core_clk``
       and ``hclk``.
     - the own clock_slew check at every corner and mode; the floorplan check
       does not see it, because CI's database is placed before the tree
   * - 20
     - When a bank's SRAM lead at FF is under 50 ps after the balance, its
       repeater is moved one trunk level up, onto a net that then runs 85 to
       149 um to it, at 70 to 79 ps at SS, after the slew repair has run. A
       lead trimmed with delay buffers at a guessed 12 ps each (15 to 19 ps
       in the kit's FF tables) lands under 50 ps from about 123 ps up.
     - medium
     - The trim now counts 18 ps a buffer. A short lead is raised on the
       channel side, by delay buffers in front of the channel's branch
       buffer, so that the repeater stays on its short feed net. The upward
       move gave bank 3's repeater 85.0 ps at SS in pass-7.
     - the tree stage's lead lines (tree-s1: bank 3 from 42.9 to 71.0 ps at
       FF, its repeater at about 31 ps on the global-route estimate) and the
       own clock_slew check in the next full run
   * - 21
     - The stem count left out the root's distance to the stem, so with the
       ``core_clk`` pin at the west end of its range the first segment is 94
       um (about 105 ps of slew at SS).
     - medium
     - The count takes the whole distance from the root.
     - the root net's slew in the closing run's tree stage
   * - 22
     - Repeaters every 40 um from the middle stood under macros (at 34.4,
       74.4, 234.4 and 274.4 um), so one of the two L-routes of each feed ran
       7 to 15 um along M6 over a macro.
     - medium
     - A repeater stands under each region's mouth, with fillers so that none
       is over 45 um from the next.
     - the clock route report of the closing run's global route (routes over
       a macro)
   * - 23
     - One ``hclk`` flop placed outside the west column would send ``hclk``
       through the core trunk, 197 um over banks 0 and 1.
     - medium
     - The tree stage fails when a clock other than ``core_clk`` has loads in
       more than one region. The ``hclk`` logic is not fenced.
     - the tree stage of every run
   * - 24
     - The gap's branch, with over half the registers, hung two trunk levels
       below the root against eight for the columns, so about 250 ps of
       balance delay went in front of it, and paths between the gap and the
       channels shared only the stem (about 39 ps of setup at SS and 26 ps
       of hold at FF lost to the derates).
     - medium
     - The gap's branch hangs on the middle repeater with the band's.
     - the delay buffer count, the mean latency and the hold buffer count of
       the closing run
   * - 25
     - An ECO round over 400 cells took the wires off every net, clock nets
       included, and routed them again after hold had been repaired on the
       old clock route.
     - low
     - The clock nets are routed again from their guides with every other
       net, and the 12 ps hold margin covers what that route changes (hold
       +7.9 ps at FF on the stage's extraction and +4.9 ps at sign-off in
       pass-8).
     - hold on the closing run's extraction after the ECO stage and in its
       sign-off
   * - 26
     - At 3 or 5 banks the scripts stop: the floorplan and the clock regions
       name four channels and the gap after bank 1.
     - low
     - None in this design, which is frozen at 4 banks. Another bank count
       needs those scripts reworked.
     - none
   * - 27
     - ``extract_parasitics`` takes the detailed router's patches off the
       wires. A stage that extracts and then writes the database hands on a
       route that breaks corner spacing and via enclosure everywhere, while
       the router counted it clean (drt-6's sign-off run: about 12,200
       routing markers and 28,974 deck markers; eco-4: 45,687).
     - high
     - The net-name and ECO stages write the database before they extract.
     - routing and drc in the closing run's sign-off
   * - 28
     - The detailed router assigns tracks on every guide it reads, also for
       nets that keep their wires, and lays them over those wires: an ECO
       round of 161 cells on drt-6 ran to 1.66 million violations and 43 GB.
     - high
     - No net keeps its wires in the ECO stage's route, and every net but
       the supplies keeps only its guide. Rounds that kept the other signal
       nets' wires took as long, since the router's first three passes visit
       the whole block, and both stopped on a pin without an access point
       (DRT-1231 on drt-6).
     - the ECO stage's router lines in the closing run
   * - 29
     - ``repair_design`` and ``repair_timing`` estimate every net again from
       placement before they start, so an ECO that calls them repairs on
       estimates, not on the extraction it read (8 slew misses seen against
       56 extracted on drt-6).
     - high
     - The ECO stage repairs slew and hold with its own procedures on the
       extracted view, changing only the nets over a limit.
     - electrical and slack in the sign-off of a route through the ECO stage
   * - 30
     - The pin placer put all 256 ``m_axi_rdata`` bits into 17 um at the
       west end of the centre gap. Each bit's input stem needs 20 to 30 ps
       of hold delay at FF, so 761 of the 1,236 cells in a 10 x 15 um
       window there were hold buffers, and pass-4's detailed route did not
       converge in that window.
     - high
     - The pin script spreads the R data bits over the whole centre gap,
       0.298 um apart, on M5 and M7 in turn.
     - the closing run's detailed route and its hold buffer count at the
       R channel's pins
   * - 31
     - KLayout's DEF reader joins a route's end segment that is shorter
       than half the wire width into the segment before it, and loses the
       extension at the joint. so6's GDS lacked 15 M2 pieces of its
       database, and the lvs and drc checks failed on them.
     - high
     - The final stage writes each such end segment as a path of its own in
       ``6_final.def`` before the GDS is streamed.
     - gds/wires in the closing run's sign-off
   * - 32
     - ``score_place.tcl`` moves the 1,152 registers of score stages 1 and
       2 and their stems' 2,359 buffers and inverters into the west column
       after global placement, so detailed placement packs the AHB logic
       there round them. The 12 x 12 um square at the column's top holds
       cells over 91% of its area after placement and 99% after the tree,
       and pass-5's detailed route stalled there (423 of 451 markers after
       its fifth pass, 42 of 47 after its fifteenth).
     - high
     - Fixed in the flow. After global placement ``ahb_place.tcl`` shifts the
       AHB block's ``hclk`` logic (918 cells, 132 um2) as one piece into the
       empty band below the column, before the score stages are placed. On
       pass-5's floorplan the square then holds 46% after placement
       (place-w2). A hard blockage over the column during global placement
       (place-b1) sent that logic into bank 0's channel and the centre gap
       instead, and is not used.
     - the square's density after placement (place-w2) and the closing run's
       markers there
   * - 33
     - With the ``hclk`` loads in the band, its root buffer beside the pin at
       the column's top would drive them over about 92 um of unrepeated
       wire, near 100 ps at SS against the 60 ps clock-path limit, and the
       tree stage's slew repair splits loads, not wire.
     - medium
     - A clock whose loads lie in one region gets a feed buffer among them
       and a repeater at least every 60 um from the root, straight down the
       column.
     - the tree stage's log of the feed, and clock_slew in the closing run's
       sign-off
   * - 34
     - The fan-in of the ``hclk`` synchronizer that reports the core reset
       reaches the core reset's buffers, which also serve ``core_clk``
       registers at the column's top. Moved 85 um down, they would add about
       170 um to those 1 GHz reset paths.
     - low
     - A cell that also drives logic outside the ``hclk`` set is not moved
       (20 cells on pass-5's placement).
     - the count that ``ahb_place.tcl`` prints
   * - 35
     - The tree stage's one-region test for ``hclk`` passes loads anywhere
       in the band, under bank 0 too, where the root's net could cross the
       macro on M6. It runs at the tree stage, which CI does not reach.
     - low
     - ``ahb_place.tcl``, which CI runs, stops the flow unless every
       ``hclk`` register and clock gate lies in the band west of the macro
       row, and the tree stage stops on a load east of the column.
     - seen to stop on a register moved into the centre gap
   * - 36
     - The shift is set by the moved logic's top alone, so a tall piece could
       land below the core, and a cell tested by its lower edge at the
       macro row's bottom could stay in the column.
     - low
     - Cells are tested by their centres, and the flow stops if the moved
       logic reaches below the core.
     - the span that ``ahb_place.tcl`` prints
   * - 37
     - The specification still placed the ``hclk`` flops in the west column
       and counted about 80 wires for the column's link to the centre. With
       the core side of the register block in the column, the link carries
       the working copies and status, about 160 wires, and M6 over the row
       is 81% used, not 75%.
     - low
     - The specification's clock and track budget sections are corrected.
     - -
   * - 38
     - The ECO stage checked slew only on the extraction it read and on
       placement estimates after its repair. Its incremental global route
       sent changed write data nets below the macros round the new hold
       buffers (guides from 91 and 94 um to 325 and 300 um on pass-9), and
       their register pins reached 0.47 ns at SS after its detailed route,
       which sign-off failed.
     - high
     - Before the detailed route, the ECO stage measures every load pin of a
       changed net on the global-route estimate at the slow corner, repairs
       those over 272 ps and routes the changed nets globally again.
     - electrical in the sign-off of a route through the ECO stage; the
       stage's ``5_2_route_eco_grt_slew`` reports
