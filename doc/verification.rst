Verification
============

The detector is verified at its ports by one self-checking testbench
(``cpm_detector_tb``) that Verilator builds with the RTL, the OpenRAM models
of the two SRAM macros and behavioural models of the two kit cells that the
RTL instantiates. Every run plays a case written by the reference model
(``model/gen_cases.py``) and compares the LLR stream with it. The bench only
drives and reads the ports of ``dut``. It uses no DPI, writes no file and
overrides no parameter.

Running the bench
-----------------

``bash scripts/run_bench.sh`` builds the bench under ``build/bench`` and runs
all twelve runs, or only those named on the command line. ``-l LANES`` builds
the design with another lane count. ``-r 1`` starts every register that has
no reset at all ones and ``-r 2`` at random values, in place of zeros. The
mutant check of the sign-off starts at all ones, so a run that depends on the
power-up state should be repeated with ``-r 1``. A run passes when the last
line of its log (``build/bench/RUN.log``) is ``BENCH PASS``, and the script
prints the ``FIGURE`` lines and the least gaps of each run.

The build takes about 32 s with four jobs, and the twelve runs take about
2 s together.

Runs
----

=================  ==============================================================  ==================
run                what it shows                                                   review rows
=================  ==============================================================  ==================
workload           One 320-symbol burst at the reset values and about 10 dB        none
                   Es/N0, with the source always valid. It gives the symbol
                   rate (32.000 cycles a symbol, limit 32), the flush (1,657
                   cycles, limit 3,200) and the load and idle windows used for
                   power.
noise_free         1,200 noise-free symbols at OBS_LEN 8 and a carrier phase of    R1
                   1.3 rad. Every LLR is bit-exact and its signs give the sent
                   bits.
back_to_back       Burst B is offered in the slot after the TLAST of burst A and   R2, R6, S2
                   must be taken exactly 8 cycles after it, with other indices,
                   OBS_LEN and METRIC_SHIFT written while A runs. Decoy values
                   are written first, so the real ones are written while a set
                   is in transit. Burst C follows at another phase and OBS_LEN.
short_last         Thirty-eight bursts with llr_tready high. First eight bursts    R6, R7, R8, D1,
                   with short last windows at W = 32 and 16, including the         D2, D39
                   65-then-70-symbol train and a one-symbol last window. Then a
                   train of eight one-window bursts of 1 to 32 symbols. Then six
                   trains, each ending in a burst with shorter windows than a
                   burst before it: W = 16 after 32, after 32 and 32 and after
                   32, 20 and 20, W = 16 after 18, and W = 17 and 19 after 32.
                   Last a train of 48 and 40 symbols at W = 24, whose second
                   burst must be taken 8 cycles after the TLAST of the first
                   once the banks of the W = 32 bursts are empty. Then five
                   bursts that each end with TLAST on the last sample of
                   symbol BURST_LEN (24 and 32 symbols at W = 32, one and 45
                   at W = 16, 40 at W = 20), so LENGTH_ERR must stay clear.
                   The TLAST of the one-symbol burst comes on the sample that
                   would cut it, and at the TLAST of each but the last the
                   next burst's BURST_LEN is already loaded.
                   Each burst's settings are loaded while the one before runs,
                   and it is offered in the slot after that burst's TLAST. Only
                   a train waits until the output of the bursts before it is
                   idle. The least gap after every TLAST is checked against
                   ``32W + 64`` cycles (1,071 at most). Each flush is printed
                   and must stay within 3,200 cycles. The one-window train
                   flushes in 1,122 cycles at most and the run in 1,650. Every
                   symbol gives its LLR, and OVERRUN stays clear.
partial_window     Four 52-symbol bursts with a 20-symbol last window, OBS_LEN     R10
                   2 and 6, METRIC_SHIFT 17 and 19, LLR_SHIFT 1 and 3.
core_reset         rst_n alone in the middle of a burst on other settings, a       R12, S1
                   sample offered in the first cycle after the release, which
                   must wait for CONFIG_LOADED, and a second burst whose
                   settings reached the core before the reset. llr_tready is
                   random.
apb_reset          presetn alone while a burst runs, presetn while a set is in     R13, D5
                   transit and accesses in the first pclk cycle after the
                   release (one or two wait states), then a burst on the reset
                   values. At the end test_mode is raised under presetn and the
                   registers are written and read on clk (see Test mode below).
                   BURST_COUNT must then give the core's count again.
stall_short        llr_tready low for exactly ``56W`` cycles four times in a       none
                   480-symbol burst, with random gaps between. No LLR is lost.
stall_long         llr_tready low for 6,000 cycles. OVERRUN is set and the         D3, D40
                   output is compared with the truncation alternative of the
                   same length. The discard and the next burst wait for the
                   banks, and the run waits 3,200 cycles after the last sample
                   for that burst's LLRs.
framing            The register checks (refused writes with CFG_ERR and            none
                   apb_slverr, read-only and unmapped addresses, reserved bits,
                   write one to clear), then stray samples, TUSER without
                   TLAST, TLAST off a symbol boundary, BURST_LEN cut and short
                   and two bursts with no symbol. The source has random gaps
                   and llr_tready is random.
reset_settings     Four bursts, each after rst_n alone with presetn high. All      R12, S1, D38
                   four settings registers are written with a new legal set
                   while rst_n is held, the last write ending 1, 2, 4 or 8 pclk
                   cycles before the release, and the burst is offered from the
                   first cycle after it. Its LLRs must be those of the new set,
                   and the last burst is cut by its new BURST_LEN.
discard_start      A first sample with TUSER while the rest of a burst is being    D3, D40
                   discarded. Three BURST_LEN cuts at 128 symbols and W = 32,
                   with 4, 30 and 64 samples discarded, each followed by a
                   40-symbol burst. A fourth cut discards 16 samples up to its
                   TLAST, and the stray sample after it, with no TUSER and no
                   burst open, must set FRAMING_ERR. A 40-symbol burst follows.
                   Then a 190-symbol burst at W = 20 with no TLAST, with
                   llr_tready low from its second window until two windows
                   after the next burst (47 symbols) is offered, or until no
                   sample has been taken for two windows, since the discard
                   waits for the banks that the stall holds. That burst
                   overruns, and its OVERRUN must be set before the next burst
                   is offered. The bench then clears it, so OVERRUN must be
                   clear at the end. In the run the stall ends once no sample
                   has been taken for 1,280 cycles, and the overrunning burst
                   keeps five windows. Every other burst gives all its LLRs.
=================  ==============================================================  ==================

The review rows are those of the design review. Every run also checks the
port rules below:

- llr_tdata, llr_tuser and llr_tlast are held while llr_tvalid is high and
  llr_tready low, and llr_tvalid does not fall before the transfer,
- sample_tready is low for seven cycles after a sample is taken, and a sample
  of an open burst offered at once is taken eight cycles after the one before,
  except a sample of an overrunning burst from the start of the long stall on,
- a burst offered at once after the TLAST of a burst of one window, or of two
  windows no longer than its own, is taken eight cycles after that TLAST when
  every earlier burst had sent its last LLR by the first sample of the burst
  before,
- a sample discarded after a BURST_LEN cut and offered at once is taken by the
  later of its slot and ``32W + 64`` cycles after the cut,
- sample_tready and llr_tvalid are low while rst_n is asserted and for two
  cycles after, and apb_ready is low while presetn is asserted and for two
  pclk cycles after,
- a transfer ends in its first access cycle, except a setup phase in the
  first pclk cycle after presetn, which waits one or two cycles,
- LOAD_PENDING clears within 400 ns of the last write, BUSY and BURST_COUNT
  follow the core within 24 pclk cycles, and the sticky STATUS bits at the end
  are those of the case.

The start in the slot after a TLAST is checked only where every earlier
burst had sent its last LLR by the first sample of the burst before, so
that the banks were all free and W' is that burst's window (Least gap
between bursts). In short_last burst 25, at W = 20, is taken 372 cycles
after the TLAST of the two-window burst 24 at W = 20, because the W = 32
burst before them still held banks when burst 24 started, so W' is 32.
That start is held to the ``32W + 64`` bound alone (704 cycles).

LLR checks
----------

Each transfer is compared as it is taken, all 18 bits of llr_tlast,
llr_tuser and llr_tdata, with the next word of the case's LLR stream. A
transfer beyond the stream, or a stream not finished at the end of the run,
fails. On noise_free every LLR must also be nonzero with the sign of its sent
bit.

In core_reset the LLRs of the first burst are compared until the reset. The
comparison then restarts at the first LLR of the second burst, so any LLR of
the first burst that comes out after the reset fails.

In stall_long and discard_start the stream is recorded and compared at the
end. The number of LLRs received selects the truncation alternative, which is
the expected stream with the overrunning burst cut after its first K windows,
and every word is compared with it. A length that matches no alternative
fails.

In reset_settings and short_last the comparison follows llr_tuser: the
n-th burst received is compared with the n-th burst of the case that has
LLRs. A burst that ends early fails at the next llr_tuser without shifting
the bursts after it, and a transfer past a burst's last LLR fails.

In every run compared as it goes, the run fails once no sample and no LLR has
been taken for 3,400 cycles while LLRs are still to come. A failing run
prints the lengths of the LLR bursts received beside those of the case.

Test mode
---------

With test_mode at 1 the APB registers are clocked by clk and presetn reaches
them without the synchronizer. At the end of apb_reset the bench asserts
presetn, raises test_mode, releases presetn between two clk edges and then
runs its APB master on clk. It checks ID and the reset values, writes INDEX
and SCALE and a refused WINDOW value, waits for LOAD_PENDING to clear and
expects STATUS to show CONFIG_LOADED and CFG_ERR alone before clearing
CFG_ERR. It then expects BURST_COUNT to read the core's count of the run's
two bursts, since presetn alone leaves that count in the core and the status
word must cross to the registers again (interface specification, Resets).
Nothing is shifted, and scan_en stays at 0. The first access waits four pclk
cycles after the release to stay clear of the pclk-timed reset checks.

Mutant survivors
----------------

The mutant check of the sign-off passed its bars with six survivors in the
control draw and four in the whole draw. Two of them changed the ports and
are now caught. Survivor 110 (``burst_sequencer.sv:369``, the clear of
``held_length`` when the banks empty, stuck at 0) keeps the longest window
ever started as W', so the second burst of the last train of short_last
is taken 437 cycles after the TLAST in place of 8. Survivor 19 (``reset_sync.sv:20``, ``rst_n_in``
of the status crossing's destination synchronizer inverted in test mode)
holds that crossing in reset while presetn is high, so BURST_COUNT stays 0
in the test-mode part of apb_reset.

The eight survivors below are not caught. Each was read against the RTL,
and the sign-off's proof decided none of them. Mutants 91 and 99 were set
aside by the sign-off's rule for RAM pins and redrawn.

======  ====================================  ==========================================  ===========================================================
number  mutant                                change                                      outcome
======  ====================================  ==========================================  ===========================================================
17      ram_512x32.sv:29, u_metric_bank3      read0_issued stuck at 1                     Not caught. rdata0 then reloads every cycle, but the three
                                                                                          recursions take bank_rdata only in the cycle after their
                                                                                          own read, when it holds the same word.
22      ram_256x32.sv:41,                     read0_issued stuck at 1                     Not caught. The final recursion takes fm_rdata only two
        u_forward_metric_ram0                                                             stages after fm_re, in the cycle after the read.
23      metric_queue.sv:57                    busy never reset                            Not caught. busy is reloaded at every edge, the front-end
                                                                                          clock gate is open during reset, and the reset
                                                                                          synchronizer holds the core in reset for at least two
                                                                                          edges, so busy is 0 before the release. It only drives a
                                                                                          clock enable.
102     core_config.sv:44                     status_word never reset (its BUSY bit)      Not caught. The bit follows core_busy at every clk edge,
                                                                                          and core_busy is 0 from the first edge in reset.
104     final_recursion.sv:127                init_re never reset                         Not caught. The final clock gate is open during reset and
                                                                                          the next value of init_re is 0 there.
107     final_recursion.sv:303                condition inverted for llr_place            Not caught. llr_place then holds the place of word 14 in
                                                                                          the cycle of word 15, which is the same symbol, and it is
                                                                                          read only with llr_valid.
108     final_recursion.sv:320                done stuck at 0 as the condition of         Not caught. busy stays high after the first window, which
                                              ``busy <= 1'b0``                            only keeps the final and LLR clock gates open. Every
                                                                                          register behind them holds its value while idle.
111     reference_unit.sv:262                 u1_valid never reset                        Not caught. u1_valid follows mw_valid, which is reset,
                                                                                          with the front-end clock running in reset.
======  ====================================  ==========================================  ===========================================================

The mutant check then gives:

=======  ====================  ====================  =====
draw     before                after                 bar
=======  ====================  ====================  =====
all      26 of 30 (86.7 %)     27 of 30 (90.0 %)     85 %
control  14 of 20 (70.0 %)     15 of 20 (75.0 %)     70 %
=======  ====================  ====================  =====

The reset arguments hold in functional operation. In test mode the
synchronizers are bypassed, so only an rst_n pulse shorter than one clk
period could leave one of these registers stale, which the interface does
not describe.

Both catches were confirmed on a copy of the RTL with the mutant written in
by hand and built by the bench script. With the clear of ``held_length``
removed, short_last fails from zeros and from all ones, and with the status
crossing's bypass inverted, apb_reset fails while framing still passes::

  [964729.359 ns] ERROR burst 32 taken 437 cycles after the TLAST of burst 31, expected the next slot (8)
  FAIL short_last          1.0 s  BENCH FAIL 1 errors in run short_last

  [130318.665 ns] ERROR BURST_COUNT after presetn in test mode: read 00000000 from 018, expected 00000002 (mask ffffffff)
  FAIL apb_reset           0.1 s  BENCH FAIL 1 errors in run apb_reset

A one-line fault outside the sign-off's draw, at ``sample_interface.sv:182``
with the ``&&`` between the nonzero test of BURST_LEN and the symbol count
made ``||``, sets LENGTH_ERR at the end of every burst with a nonzero
BURST_LEN, including one that ends with TLAST at exactly BURST_LEN symbols.
Such bursts come last in short_last, the one run with nonzero BURST_LEN in
which no burst sets LENGTH_ERR, since framing, reset_settings and
discard_start each cut or end a burst short. With the fault written into a
copy of the RTL, short_last fails from zeros and from all ones, and the other
eleven runs pass::

  [1112134.700 ns] ERROR sticky STATUS bits 0100, expected 0000
  FAIL short_last          0.5 s  BENCH FAIL 1 errors in run short_last

Gate-level checks
-----------------

Two simulations of the layout's netlist run in Icarus with the kit's
functional cell models and the SRAM models. The models give flip-flops and
latches a 1 ns clock-to-Q (``UNIT_DELAY=#1``) and every other cell none, so
that a flop on a short branch of the zero-delay clock tree never updates
before the next flop of its chain has sampled. With ``#0`` the chains of the
clock-tree netlist came out 537 flops short.

``scripts/fourstate.sh NETLIST`` starts the netlist from an unknown state,
SRAM contents included, resets it and sends a 40-symbol burst on the reset
settings. It fails if sample_tready or llr_tvalid is unknown once reset has
acted, or if any LLR transfer carries an unknown bit.

``scripts/scan_shift.sh NETLIST`` counts the scan flops twice, by cell and by
SCD pin, and holds test_mode, scan_en, rst_n and presetn high with clk at
25 MHz and pclk running. It shifts ones, a different 32-bit LFSR sequence per
chain, zeros and ones again through all eight chains at once (5,440 cycles)
and looks for the lag at which each scan_out repeats its scan_in. It passes
only if every chain repeats its input exactly at a single lag of 1,337 or
1,338 flops, the lags add up to the flop count and differ by at most one, and
no scan_out bit is unknown or stuck once the chains are full.

===========================  ===========================================  ==========
netlist                      result                                       run time
===========================  ===========================================  ==========
clock-tree database of r05   8 chains, lags 1,338 x 3 and 1,337 x 5,      366 s
                             10,699 flops, pass
same, one clock gate's SCE   chains 5 to 7 give no lag, lags add up to     314 s
tied to 0                    6,691, fail
===========================  ===========================================  ==========

The fault run shows that a clock gate whose test enable is not scan_en (row
R11 of the review) breaks its chains. The final netlist is run by ``make
signoff``.
