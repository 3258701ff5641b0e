# KV-page broadcast gather

`kv_page_gather` fetches pages of FP8 keys or values from one HBM3E pseudo-channel over AXI4, lands them at one 256-bit beat per cycle in four single-ported staging banks (eight 256x128 SRAMs), and streams each page to every query tile that needs it over eight credit-based egress ports. A tile can read a page while it is still arriving, because every beat has its own ready bit, and one bank read serves every port waiting on that beat. The block runs at 1.0 GHz at the slow corner (0.63 V, 100 C) on ASAP7, with AHB-Lite registers on a 400 MHz fabric clock. It also carries the softmax block's 576-bit score bus across from west to east through three flop stages.

![Placed layout](runs/trial/placed.png)

The picture is the placed design of run place-2 (before the score crossing and grid changes): the eight SRAMs along the north edge, the scheduler and tracker in and below the centre gap, and the egress port registers along the south edge (see `runs/trial/README.rst`).

## Status

The design is **not signed off**, and no full `signoff` run has been made yet. The RTL is frozen, and with it the outline: a 293.76 x 146.88 um die (43,147 um2) at 46.3% starting utilization (`flow/outline.mk`). RTL, testbench, reference and protocol models, constraints and the flow through global routing are in place, and CI passes. The global route of the whole design now ends with no overflow (run grt-1), but clock nets that cross banks 0 and 1 take long detours below the macro row, and with global-route parasitics their registers miss hold (first pass: about 2,200 endpoints, to -123 ps; with the ingress registers placed at their SRAM pins' heights, to -70 ps on bank 0's write registers). Detailed routing, GDS, the hand-off views and a full `signoff` run are the next work. Every open item is listed in `signoff/pending`. The figures below are from the runs listed in `runs/README.rst` of the frozen RTL.

| Target (specification) | Measured | Run |
|---|---|---|
| Setup WNS after placement at least +120 ps | +127.5 ps (func) | place-6 |
| Setup WNS after CTS at least +80 ps | +90.2 ps (func) | cts-9 |
| Hold after CTS, both corners | +2.7 ps fast, +5.6 ps slow; -70.2 ps fast with global-route parasitics (probe) | cts-9 |
| Setup WNS after global route at least +40 ps | not measured: hold repair stalled | grt-1 |
| Global route overflow | 0 after 16 extra iterations | grt-1 |
| Setup and hold at sign-off, SS with OCV, hold also at FF | not run | |
| Ingress rate at least 0.99 beats a cycle | 1.00 | bench, test=workload |
| Egress rate at least 0.99 beats a cycle | 1.00 | bench, test=workload |
| Latency at most 7 cycles | 7 | bench, test=latency |
| Starting utilization 46%, 2:1 outline | 46.3%, 293.76 x 146.88 um | place-5 |
| SLVT at most 28% of cells | 0.6% | place-5 |
| Static IR at most 2.5% per rail | 1.49% VDD, 1.56% VSS on the flow's grid (estimate) | trial IR on place-3 |
| Release loop, ack register to slot-free register in one cycle | one cycle, +180 ps slack | release_loop check on place-1 |
| RC correlation within 30 ps, wire capacitance within 5% | not run (needs a routed database) | |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS from `signoff run signoff/kv_page_gather.toml` signs the block off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and, outside CI, `rumur` for the protocol models.

## Test command

```
.ci/run
```

It runs `make ci`: `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies), `signoff run --early` on the placed database, and the floorplan and scan check. From a clean clone of commit 0b25996 it passed in 35 minutes on 8 threads, while a detailed route shared the machine, so CI runs over its 20-minute aim.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench, written from the interface specification |
| `sim/` | simulation models of the SRAM (overwriting) and the clock gate cell |
| `model/` | cycle-level Python reference model (`make model-check`) |
| `murphi/` | protocol models of the slot life cycle and the scheduler pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the project's hooks: technology set-up, floorplan, pins, grid, scan, placement |
| `scripts/` | CI checks and the project's own sign-off checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Building

```
make synth floorplan place    # the flow through placement, under build/flow
make cts route final          # clock tree, global and detailed routing, fill, GDS
make views                    # GDS, LEF, Liberty at each corner, netlist, SPEF and SDC, under build/views
make signoff                  # everything from a clean checkout, then signoff and the own checks
make ci                       # what CI runs
make model-check              # the Python reference model's scenarios
make model                    # the Murphi models (about 17 minutes)
make own-checks               # the project's own checks on the final database
```

## Known weaknesses

- Two mutants survive the bench, although the bars are met (29 of 30 and 19 of 20 caught). One drops the reset of the ingress valid register, whose single wrong cycle falls inside a reset that always spans at least two edges. The other inverts group 3's copy-load qualifier, which moves that copy's update one edge later but still inside the window in which the interface allows either the old or the new map. No port shows either difference, so neither has a test.
- The locked limits give `hresetn` no port budget, although the interface releases it synchronously to `hclk` within the AHB-Lite budget. `signoff/kv_page_gather.toml` adds the 1.0 ns entry, and `signoff/pending` lists the point.
- The specification's figures that rest on the SRAM views (the 218 ps read, the 50 ps hold, 4 mW a macro) are estimates, because the macros have typical-only timing and no characterized power.
- Two clock gates take their enables from the R channel inputs (`u_fetch.u_ingress_gate` and `u_fetch.u_error_gate`), unlike the specification's rule that a gate's enable comes from a register or one gate after one. Timing meets, but the error gate's enable was the worst path after the tree in cts-8 (+63.2 ps), so registering the response ahead of it is the first RTL change that a report would justify.
- Clock nets that cross banks 0 and 1 detour below the macro row in the global route, because M6 there carries the score bus and the bank write data; the registers behind them miss hold by up to 150 ps with global-route parasitics.
