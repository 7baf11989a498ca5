r10: make signoff end to end
============================

``make signoff`` ran at 14 threads on a clean clone of commit ``903609b``
from 14:14 to 16:09 UTC. Every stage ran and wrote its database, and the
final database, netlist, SPEF and GDS exist. The sign-off verdict is
SIGNOFF FAIL, with 18 checks passed and 10 failed. ``runs/r10/signoff_summary.txt``
keeps the verdict lines and the first line of every failure, and
``runs/signoff.csv`` the figures that the run recorded.

Flow figures
------------

=========================  =====================================
figure                     value
=========================  =====================================
global-route overflow      276 (met4 157, met3 94), south column mouth
detailed-route violations  559 after 20 passes, at SRAM pin faces
antenna after routing      161 nets, 166 pins (no repair after routing)
final setup (flow, ss)     WNS -0.704 ns, TNS -2.01 ns, 5 endpoints
final hold (flow, ff)      +0.036 ns
clock tree, ss             min 5.691, max 8.970, skew 3.279 ns
clock tree, ff             min 2.221, max 3.506, skew 1.285 ns
instances                  168,125 with fill, taps and diodes
=========================  =====================================

The placement, clock tree and global route are the same as in r09, which
ran the same scripts.

Sign-off
--------

Passed: design, bench, size, structure, coverage, placement, mutants,
equiv, crossings, gatesim, parasitics, corners, macros, power, constrained,
exceptions, sdc, goals. Not applicable in the clone: lock (no lock folder
beside it), frozen, rebuilt, levels, faults, record.

::

  FAIL  slack   setup/func/ss_100C_1v60: -1.185 ns, bank3 rdata0[25] to
                u_final_recursion.branch_sum[3][11], 9 of 21978 endpoints
                hold/shift/ss_100C_1v60: -0.127 ns, scan_en to bank3 rdata0[26]/SCE
                hold/shift/ff_n40C_1v95: -0.146 ns, u_settings_crossing.dst_data[3]
                to u_core_config.pending_cfg[26]/SCD (tt -0.238 ns)
  FAIL  clocks  port_skew clk 1.655 ns (at most 0.5), 66 of 99 port registers
                slew at tt 640.66 ps (at most 150), 938 of 10699 clock pins
  FAIL  electrical  slew at ss: 1048 pins, worst 4.177 ns; capacitance: 4 pins
  FAIL  antenna 161 nets
  FAIL  grid    716 supply pins on no net (cells added after the last global_connect)
  FAIL  routing met4 spacing 193, met3 spacing 8, all at SRAM pin faces
  FAIL  drc     m4.1 width 668, m4.2 spacing 33, at SRAM pin faces
  FAIL  lvs     1 short, fetch_addr[5] Q with its scan input SCD
  FAIL  rtl     8 of 54 outputs, 3,606 registers (as on the synthesized netlist)
  FAIL  ir      not measured: 179 cells have their supply pins on no net

Own checks
----------

=================  ======  =============================================
check              result  cause
=================  ======  =============================================
scan shift         pass    final netlist, all eight chains
four-state         pass    final netlist
routed DEF         fail    6,129 clock trunk shapes on met2 near pins,
                           0 shapes on reserved tracks, padding kept
clock report       fail    skew and insertion delay as above
floorplan, final   fail    reads SCE of the clock gates through the
                           buffered scan_en net and counts fill cells as
                           neighbours, so it does not yet serve a routed
                           database
idle power         fail    the pin total read from the final netlist
                           wrapped (18446744073709939796 against
                           1,885,628 annotated) and the load analysis
                           did not finish
=================  ======  =============================================

The rtl check was also run alone on the synthesized netlist of this run
(242 s) and failed in the same way, so the cause lies in synthesis and not
in the layout. Flat synthesis merges equal registers (the forward
recursion's fm_addr with its stage tags, the sign-extension bits of
llr_tdata, four apb_rdata bits), and 138 registers found no partner. A
trial showed that a keep attribute on the flip-flops stops the merge in
Yosys. That change is the next one for the synthesis script.
