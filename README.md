# KV-page broadcast gather

`kv_page_gather` fetches pages of FP8 keys or values from one HBM3E pseudo-channel over AXI4, lands them at one 256-bit beat per cycle in four single-ported staging banks (eight 256x128 SRAMs), and streams each page to every query tile that needs it over eight credit-based egress ports. A tile can read a page while it is still arriving, because every beat has its own ready bit, and one bank read serves every port waiting on that beat. The block runs at 1.0 GHz at the slow corner (0.63 V, 100 C) on ASAP7, with AHB-Lite registers on a 400 MHz fabric clock. It also carries the softmax block's 576-bit score bus across from west to east through three flop stages.

![Placed cells by unit](runs/units.png)

The picture is the final layout of run pass-15, drawn by `make picture` (`flow/reports/unit_picture.py`): the eight SRAMs along the north edge, the score pipe in the west and east columns, fetch, tracker and scheduler in and below the centre gap, the AHB block's registers below the west column, and the bank read registers and egress ports along the south. Cells named by synthesis carry no unit, so each takes the unit of most of its neighbours; clock tree and repair buffers are grey. The routed metal of the same run is in `runs/layout.png`.

## Status

Release 1.0 is commit 6d6a4c1, built by run pass-8 from a clean clone with an empty build folder (`runs/release-1.0.rst`, `runs/pass-8.rst`). The sign-off command gave **SIGNOFF PASS** in its `--record` and `--release` runs, and four of the project's own checks failed (stage margin after the tree, RC correlation, clock-path slew, RC fit), as did the Liberty models' check at SS, by 2.26 ps against a 2 ps tolerance.

The design has changed since the release: `hreadyout` and `hresp` are forced high and low while `hresetn` is low, and each synchronizer's stages are stitched consecutively in stage order. Its run is pass-15 (`runs/pass-15.rst`): `make signoff` from a clean clone of 406d65a with an empty build folder built the netlist, placement, tree, global route and detailed route (pass-14, `runs/pass-14.rst`), and the ECO stage and sign-off were then run again from that detailed route's saved database with the ECO settings of cf1a905 (`make route-eco`, a full route after 2,491 hold buffers, 0 violations). Sign-off of that route gave **SIGNOFF FAIL** on one pin: `_076965_/A` at 0.3229 ns of slew at SS, over 0.32 ns, on a net that the ECO stage's route moved but its round had not changed; every other check passed, with setup +35.1 ps at SS and hold +6.1 ps at FF. The flow now repairs such pins after the ECO stage (`flow/route_slew.tcl`, commit 4340f7f): in pass-15 it put one repeater on that net, made its flop SDFHx2 and routed the block again from its guides (0 violations after 9 passes). Sign-off of that route, `signoff run --record` from `make signoff` at 4340f7f, gives **SIGNOFF PASS**: 27 checks pass, with setup +33.2 ps at SS, hold +7.7 ps at FF, the worst data slew 0.314 ns at SS against 0.32 ns, and 112.5 mW. Its figures are in `runs/signoff.csv` and its worst paths in `runs/worst-paths.txt`.

The RTL has changed again since pass-15, so pass-15's sign-off is of the earlier RTL and **the present RTL is not signed off**. `desc_ready`, `m_axi_arvalid`, `m_axi_rready` and every egress valid now pass one gate with `core_rst_n`, so that they are low at the first `core_clk` edge of a core reset (77e552a, with the bench's core reset trials in 99d5b9a and the SDC bound of 7f9f205). The placement stage holds `scan_enable` at 0 for global placement's net weights, fixes the working copies of the group maps and limits in the centre gap and puts those gates at their pins (ac25e57). Their run is pass-16 (`runs/pass-16.rst`). Its first sign-off, of the ECO stage's route at 7f9f205, gave **SIGNOFF FAIL** on two checks: three `scan_out` ports met logic without a port buffer, a fault of the placement change that 8e52850 mends, and one clock pin (port 2's valid register) had 64.2 ps of slew at TT against 60 ps, which no step after the global route repairs. The other 25 checks passed, with setup +48.0 ps at SS and hold +9.4 ps at FF. The ECO stage now also splits each tree net with a pin over 54 ps at SS on the route's extraction between its driver and a clone, ahead of its hold repair (0509a1b). Run again from pass-16's saved detailed route (pass-16e), it cloned two clock drivers, added five port buffers, and left the worst tree pin at 48.7 ps at SS on its own measure, but the slew step's full route of the block then left nine unchanged pins over 320 ps (worst 327.9 ps), so pass-16e stopped before its final stage and has no sign-off. Both steps repair only pins already over the limit, and each full route moves some unchanged nets by up to about 10 ps; a repair to an aim below the limit is the candidate and has not been written. Its stage margins are in the table below. The tree stage's miss is mostly on-chip variation: on the allocation path the two registers lie 11.1 ps apart, and the 5% derate on the 480 to 500 ps of tree that the paths do not share adds 49.0 ps (`runs/pass-16.rst`).

No metal-only or RTL patch was made for either mend: each went through a new run, so no patch script stands in the tree. The runs table in `runs/README.rst` has every run. The outline is fixed: a 293.76 x 146.88 um die (43,147 um2) at 46.3% starting utilization (`flow/outline.mk`).

The table gives pass-16's stage margins (the stage_margins timing run by hand on its databases) and, for everything after the global route, pass-15's figures on the earlier RTL, from its final sign-off (after the slew step) and from the own checks that `make signoff` ran beside it. Six own checks pass (four-state simulation, SLVT share, utilization, release loop, the scan shift of all 16 chains, and the clock-path slew, which failed in pass-8); three fail, each with its row in `signoff/pending`: the stage margins, RC correlation and the RC fit. The Liberty models' check (`make check-views`) was not run on pass-15.

| Target (specification) | Measured | From |
|---|---|---|
| Setup WNS after placement at least +120 ps | pass-16: +121.0 ps (func) at `egress0_valid` | stage_margins timing |
| Setup WNS after CTS at least +80 ps | pass-16: +53.4 ps (func) at `u_fetch.ring_tail_q[0]`: missed | stage_margins timing |
| Setup WNS after global route at least +40 ps | pass-16: +58.4 ps (func) | stage_margins timing |
| Global route overflow | pass-16: 0 | flow |
| Detailed route | pass-16: 0 violations after 8 passes. pass-15: the ECO stage's route 0 after 6 passes; the slew step's route 0 after 9 passes, 1.055 m of wire | flow |
| Setup at sign-off, both modes, SS, TT, FF | +33.2 ps func at SS (`u_tracker.slot_busy[0]` to a scheduler port's tail register) | signoff slack |
| Hold at sign-off, both modes, SS, TT, FF | +10.2 ps at SS, +14.2 ps at TT, +7.7 ps at FF | signoff slack |
| Clock slew 60 ps, port skew 50 ps | 53.6 ps at TT; 40.8 ps at SS | signoff clocks |
| Slew limit 0.32 ns, capacitance, fanout | 0 pins over (worst 0.314 ns at SS); capacitance 16.3 fF of 23.04 fF at worst; neither Liberty nor the SDC limits fanout | signoff electrical |
| Routing, DRC, LVS | 0 opens, 0 shorts, 0 deck violations (the kit has no LVS deck or antenna rules; see `runs/signoff.rst`) | signoff routing, drc, lvs |
| Ingress rate one beat a cycle (1.0), sustained workload | 1 | signoff bench |
| Egress rate one beat a cycle (1.0), sustained workload | 1 | signoff bench |
| Egress rate once ports that drifted apart keep pace again | 0.9991 in the drift run: missed | signoff bench |
| Latency at most 7 cycles | 7 | signoff bench |
| Starting utilization 46%, 2:1 outline | 46.45%, 293.76 x 146.88 um | utilization check |
| SLVT at most 28% of cells | 1.91% (1,707 of 89,250 cells) | slvt_share check |
| Static IR at most 2.5% per rail | 1.82% VDD, 1.95% VSS from the bump feed points | signoff ir |
| Power | 112.5 mW at TT on the workload; the SRAMs' part rests on their stated figure (estimate) | signoff power |
| Release loop, ack register to slot-free register in one cycle | one cycle, +234.7 ps slack | release_loop check |
| RC correlation within 30 ps, wire capacitance within 5% | wire capacitance +0.43%; 60 of 500 endpoints beyond 30 ps (worst 52.9 ps): missed | rc_correlation check |
| Clock-path slew 60 ps at every tree pin (own measure) | 0 of 15,109 pins over in both modes, worst 58.3 ps at SS (bank 1's read clock gate) | clock_slew check |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS from `signoff run signoff/kv_page_gather.toml` signs the block off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and, outside CI, `rumur` for the protocol models.

## Test command

```
.ci/run
```

It runs `make ci`: `signoff run --only lock,design,bench,coverage,mutants` side by side with the flow through global placement, then, on that placement legalized where it stands, the flow's checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies), `signoff run --early` and the floorplan and scan check, within 8 threads in all. A clean clone of commit 2675896 (the port buffers of the scan stitch and the ECO stage), with an empty HOME, passed in 648 s on an otherwise idle machine; c42ca66 passed in 610 s beside pass-16's final stage and sign-off. A clean clone of commit ed5576a, with an empty HOME, passed in 666 s beside pass-16's tree stage (the same two mutant survivors); its predecessor ac25e57 failed signoff's sdc check on `core_rst_n` in `signoff run --early`, which ed5576a mended. A clean clone of commit 7198307, with an empty HOME, passed in 732 s beside pass-15's final stage and sign-off (the same two mutant survivors as before). A clean clone of commit 4cb5582 passed in 874 s beside pass-14's placement and tree stages. A clean clone of commit 1aed2c9, with an empty HOME, passed in 1,665 s beside pass-13's synthesis and placement and the trial grt-fast; aaa4d35 passed in 1,601 s beside pass-13's tree stage (the commits between them change the global-route stage's script and run records, which CI does not read); 618d8ea passed in 1,329 s with nothing else heavy on the machine; the later commits change the ECO stage's hold repair and records, which CI does not run. A clean clone of commit f1e3965, with an empty HOME, passed in 896 s beside the tree stage of run pass-10, which a shutdown of the machine later stopped; b26fa94 passed in 1,138 s beside pass-11's synthesis and placement; the one-hot slot copy passed in 1,636 s beside pass-11's global-route stage, from a clone that differs from 2296830 only in the global-route stage's script and two run records, which CI does not read; cecae46 passed in 860 s on an otherwise idle machine, and earlier clean clones took 545 to 760 s (d6b7bb5: 560 s beside pass-8's ECO stage).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench, written from the interface specification |
| `sim/` | simulation models of the SRAM (overwriting) and the clock gate cell |
| `model/` | cycle-level Python reference model (`make model-check`) |
| `murphi/` | protocol models of the slot life cycle and the scheduler pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the project's hooks: technology set-up, floorplan, pins, grid, scan, placement, clock tree by region, routing, the ECO stage after the detailed route, the fitted layer RC, the hand-off views and the report generators |
| `scripts/` | CI checks and the project's own sign-off checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Building

```
make synth floorplan place    # the flow through placement, under build/flow
make cts route final          # clock tree, global and detailed routing, fill, GDS
make views                    # GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, under build/views
make check-views              # the Liberty models against the block's own timing
make signoff                  # everything from a clean checkout, then signoff and the own checks
make ci                       # what CI runs
make model-check              # the Python reference model's scenarios
make model                    # the Murphi models (about 17 minutes)
make own-checks               # the project's own checks on the final database
make rc-fit                   # refit flow/rc_fit.tcl, the flow's layer and wire RC, to the final route's sign-off extraction
make picture                  # the final layout's cells coloured by unit
```

## Known weaknesses

- Two mutants survive the bench, although the bars are met (29 of 30 and 19 of 20 caught). One drops the reset of the ingress valid register, whose single wrong cycle falls inside a reset that always spans at least two edges. The other inverts group 3's copy-load qualifier, which moves that copy's update one edge later but still inside the window in which the interface allows either the old or the new map. No port shows either difference, so neither has a test.
- In the drift run, port p withholds its credits for 64p cycles and then returns them at full rate. Over the rest of that run the mean egress rate is 0.9991 beats a cycle (signoff bench of commit 16118cf), short of one beat a cycle, while its ingress rate and the stored page's rate are 1.0000. The scheduling order makes a port that is ahead wait at a shared bank until the one behind closes the gap (*Interface of the KV-page broadcast gather*, section Scheduling), which costs such cycles while the ports draw together; per-port rates were not taken, so that cause is inferred. The bench holds that run's egress rate to 0.99 and every other rate to 1.
- The specification's figures that rest on the SRAM views (the 218 ps read, the 50 ps hold, 4 mW a macro) are estimates, because the macros have typical-only timing and no characterized power.
- Two clock gates take their enables from the R channel inputs (`u_fetch.u_ingress_gate` and `u_fetch.u_error_gate`), unlike the specification's rule that a gate's enable comes from a register or one gate after one. Timing meets, but the error gate's enable was the worst path after the tree in cts-8 (+63.2 ps), so registering the response ahead of it is the first RTL change that a report would justify.
- The tree by region puts `core_clk`'s root beside its pin at the middle of the north edge and a trunk along the top of the band, so its mean arrival at SS is 541.8 ps in pass-8 against 486.8 ps for the old tree in pass-2n. The 5% derates on that latency cost paths between regions setup at SS and inputs hold at FF, and the west column's `score_in` stems held about 3,200 hold buffers in pass-5.
- With the RC fit now absorbing routed length, the placement estimate is more pessimistic than before the fit. pass-5's placement meets the +120 ps margin (+125.7 ps, the scheduler's pointer checks) only since the R pins were spread, which moved the fetch ring pointer (+51.1 ps in pass-4) off the gap's west corner. Every input stem needs 20 to 40 ps of hold delay at FF against the mean clock arrival, so the west column holds about 3,200 hold buffers on the `score_in` stems, and their delay at SS limits the tree stage. In pass-11 the tree and global-route stages put in 8,231 hold buffers, mostly on input stems: at FF an input counts from the budgets' reference pin on the early side and its register captures on the late side, with no reconvergence credit for the 176 ps of trunk that both clock paths share, so a west-column score input needs about 60 ps of stem (`runs/pass-11.rst`).
- The stage margin after the tree (+80 ps) is missed in pass-16 (+53.4 ps, 2.3 ps under the release's +55.7 ps) on the allocation path into `u_fetch.ring_tail_q[0]`, whose launch register is clocked 84 ps after its capture register and carries three hold buffers; why the two lie that far apart after the balance was not read. The tree builder's latest registers are bank 0's read sideband in the band's centre, 158.9 ps above its mean, on the same gated subtree as bank 0's data registers 40 to 120 um west, and the balance raises every branch to them (mean 659.7 ps at SS). Cloning that gate for its distant registers is the candidate; it was not tried. Placement (+121.0 ps) and global route (+58.4 ps) meet their margins in pass-16. pass-14's placement had lost 44 ps because global placement weighted the scan enable pins (-761 ps in the flow view) and the map copies drew the allocation logic into bank 0's channel; both are mended in the flow. The placed register paths still move by about 30 ps between placements that differ only a little (`runs/pass-16.rst`, trials t1 to t2d).
- The four core handshake outputs are held low through a gate from `core_rst_n`, which has no budget: the SDC bounds those paths by one `core_clk` period less each output's budget, so at the receiver they are low from an edge that comes at least 1.0 ns after `core_rst_n` falls at the pin. The bench's trials, with `core_rst_n` falling 0.5 to 0.95 ns before the edge, check the RTL's behaviour and not that timing.
- The ECO stage repairs hold to 12 ps on the detailed route's extraction and then routes every net again from its guide, the clock nets included, which takes about as long as the first detailed route (1 h 18 min on 14 threads in pass-15, for 2,491 hold buffers). The faults that stopped it earlier are fixed and recorded in `runs/eco.rst`, `runs/pass-7.rst` and `runs/pass-9.rst`. It checks slew only on the nets that its round changes, so its route of the whole block can push an unchanged net over the limit, as it did in pass-15 (one pin at 0.3229 ns); `flow/route_slew.tcl` now repairs such pins after it, and then routes the block again too. Neither step can route only the changed nets: in pass-14 the ECO stage's incremental mode (`ECO_INCREMENTAL_NETS`) stopped three times on pins without an access point (DRT-1231), and in pass-15 the slew step's incremental route of six nets met about 1,400 router violations far from them in its first pass, whether the other nets' guides were set aside or kept. Why the router finds violations on a route that it left clean, and that the deck passes, was not found; both modes are off (`flow/config.mk`).
- A full run is long. On the machine of pass-14 and pass-15 the stages up to the ECO stage took 3 h 17 min, the ECO stage 1 h 32 min, the slew step's route of the whole block about as long when it has a pin to repair, and the final stage with sign-off and the own checks about one hour, about 7.5 hours in all. A hold margin at the global-route stage that covers the detailed route's drop would cost about 9,500 buffers (trial grt-m20).
- drt-6's GDS lacked 15 M2 pieces of its database, because KLayout's DEF reader joins a route's 3 nm end segment into the segment before it and loses the extension at the joint. The final stage therefore writes those segments as paths of their own in the DEF (`flow/final_def_stubs.tcl`), which restored all 15 in a GDS streamed from so6's DEF. On pass-7's route it found no such segment.
- In pass-9 three pins of the clock tree exceed the 60 ps clock-path slew limit at SS (worst 104.0 ps at the end of a long-wire repeater's 100 um net along the macro row, and bank 1's read-clock net), on the two nets that the global-route stage's new driver clones mend on the estimate (trial clone-p9, not routed in detail). Seven pins exceed it at SS in pass-8 (the own clock_slew check, worst 85.0 ps at bank 3's SRAM clock repeater), although every register clock pin is under it (50.6 ps). Every driver concerned is already a BUFx24. The SRAM repeater's pin came from the lead trim, which the flow now does on the channel side. Two band nets detour to 1.5 and 1.9 times their estimated length, and a west-column net drives 14 leaf buffers; a buffer level on them would move whole groups of registers, port 4's clock gate among them, about 25 ps. The ECO stage cannot see these pins, because the timer's slew report leaves out the `-clock_path` limit (`runs/clock-slew.rst`).
- The Liberty model's rising clock-to-output of `egress3_data[17]` at SS is 2.26 ps faster than the block's own timing on the extracted route, over the 2 ps tolerance of `make check-views`. The gap follows the port net's wire resistance times the outside load (582 ohm and 10 fF there, 281 ohm and 4 fF with 0.5 ps on `score_out[100]`), as if the model placed the outside load at the driver; that reading rests on these two ports only.
