Sign-off runs
=============

Second pass: ``make signoff`` from a clean clone of commit 2a2ff27
------------------------------------------------------------------

The first full ``make signoff`` ran from a clean clone of commit 2a2ff27 on
8 threads, from synthesis to GDS, then ``signoff run --record -j 8`` and the
own checks. The flow took 2 h 31 min, of which the detailed route took
1 h 39 min (peak 33.8 GB); sign-off took 25 min and the own checks 12 min.

The detailed route converged in 7 passes::

   [INFO DRT-0199]   Number of violations = 27555.
   [INFO DRT-0199]   Number of violations = 5374.
   [INFO DRT-0199]   Number of violations = 4251.
   [INFO DRT-0199]   Number of violations = 83.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1008477 um.
   Total wire length on LAYER M6 = 292149 um.
   Total number of vias = 930221.

The sign-off command's verdict, with the lines that matter (paths shortened)::

   OPEN  rtl          0 of 1 items passed, 14 s
           error run: yosys exited with 1: .../layout/final.v:255662: ERROR: Cannot add cell `\clock_delay22749' because a signal with the same name was already created
   FAIL  antenna      0 of 1 items passed, 19 s
           fail pending/*: nothing fails under the pending row kv_page_gather:antenna: remove the row
           note: the kit has no antenna rules
   PASS  size         2 of 2 items passed, 31 s
   PASS  design       14 of 14 items passed, 48 s
   FAIL  lvs          7 of 8 items passed, 196 s
           fail pending/*: nothing fails under the pending row kv_page_gather:lvs: remove the row
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   OPEN  parasitics   0 of 3 items passed, 319 s
           fail SS: 143 of 79846 loaded nets have no or partial parasitics (unrouted or open?): clock_delay22809, ...
   OPEN  electrical   7 of 13 items passed, 319 s
           fail slew/func/SS: 367 pins over; worst scan_out_6_buffer/A 0.4236 ns (at most 0.32), _096731_/B 0.4087 ns (at most 0.32)
   OPEN  slack        36 of 42 items passed, 320 s
           fail hold/func/SS: -0.043902 ns (at least 0), u_fetch.g_write[1].write_data_q[13]$_DFF_P_/QN to u_fetch.g_write[0].write_data_q[144]$_DFF_P_/SI; 143 of 21485 endpoints miss, by 2.119 ns in all
           fail hold/func/TT: -0.048568 ns (at least 0), ...; 299 of 21485 endpoints miss, by 4.885 ns in all
           fail hold/func/FF: -0.050302 ns (at least 0), u_fetch.ingress_data_q[140]$_DFF_P_/QN to u_fetch.g_write[0].write_data_q[146]$_DFF_P_/SI; 704 of 21485 endpoints miss, by 10.86 ns in all
   PASS  bench        16 of 16 items passed, 553 s
   PASS  coverage     3 of 3 items passed, 611 s
   FAIL  routing      6 of 7 items passed, 996 s
   FAIL  drc          3 of 4 items passed, 1166 s
           note: the deck ran on 90 of the die's 450 windows; --seed draws others
           note: 89334 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1243 s
   OPEN  clocks       11 of 16 items passed, 1477 s
           fail port_skew/func/SS/core_clk: 0.060524 ns (at most 0.05), u_regs.u_core.desc_accepted_q[12]$_SDFF_PN0_/CLK at 0.547, mean 0.4864; 25 of 3750 port registers over
           fail slew/func/TT: 172.52 ps (at most 60), u_fetch.g_desc[1].group_q[1]$_DFF_P_/CLK; 29 of 10165 pins over
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL kv_page_gather (not signed off): 6 passed; failed: placement, macros, grid, routing, antenna, drc, lvs, corners, sdc, constrained, exceptions, record; open: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every FAIL above is a row of ``signoff/pending`` under which nothing failed any
more (placement, macros, grid, routing, antenna, drc, lvs, corners, sdc,
constrained, exceptions, record): those checks pass on this layout, and the
rows were removed. Setup passed in both modes at all three corners (func
+8.5 ps at SS).

What it found
~~~~~~~~~~~~~

* The written netlist declared 148 wires under the names of cells: the tree
  hooks gave ``insert_buffer`` one prefix for a buffer and its net, and it
  numbered both alike (``clock_delay22749``). Yosys stopped on it, so rtl,
  structure, crossings, equiv, power, ir and the final-netlist half of
  gatesim could not run, and the extracted view missed those 143 loaded
  nets. The tree hooks now name their nets apart, and a stage after the
  detailed route renames any net that still shares a cell's name.
* Hold misses at every corner, on the registers behind the clock nets that
  detour round banks 0 and 1 (``route.rst``); the stage leaves hold to
  sign-off for the reasons given there.
* 367 pins over the 0.32 ns slew limit at SS; the worst are long nets that
  the global-route estimate made shorter than they were routed.
* The clock slew of 29 register pins (172.5 ps at TT against 60 ps) and the
  skew of 25 port registers (60.5 ps against 50 ps): the same detoured clock
  nets.

The project's own checks, as ``make signoff`` ran them::

   CHECK xstate PASS 22308 samples, none unknown
   CHECK slvt_share PASS 0.86% SLVT (672 of 78128 cells, instances counted), limit 28.0%
   CHECK utilization PASS core 289.44 x 142.56 um (41262.6 um2), die 293.76 x 146.88 um, starting utilization 46.32%
   CHECK stage_margins FAIL grt WNS +30.2 ps is under its +40 ps margin (place +127.5 ps, cts +90.2 ps, grt +30.2 ps, signoff +8.5 ps)
   CHECK release_loop PASS 40 ack registers of 8 ports reach the slot-free registers in one cycle, worst slack 252.5 ps
   CHECK rc_correlation FAIL placement: 350 endpoints differ by more than 30 ps, placement: wire capacitance is -19.53% off, limit 5%; placement estimate: 500 worst endpoints within 105.4 ps, wire capacitance -19.53%
   CHECK clock_slew PASS not applicable, .../constraints/kv_page_gather.sdc sets no clock-path slew limit
   CHECK rc_fit FAIL missing .../flow/rc_fit.tcl; 6 layers and 6 cuts fitted to 79846 nets, C R2 0.984, R R2 1.000
   own-checks: failed: stage_margins rc_correlation rc_fit

The scan shift simulation was not among the own checks of that commit; it
joined them afterwards.

Run pass-2n: the same layout with the net names fixed
-----------------------------------------------------

Pass-2n is pass-2's detailed route (``5_2_route.odb``) through the stage that
``flow/route_names.tcl`` adds after the router, then the flow's own filler,
final report and GDS, and ``signoff run --record -j 8`` and ``make
own-checks`` from a clone of commit 75dfe63 whose ``build/flow`` held those
results. The stage renamed 148 nets (``net_names: 148 nets shared their names
with cells and were renamed``) and changed no geometry. A clean rebuild of
75dfe63 would differ only in net names: its tree hooks name those nets apart
when they insert them. That rebuild has not been run.

The verdict (paths shortened; the pending rows that the run flagged as empty
are left out)::

   PASS  size         2 of 2 items passed, 45 s
   OPEN  structure    6 of 7 items passed, 55 s
           fail listed: 2 [[allow]] names that match no finding: unread_input scan_in, constant_output scan_out
   PASS  design       14 of 14 items passed, 68 s
   OPEN  crossings    4 of 10 items passed, 135 s
           fail unlisted/func: 52 crossings with no [[crossing]] entry: u_regs.u_core.acknowledge (core_clk) to u_regs.u_acknowledge_sync.stage_1_q (hclk), ...
           fail reset/core_rst_n: hresetn to u_regs.u_host.hrdata[0]: stage 1 of 2 (u_regs.u_host.hrdata[0]) must feed one flip-flop of its own clock and nothing else, ...
   OPEN  electrical   7 of 13 items passed, 257 s
           fail slew/func/SS: 367 pins over; worst scan_out_6_buffer/A 0.4236 ns (at most 0.32), _096731_/B 0.4087 ns (at most 0.32)
   OPEN  slack        36 of 42 items passed, 259 s
           fail hold/func/SS: -0.044571 ns (at least 0), u_fetch.g_write[1].write_data_q[13]$_DFF_P_/QN to u_fetch.g_write[0].write_data_q[144]$_DFF_P_/SI; 144 of 21485 endpoints miss, by 2.137 ns in all
           fail hold/func/TT: -0.04917 ns (at least 0), ...; 300 of 21485 endpoints miss, by 4.909 ns in all
           fail hold/func/FF: -0.050737 ns (at least 0), u_fetch.ingress_data_q[140]$_DFF_P_/QN to u_fetch.g_write[0].write_data_q[146]$_DFF_P_/SI; 813 of 21485 endpoints miss, by 11.01 ns in all
   PASS  bench        16 of 16 items passed, 701 s
   PASS  coverage     3 of 3 items passed, 1064 s
   OPEN  clocks       11 of 16 items passed, 1518 s
           fail port_skew/func/SS/core_clk: 0.060406 ns (at most 0.05), u_regs.u_core.desc_accepted_q[12]$_SDFF_PN0_/CLK at 0.5472, mean 0.4868; 25 of 3750 port registers over
           fail slew/func/TT: 172.52 ps (at most 60), u_fetch.g_desc[1].group_q[1]$_DFF_P_/CLK; 29 of 10165 pins over
   PASS  mutants      2 of 2 items passed, 1644 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL kv_page_gather (not signed off): 6 passed; failed: gatesim, equiv, rtl, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record; open: structure, crossings, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Each of the 18 checks named as failed failed only on its pending row, with
every other item passed: gatesim (24 of 25, the bench on the synthesised
and the final netlist), equiv (6 of 7), rtl (7 of 8; 7 of 34,566 compare
points rest on 20,000 random cycles), placement, macros, grid, routing,
antenna (the kit has no antenna rules), power (105.8 mW at TT on the
workload, 56.2 mW of it the SRAMs' stated 4 mW each plus their Liberty
figures, so an estimate), ir (1.81% on VDD, 1.70% on VSS, from the bump feed
points), drc (90 of 450 windows, as the command draws them), lvs (the kit
has no LVS deck; metal and vias traced to the pins), corners, parasitics,
sdc, constrained, exceptions and record. Those rows are gone from
``signoff/pending``.

Structure and crossings then failed on the configuration, not the design:
synthesis names a register that drives a module output after the output
(``request``, ``acknowledge``, ``read_hold``, ``transfer_*``), so four
crossing entries named nothing, and the reset entry took ``hresetn``'s
synchronous reset of the host's response registers for a synchronizer. With
the entries corrected (commit 7b57bd0), ``signoff run --only
crossings,structure`` on the same netlist gave::

   FAIL  structure    7 of 8 items passed, 34 s
           fail pending/*: nothing fails under the pending row kv_page_gather:structure: remove the row
   FAIL  crossings    11 of 12 items passed, 79 s
           fail pending/*: nothing fails under the pending row kv_page_gather:crossings: remove the row
           note: listed with a reason, and not verified: other/hresetn, other/core_rst_n

The own checks of commit 75dfe63 on pass-2n (``make own-checks``)::

   CHECK xstate PASS 22308 samples, none unknown
   CHECK slvt_share PASS 0.86% SLVT (672 of 78128 cells, instances counted), limit 28.0%
   CHECK utilization PASS core 289.44 x 142.56 um (41262.6 um2), die 293.76 x 146.88 um, starting utilization 46.32%
   CHECK stage_margins FAIL grt WNS +30.2 ps is under its +40 ps margin (place +127.5 ps, cts +90.2 ps, grt +30.2 ps, signoff +8.6 ps)
   CHECK release_loop PASS 40 ack registers of 8 ports reach the slot-free registers in one cycle, worst slack 252.3 ps
   CHECK rc_correlation FAIL placement: 347 endpoints differ by more than 30 ps, placement: wire capacitance is -19.53% off, limit 5%; placement estimate: 500 worst endpoints within 105.3 ps, wire capacitance -19.53%
   CHECK clock_slew PASS not applicable, .../constraints/kv_page_gather.sdc sets no clock-path slew limit
   CHECK rc_fit FAIL missing .../flow/rc_fit.tcl; 6 layers and 6 cuts fitted to 79846 nets, C R2 0.984, R R2 1.000
   CHECK scan_shift PASS 16 chains shifted on 6_final.v

The clock slew check has nothing to hold: the SDC sets no clock-path slew
limit, and the limit that sign-off's clocks check applies (60 ps) is its
own. ``make rc-fit`` then wrote ``flow/rc_fit.tcl`` from this route and its
sign-off extraction::

   rc_fit: capacitance fit R2 0.9837, total +0.49%
   rc_fit: resistance fit R2 1.0000, total +0.07%
   rc_fit: set_wire_rc -signal -resistance 3.59370e-02 -capacitance 1.94331e-01
   rc_fit: set_wire_rc -clock -resistance 4.80084e-02 -capacitance 1.72328e-01
   CHECK rc_fit PASS 6 layers and 6 cuts fitted to 79846 nets, C R2 0.984, R R2 1.000

The fitted signal wire capacitance is 12% above the platform's
(0.194 against 0.173 fF/um), which is most of the -19.5% that the
correlation check found. ``flow/rc.tcl`` now sources the fit, so every stage
of the next pass estimates with it; no pass has run with it yet. On the
pass-2n route, with the fit in ``flow/rc.tcl``::

   CHECK rc_fit PASS 6 layers and 6 cuts fitted to 79846 nets, C R2 0.984, R R2 1.000, flow/rc_fit.tcl within 5%
   CHECK rc_correlation FAIL placement: 147 endpoints differ by more than 30 ps, placement: wire capacitance is -9.89% off, limit 5%; placement estimate: 500 worst endpoints within 61.2 ps, wire capacitance -9.89%

The placement estimate is Steiner length and cannot see the detours that
the global route takes over and round the macro row, which is what is left.

What is left is hold, clock slew and port skew, and data slew; all three
rows stay in ``signoff/pending`` with these figures. The worst setup and
hold path of each mode and corner is in ``worst-paths.txt`` (written by
``flow/reports/worst_paths.py`` from this run's reports), the layout picture
in ``layout.png`` and the global-route congestion map of pass-2 in
``congestion-grt2.png``.
