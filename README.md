# KV-page broadcast gather

`kv_page_gather` fetches pages of FP8 keys or values from one HBM3E pseudo-channel over AXI4, lands them at one 256-bit beat per cycle in four single-ported staging banks (eight 256x128 SRAMs), and streams each page to every query tile that needs it over eight credit-based egress ports. A tile can read a page while it is still arriving, because every beat has its own ready bit, and one bank read serves every port waiting on that beat. The block runs at 1.0 GHz at the slow corner (0.63 V, 100 C) on ASAP7, with AHB-Lite registers on a 400 MHz fabric clock. It also carries the softmax block's 576-bit score bus across from west to east through three flop stages.

![Placed cells by unit](runs/units.png)

The picture is the final layout of run pass-16e, drawn by `make picture` (`flow/reports/unit_picture.py`): the eight SRAMs along the north edge, the score pipe in the west and east columns, fetch, tracker and scheduler in and below the centre gap, the AHB block's registers below the west column, and the bank read registers and egress ports along the south. Cells named by synthesis carry no unit, so each takes the unit of most of its neighbours; clock tree and repair buffers are grey. The routed metal of the same run is in `runs/layout.png`.

## Status

Release 1.0 is commit 6d6a4c1, built by run pass-8 from a clean clone with an empty build folder (`runs/release-1.0.rst`, `runs/pass-8.rst`). The sign-off command gave **SIGNOFF PASS** in its `--record` and `--release` runs.

The present RTL and flow are laid out by run pass-16e (`runs/pass-16.rst`). Since the release, `hreadyout` and `hresp` are forced high and low while `hresetn` is low, each synchronizer's stages are stitched in stage order, and `desc_ready`, `m_axi_arvalid`, `m_axi_rready` and every egress valid pass one gate with `core_rst_n`, so that they are low from the first `core_clk` edge of a core reset. pass-16 built the netlist, placement, tree, global route and detailed route with `make signoff` (placement at ac25e57, the later stages at ed5576a); the ECO stage was then run again from its saved detailed route at 0509a1b (`make route-eco`: two clock-tree drivers cloned, five output port buffers, 3,610 hold buffers, a full route with 0 violations), and the slew step at 0f56dae and 9f60392 (`make route-slew`: 59 pins over the 300 ps aim repaired and the block routed again with 0 violations; two port nets renamed). `make signoff` and `make views` then ran at 9f60392 and b995c04. `signoff run --record` from `make signoff-run` at b995c04 gives **SIGNOFF PASS**: 27 checks pass, with setup +54.1 ps at SS, hold +4.8 ps at TT at worst, the worst data slew 0.306 ns at SS against 0.32 ns, and 112.5 mW. Its figures are in `runs/signoff.csv` and its worst paths in `runs/worst-paths.txt`.

One stage target stays missed, and below the release's figure: the tree stage's setup margin is +53.4 ps, 26.6 ps under the +80 ps target and 2.3 ps under the release's +55.7 ps, on the allocation path between the tracker and the fetch ring, where 49 ps is the SDC's 5% derate on the tree that the two registers do not share. Placement (+121.0 ps) and global route (+58.4 ps) meet their targets. A trial that cloned bank 0's read gate (t3) lowered the tree's latency by 64 ps but lost 20 ps at the tree stage's repair. A trial that kept the tree stage's hold repair from taking any path's setup slack under 80 ps (t4) gave +61.2 ps after the tree, above the release's figure, and +64.3 ps after the global route; no run past the global route carries it (`runs/pass-16.rst`).

No metal-only or RTL patch stands in the tree: every mend went through the flow. The runs table in `runs/README.rst` has every run. The outline is fixed: a 293.76 x 146.88 um die (43,147 um2) at 46.3% starting utilization (`flow/outline.mk`).

The table gives pass-16e's figures: the stage margins and the nine own checks from the `make signoff` at 9f60392 (clock slew, scan shift, four-state simulation, SLVT share, utilization and release loop pass; stage margins, RC correlation and the RC fit fail, each with its row in `signoff/pending`), and sign-off's figures from that SIGNOFF PASS run.

| Target (specification) | Measured | From |
|---|---|---|
| Setup WNS after placement at least +120 ps | +121.0 ps (func) at `egress0_valid`, from `core_rst_n`; registers from +124.8 ps | stage_margins check |
| Setup WNS after CTS at least +80 ps | +53.4 ps (func) at `u_fetch.ring_tail_q[0]`: missed | stage_margins check |
| Setup WNS after global route at least +40 ps | +58.4 ps (func) | stage_margins check |
| Global route overflow | 0 | flow |
| Detailed route | 0 violations: the ECO stage's route after 8 passes, the slew step's after 8 passes; 1.0649 m of wire | flow |
| Setup at sign-off, both modes, SS, TT, FF | +54.1 ps func at SS (port 3's `ack_slot[0]` to the enable of slot 2's presence gate), +191.5 ps at TT, +245.6 ps at FF | signoff slack |
| Hold at sign-off, both modes, SS, TT, FF | +7.0 ps at SS, +4.8 ps at TT, +5.1 ps at FF | signoff slack |
| Clock slew 60 ps, port skew 50 ps | 39.9 ps; 34.4 ps | signoff clocks |
| Slew limit 0.32 ns, capacitance, fanout | 0 pins over (worst 0.306 ns at SS); capacitance 15.1 fF of 23.04 fF at worst; neither Liberty nor the SDC limits fanout | signoff electrical |
| Routing, DRC, LVS | 0 opens, 0 shorts, 0 deck violations (the kit has no LVS deck or antenna rules; see `runs/signoff.rst`) | signoff routing, drc, lvs |
| Ingress rate one beat a cycle (1.0), sustained workload | 1 | signoff bench |
| Egress rate one beat a cycle (1.0), sustained workload | 1 | signoff bench |
| Egress rate once ports that drifted apart keep pace again | 0.9991 in the drift run: missed | signoff bench |
| Latency at most 7 cycles | 7 | signoff bench |
| Starting utilization 46%, 2:1 outline | 46.47%, 293.76 x 146.88 um | utilization check |
| SLVT at most 28% of cells | 1.43% (1,287 of 89,998 cells) | slvt_share check |
| Static IR at most 2.5% per rail | 1.90% at worst, from the bump feed points | signoff ir |
| Power | 112.5 mW at TT on the workload; the SRAMs' part rests on their stated figure (estimate) | signoff power |
| Release loop, ack register to slot-free register in one cycle | one cycle, +238.5 ps slack | release_loop check |
| RC correlation within 30 ps, wire capacitance within 5% | wire capacitance -0.96%; 59 of 500 endpoints beyond 30 ps (worst 78.6 ps): missed | rc_correlation check |
| Clock-path slew 60 ps at every tree pin (own measure) | 0 of 15,861 pins over in both modes, worst 48.6 ps at SS (bank 1's read clock) | clock_slew check |
| Liberty models within 2 ps of the block's own timing | 20 figures of 6 ports at SS and at FF, worst 0.87 ps (`egress3_data[17]`'s rising clock-to-output at SS) | make check-views |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS from `signoff run signoff/kv_page_gather.toml` signs the block off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and, outside CI, `rumur` for the protocol models.

## Test command

```
.ci/run
```

It runs `make ci`: `signoff run --only lock,design,bench,coverage,mutants` side by side with the flow through global placement, then, on that placement legalized where it stands, the flow's checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies), `signoff run --early` and the floorplan and scan check, within 8 threads in all. A clean clone of commit 4be789d, with an empty HOME, passed in 775 s on an otherwise idle machine, with the same two mutant survivors (9e90570 passed in 689 s beside a tree-stage trial); earlier clean clones took 545 to 1,665 s, depending on what ran beside them.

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
- The stage margin after the tree (+80 ps) is missed in pass-16e (+53.4 ps, 2.3 ps under the release's +55.7 ps) on the allocation path from `u_tracker.slot_busy[0]` into `u_fetch.ring_tail_q[0]`. The two registers' clocks lie 11.1 ps apart after the balance; 49.0 ps is the SDC's 5% derate on the 480 to 500 ps of tree below the trunk's centre that the two paths do not share, which every path between regions pays, and the balance sets that latency at its latest registers. Cloning bank 0's read gate for its sideband registers (trial t3, `CTS_GATE_REACH`) lowered the tree's mean arrival at SS from 659.7 to 596.1 ps and this path's skew by 26 ps, but the tree stage's repair then put a hold buffer and a rebuffer on the launch register's stem, and the stage gave +33.1 ps; the setting is unset. Keeping the tree stage's hold buffers off paths whose setup slack would fall under 80 ps (trial t4, `CTS_HOLD_SETUP_MARGIN`) gave +61.2 ps at the tree stage and +64.3 ps at the global route; no detailed route or sign-off has run with it, so it is unset too. The placed register paths move by about 30 ps between placements that differ only a little (`runs/pass-16.rst`, trials t1 to t2d).
- The four core handshake outputs are held low through a gate from `core_rst_n`, which has no budget: the SDC bounds those paths by one `core_clk` period less each output's budget, so at the receiver they are low from an edge that comes at least 1.0 ns after `core_rst_n` falls at the pin. The bench's trials, with `core_rst_n` falling 0.5 to 0.95 ns before the edge, check the RTL's behaviour and not that timing.
- The ECO stage repairs hold to 12 ps on the detailed route's extraction and then routes every net again from its guide, the clock nets included, which takes about as long as the first detailed route (1 h 17 min on 14 threads in pass-16e, for 3,610 hold buffers). Each full route moves the slew of nets that it does not change by up to about 10 ps, so the ECO stage and the slew step after it (`flow/route_slew.tcl`) repair every pin over 300 ps (`ECO_SLEW_AIM`), below the 320 ps limit; the slew step runs, and routes the whole block again, only when a pin is over the limit. Neither step can route only the changed nets: in pass-14 the ECO stage's incremental mode (`ECO_INCREMENTAL_NETS`) stopped three times on pins without an access point (DRT-1231), and in pass-15 the slew step's incremental route of six nets met about 1,400 router violations far from them in its first pass. Why the router finds violations on a route that it left clean, and that the deck passes, was not found; both modes are off (`flow/config.mk`). The stage scripts load `5_1_grt.sdc` before they read the SDC again, so a run continued across commits keeps constraints that a later commit removes, and its stage reports then differ from sign-off's timing.
- A full run is long. On the machine of pass-14 and pass-15 the stages up to the ECO stage took 3 h 17 min, the ECO stage 1 h 32 min, the slew step's route of the whole block about as long when it has a pin to repair, and the final stage with sign-off and the own checks about one hour, about 7.5 hours in all. A hold margin at the global-route stage that covers the detailed route's drop would cost about 9,500 buffers (trial grt-m20).
- drt-6's GDS lacked 15 M2 pieces of its database, because KLayout's DEF reader joins a route's 3 nm end segment into the segment before it and loses the extension at the joint. The final stage therefore writes those segments as paths of their own in the DEF (`flow/final_def_stubs.tcl`), which restored all 15 in a GDS streamed from so6's DEF. On pass-7's route it found no such segment.
- Clock-path slew after the detailed route rests on the ECO stage's clones: no stage before it sees the route's wires, and the timer's slew report leaves out the `-clock_path` limit, so the ECO stage measures every tree pin on the extraction and gives the driver of each net with a pin over 54 ps at SS a clone (`flow/clock_clone.tcl`). In pass-16 one register's clock pin, 35 um from its leaf buffer, was at 64.2 ps at TT in sign-off before that step; in pass-16e the worst tree pin is 48.6 ps at SS (`runs/clock-slew.rst` has the earlier runs).
