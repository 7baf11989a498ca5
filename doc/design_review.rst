Design review
=============

The plan was reviewed for faults in ordinary operation, at limits, under
errors and across mode changes, and against its budgets. Each row gives the
failing case, its severity, the fix taken and the test or run that covers
it. Rows R1 to R15 come from the review of the plan before any design work.
Rows S1 and S2 come from a second review of the plan. Rows D1 to D5 are
faults found in the design since.

Plan review
-----------

====  ========  ===================================================  ===================================================  =====================================================
row   severity  failing case                                         fix                                                  covered by
====  ========  ===================================================  ===================================================  =====================================================
R1    serious   A reference rotated every symbol by a quantized      References are kept in a fixed frame. A term enters  ``model/cpm_model.py check``: 20,000 noise-free
                phasor, with the oldest term removed by one phasor   and leaves rotated by the same table phasor, and     symbols, correct metric within 109 to 110, no sign
                for its whole angle, drifts (7 falls to 0.8 after    the sum is rotated only on its way to the branch     error; ``check --rotate-sum`` fails. Bench run
                20,000 symbols) or overflows.                        metrics.                                             noise_free (1,200 symbols, bit-exact).
R2    serious   The first N-1 symbols of a burst subtracted history  Nothing is removed until N-1 symbols have entered,   Bench run back_to_back (burst C follows others at
                rows that the burst never wrote, so the first        and every survivor starts from zero.                 another phase and OBS_LEN, bit-exact). Four-state
                burst's LLRs were unknown.                                                                                Icarus run: not yet built.
R3    serious   Macro pin rows on the north and south faces cross    Every macro is turned R90 or R270 so that its met4   Floorplan check ``scripts/check_floorplan.tcl``
                reserved met4 tracks at every offset.                pins stand on an east or west face between reserved  (orientation and x offset).
                                                                     tracks.
R4    serious   The history RAM turned at the north edge did not     The history RAM stands in the centre band (R270),    Floorplan check; signoff electrical (not run yet).
                fit and its read pins were far from their logic.     write face west, read face east, with capture
                                                                     registers next to its read pins.
R5    serious   Capture was timed in no mode, and the crossings      The shift mode holds test_mode at 1 and leaves       signoff timing in mode shift (not run yet).
                became unchecked clk paths in test mode.             scan_en free, so shift and capture are timed at 40
                                                                     ns with hold.
R6    serious   A window length written during one burst was used    The core keeps a pending copy and an active copy per Bench runs back_to_back, short_last and shortest
                for the last windows of the burst before.            burst, and each bank keeps its own window            (settings written during the burst before).
                                                                     descriptor.
R7    serious   After a one-symbol last window at W = 32, a burst    W is 16 to 32. A burst starts only with two banks    Bench run short_last (W = 32 then 16, and the train
                at W = 8 needed a second bank before any was free.   free (D1), and the least gap is stated.              of D1).
R8    moderate  Back-to-back one-window bursts ran a warm-up that    A recursion whose result feeds nothing is skipped.   Bench run shortest: eight bursts, each flush at most
                fed nothing, so the flush grew by 512 cycles a                                                            1,122 cycles against 3,200.
                burst.
R9    moderate  At eight lanes two states a cycle needed two         Metrics are regrouped by destination, a 16-word      ``scripts/run_bench.sh -l 3`` and ``-l 8``.
                history reads, and at three lanes a destination      queue feeds the bank, and the oldest terms are read
                straddled two cycles.                                by predecessor ahead of the update.
R10   moderate  The flush could start while the last symbol's        A window is published only when its last word is     Bench run partial_window (20-symbol last windows).
                words were still being written.                      written.
R11   moderate  Inserted clock gates had their test pin tied low,    The synthesis script connects every inserted gate's  Scan shift simulation (not built yet).
                so shift lost clock edges.                           SCE to scan_en.
R12   moderate  After a core reset alone the core ran on defaults    The core asks for a reload and holds sample_tready   Bench run core_reset.
                while the registers read otherwise.                  low until the whole set has arrived.
R13   moderate  presetn during a load changed the held data under    The crossing's held-data register has no reset, and  Bench run apb_reset.
                a pending request.                                   the reset values cross in a normal transfer.
R14   moderate  TDATA widths were not whole bytes.                   sample_tdata is 32 bits and llr_tdata 16 bits.       Interface specification and bench.
R15   moderate  Port 1 inputs of corner RAMs had no room for a tie.  Every face with a used or tied pin has a channel.    Routed DEF and signoff routing (not run yet).
====  ========  ===================================================  ===================================================  =====================================================

Second review
-------------

====  ========  ===================================================  ===================================================  =====================================================
row   severity  failing case                                         fix                                                  covered by
====  ========  ===================================================  ===================================================  =====================================================
S1    serious   After a core reset alone, a burst could start on a   sample_tready stays low until a complete set has     Bench run core_reset: the second burst's settings
                default or half-loaded settings set before the       arrived after the reset, and the set crosses as one  are written before the reset, and its first sample
                reload ended.                                        word.                                                is offered in the first cycle after the release.
S2    serious   A following burst changed the settings while the     Every unit latches the settings when the first       Bench run back_to_back: B follows A in the next
                previous burst's last symbol was still in the front  sample, symbol or word of a burst reaches it.        slot with other indices, OBS_LEN and METRIC_SHIFT.
                end.                                                                                                      A branch-metric unit that reads the live settings
                                                                                                                          fails it.
====  ========  ===================================================  ===================================================  =====================================================

Faults found since
------------------

====  ========  ===================================================  ===================================================  =====================================================
row   severity  failing case                                         fix                                                  covered by
====  ========  ===================================================  ===================================================  =====================================================
D1    serious   A burst that followed a three-window burst whose     A burst's first sample is taken only while two       Bench run short_last: trains 65 then 70 symbols at W
                last window held one symbol overran at its second    banks are free. The least gap grows to at most       = 32 and 70 at W = 32 then 33 at W = 16 overran
                window, about 22 cycles before the oldest bank was   32W + 64 cycles.                                     before and pass now.
                released. A W = 16 burst after a W = 32 one failed
                the same way.
D2    moderate  When the window before a burst's first window was    The burst's first window stays in the warm-up place  Sequencer test with random bursts, and bench runs
                the last of its burst, an empty step ran the new     while the burst before it flushes.                   short_last and shortest.
                window's final recursion before its successor's
                warm-up, with the wrong start.
D3    moderate  The discard after an overrun waited for a free       Discarding samples no longer depends on the banks.   Bench run stall_long.
                bank, which stalled the real-time source.
D4    minor     With BURST_LEN 0 the symbol counter wrapped after    BURST_LEN 0 cuts a burst at 65,535 symbols           Model and sample interface; no bench run (the burst
                65,535 symbols.                                      (LENGTH_ERR).                                        is too long for the bench's time).
D5    minor     The first APB access after presetn is released       The interface specification states the one or two    Bench run apb_reset.
                waits one or two cycles for the reset synchronizer.  wait states.
====  ========  ===================================================  ===================================================  =====================================================
