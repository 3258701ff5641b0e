# KV-page broadcast gather

`kv_page_gather` fetches pages of FP8 keys or values from one HBM3E pseudo-channel over AXI4, lands them at one 256-bit beat per cycle in four single-ported staging banks (eight 256x128 SRAMs), and streams each page to every query tile that needs it over eight credit-based egress ports. A tile can read a page while it is still arriving, because every beat has its own ready bit, and one bank read serves every port waiting on that beat. The block runs at 1.0 GHz at the slow corner (0.63 V, 100 C) on ASAP7, with AHB-Lite registers on a 400 MHz fabric clock. It also carries the softmax block's 576-bit score bus across from west to east through three flop stages.

![Placed cells by unit](runs/units.png)

The picture is the final layout of run pass-8, drawn by `make picture` (`flow/reports/unit_picture.py`): the eight SRAMs along the north edge, the score pipe in the west and east columns, fetch, tracker and scheduler in and below the centre gap, the AHB block's registers below the west column, and the bank read registers and egress ports along the south. Cells named by synthesis carry no unit, so each takes the unit of most of its neighbours; clock tree and repair buffers are grey. The routed metal of the same run is in `runs/layout.png`.

## Status

Release 1.0 is commit 6d6a4c1. Run pass-8 built it from a clean clone of that commit with an empty build folder: `make signoff` end to end, then `signoff run --release` and `make views` in the same build (`runs/release-1.0.rst`, `runs/pass-8.rst`). The sign-off command gives **SIGNOFF PASS** in both its `--record` and its `--release` run. The block is nevertheless not signed off, because four of the project's own checks fail: the stage margin after the tree (+55.7 ps against +80), RC correlation (174 of the 500 worst endpoints beyond 30 ps, wire capacitance within 1.63%), the clock-path slew at seven tree buffer and gate pins (worst 85.0 ps against 60 ps), and the RC fit, which was made on an earlier route. The Liberty models' check also fails at SS on one figure, by 2.26 ps against a 2 ps tolerance. Each stands in `signoff/pending` with its figure and cause. The own checks pass the four-state simulation, the SLVT share, utilization, the release loop and the scan shift of all 16 chains. pass-8 repeats pass-7's databases, so the figures below are those of both runs.

Since the release, run pass-9 built commit 34ed18c with `make signoff` from a clean clone and an empty build folder (`runs/pass-9.rst`). The sign-off command fails it: **SIGNOFF FAIL** on data slew, 9 pins over 0.32 ns at SS (worst 0.469 ns), on write data nets that the ECO stage's route of the whole block, with 4,175 hold buffers, took about 2.5 times as long as the detailed route had. Release 1.0 (pass-8) therefore stays the last run that sign-off passes, and the table below keeps its figures. The ECO stage now checks the slew of the nets it changes on its own global route, and the global-route stage clones clock drivers whose nets are over the slew aim. Run pass-11 (`runs/pass-11.rst`) stopped in its global-route stage on an incremental route's overflow, which the stage now answers with a full route (commit d9de1b6); continued from its tree database, it passed the global-route stage and was stopped in its detailed route.

A full run had grown to about 8.5 hours on this machine. Run pass-13 (`runs/pass-13.rst`), `make signoff` from a clean clone of 3850e36, advanced in its tree stage to cfb39dc before the global-route stage read the changed script, has the detailed routes on 14 threads, no measure-only route in the tree stage, the global-route stage's hold repair on placement estimates for the nets it changes (1 h 4 min for the stage against pass-11's 1 h 51 min) and the own checks side by side. It also has the one-hot slot copy in the scheduler (commit 2296830). Its placement stage gives +119.6 ps (0.4 ps short of +120), its tree stage +68.6 ps (short of +80, on the allocation path from the tracker's busy register to the scheduler ports' tails) and its global-route stage +64.6 ps with hold +4.7 ps at FF and overflow 0; its detailed route on 14 threads reached 0 violations after 8 passes in 3 h 9 min (first pass 34 minutes against pass-11's 1 h 20 min on 8 threads), with func setup +63.6 ps and hold -8.0 ps at FF on the extraction. Its ECO stage, which repairs hold to 12 ps (about 2,600 endpoints on that route, against about 110 under 5 ps) and then routes the whole block again, stopped in its hold round on an output port endpoint (`score_out[466]`, looked up as a cell pin; the round now buffers ports), so pass-13 has no sign-off figure. Run pass-14 (`runs/pass-14.rst`), `make signoff` from a clean clone of 406d65a, is the first with `hreadyout` and `hresp` forced by `hresetn` and the synchronizers stitched in stage order. It reached the ECO stage in 3 h 17 min (tree -0.4 ps, since its tree came out 130 ps later than pass-13's; global route +27.7 ps with overflow 0 and hold +5.0 ps at FF; detailed route 0 violations after 8 passes in 1 h 26 min, func setup +34.2 ps and hold -7.1 ps at FF on its extraction). Its ECO round of 814 hold buffers ran in the incremental mode and stopped on pins without an access point (DRT-1231) in all three of its tries, so pass-14 has no sign-off figure either, and the ECO stage routes the whole block again (config.mk, cf1a905). The outline is fixed: a 293.76 x 146.88 um die (43,147 um2) at 46.3% starting utilization (`flow/outline.mk`). The runs table in `runs/README.rst` has every run.

| Target (specification) | Measured in pass-8 | From |
|---|---|---|
| Setup WNS after placement at least +120 ps | +127.3 ps (func) | stage_margins check |
| Setup WNS after CTS at least +80 ps | +55.7 ps (func): missed | stage_margins check |
| Setup WNS after global route at least +40 ps | +51.5 ps (func) | stage_margins check |
| Global route overflow | 0 | flow |
| Detailed route | 0 violations after 8 passes; the ECO stage's route 0 after 8 passes, 1.051 m of wire | flow |
| Setup at sign-off, both modes, SS, TT, FF | +54.8 ps func at SS | signoff slack |
| Hold at sign-off, both modes, SS, TT, FF | +11.2 ps at SS, +7.5 ps at TT, +4.9 ps at FF | signoff slack |
| Clock slew 60 ps, port skew 50 ps | 50.6 ps at TT; 42.8 ps at SS | signoff clocks |
| Slew limit 0.32 ns, capacitance, fanout | 0 pins over (worst 0.313 ns at SS) | signoff electrical |
| Routing, DRC, LVS | 0 opens, 0 shorts, 0 deck violations (the kit has no LVS deck or antenna rules; see `runs/signoff.rst`) | signoff routing, drc, lvs |
| Ingress rate one beat a cycle (1.0), sustained workload | 1 in pass-8; 1.0000 in the signoff bench of commit 16118cf | signoff bench |
| Egress rate one beat a cycle (1.0), sustained workload | 1 in pass-8; 1.0000 in the signoff bench of commit 16118cf | signoff bench |
| Egress rate once ports that drifted apart keep pace again | not recorded for pass-8; 0.9991 in the drift run of the signoff bench of commit 16118cf: missed | bench |
| Latency at most 7 cycles | 7 | signoff bench |
| Starting utilization 46%, 2:1 outline | 46.32%, 293.76 x 146.88 um | utilization check |
| SLVT at most 28% of cells | 1.50% | slvt_share check |
| Static IR at most 2.5% per rail | 1.72% VDD, 2.28% VSS from the bump feed points | signoff ir |
| Power | 110.6 mW at TT on the workload, 55.5 mW of it the SRAMs' stated figure (estimate) | signoff power |
| Release loop, ack register to slot-free register in one cycle | one cycle, +223.1 ps slack | release_loop check |
| RC correlation within 30 ps, wire capacitance within 5% | wire capacitance -1.63%; 174 of 500 endpoints beyond 30 ps (worst 80.1 ps): missed | rc_correlation check |
| Clock-path slew 60 ps at every tree pin (own measure) | 7 of 14,863 pins over at SS, worst 85.0 ps at an SRAM clock repeater: missed | clock_slew check |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS from `signoff run signoff/kv_page_gather.toml` signs the block off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and, outside CI, `rumur` for the protocol models.

## Test command

```
.ci/run
```

It runs `make ci`: `signoff run --only lock,design,bench,coverage,mutants` side by side with the flow through global placement, then, on that placement legalized where it stands, the flow's checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies), `signoff run --early` and the floorplan and scan check, within 8 threads in all. A clean clone of commit 4cb5582, with an empty HOME, passed in 874 s beside pass-14's placement and tree stages (the same two mutant survivors as before). A clean clone of commit 1aed2c9, with an empty HOME, passed in 1,665 s beside pass-13's synthesis and placement and the trial grt-fast; aaa4d35 passed in 1,601 s beside pass-13's tree stage (the commits between them change the global-route stage's script and run records, which CI does not read); 618d8ea passed in 1,329 s with nothing else heavy on the machine; the later commits change the ECO stage's hold repair and records, which CI does not run. A clean clone of commit f1e3965, with an empty HOME, passed in 896 s beside the tree stage of run pass-10, which a shutdown of the machine later stopped; b26fa94 passed in 1,138 s beside pass-11's synthesis and placement; the one-hot slot copy passed in 1,636 s beside pass-11's global-route stage, from a clone that differs from 2296830 only in the global-route stage's script and two run records, which CI does not read; cecae46 passed in 860 s on an otherwise idle machine, and earlier clean clones took 545 to 760 s (d6b7bb5: 560 s beside pass-8's ECO stage).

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
- The tree stage misses its +80 ps margin in pass-6, pass-7 and pass-8 on one path (+55.7 ps): the core reset synchronizer sits at the top of the west column, and the reset reaches egress port 7's clock gate enable about 270 um away, where the gate's clock arrives 222 ps before the synchronizer's. A trial that fixed the synchronizer at the foot of the centre gap during global placement (tree-r1) raised that path to +72.5 ps and left the tracker's clock gate enables at +65.2 ps, so the gate enables, whose clocks arrive above their registers' leaves, are the common limit; enables computed a cycle earlier in the RTL, or a registered copy of the reset for each region, are the candidates. The `hclk` logic moved into the band below the west column, and the core side of the register block stays at the column's top, whose square below the old corner still holds 61% after placement.
- The ECO stage routes every net again from its guide, the clock nets included, so it costs about as long as the first detailed route (1 h 52 min at 8 threads in pass-7). Three faults stopped it on drt-6 and one on pass-6, and all four are fixed (`runs/eco.rst`, `runs/pass-7.rst`): the net-name and ECO stages extracted before writing, which took the router's patches off every wire; the detailed router laid tracks on every net's guide over the wires already there (1.66 million violations); the resizer's commands estimated every net again from placement, so the repair missed 48 of the extraction's 56 slew pins; and pass-6's round kept the clock wires without guides, and its route stalled at 1,177 violations. Each of the router's first three passes visits the whole block whatever the round's size, and both incremental rounds on drt-6 that reached the third pass stopped on the same scan enable pin without an access point (DRT-1231), not yet explained. The round repairs hold to 12 ps, since the new route took 4.1 ps of it at FF in pass-7, and that margin costs 2,503 hold buffers where 5 ps took 183. In pass-9 the detailed route left hold at -15.7 ps at FF, the round took 4,175 hold buffers, and its route of the whole block took write data nets below the macros about 2.5 times as long as before, to 0.469 ns of slew at SS, which sign-off fails: the round checked slew again only on placement estimates (`runs/pass-9.rst`). The round now checks the slew of every load pin of the nets it changed on its own global route and repairs them before its detailed route (probe eco-p9 on pass-9's build, `runs/eco.rst`: 14 pins over 272 ps, 0 after 12 cells); pass-11 is the first full run with that check, and the hold buffer count, which sets the route's length, is unchanged. The stage has an incremental mode that routes only a round's changed nets (`ECO_INCREMENTAL_NETS` in `flow/config.mk`), with a fall-back to the whole block when it leaves violations. It is off: in pass-14 a round of 1,676 nets stopped three times on DRT-1231, each time on a new pin beside the round's cells.
- A full run takes about 8 hours on this machine, longer than the machine is kept running at a stretch, so no clean run since pass-9 has reached sign-off. pass-13 (`runs/pass-13.rst`) took 38 minutes to placement, 75 for the tree stage, 64 for the global-route stage and 3 h 9 min for its detailed route on 14 threads; the ECO stage then routes the whole block again, which takes about as long. A hold margin at the global-route stage that covers the detailed route's drop would cost about 9,500 buffers (trial grt-m20); the ECO stage's incremental mode failed in pass-14. On the machine of pass-14 the stages up to the ECO stage took 3 h 17 min, so a whole run with the full ECO route is estimated at 6 to 6.5 hours there, taking the ECO route as about 1.5 to 2 hours and the final stage, sign-off and own checks as about one hour.
- drt-6's GDS lacked 15 M2 pieces of its database, because KLayout's DEF reader joins a route's 3 nm end segment into the segment before it and loses the extension at the joint. The final stage therefore writes those segments as paths of their own in the DEF (`flow/final_def_stubs.tcl`), which restored all 15 in a GDS streamed from so6's DEF. On pass-7's route it found no such segment.
- In pass-9 three pins of the clock tree exceed the 60 ps clock-path slew limit at SS (worst 104.0 ps at the end of a long-wire repeater's 100 um net along the macro row, and bank 1's read-clock net), on the two nets that the global-route stage's new driver clones mend on the estimate (trial clone-p9, not routed in detail). Seven pins exceed it at SS in pass-8 (the own clock_slew check, worst 85.0 ps at bank 3's SRAM clock repeater), although every register clock pin is under it (50.6 ps). Every driver concerned is already a BUFx24. The SRAM repeater's pin came from the lead trim, which the flow now does on the channel side. Two band nets detour to 1.5 and 1.9 times their estimated length, and a west-column net drives 14 leaf buffers; a buffer level on them would move whole groups of registers, port 4's clock gate among them, about 25 ps. The ECO stage cannot see these pins, because the timer's slew report leaves out the `-clock_path` limit (`runs/clock-slew.rst`).
- The Liberty model's rising clock-to-output of `egress3_data[17]` at SS is 2.26 ps faster than the block's own timing on the extracted route, over the 2 ps tolerance of `make check-views`. The gap follows the port net's wire resistance times the outside load (582 ohm and 10 fF there, 281 ohm and 4 fF with 0.5 ps on `score_out[100]`), as if the model placed the outside load at the driver; that reading rests on these two ports only.
