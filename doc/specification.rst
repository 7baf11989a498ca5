Specification
=============

The ``cpm_detector`` block is the noncoherent soft detector of a satellite
telemetry burst receiver. It takes complex baseband samples of a quaternary
multi-h CPM burst from the channelizer and returns two 6-bit log-likelihood
ratios (LLRs) per symbol to the LDPC decoder. A per-survivor front end forms
correlations, references and branch metrics in real time, one symbol every 32
core cycles. A sliding-window max-log BCJR back end then runs a forward
recursion and two backward recursions over windows of stored branch metrics
and emits the LLRs in symbol order.

The ports and registers are given in the interface specification. This
document fixes the signal model, the arithmetic, the schedule and the
physical plan. The reference model (``model/cpm_model.py``) follows it bit for
bit, and the testbench compares every LLR with the model.

Signal model
------------

Symbols are quaternary. A symbol index ``c`` in 0 to 3 stands for the symbol
value ``a = 2c - 3`` (-3, -1, +1, +3). The two bits of a symbol are Gray
mapped:

====  =====  =========  ==========
c     a      first bit  second bit
====  =====  =========  ==========
0     -3     0          0
1     -1     0          1
2     +1     1          1
3     +3     1          0
====  =====  =========  ==========

The modulation index of symbol ``k`` of a burst is ``m_k / 16``, where ``m_k``
is H0 for even ``k`` and H1 for odd ``k`` (4 and 5 by default). Symbol -1,
which precedes the burst, takes H1.

The receiver uses a raised-cosine frequency pulse two symbols long (2RC). Its
phase response is ``q(t) = t/4 - sin(pi t) / (4 pi)`` for ``0 <= t <= 2``
symbols, so that ``q(2) = 1/2``. The waveform of symbol ``k`` depends on the
pair ``(c[k-1], c[k])``, which is the waveform index ``w = 4 c[k-1] + c[k]``,
and on the two indices ``m[k-1]`` and ``m[k]``.

Sample ``n`` (0 to 3) of a symbol is taken at ``t = (n + 0.5) / 4`` symbols
into it. The phase tables hold ``round(4096 q(t))``:

===  =====================  =========================
n    Q0[n], ``q(t)``         Q1[n], ``q(1 + t)``
===  =====================  =========================
0    3                       1277
1    83                      1709
2    339                     1965
3    771                     2045
===  =====================  =========================

The phase of sample ``n`` of waveform ``w`` in units of 2 pi / 256 is

``p = ((m[k-1] a[k-1] Q1[n] + m[k] a[k] Q0[n] + 128) >> 8) mod 256``

where ``>>`` is an arithmetic shift. The reference samples are
``C[p] = round(127 cos(2 pi p / 256))`` and ``S[p] = round(127 sin(2 pi p / 256))``.

The phase accumulated by completed pulses before symbol ``k`` is
``Theta[k] = (pi/16) sum of m[i] a[i] for i <= k-2``. Every phase of the
trellis is therefore a multiple of pi/16, held as a 5-bit index ``theta``
(0 to 31). The phasor table is ``PC[theta] = round(2047 cos(pi theta / 16))``
and ``PS[theta] = round(2047 sin(pi theta / 16))``.

Arithmetic
----------

All right shifts are arithmetic (rounding toward minus infinity). ``sat_n``
clips to the range of an n-bit two's complement number. The widths below hold
every value without overflow. The model checks each bound.

Correlations
~~~~~~~~~~~~

A sample is ``(rI, rQ)``, two 10-bit values. For symbol ``k`` and waveform
``w`` the correlator forms

``accI = sum over n of (rI[n] C[p] + rQ[n] S[p])``

``accQ = sum over n of (rQ[n] C[p] - rI[n] S[p])``

and the correlation is ``z = (accI >> 4, accQ >> 4)``, two 16-bit values.

Term rotation
~~~~~~~~~~~~~

A correlation enters a reference rotated into the fixed frame by the
survivor's phase ``theta``:

``uI = (zI PC[theta] + zQ PS[theta]) >> 11``

``uQ = (zQ PC[theta] - zI PS[theta]) >> 11``

``u`` is two 16-bit values. The same function is applied when a term leaves
the reference, so that the removal cancels exactly.

References
~~~~~~~~~~

Each trellis state ``s = 4 c[k-2] + c[k-1]`` has a survivor with

- a path metric ``PM`` (12 bits),
- a phase index ``theta`` (5 bits), which is ``Theta[k]`` of its path,
- a reference ``R`` (two 20-bit values), the sum of the terms ``u`` of its
  last ``N - 1`` symbols, and
- a history of those ``N - 1`` terms, each kept as its waveform index (4 bits)
  and its phase index (5 bits).

N is the observation window, OBS_LEN, 2 to 8 (8 by default). At the start of
a burst every state has ``PM = 0``, ``theta = 0``, ``R = 0`` and an empty
history.

Each term leaves the reference exactly as it entered, so on a noise-free
burst at a fixed carrier phase the metric of the correct branch stays within
one step of its value (109 to 110 with the reset values) however long the
burst is. Only the rounding of the samples moves it.

Rotated references and branch metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference is rotated into the frame of the current symbol only on its way
to the branch metrics:

``RrI = (RI PC[theta] - RQ PS[theta]) >> 15``

``RrQ = (RQ PC[theta] + RI PS[theta]) >> 15``

``Rr`` is two 16-bit values. The branch from state ``s = 4x + b`` with new
symbol ``c`` goes to ``s' = 4b + c`` and uses the correlation with waveform
index ``w = s'``. Its metric is

``lambda = sat_8((zI[s'] RrI[s] + zQ[s'] RrQ[s]) >> MS)``

where MS is METRIC_SHIFT (18 by default). With 10-bit samples at half scale
and N = 8, the correct branch is then near 110.

Survivor update
~~~~~~~~~~~~~~~

For each destination state ``s' = 4b + c`` of symbol ``k``:

1. ``PM'(s') = max over x of (PM(4x + b) + lambda(x, s')) - Mprev``, where
   ``Mprev`` is the largest of the 16 path metrics before the update. A tie
   goes to the lowest ``x``. The chosen state is ``s* = 4x* + b``.
2. ``theta'(s') = (theta(s*) + m[k-1] (2b - 3)) mod 32``.
3. ``u_new = rotate(z[s'], theta(s*))``.
4. Once symbol ``k`` has ``N - 1`` earlier symbols in the burst
   (``k >= N - 1``), the oldest history entry of ``s*`` (waveform ``w_old``
   of symbol ``k - N + 1``, phase ``theta_old``) leaves:
   ``u_old = rotate(z[k - N + 1][w_old], theta_old)``, with the correlation
   read back from the history RAM. Before that, ``u_old = 0``.
5. ``R'(s') = R(s*) + u_new - u_old``.
6. The history of ``s'`` is that of ``s*`` without its oldest entry (once it
   holds ``N - 1``), with ``(s', theta(s*))`` added as the newest.
7. ``Rr'(s')`` is ``R'(s')`` rotated by ``theta'(s')`` as above, for the
   metrics of symbol ``k + 1``.

Metric words
~~~~~~~~~~~~

The metric bank word of symbol ``k`` and destination ``s'`` holds
``lambda(x, s')`` for ``x = 0`` to 3 in bytes 0 to 3 (``x = 0`` in bits 7:0).
Its address in the bank is ``16 p + s'``, where ``p`` is the symbol's place
in its window.

BCJR recursions
~~~~~~~~~~~~~~~

The recursions use the stored metrics ``gamma_k(x, s') = lambda(x, s')``.
State metrics are 12-bit two's complement values and are never saturated,
because their spread is bounded by two symbols of metrics. The sums that form
``M[c]`` and ``L`` are 14 bits. For each state ``s = 4x + b``:

- Forward: ``alpha[k+1](s') = max over x of (alpha[k](4x + b) + gamma_k(x, s')) - max over s of alpha[k](s)``.
  ``alpha`` is 0 for every state at the start of a burst. This is the same
  recursion as the front end's path metrics.
- Backward: ``beta[k](4x + b) = max over c of (gamma_k(x, 4b + c) + beta[k+1](4b + c)) - max over s of beta[k+1](s)``.
- LLR: ``M[c] = max over x and b of (alpha[k](4x + b) + gamma_k(x, 4b + c) + beta[k+1](4b + c))``.
  The first bit's LLR is ``max(M[0], M[1]) - max(M[2], M[3])`` and the
  second bit's is ``max(M[0], M[3]) - max(M[1], M[2])``. Each is
  ``sat_6(L >> LS)``, where LS is LLR_SHIFT (2 by default). A positive LLR
  favours a 0 bit.

A burst is cut into windows of W symbols (BCJR_LEN, 16 to 32, 32 by default);
the last window holds the remainder and may be short. For window ``j``:

- The forward recursion starts from the ``alpha`` at the end of window
  ``j - 1``, or from zeros in the first window, and stores ``alpha[k]`` of
  every symbol in a forward-metric RAM.
- The warm-up recursion runs backward over window ``j + 1`` from
  ``beta = 0`` at its end and gives ``beta`` at its start. No warm-up runs
  over the first window of a burst, because no window of that burst comes
  before it to use the result.
- The final recursion runs backward over window ``j`` from that warm-up
  result, or from ``beta = 0`` when ``j`` is the last window of the burst,
  and forms the LLRs.

Memories
~~~~~~~~

=====================  =======================  =============================  ============================================
memory                 macro                    address                        word
=====================  =======================  =============================  ============================================
history RAM            1 kbyte, 256 x 32        ``16 (k mod 16) + w``          ``{zQ, zI}`` of symbol k, waveform w
metric banks 0 to 3    2 kbyte, 512 x 32        ``16 p + s'``                  ``lambda(x, s')`` in byte x, x = 0 to 3
forward-metric RAMs    1 kbyte, 256 x 32        ``8 p + i``                    ``alpha[k](2i)`` in [15:0], ``alpha[k](2i+1)``
                                                                               in [31:16], each sign-extended
=====================  =======================  =============================  ============================================

Here ``p`` is the symbol's place in its window and ``k`` a free-running symbol
count. The history RAM is written on port 0 and read on port 1. The other
RAMs use port 0 alone, with port 1 tied inactive. Every read lands after the
falling edge and is taken by a register on the next rising edge, so data is
used two cycles after its address.

Burst framing
-------------

A burst is the samples from one with TUSER set to one with TLAST set. Four
samples make a symbol. The framing rules below decide which symbols belong to
a burst. The LLRs of a burst depend only on its symbols and its settings, so
the model follows these rules and no timing.

- A sample with TLAST that is the last of a symbol ends the burst with that
  symbol.
- A sample with TLAST elsewhere ends the burst with its last complete symbol.
  The incomplete symbol is dropped and FRAMING_ERR is set.
- A sample with TUSER while a burst is open ends that burst the same way
  (FRAMING_ERR) and starts a new one.
- A sample with no burst open and no TUSER is discarded (FRAMING_ERR).
- A burst that reaches BURST_LEN symbols without TLAST ends there
  (LENGTH_ERR). With BURST_LEN at 0 the limit is 65,535 symbols, the range of
  the symbol counter. The samples that follow are discarded without error up
  to and including the next sample with TLAST, and a sample with TUSER among
  them, one with TLAST included, starts a new burst.
- With BURST_LEN not 0, a burst that ends with fewer symbols for any reason
  also sets LENGTH_ERR.
- A window whose first sample finds no free metric bank ends the burst with
  the window before it (OVERRUN). The rest of the burst is discarded as after
  a BURST_LEN cut. A first sample with TUSER can find no free bank only while
  another burst is open, and then gives a burst with no symbol (OVERRUN).
- A burst with no complete symbol gives no LLR.

The first LLR of a burst carries llr_tuser and the last carries llr_tlast.

Schedule
--------

Rates
~~~~~

The core clock is 76.8 MHz, eight times the 9.6 MS/s sample rate. The sample
port accepts at most one sample in eight cycles, so a symbol takes at least 32
cycles and the output rate is 2.4 Msymbol/s, 4.8 Mb/s.

A metric lane is one complex correlator MAC and one branch-metric unit.
LANES lanes do the 16 MACs of a sample in ``ceil(16 / LANES)`` cycles, as the
sample arrives, and the 64 branch metrics of a symbol in
``ceil(64 / LANES)`` cycles.

The detector is built with LANES = 3, which comes nearest the planned size
(see Size).

Survivor loop
~~~~~~~~~~~~~

The correlations of a symbol are ready ``ceil(16 / LANES) + 6`` cycles after
its fourth sample reaches the correlator, when ``sym_valid`` is high (cycle 0
below). The metrics of the symbol are formed from cycle 0, one lane step per
cycle, and reach the add-compare-select four cycles after their step, through
one cycle in the metric queue from four lanes on. The add-compare-select and
the reference update take six stages, and every survivor field of a
destination is written in the last one. The oldest terms are read from the
history RAM by predecessor in cycles 0 to 15, rotated, and removed from the
references in place, so the update never waits for a read. The history RAM
slot is a free-running symbol counter modulo 16.

The next symbol can start at cycle 32, so the last survivor write must be
made by cycle 31:

======  ================  ===============  ==============  ==========  ======
LANES   metric cycles     last metric      ACS of state    last write  spare
                          step             15
======  ================  ===============  ==============  ==========  ======
3       22                21               26              31          0
4       16                15               21              26          5
5       13                12               21              26          5
6       11                10               21              26          5
7       10                9                21              26          5
8       8                 7                21              26          5
======  ================  ===============  ==============  ==========  ======

Assertions in the reference unit check that no survivor write comes after
cycle 31 and that no symbol arrives while the one before is in flight.

Recursions
~~~~~~~~~~

Each recursion reads one metric word a cycle, 16 cycles a symbol. From start
to done, a window of ``n`` symbols takes ``16n + 6`` cycles in the forward
recursion, ``16n + 7`` in the warm-up recursion and ``16n + 14`` in the final
recursion.

Steps and flush
~~~~~~~~~~~~~~~

A window is published once it is known whether it is the last of its burst:
when the first metric word of the burst's next symbol arrives, or when the
burst has ended and its last word is written. The sequencer runs the
recursions in steps. A step starts when the three recursions of the step
before are done, when a half of the LLR buffer is free if the final recursion
will run, and when a published window is waiting or a window in the pipeline
is the last of its burst. At a step the final recursion takes the window that
was in the forward place, the forward recursion takes the window that was in
the warm-up place, and the warm-up place takes the oldest published window.
The warm-up of a burst's first window is skipped. A burst's first window
stays in the warm-up place while the burst before it flushes, because its
final recursion needs the warm-up of its own successor.

In steady state window ``t - 1`` is warmed up, window ``t - 2`` runs forward
and window ``t - 3`` gets its LLRs while window ``t`` is written. At the end
of a burst the remaining work runs in three steps at full recursion speed.
The last LLR follows the last sample by about ``49W + 100`` cycles (1,668 at
W = 32), against the limit of 3,200. The bench measures 1,657 cycles on the
workload. A long train of one-window bursts at W = 32 settles at 2,158
cycles when every burst holds 32 symbols and the source is always valid
(a train of 64 bursts, given with run r52 in the run records).
The forward and final recursions of such a burst take longer together than
the 1,032 cycles from its TLAST to the next, so the train falls behind until
the least gap holds the source.

Least gap between bursts
~~~~~~~~~~~~~~~~~~~~~~~~

Window k of a burst needs a metric bank ``32Wk`` cycles after its first
sample. A window held by an earlier burst is released one to four recursions
later, each of at most ``16W' + 14`` cycles. W' is the longest window of the
bursts started since the four banks were last all free, which covers every
burst that holds banks. A burst with windows shorter than W' can therefore
need its third bank before the second held window is released. The first
sample of a burst is taken only while one of these holds (the start rule):

- three banks are free;
- two banks are free and the burst's window length, from the pending copy in
  the cycle of the sample, is at least W';
- two banks are free and the two held windows are in their final and forward
  recursions.

When the banks were all free before the burst before it started,
sample_tready is high eight cycles after the TLAST of a burst of one window,
and of a burst of two windows when the next burst's windows are at least as
long. Otherwise the first sample waits
for the final recursion of the window before the last, which ends about
``16W + 60`` cycles after the TLAST when the last window holds 20 symbols or
more and up to ``32W + 54`` cycles when it holds one (two-burst bench
cases given with run r52 in the run records). The least gap between
bursts is therefore at most ``32W + 64`` cycles (1,088 at W = 32), with W the
longest window of the bursts that still have LLRs to send when the burst
before ends. Later windows of a burst never wait for a bank while llr_tready
keeps to the stall limit of the interface specification (Stalls).

Physical plan
-------------

Size
~~~~

The first synthesis, with the flow's delay-oriented mapping, gave these
counts (runs r01 and r02):

======  ===============  =========  ==========================
LANES   netlist          cells      standard-cell area (mm2)
======  ===============  =========  ==========================
3       kept hierarchy   129,328    0.765
4       kept hierarchy   138,371    0.811
5       kept hierarchy   161,382    0.919
3       flat             106,275    0.672
======  ===============  =========  ==========================

The plan is about 37,000 cells, and it is missed. The block is built with
LANES = 3, the fewest lanes allowed, from a flat netlist. The README's
targets table gives the cell count of the current layout. The reference unit
(three phasor rotators and 2,432 survivor flip-flops) and the branch-metric
lanes hold most of them, because the sky130hd mapping that meets the period
builds their multipliers from nand2 and nand3 cells. The synthesized netlist has 10,742
flip-flops and 274 inserted clock gates beside the five unit gates (run r52).

Outline
~~~~~~~

Utilization is standard-cell and macro area of the synthesized netlist over
the core area. The flat netlist holds 0.672 mm2 of cells and 1.710 mm2 of
macros, so 45% needs a core of 5.293 mm2. The die is 2871.32 um by
1914.88 um, wide east to west, and the core is 2830.84 um by 1871.36 um (688
rows), inset 20.24 um and 21.76 um. The width is two sites short of an exact
3:2, so that the forward-metric RAMs, flush with the east core edge, keep
their pins clear of the reserved tracks. Starting utilization is 44.97%.

Macros
~~~~~~

Every macro is turned so that its met4 data pins stand on an east or west
face. The reserved met4 tracks are every fourth met4 track, 3.68 um apart
from x = 0.46 um, and each macro's x is chosen on the site grid so that both
pin rows stay at least 0.45 um clear of them.

A turned macro's met4 data pins are stubs 0.38 um wide and 1.06 um deep that
cross met4's preferred direction. The router enters each pin on met4 and
leaves by a via3 in the pin or by a short wrong-way jog out of the face. Two
changes to the flow's run-time copy of the LEF keep that access clean, and
both only describe the macro's layout more closely. The kit's LEF has a met3
obstruction line 0.62 um inside each pin face that the layout does not have
(no met3 lies within 1.36 um of those faces), and against it a via3 in a pin
misses met3 spacing by 5 nm, so the line is dropped on the two pin faces.
Between neighbouring pins the copy adds met4 obstructions from the face to
the macro's own met4 obstruction 0.62 um inside, where the layout has no met4,
so that the router cannot run met4 along the face inside the outline and
notch the pins.

===========================  ===========  ==================  ===============================================
macro                        orientation  lower left (um)     placement
===========================  ===========  ==================  ===============================================
history RAM                  R270         418.14, 694.02      centre band, write face west, read face east
metric bank 0                R90          984.40, 1209.87     north pair, pins east to the logic column
metric bank 1                R270         1621.04, 1209.87    north pair, pins west to the logic column
metric bank 2                R90          984.40, 21.91       south pair, pins east to the logic column
metric bank 3                R270         1621.04, 21.91      south pair, pins west to the logic column
forward-metric RAM 0         R270         2453.18, 1413.19    north-east, pins west to the final recursion
forward-metric RAM 1         R270         2453.18, 21.91      south-east, pins west to the final recursion
===========================  ===========  ==================  ===============================================

Every met4 pin centre of an SRAM face lies on a 0.68 um grid, the pitch of
the met3 tracks, so the banks and forward-metric RAMs stand 0.15 um off the
core edges, at the heights that put every pin centre on a met3 track. The
router then reaches each pin by a met4 stub at the pin's own height and a
via3 onto the track. Off the track it jogs 0.15 um inside the pin, and the
line end of that jog overlaps the macro's met4 beside the pin. The history
RAM keeps its strap-pair height, because a move onto a track there (0.27 or
0.41 um) left its ring without vias from the straps.

The history RAM stands where a north-counted met5 pair lies on its upper
ring, with its north face 0.80 um above a boundary of the global router's
6.9 um gcells. A face that fills most of a gcell row leaves that row no
capacity for the nets into its pins, and at 741.08 um (6.46 um into the row)
each of those nets counted one unit of overflow.

The logic column between the banks of each pair is 220.1 um wide, and the
centre band between the north and south banks is 505.2 um high. Each face
with a used or tied pin has a routing channel kept free of cells by a hard
placement blockage, 20 um on the met4 pin faces and 12 um on the met3 pin
faces. Faces on the core edge use the margin to the die.

Pins
~~~~

The sample port is on the west edge within 200 um of mid-height, and the LLR
port on the east edge within 150 um of it. On the south edge the APB port
and presetn lie west of the south banks, clk, pclk and rst_n in the column
between them, and the test pins east of them.

Power grid
~~~~~~~~~~

The grid has met1 rails, met4 straps of 1.6 um at a pitch of 29.44 um (eight
reserved-track periods) midway between reserved tracks, and met5 strap pairs
at a pitch of 102.76 um. One set of met5 pairs counts from the south core
edge and one from the north edge, so that a pair lies on each turned SRAM's
horizontal met4 ring. The met5 straps are the block's supply pins and are fed
at both ends. Signals route on met1 to met4, and met5 carries only the
straps.

Rules
~~~~~

The build applies the manufacturability rules from the installed kit. Cells
with five or more signal pins, scan flip-flops included, get one site of
padding on each side. Every fourth met4 track is blocked across the block
outside the SRAMs. Clock nets from the root to the last buffer level route on
met3 and met4.

The global router keeps the clock layers on its first route but not in the
iterations that remove overflow. So the detailed-route stage routes these
trunk nets first on their own, lifts any long met1 or met2 guide of theirs to
met3 or met4, and routes the other nets with one track held under each trunk
guide before the trunk guides are put back.

Pin access is the only wiring below met3 that a clock net from the root to
the last buffer level may have. At a li1 pin it is an mcon within the pin's
bounding box, a via1 on the mcon or joined to it by at most 0.23 um of met1,
and a via2 on the via1 or joined to it by at most 0.34 um of met2, both
measured between via centres. The two lengths are half the met2 and half the
met3 pitch, the furthest a via must move to reach a track of the layer above.
A pin on met1 or met2 starts the stack on its own layer, with the via inside
the pin or joined to it over the same lengths. The vias are the kit's default
vias with their metal enclosures. The met2 enclosures of a via1 (0.32 um long)
and a via2 (0.37 um long) 0.34 um apart still overlap, and each meets the met2
minimum area of 0.0676 um2 on its own, so the landing needs no met2 beyond
them. A met1 or met2 patch that touches an enclosure of the stack belongs to
it when its area is no larger than the layer's minimum area (0.083 um2 on
met1). Every other shape of such a net on li1, mcon, met1, via1, met2 or via2
breaks the rule.

Clocking
~~~~~~~~

==========  ==========  =========================================================
clock       period      sinks
==========  ==========  =========================================================
clk         13.021 ns   every register outside the APB block, the seven SRAMs
pclk        20.0 ns     the APB registers and the pclk side of both crossings
clk, shift  40.0 ns     every register, the APB block through the test clock mux
==========  ==========  =========================================================

The core clock passes two levels of gating. Five unit gates, enabled by the
burst sequencer, stop the front end, the forward, warm-up and final
recursions and the LLR buffer. Synthesis adds fine gates on register groups
of at least eight flip-flops with a common enable. Every gate is an sdlclkp
whose test enable is scan_en.

Clock tree
~~~~~~~~~~

The clk tree is built by the project's own script before the flow's tree
builder runs, and every register and SRAM clock pin lies below the same
stages:

==========  =======================  ============================================================
stage       cell                     placement and load
==========  =======================  ============================================================
root        clkbuf_16                beside the clk pin, drives the trim cells
trim        clkbuf_4, clkbuf_1,      beside the pin, one for each region, chosen so that the
            clkdlybuf4s25_1,         regions receive the clock together
            clkdlybuf4s50_1 or
            dlygate4sd3_1
unit gate   copy of the unit gate,   beside the pin, one for each region of its domain
            or clkbuf_1 in the free
            domain
launch      clkbuf_16                beside the pin, drives one trunk on met3 and met4 to its region
region      clkbuf_16                at the centre of up to 6 nodes of one domain, at most 0.3 pF
node        clkbuf_16                at the centre of up to 6 taps of one domain, at most 0.2 pF
tap         clkbuf_16                at the centre of up to 8 leaf drivers within 220 um
leaf        fine gate copy           at the centre of up to 6 flip-flops within 60 um
            clkbuf_8                 up to 12 flip-flops of a unit or of the free domain within 100 um
            clkbuf_8                 one for each SRAM clock pin, 25 um outside the macro's channel
delay       clkbuf_2 or clkdlybuf4s  beside an early port register or SRAM clock pin, drives that pin
==========  =======================  ============================================================

Each domain (the five units and the free domain) has its own taps, nodes,
regions and trunks. The unit gates are copied once for each region of their
unit and stand beside the pin, so in idle a stopped unit's trunks stop with
everything below them. A fine gate is copied until each copy drives a group
small enough for the clock pin slew limit, and is never followed by a buffer.
The free domain, which is everything clk reaches without a unit gate, has a
clkbuf_1 in place of the gate copy. The launch buffers give each region a
trunk of its own from the pin, so a trunk drives only its own wire. The trim
cells delay the nearer regions by one cell each instead of a chain.
The trims are chosen twice. The second choice starts every trim at clkbuf_4
and is made once the tree is complete and legal, ahead of the test clock
buffer and the timing repair, so that hold is repaired on the final clock
arrivals. A clk register on a port path, or an SRAM clock pin, that still
arrives more than 0.25 ns before its mean then gets one delay cell (clkbuf_2
or a clkdlybuf4s cell) in front of its clock pin, chosen to bring it closest
to the mean. The sign-off holds port registers within 0.5 ns of their mean.

The gate copies load the enable and scan_en nets of their originals. scan_en
is held by case analysis in the functional constraints, so the case value is
lifted while these nets are buffered after the tree is built and again in the
ECO's electrical repair.

The flow's tree builder is then run on the APB clock nets alone (the test
clock mux output and the outputs of the gates behind it). The clk input of
the test clock mux is driven by a clkbuf_8 of its own, placed at the driver
of the free clk net within 1 mm whose arrival lines the APB registers up with
the core registers in shift mode, so the mux wire loads no trunk.

Budget
~~~~~~

The limits are 0.6 ns of skew and 3.5 ns of insertion delay over every sink,
SRAM clock pins included, at ss_100C_1v60, and 150 ps of clock pin slew at
tt_025C_1v80. The stage delays below are at ss on the extracted parasitics
of the final database of run r52, each from a cell's clock pin to the latest
load pin of its output net (``scripts/clock_report.tcl``):

==========  ======  ==========  ==========  ==========
stage       cells   min (ns)    mean (ns)   max (ns)
==========  ======  ==========  ==========  ==========
root        1       0.483       0.483       0.483
trim        61      0.323       0.793       1.390
unit gate   46      0.370       0.431       0.558
free buf    15      0.318       0.406       0.530
launch      61      0.400       0.653       1.022
region      61      0.320       0.523       0.705
node        234     0.209       0.332       0.446
tap         812     0.199       0.286       0.359
fine gate   4,007   0.280       0.328       0.418
leaf buf    568     0.198       0.262       0.347
delay       21      0.343       0.500       0.529
SRAM buf    8       0.214       0.241       0.262
test mux    1       0.646       0.646       0.646
==========  ======  ==========  ==========  ==========

The farthest regions set the insertion delay. Their launch buffers drive
trunks of about 2.4 mm from the pin, and the root, a unit gate, the slowest
launch and region stages and a node, a tap and a fine gate at their means add
up to 3.59 ns before any trim, so the tree's structure misses the 3.5 ns
limit at ss. Neither limit is met. The measured skew and insertion delay at
both corners are in the README's targets table, and the integration notes
give the insertion delay that the chip must balance against.
