r52: release run of 236fe08
===========================

``RUN=r52 THREADS=12 make signoff`` ran on a clean clone of ``236fe08``
from 23:11 to 04:56. It is the first layout of the mended sample and
settings logic (review rows D38 to D40) and the first release run with the
ECO step that mends nets over the limits on the extraction (review row
D37). The bench changes for the mend landed after the run started, so the
groups that read the bench and the crossing list were run again on
``88a22c9`` against r52's build, as described below. Between ``236fe08``
and ``88a22c9`` only the bench, its cases, the sign-off bench list, one
crossing entry, the documents and the committed hand-off views changed, so
r52's netlists and layout are those of ``88a22c9``.

.. code-block:: text

   SIGNOFF FAIL cpm_detector (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, crossings; open: size, electrical, rebuilt; not applicable: lock, frozen, levels, faults, record

Failures of the run and what followed
-------------------------------------

Bench, coverage, mutants and gatesim failed on one run of the bench at
``236fe08``, stall_long, whose source check still expected the discard
after an overrun to take a sample every eight cycles::

  fail run/test=stall_long: BENCH FAIL 4 errors in run stall_long, after: [80769.955 ns] ERROR sample 769 of an open burst not taken 8 cycles after the one before

Since review row D40 the discard waits for the start rule. The bench now
exempts the overrunning burst's samples from the long stall on and waits
for the LLRs of the burst after it. The crossings check found the window
length of the held settings word steering sample_tready (the start rule
reads the pending copy of the next cycle)::

  fail unlisted/func: 6 crossings with no [[crossing]] entry: u_settings_crossing.dst_data[30] (pclk) to u_sample_interface.sample_tready (clk)

The path is qualified by settings_take, as the load of pending_cfg is, and
its entry now says so. ``signoff run --only
lock,design,bench,coverage,mutants,gatesim,crossings,rebuilt`` on a clone of
``88a22c9`` whose build was r52's then gave
(``runs/r52/signoff_function_88a22c9.txt``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  crossings    14 of 14 items passed, 95 s
   PASS  gatesim      24 of 24 items passed, 1094 s
   PASS  mutants      2 of 2 items passed, 1250 s
   FAIL  rebuilt      8 of 9 items passed, 0 s
           fail pending/*: nothing fails under the pending row cpm_detector:rebuilt: remove the row

The eight hand-off views of r52 are committed in ``88a22c9`` and equal the
views that r52 wrote, so the stale pending row of rebuilt is removed. The
lock group was not applicable in either run, since the clones have no lock
beside them. ``signoff lock`` in the project's own checkout gave LOCK PASS.
The other groups were not run again.

Electrical, size and rebuilt were open under their pending rows. The ECO
step left 3 slew pins over 1 ns at ss of the 62 of r50, all at region
buffer inputs at the ends of clk launch trunks, which the step leaves to
the clock tree (review rows D27, D37). The size check counted 106,440
cells against 55,500, 1,956 more than r50 for the same function, since the
sample interface's and sequencer's changes remapped the netlist (the
sign-off's synth_cells figure is 1.1111e+05 against 1.0912e+05 in r50).

ECO rounds
----------

============  ======================  ============  ============  ==========
round         nets mended (FLW-0987)  setup (ns)    hold (ns)     slew pins
============  ======================  ============  ============  ==========
1             178                     not judged    not judged    not judged
2             32                      +0.022        +0.098        7
3 (extra)     5                       +0.062        +0.098        3
============  ======================  ============  ============  ==========

Each round left 7 distinct router markers (FLW-0984). The ECO ran from
00:24 to 03:14, 2 h 50 min.

Results
-------

===========================  ==========================  ==========================
item                         r50 (a8b6bd6)               r52 (236fe08)
===========================  ==========================  ==========================
setup, hold (sign-off)       +0.032, +0.075 ns           +0.062, +0.078 ns
slew pins over 1 ns at ss    62, worst 1.31 ns           3, worst 1.189 ns
antenna nets                 none                        none
routing, DRC, LVS            pass                        pass
static IR drop, worst rail   0.99% (17.8 mV)             0.99% (17.9 mV)
global route overflow        0                           0
router markers, main route   7                           7
clk skew, insertion at ss    0.724, 4.259 ns             0.730, 4.278 ns
clk skew, insertion at ff    0.294, 1.556 ns             0.258, 1.520 ns
pclk skew at ss              0.141 ns                    0.209 ns
clock trunk shapes below     19,473 of 30,469            19,560 of 30,814
met3 (routed-DEF check)
size check                   104,484 cells               106,440 cells
scan flip-flops              10,697                      10,708
scan shift, four-state       pass, pass                  pass, pass
idle power                   6.9% (5.935 of 86.331 mW)   7.2% (6.273 of 86.762 mW)
===========================  ==========================  ==========================

The steps of ``make signoff`` that failed are the clock-tree stage's clock
report and the routed-DEF check after routing (on the clock limits and the
trunk shapes), the sign-off, and the routed-DEF check and clock report of
the final database. The floorplan check of the final database (starting
utilization 45.29%), the scan shift simulation (768 s), the four-state
simulation and the idle-power check passed.

The routed-DEF check found no shape on a reserved track, no signal on met5
and a free site beside every padded cell. The longest trunk segment below
met3 is a 279.16 um met2 segment of clknet_clock_launch_4814 north of the
clk pin. The clock report is in ``runs/r52/clock_report.txt`` and the
sign-off summary in ``runs/r52/signoff_summary.txt``. The pin positions
along each edge differ from r50's, as the placement changed.

Long train of one-window bursts
-------------------------------

The figure of 2,158 cycles from the last sample to the last LLR on a long
train of one-window bursts comes from a bench run, beside r52, of a case of
64 bursts of 32 symbols at W = 32 written by ``model/gen_cases.py``'s
``Case`` in a scratch folder and played as run shortest (per-burst flush
printing) on the RTL of ``236fe08``. The flush grew by 24 to 25 cycles a
burst from 1,122 and stayed at 2,158 from the 44th burst on. The case is
not committed, as the bench takes at most twelve runs.

Gaps after a burst
------------------

The gaps that the specification gives in Least gap between bursts were
measured beside r52 on the RTL of ``236fe08``, with two-burst cases written
by ``model/gen_cases.py``'s ``Case`` in a scratch folder and played as run
short_last, whose bench prints the gap after every TLAST. The cases are not
committed. The first burst starts from idle, so no earlier burst holds
banks.

===================  ==================  ==========  ============
first burst          second burst        gap         before mend
===================  ==================  ==========  ============
32 symbols, W = 32   40 symbols, W = 32  8           8
64 symbols, W = 32   40 symbols, W = 32  8           8
64 symbols, W = 32   40 symbols, W = 16  565         8 (overran)
65 symbols, W = 32   40 symbols, W = 32  1,071       1,070
80 symbols, W = 32   40 symbols, W = 32  591         not run
82 symbols, W = 32   40 symbols, W = 32  571         not run
84 symbols, W = 32   40 symbols, W = 32  571         570
96 symbols, W = 32   40 symbols, W = 16  572         570
97 symbols, W = 32   40 symbols, W = 32  1,078       1,077
67 symbols, W = 24   40 symbols, W = 24  443         not run
96 symbols, W = 24   40 symbols, W = 24  443         442
===================  ==================  ==========  ============

The start rule reads the bank count one cycle later than before, which
adds one cycle where two free banks decide, and two where the held windows
must reach their final and forward recursions.
